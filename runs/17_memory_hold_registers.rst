Memory wrappers' hold registers in the random-stall run
=======================================================

Since the memory clock gates (runs/13), the memory model sees no clock edge
while ``ce`` is low, so it no longer inverts its output between accesses,
and a kernel or potential wrapper without its hold register passed every
bench. These runs give the random-stall run (``tb/stall_run_tb.sv``,
``scripts/stall_run.py``) that reach back. The RTL, the models and the
locked bench are unchanged. Runs on commit 84db0e5 (the first row on its
working copy before the change), two seeds of four bricks unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - what it showed
   * - the macro output (the wrapper's net from the model's port) forced to
       the model's word, inverted after each edge without ``ce``
     - all 2,048 potentials of each seed wrong (0 or -1); then, with
       the force renewed at every change, the simulator stopped (active
       region did not converge)
     - the simulator joins a port's nets, so the forced net is the model's
       output itself and the force feeds back on its own operand
   * - the wrapper's output forced to what the wrapper shows with that word:
       its hold register when held, else the inverted word
     - STALL RUN PASS, 4,096 potentials
     - the engine is right with outputs that are not kept between accesses,
       as with the ungated model of release 1.0
   * - the same with ``--no-memory-hold`` (the kernel and potential
       wrappers' ``held`` forced to 0 in the first seed)
     - STALL RUN FAIL, 21 problems: potentials off in seed 1 from brick 0
     - the run now needs those hold registers
   * - ``--no-memory-hold --kept-memory-outputs`` (outputs as the gated
       model keeps them)
     - STALL RUN PASS
     - without the new option the weakness stands, as in the sign-off bench
   * - ``make check-stall-run``: four seeds of 16 bricks, each with a core
       reset in mid-traffic
     - STALL RUN PASS, 32,768 potentials, worst freeze latency 3 cycles,
       30 s
     - falling edges at which a wrapper showed its hold register over an
       inverted word: charge banks 177,779 to 177,846, potential memories
       131,794 and 132,033, kernel memory 178,447

The option is on by default (``--kept-memory-outputs`` turns it off), so
``make own-checks`` and ``make ci`` run it. The run fails if any memory's
count is zero. The sign-off's own bench (``tb/gce_tb.sv``) is locked and
keeps the gated model as it is, so it still passes a kernel or potential
wrapper without its hold register.
