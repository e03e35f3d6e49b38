module pvc_slot_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       start_valid,
  input  logic [2:0] start_slot,
  input  logic       end_valid,
  input  logic [2:0] end_slot,
  input  logic       end_length_ok,
  input  logic [7:0] fill_busy,
  output logic [7:0] slot_ready,
  output logic       restart_valid,
  output logic [2:0] restart_slot,
  input  logic       record_valid,
  input  logic [2:0] record_slot,
  input  logic [1:0] record_page,
  input  logic       record_reference,
  input  logic       record_length_error,
  input  logic       record_slot_ready,
  input  logic [1:0] record_verdict,
  output logic       record_not_ready,
  output logic       record_repeated,
  output logic       record_fill_error,
  output logic       rel_valid,
  input  logic       rel_ready,
  output logic [4:0] rel_data,
  output logic       evt_fill_error,
  output logic       busy
);

  typedef enum logic [1:0] {
    FREE      = 2'd0,
    FILLING   = 2'd1,
    READY     = 2'd2,
    VERIFYING = 2'd3
  } slot_state_t;

  slot_state_t     state [8];
  logic [7:0][5:0] done;
  logic [7:0][1:0] worst;
  logic [7:0]      fill_error;
  logic [7:0]      end_seen;

  for (genvar s = 0; s < 8; s++) begin : g_status
    assign slot_ready[s] = state[s] == READY || state[s] == VERIFYING;
  end

  // record check: slot ready at the first beat, not started anew since, and
  // ready now
  logic [2:0] pair;
  logic [5:0] pair_bit;
  logic       in_use;
  logic       valid_page;
  logic       pair_done;
  logic       sets_pair;
  logic [5:0] done_after;
  logic [1:0] worst_after;
  logic       complete;
  logic [1:0] slot_verdict;

  assign pair = {record_page, 1'b0} + 3'(record_reference);
  assign pair_bit = 6'b1 << pair;
  assign in_use = slot_ready[record_slot] && record_slot_ready;
  assign valid_page = record_page != 2'd3;
  assign pair_done = valid_page && (done[record_slot] & pair_bit) != '0;

  assign record_not_ready = !in_use;
  assign record_repeated = in_use && pair_done;
  assign record_fill_error = fill_error[record_slot];

  assign sets_pair = record_valid && in_use && !record_length_error && !pair_done;
  assign done_after = done[record_slot] | pair_bit;
  assign worst_after = record_verdict > worst[record_slot] ? record_verdict : worst[record_slot];
  assign complete = sets_pair && done_after == 6'b111111;
  assign slot_verdict = fill_error[record_slot] ? pvc_pkg::VERDICT_RELOCATE : worst_after;

  // completion queue, head in entry 0
  logic [7:0]      queue_valid;
  logic [7:0][4:0] queue_data;
  logic            rel_fire;
  logic [2:0]      rel_slot;

  assign rel_valid = queue_valid[0] && !rst;
  assign rel_data = queue_data[0];
  assign rel_fire = rel_valid && rel_ready;
  assign rel_slot = queue_data[0][2:0];

  logic [7:0]      shifted_valid;
  logic [7:0][4:0] shifted_data;
  logic [7:0]      insert;

  always_comb begin
    shifted_valid = rel_fire ? {1'b0, queue_valid[7:1]} : queue_valid;
    shifted_data = rel_fire ? {5'd0, queue_data[7:1]} : queue_data;
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        insert[i] = complete && !shifted_valid[i];
      end else begin
        insert[i] = complete && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_data <= '0;
    end else begin
      queue_valid <= shifted_valid | insert;
      for (int i = 0; i < 8; i++) begin
        queue_data[i] <= insert[i] ? {slot_verdict, record_slot} : shifted_data[i];
      end
    end
  end

  // slot updates: a release frees the slot before a fill start in the same
  // cycle looks at it
  logic start_error;
  logic fill_error_pulse;

  assign evt_fill_error = fill_error_pulse && !rst;

  always_comb begin
    start_error = start_valid && !(state[start_slot] == FREE || (rel_fire && rel_slot == start_slot));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 8; s++) begin
        state[s] <= FREE;
      end
      done <= '0;
      worst <= '0;
      fill_error <= '0;
      end_seen <= '0;
      fill_error_pulse <= 1'b0;
    end else begin
      fill_error_pulse <= start_error;
      for (int s = 0; s < 8; s++) begin
        if (state[s] == FILLING && end_seen[s] && !fill_busy[s]) begin
          state[s] <= READY;
        end
        if (rel_fire && rel_slot == 3'(s)) begin
          state[s] <= FREE;
        end
        if (sets_pair && record_slot == 3'(s)) begin
          state[s] <= VERIFYING;
          done[s] <= done_after;
          worst[s] <= worst_after;
        end
        if (start_valid && start_slot == 3'(s)) begin
          if (start_error) begin
            fill_error[s] <= 1'b1;
          end else begin
            state[s] <= FILLING;
            done[s] <= '0;
            worst[s] <= '0;
            fill_error[s] <= 1'b0;
            end_seen[s] <= 1'b0;
          end
        end
        if (end_valid && end_slot == 3'(s)) begin
          end_seen[s] <= 1'b1;
          if (!end_length_ok) begin
            fill_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // a slot started anew clears the ready bit of its codeword tags in the
  // lanes at the next edge, while the slot is FILLING and no record or first
  // beat can find it ready
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= start_valid && !start_error;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      restart_slot <= start_slot;
    end
  end

  logic [7:0] ready_due;

  for (genvar s = 0; s < 8; s++) begin : g_due
    assign ready_due[s] = state[s] == FILLING && end_seen[s];
  end

  assign busy = queue_valid[0] || fill_error_pulse || restart_valid || ready_due != '0;

endmodule
