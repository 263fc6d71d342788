Trial placement at both levels
==============================

Commit 7543267, ``make gce_tile-place gce_tile-abstract gce_top-place``
with 4 threads from a clean checkout, 73 s in all. Timing is at SS with 5%
OCV derates, 27 ps setup uncertainty, scan flops swapped in and chains
stitched, the RTL's clock gates in place, ideal clocks and wires estimated
from placement. The top reads the tile's abstract and timing view from its
placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - gce_tile
     - gce_top
   * - die (um)
     - 59.18 x 49.68
     - 324.0 x 162.0
   * - utilization
     - 59% (target 58%)
     - 68% with macros
   * - setup WNS / TNS (ps)
     - +41.5 / 0
     - +68.2 / 0
   * - hold WNS at SS (ps), before hold repair
     - -6.7
     - +157.6
   * - global route usage, overflow
     - 15.3%, 0
     - 9.7%, 0
   * - cells L / R / SL
     - 30.3% / 54.2% / 15.6%
     - 6.3% / 85.9% / 7.8%
   * - scan chains
     - 9 of 213 to 214 flops
     - 18 own of at most 236, 72 tile chains port to port

Both levels meet the placed target of a worst slack no worse than about
-45 ps with margin. The tile's worst paths are the partial-product stage
(``coef`` to ``partial_high``, +41.5 ps) and the partial-product sum into
``product`` (+42.7 ps); they carry about ten full adders in series each,
so the margin left for the clock tree and routing is thin but positive.
The top's worst paths are port paths (``scan_in[54]`` into tile 6 in
functional mode, +68.2 ps) and the reset inputs, which reach the
synchronous-reset pins through the synchronizers' test bypass that
synthesis merged into complex gates; they are bounded by the reset's
maximum delay and meet.

The congestion map of the spine (build/gce_top/reports/place_congestion.png)
shows no overflow. Usage is highest in the logic band south of the memory
cluster and in the channels on either side of the kernel memory, where the
rotator and the tile links meet; the west interface area and the tile
channels stay low. No soft blockages were needed yet.

Not checked in this run: clock trees, routing, hold at FF, power and IR
drop. The hold figure is before any hold repair.
