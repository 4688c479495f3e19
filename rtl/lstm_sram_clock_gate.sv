// Clock gate for one SRAM macro
// The macro's clock pin is 25 fF, so a 5x gate keeps its edge inside 85 ps at SS.
module lstm_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
