..
   ===========================================================================
   clean_build.rst : make signoff from a clean checkout, and the next pass
   ===========================================================================

=======================================
Clean Build and Second-Pass Experiments
=======================================

.. sectnum::
   :suffix: .

Runs
====

C-RT-H and B-RT-E are the partition and the top of one ``make -k signoff``
on a fresh clone of commit 36f3f7a, with an empty build folder and an empty
HOME, run as::

   make -k signoff FLOW_THREADS=12 BANK_THREADS=12 SIGNOFF_JOBS=10

It started at 01:39 and built synthesis, floorplan, pins, scan, grid,
placement, clock tree, repair, global and detailed route, fill, GDS and the
partition's views, then ran ``signoff`` on the partition, then built the top
the same way and ran ``signoff`` on it, then the scan shift simulation, flat
timing and the target scripts. Commit 36f3f7a is the flow of 58097bc with
two changes: the partition's clock gates are moved to their registers before
the tree, and make signoff keeps going past a level whose sign-off run fails
(section 2). The other runs in this record are experiments for the next pass,
each on a database of this build or of B-RT-D, outside make, at two or three
threads.

========  ==========  ===========  ========  ========  =========  ========  ========  ==============================
Run       Level       Flow         Stage     WNS (ps)  TNS (ns)   Hold      Overflow  Outcome
                                                                  (ps)
========  ==========  ===========  ========  ========  =========  ========  ========  ==============================
C-RT-H    dq_cluster  36f3f7a      final     -324.6    -259.7     -41.2     0         clean build; router clean;
                                                                                      sign-off OPEN, exit 0
B-RT-E    dq_bank     36f3f7a      8_1_grt   -1193.9   -608.9     -696.3    8,917     clean build; stopped in the
                                                                                      router's fourth pass
C-TR-A    dq_cluster  c391be2      8_1_grt   -140.8    -82.1      -25.7     0         in the flow
C-PL-F    dq_cluster  345e8f3      6_place   -6.1      -0.01      -8.9      n/a       in the flow
B-IR-A    dq_bank     c829f7e      ir        n/a       n/a        n/a       n/a       in the flow (views)
B-PL-C    dq_bank     8b08552      6_place   +0.4      0          -29.4     0 (grt)   in the flow
B-TR-A    dq_bank     8b08552      8_1_grt   -203.6    -193.6     -19.8     0         in the flow
B-TR-B    dq_bank     8b08552      7_1_tree  -185.8    n/a        -140.7    n/a       not adopted
B-TR-C    dq_bank     8b08552      8_1_grt   -208.8    n/a        -18.0     0         not adopted
B-RT-F    dq_bank     8b08552      final     -178.9    -164.6     -10.2     0         top routed on the new
                                                                                      floorplan; 838 markers
========  ==========  ===========  ========  ========  =========  ========  ========  ==============================

Setup at SS, hold at FF, with the flow's own estimates or extraction at the
stage named; the sign-off figures are in the sections. B-TR-B's figures are
those of its first option (size 10, diameter 10).

Clean build
===========

Make signoff past a failing level
---------------------------------

In make, a prerequisite that fails stops every target that depends on it,
order-only ones too, even under ``-k``. The partition's sign-off run exits 1
while it fails, so the top was never built or signed off from make. Since
36f3f7a each sign-off run and each script writes its exit status to
build/signoff/STEP.status and returns 0 to make; the ``signoff`` target then
lists every status and fails unless all are 0, and a missing status fails
too. A sign-off run that is OPEN (every failure on the pending list) exits 0,
one with a failure off the list exits 1.

Partition (C-RT-H)
------------------

The 45 clock gates moved 13.7 um on average to the centre of their
registers before the tree. Figures against C-RT-G, the same flow without the
move:

===========  ===============  ===============
Stage        C-RT-G           C-RT-H
===========  ===============  ===============
7_1_tree     -96.2 / -97.2    -80.2 / -68.9
7_cts        -128.5 / +10.8   -139.9 / +10.5
8_1_grt      -163.3 / -23.0   -232.1 / -34.2
final        -342.3 / -33.9   -324.6 / -41.2
===========  ===============  ===============

(setup at SS / hold at FF, ps). The router ended clean after twenty passes
(55.5 minutes on twelve threads); global-route overflow 0; 1,250 hold cells;
27,255 cells, 3,575.1 um2.

The worst path at global route shows why the early gain was lost: the gate
of g_lane[3] is an ICGx1, and after the tree it drives only its branch's root
buffer, which the builder put at the branch's centre, away from the gate::

   19.6   306.4  159.7  347.7 ^ g_lane[3].u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   15.0    32.1   68.7  416.3 ^ clkbuf_0_g_lane[3].lane_clk/Y (BUFx12f_ASAP7_75t_L)

Section 3 moves the gate again after the tree.

The partition's sign-off run (signoff run signoff/dq_cluster.toml, files of
36f3f7a) is OPEN and exits 0: 23 checks pass, mutants among them; slack,
clocks, electrical and record fail, all under pending rows:

==========  ==============================================================
Check       Finding
==========  ==============================================================
slack       setup -324.6 ps at SS (1,076 of 4,597 endpoints), output
            pick_valid[1] -6.6 ps; hold -72.0 ps at SS, -51.9 ps at TT,
            -41.2 ps at FF (lane register SI pins, 43 endpoints at SS)
clocks      port skew 103.7 ps at SS (13 of 1,008 port registers), clock
            slew 111.7 ps at TT on 11 pins behind g_lane[3]'s gate
electrical  17 pins over the 320 ps slew limit at SS (worst 363.3 ps);
            ten inputs meet logic with no buffer (section 4)
record      runs/signoff.csv is not written yet
==========  ==============================================================

Top (B-RT-E)
------------

The top's stages ran on the partition's views from C-RT-H, with these
figures (setup at SS / hold at FF, ps):

===========  =================  ====================================
Stage        B-RT-E             Note
===========  =================  ====================================
6_place      -3.3 / -84.2       6,227.8 um2 of cells
7_1_tree     -259.5 / -179.1
7_cts        -247.5 / -170.0    no hold repair (flow of 36f3f7a)
8_1_grt      -1193.9 / -696.3   overflow 8,917, 1,009,980 um of wire
===========  =================  ====================================

The detailed router's passes left 113,586, 81,287 and 79,625 markers, about
15 minutes a pass on twelve threads; its fourth pass (the first with the
router's wider rip-up) reached 40% in 29 minutes. At that rate the six
remaining passes, GDS and the top's sign-off run would have ended well after
the session's end, so the build was stopped at 04:57, three hours and
eighteen minutes after it started, in the router's fourth pass. make signoff
has therefore rebuilt the partition, its views and its sign-off run from a
clean checkout, and the top up to its global route, but not the whole block.

B-RT-D's placement had routed globally with an overflow of 1 straight after
placement, and the same test on B-RT-E's placement gave 8,917. With the
partition views of C-RT-G instead of C-RT-H, the same flow and floorplan gave
6,679 (B-PL-D), so it is the top's flow after c8bd9a4 on the old floorplan,
not the partition's new views, that made the floorplan fail. Section 6 gives the floorplan's fix, and B-RT-F routes the top with
it on C-RT-H's views.

Partition clock gates after the tree (C-TR-A)
=============================================

After clock_tree_synthesis each gate drives only the root buffer of its
branch, so the same move, run a second time, puts the gate beside that
buffer, and the strong leaf buffer above drives the long wire. On C-RT-H's
placement, with tree, hold repair and global route run outside make:

===========  ================  =================
Stage        C-RT-H            C-TR-A
===========  ================  =================
7_1_tree     -80.2 / -68.9     -86.2 / -86.4
7_cts        -139.9 / +10.5    -93.9 / +9.8
8_1_grt      -232.1 / -34.2    -140.8 / -25.7
===========  ================  =================

The second move is 4.7 um on average; the gates' output nets are about 2 fF.
TNS after repair went from -71.9 to -27.8 ns. The tree-stage figures,
estimated before repair, are slightly worse; every later one is better. The
move is in the flow since c391be2.

Partition input buffers (C-PL-F)
================================

signoff's port_buffers item found ten partition inputs meeting logic
directly. On C-RT-H's global placement, place.tcl with ``buffer_ports
-inputs`` inserted 260 input buffers; a script outside the flow then found no
input but clk driving anything other than a buffer (268 did in C-RT-H's
placement, most of them into flops, which the check accepts). Setup after
placement stayed at -6.1 ps, hold went from -9.4 to -8.9 ps. In the flow
since 345e8f3.

Supply pins and the top's static drop (B-IR-A)
==============================================

B-RT-D's sign-off run read 6.20% of drop on VDD and 6.71% on VSS, worst at
the partitions at x = 214.5 um. The tool's current file shows where the
current went: every partition's current entered its M6 straps at one point
each, in the middle of the strap (x = 214.515 um, the centre of a 211 um
pin shape), fed from the M7 strap just west of it::

   M6,213.6800,60.2970,M6,214.5150,60.2970,7.511e-03
   M6,213.6800,16.0170,M6,214.5150,16.0170,7.014e-03

The drop analysis draws a block's current at the centre of each pin shape.
B-IR-A rebuilt B-RT-D's database from its DEF with the partition's abstract
written with every supply strap as abutting 10.8 um pieces (one M7 strap
pitch of the top; 280 pieces, the same metal) and ran ``signoff run
signoff/dq_bank.toml -D outline=irtest --only ir``:

=====  ======================  ==========================================
Net    B-RT-D                  B-IR-A
=====  ======================  ==========================================
VDD    6.20%, at u_cluster1    2.18% (15.3 mV), at group-buffer lane 3
VSS    6.71%, at u_cluster0    4.35% (30.4 mV), at group-buffer lane 4
=====  ======================  ==========================================

A run of signoff's macros check on that database with the split abstract
passed every item (its only failure was the now stale pending row). The
split is in views.tcl since c829f7e.

What remains is in the west: the worst VSS points are the group-buffer
macros of the first column (x = 21.5 um) and the head-queue registers of the
input band (x = 14.3 um, 27.7 mV). The bump grid of the specification puts
VSS bumps at x = 47.5 um and east of it, so nothing feeds VSS within 47 um of
the west edge, where the input band, the head queue and the first macro
column stand. The grid's horizontal M8 straps (1.6 um at 21.6 um) carry that
current east. This is an item of the next pass (denser M8 and M9, which no
signal uses); it has not been tried.

Top floorplan: a channel before the first macro column (B-PL-C)
===============================================================

All 8,612 of B-RT-D's router markers lay at x = 10 to 30 um, between the
input band's fence (x = 1.1 to 15.1 um) and the east edge of the first
group-buffer column (x = 17.3 to 25.6 um), and there in the gaps between the
column's macros (y = 144 to 160, 96 to 112, 40 to 56 and 0 to 16 um). The
macros' pins face west, so the first column's pins met the input band with no
room between, while the second column, with a 14 um channel to its west, had
no marker. The floorplan now puts the same channel before the first column
(the tap-row channel, 14 um), and the width check of the outline counts it;
die and partition positions do not move. B-PL-D is the same flow without the channel,
with the same views; the channel alone takes the overflow from 6,679 to 0.

Global route straight after placement (no tree) shows the effect; all at
three threads with the same settings. The top's synthesis of the clean build
and the one these experiments read differ only in source paths: the channel
floorplan placed from each gave the same database, byte for byte.

==========================================  ========  ============
Placement                                   Overflow  Wire (um)
==========================================  ========  ============
B-RT-D's (c8bd9a4, synthesis of c8bd9a4)    1         803,510
C-RT-H's build, B-RT-E (36f3f7a)            8,917     1,009,980
channel (B-PL-C)                            0         566,521
no channel, C-RT-G's views (B-PL-D)         6,679     964,801
==========================================  ========  ============

Hold repair at the top (B-TR-A)
===============================

The top repaired no hold after the tree (repair_iterations 0), and B-RT-D
ended at -303.2 ps at FF. cts.tcl now repairs hold in full with the HB delay
cells freed, as the partition does. The first try, with the new cells padded
by a site, crashed the detailed placer::

   4# dpl::PlacementDRC::checkPadding(...)
   Segmentation fault ... /work/main/flow/dq_bank/cts.tcl

Without padding, on B-PL-C: 3,766 hold cells, hold +6.8 ps and setup
-194.6 ps after the stage (tree stage -187.5 / -139.5 ps); global route with
overflow 0, setup -203.6 ps, hold -19.8 ps, 594,636 um of wire. B-RT-C, on
the old floorplan without hold repair, read -621.7 / -322.9 ps with an
overflow of 345 at the same stage.

Long clock leaves at the top (B-TR-B, B-TR-C)
=============================================

B-RT-D's worst clock slews were on head-queue leaves about 100 um long. The
tree builder's log shows the cause: an entry's 512 registers stand in a strip
4.4 um wide and 140 um tall along the west edge, the H-tree halves that
region across alternate directions, and its clusters may span 50 um::

   [INFO CTS-0024]  Normalized sink region: [(5.81185, 7.96085), (10.1919, 147.855)].
   [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.

B-TR-B tried the builder's own options on B-PL-C's placement: with
``-sink_clustering_max_diameter 20`` an entry got 18 leaf buffers (38
before), with ``-sink_clustering_size 10 -sink_clustering_max_diameter 10``
52 and with ``-sink_buffer_max_cap_derate 0.4`` 57, but the leaves still
spanned 50 to 90 um.

B-TR-C cut every leaf whose sinks spanned more than 20 um along its longer
side into groups of at most 20 um, with a copy of the leaf buffer at each
group's centre driven from the same net (78 leaves, 85 copies). With the
clock wires estimated at M3's resistance, the clock pins over 60 ps at SS
went from 44 to 21, but the worst rose from 160.5 to 205.2 ps (at
u_steering.steer_uop[3], not a head-queue register), and setup and hold at
global route were unchanged within 5 ps (-208.8 / -18.0 ps). In B-PL-C's
placement the head-queue pins are no longer among the worst, so the cut is
not in the flow; it waits for a routed run on the new floorplan.

Top on the new floorplan (B-RT-F)
=================================

B-RT-F runs the top's whole flow of 8b08552 (channel before the first macro
column, hold repair after the tree) on the partition of the clean build
(C-RT-H's views and GDS, with the abstract's supply pins written in pieces as
views.tcl does since c829f7e), through make bank-gds at twelve threads,
started at 04:58. Figures against the clean build's top (setup at SS / hold
at FF, ps):

===========  =================  =================  =========================
Stage        B-RT-E             B-RT-F             Note
===========  =================  =================  =========================
6_place      -3.3 / -84.2       -2.4 / -82.7
7_1_tree     -259.5 / -179.1    -130.6 / -138.3
7_cts        -247.5 / -170.0    -122.0 / +7.0      3,427 hold cells
8_1_grt      -1193.9 / -696.3   -170.4 / -16.2     overflow 8,917 against 0;
                                                   591,894 um of wire
===========  =================  =================  =========================

The router's markers after each of its seven passes (capped at iteration 6,
as in B-RT-D) were 29,973, 9,279, 8,004, 1,855, 1,199, 923 and 838
(B-RT-D: 45,491 to 8,612), in 40.8 minutes on twelve threads; the whole top,
floorplan to GDS, took 70 minutes. The final stage's own extraction gives
setup -178.9 ps (TNS -164.6 ns) and hold -10.2 ps, against -730.8 and
-303.2 ps in B-RT-D; 52,766 cells, 6,896.3 um2.

The router's last report holds 762 markers, all west of x = 40 um, 605 of
them west of x = 20 um, inside the input band's fence (x = 1.1 to 15.1 um):
end-of-line keep-outs and shorts on M2 (198 and 169) and M4 (108 and 40).
With the first macro column moved off, the band itself, with its 2,285
registers at 40% of the fence's area and the logic around them, is now the
crowded place.

Two sign-off runs of parts only, on B-RT-F's GDS-ready database (the run is
then no sign-off): ``signoff run signoff/dq_bank.toml --only
slack,clocks,electrical`` and ``--only ir``, with signoff's own extraction:

==========  ====================================  ============================
Check       B-RT-D (whole run)                    B-RT-F (parts only)
==========  ====================================  ============================
setup       -730.8 ps at SS (2,176 endpoints),    -178.9 ps at SS (1,499 of
            -143.4 ps at TT                       12,104 endpoints), TT passes
hold        -410.1 ps at SS, -303.2 ps at FF      SS passes; -2.9 ps at TT,
                                                  -13.9 ps at FF (40 inputs
                                                  ren_uop[*] into the head
                                                  queue)
pulse       -270.2 ps at 13 clock pins            passes
electrical  2,328 slew pins at SS, worst 17.53    86 slew pins at SS, worst
            ns at the APB reset synchroniser      10.66 ns at the same
                                                  synchroniser's SETN pins
ir          6.71% VSS, 6.20% VDD at the           3.03% VSS, 2.25% VDD at
            partitions                            group-buffer lane 2
clocks      port skew 392.6 ps at SS; clock       port skew passes; clock slew
            slew 840.8 ps at TT (671 pins)        94.6 ps at TT on 59 of 5,024
                                                  pins (head-queue entry 0)
==========  ====================================  ============================

The worst setup path now runs from the steering's slot classes to a crossbar
register (u_steering.slot_class[16] to g_crossbar[2].xbar_uop[40]); the
remaining hold misses are rename inputs into the head queue at FF. The APB
reset synchroniser's SETN pins are driven with 10.66 ns of slew, an
electrical item that the flow's repair does not reach; it has not been
traced yet. The clock slews over 60 ps are on head-queue registers, the long
leaves of section 8, which the cut of B-TR-C addresses; it waits for a routed
run. drc, lvs, routing and the other checks were not run on B-RT-F.
