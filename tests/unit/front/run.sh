#!/bin/sh
# Build and run the dwell and strip capture testbench in Verilator.
# Usage: run.sh [build folder] [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${1:-$(mktemp -d)}
seed=${2:-1}
mkdir -p "$build"

echo "front: building in $build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 8 --top-module tb_front -Mdir "$build/obj" \
  -DFUNCTIONAL -DUNIT_DELAY= \
  "$here/lint.vlt" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$root/rtl/favg_clock_gate.sv" \
  "$root/rtl/favg_dwell_divider.sv" \
  "$root/rtl/favg_dwell.sv" \
  "$root/rtl/favg_strip_capture.sv" \
  "$here/tb_front.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

echo "front: running with seed $seed"
"$build/obj/Vtb_front" +verilator+seed+"$seed" | tee "$build/sim.log" | grep -v '^- '
grep -q '^PASS' "$build/sim.log"
