Power of release 1.0 by group
=============================

Release 1.0 draws 133.6 mW at the top on the workload run (four bricks in
29,322 ns, typical corner), against the new goal of 118 mW. Before changing
anything we split the sign-off's power of both levels by function with
``scripts/power_breakdown.py``, which reads the run's ``power/instances.tsv``
and the final netlist. Registers and named cells go by their names, and every
other cell is charged to the registers it feeds (or, where it feeds only
macros and ports, to the registers that drive it). The runs are the
``make signoff`` runs of release 1.0 (commit e4a5294, clean clone). The
energy per brick is the power times the workload's length over its four
bricks, so idle cycles at the start of the run are spread over the bricks.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - group
     - mW
     - nJ per brick
   * - 8 tiles at 6.352 mW (their own runs)
     - 50.82
     - 372.5
   * - 8 charge banks (Liberty 3.21 to 3.27 each, plus 3.0)
     - 49.94
     - 366.1
   * - 2 potential memories (Liberty 3.19 and 3.22, plus 3.0)
     - 12.41
     - 91.0
   * - kernel memory (Liberty 3.20, plus 3.0)
     - 6.20
     - 45.5
   * - bank read registers, rotator and their feed buffers
     - 4.77
     - 34.9
   * - clock tree
     - 2.99
     - 21.9
   * - stream output and its FIFO
     - 1.65
     - 12.1
   * - sequencer and kernel wrapper
     - 1.05
     - 7.7
   * - potential unit and its wrappers
     - 1.01
     - 7.4
   * - charge bank wrappers (hold registers, address muxes)
     - 0.80
     - 5.9
   * - stream input and its FIFO
     - 0.75
     - 5.5
   * - charge writer, drain, registers and AXI4-Lite, stall control
     - 1.18
     - 8.7
   * - total
     - 133.57
     - 979.1

Each memory's Liberty figure is almost all internal power (3.03 mW of about
3.22 mW), and 3.03 mW is exactly the clock pin's 1.345 pJ at both edges of
every 889 ps cycle. The Liberty table has no ``when`` condition, so the macro
takes that energy whether it is enabled or not. By the read schedule, in the
32,984 cycles of the run a charge bank is accessed in 10,880 (4 of 9 compute
cycles plus 128 stream writes a brick), a potential memory in 1,536 (one read
per result and one write per prefill word of its two bricks), and the kernel
memory in 24,328 (every compute cycle plus the kernel load over AXI4-Lite).
About 23 mW of the 35.6 mW of Liberty power is therefore drawn by memories in
cycles in which they do nothing (8 x 3.03 x 0.67 + 2 x 3.03 x 0.95 +
3.03 x 0.26 = 22.8 mW). The 3.0 mW that the limits add to each memory is
fixed and is not ours to lower.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - group
     - mW
     - nJ per brick
   * - multipliers (partial products, product registers and their logic)
     - 3.148
     - 23.1
   * - accumulators
     - 1.014
     - 7.4
   * - clock tree
     - 0.763
     - 5.6
   * - charge shift register and input register
     - 0.636
     - 4.7
   * - coefficient registers
     - 0.401
     - 2.9
   * - clock gates
     - 0.240
     - 1.8
   * - result registers and readout
     - 0.133
     - 1.0
   * - stall and control
     - 0.018
     - 0.1
   * - total
     - 6.352
     - 46.6

Leakage is 0.01 mW of the tile at the typical corner, so threshold swaps
recover almost nothing. Half of the tile is the multipliers, whose operands
change in every compute cycle by design.

Conclusion
----------

The largest cause that our design controls is the memories' clock. Gating
each macro's clock by its access should save most of the 23 mW, which alone
reaches the goal. The tiles are the next largest group, and most of their
power is the multipliers and accumulators doing useful work in compute
cycles. Only what they draw in the idle third of the run could be saved, for
a new hardening of the tile and its sign-off. We change the memories first and
judge the rest against the result (runs/13).
