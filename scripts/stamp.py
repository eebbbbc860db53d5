#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

Usage: stamp.py STAMP [--text STRING]... FILE...
Make rules depend on the stamp, so a stage reruns when what it reads changes,
whatever the files' dates are."""
import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text STRING]... FILE...")
    stamp = argv[1]
    digest = hashlib.sha256()
    args = argv[2:]
    index = 0
    while index < len(args):
        if args[index] == "--text":
            digest.update(b"text\0" + args[index + 1].encode() + b"\0")
            index += 2
            continue
        path = args[index]
        index += 1
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read() + b"\0")
    value = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main(sys.argv)
