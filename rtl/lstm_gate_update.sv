// Per-row update of the gate partition
// A row's m and projections are read four cycles before its pre-activations arrive, so add(p_f, m_prev) is
// ready when the row is, and its c and n are read again on arrival. The row then runs the serial chain of
// stabilizer, exponential, state update, reciprocal and products, and leaves for its lane GATE_DELAY cycles
// later. Rows come on even cycles only, so each adder and multiplier serves one even and one odd operation.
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
  input  logic [1:0][95:0] state_word,
  input  logic [63:0] projection_word,

  output logic reread_valid,
  output logic [1:0] reread_lane,
  output logic [5:0] reread_row,
  output logic reread_stream,

  input  logic [HEADS-1:0] pre_valid,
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
  output logic h_slot,
  output logic [31:0] h_value,

  output logic step_done,
  output logic step_done_slot,
  output logic step_done_stream,
  output logic [HEADS-1:0][31:0] final_sum,
  output logic [HEADS-1:0][31:0] final_sum_squares,
  output logic final_sum_write,

  output logic busy
);

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hFF80_0000;
  localparam int TAG_WIDTH = 11;
  localparam int LAST_STAGE = 25;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] row;
    logic stream;
    logic first;
    logic slot;
  } row_tag_t;

  // Valids: ahead_valid[k] is k cycles before arrival, valid[x] is x cycles after
  logic [2:0] ahead_valid;
  logic [LAST_STAGE:1] valid;
  logic pre_any;

  assign pre_any = |pre_valid;

  always_ff @(posedge clk) begin
    ahead_valid <= rst ? '0 : {read_valid, ahead_valid[2:1]};
    valid <= rst ? '0 : {valid[LAST_STAGE-1:1], ahead_valid[0] & pre_any};
  end

  // Shared units
  logic [31:0] add_a_x;
  logic [31:0] add_a_y;
  logic [31:0] add_a_result;
  logic [31:0] add_b_x;
  logic [31:0] add_b_y;
  logic [31:0] add_b_result;
  logic [31:0] add_c_x;
  logic [31:0] add_c_y;
  logic [31:0] add_c_result;
  logic [31:0] add_d_y;
  logic [31:0] add_d_result;
  logic [31:0] add_e_x;
  logic [31:0] add_e_y;
  logic [31:0] add_e_result;
  logic [31:0] mul_a_x;
  logic [31:0] mul_a_y;
  logic [31:0] mul_a_result;
  logic [31:0] mul_b_x;
  logic [31:0] mul_b_y;
  logic [31:0] mul_b_result;
  logic [31:0] mul_c_x;
  logic [31:0] mul_c_y;
  logic [31:0] mul_c_result;

  // Read words, two cycles before arrival
  row_tag_t read_tag;
  row_tag_t tag_ahead;
  logic [31:0] memory_prev;
  logic [63:0] projection;

  assign read_tag = {read_lane, read_row, read_stream, read_first, read_slot};

  lstm_gate_register #(.WIDTH(TAG_WIDTH + 32 + 64)) u_read_words (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(read_valid),
    .d({read_tag, state_word[read_lane[1]][95:64], projection_word}),
    .q({tag_ahead, memory_prev, projection})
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


  // Arrival register
  logic [127:0] pre_selected;
  logic [1:0] pre_lane;
  logic [127:0] pre_word;
  logic [1:0] pre_lane_q;
  row_tag_t tag_arrival;
  logic [15:0] projection_input;
  logic [15:0] projection_cell;
  logic [15:0] projection_output;
  logic [31:0] forget_memory;

  always_comb begin
    pre_selected = '0;
    pre_lane = '0;
    for (int k = 0; k < HEADS; k++) begin
      if (pre_valid[k]) begin
        pre_selected = pre_selected | pre_data[k];
        pre_lane = pre_lane | 2'(k);
      end
    end
  end

  lstm_gate_register #(.WIDTH(128 + 2)) u_arrival_pre (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(pre_any),
    .d({pre_selected, pre_lane}),
    .q({pre_word, pre_lane_q})
  );

  lstm_gate_register #(.WIDTH(TAG_WIDTH + 48 + 32)) u_arrival_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(ahead_valid[0]),
    .d({ahead_line[2], add_a_result}),
    .q({tag_arrival, projection_output, projection_cell, projection_input, forget_memory})
  );

  // Second state read on arrival, on an even cycle like the first, for n at + 8 and c at + 9
  logic [63:0] cell_normalizer_read;
  logic [8:2][63:0] cell_normalizer_line;
  logic [31:0] cell_prev;

  row_tag_t tag_reread;

  assign tag_reread = ahead_line[2][TAG_WIDTH+47:48];
  assign reread_valid = ahead_valid[0];
  assign reread_lane = tag_reread.lane;
  assign reread_row = tag_reread.row;
  assign reread_stream = tag_reread.stream;
  assign cell_normalizer_read = tag_arrival.first ? 64'b0 : state_word[tag_arrival.lane[1]][63:0];

  lstm_gate_delay #(.WIDTH(64), .DEPTH(7)) u_cell_normalizer_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[7:1]),
    .d(cell_normalizer_read),
    .q(cell_normalizer_line)
  );

  lstm_gate_register #(.WIDTH(32)) u_cell_prev (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[8]),
    .d(cell_normalizer_line[8][31:0]),
    .q(cell_prev)
  );

  // Row tag, arrival + 2 to + 25
  logic [LAST_STAGE:2][TAG_WIDTH-1:0] tag_line;
  row_tag_t tag3;
  row_tag_t tag13;
  row_tag_t tag20;
  row_tag_t tag21;
  row_tag_t tag22;
  row_tag_t tag23;
  row_tag_t tag25;

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(LAST_STAGE - 1)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[LAST_STAGE-1:1]),
    .d(tag_arrival),
    .q(tag_line)
  );

  assign tag3 = tag_line[3];
  assign tag13 = tag_line[13];
  assign tag20 = tag_line[20];
  assign tag21 = tag_line[21];
  assign tag22 = tag_line[22];
  assign tag23 = tag_line[23];
  assign tag25 = tag_line[25];

  // Operand selects of the shared units. Each is a flop of its own, so that it drives only its multiplexer,
  // because the units' first stages leave little time for a select that fans out further.
  logic select_a;
  logic select_b;
  logic select_c_inf;
  logic select_c_sub;
  logic select_c_output;
  logic select_sigmoid;
  logic select_mul_a_one;
  logic select_mul_a_exp;
  logic select_mul_b;
  logic select_d;
  logic select_mul_c;
  row_tag_t tag2;
  logic [8:6] forget_max_line;

  assign tag2 = tag_line[2];

  always_ff @(posedge clk) begin
    select_a <= rst ? 1'b0 : ahead_valid[0] & pre_any;
    select_b <= rst ? 1'b0 : ahead_valid[0] & pre_any;
    select_c_inf <= rst ? 1'b0 : valid[2] & tag2.first;
    select_c_sub <= rst ? 1'b0 : valid[2] & ~tag2.first;
    select_c_output <= rst ? 1'b0 : valid[1];
    select_sigmoid <= rst ? 1'b0 : valid[5];
    select_mul_a_one <= rst ? 1'b0 : valid[7] & forget_max_line[7];
    select_mul_a_exp <= rst ? 1'b0 : valid[7] & ~forget_max_line[7];
    select_mul_b <= rst ? 1'b0 : valid[8];
    select_d <= rst ? 1'b0 : valid[9];
    select_mul_c <= rst ? 1'b0 : valid[17];
  end

  // Cell and output gate sums wait one cycle for a free adder
  logic [31:0] pre_cell;
  logic [31:0] pre_output;
  logic [15:0] projection_cell_late;
  logic [15:0] projection_output_late;

  lstm_gate_register #(.WIDTH(96)) u_late_operands (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[1]),
    .d({pre_word[127:64], projection_output, projection_cell}),
    .q({pre_output, pre_cell, projection_output_late, projection_cell_late})
  );

  // Adder A: forget pre-add at arrival - 2, input sum at + 1
  assign add_a_x = select_a ? pre_word[31:0] : {projection[31:16], 16'b0};
  assign add_a_y = select_a ? {projection_input, 16'b0} : memory_prev;

  lstm_fp32_add u_add_a (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ahead_valid[2] | valid[1]),
    .a(add_a_x),
    .b(add_a_y),
    .result(add_a_result)
  );

  // Adder B: forget sum at + 1, cell input sum at + 2
  assign add_b_x = select_b ? pre_word[63:32] : pre_cell;
  assign add_b_y = select_b ? forget_memory : {projection_cell_late, 16'b0};

  lstm_fp32_add u_add_b (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1] | valid[2]),
    .a(add_b_x),
    .b(add_b_y),
    .result(add_b_result)
  );

  // Adder C: output gate sum at + 2, stabilizer difference a - i at + 3
  logic [31:0] stabilizer_a;
  logic [31:0] input_sum;

  assign input_sum = add_a_result;
  assign stabilizer_a = tag3.first ? FP32_NEG_INF : add_b_result;
  assign add_c_x = ({32{select_c_inf}} & FP32_NEG_INF) | ({32{select_c_sub}} & add_b_result)
                 | ({32{select_c_output}} & pre_output);
  assign add_c_y = select_c_output ? {projection_output_late, 16'b0} : {~input_sum[31], input_sum[30:0]};

  lstm_fp32_add u_add_c (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[2] | valid[3]),
    .a(add_c_x),
    .b(add_c_y),
    .result(add_c_result)
  );

  logic [5:4][63:0] stabilizer_line;

  lstm_gate_delay #(.WIDTH(64), .DEPTH(2)) u_stabilizer_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[4:3]),
    .d({stabilizer_a, input_sum}),
    .q(stabilizer_line)
  );

  // One tanh core: z = tanh at + 5 to + 9, o = sigmoid at + 6 to + 10, each operand from a register
  logic [31:0] output_sum;
  logic [31:0] function_operand;
  logic [31:0] gate_function;

  lstm_gate_register #(.WIDTH(32)) u_output_sum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[4]),
    .d(add_c_result),
    .q(output_sum)
  );

  lstm_gate_register #(.WIDTH(32)) u_function_operand (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[4] | valid[5]),
    .d(valid[4] ? add_b_result : output_sum),
    .q(function_operand)
  );

  lstm_fp32_tanh_sigmoid u_tanh_sigmoid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[5] | valid[6]),
    .x(function_operand),
    .sigmoid(select_sigmoid),
    .result(gate_function)
  );

  // Maximum and exponential, + 5 to + 8
  logic [31:0] difference;
  logic difference_nan;
  logic forget_max;
  logic [31:0] memory_new;
  logic [31:0] exponential;
  logic [13:6][31:0] memory_line;

  assign difference = add_c_result;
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

  lstm_gate_delay #(.WIDTH(32), .DEPTH(8)) u_memory_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[12:5]),
    .d(memory_new),
    .q(memory_line)
  );

  // Gate factors at + 8: f' = 1, i' = e when a wins, else i' = 1, f' = e
  logic [31:0] forget_factor;
  logic [31:0] input_factor;
  logic [31:0] forget_factor_late;
  logic [10:9][31:0] input_factor_line;
  logic [16:11][31:0] output_gate_line;

  assign forget_factor = forget_max_line[8] ? FP32_ONE : exponential;
  assign input_factor = forget_max_line[8] ? exponential : FP32_ONE;

  lstm_gate_register #(.WIDTH(32)) u_forget_factor_late (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[8]),
    .d(forget_factor),
    .q(forget_factor_late)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(2)) u_input_factor_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[9:8]),
    .d(input_factor),
    .q(input_factor_line)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(6)) u_output_gate_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[15:10]),
    .d(gate_function),
    .q(output_gate_line)
  );

  // Multiplier A: f' * n_prev at + 8, f' * c_prev at + 9
  assign mul_a_x = ({32{select_mul_a_one}} & FP32_ONE) | ({32{select_mul_a_exp}} & exponential)
                 | ({32{~select_mul_a_one & ~select_mul_a_exp}} & forget_factor_late);
  assign mul_a_y = (select_mul_a_one | select_mul_a_exp) ? cell_normalizer_line[8][63:32] : cell_prev;

  lstm_fp32_mul u_mul_a (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[8] | valid[9]),
    .a(mul_a_x),
    .b(mul_a_y),
    .result(mul_a_result)
  );

  // Multiplier B: i' * z at + 9, o * recip(n) at + 16
  logic [31:0] reciprocal;

  assign mul_b_x = select_mul_b ? input_factor_line[9] : output_gate_line[16];
  assign mul_b_y = select_mul_b ? gate_function : reciprocal;

  lstm_fp32_mul u_mul_b (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[9] | valid[16]),
    .a(mul_b_x),
    .b(mul_b_y),
    .result(mul_b_result)
  );

  // Adder D: n at + 10, c at + 11
  assign add_d_y = select_d ? input_factor_line[10] : mul_b_result;

  lstm_fp32_add u_add_d (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[10] | valid[11]),
    .a(mul_a_result),
    .b(add_d_y),
    .result(add_d_result)
  );

  // Reciprocal of n, + 12 to + 16
  logic [31:0] normalizer;
  logic [18:14][31:0] cell_line;

  lstm_fp32_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[12]),
    .x(add_d_result),
    .result(reciprocal)
  );

  lstm_gate_register #(.WIDTH(32)) u_normalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[12]),
    .d(add_d_result),
    .q(normalizer)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(5)) u_cell_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[17:13]),
    .d(add_d_result),
    .q(cell_line)
  );

  // State write-back at + 13, an odd cycle, straight from the adder's output register
  assign write_valid = valid[13];
  assign write_bank = tag13.lane[1];
  assign write_address = {tag13.stream, tag13.lane[0], tag13.row};
  assign write_data = {memory_line[13], normalizer, add_d_result};

  // Multiplier C: h = c * (o * recip(n)) at + 18, h * h at + 21
  logic [31:0] hidden;
  logic [31:0] hidden_late;

  assign hidden = mul_c_result;
  assign mul_c_x = select_mul_c ? cell_line[18] : hidden_late;
  assign mul_c_y = select_mul_c ? mul_b_result : hidden_late;

  lstm_fp32_mul u_mul_c (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[18] | valid[21]),
    .a(mul_c_x),
    .b(mul_c_y),
    .result(mul_c_result)
  );

  lstm_gate_register #(.WIDTH(32)) u_hidden_late (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[20]),
    .d(hidden),
    .q(hidden_late)
  );

  assign h_valid = valid[20];
  assign h_lane = tag20.lane;
  assign h_row = tag20.row;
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

  // Adder E: S1 + h at + 20, S2 + h * h at + 23, in row order per head. Row 63's sums go to registers
  // of their own, which keep them for the statistics while the next step's rows already add up.
  logic [HEADS-1:0][31:0] head_sum;
  logic [HEADS-1:0][31:0] head_sum_squares;
  logic last_row22;
  logic last_row25;

  assign last_row22 = (tag22.row == 6'(ROWS - 1));
  assign last_row25 = (tag25.row == 6'(ROWS - 1));
  assign final_sum_write = (valid[22] & last_row22) | (valid[25] & last_row25);

  // The running sum is picked a cycle early, when the row's tag is known
  logic [31:0] sum_operand;
  row_tag_t tag19;

  assign tag19 = tag_line[19];

  lstm_gate_register #(.WIDTH(32)) u_sum_operand (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[19] | valid[22]),
    .d(valid[19] ? ((tag19.row == 6'd0) ? 32'b0 : head_sum[tag19.lane])
                 : ((tag22.row == 6'd0) ? 32'b0 : head_sum_squares[tag22.lane])),
    .q(sum_operand)
  );

  assign add_e_x = sum_operand;
  assign add_e_y = mul_c_result;

  lstm_fp32_add u_add_e (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[20] | valid[23]),
    .a(add_e_x),
    .b(add_e_y),
    .result(add_e_result)
  );

  for (genvar k = 0; k < HEADS; k++) begin : g_sums
    lstm_gate_register #(.WIDTH(32)) u_sum (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[22] & (tag22.lane == 2'(k)) & ~last_row22),
      .d(add_e_result),
      .q(head_sum[k])
    );

    lstm_gate_register #(.WIDTH(32)) u_sum_squares (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[25] & (tag25.lane == 2'(k)) & ~last_row25),
      .d(add_e_result),
      .q(head_sum_squares[k])
    );

    lstm_gate_register #(.WIDTH(32)) u_final_sum (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[22] & (tag22.lane == 2'(k)) & last_row22),
      .d(add_e_result),
      .q(final_sum[k])
    );

    lstm_gate_register #(.WIDTH(32)) u_final_sum_squares (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[25] & (tag25.lane == 2'(k)) & last_row25),
      .d(add_e_result),
      .q(final_sum_squares[k])
    );
  end

  // All sums of a step are final after lane 3's row 63
  always_ff @(posedge clk) begin
    step_done <= rst ? 1'b0 : valid[25] & (tag25.lane == 2'(HEADS - 1)) & last_row25;
  end

  lstm_gate_register #(.WIDTH(2)) u_step_done (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[25]),
    .d({tag25.slot, tag25.stream}),
    .q({step_done_slot, step_done_stream})
  );

  assign busy = (|ahead_valid) | (|valid);

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Each row must arrive from the lane whose state was read for it, and on the read's schedule
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ($onehot0(pre_valid));
      assert (!pre_any || ahead_valid[0]);
      if (valid[1]) begin
        assert (pre_lane_q == tag_arrival.lane);
      end
    end
  end

endmodule
