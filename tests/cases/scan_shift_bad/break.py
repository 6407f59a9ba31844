#!/usr/bin/env python3
import argparse
import json
import re
import sys


def statement(text, instance):
    match = re.search(r"(\\%s\s|\b%s\s)\s*\(" % (re.escape(instance), re.escape(instance)), text)
    if not match:
        sys.exit("instance %s is not in the netlist" % instance)
    return match.start(), text.index(";", match.start())


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\.%s\(\s*(.*?)\s*\)" % pin, text[start:end], flags=re.S)
    if not match:
        sys.exit("pin %s of %s is not connected" % (pin, instance))
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = statement(text, instance)
    changed, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(%s )" % (pin, net), text[start:end])
    if count != 1:
        sys.exit("pin %s of %s is not connected" % (pin, instance))
    return text[:start] + changed + text[end:]


parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault.")
parser.add_argument("--chains", required=True, help="chains traced from the good netlist")
parser.add_argument("--fault", required=True, choices=["cut", "crossed", "scan_enable"])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

chains = json.load(open(args.chains))
text = open(args.netlist).read()
middle = [chain["flops"][len(chain["flops"]) // 2] for chain in chains]

# A flop in the middle of a chain loses its scan input.
if args.fault == "cut":
    text = reconnect(text, middle[0], "SI", "1'b0")

# A flop of the second chain takes its scan input from the first chain.
elif args.fault == "crossed":
    text = reconnect(text, middle[1], "SI", pin_net(text, middle[0], "QN"))

# A flop of the second chain never shifts.
elif args.fault == "scan_enable":
    text = reconnect(text, middle[1], "SE", "1'b0")

open(args.output, "w").write(text)
print("%s: %s written to %s" % (args.fault, args.netlist, args.output))
