Mutant survivors
================

The sign-off's mutant check of commit 1d08b71 left 3 of 30 drawn mutants and
4 of 20 control mutants alive at the tile level, and 3 of 30 at the top. Each
got a look at the moment it acts. We reran the function checks alone after
each change (``signoff run CONFIG --only design,bench,coverage,mutants``),
with the sign-off's default draw.

Only one survivor changes what the ports see. The top's mutant 30
(rtl/gce_sequencer.sv:206, ``read_request`` stuck at 1) turns the first
cycle after an idle freeze into a bank read, which takes a write cycle from
the input stream. No data goes wrong, so the bench passed. The workload run
now checks the input rate (beats at most 2 cycles apart while the banks are
idle, at most 5 while a brick computes, from the read schedule); the design
waits at most 5 cycles and the mutant 6. The brick-0 bound was also shown to
fail on a charge writer without pipelining, which waits 4 and 7 cycles.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (1d08b71)
     - after (4de1911)
   * - top, 30 drawn
     - 27 caught (90%)
     - 28 caught (93.3%), mutant 30 in the workload run
   * - top, 20 control
     - 20 (100%)
     - 20 (100%)
   * - tile, 30 drawn
     - 27 caught (90%), 1 set aside
     - same
   * - tile, 20 control
     - 16 (80%)
     - same
   * - lines and branches
     - 100%
     - 100%

The other nine survivors change nothing that reaches the top's ports. Top 22
is a counter that wraps instead of saturating after 2^32 - 1 cycles, more than
a day of simulation. The rest (tile 5, 7, 22, 96, 99, 105, 107 and top 25) act
only in a reset shorter than the top ever gives, in empty slots that the top
sends only between planes, or in a freeze that reloads the value the register
takes when the freeze ends. For each we proved the mutated tile equal to the
original under the top's guarantees, and showed each proof failing once the
guarantee it rests on is taken away (``make mutant-proofs``; the cases and
their expected outcomes are in tests/mutant_proofs/cases.txt). The
specification's verification section lists every survivor with its place,
its change and the proof. Probes of all ten bench runs confirmed the
guarantees at tile 0 (66 resets of at least 8 edges with the feeds quiet, 269
well-formed planes, 21,636 head operations each right after a stage).

Not done: tile 22's result proof is bounded to 120 cycles, since the
unbounded proof gave no answer in 25 minutes, twice. The guarantees were
checked by simulation over the ten runs, not proved. No run freezes a last
product in column 3, where tile 99 acts. gatesim was not rerun between these
runs; the release run's whole sign-off covers it (runs/10).
