#!/usr/bin/env python3

import argparse
import re

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+\S+")


# Fill, decap and tap cells come from the flow's last steps, which place them
# again after every change, so they are left out
def logic_cells(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = COMPONENT.match(line)
            if found and "+ SOURCE DIST" not in line:
                names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the DEF before the change")
    parser.add_argument("--revised", required=True, help="the DEF after it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base = logic_cells(arguments.base)
    revised = logic_cells(arguments.revised)
    added = sorted(revised - base)
    with open(arguments.output, "w") as file:
        file.write("".join(f"{name}\n" for name in added))
    print(f"ADDED CELLS: {len(added)} added and {len(base - revised)} removed, to {arguments.output}")


if __name__ == "__main__":
    main()
