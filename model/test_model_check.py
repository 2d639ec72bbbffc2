"""Model check script self-test

Logs here are written from the reference model itself, with groups of
different slices interleaved at random, and then corrupted one way at a time.
"""

import importlib.util
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.gsu_model import (AVG, COUNT, SLICES, SUM, GsuModel,
                             config_beat, row_beat)

specification = importlib.util.spec_from_file_location(
    "model_check", os.path.join(ROOT, "scripts", "model_check.py"))
model_check = importlib.util.module_from_spec(specification)
specification.loader.exec_module(model_check)


def interleave(close, generator):
    queues = {}
    for result in close.groups:
        queues.setdefault(result.group % SLICES, []).append(result.beats)
    beats = []
    while queues:
        slice_index = generator.choice(sorted(queues))
        beats.extend(queues[slice_index].pop(0))
        if not queues[slice_index]:
            del queues[slice_index]
    beats.append(close.trailer)
    return beats


def random_value(generator):
    return generator.choice([
        generator.randint(-1000, 1000),
        generator.randint(-(1 << 127), (1 << 127) - 1),
        (1 << 127) - 1,
        -(1 << 127),
        9 * 10 ** 33,
    ])


def make_log(seed, resets=True):
    generator = random.Random(seed)
    model = GsuModel()
    lines = []
    waiting = []
    tags = [0x00005, 0x3FFFF, 0x12345]
    groups = [7, 15, 8, 0, 4095, 4087, 1000, 3]

    def emit(beats):
        for tlast, data in beats:
            lines.append(f"OUT {tlast} {data:016x}")

    for _ in range(400):
        choice = generator.random()

        # Configuration beat
        if choice < 0.12:
            beat = config_beat(generator.choice(tags), generator.choice([SUM, COUNT, AVG, 3]),
                               1 if generator.random() < 0.6 else 0, generator.randint(0, 63))

        # Reset in mid-traffic, possibly cutting a close short
        elif resets and choice < 0.15:
            beats = interleave(waiting.pop(0), generator) if waiting else []
            cut = generator.randint(0, len(beats))
            emit(beats[:cut])
            waiting = []
            lines.append("RESET")
            model.reset()

            # Let up to two beats leave before the internal reset acts
            emit(beats[cut:cut + generator.randint(0, 2)])
            continue

        # Row beat
        else:
            lanes = []
            tag = generator.choice(tags)
            for _ in range(4):
                if generator.random() < 0.8:
                    lanes.append((random_value(generator), generator.choice(groups),
                                  generator.randint(0, 3), tag if generator.random() < 0.9 else 0x2AAAA))
                else:
                    lanes.append(None)
            beat = row_beat(lanes)

        lines.append(f"IN {beat[0]:02x} {beat[1]:0160x}")
        waiting.extend(model.beat(*beat))

        # At most two beats follow a close into the ingress before its output
        while waiting and (len(waiting) > 2 or generator.random() < 0.3):
            emit(interleave(waiting.pop(0), generator))

    for close in waiting:
        emit(interleave(close, generator))
    return lines


def corrupt_value(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "OUT" and fields[1] == "0" and index + 1 < len(lines) and lines[index + 1].startswith("OUT 0"):
            data = int(lines[index + 1].split()[2], 16) ^ (1 << 40)
            return lines[:index + 1] + [f"OUT 0 {data:016x}"] + lines[index + 2:]
    raise RuntimeError("no value beat to corrupt")


def swap_same_slice(lines):
    model = GsuModel()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "IN":
            closes = model.beat(int(fields[1], 16), int(fields[2], 16))
            for close in closes:
                by_slice = {}
                for result in close.groups:
                    by_slice.setdefault(result.group % SLICES, []).append(result)
                for results in by_slice.values():
                    if len(results) >= 2:
                        first, second = results[0].beats, results[1].beats
                        wanted = [f"OUT {t} {d:016x}" for t, d in first + second]
                        for start in range(index, len(lines) - len(wanted) + 1):
                            if lines[start:start + len(wanted)] == wanted:
                                swapped = [f"OUT {t} {d:016x}" for t, d in second + first]
                                return lines[:start] + swapped + lines[start + len(wanted):]
        elif fields[0] == "RESET":
            model.reset()
    raise RuntimeError("no slice with two adjacent groups")


def drop_trailer(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("OUT 1"))
    return lines[:index] + lines[index + 1:]


def bad_hex(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("IN "))
    return lines[:index] + [lines[index][:-1] + "x"] + lines[index + 1:]


def extra_beat(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("OUT 1"))
    return lines[:index + 1] + ["OUT 0 0000000000000007"] + lines[index + 1:]


def no_output(lines):
    return [line for line in lines if not line.startswith("OUT")]


def main():
    passed = 0
    failed = 0

    def expect(name, lines, verdict):
        nonlocal passed, failed
        ok, checker = model_check.check(lines, report=lambda message: None)
        if ok == verdict and (not verdict or checker.compared > 0):
            passed += 1
            print(f"PASS {name}: checker says {'PASS' if ok else 'FAIL'}, {checker.compared} closes compared")
        else:
            failed += 1
            print(f"FAIL {name}: checker says {'PASS' if ok else 'FAIL'}")

    # Clean logs pass
    clean = make_log(11, resets=False)
    expect("clean log", clean, True)
    for seed in (24, 25, 26, 28):
        expect(f"clean log with resets, seed {seed}", make_log(seed), True)

    # Corrupted logs fail
    expect("one value bit flipped", corrupt_value(clean), False)
    expect("two groups of one slice swapped", swap_same_slice(clean), False)
    expect("trailer missing", drop_trailer(clean), False)
    expect("unparsable input line", bad_hex(clean), False)
    expect("extra output beat", extra_beat(clean), False)
    expect("no output at all", no_output(clean), False)
    expect("empty log", [], False)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
