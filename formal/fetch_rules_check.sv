module fetch_rules_check #(
  parameter int BEAT_BITS = 1,
  parameter int WORD_END_BIT = 0,
  parameter int COUNTED_BIT = 0,
  parameter int ITEM_BITS = 1,
  parameter int DEPTH = 2,
  parameter int ARRAY = 1,
  parameter int PTR_BITS = 1,
  parameter int COUNT_BITS = 1
) (
  input logic                  gclk,
  input logic                  rst,
  input logic                  in_valid,
  input logic                  ready_q,
  input logic [COUNT_BITS-1:0] count,
  input logic                  expect_first,
  input logic [8:0]            next_index,
  input logic [BEAT_BITS-1:0]  incoming,
  input logic [BEAT_BITS-1:0]  buffer [ARRAY],
  input logic [PTR_BITS-1:0]   write_ptr,
  input logic [PTR_BITS-1:0]   read_ptr,
  input logic [COUNT_BITS-1:0] stored,
  input logic [BEAT_BITS-1:0]  head,
  input logic                  head_valid,
  input logic                  issue,
  input logic                  pop_word,
  input logic [ITEM_BITS-1:0]  item_queue [DEPTH],
  input logic [PTR_BITS-1:0]   item_write_ptr,
  input logic [PTR_BITS-1:0]   item_read_ptr,
  input logic [COUNT_BITS-1:0] item_count,
  input logic                  item_arrives,
  input logic                  item_push,
  input logic                  item_pop,
  input logic [ITEM_BITS-1:0]  new_item,
  input logic                  load,
  input logic [ITEM_BITS-1:0]  load_item,
  input logic [2:0]            fetch_valid,
  input logic [1:0]            reserved,
  input logic [2:0]            capture_pending,
  input logic [2:0][1:0]       landed,
  input logic                  busy
);

  localparam int W = COUNT_BITS + 1;
  localparam int WORD_BITS = 6;

  function automatic logic [W-1:0] wrap(input logic [W-1:0] index, input int size);
    wrap = index >= W'(size) ? index - W'(size) : index;
  endfunction

  // state before the first reset is not a legal state
  logic reset_seen = 1'b0;

  // words created, loaded and used, and the parity of the last word created
  // and of the last word loaded
  logic [WORD_BITS-1:0] created;
  logic [WORD_BITS-1:0] loaded;
  logic [WORD_BITS-1:0] popped;
  logic                 created_odd;
  logic                 loaded_odd;
  logic                 in_progress;
  logic [WORD_BITS-1:0] next_word;

  // a beat past a codeword's 256th belongs to no word and takes the number of
  // the next one
  assign in_progress = !expect_first && !next_index[8] && next_index[1:0] != 2'd0;
  assign next_word = created - WORD_BITS'(in_progress);

  always_ff @(posedge gclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      created <= '0;
      loaded <= '0;
      popped <= '0;
      created_odd <= 1'b0;
      loaded_odd <= 1'b0;
    end else begin
      if (item_arrives) begin
        created <= created + WORD_BITS'(1);
        created_odd <= new_item[0];
      end
      if (load) begin
        loaded <= loaded + WORD_BITS'(1);
        loaded_odd <= load_item[0];
      end
      if (pop_word) begin
        popped <= popped + WORD_BITS'(1);
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      load_when_idle: assert (!load || fetch_valid == 3'b000);
      load_when_busy: assert (!load || busy);
      fetch_when_busy: assert (fetch_valid == 3'b000 || busy);
      macro1_after_macro0: assert (!(load && load_item[0] && loaded_odd));
    end
  end

`ifndef FETCH_RULES_ONLY
  // held beats and queued words in their order, the oldest first
  logic [DEPTH-1:0]                beat_end;
  logic [DEPTH-1:0]                beat_counted;
  logic [DEPTH-1:0][WORD_BITS-1:0] beat_word;
  logic [DEPTH-1:0]                item_odd;
  logic [COUNT_BITS-1:0]           beats_left;
  logic [COUNT_BITS-1:0]           items_left;

  assign beats_left = count - COUNT_BITS'(issue);
  assign items_left = item_count - COUNT_BITS'(item_pop);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && beats_left == COUNT_BITS'(i)) begin
        beat_end[i] <= incoming[WORD_END_BIT];
        beat_counted[i] <= incoming[COUNTED_BIT];
        beat_word[i] <= next_word;
      end else if (issue) begin
        beat_end[i] <= i + 1 < DEPTH ? beat_end[(i + 1) % DEPTH] : 1'b0;
        beat_counted[i] <= i + 1 < DEPTH ? beat_counted[(i + 1) % DEPTH] : 1'b0;
        beat_word[i] <= i + 1 < DEPTH ? beat_word[(i + 1) % DEPTH] : '0;
      end
      if (item_push && items_left == COUNT_BITS'(i)) begin
        item_odd[i] <= new_item[0];
      end else if (item_pop) begin
        item_odd[i] <= i + 1 < DEPTH ? item_odd[(i + 1) % DEPTH] : 1'b0;
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      // read-return buffer and fetch queue
      beats_in_room: assert (W'(count) + W'(in_valid) + W'(ready_q) <= W'(DEPTH));
      beats_held: assert (W'(count) == W'(stored) + W'(head_valid));
      head_first: assert (head_valid || stored == '0);
      buffer_stored: assert (W'(stored) <= W'(ARRAY));
      buffer_read: assert (W'(read_ptr) < W'(ARRAY));
      buffer_write: assert (W'(write_ptr) == wrap(W'(read_ptr) + W'(stored), ARRAY));
      queue_count: assert (W'(item_count) <= W'(DEPTH));
      queue_read: assert (W'(item_read_ptr) < W'(DEPTH));
      queue_write: assert (W'(item_write_ptr) == wrap(W'(item_read_ptr) + W'(item_count), DEPTH));
      queue_room: assert (!(item_push && W'(item_count) == W'(DEPTH)));

      // words queued, loaded and not yet used
      words_reserved: assert (reserved <= 2'd2);
      words_queued: assert (W'(item_count) == W'(created - loaded));
      words_loaded: assert (WORD_BITS'(reserved) == loaded - popped);
      if (count == '0) begin
        words_none_held: assert (next_word == popped);
      end else begin
        words_head: assert (beat_word[0] == popped);
        words_head_copy: assert (beat_end[0] == head[WORD_END_BIT] && beat_counted[0] == head[COUNTED_BIT]);
      end

      // word parity: the next word, the queue and the last load
      index_started: assert (expect_first || next_index != 9'd0);
      if (!expect_first && !next_index[8]) begin
        created_parity: assert (created_odd == (next_index[1:0] == 2'd0 ? !next_index[2] : next_index[2]));
      end
      if (item_count == '0) begin
        queue_empty_parity: assert (created_odd == loaded_odd);
      end else begin
        queue_head_parity: assert (!(loaded_odd && item_odd[0]));
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    always_comb begin
      if (reset_seen) begin
        words_per_bank: assert (3'(reserved) == 3'(landed[b]) + 3'(capture_pending[b]) + 3'(fetch_valid[b]));
      end
    end
  end

  // the word number steps by one after each word end, up to the next beat's;
  // the distance to it bounds the open words by the held beats
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    always_comb begin
      if (reset_seen && W'(i) < W'(count)) begin
        beat_end_counted: assert (!beat_end[i] || beat_counted[i]);
        words_ahead: assert (W'(next_word - beat_word[i]) + W'(i) + W'(1) <= W'(count) + W'(beat_end[i]));
        if (i > 0) begin
          beat_copy: assert (beat_end[i] == buffer[wrap(W'(read_ptr) + W'(i - 1), ARRAY)][WORD_END_BIT] &&
                             beat_counted[i] == buffer[wrap(W'(read_ptr) + W'(i - 1), ARRAY)][COUNTED_BIT]);
        end
        if (W'(i + 1) == W'(count)) begin
          words_last: assert (beat_word[i] + WORD_BITS'(beat_end[i]) == next_word);
        end else if (i + 1 < DEPTH) begin
          words_step: assert (beat_word[(i + 1) % DEPTH] == beat_word[i] + WORD_BITS'(beat_end[i]));
        end
      end
    end
  end

  // no two queued words of macro 1 in a row, the newest one last
  for (genvar j = 0; j < DEPTH; j++) begin : g_item
    always_comb begin
      if (reset_seen && W'(j) < W'(item_count)) begin
        item_copy: assert (item_odd[j] == item_queue[wrap(W'(item_read_ptr) + W'(j), DEPTH)][0]);
        if (W'(j + 1) == W'(item_count)) begin
          queue_tail_parity: assert (created_odd == item_odd[j]);
        end else if (j + 1 < DEPTH) begin
          queue_parity: assert (!(item_odd[j] && item_odd[(j + 1) % DEPTH]));
        end
      end
    end
  end
`endif

endmodule

// field positions follow the lane's beat and fetch item types
bind pvc_lane fetch_rules_check #(
  .BEAT_BITS($bits(beat_t)),
  .WORD_END_BIT($bits(tag_t) + 1),
  .COUNTED_BIT($bits(tag_t) + 2),
  .ITEM_BITS($bits(fetch_t)),
  .DEPTH(DEPTH),
  .ARRAY(ARRAY),
  .PTR_BITS(PTR_BITS),
  .COUNT_BITS(COUNT_BITS)
) u_fetch_rules_check (.*);
