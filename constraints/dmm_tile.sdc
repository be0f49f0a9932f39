# dmm_tile constraints for the modes func and shift (ps, fF)

# Without a mode (synthesis and layout) the functional period applies and
# scan_en stays free, so that its buffer tree and the shift paths are built
# and repaired with the rest.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {layout 714 func 714 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is 0 in func and 1 in shift: it selects the scan path of every flop
# and holds the clock gates open, so each mode times only its own paths.
if {$mode ne "layout"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Delays are shares of the period outside the tile, counted from the mean
# clock arrival at the tile's registers. They are split so that the two hops
# that cross a tile edge close in one cycle in flat timing:
#   tile to tile: st_out leaves the stream register with 35% inside (its
#   clock-to-output and the wire to the north edge), st_in reaches the stream
#   register and the lanes' pass-start enables with 40% inside, and the
#   remaining 25% (178 ps) covers the channel and the skew between tiles.
#   spine to tile: the feeder and turn registers drive st_in under the same
#   35% as st_out. The loader's ld_* cross most of the tile to the lane's
#   shadow register, so they get 55% inside and the spine 45%. Results and the
#   synchronous reset are split evenly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports st_in*]
set_input_delay {*}$outside -min 0 [get_ports st_in*]
set_output_delay {*}$outside -max [expr {0.65 * $period}] [get_ports st_out*]
set_output_delay {*}$outside -min 0 [get_ports st_out*]

# Ray load
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports ld_*]
set_input_delay {*}$outside -min 0 [get_ports ld_*]

# Hit return
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports hr_ready]
set_input_delay {*}$outside -min 0 [get_ports hr_ready]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {hr_valid hr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {hr_valid hr_data*}]

# Reset
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
