module pvc_rec_out (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           verdict_ready,
  input  logic [1:0][1:0]      verdict,
  input  logic [1:0][7:0][9:0] result_count,
  input  logic [1:0][7:0]      result_saturated,
  input  logic [1:0][13:0]     result_fall,
  input  logic [1:0][13:0]     result_rise,
  input  logic [1:0][2:0]      result_slot,
  input  logic [1:0][1:0]      result_page,
  input  logic [1:0]           result_reference,
  input  logic [1:0]           result_length_error,
  input  logic [1:0]           result_slot_ready,
  output logic [1:0]           result_take,
  output logic                 record_valid,
  output logic [2:0]           record_slot,
  output logic [1:0]           record_page,
  output logic                 record_reference,
  output logic                 record_length_error,
  output logic                 record_slot_ready,
  output logic [1:0]           record_verdict,
  input  logic                 record_not_ready,
  input  logic                 record_repeated,
  input  logic                 record_fill_error,
  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [127:0]         rec_data,
  output logic                 busy
);

  localparam int ENTRIES = 4;

  // lane choice: the older result first, lane 0 on a tie
  logic [ENTRIES-1:0] entry_valid;
  logic               lane1_first;
  logic               lane;
  logic               remain0;
  logic               remain1;

  assign lane = verdict_ready[1] && (!verdict_ready[0] || lane1_first);
  assign record_valid = verdict_ready != 2'b00 && !entry_valid[ENTRIES-1];
  assign result_take[0] = record_valid && !lane;
  assign result_take[1] = record_valid && lane;

  assign remain0 = verdict_ready[0] && !result_take[0];
  assign remain1 = verdict_ready[1] && !result_take[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_first <= 1'b0;
    end else if (remain1 && !remain0) begin
      lane1_first <= 1'b1;
    end else if (!remain1) begin
      lane1_first <= 1'b0;
    end
  end

  assign record_slot = result_slot[lane];
  assign record_page = result_page[lane];
  assign record_reference = result_reference[lane];
  assign record_length_error = result_length_error[lane];
  assign record_slot_ready = result_slot_ready[lane];
  assign record_verdict = verdict[lane];

  // record layout, partition field left at zero
  logic [127:0] record;

  assign record[2:0] = 3'd0;
  assign record[3] = lane;
  assign record[6:4] = record_slot;
  assign record[8:7] = record_page;
  assign record[9] = record_reference;
  assign record[11:10] = record_verdict;
  assign record[12] = record_length_error;
  assign record[13] = record_not_ready;
  assign record[14] = record_repeated;
  assign record[15] = result_saturated[lane] != 8'd0;
  assign record[16] = record_fill_error;
  assign record[96:17] = result_count[lane];
  assign record[110:97] = result_fall[lane];
  assign record[124:111] = result_rise[lane];
  assign record[127:125] = 3'd0;

  // record buffer, head in entry 0 drives the pins
  logic [ENTRIES-1:0][127:0] entry;
  logic                      pop;
  logic [ENTRIES-1:0]        shifted_valid;
  logic [ENTRIES-1:0][127:0] shifted_entry;
  logic [ENTRIES-1:0]        insert;

  assign rec_valid = entry_valid[0] && !rst;
  assign rec_data = entry[0];
  assign pop = rec_valid && rec_ready;

  always_comb begin
    shifted_valid = pop ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;
    shifted_entry = pop ? {128'd0, entry[ENTRIES-1:1]} : entry;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i == 0) begin
        insert[i] = record_valid && !shifted_valid[i];
      end else begin
        insert[i] = record_valid && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry[0] <= '0;
    end else if (pop || insert[0]) begin
      entry[0] <= insert[0] ? record : shifted_entry[0];
    end
  end

  for (genvar i = 1; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop || insert[i]) begin
        entry[i] <= insert[i] ? record : shifted_entry[i];
      end
    end
  end

  assign busy = entry_valid[0];

endmodule
