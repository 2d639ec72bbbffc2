#!/usr/bin/env python3
"""Scan shift through every chain of a gsu_slice or gsu netlist."""

import argparse
import concurrent.futures
import glob
import json
import os
import random
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HARNESS = os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "fakeram_256x128.v"),
                os.path.join(ROOT, "tb", "models", "fakeram_256x64.v")]
CHAINS = {"slice": 2, "top": 16}
SLICE_MODULE = "gsu_slice"
TOP_MODULE = "gsu"
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")

# Clock gate model, which read_liberty leaves out (the Liberty gives it as a state table).
# The latch is open while CLK is low, as in the cell.
CLOCK_GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


PRINT_LOCK = threading.Lock()


def say(message):
    with PRINT_LOCK:
        print(f"scan shift: {message}", flush=True)


class ScanError(Exception):
    pass


def fail(message):
    raise ScanError(message)


def shown(path):
    return os.path.relpath(path, ROOT)


def run(command, log, cwd, timeout):
    started = time.time()
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout,
                              env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0:
        for line in (done.stdout + done.stderr).splitlines()[-15:]:
            say(f"  {line}")
        fail(f"{command[0]} exited with {done.returncode} (see {shown(log)})")
    return done.stdout, time.time() - started


def read_slice_report(path):
    if not os.path.isfile(path):
        fail(f"missing stitch report {shown(path)}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+) flops (\d+) first \S+ last \S+ wire_um \d+", line.strip())
            if not match:
                fail(f"cannot read '{line.strip()}' in {shown(path)}")
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS["slice"])):
        fail(f"{shown(path)} lists chains {sorted(lengths)}, the slice has exactly {CHAINS['slice']}")
    return [lengths[chain] for chain in sorted(lengths)]


def read_top_report(path, slice_lengths):
    if not os.path.isfile(path):
        fail(f"missing stitch report {shown(path)}")
    lengths = {}
    # Accept the order with a head only and the order with a head and a tail
    head_only = re.compile(r"chain (\d+) top_flops (\d+) first \S+ last \S+ slice (\S+)")
    head_tail = re.compile(r"chain (\d+) head (\d+) first \S+ last \S+ slice (\S+) chain (\d+) "
                           r"tail (\d+) last \S+ repeaters \d+ \d+")
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            text = line.strip()
            match = head_tail.fullmatch(text)
            if match:
                chain, head, slice_name, slice_chain, tail = match.groups()
            else:
                match = head_only.fullmatch(text)
                if not match:
                    fail(f"cannot read '{text}' in {shown(path)}")
                chain, head, slice_name = match.groups()
                slice_chain, tail = int(chain) % 2, 0
            chain = int(chain)
            slice_index = chain // 2
            expected_slice = f"u_slice_r{slice_index // 4}_c{slice_index % 4}"
            if slice_name != expected_slice or int(slice_chain) != chain % 2:
                fail(f"{shown(path)} puts chain {chain} through {slice_name} chain {slice_chain}, "
                     f"expected {expected_slice} chain {chain % 2}")
            lengths[chain] = int(head) + slice_lengths[chain % 2] + int(tail)
    if sorted(lengths) != list(range(CHAINS["top"])):
        fail(f"{shown(path)} lists chains {sorted(lengths)}, the top has exactly {CHAINS['top']}")
    return [lengths[chain] for chain in sorted(lengths)]


def liberty_files():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")))
    files = [name for name in files if "FAKE" not in name]
    if len(files) != 15:
        fail(f"expected 15 TT Liberty files of the LVT, RVT and SLVT cells, found {len(files)}")
    return files


def prepare_netlist(source, target):
    """Copy a netlist without its physical-only cells, renaming cells that share a net's name."""
    if not os.path.isfile(source):
        fail(f"missing netlist {shown(source)}")
    with open(source) as handle:
        lines = handle.readlines()

    # Collect the declared nets
    declared = set()
    for line in lines:
        match = re.match(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", line)
        if match:
            declared.add(match.group(1))

    # Drop fill, decap and tap cells, and give a clashing cell a name of its own.
    # OpenROAD can name a buffer after the net it drives, which Verilog readers reject.
    kept = []
    dropped = 0
    renamed = 0
    for line in lines:
        if PHYSICAL_CELL.match(line):
            dropped += 1
            continue
        match = re.match(r"^(\s*)(\w+)\s+(\\\S+|\w+)(\s*\()", line)
        if match and match.group(2) not in ("module", "assign") and match.group(3) in declared:
            name = match.group(3)
            new_name = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
            line = f"{match.group(1)}{match.group(2)} {new_name}{match.group(4)}{line[match.end():]}"
            renamed += 1
        kept.append(line)
    with open(target, "w") as handle:
        handle.writelines(kept)
    return dropped, renamed


def build_library(work):
    """Write the cell models from Liberty, and return the names of the sequential ones."""
    script = os.path.join(work, "cells.ys")
    library = os.path.join(work, "cells.v")
    with open(script, "w") as handle:
        for name in liberty_files():
            handle.write(f"read_liberty -ignore_miss_func {name}\n")
        # Drop the second state bit of each flop, which drives only the unused inverted state.
        # A flop then costs Icarus one process, which made the slice run 2.5 times faster.
        handle.write("opt_merge\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {library}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"), work, 600)

    with open(library) as handle:
        text = handle.read()
    sequential = set()
    for name, body in re.findall(r"^module (\w+)\((.*?)^endmodule", text, re.S | re.M):
        if "always" in body:
            sequential.add(name)
    if "SDFHx1_ASAP7_75t_L" not in sequential:
        fail("the Liberty models have no flop SDFHx1_ASAP7_75t_L")
    return library, sequential


def read_design(work, netlists, top):
    """Read the netlists against black-box cells with yosys, and return them as JSON."""
    script = os.path.join(work, "design.ys")
    design = os.path.join(work, "design.json")
    with open(script, "w") as handle:
        for name in liberty_files():
            handle.write(f"read_liberty -lib -ignore_miss_func {name}\n")
        handle.write(f"read_verilog -lib {' '.join(MACRO_MODELS)}\n")
        for name in netlists:
            handle.write(f"read_verilog {name}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write(f"write_json {design}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "design.log"), work, 600)
    with open(design) as handle:
        return json.load(handle)["modules"]


def scan_pins(cell_type, pins, sequential, child_inputs):
    """Return the input pins of a cell that matter in shift mode, each with the bits read (None for all)."""
    if CLOCK_GATE.match(cell_type):
        # With SE high the enable is a don't-care, so it is left open
        return {"CLK": None, "SE": None}
    if cell_type in sequential and {"SI", "SE", "CLK", "D"} <= set(pins):
        # With SE high D is a don't-care, so it is left open and reads as unknown
        return {"CLK": None, "SE": None, "SI": None}
    if cell_type in child_inputs:
        read = {}
        for port, index in child_inputs[cell_type]:
            read.setdefault(port, set()).add(index)
        return read
    return {pin: None for pin, direction in pins.items() if direction == "input"}


def reduce_module(name, module, roots, sequential, child_inputs, child_outputs):
    """Keep the cells in the fan-in of the given scan_out bits, and return the module text and the inputs it reads."""
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                fail(f"{name}: cell {cell_name} of {cell['type']} has pin {pin} of unknown direction")
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, pin, index)
    input_bits = {}
    for port, data in module["ports"].items():
        if data["direction"] == "input":
            for index, bit in enumerate(data["bits"]):
                input_bits[bit] = (port, index)
    if "scan_out" not in module["ports"]:
        fail(f"{name} has no scan_out port")
    scan_out = module["ports"]["scan_out"]["bits"]

    # Walk back from scan_out through the scan, clock and scan-enable pins
    kept = {}
    inputs_read = set()
    pending = [scan_out[index] for index in roots if isinstance(scan_out[index], int)]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in input_bits:
            inputs_read.add(input_bits[bit])
            continue
        if bit not in drivers:
            continue
        cell_name, pin, index = drivers[bit]
        cell = module["cells"][cell_name]
        if cell["type"] in child_outputs and (pin, index) not in child_outputs[cell["type"]]:
            fail(f"{name}: the scan path reaches {cell_name}/{pin}[{index}], outside the chains it should use")
        if cell_name in kept:
            continue
        pins = scan_pins(cell["type"], cell["port_directions"], sequential, child_inputs)
        kept[cell_name] = pins
        for pin_name, indices in pins.items():
            bits = cell["connections"].get(pin_name, [])
            pending += [item for index, item in enumerate(bits)
                        if isinstance(item, int) and (indices is None or index in indices)]

    # Write the reduced module with one wire per net bit
    def signal(bit):
        if isinstance(bit, int):
            return f"n{bit}"
        return {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}[bit]

    def port_bit(port, data, index):
        return port if len(data["bits"]) == 1 else f"{port}[{index}]"

    used = set()
    lines = [f"module {name} ({', '.join(module['ports'])});"]
    for port, data in module["ports"].items():
        if data.get("offset", 0) != 0 or data.get("upto", 0):
            fail(f"{name}: port {port} does not run [N-1:0]")
        width = len(data["bits"])
        lines.append(f"  {data['direction']} {'' if width == 1 else f'[{width - 1}:0] '}{port};")
    body = []
    for port, data in module["ports"].items():
        if data["direction"] == "input":
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, int) and bit in seen:
                    used.add(bit)
                    body.append(f"  assign n{bit} = {port_bit(port, data, index)};")
    for index in roots:
        bit = scan_out[index]
        if isinstance(bit, int):
            used.add(bit)
        body.append(f"  assign {port_bit('scan_out', module['ports']['scan_out'], index)} = {signal(bit)};")
    for cell_name, pins in kept.items():
        cell = module["cells"][cell_name]
        connections = []
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            if not bits or direction == "input" and pin not in pins:
                continue
            if direction == "output" and cell["type"] in child_outputs \
                    and not any(pin == name for name, _ in child_outputs[cell["type"]]):
                continue
            used.update(bit for bit in bits if isinstance(bit, int))
            parts = [signal(bit) for bit in reversed(bits)]
            connections.append(f".{pin}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
        body.append(f"  {cell['type']} \\{cell_name} ({', '.join(connections)});")
    lines += [f"  wire n{bit};" for bit in sorted(used)]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs_read, len(kept)


def write_reduced(path, modules, level, chains, sequential):
    """Reduce the slice, then the top around it, to the fan-in of the given chains."""
    if level == "slice":
        order = [(SLICE_MODULE, sorted(chains))]
    else:
        order = [(SLICE_MODULE, sorted({chain % 2 for chain in chains})), (TOP_MODULE, sorted(chains))]
    text = ""
    child_inputs = {}
    child_outputs = {}
    counts = []
    for name, roots in order:
        if name not in modules:
            fail(f"the netlists define no module {name}")
        module_text, inputs_read, count = reduce_module(name, modules[name], roots, sequential,
                                                        child_inputs, child_outputs)
        text += module_text
        child_inputs[name] = inputs_read
        child_outputs[name] = {("scan_out", index) for index in roots}
        ports = ", ".join(f"{port}[{index}]" if len(modules[name]["ports"][port]["bits"]) > 1 else port
                          for port, index in sorted(inputs_read))
        counts.append(f"{name} {count} of {len(modules[name]['cells'])} reading {ports}")
    with open(path, "w") as handle:
        handle.write(text)
    return ", ".join(counts)


def make_stimulus(path, chains, chain, length, margin, seed):
    """Zeros to flush, one marker, zeros, a random pattern, and zeros to shift it out."""
    generator = random.Random(seed)
    flush = length + margin
    pattern = [generator.getrandbits(1) for _ in range(length + margin)]
    bits = [0] * flush + [1] + [0] * margin + pattern + [0] * (length + margin)
    with open(path, "w") as handle:
        for value in bits:
            row = ["0"] * chains
            row[chains - 1 - chain] = str(value)
            handle.write("".join(row) + "\n")
    return bits, flush, len(bits)


def check_chain(tag, inputs, outputs, flush, expected):
    """Measure the chain from its marker, then compare every output after the flush.

    Returns whether the chain passed, its length and whether it inverts (None where unknown).
    """
    steady = outputs[flush]
    if steady not in "01":
        say(f"{tag}: output '{steady}' after {flush} cycles of flush")
        return False, None, None

    # Measure
    length = None
    for cycle in range(flush + 1, len(outputs)):
        if outputs[cycle] != steady:
            if outputs[cycle] not in "01":
                say(f"{tag}: output '{outputs[cycle]}' at cycle {cycle}, before the marker")
                return False, None, None
            length = cycle - flush
            break
    if length is None:
        say(f"{tag}: the marker never reached scan_out")
        return False, None, None
    inverted = steady == "1"
    if length != expected:
        say(f"{tag}: length {length}, the stitch report gives {expected}")
        return False, length, inverted
    if inverted != (length % 2 == 1):
        say(f"{tag}: length {length} is {'inverted' if inverted else 'not inverted'}, "
            f"but {length} SDFH stages {'invert' if length % 2 else 'do not invert'}")
        return False, length, inverted

    # Compare the whole output with the delayed input
    mismatches = []
    for cycle in range(flush, len(outputs)):
        want = str(inputs[cycle - length] ^ inverted)
        if outputs[cycle] != want:
            mismatches.append((cycle, want, outputs[cycle]))
    if mismatches:
        cycle, want, got = mismatches[0]
        say(f"{tag}: {len(mismatches)} outputs differ from the input {length} cycles earlier, "
            f"first at cycle {cycle} (expected {want}, got {got})")
        return False, length, inverted
    return True, length, inverted


def shift_chain(chain, context):
    """Reduce, compile and shift one chain, and return whether it passed, its length and its inversion."""
    try:
        return shift_one(chain, context)
    except ScanError as error:
        say(f"{context['level']} chain {chain}: {error}")
        return False, None, None


def shift_one(chain, context):
    level = context["level"]
    work = context["work"]
    tag = f"{level} chain {chain}"
    name = f"chain{chain}"

    # Reduce and compile
    reduced = os.path.join(work, f"reduced_{name}.v")
    kept = write_reduced(reduced, context["modules"], level, [chain], context["sequential"])
    image = os.path.join(work, f"{name}.vvp")
    defines = ["-DSCAN_TOP"] if level == "top" else []
    _, seconds = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + defines
                     + [context["library"], context["gate_models"]] + MACRO_MODELS + [reduced, HARNESS],
                     os.path.join(work, f"compile_{name}.log"), work, 600)
    stimulus = os.path.join(work, f"stimulus_{name}.txt")
    trace = os.path.join(work, f"trace_{name}.txt")
    inputs, flush, cycles = make_stimulus(stimulus, CHAINS[level], chain, context["lengths"][chain],
                                           context["margin"], f"{context['seed']}:{chain}")
    say(f"{tag}: kept {kept}, compiled in {seconds:.0f} s, shifting {cycles} cycles")

    # Shift
    command = ["vvp", "-n", image, f"+stimulus={stimulus}", f"+trace={trace}", f"+cycles={cycles}",
               f"+half_period={context['period'] / 2}"]
    finished = False
    try:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail("vvp is not on PATH")
    expired = threading.Event()
    timer = threading.Timer(context["timeout"], lambda: (expired.set(), process.kill()))
    timer.start()
    with open(os.path.join(work, f"run_{name}.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan shift:"):
                say(f"{tag}: {line[len('scan shift:'):].strip()}")
            if line.startswith("scan shift: simulation done"):
                finished = True
    process.wait()
    timer.cancel()
    if expired.is_set():
        say(f"{tag}: the simulation timed out after {context['timeout']} s")
        return False, None, None
    if process.returncode != 0 or not finished:
        say(f"{tag}: the simulation did not finish (exit {process.returncode})")
        return False, None, None

    # Check
    with open(trace) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != CHAINS[level] for row in rows):
        say(f"{tag}: the trace has {len(rows)} rows, expected {cycles} of {CHAINS[level]} bits")
        return False, None, None
    outputs = "".join(row[CHAINS[level] - 1 - chain] for row in rows).lower()
    return check_chain(tag, inputs, outputs, flush, context["lengths"][chain])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="netlist of the level (default: its final.v)")
    parser.add_argument("--slice-netlist", default="build/gsu_slice/final.v",
                        help="slice netlist that the top instantiates")
    parser.add_argument("--report", help="stitch report of the level (default: its reports/scan_chains.rpt)")
    parser.add_argument("--slice-report", default="build/gsu_slice/reports/scan_chains.rpt")
    parser.add_argument("--out", help="work folder (default: build/scan/LEVEL)")
    parser.add_argument("--margin", type=int, default=64, help="cycles added to the chain length in each phase")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--jobs", type=int, default=4, help="chains simulated side by side (at most 4)")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each chain's simulation in seconds")
    arguments = parser.parse_args()
    started = time.time()
    if not 1 <= arguments.jobs <= 4:
        fail("--jobs must be 1 to 4")

    level = arguments.level
    chains = CHAINS[level]
    directory = "build/gsu_slice" if level == "slice" else "build/gsu"
    netlist = os.path.join(ROOT, arguments.netlist or f"{directory}/final.v")
    report = os.path.join(ROOT, arguments.report or f"{directory}/reports/scan_chains.rpt")
    work = os.path.join(ROOT, arguments.out or f"build/scan/{level}")
    os.makedirs(work, exist_ok=True)

    # Read the stitch reports
    slice_lengths = read_slice_report(os.path.join(ROOT, arguments.slice_report) if level == "top" else report)
    lengths = slice_lengths if level == "slice" else read_top_report(report, slice_lengths)
    say(f"{level} stitch report: {len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops")

    # Copy the netlists without physical-only cells
    sources = [netlist] if level == "slice" else [netlist, os.path.join(ROOT, arguments.slice_netlist)]
    copies = []
    for source in sources:
        copy = os.path.join(work, os.path.basename(os.path.dirname(source)) + "_" + os.path.basename(source))
        dropped, renamed = prepare_netlist(source, copy)
        say(f"read {shown(source)}: dropped {dropped} fill, decap and tap cells, "
            f"renamed {renamed} cells that shared a net's name")
        copies.append(copy)

    # Build the cell models and read the netlists
    library, sequential = build_library(work)
    top = SLICE_MODULE if level == "slice" else TOP_MODULE
    modules = read_design(work, copies, top)
    for name, module in modules.items():
        if name not in (SLICE_MODULE, top) and not module.get("attributes", {}).get("blackbox"):
            fail(f"unexpected module {name} in the netlists")
    ports = modules[top]["ports"]
    for port in ("scan_in", "scan_out"):
        width = len(ports.get(port, {}).get("bits", []))
        if width != chains:
            fail(f"the {level} netlist has {width} {port} bits, expected {chains}")
    clock_gates = sorted({cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()
                          if CLOCK_GATE.match(cell["type"])})
    gate_models = os.path.join(work, "clock_gates.v")
    with open(gate_models, "w") as handle:
        for name in clock_gates:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    say(f"netlists read in {time.time() - started:.0f} s")

    # Shift each chain on its own, a few side by side, so that every simulation stays small
    context = {"level": level, "work": work, "modules": modules, "sequential": sequential, "library": library,
               "gate_models": gate_models, "lengths": lengths, "margin": arguments.margin, "seed": arguments.seed,
               "period": arguments.period, "timeout": arguments.timeout}
    say(f"shifting {chains} chains at {arguments.period:g} ns, {arguments.jobs} at a time, seed {arguments.seed}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {chain: pool.submit(shift_chain, chain, context) for chain in range(chains)}
        results = {chain: future.result() for chain, future in futures.items()}

    # Report every chain
    passed = 0
    for chain in range(chains):
        good, length, inverted = results[chain]
        measured = "unknown" if length is None else str(length)
        polarity = "" if inverted is None else (", inverting" if inverted else ", not inverting")
        say(f"{level} chain {chain} length {measured} (report {lengths[chain]}{polarity}) ... "
            f"{'pass' if good else 'FAIL'}")
        passed += good
    elapsed = time.time() - started
    if passed != chains:
        fail(f"{chains - passed} of {chains} {level} chains failed ({elapsed:.0f} s)")
    say(f"PASS, {passed} {level} chains shifted in {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
