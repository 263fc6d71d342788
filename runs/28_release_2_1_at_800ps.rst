Release 2.1's layouts timed at 800 ps
=====================================

Before any change for the 1.25 GHz grade, we timed release 2.1's routed
layouts (release 2.0's tile and the ECO's top) at 800 ps to find what stands
in the way and why. The layouts were the working build that made release
2.1, at b044029, with the period taken from ``CORE_PERIOD`` as in b9379ca and
the configurations ``gce_tile_1250`` and ``gce_top_1250`` pointed at the
ECO's top. Two kinds of run were made:

* ``signoff run --only timing`` on each level, with the sign-off's own
  extraction at SS and FF;
* ``make class-timing`` (``scripts/class_timing.tcl``), the flat engine with
  both netlists, the top's parasitics from that sign-off run and the tile's
  from its sign-off extraction, which puts each endpoint's worst path in a
  class and splits the class's worst path into cells, wires and clock.

Sign-off at 800 ps
------------------

.. code-block:: text

   gce_tile_1250  FAIL slack setup/func/SS: -0.061565 ns, g_column[5].u_column.partial_low[8]$_DFF_P_/QN
                  to g_column[5].u_column.product[31]$_DFF_P_/D; 227 of 3888 endpoints miss, by 4.541 ns in all
                  figures: period_ns=0.8 setup_slack_ns=-0.061565 hold_slack_ns=0.011549
   gce_top_1250   FAIL slack setup/func/SS: -0.040502 ns, s_axis_tvalid to u_stream_in.s_axis_tready$_DFF_PN0_/D;
                  121 of 10216 endpoints miss, by 1.443 ns in all
                  fail min_period/func/SS: -0.061597 ns, g_tile[0].u_tile/clk; 8 of 8 endpoints miss
                  figures: period_ns=0.8 setup_slack_ns=-0.040502 hold_slack_ns=0.012336

Every other timing check passed: clock-pin slew, port skew, slew,
capacitance, the constraints and the exceptions. The top's minimum period
at the tile pins is the tile's own worst path, as its Liberty view states it.

Paths by class, flat, setup at SS
---------------------------------

Skew is the capturing register's late clock arrival less the launching
register's; the two registers of each tile path hang on one leaf, so the
clock costs nothing there beyond the derates that both share.

=============================================  ========  =========  =======  ========  ========  ========
class                                           worst     failing    cells    cell ps   wire ps   skew ps
                                                (ps)      endpoints
=============================================  ========  =========  =======  ========  ========  ========
tile: multiplier stage 2                        -61.6     520        30       722.2     3.5       -0.3
tile: multiplier stage 1                        -57.5     896        22       670.0     3.3       -2.3
stream ports                                    -42.6     125        12       344.8     7.7       port
tile: accumulate-and-hold loop                  -22.6     184        24       689.9     4.9       -1.2
tile: result register                           -21.7     216        24       689.9     4.9       -0.6
``clk`` to ``clk_axil``                         -8.5      11         14       644.0     8.5       -0.5
top: potential unit                             -4.0      1          13       659.8     6.6       +1.2
top: charge bank read to bank read register     +19.2     0          10       459.7     19.7      +40.2
top: sequencer                                  +22.5     0          16       623.2     3.1       0.0
top: kernel read to coefficient                 +71.9     0          10       449.7     20.5      +68.5
top: feeds into the tiles                       +121.6    0          14       441.3     46.0      -9.7
tile: stall to clock-gate enables               +135.5    0          5        381.8     16.9      n/a
=============================================  ========  =========  =======  ========  ========  ========

The failing endpoints of the tile classes count all eight tiles. Paths from
``scan_in`` into the tiles read -572.8 ps flat, because their multicycle
stands on the tile pins, which are hierarchical in the flat netlist; the
sign-off run, which times the tile by its view, applies it and passes them.
Hold at FF was above +11 ps in every class.

Diagnosis
---------

The tile's four failing classes are logic depth. Their paths are 22 to 30
cells of 670 to 722 ps, with under 5 ps of wire and no clock skew. The
multiplier's second stage adds the two partial products through a ripple of
full adders (``FAx1``, 24 of the 30 cells), the first stage's 16x8 products
end in the same kind of ripple, and the accumulate loop's 44-bit adder
behind the first-tag mux is 24 cells deep. Synthesis had built these for
889 ps, where its worst estimate was -43 ps on the first stage and the
routed tile met timing with 27 ps to spare, so it had no reason to choose
faster adders. The first remedy is therefore synthesis at 800 ps, before
any change to the RTL, judged at placement (runs/29).

The stream port class is logic depth and fan-out at the input port.
``s_axis_tvalid`` reaches the FIFO's take strobe, which drives the count,
the ready register and the write enables of 528 entry flops, through 12
cells after the 400 ps input delay. The output side is the same in small:
``m_axis_tready`` to the back-pressure register. Both can be written so that
the port's signal enters at the last gate, which the RTL does not do today.
``clk`` to ``clk_axil`` (the AXI4-Lite write's address decode into the
register file) and the potential unit's round are within 9 ps and are left
to synthesis at 800 ps.

The SRAM read into the bank read register, at +19.2 ps, gets 40 ps from the
memories' clock pins hanging ahead of the read registers (specification,
section Clock tree). It is an estimate on the memories' typical view with
the 10% derate, and it has the least margin of the top's own paths.

Not run here: power, IR drop and the own checks at 800 ps; they follow the
new layouts.
