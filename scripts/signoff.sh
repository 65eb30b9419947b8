#!/bin/bash
# Whole sign-off of both levels

set -uo pipefail

# Take the configuration's names and folders from the Makefile
read -r top tower build reports top_dir tower_dir view_names final < <(make -s --no-print-directory \
  --eval='signoff-names: ; @echo $(TOP_NAME) $(TOWER_NAME) $(BUILD) $(REPORTS) $(TOP_BUILD) $(TOWER) $(VIEW_NAMES_CHECK) $(FINAL)' \
  signoff-names)
if [[ -z ${final:-} ]]; then
  echo "signoff: the Makefile gave no level names or folders"
  exit 1
fi
if [[ -n ${BUILD:-} && $BUILD != "$build" ]]; then
  echo "signoff: BUILD is $BUILD, but the Makefile builds in $build"
  exit 1
fi
echo "signoff: $tower and $top on stage $final in $build, sign-off reports in $reports"
jobs=${NUM_CORES:-8}
folder=$build/signoff_all
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.status "$folder"/*.misses "$folder"/summary.txt
started=$(date +%s)

# Run one make target into its own log, and keep its exit status. A step
# that can keep a miss open lists its misses in the file that MISSES names.
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "signoff: $name started"
  make --no-print-directory "$@" MISSES="$folder/$name.misses" > "$folder/$name.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - begin ))" > "$folder/$name.status"
  echo "signoff: $name ended with status $status after $(( $(date +%s) - begin )) s"
}

# Synthesize the sky130 reference of the port checks from rtl/ beside the
# partition's layout
reference=$build/synth/${top}_sky130.v
step synth-ref synth-ref NUM_CORES=4 &
synth=$!

# Lay out the partition to GDS, with the views that the top's layout reads
# and the hand-off views that the top's sign-off reads
step layout-tower finish-tower handoff-views-tower NUM_CORES=$jobs
wait $synth

# Sign off the partition while the top is laid out
step signoff-tower signoff-tower SIGNOFF_JOBS=6 &
step layout-top top-finish NUM_CORES=$jobs &
wait

# Sign off the top beside the own checks that need no sign-off output
step signoff-top signoff-top SIGNOFF_JOBS=$jobs &
(
  step scan-shift-tower scan-shift-tower SCAN_TOWER_NETLIST=$tower_dir/$final.v \
    SCAN_SHIFT_DIR=$build/scan_shift_final
  step scan-shift-top scan-shift-top SCAN_TOP_NETLIST=$top_dir/$final.v \
    SCAN_TOWER_NETLIST=$tower_dir/$final.v SCAN_SHIFT_DIR=$build/scan_shift_final
  step four-state four-state
  step port-map port-map PORT_MAP_TOP=$top_dir/$final.v PORT_MAP_PARTITION=$tower_dir/$final.v \
    PORT_MAP_REF=$reference
  step stream-compare stream-compare STREAM_REFERENCE=$reference
  step spef spef
  step scan-capture-tower scan-capture-tower
  step scan-capture-top scan-capture-top
  step retention-tower retention-tower
  step retention-top retention-top
  step scan-exit-resets scan-exit-resets
) &
wait

# Prove the placed top against its RTL in the functional mode and in
# capture, then the routed top against the placed one. All read the placed
# top's netlist, which the first writes, so they run in turn.
(
  step equiv-top equiv-top NUM_CORES=4
  step equiv-capture-top equiv-capture-top NUM_CORES=4
  step equiv-routed-top equiv-routed-top
) &

# Prove the routed partition against the placed one, the placed one in
# capture, and the RTL against release 1.5's, which must refuse the copies
# with one change reverted
(
  step equiv-routed-tower equiv-routed-tower
  step equiv-capture-tower equiv-capture-tower NUM_CORES=4
  step rtl-proof rtl-proof
  step rtl-proof-mutant rtl-proof-mutant
) &

# Build the hand-off views, and in the derivative check their names against
# the 12-channel block's, beside the checks that read the sign-off runs'
# files: parasitics, currents, slacks and timing reports
(
  step views views
  [[ $view_names == yes ]] && step view-names view-names
) &
step flat-timing flat-timing-signoff
step clock-slew clock-slew
step targets targets
step feeds-check feeds-check
step correlation correlation
step cell-classes-tower cell-classes-tower
step cell-classes-top cell-classes-top
step power-classes power-classes
step spares spares
step reset-tree reset-tree
step hold-cells hold-cells
step scan-enable-arrival scan-enable-arrival
step scan-mode-arrival scan-mode-arrival
wait
step check-views check-views
step pinout-check pinout-check

# List every step. A failed step is open only where each of its misses has
# a row in signoff/pending that names its level and item, at no more than
# the row's figure.
python3 scripts/open_items.py "$folder" --levels "$tower" "$top"
summary=$?
[[ -f $folder/summary.txt ]] || echo "error: no summary" > "$folder/summary.txt"
passed=$(grep -c ' pass ' "$folder/summary.txt")
opened=$(grep -c ' open ' "$folder/summary.txt")
failed=$(grep -c ' FAIL ' "$folder/summary.txt")
errors=$(grep -c '^error: ' "$folder/summary.txt")

# Write the excerpts that runs/ keeps of each level's run
source_line="from make signoff on commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
for level in "$tower" "$top"; do
  log=$folder/signoff-tower.log
  [[ $level == "$top" ]] && log=$folder/signoff-top.log
  python3 scripts/signoff_excerpt.py --report "$reports/$level/report.json" --log "$log" \
    --source "$source_line" > "$folder/excerpt_$level.txt" || echo "signoff: no excerpt of $level"
done
echo "signoff: $passed passed, $opened open, $failed failed, $errors errors in $(( $(date +%s) - started )) s"
grep -h '^SIGNOFF ' "$folder"/signoff-*.log
[[ $summary -eq 0 && $failed -eq 0 ]]
