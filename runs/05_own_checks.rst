Flat timing, clock and target checks on the routed engine
=========================================================

``make own-checks`` on the routed layouts of commit 1d08b71 (the RTL and
layout that the whole sign-off runs passed), with both levels' final
netlists and extracted parasitics, the tiles read flat through
``read_spef -path``, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - flat setup at SS, stall and broadcast paths into the tiles
     - worst +198.0 ps (tile 7); tiles 0 to 7: +470.9, +411.6, +418.9,
       +379.2, +312.8, +257.7, +245.8, +198.0 ps
     - 0
   * - flat hold at FF, the same paths
     - worst +40.2 ps (tile 5); every tile between +40.2 and +52.7 ps
     - 0
   * - clk insertion, flat, every flop of the engine (SS / FF)
     - 375.1 to 410.0 ps / 222.7 to 252.8 ps
     - 595 ps
   * - clk skew, flat (SS / FF)
     - 33.4 ps / 28.6 ps
     - 100 ps
   * - clk_axil insertion (SS / FF), skew
     - 377.1 to 378.7 ps / 226.0 to 227.4 ps, 1.2 ps
     - 714 ps, 100 ps
   * - SLVT share: tile, top, engine
     - 10.6%, 8.8%, 10.1% of 109,057 cells
     - 25%
   * - tile outline and utilization
     - 59.18 x 49.68 um (1.19:1), 61.5%
     - about 1.2:1 at 58%
   * - top outline, channels between tiles
     - 324.0 x 162.0 um (2.00:1), 5.38 to 5.42 um
     - about 2:1, at most 10 um
   * - clock-path slew
     - not applicable: no constraint file sets a clock-path slew limit
       (checked in every level and mode)
     -
   * - scan shift through every chain
     - 90 chains pass (72 tile chains through the tile netlist)
     -
   * - freeze latency, operand latency
     - 3 cycles; 5 (charge word 0) and 4 (others)
     - 3, 5
   * - four-state reset simulation
     - no control output unknown after reset
     -

The memories' clock pins arrive at 297 to 337 ps at SS and the registers at
375 to 410 ps, so the memories are clocked about 40 to 110 ps ahead of the
registers around them, against the plan's 60 ps; hold at their pins passes
in the sign-off runs. Skew counts the spread of the mean of early and
late arrival, so the 5% derate of the shared trunk is not counted as skew.

Each check was seen to fail once on a bad input: flat timing with the setup
uncertainty raised to 700 ps (-329.8 ps), the clock report with a 25 ps skew
limit, the targets with a 9% SLVT limit and with a damaged DEF line, the
clock-slew check with a 20 ps clock-path limit in a copy of the constraints
(2,109 of 2,309 clock pins over), the scan shift with one flop taken out of a
chain report, the stall probe with a freeze limit of 2, and the reset check
on a damaged log.
