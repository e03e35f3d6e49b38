`timescale 1ns/1ps

module gate_windows_tb;

  pvc_tb bench ();

  // gate list: the central gate, two quarter-point gates, four pair gates and the apb gate
  localparam int GATES = 8;
  localparam int CORE = 0;
  localparam int HALF = 1;
  localparam int PAIR = 3;
  localparam int APB = 7;

  // the longest chains after the last transfer are the credit return of the last
  // fill beat, ten cycles and one more for each further credit still owed, and
  // the apb gate's last edge, up to one pclk period (12 cycles) after the access
  localparam int CLOSE_CYCLES = 13;

  string gate_name [GATES] = '{"u_core_gate", "g_half_gate[0].u_gate", "g_half_gate[1].u_gate",
                               "g_pair_gate[0].u_gate", "g_pair_gate[1].u_gate", "g_pair_gate[2].u_gate",
                               "g_pair_gate[3].u_gate", "u_apb_gate"};

  // a forced enable, for the check that must fail
`ifdef GATE_WINDOWS_BAD
  initial force bench.dut.g_pair_gate[2].u_gate.enable = 1'b1;
`endif

  // rising edges of each gated clock
  int unsigned pulses [GATES];

  always @(posedge bench.dut.u_core_gate.gclk) pulses[CORE]++;
  always @(posedge bench.dut.g_half_gate[0].u_gate.gclk) pulses[HALF]++;
  always @(posedge bench.dut.g_half_gate[1].u_gate.gclk) pulses[HALF + 1]++;
  always @(posedge bench.dut.g_pair_gate[0].u_gate.gclk) pulses[PAIR]++;
  always @(posedge bench.dut.g_pair_gate[1].u_gate.gclk) pulses[PAIR + 1]++;
  always @(posedge bench.dut.g_pair_gate[2].u_gate.gclk) pulses[PAIR + 2]++;
  always @(posedge bench.dut.g_pair_gate[3].u_gate.gclk) pulses[PAIR + 3]++;
  always @(posedge bench.dut.u_apb_gate.gclk) pulses[APB]++;

  longint      cycle;
  int unsigned seen [GATES];
  bit          pulsed [GATES];
  bit          opened [GATES];
  int          latest [GATES];
  int          errors;
  int          windows;
  int          openings;
  bit          in_window;
  longint      window_start;
  bit          quiet;

  // gates still to be judged at their first transfer after the last idle window
  bit          fill_due [GATES];
  bit          record_due [GATES];
  bit          entry_due [GATES];
  bit          access_due;
  longint      expect_cycle [GATES];

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("GATE WINDOW ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // the gates that carry a partition's beats, records and entries
  function automatic void path_of(int p, output int path [3]);
    path = '{CORE, HALF + p / 4, PAIR + p / 2};
  endfunction

  function automatic void need_open(int p, string what, ref bit due [GATES]);
    int path [3];
    path_of(p, path);
    foreach (path[i])
      if (due[path[i]]) begin
        due[path[i]] = 1'b0;
        if (!opened[path[i]])
          fail($sformatf("%s closed at its first %s after an idle window (p%0d)", gate_name[path[i]], what, p));
        openings++;
      end
  endfunction

  function automatic void expect_pair(int k);
    fill_due[PAIR + k] = 1'b0;
    expect_cycle[PAIR + k] = cycle + 1;
  endfunction

  // a gated clock pulse at the last rising edge of clk, or of pclk since the previous falling edge of clk
  always @(negedge bench.clk) begin
    cycle++;
    for (int g = 0; g < GATES; g++) begin
      pulsed[g] = pulses[g] != seen[g];
      seen[g] = pulses[g];
      if (pulsed[g])
        opened[g] = 1'b1;
    end

    // the fill beat's stages: queue, quarter-point node, pair node
    for (int g = 0; g < PAIR + 4; g++)
      if (expect_cycle[g] == cycle) begin
        if (!pulsed[g])
          fail($sformatf("%s closed when the first fill beat after an idle window reached it", gate_name[g]));
        expect_cycle[g] = -1;
        openings++;
      end

    // a window starts once the ports are quiet and no record or entry is still owed
    quiet = !bench.dut.rst && !bench.dut.prst && bench.rd_valid == '0 && !bench.fill_tvalid && !bench.rec_tvalid
            && !bench.act_valid && !bench.rel_valid && !bench.apb_psel && bench.env.outputs_done();

    if (quiet) begin
      if (!in_window) begin
        in_window = 1'b1;
        window_start = cycle;
      end
      if (cycle - window_start == CLOSE_CYCLES)
        windows++;
      for (int g = 0; g < GATES; g++)
        if (pulsed[g]) begin
          if (cycle - window_start >= CLOSE_CYCLES)
            fail($sformatf("%s open %0d cycles into an idle window", gate_name[g], cycle - window_start));
          else if (int'(cycle - window_start) > latest[g])
            latest[g] = int'(cycle - window_start);
        end
    end else if (in_window) begin
      in_window = 1'b0;
      if (cycle - window_start > CLOSE_CYCLES) begin
        for (int g = 0; g < GATES; g++) begin
          opened[g] = pulsed[g];
          fill_due[g] = 1'b1;
          record_due[g] = 1'b1;
          entry_due[g] = 1'b1;
        end
        access_due = 1'b1;
      end
    end

    // a fill beat taken at the next edge is written into the gated queue one
    // edge later, and a node takes a beat at the edge after its upstream stage sends it
    if (fill_due[CORE] && bench.fill_tvalid && bench.fill_tready === 1'b1) begin
      fill_due[CORE] = 1'b0;
      expect_cycle[CORE] = cycle + 2;
    end
    for (int h = 0; h < 2; h++)
      if (fill_due[HALF + h] && bench.dut.u_fill_dist.send && bench.dut.u_fill_dist.head.dest[2] == 1'(h)) begin
        fill_due[HALF + h] = 1'b0;
        expect_cycle[HALF + h] = cycle + 1;
      end
    if (fill_due[PAIR] && bench.dut.u_fill_dist.g_pair[0].arrive)
      expect_pair(0);
    if (fill_due[PAIR + 1] && bench.dut.u_fill_dist.g_pair[1].arrive)
      expect_pair(1);
    if (fill_due[PAIR + 2] && bench.dut.u_fill_dist.g_pair[2].arrive)
      expect_pair(2);
    if (fill_due[PAIR + 3] && bench.dut.u_fill_dist.g_pair[3].arrive)
      expect_pair(3);
    if (bench.rec_tvalid === 1'b1)
      need_open(int'(bench.rec_tdata[2:0]), "record", record_due);
    if (bench.act_valid === 1'b1 || bench.rel_valid === 1'b1)
      need_open(int'(bench.act_valid ? bench.act_data[5:3] : bench.rel_data[5:3]), "action or release", entry_due);
    if (access_due && bench.apb_psel && bench.apb_penable && bench.apb_pready === 1'b1) begin
      access_due = 1'b0;
      if (!opened[APB])
        fail("u_apb_gate closed at the end of the first apb access after an idle window");
      if (!opened[CORE])
        fail("u_core_gate closed at the end of the first apb access after an idle window");
      openings += 2;
    end
  end

  initial begin
    foreach (expect_cycle[g])
      expect_cycle[g] = -1;
  end

  final begin
    for (int g = 0; g < GATES; g++)
      $display("gate windows: %-22s last open %0d cycles into a window", gate_name[g], latest[g]);
    $display("gate windows: %s, %0d idle windows, %0d openings checked, %0d errors, limit %0d cycles",
             (errors == 0 && windows > 0 && openings > 0) ? "PASS" : "FAIL", windows, openings, errors, CLOSE_CYCLES);
  end

endmodule
