// Normalized output of the gate partition
// Once all four heads of a step have their statistics, we read its normalization buffer in channel order and
// send y = bf16((h - mean) * q) as 64 beats of four channels, one channel a cycle through one adder and one
// multiplier. The arithmetic cannot stall, so a beat is only started while the output queue has room for it,
// counting the beats still in flight.
module lstm_gate_drain
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic stats_done,
  input  logic stats_done_slot,
  input  logic stats_done_stream,
  input  logic [1:0][HEADS-1:0][31:0] mean,
  input  logic [1:0][HEADS-1:0][31:0] scale,

  output logic read_valid,
  output logic read_slot,
  output logic [6:0] read_address,
  input  logic [1:0][63:0] buffer_read_data,

  output logic norm_valid,
  input  logic norm_ready,
  output logic [63:0] norm_data,
  output logic norm_stream,
  output logic norm_last,

  output logic busy
);

  localparam int QUEUE_DEPTH = 3;
  localparam int TAG_WIDTH = 7;

  typedef struct packed {
    logic [1:0] position;
    logic [1:0] head;
    logic last;
    logic stream;
    logic slot;
  } drain_tag_t;

  // Slots whose statistics are ready
  logic [1:0] slot_ready;
  logic [1:0] slot_stream;
  logic drain_slot;
  logic [7:0] channel;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic issue;
  logic issue_beat;
  logic last_issue;
  logic pop;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic ready_set;
    logic ready_clear;

    assign ready_set = stats_done & (stats_done_slot == 1'(s));
    assign ready_clear = last_issue & (drain_slot == 1'(s));

    lstm_gate_register #(.WIDTH(2)) u_slot (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(ready_set | ready_clear),
      .d({ready_set, ready_set ? stats_done_stream : slot_stream[s]}),
      .q({slot_ready[s], slot_stream[s]})
    );
  end

  // Channel order and credits, a beat being four channels
  assign issue = slot_ready[drain_slot] & ((channel[1:0] != 2'd0) | (int'(credits) < QUEUE_DEPTH));
  assign issue_beat = issue & (channel[1:0] == 2'd0);
  assign last_issue = issue & (&channel);
  assign credits_next = credits + 3'(issue_beat) - 3'(pop);

  lstm_gate_register #(.WIDTH(8)) u_channel (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue),
    .d(channel + 1'b1),
    .q(channel)
  );

  lstm_gate_register #(.WIDTH(1)) u_drain_slot (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(last_issue),
    .d(~drain_slot),
    .q(drain_slot)
  );

  lstm_gate_register #(.WIDTH(3)) u_credits (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue_beat | pop),
    .d(credits_next),
    .q(credits)
  );

  // A word holds two channels, so it is read with the even one
  assign read_valid = issue & ~channel[0];
  assign read_slot = drain_slot;
  assign read_address = channel[7:1];

  // Pipeline: word at + 2, difference at + 4, product at + 6, BF16 at + 7
  logic [7:1] valid;
  drain_tag_t tag;
  logic [7:1][TAG_WIDTH-1:0] tag_line;
  drain_tag_t tag1;
  drain_tag_t tag2;
  drain_tag_t tag4;
  drain_tag_t tag7;

  assign tag = {channel[1:0], channel[7:6], &channel, slot_stream[drain_slot], drain_slot};

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[6:1], issue};
  end

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(7)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({valid[6:1], issue}),
    .d(tag),
    .q(tag_line)
  );

  assign tag1 = tag_line[1];
  assign tag2 = tag_line[2];
  assign tag4 = tag_line[4];
  assign tag7 = tag_line[7];

  logic [63:0] word;

  lstm_gate_register #(.WIDTH(64)) u_word (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[1] & ~tag1.position[0]),
    .d(buffer_read_data[tag1.slot]),
    .q(word)
  );

  // h - mean
  logic [31:0] mean_selected;
  logic [31:0] difference;

  assign mean_selected = mean[tag2.slot][tag2.head];

  lstm_fp32_add u_sub (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[2]),
    .a(tag2.position[0] ? word[63:32] : word[31:0]),
    .b({~mean_selected[31], mean_selected[30:0]}),
    .result(difference)
  );

  // Times q, then BF16
  logic [31:0] product;
  logic [15:0] channel_bf16;

  lstm_fp32_mul u_mul (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[4]),
    .a(difference),
    .b(scale[tag4.slot][tag4.head]),
    .result(product)
  );

  lstm_fp32_to_bf16 u_to_bf16 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[6]),
    .x(product),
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
    .load(valid[7] & (tag7.position != 2'd3)),
    .d({channel_bf16, beat_low[47:16]}),
    .q(beat_low)
  );

  assign push = valid[7] & (tag7.position == 2'd3);
  assign push_entry = {tag7.last, tag7.stream, channel_bf16, beat_low};

  // Output queue; entry 0 drives the ports
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0][65:0] entry;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] write_index;

  assign pop = entry_valid[0] & norm_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign write_index = count - 3'(pop);

  always_ff @(posedge clk) begin
    count <= rst ? '0 : count_next;
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic take_push;
    logic take_next;
    logic [65:0] next_entry;

    assign take_push = push & (write_index == 3'(e));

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

  assign busy = (|slot_ready) | (|valid) | (count != '0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || int'(count) < QUEUE_DEPTH || pop);
    end
  end

endmodule
