`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  pvc_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .rd_valid    ('0),
    .rd_ready    (),
    .rd_data     ('0),
    .rd_slot     ('0),
    .rd_page     ('0),
    .rd_ref      ('0),
    .rd_last     ('0),
    .fill_tvalid (1'b0),
    .fill_tready (),
    .fill_tdata  ('0),
    .fill_tdest  ('0),
    .fill_tuser  ('0),
    .fill_tlast  (1'b0),
    .rec_tvalid  (),
    .rec_tready  (1'b0),
    .rec_tdata   (),
    .rec_tlast   (),
    .act_valid   (),
    .act_ready   (1'b0),
    .act_data    (),
    .rel_valid   (),
    .rel_ready   (1'b0),
    .rel_data    (),
    .pclk        (clk),
    .presetn     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  pvc_part dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .rd_valid      ('0),
    .rd_ready      (),
    .rd_data       ('0),
    .rd_slot       ('0),
    .rd_page       ('0),
    .rd_ref        ('0),
    .rd_last       ('0),
    .fill_valid    (1'b0),
    .fill_data     ('0),
    .fill_slot     ('0),
    .fill_last     (1'b0),
    .fill_credit   (),
    .rec_valid     (),
    .rec_ready     (1'b0),
    .rec_data      (),
    .rel_valid     (),
    .rel_ready     (1'b0),
    .rel_data      (),
    .cfg_valid     (1'b0),
    .cfg_addr      ('0),
    .cfg_data      ('0),
    .evt_fill_error(),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // both clocks run together at the shift period
  always #5ns clk = ~clk;

  int longest;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      first_mismatch[chain] = -1;
    end

    // sample each output, then drive the next bit, at the falling edge
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && LENGTH[chain] > 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        pattern[chain].push_back(1'($urandom()));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || mismatches[chain] != 0 || compared[chain] == 0)
        $error("chain %0d: length %0d, %0d of %0d bits wrong, the first at cycle %0d", chain, LENGTH[chain],
               mismatches[chain], compared[chain], first_mismatch[chain]);
      else
        $display("chain %0d: length %0d, %0d bits out after %0d cycles", chain, LENGTH[chain], compared[chain],
                 LENGTH[chain]);
    end
    $finish;
  end

endmodule
