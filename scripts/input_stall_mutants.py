#!/usr/bin/env python3
"""Mutants of the input stall count of release 2.1 (the transit register of the input FIFO and the
count enable of the stall control), each of which the bench's runs must catch, or the random-stall
run where the ports cannot show it."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from design_sources import cell_models, rtl_files, simulator_command
from saturation_mutants import first_failure, passed

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "gce_tb"
STREAM = "rtl/gce_stream_in.sv"
STALL = "rtl/gce_stall_ctrl.sv"

TRANSIT = ("    if (!rst_n) begin\n      brick_in_transit <= 1'b0;\n    end else if (push) begin\n"
           "      brick_in_transit <= !s_axis_tlast;")
COUNT = "assign count_stall_input  = missing_brick && brick_in_transit;"

# (file, statement that holds the change, expression in it, mutated expression, change)
MUTANTS = [
    (STREAM, TRANSIT, "push", "s_axis_tvalid", "transit follows tvalid without tready"),
    (STREAM, TRANSIT, "!s_axis_tlast", "!mutant_last_taken", "transit cleared one beat late"),
    (STREAM, TRANSIT, "!rst_n", "1'b0", "transit not reset"),
    (STREAM, TRANSIT, "!s_axis_tlast", "1'b1", "tlast ignored, transit never ends"),
    (STREAM, TRANSIT, "!s_axis_tlast", "(mutant_beat != 10'd639)", "transit ends at beat 639, not at tlast"),
    (STREAM, TRANSIT, "!s_axis_tlast", "s_axis_tlast", "tlast inverted"),
    (STREAM, TRANSIT, "1'b0", "1'b1", "transit reset to 1"),
    (STALL, COUNT, "missing_brick && brick_in_transit", "missing_brick", "counted without transit (release 2.0)"),
    (STALL, COUNT, "missing_brick && brick_in_transit", "brick_in_transit", "counted with transit only"),
    (STALL, COUNT, "missing_brick && brick_in_transit", "missing_brick || brick_in_transit", "counted with either"),
    (STALL, COUNT, "brick_in_transit", "!brick_in_transit", "counted outside transit"),
    (STALL, COUNT, "brick_in_transit", "(brick_in_transit || mutant_transit_late)",
     "counted one cycle past the transit"),
    (STALL, COUNT, "brick_in_transit", "mutant_transit_late", "transit one cycle late"),
]

# Registers that some mutants read: declarations after the port list, logic before endmodule
DECLARATIONS = {
    STREAM: "  logic       mutant_last_taken;\n  logic [9:0] mutant_beat;\n",
    STALL: "  logic mutant_transit_late;\n",
}
LOGIC = {
    STREAM: ("  always_ff @(posedge clk) begin\n"
             "    if (!rst_n) begin\n"
             "      mutant_last_taken <= 1'b0;\n"
             "      mutant_beat       <= '0;\n"
             "    end else if (push) begin\n"
             "      mutant_last_taken <= s_axis_tlast;\n"
             "      mutant_beat       <= (mutant_beat == 10'd639) ? 10'd0 : mutant_beat + 10'd1;\n"
             "    end\n"
             "  end\n"),
    STALL: ("  always_ff @(posedge clk) begin\n"
            "    if (!rst_n) begin\n"
            "      mutant_transit_late <= 1'b0;\n"
            "    end else begin\n"
            "      mutant_transit_late <= brick_in_transit;\n"
            "    end\n"
            "  end\n"),
}

# Mutants that move the count only where the missing-brick source changes within a transit, at an
# edge that the ports do not fix (when a half is loaded or a brick finishes). The random-stall run
# probes the source and must catch them.
STALL_RUN_ONLY = {
    "transit one cycle late": "the count moves by one where the source changes at a transit's start or end",
}

SELECT = ("  int mutant;\n\n"
          "  initial begin\n"
          "    if (!$value$plusargs(\"mutant=%d\", mutant))\n"
          "      mutant = {default};\n"
          "  end\n")


def mutated_copy(path, number_of, default=0):
    """The text of one RTL file with its mutants selected by +mutant=N at run time, or `default`.
    Mutants of one statement nest, each taking the last whole occurrence of its expression."""
    with open(path) as handle:
        text = handle.read()
    statements = []
    for _, (where, statement, _, _, _) in number_of:
        if where == path and statement not in statements:
            statements.append(statement)
    for statement in statements:
        if text.count(statement) != 1:
            raise RuntimeError(f"{path} holds '{statement}' {text.count(statement)} times")
        changed = statement
        ours = [(number, entry) for number, entry in number_of if entry[0] == path and entry[1] == statement]
        for number, (_, _, expression, mutated, _) in sorted(ours, key=lambda item: -len(item[1][2])):
            found = list(re.finditer(r"(?<![\w$'])" + re.escape(expression) + r"(?![\w$'])", changed))
            if not found:
                raise RuntimeError(f"mutant {number}: '{expression}' not in '{statement}'")
            position = found[-1].start()
            changed = (changed[:position] + f"((mutant == {number}) ? ({mutated}) : ({expression}))" +
                       changed[position + len(expression):])
        text = text.replace(statement, changed)
    header = re.search(r"^\);\n", text, re.M)
    if header is None:
        raise RuntimeError(f"{path}: end of the port list not found")
    text = (text[:header.end()] + "\n" + SELECT.format(default=default) + "\n" + DECLARATIONS[path] +
            text[header.end():])
    if text.count("\nendmodule") != 1:
        raise RuntimeError(f"{path}: one endmodule expected")
    return text.replace("\nendmodule", "\n" + LOGIC[path] + "\nendmodule")


def bench_runs():
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        return json.load(handle)["bench"]["plusargs"]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", "_").replace("=", "")


def run_mutants(binary, work, numbers, runs, jobs, timeout):
    """Every (mutant, run) pair, at most `jobs` at once; returns {(mutant, run): (code, text)}."""
    waiting = [(number, run) for number in numbers for run in runs]
    running = {}
    done = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            number, run = waiting.pop(0)
            log = open(os.path.join(work, f"mutant{number}_{run_name(run)}.log"), "w")
            process = subprocess.Popen([binary, *run.split(), f"+mutant={number}", "+period_ns=0.889"],
                                       cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
            running[(number, run)] = (process, log, time.time())
        for key, (process, log, started) in list(running.items()):
            if process.poll() is None and time.time() - started > timeout:
                process.kill()
                process.wait()
            if process.poll() is not None:
                log.close()
                with open(log.name) as handle:
                    done[key] = (process.returncode, handle.read())
                del running[key]
        time.sleep(0.2)
    return done


def stall_run(number, work, jobs):
    """The random-stall run with one mutant built in; returns (caught, line that says why)."""
    where = MUTANTS[number - 1][0]
    folder = os.path.join(work, f"stall_run_mutant{number}")
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    copy = os.path.join(folder, where)
    with open(copy, "w") as handle:
        handle.write(mutated_copy(where, [(number, MUTANTS[number - 1])], default=number))
    command = [sys.executable, "scripts/stall_run.py", "--build", os.path.join(folder, "summary"),
               "--work", os.path.join(folder, "work"), "--jobs", str(jobs), "--seeds", "1", "2",
               "--replace", f"{where}={copy}"]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(folder, "stall_run.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    reasons = [line for line in lines if line.startswith("FAIL:") and "STALL_INPUT" in line]
    if result.returncode != 0 and reasons:
        return True, reasons[0][:160]
    verdict = lines[-1] if lines else f"exit code {result.returncode}"
    return False, verdict[:160]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/input_stall_mutants", help="mutated copies, build and logs")
    parser.add_argument("--runs", nargs="+", help="bench runs that may catch a mutant (default: design.json's)")
    parser.add_argument("--only", type=int, nargs="+", help="these mutant numbers only")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--reuse", action="store_true", help="keep the last build")
    args = parser.parse_args()

    os.chdir(REPOSITORY)
    started = time.time()
    problems = []
    number_of = list(enumerate(MUTANTS, 1))
    numbers = args.only if args.only else [number for number, _ in number_of]
    runs = args.runs or bench_runs()
    work = os.path.abspath(args.work)
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, TOP)
    results = {}
    try:
        replacements = {}
        for path in (STREAM, STALL):
            copy = os.path.join(work, path)
            with open(copy, "w") as handle:
                handle.write(mutated_copy(path, number_of))
            replacements[path] = copy
        if not (args.reuse and os.path.exists(binary)):
            sources = [replacements.get(path, path) for path in rtl_files()] + cell_models() + [f"tb/{TOP}.sv"]
            built = subprocess.run(simulator_command(TOP, objects, args.jobs, sources), capture_output=True,
                                   text=True, timeout=1800)
            with open(os.path.join(work, "build.log"), "w") as handle:
                handle.write(built.stdout + built.stderr)
            if built.returncode != 0:
                raise RuntimeError(f"build failed, see {work}/build.log")
            print(f"built in {time.time() - started:.0f} s")
        results = run_mutants(binary, work, [0] + numbers, runs, args.jobs, args.timeout)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    caught = 0
    by_stall_run = 0
    if results:
        for run in runs:
            if not passed(*results[(0, run)]):
                problems.append(f"run {run} fails with no mutant: {first_failure(*results[(0, run)])}")
        print(f"{'mutant':>6}  {'file':18s}  {'change':40s}  result")
        for number in numbers:
            where, _, _, _, change = MUTANTS[number - 1]
            failing = [run for run in runs if not passed(*results[(number, run)])]
            if failing:
                caught += 1
                verdict = f"caught by {failing[0]} ({len(failing)} runs): {first_failure(*results[(number, failing[0])])}"
                if change in STALL_RUN_ONLY:
                    problems.append(f"mutant {number} ({change}) is listed for the random-stall run but a bench "
                                    "run catches it")
            elif change in STALL_RUN_ONLY:
                found, reason = stall_run(number, work, args.jobs)
                if found:
                    by_stall_run += 1
                    verdict = f"survives the bench ({STALL_RUN_ONLY[change]}), caught by the random-stall run: {reason}"
                else:
                    verdict = f"SURVIVES the bench and the random-stall run: {reason}"
                    problems.append(f"mutant {number} ({change}) survives the bench and the random-stall run")
            else:
                verdict = "SURVIVES"
                problems.append(f"mutant {number} ({change}) survives every bench run")
            print(f"{number:6d}  {os.path.basename(where):18s}  {change:40s}  {verdict}")

    elapsed = time.time() - started
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"INPUT STALL MUTANTS FAIL ({len(problems)} problems, {elapsed:.0f} s)")
        return 1
    print(f"INPUT STALL MUTANTS PASS ({caught} of {len(numbers)} caught by the bench, {by_stall_run} by the "
          f"random-stall run, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
