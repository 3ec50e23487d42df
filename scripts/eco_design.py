#!/usr/bin/env python3
"""Write a design description whose sources point into a patched copy of the tree."""

import argparse
import json
from pathlib import Path


def moved(path, root, copied):
    head = Path(path).parts[0]
    return f"{root}/{path}" if head in copied else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description in the patched copy")
    parser.add_argument("root", help="the patched copy, relative to the project's root")
    parser.add_argument("--copied", nargs="+", default=["rtl", "tb", "model"])
    arguments = parser.parse_args()

    path = Path(arguments.source)
    design = json.loads(path.read_text())
    root = arguments.root.rstrip("/")
    copied = set(arguments.copied)

    design["files"] = [moved(name, root, copied) for name in design["files"]]
    design["inc"] = [moved(name, root, copied) for name in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(name, root, copied) for name in bench["files"]]
        bench["inc"] = [moved(name, root, copied) for name in bench.get("inc", [])]
    if "model" in design:
        design["model"] = moved(design["model"], root, copied)
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
