Release 2.0 from a clean clone
==============================

Release 2.0 is commit 787c282: the base revision with the saturation report
in the RTL, spare cells at both levels, full scan at the top, the tile's views
from the sign-off's extraction, the top's grid over the tiles, the capture-mode
hold repair and delay cells for hold (runs/20 to 24). The release run started
at 07:56 from a clone of commit 5f2b31e beside the locked limits, with an
empty home folder, 8 threads and an empty build folder. The top's sign-off
failed its ``record`` check alone in that first step; the figure was recorded
anew in commit 787c282, which changes ``runs/signoff.csv`` alone, the clone
was brought to it, and the remaining steps ran there on the same build folder.
No layout, netlist or view was made again after the update, since no input of
any stage changed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time from start
   * - ``make THREADS=8 CHECK_THREADS=8 signoff`` at 5f2b31e: both levels
       from the RTL to GDS with the tile's views, ``signoff run`` on each
       level, ``make own-checks``
     - exit 2. SIGNOFF PASS for ``gce_tile`` (28 passed); SIGNOFF FAIL for
       ``gce_top`` in ``record`` alone, 29 passed (below); OWN CHECKS PASS,
       every own check passes
     - 68 min
   * - ``signoff run signoff/gce_tile.toml --release`` at 787c282
     - SIGNOFF PASS, 28 passed
     - 77 min
   * - ``signoff run signoff/gce_top.toml --release`` at 787c282, after
       the tile's
     - SIGNOFF PASS, 30 passed, ``record`` 17 of 17
     - 89 min
   * - ``make THREADS=8 CHECK_THREADS=8 handoff``
     - exit 0, HANDOFF PASS (SDC check: 8 figures within 1 ps of sign-off;
       abstracts, flat timing and summary pass); 27 files
     - 96 min
   * - ``make ir-offsets-fine IR_FINE_JOBS=6``
     - IR OFFSETS PASS: all 48 offsets within 2.5% (32 at 12.5 um steps
       over the period, 16 finer around the worst); worst 2.32% (VSS) at
       (62.5, 0) um, at the kernel memory
     - 171 min (75 min for the scan)

The failed item was the top's routed wire length: 319,181 um against the
309,104 um recorded from runs/23, 3.3% over and outside the check's 2%.
The top was routed anew with the capture-mode hold repair and the delay
cells: M2 carries 51,883 um (42,902 before), M7 12,849 um (6,672) and M4
74,581 um (83,840). Every other recorded figure of both levels was within
the check's 2%. The routed DEFs and the own checks' figures of this run
equal those of the trial builds in runs/24.

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top
   * - power on the workload run, typical (goal)
     - 6.363 mW
     - 106.89 mW (118), 3,136.5 nJ over the workload run
   * - setup at SS / hold at FF
     - +27.4 ps / +11.5 ps
     - +59.0 ps / +12.3 ps
   * - static IR drop at the bump rule's offset (estimate for the top)
     - 0.25%
     - 1.88%; 2.32% at the worst of 48 bump-grid offsets
   * - die area (goal)
     - 2,940 um2 (3,100)
     - 52,488 um2 (54,500)
   * - cells placed, synthesized
     - 10,198, 9,021
     - 28,141, 16,859
   * - mutants caught, drawn / control
     - 90% / 80%
     - 93.3% / 95%
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks of the first step: flat timing (feeds +202.1 ps setup at tile
7, +40.2 ps hold at tile 3; whole engine +27.4 ps / +11.5 ps), capture timing
(setup +2,088.9 ps, recovery +2,446.2 ps, hold +16.0 ps, removal +119.8 ps),
clock report (``clk`` 423.4 ps at SS, skew 77.0 ps, 43.9 ps over the flops;
``clk_axil`` 393.5 ps), targets (tile utilization 61.7%, SLVT 12.0% of
109,725 cells), clock slew (41.0 ps in the tile, 86.8 ps at the top, SS),
scan shift through all 90 chains, stall probe, stall run (``SATURATED`` 538,
770, 1,093 and 322, each equal to the model), reset check, saturation
mutants (28 of 32 caught, 2 proved, 2 left to the limit check) and the top's
pins against release 1.2's abstract. ``make spares`` then passed on both
levels: 160 spares in each tile (1.60% of its 10,018 own cells) and 400 at
the top (1.44% of 27,691), none taken.

The verdicts of the release runs, with the times left out::

    SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed

``make signoff`` was not run again at 787c282: it would repeat the two
sign-off runs that the release runs above made on the same files, and the
own checks, whose inputs did not change.

After the release, commit fbad7e4 moved the ECO's copy of the SDC read into
``flow/setup.tcl``. Both levels were rebuilt from the floorplan in the working
build at that commit; their final DEFs and netlists are byte-identical to this
run's, and the floorplan, targets and capture-timing checks pass.
