#!/usr/bin/env bash
# Writes the hold-buffer check's cases in this folder: make_cases.sh
set -euo pipefail
cd "$(dirname "$0")"

# A lane-like final netlist: eight scan flops, a little logic, a port buffer, a setup buffer, one
# SRAM and a tap, then the hold buffers given as arguments
netlist() {
  local file=$1
  shift
  mkdir -p "$(dirname "$file")"
  {
    echo "// Written by tests/cases/hold_area/make_cases.sh"
    echo "module lstm_lane (core_clk,"
    echo "    scan_en,"
    echo "    step_start,"
    echo "    pre_valid);"
    echo " input core_clk;"
    echo " input scan_en;"
    echo " input step_start;"
    echo " output pre_valid;"
    echo
    for net in $(seq 0 11); do
      printf ' wire _%03d_;\n' "$net"
    done
    echo " wire [1:0] rd_out;"
    echo
    for flop in $(seq 0 7); do
      printf ' SDFHx1_ASAP7_75t_R \\u_stage.q_reg[%d]  (.CLK(core_clk),\n' "$flop"
      printf '    .D(_%03d_),\n' "$flop"
      echo "    .SE(scan_en),"
      printf '    .SI(_%03d_),\n' "$((flop + 1))"
      printf '    .QN(_%03d_));\n' "$((flop + 1))"
    done
    echo " NAND2xp5_ASAP7_75t_R _100_ (.A(step_start),"
    echo "    .B(_008_),"
    echo "    .Y(_009_));"
    echo " NAND2xp5_ASAP7_75t_R _101_ (.A(_009_),"
    echo "    .B(rd_out[0]),"
    echo "    .Y(_010_));"
    echo " INVx1_ASAP7_75t_R _102_ (.A(_010_),"
    echo "    .Y(_011_));"
    echo " BUFx4_ASAP7_75t_R output1 (.A(_011_),"
    echo "    .Y(pre_valid));"
    echo " BUFx2_ASAP7_75t_R rebuffer2 (.A(_009_),"
    echo "    .Y(_000_));"
    echo " TAPCELL_ASAP7_75t_R TAP_0 ();"
    echo " fakeram7_128x64 \\u_scale.u_macro  (.rd_out({rd_out[1],"
    echo "    rd_out[0]}),"
    echo "    .clk(core_clk));"
    for name in "$@"; do
      echo " BUFx2_ASAP7_75t_R $name (.A(_001_),"
      echo "    .Y(_002_));"
    done
    echo "endmodule"
  } > "$file"
}

# One list a stage, the first line saying where it came from
list() {
  local file=$1
  shift
  mkdir -p "$(dirname "$file")"
  {
    echo "# Written by tests/cases/hold_area/make_cases.sh"
    for name in "$@"; do
      echo "$name"
    done
  } > "$file"
}

rm -rf pass over unlisted no_list

# Passes at 4.29%: hold3 was listed but a later repair removed it, and the routing stage's round
# did not run
netlist pass/lane/final.v hold1 hold2
list pass/lane/hold_cells.8_cts.list hold1
list pass/lane/hold_cells.9_grt.list hold2 hold3
list pass/lane/hold_cells.10_route.list

# The ECO's revision of the same, with one hold buffer more, passes at 6.30%
netlist pass/eco/lane/final.v hold1 hold2 hold8
list pass/eco/lane/hold_cells.eco.list hold8

# Four more hold buffers from the routing stage take the share to 11.86%
netlist over/lane/final.v hold1 hold2 hold4 hold5 hold6 hold7
list over/lane/hold_cells.8_cts.list hold1
list over/lane/hold_cells.9_grt.list hold2
list over/lane/hold_cells.10_route.list hold4 hold5 hold6 hold7

# hold4 is in the netlist but in no list
netlist unlisted/lane/final.v hold1 hold2 hold4
list unlisted/lane/hold_cells.8_cts.list hold1
list unlisted/lane/hold_cells.9_grt.list hold2
list unlisted/lane/hold_cells.10_route.list

# The routing stage's list is missing
netlist no_list/lane/final.v hold1 hold2
list no_list/lane/hold_cells.8_cts.list hold1
list no_list/lane/hold_cells.9_grt.list hold2
