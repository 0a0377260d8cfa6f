#!/usr/bin/env python3
# Routing difference between two DEFs
import collections
import re
import sys


def fail(message):
    print(f"route_diff: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    # Collect each net's routing statements and components, from the NETS section
    nets = {}
    cells = set()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "COMPONENTS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells.add(" ".join(words[1:]).split(";")[0].strip())
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = {"pins": [], "wires": []}
                    text = line
                elif current is not None:
                    text = line
                else:
                    continue
                nets[current]["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text) if not re.search(r"ROUTED|NEW", text) else []
                if re.search(r"\b(ROUTED|NEW)\b", text):
                    nets[current]["wires"].append(text.strip().rstrip(";").strip())
                if text.rstrip().endswith(";"):
                    current = None
    if not nets:
        fail(f"{path} has no NETS section")
    return nets, cells


def layers_of(wires):
    found = set()
    for wire in wires:
        match = re.search(r"\b(?:ROUTED|NEW)\s+(\S+)", wire)
        if match:
            found.add(match.group(1))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_diff.py BEFORE.def AFTER.def")
    before, before_cells = read_nets(sys.argv[1])
    after, after_cells = read_nets(sys.argv[2])
    print(f"route_diff: {len(before)} nets before, {len(after)} after")
    if before_cells != after_cells:
        print(f"route_diff: components differ: {len(before_cells - after_cells)} gone, {len(after_cells - before_cells)} new or moved")
    else:
        print(f"route_diff: all {len(after_cells)} components equal, names, masters and places")

    # Compare every net's pins and wiring
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    repinned = sorted(name for name in set(before) & set(after) if sorted(before[name]["pins"]) != sorted(after[name]["pins"]))
    rerouted = sorted(name for name in set(before) & set(after) if before[name]["wires"] != after[name]["wires"])
    layers = collections.Counter()
    for name in rerouted + added:
        old = set(before[name]["wires"]) if name in before else set()
        for layer in layers_of([wire for wire in after[name]["wires"] if wire not in old]):
            layers[layer] += 1
    print(f"route_diff: {len(added)} nets new, {len(removed)} removed, {len(repinned)} with other pins, {len(rerouted)} with other wiring")
    for label, names in (("new", added), ("removed", removed), ("other pins", repinned)):
        if names:
            print(f"route_diff: {label}: {' '.join(names[:12])}")
    untouched_pins = [name for name in rerouted if name not in repinned]
    print(f"route_diff: rerouted with the same pins ({len(untouched_pins)}): {' '.join(untouched_pins[:20])}")
    print(f"route_diff: layers of new wiring (nets): {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")


if __name__ == "__main__":
    main()
