#!/usr/bin/env python3
"""Stage stamp"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    # hash the input files by content
    digest = hashlib.sha256()
    lines = []
    for name in args.files:
        if not os.path.isfile(name):
            sys.exit(f"stamp: input file {name} is missing")
        with open(name, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"file {name} {content}")

    # hash the settings by value
    for name in args.settings:
        if name not in os.environ:
            sys.exit(f"stamp: setting {name} is not set")
        lines.append(f"setting {name}={os.environ[name]}")

    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    text += f"digest {digest.hexdigest()}\n"

    # rewrite only on change
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old == text:
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
