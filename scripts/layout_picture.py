#!/usr/bin/env python3

import argparse
import os
import re
import struct
import time
import zlib

import numpy
import klayout.db as db

# LAYER PURPOSES
# Each purpose gets a datatype of its own, so that power straps, signal
# wires and the pins of the level and of its macros are drawn apart
ROUTING, PINS, OBSTRUCTIONS, BLOCKAGES, POWER, MACRO_PINS, VIAS = 0, 2, 3, 4, 10, 12, 20
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# COLOURS
# Each layer is laid over those below it. In each pixel its opacity is the
# one given here, scaled by the square root of the share of the pixel that
# it covers times the gain, capped at one. Both lift a lone wire a fifth of
# a pixel wide, so that it still shows in a channel.
STYLE = {
    "cells": (0x262626, 0.9, 2.0),
    "power": (0x6a6a6a, 0.35, 1.5),
    "M2": (0x3060c0, 0.4, 1.0),
    "M3": (0x30a040, 0.4, 1.0),
    "M4": (0xe03030, 0.6, 2.0),
    "M5": (0xf0b020, 0.6, 2.0),
    "M6": (0xb050e0, 0.6, 2.0),
    "M7": (0x30d0e0, 0.6, 2.0),
    "M8": (0xf07020, 0.6, 2.0),
    "M9": (0xc0c0c0, 0.6, 2.0),
    "macros": (0x203040, 0.9, 1.0),
    "macro pins": (0xffffff, 1.0, 4.0),
    "pins": (0xffff40, 1.0, 4.0),
    "marks": (0xff30ff, 1.0, 4.0),
    "other marks": (0x30e0ff, 1.0, 4.0),
}

# A macro is a cell larger than this (um2); the kit's largest cell is under 2
MACRO_AREA = 50.0


def technology_lefs(path):
    lefs = []
    for line in open(path):
        found = re.match(r"TECH_(LEF|CELL_LEFS|SRAM_LEF) := (.*)", line)
        if found:
            lefs += found.group(2).split()
    return lefs


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes a relative LEF path from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # The kit's macros name a GDS cell, and unless LEF is forced the reader
    # leaves every cell empty while it waits for that GDS
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    config.routing_datatype = ROUTING
    config.pins_suffix = ".PIN"
    config.pins_datatype = PINS
    config.special_routing_suffix = ".POWER"
    config.special_routing_datatype = POWER
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = VIAS
    config.lef_pins_suffix = ".MACROPIN"
    config.lef_pins_datatype = MACRO_PINS
    config.obstructions_datatype = OBSTRUCTIONS
    config.blockages_datatype = BLOCKAGES
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = "name"
    config.net_property_name = "net"
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


class Frame:
    def __init__(self, box, size):
        self.box = box
        self.pixel = max(1, round(max(box.width(), box.height()) / size))
        self.nx = -(-box.width() // self.pixel)
        self.ny = -(-box.height() // self.pixel)

    # Share of each pixel that the region covers, north row first
    def coverage(self, region):
        if region.is_empty():
            return numpy.zeros((self.ny, self.nx))
        area = region.rasterize(db.Point(self.box.left, self.box.bottom), db.Vector(self.pixel, self.pixel),
                                self.nx, self.ny)
        return numpy.flipud(numpy.array(area)) / float(self.pixel * self.pixel)


def layer_region(layout, name):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def macro_instances(layout):
    top = layout.top_cell()
    limit = MACRO_AREA / layout.dbu ** 2
    return [instance for instance in top.each_inst() if instance.cell.bbox().area() > limit]


# Signal pins of the macros only, since every standard cell has LEF pins too
def macro_pins(layout, instances, power_nets):
    pins = db.Region()
    for metal in SIGNAL_LAYERS:
        index = layout.find_layer(db.LayerInfo(f"{metal}.MACROPIN"))
        if index is None:
            continue
        for instance in instances:
            shapes = db.Region()
            for shape in instance.cell.shapes(index).each():
                if shape.property("pin") not in power_nets:
                    shapes.insert(shape.polygon)
            pins += shapes.transformed(instance.cplx_trans)
    return pins


# The DEF's pin shapes without those of the supply nets, which cover the
# straps
def signal_pins(layout, power_nets):
    pins = db.Region()
    top = layout.top_cell()
    for metal in SIGNAL_LAYERS:
        index = layout.find_layer(db.LayerInfo(f"{metal}.PIN"))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") not in power_nets:
                pins.insert(shape.polygon)
    return pins


def power_nets(layout):
    nets = set()
    top = layout.top_cell()
    for metal in ["M1"] + SIGNAL_LAYERS:
        index = layout.find_layer(db.LayerInfo(f"{metal}.POWER"))
        if index is not None:
            nets.update(shape.property("net") for shape in top.shapes(index).each())
    return nets


# MARKED CELLS
# A name that the DEF does not hold fails the picture, so that a stale list
# shows at once
def marked_cells(layout, names):
    wanted = set(names)
    found = set()
    marks = db.Region()
    for instance in layout.top_cell().each_inst():
        name = instance.property("name")
        if name in wanted:
            marks.insert(instance.bbox())
            found.add(name)
    missing = sorted(wanted - found)
    if missing:
        raise SystemExit(f"{len(missing)} of {len(wanted)} marked cells are not in the DEF: {' '.join(missing[:5])}")
    return marks


def paint(image, coverage, style, dimming=1.0):
    colour, opacity, gain = style
    rgb = numpy.array([(colour >> shift) & 0xff for shift in (16, 8, 0)], dtype=float) * dimming
    alpha = numpy.sqrt(numpy.clip(coverage * gain, 0.0, 1.0))[:, :, None] * opacity
    image *= 1.0 - alpha
    image += alpha * rgb


def write_png(path, image):
    pixels = numpy.clip(image, 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--technology", required=True, help="the level's technology.mk")
    parser.add_argument("--lef", action="append", default=[], help="abstracts beyond the kit's")
    parser.add_argument("--cells", help="instances to mark, one name a line")
    parser.add_argument("--other-cells", help="instances to mark in a second colour, under the first")
    parser.add_argument("--size", type=int, default=1500, help="pixels on the long side")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = time.time()
    layout = read_layout(arguments.def_path, technology_lefs(arguments.technology) + arguments.lef)
    frame = Frame(layout.top_cell().bbox(), arguments.size)
    print(f"PICTURE read {arguments.def_path} in {time.time() - start:.1f} s")

    # Marked pictures dim the layout to grey and draw the marks over it
    marks = None
    dimming = 1.0
    styles = dict(STYLE)
    if arguments.cells:
        names = [line.strip() for line in open(arguments.cells) if line.strip()]
        marks = marked_cells(layout, names)
        print(f"PICTURE marked {len(names)} cells from {arguments.cells}")
        if arguments.other_cells:
            names = [line.strip() for line in open(arguments.other_cells) if line.strip()]
            other_marks = marked_cells(layout, names)
            print(f"PICTURE marked {len(names)} cells from {arguments.other_cells} in the second colour")
        dimming = 0.5
        for name in SIGNAL_LAYERS:
            styles[name] = (0x808080,) + STYLE[name][1:]

    # DRAWING
    start = time.time()
    image = numpy.zeros((frame.ny, frame.nx, 3))
    macros = macro_instances(layout)
    macro_boxes = db.Region()
    for instance in macros:
        macro_boxes.insert(instance.bbox())
    cells = layer_region(layout, "OUTLINE") - macro_boxes
    paint(image, frame.coverage(cells), styles["cells"], dimming)
    paint(image, frame.coverage(macro_boxes), styles["macros"], dimming)
    supply = db.Region()
    for metal in ["M1"] + SIGNAL_LAYERS:
        supply += layer_region(layout, f"{metal}.POWER")
    paint(image, frame.coverage(supply), styles["power"], dimming)
    for metal in SIGNAL_LAYERS:
        paint(image, frame.coverage(layer_region(layout, metal)), styles[metal], dimming)

    # Pins are far narrower than a pixel, so each is grown to a pixel's
    # width, and a port on the die's edge, which loses half of it, to two
    supply_nets = power_nets(layout)
    macro_pin_shapes = macro_pins(layout, macros, supply_nets).sized(frame.pixel // 2)
    paint(image, frame.coverage(macro_pin_shapes), styles["macro pins"], dimming)
    paint(image, frame.coverage(signal_pins(layout, supply_nets).sized(frame.pixel)), styles["pins"], dimming)
    # A patch of tens of cells would vanish at a pixel a cell, so every mark
    # is grown to five pixels at least
    if arguments.other_cells:
        paint(image, frame.coverage(other_marks.sized(2 * frame.pixel)), styles["other marks"])
    if marks is not None:
        paint(image, frame.coverage(marks.sized(2 * frame.pixel)), styles["marks"])

    write_png(arguments.output, image)
    print(f"PICTURE drew {frame.nx} x {frame.ny} pixels of {frame.pixel * layout.dbu:.3f} um "
          f"in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
