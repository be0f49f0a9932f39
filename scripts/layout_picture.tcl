# Small PNG of a placed or routed DEF, for the README
#
# Run in OpenROAD with a display-less Qt:
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# with DEF (layout), PNG (picture) and, for the top, TILE_LEF (the tile's
# abstract that the layout was made with) in the environment.

set repo_dir [file normalize [file dirname [info script]]/..]
source $repo_dir/flow/common/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs] {
  read_lef $file
}
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)

# Cells and macros with their outlines; supply straps, wires and tracks off,
# so that the floorplan reads at a glance
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}

# The viewer leaves out cells of under a few pixels, so the picture is drawn
# at three times its width and then scaled down where ImageMagick is found.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}]
set png [file normalize $::env(PNG)]
if {[auto_execok convert] ne ""} {
  set large [file rootname $png]_large.png
  save_image -width [expr {3 * $width}] {*}$options $large
  exec convert $large -resize ${width}x -colors 32 $png
  file delete $large
} else {
  save_image -width $width {*}$options $png
}
