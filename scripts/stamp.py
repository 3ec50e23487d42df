#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs has changed."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting or version that counts as an input")
    arguments = parser.parse_args()

    stamp = Path(arguments.stamp)
    line = digest(arguments.inputs, arguments.text) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stages behind it alone
    # when a file was only touched or checked out again.
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
