#!/bin/sh
# Floorplan check tests

router=$1
good=${2:-build/sarlat_favg/base/place/6_place.odb}
log=${3:-build/tests/floorplan}
check=scripts/check_floorplan.tcl
here=tests/floorplan
passed=0
failed=0

mkdir -p "$log"

# expect NAME STATUS PATTERN DATABASE STAGE
expect() {
    name=$1
    status=$2
    pattern=$3
    CHECK_DB=$4 CHECK_STAGE=$5 $router $check >"$log/$name.log" 2>&1
    actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$log/$name.log"; then
        echo "PASS $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
        grep 'MISS\|check:' "$log/$name.log"
        failed=$((failed + 1))
    fi
}

echo "floorplan check tests against $good"

# accept the placed design
expect good 0 "check: PASS" "$good" placed

# accept the first placement
first=$(dirname "$good")/4_gplace.odb
expect good_first 0 "check: PASS" "$first" first

# refuse a turned macro, a pin on the wrong edge and a cut chain
echo "making the faulty design"
CHECK_GOOD=$good CHECK_DB=$log/bad.odb $router $here/break.tcl >"$log/break.log" 2>&1 || {
    echo "FAIL break (could not make the faulty design)"
    cat "$log/break.log"
    exit 1
}
expect bad_macro 1 "u_ref0.u_macro is R270, not with port 0 east" "$log/bad.odb" placed
expect bad_pin 1 "adc_data\[0\] on the north edge" "$log/bad.odb" placed
expect bad_chain 1 "leads to no scan input" "$log/bad.odb" placed

# refuse a utilization outside its tolerance at first placement
echo "making the crowded design"
CHECK_FIRST=$first CHECK_DB=$log/crowded.odb $router $here/crowd.tcl >"$log/crowd.log" 2>&1 || {
    echo "FAIL crowd (could not make the crowded design)"
    cat "$log/crowd.log"
    exit 1
}
expect bad_utilization 1 "outside 56% plus or minus 2 points" "$log/crowded.odb" first

# refuse spare groups that are missing, moved, incomplete, loaded, untied,
# free to the resizer or off the clock
echo "making the design with spare faults"
CHECK_GOOD=$good CHECK_DB=$log/spares.odb $router $here/break_spares.tcl >"$log/break_spares.log" 2>&1 || {
    echo "FAIL break_spares (could not make the design with spare faults)"
    cat "$log/break_spares.log"
    exit 1
}
expect spare_tie 1 "spare input spare_1_nand2_0/A is not tied to spare_1_tie (driven by nothing)" "$log/spares.odb" placed
expect spare_output 1 "spare output spare_2_inv_0/Y is not open" "$log/spares.odb" placed
expect spare_dont_touch 1 "spare cell spare_4_mux2_0 is not dont_touch" "$log/spares.odb" placed
expect spare_flop_dont_touch 1 "spare flop spare_4_flop_0 is dont_touch" "$log/spares.odb" placed
expect spare_clock 1 "spare flop spare_6_flop_0 is clocked by 'pclk', not clk" "$log/spares.odb" placed
expect spare_cells 1 "spare group 7 holds 10 cells, not the 11 planned" "$log/spares.odb" placed
expect spare_moved 1 "MISS no spare group in the tile [0-9.]* 8.2 to [0-9.]* 136.2" "$log/spares.odb" placed
expect spare_missing 1 "MISS [0-9]* spare groups, not [0-9]*" "$log/spares.odb" placed
expect spare_reach 1 "from the nearest spare group, over 250 um" "$log/spares.odb" placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
