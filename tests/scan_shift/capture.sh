#!/bin/bash
# Scan capture test of a stitched netlist

set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: capture.sh NETLIST TOP CHAINS FOLDER [PARTITION_NETLIST ...]" >&2
  exit 2
fi
netlist=$1
top=$2
chains=$3
folder=$4
shift 4
sim=${SIM:?SIM must name the simulator hook}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$folder"
rm -f "$folder/sim.log" "$folder/scan_capture_pkg.sv" "$folder/scan_capture_probe.sv"

# Fail on a netlist that is not there, because the test cannot run without it
partitions=()
netlists=("$netlist" "$@")
missing=0
for file in "${netlists[@]}"; do
  if [[ ! -f $file ]]; then
    echo "scan_capture $top: $file does not exist, so the test cannot run"
    missing=1
  fi
done
for file in "$@"; do
  partitions+=(--partition "$file")
done
if [[ $missing -ne 0 ]]; then
  echo "scan_capture: 0 passed, 1 failed"
  exit 1
fi

# Trace the chains and the registers' clocks, and write the test's files
echo "scan_capture $top: tracing $chains chains and their registers' clocks"
if ! python3 -B "$here/capture.py" --netlist "$netlist" --top "$top" --chains "$chains" \
    --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${partitions[@]}" --out "$folder"; then
  echo "scan_capture: 0 passed, 1 failed"
  exit 1
fi

# List the cell models, the SRAM models that the netlists use, the netlists and the test
sram=$kit/sg13g2_sram/verilog
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in $(grep -hoE '^\s*RM_IHPSG13_\w+' "${netlists[@]}" | sort -u); do
    echo "$sram/$macro.v"
  done
  ls "$sram"/RM_IHPSG13_*_core_behavioral_bm_bist*.v
  realpath "${netlists[@]}" "$folder/scan_shift_pkg.sv" "$folder/scan_capture_pkg.sv" "$folder/scan_dut.sv" \
    "$folder/scan_capture_probe.sv"
  echo "$here/scan_capture_tb.sv"
} > "$folder/files.f"

# Load, capture and unload, then require the closing tally with no failure
echo "scan_capture $top: simulating ${netlists[*]} with seed $seed"
status=0
"$sim" gates "$folder/files.f" scan_capture_tb "$seed" "$folder" 2>&1 | tee "$folder/sim.log" || status=$?
if ! grep -q '^scan_capture: [0-9]* passed, [0-9]* failed$' "$folder/sim.log"; then
  echo "scan_capture $top: the simulator ended with status $status before the tally"
  echo "scan_capture: 0 passed, 1 failed"
  exit 1
fi
[[ $status -eq 0 ]] && grep -q '^scan_capture: [0-9]* passed, 0 failed$' "$folder/sim.log"
