module pvc_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   rd_valid,
  output logic [1:0]   rd_ready,
  input  logic [63:0]  rd_data,
  input  logic [5:0]   rd_slot,
  input  logic [3:0]   rd_page,
  input  logic [1:0]   rd_ref,
  input  logic [1:0]   rd_last,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [2:0]   fill_slot,
  input  logic         fill_last,
  output logic         fill_credit,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [4:0]   rel_data,
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [19:0]  cfg_data,
  output logic         evt_fill_error,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic rst;

  pvc_rst_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  // slot table status seen by the lanes
  logic [7:0] slot_ready;
  logic       restart_valid;
  logic [2:0] restart_slot;

  // clock gates
  logic       root_clk;
  logic       root_enable;
  logic [1:0] lane_clk;
  logic [1:0] lane_enable;
  logic [1:0] lane_arriving;
  logic [1:0] lane_busy;
  logic       fill_busy;
  logic       table_busy;
  logic       rec_busy;
  logic [1:0] lane_busy_q;
  logic       root_busy_q;

  // the gate enables come from flops only: copies of the port valids, for work
  // that arrives now, and a registered copy of the units' busy terms, for work
  // in progress, which keeps each gate open one cycle past the last change
  logic south_arriving;
  logic north_arriving;

  always_ff @(posedge clk) begin
    south_arriving <= rd_valid != 2'b00;
    north_arriving <= fill_valid || cfg_valid;
    lane_busy_q <= lane_busy;
    root_busy_q <= lane_busy != 2'b00 || fill_busy || table_busy || rec_busy;
  end

  assign root_enable = rst || south_arriving || north_arriving || root_busy_q;
  // a slot started anew clears codeword tags in idle lanes too
  assign lane_enable = {2{rst}} | {2{restart_valid}} | lane_arriving | lane_busy_q;

  pvc_clk_gate u_root_gate (
    .clk      (clk),
    .enable   (root_enable),
    .test_mode(test_mode),
    .gclk     (root_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane_gate
    pvc_clk_gate u_lane_gate (
      .clk      (root_clk),
      .enable   (lane_enable[l]),
      .test_mode(test_mode),
      .gclk     (lane_clk[l])
    );
  end

  // lanes
  logic [1:0][2:0]             fetch_valid;
  logic [1:0]                  fetch_macro;
  logic [1:0][7:0]             fetch_addr;
  logic [1:0][2:0]             fetch_grant;
  logic [2:0][1:0][127:0]      bank_rdata;
  logic [1:0]                  result_valid;
  logic [1:0][7:0][9:0]        result_count;
  logic [1:0][7:0]             result_saturated;
  logic [1:0][13:0]            result_fall;
  logic [1:0][13:0]            result_rise;
  logic [1:0][2:0]             result_slot;
  logic [1:0][1:0]             result_page;
  logic [1:0]                  result_reference;
  logic [1:0]                  result_length_error;
  logic [1:0]                  result_slot_ready;
  logic [1:0]                  result_take;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    pvc_lane u_lane (
      .clk                (clk),
      .gclk               (lane_clk[l]),
      .rst                (rst),
      .rd_valid           (rd_valid[l]),
      .rd_ready           (rd_ready[l]),
      .rd_data            (rd_data[32*l +: 32]),
      .rd_slot            (rd_slot[3*l +: 3]),
      .rd_page            (rd_page[2*l +: 2]),
      .rd_ref             (rd_ref[l]),
      .rd_last            (rd_last[l]),
      .slot_ready         (slot_ready),
      .restart_valid      (restart_valid),
      .restart_slot       (restart_slot),
      .fetch_valid        (fetch_valid[l]),
      .fetch_macro        (fetch_macro[l]),
      .fetch_addr         (fetch_addr[l]),
      .fetch_grant        (fetch_grant[l]),
      .bank_rdata         (bank_rdata),
      .result_valid       (result_valid[l]),
      .result_count       (result_count[l]),
      .result_saturated   (result_saturated[l]),
      .result_fall        (result_fall[l]),
      .result_rise        (result_rise[l]),
      .result_slot        (result_slot[l]),
      .result_page        (result_page[l]),
      .result_reference   (result_reference[l]),
      .result_length_error(result_length_error[l]),
      .result_slot_ready  (result_slot_ready[l]),
      .result_take        (result_take[l]),
      .arriving           (lane_arriving[l]),
      .busy               (lane_busy[l])
    );
  end

  // fill
  logic [1:0]        write_valid;
  logic [1:0][1:0]   write_bank;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;
  logic [1:0]        write_grant;
  logic              start_valid;
  logic [2:0]        start_slot;
  logic              end_valid;
  logic [2:0]        end_slot;
  logic              end_length_ok;
  logic [7:0]        fill_slot_busy;

  pvc_fill_sink u_fill_sink (
    .clk          (clk),
    .gclk         (root_clk),
    .rst          (rst),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_slot    (fill_slot),
    .fill_last    (fill_last),
    .fill_credit  (fill_credit),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_grant  (write_grant),
    .start_valid  (start_valid),
    .start_slot   (start_slot),
    .end_valid    (end_valid),
    .end_slot     (end_slot),
    .end_length_ok(end_length_ok),
    .slot_busy    (fill_slot_busy),
    .busy         (fill_busy)
  );

  // banks: lower, middle, upper page
  logic [2:0][1:0] bank_fill_grant;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic [1:0]      lane_valid;
    logic [1:0]      lane_grant;
    logic [1:0]      bank_fill_valid;

    for (genvar l = 0; l < 2; l++) begin : g_request
      assign lane_valid[l] = fetch_valid[l][b];
      assign fetch_grant[l][b] = lane_grant[l];
    end

    for (genvar m = 0; m < 2; m++) begin : g_fill
      assign bank_fill_valid[m] = write_valid[m] && write_bank[m] == 2'(b);
    end

    pvc_bank u_bank (
      .clk       (root_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .lane_valid(lane_valid),
      .lane_macro(fetch_macro),
      .lane_addr (fetch_addr),
      .lane_grant(lane_grant),
      .fill_valid(bank_fill_valid),
      .fill_addr (write_addr),
      .fill_data (write_data),
      .fill_grant(bank_fill_grant[b]),
      .rdata     (bank_rdata[b])
    );
  end

  assign write_grant = bank_fill_grant[0] | bank_fill_grant[1] | bank_fill_grant[2];

  // verdict
  logic [1:0][1:0] verdict;
  logic [1:0]      verdict_ready;

  pvc_verdict u_verdict (
    .clk             (clk),
    .gclk            (root_clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .result_valid    (result_valid),
    .result_count    (result_count),
    .result_saturated(result_saturated),
    .result_reference(result_reference),
    .result_take     (result_take),
    .verdict         (verdict),
    .verdict_ready   (verdict_ready)
  );

  // records and slot table
  logic       record_valid;
  logic [2:0] record_slot;
  logic [1:0] record_page;
  logic       record_reference;
  logic       record_length_error;
  logic       record_slot_ready;
  logic [1:0] record_verdict;
  logic       record_not_ready;
  logic       record_repeated;
  logic       record_fill_error;

  pvc_rec_out u_rec_out (
    .clk                (root_clk),
    .rst                (rst),
    .verdict_ready      (verdict_ready),
    .verdict            (verdict),
    .result_count       (result_count),
    .result_saturated   (result_saturated),
    .result_fall        (result_fall),
    .result_rise        (result_rise),
    .result_slot        (result_slot),
    .result_page        (result_page),
    .result_reference   (result_reference),
    .result_length_error(result_length_error),
    .result_slot_ready  (result_slot_ready),
    .result_take        (result_take),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_page        (record_page),
    .record_reference   (record_reference),
    .record_length_error(record_length_error),
    .record_slot_ready  (record_slot_ready),
    .record_verdict     (record_verdict),
    .record_not_ready   (record_not_ready),
    .record_repeated    (record_repeated),
    .record_fill_error  (record_fill_error),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .busy               (rec_busy)
  );

  pvc_slot_table u_slot_table (
    .clk                (root_clk),
    .rst                (rst),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_length_ok      (end_length_ok),
    .fill_busy          (fill_slot_busy),
    .slot_ready         (slot_ready),
    .restart_valid      (restart_valid),
    .restart_slot       (restart_slot),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_page        (record_page),
    .record_reference   (record_reference),
    .record_length_error(record_length_error),
    .record_slot_ready  (record_slot_ready),
    .record_verdict     (record_verdict),
    .record_not_ready   (record_not_ready),
    .record_repeated    (record_repeated),
    .record_fill_error  (record_fill_error),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_data           (rel_data),
    .evt_fill_error     (evt_fill_error),
    .busy               (table_busy)
  );

  // chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
