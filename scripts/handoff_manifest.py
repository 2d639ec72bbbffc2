#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("entries", nargs="+", help="FILE=SOURCE for a copy, FILE=SOURCE,SCRIPT for a written view")
    args = parser.parse_args()

    rows = []
    failures = []
    for entry in args.entries:
        name, _, source = entry.partition("=")
        if not source:
            failures.append(f"entry {entry} names no source")
            continue
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        origin, _, script = source.partition(",")
        described = f"written by {script} from {origin}" if script else f"copied from {origin}"
        rows.append((name, os.path.getsize(path), digest(path), described))
        print(f"manifest: {name} {described}")

    listed = {row[0] for row in rows}
    for folder, _, files in os.walk(args.dir):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.dir)
            if name != "manifest.txt" and not name.startswith("logs" + os.sep) and name not in listed:
                failures.append(f"{name} lies in {args.dir} but is not listed")

    for failure in failures:
        print(f"manifest: FAIL {failure}")
    if failures:
        sys.exit(1)
    with open(os.path.join(args.dir, "manifest.txt"), "w") as handle:
        handle.write(f"{'file':<28} {'bytes':>10}  {'sha256':<64}  source\n")
        for name, size, sha, source in rows:
            handle.write(f"{name:<28} {size:>10}  {sha}  {source}\n")
    print(f"manifest: {len(rows)} files listed in {os.path.join(args.dir, 'manifest.txt')}")


if __name__ == "__main__":
    main()
