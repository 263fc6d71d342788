Both levels synthesized and laid out for 800 ps
===============================================

Record 28 found the tile's misses at 800 ps to be adders that synthesis had
built as ripple chains for 889 ps. Before touching the RTL we synthesized the
same RTL (release 2.1's, folded in at 8d00f3c) for 800 ps and laid both
levels out again, in a clone of b2bd7e8 with 4 to 8 threads. The layout
stages are the release's, with the changes below.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - target
     - cells
     - cell area (um2)
     - worst slack, ideal clocks and fan-out wires (ps)
   * - gce_tile
     - 889 ps
     - 9,021
     - 1,398.0
     - -43.1
   * - gce_tile
     - 800 ps
     - 9,470
     - 1,437.4
     - -56.4
   * - gce_top
     - 800 ps
     - 16,821
     - 23,272.6 with the memories and tiles
     - -160.8

At 800 ps synthesis takes 89 ps more out of the tile's paths for 5% more
cells. The repairs after placement do the rest.

First layout
------------

The first tile kept the floorplan as it was, a core at 58% of the
synthesized area. It placed at +40.7 ps (ideal clocks) and the routed tile
signed off at +19.6 ps setup at 800 ps and +108.6 ps at 889 ps, hold
+11.5 ps. Two things failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst rebuffer104/A 0.3726 ns (at most 0.32)

   Error: gce_top_floorplan.tcl, 142 g_tile\[6\].u_tile leaves the core

The slew is on one net, ``net67``, where timing repair left an ``INVx1``
driving twelve inverters. The flow's own extraction has no via resistance
and read the net within the limit, so its repair passed it. The last repair
before fill (``flow/eco.tcl``) now keeps 20% of the limit in hand
(``repair_design -slew_margin 20``).

The top's die was derived from the tile, so the tile's 0.54 um of extra
height made it 326.2 x 163.1 um, and the tiles, placed from the west area's
edge, ran past the core. The top must keep release 2.0's outline, so the die
is now fixed at 324 x 162 um and the spine bands and the west area take what
the tiles leave (specification, section Speed grades). The macro placer also
moved a tile onto the M5 tracks, 6 nm east of its site, so the tiles are now
placed from the east edge on a 0.432 um step that suits both.

The tile ended at 1,717 um2 of cells, 61.9% of its core, against the band's
62%. The floorplan now sizes the core for 61% after the 9% that the repairs
add, which gives 180 rows of 1,081 sites instead of 178 of 1,068.

Second layout
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top
   * - outline (um)
     - 60.534 x 50.760
     - 324.0 x 162.0, west area 61.3
   * - placed setup, ideal clocks (ps)
     - +46.1
     - +67.3
   * - flow's final setup at SS / hold at FF (ps)
     - +14.8 / +12.1
     - +12.8 / +12.7 (``clk_axil`` +113.5)
   * - sign-off setup at 800 ps (ps)
     - +25.1
     - +15.2
   * - sign-off setup at 889 ps (ps)
     - not run
     - +104.2
   * - sign-off hold at FF (ps)
     - +11.7
     - +12.4
   * - cells after routing (um2)
     - 1,718, 60.6% of 2,837 um2 of core
     - about 3,960 of the top's own

The sign-off figures come from ``signoff run --only timing`` on each
configuration: every timing check passed, electrical included. The whole
runs, the own checks, power and IR drop at 800 ps were not part of this
record.

No RTL changed. The stream port paths that record 28 found at -42.6 ps
closed with the synthesis for 800 ps, so the restructuring of the input
FIFO's ready logic that it suggested was not needed.
