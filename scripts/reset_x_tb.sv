`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 8;
  localparam int APB_SETTLE_CYCLES = 3;
  localparam int AFTER_CYCLES = 480;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // inputs held idle and known throughout
  always #0.4165ns clk = ~clk;
  initial begin
    #1.3ns;
    forever #5ns pclk = ~pclk;
  end

`ifdef RESET_PARTITION
  wire [1:0] rd_ready;
  wire       fill_credit;
  wire       rec_valid;
  wire       rel_valid;
  wire       evt_fill_error;

  pvc_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      ('0),
    .rd_ready      (rd_ready),
    .rd_data       ('0),
    .rd_slot       ('0),
    .rd_page       ('0),
    .rd_ref        ('0),
    .rd_last       ('0),
    .fill_valid    (1'b0),
    .fill_data     ('0),
    .fill_slot     ('0),
    .fill_last     (1'b0),
    .fill_credit   (fill_credit),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .rec_data      (),
    .rel_valid     (rel_valid),
    .rel_ready     (1'b0),
    .rel_data      (),
    .cfg_valid     (1'b0),
    .cfg_addr      ('0),
    .cfg_data      ('0),
    .evt_fill_error(evt_fill_error),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  wire [5:0] core_controls = {rd_ready, fill_credit, rec_valid, rel_valid, evt_fill_error};
  wire [1:0] apb_controls = 2'b00;
  localparam string CORE_NAMES = "rd_ready[1:0] fill_credit rec_valid rel_valid evt_fill_error";
`else
  wire [15:0] rd_ready;
  wire        fill_tready;
  wire        rec_tvalid;
  wire        rec_tlast;
  wire        act_valid;
  wire        rel_valid;
  wire        apb_pready;
  wire        apb_pslverr;

  pvc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    ('0),
    .rd_ready    (rd_ready),
    .rd_data     ('0),
    .rd_slot     ('0),
    .rd_page     ('0),
    .rd_ref      ('0),
    .rd_last     ('0),
    .fill_tvalid (1'b0),
    .fill_tready (fill_tready),
    .fill_tdata  ('0),
    .fill_tdest  ('0),
    .fill_tuser  ('0),
    .fill_tlast  (1'b0),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (1'b0),
    .rec_tdata   (),
    .rec_tlast   (rec_tlast),
    .act_valid   (act_valid),
    .act_ready   (1'b0),
    .act_data    (),
    .rel_valid   (rel_valid),
    .rel_ready   (1'b0),
    .rel_data    (),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  wire [20:0] core_controls = {rd_ready, fill_tready, rec_tvalid, rec_tlast, act_valid, rel_valid};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  localparam string CORE_NAMES = "rd_ready[15:0] fill_tready rec_tvalid rec_tlast act_valid rel_valid";
`endif

  bit checking = 1'b0;
  bit checking_apb = 1'b0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int checked_core = 0;
  int checked_apb = 0;

  always @(negedge clk)
    if (checking) begin
      checked_core++;
      if ($isunknown(core_controls)) begin
        if (unknown_core == 0)
          $display("at %0t ps: %s = %b", $time, CORE_NAMES, core_controls);
        unknown_core++;
      end
    end

  always @(negedge pclk)
    if (checking_apb) begin
      checked_apb++;
      if ($isunknown(apb_controls)) begin
        if (unknown_apb == 0)
          $display("at %0t ps: apb_pready apb_pslverr = %b", $time, apb_controls);
        unknown_apb++;
      end
    end

  // both resets from the start, checked once each synchronizer has passed its reset on
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
      end
      begin
        repeat (APB_SETTLE_CYCLES) @(posedge pclk);
        checking_apb = 1'b1;
      end
    join
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);

    if (unknown_core != 0 || unknown_apb != 0 || checked_core == 0 || checked_apb == 0)
      $error("control outputs unknown in %0d of %0d clk samples and %0d of %0d pclk samples", unknown_core,
             checked_core, unknown_apb, checked_apb);
    else
      $display("control outputs known in all %0d clk and %0d pclk samples", checked_core, checked_apb);
    $finish;
  end

endmodule
