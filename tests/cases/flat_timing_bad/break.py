#!/usr/bin/env python3
import argparse
import re
import shutil
import sys


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no match for %s in the constraints" % pattern)
    return changed


def nets(lines):
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith("*END") and start is not None:
            yield start, index + 1
            start = None


def find_net(lines, wanted):
    for start, end in nets(lines):
        if wanted(lines[start:end]):
            return start, end
    sys.exit("no such net in the parasitics")


parser = argparse.ArgumentParser(description="Write copies of the flat timing inputs with one fault.")
parser.add_argument("--fault", required=True, choices=["period", "hold", "delay", "unannotated", "missing", "macro_derate"])
parser.add_argument("--sdc", required=True, help="the top's constraints")
parser.add_argument("--spef", required=True, help="the tile's parasitics")
parser.add_argument("--out", required=True, help="folder for func.sdc and tile.spef")
args = parser.parse_args()

sdc = open(args.sdc).read()

# The core clock runs at two thirds of its period.
if args.fault == "period":
    sdc = replace_once(sdc, r"^(set core_period )909\b", r"\g<1>606")

# Every hold check asks for 150 ps more than the clocks give.
elif args.fault == "hold":
    sdc = replace_once(sdc, r"^(set_clock_uncertainty -hold )8\b", r"\g<1>158")

# The tiles' weight SRAMs get the design's 5% derate in place of the
# macro views' 10%.
elif args.fault == "macro_derate":
    sdc += ("\nset_timing_derate -cell_delay -early 0.95 [get_lib_cells */fakeram_256x64]\n"
            "set_timing_derate -cell_delay -late 1.05 [get_lib_cells */fakeram_256x64]\n")

with open("%s/func.sdc" % args.out, "w") as output:
    output.write(sdc)

if args.fault == "missing":
    sys.exit(0)
if args.fault not in ("delay", "unannotated"):
    shutil.copyfile(args.spef, "%s/tile.spef" % args.out)
    sys.exit(0)

lines = open(args.spef).read().split("\n")

# The net of the tile's ro_valid port gets ten thousand times its resistance.
if args.fault == "delay":
    start, end = find_net(lines, lambda net: "*P ro_valid O" in net)
    section = lines.index("*RES", start)
    for index in range(section + 1, end - 1):
        number, first, second, value = lines[index].split()
        lines[index] = " ".join([number, first, second, "%g" % (float(value) * 1e4)])

# The first net that ends at a scan flop's data pin loses its parasitics.
elif args.fault == "unannotated":
    start, end = find_net(lines, lambda net: any(re.match(r"\*I \S+:D I \*D SDF", line) for line in net))
    del lines[start:end]

with open("%s/tile.spef" % args.out, "w") as output:
    output.write("\n".join(lines))
