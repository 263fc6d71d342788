Release 1.1 from a clean checkout, second run
============================================

Release 1.1 is commit 7427ea7: the first release run's commit (5fc00fa,
runs/14) with the hand-off constraints resolved as sign-off resolves them,
flat timing over the whole design, and the finer IR scan of the bump grid
(runs/15). The release run started at 15:42 from a clone of that commit
beside the locked limits, with an empty home folder and 8 threads, in an
empty build folder (the script closes this record):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time from start
   * - ``make THREADS=8 signoff``: both levels from the RTL to GDS with the
       tile's views, ``signoff run`` on each level, ``make own-checks``
     - exit 0, SIGNOFF PASS at both levels, OWN CHECKS PASS
     - 31.9 min
   * - ``signoff run signoff/gce_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - 37.2 min
   * - ``signoff run signoff/gce_top.toml --release``
     - SIGNOFF PASS, 30 passed
     - 46.3 min
   * - ``make THREADS=8 handoff``
     - exit 0, HANDOFF PASS; the folder holds its 27 files
     - 50.2 min

The routed DEF of each level, less its header, equals that of the working
build of commit ec8ef9b, on which runs/13 and the IR scans ran.

The main figures, read from this run, equal those of the first release run
(runs/14), and the record check passed against runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top
   * - power on the workload run, typical (goal)
     - 6.267 mW
     - 106.0 mW (118), 777 nJ a brick
   * - setup at SS / hold at FF
     - +28.0 ps / +11.4 ps
     - +63.0 ps / +12.4 ps
   * - paths through a memory pin, setup at SS / hold at FF (estimates)
     - none
     - +94.8 ps / +22.4 ps
   * - die area (goal)
     - 2,940 um2 (3,100)
     - 52,488 um2 (54,500)
   * - static IR drop, worst net (estimate for the top)
     - 0.25%
     - 1.88% (VDD), 1.86% (VSS)
   * - mutants caught, drawn / control
     - 90% / 80%
     - 93.3% / 95%
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The release verdicts, with the times left out::

    SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  goals        1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed

The hand-off's checks::

    HANDOFF SDC PASS (8 figures within 1 ps of sign-off)
    HANDOFF LEF PASS (2 levels)
    FLAT TIMING PASS (ss setup)
    FLAT TIMING PASS (ff hold)
    HANDOFF SUMMARY PASS (2 levels signed off, 17 check reports)
    HANDOFF PASS (build/handoff, README lists the files)

All eight figures of the SDC check read 0.000 ps from sign-off's (runs/15
lists them). Flat timing over the whole design gave +22.8 ps setup at SS and
+11.6 ps hold at FF, both inside a tile, as in runs/15.

Not run in the release: ``make ir-offsets`` and ``make ir-offsets-fine``
(run on the working build of the same layout, runs/13 and runs/15) and
``make mutant-proofs`` (the tile's RTL did not change since runs/11). The
CI command was not run by hand on this commit; it last passed from a clean
clone on commit 5fc00fa, and the later commits change only the hand-off,
the flat timing check, the IR scan script and documents, none of which the
CI command runs.

The run script::

    cd CLONE
    export HOME=$(mktemp -d) THREADS=8
    make signoff
    signoff run signoff/gce_tile.toml --release --out build/release/gce_tile
    signoff run signoff/gce_top.toml --release --out build/release/gce_top
    make handoff
