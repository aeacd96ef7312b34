source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# compute clock
create_clock -name clk -period @period@ [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # port budgets count from the registers' clock edge, so synthesis must not add its own tree estimate
    set_clock_latency 0 [get_clocks clk]
}

# the functional mode runs with scan shift off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# the tile's views are written without a clock driver, since one would count into every arc
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 3 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port delays leave the tile its budget after the setup uncertainty and the late derate
proc tile_budget {budget} { expr {@period@ - 40 - 1.05 * $budget} }
set outside [at_mean_arrival clk]

# stall and mailbox flags
set_output_delay {*}$outside -max [tile_budget 100] [get_ports {stall_req mb_?_full mb_?_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {stall_req mb_?_full mb_?_out_*}]
set_input_delay {*}$outside -max [tile_budget @mailbox_in@] [get_ports mb_?_in_*]
set_input_delay {*}$outside -min 0 [get_ports mb_?_in_*]
set_input_delay {*}$outside -max [tile_budget 450] [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# broadcast, column, status and straps
set top_inputs [get_ports {rst_n tile_row tile_col bc_* col_in_* col_out_full}]
set top_outputs [get_ports {busy_* col_credit_* col_out_valid col_out_data}]
set_input_delay {*}$outside -max [tile_budget 650] $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max [tile_budget 250] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# scan ports, idle here
set_input_delay {*}$outside -max [tile_budget 650] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [tile_budget 250] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
