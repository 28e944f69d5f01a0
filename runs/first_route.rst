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
C-RT-F    dq_cluster  8_route   -145.1     -65.9     -22.3     0         stopped at 465 markers, 7 to 9
C-RT-G    dq_cluster  final     -342.3     -297.0    -33.9     0         routed, 0 markers, see 10
B-RT-A    dq_bank     7_1_tree  -1,610.4   -848.5    -1,827.2  n/a       stopped, see 2
B-RT-B    dq_bank     7_1_tree  -353.3     -114.2    -209.1    n/a       stopped, see 4
B-RT-C    dq_bank     8_route   -621.7     -371.5    -322.9    345       in detailed route
B-RT-D    dq_bank     final     -730.8     -412.3    -303.2    345       8,612 markers, see 11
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

Macro region
============

C-RT-E's global-route overflow lay wholly in the gcell columns at and just
west of bank 0's macro (x = 120 to 130 um, 1,847 of 1,871), where a gcell
over the macro holds eight M6 tracks and nothing else. A count of the nets
whose pins lie on both sides of x = 121 um gave 1,072, falling to 458 at
x = 190 um. Only 122 of them reach a macro pin (the write data of banks 1
and 2); the rest join logic placed west of the macro to logic that global
placement had spread into the channels and over the macros (812 um2 of cells
in the macro region, against 2,419 um2 in the west half). The logic inside
the region was mostly queue entries and unnamed gates of the west half, not
the read-data path.

C-RT-F (commit 82a7f14) gives the region, from the first pin keep-out to the
last macro's halo, a partial placement blockage of 35% for global placement.
The region then held 285 um2 of cells. The first try stopped in legalisation,
since the detailed placer reads a partial blockage as a full one::

   [ERROR DPL-0036] Detailed placement failed.

(805 cells that global placement had put in the region), so the placement
stage now removes the blockage before legalisation. Global route then
reported no overflow, and the wirelength fell from 395,254 to 355,377 um::

   M2              232541        138053           59.37%             0 /  0 /  0
   M4              227030        111135           48.95%             0 /  0 /  0
   M6              180188         96627           53.63%             0 /  0 /  0
   Total          1169221        505689           43.25%             0 /  0 /  0

The same run buffers scan_en. In C-RT-E the port drove 2,166 scan flop and
clock gate pins itself (DRT-0120 named the net), because the functional SDC
holds it at 0 and repair_design leaves a constant net alone. The placement
stage lifts the case analysis for repair_design only; the port now drives
seven buffers.

Hold and the macro clocks
=========================

A session on C-RT-E's tree stage ran hold repair over 1,009 endpoints in about
six minutes (1,432 buffers, hold from -114.7 to -97.1 ps), so hold repair
after the tree costs far less than setup repair. What it could not mend was
the payload macros' write data::

   202.2 ^ g_lane[3].lane_uop[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   255.1 v g_bank[3].u_payload.u_macro/wdata_in[4] (fakeregfile_64x64)
   315.1 ^ g_bank[3].u_payload.u_macro/wclk (fakeregfile_64x64)
    50.0  369.8   library hold time
  -114.7   slack (VIOLATED)

The lane register sits behind a clock gate, which the tree clocks about
113 ps ahead of the ungated leaf that carried the macro, and that leaf took
67 ps at FF under the macro's clock pins. The setup slack of the same path is
+1,061.5 ps. Hanging the macro pins on the net above the leaf instead loaded
that net to 129.3 fF and 156.6 ps of slew and worsened setup at the tree stage
to -136.6 ps, so that try was stopped. C-RT-F gives each macro a BUFx4 of its
own beside its clock pins, fed from the net above its nearest leaf, and runs
hold repair after the tree in full: 3,806 hold buffers, hold +10.0 ps at the
tree stage (margin 12 ps) and -22.3 ps at global route. Cell area rose from
3,448.7 to 3,726.5 um2 (utilization 58.5%).

Setup after the tree is the open item. At global route the worst path runs
from one queue entry to another, both behind clock gates, with the launch
clock 135 ps later than the capture clock::

   550.5 ^ u_queue.g_entry[20].stored_valid$_SDFF_PN0_/CLK
  1665.1 ^ u_queue.g_entry[4].stored_entry[29]$_DFF_P_/CLK
  -145.1   slack (VIOLATED)

The tree builder's latency balancing inserted 62 delay buffers, in chains of
up to twelve ahead of the clock gates, and the chains differ from gate to
gate. The placed data met setup with ideal clocks (-6.1 ps), so the tree's
skew between gated branches, not the logic, sets the setup figure.

Tree-stage sessions on the placed database of C-RT-F (also C-RT-G's), outside the flow,
looked for the cause. The figures are at the tree stage, with placement
parasitics, and the latencies are the latest arrival at the 2,124 register
and macro clock pins at SS.

==========================================  =====  ======  ======  ==========
Tree variant                                Delay  Setup   Hold    Latency
                                            bufs   (ps)    (ps)    (ps)
==========================================  =====  ======  ======  ==========
As C-RT-F                                   62     -96.2   -97.2   345 to 539
-delay_buffer_derate 0.0                    62     -96.2   -97.2   same
-balance_levels                             62     -96.2   -97.2   same
C-RT-F with the delay buffers removed       0      -245.6  -297.5  218 to 541
Clock gates sized to ICGx2 before the tree  46     -92.0   -80.0   295 to 475
Clock gates sized to ICGx4 before the tree  36     -90.3   -83.1   279 to 459
Clock gates moved to their registers'       54     -72.5   -69.8   412 to 508
centre before the tree
==========================================  =====  ======  ======  ==========

Neither option of the tree builder changes its latency balancing. Without
the balancing the spread doubles. Stronger clock gates cut the latency by up
to 100 ps but leave the spread of about 180 ps and the setup figure within
6 ps. Moving each of the 45 clock gates to the centre of its registers
before the tree (then legalising) halves the spread to 96 ps and improves
setup by 24 ps and hold by 27 ps at the tree stage: the builder starts each
gated branch at its sinks' centre, and a gate left beside its enable logic
drives a long wire to it. That session ran after C-RT-G, on the same placed
database, outside the flow; the change is the first item of the next pass.

Detailed route of C-RT-F
========================

With no global-route overflow, C-RT-F's detailed route had 34,469 markers
after its first iteration and 15,021 after its second (C-RT-E: 39,540 and
20,128). They no longer gather at the macros but lie over the west half,
where the cells stand densest, mostly end-of-line keep-outs and shorts on
M2::

   4929 Lef58EolKeepOut M2
   1513 Short M2
   1493 Lef58EolKeepOut M4
   1244 Lef58EolKeepOut M3
   1176 Lef58SpacingEndOfLine M2

The counts after each of its eleven iterations were 34,469, 15,021, 13,646,
3,476, 1,911, 1,294, 1,028, 861, 648, 582 and 465. After the ninth, 556 of
the 582 markers lay in one patch of 9 x 10 um at the west edge (x = 5 to
14 um, y = 27 to 37 um), whose cells filled 95% of its area against about
60% elsewhere. 293 of its 874 cells were hold buffers (BUFx2), nearly all in
chains from the crossbar input ports to the lane registers, whose minimum
input delay of 0 ps at the mean clock arrival the specification's port
budget sets. The route was stopped there and the flow changed for run
C-RT-G: hold repair may use the HB delay cells, which the platform's
restriction on xp cells otherwise bars, the new hold cells get one site of
padding on each side for legalisation, and the router stops after at most
24 iterations.

Partition route and sign-off (C-RT-G)
=====================================

C-RT-G (flow at 4703e24, fill at 58097bc) repairs hold with the HB delay
cells and pads the new cells. Hold repair inserted 1,407 cells in place of
3,806 (hold +10.8 ps at the tree stage), and cell area fell from 3,726.5 to
3,592.7 um2. Setup at the tree stage came out at -128.5 ps against -93.5 ps
in C-RT-F. Global route had no overflow (wirelength 342,131 um, setup
-163.3 ps, hold -23.0 ps). The router's markers after each iteration were:

   30,312  12,070  11,271  1,890  666  289  208  163  82  43  27  27  4  3  3  3  0

It ended clean after its seventeenth iteration (58 minutes on eight threads),
with no antenna violation. The final stage first stopped in filler placement::

   [ERROR DPL-0050] No fillers found for LVTN.

since the fill list named only the RVT fillers; it now takes each filler in
all three threshold voltages. With the flow's own extraction the final
database reads setup -342.3 ps and hold -33.9 ps. The worst setup path
starts behind lane 3's clock gate, whose output drives a long wire::

   377.1 ^ g_lane[3].u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 395.9 ps
   571.7 ^ g_lane[3].lane_age[2]$_DFF_P_/CLK
  -342.3   slack (VIOLATED)

The clock gates stand where placement put them, beside their enable logic,
and the tree builder starts each gated branch at its sinks' centre. Placing
each gate at its registers' centre before the tree is the first item of the
next pass, with the balancing of the gated branches.

The first whole sign-off run of the partition (signoff run
signoff/dq_cluster.toml at 58097bc, all checks, func and shift, SS, TT and
FF) passes lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure (with scan_mode under [[allow]]), crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained and exceptions. It fails these:

==========  ==============================================================
Check       Finding
==========  ==============================================================
slack       setup -342.3 ps at SS (1,073 of 4,597 endpoints; +128.2 ps at
            TT, +205.3 ps at FF); hold -46.7 ps at SS, -34.8 ps at TT,
            -33.9 ps at FF on lane register SI pins; output setup
            -12.8 ps at pick_valid[1]
clocks      port skew 93.5 ps (at most 62.5 ps) at 2 of 1,008 port
            registers; clock slew 114.9 ps (at most 60 ps) at TT on 11
            clock pins behind lane 3's gate
electrical  30 pins over the 320 ps slew limit at SS (worst 415.2 ps); 7
            input ports reach logic with no buffer
mutants     25 of 30 mutants over all modules caught (83.3%, at least 85%);
            a bench case added in 235a721 raised it to 26 of 30 (86.7%)
            in a run of the bench and mutants checks alone
record      no row in runs/signoff.csv
==========  ==============================================================

Its figures: drc 0 violations of 258 rules, lvs matched (the kit has no LVS
deck, so signoff traces metal and vias to the cells' pins), static drop
0.49% of VDD (3.44 mV, limit 0.5%) at bank 0's macro, power 27.16 mW on the
workload at TT, of which 22.64 mW in the payload macros, wirelength
291,679 um, utilisation 57.5%.

Top detailed route
==================

Two router iterations on B-RT-C's global route, in a session of their own,
left 19,932 markers, of which 14,944 lay within 40 um of the west edge, among
the input registers and the head queue next to the rename pins (B-RT-C's
global-route overflow was there too). They are local: end-of-line keep-outs,
shorts and spacing on M2 to M4::

   4143 Lef58EolKeepOut M2
   2248 Lef58EolKeepOut M4
   2144 Short M2
   1704 Lef58EolKeepOut M3
   1483 Metal Spacing M3

A hold path of B-RT-C's global route shows a second item of the top's tree: a
leaf net of a head-queue entry spans about 100 um from y = 120 to 218 um, on
M2 and M3 (the router keeps the clock layers for the tree's upper nets), and
its last clock pin sees 886.5 ps of slew and 294.9 ps of wire delay. The
entry's registers stand along the whole west edge, beside their rename pins.

Each router iteration of the top took 16 to 26 minutes on six threads in
B-RT-C, so B-RT-D, the top's pass in this record, stops the router at
iteration 6 (seven passes) on B-RT-C's global route, to give a routed
database, GDS and a sign-off report. The router's markers after each pass were 45,491, 19,932,
18,971, 10,711, 9,708, 8,988 and 8,612, each pass taking 20 to 32 minutes on
seven threads. The final stage read the partition's final views (C-RT-G): the
flow's own extraction gives setup -730.8 ps and hold -303.2 ps. The west
strip's density and the head-queue leaves are the items of the top's next
placement.

The first whole sign-off run of the top (signoff run signoff/dq_bank.toml,
outline full) passes lock, design, bench, coverage, mutants (30 of 30 and 19
of 20), size, crossings, equiv, rtl, gatesim, placement, grid, antenna,
power, parasitics, corners, sdc, constrained and exceptions. It fails these:

==========  ==============================================================
Check       Finding
==========  ==============================================================
structure   18 unread inputs not under [[allow]] (low APB address bits and
            upper write-data bits); they are now under [[allow]], and
            structure passes in a run of its own
macros      the partition's abstract that the top was routed on (tree
            stage) differs from the final one in 12 places
routing     rules pass 4 of 38 items: end-of-line keep-outs on M2 to M4
            (1,224, 786, 1,120), cut spacing on V3 to V6 (513), cut
            shorts (106), mostly in the west input strip
lvs         237 shorts from the unfinished route
drc         806 violations of the kit's deck (M4 spacing 310 and 80, M4
            bends 102, M5 spacing 106, M6 spacing 54 and others), all in
            the west input strip
ir          6.71% on VSS and 6.20% on VDD (limit 1.5%), worst over
            u_cluster0 and u_cluster1 at x = 214.5 um; the cause is not
            traced yet
slack       setup -730.8 ps at SS (2,176 of 12,104 endpoints), -143.4 ps
            at TT; hold -410.1 ps at SS, -303.2 ps at FF; minimum pulse
            width -270.2 ps at 13 clock pins
clocks      port skew 392.6 ps at SS (at most 62.5 ps); clock slew
            840.8 ps at TT on 671 of 5,024 clock pins
electrical  2,328 pins over the slew limit at SS, worst 17.53 ns at the
            APB reset synchroniser's first stage; up to 38 pins over the
            capacitance limit
levels      the partition has no passing whole run
record      no row in runs/signoff.csv
==========  ==============================================================

Flat timing (make flat-timing, both netlists and signoff's SPEF of each
level) agrees with the top's worst setup path (-730.8 ps). Across the
partition boundary it reads -348.0 ps at SS where the top with the
partition's timing view reads -271.9 ps, so the view is 76 ps optimistic on
the pick outputs; crossing hold is +10.4 ps at FF in both.
