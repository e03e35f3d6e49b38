module pvc_merge_node #(
  parameter int WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_ready,

  output logic                  out_valid,
  output logic [WIDTH:0]        out_data,
  input  logic                  out_ready,

  output logic                  busy
);

  logic             head_valid;
  logic [WIDTH:0]   head_data;
  logic             tail_valid;
  logic [WIDTH:0]   tail_data;
  logic [1:0]       ready_q;
  logic             priority_q;

  logic [1:0]       take;
  logic             pop;
  logic             kept_head_valid;
  logic [WIDTH:0]   kept_head_data;
  logic             kept_tail_valid;
  logic             first_valid;
  logic             first_child;
  logic [WIDTH:0]   first_data;
  logic             second_valid;
  logic [WIDTH:0]   second_data;
  logic             next_head_valid;
  logic [WIDTH:0]   next_head_data;
  logic             next_tail_valid;
  logic [WIDTH:0]   next_tail_data;
  logic             load_head;
  logic             load_tail;
  logic             next_priority;
  logic             chosen;
  logic [1:0]       next_ready;

  // the reset must block a transfer from its first cycle on
  assign in_ready = ready_q & {2{!rst}};
  assign take = in_valid & in_ready;
  assign pop = head_valid && out_ready;

  // entries left after the pop
  assign kept_head_valid = pop ? tail_valid : head_valid;
  assign kept_head_data = pop ? tail_data : head_data;
  assign kept_tail_valid = tail_valid && !pop;

  // arrivals in round-robin order, tagged with the child that sent them
  assign first_valid = |take;
  assign first_child = take[1] && (!take[0] || priority_q);
  assign first_data = {in_data[first_child], first_child};
  assign second_valid = &take;
  assign second_data = {in_data[!first_child], !first_child};

  assign next_head_valid = kept_head_valid || first_valid;
  assign next_head_data = kept_head_valid ? kept_head_data : first_data;
  assign next_tail_valid = kept_tail_valid || (kept_head_valid ? first_valid : second_valid);
  assign next_tail_data = kept_head_valid ? first_data : second_data;

  assign load_head = pop || (!head_valid && first_valid);
  assign load_tail = next_tail_valid && !kept_tail_valid;

  // readies for the next cycle, assuming no pop in it
  assign next_priority = first_valid ? !first_child : priority_q;
  assign chosen = (!in_valid[next_priority] && in_valid[!next_priority]) ? !next_priority : next_priority;

  always_comb begin
    if (!next_head_valid)
      next_ready = 2'b11;
    else if (next_tail_valid)
      next_ready = 2'b00;
    else if (chosen)
      next_ready = 2'b10;
    else
      next_ready = 2'b01;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 2'b11;
      priority_q <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;
      ready_q <= next_ready;
      priority_q <= next_priority;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head)
      head_data <= next_head_data;
    if (load_tail)
      tail_data <= next_tail_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign busy = head_valid || tail_valid;

endmodule
