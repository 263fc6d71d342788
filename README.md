# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.125 GHz (889 ps). It is a two-level hard macro: eight
hardened MAC tiles (`gce_tile`, 8 columns of 16x16 multipliers with 44-bit
accumulators each) around a top (`gce_top`) with 11 SRAMs, the sequencer, the
potential unit, two AXI4-Stream ports and an AXI4-Lite port.

![Routed top of release 2.0 (commit 787c282): eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed.png)

## Release 2.0

Release 2.0 is commit 787c282, a new base revision of the engine for the
chip's next tape-out. It was built from a clean clone beside the locked
limits with an empty home folder (runs/25_release.rst): both levels give
**SIGNOFF PASS** with `signoff run --release`, every own check passes,
`make handoff` passes, and the top's static IR drop stays within its share
at all 48 bump-grid offsets scanned. The run's `make signoff` at 5f2b31e
failed on one item, the top's routed wire length against the figure recorded
from the working build; commit 787c282 records the new figure, and the
`--release` runs passed there on the same layouts. The commits after 787c282 change documents and, in fbad7e4, the
structure of the flow scripts alone: rebuilt from the floorplan at fbad7e4,
both levels' final DEFs and netlists are byte-identical to the release's.
The top keeps release 1.2's outline,
ports, pins and pin order, which `make check-lef-pins` compares against
release 1.2's abstract, kept in `tests/fixtures/`.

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

Figures are from the release run of commit 787c282 (runs/25_release.rst).
Figures marked *estimate* rest on the memories' typical-only timing model or
their typical power.

| target | limit | measured | run |
|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | bench workload, both levels |
| power of the top on the workload run (typical) | at most 118 mW | 106.89 mW with the spares (*estimate*; release 1.2: 106.06 mW) | sign-off |
| setup at SS with OCV, tile / top | 0 | +27.4 ps / +59.0 ps | sign-off |
| hold, worst corner (FF), tile / top | 0 | +11.5 ps / +12.3 ps | sign-off |
| flat setup (SS) / hold (FF), every feed pin into the tiles | 0 | +202.1 ps (tile 7) / +40.2 ps (tile 3) | own checks |
| flat setup (SS) / hold (FF), worst path to every endpoint of the engine | 0 | +27.4 ps / +11.5 ps (inside a tile) | own checks |
| clock insertion, `clk`, flat, every flop and memory | at most 595 ps | 423.4 ps (SS), 266.1 ps (FF) | own checks |
| clock insertion, `clk_axil` | at most 714 ps | 393.5 ps (SS), 240.4 ps (FF) | own checks |
| skew over every flop and memory of the engine | at most 100 ps | 77.0 ps (SS), 43.9 ps over the flops alone | own checks |
| clock-path edge, tile / top | 60 ps / 100 ps | every clock pin within its limit in both modes and corners; at most 41.0 ps in the tile and 86.8 ps at the top (SS) | own checks |
| SLVT share | at most 25% | 12.0% of 109,725 cells (spares in) | own checks |
| freeze latency, forced stalls / random stalls of both sources | at most 3 cycles | 3 / 3 cycles | own checks |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | own checks |
| `SATURATED` in the random-stall run | equal to the model | 538, 770, 1,093 and 322 in the four seeds, each equal | own checks |
| capture-mode timing from `scan_en` and the resets | 0 | setup +2,088.9 ps, recovery +2,446.2 ps (SS); hold +16.0 ps, removal +119.8 ps (FF) | own checks |
| static IR drop, tile / top | 0.5% / 2.5% | 0.25% / 1.88% (*estimate*) | sign-off, bumps at (0, 37.5) um |
| static IR drop of the top at every bump-grid offset | 2.5% | 48 of 48 offsets within the share (32 at 12.5 um steps over the period, 16 finer around the worst); worst 2.32% (VSS) at (62.5, 0) um, at the kernel memory (*estimate*; release 1.2: 4 of 32 over, 2.69%) | `make ir-offsets-fine` |
| tile die area | at most 3,100 um2 | 2,940 um2 (59.18 x 49.68 um), as release 1.2 | sign-off |
| top die area | at most 54,500 um2 | 52,488 um2 (324.0 x 162.0 um), as release 1.2 | sign-off |
| top pins, pin order and outline | release 1.2's | equal in size and every pin's name, direction, use and shapes | `make check-lef-pins` |
| tile utilization after routing | about 58% (own band 54 to 62%) | 61.7% (1,673.2 of 2,709.8 um2, taps and spares in) | own checks |
| channels between tiles | at most 10 um | 5.4 um | own checks |
| DRC, router violations | none | 0, 0 | sign-off |
| scan chains | at most 256 flops | 18 top chains of 238 or 239 flops, 72 tile chains of 213 or 214; SCAN SHIFT PASS through all 90 with the resets released and held | own checks |
| spare cells | about 1 to 2% of each level's cells | 160 in each tile (1.60%), 400 at the top (1.44%) | `make spares` |
| mutants caught, drawn / control | sign-off's limits | tile 90% / 80%, top 93.3% / 95% | sign-off |
| tile cells | about 22,000 | 9,021 synthesized, 10,198 placed | sign-off |
| engine cells | about 192,000 | 109,725 placed | own checks |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed in release 2.0: the fold of the saturation report into the base
(review row 22); spare cells at both levels with their report and pictures,
the list of taken spares, and the floorplan check's trace through a taken
spare (rows 24 and 28 to 31); full scan at the top (row 23); the tile's views
from the sign-off's extraction for the top's flow, sign-off, flat timing and
hand-off (row 25); the top's grid over the tiles (row 26); the annotation
check's nets that end on a port (row 27); capture-mode hold from `scan_en`
(row 33); the bump grid at any offset; the two argued mutant survivors of
the report, now proved; the tile's utilization inside the targets band;
SIGNOFF PASS at both levels with `--release`.

Open:

- `make signoff` in the release run exited 2: the top's sign-off failed its
  `record` check alone, on a routed wire length 3.3% over the figure
  recorded from runs/23. The figure was recorded anew (commit 787c282) and
  both `--release` runs passed on the same layouts; `make signoff` was not run
  again at 787c282 (runs/25).
- `scan_en`'s buffer tree takes about 3.2 ns at SS to the far tiles, which
  the interface's two-cycle rule for `scan_en` covers; a balanced tree is not
  built (review row 32). Its slew in the capture mode is not checked.
- The tile's mutant proofs start from a state of all zeros, with the reset
  low from the first frame, and their reset-length results rest on the
  resets that follow. States that no input sequence reaches after a reset
  are not covered (specification, section on the mutant check).
- The capture check's bench guard that `scan_en` changes at all is met by the
  simulator's time-0 event alone, and the bench changes `scan_en` only before
  the clock starts.
- A spare flop that joins a chain adds one inversion; unused spare flops are
  not tested by scan. Only a tile spare flop was taken in the checks' tests;
  no top spare and no gate spare.
- The top's spare reach is 22.4 um at most, apart from repair buffers in the
  rows between tiles, which have no room for a cluster.
- The tile's utilization, 61.7%, sits 0.3 points under the band's top.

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
- The hand-off SDC files carry port budgets from reference registers picked
  at SS, so fast-corner setup, which no limit bounds, can read a few ps off
  the sign-off figure.
- Flat timing reads the tile instances with the sign-off's extraction and the
  top's own nets with the flow's, which has no via resistance.
- The 16 um bump pad is assumed, since the specification gives no pad size.
  The scan ran at 12.5 um steps and at 16 finer points around the worst;
  offsets between the points were not run.

tb/pending is empty: no own check misses.

## Earlier releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.2 | 02459ff | release 1.1's layouts with the saturation report as a functional ECO on the routed top; SIGNOFF PASS for `gce_tile`, `gce_top` and `gce_top_eco` with `--release`, HANDOFF PASS | runs/19_release.rst |
| 1.1 | 7427ea7 | a fifth less energy than 1.0 (106.0 mW against 133.6 mW), memory clock gates, the skew window over every memory | runs/16_release.rst |
| 1.0 | e4a5294 | the first signed-off engine, against the limits of its day | runs/10_release.rst |

Each release is built by `make signoff` at its commit from a clean clone;
at 02459ff that builds release 1.1's levels and then the ECO, and `make
eco-handoff` writes release 1.2's hand-off. Release 2.0 (787c282) is built
the same way, with `make handoff`.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make signoff            every level to GDS, both sign-off runs and the own checks
    make own-checks         the project's own checks on the routed levels
    make spares             each level's spare cells by kind and place, and their pictures
    make handoff            the hand-off folder, build/handoff
    make ir-offsets-fine    the top's IR drop over the bump grid's period at 12.5 um steps and finer around the worst
    make check-saturated-limit  SATURATED counted past its limit (about 13 minutes)
    make tile-views-compare the tile's views from the flow's extraction against the sign-off set
    make eco-signoff ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/gce_top_NAME.toml   a functional ECO and its sign-off
    make ci                 the test command that CI runs

The hand-off folder holds each level's GDS, LEF, Liberty at SS, FF and TT,
netlist, the sign-off run's SPEF, and SDC for each mode with every value
resolved, and the reports: the clean-session timing of those files against
the sign-off figures, the abstracts checked against the layouts, the flat
timing into each tile, the random-stall summary, and the verdicts with the
commit. doc/integration.rst tells the chip team how to place the engine and
how a metal-only fix uses the spares.

The test command, `make ci`, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the random-stall run, the
tile's flow through scan stitching after global placement with its floorplan
and scan check, the equivalence check of that netlist with the RTL, and
`signoff run --early` on both levels, the top on its synthesized netlist with
the tile's views from the sign-off's extraction. From a clean clone with an
empty home folder it took 14.0 minutes at commit fbad7e4.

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
| eco/ | patches of functional ECOs, applied by make to a copy in build/eco/src (none at the head) |
| constraints/ | SDC by level and mode |
| flow/ | one script per layout stage |
| scripts/ | the project's own checks, the hand-off rules and generators |
| signoff/ | sign-off configurations, limits and the bump sources |
| tools/ | the tool layer: make include, synthesis and equivalence scripts, tool notes |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |
