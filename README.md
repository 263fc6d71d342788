# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.125 GHz (889 ps). It is a two-level hard macro: eight
hardened MAC tiles (`gce_tile`, 8 columns of 16x16 multipliers with 44-bit
accumulators each) around a top (`gce_top`) with 11 SRAMs, the sequencer, the
potential unit, two AXI4-Stream ports and an AXI4-Lite port.

![Routed top level: eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed.png)

## Release 1.1

Release 1.1 is commit 7427ea7. It does the same work at the same clock in the
same outlines for a fifth less energy: the top draws 106.0 mW on the
workload run against 133.6 mW in release 1.0 (777 nJ a brick against 979),
under the new goal of 118 mW. From a clean checkout beside the locked limits,
`make signoff` rebuilt both levels from the RTL to GDS and gave
**SIGNOFF PASS** at both levels with the project's own checks passing,
`signoff run --release` gave **SIGNOFF PASS** on `gce_tile` and on
`gce_top`, and `make handoff` rebuilt the hand-off views and passed its
own checks, 50.2 minutes in all (runs/16_release.rst). A first release run
from commit 5fc00fa (runs/14_release.rst) had passed the same sign-off but
failed the hand-off's SDC check by 1.2 and 1.5 ps; its cause and fix, a
flat check over the whole design, and a finer IR scan of the bump grid are
in runs/15_handoff_flat_ir.rst. The main sign-off figures are the same in
both runs. Later commits add a test to the random-stall run (runs/17) and
change documents and records; the layout and every figure below are the
release's unless a row names another run.

What changed from release 1.0:

- Each memory's clock runs only in cycles with its chip enable, through a
  clock gate in its wrapper (specification, section Power). The fakeram
  Liberty charges its clock pin at every edge, enabled or not.
- The clock tree hangs each gate on a column tap and settles every macro
  45 ps ahead of the tiles' flops, and feeds the west interface group from
  the H-tree's root; the skew window of 100 ps now spans every flop and
  memory.
- The constraints limit clock-path edges to what the trees are built to
  (60 ps in the tile, 100 ps in the top), and the own clock-slew check judges
  them.
- The random-stall run asserts the top's guarantees behind the mutant proofs
  at every tile, with a core reset in mid-traffic, and checks every
  power-saving clock gate edge by edge.
- The static IR drop at release 1.0's bump-grid offset falls from 2.27% to
  1.88%, and the scan points up to 12.5 um left or right of it and up to
  12.5 um below it hold (2.27% at most), where release 1.0 went over the
  share at a point 6.25 um away. The grid still cannot go at any offset: at
  12.5 um steps four of 32 offsets are over the top's 2.5% share, one of
  them 12.5 um above and right of the rule (doc/integration.rst, section
  Bump grid).
- Flat timing judges the whole design as well as the feeds into the tiles,
  and the hand-off's resolved constraints pick each port budget's register
  as sign-off does.

| group (runs/12 and runs/13) | release 1.0 | release 1.1 |
|---|---|---|
| 8 charge banks, Liberty plus 3 mW each | 49.94 mW | 33.18 mW |
| 2 potential memories | 12.41 mW | 6.54 mW |
| kernel memory | 6.20 mW | 5.39 mW |
| 8 tiles | 50.82 mW | 50.13 mW |
| bank read registers, rotator and feeds | 4.77 mW | 1.94 mW |
| clock tree | 2.99 mW | 2.92 mW |
| rest of the top | 6.44 mW | 5.90 mW |
| total | 133.57 mW | 106.00 mW |
| static IR drop of the top at the placement rule's offset (0, 37.5) um | 2.27% | 1.88% |
| static IR drop of the top, worst offset at 25 um steps | 2.81% | 2.43% (2.69% at 12.5 um steps) |

Release 1.0 is commit e4a5294; its layout is still built by `make signoff`
from that commit, and its sign-off was against the limits of its day
(runs/10_release.rst).

## Targets

Figures are from the release 1.1 run (commit 7427ea7, runs/16_release.rst)
unless the row names another run. Figures marked *estimate* rest on the
memories' typical-only timing model or their typical power.

| target | limit | measured | run |
|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | bench workload, both levels |
| power of the top on the workload run (typical) | at most 118 mW | 106.0 mW, 777 nJ a brick (*estimate*) | release run |
| setup at SS with OCV, tile / top | 0 | +28.0 ps / +63.0 ps | release run |
| hold, worst corner (FF), tile / top | 0 | +11.4 ps / +12.4 ps | release run |
| setup at SS / hold at FF on paths through a memory pin | 0 | +94.8 ps / +22.4 ps (*estimate*) | release run, top's timing tables |
| setup at SS / hold at FF at the memory clock gates' enables | 0 | +159.5 ps / +117.5 ps | release run, top's timing tables |
| flat setup (SS) / hold (FF), every feed pin into the tiles | 0 | +235.0 ps / +34.3 ps | release run, own checks |
| flat setup / hold from the stall and broadcast registers, worst tile | 0 | +235.0 ps (tile 7) / +34.3 ps (tile 3) | release run, own checks |
| flat setup (SS) / hold (FF), worst path to every endpoint of the engine | 0 | +22.8 ps / +11.6 ps (inside a tile) | release run, own checks |
| clock insertion, `clk`, flat, every flop and memory | at most 595 ps | 435.8 ps (SS), 271.5 ps (FF) | release run, own checks |
| clock insertion, `clk_axil` | at most 714 ps | 389.9 ps (SS), 239.5 ps (FF) | release run, own checks |
| skew over every flop and memory of the engine | at most 100 ps | 85.0 ps (SS), 49.1 ps over the flops alone | release run, own checks |
| clock-path edge, tile / top | 60 ps / 100 ps | 42.2 ps / 87.0 ps (SS) | release run, own checks |
| SLVT share | at most 25% | 11.4% of 108,451 cells | release run, own checks |
| freeze latency, forced stalls / random stalls of both sources | at most 3 cycles | 3 / 3 cycles | release run, own checks |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | release run, own checks |
| static IR drop, tile / top | 0.5% / 2.5% | 0.25% / 1.88% VDD, 1.86% VSS (*estimate*) | release run, bumps at (0, 37.5) um |
| static IR drop of the top at 32 bump-grid offsets, 12.5 um steps | 2.5% where the grid may sit | 28 of 32 within, 2.69% at the worst, so the grid keeps the rule's offset (*estimate*) | make ir-offsets-fine on the release layout (runs/15) |
| tile die area | at most 3,100 um2 | 2,940 um2 (59.18 x 49.68 um) | release run |
| top die area | at most 54,500 um2 | 52,488 um2 (324.0 x 162.0 um) | release run |
| channels between tiles | at most 10 um | 5.4 um | release run, own checks |
| DRC, router violations | none | 0, 0 | release run |
| tile cells | about 22,000 | 9,021 synthesized, 10,095 placed | release run |
| engine cells | about 192,000 | 108,451 placed | release run, own checks |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the integration notes
(doc/integration.rst), the bit-exact model and its cases, the RTL (frozen at
1d08b71 but for the memory clock gates of 2ad24fb), the bench with ten runs,
coverage (100% of lines and branches) and mutants at both levels, the
random-stall run with the guarantee and clock-gate assertions and with
memory outputs that are not kept between accesses, the layout of
both levels to GDS, the whole sign-off run of both levels with the outline
and power goals, and the project's own checks.

Open and weak points, each measured or read, none failing a limit:

- The bump grid must sit at release 1.0's offset, (0, 37.5) um, where the
  top's static IR drop is 1.88% (4.3 mV under its 2.5% share). Of 32 offsets
  of one checkerboard period at 12.5 um steps, four are over the share (up
  to 2.69%, at tiles 6 and 7), which the earlier scan at 25 um steps missed.
  Offsets between the points were not run. The 16 um pad is assumed, since
  the specification gives no pad size.
- Part of the saving in the bank read registers and rotator (2.8 mW) comes
  from the memory model, which inverts its output at edges without an access
  on purpose; behind a gate it sees no such edge. The real macro's output
  between accesses is not described by the kit (runs/13).
- With the gates, the memory models no longer test the kernel and potential
  memories' hold registers in the sign-off bench: a wrapper without one still
  passes it. The random-stall run (own checks and CI) now shows every
  wrapper the word inverted between accesses, as the ungated model did, and
  fails without those hold registers (runs/17).
- Hold margins at FF are about 11 to 12 ps at both levels.
- No stall from the design's own sources starts at a plane's last product
  (back-pressure rises only while the drain writes the output FIFO, at least
  14 cycles later), so the random-stall run does not measure the result
  registers; the forced-stall probe does.
- Mutant survivors (tile: 3 of 30 and 4 of 20 control, top: 2 of 30 and 1 of
  20 control) are each named in the specification's verification section.
  Top 22 wraps only after 2^32 cycles. Top 109, new with the gates, changes
  only when a bank read register loads, which the random-stall run asserts
  and the bench cannot see. The others act only under tile inputs that the
  top never gives, which the random-stall run now asserts at every tile, or
  leave every register that is read unchanged; `make mutant-proofs` proves
  each against the unmutated tile (runs/11_mutant_survivors.rst), tile 22's
  result registers to 120 cycles only.
- The sign-off's electrical check holds clock pins to the cells' 320 ps,
  because the timing tools apply a clock-path limit only to ideal clocks; the
  own clock-slew check judges the constraints' limits.
- The 14 registers with an asynchronous reset and the two flops of the
  core-ready synchronizer are left out of the scan chains (no scan mux).
- The kit has no GDS for its two memories and no LVS deck. The top's GDS
  references the memories with no layout behind them, and sign-off traces the
  metal to the cells' and memories' pins.
- The tile's Liberty views, which the top is signed off with, are written
  from the flow's own extraction, while the tile's own sign-off and the
  hand-off SPEF use the sign-off extraction, which counts via resistance.
- The hand-off SDC files carry port budgets from reference registers picked
  at SS, so fast-corner setup, which no limit bounds, can read a few ps off
  the sign-off figure.
- Flat timing uses the flow's extraction, without via resistance, and reads
  setup inside the tiles 5.2 ps worse than the tile's own sign-off.

Nothing stands in signoff/pending or tb/pending.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make signoff            every level to GDS, both sign-off runs, own checks
    make own-checks         the project's own checks on the routed levels
    make handoff            the hand-off folder build/handoff with its README and reports
    make ir-offsets-fine    the top's IR drop at 32 offsets of the bump grid (about 35 minutes)
    make ci                 the test command that CI runs

The hand-off is built from a checkout with `make signoff` and then
`make handoff`. The folder holds each level's GDS, LEF, Liberty at SS, FF and
TT, netlist, the sign-off run's SPEF, and SDC for each mode with every value
resolved, and the reports: the clean-session timing of those files against
the sign-off figures, the abstracts checked against the layouts, the flat
timing into each tile, the random-stall summary, and the verdicts with the
commit. doc/integration.rst tells the chip team how to place the engine.

The test command, `make ci`, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the random-stall run, the
tile's flow through scan stitching after global placement with its floorplan
and scan check, the equivalence check of that netlist with the RTL, and
`signoff run --early` on both levels. It takes about 8 minutes.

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
| constraints/ | SDC by level and mode |
| flow/ | one script per layout stage |
| scripts/ | the project's own checks, the hand-off rules and generators |
| signoff/ | sign-off configurations, limits and the bump sources |
| tools/ | the tool layer: make include, synthesis and equivalence scripts, tool notes |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |
