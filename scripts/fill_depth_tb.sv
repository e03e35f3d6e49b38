`timescale 1ns/1ps

module fill_depth_tb;

  pvc_tb bench ();

  bind pvc_fill_sink fill_depth_check u_fill_depth_check (
    .clk          (clk),
    .rst          (rst),
    .queue_valid  (queue_valid),
    .shifted_valid(shifted_valid),
    .push         (push),
    .allocate     (allocate),
    .entry_valid  (entry_valid)
  );

endmodule

module fill_depth_check #(
  parameter int ENTRIES = pvc_pkg::FILL_CREDITS
) (
  input logic                          clk,
  input logic                          rst,
  input logic [1:0][ENTRIES-1:0]       queue_valid,
  input logic [1:0][ENTRIES-1:0]       shifted_valid,
  input logic [1:0]                    push,
  input logic                          allocate,
  input logic [ENTRIES-1:0]            entry_valid
);

  // highest occupancy of each macro's queue under legal traffic (Specification, "Throughput")
`ifdef FILL_DEPTH_BAD
  localparam int LIMIT [2] = '{14, 1};
`elsif FILL_DEPTH_BAD_MACRO1
  localparam int LIMIT [2] = '{15, 0};
`else
  localparam int LIMIT [2] = '{15, 1};
`endif

  int highest [2];
  int errors;

  function void fail(string message);
    errors++;
    if (errors <= 5)
      $display("FILL DEPTH ERROR in %m at %0t: %s", $time, message);
  endfunction

  int occupancy [2];

  always @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 2; m++) begin
        occupancy[m] = $countones(queue_valid[m]);
        if (occupancy[m] > highest[m])
          highest[m] = occupancy[m];
        if (occupancy[m] > LIMIT[m])
          fail($sformatf("macro %0d queue holds %0d entries, above %0d", m, occupancy[m], LIMIT[m]));
        if (push[m] && shifted_valid[m][ENTRIES-1])
          fail($sformatf("beat pushed into the full macro %0d queue", m));
      end
      if (allocate && &entry_valid)
        fail("beat allocated with every entry in use");
    end
  end

  final
    $display("fill depth: %m macro 0 %0d macro 1 %0d limits %0d %0d errors %0d", highest[0], highest[1], LIMIT[0],
             LIMIT[1], errors);

endmodule
