// Self-checking testbench of the arithmetic units, one unit per run (+unit=NAME +vectors=FILE)
`timescale 1ns/1ps
module lstm_unit_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;

  always #5 clk = ~clk;

  // Units
  logic [31:0] add_result;
  logic [31:0] mul_result;
  logic [31:0] int_to_fp32_result;
  logic [31:0] exp_result;
  logic [31:0] tanh_result;
  logic [31:0] sigmoid_result;
  logic [31:0] tanh_sigmoid_result;
  logic [31:0] recip_result;
  logic [31:0] rsqrt_result;
  logic [7:0] to_hq_result;
  logic [15:0] to_bf16_result;

  lstm_fp32_add u_add (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(operand_a),
    .b(operand_b),
    .result(add_result)
  );

  lstm_fp32_mul u_mul (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(operand_a),
    .b(operand_b),
    .result(mul_result)
  );

  lstm_int_to_fp32 u_int_to_fp32 (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .value(operand_a),
    .result(int_to_fp32_result)
  );

  lstm_fp32_exp u_exp (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .result(exp_result)
  );

  lstm_fp32_tanh_sigmoid u_tanh (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .sigmoid(1'b0),
    .result(tanh_result)
  );

  lstm_fp32_tanh_sigmoid u_sigmoid (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .sigmoid(1'b1),
    .result(sigmoid_result)
  );

  lstm_fp32_tanh_sigmoid u_tanh_sigmoid (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .sigmoid(operand_b[0]),
    .result(tanh_sigmoid_result)
  );

  lstm_fp32_recip u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .result(recip_result)
  );

  lstm_fp32_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .result(rsqrt_result)
  );

  lstm_fp32_to_hq u_to_hq (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .h(operand_a),
    .result(to_hq_result)
  );

  lstm_fp32_to_bf16 u_to_bf16 (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(operand_a),
    .result(to_bf16_result)
  );

  // Unit selection
  string unit;
  string path;
  int latency;

  function automatic logic [31:0] unit_result();
    case (unit)
      "add": return add_result;
      "mul": return mul_result;
      "int_to_fp32": return int_to_fp32_result;
      "exp": return exp_result;
      "tanh": return tanh_result;
      "sigmoid": return sigmoid_result;
      "tanh_sigmoid": return tanh_sigmoid_result;
      "recip": return recip_result;
      "rsqrt": return rsqrt_result;
      "to_hq": return {24'd0, to_hq_result};
      "to_bf16": return {16'd0, to_bf16_result};
      default: return 32'hxxxx_xxxx;
    endcase
  endfunction

  function automatic int unit_latency();
    case (unit)
      "add": return 2;
      "mul": return 2;
      "int_to_fp32": return 1;
      "exp": return 3;
      "tanh": return 4;
      "sigmoid": return 4;
      "tanh_sigmoid": return 4;
      "recip": return 4;
      "rsqrt": return 6;
      "to_hq": return 1;
      "to_bf16": return 1;
      default: return -1;
    endcase
  endfunction

  // Vectors
  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_result[$];

  task automatic read_vectors();
    int file;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 3 || line[0] == "/") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", a, b, r) == 3) begin
        vector_a.push_back(a);
        vector_b.push_back(b);
        vector_result.push_back(r);
      end
    end
    $fclose(file);
  endtask

  // Run
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int issued_index[$];
  int issued_cycle[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_due();
    while (issued_cycle.size() > 0 && issued_cycle[0] + latency == cycle) begin
      int index;
      logic [31:0] got;
      index = issued_index.pop_front();
      void'(issued_cycle.pop_front());
      got = unit_result();
      checked++;
      if (got !== vector_result[index]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %s vector %0d: a %08h b %08h expected %08h got %08h",
                   unit, index, vector_a[index], vector_b[index], vector_result[index], got);
        end
      end
    end
  endtask

  initial begin
    int next;
    int seed;
    if (!$value$plusargs("unit=%s", unit)) begin
      unit = "";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    latency = unit_latency();
    read_vectors();
    if (latency < 0 || vector_a.size() == 0) begin
      $display("no unit %s or no vectors in %s", unit, path);
      $display("BENCH FAIL");
      $fatal(1);
    end

    // Reset, then every output register must read zero
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (unit_result() !== 32'd0) begin
      $display("result %08h after reset", unit_result());
      errors++;
    end

    // Stream with random gaps; operands change while in_valid is low
    next = 0;
    while (next < vector_a.size() || issued_index.size() > 0) begin
      @(negedge clk);
      check_due();
      if (next < vector_a.size() && ($urandom % 4) != 0) begin
        in_valid = 1'b1;
        operand_a = vector_a[next];
        operand_b = vector_b[next];
        issued_index.push_back(next);
        issued_cycle.push_back(cycle);
        next++;
      end else begin
        in_valid = 1'b0;
        operand_a = $urandom;
        operand_b = $urandom;
      end
    end

    $display("%s: %0d vectors checked, %0d errors", unit, checked, errors);
    if (errors == 0 && checked == vector_a.size()) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
