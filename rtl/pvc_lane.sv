module pvc_lane (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   rst,
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [31:0]            rd_data,
  input  logic [2:0]             rd_slot,
  input  logic [1:0]             rd_page,
  input  logic                   rd_ref,
  input  logic                   rd_last,
  input  logic [7:0]             slot_ready,
  input  logic                   restart_valid,
  input  logic [2:0]             restart_slot,
  output logic [2:0]             fetch_valid,
  output logic                   fetch_macro,
  output logic [7:0]             fetch_addr,
  input  logic [2:0]             fetch_grant,
  input  logic [2:0][1:0][127:0] bank_rdata,
  output logic                   result_valid,
  output logic [7:0][9:0]        result_count,
  output logic [7:0]             result_saturated,
  output logic [13:0]            result_fall,
  output logic [13:0]            result_rise,
  output logic [2:0]             result_slot,
  output logic [1:0]             result_page,
  output logic                   result_reference,
  output logic                   result_length_error,
  output logic                   result_slot_ready,
  input  logic                   result_take,
  output logic                   arriving,
  output logic                   busy
);

  localparam int DEPTH = pvc_pkg::RB_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [2:0] slot;
    logic [1:0] page;
    logic       read_ref;
    logic       slot_ready;
  } tag_t;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        counted;
    logic        word_end;
    logic        length_error;
    tag_t        tag;
  } beat_t;

  typedef struct packed {
    logic [2:0] slot;
    logic [5:0] word;
  } fetch_t;

  // a tag whose slot was started anew loses its ready bit
  function automatic logic restarted(input logic [2:0] slot);
    restarted = restart_valid && restart_slot == slot;
  endfunction

  function automatic tag_t fresh(input tag_t tag);
    fresh = tag;
    fresh.slot_ready = tag.slot_ready && !restarted(tag.slot);
  endfunction

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] pointer, input logic [PTR_BITS-1:0] last);
    if (pointer == last) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  // input register and ready
  logic                  in_valid;
  logic [31:0]           in_data;
  logic [2:0]            in_slot;
  logic [1:0]            in_page;
  logic                  in_ref;
  logic                  in_last;
  logic                  ready_q;
  logic [COUNT_BITS-1:0] count;

  assign rd_ready = ready_q && !rst;

  // ready stays up while the buffer can take the beat in the input register,
  // the beat that the current ready may bring and one more
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid <= rd_valid && rd_ready;
      ready_q <= (32'(count) + 32'(in_valid) + 32'(ready_q)) < DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      in_data <= rd_data;
      in_slot <= rd_slot;
      in_page <= rd_page;
      in_ref <= rd_ref;
      in_last <= rd_last;
    end
  end

  // codeword tracking
  logic       expect_first;
  logic [8:0] next_index;
  tag_t       codeword_tag;
  tag_t       first_tag;
  tag_t       beat_tag;
  logic [8:0] index;
  beat_t      incoming;
  logic       word_start;

  assign index = expect_first ? 9'd0 : next_index;

  assign first_tag.slot = in_slot;
  assign first_tag.page = in_page;
  assign first_tag.read_ref = in_ref;
  assign first_tag.slot_ready = slot_ready[in_slot];

  assign beat_tag = expect_first ? first_tag : codeword_tag;

  assign incoming.data = in_data;
  assign incoming.last = in_last;
  assign incoming.counted = !index[8];
  assign incoming.word_end = !index[8] && (index[1:0] == 2'd3 || in_last);
  assign incoming.length_error = index != 9'(pvc_pkg::BEATS_PER_CODEWORD - 1) || beat_tag.page == 2'd3;
  assign incoming.tag = fresh(beat_tag);

  assign word_start = !index[8] && index[1:0] == 2'd0;

  // beats past 255 keep the index at 256
  always_ff @(posedge gclk) begin
    if (rst) begin
      expect_first <= 1'b1;
      next_index <= '0;
    end else if (in_valid) begin
      expect_first <= in_last;
      next_index <= index[8] ? index : index + 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (restarted(codeword_tag.slot)) begin
      codeword_tag.slot_ready <= 1'b0;
    end
    if (in_valid && expect_first) begin
      codeword_tag <= first_tag;
    end
  end

  // read-return buffer; its oldest beat waits in a register of its own so that
  // the compare starts from flops
  localparam int ARRAY = DEPTH - 1;

  beat_t                 buffer [ARRAY];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] stored;
  beat_t                 head;
  logic                  head_valid;
  logic                  head_load;
  logic                  from_array;
  logic                  to_array;
  logic                  issue;

  beat_t                 oldest;

  always_comb begin
    oldest = buffer[read_ptr];
    oldest.tag = fresh(buffer[read_ptr].tag);
  end

  assign head_load = !head_valid || issue;
  assign from_array = head_load && stored != '0;
  assign to_array = in_valid && !(head_load && stored == '0);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < ARRAY; i++) begin
      if (restarted(buffer[i].tag.slot)) begin
        buffer[i].tag.slot_ready <= 1'b0;
      end
    end
    if (restarted(head.tag.slot)) begin
      head.tag.slot_ready <= 1'b0;
    end
    if (to_array) begin
      buffer[write_ptr] <= incoming;
    end
    if (from_array) begin
      head <= oldest;
    end else if (head_load && in_valid) begin
      head <= incoming;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      count <= '0;
    end else begin
      if (to_array) begin
        write_ptr <= advance(write_ptr, PTR_BITS'(ARRAY - 1));
      end
      if (from_array) begin
        read_ptr <= advance(read_ptr, PTR_BITS'(ARRAY - 1));
      end
      stored <= stored + COUNT_BITS'(to_array) - COUNT_BITS'(from_array);
      if (head_load) begin
        head_valid <= stored != '0 || in_valid;
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(issue);
    end
  end

  // fetch queue, one item per word of a codeword
  fetch_t                item_queue [DEPTH];
  logic [PTR_BITS-1:0]   item_write_ptr;
  logic [PTR_BITS-1:0]   item_read_ptr;
  logic [COUNT_BITS-1:0] item_count;
  fetch_t                new_item;
  fetch_t                load_item;
  logic                  item_arrives;
  logic                  item_empty;
  logic                  item_push;
  logic                  item_pop;
  logic                  can_load;
  logic                  load;

  assign new_item.slot = beat_tag.slot;
  assign new_item.word = index[7:2];

  assign item_arrives = in_valid && word_start;
  assign item_empty = item_count == '0;
  assign load = can_load && (item_arrives || !item_empty);
  assign load_item = item_empty ? new_item : item_queue[item_read_ptr];
  assign item_push = item_arrives && !(item_empty && can_load);
  assign item_pop = can_load && !item_empty;

  always_ff @(posedge gclk) begin
    if (item_push) begin
      item_queue[item_write_ptr] <= new_item;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      item_write_ptr <= '0;
      item_read_ptr <= '0;
      item_count <= '0;
    end else begin
      if (item_push) begin
        item_write_ptr <= advance(item_write_ptr, PTR_BITS'(DEPTH - 1));
      end
      if (item_pop) begin
        item_read_ptr <= advance(item_read_ptr, PTR_BITS'(DEPTH - 1));
      end
      item_count <= item_count + COUNT_BITS'(item_push) - COUNT_BITS'(item_pop);
    end
  end

  // bank requests, one word of each page per item; at most two words are
  // held or in flight per bank
  logic [1:0] reserved;
  logic       pop_word;

  assign pop_word = issue && head.word_end;
  assign can_load = fetch_valid == 3'b000 && (reserved != 2'd2 || pop_word);

  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_valid <= '0;
      reserved <= '0;
    end else begin
      if (load) begin
        fetch_valid <= 3'b111;
      end else begin
        fetch_valid <= fetch_valid & ~fetch_grant;
      end
      reserved <= reserved + 2'(load) - 2'(pop_word);
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      fetch_macro <= load_item.word[0];
      fetch_addr <= {load_item.slot, load_item.word[5:1]};
    end
  end

  // holding registers, current and next word per bank
  logic [2:0]             capture_pending;
  logic [2:0]             capture_macro;
  logic [2:0]             hold_write;
  logic                   hold_read;
  logic [2:0][1:0]        landed;
  logic [2:0][1:0][127:0] hold;
  logic                   words_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      capture_pending <= '0;
      hold_write <= '0;
      hold_read <= 1'b0;
      landed <= '0;
    end else begin
      capture_pending <= fetch_valid & fetch_grant;
      hold_write <= hold_write ^ capture_pending;
      hold_read <= hold_read ^ pop_word;
      for (int b = 0; b < 3; b++) begin
        landed[b] <= landed[b] + 2'(capture_pending[b]) - 2'(pop_word);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 3; b++) begin
      if (fetch_valid[b] && fetch_grant[b]) begin
        capture_macro[b] <= fetch_macro;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 3; b++) begin
      if (capture_pending[b]) begin
        hold[b][hold_write[b]] <= bank_rdata[b][capture_macro[b]];
      end
    end
  end

  assign words_ready = landed[0] != 2'd0 && landed[1] != 2'd0 && landed[2] != 2'd0;

  // compare issue; a codeword end waits until the previous result has left
  logic end_pending;

  assign issue = head_valid && (!head.counted || words_ready) && (!head.last || !end_pending);

  // the word select counts beats at the compare so that it comes from a flop
  // and not through the buffer read
  logic [1:0] select;

  always_ff @(posedge gclk) begin
    if (rst) begin
      select <= '0;
    end else if (issue) begin
      select <= head.last ? 2'd0 : select + 2'd1;
    end
  end

  logic            count_valid;
  logic [7:0][5:0] state_count;
  logic [5:0]      fall_count;
  logic [5:0]      rise_count;

  pvc_compare u_compare (
    .clk        (gclk),
    .rst        (rst),
    .beat_valid (issue),
    .read_bits  (head.data),
    .select     (select),
    .counted    (head.counted),
    .page       (head.tag.page),
    .lower_word (hold[0][hold_read]),
    .middle_word(hold[1][hold_read]),
    .upper_word (hold[2][hold_read]),
    .count_valid(count_valid),
    .state_count(state_count),
    .fall_count (fall_count),
    .rise_count (rise_count)
  );

  // codeword end and tags beside the compare stages
  logic stage1_valid;
  logic stage1_last;
  logic stage1_length_error;
  tag_t stage1_tag;
  logic stage2_last;
  logic stage2_length_error;
  tag_t stage2_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  // each stage is read only in the cycle after its load, so a restart needs
  // clearing only on the way in
  always_ff @(posedge gclk) begin
    if (issue) begin
      stage1_last <= head.last;
      stage1_length_error <= head.length_error;
      stage1_tag <= fresh(head.tag);
    end
    if (stage1_valid) begin
      stage2_last <= stage1_last;
      stage2_length_error <= stage1_length_error;
      stage2_tag <= fresh(stage1_tag);
    end
  end

  // accumulators
  logic [7:0][9:0]  accumulated;
  logic [7:0]       saturated;
  logic [13:0]      fall_total;
  logic [13:0]      rise_total;
  logic [7:0][10:0] sum;
  logic [7:0]       sum_saturated;
  logic [7:0][9:0]  sum_count;
  logic [13:0]      fall_sum;
  logic [13:0]      rise_sum;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sum[s] = {1'b0, accumulated[s]} + 11'(state_count[s]);
      sum_saturated[s] = saturated[s] || sum[s] > 11'(pvc_pkg::COUNT_MAX);
      sum_count[s] = sum_saturated[s] ? 10'(pvc_pkg::COUNT_MAX) : sum[s][9:0];
    end
  end

  assign fall_sum = fall_total + 14'(fall_count);
  assign rise_sum = rise_total + 14'(rise_count);

  always_ff @(posedge gclk) begin
    if (rst) begin
      accumulated <= '0;
      saturated <= '0;
      fall_total <= '0;
      rise_total <= '0;
    end else if (count_valid) begin
      if (stage2_last) begin
        accumulated <= '0;
        saturated <= '0;
        fall_total <= '0;
        rise_total <= '0;
      end else begin
        accumulated <= sum_count;
        saturated <= sum_saturated;
        fall_total <= fall_sum;
        rise_total <= rise_sum;
      end
    end
  end

  // result held until the record takes it
  logic result_load;

  assign result_load = count_valid && stage2_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      result_valid <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (result_load) begin
        result_valid <= 1'b1;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
      if (issue && head.last) begin
        end_pending <= 1'b1;
      end else if (result_take) begin
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (restarted(result_slot)) begin
      result_slot_ready <= 1'b0;
    end
    if (result_load) begin
      result_count <= sum_count;
      result_saturated <= sum_saturated;
      result_fall <= fall_sum;
      result_rise <= rise_sum;
      result_slot <= stage2_tag.slot;
      result_page <= stage2_tag.page;
      result_reference <= stage2_tag.read_ref;
      result_length_error <= stage2_length_error;
      result_slot_ready <= fresh(stage2_tag).slot_ready;
    end
  end

  assign arriving = in_valid;

  assign busy = in_valid || count != '0 || item_count != '0 || fetch_valid != 3'b000 ||
                capture_pending != 3'b000 || stage1_valid || count_valid || result_valid || end_pending;

endmodule
