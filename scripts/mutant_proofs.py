#!/usr/bin/env python3
"""Side-by-side proofs of the tile's mutant survivors, each against its expected outcome."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PROOFS = os.path.join(REPOSITORY, "tests", "mutant_proofs")
EXPECTS = ("equivalent", "differs", "clean120")
ENGINES = ("dprove", "bmc")

MODEL_SCRIPT = """read_slang --top harness {params} -D FORMAL {rtl}/gce_pkg.sv {work}/gold.sv {work}/gate.sv {harness}
prep -top harness
setundef -zero -init
async2sync
dffunmap
scc -select; simplemap; select -clear
memory_nordff
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
flatten
formalff -assume
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset {work}/model.aig
"""


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 5 or not words[1].isdigit() or words[2] not in EXPECTS or words[3] not in ENGINES:
                raise ValueError(f"{path}:{number}: not understood: {line.strip()}")
            abstract = "product_free" in words[4:]
            params = [word for word in words[4:] if word != "product_free"]
            if not all(re.fullmatch(r"[A-Z_]+=\d+", word) for word in params):
                raise ValueError(f"{path}:{number}: bad parameter in {line.strip()}")
            cases.append({"name": words[0], "mutant": int(words[1]), "expect": words[2],
                          "engine": words[3], "params": params, "abstract": abstract})
    if not cases:
        raise ValueError(f"{path}: no cases")
    return cases


def outcome(log):
    """equivalent, differs, clean N, or None when the log gives no answer."""
    if re.search(r"Networks are equivalent", log):
        return "equivalent"
    if re.search(r"Networks are not equivalent|was asserted in frame", log):
        return "differs"
    match = re.search(r"No output asserted in (\d+) frames", log)
    if match:
        return f"clean{match.group(1)}"
    return None


def run_case(case, work_root, rtl, timeout):
    work = os.path.join(work_root, case["name"])
    os.makedirs(work, exist_ok=True)
    start = time.time()
    command = [sys.executable, os.path.join(PROOFS, "gen.py"), str(case["mutant"]), work, rtl]
    if case["abstract"]:
        command.append("product_free")
    generated = subprocess.run(command, capture_output=True, text=True)
    if generated.returncode != 0:
        return case, None, f"proof copies not written: {generated.stderr.strip()[-200:]}", 0.0
    params = " ".join(f"-G {param}" for param in case["params"])
    with open(os.path.join(work, "model.ys"), "w") as handle:
        handle.write(MODEL_SCRIPT.format(params=params, rtl=rtl, work=work,
                                         harness=os.path.join(PROOFS, "harness.sv")))
    model = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "model.log"), os.path.join(work, "model.ys")],
                           capture_output=True, text=True)
    if model.returncode != 0:
        return case, None, "model not built, see " + os.path.join(work, "model.log"), time.time() - start
    if case["engine"] == "dprove":
        solve = "dprove -T 1500"
    else:
        solve = "bmc3 -F 120"
    script = f"read_aiger {work}/model.aig; fold; strash; &get; &scorr; &put; print_stats; {solve}"
    try:
        solved = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=timeout)
        log = solved.stdout + solved.stderr
    except subprocess.TimeoutExpired:
        return case, None, f"no answer within {timeout} s", time.time() - start
    with open(os.path.join(work, "prove.log"), "w") as handle:
        handle.write(log)
    return case, outcome(log), None, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/mutant_proofs")
    parser.add_argument("--cases", default=os.path.join(PROOFS, "cases.txt"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400)
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    rtl = os.path.join(REPOSITORY, "rtl")
    work_root = os.path.abspath(arguments.work)

    try:
        cases = read_cases(arguments.cases)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("MUTANT PROOFS FAIL (cases not read)")
        return 1

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, case, work_root, rtl, arguments.timeout) for case in cases]
        results = [future.result() for future in futures]
    for case, found, error, seconds in results:
        label = f"{case['name']:12s} mutant {case['mutant']:3d}  expected {case['expect']:10s}"
        if error or found is None:
            print(f"FAIL {label}  {error or 'no answer in the log'}")
            failures += 1
        elif found != case["expect"]:
            print(f"FAIL {label}  found {found} ({seconds:.0f} s)")
            failures += 1
        else:
            print(f"PASS {label}  found {found} ({seconds:.0f} s)")
    if failures:
        print(f"MUTANT PROOFS FAIL ({failures} of {len(cases)} cases)")
        return 1
    print(f"MUTANT PROOFS PASS ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
