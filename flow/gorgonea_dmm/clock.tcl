# Top clock trees: clk to the spine's flops, the SRAMs and the tiles; cfg_clk
# to the register port

source [file join [file dirname [info script]] setup.tcl]
open_design place
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $out_dir/reports
file mkdir $report_dir

set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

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
set buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $buffers

# Nearest leaf: the clock buffer, among those that drive flops of the SRAM's
# old clock, closest to the SRAM's clock pin
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_buffers]
foreach pair $sram_pins {
  lassign $pair iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[lindex [lmap output [$best getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
  $iterm connect $net
}
puts "clock: [llength $sram_pins] SRAM clock pins hung on the nearest of [llength $leaves] leaf buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/clock_skew.txt
report_clock_latency -digits 1 >> $report_dir/clock_skew.txt

# Setup repair behind the tree
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report_dir/clock_slack.txt
report_tns -digits 1 >> $report_dir/clock_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/clock_paths.txt

write_db $out_dir/clock.odb
write_def $out_dir/clock.def
