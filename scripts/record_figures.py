#!/usr/bin/env python3
"""Writes runs/signoff.csv, the figures that sign-off's record check compares
each later run with, from the report of each level's last whole run."""
import argparse
import json
import sys

FIGURES = ["bench_frame_cycles", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
           "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns",
           "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="NAME=REPORT",
                        help="a level's name and the report.json of its whole run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = ["name,figure,value"]
    for entry in args.report:
        name, _, path = entry.partition("=")
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"record: cannot read {path}: {error}")
        if report.get("not_run"):
            sys.exit(f"record: {path} comes from a partial run")
        figures = report.get("figures", {})
        missing = [figure for figure in FIGURES if figure not in figures]
        if missing:
            sys.exit(f"record: {path} has no {', '.join(missing)}")
        rows += [f"{name},{figure},{figures[figure]:.6g}" for figure in FIGURES]
    open(args.out, "w").write("\n".join(rows) + "\n")
    print(f"record: {len(rows) - 1} figures written to {args.out}")


if __name__ == "__main__":
    main()
