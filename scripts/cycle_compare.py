#!/usr/bin/env python3
import argparse
import filecmp
import io
import itertools
import json
import re
import shutil
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Release 2.2's RTL is release 1.0's at the release commit with these patches in order.
RELEASE_COMMIT = "10025c9"
RELEASE_PATHS = ["rtl", "tb", "model", "tests", "eco"]
RELEASE_PATCHES = ["eco/release_1_1.patch", "eco/release_2_2_rtl.patch"]

# The sign-off's design file gives the bench, its runs and the clock period.
DESIGN = ROOT / "signoff" / "designs" / "dmac_top_lp.json"
OWN_CASES = ROOT / "tests" / "cases" / "cycle_compare" / "cases.py"
BAD_PATCH = ROOT / "tests" / "cases" / "cycle_compare_bad" / "late_request.patch"

# Cases that the generator writes beside the sign-off's runs
EXTRA_RUNS = ["rounding", "overlong"]

RTL_FOLDERS = ["models", "common", "tile", "top"]
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
RUN_SECONDS = 300
SHOWN_PORTS = 8

PASS = 0
FAIL = 1
ERROR = 2


class Broken(Exception):
    """The comparison cannot be made."""


# SOURCES

def release_source(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", RELEASE_COMMIT, *RELEASE_PATHS],
                             capture_output=True)
    if archive.returncode != 0:
        raise Broken(f"git archive of {RELEASE_COMMIT} failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    for patch in RELEASE_PATCHES:
        apply_patch(folder, folder / patch)
    return folder / "rtl"


def apply_patch(folder, patch):
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "-s", "-i", str(patch)], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Broken(f"{patch.name} does not apply in {folder}: {(result.stdout + result.stderr).strip()}")


def bad_source(reference_rtl, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(reference_rtl, folder / "rtl")
    apply_patch(folder, BAD_PATCH)
    return folder / "rtl"


def rtl_files(rtl):
    files = []
    for name in RTL_FOLDERS:
        found = sorted((rtl / name).glob("*.v"))
        if not found:
            raise Broken(f"no RTL in {rtl / name}")
        files += found
    return files


def changed_files(reference, candidate):
    def walk(compare, prefix):
        found = [prefix + name for name in compare.diff_files + compare.left_only + compare.right_only]
        for name, below in compare.subdirs.items():
            found += walk(below, prefix + name + "/")
        return found

    return walk(filecmp.dircmp(reference, candidate, ignore=[]), "")


# PORTS

PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$")


def module_ports(rtl, module):
    header = re.compile(r"\bmodule\s+" + module + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
    for path in rtl_files(rtl):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        match = header.search(text)
        if match:
            break
    else:
        raise Broken(f"no module {module} in {rtl}")
    ports = []
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        declared = PORT.match(item)
        if declared:
            direction, high, low = declared.group(1), declared.group(2), declared.group(3)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((declared.group(4), width, direction))
        elif re.fullmatch(r"\w+", item) and ports:
            ports.append((item, ports[-1][1], ports[-1][2]))
        else:
            raise Broken(f"cannot read the port declaration '{item}' of {module} in {path}")
    return ports


def port_differences(reference_rtl, candidate_rtl):
    found = []
    for module in ("dmac_top", "dmac_tile"):
        reference = module_ports(reference_rtl, module)
        candidate = module_ports(candidate_rtl, module)
        if reference == candidate:
            continue
        found += [f"{module}: {describe(port)} only on the reference" for port in reference if port not in candidate]
        found += [f"{module}: {describe(port)} only under test" for port in candidate if port not in reference]
        if not found:
            found.append(f"{module}: the ports are in another order")
    return found


def describe(port):
    name, width, direction = port
    return f"{direction} {name} of {width} bits"


def instance_ports(rtl):
    top = module_ports(rtl, "dmac_top")
    tile = module_ports(rtl, "dmac_tile")
    return [("dmac_top", top)] + [(name, tile) for name in TILES]


# MONITOR
# The ports of the input stream are sampled at each rising edge of isp_clk and
# every other port of the top and of the four tiles at each rising edge of clk,
# each clock into a trace of its own. A line is written only where a value
# changed, so two traces hold the same lines exactly when the ports agree at
# every edge. Clock ports are counted by their rising edges instead, since a
# clock sampled at its own edge tells nothing.

DOMAINS = ["clk", "isp_clk"]


def domain(instance, name):
    if name in DOMAINS:
        return None
    if instance == "dmac_top" and (name.startswith("s_axis_") or name == "isp_rst_n"):
        return "isp_clk"
    return "clk"


def groups(instances, clock):
    """(instance, ports) sampled at the edges of clock, in trace order."""
    found = []
    for instance, ports in instances:
        sampled = [port for port in ports if domain(instance, port[0]) == clock]
        if sampled:
            found.append((instance, sampled))
    return found


def clock_ports(instances, clock):
    return [instance for instance, ports in instances if any(port[0] == clock for port in ports)]


def scope(bench, instance):
    return f"{bench}.dut" if instance == "dmac_top" else f"{bench}.dut.{instance}"


def write_monitor(path, bench, instances):
    lines = ["`timescale 1ns/1ps", "", "module port_trace (", "  input wire clk,", "  input wire isp_clk", ");", ""]
    samples = []
    for clock in DOMAINS:
        names = []
        for number, (instance, ports) in enumerate(groups(instances, clock)):
            width = sum(port[1] for port in ports)
            signals = ", ".join(f"{scope(bench, instance)}.{port[0]}" for port in ports)
            names.append(f"{clock}_values_{number}")
            lines.append(f"  wire [{width - 1}:0] {names[-1]} = {{{signals}}};")
        counters = []
        for number, instance in enumerate(clock_ports(instances, clock)):
            counters.append(f"{clock}_port_edges_{number}")
            lines.append(f"  longint {counters[-1]} = 0;")
        total = sum(port[1] for _, ports in groups(instances, clock) for port in ports)
        lines += [f"  logic [{total - 1}:0] {clock}_previous;", f"  longint {clock}_edges = 0;",
                  f"  integer {clock}_file = 0;", ""]
        samples.append((clock, names, counters))

    lines += [
        "  initial begin",
        "    string prefix;",
        "    if (!$value$plusargs(\"trace=%s\", prefix))",
        "      $fatal(1, \"port trace: no +trace=PREFIX\");",
    ]
    for clock, _, _ in samples:
        lines += [
            f"    {clock}_file = $fopen({{prefix, \".{clock}\"}}, \"w\");",
            f"    if ({clock}_file == 0)",
            f"      $fatal(1, \"port trace: cannot write %s.{clock}\", prefix);",
        ]
    lines += ["  end", ""]

    for clock, names, counters in samples:
        values = "{" + ", ".join(names) + "}"
        lines += [
            f"  always @(posedge {clock}) begin",
            "    real now;",
            "    now = $realtime;",
            f"    {clock}_edges++;",
            f"    if ({clock}_edges == 1 || {values} != {clock}_previous)",
            f"      $fwrite({clock}_file, \"%0d %0d" + " %h" * len(names) + f"\\n\", {clock}_edges, longint'(now * 1000.0),",
            "              " + ", ".join(names) + ");",
            f"    {clock}_previous = {values};",
            "  end",
            "",
        ]
        for counter, instance in zip(counters, clock_ports(instances, clock)):
            lines += [f"  always @(posedge {scope(bench, instance)}.{clock})", f"    {counter}++;", ""]

    lines.append("  final begin")
    for clock, _, counters in samples:
        counts = "".join(f", {counter}" for counter in counters)
        lines += [f"    $fwrite({clock}_file, \"end %0d" + " %0d" * len(counters) + f"\\n\", {clock}_edges{counts});",
                  f"    $fclose({clock}_file);"]
    lines += [
        "  end",
        "",
        "endmodule",
        "",
        f"bind {bench} port_trace u_port_trace (.clk(clk), .isp_clk(isp_clk));",
        "",
    ]
    path.write_text("\n".join(lines))


# BUILD AND RUN

def build(name, rtl, bench, monitor, folder, threads):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               bench["top"], "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench"]
    command += [str(path) for path in rtl_files(rtl)] + [str(ROOT / path) for path in bench["files"]] + [str(monitor)]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        raise Broken(f"the bench does not build on the {name} RTL ({folder / 'build.log'}):\n" + "\n".join(tail))
    return binary


def run(binary, plusargs, prefix, log_path):
    for clock in DOMAINS:
        Path(f"{prefix}.{clock}").unlink(missing_ok=True)
    command = [str(binary), *plusargs, f"+trace={prefix}"]
    (log_path.parent / (log_path.name + ".cmd")).write_text(" ".join(command) + "\n")
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    lines = log_path.read_text(errors="replace").splitlines()
    words = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and bool(words) and words[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line for line in lines))
    if code is None:
        verdict = f"time-out after {RUN_SECONDS} s"
    elif passed:
        verdict = "BENCH PASS"
    else:
        failed = [line for line in words if "BENCH FAIL" in line or "%Error" in line]
        verdict = (failed or words[-1:] or ["no output"])[0].strip() + f" (exit {code})"
    return passed, verdict, time.monotonic() - started


# TRACES

class Unreadable(Exception):
    pass


class Trace:
    def __init__(self, path, fields):
        self.path = path
        self.stream = open(path) if path.exists() else None
        self.spaces = fields + 1
        self.ended = None

    def lines(self):
        if self.stream is None:
            return
        with self.stream:
            for number, line in enumerate(self.stream, 1):
                if line.startswith("end "):
                    self.ended = [int(word) for word in line.split()[1:]]
                    return
                if line.count(" ") != self.spaces or not line.endswith("\n"):
                    raise Unreadable(f"line {number} of {self.path} is not a sample")
                yield line


def parse(line):
    words = line.split()
    return int(words[0]), int(words[1]), [int(word, 16) for word in words[2:]]


def port_values(sampled, fields):
    values = {}
    for (instance, ports), field in zip(sampled, fields):
        offset = 0
        for name, width, _ in reversed(ports):
            values[f"{instance}.{name}"] = (field >> offset) & ((1 << width) - 1), width
            offset += width
    return values


def shown(value, width):
    return str(value) if width == 1 else f"{value:0{(width + 3) // 4}x}"


def first_difference(sampled, clock, reference_line, candidate_line, previous):
    """The ports that differ at the first edge where the traces part, the lines before being equal."""
    lines = [parse(line) if line else None for line in (reference_line, candidate_line)]
    edge = min(line[0] for line in lines if line)
    at = next(line[1] for line in lines if line and line[0] == edge)
    values = []
    for line in lines:
        if line and line[0] == edge:
            values.append(port_values(sampled, line[2]))
        else:
            values.append(port_values(sampled, parse(previous)[2]) if previous else None)
    where = f"{clock} edge {edge} at {at / 1000:.3f} ns"
    if None in values:
        return [f"{where}: a trace starts late"], False, edge - 1
    left, right = values
    differing = [name for name in left if left[name][0] != right[name][0]]
    if not differing:
        return [f"{where}: the traces disagree at an edge where the ports are equal"], False, edge - 1
    found = [f"{where}: {name} reference {shown(*left[name])}, under test {shown(*right[name])}"
             for name in differing[:SHOWN_PORTS]]
    if len(differing) > SHOWN_PORTS:
        found.append(f"{where}: and {len(differing) - SHOWN_PORTS} more ports")
    return found, True, edge - 1


class Comparison:
    def __init__(self, differences=(), port_named=False, edges=0):
        self.differences = list(differences)
        self.port_named = port_named
        self.edges = edges


def compare(instances, clock, reference_path, candidate_path):
    """Two traces agree when they hold the same lines and both reach their end."""
    sampled = groups(instances, clock)
    reference = Trace(reference_path, len(sampled))
    candidate = Trace(candidate_path, len(sampled))
    if reference.stream is None or candidate.stream is None:
        return Comparison([f"no trace {reference_path if reference.stream is None else candidate_path}"])
    previous = None
    try:
        for left, right in itertools.zip_longest(reference.lines(), candidate.lines()):
            if left != right:
                if left is None and reference.ended is None or right is None and candidate.ended is None:
                    side = "reference" if left is None else "under test"
                    return Comparison([f"the {clock} trace {side} stops before its end"])
                return Comparison(*first_difference(sampled, clock, left, right, previous))
            previous = left
    except Unreadable as error:
        return Comparison([str(error)])
    if previous is None:
        return Comparison([f"the {clock} traces hold no sample"])
    if reference.ended is None or candidate.ended is None:
        side = "reference" if reference.ended is None else "under test"
        return Comparison([f"the {clock} trace {side} stops before its end"])
    if reference.ended != candidate.ended:
        names = [f"{clock} of the bench"] + [f"{instance}.{clock}" for instance in clock_ports(instances, clock)]
        return Comparison([f"rising edges of {name}: {left} on the reference, {right} under test"
                           for name, left, right in zip(names, reference.ended, candidate.ended) if left != right]
                          or [f"the {clock} traces end differently"], False, min(reference.ended[0], candidate.ended[0]))
    return Comparison(edges=reference.ended[0])


# CASES

# The sign-off's runs keep their plusargs, with the case folder given here.
def bench_runs(design, cases, own_folder, own_names, only):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = [f"+cases={cases}" if word.startswith("+cases=") else word for word in entry.split()]
        name = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
        if name is None:
            raise Broken(f"a bench run without +test: {entry}")
        runs.append((name, words, cases))
    runs += [(name, [f"+test={name}", f"+cases={cases}"], cases) for name in EXTRA_RUNS]
    runs += [(name, [f"+test={name}", f"+cases={own_folder}"], own_folder) for name in own_names]
    if only:
        unknown = set(only) - {name for name, _, _ in runs}
        if unknown:
            raise Broken(f"no such case: {', '.join(sorted(unknown))}")
        runs = [entry for entry in runs if entry[0] in only]
    for name, _, folder in runs:
        if not (folder / name / "core_period.hex").exists():
            raise Broken(f"no case {name} in {folder}")
    return [(name, words + [f"+period_ns={period}"]) for name, words, _ in runs]


def write_own_cases(folder, period):
    if folder.exists():
        shutil.rmtree(folder)
    result = subprocess.run([sys.executable, str(OWN_CASES), "--core-period-ns", str(period), "--out", str(folder)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Broken(f"the own cases were not written:\n{result.stdout}{result.stderr}")
    names = [line.split(":")[0] for line in result.stdout.splitlines() if ":" in line]
    if not names:
        raise Broken("the own cases' generator wrote no case")
    return names


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare every port of the top and its tiles in every cycle of "
                                                 "the bench's cases, on release 2.2's RTL and on an RTL folder.")
    parser.add_argument("only", nargs="*", help="run only these cases")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder under test")
    parser.add_argument("--bad", action="store_true",
                        help="test release 2.2's RTL with one register a cycle late, which must fail")
    parser.add_argument("--cases", type=Path, default=ROOT / "build" / "cases", help="the bench's cases")
    parser.add_argument("--work", type=Path, help="work folder, by default build/cycle_compare or cycle_compare_bad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep-traces", action="store_true",
                        help="keep every trace, where only those of cases that differ are kept")
    args = parser.parse_args()
    started = time.monotonic()
    work = (args.work or ROOT / "build" / ("cycle_compare_bad" if args.bad else "cycle_compare")).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        status, port_named = compare_all(args, work)
    except Broken as error:
        print(f"cycle comparison: ERROR {error}")
        return ERROR
    elapsed = time.monotonic() - started
    if status == ERROR:
        return ERROR
    if args.bad:
        if status == FAIL and port_named:
            print(f"PASS the comparison refused the one-cycle change at a port, as it must ({elapsed:.0f} s)")
            return PASS
        print(f"FAIL the comparison did not name a port that the one-cycle change moves ({elapsed:.0f} s)")
        return FAIL
    print(f"cycle comparison took {elapsed:.0f} s")
    return status


def compare_all(args, work):
    design = json.loads(DESIGN.read_text())
    period = design["clocks"][0]["period_ns"]

    # sources
    reference_rtl = release_source(work / "release_2_2")
    if args.bad:
        candidate_rtl = bad_source(reference_rtl, work / "bad")
        label = f"release 2.2's RTL with {BAD_PATCH.relative_to(ROOT)}"
    else:
        candidate_rtl = args.rtl.resolve()
        label = str(candidate_rtl.relative_to(ROOT)) if candidate_rtl.is_relative_to(ROOT) else str(candidate_rtl)
    changed = changed_files(reference_rtl, candidate_rtl)
    print(f"reference: release 2.2's RTL, {RELEASE_COMMIT} with " + " and ".join(RELEASE_PATCHES))
    print(f"under test: {label}, " + (f"{len(changed)} files differ ({', '.join(changed[:6])})" if changed
                                      else "equal to the reference"))

    # ports
    instances = instance_ports(reference_rtl)
    differing = port_differences(reference_rtl, candidate_rtl)
    if differing:
        print("\n".join(f"FAIL {line}" for line in differing))
        print("cycle comparison: 0 cases, the port lists differ, FAIL")
        return FAIL, False
    monitor = work / "port_trace.sv"
    write_monitor(monitor, design["bench"]["top"], instances)
    traced = sum(len(ports) for _, ports in instances)
    counts = {clock: sum(len(ports) for _, ports in groups(instances, clock)) for clock in DOMAINS}
    clocks = sum(len(clock_ports(instances, clock)) for clock in DOMAINS)
    print(f"traced: {traced} ports of dmac_top and {', '.join(TILES)}, {counts['clk']} at every clk edge, "
          f"{counts['isp_clk']} at every isp_clk edge and {clocks} clocks by their edges")

    # cases
    own_names = write_own_cases(work / "cases", period)
    runs = bench_runs(design, args.cases.resolve(), work / "cases", own_names, args.only)

    # builds
    threads = max(1, args.jobs // 2)
    with ThreadPoolExecutor(min(2, args.jobs)) as pool:
        builds = [pool.submit(build, "reference", reference_rtl, design["bench"], monitor, work / "reference", threads),
                  pool.submit(build, "under test", candidate_rtl, design["bench"], monitor, work / "candidate",
                              threads)]
        binaries = [future.result() for future in builds]

    # runs and comparisons
    for folder in ("traces", "logs"):
        shutil.rmtree(work / folder, ignore_errors=True)
        for side in ("reference", "candidate"):
            (work / folder / side).mkdir(parents=True)

    def one_case(entry):
        name, plusargs = entry
        prefixes = [work / "traces" / side / name for side in ("reference", "candidate")]
        results = [run(binary, plusargs, prefix, work / "logs" / side / f"{name}.log")
                   for side, binary, prefix in zip(("reference", "candidate"), binaries, prefixes)]
        comparisons = {clock: compare(instances, clock, *(Path(f"{prefix}.{clock}") for prefix in prefixes))
                       for clock in DOMAINS}
        differs = any(comparison.differences for comparison in comparisons.values())
        if not args.keep_traces and (args.bad or not differs):
            for prefix in prefixes:
                for clock in DOMAINS:
                    Path(f"{prefix}.{clock}").unlink(missing_ok=True)
        return name, results, comparisons

    with ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(one_case, runs))

    # report
    status = PASS
    port_named = False
    differing = 0
    totals = {clock: 0 for clock in DOMAINS}
    for name, (reference, candidate), comparisons in outcomes:
        reference_pass, reference_verdict, seconds = reference
        candidate_pass, candidate_verdict, _ = candidate
        if not reference_pass:
            print(f"ERROR {name}: release 2.2's run ends without BENCH PASS: {reference_verdict}, "
                  f"see {work / 'logs' / 'reference' / (name + '.log')}")
            status = ERROR
            continue
        lines = [f"FAIL {name}: {line}" for comparison in comparisons.values() for line in comparison.differences]
        if not candidate_pass:
            lines.append(f"FAIL {name}: the bench under test: {candidate_verdict}")
        for clock, comparison in comparisons.items():
            totals[clock] += comparison.edges
            port_named |= comparison.port_named
        if lines:
            print("\n".join(lines))
            status = max(status, FAIL)
            differing += 1
        else:
            print(f"PASS {name}: {comparisons['clk'].edges} clk and {comparisons['isp_clk'].edges} isp_clk edges "
                  f"agree ({seconds:.1f} s)")

    verdict = {PASS: "PASS", FAIL: "FAIL", ERROR: "ERROR"}[status]
    print(f"cycle comparison: {len(outcomes)} cases, {totals['clk']} clk and {totals['isp_clk']} isp_clk cycles "
          f"compared at {traced} ports, {differing} cases differ, {verdict}")
    return status, port_named


if __name__ == "__main__":
    sys.exit(main())
