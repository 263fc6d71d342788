Spare cells at both levels
==========================

Both levels were built at commit 6e88f00 from synthesis to the final stage
with the spare cells of doc/plan.rst (section Spare cells), 4 threads, and
compared with a build of the parent commit a10b595 in a folder of its own,
from the same synthesized tile netlist. The tile went to GDS and views, and
the top was placed and routed on those new tile views, so both levels carry
their own spares. The flow is deterministic here: the parent build gave the
release build's tile figures to the picosecond.

The placement stage put 20 clusters into the tile and 50 into the top, 30 in
the spine and 20 in the west interface area. One grid cell of the top had
no free span of 3.89 um and got none:

.. code-block:: text

   Spares: no free span of 3.888 um in grid cell 10,3
   Spares: 50 clusters of 3.888 um, 50 nand2, 50 nor2, 50 xor2, 50 ao22, 100 inv, 50 buf, 50 flop

``make spares`` on both final DEFs found every spare in place, its inputs on
its tie cell, its outputs unloaded and each spare flop's clock pin on a leaf
of the tree (``clkbuf_leaf_14_clk`` for ``spare_flop_0`` in the tile):

.. code-block:: text

   160 spares and 20 tie cells beside 10112 cells of the level's own (1.58%)
   Distance from a cell to the nearest spare flop: 5.8 um on average, 12.5 um at most (_14911_)
   400 spares and 50 tie cells beside 27317 cells of the level's own (1.46%)
   Distance from a cell to the nearest spare flop: 9.4 um on average, 63.0 um at most (rebuffer10327)

The two top cells beyond 23 um are repair buffers in the rows between tiles.
The repair stages warned at every run that the tie cells' outputs (20 in the
tile, such as ``spare_tie_0/L``) hold too many pins or too much wire, and left
them as they were because they are dont_touch.

The report was seen to fail once, on a copy of the tile's final DEF with
``spare_nand2_3`` taken out and ``spare_inv_7/Y`` put on the net of
``feed_charge[0]``
(``make gce_tile-spares SPARES_DEF=build/spares_bad/gce_tile_bad.def``, exit 2):

.. code-block:: text

   FAIL spare_nand2_3 is missing
   FAIL spare_inv_7/Y is loaded (feed_charge[0])

The floorplan check (``make LEVEL-check CHECK_STAGE=place``) passed at both
levels, with ``no spare flop on a chain (0 of 20)`` and ``(0 of 50)``.

Effect
------

Final stage, SS for setup, FF for hold, from each level's
``final_summary.txt``. The cell counts and threshold shares are the logic
cells of the final DEF, spares and their tie cells included. The top's area
is the report's design area less the 30,904 um2 of tiles and memories.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - parent a10b595
     - with spares
     - change
   * - tile setup WNS
     - 19.1 ps
     - 25.9 ps
     - +6.8 ps
   * - tile hold WNS (FF)
     - 11.6 ps
     - 11.7 ps
     - +0.1 ps
   * - tile clock skew (SS)
     - 36.7 ps
     - 37.8 ps
     - +1.1 ps
   * - tile cell area
     - 1,657 um2 (61%)
     - 1,682 um2 (62%)
     - +25 um2
   * - tile cells, SLVT share
     - 10,095, 13.7%
     - 10,292, 13.7%
     -
   * - top setup WNS, ``clk``
     - 34.7 ps
     - 69.3 ps
     - +34.6 ps
   * - top hold WNS (FF), ``clk``
     - 13.1 ps
     - 13.0 ps
     - -0.1 ps
   * - top cell area
     - 4,020 um2
     - 3,965 um2
     - -55 um2
   * - top cells, SLVT share
     - 28,490, 6.1%
     - 27,767, 5.0%
     -
   * - final DRC, electrical misses
     - 0, 0
     - 0, 0
     -

The spares take 21 um2 in the tile and 52 um2 in the top. The other
differences are the response of placement and repair to a changed start, and
the top's own cell count moved by more than the spares (1,173 fewer repair
cells), so the top's figures show no cost that can be told from that.

Power at TT was read with OpenSTA from the final netlists, the data held
(``report_power`` with zero data activity). The spares leak 0.18 uW in the
tile and 0.46 uW in the top. Their flops' clock pins draw 1.3 uW each, 26 uW
a tile and 65 uW at the top. The sign-off's power check, which simulates the
workload, was not run.

Sign-off
--------

``signoff run signoff/gce_tile.toml --only logic,timing --out
build/so_tile_spares`` gave SIGNOFF PARTIAL with all 13 checks that ran
passing. No configuration entry was needed for the spares.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - what it says of the spares
   * - structure
     - 0 unlisted constant outputs and unread inputs; the tied spares raise
       none
   * - equiv, rtl
     - 1925 of 1925 registers proved against the synthesized netlist; the
       spare flops, whose outputs reach nothing, are not compare points
   * - clocks
     - ``tree/func``: 1945 clock pins, the 20 spare flops among them; port
       skew 6.7 ps at SS against 44 ps
   * - constrained
     - 0 register clock pins without a clock, 0 unconstrained endpoints
   * - sdc
     - passes; the step that puts the port budgets at the registers' mean
       arrival took ``spare_flop_10/CLK`` as its reference pin
   * - slack, electrical
     - setup 28.6 ps, hold 11.4 ps, no electrical miss

``signoff run signoff/gce_top.toml --only structure,equiv,clocks,constrained
--out build/so_top_spares`` gave SIGNOFF PARTIAL with all four passing. The
spares raise no structure item, equiv proves 4306 of 4306 registers without
the spare flops, and ``tree/func`` finds 4364 clock pins with port skew of
8.0 ps at SS for ``clk``. The top's slack, sdc and electrical checks were not
run.

Not run: the sign-off's layout and deck groups (placement, routing, power,
ir, drc, lvs), its function group and ``record``, ``make own-checks``, and
any functional ECO on the spared top. The figures of runs/signoff.csv are
release 1.2's, so ``record`` may now fail on figures that the spares moved.
