// 256 x 64 single-port SRAM with its own clock gate
// A read returns the word in the next cycle, and the output holds until the next access.
module lstm_sram_256x64 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  lstm_sram_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable | rst),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk(sram_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
