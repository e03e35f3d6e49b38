module pvc_act_queue (
  input  logic           clk,
  input  logic [1:0]     half_clk,
  input  logic [3:0]     pair_clk,
  input  logic           rst,

  input  logic [7:0]     part_rel_valid,
  input  logic [7:0][4:0] part_rel_data,
  output logic [7:0]     part_rel_ready,

  output logic           act_valid,
  output logic [7:0]     act_data,
  input  logic           act_ready,

  output logic           rel_valid,
  output logic [7:0]     rel_data,
  input  logic           rel_ready,

  output logic           busy,
  output logic [1:0]     half_wake,
  output logic [3:0]     pair_wake
);

  localparam int DEPTH = 16;

  logic [3:0]      pair_valid;
  logic [3:0][5:0] pair_data;
  logic [3:0]      pair_ready;
  logic [3:0]      pair_busy;
  logic [1:0]      half_valid;
  logic [1:0][6:0] half_data;
  logic [1:0]      half_ready;
  logic [1:0]      half_busy;
  logic            root_valid;
  logic [7:0]      root_data;
  logic            root_ready;
  logic [7:0]      root_tree_data;
  logic            root_busy;

  logic [7:0]      entries [DEPTH];
  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [4:0]      count;
  logic            push;
  logic            fetch;

  logic            head_act;
  logic            head_rel;
  logic [7:0]      head_data;
  logic            act_done;
  logic            rel_done;
  logic            head_free;

  // round-robin merge tree, each level appends the child that won
  for (genvar k = 0; k < 4; k++) begin : g_pair
    pvc_merge_node #(
      .WIDTH(5)
    ) u_node (
      .clk      (pair_clk[k]),
      .rst      (rst),
      .in_valid (part_rel_valid[2*k+1:2*k]),
      .in_data  (part_rel_data[2*k+1:2*k]),
      .in_ready (part_rel_ready[2*k+1:2*k]),
      .out_valid(pair_valid[k]),
      .out_data (pair_data[k]),
      .out_ready(pair_ready[k]),
      .busy     (pair_busy[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_half
    pvc_merge_node #(
      .WIDTH(6)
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

  pvc_merge_node #(
    .WIDTH(7)
  ) u_root (
    .clk      (clk),
    .rst      (rst),
    .in_valid (half_valid),
    .in_data  (half_data),
    .in_ready (half_ready),
    .out_valid(root_valid),
    .out_data (root_tree_data),
    .out_ready(root_ready),
    .busy     (root_busy)
  );

  // {verdict, partition, slot}
  assign root_data = {root_tree_data[7:6], root_tree_data[0], root_tree_data[1], root_tree_data[2], root_tree_data[5:3]};

  // entry queue
  assign root_ready = count != 5'(DEPTH);
  assign push = root_valid && root_ready;

  // serving stage
  assign act_done = head_act && act_ready;
  assign rel_done = head_rel && rel_ready;
  assign head_free = (!head_act && !head_rel) || rel_done;
  assign fetch = head_free && count != 5'd0;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= root_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (fetch)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(fetch);
    end
  end

  // a release leaves only after its action has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      head_act <= 1'b0;
      head_rel <= 1'b0;
    end else if (fetch) begin
      head_act <= entries[read_pointer][7:6] != pvc_pkg::VERDICT_PASS;
      head_rel <= entries[read_pointer][7:6] == pvc_pkg::VERDICT_PASS;
    end else if (act_done) begin
      head_act <= 1'b0;
      head_rel <= 1'b1;
    end else if (rel_done) begin
      head_rel <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      head_data <= entries[read_pointer];
  end

  assign act_valid = head_act;
  assign act_data = head_data;
  assign rel_valid = head_rel;
  assign rel_data = head_data;

  // each node's gate opens while it or a child holds an entry
  assign busy = root_busy || |half_valid || count != 5'd0 || head_act || head_rel;

  for (genvar k = 0; k < 2; k++) begin : g_half_wake
    assign half_wake[k] = half_busy[k] || |pair_valid[2*k+1:2*k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_wake
    assign pair_wake[k] = pair_busy[k] || |part_rel_valid[2*k+1:2*k];
  end

endmodule
