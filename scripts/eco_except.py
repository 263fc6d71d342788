#!/usr/bin/env python3
"""Write the removed gates of the functional ECO's report into the except list of the ECO's
sign-off configuration, between its marker comments, or with --check fail if they differ."""

import argparse
import re
import sys

BEGIN = "  # removed gates, written by scripts/eco_except.py\n"
END = "  # end of removed gates\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="the stage's list of removed cells")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    names = []
    with open(arguments.removed) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                print(f"FAIL {arguments.removed} line {number} not understood: {line.rstrip()}")
                return 1
            names.append(words[0])
    text = open(arguments.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"FAIL {arguments.config} lacks the removed-gate markers")
        return 1
    head, rest = text.split(BEGIN)
    listed, tail = rest.split(END)
    block = "".join(f'  "{name}",\n' for name in sorted(names))
    if arguments.check:
        if listed != block:
            old = set(re.findall(r'"([^"]+)"', listed))
            print(f"FAIL {arguments.config} lists {len(old)} removed gates, the stage removed {len(names)}: "
                  f"{len(set(names) - old)} missing, {len(old - set(names))} not removed")
            return 1
        print(f"ECO EXCEPT PASS ({len(names)} removed gates listed)")
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(head + BEGIN + block + END + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
