// Pre-activation register between one lane and the gate partition
module lstm_forward_stage (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [127:0] in_data,

  output logic out_valid,
  output logic [127:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= rst ? 1'b0 : in_valid;
  end

  lstm_register_bank #(
    .WIDTH(128)
  ) u_row (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(in_valid),
    .d(in_data),
    .q(out_data)
  );

endmodule
