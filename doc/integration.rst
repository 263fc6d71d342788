Bignay-GCE integration
======================

``gce_top`` is the Bignay-GCE engine as one hard macro, for ASAP7 at 1.25 GHz
(800 ps) and 1.125 GHz (889 ps) on one layout. It contains eight hardened MAC tiles (``gce_tile``) in two rows of
four, 11 SRAM macros in the spine between them (ten ``fakeram_256x64`` and one
``fakeram7_128x64``), and the top's own logic in the spine and at the west
end. The chip places 12 copies. Each one takes bricks of charges on a 128-bit
AXI4-Stream input, returns potentials on a 128-bit AXI4-Stream output, and has
a 32-bit AXI4-Lite slave on ``clk_axil``, a clock that the engine makes from
``clk``. What the ports do is given in *Bignay-GCE interface*. Unless a figure
names another source, it comes from the abstract ``build/gce_top/gce_top.lef``
or the routed ``build/gce_top/final.def``.


Speed grades
------------

From release 3.0 the engine comes in two parts on one layout: 1.25 GHz
(``clk`` at 800 ps, ``clk_axil`` at 1,600 ps) and 1.125 GHz (889 and
1,778 ps), both at SS, 0.63 V and 100 C. The GDS, abstract, netlist, SPEF and
Liberty views are the same files for both parts, so the chip places the same
macro in the same place in either floorplan. Only the constraints and the
power differ. The hand-off gives each mode's resolved SDC at each grade
(``gce_top_1250_func.sdc`` for 1.25 GHz, ``gce_top_func.sdc`` for
1.125 GHz, and likewise for the tile and for shift mode, which runs at 5.0 ns
in both), each with a twin for FF (``gce_top_1250_ff_func.sdc``), and
``summary.txt`` carries the verdict of each grade's sign-off.

The chip's side of each port keeps the same budgets in both parts: 400 ps on
the streams against ``clk`` and 890 ps on AXI4-Lite against ``clk_axil``,
counted from the mean clock arrival at the port registers, and the insertion
delays that neighbouring engines are balanced to stay 595 ps (``clk``) and
714 ps (``clk_axil``). In the fast part the control fabric runs its
AXI4-Lite side at 625 MHz and aligns to ``axil_phase`` as before. The power
on the workload run and the top's IR drop over the bump grid are judged at
1.25 GHz, which also bounds the slower part.

Release 3.0 is a new base revision: every layer of both levels is new, and
release 2.0's and 2.1's masks do not apply to it. The top's outline, pins
and pin order are release 2.0's, so the engine's place, halo, supply
connection and bump offset rule stand.


Release 3.1
-----------

Release 3.1 changes when a brick's potentials take ``SHIFT``: each plane's
potentials use the shift in effect at the ``clk`` edge at which that plane's
results load (*Bignay-GCE interface*, section Where requests meet). Software
may write ``SHIFT`` as soon as ``STATUS[0]`` reads 0 after a brick, and the
brick's potentials keep the shift it was computed with. In release 3.0 such a
write changed the brick's last plane: 12 of its 16 beats in the bench's
case.

The top was laid out again from its RTL, so every layer of ``gce_top`` is new
and replaces release 3.0's. Its outline, pins and pin order are release
3.0's, which are release 2.0's, so the engine's place, halo, supply
connection and bump offset rule stand. The tile was built from release 3.0's
RTL, constraints and scripts, and its routed DEF and netlist equal release
3.0's. The top's netlist, SPEF, Liberty views and resolved SDC are new, and
the hand-off adds each mode's SDC resolved at FF (``_ff``, section Hand-off
files). The top's chains hold the four flops that the change added; section
Scan and test mode gives the chains of this layout, and the chip's scan
patterns for the top are made again.


Release 2.1
-----------

Release 2.1 changes one register and nothing else that the chip sees.
``STALL_INPUT`` counts a cycle of the missing-brick source only while a
brick is in transit at the input port, so an idle engine no longer adds to
it (*Bignay-GCE interface*, section Input stall count). Software that took
the idle time out of the count by reading it at exact moments can now read it
at any time between bricks.

The change was made in the metal alone on release 2.0's routed top, with six
of the top's spare cells (*Bignay-GCE specification*, section Metal-only
ECO). The chip applies it on release 2.0's base masks. Every cell, fill cell
and tap of the top stands where it stood, the tiles and the memories are
release 2.0's, and the abstract ``gce_top.lef`` keeps the size, pins and pin
order of release 2.0, so the engine's place in the floorplan, its halo and
its supply connection do not change. The masks to renew are those that the
hand-off's ``masks.txt`` lists: M1 to M7 and the vias V1 to V6, and no other
layer.
M8, M9 and the grid are unchanged, so the bump grid and its offset rule
stand. The top's netlist, SPEF, Liberty views and resolved SDC are new and
replace release 2.0's in the chip's timing. The tile's views are release
2.0's. A scan chain of the top holds one more flop and one more inversion,
so the chip's scan patterns for that chain are made again.


Release 1.2
-----------

Release 1.2 adds the saturation report to the register map and changes
nothing else that the chip sees. ``ERROR[1]`` is a new sticky RW1C bit set
when a potential saturates, and ``SATURATED`` at 0x01C is a new read-only
count of the potentials that saturated (*Bignay-GCE interface*, section
Saturation report). Software that writes ``ERROR`` with bit 1 set now clears
the saturation bit, where release 1.1 ignored that bit, and a read of
``ERROR`` can return 2 or 3. An address of 0x01C read 0 before and now
returns the count.

Release 1.2 was made as a functional ECO on the routed top of release 1.1
(*Bignay-GCE specification*, section Functional ECO), and its abstract
``gce_top.lef`` equals release 1.1's byte for byte. From the next base
revision the report is part of the RTL. That abstract is kept as
``tests/fixtures/gce_top_release_1_2.lef``, and ``make check-lef-pins``
compares the built top's size and the name, direction, use and every shape
of all 560 pins, in order, against it, so a new base still drops into the
chip's floorplan in the place of release 1.2.


Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (LEF ``SIZE``)
     - 324.000 x 162.000 um (52,488 um2), origin at the south-west corner
   * - in the kit's placement grid
     - 6,000 sites of 0.054 um by 600 rows of 0.27 um
   * - class
     - ``BLOCK``, no ``SYMMETRY`` statement
   * - allowed orientation
     - R0 (N) only
   * - pins
     - 375 on the west edge (M4), 183 on the south edge (M5), ``VDD`` and
       ``VSS`` on M9 over the whole macro

Every copy must be placed R0. The ``clk`` pin is on the south edge, 1.068 um
from the south-west corner, because that corner is where the chip's clock
spine ends for each engine, and the engine's own clock trunk starts there and
runs north, then east along the spine to an H-tree. A mirrored or rotated copy
moves the clock pin away from the spine's end (MY to the south-east corner, MX
to the north-west, R180 to the north-east), and each of them also moves a pin
edge (the 375 interface pins to the east edge, or the 182 test pins to the
north edge). MY and R180 also shift the supply straps. In R0 the straps
nearest the west edge are VSS at x = 3.66 um and VDD at 6.26 um, while in MY
the first is VDD at 4.54 um and the next VSS at 7.14 um, so a bump pattern
laid out for R0 copies would miss.

Because the outline is a whole number of sites and rows, a copy whose origin
is on the chip's site and row grid leaves the chip's rows whole on every side.


Halo and keep-outs
------------------

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline (``OBS`` rectangles 0 0 324 162 on each layer). The engine uses
M1 to M7 for its signals and M8 and M9 for its supply straps, and the M9
straps are also its supply pins. The chip must therefore route nothing over
the macro on M1 to M9. Chip signals go around it, never through it, and the
chip's own M8 and M9 mesh stops at the halo.

We suggest the placement halo below. On the two pin edges, every west pin
sits on every eighth M4 track (0.384 um) and every south pin on every sixth M5
track (0.288 um), so each wire can leave the edge straight on its own layer. A
band of 5.4 um (20 rows, 100 sites) without cells in front of these edges
gives the chip 112 tracks of the crossing layer (0.048 um pitch on M4 and M5)
to spread the pin wires toward their logic before the first cells, and keeps
cells off the end of the clock spine at the ``clk`` pin. The north and east
edges have no pins. There a halo of 2.16 um (8 rows) matches the margin that
the engine keeps between its outline and its own rows and straps (its M9
straps end 2.151 um inside the north and south edges).

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - edge
     - pins
     - halo (um)
     - reason
   * - west
     - 375 signal pins on M4
     - 5.4
     - room to spread the interface wires
   * - south
     - 183 signal pins on M5, ``clk`` included
     - 5.4
     - room for the test wires and the clock spine's end
   * - east
     - none
     - 2.16
     - same as the engine's inner margin
   * - north
     - none
     - 2.16
     - same as the engine's inner margin

With this halo a copy takes 331.56 x 169.56 um (56,219 um2), and 12 copies
take 674,632 um2 against 629,856 um2 for the outlines alone. Two copies side
by side, one's east edge facing the other's west edge, stand at least 7.56 um
apart.


Pins
----

The table is generated from the abstract by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py build/gce_top/gce_top.lef -o
doc/pin_table.rst``). Every pin shape is 0.024 um wide and 0.084 um deep. The
west edge runs, from south to north, the resets and AXI4-Lite, then the output
stream, then the input stream. The south edge runs, from west to east,
``clk``, ``test_mode``, ``scan_en`` and the scan ports, all west of the first
tile column.

.. include:: pin_table.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

Port budgets, drivers and loads are given in *Bignay-GCE interface*, section
Ports of ``gce_top``. They count from the mean clock arrival at the port
registers, which is given under Clock below.


Clock
-----

``clk`` is a single M5 pin on the south edge at x = 1.068 um. The engine's
tree runs from it to every flop of the top and of the eight tiles, and
``clk_axil`` is a gated branch of the same tree, so there is one clock pin.

The chip balances neighbouring engines to 595 ps for ``clk`` and 714 ps for
``clk_axil``, the engine's insertion limits; its skew limit is 100 ps. The
engine's own insertion,
measured flat over every flop and memory clock pin of the routed top and
tiles with extracted parasitics and the pin driven as
``constraints/boundary.sdc`` sets, stays well inside both limits at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 11 7 14 20 10 12 8 9

   * - clock
     - corner
     - flops + memories
     - insertion min / max (ps), flop mean
     - skew (ps)
     - skew, flops alone (ps)
     - limit (ps)
     - margin (ps)
   * - ``clk``
     - SS
     - 19,573 + 11
     - 339.8 / 435.8, 407.3
     - 85.0
     - 49.1
     - 595
     - 159.2
   * - ``clk``
     - FF
     - 19,573 + 11
     - 203.4 / 271.5, 249.9
     - 61.2
     - 40.5
     - 595
     - 323.5
   * - ``clk_axil``
     - SS
     - 85 + 0
     - 387.7 / 389.9, 389.1
     - 1.7
     - 1.7
     - 714
     - 324.1
   * - ``clk_axil``
     - FF
     - 85 + 0
     - 237.3 / 239.5, 238.5
     - 1.9
     - 1.9
     - 714
     - 474.5

These figures are the late arrival of the rising edge at each flop and
memory clock pin, counted from the edge at the ``clk`` pin, from
``make own-checks`` in the release 1.1 run (commit 7427ea7, runs/16; files
``build/checks/clock_report_ss.txt`` and ``build/checks/clock_report_ff.txt``,
written by ``scripts/clock_report.tcl``). The margin is the limit less the
latest pin. The earliest pins are the memories' (339.8 ps at SS, 203.4 ps at
FF): each memory's clock runs through its clock gate and arrives 27 to 64 ps
at SS, 21 to 45 ps at FF, ahead of the registers that drive its inputs, by
design (the specification's Power and Clock sections).

The port budgets count from sign-off's mean clock arrival at the port
registers, which the whole sign-off run of the top in the same release run
gives (``build/signoff/gce_top/report.json``, figures ``clock_arrival_*``).

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, functional mode
     - 381.1
     - 289.5
     - 238.3
   * - ``clk_axil``
     - 370.8
     - 281.5
     - 230.9
   * - ``clk``, shift mode
     - 380.9
     - 289.3
     - 238.1

The hand-off's resolved constraints name, as each budget's
``-reference_pin``, the register that the sign-off run picks: at SS in
``gce_top_func.sdc`` and ``gce_top_shift.sdc``, and at FF in
``gce_top_ff_func.sdc`` and ``gce_top_ff_shift.sdc``. At TT sign-off picks
that corner's register again.

The Liberty views carry the clock pin as clock-tree-path arcs. The maximum
rising arc of ``gce_top_ss.lib`` runs from 404.0 ps with a sharp edge at the
pin to 435.7 ps at an input slew of 319 ps (``gce_top_tt.lib`` 307.0 to
328.4 ps, ``gce_top_ff.lib`` 253.6 to 267.9 ps), which lies between sign-off's
mean arrival at the port registers and the latest pin above. Balance the
engines against the flat figures above, and note that a slow edge at the pin
adds to them.

AXI4-Lite clock phase
~~~~~~~~~~~~~~~~~~~~~

``clk_axil`` is ``clk`` divided by two inside the engine, and the chip's
control fabric must run its own copy of it that rises on the same ``clk``
edges. The engine gives the phase on ``axil_phase``, a ``clk`` register that
is 1 in exactly the ``clk`` cycles that end on a ``clk_axil`` rising edge. Its
output budget is 400 ps against ``clk``, counted like every port budget from
the mean arrival at the engine's port registers, so the fabric captures it in
a ``clk`` flop of its own that is clocked at about that time. A ``clk``
edge at which that flop captures a 1 is a ``clk_axil`` rising edge, and so is
every second edge after it, so the fabric loads its divider from that flop.
For example, with ``clk_axil`` rising at ``clk`` edges 2, 4 and 6,
``axil_phase`` is 1 after edges 1, 3 and 5, and the fabric's flop holds 1
after edges 2, 4 and 6.

While ``s_axil_aresetn`` is low the divider is held in reset with its gate
open, so ``clk_axil`` runs at the ``clk`` rate and ``axil_phase`` stays 1.
After each release the phase can differ from the one before, so the fabric
aligns again before its first transfer. ``s_axil_phase`` toggles on every
``clk_axil`` edge once the AXI4-Lite domain is out of reset. It only lets the
fabric check the alignment in its own AXI4-Lite domain and cannot be used to
find the phase. Both phase outputs have no meaning in test mode.


AXI4-Lite ports in the timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because ``clk_axil`` exists only inside the engine, the Liberty views time
every ``s_axil_*`` port and ``axil_phase`` against the rising edge of ``clk``,
the only clock pin. The 57 inputs have setup and hold checks against ``clk``,
the 42 outputs (``s_axil_phase`` included) and ``axil_phase`` have
clock-to-output arcs from ``clk``, and ``s_axil_aresetn`` has a recovery
check only. The unread address and data bits have no arcs. The arcs include
the path from the ``clk`` pin through the divider's clock gate. With a
multicycle of 2 added, a session on the model agreed with flat timing of the
top over all 100 ports within 7.6 ps at SS and FF (the hand-off check's
work, not part of ``make handoff``).

A model cannot say that only every second ``clk`` edge is a ``clk_axil`` edge,
so a chip-level analysis must add the following:

* the fabric's AXI4-Lite clock as the same divide-by-two of ``clk``, aligned
  to ``axil_phase`` (the timer cannot check the alignment);
* ``set_multicycle_path -setup 2`` and ``-hold 1`` (``-end``) on paths into
  the ``s_axil_*`` inputs, and the same on paths out of the ``s_axil_*``
  outputs, ``s_axil_phase`` included (``-start`` where the capture clock is
  the fabric's divided clock), since without them these paths get 889 ps
  instead of 1,778 ps;
* ``axil_phase`` stays a single-cycle ``clk`` path with its 400 ps budget;
* the chip's 5% derate on the model's arcs, which carry none (without it
  ``axil_phase`` read 31 ps optimistic), and propagated clocks, since with an
  ideal ``clk`` the timer drops the model's clock-tree insertion;
* about 10 ps of hold margin on these ports, because the model's hold was up
  to 7 ps optimistic against flat timing.

The functional model leaves out the false path to ``scan_out`` and the
multicycle on ``scan_in``, so the scan ports look like single-cycle paths in
functional mode. There is no model of shift mode.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9 only. They are the top straps of the
engine's own mesh, vertical, 1.6 um wide, from y = 2.151 to 159.849 um, with
each net repeating at 5.4 um and the two nets alternating 2.6 um apart from
centre to centre. The table is the supply part of the generated pin table.

.. include:: pin_table.rst
   :start-after: .. supply pins

Below them the mesh has horizontal M8 straps, also 1.6 um wide at a pitch of
5.4 um for each net, 29 for ``VSS`` (y = 3.66 to 154.86 um) and 29 for ``VDD``
(y = 6.26 to 157.46 um), read from the routed DEF. The LEF has no M8 pins, so
M8 lies under the obstruction and the chip does not connect to it. The mesh
reaches every tile and memory inside the engine through its M7 and M5
straps (``flow/gce_top_pdn.tcl``).

Bump grid
~~~~~~~~~

The chip's bumps sit on a 50 um grid with VDD and VSS alternating like a
checkerboard, and each feeds the M9 straps under its pad. The grid repeats
itself, supplies included, after 100 um in x and after (50, 50) um, so the
offsets with x from 0 to 100 um and y from 0 to 50 um, measured from the grid
centred on the die, hold every placement once.

The engine takes the grid at any offset. We ran the sign-off's static IR
check on the routed top at every offset of one period at 12.5 um steps, then
at the eight points 6.25 um around the worst and the eight 3.125 um around
the worst of those (``make ir-offsets-fine``, release 2.0, runs/25). The worst of VDD and
VSS at each point of the period:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y / x (um)
     - 0
     - 12.5
     - 25
     - 37.5
     - 50
     - 62.5
     - 75
     - 87.5
   * - 0
     - 1.97%
     - 2.13%
     - 2.19%
     - 2.26%
     - 2.29%
     - 2.32%
     - 2.07%
     - 1.95%
   * - 12.5
     - 1.98%
     - 2.07%
     - 2.08%
     - 2.14%
     - 2.18%
     - 2.21%
     - 2.09%
     - 1.97%
   * - 25
     - 1.90%
     - 1.97%
     - 2.00%
     - 1.95%
     - 1.92%
     - 1.98%
     - 1.99%
     - 1.91%
   * - 37.5
     - 1.88%
     - 2.04%
     - 2.09%
     - 2.03%
     - 2.06%
     - 2.10%
     - 2.07%
     - 1.86%

The worst is 2.32% (VSS) at (62.5, 0) um, at the kernel memory, 0.18% under
the top's 2.5% share of the 3% limit, and the tile adds 0.25% of its own.
The 16 finer points read 1.89% to 2.27% (the worse of VDD and VSS), each within the share.
The offset of release 1.0, (0, 37.5) um, at which the sign-off
runs, reads 1.78% (VDD) and 1.88% (VSS). These figures assume a 16 um pad,
each memory's typical Liberty power plus 3 mW, and the power of the bench's
workload (106.89 mW at the top), so they are estimates.

Up to release 1.2 the engine had to sit at release 1.0's offset, because
four of these 32 offsets were over the share, with tile 6 or 7 at the worst
place (2.69% at (62.5, 12.5) um, runs/15). The top's M7 straps met the
tiles' thin M6 supply pins only every 10.8 um. From release 2.0 they stand
at the pins' pitch with a pair on each tile's centre line (runs/22).
``make ir-offsets`` repeats the scan at 25 um steps (scripts/ir_offsets.py).

Resets
------

Both resets are active low, assert asynchronously and release through
synchronizers inside the engine, so the chip need not align a reset to
``clk``. ``clk`` must run while a reset is low, because the synchronizers and
the AXI4-Lite domain are cleared on clock edges.

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 38

   * - reset
     - resets
     - minimum low time
     - first ready after release
   * - ``rst_n``
     - the core, the streams and the register file (not the memories)
     - 8 ``clk`` cycles
     - at least 2 ``clk`` cycles
   * - ``s_axil_aresetn``
     - the ``clk_axil`` divider and the AXI4-Lite domain
     - 8 ``clk`` cycles (4 ``clk_axil`` cycles)
     - at least 2 ``clk`` cycles plus 2 ``clk_axil`` cycles

The two resets may overlap in any way and in either order. The AXI4-Lite
port raises its ready outputs only when its own domain and the core are both
out of reset. The bench's core_reset and both_reset runs apply the resets at
these minimum lengths (*Bignay-GCE specification*, section Verification). A
power-up goes like this:

#. Start ``clk`` with ``test_mode`` and ``scan_en`` held at 0.
#. Assert ``rst_n`` and ``s_axil_aresetn`` and hold both low for at least
   8 ``clk`` cycles.
#. Release them, in any order. The fabric aligns its ``clk_axil`` to
   ``axil_phase`` as described above.
#. Load the kernel and ``SHIFT`` over AXI4-Lite, then send bricks. The kernel
   memory is not reset and keeps its contents through ``rst_n``, so it must
   be written after power-up.

The full effect of each reset at the ports is given in *Bignay-GCE
interface*, section Resets.


Scan and test mode
------------------

``test_mode`` is static and 1 in the scan modes. It bypasses the reset
synchronizers and makes the ``clk_axil`` gate pass ``clk``, so the whole
engine shifts on ``clk``. ``scan_en`` is the shift enable of every scan flop
and the test enable of every clock gate. In functional mode the chip holds
both at 0. Shift is constrained and signed off at 5.0 ns with 2.0 ns input
and output budgets. In test mode the resets reach their registers straight
from the pins, so the tester holds them still while it shifts.

There are 90 chains, each with its own ``scan_in`` and ``scan_out`` bit. Chain
k of tile t is top chain 9t + k (chains 0 to 71), and chains 72 to 89 are the
top's own. The lengths and polarities are those of the routed netlists as the
scan shift check reports them (``build/checks/scan_shift.txt``, ``make
own-checks``), which shifted every chain and passed. Every scan flop drives
the next scan input from its inverting output, so a chain of an odd number of
flops inverts.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - chains
     - level
     - count
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 9t + k for k = 0 to 7
     - tile
     - 64
     - 214
     - same polarity
   * - 9t + 8 (8, 17, ..., 71)
     - tile
     - 8
     - 213
     - inverted
   * - 72 to 79
     - top
     - 8
     - 239
     - inverted
   * - 80 to 89
     - top
     - 10
     - 238
     - same polarity

That is 8 x 9 + 18 = 90 chains and 19,692 flops, with the longest chain at
239 flops against the limit of 256 (``SCAN_MAX_LENGTH`` in the Makefile). The
pattern generator must take the last chain of each tile and top chains 72 to
79 as inverting. The top's eight flops with an asynchronous clear that are
not reset synchronizers are chained through a scan mux (six on chain 73, one
each on chains 84 and 88). On no chain are the six flops of the three reset
synchronizers (``u_control.u_core_reset``, ``u_control.u_divider_reset`` and
``u_control.u_axil_reset``), the two flops of the core-ready synchronizer
(``u_control.u_core_ready``), and the spare flops, 20 in each tile and 51 at
the top, whose scan inputs are tied low.


Hand-off files
--------------

``make handoff`` (rules in ``scripts/handoff.mk``) collects the files below
in ``build/handoff``. It rebuilds no layout. It takes the routed levels, their
views and the last whole sign-off run as they stand, fails when a view is
older than its layout, and writes a README that lists exactly the files of the
folder. Each step runs even if an earlier one failed, and the target fails at
the end if any did. Both levels are handed off, and ``gce_top.gds`` already
holds the tiles' layout. The files for ``gce_top`` are:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - contents, corner or mode
     - made by, then copied by
   * - ``gce_top.gds``
     - layout, with the tiles' layout and without the memories'
     - ``make gce_top-gds``, then ``make handoff-views``
   * - ``gce_top.lef``
     - abstract (pins and obstructions)
     - ``make gce_top-views``, then ``make handoff-views``
   * - ``gce_top_ss.lib``
     - timing model at SS, 0.63 V, 100 C
     - ``make gce_top-views``, then ``make handoff-views``
   * - ``gce_top_ff.lib``
     - timing model at FF, 0.77 V, 0 C
     - ``make gce_top-views``, then ``make handoff-views``
   * - ``gce_top_tt.lib``
     - timing model at TT, 0.70 V, 25 C
     - ``make gce_top-views``, then ``make handoff-views``
   * - ``gce_top.v``
     - routed netlist without tap and filler cells
     - ``make gce_top-final``, then ``make handoff-views``
   * - ``gce_top.spef``
     - parasitics, one set for every corner (the kit has one set of RC
       rules)
     - the sign-off run's extraction, copied by ``make handoff-views``
   * - ``gce_top_func.sdc``
     - constraints of functional mode, every value resolved at SS, for SS
       and TT
     - ``make handoff-sdc``
   * - ``gce_top_shift.sdc``
     - constraints of shift mode, every value resolved at SS, for SS and TT
     - ``make handoff-sdc``
   * - ``gce_top_ff_func.sdc``, ``gce_top_ff_shift.sdc``
     - the same two modes resolved at FF, for FF
     - ``make handoff-sdc``

These are the files of the 1.125 GHz grade; the 1.25 GHz grade's four SDC
files carry ``_1250`` after the level's name. The same files come for
``gce_tile``. The reports are:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - file
     - contents
     - target
   * - ``sdc_check.txt``
     - worst setup at SS and hold at FF of each level, mode and grade, timed
       from the hand-off folder alone with that corner's SDC file, against
       the sign-off figures
     - ``make check-handoff-sdc``
   * - ``lef_check.txt``
     - both abstracts against the routed DEF, with the top's supply pins on
       M9
     - ``make check-handoff-lef``
   * - ``flat_timing_ss.txt``, ``flat_timing_ff.txt`` and their
       ``_paths`` files
     - flat setup at SS and hold at FF of the feed paths into the tiles,
       and of the worst path to every endpoint of the whole design
     - ``make handoff-flat-timing``
   * - ``stall_run_summary.txt``
     - summary of the random-stall run
     - ``make handoff-stall-run``
   * - ``summary.txt``
     - sign-off verdicts and each project check's last line, with the commit
     - ``make handoff-summary``
   * - ``README``
     - the list of files
     - ``make handoff-readme``

The resolved SDC files are in ps and fF and source nothing. Their port budgets
count from a register inside the level (``-reference_pin``), picked at the
file's corner as the sign-off run picks it: the register whose clock arrival
lies nearest that corner's mean arrival at the port registers. Sign-off
times one corner a session and picks again at each. On release 3.1's top the
register picked at SS lands 10.6 ps ahead of the mean at FF, and one
register picked nearest both means reads setup at SS 3.4 ps off sign-off, so
each corner has its own file (runs/33). Several registers lie within a
fraction of a picosecond of that mean while their late arrivals differ by a
picosecond or more, so the files are resolved by OpenROAD's timer from the
routed DEF, with the sign-off parasitics and the clock-gate cells' changed
Liberty described below, as sign-off reads the layout (runs/15).
Per the hand-off README, a timer reproduces the sign-off figures from these
files, the level's netlist and SPEF and the kit's Liberty, with recovery,
removal and clock-gating checks on, once the kit's clock-gate cells lose the
``when`` condition of their CLK to GCLK fall arc (without that change the
registers behind them go unclocked in shift mode). The memories' Liberty and
LEF are the kit's and are not in the folder.


Tile views
----------

The top reads the routed tile through its abstract ``gce_tile.lef`` and three
timing models, ``gce_tile_ss.lib``, ``gce_tile_ff.lib`` and
``gce_tile_tt.lib``, all in ``build/gce_tile``. The flow writes the abstract
from the routed database, since it carries geometry only. The models are
written from the tile's sign-off extraction, which counts via resistance, and
not from the flow's own extraction (``final.spef``), which has none.
``make gce_tile-views`` runs that extraction alone on the routed tile::

    signoff run signoff/gce_tile.toml --only parasitics --out build/gce_tile/signoff_extraction

It then writes each corner's model in a session of its own, from the routed
database, that corner's SPEF and the constraints without the driving cell.
A whole sign-off run empties ``build/signoff/gce_tile`` first, so the step
keeps its SPEF files in a folder of its own. Like the flow's stages it keeps
a hash of its inputs (the routed DEF, the tile's sign-off configuration, the
kit's extraction rules and the sign-off command's version) and runs again
only when one of them changes. On release 1.1's routed tile with two cores
the extraction took 149 s and 192 s in two runs, and each model about 5 s.

Every reader of the tile takes the same set:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reader
     - files of the tile
   * - the top's synthesis, layout and views (``gce_top_MACRO_LIBS`` and
       ``gce_top_MACRO_LEFS`` in the Makefile)
     - the three models and the abstract
   * - the top's sign-off (``signoff/gce_top.toml``)
     - the three models, the abstract and ``final.gds``
   * - flat timing, clock report and clock slew in ``make own-checks``
     - ``final.v``, with ``signoff_extraction/parasitics/SS.spef`` at SS and
       ``FF.spef`` at FF on every tile instance
   * - ``make handoff``
     - the three models and the abstract, and the sign-off run's
       ``SS.spef``, which must equal the step's but for its date line

The top's own nets in flat timing still carry the flow's extraction of the
top. On release 1.1's levels, flat timing inside the tiles with the
sign-off's extraction gives the tile's own sign-off figures (setup 28.0 ps
at SS, hold 11.4 ps at FF), where the flow's gave 22.8 ps and 11.6 ps
(``make check-flat-timing``).

The flow's set of the tile is still written, to ``build/gce_tile/flow_views``,
so that the two sets can be compared. ``make tile-views-compare`` compares
them arc by arc (``scripts/compare_views.py``). Each table is read at every
index point and in the box of clock slews, input slews and output loads that
the top gives the tiles' pins. ``make tile-views-top-timing`` then times the
top with each set from its routed netlist and the sign-off's parasitics of
the top. These figures come from the build of commit 12b98e8, on which both
levels gave SIGNOFF PASS. On the same routed levels, the models that the
extraction step writes gave the same table and the same slack of the top
again.

The sign-off parasitics make the tile faster, not slower. Their wire
capacitance is 6.16 pF against the flow's 6.87 pF over the same 11,357 nets,
and that outweighs the via resistance. The flow's set is therefore
pessimistic for setup out of the tile and optimistic for hold out of it. We
did not find out why the two extractions differ by a tenth.

.. list-table:: Sign-off minus flow in the top's operating box, most optimistic case (ps)
   :header-rows: 1

   * - arc
     - SS
     - FF
     - TT
   * - clock to output, late
     - -1.81
     - -0.61
     - -1.06
   * - clock to output, early
     - +10.57 (``scan_out[2]``)
     - +4.49 (``scan_out[2]``)
     - +6.53 (``scan_out[2]``)
   * - setup
     - +3.18 (``scan_in[7]``)
     - +1.42
     - +2.07
   * - hold
     - +0.85
     - +0.40
     - +0.46
   * - minimum period
     - -5.14 (869.9 to 864.8)
     - -3.08
     - -4.71

Only early clock-to-output arcs are optimistic by more than 3 ps: 88 tables
at SS, 2 at FF and 22 at TT, the worst to ``scan_out[2]`` and then to
``res_data[37]``, ``res_data[31]`` and ``res_data[4]`` (6.3 to 6.8 ps at SS).
With the sign-off set the top's setup slack at SS stays at 63.0 ps and its
hold slack at FF at 12.4 ps, because both are set by paths inside the top.
The worst hold out of the tiles changes from 64.3 to 62.9 ps at FF
(``res_data``) and from 168.9 to 167.3 ps in shift mode (``scan_out``).
Release 1.2's top and hand-off were made with the flow's set.


Spare cells
-----------

Both levels carry spare cells for fixes in the metal layers alone. They
stand in clusters of one ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AO22x1``,
``BUFx2``, two ``INVx1``, one ``SDFHx1`` scan flop and the ``TIELOx1`` that
holds their inputs, all LVT. Each tile has 20 clusters at a 12 um pitch and
the top 50 at 22 um (30 in the spine and 20 in the west interface area),
160 and 400 spares in all, about 1.5% of each level's cells
(*Bignay-GCE specification*, section Spare cells). Each spare is named
``spare_<kind>_<index>``, placed FIRM, and listed with its place by ``make
spares`` in ``build/LEVEL/reports/spares.txt``. Its inputs are tied low and
its output is unloaded, and every spare flop has its clock pin on a leaf of
the tree and stays off the scan chains.

A metal-only fix cuts the inputs it needs from the cluster's tie net and
wires them and the spare's output on M1 to M6 in a tile or M1 to M7 at the
top, so the base layers, the abstract and the power grid stay as they are.
A spare flop keeps its clock, which the tree already balances, and joins a
chain between two neighbours with one more inversion. The fix adds the
spare's name to the level's taken list (``gce_tile_SPARES_TAKEN`` or
``gce_top_SPARES_TAKEN`` in the Makefile), so that ``make spares`` and the
floorplan check know it. A fix inside the tile changes all eight copies,
because the top places one hardened tile. After a fix the level's netlist,
parasitics, timing views and GDS are new, and its LEF is the same.

The spares change nothing that the chip sees at the ports. They are left
out of the equivalence compare points, since their outputs reach nothing.
They add about 0.27 mW of clock power to the engine (the spare flops' clock
pins) and about 2 uW of leakage at TT (runs/20).


Estimates and what was not checked
----------------------------------

The kit's memory models are typical only. Every figure on a path through a
memory pin is therefore an estimate, and so is the 10% derate (0.90 early,
1.10 late) that the constraints put on the memories in both modes in place of
slow and fast views. Sign-off marks these paths as estimates. The memories'
power in the static IR drop rests on their typical Liberty plus 3 mW each
(``signoff/gce_top.limits.toml``), so the IR figure is an estimate as well.
The switching activity for power comes from a simulation without cell
delays, so glitch power is left out.

The kit has no layout for the memories and no LVS deck. ``gce_top.gds``
references ``fakeram_256x64`` and ``fakeram7_128x64`` with no layout behind
them, so the chip must merge its own. LVS in the sign-off runs traced the
GDS's metal and vias to the cells' pins and extracted no devices. In the
top's run the memories were taken as their LEF pins and the tiles were traced
to their pins and not inside (the tile's own run covers its inside), so LVS
stops at the memory pins.

The report of the top's sign-off run names other limits. Its DRC deck ran on
113 of the die's 561 windows, and 101,225 markers in 15 rules that stock
blocks also break were not judged. The kit has no antenna rules, so
antennas were not checked. Only functional and shift modes are constrained,
so no separate capture mode was timed.
