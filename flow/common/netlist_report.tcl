# Cell counts of a synthesized netlist (NETLIST, DESIGN, REPORT from make)

# A level with hardened blocks names their views (BLOCK_LEFS, BLOCK_LIBS)
foreach name {BLOCK_LEFS BLOCK_LIBS} {
  if {[info exists ::env($name)]} {
    set [string tolower $name] $::env($name)
  }
}
source flow/common/setup.tcl
source flow/common/reports.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
report_cell_mix $::env(REPORT)
