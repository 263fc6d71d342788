# Bignay-GCE

Bignay-GCE is the grid-level convolution engine of a multilevel-summation
electrostatics accelerator. It convolves one level's charge grid with a kernel
cut off at radius 4 and produces an 8 x 8 x 8 brick of potentials every 5,832
cycles, on ASAP7 at 1.125 GHz (889 ps). It is a two-level hard macro: eight
hardened MAC tiles (`gce_tile`, 8 columns of 16x16 multipliers with 44-bit
accumulators each) around a top (`gce_top`) with 11 SRAMs, the sequencer, the
potential unit, two AXI4-Stream ports and an AXI4-Lite port.

![Routed top level: eight tiles in two rows, the memories in the spine, the interfaces at the west end](doc/images/gce_top_routed.png)

## Head: toward release 2.0

The head is the base revision after release 1.2. The saturation report is
folded into the RTL, model, cases, bench and checks, and the patch and the
ECO's configuration have left it; `make signoff` builds and signs off the two
levels only. The ECO stage stays for the next change after layout, with the
patch, the start database and the configuration as make variables
(doc/plan.rst, section Functional ECO). The layouts of the head have not yet
been built and signed off; the figures below are release 1.2's. Release 1.2
is built by `make signoff` at its commit, 02459ff, which builds release
1.1's levels and then the ECO; release 1.1 (7427ea7) and release 1.0
(e4a5294) are built by `make signoff` at theirs.

## Release 1.2

Release 1.2 is commit 02459ff. It adds a saturation report to release 1.1
as a functional ECO on release 1.1's routed top. `ERROR[1]` is set when a
potential saturates in the round to 32 bits or in the add of the prefill,
and `SATURATED` at 0x01C counts those potentials, each once
(doc/interface.rst, section Saturation report). The tile is release 1.1's,
and the top keeps its outline, ports, pins, pin order and the place of
every cell it kept, so the engine drops into the chip's floorplan as before.
Its abstract `gce_top.lef` equals release 1.1's byte for byte.

The frozen RTL, bench, cases and scripts are unchanged, and `make` still
rebuilds release 1.1's layouts from them. The change is one patch,
`eco/saturation.patch` (RTL, model, cases, bench and the checks that run
them), which make applies to a copy of the repository and synthesizes. A
scripted stage puts the new and changed registers' cones into release 1.1's
routed top with every cell of the start locked, removes the gates left
without loads, hangs the 37 new scan flops on the nearest clock leaf and
scan chain, and routes the touched nets again (doc/plan.rst, section
Saturation report; runs/18_functional_eco.rst). The ECO has its own
sign-off configuration, `signoff/gce_top_eco.toml`, with the top's locked
limits and a frozen table against release 1.1's routed top.

From a clean clone beside the locked limits, with an empty home folder,
`make signoff` rebuilt release 1.1's levels from the RTL to GDS, built the
ECO on the routed top, and gave **SIGNOFF PASS** for `gce_tile`, `gce_top`
and the ECO's configuration `gce_top_eco`, with the frozen table judged and
the project's checks passing on both layouts (81.7 minutes).
`signoff run --release` then gave **SIGNOFF PASS** on `gce_tile` and on
`gce_top_eco`, and `make eco-handoff` wrote the hand-off folder with the ECO's top views and
passed its own checks, 121 minutes in all (runs/19_release.rst). The first release run of `gce_top_eco` ran beside the
tile's, whose run empties the folder the ECO's run reads, and failed
`levels` and `record`; run alone, it passed. The ECO's layout is the same as
the working build's on which runs/18 ran. Later commits add the picture of the ECO's
cells (`make eco-picture`) and change documents and records. They also write
the tile's timing models from the sign-off's extraction (doc/integration.rst,
section Tile views), and the top's synthesis and layout read them, so a top
built from these commits can differ from release 1.1's.

Both levels now carry spare cells for metal-only fixes: clusters of eight
LVT spares (gates, a mux's parts, an inverter, a buffer and a scan flop on
the clock tree) spread by area, 160 in the tile and 400 in the top, about
1.5% of each level's cells (doc/plan.rst, section Spare cells;
runs/20_spare_cells.rst). `make spares` lists them and draws them. With the
spares, `make signoff` no longer rebuilds release 1.1's layouts cell for
cell.

![The top's 50 spare clusters (olive marks) in the spine and the west interface area (make spares)](doc/images/gce_top_spares.png)

![The ECO's 313 cells (grey, at the west end) among the macros of the top; the other cells are left out of this drawing (make eco-picture)](doc/images/gce_top_eco_cells.png)

| ECO figure (release run; the sign-off's `frozen` figures and `make eco-layers`) | value | goal, set from the patch |
|---|---|---|
| registers added / changed | 37 / 32 (`response_rdata`, the read data) | |
| cells in the patch, gates and flops | 313 (276 and 37) | |
| cells added, the patch and 17 repair buffers | 330 | at most 344 |
| cells removed, left without loads | 157 | |
| cells resized / moved | 0 / 0 | none moved |
| nets rerouted | 861 (374 kept, 330 new, 157 removed) | at most 1,033 |
| layers touched | M1 to M7 and vias V1 to V6 (M7 on 56 nets); the supply wiring is the same in both DEFs, so M8 and M9 are untouched | |

Release 1.1 is commit 7427ea7 and release 1.0 is commit e4a5294. `make
signoff` at any later commit builds release 1.1's levels and then the ECO.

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
both runs. Later commits add a test to the random-stall run (runs/17).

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

Figures are from the release 1.2 run (commit 02459ff, runs/19_release.rst):
the tile's are release 1.1's tile, rebuilt and signed off again, and the
top's are the ECO's layout, unless the row names another run. Figures marked
*estimate* rest on the memories' typical-only timing model or their typical
power.

| target | limit | measured | run |
|---|---|---|---|
| brick throughput | at most 6,088 cycles | 5,832 cycles | bench workload, both levels |
| power of the top on the workload run (typical) | at most 118 mW | 106.06 mW, 778 nJ a brick (*estimate*; release 1.1: 106.0 mW) | ECO sign-off |
| setup at SS with OCV, tile / top | 0 | +28.0 ps / +43.1 ps (the new count, `saturated_count[0]` to `[30]`; release 1.1: +63.0 ps) | sign-off |
| hold, worst corner (FF), tile / top | 0 | +11.4 ps / +12.0 ps | sign-off |
| setup at SS / hold at FF on paths through a memory pin and at the memory clock gates' enables | 0 | within the top's +43.1 / +12.0 ps; release 1.1's own figures (+94.8 / +22.4 ps through memory pins, *estimate*) were not read again | sign-off |
| flat setup (SS) / hold (FF), every feed pin into the tiles | 0 | +222.5 ps / +34.3 ps (release 1.1: +235.0 ps; a new read-multiplexer gate loads the hold register's net) | own checks of the ECO |
| flat setup (SS) / hold (FF), worst path to every endpoint of the engine | 0 | +22.8 ps / +11.6 ps (inside a tile) | own checks of the ECO |
| clock insertion, `clk`, flat, every flop and memory | at most 595 ps | 435.8 ps (SS), 271.5 ps (FF) | own checks of the ECO |
| clock insertion, `clk_axil` | at most 714 ps | 391.0 ps (SS), 239.7 ps (FF) | own checks of the ECO |
| skew over every flop and memory of the engine | at most 100 ps | 85.0 ps (SS), 49.1 ps over the flops alone | own checks of the ECO |
| clock-path edge, tile / top | 60 ps / 100 ps | every clock pin within its limit in both modes and corners | own checks of the ECO |
| SLVT share | at most 25% | 11.9% of 108,772 cells | own checks of the ECO |
| freeze latency, forced stalls / random stalls of both sources | at most 3 cycles | 3 / 3 cycles | own checks of the ECO |
| operand latency | at most 5 cycles | 5 (charge word 0), 4 (others) | own checks of the ECO |
| `SATURATED` in the random-stall run | equal to the model | 538, 770, 1,093 and 322 in the four seeds, each equal | own checks of the ECO |
| static IR drop, tile / top | 0.5% / 2.5% | 0.25% / 1.88% VDD, 1.85% VSS (*estimate*) | sign-off, bumps at (0, 37.5) um |
| static IR drop of the top at 32 bump-grid offsets, 12.5 um steps | 2.5% where the grid may sit | 28 of 32 within, 2.69% at the worst (*estimate*) | release 1.1's layout (runs/15); not run on the ECO |
| tile die area | at most 3,100 um2 | 2,940 um2 (59.18 x 49.68 um) | sign-off |
| top die area | at most 54,500 um2 | 52,488 um2 (324.0 x 162.0 um), as release 1.1 | sign-off |
| channels between tiles | at most 10 um | 5.4 um | own checks of the ECO |
| DRC, router violations | none | 0, 0 | sign-off |
| scan chains | at most 256 flops | 18 top chains of at most 255 flops with the 37 new ones (two chains near the register file take 33 of them); SCAN SHIFT PASS through all 90 | own checks of the ECO |
| tile cells | about 22,000 | 9,021 synthesized, 10,095 placed | sign-off |
| engine cells | about 192,000 | 108,772 placed | own checks of the ECO |

The engine is well below its planned size. The plan's 22,000 cells a tile was
an estimate made before any netlist, and nothing was added to reach it (first
synthesis record).

## Closed and open

Closed in release 1.2: the saturation report in the specification, the
interface and the review table (row 21); the patch with the RTL, the model,
four new cases and a count per brick for every case, an eleventh bench run
with exact counts after every run, the random-stall run's exact count, and
two checks of the report's own (32 mutants of the new RTL, and the count
past its limit in the register file alone); the ECO's layout, its sign-off
with the frozen table judged and its goals met, the project's checks on the
ECO's layout, the abstract equal to release 1.1's, and the hand-off with the
ECO's views. The tile's views from the sign-off parasitics are compared arc
by arc with the flow's (doc/integration.rst).

Closed since release 1.1: the specification (doc/plan.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the
integration notes (doc/integration.rst), the bit-exact model and its cases,
the RTL (frozen at 1d08b71 but for the memory clock gates of 2ad24fb), the
bench with ten runs, coverage (100% of lines and branches) and mutants at
both levels, the random-stall run with the guarantee and clock-gate
assertions and with memory outputs that are not kept between accesses, the
layout of both levels to GDS, the whole sign-off run of both levels with the
outline and power goals, and the project's own checks.

Open and weak points, each measured or read, none failing a limit. New in
release 1.2:

- Two survivors of the report's own mutant check are argued to be invisible
  at the ports, not proved: a count that ignores the valid flag (a reset
  flushes the potential stages with zeros) and a pulse register without
  reset (it follows a register that resets at the first edge). The
  sign-off's draw took no mutant in the new lines.
- The bench pins the edge at which `SATURATED` changes only within a read
  window of about 6 to 10 edges; the edge itself is asserted through
  `ERROR[1]`, which the specification says changes at the same edge. The
  clear at the first edge after `rst_n` falls cannot be seen at the ports,
  since no read is answered during a core reset; the bench checks 0 after
  the release.
- The count `SATURATED` is now the top's worst setup path (+43.1 ps at SS,
  against +63.0 ps for release 1.1's worst). The feeds from the hold
  register into the tiles lose 12.5 ps (to +222.5 ps), because a new gate of
  the read multiplexer loads its net.
- Release 1.2's top was signed off and handed off with the tile's Liberty
  views from the flow's extraction. Against views from the sign-off's
  parasitics, their early clock-to-output arcs are optimistic by up to
  10.6 ps at SS (to `scan_out[2]`, 6.8 ps to `res_data`), and the top's
  setup and hold slack are unchanged with either set (doc/integration.rst).
  The flow now writes the tile's views from the sign-off's extraction.
- The project's annotation check in flat timing does not look at nets that
  end only on a port, found while writing the comparison of the views. It
  was not changed.
- The IR scan of the bump grid at 32 offsets ran on release 1.1's layout,
  not on the ECO's; sign-off's static IR at the rule's offset is the same
  (1.88%).
- Two top scan chains now hold 250 and 255 flops, next to the limit of 256.

From release 1.1:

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
- The hand-off SDC files carry port budgets from reference registers picked
  at SS, so fast-corner setup, which no limit bounds, can read a few ps off
  the sign-off figure.
- Flat timing reads the tile instances with the sign-off's extraction and
  the top's own nets with the flow's, which has no via resistance. On
  release 1.1's levels it reads setup inside the tiles at 28.0 ps and hold
  at 11.4 ps, as the tile's own sign-off does. With the flow's extraction on
  the tiles it read 22.8 ps and 11.6 ps.

Nothing stands in signoff/pending or tb/pending.

## Use

    make help               the flow's targets
    make gce_tile-gds       one level through a stage
    make signoff            every level to GDS, both sign-off runs, own checks, then the ECO and its checks
    make own-checks         the project's own checks on the routed levels
    make eco-gds            the ECO of release 1.2 on the routed top (build/eco/levels/gce_top)
    make eco-signoff        the ECO's sign-off run, abstract and layer checks, and own checks
    make eco-handoff        the hand-off of release 1.2 in build/eco/levels/handoff
    make eco-saturated-limit  SATURATED counted past its limit (about 11 minutes)
    make tile-views-compare the tile's views from the flow's extraction against the sign-off set
    make handoff            the hand-off folder of release 1.1's levels, build/handoff
    make ir-offsets-fine    the top's IR drop at 32 offsets of the bump grid and 16 around the worst (about 2 hours)
    make ci                 the test command that CI runs

The hand-off of release 1.2 is built from a checkout with `make signoff`
and then `make eco-handoff`, which runs the hand-off on the ECO's top and
release 1.1's tile. The folder holds each level's GDS, LEF, Liberty at SS, FF and
TT, netlist, the sign-off run's SPEF, and SDC for each mode with every value
resolved, and the reports: the clean-session timing of those files against
the sign-off figures, the abstracts checked against the layouts, the flat
timing into each tile, the random-stall summary, and the verdicts with the
commit. doc/integration.rst tells the chip team how to place the engine.

The test command, `make ci`, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the random-stall run, the
tile's flow through scan stitching after global placement with its floorplan
and scan check, the equivalence check of that netlist with the RTL, and
`signoff run --early` on both levels, and then applies the ECO's patch to a
copy and runs the lock, design and bench checks of its configuration. From a
clean clone with an empty home folder it took 10.4 minutes.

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
| eco/ | the patch of release 1.2, applied by make to a copy in build/eco/src |
| constraints/ | SDC by level and mode |
| flow/ | one script per layout stage |
| scripts/ | the project's own checks, the hand-off rules and generators |
| signoff/ | sign-off configurations, limits and the bump sources |
| tools/ | the tool layer: make include, synthesis and equivalence scripts, tool notes |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and the recorded sign-off figures |
