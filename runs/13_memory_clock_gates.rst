Memory clock gates
==================

runs/12 put 23 mW of release 1.0's 133.6 mW in memory clock edges without an
access. Each memory wrapper now gates its macro's clock with the macro's own
``ce`` (commit 2ad24fb, specification section Power). This record follows
the runs from that change to a whole sign-off pass of the top at 106.0 mW.

Runs
----

**First top run (commit 2ad24fb in the working tree, not valid).** The sign-off run was started while the
layout was still being rebuilt, so its DEF, GDS and netlist came from two
builds. DRC and LVS found 296,818 wires of the database missing from the GDS,
and the top counted the tiles at no power (55.9 mW), because the tile's own
run had judged an earlier tile GDS. The run still showed the first real
fault::

    fail slew/func/SS: 11 pins over; worst u_potential.g_memory[1].u_memory.u_clock_gate.u_icg/GCLK 0.3869 ns (at most 0.32)

The RTL gate is the kit's smallest ICG, and the clock tree builder leaves
clock nets to itself, so nothing sized it up. The clock tree script now swaps
each memory gate to ``ICGx4_ASAP7_75t_L`` (83 ps into the macro pin).

**Clock tree trials (build/exp, no sign-off).** The script first hung each
gate on the tree net whose arrival looked right, as release 1.0 did with the
macro pins. The memories then landed 80 to 110 ps ahead of the registers,
because their buffers loaded the column taps after the balance and delayed
the tiles' clock pins by some 35 ps. Hanging them before the balance let the
balance's delay buffers delay two banks by 100 ps instead. The script now
hangs every memory on its nearest column tap before the balance, then settles
each macro to 45 ps ahead of the tiles' flops with delay buffers (or moves a
late one up a level). The lead is 45 ps rather than 60 because the skew
window now counts the memories too (clock report, below).

**make signoff (commit 1b4caa1).** Both levels rebuilt from synthesis (the new
clock-path limits changed the constraints). The tile passed, and the top
passed every check but the record (power 105.85 against 133.57 recorded), with
setup +92.1 ps but hold only +2.8 ps at FF on ``s_axis_tuser[2]`` into the
stream input FIFO. The own clock-slew check failed::

    FAIL 2 clock-tree pins over the limit, worst 107.0 ps at clock_memory_u_potential_g_memory__0___u_memory_u_macro/A

Both came from the potential memories, whose buffers hung on the west
interface group's input net through some 30 um of wire. They get a BUFx12f of
their own beside that net's driver now (commit 70e2be6).

**Top run (commit 70e2be6).** The potential memories' buffers saw 56 ps, but setup
failed by 0.5 ps on ``s_axis_tvalid`` to ``u_stream_in.entry[83]``, a path
with five hold buffers. The west interface group (2,504 registers) landed
27 ps after the tiles' flops: its tree is deeper than a column group's, and
release 1.0 had fed it from the H-tree's west half so that it would land with
the rest. Late by that much, its stream input registers needed hold buffers
at FF that the path could not afford at SS. The group is now fed from the
H-tree's root and balanced like the others (commit ec8ef9b). It lands at
379.8 ps at SS against column groups of 374 to 406 ps, and the flow's final
setup slack rose from 14.8 to 56.0 ps.

**Top run (commit ec8ef9b, --record).** SIGNOFF PASS, 29 checks::

    PASS  power        3 of 3 items passed, 183 s
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.8781 % (at most 2.5), 13.1 mV at u_sequencer.u_kernel.u_macro
        drop/VSS: 1.8551 % (at most 2.5), 13 mV at u_sequencer.u_kernel.u_macro
    figures: ... power_mw=106 ... setup_slack_ns=0.063023 hold_slack_ns=0.012444
    SIGNOFF PASS gce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run in the same build (the make signoff run of commit 1b4caa1,
SIGNOFF PASS, 28 checks) gives 6.267 mW, setup +28.0 ps and hold +11.4 ps. Its RTL did not
change; it was synthesized again because its constraints gained the
clock-path limit.

Clocks and the other checks
---------------------------

``make own-checks`` on the same layout (commit ec8ef9b) passes every check.
The clock report now counts the memories in the insertion delay and the skew
and measures each against the registers that drive it:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - SS
     - FF
   * - ``clk`` insertion, every flop and memory (limit 595 ps)
     - 435.8 ps
     - 271.5 ps
   * - skew over every flop and memory (limit 100 ps)
     - 85.0 ps
     - 61.2 ps
   * - skew over the flops alone
     - 49.1 ps
     - 40.5 ps
   * - ``clk_axil`` insertion (limit 714 ps)
     - 389.9 ps
     - 239.5 ps
   * - memories ahead of the registers that drive them
     - 27 to 64 ps
     - 21 to 45 ps
   * - worst hold slack at a memory input
     - 75.8 ps
     - 23.0 ps

The memories come less far ahead of their own drivers than of the tiles'
flops (45 ps), because the spine registers that drive them now land a little
before the tiles. Release 1.0 had them 40 to 110 ps ahead. In the top run's timing tables the
memory gates' enables meet setup at SS by 159.5 ps at the worst (the kernel
memory's, from the stall register) and hold at FF by 117.5 ps, and the paths
through a memory pin meet setup at SS by 94.8 ps and hold at FF by 22.4 ps
(estimates, as the memories have a typical view only). Flat timing into
the tiles gives +235.0 ps setup at SS and +34.3 ps hold at FF at the worst
feed pin, both from the stall and broadcast registers. The clock-slew check
judges every clock pin against the new limits: at most 42 ps in the tile
(limit 60 ps) and 87 ps in the top (limit 100 ps), at the memory gates'
outputs. The random-stall run passes with its guarantee and gate assertions
(4 seeds, 32,768 potentials, freeze latency 3). SLVT is 11.4% of 108,451
cells in the engine. Scan shift passes through all 90 chains, the stall probe
measures freeze latency 3 and operand latency 5, and the four-state reset
check passes.

Power before and after
----------------------

Release 1.0 is the clean-clone ``make signoff`` run of commit e4a5294 (runs/12);
after is the top run above and the tile run of commit 1b4caa1. Both from
``scripts/power_breakdown.py``, energy per brick over the workload's four
bricks.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - group
     - 1.0 mW
     - now mW
     - 1.0 nJ/brick
     - now nJ/brick
   * - 8 charge banks (Liberty plus 3.0 each)
     - 49.94
     - 33.18
     - 366.1
     - 243.2
   * - 2 potential memories
     - 12.41
     - 6.54
     - 91.0
     - 48.0
   * - kernel memory
     - 6.20
     - 5.39
     - 45.5
     - 39.5
   * - 8 tiles (their own runs)
     - 50.82
     - 50.13
     - 372.5
     - 367.5
   * - bank read registers, rotator and feed buffers
     - 4.77
     - 1.94
     - 34.9
     - 14.3
   * - clock tree
     - 2.99
     - 2.92
     - 21.9
     - 21.4
   * - stream output and its FIFO
     - 1.65
     - 1.51
     - 12.1
     - 11.1
   * - sequencer and kernel wrapper
     - 1.05
     - 0.99
     - 7.7
     - 7.3
   * - potential unit and its wrappers
     - 1.01
     - 0.63
     - 7.4
     - 4.6
   * - charge bank wrappers
     - 0.80
     - 0.74
     - 5.9
     - 5.5
   * - stream input and its FIFO
     - 0.75
     - 0.75
     - 5.5
     - 5.5
   * - memory clock gates and their enables
     - n/a
     - 0.10
     - n/a
     - 0.7
   * - charge writer, drain, registers and AXI4-Lite, stall control
     - 1.18
     - 1.18
     - 8.7
     - 8.6
   * - total (goal 118 mW)
     - 133.57
     - 106.00
     - 979.1
     - 777.0

The memories' Liberty power fell from 35.6 to 12.1 mW. The access counts
predicted 22.8 mW of the 23.5 mW for the clock pins alone; the rest is the
macros' other pins, which also switch less. A charge
bank's internal power is now 1.00 mW (33% of 3.03 mW), a potential memory's
0.14 mW and the kernel memory's 2.23 mW (74%).

The bank read group fell by 2.8 mW for a reason that is partly the memory
model's. Our fakeram model inverts its output at every edge with ``ce`` low,
on purpose, so that a consumer relying on a kept output fails. In release
1.0 that made the eight banks' outputs, the rotator and the feed buffers to
the tiles toggle in every idle cycle of the power simulation. Behind a gate
the model sees no such edge, and the outputs keep their last word. The kit's
Liberty says nothing about the real macro's output between accesses, so this
part of the saving is an estimate like the rest of the memories' power. The
potential unit's drop (0.4 mW) has the same cause.

The tiles' 0.7 mW comes from their new synthesis and layout, not from a
design change.

Other candidates
----------------

The top now sits 12 mW under its goal, so nothing else was changed. The
largest remaining groups are the tiles (50.1 mW, half of it the multipliers
doing useful work in compute cycles) and the 33 mW that the limits add to the
memories. Gating the tiles' multipliers in idle cycles, or holding their
operands still in empty slots, would save part of what the tiles draw in the
idle third of the run, at the cost of a new hardening and sign-off of the
tile. The top's clock tree (2.9 mW) is built of BUFx12f trunk and leaf
buffers, sized for the 100 ps skew window and the 595 ps insertion limit.

Not checked
-----------

The power figures rest on the memories' typical Liberty and the workload's
activity from a simulation without cell delays, as in release 1.0.
