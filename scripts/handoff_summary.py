#!/usr/bin/env python3
"""Sign-off verdicts, the project's own checks and the commit, for the hand-off folder."""

import argparse
import collections
import datetime
import hashlib
import json
import pathlib
import re
import struct
import subprocess
import sys

PASS_LINE = re.compile(r"^[A-Z][A-Z ]* PASS( \(.*\))?$")


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True)
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_level(root, signoff, level):
    """Verdict of one level, and the inputs that changed since that run."""
    report_path = signoff / level / "report.json"
    report = json.loads(report_path.read_text())
    verdict = report["verdict"]
    changed = []
    for name, digest in report["inputs"].items():
        path = root / name
        if not path.is_file():
            changed.append(f"{name} (missing)")
        elif sha256(path) != digest:
            changed.append(name)
    figures = report.get("figures", {})
    return report_path, verdict, changed, figures, report.get("not_run", [])


def gds_references(path):
    """Structures referenced in a GDS file that it does not define, with their counts."""
    defined = set()
    referenced = collections.Counter()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if record == 0x06:
                defined.add(name)
            else:
                referenced[name] += 1
        position += length
    return len(defined), {name: count for name, count in referenced.items() if name not in defined}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--config", action="append", default=[],
                        help="a further sign-off configuration of these levels, such as another speed grade")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    failures = []

    head, changed = commit(root)
    print(f"commit {head}{'-dirty' if changed else ''}")
    if changed:
        print(f"  {len(changed)} tracked files differ from the commit: {', '.join(changed[:10])}"
              f"{' ...' if len(changed) > 10 else ''}")
    print(f"written {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}")
    print()

    print("Sign-off (last whole run of each configuration)")
    for level in args.level + args.config:
        try:
            report_path, verdict, stale, figures, not_run = signoff_level(root, pathlib.Path(args.signoff), level)
        except (OSError, KeyError, ValueError) as error:
            print(f"  {level}: no verdict ({error})")
            failures.append(f"{level} sign-off report")
            continue
        print(f"  {level}: {verdict}, {report_path} of {stamp(report_path)}")
        for name in ("setup_slack_ns", "hold_slack_ns"):
            if name in figures:
                print(f"    {name} {figures[name]}")
        if not_run:
            print(f"    not run: {', '.join(not_run)}")
            failures.append(f"{level} sign-off left checks out")
        if verdict != "PASS":
            failures.append(f"{level} sign-off {verdict}")
        if stale:
            print(f"    the verdict does not cover the working tree, whose inputs changed since that run: {', '.join(stale)}")
            failures.append(f"{level} sign-off inputs changed")
        else:
            print("    every input it hashed is unchanged")
    print()

    # Only the last line of each report counts; the detail files of the
    # flat timing have none of their own.
    print("Project checks (last line of each report in build/checks)")
    reports = sorted(path for path in pathlib.Path(args.checks).glob("*.txt") if not path.name.endswith("_paths.txt"))
    if not reports:
        print("  none found")
        failures.append("no check reports")
    for path in reports:
        lines = path.read_text().rstrip("\n").splitlines()
        last = lines[-1] if lines else ""
        print(f"  {path.name:34s} {stamp(path)}  {last}")
        if not PASS_LINE.match(last):
            failures.append(f"check {path.name}")
    print()

    print("Layout references")
    for level in args.level:
        gds = pathlib.Path(args.handoff) / f"{level}.gds"
        try:
            count, undefined = gds_references(gds)
        except OSError as error:
            print(f"  {gds}: {error}")
            failures.append(f"{level}.gds")
            continue
        if undefined:
            names = ", ".join(f"{name} ({number} references)" for name, number in sorted(undefined.items()))
            print(f"  {gds.name}: {count} structures; referenced but not defined: {names}")
        else:
            print(f"  {gds.name}: {count} structures, every reference defined")
    print()

    if failures:
        print(f"HANDOFF SUMMARY FAIL ({'; '.join(failures)})")
        return 1
    print(f"HANDOFF SUMMARY PASS ({len(args.level) + len(args.config)} configurations signed off, {len(reports)} check reports)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
