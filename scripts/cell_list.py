#!/usr/bin/env python3
import argparse
import collections
import gzip
import pathlib
import re
import sys

FRACTIONAL = re.compile(r"x\d*p\d+[A-Za-z]*_ASAP7_")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
MAX_INPUTS = 6
LIBERTY_STARTS = set("cdflps")
SLVT_CAP = 32.0


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


KINDS = (("flip-flops", r"^(DFF|SDF)"), ("latches", r"^(DHL|DLL)"), ("clock gates", r"^ICG"),
         ("inverters, buffers", r"^(INV|BUF|CKINV|HB)"), ("adders", r"^(FA|HA|MAJ)"), ("ties", r"^TIE"),
         ("other logic", r""))


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if match:
        return VT_SUFFIX.get(match.group(1))
    return None


# LIBERTY READING

def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin_depth = None
    with open_text(path) as handle:
        for line in handle:
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            stripped = line.lstrip()
            if stripped[:1] not in LIBERTY_STARTS:
                pass
            elif cell is None:
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    cells.setdefault(cell, {"inputs": set(), "sequential": False})
            else:
                info = cells[cell]
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                    info["sequential"] = True
                if stripped.startswith("clock_gating_integrated_cell"):
                    info["sequential"] = True
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                if match:
                    pin_name = match.group(1)
                    pin_depth = depth
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match and pin_depth is not None and match.group(1) == "input":
                    info["inputs"].add(pin_name)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            if cell is not None and depth <= cell_depth:
                cell = None


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 3 and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:3]).rstrip(" ;")
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return classes


# DERIVE THE LISTS

def derive(args):
    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    if not cells:
        sys.exit("cell_list: no cell read from the Liberty files")

    removed = {}
    for name, info in sorted(cells.items()):
        if FRACTIONAL.search(name):
            removed[name] = "fractional drive strength"
        elif info["sequential"] and vt_of(name) == "SLVT":
            removed[name] = "SLVT flip-flop, latch or clock gate"
        elif not info["sequential"] and len(info["inputs"]) > MAX_INPUTS:
            removed[name] = "combinational with %d inputs" % len(info["inputs"])
    approved = sorted(set(cells) - set(removed))

    # Spacers and well taps have no Liberty view and no drive strength
    classes = read_lef_classes(args.lef)
    physical = sorted(name for name, kind in classes.items()
                      if kind in ("CORE SPACER", "CORE WELLTAP") and name not in cells)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(name + "\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(name + "\n" for name in sorted(removed)))
    (out / "physical.txt").write_text("".join(name + "\n" for name in physical))

    reasons = collections.Counter(reason.split(" with ")[0] for reason in removed.values())
    print("cells read      %5d from %d files" % (len(cells), len(args.lib)))
    for reason, count in sorted(reasons.items()):
        print("removed         %5d %s" % (count, reason))
    print("approved        %5d" % len(approved))
    print("physical only   %5d" % len(physical))


# SPARE CELLS
# Spare clusters are instances named spare_NN_ROLE. The clock buffers that
# the tree stage gives a spare register (clock_spare_NN_reg and its _tap, or
# a chain clock_spare_NN_reg_K) count with its cluster. Everything below a
# spare instance of a hierarchy is a spare too.
SPARE = re.compile(r"(clock_)?spare_")
CLUSTER = re.compile(r"(?:clock_)?(spare_\d+)")


def spare_cluster(path):
    for level, name in enumerate(path):
        name = name.lstrip("\\")
        if SPARE.match(name):
            match = CLUSTER.match(name)
            return "/".join(path[:level] + [match.group(1) if match else name])
    return None


# A spare that the mapping names has been taken into use and counts with
# the design.
class Counts:
    def __init__(self, mapped=frozenset()):
        self.design = collections.Counter()
        self.spares = collections.Counter()
        self.clusters = set()
        self.mapped = mapped
        self.found = set()
        self.used = 0
        self.used_clusters = set()

    def add(self, master, path):
        cluster = spare_cluster(path)
        used = False
        if self.mapped:
            name = "/".join(plain(part) for part in path)
            if name in self.mapped:
                self.found.add(name)
                used = cluster is not None
        if cluster is None:
            self.design[master] += 1
        elif used:
            self.design[master] += 1
            self.used += 1
            self.clusters.add(cluster)
            self.used_clusters.add(cluster)
        else:
            self.spares[master] += 1
            self.clusters.add(cluster)


# SPARE MAPPING
# Each line of the mapping is INSTANCE PIN NET in Tcl list syntax, so that a
# name with brackets can stand in braces.
TCL_WORD = re.compile(r'\s*(?:\{([^{}]*)\}|"((?:[^"\\]|\\.)*)"|((?:[^\s{}"\\]|\\.)+))(?=\s|$)')


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def tcl_words(line):
    words = []
    position = 0
    while line[position:].strip():
        match = TCL_WORD.match(line, position)
        if not match:
            return None
        braced, quoted, bare = match.groups()
        words.append(braced if braced is not None else plain(quoted if quoted is not None else bare))
        position = match.end()
    return words


def read_spare_map(path):
    instances = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = tcl_words(line)
        if words is None or len(words) != 3:
            raise ValueError("unreadable line %d of %s: %s" % (number, path, line.strip()))
        instances.add(words[0])
    if not instances:
        raise ValueError("no mapping line in %s" % path)
    return frozenset(instances)


# NETLIST READING

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                    "assign", "supply0", "supply1", "parameter", "localparam", "tri",
                    "specify", "endspecify", "defparam", "function", "endfunction"}


def read_verilog(path):
    text = pathlib.Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"module\s+(\\\S+|\w+)", statement)
        if match:
            current = modules.setdefault(match.group(1), [])
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            current = None
            match = re.match(r"module\s+(\\\S+|\w+)", statement)
            if match:
                current = modules.setdefault(match.group(1), [])
            continue
        if current is None:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            current.append((match.group(1), match.group(3)))
    if not modules:
        raise ValueError("no module in %s" % path)
    return modules


def flatten(modules, top, mapped):
    counts = Counts(mapped)

    def walk(name, path, trail):
        if name in trail:
            raise ValueError("recursive module %s" % name)
        for master, instance in modules[name]:
            if master in modules:
                walk(master, path + [instance], trail | {name})
            else:
                counts.add(master, path + [instance])

    walk(top, [], frozenset())
    return counts


def verilog_counts(path, top, mapped):
    modules = read_verilog(path)
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError("cannot tell the top module among %s; give --top" % ", ".join(sorted(tops)))
        top = tops[0]
    if top not in modules:
        raise ValueError("module %s not in %s" % (top, path))
    return flatten(modules, top, mapped)


def def_counts(path, mapped):
    counts = Counts(mapped)
    listed = 0
    inside = False
    declared = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if inside and words[0] == "-" and len(words) >= 3:
                counts.add(words[2], re.split(r"(?<!\\)/", words[1]))
                listed += 1
    if declared is None:
        raise ValueError("no COMPONENTS section in %s" % path)
    if listed != declared:
        raise ValueError("%s declares %d components and lists %d" % (path, declared, listed))
    return counts


# CHECK A NETLIST

def load_list(path):
    return {line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()}


def check(args):
    cells_dir = pathlib.Path(args.cells)
    approved = load_list(cells_dir / "approved.txt")
    dont_use = load_list(cells_dir / "dont_use.txt")
    physical = load_list(cells_dir / "physical.txt")
    if not approved:
        sys.exit("cell_list: the approved list is empty")
    blocks = set(args.block)

    mapped = read_spare_map(args.spare_map) if args.spare_map else frozenset()
    path = args.netlist
    if re.search(r"\.def(\.gz)?$", path):
        counts = def_counts(path, mapped)
    else:
        counts = verilog_counts(path, args.top, mapped)

    def tally(instances):
        by_vt = collections.Counter()
        by_kind = collections.Counter()
        off_list = collections.Counter()
        kinds = collections.Counter()
        for master, count in instances.items():
            if master in blocks:
                kinds["macros and blocks"] += count
            elif master in physical:
                kinds["physical"] += count
            else:
                if master not in approved:
                    off_list[master] += count
                by_vt[vt_of(master) or "other"] += count
                by_kind[kind_of(master)] += count
                kinds["standard cells"] += count
        return by_vt, by_kind, off_list, kinds

    by_vt, by_kind, off_list, kinds = tally(counts.design)
    spare_vt, spare_kind, spare_off_list, spare_kinds = tally(counts.spares)
    spares = spare_kinds["standard cells"]
    columns = spares or args.spare_map
    all_vt = by_vt + spare_vt
    all_kind = by_kind + spare_kind
    all_off_list = off_list + spare_off_list
    all_kinds = kinds + spare_kinds

    logic = kinds["standard cells"]
    if logic == 0:
        print("cell_list: no standard cell instance in %s" % path)
        return 1
    all_logic = logic + spares
    slvt_share = 100.0 * by_vt["SLVT"] / logic
    all_slvt_share = 100.0 * all_vt["SLVT"] / all_logic

    # The design's own cells come first, so that the figures without spares
    # keep their place on each line.
    print("netlist             %s" % path)
    if columns:
        print("%-19s %15s   %15s" % ("", "design", "with spares"))
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        line = "%-19s %7d  %5.1f%%" % (vt, by_vt[vt], 100.0 * by_vt[vt] / logic)
        if columns:
            line += "   %7d  %5.1f%%" % (all_vt[vt], 100.0 * all_vt[vt] / all_logic)
        print(line)
    for kind, pattern in KINDS:
        print("%-19s %7d" % (kind, by_kind[kind]) + (" " * 11 + "%7d" % all_kind[kind] if columns else ""))
    print("standard cells      %7d" % logic + (" " * 11 + "%7d" % all_logic if columns else ""))
    if columns:
        print("spare clusters      %7d" % len(counts.clusters))
        print("spare cells         %7d" % (spares + counts.used))
    # A cluster is left while none of its cells is in use.
    if args.spare_map:
        print("spare clusters used %7d" % len(counts.used_clusters))
        print("spare cells used    %7d" % counts.used)
        print("spare clusters left %7d" % (len(counts.clusters) - len(counts.used_clusters)))
        print("spare cells left    %7d" % spares)
    print("macros, blocks      %7d" % all_kinds["macros and blocks"])
    print("physical            %7d" % all_kinds["physical"])
    print("off-list            %7d" % sum(all_off_list.values()))
    for master, count in all_off_list.most_common():
        reason = "barred" if master in dont_use else "not in the libraries"
        if spare_off_list[master]:
            reason += ", %d of them spares" % spare_off_list[master]
        print("  %-32s %6d  %s" % (master, count, reason))

    failed = False
    missing = sorted(mapped - counts.found)
    if missing:
        print("FAIL: the spare mapping names %d instances that the netlist lacks: %s" % (len(missing), ", ".join(missing[:5])))
        failed = True
    if all_off_list:
        print("FAIL: %d off-list instances" % sum(all_off_list.values()))
        failed = True
    if slvt_share > args.max_slvt:
        print("FAIL: SLVT is %.1f%% of instances, over %.0f%%" % (slvt_share, args.max_slvt))
        failed = True
    if columns and all_slvt_share > args.max_slvt:
        print("FAIL: SLVT is %.1f%% of instances with the spares, over %.0f%%" % (all_slvt_share, args.max_slvt))
        failed = True
    if not failed:
        print("PASS: no off-list instance, SLVT %.1f%%" % slvt_share
              + (" (%.1f%% with the spares)" % all_slvt_share if columns else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="cell_list.py")
    commands = parser.add_subparsers(dest="command", required=True)

    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--out", required=True)
    derive_parser.add_argument("--lef", action="append", default=[])
    derive_parser.add_argument("lib", nargs="+")

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--cells", required=True)
    check_parser.add_argument("--block", action="append", default=[])
    check_parser.add_argument("--top")
    check_parser.add_argument("--max-slvt", type=float, default=SLVT_CAP)
    check_parser.add_argument("--spare-map")
    check_parser.add_argument("netlist")

    args = parser.parse_args()
    if args.command == "derive":
        derive(args)
        return 0
    try:
        return check(args)
    except (OSError, ValueError) as error:
        print("cell_list: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
