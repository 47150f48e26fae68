#!/usr/bin/env python3
"""Wire and via shapes that a revision of a routed layout adds and removes,
layer by layer, from the routing of both DEFs."""

import argparse
import collections
import re
import sys


def via_layers(text):
    """Cut layer of every via that the DEF defines, and of the kit's vias by
    their names (VIA12 cuts V1)."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            cuts = re.findall(r"RECT\s+(V\d)", match.group(2)) or re.findall(r"LAYERS\s+\S+\s+(V\d)", match.group(2))
            if cuts:
                layers[match.group(1)] = cuts[0]
    return layers


def shapes(path):
    text = open(path).read()
    vias = via_layers(text)
    found = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            sys.exit(f"LAYER CHANGES FAIL: {path} has no {section} section")
        for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body.group(1), re.M | re.S):
            name = net.group(1)
            for element in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", net.group(2))[1:]:
                element = " ".join(re.sub(r"\+\s*SHAPE\s+\S+", "", element).split())
                words = element.split()
                if not words:
                    continue
                layer = words[0]
                points = element.count("(")
                last = words[-1]
                if points >= 2 or "RECT" in element:
                    found[(layer, name, element)] += 1
                if last != ")" and not last.isdigit():
                    cut = vias.get(last) or (f"V{last[3]}" if re.match(r"VIA\d\d", last) else None)
                    if cut is None:
                        sys.exit(f"LAYER CHANGES FAIL: {path}: no cut layer for via {last} of net {name}")
                    found[(cut, name, element)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    arguments = parser.parse_args()

    base = shapes(arguments.base)
    revised = shapes(arguments.revised)
    added = collections.Counter()
    removed = collections.Counter()
    for key, count in (revised - base).items():
        added[key[0]] += count
    for key, count in (base - revised).items():
        removed[key[0]] += count
    totals = collections.Counter(key[0] for key in revised.elements())

    def order(layer):
        return (int(layer[1:]), layer[0] == "M")

    print(f"{'layer':6s} {'shapes':>9s} {'added':>7s} {'removed':>8s}")
    for layer in sorted(set(totals) | set(added) | set(removed), key=order):
        print(f"{layer:6s} {totals[layer]:9d} {added[layer]:7d} {removed[layer]:8d}")
    changed = sorted((layer for layer in set(added) | set(removed)), key=order)
    print(f"LAYER CHANGES: {sum(added.values())} shapes added and {sum(removed.values())} removed, "
          f"on {' '.join(changed) if changed else 'no layer'}")


if __name__ == "__main__":
    main()
