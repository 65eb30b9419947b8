#!/bin/bash
# Primitive stream comparison of two netlists

set -uo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: run.sh FOLDER \"REFERENCE NETLISTS\" \"NETLISTS\" TEST:SEED ..." >&2
  exit 2
fi
folder=$1
read -r -a reference <<< "$2"
read -r -a netlist <<< "$3"
shift 3
tests=("$@")
sim=${SIM:?SIM must name the simulator hook}
limit=${STREAM_TIMEOUT:-600}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/stream
read -r -a bench <<< "${BENCH:-$root/rtl/tpg_pkg.sv $root/tb/tpg_model_pkg.sv $root/tb/hcal_tpg_tb.sv}"
read -r -a defines <<< "${STREAM_DEFINES:-}"

# Stop at once on a missing input or a test without its seed
for test in "${tests[@]}"; do
  if [[ ! $test =~ ^[A-Za-z0-9_]+:[0-9]+$ ]]; then
    echo "stream: FAIL (test $test is not given as TEST:SEED)"
    exit 1
  fi
done
for file in "${reference[@]}" "${netlist[@]}" "${bench[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stream: FAIL ($file does not exist)"
    exit 1
  fi
done
if [[ ${#reference[@]} -eq 0 || ${#netlist[@]} -eq 0 ]]; then
  echo "stream: FAIL (no netlist given for one side)"
  exit 1
fi

# Copy the testbench files once, so that both sides compile the same text
# even while the files are being edited
mkdir -p "$folder/bench"
copies=()
for file in "${bench[@]}"; do
  cp "$file" "$folder/bench/" || { echo "stream: FAIL (cannot copy $file)"; exit 1; }
  copies+=("$folder/bench/$(basename "$file")")
done
echo "stream: testbench files copied to $folder/bench"

# List the sources of each side
for side in reference netlist; do
  declare -n files=$side
  arguments=()
  for file in "${files[@]}"; do
    arguments+=(--netlist "$file")
  done
  echo "stream: $side is ${files[*]}"
  if ! python3 "$here/prepare.py" "${arguments[@]}" --bench "${copies[@]}" --out "$folder/$side"; then
    echo "stream: FAIL (no file list for the $side)"
    exit 1
  fi
  unset -n files
done

# Give the testbench the design files' defines on both sides
define_lines=
for define in "${defines[@]}"; do
  if [[ ! $define =~ ^[A-Za-z_][A-Za-z0-9_]*=[^[:space:]]*$ ]]; then
    echo "stream: FAIL (define $define is not given as NAME=VALUE)"
    exit 1
  fi
  define_lines+="+define+$define"$'\n'
done
echo "stream: testbench defines: ${defines[*]:-none}"

# Run every test on both sides with the same plusargs, and keep each run's
# exit status and time beside its log
for test in "${tests[@]}"; do
  name=${test%%:*}
  seed=${test##*:}
  for side in reference netlist; do
    run=$folder/$side/${name}_$seed
    rm -f "$run.f" "$run.log" "$run.status"
    printf -- '%s-f %s\n+test=%s\n+seed=%s\n+stream\n' "$define_lines" "$(realpath "$folder/$side/sources.f")" "$name" "$seed" \
      > "$run.f"
    echo "stream: running $name with seed $seed on the $side"
    start=$EPOCHREALTIME
    timeout --kill-after=30 "$limit" "$sim" gates "$run.f" hcal_tpg_tb "$seed" "$folder/$side" > "$run.log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
    echo "$status $seconds" > "$run.status"
    printf 'stream:   exit %s after %s s, %s stream lines, %s\n' "$status" "$seconds" \
      "$(grep -c '^STREAM' "$run.log")" "$(grep -m1 '^BENCH' "$run.log" || echo 'no BENCH line')"
  done
done

# Compare the streams of each test
python3 "$here/compare.py" --reference "$folder/reference" --netlist "$folder/netlist" --timeout "$limit" \
  "${tests[@]}" 2>&1 | tee "$folder/compare.log"
