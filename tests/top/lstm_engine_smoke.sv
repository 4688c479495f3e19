// Smoke test of the engine top: registers, memory load and read, one step, network bus
`timescale 1ns / 1ps

module lstm_engine_smoke;
  import lstm_pkg::*;

  logic core_clk = 1'b0;
  logic net_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [127:0] ingress_data = '0;
  logic ingress_last = 1'b0;
  logic egress_valid;
  logic egress_ready = 1'b0;
  logic [63:0] egress_data;
  logic egress_last;
  logic [511:0] net_in_data = '0;
  logic net_in_valid = 1'b0;
  logic [511:0] net_out_data;
  logic net_out_valid;
  logic scan_en = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  always #0.588 core_clk = !core_clk;
  always #0.5 net_clk = !net_clk;

  lstm_engine dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  // Ingress driver, changes on the falling edge
  task automatic send(input logic [127:0] data, input logic last);
    logic taken;
    @(negedge core_clk);
    ingress_valid = 1'b1;
    ingress_data = data;
    ingress_last = last;
    do begin
      taken = ingress_ready;
      @(negedge core_clk);
    end while (!taken);
    ingress_valid = 1'b0;
  endtask

  function automatic logic [127:0] header(input logic [7:0] opcode, input logic [7:0] target,
                                          input logic [7:0] address, input logic [7:0] tag,
                                          input logic [7:0] count, input logic [31:0] data);
    return {opcode, target, address, tag, count, 56'd0, data};
  endfunction

  // Egress monitor with a little back-pressure
  logic [63:0] received [$];
  logic received_last [$];
  int pressure = 0;

  always @(negedge core_clk) begin
    pressure = (pressure + 1) % 7;
    egress_ready = (pressure != 3);
    if (egress_valid && egress_ready) begin
      received.push_back(egress_data);
      received_last.push_back(egress_last);
    end
  end

  task automatic expect_beats(input int count, input int timeout);
    int waited = 0;
    while (received.size() < count && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (received.size() < count) begin
      failed++;
      $display("FAIL timeout waiting for %0d egress beats, have %0d", count, received.size());
    end
  endtask

  task automatic register_read(input logic [7:0] address, input logic [7:0] tag, output logic [31:0] value);
    received.delete();
    received_last.delete();
    send(header(OP_REG_READ, 8'h00, address, tag, 8'h00, 32'h0), 1'b1);
    expect_beats(2, 200);
    check("register read header", received[0], {EG_REG_DATA, 8'h00, tag, address, 32'h0});
    check("register read last", {received_last[0], received_last[1]}, 2'b01);
    value = received[1][31:0];
  endtask

  // Network monitor
  logic [31:0] net_seen [$];

  always @(negedge net_clk) begin
    if (net_out_valid) begin
      net_seen.push_back(net_out_data[31:0]);
    end
  end

  logic [31:0] value;
  logic [127:0] words [3];

  initial begin
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    net_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    check("control outputs after reset", {ingress_ready, egress_valid, egress_last, net_out_valid}, 4'b1000);

    // Registers
    register_read(REG_IDENT, 8'h11, value);
    check("IDENT", value, IDENT_VALUE);
    register_read(REG_STATUS, 8'h12, value);
    check("STATUS after reset", value, 32'h2);
    register_read(REG_NORM_EPS, 8'h13, value);
    check("NORM_EPS reset", value, NORM_EPS_RESET);
    send(header(OP_REG_WRITE, 8'h00, REG_NORM_EPS, 8'h00, 8'h00, 32'h3456_789A), 1'b1);
    register_read(REG_NORM_EPS, 8'h14, value);
    check("NORM_EPS write", value, 32'h3456_789A);

    // Lane memory load across the end of the memory, then read back
    words[0] = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    words[1] = 128'hDEAD_BEEF_0000_1111_2222_3333_4444_5555;
    words[2] = 128'h0F0F_0F0F_F0F0_F0F0_AAAA_5555_AAAA_5555;
    send(header(OP_MEM_LOAD, 8'h41, 8'd254, 8'h00, 8'd2, 32'h0), 1'b0);
    send(words[0], 1'b0);
    send(words[1], 1'b0);
    send(words[2], 1'b1);
    received.delete();
    received_last.delete();
    send(header(OP_MEM_READ, 8'h41, 8'd254, 8'h21, 8'd2, 32'h0), 1'b1);
    expect_beats(7, 400);
    check("memory read header", received[0], {EG_MEM_DATA, 8'h00, 8'h21, 8'd254, 32'h0});
    for (int w = 0; w < 3; w++) begin
      check("memory read word", {received[2*w+2], received[2*w+1]}, words[w]);
    end
    check("memory read last", received_last[6], 1'b1);

    // Gate normalization buffer, 128 deep and 64 bits wide
    send(header(OP_MEM_LOAD, 8'h86, 8'd127, 8'h00, 8'd1, 32'h0), 1'b0);
    send(words[0], 1'b0);
    send(words[1], 1'b1);
    received.delete();
    received_last.delete();
    send(header(OP_MEM_READ, 8'h86, 8'd127, 8'h22, 8'd1, 32'h0), 1'b1);
    expect_beats(5, 400);
    check("gate read word 0", {received[2], received[1]}, {64'd0, words[0][63:0]});
    check("gate read word 1", {received[4], received[3]}, {64'd0, words[1][63:0]});

    // Bad register read gets an error response
    received.delete();
    received_last.delete();
    send(header(OP_REG_READ, 8'h00, 8'd9, 8'h33, 8'h00, 32'h0), 1'b1);
    expect_beats(1, 200);
    check("error response", {received_last[0], received[0]}, {1'b1, EG_REG_DATA, 8'h80, 8'h33, 8'd9, 32'h0});
    register_read(REG_ERROR, 8'h15, value);
    check("bad_packet", value, 32'h4);
    send(header(OP_REG_WRITE, 8'h00, REG_ERROR, 8'h00, 8'h00, 32'h7), 1'b1);

    // One first step of stream 0
    send(header(OP_PROJECTION, 8'h02, 8'h00, 8'h00, 8'h00, 32'h0), 1'b0);
    for (int b = 0; b < 128; b++) begin
      send({64'(2*b+1), 64'(2*b)}, b == 127);
    end
    register_read(REG_STATUS, 8'h16, value);
    check("STATUS loaded", value, 32'h6);
    received.delete();
    received_last.delete();
    send(header(OP_REG_WRITE, 8'h00, REG_CONTROL, 8'h00, 8'h00, 32'h1), 1'b1);
    expect_beats(65, 3000);
    check("output header", received[0], {EG_OUTPUT, 8'h00, 16'd0, 32'h0});
    check("output last", received_last[64], 1'b1);
    send(header(OP_REG_WRITE, 8'h00, REG_CONTROL, 8'h00, 8'h00, 32'h0), 1'b1);
    register_read(REG_STEPS0, 8'h17, value);
    check("STEPS0", value, 32'd1);
    register_read(REG_STATUS, 8'h18, value);
    check("STATUS stopped", value, 32'h2);

    // Network bus, two net_clk edges
    @(negedge net_clk);
    net_in_valid = 1'b1;
    net_in_data = {16{32'hCAFE_F00D}};
    @(negedge net_clk);
    net_in_valid = 1'b0;
    check("net one edge", {net_out_valid}, 1'b0);
    @(negedge net_clk);
    check("net two edges", {net_out_valid, net_out_data[127:0]}, {1'b1, {4{32'hCAFE_F00D}}});

    // Core reset in the middle of a projection packet, then a read as the first packet
    send(header(OP_PROJECTION, 8'h01, 8'h00, 8'h00, 8'h00, 32'h0), 1'b0);
    for (int b = 0; b < 10; b++) begin
      send(128'(b), 1'b0);
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    check("ingress_ready in reset", {ingress_ready, egress_valid}, 2'b00);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    received.delete();
    received_last.delete();
    register_read(REG_STATUS, 8'h19, value);
    check("STATUS after reset in a packet", value, 32'h2);
    register_read(REG_STEPS0, 8'h1A, value);
    check("STEPS0 after reset", value, 32'd0);

    // Net reset: of beats on every edge, the first two after the rise are dropped
    @(negedge net_clk);
    net_rst_n = 1'b0;
    net_in_valid = 1'b1;
    repeat (4) @(negedge net_clk);
    net_rst_n = 1'b1;
    net_seen.delete();
    for (int e = 1; e <= 5; e++) begin
      net_in_data = 512'(e);
      @(negedge net_clk);
    end
    net_in_valid = 1'b0;
    repeat (6) @(negedge net_clk);
    check("net beats after reset", {32'(net_seen.size()), net_seen[0]}, {32'd3, 32'd3});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "smoke test timed out");
  end

endmodule
