# Final layout of one level for a timing session, in the router or in the
# sign-off's own timer: the kit's LEF and Liberty of one corner, a hardened
# block inside the level by its LEF and Liberty view (@CORNER@ in the name
# stands for the corner), then a database, a DEF or a netlist and its
# parasitics

source flow/common/platform.tcl

# An environment setting, required where no default is given
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    error "handoff: $name is not set"
  }
  return [lindex $args 0]
}

proc handoff_load {design layout parasitics corner block_lef block_lib} {
  global tech_lef cell_lefs sram_lefs sram_libs
  foreach file [list $layout $parasitics] {
    if {![file isfile $file]} {
      error "handoff: missing input $file"
    }
  }
  set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
  set libs [concat [cell_libs $corner] $sram_libs]
  if {$block_lef ne ""} {
    lappend lefs $block_lef
    lappend libs [string map [list @CORNER@ $corner] $block_lib]
  }
  foreach file $lefs {
    read_lef $file
  }
  foreach file $libs {
    read_liberty $file
  }

  switch [file extension $layout] {
    .def {
      read_def $layout
    }
    .v {
      read_verilog $layout
      link_design $design
    }
    default {
      read_db $layout
    }
  }
  if {[[ord::get_db_block] getName] ne $design} {
    error "handoff: $layout holds [[ord::get_db_block] getName], not $design"
  }
  read_spef $parasitics
}
