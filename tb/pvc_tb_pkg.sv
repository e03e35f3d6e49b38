`timescale 1ns/1ps

package pvc_tb_pkg;

  localparam int CHANNELS = 16;
  localparam int PARTITIONS = 8;
  localparam int SLOTS = 8;
  localparam int PAGES = 3;
  localparam int WORDS = 64;
  localparam int STATES = 8;
  localparam int CODEWORD_BEATS = 256;
  localparam int PACKET_BEATS = 192;
  localparam int SLOT_BEATS = 6 * CODEWORD_BEATS;
  localparam int COUNT_MAX = 1023;
  localparam int FILL_ERR_MAX = 65535;
  localparam int FILL_CREDITS = 16;
  localparam longint UNCONTENDED_LATENCY = 13;

  // read-return buffer of each lane, in beats
  localparam int RB_DEPTH = 24;

  // a codeword that starts this close to its slot's fill end may see either state
  localparam int SLOT_GUARD = 16;

  // rst_n is first sampled low at edge 1 of a core reset. the top's internal reset
  // is asserted at edge 2 and each partition's at edge 4, so fill_tready is 0 from
  // the sample at edge 3 and rd_ready from the one at edge 5
  localparam int TOP_READY_LOW_EDGE = 3;
  localparam int PART_READY_LOW_EDGE = 5;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CHECK_MASK = 'h010;
  localparam int ADDR_REC_COUNT = 'h020;
  localparam int ADDR_ACT_COUNT = 'h024;
  localparam int ADDR_REL_COUNT = 'h028;
  localparam int ADDR_FILL_ERR = 'h040;
  localparam int ADDR_THRESH = 'h100;

  localparam logic [31:0] ID_VALUE = 32'h5056_4300;
  localparam logic [31:0] CHECK_MASK_RESET = 32'h0000_FFFF;
  localparam logic [31:0] THRESH_RESET = 32'h0100_0040;

  // slot states, with DONE for a VERIFYING slot whose entry is queued
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int READY = 2;
  localparam int VERIFYING = 3;
  localparam int DONE = 4;

  // read flip patterns
  localparam int FLIP_NONE = 0;
  localparam int FLIP_DENSITY = 1;
  localparam int FLIP_EXACT = 2;
  localparam int FLIP_ALL = 3;
  localparam int FLIP_BEAT0 = 4;

  // fill data patterns
  localparam int DATA_RANDOM = 0;
  localparam int DATA_ONES = 1;
  localparam int DATA_ZEROS = 2;
  localparam int DATA_HALVES = 3;

  typedef struct packed {
    logic [15:0] gap;
    logic [2:0]  slot;
    logic [1:0]  page;
    logic        reference;
    logic        last;
    logic [31:0] data;
  } read_beat_t;

  typedef struct packed {
    logic [15:0]  gap;
    logic [2:0]   dest;
    logic [2:0]   user;
    logic         last;
    logic [127:0] data;
  } fill_beat_t;

  typedef struct packed {
    logic [127:0] value;
    logic [127:0] mask;
    longint       last_cycle;
    int           group;
    bit           saturated_masked;
  } expected_record_t;

  typedef struct packed {
    logic [7:0] data;
    longint     done_cycle;
  } expected_entry_t;

  typedef struct packed {
    logic [2:0]  slot;
    logic [1:0]  page;
    logic        reference;
    logic [3:0]  flip_mode;
    logic [7:0]  flip_arg;
    logic [15:0] length;
    logic [15:0] gap;
  } codeword_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic        error;
    logic        completed;
  } apb_result_t;

  // written bits of a cell, ordered L M U, to Vt state
  function automatic int state_of(bit lower, bit middle, bit upper);
    case ({lower, middle, upper})
      3'b111: return 0;
      3'b011: return 1;
      3'b001: return 2;
      3'b000: return 3;
      3'b010: return 4;
      3'b110: return 5;
      3'b100: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic logic [31:0] state_mask(int state, logic [31:0] lower, logic [31:0] middle,
                                             logic [31:0] upper);
    case (state)
      0: return lower & middle & upper;
      1: return ~lower & middle & upper;
      2: return ~lower & ~middle & upper;
      3: return ~lower & ~middle & ~upper;
      4: return ~lower & middle & ~upper;
      5: return lower & middle & ~upper;
      6: return lower & ~middle & ~upper;
      default: return lower & ~middle & upper;
    endcase
  endfunction

  function automatic logic [11:0] thresh_addr(int reference, int state);
    return 12'(ADDR_THRESH + 32 * reference + 4 * state);
  endfunction

  function automatic logic [31:0] thresh_word(int reprogram, int relocate);
    return {6'd0, 10'(relocate), 6'd0, 10'(reprogram)};
  endfunction

  function automatic codeword_t codeword(int slot, int page, int reference, int flip_mode = FLIP_NONE,
                                         int flip_arg = 0, int length = CODEWORD_BEATS, int gap = 0);
    codeword_t request;
    request.slot = 3'(slot);
    request.page = 2'(page);
    request.reference = 1'(reference);
    request.flip_mode = 4'(flip_mode);
    request.flip_arg = 8'(flip_arg);
    request.length = 16'(length);
    request.gap = 16'(gap);
    return request;
  endfunction

  // scoreboard, port monitors, checkers and stimulus queues of the testbench
  class pvc_tb_env;

    string  test_name;
    int     errors;
    longint cycle;
    longint watchdog_cycles = 100000;

    // core reset tracking
    bit     started;
    int     reset_edges;
    int     up_edges;
    int     last_reset_edges;
    longint last_reset_cycle = -100;
    int     core_resets;
    bit     reset_fault_noted;
    bit     unknown_noted;

    // stimulus and sinks
    read_beat_t rd_queue [CHANNELS][$];
    int         rd_idle [CHANNELS];
    fill_beat_t fill_queue [$];
    int         fill_idle;
    int         rec_ready_percent = 100;
    int         rec_credits = -1;
    int         act_ready_percent = 100;
    int         rel_ready_percent = 100;
    bit         scramble_tags;
    int         exact_flips [STATES];

    // values to drive after this edge
    logic [15:0]  drive_rd_valid;
    logic [511:0] drive_rd_data;
    logic [47:0]  drive_rd_slot;
    logic [31:0]  drive_rd_page;
    logic [15:0]  drive_rd_ref;
    logic [15:0]  drive_rd_last;
    logic         drive_fill_tvalid;
    logic [127:0] drive_fill_tdata;
    logic [2:0]   drive_fill_tdest;
    logic [2:0]   drive_fill_tuser;
    logic         drive_fill_tlast;
    logic         drive_rec_tready;
    logic         drive_act_ready;
    logic         drive_rel_ready;

    // written data of every slot
    bit [127:0] mem [PARTITIONS][SLOTS][PAGES][WORDS];
    bit         known [PARTITIONS][SLOTS][PAGES][WORDS];

    // slot table
    int       slot_state [PARTITIONS][SLOTS];
    int       slot_use [PARTITIONS][SLOTS];
    bit [5:0] slot_pairs [PARTITIONS][SLOTS];
    int       slot_worst [PARTITIONS][SLOTS];
    bit       slot_fill_error [PARTITIONS][SLOTS];
    longint   slot_fill_end [PARTITIONS][SLOTS];

    // register file
    bit [9:0]  reprogram_threshold [2][STATES];
    bit [9:0]  relocate_threshold [2][STATES];
    bit [15:0] check_mask;
    bit [31:0] rec_sent;
    bit [31:0] act_sent;
    bit [31:0] rel_sent;
    int        fill_errors [PARTITIONS];

    // codewords in flight
    bit     codeword_open [CHANNELS];
    int     codeword_slot [CHANNELS];
    int     codeword_page [CHANNELS];
    int     codeword_reference [CHANNELS];
    int     codeword_beats [CHANNELS];
    bit     codeword_first_ok [CHANNELS];
    int     codeword_use [CHANNELS];
    int     codeword_count [CHANNELS][STATES];
    int     codeword_ones_to_zero [CHANNELS];
    int     codeword_zeros_to_one [CHANNELS];
    bit     codeword_data_free [CHANNELS];
    bit     codeword_flag_free [CHANNELS];
    longint codeword_first_cycle [CHANNELS];
    int     codeword_tie [CHANNELS];
    longint codeword_last_cycle [CHANNELS];
    longint codeword_first_log [CHANNELS][$];
    longint codeword_last_log [CHANNELS][$];
    bit     log_codewords;

    // reads of a completed slot that the test holds until the slot is filled again.
    // the model takes the slot as complete from the sixth pair's last beat, and slot
    // not ready is their only outcome once the new use has started
    bit     late_reads [CHANNELS];

    // the next codeword of a channel may see its slot in either state
    bit     either_state_next [CHANNELS];
    bit     codeword_either_state [CHANNELS];

    // fill packets in flight
    bit     fill_open [PARTITIONS];
    bit     log_fill;
    longint fill_accept_log [$];
    int     fill_slot [PARTITIONS];
    int     fill_beats [PARTITIONS];

    // expected outputs
    expected_record_t expected_records [CHANNELS][$];
    expected_entry_t  expected_entries [PARTITIONS][$];
    int               tie_next;
    int               tie_ones [64];
    int               tie_seen [64];
    int               tie_wanted [64];
    int               records_pushed [CHANNELS];
    int               records_received [CHANNELS];
    logic [127:0]     last_record [CHANNELS];

    // records of both lanes that end on one edge leave lane 0 first
    bit lane_order_check;
    int lane0_sequence [PARTITIONS][$];
    int lane1_sequence [PARTITIONS][$];

    // output handshakes
    bit           rec_stalled;
    logic [127:0] rec_stalled_data;
    bit           rec_waiting;
    bit           act_stalled;
    logic [7:0]   act_stalled_data;
    bit           rel_stalled;
    logic [7:0]   rel_stalled_data;
    bit           act_open;
    logic [7:0]   act_open_data;
    bit           release_due;
    bit           latency_on;
    longint       latency_max;
    bit           latency_gapless;
    longint       gapless_latency_min;
    longint       gapless_latency_max;
    int           latency_count;

    // seen at the outputs
    int seen_flag [5];
    int seen_verdict [4];
    int seen_saturated_masked [2][2];
    int seen_actions;
    int seen_releases;

    // vector cases
    logic [127:0] case_records [CHANNELS][$];
    logic [8:0]   case_entries [PARTITIONS][$];
    bit           case_active;
    bit           case_action_seen;

    // full-load window
    bit [15:0] window_lanes;
    bit        window_fill;
    bit        window_armed;
    bit        window_on;
    bit        window_done;
    longint    window_start_cycle;
    longint    window_end_cycle;
    realtime   window_start_time;
    realtime   window_end_time;
    int        same_bank_beats;
    bit [15:0] window_stall_noted;
    bit        window_fill_noted;

    // traffic engine
    int        plan [PARTITIONS][SLOTS];
    codeword_t pending [PARTITIONS][$];
    bit [7:0]  engine_parts;
    bit [7:0]  engine_slots [PARTITIONS];
    int        noise_per_mille;
    bit        engine_fill_on;
    int        fill_gap_max;
    int        beat_gap_max;
    int        codeword_gap_max;
    int        density_bias;

    // apb requests and results, in order
    apb_request_t apb_requests [$];
    apb_result_t  apb_results [$];

    function new();
      for (int c = 0; c < CHANNELS; c++)
        codeword_tie[c] = -1;
      clear_registers();
      drive_rd_valid = '0;
      drive_rd_data = '0;
      drive_rd_slot = '0;
      drive_rd_page = '0;
      drive_rd_ref = '0;
      drive_rd_last = '0;
      drive_fill_tvalid = 1'b0;
      drive_fill_tdata = '0;
      drive_fill_tdest = '0;
      drive_fill_tuser = '0;
      drive_fill_tlast = 1'b0;
      drive_rec_tready = 1'b0;
      drive_act_ready = 1'b0;
      drive_rel_ready = 1'b0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 25) begin
        $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        $finish;
      end
    endfunction

    function bit draw(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function string record_text(logic [127:0] r);
      string text;
      text = $sformatf("p%0d lane%0d slot%0d page%0d ref%0d verdict%0d len%0d nr%0d rep%0d sat%0d ferr%0d counts",
                       r[2:0], r[3], r[6:4], r[8:7], r[9], r[11:10], r[12], r[13], r[14], r[15], r[16]);
      for (int s = 0; s < STATES; s++)
        text = {text, $sformatf(" %0d", r[17 + 10 * s +: 10])};
      text = {text, $sformatf(" 1to0 %0d 0to1 %0d top %0d", r[110:97], r[124:111], r[127:125])};
      return text;
    endfunction

    function string entry_text(logic [7:0] data);
      return $sformatf("verdict %0d p%0d slot %0d", data[7:6], data[5:3], data[2:0]);
    endfunction

    function string entries_pending(int p);
      string text = "";
      for (int i = 0; i < expected_entries[p].size(); i++)
        text = {text, " [", entry_text(expected_entries[p][i].data), "]"};
      return text;
    endfunction

    function string outstanding();
      string text = "";
      for (int c = 0; c < CHANNELS; c++) begin
        if (rd_queue[c].size() != 0)
          text = {text, $sformatf(" ch%0d: %0d beats unsent", c, rd_queue[c].size())};
        if (expected_records[c].size() != 0)
          text = {text, $sformatf(" ch%0d: %0d records missing, next %s", c, expected_records[c].size(),
                                  record_text(expected_records[c][0].value))};
      end
      if (fill_queue.size() != 0)
        text = {text, $sformatf(" fill: %0d beats unsent", fill_queue.size())};
      for (int p = 0; p < PARTITIONS; p++)
        if (expected_entries[p].size() != 0)
          text = {text, $sformatf(" p%0d entries missing:%s", p, entries_pending(p))};
      return text;
    endfunction

    // scoreboard reset
    function void clear_registers();
      for (int r = 0; r < 2; r++)
        for (int s = 0; s < STATES; s++) begin
          reprogram_threshold[r][s] = THRESH_RESET[9:0];
          relocate_threshold[r][s] = THRESH_RESET[25:16];
        end
      check_mask = CHECK_MASK_RESET[15:0];
      rec_sent = 0;
      act_sent = 0;
      rel_sent = 0;
      for (int p = 0; p < PARTITIONS; p++)
        fill_errors[p] = 0;
    endfunction

    function void forget_slot(int p, int s);
      for (int page = 0; page < PAGES; page++)
        for (int w = 0; w < WORDS; w++)
          known[p][s][page][w] = 1'b0;
    endfunction

    // beats accepted just before the internal reset may be dropped, and their slots are taken as unknown
    function void flush_core();
      core_resets++;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if ((fill_open[p] && fill_slot[p] == s) || cycle - slot_fill_end[p][s] < 40)
            forget_slot(p, s);
          slot_state[p][s] = FREE;
          slot_use[p][s] = 0;
          slot_pairs[p][s] = '0;
          slot_worst[p][s] = 0;
          slot_fill_error[p][s] = 1'b0;
          slot_fill_end[p][s] = -1000;
          plan[p][s] = 0;
        end
        fill_open[p] = 1'b0;
        expected_entries[p].delete();
        case_entries[p].delete();
        lane0_sequence[p].delete();
        lane1_sequence[p].delete();
        pending[p].delete();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        codeword_open[c] = 1'b0;
        codeword_tie[c] = -1;
        expected_records[c].delete();
        case_records[c].delete();
        records_pushed[c] = 0;
        records_received[c] = 0;
        codeword_last_cycle[c] = -1;
        rd_queue[c].delete();
      end
      fill_queue.delete();
      clear_registers();
      rec_stalled = 1'b0;
      rec_waiting = 1'b0;
      act_stalled = 1'b0;
      rel_stalled = 1'b0;
      act_open = 1'b0;
      release_due = 1'b0;
      case_action_seen = 1'b0;
    endfunction

    // verdict rule
    function int verdict_of(int reference, int counts [STATES]);
      bit reprogram = 1'b0;
      bit relocate = 1'b0;
      for (int s = 0; s < STATES; s++) begin
        // a saturated count relocates whatever the check mask
        if (counts[s] > COUNT_MAX)
          relocate = 1'b1;
        if (check_mask[8 * reference + s]) begin
          if (counts[s] > int'(relocate_threshold[reference][s]))
            relocate = 1'b1;
          if (counts[s] > int'(reprogram_threshold[reference][s]))
            reprogram = 1'b1;
        end
      end
      return relocate ? 2 : (reprogram ? 1 : 0);
    endfunction

    function bit saturated_masked(int reference, int counts [STATES]);
      for (int s = 0; s < STATES; s++)
        if (counts[s] > COUNT_MAX && !check_mask[8 * reference + s])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit slot_usable(int p, int s);
      return slot_state[p][s] == READY || slot_state[p][s] == VERIFYING;
    endfunction

    // read beat monitor
    function void read_beat(int c, logic [31:0] data, int slot, int page, int reference, bit last);
      int p = c / 2;
      if (!codeword_open[c]) begin
        codeword_open[c] = 1'b1;
        codeword_slot[c] = slot;
        codeword_page[c] = page;
        codeword_reference[c] = reference;
        codeword_beats[c] = 0;
        for (int s = 0; s < STATES; s++)
          codeword_count[c][s] = 0;
        codeword_ones_to_zero[c] = 0;
        codeword_zeros_to_one[c] = 0;
        codeword_data_free[c] = 1'b0;
        codeword_flag_free[c] = 1'b0;
        codeword_first_ok[c] = slot_usable(p, slot);
        codeword_use[c] = slot_use[p][slot];
        codeword_first_cycle[c] = cycle;
        codeword_either_state[c] = either_state_next[c];
        codeword_data_free[c] = either_state_next[c];
        either_state_next[c] = 1'b0;
        if (slot_state[p][slot] == READY && cycle - slot_fill_end[p][slot] <= longint'(SLOT_GUARD))
          fail($sformatf("stimulus: channel %0d starts a codeword %0d cycles after the fill of p%0d slot %0d",
                         c, cycle - slot_fill_end[p][slot], p, slot));
        if (slot_state[p][slot] == DONE && !late_reads[c])
          fail($sformatf("stimulus: channel %0d reads p%0d slot %0d before its release", c, p, slot));
        if (log_codewords)
          codeword_first_log[c].push_back(cycle);
      end
      if (codeword_beats[c] < CODEWORD_BEATS) begin
        int s = codeword_slot[c];
        int w = codeword_beats[c] / 4;
        int part = codeword_beats[c] % 4;
        int read_page = (codeword_page[c] == 3) ? 2 : codeword_page[c];
        logic [31:0] lower = mem[p][s][0][w][32 * part +: 32];
        logic [31:0] middle = mem[p][s][1][w][32 * part +: 32];
        logic [31:0] upper = mem[p][s][2][w][32 * part +: 32];
        logic [31:0] written = (read_page == 0) ? lower : ((read_page == 1) ? middle : upper);
        logic [31:0] flips = data ^ written;
        if (!known[p][s][0][w] || !known[p][s][1][w] || !known[p][s][2][w])
          codeword_data_free[c] = 1'b1;
        for (int state = 0; state < STATES; state++)
          codeword_count[c][state] += $countones(flips & state_mask(state, lower, middle, upper));
        codeword_ones_to_zero[c] += $countones(flips & written);
        codeword_zeros_to_one[c] += $countones(flips & ~written);
      end
      codeword_beats[c]++;
      if (last)
        finish_codeword(c);
    endfunction

    function void finish_codeword(int c);
      int p = c / 2;
      int s = codeword_slot[c];
      int page = codeword_page[c];
      int reference = codeword_reference[c];
      int pair = 2 * page + reference;
      int other = c ^ 1;
      int counts [STATES];
      bit saturated = 1'b0;
      bit malformed = codeword_beats[c] != CODEWORD_BEATS || page == 3;
      bit not_ready;
      bit pair_done;
      bit repeated;
      bit valid;
      int verdict;
      int group = -1;
      expected_record_t e;

      if (slot_state[p][s] == DONE && !late_reads[c])
        fail($sformatf("stimulus: channel %0d ends a codeword on p%0d slot %0d after its completion", c, p, s));
      not_ready = !(codeword_first_ok[c] && slot_usable(p, s) && slot_use[p][s] == codeword_use[c]);
      pair_done = page != 3 && slot_pairs[p][s][pair];
      repeated = !not_ready && pair_done;
      valid = !malformed && !not_ready && !pair_done;
      for (int state = 0; state < STATES; state++) begin
        counts[state] = codeword_count[c][state];
        if (counts[state] > COUNT_MAX)
          saturated = 1'b1;
      end
      verdict = verdict_of(reference, counts);

      // either lane may set a pair that both read at once
      if (codeword_tie[c] >= 0) begin
        group = codeword_tie[c];
        codeword_tie[c] = -1;

        // a partner that ends in a later use of the slot never had the pair, so neither record is a repeat
        if (not_ready)
          tie_wanted[group] = 0;
      end else if (valid && codeword_open[other] && codeword_slot[other] == s && codeword_page[other] == page
                   && codeword_reference[other] == reference && codeword_first_ok[other] && codeword_use[other] == codeword_use[c]) begin
        group = tie_next;
        tie_next = (tie_next + 1) % 64;
        tie_ones[group] = 0;
        tie_seen[group] = 0;
        tie_wanted[group] = 1;
        codeword_tie[other] = group;
      end

      e.value = '0;
      e.value[2:0] = 3'(p);
      e.value[3] = 1'(c % 2);
      e.value[6:4] = 3'(s);
      e.value[8:7] = 2'(page);
      e.value[9] = 1'(reference);
      e.value[11:10] = 2'(verdict);
      e.value[12] = malformed;
      e.value[13] = not_ready;
      e.value[14] = repeated;
      e.value[15] = saturated;
      e.value[16] = slot_fill_error[p][s];
      for (int state = 0; state < STATES; state++)
        e.value[17 + 10 * state +: 10] = (counts[state] > COUNT_MAX) ? 10'(COUNT_MAX) : 10'(counts[state]);
      e.value[110:97] = 14'(codeword_ones_to_zero[c]);
      e.value[124:111] = 14'(codeword_zeros_to_one[c]);
      e.mask = '1;
      if (codeword_data_free[c]) begin
        e.mask[11:10] = '0;
        e.mask[15] = 1'b0;
        e.mask[124:17] = '0;
      end
      if (codeword_flag_free[c])
        e.mask[16] = 1'b0;
      if (codeword_either_state[c])
        e.mask[13] = 1'b0;
      if ((group >= 0 && !not_ready) || page == 3)
        e.mask[14] = 1'b0;
      e.last_cycle = cycle;
      e.group = group;
      e.saturated_masked = !codeword_data_free[c] && saturated_masked(reference, counts);
      expected_records[c].push_back(e);
      records_pushed[c]++;
      codeword_last_cycle[c] = cycle;
      if (lane_order_check && codeword_last_cycle[other] == cycle) begin
        lane0_sequence[p].push_back(records_pushed[2 * p] - 1);
        lane1_sequence[p].push_back(records_pushed[2 * p + 1] - 1);
      end
      if (log_codewords)
        codeword_last_log[c].push_back(cycle);

      if (valid) begin
        slot_pairs[p][s][pair] = 1'b1;
        if (verdict > slot_worst[p][s])
          slot_worst[p][s] = verdict;
        slot_state[p][s] = VERIFYING;
        if (slot_pairs[p][s] == 6'h3F) begin
          expected_entry_t entry;
          int slot_verdict = slot_fill_error[p][s] ? 2 : slot_worst[p][s];
          entry.data = {2'(slot_verdict), 3'(p), 3'(s)};
          entry.done_cycle = cycle;
          expected_entries[p].push_back(entry);
          slot_state[p][s] = DONE;
        end
      end
      codeword_open[c] = 1'b0;
    endfunction

    // fill beat monitor
    function void fill_beat(logic [127:0] data, int p, int slot, bit last);
      int s;
      int index;
      if (!fill_open[p]) begin
        fill_open[p] = 1'b1;
        fill_slot[p] = slot;
        fill_beats[p] = 0;
        s = slot;
        case (slot_state[p][s])
          FREE: begin
            slot_state[p][s] = FILLING;
            slot_use[p][s]++;
            slot_pairs[p][s] = '0;
            slot_worst[p][s] = 0;
            slot_fill_error[p][s] = 1'b0;
          end
          READY, VERIFYING: begin
            slot_fill_error[p][s] = 1'b1;
            if (fill_errors[p] < FILL_ERR_MAX)
              fill_errors[p]++;
            for (int lane = 0; lane < 2; lane++)
              if (codeword_open[2 * p + lane] && codeword_slot[2 * p + lane] == s)
                codeword_flag_free[2 * p + lane] = 1'b1;
          end
          default:
            fail($sformatf("stimulus: fill packet into p%0d slot %0d in state %0d", p, s, slot_state[p][s]));
        endcase
      end
      s = fill_slot[p];
      index = fill_beats[p];
      if (index < PACKET_BEATS) begin
        mem[p][s][index / WORDS][index % WORDS] = data;
        known[p][s][index / WORDS][index % WORDS] = 1'b1;
      end
      for (int lane = 0; lane < 2; lane++)
        if (codeword_open[2 * p + lane] && codeword_slot[2 * p + lane] == s)
          codeword_data_free[2 * p + lane] = 1'b1;
      if (window_on && index < PACKET_BEATS)
        if (codeword_open[2 * p] && codeword_open[2 * p + 1] && codeword_page[2 * p] == index / WORDS
            && codeword_page[2 * p + 1] == index / WORDS)
          same_bank_beats++;
      fill_beats[p]++;
      if (last) begin
        if (slot_state[p][s] == FILLING)
          slot_state[p][s] = READY;
        if (fill_beats[p] != PACKET_BEATS)
          slot_fill_error[p][s] = 1'b1;
        slot_fill_end[p][s] = cycle;
        fill_open[p] = 1'b0;
      end
    endfunction

    // record checker
    function void record_first_valid(logic [127:0] r);
      int c = 2 * int'(r[2:0]) + int'(r[3]);
      if (latency_on && expected_records[c].size() != 0) begin
        longint latency = cycle - expected_records[c][0].last_cycle;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_gapless && latency < gapless_latency_min)
          gapless_latency_min = latency;
        if (latency_gapless && latency > gapless_latency_max)
          gapless_latency_max = latency;
        latency_count++;
      end
    endfunction

    function void record_transfer(logic [127:0] r);
      int c = 2 * int'(r[2:0]) + int'(r[3]);
      expected_record_t e;
      logic [127:0] difference;
      rec_sent++;
      for (int f = 0; f < 5; f++)
        seen_flag[f] += int'(r[12 + f]);
      seen_verdict[r[11:10]]++;
      if (case_active) begin
        if (case_records[c].size() == 0)
          fail($sformatf("case: record not in the expected list: %s", record_text(r)));
        else begin
          logic [127:0] wanted = case_records[c].pop_front();
          if (r !== wanted)
            fail($sformatf("case: channel %0d record\n  expected %s\n  seen     %s", c, record_text(wanted),
                           record_text(r)));
        end
      end
      if (expected_records[c].size() == 0) begin
        fail($sformatf("unexpected record on channel %0d: %s", c, record_text(r)));
        return;
      end
      e = expected_records[c].pop_front();
      records_received[c]++;
      last_record[c] = r;
      if (c % 2 == 1 && lane1_sequence[c / 2].size() != 0 && lane1_sequence[c / 2][0] == records_received[c] - 1) begin
        if (records_received[c - 1] <= lane0_sequence[c / 2][0])
          fail($sformatf("p%0d: a lane 1 record left before the lane 0 record that ended on the same edge", c / 2));
        void'(lane0_sequence[c / 2].pop_front());
        void'(lane1_sequence[c / 2].pop_front());
      end
      difference = (r ^ e.value) & e.mask;
      if ($isunknown(r & e.mask) || difference != '0)
        fail($sformatf("channel %0d record, bits %h differ\n  expected %s\n  seen     %s", c, difference,
                       record_text(e.value), record_text(r)));
      else if (e.saturated_masked)
        seen_saturated_masked[c % 2][r[9]]++;
      if (e.group >= 0) begin
        tie_ones[e.group] += int'(r[14]);
        tie_seen[e.group]++;
        if (tie_seen[e.group] == 2 && tie_ones[e.group] != tie_wanted[e.group])
          fail($sformatf("two lanes read one pair at once: %0d records with repeated read, expected %0d",
                         tie_ones[e.group], tie_wanted[e.group]));
      end
    endfunction

    // entries of one partition that complete within a few cycles of each other may swap
    function int find_entry(logic [7:0] data);
      int p = int'(data[5:3]);
      for (int i = 0; i < expected_entries[p].size(); i++) begin
        if (expected_entries[p][i].done_cycle > expected_entries[p][0].done_cycle + 24)
          break;
        if (expected_entries[p][i].data == data)
          return i;
      end
      return -1;
    endfunction

    function void action_transfer(logic [7:0] data);
      int p = int'(data[5:3]);
      act_sent++;
      seen_actions++;
      if (case_active) begin
        if (case_entries[p].size() == 0 || case_entries[p][0] !== {1'b1, data})
          fail($sformatf("case: action %s is not the next expected entry of p%0d", entry_text(data), p));
        case_action_seen = 1'b1;
      end
      if (data[7:6] == 2'd0 || data[7:6] == 2'd3)
        fail($sformatf("action with verdict %0d: %s", data[7:6], entry_text(data)));
      if (find_entry(data) < 0)
        fail($sformatf("unexpected action %s, expected%s", entry_text(data), entries_pending(p)));
      act_open = 1'b1;
      act_open_data = data;
      release_due = 1'b1;
    endfunction

    function void release_transfer(logic [7:0] data);
      int p = int'(data[5:3]);
      int s = int'(data[2:0]);
      int index;
      rel_sent++;
      seen_releases++;
      if (case_active) begin
        if (case_entries[p].size() == 0 || case_entries[p][0][7:0] !== data)
          fail($sformatf("case: release %s is not the next expected entry of p%0d", entry_text(data), p));
        else if (case_entries[p][0][8] != case_action_seen)
          fail($sformatf("case: release %s with action %0d, expected %0d", entry_text(data), case_action_seen,
                         case_entries[p][0][8]));
        if (case_entries[p].size() != 0)
          void'(case_entries[p].pop_front());
        case_action_seen = 1'b0;
      end
      if (act_open) begin
        if (data != act_open_data)
          fail($sformatf("release %s follows action %s", entry_text(data), entry_text(act_open_data)));
        act_open = 1'b0;
      end else if (data[7:6] != 2'd0) begin
        fail($sformatf("release %s without its action", entry_text(data)));
      end
      index = find_entry(data);
      if (index < 0) begin
        fail($sformatf("unexpected release %s, expected%s", entry_text(data), entries_pending(p)));
        return;
      end
      expected_entries[p].delete(index);
      if (slot_state[p][s] == DONE)
        slot_state[p][s] = FREE;
    endfunction

    // the arguments are the port values just before the rising edge
    function void clock_edge(logic rst_n, logic [15:0] rd_valid, logic [15:0] rd_ready, logic [511:0] rd_data,
                             logic [47:0] rd_slot, logic [31:0] rd_page, logic [15:0] rd_ref,
                             logic [15:0] rd_last, logic fill_tvalid, logic fill_tready,
                             logic [127:0] fill_tdata, logic [2:0] fill_tdest, logic [2:0] fill_tuser,
                             logic fill_tlast, logic rec_tvalid, logic rec_tready, logic [127:0] rec_tdata,
                             logic rec_tlast, logic act_valid, logic act_ready, logic [7:0] act_data,
                             logic rel_valid, logic rel_ready, logic [7:0] rel_data);
      bit judge;
      bit taken;

      if (!rst_n) begin
        if (reset_edges == 0) begin
          flush_core();
          reset_fault_noted = 1'b0;
        end
        reset_edges++;
        up_edges = 0;
        last_reset_cycle = cycle;
      end else begin
        if (reset_edges > 0) begin
          started = 1'b1;
          last_reset_edges = reset_edges;
        end
        reset_edges = 0;
        up_edges++;
      end
      judge = started && rst_n;

      // ready and valid outputs stay low around a core reset
      if (!reset_fault_noted) begin
        if (!rst_n && reset_edges >= TOP_READY_LOW_EDGE && fill_tready !== 1'b0) begin
          fail($sformatf("fill_tready %b at edge %0d of the core reset", fill_tready, reset_edges));
          reset_fault_noted = 1'b1;
        end
        if (!rst_n && reset_edges >= PART_READY_LOW_EDGE && rd_ready !== '0) begin
          fail($sformatf("rd_ready %h at edge %0d of the core reset", rd_ready, reset_edges));
          reset_fault_noted = 1'b1;
        end
        if (!rst_n && reset_edges >= 6 && {rec_tvalid, act_valid, rel_valid} !== '0) begin
          fail($sformatf("valid outputs %b%b%b %0d cycles into the core reset", rec_tvalid, act_valid, rel_valid,
                         reset_edges));
          reset_fault_noted = 1'b1;
        end
        if (rst_n && started && last_reset_edges >= 6 && up_edges <= 4 && rd_ready !== '0) begin
          fail($sformatf("rd_ready %h only %0d cycles after the core reset", rd_ready, up_edges));
          reset_fault_noted = 1'b1;
        end
        if (rst_n && started && last_reset_edges >= 6 && up_edges <= 2 && fill_tready !== 1'b0) begin
          fail($sformatf("fill_tready %b only %0d cycles after the core reset", fill_tready, up_edges));
          reset_fault_noted = 1'b1;
        end
      end

      if (judge) begin
        if (!unknown_noted && $isunknown({rd_ready, fill_tready, rec_tvalid, act_valid, rel_valid})) begin
          fail($sformatf("unknown control output: rd_ready %h fill_tready %b valids %b%b%b", rd_ready, fill_tready,
                         rec_tvalid, act_valid, rel_valid));
          unknown_noted = 1'b1;
        end

        // records
        if (rec_stalled && (rec_tvalid !== 1'b1 || rec_tdata !== rec_stalled_data))
          fail("record withdrawn or changed while stalled");
        if (rec_tvalid === 1'b1) begin
          if (rec_tlast !== 1'b1)
            fail("rec_tlast is not 1 on a record");
          if (!rec_waiting)
            record_first_valid(rec_tdata);
          if (rec_tready) begin
            record_transfer(rec_tdata);
            rec_waiting = 1'b0;
            if (rec_credits > 0)
              rec_credits--;
          end else begin
            rec_waiting = 1'b1;
          end
        end
        rec_stalled = rec_tvalid === 1'b1 && !rec_tready;
        rec_stalled_data = rec_tdata;

        // actions and releases
        if (act_valid === 1'b1 && rel_valid === 1'b1)
          fail($sformatf("act_valid and rel_valid together (%s, %s)", entry_text(act_data), entry_text(rel_data)));
        if (act_stalled && (act_valid !== 1'b1 || act_data !== act_stalled_data))
          fail("action withdrawn or changed while stalled");
        if (rel_stalled && (rel_valid !== 1'b1 || rel_data !== rel_stalled_data))
          fail("release withdrawn or changed while stalled");
        if (release_due) begin
          release_due = 1'b0;
          if (rel_valid !== 1'b1 || rel_data !== act_open_data)
            fail($sformatf("release of %s not presented in the cycle after its action", entry_text(act_open_data)));
        end
        if (act_valid === 1'b1 && act_ready)
          action_transfer(act_data);
        else if (rel_valid === 1'b1 && rel_ready)
          release_transfer(rel_data);
        act_stalled = act_valid === 1'b1 && !act_ready;
        act_stalled_data = act_data;
        rel_stalled = rel_valid === 1'b1 && !rel_ready;
        rel_stalled_data = rel_data;

        if (window_armed)
          window_edge(rd_valid, rd_ready, fill_tvalid, fill_tready);

        // input monitors
        for (int c = 0; c < CHANNELS; c++)
          if (rd_valid[c] && rd_ready[c] === 1'b1)
            read_beat(c, rd_data[32 * c +: 32], int'(rd_slot[3 * c +: 3]), int'(rd_page[2 * c +: 2]),
                      int'(rd_ref[c]), rd_last[c]);
        if (fill_tvalid && fill_tready === 1'b1) begin
          fill_beat(fill_tdata, int'(fill_tdest), int'(fill_tuser), fill_tlast);
          if (log_fill)
            fill_accept_log.push_back(cycle);
        end
      end

      // read drivers
      // a beat waits its gap in idle cycles after the previous transfer on its channel
      for (int c = 0; c < CHANNELS; c++) begin
        taken = rd_valid[c] && rd_ready[c] === 1'b1;
        if (taken && rd_queue[c].size() != 0) begin
          void'(rd_queue[c].pop_front());
          rd_idle[c] = 0;
        end
        if (!(rd_valid[c] && !taken && rd_queue[c].size() != 0)) begin
          if (rd_queue[c].size() != 0 && rd_idle[c] >= int'(rd_queue[c][0].gap)) begin
            drive_rd_valid[c] = 1'b1;
            drive_rd_data[32 * c +: 32] = rd_queue[c][0].data;
            drive_rd_slot[3 * c +: 3] = rd_queue[c][0].slot;
            drive_rd_page[2 * c +: 2] = rd_queue[c][0].page;
            drive_rd_ref[c] = rd_queue[c][0].reference;
            drive_rd_last[c] = rd_queue[c][0].last;
          end else begin
            drive_rd_valid[c] = 1'b0;
            if (rd_idle[c] < 100000)
              rd_idle[c]++;
          end
        end
      end

      // fill driver
      taken = fill_tvalid && fill_tready === 1'b1;
      if (taken && fill_queue.size() != 0) begin
        void'(fill_queue.pop_front());
        fill_idle = 0;
      end
      if (!(fill_tvalid && !taken && fill_queue.size() != 0)) begin
        if (fill_queue.size() != 0 && fill_idle >= int'(fill_queue[0].gap)) begin
          drive_fill_tvalid = 1'b1;
          drive_fill_tdata = fill_queue[0].data;
          drive_fill_tdest = fill_queue[0].dest;
          drive_fill_tuser = fill_queue[0].user;
          drive_fill_tlast = fill_queue[0].last;
        end else begin
          drive_fill_tvalid = 1'b0;
          if (fill_idle < 100000)
            fill_idle++;
        end
      end

      // sinks
      // with rec_credits at 0 or more, rec_tready stays low once that many records have left
      drive_rec_tready = rec_credits != 0 && draw(rec_ready_percent);
      drive_act_ready = draw(act_ready_percent);
      drive_rel_ready = draw(rel_ready_percent);

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      cycle++;
    endfunction

    // full-load window
    function void window_edge(logic [15:0] rd_valid, logic [15:0] rd_ready, logic fill_tvalid, logic fill_tready);
      bit all_taken = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (window_lanes[c] && !(rd_valid[c] && rd_ready[c] === 1'b1))
          all_taken = 1'b0;
      if (!window_on && all_taken) begin
        window_on = 1'b1;
        window_start_cycle = cycle;
        window_start_time = $realtime;
      end
      if (!window_on)
        return;
      for (int c = 0; c < CHANNELS; c++)
        if (window_lanes[c] && !(rd_valid[c] && rd_ready[c] === 1'b1) && !window_stall_noted[c]) begin
          fail($sformatf("channel %0d below one beat per cycle in the window (rd_valid %b rd_ready %b)", c,
                         rd_valid[c], rd_ready[c]));
          window_stall_noted[c] = 1'b1;
        end
      if (!window_fill_noted && (window_fill ? !(fill_tvalid && fill_tready === 1'b1)
                                             : (fill_tvalid && fill_tready !== 1'b1))) begin
        fail($sformatf("fill below one beat per cycle in the window (fill_tvalid %b fill_tready %b)", fill_tvalid,
                       fill_tready));
        window_fill_noted = 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++)
        if (window_lanes[c] && rd_queue[c].size() <= 1 && window_on) begin
          window_on = 1'b0;
          window_armed = 1'b0;
          window_done = 1'b1;
          window_end_cycle = cycle;
          window_end_time = $realtime;
        end
    endfunction

    // stimulus
    function logic [31:0] random_flips(int density);
      logic [31:0] flips = (density == 0) ? '0 : '1;
      for (int i = 0; i < density; i++)
        flips &= $urandom();
      return flips;
    endfunction

    function void queue_codeword(int c, codeword_t request, int beat_gap = 0);
      int p = c / 2;
      int read_page = (request.page == 3) ? 2 : int'(request.page);
      int remaining [STATES];
      remaining = exact_flips;
      for (int k = 0; k < int'(request.length); k++) begin
        read_beat_t beat;
        int w = (k / 4) % WORDS;
        int part = k % 4;
        logic [31:0] lower = mem[p][request.slot][0][w][32 * part +: 32];
        logic [31:0] middle = mem[p][request.slot][1][w][32 * part +: 32];
        logic [31:0] upper = mem[p][request.slot][2][w][32 * part +: 32];
        logic [31:0] written = (read_page == 0) ? lower : ((read_page == 1) ? middle : upper);
        logic [31:0] flips = '0;
        case (int'(request.flip_mode))
          FLIP_DENSITY: flips = random_flips(int'(request.flip_arg));
          FLIP_ALL: flips = '1;
          FLIP_BEAT0: flips = (k == 0) ? '1 : '0;
          FLIP_EXACT:
            for (int b = 0; b < 32; b++) begin
              int state = state_of(lower[b], middle[b], upper[b]);
              if (remaining[state] > 0) begin
                flips[b] = 1'b1;
                remaining[state]--;
              end
            end
          default: flips = '0;
        endcase
        beat.data = written ^ flips;
        beat.slot = request.slot;
        beat.page = request.page;
        beat.reference = request.reference;
        if (k > 0 && scramble_tags) begin
          beat.slot = 3'($urandom());
          beat.page = 2'($urandom());
          beat.reference = 1'($urandom());
        end
        beat.last = (k == int'(request.length) - 1);
        if (k == 0)
          beat.gap = request.gap;
        else if (beat_gap > 0 && $urandom_range(7) == 0)
          beat.gap = 16'($urandom_range(beat_gap));
        else
          beat.gap = '0;
        rd_queue[c].push_back(beat);
      end
    endfunction

    function void queue_exact(int c, int slot, int page, int reference, int state, int flips);
      for (int s = 0; s < STATES; s++)
        exact_flips[s] = 0;
      exact_flips[state] = flips;
      queue_codeword(c, codeword(slot, page, reference, FLIP_EXACT));
    endfunction

    function void queue_exact_two(int c, codeword_t request, int first, int first_flips, int second,
                                  int second_flips);
      for (int s = 0; s < STATES; s++)
        exact_flips[s] = 0;
      exact_flips[first] = first_flips;
      exact_flips[second] = second_flips;
      request.flip_mode = 4'(FLIP_EXACT);
      queue_codeword(c, request);
    endfunction

    function void queue_fill(int p, int slot, int pattern = DATA_RANDOM, int length = PACKET_BEATS,
                             int gap_max = 0, int first_gap = 0);
      for (int i = 0; i < length; i++) begin
        fill_beat_t beat;
        case (pattern)
          DATA_ONES: beat.data = '1;
          DATA_ZEROS: beat.data = '0;
          DATA_HALVES: beat.data = (i % WORDS < WORDS / 2) ? '1 : '0;
          default: beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
        endcase
        beat.dest = 3'(p);
        beat.user = 3'(slot);
        beat.last = (i == length - 1);
        if (i == 0)
          beat.gap = 16'(first_gap);
        else if (gap_max > 0 && $urandom_range(7) == 0)
          beat.gap = 16'($urandom_range(gap_max));
        else
          beat.gap = '0;
        fill_queue.push_back(beat);
      end
    endfunction

    function void queue_slot_reads(int c, int slot, int flip_mode = FLIP_DENSITY, int flip_arg = 0);
      for (int pair = 0; pair < 6; pair++)
        queue_codeword(c, codeword(slot, pair / 2, pair % 2, flip_mode, flip_arg));
    endfunction

    function void set_read_gap(int c, int index, int gap);
      read_beat_t beat = rd_queue[c][index];
      beat.gap = 16'(gap);
      rd_queue[c][index] = beat;
    endfunction

    function void set_fill_gaps(int first, int gap);
      for (int i = first; i < fill_queue.size(); i++) begin
        fill_beat_t beat = fill_queue[i];
        beat.gap = 16'(gap);
        fill_queue[i] = beat;
      end
    endfunction

    // the same read data on two channels, for a read of one pair by both lanes
    function void copy_read_data(int from, int to);
      for (int i = 0; i < rd_queue[to].size() && i < rd_queue[from].size(); i++) begin
        read_beat_t beat = rd_queue[to][i];
        beat.data = rd_queue[from][i].data;
        rd_queue[to][i] = beat;
      end
    endfunction

    function bit inputs_idle();
      if (fill_queue.size() != 0)
        return 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (rd_queue[c].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit outputs_done();
      if (act_open)
        return 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (expected_records[c].size() != 0)
          return 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        if (expected_entries[p].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // register file
    function bit register_value(logic [11:0] address, output logic [31:0] value);
      int a = int'({address[11:2], 2'b00});
      value = '0;
      if (a == ADDR_ID)
        value = ID_VALUE;
      else if (a == ADDR_CHECK_MASK)
        value = {16'd0, check_mask};
      else if (a == ADDR_REC_COUNT)
        value = rec_sent;
      else if (a == ADDR_ACT_COUNT)
        value = act_sent;
      else if (a == ADDR_REL_COUNT)
        value = rel_sent;
      else if (a >= ADDR_FILL_ERR && a < ADDR_FILL_ERR + 32)
        value = 32'(fill_errors[(a - ADDR_FILL_ERR) / 4]);
      else if (a >= ADDR_THRESH && a < ADDR_THRESH + 64)
        value = thresh_word(int'(reprogram_threshold[(a - ADDR_THRESH) / 32][((a - ADDR_THRESH) % 32) / 4]),
                            int'(relocate_threshold[(a - ADDR_THRESH) / 32][((a - ADDR_THRESH) % 32) / 4]));
      else
        return 1'b0;
      return 1'b1;
    endfunction

    function void register_written(logic [11:0] address, logic [31:0] data);
      int a = int'({address[11:2], 2'b00});
      if (a == ADDR_CHECK_MASK)
        check_mask = data[15:0];
      else if (a == ADDR_REC_COUNT)
        rec_sent = 0;
      else if (a == ADDR_ACT_COUNT)
        act_sent = 0;
      else if (a == ADDR_REL_COUNT)
        rel_sent = 0;
      else if (a >= ADDR_FILL_ERR && a < ADDR_FILL_ERR + 32)
        fill_errors[(a - ADDR_FILL_ERR) / 4] = 0;
      else if (a >= ADDR_THRESH && a < ADDR_THRESH + 64) begin
        reprogram_threshold[(a - ADDR_THRESH) / 32][((a - ADDR_THRESH) % 32) / 4] = data[9:0];
        relocate_threshold[(a - ADDR_THRESH) / 32][((a - ADDR_THRESH) % 32) / 4] = data[25:16];
      end
    endfunction

    // checks a completed write against the map and records its effect
    function void apb_write_done(logic [11:0] address, logic [31:0] data, apb_result_t result);
      logic [31:0] unused;
      bit mapped = register_value(address, unused);
      if (!result.completed)
        fail($sformatf("apb write %h not completed", address));
      else if (result.error == mapped)
        fail($sformatf("apb write %h: pslverr %b", address, result.error));
      else if (!result.error)
        register_written(address, data);
    endfunction

    function void apb_read_done(logic [11:0] address, apb_result_t result);
      logic [31:0] wanted;
      bit mapped = register_value(address, wanted);
      if (!result.completed)
        fail($sformatf("apb read %h not completed", address));
      else if (result.error == mapped || result.data !== wanted)
        fail($sformatf("apb read %h: data %h pslverr %b, expected %h pslverr %b", address, result.data,
                       result.error, wanted, !mapped));
    endfunction

    // traffic engine
    // the write buffer refills a slot only after its release, and firmware reads a slot once its fill has ended
    function int random_density();
      int pick = $urandom_range(9) + density_bias;
      if (pick < 3)
        return 0;
      if (pick < 5)
        return 6;
      if (pick < 6)
        return 5;
      if (pick < 8)
        return 4;
      if (pick < 9)
        return 3;
      return 1;
    endfunction

    function void engine_setup(bit [7:0] parts);
      for (int p = 0; p < PARTITIONS; p++) begin
        pending[p].delete();
        for (int s = 0; s < SLOTS; s++)
          plan[p][s] = 0;
      end
      engine_parts = parts;
      for (int p = 0; p < PARTITIONS; p++)
        engine_slots[p] = 8'hFF;
      noise_per_mille = 0;
      engine_fill_on = 1'b1;
      fill_gap_max = 0;
      beat_gap_max = 0;
      codeword_gap_max = 0;
      density_bias = 0;
    endfunction

    function void engine_step();
      // write buffer
      if (engine_fill_on && fill_queue.size() < 48) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int p = $urandom_range(PARTITIONS - 1);
          int s = $urandom_range(SLOTS - 1);
          if (engine_parts[p] && engine_slots[p][s] && plan[p][s] == 0 && slot_state[p][s] == FREE
              && !(fill_open[p] && fill_slot[p] == s)) begin
            queue_fill(p, s, DATA_RANDOM, PACKET_BEATS, fill_gap_max, $urandom_range(fill_gap_max));
            plan[p][s] = 1;
            break;
          end
        end
      end

      // firmware
      for (int p = 0; p < PARTITIONS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          if (plan[p][s] == 1 && slot_state[p][s] == READY && cycle - slot_fill_end[p][s] > longint'(SLOT_GUARD) + 8) begin
            int order [$] = '{0, 1, 2, 3, 4, 5};
            order.shuffle();
            foreach (order[i])
              pending[p].push_back(codeword(s, order[i] / 2, order[i] % 2, FLIP_DENSITY, random_density(),
                                            CODEWORD_BEATS, $urandom_range(codeword_gap_max)));
            plan[p][s] = 2;
          end
          if (plan[p][s] == 2 && slot_state[p][s] == FREE)
            plan[p][s] = 0;
        end

      // short and malformed codewords on slots that the write buffer leaves FREE
      if ($urandom_range(999) < noise_per_mille) begin
        int c = $urandom_range(CHANNELS - 1);
        int s = $urandom_range(SLOTS - 1);
        if (engine_parts[c / 2] && !engine_slots[c / 2][s] && rd_queue[c].size() < 300)
          queue_codeword(c, codeword(s, $urandom_range(3), $urandom_range(1), FLIP_DENSITY, random_density(),
                                     ($urandom_range(3) == 0) ? CODEWORD_BEATS : $urandom_range(40, 1),
                                     $urandom_range(codeword_gap_max)), beat_gap_max);
      end

      // lanes
      for (int p = 0; p < PARTITIONS; p++)
        if (pending[p].size() != 0) begin
          int lane = $urandom_range(1);
          if (rd_queue[2 * p + lane].size() > 300)
            lane = 1 - lane;
          if (rd_queue[2 * p + lane].size() <= 300)
            queue_codeword(2 * p + lane, pending[p].pop_front(), beat_gap_max);
        end
    endfunction

    function bit engine_busy();
      for (int p = 0; p < PARTITIONS; p++) begin
        if (pending[p].size() != 0)
          return 1'b1;
        for (int s = 0; s < SLOTS; s++)
          if (plan[p][s] == 1)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    // vector cases
    function int load_expected(logic [159:0] lines [0:8191]);
      int items = 0;
      for (int i = 0; i < 8192 && lines[i][159:156] != 4'd0; i++) begin
        if (lines[i][159:156] == 4'd1)
          case_records[2 * int'(lines[i][2:0]) + int'(lines[i][3])].push_back(lines[i][127:0]);
        else if (lines[i][159:156] == 4'd2)
          case_entries[int'(lines[i][5:3])].push_back(lines[i][8:0]);
        else
          fail($sformatf("case: expected line %0d has kind %0d", i, lines[i][159:156]));
        items++;
      end
      return items;
    endfunction

    function void case_beat(logic [159:0] op);
      if (op[159:156] == 4'd2) begin
        fill_beat_t beat;
        beat.gap = '0;
        beat.dest = op[134:132];
        beat.user = op[131:129];
        beat.last = op[128];
        beat.data = op[127:0];
        fill_queue.push_back(beat);
      end else begin
        read_beat_t beat;
        beat.gap = '0;
        beat.slot = op[135:133];
        beat.page = op[132:131];
        beat.reference = op[130];
        beat.last = op[128];
        beat.data = op[31:0];
        rd_queue[int'(op[139:136])].push_back(beat);
      end
    endfunction

    function void case_leftovers(string name);
      for (int c = 0; c < CHANNELS; c++)
        if (case_records[c].size() != 0)
          fail($sformatf("case %s: %0d expected records of channel %0d never came, next %s", name,
                         case_records[c].size(), c, record_text(case_records[c][0])));
      for (int p = 0; p < PARTITIONS; p++)
        if (case_entries[p].size() != 0)
          fail($sformatf("case %s: %0d expected entries of p%0d never came, next %s", name,
                         case_entries[p].size(), p, entry_text(case_entries[p][0][7:0])));
    endfunction

    // full-load window results
    function longint slot_cycles();
      longint longest = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (window_lanes[c]) begin
          if (codeword_last_log[c].size() < 12)
            fail($sformatf("channel %0d finished %0d codewords in the window", c, codeword_last_log[c].size()));
          else
            for (int slot = 0; slot < 2; slot++)
              if (codeword_last_log[c][6 * slot + 5] - codeword_first_log[c][6 * slot] + 1 > longest)
                longest = codeword_last_log[c][6 * slot + 5] - codeword_first_log[c][6 * slot] + 1;
        end
      return longest;
    endfunction

  endclass

endpackage
