# dmm_tile views for the top: one Liberty view of the corner FLOW_CORNER per
# session, and at the slow corner the LEF abstract with the reserved M6 bands
# left free

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl

set source_stage place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
}
set views $build/views
file mkdir $views
read_db $build/$source_stage.odb

# Constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the
# view, so the views are written from a copy of the constraints without it.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $views/abstract.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
read_sdc $views/abstract.sdc
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name dmm_tile_$corner -cell_name dmm_tile $views/dmm_tile_$corner.lib

# LEF abstract
# The band obstructions kept the tile's own router out of the reserved
# tracks; they are removed here so that the abstract offers the bands to the
# top's router.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/dmm_tile.lef
}
