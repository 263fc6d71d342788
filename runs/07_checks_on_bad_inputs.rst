The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a bad input and failed,
as below. The flat timing, clock, target, slew and scan checks are in the
flat checks record.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model/test_model.py
     - the tie branch of the rounding changed to round half up
     - 15 failures, exit 1; passes again on the restored file
   * - scripts/check_floorplan.tcl
     - a DEF with one tile pin moved to the south edge; a DEF from before the
       scan stitch; a missing DEF
     - exit 1 each time
   * - tools/equiv.sh
     - a copy of the tile's stitched netlist with one XOR2 cell changed to
       XNOR2
     - NOT-EQUIVALENT, exit 1
   * - scripts/stall_probe.py
     - freeze limit 2; operand limit 4; an unparsable line; a cut-off report;
       a copy of the RTL with one extra stall stage
     - fails each time
   * - scripts/reset_x.py
     - a report with an unknown output; an unparsable line; a copy of the RTL
       whose response register has no reset
     - fails each time
   * - scripts/bump_sources.py
     - a DEF without the M9 VDD straps; a DEF with the four VDD straps under
       one bump removed; a missing DEF
     - exit 1 each time

The bench itself was seen to catch faults in the design: before commit
04c25ef the axil_reset and both_reset runs failed on ``s_axil_phase``, and
before commit 1988e0f the core_reset run failed on a transfer accepted at
the third ``clk_axil`` edge of a core reset.
