Release 3.0 from a clean clone
==============================

Release 3.0 is commit c4cc52d. It was built from a clean clone of that
commit beside the locked limits, with an empty home folder, 12 threads for
the flow and 8 for the own checks, into a build folder that started
empty, one step after another. No file was mended during the run: every
step below ran at c4cc52d. The steps and their start times (UTC, 26 December 2026), 153
minutes from the first step to the end of the last ``--release`` run:

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
     - result
   * - ``make THREADS=12 CHECK_THREADS=8 signoff``
     - 00:12
     - 103
     - exit 0. Both levels from the RTL to GDS with the tile's views
       (5 minutes); SIGNOFF PASS for ``gce_tile`` (28 checks), ``gce_top``
       (30 checks, record 17 of 17), ``gce_tile_1250`` (28) and
       ``gce_top_1250`` (30, record 17 of 17), one at a time (40 minutes);
       OWN CHECKS PASS (47 minutes); HANDOFF PASS (11 minutes)
   * - ``signoff run signoff/gce_tile.toml --release``
     - 02:02
     - 7
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/gce_top.toml --release``
     - 02:09
     - 15
     - SIGNOFF PASS, 30 checks, record 17 of 17
   * - ``signoff run signoff/gce_tile_1250.toml --release``
     - 02:24
     - 8
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/gce_top_1250.toml --release``
     - 02:32
     - 13
     - SIGNOFF PASS, 30 checks, record 17 of 17
   * - ``make ir-offsets-fine IR_FINE_JOBS=6``
     - 02:56
     - 66
     - IR OFFSETS PASS: all 48 offsets within 2.5% at 1.25 GHz power, worst 2.37% at (62.5, 0) um

The ``--release`` runs ran one at a time, each tile before its top, since
the top's configuration reads its tile's sign-off report.

The layouts are the working build's of runs/30: both levels' final DEFs and
netlists equal it, byte for byte, and ``scripts/gds_masks.py`` with no layer
allowed to differ found every layer of both GDS files equal (6,052 cell
layers of the tile, 11,660 of the top). Every own check's report equals the
working build's but for the times it gives.

Figures
-------

From the sign-off reports of the release run (``build/signoff/*/report.json``)
and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz (``*_1250``)
     - 1.125 GHz
     - release 2.1 (runs/27)
   * - setup at SS / hold at FF, tile
     - +19.0 / +11.2 ps
     - +108.0 / +11.2 ps
     - +27.4 / +11.5 ps (889 ps)
   * - setup at SS / hold at FF, top
     - +26.6 / +12.3 ps
     - +115.6 / +12.3 ps
     - +48.5 / +12.3 ps (889 ps)
   * - power on the workload run, typical: tile / top (limit)
     - 7.26 / 116.38 mW (131)
     - 6.54 / 108.19 mW (118)
     - 6.36 / 106.88 mW (118)
   * - static IR drop at the rule's offset: tile / top
     - 0.33% / 1.96%
     - 0.29% / 1.85%
     - 0.25% / 1.88%
   * - flat timing, whole engine, setup at SS / hold at FF
     - +18.4 / +11.2 ps
     - +107.4 / +11.2 ps
     - +27.4 / +11.5 ps
   * - clock insertion and skew, ``clk``
     - 429.1 ps, 80.8 ps
     - the same tree
     - 423.4 ps, 77.0 ps
   * - mutants, tile / top, all and control
     - 90% and 80% / 93.3% and 95%
     - the same
     - 90% and 80% / 93.3% and 95%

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
   figures: bench_brick_cycles=5832 synth_cells=16796 die_area_um2=52488
        core_area_um2=50407 cell_area_um2=3792.7 wire_length_um=3.2106e+05
        power_mw=108.19 period_ns=0.889 setup_slack_ns=0.11556
        hold_slack_ns=0.012273 timed_endpoints=20896 exceptions=11
        excepted_endpoints=1120 max_delays_ns=5.889 multicycles=3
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
   figures: bench_brick_cycles=5832 synth_cells=16796 die_area_um2=52488
        core_area_um2=50407 cell_area_um2=3792.7 wire_length_um=3.2106e+05
        power_mw=116.38 period_ns=0.8 setup_slack_ns=0.02656
        hold_slack_ns=0.012273 timed_endpoints=20896 exceptions=11
        excepted_endpoints=1120 max_delays_ns=5.8 multicycles=3
   SIGNOFF PASS gce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From ``make signoff``'s own checks and hand-off:

.. code-block:: text

   FLAT TIMING PASS (ss setup)                  800 ps: whole engine +18.4 ps
   FLAT TIMING PASS (ff hold)                   800 ps: whole engine +11.2 ps
   FLAT TIMING PASS (ss setup)                  889 ps: whole engine +107.4 ps
   FLAT TIMING PASS (ff hold)                   889 ps: whole engine +11.2 ps
   CAPTURE TIMING PASS (ss setup and recovery)  +2,210.7 ps
   CAPTURE TIMING PASS (ff hold and removal)    +14.9 ps
   CLOCK REPORT PASS (ss)                       clk 429.1 ps, skew 80.8 ps; clk_axil 398.8 ps
   CLOCK REPORT PASS (ff)
   CLOCK SLEW PASS (gce_tile func ss)           and 7 more such lines, one for each level, mode and corner
   TARGETS PASS                                 SLVT 11.4% of 114,786 cells; tile utilization 60.8%
   SCAN SHIFT PASS (90 chains, two loads around a capture, resets released and asserted)
   STALL PROBE PASS (freeze limit 3, operand limit 5)
   STALL RUN PASS (4 seeds, 32768 potentials, worst freeze latency 3 cycles, 37 s)
   RESET X PASS
   SATURATION MUTANTS PASS (28 of 32 caught, 2 proved equivalent, 2 left to the limit check, 343 s)
   INPUT STALL MUTANTS PASS (12 of 13 caught by the bench, 1 by the random-stall run, 283 s)
   LEF PINS PASS
   OWN CHECKS PASS
   HANDOFF SDC PASS (16 figures within 1 ps of sign-off)
   HANDOFF LEF PASS (2 levels)
   HANDOFF SUMMARY PASS (4 configurations signed off, 24 check reports)
   HANDOFF PASS (build/handoff, README lists the files)

The hand-off holds 35 files: each level's GDS, LEF, Liberty at SS, FF and
TT, netlist and SPEF once, the SDC of each mode at each grade, and the
reports and verdicts of the four configurations. ``make check-lef-pins``
(LEF PINS PASS) compared the top's abstract with release 1.2's, so the top
keeps its outline, pins and pin order.

IR drop over the bump grid
--------------------------

After the ``--release`` runs, ``make ir-offsets-fine`` ran in the same clone
on ``gce_top_1250`` with the tile's power from ``gce_tile_1250``: 32 offsets
at 12.5 um steps over the bump grid's period and 16 finer points around the
worst, six at a time:

.. code-block:: text

   worst offset 62.5, 0: 2.37%
   IR OFFSETS PASS (all 48 offsets within 2.5%)

Each offset's two drops equal the working build's scan of runs/30. The
hand-off of the release run holds 24 check reports; this scan ran after it
and is not among them.
