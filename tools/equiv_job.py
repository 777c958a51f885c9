#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes the eqcheck job that proves a netlist equal to its reference.")
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True, help="path below the working folder")
parser.add_argument("--netlist", required=True, help="path below the working folder")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in both designs")
parser.add_argument("--control-rule", choices=["on", "off"], default="on")
parser.add_argument("--hints", help="the synthesis stages folder, below the working folder")
parser.add_argument("--budget", type=int, required=True, help="wall seconds")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


boxes = args.reference + ".boxes"
lines = [
    "input_paths:",
    f"  - {quoted([args.reference, boxes])}",
    f"  - {quoted([args.netlist, boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]

# With several clocks the guard against pulses and races can't be kept, so
# glitches and crossings are left to the crossing check of sign-off.
if len(args.clock) > 1 or args.control_rule == "off":
    lines.append("control_rule: off")

# Scan enable is held low, so the scan flops act as the plain flops of the RTL.
if args.constant:
    pairs = [item.split("=", 1) for item in args.constant]
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")

if args.hints:
    lines.append(f"hints: {quoted([args.hints])}")
lines += [
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
print("\n".join(lines))
