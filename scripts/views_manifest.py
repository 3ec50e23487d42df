#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file with its size, SHA-256 and the run that made it."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run, such as r2")
    parser.add_argument("--commit", required=True, help="git describe --always --dirty of the checkout")
    parser.add_argument("--out", required=True, help="manifest.csv in the hand-off folder")
    parser.add_argument("files", nargs="+", help="files of the folder, listed by name")
    args = parser.parse_args()

    folder = Path(args.out).parent
    rows = []
    for name in args.files:
        path = Path(name)
        if path.parent.resolve() != folder.resolve():
            sys.exit(f"views_manifest: {name} is not in {folder}")
        if not path.is_file():
            sys.exit(f"views_manifest: {name} does not exist")
        rows.append([path.name, path.stat().st_size, sha256(path), args.run, args.commit])

    with open(args.out, "w", newline="") as manifest:
        writer = csv.writer(manifest)
        writer.writerow(["file", "bytes", "sha256", "run", "commit"])
        writer.writerows(sorted(rows))
    print(f"views_manifest: {len(rows)} files in {args.out}, run {args.run} at {args.commit}")


if __name__ == "__main__":
    main()
