# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.25 GHz (800 ps) or 1.125 GHz (889 ps) from one layout.
It is a two-level hard macro: eight hardened MAC tiles (`gce_tile`, 8 columns
of 16x16 multipliers with 44-bit accumulators each) around a top (`gce_top`)
with 11 SRAMs, the sequencer, the potential unit, two AXI4-Stream ports and an
AXI4-Lite port.

![Routed top of release 3.1 (commit f6e4ae9), built for 1.25 GHz in release 2.0's outline: eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed_800ps.png)

## Release 3.1

Release 3.1 mends the shift of a brick's last plane. A host that follows the
interface writes `SHIFT` as soon as `STATUS[0]` reads 0 after a brick; in
release 3.0 that write reached the potentials of the brick's last plane that
the drain had not yet read out, 12 of its 16 beats in the bench's case. Each
plane's potentials now take the shift in effect at the `clk` edge at which
the plane's results load (doc/interface.rst, section Where requests meet),
and nothing else at the ports or registers changed. Release
3.1 is commit f6e4ae9. From a clean clone beside the locked limits, with an
empty home folder, in one run at that commit (runs/33_release.rst), `make
signoff` built both levels, gave **SIGNOFF PASS** for `gce_tile`,
`gce_top`, `gce_tile_1250` and `gce_top_1250`, passed every own check and
the hand-off, and exited 0 in 70 minutes; `signoff run --release` then
passed on all four configurations. Nothing was mended during the run.

What changed from release 3.0, and why (runs/32_shift_mend.rst):

- **RTL.** The drain takes its level's shift at each plane's start, with the
  plane's level, into a register that the potential unit reads in place of
  the live `SHIFT` field: four flops more at the top. The bench's registers
  run writes `SHIFT` as soon as `STATUS[0]` reads 0 and compares every
  potential of that brick; it failed on release 3.0's RTL (beat 116 of the
  last plane) and passes now.
- **A new layout of the top, no ECO.** The top was laid out again from its
  RTL at both grades; no ECO or metal change was made, so no patch or change
  script belongs to this release. The tile's RTL, constraints and scripts
  are release 3.0's, and its routed DEF and netlist equal release 3.0's.
- **The top's clock tree.** The new placement broke the skew limit
  (189.1 ps against 100) and a clock edge (288.6 ps): a clock gate's
  double-spaced net was routed round the spine's south band, and seven
  bank read gates hung on one tap. Each clock gate now stands at the centre
  of its registers and hangs on the tap nearest them, and the leaf trees take
  the default wire rule: skew 81.8 ps, and global route's overflow over the
  adjusted capacity fell from 697 tracks (release 3.0) to 272.
- **Hand-off constraints at SS and FF.** A first release run at 18a0ace
  passed the four sign-offs and every own check, and failed the hand-off:
  its SDC files, resolved at SS, read the top's hold at FF 7.3 ps (func) and
  10.2 ps (shift) under sign-off's 12.1 ps, since the register that the port
  budgets count from lands 10.6 ps ahead of the mean at FF. Sign-off picks
  that register again at each corner, so the hand-off now holds a file for
  each corner, the FF ones with `_ff` after the grade (runs/33).
- **Documents.** The interface states the edges and cases that its register,
  reset, request and saturation tables left out, and the integration notes
  give the scan chains of this layout (lengths and polarities, top chains 72
  to 79 inverting) and the flops on no chain.

Release 3.1 renews every layer of the top; the tile is release 3.0's, with
the same routed DEF and netlist. Release 3.0 is built at its own commit, c4cc52d.

## Release 3.0

Release 3.0 adds a faster part. The chip runs its engines at 1.25 GHz, and
the 1.125 GHz part stays in production, so each level has one layout that
signs off at both clocks, and the chip places the same engine, with the same
abstract, in either part (doc/plan.rst, section Speed grades;
doc/integration.rst, section Speed grades). Release 3.0 is commit c4cc52d.
From a clean clone beside the locked limits, with an empty home folder, in
one run at that commit (runs/31_release.rst), `make signoff` built both
levels, gave **SIGNOFF PASS** for `gce_tile`, `gce_top`, `gce_tile_1250` and
`gce_top_1250`, passed every own check and the hand-off, and exited 0 in 103
minutes; `signoff run --release` then passed on all four configurations.
Nothing was mended during the run. The layouts are those of the working
build of runs/30 (ad7e86a): the final DEFs and netlists byte for byte, and
every layer of the GDS.

What changed from release 2.1, and why:

- **Release 2.1's function in the RTL.** `STALL_INPUT`'s transit rule,
  a metal-only ECO in release 2.1, is part of the RTL, the model (with the
  interface's worked example as a test), the bench, which is release 2.1's
  patched bench, and the checks; `make check-input-stall-mutants` runs on
  the RTL and catches all 13 mutants, 12 with the bench and 1 with the
  random-stall run. The patch, change script and configuration of release
  2.1 have left the head, and the ECO stages keep their make variables.
- **Synthesis and layout for 800 ps.** Release 2.1's layouts missed 800 ps
  by 61.6 ps in the tile and 40.5 ps at the top, in adders that synthesis
  had built as ripple chains for 889 ps (runs/28). Synthesized for 800 ps
  (`CORE_PERIOD` in the Makefile), the same RTL closes both levels, so no
  pipeline stage, register or cycle changed (runs/29, review rows 35 to 44).
- **Outlines.** The tile's core is sized for its cells after repair at
  800 ps, 60.48 x 50.76 um against 59.18 x 49.68. The top keeps release
  2.0's 324 x 162 um die, pins and pin order; the tiles stand at one pitch
  from the east edge, the spine bands and the west area take what they leave,
  and the south pins keep release 2.0's pitch.
- **Repairs.** The last repair keeps a fifth of the slew limit in hand, and
  repairs the scan enable tree with `scan_en` free, after the sign-off found
  slews that the flow's extraction and case analysis had hidden (runs/29,
  runs/30). The top's M7 straps over each tile follow the tile's width.
- **Sign-off at both grades.** `gce_tile` and `gce_top` time the layouts at
  889 ps, `gce_tile_1250` and `gce_top_1250` at 800 ps with the workload run
  at 800 ps; the functional SDC takes the period from `CORE_PERIOD`. The own
  checks run at 1.25 GHz, with flat timing at both grades, and the hand-off
  holds each mode's SDC at each grade and the verdicts of all four
  configurations. `make signoff` runs the four, the own checks and the
  hand-off. CI adds the 1.25 GHz configurations' lock, design and bench
  checks and early runs.

Release 3.0 is a new base revision: every layer is new, and release 2.1's
masks do not apply to it. Release 2.1 is built at its own commit, b044029.

## Release 2.1

Release 2.1 is commit b044029. It changes one register, `STALL_INPUT`,
which now counts a cycle of the missing-brick source only while a brick is
in transit at the input port, from the edge after the port takes its first
beat to the edge at which it takes the beat with `tlast`. An idle engine no
longer adds to it, so the host can read it at any time between bricks
(doc/interface.rst, section Input stall count). Everything else at the ports
and registers is release 2.0's.

The change is a metal-only ECO on release 2.0's routed top, so the chip keeps
release 2.0's base masks (doc/plan.rst, section Metal-only ECO;
doc/integration.rst, section Release 2.1). Release 2.0's RTL and scripts
are unchanged, and `make` still rebuilds its database. At b044029 the RTL,
bench and check changes are the patch `eco/stall_input.patch`, which make
applies to a copy, and the layout change is `eco/stall_input.tcl`, run by the
stage `flow/metal_eco.tcl` on the routed top. After release 2.1 the change is
part of the RTL, model, bench and checks, and the patch, change script and
ECO configuration have left the head; `make signoff` at b044029 builds
release 2.1. No cell was added, removed, resized
or moved, and the tiles are release 2.0's. Six spares of the top were taken,
all in the west interface area:

| spare | kind | what it does |
|---|---|---|
| `spare_flop_45` | `SDFHx1` | the transit flag; joins the top's chain on `scan_in[87]`, which grows to 239 flops and inverts once more |
| `spare_inv_91` | `INVx1` | inverse of the input FIFO's take strobe |
| `spare_ao22_45` | `AO22x1` | next value of the flag, inverted |
| `spare_inv_90` | `INVx1` | inverse of the core reset |
| `spare_nor2_45` | `NOR2x1` | the flag's D, cleared by the core reset |
| `spare_nor2_5` | `NOR2x1` | the count's enable, the missing-brick source and the flag |

The router laid the 15 nets that gained or lost a pin on M1 to M7 and moved
no other net (estimate before the first run: 45). The masks to renew are M1
to M7 and V1 to V6; V7, M8, V8, M9 and the grid are unchanged, and so are the
top's abstract, byte for byte, and its pins, pin order and outline.

From a clean clone beside the locked limits, with an empty home folder
(runs/27_release.rst), the tile and the ECO's configuration give **SIGNOFF
PASS** with `signoff run --release` (28 and 31 checks), the own checks of
both levels and of the ECO's copy pass, and `make eco-handoff` passes. The
hand-off adds `spares_taken.txt` and `masks.txt`. `make signoff` did not run
at the release commit in one piece: its recipe had lost the ECO step, and
`make eco-signoff` did not synthesize the patched copy, so both were mended
during the run (3c28763, b044029) and the ECO and its sign-off ran as steps
of their own on the same layouts. A second `make signoff` in the same clone at d304722,
after the release steps, ran both levels' sign-off, the own checks, and the
ECO with its sign-off and own checks in one run and passed (106 minutes). The commits after b044029 change documents,
and one takes an unused procedure out of the ECO stage; the stage run again
from it gives a database byte-identical to the release's.

![The top's 50 spare clusters in the spine and the west interface area; the two clusters that release 2.1 took from are the larger marks at the west end (make eco-spares)](doc/images/gce_top_spares_release_2_1.png)

What each check saw of the spares, the first top spares and gate spares
taken in any test: the spare report found all 400 in place and the six
taken ones in use; the floorplan check accepted the taken flop on its chain
with its scan enable from `scan_en`; the scan shift check passed the chain
on `scan_in[87]` with its new inversion; the sign-off's frozen check found
the clock tree's cells, places and sinks unchanged, the spare flop having
been a sink from the start; equivalence with the patched RTL's synthesis
matched the spare flop to the RTL's transit register.

## Release 2.0, the base

Release 2.0 is commit 787c282, the base revision whose layers release 2.1
keeps. Its release run from a clean clone (runs/25_release.rst) gave
**SIGNOFF PASS** at both levels with `signoff run --release`, and every own
check, `make handoff` and the top's IR drop at all 48 bump-grid offsets
scanned passed. The run's `make signoff` at 5f2b31e failed on the top's
routed wire length against a figure recorded from an older build, and
787c282 recorded the new figure. Rebuilt at the head, both levels' final DEFs
and netlists are byte-identical to release 2.0's. The top keeps release
1.2's outline, ports, pins and pin order, which `make check-lef-pins`
compares against release 1.2's abstract in `tests/fixtures/`.

What changed from release 1.2:

- **Saturation report in the RTL.** `ERROR[1]` and `SATURATED` at 0x01C, an
  ECO patch in release 1.2, are part of the RTL, model, cases, bench and
  checks. The patch and the ECO's configuration have left the head; the ECO
  stage stays, with the patch, the start database and the configuration as
  make variables (doc/plan.rst, section Functional ECO).
- **Spare cells.** Clusters of a `NAND2x1`, `NOR2x1`, `XOR2x1`, `AO22x1`,
  two `INVx1`, a `BUFx2` and an `SDFHx1` scan flop on the clock tree, all
  LVT, behind a `TIELOx1`:

  | level | clusters | pitch | spares (tie cells) | share of the level's own cells |
  |---|---|---|---|---|
  | `gce_tile`, each of 8 | 20 | 12 um | 160 (20) | 1.60% |
  | `gce_top`: spine 30, west interface area 20 | 50 | 22 um | 400 (50) | 1.44% |

  A tile thus has 20 each of `NAND2x1`, `NOR2x1`, `XOR2x1`, `AO22x1`,
  `BUFx2` and `SDFHx1` and 40 `INVx1`; the top has 50 of each and 100
  `INVx1`.
  `make spares` lists them by kind and place and draws them (doc/plan.rst,
  section Spare cells; doc/integration.rst, section Spare cells, for
  metal-only fixes).
- **Full scan.** The eight handshake flops with an asynchronous clear have a
  scan mux and a clear held off by `scan_en`, and are on the chains. Only the
  reset synchronizers' six flops and the two of the core-ready synchronizer
  stay off, each with its reason. The top's 18 chains hold 238 or 239 flops.
  An own capture-mode check times `scan_en` and the reset ports as inputs,
  and the top's ECO stage repairs hold on those paths (review row 33).
- **Tile views from the sign-off's extraction.** The tile's Liberty views are
  written from the sign-off command's own parasitics of the routed tile, one
  corner a session and without a driving cell, and the top's flow, sign-off,
  flat timing and hand-off read them.
- **Power grid over the tiles.** The top's M7 straps over each tile stand at
  the tile's supply-pin pitch of 5.4 um with a pair on its centre line, so
  the drop along the tile's thin M6 pins no longer sets the top's worst IR.
  The engine takes the chip's bump grid at any offset (doc/integration.rst,
  section Bump grid).
- **Hold repair with delay cells.** Hold repair alone may use the kit's
  `HB2xp67` to `HB4xp67` delay cells, which brought the tile's hold cells
  from 537 to 443 and its routed utilization back inside the targets band
  (doc/plan.rst, section Hold repair; runs/24).
- **Own checks.** Flat timing's annotation check also counts nets that end on
  a port. The two survivors of the report's mutant check that were argued
  are proved equivalent.

![The top's 50 spare clusters (marked) in the spine and the west interface area (make spares, release 2.0)](doc/images/gce_top_spares.png)

## Targets

Release 3.1's figures are from its release run at f6e4ae9
(runs/33_release.rst): the four sign-off runs and the own checks, which run
at 1.25 GHz with flat timing at both grades. The scan over the bump grid ran
on the working build at 18a0ace, whose final DEFs and netlists equal the
release run's. A figure that does not depend on the period of one layout
(section Speed grades of the specification) stands for both grades. Release
3.0's figures are from its release run of c4cc52d (runs/31_release.rst),
at 1.25 GHz unless marked. Figures marked *estimate* rest on the memories'
typical-only timing model or their typical power.

| target | limit | release 3.1 at 1.25 GHz | release 3.1 at 1.125 GHz | release 3.0 at 1.25 GHz | run |
|---|---|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | the same cycles | 5,832 cycles | bench workload, both levels |
| power of the top on the workload run (typical) | 131 mW / 118 mW | 116.85 mW (*estimate*) | 108.61 mW (*estimate*) | 116.38 mW; 108.19 mW at 1.125 GHz | sign-off |
| setup at SS with OCV, tile / top | 0 | +19.0 ps / +21.4 ps | +108.0 ps / +110.4 ps | +19.0 ps / +26.6 ps | sign-off |
| hold, worst corner (FF), tile / top | 0 | +11.2 ps / +12.1 ps | the same | +11.2 ps / +12.3 ps | sign-off |
| flat setup (SS) / hold (FF), every feed pin into the tiles | 0 | +139.4 ps (tile 6) / +37.2 ps | +228.4 ps / +37.2 ps | +145.7 ps (tile 7) / +44.0 ps | own checks |
| flat setup (SS) / hold (FF), worst path to every endpoint of the engine | 0 | +13.6 ps / +11.2 ps | +102.6 ps / +11.2 ps | +18.4 ps / +11.2 ps | own checks |
| clock insertion, `clk`, flat, every flop and memory | at most 595 ps | 440.5 ps (SS), 273.7 ps (FF) | the same | 429.1 ps (SS), 265.9 ps (FF) | own checks |
| clock insertion, `clk_axil` | at most 714 ps | 408.6 ps (SS), 247.8 ps (FF) | the same | 398.8 ps (SS), 238.8 ps (FF) | own checks |
| skew over every flop and memory of the engine | at most 100 ps | 81.8 ps (SS), 56.2 ps over the flops alone | the same | 80.8 ps (SS), 44.2 ps | own checks |
| clock-path edge, tile / top | 60 ps / 100 ps | at most 40.2 ps in the tile and 85.9 ps at the top (SS), every clock pin within its limit | the same | 40.2 ps / 87.5 ps | own checks |
| SLVT share | at most 25% | 11.5% of 116,252 cells (tile 12.3%, top 9.3%) | the same | 11.4% of 114,786 cells | own checks |
| freeze latency, forced stalls / random stalls of both sources | at most 3 cycles | 3 / 3 cycles | the same cycles | 3 / 3 cycles | own checks |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | the same cycles | the same | own checks |
| `SATURATED` and `STALL_INPUT` in the random-stall run | equal to the model | each equal in every seed; `STALL_INPUT` 10,737, 6,592, 12,783 and 7,279 at the end, and one read before a brick's first beat | the same cycles | the same | own checks |
| capture-mode timing from `scan_en` and the resets | 0 | setup and recovery +2,092.9 ps (SS); hold and removal +7.7 ps (FF) | the same (5.0 ns) | +2,210.7 ps / +14.9 ps | own checks |
| static IR drop, tile / top, at the rule's bump offset | 0.5% / 2.5% | 0.33% / 1.96% (*estimate*) | 0.29% / 1.86% (*estimate*) | 0.33% / 1.96% | sign-off, bumps at (0, 37.5) um |
| static IR drop of the top at every bump-grid offset | 2.5% | 48 of 48 offsets within the share, worst 2.38% at (62.5, 0) um (*estimate*) | bounded by the 1.25 GHz scan | worst 2.37% at (62.5, 0) um | `make ir-offsets-fine`, on the working build |
| tile / top die area | at most 3,100 / 54,500 um2 | 3,070 / 52,488 um2 | the same | the same | sign-off |
| top pins, pin order and outline | release 2.0's | the size and all 560 pins (676 shapes) in order equal to release 1.2's abstract, which release 2.0 kept | the same | the same | `make check-lef-pins` |
| tile utilization after routing | about 58% (own band 54 to 62%) | 60.8% | the same | 60.8% | own checks |
| channels between tiles | at most 10 um | 5.616 um | the same | 5.616 um | own checks |
| DRC, router violations | none | 0, 0 | the same | 0, 0 | sign-off |
| scan chains | at most 256 flops | 18 top chains, 8 of 239 flops and 10 of 238, 72 tile chains of 213 or 214; SCAN SHIFT PASS through all 90 | the same | 18 top chains of 238 or 239 | own checks |
| mutants caught, drawn / control | sign-off's limits | tile 90% / 80%, top 93.3% / 95% | the same | the same | sign-off |
| mutants of the input stall count | every one caught | 13 of 13 on the RTL (12 by the bench, 1 by the random-stall run) | the same | 13 of 13 | `make check-input-stall-mutants` |
| tile cells | about 22,000 | 9,470 synthesized, 10,881 placed | the same | the same | sign-off, own checks |
| engine cells | about 192,000 | 116,252 placed | the same | 114,786 | own checks |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed in release 3.1 (f6e4ae9), in its release run from a clean clone
(runs/33_release.rst): the shift of a brick's last plane, with the bench's
new check in the registers run; `make signoff` in one run, with SIGNOFF PASS
for `gce_tile`, `gce_top`, `gce_tile_1250` and `gce_top_1250`, and `signoff
run --release` on all four; the own checks at 1.25 GHz with flat timing at
both grades, the clock report and clock edges of the top's new tree
included; HANDOFF PASS, with each grade's SDC files at SS and FF checked
against their sign-off figures (16 within 1 ps); power at both grades within
the limits; the top's IR drop at 1.25 GHz power within its share at all 48
bump-grid offsets, on the working build; the interface's edges and cases and
the scan chain table of this layout; CI from a clean clone with an empty
home folder: 9.4 minutes at f6e4ae9.

Closed in release 3.0 (c4cc52d) and standing: one layout of each level
signed off at both grades, release 2.1's `STALL_INPUT` rule in the RTL, the
model, the bench and the checks, and the review of the speed grade (rows 35
to 44).

Open:

- The top's worst drop over the bump grid at 1.25 GHz, 2.38% at (62.5, 0) um,
  leaves 0.12 points of its 2.5% share; the grid was not strengthened. The
  scan ran on the working build, whose DEFs and netlists equal the release
  run's, and not in the release clone.
- The tiles' clock arrivals come in two sets: columns 0 and 1 land up to
  48 ps after columns 2 and 3 at SS. The west half of the H-tree, which also
  carries three memory hang buffers, arrives 15 ps after the east half, and
  tap 1 drives five bank read gates and two coefficient gates beside its
  tiles. The skew window holds it (81.8 ps of 100); the H-tree was not
  balanced further (runs/32).
- Capture-mode hold from `scan_en` fell to +7.7 ps at FF (release 3.0:
  +14.9 ps), at the scan enable of a `STALL_OUTPUT` count flop; it passes,
  and no margin was added.
- The SRAM read into the bank read register has the top's least margin of
  its own paths, an estimate on the memories' typical view, and no check
  holds the memories' clock lead to a minimum (review row 40).
- The last repair keeps 20% of the slew limit in hand as a judgement; the
  flow's own slew on the pin that set it was not recorded (review row 41).
- The worst paths by class at 800 ps (runs/30) were read on the layout before
  the scan enable repair, which added 33 buffers and resized 52 cells at the
  top; sign-off and the own checks ran on the repaired layout. `make
  class-timing` was not run on release 3.1's layout.
- The tile's outline holds 180 rows only up to 8 um2 more of synthesized
  cells; past that the floorplan stops rather than break the die area goal
  (review row 36).
- A spare flop taken for a `clk_axil` register would need a multicycle
  exception with its reason on its port paths (review row 43).
- The change's mutant that starts the transit one cycle late survives the
  sign-off bench and is caught by the random-stall run alone, which stays in
  `make ci` and in `make check-input-stall-mutants`.
- The sign-off bench sees `STALL_INPUT` through the ports alone, so its reads
  are exact where the ports fix the value and held within bounds where a
  transit overlaps a brick's compute; the random-stall run checks every read
  exactly.
- `scan_en`'s buffer tree is repaired for slew but not balanced. In release
  2.0 it took about 3.2 ns at SS to the far tiles, which the interface's
  two-cycle rule for `scan_en` covers (review row 32); the capture-mode check
  times it, and its delay was not read again.
- The tile's mutant proofs start from a state of all zeros, with the reset
  low from the first frame; `make mutant-proofs` was not run again at the
  head, whose tile RTL is unchanged since.
- Unused spare flops are not tested by scan.

From earlier releases, still standing:

- Part of the saving in the bank read registers and rotator (2.8 mW) comes
  from the memory model, which inverts its output at edges without an access
  on purpose; behind a gate it sees no such edge (runs/13).
- With the gates, the memory models no longer test the kernel and potential
  memories' hold registers in the sign-off bench; the random-stall run does
  (runs/17).
- No stall from the design's own sources starts at a plane's last product,
  so the random-stall run does not measure the result registers; the
  forced-stall probe does.
- Mutant survivors of the sign-off's draw are each named in the
  specification's verification section and proved by `make mutant-proofs`
  (runs/11), tile 22's result registers to 120 cycles only.
- The bench pins the edge at which `SATURATED` changes only within a read
  window of about 6 to 10 edges; the edge itself is asserted through
  `ERROR[1]`.
- The sign-off's electrical check holds clock pins to the cells' 320 ps; the
  own clock-slew check judges the constraints' limits.
- The kit has no GDS for its two memories and no LVS deck. Sign-off traces
  the metal to the cells' and memories' pins.
- The hand-off's SDC files are resolved at SS and at FF, each with its
  corner's reference register; TT timing, which no limit bounds, takes the SS
  files and can read a few ps off the sign-off figure.
- Flat timing reads the tile instances with the sign-off's extraction and the
  top's own nets with the flow's, which has no via resistance.
- The 16 um bump pad is assumed, since the specification gives no pad size.
  The scan ran at 12.5 um steps and at 16 finer points around the worst;
  offsets between the points were not run.

tb/pending holds its header alone: no check of the bench misses.

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 3.1 | f6e4ae9 | release 3.0 with the shift of a brick's last plane mended in the RTL and the top laid out again (the tile is release 3.0's); SIGNOFF PASS for `gce_tile`, `gce_top`, `gce_tile_1250` and `gce_top_1250` with `--release`, HANDOFF PASS | runs/33_release.rst |
| 3.0 | c4cc52d | one layout of each level for 1.25 GHz and 1.125 GHz, release 2.1's function in the RTL; SIGNOFF PASS for `gce_tile`, `gce_top`, `gce_tile_1250` and `gce_top_1250` with `--release`, HANDOFF PASS | runs/31_release.rst |
| 2.1 | b044029 | release 2.0's layouts with `STALL_INPUT`'s transit rule as a metal-only ECO on the routed top; SIGNOFF PASS for `gce_tile` and `gce_top_stall_input` with `--release`, HANDOFF PASS | runs/27_release.rst |
| 2.0 | 787c282 | the base layers of release 2.1: the saturation report in the RTL, spare cells at both levels, full scan, the tile's views from the sign-off's extraction, the grid over the tiles | runs/25_release.rst |
| 1.2 | 02459ff | release 1.1's layouts with the saturation report as a functional ECO on the routed top; SIGNOFF PASS for `gce_tile`, `gce_top` and `gce_top_eco` with `--release`, HANDOFF PASS | runs/19_release.rst |
| 1.1 | 7427ea7 | a fifth less energy than 1.0 (106.0 mW against 133.6 mW), memory clock gates, the skew window over every memory | runs/16_release.rst |
| 1.0 | e4a5294 | the first signed-off engine, against the limits of its day | runs/10_release.rst |

Each release is built by `make signoff` at its commit from a clean clone;
at 02459ff that builds release 1.1's levels and then the ECO, and `make
eco-handoff` writes release 1.2's hand-off. Release 2.0 (787c282) is built
the same way, with `make handoff`, and release 2.1 as release 1.2, with
`make eco-handoff`. At c4cc52d and at f6e4ae9, `make signoff` builds release 3.0 and release 3.1
and runs their four sign-offs, own checks and hand-off.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make signoff            every level to GDS, the sign-off of the four configurations, the own checks and the hand-off
    make own-checks         the project's own checks on the routed levels, at 1.25 GHz with flat timing at both grades
    make class-timing       the flat engine's worst paths by class at SS and FF (a report, in build/class_timing)
    make spares             each level's spare cells by kind and place, and their pictures
    make handoff            the hand-off folder, build/handoff
    make ir-offsets-fine    the top's IR drop at 1.25 GHz power over the bump grid's period at 12.5 um steps and finer around the worst
    make check-saturated-limit  SATURATED counted past its limit (about 13 minutes)
    make tile-views-compare the tile's views from the flow's extraction against the sign-off set
    make eco-signoff        an ECO on the routed top (ECO_PATCH, ECO_CONFIG, and ECO_CHANGE for a metal-only one), its sign-off, masks, spares and own checks
    make eco-handoff        the ECO's hand-off folder, build/eco/levels/handoff
    make eco-masks          the GDS layers of the ECO's top that differ from the start's
    make eco-spares         the top's spares on the ECO's layout, taken and free, with their picture
    make ci                 the test command that CI runs

The hand-off folder holds each level's GDS, LEF, Liberty at SS, FF and TT,
netlist and the sign-off run's SPEF once, the SDC of each mode at each speed
grade with every value resolved at SS and at FF, and the reports: the clean-session timing
of those files against each configuration's sign-off figures, the abstracts
checked against the layouts, the flat timing into each tile at both grades,
the random-stall summary, and the verdicts of the four configurations with
the commit. doc/integration.rst tells the chip team how to place the engine,
how each speed grade is used, and how a metal-only fix uses the spares;
release 2.1's hand-off at b044029 (`make eco-handoff` there) also holds the
list of taken spares and of masks to renew.

The test command, `make ci`, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the random-stall run, the
tile's flow through scan stitching after global placement with its floorplan
and scan check, the equivalence check of that netlist with the RTL, and
`signoff run --early` on both levels, the top on its synthesized netlist with
the tile's views from the sign-off's extraction, and the same function
checks (without coverage and mutants) and early runs on the 1.25 GHz
configurations. From a clean clone with an empty home folder it took
9.4 minutes at f6e4ae9, release 3.1's commit.

The sign-off tool `signoff` (version 1.6d) is a required tool of the project.
The synthesis, layout, simulation and equivalence tools, their versions and
which runs each step are named in [tools/README.rst](tools/README.rst). The
ASAP7 kit and OpenROAD-flow-scripts' platform files are read where they are
installed (`$FLOW_HOME/platforms/asap7`); nothing of the kit is copied here.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds simulation models of the two SRAM macros |
| tb/ | the top-level testbench and the project's own benches |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | cases written by model/make_cases.py |
| tests/fixtures/ | release 1.2's top abstract, the reference of the pin check |
| constraints/ | SDC by level and mode |
| flow/ | one script per layout stage |
| scripts/ | the project's own checks, the hand-off rules and generators |
| signoff/ | sign-off configurations, limits and the bump sources |
| tools/ | the tool layer: make include, synthesis and equivalence scripts, tool notes |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |
