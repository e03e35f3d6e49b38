`timescale 1ns/1ps

module pvc_tb;
  import pvc_tb_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  rd_valid = '0;
  logic [15:0]  rd_ready;
  logic [511:0] rd_data = '0;
  logic [47:0]  rd_slot = '0;
  logic [31:0]  rd_page = '0;
  logic [15:0]  rd_ref = '0;
  logic [15:0]  rd_last = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [127:0] fill_tdata = '0;
  logic [2:0]   fill_tdest = '0;
  logic [2:0]   fill_tuser = '0;
  logic         fill_tlast = 1'b0;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [127:0] rec_tdata;
  logic         rec_tlast;
  logic         act_valid;
  logic         act_ready = 1'b0;
  logic [7:0]   act_data;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
  logic [7:0]   rel_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  pvc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_slot     (rd_slot),
    .rd_page     (rd_page),
    .rd_ref      (rd_ref),
    .rd_last     (rd_last),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tdata  (fill_tdata),
    .fill_tdest  (fill_tdest),
    .fill_tuser  (fill_tuser),
    .fill_tlast  (fill_tlast),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  pvc_tb_env env = new();

  // clocks
  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk starts off the clk grid, since the two are asynchronous
  initial begin
    #1.3ns;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    env.clock_edge(rst_n, rd_valid, rd_ready, rd_data, rd_slot, rd_page, rd_ref, rd_last, fill_tvalid,
                   fill_tready, fill_tdata, fill_tdest, fill_tuser, fill_tlast, rec_tvalid, rec_tready,
                   rec_tdata, rec_tlast, act_valid, act_ready, act_data, rel_valid, rel_ready, rel_data);
    rd_valid <= env.drive_rd_valid;
    rd_data <= env.drive_rd_data;
    rd_slot <= env.drive_rd_slot;
    rd_page <= env.drive_rd_page;
    rd_ref <= env.drive_rd_ref;
    rd_last <= env.drive_rd_last;
    fill_tvalid <= env.drive_fill_tvalid;
    fill_tdata <= env.drive_fill_tdata;
    fill_tdest <= env.drive_fill_tdest;
    fill_tuser <= env.drive_fill_tuser;
    fill_tlast <= env.drive_fill_tlast;
    rec_tready <= env.drive_rec_tready;
    act_ready <= env.drive_act_ready;
    rel_ready <= env.drive_rel_ready;
  end

  // apb master
  // inputs are taken at the pclk edge and outputs change 1 ns after it. a
  // nonblocking assignment right at the edge is taken by the design at that same
  // edge in verilator, a cycle earlier than a real master could drive it
  localparam realtime APB_OUTPUT_DELAY = 1ns;

  // a waiting request starts its setup phase in the cycle after the edge that completes the previous access
  int apb_edges;

  initial begin : apb_master
    apb_request_t request;
    apb_result_t  result;
    int           waited;
    forever begin
      @(posedge pclk);
      #(APB_OUTPUT_DELAY);
      while (env.apb_requests.size() != 0 && presetn) begin
        request = env.apb_requests[0];
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request.write;
        apb_paddr <= request.address;
        apb_pwdata <= request.write ? request.data : 32'($urandom());
        @(posedge pclk);
        #(APB_OUTPUT_DELAY);
        apb_penable <= 1'b1;
        result = '0;
        waited = 0;
        apb_edges = 1;
        forever begin
          @(posedge pclk);
          apb_edges++;
          if (!presetn)
            break;
          if ($isunknown(apb_pready)) begin
            env.fail("apb_pready unknown during an access");
            break;
          end
          if (apb_pready) begin
            result.completed = 1'b1;
            result.data = apb_prdata;
            result.error = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 200) begin
            env.fail($sformatf("apb access to %h never completes", request.address));
            break;
          end
        end
        #(APB_OUTPUT_DELAY);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        void'(env.apb_requests.pop_front());
        env.apb_results.push_back(result);
      end
    end
  end

  task automatic apb_wait(output apb_result_t result);
    while (env.apb_results.size() == 0)
      @(posedge pclk);
    result = env.apb_results.pop_front();
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output apb_result_t result);
    env.apb_requests.push_back({write, address, data});
    apb_wait(result);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    apb_result_t result;
    apb_access(1'b1, address, data, result);
    env.apb_write_done(address, data, result);
  endtask

  task automatic reg_check(logic [11:0] address);
    apb_result_t result;
    apb_access(1'b0, address, '0, result);
    env.apb_read_done(address, result);
  endtask

  // every register, as back-to-back reads
  task automatic check_registers();
    logic [11:0] addresses [$];
    addresses = '{12'(ADDR_ID), 12'(ADDR_CHECK_MASK), 12'(ADDR_REC_COUNT), 12'(ADDR_ACT_COUNT),
                  12'(ADDR_REL_COUNT)};
    for (int p = 0; p < PARTITIONS; p++)
      addresses.push_back(12'(ADDR_FILL_ERR + 4 * p));
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < STATES; s++)
        addresses.push_back(thresh_addr(r, s));
    foreach (addresses[i])
      env.apb_requests.push_back({1'b0, addresses[i], 32'd0});
    foreach (addresses[i]) begin
      while (env.apb_results.size() == 0)
        @(posedge pclk);
      env.apb_read_done(addresses[i], env.apb_results.pop_front());
    end
  endtask

  task automatic check_fill_errors();
    for (int p = 0; p < PARTITIONS; p++)
      env.apb_requests.push_back({1'b0, 12'(ADDR_FILL_ERR + 4 * p), 32'd0});
    for (int p = 0; p < PARTITIONS; p++) begin
      while (env.apb_results.size() == 0)
        @(posedge pclk);
      env.apb_read_done(12'(ADDR_FILL_ERR + 4 * p), env.apb_results.pop_front());
    end
  endtask

  task automatic set_threshold(int reference, int state, int reprogram, int relocate);
    reg_write(thresh_addr(reference, state), thresh_word(reprogram, relocate));
  endtask

  // waits
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic config_settle();
    tick(16);
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start = env.cycle;
    while (!(env.inputs_idle() && env.outputs_done())) begin
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("traffic not drained after %0d cycles:%s", limit, env.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_inputs(int limit = 20000);
    longint start = env.cycle;
    while (!env.inputs_idle()) begin
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("inputs not accepted after %0d cycles:%s", limit, env.outstanding()));
        return;
      end
    end
  endtask

  task automatic settle(int extra = 24);
    wait_quiet();
    tick(extra);
  endtask

  task automatic filled(int extra = 30);
    wait_inputs();
    tick(extra);
  endtask

  // resets
  task automatic core_reset(int length = 40);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length = 4);
    @(posedge pclk);
    #2ns;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #2ns;
    presetn = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (48) @(posedge clk);
      repeat (5) @(posedge pclk);
    join
    #2ns;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    tick(48);
  endtask

  // traffic engine
  task automatic engine_run(int cycles);
    repeat (cycles) begin
      env.engine_step();
      tick();
    end
  endtask

  task automatic engine_drain(int limit = 20000);
    longint start = env.cycle;
    env.engine_fill_on = 1'b0;
    while (env.engine_busy()) begin
      env.engine_step();
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("traffic engine not drained:%s", env.outstanding()));
        return;
      end
    end
  endtask

  task automatic run_exact(int c, int slot, int page, int reference, int state, int flips);
    env.queue_exact(c, slot, page, reference, state, flips);
    settle(4);
  endtask

  // runs
  task automatic test_workload(bit partial);
    int busy [$];
    longint slot_cycles;

    if (partial)
      busy = '{0, 5};
    else
      busy = '{0, 1, 2, 3, 4, 5, 6, 7};
    env.watchdog_cycles = 20000;

    // preload two slots per lane
    for (int s = 0; s < 4; s++)
      foreach (busy[i])
        env.queue_fill(busy[i], s);
    filled(40);

    // every lane reads its two slots back to back while fill runs into the free slots
    env.window_lanes = '0;
    foreach (busy[i])
      for (int lane = 0; lane < 2; lane++) begin
        int c = 2 * busy[i] + lane;
        env.window_lanes[c] = 1'b1;
        for (int slot = lane; slot < 4; slot += 2)
          for (int pair = 0; pair < 6; pair++)
            env.queue_codeword(c, codeword(slot, pair / 2, pair % 2, FLIP_DENSITY, env.random_density()));
      end
    for (int round = 0; round < (partial ? 4 : 2); round++)
      foreach (busy[i])
        env.queue_fill(busy[i], 4 + round);
    env.window_fill = !partial;
    env.lane_order_check = 1'b1;
    env.window_armed = 1'b1;
    env.log_codewords = 1'b1;
    while (!env.window_done && env.cycle < env.watchdog_cycles - 4000)
      tick();
    env.log_codewords = 1'b0;
    settle();

    slot_cycles = env.slot_cycles();
    if (partial) begin
      $display("FIGURE partial_start_ns %0d", longint'($ceil(env.window_start_time)));
      $display("FIGURE partial_end_ns %0d", longint'($floor(env.window_end_time)));
    end else begin
      $display("FIGURE workload_start_ns %0d", longint'($ceil(env.window_start_time)));
      $display("FIGURE workload_end_ns %0d", longint'($floor(env.window_end_time)));
      $display("FIGURE slot_cycles %0d", slot_cycles);
      if (env.same_bank_beats == 0)
        env.fail("the window never had fill and both lanes of a partition in one bank");
    end
    $display("window of %0d cycles, %0d fill beats beside both lanes in the same bank",
             env.window_end_cycle - env.window_start_cycle + 1, env.same_bank_beats);
    if (slot_cycles != longint'(SLOT_BEATS))
      env.fail($sformatf("slot time %0d cycles, expected %0d", slot_cycles, SLOT_BEATS));
  endtask

  task automatic test_idle();
    realtime start_time;
    env.watchdog_cycles = 8000;
    set_threshold(0, 0, 40, 200);
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_7F7F);
    reg_check(12'(ADDR_CHECK_MASK));
    tick(200);
    start_time = $realtime;
    tick(4096);
    $display("FIGURE idle_start_ns %0d", longint'($ceil(start_time)));
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
    if (env.rec_sent != 0 || env.act_sent != 0 || env.rel_sent != 0)
      env.fail("outputs while idle");
  endtask

  task automatic test_latency();
    int channels [$] = '{0, 1, 6, 7, 14, 15};
    env.watchdog_cycles = 20000;
    foreach (channels[i])
      env.queue_fill(channels[i] / 2, channels[i] % 2);
    filled(100);

    // one codeword at a time, from idle lanes
    env.latency_max = 0;
    env.gapless_latency_min = 1000;
    env.gapless_latency_max = 0;
    env.latency_count = 0;
    env.latency_on = 1'b1;
    env.latency_gapless = 1'b1;
    foreach (channels[i]) begin
      env.queue_codeword(channels[i], codeword(channels[i] % 2, 0, 0, FLIP_DENSITY, 4));
      settle(40);
    end

    // gaps between beats let the compare catch up with the input, so this
    // codeword may take less than a gapless one
    env.latency_gapless = 1'b0;
    env.queue_codeword(1, codeword(1, 1, 1, FLIP_DENSITY, 3), 20);
    settle(40);
    env.latency_gapless = 1'b1;

    // whole slots back to back on one lane
    for (int pair = 1; pair < 6; pair++)
      env.queue_codeword(7, codeword(1, pair / 2, pair % 2, FLIP_DENSITY, 2));
    settle(40);
    for (int pair = 1; pair < 6; pair++)
      env.queue_codeword(0, codeword(0, pair / 2, pair % 2, FLIP_DENSITY, 5));
    settle(40);
    env.latency_on = 1'b0;

    // both lanes of a partition end on the same edge
    env.lane_order_check = 1'b1;
    for (int pair = 1; pair < 4; pair++) begin
      env.queue_codeword(14, codeword(0, pair / 2, pair % 2, FLIP_DENSITY, 3));
      env.queue_codeword(15, codeword(1, pair / 2, pair % 2, FLIP_DENSITY, 4));
      settle(40);
    end

    $display("FIGURE record_latency %0d", env.latency_max);
    $display("record latency of gapless codewords from %0d to %0d cycles, at most %0d over %0d records",
             env.gapless_latency_min, env.gapless_latency_max, env.latency_max, env.latency_count);
    if (env.latency_count < 17)
      env.fail($sformatf("only %0d latencies measured", env.latency_count));
    if (env.latency_max > 16)
      env.fail($sformatf("record latency %0d cycles, the limit is 16", env.latency_max));

    // an uncontended lane is granted its macro in the cycle of the request, so
    // a grant, chip enable or address a cycle late shows here as 14
    if (env.gapless_latency_min != UNCONTENDED_LATENCY || env.gapless_latency_max != UNCONTENDED_LATENCY)
      env.fail($sformatf("uncontended record latency of gapless codewords from %0d to %0d cycles, expected %0d",
                         env.gapless_latency_min, env.gapless_latency_max, UNCONTENDED_LATENCY));
  endtask

  int ready_phases [4][3] = '{'{70, 50, 60}, '{0, 100, 100}, '{100, 0, 30}, '{40, 80, 0}};

  task automatic test_random();
    env.watchdog_cycles = 40000;
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < STATES; s++)
        set_threshold(r, s, $urandom_range(120, 30), $urandom_range(700, 150));
    reg_write(12'(ADDR_CHECK_MASK), 32'($urandom()) | 32'h0000_F7DE);
    config_settle();
    env.scramble_tags = 1'b1;
    env.engine_setup(8'hFF);
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [15:0] slots = {8'd0, (p % 2 == 0) ? 8'h07 : 8'h0F} << $urandom_range(7);
      env.engine_slots[p] = slots[7:0] | slots[15:8];
    end
    env.noise_per_mille = 15;
    env.fill_gap_max = 6;
    env.beat_gap_max = 4;
    env.codeword_gap_max = 30;

    // each sink in turn held low for a whole phase
    for (int phase = 0; phase < 12; phase++) begin
      env.rec_ready_percent = ready_phases[phase % 4][0];
      env.act_ready_percent = ready_phases[phase % 4][1];
      env.rel_ready_percent = ready_phases[phase % 4][2];
      engine_run(1200);
    end
    engine_drain();
    env.rec_ready_percent = 100;
    env.act_ready_percent = 100;
    env.rel_ready_percent = 100;
    settle();
    check_registers();
    if (env.seen_actions == 0 || env.seen_verdict[0] == 0 || env.seen_verdict[1] == 0 || env.seen_verdict[2] == 0)
      env.fail("random traffic did not reach every verdict");
  endtask

  task automatic test_actstall();
    env.watchdog_cycles = 90000;
    for (int s = 0; s < STATES; s++) begin
      set_threshold(0, s, 20, 100);
      set_threshold(1, s, 20, 100);
    end
    config_settle();
    completion_backlog('{2, 3, 6, 7, 0, 1, 4, 5});
    completion_backlog('{0, 1, 4, 5, 2, 3, 6, 7});

    env.engine_setup(8'hFF);
    env.density_bias = 2;
    env.rel_ready_percent = 70;
    for (int burst = 0; burst < 4; burst++) begin
      env.act_ready_percent = 0;
      engine_run(1500);
      env.act_ready_percent = 100;
      engine_run(300);
    end
    engine_drain();
    env.rel_ready_percent = 100;
    settle();

    // records held back until every lane stalls
    env.rec_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      for (int c = 0; c < CHANNELS; c++)
        env.queue_codeword(c, codeword($urandom_range(7), $urandom_range(3), $urandom_range(1), FLIP_DENSITY, 3,
                                       $urandom_range(12, 1)));
    tick(3000);
    for (int c = 0; c < CHANNELS; c++)
      if (env.rd_queue[c].size() == 0)
        env.fail($sformatf("channel %0d took every beat while no record could leave", c));
    env.rec_ready_percent = 100;
    settle();
    check_registers();
    if (env.seen_actions < 8)
      env.fail($sformatf("only %0d actions", env.seen_actions));
  endtask

  task automatic test_gated();
    int idle [4] = '{60, 200, 600, 1500};
    env.watchdog_cycles = 60000;
    for (int p = 0; p < PARTITIONS; p++) begin
      env.queue_fill(p, 0);
      env.queue_fill(p, 1);
    end
    filled(600);

    // first beat into a gated partition
    for (int c = 0; c < CHANNELS; c++) begin
      tick(idle[c % 4]);
      env.queue_codeword(c, codeword(c % 2, (c / 2) % 3, 0, FLIP_BEAT0));
      settle(8);
    end

    // long gaps inside one codeword
    tick(800);
    env.queue_codeword(5, codeword(1, 2, 1, FLIP_DENSITY, 3));
    env.set_read_gap(5, 1, 400);
    env.set_read_gap(5, 128, 700);
    env.set_read_gap(5, 255, 900);
    settle(8);

    // fill and configuration into gated partitions
    tick(1500);
    env.queue_fill(6, 3);
    filled(1500);
    set_threshold(1, 4, 0, 2);
    config_settle();
    run_exact(12, 3, 0, 1, 4, 3);

    // isolated packets, each returning its credits to an idle top
    for (int i = 0; i < 8; i++) begin
      env.queue_fill(2, 2 + i % 6);
      filled(150);
    end

    // beats far apart, so that every credit returns to an idle top
    env.queue_fill(0, 4);
    env.set_fill_gaps(0, 12);
    filled();
    env.queue_fill(7, 4, DATA_RANDOM, PACKET_BEATS, 0, 40);
    env.set_fill_gaps(env.fill_queue.size() - 40, 9);
    filled();
    env.queue_slot_reads(0, 4, FLIP_NONE);
    env.queue_slot_reads(15, 4, FLIP_DENSITY, 5);
    settle();

    // finish a slot after long idles
    for (int pair = 1; pair < 6; pair++) begin
      tick(300 * pair);
      env.queue_codeword(0, codeword(0, pair / 2, pair % 2, FLIP_BEAT0));
    end
    settle(1000);
    check_registers();
  endtask

  // completion queues backed up in every partition, partition 0 last so that its own queue fills
  task automatic completion_backlog(int order [SLOTS]);
    env.act_ready_percent = 0;
    env.rel_ready_percent = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < SLOTS; s++)
        env.queue_fill(p, s);
    filled();

    // two slots of a partition verify at once with different verdicts
    for (int p = 1; p < PARTITIONS; p++)
      for (int lane = 0; lane < 2; lane++)
        for (int s = lane; s < SLOTS; s += 2)
          for (int pair = 0; pair < 6; pair++)
            env.queue_codeword(2 * p + lane, codeword(s, pair / 2, pair % 2, FLIP_DENSITY,
                                                      (s % 4 == lane) ? 6 : env.random_density()));
    wait_inputs(40000);
    tick(200);

    // both lanes share each slot of partition 0, so slots complete in the given order
    for (int i = 0; i < SLOTS; i++)
      for (int pair = 0; pair < 6; pair++)
        env.queue_codeword(pair / 3, codeword(order[i], pair / 2, pair % 2, FLIP_DENSITY,
                                              (i == 3) ? 1 : ((i % 3 == 1) ? 4 : 0)));
    wait_inputs();
    tick(400);
    if (env.expected_entries[0].size() != SLOTS)
      env.fail($sformatf("p0 has %0d completed slots, expected %0d", env.expected_entries[0].size(), SLOTS));

    env.act_ready_percent = 60;
    env.rel_ready_percent = 60;
    settle();
    env.act_ready_percent = 100;
    env.rel_ready_percent = 100;
  endtask

  // fill at full rate into a partition whose lanes start a fetch of every bank every few cycles, then read back
  task automatic fill_beside_fetches(int p, int first_slot);
    for (int i = 0; i < 240; i++)
      for (int lane = 0; lane < 2; lane++)
        env.queue_codeword(2 * p + lane, codeword(first_slot + 2, $urandom_range(2), $urandom_range(1), FLIP_DENSITY,
                                                  2, $urandom_range(8, 1)));
    tick(60);
    env.queue_fill(p, first_slot);
    env.queue_fill(p, first_slot + 1);
    filled();
    settle();
    for (int s = first_slot; s < first_slot + 2; s++)
      for (int pair = 0; pair < 6; pair++)
        env.queue_codeword(2 * p + pair % 2, codeword(s, pair / 2, pair % 2, (s == first_slot) ? FLIP_NONE : FLIP_DENSITY,
                                                      5));
    settle();
  endtask

  // counts of 256 to 511 around the thresholds, and codewords past 512 beats, on both lanes of partition 0
  task automatic lane_limits();
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_FFFF);
    for (int s = 0; s < STATES; s++) begin
      set_threshold(0, s, 299 + 20 * s, 300 + 20 * s);
      set_threshold(1, s, 215 + 30 * s, 256 + 30 * s);
    end
    config_settle();
    env.queue_fill(0, 4);
    env.queue_fill(0, 5);
    filled();
    for (int s = 0; s < STATES; s++)
      for (int offset = -1; offset <= 1; offset++) begin
        for (int lane = 0; lane < 2; lane++) begin
          env.queue_exact(lane, 4 + lane, lane + (s + offset + 1) % 2, 0, s, 300 + 20 * s + offset);
          env.queue_exact(lane, 4 + lane, lane + (s + offset) % 2, 1, s, 256 + 30 * s + offset);
        end
        settle(4);
      end

    env.queue_codeword(1, codeword(5, 0, 0, FLIP_DENSITY, 3, 600));
    env.queue_codeword(1, codeword(5, 1, 0, FLIP_DENSITY, 3, 257));
    env.queue_codeword(1, codeword(5, 2, 1, FLIP_DENSITY, 3, 1100));
    env.queue_codeword(1, codeword(5, 1, 1, FLIP_DENSITY, 3));
    env.queue_codeword(0, codeword(4, 2, 0, FLIP_DENSITY, 3, 1100));
    env.queue_codeword(0, codeword(4, 0, 1, FLIP_DENSITY, 3, 513));
    env.queue_codeword(0, codeword(4, 1, 0, FLIP_DENSITY, 3, 300));
    env.queue_codeword(0, codeword(4, 2, 1, FLIP_DENSITY, 3));
    settle();
  endtask

  // fill into READY and VERIFYING slots of partition 0 while a codeword of the slot is in flight
  task automatic refill_in_flight(int first, int second);
    env.queue_fill(0, first);
    env.queue_fill(0, second);
    filled();
    env.queue_codeword(0, codeword(first, 0, 0, FLIP_DENSITY, 4));
    env.queue_codeword(1, codeword(second, 1, 1, FLIP_DENSITY, 4, CODEWORD_BEATS, 200));
    tick(40);
    env.queue_fill(0, first);
    env.queue_fill(0, second);
    settle();
    env.queue_codeword(0, codeword(first, 0, 1, FLIP_NONE));
    env.queue_codeword(1, codeword(second, 0, 0, FLIP_NONE));
    tick(40);
    env.queue_fill(0, second, DATA_RANDOM, PACKET_BEATS, 0, 30);
    env.queue_fill(0, first);
    settle();
    reg_check(12'(ADDR_FILL_ERR));
    for (int pair = 1; pair < 6; pair++) begin
      env.queue_codeword(0, codeword(first, pair / 2, (pair + 1) % 2, FLIP_NONE));
      if (pair != 3)
        env.queue_codeword(1, codeword(second, pair / 2, pair % 2, FLIP_NONE));
    end
    settle();
  endtask

  task automatic wait_slot_free(int p, int s, int limit = 4000);
    longint start = env.cycle;
    while (env.slot_state[p][s] != FREE) begin
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("p%0d slot %0d not released after %0d cycles:%s", p, s, limit, env.outstanding()));
        return;
      end
    end
  endtask

  task automatic fill_sent(int extra = 30);
    while (env.fill_queue.size() != 0)
      tick();
    tick(extra);
  endtask

  // a codeword at one beat every 18 cycles whose beats span two releases and refills
  // of its slot. its record is formed in the third use, which a one-bit use flag
  // cannot tell from the first
  task automatic codeword_across_uses();
    int p = 6;
    int s = 5;
    int slow = 2 * p;
    int reader = 2 * p + 1;
    int actions;
    int releases;
    longint start = env.cycle;

    // use 1
    env.queue_fill(p, s, DATA_ONES);
    filled();
    env.queue_codeword(slow, codeword(s, 2, 1, FLIP_NONE));
    for (int k = 1; k < CODEWORD_BEATS; k++)
      env.set_read_gap(slow, k, 17);
    env.queue_slot_reads(reader, s, FLIP_NONE);
    wait_slot_free(p, s);

    // use 2
    env.queue_fill(p, s);
    fill_sent();
    env.queue_slot_reads(reader, s, FLIP_NONE);
    wait_slot_free(p, s);
    actions = env.seen_actions;
    releases = env.seen_releases;

    // use 3, all cells C, so the slow codeword would saturate state C if it counted
    env.queue_fill(p, s, DATA_ZEROS);
    fill_sent();
    for (int pair = 0; pair < 5; pair++)
      env.queue_codeword(reader, codeword(s, pair / 2, pair % 2, FLIP_NONE));
    while (env.rd_queue[slow].size() != 0 || env.expected_records[slow].size() != 0) begin
      tick();
      if (env.cycle - start > 20000) begin
        env.fail($sformatf("slow codeword of p%0d slot %0d: no record:%s", p, s, env.outstanding()));
        return;
      end
    end
    if (env.last_record[slow][14:12] !== 3'b010)
      env.fail($sformatf("codeword across three uses of p%0d slot %0d: %s, expected slot not ready alone", p, s,
                         env.record_text(env.last_record[slow])));

    // use 3 still has its upper page at the offset reference to read
    env.queue_codeword(reader, codeword(s, 2, 1, FLIP_NONE));
    settle();
    if (env.last_record[reader][14:12] !== 3'b000)
      env.fail($sformatf("use 3 of p%0d slot %0d, upper page at the offset reference: %s, expected valid", p, s,
                         env.record_text(env.last_record[reader])));
    if (env.seen_actions != actions || env.seen_releases != releases + 1 || env.slot_state[p][s] != FREE)
      env.fail($sformatf("use 3 of p%0d slot %0d: %0d actions and %0d releases, expected one pass release", p, s,
                         env.seen_actions - actions, env.seen_releases - releases));
  endtask

  // stale reads: lane 0 of RESTART_PART reads pair 5 of RESTART_SLOT again late in a
  // use, and the last beat of that read comes only after the release, so that its
  // record is formed after the release whatever the record path does and slot not
  // ready is its only outcome. with rec_tready held low the slot is filled again
  // while the read's tag waits in the lane, and its record is formed in the new use
  localparam int RESTART_PART = 3;
  localparam int RESTART_SLOT = 2;
  localparam int FILLER_SLOT = 7;

  // a beat with this gap waits until the test lowers it
  localparam int HELD_GAP = 65535;

  // records that can be formed while rec_tready is low and no other partition sends:
  // four in the partition's record buffer and two in each merge node on the way to
  // rec_*. it only places the stimulus, and no expected outcome depends on it
  localparam int RECORD_PATH = 10;

  function automatic codeword_t filler(int length = 1);
    return codeword(FILLER_SLOT, 0, 0, FLIP_DENSITY, 2, length);
  endfunction

  task automatic wait_records(int c, int count, int limit = 4000);
    longint start = env.cycle;
    while (env.records_received[c] < count) begin
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("channel %0d: %0d records after %0d cycles, expected %0d:%s", c, env.records_received[c],
                           limit, count, env.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_slot_done(int p, int s, int limit = 4000);
    longint start = env.cycle;
    while (env.slot_state[p][s] != DONE) begin
      tick();
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("p%0d slot %0d not complete after %0d cycles:%s", p, s, limit, env.outstanding()));
        return;
      end
    end
  endtask

  // the use's own read of pair 5 is its first record on the stale read's channel
  task automatic check_own_read(int c, int received, string what);
    wait_records(c, received + 1);
    if (env.last_record[c][14:12] !== 3'b000)
      env.fail($sformatf("%s: own read of pair 5 %s, expected valid", what, env.record_text(env.last_record[c])));
  endtask

  task automatic check_stale(logic [2:0] flags, int releases, int actions, string what);
    int c = 2 * RESTART_PART;
    if (env.last_record[c][14:12] !== flags)
      env.fail($sformatf("%s: stale read %s, expected flags %b", what, env.record_text(env.last_record[c]), flags));
    if (env.seen_releases != releases + 1 || env.seen_actions != actions)
      env.fail($sformatf("%s: %0d releases and %0d actions, expected one pass release", what,
                         env.seen_releases - releases, env.seen_actions - actions));
  endtask

  // the stale read ends with a burst of its last word, its last beat offset cycles
  // after the first beat of the refill at fill_*, so that the restart meets that beat
  // at a different place in the lane. without hold the record path stays free, and
  // the record is formed around the restart
  task automatic stale_sweep_use(int offset, bit hold);
    int p = RESTART_PART;
    int s = RESTART_SLOT;
    int stale = 2 * p;
    int reader = 2 * p + 1;
    int received = env.records_received[stale];
    int releases = env.seen_releases;
    int actions = env.seen_actions;
    int lead = offset - 3;
    string what = $sformatf("stale read %0d cycles after the refill", offset);

    if (!hold)
      what = {what, ", records free"};
    env.queue_codeword(stale, codeword(s, 2, 1, FLIP_NONE));
    env.queue_codeword(stale, codeword(s, 0, 0, FLIP_NONE));
    env.queue_codeword(stale, codeword(s, 0, 1, FLIP_NONE));
    env.queue_codeword(stale, codeword(s, 2, 1, FLIP_ALL));
    // the last word comes as four beats in a row
    env.set_read_gap(stale, env.rd_queue[stale].size() - 4, HELD_GAP);
    env.queue_codeword(reader, codeword(s, 1, 0, FLIP_NONE));
    env.queue_codeword(reader, codeword(s, 1, 1, FLIP_NONE));
    env.queue_codeword(reader, codeword(s, 2, 0, FLIP_NONE, 0, CODEWORD_BEATS, 16));
    check_own_read(stale, received, what);

    // from the completing read on, records are held and lane 1's fillers fill the path behind it
    if (hold) begin
      for (int i = 0; i < RECORD_PATH + 2; i++)
        env.queue_codeword(reader, filler());
      env.queue_codeword(reader, filler(40));
    end
    wait_slot_done(p, s);
    if (hold)
      env.rec_credits = 0;
    wait_slot_free(p, s);
    while (env.rd_queue[stale].size() > 4)
      tick();
    tick(8);

    env.fill_accept_log.delete();
    env.log_fill = 1'b1;
    if (lead < 0) begin
      env.set_read_gap(stale, 0, 0);
      tick(-lead);
      env.queue_fill(p, s);
    end else begin
      env.queue_fill(p, s);
      tick(lead);
      env.set_read_gap(stale, 0, 0);
    end
    while (env.rd_queue[stale].size() != 0 || env.fill_accept_log.size() == 0)
      tick();
    if (hold && env.rd_queue[reader].size() == 0)
      env.fail($sformatf("stimulus, %s: lane 1 took every filler beat, so the record path was not full", what));
    if (env.codeword_last_cycle[stale] - env.fill_accept_log[0] != longint'(offset))
      env.fail($sformatf("stimulus, %s: last beat %0d cycles after the first fill beat", what,
                         env.codeword_last_cycle[stale] - env.fill_accept_log[0]));

    // with hold, the new use is READY before any record leaves
    fill_sent(40);
    env.log_fill = 1'b0;
    env.rec_credits = -1;
    settle();
    check_stale(3'b010, releases, actions, what);
  endtask

  // the stale read's last beat waits in the head behind the end of a codeword whose
  // result is held (in_buffer 0), or in the buffer behind one more such end
  // (in_buffer 1, a read of two beats). lane 0's fillers fill the record path, and the
  // result of the next filler waits, older than the completing read on lane 1. one
  // record out takes that result, so the following filler's result waits behind the
  // completing read, and the next record out takes the completing read
  task automatic stale_behind_end(bit in_buffer);
    int p = RESTART_PART;
    int s = RESTART_SLOT;
    int stale = 2 * p;
    int reader = 2 * p + 1;
    int received = env.records_received[stale];
    int releases = env.seen_releases;
    int actions = env.seen_actions;
    string what = in_buffer ? "stale read in the buffer" : "stale read in the head";
    longint start;
    int let_out = 0;

    env.queue_codeword(stale, codeword(s, 2, 1, FLIP_NONE));
    env.queue_codeword(stale, codeword(s, 0, 0, FLIP_NONE));
    env.queue_codeword(stale, codeword(s, 0, 1, FLIP_NONE));
    env.queue_codeword(reader, codeword(s, 1, 0, FLIP_NONE));
    env.queue_codeword(reader, codeword(s, 1, 1, FLIP_NONE));
    check_own_read(stale, received, what);
    settle();

    env.rec_credits = 0;
    for (int i = 0; i < RECORD_PATH + 2 + int'(in_buffer); i++)
      env.queue_codeword(stale, filler());
    env.queue_codeword(stale, codeword(s, 2, 1, FLIP_ALL, 0, in_buffer ? 2 : CODEWORD_BEATS));
    env.set_read_gap(stale, env.rd_queue[stale].size() - 1, HELD_GAP);
    env.queue_codeword(reader, codeword(s, 2, 0, FLIP_NONE, 0, CODEWORD_BEATS, 40));
    wait_slot_done(p, s);
    if (!in_buffer && env.rd_queue[stale].size() <= 1)
      env.fail($sformatf("stimulus, %s: lane 0 took the whole read while no record could leave", what));

    start = env.cycle;
    while (env.slot_state[p][s] != FREE) begin
      env.rec_credits = 1;
      let_out++;
      while (env.rec_credits != 0)
        tick();
      tick(30);
      if (env.cycle - start > 1000) begin
        env.fail($sformatf("%s: p%0d slot %0d not released:%s", what, p, s, env.outstanding()));
        break;
      end
    end
    if (let_out != 2)
      env.fail($sformatf("stimulus, %s: release after %0d records out, expected 2", what, let_out));

    while (env.rd_queue[stale].size() > 1)
      tick();
    tick(8);
    env.set_read_gap(stale, 0, 0);
    while (env.rd_queue[stale].size() != 0)
      tick();
    tick(20);
    env.queue_fill(p, s);
    fill_sent(40);
    env.rec_credits = -1;
    settle();
    check_stale(in_buffer ? 3'b011 : 3'b010, releases, actions, what);
  endtask

  task automatic stale_reads();
    int p = RESTART_PART;
    int s = RESTART_SLOT;
    int received;
    int releases;
    int actions;

    // from a core reset, every slot FREE
    core_reset(40);
    tick(48);
    env.queue_fill(p, s);
    filled();

    // the restart clears the lanes' tags at the sixth edge after the first fill beat
    // at fill_*. the last beat is then in the held result up to offset -1, in the
    // compare stages at 0 and 1, in the head at 2, in the buffer at 3 and 4 and in
    // the input register at 5, and from 6 on still to come. without hold, offsets -4
    // to 1 form the record from one cycle before the partition's fill start to four
    // cycles after it
    for (int offset = -8; offset <= 8; offset++)
      stale_sweep_use(offset, 1'b1);
    for (int offset = -4; offset <= 1; offset++)
      stale_sweep_use(offset, 1'b0);
    stale_behind_end(1'b0);
    stale_behind_end(1'b1);

    // the last use, read alone
    received = env.records_received[2 * p];
    releases = env.seen_releases;
    actions = env.seen_actions;
    env.queue_codeword(2 * p, codeword(s, 2, 1, FLIP_NONE));
    for (int pair = 0; pair < 5; pair++)
      env.queue_codeword(2 * p + pair % 2, codeword(s, pair / 2, pair % 2, FLIP_NONE));
    check_own_read(2 * p, received, "last use");
    settle();
    if (env.seen_releases != releases + 1 || env.seen_actions != actions)
      env.fail($sformatf("last use of p%0d slot %0d: %0d releases and %0d actions, expected one pass release", p, s,
                         env.seen_releases - releases, env.seen_actions - actions));
  endtask

  // stale reads on both lanes of every partition. in each use every partition
  // reads pair 5 of one of LANE_SLOTS again late on one lane while its other lane
  // completes the slot and then fills the record path with short reads of the
  // other slot, and the partitions are filled again one after another. in
  // LANE_CASES uses each lane meets the restart once at each offset, and once with
  // a last word of one beat, which waits in the head for its bank read. at offset
  // 12 the lane is idle when the restart comes, so only the gate's restart enable
  // lets it clear the codeword tag
  localparam int LANE_OFFSETS [8] = '{-1, 0, 1, 2, 3, 4, 5, 12};
  localparam int HEAD_WAIT_OFFSET = 3;
  localparam int LANE_CASES = 2 * ($size(LANE_OFFSETS) + 1);

  // the two slots differ in every bit, and the fillers of the slot that is not
  // started anew must keep their ready bit
  localparam int LANE_SLOTS [2] = '{2, 5};

  task automatic stale_lane_use(int use_index);
    int s = LANE_SLOTS[use_index % 2];
    int other = LANE_SLOTS[1 - use_index % 2];
    int stale [PARTITIONS];
    int reader [PARTITIONS];
    int offset [PARTITIONS];
    int tail [PARTITIONS];
    bit one_beat [PARTITIONS];
    int received [PARTITIONS];
    string what [PARTITIONS];
    int releases = env.seen_releases;
    int actions = env.seen_actions;
    longint start;

    for (int p = 0; p < PARTITIONS; p++) begin
      int choice = (use_index + p) % LANE_CASES;
      int lane = choice % 2;
      one_beat[p] = choice / 2 == $size(LANE_OFFSETS);
      stale[p] = 2 * p + lane;
      reader[p] = 2 * p + 1 - lane;
      offset[p] = one_beat[p] ? HEAD_WAIT_OFFSET : LANE_OFFSETS[choice / 2];
      tail[p] = one_beat[p] ? 1 : 4;
      received[p] = env.records_received[stale[p]];
      what[p] = $sformatf("p%0d lane %0d slot %0d, stale read %0d cycles after the refill", p, lane, s, offset[p]);
      if (one_beat[p])
        what[p] = {what[p], ", last word of one beat"};
      env.queue_codeword(stale[p], codeword(s, 2, 1, FLIP_NONE));
      env.queue_codeword(stale[p], codeword(s, 0, 0, FLIP_NONE));
      env.queue_codeword(stale[p], codeword(s, 0, 1, FLIP_NONE));
      env.queue_codeword(stale[p], codeword(s, 2, 1, FLIP_ALL, 0, one_beat[p] ? CODEWORD_BEATS - 3 : CODEWORD_BEATS));
      env.set_read_gap(stale[p], env.rd_queue[stale[p]].size() - tail[p], HELD_GAP);
      env.queue_codeword(reader[p], codeword(s, 1, 0, FLIP_NONE));
      env.queue_codeword(reader[p], codeword(s, 1, 1, FLIP_NONE));
      env.queue_codeword(reader[p], codeword(s, 2, 0, FLIP_NONE, 0, CODEWORD_BEATS, 16));
    end
    for (int p = 0; p < PARTITIONS; p++)
      check_own_read(stale[p], received[p], what[p]);

    // records are held once every slot is complete, then each reader fills its partition's path
    start = env.cycle;
    for (int p = 0; p < PARTITIONS; p++)
      while (env.slot_state[p][s] != DONE && env.slot_state[p][s] != FREE) begin
        tick();
        if (env.cycle - start > 4000) begin
          env.fail($sformatf("p%0d slot %0d not complete:%s", p, s, env.outstanding()));
          return;
        end
      end
    env.rec_credits = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < RECORD_PATH + 2; i++)
        env.queue_codeword(reader[p], codeword(other, 0, 0, FLIP_DENSITY, 2, 1));
      env.queue_codeword(reader[p], codeword(other, 0, 0, FLIP_DENSITY, 2, 40));
    end
    for (int p = 0; p < PARTITIONS; p++)
      wait_slot_free(p, s);
    for (int p = 0; p < PARTITIONS; p++)
      while (env.rd_queue[stale[p]].size() > tail[p])
        tick();
    tick(8);

    // refills, one partition after another
    env.log_fill = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      int lead = offset[p] - tail[p] + 1;
      env.fill_accept_log.delete();
      if (lead < 0) begin
        env.set_read_gap(stale[p], 0, 0);
        tick(-lead);
        env.queue_fill(p, s);
      end else begin
        env.queue_fill(p, s);
        tick(lead);
        env.set_read_gap(stale[p], 0, 0);
      end
      while (env.rd_queue[stale[p]].size() != 0 || env.fill_accept_log.size() == 0)
        tick();
      if (env.rd_queue[reader[p]].size() == 0)
        env.fail($sformatf("stimulus, %s: the reader took every filler beat, so the record path was not full",
                           what[p]));
      if (env.codeword_last_cycle[stale[p]] - env.fill_accept_log[0] != longint'(offset[p]))
        env.fail($sformatf("stimulus, %s: last beat %0d cycles after the first fill beat", what[p],
                           env.codeword_last_cycle[stale[p]] - env.fill_accept_log[0]));
      fill_sent(4);
    end
    env.log_fill = 1'b0;

    // every new use is READY before any record leaves
    tick(36);
    env.rec_credits = -1;
    settle();
    for (int p = 0; p < PARTITIONS; p++)
      if (env.last_record[stale[p]][14:12] !== {1'b0, 1'b1, one_beat[p]})
        env.fail($sformatf("%s: stale read %s, expected flags %b", what[p], env.record_text(env.last_record[stale[p]]),
                           {1'b0, 1'b1, one_beat[p]}));
    if (env.seen_releases != releases + PARTITIONS || env.seen_actions != actions)
      env.fail($sformatf("stale reads of use %0d: %0d releases and %0d actions, expected %0d pass releases", use_index,
                         env.seen_releases - releases, env.seen_actions - actions, PARTITIONS));
  endtask

  task automatic stale_every_lane();
    int received [CHANNELS];
    int releases;
    int actions;

    for (int k = 0; k < 2; k++)
      for (int p = 0; p < PARTITIONS; p++)
        env.queue_fill(p, LANE_SLOTS[k]);
    filled();
    for (int use_index = 0; use_index < LANE_CASES; use_index++)
      stale_lane_use(use_index);

    // the last uses, read alone, each slot's own read of pair 5 first on a lane of its own
    releases = env.seen_releases;
    actions = env.seen_actions;
    for (int c = 0; c < CHANNELS; c++) begin
      received[c] = env.records_received[c];
      env.queue_codeword(c, codeword(LANE_SLOTS[c % 2], 2, 1, FLIP_NONE));
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int pair = 0; pair < 5; pair++)
        env.queue_codeword(c, codeword(LANE_SLOTS[(c + pair) % 2], pair / 2, pair % 2, FLIP_NONE));
    for (int c = 0; c < CHANNELS; c++)
      check_own_read(c, received[c], $sformatf("last use of p%0d slot %0d", c / 2, LANE_SLOTS[c % 2]));
    settle();
    if (env.seen_releases != releases + 2 * PARTITIONS || env.seen_actions != actions)
      env.fail($sformatf("last uses: %0d releases and %0d actions, expected %0d pass releases",
                         env.seen_releases - releases, env.seen_actions - actions, 2 * PARTITIONS));
  endtask

  // stale one-beat reads in every buffer entry of both lanes of each partition. the lane
  // completes the slot with a record path that is already full, so the sixth result
  // waits in the lane while a stream of one-beat reads of the slot fills its head and
  // buffer with tags that are ready. one record out lets the sixth record form, and
  // the release leaves while the stream waits behind the held end. the slot is
  // filled again before any stream record forms
  localparam int ENTRY_SLOT = 2;
  localparam int STREAM = RB_DEPTH;

  // the stream holds all but one buffer entry at the restart, and a longer read in
  // front moves it on by a few entries, so between them the two uses leave a stale
  // tag in every entry
  localparam int ENTRY_SHIFTS [2] = '{0, 5};

  task automatic stale_entries_use(int p, int lane, int shift);
    int s = ENTRY_SLOT;
    int stale = 2 * p + lane;
    int reader = 2 * p + 1 - lane;
    int received;
    int releases;
    int actions;
    string what = $sformatf("p%0d lane %0d slot %0d, stale stream after a read of %0d beats", p, lane, s, shift);
    longint start;

    // five pairs with the records free
    if (shift > 0)
      env.queue_codeword(stale, codeword(FILLER_SLOT, 0, 0, FLIP_DENSITY, 2, shift));
    for (int pair = 0; pair < 5; pair++)
      env.queue_codeword(reader, codeword(s, pair / 2, pair % 2, FLIP_NONE));
    wait_records(reader, env.records_received[reader] + 5);
    settle();
    if (env.last_record[reader][14:12] !== 3'b000)
      env.fail($sformatf("%s: own read %s, expected valid", what, env.record_text(env.last_record[reader])));
    received = env.records_received[stale];
    releases = env.seen_releases;
    actions = env.seen_actions;

    // fillers fill the path, then the sixth pair and the stream behind it
    env.rec_credits = 0;
    for (int i = 0; i < RECORD_PATH; i++)
      env.queue_codeword(stale, filler());
    env.queue_codeword(stale, codeword(s, 2, 1, FLIP_NONE));
    env.late_reads[stale] = 1'b1;
    for (int i = 0; i < STREAM; i++)
      env.queue_codeword(stale, codeword(s, 0, 0, FLIP_DENSITY, 2, 1));
    start = env.cycle;
    while (env.rd_queue[stale].size() != 0) begin
      tick();
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("stimulus, %s: the lane did not take the stream:%s", what, env.outstanding()));
        break;
      end
    end
    tick(40);
    if (env.seen_releases != releases)
      env.fail($sformatf("stimulus, %s: the sixth record formed before the stream was in", what));

    env.rec_credits = 1;
    wait_slot_free(p, s);
    tick(8);
    if (env.rec_credits != 0 || env.records_received[stale] != received + 1)
      env.fail($sformatf("stimulus, %s: %0d records out before the release, expected 1", what,
                         env.records_received[stale] - received));

    // the new use is READY before any stream record forms. both uses hold the same
    // data, since a stream read may fetch its words before or after the refill
    env.queue_fill(p, s, DATA_ONES);
    fill_sent(40);
    if (env.slot_state[p][s] != READY)
      env.fail($sformatf("stimulus, %s: p%0d slot %0d not READY before the records leave", what, p, s));
    env.rec_credits = -1;
    settle();
    env.late_reads[stale] = 1'b0;
    if (env.records_received[stale] != received + RECORD_PATH + 1 + STREAM)
      env.fail($sformatf("%s: %0d records, expected %0d", what, env.records_received[stale] - received,
                         RECORD_PATH + 1 + STREAM));
    if (env.last_record[stale][14:12] !== 3'b011)
      env.fail($sformatf("%s: stale read %s, expected flags 011", what, env.record_text(env.last_record[stale])));
    if (env.seen_releases != releases + 1 || env.seen_actions != actions)
      env.fail($sformatf("%s: %0d releases and %0d actions, expected one pass release", what,
                         env.seen_releases - releases, env.seen_actions - actions));
  endtask

  task automatic stale_every_entry();
    int s = ENTRY_SLOT;
    int releases;
    int actions;

    for (int p = 0; p < PARTITIONS; p++) begin
      env.queue_fill(p, s, DATA_ONES);
      filled();
      for (int lane = 0; lane < 2; lane++)
        foreach (ENTRY_SHIFTS[k])
          stale_entries_use(p, lane, ENTRY_SHIFTS[k]);

      // the last use, read alone
      releases = env.seen_releases;
      actions = env.seen_actions;
      for (int pair = 0; pair < 6; pair++)
        env.queue_codeword(2 * p + pair % 2, codeword(s, pair / 2, pair % 2, FLIP_NONE));
      settle();
      for (int lane = 0; lane < 2; lane++)
        if (env.last_record[2 * p + lane][14:12] !== 3'b000)
          env.fail($sformatf("last use of p%0d slot %0d: %s, expected valid", p, s,
                             env.record_text(env.last_record[2 * p + lane])));
      if (env.seen_releases != releases + 1 || env.seen_actions != actions)
        env.fail($sformatf("last use of p%0d slot %0d: %0d releases and %0d actions, expected one pass release", p,
                           s, env.seen_releases - releases, env.seen_actions - actions));
    end
  endtask

  task automatic expect_verdict(int c, int verdict, string what);
    if (env.last_record[c][11:10] !== 2'(verdict))
      env.fail($sformatf("%s: channel %0d verdict %0d, expected %0d", what, c, env.last_record[c][11:10], verdict));
  endtask

  // saturated counts against the check mask. half of every page is ER, masked at both
  // references, and the other half is C, checked, whose relocate threshold only a
  // saturated count can exceed
  localparam int MASKED_FLIPS [6] = '{1024, 1024, 1023, 1023, 0, 0};
  localparam int CHECKED_FLIPS [6] = '{100, 101, 100, 101, 1024, 1023};
  localparam int MASKED_VERDICTS [6] = '{2, 2, 0, 1, 2, 1};

  task automatic saturated_masked(int p);
    int actions;
    int releases;

    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_FEFE);
    for (int r = 0; r < 2; r++) begin
      set_threshold(r, 0, 0, 0);
      set_threshold(r, 3, 100, 1023);
    end
    config_settle();
    for (int s = 0; s < SLOTS; s++)
      env.queue_fill(p, s, DATA_HALVES);
    filled();

    // slot 0 on lane 0 and slot 1 on lane 1, pages 0 and 1, then clean reads of page 2 complete them
    for (int lane = 0; lane < 2; lane++)
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 6; i++) begin
          env.queue_exact_two(2 * p + lane, codeword(lane, i % 2, r), 0, MASKED_FLIPS[i], 3, CHECKED_FLIPS[i]);
          settle(4);
          expect_verdict(2 * p + lane, MASKED_VERDICTS[i],
                         $sformatf("%0d masked and %0d checked flips at reference %0d", MASKED_FLIPS[i],
                                   CHECKED_FLIPS[i], r));
        end
    actions = env.seen_actions;
    for (int lane = 0; lane < 2; lane++)
      for (int r = 0; r < 2; r++)
        env.queue_codeword(2 * p + lane, codeword(lane, 2, r, FLIP_NONE));
    settle();
    if (env.seen_actions != actions + 2)
      env.fail($sformatf("p%0d slots 0 and 1: %0d actions, expected 2", p, env.seen_actions - actions));

    // malformed codewords on slots 2 and 3 leave them as they were, so six clean reads pass
    actions = env.seen_actions;
    releases = env.seen_releases;
    for (int lane = 0; lane < 2; lane++)
      for (int r = 0; r < 2; r++) begin
        int page = (lane == r) ? 3 : 2 * lane;
        int length = (lane == r) ? CODEWORD_BEATS : CODEWORD_BEATS - 1 + 2 * lane;
        env.queue_exact_two(2 * p + lane, codeword(2 + lane, page, r, FLIP_EXACT, 0, length), 0, 1100, 3, 0);
        settle(4);
        if (env.last_record[2 * p + lane][12] !== 1'b1)
          env.fail($sformatf("channel %0d: malformed codeword without the length-error flag", 2 * p + lane));
        expect_verdict(2 * p + lane, 2,
                       $sformatf("malformed codeword with a saturated masked state at reference %0d", r));
      end
    env.queue_slot_reads(2 * p, 2, FLIP_NONE);
    env.queue_slot_reads(2 * p + 1, 3, FLIP_NONE);
    settle();
    if (env.seen_actions != actions || env.seen_releases != releases + 2)
      env.fail($sformatf("p%0d slots 2 and 3 after malformed codewords: %0d actions and %0d releases, expected 0 and 2",
                         p, env.seen_actions - actions, env.seen_releases - releases));

    // one valid codeword with a saturated masked state makes its slot relocate
    for (int lane = 0; lane < 2; lane++)
      for (int r = 0; r < 2; r++) begin
        int s = 4 + 2 * lane + r;
        actions = env.seen_actions;
        for (int pair = 0; pair < 6; pair++) begin
          int index = (lane == 0) ? 5 - pair : pair;
          if (index == 2 + r)
            env.queue_exact_two(2 * p + lane, codeword(s, index / 2, index % 2), 0, 1024, 3, 0);
          else
            env.queue_codeword(2 * p + lane, codeword(s, index / 2, index % 2, FLIP_NONE));
        end
        settle();
        if (env.seen_actions != actions + 1 || env.act_open_data !== {2'd2, 3'(p), 3'(s)})
          env.fail($sformatf("p%0d slot %0d: %0d actions, last %s, expected one relocate", p, s,
                             env.seen_actions - actions, env.entry_text(env.act_open_data)));
      end
  endtask

  task automatic test_hazards();
    env.watchdog_cycles = 320000;
    env.scramble_tags = 1'b1;

    for (int p = 0; p < PARTITIONS; p++)
      fill_beside_fetches(p, 5);

    // short packet keeps the old upper word 63
    env.queue_fill(1, 0);
    filled();
    env.queue_slot_reads(2, 0, FLIP_DENSITY, 5);
    settle();
    env.queue_fill(1, 0, DATA_RANDOM, PACKET_BEATS - 1);
    env.queue_fill(1, 1);
    filled();
    env.queue_slot_reads(2, 0, FLIP_NONE);
    env.queue_slot_reads(3, 1, FLIP_DENSITY, 6);
    settle();

    // long packet drops beat 192
    env.queue_fill(1, 2, DATA_RANDOM, PACKET_BEATS + 1);
    env.queue_fill(1, 3);
    filled();
    env.queue_slot_reads(3, 2, FLIP_NONE);
    env.queue_slot_reads(2, 3, FLIP_NONE);
    settle();

    // fill into a READY and then a VERIFYING slot
    env.queue_fill(2, 0);
    filled();
    env.queue_fill(2, 0);
    filled();
    for (int pair = 0; pair < 3; pair++)
      env.queue_codeword(4, codeword(0, pair / 2, pair % 2));
    settle();
    env.queue_fill(2, 0);
    filled();
    for (int pair = 3; pair < 6; pair++)
      env.queue_codeword(5, codeword(0, pair / 2, pair % 2));
    settle();
    reg_check(12'(ADDR_FILL_ERR + 8));
    reg_check(12'(ADDR_FILL_ERR + 4));

    // reads of slots that are FREE or FILLING
    env.queue_codeword(6, codeword(5, 0, 0, FLIP_DENSITY, 2));
    settle();
    env.queue_codeword(3, codeword(0, 1, 0, FLIP_DENSITY, 3));
    settle();
    env.queue_fill(3, 4);
    env.set_fill_gaps(1, 3);
    tick(100);
    env.queue_codeword(7, codeword(4, 2, 1));
    settle(30);
    env.queue_slot_reads(6, 4, FLIP_DENSITY, 4);
    settle();

    // repeated reads, then both lanes on one pair at once
    env.queue_fill(4, 0);
    filled();
    env.queue_codeword(8, codeword(0, 0, 0));
    env.queue_codeword(8, codeword(0, 0, 0, FLIP_DENSITY, 1));
    settle();
    env.queue_codeword(8, codeword(0, 1, 1, FLIP_DENSITY, 3));
    env.queue_codeword(9, codeword(0, 1, 1, FLIP_DENSITY, 3));
    env.copy_read_data(8, 9);
    settle();
    env.queue_codeword(9, codeword(0, 0, 1));
    env.queue_codeword(9, codeword(0, 1, 0));
    env.queue_codeword(8, codeword(0, 2, 0));
    env.queue_codeword(8, codeword(0, 2, 1));
    settle();

    // malformed codewords do not count toward the slot
    env.queue_fill(5, 0);
    filled();
    env.queue_codeword(10, codeword(0, 0, 0, FLIP_DENSITY, 1, CODEWORD_BEATS - 1));
    env.queue_codeword(10, codeword(0, 1, 0, FLIP_DENSITY, 1, CODEWORD_BEATS + 1));
    env.queue_codeword(11, codeword(0, 3, 0, FLIP_DENSITY, 1));
    env.queue_codeword(11, codeword(0, 3, 1, FLIP_NONE));
    env.queue_codeword(11, codeword(0, 2, 1, FLIP_DENSITY, 1, 1));
    settle();
    env.queue_slot_reads(10, 0, FLIP_NONE);
    settle();

    // short codewords on both lanes start a fetch every few cycles and crowd the fill out of the banks
    env.queue_fill(7, 0);
    filled();
    for (int i = 0; i < 400; i++) begin
      env.queue_codeword(14, codeword(0, $urandom_range(2), $urandom_range(1), FLIP_DENSITY, 2, $urandom_range(2, 1)));
      env.queue_codeword(15, codeword(0, $urandom_range(2), $urandom_range(1), FLIP_DENSITY, 2, $urandom_range(2, 1)));
    end
    for (int s = 1; s < 5; s++)
      env.queue_fill(7, s);
    filled();
    for (int s = 1; s < 5; s++)
      for (int page = 0; page < 3; page++)
        env.queue_codeword(14 + page % 2, codeword(s, page, s % 2, FLIP_DENSITY, 4));
    settle();

    // a verdict raises the worst verdict of its own slot only
    for (int p = 0; p < PARTITIONS; p++) begin
      env.queue_fill(p, 6);
      env.queue_fill(p, 7);
    end
    filled();
    for (int p = 0; p < PARTITIONS; p++) begin
      env.queue_codeword(2 * p, codeword(6, 0, 0, FLIP_DENSITY, 1));
      env.queue_slot_reads(2 * p + 1, 7, FLIP_NONE);
    end
    settle();
    for (int p = 0; p < PARTITIONS; p++)
      for (int pair = 1; pair < 6; pair++)
        env.queue_codeword(2 * p, codeword(6, pair / 2, pair % 2));
    settle();

    // a new fill clears the worst verdict and the fill-error flag of the previous use
    for (int p = 0; p < PARTITIONS; p++)
      env.queue_fill(p, 6);
    env.queue_fill(1, 0);
    filled();
    for (int p = 0; p < PARTITIONS; p++)
      env.queue_slot_reads(2 * p + p % 2, 6, FLIP_NONE);
    env.queue_slot_reads(2, 0, FLIP_DENSITY, 6);
    settle();

    // saturation and thresholds at their limits, on all-ones data (every cell ER)
    env.queue_fill(6, 0, DATA_ONES);
    env.queue_fill(6, 1);
    filled();
    set_threshold(0, 0, 1023, 1023);
    config_settle();
    run_exact(12, 0, 0, 0, 0, 1023);
    run_exact(12, 0, 0, 0, 0, 1024);
    env.queue_codeword(12, codeword(0, 1, 0, FLIP_ALL));
    settle(4);
    set_threshold(0, 0, 0, 1023);
    config_settle();
    run_exact(12, 0, 0, 0, 0, 0);
    run_exact(12, 0, 0, 0, 0, 1);
    set_threshold(0, 0, 100, 200);
    config_settle();
    run_exact(13, 0, 2, 0, 0, 100);
    run_exact(13, 0, 2, 0, 0, 101);
    run_exact(13, 0, 2, 0, 0, 200);
    run_exact(13, 0, 2, 0, 0, 201);
    set_threshold(0, 0, 500, 100);
    config_settle();
    run_exact(13, 0, 1, 0, 0, 150);

    // every state at its thresholds and one above, at both references
    for (int s = 0; s < STATES; s++) begin
      set_threshold(0, s, 50 + 60 * s, 900 - 60 * s);
      set_threshold(1, s, 10 + 30 * s, 40 + 30 * s);
    end
    config_settle();
    for (int s = 0; s < STATES; s++) begin
      run_exact(12, 1, 0, 0, s, 50 + 60 * s);
      run_exact(13, 1, 1, 0, s, 51 + 60 * s);
      run_exact(12, 1, 2, 0, s, 900 - 60 * s);
      run_exact(13, 1, 0, 0, s, 901 - 60 * s);
      run_exact(12, 1, 1, 1, s, 40 + 30 * s);
      run_exact(13, 1, 2, 1, s, 41 + 30 * s);
    end

    // check mask
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_F7FB);
    config_settle();
    run_exact(12, 1, 0, 0, 2, 900);
    run_exact(12, 1, 0, 1, 3, 900);
    run_exact(13, 1, 1, 0, 3, 900);
    run_exact(13, 1, 1, 1, 2, 900);
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_0000);
    config_settle();
    env.queue_codeword(12, codeword(1, 2, 0, FLIP_ALL));
    settle(4);
    env.queue_codeword(12, codeword(0, 2, 1, FLIP_ALL));
    settle(4);
    expect_verdict(12, 2, "every cell of an erased page flipped, no state checked");

    saturated_masked(0);
    lane_limits();
    for (int s = 0; s < SLOTS; s += 2)
      refill_in_flight(s, s + 1);

    // a short packet leaves the rest of the slot as it was
    env.queue_fill(0, 6);
    filled();
    env.queue_fill(0, 6, DATA_RANDOM, 100);
    filled();
    env.queue_slot_reads(0, 6, FLIP_NONE);
    settle();

    // one-beat packet into a READY slot of an idle partition
    env.queue_fill(0, 2);
    filled();
    tick(100);
    env.queue_fill(0, 2, DATA_RANDOM, 1);
    filled(100);
    reg_check(12'(ADDR_FILL_ERR));
    env.queue_slot_reads(1, 2, FLIP_NONE);
    settle();

    codeword_across_uses();
    stale_reads();
    stale_every_lane();
    stale_every_entry();

    check_registers();
    for (int f = 0; f < 5; f++)
      if (env.seen_flag[f] == 0)
        env.fail($sformatf("no record carried flag bit %0d", 12 + f));
    for (int lane = 0; lane < 2; lane++)
      for (int r = 0; r < 2; r++)
        if (env.seen_saturated_masked[lane][r] == 0)
          env.fail($sformatf("no lane %0d record at reference %0d had a saturated count in a masked state", lane, r));
  endtask

  // a core reset starting in pclk cycle edge_index of one apb access
  task automatic apb_sweep_case(bit write, int edge_index, realtime offset);
    apb_result_t result;
    apb_result_t after;
    logic [31:0] previous = thresh_word(291, 801);
    logic [31:0] written = thresh_word(77, 555);

    reg_write(thresh_addr(0, 0), previous);
    config_settle();
    fork
      apb_access(write, thresh_addr(0, 0), written, result);
      begin
        @(posedge pclk);
        repeat (edge_index) @(posedge pclk);
        #(offset);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    tick(48);

    if (!result.completed)
      env.fail($sformatf("apb access lost around a core reset at edge %0d", edge_index));
    else if (result.error && result.data !== '0)
      env.fail($sformatf("apb access with pslverr returned %h", result.data));
    else if (!write && !result.error && result.data !== previous)
      env.fail($sformatf("apb read around a core reset at edge %0d returned %h without pslverr, expected %h",
                         edge_index, result.data, previous));

    apb_access(1'b0, thresh_addr(0, 0), '0, after);
    if (after.error || after.data !== THRESH_RESET)
      env.fail($sformatf("after a core reset at edge %0d of an apb %s: THRESH %h pslverr %b", edge_index,
                         write ? "write" : "read", after.data, after.error));
    env.register_written(thresh_addr(0, 0), after.data);
    reg_check(12'(ADDR_ID));
    reg_check(thresh_addr(1, 2));
  endtask

  // a core reset that starts once a read has raised apb_pready, with a read or
  // write queued behind it, so that the second access starts in the reset
  task automatic apb_turnaround_case(bit write, realtime offset);
    apb_result_t first;
    apb_result_t second;
    apb_result_t after;
    logic [31:0] previous = thresh_word(291, 801);
    logic [31:0] written = thresh_word(77, 555);
    string       kind = write ? "write" : "read";

    reg_write(thresh_addr(0, 0), previous);
    config_settle();
    env.apb_requests.push_back({1'b0, thresh_addr(0, 0), 32'd0});
    env.apb_requests.push_back({write, thresh_addr(0, 0), written});
    fork
      begin
        apb_wait(first);
        apb_wait(second);
      end
      begin
        @(posedge apb_pready);
        #(offset);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    tick(48);

    if (!first.completed || (first.error ? first.data !== '0 : first.data !== previous))
      env.fail($sformatf("apb read with a core reset %0.1f ns after its apb_pready: completed %b pslverr %b data %h",
                         offset / 1ns, first.completed, first.error, first.data));
    if (!second.completed || !second.error || second.data !== '0)
      env.fail($sformatf("apb %s started in a core reset: completed %b pslverr %b data %h",
                         kind, second.completed, second.error, second.data));

    apb_access(1'b0, thresh_addr(0, 0), '0, after);
    if (after.error || after.data !== THRESH_RESET)
      env.fail($sformatf("after a core reset between two apb accesses: THRESH %h pslverr %b", after.data,
                         after.error));
    env.register_written(thresh_addr(0, 0), after.data);
  endtask

  // register reads beside the traffic
  // an access that meets a core reset may end with pslverr
  bit background_on;

  task automatic apb_background();
    apb_result_t result;
    logic [31:0] wanted;
    longint start;
    int index = 0;
    while (background_on) begin
      logic [11:0] address = (index % 2 == 0) ? 12'(ADDR_ID) : thresh_addr(1, 3);
      index++;
      start = env.cycle;
      void'(env.register_value(address, wanted));
      apb_access(1'b0, address, '0, result);
      if (!result.completed)
        continue;
      if (env.last_reset_cycle + 48 >= start) begin
        if (result.error ? result.data !== '0 : result.data !== wanted)
          env.fail($sformatf("apb read %h around a core reset: %h pslverr %b", address, result.data, result.error));
      end else if (result.error || result.data !== wanted)
        env.fail($sformatf("apb read %h: %h pslverr %b, expected %h", address, result.data, result.error, wanted));
    end
  endtask

  // after a core reset the apb side may still report it for a few cycles
  task automatic apb_first_access(logic [11:0] address, bit error_allowed);
    apb_result_t result;
    logic [31:0] wanted;
    void'(env.register_value(address, wanted));
    apb_access(1'b0, address, '0, result);
    if (!result.completed || (result.error ? !error_allowed || result.data !== '0 : result.data !== wanted))
      env.fail($sformatf("apb read %h in the first pclk cycle after a reset: completed %b pslverr %b data %h",
                         address, result.completed, result.error, result.data));
  endtask

  task automatic test_resets();
    int handshake;
    env.watchdog_cycles = 60000;
    env.engine_setup(8'hFF);
    env.fill_gap_max = 3;
    env.beat_gap_max = 2;
    env.codeword_gap_max = 10;
    env.rel_ready_percent = 80;
    set_threshold(1, 3, 33, 99);
    config_settle();

    // core reset alone, mid-traffic, with transfers waiting for the first cycle after it
    engine_run(1500 + $urandom_range(300));
    fork
      core_reset(40);
      begin
        tick(36);
        env.queue_fill(2, 6);
        env.plan[2][6] = 1;
        env.queue_codeword(0, codeword(3, 1, 0, FLIP_DENSITY, 4));
        env.queue_codeword(5, codeword(0, 0, 1, FLIP_DENSITY, 4));
        env.queue_codeword(15, codeword(7, 2, 0, FLIP_DENSITY, 4));
      end
    join
    tick(48);
    set_threshold(1, 3, 33, 99);
    engine_run(1500);

    // apb reset alone, mid-traffic, during a stream of reads
    background_on = 1'b1;
    fork
      apb_background();
      begin
        engine_run(300 + $urandom_range(100));
        apb_reset(4);
        engine_run(600);
        background_on = 1'b0;
      end
    join
    engine_drain();
    settle();
    check_registers();

    // both resets together, mid-traffic
    env.engine_setup(8'hFF);
    engine_run(1200);
    background_on = 1'b1;
    fork
      apb_background();
      begin
        engine_run(200 + $urandom_range(50));
        fork
          core_reset(40);
          apb_reset(4);
        join
        engine_run(800);
        background_on = 1'b0;
      end
    join
    engine_drain();
    settle();
    check_registers();

    // an apb access whose setup phase is in the first pclk cycle after each reset
    fork
      core_reset(40);
      begin
        @(posedge rst_n);
        apb_first_access(12'(ADDR_ID), 1'b1);
      end
    join
    tick(48);
    set_threshold(1, 3, 33, 99);
    fork
      apb_reset(4);
      begin
        @(posedge presetn);
        apb_first_access(thresh_addr(1, 3), 1'b0);
      end
    join
    tick(48);
    fork
      core_reset(40);
      apb_reset(4);
      begin
        @(posedge presetn);
        apb_first_access(12'(ADDR_ID), 1'b1);
      end
    join
    tick(48);

    // a core reset in each pclk cycle of an apb read and of an apb write
    reg_check(12'(ADDR_ID));
    handshake = apb_edges;
    for (int write = 0; write < 2; write++)
      for (int edge_index = 0; edge_index <= handshake + 1; edge_index++) begin
        apb_sweep_case(1'(write), edge_index, 1.7ns);
        apb_sweep_case(1'(write), edge_index, 6.9ns);
      end

    // a core reset between two back-to-back accesses
    for (int write = 0; write < 2; write++) begin
      apb_turnaround_case(1'(write), 0.4ns);
      apb_turnaround_case(1'(write), 3.3ns);
      apb_turnaround_case(1'(write), 6.6ns);
    end

    // a core reset that meets no slot event, with slots READY, VERIFYING and done
    env.act_ready_percent = 0;
    env.rel_ready_percent = 100;
    env.queue_fill(4, 0);
    env.queue_fill(4, 1);
    env.queue_fill(4, 2);
    filled();
    env.queue_slot_reads(8, 0, FLIP_DENSITY, 3);
    for (int pair = 0; pair < 3; pair++)
      env.queue_codeword(9, codeword(1, pair / 2, pair % 2));
    wait_inputs();
    tick(400);
    if (env.expected_entries[4].size() != 1)
      env.fail("p4 slot 0 did not complete before the quiet reset");
    core_reset(40);
    env.act_ready_percent = 100;
    tick(10);
    env.queue_codeword(8, codeword(2, 0, 0, FLIP_DENSITY, 4));
    settle();
    env.queue_fill(4, 1);
    env.queue_fill(4, 0);
    filled();
    env.queue_slot_reads(9, 1, FLIP_DENSITY, 5);
    env.queue_slot_reads(8, 0, FLIP_NONE);
    settle();
    check_registers();
  endtask

  task automatic test_apb();
    apb_result_t result;
    logic [11:0] unmapped [$] = '{12'h004, 12'h008, 12'h00C, 12'h014, 12'h01C, 12'h02C, 12'h030, 12'h03C,
                                  12'h060, 12'h0FC, 12'h140, 12'h180, 12'h200, 12'h7FC, 12'h800, 12'hFFC};
    env.watchdog_cycles = 90000;

    // reset values, with address bits 1:0 ignored
    check_registers();
    reg_check(12'h003);
    reg_check(12'h012);
    reg_check(12'h13D);

    // read and write
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_A5C3);
    reg_check(12'(ADDR_CHECK_MASK));
    reg_write(12'(ADDR_CHECK_MASK), 32'hFFFF_5A3C);
    reg_check(12'(ADDR_CHECK_MASK));
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < STATES; s++)
        set_threshold(r, s, 37 * (8 * r + s) + 5, 1000 - 41 * (8 * r + s));
    check_registers();
    for (int b = 0; b < 10; b++) begin
      set_threshold(1, 5, 1 << b, 1 << (9 - b));
      reg_check(thresh_addr(1, 5));
    end
    reg_write(thresh_addr(0, 2), 32'hFFFF_FFFF);
    reg_check(thresh_addr(0, 2));

    // back-to-back writes to one register, each served once and in order
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = thresh_addr(i % 2, 3 + i);
      for (int n = 0; n < 3; n++)
        env.apb_requests.push_back({1'b1, address, thresh_word(100 * n + i, 900 - 100 * n - i)});
      env.apb_requests.push_back({1'b0, address, 32'd0});
      env.apb_requests.push_back({1'b1, 12'(ADDR_CHECK_MASK), 32'(16'h1248 << i)});
      env.apb_requests.push_back({1'b0, 12'(ADDR_CHECK_MASK), 32'd0});
      for (int n = 0; n < 3; n++) begin
        apb_wait(result);
        env.apb_write_done(address, thresh_word(100 * n + i, 900 - 100 * n - i), result);
      end
      apb_wait(result);
      env.apb_read_done(address, result);
      apb_wait(result);
      env.apb_write_done(12'(ADDR_CHECK_MASK), 32'(16'h1248 << i), result);
      apb_wait(result);
      env.apb_read_done(12'(ADDR_CHECK_MASK), result);
    end
    check_registers();

    // ID ignores writes, unmapped addresses fail and change nothing
    reg_write(12'(ADDR_ID), 32'h1234_5678);
    reg_check(12'(ADDR_ID));
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_registers();

    // counters and write-clear
    set_threshold(0, 1, 10, 60);
    set_threshold(1, 1, 10, 60);
    config_settle();
    env.queue_fill(0, 0);
    env.queue_fill(3, 1);
    env.queue_fill(7, 2);
    filled();
    env.queue_fill(3, 1);
    filled();
    env.queue_slot_reads(0, 0, FLIP_DENSITY, 6);
    env.queue_slot_reads(7, 1, FLIP_DENSITY, 3);
    env.queue_slot_reads(14, 2, FLIP_DENSITY, 2);
    env.queue_codeword(15, codeword(6, 1, 1));
    settle();
    check_registers();
    reg_write(12'(ADDR_REC_COUNT), 32'hFFFF_FFFF);
    reg_write(12'(ADDR_ACT_COUNT), 32'h0);
    reg_write(12'(ADDR_REL_COUNT), 32'h1);
    reg_write(12'(ADDR_FILL_ERR + 12), 32'h5);
    check_registers();
    env.queue_fill(5, 5);
    filled();
    env.queue_slot_reads(11, 5, FLIP_DENSITY, 3);
    settle();
    check_registers();

    // fill-error counters of every partition, read twice and cleared one at a time
    for (int p = 0; p < PARTITIONS; p++)
      env.queue_fill(p, 4);
    filled();
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < PARTITIONS; p++)
        if (n <= p % 3)
          env.queue_fill(p, 4);
    filled();
    check_fill_errors();
    check_fill_errors();
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(12'(ADDR_FILL_ERR + 4 * ((p * 3) % 8)), 32'($urandom()));
      check_fill_errors();
    end

    // a new configuration reaches every partition
    for (int s = 0; s < STATES; s++) begin
      set_threshold(0, s, 3 + s, 30 + s);
      set_threshold(1, s, 100 + s, 400 - s);
    end
    reg_write(12'(ADDR_CHECK_MASK), 32'h0000_BD7E);
    config_settle();
    for (int p = 0; p < PARTITIONS; p++)
      env.queue_fill(p, 7);
    filled();
    for (int p = 0; p < PARTITIONS; p++) begin
      env.queue_codeword(2 * p, codeword(7, p % 3, 0, FLIP_DENSITY, 6));
      env.queue_codeword(2 * p + 1, codeword(7, (p + 1) % 3, 1, FLIP_DENSITY, 3));
    end
    settle();

    // accesses while the core is in reset
    fork
      core_reset(300);
      begin
        tick(8);
        apb_access(1'b0, 12'(ADDR_ID), '0, result);
        if (!result.completed || !result.error || result.data !== '0)
          env.fail($sformatf("apb read in core reset: completed %b pslverr %b data %h", result.completed,
                             result.error, result.data));
        apb_access(1'b1, thresh_addr(0, 4), thresh_word(9, 19), result);
        if (!result.completed || !result.error)
          env.fail($sformatf("apb write in core reset: completed %b pslverr %b", result.completed, result.error));
        apb_access(1'b0, 12'(ADDR_CHECK_MASK), '0, result);
        if (!result.completed || !result.error || result.data !== '0)
          env.fail($sformatf("apb read in core reset: completed %b pslverr %b data %h", result.completed,
                             result.error, result.data));
      end
    join
    tick(48);
    apb_access(1'b0, thresh_addr(0, 4), '0, result);
    if (result.error || (result.data !== THRESH_RESET && result.data !== thresh_word(9, 19)))
      env.fail($sformatf("THRESH after a write in core reset: %h", result.data));
    env.register_written(thresh_addr(0, 4), result.data);
    check_registers();

    // an apb reset inside a core reset, then reads while the core is still in reset
    fork
      core_reset(400);
      begin
        tick(8);
        apb_reset(4);
        tick(60);
        apb_access(1'b0, 12'(ADDR_ID), '0, result);
        if (!result.completed || !result.error || result.data !== '0)
          env.fail($sformatf("apb read in core reset after an apb reset: completed %b pslverr %b data %h",
                             result.completed, result.error, result.data));
        apb_access(1'b0, thresh_addr(1, 1), '0, result);
        if (!result.completed || !result.error || result.data !== '0)
          env.fail($sformatf("apb read in core reset after an apb reset: completed %b pslverr %b data %h",
                             result.completed, result.error, result.data));
      end
    join
    tick(48);
    apb_access(1'b0, thresh_addr(0, 4), '0, result);
    if (result.error || (result.data !== THRESH_RESET && result.data !== thresh_word(9, 19)))
      env.fail($sformatf("THRESH after a write in core reset: %h", result.data));
    env.register_written(thresh_addr(0, 4), result.data);
    check_registers();
  endtask

  // one-beat codewords on both lanes ask for macro 0 of every bank in about one
  // cycle of three, so packets of one beat, which write only macro 0, back up in
  // the sink until the top has no credit left for the partition
  bit fill_watch_on;
  int fill_transfers;
  int fill_held;
  int fill_first_hold;

  task automatic watch_fill();
    fill_transfers = 0;
    fill_held = 0;
    fill_first_hold = -1;
    while (fill_watch_on) begin
      tick();
      if (fill_tvalid && fill_tready === 1'b1) begin
        fill_transfers++;
      end else if (fill_tvalid) begin
        fill_held++;
        if (fill_first_hold < 0)
          fill_first_hold = fill_transfers;
      end
    end
  endtask

  task automatic send_watched();
    fill_watch_on = 1'b1;
    fork
      watch_fill();
    join_none
    wait_inputs();
    fill_watch_on = 1'b0;
    tick(2);
  endtask

  task automatic fill_backlog(int p, int round);
    int group = 3 + round % 3;
    int first = 36 + 3 * round;

    for (int i = 0; i < 40; i++)
      for (int lane = 0; lane < 2; lane++)
        env.queue_codeword(2 * p + lane, codeword(0, $urandom_range(2), $urandom_range(1), FLIP_DENSITY, 2, 1));
    tick(12);

    // slot 7 takes the packets that keep the queue deep, and words 0 to 2 of
    // slots 1 to 6 are written once each inside the backlog, so that a lost or
    // misplaced beat shows in the read-back. the phases move from round to round
    // because a fault in the queue hits beats at fixed places in the pattern
    for (int index = 0; index < 100; index++) begin
      int target = index - first;
      if (target >= 0 && target % 6 == 0 && target / 6 < 6)
        env.queue_fill(p, 1 + (target / 6 + round) % 6, DATA_RANDOM, 3);
      else
        env.queue_fill(p, 7, DATA_RANDOM, (index % group == group - 1) ? 2 : 1);
    end
    send_watched();
    $display("p%0d backlog %0d: %0d fill beats, fill_tready first low after %0d, %0d cycles held back", p, round,
             fill_transfers, fill_first_hold, fill_held);
    if (fill_first_hold >= 0 && fill_first_hold < FILL_CREDITS)
      env.fail($sformatf("p%0d: fill_tready fell after %0d beats into an empty sink", p, fill_first_hold));
    if (fill_held == 0)
      env.fail($sformatf("p%0d: %0d fill beats beside blocking lanes never ran out of credits", p, fill_transfers));
    settle();

    for (int s = 1; s < SLOTS; s++)
      env.queue_codeword(2 * p + s % 2, codeword(s, 0, s % 2, FLIP_DENSITY, 3, 12));
    settle();
  endtask

  // fill window edge under backlog. both lanes of partition p hold macro 0 with
  // one-beat codewords while one-beat packets into slot 7 back up in the sink,
  // and a one-beat packet into the FREE slot WINDOW_SLOT waits among them. every
  // pass starts from a core reset, so the passes repeat each other to the cycle
  localparam int WINDOW_SLOT = 3;
  localparam int WINDOW_AHEAD = 60;
  localparam int WINDOW_BEHIND = 40;

  // the top holds three beats besides the 16 credits, so with no credit left the
  // fill port takes beat n + 19 five cycles after beat n moves into its write
  // request. the next entry moves up at the edge at which the write is granted,
  // which is the edge at which the macro takes the word
  localparam int CREDIT_BEATS = FILL_CREDITS + 3;
  localparam int CREDIT_CYCLES = 5;

  // cycles count from the pass's first fill beat offered
  task automatic window_pass(int p, longint first_beat, bit either_state, output longint target_cycle,
                             output longint write_edge, output longint seen_first, output bit not_ready);
    longint base;

    core_reset(40);
    tick(48);
    env.fill_accept_log.delete();
    env.log_fill = 1'b1;
    for (int i = 0; i < 80; i++)
      env.queue_codeword(2 * p, codeword(0, 0, 0, FLIP_DENSITY, 2, 1));
    for (int i = 0; i < 16; i++)
      env.queue_codeword(2 * p + 1, codeword(0, 0, 1, FLIP_DENSITY, 2, 1));
    tick(12);

    base = env.cycle;
    for (int i = 0; i < WINDOW_AHEAD; i++)
      env.queue_fill(p, 7, DATA_RANDOM, 1);
    env.queue_fill(p, WINDOW_SLOT, DATA_RANDOM, 1);
    for (int i = 0; i < WINDOW_BEHIND; i++)
      env.queue_fill(p, 7, DATA_RANDOM, 1);
    if (first_beat >= 0) begin
      while (env.cycle < base + first_beat - 1)
        tick();
      env.either_state_next[2 * p + 1] = either_state;
      env.queue_codeword(2 * p + 1, codeword(WINDOW_SLOT, 0, 0, FLIP_DENSITY, 3, 4));
    end
    settle();
    env.log_fill = 1'b0;

    target_cycle = env.fill_accept_log[WINDOW_AHEAD] - base;
    write_edge = env.fill_accept_log[WINDOW_AHEAD + CREDIT_BEATS + 1] - longint'(CREDIT_CYCLES) - base;
    seen_first = env.codeword_first_cycle[2 * p + 1] - base;
    not_ready = env.last_record[2 * p + 1][13];
  endtask

  // a first beat at or before the write edge may see either state, and one after
  // it, more than 16 cycles after the last fill beat, must see READY
  task automatic fill_window_edge(int p);
    longint target_cycle;
    longint planned;
    longint write_edge;
    longint seen_first;
    bit     not_ready;
    string  outcome = "";

    window_pass(p, -1, 1'b0, target_cycle, planned, seen_first, not_ready);
    if (planned - 1 - target_cycle <= longint'(SLOT_GUARD))
      env.fail($sformatf("stimulus: slot %0d written %0d cycles after its last fill beat, inside the 16-cycle window",
                         WINDOW_SLOT, planned - target_cycle));

    for (longint offset = -1; offset <= 1; offset++) begin
      window_pass(p, planned + offset, offset <= 0, target_cycle, write_edge, seen_first, not_ready);
      if (write_edge != planned || seen_first != planned + offset)
        env.fail($sformatf("stimulus: pass %0d wrote at %0d and read at %0d, planned %0d and %0d", offset, write_edge,
                           seen_first, planned, planned + offset));
      else if (offset > 0 && not_ready)
        env.fail($sformatf("slot %0d not ready for a first beat one cycle after its write, %0d cycles after the fill",
                           WINDOW_SLOT, seen_first - target_cycle));
      if (not_ready)
        outcome = {outcome, $sformatf(", %0d: not ready", offset)};
      else
        outcome = {outcome, $sformatf(", %0d: READY", offset)};
    end
    $display("p%0d fill window: last beat of slot %0d at cycle %0d, written at edge %0d; first beat from that edge%s",
             p, WINDOW_SLOT, target_cycle, planned, outcome);
  endtask

  task automatic test_backlog();
    env.watchdog_cycles = 60000;
    for (int s = 1; s < SLOTS; s++)
      for (int p = 0; p < PARTITIONS; p++)
        env.queue_fill(p, s);
    filled();

    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      for (int round = 0; round < 4; round++)
        fill_backlog(p, round);

      // with every credit back, a whole packet into the idle partition runs at one beat per cycle
      env.queue_fill(p, 1);
      send_watched();
      if (fill_held != 0)
        env.fail($sformatf("p%0d: a packet after the backlog was held back for %0d cycles", p, fill_held));
      settle();
      env.queue_codeword(2 * p, codeword(1, 0, 0, FLIP_DENSITY, 3));
      env.queue_codeword(2 * p + 1, codeword(1, 1, 1, FLIP_DENSITY, 3));
      env.queue_codeword(2 * p, codeword(1, 2, 0, FLIP_DENSITY, 3));
      settle();
    end
    check_fill_errors();
    fill_window_edge(0);
    deepest_backlog(1);
  endtask

  // both lanes start one-beat codewords in the same cycle, from idle, into a sink
  // that stays backed up at its steady depth. this fills the macro 0 queue to the
  // highest occupancy that the credit loop allows (Specification, "Throughput")
  task automatic deepest_backlog(int p);
    core_reset(40);
    tick(48);
    for (int i = 0; i < 40; i++)
      for (int lane = 0; lane < 2; lane++)
        env.queue_codeword(2 * p + lane, codeword(0, $urandom_range(2), $urandom_range(1), FLIP_DENSITY, 2, 1));
    tick(12);
    for (int i = 0; i < 300; i++)
      env.queue_fill(p, 7, DATA_RANDOM, 1);
    while (env.expected_records[2 * p].size() != 0 || env.expected_records[2 * p + 1].size() != 0)
      tick();

    for (int i = 0; i < 40; i++)
      for (int lane = 0; lane < 2; lane++)
        env.queue_codeword(2 * p + lane, codeword(0, $urandom_range(2), $urandom_range(1), FLIP_DENSITY, 2, 1));
    settle();
    check_fill_errors();
  endtask

  // vector cases
  logic [159:0] case_ops [0:65535];
  logic [159:0] case_expected [0:8191];
  // the case folders, from the project root; +cases=DIR names another
  string        case_root = "tests/cases/";

  initial begin
    if ($value$plusargs("cases=%s", case_root) && case_root.substr(case_root.len() - 1, case_root.len() - 1) != "/")
      case_root = {case_root, "/"};
  end

  task automatic run_case(string name);
    int index = 0;
    int items;
    bit done = 1'b0;

    foreach (case_ops[i])
      case_ops[i] = '1;
    foreach (case_expected[i])
      case_expected[i] = '1;
    $readmemh({case_root, name, "/ops.memh"}, case_ops);
    $readmemh({case_root, name, "/expected.memh"}, case_expected);
    if (case_ops[0][159:156] == 4'hF || case_expected[0][159:156] == 4'hF) begin
      env.fail($sformatf("case %s: files missing or empty", name));
      return;
    end

    fork
      core_reset(40);
      apb_reset(4);
    join
    tick(48);
    items = env.load_expected(case_expected);
    env.case_active = 1'b1;

    // one segment per barrier, with its apb writes first
    while (!done && index < 65536) begin
      int first = index;
      int opcode;
      do begin
        opcode = int'(case_ops[index][159:156]);
        index++;
      end while (opcode != 0 && opcode != 4 && index < 65536);
      if (opcode == 0 || index >= 65536)
        done = 1'b1;
      for (int i = first; i < index; i++)
        if (case_ops[i][159:156] == 4'd1)
          reg_write(case_ops[i][43:32], case_ops[i][31:0]);
        else if (case_ops[i][159:156] != 4'd2 && case_ops[i][159:156] != 4'd3 && case_ops[i][159:156] != 4'd4
                 && case_ops[i][159:156] != 4'd0)
          env.fail($sformatf("case %s: op %0d has opcode %0d", name, i, case_ops[i][159:156]));
      config_settle();
      for (int i = first; i < index; i++)
        if (case_ops[i][159:156] == 4'd2 || case_ops[i][159:156] == 4'd3)
          env.case_beat(case_ops[i]);
      settle(64);
    end

    env.case_leftovers(name);
    env.case_active = 1'b0;
    $display("case %s: %0d expected items, %0d ops", name, items, index);
  endtask

  task automatic test_vectors();
    env.watchdog_cycles = 90000;
    run_case("basic");
    run_case("limits");
    run_case("hazards");
  endtask

  // run selection
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", env.test_name))
      env.test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_up();

    case (env.test_name)
      "workload": test_workload(1'b0);
      "partial": test_workload(1'b1);
      "idle": test_idle();
      "latency": test_latency();
      "random": test_random();
      "hazards": test_hazards();
      "resets": test_resets();
      "gated": test_gated();
      "actstall": test_actstall();
      "apb": test_apb();
      "vectors": test_vectors();
      "backlog": test_backlog();
      default: env.fail($sformatf("no run named %s", env.test_name));
    endcase

    settle();
    tick(50);
    if (!env.outputs_done())
      env.fail($sformatf("outputs still expected at the end:%s", env.outstanding()));
    $display("checked %0d records, %0d actions, %0d releases", env.seen_verdict[0] + env.seen_verdict[1]
             + env.seen_verdict[2] + env.seen_verdict[3], env.seen_actions, env.seen_releases);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", env.errors, env.test_name);
    $finish;
  end

endmodule
