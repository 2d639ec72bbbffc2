#!/usr/bin/env python3
"""Top bench log against the reference model"""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.gsu_model import GsuModel, legal_order


class Mismatch(Exception):
    pass


def parse_hex(text, digits, line_number):
    if len(text) != digits:
        raise Mismatch(f"line {line_number}: expected {digits} hex digits, got '{text}'")
    try:
        return int(text, 16)
    except ValueError:
        raise Mismatch(f"line {line_number}: not a hex number: '{text}'") from None


def parse(lines):
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in ("IN", "OUT", "RESET"):
            continue
        if fields[0] == "RESET":
            if len(fields) != 1:
                raise Mismatch(f"line {line_number}: cannot parse '{line.strip()}'")
            yield line_number, "RESET", None
            continue
        if len(fields) != 3:
            raise Mismatch(f"line {line_number}: cannot parse '{line.strip()}'")
        if fields[0] == "IN":
            tuser = parse_hex(fields[1], 2, line_number)
            tdata = parse_hex(fields[2], 160, line_number)
            yield line_number, "IN", (tuser, tdata)
        else:
            if fields[1] not in ("0", "1"):
                raise Mismatch(f"line {line_number}: tlast is '{fields[1]}'")
            tdata = parse_hex(fields[2], 16, line_number)
            yield line_number, "OUT", (int(fields[1]), tdata)


class Checker:
    def __init__(self, report):
        self.report = report
        self.model = GsuModel()
        self.pending = deque()
        self.current = []
        self.cut_off = None
        self.compared = 0
        self.partial = 0
        self.discarded = 0
        self.inputs = 0
        self.outputs = 0

    def compare(self, close, beats, line_number, complete):
        ok, reason = legal_order(close, beats, complete)
        if not ok:
            raise Mismatch(f"line {line_number}: close with tag 0x{close.tag:05x}: {reason}")

    def finish_cut_off(self, line_number):
        close, beats = self.cut_off
        self.cut_off = None
        complete = bool(beats) and beats[-1][0] == 1
        self.compare(close, beats, line_number, complete)
        if complete:
            self.compared += 1
            self.report(f"close {self.compared + self.partial}: tag 0x{close.tag:05x}, "
                        f"{len(close.groups)} groups, completed across reset, ok")
        else:
            self.partial += 1
            self.report(f"close {self.compared + self.partial}: tag 0x{close.tag:05x}, "
                        f"cut off by reset after {len(beats)} beats, prefix ok")

    def input_beat(self, line_number, beat):
        self.inputs += 1
        closes = self.model.beat(*beat)
        if closes and self.cut_off is not None:
            self.finish_cut_off(line_number)
        self.pending.extend(closes)

    def output_beat(self, line_number, beat):
        self.outputs += 1

        # Beats that leave in the cycles before the internal reset acts
        if self.cut_off is not None:
            self.cut_off[1].append(beat)
            if beat[0] == 1:
                self.finish_cut_off(line_number)
            return

        if not self.pending:
            raise Mismatch(f"line {line_number}: output beat {beat[1]:016x} with no close pending")
        close = self.pending[0]
        self.current.append(beat)
        if beat[0] == 0:
            self.compare(close, self.current, line_number, complete=False)
            return
        self.compare(close, self.current, line_number, complete=True)
        self.pending.popleft()
        self.current = []
        self.compared += 1
        self.report(f"close {self.compared + self.partial}: tag 0x{close.tag:05x}, "
                    f"{len(close.groups)} groups, {len(close.beats())} beats, ok")

    def reset(self, line_number):
        if self.cut_off is not None:
            self.finish_cut_off(line_number)
        if self.pending:
            self.cut_off = (self.pending.popleft(), self.current)
            self.discarded += len(self.pending)
        self.pending = deque()
        self.current = []
        self.model.reset()
        self.report(f"reset at line {line_number}")

    def end(self, line_number):
        if self.cut_off is not None:
            self.finish_cut_off(line_number)
        if self.current or self.pending:
            raise Mismatch(f"end of log: {len(self.pending)} closes still expected, "
                           f"{len(self.current)} beats of an unfinished close")
        if self.inputs == 0 or self.compared == 0:
            raise Mismatch(f"end of log: {self.inputs} input beats, {self.compared} closes compared")


def check(lines, report=print):
    checker = Checker(report)
    line_number = 0
    try:
        for line_number, kind, beat in parse(lines):
            if kind == "IN":
                checker.input_beat(line_number, beat)
            elif kind == "OUT":
                checker.output_beat(line_number, beat)
            else:
                checker.reset(line_number)
        checker.end(line_number)
    except Mismatch as miss:
        report(f"miss: {miss}")
        return False, checker
    return True, checker


def main():
    parser = argparse.ArgumentParser(description="Compare a top bench log with the reference model.")
    parser.add_argument("log", help="log of a top bench run with +print_beats")
    arguments = parser.parse_args()

    # Read the log
    try:
        with open(arguments.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"model_check: {error}")
        print("model_check: FAIL")
        return 1
    print(f"model_check: {arguments.log}, {len(lines)} lines")

    # Replay and compare
    ok, checker = check(lines)
    print(f"model_check: {checker.inputs} input beats, {checker.outputs} output beats, "
          f"{checker.compared} closes compared, {checker.partial} cut off by reset, "
          f"{checker.discarded} discarded by reset")
    print(f"model_check: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
