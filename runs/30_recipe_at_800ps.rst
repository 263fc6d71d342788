Release 3.0's recipe walked on the working build
================================================

Before a release run from a clean clone, every step of ``make signoff`` was
run on the working build: both levels to GDS for 800 ps, the sign-off of the
four configurations, the own checks at 1.25 GHz with flat timing at both
grades, and the hand-off, with the IR scan over the bump grid beside them.
The layouts are those of 31715a3 (the review's floorplan fixes) with the
scan enable repair of ad7e86a, at 8 to 12 threads.

Floorplan and global route
--------------------------

The tile has 180 rows of 1,080 sites, a die of 60.48 x 50.76 um
(3,070 um2). The top's die is 324 x 162 um with the west area 60.9 um, the
tiles at a pitch of 66.096 um (channels 5.616 um), and the tiles' M7 straps
at an offset of 2.840 um, a pair on the centre line at 30.24 um. Global route
of the top left 697 tracks over the adjusted capacity on 664 gcell edges,
every one with free tracks, and no part of the die above 100% of what
detailed routing can fill; the tightest spot is 104% at (157.3, 63.8) um, the
middle of the spine's south band. Release 2.1's top read 630 tracks on 591
edges and 105%. Detailed routing ended with no violation at both levels.

Both guards that the review asked for were seen to stop a bad input: the
tile's floorplan with the repair growth raised to 1.13 stopped at
"a tile of 3202.5 um2 is over the die area goal of 3,100 um2", and the top's
with the south pins at 8 tracks stopped at "182 south pins at 0.384 um do not
fit west of the first tile at 63.072 um".

The workload's period
---------------------

The first whole run of ``gce_tile_1250`` failed power, and with it ir:

.. code-block:: text

   FAIL  power        2 of 3 items passed
         fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload

The bench took its default period. Both 1.25 GHz configurations now pass the
workload ``+period_ns=0.8``, and ``gce_top_1250`` takes the tile's power from
``gce_tile_1250``'s report rather than the 1.125 GHz run's (295bb4c). Every
other check of that run passed but ``record``, which had no figures for the
new configuration yet.

A slew that the flow could not see
----------------------------------

The first whole run of ``gce_top_1250`` failed one item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst g_tile[2].u_tile/scan_en 0.3155 ns (at most 0.2962)

A ``BUFx2`` of the scan enable tree drove tile 2's ``scan_en`` pin
(18 to 22 fF in the tile's view) and 13 scan flops, 33 to 40 fF in all. The
flow read 32.8 ps at that pin: both modes hold ``scan_en`` by case analysis,
so the net is constant, and repair passes over it. The sign-off reads the
pin's slew all the same. The ECO stage now repairs slew once with
``scan_en`` free (ad7e86a). At the top it found the one violation, resized
52 cells and added 33 buffers; the tile came out byte for byte the same.

Sign-off
--------

``signoff run --record`` on each configuration, one at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop
   * - gce_tile_1250
     - SIGNOFF PASS, 27 checks
     - +19.0
     - +11.2
     - 7.26
     - 0.325%
   * - gce_top_1250
     - SIGNOFF PASS, 29 checks
     - +26.6
     - +12.3
     - 116.38
     - 1.959%, bumps at (0, 37.5) um
   * - gce_tile
     - SIGNOFF PASS, 27 checks
     - +108.0
     - +11.2
     - 6.54
     - 0.293%
   * - gce_top
     - SIGNOFF PASS, 29 checks
     - +115.6
     - +12.3
     - 108.19
     - 1.853%, bumps at (0, 37.5) um

The top's power at 1.25 GHz, 116.38 mW, matches the plan's estimate of
116 mW against the limit of 131 mW, and at 1.125 GHz, 108.19 mW, its 108 mW
against 118 mW. Release 2.1's top drew 106.88 mW at 1.125 GHz. The drop at
the rule's offset rose from 1.88% to 1.96% at 1.25 GHz, less than the
power, because the memories' fixed 3 mW each draws the spine's current.
The tile's own drop is 0.33% of its 0.5% share at 1.25 GHz. Each run wrote
its figures to runs/signoff.csv, so a later run's ``record`` check compares
against them.

Paths by class at 800 ps
------------------------

``make class-timing`` on the sign-off's parasitics of ``gce_top_1250`` and
the tile's sign-off extraction, on the layouts of 31715a3, before the scan
enable repair (the tile is the same; the top then gained 33 buffers and 52
resized cells on the scan enable tree, which the functional mode holds
constant). Setup at SS, slack in ps:

=============================================  ==========  ========  ============  =======
class                                           release 2.1  head     cells (head)  skew ps
=============================================  ==========  ========  ============  =======
tile: multiplier stage 2                        -61.6       +21.0    20            +0.5
tile: multiplier stage 1                        -57.5       +21.0    17            -1.2
tile: accumulate-and-hold loop                  -22.6       +18.9    21            +2.0
stream ports                                    -42.6       +23.8    9             port
``clk`` to ``clk_axil``                         -8.5        +47.9    12            -5.1
top: potential unit                             -4.0        +41.4    19            +0.5
top: charge bank read to bank read register     +19.2       +43.5    10            +60.0
=============================================  ==========  ========  ============  =======

The multiplier's second stage is 20 cells where it was 30, the first 17
where it was 22. The charge bank read has the 60 ps of memory clock lead
that the plan asks for, against 40 ps on release 2.1's layout. Hold at FF is
+11.2 ps or more in every class.

Own checks
----------

``make own-checks`` passed every check, at 1.25 GHz with flat timing at
both grades, in 74.9 minutes beside the IR scan and a CI run:

.. code-block:: text

   FLAT TIMING PASS (ss setup)         whole design +18.4 ps at 800 ps, +107.4 ps at 889 ps
   FLAT TIMING PASS (ff hold)          whole design +11.2 ps
   CAPTURE TIMING PASS                 setup and recovery +2,210.7 ps (SS), hold and removal +14.9 ps (FF)
   CLOCK REPORT PASS (ss)              clk 429.1 ps (limit 595), skew 80.8 ps; clk_axil 398.8 ps (limit 714)
   TARGETS PASS                        SLVT 11.4% of 114,786 cells; tile utilization 60.8%; channels 5.616 um
   CLOCK SLEW PASS                     at most 40.2 ps in the tile (limit 60), 87.5 ps at the top (limit 100)
   SCAN SHIFT PASS (90 chains, two loads around a capture, resets released and asserted)
   STALL PROBE PASS (freeze limit 3, operand limit 5)
   STALL RUN PASS (4 seeds, 32768 potentials, worst freeze latency 3 cycles, 40 s)
   RESET X PASS
   SATURATION MUTANTS PASS (28 of 32 caught, 2 proved equivalent, 2 left to the limit check, 474 s)
   INPUT STALL MUTANTS PASS (12 of 13 caught by the bench, 1 by the random-stall run, 410 s)
   LEF PINS PASS                       gce_top: 560 pins, 676 shapes compared
   OWN CHECKS PASS

The flat timing at 800 ps reads the top's own nets with the flow's
extraction, as before; the sign-off's top figure, +26.6 ps, is the one that
counts the via resistance.

IR drop over the bump grid
--------------------------

``make ir-offsets-fine`` ran the sign-off's ir check on ``gce_top_1250``,
with the tile's power from ``gce_tile_1250``, at 32 offsets of the bump grid
at 12.5 um steps and 16 finer points around the worst, three at a time
(2 hours 10 minutes beside the other runs):

.. code-block:: text

   worst offset 62.5, 0: 2.37%
   IR OFFSETS PASS (all 48 offsets within 2.5%)

Release 2.0's scan at 1.125 GHz read 2.32% at worst. The drop grew by 2%
where the power grew by 9%, because the worst offsets lie in the spine,
where the memories' fixed 3 mW each sets most of the current. The plan's
linear estimate of 2.52% was pessimistic, and the grid stays as it is.

Hand-off
--------

``make handoff`` first failed its summary while the IR scan was still
writing its report in build/checks, which then had no verdict line; run
again after the scan it passed:

.. code-block:: text

   HANDOFF SDC PASS (16 figures within 1 ps of sign-off)
   HANDOFF LEF PASS (2 levels)
   HANDOFF SUMMARY PASS (4 configurations signed off, 25 check reports)
   HANDOFF PASS (build/handoff, README lists the files)

The folder holds 35 files: each level's GDS, LEF, Liberty at SS, FF and TT,
netlist and SPEF once, and the SDC of each mode at each grade.

Not run here: ``make signoff`` from a clean clone in one piece and
``signoff run --release`` on the four configurations, which make the
release; ``make mutant-proofs``, whose tile RTL is unchanged since its last
run.
