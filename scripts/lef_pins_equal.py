#!/usr/bin/env python3
"""Compare the pins of two abstracts of one macro: names in order, direction, use and every
shape, and the macro's size. Obstructions may differ."""

import argparse
import sys

from lef_reader import LefError, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()
    try:
        macros = [read_lef(path).get(arguments.macro) for path in (arguments.before, arguments.after)]
    except LefError as error:
        print(f"FAIL {error}")
        print("LEF PINS FAIL")
        return 1
    problems = []
    if None in macros:
        problems.append(f"macro {arguments.macro} missing from one file")
    else:
        before, after = macros
        if before["size"] != after["size"] or before["origin"] != after["origin"]:
            problems.append(f"size {before['size']} became {after['size']}")
        names = [pin["name"] for pin in before["pins"]]
        if names != [pin["name"] for pin in after["pins"]]:
            problems.append("pin names or their order differ")
        else:
            for old, new in zip(before["pins"], after["pins"]):
                for field in ("direction", "use", "shapes"):
                    if old[field] != new[field]:
                        problems.append(f"pin {old['name']}: {field} differs")
        print(f"{arguments.macro}: {len(names)} pins, "
              f"{sum(len(pin['shapes']) for pin in before['pins'])} shapes compared")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"LEF PINS FAIL ({len(problems)} differences)")
        return 1
    print("LEF PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
