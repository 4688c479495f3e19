// One pipeline stage of the network bus on net_clk
module lstm_net_stage (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [511:0] in_data,

  output logic out_valid,
  output logic [511:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= rst ? 1'b0 : in_valid;
  end

  lstm_register_bank #(
    .WIDTH(512)
  ) u_data (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(in_valid),
    .d(in_data),
    .q(out_data)
  );

endmodule
