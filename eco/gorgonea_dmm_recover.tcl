# Release 1.2 power recovery on the top after its 1.1 supply trim
#
# The same recovery as the tile's, on the spine's standard cells, timed with
# the recovered tile's views. Tiles, SRAMs, the clock tree, the logic behind
# the top's ports, every place and every wire stay as they are.

set corners {slow fast}
source [file join [file dirname [info script]] .. flow gorgonea_dmm setup.tcl]
source $repo_dir/eco/recover.tcl

set start [setting RECOVER_START $repo_dir/build/gorgonea_dmm_trim/eco.odb]
set signoff_dir [setting RECOVER_SIGNOFF $repo_dir/build/signoff/recover_start_gorgonea_dmm]
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $start
set block [ord::get_db_block]
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $signoff_dir/parasitics/$tag.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# Guard band
# As at the tile. In flat timing of the top before its recovery, a spine
# endpoint read up to 33.0 ps less than in the top's sign-off (every D pin of
# the spine, scripts/flat_gap.py), and flat timing must keep its worst of
# +5.1 ps (both from Spine mend, release 1.3, run 5; release 1.1 gave 29.4
# and +1.0 ps).
set flat_worst 5.1
set flat_gap 33.0
set band [guard_band $signoff_dir $report_dir/agreement.txt]
set setup_floor [expr {max([dict get $band internal_worst], $flat_worst + $flat_gap) + [dict get $band setup_optimism]}]
set hold_floor [expr {[dict get $band hold_worst] + [dict get $band hold_optimism]}]
puts [format "recover: setup floor %.2f ps, hold floor %.2f ps" $setup_floor $hold_floor]

# Candidates
set data_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk cfg_clk scan_en}} {
    lappend data_ports [$bterm getName]
  }
}
lassign [port_cones $data_ports] port_logic port_registers
set scan_enable_logic [lindex [port_cones scan_en] 0]
set protected_leaves [register_leaves $port_registers]
build_alternatives
set candidates {}
set skipped {port_logic 0 port_registers 0 scan_enable 0 clock 0 leaf 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![dict exists $alternatives [$master getName]]} {
    continue
  }
  if {[string match clkbuf* $name] || [string match sram_clock_buffer* $name] || [clock_cell $inst]} {
    dict incr skipped clock
  } elseif {[dict exists $port_logic $name]} {
    dict incr skipped port_logic
  } elseif {[dict exists $port_registers $name]} {
    dict incr skipped port_registers
  } elseif {[dict exists $scan_enable_logic $name]} {
    dict incr skipped scan_enable
  } elseif {[sequential $inst] && [dict exists $protected_leaves [clock_leaf $inst]]} {
    dict incr skipped leaf
  } else {
    lappend candidates $name
  }
}
puts "recover: [llength $candidates] candidates, left out $skipped"

set timing_before [timing_summary]
set cells_before [cell_summary]
set changes [recover $candidates $setup_floor $hold_floor]
puts "recover: [llength $changes] cells changed"
set timing_after [timing_summary]
set cells_after [cell_summary]
write_recovery_report $out_dir/recover_report.txt $changes $skipped $band $setup_floor $hold_floor \
  $cells_before $cells_after $timing_before $timing_after

# Every changed cell keeps its outline and pin shapes, so the wires, the
# fill and the extraction stay as they were.
write_db $out_dir/eco.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
