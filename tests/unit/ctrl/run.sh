#!/bin/sh
# Build and run the controller and register file testbench in Verilator.
# Usage: run.sh [seed ...]   (BUILD_DIR sets the build folder)
set -e

here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
build="${BUILD_DIR:-${TMPDIR:-/tmp}/favg_ctrl_tb}"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

verilator --binary --timing -j 0 -Wno-fatal --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module favg_ctrl_tb -Mdir "$build" -o favg_ctrl_tb \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$rtl/favg_clock_gate.sv" \
  "$rtl/favg_sync.sv" "$rtl/favg_reset_sync.sv" "$rtl/favg_aux_pipe.sv" \
  "$rtl/favg_ctrl.sv" "$rtl/favg_regs.sv" "$here/favg_ctrl_tb.sv" > "$build.log" 2>&1 \
  || { cat "$build.log"; exit 1; }

status=0
for seed in ${*:-1 2 3}; do
  echo "run: seed $seed"
  "$build/favg_ctrl_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build.seed$seed.log"
  grep -q "^ctrl_tb: PASS" "$build.seed$seed.log" || status=1
done
exit $status
