# dmm_tile timing of one stage at one corner (STAGE, FLOW_CORNER), as
# sign-off times it: one corner a session, the constraints read once the
# wires are in, extracted wires once routed

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
source $rc_script
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/${stage}_$corner.spef
  read_spef $build/${stage}_$corner.spef
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage ni {route eco}} {
  estimate_parasitics -placement
}

set prefix $build/${stage}_$corner
set handle [open ${prefix}_timing.txt w]
puts $handle [format "wns_ps %.1f" [worst_slack -max]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 30 -format end > ${prefix}_ends.txt
report_checks -path_delay min -group_path_count 30 -format end > ${prefix}_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > ${prefix}_paths.txt
