Bignay-GCE design review
========================

The design was reviewed in two rounds, the first on the plan before any design
work and the second on the specification. The reviewers had no part in the
design. They worked concrete cases through it step by step and reported only
faults they could show. Every row below is one such fault with its failing
case, and the design documents carry the fix. Rows 1 to 10 come from the first
round and rows 11 to 15 from the second. Row 16 is the power breakdown of
release 1.0, which led to the memories' clock gates. Row 21 is the change
asked for release 1.2, rows 22 to 27 the changes of release 2.0, and rows 28
to 32 come from the review of two of them, the spare cells and full scan.
Row 33 followed from row 32's check, and row 34 is the review of release
2.1's metal-only change. Rows 35 to 44 come from the review of the 1.25 GHz
speed grade (*Bignay-GCE specification*, section Speed grades), which found
the plan's claim of no pipeline change to hold.

Bench runs are the named runs of the top-level testbench (*Bignay-GCE
specification*, section Verification). All ten pass in the whole sign-off
runs of both levels at commit 1d08b71, which gave SIGNOFF PASS, and so do the
stall probe (``scripts/stall_probe.py``, freeze latency 3, operand latency 5
for word 0 and 4 otherwise) and the four-state reset check
(``scripts/reset_x.py``). The layout runs are recorded in runs/: the flat
checks record (flat insertion and skew, flat timing into every tile) and the
two sign-off records (static IR drop at both levels, the top fed from the
bumps).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - A brick with no successor (the last of a job, or one followed by an
       input gap) never finished. The missing-half stall froze the pipeline
       with the last steps of plane 7 in flight, and a plane's sum only moved
       to the result register with the next plane's first product. After
       reset that first product would also have moved a plane that never ran.
     - serious
     - The ``last`` tag loads the result register from the adder output. At a
       brick boundary with the next half missing, the sequencer issues empty
       slots until the earlier brick has left the accumulators and only then
       raises the stall. The drain freezes only for back-pressure.
     - bench runs slow_input and stalls (seeds 1 and 2), bench run core_reset
       for the first brick after reset (pass)
   * - 2
     - A brick whose charges were complete started although its prefill came
       more than about 730 cycles later, so plane 0 added old prefill. Under
       long back-pressure during a drain, the next prefill overwrote
       potentials that the potential unit had not read yet.
     - serious
     - A half counts as loaded only after its ``tlast`` beat, prefill
       included. A potential memory is released only once the potential unit
       has read its last word, and ``s_axis_tready`` holds prefill beats off
       until then.
     - bench run stalls, seed 2 (late prefill, output held about 2,000 cycles
       during a drain) (pass)
   * - 3
     - Bank writes were allowed only in sweep phases 0, 2, 3, 7 and 8. The
       missing-half stall holds the sequencer in a read phase, so no write
       slot came and the half could never finish loading, a deadlock.
     - serious
     - A bank takes a write in every cycle in which it is not read, frozen and
       idle cycles included. The cycle in which a freeze ends goes to the read
       that the freeze held.
     - bench run slow_input (pass)
   * - 4
     - ``rst_n`` alone stopped ``clk_axil`` in the middle of a transfer and
       left the AXI4-Lite ready and valid outputs at stale values. The divider
       phase after release was unknown outside the block, so an AXI4-Lite path
       could get 889 ps instead of 1,778 ps (about -28 ps on inputs and
       -118 ps on outputs).
     - serious
     - First round: the AXI4-Lite reset asserted with either reset, ready and
       valid outputs cleared at once, and ``s_axil_phase`` added for the
       fabric. Replaced in the second round by rows 11 to 13.
     - bench runs core_reset, axil_reset and both_reset, with the phase
       outputs checked after every release (pass)
   * - 5
     - A toggle-flop divider put 210 to 275 ps (flop, mux, tree) into
       ``clk_axil``. Landing ``clk_axil`` with the ``clk`` flops left the
       divider flop 2 to 2.7 times the 100 ps skew early, and landing the
       divider with the rest put ``clk_axil`` at 693 to 761 ps with OCV, over
       714 ps.
     - serious
     - ``clk_axil`` is an ICG on a ``clk`` branch, enabled every other cycle
       by a ``clk`` register, with the generated clock on the gate's output.
       It lands like any gated branch.
     - run: flat insertion and skew on the routed design (flat checks
       record): ``clk`` 375 to 410 ps and skew 33 ps at SS, ``clk_axil``
       377 to 379 ps; passes
   * - 6
     - With one source point per bump at a 50 um pitch, the kit's IR figure
       scaled to the SRAM cluster's 1.9 W/mm2 gave about 3.2%, over the top's
       share of 2.0% and over the whole 3%.
     - serious
     - The shares are 0.5% for the tile and 2.5% for the top. Each bump is
       modelled as the points on the M9 straps under its pad, and M8 and M9
       are denser over the middle of the spine.
     - run: static IR drop in the sign-off runs: tile 0.31% (share 0.5%),
       top 2.48% on VDD with the bumps as sources (share 2.5%); passes, with
       0.13 mV to spare at the top. The M8 and M9 straps are dense over the
       whole die, not only the spine
   * - 7
     - Toggle requests between ``clk_axil`` and ``clk`` were replayed after a
       one-sided reset. ``s_axil_aresetn`` alone cleared the AXI4-Lite side's
       toggle, the core took the change for a request, and kernel word 0 was
       written with 0.
     - serious
     - A level request and acknowledge, idle in reset on both sides. A request
       in flight at a one-sided reset is dropped, and the interface
       specification says what that leaves.
     - bench runs axil_reset and core_reset (a kernel write, the reset, then
       a readback) (pass)
   * - 8
     - The stream and memory formats assumed 8 columns although 7 are
       accepted. With 7, the beat counts, the ``tlast`` position and the
       prefill layout were wrong.
     - minor
     - Formats are stated in terms of ``MAC_COLUMNS``. Charge rows are padded
       to 16 charges and potential rows to 8, ignored on input and zero on
       output.
     - reference model cases and bench runs workload and levels at the
       package's ``MAC_COLUMNS`` (pass)
   * - 9
     - With the banks in order, a rotation by 4 fed all four west tiles from
       east banks, so 512 link wires crossed the middle of the spine and the
       cut was about 800 wires instead of 460.
     - minor
     - Tiles 0 to 3 west and 4 to 7 east, even banks on the west side of the
       cluster and odd banks on the east side. Any rotation now sends 256 link
       wires across, and the cut comes to about 580 wires.
     - global-route congestion map of the trial placement (no overflow) and
       of the routed top (spine congestion record in runs/): the crowding
       sits in the middle of the spine on the horizontal layers, over the
       derated capacity but with free tracks, and routes clean
   * - 10
     - Balancing the top's clock leaves against the tile's timing view
       carried a bias of 25 to 40 ps (the clock port's driving cell in every
       arc, and an early abstract), against 8 ps of hold uncertainty.
     - minor
     - The tile's insertion is taken from its routed database with
       parasitics at the slow and fast corners, its views are written from an
       SDC without ``set_driving_cell``, and flat timing confirms.
     - run: flat timing into every tile (flat checks record): worst setup
       +198 ps at SS, worst hold +40 ps at FF; passes
   * - 11
     - The fabric had only ``s_axil_phase``, with its 890 ps budget against
       ``clk_axil``. That output is only good at ``clk_axil`` edges, so a
       fabric that samples it on ``clk`` cannot find the phase it would
       already need to know.
     - serious
     - ``axil_phase``, a ``clk`` register with a 400 ps output budget, is 1 in
       exactly the ``clk`` cycles that end on a ``clk_axil`` rising edge. The
       fabric aligns to it and checks with ``s_axil_phase``.
     - bench runs axil_reset and both_reset, which check ``s_axil_phase``
       and ``axil_phase`` after every release (pass). Both failed before
       commit 04c25ef, because ``s_axil_phase`` kept its value through the
       AXI4-Lite reset while ``clk_axil`` was stopped. Port budgets on the
       routed design are not checked yet
   * - 12
     - ``rst_n`` alone also reset the divider and the AXI4-Lite domain. A
       fabric in the middle of a transfer waited for a response that never
       came, and after the release ``clk_axil`` could come back on the other
       ``clk`` edge.
     - serious
     - The divider and the AXI4-Lite port are reset by ``s_axil_aresetn``
       alone. During ``rst_n`` the port keeps its ready outputs low and
       answers SLVERR to a request that it accepted and the core dropped.
     - bench run core_reset, which resets the core in each cycle of a kernel
       write and checks that an access taken during the reset is answered
       SLVERR (pass). Bench run registers covers SLVERR while a brick
       computes (pass)
   * - 13
     - A request dropped by ``rst_n`` was performed after the reset, because
       ``clk_axil`` was stopped and the request register could not clear.
     - serious
     - ``clk_axil`` keeps running through ``rst_n``. The request register
       clears asynchronously with the AXI4-Lite reset and as soon as the
       AXI4-Lite side sees the core in reset.
     - bench runs core_reset, axil_reset and both_reset, which check after
       every reset that an interrupted kernel write is not performed again
       (pass)
   * - 14
     - The tile had a single freeze input. At a missing-brick stall it froze
       the readout registers with the compute, so the last plane of the last
       brick could not drain.
     - serious
     - A second freeze, ``feed_hold``, from the top's hold register
       (back-pressure only), gates the ``feed_res_sel`` and ``res_data``
       registers.
     - bench runs stalls (seeds 1 and 2), in which back-pressure freezes the
       readout during drains, and slow_input, in which the last brick drains
       under a missing-brick stall (pass)
   * - 15
     - ``s_axis_tready`` had a synchronous reset, so at the first ``clk``
       edge of a core reset the input still took a beat while the logic
       behind it was in reset. ``m_axis_tvalid`` likewise still offered one.
     - minor
     - ``s_axis_tready`` and ``m_axis_tvalid`` are cleared asynchronously by
       the core reset and released synchronously.
     - bench runs core_reset and both_reset, which check that
       ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first edge
       after ``rst_n`` falls (pass)
   * - 16
     - Release 1.0 drew 133.6 mW on the workload run, over the 118 mW goal.
       Each memory's clock pin took 1.345 pJ at both edges of every cycle,
       accessed or not, which is 23 mW of edges without an access
       (runs/12).
     - serious
     - Each memory wrapper gates its macro's clock with the macro's own
       ``ce`` (specification, section Power), test enable on ``scan_en``.
     - the random-stall run, which asserts at every memory that the macro's
       clock rises exactly at the edges with ``ce`` and checks the
       potentials bit for bit, the bench runs, and the sign-off's power
       check (runs/13)
   * - 17
     - The integration notes let the chip place the engine at any offset to
       the bump grid, on a scan at 25 um steps whose worst point had 0.5 mV
       of margin. Points between the steps were not run.
     - serious
     - The engine keeps release 1.0's offset (1.88%), and the notes give the
       scan and the points around the offset that hold.
     - run: ``make ir-offsets-fine``, the sign-off's IR check at 32 offsets
       of one period at 12.5 um steps (runs/15): four over the 2.5% share
       (up to 2.69%), the rule's offset 1.88%
   * - 18
     - The hand-off's resolved constraints picked each port budget's
       reference register in another timer session than sign-off's, and the
       two picked different registers whose late arrivals differ by 1.2 ps:
       the hand-off's SDC check failed by 1.2 and 1.5 ps in the release run
       of commit 5fc00fa.
     - minor
     - The constraints are resolved by OpenROAD's timer from the routed DEF
       with the clock-gate Liberty copies, as sign-off reads the layout.
     - run: ``make check-handoff-sdc`` (runs/15, runs/16): all eight figures
       equal to sign-off's
   * - 19
     - Paths inside a tile were timed only with the tile alone, and the
       top's only through the tiles' timing views; flat timing covered the
       feed paths into the tiles.
     - minor
     - Flat timing takes the worst path to every endpoint of the engine as
       well.
     - run: ``make check-flat-timing`` (runs/15): setup +22.8 ps inside a
       tile at SS (+28.0 ps alone), hold +11.6 ps at FF; fails at -16.2 ps
       with the clock at 850 ps
   * - 20
     - Behind the memory clock gates the memory model sees no edge without
       ``ce``, so it keeps its output between accesses, and a kernel or
       potential wrapper without its hold register passed every bench.
     - minor
     - The random-stall run shows every wrapper the word inverted after each
       free-running edge without ``ce``, as the ungated model gave it.
     - run: ``make check-stall-run`` (runs/17): passes; with the kernel and
       potential wrappers' hold registers forced off it fails on the
       potentials

   * - 21
     - A level's shift that is too small for its charges saturates
       potentials in the round or in the add of the prefill, and nothing at
       the ports shows it. The levels_b case of release 1.1 saturates 791
       potentials with no sign.
     - minor
     - ``ERROR[1]`` and ``SATURATED`` report it from release 1.2, added as a
       functional ECO on the routed top (*Bignay-GCE specification*, section
       Saturation report).
     - bench run saturation and the exact counts after every run, the cases
       saturate_round, saturate_add, saturate_both and saturate_none, the
       random-stall run's exact count, ``make check-saturated-limit`` and
       ``make check-saturation-mutants`` on the patched copy (runs/18)

   * - 22
     - Release 1.2's report lives only in a patch on a copy of the
       repository. A new base built from the head loses it, and the
       head's bench and cases are release 1.1's, so the lock check fails on
       27 of its 49 files.
     - serious
     - The patch's RTL, model, cases, bench and checks are folded into the
       repository. The ECO stage stays, with the patch and the start
       database as inputs, for the next change after layout.
     - CI: ``signoff run --only lock,design,bench`` on the head with the
       bench's ``saturation`` run, and the own checks
       ``check-saturation-mutants`` and ``check-saturated-limit`` on the
       head's RTL

   * - 23
     - The 14 flops with an asynchronous clear are off the scan chains,
       because no ASAP7 scan flop has a clear. The AXI4-Lite and stream
       handshake registers are then untested by scan, and full scan does not
       hold.
     - serious
     - The scan swap gives the eight handshake flops a scan mux and an OR2
       that holds the clear off while ``scan_en`` is high. Only the three
       reset synchronizers and the core-ready synchronizer stay off, each
       with its reason in the specification.
     - run: the floorplan check (every flop outside the exclusions chained,
       each mux and clear gate on ``scan_en``) and ``make check-scan-shift``
       with the resets released and held low (runs/21)

   * - 24
     - A logic fix after the base layers are frozen needs a new base,
       because neither level has spare cells.
     - minor
     - Clusters of spare gates, an inverter, a buffer and a scan flop at a
       12 um pitch in each tile and 22 um at the top (*Bignay-GCE
       specification*, section Spare cells).
     - ``make spares`` at both levels, and the sign-off of both levels with
       the spares in (runs/20, runs/23)

   * - 25
     - The tile's Liberty views come from the flow's extraction, whose early
       clock-to-output arcs are up to 10.6 ps optimistic at SS against the
       sign-off's parasitics (``scan_out[2]``, ``res_data``), so the top
       reads hold out of the tiles better than it is.
     - minor
     - The tile's views are written from the sign-off command's own
       extraction of the routed tile, and the top's flow, sign-off, flat
       timing and hand-off read them.
     - ``make tile-views-compare``; flat timing inside the tiles reads the
       tile's own sign-off slack (28.0 ps setup, 11.4 ps hold)

   * - 26
     - At 12.5 um steps four of 32 bump-grid offsets are over the top's 2.5%
       share (2.69% at tile 6 at (62.5, 12.5) um), so the chip would have to
       keep release 1.0's offset. The top's M7 straps over a tile stand
       10.8 um apart, and up to 6 um of the tile's thin M6 supply pins carry
       the current to them.
     - serious
     - The M7 straps over the tiles stand at the pins' 5.4 um pitch with a
       VDD and VSS pair on each tile's centre line.
     - ``make ir-offsets-fine`` on the new layout (runs/22, runs/23)

   * - 27
     - The flat-timing annotation check passes a SPEF that lacks the
       parasitics of a net that ends on a port alone, such as the
       ``axil_phase`` output buffer's.
     - minor
     - The check counts every net with a driver and a port, and the view
       timing script uses the same check in place of its own.
     - the top's SPEF without ``axil_phase``'s net fails flat timing
       (runs/23)

   * - 28
     - A metal fix that takes a spare flop into a chain, as the
       specification describes, stops the floorplan check (the chain trace
       ends at the spare), and its item for spares on a chain can never
       fail.
     - serious
     - A spare's scan input is traced like any scan flop's. Each level lists
       the spares that fixes have taken, and the check fails a chained spare
       that is not listed or whose ``SE`` is not on ``scan_en``.
     - the tile's DEF with ``spare_flop_0`` put into chain 0 fails unlisted,
       passes listed, and fails with ``SE`` left tied

   * - 29
     - ``make spares`` fails on any fixed design (a taken spare's output is
       loaded), and nothing records which spares are used, so a second fix
       could take the same one.
     - minor
     - The spares report reads the same list, reports listed spares as
       taken, and fails an unlisted spare that is wired or a listed one
       that drives nothing.
     - the same DEF with and without the list

   * - 30
     - Every spare flop is on ``clk`` and none has a clear, and the
       specification gave no way to build a ``clk_axil`` register or one
       with an immediate clear.
     - minor
     - The specification builds one around a spare flop, with a hold mux
       on the divider's gate enable and the clear as data, and gives its
       cost.
     - none; a gate-level simulation of that register was not run

   * - 31
     - The spares were sized for half a pitch of extra wire, while a fix
       can wire a whole pitch there and back (up to 25 um in the tile and
       46 um at the top), and the load behind the delay table was not
       derived.
     - minor
     - The reach and the load (7.8 fF in the tile, 11.5 fF at the top) are
       derived, the delays are given at that load, and a mux added in metal
       is ruled out on the tile's near-critical paths.
     - none beyond the kit's tables; no timing run of a fix

   * - 32
     - Changes on ``scan_en`` are timed in no mode, since both of the top's
       modes fix it by case analysis. With a reset port low, ``scan_en``
       rising 2.0 ns after an edge releases the eight new clear gates with no
       recovery check, and the scan enables' setup goes unchecked. Timed as
       an input at 5.0 ns, ``scan_en`` misses setup by 436 ps at the far
       tiles' clock gates (its buffer tree takes about 3.2 ns at SS).
     - serious
     - The interface gives ``scan_en`` one whole ``clk`` cycle between a
       change and the next capture or shift edge, and the scan shift bench
       asserts that rule on its own changes. An own capture-mode check times
       ``scan_en`` and the reset ports as inputs with a two-cycle setup from
       ``scan_en``, and cuts the reset synchronizers' own clears, whose
       outputs it proves reach nothing in test mode. A balanced ``scan_en``
       tree is not built.
     - ``make check-capture-timing`` at SS and FF, which fails without the
       rule, and the scan shift bench's assertion, seen to fail with
       ``+scan_en_late=100``, and its count of changes with the clock
       running, seen to fail with ``+scan_en_hold``

   * - 33
     - The capture-mode check of row 32 times hold from ``scan_en`` at FF,
       but no repair of the flow sees those paths, since every repair runs
       in the signed-off modes where ``scan_en`` is constant. On the
       layouts of runs/23 the check missed hold by 5.5 ps at a scan enable
       in the output stream.
     - minor
     - The top's ECO stage reads the capture constraints as a second mode
       with one FF scene, cuts hold there from every start but ``scan_en``
       and the reset ports, fails if a near path starts elsewhere, and
       after the functional repairs mends only the ends that miss its
       10 ps margin. The capture mode's ``scan_en`` slew is not checked.
     - ``make check-capture-timing`` at FF, which failed on the layouts of
       runs/23 and passes after the repair (runs/24)

   * - 34
     - Release 2.1's metal-only change, first drawn as the transit flop and
       its ``ao22`` alone. A spare flop has no clear, so a core reset in
       mid-brick leaves the flag set. After the release the engine waits
       for its first brick with the flag still set, and ``STALL_INPUT``
       counts the idle cycles that the rule leaves out (in the bench's case
       with a reset after beat 300, 7 by the next read and more with every
       idle cycle). The same plan took the count's enable from the
       missing-brick net as a whole, which also feeds the stall register,
       so the freeze itself would have waited for a transit.
     - serious
     - The core reset's inverse enters the flop's D through a ``nor2``, so
       the flag clears at the first ``clk`` edge after ``rst_n`` falls, as
       the count does. The enable goes only to the loads of the
       missing-brick source whose fan-out ends at ``STALL_INPUT``'s
       register, and the change stops if a load reaches that register and
       another one.
     - The patched bench's ``stall_input`` run, case (d), and the change's
       mutant without the reset, which it catches
       (``make check-input-stall-mutants`` in the ECO's copy); equivalence
       of the ECO's netlist with the patched RTL's synthesis, and the
       forced-stall probe's freeze latency on the patched RTL
   * - 35
     - The top's worst drop over the bump grid was 2.32% at 106.9 mW. At the
       1.25 GHz estimate of 116 mW it scales to 2.52%, over the top's 2.5%
       share, and near the tiles, where nearly all the current follows the
       clock, any offset at 2.22% or more goes over. The plan offered a
       denser mesh, which can gain about 11% at most, and asked the chip's
       grid for the rest, which would bind the chip for both parts.
     - serious
     - The drop is judged at 1.25 GHz power at both levels, the top over the
       whole bump grid. The remedies stay inside the engine: the tiles' M7
       straps (row 39), a denser M8 and M9 mesh, and a new split of the 3%
       from the tile's measured drop. The chip's grid is not asked for more.
     - ``gce_tile_1250`` and ``gce_top_1250`` sign-off (ir: 0.33% and
       1.96%), and ``make ir-offsets-fine`` at 1.25 GHz power (48 of 48
       offsets within the share, worst 2.37%, runs/30)
   * - 36
     - The tile's outline holds 180 rows only up to 1,586 um2 of synthesized
       cells, 8 um2 over the first 800 ps netlist. At 1,587 um2 the
       floorplan grew the tile to 3,136 um2, over the 3,100 um2 goal, and
       the top's south pins, whose pitch followed the west area, moved to
       0.240 um without any floorplan error.
     - serious
     - The tile floorplan stops above 3,100 um2. The south pins keep release
       2.0's 0.288 um pitch, and the top floorplan stops if they do not fit
       west of the first tile.
     - ``make check-lef-pins`` (every pin of the top against release 1.2's,
       which release 2.0 kept) in the own checks; both floorplan guards seen
       to stop a bad input (runs/30)
   * - 37
     - The tiles, each taken down to the 0.432 um step on its own, left
       channels of 5.13, 5.56 and 5.13 um, not the 5.4 to 5.8 um stated.
     - minor
     - The tiles stand at one pitch of 153 steps (66.096 um) from the east
       edge, so every channel is 5.616 um.
     - the own targets check of the channels
   * - 38
     - The floorplan, pin and spine-cut figures were release 2.0's: 30-row
       spine bands with 14 and 15 placeable rows, 47% of the cut's tracks,
       and no global-route figure for the narrower bands.
     - minor
     - Section Speed grades gives release 3.0's figures (26-row bands, 10
       and 11 placeable rows, 50% of the cut), and the run records give the
       top's global-route overflow.
     - the top's global route: no edge over its capacity, 104% of what
       detailed routing can fill at worst (runs/30)
   * - 39
     - The top's M7 straps over each tile had a fixed offset that put a
       supply pair on the centre line of the 59.18 um tile. On the 60.53 um
       tile the pair stood 0.675 um off it, adding to the drop along the
       tile's thin M6 pins.
     - minor
     - The offset is taken from the tile's width in the power grid stage.
     - the ir checks of row 35
   * - 40
     - The SRAM read into the bank read register closes with +19.2 ps at
       800 ps on release 2.1's layout, with the memories' clock 40 ps ahead
       of the read registers, not the 60 ps planned, on the typical view
       alone. A memory clock 20 ps later would miss, and no check holds the
       lead.
     - minor
     - Section Speed grades gives the figure as an estimate. A check of the
       lead at the tree stage is not built and is listed as open.
     - ``make class-timing`` on the new layouts: +43.5 ps with a lead of
       60 ps (runs/30)
   * - 41
     - The slew margin of the last repair was said to cover slews "16% over
       the flow's", but 16% was the excess over the limit, and the flow's
       own reading of the pin was not recorded.
     - minor
     - Section Speed grades calls the 20% margin a judgement and says what
       was measured.
     - the sign-off's electrical check at both grades
   * - 42
     - The 1.25 GHz estimate scaled release 2.1's power and left out the
       larger tile's switching; on the plan's own 108 mW at 1.125 GHz it is
       116 mW, not 115.1 mW. The specification's 131 mW scales the memories'
       fixed 3 mW too, and scaled as the estimate is it would be 127.4 mW.
     - minor
     - The estimate is 116 mW. The 131 mW limit is the specification's and
       stands.
     - the sign-off's power at both grades
   * - 43
     - A spare flop taken for a ``clk_axil`` register stays on a ``clk``
       leaf, so its port paths get one ``clk`` period less the 890 ps port
       delay: -117 ps at 800 ps and -28 ps at 889 ps before any cell delay.
     - minor
     - Section Speed grades says that such a fix needs a multicycle
       exception with its reason and an assertion, or a register off the
       port paths.
     - none until such a fix is made
   * - 44
     - The plan said every other figure of the requirements holds at both
       grades, but the fast part's ``clk_axil`` is 625 MHz against the
       requirements' 562.5 MHz.
     - minor
     - The plan and the integration notes give the 625 MHz clock with the
       same 890 ps budgets.
     - the ``gce_top_1250`` port budgets in sign-off

The first round also worked these through and found them to hold: the main
schedule in a concrete case (one tile, one sweep, one plane), the bank
addresses, the rotator select, the 44-bit accumulator width, the 5,832-cycle
brick, the write bandwidth while computing, the tile and die estimate, the pin
counts on the west edge and the tile edge, the SRAM read stage (about 550 ps
of 889 ps) and the clock insertion (476 to 528 ps against 595 ps).

One change was made after the first round without a failing case behind it.
SRAM clock pins are hung about 60 ps ahead of the registers that drive them,
because the macros' 50 ps hold at every corner would otherwise need about five
buffers on each of some 800 inputs.
