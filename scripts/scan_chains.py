#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, [bit names, msb first])
        self.buses = {}          # name: [bit names, msb first]
        self.instances = []      # (master, name, {pin bit: net})
        self.aliases = []        # (net, net)


def bits_of(name, bus_range):
    if bus_range is None:
        return [name]
    msb, lsb = bus_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0

    def parse_range(at):
        if tokens[at] == "[" and tokens[at + 2] == ":":
            return (int(tokens[at + 1]), int(tokens[at + 3])), at + 5
        return None, at

    # Net bits of an expression, msb first, and the next position
    def parse_expression(at, module):
        token = tokens[at]
        if token == "{":
            bits = []
            at += 1
            while tokens[at] != "}":
                more, at = parse_expression(at, module)
                bits += more
                if tokens[at] == ",":
                    at += 1
            return bits, at + 1
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width, at + 1
        name = token
        if tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return [f"{name}[{tokens[at + 2]}]"], at + 4
        if name in module.buses:
            return list(module.buses[name]), at + 1
        return [name], at + 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                bus_range, position = parse_range(position + 1)
                while True:
                    name = tokens[position]
                    bits = bits_of(name, bus_range)
                    if bus_range is not None:
                        module.buses[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bits)
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                position = tokens.index(";", position) + 1
            elif word == "assign":
                left, position = parse_expression(position + 1, module)
                right, position = parse_expression(position + 1, module)
                module.aliases += zip(left, right)
                position += 1
            else:
                master, name = word, tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise SystemExit(f"{path}: parameters on instance {name} are not read")
                position += 1
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = parse_expression(position, module)
                    connections[pin] = bits
                    position += 1
                instance_connections = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        instance_connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            instance_connections[(pin, len(bits) - 1 - index)] = bit
                module.instances.append((master, name.lstrip("\\"), instance_connections))
                position = tokens.index(";", position) + 1
        position += 1
    return modules


# Pin directions of the library cells, from their Verilog models
def read_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(2)):
                for pin in re.findall(r"[A-Za-z_]\w*", declaration.group(2)):
                    pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# CONNECTIVITY
# Loads and drivers of every net of one module, with assigns merged
class Level:

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for master, name, connections in module.instances:
            self.instances[name] = (master, connections)
            pins = directions.get(self.library_name(master), {})
            for pin, net in connections.items():
                pin_name = pin[0] if isinstance(pin, tuple) else pin
                direction = pins.get(pin_name)
                if direction == "input":
                    self.loads.setdefault(self.find(net), []).append((name, pin))
                elif direction == "output":
                    self.drivers.setdefault(self.find(net), []).append((name, pin))
        self.port_of = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                self.port_of.setdefault(self.find(bit), []).append(bit)

    @staticmethod
    def library_name(master):
        return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def output_net(self, name, pin):
        return self.find(self.instances[name][1][pin])

    # Port that reaches a net through buffers, inverters and clock gates
    def clock_port(self, net):
        net = self.find(net)
        for _ in range(64):
            if net in self.port_of:
                return self.port_of[net][0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            master, connections = self.instances[drivers[0][0]]
            if CLOCK_GATE.match(master):
                net = self.find(connections["CLK"])
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.find(connections["A"])
            else:
                return None
        return None


# Scan inputs reached from a net through buffers and inverters
def chain_sinks(level, net, scan_out):
    sinks = []
    pending = [(level.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if scan_out in level.port_of.get(net, []):
            sinks.append(("port", scan_out, inversions))
        for name, pin in level.loads.get(net, []):
            master = level.instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", name, inversions))
            elif master == "scu_bank" and isinstance(pin, tuple) and pin[0] == "scan_in":
                sinks.append(("bank", (name, pin[1]), inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((level.output_net(name, "Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((level.output_net(name, "Y"), inversions + 1))
    return sinks


# Flops, inverters and banks of one chain, or the reason it is broken
def trace(level, number, bank_chains):
    scan_in, scan_out = f"scan_in[{number}]", f"scan_out[{number}]"
    net = level.find(scan_in)
    chain = {"flops": [], "length": 0, "inversions": 0, "inverters": 0, "banks": [], "clocks": set()}
    visited = set()
    while True:
        sinks = chain_sinks(level, net, scan_out)
        if not sinks:
            return chain, f"stops at net {net} after {chain['length']} flops without reaching {scan_out}"
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            return chain, f"forks at net {net} after {chain['length']} flops into {names}"
        kind, target, inversions = sinks[0]
        chain["inverters"] += inversions
        chain["inversions"] += inversions
        if kind == "port":
            return chain, None
        if target in visited:
            return chain, f"loops back to {target} after {chain['length']} flops"
        visited.add(target)
        if kind == "flop":
            connections = level.instances[target][1]
            chain["flops"].append(target)
            chain["length"] += 1
            chain["inversions"] += 1
            chain["clocks"].add(level.clock_port(connections["CLK"]))
            net = level.find(connections["QN"])
        else:
            instance, bank_chain = target
            inner = bank_chains.get(bank_chain)
            if inner is None:
                return chain, f"enters {instance} chain {bank_chain}, which the bank does not have"
            connections = level.instances[instance][1]
            chain["banks"].append((instance, bank_chain))
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain["inverters"] += inner["inverters"]
            chain["clocks"].add(level.clock_port(connections["clk_core"]))
            net = level.find(connections[("scan_out", bank_chain)])


# EXPECTED CHAINS
def config_value(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(.*)$", line)
        if match:
            return match.group(1).strip()
    return None


# {chain: (clock, index in its domain, chains of the domain)} as the stitch cuts them
def chain_plan(config):
    top_chains = config_value(config, "SCAN_TOP_CHAINS")
    if top_chains:
        domains = re.findall(r"(\w+)\s*\{\s*(\d+)\s+(\d+)\s*\}", top_chains)
    else:
        count = config_value(config, "SCAN_CHAINS")
        if count is None:
            raise SystemExit(f"{config}: neither SCAN_CHAINS nor SCAN_TOP_CHAINS is set")
        domains = [("clk_core", "0", count)]
    plan = {}
    for clock, first, count in domains:
        for index in range(int(count)):
            plan[int(first) + index] = (clock, index, int(count))
    return plan


def stitched_length(total, index, count):
    return (index + 1) * total // count - index * total // count


def check_level(module, directions, config, bank_chains=None, bank_plan_lengths=None, added=()):
    level = Level(module, directions)
    bank_chains = bank_chains or {}
    plan = chain_plan(config)
    scan_ports = len(module.ports["scan_in"][1])
    errors = []

    # Flops of the level by clock port
    # Flops that an ECO stitched in after the stitch are not in its split
    domains = {}
    late = set()
    for name, (master, connections) in level.instances.items():
        if SCAN_FLOP.match(master):
            domains.setdefault(level.clock_port(connections["CLK"]), []).append(name)
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in added):
                late.add(name)

    chains = {}
    for number in range(scan_ports):
        chain, error = trace(level, number, bank_chains)
        chains[number] = chain
        if error:
            errors.append(f"chain {number} {error}")

    # Own flops on exactly one chain, in the stitch's split
    on_chain = {}
    for number, chain in chains.items():
        for flop in chain["flops"]:
            if flop in on_chain:
                errors.append(f"flop {flop} is on chains {on_chain[flop]} and {number}")
            on_chain[flop] = number
    for clock, flops in sorted(domains.items(), key=lambda item: str(item[0])):
        off = [flop for flop in flops if flop not in on_chain]
        if off:
            errors.append(f"{len(off)} flops of {clock} are on no chain, {off[0]} first")

    for number, chain in chains.items():
        clocks = chain["clocks"]
        chain["clock"] = next(iter(clocks)) if len(clocks) == 1 else None
        if len(clocks) > 1:
            errors.append(f"chain {number} mixes clocks {sorted(map(str, clocks))}")
        elif None in clocks:
            errors.append(f"chain {number} has flops whose clock reaches no port")
        if number in plan:
            clock, index, count = plan[number]
            stitched = [flop for flop in domains.get(clock, []) if flop not in late]
            expected = stitched_length(len(stitched), index, count) + len(late & set(chain["flops"]))
            if chain["clock"] not in (None, clock):
                errors.append(f"chain {number} runs on {chain['clock']}, the stitch puts it on {clock}")
        else:
            bank, bank_chain = divmod(number, 8)
            expected = (bank_plan_lengths or {}).get(bank_chain)
            if chain["banks"] != [(f"u_bank{bank}", bank_chain)]:
                errors.append(f"chain {number} runs through {chain['banks']}, expected u_bank{bank} chain {bank_chain}")
        chain["expected"] = expected
        if expected is not None and chain["length"] != expected:
            errors.append(f"chain {number} has {chain['length']} flops, the stitch gives {expected}")
    return chains, errors


# OUTPUTS
def write_outputs(chains, header, report, level_name):
    numbers = sorted(chains)
    lengths = ", ".join(str(chains[number]["length"]) for number in numbers)
    inverts = ", ".join(str(chains[number]["inversions"] % 2) for number in numbers)
    on_cfg = ", ".join("1" if chains[number]["clock"] == "cfg_clk" else "0" for number in numbers)
    Path(header).write_text(
        f"localparam int SCAN_CHAINS = {len(numbers)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n"
        f"localparam bit SCAN_ON_CFG_CLK [SCAN_CHAINS] = '{{{on_cfg}}};\n")
    lines = [f"{'chain':>5} {'clock':>8} {'flops':>6} {'stitch':>6} {'inverters':>9} {'inverts':>7}  through"]
    for number in numbers:
        chain = chains[number]
        through = " ".join(f"{bank}.{index}" for bank, index in chain["banks"]) or "-"
        lines.append(f"{number:>5} {str(chain['clock']):>8} {chain['length']:>6} {str(chain['expected']):>6} "
                     f"{chain['inverters']:>9} {chain['inversions'] % 2:>7}  {through}")
    Path(report).write_text(f"Scan chains of {level_name}\n" + "\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-config")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--added", action="append", default=[], help="pattern of flops that an ECO added to a chain")
    arguments = parser.parse_args()

    directions = read_directions(arguments.cells)
    bank_chains, bank_lengths = {}, {}
    errors = []
    if arguments.bank_netlist:
        bank = read_netlist(arguments.bank_netlist)["scu_bank"]
        directions["scu_bank"] = {port: direction for port, (direction, _) in bank.ports.items()}
        bank_chains, bank_errors = check_level(bank, directions, arguments.bank_config)
        errors += [f"scu_bank: {error}" for error in bank_errors]
        bank_lengths = {number: chain["expected"] for number, chain in bank_chains.items()}

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"{arguments.netlist}: no module {arguments.top}")
    chains, level_errors = check_level(modules[arguments.top], directions, arguments.config,
                                       bank_chains, bank_lengths, arguments.added)
    errors += level_errors
    for line in write_outputs(chains, arguments.header, arguments.report, arguments.top):
        print(line)
    flops = sum(len(chain["flops"]) for chain in chains.values())
    lengths = [chain["length"] for chain in chains.values()]
    for error in errors:
        print(f"FAIL {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"CHAINS {arguments.top} {verdict}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{flops} own flops traced, {len(errors)} faults (limit 0)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
