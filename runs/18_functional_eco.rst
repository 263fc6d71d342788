Functional ECO: the saturation report on release 1.1's routed top
==================================================================

Release 1.2 adds ``ERROR[1]`` and ``SATURATED`` as a functional ECO
(specification, section Saturation report). These runs built the ECO from
the patch on a working build of release 1.1 (``make signoff`` of commit
12b98e8 gave SIGNOFF PASS at both levels and OWN CHECKS PASS), with 8
threads for layout and 4 for the checks. The figures below are from the
working tree that became commits 13040ca to 02459ff, unless a row says
otherwise.

The patch
---------

The patched RTL synthesizes to 16,751 cells with 4,295 registers, against
16,645 cells and 4,258 registers for release 1.1 (the sign-off's count).
``scripts/eco_patch.py`` found 37 new registers and 32 changed ones (the
read-data register ``response_rdata``, whose multiplexer gains ``ERROR[1]``
and ``SATURATED``), and wrote 313 cells: 276 gates and 37 flops. 234 nets of
the routed top were reused, one of them through an inverter.

The first patch keyed nets by their random patterns alone. Its layout
passed everything but equivalence: ``response_rdata[13]`` differed from the
synthesized netlist. Its cone in the ECO lacked ``stall_output_count[13]``,
because a routed net had matched a new one whose difference shows only on a
read of ``STALL_OUTPUT``, which 8,192 uniform patterns did not reach with
the other conditions. Keying each net by the leaves its cone reaches as well
parted them, and the next patch passed equivalence. Supports are not
compared when deciding which registers changed, since synthesis leaves a
redundant leaf in six unchanged registers' cones.

The layout
----------

.. list-table::
   :header-rows: 1

   * - layout run
     - cells added
     - repair
     - setup SS / hold FF, flow's extraction (ps)
     - what it showed
   * - start nets of the patch locked against repair
     - 312
     - sizes only
     - +30.1 / +12.6 (first), +56.2 / +10.5 (nearest driver)
     - sign-off: 34 pins over the 320 ps slew limit, the worst
       ``eco__19138_/A2`` at 507 ps on ``kern_rdata[14]``, whose new loads
       sit by the register file, 130 um from the flop
   * - start nets that load new cells may be repaired
     - 379
     - 66 buffers in 17 nets, 16 long wires
     - +35.3 / +11.2
     - over the goal of a tenth more cells than the patch
   * - loads join the buffer-tree net that passes nearest
     - 377
     - 65 buffers
     - +26.7 / +8.2
     - the old cones' buffers near the register file had already been
       removed as dead
   * - the same, dead gates removed only after the loads chose
     - 327 (then 330 with the final patch)
     - 13 buffers in 4 nets, 2 setup and 2 hold buffers
     - +52.8 / +12.6 (then +27.2 / +12.6)
     - the old buffers near the register file now feed the patch

The final stage removed 157 dead cells, moved 158 loads to a nearer net of
their buffer tree, and routed 735 nets again with 0 violations left by the
router. It took under three minutes.

Sign-off of the ECO
-------------------

``signoff run signoff/gce_top_eco.toml --record`` on the final layout passed
every check but ``levels``. Between the runs, a first hand-off through the
patched copy had rebuilt both levels from the copy (the tile through the
link to release 1.1's folder, the top from the patched RTL over the ECO's
files), because ``-o`` is not passed to make's sub-makes. The ECO's layout
was made again from its stage, ``LAYOUT_MADE=1`` now leaves such runs no
layout rule, and the hand-off runs from the repository. The rebuilt tile's
GDS no longer matched the tile's last sign-off run, so ``levels`` failed and
the power check counted the tiles by their Liberty alone (55.92 mW). After a
new run of the tile's sign-off (SIGNOFF PASS, the same figures), ``--only
power,levels --record`` gave 106.06 mW and passed both. The static IR drop
of that ``--record`` run (1.57%) was made with the tiles' power left out and
is not used; the release run gives the figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - cells added / removed / resized / moved
     - n/a
     - 330 / 157 / 0 / 0 (goals: at most 344, none moved)
   * - nets rerouted
     - n/a
     - 861 (goal: at most 1,033), on M1 to M7 and V1 to V6
   * - setup at SS / hold at FF
     - +63.0 / +12.4 ps
     - +43.1 / +12.0 ps; the worst setup path is the new count,
       ``saturated_count[0]`` to ``saturated_count[30]``
   * - power on the workload run (goal 118 mW)
     - 106.0 mW
     - 106.06 mW
   * - frozen table
     - n/a
     - ports, pins, pin order, outline, placement and clock tree kept;
       the 37 new flops and 157 removed gates excepted
   * - equivalence with the synthesized patched RTL, and with the RTL
     - n/a
     - pass, pass
   * - mutants, top draw
     - 93.3% / 95%
     - 93.3% / 95% (the draw has no mutant in the new lines)
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100% (776 lines, 348 branches)

``make eco-own-checks`` ran the project's checks in the patched copy on the
ECO's top and release 1.1's tile, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, feed pins / whole design
     - setup +222.5 ps at SS over 720 feed pins; FLAT TIMING PASS at SS and
       FF
   * - clock insertion and skew, flat
     - ``clk`` 435.8 ps (SS), 271.5 ps (FF), skew 85.0 and 61.2 ps;
       ``clk_axil`` 391.0 ps (SS)
   * - SLVT share of the engine
     - 11.9% of 108,772 cells
   * - clock-path edges
     - 0 of 22,696 clock-tree pins over the limit
   * - scan shift
     - SCAN SHIFT PASS (90 chains)
   * - stall probe, random-stall run
     - freeze latency 3, operand latency 5; 32,768 potentials with
       SATURATED equal to the model in each seed (538, 770, 1,093, 322)
   * - four-state reset
     - RESET X PASS
   * - saturation mutants
     - 28 of 32 caught, 4 listed survivors (127 s)

``make eco-saturated-limit`` passed in 640 s. ``make eco-lef-pins`` found
the ECO's abstract equal to release 1.1's (560 pins, 676 shapes), and the
two LEF files are equal byte for byte. The CI command from a clean clone
with an empty home folder passed in 10.4 minutes, the ECO's lock, design and
bench checks included.

Not checked: the mutant survivors that count without the valid flag and
leave the pulse register without reset are argued, not proved. The
sign-off's draw of mutants took none in the new lines, so the report's
mutants rest on the project's own check.
