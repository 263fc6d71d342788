Release 1.0 from a clean checkout
=================================

The outline goals joined the limits of both levels (die area at most
3,100 um2 for the tile and 54,500 um2 for the top), and the top's bump feed
points moved to the placement rule's offset (runs/09). We first ran the whole
sign-off of both levels in the working checkout with ``--record``, at commit
fc1b37e with the workload run's input-rate check in the bench: both gave
SIGNOFF PASS with the lock compared and both goals met, and the recorded
figures did not move (the record holds no IR or mutant figure).

The release run then started from a clone of commit e4a5294 beside the
locked limits, with an empty home folder and 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time from start
   * - ``make THREADS=8 signoff``: both levels from the RTL to GDS with the
       tile's views, ``signoff run`` on each level, ``make own-checks``
     - exit 0, SIGNOFF PASS at both levels, OWN CHECKS PASS
     - 29.6 min
   * - ``signoff run signoff/gce_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - 37.2 min
   * - ``signoff run signoff/gce_top.toml --release``
     - SIGNOFF PASS, 30 passed
     - 52.1 min
   * - ``make THREADS=8 handoff``
     - HANDOFF PASS, 27 files with their README
     - 55.1 min

Every figure equals the working runs' and runs/signoff.csv (the ``record``
check compared 15 figures of the tile and 17 of the top). The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top
   * - setup at SS / hold at FF
     - +30.5 ps / +11.1 ps
     - +34.3 ps / +12.4 ps
   * - paths through a memory pin, setup at SS / hold at FF (estimates)
     - none
     - +104.8 ps / +22.2 ps
   * - die area (goal)
     - 2,940 um2 (3,100)
     - 52,488 um2 (54,500)
   * - static IR drop, worst net (estimate for the top)
     - 0.31%
     - 2.27% (VDD), 2.25% (VSS)
   * - mutants caught, drawn / control
     - 90% / 80%
     - 93.3% / 100%
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The memory-path figures are the worst slack over the 1,240 setup and 813
hold endpoints or start points on a memory pin, read from the top's timing
tables of the release run (functional mode); sign-off notes that these paths
are estimates, because the memories have a typical view only, with a 10%
derate in the constraints. The worst register paths do not touch a memory.

The release verdicts, with the times left out::

    SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed

The own checks of the release run::

    FLAT TIMING PASS (ss setup)
    FLAT TIMING PASS (ff hold)
    CLOCK REPORT PASS (ss)
    CLOCK REPORT PASS (ff)
    TARGETS PASS
    CLOCK SLEW PASS (not applicable, in every level, mode and corner)
    SCAN SHIFT PASS (90 chains)
    STALL PROBE PASS (freeze limit 3, operand limit 5)
    STALL RUN PASS (4 seeds, 32768 potentials, worst freeze latency 3 cycles)
    RESET X PASS
    OWN CHECKS PASS

The hand-off ended::

    HANDOFF SDC PASS (8 figures within 1 ps of sign-off)
    HANDOFF LEF PASS (2 levels)
    FLAT TIMING PASS (ss setup)
    FLAT TIMING PASS (ff hold)
    HANDOFF SUMMARY PASS (2 levels signed off, 17 check reports)
    HANDOFF PASS (build/handoff, README lists the files)

Its summary names commit e4a5294 with a clean tree, and its timing of the
hand-off folder alone agreed with the sign-off figures within 0.24 ps in all
eight cases (setup at SS and hold at FF, both modes, both levels).

Not applicable or not checked: antennas (the kit has no antenna rules), LVS
inside the memories (no layout and no deck in the kit), the DRC deck on 113 of
the top's 561 windows (sign-off's sample), and a capture mode (only
functional and shift modes are constrained). The mutant proofs
(``make mutant-proofs``) are not part of ``make signoff`` and ran in the
working checkout (runs/11).
