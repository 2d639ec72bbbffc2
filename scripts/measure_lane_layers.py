#!/usr/bin/env python3
"""Lane wires and layers per slice"""

# Run with: openroad -python -no_splash scripts/measure_lane_layers.py --odb build/gsu/final.odb

import argparse
import os
import re
import sys

import odb

SLICE = re.compile(r"^u_slice_r([01])_c([0-3])$")
LANE_PIN = re.compile(r"^west_(row_valid|row_data|credit|res_valid|res_last|res_data|res_credit)\b")
OWN_LAYER = "M6"


def finish(code):
    sys.stdout.flush()
    os._exit(code)


def wire_lengths(net):
    """Wire length in um on each routing layer of a routed net."""
    wire = net.getWire()
    if wire is None:
        return None
    dbu = net.getBlock().getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                lengths[layer] = lengths.get(layer, 0.0) + length
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if decoder.getLayer() is not None:
                layer = decoder.getLayer().getName()
    return lengths


def is_tie(iterm):
    return iterm.getInst().getMaster().getName().startswith("TIE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    print(f"lane layers: reading {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    slices = {}
    for inst in block.getInsts():
        match = SLICE.match(inst.getName())
        if match and inst.getMaster().isBlock():
            slices[inst.getName()] = (int(match.group(1)), int(match.group(2)))
    if len(slices) != 8:
        print(f"lane layers: FAIL found {len(slices)} of the 8 slices")
        finish(1)

    unrouted = 0
    for name in sorted(slices, key=lambda item: (slices[item][0], slices[item][1])):
        inst = block.findInst(name)
        wires = 0
        own_only = 0
        totals = {}
        for iterm in inst.getITerms():
            if not LANE_PIN.match(iterm.getMTerm().getName()):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            others = [other for other in net.getITerms() if other.getInst().getName() != name]
            if not others or all(is_tie(other) for other in others):
                continue
            lengths = wire_lengths(net)
            if lengths is None:
                unrouted += 1
                continue
            wires += 1
            if set(lengths) <= {OWN_LAYER} or sum(v for k, v in lengths.items() if k != OWN_LAYER) < 0.5:
                own_only += 1
            for layer, length in lengths.items():
                totals[layer] = totals.get(layer, 0.0) + length
        total = sum(totals.values())
        shares = ", ".join(f"{layer} {100.0 * length / total:.0f}%" for layer, length in
                           sorted(totals.items(), key=lambda item: -item[1]) if length / total >= 0.005)
        print(f"lane layers: {name} west wires {wires}, on {OWN_LAYER} alone {own_only}, "
              f"length {total:.0f} um ({shares})")
    if unrouted:
        print(f"lane layers: FAIL {unrouted} lane nets have no wire")
        finish(1)
    print("lane layers: done")
    finish(0)


main()
