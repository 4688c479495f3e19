// Two-entry buffer between valid/ready links, with in_ready straight from a register
// The head entry drives the outputs. The spare entry catches the beat that arrives in the
// cycle after the head stalls, which is what lets in_ready be registered at full rate.
module lstm_skid_buffer #(
  parameter int WIDTH = 129
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid;
  logic spare_valid;
  logic ready_q;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;

  logic push;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;
  logic [WIDTH-1:0] head_data_next;

  assign push = in_valid & ready_q;
  assign pop = head_valid & out_ready;

  // Entry moves
  assign head_load = (!head_valid | pop) & (spare_valid | push);
  assign spare_load = push & head_valid & !pop;
  assign head_valid_next = (head_valid & !pop) | spare_valid | push;
  assign spare_valid_next = spare_valid ? !pop : spare_load;
  assign head_data_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    head_valid <= rst ? 1'b0 : head_valid_next;
    spare_valid <= rst ? 1'b0 : spare_valid_next;
    ready_q <= rst ? 1'b0 : !spare_valid_next;
  end

  lstm_register_bank #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(head_load),
    .d(head_data_next),
    .q(head_data)
  );

  lstm_register_bank #(
    .WIDTH(WIDTH)
  ) u_spare (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(spare_load),
    .d(in_data),
    .q(spare_data)
  );

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
