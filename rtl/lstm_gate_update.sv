// Per-row update of the gate partition
// The state and projection words of a row are read four cycles before its pre-activations arrive, so the
// forget pre-add add(p_f, m_prev) is ready when the row is. The row then runs the serial chain of stabilizer,
// exponential, state update, reciprocal and the two products, and leaves as an INT8 hidden value for its lane
// GATE_DELAY cycles after it arrived. c, n and m are written back 13 cycles after arrival, an odd cycle.
module lstm_gate_update
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic read_valid,
  input  logic [1:0] read_lane,
  input  logic [5:0] read_row,
  input  logic read_stream,
  input  logic read_first,
  input  logic read_slot,
  input  logic [95:0] state_word,
  input  logic [63:0] projection_word,

  input  logic [HEADS-1:0] pre_valid,
  input  logic [HEADS-1:0][5:0] pre_row,
  input  logic [HEADS-1:0] pre_stream,
  input  logic [HEADS-1:0][127:0] pre_data,

  output logic write_valid,
  output logic write_bank,
  output logic [7:0] write_address,
  output logic [95:0] write_data,

  output logic [HEADS-1:0] hid_valid,
  output logic [HEADS-1:0][5:0] hid_row,
  output logic [HEADS-1:0] hid_stream,
  output logic [HEADS-1:0][7:0] hid_data,

  output logic h_valid,
  output logic [1:0] h_lane,
  output logic [5:0] h_row,
  output logic h_stream,
  output logic h_slot,
  output logic [31:0] h_value,

  output logic busy
);

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hFF80_0000;
  localparam int TAG_WIDTH = 11;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] row;
    logic stream;
    logic first;
    logic slot;
  } row_tag_t;

  // Valids: ahead_valid[k] is k cycles before arrival, valid[x] is x cycles after
  logic [2:0] ahead_valid;
  logic [21:1] valid;
  logic pre_any;

  assign pre_any = |pre_valid;

  always_ff @(posedge clk) begin
    ahead_valid <= rst ? '0 : {read_valid, ahead_valid[2:1]};
    valid <= rst ? '0 : {valid[20:1], ahead_valid[0] & pre_any};
  end

  // Read words, two cycles before arrival
  row_tag_t read_tag;
  row_tag_t tag_ahead;
  logic [63:0] cell_normalizer_read;
  logic [31:0] memory_prev;
  logic [63:0] projection;

  assign read_tag = {read_lane, read_row, read_stream, read_first, read_slot};
  assign cell_normalizer_read = read_first ? 64'b0 : state_word[63:0];

  lstm_gate_register #(.WIDTH(TAG_WIDTH + 32 + 64)) u_read_words (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(read_valid),
    .d({read_tag, state_word[95:64], projection_word}),
    .q({tag_ahead, memory_prev, projection})
  );

  // Forget pre-add
  logic [31:0] forget_memory;

  lstm_fp32_add u_add_forget_memory (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ahead_valid[2]),
    .a({projection[31:16], 16'b0}),
    .b(memory_prev),
    .result(forget_memory)
  );

  logic [2:1][TAG_WIDTH+47:0] ahead_line;

  lstm_gate_delay #(.WIDTH(TAG_WIDTH + 48), .DEPTH(2)) u_ahead_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({ahead_valid[1], ahead_valid[2]}),
    .d({tag_ahead, projection[63:32], projection[15:0]}),
    .q(ahead_line)
  );

  // Previous c and n wait until the products at arrival + 8
  logic [11:1][63:0] cell_normalizer_line;

  lstm_gate_delay #(.WIDTH(64), .DEPTH(11)) u_cell_normalizer_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({valid[7:1], ahead_valid[0], ahead_valid[1], ahead_valid[2], read_valid}),
    .d(cell_normalizer_read),
    .q(cell_normalizer_line)
  );

  // Arrival register
  logic [127:0] pre_selected;
  logic [1:0] pre_lane;
  logic [5:0] pre_row_selected;
  logic pre_stream_selected;
  logic [127:0] pre_word;
  logic [1:0] pre_lane_q;
  logic [5:0] pre_row_q;
  logic pre_stream_q;
  row_tag_t tag_arrival;
  logic [15:0] projection_input;
  logic [15:0] projection_cell;
  logic [15:0] projection_output;
  logic [31:0] forget_memory_q;

  always_comb begin
    pre_selected = '0;
    pre_lane = '0;
    pre_row_selected = '0;
    pre_stream_selected = 1'b0;
    for (int k = 0; k < HEADS; k++) begin
      if (pre_valid[k]) begin
        pre_selected = pre_selected | pre_data[k];
        pre_lane = pre_lane | 2'(k);
        pre_row_selected = pre_row_selected | pre_row[k];
        pre_stream_selected = pre_stream_selected | pre_stream[k];
      end
    end
  end

  lstm_gate_register #(.WIDTH(128 + 9)) u_arrival_pre (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(pre_any),
    .d({pre_selected, pre_lane, pre_row_selected, pre_stream_selected}),
    .q({pre_word, pre_lane_q, pre_row_q, pre_stream_q})
  );

  lstm_gate_register #(.WIDTH(TAG_WIDTH + 48 + 32)) u_arrival_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(ahead_valid[0]),
    .d({ahead_line[2], forget_memory}),
    .q({tag_arrival, projection_output, projection_cell, projection_input, forget_memory_q})
  );

  // Row tag, arrival + 1 to + 21
  logic [21:2][TAG_WIDTH-1:0] tag_line;
  row_tag_t tag3;
  row_tag_t tag12;
  row_tag_t tag20;
  row_tag_t tag21;

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(20)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[20:1]),
    .d(tag_arrival),
    .q(tag_line)
  );

  assign tag3 = tag_line[3];
  assign tag12 = tag_line[12];
  assign tag20 = tag_line[20];
  assign tag21 = tag_line[21];

  // Projection adds, arrival + 1
  logic [31:0] input_sum;
  logic [31:0] forget_sum;
  logic [31:0] cell_sum;
  logic [31:0] output_sum;

  lstm_fp32_add u_add_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1]),
    .a(pre_word[31:0]),
    .b({projection_input, 16'b0}),
    .result(input_sum)
  );

  lstm_fp32_add u_add_forget (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1]),
    .a(pre_word[63:32]),
    .b(forget_memory_q),
    .result(forget_sum)
  );

  lstm_fp32_add u_add_cell (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1]),
    .a(pre_word[95:64]),
    .b({projection_cell, 16'b0}),
    .result(cell_sum)
  );

  lstm_fp32_add u_add_output (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1]),
    .a(pre_word[127:96]),
    .b({projection_output, 16'b0}),
    .result(output_sum)
  );

  // Stabilizer difference, arrival + 3
  logic [31:0] stabilizer_a;
  logic [31:0] difference;
  logic [5:4][63:0] stabilizer_line;

  assign stabilizer_a = tag3.first ? FP32_NEG_INF : forget_sum;

  lstm_fp32_add u_sub_stabilizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[3]),
    .a(stabilizer_a),
    .b({~input_sum[31], input_sum[30:0]}),
    .result(difference)
  );

  lstm_gate_delay #(.WIDTH(64), .DEPTH(2)) u_stabilizer_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[4:3]),
    .d({stabilizer_a, input_sum}),
    .q(stabilizer_line)
  );

  // Cell input and output gate beside the stabilizer
  logic [31:0] cell_input;
  logic [31:0] output_gate;

  lstm_fp32_tanh u_tanh (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[3]),
    .x(cell_sum),
    .result(cell_input)
  );

  lstm_fp32_sigmoid u_sigmoid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[3]),
    .x(output_sum),
    .result(output_gate)
  );

  // Maximum and exponential, arrival + 5
  logic difference_nan;
  logic forget_max;
  logic [31:0] memory_new;
  logic [31:0] exponential;
  logic [8:6] forget_max_line;
  logic [12:6][31:0] memory_line;

  assign difference_nan = (&difference[30:23]) & (|difference[22:0]);
  assign forget_max = ~difference_nan & ~difference[31];
  assign memory_new = forget_max ? stabilizer_line[5][63:32] : stabilizer_line[5][31:0];

  lstm_fp32_exp u_exp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[5]),
    .x({1'b1, difference[30:0]}),
    .result(exponential)
  );

  lstm_gate_delay #(.WIDTH(1), .DEPTH(3)) u_forget_max_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[7:5]),
    .d(forget_max),
    .q(forget_max_line)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(7)) u_memory_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[11:5]),
    .d(memory_new),
    .q(memory_line)
  );

  // Gate values wait for the state products
  logic [8:8][31:0] cell_input_line;
  logic [16:8][31:0] output_gate_line;

  lstm_gate_delay #(.WIDTH(32), .DEPTH(1)) u_cell_input_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[7]),
    .d(cell_input),
    .q(cell_input_line)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(9)) u_output_gate_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[15:7]),
    .d(output_gate),
    .q(output_gate_line)
  );

  // State products, arrival + 8
  logic [31:0] forget_factor;
  logic [31:0] input_factor;
  logic [31:0] forget_normalizer;
  logic [31:0] forget_cell;
  logic [31:0] input_cell;
  logic [10:9][31:0] input_factor_line;

  assign forget_factor = forget_max_line[8] ? FP32_ONE : exponential;
  assign input_factor = forget_max_line[8] ? exponential : FP32_ONE;

  lstm_fp32_mul u_mul_forget_normalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[8]),
    .a(forget_factor),
    .b(cell_normalizer_line[11][63:32]),
    .result(forget_normalizer)
  );

  lstm_fp32_mul u_mul_forget_cell (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[8]),
    .a(forget_factor),
    .b(cell_normalizer_line[11][31:0]),
    .result(forget_cell)
  );

  lstm_fp32_mul u_mul_input_cell (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[8]),
    .a(input_factor),
    .b(cell_input_line[8]),
    .result(input_cell)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(2)) u_input_factor_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[9:8]),
    .d(input_factor),
    .q(input_factor_line)
  );

  // State sums, arrival + 10
  logic [31:0] normalizer;
  logic [31:0] cell_state;

  lstm_fp32_add u_add_normalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[10]),
    .a(forget_normalizer),
    .b(input_factor_line[10]),
    .result(normalizer)
  );

  lstm_fp32_add u_add_cell_state (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[10]),
    .a(forget_cell),
    .b(input_cell),
    .result(cell_state)
  );

  // State write-back, loaded at arrival + 12 and written on the next, odd, cycle
  lstm_gate_register #(.WIDTH(1 + 8 + 96)) u_state_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[12]),
    .d({tag12.lane[1], tag12.stream, tag12.lane[0], tag12.row, memory_line[12], normalizer, cell_state}),
    .q({write_bank, write_address, write_data})
  );

  assign write_valid = valid[13];

  // Reciprocal, arrival + 12
  logic [31:0] reciprocal;
  logic [18:13][31:0] cell_line;

  lstm_fp32_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[12]),
    .x(normalizer),
    .result(reciprocal)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(6)) u_cell_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[17:12]),
    .d(cell_state),
    .q(cell_line)
  );

  // Hidden value h = c * (o * recip(n))
  logic [31:0] output_ratio;
  logic [31:0] hidden;

  lstm_fp32_mul u_mul_output_ratio (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[16]),
    .a(output_gate_line[16]),
    .b(reciprocal),
    .result(output_ratio)
  );

  lstm_fp32_mul u_mul_hidden (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[18]),
    .a(cell_line[18]),
    .b(output_ratio),
    .result(hidden)
  );

  assign h_valid = valid[20];
  assign h_lane = tag20.lane;
  assign h_row = tag20.row;
  assign h_stream = tag20.stream;
  assign h_slot = tag20.slot;
  assign h_value = hidden;

  // INT8 hidden value to its lane
  logic [7:0] hidden_int8;

  lstm_fp32_to_hq u_to_hq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[20]),
    .h(hidden),
    .result(hidden_int8)
  );

  for (genvar k = 0; k < HEADS; k++) begin : g_hid
    logic hid_load;

    assign hid_load = valid[21] & (tag21.lane == 2'(k));

    always_ff @(posedge clk) begin
      hid_valid[k] <= rst ? 1'b0 : hid_load;
    end

    lstm_gate_register #(.WIDTH(6 + 1 + 8)) u_hid (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(hid_load),
      .d({tag21.row, tag21.stream, hidden_int8}),
      .q({hid_row[k], hid_stream[k], hid_data[k]})
    );
  end

  assign busy = (|ahead_valid) | (|valid);

  // Each row must arrive from the lane whose state was read for it
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(pre_valid));
      assert (!pre_any || ahead_valid[0]);
      if (valid[1]) begin
        assert (pre_lane_q == tag_arrival.lane && pre_row_q == tag_arrival.row && pre_stream_q == tag_arrival.stream);
      end
    end
  end

endmodule
