Tile from placement to GDS, and its whole sign-off runs
=======================================================

The tile's flow now runs on from placement through the clock tree, global and
detailed routing, an ECO stage, fill, the final database with extracted
parasitics and the GDS merge, and writes the hand-off views (LEF, and Liberty
at SS, FF and TT from one session a corner). The whole tile takes about 72 s
on 8 threads, and two builds gave the same DEF.

The tree has a BUFx12f root and BUFx4f to BUFx12f buffers behind the RTL's 38
clock gates, built with a 20 ps skew bound. Hold was repaired at FF with
10 ps in hand, because flat timing at the top costs a few picoseconds more
inside a tile.

Three whole runs of ``signoff run signoff/gce_tile.toml`` decided something:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - failed
     - cause and fix
   * - 1
     - 1afe9b1
     - structure, gatesim, mutants, record
     - ``test_mode`` is unread in the tile (allowed, with the reason, since the
       tile has nothing for test mode to bypass). Gate-level runs from random
       starts failed on ``s_axil_phase`` high during the first AXI4-Lite reset.
       Mutants caught 22 of 30 and 11 of 20 (the tile's bench was given the
       full run list, and the bench gained a back-pressure run and reset
       cases).
   * - 2
     - 1988e0f
     - gatesim, record
     - Every gate-level run from random start 3 failed with an AXI4-Lite ready
       or valid output high in the first reset. An asynchronous clear that
       sees no edge does not act in two-state simulation, and ``clk_axil`` was
       stopped while the divider was in reset. The divider's gate now stays
       open in reset, so the domain is clocked while held.
   * - 3
     - f738bac
     - record only
     - every other check passed; the next run records the figures.

Figures of run 3 (routed tile, SS with OCV unless stated):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func (SS / TT / FF)
     - +30.5 / +268.1 / +352.5 ps
   * - hold WNS, func (SS / TT / FF)
     - +28.0 / +17.0 / +11.1 ps
   * - clock arrival mean (SS / FF), skew, port skew
     - 126.4 / 73.7 ps, 6.4 ps, 2.6 ps
   * - placed cells, cell area, utilization
     - 10,138, 1,651.6 um2, 61.5%
   * - router violations, DRC
     - 0, 0 (11,666 markers in rules that stock blocks break too, not judged)
   * - power on the workload run, static IR drop
     - 6.35 mW, 0.31% (limit 0.5%)
   * - lines, branches, mutants (all / control)
     - 100%, 100%, 90% / 80%

Not checked by these runs: flat timing with the top, which the project's own
flat timing script covers.
