Hand-off constraints, flat timing of the whole design, IR at 12.5 um steps
==========================================================================

Three runs on the layout of release 1.1 (commit 5fc00fa, whose layout equals
that of ec8ef9b): the cause of the hand-off SDC check's miss in the release
run (runs/14), a flat timing check over the whole design, and the static IR
drop at a finer set of bump-grid offsets. None of them changes the RTL, the
constraints or the layout.

Hand-off constraints (commit dcf5df5)
-------------------------------------

The release run's hand-off check read the top's setup at SS 1.195 ps below
sign-off in functional mode and 1.546 ps above it in shift mode. The
worst setup path of the top in functional mode runs from ``m_axis_tready``
to ``u_stream_out.backpressure``, and its budget counts from the
``-reference_pin`` that ``at_mean_arrival clk`` picks: the register whose
clock arrival (the centre of early and late) lies nearest the mean at the
port registers. We read the pick and the arrivals in timer sessions on the
release build:

.. list-table::
   :header-rows: 1

   * - session
     - mean arrival of ``clk`` (ps)
     - register picked for the stream ports
   * - sign-off run (functional, SS)
     - 381.067
     - ``u_drain.stage_data[105]``: centre 381.06, late 408.93 ps
   * - hand-off resolution, the flow's database and the kit's Liberty
     - 380.881
     - ``u_sequencer.g_coef[1].coef[5]``: centre 380.91, late 410.12 ps

The two registers lie 0.15 ps apart at their centres and 1.2 ps apart in late
arrival, which is the setup difference. The means differ by 0.19 ps, and
single arrivals by up to 0.05 ps. The hand-off resolution differed from the
sign-off session in two ways, the program (the flow's place-and-route tool
against OpenROAD, which sign-off runs) and the design's source (the flow's
database against the routed DEF); which of the two moves the arrivals was
not separated. In shift mode three sessions
gave three registers: sign-off ``u_sequencer.g_coef[1].coef[1]``, the hand-off
resolution ``u_charge_bank.g_bank[1].u_sram.held_data[12]``, and the
standalone timer on the hand-off netlist ``u_drain.stage_data[122]``.
OpenROAD from the routed DEF with the sign-off parasitics read first gave
sign-off's register in all four levels and modes, but only with the kit's
clock-gate Liberty copied without the gate's conditional fall arc, as the
sign-off run copies it; with the kit's own file the top's shift mode picked
another register.

``scripts/resolve_sdc.tcl`` now runs so, and ``scripts/clock_gate_libs.tcl``
holds the Liberty copy for it and for the check. On the release build,
``make handoff-sdc check-handoff-sdc`` then gave (26 s for the four files)::

    gce_tile func SS setup           27.955 ps  sign-off     27.955 ps  difference   0.000 ps  PASS
    gce_tile func FF hold            11.389 ps  sign-off     11.389 ps  difference   0.000 ps  PASS
    gce_tile shift SS setup        2694.607 ps  sign-off   2694.607 ps  difference  -0.000 ps  PASS
    gce_tile shift FF hold           11.389 ps  sign-off     11.389 ps  difference   0.000 ps  PASS
    gce_top func SS setup            63.023 ps  sign-off     63.023 ps  difference   0.000 ps  PASS
    gce_top func FF hold             12.444 ps  sign-off     12.444 ps  difference   0.000 ps  PASS
    gce_top shift SS setup         1847.920 ps  sign-off   1847.920 ps  difference  -0.000 ps  PASS
    gce_top shift FF hold            12.444 ps  sign-off     12.444 ps  difference   0.000 ps  PASS
    HANDOFF SDC PASS (8 figures within 1 ps of sign-off)

The check had been seen to fail on a real miss in the release run (runs/14).
The resolved files still give one register per budget, picked at SS, while
sign-off picks again at TT and FF; hold at FF reads equal, and fast-corner
setup is not bounded by any limit.

Flat timing of the whole design (commit ffa043b)
------------------------------------------------

The flat check took only the paths through the tiles' feed pins. It now also
takes the worst path to every endpoint of the engine, with both netlists
linked flat and each level's extracted parasitics (the flow's extraction),
and sorts them by where the path starts and ends. On the release build, in
the standalone timer, 3.5 minutes a corner:

.. list-table::
   :header-rows: 1

   * - worst path to an endpoint
     - endpoints (SS)
     - setup at SS (ps)
     - endpoints (FF)
     - hold at FF (ps)
   * - inside a tile
     - 30,356
     - +22.8
     - 30,312
     - +11.6
   * - inside the top
     - 9,527
     - +54.8
     - 9,522
     - +12.6
   * - from the top into a tile
     - 676
     - +235.0
     - 792
     - +34.3
   * - from a tile into the top
     - 1
     - +430.9
     - 0
     -
   * - ``scan_in`` into a tile, with the constraints' second cycle
     - 72
     - +468.6
     - 0
     -

Inside a tile, setup reads 5.2 ps worse than the tile's own sign-off
(+28.0 ps) and hold 0.2 ps better (+11.4 ps); inside the top, setup reads
8.2 ps worse than the top's sign-off (+63.0 ps), which uses its own
extraction with via resistance. The worst setup path inside a tile runs from
``g_column[1].u_column.coef[9]`` to ``partial_high[17]`` in tile 6. A
copy of the constraints with the clock at 850 ps makes the check fail::

    whole design worst setup slack -16.2 ps
    FAIL setup slack -16.2 ps over the whole design

The ``scan_in`` paths into the tiles get a second cycle in the top's
functional constraints, set on tile pins that the flat netlist does not
have; the check counts them apart with the period added. Read with one
cycle, they are 420 ps short.

Static IR drop at 12.5 um steps
-------------------------------

``make ir-offsets-fine`` ran the sign-off's ``ir`` check (``signoff run
--only ir``) on the working build of the same layout at every offset of one
period of the bump checkerboard at 12.5 um steps: x from 0 to 87.5 um and y
from 0 to 37.5 um, 32 offsets, four runs side by side, 33.5 minutes (15:06 to
15:39). The grid repeats after 100 um in x and after (50, 50) um, so these
points cover every placement once. The table in the integration notes
(section Bump grid) gives each offset's worst net. The result::

    62.5, 0               1.90%    2.62%  g_tile[7].u_tile (VSS), over
    62.5, 12.5            1.96%    2.69%  g_tile[6].u_tile (VSS), over
    75, 12.5              2.08%    2.53%  g_tile[6].u_tile (VSS), over
    62.5, 37.5            2.62%    1.73%  g_tile[7].u_tile (VDD), over
    IR OFFSETS FAIL (4 of 32 offsets over 2.5%)

Four offsets are over the top's 2.5% share. The scan at 25 um steps of
runs/13 had found all nine of its points within the share (worst 2.43% at
(75, 0)) and had missed these four, so the integration notes' window of any
offset does not hold. The notes go back to release 1.0's offset (0, 37.5) um,
which reads 1.88% VDD and 1.86% VSS, 0.62% (4.3 mV) under the share. Within
12.5 um of it, the points from x = -12.5 to +12.5 um and y = 25 to 37.5 um
read 2.27% or less; the point at (12.5, 50) um, the same placement as
(62.5, 0), reads 2.62%. The worst places are tiles 6 and 7. Points
between the steps were not run.
The IR check of the whole sign-off run uses the rule's offset and passes.
