# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test ports held at 0, so the chains do not shift and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# scan inputs are held low outside test, and the chains' outputs are not
# observed, so neither has a path in this mode; shift mode times them
set_case_analysis 0 [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The chains' outputs are false paths in this mode (above), but since scan was
# stitched their last flops drive them, and every driven output must carry a
# delay. They take the partition's own scan budget, each against the clock of
# its chain: chain 3 of the top holds the pclk flops.
set scan_core {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} {
    lappend scan_core "scan_out\[$chain\]"
  }
}
set_output_delay {*}$core -max 450 [get_ports $scan_core]
set_output_delay {*}$core -min 0 [get_ports $scan_core]
set_output_delay {*}$apb -max 450 [get_ports {scan_out[3]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[3]}]

# clk and pclk cross only through the apb bridge and the reset-status
# synchronizers; the bound keeps each crossing within one clk period, and hold
# is meaningless between unrelated clocks
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets are asynchronous and enter through two-stage synchronizers, so only
# a bound on the wire to the first stage applies
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# read returns
set read_in [get_ports {rd_valid* rd_data* rd_slot* rd_page* rd_ref* rd_last*}]
set_input_delay {*}$core -max 330 $read_in
set_input_delay {*}$core -min 0 $read_in
set_output_delay {*}$core -max 330 [get_ports rd_ready*]
set_output_delay {*}$core -min 0 [get_ports rd_ready*]

# fill
set fill_in [get_ports {fill_tvalid fill_tdata* fill_tdest* fill_tuser* fill_tlast}]
set_input_delay {*}$core -max 450 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 450 [get_ports fill_tready]
set_output_delay {*}$core -min 0 [get_ports fill_tready]

# records
set_input_delay {*}$core -max 420 [get_ports rec_tready]
set_input_delay {*}$core -min 0 [get_ports rec_tready]
set record_out [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_output_delay {*}$core -max 420 $record_out
set_output_delay {*}$core -min 0 $record_out

# actions and releases
set_input_delay {*}$core -max 380 [get_ports {act_ready rel_ready}]
set_input_delay {*}$core -min 0 [get_ports {act_ready rel_ready}]
set queue_out [get_ports {act_valid act_data* rel_valid rel_data*}]
set_output_delay {*}$core -max 380 $queue_out
set_output_delay {*}$core -min 0 $queue_out

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
