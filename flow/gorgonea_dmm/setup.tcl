# Top level: kit, views, netlist and constraints of one layout session

set design gorgonea_dmm
set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file normalize $flow_dir/../..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and results
# The tile's views are whatever abstract is current: the planned outline at
# first, the placed tile's own once it exists. @CORNER@ in the Liberty name
# stands for the corner.
set out_dir [file normalize [setting TOP_OUT $repo_dir/build/$design]]
set netlist [setting TOP_NETLIST $repo_dir/build/$design/synth/synth.v]
set sdc_file [setting TOP_SDC $repo_dir/constraints/$design.sdc]
set tile_lef [setting TILE_LEF $repo_dir/build/dmm_tile/views/dmm_tile.lef]
set tile_lib [setting TILE_LIB $repo_dir/build/dmm_tile/views/dmm_tile_@CORNER@.lib]
file mkdir $out_dir

set_thread_count [setting THREADS 8]

# Kit, SRAM and tile views of the flow's corner
set block_lefs [list $tile_lef]
set block_libs [list $tile_lib]
cd $repo_dir
source flow/common/setup.tcl

# Design: the netlist for the floorplan, the previous stage's database after it
proc open_design {{stage ""}} {
  global netlist design out_dir sdc_file rc_script
  if {$stage eq ""} {
    read_verilog $netlist
    link_design $design
  } else {
    read_db $out_dir/$stage.odb
  }
  read_sdc $sdc_file
  source $rc_script
}

# Routing layers
# M8 and M9 are left to the power grid, and the tiles' reserved M6 tracks
# are the only way across the tile columns.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Instances by role
proc masters_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc insts_matching {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc tile_insts {} {
  set tiles {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [[ord::get_db_block] findInst u_tile$index]
    if {$inst eq "NULL"} {
      error "tile instance u_tile$index not found"
    }
    lappend tiles $inst
  }
  return $tiles
}
