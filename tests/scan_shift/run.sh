#!/bin/bash
# Scan shift test of a stitched netlist

set -euo pipefail

if [[ $# -lt 4 || $# -gt 5 && $(( $# % 2 )) -eq 0 ]]; then
  echo "usage: run.sh NETLIST TOP CHAINS FOLDER [STITCH_LOG [PARTITION_NETLIST PARTITION_LOG] ...]" >&2
  exit 2
fi
netlist=$1
top=$2
chains=$3
folder=$4
report=${5:-}
shift $(( $# < 5 ? $# : 5 ))
sim=${SIM:?SIM must name the simulator hook}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$folder"

# Fail on a netlist or log that is not there, because the test cannot run without it
partitions=()
netlists=("$netlist")
missing=0
for file in "$netlist" "$report" "$@"; do
  if [[ -n $file && ! -f $file ]]; then
    echo "scan_shift $top: $file does not exist, so the test cannot run"
    missing=1
  fi
done
while [[ $# -gt 0 ]]; do
  partitions+=(--partition "$1" "$2")
  netlists+=("$1")
  shift 2
done
if [[ $missing -ne 0 ]]; then
  echo "scan_shift: 0 passed, $chains failed"
  exit 1
fi

# Trace the chains and write the package and wrapper of the test
echo "scan_shift $top: tracing $chains chains"
if ! python3 "$here/prepare.py" --netlist "$netlist" --top "$top" --chains "$chains" \
    --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ${report:+--report "$report"} "${partitions[@]}" \
    --out "$folder"; then
  echo "scan_shift: 0 passed, $chains failed"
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
  realpath "${netlists[@]}" "$folder/scan_shift_pkg.sv" "$folder/scan_dut.sv"
  echo "$here/scan_shift_tb.sv"
} > "$folder/files.f"

# Shift, then require the closing tally with no failure
echo "scan_shift $top: simulating ${netlists[*]} with seed $seed"
status=0
"$sim" gates "$folder/files.f" scan_shift_tb "$seed" "$folder" 2>&1 | tee "$folder/sim.log" || status=$?
if ! grep -q '^scan_shift: [0-9]* passed, [0-9]* failed$' "$folder/sim.log"; then
  echo "scan_shift $top: the simulator ended with status $status before the tally"
  echo "scan_shift: 0 passed, $chains failed"
  exit 1
fi
[[ $status -eq 0 ]] && grep -q '^scan_shift: [0-9]* passed, 0 failed$' "$folder/sim.log"
