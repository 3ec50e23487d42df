#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import sys
from datetime import datetime, timezone
from pathlib import Path

# A stage's stamp is dated back to this when the stage was built from it, so
# that every output the stage wrote stands newer than its stamp.
BUILT_DATE = datetime(2000, 1, 1, tzinfo=timezone.utc).timestamp()


def digest(files, texts, missing_allowed=False):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            if not missing_allowed:
                sys.exit(f"stamp: input {name} does not exist")
            total.update(b"missing\0" + name.encode() + b"\0")
            continue
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


# Several make runs of the sign-off can read the same stamps at once, so a
# stamp is replaced whole, never written in place.
def replace(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(f".{path.name}.{os.getpid()}")
    partial.write_text(text)
    os.replace(partial, path)


def first_line(path):
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    return lines[0] if lines else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting or version that counts as an input")
    parser.add_argument("--stage", action="store_true",
                        help="date the stamp by the record of the stage's last build (STAMP.done)")
    parser.add_argument("--done", action="store_true",
                        help="record that the stage has just been built from STAMP")
    arguments = parser.parse_args()

    stamp = Path(arguments.stamp)
    record = stamp.with_name(stamp.name + ".done")

    # The record carries the time of the build, so that the stamps after it
    # change whenever the stage is built again, even from the same inputs.
    if arguments.done:
        built = datetime.now(timezone.utc).isoformat(timespec="microseconds")
        replace(record, f"{first_line(stamp)}\nbuilt {built}\n")
        return

    # Make stops on a missing committed input, so a missing input of a stage is
    # the record of a stage before it that a dry run did not build.
    line = digest(arguments.inputs, arguments.text, missing_allowed=arguments.stage) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stages behind it alone
    # when a file was only touched or checked out again.
    if not stamp.is_file() or stamp.read_text() != line:
        replace(stamp, line)
    if not arguments.stage:
        return

    # A stage's stamp is dated by its record instead, because the dates in a
    # copied build folder say nothing about which file came first.
    if first_line(record) == line.strip():
        os.utime(stamp, (BUILT_DATE, BUILT_DATE))
        return
    os.utime(stamp)
    reason = "not built yet" if not record.is_file() else "inputs changed since its last build"
    print(f"{stamp}: {reason}")


if __name__ == "__main__":
    main()
