`timescale 1ns/1ps

module power_window;

  string vcd;
  real start_ns;
  real end_ns;

  // the testbench's netlist dumped only inside its measured window
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd) && $value$plusargs("window_start_ns=%f", start_ns)
        && $value$plusargs("window_end_ns=%f", end_ns)) begin
      $dumpfile(vcd);
      #(start_ns * 1ns);
      // nets of the two netlist levels only, since the cell models' inner wires
      // would multiply the file several times over
      $dumpvars(1, pvc_tb.dut);
      $dumpvars(1, pvc_tb.dut.u_part0);
      $dumpvars(1, pvc_tb.dut.u_part1);
      $dumpvars(1, pvc_tb.dut.u_part2);
      $dumpvars(1, pvc_tb.dut.u_part3);
      $dumpvars(1, pvc_tb.dut.u_part4);
      $dumpvars(1, pvc_tb.dut.u_part5);
      $dumpvars(1, pvc_tb.dut.u_part6);
      $dumpvars(1, pvc_tb.dut.u_part7);
      #((end_ns - start_ns) * 1ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
