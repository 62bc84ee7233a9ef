#!/bin/sh
# Correlator and peak unit tests
#
# Usage: run.sh [ROWS...]   (default 6 3)
# BUILD_DIR sets the build folder, SEED the random seed.

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/tmp/favg_corr_unit}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rows_list=${*:-6 3}

cell_models="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v"
rtl="$root/rtl/favg_clock_gate.sv $root/rtl/favg_sram_512x32.sv $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
     $root/rtl/favg_corr_lane.sv $root/rtl/favg_corr_row.sv $root/rtl/favg_ref_wall.sv $root/rtl/favg_ref_hub.sv $root/rtl/favg_corr.sv
     $root/rtl/favg_peak.sv"
options="--binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique"

status=0
mkdir -p "$build"

# build and run the peak test
echo "== favg_peak =="
verilator $options --top-module favg_peak_tb -Mdir "$build/peak" $cell_models $rtl \
  "$here/corr_model.sv" "$here/favg_peak_tb.sv" > "$build/peak.build.log" 2>&1 || {
  echo "FAIL: build of favg_peak_tb, see $build/peak.build.log"
  exit 1
}
"$build/peak/Vfavg_peak_tb" +seed="$seed" +verilator+rand+reset+2 | tee "$build/peak.log"
grep -q "^PASS" "$build/peak.log" || status=1

# build and run the correlator test for each row count
for rows in $rows_list; do
  echo "== favg_corr, CORR_ROWS $rows =="
  verilator $options -GROWS="$rows" --top-module favg_corr_tb -Mdir "$build/rows$rows" $cell_models $rtl \
    "$here/corr_model.sv" "$here/favg_corr_tb.sv" > "$build/rows$rows.build.log" 2>&1 || {
    echo "FAIL: build for CORR_ROWS $rows, see $build/rows$rows.build.log"
    exit 1
  }
  "$build/rows$rows/Vfavg_corr_tb" +seed="$seed" +verilator+rand+reset+2 | tee "$build/rows$rows.log"
  grep -q "^PASS" "$build/rows$rows.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS: all correlator unit tests"
else
  echo "FAIL: correlator unit tests"
fi
exit $status
