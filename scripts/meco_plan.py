#!/usr/bin/env python3
"""Plan the count-hold change on the routed top's spare cells and write its
edits: the nets that the change joins are found by simulating the routed
netlist, and each piece of logic takes the spares of the nearest cluster
that has them."""

import argparse
import collections
import math
import re

from eco_cones import OUTPUT_PINS, fail, fan_in, parse, sequential
from eco_points import VECTORS, Simulator, Stimulus, liberty_functions, ports

ENABLE = "u_csr_core.enable$_DFFE_PP_"
READBACK = "u_csr_core.read_data[2]$_DFFE_PP_"
EVENTS = r"^u_csr_core\.(accept_q|launch_q|flit_q|stall_q|(hit|miss|evict)_sum_q\[\d\])\$"
MASK = (1 << VECTORS) - 1
TIGHT_PS = 225.0
CLOCK_REACH = 1.5
OR2_REACH = 2.5

# Ways to build the gated event QN | hold from one cluster's spares. The
# first three take the positive hold bit, the last two its inverse.
POSITIVE_RECIPES = [("or2",), ("nor2", "inv"), ("oai22", "inv")]
# NAND2xp5 and AOI22xp5 drive the adder's loads through a buffer of their
# cluster, since at 54 um an AOI22 alone broke the 320 ps slew limit
INVERSE_RECIPES = [("inv", "nand2", "buf"), ("aoi22", "inv", "buf")]


def register(instances, pattern):
    found = [name for name in instances if re.match(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def placements(path):
    """Lower-left corner of every component of a DEF, in DEF units."""
    found = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        found[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not found:
        fail(f"{path}: no placed components")
    return found


class Plan:
    def __init__(self, routed, functions, port_names, places, seed):
        self.routed = routed
        self.places = places
        self.stimulus = Stimulus(seed)
        self.functions = functions
        self.port_names = port_names
        self.base = self.simulator({})
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in routed.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))
        self.lines = []
        self.clusters = collections.defaultdict(dict)
        for name in routed:
            match = re.match(r"^spare_(\d+)_(.+)$", name)
            if match:
                self.clusters[int(match.group(1))][match.group(2)] = name
        self.free = {name for cells in self.clusters.values() for kind, name in cells.items() if kind != "tie"}
        if not self.clusters:
            fail("the routed top has no spare cells")

    def simulator(self, overrides):
        return Simulator(self.routed, self.functions, lambda key: overrides.get(key, self.stimulus(key)),
                         self.port_names)

    @staticmethod
    def cluster(name):
        return int(name.split("_")[1])

    def pin(self, name, pin):
        return self.routed[name][1][pin]

    def driver(self, net):
        for name, (cell, pins) in self.routed.items():
            for pin, value in pins.items():
                if value == net and pin in OUTPUT_PINS:
                    return name
        fail(f"net {net} has no driver")

    # Nets of the cones of the given registers, nearest first
    def candidates(self, registers):
        cone = fan_in(self.routed, registers)
        nets = []
        for name in sorted(cone):
            nets += [net for pin, net in self.routed[name][1].items() if pin in OUTPUT_PINS]
            for pin, net in self.routed[name][1].items():
                if pin not in OUTPUT_PINS and net not in nets:
                    nets.append(net)
        return nets

    def match(self, nets, value, care=MASK):
        """Nets equal to value, and nets equal to its inverse, on the care set.
        A value that the top has both from logic and from a buffer is taken
        from the buffer first, since the logic's own cell may be weak."""
        def buffered_first(found):
            return sorted(found, key=lambda net: not self.routed.get(self.base.driver.get(net, ("", ""))[0],
                                                                     ("",))[0].startswith("BUF"))
        equal, inverse = [], []
        for net in nets:
            try:
                found = self.base.net(net)
            except KeyError:
                continue
            if (found ^ value) & care == 0:
                equal.append(net)
            elif (found ^ value ^ MASK) & care == 0:
                inverse.append(net)
        return buffered_first(equal), buffered_first(inverse)

    # SPARES
    # Clusters nearest first. Given the spare flops' clock arrivals, those
    # within CLOCK_REACH times the nearest distance come first, earliest
    # clock first.
    # With a reach, only clusters within that many times the nearest
    # distance are tried (with only, that one cluster alone), and None is
    # returned where none has the spares.
    def take(self, recipes, near, arrivals=None, reach=None, only=None):
        x, y = self.places[near]
        distance = {index: math.hypot(self.places[self.clusters[index]["tie"]][0] - x,
                                      self.places[self.clusters[index]["tie"]][1] - y) for index in self.clusters}
        order = sorted(self.clusters, key=lambda index: distance[index])
        if arrivals:
            bound = CLOCK_REACH * distance[order[0]]
            near_ones = [index for index in order if distance[index] <= bound]
            near_ones.sort(key=lambda index: arrivals.get(self.clusters[index].get("flop"), math.inf))
            order = near_ones + [index for index in order if distance[index] > bound]
        if reach is not None:
            order = [index for index in order if distance[index] <= reach * distance[order[0]]]
        if only is not None:
            order = [index for index in order if index == only]
        for index in order:
            cells = self.clusters[index]
            for recipe in recipes:
                taken = []
                for kind in recipe:
                    options = [cells[k] for k in (kind, f"{kind}_0", f"{kind}_1")
                               if k in cells and cells[k] in self.free and cells[k] not in taken]
                    if not options:
                        break
                    taken.append(options[0])
                if len(taken) == len(recipe):
                    self.free -= set(taken)
                    return recipe, taken
        if reach is not None:
            return None
        fail(f"no cluster has spares for any of {recipes}")

    def cell(self, name, role, near):
        x, y = self.places[near]
        self.lines.append(f"meco_cell {name} {{{role}}} {x} {y}")

    def output(self, net, cell, pin="Y"):
        self.lines.append(f"meco_net {net} {cell} {pin}")

    def input(self, cell, pin, net):
        self.lines.append(f"meco_input {cell} {pin} {{{net}}}")

    def load(self, cell, pin, net):
        self.lines.append(f"meco_load {{{cell}}} {pin} {net}")

    # REGISTER
    # The enable register shares the write select and the reset of the new
    # bit, so the plan reads them off its next state: with the enable at 0
    # and at 1 (keep), and with its data bit at 0 (reset, its value being 1).
    def register_logic(self, arrivals):
        data_zero = register(self.routed, r"^u_csr_cfg\.write_data\[0\]\$")
        data_two = register(self.routed, r"^u_csr_cfg\.write_data\[2\]\$")
        enable_d = self.pin(ENABLE, "D")
        low = self.simulator({("register", ENABLE): 0}).net(enable_d)
        high = self.simulator({("register", ENABLE): MASK}).net(enable_d)
        keep = ~low & high & MASK
        reset = self.simulator({("register", ENABLE): 0, ("register", data_zero): 0}).net(enable_d)
        if not keep or not reset or keep & reset:
            fail("the enable register's next state shows no keep and reset terms")
        nets = self.candidates([ENABLE])
        selects, selects_inverse = self.match(nets, keep, care=~reset & MASK)
        running, resetting = self.match(nets, ~reset & MASK)
        if not (selects or selects_inverse) or not (running or resetting):
            fail("no net carries the enable register's select or reset")
        self.data_inverse = self.pin(data_two, "QN")

        recipe = ["flop", "aoi22", "inv", "buf", "buf"]
        recipe += ["and2"] if running else ["nor2", "inv"]
        if not (selects and selects_inverse):
            recipe += ["inv"]
        # The hold bit launches into every gated counter, so a flop whose
        # clock comes early is worth a few more um of wire
        kinds, cells = self.take([recipe], ENABLE, arrivals)
        spares = dict(zip(kinds, cells))
        inverters = [cell for kind, cell in zip(kinds, cells) if kind == "inv"]
        for cell in cells:
            self.cell(cell, "count_hold register", ENABLE)
        flop = spares["flop"]
        buffers = [cell for kind, cell in zip(kinds, cells) if kind == "buf"]
        flop_output = self.pin(flop, "QN")
        self.flop_output = flop_output

        # The hold bit reaches gates all over the register file, so the
        # flop drives only its own input cell, the inverter and a buffer,
        # and each polarity goes out through a buffer
        hold_inverter = inverters.pop()
        self.output("meco_hold", hold_inverter)
        self.input(hold_inverter, "A", flop_output)
        self.hold = "meco_hold_buffered"
        self.output(self.hold, buffers[0])
        self.input(buffers[0], "A", "meco_hold")
        self.hold_inverse = "meco_hold_inverse_buffered"
        self.output(self.hold_inverse, buffers[1])
        self.input(buffers[1], "A", flop_output)

        if selects and selects_inverse:
            select, select_inverse = selects[0], selects_inverse[0]
        else:
            inverter = inverters.pop()
            if selects:
                select, select_inverse = selects[0], "meco_select_inverse"
                self.output(select_inverse, inverter)
                self.input(inverter, "A", select)
            else:
                select, select_inverse = "meco_select", selects_inverse[0]
                self.output(select, inverter)
                self.input(inverter, "A", select_inverse)
        self.output("meco_hold_kept", spares["aoi22"])
        for pin, net in (("A1", select), ("A2", flop_output), ("B1", select_inverse), ("B2", self.data_inverse)):
            self.input(spares["aoi22"], pin, net)
        if running:
            self.output("meco_hold_next", spares["and2"])
            self.input(spares["and2"], "A", running[0])
            self.input(spares["and2"], "B", "meco_hold_kept")
        else:
            inverter = inverters.pop()
            self.output("meco_hold_dropped", inverter)
            self.input(inverter, "A", "meco_hold_kept")
            self.output("meco_hold_next", spares["nor2"])
            self.input(spares["nor2"], "A", resetting[0])
            self.input(spares["nor2"], "B", "meco_hold_dropped")
        self.input(flop, "D", "meco_hold_next")
        self.flop = flop

    # READ-BACK
    # read_data[2] loads its select input on an access and holds otherwise;
    # the pin of its input cell that carries the selected bit gains CTRL and
    # the hold bit
    def readback_logic(self):
        readback_d = self.pin(READBACK, "D")
        low = self.simulator({("register", READBACK): 0}).net(readback_d)
        high = self.simulator({("register", READBACK): MASK}).net(readback_d)
        access = ~(low ^ high) & MASK
        selected = low
        cell = self.driver(readback_d)
        carrier = None
        for pin, net in sorted(self.routed[cell][1].items()):
            if pin in OUTPUT_PINS:
                continue
            equal, inverse = self.match([net], selected, care=access)
            if equal or inverse:
                if carrier:
                    fail(f"{cell}: more than one pin carries read_data[2]'s selected bit")
                carrier = (pin, net, bool(inverse))
        if not carrier:
            fail(f"{cell}: no pin carries read_data[2]'s selected bit")
        pin, net, inverted = carrier

        bits = [register(self.routed, rf"^u_csr_cfg\.address\[{bit}\]\$") for bit in range(16)]
        decode = MASK
        for name in bits:
            decode &= self.stimulus(("register", name)) ^ MASK
        decodes, decodes_inverse = self.match(self.candidates([READBACK, ENABLE]), decode)
        if not decodes and not decodes_inverse:
            fail("no net decodes the CTRL address")

        # The carrier can also hold the register off an access, as the
        # OAI21 of the load enable, the register's output and the carrier
        # did on top-46. There the new term also takes a net of the access,
        # since without it a CTRL address left in the port set the bit
        # between accesses.
        hold = self.base.net(self.flop_output) ^ MASK
        ctrl_hold = decode & hold
        wanted = self.base.net(readback_d) | (access & ctrl_hold)
        carried = self.base.net(net)
        cell_type, cell_pins = self.routed[cell]
        output_pin = next(name for name in cell_pins if name in OUTPUT_PINS)
        def output_with(value):
            inputs = {name: self.base.net(other) for name, other in cell_pins.items() if name not in OUTPUT_PINS}
            inputs[pin] = value
            return self.base.evaluate(cell_type, output_pin, inputs)
        if output_with((carried & ~ctrl_hold) if inverted else (carried | ctrl_hold)) == wanted:
            gate = None
        else:
            accesses, accesses_inverse = self.match(self.candidates([READBACK]), access)
            if not accesses and not accesses_inverse:
                fail(f"{cell}: its pin {pin} holds read_data[2] off an access, and no net carries the access")
            gated = access & ctrl_hold
            if output_with((carried & ~gated) if inverted else (carried | gated)) != wanted:
                fail(f"{cell}: the read-back gated by the access still differs off an access")
            gate = ("positive", accesses[0]) if accesses else ("inverse", accesses_inverse[0])

        # ctrl & hold (or its inverse), then the access, then the carrier
        steps = []
        if gate is None and inverted:
            # ~selected & (~ctrl | ~hold)
            if decodes_inverse:
                steps.append(("or2", "meco_ctrl_hold", (decodes_inverse[0], self.hold_inverse)))
            else:
                steps.append(("nand2", "meco_ctrl_hold", (decodes[0], self.hold)))
        elif decodes:
            steps.append(("and2", "meco_ctrl_hold", (decodes[0], self.hold)))
        else:
            steps.append(("nor2", "meco_ctrl_hold", (decodes_inverse[0], self.hold_inverse)))
        term = "meco_ctrl_hold"
        if gate is None:
            pass
        elif gate[0] == "positive":
            steps.append(("nand2" if inverted else "and2", "meco_ctrl_hold_access", ("meco_ctrl_hold", gate[1])))
            term = "meco_ctrl_hold_access"
        else:
            steps.append(("inv", "meco_ctrl_hold_inverse", ("meco_ctrl_hold",)))
            steps.append(("or2" if inverted else "nor2", "meco_ctrl_hold_access",
                          ("meco_ctrl_hold_inverse", gate[1])))
            term = "meco_ctrl_hold_access"
        steps.append(("and2" if inverted else "or2", "meco_readback", (net, term)))
        kinds, cells = self.take([tuple(step[0] for step in steps)], cell)
        for spare in cells:
            self.cell(spare, "read-back of CTRL[2]", cell)
        for spare, (kind, output, inputs) in zip(cells, steps):
            self.output(output, spare)
            for input_pin, input_net in zip(("A", "B"), inputs):
                self.input(spare, input_pin, input_net)
        self.load(cell, pin, "meco_readback")

    # INCREMENTS
    # Each event register's QN becomes QN | hold at every load but the scan
    # chain's, so a held counter adds zero. The hold bit reaches a gate
    # after the event register's output, so the events with less slack than
    # TIGHT_PS, which adds 25 ps for the routes, take the positive hold bit:
    # first in the flop's own cluster, straight from its inverter, then at
    # an OR2 within OR2_REACH times the nearest cluster's distance, then in
    # any form. Outside the flop's cluster they take it after the buffer,
    # since that inverter drove gates in three clusters too slowly on top-46
    # (59 ps, the hit and stall counters 15.8 ps short). The other events
    # take the buffered inverse in any cluster that has the spares for it,
    # which keeps the positive buffer to the tight gates. These gates sit
    # near the register file, so they drive the counter's loads without a
    # buffer.
    def event_gates(self, slack):
        events = sorted((name for name in self.routed if re.match(EVENTS, name)), key=lambda name: slack.get(name, 0))
        if len(events) != 13 or set(events) != set(slack):
            fail(f"{len(events)} event registers and {len(slack)} slacks, 13 of each expected")
        buffered = self.hold
        for name in events:
            tight = slack[name] < TIGHT_PS
            self.hold = "meco_hold" if tight else buffered
            event = self.pin(name, "QN")
            label = re.sub(r"[^a-z0-9]+", "_", name.split("$")[0].split(".", 1)[1]).strip("_")
            gated = f"meco_{label}_gated"
            if tight:
                found = (self.take(POSITIVE_RECIPES, name, reach=math.inf, only=self.cluster(self.flop))
                         or self.take([("or2",)], name, reach=OR2_REACH) or self.take(POSITIVE_RECIPES, name))
            else:
                found = self.take(INVERSE_RECIPES, name, reach=math.inf) or self.take(POSITIVE_RECIPES, name)
            kinds, cells = found
            if tight and self.cluster(cells[0]) != self.cluster(self.flop):
                self.hold = buffered
            spares = dict(zip(kinds, cells))
            for spare in cells:
                self.cell(spare, f"gate of {name}", name)
            if kinds == ("or2",):
                self.output(gated, spares["or2"])
                self.input(spares["or2"], "A", event)
                self.input(spares["or2"], "B", self.hold)
            elif kinds == ("inv", "nand2", "buf"):
                self.output(f"meco_{label}_q", spares["inv"])
                self.input(spares["inv"], "A", event)
                self.output(f"meco_{label}_weak", spares["nand2"])
                self.input(spares["nand2"], "A", f"meco_{label}_q")
                self.input(spares["nand2"], "B", self.hold_inverse)
                self.output(gated, spares["buf"])
                self.input(spares["buf"], "A", f"meco_{label}_weak")
            elif kinds == ("aoi22", "inv", "buf"):
                # B1 and B2 stay on the cluster's tie
                self.output(f"meco_{label}_q", spares["inv"])
                self.input(spares["inv"], "A", event)
                self.output(f"meco_{label}_weak", spares["aoi22"])
                self.input(spares["aoi22"], "A1", f"meco_{label}_q")
                self.input(spares["aoi22"], "A2", self.hold_inverse)
                self.output(gated, spares["buf"])
                self.input(spares["buf"], "A", f"meco_{label}_weak")
            else:
                first = kinds[0]
                self.output(f"meco_{label}_kept", spares[first])
                pins = ("A", "B") if first == "nor2" else ("A1", "A2", "B1", "B2")
                for pin, net in zip(pins, [event, self.hold] * 2):
                    self.input(spares[first], pin, net)
                self.output(gated, spares["inv"])
                self.input(spares["inv"], "A", f"meco_{label}_kept")
            for load, pin in self.loads[event]:
                if load.startswith("spare_") or pin == "SI" or self.scan_only(load):
                    continue
                self.load(load, pin, gated)

    # A buffer or hold delay cell whose loads, through more of them, are all
    # scan inputs belongs to the chain (hold repair puts such cells between
    # an event register and the next flop's scan input)
    def scan_only(self, name):
        cell, pins = self.routed[name]
        if not re.match(r"^(BUF|HB)", cell):
            return False
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        loads = [load for net in outputs for load in self.loads[net]]
        return bool(loads) and all(pin == "SI" or self.scan_only(load) for load, pin in loads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slack", required=True,
                        help="setup slack of each event register, tightest served first, and the spare flops' clock arrivals")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    routed = parse(arguments.routed)
    plan = Plan(routed, liberty_functions(arguments.liberty), ports(arguments.routed),
                placements(arguments.layout), arguments.seed)
    slack = {}
    arrivals = {}
    for line in open(arguments.slack):
        if line.startswith("SLACK "):
            word, name, value = line.split()
            slack[name] = float(value)
        elif line.startswith("CLOCK "):
            word, name, value = line.split()
            arrivals[name] = float(value)
    if not arrivals:
        fail("no clock arrival of a spare flop")
    plan.register_logic(arrivals)
    plan.readback_logic()
    plan.event_gates(slack)
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/meco_plan.py from {arguments.routed}\n")
        handle.write("\n".join(plan.lines) + "\n")
    used = [line.split()[1] for line in plan.lines if line.startswith("meco_cell")]
    kinds = collections.Counter(re.sub(r"^spare_\d+_", "", name).rstrip("_01").rstrip("_") for name in used)
    clusters = {int(name.split("_")[1]) for name in used}
    print(f"MECO PLAN: {len(used)} spares from {len(clusters)} clusters, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("MECO PLAN PASS")


if __name__ == "__main__":
    main()
