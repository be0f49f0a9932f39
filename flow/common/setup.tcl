# Libraries, LEF and wire values for one corner, read at the start of every stage

source flow/common/platform.tcl

set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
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
foreach file [concat [cell_libs $corner] $sram_libs] {
  read_liberty $file
}
foreach file $block_libs {
  read_liberty [string map [list @CORNER@ $corner] $file]
}
set_dont_use $dont_use
unset_dont_use $scan_masters
