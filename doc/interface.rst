Bignay-GCE interface
====================

``gce_top`` is the whole engine as the chip sees it. Bricks of charges and
their prefill potentials come in on a 128-bit AXI4-Stream, finished potentials
leave on a second 128-bit stream, and a 32-bit AXI4-Lite slave holds the level
shifts, status, counters and the kernel. Both streams and the core run on
``clk``. The AXI4-Lite port runs on ``clk_axil``, which the block makes from
``clk`` by dividing it by two, so there is no asynchronous crossing anywhere.
The eight MAC tiles (``gce_tile``) are hardened once, and their ports are
given at the end so that the tile can be checked on its own.

``MAC_COLUMNS`` is 8. Where a format depends on it, the rule for 7 columns is
given as well.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``
     - 800 ps (1.25 GHz) or 889 ps (1.125 GHz) by speed grade in functional
       mode, 5.0 ns in scan shift
   * - ``clk_axil``
     - a clock gate on ``clk``, enabled in every other cycle by a ``clk``
       register (functional mode only)
     - two ``clk`` periods, 1,600 ps (625 MHz) or 1,778 ps (562.5 MHz)

Every rising edge of ``clk_axil`` is also a rising edge of ``clk``, and a path
between the two domains is an ordinary single-cycle ``clk`` path.
``clk_axil`` is the generated clock on the gate's output, on edges 1, 2 and 5
of ``clk``. The gate passes one ``clk`` pulse in two, so ``clk_axil`` is high
for half a ``clk`` period in two (400 ps of 1,600 ps at 1.25 GHz). Only rising
edges are used. The two speed grades are one design with the same cycles at
every port and register, and differ in the clock alone.

The chip's control fabric drives the AXI4-Lite port from across the die, and
its copy of ``clk_axil`` must rise on the same ``clk`` edges as ours. Two
outputs give it the phase:

* ``axil_phase`` is a ``clk`` register that is 1 in exactly the ``clk`` cycles
  that end on a ``clk_axil`` rising edge. The fabric samples it on ``clk`` and
  aligns its own divider to it. It has a 400 ps output budget against ``clk``.
* ``s_axil_phase`` is a ``clk_axil`` register that toggles in every
  ``clk_axil`` cycle once the AXI4-Lite domain is out of reset (reset value 0).
  It has the 890 ps budget of the other AXI4-Lite ports, so it is only good at
  ``clk_axil`` edges. The fabric uses it to check, in its AXI4-Lite domain,
  that the alignment holds. It cannot be used to find the phase.

For example, with ``clk_axil`` rising at ``clk`` edges 2, 4 and 6:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``clk_axil`` rising edge
     -
     - yes
     -
     - yes
     -
     - yes
   * - ``axil_phase`` after the edge
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``s_axil_phase`` after the edge
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1

While the divider is in reset its gate stays open, so ``clk_axil`` runs at the
``clk`` rate and ``axil_phase`` is 1. Every register of the AXI4-Lite domain is
then clocked while it is held in reset. That domain leaves reset two
``clk_axil`` edges after the divider, so its first edges out of reset come at
the divided rate.
After every release of ``s_axil_aresetn`` the phase can be different, so the
fabric aligns again. In test mode both phase outputs have no meaning.


Ports of ``gce_top``
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 12 49

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - register, cleared asynchronously by the core reset
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a brick
   * - ``s_axis_tuser``
     - in
     - 3
     - ``clk``
     - [1:0] level, [2] kind (0 charge, 1 prefill)
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - output beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - register, cleared asynchronously by the core reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a brick
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite domain reset, active low
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``clk_axil``
     - byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_awready``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_axil``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_axil``
     - byte enables
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_wready``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_axil``
     - 00 OKAY, 10 SLVERR
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_bready``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - ``clk_axil``
     - byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_arready``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_axil``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_axil``
     - 00 OKAY, 10 SLVERR
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_rready``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``s_axil_phase``
     - out
     - 1
     - ``clk_axil``
     - toggles every ``clk_axil`` cycle after the AXI4-Lite reset
   * - ``axil_phase``
     - out
     - 1
     - ``clk``
     - 1 in the ``clk`` cycles that end on a ``clk_axil`` rising edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 90
     - ``clk``
     - one bit per scan chain
   * - ``scan_out``
     - out
     - 90
     - ``clk``
     - one bit per scan chain

The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` and never answers EXOKAY or
DECERR. The 90 scan chains are ``SCAN_CHAINS`` = 8 x ``TILE_SCAN_CHAINS`` +
``TOP_SCAN_CHAINS`` = 8 x 9 + 18 in the package, with both counts set from the
first synthesis.

Port budgets count from the mean clock arrival at the port registers. Every
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``, ``m_axis_*``
     - functional
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``s_axil_*`` (``s_axil_phase`` included)
     - functional
     - ``clk_axil``
     - 890 ps
     - 890 ps
   * - ``axil_phase``
     - functional
     - ``clk``
     -
     - 400 ps
   * - every port
     - scan shift
     - ``clk`` at 5.0 ns
     - 2.0 ns
     - 2.0 ns


Input stream
------------

A brick is 640 beats, whatever ``MAC_COLUMNS`` is. The first 512 carry the
halo-inclusive 16 x 16 x 16 cube of 16-bit signed charges and the last 128
carry the 8 x 8 x 8 prefill potentials, 32-bit signed. Charge index x' = x + 4
for output point x, so the cube runs from x = -4 to x = 11, and likewise in y
and z.

For beat b of a brick (0 to 639):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - beats
     - position
     - lanes
   * - 0 to 511, ``tuser[2]`` = 0
     - z' = b div 32, y' = (b div 2) mod 16, h = b mod 2
     - lane i = bits [16i+15:16i] = q[x' = 8h+i][y'][z'], i = 0 to 7
   * - 512 to 639, ``tuser[2]`` = 1
     - z = p div 16, y = (p div 2) mod 8, h = p mod 2, where p = b - 512
     - lane i = bits [32i+31:32i] = prefill[x = 4h+i][y][z], i = 0 to 3

So beat 0 holds q[0..7][0][0], beat 1 holds q[8..15][0][0], beat 33 holds
q[8..15][0][1] and beat 513 holds prefill[4..7][0][0]. With 7 columns the
lanes for x' = 15 and x = 7 are ignored. ``s_axis_tlast`` is 1 on beat 639
only. The level is ``tuser[1:0]`` of beat 0, and ``tuser[1:0]`` of the other
beats is ignored.

The input counts beats and only checks ``tuser[2]`` and ``tlast``. A beat whose
kind or ``tlast`` does not match its position sets ``ERROR.format`` and is
still written where its count puts it. The count does not resynchronize. A
brick that ends early with ``tlast`` on beat 600, for example, sets the error
and the next 39 beats are still taken as part of it. ``ERROR.format`` is set
once the bad beat is written, before the first output beat of its brick.

Bricks go to halves 0, 1, 0, 1 and so on from reset. A brick's charges go to
charge half h and its prefill to potential memory h. A half counts as loaded
once beat 639 has been written.


Output stream
-------------

A brick leaves as 128 beats of four 32-bit signed potentials, in the order the
bricks came in. For beat b (0 to 127), z = b div 16, y = (b div 2) mod 8,
h = b mod 2, and lane i = bits [32i+31:32i] = P[x = 4h+i][y][z].
``m_axis_tlast`` is 1 on beat 127 of each brick. With 7 columns the lane for
x = 7 is driven as zero. P is defined bit-exactly in *Bignay-GCE
specification*, section Arithmetic.

The output never freezes. A beat offered on the output is withdrawn only by a
core reset.


Throughput
----------

A brick takes 8 planes x 81 sweeps x 9 steps = 5,832 cycles of compute. With
the input always valid and the output always ready, consecutive bricks leave
the output at most 6,088 cycles apart, which is 5,832 cycles plus at most 256
of turnaround. The workload run of the testbench measures this and prints it
as ``FIGURE brick_cycles N``. At commit 7543267 it prints
``FIGURE brick_cycles 5832``, so bricks follow each other with no turnaround
beyond the compute itself.

The input is not the limit. While the engine computes, charge writes fit into
the cycles in which the banks are not read, which allows 2.5 beats per 9
cycles, so a brick's 512 charge beats take about 1,850 cycles against 5,832 of
compute. Because there are two halves, one brick can load while the one before
computes. The beats of the brick after that wait at ``s_axis_tready`` until a
half is free.


Stalls
------

The engine freezes its compute pipeline for either of two reasons. A freeze
loses nothing, and at the ports it only changes when beats are taken and sent.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - source
     - asserted while
     - seen at the ports
     - registers
   * - back-pressure
     - the output FIFO holds 5 or more of its 8 beats (``m_axis_tready`` held
       low). The 3 free entries take the beats that can still arrive before
       the drain freezes
     - compute and drain freeze. The input keeps taking beats for a free half,
       and the output sends again as soon as ``m_axis_tready`` returns
     - ``STALL_OUTPUT``, ``STATUS[1]``, ``STATUS[2]``
   * - missing brick
     - no brick is in flight and the next half is not loaded
     - compute freezes. The earlier brick drains and leaves on the output in
       full, ``tlast`` included
     - ``STALL_INPUT``, ``STATUS[1]``

A brick is in flight from its start until its last plane's results are
loaded into the result registers, which is the time ``STATUS[0]`` reads 1.
The missing-brick source is therefore also asserted after reset, while the
engine waits for its first brick, and after the last brick of a job, so
``STATUS[1]`` reads 1 whenever the engine is idle. Input writes, the output
stream and the AXI4-Lite port never freeze.

Input stall count
~~~~~~~~~~~~~~~~~

``STALL_INPUT`` tells the host how long the engine waited for the input
network. Up to release 2.0 it counted every cycle of the missing-brick source,
idle time included. From release 2.1 it counts such a cycle only while a brick
is in transit at the input port, so an idle engine leaves it unchanged and the
host can read it at any time between bricks.

A brick is in transit from the ``clk`` edge at which the port takes its first
beat until the edge at which the port takes a beat with ``s_axis_tlast`` set.
The port takes a beat at an edge where ``s_axis_tvalid`` and ``s_axis_tready``
are both 1. ``STALL_INPUT`` goes up by one at a ``clk`` edge when, in the cycle
that ends at that edge, the missing-brick source is asserted and a brick is in
transit. The edge that takes the first beat is therefore not counted, and the
edge that takes the beat with ``tlast`` is. A beat taken with no brick in
transit starts one unless its ``tlast`` is set. A pause of ``s_axis_tvalid``
or ``s_axis_tready`` in the middle of a brick is counted like any other cycle
of the transit.

For example, after a core reset the engine waits for its first brick and
``STALL_INPUT`` stays 0, however long the wait. The port takes beat 0 at edge
1,000 and beat 639 (``tlast``) at edge 2,400, with ``s_axis_tvalid`` low for a
while in between. The engine waits for this brick all along, so the count is
1,400 (edges 1,001 to 2,400) once beat 639 is taken, and stays at 1,400. If
the next brick starts at edge 2,500 while the first one computes, the
missing-brick source is not asserted and nothing is counted. Once the first
brick's last plane is loaded, the count goes up again in every cycle until
the port takes the second brick's beat 639, if that comes later, and then
stops. After the last brick of a job it stays where it is.

Transit follows ``s_axis_tlast`` at the port, not the beat count of section
Input stream, so a format error in ``tlast`` moves it. A brick with ``tlast``
on beat 600 ends its transit at beat 600, and beat 601 starts a new transit
that ends at the next beat with ``tlast``. A brick without ``tlast`` on beat
639 stays in transit into the next brick. An error in ``tuser[2]`` alone
changes nothing here. A core reset ends the transit at the first ``clk`` edge
after ``rst_n`` falls and sets ``STALL_INPUT`` to 0 at the same edge, so a
brick cut short by the reset is not counted after the release, and the first
beat taken after the release starts a new transit. ``s_axil_aresetn`` alone
changes neither the transit nor ``STALL_INPUT``.


AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit registers. The host uses aligned
addresses (``awaddr[1:0]`` and ``araddr[1:0]`` zero). Bits not listed read 0
and are ignored on write. The reset column gives the value after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4743_0008
     - 0x4743_0000 + ``MAC_COLUMNS``
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] busy (from a brick's start until its last plane's results are
       loaded), [1] stall register, [2] hold register, [3] half 0 loaded
       (from the write of its beat 639 until its brick starts), [4] the
       same for half 1
   * - 0x008
     - ``SHIFT``
     - RW
     - 0
     - [5:0] level 0, [13:8] level 1, [21:16] level 2, [29:24] level 3
   * - 0x00C
     - ``BRICKS``
     - RO
     - 0
     - bricks whose last output beat was sent, wraps at 2^32. Goes up at
       the ``clk`` edge after the handshake of a brick's beat 127
   * - 0x010
     - ``STALL_OUTPUT``
     - RO
     - 0
     - ``clk`` cycles with the back-pressure source asserted, saturates at
       2^32 - 1
   * - 0x014
     - ``STALL_INPUT``
     - RO
     - 0
     - ``clk`` cycles with the missing-brick source asserted while a brick
       is in transit at the input port (section Input stall count, from
       release 2.1), saturates at 2^32 - 1
   * - 0x018
     - ``ERROR``
     - RW1C
     - 0
     - [0] format, sticky. [1] saturation, sticky (from release 1.2)
   * - 0x01C
     - ``SATURATED``
     - RO
     - 0
     - potentials that saturated in the round to 32 bits, in the add of the
       prefill or in both, each counted once. Saturates at 2^32 - 1 (from
       release 1.2)
   * - 0x800 + 16w + 4l
     - ``KERNEL[w][l]``
     - RW
     - not reset
     - [15:0] coefficient of kernel word w (0 to 127), lane l (0 to 3)

Every other address reads 0, ignores writes and answers OKAY. A write to an
RO register has no effect and answers OKAY. ``wstrb`` applies per byte to RW
and RW1C registers, and for ``KERNEL`` only ``wstrb[1:0]`` count.

Lane l of kernel word w is the coefficient for level l. Word
w = 25c + 5b + a holds K(a, b, c) for a = \|dx\|, b = \|dy\| and c = \|dz\|,
so words 0 to 124 are used and 125 to 127 are storage only. For example,
K(1, 0, 2) of level 3 is at 0x800 + 16 x 51 + 12 = 0xB3C.

The kernel memory is read in every compute cycle, so ``KERNEL`` is open only
while ``STATUS[0]`` is 0. An access from a brick's start until its last
plane's results are loaded gets SLVERR, has no effect and reads 0. A kernel
access is performed in a cycle in which the sequencer is idle, and the
sequencer does not start a brick while an access is in progress, from the
cycle in which the core takes the access until it is performed. A response
that the host has not taken does not hold a brick back. The host
therefore loads the kernel before the first brick of a job. The kernel keeps
its contents through ``rst_n``.

Saturation report
~~~~~~~~~~~~~~~~~

From release 1.2 the engine reports potentials that saturate, so that the
host can tell when a level's shift is too small for its charges. A potential
P = saturate(r32 + prefill) saturates in the round when r lies outside the
32-bit range (r32 differs from r), and in the add when r32 + prefill does.
A potential that saturates in both steps counts once. For example, with shift
0, S = 2^31 and prefill 5, P = 2^31 - 1 saturates in both steps and adds 1 to
``SATURATED``. With S = 2^31 - 2 and prefill 5 it saturates in the add only.
Neither step looks at the padding lane of a 7-column engine.

A potential is counted at one ``clk`` edge, and ``SATURATED`` and
``ERROR[1]`` change together at that edge. With no freeze in between, the
potential in lane i of an output beat is counted 3 - i edges before the
potential in lane 3, and the potential in lane 3 is counted at the edge at
which the beat can first be offered. With ``m_axis_tready`` held at 1 and
the output FIFO empty, that is the edge at which ``m_axis_tvalid`` rises
with the beat. A freeze holds a potential that is waiting in the potential
unit, and it is counted once when the unit moves on, however long the
freeze lasts. With 7 columns, in a beat whose lane 3 is padding, lane i is
counted 2 - i edges before the edge at which the beat can first be offered.
Every potential of a beat is therefore counted by the time the beat is
offered, and a read accepted after the beat's handshake sees it.

A write to ``ERROR`` takes effect at the second ``clk`` edge after the
``clk_axil`` edge at which the AW and W handshakes complete. When a clear of
``ERROR[1]`` and a saturating potential meet at one edge, the bit stays set.
A core reset sets both ``SATURATED`` and ``ERROR[1]`` to 0 at the first
``clk`` edge after ``rst_n`` falls, and they stay 0 until a potential of a
brick that started after the release saturates. The potentials of a brick
that the reset cuts short are never counted after the release.

The slave handles one transaction at a time, and each is performed in the core
before it is answered. A read therefore sees every write answered before it.
The slave waits for both ``awvalid`` and ``wvalid`` and then raises
``awready`` and ``wready`` together. OKAY always means that the access was
performed. SLVERR means that it was not, except during a core reset, where it
only means that the access was not confirmed (section Resets).


Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer. No port accepts a transfer while the logic behind it is in
reset, with one exception. During ``rst_n`` alone the AXI4-Lite port stays up
to answer the requests it has taken. It sees the core reset through a two-flop
synchronizer on ``clk``, so an access can still be accepted at the first or
second ``clk_axil`` edge after ``rst_n`` asserts, and is then answered SLVERR.
From then until after the release the ready outputs stay low.

Both resets must be held low for at least 8 ``clk`` cycles. That covers the
synchronizer, the two registers of the tiles' reset, and the ``clk_axil``
edges that the AXI4-Lite side takes to see the core in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` alone
     - ``s_axil_aresetn`` alone
   * - release
     - synchronizer on ``clk``
     - divider through a synchronizer on ``clk``, then the AXI4-Lite domain
       through a synchronizer on ``clk_axil``
   * - minimum low time
     - 8 ``clk`` cycles
     - 8 ``clk`` cycles (4 ``clk_axil`` cycles)
   * - input stream
     - ``s_axis_tready`` low at once. Input FIFO and beat count cleared. The
       first beat taken after release is beat 0 of a brick for half 0
     - not affected
   * - output stream
     - ``m_axis_tvalid`` low at once. Output FIFO cleared, so a brick being
       sent is cut short without ``tlast``
     - not affected
   * - compute
     - sequencer, drain and half state reset (all halves free, none loaded,
       half pointers 0). Bricks in progress are lost
     - not affected
   * - registers
     - ``SHIFT``, ``BRICKS``, ``STALL_*``, ``ERROR`` and ``SATURATED`` to
       their reset values
     - kept
   * - memories
     - kernel, charge banks and potential memories keep their contents
     - kept
   * - AXI4-Lite port
     - stays up. ``awready``, ``wready`` and ``arready`` are held low from
       the second ``clk_axil`` edge after the assertion. An accepted
       request that the core has not performed is answered SLVERR (rdata 0)
     - all ready and valid outputs low at once. The request in flight is
       dropped and its response is lost
   * - ``clk_axil``
     - keeps running
     - runs at the ``clk`` rate until the divider is released, then divides
       again with a phase that can differ from the one before
   * - ``s_axil_phase``, ``axil_phase``
     - keep going
     - ``s_axil_phase`` 0 at once, ``axil_phase`` 1 from the first ``clk``
       edge after the fall, then as described under Clocks

Once the AXI4-Lite side sees the core in reset, it drops its request to the
core and answers SLVERR, so nothing is performed after the release. SLVERR
here only says that the access was not confirmed. A kernel write that meets
the assertion of ``rst_n`` may have reached the kernel memory, which is not
reset, so the host writes that word again.

After ``s_axil_aresetn`` alone, a request that was in flight may or may not
have been performed. The core side drops its acknowledge and never performs a
request twice. The fabric's AXI4-Lite master shares ``s_axil_aresetn``, as
AXI4-Lite expects, and aligns again with ``axil_phase`` after the release.

The two resets may overlap in any way and in either order. Each does what it
does alone, and the AXI4-Lite port raises its ready outputs only when its own
domain and the core are both out of reset.

How many cycles a port takes to become ready after a release is not part of
the interface. It is at least 2 ``clk`` cycles after ``rst_n`` rises, and at
least 2 ``clk`` cycles plus 2 ``clk_axil`` cycles after ``s_axil_aresetn``
rises. A transfer offered in the first cycle after a release simply waits for
ready, and is then performed once and normally.

``s_axis_tready`` and ``m_axis_tvalid`` drop as soon as ``rst_n`` falls, so no
beat moves at a ``clk`` edge after the fall. A beat at an edge that coincides
with the fall may or may not be counted as transferred, and on the input it is
discarded with the FIFO either way. In the same way a handshake at the
``clk_axil`` edge that coincides with the fall of ``s_axil_aresetn`` may or may
not happen.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - stream write and compute read on one charge bank
     - The read wins. Writes go into every cycle in which the bank is not
       read, frozen and idle cycles included, and the cycle in which a freeze
       ends belongs to the read that the freeze held. At the ports this only
       sets the rate of ``s_axis_tready``
   * - charges for a half that an earlier brick still uses
     - held off by ``s_axis_tready`` (once the input FIFO is full) until the
       half is free
   * - prefill into a potential memory that is still being read
     - held off by ``s_axis_tready`` (once the input FIFO is full) until the
       potential unit has read the last word of the earlier brick
   * - ``KERNEL`` access while a brick computes
     - SLVERR, no effect, rdata 0
   * - ``KERNEL`` access and the start of a brick
     - order free. Either the access is performed (OKAY) and the brick starts
       after it, or the brick starts first and the access gets SLVERR
   * - read and write of one register
     - one transaction at a time. A complete write (``awvalid`` and
       ``wvalid`` both 1) goes before a read offered in the same ``clk_axil``
       cycle
   * - ``awvalid`` without ``wvalid``, together with ``arvalid``
     - the read goes first, and the write waits for ``wvalid`` and for the
       read's response. The slave chooses by the valids at the ``clk_axil``
       edge before the one at which it takes the request, where it raises its
       ready: a complete write goes before a read, and a read before a write
       whose ``wvalid`` is 0
   * - ``SHIFT`` write while a brick computes
     - order free per plane: every potential of a plane takes the shift
       held at the ``clk`` edge at which the plane's results are loaded (old
       or new value). The host writes ``SHIFT`` while ``STATUS[0]`` is 0, and
       ``STATUS[0]`` falls at the edge at which the last plane's results
       load, so a write made once it reads 0 leaves the brick before it
       unchanged
   * - ``ERROR`` clear and a new format error in one cycle
     - order free, so the bit may stay set
   * - ``ERROR[1]`` clear and a saturating potential at one ``clk`` edge
     - the bit stays set (section Saturation report)
   * - counter read and counter update in one cycle
     - either value is returned
   * - ``rst_n`` or ``s_axil_aresetn`` and a transfer in flight
     - as given under Resets
   * - ``rst_n`` and ``s_axil_aresetn``
     - any overlap and order. Each acts as it does alone


Test mode and scan
------------------

``test_mode`` is 1 in the scan modes and static. It bypasses each reset
synchronizer with its port, and it makes the divider's clock gate pass
``clk``, so the whole block shifts on one clock. ``scan_en`` is the test
enable of every clock gate. Scan shift runs at 5.0 ns, and no chain is longer
than 256 flops.

Because ``scan_en`` reaches every scan flop and clock gate, the test program
changes it only with one whole ``clk`` cycle between the change and the next
capture or shift edge. With the 2.0 ns input delay at 5.0 ns, ``scan_en`` then
has 2 x 5.0 - 2.0 = 8.0 ns, less the clock uncertainty, to reach every pin.

Chains 0 to 71 go straight to the tiles, with chain k of tile t on top chain
9t + k. Chains 72 to 89 are the top's own. In the RTL the top's own
``scan_out`` bits and every tile's ``scan_out`` are tied to 0, and the chains
are stitched in layout. The flops of the reset synchronizers and of the
core-ready synchronizer, and the spare flops, are on no chain. Every other
flop with an asynchronous clear is chained, and ``scan_en`` at 1 holds
its clear off, so a reset port may be at either level during shift. In
functional mode ``scan_en`` must be 0 for the resets to act as given under
Resets.


Tile ports (``gce_tile``)
-------------------------

A tile computes one output row of a plane, column c for x = c. Every input is
captured in a register next to its pin, and ``res_data`` comes straight from a
register, so every path that crosses a tile pin starts or ends at a register
beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top. The tile
       registers it once more
   * - ``test_mode``
     - in
     - 1
     - static, 1 in scan modes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     - ``TILE_SCAN_CHAINS`` chains
   * - ``scan_out``
     - out
     - 9
     - tied to 0 in the RTL
   * - ``feed_stall``
     - in
     - 1
     - compute freeze, from the top's stall register
   * - ``feed_hold``
     - in
     - 1
     - readout freeze, from the top's hold register (back-pressure only)
   * - ``feed_charge``
     - in
     - 64
     - four charges, lane j = bits [16j+15:16j] = row[4w+j] for word w
   * - ``feed_charge_op``
     - in
     - 2
     - 0 none, 1 stage, 2 head, 3 tail, travels with ``feed_charge``
   * - ``feed_coef``
     - in
     - 16
     - coefficient for every column
   * - ``feed_tag``
     - in
     - 3
     - {valid, first, last}, travels with ``feed_coef``
   * - ``feed_res_sel``
     - in
     - 3
     - column whose result register is read out
   * - ``res_data``
     - out
     - 44
     - result register of the selected column

Timing is given in tile ``clk`` edges. A frozen edge loads nothing into the
registers that its freeze gates.

An operand captured in the tile input registers at an unfrozen edge E moves as
follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - what loads
   * - E
     - tile input registers
   * - E+1
     - the op is applied to the charge shift register, the column coefficient
       registers load, tags advance. The multipliers see P[c] and the
       coefficient in the cycle after E+1
   * - E+2
     - partial products (for example two 16 x 8 products) and tags
   * - E+3
     - 32-bit product and tags
   * - E+4
     - accumulator. With ``first``, acc = product. With ``valid`` alone,
       acc = acc + product. Without ``valid`` it holds. With ``last``,
       result[c] = (``first`` ? 0 : acc) + product

The charge shift register is P[0..10] of 16 bits, plus a 64-bit staging
register. Column c multiplies P[c]. It keeps all 11 positions with 7 columns
too, because word 2 lane 3 (row[11]) is loaded into P[10] and shifts down
from there to column 3. At every unfrozen edge the op does this:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - op
     - effect
   * - none
     - P[i] = P[i+1] (P[10] undefined)
   * - stage
     - as none, and staging = ``feed_charge``
   * - head
     - P[0..3] = staging lanes 0 to 3, P[4..7] = ``feed_charge`` lanes 0 to 3
       (P[8..10] undefined)
   * - tail
     - P[i] = P[i+1] for i < 7, P[7..10] = ``feed_charge`` lanes 0 to 3

Let T be the cycle in which step 0 of a sweep is at the multipliers. The top
sends word 0 with op stage so that it is captured at E = T-3, word 1 with head
at T-2, word 2 with tail at T-1 and word 3 with tail at T+3. Coefficient and
tags for step s are captured at E = T+s-2. Column c then sees row[c+s] at step
s. For example, column 7 needs row[15] at step 8, and word 3 put it into P[10]
at edge T+4, from where three shifts bring it to P[7] by edge T+7.

``feed_stall`` is captured at every edge in the tile's stall input register
(edge 1) and copied into a few local registers (edge 2) that drive the enables
of every clock gate of the compute registers. A top stall register that is set
at edge 0 therefore freezes the tile at edge 3 and later, and one that clears
at edge d lets it load again from edge d+3. ``feed_hold`` goes through the same
two stages and gates only the readout, which is the ``feed_res_sel`` input
register and the ``res_data`` register. The hold register is set only when the
stall register is, so the readout runs on while the compute waits for a
missing brick.

``feed_res_sel`` is captured at edge R unless held, and ``res_data`` loads
result[sel] at edge R+1 unless held. So ``res_data`` shows result[sel] two
unheld edges after the top drives the select.

The tile reset clears the tags of every stage, the op, and the stall and hold
registers. Data registers are not reset. The reset acts while a freeze is
asserted, because it forces the clock-gate enables on.
