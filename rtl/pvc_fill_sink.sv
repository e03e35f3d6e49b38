module pvc_fill_sink (
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst,
  input  logic              fill_valid,
  input  logic [127:0]      fill_data,
  input  logic [2:0]        fill_slot,
  input  logic              fill_last,
  output logic              fill_credit,
  output logic [1:0]        write_valid,
  output logic [1:0][1:0]   write_bank,
  output logic [1:0][7:0]   write_addr,
  output logic [1:0][127:0] write_data,
  input  logic [1:0]        write_grant,
  output logic              start_valid,
  output logic [2:0]        start_slot,
  output logic              end_valid,
  output logic [2:0]        end_slot,
  output logic              end_length_ok,
  output logic [7:0]        slot_busy,
  output logic              busy
);

  localparam int ENTRIES = pvc_pkg::FILL_CREDITS;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int LAST_BEAT = pvc_pkg::BEATS_PER_FILL - 1;

  typedef struct packed {
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;
  } write_t;

  // input register
  logic         in_valid;
  logic [127:0] in_data;
  logic [2:0]   in_slot;
  logic         in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      in_data <= fill_data;
      in_slot <= fill_slot;
      in_last <= fill_last;
    end
  end

  // packet tracking
  logic       in_packet;
  logic [7:0] next_beat;
  logic [2:0] packet_slot;
  logic [7:0] beat;
  logic [2:0] slot;
  logic       keep;

  assign beat = in_packet ? next_beat : 8'd0;
  assign slot = in_packet ? packet_slot : in_slot;
  assign keep = beat <= 8'(LAST_BEAT);

  // the beat count stops one past the last kept beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      in_packet <= 1'b0;
      next_beat <= '0;
    end else if (in_valid) begin
      in_packet <= !in_last;
      next_beat <= keep ? beat + 8'd1 : beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid && !in_packet) begin
      packet_slot <= in_slot;
    end
  end

  assign start_valid = in_valid && !in_packet;
  assign start_slot = in_slot;
  assign end_valid = in_valid && in_last;
  assign end_slot = slot;
  assign end_length_ok = beat == 8'(LAST_BEAT);

  // buffer entries and their free list
  write_t                  entry [ENTRIES];
  logic [ENTRIES-1:0]      entry_valid;
  logic [INDEX_BITS-1:0]   free_index;
  logic                    allocate;
  write_t                  incoming;

  assign allocate = in_valid && keep;
  assign incoming.bank = beat[7:6];
  assign incoming.addr = {slot, beat[5:1]};
  assign incoming.data = in_data;

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = INDEX_BITS'(e);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (allocate) begin
      entry[free_index] <= incoming;
    end
  end

  // one queue of entry indices per macro (word parity), so that each macro
  // drains on its own while a lane holds the other; the head sits in place 0
  logic [1:0][ENTRIES-1:0][INDEX_BITS-1:0] queue;
  logic [1:0][ENTRIES-1:0]                 queue_valid;
  logic [1:0][ENTRIES-1:0][INDEX_BITS-1:0] shifted;
  logic [1:0][ENTRIES-1:0]                 shifted_valid;
  logic [1:0][ENTRIES-1:0]                 insert;
  logic [1:0]                              push;
  logic [1:0]                              take;
  logic [ENTRIES-1:0]                      allocated;
  logic [ENTRIES-1:0]                      freed;

  always_comb begin
    allocated = '0;
    freed = '0;
    if (allocate) begin
      allocated[free_index] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      push[p] = allocate && beat[0] == 1'(p);
      take[p] = (!write_valid[p] || write_grant[p]) && queue_valid[p][0];
      if (take[p]) begin
        freed[queue[p][0]] = 1'b1;
      end
      shifted[p] = take[p] ? {INDEX_BITS'(0), queue[p][ENTRIES-1:1]} : queue[p];
      shifted_valid[p] = take[p] ? {1'b0, queue_valid[p][ENTRIES-1:1]} : queue_valid[p];
      for (int i = 0; i < ENTRIES; i++) begin
        if (i == 0) begin
          insert[p][i] = push[p] && !shifted_valid[p][i];
        end else begin
          insert[p][i] = push[p] && !shifted_valid[p][i] && shifted_valid[p][i-1];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | allocated) & ~freed;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge gclk) begin
      if (rst) begin
        queue_valid[p] <= '0;
      end else begin
        queue_valid[p] <= shifted_valid[p] | insert[p];
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_place
      always_ff @(posedge gclk) begin
        if (take[p] || insert[p][i]) begin
          queue[p][i] <= insert[p][i] ? free_index : shifted[p][i];
        end
      end
    end

    // write request held until granted
    always_ff @(posedge gclk) begin
      if (rst) begin
        write_valid[p] <= 1'b0;
      end else if (take[p]) begin
        write_valid[p] <= 1'b1;
      end else if (write_grant[p]) begin
        write_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (take[p]) begin
        write_bank[p] <= entry[queue[p][0]].bank;
        write_addr[p] <= entry[queue[p][0]].addr;
        write_data[p] <= entry[queue[p][0]].data;
      end
    end
  end

  // a slot stays FILLING while any of its beats is still on its way to a macro
  always_comb begin
    slot_busy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        slot_busy[entry[e].addr[7:5]] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (write_valid[p]) begin
        slot_busy[write_addr[p][7:5]] = 1'b1;
      end
    end
  end

  // credits: an entry moved to a write request, or a dropped beat
  logic [4:0] credits_due;
  logic       credit_q;
  logic [4:0] returned;

  assign returned = 5'(take[0]) + 5'(take[1]) + 5'(in_valid && !keep);

  always_ff @(posedge gclk) begin
    if (rst) begin
      credits_due <= '0;
      credit_q <= 1'b0;
    end else begin
      credits_due <= credits_due + returned - 5'(credits_due != '0);
      credit_q <= credits_due != '0;
    end
  end

  assign fill_credit = credit_q && !rst;

  assign busy = in_valid || entry_valid != '0 || write_valid != 2'b00 || credits_due != '0 || credit_q;

endmodule
