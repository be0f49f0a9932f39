# Holds the tile's stream, sheared-vertex and edge-function registers to their slots
#
# Run by the router from the repository root. SLICE_LAYOUT names the tile's
# DEF or database, SLICE_OUT a scratch folder. The slots are recomputed by the
# slice script itself, in this session only: every fixed flop is released, so
# the rows look as they did after the floorplan, and flow/dmm_tile/slice.tcl
# places the registers again. Each register's placed origin is then compared
# with its slot, in rows, and the check fails if any is more than two rows
# away in x or y, or if no register is found.

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl

set layout $::env(SLICE_LAYOUT)
set build build/checks/slices
if {[info exists ::env(SLICE_OUT)]} {
  set build $::env(SLICE_OUT)
}
file mkdir $build
set limit_rows 2.0

proc finish {verdict text} {
  global build
  set line "slices: $verdict $text"
  set handle [open $build/result.txt w]
  puts $handle $line
  close $handle
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file exists $layout]} {
  finish FAIL "no layout at $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placed flops
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  dict set placed [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    $inst setPlacementStatus PLACED
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Slots
source flow/dmm_tile/slice.tcl
if {![llength $slots]} {
  finish FAIL "no stream, sheared-vertex or edge-function register found in $layout"
}

# Offsets in rows
set rows [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set pitch [expr {double([lindex $rows 1] - [lindex $rows 0])}]
set worst 0.0
set worst_name ""
set outside 0
set handle [open $build/offsets.tsv w]
puts $handle "# instance\tslot_x_um\tslot_y_um\tx_um\ty_um\tdx_rows\tdy_rows"
foreach slot $slots {
  lassign $slot name register lane bit slot_x slot_y
  lassign [dict get $placed $name] x y
  set dx [expr {($x - round($slot_x * $dbu)) / $pitch}]
  set dy [expr {($y - round($slot_y * $dbu)) / $pitch}]
  set offset [expr {max(abs($dx), abs($dy))}]
  if {$offset > $limit_rows} {
    incr outside
  }
  if {$offset > $worst || $worst_name eq ""} {
    set worst $offset
    set worst_name $name
  }
  puts $handle [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f\t%.2f" $name $slot_x $slot_y \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $dx $dy]
}
close $handle

set summary [format "%d of %d registers more than %g rows from their slots in %s, worst %.2f rows (%s)" \
  $outside [llength $slots] $limit_rows $layout $worst $worst_name]
finish [expr {$outside ? "FAIL" : "PASS"}] $summary
