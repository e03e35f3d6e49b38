module pvc_verdict (
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst,
  input  logic                 cfg_valid,
  input  logic [4:0]           cfg_addr,
  input  logic [19:0]          cfg_data,
  input  logic [1:0]           result_valid,
  input  logic [1:0][7:0][9:0] result_count,
  input  logic [1:0][7:0]      result_saturated,
  input  logic [1:0]           result_reference,
  input  logic [1:0]           result_take,
  output logic [1:0][1:0]      verdict,
  output logic [1:0]           verdict_ready
);

  // configuration input register
  logic        in_valid;
  logic [4:0]  in_addr;
  logic [19:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      in_addr <= cfg_addr;
      in_data <= cfg_data;
    end
  end

  // threshold copy
  logic [1:0][7:0][9:0] reprogram;
  logic [1:0][7:0][9:0] relocate;
  logic [1:0][7:0]      check;

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 8; s++) begin
          reprogram[r][s] <= pvc_pkg::REPROGRAM_RESET;
          relocate[r][s] <= pvc_pkg::RELOCATE_RESET;
        end
      end
      check <= '1;
    end else if (in_valid) begin
      if (in_addr == pvc_pkg::CFG_ADDR_MASK) begin
        check <= in_data[15:0];
      end else if (!in_addr[4]) begin
        reprogram[in_addr[3]][in_addr[2:0]] <= in_data[9:0];
        relocate[in_addr[3]][in_addr[2:0]] <= in_data[19:10];
      end
    end
  end

  // codeword verdict, a saturated count in any state relocates
  logic [1:0][7:0] over_reprogram;
  logic [1:0][7:0] over_relocate;
  logic [1:0][1:0] verdict_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 8; s++) begin
        over_reprogram[l][s] = check[result_reference[l]][s] &&
                               (result_saturated[l][s] || result_count[l][s] > reprogram[result_reference[l]][s]);
        over_relocate[l][s] = check[result_reference[l]][s] &&
                              (result_saturated[l][s] || result_count[l][s] > relocate[result_reference[l]][s]);
      end
      if (over_relocate[l] != '0 || result_saturated[l] != '0) begin
        verdict_next[l] = pvc_pkg::VERDICT_RELOCATE;
      end else if (over_reprogram[l] != '0) begin
        verdict_next[l] = pvc_pkg::VERDICT_REPROGRAM;
      end else begin
        verdict_next[l] = pvc_pkg::VERDICT_PASS;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (result_valid[l]) begin
        verdict[l] <= verdict_next[l];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      verdict_ready <= '0;
    end else begin
      verdict_ready <= result_valid & ~result_take;
    end
  end

endmodule
