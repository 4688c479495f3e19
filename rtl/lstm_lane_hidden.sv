// Hidden vector buffers of the head lane
// Each stream has two 64-entry INT8 buffers: the running step reads one while its own hidden values
// return into the other, and the two trade roles at every step start of that stream. The bytes of the
// word being read are selected in the read cycle, beside the SRAM address, and each tree registers
// them at its own column. A first step selects zeros.
module lstm_lane_hidden #(
  parameter int ROW_CYCLES = 8,
  parameter int TREE = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step_start,
  input  logic step_stream,

  input  logic hid_valid,
  input  logic hid_stream,
  input  logic [5:0] hid_row,
  input  logic [7:0] hid_data,

  input  logic read_valid,
  input  logic read_stream,
  input  logic read_first,
  input  logic [$clog2(ROW_CYCLES / 2) - 1:0] read_slice,

  output logic [TREE * 8 - 1:0] selected
);

  import lstm_pkg::*;

  localparam int TREE_BITS = $clog2(TREE);
  localparam int LOOP_LIMIT = 40;
  localparam int ELAPSED_BITS = 12;

  logic [STREAMS - 1:0] write_select_q;
  logic select_clk;
  logic [7:0] buffer [STREAMS][2][ROWS];
  logic [ROWS - 1:0] written [STREAMS][2];

  // Buffer roles
  lstm_clock_gate u_select_gate (
    .clk(clk),
    .enable(rst | step_start),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      write_select_q[s] <= rst ? 1'b0 : write_select_q[s] ^ (step_stream == 1'(s));
    end
  end

  // Buffer entries and written flags
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar k = 0; k < 2; k++) begin : g_buffer
      logic writing;
      logic clearing;
      logic [ROWS - 1:0] written_q;
      logic flags_clk;

      assign writing = hid_valid & (hid_stream == 1'(s)) & (write_select_q[s] == 1'(k));
      assign clearing = step_start & (step_stream == 1'(s)) & (write_select_q[s] != 1'(k));

      for (genvar r = 0; r < ROWS; r++) begin : g_entry
        logic [7:0] entry_q;
        logic entry_clk;

        lstm_clock_gate u_entry_gate (
          .clk(clk),
          .enable(rst | (writing & (hid_row == 6'(r)))),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= rst ? '0 : hid_data;
        end

        assign buffer[s][k][r] = entry_q;
      end

      // The flags only feed the assertion below and are removed by synthesis
      lstm_clock_gate u_flags_gate (
        .clk(clk),
        .enable(rst | writing | clearing),
        .test_enable(scan_en),
        .gated_clk(flags_clk)
      );

      always_ff @(posedge flags_clk) begin
        written_q <= rst ? '1 : clearing ? '0 : written_q | (ROWS'(1) << hid_row);
      end

      assign written[s][k] = written_q;
    end
  end

  // Operand select
  // In the cycle of step_start the roles have not traded yet, so the step reads the buffer that is
  // still selected for writing.
  logic read_select;

  assign read_select = write_select_q[read_stream] ^ !step_start;

  always_comb begin
    for (int b = 0; b < TREE; b++) begin
      selected[b * 8 +: 8] = read_first ? 8'h00 : buffer[read_stream][read_select][{read_slice, TREE_BITS'(b)}];
    end
  end

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Every hidden value read was written during the previous step of the stream
  always @(posedge clk) begin
    if (checks_armed && !rst && read_valid && !read_first) begin
      for (int b = 0; b < TREE; b++) begin
        assert (written[read_stream][read_select][{read_slice, TREE_BITS'(b)}])
          else $error("lane: hidden value %0d of stream %0d read before it was written",
                      {read_slice, TREE_BITS'(b)}, read_stream);
      end
    end
  end

  // Recurrence loop bound
  // The row's last product register was valid ROW_CYCLES * (row + 1) + 1 cycles after step_start
  // reached the input register. The value is in the buffer one cycle after this one, and can reach
  // the operand registers one cycle later.
  logic [ELAPSED_BITS - 1:0] elapsed_q [STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        elapsed_q[s] <= '1;
      end else if (step_start && step_stream == 1'(s)) begin
        elapsed_q[s] <= ELAPSED_BITS'(1);
      end else if (elapsed_q[s] != '1) begin
        elapsed_q[s] <= elapsed_q[s] + 1'b1;
      end
    end
  end

  int loop;

  assign loop = int'(elapsed_q[hid_stream]) + 2 - (ROW_CYCLES * (int'(hid_row) + 1) + 1);

  always @(posedge clk) begin
    if (checks_armed && !rst && hid_valid) begin
      assert (loop >= 1 && loop <= LOOP_LIMIT)
        else $error("lane: hidden row %0d of stream %0d took %0d cycles from its last product",
                    hid_row, hid_stream, loop);
    end
  end

endmodule
