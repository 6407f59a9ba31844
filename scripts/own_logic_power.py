#!/usr/bin/env python3
import argparse
import json
import sys


def figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        values = report["figures"]
        return {name: float(values[name]) for name in ("power_mw", "macro_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL own logic: no power figures in {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="The top's own logic power against a reference.")
    parser.add_argument("--top", required=True, help="the top's sign-off report")
    parser.add_argument("--tile", required=True, help="the tile's sign-off report")
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--reference-mw", type=float, required=True)
    parser.add_argument("--share", type=float, required=True)
    args = parser.parse_args()

    top = figures(args.top)
    tile = figures(args.tile)
    tiles_mw = args.tiles * tile["power_mw"]
    srams_mw = top["macro_power_mw"] - tiles_mw
    own_mw = top["power_mw"] - tiles_mw - srams_mw
    bar_mw = args.share * args.reference_mw
    print(f"top {top['power_mw']:.3f} mW: tiles {args.tiles} x {tile['power_mw']:.3f} = {tiles_mw:.3f} mW, "
          f"SRAMs {srams_mw:.3f} mW, own logic {own_mw:.3f} mW")
    if srams_mw <= 0:
        print(f"FAIL own logic: the top's macros ({top['macro_power_mw']:.3f} mW) do not hold its tiles")
        return 1
    verdict = "PASS" if own_mw <= bar_mw else "FAIL"
    print(f"{verdict} own logic {own_mw:.3f} mW against at most {bar_mw:.3f} mW "
          f"({args.share:.0%} of {args.reference_mw:.3f} mW), {own_mw / args.reference_mw:.1%} of it")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
