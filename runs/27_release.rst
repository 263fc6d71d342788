Release 2.1 from a clean clone
==============================

Release 2.1 was built from a clean clone of the repository beside the
locked limits, with an empty home folder and 8 threads, into a build folder
that started empty. The steps and their times:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start
     - minutes
     - result
   * - ``make signoff``
     - 332f168 (4a4af16 from 13:56)
     - 13:22
     - 63
     - both levels built from the RTL to GDS; SIGNOFF PASS for ``gce_tile``
       (28 checks) and ``gce_top`` (30 checks, record 17 of 17); OWN CHECKS
       PASS. The target's recipe had no ECO step
   * - ``signoff run signoff/gce_tile.toml --release``
     - 4a4af16
     - 14:26
     - 8
     - SIGNOFF PASS, 28 checks
   * - ``make eco-signoff``
     - 3c28763
     - 14:32
     - 54
     - the ECO's layout (15 nets rerouted), its GDS and views; the ECO's
       sign-off failed on size, equivalence, gate-level simulation and
       record, because no rule had synthesized the patched copy
       (``files.synth: there is no file build/eco/synth.v``); the other 27
       checks passed. LEF PINS, ECO LAYERS, GDS MASKS and the spare report
       passed; OWN CHECKS PASS in the patched copy on the ECO's top and the tile. The target ended with exit 2 from the sign-off
   * - ``make eco-synth``
     - 3c28763
     - 14:48
     - 1
     - the patched copy's synthesis, the reference of the ECO's equivalence
   * - ``signoff run signoff/gce_top_stall_input.toml --release``
     - 3c28763 (b044029 from 20 s in, a make rule alone)
     - 15:26
     - 15
     - SIGNOFF PASS, 31 checks, record 16 of 16, mutants 28 of 30 and 19 of 20
   * - ``make eco-handoff``
     - b044029
     - 15:41
     - 7
     - HANDOFF PASS: SDC within 1 ps of sign-off (8 figures), both abstracts, flat timing, masks, summary (2 levels signed off, 22 check reports)

Three make rules were missing or out of order, and each was mended during the run without
touching a layout. The clone was moved to each new commit as the run went on,
and the differences in each move are in make rules and documents alone:

* at 4a4af16, 34 minutes into ``make signoff``, the hand-off's step order
  (the ECO's files before the README step), before any hand-off rule ran;
* at 3c28763, after ``make signoff``, the ECO step in ``make signoff``'s
  recipe, which release 1.2 had and release 2.0 had dropped with its ECO. The
  ECO was therefore made by ``make eco-signoff`` as a step of its own;
* at b044029, the synthesis as a prerequisite of ``make eco-signoff``. A
  functional ECO reached it through its patch step, and the metal-only stage
  does not.

So ``make signoff`` did not run at the release commit in one piece. Its parts
ran on the same inputs: the base levels in the first step, the ECO in the
third, and the ECO's whole sign-off in the ``--release`` run. The recorded
figures of all three configurations, written from the working build before
the run, held at the first try: the base top's and the ECO's ``record``
checks compared every figure within 2%, apart from the ECO's
``synth_cells``, which the run without synthesis could not measure.

The run took 147 minutes from the first step to the hand-off. The layouts
are the working build's: the tile's and the base top's final DEFs equal
release 2.0's, and the ECO's final DEF equals that of runs/26, byte for
byte.

From the ECO's ``--release`` run:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   figures: bench_brick_cycles=5832 synth_cells=16978 die_area_um2=52488 ... power_mw=106.88
     period_ns=0.889 setup_slack_ns=0.048498 hold_slack_ns=0.012336 ...
   SIGNOFF PASS gce_top_stall_input: 31 passed; not applicable: antenna, rebuilt, faults

From the ECO's checks and hand-off:

.. code-block:: text

   nets with other wiring 15: 9 kept, 6 new, 0 removed
   masks to renew: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   GDS MASKS PASS
   PASS 400 spares in place, 6 taken and in use, the others tied, unloaded and clocked
   seed 1: STALL_INPUT reads 2763 before brick 3 (cycle 21333), the bench counts 2763
   seed 1: STALL_INPUT reads 10737, the bench counts 10737 in 6 transits
   INPUT STALL MUTANTS PASS (12 of 13 caught by the bench, 1 by the random-stall run)
   HANDOFF PASS (build/eco/levels/handoff, README lists the files)

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs/25)
     - release 2.1
   * - setup at SS / hold at FF, top
     - +59.0 / +12.3 ps
     - +48.5 / +12.3 ps
   * - setup / hold, tile
     - +27.4 / +11.5 ps
     - the same (the tile is release 2.0's)
   * - power on the workload run
     - 106.89 mW
     - 106.88 mW
   * - static IR drop of the top at the rule's offset
     - 1.88%
     - 1.88%; the bump-grid scan was not run again, since the grid is
       unchanged
   * - flat timing, whole engine, setup / hold
     - +27.4 / +11.5 ps
     - +27.4 / +11.5 ps (inside the top +45.6 / +12.6 ps)
   * - clock insertion and skew, ``clk``
     - 423.4 ps, 77.0 ps
     - 423.4 ps, 77.0 ps
   * - capture mode, hold / removal at FF
     - +16.0 / +119.8 ps
     - +17.3 / +121.1 ps
   * - mutants, top's draw, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - cells added, removed, resized, moved / nets rerouted
     - n/a
     - 0, 0, 0, 0 / 15

After the release steps, ``make signoff`` ran again in the same clone at
d304722, which differs from b044029 in documents alone. With every stage up
to date it ran both levels' sign-off (SIGNOFF PASS), the own checks (OWN
CHECKS PASS) and ``make eco-signoff`` with the ECO's sign-off (SIGNOFF PASS),
masks, spares and own checks, and exited 0 (106 minutes).

Not run: the bump-grid scan (``make ir-offsets-fine``), since the grid and
the IR at the rule's offset are release 2.0's; ``signoff run --release`` on
the base top, whose layout is release 2.0's and whose whole sign-off passed
in the first step.
