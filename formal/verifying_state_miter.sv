// the slot table beside a changed copy, fed by the same inputs; both copies
// take the reset together
module verifying_state_miter #(
  parameter bit PAGE_RULE = 1'b1
) (
  input logic       clk,
  input logic       rst,
  input logic       start_valid,
  input logic [2:0] start_slot,
  input logic       end_valid,
  input logic [2:0] end_slot,
  input logic       end_length_ok,
  input logic [7:0] fill_busy,
  input logic       record_valid,
  input logic [2:0] record_slot,
  input logic [1:0] record_page,
  input logic       record_reference,
  input logic       record_length_error,
  input logic       record_slot_ready,
  input logic [1:0] record_verdict,
  input logic       rel_ready
);

  typedef struct packed {
    logic [7:0] slot_ready;
    logic       restart_valid;
    logic [2:0] restart_slot;
    logic       record_not_ready;
    logic       record_repeated;
    logic       record_fill_error;
    logic       rel_valid;
    logic [4:0] rel_data;
    logic       evt_fill_error;
    logic       busy;
  } ports_t;

  ports_t design_ports;
  ports_t changed_ports;

  // the restart slot has no reset and counts only with its valid
  logic [2:0] design_restart_slot;
  logic [2:0] changed_restart_slot;

  assign design_ports.restart_slot = design_ports.restart_valid ? design_restart_slot : 3'd0;
  assign changed_ports.restart_slot = changed_ports.restart_valid ? changed_restart_slot : 3'd0;

  pvc_slot_table u_design (
    .clk                (clk),
    .rst                (rst),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_length_ok      (end_length_ok),
    .fill_busy          (fill_busy),
    .slot_ready         (design_ports.slot_ready),
    .restart_valid      (design_ports.restart_valid),
    .restart_slot       (design_restart_slot),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_page        (record_page),
    .record_reference   (record_reference),
    .record_length_error(record_length_error),
    .record_slot_ready  (record_slot_ready),
    .record_verdict     (record_verdict),
    .record_not_ready   (design_ports.record_not_ready),
    .record_repeated    (design_ports.record_repeated),
    .record_fill_error  (design_ports.record_fill_error),
    .rel_valid          (design_ports.rel_valid),
    .rel_ready          (rel_ready),
    .rel_data           (design_ports.rel_data),
    .evt_fill_error     (design_ports.evt_fill_error),
    .busy               (design_ports.busy)
  );

  pvc_slot_table_changed u_changed (
    .clk                (clk),
    .rst                (rst),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_length_ok      (end_length_ok),
    .fill_busy          (fill_busy),
    .slot_ready         (changed_ports.slot_ready),
    .restart_valid      (changed_ports.restart_valid),
    .restart_slot       (changed_restart_slot),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_page        (record_page),
    .record_reference   (record_reference),
    .record_length_error(record_length_error),
    .record_slot_ready  (record_slot_ready),
    .record_verdict     (record_verdict),
    .record_not_ready   (changed_ports.record_not_ready),
    .record_repeated    (changed_ports.record_repeated),
    .record_fill_error  (changed_ports.record_fill_error),
    .rel_valid          (changed_ports.rel_valid),
    .rel_ready          (rel_ready),
    .rel_data           (changed_ports.rel_data),
    .evt_fill_error     (changed_ports.evt_fill_error),
    .busy               (changed_ports.busy)
  );

  // a record with page tag 3 always carries the length error in the
  // partition, which the record_page task proves
  always_comb begin
    if (PAGE_RULE) begin
      page_rule: assume (!(record_valid && record_page == 2'd3 && !record_length_error));
    end
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      ports_equal: assert (design_ports == changed_ports);
    end
  end

endmodule
