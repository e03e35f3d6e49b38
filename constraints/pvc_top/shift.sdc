# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift: scan enable and test mode are held at 1, which opens every clock
# gate. Both resets go only to the first stage of their synchronizers, which
# time them as any other input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# the apb bridge still joins the two unrelated clocks; the bound is the same
# as in func mode, and hold between them is meaningless
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The top's own pclk flops shift on a chain of their own, entered on
# scan_in[3] and left on scan_out[3], so those two ports are timed on pclk and
# every other chain port on clk.
proc clk_chain_ports {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {![string match {*\[3\]} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

# clk domain ports, resets and chains included
set core_in [concat [get_ports {rst_n rd_valid* rd_data* rd_slot* rd_page* rd_ref* rd_last* fill_tvalid fill_tdata* fill_tdest* fill_tuser* fill_tlast rec_tready act_ready rel_ready}] [clk_chain_ports scan_in*]]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [concat [get_ports {rd_ready* fill_tready rec_tvalid rec_tdata* rec_tlast act_valid act_data* rel_valid rel_data*}] [clk_chain_ports scan_out*]]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# pclk domain ports
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[3]}]
set_input_delay {*}$apb -max 3000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[3]}]
set_output_delay {*}$apb -max 3000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
