..
   ===========================================================================
   first_route.rst : first pass through the clock tree and routing
   ===========================================================================

==========================
First Clock Tree and Route
==========================

.. sectnum::
   :suffix: .

Runs
====

The first pass took both levels from placement through the clock trees,
global and detailed routing, fill and GDS, to find what the flow and the
floorplan must change before closure. Timing repair after the tree was off
in the runs that reached routing (repair_iterations 0). C-RT-C and C-RT-D
ran the flow of commits e1f190c and 06b9d34. The runs are listed
in the following table, with figures at the stage each run reached.

========  ==========  ========  =========  ========  ========  ========  ===========================
Run       Level       Stage     WNS (ps)   TNS (ns)  Hold      Overflow  Outcome
                                                     (ps)
========  ==========  ========  =========  ========  ========  ========  ===========================
C-RT-A    dq_cluster  7_cts     -70.4      -12.3     -111.7    n/a       repair stopped, see 3
C-RT-B    dq_cluster  8_1_grt   n/a        n/a       n/a       7,177     stopped in global route
C-RT-C    dq_cluster  8_route   -204.5     -109.8    -143.4    2,307     DRT-0255, see 6
C-RT-D    dq_cluster  8_route   -233.0     -79.6     -191.3    1,688     DRT-0255, see 6
C-RT-E    dq_cluster  8_route   -182.5     -85.1     -169.4    1,893     pins on tracks, see 6
B-RT-A    dq_bank     7_1_tree  -1,610.4   -848.5    -1,827.2  n/a       stopped, see 2
B-RT-B    dq_bank     7_1_tree  -353.3     -114.2    -209.1    n/a       stopped, see 4
B-RT-C    dq_bank     8_route   -621.7     -371.5    -322.9    345       in detailed route
========  ==========  ========  =========  ========  ========  ========  ===========================

Clock port and macro pins
=========================

B-RT-A built the top's tree on the session-old partition views from
placement, whose clock pin carried 403.8 fF of unbuffered clock net. The tree
builder balanced the top's registers against that pin and inserted 258 delay
buffers (1,461 ps of latency at the core reset synchronizer, -1,610 ps of
setup). Its leaf search also hung group-buffer macros on leaves behind clock
gates and on the pclk tree::

   macro clock u_group_buffer.g_lane\[1\].u_sram.u_macro/wclk on clknet_1_1__leaf_pclk, 0.5 um away

The leaf search now traces each leaf back through buffers to its root and
takes only leaves of the macro's own ungated tree. Each clock port got a
BUFx16f at the pin, because the root buffer lands amid the sinks and the port
driver otherwise drives that wire (118.8 ps and 224 ps of slew at the
partition's port with sign-off's BUFx2). A buffer from the tree's own list at
the pin made the builder skip the net (CTS-0105), so the pin buffer is a
size the tree does not use.

Repair after the tree
=====================

In C-RT-A, setup repair after the tree ran 33 minutes without finishing its
first pass over 863 endpoints. A session of its own showed about 7 s a move
with the post-tree SDC, whose port delays follow a register's clock pin, and
2.3 s with plain port delays. Repair after the tree is therefore bounded by a
move count, set to 0 for this pass.

Partition latency against the top's
===================================

The partition's tree carries 61 delay buffers from the builder's latency
balancing between gated and free branches. Its view from the tree stage gives
a clock tree path of 370 ps (min) to 484 ps (max) at SS. B-RT-B held the
partition pins out of the top's tree and hung them on the node that arrives
that much ahead of the top's registers. The top's registers had a mean of
408 ps, so the target was -75.5 ps and all four pins ended on one node::

   block clock target -75.5 ps
   block clock u_cluster3/clk on delaynet_52_clk, 170.2 ps estimated, 176.5 um away

B-RT-C keeps the partitions on the tree as sinks, where the builder balances
the top against their clock tree paths (184 delay buffers). The latency of
both levels is the main timing item of the next pass.

Global route
============

C-RT-B overflowed at a layer adjustment of 0.25 (7,177, all but 136 on the
horizontal layers M2, M4 and M6), and the router spent a round of 50
iterations on each clock net whose double spacing it dropped. The overflow
lies at the west edges of the first two payload macros (x = 120 to 150 um),
where the write and read data of all four banks meet the macros' pins and
the read data must cross the macro row eastward over M6 alone::

   M2   198279   154903   78.12%   5 / 0 / 1412
   M4   201700   139515   69.17%   7 / 1 / 4163
   M6   139960    84795   60.59%   6 / 1 / 1466

C-RT-C clears the clock nets' rules ahead of global route, uses an adjustment
of 0.10 and leaves 2,307 of overflow to the detailed router. The macro row
and its channels are the floorplan item of the next pass.

Detailed route
==============

C-RT-C's detailed route stopped in its first iteration, 20% through, on pins
of bank 0's payload macro::

   Failed to find a path between pin g_bank\[0\].u_payload.u_macro/wdata_in[2] and source aps:
   ( 308 434 3 ) (Idx) / ( 119700 8700 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net net6751 in worker of routeBox ( 119700 7980 ) ( 123690 11970 ).

The macro (8.36 x 28 um) has about 200 signal pins on M4 along its west edge
and obstructs M1 to M4 over its whole area. Driver cells stood at x = 119.7
um, up to the 1.08 um halo, so the pin wires had no room to leave the edge.
This is the same place as the global-route overflow. Run C-RT-D adds a
placement blockage of 4.32 um west of each macro (macro_pin_keepout).

C-RT-D placed with the strips (setup +0.3 ps, hold -9.8 ps with ideal
clocks), reached global route with an overflow of 1,688 (setup -233.0 ps,
hold -191.3 ps without repair after the tree) and stopped again in detailed
routing on the same edge of bank 0::

   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_payload.read_data\[17\] in worker of routeBox ( 119700 0 ) ( 123690 3990 ).

The cells were not the cause. The router's pin access finds one via access
point for each macro pin and no planar one::

   #macroGenAp            = 2912
   #macroValidPlanarAp    = 0
   #macroValidViaAp       = 832

Every pin must therefore leave through a V4 via into the 0.1 um strip between
the macro's edge and its M4 obstruction, which holds about two M5 tracks for
some 200 pins. The cause was the row's height. With the macro on the core edge
(y = 1.08 um), the centre of every signal pin lay exactly half an M4 pitch
off the M4 tracks (track origin 0.012 um, pitch 0.048 um), on all 206 signal
pins of all four macros. The floorplan now raises the row by the fewest rows
that put the pins on the tracks, found from the macro's pins and the track
grid: four rows, to 2.16 um. The group-buffer macros of the top were already
on their tracks (208 of 208 pins). Run C-RT-E (commit 8052172) placed with
setup +1.0 ps, reached global route with an overflow of 1,893 and found a
planar access point for every macro pin::

   #macroValidPlanarAp    = 832
   #macroValidViaAp       = 0

Its detailed route ran past the place where the earlier runs stopped.

Both detailed routes were still running when the session's work stopped. The
router's marker counts after each iteration were as follows, which leaves
neither close to clean: the partition's overflow at the macro row and the
top's at the partition pins are to be removed at global route before the next
detailed route.

=========  =========  =========  =========  =========
Run        Iter 0     Iter 1     Iter 2     Iter 3
=========  =========  =========  =========  =========
C-RT-E     39,540     20,128     18,126     n/a
B-RT-C     45,491     19,932     18,971     10,711
=========  =========  =========  =========  =========
