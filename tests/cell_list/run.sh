#!/bin/sh
# Approved cell check tests

approved=${1:-build/kit/approved_cells.txt}
check="tclsh scripts/check_cell_list.tcl"
macro=sky130_sram_2kbyte_1rw1r_32x512_8
cases=tests/cases/cell_list
log=${2:-build/tests/cell_list}
passed=0
failed=0

mkdir -p "$log"

# expect NAME STATUS PATTERN COMMAND...
expect() {
    name=$1
    status=$2
    pattern=$3
    shift 3
    "$@" >"$log/$name.log" 2>&1
    actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$log/$name.log"; then
        echo "PASS $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
        cat "$log/$name.log"
        failed=$((failed + 1))
    fi
}

echo "cell list tests against $approved"

# accept a netlist of approved cells and the macro
expect good 0 "pass, 6 instances of 6 cell types, 0 not approved" \
    $check $cases/good.v "$approved" -allow $macro

# refuse a four-input NAND and a drive-1 flop
expect bad 1 "FAIL, 6 instances of 6 cell types, 2 not approved" \
    $check $cases/bad.v "$approved" -allow $macro
expect bad_names 1 "not approved: sky130_fd_sc_hd__nand4_1 u_nand" \
    $check $cases/bad.v "$approved" -allow $macro

# refuse the macro unless it is allowed by name
expect macro 1 "not approved: $macro" \
    $check $cases/good.v "$approved"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
