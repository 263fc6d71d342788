#!/usr/bin/env python3
"""Run tb/saturated_count_tb.sv: SATURATED of the register file counted to 2^32 - 1 and past it."""

import argparse
import os
import subprocess
import sys
import time

from design_sources import harness_command

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "saturated_count_tb"
SOURCES = ["rtl/gce_pkg.sv", "rtl/gce_regfile.sv", f"tb/{TOP}.sv", "tb/saturated_count_main.cpp"]
# the steps that the bench must report, in order
STEPS = ["SATURATED after reset", "SATURATED after 2^32 - 2 pulses", "ERROR after 2^32 - 2 pulses",
         "SATURATED after 2^32 - 1 pulses", "SATURATED after 2^32 + 2 pulses", "write of 0 to SATURATED",
         "clear of ERROR[1]", "SATURATED after the writes", "ERROR after the clear",
         "SATURATED after the core reset"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/saturated_limit", help="simulator build folder and log")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds the run may take")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=FILE",
                        help="simulate FILE in place of the source SOURCE, for example a changed register file")
    args = parser.parse_args()
    replacements = dict(entry.split("=", 1) for entry in args.replace)

    os.chdir(REPOSITORY)
    started = time.time()
    problems = []
    objects = os.path.join(args.work, "obj")
    os.makedirs(objects, exist_ok=True)
    for original, replacement in replacements.items():
        if original not in SOURCES:
            problems.append(f"{original} is not a source of {TOP}")
        print(f"simulating {replacement} in place of {original}")
    text = ""
    if not problems:
        command = harness_command(TOP, objects, args.jobs, [replacements.get(path, path) for path in SOURCES])
        built = subprocess.run(command, capture_output=True, text=True, timeout=900)
        with open(os.path.join(args.work, "build.log"), "w") as handle:
            handle.write(built.stdout + built.stderr)
        if built.returncode != 0:
            problems.append(f"build failed, see {args.work}/build.log")
        else:
            print(f"built in {time.time() - started:.0f} s")
            try:
                run = subprocess.run([os.path.join(objects, TOP)], capture_output=True, text=True,
                                     timeout=args.timeout)
                text = run.stdout + run.stderr
                if run.returncode != 0:
                    problems.append(f"simulation ended with code {run.returncode}")
            except subprocess.TimeoutExpired:
                problems.append(f"simulation still running after {args.timeout} s")
            with open(os.path.join(args.work, "sim.log"), "w") as handle:
                handle.write(text)

    lines = [line.strip() for line in text.splitlines()]
    print("\n".join(line for line in lines if line and not line.startswith("- ")))
    problems += [line for line in lines if line.startswith("BENCH FAIL")]
    reported = [step for step in STEPS if any(line.startswith(f"{step}: ") for line in lines)]
    if text and reported != STEPS:
        problems.append(f"steps not reported: {', '.join(step for step in STEPS if step not in reported)}")
    if text and "BENCH PASS" not in lines:
        problems.append("no BENCH PASS line")

    elapsed = time.time() - started
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"SATURATED LIMIT FAIL ({len(problems)} problems, {elapsed:.0f} s)")
        return 1
    print(f"SATURATED LIMIT PASS ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
