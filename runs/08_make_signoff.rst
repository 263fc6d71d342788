make signoff from a clean checkout
==================================

A fresh clone of commit b58d0e2 (the RTL and layout scripts of the frozen
commit 1d08b71, with documents and records added since), ``make THREADS=8
signoff`` with an empty home folder: both levels rebuilt from the RTL to GDS
with the tile's views, then ``signoff run`` on ``gce_tile`` and on
``gce_top`` (functional and scan-shift modes), then ``make own-checks``. It
took 26 minutes and ended with exit code 0. Both levels give SIGNOFF PASS,
every own check passes, and every figure equals the one recorded in
runs/signoff.csv (for example setup +30.5 ps and hold +11.1 ps on the tile,
setup +34.3 ps and hold +12.4 ps on the top, 0.31% and 2.48% static IR drop).
The clone stood alone, with no locked limits beside it, so the lock check
compared nothing there and gave N/A. The lock was compared, and passed, in the
whole runs of the working checkout at the same commit (run 10 repeats it with
the outline goals).

The verdict lines of the two sign-off runs (the lock lines, N/A, left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 11 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  crossings    2 of 2 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 65 s
    PASS  corners      11 of 11 items passed, 66 s
    PASS  slack        30 of 30 items passed, 66 s
    PASS  equiv        5 of 5 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  routing      6 of 6 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  bench        13 of 13 items passed, 161 s
    PASS  constrained  19 of 19 items passed, 164 s
    PASS  clocks       10 of 10 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          20 of 20 items passed, 164 s
    PASS  rtl          6 of 6 items passed, 228 s
    PASS  drc          3 of 3 items passed, 272 s
    PASS  gatesim      20 of 20 items passed, 291 s
    PASS  power        3 of 3 items passed, 319 s
    PASS  ir           2 of 2 items passed, 329 s
    PASS  mutants      2 of 2 items passed, 349 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS gce_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  crossings    3 of 3 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  bench        13 of 13 items passed, 73 s
    PASS  slack        45 of 45 items passed, 73 s
    PASS  corners      11 of 11 items passed, 74 s
    PASS  macros       15 of 15 items passed, 87 s
    PASS  gatesim      20 of 20 items passed, 173 s
    PASS  routing      6 of 6 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  power        3 of 3 items passed, 201 s
    PASS  clocks       13 of 13 items passed, 207 s
    PASS  constrained  19 of 19 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 207 s
    PASS  sdc          20 of 20 items passed, 208 s
    PASS  rtl          6 of 6 items passed, 224 s
    PASS  ir           2 of 2 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  drc          3 of 3 items passed, 429 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks ended::

    FLAT TIMING PASS (ss setup)
    FLAT TIMING PASS (ff hold)
    CLOCK REPORT PASS (ss)
    CLOCK REPORT PASS (ff)
    TARGETS PASS
    CLOCK SLEW PASS (not applicable, in every level, mode and corner)
    SCAN SHIFT PASS (90 chains)
    STALL PROBE PASS (freeze limit 3, operand limit 5)
    RESET X PASS
    OWN CHECKS PASS
