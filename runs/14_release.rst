Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 5fc00fa, which holds the memory clock gates (runs/13),
the clock-path limits, the random-stall run's guarantee and gate assertions,
the clock report over every flop and memory, and the records of both levels
renewed with ``--record``. The release run started from a clone of that
commit beside the locked limits, with an empty home folder and 8 threads, in
an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time from start
   * - ``make THREADS=8 signoff``: both levels from the RTL to GDS with the
       tile's views, ``signoff run`` on each level, ``make own-checks``
     - exit 0, SIGNOFF PASS at both levels, OWN CHECKS PASS
     - 33.6 min
   * - ``signoff run signoff/gce_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - 38.1 min
   * - ``signoff run signoff/gce_top.toml --release``
     - SIGNOFF PASS, 30 passed
     - 45.3 min
   * - ``make THREADS=8 handoff``
     - exit 2, HANDOFF FAIL on its SDC check (below); every other hand-off check passed and the folder holds its 27 files
     - 47.7 min

The CI command (``.ci/run``) passed from a clean clone of the same commit
with an empty home folder, in 10 minutes while the release run used the
other cores.

Every sign-off figure equals the working runs of runs/13 and runs/signoff.csv.
The main ones:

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

The hand-off's SDC check times the hand-off netlist, SPEF and resolved SDC
in a clean session and compares the worst slack with the sign-off's, within
1 ps. Six of the eight figures agree exactly or within 0.13 ps, but the top's
setup at SS does not::

    gce_top func SS setup            61.828 ps  sign-off     63.023 ps  difference  -1.195 ps  FAIL
    gce_top shift SS setup         1849.466 ps  sign-off   1847.920 ps  difference   1.546 ps  FAIL
    HANDOFF SDC FAIL (6 of 8 figures within 1 ps of sign-off)

In release 1.0 all eight agreed within 0.24 ps. The top's worst setup path
now starts at a stream input, whose budget the resolved SDC writes as a
number from a reference register picked at SS, while the sign-off counts it
from its own mean clock arrival. That is the likely cause, but it was not
diagnosed before the release, and the check stays failing as a listed miss.
(The cause, found later, was the register picked for those budgets: the
hand-off's timer session picked another register than sign-off's, 1.2 ps
apart in late arrival; runs/15 has the cause and the fix, and runs/16 the
second release run, whose hand-off passed.)

Not run in the release: ``make ir-offsets`` (run on the working build of
commit ec8ef9b, whose layout the release rebuilt with the same figures) and
``make mutant-proofs`` (the tile's RTL did not change since runs/11).
