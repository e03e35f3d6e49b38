// the lane behind a clock gate whose enable is free, so that every pattern of
// the partition's root and lane gates is covered
module lane_gated (
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   rst,
  input  logic                   rd_valid,
  input  logic [31:0]            rd_data,
  input  logic [2:0]             rd_slot,
  input  logic [1:0]             rd_page,
  input  logic                   rd_ref,
  input  logic                   rd_last,
  input  logic [7:0]             slot_ready,
  input  logic                   restart_valid,
  input  logic [2:0]             restart_slot,
  input  logic [2:0]             fetch_grant,
  input  logic [2:0][1:0][127:0] bank_rdata,
  input  logic                   result_take
);

  logic gclk;

  pvc_clk_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .test_mode(1'b0),
    .gclk     (gclk)
  );

  pvc_lane u_lane (
    .clk                (clk),
    .gclk               (gclk),
    .rst                (rst),
    .rd_valid           (rd_valid),
    .rd_ready           (),
    .rd_data            (rd_data),
    .rd_slot            (rd_slot),
    .rd_page            (rd_page),
    .rd_ref             (rd_ref),
    .rd_last            (rd_last),
    .slot_ready         (slot_ready),
    .restart_valid      (restart_valid),
    .restart_slot       (restart_slot),
    .fetch_valid        (),
    .fetch_macro        (),
    .fetch_addr         (),
    .fetch_grant        (fetch_grant),
    .bank_rdata         (bank_rdata),
    .result_valid       (),
    .result_count       (),
    .result_saturated   (),
    .result_fall        (),
    .result_rise        (),
    .result_slot        (),
    .result_page        (),
    .result_reference   (),
    .result_length_error(),
    .result_slot_ready  (),
    .result_take        (result_take),
    .arriving           (),
    .busy               ()
  );

endmodule
