#!/usr/bin/env python3
"""Write the ECO's exceptions to the frozen placement: the new register and
the start cells that the ECO removed."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the ECO stage's list of removed cells")
    parser.add_argument("--new", action="append", default=[], help="names of the new registers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    removed = sorted(line.strip() for line in open(arguments.removed) if line.strip())
    names = arguments.new + removed
    lines = [f"# Written by scripts/eco_frozen.py from the single-lane ECO stage's list of removed cells",
             "",
             "[frozen]",
             "except = ["]
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    reason = (f"{', '.join(arguments.new)} is the new CTRL[1] register of the ECO, a scan flop on "
              f"clk_core beside the other CTRL register")
    if removed:
        reason += (f". The other {len(removed)} names are start cells that the ECO removed because they drove "
                   f"nothing once the changed registers took their patched next state")
    lines.append(f'reason = "{reason}"')
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"ECO FROZEN: {len(arguments.new)} new registers and {len(removed)} removed cells, to {arguments.output}")


if __name__ == "__main__":
    main()
