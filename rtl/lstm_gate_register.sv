// Clock-gated register bank of the gate partition
module lstm_gate_register #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  lstm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= rst ? '0 : d;
  end

endmodule
