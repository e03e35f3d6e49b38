source /opt/signoff/sdc.tcl

# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# shift mode: clock gates open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# every other port, rst_n included since the scan clock times it into the synchronizer
set inputs [get_ports {rst_n rd_valid* rd_last* rd_ref* rd_data* rd_slot* rd_page* fill_valid fill_data* fill_slot* fill_last cfg_* rec_ready rel_ready scan_in*}]
set outputs [get_ports {rd_ready* fill_credit rec_valid rec_data* rel_valid rel_data* evt_fill_error scan_out*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
