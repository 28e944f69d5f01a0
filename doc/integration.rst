..
   ===========================================================================
   integration.rst : what the chip must provide to dq_bank
   ===========================================================================

============================
Tsodilo-DQ Integration Notes
============================

.. sectnum::
   :suffix: .

.. contents::
   :local:
   :depth: 1

======
Design
======

dq_bank is the dispatch queue bank of one core, and the chip places one per
core. Rename abuts it on the west, the four clusters of schedulers sit across
a channel on the east, and the load-store unit lies to the north. The block
contains four hardened dq_cluster partitions in one column at its east edge.
It is delivered in two outlines, full and ceded, which differ only in the
north 8% of the height. The ports and registers are given in the Tsodilo-DQ
Interface, and the design, floorplan and clocking in the Tsodilo-DQ
Specification.

Every measured figure in this document names its run: the partition's run
C-RT-M and the top's run B-RT-AD (full outline, with the swap and final
stages of 03f4a6a), which pass sign-off, the top's earlier run B-RT-AB,
the ceded outline's run B-RT-AF, or the earlier clean build of d8a54f7
(C-RT-I and B-RT-G).

====
Pins
====

Rename pins are on the west edge, insert and credit pins on the east edge,
clock, reset and APB pins on the north edge and scan pins on the south edge.
Signal pins on the west and east edges are M4 rectangles of 0.084 by
0.024 um, and those on the north and south edges are M5 rectangles of 0.024
by 0.084 um. Each lies on the die edge. The pins of the full outline, read
from B-RT-G's final database and, on the south edge, from B-RT-AI's pin
stage, are listed in the following table. Positions
are the extent of the pin shapes along the edge, measured from the south-west
corner of the die.

=====  ===================================  =====  =====  ====================  ==========
Edge   Ports                                Pins   Layer  Extent (um)           Pitch (um)
=====  ===================================  =====  =====  ====================  ==========
West   ren_uop                              512    M4     y 2.064 to 201.576    0.384
West   ren_count, ren_ready, ren_valid      6      M4     y 201.984 to 203.928  0.384
East   ins_c0_*, crd_c0_return              316    M4     y 158.784 to 196.536  0.096
East   ins_c1_*, crd_c1_return              316    M4     y 109.104 to 146.856  0.096
East   ins_c2_*, crd_c2_return              316    M4     y 59.424 to 97.176    0.096
East   ins_c3_*, crd_c3_return              316    M4     y 9.744 to 47.496     0.096
North  pclk, presetn, apb_*                 83     M5     x 21.072 to 60.456    0.480
North  clk                                  1      M5     x 99.984 to 100.008   n/a
North  rst_n                                1      M5     x 102.000 to 102.024  n/a
South  scan_en, scan_mode, scan_in and      36     M5     x 21.072 to 54.696    0.960
       scan_out [11:0] and [20:16]
South  scan_in and scan_out [15:12]         8      M5     x 108.048 to 114.792  0.960
=====  ===================================  =====  =====  ====================  ==========

The pitch is the smallest distance between neighbouring pins of a group. The
east pins of cluster k lie within the vertical span of u_cluster{k}, in
cluster order from north to south, and the pins of a cluster are 0.096 or
0.144 um apart. The exact shape of every pin is given in the LEF abstract of
each outline (section 12).

The supplies VDD and VSS are pins on the M9 straps of the top's mesh, which
end at y = 205.7 um or below in B-RT-G. No signal pin is on M8 or M9.

In the ceded outline every west, east and south pin keeps its name, layer,
shape and position. Every north pin keeps its layer and x extent, and its
shape moves onto the new north edge at y = 206.088 to 206.172 um. The pin
comparison of the two layouts (``make bank-compare-pins``) fails on any other
difference.

======
Clocks
======

The block needs the two clocks listed in the following table. Both enter on
the north edge and have no phase relation to each other.

=====  ==================  ===============  ===========================================
Clock  Functional mode     Shift mode       Drives
=====  ==================  ===============  ===========================================
clk    1.25 ns (800 MHz)   10 ns (100 MHz)  Rename link, insert and credit links, core
pclk   10 ns (100 MHz)     10 ns (100 MHz)  APB port and its side of the register bridge
=====  ==================  ===============  ===========================================

The block's own tree drives the partitions and the group-buffer macros from
the clk pin, so the chip's tree ends at that pin. Each clock pin was signed
off driven by a BUFx2_ASAP7_75t_R. The insertion delay from each pin to the
block's port registers, measured by sign-off's clocks check on B-RT-AD in
functional mode, is listed in the following table. The largest distance of
a port register's clock from the mean (port skew) was 25.8 ps at SS.

=====  ======  ==============
Clock  Corner  Mean insertion
=====  ======  ==============
clk    SS      473 ps
clk    TT      360 ps
clk    FF      297 ps
pclk   SS      146 ps
pclk   TT      108 ps
pclk   FF      86 ps
=====  ======  ==============

The port budgets of section 5 are counted from that mean arrival, not from
the pin. The chip must therefore balance the clk pin as a sink with the
insertion delay of the table, so that the registers of rename and of the
schedulers are clocked at the block's mean arrival, and pclk in the same way
against the APB master. Any difference between them comes out of the port
budgets.

Every path between the two clocks goes through the register bridge and its
synchronizers. Both clocks must run while either reset is asserted.

======
Resets
======

rst_n resets the core domain and presetn the APB domain. Both are active low
and asynchronous at the pins, and each is synchronized inside the block, so
they can come from any source. Each must be held low for at least 32 clk
cycles and at least 4 pclk cycles, which covers the core synchronizer, the
partitions' reset registers and the synchronizer of the other domain
(Tsodilo-DQ Specification, section 8). At the functional rates both counts
come to 40 ns, and in shift mode the clk count takes 320 ns. The resets can
be asserted and released in any order.

A core reset discards every micro-op held in the block and sets every credit
counter to capacity, so the schedulers of the core must be reset with rst_n.
ren_ready and every ins_c{k}_valid are low from the instant rst_n falls.
After rst_n rises, ren_ready stays low until the partitions have left reset
and CTRL has crossed from the APB side. An APB reset restores the reset value
of CTRL, which then reaches the core (Tsodilo-DQ Interface, section 9).

A scan shift leaves every register with arbitrary contents, so both resets
must be applied for their minimum lengths after scan mode is left and before
rename sends again.

===========
Port timing
===========

The block's constraints assume the external delays in the following table at
every corner, counted from the mean clock arrival of section 3. Every minimum
delay is 0, so an input may change at the clock edge and an output may change
right after it, and each neighbour must meet its own hold time from the pin
on. The block was timed with every input driven by a BUFx2_ASAP7_75t_R and
with the loads given.

==================  =====  ==============================  =====  ======  ======  =====
Interface           Edge   Ports                           Clock  Input   Output  Load
==================  =====  ==============================  =====  ======  ======  =====
Rename link         West   ren_valid, ren_count, ren_uop,  clk    500 ps  500 ps  4 fF
                           ren_ready
Insert packets      East   ins_c{k}_valid, _age, _uop      clk    n/a     625 ps  10 fF
Credit return       East   crd_c{k}_return                 clk    625 ps  n/a     n/a
APB3                North  apb_*                           pclk   5 ns    5 ns    6 fF
Scan, shift mode    South  scan_in, scan_out               clk,   2 ns    2 ns    4 fF
                                                           pclk
Scan, func mode     South  scan_in, scan_out [19:0]        clk    250 ps  250 ps  4 fF
==================  =====  ==============================  =====  ======  ======  =====

Bit 20 of the scan ports belongs to the pclk chain and has 2 ns in both
modes. The neighbours must meet the complement of each budget:

* Rename must bring ren_valid, ren_count and ren_uop to the west pins at most
  500 ps after the clock edge, and gets ren_ready at least 500 ps before the
  next edge, which must cover its wire and setup.
* Each scheduler gets its insert packet at the east pins 625 ps before the
  edge, which must cover the channel and its setup, and must bring its
  credit returns to the pins within 625 ps of the edge.
* The APB master has 5 ns of the 10 ns pclk cycle on each side of the north
  pins.
* The load-store unit to the north must keep out of the block's outline. In
  the full outline the north strip (y = 206.172 to 224.100 um) holds no cell
  and no supply shape, only the wires of the 67 connected north pins on M3 to
  M5 (B-RT-G). In the ceded outline it may abut the new north edge, and it
  must leave the chip a route to the north pins over x = 21.0 to 60.5 um and
  x = 99.9 to 102.1 um.

===================
Core and schedulers
===================

Age tags are 11 bits and compare correctly only while two tags are less than
1024 apart. The core must therefore keep fewer than 1024 micro-ops between
steering and retirement.

The insert link has no ready, so each scheduler must take every insert packet
in the cycle it is valid. The block counts 32 credits (SCHED_CAPACITY) for
each of the four scheduler queues of a cluster, so each queue must hold at
least 32 micro-ops. The scheduler must return one credit for every entry it
frees, at most four per queue and cycle, and must issue and free every entry
in finite time whatever younger entries it holds. The pick relies on this to
avoid a deadlock. A return field above 4, or a return that would take a
counter above 32, sets an ERROR bit and sets the counter to capacity.

After a core reset the scheduler must return no credit from the release of
rst_n until ren_ready first rises, because the counters already stand at
capacity. Returns while rst_n is low are ignored.

========
APB port
========

The APB port is an APB3 slave at 12-bit byte addresses, with registers from
0x000 to 0x014. Every access has at least one wait state, and the master must
allow up to 13. The count for each access is given in the Tsodilo-DQ
Interface, section 7. No access completes from 1.25 ns after presetn falls
until it rises, and an access in flight when it falls is abandoned, so the
APB master must be reset with presetn.

apb_pslverr is raised in the two cases listed in the following table. Neither
access has an effect.

==========================================  ===========================================
Access                                      Condition
==========================================  ===========================================
Any access to 0x018 to 0xFFC                Always (unmapped offsets)
STATUS, ERROR, UOPS_IN, INSERTS_OUT, and    From the second pclk edge after the
writes of CTRL                              pclk side takes rst_n until the third
                                            or fourth after rst_n rises
                                            (Tsodilo-DQ Interface, section 9)
==========================================  ===========================================

A CTRL write refused during a core reset leaves CTRL unchanged, and software
must repeat it once the core is out of reset. Reads of ID and CTRL and writes
of ID complete normally during a core reset.

====
Scan
====

The scan ports are on the south edge. In shift mode scan_en and scan_mode are
held at 1, rst_n and presetn are held high, and both clocks run at 100 MHz.
In functional mode scan_en and scan_mode are held at 0. With scan_mode at 1
the reset synchronizers pass rst_n and presetn straight through, so the
tester drives the resets directly. The synchronizers are on no chain.

There are 21 chains, one clock domain each, assigned as in the following
table. The lengths are those stitched in the placed databases of both levels,
and the scan shift simulation of the clean build shifted all 21.

=============  =====  ======================  =================
Chain bits     Clock  Place                   Length
=============  =====  ======================  =================
4k to 4k+3     clk    u_cluster{k}, k = 0..3  530
16 to 19       clk    top level               1,238
20             pclk   top level               70
=============  =====  ======================  =================

The chains are stitched in the flow. The RTL therefore has no chains and ties
the top's own scan_out bits to 0, and only the delivered netlist is fit for
test pattern generation.

=====
Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The partitions
take their supply from the top's M7 straps through their M6 supply pins, so
the chip connects only to the top's M9 mesh. Sign-off fed the mesh at points
that stand for the chip's bumps, listed in the following table. They are the
same for both outlines, because every bump row lies below the ceded line.

=====  =====  ========================  =====================================
Net    Bumps  Feed points               Bump grid
=====  =====  ========================  =====================================
VDD    40     120 (3 per bump, 5.4 um   8 columns from x = 23.98 um, 5 rows
              apart along the strap)    from y = 21.6 um, 43.2 um pitch
VSS    35     105 (3 per bump)          7 columns from x = 42.88 um, 5 rows
                                        from y = 21.6 um, 43.2 um pitch
=====  =====  ========================  =====================================

The chip must feed the mesh at these points, or at points that give no more
drop. The static drop limit of 2% per rail is shared between the levels,
because their drops add. The shares and the measured drops, with ideal
supplies at the feed points, are listed in the following table.

=========  =====  ===================  ===================  =========
Level      Share  VDD                  VSS                  Run
=========  =====  ===================  ===================  =========
Partition  0.5%   0.496%               0.47%                C-RT-M
Top        1.5%   1.208% (8.46 mV)     1.200%               B-RT-AD
Together   2.0%   1.70%                1.67%                both
=========  =====  ===================  ===================  =========

The drop analysis takes 1.2 mW for each 64x64 payload macro (4.8 mW per
partition) and 1.6 mW for each 128x64 group-buffer macro (12.8 mW in all).
The power on the testbench's workload at TT is 31.4 mW per partition (22.7
mW in its macros, C-RT-M) and 190.1 mW for the whole block (173.9 mW in
macros, B-RT-AD). Both rest on the kit's fake register-file macros, whose
power is only what their Liberty views state, so they are estimates. The
drop adds to whatever the chip's own grid loses up to the bumps.

=======
Latency
=======

The rename-to-insert latency with the block idle was measured on the final
netlists by ``make latency``. The testbench runs the top's netlist and the
partition's netlist in Icarus Verilog without delays, with cell models made
from the functions in the kit's Liberty files and the macros' behavioural
models. No routed delay is used, since timing is covered by static analysis.
Six groups of 1 to 8 micro-ops are sent into an idle block with credits
available, each checked for its payload, age tag and single insert. The
results are listed in the following table.

===========================  ======================================  =========
Design                       Run                                     Latency
===========================  ======================================  =========
RTL                          testbench, workload run, Verilator      7 cycles
Full outline netlists        make latency, B-RT-AD and C-RT-M final  7 cycles
Ceded outline netlists       make latency, B-RT-AF and C-RT-M final  7 cycles
===========================  ======================================  =========

The latency counts clk edges from the edge that accepts a group to the edge
after which its last micro-op is on an insert link, as defined in the
Tsodilo-DQ Interface, section 6. The bound is 8 cycles. In the full outline
the first and the last micro-op of every group took 7 cycles, on B-RT-AD's
final netlist of 03f4a6a, whose timing meets sign-off at every corner, so
the count holds at 800 MHz. B-RT-G's netlists, of the earlier RTL, also
gave 7 cycles.

========
Outlines
========

Two outlines of the top are delivered, because the growth of the load-store
unit to the north is not settled. They are compared in the following table,
with the full outline's run B-RT-AD and the ceded outline's run B-RT-AF.

==========================  ====================================  ====================================
Item                        Full                                  Ceded
==========================  ====================================  ====================================
Die                         336.15 x 224.10 um (75,331 um2)       336.15 x 206.172 um (69,305 um2)
West, east and south pins   as in section 2                       identical
North pins                  y = 224.016 to 224.100 um             y = 206.088 to 206.172 um, same x
                                                                  and layer
Partitions and macros       placed as in the specification        same coordinates, same partition
                                                                  GDS, abstract and timing models
Top's netlist               synthesized from the frozen RTL       the same synthesized netlist
Top's cells, tree, route    built in B-RT-AB, repaired in         placed, clocked and routed again
                            B-RT-AD                               (B-RT-AC), repaired in B-RT-AF
Power mesh                  generated for 224.10 um               generated for 206.172 um, same
                                                                  feed points
Setup at SS, hold at FF     +4.0 ps, +8.5 ps                      +3.9 ps, +8.4 ps
Port skew, clock slew       25.8 ps, 35.3 ps                      32.3 ps, 43.2 ps
Static drop, worst rail     1.208% (VDD)                          1.249% (VSS)
Status                      SIGNOFF PASS (B-RT-AD)                SIGNOFF PASS (B-RT-AF)
==========================  ====================================  ====================================

The timing, drop and latency figures of the ceded outline are its own,
because its clock tree, buffers and routes are new. Every target of the
block applies to both outlines, and both meet them.

==============
Hand-off views
==============

``make views`` writes the views listed in the following table for the
partition and for each outline of the top, into one folder per level
(build/views/dq_cluster, build/views/dq_bank-full and
build/views/dq_bank-ceded), each with a list of SHA-256 sums.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        Layout, with the partition placed four times in each top outline
LEF        Abstract with pins, blockages and supply pins
Liberty    Timing model at the slow (SS, 0.63 V, 100 C), typical and fast
           corners
Netlist    Verilog with the scan chains, as routed, with and without supply
           pins
SPEF       Extracted parasitics at each corner, from the kit's one set of
           extraction rules
SDC        Constraints of the func and shift modes
=========  ==============================================================

The partition's abstract and timing models in the views are the files the top
was built with, compared byte for byte. The top's netlist and SPEF
instantiate the partition, whose own views complete them.

Nothing generated is kept in the repository. From a clean checkout, ``make
cluster-gds`` and ``make bank-gds`` build the partition and the full outline,
``make bank-gds BANK_OUTLINE=ceded`` builds the ceded outline from the full
outline's frozen inputs, and ``make views`` then writes the views. ``make
latency`` measures the latency of the full outline, and ``make latency
LATENCY_REVISION=ceded`` that of the ceded one. The three view sets were
built by ``make views`` in a clean clone (the partition's with the files of
fb99076, the top's with those of 03f4a6a), from the stage databases of
C-RT-M, B-RT-AD and B-RT-AF that the clone's build folder held. The
partition's abstract and timing models were also built from an empty build
folder in a clean clone of ca227ad, and came out byte for byte equal to the
released ones (Tsodilo-DQ Release 1.0, section 3); the top's views have not
been built from an empty folder. Each outline's SPEF is the same
file at the three corners, since the kit has one set of extraction rules.

=================
Known limitations
=================

The partition and both outlines of the top are signed off. The rows on the
pending list of sign-off that bear on integration are listed in the
following table.

======================  =====================================================================
Row                     Limitation
======================  =====================================================================
model_check             The partition's timing models read up to 37.2 ps optimistic against
                        its own flat timing; the top repairs hold into the partitions with
                        22 ps more uncertainty for this, and flat timing of the hierarchy
                        meets every crossing. Calibrated models (make model-calibrate)
                        agree with the flat timing within 5 ps on all but the two scan
                        outputs at a held-out drive and load, but are not yet the views
                        that the top is built and signed off with
credit_overreturn       An extra credit within capacity is flagged only once the scheduler
                        drains, so a scheduler that returns one credit too many can receive
                        one micro-op more than it holds in between
======================  =====================================================================

The top's own timing models (dq_bank_*.lib) are written against the
partition's models, so the ports that reach a partition with no register of
the top between carry the same optimism: the insert outputs ins_c*_valid,
ins_c*_age and ins_c*_uop, whose registers are in the partitions, and the
credit returns crd_c*_return, which the partitions' return counters take.
In the model check of C-RT-M the partition's models read these pins'
figures optimistic by 27.1 to 34.0 ps at SS and 16.1 to 19.7 ps at FF on
the credit returns (setup and hold), and by 7.8 to 10.2 ps (setup) and 9.5
to 16.3 ps (hold) at SS and 3.3 to 8.1 ps at FF on the insert outputs. A
chip that times those ports against the top's models should hold that much
margin until the views are rebuilt from calibrated partition models. Flat
timing meets the port budgets at those ports in both outlines.

Flat timing across both levels (``make flat-timing``, each outline with
C-RT-M, both modes) meets setup and hold at the same figures as sign-off.
The paths that cross the partition boundary meet setup with 28.4 ps (full)
and 9.5 ps (ceded) and hold with 14.2 ps and 17.4 ps to spare. The latency
of section 10 was measured without delays; the netlists it ran meet timing
at every corner.
