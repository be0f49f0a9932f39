# Libraries, LEF and wire values for one corner, read at the start of every stage

source flow/common/platform.tcl

# One corner (FLOW_CORNER, slow by default), or several when a stage sets
# corners before sourcing this file, such as the hold repair at slow and fast
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}

# Hardened blocks that a level places: LEF and one Liberty view a corner
if {![info exists block_lefs]} {
  set block_lefs {}
}
if {![info exists block_libs]} {
  set block_libs {}
}

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $file
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libs $corner] $sram_libs] {
      read_liberty -corner $corner $file
    }
    foreach file $block_libs {
      read_liberty -corner $corner [string map [list @CORNER@ $corner] $file]
    }
  }
} else {
  foreach file [concat [cell_libs $corner] $sram_libs] {
    read_liberty $file
  }
  foreach file $block_libs {
    read_liberty [string map [list @CORNER@ $corner] $file]
  }
}
set_dont_use $dont_use
unset_dont_use $scan_masters

# Tool hooks
# A file named by FLOW_HOOKS may define procedures hook_NAME with settings of
# one router's own; flow_hook NAME runs the one of that name, if any.
proc flow_hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
