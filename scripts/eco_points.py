#!/usr/bin/env python3
"""Write the edits that turn the routed top into the single-lane revision at
its patch points, and check them by simulation against the patched netlist."""

import argparse
import collections
import gzip
import random
import re

from eco_cones import OUTPUT_PINS, fail, fan_in, parse, reached, sequential, standard

LANES = 16
ADDRESS_BITS = 38
VECTORS = 8192
KEPT_PINS = {"CLK", "SE", "SI"}
REMAINING = "u_intake.head_remaining[{}]$_DFFE_PP_"
ADDRESS = "u_intake.head_addr[{}]$_DFF_P_"
CSR_ADDRESS = "u_csr_cfg.address[{}]$_DFFE_PP_"
CSR_REGISTERS = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28]
READBACK = "u_csr_core.read_data[1]$_DFFE_PP_"

OFF_CELL = "NOR3xp33_ASAP7_75t_R"
ON_CELL = "OR3x1_ASAP7_75t_R"
SET_CELL = "OR2x2_ASAP7_75t_R"
CLEAR_CELL = "AND2x2_ASAP7_75t_R"
TERM_CELL = "NOR2xp33_ASAP7_75t_R"
OR_CELLS = {2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R"}
SELECT_CELL = "AO22x1_ASAP7_75t_R"
NOR_CELLS = {2: "NOR2xp33_ASAP7_75t_R", 3: "NOR3xp33_ASAP7_75t_R", 4: "NOR4xp25_ASAP7_75t_R"}
NAND_CELLS = {2: "NAND2xp5_ASAP7_75t_R", 3: "NAND3xp33_ASAP7_75t_R", 4: "NAND4xp25_ASAP7_75t_R"}
AND_CELLS = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    if not functions:
        fail("no cell functions in the Liberty files")
    return functions


# STIMULUS
# Each vector gives every lane one of three half-lines, a density of
# remaining lanes, and a register-port address that is mostly a real
# register. Purely random values would almost never make two lanes share a
# half-line or decode an address. A quarter of the lanes take their
# half-line with one bit flipped, so that a compare of part of the address
# does not pass for the whole compare. In a third of the vectors exactly
# two or three lanes remain, since a patch on top-46 that passed the
# densities alone was wrong where only lanes 3 and 4 remained.
class Stimulus:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.values = {}
        self.mask = (1 << VECTORS) - 1
        generator = self.generator
        pools = [[generator.getrandbits(ADDRESS_BITS - 4) for _ in range(3)] for _ in range(VECTORS)]
        picks = [[generator.randrange(3) for _ in range(LANES)] for _ in range(VECTORS)]
        flips = [[1 << generator.randrange(ADDRESS_BITS - 4) if generator.random() < 0.25 else 0
                  for _ in range(LANES)] for _ in range(VECTORS)]
        density = [generator.choice([0.1, 0.2, 0.5, 0.9, 2, 3]) for _ in range(VECTORS)]
        chosen = [set(generator.sample(range(LANES), share)) if isinstance(share, int) else None
                  for share in density]
        csr = [generator.choice(CSR_REGISTERS) if generator.random() < 0.8 else generator.getrandbits(16)
               for _ in range(VECTORS)]
        for lane in range(LANES):
            for bit in range(4, ADDRESS_BITS):
                word = 0
                for vector in range(VECTORS):
                    address = pools[vector][picks[vector][lane]] ^ flips[vector][lane]
                    word |= ((address >> (bit - 4)) & 1) << vector
                self.values[("register", ADDRESS.format(ADDRESS_BITS * lane + bit))] = word
            word = 0
            for vector in range(VECTORS):
                if chosen[vector] is None:
                    word |= (generator.random() < density[vector]) << vector
                else:
                    word |= (lane in chosen[vector]) << vector
            self.values[("register", REMAINING.format(lane))] = word
        for bit in range(16):
            word = 0
            for vector in range(VECTORS):
                word |= ((csr[vector] >> bit) & 1) << vector
            self.values[("register", CSR_ADDRESS.format(bit))] = word

    # Other leaves: eight bands of vectors, each with its own chance of a 1
    def __call__(self, key):
        if key not in self.values:
            band = VECTORS // 8
            word = 0
            for index, (ands, invert) in enumerate([(1, 0), (2, 0), (4, 0), (8, 0), (2, 1), (4, 1), (8, 1), (1, 0)]):
                bits = (1 << band) - 1
                for _ in range(ands):
                    bits &= self.generator.getrandbits(band)
                if invert:
                    bits ^= (1 << band) - 1
                word |= bits << (index * band)
            self.values[key] = word
        return self.values[key]


class Simulator:
    """Values of a netlist's nets over the vectors. Registers, ports and
    block pins of the same names take the same values in every netlist."""

    def __init__(self, instances, functions, leaf, port_names):
        self.instances = instances
        self.functions = functions
        self.leaf = leaf
        self.port_names = port_names
        self.mask = (1 << VECTORS) - 1
        self.driver = {}
        self.block_pins = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if standard(cell) and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                elif not standard(cell):
                    self.block_pins[net].append((name, pin))
        self.values = {}
        self.compiled = {}

    def evaluate(self, cell, pin, inputs):
        key = (cell, pin)
        if key not in self.compiled:
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                fail(f"no function for {cell}/{pin}")
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
            self.compiled[key] = eval(f"lambda v: ({text}) & mask", {"mask": self.mask})
        return self.compiled[key](inputs)

    def net(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            value = self.leaf_of(current)
            if value is not None:
                self.values[current] = value
                pending.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                pending += missing
                continue
            pending.pop()
            self.values[current] = self.evaluate(cell, pin, {input_pin: self.values[input_net]
                                                             for input_pin, input_net in inputs.items()})
        return self.values[net]

    def leaf_of(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net not in self.driver:
            if re.sub(r"\[\d+\]$", "", net) in self.port_names:
                return self.leaf(("port", net))
            owners = self.block_pins.get(net)
            return self.leaf(("block", tuple(sorted(owners))) if owners else ("port", net))
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell.startswith("TIEHI"):
            return self.mask
        if cell.startswith("TIELO"):
            return 0
        if sequential(cell):
            state = self.leaf(("register", name))
            if pin == "QN":
                return state ^ self.mask
            if pin == "Q":
                return state
            return self.leaf(("output", name, pin))
        return None


def ports(path):
    names = set()
    for group in re.findall(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", open(path).read(), re.M):
        names |= {word.strip().lstrip("\\") for word in group.split(",")}
    return names


def topological(instances, cells):
    driver = {}
    for name in cells:
        for pin, net in instances[name][1].items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    order = []
    done = set()
    for start in sorted(cells):
        pending = [(start, False)]
        while pending:
            name, ready = pending.pop()
            if ready:
                order.append(name)
                continue
            if name in done:
                continue
            done.add(name)
            pending.append((name, True))
            for pin, net in instances[name][1].items():
                if pin not in OUTPUT_PINS and net in driver and driver[net] not in done:
                    pending.append((driver[net], False))
    return order


def fan_out(instances, nets):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if standard(cell) and not sequential(cell):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads[net].append(name)
    found = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name in loads[net]:
            pending += [out for pin, out in instances[name][1].items() if pin in OUTPUT_PINS]
    return found


class Patch:
    def __init__(self, routed, patched, functions, port_names, new_register, seed):
        self.routed = routed
        self.patched = patched
        self.new_register = new_register
        stimulus = Stimulus(seed)
        self.stimulus = stimulus
        self.functions = functions
        self.port_names = port_names
        self.old = Simulator(routed, functions, stimulus, port_names)
        self.new = Simulator(patched, functions, stimulus, port_names)
        self.mask = self.old.mask
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in routed.items():
            for pin, net in pins.items():
                if not (standard(cell) and pin in OUTPUT_PINS):
                    self.loads[net].append((name, pin))
        self.by_value = collections.defaultdict(list)
        for net in sorted(self.old.driver):
            self.by_value[self.old.net(net)].append(net)
        self.cells = []
        self.points = []
        self.register_inputs = {}
        self.pins = []
        self.lower_clear = {}
        self.off_terms = {}
        self.on_terms = {}
        self.pop_net = None
        self.single = stimulus(("register", new_register))

        changed = reached(patched, [new_register]) - {new_register}
        self.targets = {(name, pin): net for name in changed for pin, net in patched[name][1].items()
                        if pin not in OUTPUT_PINS and pin not in KEPT_PINS}
        missing = sorted({name for name, pin in self.targets if name not in routed})
        if missing:
            fail(f"register {missing[0]} is not in the routed netlist")

    def register(self, name):
        return self.old.leaf(("register", name))

    # A routed net of a value, the one whose driver no other of them feeds
    def routed_net(self, value):
        nets = self.by_value.get(value, [])
        for net in nets:
            name = self.old.driver[net][0]
            if not any(input_net in nets for pin, input_net in self.routed[name][1].items() if pin not in OUTPUT_PINS):
                return net
        return None

    def add_cell(self, cell, inputs):
        name = f"patch_{len(self.cells)}"
        self.cells.append((name, cell, dict(inputs)))
        return f"new:{name}"

    # A lane's leader net, or else one that is high while no lower lane
    # remains: beside the lane's inverted remaining flop in a term, either
    # gives the same function. Where the routed top has neither, an AND tree
    # of the lower lanes' inverted remaining flops makes the second.
    def leader_source(self, lane, leader):
        net = self.routed_net(leader[lane])
        if net is not None:
            return f"net:{net}"
        if lane not in self.lower_clear:
            clear = self.mask
            for lower in range(lane):
                clear &= ~self.register(REMAINING.format(lower))
            net = self.routed_net(clear & self.mask)
            if net is not None:
                self.lower_clear[lane] = f"net:{net}"
            else:
                level = [f"net:{self.routed[REMAINING.format(lower)][1]['QN']}" for lower in range(lane)]
                while len(level) > 1:
                    level = [self.add_cell(AND_CELLS[len(level[index:index + 4])], dict(zip("ABCD", level[index:index + 4])))
                             if len(level[index:index + 4]) > 1 else level[index]
                             for index in range(0, len(level), 4)]
                self.lower_clear[lane] = level[0]
        return self.lower_clear[lane]

    # GROUPER SIGNALS OF THE RTL
    def lane_signals(self):
        mask = self.mask
        remaining = [self.register(REMAINING.format(lane)) for lane in range(LANES)]
        address = [[self.register(ADDRESS.format(ADDRESS_BITS * lane + bit)) for bit in range(4, ADDRESS_BITS)]
                   for lane in range(LANES)]
        leader = []
        lower = 0
        for lane in range(LANES):
            leader.append(remaining[lane] & ~lower & mask)
            lower |= remaining[lane]
        group = []
        for high in range(LANES):
            same = leader[high]
            for low in range(high):
                equal = mask
                for bit in range(ADDRESS_BITS - 4):
                    equal &= ~(address[low][bit] ^ address[high][bit])
                same |= leader[low] & equal
            group.append(remaining[high] & same)
        following = [remaining[lane] & ~group[lane] & mask for lane in range(LANES)]
        return remaining, leader, group, following

    # Output nets of the cells behind the changed registers outside the
    # register file, with their values
    def intake_nets(self):
        intake = sorted({name for name, pin in self.targets if not name.startswith("u_csr_core.")})
        for name in fan_in(self.routed, intake):
            for net in (net for pin, net in self.routed[name][1].items() if pin in OUTPUT_PINS):
                yield net, self.old.net(net)

    # PATCH POINTS OF THE GROUPER
    # Where a lane is remaining, a net that carries its group bit or its
    # remaining-next bit (either polarity) is a point. With the new bit set
    # the lane leaves the group unless it is the leader, so a point's new
    # value clears or sets it under (single & remaining & ~leader).
    def grouper_points(self):
        remaining, leader, group, following = self.lane_signals()
        mask = self.mask
        classes = {}
        for net, value in self.intake_nets():
            for lane in range(1, LANES):
                care = remaining[lane]
                if group[lane] & care in (0, care):
                    continue
                signals = (("group bit", group[lane], True), ("inverted group bit", ~group[lane] & mask, False),
                           ("remaining-next bit", following[lane], False),
                           ("inverted remaining-next bit", ~following[lane] & mask, True))
                # Named by the signal that it equals everywhere, or else
                # by the one that it equals where the lane remains, or else
                # by the one that it equals where the lane trails the leader
                trails = care & ~leader[lane]
                exact = [(kind, clears) for kind, reference, clears in signals if value == reference]
                cared = [(kind, clears) for kind, reference, clears in signals if value & care == reference & care]
                trailing = [(kind, clears) for kind, reference, clears in signals
                            if value & trails == reference & trails and value & trails not in (0, trails)]
                if exact:
                    classes[net] = (lane, exact[0][0], exact[0][1])
                elif cared:
                    classes[net] = (lane, f"{cared[0][0]} where the lane remains", cared[0][1])
                elif trailing:
                    classes[net] = (lane, f"{trailing[0][0]} where the lane trails the leader", trailing[0][1])
        roots = []
        for net, (lane, kind, clears) in sorted(classes.items()):
            name = self.old.driver[net][0]
            inputs = [input_net for pin, input_net in self.routed[name][1].items() if pin not in OUTPUT_PINS]
            if not any(input_net in classes and classes[input_net][0] == lane for input_net in inputs):
                roots.append((net, lane, kind, clears))

        # The point's net arrives late and the lane's terms early, so each
        # point takes one two-input gate and each lane one three-input term
        single_n = f"register:{self.new_register}"
        off = self.off_terms
        on = self.on_terms
        for net, lane, kind, clears in roots:
            terms = {"A": single_n, "B": f"net:{self.routed[REMAINING.format(lane)][1]['QN']}",
                     "C": self.leader_source(lane, leader)}
            if clears:
                if lane not in on:
                    on[lane] = self.add_cell(ON_CELL, terms)
                source = self.add_cell(CLEAR_CELL, {"A": f"net:{net}", "B": on[lane]})
            else:
                if lane not in off:
                    off[lane] = self.add_cell(OFF_CELL, terms)
                source = self.add_cell(SET_CELL, {"A": f"net:{net}", "B": off[lane]})
            self.points.append((net, source, lane, kind, clears))

    # A reference that is high where the new bit is set and a lane of the
    # list trails the leader, or its complement, from the lanes' terms
    def trailing_term(self, lanes, high):
        remaining, leader, group, following = self.lane_signals()
        for lane in lanes:
            if lane not in self.on_terms and lane not in self.off_terms:
                self.on_terms[lane] = self.add_cell(ON_CELL, {
                    "A": f"register:{self.new_register}",
                    "B": f"net:{self.routed[REMAINING.format(lane)][1]['QN']}",
                    "C": self.leader_source(lane, leader)})
        ons = [self.on_terms[lane] for lane in lanes if lane in self.on_terms]
        offs = [self.off_terms[lane] for lane in lanes if lane not in self.on_terms]
        parts = []
        for terms, inverted in ((ons, high), (offs, not high)):
            for index in range(0, len(terms), 4):
                part = terms[index:index + 4]
                if len(part) == 1:
                    parts.append(self.add_cell("INVx1_ASAP7_75t_R", {"A": part[0]}) if inverted else part[0])
                else:
                    cells = (NAND_CELLS if high else NOR_CELLS) if inverted else (OR_CELLS if high else AND_CELLS)
                    parts.append(self.add_cell(cells[len(part)], dict(zip("ABCD", part))))
        while len(parts) > 1:
            cells = OR_CELLS if high else AND_CELLS
            parts = [self.add_cell(cells[len(parts[index:index + 4])], dict(zip("ABCD", parts[index:index + 4])))
                     if len(parts[index:index + 4]) > 1 else parts[index]
                     for index in range(0, len(parts), 4)]
        return parts[0]

    # POP POINT
    # The pop needs every lane's remaining-next bit, and synthesis can spread
    # that test over nets that no lane point reaches. Of the nets that are
    # low wherever a lane follows, the one nearest to "no lane follows" is a
    # point. With the new bit set it is also cleared while any lane trails
    # the leader.
    def pop_point(self):
        remaining, leader, group, following = self.lane_signals()
        mask = self.mask
        follows = 0
        for lane in range(1, LANES):
            follows |= following[lane]
        best = None
        for net, value in self.intake_nets():
            for positive in (True, False):
                held = value if positive else value ^ mask
                if not held or held & follows:
                    continue
                miss = bin(held ^ (~follows & mask)).count("1")
                if best is None or miss < best[0]:
                    best = (miss, positive, value)
        if best is None:
            return
        miss, positive, value = best

        # Of the two polarities, the one that feeds the other
        net = self.routed_net(value)
        other = self.routed_net(value ^ mask)
        if other is not None and (net is None or self.behind(net, {other})):
            net, positive = other, not positive
        lanes = list(range(1, LANES))
        if positive:
            source = self.add_cell(CLEAR_CELL, {"A": f"net:{net}", "B": self.trailing_term(lanes, False)})
        else:
            source = self.add_cell(SET_CELL, {"A": f"net:{net}", "B": self.trailing_term(lanes, True)})
        self.pop_net = net
        self.points.append((net, source, None, ("" if positive else "inverted ") + "no lane follows", None))

    # Register pins outside the register file that the edits leave wrong,
    # with the number of vectors at which each is
    def wrong_intake_pins(self):
        overrides = self.overrides()
        changed = self.evaluate(overrides)
        wrong = {}
        for (name, pin), net in sorted(self.targets.items()):
            if name.startswith("u_csr_core."):
                continue
            routed_net = self.routed[name][1][pin]
            value = overrides.get((name, pin), changed.get(routed_net, self.old.net(routed_net)))
            difference = (value ^ self.new.net(net)) & self.mask
            if difference:
                wrong[(name, pin)] = bin(difference).count("1")
        return wrong

    # COVERING POINTS
    # A gate can OR parts of the pop's test, so that each part may be high
    # where another part is. A net of a wrong pin's cone that is high
    # wherever a lane of a set follows is a point, tried from the pin
    # outward and kept where it leaves fewer vectors wrong. With the new bit
    # set it is also raised while a lane of the set trails the leader.
    def covering_points(self):
        remaining, leader, group, following = self.lane_signals()
        mask = self.mask
        wrong = self.wrong_intake_pins()
        pointed = {point[0] for point in self.points}
        order = []
        seen = set()
        level = [self.routed[name][1][pin] for name, pin in wrong]
        while level and wrong:
            outer = []
            for net in level:
                if net in seen or net not in self.old.driver:
                    continue
                seen.add(net)
                order.append(net)
                cell, pins = self.routed[self.old.driver[net][0]]
                if not sequential(cell):
                    outer += [input_net for pin, input_net in pins.items() if pin not in OUTPUT_PINS]
            level = outer
        for net in order:
            if not wrong:
                return
            if net in pointed:
                continue
            value = self.old.net(net)
            for positive in (True, False):
                held = value if positive else value ^ mask
                lanes = [lane for lane in range(1, LANES) if following[lane] and not following[lane] & ~held]
                if len(lanes) >= 2:
                    break
            else:
                continue
            kept = (len(self.cells), len(self.points), dict(self.on_terms), dict(self.lower_clear))
            if positive:
                source = self.add_cell(SET_CELL, {"A": f"net:{net}", "B": self.trailing_term(lanes, True)})
            else:
                source = self.add_cell(CLEAR_CELL, {"A": f"net:{net}", "B": self.trailing_term(lanes, False)})
            kind = ("" if positive else "inverted ") + "cover of the remaining-next bits of lanes " + " ".join(map(str, lanes))
            self.points.append((net, source, None, kind, None))
            now = self.wrong_intake_pins()
            if sum(now.values()) < sum(wrong.values()):
                wrong = now
                pointed.add(net)
            else:
                del self.cells[kept[0]:]
                del self.points[kept[1]:]
                self.on_terms = kept[2]
                self.lower_clear = kept[3]

    # MERGED POINTS
    # Synthesis can merge the remaining-next bits of several lanes into one
    # gate, for example in the pop's tree, so no lane point reaches it. A net
    # that equals the OR of the remaining-next bits of a set of lanes (either
    # polarity) is a point where the lane points leave it wrong. With the new
    # bit set it takes the OR of (remaining & ~leader) over those lanes. Nets
    # behind the pop point are left to it.
    def merged_points(self):
        remaining, leader, group, following = self.lane_signals()
        mask = self.mask
        single = self.single
        classes = {}
        for net, value in self.intake_nets():
            if self.pop_net is not None and self.behind(self.pop_net, {net}):
                continue
            for positive in (True, False):
                wanted = value if positive else value ^ mask
                lanes = [lane for lane in range(1, LANES) if following[lane] and not following[lane] & ~wanted]
                merged = 0
                for lane in lanes:
                    merged |= following[lane]
                if len(lanes) >= 2 and merged == wanted:
                    classes[net] = (tuple(lanes), positive)
                    break

        terms = {}
        while True:
            changed = self.evaluate(self.overrides())
            wrong = {}
            for net, (lanes, positive) in classes.items():
                after = 0
                for lane in lanes:
                    after |= remaining[lane] & ~leader[lane]
                if not positive:
                    after ^= mask
                expected = (self.old.net(net) & ~single | after & single) & mask
                if changed.get(net, self.old.net(net)) != expected:
                    wrong[net] = (lanes, positive)
            roots = [net for net in sorted(wrong) if not self.behind(net, set(wrong) - {net})]
            if not roots:
                return
            for net in roots:
                lanes, positive = wrong[net]
                for lane in lanes:
                    if lane not in terms:
                        remaining_n = self.routed[REMAINING.format(lane)][1]["QN"]
                        terms[lane] = self.add_cell(TERM_CELL, {"A": f"net:{remaining_n}",
                                                                "B": self.leader_source(lane, leader)})
                level = [terms[lane] for lane in lanes]
                while len(level) > 1:
                    level = [self.add_cell(OR_CELLS[len(level[index:index + 4])],
                                           dict(zip("ABCD", level[index:index + 4])))
                             if len(level[index:index + 4]) > 1 else level[index]
                             for index in range(0, len(level), 4)]
                after = level[0]
                if not positive:
                    after = self.add_cell("INVx1_ASAP7_75t_R", {"A": after})
                if "single" not in terms:
                    terms["single"] = self.add_cell("INVx1_ASAP7_75t_R", {"A": f"register:{self.new_register}"})
                source = self.add_cell(SELECT_CELL, {"A1": f"net:{net}", "A2": f"register:{self.new_register}",
                                                     "B1": after, "B2": terms["single"]})
                kind = ("" if positive else "inverted ") + "remaining-next bits of lanes " + " ".join(map(str, lanes))
                self.points.append((net, source, None, kind, None))
            for net in roots:
                del classes[net]

    # Whether a net's combinational fan-in holds any of the given nets
    def behind(self, net, others):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in self.old.driver:
                continue
            seen.add(current)
            name = self.old.driver[current][0]
            if sequential(self.routed[name][0]):
                continue
            for pin, input_net in self.routed[name][1].items():
                if pin not in OUTPUT_PINS:
                    if input_net in others:
                        return True
                    pending.append(input_net)
        return False

    # A buffered copy of a value is taken before its weaker logic driver,
    # because a released net at the edge of its slew limit went over it with
    # one more load
    def reusable(self, value, blocked):
        nets = [net for net in self.by_value.get(value, []) if net not in blocked]
        if not nets:
            return None
        return min(nets, key=lambda net: (not self.routed[self.old.driver[net][0]][0].startswith("BUF"), net))

    # CELLS OF THE PATCHED NETLIST ABOVE NETS THAT THE ROUTED TOP HAS
    # A routed net behind a patch point changes value, so none is reused.
    def build(self, net, blocked, names):
        if net in names:
            return names[net]
        if net in self.new.driver and self.new.driver[net][0] == self.new_register:
            return f"register:{self.new_register}"
        value = self.new.net(net)
        reused = self.reusable(value, blocked)
        if reused is not None:
            return f"net:{reused}"
        inverse = self.reusable(value ^ self.mask, blocked)
        if inverse is not None:
            names[net] = self.add_cell("INVx1_ASAP7_75t_R", {"A": f"net:{inverse}"})
            return names[net]
        if net not in self.new.driver or sequential(self.patched[self.new.driver[net][0]][0]):
            fail(f"the routed top has no net of the value of {net}")
        name = self.new.driver[net][0]
        cell, pins = self.patched[name]
        inputs = {pin: self.build(input_net, blocked, names) for pin, input_net in pins.items() if pin not in OUTPUT_PINS}
        names[net] = self.add_cell(cell, inputs)
        return names[net]

    # READ-BACK OF THE NEW BIT
    # read_data[1] loads its input on an access and holds otherwise, and the
    # released CTRL reads 0 in bit 1. So the pin of its input cell that
    # carries the selected bit gains the CTRL decode and the new bit, from
    # routed nets that equal them everywhere.
    def readback(self):
        mask = self.mask
        d = self.routed[READBACK][1]["D"]
        held = [Simulator(self.routed, self.functions,
                          lambda key, state=state: state if key == ("register", READBACK) else self.stimulus(key),
                          self.port_names).net(d) for state in (0, mask)]
        access = ~(held[0] ^ held[1]) & mask
        selected = held[0]
        cell = self.old.driver[d][0]
        carriers = []
        for pin, net in sorted(self.routed[cell][1].items()):
            if pin in OUTPUT_PINS:
                continue
            value = self.old.net(net)
            if not (value ^ selected) & access:
                carriers.append((pin, net, False))
            elif not (value ^ selected ^ mask) & access:
                carriers.append((pin, net, True))
        if len(carriers) != 1:
            fail(f"{cell}: {len(carriers)} pins carry read_data[1]'s selected bit, one expected")
        pin, net, inverted = carriers[0]
        decode = mask
        for bit in range(16):
            decode &= ~self.register(CSR_ADDRESS.format(bit)) & mask
        decode_net = self.routed_net(decode)
        decode_inverse = self.routed_net(decode ^ mask)
        if decode_net is None and decode_inverse is None:
            fail("no routed net decodes the CTRL address")
        single_n = f"register:{self.new_register}"
        if not inverted:
            # selected | (ctrl & single)
            if decode_inverse is not None:
                term = self.add_cell("NOR2xp33_ASAP7_75t_R", {"A": f"net:{decode_inverse}", "B": single_n})
            else:
                single = self.add_cell("INVx1_ASAP7_75t_R", {"A": single_n})
                term = self.add_cell("AND2x2_ASAP7_75t_R", {"A": f"net:{decode_net}", "B": single})
            source = self.add_cell("OR2x2_ASAP7_75t_R", {"A": f"net:{net}", "B": term})
        else:
            # ~selected & ~(ctrl & single)
            if decode_inverse is not None:
                term = self.add_cell("OR2x2_ASAP7_75t_R", {"A": f"net:{decode_inverse}", "B": single_n})
            else:
                single = self.add_cell("INVx1_ASAP7_75t_R", {"A": single_n})
                term = self.add_cell("NAND2xp5_ASAP7_75t_R", {"A": f"net:{decode_net}", "B": single})
            source = self.add_cell("AND2x2_ASAP7_75t_R", {"A": f"net:{net}", "B": term})
        self.pins.append((cell, pin, source))

    def register_logic(self):
        self.readback()
        starts = set()
        for net, source, lane, kind, clears in self.points:
            for name, pin in self.loads[net]:
                cell, pins = self.routed[name]
                if standard(cell) and not sequential(cell):
                    starts |= {out for out_pin, out in pins.items() if out_pin in OUTPUT_PINS}
        blocked = fan_out(self.routed, starts)
        names = {}
        for pin, net in self.patched[self.new_register][1].items():
            if pin not in OUTPUT_PINS and pin not in KEPT_PINS:
                self.register_inputs[pin] = self.build(net, blocked, names)

        # Register pins that the points leave at their old value
        overrides = self.overrides()
        changed = self.evaluate(overrides)
        for (name, pin), net in sorted(self.targets.items()):
            routed_net = self.routed[name][1][pin]
            value = overrides.get((name, pin), changed.get(routed_net, self.old.net(routed_net)))
            if value == self.new.net(net):
                continue
            self.pins.append((name, pin, self.build(net, blocked, names)))

    # SIMULATION OF THE EDITS
    def value_of(self, reference, cells):
        kind, name = reference.split(":", 1)
        if kind == "net":
            return self.old.net(name)
        if kind == "register":
            return self.single ^ self.mask
        cell, inputs = cells[name]
        values = {pin: self.value_of(source, cells) for pin, source in inputs.items()}
        output = "Y"
        return self.old.evaluate(cell, output, values)

    def overrides(self):
        cells = {name: (cell, inputs) for name, cell, inputs in self.cells}
        found = {}
        for net, source, lane, kind, clears in self.points:
            for load in self.loads[net]:
                found[load] = self.value_of(source, cells)
        for name, pin, source in self.pins:
            found[(name, pin)] = self.value_of(source, cells)
        return found

    def evaluate(self, overrides):
        targets = sorted({name for name, pin in self.targets})
        order = topological(self.routed, fan_in(self.routed, targets))
        changed = {}
        for name in order:
            cell, pins = self.routed[name]
            inputs = {}
            touched = False
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if (name, pin) in overrides:
                    inputs[pin] = overrides[(name, pin)]
                    touched = True
                elif net in changed:
                    inputs[pin] = changed[net]
                    touched = True
                else:
                    inputs[pin] = self.old.net(net)
            if not touched:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    value = self.old.evaluate(cell, pin, inputs)
                    if value != self.old.net(net):
                        changed[net] = value
        return changed

    def check(self, vectors="the vectors"):
        overrides = self.overrides()
        changed = self.evaluate(overrides)
        differing = []
        for (name, pin), net in sorted(self.targets.items()):
            routed_net = self.routed[name][1][pin]
            value = overrides.get((name, pin), changed.get(routed_net, self.old.net(routed_net)))
            if value != self.new.net(net):
                differing.append(f"{name}/{pin}")
        cells = {name: (cell, inputs) for name, cell, inputs in self.cells}
        for pin, source in self.register_inputs.items():
            if self.value_of(source, cells) != self.new.net(self.patched[self.new_register][1][pin]):
                differing.append(f"{self.new_register}/{pin}")
        if differing:
            fail(f"{len(differing)} register pins differ from the patched netlist after the edits on {vectors}, "
                 f"first {differing[0]}")

    def tcl(self, reference):
        kind, name = reference.split(":", 1)
        return "{" + f"{kind} {{{name}}}" + "}"

    def write(self, path, source_names):
        lines = [f"# generated by scripts/eco_points.py from {' and '.join(source_names)}"]
        lines.append(f"set eco_new_registers {{{{{self.new_register}}}}}")
        for name, cell, inputs in self.cells:
            connections = " ".join(f"{pin} {self.tcl(source)}" for pin, source in sorted(inputs.items()))
            lines.append(f"eco_cell {name} {cell} {{{connections}}}")
        for pin, source in sorted(self.register_inputs.items()):
            lines.append(f"eco_register_input {pin} {self.tcl(source)}")
        for net, source, lane, kind, clears in self.points:
            named = f"lane {lane} {kind}" if lane is not None else kind
            lines.append(f"eco_point {{{net}}} {self.tcl(source)} ;# {named}")
        for name, pin, source in self.pins:
            lines.append(f"eco_pin {{{name}}} {pin} {self.tcl(source)}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new", required=True, help="pattern of the new register's name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    routed = parse(arguments.routed)
    patched = parse(arguments.patched)
    new = [name for name in patched if re.search(arguments.new, name)]
    if len(new) != 1:
        fail(f"{len(new)} registers match {arguments.new}")
    patch = Patch(routed, patched, liberty_functions(arguments.liberty), ports(arguments.routed), new[0],
                  arguments.seed)
    patch.grouper_points()
    patch.pop_point()
    patch.merged_points()
    patch.covering_points()
    patch.register_logic()
    patch.check()

    # The same edits on vectors drawn apart from those that found them
    held_out = Patch(routed, patched, patch.functions, patch.port_names, new[0], arguments.seed + 1)
    held_out.cells, held_out.points, held_out.pins = patch.cells, patch.points, patch.pins
    held_out.register_inputs = patch.register_inputs
    held_out.check("held-out vectors")
    patch.write(arguments.output, [arguments.routed, arguments.patched])

    kinds = collections.Counter(cell for name, cell, inputs in patch.cells)
    lanes = sorted({lane for net, source, lane, kind, clears in patch.points if lane is not None})
    print(f"ECO POINTS: {len(patch.points)} points ({len(lanes)} lanes), {len(patch.cells)} cells and the new register, "
          f"registers checked {len({name for name, pin in patch.targets})}")
    for cell, count in sorted(kinds.items()):
        print(f"  {count:3d}  {cell}")
    for net, source, lane, kind, clears in patch.points:
        print(f"  point {net}: " + (f"lane {lane} {kind}" if lane is not None else kind))
    for name, pin, source in patch.pins:
        print(f"  pin {name}/{pin}")
    print("ECO POINTS PASS")


if __name__ == "__main__":
    main()
