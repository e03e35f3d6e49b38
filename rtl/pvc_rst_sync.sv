// both edges of the reset are taken at clock edges: ready outputs, gate
// enables and synchronous resets must never change between edges
module pvc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  pvc_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // shift and capture take the reset straight from the port
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
