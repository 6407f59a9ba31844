#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# FIELDS OF counts.hex
FIELDS = ["operations", "readouts", "window updates", "least figure", "figure kind", "time-out (us)",
          "power-up (ns)", "stream period (ps)"]
LEAST_FIGURE = 3
FIGURE_KIND = 4
TIME_OUT = 5
FIGURE_CONFLICT = 3

parser = argparse.ArgumentParser(
    description="Compare the bench's cases written for two core periods: only the clock-dependent numbers may differ.")
parser.add_argument("reference", type=Path, help="cases folder of release 1.1 (909 ps)")
parser.add_argument("other", type=Path, help="cases folder written for another core period")
args = parser.parse_args()

errors = []


def runs(folder):
    if not folder.is_dir():
        errors.append(f"{folder} is not a folder")
        return set()
    return {path.parent.name for path in folder.glob("*/counts.hex")}


def counts(path):
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//") or not line.strip():
            continue
        try:
            values.append(int(line, 16))
        except ValueError:
            errors.append(f"{path}:{number}: cannot read '{line}'")
    if len(values) != len(FIELDS):
        errors.append(f"{path}: {len(values)} numbers, {len(FIELDS)} expected")
        return None
    return values


reference_runs = runs(args.reference)
other_runs = runs(args.other)
if not reference_runs:
    errors.append(f"no run in {args.reference}")
for name in sorted(reference_runs ^ other_runs):
    errors.append(f"run {name} stands in only one of the folders")

time_outs = []
figures = []
for name in sorted(reference_runs & other_runs):
    for file in ("stimulus.hex", "expected.hex"):
        first, second = args.reference / name / file, args.other / name / file
        if first.exists() != second.exists():
            errors.append(f"{name}/{file} stands in only one of the folders")
        elif first.exists() and first.read_bytes() != second.read_bytes():
            errors.append(f"{name}/{file} differs")
    first, second = counts(args.reference / name / "counts.hex"), counts(args.other / name / "counts.hex")
    if first is None or second is None:
        continue
    for index, (old, new) in enumerate(zip(first, second)):
        if old == new:
            continue
        if index == TIME_OUT:
            time_outs.append(f"{name} {old} -> {new}")
        elif index == LEAST_FIGURE and first[FIGURE_KIND] == FIGURE_CONFLICT:
            figures.append(f"{name} {old} -> {new}")
        else:
            errors.append(f"{name}/counts.hex: {FIELDS[index]} differs ({old} -> {new})")

for error in errors:
    print(f"FAIL {error}")
if errors:
    sys.exit(1)
print(f"{len(reference_runs)} runs, stimulus and expected readouts equal byte for byte")
print(f"time-out (us) differs in {len(time_outs)}: {', '.join(time_outs)}")
print(f"least figure differs in {len(figures)}: {', '.join(figures) or 'none'}")
