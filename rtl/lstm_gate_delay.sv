// Chain of clock-gated registers, each stage loading while its input is valid
module lstm_gate_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [DEPTH-1:0] load,
  input  logic [WIDTH-1:0] d,
  output logic [DEPTH:1][WIDTH-1:0] q
);

  logic [DEPTH:0][WIDTH-1:0] stage;

  assign stage[0] = d;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    lstm_gate_register #(.WIDTH(WIDTH)) u_stage (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(load[s]),
      .d(stage[s]),
      .q(stage[s+1])
    );
  end

  assign q = stage[DEPTH:1];

endmodule
