module pvc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  rd_valid,
  output logic [15:0]  rd_ready,
  input  logic [511:0] rd_data,
  input  logic [47:0]  rd_slot,
  input  logic [31:0]  rd_page,
  input  logic [15:0]  rd_ref,
  input  logic [15:0]  rd_last,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic [2:0]   fill_tdest,
  input  logic [2:0]   fill_tuser,
  input  logic         fill_tlast,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [127:0] rec_tdata,
  output logic         rec_tlast,

  output logic         act_valid,
  input  logic         act_ready,
  output logic [7:0]   act_data,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [7:0]   rel_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  logic              rst;
  logic              prst;
  logic              part_rst_n;
  logic              gclk;
  logic [1:0]        half_gclk;
  logic [3:0]        pair_gclk;
  logic              pgclk;
  logic              core_enable;
  logic [1:0]        half_enable;
  logic [3:0]        pair_enable;
  logic              apb_enable;

  logic [7:0]        part_fill_valid;
  logic [7:0][127:0] part_fill_data;
  logic [7:0][2:0]   part_fill_slot;
  logic [7:0]        part_fill_last;
  logic [7:0]        part_fill_credit;
  logic [7:0]        part_rec_valid;
  logic [7:0]        part_rec_ready;
  logic [7:0]        merge_rec_ready;
  logic [7:0]        rec_pending;
  logic [7:0][127:0] part_rec_data;
  logic [7:0]        part_rel_valid;
  logic [7:0]        part_rel_ready;
  logic [7:0]        queue_rel_ready;
  logic [7:0]        rel_pending;
  logic [7:0][4:0]   part_rel_data;
  logic [7:0]        part_cfg_valid;
  logic [7:0][4:0]   part_cfg_addr;
  logic [7:0][19:0]  part_cfg_data;
  logic [7:0]        part_fill_error;
  logic [7:0]        fill_error_taken;

  logic              access_valid;
  logic              access_write;
  logic [9:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              access_error;

  logic              fill_busy;
  logic              rec_busy;
  logic              queue_busy;
  logic              regs_busy;
  logic [1:0]        fill_half_wake;
  logic [1:0]        rec_half_wake;
  logic [1:0]        queue_half_wake;
  logic [1:0]        regs_half_wake;
  logic [3:0]        fill_pair_wake;
  logic [3:0]        rec_pair_wake;
  logic [3:0]        queue_pair_wake;
  logic [3:0]        regs_pair_wake;
  logic              bridge_busy;
  logic              apb_busy;

  // resets
  pvc_rst_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  pvc_rst_sync u_prst_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .rst  (prst)
  );

  // the partitions synchronize this reset again, which puts them two cycles
  // behind the logic of the top
  assign part_rst_n = !rst;

  // partition outputs into ungated registers. a record or an entry is handed
  // over only while its registered valid is set, so no strip logic decodes a
  // partition pin, and a partition waits a cycle after each transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pending <= 8'd0;
      rel_pending <= 8'd0;
      fill_error_taken <= 8'd0;
    end else begin
      rec_pending <= part_rec_valid & ~part_rec_ready;
      rel_pending <= part_rel_valid & ~part_rel_ready;
      fill_error_taken <= part_fill_error;
    end
  end

  assign part_rec_ready = merge_rec_ready & rec_pending;
  assign part_rel_ready = queue_rel_ready & rel_pending;

  // strip gates for the central logic, the quarter-point nodes and the pair
  // nodes. each opens from registers of its own stretch or of the stage just
  // upstream, never from the far end of the strip
  assign core_enable = rst || fill_busy || rec_busy || queue_busy || regs_busy || bridge_busy
                     || |fill_error_taken;

  pvc_clk_gate u_core_gate (
    .clk      (clk),
    .enable   (core_enable),
    .test_mode(test_mode),
    .gclk     (gclk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_half_gate
    assign half_enable[h] = rst || fill_half_wake[h] || rec_half_wake[h] || queue_half_wake[h]
                          || regs_half_wake[h];

    pvc_clk_gate u_gate (
      .clk      (clk),
      .enable   (half_enable[h]),
      .test_mode(test_mode),
      .gclk     (half_gclk[h])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_gate
    assign pair_enable[k] = rst || fill_pair_wake[k] || rec_pair_wake[k] || queue_pair_wake[k]
                          || regs_pair_wake[k];

    pvc_clk_gate u_gate (
      .clk      (clk),
      .enable   (pair_enable[k]),
      .test_mode(test_mode),
      .gclk     (pair_gclk[k])
    );
  end

  assign apb_enable = prst || apb_busy;

  pvc_clk_gate u_apb_gate (
    .clk      (pclk),
    .enable   (apb_enable),
    .test_mode(test_mode),
    .gclk     (pgclk)
  );

  // fill distribution
  pvc_fill_dist u_fill_dist (
    .clk             (clk),
    .gclk            (gclk),
    .half_gclk       (half_gclk),
    .pair_gclk       (pair_gclk),
    .rst             (rst),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .fill_tdata      (fill_tdata),
    .fill_tdest      (fill_tdest),
    .fill_tuser      (fill_tuser),
    .fill_tlast      (fill_tlast),
    .part_fill_valid (part_fill_valid),
    .part_fill_data  (part_fill_data),
    .part_fill_slot  (part_fill_slot),
    .part_fill_last  (part_fill_last),
    .part_fill_credit(part_fill_credit),
    .busy            (fill_busy),
    .half_wake       (fill_half_wake),
    .pair_wake       (fill_pair_wake)
  );

  // record merge
  pvc_rec_merge u_rec_merge (
    .clk           (gclk),
    .half_clk      (half_gclk),
    .pair_clk      (pair_gclk),
    .rst           (rst),
    .part_rec_valid(rec_pending),
    .part_rec_data (part_rec_data),
    .part_rec_ready(merge_rec_ready),
    .rec_tvalid    (rec_tvalid),
    .rec_tdata     (rec_tdata),
    .rec_tready    (rec_tready),
    .rec_tlast     (rec_tlast),
    .busy          (rec_busy),
    .half_wake     (rec_half_wake),
    .pair_wake     (rec_pair_wake)
  );

  // actions and releases
  pvc_act_queue u_act_queue (
    .clk           (gclk),
    .half_clk      (half_gclk),
    .pair_clk      (pair_gclk),
    .rst           (rst),
    .part_rel_valid(rel_pending),
    .part_rel_data (part_rel_data),
    .part_rel_ready(queue_rel_ready),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_ready     (act_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .busy          (queue_busy),
    .half_wake     (queue_half_wake),
    .pair_wake     (queue_pair_wake)
  );

  // apb bridge and registers
  pvc_apb u_apb (
    .pclk        (pclk),
    .pgclk       (pgclk),
    .prst        (prst),
    .clk         (clk),
    .gclk        (gclk),
    .rst         (rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .pclk_busy   (apb_busy),
    .clk_busy    (bridge_busy)
  );

  pvc_regs u_regs (
    .clk            (gclk),
    .half_clk       (half_gclk),
    .pair_clk       (pair_gclk),
    .rst            (rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .rec_sent       (rec_tvalid && rec_tready),
    .act_sent       (act_valid && act_ready),
    .rel_sent       (rel_valid && rel_ready),
    .part_fill_error(fill_error_taken),
    .part_cfg_valid (part_cfg_valid),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_data  (part_cfg_data),
    .busy           (regs_busy),
    .half_wake      (regs_half_wake),
    .pair_wake      (regs_pair_wake)
  );

  // partitions, channel c on lane c % 2 of partition c / 2
  pvc_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[1:0]),
    .rd_ready      (rd_ready[1:0]),
    .rd_data       (rd_data[63:0]),
    .rd_slot       (rd_slot[5:0]),
    .rd_page       (rd_page[3:0]),
    .rd_ref        (rd_ref[1:0]),
    .rd_last       (rd_last[1:0]),
    .fill_valid    (part_fill_valid[0]),
    .fill_data     (part_fill_data[0]),
    .fill_slot     (part_fill_slot[0]),
    .fill_last     (part_fill_last[0]),
    .fill_credit   (part_fill_credit[0]),
    .rec_valid     (part_rec_valid[0]),
    .rec_ready     (part_rec_ready[0]),
    .rec_data      (part_rec_data[0]),
    .rel_valid     (part_rel_valid[0]),
    .rel_ready     (part_rel_ready[0]),
    .rel_data      (part_rel_data[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_addr      (part_cfg_addr[0]),
    .cfg_data      (part_cfg_data[0]),
    .evt_fill_error(part_fill_error[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pvc_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[3:2]),
    .rd_ready      (rd_ready[3:2]),
    .rd_data       (rd_data[127:64]),
    .rd_slot       (rd_slot[11:6]),
    .rd_page       (rd_page[7:4]),
    .rd_ref        (rd_ref[3:2]),
    .rd_last       (rd_last[3:2]),
    .fill_valid    (part_fill_valid[1]),
    .fill_data     (part_fill_data[1]),
    .fill_slot     (part_fill_slot[1]),
    .fill_last     (part_fill_last[1]),
    .fill_credit   (part_fill_credit[1]),
    .rec_valid     (part_rec_valid[1]),
    .rec_ready     (part_rec_ready[1]),
    .rec_data      (part_rec_data[1]),
    .rel_valid     (part_rel_valid[1]),
    .rel_ready     (part_rel_ready[1]),
    .rel_data      (part_rel_data[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_addr      (part_cfg_addr[1]),
    .cfg_data      (part_cfg_data[1]),
    .evt_fill_error(part_fill_error[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pvc_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[5:4]),
    .rd_ready      (rd_ready[5:4]),
    .rd_data       (rd_data[191:128]),
    .rd_slot       (rd_slot[17:12]),
    .rd_page       (rd_page[11:8]),
    .rd_ref        (rd_ref[5:4]),
    .rd_last       (rd_last[5:4]),
    .fill_valid    (part_fill_valid[2]),
    .fill_data     (part_fill_data[2]),
    .fill_slot     (part_fill_slot[2]),
    .fill_last     (part_fill_last[2]),
    .fill_credit   (part_fill_credit[2]),
    .rec_valid     (part_rec_valid[2]),
    .rec_ready     (part_rec_ready[2]),
    .rec_data      (part_rec_data[2]),
    .rel_valid     (part_rel_valid[2]),
    .rel_ready     (part_rel_ready[2]),
    .rel_data      (part_rel_data[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_data      (part_cfg_data[2]),
    .evt_fill_error(part_fill_error[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  pvc_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[7:6]),
    .rd_ready      (rd_ready[7:6]),
    .rd_data       (rd_data[255:192]),
    .rd_slot       (rd_slot[23:18]),
    .rd_page       (rd_page[15:12]),
    .rd_ref        (rd_ref[7:6]),
    .rd_last       (rd_last[7:6]),
    .fill_valid    (part_fill_valid[3]),
    .fill_data     (part_fill_data[3]),
    .fill_slot     (part_fill_slot[3]),
    .fill_last     (part_fill_last[3]),
    .fill_credit   (part_fill_credit[3]),
    .rec_valid     (part_rec_valid[3]),
    .rec_ready     (part_rec_ready[3]),
    .rec_data      (part_rec_data[3]),
    .rel_valid     (part_rel_valid[3]),
    .rel_ready     (part_rel_ready[3]),
    .rel_data      (part_rel_data[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_addr      (part_cfg_addr[3]),
    .cfg_data      (part_cfg_data[3]),
    .evt_fill_error(part_fill_error[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  pvc_part u_part4 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[9:8]),
    .rd_ready      (rd_ready[9:8]),
    .rd_data       (rd_data[319:256]),
    .rd_slot       (rd_slot[29:24]),
    .rd_page       (rd_page[19:16]),
    .rd_ref        (rd_ref[9:8]),
    .rd_last       (rd_last[9:8]),
    .fill_valid    (part_fill_valid[4]),
    .fill_data     (part_fill_data[4]),
    .fill_slot     (part_fill_slot[4]),
    .fill_last     (part_fill_last[4]),
    .fill_credit   (part_fill_credit[4]),
    .rec_valid     (part_rec_valid[4]),
    .rec_ready     (part_rec_ready[4]),
    .rec_data      (part_rec_data[4]),
    .rel_valid     (part_rel_valid[4]),
    .rel_ready     (part_rel_ready[4]),
    .rel_data      (part_rel_data[4]),
    .cfg_valid     (part_cfg_valid[4]),
    .cfg_addr      (part_cfg_addr[4]),
    .cfg_data      (part_cfg_data[4]),
    .evt_fill_error(part_fill_error[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  pvc_part u_part5 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[11:10]),
    .rd_ready      (rd_ready[11:10]),
    .rd_data       (rd_data[383:320]),
    .rd_slot       (rd_slot[35:30]),
    .rd_page       (rd_page[23:20]),
    .rd_ref        (rd_ref[11:10]),
    .rd_last       (rd_last[11:10]),
    .fill_valid    (part_fill_valid[5]),
    .fill_data     (part_fill_data[5]),
    .fill_slot     (part_fill_slot[5]),
    .fill_last     (part_fill_last[5]),
    .fill_credit   (part_fill_credit[5]),
    .rec_valid     (part_rec_valid[5]),
    .rec_ready     (part_rec_ready[5]),
    .rec_data      (part_rec_data[5]),
    .rel_valid     (part_rel_valid[5]),
    .rel_ready     (part_rel_ready[5]),
    .rel_data      (part_rel_data[5]),
    .cfg_valid     (part_cfg_valid[5]),
    .cfg_addr      (part_cfg_addr[5]),
    .cfg_data      (part_cfg_data[5]),
    .evt_fill_error(part_fill_error[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  pvc_part u_part6 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[13:12]),
    .rd_ready      (rd_ready[13:12]),
    .rd_data       (rd_data[447:384]),
    .rd_slot       (rd_slot[41:36]),
    .rd_page       (rd_page[27:24]),
    .rd_ref        (rd_ref[13:12]),
    .rd_last       (rd_last[13:12]),
    .fill_valid    (part_fill_valid[6]),
    .fill_data     (part_fill_data[6]),
    .fill_slot     (part_fill_slot[6]),
    .fill_last     (part_fill_last[6]),
    .fill_credit   (part_fill_credit[6]),
    .rec_valid     (part_rec_valid[6]),
    .rec_ready     (part_rec_ready[6]),
    .rec_data      (part_rec_data[6]),
    .rel_valid     (part_rel_valid[6]),
    .rel_ready     (part_rel_ready[6]),
    .rel_data      (part_rel_data[6]),
    .cfg_valid     (part_cfg_valid[6]),
    .cfg_addr      (part_cfg_addr[6]),
    .cfg_data      (part_cfg_data[6]),
    .evt_fill_error(part_fill_error[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  pvc_part u_part7 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .rd_valid      (rd_valid[15:14]),
    .rd_ready      (rd_ready[15:14]),
    .rd_data       (rd_data[511:448]),
    .rd_slot       (rd_slot[47:42]),
    .rd_page       (rd_page[31:28]),
    .rd_ref        (rd_ref[15:14]),
    .rd_last       (rd_last[15:14]),
    .fill_valid    (part_fill_valid[7]),
    .fill_data     (part_fill_data[7]),
    .fill_slot     (part_fill_slot[7]),
    .fill_last     (part_fill_last[7]),
    .fill_credit   (part_fill_credit[7]),
    .rec_valid     (part_rec_valid[7]),
    .rec_ready     (part_rec_ready[7]),
    .rec_data      (part_rec_data[7]),
    .rel_valid     (part_rel_valid[7]),
    .rel_ready     (part_rel_ready[7]),
    .rel_data      (part_rel_data[7]),
    .cfg_valid     (part_cfg_valid[7]),
    .cfg_addr      (part_cfg_addr[7]),
    .cfg_data      (part_cfg_data[7]),
    .evt_fill_error(part_fill_error[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32])
  );

  // top chains tied off until stitched
  assign scan_out[3:0] = 4'd0;

endmodule
