Release 1.2 from a clean checkout
=================================

Release 1.2 is commit 02459ff: release 1.1's levels, rebuilt from the frozen
sources, and the functional ECO of the saturation report on the routed top
(runs/18). The release run started at 21:39 from a clone of that commit
beside the locked limits, with an empty home folder and 8 threads (4 for the
limit check), in an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time from start
   * - ``make THREADS=8 CHECK_THREADS=8 signoff``: both levels from the RTL
       to GDS with the tile's views, ``signoff run`` on each level, ``make
       own-checks``, then the ECO (patched copy, synthesis, patch, layout,
       GDS), its except list, ``signoff run signoff/gce_top_eco.toml``,
       ``eco-lef-pins``, ``eco-layers`` and the copy's own checks
     - exit 0; SIGNOFF PASS for ``gce_tile``, ``gce_top`` and
       ``gce_top_eco``; OWN CHECKS PASS for the base levels and for the ECO
     - 81.7 min
   * - ``signoff run signoff/gce_tile.toml --release``, beside the next two
     - SIGNOFF PASS, 28 passed
     - 95.3 min
   * - ``signoff run signoff/gce_top_eco.toml --release``, beside the tile's
     - SIGNOFF FAIL: ``levels`` and ``record`` (power 55.92 mW against the
       recorded 106.06)
     - 102 min
   * - ``make eco-saturated-limit``, beside both
     - SATURATED LIMIT PASS (1,139 s)
     - 101 min
   * - ``signoff run signoff/gce_top_eco.toml --release``, alone
     - SIGNOFF PASS, 31 passed, the frozen table judged
     - 116 min
   * - ``make THREADS=8 CHECK_THREADS=8 eco-handoff``
     - exit 0, HANDOFF PASS (SDC check: 8 figures within 1 ps of sign-off; abstracts, flat timing and summary pass); the folder holds its 27 files with the ECO's top views
     - 121 min

The first release run of the ECO's configuration ran beside the tile's, and
a sign-off run empties its folder first. While the tile's run was under way
the ECO's run found no judged tile: ``levels`` failed, and its power check
counted the tiles by their Liberty alone, 55.92 mW against the recorded
106.06 mW. Nothing in the design was wrong, and the run was made again
alone. Runs that read another level's report must not run beside that
level's run.

The ECO's routed DEF in this run equals the one of the working build on
which runs/18 ran, and its removed gates equal the configuration's list.

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top (ECO)
   * - power on the workload run, typical (goal)
     - 6.267 mW
     - 106.06 mW (118), 778 nJ a brick
   * - setup at SS / hold at FF
     - +28.0 ps / +11.4 ps
     - +43.1 ps / +12.0 ps
   * - static IR drop at the bump rule's offset (estimate for the top)
     - 0.25%
     - 1.88% (VDD), 1.85% (VSS)
   * - die area (goal)
     - 2,940 um2 (3,100)
     - 52,488 um2 (54,500)
   * - ECO: cells added / removed / resized / moved, nets rerouted (goals)
     - n/a
     - 330 (344) / 157 / 0 / 0 (0), 861 (1,033)
   * - mutants caught, drawn / control
     - 90% / 80%
     - 93.3% / 95%
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The verdicts of the release runs, with the times left out::

    SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS gce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
