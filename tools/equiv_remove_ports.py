#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports made inner wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module {args.top} in {args.netlist}")
end = text.find("endmodule", header.end())

ports = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in ports]
if missing:
    sys.exit(f"{args.top} has no port {', '.join(missing)}")
kept = ", ".join(port for port in ports if port not in args.port)

body = text[header.end():end]
for port in args.port:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, flags=re.M)
    if count != 1:
        sys.exit(f"found {count} output declarations of {port}")

with open(args.output, "w") as out:
    out.write(text[:header.start()] + f"module {args.top} ({kept});" + body + text[end:])
