module pvc_fill_dist (
  input  logic              clk,
  input  logic              gclk,
  input  logic [1:0]        half_gclk,
  input  logic [3:0]        pair_gclk,
  input  logic              rst,

  input  logic              fill_tvalid,
  output logic              fill_tready,
  input  logic [127:0]      fill_tdata,
  input  logic [2:0]        fill_tdest,
  input  logic [2:0]        fill_tuser,
  input  logic              fill_tlast,

  output logic [7:0]        part_fill_valid,
  output logic [7:0][127:0] part_fill_data,
  output logic [7:0][2:0]   part_fill_slot,
  output logic [7:0]        part_fill_last,
  input  logic [7:0]        part_fill_credit,

  output logic              busy,
  output logic [1:0]        half_wake,
  output logic [3:0]        pair_wake
);

  typedef struct packed {
    logic         last;
    logic [2:0]   slot;
    logic [2:0]   dest;
    logic [127:0] data;
  } beat_t;

  localparam int DEPTH = 3;

  logic            port_valid;
  beat_t           port_beat;
  logic            ready_q;
  logic            next_ready;

  beat_t           entries [DEPTH];
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [1:0]      count;
  logic [1:0]      next_count;
  beat_t           head;
  logic            send;

  logic [7:0][4:0] credits;
  logic [7:0]      credit_near;
  logic [7:0]      credit_back;
  logic [7:0]      credit_ok;
  logic [7:0]      taken;

  logic [1:0]      half_valid;
  beat_t [1:0]     half_beat;
  logic [3:0][1:0] pair_valid;
  beat_t [3:0]     pair_beat;

  // port register on the free clock, written without an enable so that no
  // gate is inferred from a port
  always_ff @(posedge clk) begin
    port_valid <= fill_tvalid && fill_tready;
    port_beat <= {fill_tlast, fill_tuser, fill_tdest, fill_tdata};
  end

  // ready is set two cycles ahead of the push that it allows, so the queue must
  // have room for the beat in the port register and one more, even with no send
  assign next_count = count + 2'(port_valid) - 2'(send);
  assign next_ready = 3'(next_count) + 3'(fill_tvalid && fill_tready) <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= next_ready;
  end

  assign fill_tready = ready_q && !rst;

  // beat queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge gclk) begin
      if (port_valid && write_pointer == 2'(i))
        entries[i] <= port_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (port_valid)
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      if (send)
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      count <= next_count;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd1: head = entries[1];
      2'd2: head = entries[2];
      default: head = entries[0];
    endcase
  end

  assign send = count != 2'd0 && credit_ok[head.dest];

  always_comb begin
    taken = 8'd0;
    taken[head.dest] = send;
  end

  // credit return, staged like the forward tree. the first stage is ungated,
  // because a credit pulse arrives while the top's gate may be closed
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_near <= 8'd0;
    end else begin
      credit_near <= part_fill_credit;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      credit_back <= 8'd0;
    end else begin
      credit_back <= credit_near;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_credit
    // a credit returned in this cycle can be spent in it
    assign credit_ok[p] = credits[p] != 5'd0 || credit_back[p];

    always_ff @(posedge gclk) begin
      if (rst)
        credits[p] <= 5'(pvc_pkg::FILL_CREDITS);
      else
        credits[p] <= credits[p] + 5'(credit_back[p]) - 5'(taken[p]);
    end
  end

  // nodes at the quarter points
  for (genvar k = 0; k < 2; k++) begin : g_half
    logic  valid;
    beat_t beat;

    always_ff @(posedge half_gclk[k]) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= send && head.dest[2] == 1'(k);
    end

    always_ff @(posedge half_gclk[k]) begin
      if (send && head.dest[2] == 1'(k))
        beat <= head;
    end

    assign half_valid[k] = valid;
    assign half_beat[k] = beat;
  end

  // nodes over the pair boundaries, one valid per partition
  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic       arrive;
    logic [1:0] valid;
    beat_t      beat;

    assign arrive = half_valid[k/2] && half_beat[k/2].dest[1] == 1'(k % 2);

    always_ff @(posedge pair_gclk[k]) begin
      if (rst)
        valid <= 2'b00;
      else
        valid <= {arrive && half_beat[k/2].dest[0], arrive && !half_beat[k/2].dest[0]};
    end

    always_ff @(posedge pair_gclk[k]) begin
      if (arrive)
        beat <= half_beat[k/2];
    end

    assign pair_valid[k] = valid;
    assign pair_beat[k] = beat;
  end

  for (genvar p = 0; p < 8; p++) begin : g_part
    assign part_fill_valid[p] = pair_valid[p/2][p%2];
    assign part_fill_data[p] = pair_beat[p/2].data;
    assign part_fill_slot[p] = pair_beat[p/2].slot;
    assign part_fill_last[p] = pair_beat[p/2].last;
  end

  // each node's gate opens while its upstream stage holds a beat
  assign busy = port_valid || count != 2'd0 || |credit_near || |credit_back;

  for (genvar k = 0; k < 2; k++) begin : g_half_wake
    assign half_wake[k] = count != 2'd0 || half_valid[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_wake
    assign pair_wake[k] = half_valid[k/2] || pair_valid[k] != 2'b00;
  end

endmodule
