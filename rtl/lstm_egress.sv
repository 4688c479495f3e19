// Egress packetizer
// Between packets, a waiting response goes out before a waiting output packet, and a
// packet once begun runs to its last beat. Output payload comes straight from the gate's
// normalized beats, with norm_ready following room in the output skid buffer. Memory
// read words collect in a small buffer that the decoder only reads into when it has room.
module lstm_egress
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Link
  output logic egress_valid,
  input  logic egress_ready,
  output logic [63:0] egress_data,
  output logic egress_last,

  // Response command from the decoder
  input  logic resp_valid,
  input  logic resp_memory,
  input  logic resp_error,
  input  logic [7:0] resp_tag,
  input  logic [7:0] resp_address,
  input  logic [7:0] resp_count,
  input  logic [31:0] resp_data,
  output logic resp_busy,
  output logic read_credit,
  input  logic read_issue,

  // Configuration read data, lanes 0 to 3 then the gate
  input  logic [HEADS:0] cfg_read_valid,
  input  logic [127:0] cfg_read_data [HEADS+1],

  // Normalized output from the gate
  input  logic norm_valid,
  output logic norm_ready,
  input  logic [63:0] norm_data,
  input  logic norm_stream,
  input  logic norm_last,
  output logic norm_packet_done,
  output logic output_sent
);

  localparam int WORD_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    OUTPUT,
    RESPONSE
  } state_t;

  // Output skid buffer, with a marker on the last beat of each output packet
  logic push;
  logic push_ready;
  logic push_last;
  logic push_output_end;
  logic [63:0] push_data;
  logic head_valid;
  logic head_output_end;

  lstm_skid_buffer #(
    .WIDTH(66)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(push),
    .in_ready(push_ready),
    .in_data({push_output_end, push_last, push_data}),
    .out_valid(head_valid),
    .out_ready(egress_ready),
    .out_data({head_output_end, egress_last, egress_data})
  );

  // Gated like ingress_ready, so valid drops in the same edge as the reset
  assign egress_valid = head_valid & !rst;
  assign output_sent = head_valid & egress_ready & head_output_end;

  // Response command
  logic resp_load;
  logic resp_finish;
  logic held_memory;
  logic held_error;
  logic [7:0] held_tag;
  logic [7:0] held_address;
  logic [7:0] held_count;
  logic [31:0] held_data;

  assign resp_load = resp_valid;

  always_ff @(posedge clk) begin
    resp_busy <= rst ? 1'b0 : (resp_valid | (resp_busy & !resp_finish));
  end

  lstm_register_bank #(
    .WIDTH(58)
  ) u_command (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(resp_load),
    .d({resp_memory, resp_error, resp_tag, resp_address, resp_count, resp_data}),
    .q({held_memory, held_error, held_tag, held_address, held_count, held_data})
  );

  // Read data capture
  logic capture_valid;
  logic [127:0] capture_data;
  logic [127:0] read_merge;

  always_comb begin
    read_merge = '0;
    for (int p = 0; p <= HEADS; p++) begin
      read_merge = read_merge | (cfg_read_valid[p] ? cfg_read_data[p] : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    capture_valid <= rst ? 1'b0 : |cfg_read_valid;
  end

  lstm_register_bank #(
    .WIDTH(128)
  ) u_capture (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(|cfg_read_valid),
    .d(read_merge),
    .q(capture_data)
  );

  // Word buffer with credits counted from the read request
  logic [127:0] word [WORD_DEPTH];
  logic [1:0] word_write;
  logic [1:0] word_read;
  logic [2:0] word_count;
  logic [2:0] reserved;
  logic word_pop;

  for (genvar w = 0; w < WORD_DEPTH; w++) begin : g_word
    lstm_register_bank #(
      .WIDTH(128)
    ) u_word (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(capture_valid && word_write == 2'(w)),
      .d(capture_data),
      .q(word[w])
    );
  end

  always_ff @(posedge clk) begin
    word_write <= rst ? '0 : word_write + 2'(capture_valid);
    word_read <= rst ? '0 : word_read + 2'(word_pop);
    word_count <= rst ? '0 : word_count + 3'(capture_valid) - 3'(word_pop);
    reserved <= rst ? '0 : reserved + 3'(read_issue) - 3'(word_pop);
  end

  assign read_credit = (reserved < 3'(WORD_DEPTH));

  // Packetizer
  state_t state;
  state_t state_next;
  logic half;
  logic half_next;
  logic [7:0] words_left;
  logic [7:0] words_left_next;
  logic words_load;
  logic out_stream;
  logic out_stream_next;
  logic [15:0] step_number [STREAMS];
  logic [127:0] word_head;

  assign word_head = word[word_read];

  always_comb begin
    state_next = state;
    half_next = half;
    words_left_next = words_left;
    words_load = 1'b0;
    out_stream_next = out_stream;
    push = 1'b0;
    push_last = 1'b0;
    push_output_end = 1'b0;
    push_data = '0;
    norm_ready = 1'b0;
    resp_finish = 1'b0;
    word_pop = 1'b0;
    norm_packet_done = 1'b0;

    case (state)
      IDLE: begin
        if (push_ready) begin
          if (resp_busy) begin
            push = 1'b1;
            push_data = {(held_memory ? EG_MEM_DATA : EG_REG_DATA), held_error, 6'd0, 1'b0,
                         held_tag, held_address, 32'd0};
            push_last = held_error;
            resp_finish = held_error;
            half_next = 1'b0;
            words_load = 1'b1;
            words_left_next = held_count;
            if (!held_error) begin
              state_next = RESPONSE;
            end
          end else if (norm_valid) begin
            push = 1'b1;
            push_data = {EG_OUTPUT, 7'd0, norm_stream, step_number[norm_stream], 32'd0};
            out_stream_next = norm_stream;
            state_next = OUTPUT;
          end
        end
      end

      OUTPUT: begin
        norm_ready = push_ready;
        if (norm_valid && push_ready) begin
          push = 1'b1;
          push_data = norm_data;
          push_last = norm_last;
          push_output_end = norm_last;
          if (norm_last) begin
            norm_packet_done = 1'b1;
            state_next = IDLE;
          end
        end
      end

      RESPONSE: begin
        if (!held_memory) begin
          if (push_ready) begin
            push = 1'b1;
            push_data = {32'd0, held_data};
            push_last = 1'b1;
            resp_finish = 1'b1;
            state_next = IDLE;
          end
        end else if (push_ready && word_count != '0) begin
          push = 1'b1;
          push_data = half ? word_head[127:64] : word_head[63:0];
          half_next = !half;
          if (half) begin
            word_pop = 1'b1;
            words_load = 1'b1;
            words_left_next = words_left - 8'd1;
            if (words_left == 8'd0) begin
              push_last = 1'b1;
              resp_finish = 1'b1;
              state_next = IDLE;
            end
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= rst ? IDLE : state_next;
    half <= rst ? 1'b0 : half_next;
    out_stream <= rst ? 1'b0 : out_stream_next;
  end

  lstm_register_bank #(
    .WIDTH(8)
  ) u_words_left (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(words_load),
    .d(words_left_next),
    .q(words_left)
  );

  // Output step numbers, one per stream, in the order the steps started
  for (genvar s = 0; s < STREAMS; s++) begin : g_step_number
    lstm_register_bank #(
      .WIDTH(16)
    ) u_step_number (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(norm_packet_done && out_stream == 1'(s)),
      .d(step_number[s] + 16'd1),
      .q(step_number[s])
    );
  end

endmodule
