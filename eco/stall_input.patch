STALL_INPUT from release 2.1: the transit register and count enable in the RTL, the bench's
port model of the count with its directed cases, the random-stall run's exact count, and
the change's mutants. make applies it to a copy in build/eco/src.

diff --git a/design.json b/design.json
index 27d0cb5..570a5fe 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=both_reset +verilator+rand+reset+2 +verilator+seed+5",
       "+test=registers",
       "+test=backpressure",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=stall_input"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/gce_stall_ctrl.sv b/rtl/gce_stall_ctrl.sv
index 96cd9f5..4c6945d 100644
--- a/rtl/gce_stall_ctrl.sv
+++ b/rtl/gce_stall_ctrl.sv
@@ -5,6 +5,7 @@ module gce_stall_ctrl (
 
   input  logic backpressure,
   input  logic missing_brick,
+  input  logic brick_in_transit,
 
   output logic stall_reg,
   output logic hold_reg,
@@ -38,6 +39,6 @@ module gce_stall_ctrl (
   end
 
   assign count_stall_output = backpressure;
-  assign count_stall_input  = missing_brick;
+  assign count_stall_input  = missing_brick && brick_in_transit;
 
 endmodule
diff --git a/rtl/gce_stream_in.sv b/rtl/gce_stream_in.sv
index eca271a..93d7cb9 100644
--- a/rtl/gce_stream_in.sv
+++ b/rtl/gce_stream_in.sv
@@ -13,7 +13,9 @@ module gce_stream_in (
   output logic [127:0] beat_data,
   output logic [2:0]   beat_user,
   output logic         beat_last,
-  input  logic         beat_pop
+  input  logic         beat_pop,
+
+  output logic         brick_in_transit
 );
 
   localparam int DEPTH = 4;
@@ -74,6 +76,15 @@ module gce_stream_in (
   end
   // verilator lint_on SYNCASYNCNET
 
+  // Brick in transit at the port, from its first beat to the beat with tlast
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      brick_in_transit <= 1'b0;
+    end else if (push) begin
+      brick_in_transit <= !s_axis_tlast;
+    end
+  end
+
   assign beat_valid = count != '0;
   assign {beat_last, beat_user, beat_data} = entry[read_pointer];
 
diff --git a/rtl/gce_top.sv b/rtl/gce_top.sv
index 731d74b..2b2f189 100644
--- a/rtl/gce_top.sv
+++ b/rtl/gce_top.sv
@@ -140,6 +140,8 @@ module gce_top
   logic [1:0]       pot_release;
   logic [1:0][1:0]  half_level;
 
+  logic             brick_in_transit;
+
   gce_stream_in u_stream_in (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -152,7 +154,8 @@ module gce_top
     .beat_data     (in_beat_data),
     .beat_user     (in_beat_user),
     .beat_last     (in_beat_last),
-    .beat_pop      (in_beat_pop)
+    .beat_pop      (in_beat_pop),
+    .brick_in_transit (brick_in_transit)
   );
 
   gce_charge_writer u_charge_writer (
@@ -191,6 +194,7 @@ module gce_top
     .rst_n              (core_rst_n),
     .backpressure       (backpressure),
     .missing_brick      (missing_brick),
+    .brick_in_transit   (brick_in_transit),
     .stall_reg          (stall_reg),
     .hold_reg           (hold_reg),
     .stall_stage1       (stall_stage1),
diff --git a/scripts/checks.mk b/scripts/checks.mk
index 897bd0c..b59c940 100644
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -15,7 +15,7 @@ STA_EXE ?= sta
 PYTHON ?= python3
 
 OWN_CHECKS := flat-timing capture-timing clock-report targets clock-slew scan-shift stall-probe stall-run reset-x \
-  saturation-mutants lef-pins
+  saturation-mutants input-stall-mutants lef-pins
 
 # Limits of the specification
 LATENCY_LIMITS ?= clk 595 clk_axil 714
@@ -177,6 +177,15 @@ check-saturation-mutants:
 	  || echo "FAIL saturation mutants ended with $$?" >> $(CHECKS)/saturation_mutants.txt
 	$(call report_passes,$(CHECKS)/saturation_mutants.txt)
 
+# Mutants of the input stall count's RTL against the bench's runs, and against the random-stall
+# run for those that the ports cannot show
+check-input-stall-mutants:
+	@mkdir -p $(CHECKS)
+	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/input_stall_mutants.py --work $(BUILD)/input_stall_mutants \
+	  --jobs $(CHECK_THREADS) > $(CHECKS)/input_stall_mutants.txt 2>&1 \
+	  || echo "FAIL input stall mutants ended with $$?" >> $(CHECKS)/input_stall_mutants.txt
+	$(call report_passes,$(CHECKS)/input_stall_mutants.txt)
+
 # SATURATED counted to 2^32 - 1 and past it in the register file alone; not part of own-checks
 # (2^32 cycles, about 13 minutes)
 check-saturated-limit:
diff --git a/scripts/input_stall_mutants.py b/scripts/input_stall_mutants.py
new file mode 100644
index 0000000..727bfba
--- /dev/null
+++ b/scripts/input_stall_mutants.py
@@ -0,0 +1,252 @@
+#!/usr/bin/env python3
+"""Mutants of the input stall count of release 2.1 (the transit register of the input FIFO and the
+count enable of the stall control), each of which the bench's runs must catch, or the random-stall
+run where the ports cannot show it."""
+
+import argparse
+import json
+import os
+import re
+import subprocess
+import sys
+import time
+
+from design_sources import cell_models, rtl_files, simulator_command
+from saturation_mutants import first_failure, passed
+
+REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
+TOP = "gce_tb"
+STREAM = "rtl/gce_stream_in.sv"
+STALL = "rtl/gce_stall_ctrl.sv"
+
+TRANSIT = ("    if (!rst_n) begin\n      brick_in_transit <= 1'b0;\n    end else if (push) begin\n"
+           "      brick_in_transit <= !s_axis_tlast;")
+COUNT = "assign count_stall_input  = missing_brick && brick_in_transit;"
+
+# (file, statement that holds the change, expression in it, mutated expression, change)
+MUTANTS = [
+    (STREAM, TRANSIT, "push", "s_axis_tvalid", "transit follows tvalid without tready"),
+    (STREAM, TRANSIT, "!s_axis_tlast", "!mutant_last_taken", "transit cleared one beat late"),
+    (STREAM, TRANSIT, "!rst_n", "1'b0", "transit not reset"),
+    (STREAM, TRANSIT, "!s_axis_tlast", "1'b1", "tlast ignored, transit never ends"),
+    (STREAM, TRANSIT, "!s_axis_tlast", "(mutant_beat != 10'd639)", "transit ends at beat 639, not at tlast"),
+    (STREAM, TRANSIT, "!s_axis_tlast", "s_axis_tlast", "tlast inverted"),
+    (STREAM, TRANSIT, "1'b0", "1'b1", "transit reset to 1"),
+    (STALL, COUNT, "missing_brick && brick_in_transit", "missing_brick", "counted without transit (release 2.0)"),
+    (STALL, COUNT, "missing_brick && brick_in_transit", "brick_in_transit", "counted with transit only"),
+    (STALL, COUNT, "missing_brick && brick_in_transit", "missing_brick || brick_in_transit", "counted with either"),
+    (STALL, COUNT, "brick_in_transit", "!brick_in_transit", "counted outside transit"),
+    (STALL, COUNT, "brick_in_transit", "(brick_in_transit || mutant_transit_late)",
+     "counted one cycle past the transit"),
+    (STALL, COUNT, "brick_in_transit", "mutant_transit_late", "transit one cycle late"),
+]
+
+# Registers that some mutants read: declarations after the port list, logic before endmodule
+DECLARATIONS = {
+    STREAM: "  logic       mutant_last_taken;\n  logic [9:0] mutant_beat;\n",
+    STALL: "  logic mutant_transit_late;\n",
+}
+LOGIC = {
+    STREAM: ("  always_ff @(posedge clk) begin\n"
+             "    if (!rst_n) begin\n"
+             "      mutant_last_taken <= 1'b0;\n"
+             "      mutant_beat       <= '0;\n"
+             "    end else if (push) begin\n"
+             "      mutant_last_taken <= s_axis_tlast;\n"
+             "      mutant_beat       <= (mutant_beat == 10'd639) ? 10'd0 : mutant_beat + 10'd1;\n"
+             "    end\n"
+             "  end\n"),
+    STALL: ("  always_ff @(posedge clk) begin\n"
+            "    if (!rst_n) begin\n"
+            "      mutant_transit_late <= 1'b0;\n"
+            "    end else begin\n"
+            "      mutant_transit_late <= brick_in_transit;\n"
+            "    end\n"
+            "  end\n"),
+}
+
+# Mutants that move the count only where the missing-brick source changes within a transit, at an
+# edge that the ports do not fix (when a half is loaded or a brick finishes). The random-stall run
+# probes the source and must catch them.
+STALL_RUN_ONLY = {
+    "transit one cycle late": "the count moves by one where the source changes at a transit's start or end",
+}
+
+SELECT = ("  int mutant;\n\n"
+          "  initial begin\n"
+          "    if (!$value$plusargs(\"mutant=%d\", mutant))\n"
+          "      mutant = {default};\n"
+          "  end\n")
+
+
+def mutated_copy(path, number_of, default=0):
+    """The text of one RTL file with its mutants selected by +mutant=N at run time, or `default`.
+    Mutants of one statement nest, each taking the last whole occurrence of its expression."""
+    with open(path) as handle:
+        text = handle.read()
+    statements = []
+    for _, (where, statement, _, _, _) in number_of:
+        if where == path and statement not in statements:
+            statements.append(statement)
+    for statement in statements:
+        if text.count(statement) != 1:
+            raise RuntimeError(f"{path} holds '{statement}' {text.count(statement)} times")
+        changed = statement
+        ours = [(number, entry) for number, entry in number_of if entry[0] == path and entry[1] == statement]
+        for number, (_, _, expression, mutated, _) in sorted(ours, key=lambda item: -len(item[1][2])):
+            found = list(re.finditer(r"(?<![\w$'])" + re.escape(expression) + r"(?![\w$'])", changed))
+            if not found:
+                raise RuntimeError(f"mutant {number}: '{expression}' not in '{statement}'")
+            position = found[-1].start()
+            changed = (changed[:position] + f"((mutant == {number}) ? ({mutated}) : ({expression}))" +
+                       changed[position + len(expression):])
+        text = text.replace(statement, changed)
+    header = re.search(r"^\);\n", text, re.M)
+    if header is None:
+        raise RuntimeError(f"{path}: end of the port list not found")
+    text = (text[:header.end()] + "\n" + SELECT.format(default=default) + "\n" + DECLARATIONS[path] +
+            text[header.end():])
+    if text.count("\nendmodule") != 1:
+        raise RuntimeError(f"{path}: one endmodule expected")
+    return text.replace("\nendmodule", "\n" + LOGIC[path] + "\nendmodule")
+
+
+def bench_runs():
+    with open(os.path.join(REPOSITORY, "design.json")) as handle:
+        return json.load(handle)["bench"]["plusargs"]
+
+
+def run_name(plusargs):
+    return plusargs.replace("+", "").replace(" ", "_").replace("=", "")
+
+
+def run_mutants(binary, work, numbers, runs, jobs, timeout):
+    """Every (mutant, run) pair, at most `jobs` at once; returns {(mutant, run): (code, text)}."""
+    waiting = [(number, run) for number in numbers for run in runs]
+    running = {}
+    done = {}
+    while waiting or running:
+        while waiting and len(running) < jobs:
+            number, run = waiting.pop(0)
+            log = open(os.path.join(work, f"mutant{number}_{run_name(run)}.log"), "w")
+            process = subprocess.Popen([binary, *run.split(), f"+mutant={number}", "+period_ns=0.889"],
+                                       cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
+            running[(number, run)] = (process, log, time.time())
+        for key, (process, log, started) in list(running.items()):
+            if process.poll() is None and time.time() - started > timeout:
+                process.kill()
+                process.wait()
+            if process.poll() is not None:
+                log.close()
+                with open(log.name) as handle:
+                    done[key] = (process.returncode, handle.read())
+                del running[key]
+        time.sleep(0.2)
+    return done
+
+
+def stall_run(number, work, jobs):
+    """The random-stall run with one mutant built in; returns (caught, line that says why)."""
+    where = MUTANTS[number - 1][0]
+    folder = os.path.join(work, f"stall_run_mutant{number}")
+    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
+    copy = os.path.join(folder, where)
+    with open(copy, "w") as handle:
+        handle.write(mutated_copy(where, [(number, MUTANTS[number - 1])], default=number))
+    command = [sys.executable, "scripts/stall_run.py", "--build", os.path.join(folder, "summary"),
+               "--work", os.path.join(folder, "work"), "--jobs", str(jobs), "--seeds", "1", "2",
+               "--replace", f"{where}={copy}"]
+    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=3600)
+    with open(os.path.join(folder, "stall_run.txt"), "w") as handle:
+        handle.write(result.stdout + result.stderr)
+    lines = result.stdout.splitlines()
+    reasons = [line for line in lines if line.startswith("FAIL:") and "STALL_INPUT" in line]
+    if result.returncode != 0 and reasons:
+        return True, reasons[0][:160]
+    verdict = lines[-1] if lines else f"exit code {result.returncode}"
+    return False, verdict[:160]
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--work", default="build/input_stall_mutants", help="mutated copies, build and logs")
+    parser.add_argument("--runs", nargs="+", help="bench runs that may catch a mutant (default: design.json's)")
+    parser.add_argument("--only", type=int, nargs="+", help="these mutant numbers only")
+    parser.add_argument("--jobs", type=int, default=4)
+    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
+    parser.add_argument("--reuse", action="store_true", help="keep the last build")
+    args = parser.parse_args()
+
+    os.chdir(REPOSITORY)
+    started = time.time()
+    problems = []
+    number_of = list(enumerate(MUTANTS, 1))
+    numbers = args.only if args.only else [number for number, _ in number_of]
+    runs = args.runs or bench_runs()
+    work = os.path.abspath(args.work)
+    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
+    objects = os.path.join(work, "obj")
+    binary = os.path.join(objects, TOP)
+    results = {}
+    try:
+        replacements = {}
+        for path in (STREAM, STALL):
+            copy = os.path.join(work, path)
+            with open(copy, "w") as handle:
+                handle.write(mutated_copy(path, number_of))
+            replacements[path] = copy
+        if not (args.reuse and os.path.exists(binary)):
+            sources = [replacements.get(path, path) for path in rtl_files()] + cell_models() + [f"tb/{TOP}.sv"]
+            built = subprocess.run(simulator_command(TOP, objects, args.jobs, sources), capture_output=True,
+                                   text=True, timeout=1800)
+            with open(os.path.join(work, "build.log"), "w") as handle:
+                handle.write(built.stdout + built.stderr)
+            if built.returncode != 0:
+                raise RuntimeError(f"build failed, see {work}/build.log")
+            print(f"built in {time.time() - started:.0f} s")
+        results = run_mutants(binary, work, [0] + numbers, runs, args.jobs, args.timeout)
+    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
+        problems.append(str(error))
+
+    caught = 0
+    by_stall_run = 0
+    if results:
+        for run in runs:
+            if not passed(*results[(0, run)]):
+                problems.append(f"run {run} fails with no mutant: {first_failure(*results[(0, run)])}")
+        print(f"{'mutant':>6}  {'file':18s}  {'change':40s}  result")
+        for number in numbers:
+            where, _, _, _, change = MUTANTS[number - 1]
+            failing = [run for run in runs if not passed(*results[(number, run)])]
+            if failing:
+                caught += 1
+                verdict = f"caught by {failing[0]} ({len(failing)} runs): {first_failure(*results[(number, failing[0])])}"
+                if change in STALL_RUN_ONLY:
+                    problems.append(f"mutant {number} ({change}) is listed for the random-stall run but a bench "
+                                    "run catches it")
+            elif change in STALL_RUN_ONLY:
+                found, reason = stall_run(number, work, args.jobs)
+                if found:
+                    by_stall_run += 1
+                    verdict = f"survives the bench ({STALL_RUN_ONLY[change]}), caught by the random-stall run: {reason}"
+                else:
+                    verdict = f"SURVIVES the bench and the random-stall run: {reason}"
+                    problems.append(f"mutant {number} ({change}) survives the bench and the random-stall run")
+            else:
+                verdict = "SURVIVES"
+                problems.append(f"mutant {number} ({change}) survives every bench run")
+            print(f"{number:6d}  {os.path.basename(where):18s}  {change:40s}  {verdict}")
+
+    elapsed = time.time() - started
+    for problem in problems:
+        print(f"FAIL: {problem}")
+    if problems:
+        print(f"INPUT STALL MUTANTS FAIL ({len(problems)} problems, {elapsed:.0f} s)")
+        return 1
+    print(f"INPUT STALL MUTANTS PASS ({caught} of {len(numbers)} caught by the bench, {by_stall_run} by the "
+          f"random-stall run, {elapsed:.0f} s)")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/scripts/stall_run.py b/scripts/stall_run.py
index 546546b..aa3c5e7 100644
--- a/scripts/stall_run.py
+++ b/scripts/stall_run.py
@@ -35,6 +35,8 @@ PRODUCT = re.compile(r"^PRODUCT (\d+)$")
 LATE = re.compile(r"^LATE brick (\d+) beat (\d+) cycle (\d+) wait (\d+) drained ([01])$")
 REGISTER = re.compile(r"^REGISTER (BRICKS|STALL_OUTPUT|STALL_INPUT|ERROR|SATURATED) (\d+)$")
 SOURCE = re.compile(r"^SOURCE (backpressure|starvation) cycles (\d+)$")
+COUNTED = re.compile(r"^COUNTED STALL_INPUT (\d+) transits (\d+) open ([01])$")
+BETWEEN = re.compile(r"^BETWEEN STALL_INPUT (\d+) counted (\d+) (\d+) open ([01]) brick (\d+) cycle (\d+)$")
 STIMULUS = re.compile(r"^STIMULUS late_halves (\d+) plane_holds (\d+) aimed_holds (\d+) aimed_quiet (\d+)$")
 FREEZE = re.compile(r"^FREEZE source (backpressure|starvation) tile (\d+) register (\S+) latency (\d+) active (\d+)$")
 START = re.compile(r"^RUN START seed (\d+) bricks (\d+) levels ([01]{4})$")
@@ -53,8 +55,8 @@ MEMORY_NAMES = [f"charge bank {bank}" for bank in range(8)] + ["potential memory
                                                                 "kernel memory"]
 # Clock gates that the bench follows: the memories' and the bank read registers' of each tile
 GATE_NAMES = MEMORY_NAMES + [f"bank read register of tile {tile}" for tile in range(8)]
-PREFIXES = ("OUT", "EVENT", "PRODUCT", "LATE", "REGISTER", "SOURCE", "STIMULUS", "FREEZE", "RUN", "GUARANTEE",
-            "RESET", "BREAK", "GATE", "VOLATILE")
+PREFIXES = ("OUT", "EVENT", "PRODUCT", "LATE", "REGISTER", "SOURCE", "COUNTED", "BETWEEN", "STIMULUS", "FREEZE",
+            "RUN", "GUARANTEE", "RESET", "BREAK", "GATE", "VOLATILE")
 
 # what the simulator itself prints at $finish
 SIMULATOR_LINES = (re.compile(r"^- \S+:\d+: Verilog \$finish$"),
@@ -177,7 +179,7 @@ def parse(text):
     report = {"beats": [], "events": [], "products": [], "late": [], "registers": {}, "sources": {},
               "freeze": {}, "stimulus": None, "start": None, "kernel": None, "end": None, "guarantees": {},
               "guarantee_fails": [], "resets": [], "breaks": [], "gates": {}, "gate_fails": [],
-              "volatile": False, "held_inverted": {}}
+              "volatile": False, "held_inverted": {}, "counted_input": None, "between": []}
     problems = []
     for number, line in enumerate(text.splitlines(), 1):
         line = line.strip()
@@ -204,6 +206,10 @@ def parse(text):
             report["registers"][match.group(1)] = int(match.group(2))
         elif match := SOURCE.match(line):
             report["sources"][match.group(1)] = int(match.group(2))
+        elif match := COUNTED.match(line):
+            report["counted_input"] = tuple(int(value) for value in match.groups())
+        elif match := BETWEEN.match(line):
+            report["between"].append(tuple(int(value) for value in match.groups()))
         elif match := STIMULUS.match(line):
             report["stimulus"] = tuple(int(value) for value in match.groups())
         elif match := FREEZE.match(line):
@@ -398,16 +404,35 @@ def check_seed(seed, code, text, expected, saturated, bricks, limit, registers,
             problems.append(f"no cycle count of source {source}")
 
     # the bench's view of the sources against the engine's own counters; the output source is idle
-    # outside the bench's count, the input source also counts before it and while the registers are read
+    # outside the bench's count. STALL_INPUT counts the missing-brick source only while a brick is in
+    # transit, which the bench follows at the port from the core reset on; with no brick in transit
+    # at the read the count cannot move, so the two must be equal.
     counted = report["sources"]
     if "STALL_OUTPUT" in registers_read and "backpressure" in counted:
         if registers_read["STALL_OUTPUT"] != counted["backpressure"]:
             problems.append(f"STALL_OUTPUT reads {registers_read['STALL_OUTPUT']}, the bench saw back-pressure "
                             f"in {counted['backpressure']} cycles")
-    if "STALL_INPUT" in registers_read and "starvation" in counted:
-        if not counted["starvation"] <= registers_read["STALL_INPUT"] <= counted["starvation"] + 200:
-            problems.append(f"STALL_INPUT reads {registers_read['STALL_INPUT']}, the bench saw starvation "
-                            f"in {counted['starvation']} cycles")
+    if report["counted_input"] is None:
+        problems.append("no count of the input stall cycles")
+    else:
+        cycles, transits, still_open = report["counted_input"]
+        if still_open:
+            problems.append("a brick was still in transit when STALL_INPUT was read")
+        if transits == 0:
+            problems.append("no brick in transit since the last core reset")
+        if "STALL_INPUT" in registers_read and registers_read["STALL_INPUT"] != cycles:
+            problems.append(f"STALL_INPUT reads {registers_read['STALL_INPUT']}, the bench counts {cycles} cycles "
+                            f"of the missing-brick source in transit ({transits} transits)")
+        if "starvation" in counted and cycles > counted["starvation"]:
+            problems.append(f"bench: {cycles} input stall cycles, but starvation in {counted['starvation']} only")
+    # one read between two bricks, where a count that lags or leads the transit by a cycle shows
+    if len(report["between"]) != 1:
+        problems.append(f"{len(report['between'])} reads of STALL_INPUT between bricks, 1 expected")
+    for value, before, after, still_open, brick, edge in report["between"]:
+        if still_open or before != after:
+            problems.append(f"bench: the count moved during the read of STALL_INPUT before brick {brick}")
+        elif value != before:
+            problems.append(f"STALL_INPUT reads {value} before brick {brick} (cycle {edge}), the bench counts {before}")
 
     # events over the limit, counted per source with the first one named
     late_events = {}
@@ -735,6 +760,12 @@ def main():
                   f"{seed_compared} potentials compared")
             print(f"seed {seed}: SATURATED reads {report['registers'].get('SATURATED', 'nothing')}, the model counts "
                   f"{report.get('saturated_model', 'nothing')} since the last core reset")
+            for value, before, _, _, brick, edge in report["between"]:
+                print(f"seed {seed}: STALL_INPUT reads {value} before brick {brick} (cycle {edge}), the bench counts "
+                      f"{before}")
+            if report["counted_input"] is not None:
+                print(f"seed {seed}: STALL_INPUT reads {report['registers'].get('STALL_INPUT', 'nothing')}, the bench "
+                      f"counts {report['counted_input'][0]} in {report['counted_input'][1]} transits")
             for reset in report["resets"]:
                 print(f"seed {seed}: core reset at cycle {reset['cycle']}, bricks from {reset['resume']} sent again, "
                       f"tags in flight {reset['tags']}, tiles frozen {reset['frozen']}")
diff --git a/tb/gce_tb.sv b/tb/gce_tb.sv
index 3396a68..6aada0e 100644
--- a/tb/gce_tb.sv
+++ b/tb/gce_tb.sv
@@ -1157,6 +1157,183 @@ module gce_tb;
     read_expect(ADDR_SHIFT, case_shift);
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Input stall count, from the ports
+  // ---------------------------------------------------------------------------------------------
+  // The missing-brick source is internal, so each cycle of a transit is known to count (every brick
+  // completed since the core reset has sent its last plane's first output beat, so none is in flight
+  // and the next half is not loaded), known not to count (a brick has sent its first output beat and
+  // cannot have finished its 5,832 cycles of compute), or unknown. The count then lies in
+  // [stall_low, stall_high], and a read is exact only where the two meet.
+  localparam int STALL_HISTORY = 1024;
+  localparam int FLIGHT_CYCLES = 5400;   // 5,832 compute cycles less a margin for the pipeline
+  localparam int LAST_PLANE_BEAT = 7 * 16;
+  localparam longint STALL_MAX = 64'h0000_0000_FFFF_FFFF;
+
+  bit stall_transit = 1'b0;
+  longint stall_low = 0;
+  longint stall_high = 0;
+  longint stall_beats = 0;               // beats taken since the core reset
+  longint stall_outputs = 0;             // output beats taken since the core reset
+  longint stall_brick_end [$];           // edge of beat 639 of each brick since the core reset
+  longint stall_brick_output [$];        // edge of the first output beat taken of each brick
+  longint stall_transit_start = -1;
+  longint stall_unknown = 0;             // transit cycles since the core reset with the source unknown
+  longint stall_low_at [STALL_HISTORY];
+  longint stall_high_at [STALL_HISTORY];
+  bit stall_moved_at [STALL_HISTORY];
+
+  longint stall_read_first = 0;         // the last read's window of edges
+  longint stall_read_last = 0;
+
+  typedef struct packed {
+    longint start;
+    longint finish;
+  } transit_t;
+  transit_t stall_transits [$];          // transits ended since the core reset, from the port edges
+
+  // 1 counted, 0 not counted, 2 unknown, for the cycle that ends at this edge
+  function automatic int missing_source();
+    int complete;
+    complete = int'(stall_beats / BEATS_IN);
+    if (complete == 0 || stall_outputs >= longint'(complete - 1) * BEATS_OUT + LAST_PLANE_BEAT + 1)
+      return 1;
+    for (int brick = 0; brick < complete; brick++)
+      if (brick < stall_brick_output.size() && cycle <= stall_brick_end[brick] + FLIGHT_CYCLES)
+        return 0;
+    return 2;
+  endfunction
+
+  always @(posedge clk) begin : stall_model
+    bit moved;
+    int source;
+    moved = 1'b0;
+    if (stall_transit) begin
+      moved = 1'b1;
+      source = missing_source();
+      if (source == 1) begin
+        stall_low++;
+        stall_high++;
+      end else if (source == 2) begin
+        stall_high++;
+        stall_unknown++;
+      end
+    end
+    if (s_axis_tvalid && s_axis_tready === 1'b1 && rst_n) begin
+      if (!stall_transit && !s_axis_tlast)
+        stall_transit_start = cycle;
+      if (s_axis_tlast && stall_transit)
+        stall_transits.push_back('{start: stall_transit_start, finish: cycle});
+      stall_transit = !s_axis_tlast;
+      stall_beats++;
+      if (stall_beats % BEATS_IN == 0)
+        stall_brick_end.push_back(cycle);
+    end
+    if (m_axis_tvalid === 1'b1 && m_axis_tready && rst_n) begin
+      if (stall_outputs % BEATS_OUT == 0)
+        stall_brick_output.push_back(cycle);
+      stall_outputs++;
+    end
+    if (!rst_n) begin
+      moved = stall_transit || stall_high != 0;
+      stall_transit = 1'b0;
+      stall_low = 0;
+      stall_high = 0;
+      stall_beats = 0;
+      stall_outputs = 0;
+      stall_unknown = 0;
+      stall_brick_end.delete();
+      stall_brick_output.delete();
+      stall_transits.delete();
+    end
+    stall_low_at[cycle % STALL_HISTORY] = stall_low;
+    stall_high_at[cycle % STALL_HISTORY] = stall_high;
+    stall_moved_at[cycle % STALL_HISTORY] = moved;
+  end
+
+  // STALL_INPUT against the model. The read may sample the count at any edge from its AR handshake
+  // to its R handshake, so the bounds span that window. With `exact` the bench must have arranged
+  // a read that the ports fix.
+  task automatic check_stall_input(input string where, input bit exact, output logic [31:0] value);
+    axil_result_t result;
+    longint first;
+    longint last;
+    longint low;
+    longint high;
+    axil_read(ADDR_STALL_INPUT, result);
+    value = result.data;
+    first = read_accept_edge - 1;
+    last = result.done_cycle;
+    stall_read_first = first;
+    stall_read_last = last;
+    if (result.aborted || result.resp !== RESP_OKAY || cycle - first >= STALL_HISTORY) begin
+      fail($sformatf("%s: STALL_INPUT read response %b%s", where, result.resp, result.aborted ? " (aborted)" : ""));
+      return;
+    end
+    low = stall_low_at[first % STALL_HISTORY];
+    high = stall_high_at[last % STALL_HISTORY];
+    for (longint edge_number = first + 1; edge_number <= last; edge_number++)
+      if (stall_moved_at[edge_number % STALL_HISTORY] && exact) begin
+        fail($sformatf("bench: %s: STALL_INPUT read from edge %0d to %0d while a brick was in transit", where,
+                       first + 1, last));
+        break;
+      end
+    if (low > STALL_MAX)
+      low = STALL_MAX;
+    if (high > STALL_MAX)
+      high = STALL_MAX;
+    if (exact && low != high)
+      fail($sformatf("bench: %s: STALL_INPUT not fixed by the ports (%0d to %0d)", where, low, high));
+    if (longint'(value) < low || longint'(value) > high)
+      fail($sformatf("%s: STALL_INPUT %0d, expected %0d%s", where, value, low,
+                     (low == high) ? "" : $sformatf(" to %0d", high)));
+    else if (low == high)
+      note($sformatf("%s: STALL_INPUT %0d as expected", where, value));
+    else
+      note($sformatf("%s: STALL_INPUT %0d within %0d to %0d (%0d transit cycles with the source unknown)", where,
+                     value, low, high, stall_unknown));
+  endtask
+
+  // A rise while a brick is in transit, between two reads less than STALL_HISTORY edges apart. Each
+  // read may sample anywhere in its window, so the rise is bounded, not exact.
+  logic [31:0] rise_value;
+  longint rise_first;
+  longint rise_last;
+
+  task automatic stall_rise_start(input string where);
+    check_stall_input(where, 1'b0, rise_value);
+    rise_first = stall_read_first;
+    rise_last = stall_read_last;
+  endtask
+
+  task automatic stall_rise_check(input string where, input longint least);
+    logic [31:0] value;
+    longint low;
+    longint high;
+    check_stall_input(where, 1'b0, value);
+    if (stall_read_last - rise_first >= STALL_HISTORY) begin
+      fail($sformatf("bench: %s: reads %0d edges apart", where, stall_read_last - rise_first));
+      return;
+    end
+    low = stall_low_at[stall_read_first % STALL_HISTORY] - stall_low_at[rise_last % STALL_HISTORY];
+    high = stall_high_at[stall_read_last % STALL_HISTORY] - stall_high_at[rise_first % STALL_HISTORY];
+    if (low < least)
+      fail($sformatf("bench: %s: a rise of %0d to %0d expected, %0d needed", where, low, high, least));
+    if (longint'(value - rise_value) < low || longint'(value - rise_value) > high)
+      fail($sformatf("%s: STALL_INPUT rose by %0d, expected %0d to %0d", where, value - rise_value, low, high));
+    else
+      note($sformatf("%s: STALL_INPUT rose by %0d, expected %0d to %0d", where, value - rise_value, low, high));
+  endtask
+
+  // transit cycles of the transits ended since `first`, from the port edges alone
+  function automatic longint transit_cycles(input int first);
+    longint total;
+    total = 0;
+    for (int index = first; index < stall_transits.size(); index++)
+      total += stall_transits[index].finish - stall_transits[index].start;
+    return total;
+  endfunction
+
   // ---------------------------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------------------------
@@ -1166,8 +1343,12 @@ module gce_tb;
     watchdog_cycles = 60000;
     start_reset();
     setup_case("workload");
+    check_stall_input("workload after reset", 1'b1, value);
     in_mode = 0;
     out_mode = 0;
+
+    // The bricks stream back to back, so that brick 1's beats meet brick 0's first bank reads;
+    // the count after one brick is read exactly in the other runs
     for (int brick = 0; brick < case_bricks; brick++)
       queue_brick(brick);
     wait_output(BEATS_OUT * case_bricks, 8000 * case_bricks);
@@ -1197,8 +1378,7 @@ module gce_tb;
     read_expect(ADDR_ERROR, 0);
     read_value(ADDR_STALL_OUTPUT, value);
     note($sformatf("STALL_OUTPUT %0d", value));
-    read_value(ADDR_STALL_INPUT, value);
-    note($sformatf("STALL_INPUT %0d", value));
+    check_stall_input("workload end", 1'b0, value);
   endtask
 
   task automatic run_stalls();
@@ -1212,19 +1392,22 @@ module gce_tb;
     in_mode = 1;
     out_mode = 1;
 
-    // brick 1 prefill arrives late, after brick 0 has left the accumulators
+    // brick 1 prefill arrives late, after brick 0 has left the accumulators; brick 1 starts once
+    // brick 0 is seen to compute, so that its charges count nothing
+    in_stop_at = BEATS_IN;
     queue_brick(0);
     queue_brick(1);
+    wait_input(BEATS_IN, 20000);
+    check_stall_input("stalls brick 0", 1'b1, count_start);
+    wait_output(1, 20000);
     in_stop_at = BEATS_IN + BEATS_CHARGE;
     wait_output(113, 20000);
-    read_value(ADDR_STALL_INPUT, count_start);
+    stall_rise_start("stalls, brick 0 finished");
     tick(800);
     read_value(ADDR_STATUS, status);
     if (status[1] !== 1'b1 || status[4] !== 1'b0)
       fail($sformatf("STATUS %h while brick 1 waits for its prefill: stall 1 and half 1 not loaded expected", status));
-    read_value(ADDR_STALL_INPUT, count_end);
-    if (count_end - count_start < 700)
-      fail($sformatf("STALL_INPUT rose by %0d over about 800 cycles of waiting for a prefill", count_end - count_start));
+    stall_rise_check("stalls, brick 1 waiting for its prefill", 700);
     in_stop_at = -1;
 
     // output held off during a drain while the next two bricks arrive: odd seeds in the last
@@ -1242,7 +1425,7 @@ module gce_tb;
     read_expect(ADDR_BRICKS, 4);
     read_expect(ADDR_ERROR, 0);
     read_value(ADDR_STALL_OUTPUT, count_start);
-    read_value(ADDR_STALL_INPUT, count_end);
+    check_stall_input("stalls end", 1'b0, count_end);
     note($sformatf("STALL_OUTPUT %0d, STALL_INPUT %0d", count_start, count_end));
     if (count_start == 0 || count_end == 0)
       fail("a stall source was never asserted");
@@ -1257,14 +1440,25 @@ module gce_tb;
     in_mode = 2;
     in_interval = 10;
     out_mode = 0;
-    read_value(ADDR_STALL_INPUT, count_start);
-    for (int brick = 0; brick < case_bricks; brick++)
+    check_stall_input("slow_input after reset", 1'b1, count_start);
+
+    // each brick waits at beat 0 until the one before has sent its last plane's first beat, so the
+    // engine waits for every brick from its first beat to its last
+    in_stop_at = in_accepted;
+    for (int brick = 0; brick < case_bricks; brick++) begin
       queue_brick(brick);
+      if (brick > 0)
+        wait_output(BEATS_OUT * (brick - 1) + LAST_PLANE_BEAT + 1, 12000);
+      in_stop_at = BEATS_IN * (brick + 1);
+      wait_input(BEATS_IN * (brick + 1), 12000);
+      check_stall_input($sformatf("slow_input brick %0d", brick), 1'b1, count_end);
+    end
+    in_stop_at = -1;
     wait_output(BEATS_OUT * case_bricks, 12000 * case_bricks);
-    read_value(ADDR_STALL_INPUT, count_end);
-    note($sformatf("STALL_INPUT rose by %0d", count_end - count_start));
-    if (count_end - count_start < 200)
-      fail("STALL_INPUT hardly rose while the engine waited for slow input");
+    check_stall_input("slow_input end", 1'b1, count_end);
+    note($sformatf("STALL_INPUT rose by %0d over %0d transit cycles", count_end - count_start, transit_cycles(0)));
+    if (longint'(count_end - count_start) != transit_cycles(0))
+      fail("STALL_INPUT differs from the transit cycles of bricks sent to a waiting engine");
     read_expect(ADDR_BRICKS, case_bricks);
     tick(1000);
   endtask
@@ -1313,6 +1507,148 @@ module gce_tb;
       fail($sformatf("STALL_OUTPUT %0d after repeated output holds", value));
   endtask
 
+  // STALL_INPUT by the rule of release 2.1. Every brick goes to an idle engine, which waits for it
+  // from its first beat to its last, so each count is the sum of the transits seen at the port.
+  task automatic expect_stall_input(input string where, input longint expected);
+    logic [31:0] value;
+    check_stall_input(where, 1'b1, value);
+    if (stall_low != expected)
+      fail($sformatf("bench: %s: model %0d against %0d from the transits", where, stall_low, expected));
+    if (longint'(value) != expected)
+      fail($sformatf("%s: STALL_INPUT %0d, %0d expected", where, value, expected));
+  endtask
+
+  // the transits since index `first`, which must number `count`
+  task automatic transits_since(input int first, input int count, input string where, output longint total);
+    if (stall_transits.size() != first + count)
+      fail($sformatf("bench: %s: %0d transits, %0d expected", where, stall_transits.size() - first, count));
+    for (int index = first; index < stall_transits.size(); index++)
+      note($sformatf("%s: transit from edge %0d to %0d", where, stall_transits[index].start,
+                     stall_transits[index].finish));
+    total = transit_cycles(first);
+  endtask
+
+  task automatic run_stall_input();
+    localparam int PAUSE = 137;
+    longint expected;
+    longint cycles;
+    longint start;
+    longint base;
+    int first;
+    logic [31:0] status;
+    watchdog_cycles = 90000;
+    start_reset();
+
+    // idle after reset
+    expect_stall_input("after reset", 0);
+    setup_case("small");
+    tick(1000);
+    read_value(ADDR_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("STATUS %h while idle after reset: stall expected", status));
+    expect_stall_input("idle after reset", 0);
+
+    // one brick with s_axis_tvalid low for PAUSE cycles after beat 199
+    in_mode = 0;
+    out_mode = 0;
+    base = out_beats;
+    start = in_accepted;
+    first = stall_transits.size();
+    in_stop_at = start + 200;
+    queue_brick(0);
+    wait_input(start + 200, 3000);
+    tick(PAUSE);
+    in_stop_at = -1;
+    wait_input(start + BEATS_IN, 3000);
+    transits_since(first, 1, "paused brick", expected);
+    if (expected < BEATS_IN - 1 + PAUSE)
+      fail($sformatf("bench: paused brick in transit for %0d cycles only", expected));
+    expect_stall_input("paused brick", expected);
+
+    // idle after the job's last brick, computing and then idle
+    tick(1000);
+    expect_stall_input("paused brick computing", expected);
+    wait_output(base + BEATS_OUT, 10000);
+    tick(2000);
+    expect_stall_input("idle after the last brick", expected);
+
+    // core reset after beat 300 of a brick, then the first brick after the release
+    start = in_accepted;
+    queue_brick(1);
+    wait_input(start + 301, 3000);
+    rst_n = 1'b0;
+    drop_expected();
+    tick(RESET_CYCLES);
+    rst_n = 1'b1;
+    in_queue.delete();
+    in_pushed = in_accepted;
+    in_stop_at = in_accepted;
+    in_restart = 1'b1;
+    tick(4);
+    expect_stall_input("after a core reset in mid-brick", 0);
+    write_expect(ADDR_SHIFT, case_shift);
+    tick(300);
+    expect_stall_input("idle after the core reset", 0);
+    base = out_beats;
+    start = in_accepted;
+    queue_brick(1);
+    in_stop_at = -1;
+    wait_input(start + BEATS_IN, 3000);
+    transits_since(0, 1, "first brick after the core reset", expected);
+    expect_stall_input("first brick after the core reset", expected);
+    wait_output(base + BEATS_OUT, 10000);
+
+    // AXI4-Lite resets between bricks, while beats flow and while a brick waits at beat 400
+    axil_reset_pulse();
+    expect_stall_input("after an AXI4-Lite reset between bricks", expected);
+    base = out_beats;
+    start = in_accepted;
+    first = stall_transits.size();
+    in_stop_at = start + 400;
+    queue_brick(0);
+    wait_input(start + 250, 3000);
+    axil_reset_pulse();
+    wait_input(start + 400, 3000);
+    tick(20);
+    axil_reset_pulse();
+    tick(20);
+    in_stop_at = -1;
+    wait_input(start + BEATS_IN, 3000);
+    transits_since(first, 1, "brick with AXI4-Lite resets", cycles);
+    expected += cycles;
+    expect_stall_input("brick with AXI4-Lite resets", expected);
+    wait_output(base + BEATS_OUT, 10000);
+    axil_reset_pulse();
+    expect_stall_input("after an AXI4-Lite reset after the brick", expected);
+
+    // tlast on beat 300 ends the transit, so the read in the pause after it is exact, and beat 301
+    // starts another that ends at beat 639
+    base = out_beats;
+    start = in_accepted;
+    first = stall_transits.size();
+    in_stop_at = start + 301;
+    queue_brick(1, 1'b1);
+    wait_input(start + 301, 3000);
+    tick(PAUSE);
+    transits_since(first, 1, "beats 0 to 300", cycles);
+    expect_stall_input("malformed brick, paused after tlast on beat 300", expected + cycles);
+    tick(PAUSE);
+    in_stop_at = -1;
+    wait_input(start + BEATS_IN, 3000);
+    transits_since(first, 2, "malformed brick", cycles);
+    expected += cycles;
+    expect_stall_input("malformed brick", expected);
+    note($sformatf("malformed brick: %0d cycles from beat 0 to beat 639, %0d of them in transit",
+                   stall_transits[first + 1].finish - stall_transits[first].start,
+                   stall_transits[first + 1].finish - stall_transits[first + 1].start +
+                   stall_transits[first].finish - stall_transits[first].start));
+    wait_output(base + BEATS_OUT, 10000);
+    read_expect(ADDR_ERROR, 32'h1);
+    write_expect(ADDR_ERROR, 32'h1);
+    expect_stall_input("end", expected);
+    read_expect(ADDR_BRICKS, 3);
+  endtask
+
   // time of one write transfer, from the request on the port to its response
   task automatic measure_write(input logic [11:0] addr, input logic [31:0] data, output int length);
     axil_result_t result;
@@ -1735,6 +2071,7 @@ module gce_tb;
     read_expect(ADDR_SHIFT, 32'h0);
     read_expect(ADDR_BRICKS, 32'h0);
     read_expect(ADDR_STALL_OUTPUT, 32'h0);
+    read_expect(ADDR_STALL_INPUT, 32'h0);
     read_expect(ADDR_ERROR, 32'h0);
     read_expect(ADDR_SATURATED, 32'h0);
     read_expect(ADDR_STATUS, 32'h0, 32'h0000_001D);
@@ -1823,7 +2160,9 @@ module gce_tb;
     write_expect(kernel_addr(3, level), 32'h0000_7FFF ^ {16'h0, kernel_shadow[3][level]}, 4'hF, RESP_SLVERR);
     read_expect(kernel_addr(100, 0), 32'h0, '1, RESP_SLVERR);
 
-    // malformed brick: kind flipped on beats 100 and 600, tlast on beat 300
+    // malformed brick: kind flipped on beats 100 and 600, tlast on beat 300; sent once brick 0 is
+    // seen to compute, so that its transit counts nothing
+    wait_output(1, 10000);
     queue_brick(1, 1'b1);
     wait_input(2 * BEATS_IN, 10000);
     read_expect(ADDR_ERROR, 32'h1);
@@ -1859,13 +2198,14 @@ module gce_tb;
     read_value(ADDR_STALL_OUTPUT, second);
     if (second != first)
       fail("STALL_OUTPUT rose with no back-pressure");
-    // an idle engine waits for a brick, so the missing-brick source is asserted
-    read_value(ADDR_STALL_INPUT, first);
+    // an idle engine waits for a brick, so the missing-brick source is asserted, but with no brick
+    // in transit nothing is counted
+    check_stall_input("registers, idle", 1'b1, first);
     tick(300);
-    read_value(ADDR_STALL_INPUT, second);
+    check_stall_input("registers, 300 cycles later", 1'b1, second);
     read_value(ADDR_STATUS, status);
-    if (second - first < 290)
-      fail($sformatf("STALL_INPUT rose by %0d over about 300 idle cycles", second - first));
+    if (second != first)
+      fail($sformatf("STALL_INPUT rose by %0d over 300 idle cycles", second - first));
     if (status[1] !== 1'b1)
       fail($sformatf("STATUS %h while idle: stall expected", status));
   endtask
@@ -2187,13 +2527,18 @@ module gce_tb;
     queue_brick(3);
     format_expected = 1'b0;
     check_report("first reads after the core reset", 1'b1, done_cycle);
+    check_stall_input("saturation, after the core reset", 1'b1, value);
     write_expect(ADDR_SHIFT, case_shift);
     tick(800);
     check_report("800 cycles after the core reset", 1'b1, done_cycle);
+    check_stall_input("saturation, 800 cycles after the core reset", 1'b1, value);
 
     // brick 1 again, malformed, then brick 2 with holds over plane ends and brick 3 with random
-    // back-pressure
+    // back-pressure; brick 2 waits at beat 0 for a read
     format_expected = 1'b1;
+    in_stop_at = start + BEATS_IN;
+    wait_input(start + BEATS_IN, 20000);
+    check_stall_input("saturation, brick 1 after the core reset", 1'b1, value);
     in_stop_at = start + 2*BEATS_IN - 1;
     brick_report("saturate_both brick 1 after the reset", base + BEATS_OUT, start + 3*BEATS_IN - 1);
     out_mode = 3;
@@ -2206,8 +2551,7 @@ module gce_tb;
     note($sformatf("STALL_OUTPUT %0d since the core reset", value));
     if (value == 0)
       fail("bench: no back-pressure after the core reset");
-    read_value(ADDR_STALL_INPUT, value);
-    note($sformatf("STALL_INPUT %0d since the core reset", value));
+    check_stall_input("saturation end", 1'b0, value);
     if (value == 0)
       fail("bench: no missing-brick stall after the core reset");
     if (!report_error)
@@ -2249,6 +2593,7 @@ module gce_tb;
       "registers": run_registers();
       "backpressure": run_backpressure();
       "saturation": run_saturation();
+      "stall_input": run_stall_input();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         known = 1'b0;
diff --git a/tb/stall_run_tb.sv b/tb/stall_run_tb.sv
index 721a170..c9ddd54 100644
--- a/tb/stall_run_tb.sv
+++ b/tb/stall_run_tb.sv
@@ -597,6 +597,32 @@ module stall_run_tb;
     missing_previous = dut.missing_brick === 1'b1;
   end
 
+  // ---------------------------------------------------------------------------------------------
+  // Input stall count: cycles of the missing-brick source while a brick is in transit at the port,
+  // from the edge after a brick's first beat to the edge of its beat with tlast
+  // ---------------------------------------------------------------------------------------------
+  bit in_transit = 1'b0;
+  longint input_stall_cycles = 0;
+  longint input_transits = 0;
+  int pause_brick = -1;
+  bit pause_read = 1'b0;
+
+  // missing_previous holds the source in the cycle that ends at this edge
+  always @(posedge clk) begin : input_stall_count
+    if (in_transit && missing_previous)
+      input_stall_cycles++;
+    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
+      if (!in_transit && !s_axis_tlast)
+        input_transits++;
+      in_transit = !s_axis_tlast;
+    end
+    if (!rst_n) begin
+      in_transit = 1'b0;
+      input_stall_cycles = 0;
+      input_transits = 0;
+    end
+  end
+
   // ---------------------------------------------------------------------------------------------
   // Top's guarantees at the pins of every tile, read at the falling edge before the rising edge
   // that takes them, which is edge cycle + 1
@@ -1118,6 +1144,14 @@ module stall_run_tb;
       end
     if ($test$plusargs("core_reset"))
       core_reset_beat = $urandom_range(BEATS_OUT / 2, (bricks - 1) * BEATS_OUT);
+
+    // one brick waits before its beat 0, with the brick before it loaded while its predecessor
+    // computes, so that STALL_INPUT is read between transits with the engine busy or just idle
+    pause_brick = $urandom_range(2, bricks - 2);
+    late_beat[pause_brick] = pause_brick * BEATS_IN;
+    late_cycles[pause_brick] = $urandom_range(500, 3000);
+    late_drained[pause_brick] = 1'b0;
+    late_beat[pause_brick - 1] = -1;
     $display("RUN START seed %0d bricks %0d levels %b", seed, bricks, levels_used);
 
     // resets at the minimum length, then the kernel lanes in use and the shifts
@@ -1140,6 +1174,14 @@ module stall_run_tb;
 
     while (out_beats < bricks * BEATS_OUT) begin
       tick();
+      if (!pause_read && late_active && late_brick == pause_brick && !in_transit) begin
+        longint counted;
+        counted = input_stall_cycles;
+        axil_read(ADDR_STALL_INPUT, value);
+        $display("BETWEEN STALL_INPUT %0d counted %0d %0d open %0d brick %0d cycle %0d", value, counted,
+                 input_stall_cycles, in_transit, pause_brick, cycle);
+        pause_read = 1'b1;
+      end
       if (core_reset_beat >= 0 && out_beats >= core_reset_beat) begin
         core_reset_beat = -1;
         tick($urandom_range(0, 728));
@@ -1163,6 +1205,7 @@ module stall_run_tb;
     $display("REGISTER STALL_OUTPUT %0d", value);
     axil_read(ADDR_STALL_INPUT, value);
     $display("REGISTER STALL_INPUT %0d", value);
+    $display("COUNTED STALL_INPUT %0d transits %0d open %0d", input_stall_cycles, input_transits, in_transit);
     axil_read(ADDR_ERROR, value);
     $display("REGISTER ERROR %0d", value);
     axil_read(ADDR_SATURATED, value);
