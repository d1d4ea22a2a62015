#!/bin/bash
# Sustained workload at input FIFO depths 8, 16 and 32, in the simulator.
# Prints both figures for each depth and writes them to runs/fifo_depths.csv.
set -euo pipefail
cd "$(dirname "$0")/.."

makefile=${BENCH_MAKEFILE:-Makefile}
rows=()
for depth in 8 16 32; do
  if ! log=$(make --no-print-directory -f "$makefile" bench-sim-workload BENCH_DEFINES=+define+DIBR_FIFO_DEPTH=$depth 2>&1); then
    echo "$log" >&2
    echo "fifo_depths: workload run at depth $depth failed" >&2
    exit 1
  fi

  # the bench reports the depth it was built with
  if ! grep -qx "test workload seed [0-9]* period [0-9.]* ns fifo depth $depth" <<< "$log"; then
    echo "$log" >&2
    echo "fifo_depths: run at depth $depth does not report that depth" >&2
    exit 1
  fi

  line_cycles=$(awk '$1 == "FIGURE" && $2 == "line_cycles" { print $3 }' <<< "$log")
  throttle_cycles=$(awk '$1 == "FIGURE" && $2 == "throttle_cycles" { print $3 }' <<< "$log")
  if ! [[ $line_cycles =~ ^[0-9]+$ && $throttle_cycles =~ ^[0-9]+$ ]]; then
    echo "$log" >&2
    echo "fifo_depths: figures missing at depth $depth" >&2
    exit 1
  fi
  echo "fifo_depth $depth line_cycles $line_cycles throttle_cycles $throttle_cycles"
  rows+=("$depth,$line_cycles,$throttle_cycles")
done

mkdir -p runs
{
  echo "fifo_depth,line_cycles,throttle_cycles"
  printf '%s\n' "${rows[@]}"
} > runs/fifo_depths.csv
echo "fifo_depths: wrote runs/fifo_depths.csv"
