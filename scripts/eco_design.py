#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy.

The copy under the build folder holds the patched RTL, model, testbench and vector
files; every path that names one of them is moved into the copy, and each bench run
reads its vector files from the copy's tests/cases/ through +cases. Paths outside
those folders (the plan, the macro models) stay as they are.
"""
import argparse
import json
import sys

COPIED = ("rtl/", "model/", "tb/", "tests/cases")


def moved(path, root):
    return f"{root}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the main tree's design description")
    parser.add_argument("--root", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    root = args.root.rstrip("/")
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={root}/tests/cases" for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"], root)
    for path in design["files"] + bench["files"]:
        if not path.startswith(root) and path.startswith(COPIED):
            sys.exit(f"eco_design: {path} was not moved")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
