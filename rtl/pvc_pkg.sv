package pvc_pkg;

  // sizing: read-return buffer entries per lane (accepted range 8 to 24)
  localparam int RB_DEPTH = 24;

  // fill buffer entries per partition, equal to the top's credit count
  localparam int FILL_CREDITS = 16;

  localparam int BEATS_PER_CODEWORD = 256;
  localparam int WORDS_PER_PAGE = 64;
  localparam int BEATS_PER_FILL = 192;

  localparam int COUNT_MAX = 1023;

  // verdict codes
  localparam logic [1:0] VERDICT_PASS = 2'd0;
  localparam logic [1:0] VERDICT_REPROGRAM = 2'd1;
  localparam logic [1:0] VERDICT_RELOCATE = 2'd2;

  // configuration bus address of the check mask; 0 to 15 are thresholds
  localparam logic [4:0] CFG_ADDR_MASK = 5'd16;

  // threshold reset values
  localparam logic [9:0] REPROGRAM_RESET = 10'd64;
  localparam logic [9:0] RELOCATE_RESET = 10'd256;

  // written bits {L, M, U} to Vt state, adjacent states one bit apart
  function automatic logic [2:0] vt_state(input logic lower, input logic middle, input logic upper);
    case ({lower, middle, upper})
      3'b111: vt_state = 3'd0;
      3'b011: vt_state = 3'd1;
      3'b001: vt_state = 3'd2;
      3'b000: vt_state = 3'd3;
      3'b010: vt_state = 3'd4;
      3'b110: vt_state = 3'd5;
      3'b100: vt_state = 3'd6;
      default: vt_state = 3'd7;
    endcase
  endfunction

endpackage
