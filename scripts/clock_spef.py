#!/usr/bin/env python3
"""Copy the clock nets of a routed DEF out of its parasitics file."""

import re
import sys


def clock_nets(def_path):
    """Clock nets with wires; a net that only joins abutted pins has none."""
    names = set()
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                clock = routed = False
            clock = clock or bool(re.search(r"\+ USE CLOCK\b", text))
            routed = routed or bool(re.search(r"\+ (ROUTED|FIXED)\b", text))
            if text.endswith(";"):
                if name is not None and clock and routed:
                    names.add(name)
                name = None
    return names


def main():
    def_path, spef_path, out_path = sys.argv[1:4]
    clocks = clock_nets(def_path)
    if not clocks:
        sys.exit(f"{def_path}: no clock nets")
    names = {}
    kept = 0
    keep = True
    with open(spef_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                keep = names.get(net, net).replace("\\", "") in clocks
                kept += keep
            elif re.match(r"\*\d+\s", line) and not kept:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = False
    if kept != len(clocks):
        sys.exit(f"{spef_path}: {kept} of the {len(clocks)} clock nets found")
    print(f"{kept} clock nets copied to {out_path}")


if __name__ == "__main__":
    main()
