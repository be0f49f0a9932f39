# Synthesis of one level, run by make as: gatesyn tools/synth.tcl NAME=VALUE ..
#   top        module to build
#   out        result folder (netlist, reports, stages)
#   sdc        constraints of the functional mode
#   files      file that lists the sources in read order
#   blackbox   modules kept as instances (hardened blocks), optional
#   libs       further Liberty views (a hardened block's), optional
#   threads    worker threads

foreach word $argv {
  set at [string first = $word]
  set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach {name value} {blackbox {} libs {} threads 8 effort medium} {
  if {![info exists option($name)]} { set option($name) $value }
}
set out $option(out)
file mkdir $out

source flow/common/platform.tcl
set_thread_count $option(threads)

# Libraries
# Slow corner only. RVT goes first because the first file sets the units and
# gives the flops; the SRAMs' typical views and block views come last.
foreach file [cell_libs slow] {
  read_liberty $file
}
foreach file [concat $sram_libs $option(libs)] {
  read_liberty $file
}
set_dont_use $dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs

# Sources
set sources {}
foreach line [split [string trim [read [set handle [open $option(files)]]]] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle
set read_words [list -top $option(top)]
foreach name $option(blackbox) {
  lappend read_words -blackbox $name
}
read_rtl {*}$read_words {*}$sources

# Registers
# Every register of the RTL keeps its name and its polarity, so that the
# sign-off RTL check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $option(sdc)

# Port delays count from the registers' mean clock arrival, so the clock tree
# that synthesis would otherwise put in front of the registers is left out.
set_clock_latency 0 [all_clocks]

synthesize -effort $option(effort) -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
