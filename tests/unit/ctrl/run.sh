#!/bin/sh
# Build and run the controller and register file testbench in Verilator.
# Usage: run.sh [seed ...]   (BUILD_DIR sets the build folder)
set -e

here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../../rtl"
build="${BUILD_DIR:-${TMPDIR:-/tmp}/favg_ctrl_tb}"

verilator --binary --timing -j 0 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module favg_ctrl_tb -Mdir "$build" -o favg_ctrl_tb \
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
