First synthesis and the choice of MAC_COLUMNS
=============================================

Commit 7543267, ``make gce_tile-synth gce_top-synth`` at SS (LVT, RVT and
SLVT allowed), every RTL register kept under its own name. The top is
synthesized with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - plan
   * - gce_tile (MAC_COLUMNS = 8)
     - 9,021
     - 1,925
     - 1,398
     - about 22,000
   * - gce_top, own cells
     - 16,809
     - 4,258
     - 2,406
     - about 16,000
   * - engine (top + 8 tiles)
     - 88,977
     - 19,658
     - 13,590
     - about 192,000

A trial synthesis of the tile with MAC_COLUMNS = 7 gave 8,987 cells against
10,069 for 8 columns under the same settings (an earlier script, so the
figures differ from the flow's by about 10%). Eight columns come nearest to
22,000 cells a tile, so MAC_COLUMNS stays at 8.

The tile comes out at about 41% of the plan's estimate and the engine at
about 46%. The plan's figure of 22,000 cells a tile was an estimate made
before any netlist existed. Nothing was added to reach a size, so the tile
and die outlines are derived again from these figures in the specification
(tile 59.2 x 49.7 um, die 324 x 162 um).

Scan chains follow from the registers at 240 a chain: 1,925 / 240 rounds up
to 9 chains a tile, and the top's 4,242 scan-capable registers (the 14
asynchronous-reset registers and the core-ready synchronizer stay out of the
chains) give 18, so the top has 8 x 9 + 18 = 90 scan port pairs.

The slack figures of synthesis come from ideal clocks and fan-out wire
models before any repair (tile -43 ps, top -273 ps on
``s_axis_tvalid`` to the input FIFO's write pointer). Placement repair
closed both; see the trial placement record.
