#!/usr/bin/env python3
"""Wire capacitance of routed nets against the global route estimate"""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_BINS = [(0, 5), (5, 30), (30, 100), (100, 200), (200, float("inf"))]
FIT_LENGTH = 30.0


def fail(message):
    print(f"wire_cap_fit: ERROR {message}")
    sys.exit(1)


def is_clock(name):
    return name.startswith(("clk", "clknet")) or "clkbuf" in name or "delaybuf" in name


def routed_lengths(path):
    """Routed length by layer of every net in a DEF"""
    lengths = {}
    dbu = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    lengths[net] = collections.Counter()
                    continue
                match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
                if not match or net is None:
                    continue
                layer, rest = match.groups()
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[net][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                    previous = point
    if dbu is None or not lengths:
        fail(f"{path} has no units or no nets")
    return lengths


def spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net in a SPEF"""
    scale = {"C": None, "R": None}
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale["C"] = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                totals[net] = [float(fields[2]) * scale["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*"):
                if section == "map":
                    section = None
                elif section == "res":
                    section = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                totals[net][1] += float(fields[3]) * scale["R"]
    if scale["C"] is None or scale["R"] is None or not totals:
        fail(f"{path} has no units or no nets")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF")
    parser.add_argument("--extracted", required=True, help="extracted SPEF of that route")
    parser.add_argument("--estimate", required=True, help="SPEF of the global route estimate")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list one by one")
    args = parser.parse_args()

    platform = {}
    with open(args.platform_rc) as handle:
        for line in handle:
            match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
            if match:
                platform[match.group(1)] = float(match.group(2))
    missing = [layer for layer in LAYERS if layer not in platform]
    if missing:
        fail(f"{args.platform_rc} sets no capacitance for {missing}")

    print(f"wire_cap_fit: reading {args.routed_def}")
    lengths = routed_lengths(args.routed_def)
    print(f"wire_cap_fit: reading {args.extracted}")
    extracted = spef_totals(args.extracted)
    print(f"wire_cap_fit: reading {args.estimate}")
    estimate = spef_totals(args.estimate)
    nets = [net for net in lengths if net in extracted and net in estimate and not is_clock(net)]
    if len(nets) < 0.8 * len(lengths):
        fail(f"only {len(nets)} of {len(lengths)} routed nets are in both SPEFs")

    # Compare by routed length
    print(f"signal nets compared: {len(nets)}")
    print("length_um     nets  C_extracted/estimate  R_extracted/estimate")
    for low, high in LENGTH_BINS:
        chosen = [net for net in nets if low <= sum(lengths[net].values()) < high]
        if not chosen:
            continue
        c_ratio = sum(extracted[net][0] for net in chosen) / sum(estimate[net][0] for net in chosen)
        r_ratio = sum(extracted[net][1] for net in chosen) / max(1e-9, sum(estimate[net][1] for net in chosen))
        print(f"{low:>4.0f}-{high:<6.0f} {len(chosen):>7d}  {c_ratio:>20.3f}  {r_ratio:>20.3f}")

    # Fit the capacitance per um of each layer on the long nets
    long_nets = [net for net in nets if sum(lengths[net].values()) >= FIT_LENGTH]
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in LAYERS] for net in long_nets])
    target = numpy.array([extracted[net][0] for net in long_nets])
    used = [index for index, layer in enumerate(LAYERS) if matrix[:, index].sum() > 0]
    fit, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    platform_total = (matrix @ numpy.array([platform[layer] for layer in LAYERS])).sum()
    estimate_total = sum(estimate[net][0] for net in long_nets)
    layer_ratio = target.sum() / platform_total
    length_ratio = platform_total / estimate_total
    print(f"nets of {FIT_LENGTH:.0f} um and more: {len(long_nets)}, extracted/estimate {target.sum() / estimate_total:.3f}"
          f" = layers {layer_ratio:.3f} x route length {length_ratio:.3f}")
    print("layer  share  platform_fF_per_um  fit_fF_per_um  fit/platform  factor")
    factors = []
    for index, value in zip(used, fit):
        layer = LAYERS[index]
        share = matrix[:, index].sum() / matrix.sum()
        factor = value / platform[layer] * length_ratio
        factors.append(f"{layer} {factor:.2f}")
        print(f"{layer:<5}  {share:>5.2f}  {platform[layer]:>18.4f}  {value:>13.4f}  {value / platform[layer]:>12.2f}  {factor:>6.2f}")
    print(f"WIRE_CAP_SCALE := {' '.join(factors)} signal {target.sum() / estimate_total:.2f}")

    # List the named nets
    if args.nets:
        print("net  routed_um  C_estimate_fF  C_extracted_fF  ratio")
    for net in args.nets:
        if net not in lengths or net not in extracted or net not in estimate:
            fail(f"net {net} is not in the route and both SPEFs")
        print(f"{net}  {sum(lengths[net].values()):.1f}  {estimate[net][0]:.2f}  {extracted[net][0]:.2f}"
              f"  {extracted[net][0] / estimate[net][0]:.3f}")


if __name__ == "__main__":
    main()
