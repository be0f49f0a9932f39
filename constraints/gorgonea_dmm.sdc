# gorgonea_dmm constraints for the modes func and shift (ps, fF)

# Without a mode (synthesis and layout) the functional periods apply and
# scan_en stays free, so that its buffer tree and the shift paths are built
# and repaired with the rest.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period [dict get {layout 714 func 714 shift 10000} $mode]
set cfg_period [dict get {layout 4000 func 4000 shift 10000} $mode]

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. The register port's request crosses into clk
# through a synchronizer with address and data held, and the acknowledge and
# read data cross back the same way. Every path between the two clocks is
# bounded to one clk period without clock latency, so that the held bits have
# settled when the synchronized request is seen. Hold does not apply.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and reach only the reset
# synchronizers, whose two flops clear asynchronously. Their paths from the
# pins are bounded to one clk period; hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Mode
# scan_en is 0 in func and 1 in shift: it selects the scan path of every flop
# and holds the clock gates open, so each mode times only its own paths.
if {$mode ne "layout"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
# The SRAMs have a typical view only, so their delays take 10% both ways and
# their setup checks 10% more.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay -cell_check 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Shares of the port's clock period, counted from the mean clock arrival at
# the block's registers. A share holds both ways of its handshake.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# South, 40%
set south_in [get_ports {s_req_valid s_req_data* s_ray_valid s_ray_data*}]
set south_out [get_ports {s_req_ready s_ray_ready}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $south_out
set_output_delay {*}$core -min 0 $south_out

# North, 55%
set north_in [get_ports {n_rd_ready n_ret_valid n_ret_data*}]
set north_out [get_ports {n_rd_valid n_rd_data* n_ret_ready}]
set_input_delay {*}$core -max [expr {0.55 * $clk_period}] $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] $north_out
set_output_delay {*}$core -min 0 $north_out

# East, 50%
set east_in [get_ports e_hit_ready]
set east_out [get_ports {e_hit_valid e_hit_data*}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $east_out
set_output_delay {*}$core -min 0 $east_out

# West, 45% of cfg_clk
set west_in [get_ports {w_req w_write w_addr* w_wdata*}]
set west_out [get_ports {w_ack w_rdata*}]
set_input_delay {*}$config -max [expr {0.45 * $cfg_period}] $west_in
set_input_delay {*}$config -min 0 $west_in
set_output_delay {*}$config -max [expr {0.45 * $cfg_period}] $west_out
set_output_delay {*}$config -min 0 $west_out

# Scan, 50%
# The last chain runs through the configuration domain on cfg_clk, the others
# on clk.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set config_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set config_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max [expr {0.50 * $cfg_period}] $config_scan_in
set_input_delay {*}$config -min 0 $config_scan_in
set_output_delay {*}$config -max [expr {0.50 * $cfg_period}] $config_scan_out
set_output_delay {*}$config -min 0 $config_scan_out
