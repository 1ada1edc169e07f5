#!/bin/bash
# the top's final netlist with the lock synchronizer's second stage taking LOCK directly, which the interface
# report's lock rule must fail
set -e
netlist=${1:-build/kdbf/6_final.v}
out=${2:-build/flat/bad/lock/kdbf.v}
mkdir -p "$(dirname "$out")"
lock=$(grep -o '\.LOCK([^)]*)' "$netlist" | sed 's/\.LOCK(\(.*\))/\1/')
sed 's/\.D(\\u_phy_ctrl\.u_lock_sync\.first )/.D('"$lock"')/' "$netlist" > "$out"
if cmp -s "$netlist" "$out"; then
  echo "FAIL input: no D pin on the synchronizer's first stage output in $netlist"
  exit 1
fi
make --no-print-directory report-interface FLAT_MODES=func FLAT_CORNERS=slow FLAT_TOP_NETLIST="$out" \
  FLAT_DIR="$(dirname "$out")"
