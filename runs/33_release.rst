Release 3.1 from a clean clone
==============================

Release 3.1 is commit f6e4ae9. It was built from a clean clone of that
commit beside the locked limits, with an empty home folder, 12 threads for
the flow and 8 for the own checks, into a build folder that started empty,
one step after another, 97 minutes from the first step to the end of the
last ``--release`` run. No file was mended during the run: every step below
ran at f6e4ae9. A first run at 18a0ace failed the hand-off alone; it is
described after the release run. Times are UTC, 26 December 2026.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
     - result
   * - ``make THREADS=12 CHECK_THREADS=8 signoff``
     - 16:14
     - 70
     - exit 0. Both levels from the RTL to GDS with the tile's views (GDS
       of the top at 16:18); SIGNOFF PASS for ``gce_tile`` (28 checks),
       ``gce_top`` (30 checks, record 17 of 17), ``gce_tile_1250`` (28) and
       ``gce_top_1250`` (30, record 17 of 17), one at a time; OWN CHECKS
       PASS (ended 17:14); HANDOFF PASS (ended 17:24, 43 files)
   * - ``signoff run signoff/gce_tile.toml --release``
     - 17:28
     - 4
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/gce_top.toml --release``
     - 17:32
     - 8
     - SIGNOFF PASS, 30 checks, record 17 of 17
   * - ``signoff run signoff/gce_tile_1250.toml --release``
     - 17:40
     - 4
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/gce_top_1250.toml --release``
     - 17:44
     - 8
     - SIGNOFF PASS, 30 checks, record 17 of 17

The ``--release`` runs ran one at a time, each tile before its top, since
the top's configuration reads its tile's sign-off report. CI (``.ci/run``
from another clean clone of f6e4ae9 with an empty home folder) ran beside
the own checks from 16:49 and passed in 565 s.

The layouts are those of the working build of runs/32 at fddd902 and of the
first run at 18a0ace: the top's and the tile's final DEFs and netlists equal
them byte for byte (``md5sum``). The tile's final DEF and netlist also equal
those of release 3.0, rebuilt for the comparison at c4cc52d.

Figures
-------

From the sign-off reports of the release run (``build/signoff/*/report.json``)
and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz (``*_1250``)
     - 1.125 GHz
     - release 3.0 at 1.25 GHz (runs/31)
   * - setup at SS / hold at FF, tile
     - +19.0 / +11.2 ps
     - +108.0 / +11.2 ps
     - +19.0 / +11.2 ps
   * - setup at SS / hold at FF, top
     - +21.4 / +12.1 ps
     - +110.4 / +12.1 ps
     - +26.6 / +12.3 ps
   * - power on the workload run, typical: tile / top (limit)
     - 7.26 / 116.85 mW (131)
     - 6.54 / 108.61 mW (118)
     - 7.26 / 116.38 mW
   * - static IR drop at the rule's offset: tile / top
     - 0.33% / 1.96%
     - 0.29% / 1.86%
     - 0.33% / 1.96%
   * - flat timing, whole engine, setup at SS / hold at FF
     - +13.6 / +11.2 ps
     - +102.6 / +11.2 ps
     - +18.4 / +11.2 ps
   * - clock insertion and skew, ``clk``
     - 440.5 ps, 81.8 ps
     - the same tree
     - 429.1 ps, 80.8 ps
   * - capture mode from ``scan_en`` and the resets, setup at SS / hold at FF
     - +2,092.9 / +7.7 ps
     - the same (5.0 ns)
     - +2,210.7 / +14.9 ps
   * - mutants, tile / top, all and control
     - 90% and 80% / 93.3% and 95%
     - the same
     - the same

From the ``--release`` runs:

.. code-block:: text

   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   figures: bench_brick_cycles=5832 synth_cells=9470 die_area_um2=3070
        core_area_um2=2834.4 cell_area_um2=1707.8 wire_length_um=47128
        power_mw=6.5366 period_ns=0.889 setup_slack_ns=0.10799
        hold_slack_ns=0.011246 timed_endpoints=7873 exceptions=5
        excepted_endpoints=9
   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_brick_cycles=5832 synth_cells=16741 die_area_um2=52488
        core_area_um2=50407 cell_area_um2=3920.8 wire_length_um=3.2944e+05
        power_mw=108.61 period_ns=0.889 setup_slack_ns=0.11045
        hold_slack_ns=0.012117 timed_endpoints=20912 exceptions=11
        excepted_endpoints=1128 max_delays_ns=5.889 multicycles=3
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   figures: bench_brick_cycles=5832 synth_cells=9470 die_area_um2=3070
        core_area_um2=2834.4 cell_area_um2=1707.8 wire_length_um=47128
        power_mw=7.2618 period_ns=0.8 setup_slack_ns=0.018989
        hold_slack_ns=0.011246 timed_endpoints=7873 exceptions=5
        excepted_endpoints=9
   SIGNOFF PASS gce_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_brick_cycles=5832 synth_cells=16741 die_area_um2=52488
        core_area_um2=50407 cell_area_um2=3920.8 wire_length_um=3.2944e+05
        power_mw=116.85 period_ns=0.8 setup_slack_ns=0.021446
        hold_slack_ns=0.012117 timed_endpoints=20912 exceptions=11
        excepted_endpoints=1128 max_delays_ns=5.8 multicycles=3
   SIGNOFF PASS gce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(The figures lines are wrapped here; the run prints each on one line, and
the times after each check's items are left out.)

From ``make signoff``'s own checks and hand-off:

.. code-block:: text

   FLAT TIMING PASS (ss setup)                  800 ps: whole engine +13.6 ps
   FLAT TIMING PASS (ff hold)                   800 ps: whole engine +11.2 ps
   FLAT TIMING PASS (ss setup)                  889 ps: whole engine +102.6 ps
   FLAT TIMING PASS (ff hold)                   889 ps: whole engine +11.2 ps
   CAPTURE TIMING PASS (ss setup and recovery)  +2,092.9 ps
   CAPTURE TIMING PASS (ff hold and removal)    +7.7 ps
   CLOCK REPORT PASS (ss)                       clk 440.5 ps, skew 81.8 ps; clk_axil 408.6 ps
   CLOCK REPORT PASS (ff)
   CLOCK SLEW PASS (gce_tile func ss)           and 7 more such lines, one for each level, mode and corner
   TARGETS PASS                                 SLVT 11.5% of 116,252 cells; tile utilization 60.8%
   SCAN SHIFT PASS (90 chains, two loads around a capture, resets released and asserted)
   STALL PROBE PASS (freeze limit 3, operand limit 5)
   STALL RUN PASS (4 seeds, 32768 potentials, worst freeze latency 3 cycles, 22 s)
   RESET X PASS
   SATURATION MUTANTS PASS (28 of 32 caught, 2 proved equivalent, 2 left to the limit check, 376 s)
   INPUT STALL MUTANTS PASS (12 of 13 caught by the bench, 1 by the random-stall run, 171 s)
   LEF PINS PASS
   OWN CHECKS PASS
   HANDOFF SDC PASS (16 figures within 1 ps of sign-off)
   HANDOFF LEF PASS (2 levels)
   HANDOFF SUMMARY PASS (4 configurations signed off, 24 check reports)
   HANDOFF PASS (build/handoff, README lists the files)

The text after a verdict is taken from the same check's report. Every own
check's report equals the first run's at 18a0ace but for the run times it
gives.

IR drop over the bump grid
--------------------------

``make ir-offsets-fine`` ran on the working build at 18a0ace
(runs/32's clone, its layouts equal to the release run's) on
``gce_top_1250`` with the tile's power from ``gce_tile_1250``: 32 offsets at
12.5 um steps over the bump grid's period and 16 finer points around the
worst. It started at 14:23 with four offsets at a time, was stopped at
14:35 to free cores for the first release run's sign-off, and started again
at 14:52 with six at a time (``IR_FINE_JOBS=6``), the make target taking the
offsets already finished again; it ended at 15:30:

.. code-block:: text

   worst offset 62.5, 0: 2.38%
   IR OFFSETS PASS (all 48 offsets within 2.5%)

It did not run in the release clone, and the hand-off holds no report of it.

The first run at 18a0ace
------------------------

From a clean clone of 18a0ace, with the same settings (14:22 to 15:40),
``make signoff`` built both levels, gave SIGNOFF PASS for the four
configurations (the tops with ``record`` 17 of 17, from the figures that
runs/32's working build had recorded) and passed every own check, and
exited 2 on the hand-off:

.. code-block:: text

   gce_top_func FF hold              4.797 ps  sign-off     12.117 ps  difference  -7.320 ps  FAIL
   gce_top_shift FF hold             1.943 ps  sign-off     12.117 ps  difference -10.174 ps  FAIL
   HANDOFF SDC FAIL (12 of 16 figures within 1 ps of sign-off)

(the 1.25 GHz files gave the same two figures). The hand-off's SDC files
were resolved at SS, so their port budgets counted from the register nearest
the mean clock arrival at SS, ``u_bank_read.g_tile[4].charge[6]``. That
register sits behind its bank read gate and the gate's delay buffer, and at
FF its clock lands at 209.4 ps early and 241.7 ps late, 10.6 ps ahead of the
mean of 236.2 ps (both midway between early and late). Sign-off times FF in
a session of its own and picks again, ``u_stream_in.entry[80]`` at
236.4 ps. The worst hold path read from the hand-off ran from
``m_axis_tready`` to ``u_stream_out.backpressure``, counted from the SS
register.

A file resolved with SS and FF both loaded, whose register is the one
nearest the mean at both corners, passed every FF figure and read setup at
SS 3.4 ps off sign-off (``gce_top_func`` +113.9 ps against +110.4,
``gce_top_shift`` 3.4 ps under). So each corner has its own file (f6e4ae9):
the SS files keep their names and the FF files carry ``_ff`` after the
grade. ``make handoff`` on the first run's build then passed, all 16 figures
equal to sign-off's within 1 ps, with 43 files.
