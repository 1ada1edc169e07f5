#!/bin/bash
# usage: tools/equiv.sh NETLIST OUT_DIR   (design settings from the environment, as stages.mk exports them)
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
set -euo pipefail
netlist=$1
out=$(realpath -m "$2")
rm -rf "$out"
mkdir -p "$out/in"

libraries=()
for lib in $SLOW_LIB_FILES; do
  libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" --remove-port "$SCAN_OUT" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" $RTL_FILES
python3 flow/common/remove_port.py "$netlist" "$SCAN_OUT" > "$out/in/net.v"

# where the reference holds an x (a read past the end of an array, say), the netlist may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
  golden_x=dont_care
fi

# the job runs in its own folder, so the libraries go by absolute path
liberty_files=$(realpath $SLOW_LIB_FILES | paste -sd, | sed 's/,/, /g')

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$liberty_files]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk]
constants: {$SCAN_ENABLE: 0}
hints: ['$(realpath "$SYNTH_STAGES_DIR")']
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: report.json
log_file: eqcheck.log
JOB
# a level's own keys, one a field of EQUIV_KEYS separated by semicolons
if [ -n "${EQUIV_KEYS:-}" ]; then
  tr ';' '\n' <<< "$EQUIV_KEYS" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml
