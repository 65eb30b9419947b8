#!/usr/bin/env python3
# Short excerpt of a sign-off run

import argparse
import json
import re
import sys

FIGURES = (
    "setup_slack_func_slow_1p08V_125C_ns", "setup_slack_func_fast_1p32V_m40C_ns",
    "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_func_slow_1p08V_125C_ns",
    "hold_slack_func_fast_1p32V_m40C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_skew_ns", "port_skew_ns", "utilisation_pct", "placed_cells", "all_levels_cells",
    "router_violations", "drc_violations", "ir_drop_pct", "power_mw", "lines_percent",
    "branches_percent", "mutants_percent", "control_mutants_percent",
)
WORST = ("setup/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C")
CHECK_LINE = re.compile(r"^(PASS|FAIL|N/A|OPEN)\s|^SIGNOFF ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--log", required=True, help="the run's printed output")
    parser.add_argument("--source", required=True, help="what the run was made from, for the title line")
    arguments = parser.parse_args()

    # Read both inputs, failing on either missing
    try:
        report = json.load(open(arguments.report))
        log = open(arguments.log).read().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_excerpt: {error}")

    # Keep the check lines and the verdict
    checks = [line for line in log if CHECK_LINE.match(line)]
    if not checks or not checks[-1].startswith("SIGNOFF "):
        sys.exit(f"signoff_excerpt: {arguments.log} has no verdict line")

    # Add the main figures and the worst paths
    figures = report.get("figures", {})
    lines = [f"Excerpt of the whole sign-off of {report['name']}, {arguments.source},",
             "written by scripts/signoff_excerpt.py", ""]
    lines += checks + [""]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            lines.append(f"figure {name} = {round(value, 6) if isinstance(value, float) else value}")
    for item in report["checks"]["slack"]["items"]:
        if item["name"] in WORST:
            lines.append(f"{item['name']}: {item['text']}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
