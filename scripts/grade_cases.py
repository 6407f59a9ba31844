#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the bench's cases with release 1.1's generator at a grade's core period.")
parser.add_argument("--model", required=True, help="folder of release 1.1's model and case generator")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True, help="cases folder")
args = parser.parse_args()

# The generator reads the core period in two places only: the time-out of
# each run and the least conflict figure of short_frames, which scales with
# the ratio of the stream clock to the core clock.
sys.path.insert(0, str(Path(args.model).resolve()))
import generate_cases  # noqa: E402

generate_cases.CORE_PERIOD_NS = args.period_ns
generate_cases.CASES = Path(args.out).resolve()
sys.argv = [sys.argv[0]]
generate_cases.main()
