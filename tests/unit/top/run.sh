#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/top/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module tb_top --Mdir "$work/obj" -o tb_top \
  "$root/rtl/ats_pkg.sv" "$here/standin_pkg.sv" \
  "$root/rtl/ats_sync.sv" "$root/rtl/ats_clock_mux.sv" \
  "$root/rtl/ats_sram_rf32x46.sv" "$root/tb/models/fakeregfile_32x46.sv" \
  "$root"/rtl/ats_top*.sv \
  "$here/standin_lane.sv" "$here/standin_template.sv" "$here/tb_top.sv" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

stuck=tb_top.dut.u_input.g_res[1].u_ram.u_macro
failed=0
run() {
  name=$1
  shift
  if "$work/obj/tb_top" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS' "$work/$name.log"; then
    echo "pass $name"
  else
    echo "FAIL $name (log in $work/$name.log)"
    tail -5 "$work/$name.log"
    failed=1
  fi
}

run registers          +test=registers
run flow               +test=flow +gap=30 +ready=60 +seed=1
run flow_busy          +test=flow +gap=0 +ready=100 +seed=2
run flow8              +test=flow8 +gap=10 +ready=80 +seed=3
run flow_fast_template +test=flow +gap=0 +ready=100 +seed=4 +cand_delay=2 +done_delay=3 +release_delay=1 +cost_delay=2
run flow_slow_source   +test=flow +gap=90 +ready=30 +seed=5
run throughput         +test=throughput
run hold               +test=hold +seed=6
run stall              +test=stall +seed=7
run register_reset     +test=register_reset
run register_reset_slow_clk +test=register_reset +clk_period=5000
run pipe_reset_short   +test=pipe_reset_short
run pipe_reset_long    +test=pipe_reset_long
run ack_reset          +test=ack_reset
run traffic_reset_1    +test=traffic_reset +seed=8 +gap=20 +ready=70
run traffic_reset_2    +test=traffic_reset +seed=9
run bist_run           +test=bist_run +seed=10
run bist_refuse        +test=bist_refuse +seed=11
run bist_stuck_top     +test=bist_fail +seed=12 "+stuck_macro=$stuck" +stuck_addr=5 +stuck_bit=3 +stuck_value=1 +expect_macro=29 +expect_addr=5
run bist_stuck_zero    +test=bist_fail +seed=13 "+stuck_macro=tb_top.dut.u_input.g_tpl[1].u_ram.u_macro" +stuck_addr=31 +stuck_bit=45 +stuck_value=0 +expect_macro=35 +expect_addr=31
run bist_stuck_late    +test=bist_fail +seed=16 "+stuck_macro=tb_top.dut.u_input.g_pred[0].u_ram.u_macro" +stuck_addr=9 +stuck_bit=0 +stuck_value=1 +stuck_after=4 +expect_macro=32 +expect_addr=9
run bist_lane_fail     +test=bist_fail +seed=14 +fail_macro=17 +fail_addr=40 +fail_nth=5 +expect_macro=17 +expect_addr=40
run bist_template_fail +test=bist_fail +seed=15 +fail_macro=2 +fail_addr=200 +expect_macro=2 +expect_addr=200
exit $failed
