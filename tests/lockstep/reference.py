#!/usr/bin/env python3
"""Writes the RTL of an earlier release with every module renamed, to simulate beside the current RTL."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        reason = message[-1] if message else "no output"
        sys.exit(f"LOCKSTEP FAIL: git show {commit}:{path} failed ({reason}). The reference release "
                 "must be in this clone's history, so fetch it (git fetch --unshallow) and run again.")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--design", required=True, help="design description, read at that commit")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(show(args.commit, args.design))
    sources = {path: show(args.commit, path) for path in design["files"]}

    # Modules defined by the release's own files
    modules = set()
    for path, text in sources.items():
        defined = MODULE.findall(text)
        if not defined:
            sys.exit(f"LOCKSTEP FAIL: {args.commit}:{path} defines no module")
        modules.update(defined)
    if design["top"] not in modules:
        sys.exit(f"LOCKSTEP FAIL: top {design['top']} is not defined at {args.commit}")

    # Whole identifiers only, so that cell models and longer names stay as they are
    pattern = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(sorted(modules, key=len, reverse=True)) + r")(?![A-Za-z0-9_$])")

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.sv"):
        stale.unlink()
    written = []
    for path, text in sources.items():
        target = args.out / Path(path).name
        target.write_text(pattern.sub(lambda match: match.group(1) + args.suffix, text))
        written.append(str(target))

    (args.out / "files.txt").write_text("\n".join(written) + "\n")
    renamed = ", ".join(f"{name} -> {name}{args.suffix}" for name in sorted(modules))
    print(f"reference {args.commit}: {len(written)} files, {len(modules)} modules ({renamed})")


if __name__ == "__main__":
    main()
