# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.125 GHz (889 ps). It is a two-level hard macro: eight
hardened MAC tiles (`gce_tile`, 8 columns of 16x16 multipliers with 44-bit
accumulators each) around a top (`gce_top`) with 11 SRAMs, the sequencer, the
potential unit, two AXI4-Stream ports and an AXI4-Lite port.

![Routed top level: eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed.png)

Both levels pass the whole sign-off run, `signoff run` on `gce_tile` and on
`gce_top` in both modes (functional and scan shift), with **SIGNOFF PASS**,
and the project's own checks pass (`make own-checks`), on the routed layouts
of commit 1d08b71. `make signoff` from a clean checkout repeated this in 26
minutes with the same figures (runs/08_make_signoff.rst). The RTL is frozen
at 1d08b71. See Closed and open for what this does and does not cover.

## Targets

Figures are from the runs named; run records are in [runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | bench workload, in the sign-off runs |
| setup at SS with OCV, tile / top | 0 | +30.5 ps / +34.3 ps | tile and top sign-off records |
| hold, worst corner (FF), tile / top | 0 | +11.1 ps / +12.4 ps | tile and top sign-off records |
| flat setup (SS) / hold (FF) of the stall and broadcast paths into the tiles | 0 | +198.0 ps / +40.2 ps | flat checks record |
| clock insertion, `clk`, flat, every flop | at most 595 ps | 410.0 ps (SS) | flat checks record |
| clock insertion, `clk_axil` | at most 714 ps | 378.7 ps (SS) | flat checks record |
| skew over every flop of the engine | at most 100 ps | 33.4 ps (SS) | flat checks record |
| SLVT share | at most 25% | 10.1% of 109,057 cells | flat checks record |
| freeze latency | at most 3 cycles | 3 cycles | flat checks record (stall probe) |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | flat checks record (stall probe) |
| static IR drop, tile / top | 0.5% / 2.5% | 0.31% / 2.48% (VDD, bumps as sources) | tile and top sign-off records |
| tile outline and utilization | about 1.2:1 at 58% | 59.18 x 49.68 um, 61.5% | flat checks record |
| top outline | about 2:1 | 324.0 x 162.0 um | flat checks record |
| channels between tiles | at most 10 um | 5.4 um | flat checks record |
| DRC, router violations | none | 0, 0 | tile and top sign-off records |
| tile cells | about 22,000 | 9,021 synthesized, 10,138 placed | first synthesis, tile sign-off |
| engine cells | about 192,000 | 109,057 placed | flat checks record |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the bit-exact model and its cases,
the RTL (frozen at 1d08b71), the bench with ten runs, coverage (100% of lines
and branches) and mutants at both levels, the layout of both levels to GDS
with the hand-off views (`make handoff`), the whole sign-off run of both
levels, and the project's own checks.

Open and weak points, each measured or read, none failing a limit:

- The top's static IR drop leaves 0.13 mV to its 2.5% share. The bumps are
  modelled at the specification's 50 um pitch with a 16 um pad, a pad size
  that the specification does not give; another bump offset was not tried.
  The M8 and M9 straps are dense over the whole die, not only over the spine.
- Hold margins at FF are about 11 to 12 ps at both levels; the memories are
  clocked 40 to 110 ps ahead of their registers rather than the planned 60 ps.
- The 14 registers with an asynchronous reset and the two flops of the
  core-ready synchronizer are left out of the scan chains (no scan mux).
- The kit has no GDS for its two memories and no LVS deck; sign-off traces
  the metal to the cells' pins and treats the memories as black boxes.
- The mutant bars pass at both levels (90% of the 30 drawn, and 80% of the
  tile's and 100% of the top's 20 control mutants). By our reading the
  survivors change nothing that the bench can see at the ports, such as a counter's
  saturation after 2^32 cycles or a gate that reloads the same value while
  frozen.

Nothing stands in signoff/pending or tb/pending.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make handoff            both levels' GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and SDC
    make signoff            every level from a clean checkout to GDS, both sign-off runs, own checks
    make own-checks         the project's own checks on the routed levels
    make ci                 the test command that CI runs

The test command, `make ci`, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile's flow through
scan stitching after global placement with its floorplan and scan check, the
equivalence check of that netlist with the RTL, and `signoff run --early` on
both levels. It takes about 8 minutes.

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
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, limits and the bump sources |
| tools/ | the tool layer: make include, synthesis and equivalence scripts, tool notes |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and the recorded sign-off figures |
