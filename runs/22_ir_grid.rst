Top power grid at the tiles' pins, IR at every bump offset
===========================================================

At 12.5 um steps four of 32 bump-grid offsets had dropped over the top's 2.5%
share on release 1.1's top, each at tile 6 or 7 (runs/15). We read the IR
maps of the worst three, found the cause at the tiles' supply pins, changed
the top's grid there and rerouted the top from its current RTL (commit
a10b595 with the grid change). The scan then ran again on the new layout,
with finer points around the worst.

Cause
-----

The sign-off's ``ir`` check (``signoff run --only ir``, one run for each
offset) on the routed top of the build, whose figures equal those of runs/15,
wrote a voltage for every cell and macro. At each of the three offsets the
tile at the worst place stood about 0.6% above the top's own cells within
12 um of it:

.. list-table::
   :header-rows: 1

   * - offset x, y (um)
     - net
     - worst tile
     - cells beside it
   * - 62.5, 12.5
     - VSS
     - tile 6, 2.69%
     - 1.99%
   * - 62.5, 0
     - VSS
     - tiles 6 and 7, 2.62%
     - 2.04% and 2.01%
   * - 62.5, 37.5
     - VDD
     - tile 7, 2.62%
     - 1.97%

So the mesh brought the supply to the tile's edge within the share, and the
last 4 mV were lost inside the tile's footprint. The segment currents
(``ir/VSS.current.csv``) show where. A tile's supply pins are its M6 straps,
0.288 um wide at a 5.4 um pitch across its whole width, and the check draws
each pin's current at the pin's middle, x = 29.592 um from the tile's edge.
The top's M7 straps over the tiles stood at a 10.8 um pitch from 2.0 um, so
the nearest ones lay 6.0 and 4.8 um from that point, and each pin carried
about 0.64 mA along those lengths of M6::

    M6,286.2560,47.6400,M6,292.2480,47.6400,6.187e-04
    M6,292.2480,47.6400,M6,297.0560,47.6400,6.437e-04

At 0.38 ohm per square that is 4.1 mV, the step seen in the table. The
bump grid decides which tile is worst: at x = 62.5 um no bump column falls
on the die's east 49.5 um, and tiles 6 and 7 sit in that strip.

The kernel memory, the worst place at most other offsets, stood 0.6% above
its neighbours too. Its M4 pins are 0.096 um wide, and its middle lay
1.76 um from the nearest M5 strap of the memory grid (0.22 mA on each pin,
about 2 mV).

Change
------

``flow/gce_top_pdn.tcl``, two lines:

* The tiles' M7 straps now stand at 5.4 um, the pitch of the tiles' pins,
  from 2.192 um, so that a VSS strap at 29.192 um and a VDD strap at
  29.992 um lie on each tile's centre line. No point of a pin is then more
  than 2.7 um from a strap. The top routes no signal over the tiles (M7 is
  free there in both layouts), so the straps take no tracks from signals.
* The memories' M5 straps start at 2.88 um in place of 1.2 um, which puts a
  pair on each memory's centre line (8.28 and 8.472 um).

The offsets move the straps by whole M7 and M5 tracks (3 x 0.064 um and
35 x 0.048 um), so they sit on the tracks as the old ones did.

After the change the M6 length between the tile's centre and its strap is
0.4 um. At (62.5, 12.5) um tile 6 reads 2.18% against 1.92% for the cells
beside it. The memory change did not pay off: the kernel memory still reads
0.6 to 0.7% over its neighbours, because most of its step lies in the top's
M6 straps between the core's M7 straps (10.8 um apart) and the memory's M5
straps, not in the M4 pins. The kernel memory is now the worst place at most
offsets.

Layout
------

``make gce_top-final THREADS=4`` resynthesized the top (its RTL now holds the
saturation report that release 1.2 added by ECO) and ran every stage to
final in 3.5 minutes (synthesis to scan swap 02:36:45 to 02:37:16, power grid
to final 02:45:54 to 02:48:26). From ``build/gce_top/reports``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``clk`` / ``clk_axil``
     - +58.3 / +332.8 ps
   * - hold at FF, ``clk`` / ``clk_axil``
     - +13.1 / +13.5 ps
   * - hold at SS, ``clk``
     - +26.8 ps
   * - router violations after detailed route
     - 0
   * - antenna violations
     - 0
   * - global route, M7 usage
     - 4.83%, no overflow on M7
   * - global route, total overflow
     - 773 (M2, M4 and M6, in the spine's middle as in runs/06)

The setup slack of release 1.1's top was +63.0 ps in its sign-off run; the
new figure is the flow's and comes with the new RTL as well as the new grid.
The new DEF's die area, its whole PINS section and the places of the eight
tiles and eleven memories are identical to those of the previous layout.

Scan
----

``scripts/ir_offsets.py`` now takes ``--fine STEP``: after its scan it runs
the eight points one step around the worst offset so far, each brought back
into the period, and the option may be repeated. ``make ir-offsets-fine``
runs the 32 points at 12.5 um, then 6.25 and 3.125 um. ``--point`` and
``--def`` run chosen offsets or another layout. The period is the one of
runs/15: x from 0 to 100 um and y from 0 to 50 um hold every placement once,
because a move by (50, 50) um leaves the grid and its supplies as they were.
A run of the script with a made-up figure over the share in place of the
check (not committed) gave ``IR OFFSETS FAIL (9 of 48 offsets over 2.5%)``,
with the finer levels closing in on the planted worst point.

Each run took about 7 minutes with three side by side, so the whole target
(48 runs) did not fit before the report. We ran the points by risk with
``--point``: first the 12.5 um points of the y = 0 row and the four points
that had been over, then the eight 6.25 um points around (62.5, 12.5) um,
the old worst, and the script's own 3.125 um level around the worst of
those, (62.5, 0) um. Those 22 gave ``IR OFFSETS PASS (all 22 offsets within
2.5%)``. Then the other 12.5 um points ran in order of their old figures
until the time ran out. 35 offsets ran, none over the share. The worst is
2.31% on VSS at the kernel memory at (62.5, 0) um, 1.3 mV under the share.

The worst of VDD and VSS at 12.5 um steps on the new layout:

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
     - 1.96%
     - 2.12%
     - 2.17%
     - 2.25%
     - 2.27%
     - 2.31%
     - 2.06%
     - 1.94%
   * - 12.5
     - not run
     - not run
     - not run
     - not run
     - 2.16%
     - 2.18%
     - 2.06%
     - not run
   * - 25
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 37.5
     - 1.87%
     - 2.03%
     - 2.08%
     - 2.02%
     - 2.05%
     - 2.09%
     - 2.06%
     - 1.85%

The finer points:

.. list-table::
   :header-rows: 1

   * - offset x, y (um)
     - VDD
     - VSS
     - worst place
   * - 9.375, 46.875
     - 1.70%
     - 1.88%
     - kernel memory (VSS)
   * - 12.5, 46.875
     - 1.90%
     - 1.99%
     - kernel memory (VSS)
   * - 15.625, 46.875
     - 1.82%
     - 1.95%
     - kernel memory (VSS)
   * - 56.25, 6.25
     - 1.48%
     - 1.96%
     - kernel memory (VSS)
   * - 56.25, 12.5
     - 1.57%
     - 2.06%
     - kernel memory (VSS)
   * - 56.25, 18.75
     - 2.10%
     - 1.99%
     - kernel memory (VDD)
   * - 59.375, 0
     - 1.65%
     - 2.15%
     - kernel memory (VSS)
   * - 59.375, 3.125
     - 1.96%
     - 1.81%
     - kernel memory (VDD)
   * - 62.5, 3.125
     - 2.09%
     - 1.90%
     - kernel memory (VDD)
   * - 62.5, 6.25
     - 1.82%
     - 2.06%
     - kernel memory (VSS)
   * - 62.5, 18.75
     - 2.24%
     - 2.16%
     - kernel memory (VDD)
   * - 65.625, 0
     - 1.74%
     - 2.26%
     - kernel memory (VSS)
   * - 65.625, 3.125
     - 2.00%
     - 1.87%
     - kernel memory (VDD)
   * - 68.75, 6.25
     - 1.89%
     - 1.91%
     - kernel memory (VSS)
   * - 68.75, 12.5
     - 1.92%
     - 2.03%
     - kernel memory (VSS)
   * - 68.75, 18.75
     - 2.22%
     - 1.99%
     - kernel memory (VDD)

Before and after at the offsets that had been over (the old figures from
runs/15):

.. list-table::
   :header-rows: 1

   * - offset x, y (um)
     - release 1.1
     - new grid
   * - 62.5, 0
     - 2.62% (tiles 6 and 7, VSS)
     - 2.31% (kernel memory, VSS)
   * - 62.5, 12.5
     - 2.69% (tile 6, VSS)
     - 2.18% (tile 6, VSS)
   * - 75, 12.5
     - 2.53% (tile 6, VSS)
     - 2.06% (tile 6, VSS)
   * - 62.5, 37.5
     - 2.62% (tile 7, VDD)
     - 2.09% (kernel memory, VDD)

On release 1.1's layout two of the 6.25 um points read 1.99% at
(56.25, 6.25) um and 2.44% at (62.5, 6.25) um; the other six were not run.

Not run
-------

* 13 of the 32 points at 12.5 um (marked in the table), and the 6.25 um ring
  around (62.5, 0) um, of which only the 3.125 um ring and three shared
  points ran. Until they run, the integration notes keep release 1.0's
  offset, and doc/integration.rst and the README's release figures are
  unchanged.
* The whole sign-off run of the new top and its other groups (timing,
  electrical, routing, decks), the GDS, the top's views and the own checks.
  The timing and DRC figures above are the flow's reports.
* A run of the new RTL with the old grid, so the scan's gain is not split
  between the grid and the new placement. The tile figures, against their
  neighbours, are the grid's.
* The tile's own figure for the top's power came from a sign-off run of the
  tile in another build of the same tile GDS (same SHA-256), copied into this
  build's ``build/signoff/gce_tile``.
* The next step for margin at the kernel memory would be straps of the
  memory grid on M7 over each memory, which the maps point to but which were
  not tried.
