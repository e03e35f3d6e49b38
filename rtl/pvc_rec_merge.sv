module pvc_rec_merge (
  input  logic              clk,
  input  logic [1:0]        half_clk,
  input  logic [3:0]        pair_clk,
  input  logic              rst,

  input  logic [7:0]        part_rec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][127:0] part_rec_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]        part_rec_ready,

  output logic              rec_tvalid,
  output logic [127:0]      rec_tdata,
  input  logic              rec_tready,
  output logic              rec_tlast,

  output logic              busy,
  output logic [1:0]        half_wake,
  output logic [3:0]        pair_wake
);

  // each level appends the child that won, which builds the partition index on
  // the way without a register that holds a constant
  logic [7:0][124:0] record_data;
  logic [3:0]        pair_valid;
  logic [3:0][125:0] pair_data;
  logic [3:0]        pair_ready;
  logic [3:0]        pair_busy;
  logic [1:0]        half_valid;
  logic [1:0][126:0] half_data;
  logic [1:0]        half_ready;
  logic [1:0]        half_busy;
  logic [127:0]      root_data;
  logic              root_busy;

  for (genvar p = 0; p < 8; p++) begin : g_record
    assign record_data[p] = part_rec_data[p][127:3];
  end

  // nodes over the pair boundaries
  for (genvar k = 0; k < 4; k++) begin : g_pair
    pvc_merge_node #(
      .WIDTH(125)
    ) u_node (
      .clk      (pair_clk[k]),
      .rst      (rst),
      .in_valid (part_rec_valid[2*k+1:2*k]),
      .in_data  (record_data[2*k+1:2*k]),
      .in_ready (part_rec_ready[2*k+1:2*k]),
      .out_valid(pair_valid[k]),
      .out_data (pair_data[k]),
      .out_ready(pair_ready[k]),
      .busy     (pair_busy[k])
    );
  end

  // nodes at the quarter points
  for (genvar k = 0; k < 2; k++) begin : g_half
    pvc_merge_node #(
      .WIDTH(126)
    ) u_node (
      .clk      (half_clk[k]),
      .rst      (rst),
      .in_valid (pair_valid[2*k+1:2*k]),
      .in_data  (pair_data[2*k+1:2*k]),
      .in_ready (pair_ready[2*k+1:2*k]),
      .out_valid(half_valid[k]),
      .out_data (half_data[k]),
      .out_ready(half_ready[k]),
      .busy     (half_busy[k])
    );
  end

  // root at the strip centre, its head entry drives rec_*
  pvc_merge_node #(
    .WIDTH(127)
  ) u_root (
    .clk      (clk),
    .rst      (rst),
    .in_valid (half_valid),
    .in_data  (half_data),
    .in_ready (half_ready),
    .out_valid(rec_tvalid),
    .out_data (root_data),
    .out_ready(rec_tready),
    .busy     (root_busy)
  );

  // winners were appended lowest level first
  assign rec_tdata = {root_data[127:3], root_data[0], root_data[1], root_data[2]};
  assign rec_tlast = 1'b1;
  // each node's gate opens while it or a child holds a record
  assign busy = root_busy || |half_valid;

  for (genvar k = 0; k < 2; k++) begin : g_half_wake
    assign half_wake[k] = half_busy[k] || |pair_valid[2*k+1:2*k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_wake
    assign pair_wake[k] = pair_busy[k] || |part_rec_valid[2*k+1:2*k];
  end

endmodule
