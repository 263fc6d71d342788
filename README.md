# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.125 GHz (889 ps). It is a two-level hard macro: eight
hardened MAC tiles (`gce_tile`, 8 columns of 16x16 multipliers with 44-bit
accumulators each) around a top (`gce_top`) with 11 SRAMs, the sequencer, the
potential unit, two AXI4-Stream ports and an AXI4-Lite port.

![Routed top level: eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed.png)

## Release 1.0

Release 1.0 is commit e4a5294; later commits change documents, records and
checks only. From a clean checkout beside the locked limits, `make signoff`
rebuilt both levels from the RTL to GDS and gave **SIGNOFF PASS** at both
levels in both modes (functional and scan shift), with the project's own
checks passing. `signoff run --release` then gave **SIGNOFF PASS** on
`gce_tile` and on `gce_top`, and `make handoff` built and checked the
hand-off folder, 55 minutes in all (runs/10_release.rst). The outline goals
are met (2,940 of 3,100 um2 for the tile, 52,488 of 54,500 um2 for the top).
The RTL is frozen at 1d08b71. See Closed and open for what this covers.

## Targets

Figures are from the release run (commit e4a5294, runs/10_release.rst) unless
the row names another run. Figures marked *estimate* rest on the memories'
typical-only timing model or their typical power.

| target | limit | measured | run |
|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | bench workload, both levels |
| setup at SS with OCV, tile / top | 0 | +30.5 ps / +34.3 ps | release run |
| hold, worst corner (FF), tile / top | 0 | +11.1 ps / +12.4 ps | release run |
| setup at SS / hold at FF on paths through a memory pin | 0 | +104.8 ps / +22.2 ps (*estimate*) | release run, top's timing tables |
| flat setup (SS) / hold (FF), every feed pin into the tiles | 0 | +198.0 ps / +40.2 ps | release run, own checks |
| flat setup / hold from the stall and broadcast registers, worst tile | 0 | +198.0 ps (tile 7) / +45.8 ps (tile 3) | release run, own checks |
| clock insertion, `clk`, flat, every flop | at most 595 ps | 410.0 ps (SS), 252.8 ps (FF) | release run, own checks |
| clock insertion, `clk_axil` | at most 714 ps | 378.7 ps (SS), 227.4 ps (FF) | release run, own checks |
| skew over every flop of the engine | at most 100 ps | 33.4 ps (SS) | release run, own checks |
| SLVT share | at most 25% | 10.1% of 109,057 cells | release run, own checks |
| freeze latency, forced stalls / random stalls of both sources | at most 3 cycles | 3 / 3 cycles | release run, own checks |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | release run, own checks |
| static IR drop, tile / top | 0.5% / 2.5% | 0.31% / 2.27% VDD, 2.25% VSS (*estimate*) | release run, bumps at the placement rule's offset |
| tile die area | at most 3,100 um2 | 2,940 um2 (59.18 x 49.68 um, 61.5% utilization) | release run |
| top die area | at most 54,500 um2 | 52,488 um2 (324.0 x 162.0 um) | release run |
| channels between tiles | at most 10 um | 5.4 um | release run, own checks |
| DRC, router violations | none | 0, 0 | release run |
| tile cells | about 22,000 | 9,021 synthesized, 10,138 placed | release run |
| engine cells | about 192,000 | 109,057 placed | release run, own checks |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the integration notes
(doc/integration.rst), the bit-exact model and its cases, the RTL (frozen at
1d08b71), the bench with ten runs, coverage (100% of lines and branches) and
mutants at both levels, the random-stall run, the layout of both levels to
GDS, the whole sign-off run of both levels with the outline goals, the
project's own checks, and the hand-off (`make handoff`).

Open and weak points, each measured or read, none failing a limit:

- The top's static IR drop is within its 2.5% share only with the bump grid
  at one offset, which the integration notes make a placement rule (a VDD
  bump at 12.0, 68.5 um from the engine's south-west corner). Other offsets
  drop up to 2.81% (runs/09_ir_bump_offset.rst). The 16 um pad is assumed,
  since the specification gives no pad size.
- Hold margins at FF are about 11 to 12 ps at both levels. The memories are
  clocked 40 to 110 ps ahead of their registers rather than the planned 60 ps.
- No stall from the design's own sources starts at a plane's last product
  (back-pressure rises only while the drain writes the output FIFO, at least
  14 cycles later), so the random-stall run does not measure the result
  registers; the forced-stall probe does.
- Mutant survivors (tile: 3 of 30 and 4 of 20 control, top: 2 of 30) are each
  named in the specification's verification section with the reason no run
  can see them. Top 22 wraps only after 2^32 cycles. The others act only
  under tile inputs that the top never gives (a reset under 8 edges, empty
  slots inside a plane, another op order) or leave every register that is
  read unchanged; `make mutant-proofs` proves each against the unmutated tile
  (runs/11_mutant_survivors.rst), tile 22's result registers to 120 cycles
  only.
- The 14 registers with an asynchronous reset and the two flops of the
  core-ready synchronizer are left out of the scan chains (no scan mux).
- The kit has no GDS for its two memories and no LVS deck. The top's GDS
  references the memories with no layout behind them, and sign-off traces the
  metal to the cells' and memories' pins.
- The tile's Liberty views, which the top is signed off with, are written
  from the flow's own extraction, while the tile's own sign-off and the
  hand-off SPEF use the sign-off extraction, which counts via resistance.
  Timed from the hand-off files, the tile's setup read 23.1 ps with the
  flow's parasitics and 30.5 ps with the sign-off's.
- The hand-off SDC files carry port budgets from reference registers picked
  at SS, so fast-corner setup, which no limit bounds, reads up to 6.8 ps off
  the sign-off figure; the eight compared figures agree within 0.24 ps.

Nothing stands in signoff/pending or tb/pending.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make signoff            every level to GDS, both sign-off runs, own checks
    make own-checks         the project's own checks on the routed levels
    make handoff            the hand-off folder build/handoff with its README and reports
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
