// Group normalization of the gate partition
// Hidden values h are stored, two channels a word, in the normalization buffer of their step. Once a step's
// final sums are in and the previous step's output has left the arithmetic, we form mean and q = rsqrt(var + eps)
// per head and then read the buffer in channel order, sending y = bf16((h - mean) * q) as beats of four
// channels. Statistics and output run one after the other, so they share one adder and one multiplier.
module lstm_gate_norm
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic h_valid,
  input  logic [1:0] h_lane,
  input  logic [5:0] h_row,
  input  logic h_slot,
  input  logic [31:0] h_value,

  input  logic step_done,
  input  logic step_done_slot,
  input  logic step_done_stream,
  input  logic [HEADS-1:0][31:0] final_sum,
  input  logic [HEADS-1:0][31:0] final_sum_squares,

  input  logic [31:0] norm_eps,

  output logic buffer_write_valid,
  output logic buffer_write_slot,
  output logic [6:0] buffer_write_address,
  output logic [63:0] buffer_write_data,

  output logic read_valid,
  output logic read_slot,
  output logic [6:0] read_address,
  input  logic [1:0][63:0] buffer_read_data,

  output logic norm_valid,
  input  logic norm_ready,
  output logic [63:0] norm_data,
  output logic norm_stream,
  output logic norm_last,

  output logic stats_pending,
  output logic busy
);

  localparam int QUEUE_DEPTH = 3;

  // Multiplying by 2^-6 only lowers the exponent by 6. The result is exact unless it leaves the normal range,
  // where it flushes to zero, so this gives the bits of mul(x, 2^-6) without a multiplier.
  function automatic logic [31:0] sixty_fourth(input logic [31:0] x);
    logic [7:0] exponent;
    exponent = x[30:23];
    if (exponent == 8'hFF) begin
      return (x[22:0] != 23'd0) ? 32'h7FC0_0000 : x;
    end else if (exponent <= 8'd6) begin
      return {x[31], 31'b0};
    end else begin
      return {x[31], exponent - 8'd6, x[22:0]};
    end
  endfunction

  // Normalization buffer, written on odd rows with the even row held
  logic [HEADS-1:0][31:0] even_row;

  for (genvar k = 0; k < HEADS; k++) begin : g_even_row
    lstm_gate_register #(.WIDTH(32)) u_even_row (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(h_valid & ~h_row[0] & (h_lane == 2'(k))),
      .d(h_value),
      .q(even_row[k])
    );
  end

  always_ff @(posedge clk) begin
    buffer_write_valid <= rst ? 1'b0 : h_valid & h_row[0];
  end

  lstm_gate_register #(.WIDTH(1 + 7 + 64)) u_buffer_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(h_valid & h_row[0]),
    .d({h_slot, h_lane, h_row[5:1], h_value, even_row[h_lane]}),
    .q({buffer_write_slot, buffer_write_address, buffer_write_data})
  );

  // Steps with final sums, served in turn
  logic [1:0] slot_ready;
  logic [1:0] slot_stream;
  logic active_slot;
  logic last_issue;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic ready_set;
    logic ready_clear;

    assign ready_set = step_done & (step_done_slot == 1'(s));
    assign ready_clear = last_issue & (active_slot == 1'(s));

    lstm_gate_register #(.WIDTH(2)) u_slot (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(ready_set | ready_clear),
      .d({ready_set, ready_set ? step_done_stream : slot_stream[s]}),
      .q({slot_ready[s], slot_stream[s]})
    );
  end

  lstm_gate_register #(.WIDTH(1)) u_active_slot (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(last_issue),
    .d(~active_slot),
    .q(active_slot)
  );

  // Phase: statistics, then output. Statistics wait for the output arithmetic to drain, since they
  // overwrite mean and q and use the same units.
  logic [14:1] stats_valid;
  logic [7:1] drain_valid;
  logic stats_phase;
  logic drain_phase;
  logic [2:0] stats_count;
  logic stats_start;
  logic stats_issue;
  logic stats_end;

  assign stats_start = ~stats_phase & ~drain_phase & slot_ready[active_slot] & ~(|drain_valid);
  assign stats_issue = stats_phase & ~stats_count[0];
  assign stats_end = stats_phase & (stats_count == 3'd7) & ~(|stats_valid);

  lstm_gate_register #(.WIDTH(2)) u_phase (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_start | stats_end | last_issue),
    .d({stats_start, stats_end}),
    .q({stats_phase, drain_phase})
  );

  lstm_gate_register #(.WIDTH(3)) u_stats_count (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_start | (stats_phase & (stats_count != 3'd7))),
    .d(stats_start ? 3'd0 : stats_count + 3'd1),
    .q(stats_count)
  );

  // Statistics of head k issue at count 2k: means at + 1, variance at + 3, eps at + 6, q at + 14
  logic [1:0] stats_head;
  logic [14:1][1:0] stats_head_line;
  logic [31:0] mean_value;
  logic [31:0] mean_square;
  logic [3:2][31:0] mean_square_line;
  logic [31:0] variance;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_result;
  logic [31:0] mul_x;
  logic [31:0] mul_y;
  logic [31:0] mul_result;
  logic variance_nan;
  logic [HEADS-1:0][31:0] mean;
  logic [HEADS-1:0][31:0] scale;
  logic [31:0] scale_value;

  assign stats_head = stats_count[2:1];

  always_ff @(posedge clk) begin
    stats_valid <= rst ? '0 : {stats_valid[13:1], stats_issue};
  end

  lstm_gate_delay #(.WIDTH(2), .DEPTH(14)) u_stats_head_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({stats_valid[13:1], stats_issue}),
    .d(stats_head),
    .q(stats_head_line)
  );

  lstm_gate_register #(.WIDTH(64)) u_means (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_issue),
    .d({sixty_fourth(final_sum[stats_head]), sixty_fourth(final_sum_squares[stats_head])}),
    .q({mean_value, mean_square})
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(2)) u_mean_square_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_valid[2:1]),
    .d(mean_square),
    .q(mean_square_line)
  );

  assign variance_nan = (&add_result[30:23]) & (|add_result[22:0]);

  lstm_gate_register #(.WIDTH(32)) u_variance (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_valid[5]),
    .d((add_result[31] & ~variance_nan) ? 32'b0 : add_result),
    .q(variance)
  );

  lstm_fp32_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[8]),
    .x(add_result),
    .result(scale_value)
  );

  for (genvar k = 0; k < HEADS; k++) begin : g_head
    lstm_gate_register #(.WIDTH(32)) u_mean (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(stats_valid[1] & (stats_head_line[1] == 2'(k))),
      .d(mean_value),
      .q(mean[k])
    );

    lstm_gate_register #(.WIDTH(32)) u_scale (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(stats_valid[14] & (stats_head_line[14] == 2'(k))),
      .d(scale_value),
      .q(scale[k])
    );
  end

  // Output, one channel a cycle and a beat every four, only while the queue has room for the beat
  logic [7:0] channel;
  logic [1:0] credits;
  logic [1:0] credits_next;
  logic issue;
  logic issue_beat;
  logic pop;

  assign issue = drain_phase & ((channel[1:0] != 2'd0) | (int'(credits) < QUEUE_DEPTH));
  assign issue_beat = issue & (channel[1:0] == 2'd0);
  assign last_issue = issue & (&channel);
  assign credits_next = credits + 2'(issue_beat) - 2'(pop);

  lstm_gate_register #(.WIDTH(8)) u_channel (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue),
    .d(channel + 1'b1),
    .q(channel)
  );

  lstm_gate_register #(.WIDTH(2)) u_credits (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue_beat | pop),
    .d(credits_next),
    .q(credits)
  );

  // A word holds two channels, so it is read with the even one
  assign read_valid = issue & ~channel[0];
  assign read_slot = active_slot;
  assign read_address = channel[7:1];

  // Output pipeline: word at + 2, difference at + 4, product at + 6, BF16 at + 7
  typedef struct packed {
    logic [1:0] position;
    logic [1:0] head;
    logic last;
    logic stream;
    logic slot;
  } drain_tag_t;

  localparam int TAG_WIDTH = 7;

  drain_tag_t tag;
  logic [7:1][TAG_WIDTH-1:0] tag_line;
  drain_tag_t tag1;
  drain_tag_t tag3;
  drain_tag_t tag7;
  logic [31:0] channel_value;
  logic [31:0] mean_operand;
  logic [31:0] scale_operand;

  assign tag = {channel[1:0], channel[7:6], &channel, slot_stream[active_slot], active_slot};

  always_ff @(posedge clk) begin
    drain_valid <= rst ? '0 : {drain_valid[6:1], issue};
  end

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(7)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({drain_valid[6:1], issue}),
    .d(tag),
    .q(tag_line)
  );

  assign tag1 = tag_line[1];
  assign tag3 = tag_line[3];
  assign tag7 = tag_line[7];

  // The buffer's output holds until its next read, so the odd channel of a word is taken a cycle later
  lstm_gate_register #(.WIDTH(64)) u_channel_operands (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(drain_valid[1]),
    .d({tag1.position[0] ? buffer_read_data[tag1.slot][63:32] : buffer_read_data[tag1.slot][31:0], mean[tag1.head]}),
    .q({channel_value, mean_operand})
  );

  lstm_gate_register #(.WIDTH(32)) u_scale_operand (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(drain_valid[3]),
    .d(scale[tag3.head]),
    .q(scale_operand)
  );

  // Operand selects, each a flop that drives only its multiplexer
  logic select_variance;
  logic select_eps;
  logic select_output;
  logic select_mean_square;

  always_ff @(posedge clk) begin
    select_variance <= rst ? 1'b0 : stats_valid[2];
    select_eps <= rst ? 1'b0 : stats_valid[5];
    select_output <= rst ? 1'b0 : drain_valid[1];
    select_mean_square <= rst ? 1'b0 : stats_issue;
  end

  // Shared adder: var = ex2 - mean^2 at stats + 3, var + eps at stats + 6, h - mean at output + 2
  assign add_x = ({32{select_variance}} & mean_square_line[3]) | ({32{select_eps}} & variance)
               | ({32{select_output}} & channel_value);
  assign add_y = ({32{select_variance}} & {~mul_result[31], mul_result[30:0]}) | ({32{select_eps}} & norm_eps)
               | ({32{select_output}} & {~mean_operand[31], mean_operand[30:0]});

  lstm_fp32_add u_add (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[3] | stats_valid[6] | drain_valid[2]),
    .a(add_x),
    .b(add_y),
    .result(add_result)
  );

  // Shared multiplier: mean^2 at stats + 1, (h - mean) * q at output + 4
  assign mul_x = select_mean_square ? mean_value : add_result;
  assign mul_y = select_mean_square ? mean_value : scale_operand;

  lstm_fp32_mul u_mul (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[1] | drain_valid[4]),
    .a(mul_x),
    .b(mul_y),
    .result(mul_result)
  );

  logic [15:0] channel_bf16;

  lstm_fp32_to_bf16 u_to_bf16 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(drain_valid[6]),
    .x(mul_result),
    .result(channel_bf16)
  );

  // Beat assembly, channel 4k + j in bits [16j+15:16j]
  logic [47:0] beat_low;
  logic push;
  logic [65:0] push_entry;

  lstm_gate_register #(.WIDTH(48)) u_beat_low (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(drain_valid[7] & (tag7.position != 2'd3)),
    .d({channel_bf16, beat_low[47:16]}),
    .q(beat_low)
  );

  assign push = drain_valid[7] & (tag7.position == 2'd3);
  assign push_entry = {tag7.last, tag7.stream, channel_bf16, beat_low};

  // Output queue; entry 0 drives the ports
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0][65:0] entry;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] write_index;

  assign pop = entry_valid[0] & norm_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign write_index = count - 2'(pop);

  always_ff @(posedge clk) begin
    count <= rst ? '0 : count_next;
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic take_push;
    logic take_next;
    logic [65:0] next_entry;

    assign take_push = push & (write_index == 2'(e));

    if (e < QUEUE_DEPTH - 1) begin : g_shift
      assign take_next = pop & entry_valid[e + 1];
      assign next_entry = entry[e + 1];
    end else begin : g_top
      assign take_next = 1'b0;
      assign next_entry = '0;
    end

    always_ff @(posedge clk) begin
      entry_valid[e] <= rst ? 1'b0 : (int'(count_next) > e);
    end

    lstm_gate_register #(.WIDTH(66)) u_entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(take_push | take_next),
      .d(take_push ? push_entry : next_entry),
      .q(entry[e])
    );
  end

  assign norm_valid = entry_valid[0];
  assign {norm_last, norm_stream, norm_data} = entry[0];

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // A step's sums are read until its statistics are done
  assign stats_pending = (slot_ready[active_slot] & ~drain_phase) | slot_ready[~active_slot];
  assign busy = (|slot_ready) | stats_phase | drain_phase | (|drain_valid) | (count != '0) | buffer_write_valid;

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!push || int'(count) < QUEUE_DEPTH || pop);
      assert (!(step_done && slot_ready[step_done_slot]));
      assert ($onehot0({stats_valid[3], stats_valid[6], drain_valid[2]}));
      assert (!(stats_valid[1] && drain_valid[4]));
    end
  end

endmodule
