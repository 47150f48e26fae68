#!/usr/bin/env python3
"""Registers whose next state a new register reaches, and their fan-in cones."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(text):
    print(f"ECO CONES FAIL: {text}")
    sys.exit(1)


def parse(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                # A bus pin joined to single nets, most significant bit first
                nets = [net.strip() for net in value.strip("{} ").split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin] = value
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def standard(cell):
    return cell.endswith(("_R", "_L", "_SL"))


def drivers(instances):
    found = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if standard(cell) and pin in OUTPUT_PINS:
                found[net] = name
    return found


# Combinational cells behind the data and enable pins of the registers
def fan_in(instances, registers):
    driver = drivers(instances)
    cone = set()
    pending = [net for name in registers for pin, net in instances[name][1].items()
               if pin not in OUTPUT_PINS and pin != "CLK"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        if sequential(instances[name][0]):
            continue
        cone.add(name)
        pending += [net for pin, net in instances[name][1].items() if pin not in OUTPUT_PINS]
    return cone


# Registers and blocks whose inputs the outputs of the given registers reach
# through combinational cells
def reached(instances, registers):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not (standard(cell) and pin in OUTPUT_PINS):
                loads[net].append(name)
    found = set()
    pending = [net for name in registers for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in loads[net]:
            cell, pins = instances[name]
            if sequential(cell) or not standard(cell):
                found.add(name)
            else:
                pending += [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--released", action="append", default=[], help="released netlists to count the same cones in")
    parser.add_argument("--new", required=True, help="pattern of the new registers' names")
    arguments = parser.parse_args()

    patched = parse(arguments.patched)
    new = [name for name in patched if re.search(arguments.new, name)]
    if not new:
        fail(f"no register matches {arguments.new}")

    changed = reached(patched, new)
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name).split("$")[0] for name in changed)
    print(f"new registers: {' '.join(sorted(new))}")
    print(f"registers reached: {len(changed)}")
    for group, count in sorted(groups.items()):
        print(f"  {count:4d}  {group}")
    print(f"fan-in cone in {arguments.patched}: {len(fan_in(patched, changed))} cells")

    for path in arguments.released:
        released = parse(path)
        present = [name for name in changed if name in released]
        print(f"fan-in cone in {path}: {len(fan_in(released, present))} cells, "
              f"{len(present)} of the registers present")


if __name__ == "__main__":
    main()
