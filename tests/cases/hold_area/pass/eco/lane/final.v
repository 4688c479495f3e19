// Written by tests/cases/hold_area/make_cases.sh
module lstm_lane (core_clk,
    scan_en,
    step_start,
    pre_valid);
 input core_clk;
 input scan_en;
 input step_start;
 output pre_valid;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _010_;
 wire _011_;
 wire [1:0] rd_out;

 SDFHx1_ASAP7_75t_R \u_stage.q_reg[0]  (.CLK(core_clk),
    .D(_000_),
    .SE(scan_en),
    .SI(_001_),
    .QN(_001_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[1]  (.CLK(core_clk),
    .D(_001_),
    .SE(scan_en),
    .SI(_002_),
    .QN(_002_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[2]  (.CLK(core_clk),
    .D(_002_),
    .SE(scan_en),
    .SI(_003_),
    .QN(_003_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[3]  (.CLK(core_clk),
    .D(_003_),
    .SE(scan_en),
    .SI(_004_),
    .QN(_004_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[4]  (.CLK(core_clk),
    .D(_004_),
    .SE(scan_en),
    .SI(_005_),
    .QN(_005_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[5]  (.CLK(core_clk),
    .D(_005_),
    .SE(scan_en),
    .SI(_006_),
    .QN(_006_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[6]  (.CLK(core_clk),
    .D(_006_),
    .SE(scan_en),
    .SI(_007_),
    .QN(_007_));
 SDFHx1_ASAP7_75t_R \u_stage.q_reg[7]  (.CLK(core_clk),
    .D(_007_),
    .SE(scan_en),
    .SI(_008_),
    .QN(_008_));
 NAND2xp5_ASAP7_75t_R _100_ (.A(step_start),
    .B(_008_),
    .Y(_009_));
 NAND2xp5_ASAP7_75t_R _101_ (.A(_009_),
    .B(rd_out[0]),
    .Y(_010_));
 INVx1_ASAP7_75t_R _102_ (.A(_010_),
    .Y(_011_));
 BUFx4_ASAP7_75t_R output1 (.A(_011_),
    .Y(pre_valid));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(_009_),
    .Y(_000_));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 fakeram7_128x64 \u_scale.u_macro  (.rd_out({rd_out[1],
    rd_out[0]}),
    .clk(core_clk));
 BUFx2_ASAP7_75t_R hold1 (.A(_001_),
    .Y(_002_));
 BUFx2_ASAP7_75t_R hold2 (.A(_001_),
    .Y(_002_));
 BUFx2_ASAP7_75t_R hold8 (.A(_001_),
    .Y(_002_));
endmodule
