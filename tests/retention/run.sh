#!/bin/bash
# Retention test of a stitched netlist's SRAMs through scan

set -uo pipefail

if [[ $# -lt 4 || $# -gt 5 ]]; then
  echo "usage: run.sh NETLIST TOP CHAINS FOLDER [PARTITION_NETLIST]" >&2
  exit 2
fi
netlist=$1
top=$2
chains=$3
folder=$4
partition=${5:-}
sim=${SIM:?SIM must name the simulator hook}
seed=${SEED:-1}
limit=${RETENTION_TIMEOUT:-600}
read -r -a defines <<< "${RETENTION_DEFINES:-}"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$folder"
rm -f "$folder/sim.log" "$folder/retention_pkg.sv" "$folder/retention_probe.sv"

# A top brings its partition netlist, and runs the top's bench
if [[ -n $partition ]]; then
  bench=retention_top_tb
  netlists=("$netlist" "$partition")
  sources=("$root/rtl/tpg_pkg.sv" "$root/tb/tpg_model_pkg.sv")
else
  bench=retention_tower_tb
  netlists=("$netlist")
  sources=("$root/rtl/tpg_pkg.sv")
fi

fail() {
  echo "retention $top: $1"
  echo "retention $top: 0 passed, 1 failed"
  exit 1
}

# Stop on a missing input, because the test cannot run without it
for file in "${netlists[@]}" "${sources[@]}" "$here/$bench.sv"; do
  [[ -f $file ]] || fail "$file does not exist, so the test cannot run"
done
for define in "${defines[@]}"; do
  [[ $define =~ ^[A-Za-z_][A-Za-z0-9_]*=[^[:space:]]*$ ]] || fail "define $define is not given as NAME=VALUE"
done

# Trace the chains, find the SRAMs and write the test's files
echo "retention $top: tracing $chains chains and finding the SRAMs"
python3 -B "$here/retention.py" --netlist "$netlist" --top "$top" --chains "$chains" \
  --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ${partition:+--partition "$partition"} \
  --bench "$bench" --out "$folder" || fail "no test files written"

# List the defines, cell and SRAM models, netlists, packages and bench
sram=$kit/sg13g2_sram/verilog
{
  echo "+define+RETENTION_DUT=$top"
  for define in "${defines[@]}"; do
    echo "+define+$define"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in $(grep -hoE '^\s*RM_IHPSG13_\w+' "${netlists[@]}" | sort -u); do
    echo "$sram/$macro.v"
  done
  ls "$sram"/RM_IHPSG13_*_core_behavioral_bm_bist*.v
  realpath "${netlists[@]}" "${sources[@]}" "$folder/retention_pkg.sv" "$folder/retention_probe.sv"
  echo "$here/$bench.sv"
} > "$folder/files.f"

# Run, then require the closing tally with no failure
echo "retention $top: simulating ${netlists[*]} with seed $seed, at most $limit s"
start=$EPOCHREALTIME
timeout --kill-after=30 "$limit" "$sim" gates "$folder/files.f" "$bench" "$seed" "$folder" 2>&1 | tee "$folder/sim.log"
status=${PIPESTATUS[0]}
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.0f", end - start }')
echo "retention $top: the simulator exited with $status after $seconds s"
[[ $status -eq 124 || $status -eq 137 ]] && fail "timed out after $limit s"
tally=$(grep "^retention $top: [0-9]* passed, [0-9]* failed$" "$folder/sim.log" | tail -n 1)
[[ -n $tally ]] || fail "the simulator ended with status $status before the tally"
[[ $status -ne 0 && $tally == *", 0 failed" ]] && fail "the simulator exited with $status after a clean tally"

# Repeat the tally as the closing line
echo "$tally"
[[ $status -eq 0 && $tally == *", 0 failed" ]]
