module lane_index_check #(
  parameter int BUFFER_ENTRIES = 1,
  parameter int QUEUE_ENTRIES = 1,
  parameter int PTR_BITS = 1
) (
  input logic                gclk,
  input logic                rst,
  input logic [PTR_BITS-1:0] read_ptr,
  input logic [PTR_BITS-1:0] item_read_ptr
);

  // state before the first reset is not a legal state
  logic reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      buffer_read_in_range: assert (32'(read_ptr) < BUFFER_ENTRIES);
      queue_read_in_range: assert (32'(item_read_ptr) < QUEUE_ENTRIES);
    end
  end

endmodule

// the bounds are the declared sizes of the two arrays
bind pvc_lane lane_index_check #(
  .BUFFER_ENTRIES($size(buffer)),
  .QUEUE_ENTRIES($size(item_queue)),
  .PTR_BITS(PTR_BITS)
) u_lane_index_check (
  .gclk         (gclk),
  .rst          (rst),
  .read_ptr     (read_ptr),
  .item_read_ptr(item_read_ptr)
);
