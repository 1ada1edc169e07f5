#!/bin/bash
# the top's extraction with the PHY's AVDD joined to one cell's VDD, which checks/supply_nets.py must fail
set -e
ext=${1:-build/signoff/kdbf/lvs/kdbf.ext}
def=${2:-build/kdbf/6_final.def}
work=$(mktemp -d)
cell=$(grep -m1 -o '"i[0-9]*/VDD"' "$ext")
phy=$(grep -m1 -o '"i[0-9]*/AVDD"' "$ext")
cp "$ext" "$work/kdbf.ext"
echo "merge $phy $cell" >> "$work/kdbf.ext"
status=0
python3 checks/supply_nets.py "$work/kdbf.ext" "$def" --isolated AVDD AVSS || status=$?
rm -rf "$work"
exit $status
