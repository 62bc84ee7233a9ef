#!/bin/sh
# Power breakdown tests

if [ $# -lt 2 ]; then
    echo "usage: sh tests/power/run.sh POWER_FOLDER OUT_FOLDER [SCRIPT]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")/../.." && pwd)
folder=$(cd "$1" && pwd) || exit 2
out=$2
script=${3:-$here/scripts/power_groups.py}
limits=$here/signoff/sarlat_favg.limits.toml
passed=0
failed=0

mkdir -p "$out" || exit 2

# expect NAME STATUS PATTERN ARGUMENTS...
# A refusal must exit 1 with exactly one line on stderr that holds PATTERN.
expect() {
    name=$1
    status=$2
    pattern=$3
    shift 3
    python3 "$script" "$@" >"$out/$name.out" 2>"$out/$name.err"
    actual=$?
    if [ "$status" -eq 0 ]; then
        grep -q -- "$pattern" "$out/$name.out"
        found=$?
    else
        lines=$(wc -l <"$out/$name.err")
        grep -q -- "$pattern" "$out/$name.err" && [ "$lines" -eq 1 ]
        found=$?
    fi
    if [ "$actual" -eq "$status" ] && [ "$found" -eq 0 ]; then
        echo "PASS $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected $status and '$pattern')"
        cat "$out/$name.out" "$out/$name.err"
        failed=$((failed + 1))
    fi
}

# make_case NAME: a copy of the check's folder whose files link to the originals
make_case() {
    case_folder=$out/cases/$1
    rm -rf "$case_folder"
    mkdir -p "$case_folder/power"
    ln -s "$folder/../report.json" "$case_folder/report.json"
    ln -s "$folder/clocks.log" "$case_folder/power/clocks.log"
    ln -s "$folder/instances.tsv" "$case_folder/power/instances.tsv"
}

# edit_table NAME AWK_PROGRAM: the case's table rewritten by awk
edit_table() {
    make_case "$1"
    rm "$case_folder/power/instances.tsv"
    awk -F '\t' -v OFS='\t' "$2" "$folder/instances.tsv" >"$case_folder/power/instances.tsv"
}

echo "power breakdown tests on $folder"

# accept the check's own output
expect good 0 "^total" "$folder" --limits "$limits" --tsv "$out/good.tsv"
rows=$(grep -c . "$out/good.tsv")
if [ "$rows" -eq 7 ]; then
    echo "PASS good_tsv (7 lines)"
    passed=$((passed + 1))
else
    echo "FAIL good_tsv ($rows lines, expected 7)"
    failed=$((failed + 1))
fi
expect good_report 0 "^total" "$folder"

# refuse missing files and columns
make_case missing_file
rm "$case_folder/power/clocks.log"
expect missing_file 1 "cannot read .*clocks.log" "$case_folder/power"

make_case missing_report
rm "$case_folder/report.json"
expect missing_report 1 "cannot read .*report.json" "$case_folder/power"

edit_table missing_column 'NR == 1 { sub(/leakage_w/, "leak_w") } { print }'
expect missing_column 1 "column leakage_w is missing" "$case_folder/power"

# refuse truncated tables
make_case truncated_lines
rm "$case_folder/power/instances.tsv"
head -n 200000 "$folder/instances.tsv" >"$case_folder/power/instances.tsv"
expect truncated_lines 1 "of the groups is not in the table" "$case_folder/power"

make_case truncated_bytes
rm "$case_folder/power/instances.tsv"
head -c 10000000 "$folder/instances.tsv" >"$case_folder/power/instances.tsv"
expect truncated_bytes 1 "truncated" "$case_folder/power"

make_case truncated_log
rm "$case_folder/power/clocks.log"
head -n 10000 "$folder/clocks.log" >"$case_folder/power/clocks.log"
expect truncated_log 1 "ends before SCRIPT FINISHED" "$case_folder/power"

# refuse lines that do not parse
edit_table short_line 'NR == 5000 { NF = 5 } { print }'
expect short_line 1 "instances.tsv:5000: unparsed line" "$case_folder/power"

edit_table bad_number 'NR == 5000 { $6 = "1.2.3e-06" } { print }'
expect bad_number 1 "instances.tsv:5000 total_w: non-numeric value '1.2.3e-06'" "$case_folder/power"

edit_table nan_value 'NR == 6000 { $4 = "nan" } { print }'
expect nan_value 1 "instances.tsv:6000 switching_w: non-numeric value 'nan'" "$case_folder/power"

make_case log_line
rm "$case_folder/power/clocks.log"
{ echo "GROUP spare u_spare"; cat "$folder/clocks.log"; } >"$case_folder/power/clocks.log"
expect log_line 1 "clocks.log:1: unparsed line" "$case_folder/power"

# refuse a register that is in no group
edit_table unclassified '{ print } END { print "u_spare", "sky130_fd_sc_hd__dfxtp_2", 0, 0, 0, 0 }'
expect unclassified 1 "instance u_spare (sky130_fd_sc_hd__dfxtp_2) is in no group" "$case_folder/power"

# refuse tables whose sum is off by 0.5 mW, in a register and in an SRAM
edit_table sum_off '$2 ~ /sdfxtp/ && !done { $3 += 0.0005; $6 += 0.0005; done = 1 } { print }'
expect sum_off 1 "groups sum to 280.943 mW, the check's total is 280.443 mW" "$case_folder/power"

edit_table sram_off '$1 == "u_acc0.u_macro" { $3 += 0.0005; $6 += 0.0005 } { print }'
expect sram_off 1 "groups sum to 280.943 mW" "$case_folder/power" --limits "$limits"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
