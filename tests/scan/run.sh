#!/bin/sh
# Scan shift simulation

netlist=$1
table=$2
out=${3:-build/tests/scan}
sram=${SRAM_MODEL:-tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv}
limit=${SCAN_TIMEOUT:-300}
seed=${SCAN_SEED:-1}
here=$(dirname "$0")

fail() {
    echo "scan: FAIL $*"
    exit 1
}

if [ -z "$netlist" ] || [ -z "$table" ] || [ -z "$SCAN_SIM" ]; then
    echo "usage: SCAN_SIM='simulator command' run.sh NETLIST TABLE [OUTPUT]"
    fail "no netlist, table or simulator given"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$table" ] || fail "no chain table $table"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/scan.log" "$out/status"

# Make the chain include from the table
echo "scan: netlist $netlist of $(date -r "$netlist" '+%F %T')"
echo "scan: table $table of $(date -r "$table" '+%F %T')"
python3 -B "$here/chains.py" "$table" "$out/scan_chains.svh" || fail "chain table $table refused"

# Simulate, showing the bench's progress
echo "scan: simulating, at most $limit s"
start=$(date +%s)
{
    timeout "$limit" $SCAN_SIM -I "$out" "$sram" "$netlist" "$here/scan_tb.sv" --top scan_tb "+seed=$seed" 2>&1
    echo $? >"$out/status"
} | tee "$out/scan.log" | grep --line-buffered '^scan: ' | grep --line-buffered -v '^scan: \(PASS\|FAIL\)'
status=$(cat "$out/status" 2>/dev/null || echo 1)
echo "scan: simulation took $(($(date +%s) - start)) s, log $out/scan.log"

# Judge the run by the bench's verdict and the simulator's exit
if [ "$status" -eq 124 ]; then
    fail "timeout after $limit s"
fi
verdict=$(grep '^scan: \(PASS\|FAIL\)' "$out/scan.log" | tail -n 1)
case "$verdict" in
    "scan: PASS")
        [ "$status" -eq 0 ] || fail "simulator exit $status after the bench passed"
        echo "scan: PASS"
        ;;
    "scan: FAIL"*)
        echo "$verdict"
        exit 1
        ;;
    *)
        grep -i -m 10 'error' "$out/scan.log"
        fail "simulator exit $status without a verdict (compile error?)"
        ;;
esac
