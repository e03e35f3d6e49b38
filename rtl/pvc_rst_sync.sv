// both edges of the reset are taken at clock edges: ready outputs, gate
// enables and synchronous resets must never change between edges. there is
// no test bypass, because the two stages are scan flops like every other
// register and the chains control the reset tree in capture
module pvc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  pvc_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
