"""Write a speed grade's design JSON: design.json with core_clk at the grade's period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("period_ps", type=int)
parser.add_argument("out")
parser.add_argument("--compare", help="fail unless this file equals the one written")
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"FAIL: {args.base} has {len(clocks)} core_clk entries")
clocks[0]["period_ns"] = args.period_ps / 1000
clocks[0]["target_ns"] = args.period_ps / 1000

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

if args.compare:
    with open(args.compare) as first, open(args.out) as second:
        if first.read() != second.read():
            sys.exit(f"FAIL: {args.compare} differs from the file made for {args.period_ps} ps")
    print(f"PASS {args.compare} is the file made for {args.period_ps} ps")
