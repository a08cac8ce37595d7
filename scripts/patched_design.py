#!/usr/bin/env python3
import argparse
import json
import os
import sys


def moved(path, prefix):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return prefix + "/" + path
    return path


def main():
    parser = argparse.ArgumentParser(description="point design.json of a patched copy at its own RTL and testbench")
    parser.add_argument("tree", help="the copy as it is built, holding design.json, rtl/ and tb/")
    parser.add_argument("prefix", help="where the copy will stand, from the project root")
    args = parser.parse_args()

    path = os.path.join(args.tree, "design.json")
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)

    design["files"] = [moved(name, args.prefix) for name in design["files"]]
    design["inc"] = [moved(name, args.prefix) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name, args.prefix) for name in bench["files"]]
    bench["inc"] = [moved(name, args.prefix) for name in bench["inc"]]

    # every named file must be in the copy, or in the checkout for the rest
    missing = []
    for name in design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]:
        if name.startswith(args.prefix + "/"):
            local = os.path.join(args.tree, name[len(args.prefix) + 1:])
        else:
            local = name
        if not os.path.exists(local):
            missing.append(name)
    if missing:
        sys.exit(f"patched_design: {path} names missing files: {' '.join(missing)}")

    with open(path, "w", encoding="utf-8") as handle:
        json.dump(design, handle, indent=2, ensure_ascii=False)
        handle.write("\n")


if __name__ == "__main__":
    main()
