module pvc_bank (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           lane_valid,
  input  logic [1:0]           lane_macro,
  input  logic [1:0][7:0]      lane_addr,
  output logic [1:0]           lane_grant,
  input  logic [1:0]           fill_valid,
  input  logic [1:0][7:0]      fill_addr,
  input  logic [1:0][127:0]    fill_data,
  output logic [1:0]           fill_grant,
  output logic [1:0][127:0]    rdata
);

  logic [1:0] lane1_first;
  logic [1:0] lane0_wants;
  logic [1:0] lane1_wants;
  logic [1:0] lane0_grant;
  logic [1:0] lane1_grant;
  logic [1:0] chip_enable;
  logic [1:0][7:0] macro_addr;

  // one arbiter per macro: lanes take turns, fill goes when neither lane asks
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign lane0_wants[m] = lane_valid[0] && lane_macro[0] == 1'(m);
    assign lane1_wants[m] = lane_valid[1] && lane_macro[1] == 1'(m);
    assign lane0_grant[m] = lane0_wants[m] && (!lane1_wants[m] || !lane1_first[m]);
    assign lane1_grant[m] = lane1_wants[m] && (!lane0_wants[m] || lane1_first[m]);
    assign fill_grant[m] = fill_valid[m] && !lane0_wants[m] && !lane1_wants[m];

    always_comb begin
      if (lane0_grant[m]) begin
        macro_addr[m] = lane_addr[0];
      end else if (lane1_grant[m]) begin
        macro_addr[m] = lane_addr[1];
      end else begin
        macro_addr[m] = fill_addr[m];
      end
    end

    // enables stay low during shift so scan data never reaches the macros
    assign chip_enable[m] = (lane0_wants[m] || lane1_wants[m] || fill_valid[m]) && !scan_en;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane1_first[m] <= 1'b0;
      end else if (lane0_wants[m] && lane1_wants[m]) begin
        lane1_first[m] <= !lane1_first[m];
      end
    end

    pvc_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (chip_enable[m]),
      .we   (fill_grant[m]),
      .addr (macro_addr[m]),
      .wdata(fill_data[m]),
      .rdata(rdata[m])
    );
  end

  assign lane_grant[0] = |lane0_grant;
  assign lane_grant[1] = |lane1_grant;

endmodule
