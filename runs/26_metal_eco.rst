Metal-only ECO: STALL_INPUT on release 2.0's routed top
=======================================================

Release 2.1 makes ``STALL_INPUT`` count only while a brick is in transit
(interface, section Input stall count) as a metal-only ECO on release 2.0's
routed top (specification, section Metal-only ECO). These runs used a
working build whose final DEFs and netlists are byte-identical to release
2.0's (runs/25), 8 threads for layout and 4 for the checks, at the commits
40599b4 to 1d0bdf8 and the working tree that followed.

The change and the estimate
---------------------------

The change script found the count's enable on four pins of two gates
(``_19459_``, an ``OA331`` with three, and ``_19462_``, an ``OA211`` with
one), both behind the inverter of the missing-brick register's ``QN``. The
same net also feeds the stall register's ``AO21``, which kept it. The take
strobe is the input FIFO's ``AND2`` ``_25135_`` (net ``_12618_``). The
estimate of rerouted nets, 45, was committed in 40599b4 before the first
layout run, from the 15 nets that the change touches and up to two
neighbours of each.

.. code-block:: text

   ECO: STALL_INPUT's enable on 4 pins of _19459_ _19462_
   ECO: take strobe _12618_
   ECO: spare_flop_45 taken for flop, 16.4 um from its place
   ECO: spare_inv_91 taken for inv, 1.0 um from its place
   ECO: spare_ao22_45 taken for ao22, 1.5 um from its place
   ECO: spare_inv_90 taken for inv, 1.2 um from its place
   ECO: spare_nor2_45 taken for nor2, 2.6 um from its place
   ECO: spare_nor2_5 taken for nor2, 11.5 um from its place
   ECO: spare_flop_45 joins chain 15 ahead of u_stream_out.entries\[116\]$_DFFE_PP_
   ECO: 15 nets to route again

The stage takes about 12 seconds. The router laid the 15 nets in a second
with no violation left, and moved no other net: the nets whose wiring
differs from the start are exactly the 15 that the stage unrouted
(``make eco-layers``: 9 kept nets with new wiring, 6 new nets, on M1 to M7
and V1 to V6).

Three first runs failed and were mended before the layout was made:

* the spares are dont_touch, so the first ``disconnect`` of a tied input
  stopped with ODB-0370; the stage now clears dont_touch on the spares it
  takes and on the tie nets it cuts;
* the second run stopped by design, since the spares it took were not yet
  in ``gce_top_SPARES_TAKEN``;
* the constraint check ran before any parasitics and read the timer's
  warning about that as an open endpoint. It now runs after extraction.

The first sign-off configuration listed M1 to M7 under ``[frozen] layers``,
read as the layers that the change may touch. The sign-off command reads
that key as the layers to hold, so ``frozen`` failed on all 13 of them
(``fail layer/M1: 13 changes``). The table now holds V7, M8, V8 and M9.

Results
-------

``signoff run signoff/gce_top_stall_input.toml --only
logic,timing,layout,decks`` on this layout passed all 22 checks it ran, in
16.3 minutes. The patched bench's runs (function group) were not part of it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs/25)
     - ECO
   * - cells added / removed / resized / moved
     - n/a
     - 0 / 0 / 0 / 0 (goal 0 each)
   * - nets rerouted
     - n/a
     - 15 (estimate 45)
   * - setup at SS / hold at FF, sign-off
     - +59.0 / +12.3 ps
     - +48.5 / +12.3 ps
   * - frozen table
     - n/a
     - base layers, ports, pins, pin order, outline, clock tree and the
       layers V7 to M9 unchanged
   * - equivalence with the patched RTL's synthesis, and with its RTL
     - n/a
     - pass, pass
   * - the top's abstract
     - n/a
     - equal to the start's byte for byte (``make eco-lef-pins``)
   * - masks that differ from the start's GDS
     - n/a
     - M1 to M7 and V1 to V6 (``make eco-masks``)

The worst setup path is now the input FIFO's ready register from
``s_axis_tvalid``, +52.3 ps in the flow's extraction against +62.1 ps
before: the take strobe ``_12618_`` drives two more pins 16 um away, and the
``AND2`` that drives it takes 38.9 ps. The path still closes with the spares
as placed, so no spare buffer was taken.

The whole run with ``--record`` on the same layout (14.0 minutes) gave
SIGNOFF PASS with 30 checks and wrote the ECO's figures to
``runs/signoff.csv``: 106.88 mW on the workload run (release 2.0: 106.89 mW),
IR drop 1.88% (VSS) at the rule's offset, as release 2.0, and
``bench_brick_cycles`` 5,832. Its mutant draw caught 27 of 30 (90%) and 19 of
20 control mutants. Mutant 30 (``read_request`` stuck at 1,
rtl/gce_sequencer.sv:206), which the workload run catches in release 2.0,
survived: the patch had held brick 1 at its first beat for an exact read of
``STALL_INPUT`` after brick 0, which moved brick 1's beats away from brick
0's first bank reads. Commit 332f168 lets the bricks stream back to back
again. On the RTL with that mutant the workload run then fails (``input
beats 6 cycles apart while a brick computed, at most 5 expected``), the bench
passes on the design, and the change's own mutant check still catches all 13
(12 by the bench, the transit that starts a cycle late by the random-stall
run). The exact read after one brick stays in the other runs.

The ECO's own checks in the patched copy, on this layout and release 2.0's
tile, all passed in 52 minutes (``make eco-own-checks``), among them the
capture-mode check (setup +2,088.8 ps, hold +17.3 ps) and the change's
mutants. A first ``make eco-handoff`` failed its README step, since the
copies of the spare list and the mask list came after it. Commit 4a4af16 puts
that step first. Its summary step failed too, because the tile's TT view of
this working build had been written again after the ECO's sign-off run. The
release run builds the views before either sign-off run.

The masks check was seen to fail twice. Against a stale GDS of the start
from an older build it reported 24 cells that only one stream holds and
moved placements in the top and the tile. With the allowed masks narrowed
to M1 to M6 and V1 to V5 on the right streams it failed on the new
``VIA_VIA67`` placements and on M7:

.. code-block:: text

   FAIL cell gce_top: the placements of child VIA_VIA67 differ
   FAIL layer 70/0 (M7) is not a mask that may change
   GDS MASKS FAIL

The scan shift check of the ECO's copy passed through all 90 chains. The
top's chain on ``scan_in[87]`` holds 239 flops with the spare flop, and
its polarity turned from ``same`` to ``inverted``. The floorplan check on
the ECO's DEF passed with the six taken spares and ``no spare flop on a
chain unless taken (1 of 50 chained)``.
