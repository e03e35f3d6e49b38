module pvc_compare (
  input  logic            clk,
  input  logic            rst,
  input  logic            beat_valid,
  input  logic [31:0]     read_bits,
  input  logic [1:0]      select,
  input  logic            counted,
  input  logic [1:0]      page,
  input  logic [127:0]    lower_word,
  input  logic [127:0]    middle_word,
  input  logic [127:0]    upper_word,
  output logic            count_valid,
  output logic [7:0][5:0] state_count,
  output logic [5:0]      fall_count,
  output logic [5:0]      rise_count
);

  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [15:0][1:0] level1;
    logic [7:0][2:0]  level2;
    logic [3:0][3:0]  level3;
    logic [1:0][4:0]  level4;
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    popcount32 = {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // beat select and flip
  logic [31:0] lower_bits;
  logic [31:0] middle_bits;
  logic [31:0] upper_bits;
  logic [31:0] written_bits;
  logic [31:0] flip_bits;
  logic [31:0][2:0] cell_state;

  assign lower_bits = lower_word[32*select +: 32];
  assign middle_bits = middle_word[32*select +: 32];
  assign upper_bits = upper_word[32*select +: 32];

  always_comb begin
    case (page)
      2'd0: written_bits = lower_bits;
      2'd1: written_bits = middle_bits;
      default: written_bits = upper_bits;
    endcase
  end

  assign flip_bits = (read_bits ^ written_bits) & {32{counted}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cell_state[i] = pvc_pkg::vt_state(lower_bits[i], middle_bits[i], upper_bits[i]);
    end
  end

  // stage 1
  logic             flip_valid;
  logic [31:0]      flip_q;
  logic [31:0]      written_q;
  logic [31:0][2:0] state_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      flip_q <= flip_bits;
      written_q <= written_bits;
      state_q <= cell_state;
    end
  end

  // stage 2
  logic [7:0][31:0] state_flips;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 32; i++) begin
        state_flips[s][i] = flip_q[i] && (state_q[i] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= flip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_valid) begin
      for (int s = 0; s < 8; s++) begin
        state_count[s] <= popcount32(state_flips[s]);
      end
      fall_count <= popcount32(flip_q & written_q);
      rise_count <= popcount32(flip_q & ~written_q);
    end
  end

endmodule
