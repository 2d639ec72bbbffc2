#!/usr/bin/env python3
"""Top floorplan check"""

# Run with: openroad -python -no_splash scripts/check_top_floorplan.py --odb build/gsu/2_3_scan.odb --settings mk/top.mk

import argparse
import os
import re
import sys

import odb

SETTING = re.compile(r"^\$\(TOP_DIR\)/%: export (\w+) := (.*)$")
SLICE = re.compile(r"^u_slice_r([01])_c([0-3])$")
ROW_ORIENT = {0: "R0", 1: "MX"}
FIXED = ("FIRM", "LOCKED", "COVER")
CHANNEL_LIMIT_UM = 12.0
TOP_SIGNAL_LAYER = 7
CLOCK_PAIR_UM = 2.4

# Port groups by edge, with the plan's signal counts
PORT_COUNTS = {"west": 647, "north": 67, "south": 33, "clock": 2}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def finish():
    for message in failures:
        print(f"top floorplan: FAIL {message}")
    if not failures:
        print("top floorplan: PASS")
    # leave without the embedded interpreter's traceback for SystemExit
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def layer_range(text):
    low, high = (layer_number(name) for name in text.split("-"))
    return low, high


def port_side(name):
    base = name.split("[")[0]
    if base.startswith("s_axis_"):
        return "west"
    if base.startswith("m_axis_"):
        return "north"
    if base in ("rst_n", "scan_in", "scan_out"):
        return "south"
    if base in ("clk", "scan_en"):
        return "clock"
    return None


def find_slices(block):
    slices = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        match = SLICE.match(name)
        if not check(match is not None, f"macro {name} is not one of u_slice_r{{0,1}}_c{{0..3}}"):
            continue
        slices[(int(match.group(1)), int(match.group(2)))] = inst
    print(f"top floorplan: {len(slices)} slices")
    check(len(slices) == 8, f"found {len(slices)} of the 8 slices")
    return slices


def check_slices(block, slices, dbu):
    die = block.getDieArea()
    for (row, column), inst in sorted(slices.items()):
        box = inst.getBBox()
        name = inst.getName()
        print(f"top floorplan: {name} {inst.getMaster().getName()} {inst.getOrient()} {inst.getPlacementStatus()} "
              f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
        check(inst.getMaster().getName() == "gsu_slice", f"{name} is a {inst.getMaster().getName()}, not gsu_slice")
        check(inst.getOrient() == ROW_ORIENT[row], f"{name} is {inst.getOrient()}, planned {ROW_ORIENT[row]}")
        check(inst.getPlacementStatus() in FIXED, f"{name} is {inst.getPlacementStatus()}, not fixed")
        check(die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin()
              and box.yMax() <= die.yMax(), f"{name} lies outside the die")

    # columns from west to east and row 1 north of row 0
    if len(slices) != 8:
        return
    for column in range(4):
        check(slices[(0, column)].getBBox().xMin() == slices[(1, column)].getBBox().xMin(),
              f"column {column} slices do not stand one above the other")
        check(slices[(1, column)].getBBox().yMin() > slices[(0, column)].getBBox().yMax(),
              f"u_slice_r1_c{column} is not north of u_slice_r0_c{column}")
        if column:
            check(slices[(0, column)].getBBox().xMin() > slices[(0, column - 1)].getBBox().xMax(),
                  f"column {column} is not east of column {column - 1}")


def strip_east_edge(block, slices):
    """West side of the blockage that keeps logic out of the strip gap."""
    die = block.getDieArea()
    column0_west = min(slices[(row, 0)].getBBox().xMin() for row in (0, 1))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() == column0_west and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            return box.xMin()
    return None


def check_channels(slices, strip_east, settings, dbu):
    box = {key: inst.getBBox() for key, inst in slices.items()}
    channels = []
    for row in (0, 1):
        channels.append((f"strip gap at r{row}", box[(row, 0)].xMin() - strip_east))
        for column in range(3):
            channels.append((f"r{row}_c{column} to r{row}_c{column + 1}",
                             box[(row, column + 1)].xMin() - box[(row, column)].xMax()))
    for column in range(4):
        channels.append((f"centre at c{column}", box[(1, column)].yMin() - box[(0, column)].yMax()))
    for name, width in channels:
        print(f"top floorplan: channel {name:<14} {width / dbu:7.3f} um")
        check(0 < width <= CHANNEL_LIMIT_UM * dbu, f"channel {name} is {width / dbu:.3f} um, "
              f"outside 0 to {CHANNEL_LIMIT_UM:.0f} um")
    strip_gap = float(settings["STRIP_GAP"])
    print(f"top floorplan: STRIP_GAP {strip_gap} um")
    check(0 < strip_gap <= CHANNEL_LIMIT_UM, f"STRIP_GAP {strip_gap} um is outside 0 to {CHANNEL_LIMIT_UM:.0f} um")


def check_crossings(slices):
    """East pin of column C at the height of the same west pin of column C + 1."""
    master = slices[(0, 0)].getMaster()
    crossings = 0
    off_line = 0
    for mterm in master.getMTerms():
        name = mterm.getName()
        if not name.startswith("east_"):
            continue
        partner = "west_" + name[len("east_"):]
        for row in (0, 1):
            for column in range(3):
                east = slices[(row, column)].findITerm(name).getBBox()
                west_iterm = slices[(row, column + 1)].findITerm(partner)
                if not check(west_iterm is not None, f"gsu_slice has {name} but no {partner}"):
                    return
                west = west_iterm.getBBox()
                crossings += 1
                if east.yMin() + east.yMax() != west.yMin() + west.yMax():
                    off_line += 1
    print(f"top floorplan: {crossings} channel crossings, {off_line} off line")
    check(crossings > 0, "the slice has no east lane pins")
    check(off_line == 0, f"{off_line} channel crossings are not straight")


def check_ports(block, slices, strip_east, signal_layers, dbu):
    die = block.getDieArea()
    channel_west = max(slices[(row, 1)].getBBox().xMax() for row in (0, 1))
    channel_east = min(slices[(row, 2)].getBBox().xMin() for row in (0, 1))
    counts = {side: 0 for side in PORT_COUNTS}
    layers = {}
    clock_x = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
            continue
        pin = pins[0]
        boxes = pin.getBoxes()
        if not check(len(boxes) == 1, f"port {name} has {len(boxes)} shapes"):
            continue
        check(pin.getPlacementStatus() in ("PLACED",) + FIXED, f"port {name} is not placed")
        shape = boxes[0]
        layer = shape.getTechLayer().getName()
        layers[layer] = layers.get(layer, 0) + 1
        check(signal_layers[0] <= layer_number(layer) <= signal_layers[1],
              f"port {name} is on {layer}, outside the signal layers")
        side = port_side(name)
        if side is None:
            failures.append(f"port {name} belongs to no planned edge")
            continue
        counts[side] += 1
        if side == "west":
            check(shape.xMin() == die.xMin(), f"port {name} is off the west edge")
        elif side == "north":
            check(shape.yMax() == die.yMax(), f"port {name} is off the north edge")
            check(shape.xMax() <= strip_east, f"port {name} is not over the strip")
        elif side == "south":
            check(shape.yMin() == die.yMin(), f"port {name} is off the south edge")
            check(shape.xMax() <= strip_east, f"port {name} is not under the strip")
        else:
            check(shape.yMin() == die.yMin(), f"port {name} is off the south edge")
            check(channel_west <= shape.xMin() and shape.xMax() <= channel_east,
                  f"port {name} at {shape.xMin() / dbu:.3f} um is outside the channel between columns 1 and 2 "
                  f"({channel_west / dbu:.3f} to {channel_east / dbu:.3f} um)")
            clock_x[name] = (shape.xMin() + shape.xMax()) / 2
    print("top floorplan: ports " + ", ".join(f"{side} {counts[side]}" for side in PORT_COUNTS)
          + " on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    check(counts == PORT_COUNTS, f"port counts {counts} differ from the plan's {PORT_COUNTS}")
    if len(clock_x) == 2:
        apart = abs(clock_x["clk"] - clock_x["scan_en"]) / dbu
        print(f"top floorplan: clk and scan_en {apart:.3f} um apart")
        check(apart <= CLOCK_PAIR_UM + 1e-3, f"scan_en is {apart:.3f} um from clk, over {CLOCK_PAIR_UM} um")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode == odb.dbWireDecoder.TECH_VIA:
            found.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            found.add(decoder.getVia().getTopLayer().getName())
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
            found.add(decoder.getLayer().getName())


def check_layers(block, settings):
    signal_layers = layer_range(settings["SIGNAL_LAYERS"])
    clock_layers = layer_range(settings["CLOCK_LAYERS"])
    print(f"top floorplan: signal layers {settings['SIGNAL_LAYERS']}, clock layers {settings['CLOCK_LAYERS']}")
    check(1 <= signal_layers[0] <= signal_layers[1] <= TOP_SIGNAL_LAYER,
          f"SIGNAL_LAYERS {settings['SIGNAL_LAYERS']} leaves M1 to M{TOP_SIGNAL_LAYER}")
    check(signal_layers[0] <= clock_layers[0] <= clock_layers[1] <= signal_layers[1],
          f"CLOCK_LAYERS {settings['CLOCK_LAYERS']} leaves SIGNAL_LAYERS {settings['SIGNAL_LAYERS']}")

    # the database's own routing layers, where a stage has set them
    tech = block.getDataBase().getTech()
    for label, level, limit in (("lowest", block.getMinRoutingLayer(), signal_layers[0]),
                                ("highest", block.getMaxRoutingLayer(), signal_layers[1])):
        if level <= 0:
            print(f"top floorplan: {label} routing layer not set in the database")
            continue
        layer = tech.findRoutingLayer(level).getName()
        print(f"top floorplan: {label} routing layer {layer}")
        check(layer_number(layer) == limit, f"the database routes signals with {label} layer {layer}, "
              f"SIGNAL_LAYERS is {settings['SIGNAL_LAYERS']}")

    # M8 and M9 carry both supplies and nothing else
    upper = {f"M{number}" for number in range(TOP_SIGNAL_LAYER + 1, 10)}
    supplies = {layer: set() for layer in sorted(upper)}
    routed = 0
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                for layer in layers & upper:
                    if not power:
                        failures.append(f"signal net {net.getName()} has a special wire on {layer}")
                    elif not box.isVia():
                        supplies[layer].add(net.getSigType())
        if not power and net.getWire() is not None:
            routed += 1
            above = wire_layers(net.getWire()) & upper
            check(not above, f"signal net {net.getName()} is routed on {', '.join(sorted(above))}")
    print(f"top floorplan: {routed} routed signal nets read, "
          + ", ".join(f"{layer} carries {' and '.join(sorted(kinds)) or 'nothing'}" for layer, kinds in supplies.items()))
    for layer, kinds in supplies.items():
        check(kinds == {"POWER", "GROUND"}, f"{layer} does not carry both supplies")
    return signal_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        failures.append(f"missing database {args.odb}")
        finish()
    settings = read_settings(args.settings)
    missing = [key for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS", "STRIP_GAP") if key not in settings]
    if missing:
        failures.append(f"settings missing from {args.settings}: {', '.join(missing)}")
        finish()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        failures.append(f"{args.odb} holds no design")
        finish()
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"top floorplan: reading {args.odb} ({block.getName()}) against {args.settings}")
    if not check(block.getName() == "gsu", f"{args.odb} holds {block.getName()}, not gsu"):
        finish()

    signal_layers = check_layers(block, settings)
    slices = find_slices(block)
    check_slices(block, slices, dbu)
    if len(slices) != 8:
        finish()
    strip_east = strip_east_edge(block, slices)
    if not check(strip_east is not None, "no blockage marks the strip gap west of column 0"):
        finish()
    print(f"top floorplan: strip east edge at {strip_east / dbu:.3f} um")
    check_channels(slices, strip_east, settings, dbu)
    check_crossings(slices)
    check_ports(block, slices, strip_east, signal_layers, dbu)
    finish()


if __name__ == "__main__":
    main()
