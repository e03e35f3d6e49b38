module fill_queue_check #(
  parameter int ENTRIES = 1
) (
  input logic                    gclk,
  input logic                    rst,
  input logic [1:0][ENTRIES-1:0] queue_valid
);

`ifdef FILL_QUEUE_LIMIT_ZERO
  localparam int MACRO1_LIMIT = 0;
`else
  localparam int MACRO1_LIMIT = 1;
`endif

  logic reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      macro1_queue_bound: assert ($countones(queue_valid[1]) <= MACRO1_LIMIT);
    end
  end

endmodule

bind pvc_fill_sink fill_queue_check #(
  .ENTRIES(ENTRIES)
) u_fill_queue_check (.*);
