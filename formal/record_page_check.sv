// every stored beat, compare stage and result keeps page tag 3 together with
// its length error, so the record that reaches the slot table does too
module record_page_lane_check #(
  parameter int              BEAT_BITS = 1,
  parameter logic [BEAT_BITS-1:0] PAGE_BITS = '0,
  parameter logic [BEAT_BITS-1:0] ERROR_BIT = '0,
  parameter int              ENTRIES = 1,
  parameter int              PTR_BITS = 1
) (
  input logic [BEAT_BITS-1:0] buffer [ENTRIES],
  input logic [BEAT_BITS-1:0] head,
  input logic [PTR_BITS-1:0]  read_ptr,
  input logic [1:0]           stage1_page,
  input logic                 stage1_length_error,
  input logic [1:0]           stage2_page,
  input logic                 stage2_length_error,
  input logic [1:0]           result_page,
  input logic                 result_length_error
);

  // a beat carries page tag 3 when both of its page bits are set
  function automatic logic unflagged(input logic [BEAT_BITS-1:0] beat);
    return (beat & PAGE_BITS) == PAGE_BITS && (beat & ERROR_BIT) == '0;
  endfunction

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_comb begin
      buffer_page_flagged: assert (!unflagged(buffer[i]));
    end
  end

  always_comb begin
    buffer_read_in_range: assert (32'(read_ptr) < ENTRIES);
    head_page_flagged: assert (!unflagged(head));
    stage1_page_flagged: assert (!(stage1_page == 2'd3 && !stage1_length_error));
    stage2_page_flagged: assert (!(stage2_page == 2'd3 && !stage2_length_error));
    result_page_flagged: assert (!(result_page == 2'd3 && !result_length_error));
  end

endmodule

module record_page_table_check (
  input logic       record_valid,
  input logic [1:0] record_page,
  input logic       record_length_error
);

  always_comb begin
    record_page_flagged: assert (!(record_valid && record_page == 2'd3 && !record_length_error));
  end

endmodule

module record_page_mode_check (
  input logic scan_en,
  input logic test_mode
);

  always_comb begin
    functional_mode: assume (!scan_en && !test_mode);
  end

endmodule

// the masks are built from the lane's own beat type, so they follow its layout
bind pvc_lane record_page_lane_check #(
  .BEAT_BITS($bits(beat_t)),
  .PAGE_BITS(beat_t'{tag: tag_t'{page: 2'b11, default: '0}, default: '0}),
  .ERROR_BIT(beat_t'{length_error: 1'b1, default: '0}),
  .ENTRIES  ($size(buffer)),
  .PTR_BITS (PTR_BITS)
) u_record_page_lane_check (
  .buffer             (buffer),
  .head               (head),
  .read_ptr           (read_ptr),
  .stage1_page        (stage1_tag.page),
  .stage1_length_error(stage1_length_error),
  .stage2_page        (stage2_tag.page),
  .stage2_length_error(stage2_length_error),
  .result_page        (result_page),
  .result_length_error(result_length_error)
);

bind pvc_slot_table record_page_table_check u_record_page_table_check (
  .record_valid       (record_valid),
  .record_page        (record_page),
  .record_length_error(record_length_error)
);

bind pvc_part record_page_mode_check u_record_page_mode_check (
  .scan_en  (scan_en),
  .test_mode(test_mode)
);
