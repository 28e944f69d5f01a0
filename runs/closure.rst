..
   ===========================================================================
   closure.rst : first closure round on both levels
   ===========================================================================

============================
Closure Round on Both Levels
============================

.. sectnum::
   :suffix: .

Runs
====

This record covers the first closure round after the clean build of d8a54f7
(C-RT-I and B-RT-G). Its sessions are listed in the following table. A
session reads a copy of a database of the clean build, or of an earlier run
of this round, and runs one or more stage scripts on it; it writes nothing
back into a run.

==============  ==========  ==============  ==================================
Session         Level       Database        What it ran
==============  ==========  ==============  ==================================
CAL-C           dq_cluster  C-RT-I final    placement and global-route
                                            estimates at four RC scales
                                            against the extracted SPEF
CAL-B           dq_bank     B-RT-G final    the same at three scales
CX-1            dq_cluster  C-RT-I place    tree stage with ICGx2, then
                                            setup repair
CX-V1 to CX-V3  dq_cluster  C-RT-I place    tree variants with branch
                                            balancing
CX-S            dq_cluster  CX-V3 tree      SLVT swap on every failing path
GT-1            dq_bank     B-RT-G place    top tree around a shared trunk,
                                            with C-RT-I's views, and its
                                            repair stage
==============  ==========  ==============  ==================================

Three runs followed, in the working build (not from a clean checkout).
Their stage figures are given in the following table, with setup at SS and
hold at FF on calibrated placement estimates up to the tree repair and on
global-route estimates after the route.

C-RT-J is the partition from the RTL of 8b63280 (with its reset register)
and the partition flow of 3c33074 to ec6a966: placement with calibrated
estimates (the chains of d8a54f7, since the branch stitching of 8c1c2f6
landed after its scan stage), the tree stage with branch balancing, and the
repair stage with the unbudgeted SLVT swap of 3c33074. Its SLVT return ran
in a session of its own on the repair stage's database, as the end of
ec6a966's repair stage does; the global route ran ec6a966's script.

C-RT-K repeats C-RT-J from its power grid with the partition flow as it
stands at 3f02cd8 (chains along gate branches, the budgeted SLVT swap and
the return at the end of the repair stage), up to the global route.

B-RT-I is the top from the RTL of 8b63280 with the top flow of a994996 and
the chains of 8c1c2f6, on C-RT-I's partition views (C-RT-J's were never
written). B-RT-J is the ceded outline of the same netlist and views, built
with make bank-gds BANK_OUTLINE=ceded.

==========  ==========  =========  ========  =========  ======  =========  ==========  ========
Run         Level       Stage      WNS (ps)  TNS (ps)   Hold    Cells      Cell area   SLVT
                                                        (ps)               (um2)
==========  ==========  =========  ========  =========  ======  =========  ==========  ========
C-RT-I      dq_cluster  place      -6.1      -11        -8.9    25,705     3,333.2     0.0%
C-RT-J      dq_cluster  place      -33.1     -282       -7.2    28,991     3,670.1     1.3%
C-RT-J      dq_cluster  7_1_tree   -117.4    -35,978    -53.2   29,761     3,798.8     1.3%
C-RT-J      dq_cluster  7_cts      -52.7     -1,248     -24.2   30,747     3,899.5     25.0%
C-RT-J      dq_cluster  8_1_grt    -140.0    -661       +2.6    31,136     3,929.6     24.8%
C-RT-K      dq_cluster  7_cts      -97.3     -22,609    +5.2    30,180     n/a         6.6%
C-RT-K      dq_cluster  8_1_grt    -61.5     -802       +9.6    30,494     3,869.7     10.3%
B-RT-G      dq_bank     8_1_grt    -181.0    n/a        -11.1   n/a        n/a         n/a
B-RT-I      dq_bank     place      -2.0      -6         -29.2   47,787     6,196.4     n/a
B-RT-I      dq_bank     7_1_tree   -258.3    -159,695   -115.4  49,553     6,511.9     2.6%
B-RT-I      dq_bank     7_cts      -71.2     -29,798    -24.0   51,204     6,684.3     12.5%
B-RT-I      dq_bank     8_1_grt    -0.3      -0.3       +12.0   51,600     6,721.1     14.2%
B-RT-J      dq_bank     place      -1.7      n/a        -29.5   47,908     6,211.7     n/a
B-RT-J      dq_bank     7_1_tree   -286.1    n/a        -100.8  49,851     6,545.7     3.7%
B-RT-J      dq_bank     8_1_grt    -13.9     -16.1      +12.0   52,595     6,837.8     15.4%
==========  ==========  =========  ========  =========  ======  =========  ==========  ========

C-RT-J's tree stage padded 434 branches' worth of buffers (leaf spread 194.0
to 33.8 ps, target 407.6 ps), its repair stage swapped 11,445 cells to SLVT
and added 986 hold cells (C-RT-I: 1,183), and the SLVT return took 4,134
cells back. At global route the worst path, pick_class[6], was an output
whose flop drove 35.9 fF to a lone inverter at the port (476 ps of slew);
the next was -36.9 ps, on the queue loop. B-RT-I's global route had no
overflow and met setup and hold within 0.3 ps with 1,622 hold cells
(B-RT-G: 3,719) and 14.2% SLVT.

Neither route converged. C-RT-J's global route left 63 overflows (C-RT-I:
none), and its detailed route began at 89,693 markers and stood at 68,879
after the second pass, most of them in the west 40 um, among the lane
registers (C-RT-I: 30,535 and 12,383). It was stopped. Placement with
calibrated estimates had grown the cell area by 10% (3,333 to 3,670 um2),
and the partition reached 59.9% utilization at global route against 56.3%.
B-RT-I's detailed route began at 56,654 markers, stood at 30,366 after the
second pass and 32,435 after the third (B-RT-G: 30,185, 9,055 and 8,277),
and was stopped. Most markers lie in the west 40 um: of those in the west
20 um after the third pass, 1,047 name a group-buffer read-data net, 995 a
supply rail, 427 a rename input and most of the rest nets of placement
buffer trees with 30 to 55 loads; M2 to M4 hold nearly all of them. The
west 22 um hold fewer cells than in B-RT-G at global route (10,678 cells,
1,708 um2, against 11,945 and 1,814 um2), among them 351 branch-balance
buffers and 1,045 hold cells, so local cell density does not explain the
markers, and the cause is not yet found.

C-RT-K's budgeted swap took 1,605 cells to SLVT and its repair stage added
415 hold cells (C-RT-J: 986), but setup was -97.3 ps after the stage and
-61.5 ps at global route, with 60 overflows. Its worst paths are the queue
loop again, from an entry's stored class and age into another entry's
stored_entry[29], so the loop needs the restructure that the issue names
(a pick vector from duplicated registers, or a one-hot shift select) as
well as room at the west edge.

B-RT-J, the ceded outline, met hold (+12.0 ps) and came within 13.9 ps of
setup at global route with no overflow, with 2,329 hold cells. Its pins
compared equal to the full outline's at the pins stage. Its detailed
route began at 30,453 markers, against B-RT-I's 56,654, and was still
running at this record.

A global route straight after placement showed the partition's placement
already short of room: C-RT-I's placement routed without overflow, C-RT-J's
left 5 overflows and a placement of C-RT-J's netlist at a global placement
density of 0.55 instead of 0.62 left 12.

Parasitic estimates against extraction
======================================

Repair and every stage figure before the route rest on OpenROAD's wire
estimates, which use the platform's per-layer resistance and capacitance.
Sessions CAL-C and CAL-B read the final database of each level with its
extracted SPEF, took the 300 worst setup endpoints at SS, and timed them
again with the placement estimate and, after a fresh global route, with the
global-route estimate, with every routing layer's resistance and
capacitance scaled. The following table gives the median of the estimated
slack minus the extracted one.

============  ==========  =======  =========  =======  =======
Estimate      Level       1.0      1.1, 1.15  1.2      1.3
============  ==========  =======  =========  =======  =======
Placement     dq_cluster  +108.6   +77.1      +41.3    +4.2
Placement     dq_bank     +31.8    +28.8      n/a      -1.2
Global route  dq_cluster  +67.4    +30.0      -7.4     -44.8
Global route  dq_bank     -4.8     -29.6      n/a      -53.7
============  ==========  =======  =========  =======  =======

The partition's sessions used 1.1 and 1.2, the top's 1.15.

The flow now scales the layers by 1.3 for every placement estimate at both
levels, by 1.18 for the partition's global-route estimate and not at all
for the top's. The top routes more of its length on M6 and M7, whose
estimate was already close. Before this change a stage's slack read up to
108 ps better than sign-off would, so repair stopped early: C-RT-I showed
+2.6 ps at placement and -209.1 ps after extraction.

Partition setup (C1)
====================

Three causes were found in C-RT-I's reports and in sessions on its
databases.

No repair after the tree. The partition repaired setup only at placement,
on ideal clocks and the optimistic estimate, where the queue loop met
timing; route_settings.tcl set no move for the later stages, and SLVT, which
the flow offers only to repair, stayed at 0.0% of the cells.

Skew inside the queue loop. In C-RT-I's tree stage the registers behind the
45 clock gates arrived between 300.5 and 485.6 ps at SS. The worst path
launched from queue entry 13 at 476.5 ps and captured at entry 21 at 347.1
ps, 129 ps apart, with 18.3 ps of common path credit. The builder had
balanced the gated branches with chains of up to ten delay buffers ahead of
each gate, which left the gates' clock pins between 290 and 391 ps.

Long data path. The same path took 1,165 ps of data through 25 cells,
mostly x1 drive, which with calibrated parasitics is 1,300 ps, over the
period less setup and uncertainty even at zero skew.

The fixes follow the causes. The tree stage swaps every gate for ICGx2
(LVT), removes the builder's trunk delay buffers and pads each gate and
each leaf net up to the latest branch (flow/common/tree.tcl). On C-RT-I's
placement (session CX-V3) this took the leaf spread from 201 to 55 ps with
358 buffers and 110 ps less insertion than the builder's own balance, at
the same setup slack. The stage after the tree then moves cells of failing
paths to SLVT and repairs setup on the propagated tree. In CX-1 the repair
alone took the tree's -164.3 ps (calibrated) to -20.5 ps after 570 moves
in about 35 minutes; in CX-S an SLVT swap of the 1,411 cells on failing
paths took -163.5 to -121.0 ps at once.

Putting every cell of a failing path on SLVT went too far in C-RT-J: 11,445
cells, 38.4%, over the target of 35%. The swap is now budgeted (the worst
2% of cells a round, up to 25% of the level), and the partition's global
route returns the SLVT cells with the most slack to LVT first.

Partition clocks and hold (C2, C3)
==================================

g_lane[3]'s gate, an ICGx1 in RVT, drove its branch's root buffer with 288
ps of slew, and its 75 registers arrived 130 ps before the other lanes'
(clock pin at 171 ps, registers 300 to 365 ps in C-RT-I's tree stage).
Port skew (108.7 ps), clock slew (129.9 ps) and the hold misses on the
lane's SI pins all came from that branch. With ICGx2 the gate's output
slew fell to 16 ps, and the branch balance brings every leaf to within
the tolerance of the latest, so the lane's registers are no longer early.

Top setup (C5)
==============

B-RT-G showed -3.0 ps at placement and -157.9 ps after the tree. Its worst
path after the route, steering to crossbar, launched at 776.5 ps on a
register tree that the builder had put behind 30 delay buffers of its own,
and captured behind the crossbar's gate at 624.9 ps on the partitions' tree,
with 7.6 ps of common path credit; the data path took 1,263 ps. The builder
splits a clock's sinks into the macros (here the partitions, with about 400
ps inside each) and the registers, balances the registers with a delay
chain and leaves the gates on the macro side. The tree stage's worst path
was a clock-gate check: rename's ren_count input into a head-queue entry's
gate, whose clock pin stood at 502 ps while its 512 registers stood at 760.

The top's tree is now built over its registers and gates alone, with the
partitions' clock pins detached like the macros'. Its branches are padded
as in the partition, and each partition pin is hung on the port buffer's
net through a buffer of its own, padded until the partition's registers
(pin arrival plus the mean clock tree path of its model) meet the top's.
Session GT-1 on B-RT-G's placement with C-RT-I's views gave a leaf spread
of 92 ps before and 39 ps after padding (685 buffers), and 16 buffers put
the partitions' registers at 546 ps against the top's 554 ps. The top also
repairs setup after the tree and at global route now, with the budgeted
SLVT swap first: in GT-1 the swap of 4,911 cells (11.3% SLVT) left no setup
violation on the tree stage's estimate.

Scan chains and hold cells (C6)
===============================

The chains were stitched by location in columns, so 1,794 of the top's
5,013 chain links and 912 of the partition's 2,116 joined flops on
different clock-gate branches, whose skew appears on the SI path. Hold
repair mended those links with most of the top's 3,719 delay cells, 874 of
which stood in the strip beside the input fence (x 15.5 to 23 um, y 100 to
170 um) where all 1,203 router markers lay. The chains now follow the
branches (flow/common/scan.tcl): links across branches fall to 139 and 45.
With the tree and its hold repair run again on the clean build's
placements, hold cells fell from 3,719 to 2,054 at the top (SI paths 2,037
to 363, the strip 874 to 423) and from 1,183 to 840 in the partition. About
287 of the cells left in the strip are functional hold repair on the
ren_uop input paths.

The padded legalization of hold cells had crashed at the top
(dpl::PlacementDRC::checkPadding). The input fence's east edge lay 259.26
sites from the core origin; the detailed placer marks a grid cell that a
fence edge cuts with a placeholder that has no instance, and the padding
check read its master. On a copy of B-RT-G's tree stage with the fence
rebuilt on 259 whole sites, the padded legalization of all 3,719 cells
finished with a mean move of 0.1 um. Fences are now snapped to whole sites
and rows, and hold cells are padded by a site at the top as in the
partition.

Reset into the partitions (C9)
==============================

Flat timing of the clean build missed by 122.1 ps on the core reset
synchronizer into the partitions' clock-gate enables, 64 ps worse than the
top read through the partition's model. Each partition now samples rst_n in
one register, and its registers and gate enables take that register's
output, so the pin loads one flop (434 loads before) and the reset net
inside has a whole cycle.

The 64 ps were traced with make model-check, which times every boundary
path of the partition flat and on its Liberty model. With the derates and
the driving cell removed from both sides every input agrees to 0.0 ps, so
the model is exact apart from three things that write_timing_model leaves
out: the 5% derates on check arcs (21.7 to 47.2 ps on inputs at SS), the
input slew (the 209 ps ramp on rst_n at the top costs 28.5 ps in the
partition's port buffer) and the early path of clock-to-output (output hold
up to 21.6 ps optimistic). On rst_n the parts add to 64.4 ps. The check
still fails on C-RT-I's views and stands as a pending row.

Partition bench (C10)
=====================

The partition was judged by the top's bench, whose bank start keeps the
classes spread, so no entry came near 28 places behind the oldest of its
class and mutants 15, 20 and 21 survived. The partition now has a bench
at its own ports (tb/dq_cluster_tb.sv) with ten runs, among them the
review's case at the partition's ports. Its mutants check catches 30 of 30
and 17 of 20; 95, 97 and 98 survive and stay listed under
mutant_clock_gate.

Top size (C11)
==============

make sizing synthesizes the top with every module kept and gives its cells
by unit. The table, and what each count follows from, is in the
Tsodilo-DQ Specification, section on sizing.

Partition pick loop (C1, RTL)
=============================

C-RT-K's worst paths at global route ran from an entry's stored class
through the per-class prefix, the one-hot select of the class's oldest
sequence number, a ripple subtraction and the five-way shift multiplexer
into another entry's window bit. A timing run on the synthesized netlist
without wires gave the loop's three branches within 35 ps of each other:

==============================================  ============
Path (synthesized netlist, SS, no wires)        Arrival (ps)
==============================================  ============
entry class to window bit (oldest, compare)     948.1
credit flag to credit count (prefix, spend)     921.6
credit flag to entry valid (prefix, shift)      913.3
==============================================  ============

So no single branch could be cut alone. Each structure that spans the queue
was replaced by one whose wires stay local, with the same function cycle for
cycle (db0e48b):

* oldest[q] comes from a binary tree of two-way selects over the class
  matches, which replaces the prefix and the 32-way AND-OR;
* the window comparison uses a carry-lookahead subtraction;
* the credits spent per class come from a second tree over each bank's
  requests, in parallel with the prefix, instead of an AND-OR of the picks;
* the picked entries leave in four two-way stages, one per bank, each moving
  every entry at or above its bank's pick down by one and carrying the later
  banks' pick edges along, instead of a select among five sources from a
  count of the picks below. Each stage's multiplexer joins neighbouring
  entries only.

Without wires the new netlist's worst path is 941.4 ps (a new entry's window
bit, from the lane registers), so the gain is not in logic depth. It shows
once the design is placed. The same partition flow (C-RT-L, from the power
grid of a synthesis of db0e48b) gave the following figures against C-RT-K.
C-RT-K's tree-stage figures come from a repeat of C-RT-K from synthesis in
this round, which matched its repair and global-route figures to the digit.

===========  ======  ===========  ========  ======  ==========  ========  ======
Run          Stage   WNS (ps)     TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
===========  ======  ===========  ========  ======  ==========  ========  ======
C-RT-K       tree    -133.0       -28,091   -54.9   29,765      3,799.8   1.3%
C-RT-L       tree    -68.0        -10,477   -67.5   28,763      3,738.1   0.3%
C-RT-K       cts     -97.3        -22,609   +5.2    30,180      3,842.2   6.6%
C-RT-L       cts     -0.2         -0.2      +10.5   29,229      3,785.7   3.4%
C-RT-K       grt     -61.5        -802      +9.6    30,494      3,869.7   10.3%
C-RT-L       grt     +11.0        0         +0.4    29,427      3,801.0   3.8%
===========  ======  ===========  ========  ======  ==========  ========  ======

C-RT-L's global route had no overflow (C-RT-K: 60). The synthesized area
grew 3.6% (3,122 to 3,235 um2 of cells), which widened the partition from
214.8 to 220.8 um of core at the specification's starting utilization of 50%.
The top's floorplan still fits in 336.15 x 224.10 um (run B-RT-K, a top
run on views written from C-RT-L's placement).

The two queue modules were compared in a random simulation of 300,000 cycles
(600,911 picks, classes and windows driven to the guard's edge), which
checked every output, the valid bits and every valid entry each cycle, with
no difference. The same comparison failed on each of two seeded faults (a
stage select taken from the wrong bank, and a window test one place short).
The comparison bench is not kept in the repository, since it needs the old
module. The two selection trees stay written out in the queue: moved into a
module of their own, the same logic synthesized to 26,012 cells against
26,657, so the netlist would no longer be the one that C-RT-L ran. The partition's bench, coverage and mutants and the top's bench,
coverage and mutants passed on the new RTL; the partition bench gained
guard rounds at 11 to 30 blockers and a run of each bank at the queue's
depth, which catch the new mutant 22 (a new entry's window bit at entry 23).

Partition route and sign-off (C-RT-L)
=====================================

C-RT-L's detailed route converged in 14 passes (28,264, 10,417, 9,371 and
1,047 markers after the first four, none after the last), against C-RT-J's
68,879 after two. signoff then stopped on the final netlist: yosys rejected
it, because insert_buffer names a balance buffer and its output net alike
(clock_balance10034 as both), and the SPEF then gave 447 clock nets no
parasitics.

::

   ERROR: Cannot add cell `\clock_balance10034' because a signal with the
   same name was already created

The final stage now renames every net that carries a cell's name (451 in
C-RT-L) before it writes the database, netlist, DEF and SPEF. With that
stage run again on the same route, signoff on the partition gave:

==============================  ==================  ==========================
Item                            Limit               C-RT-L
==============================  ==================  ==========================
Setup, func, SS                 0 ps                +16.2 ps
Hold, func, FF                  0 ps                +4.5 ps
Port skew, SS                   at most 62.5 ps     43.0 ps
Clock slew, TT                  at most 60 ps       127.9 ps (8 of 2,121 pins)
Slew, SS                        at most 320 ps      337.7 ps (3 pins)
Static drop, VDD                at most 0.5%        0.724%
DRC, LVS, equivalence, routing  clean               pass
Power, TT workload              none set            31.3 mW (22.7 mW macros)
==============================  ==================  ==========================

The slack check passes in both modes at every corner, so the pending row for
it is removed. Three items still miss. The eight slow clock pins are all
lane 3 registers at x = 142 to 165 um, on one leaf net whose BUFx12f driver
stands at x = 67 um, next to lane 3's gate, so the tree's clustering left a
leaf of 80 to 100 um. The drop peaks among the branch-balance buffers
(clock_balance10437 at 130.6, 27.8 um), which switch every cycle and stand
in clusters at their gates. C-RT-I, without them, dropped 0.49%. The three
slew pins are data nets of placement buffers.

A repair stage on the routed database (8_2_eco, 6ae6570) extracts
parasitics, buffers the slew misses, repairs hold to the flow's margin,
legalizes only the new and resized cells and routes the design again on an
incremental global route. On a copy of C-RT-L's route it added 3 buffers on
2 nets for slew and 11 hold buffers (hold 4.5 to 12.2 ps), 14 cells in all.
A first version removed only the wires of the 27 nets on those cells, and
the router then took every net up again over the old wires, with over a
million markers at 60% of its first pass, so it was stopped. With every
wire removed the route followed C-RT-L's own (28,537 and 10,405 markers after
two passes, against 28,264 and 10,417) and ended with no marker after 15
passes. The final stage and signoff then ran on it:

==============================  ==================  ==========================
Item                            Limit               C-RT-L after 8_2_eco
==============================  ==================  ==========================
Setup, func, SS                 0 ps                +10.9 ps
Hold, func, FF                  0 ps                +12.2 ps
Port skew, SS                   at most 62.5 ps     46.0 ps
Clock slew, TT                  at most 60 ps       135.5 ps (8 of 2,121 pins)
Slew, SS                        at most 320 ps      pass
Static drop, VDD                at most 0.5%        0.724%
DRC, LVS, equivalence, routing  clean               pass
==============================  ==================  ==========================

The slew item passes and its pending row is removed. Clock slew and the
static drop remain, the clock slew 7.6 ps worse on the same eight pins after
the reroute.

Top on the new partition (B-RT-K)
=================================

B-RT-K ran the top's flow as committed at db0e48b on views written from a
placement of C-RT-L (4 threads), with no clock tree inside the partition.
Its floorplan kept the die at 336.15 x 224.10 um with the wider partition
(222.9 um, at x = 98.1 um). Placement read -12.5 ps, the tree stage
-363.1 ps, the repair stage -155.7 ps (hold +3.3 ps, 2,768 hold cells, 14.2%
SLVT), and global route -139.8 ps before its repair, with 136 overflows. Its
repair at global route had not finished its first pass after 25 minutes and
was stopped.

The worst path at the repair stage runs inside one crossbar, from a lane
register behind the crossbar's gate to a valid register on the ungated
tree. The launch clock arrived 107 ps after the capture clock, and a hold
cell (HB4, 134 ps) sat on the launch side. With no tree inside the
partition's views, the partitions' pins were padded to the top's full
insertion, so these figures do not compare with B-RT-I's, which used the
routed partition's views. Every overflow lies on one net, from u_cluster2's
scan_out[3] on its south edge to the scan output buffer at x = 209 um on the
die's south edge, routed straight across u_cluster3, where no track is free.

Top on the routed partition (B-RT-L)
====================================

B-RT-L ran the top's flow as committed (the top's stages are those of
db0e48b) on C-RT-L's final views, to global route.

==========  ========  ==========  ========  ======  ==========  ========  ======
Run         Stage     WNS (ps)    TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
==========  ========  ==========  ========  ======  ==========  ========  ======
B-RT-I      place     -2.0        -6        -29.2   47,787      6,196.4   n/a
B-RT-L      place     -6.9        -201      -31.4   48,701      6,288.1   n/a
B-RT-I      tree      -258.3      -159,695  -115.4  49,553      6,511.9   2.6%
B-RT-L      tree      -292.6      -170,611  -61.2   50,776      6,634.7   4.7%
B-RT-I      cts       -71.2       -29,798   -24.0   51,204      6,684.3   12.5%
B-RT-L      cts       -112.0      -56,455   +7.4    52,849      6,869.9   15.3%
B-RT-I      grt       -0.3        -0.3      +12.0   51,600      6,721.1   14.2%
B-RT-L      grt       -16.4       -143      +7.3    53,279      6,908.0   16.2%
==========  ========  ==========  ========  ======  ==========  ========  ======

The tree stage balanced 767 leaves behind 137 gates with 964 buffers (leaf
spread 153.2 to 72.0 ps), and the repair stage added 1,781 hold cells. The
worst paths at global route run inside crossbar 3, from a valid register
through the start choice to the lane registers, with the clocks balanced
(at the repair stage, launch at 575 ps and capture at 562 ps), so the start
choice's own depth (1,291 ps of data at the repair stage) is what misses.
The first global route left 139 overflows on two nets that cross the
partition column from north to south: u_cluster2's scan_out[3] to its output
buffer, and a repair buffer's net at x = 193 to 208 um between y = 105 and
153 um. Both were routed on M3 over a partition, where the abstract leaves
no track. The stage's repair then routed them again incrementally, and in
the guides that it wrote both go round: the first along the channel below
u_cluster2 on M4, the second up the gap west of the partition column on M5.
The stage reports the overflow of its first global route only.

Partition drop and clock slew (C-RT-M)
======================================

C-RT-L's drop peaked at clock_balance10437 and macro_clock_buffer0, two
BUFx4 at (130.4, 27.5 to 28.1 um), the first drawing 21.3 uW as the buffer
of bank 0's macro clock pins. Both stood at the east end of a row segment
that stops at bank 0's halo (x = 130.95 um), while the core's last M5 strap
before the macro lay at x = 125.7 um: the current ran 5.2 um along the
M1 and M2 rails to its first via up, which read 5.07 mV (0.724%) against an
average drop of 0.32 mV. Every row segment beside a macro, and the core's
east end, had such a stub. The grid stage now finds each row segment end
with no VDD and VSS M5 strap within 1.35 um, adds a strap pair just inside
it (seven on this floorplan) and fails if an end stays bare (7820beb).

C-RT-L's eight slow clock pins were lane 3 registers at x = 142 to 165 um
on the leaf clknet_3_1_0_g_lane[3].lane_clk, whose BUFx12f the tree builder
had left at x = 67 um. The tree stage now moves every leaf buffer that
stands more than 25 um from the centre of its registers to that centre,
before the branches are balanced (7820beb). On C-RT-L's placement it moved
four lane 3 leaf buffers (84.3 um the furthest), and the placement estimate
of those pins' slew at SS fell from 168.7 ps to below the 83.5 ps of the
worst remaining pin. The balancing then used 545 buffers (452 before).

C-RT-M ran the partition flow of 7820beb on the RTL of db0e48b from the
grid stage on (8 threads, working build). Its placement matched C-RT-L's.

==========  ========  ==========  ========  ======  ==========  ========  ======
Run         Stage     WNS (ps)    TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
==========  ========  ==========  ========  ======  ==========  ========  ======
C-RT-M      place     +1.2        0         -9.0    27,972      3,606.9   0.3%
C-RT-M      tree      -66.4       -2,664    -57.4   28,856      3,747.5   0.3%
C-RT-M      cts       -7.1        -9        +6.8    29,282      3,791.0   4.0%
C-RT-M      grt       +10.3       0         +11.2   29,488      3,806.8   4.5%
C-RT-M      final     +20.3       0         +12.2   29,494      3,807.2   4.5%
==========  ========  ==========  ========  ======  ==========  ========  ======

Global route had no overflow. The detailed route ended its 25 passes with
one marker (27,769, 10,328 and 9,253 after the first three), and the repair
stage, which added 6 cells and routed the design again, ended with none
after 17 passes. The partition's abstract came out byte for byte as
C-RT-L's. signoff on the final database gave:

==============================  ==================  ==========================
Item                            Limit               C-RT-M
==============================  ==================  ==========================
Setup, func, SS                 0 ps                +20.3 ps
Hold, func, FF                  0 ps                +12.2 ps
Port skew, SS                   at most 62.5 ps     24.6 ps
Clock slew, TT                  at most 60 ps       53.4 ps
Static drop, VDD and VSS        at most 0.5%        0.496% and 0.47%
DRC, LVS, equivalence, routing  clean               pass
Power, TT workload              none set            31.4 mW (22.7 mW macros)
Mutants                         85% and 70%         96.7% and 80.0%
==============================  ==================  ==========================

Every check passed apart from the record, for which runs/signoff.csv had
not been written. The worst drop now lies at the payload macros' own supply
pins (bank 0 at 3.47 mV), 0.03 mV inside the limit, and no longer at a row
end. The rows dq_cluster:clocks, dq_cluster:ir and dq_cluster:record were
removed, and signoff ran again on the same build with --record, which wrote
the partition's figures to runs/signoff.csv and ended in SIGNOFF PASS for
dq_cluster. Both runs were in the working build's copy of the tree, where
the lock check has no locked limits to compare (N/A), so the partition's
pass still has to be repeated from a clean checkout beside the lock. In the
main checkout, where the locked limits are found, signoff's lock check on
the partition passes (a52c03b).

make model-check on C-RT-M's views still finds the models optimistic against
the partition's flat timing: 2,251 of 2,580 boundary figures differ by more
than 5 ps, the worst by 37.2 ps (slow setup into lane 3's registers), against
47.2 ps on C-RT-I's views. rst_n, with its register, now differs by 26.2 ps
at slow setup and 30.6 ps at slow hold.

Top's detailed route (B-RT-L)
=============================

B-RT-L's global route was routed in detail by the top's route stage as
committed (6 threads, capped at seven passes). The markers after each pass
were 30,244, 10,173, 9,693, 3,580, 2,747, 2,517 and 2,359, in 2 hours 14
minutes and with 24 GB at the peak. After the second pass the markers lay
at the west edge (5,734 at x under 30 um) and among the top's logic between
the group-buffer macros and the partitions (4,176 at x = 30 to 100 um), with
263 further east. The last pass left 2,353 of its 2,359 markers in one
patch, x under 35 um and y = 140 to 180 um: M2 shorts (443), end-of-line
keep-outs on M2 to M4 (984), M3 and M4 shorts (294) and V3 cut spacing (88).

The patch lies between the input fence and the west edges of the
group-buffer macros of lanes 0 and 2 (x = 31.5 um), where each macro has
all of its pins. At global route the bins there held 60 to 80% of their area
in cells (x = 10 to 20 um, y = 130 to 180 um), against 35% for the top's
cell area over its logic area as a whole. Of the 2,159 hold cells at global route, 1,050
stood at x under 20 um, and tracing each back to its source gave 670 on ren_uop
inputs and 352 behind head-queue entries. The ren_uop bits write the group
buffer's macros directly, whose write data need 50 ps of hold at every
corner against a minimum input delay of 0 ps, so each bit carries two to
three hold buffers at the port.

Crossbar start choice (C5, RTL)
===============================

B-RT-L's worst path at global route (-16.4 ps) ran from
g_crossbar[3].u_crossbar.xbar_valid[2] through the six-bit increment that
adds the crossbar's own loads to each count, the class select, the
eight-term difference sums and the start into a lane register, with 1,149
ps of data. ebe537f sums each start's cost once, with the loads as one-bit
terms, and ranks the four costs by six comparisons. The function is the same
in every reachable state, since a cost never exceeds the partition's total,
which the room flag keeps within QUEUE_DEPTH. The crossbar was synthesized
alone with the flow's ABC script and timed at SS without wires:

=========================================  ==========  ======  =============
Form                                       Worst (ps)  Cells   Area (um2)
=========================================  ==========  ======  =============
Difference sums (before)                   902.8       5,833   677.8
Loads folded into the difference sums      944.8       5,846   714.6
Costs first, 8-bit                         834.4       4,493   553.4
Costs first, 6-bit (ebe537f)               771.9       4,267   530.9
=========================================  ==========  ======  =============

A Verilator comparison of the old and new module over 4.8 million cycles
(six seeds, totals bounded at 63 and at 32) found no difference, and each of
five seeded faults failed it. A bound checker in the top's eleven bench runs
saw no cost above 28. signoff's lock, design, bench, coverage and mutants
checks pass on ebe537f with the same survivors (22, 24 and control 96).

Top on the new crossbar (B-RT-M)
================================

B-RT-M ran the top's flow of 1b73567 on the RTL of ebe537f and C-RT-L's
final views (4 threads), to global route. Synthesis gave 38,395 cells
against 45,020 at d8a54f7.

==========  ========  ==========  ========  ======  ==========  ========  ======
Run         Stage     WNS (ps)    TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
==========  ========  ==========  ========  ======  ==========  ========  ======
B-RT-M      place     +1.2        0         -30.3   38,203      5,244.8   n/a
B-RT-M      tree      -242.1      -61,669   -114.4  40,000      5,565.5   0.2%
B-RT-M      cts       -70.6       -1,464    -17.4   41,944      5,768.2   6.6%
B-RT-M      grt       -69.9       -1,354    +7.1    42,259      5,793.8   6.5%
==========  ========  ==========  ========  ======  ==========  ========  ======

The tree stage balanced 769 leaves behind 137 gates with 666 buffers (leaf
spread 106.5 to 32.7 ps), and the first global route had no overflow. The
crossbar no longer appears among the worst paths. The worst now run from
rename inputs into the head queue's class logic in the same cycle: at global
route ren_uop[126], a class bit of lane 1, passes three hold buffers put at
the port for the macro write data (157 ps), then its port buffer and nine
gates into u_head_queue.head_class_first[5], whose clock arrives 52 ps
before the mean at which the input delay counts. At the repair stage the
worst was ren_count[0] into head_class_all[16], without hold cells.

A trial (session B-RT-M2, not kept) gave each input's hold-critical loads a
buffer of their own and held the shared nets untouched during hold repair,
when another load of the port had under 150 ps of setup slack. It split 9
ports, and global route read -64.9 ps with the same ren_uop[126] path
unchanged, since that port's other loads still had slack at the repair
stage. The path wants its hold delay on the macro branch alone, a later
clock at the head queue's port registers, or the rename inputs registered
ahead of the class logic; each is left for the next round.

Partition sign-off beside the locked limits (C-RT-M)
====================================================

C-RT-M's sign-off ran in the working build, whose copy of the tree had no
locked limits beside it, so its lock check was N/A. It was repeated on a
clean clone of 373b163 placed beside the locked limits. build/ held
C-RT-M's stage databases and views, copied from the working build; every
stage's content stamp matched the clone's files (each stamp target was run
and reported no change), so make signoff-cluster FLOW_THREADS=8
SIGNOFF_JOBS=8 rebuilt no stage and ran signoff on them. The verdict was
SIGNOFF PASS dq_cluster, 28 checks passed, with the lock check passing
(2 of 2 locked files unchanged) and the figures of runs/signoff.csv: setup
+20.3 ps, hold +12.2 ps, 31.374 mW, 26,653 synthesized cells. The record
check compared them with runs/signoff.csv and passed.

Hold delay at the rename port and the macros' clock (B-RT-N to B-RT-U)
======================================================================

A session on B-RT-M's global route traced ren_uop[126] at SS: the port net
ran 44 um to its port buffer through three hold buffers (113.6 ps on the
port's own wire, driven by the sign-off driver, and 130 ps in the three
buffers), and only then split into the group buffer's write data and the
head queue's class logic. Hold repair had put the buffers on the port's own
net because the port buffer was that net's only load. The macro pin's hold
slack at FF was then +89.6 ps, so the padding had been sized against a
different clock: the macros hung on leaf nets of the register tree, and at
FF they arrived 0 to 30 ps after the registers' mean (lanes 0 and 1 the
latest), where the input delay's reference register stands. The tree stage
had balanced those leaves 40 ps early for the macros' lead, so the
registers on them were clocked early too; head_class_first, on the worst
path, captured 52 ps before the mean.

The flow of 616cbb1 changes three things in the top alone (the partition's
scripts and stamps are untouched):

- Each macro gets a BUFx12f beside its clock pins, and the eight buffers
  one driver of their own, fed from the clock port buffer's net and padded
  towards the registers' mean less the lead. Leaf nets carry registers
  only.
- Each port buffer's macro pins get a buffer of their own beside the macro
  (446 ports), so that the macro branch can take hold delay alone.
- Hold repair runs with the port nets held, and, after the tree and after
  global route, with every net whose driver has under 100 ps of setup slack
  held as well. OpenROAD's repair walks a failing path from its start,
  buffers the first net it may touch ahead of all that net's failing loads,
  and weighs the delay against the best setup slack among them. B-RT-N,
  with the port nets held but not the critical nets, showed why the second
  hold is needed: an HB4 (106 ps) went after ren_valid's port buffer, ahead
  of logic that feeds both a macro's write enable and a head-queue entry's
  clock gate enable, and the repair stage read -105.2 ps on that gate's
  enable.

The top's stages now run with 8 threads (BANK_THREADS, which each stamp
records). B-RT-N ran with 4 threads on B-RT-M's placement and an earlier
state of these scripts (uncommitted); B-RT-O is 616cbb1 from synthesis, on
C-RT-M's views. Synthesis gave the same netlist as B-RT-M's, apart from the
source paths in its attributes.

==========  ========  ==========  ========  ======  ==========  ========  ======
Run         Stage     WNS (ps)    TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
==========  ========  ==========  ========  ======  ==========  ========  ======
B-RT-N      tree      -260.9      -66,835   -67.0   40,028      5,569.1   0.2%
B-RT-N      cts       -105.2      -8,229    +9.0    42,161      5,778.5   6.1%
B-RT-N      grt       +6.2        0         +11.9   42,259      5,789.2   6.1%
B-RT-O      place     +14.5       0         -44.5   38,264      5,250.0   n/a
B-RT-O      tree      -279.1      -78,279   -75.7   40,007      5,567.2   0.5%
B-RT-O      cts       -76.7       -6,885    +6.7    42,308      5,793.2   6.6%
B-RT-O      grt       +10.4       0         +7.4    42,466      5,808.1   6.6%
==========  ========  ==========  ========  ======  ==========  ========  ======

Both global routes had no overflow. B-RT-O's worst paths at global route
are ren_count[0] into head_class_all and the steering's slot_class into
crossbar lane registers (+10.4 ps each); ren_uop[126] is no longer among
them. Hold cells at global route numbered 1,721 in B-RT-N and 1,926 in
B-RT-O (2,159 in B-RT-M), 612 and 698 of them at x under 20 um (1,050). In
B-RT-O, 895 hold cells stand ahead of logic only: 501 after ren_uop port
buffers, on the way to the head queue's entry registers, 442 after
crossbar lane registers and 85 after head-queue entries (traced on the
repair stage's database). By reading of the constraints rather than of a traced path, the entry
registers need that delay because an input delay counts from the reference
register's early arrival while the entries capture on their late one,
about 40 ps apart at FF with the 5% derates, on top of the 8 ps of hold
uncertainty.

The macro branch did not land where it was aimed. Read in a new session on
B-RT-O's tree database, the macros led the registers' mean by 97 to 120 ps
at SS (45 to 52 ps at FF, as the midpoint of early and late), against
40 ps. The padding had taken the mean arrival of every clock pin on a
macro leaf, and the partitions' clock pins, hung on the port buffer's net
at 250 to 380 ps before the mean, are macro pins to that walk, so it
stopped early. Two earlier trials in the tree stage on B-RT-M's placement
(not kept) had fed a BUFx4 for each macro one level above its leaf (the
macros ended 25 ps late to 11 ps early, since a BUFx4 takes 105 ps into
their clock pins, with 164 ps of slew at SS) and BUFx12f buffers from the
lowest upper net that arrived 100 ps before the mean (all eight landed on
one net whose wire out to the macro columns left them 8 ps early to 66 ps
late).

The sessions after B-RT-O each started from its placement (the same
database, 8 threads) and changed one thing at a time:

- B-RT-P padded the macro branch in the repair stage, on timing read
  afresh, from the port buffer's net. It left the macros 30 to 54 ps after
  the registers' mean at SS, read in a new session, and its repair stage
  read -77.5 ps.
- B-RT-Q moved the branch's driver in the tree stage onto the latest net of
  the register tree that arrived early enough for the branch's own delay
  (180 ps, measured on B-RT-O's branch) and a 30 ps margin, and padded the
  rest in the repair stage. Its repair stage read -147.0 ps, and the
  padding missed in the same way: both had counted the partitions' clock
  pins among the macros' when they took the mean, the cause of B-RT-O's
  miss above. A session between the two, which moved the driver in the
  repair stage, was stopped before its figures.
- B-RT-R counted the macros alone. The repair stage read the macros 81 to
  105 ps early before padding and 16 to 38 ps early after it, against the
  40 ps aimed at, since the first pad buffer of a branch may overshoot by
  up to half its delay. Its repair stage read -154.3 ps: two HB4 cells
  (120 ps each at SS) stood on one path from ren_count[2], one after its
  port buffer and one at a head-queue entry's class register, whose D pin
  also takes a class bit from ren_uop through one select.
- B-RT-S held the nets under 300 ps of setup slack instead of 100 ps, and
  gave the hold-critical loads of each held port buffer net a buffer of
  their own. Global route read +11.3 ps, but hold missed by 35.3 ps at FF on
  the macro pins of four class bits, which hung behind a placement buffer
  that also fed the class logic, and by up to 5.1 ps on four more
  endpoints. B-RT-T, with a floor of 200 ps, read +10.0 ps and -34.6 ps.
- B-RT-U splits the macro pins off every net that also drives other loads,
  and the hold-critical loads off every held net of an input's buffer
  tree, in the repair stage and again before the hold repair after global
  route.

The last of these is the flow of f709275:

==========  ========  ==========  ========  ======  ==========  ========  ======
Run         Stage     WNS (ps)    TNS (ps)  Hold    Cells       Area      SLVT
                                            (ps)                (um2)
==========  ========  ==========  ========  ======  ==========  ========  ======
B-RT-P      cts       -77.5       -6,817    +6.1    42,923      5,851.5   6.5%
B-RT-Q      cts       -147.0      -14,801   +6.9    42,758      5,834.6   6.4%
B-RT-R      cts       -154.3      -23,956   +6.9    42,330      5,791.3   6.5%
B-RT-S      cts       -65.1       -5,844    -27.3   42,304      5,787.2   6.5%
B-RT-S      grt       +11.3       0         -35.3   42,521      5,807.0   6.5%
B-RT-T      grt       +10.0       0         -34.6   42,531      5,807.6   6.5%
B-RT-U      cts       -68.5       -5,860    -7.4    42,328      5,789.1   6.5%
B-RT-U      grt       +12.0       0         -4.6    42,751      5,823.8   6.5%
==========  ========  ==========  ========  ======  ==========  ========  ======

B-RT-U's global route has no overflow. Its worst setup paths run from the
steering's slot_class into crossbar lane registers (+12.0 ps) and from
ren_count[0] into the head queue's class counts (+13.1 ps). Hold misses by
4.6 ps at FF on four endpoints, 10.6 ps in all: three scan inputs of the
group buffer's length registers (g_length[98] into g_length[99] the worst)
and one occupancy count register, each behind a net that the floor holds.
The repair stage after the route holds the port nets alone and may buffer
those nets. Read in a new session on the global route, the macros lead the
registers' mean by 12.5 to 33.3 ps at SS and by 2.7 to 9.5 ps at FF, as the
midpoint of early and late: the branch's wires scale less from SS to FF
than the register tree's buffers, so at FF, where the write data's hold is
judged, the lead is small. Of its 2,145 hold cells at global route, 402
stand at x under 20 um (B-RT-O 698, B-RT-L 1,050), 470 at x = 20 to 35 um
and 1,187 at x = 35 to 98 um, and 905 lead to macro pins (407 directly),
on the split-off write-data branches. B-RT-U's detailed route started on
this database. B-RT-O's detailed route (8 threads) ended its first pass
with 58,526 markers and was stopped for B-RT-U's; B-RT-N's was stopped in
its first pass.

Findings that remain
====================

The partition's misses of C-RT-L are closed in C-RT-M: its clock slew by
the leaf buffers' move, its static drop by the straps at the row ends, and
its slew by the repair stage after the route (closure of C-RT-L).

At the top, the input paths into the head queue's class logic meet setup at
global route since the hold delay left the shared nets (B-RT-U, +12.0 ps),
and three findings remain. Hold misses by 4.6 ps at FF on four endpoints
behind held nets, which the repair stage after the route is to mend. The
hold cells and input registers still crowd the west of the top: at global
route the bins at x = 10 to 20 um hold up to 80% of their area in cells,
and B-RT-O's first detailed pass left 58,526 markers, against 30,244 in
B-RT-L's. The route stage's seven passes end before the router converges
there, and the repair stage after it routes the whole design again. The
nets that crossed the partition column in B-RT-L's first global route were
routed round it by the stage's own repair, so no track over the partitions
is needed.
