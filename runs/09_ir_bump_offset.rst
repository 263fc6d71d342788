Static IR drop of the top against the bump grid's offset
========================================================

The chip carries 12 engines, and each copy can sit at another offset to the
chip's 50 um bump grid. The top's earlier figure (2.48% on VDD, runs/04) was
taken with the grid centred on the die only. We moved the grid in steps of
25 um over one period of the VDD and VSS checkerboard (a move of one pitch
swaps the two supplies, so x from 0 to 75 um and y from 0 to 25 um cover
every case at that step) and ran the sign-off's ``ir`` check at each offset
on the routed top of commit 1d08b71, with the feed points written by
``scripts/bump_sources.py --offset X Y``.

.. list-table::
   :header-rows: 1

   * - offset x, y (um)
     - VDD drop
     - VSS drop
     - worst place
     - verdict
   * - 0, 0 (centred)
     - 2.48%
     - 2.27%
     - kernel memory
     - pass
   * - 25, 0
     - 2.29%
     - 2.72%
     - kernel memory
     - fail
   * - 50, 0
     - 2.01%
     - 2.81%
     - kernel memory
     - fail
   * - 75, 0
     - 2.48%
     - 2.79%
     - tile 6
     - fail
   * - 0, 25
     - 2.43%
     - 2.22%
     - kernel memory
     - pass
   * - 25, 25
     - 2.58%
     - 2.21%
     - kernel memory
     - fail
   * - 50, 25
     - 2.47%
     - 2.26%
     - kernel memory
     - pass
   * - 75, 25
     - 2.55%
     - 2.21%
     - kernel memory
     - fail
   * - 0, 37.5
     - 2.27%
     - 2.25%
     - kernel memory
     - pass

The worst offset drops 2.81% (19.6 mV on VSS at the kernel memory), over the
top's 2.5% share. To find where the drop sits, we solved the VSS net at the
25, 0 offset with OpenROAD's static solver on the same database and the
instance powers of that sign-off run (it gave the same 2.72%), once with each
group of layers made almost ideal:

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - VSS drop
   * - none
     - 2.72%
   * - M9
     - 1.08%
   * - M8
     - 1.64%
   * - M7
     - 1.85%
   * - M5, M6 and their vias
     - 1.61%
   * - M1 to M4 and V1 to V4
     - 2.13%
   * - V6, V7 or V8 alone
     - 2.66 to 2.51%

Most of the drop is lateral, in the M9 and M8 mesh between the bumps. That
mesh already has 1.6 um straps at 5.4 um for each net (30% of the area per
net). The kit allows at most 2.0 um on M8 and M9 and asks 1.0 um of space
beside straps that wide, so the densest mesh holds about 33% per net; at the
offset above, a mesh 0.727 times as resistive still dropped 2.29%, and the
densest legal mesh is less than that. Halving M7's resistance gave 2.59% and
halving M5 and M6 gave 2.46%. No change of the grid within M8 and M9 brings
the worst offset under 2.5%, so the offset is fixed as a placement rule.

A finer scan with the same solver, at 12.5 um steps over the period and
6.25 um steps around the best point (38 offsets, both nets), put the lowest
worst-net drop at 0, 37.5 um, with 2.27% and 2.25%. Its neighbours 6.25 um
away drop 2.33 to 2.66%, so the rule is an exact position, not a range. The
sign-off ``ir`` check at that offset gave::

    PASS  ir           2 of 2 items passed, 208 s
    drop/VDD: 2.2707 % (at most 2.5), 15.9 mV at u_sequencer.u_kernel.u_macro (205.784, 81.024)
    drop/VSS: 2.2524 % (at most 2.5), 15.8 mV at u_sequencer.u_kernel.u_macro (205.784, 80.64)

The rule, stated in doc/integration.rst: every engine is placed so that a VDD
bump centre lies at (12.0, 68.5) um from its south-west corner, in R0, and so
a VSS bump at (12.0, 18.5) um. ``scripts/bump_sources.py`` now writes the
sign-off's feed points at that offset by default, and the margin to the 2.5%
share grows from 0.13 mV to 1.6 mV.

Not checked: offsets between the scan points other than around the chosen
one, and pads other than the assumed 16 um. The finer scan's solver runs are
not part of the repository; the figures that decide are the sign-off runs in
the first table.
