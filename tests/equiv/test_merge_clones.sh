#!/bin/sh
# The clone fold refuses a netlist in which one clone's enable is tied high
# and one in which a clone's clock comes through a single inverter.
# usage: test_merge_clones.sh NETLIST WORK
set -u
netlist=$1
work=$2
rm -rf "$work" && mkdir -p "$work" || exit 1
status=0

python3 tests/equiv/merge_gate_clones.py "$netlist" "$work/clean.v" > "$work/clean.log" 2>&1 || {
  cat "$work/clean.log"; echo "test-merge-clones: FAIL, the clean netlist is refused"; exit 1; }
grep -q 'clones of .* gates folded' "$work/clean.log" || {
  echo "test-merge-clones: FAIL, the clean netlist has no clone to fold"; exit 1; }

plant() {
  python3 - "$netlist" "$work/$1.v" "$1" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+\\\S+_clone\d+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
if not match:
    sys.exit("no clone in the netlist")
body = match.group(1)
if sys.argv[3] == "enable":
    new = re.sub(r"\.GATE\(\s*[^)]*?\s*\)", ".GATE(1'b1)", body, count=1)
else:
    clock = re.search(r"\.CLK\(\s*(.*?)\s*\)", body).group(1)
    new = body.replace(clock, "planted_inverted_clock" + (" " if clock.startswith("\\") else ""), 1)
    new_cell = " sky130_fd_sc_hd__clkinv_1 planted_inverter (.A(%s), .Y(planted_inverted_clock));\n" % (clock + " " if clock.startswith("\\") else clock)
if new == body:
    sys.exit("the fault changed nothing")
out = text[:match.start(1)] + new + text[match.end(1):]
if sys.argv[3] == "clock":
    out = out[:match.start()] + "\n wire planted_inverted_clock;\n" + new_cell + out[match.start():]
open(sys.argv[2], "w").write(out)
PY
}

for fault in enable clock; do
  plant $fault || { echo "test-merge-clones: FAIL, the $fault fault could not be planted"; status=1; continue; }
  if python3 tests/equiv/merge_gate_clones.py "$work/$fault.v" "$work/$fault.out.v" > "$work/$fault.log" 2>&1; then
    echo "test-merge-clones: FAIL, a clone with a planted $fault fault is folded away"; status=1
  elif grep -q 'merge-clones: FAIL' "$work/$fault.log"; then
    echo "test-merge-clones: the planted $fault fault is refused: $(head -1 "$work/$fault.log")"
  else
    cat "$work/$fault.log"; echo "test-merge-clones: FAIL, the $fault run broke"; status=1
  fi
done
[ $status -eq 0 ] && echo "test-merge-clones: PASS"
exit $status
