Hold repairs: the capture mode and the delay cells
===================================================

runs/23 left two own checks failing on the head's layouts: hold from
``scan_en`` at FF in the own capture mode (-5.5 ps), and the routed tile's
utilization (62.1% against the targets check's band of 54 to 62%). This
record covers the two changes that followed and the trial builds that
judged them. They are trial builds in scratch folders, not a release run,
and neither level was signed off in them.

Capture-mode hold
-----------------

No repair of the flow saw the capture paths, since each repair runs in the
signed-off modes, which hold ``scan_en`` constant. The top's ECO stage now
reads ``constraints/gce_top_capture.sdc`` as a second mode with one FF
scene and repairs hold there after the functional repairs, on the ends that
miss its 10 ps margin alone (doc/plan.rst, section Scan; review row 33).
Commit 39fb55f was built from the working build's routed top (the tile's
ECO stage ran again and gave the same database, so no later tile stage
ran):

.. list-table::
   :header-rows: 1

   * - figure
     - runs/23
     - with the capture repair (39fb55f)
   * - cells that the capture repair added
     - n/a
     - 2 buffers at the ``scan_en`` port
   * - capture hold from ``scan_en`` (FF, flat)
     - -5.5 ps (fail)
     - +22.3 ps
   * - capture hold from the resets (FF, flat)
     - +8.6 ps
     - +8.6 ps
   * - ``make check-capture-timing``
     - FF fails
     - CAPTURE TIMING PASS at SS and FF
   * - ``make check-flat-timing``
     - pass
     - FLAT TIMING PASS at SS and FF

Delay cells for hold
--------------------

On the routed tile of runs/23, 537 hold buffers (440 ``BUFx2``, 97
``BUFx4``) took 1.8 points of utilization; 358 drove a scan input, 89 a data
input and 91 another hold buffer. The kit's ``HB2xp67`` to ``HB4xp67``
give 1.4 to 1.9 times a ``BUFx2``'s delay for their area, and the bar on
``*xp*`` cells had left them out.

A first try allowed them in every step. The tile's utilization fell to
61.6%, but the port buffering put 98 input buffers on ``HB2xp67`` and the
flow's final setup slack fell from +25.9 to +15.5 ps. That try was dropped.
The second allowed them inside hold repair alone (``repair_hold``,
commit 6831504), and its trial build ran both levels from the floorplan to
the final database with 4 threads (the top with 8) in a scratch clone,
about 5 minutes, then four own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/23
     - trial build of 6831504
   * - tile hold cells
     - 537 (440 ``BUFx2``, 97 ``BUFx4``), 91 of them chained
     - 443 (344 ``BUFx2``, 17 ``HB2xp67``, 82 ``HB3xp67``), 2 chained
   * - top hold cells
     - 1,334 (869 ``BUFx2``, 465 ``BUFx4``)
     - 1,345 (732 ``BUFx2``, 2 ``BUFx4``, 485 ``HB2xp67``, 113 ``HB3xp67``,
       13 ``HB4xp67``)
   * - tile utilization after routing (targets check)
     - 62.1% (fail)
     - 61.7%, 1,673.2 of 2,709.8 um2 (TARGETS PASS)
   * - tile, flow's final report: setup SS / hold FF
     - +25.9 ps / +11.7 ps
     - +24.2 ps / +11.8 ps
   * - top, flow's final report: setup SS (``clk``) / hold FF
     - +54.8 ps / +12.1 ps (with the capture repair, 39fb55f)
     - +62.1 ps / +12.6 ps
   * - flat setup SS / hold FF over the whole engine
     - +28.6 ps / +11.5 ps
     - +27.4 ps / +11.5 ps (FLAT TIMING PASS)
   * - flat feeds into the tiles, setup / hold
     - +164.1 ps / +35.0 ps
     - +202.1 ps / +40.2 ps
   * - capture hold, worst from ``scan_en`` / the resets (FF)
     - -5.5 ps / +8.6 ps
     - +16.5 ps / +16.0 ps (CAPTURE TIMING PASS)
   * - ``clk`` insertion SS, skew (flops alone)
     - 428.3 ps, 78.0 ps (43.2 ps)
     - 423.4 ps, 77.0 ps (43.9 ps) (CLOCK REPORT PASS)
   * - SLVT share of the engine
     - 11.8% of 110,759 cells
     - 12.0% of 109,725 cells

The flow's final reports read the layout with the flow's own extraction;
the sign-off read +28.6 ps and +11.4 ps on the tile of runs/23. The release
run (runs/25) signs off both levels
built from these sources; the trial builds ran no sign-off, no scan shift,
stall, reset or mutant check and no IR scan.
