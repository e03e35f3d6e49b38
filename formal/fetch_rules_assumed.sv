// the lane's fetch rules, proven on the lane alone by the lane task of
// fill_depth.sby, stand in for the lane's fetch queue in the partition task
module fetch_rules_assumed #(
  parameter int ITEM_BITS = 1
) (
  input logic                 gclk,
  input logic                 rst,
  input logic                 load,
  input logic [ITEM_BITS-1:0] load_item,
  input logic [2:0]           fetch_valid,
  input logic                 busy
);

  logic reset_seen = 1'b0;
  logic loaded_odd;

  always_ff @(posedge gclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      loaded_odd <= 1'b0;
    end else if (load) begin
      loaded_odd <= load_item[0];
    end
  end

  always_comb begin
    if (reset_seen) begin
      load_when_idle: assume (!load || fetch_valid == 3'b000);
      load_when_busy: assume (!load || busy);
      fetch_when_busy: assume (fetch_valid == 3'b000 || busy);
      macro1_after_macro0: assume (!(load && load_item[0] && loaded_odd));
    end
  end

endmodule

bind pvc_lane fetch_rules_assumed #(
  .ITEM_BITS($bits(fetch_t))
) u_fetch_rules_assumed (.*);
