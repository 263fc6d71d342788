Top from placement to GDS, and its whole sign-off runs
======================================================

The top's clock is a designed trunk: from the south-west ``clk`` pin north,
then east along the band below the memories to an H-tree root at the middle
of the tile columns, whose four taps on the spine's centre line drive each
column's two tile clock pins and a leaf root for the spine's own registers.
The memories' clock pins are taken off before the tree and hung on the
register tree after it. The whole top, from synthesis to GDS, takes about
70 s on 8 threads.

Four whole runs of ``signoff run signoff/gce_top.toml`` decided something:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - failed
     - cause and fix
   * - 1
     - 1988e0f
     - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics,
       slack
     - The netlist reader refused 46 clock-tree cells named like their nets,
       which stopped every check that reads the final netlist and left those
       nets without parasitics. The tree script now names the nets apart.
       Setup missed by 1.3 ps on ``s_axis_tdata[26]`` into the input FIFO; the
       rebuilt layout met it.
   * - 2
     - f738bac
     - structure, crossings
     - Eight AXI4-Lite inputs are never read (the byte offset and four data
       bits that no register holds): listed with that reason. Synthesis had
       merged the reset synchronizers' test bypass into an OA222 with a
       consensus term, so with ``test_mode`` held at 0 the raw ``rst_n`` stayed
       sensitized to every synchronous-reset register. The bypass is now an
       inverter and an AO22 that synthesis keeps.
   * - 3
     - 1d08b71, with the bump sources
     - none (SIGNOFF PASS)
     - the tile's run at the same GDS and RTL passed, so levels passed too.
   * - 4
     - see the run table
     - recorded run
     - ``--record`` wrote runs/signoff.csv.

Figures of run 3 (SS with OCV unless stated):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func (SS / TT / FF)
     - +34.3 / +161.9 / +232.8 ps
   * - hold WNS, func (SS / TT / FF)
     - +31.1 / +20.6 / +12.4 ps
   * - clock arrival mean, clk (SS / FF), clk_axil (SS / FF)
     - 379 / 232 ps, 356 / 216 ps
   * - skew over the top's own registers, port skew
     - 31.0 ps, 23.5 ps
   * - placed cells, utilization (macros counted)
     - 27,953, 69.1%
   * - engine placed cells (top and 8 tiles)
     - 109,057
   * - router violations, DRC
     - 0, 0 (101,225 markers in rules that stock blocks break too, not judged)
   * - power on the workload run
     - 133.6 mW (119.4 mW of it in the memories and tiles)
   * - static IR drop with the bumps as sources
     - 2.48% VDD, 2.27% VSS (limit 2.5%)

The IR figure leaves 0.13 mV on VDD. The worst drop sits at the kernel memory
in the middle of the spine, between two VDD bumps and under a VSS bump. The
check counts each memory's Liberty power and the specification's 3 mW on top
of it, so it is stricter than the specification's 3 mW a memory; a bump grid
at another offset was not tried. Fed at every M9 strap the drop was 1.09%.

Sign-off times the top by the tile's Liberty views. Flat timing, insertion
and skew over every flop of the engine come from the project's own checks
(``make own-checks``), whose figures are in the run table.
