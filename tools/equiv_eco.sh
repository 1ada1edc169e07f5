#!/bin/bash
# usage: tools/equiv_eco.sh START_NETLIST ECO_NETLIST REGISTER OUT_DIR   (design settings from the environment)
# The ECO'd netlist against the synthesized netlist of the release that the ECO starts from, register by register
# from any state. The first job holds the ECO's new register at its reset value 0 and must find the two equal; the
# second sweeps every compare point of the ECO'd netlist as it is. checks/eco_points.py reads both.
set -euo pipefail
start=$1
eco=$2
register=$3
out=$(realpath -m "$4")
rm -rf "$out"
mkdir -p "$out/in"

libraries=()
for lib in $SLOW_LIB_FILES; do
  libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" --remove-port "$SCAN_OUT" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" $RTL_FILES
python3 flow/common/remove_port.py "$start" "$SCAN_OUT" > "$out/in/start.v"
python3 flow/common/remove_port.py "$eco" "$SCAN_OUT" > "$out/in/eco.v"
python3 flow/common/hold_register.py "$out/in/eco.v" "$register" 0 > "$out/in/held.v"
liberty_files=$(realpath $SLOW_LIB_FILES | paste -sd, | sed 's/,/, /g')

# usage: write_job NAME CANDIDATE [KEY: VALUE..]
write_job() {
  local name=$1 candidate=$2
  shift 2
  {
    cat <<JOB
input_paths:
  - ['in/start.v', 'in/ref.v.boxes']
  - ['$candidate', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$liberty_files]
clock: [clk]
constants: {$SCAN_ENABLE: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: $name.json
log_file: $name.log
mode: strict
registers: paired
golden_x: free
coarse_cells: false
max_reported_differences: 100
JOB
    printf '%s\n' "$@"
    if [ -n "${EQUIV_LAYOUT_KEYS:-}" ]; then
      tr ';' '\n' <<< "$EQUIV_LAYOUT_KEYS"
    fi
  } > "$out/$name.yaml"
}
write_job held in/held.v
write_job points in/eco.v "search: points"

cd "$out"
for job in held points; do
  result=0
  eqcheck --config $job.yaml || result=$?
  echo "$job: exit $result"
done
