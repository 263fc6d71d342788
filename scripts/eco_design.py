#!/usr/bin/env python3
"""Write the patched copy's design description with paths from the project's root, so that the
sign-off reads the copy's RTL, bench, cases and model."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    prefix = arguments.copy.rstrip("/") + "/"

    with open(prefix + "design.json") as handle:
        design = json.load(handle)

    def moved(path):
        return prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench runs from the root and finds the cases by this argument
    bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases/" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    for macro in design["macros"]:
        if macro.get("model"):
            macro["model"] = moved(macro["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
