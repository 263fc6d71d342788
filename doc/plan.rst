Bignay-GCE specification
========================

Bignay-GCE convolves one level of a multilevel-summation charge grid with a
kernel cut off at radius 4. For every point of an 8 x 8 x 8 brick it sums
kernel times charge over the 9 x 9 x 9 offset cube, scales the 44-bit sum by
the level's shift with rounding half to even, saturates it to 32 bits and adds
it, again with saturation, to the potential that the coarser level prefilled
for that point.

The engine is a two-level hard macro on ASAP7 at 1.25 GHz (800 ps) and
1.125 GHz (889 ps) from one layout (section Speed grades). Eight
identical MAC tiles (``gce_tile``) of 8 columns each cover one 8 x 8 plane of
output points. The top (``gce_top``) holds the 11 SRAMs, the feeders, the
potential unit and the interfaces. The first synthesis gives 88,977 cells in
all, less than half of the 192,000 that were planned (section Sizes). What is
seen at the ports and registers is specified in *Bignay-GCE interface*.


Arithmetic
----------

Charges and coefficients are 16-bit signed, products 32-bit signed, and
potentials (prefill and result) 32-bit signed. For output point (x, y, z) of a
brick, with q the halo-inclusive 16-cube of charges::

    S   = sum over dx, dy, dz in -4..4 of
          K(|dx|, |dy|, |dz|)[level] * q[x+dx+4][y+dy+4][z+dz+4]
    r   = round_half_even(S / 2^shift[level])
    r32 = saturate(r, -2^31, 2^31 - 1)
    P   = saturate(r32 + prefill[x][y][z], -2^31, 2^31 - 1)

A product of two 16-bit signed values lies between -2^30 + 2^15 and 2^30, so
729 of them stay within 729 x 2^30 < 2^40 in magnitude and 41 bits would hold
S exactly. The accumulator has 44 bits and never wraps.

The shift is 0 to 63, one 6-bit field per level. Shift 0 gives S itself. For
s > 0 we round on the two's complement value with f = S >>> s (floor),
rem = S mod 2^s (never negative) and half = 2^(s-1). The result is f + 1 if
rem > half, f + (f & 1) if rem = half, and f otherwise. Any shift of 44 or more
gives 0. For example, with s = 2, S = 6 gives 2, S = 10 gives 2, S = 7 gives 2
and S = -6 gives -2.


Schedule
--------

Tile t computes output row y = t, and its column c computes x = c. For each of
the 8 planes the sequencer walks dz and dy over -4..4, which makes 81 sweeps,
and inside a sweep it walks dx over -4..4 in 9 steps. One coefficient is
broadcast to all 64 MACs in every cycle, so a plane takes 729 cycles and a
brick 8 x 729 = 5,832. Planes follow each other without a gap, and so do
bricks whose input has fully arrived. At a brick change the pipeline refills
in about 10 cycles while the last plane of the earlier brick drains, so the
turnaround stays far below the 256 cycles allowed.

A sweep uses one row of 16 charges along x, at y' = t + dy + 4 and
z' = z + dz + 4 of the 16-cube. At step s (dx = s - 4) column c needs
row[c + s]. The row comes from one bank as four 64-bit words of four charges,
and the tile holds it in its charge shift register, which moves by one charge
per step.

The coefficient of offset (dx, dy, dz) is K(\|dx\|, \|dy\|, \|dz\|), read from
kernel word 25 \|dz\| + 5 \|dy\| + \|dx\|, lane level. The sequencer unfolds
the octant by symmetry and sends ``first`` with step 0 of a plane's first
sweep and ``last`` with step 8 of its last sweep.

As an example, take tile 6 in plane 2, in the sweep with dy = +1 and dz = -3.
Its row is y' = 11, z' = 3, which is in bank 3 at address {half, 1, 0011,
word}. In this sweep tile t reads bank (t + 5) mod 8, so tiles 0 to 7 read
banks 5, 6, 7, 0, 1, 2, 3, 4. The nine steps read kernel words 84, 83, 82, 81,
80, 81, 82, 83, 84. At step 6 (dx = +2) column 2 multiplies row[8], which is
q[8][11][3], the charge at offset (+2, +1, -3) from point (2, 6, 2).


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 17 13 7 49

   * - memory
     - macro
     - size (um)
     - count
     - contents and address
   * - charge bank b
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - rows with y' mod 8 = b. Address {half, y' div 8, z' (4 bits), word
       (2 bits)}. Half 0 and half 1 alternate between bricks
   * - kernel
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - address 25 \|dz\| + 5 \|dy\| + \|dx\| (125 of 128 words), 16-bit lane
       = level
   * - potential h
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - one brick of prefill, two potentials per word. Address {z, y, x[2:1]},
       lane x[0]. Memories 0 and 1 alternate between bricks

The sizes come out exact. A bank half holds 2 rows in y' times 16 in z' times
4 words, which is 128 words, so two halves fill the 256. A brick's 512 prefill
potentials fill a potential memory's 256 words.

Every memory is single ported. For a given dy the eight tiles need rows
y' = dy + 4 to dy + 11, which lie in eight different banks, so all banks read
in lockstep and a rotator sends bank (t + dy + 4) mod 8 to tile t. The select
travels with each read.

Reads are issued just in time. With step 0 of a sweep at the multipliers in
cycle T, every bank reads word 0 at T-5, word 1 at T-4, word 2 at T-3 and word
3 at T+1, just in time for column 7 at step 5. That is phases 1, 4, 5 and 6
of the 9-cycle sweep, counting the phase as (cycle - T) mod 9. A bank takes a
stream write in every cycle in which it is not read, frozen and idle cycles
included, and the cycle in which a freeze ends belongs to the read that the
freeze held. This leaves at least 5 write slots in 9 cycles. An input beat is
two words of one bank, so while the engine computes the charges load at up to
2.5 beats per 9 cycles. A brick's 512 charge beats take about 1,850 cycles,
which is about a third of the 5,832 cycles of compute.

The kernel memory is read in every compute cycle, so an AXI4-Lite access to
it is refused with SLVERR from the start of a brick until its last plane's
results are in the result registers.

We do not rely on the kit's fakeram models to hold their output. Each memory
wrapper keeps a read that a freeze leaves unconsumed in a hold register of its
own and shows it until the consumer loads it, and reads are not issued in
frozen cycles. Each macro's clock runs only in cycles with an access (section
Power). The fakeram Liberty is typical only, so every figure that rests
on it is an estimate, and sign-off derates it by 10%.


Operand pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - where
   * - n
     - read address at the memory pins
     - top, spine
   * - n+1
     - memory output, then the rotator (charges) or the lane select
       (coefficient), captured in the bank read register
     - top, spine
   * - n+2
     - captured in the tile input register
     - tile, at its pins
   * - n+3
     - captured in the operand register (charge shift register or the
       column's coefficient register)
     - tile
   * - n+4
     - at the multiplier inputs
     - tile

Word 0 of a row waits one cycle in the staging register, so its latency is 5
cycles and every other operand's is 4. The target is 5. Coefficients and
charges go through the same stages in every tile, so they meet at all 64
multipliers in the same cycle. The op codes that steer the charge shift
register, and the cycles in which the top sends each word, are given with the
tile ports in *Bignay-GCE interface*.

The cycle n+1 stage, from the SRAM clock through the rotator to the bank read
register, is the tightest stage we expect in the top. The design review estimated it at
about 550 ps of the 889 ps, before the 60 ps that the early SRAM clock adds
(section Clock tree).


MAC column
----------

The multiplier is split over two register stages (for example two 16 x 8
partial products, then their shifted sum), and the third stage is the 44-bit
accumulator. The accumulator loop holds only the adder, the load of a plane's
first product and the clock-gated hold, so it closes in one cycle. The tags
``first`` and ``last`` travel down the pipeline with the operands. The first
product of a plane loads the accumulator, and the last one loads the 44-bit
result register straight from the adder output. A plane's result therefore
never waits for the next plane, and empty operand slots, which carry no tag,
change nothing.


Stall and freeze
----------------

The top has two freeze registers. The stall register is set by output
back-pressure or by a missing brick, and freezes the compute pipeline. The
hold register is set by back-pressure alone, and freezes the drain path. A
freeze is synchronous. Each register feeds a register at every tile's input
and a few local copies in the tile, whose outputs drive every clock-gate
enable behind them. The top's own compute and drain registers get the freeze
through the same two stages.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - top
     - tile
   * - 0
     - stall (or hold) register loads 1
     -
   * - 1
     - first copy
     - input register at the pin
   * - 2
     - second copies, which drive the clock-gate enables
     - local copies, which drive the clock-gate enables
   * - 3
     - first frozen edge
     - first frozen edge

So every MAC pipeline register, shift register and accumulator stops loading
at the third edge after the stall register asserts, which meets the target of
3 cycles. The last stage reaches every enable in a tile within one cycle. The
stall register clears after edge d and everything loads again from edge d+3.
Because the decision is taken three cycles ahead, the output FIFO's threshold
counts those cycles and the potential unit's pipeline.

The output FIFO has 8 entries, and back-pressure is asserted at a fill of 5
or more. The three free entries take the one write that can arrive at each of
the three edges before the drain freezes.

A brick is in flight from its start until its last plane's results are in the
result registers. The missing-brick source is asserted whenever no brick is in
flight and the next half is not loaded, after reset as well. At a brick
boundary the sequencer therefore issues empty operand slots until the earlier
brick has left the accumulators, and only then asserts the stall, so the last
brick of a job always completes. The drain then keeps reading the result
registers, because the tiles gate their readout with the hold register
(``feed_hold``) and not with the stall. Input stream writes, the output stream
and AXI4-Lite never freeze.

A charge half counts as loaded only once its last beat, prefill included, has
been written, so a brick never starts with part of its prefill missing.


Drain and potential unit
------------------------

The top drains the 64 result registers of a plane one per cycle, in 64 of the
729 cycles of the next plane. It reads tile column c, which holds tiles 2c
(south row) and 2c + 1 (north row), through a 44-bit result path that has one
registered stage per tile column along the spine, so a single narrow bus runs
to the west end. There the
potential unit shifts, rounds and saturates each result, reads the prefill two
potentials per word, adds with saturation and packs four potentials per
128-bit beat, 16 beats per plane, into the output FIFO. A potential memory is
released for the next prefill only after the potential unit has read its last
word.


Clocks and resets
-----------------

``clk`` enters at the southwest corner pin. ``clk_axil`` is the output of an
ICG cell (``ICGx1_ASAP7_75t_R``) on a ``clk`` branch in the west interface
area. A ``clk`` register that toggles in every cycle enables it, and the
generated clock is defined on the gate's output with edges 1, 2 and 5 of
``clk``, so it lands like any other gated branch. The gate's test enable is
``test_mode``, so in test mode it passes ``clk`` and the whole block shifts on
one clock. ``axil_phase`` is a ``clk`` register beside the divider.

``rst_n`` asserts asynchronously and releases through a two-flop synchronizer
on ``clk``. Every core register resets synchronously from it, and the tiles
get it through a register in the top and one more in the tile. The divider and
the AXI4-Lite domain are reset by ``s_axil_aresetn`` alone, the divider
through a synchronizer on ``clk`` and the AXI4-Lite domain, after the divider,
through one on ``clk_axil``. While the divider is in reset its gate stays open
and ``clk_axil`` runs at the ``clk`` rate. We chose that because an
asynchronous clear acts on an edge in two-state simulation: from a random
power-up state a register of the AXI4-Lite domain whose clear saw no edge
would otherwise keep its value, with no clock to reset it, and gate-level
simulation of the tile's bench failed that way (``s_axil_phase`` and the
ready outputs high during the first reset). The AXI4-Lite side sees the core reset through a two-flop
synchronizer on ``clk`` (the core-ready synchronizer), whose output is an
ordinary one-period path into the ``clk_axil`` registers. The AXI4-Lite side
and the clk-domain register file talk through a level request and acknowledge
whose reset state is idle on both sides, so a one-sided reset drops a request
and never replays one.

ASAP7 scan flops have no asynchronous reset, so every register uses a
synchronous reset except a few that must act before the next edge. These are
the reset synchronizer flops, the AXI4-Lite ready, valid and request
registers, ``s_axil_phase``, ``s_axis_tready`` and ``m_axis_tvalid``. They are
plain flops with an asynchronous clear, and all but the synchronizers get a
scan mux in layout (section Scan). What each reset does at the ports, and its
minimum length, is in *Bignay-GCE interface*, section Resets.


Power
-----

The engine's power is judged on the testbench's workload run at the typical
corner, four bricks in 29,322 ns, with each memory counted at its Liberty
power plus 3 mW and each tile at its own sign-off figure. The goal for the top
is 118 mW. Release 1.0 drew 133.6 mW, and runs/12 splits it by group: the
tiles 50.8 mW, the 11 memories 68.6 mW and the top's own logic 14.2 mW.

Almost all of a memory's Liberty power is its clock pin's internal energy,
1.345 pJ at each edge, which the Liberty table charges whether the macro is
enabled or not. On the workload run (32,984 cycles) a charge bank is accessed
in 10,880 cycles (4 of the 9 cycles of a sweep, plus 128 stream writes a
brick), a potential memory in 1,536 (one read per result and one write per
prefill word of its two bricks) and the kernel memory in 24,328 (every compute
cycle, plus the kernel load over AXI4-Lite). So 67%, 95% and 26% of their
edges do nothing, which is about 23 mW. Each memory wrapper therefore puts a
clock gate of its own (``u_clock_gate``, the kit's ICG cell behind
``gce_clock_gate``) in front of the macro's clock pin, enabled by the macro's
own ``ce``. The macro sees an edge only in a cycle with a read or a write. The
wrapper's hold register stays on the free-running clock.

The gates change no function, for these reasons:

* ``ce`` is already the macro's enable. The gate's latch takes it while the
  clock is low, so the edge that the macro sees is exactly the edge at which
  it would have acted on ``ce``. The gate adds a clock-gating setup check on
  ``ce`` (43 ps at SS), against a gate clock that comes about 50 ps ahead of
  the macro pin, so ``ce`` must settle about 40 ps earlier than the macro pin
  alone asked.
* A freeze issues no reads, so a frozen read's word is not clocked away. The
  hold register keeps it, as before, and a stream write in a frozen cycle
  still has ``ce`` and its edge. The design never relied on the macro keeping
  its output while ``ce`` is low, and it still does not.
* The valid bits behind ``ce`` (``bank_read``, the charge writer's
  ``pending_valid``, the potential unit's ``s1_valid`` and the kernel port's
  ``kernel_valid`` and access state) reset synchronously, and they mask the
  registers without a reset that select the memory (``pending_prefill``,
  ``pending_bank``, ``pending_half`` and ``s1_half``). An access in flight
  still takes its edge at the first reset edge, as it did before the gates,
  but from the next edge on no memory sees an edge until the core runs again.
  The AXI4-Lite reset alone does not touch them.
* In shift mode ``scan_en`` drives the gates' test enable, so the macros see
  every edge as before. Their contents are not part of scan test.

The gates cost the bench some of its reach. The memory models invert their
output at every edge with ``ce`` low, so that a consumer that relies on a kept
output fails. Behind a gate the model sees no such edge. A wrapper without its
hold register still fails the bench at a charge bank, whose output changes
with the stream writes of frozen cycles, but no longer at the kernel or a
potential memory. The random-stall run gives that reach back: its bench
shows each wrapper the macro's word inverted after every free-running edge
without ``ce`` since the last access, as the model gave it ungated, and
counts the edges at which a hold register covers such a word (at all eleven
memories). With the kernel and potential wrappers' hold registers forced off
(``--no-memory-hold``) the run fails on the potentials; with the memory
outputs kept as the gated model keeps them (``--kept-memory-outputs``) it
passes. The locked bench keeps the gated model as it is. The random-stall
run also checks the gates themselves (section Verification).

In the layout each memory's gate sits beside the macro's clock pin, is sized
to ``ICGx4`` (the smallest size gives the pin a 390 ps edge at SS) and is
hung on the register tree with the macro, as section Clock tree describes.

Floorplan
---------

Sizes
~~~~~

The plan estimated the cell counts before any netlist existed. The first
synthesis record in runs/ gives the real figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate
     - first synthesis
   * - cells per tile
     - 22,000
     - 9,021
   * - cell area per tile
     - 2,640 um2
     - 1,398 um2
   * - registers per tile
     - about 1,900
     - 1,925
   * - cells of the top's own logic
     - 16,000
     - 16,809
   * - cell area of the top's own logic
     - 1,920 um2
     - 2,406 um2
   * - registers of the top's own logic
     -
     - 4,258
   * - cells in all (8 tiles and top)
     - 192,000
     - 88,977
   * - scan chains per tile
     - 9
     - 9
   * - scan chains of the top
     - 16
     - 18

The design is off its planned size. A tile has 9,021 cells, 41% of the
22,000 planned, and the engine 88,977 against 192,000, which is 46%. Nothing
has been added to make up the difference. ``MAC_COLUMNS`` stays at 8, because
7 columns give fewer cells and 8 come nearer 22,000 a tile (first synthesis
record in runs/). The outlines below are derived from the synthesized
netlists.

The average cell in the tile is 1,398 / 9,021 = 0.155 um2, against the
0.12 um2 we had assumed. The floorplan sizes the tile's core from its netlist.
Because the scan swap comes after the floorplan, every flop counts with the
area of its scan flop, which brings the cells to 1,538 um2. At 58% that needs
2,652 um2 of core, which at 1.2:1 is about 174 rows of 0.27 um. Rounded up to
an even count this gives 176 rows (47.52 um) of 1,056 sites (57.02 um). A
margin of 1.08 um (4 rows) on every side keeps the rails and tracks in step
when the top places the tile mirrored, so the outline is 59.18 x 49.68 um.
After placement the cells fill 58.6% of the core (trial placement record in
runs/).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - area
     - um2
     - share of the die
   * - 8 tiles of 59.18 x 49.68 um
     - 23,522
     - 45%
   * - 10 ``fakeram_256x64`` of 16.72 x 42.0 um
     - 7,022
     - 13%
   * - 1 ``fakeram7_128x64`` of 16.72 x 21.6 um
     - 361
     - 0.7%
   * - top's own cells after synthesis
     - 2,406
     - 5%
   * - die, 324.0 x 162.0 um
     - 52,488
     - 100%

The die follows from the tiles and the macros, not from the top's logic. Its
height is two tile rows (2 x 49.68 um) and the spine. The spine holds a
42.0 um memory with a logic band of 30 rows (8.1 um) on either side for the
read registers, rotators and tile links, which makes 58.2 um. The two rows and
the spine come to 157.56 um, which is rounded up to whole row pairs
(157.68 um), and a margin of 8 rows (2.16 um) on each side gives a die height
of 162.0 um. The width is twice the height, 324.0 um, for a 2.00:1 outline.
That leaves a core 319.68 um wide. Four tiles and three channels of 5.4 um
(100 sites) take 252.94 um of it at the east end, and the remaining 66.7 um at
the west end is the interface area. The top's own cells at 58% would need
4,150 um2, about a fifth of the 21,600 um2 left beside the tiles and macros,
so the spine and west area keep plenty of room for the clock trunk, buffers
and routing. These are the sizes of the first layouts; release 3.0's tile is
sized for 800 ps and fitted into the same die (section Speed grades).

Placement
~~~~~~~~~

The tiles sit in two rows of four on either side of a horizontal spine, flush
with the east edge of the core and 5.4 um apart. Tile t is in column t div 2,
counted from the west, with even tiles in the south row and odd tiles in the
north row. Tiles 0 to 3 therefore take the two west columns and tiles 4 to 7
the two east columns. Tile pins are on one long edge. The south-row tiles are
placed R0 with their pins facing north, and the north-row tiles MX with their
pins facing south, so every tile's pins face the spine.

The eight charge banks and the kernel memory are clustered at the middle of
the spine, which is x = 195.4 um between the second and third tile columns.
The banks stand in mirrored pairs (west memory MY, east memory R0) whose pin
edges (M4) face a common channel of about 20 um (370 sites). The bank read
registers and the rotator sit in these pair channels, and each tile link runs
outward from the middle. Even banks are on the west side of the cluster and
odd banks on the east side. Any four consecutive tiles read two even and two
odd banks, so for any rotation only two banks' words cross the middle in each
direction. The kernel memory sits between the two sides with its pins facing
a channel of the same width to its west. Nine macros of 16.72 um and five
channels make the cluster about 250 um long. The two potential memories are a
mirrored pair at the west end of the spine with the potential unit in their
channel. The west interface area holds the stream FIFOs, the AXI4-Lite
registers, the clock divider and the reset synchronizers. Channels between
macros get soft placement blockages where global routing shows crowding, and
the trial placement needed none.

Pins
~~~~

Every tile pin is on the spine-facing edge, on M5.

.. list-table::
   :header-rows: 1

   * - tile port group
     - pins
   * - ``feed_charge``, ``feed_charge_op``
     - 66
   * - ``feed_coef``, ``feed_tag``
     - 19
   * - ``feed_stall``, ``feed_hold``, ``feed_res_sel``
     - 5
   * - ``res_data``
     - 44
   * - ``scan_in``, ``scan_out``
     - 18
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - total
     - 156

At a pitch of 0.192 um (4 M5 tracks) the 59.18 um edge has 308 places, so
the tile needs about half of its edge. The floorplan spreads the 156 pins
over the middle nine tenths of the edge, which puts them 0.336 um (7 tracks)
apart, with the readout to the west, the operand feeds and ``clk`` in the
middle, and the reset, test and scan pins to the east.

The top's pins are on two edges and the corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``s_axis_*`` (128 + 6)
     - 134
   * - west
     - ``m_axis_*`` (128 + 3)
     - 131
   * - west
     - ``s_axil_*`` with ``s_axil_aresetn`` and ``s_axil_phase``
     - 108
   * - west
     - ``axil_phase``, ``rst_n``
     - 2
   * - south, west of the southwest tile
     - ``scan_in``, ``scan_out`` (2 x 90)
     - 180
   * - south, west of the southwest tile
     - ``scan_en``, ``test_mode``
     - 2
   * - southwest corner
     - ``clk``
     - 1
   * - total
     -
     - 558

The west edge takes 375 pins on its 162 um. At 0.192 um (4 tracks) M4 alone
has 843 places there, so the floorplan puts every west pin on M4, 0.384 um
(8 tracks) apart over 144 um, and M6 stays free. From south to north they
run in the order of the logic behind them: the resets and AXI4-Lite, then the
output stream, then the input stream. The south strip west of the first tile
is the 66.7 um of the west interface area. On M5 at 0.192 um it has 347
places, so the 182 test pins use about half of them. The floorplan sets them
0.288 um (6 tracks) apart.

Spine cut
~~~~~~~~~

The busiest cut is the one across the middle of the spine. Counting from the
port widths:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signals
     - wires
     - why they cross
   * - charge links
     - 256
     - for any rotation, two even banks feed east tiles and two odd banks feed
       west tiles, at 64 bits each
   * - write path
     - about 140
     - a 128-bit beat with its word address and bank enables, to the odd banks
   * - result path and select
     - 47
     - 44-bit ``res_data`` going west, 3-bit ``feed_res_sel`` going east
   * - coefficient and tags
     - 19
     - broadcast to every tile
   * - control
     - about 14
     - stall, hold, reset, charge op codes of the east tiles, ``test_mode``,
       ``scan_en``
   * - scan
     - about 100
     - 36 chains of the east tiles (72 wires) and the top chains that are
       stitched across
   * - total
     - about 580
     -

Only M6 runs east to west over a memory, which blocks M1 to M4. A 42.0 um
memory leaves 42.0 / 0.064 = 656 M6 tracks, so the cut would fill 88% of them
alone. The two logic bands of 8.1 um add 337 M4 tracks (pitch 0.048 um) and
253 M6 tracks, 1,246 tracks in all, and the cut then takes 47% before the
power straps. The links must therefore use the logic bands and the channels,
which is where the read registers and rotators already are. At global route
after the trial placement the spine shows no overflow. Usage is highest in the
logic band south of the memory cluster and in the channels on either side of
the kernel memory (trial placement record in runs/).


Clock tree
----------

The top's clock is a designed trunk, not the stock tree. A buffered trunk runs
from the southwest pin to the middle of the spine and splits there as an
H-tree to the four tile columns. Each tap drives the north tile's clock pin,
the south tile's clock pin and the spine's local register groups. A clock
gate stands at the centre of its registers, where its tree's root buffer
goes, and hangs on the tap nearest them, and the leaf trees take the default
wire rule (runs/32). Every tile has the same internal tree, so
equal arrival at the eight tile pins gives equal arrival at every tile flop.

The top's own leaf groups are built to land with the tiles' flops. For that
we use the tile's internal insertion as measured on its routed database with
parasitics at the slow and fast corners. The tile's timing views are written
from the sign-off's extraction of the routed tile and an SDC without
``set_driving_cell``, and flat timing confirms the result. SRAM clock gates are taken off the tree before clock tree synthesis
and hung on the register tree after it, each through a buffer of its own, so
that the macro's clock pin comes about 60 ps ahead of the registers that
drive it. The macros' 50 ps hold (55 ps with the 10% derate) then needs few
buffers, and the read path gains the same 60 ps. A memory that still comes
early by a delay step gets delay buffers in front of its buffer, so every
macro clock pin also lies within the engine's 100 ps skew window, which is
measured over every flop and memory.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - segment
     - budget
     - limit and margin
   * - corner pin to the tile clock pins
     - 250 ps
     -
   * - tile clock pin to the tile flops
     - 200 ps
     -
   * - ``clk`` to any flop
     - 450 ps
     - 595 ps, 145 ps margin
   * - ``clk_axil`` to any flop (lands with the ``clk`` flops)
     - about 450 ps
     - 714 ps, about 260 ps margin
   * - skew over every flop and memory clock pin of the engine, measured
       flat
     -
     - 100 ps

The design review worked out 476 to 528 ps for the ``clk`` insertion at the
slow corner with OCV, which still leaves 67 ps.

The constraints limit the edge on every clock path to what the trees are
built to. In the tile the tree builder's BUFx4f to BUFx12f stages give at most
44 ps at SS, and the limit is 60 ps. In the top the memory clock gates drive
the macros' 25 fF clock pins with up to 89 ps at SS, the rest of the tree
stays under 80 ps, and the limit is 100 ps. The timing tools apply a
clock-path limit only to ideal clocks, so the sign-off's electrical check
holds clock pins to the cells' 320 ps. The own clock-slew check reads the
limit from the constraints and judges every pin of the built trees, flat, at
SS and FF in both modes.

Hold repair
-----------

Every hold repair of the layout keeps 10 ps in hand beyond the constraints'
8 ps of hold uncertainty. Most of the cells it adds stand on the scan paths,
where a flop's output runs a few microns to the next flop's scan input: on
the routed tile of runs/23, 358 of the 537 hold buffers drove a scan input,
89 a data input and 91 another hold buffer, all ``BUFx2`` or ``BUFx4``, and
they took 1.8 points of the tile's utilization.

The kit's delay cells ``HB2xp67`` to ``HB4xp67`` give 18 to 34 ps at FF
for 0.073 to 0.102 um2, 1.4 to 1.9 times a ``BUFx2``'s delay for its area
(RVT, FF Liberty, smallest load and slew). The bar on the kit's weakest
sizes (``*xp*``) covers them, so the Makefile's ``HOLD_CELLS`` allows them
again inside hold repair alone (``repair_hold`` in ``flow/setup.tcl``), and
no port, slew or setup buffer becomes a slow delay cell. A first try that
allowed them in every step put 98 of the tile's input port buffers on
``HB2xp67`` and took 10 ps from the tile's setup slack in the flow's final
report. Allowed in hold repair alone, they leave the routed tile with 443
hold cells (344 ``BUFx2``, 17 ``HB2xp67``, 82 ``HB3xp67``) and two chained
ones, and its utilization at 61.7% against 62.1%, in a trial build of the
head (runs/24).


Power grid
----------

Tiles have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6.
The top has rails and M5 and M6 straps in the spine and interface areas, M7
straps, and an M8 and M9 mesh that reaches every tile supply pin and SRAM.
Over each tile the top's M7 straps stand at the 5.4 um pitch of the tile's
M6 pins, with a VSS and VDD pair on the tile's centre line. Signals use M1 to
M6 in the tiles and M1 to M7 in the top.

The static IR drop may be 3% of the kit's nominal 0.7 V (TT), which is 21 mV.
The drops of the two levels add, so we give 0.5% (3.5 mV) to the tile and 2.5%
(17.5 mV) to the top. Timing is closed at the SS corner, 0.63 V and 100 C.
Every SRAM is taken at 3 mW. Nine of them in the cluster of about 250 x 58 um
draw 27 mW, about 1.9 W/mm2. The M8 and M9 straps stand at a 5.4 um pitch
over the whole die rather than only over the middle of the spine, which the
cluster's density asks for and the rest of the die does not need. The top's check takes its supply from the chip's bumps at a 50 um
pitch, each modelled as the points on the M9 straps under its pad, not as
every strap. We take a 16 um pad, as is usual for flip-chip bumps, and
alternate VDD and VSS bumps in a checkerboard.

Where the bump grid falls on the engine matters. Most of the drop is lateral
in the M8 and M9 mesh between bumps, and the mesh is already near the kit's
densest (at most 2.0 um straps with 1.0 um of space). At release 1.0's power
the worst offset dropped 2.81%, so the engine had to sit at one offset
(runs/09_ir_bump_offset.rst). With the memory clock gates the top draws
106.0 mW, and at 12.5 um steps four of 32 offsets still dropped 2.53 to
2.69%, at tiles 6 and 7 (runs/15). Those four were set by the tiles' pins,
not by the mesh. The top's M7 straps met the tile's thin M6 pins only every
10.8 um, and the pins' current ran up to 6 um along them, which added about
0.6% over the cells beside the tile. With the straps at the pins' pitch and
a pair on the tile's centre line, all 48 offsets of the scan (32 at 12.5 um
steps and 16 finer ones around the worst) are within the share, the worst
2.32% at the kernel memory at (62.5, 0) um (release 2.0, runs/25), so the engine takes
the bump grid at any offset.


Scan
----

Every flop is on a scan chain except the few named below, and no chain has
more than 256 flops. Flops are swapped
for ASAP7 scan flops by an odb script after the floorplan and stitched by
location after the first global placement. Clock gates are
``ICGx1_ASAP7_75t_R`` cells in the RTL with their test enable on ``scan_en``,
the memories' gates included, so every gate passes the clock in shift. The
layout sizes them as their loads need.

Each level's chain count is its flop count divided by 240 and rounded up.
Dividing by 240 rather than 256 leaves 16 flops per chain for what the layout
adds. The first synthesis gives 1,925 registers in the tile, which makes 9
chains, and the stitched chains have 213 or 214 flops. The top wires each
tile chain straight to its own pair of top ports, so the top has
8 x 9 + 18 = 90 scan port pairs. The stitch spreads the flops so that a
level's chains differ by one flop at most.

The top has 14 flops with an asynchronous clear (``DFFASRHQNx1``), for which
ASAP7 has no scan flop. The scan swap keeps the eight that are not in a reset
synchronizer and puts two cells in front of each. An AO22 with an inverter on
``scan_en`` is the scan mux ahead of D, and its free input is the scan input
that the stitch uses. An OR2 of the clear and ``scan_en`` drives the clear
pin. With ``scan_en`` at 0 both cells pass the functional signals unchanged,
so the netlist still matches the RTL in functional mode. We gate the clear
with ``scan_en`` rather than ``test_mode`` because the tester then holds the
clear off during shift whatever the reset ports do, while in capture the
clears still act from the ports (the bypass takes them straight from there),
so the clear paths stay testable. The mux keeps the polarity, so each of
these flops inverts once between its scan input and QN, as a scan flop does.

The flops below stay out of the chains. In every scan mode the bypass feeds
the reset pins from the ports, so the reset synchronizers' outputs reach
nothing, and a gate on their clear would sit in the asynchronous assertion of
the reset itself.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - flops
     - reason
   * - ``u_control.u_core_reset.stages[1:0]``
     - synchronizer of ``rst_n`` on ``clk``, cleared by the port itself and
       bypassed in test mode
   * - ``u_control.u_divider_reset.stages[1:0]``
     - synchronizer of ``s_axil_aresetn`` on ``clk``, cleared by the port
       itself and bypassed in test mode
   * - ``u_control.u_axil_reset.stages[1:0]``
     - synchronizer of the divider reset on ``clk_axil``, cleared by it and
       bypassed in test mode
   * - ``u_control.u_core_ready.first``, ``u_control.u_core_ready.q``
     - synchronizer of the core reset into the AXI4-Lite slave. Its first
       stage samples a signal that asserts at any time, and the pair keeps
       its whole period for settling

That leaves 4,287 of the top's 4,295 registers, so its 18 chains have 238
or 239 flops (runs/21_full_scan.rst). The floorplan check fails a chain that
ends on one of these flops, and it fails any other flop left off the chains.

Both signed-off modes hold ``scan_en`` by case analysis, so they time no path
from it, and in shift the clear gates hold the eight clears off. The capture
check (``make check-capture-timing``) times the flat engine in a mode of its
own, with ``clk`` at 5.0 ns, ``test_mode`` held at 1, and ``scan_en``,
``rst_n`` and ``s_axil_aresetn`` as inputs with the shift mode's 2.0 ns input
delay (constraints/gce_top_capture.sdc). OpenSTA passes no rising edge through
an ICG whose test enable is held at 1, so this mode defines ``clk_axil`` at the
divider gate's output as ``clk`` undivided, to keep the slave's registers
timed. The sign-off command times those registers through the gate itself,
and its slack check passed in shift mode on these layouts
(runs/21_full_scan.rst).

The check covers every scan enable and scan mux select, the release of the
eight clears when ``scan_en`` rises while a reset port is low, and the path
from the reset ports through the bypass and the clear gates. Setup and
recovery are checked at SS, hold and removal at FF, with the sign-off
parasitics. Two exceptions apply.

* ``scan_en`` has a two-cycle setup and keeps its hold at the launch edge,
  from the interface rule that leaves one whole ``clk`` cycle between a change
  and the next capture or shift edge (interface, section Test mode and scan).
  The scan shift testbench loads every chain, captures once and loads again
  with the clock running, skipping one clock pulse around each change of
  ``scan_en``. It fails on any change of its own ``scan_en`` that comes less
  than 8.0 ns before a ``clk`` rising edge, and both the testbench and the
  shift check fail unless ``scan_en`` changed after the first edge.
* The clears of the six synchronizer flops are false paths. The check finds
  them as the flops with a clear that ``scan_en`` does not gate, and it fails
  if any path, timed or unconstrained, runs from their clock pins to anything
  but their own stages with ``test_mode`` at 1, or if no stage to stage path
  is found at all.

The check fails on a negative slack on any path from these ports. It also
fails unless ``scan_en`` reaches every scan enable that no tie cell or
``test_mode`` holds and exactly the eight clear pins and mux selects, and
unless the resets reach those eight clear pins, each with a timed path.

The ``scan_en`` buffer tree takes about 3.2 ns at SS from the port to the
clock gates of the far tiles, which the two-cycle rule covers. A balanced
``scan_en`` tree is an open improvement and has not been built.

Hold on these paths is repaired in the top's ECO stage. No other repair sees
them, because both signed-off modes hold ``scan_en`` constant. The ECO reads
the capture constraints as a second mode with a scene at FF, and hold from
every other startpoint of that mode is cut, since the signed-off modes time
those paths. Through the functional repairs the capture mode holds
``scan_en`` and ``test_mode`` at 0 as the functional mode does. A second hold
repair then runs with ``scan_en`` free and ``test_mode`` at 1, and mends
only the ends that miss the 10 ps margin. The stage fails if a capture path
within 100 ps of hold slack starts anywhere but at ``scan_en`` or a reset
port. The flow's view of the top (the tile's timing models) and the flat
check differ by a few ps here, so the margin is what covers the flat check.
Neither this repair nor the check below reads the slew of the ``scan_en``
tree in the capture mode; that is not checked.

On the final databases of runs/23, made before this repair, the check passed
at SS and missed hold from ``scan_en`` at FF by 5.5 ps. On release 2.0's
(runs/25) it passes at both corners. The worst endpoint named is release
2.0's.

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - worst slack, runs/23
     - worst slack, release 2.0
     - worst endpoint, release 2.0
   * - setup from ``scan_en`` (SS)
     - 20,018
     - +4,750.0 ps
     - +4,870.3 ps
     - ``g_tile[7].u_tile/g_column[4].u_column.u_acc_gate.u_icg/SE``
   * - recovery from ``scan_en`` (SS)
     - 8
     - +6,707.9 ps
     - +7,131.9 ps
     - ``u_control.u_slave.s_axil_bvalid`` clear
   * - setup from the resets (SS)
     - 422
     - +2,114.9 ps
     - +2,088.9 ps
     - ``u_sequencer.g_coef[4].u_coef_gate.u_icg/ENA``
   * - recovery from the resets (SS)
     - 8
     - +2,316.8 ps
     - +2,446.2 ps
     - ``u_control.u_slave.s_axil_phase`` clear
   * - hold from ``scan_en`` (FF)
     - 20,018
     - -5.5 ps (miss)
     - +16.5 ps
     - ``u_stream_out.entries[529]`` SE
   * - removal from ``scan_en`` (FF)
     - 8
     - +216.3 ps
     - +219.4 ps
     - ``u_stream_out.m_axis_tvalid`` clear
   * - hold from the resets (FF)
     - 422
     - +8.5 ps
     - +16.0 ps
     - ``u_control.u_divider.divider``
   * - removal from the resets (FF)
     - 8
     - +204.1 ps
     - +119.8 ps
     - ``u_stream_in.s_axis_tready`` clear

On the databases of commit b8f89dc, before the two exceptions, the check
gave setup -436.2 ps from ``scan_en`` at the far tiles' clock gates and
removal -54.5 ps at the clear of ``u_control.u_divider_reset.stages[1]``.

Spare cells
-----------

Both levels carry spare cells, so that a late logic fix can be made in the
metal layers alone once the base layers are frozen. The spares stand in
clusters. Each cluster is one row of cells, all LVT, behind a tie cell that
holds their inputs low:

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 52

   * - kind
     - cell
     - per cluster
     - serves
   * - ``nand2``
     - ``NAND2x1``
     - 1
     - with an inverter, any function of two inputs in at most two cells
   * - ``nor2``
     - ``NOR2x1``
     - 1
     - as ``nand2``
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - XOR, and XNOR with an inverter
   * - ``ao22``
     - ``AO22x1``
     - 1
     - a 2:1 mux, with an inverter on the select
   * - ``inv``
     - ``INVx1``
     - 2
     - inversion, one for a mux's select and one for a gate's input
   * - ``buf``
     - ``BUFx2``
     - 1
     - a buffer, or a delay on a short path
   * - ``flop``
     - ``SDFHx1``
     - 1
     - a scan flop, on the clock tree
   * - ``tie``
     - ``TIELOx1``
     - 1
     - holds the inputs of the other eight

A cluster is 3.89 um wide. The kinds, their cells, the threshold voltage and
the tie cell are the Makefile's ``SPARE_MIX``, ``SPARE_VT`` and
``SPARE_TIE``, and each level has its own ``SPARE_PITCH``.

Placement
~~~~~~~~~

The placement stage creates the spares before its incremental global
placement, after the scan chains are stitched. It cuts the core into a grid
of about one pitch and puts a cluster in every grid cell that has at least a
tenth of its area in rows. The cluster goes to the free row span nearest the
middle of the rows in its cell. Macros, tiles and the rows' halos around them
are blockages, because rows stop 2 um short of them. The spares are placed
FIRM, so no later placement moves them, and the gates and tie cells and the
tie nets are dont_touch. Repair warns of the tie cells' loads at every run
and leaves them for that reason. The flops are not dont_touch, because a dont_touch sink
stops the tree builder. The spares are named ``spare_<kind>_<index>``
(``spare_nand2_12``, ``spare_tie_3``), and the placement stage lists them in
``reports/spares_placed.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - level
     - pitch
     - clusters
     - spares
     - own cells
     - share
   * - ``gce_tile``
     - 12 um
     - 20
     - 160
     - 10,018
     - 1.60%
   * - ``gce_top``, spine
     - 22 um
     - 30
     - 240
     -
     -
   * - ``gce_top``, west interface area
     - 22 um
     - 20
     - 160
     -
     -
   * - ``gce_top``
     - 22 um
     - 50
     - 400
     - 27,691
     - 1.44%

Own cells are the level's logic cells after routing, without spares, tie
cells of the spares, taps, fill and macros (``make spares`` on the layouts
of release 2.0, runs/25). The tile's
5 x 4 grid puts every cell within 12.5 um of a spare flop. At the top every
cell is within 23 um of one, except repair buffers in the 1.3 um rows between
tiles, which have no room for a cluster.

Threshold voltage
~~~~~~~~~~~~~~~~~

The spares are LVT. A metal-only fix cannot change a cell's implant, so the
spare must be fast enough for a path that the flow had already closed, with
the wire that the fix adds. A cell is at most one reach from a cluster, which
is 12.5 um in the tile and 23 um at the top, and the fix wires from the path
to the spare and back. That adds up to 25 um of wire in the tile and 46 um at
the top, or 4.3 fF and 8.0 fF at the kit's mean signal wire capacitance of
0.173 fF/um. We put all of it on the spare's output, with 3.5 fF for the
inputs it drives (about four x1 gate inputs), so a spare drives 7.8 fF in the
tile and 11.5 fF at the top. The driver's share of the wire is left to the
timing of the fix itself. At SS, with a 40 ps input edge, the slowest rising
arc of each cell takes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cell
     - RVT, 11.5 fF
     - LVT, 11.5 fF
     - SLVT, 11.5 fF
     - LVT, 7.8 fF
   * - ``NAND2x1``
     - 97 ps
     - 78 ps
     - 66 ps
     - 59 ps
   * - ``XOR2x1``
     - 106 ps
     - 80 ps
     - 64 ps
     - 62 ps
   * - ``AO22x1``
     - 114 ps
     - 89 ps
     - 74 ps
     - 70 ps
   * - ``BUFx2``
     - 70 ps
     - 55 ps
     - 45 ps
     - 45 ps
   * - leakage of one cluster at TT, mean over input states
     - 0.5 nW
     - 5 nW
     - 50 nW
     -

LVT gives most of SLVT's speed at a tenth of its leakage, and leaves the SLVT
share alone. The tile is already at 13.7% SLVT after routing, near the 15%
aim, and the limit is 25%. RVT would save 4.5 nW a cluster, which is nothing
at the engine's scale, and would make the spares the slowest cells on any
path they join. A hold fix that needs more delay than one ``BUFx2`` chains
two spares.

The tile closed with 25.9 ps of setup slack at SS (runs/20), which is less
than any spare stage. An added ``AO22x1`` costs 70 ps in the tile and even a
``BUFx2`` 45 ps, so a mux cannot be added in metal on a tile path that has
less than about 70 ps of slack plus the delay of the added wire. A fix on
such a path must keep its new logic off the path, or wait for a change in
the base layers.

Clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins are on the clock net when the spares are created,
so the tree builder gives them a leaf like any register and balances them
with the rest. A fix that takes a spare flop then rewires only its data pins
and its output, and the tree is not touched. A tied clock pin would instead
need a new clock wire from a leaf buffer at fix time, an unbalanced sink that
changes that leaf's skew and edge after the tree was signed off, and it
would leave registers with no clock in the timing checks of every stage.

The cost is the flops' clock-pin energy. At TT with the data held, each spare
flop draws 1.3 uW at 889 ps, which is 26 uW for a tile and 65 uW for the
top's 50, or 0.27 mW for the engine. That is 0.2% of the 118 mW goal. The
tile's clock skew at SS rose from 36.7 to 37.8 ps (runs/20).

Taking a spare
~~~~~~~~~~~~~~

A fix picks the nearest cluster with free spares from
``reports/spares.txt``, cuts the tied inputs that it needs from the
cluster's tie net, and wires them and the spare's output in metal. Unused
inputs of a used gate stay tied, so an ``ao22`` used as a 2-input AND keeps
``B1`` and ``B2`` low. A spare flop takes its D from the fix's logic and
keeps the clock it has. To join a scan chain,
the flop goes between two neighbouring chain flops in the chain report. The
first one's ``QN`` is moved to the spare's ``SI``, the spare's ``QN`` takes
the second one's ``SI``, and ``SE`` is moved from the tie net to the nearest
``scan_en`` buffer output. The chain then inverts once more after the spare,
so the shift patterns for that chain must be made again, and the chain grows
by one flop, which the 16 flops of slack under 256 allow. A spare flop
left out of the chains keeps ``SI`` and ``SE`` tied and is not tested by
scan.

The same change that wires a spare adds its instance name to the level's
list of taken spares in the Makefile, ``gce_tile_SPARES_TAKEN`` or
``gce_top_SPARES_TAKEN``. Both lists are empty at the head, since release
3.0's layouts are new. Release 2.1's top took six spares (section Metal-only
ECO). ``make spares`` marks the
listed spares as taken in ``reports/spares.txt``, so the next fix does not
pick them, and the floorplan check accepts a listed spare flop on a chain.
A fix can be checked before it is committed by giving the list on the
command line, for example
``make gce_tile-check CHECK_DEF=fixed.def gce_tile_SPARES_TAKEN=spare_flop_0``.

Every spare flop is a scan flop on a ``clk`` leaf, and none has a clear. A
fix that needs a ``clk_axil`` register, or a register with an immediate clear
like the slave's ready, valid and request registers, builds one around a
spare flop. Below, ``d`` is the register's next value, ``c`` the clear
(``axil_rst_n``, low to clear), and ``r`` the value that the register's loads
see:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - part
     - cells
     - function
   * - hold mux
     - ``ao22``
     - ``D = divider ? d_c : r``. ``u_divider.divider`` is the enable of the
       ``clk_axil`` gate, so the flop loads on exactly the ``clk`` edges that
       the gate passes and holds its value on the others.
   * - clear into the flop
     - ``nand2``, ``inv``
     - ``d_c = d & c``
   * - clear at the output
     - ``nor2``, ``inv``
     - ``r = !(QN | !c)``, low as soon as ``c`` falls
   * - inverse of ``divider``
     - the divider flop's ``QN``, or an ``inv``
     - select of the hold leg

That is the flop, the ``ao22``, ``nand2``, ``nor2`` and both inverters of one
cluster, and a third inverter from a neighbour if the netlist has no
inverted ``divider``. While ``s_axil_aresetn`` holds, ``divider`` is held at
1 and its gate is open, so the flop loads 0 at the next ``clk`` edge, and
both mux legs stay 0 until ``c`` is released. The register's value reaches
its loads one ``nor2`` later, 53 ps at 7.8 fF and 71 ps at 11.5 fF. ``d`` passes the
``nand2``, the ``inv`` and the ``ao22`` inside the cluster, about 95 ps
at 2 fF each. No spare gives an asynchronous clear. The clear acts through
the ``nor2`` as data, so its release is timed as a data path from the
AXI4-Lite reset synchronizer and not as recovery at a clear pin. Paths into
and out of the flop are timed at the ``clk`` period instead of the two
periods of ``clk_axil``, which is pessimistic. The flop joins a ``clk``
chain as above, and the clear needs no gating by ``scan_en`` because it does
not reach the flop's own pins.

Checks
~~~~~~

``make spares`` (``SPARES_STAGE``, default ``final``) lists each spare by
kind and place with counts by kind and region, and draws each level with the
spares marked. It fails if a listed spare is missing, changed master, moved
or lost its fixed status, if an input is open or not driven by a tie cell, if
an output has a load, if a flop's clock pin is not on a clock net, or if a
``spare_*`` cell is not in the list. A taken spare is only checked for its
master, place, fixed status and clock, and for a load on its output. The report
fails if a taken spare drives nothing, if a spare outside the taken list is
wired, or if the list names a cell that is not a spare.

The floorplan check traces a spare flop's ``SI`` like any scan flop's, so a
chain through a taken spare is traced and its length counted. It fails if a
spare flop on a chain is not in the taken list, if a chained spare's ``SE``
is not on ``scan_en``, or if the list names a cell that is not a spare.

The other checks see the spares as follows (sign-off runs of runs/23):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - what it sees of the spares
   * - equivalence and the RTL proof
     - nothing: their outputs reach no register or port, so they are no
       compare points, and every register of the design is proved
   * - structure (sign-off)
     - no constant output or unread input is reported for them; the tied
       inputs drive only unloaded cells
   * - design check and bench
     - nothing, since the spares are not in the RTL
   * - cells
     - placed cells include them (the tile's 10,292 hold its 160 spares and
       20 tie cells); logic and synthesized cells do not
   * - SLVT share
     - counted as LVT cells, so they lower the share by about 0.2 points
   * - power
     - their leakage and the spare flops' clock pins are in the workload
       run's power; the timer put them at about 0.27 mW for the engine at
       TT, nearly all clock (runs/20)
   * - clocks and skew
     - the spare flops are sinks of the tree like any register, so clock
       insertion and skew include them
   * - scan
     - off the chains, counted apart by the floorplan check, and not
       shifted by the scan shift simulation

.. image:: images/gce_tile_spares.png
   :alt: Tile with its 20 spare clusters marked

.. image:: images/gce_top_spares.png
   :alt: Top with 50 spare clusters marked in the spine and the west interface area

The pictures are drawn by ``make spares`` at ``final`` and copied here. A
batch run of OpenROAD cannot highlight, so the script marks each spare with
an M9 obstruction in its own copy of the design.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - target
   * - core clock
     - 800 ps (1.25 GHz) and 889 ps (1.125 GHz) on the same layout, at SS,
       0.63 V, 100 C, and hold at FF as well, with 5% OCV
   * - clock uncertainty
     - 27 ps setup, 8 ps hold
   * - setup at SS after placement
     - worst slack no worse than -40 ps (5% of 800 ps), with scan flops,
       clock gates, OCV and uncertainty in
   * - tile boundary
     - every path across a tile pin starts or ends at a register beside the
       pin
   * - throughput
     - at most 6,088 cycles per brick (5,832 plus 256)
   * - freeze latency
     - 3 cycles from the stall register
   * - operand latency
     - at most 5 cycles from the SRAM read, the same cycle at all 64
       multipliers
   * - insertion delay
     - 595 ps for ``clk``, 714 ps for ``clk_axil``, skew 100 ps
   * - static IR drop
     - 0.5% in the tile and 2.5% in the top, of 0.7 V
   * - power
     - at most 131 mW at 1.25 GHz and 118 mW at 1.125 GHz at the top on the
       workload run, typical corner
   * - SLVT cells
     - at most 25%, aiming at 15%
   * - tile utilization and shape
     - about 58% (54% to 62% after routing), 1.2:1, channels between tiles
       at most 10 um
   * - routing layers
     - M1 to M6 in the tile, M1 to M7 in the top, M8 and M9 for power
   * - scan chains
     - at most 256 flops each


Verification
------------

A bit-exact Python reference model writes the test cases. The self-checking
top-level testbench is written from this specification and *Bignay-GCE
interface*, not by the RTL's author, and compares every potential. Its runs
are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it shows
   * - workload
     - at least three bricks without stalls, prints ``FIGURE brick_cycles N``,
       and checks the input rate: beats at most 2 cycles apart while the
       banks are idle and at most 5 while a brick computes
   * - stalls, seeds 1 and 2
     - random back-pressure and input gaps, bit-exact. Seed 2 includes late
       prefill and an output hold of about 2,000 cycles during a drain
   * - slow_input
     - input slower than compute, and a last brick with no successor
   * - levels
     - all four levels, shifts 0, 43, 44 and 63, rounding ties, saturation at
       both ends
   * - core_reset
     - ``rst_n`` alone in mid-traffic at the minimum length, an access in the
       first cycle after it
   * - axil_reset
     - ``s_axil_aresetn`` alone in each cycle of a transfer
   * - both_reset
     - both resets together and overlapped, at the minimum length, from a
       random start state
   * - registers
     - registers, kernel window, SLVERR while computing, read and write
       order, and a ``SHIFT`` write made as soon as ``STATUS[0]`` reads 0
       after a brick, with every potential of that brick compared
   * - backpressure
     - output held over plane ends while each tile's readout is frozen, then
       in short holds

All runs together take under 40 s in Verilator, each with a watchdog. The
freeze latency is measured by a stall testbench of its own, which may probe
inside the design, and a short four-state simulation checks that no control
output is unknown after reset. The tile is tested where it stands, in the
top's bench. At commit 1d08b71 all ten runs pass, the workload run prints
``FIGURE brick_cycles 5832``, and the stall probe measures a freeze latency of
3 cycles and an operand latency of 5 cycles for word 0 and 4 for the others.

The random-stall run (``make check-stall-run``) drives random stalls from both
sources over 16 bricks in each of four seeds and compares every potential. It
also follows the clock gates that only save power, which the bench cannot see
at the ports: at every edge each memory's clock must rise exactly when its
``ce`` was high, and each bank read register's clock exactly when an unfrozen
charge op arrived. Over the four seeds a charge bank's gate is open at 24.3%
of the edges, a potential memory's at 3.3 to 3.7% and the kernel memory's at
52.3%. A copy of the memory wrapper with the gate's enable tied high, and one
of the bank read registers with mutant 109's change, each fail the run.

The input rate bound follows from the read schedule. Compute reads the banks
in at most three cycles in a row (words 0 to 2 of a row), and a freeze ends on
a read cycle only if it held a read, so any five cycles hold the two write
cycles of a beat.


Mutant check
~~~~~~~~~~~~

The sign-off's mutant check runs the bench on mutants drawn with its default
seed. At the tile level they sit in tile 0 (``dut.g_tile[0].u_tile``), so the
bench sees them only through the top's ports.

The workload run checks the input rate because of ``read_request`` stuck at 1
(rtl/gce_sequencer.sv:206, mutant 30 of the top's draw). That mutant makes the
first cycle after an idle freeze a bank read although the freeze held no read.
At the start of brick 0 the banks are then read in four cycles in a row, and
brick 1's beats wait 6 cycles. The run fails on it and passes on the design,
whose longest wait is 5 cycles. With this check the top's draw catches 28 of
30 mutants (93%) and 19 of 20 control mutants (95%), and the tile's draw
catches 27 of 30 (90%) and 16 of 20 control mutants (80%). The memory clock
gates moved the top's control draw, which now holds mutant 109 in the bank
read registers' clock gate. The random-stall run catches it, but the sign-off
counts the bench alone.

The other survivors change nothing that reaches the top's ports. The table
names them by level and by their number in that level's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mutant
     - place and change
     - why no run can see it, and how we checked it
   * - tile 5
     - rtl/gce_mac_column.sv:74, ``tag_partial`` of column 2 is not reset
     - ``tag_coef`` clears at the first reset edge and ``tag_partial`` takes
       it at the second, while ``tag_product`` is still held clear. Proof P1
       shows the tags, accumulators, result registers and outputs equal from
       the second reset edge with resets of two edges or more, and fails with
       one-edge resets
   * - tile 22
     - rtl/gce_mac_column.sv:74, ``tag_product`` of column 2 is not reset
     - A tag in flight stays in ``tag_product`` at the first reset edge and
       can load ``acc`` and ``result`` at the second. The tags agree from the
       second edge (proof P2), and ``acc`` and ``result`` are reloaded by the
       next plane's first and last products before the drain reads them
       (proof P3, bounded to 120 cycles for this mutant)
   * - tile 107
     - rtl/gce_mac_column.sv:47, ``run`` of column 7, the reset no longer
       forces the pipeline gate on
     - The stall copies clear at the first reset edge, so the gate opens from
       the second. The tags agree from the second edge (proof P2, which fails
       with one-edge resets). The column's pipeline, ``acc`` and ``result``
       can hold other data after the reset, which the next plane reloads as
       for tile 22
   * - tile 105
     - rtl/gce_tile.sv:61, ``rst_n_q`` stuck at 1, the tile never resets
     - The top clears the stall, hold, tag and op feeds while it holds the
       tile's ``rst_n`` low, so the tags, op, stall and hold registers reach
       their reset values by the eighth reset edge (proof P2 with cleared
       feeds, which fails without them). The data registers can keep other
       contents, which the tile ports allow (*Bignay-GCE interface*, Tile
       ports), and the top reloads them before use
   * - tile 7
     - rtl/gce_mac_column.sv:73, ``tag_coef[2]`` (valid) of column 5 stuck
       at 1
     - ``acc`` also loads in empty slots. The top sends empty slots only
       outside planes, between bricks and after a reset, and the next plane's
       first product reloads ``acc``. Proof P3 with tags in planes, which
       fails with free tags
   * - tile 96
     - rtl/gce_charge_shift.sv:44, ``staging_stall`` stuck at 0, the staging
       register loads while frozen
     - During a freeze the staging register takes the frozen word that it
       takes at the end of the freeze anyway, and no position loads in
       between. After a reset the top stages every row in the edge before its
       head. Proof P4 with op 2 only right after op 1, which fails with free
       ops
   * - tile 99
     - rtl/gce_mac_column.sv:49, ``stall`` of column 3 stuck at 0 in
       ``finish``
     - A freeze that holds a last product lets ``result`` take, at the frozen
       edges, the value it takes at the end of the freeze anyway, so it
       differs only during the freeze and in the cycle after (proof P5). The
       drain reads a plane in 64 unheld cycles, a plane takes 729 unstalled
       cycles and every held cycle is also stalled, so the drain has left the
       column long before (at least 718 cycles in every run). No run freezes
       a last product in column 3
   * - top 22
     - rtl/gce_regfile.sv:213, the saturation compare of
       ``stall_input_count`` stuck at 1
     - The counter wraps instead of saturating after 2^32 - 1 cycles of the
       missing-brick source, which is 3.4 s at 800 ps. Verilator simulates
       the top at 27 to 38 us per second (bench run logs), so one run would
       take more than a day
   * - top 25
     - rtl/gce_mac_column.sv:74, reset value of ``tag_coef[1]`` (first) of
       column 5 in tile 0 inverted
     - A first tag without valid or last loads neither ``acc`` nor
       ``result``. Proof P6 shows the tile's outputs, accumulators and result
       registers equal with no further condition on its inputs
   * - top 109
     - rtl/gce_bank_read.sv:46, ``output_op != 2'd0`` stuck at 1 in the
       enable of tile 5's bank read register gate
     - The register then also loads in empty slots. The tile's input
       register already takes a word in every unfrozen cycle, and the charge
       shift register uses a word only at the op that came with it, so the
       extra loads change no output in the bench runs or in the random-stall
       run. The sign-off's own proof did not decide within its minute. The random-stall
       run asserts that each bank read register's clock rises only with an
       unfrozen charge op, and fails on this change at every tile (section
       Verification)

A proof runs the unmutated and the mutated tile side by side on the same
inputs, with the clock gates written as enables (``scan_en`` at 0), and ABC's
``dprove`` shows that the compared registers never differ. Every register
starts at 0 in both tiles and in the harness, because the model script gives
each register without an initial value an initial 0 before the flip-flops are
prepared for the proof, so no register starts free. The harness therefore
holds ``rst_n`` low from the first cycle and cannot start released. The
tile's own reset register also starts at 0, so the first reset acts at one
edge more than ``rst_n`` is held low. This first reset from all zeros shows
little on its own, and the reset lengths in the table are set by the later
resets that the harness can request at any cycle. Each of these starts from
a state that the inputs reach after the first reset and acts at exactly the
edges counted. A power-up state that no input sequence reaches after a reset
is not covered. Two variants were run once on a working copy of the proofs
that is not kept. Without the later resets, the failing variants of P1, P2
(tiles 22 and 107) and P6 are found equivalent. With the tile's reset
register starting at 1, every case outside P3 gives its expected outcome.
P3 feeds the product registers of both
tiles with one free value, which is sound because its mutants change neither
the multipliers nor their gates. The inputs are free except for what the top
guarantees. Every proof sets the hold feed only with the stall feed, and each
adds the guarantees that the table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - proof
     - compared, and the top's guarantee it rests on
     - mutants
   * - P1
     - tags, accumulators, result registers and outputs, with the tile's
       ``rst_n`` low for at least 2 edges
     - tile 5
   * - P2
     - tags, op, stall, hold and select registers, with ``rst_n`` low for at
       least 2 edges (tile 22, tile 107), or for 8 edges with the stall,
       hold, tag and op feeds at 0 during the reset and in the cycle after
       (tile 105)
     - tile 22, 107, 105
   * - P3
     - result registers after a last product, accumulators inside a plane,
       with ``rst_n`` low for 8 edges, the same feeds at 0 and tags in
       planes. Tile 22 only to 120 cycles, because the unbounded proof did
       not finish in 25 minutes
     - tile 7 and 22
   * - P4
     - charge positions, with ``rst_n`` low for 8 edges, the same feeds at 0
       and op 2 only right after op 1
     - tile 96
   * - P5
     - result registers after a last product, in every unfrozen cycle that
       follows an unfrozen one, with ``rst_n`` low for at least 2 edges
     - tile 99
   * - P6
     - all outputs, accumulators and result registers, with no further
       guarantee
     - top 25

The random-stall run (``make check-stall-run``, scripts/stall_run.py) asserts
these guarantees at the pins of all eight tiles. Each of its four seeds adds a
core reset of the minimum length in mid-traffic, all four with tags in flight
and three with the tiles frozen. At every tile the run checks 8 resets with
``rst_n`` low for 10 edges each, and 88 edges at which ``feed_stall``,
``feed_hold``, ``feed_tag`` and ``feed_charge_op`` are 0. It also checks
266,541 held edges that all carry a stall, and 360,581 edges that load no
operand register and leave the tag and op unchanged. All 532 planes per tile
carry valid without first from first to last with only empty slots between
them, and all 43,155 heads come right after a stage. No drain read meets a
last product at the accumulator, and the smallest gap from a drain read to the
next last product of its column is 718 cycles at tile 0, falling by 8 per tile
to 662 at tile 7, against an asserted floor of 64. A guarantee that no event
exercises fails the run. ``--break-guarantee hold`` forces the hold register
high for one edge without the stall, and the run then fails with the
assertion's message at every tile (the options ``reset``, ``tag``, ``op``,
``freeze`` and ``drain`` break the others). The run keeps ``test_mode`` at 0,
so resets in test mode (8 edges) are not asserted, and the claim that the
bench reaches the moment at which each survivor differs rests on the probes
of release 1.0, which were a working copy of the bench and are not kept. No
run freezes tile 99's last product. The proofs are in tests/mutant_proofs and
run with ``make mutant-proofs`` (about 15 minutes), which checks each against
its expected outcome, the failing variants included.


Saturation report
-----------------

A shift that is too small for a level's charges makes potentials saturate,
in the round to 32 bits or in the add of the prefill. The potential unit carries a flag with
each potential. Stage 2 sets it when the rounded value does not fit 32 bits,
stage 4 adds the case where the sum with the prefill does not fit, and a
registered pulse ``saturation`` leaves the unit once for each flagged
potential as it moves on from stage 4. A freeze holds the pulse low, so a
held potential is counted once however long the freeze lasts. The register
file counts the pulses in ``SATURATED`` (stopping at 2^32 - 1) and sets the
sticky ``ERROR[1]``, where a set wins over a clear at the same edge. Both are
``clk`` registers with the synchronous core reset. The register map and the
timing against the output beat are in *Bignay-GCE interface*, section
Saturation report.

The reference model gives each brick's count of saturated potentials
(round only, add only and both, each potential once), and every case has a ``saturation.hex`` with one
count per brick. Four cases saturate in the round only, in the add only,
in both, and in neither while landing on the limits, each with one brick per
level and its own shift. The bench checks ``SATURATED`` and ``ERROR[1]``
exactly after every run, and its run ``saturation`` covers both steps,
clears of ``ERROR[1]`` aimed from two edges before to two edges after a
saturating potential, reads of ``SATURATED`` around its update, writes that
must change nothing, a core reset in mid-brick with random stalls from both
sources, and exact counts after every brick. The random-stall run checks
``SATURATED`` exactly against the model in each seed. The count's limit
cannot be reached in the engine (at least 8,388,608 bricks), so ``make
check-saturated-limit`` counts 2^32 + 2 pulses into the register file
alone, with no forced values (about 13 minutes). ``make
check-saturation-mutants`` runs 32 mutants of the report's RTL against the
saturation run. It catches 28. Two survivors (a wrapping count and one that
stops one short) are caught by the limit check. The other two cannot be seen
at the ports, and the same check proves each of them equivalent to the
unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 20

   * - mutant
     - change
     - why no run can see it
     - proof
   * - 11
     - rtl/gce_potential.sv, ``saturation`` set without ``s4_valid``
     - From the second reset edge on, the spine and the four stages of the
       potential unit load zeros in every slot without valid, one stage an
       edge, so after the ninth edge no slot without valid holds a flag. The
       core reset lasts at least 10 edges (8 cycles of ``rst_n`` and the
       synchronizer)
     - S1, equivalent with resets of 9 edges or more, differs with 8
   * - 15
     - rtl/gce_potential.sv, ``saturation`` without reset
     - The register follows ``s4_valid``, which clears at the first reset
       edge, so it can differ only after that edge, while the register file
       is still held in reset
     - S2, equivalent with resets of 2 edges or more, differs with 1

A proof (tests/saturation_proofs) runs one drain and, side by side, the
unmutated and the mutated potential unit and register file on the same
inputs, and ABC's ``dprove`` decides it as for the tile's survivors. Every
register except the harness's own reset counter starts at any value, and
independently in the two copies. The core reset is low from the start and
then for at least the proof's number of edges each time. The tiles' results,
the plane controls, the stall and hold, the shifts and the register requests
are free. Both units read one free prefill in place of their memories, which
neither mutant touches. From the first reset edge on, ``SATURATED`` and
``ERROR[1]`` must be equal in the two copies, and so must the register
file's acknowledge and shifts, its answer while acknowledged and its kernel
request while raised. The check expects the proof with the shorter reset to
find a difference, so each run also shows that the harness can see one, and
it fails on an undecided proof. With ``--prove N``
(scripts/saturation_mutants.py) the proof runs alone on any mutant of the
list. It finds a difference for mutant 10 (counted at every frozen edge) and
mutant 30 (``SATURATED`` not reset), which the bench also catches.

In test mode the core reset follows ``rst_n`` without the synchronizer and
can be as short as 8 edges, which S1 shows is too short for mutant 11: a
flag left in the stages from before the reset would then be counted. The
design itself counts only valid slots, and ``test_mode`` is held at 0 in
operation.

Speed grades
------------

The engine is sold in two parts, at 1.125 GHz (889 ps) and at 1.25 GHz
(800 ps), both at SS, 0.63 V and 100 C, with ``clk_axil`` at two ``clk``
periods in each. One layout of each level serves both parts, so the chip
places the same engine with the same abstract in either. Synthesis and
layout are built for 800 ps (``CORE_PERIOD`` in the Makefile), and the
sign-off times the same databases at both periods: ``gce_tile`` and
``gce_top`` at 889 ps, ``gce_tile_1250`` and ``gce_top_1250`` at 800 ps. The
functional constraints take the period from ``CORE_PERIOD``, which each
configuration sets. Every other figure of the requirements holds at both
grades unchanged, except that the fast part's ``clk_axil`` runs at 625 MHz
(1,600 ps) against the requirements' 562.5 MHz, with the same 890 ps port
delays.

The port delays are fixed in time, so the faster part leaves less inside
the block. A stream input has 800 - 400 - 27 = 373 ps to its register
against 462 ps at 889 ps, and an AXI4-Lite input 1,600 - 890 - 27 = 683 ps
against 861 ps.

What the grade changes
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's layouts timed at 800 ps missed by 61.6 ps in the tile and
40.5 ps at the top (runs/28). The tile's misses were in the multiplier's two
stages and the accumulate loop, all logic depth. Synthesis had built their
adders as ripple chains of 22 to 30 cells for 889 ps, with no wire or clock
to speak of. The top's were at the stream ports, where ``s_axis_tvalid``
passes 12 cells to the input FIFO's ready register and the write enables of
its 528 entry flops.

Synthesized for 800 ps, the same RTL closes both levels (runs/29), so no
stage, register or cycle changes:

* the operand pipeline and the MAC column keep their tables (sections
  Operand pipeline and MAC column), with operand latency 5 for word 0 and
  4 for the rest, and no register ahead of the multiplier inputs;
* the freeze latency stays 3 cycles and the output FIFO's threshold keeps
  its count of those cycles;
* a brick still takes 5,832 cycles of compute and the same turnaround;
* the drain, the potential unit and the streams keep their cycles, and so
  do the registers and resets of *Bignay-GCE interface*.

The layout changes in three places:

* the tile's core is sized for the cells after repair (Tile outline below);
* the top keeps release 2.0's die of 324 x 162 um, and the tiles and
  memories are fitted into it, so the spine bands and the west area follow
  from the tile (Top outline below);
* the last repair before fill keeps a fifth of the cells' slew limit in hand.
  The first layout for 800 ps passed the flow's own slew check, yet the
  sign-off's extraction, with via resistance, read 372.6 ps against the
  320 ps limit on a weak driver of a long net (runs/29). The flow's reading
  of that pin was not recorded, so the margin is a judgement, not a measured
  ratio; the second layout passed with it.

Tile outline
~~~~~~~~~~~~

Synthesized for 800 ps the tile has 1,437 um2 of cells, 1,578 um2 with the
scan flops counted, against 1,398 and 1,538 um2 for 889 ps. From synthesis
to the routed tile the tree, hold and timing repairs add about 9%, so a core
at 58% of the synthesized area would end at 62%, the top of the band. The
floorplan sizes the core for 61% after repair instead: 1,578 x 1.09 / 0.61 =
2,820 um2, which at 1.2:1 and an even row count is 180 rows (48.6 um) of
1,080 sites (58.32 um), and with the 1.08 um margins a die of 60.48 x
50.76 um (3,070 um2, against the goal of 3,100 um2). That is about 56% at
the floorplan. The routed tile of runs/29 had 1,718 um2 of cells in a core
one site wider, 60.6%.

The headroom is small. The outline holds 180 rows up to 1,586 um2 of
synthesized cells with scan flops counted, 8 um2 over today's. One more row
pair would give a die of about 3,136 um2, over the goal, so the floorplan
stops with an error above 3,100 um2 rather than growing the tile. Up to
about 1,613 um2 the routed tile would still stay within 62%.

Top outline
~~~~~~~~~~~

The top's die stays 324 x 162 um with the same pins. Two tiles of 50.76 um
and a 42.0 um memory leave 2 x 7.08 um of the 157.68 um core height for the
spine's logic bands, 26 rows (7.02 um) each against 30 before. Beyond the
memories' 2 um halos that leaves 10 and 11 placeable rows in the south and
north bands, against 14 and 15. The spine cut then has about 1,168 tracks on
M4, M6 and over the memories against 1,246, and its 580 wires take 50% of
them against 47%.

The tiles stand at one pitch of 66.096 um, 153 steps of 0.432 um (a common
step of the sites and the M5 tracks, onto which the macro placer also moves
a tile), with the east column flush with the core. The channels are 5.616 um
and the four columns take 258.77 um of the core width, which leaves 60.9 um
at the west end for the interface area, against 66.7 um. The potential
memories and their channel take 53.4 um of it, as before. The south pins
keep release 2.0's pitch of 0.288 um from x = 3.16 um, and the floorplan
stops if the last of them would not stand west of the first tile.
``make check-lef-pins`` compares every pin of the top's abstract with
release 1.2's, which release 2.0 kept.

The top's M7 straps over each tile are placed from the tile's own edge, and
their offset is taken from the tile's width so that a supply pair stays on
the tile's centre line (2.84 um for the 60.48 um tile, 2.192 um before).

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload run's power follows the clock, except the 3 mW that the
requirements add to each memory. Of release 2.1's 106.9 mW at 1.125 GHz,
33 mW are those adders and 73.9 mW scale with the clock. The larger tile
adds about 1 mW at 1.125 GHz, so the new layout is estimated at about
108 mW at 1.125 GHz against 118 mW, and 33 + 75 x 1.25 / 1.125 = 116 mW at
1.25 GHz against the specification's 131 mW. These are estimates until the
workload run is timed on the new layouts at both clocks.

The top's drop at the rule's offset was 1.88% and its worst over the bump
grid 2.32%, both at 106.9 mW. If the drop followed the whole current, the
worst offset would reach 2.32 x 116 / 106.9 = 2.52% at 1.25 GHz, over the
top's 2.5% share. The memories' 3 mW adders do not grow, and they draw the
spine's current, but near the tiles almost all the current follows the
clock, and an offset that read 2.22% or more at 106.9 mW would go over. The
tile's own drop grows the same way against its 0.5% share. Both are
therefore judged at 1.25 GHz power, the top over the whole bump grid
(``make ir-offsets-fine``), which also bounds the 1.125 GHz part. If the top
goes over, the remedies stay inside the engine, in this order: the M7 straps
over the tiles, a denser M8 and M9 mesh (2.0 um straps at a 6.0 um pitch at
most, about 11% less resistance), and a new split of the 3% between tile and
top from the tile's measured drop. The chip's grid is not asked for more.

Figures at both grades
~~~~~~~~~~~~~~~~~~~~~~

Setup and the power of the workload run are measured at both periods.
Hold, the clock tree's insertion, skew and slew, the SLVT share,
utilization, channels, pins, scan chains, freeze and operand latencies do
not depend on the period of one layout, so the 800 ps run gives them for both
parts. Flat timing into the tiles runs at both periods. Every limit of the
sign-off that follows the period is tighter at 800 ps.

The SRAM read into the bank read register is the top's own path with the
least margin: +19.2 ps at 800 ps on release 2.1's layout (runs/28), with the
memories' clock 40 ps ahead of the read registers rather than the 60 ps
planned, and +43.5 ps on the head's layout with a lead of 60 ps (runs/30).
It rests on the memories' typical view with the 10% derate, so the figure is
an estimate, and no check holds the lead to a minimum; a lead 40 ps shorter
would miss.

A spare flop taken for a ``clk_axil`` register (section Taking a spare)
stays on a ``clk`` leaf, so its port paths get one ``clk`` period less the
890 ps port delay, which fails at both grades (-117 ps at 800 ps and -28 ps
at 889 ps before any cell delay). Such a fix needs a multicycle exception of
two ``clk`` cycles between the flop and the ports, with its reason and an
assertion that the flop loads only on ``clk_axil`` edges, or a register that
no port path reaches.


Functional ECO
--------------

A change after layout can be made as a functional ECO on a routed top, so
that the tile and the top's outline, pins and placed cells stay as they are.
Release 1.2 added the saturation report so to release 1.1 (commit 02459ff);
from release 2.0 the report is in the RTL. The frozen RTL, bench, cases and
scripts are not edited. The change lives in one patch in ``eco/``, which
make applies to a copy of the repository in ``build/eco/src``, and the
copy's RTL is synthesized with the top's settings. Make variables name the
inputs: ``ECO_PATCH`` (the patch), ``ECO_START`` (the folder of the routed
top, ``build/gce_top`` by default), ``ECO_CONFIG`` (the ECO's sign-off
configuration) and ``ECO_MODE``, which is ``functional`` for this stage.
The head holds no ECO, so the patch and configuration have no default::

    make eco-signoff ECO_MODE=functional ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/gce_top_NAME.toml

``scripts/eco_patch.py`` compares the copy's netlist with the routed top's.
It simulates every net of both netlists over 8,192
random patterns from the registers, memories and ports, and keys each net by
its patterns and by the set of leaves its cone reaches. A register is
changed when its next state reads a new register or its patterns differ.
For each new or changed register the script walks the new netlist's cone
and keeps a routed net wherever one has the same key, so only the gates
that the routed top lacks are copied. The leaf sets matter because random
patterns alone seldom reach a read of one address. In release 1.2 a first
patch built without them joined a read-data bit to a routed net that left
out one register, and the sign-off's equivalence check found it.

The layout stage (``flow/functional_eco.tcl``) reads the routed
database, takes out the fill and adds the patch's cells and nets. The
changed registers take their new next state, and every combinational cell
that is then left without loads is removed and listed
(``reports/eco_removed.txt``). A new cell's first place is the mean of the
pins it joins. Where it reads a buffered net of the start, it takes the net
of that buffer tree that already passes nearest, so that old buffers near
the register file keep serving and the patch draws no long wire. Each new
flop is a scan flop of the same size and threshold. It hangs on the clock
leaf and the scan enable net of the nearest flop on the same clock root,
and it goes into the scan chain of the nearest chained flop with room,
ahead of that flop. With every start cell locked, the detailed placer puts
the new cells in free sites, and repairs may size and buffer only new cells
and the start nets that new cells load. The stage fails if a start cell has
moved or changed size. The nets whose pins changed lose their wires and are
routed again incrementally, then fill and the supply connection follow.

The ECO's sign-off configuration includes the top's limits unchanged and
adds a frozen table against the routed start. It keeps ports, pins, pin
order, outline, placement and the clock tree, except the new flops (new
sinks of the tree) and the removed gates. ``scripts/eco_except.py`` writes
the list of removed gates into the configuration and compares it with the
stage's list at every sign-off. The goals on the ECO's own figures follow
from the patch before layout, with a tenth more cells for repair buffers
and half as many nets again for the neighbours that the router moves.
``make eco-lef-pins`` compares the new abstract's pins with the start's, and
``make eco-layers`` lists the nets whose wiring changed and their layers.
Release 1.2's patch had 313 cells, added 330 with repair, removed 157, moved
none and rerouted 861 nets (runs/18_functional_eco.rst).


Metal-only ECO
--------------

Release 2.1 changed ``STALL_INPUT`` (interface, section Input stall count)
on release 2.0's routed top in the metal alone, so the chip kept release
2.0's base masks. From release 3.0 the transit register and the count's
enable are in the RTL, and the bench, model and checks below are the
project's own. Release 2.1's patch (``eco/stall_input.patch``), change
script (``eco/stall_input.tcl``) and configuration
(``signoff/gce_top_stall_input.toml``) stay at its commit, b044029, where
``make signoff`` builds and signs off the ECO. This section describes the
change as it was made there.

The patch carried the RTL, bench and check change, and the copy's synthesis
was the reference of the equivalence check. The layout change is not
computed from the netlists. It is a short script in ``eco/`` that the stage
``flow/metal_eco.tcl`` sources with ``ECO_MODE = metal`` (the default; the
functional stage stays as ``ECO_MODE = functional``). A new metal-only
change names its script in ``ECO_CHANGE`` and its spares in
``gce_top_SPARES_TAKEN``. The stage reads the
routed top with its fill, runs the change, and then checks that every cell
of the start stands where it stood with the same master and orientation, fill
and taps included, that no cell was added, and that the spares taken are
exactly ``gce_top_SPARES_TAKEN``. Only the nets that gained or lost a pin lose
their wires, and the router lays them again incrementally on M2 to M7, with
pin access on M1. M8, M9 and the grid are not touched, and no repair runs.

The change finds its logic by query, from register and port names that the
RTL gives:

* the missing-brick register ``u_sequencer.missing_brick`` and its repeater
  tree, and among the loads of its true polarity the pins whose fan-out ends
  at ``STALL_INPUT``'s register alone (four pins of two gates in release
  2.0; a pin that reaches that register and another one stops the stage);
* the input FIFO's take strobe, the ``AND2`` of the ``s_axis_tvalid`` and
  ``s_axis_tready`` nets;
* ``s_axis_tlast`` past its hold buffers, and a branch of the core reset
  tree from ``u_control.u_core_reset.u_bypass``, each the branch nearest the
  new flop.

The spare flop has only ``QN``, so it holds the transit flag and the gates
work on its inverse. With ``t`` the flag, ``take`` the strobe and ``rst`` the
core reset (active low):

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - spare
     - inputs
     - output
   * - ``inv``
     - ``take``
     - ``!take``
   * - ``ao22``
     - ``take``, ``tlast``, ``!take``, ``!t``
     - ``!t' = take & tlast | !take & !t``, the next value's inverse
   * - ``inv``
     - ``rst``
     - ``!rst``
   * - ``nor2``
     - ``!t'``, ``!rst``
     - ``D = t' & rst``
   * - ``flop``
     - ``D``
     - ``QN = !t``
   * - ``nor2``
     - ``!missing_brick``, ``!t``
     - ``missing_brick & t``, the count's enable on the four pins

Each spare is the nearest free one of its kind. The flop is taken nearest
the ready register of the input FIFO, the gates beside the flop, and the
enable's ``nor2`` nearest the counter's gates. In release 2.0's top that is
``spare_flop_45`` with ``spare_inv_90``, ``spare_inv_91``, ``spare_ao22_45``
and ``spare_nor2_45`` of the same cluster, 16.4 um from the ready register,
and ``spare_nor2_5``, 11.5 um from the counter's gates. The flop keeps its
clock leaf. It joins the nearest chain with room ahead of its nearest chained
flop, on that flop's scan enable, and adds one inversion to that chain.

The ECO's configuration included the top's limits. Its frozen table kept the base layers (every cell and fill in
place), ports, pins, pin order, outline and the clock tree, and holds the
layers V7, M8, V8 and M9, so the change may move wires on M1 to M7 and vias
V1 to V6 alone. Its goals allow no cell added, removed, resized or moved. The
estimate of rerouted nets was set before the first layout run from the
change's netlist: 15 nets gain or lose a pin (the six new ones, the take
strobe, ``tlast``, the reset branch, the missing-brick source and its
inverse, the scan link and scan enable that the flop joins, and the two
clusters' tie nets), and the router may move up to two neighbours of each,
so at most 45. ``make eco-masks`` compares the ECO's GDS with the start's
cell by cell and layer by layer, where a via cell placed anew counts as
its layers, and lists the masks to renew. It fails if a cell or a placement
of a cell other than a via differs, or if a layer other than M1 to M7 and
V1 to V6 does.

The testbench keeps a model of the count that it drives from the
ports alone. It follows the transit from the handshakes and ``tlast``
exactly. The missing-brick source is internal, so the model classes each
cycle of a transit as counted (no brick in flight, which the ports show once
every finished brick has sent its last plane's first output beat), not
counted (a brick has sent its first output beat and its last input beat was
taken at most 5,400 cycles before, well inside its 5,832 cycles of compute),
or unknown, and keeps the count between two bounds. A read is exact where the bounds meet and no transit is
open during the read, and every run that reads the register makes at least
one such read. A twelfth run, ``stall_input``, sends each brick to an idle
engine and checks the directed cases: 0 after reset however long the wait,
a brick with ``s_axis_tvalid`` held low in mid-brick (the count is the edge
of ``tlast`` less the edge of the first beat), no count after a job's last
brick, a core reset after beat 300 with the first brick after it, an
AXI4-Lite reset alone between bricks, in mid-brick and while a brick waits,
and ``tlast`` on beat 300. The random-stall run probes the source, counts
the cycles of the rule itself, and requires ``STALL_INPUT`` to equal that
count in every seed, at a read before one brick's first beat and at the end.
``make check-input-stall-mutants`` runs 13 mutants of the transit register
and the enable against the bench, and against the random-stall run where
the ports cannot show one.


Changes after the design review
-------------------------------

The first round of the design review, on the plan, found faults whose fixes
are built into the sections above. The second round, on this specification,
brought these changes:

* ``axil_phase`` was added, a ``clk`` register with a 400 ps output budget
  that marks the ``clk`` cycles ending on a ``clk_axil`` edge. The fabric
  aligns to it, and ``s_axil_phase`` is kept for checking the alignment in the
  AXI4-Lite domain.
* The divider and the AXI4-Lite domain are reset by ``s_axil_aresetn`` alone.
  During ``rst_n`` the AXI4-Lite port stays up with its ready outputs low, and
  a request that it accepted but the core dropped is answered SLVERR.
* ``clk_axil`` keeps running through ``rst_n``, and runs at the ``clk`` rate
  through ``s_axil_aresetn``. The AXI4-Lite request register
  clears asynchronously with the AXI4-Lite reset and when the AXI4-Lite side
  sees the core in reset.
* The tile has a second freeze input, ``feed_hold``, driven by the hold
  register. It gates only the readout, so the drain keeps going while the
  compute waits for a missing brick.
* ``s_axis_tready`` and ``m_axis_tvalid`` are cleared asynchronously by the
  core reset and released synchronously.

The review table is in *Bignay-GCE design review*.
