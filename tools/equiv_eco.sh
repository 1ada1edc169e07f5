#!/bin/bash
# usage: tools/equiv_eco.sh START_NETLIST ECO_NETLIST OUT_DIR   (design settings from the environment)
# The ECO'd netlist against the synthesized netlist of the release that the ECO starts from, register by register
# from any state. Both jobs must find differences, so the script's own status is that of its set-up alone, and
# checks/eco_points.py holds the differences to the ECO's own register.
set -euo pipefail
start=$1
eco=$2
out=$(realpath -m "$3")
rm -rf "$out"
mkdir -p "$out/in"

python3 flow/common/remove_port.py "$start" "$SCAN_OUT" > "$out/in/start.v"
python3 flow/common/remove_port.py "$eco" "$SCAN_OUT" > "$out/in/eco.v"
liberty_files=$(realpath $SLOW_LIB_FILES | paste -sd, | sed 's/,/, /g')
cat > "$out/difference.yaml" <<JOB
input_paths:
  - ['in/start.v']
  - ['in/eco.v']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$liberty_files]
clock: [clk]
constants: {$SCAN_ENABLE: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: difference.json
log_file: difference.log
mode: strict
registers: paired
golden_x: free
coarse_cells: false
max_reported_differences: 100
JOB
if [ -n "${EQUIV_LAYOUT_KEYS:-}" ]; then
  tr ';' '\n' <<< "$EQUIV_LAYOUT_KEYS" >> "$out/difference.yaml"
fi

# the second job sweeps every compare point once and lists those that differ or stay open
sed -e 's/difference\./points./' "$out/difference.yaml" > "$out/points.yaml"
echo "search: points" >> "$out/points.yaml"

cd "$out"
for job in difference points; do
  result=0
  eqcheck --config $job.yaml || result=$?
  echo "$job: exit $result"
done
