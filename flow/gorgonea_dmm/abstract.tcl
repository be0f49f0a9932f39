# gorgonea_dmm hand-off views for the chip: one Liberty view of the corner
# FLOW_CORNER per session, and at the slow corner the LEF abstract

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $out_dir/eco.odb
set block [ord::get_db_block]
set views $out_dir/views
file mkdir $views

# Constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the
# view, so the views are written from a copy of the constraints without it.
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set handle [open $views/abstract.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle

set ::env(SIGNOFF_MODE) func
read_sdc $views/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef
write_timing_model -library_name gorgonea_dmm_$corner -cell_name gorgonea_dmm \
  $views/gorgonea_dmm_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/gorgonea_dmm.lef
}
