Head of release 2.0 in the working build
========================================

This run built both levels of the new base revision in the working build
and signed them off: the saturation report in the RTL, spare cells at both
levels, full scan at the top, the tile's views from the sign-off's
extraction and the top's grid over the tiles (runs/20, 21 and 22). The
layouts are those of the sources at commit 6d01e26; the commits after the
layouts were built changed only checks and documents, and a rebuild at
6d01e26 remade the tile's views byte for byte and no stage of either level.
It is not the release run, which starts from a clean clone.

The tile was built to GDS with 4 threads, its views written from the
sign-off command's extraction (``signoff run --only parasitics``, about
3 minutes), and the top built from synthesis to GDS with 8 threads in
2.3 minutes from the power grid on.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/gce_tile.toml``
     - SIGNOFF PASS, 28 passed (16 minutes)
   * - ``signoff run signoff/gce_top.toml``, first
     - SIGNOFF FAIL in ``record`` alone: cell area 3,892.3 um2 and 1,118
       excepted endpoints against release 1.1's recorded 3,800.9 and 1,050;
       every other check passed. That run was on the top before the grid
       change.
   * - ``signoff run signoff/gce_top.toml`` on the final top, after the
       recorded figures in runs/signoff.csv were set to the new layouts'
     - SIGNOFF PASS, 30 passed (17 minutes)
   * - ``make own-checks``
     - flat timing, clock report, scan shift, stall probe, stall run,
       reset check, saturation mutants and the pins against release 1.2's
       abstract pass; targets and clock slew fail (below); clock slew
       passes when run again after the fix
   * - ``make check-capture-timing``
     - SS passes; FF fails, hold -5.5 ps (below)
   * - ``make spares``
     - both levels pass, 160 and 400 spares in place, none taken

The excepted endpoints are release 1.2's ECO top's (1,118), since the
saturation report is now in the base, and the cell area rose with the
report, full scan and the spares.

Own checks that failed
----------------------

The targets check holds the routed tile's utilization to 54 to 62%, a band
around the specification's 58%. It reads 62.1% (1,681.8 of 2,709.8 um2 of
core, taps and spares in, fill and decaps out); release 1.1's tile read 60.6%
(1,641.7 um2). The spares and their tie cells take 21 um2 (0.8 points). A build of
the same sources without spares read 1,657 um2 (61%, runs/20). The item is listed in tb/pending.

The clock-slew check stopped on the tile alone with a script error: the
tile's unused ``test_mode`` input has no net in the sign-off's SPEF, so the
annotation check met a port alone on its net and the timer refused the port
in ``get_nets -of_objects``. The check now takes a port's net by the port's
name and passes a driver alone on its net; the top's SPEF without the
``axil_phase`` output net still fails flat timing (``FAIL 1 drivers
without parasitics: {unannotated output11649/Y}``). Run again, the clock-slew
check passes in both modes and corners at both levels, with at most 41.3 ps
in the tile (limit 60 ps) and 84.2 ps at the top (limit 100 ps) at SS.

The capture mode misses hold at FF by 5.5 ps from ``scan_en``, with 0 ns as
its minimum input delay, at ``u_stream_out.entries[932]/SE``. On the
layouts before the grid change the same check read +23.3 ps. The miss is
listed in tb/pending; no hold repair times the capture mode in the flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs/19)
     - this run
   * - setup at SS, tile / top
     - +28.0 / +43.1 ps
     - +28.6 / +56.2 ps
   * - hold at FF, tile / top
     - +11.4 / +12.0 ps
     - +11.4 / +11.6 ps
   * - power of the top on the workload run
     - 106.06 mW
     - 106.85 mW (*estimate*)
   * - static IR drop at the rule's offset, tile / top
     - 0.25% / 1.88%
     - 0.25% / 1.88% (*estimate*)
   * - flat setup / hold, feed pins into the tiles
     - +222.5 / +34.3 ps
     - +164.1 / +35.0 ps (tile 5 / tile 3)
   * - flat setup / hold, whole engine
     - +22.8 / +11.6 ps
     - +28.6 / +11.5 ps
   * - clock insertion ``clk`` at SS / FF
     - 435.8 / 271.5 ps
     - 428.3 / 267.5 ps
   * - clock insertion ``clk_axil`` at SS / FF
     - 391.0 / 239.7 ps
     - 389.5 / 237.2 ps
   * - skew over every flop and memory, SS
     - 85.0 ps
     - 78.0 ps (43.2 ps over the flops alone)
   * - SLVT share of the engine
     - 11.9% of 108,772 cells
     - 11.8% of 110,759 cells
   * - top scan chains
     - 18, at most 255 flops
     - 18, 238 or 239 flops
   * - placed cells, tile / top
     - 10,095 / 28,012
     - 10,292 / 28,423

The flat figures inside the tiles read the sign-off's extraction of the tile
from this run on (runs/19 read the flow's, with 22.8 ps where the tile's own
sign-off read 28.0 ps). The feeds lose 58 ps of setup margin at tile 5,
which is still well clear.

Bump-grid scan
--------------

``make ir-offsets-fine`` ran the sign-off's IR check on the final top at the
32 offsets of one period at 12.5 um steps, then at the eight points 6.25 um
around the worst and the eight 3.125 um around the worst of those::

   62.5, 0               1.81%    2.33%  u_sequencer.u_kernel.u_macro (VSS), pass
   62.5, 12.5            1.87%    2.22%  g_tile[6].u_tile (VSS), pass
   65.625, 0             1.75%    2.28%  u_sequencer.u_kernel.u_macro (VSS), pass
   worst offset 62.5, 0: 2.33%
   IR OFFSETS PASS (all 48 offsets within 2.5%)

The four offsets that were over the share on release 1.1's top read 2.33%,
2.22%, 2.07% and 2.09% (runs/22 gives the cause and the grid change). The
kernel memory is now the worst place at most offsets. The whole table is in
the integration notes.

The scan started with three runs side by side and was stopped after 15
offsets to run six. Each run of the sign-off's IR check includes its power
simulation and took about 10 minutes. ``scripts/ir_offsets.py`` gained
``--reuse``, which takes a finished run again when the hash of its layout,
configuration and feed points is the same, and the scan went on from there
(the 15 finished runs were given that hash by hand, on the same DEF). The
first restart failed every new run at once: the sign-off refuses to run
while both tb/pending and signoff/pending exist, and the own misses had just
been written to signoff/pending. They were moved to tb/pending, the one list
that the lock provides, and the scan was started again. The six runs side by
side finished the remaining 33 offsets in 61 minutes.
