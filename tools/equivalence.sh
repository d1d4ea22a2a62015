#!/bin/sh
set -eu
work=$1; top=$2; reference=$3; stages=$4; netlist=$5; threads=$6
shift 6

# eqcheck refuses paths through links and inputs in its working folder, so
# the folder is resolved and the inputs go one folder below it
work=$(realpath -m "$work")

rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$reference.boxes" "$work/in/"
cp -r "$stages" "$work/in/stages"
python3 "$(dirname "$0")/remove_port.py" "$netlist" scan_out "$work/in/netlist.v"

libraries=""
for library in "$@"; do
  libraries="$libraries${libraries:+, }'$(realpath "$library")'"
done

# an x in the reference (reads past the end of an array) may take any value
golden_x=free
if grep -q '^x ' "$reference.findings"; then golden_x=dont_care; fi

reference_name=$(basename "$reference")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/$reference_name', 'in/$reference_name.boxes']
  - ['in/netlist.v', 'in/$reference_name.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep 'Verdict' run.txt || tail -5 run.txt
exit $status
