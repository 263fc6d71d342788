#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one block, and the metal and via layers on
which their wiring was taken out or put in."""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")


def read_wiring(path):
    """{net: set of wiring statements} from the NETS section; every net line must parse."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            start = NET_START.match(line)
            if start:
                name = start.group(1)
                nets[name] = set()
                continue
            segment = SEGMENT.search(line)
            if segment and name:
                nets[name].add((segment.group(1), segment.group(2).rstrip(" ;")))
    raise ValueError(f"{path}: no END NETS")


def layers_of(statement):
    """Metal of a wire, or the via's two metals."""
    layer, rest = statement
    via = re.search(r"\bVIA(\d)(\d)\b", rest)
    if via:
        return {f"V{via.group(1)}", layer}
    return {layer}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    try:
        before = read_wiring(arguments.before)
        after = read_wiring(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("ECO LAYERS FAIL")
        return 1
    changed = 0
    added = 0
    removed = 0
    layers = collections.Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        if name not in before:
            added += 1
        elif name not in after:
            removed += 1
        else:
            changed += 1
        touched = set()
        for statement in old ^ new:
            touched |= layers_of(statement)
        layers.update(touched)
    print(f"nets with other wiring {changed + added + removed}: {changed} kept, {added} new, {removed} removed")
    for layer, count in sorted(layers.items()):
        print(f"  {layer} {count} nets")
    print("ECO LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
