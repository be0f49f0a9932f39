# Flat timing of the top and its eight tiles, one mode and one corner a session

source flow/common/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out_dir [setting FLAT_OUT build/checks/flat]
set prefix $out_dir/${mode}_$corner
file mkdir $out_dir
file delete -force $prefix.summary

proc finish {status text} {
  global mode corner prefix
  set line "flat $mode $corner: $status $text"
  set handle [open $prefix.summary w]
  puts $handle $line
  close $handle
  puts $line
  exit [expr {$status eq "FAIL"}]
}

proc fail {text} {
  finish FAIL $text
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner, setup is timed at slow and hold at fast"
}
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]

# Inputs
# @CORNER@ in a parasitics file name stands for the corner.
set top_netlist [setting FLAT_TOP_NETLIST build/gorgonea_dmm/place.v]
set top_spef [string map [list @CORNER@ $corner] [setting FLAT_TOP_SPEF build/checks/flat/place_estimate.spef]]
set tile_netlist [setting FLAT_TILE_NETLIST build/dmm_tile/final.v]
set tile_spef [string map [list @CORNER@ $corner] [setting FLAT_TILE_SPEF build/dmm_tile/route_@CORNER@.spef]]
set sdc_file [setting FLAT_SDC constraints/gorgonea_dmm.sdc]
set pending_file [setting FLAT_PENDING signoff/pending]
set libs [concat [cell_libs $corner] $sram_libs]
foreach file [concat $libs [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file $pending_file]] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# Both levels as one design
foreach file $libs {
  read_liberty $file
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design gorgonea_dmm

set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == dmm_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] dmm_tile instances in $top_netlist, not 8"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is an empty box, $tile_netlist does not define dmm_tile"
  }
}

proc owner {name} {
  global tiles
  set first [lindex [split $name /] 0]
  if {$first in $tiles} {
    return $first
  }
  if {[string first / $name] < 0} {
    return port
  }
  return spine
}

# Wires
# FLAT_TILES names the instances that get the tile's parasitics, every tile
# by default.
foreach tile [setting FLAT_TILES $tiles] {
  read_spef -path $tile $tile_spef
}
read_spef $top_spef

# Annotation
# Extraction leaves out nets without loads, such as unused full-adder
# outputs, so an unannotated driver counts only where it has a timed load.
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set inst [file dirname [get_full_name $pin]]
  set count 0
  foreach other [get_fanout -from $pin -pin_levels 1] {
    if {[file dirname [get_full_name $other]] ne $inst} {
      incr count
    }
  }
  return $count
}

report_parasitic_annotation -report_unannotated > $prefix.annotation
set handle [open $prefix.annotation]
set kind ""
set missing [dict create]
set partial [dict create]
set dangling 0
foreach line [split [read -nonewline $handle] \n] {
  if {[regexp {^Found (\d+) unannotated drivers?} $line]} {
    set kind missing
  } elseif {[regexp {^Found (\d+) partially unannotated drivers?} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {$kind eq "missing" && [loads $name] == 0} {
      incr dangling
    } else {
      dict incr $kind [owner $name]
    }
  } elseif {$line ne ""} {
    fail "unparsed line in $prefix.annotation: $line"
  }
}
close $handle
if {$kind ne "partial"} {
  fail "no annotation counts in $prefix.annotation"
}
set tile_gaps {}
foreach tile $tiles {
  set count [expr {[lookup $missing $tile 0] + [lookup $partial $tile 0]}]
  if {$count > 0} {
    lappend tile_gaps "$tile $count"
  }
}
set top_gaps 0
foreach where {spine port} {
  incr top_gaps [expr {[lookup $missing $where 0] + [lookup $partial $where 0]}]
}
if {[llength $tile_gaps] > 0} {
  fail "drivers without parasitics inside tiles ([join $tile_gaps {, }]), see $prefix.annotation"
}
if {$top_gaps > 0} {
  fail "$top_gaps drivers without parasitics in the top, see $prefix.annotation"
}

# Clocks
# A top without a clock tree (a placed netlist) has one net from the clock
# port to every sink, which no propagated figure survives. Its clocks stay
# ideal everywhere then, the tiles' trees included, as at the top's
# placement.
set clocks [setting FLAT_CLOCKS auto]
if {$clocks eq "auto"} {
  set reach [llength [get_fanout -from [get_ports clk] -pin_levels 3]]
  set clocks [expr {$reach < 200 ? "propagated" : "ideal"}]
}
if {$clocks ni {propagated ideal}} {
  fail "unknown FLAT_CLOCKS $clocks"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set groups [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  dict lappend groups [owner [get_full_name $pin]] $pin
}
dict set groups tiles [concat {*}[lmap tile $tiles {lookup $groups $tile {}}]]
if {[llength [dict get $groups tiles]] == 0 || ![dict exists $groups spine]} {
  fail "no clk register pins found in the tiles or the spine"
}
set arrival arrival_${side}_rise

proc spread {pins} {
  global arrival
  set times [lsort -real [lmap pin $pins {get_property $pin $arrival}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

# Slack
set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
if {$wns > 1e20} {
  fail "no $check path timed"
}
set paths [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
set rows [lmap end $paths {
  set start [get_full_name [$end startpoint]]
  set stop [get_full_name [$end endpoint]]
  list [expr {[$end slack] * 1e12}] [$end path_group_name] $start $stop "[owner $start] > [owner $stop]"
}]
set rows [lrange [lsort -real -index 0 $rows] 0 9]

check_setup -unconstrained_endpoints -verbose > $prefix.unconstrained
set handle [open $prefix.unconstrained]
set text [read $handle]
close $handle
if {[string trim $text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  fail "unparsed $prefix.unconstrained"
}

# Report
set handle [open $prefix.txt w]
puts $handle "Flat $check timing of gorgonea_dmm, mode $mode, corner $corner"
puts $handle "top $top_netlist with $top_spef"
puts $handle "tiles $tile_netlist with $tile_spef at [join $tiles { }]"
puts $handle "clocks $clocks"
puts $handle "drivers without parasitics: 0 in tiles and the top, $dangling without a timed load"
puts $handle ""
puts $handle [format "wns_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle "unconstrained_endpoints $unconstrained"
puts $handle ""
if {$clocks eq "propagated"} {
  puts $handle "clk register pins, $arrival in ps"
  puts $handle [format "%-8s %7s %8s %8s %8s" where pins min mean max]
  foreach where [concat $tiles tiles spine] {
    puts $handle [format "%-8s %7d %8.1f %8.1f %8.1f" $where {*}[spread [dict get $groups $where]]]
  }
  set tile_mean [lindex [spread [dict get $groups tiles]] 2]
  set spine_mean [lindex [spread [dict get $groups spine]] 2]
  set skew [format "tile mean %+.1f ps from spine" [expr {$tile_mean - $spine_mean}]]
} else {
  puts $handle "clk register pins, ideal"
  foreach where [concat $tiles tiles spine] {
    puts $handle [format "%-8s %7d" $where [llength [dict get $groups $where]]]
  }
  set skew "ideal clocks"
}
puts $handle ""
puts $handle "worst $check paths: slack ps, group, start > end"
foreach row $rows {
  lassign $row slack group start stop where
  puts $handle [format "%8.1f %-8s %s > %s (%s)" $slack $group $start $stop $where]
}
close $handle

# Endpoint slacks under 200 ps, on request, for comparing flat timing with
# the levels' own sign-off (scripts/flat_gap.py)
if {[setting FLAT_ENDPOINTS 0]} {
  set handle [open $prefix.endpoints w]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    puts $handle [format "%s %.3f" [get_full_name [$end endpoint]] [expr {[$end slack] * 1e12}]]
  }
  close $handle
}

# Verdict
set key gorgonea_dmm-flat-$check
set listed {}
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)} $line -> word] && ![string match "#*" $word]} {
    lappend listed $word
  }
}
close $handle
set text [format "%s WNS %.1f ps, TNS %.1f ps, %d unconstrained, clk pins %d in tiles and %d in spine, %s" \
  $check $wns $tns $unconstrained [llength [dict get $groups tiles]] [llength [dict get $groups spine]] $skew]
if {$wns >= 0} {
  finish PASS $text
} elseif {$key in $listed} {
  finish PASS "$text (listed as $key)"
}
fail "$text, not listed in $pending_file as $key"
