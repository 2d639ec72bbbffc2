#!/usr/bin/env python3
"""Hand-off SDC timing against sign-off"""

import argparse
import functools
import hashlib
import json
import os
import sys


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: unparsed number '{text}' in line '{line}'") from None


@functools.lru_cache(maxsize=None)
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def bare_figures(folder, session):
    """The figures that check_sdc.tcl wrote, every line of them"""
    path = os.path.join(folder, "check.txt")
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end line")
    figures = {"references": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[:1] == ["session"] and len(words) == 4:
            if words[1:] != list(session):
                raise Failure(f"{path} is for {' '.join(words[1:])}, not {' '.join(session)}")
            figures["session"] = True
        elif words[:1] == ["worst"] and len(words) == 3 and words[1] in ("max", "min"):
            figures[words[1]] = number(words[2], path, line)
        elif words[:1] == ["ports"] and len(words) == 3 and words[1] in ("max", "min"):
            figures["ports " + words[1]] = number(words[2], path, line)
        elif words[:1] == ["reference"] and len(words) == 3:
            figures["references"][words[1]] = number(words[2], path, line)
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    for key in ("session", "max", "min", "ports max", "ports min"):
        if key not in figures:
            raise Failure(f"{path} has no {key} line")
    return figures


def signoff_figures(folder, mode, corner):
    """Worst slacks and reference pins from sign-off's facts of one mode and corner"""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    lines = read_lines(path)
    if not lines or lines[-1].split("\t")[0] != "end":
        raise Failure(f"{path} does not end with its end line, so its session did not finish")
    figures = {"references": {}}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Failure(f"{path}: unparsed line '{line}'")
            if fields[1] in figures:
                raise Failure(f"{path} has two worst {fields[1]} lines")
            figures[fields[1]] = number(fields[2], path, line)
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise Failure(f"{path}: unparsed line '{line}'")
            figures["references"][fields[2]] = number(fields[3], path, line)
        elif fields[0] == "slack":
            # slack, side, role, endpoint is a port, ns, endpoint, startpoint
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Failure(f"{path}: unparsed line '{line}'")
            slack = number(fields[4], path, line)
            key = "least " + fields[1]
            figures[key] = min(slack, figures.get(key, slack))
            if fields[3] == "1" or "/" not in fields[6]:
                key = "ports " + fields[1]
                figures[key] = min(slack, figures.get(key, slack))
    for key in ("max", "min"):
        if key not in figures:
            raise Failure(f"{path} has no worst {key} line")
    for key in ("ports max", "ports min"):
        if key not in figures:
            raise Failure(f"{path} has no slack line of a path that starts or ends at a port ({key})")
    return figures


def check_report(folder, mode, corner, figures, sources):
    """Sign-off's verdict file must agree with its facts and name the sources given"""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path, encoding="utf-8") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}") from None
    for side, key in (("max", "setup"), ("min", "hold")):
        name = f"{key}_slack_{mode}_{corner}_ns"
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {name}")
        # The worst line and the least endpoint slack can part by a few fs (run 27: 6.292492 and 6.292487 ns)
        known = [figures[side], figures.get("least " + side, figures[side])]
        if min(abs(value - fact) for fact in known) > 1e-6:
            raise Failure(f"{path} gives {name} {value}, its timing facts {known[0]} (worst) and {known[1]} (least endpoint slack)")
    inputs = {os.path.realpath(name): sha for name, sha in report.get("inputs", {}).items()}
    for source in sources:
        real = os.path.realpath(source)
        if real not in inputs:
            raise Failure(f"{path} lists no input {source}, so sign-off did not read it")
        if inputs[real] != digest(source):
            raise Failure(f"{source} has changed since the sign-off in {folder}")


def command_runs(lines):
    """Consecutive lines of one command, with their first line number"""
    runs = []
    for index, line in enumerate(lines):
        command = line.split(" ", 1)[0]
        if runs and runs[-1][0] == command:
            runs[-1][2].append(line)
        else:
            runs.append((command, index + 1, [line]))
    return runs


def compare_constraints(bare, signoff):
    """The constraints as each timer holds them, line for line

    write_sdc lists the derates of library cells in the order in which the timer happens to
    hold the cells, and in run 27 the two SRAM derates came out swapped. Lines within a run of
    one command may therefore stand in another order; every other difference fails.
    """
    left = [line for line in read_lines(bare) if not line.startswith("#")]
    right = [line for line in read_lines(signoff) if not line.startswith("#")]
    moved = 0
    for index, (mine, theirs) in enumerate(zip(left, right)):
        if mine != theirs:
            moved += 1
    if not moved and len(left) == len(right):
        return len(right), 0
    left_runs = command_runs(left)
    right_runs = command_runs(right)
    for (command, start, mine), (other, _, theirs) in zip(left_runs, right_runs):
        if command != other or sorted(mine) != sorted(theirs):
            only_mine = [line for line in mine if line not in theirs] or ["(none)"]
            only_theirs = [line for line in theirs if line not in mine] or ["(none)"]
            raise Failure(f"{bare} differs from {signoff} in the run of {command} from line {start} of {len(right)}: "
                          f"'{only_mine[0]}' against '{only_theirs[0]}'")
    if len(left) != len(right) or len(left_runs) != len(right_runs):
        raise Failure(f"{bare} holds {len(left)} lines, {signoff} {len(right)}")
    return len(right), moved


def compare_spef(handoff, signoff):
    """Equal apart from the date line, or the first line where they part"""
    if not os.path.isfile(handoff) or not os.path.isfile(signoff):
        raise Failure(f"missing {handoff if not os.path.isfile(handoff) else signoff}")
    with open(handoff, "rb") as mine, open(signoff, "rb") as theirs:
        count = 0
        for left, right in zip(mine, theirs):
            count += 1
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return f"differs at line {count}"
        if mine.read(1) or theirs.read(1):
            return f"differs in length after line {count}"
    return f"equal apart from the *DATE line ({count} lines)"


def ps(value):
    return f"{value * 1000:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", default=[], required=True,
                        help="DESIGN:MODE:CORNER:FOLDER, the folder of one check_sdc.tcl session")
    parser.add_argument("--signoff", action="append", default=[], required=True, help="DESIGN=FOLDER of its sign-off run")
    parser.add_argument("--spef", action="append", default=[], help="DESIGN=FILE, the hand-off SPEF")
    parser.add_argument("--source", action="append", default=[], help="DESIGN=FILE that sign-off must have read as it is now")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    def pairs(entries):
        found = {}
        for entry in entries:
            name, _, value = entry.partition("=")
            if not value:
                sys.exit(f"handoff check: FAIL, '{entry}' is not DESIGN=FILE")
            found.setdefault(name, []).append(value)
        return found

    signoff = {name: values[0] for name, values in pairs(args.signoff).items()}
    sources = pairs(args.source)
    spefs = pairs(args.spef)
    tolerance = args.tolerance_ps / 1000
    failures = []
    checked = 0

    for entry in args.session:
        parts = entry.split(":")
        if len(parts) != 4:
            failures.append(f"'{entry}' is not DESIGN:MODE:CORNER:FOLDER")
            continue
        design, mode, corner, folder = parts
        label = f"{design} {mode} {corner}"
        try:
            if design not in signoff:
                raise Failure(f"no sign-off folder given for {design}")
            bare = bare_figures(folder, (design, mode, corner))
            theirs = signoff_figures(signoff[design], mode, corner)
            check_report(signoff[design], mode, corner, theirs, sources.get(design, []))
            try:
                lines, moved = compare_constraints(os.path.join(folder, "effective.sdc"),
                                                   os.path.join(signoff[design], "timing", mode, corner, "effective.sdc"))
                order = f", {moved} in another order within their command's run" if moved else ""
                print(f"handoff check: {label} constraints equal sign-off's as read back ({lines} lines{order})")
            except Failure as failure:
                print(f"handoff check: {label} constraints differ from sign-off's")
                failures.append(f"{label}: {failure}")
            for side, key in (("max", "setup"), ("min", "hold"), ("ports max", "port path setup"), ("ports min", "port path hold")):
                apart = bare[side] - theirs[side]
                verdict = "ok" if abs(apart) <= tolerance else "OVER"
                print(f"handoff check: {label} {key} {ps(bare[side])} ps, sign-off {ps(theirs[side])} ps, "
                      f"difference {ps(apart)} ps {verdict}")
                if verdict != "ok":
                    failures.append(f"{label} {key} differs from sign-off by {ps(apart)} ps")
            if set(bare["references"]) != set(theirs["references"]):
                raise Failure(f"port delays count from {sorted(bare['references'])}, sign-off's from {sorted(theirs['references'])}")
            for pin, arrival in bare["references"].items():
                apart = arrival - theirs["references"][pin]
                verdict = "ok" if abs(apart) <= tolerance else "OVER"
                print(f"handoff check: {label} clock at {pin} {arrival * 1000:.3f} ps, sign-off "
                      f"{theirs['references'][pin] * 1000:.3f} ps {verdict}")
                if verdict != "ok":
                    failures.append(f"{label} clock arrival at {pin} differs from sign-off by {ps(apart)} ps")
            if not any(failure.startswith(label) for failure in failures):
                checked += 1
        except Failure as failure:
            failures.append(f"{label}: {failure}")

    corners = {}
    for entry in args.session:
        parts = entry.split(":")
        if len(parts) == 4:
            corners.setdefault(parts[0], []).append(parts[2])
    for design, files in spefs.items():
        for corner in sorted(set(corners.get(design, []))):
            try:
                theirs = os.path.join(signoff[design], "parasitics", f"{corner}.spef")
                print(f"handoff check: {files[0]} against sign-off's {corner} extraction: {compare_spef(files[0], theirs)}")
            except (Failure, KeyError) as failure:
                failures.append(f"{design} SPEF: {failure}")

    for failure in failures:
        print(f"handoff check: FAIL {failure}")
    if failures or not checked:
        print(f"handoff check: FAIL, {checked} of {len(args.session)} sessions agree with sign-off")
        sys.exit(1)
    print(f"handoff check: PASS, all {checked} sessions within {args.tolerance_ps:g} ps of sign-off")


if __name__ == "__main__":
    main()
