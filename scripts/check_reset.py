#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_session import CannotRun, run

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_reset.sv")


def main():
    parser = argparse.ArgumentParser(description="Releases every reset with the clocks running and checks "
                                                 "that no watched output stays unknown.")
    parser.add_argument("level", choices=["corr_part", "xcor"])
    parser.add_argument("design", nargs="+", help="the design, as RTL or netlists")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="simulator command with {top}, {files} and {work}")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    print(f"reset of {args.level}: {' '.join(args.design)}")
    sources = args.models + args.design + [BENCH]
    try:
        missing = [f for f in sources if not os.path.isfile(f)]
        if missing:
            raise CannotRun(f"no file {missing[0]}")
        os.makedirs(args.work, exist_ok=True)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as out:
            out.write("\n".join(os.path.abspath(f) for f in sources) + "\n")
        log = os.path.join(args.work, "sim.log")
        status = run(args.simulator, log, args.timeout, top=f"check_reset_{args.level}", files=files, work=args.work)

        lines = open(log, errors="replace").read().splitlines()
        items = [line for line in lines if re.match(r"output \S+\s+(ok|MISS)\s", line)]
        closing = [re.match(r"reset done, (\d+) outputs, (\d+) missed$", line) for line in lines]
        closing = [match for match in closing if match]
        if status != 0 or len(closing) != 1:
            raise CannotRun(f"the simulation ended with status {status} before its end, see {log}")
        outputs, misses = int(closing[0].group(1)), int(closing[0].group(2))
        if outputs != len(items) or misses != sum("MISS" in line.split()[2] for line in items):
            raise CannotRun(f"the log's verdicts do not add up, see {log}")
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    for line in items:
        _, name, verdict, detail = line.split(None, 3)
        print(f"output {name:<16} {verdict:<5} {detail}")
    print(f"{outputs} outputs, {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
