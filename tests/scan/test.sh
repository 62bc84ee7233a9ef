#!/bin/sh
# Scan shift simulation tests on faulty netlists and tables

netlist=$1
table=$2
out=${3:-build/tests/scan/fault}
here=$(dirname "$0")
passed=0
failed=0

mkdir -p "$out"

# expect NAME PATTERN NETLIST TABLE
expect() {
    name=$1
    pattern=$2
    sh "$here/run.sh" "$3" "$4" "$out/$name" >"$out/$name.log" 2>&1
    actual=$?
    if [ "$actual" -ne 0 ] && tail -n 1 "$out/$name.log" | grep -q '^scan: FAIL' &&
        grep -q -- "$pattern" "$out/$name.log"; then
        echo "PASS $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected 'scan: FAIL' and '$pattern')"
        failed=$((failed + 1))
    fi
    grep '^scan: \(chain .*wrong\|FAIL\)' "$out/$name.log"
}

# fault NAME KIND CHAIN POSITION: a faulty netlist copy
fault() {
    python3 -B "$here/fault.py" "$netlist" "$table" "$2" "$3" "$4" "$out/$1.v" || {
        echo "FAIL $1 (could not make the faulty netlist)"
        failed=$((failed + 1))
    }
}

echo "scan shift tests on faulty copies of $netlist and $table"

# Two neighbours trade places, so only the flop check can see it
fault misorder misorder 7 100 &&
    expect misorder "^scan: chain  7 .*flop values wrong" "$out/misorder.v" "$table"

# A flop takes a constant in place of its predecessor
fault cut cut 23 200 &&
    expect cut "^scan: chain 23 .*scan_out [0-9]* of [0-9]* bits wrong" "$out/cut.v" "$table"
rm -f "$out/misorder.v" "$out/cut.v"

# The table puts the pclk chain on clk
awk -F '\t' -v OFS='\t' '$1 == 23 { $4 = "clk" } { print }' "$table" >"$out/clock.tsv"
expect clock "^scan: chain 23 clk .*wrong" "$netlist" "$out/clock.tsv"

# The table names a flop that the netlist lacks
awk -F '\t' -v OFS='\t' 'NR == 2 { $3 = "u_missing.flop" } { print }' "$table" >"$out/unknown.tsv"
expect unknown "scan: FAIL simulator exit" "$netlist" "$out/unknown.tsv"

# No netlist, no table, and a run cut short
expect no_netlist "scan: FAIL no netlist" "$out/missing.v" "$table"
expect no_table "scan: FAIL no chain table" "$netlist" "$out/missing.tsv"
export SCAN_TIMEOUT=2
expect timeout "scan: FAIL timeout after 2 s" "$netlist" "$table"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
