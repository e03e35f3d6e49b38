module pvc_regs (
  input  logic             clk,
  input  logic [1:0]       half_clk,
  input  logic [3:0]       pair_clk,
  input  logic             rst,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      access_rdata,
  output logic             access_error,

  input  logic             rec_sent,
  input  logic             act_sent,
  input  logic             rel_sent,
  input  logic [7:0]       part_fill_error,

  output logic [7:0]       part_cfg_valid,
  output logic [7:0][4:0]  part_cfg_addr,
  output logic [7:0][19:0] part_cfg_data,

  output logic             busy,
  output logic [1:0]       half_wake,
  output logic [3:0]       pair_wake
);

  localparam logic [31:0] BLOCK_ID = 32'h5056_4300;

  logic              is_id;
  logic              is_mask;
  logic              is_rec_count;
  logic              is_act_count;
  logic              is_rel_count;
  logic              is_fill_error;
  logic              is_thresh;
  logic [3:0]        thresh_index;
  logic [2:0]        fill_error_index;
  logic              write;

  logic [15:0]       check_mask;
  logic [15:0][9:0]  reprogram;
  logic [15:0][9:0]  relocate;
  logic [31:0]       rec_count;
  logic [31:0]       act_count;
  logic [31:0]       rel_count;
  logic [7:0][15:0]  fill_error_count;

  logic              rec_event;
  logic              act_event;
  logic              rel_event;
  logic [7:0]        fill_error_near;
  logic [7:0]        fill_error_event;

  logic              cfg_valid;
  logic [4:0]        cfg_addr;
  logic [19:0]       cfg_data;
  logic [1:0]        cfg_half_valid;
  logic [1:0][4:0]   cfg_half_addr;
  logic [1:0][19:0]  cfg_half_data;
  logic [3:0]        cfg_pair_valid;
  logic [3:0][4:0]   cfg_pair_addr;
  logic [3:0][19:0]  cfg_pair_data;

  // address decode, word addresses
  assign is_id = access_addr == 10'h000;
  assign is_mask = access_addr == 10'h004;
  assign is_rec_count = access_addr == 10'h008;
  assign is_act_count = access_addr == 10'h009;
  assign is_rel_count = access_addr == 10'h00a;
  assign is_fill_error = access_addr[9:3] == 7'h02;
  assign is_thresh = access_addr[9:4] == 6'h04;
  assign thresh_index = access_addr[3:0];
  assign fill_error_index = access_addr[2:0];

  assign access_error = !(is_id || is_mask || is_rec_count || is_act_count || is_rel_count || is_fill_error || is_thresh);
  assign write = access_valid && access_write;

  // read data
  always_comb begin
    access_rdata = 32'd0;
    if (is_id)
      access_rdata = BLOCK_ID;
    if (is_mask)
      access_rdata = {16'd0, check_mask};
    if (is_rec_count)
      access_rdata = rec_count;
    if (is_act_count)
      access_rdata = act_count;
    if (is_rel_count)
      access_rdata = rel_count;
    if (is_fill_error)
      access_rdata = {16'd0, fill_error_count[fill_error_index]};
    if (is_thresh)
      access_rdata = {6'd0, relocate[thresh_index], 6'd0, reprogram[thresh_index]};
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      check_mask <= 16'hffff;
      reprogram <= {16{pvc_pkg::REPROGRAM_RESET}};
      relocate <= {16{pvc_pkg::RELOCATE_RESET}};
    end else begin
      if (write && is_mask)
        check_mask <= access_wdata[15:0];
      if (write && is_thresh) begin
        reprogram[thresh_index] <= access_wdata[9:0];
        relocate[thresh_index] <= access_wdata[25:16];
      end
    end
  end

  // event capture, fill errors staged across the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_event <= 1'b0;
      act_event <= 1'b0;
      rel_event <= 1'b0;
      fill_error_near <= 8'd0;
      fill_error_event <= 8'd0;
    end else begin
      rec_event <= rec_sent;
      act_event <= act_sent;
      rel_event <= rel_sent;
      fill_error_near <= part_fill_error;
      fill_error_event <= fill_error_near;
    end
  end

  // an event in the cycle of a clearing write is counted after the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_count <= 32'd0;
      act_count <= 32'd0;
      rel_count <= 32'd0;
    end else begin
      if (write && is_rec_count)
        rec_count <= 32'(rec_event);
      else if (rec_event)
        rec_count <= rec_count + 32'd1;

      if (write && is_act_count)
        act_count <= 32'(act_event);
      else if (act_event)
        act_count <= act_count + 32'd1;

      if (write && is_rel_count)
        rel_count <= 32'(rel_event);
      else if (rel_event)
        rel_count <= rel_count + 32'd1;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_fill_error
    logic clear;

    assign clear = write && is_fill_error && fill_error_index == 3'(p);

    always_ff @(posedge clk) begin
      if (rst)
        fill_error_count[p] <= 16'd0;
      else if (clear)
        fill_error_count[p] <= 16'(fill_error_event[p]);
      else if (fill_error_event[p] && fill_error_count[p] != 16'hffff)
        fill_error_count[p] <= fill_error_count[p] + 16'd1;
    end
  end

  // configuration broadcast, one copy per tree node
  always_ff @(posedge clk) begin
    if (rst)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= write && (is_mask || is_thresh);
  end

  always_ff @(posedge clk) begin
    if (write && is_mask) begin
      cfg_addr <= pvc_pkg::CFG_ADDR_MASK;
      cfg_data <= {4'd0, access_wdata[15:0]};
    end else if (write && is_thresh) begin
      cfg_addr <= {1'b0, thresh_index};
      cfg_data <= {access_wdata[25:16], access_wdata[9:0]};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_cfg_half
    always_ff @(posedge half_clk[k]) begin
      if (rst)
        cfg_half_valid[k] <= 1'b0;
      else
        cfg_half_valid[k] <= cfg_valid;
    end

    always_ff @(posedge half_clk[k]) begin
      if (cfg_valid) begin
        cfg_half_addr[k] <= cfg_addr;
        cfg_half_data[k] <= cfg_data;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_cfg_pair
    always_ff @(posedge pair_clk[k]) begin
      if (rst)
        cfg_pair_valid[k] <= 1'b0;
      else
        cfg_pair_valid[k] <= cfg_half_valid[k/2];
    end

    always_ff @(posedge pair_clk[k]) begin
      if (cfg_half_valid[k/2]) begin
        cfg_pair_addr[k] <= cfg_half_addr[k/2];
        cfg_pair_data[k] <= cfg_half_data[k/2];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_part
    assign part_cfg_valid[p] = cfg_pair_valid[p/2];
    assign part_cfg_addr[p] = cfg_pair_addr[p/2];
    assign part_cfg_data[p] = cfg_pair_data[p/2];
  end

  assign busy = rec_event || act_event || rel_event || |fill_error_near || |fill_error_event || cfg_valid;

  for (genvar k = 0; k < 2; k++) begin : g_half_wake
    assign half_wake[k] = cfg_valid || cfg_half_valid[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair_wake
    assign pair_wake[k] = cfg_half_valid[k/2] || cfg_pair_valid[k];
  end

endmodule
