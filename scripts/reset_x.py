#!/usr/bin/env python3
"""Run tb/reset_x_tb.sv in the four-state simulator and fail if a control output of gce_top is
unknown after reset."""

import argparse
import os
import re
import subprocess
import sys

from design_sources import cell_models, rtl_files

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CONTROL_OUTPUTS = 13

OUTPUT = re.compile(r"^RESETX output (\w+) unknown (\d+) last (-?\d+)$")
START = re.compile(r"^RESETX start unknown data ([01]) control ([01])$")
READ = re.compile(r"^RESETX read accepted ([01]) answered ([01])$")
END = re.compile(r"^RESETX end edges (\d+)$")


def write_file_list(build):
    models = cell_models()
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "files.f"), "w") as handle:
        for path in rtl_files():
            handle.write(path + "\n")
        for model in models:
            handle.write(f"-v {model}\n")
        handle.write("tb/reset_x_tb.sv\n")


def run(build, threads):
    write_file_list(build)
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", "reset-x-sim",
               f"RESET_X_DIR={build}", f"SIM_THREADS={threads}"]
    ran = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=600)
    log = os.path.join(build, "reset_x.log")
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise RuntimeError(f"simulation ended with code {ran.returncode}, see {log}")
    return ran.stdout


def check(report):
    problems = []
    outputs = {}
    start = read = end = None
    for number, line in enumerate(report.splitlines(), 1):
        line = line.strip()
        if not line.startswith("RESETX"):
            continue
        if match := OUTPUT.match(line):
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := START.match(line):
            start = tuple(int(value) for value in match.groups())
        elif match := READ.match(line):
            read = tuple(int(value) for value in match.groups())
        elif match := END.match(line):
            end = int(match.group(1))
        else:
            problems.append(f"line {number} not understood: {line}")

    if end is None:
        return problems + ["report has no end line"]
    if start is None or start != (1, 1):
        problems.append("outputs were not unknown before reset, so the run was not four-state")
    if read is None or read != (1, 1):
        problems.append("the register read after reset was not accepted and answered")
    if len(outputs) != CONTROL_OUTPUTS:
        problems.append(f"{len(outputs)} control outputs reported, {CONTROL_OUTPUTS} expected")
    for name, (unknown, last) in sorted(outputs.items()):
        if unknown:
            problems.append(f"{name} unknown at {unknown} of {end} edges after reset, last at edge {last}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb/reset_x")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", help="check a saved report instead of running")
    args = parser.parse_args()

    os.chdir(REPOSITORY)
    try:
        if args.log:
            with open(args.log) as handle:
                report = handle.read()
        else:
            report = run(args.build, args.threads)
        problems = check(report)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        problems = [str(error)]

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"RESET X FAIL ({len(problems)} problems)")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
