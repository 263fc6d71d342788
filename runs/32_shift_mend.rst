The shift of a brick's last plane, and the top's clock tree after it
====================================================================

A host that follows the interface writes ``SHIFT`` as soon as ``STATUS[0]``
reads 0 after a brick. The RTL of release 3.0 let that write reach the
last plane of the brick just computed. This record gives the fault, the
mend, the layout run that followed it, and the change to the top's clock
tree that the new placement needed. Times are UTC.

The fault
---------

``STATUS[0]`` falls at the ``clk`` edge at which the last plane's results
load, and the drain reads that plane's 64 results one a cycle after it.
The potential unit loaded each result's shift from the register file's live
``SHIFT`` output as the result entered it, so a write answered while the
drain was still reading the last plane changed the shift of the potentials
still to come.

The bench's registers run now writes ``SHIFT`` with the brick's level field
changed as soon as ``STATUS[0]`` reads 0 after a brick of level 2, and
compares every potential of that brick with the case (80e3b2f). On release
3.0's RTL it failed at beat 116 of the last plane:

.. code-block:: text

   beat 116 (z 7, y 2) lane 0: expected b5704ade, seen b5709b69

Beats 116 to 127 carried the new shift; beats 0 to 115 were right.

The mend
--------

The drain takes its level's shift at the plane start, where it already
takes ``plane_level``, into a register ``result_shift`` (reset 0), and the
potential unit takes that register in place of the live field (1ed322d). A
plane's potentials therefore use the shift in effect at the ``clk`` edge at
which its results load, which *Bignay-GCE interface* states in the ``SHIFT``
row of Where requests meet. Four flops were added at the top. On the
mended RTL the bench passed every run, and the top's function checks of the
sign-off (lock, design, bench, coverage, mutants) passed, with the same two
surviving mutants as release 3.0. The saturation proofs' harness follows the
new port; ``make check-saturation-mutants`` passed (28 of 32 caught, 2
proved equivalent, 2 at the limit, as before).

The first layout run
--------------------

Both levels were built to GDS at 1ed322d with 12 threads and signed off at
both grades. The tile's RTL did not change, and both tile configurations
gave SIGNOFF PASS with release 3.0's figures. Both top configurations failed
``record`` alone, since the four flops raised the cell area (3,885.4 um2
against 3,792.7) and the excepted endpoints (1,128 against 1,120: the new
flops under the scan enable's multicycle, setup and hold). The top's
figures there: setup +124.5 ps at 889 ps and +35.5 ps at 800 ps, hold
+12.0 ps, power 108.58 mW (889 ps) and 116.81 mW (800 ps).

Two own checks failed:

- ``clock-report``: skew 189.1 ps at SS over every flop and memory, against
  the limit of 100 ps. The registers of ``u_bank_read.g_tile[2]`` came at
  557.8 ps. Their gate, an ``ICGx1``, stood at x = 153 um, and the
  builder's double-spaced net from it to its tree's root buffer at
  x = 175.8 um was routed at 110 um round the spine's south band
  (y = 53 to 63 um), whose horizontal tracks are the die's tightest.
- ``clock-slew``: an edge of 288.6 ps at ``clkbuf_0__05374_/A``, the same
  net.

Global route of the top left 1,231 tracks over the adjusted capacity, on
1,201 gcell edges (release 3.0: 697).

The clock tree
--------------

Each try below re-ran the top from its clock tree stage on a copy of the
placed database, then the two clock checks. The tries of the first group ran
from the placement of the run above at 4 or 8 threads; those of the second
from a placement rebuilt at 7457fa0 (the same RTL) with 12 threads, the
count of the release runs. Skew is the clock report's at SS over every flop
and memory; "GR" is global route's tracks over the adjusted capacity after
repair.

.. list-table::
   :header-rows: 1

   * - try
     - skew (ps)
     - clock-slew
     - GR
   * - gates moved to the centre of their registers
     - 101.0
     - not recorded
     - 770
   * - the same, leaf trees on the default wire rule
     - 99.3
     - not recorded
     - 556
   * - the same, the builder's rule on the root nets alone
     - 96.4
     - not recorded
     - 1,250
   * - centred gates that land late move up a tree level, builder's rule
     - 135.9
     - not recorded
     - not read
   * - the same on the default rule
     - 90.6
     - fail: the west half net, 13 pins on 301 um, 105 to 119 ps
     - 313
   * - 12 threads: centred gates, default rule
     - 99.3
     - fail: 115.1 ps at ``u_bank_read.g_tile[6].u_charge_gate.u_icg/CLK``
     - 556
   * - 12 threads: the same, moving up only gates later than 24 ps
     - 99.3
     - fail: 7 pins, 114.1 ps at a memory's hang buffer
     - 1,119
   * - 12 threads: gates centred before the groups are drawn, default rule
     - 81.8
     - pass, highest 85.9 ps of 100
     - 272

The taps' nets, read on the routed top of the sixth try (SS, the flow's
extraction), showed why the gates still landed late: the groups had been
drawn from the gates' places in placement, so all of the bank read's gates
for tiles 1 to 7 hung on tap 1. Its net ran 278.6 um to 12 pins with an
84.1 ps edge, against 75 to 127 um on the other taps, and the clock pins
of tiles 2 and 3 came 42 to 48 ps after those of tiles 4 to 7. Moving the
gates before the groups are drawn hangs each on the tap nearest its
registers: tap 1's net fell to 148.3 um and a 60.0 ps edge.

The flow keeps the last try (fddd902). Its sign-off timing at 800 ps on the
working build: setup +21.4 ps, hold +12.1 ps (``--only timing``). The
tiles still come in two sets, columns 0 and 1 later than 2 and 3 by up to
48 ps (tile means 412.5 to 434.9 ps against 386.9 to 401.0 ps). The west
half of the H-tree, which also carries three memory hang buffers, arrives
15 ps after the east half, and tap 1 still drives five bank read gates and
two coefficient gates through delay buffers beside its tiles. The skew
window holds it, and nothing further was changed.
