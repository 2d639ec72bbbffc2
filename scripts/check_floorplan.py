#!/usr/bin/env python3
"""Slice floorplan and scan check"""

# Run with: openroad -python scripts/check_floorplan.py --odb DB --settings mk/slice.mk

import argparse
import os
import re
import sys

import odb

SETTING = re.compile(r"^\$\(SLICE_DIR\)/%: export (\w+) := (.*)$")
CONTROL_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
PASS_THROUGH = ("BUF", "HB")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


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


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_utilization(block, settings, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        cells += master.getWidth() * master.getHeight() / dbu / dbu
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100.0 * cells / core_area
    print(f"utilization {utilization:.2f}% (target {target:.1f}%)")
    check(utilization <= target, f"utilization {utilization:.2f}% is above the target {target:.1f}%")
    check(utilization >= target - 10.0, f"utilization {utilization:.2f}% is far below the target {target:.1f}%")


def check_macros(block, settings, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    check(len(macros) == 4, f"expected 4 SRAMs, found {len(macros)}")
    banks = {}
    for inst in macros:
        name = inst.getName().replace("\\", "")
        match = re.search(r"bank\[(\d)\]", name)
        if not check(match is not None, f"SRAM {name} has no bank in its name"):
            continue
        banks.setdefault(int(match.group(1)), {})[inst.getMaster().getName()] = inst

    # bank 0 on the west edge mirrored, bank 1 on the east edge unflipped
    for bank, orient in ((0, "MY"), (1, "R0")):
        members = banks.get(bank, {})
        low = members.get("fakeram_256x64")
        high = members.get("fakeram_256x128")
        if not check(low is not None and high is not None, f"bank {bank} lacks an SRAM"):
            continue
        for inst in (low, high):
            box = inst.getBBox()
            print(f"macro {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
            check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is not fixed")
            check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                  and box.yMax() <= core.yMax(), f"{inst.getName()} lies outside the core")
            if bank == 0:
                check(box.xMin() == core.xMin(), f"{inst.getName()} is not on the west core edge")
            else:
                check(0 <= core.xMax() - box.xMax() < site, f"{inst.getName()} is not on the east core edge")

            # halo and the rows cut around it
            box_halo = inst.getHalo()
            if check(box_halo is not None, f"{inst.getName()} has no halo"):
                check(min(box_of(box_halo)) >= halo, f"{inst.getName()} halo is under {halo / dbu} um")
            keepout = (box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1)
            for row in block.getRows():
                if overlaps(box_of(row.getBBox()), keepout):
                    failures.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                    break
        check(low.getBBox().xMin() == high.getBBox().xMin(), f"bank {bank} SRAMs are not stacked")
        check(high.getBBox().yMin() >= low.getBBox().yMax(), f"bank {bank} 256x128 is not above its 256x64")

    # no standard cell inside a keep-out
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst.getBBox())
        if any(overlaps(cell, zone) for zone in zones):
            failures.append(f"cell {inst.getName()} lies in an SRAM keep-out")
            break


def check_pins(block, settings, dbu):
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    lane_layer = settings["LANE_PIN_LAYER"]
    control_layer = settings["CONTROL_PIN_LAYER"]
    check(tech.findLayer(lane_layer).getDirection() == "HORIZONTAL", f"{lane_layer} is not horizontal")
    check(tech.findLayer(control_layer).getDirection() == "VERTICAL", f"{control_layer} is not vertical")
    heights = {}
    counts = {"west": 0, "east": 0, "north": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
            continue
        boxes = pins[0].getBoxes()
        if not check(len(boxes) == 1, f"port {name} has {len(boxes)} shapes"):
            continue
        shape = boxes[0]
        layer = shape.getTechLayer().getName()
        check(layer_number(layer) <= 6, f"port {name} is on {layer}, above M6")
        if name.startswith("west_"):
            side, planned = "west", lane_layer
            on_edge = shape.xMin() == die.xMin()
        elif name.startswith("east_"):
            side, planned = "east", lane_layer
            on_edge = shape.xMax() == die.xMax()
        elif name.split("[")[0] in CONTROL_PORTS:
            side, planned = "north", control_layer
            on_edge = shape.yMax() == die.yMax()
        else:
            failures.append(f"port {name} belongs to no planned side")
            continue
        counts[side] += 1
        check(on_edge, f"port {name} is off the {side} edge")
        check(layer == planned, f"port {name} is on {layer}, planned {planned}")
        if side != "north":
            heights[name] = (shape.yMin() + shape.yMax()) // 2
    print(f"pins west {counts['west']} east {counts['east']} north {counts['north']}")
    check(counts == {"west": 836, "east": 627, "north": 7}, f"pin counts {counts} differ from 836, 627 and 7")

    # east lane j at the heights of west lane j, and no two lane pins on one height
    for name, height in heights.items():
        if name.startswith("east_"):
            partner = "west_" + name[len("east_"):]
            if check(partner in heights, f"port {name} has no west partner {partner}"):
                check(heights[partner] == height,
                      f"port {name} at {height / dbu:.3f} um, {partner} at {heights[partner] / dbu:.3f} um")
    for side in ("west_", "east_"):
        values = [height for name, height in heights.items() if name.startswith(side)]
        check(len(values) == len(set(values)), f"two {side[:-1]} pins share a height")


def check_layers(settings):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        print(f"{key.lower()} {low} to {high}")
        check(1 <= layer_number(low) <= layer_number(high) <= 6, f"{key} {settings[key]} leaves M1 to M6")


def next_links(net):
    """Scan inputs and output ports reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif master.startswith(PASS_THROUGH):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(next_links(output.getNet()))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    return found


def check_chains(block, settings):
    chains = int(settings["SCAN_CHAINS"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    lengths = []
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if not check(bterm is not None and bterm.getNet() is not None, f"scan_in[{chain}] is not connected"):
            return
        net = bterm.getNet()
        seen = set()
        length = 0
        end = None
        while end is None:
            links = next_links(net)
            if not check(len(links) == 1, f"chain {chain} forks or stops after {length} flops"):
                break
            kind, item = links[0]
            if kind == "port":
                end = item.getName()
                break
            if not check(item.getName() not in seen, f"chain {chain} loops at {item.getName()}"):
                break
            seen.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
            if not check(net is not None, f"chain {chain} stops at {item.getName()}"):
                break
        print(f"chain {chain} flops {length} ends at {end}")
        check(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not scan_out[{chain}]")
        lengths.append(length)
    if len(lengths) == chains:
        check(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} scan flops")
        check(max(lengths) - min(lengths) <= 1, f"chains are unbalanced: {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    needed = ("CORE_UTILIZATION", "MACRO_HALO", "LANE_PIN_LAYER", "CONTROL_PIN_LAYER",
              "SIGNAL_LAYERS", "CLOCK_LAYERS", "SCAN_CHAINS")
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"check_floorplan: settings missing from {args.settings}: {missing}")
        sys.stdout.flush()
        os._exit(1)

    if not os.path.isfile(args.odb):
        print(f"FAIL missing database {args.odb}")
        sys.stdout.flush()
        os._exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    print(f"checking {args.odb}")
    check_utilization(block, settings, dbu)
    check_macros(block, settings, dbu)
    check_pins(block, settings, dbu)
    check_layers(settings)
    check_chains(block, settings)

    for message in failures:
        print(f"FAIL {message}")
    if not failures:
        print("floorplan check passed")

    # leave without the embedded interpreter's traceback for SystemExit
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
