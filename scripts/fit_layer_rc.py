#!/usr/bin/env python3
"""Fit a resistance and a capacitance per routing layer to an extraction."""

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]


def fail(text):
    print(f"LAYER RC FIT FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# DRAWN WIRES
# Length on each layer and vias on each cut of every routed signal and
# clock net
def read_def(path):
    nets = {}
    units = None
    with open(path) as handle:
        in_nets = False
        name = None
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = dict.fromkeys(CUTS, 0)
                clock = False
            clock = clock or bool(re.search(r"\+ USE CLOCK\b", text))
            for part in re.split(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+", text)[1:]:
                layer = part.split()[0]
                last = None
                for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None and layer in lengths:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                via = re.search(r"\)\s+VIA(\d)\d", part)
                if via and f"V{via.group(1)}" in vias:
                    vias[f"V{via.group(1)}"] += 1
            if text.endswith(";") and name is not None:
                if sum(lengths.values()) > 0:
                    nets[name] = ([lengths[layer] for layer in LAYERS], [vias[cut] for cut in CUTS], clock)
                name = None
    if units is None or not nets:
        fail(f"{path}: no units or no routed nets")
    return nets


# PARASITICS FILES
# Total capacitance in fF and the sum of every resistor in kohm of each net
def read_spef(path):
    names = {}
    nets = {}
    scale_cap = scale_res = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_cap = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_res = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = plain(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * scale_cap, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*"):
                if section == "map" and re.match(r"\*\d+\s", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                elif section != "map":
                    section = None
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    nets[current][1] += float(words[3]) * scale_res
    if scale_cap is None or scale_res is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


# GLOBAL ROUTES
# The estimate of each layer at 1 fF and 1 kohm per micron gives the length
# on that layer, that of each cut at 1 kohm its vias
def read_global_routes(folder):
    layer_estimates = [read_spef(f"{folder}/{layer}.spef") for layer in LAYERS]
    cut_estimates = [read_spef(f"{folder}/{cut}.spef") for cut in CUTS]
    nets = {}
    for name in layer_estimates[0]:
        lengths = [estimate.get(name, (0.0, 0.0))[0] for estimate in layer_estimates]
        vias = [round(estimate.get(name, (0.0, 0.0))[1]) for estimate in cut_estimates]
        nets[name] = (lengths, vias)
    return nets


def fit(columns, values):
    keep = [index for index in range(columns.shape[1]) if columns[:, index].any()]
    solution, *_ = numpy.linalg.lstsq(columns[:, keep], values, rcond=None)
    full = numpy.zeros(columns.shape[1])
    full[keep] = solution
    return full


def residual(fitted, measured):
    error = fitted / measured - 1
    return (f"total {100 * (fitted.sum() / measured.sum() - 1):+.2f}%, per net rms {100 * numpy.sqrt((error ** 2).mean()):.1f}%, "
            f"10th to 90th percentile {100 * numpy.percentile(error, 10):+.1f}% to {100 * numpy.percentile(error, 90):+.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", metavar=("DEF", "SPEF", "ESTIMATES"), required=True,
                        help="routed DEF, its extraction, and the folder of unit estimates on the route stage's global routes")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--long-length", type=float, default=100.0)
    arguments = parser.parse_args()

    drawn_lengths, drawn_vias, route_lengths, route_vias, capacitance, resistance, clocks = [], [], [], [], [], [], []
    for def_path, spef_path, estimates in arguments.layout:
        drawn = read_def(def_path)
        extracted = read_spef(spef_path)
        routes = read_global_routes(estimates)
        used = 0
        for name, (lengths, vias, clock) in drawn.items():
            if sum(lengths) <= arguments.min_length:
                continue
            if name not in extracted or name not in routes:
                fail(f"net {name} of {def_path} has no extraction or no global route")
            drawn_lengths.append(lengths)
            drawn_vias.append(vias)
            route_lengths.append(routes[name][0])
            route_vias.append(routes[name][1])
            capacitance.append(extracted[name][0])
            resistance.append(extracted[name][1])
            clocks.append(clock)
            used += 1
        print(f"{def_path}: {used} nets over {arguments.min_length:.0f} um")
    if len(capacitance) < 100:
        fail(f"only {len(capacitance)} nets to fit")
    drawn_lengths = numpy.array(drawn_lengths)
    drawn_vias = numpy.array(drawn_vias, dtype=float)
    route_lengths = numpy.array(route_lengths)
    route_vias = numpy.array(route_vias, dtype=float)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)

    # CLOCK NETS
    # The estimates price the clock trunks as signal wires by layer, and the
    # trunks' double spacing would bias the table, so it is fitted to the
    # signal nets alone. The clock nets' own values per micron of drawn wire
    # are printed for the record.
    clocks = numpy.array(clocks)
    clock_lengths = drawn_lengths[clocks]
    clock_cap = capacitance[clocks]
    clock_res = resistance[clocks]
    clock_route = route_lengths[clocks]
    clock_route_vias = route_vias[clocks]
    signals = ~clocks
    drawn_lengths, drawn_vias = drawn_lengths[signals], drawn_vias[signals]
    route_lengths, route_vias = route_lengths[signals], route_vias[signals]
    capacitance, resistance = capacitance[signals], resistance[signals]
    print(f"clock nets left out of the fit: {clocks.sum()}")

    # DRAWN WIRES
    # What the extraction gives per micron of each drawn layer and per via
    drawn_columns = numpy.hstack([drawn_lengths, drawn_vias])
    route_columns = numpy.hstack([route_lengths, route_vias])
    drawn_cap = fit(drawn_lengths, capacitance)
    drawn_res = fit(drawn_columns, resistance)

    # GLOBAL ROUTES
    # The table is fitted to the lengths and vias that the estimate reads on
    # the global routes, which differ from the drawn ones by layer. The vias
    # keep their drawn values, because the via counts of the upper cuts go
    # with the length of the upper layers and fitted to values below 0.
    route_cap = fit(route_lengths, capacitance)
    via_res = drawn_res[len(LAYERS):]
    route_res = numpy.concatenate([fit(route_lengths, resistance - route_vias @ via_res), via_res])
    if (route_cap[: len(LAYERS) - 1] <= 0).any() or (route_res[: len(LAYERS) - 1] <= 0).any():
        fail("a layer fitted to a value of 0 or less")

    print(f"nets: {len(capacitance)}, drawn {drawn_lengths.sum():.0f} um, global routes {route_lengths.sum():.0f} um")
    print("layer  drawn um  global route um  drawn fF/um, kohm/um  global route fF/um, kohm/um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer}  {drawn_lengths[:, index].sum():9.0f}  {route_lengths[:, index].sum():9.0f}  "
              f"{drawn_cap[index]:.4f} {drawn_res[index]:.3e}  {route_cap[index]:.4f} {route_res[index]:.3e}")
    for index, cut in enumerate(CUTS):
        print(f"{cut}  {drawn_vias[:, index].sum():9.0f}  {route_vias[:, index].sum():9.0f} vias  "
              f"{1000 * drawn_res[len(LAYERS) + index]:.2f} ohm  {1000 * route_res[len(LAYERS) + index]:.2f} ohm")

    drawn_fit_cap = drawn_lengths @ drawn_cap
    drawn_fit_res = drawn_columns @ drawn_res
    route_fit_cap = route_lengths @ route_cap
    route_fit_res = route_columns @ route_res
    print(f"drawn capacitance: {residual(drawn_fit_cap, capacitance)}")
    print(f"drawn resistance: {residual(drawn_fit_res, resistance)}, "
          f"vias {100 * (drawn_vias @ via_res).sum() / drawn_fit_res.sum():.1f}%")
    print(f"drawn-wire table on global routes: capacitance {100 * ((route_lengths @ drawn_cap).sum() / capacitance.sum() - 1):+.2f}%, "
          f"resistance {100 * ((route_columns @ drawn_res).sum() / resistance.sum() - 1):+.2f}%")
    print(f"global route capacitance: {residual(route_fit_cap, capacitance)}")
    print(f"global route resistance: {residual(route_fit_res, resistance)}, "
          f"vias {100 * (route_vias @ via_res).sum() / route_fit_res.sum():.1f}%")

    # SINGLE VALUES
    # For estimates without layers: what the table gives on the global
    # routes per micron of drawn wire, resistance by direction on the nets
    # that set the long paths and capacitance on all fitted nets
    long_nets = drawn_lengths.sum(axis=1) > arguments.long_length
    single = {}
    for direction, names in (("h", HORIZONTAL), ("v", VERTICAL)):
        columns = [LAYERS.index(name) for name in names]
        table = (route_lengths[long_nets][:, columns] @ route_res[columns]).sum()
        single[direction] = table / drawn_lengths[long_nets][:, columns].sum()
    single_cap = route_fit_cap.sum() / drawn_lengths.sum()
    print(f"single values from {long_nets.sum()} nets over {arguments.long_length:.0f} um")

    if clocks.any():
        clock_fit = clock_route @ route_cap
        print(f"clock nets under the table on global routes: capacitance {residual(clock_fit, clock_cap)}, "
              f"resistance {100 * (((numpy.hstack([clock_route, clock_route_vias]) @ route_res).sum() / clock_res.sum()) - 1):+.2f}%")
        horizontal = [LAYERS.index(name) for name in HORIZONTAL]
        vertical = [LAYERS.index(name) for name in VERTICAL]
        print(f"clock nets' own values per micron of drawn wire: capacitance {clock_cap.sum() / clock_lengths.sum():.4f} fF, "
              f"resistance {clock_res.sum() / clock_lengths.sum():.3e} kohm with vias; "
              f"horizontal share {clock_lengths[:, horizontal].sum() / clock_lengths.sum():.2f}, "
              f"vertical {clock_lengths[:, vertical].sum() / clock_lengths.sum():.2f}")

    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {route_res[index]:.4E} -capacitance {route_cap[index]:.4E}")
    for index, cut in enumerate(CUTS):
        print(f"set_layer_rc -via {cut} -resistance {route_res[len(LAYERS) + index]:.4E}")
    print(f"set_wire_rc -signal -h_resistance {single['h']:.3E} -v_resistance {single['v']:.3E} -capacitance {single_cap:.3E}")
    print("LAYER RC FIT DONE")


if __name__ == "__main__":
    main()
