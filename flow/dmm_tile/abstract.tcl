# dmm_tile views for the top: one Liberty view of the corner FLOW_CORNER per
# session, and at the slow corner the LEF abstract, closed everywhere over the
# core but for the reserved M6 bands

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl

set stage eco
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set stage $::env(ABSTRACT_SOURCE)
}
set views $build/views
file mkdir $views
read_db $build/$stage.odb
set block [ord::get_db_block]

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
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $views/abstract.sdc
source $rc_script
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/dmm_tile_$corner.spef
  read_spef $views/dmm_tile_$corner.spef
  read_sdc $views/abstract.sdc
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name dmm_tile_$corner -cell_name dmm_tile $views/dmm_tile_$corner.lib

# LEF abstract
# The top may cross the tile only on the reserved M6 tracks. Every routing
# layer is closed over the core, M6 but for the bands and the supply pins, so
# that no gap between the tile's own wires is taken for a route.
if {$corner eq "slow"} {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
      lappend open [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
          lappend open [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  set spacing [[$tech findLayer $reserved_layer] getSpacing]
  set bottom [$core yMin]
  foreach span [lsort -integer -index 0 $open] {
    lassign $span low high
    if {$low - $spacing > $bottom} {
      odb::dbObstruction_create $block [$tech findLayer $reserved_layer] \
        [$core xMin] $bottom [$core xMax] [expr {$low - $spacing}]
    }
    set bottom [expr {max($bottom, $high + $spacing)}]
  }
  if {$bottom < [$core yMax]} {
    odb::dbObstruction_create $block [$tech findLayer $reserved_layer] \
      [$core xMin] $bottom [$core xMax] [$core yMax]
  }
  write_abstract_lef $views/dmm_tile.lef
}
