import argparse
import collections
import hashlib
import re
import sys


def sections(lines):
    """Line ranges of each top-level section, by its keyword."""
    found = {}
    opened = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|ROWS)\b", line)
        if match:
            opened[match.group(1)] = number
        match = re.match(r"^END (\w+)", line)
        if match and match.group(1) in opened:
            found[match.group(1)] = (opened.pop(match.group(1)), number)
    return found


def net_entries(lines, first, last):
    """Entries of a NETS section as (name, lines), in file order."""
    entries = []
    current = None
    for line in lines[first + 1:last]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = [match.group(1).replace("\\", ""), [line]]
            entries.append(current)
        elif current is None:
            raise SystemExit(f"unparsed line in NETS: {line.rstrip()}")
        else:
            current[1].append(line)
    for name, body in entries:
        if not body[-1].rstrip().endswith(";"):
            raise SystemExit(f"net {name} does not end with ';'")
    return entries


def routing(lines):
    """Connections and the routing paths of a net entry."""
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise SystemExit(f"unparsed net entry: {text[:80]}")
    text = text[:-1].rstrip()
    if "+ ROUTED " not in text:
        return text, []
    head, paths = text.split("+ ROUTED ", 1)
    if re.search(r"\+ (?!ROUTED)", paths):
        raise SystemExit(f"attribute after the routing of: {head[:80]}")
    return head.rstrip(), re.split(r"\s+NEW\s+", paths)


PATH = re.compile(r"^(\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \) "
                  r"(?:(?P<via>\w+)|\( (?P<x>-?\d+|\*) (?P<y>-?\d+|\*) \)|RECT \( (?P<rect>-?\d+ -?\d+ -?\d+ -?\d+) \))$")


def shape(path):
    """A path as (kind, layer or via, fixed coordinates, span)."""
    match = PATH.match(path)
    if not match:
        raise SystemExit(f"unparsed routing path: {path}")
    layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    if match.group("via"):
        return ("via", match.group("via"), (x, y), None)
    if match.group("rect"):
        return ("rect", layer, (x, y, match.group("rect")), None)
    other_x = x if match.group("x") == "*" else int(match.group("x"))
    other_y = y if match.group("y") == "*" else int(match.group("y"))
    if other_y == y:
        return ("wire", layer, ("y", y), (min(x, other_x), max(x, other_x)))
    if other_x == x:
        return ("wire", layer, ("x", x), (min(y, other_y), max(y, other_y)))
    raise SystemExit(f"diagonal routing path: {path}")


def covered(path, paths):
    """Whether the other paths hold this one: the same via or patch, or wire
    of the same layer and track over its whole length."""
    kind, layer, place, span = shape(path)
    others = [shape(other) for other in paths]
    if kind != "wire":
        return (kind, layer, place, span) in others
    reach, end = span
    for low, high in sorted(other[3] for other in others if other[:3] == (kind, layer, place)):
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= end


def layer(path):
    """The layer that a path draws on: a wire's or patch's metal, a via's cut."""
    kind, name, _, _ = shape(path)
    if kind != "via":
        return name
    match = re.match(r"^VIA(\d)\d$", name)
    if not match:
        raise SystemExit(f"via {name} has no cut layer that this script knows")
    return f"V{match.group(1)}"


def entry(head, paths):
    lines = [f"    {head}\n"]
    for number, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}")
        lines.append(" ;\n" if number == len(paths) - 1 else "\n")
    return ["".join(lines)]


def digest(lines):
    return hashlib.sha256("".join(lines).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="nets.txt of the route: kind and name per line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).readlines()
    routed = open(args.routed).readlines()
    kinds = {}
    for line in open(args.nets):
        kind, name = line.split()
        if kind not in ("rerouted", "created", "tapped"):
            raise SystemExit(f"unknown kind {kind} in {args.nets}")
        kinds[name] = kind

    start_sections = sections(start)
    routed_sections = sections(routed)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in start_sections or name not in routed_sections:
            raise SystemExit(f"section {name} missing")
    # Cells and ports stay as they were
    for name in ("COMPONENTS", "PINS"):
        first, last = start_sections[name]
        other_first, other_last = routed_sections[name]
        if digest(start[first:last + 1]) != digest(routed[other_first:other_last + 1]):
            raise SystemExit(f"section {name} differs between the start and the route")

    first, last = start_sections["NETS"]
    start_nets = net_entries(start, first, last)
    routed_nets = dict((name, body) for name, body in net_entries(routed, *routed_sections["NETS"]))
    for name in kinds:
        if name not in routed_nets:
            raise SystemExit(f"net {name} missing from the route")
        if any("+ SPECIAL" in line for line in routed_nets[name]):
            raise SystemExit(f"net {name} is special in the route")

    names = [name for name, _ in start_nets]
    for name, kind in kinds.items():
        if (kind == "created") == (name in names):
            raise SystemExit(f"net {name} is {kind} but {'is' if name in names else 'is not'} in the start")

    # A tapped net keeps every path of its wiring and gains the route's new
    # ones. The route's own entry stands for the nets routed anew.
    body = []
    replaced = 0
    changes = collections.Counter()
    for name, lines in start_nets:
        if name not in kinds:
            body.extend(lines)
            continue
        replaced += 1
        if kinds[name] != "tapped":
            _, old_paths = routing(lines)
            _, new_paths = routing(routed_nets[name])
            changes.update(layer(path) for path in set(old_paths) ^ set(new_paths))
            body.extend(routed_nets[name])
            continue
        _, old_paths = routing(lines)
        head, new_paths = routing(routed_nets[name])
        if not old_paths:
            raise SystemExit(f"tapped net {name} has no wiring in the start")
        added = [path for path in new_paths if not covered(path, old_paths)]
        restored = [path for path in old_paths if not covered(path, new_paths)]
        if not added:
            raise SystemExit(f"tapped net {name} gained no wire")
        print(f"{name}: {len(old_paths)} paths kept, {len(restored)} of them put back after the router "
              f"dropped them, {len(added)} added")
        changes.update(layer(path) for path in added)
        body.extend(entry(head, new_paths + restored))
    created = [name for name, kind in kinds.items() if kind == "created"]
    for name in sorted(created):
        _, new_paths = routing(routed_nets[name])
        changes.update(layer(path) for path in new_paths)
        body.extend(routed_nets[name])

    count = len(start_nets) + len(created)
    header = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", start[first])
    patched = start[:first] + [header] + body + start[last:]
    with open(args.out, "w") as stream:
        stream.writelines(patched)
    order = sorted(changes, key=lambda name: (int(name[1:]), name[0] == "V"))
    print("paths added or removed per layer: " + ", ".join(f"{name} {changes[name]}" for name in order))
    print(f"spliced {replaced} nets and added {len(created)} into {args.out}; {count} nets, "
          f"every other line as in {args.start}")


if __name__ == "__main__":
    sys.exit(main())
