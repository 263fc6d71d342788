Full scan at the top: the flops with an asynchronous clear
==========================================================

Fourteen of the top's registers have an asynchronous clear, and the synthesized
netlist gives them as ``DFFASRHQNx1``, for which ASAP7 has no scan flop. Until
now all 14 stayed off the chains. The scan swap now puts a scan mux (AO22 and
an inverter on ``scan_en``) ahead of D on the eight that are not in a reset
synchronizer, and an OR2 of the clear and ``scan_en`` on their clear pin.
The stitch takes them in by location like any scan flop, through the mux's
free input. The RTL is unchanged. The reasons for the flops that stay out are
in the plan, section Scan.

Registers with a clear, from the synthesized top netlist:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - chain
   * - ``u_control.u_slave.write_accept``
     - ``clk_axil``
     - top chain 72
   * - ``u_control.u_slave.request``, ``u_control.u_slave.s_axil_rvalid``
     - ``clk_axil``
     - top chain 73
   * - ``u_control.u_slave.s_axil_arready``, ``s_axil_bvalid``, ``s_axil_phase``
     - ``clk_axil``
     - top chain 74
   * - ``u_stream_out.m_axis_tvalid``
     - ``clk``
     - top chain 85
   * - ``u_stream_in.s_axis_tready``
     - ``clk``
     - top chain 88
   * - ``u_control.u_core_reset.stages[1:0]``,
       ``u_control.u_divider_reset.stages[1:0]``,
       ``u_control.u_axil_reset.stages[1:0]``
     - ``clk``, ``clk``, ``clk_axil``
     - none (reset synchronizers)

The two ``u_control.u_core_ready`` flops (plain flops) stay out as before.

Runs
----

The base is commit a10b595 in a second work tree, with the same routed tile
views. Both were run from synthesis through placement with THREADS=4, and the
change went on to the final database (no GDS).

.. list-table::
   :header-rows: 1

   * - figure
     - a10b595
     - this change
   * - top registers (synthesis)
     - 4,295
     - 4,295
   * - chained
     - 4,279
     - 4,287
   * - top chain lengths
     - 17 of 238, 1 of 233
     - 3 of 239, 15 of 238
   * - setup WNS after placement (SS, ideal clocks)
     - +92.0 ps
     - +81.0 ps
   * - setup WNS after the clock tree, ``clk``
     - not run
     - +42.8 ps
   * - setup WNS after global routing, ``clk``
     - not run
     - +57.1 ps, hold +22.8 ps (SS), +10.1 ps (FF)
   * - setup WNS of the final database, ``clk``
     - not run
     - +65.3 ps, hold +29.3 ps (SS), +13.2 ps (FF), no DRC

The stitch now spreads the remainder over the first chains, so a level's
chains differ by one flop at most. The tile's chains (213 and 214) come out
the same either way.

Paths through the new cells, from reports on the placed and globally routed
top. In functional mode the mux's scan input is not timed (``scan_en`` at 0),
and in shift mode neither are the data input nor the clear (``scan_en`` at 1).

.. list-table::
   :header-rows: 1

   * - mode, path
     - placed
     - globally routed
   * - func, setup into D through the mux (``s_axis_tvalid`` to ``s_axis_tready``)
     - +120.8 ps
     - +81.3 ps
   * - func, recovery through the clear gate (``m_axis_tvalid``)
     - +456.6 ps
     - +420.6 ps
   * - func, removal through the clear gate
     - +113.3 ps
     - +112.4 ps
   * - shift, setup through the scan input
     - +4,641.8 ps
     - +4,532.9 ps
   * - shift, hold through the scan input
     - +87.4 ps (SS)
     - +26.5 ps (FF)

The constraints name none of these registers. In functional mode the reset
bound (889 ps from the ports) covers their clears. In shift mode it does not,
because ``scan_en`` at 1 makes the clear gates' outputs constant. Neither
signed-off mode times a change on ``scan_en`` or the test-mode path from the
reset ports through the bypass and the clear gates, which is live in capture.
The own capture check (``make check-capture-timing``, plan, section Scan)
times both.

Checks
------

* ``make gce_top-check`` on the placed and the globally routed top: passed,
  with a line per flop with a clear that its mux is selected and its clear
  held off by ``scan_en``, and every flop outside the exclusions chained. On
  the final database every scan item passed, and the utilization item failed
  at 90.5% because the fill cells count there (the check is meant for placed
  levels).
* ``make check-scan-shift``, on the final netlists and with
  ``OWN_CHECK_STAGE=place``: SCAN SHIFT PASS each time, 90 chains, 439
  cycles, seed 1, once with the resets released and once with both held
  asserted through the shift (new), about 4 minutes. The polarity of each
  chain now comes from its members' cells in the netlist.
* ``signoff run signoff/gce_top.toml --only equiv,rtl,structure,crossings``
  on the final database: all four passed. The rtl check proves the final
  netlist equal to the RTL with ``scan_en`` at 0.
* ``signoff run signoff/gce_top.toml --only gatesim`` on the final database:
  passed (22 items), so the bench with its resets runs through the new gates.
* ``signoff run signoff/gce_top.toml --only slack,electrical`` on the final
  database: both passed, setup +67.2 ps and hold +13.0 ps over both modes and
  all corners. Shift mode gave setup +1,817 ps (SS) and hold +13.0 ps (FF).
* On a copy of the placed top netlist with the scan input of
  ``s_axil_phase``'s mux tied to 0 and the ``scan_en`` input of
  ``s_axis_tready``'s clear gate tied to 0, the shift check failed with three
  problems. Chain 74 failed at both reset levels, and chain 88 failed only
  with the resets asserted.
* ``scripts/check_floorplan.tcl`` on a copy of the placed DEF with
  ``s_axis_tready``'s clear gate taken off ``scan_en``: one FAIL, exit 1.
* ``make check-reset-x``: RESET X PASS (RTL, unchanged).
* ``signoff run signoff/gce_top.toml --only design,bench``: both passed,
  ``bench_brick_cycles=5832`` (RTL, unchanged).
