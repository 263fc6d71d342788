#!/usr/bin/env python3
"""Mutants of the saturation report's RTL (the flags of the potential unit, ERROR[1] and SATURATED in
the register file), each of which the bench's saturation run must catch, the limit check must catch or
a proof must show equivalent."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from design_sources import cell_models, rtl_files, simulator_command
from mutant_proofs import MODEL_SCRIPT, outcome

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "gce_tb"
POTENTIAL = "rtl/gce_potential.sv"
REGFILE = "rtl/gce_regfile.sv"
DRAIN = "rtl/gce_drain.sv"
PROOF_HARNESS = "tests/saturation_proofs/harness.sv"

# (file, statement that holds the change, expression in it, mutated expression, change)
MUTANTS = [
    (POTENTIAL, "s2_saturated  <= !rounded_fits;", "!rounded_fits", "1'b0", "round flag stuck at 0"),
    (POTENTIAL, "s2_saturated  <= !rounded_fits;", "!rounded_fits", "1'b1", "round flag stuck at 1"),
    (POTENTIAL, "s2_saturated  <= !rounded_fits;", "!rounded_fits", "rounded_fits", "round flag inverted"),
    (POTENTIAL, "s3_saturated  <= s2_saturated;", "s2_saturated", "1'b0", "stage 3 flag stuck at 0"),
    (POTENTIAL, "s3_saturated  <= s2_saturated;", "s2_saturated", "1'b1", "stage 3 flag stuck at 1"),
    (POTENTIAL, "s4_saturated  <= s3_saturated || !sum_fits;", "s3_saturated || !sum_fits", "s3_saturated",
     "add step not flagged"),
    (POTENTIAL, "s4_saturated  <= s3_saturated || !sum_fits;", "s3_saturated || !sum_fits", "!sum_fits",
     "round step not flagged"),
    (POTENTIAL, "s4_saturated  <= s3_saturated || !sum_fits;", "s3_saturated || !sum_fits",
     "s3_saturated && !sum_fits", "only both steps flagged"),
    (POTENTIAL, "s4_saturated  <= s3_saturated || !sum_fits;", "s3_saturated || !sum_fits",
     "s3_saturated || sum_fits", "add flag inverted"),
    (POTENTIAL, "saturation <= s4_valid && s4_saturated && !hold_stage2;", "s4_valid && s4_saturated && !hold_stage2",
     "s4_valid && s4_saturated", "counted at every frozen edge"),
    (POTENTIAL, "saturation <= s4_valid && s4_saturated && !hold_stage2;", "s4_valid && s4_saturated && !hold_stage2",
     "s4_saturated && !hold_stage2", "counted without valid"),
    (POTENTIAL, "saturation <= s4_valid && s4_saturated && !hold_stage2;", "s4_valid && s4_saturated && !hold_stage2",
     "s4_valid && !hold_stage2", "every potential counted"),
    (POTENTIAL, "saturation <= s4_valid && s4_saturated && !hold_stage2;", "s4_valid && s4_saturated && !hold_stage2",
     "s4_valid && s4_saturated && !hold_stage1", "freeze taken one edge early"),
    (POTENTIAL, "if (!rst_n) begin\n      saturation <= 1'b0;", "1'b0", "1'b1", "event reset value 1"),
    (POTENTIAL, "if (!rst_n) begin\n      saturation <= 1'b0;", "!rst_n", "1'b0", "event not reset"),
    (POTENTIAL, "assign sum_fits      = sum[POT_W] == sum[POT_W-1];", "sum[POT_W] == sum[POT_W-1]",
     "sum[POT_W] != sum[POT_W-1]", "add fit inverted"),
    (REGFILE, "request_wstrb[0] && request_wdata[1];", "request_wdata[1]", "request_wdata[0]",
     "ERROR[1] cleared by data bit 0"),
    (REGFILE, "request_wstrb[0] && request_wdata[1];", "request_wstrb[0] && request_wdata[1]", "request_wdata[1]",
     "ERROR[1] clear ignores the strobe"),
    (REGFILE, "assign saturation_clear = register_write && word == ADDR_ERROR", "word == ADDR_ERROR",
     "word == ADDR_SATURATED", "ERROR[1] cleared by a write to SATURATED"),
    (REGFILE, "assign saturation_clear = register_write && word == ADDR_ERROR", "register_write",
     "register_access", "ERROR[1] cleared by a read"),
    (REGFILE, "end else if (saturation) begin\n      error_saturation <= 1'b1;", "saturation",
     "saturation && !saturation_clear", "clear wins over a new saturation"),
    (REGFILE, "if (!rst_n) begin\n      error_saturation <= 1'b0;", "!rst_n", "1'b0", "ERROR[1] not reset"),
    (REGFILE, "if (!rst_n) begin\n      error_saturation <= 1'b0;", "1'b0", "1'b1", "ERROR[1] reset value 1"),
    (REGFILE, "end else if (saturation) begin\n      error_saturation <= 1'b1;", "1'b1", "1'b0", "ERROR[1] never set"),
    (REGFILE, "end else if (saturation_clear) begin\n      error_saturation <= 1'b0;", "1'b0", "1'b1",
     "ERROR[1] never cleared"),
    (REGFILE, "end else if (saturation && saturated_count != '1) begin", "saturation && saturated_count != '1",
     "saturation", "SATURATED wraps"),
    (REGFILE, "end else if (saturation && saturated_count != '1) begin", "saturation && saturated_count != '1",
     "saturated_count != '1", "SATURATED counts every edge"),
    (REGFILE, "end else if (saturation && saturated_count != '1) begin", "saturated_count != '1",
     "saturated_count != 32'hFFFF_FFFE", "SATURATED stops one below its limit"),
    (REGFILE, "saturated_count <= saturated_count + 32'd1;", "32'd1", "32'd3", "SATURATED steps by 3"),
    (REGFILE, "if (!rst_n) begin\n      saturated_count <= '0;", "!rst_n", "1'b0", "SATURATED not reset"),
    (REGFILE, "register_rdata = saturated_count;", "saturated_count", "{saturated_count[31:1], 1'b0}",
     "SATURATED bit 0 reads 0"),
    (REGFILE, "register_rdata = {30'h0, error_saturation, error_format};", "{30'h0, error_saturation, error_format}",
     "{30'h0, error_format, error_saturation}", "ERROR bits swapped"),
]

# Mutants that only a count to 2^32 - 1 reaches, which a bench run cannot make (at least 8,388,608
# bricks). make check-saturated-limit drives them in the register file alone.
BEYOND_THE_BENCH = {
    "SATURATED wraps": "caught by make check-saturated-limit",
    "SATURATED stops one below its limit": "caught by make check-saturated-limit",
}

# Mutants that no run at the ports can show, each proved equivalent to the unmutated RTL and the
# proof seen to fail with a shorter core reset: (proof, least reset edges, expected outcome). After
# the first reset edge the spine and the four stages shift zeros in every slot without valid, one
# stage an edge, so a flag left from before the reset is flushed by the ninth. The functional reset
# lasts at least 10 edges (8 cycles of rst_n and the synchronizer), the test-mode reset 8.
PROVED = {
    "counted without valid": [("S1", 9, "equivalent"), ("S1_short", 8, "differs")],
    "event not reset": [("S2", 2, "equivalent"), ("S2_short", 1, "differs")],
}

SELECT = ("  int mutant;\n\n"
          "  initial begin\n"
          "    if (!$value$plusargs(\"mutant=%d\", mutant))\n"
          "      mutant = 0;\n"
          "  end\n")


def mutated_copy(path, number_of):
    """The text of one RTL file with its mutants selected by +mutant=N at run time. Mutants of one
    statement nest, each taking the last whole occurrence of its expression."""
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
        # longer expressions first, so that a shorter one nests inside their unchanged side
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
    return text[:header.end()] + "\n" + SELECT + text[header.end():]


def run_mutants(binary, work, numbers, tests, jobs, timeout):
    """Every (mutant, test) pair, at most `jobs` at once; returns {(mutant, test): (code, text)}."""
    waiting = [(number, test) for number in numbers for test in tests]
    running = {}
    done = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            number, test = waiting.pop(0)
            log = open(os.path.join(work, f"mutant{number}_{test.replace('+', '').replace('=', '_')}.log"), "w")
            process = subprocess.Popen([binary, f"+test={test}", f"+mutant={number}", "+period_ns=0.889"],
                                       cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
            running[(number, test)] = (process, log, time.time())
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


def passed(code, text):
    lines = [line.strip() for line in text.splitlines()]
    return code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


def first_failure(code, text):
    for line in text.splitlines():
        if line.startswith("BENCH FAIL"):
            return line.strip()[:160]
    return f"exit code {code}, no BENCH PASS"


def mutate(text, statement, expression, mutated):
    """The text with the last whole occurrence of the expression in the statement replaced."""
    if text.count(statement) != 1:
        raise RuntimeError(f"'{statement}' found {text.count(statement)} times")
    found = list(re.finditer(r"(?<![\w$'])" + re.escape(expression) + r"(?![\w$'])", statement))
    if not found:
        raise RuntimeError(f"'{expression}' not in '{statement}'")
    position = found[-1].start()
    return text.replace(statement, statement[:position] + mutated + statement[position + len(expression):])


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise RuntimeError(f"proof copy: '{old[:60]}' found {text.count(old)} times")
    return text.replace(old, new)


def proof_copies(number, work):
    """Unmutated and mutated copies of the potential unit and the register file, with the drain in
    the unmutated file and the report's registers on debug ports. Both units read one free prefill in
    place of their memories, which is sound because no mutant of the table changes a memory's address,
    enable or data."""
    with open(POTENTIAL) as handle:
        potential = handle.read()
    potential = replace_once(potential, "  output logic                     saturation\n);",
                             "  output logic                     saturation,\n"
                             "  input  logic [127:0]              prefill_free\n);")
    memory = re.search(r"\n    sram_256x64 u_memory \(.*?\n    \);\n", potential, re.S)
    if memory is None:
        raise RuntimeError(f"proof copy: no memory instance in {POTENTIAL}")
    potential = (potential[:memory.start()] + "\n    assign memory_rdata[h] = prefill_free[64*h +: 64];\n" +
                 potential[memory.end():])
    with open(REGFILE) as handle:
        regfile = handle.read()
    regfile = replace_once(regfile, "  input  logic [15:0]            kern_rdata\n);",
                           "  input  logic [15:0]            kern_rdata,\n"
                           "  output logic [31:0]            debug_saturated_count,\n"
                           "  output logic                   debug_error_saturation\n);")
    regfile = replace_once(regfile, "\nendmodule", "\n  assign debug_saturated_count = saturated_count;\n"
                           "  assign debug_error_saturation = error_saturation;\n\nendmodule")
    with open(DRAIN) as handle:
        drain = handle.read()

    where, statement, expression, mutated, _ = MUTANTS[number - 1]
    potential_mutated = potential
    regfile_mutated = regfile
    if where == POTENTIAL:
        potential_mutated = mutate(potential, statement, expression, mutated)
    else:
        regfile_mutated = mutate(regfile, statement, expression, mutated)
    potential_mutated = replace_once(potential_mutated, "module gce_potential\n", "module gce_potential_m\n")
    regfile_mutated = replace_once(regfile_mutated, "module gce_regfile\n", "module gce_regfile_m\n")

    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "gold.sv"), "w") as handle:
        handle.write(drain + potential + regfile)
    with open(os.path.join(work, "gate.sv"), "w") as handle:
        handle.write(potential_mutated + regfile_mutated)


def prove(number, reset_edges, work, timeout):
    """equivalent, differs, or None with the reason, for one mutant and one least reset length."""
    try:
        proof_copies(number, work)
    except (OSError, RuntimeError) as error:
        return None, str(error)
    # The potential unit's variable part-select of the shifts leaves x bits for positions past the
    # register, which no level reaches; both copies take 0 there.
    script = replace_once(MODEL_SCRIPT, "opt_clean\nstat\n", "opt_clean\nsetundef -zero\nstat\n")
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write(script.format(params=f"-G RESET_EDGES={reset_edges}", rtl=os.path.abspath("rtl"),
                                         work=work, harness=os.path.abspath(PROOF_HARNESS)))
    model = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "model.log"), os.path.join(work, "model.ys")],
                           capture_output=True, text=True)
    if model.returncode != 0:
        return None, "model not built, see " + os.path.join(work, "model.log")
    script = f"read_aiger {work}/model.aig; fold; strash; &get; &scorr; &put; print_stats; dprove -T {timeout}"
    try:
        solved = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return None, f"no answer within {timeout} s"
    log = solved.stdout + solved.stderr
    with open(os.path.join(work, "prove.log"), "w") as handle:
        handle.write(log)
    found = outcome(log)
    if found not in ("equivalent", "differs"):
        return None, f"undecided ({found or 'no answer in the log'}), see {work}/prove.log"
    return found, None


def run_proofs(cases, work, jobs, timeout):
    """{(name, number): (outcome, problem, seconds)} for (name, number, reset edges) cases."""
    def one(case):
        name, number, reset_edges = case
        started = time.time()
        found, problem = prove(number, reset_edges, os.path.join(work, "proofs", name), timeout)
        return (name, number), (found, problem, time.time() - started)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, cases))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/saturation_mutants", help="mutated copies, build and logs")
    parser.add_argument("--tests", nargs="+", default=["saturation"], help="bench runs that may catch a mutant")
    parser.add_argument("--only", type=int, nargs="+", help="these mutant numbers only")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--reuse", action="store_true", help="keep the last build")
    parser.add_argument("--proof-timeout", type=int, default=1200, help="seconds a proof may take")
    parser.add_argument("--prove", type=int, metavar="MUTANT",
                        help="only prove this mutant equivalent, with resets of --reset-edges edges or more")
    parser.add_argument("--reset-edges", type=int, default=10)
    args = parser.parse_args()

    os.chdir(REPOSITORY)
    started = time.time()
    if args.prove:
        if not 1 <= args.prove <= len(MUTANTS):
            print(f"FAIL: no mutant {args.prove}")
            return 1
        found, problem = prove(args.prove, args.reset_edges, os.path.abspath(os.path.join(args.work, "proofs",
                               f"mutant{args.prove}_reset{args.reset_edges}")), args.proof_timeout)
        change = MUTANTS[args.prove - 1][4]
        elapsed = time.time() - started
        if found == "equivalent":
            print(f"SATURATION PROOF PASS (mutant {args.prove}, {change}, equivalent with resets of "
                  f"{args.reset_edges} edges or more, {elapsed:.0f} s)")
            return 0
        print(f"FAIL: mutant {args.prove} ({change}): {problem or 'the mutant differs'}")
        print(f"SATURATION PROOF FAIL ({elapsed:.0f} s)")
        return 1
    problems = []
    number_of = list(enumerate(MUTANTS, 1))
    numbers = args.only if args.only else [number for number, _ in number_of]
    work = os.path.abspath(args.work)
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, TOP)
    results = {}
    try:
        replacements = {}
        for path in (POTENTIAL, REGFILE):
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
        results = run_mutants(binary, work, [0] + numbers, args.tests, args.jobs, args.timeout)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    # Proofs of the survivors that no run can show
    proofs = {}
    cases = [(name, number, edges) for number in numbers for name, edges, _ in PROVED.get(MUTANTS[number - 1][4], [])]
    if results and cases:
        proofs = run_proofs(cases, work, args.jobs, args.proof_timeout)

    caught = 0
    listed = 0
    proved = 0
    if results:
        for test in args.tests:
            if not passed(*results[(0, test)]):
                problems.append(f"run {test} fails with no mutant: {first_failure(*results[(0, test)])}")
        print(f"{'mutant':>6}  {'file':18s}  {'change':42s}  result")
        for number in numbers:
            where, _, _, _, change = MUTANTS[number - 1]
            failing = [test for test in args.tests if not passed(*results[(number, test)])]
            if failing:
                caught += 1
                verdict = f"caught by {failing[0]}: {first_failure(*results[(number, failing[0])])}"
            elif change in BEYOND_THE_BENCH:
                listed += 1
                verdict = f"survives the bench, listed ({BEYOND_THE_BENCH[change]})"
            elif change in PROVED:
                lines = []
                for name, edges, expected in PROVED[change]:
                    found, problem, seconds = proofs[(name, number)]
                    lines.append(f"{name} {found or 'undecided'} with {edges}-edge resets ({seconds:.0f} s)")
                    if found != expected:
                        problems.append(f"mutant {number} ({change}): proof {name} with resets of {edges} edges "
                                        f"expected {expected}, {problem or 'found ' + found}")
                if all(proofs[(name, number)][0] == expected for name, _, expected in PROVED[change]):
                    proved += 1
                    verdict = "survives, proved equivalent: " + ", ".join(lines)
                else:
                    verdict = "SURVIVES, proof failed: " + ", ".join(lines)
            else:
                verdict = "SURVIVES"
                problems.append(f"mutant {number} ({change}) survives {', '.join(args.tests)}")
            print(f"{number:6d}  {os.path.basename(where):18s}  {change:42s}  {verdict}")
        for number in numbers:
            change = MUTANTS[number - 1][4]
            if (change in BEYOND_THE_BENCH or change in PROVED) and \
                    any(not passed(*results[(number, test)]) for test in args.tests):
                problems.append(f"mutant {number} ({change}) is listed as a survivor but a run catches it")

    elapsed = time.time() - started
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"SATURATION MUTANTS FAIL ({len(problems)} problems, {elapsed:.0f} s)")
        return 1
    print(f"SATURATION MUTANTS PASS ({caught} of {len(numbers)} caught, {proved} proved equivalent, "
          f"{listed} left to the limit check, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
