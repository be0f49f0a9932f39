# Scan insertion by database edits: flop swap after the floorplan, one chain
# stitched by location after a first global placement.

# Replaces each plain flop by its scan twin under the same name, and ties its
# scan enable to the port. The kit's twins have more pins, so the master can't
# be swapped in place: a new instance takes over the nets and the name.
proc swap_scan_flops {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan twins"
  return $swapped
}

# Stitches every scan flop into one chain from scan_in to scan_out, in a
# serpentine over vertical strips of the core so that each link is short.
# The kit's scan flops have only QN, so every link inverts; the shift test
# accounts for that. The port scan_out leaves whatever the RTL tied it to.
proc stitch_scan_chain {in_port out_port strip_width} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set strip [expr {int($x / ($strip_width * 1000.0))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
  set flops [lsort -integer -index 0 $flops]

  set previous [[$block findBTerm $in_port] getNet]
  foreach entry $flops {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out: its old driver (a tie cell) goes once nothing else reads it
  set port [$block findBTerm $out_port]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "scan: one chain of [llength $flops] flops from $in_port to $out_port"
  return [llength $flops]
}
