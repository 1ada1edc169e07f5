#!/bin/bash
# usage: tools/equiv.sh NETLIST OUT_DIR   (design settings from the environment, as stages.mk exports them)
# The checker refuses paths through a link and inputs in its own folder, so both jobs run in the real
# folder with their inputs one level below.
set -euo pipefail
netlist=$1
out=$(realpath -m "$2")
synthesized=${SYNTH_NETLIST:-$(dirname "$SYNTH_STAGES_DIR")/1_synth.v}
rm -rf "$out"
mkdir -p "$out/in"

libraries=()
for lib in $SLOW_LIB_FILES; do
  libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" --remove-port "$SCAN_OUT" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" $RTL_FILES
python3 flow/common/remove_port.py "$synthesized" "$SCAN_OUT" > "$out/in/synth.v"
python3 flow/common/remove_port.py "$netlist" "$SCAN_OUT" > "$out/in/net.v"

# where the reference holds an x (a read past the end of an array, say), the netlist may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
  golden_x=dont_care
fi

# the jobs run in their own folder, so the libraries go by absolute path
liberty_files=$(realpath $SLOW_LIB_FILES | paste -sd, | sed 's/,/, /g')

# usage: write_job NAME GOLDEN CANDIDATE KEYS [KEY: VALUE..], with the level's keys separated by semicolons
write_job() {
  local name=$1 golden=$2 candidate=$3 keys=$4
  shift 4
  {
    cat <<JOB
input_paths:
  - ['$golden', 'in/ref.v.boxes']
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
JOB
    printf '%s\n' "$@"
    if [ -n "$keys" ]; then
      tr ';' '\n' <<< "$keys"
    fi
  } > "$out/$name.yaml"
}

# the stages of synthesis lead the checker to the synthesized netlist but not on through the layout's
# repairs of the large sums, so the RTL is proved against the synthesized netlist, and that netlist against
# the layout's register by register from any start
write_job synthesized in/ref.v in/synth.v "${EQUIV_KEYS:-}" \
  "mode: replace" "golden_x: $golden_x" "coarse_cells: true" "hints: ['$(realpath "$SYNTH_STAGES_DIR")']"
write_job layout in/synth.v in/net.v "${EQUIV_LAYOUT_KEYS:-}" \
  "mode: strict" "registers: paired" "golden_x: free" "coarse_cells: false"

cd "$out"
status=0
for job in synthesized layout; do
  result=0
  eqcheck --config $job.yaml || result=$?
  echo "$job: exit $result"
  if [ $status -eq 0 ]; then
    status=$result
  fi
done
exit $status
