#!/usr/bin/env python3
"""Patched design description"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copied design description at its own folder")
    parser.add_argument("folder", help="folder that holds the patched copy and its design.json")
    args = parser.parse_args()

    path = os.path.join(args.folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # Move every copied source under the folder
    def moved(name):
        copied = os.path.join(args.folder, name)
        if not os.path.exists(copied):
            sys.exit(f"patched_design: {name} is not in {args.folder}")
        return copied

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    # Keep the cases where the bench opens them, unless the patch changed them
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {args.folder}")


if __name__ == "__main__":
    main()
