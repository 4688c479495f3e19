// Control and status registers
module lstm_registers
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Access from the decoder
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Error events
  input  logic error_busy,
  input  logic error_projection_dropped,
  input  logic error_bad_packet,

  // Status from the sequencer
  input  logic stopped,
  input  logic [1:0] loaded0,
  input  logic [1:0] loaded1,
  input  logic [31:0] steps0,
  input  logic [31:0] steps1,

  output logic run,
  output logic [31:0] norm_eps
);

  logic control_write;
  logic error_write;
  logic eps_write;

  assign control_write = write & (address == REG_CONTROL);
  assign error_write = write & (address == REG_ERROR);
  assign eps_write = write & (address == REG_NORM_EPS);

  // CONTROL
  lstm_register_bank #(
    .WIDTH(1)
  ) u_control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(control_write),
    .d(write_data[0]),
    .q(run)
  );

  // ERROR, write 1 to clear
  // A new event wins over a clear in the same cycle.
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set[ERR_BUSY] = error_busy;
  assign error_set[ERR_PROJ_DROPPED] = error_projection_dropped;
  assign error_set[ERR_BAD_PACKET] = error_bad_packet;
  assign error_clear = error_write ? write_data[2:0] : 3'b000;

  lstm_register_bank #(
    .WIDTH(3)
  ) u_error (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(error_write | (|error_set)),
    .d((error & ~error_clear) | error_set),
    .q(error)
  );

  // NORM_EPS, stored inverted against its reset value so that the bank clears to it
  logic [31:0] eps_flipped;

  lstm_register_bank #(
    .WIDTH(32)
  ) u_norm_eps (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(eps_write),
    .d(write_data ^ NORM_EPS_RESET),
    .q(eps_flipped)
  );

  assign norm_eps = eps_flipped ^ NORM_EPS_RESET;

  // Read
  logic [31:0] status;

  assign status = {26'd0, loaded1, loaded0, stopped, run};

  always_comb begin
    case (address)
      REG_CONTROL: read_data = {31'd0, run};
      REG_STATUS: read_data = status;
      REG_ERROR: read_data = {29'd0, error};
      REG_STEPS0: read_data = steps0;
      REG_STEPS1: read_data = steps1;
      REG_NORM_EPS: read_data = norm_eps;
      REG_IDENT: read_data = IDENT_VALUE;
      default: read_data = '0;
    endcase
  end

endmodule
