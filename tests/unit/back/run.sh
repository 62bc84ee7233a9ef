#!/bin/sh
# Build and run the registration and AXI master unit testbench.
# Usage: run.sh [plusargs...]   (BUILD_DIR sets the build folder)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/back}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$out"
echo "building in $out"
verilator --binary --timing -j 4 -O2 --unroll-count 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module favg_back_tb -Mdir "$out/obj" -o favg_back_tb \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
  "$root/rtl/favg_sram_512x32.sv" \
  "$root/rtl/favg_clock_gate.sv" \
  "$root/rtl/favg_axi.sv" \
  "$root/rtl/favg_register.sv" \
  "$root/tests/unit/back/favg_back_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running"
"$out/obj/favg_back_tb" "$@" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
