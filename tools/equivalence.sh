#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail
netlist=$1
folder=$2
budget_s=${EQUIV_BUDGET_S:-900}

# Write the reference, without the scan outputs that only stitching drives
echo "equivalence: reference of $DESIGN_NAME"
rm -rf "$folder"
mkdir -p "$folder/inputs"
libraries=()
for library in $SS_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$library")
done
boxes=()
for module in $SYNTH_BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
removed=()
for port in $SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$folder/reference_findings.txt" -o "$folder/inputs/reference.v" $SYNTH_SOURCES

# Copy the netlist without the scan outputs, and the synthesis stages as hints
scripts/drop_ports.py $SCAN_OUTPUTS < "$netlist" > "$folder/inputs/netlist.v"
cp -r "$DESIGN_BUILD/synth_stages" "$folder/inputs/stages"

# Write the job: test inputs held off, every clock listed, taps dropped.
# Several clocks need the control rule off, which leaves glitches and
# crossings to the sign-off checks.
yaml_list() {
  local IFS=,
  echo "[$*]"
}
constants=$(for port in $TEST_INPUTS; do echo "$port: 0"; done | paste -sd, -)
control_rule=on
if (($(wc -w <<< "$CLOCK_PORTS") > 1)); then
  control_rule=off
fi
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: $(yaml_list $SS_LIBS $MACRO_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list $CLOCK_PORTS)
constants: {$constants}
control_rule: $control_rule
ignored_cells: [$TAP_CELL]
hints: ['inputs/stages']
budget_wall_s: $budget_s
threads: $NUM_THREADS
report_json: report.json
log_file: equiv.log
JOB

# Run in the real folder, since the checker refuses a path through a link
echo "equivalence: $netlist against the RTL"
cd "$(realpath "$folder")"
eqcheck --config job.yaml
