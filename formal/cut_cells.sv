// the macro's read data is free in every cycle, and each clock gate passes or
// holds every clock edge at will, so the proof covers every pattern of the gates
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = $anyseq;

endmodule

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;
  logic open_latched;

  assign open = $anyseq;

  always_latch begin
    if (!CLK) begin
      open_latched = open;
    end
  end

  assign GCLK = CLK && open_latched;

endmodule
