source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# functional mode: scan shift off, clock gates and reset synchronizer in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# read returns from the south port rows of the top
set rd_inputs [get_ports {rd_valid* rd_last* rd_ref* rd_data* rd_slot* rd_page*}]
set_input_delay {*}$outside -max 380 $rd_inputs
set_input_delay {*}$outside -min 0 $rd_inputs
set_output_delay {*}$outside -max 380 [get_ports rd_ready*]
set_output_delay {*}$outside -min 0 [get_ports rd_ready*]

# fill, configuration and handshakes with the north strip
set strip_inputs [get_ports {fill_valid fill_data* fill_slot* fill_last cfg_* rec_ready rel_ready}]
set strip_outputs [get_ports {fill_credit rec_valid rec_data* rel_valid rel_data* evt_fill_error}]
set_input_delay {*}$outside -max 450 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max 450 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# scan chains
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and enters through a two-flop synchronizer, so it has a bound and no hold check
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
