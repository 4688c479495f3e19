// Ingress link and packet decoder
// Beats enter through a skid buffer, so ingress_ready comes from a register. The decoder
// reads one header at a time, writes registers, turns memory loads and reads into one
// configuration access per cycle, and splits each projection beat into two buffer writes.
// A new header is only decoded while the engine runs or is stopped, never while stopping.
module lstm_ingress
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Link
  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [127:0] ingress_data,
  input  logic ingress_last,

  // Engine state
  input  logic run,
  input  logic stopped,
  input  logic [1:0] buffer_free,
  input  logic [1:0] fill_buffer,

  // Projection buffer claims
  output logic proj_claim,
  output logic proj_done,
  output logic proj_claim_stream,
  output logic proj_claim_first,

  // Registers
  output logic reg_write,
  output logic [7:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  output logic error_busy,
  output logic error_projection_dropped,
  output logic error_bad_packet,

  // Responses
  output logic resp_valid,
  output logic resp_memory,
  output logic resp_error,
  output logic [7:0] resp_tag,
  output logic [7:0] resp_address,
  output logic [7:0] resp_count,
  output logic [31:0] resp_data,
  input  logic resp_busy,
  input  logic read_credit,
  output logic read_issue,

  // Partition configuration, lanes 0 to 3 then the gate
  output logic [HEADS:0] cfg_valid,
  output logic cfg_write,
  output logic [2:0] cfg_mem,
  output logic [7:0] cfg_address,
  output logic [127:0] cfg_write_data,

  // Projection buffer writes
  output logic proj_valid,
  output logic proj_stream,
  output logic proj_buffer,
  output logic [7:0] proj_address,
  output logic [63:0] proj_data
);

  typedef enum logic [2:0] {
    HEADER,
    PROJ_WAIT,
    PROJ_DATA,
    LOAD_DATA,
    READ_ISSUE,
    DISCARD
  } state_t;

  // Skid buffer
  logic ready_q;
  logic beat_valid;
  logic beat_take;
  logic [128:0] beat;
  logic [127:0] beat_data;
  logic beat_last;

  lstm_skid_buffer #(
    .WIDTH(129)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_ready(ready_q),
    .in_data({ingress_last, ingress_data}),
    .out_valid(beat_valid),
    .out_ready(beat_take),
    .out_data(beat)
  );

  // The port is gated with the synchronized reset so that it drops in the same edge as
  // the reset itself, one edge before the registers behind it are cleared.
  assign ingress_ready = ready_q & !rst;

  assign beat_data = beat[127:0];
  assign beat_last = beat[128];

  // Header fields
  logic [7:0] opcode;
  logic [7:0] target;
  logic [7:0] header_address;
  logic header_stream;
  logic header_first;
  logic target_unit;
  logic [1:0] target_lane;
  logic [2:0] target_mem;
  logic target_bad;
  logic target_half_depth;

  assign opcode = beat_data[127:120];
  assign target = beat_data[119:112];
  assign header_address = beat_data[111:104];
  assign header_stream = target[0];
  assign header_first = target[1];
  assign target_unit = target[7];
  assign target_lane = target[6:5];
  assign target_mem = target[2:0];
  assign target_bad = !target_unit & (target_mem > LANE_MEM_SCALE);
  // The scale memory and the normalization buffers have 128 words
  assign target_half_depth = target_unit ? (target_mem >= GATE_MEM_NORM0) : (target_mem == LANE_MEM_SCALE);

  // Packet state
  state_t state;
  state_t state_next;
  logic [7:0] word_address;
  logic [7:0] word_address_next;
  logic [7:0] remaining;
  logic [7:0] remaining_next;
  logic [6:0] beat_index;
  logic [6:0] beat_index_next;
  logic half;
  logic half_next;
  logic sink;
  logic sink_next;
  logic extra;
  logic extra_next;
  logic count_load;

  // Packet fields held from the header
  logic field_load;
  logic packet_stream;
  logic packet_first;
  logic packet_header_last;
  logic packet_unit;
  logic [1:0] packet_lane;
  logic [2:0] packet_mem;
  logic packet_half_depth;

  lstm_register_bank #(
    .WIDTH(10)
  ) u_fields (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(field_load),
    .d({header_stream, header_first, beat_last, target_unit, target_lane, target_mem, target_half_depth}),
    .q({packet_stream, packet_first, packet_header_last, packet_unit, packet_lane, packet_mem, packet_half_depth})
  );

  // Decoder
  logic accept_header;
  logic buffer_ready;
  logic cfg_issue;
  logic cfg_issue_write;
  logic proj_write;

  assign accept_header = beat_valid & (run | stopped);
  assign buffer_ready = buffer_free[packet_stream];

  always_comb begin
    state_next = state;
    word_address_next = word_address;
    remaining_next = remaining;
    beat_index_next = beat_index;
    half_next = half;
    sink_next = sink;
    extra_next = extra;
    count_load = 1'b0;
    beat_take = 1'b0;
    field_load = 1'b0;
    proj_claim = 1'b0;
    proj_done = 1'b0;
    proj_claim_stream = packet_stream;
    proj_claim_first = packet_first;
    reg_write = 1'b0;
    error_busy = 1'b0;
    error_projection_dropped = 1'b0;
    error_bad_packet = 1'b0;
    resp_valid = 1'b0;
    resp_memory = 1'b0;
    resp_error = 1'b0;
    cfg_issue = 1'b0;
    cfg_issue_write = 1'b0;
    proj_write = 1'b0;

    case (state)
      HEADER: begin
        if (accept_header) begin
          count_load = 1'b1;
          word_address_next = header_address;
          remaining_next = beat_data[95:88];
          beat_index_next = '0;
          half_next = 1'b0;
          extra_next = 1'b0;

          case (opcode)
            OP_PROJECTION: begin
              beat_take = 1'b1;
              field_load = 1'b1;
              proj_claim_stream = header_stream;
              proj_claim_first = header_first;
              if (buffer_free[header_stream]) begin
                proj_claim = 1'b1;
                sink_next = 1'b1;
                if (beat_last) begin
                  proj_done = 1'b1;
                  error_bad_packet = 1'b1;
                end else begin
                  state_next = PROJ_DATA;
                end
              end else if (stopped) begin
                error_projection_dropped = 1'b1;
                sink_next = 1'b0;
                if (beat_last) begin
                  error_bad_packet = 1'b1;
                end else begin
                  state_next = PROJ_DATA;
                end
              end else begin
                state_next = PROJ_WAIT;
              end
            end

            OP_REG_WRITE: begin
              beat_take = 1'b1;
              if (header_address > REG_IDENT) begin
                error_bad_packet = 1'b1;
              end else if (header_address == REG_NORM_EPS && !stopped) begin
                error_busy = 1'b1;
              end else begin
                reg_write = 1'b1;
              end
              if (!beat_last) begin
                error_bad_packet = 1'b1;
                state_next = DISCARD;
              end
            end

            OP_REG_READ: begin
              if (!resp_busy) begin
                beat_take = 1'b1;
                resp_valid = 1'b1;
                if (header_address > REG_IDENT) begin
                  resp_error = 1'b1;
                  error_bad_packet = 1'b1;
                end
                if (!beat_last) begin
                  error_bad_packet = 1'b1;
                  state_next = DISCARD;
                end
              end
            end

            OP_MEM_LOAD: begin
              beat_take = 1'b1;
              field_load = 1'b1;
              if (target_bad) begin
                error_bad_packet = 1'b1;
                if (!beat_last) begin
                  state_next = DISCARD;
                end
              end else if (beat_last) begin
                error_bad_packet = 1'b1;
                error_busy = !stopped;
              end else begin
                sink_next = stopped;
                error_busy = !stopped;
                state_next = LOAD_DATA;
              end
            end

            OP_MEM_READ: begin
              if (!resp_busy) begin
                beat_take = 1'b1;
                field_load = 1'b1;
                resp_valid = 1'b1;
                resp_memory = 1'b1;
                if (!beat_last) begin
                  error_bad_packet = 1'b1;
                end
                if (target_bad) begin
                  resp_error = 1'b1;
                  error_bad_packet = 1'b1;
                end else if (!stopped) begin
                  resp_error = 1'b1;
                  error_busy = 1'b1;
                end
                if (resp_error) begin
                  if (!beat_last) begin
                    state_next = DISCARD;
                  end
                end else begin
                  extra_next = !beat_last;
                  state_next = READ_ISSUE;
                end
              end
            end

            default: begin
              beat_take = 1'b1;
              error_bad_packet = 1'b1;
              if (!beat_last) begin
                state_next = DISCARD;
              end
            end
          endcase
        end
      end

      // Header taken while running, no free buffer yet
      // The engine cannot stop here, because the write that clears run is still queued behind.
      PROJ_WAIT: begin
        if (buffer_ready) begin
          proj_claim = 1'b1;
          sink_next = 1'b1;
          if (packet_header_last) begin
            proj_done = 1'b1;
            error_bad_packet = 1'b1;
            state_next = HEADER;
          end else begin
            state_next = PROJ_DATA;
          end
        end
      end

      // Two buffer writes per beat, low word first
      PROJ_DATA: begin
        if (beat_valid) begin
          proj_write = sink;
          beat_take = half | !sink;
          half_next = sink & !half;
          if (beat_take) begin
            count_load = 1'b1;
            beat_index_next = beat_index + 7'd1;
            if (beat_last) begin
              proj_done = sink;
              error_bad_packet = (beat_index != 7'd127);
              state_next = HEADER;
            end else if (beat_index == 7'd127) begin
              proj_done = sink;
              error_bad_packet = 1'b1;
              state_next = DISCARD;
            end
          end
        end
      end

      LOAD_DATA: begin
        if (beat_valid) begin
          beat_take = 1'b1;
          count_load = 1'b1;
          cfg_issue = sink;
          cfg_issue_write = 1'b1;
          word_address_next = word_address + 8'd1;
          remaining_next = remaining - 8'd1;
          if (beat_last) begin
            error_bad_packet = (remaining != 8'd0);
            state_next = HEADER;
          end else if (remaining == 8'd0) begin
            error_bad_packet = 1'b1;
            state_next = DISCARD;
          end
        end
      end

      // Reads wait for room in the egress word buffer
      READ_ISSUE: begin
        if (read_credit) begin
          count_load = 1'b1;
          cfg_issue = 1'b1;
          word_address_next = word_address + 8'd1;
          remaining_next = remaining - 8'd1;
          if (remaining == 8'd0) begin
            state_next = extra ? DISCARD : HEADER;
          end
        end
      end

      DISCARD: begin
        if (beat_valid) begin
          beat_take = 1'b1;
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= rst ? HEADER : state_next;
    half <= rst ? 1'b0 : half_next;
    sink <= rst ? 1'b0 : sink_next;
    extra <= rst ? 1'b0 : extra_next;
  end

  lstm_register_bank #(
    .WIDTH(23)
  ) u_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(count_load),
    .d({word_address_next, remaining_next, beat_index_next}),
    .q({word_address, remaining, beat_index})
  );

  // Register and response fields come straight from the header beat
  assign reg_address = header_address;
  assign reg_write_data = beat_data[31:0];
  assign resp_tag = beat_data[103:96];
  assign resp_address = header_address;
  assign resp_count = beat_data[95:88];
  assign resp_data = reg_read_data;
  assign read_issue = cfg_issue & !cfg_issue_write;

  // Configuration access
  logic [HEADS:0] cfg_select;
  logic [7:0] cfg_address_next;

  always_comb begin
    cfg_select = '0;
    if (packet_unit) begin
      cfg_select[HEADS] = 1'b1;
    end else begin
      cfg_select[3'(packet_lane)] = 1'b1;
    end
  end

  assign cfg_address_next = packet_half_depth ? {1'b0, word_address[6:0]} : word_address;

  always_ff @(posedge clk) begin
    cfg_valid <= rst ? '0 : (cfg_issue ? cfg_select : '0);
  end

  lstm_register_bank #(
    .WIDTH(12)
  ) u_cfg_request (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(cfg_issue),
    .d({cfg_issue_write, packet_mem, cfg_address_next}),
    .q({cfg_write, cfg_mem, cfg_address})
  );

  lstm_register_bank #(
    .WIDTH(128)
  ) u_cfg_data (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(cfg_issue & cfg_issue_write),
    .d(beat_data),
    .q(cfg_write_data)
  );

  // Projection writes
  logic [63:0] proj_data_next;

  assign proj_data_next = half ? beat_data[127:64] : beat_data[63:0];

  always_ff @(posedge clk) begin
    proj_valid <= rst ? 1'b0 : proj_write;
  end

  lstm_register_bank #(
    .WIDTH(74)
  ) u_proj_request (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(proj_write),
    .d({packet_stream, fill_buffer[packet_stream], beat_index, half, proj_data_next}),
    .q({proj_stream, proj_buffer, proj_address, proj_data})
  );

endmodule
