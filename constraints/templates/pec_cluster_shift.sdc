source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # port budgets count from the registers' clock edge, so synthesis must not add its own tree estimate
    set_clock_latency 0 [all_clocks]
}

# the shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# timing views are written without a clock driver, since one would count into every arc
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams' other bound, as in the functional mode
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "slow"} {
    set_timing_derate -early 0.744 -cell_delay $srams
}
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "fast"} {
    set_timing_derate -late 1.252 -cell_delay $srams
}

# scan chains, each on one clock
set compute [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set_input_delay {*}$compute -max 3000 [get_ports scan_in]
set_input_delay {*}$compute -min 0 [get_ports scan_in]
set_input_delay {*}$apb -max 3000 -add_delay [get_ports scan_in]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_in]
set_output_delay {*}$compute -max 3000 [get_ports scan_out]
set_output_delay {*}$compute -min 0 [get_ports scan_out]
set_output_delay {*}$apb -max 3000 -add_delay [get_ports scan_out]
set_output_delay {*}$apb -min 0 -add_delay [get_ports scan_out]

# functional ports keep their functional delays
set link_inputs [get_ports -filter "direction == input" net_*]
set link_outputs [get_ports -filter "direction == output" net_*]
set_input_delay {*}$compute -max 500 $link_inputs
set_input_delay {*}$compute -min 0 $link_inputs
set_output_delay {*}$compute -max 550 $link_outputs
set_output_delay {*}$compute -min 0 $link_outputs
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 2250 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2250 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn reach only the clear pins of two-flop reset synchronizers,
# so their spread is bounded to one compute period and removal is left to the synchronizers
set_max_delay @period@ -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk stay apart in shift as in the functional mode, since no chain mixes them;
# a scan port is timed in full against its own chain's clock and only bounded against the other
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
