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

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$(echo $SLOW_LIB_FILES | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {$SCAN_ENABLE: 0}
hints: ['$(realpath "$SYNTH_STAGES_DIR")']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$out"
eqcheck --config job.yaml
