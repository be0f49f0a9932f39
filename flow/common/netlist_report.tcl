# Cell counts of a synthesized netlist (NETLIST, DESIGN, REPORT from make)

source flow/common/setup.tcl
source flow/common/reports.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
report_cell_mix $::env(REPORT)
