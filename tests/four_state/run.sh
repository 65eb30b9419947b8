#!/bin/bash
# Four-state reset check of the top

set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: run.sh FOLDER [REPLACEMENT.sv ...]" >&2
  exit 2
fi
folder=$1
shift
sim=${SIM:?SIM must name the simulator hook}
design=${FOUR_STATE_DESIGN:?FOUR_STATE_DESIGN must name the design file of the top}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$folder"

# List the design file's defines and sources, each replacement in place of
# the file of its name, then the SRAM and cell models of the kit
python3 - "$root" "$kit" "$design" "$folder/files.f" "$@" <<'PYTHON'
import json, sys
from pathlib import Path

root, kit, design_file, listing, *replacements = sys.argv[1:]
design = json.loads(Path(root, design_file).read_text())
defines = [f"+define+{name}={value}" for name, value in design.get("defines", {}).items()]
print(f"four_state: {design['top']} from {design_file}, defines {' '.join(defines) or 'none'}")
files = [str(Path(root, name)) for name in design["files"]]
for replacement in replacements:
    matches = [index for index, name in enumerate(files) if Path(name).name == Path(replacement).name]
    if not matches:
        sys.exit(f"four_state: no design file is called {Path(replacement).name}")
    files[matches[0]] = str(Path(replacement).resolve())
    print(f"four_state: {Path(replacement).name} replaced by {replacement}")
sram = Path(kit, "sg13g2_sram/verilog")
files += [str(sram / f"{name}.v") for name in design["macros"] if name.startswith("RM_")]
files += sorted(str(path) for path in sram.glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v"))
files += [str(Path(kit, "sg13g2_stdcell/verilog", name)) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
files.append(str(Path(root, "tests/four_state/four_state_tb.sv")))
Path(listing).write_text("".join(line + "\n" for line in defines + files))
print(f"four_state: {len(files)} files listed in {listing}")
PYTHON

# Run from X, then require the closing tally with no failure
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/$design")
echo "four_state: simulating $top with seed $seed"
"$sim" rtl "$folder/files.f" four_state_tb "$seed" "$folder" 2>&1 | tee "$folder/sim.log"
grep -q '^four_state: [0-9]* passed, 0 failed$' "$folder/sim.log"
