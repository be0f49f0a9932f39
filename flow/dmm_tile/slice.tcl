# Slice placement of the tile's datapath registers
#
# The stream register sits in bit-ordered columns at the middle of the core.
# Each lane grows outward from it (lane 0 west, lane 1 east) as a sequence of
# bit-ordered columns: sheared-vertex registers, then edge-function registers.
# Bit 0 of every register is at the south end of its column. The registers are
# found by name, fixed in their slots before global placement, and the slots
# are written to slots.tsv for the check on the routed tile.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Registers of a group: {lane register bit instance}, lane -1 when shared.
# The lane comes from the lane's scope in the name.
proc slice_registers {group} {
  global lane_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    set path [split $name .]
    set leaf [lindex $path end]
    if {![regexp "^(${group}\[A-Za-z0-9_\]*)\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $leaf -> register bit]} {
      continue
    }
    set lane -1
    regexp $lane_pattern $name -> lane
    lappend found [list $lane [join [lreplace $path end end $register] .] $bit $inst]
  }
  return $found
}

# Rows of the core, bottom up, with the fixed cells already in each
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_step [[[lindex $rows 0 2] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Leftmost free x at or after x in the row at y, for a cell of the width
proc free_x {y x width} {
  global taken site_step
  set moved 1
  while {$moved} {
    set moved 0
    if {![dict exists $taken $y]} {
      break
    }
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$right + (($site_step - ($right % $site_step)) % $site_step)}]
        set moved 1
      }
    }
  }
  return $x
}

# Places one register in columns whose inner edge is at x, growing in dir
# (-1 west, 1 east). Returns the x of the next column out.
proc place_register {entries x dir} {
  global rows taken site_step column_gap dbu slots core
  set width 0
  foreach entry $entries {
    set width [expr {max($width, [[[lindex $entry 3] getMaster] getWidth])}]
  }
  set bits [llength $entries]
  set columns [expr {int(ceil(double($bits) / [llength $rows]))}]
  set per_column [expr {int(ceil(double($bits) / $columns))}]
  set gap [expr {round($column_gap * $dbu)}]
  set entries [lsort -integer -index 2 $entries]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {round($dir > 0 ? $x : $x - $width)}]
    set left [expr {$left - (($left - [$core xMin]) % $site_step)}]
    set chunk [lrange $entries [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set first_row [expr {([llength $rows] - [llength $chunk]) / 2}]
    foreach entry $chunk {
      lassign $entry lane register bit inst
      lassign [lindex $rows $first_row] y orient
      set cell_width [[$inst getMaster] getWidth]
      set slot_x [free_x $y $left $cell_width]
      $inst setOrient $orient
      $inst setLocation $slot_x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $slot_x [expr {$slot_x + $cell_width}]]
      lappend slots [list [$inst getName] $register $lane $bit \
        [format %.3f [expr {$slot_x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
      incr first_row
    }
    set x [expr {$dir > 0 ? $left + $width + $gap : $left - $gap}]
  }
  return $x
}

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {([$core xMax] - [$core xMin]) / 2}]
set slots {}

# Stream columns
# The shared registers straddle the middle; copies that belong to one lane
# follow on that lane's side.
set shared {}
foreach entry [slice_registers [lindex $slice_groups 0]] {
  if {[lindex $entry 0] < 0} {
    dict lappend shared [lindex $entry 1] $entry
  }
}
set west_edge $middle
set east_edge $middle
set side 0
dict for {register entries} $shared {
  if {$side % 2} {
    set west_edge [place_register $entries $west_edge -1]
  } else {
    set east_edge [place_register $entries $east_edge 1]
  }
  incr side
}

# Lane columns
set lanes {}
foreach {group share} $slice_groups {
  foreach entry [slice_registers $group] {
    set lane [lindex $entry 0]
    if {$lane < 0} {
      set lane 0
    }
    dict lappend lanes $lane [list $share $group [lindex $entry 1] $entry]
  }
}
dict for {lane items} $lanes {
  set dir [expr {$lane % 2 ? 1 : -1}]
  set edge [expr {$dir > 0 ? $east_edge : $west_edge}]
  set registers {}
  foreach item $items {
    lassign $item share group register entry
    if {$group eq [lindex $slice_groups 0] && [lindex $entry 0] < 0} {
      continue
    }
    dict lappend registers [list $share $register] $entry
  }
  foreach key [lsort -real -index 0 [lsort -index 1 [dict keys $registers]]] {
    set at [expr {$middle + $dir * [lindex $key 0] * $reach}]
    set x [expr {$dir > 0 ? max($edge, $at) : min($edge, $at)}]
    set edge [place_register [dict get $registers $key] $x $dir]
  }
}

# Slot table
set handle [open $build/slots.tsv w]
puts $handle "# instance\tregister\tlane\tbit\tx_um\ty_um"
foreach slot $slots {
  puts $handle [join $slot \t]
}
close $handle
puts "slice: [llength $slots] registers fixed in bit-ordered columns"

# Lane regions
# With two lanes, each lane's registers and the logic of their input cones
# are held on the lane's side of the stream columns during global placement,
# so that its later stages (depth, divider, multiply) stay together instead
# of drifting towards the result pins. The result unit and the few other
# shared cells join the east lane, next to the hit-return pins. The boundary
# splits the core in proportion to the two sides' cell area. The regions are
# removed after global placement (unslice_lanes), so that buffers and the
# clock tree can go anywhere.
proc lane_members {} {
  global lane_pattern
  set members {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $lane_pattern [$inst getName] -> lane]} {
      dict set members $inst $lane
      lappend queue $inst $lane
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach {inst lane} $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[[$source getMaster] isSequential] || [[$source getMaster] getType] ne "CORE"} {
            continue
          }
          if {![dict exists $members $source]} {
            dict set members $source $lane
            lappend next $source $lane
          } elseif {[dict get $members $source] != $lane && [dict get $members $source] >= 0} {
            dict set members $source -1
          }
        }
      }
    }
    set queue $next
  }
  return $members
}

set members [lane_members]
set side_area {0 0.0 1 0.0}
set side_insts {0 {} 1 {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set side 1
  if {[dict exists $members $inst] && [dict get $members $inst] == 0} {
    set side 0
  }
  dict set side_area $side [expr {[dict get $side_area $side] + double([$master getWidth]) * [$master getHeight]}]
  dict lappend side_insts $side $inst
}
if {[llength [lsort -unique [dict values $members]]] > 1} {
  set share [expr {[dict get $side_area 0] / ([dict get $side_area 0] + [dict get $side_area 1])}]
  set boundary [expr {round([$core xMin] + $share * ([$core xMax] - [$core xMin]))}]
  foreach side {0 1} {
    set region [odb::dbRegion_create $block lane$side]
    if {$side} {
      odb::dbBox_create $region $boundary [$core yMin] [$core xMax] [$core yMax]
    } else {
      odb::dbBox_create $region [$core xMin] [$core yMin] $boundary [$core yMax]
    }
    set group [odb::dbGroup_create $region lane$side]
    foreach inst [dict get $side_insts $side] {
      $group addInst $inst
    }
    puts "slice: [llength [$group getInsts]] cells held on the side of lane $side"
  }
  puts [format "slice: lane boundary at x = %.1f um" [expr {$boundary / double($dbu)}]]
}

proc unslice_lanes {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
