#!/usr/bin/env python3
"""Copy the clock nets of a routed DEF out of its parasitics file."""

import re
import sys

from fit_layer_rc import read_def


# Clock nets with drawn wires; a net that only joins abutted pins has none
def clock_nets(def_path):
    return {name for name, (lengths, vias, clock) in read_def(def_path).items() if clock}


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
