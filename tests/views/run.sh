#!/bin/sh
# Hand-off view check tests on views with planted faults

good=${1:-build/sarlat_favg/views}
out=${2:-build/tests/views}
stitch=${3:-build/sarlat_favg/eco/scan_chains.tsv}
shared=$4
here=$(dirname "$0")
top=sarlat_favg
case=func-ss_100C_1v60
passed=0
failed=0

[ -s "$good/$top.lef" ] && [ -s "$good/checks/project_func_ss_100C_1v60.tsv" ] || {
    echo "test-check-views: FAIL, no checked views in $good (run make views check-views first)"
    exit 1
}
good=$(realpath "$good")
rm -rf "$out" && mkdir -p "$out"

# copy NAME: a view folder that links to the good views and the flat
# timing, and holds its own copies of everything that the checks write
copy() {
    dir=$out/$1
    mkdir -p "$dir/logs"
    for file in "$good"/*.gds "$good"/*.lef "$good"/*.v "$good"/*.spef "$good"/*.lib "$good"/*.sdc "$good/timing"; do
        ln -s "$file" "$dir/"
    done
    cp -r "$good/checks" "$good/work" "$dir/"
}

# plant NAME KIND FILE [ARGUMENTS]: replace one view of the copy by a faulty one
plant() {
    name=$1
    kind=$2
    file=$3
    shift 3
    rm -f "$out/$name/$file"
    source=$good/$file
    case $kind in stitch_*) source=$stitch ;; esac
    python3 -B "$here/plant.py" "$kind" "$source" "$out/$name/$file" "$@" >"$out/$name/plant.log" 2>&1
    status=$?
    sed 's/^/  /' "$out/$name/plant.log"
    # A fault that cannot be planted leaves its check untested
    if [ "$status" -ne 0 ]; then
        echo "FAIL $name (the fault was not planted)"
        failed=$((failed + 1))
    fi
    return $status
}

# expect NAME PATTERN TARGET...: the targets must fail and print the pattern
expect() {
    name=$1
    pattern=$2
    shift 2
    make --no-print-directory VIEWS_OUT="$out/$name" VIEWS_BUILD= VIEWS_STAGE= "$@" >"$out/$name.log" 2>&1
    actual=$?
    if [ "$actual" -ne 0 ] && grep -q -- "$pattern" "$out/$name.log"; then
        echo "PASS $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected a failure with '$pattern')"
        failed=$((failed + 1))
    fi
    grep '^views: FAIL' "$out/$name.log" | head -n 3 | sed 's/^/  /'
}

echo "view check tests on faulty copies of $good"

# A pin off its placed position, met5 blocked over the straps, met5
# blocked between the straps, and one strap's margin left open
copy lef_pin && plant lef_pin lef_pin $top.lef &&
    expect lef_pin "views: FAIL pin .* in the abstract" check-abstract
copy lef_met5 && plant lef_met5 lef_met5 $top.lef &&
    expect lef_met5 "views: FAIL a met5 obstruction .* covers the strap" check-abstract
copy lef_met5_bands && plant lef_met5_bands lef_met5_bands $top.lef &&
    expect lef_met5_bands "views: FAIL a met5 obstruction .* lies off the margin of every strap" check-abstract
copy lef_met5_gap && plant lef_met5_gap lef_met5_gap $top.lef &&
    expect lef_met5_gap "views: FAIL met5 leaves .* unblocked" check-abstract

# A pin label missing from the GDS
copy gds_label && plant gds_label gds_label $top.gds adc_valid &&
    expect gds_label "views: FAIL adc_valid has no label" check-gds

# A GDS with the date of its build in the library header
copy gds_date && plant gds_date gds_date $top.gds &&
    expect gds_date "views: FAIL the GDS carries dates" check-gds

# A cell that differs between the two netlists
copy netlist_cell && plant netlist_cell netlist_cell ${top}_pg.v &&
    expect netlist_cell "views: FAIL 1 instances differ" check-netlists

# Constraints that source an installed file, and one port budget changed
copy sdc_source && plant sdc_source sdc_source ${top}_func.sdc &&
    expect sdc_source "views: FAIL ${top}_func.sdc calls source" check-delivered-$case
copy sdc_delay && plant sdc_delay sdc_delay ${top}_func.sdc adc_valid &&
    expect sdc_delay "views: FAIL func ss_100C_1v60: adc_valid slack" check-delivered-$case check-sdc-$case

# Shift constraints with an exception that lost its written reason
copy sdc_reason && plant sdc_reason sdc_reason ${top}_shift.sdc &&
    expect sdc_reason "views: FAIL ${top}_shift.sdc has an exception without a written reason" \
        check-delivered-shift-ss_100C_1v60

# Parasitics without one loaded net
copy spef_net && plant spef_net spef_net ${top}_ss_100C_1v60.spef &&
    expect spef_net "views: FAIL ss_100C_1v60 parasitics miss 1 loaded nets" check-delivered-$case

# A timing model with an input's setup and an output's delay 50 ps off
copy lib_setup && plant lib_setup lib_arc ${top}_func_ss_100C_1v60.lib adc_valid setup_rising 0.05 &&
    expect lib_setup "views: FAIL func ss_100C_1v60: adc_valid differs" check-lib-$case
copy lib_output && plant lib_output lib_arc ${top}_func_ss_100C_1v60.lib m_axi_awvalid rising_edge 0.05 &&
    expect lib_output "views: FAIL func ss_100C_1v60: m_axi_awvalid differs" check-lib-$case
copy lib_clock && plant lib_clock lib_arc ${top}_func_ss_100C_1v60.lib clk max_clock_tree_path 0.05 &&
    expect lib_clock "views: FAIL func ss_100C_1v60: the model's insertion of clk" check-lib-$case

# An input with delays against both clocks, its setup against pclk 50 ps
# off, where the port's worst slack is that against clk
if [ -n "$shared" ]; then
    copy lib_shared && plant lib_shared lib_arc ${top}_shift_ss_100C_1v60.lib $shared setup_rising 0.05 pclk &&
        expect lib_shared "views: FAIL shift ss_100C_1v60: $shared on pclk differs" check-lib-shift-ss_100C_1v60
else
    echo "NOT RUN lib_shared: no input of these views is named as timed against both clocks"
fi

# A netlist with cells off the approved list
copy cells &&
    expect cells "views: FAIL 2 instances off the approved list" report-cells VIEWS_NETLIST=tests/cases/cell_list/bad.v

# A stitch table whose order the routed chain does not follow
copy scan && plant scan stitch_swap scan_chains.tsv 7 100 &&
    expect scan "views: FAIL chain 7 holds" report-scan VIEWS_STITCH="$out/scan/scan_chains.tsv"

# A stitch table that puts a core chain on the APB clock, against the
# clock of its ports in the constraints
copy ports_clock && plant ports_clock stitch_clock scan_chains.tsv 5 pclk &&
    expect ports_clock "views: FAIL func ss_100C_1v60: scan_in\[5\] is timed on clk, the flops of chain 5 on pclk" \
        report-ports VIEWS_STITCH="$out/ports_clock/scan_chains.tsv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
