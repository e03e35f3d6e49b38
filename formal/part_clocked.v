// the partition with its clock toggling in every step and every input free;
// read with the Verilog front end, which knows the global clock
module part_clocked (
  input          rst_n,
  input  [1:0]   rd_valid,
  input  [63:0]  rd_data,
  input  [5:0]   rd_slot,
  input  [3:0]   rd_page,
  input  [1:0]   rd_ref,
  input  [1:0]   rd_last,
  input          fill_valid,
  input  [127:0] fill_data,
  input  [2:0]   fill_slot,
  input          fill_last,
  input          rec_ready,
  input          rel_ready,
  input          cfg_valid,
  input  [4:0]   cfg_addr,
  input  [19:0]  cfg_data,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  pvc_part u_part (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_ready      (),
    .rd_data       (rd_data),
    .rd_slot       (rd_slot),
    .rd_page       (rd_page),
    .rd_ref        (rd_ref),
    .rd_last       (rd_last),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_slot     (fill_slot),
    .fill_last     (fill_last),
    .fill_credit   (),
    .rec_valid     (),
    .rec_ready     (rec_ready),
    .rec_data      (),
    .rel_valid     (),
    .rel_ready     (rel_ready),
    .rel_data      (),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .evt_fill_error(),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule
