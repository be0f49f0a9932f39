# Top clock trees, then setup and hold repair against them

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $repo_dir/flow/common/reports.tcl
open_design place
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $out_dir/reports
file mkdir $report_dir

# Clock wires are routed on M4 to M7, so their estimate takes M5's values
# rather than the average of all layers
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops, which costs hold buffers at every SRAM input. Their
# clock pins are taken off the tree while it is built and then hung on the
# nearest leaf of the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne "NULL"} {
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# Trees
# The tiles' clock pins carry the routed tile's insertion delay in their
# Liberty views, and the builder balances the spine's flops against it. The
# skew bound keeps the builder from spending skew on data paths, since the
# tile port budgets only add up while the spine and the tiles see the same
# mean arrival.
set buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set max_skew [setting CLOCK_MAX_SKEW 40]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $buffers -max_skew $max_skew

# Nearest leaf: the clock buffer closest to the SRAM's clock pin among those
# that drive flops' clock pins alone. A buffer that also drives clock gates
# sits a level up the tree and would clock the SRAM over 100 ps early. Only
# clock pins count, since the buffers of the scan_en tree also drive flops
# alone.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set flops 0
    set others 0
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}
set leaves [leaf_buffers]

# Source of a leaf: the net above the leaf's chain of tree buffers. A leaf
# of a gated branch has a clock gate's output as its source, and a leaf of
# the free tree has the clock net that the SRAM pin was taken from. Only the
# latter may clock an SRAM: hung on a gated leaf, the SRAM would get its
# clock only while that gate's registers are enabled.
proc tree_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The net one tree buffer further up, or the net itself at the root
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return $net
}

# Each SRAM gets a clock buffer of its own in the lane before its pin edge,
# fed from the net one level above its nearest leaf. Hung on the leaf itself,
# the SRAM pins added a long wire to a loaded net: 108 ps of slew, and the
# SRAM clocked 100 ps after the flops that capture its read data. Each SRAM
# clock pin loads 25 fF, as much as 50 flops, so the buffer is the largest:
# a BUFx4 gave 152 ps of slew at two pins.
set sram_insts {}
foreach pair $sram_pins {
  set inst [[lindex $pair 0] getInst]
  if {$inst ni $sram_insts} {
    lappend sram_insts $inst
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set index 0
foreach inst $sram_insts {
  set pins {}
  set x 0
  set y 0
  foreach pair $sram_pins {
    set iterm [lindex $pair 0]
    if {[$iterm getInst] eq $inst} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend pins $iterm
      incr x $pin_x
      incr y $pin_y
    }
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set source ""
  foreach pair $sram_pins {
    if {[[lindex $pair 0] getInst] eq $inst} {
      set source [lindex $pair 1]
    }
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[tree_source [[$leaf findITerm A] getNet]] ne $source} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of the free tree from [$source getName] for [$inst getName]"
  }
  set upper [[$best findITerm A] getNet]

  # A register file's read clock goes on a buffer fed one level further up.
  # Its read data are the latest in the spine (240 ps from rclk at SS, then
  # the commit compare into last_win and into both files' wen_in), while its
  # write inputs have over 240 ps of setup to spare, so the read side is
  # clocked a tree level (about 30 ps) before the write side. Hold on the
  # write inputs, the only side that loses, is repaired below.
  set read_pins {}
  set other_pins {}
  foreach iterm $pins {
    if {[[$iterm getMTerm] getName] eq "rclk"} {
      lappend read_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  set box [$inst getBBox]
  set lane [expr {round(2.0 * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $lane - [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $lane}]
  }
  set groups [list $upper $other_pins $y]
  if {$read_pins ne ""} {
    set above [tree_parent $upper]
    lappend groups $above $read_pins [expr {$y + [$sram_buffer getHeight]}]
  }
  foreach {feed group_pins buffer_y} $groups {
    if {$group_pins eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $group_pins {
      $iterm connect $net
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "clock: [llength $sram_insts] SRAMs clocked by $index buffers of their own, [llength $sram_pins] clock pins"

# Core port reset copy
# u_port_reset's flop gates five port handshakes (s_req_ready, s_ray_ready,
# n_ret_ready, n_rd_valid and e_hit_valid), whose output budgets count from
# the spine's mean clock arrival, and it is a flop with an asynchronous clear
# (DFFASRHQNx1, about 105 ps from clock to output at SS, twice a scan flop's).
# Its clock pin is moved from its leaf to the net one tree level above it.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_port_reset\.} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set above [tree_parent [$pin getNet]]
  if {$above eq [$pin getNet]} {
    error "clock: [$inst getName] has no tree buffer above its clock pin"
  }
  $pin disconnect
  $pin connect $above
  incr moved
}
if {$moved != 1} {
  error "clock: $moved port reset copy flops found, one expected"
}

# Port budgets follow the tree: with the tree built, the constraints give the
# port delays from the spine's mean clock arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file

# Tree reports
# Skew and latency with the tiles' own insertion delay added at their clock
# pins, and each tile's arrival at its flops against the spine's mean
proc tile_arrivals {file} {
  set handle [open $file w]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $handle [format "%s spine_mean_arrival_ps %.1f" $corner $mean]
    foreach tile [tile_insts] {
      set pin [$tile getName]/clk
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        continue
      }
      puts $handle [format "%s %s pin_arrival_ps %.1f" $corner [$tile getName] [expr {($early + $late) / 2}]]
    }
  }
  close $handle
}

proc report_tree {stage} {
  global report_dir
  set file $report_dir/${stage}_skew.txt
  report_clock_skew -clocks clk -digits 1 -include_internal_latency > $file
  report_clock_skew -clocks clk -hold -digits 1 -include_internal_latency >> $file
  report_clock_latency -clocks clk -digits 1 >> $file
  report_clock_latency -clocks clk -digits 1 -include_internal_latency >> $file
  tile_arrivals $report_dir/${stage}_tile_arrival.txt
}
report_tree clock_tree

# Design rules on the layout constraints, which time scan_en at the core clock
# so that its tree is kept in repair
repair_design

# Setup repair in the functional mode
# scan_en is held at 0 there, as in the placement's repair.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
estimate_parasitics -placement
flow_hook before_repair
repair_timing -setup -skip_pin_swap -setup_margin [setting CLOCK_SETUP_MARGIN 10]

# Hold repair without a mode
# With scan_en free the shift paths from each QN to the next SI are timed as
# well, and they are the shortest paths of the spine.
# scan_en's own setup is set aside as in routing, since shift runs at 10 ns.
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports scan_en]
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin [setting CLOCK_HOLD_MARGIN 10]

# Setup again in the functional mode, for what the hold cells took
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin [setting CLOCK_SETUP_MARGIN 10]
detailed_placement
check_placement

# Reports: setup at SS in the functional mode, hold at FF without a mode
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports scan_en]
read_sdc $sdc_file
estimate_parasitics -placement
set handle [open $report_dir/clock_timing.txt w]
puts $handle [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 \
  > $report_dir/clock_hold_paths.txt
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
puts $handle [format "wns_ps %.1f" [worst_slack -max -corner slow]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max -corner slow]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $report_dir/clock_paths.txt
report_tree clock
report_cell_mix $report_dir/clock_cells.txt

write_db $out_dir/clock.odb
write_def $out_dir/clock.def
