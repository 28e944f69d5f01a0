..
   ===========================================================================
   specification.rst : design, floorplan and clocking of dq_bank
   ===========================================================================

========================
Tsodilo-DQ Specification
========================

.. sectnum::
   :suffix: .

.. contents::
   :local:
   :depth: 1

======
Design
======

The dispatch queue bank (dq_bank) sits between rename and the four clusters
of schedulers of one core of a 96-core server processor. It accepts a group of
up to eight 64-bit micro-ops per cycle, buffers groups while the clusters
cannot take them, steers each micro-op to a cluster by class and occupancy,
stamps its age tag, and sends age-ordered insert packets to each cluster's
four scheduler queues under credit flow control. The core clock clk runs at
800 MHz (1.25 ns) at SS, 0.63 V, 100 C, and the APB3 port runs on its own
100 MHz clock pclk, asynchronous to clk. The kit is ASAP7.

The design has two levels. The top (dq_bank) holds the rename port, the group
buffer, the head queue, steering, the crossbar and the APB register file.
Four identical hardened partitions (dq_cluster, instances u_cluster0 to
u_cluster3, cluster 0 northmost) each hold the collapsing queue, payload
banks, free lists, credit counters and pick of one cluster. The partition is
hardened once and placed four times.

Throughput is eight micro-ops per cycle in and four inserts per cluster per
cycle out. The path from the rename port to an insert packet is seven cycles
with the block idle, against a bound of eight. Ports, registers and the
outcome of concurrent requests are given in the Tsodilo-DQ Interface. The
reference model and its tests follow this document cycle by cycle.

The sizes that set the design are listed in the following table.

======================  ==========  ==============================================
Item                    Value       Note
======================  ==========  ==============================================
QUEUE_DEPTH             32          Parameter, set from synthesis (section 7)
SCHED_CAPACITY          32          Parameter, entries of each scheduler queue
Group buffer            128 groups  Eight fakeregfile_128x64, lane i in macro i
Head queue              3 groups    Flops, in front of steering
Payload banks           4 x 64      fakeregfile_64x64 per partition, bank j per lane j
Age tag                 11 bits     Modulo 2048
Class sequence number   8 bits      Per class and partition, modulo 256
Cells                   22,089      Logic cells per partition, synthesis
Cells                   45,020      Top's own, synthesis at RTL freeze
======================  ==========  ==============================================

=======
Formats
=======

A micro-op is 64 bits, and bits [63:62] are its class (0 to 3), which selects
one of the four scheduler queues of a cluster. The other 62 bits are carried
unchanged. The age tag is the rename sequence number modulo 2048, stamped by
steering. A comparison modulo 2048 is correct while two tags are less than
1024 apart, so the core must keep fewer than 1024 micro-ops between steering
and retirement (its reorder buffer bounds this). Inside the block no decision
compares tags across more than one cycle's micro-ops. The pick orders its
four entries by queue position.

The formats inside the block are listed in the following table.

=================  =====  ===========================================================
Format             Bits   Fields
=================  =====  ===========================================================
Crossbar lane      76     valid, age (11), micro-op (64)
Insert lane        76     valid, age (11), micro-op (64)
Queue entry        31     valid, age (11), class (2), bank (2), slot (6), sequence (8),
                          window (1)
Credit return      3      count of 0 to 4 per scheduler queue
=================  =====  ===========================================================

Four crossbar lanes into each of four partitions make 1,216 wires, and the
four insert links and credit returns make another 1,264 pins on the east
edge.

====================
Pipeline and latency
====================

The stages from the rename port to the insert packet are listed in the
following table. T0 is the edge at which the rename transfer happens, and the
insert packet is on the east ports in the cycle after T7.

=====  =========  =====  ===========================================================
Edge   Level      Stage  Work done in the cycle ending at this edge
=====  =========  =====  ===========================================================
T0     top        R      Group captured in the head queue (bypass) or written to the
                         group buffer
T1     top        S      Shares, lane-to-cluster mapping and age stamp, registered per
                         cluster in age order
T2     top        X      Bank start, lane rotation, registered next to the partition
T3     partition  P0     Lanes captured at the west edge
T4     partition  P1     Slot allocated per bank, payload written, entry enqueued
T5     partition  P2     Pick, credit update, pick registered
T6     partition  P3     Picks ordered by queue position, bank read address registered
T7     partition  P4     Read data registered next to the east edge
=====  =========  =====  ===========================================================

An entry is ready to insert from the cycle after it is enqueued, when its
payload is in the bank, so the pick at T5 can take an entry enqueued at T4.
The idle latency is seven edges, and the bound is eight.

The group buffer is a FIFO of 128 groups. Lane i of every group is stored in
macro i, and the count of each group is kept in flops. Steering takes its
groups from a head queue of three group registers. The rename port writes a
group straight into the head queue when the group buffer holds no unread
group and the head queue has a free entry after this edge's departure and the
arrival of the previous read, which enters ahead of it (bypass). Otherwise the
group is written into the macros. The group buffer reads one group per cycle into the head queue while
the head queue has a free entry after this edge's departure and the arrival of
the previous read. The macro
registers the read address at one edge, and the head queue captures the data at
the next, so a group that passes through the buffer reaches steering two cycles
later than a bypassed one but costs no cycle of throughput. A group written at
an edge can be read from the next edge on. The read and write pointers are
equal only when the buffer is empty, when no read is made, or full, when the
port is not ready, so the macros never read and write one word in one cycle.

A group is held from the edge it is accepted to the edge its last micro-op is
sent. At most 131 groups are held (128 in the buffer and 3 in the head queue
or its read pipeline), and ren_ready is registered high while fewer than 131
are held after the edge. The buffer then never overflows, because it grows
only at edges where the head queue is full. STATUS[31:24] reports the count.

========
Steering
========

Steering works on the oldest head entry, and every decision is a count over
registered state, so no chain runs serially through the eight lanes. The
rules follow in the order in which they are applied.

1. Ranking. For each class q the four clusters are ranked by the occupancy of
   class q, then by total occupancy, then by cluster number. The ranking is
   computed from the occupancy registers and registered, so it is one cycle
   old when used.
2. Eligibility. Cluster k is eligible when CTRL.DISPATCH_EN and CLUSTER_EN[k]
   are set and its room flag is set. The room flag is set while the cluster's
   total occupancy plus four is at most QUEUE_DEPTH, taken from the current
   occupancy registers, which include every micro-op sent at earlier edges.
   N is the number of eligible clusters.
3. Window. Only the oldest 4N unsent micro-ops of the head entry are steered
   in the cycle. N eligible clusters offer 4N lanes, so the window always fits
   and the oldest unsent micro-op is always sent when N is above 0.
4. Shares. The classes are visited in the order 0, 1, 2, 3. Each class takes
   lanes from its ranked clusters in rank order, as many as it has micro-ops in
   the window and as the cluster has lanes left (four per eligible cluster,
   none for the others).
5. Mapping. The r-th micro-op of class q in the window, in age order, goes to
   the cluster whose share of class q covers position r, counting shares in
   rank order.
6. Send. The longest run of the oldest window micro-ops that all have a
   cluster is sent. By rule 3 this is the whole window, so steering sends
   min(u, 4N) micro-ops, u being the number unsent. The head entry's count of
   micro-ops sent advances, and the entry leaves the head queue at the edge
   its last micro-op is sent.
7. Age stamp. Tags are given in age order to the micro-ops sent, from a
   counter that resets to 0 and advances by the number sent.

The top keeps, for each cluster, its occupancy in total, per class, and per
class and bank. Total and per-class counts add the micro-ops sent at T1, and
the per-class-and-bank counts add them at T2, when the bank is known. All
three subtract the picks that the partition reports on pick_valid and
pick_class, at the edge that ends the cycle in which the report is high. The
top's counts therefore never fall below the partition's own, and the
partition's queue never overflows, so it needs no ready.

The window of rule 3 was adopted after review (Tsodilo-DQ Design Review, row
R2). Without it, one eligible cluster and the group classes 1, 0, 0, 0, 0, 0,
0, 0 give class 0 all four lanes, the oldest micro-op (class 1) has no
cluster, and nothing is ever sent. With the window the four oldest micro-ops
are sent, and the other four in the next cycle.

========
Crossbar
========

The crossbar gives each cluster's micro-ops of a cycle to consecutive lanes,
wrapping from lane 3 to lane 0, and lane j of a partition writes bank j. For
the n micro-ops sent to a cluster in a cycle, in age order j = 0 to n-1, the
starting bank s is the one of four that minimises the sum over j of
count[class_j][(s + j) mod 4], taken from the registered per-class-and-bank
occupancy. A tie goes to the lowest s. Micro-op j then takes lane
(s + j) mod 4. The choice is made in the X stage from registers, so it is
outside the loop of the pick.

The sum over every micro-op of the cycle was adopted after review (row R4).
A start taken from the class of the oldest micro-op alone fails when the
oldest is of a class that drains at once. With one cluster enabled and a group
of classes 0, 3 every eighth cycle, the class 0 counts are 0 at every choice,
s is always 0, and every class 3 micro-op lands in bank 1. A backlog of 28
class 3 entries then drains at one insert per cycle. With the sum the same
backlog holds 7 entries in each bank and drains at four per cycle.

=========
Partition
=========

The collapsing queue holds QUEUE_DEPTH entries in flops, oldest at entry 0,
and each entry has its own clock gate. The valid lanes captured at P0 are
enqueued at P1 in age order behind the entries that survive this cycle's
pick. The partition recovers the order of the four lanes from the low five
bits of the differences of their tags. This is exact while the tags of one
cycle lie within 15 of each other, and they lie within eight. Each lane takes
the free slot of its bank and writes its payload. Each entry also gets the
next sequence number of its class, counted per class in age order modulo 256.

The data fields of the lane, queue, pick and insert registers (payload, age,
slot and sequence) are not reset. Only their valid bits are, and the valid
bits qualify every use of the data.

Each bank has a free list of its 64 slots. A slot is released from the P3
register, which holds the read address of its pick, and returns to its free
list in the cycle after the payload read, so a read and a write never meet on
one slot in one cycle. Slots in use per bank never exceed QUEUE_DEPTH plus
the two picks in flight in the pick and P3 registers, which stays below 64 at
every accepted depth, so a free list is never empty when its lane writes.
Which free slot is taken is not visible at the ports. The reference model
takes the lowest.

The credit counter of each scheduler queue starts at SCHED_CAPACITY. crd_return
is registered at the east edge (R), and at the next edge the counter C
becomes::

   C' = C + R - spent                  without a return error
   C' = SCHED_CAPACITY - spent         on a return error

Here spent is the number of this cycle's picks of the queue. A field R above
4, or C + R above SCHED_CAPACITY, is a return error. The partition pulses
stat_return_error for the queue for one cycle, and the top sets the sticky
ERROR bit. A return on crd_return in cycle c is added at the end of cycle
c+1, so the pick in cycle c+2 can spend it, and its error pulse appears in
cycle c+2. The counter is never below 0, because a class is picked only while
it holds at least four credits and at most four picks spend them. A return
sampled while rst_n is low, or at the first edge after it rises, is ignored,
because the partition's reset register delays rst_n by one edge. The counters
stand at SCHED_CAPACITY when the partition leaves reset.

The pick runs in one cycle by architecture, because a spent credit must be
visible to the next pick. For each bank it takes the oldest entry of that bank
that meets all of the following:

* Its class holds at least four credits.
* (sequence - oldest[class]) mod 256 is at most SCHED_CAPACITY - 4 (28).

oldest[q] is a register that holds the sequence number of the oldest queued
entry of class q, computed each cycle from the registered queue, or the next
number to be assigned when no entry of the class is queued. Because it is one
cycle old it is never younger than the true oldest, so the check is only ever
stricter. The comparison is retimed out of the loop. Each entry's window bit
is computed against the next cycle's oldest[q] as the entry is shifted or
enqueued, and is stored with the entry, which gives the same result cycle for
cycle. The pick removes up to four entries, closes their holes in the same
cycle, enqueues the new entries behind the survivors, and updates the credits.
The credit flags do not add in the loop. The five candidate counts (C + R, or
SCHED_CAPACITY on an error, less 0 to 4) and their flags of at least four
credits are computed from registers, and the number spent selects one. The pick
vector fans out to every entry, so the queue is placed as one compact block.

The loop is built for depth rather than area. oldest[q] comes from a tree of
two-way selects that keeps the lower-numbered of each pair of class q entries,
and the window comparison uses a carry-lookahead subtraction. The number of
credits spent per class comes from a second tree over each bank's requests,
which gives the class of the bank's pick without waiting for the prefix. The
picked entries leave the queue in four two-way stages, one per bank, each of
which moves down by one every entry at or above its bank's pick. Each stage
carries the later banks' pick edges along with the entries, so its select is
ready as soon as the stage before it.

The sequence check was adopted after review (row R1). It holds at most 28
inserted entries younger than the oldest queued entry of a class, so the
oldest always finds four credits once the older entries issue. Without it a
scheduler can fill with young entries that wait on an older one still in the
queue. For example, bank 0 holds eleven class 1 entries older than the oldest
class 0 entry X, while banks 1 to 3 receive 33 class 0 entries behind X,
three per cycle. While bank 0 picks its class 1 entries, banks 1 to 3 spend
30 of the 32 class 0 credits on entries that cannot issue before X, and X
never finds four credits. With the check 28 of them are inserted, four credits
remain, and X is inserted as soon as bank 0 is free. The queue never holds
more than 15 entries in this case, so the case is the same at a depth of 32.

The picks are ordered by queue position and the banks read after the pick
register, outside the loop. At P4 the read data of up to four picks is
registered next to the east edge, packed from lane 0 in queue order.

======
Sizing
======

The queue depth moves the partition's size most, and any depth from 32 to 56
was accepted after trial synthesis. ORFS synthesis of dq_cluster at corner WC
with LVT and RVT cells gave the results in the following table. Logic cells
exclude buffers and tie cells. The area is the synthesis figure, which
includes 917 um2 for the four payload macros.

=====  ===========  ============  =========
Depth  Logic cells  Cells in all  Area
=====  ===========  ============  =========
44     28,847       33,226        4,883 um2
32     22,089       25,322        3,966 um2
=====  ===========  ============  =========

QUEUE_DEPTH is 32, because that depth is nearest the planned 22,000 cells. The
throughput does not change with it. The values that follow from the depth are
listed in the following table.

=============================  ===========================================  ========
Quantity                       Rule                                         Value
=============================  ===========================================  ========
Occupancy before a send        Room flag, total occupancy + 4 at most       28
                               QUEUE_DEPTH
Occupancy of a cluster         Top's count, at most QUEUE_DEPTH             32
Slots in use per bank          QUEUE_DEPTH + 2 picks in flight, below 64    34
One-class backlog per cluster  From the room limit to QUEUE_DEPTH           28 to 32
One-class backlog per bank     Spread by the bank start of section 5        7 or 8
=============================  ===========================================  ========

Four picks per cycle drain such a backlog in seven or eight cycles, and the
last of them is partly empty even with a perfect spread. A backlog of 29
entries spread 8, 7, 7, 7 gives 28 inserts in seven cycles and one in the
eighth. The drain figure is therefore counted over the cycles that one bank's
share fills, as defined in the Tsodilo-DQ Interface, section 6.

The top's own logic was first estimated at 16,000 cells. Its ORFS synthesis in
the clean build of d8a54f7 (run B-RT-G, the frozen RTL) gives 45,020 cells, a
count that includes the four partitions and the eight group-buffer macros as
one cell each. That leaves 45,008 standard cells, and 39,623 once buffers and
tie cells are set aside. The same recipe on the same RTL with every module
kept (``make sizing``, which runs the top's ORFS synthesis with
SYNTH_HIERARCHICAL=1 and tabulates its statistics with scripts/sizing.tcl)
gives the counts by unit in the following table. Registers are counted before
scan insertion, gates are the ICGx1 clock gates, and logic includes the tie
cells.

=====================  =========  =====  =======  =========  ======  ======  ======
Unit                   Registers  Gates  Buffers  Inverters  Macros  Logic   Total
=====================  =========  =====  =======  =========  ======  ======  ======
Head queue             1,884      3      1,417    836        0       6,622   10,762
Group buffer           414        128    92       147        8       815     1,604
Steering               747        1      339      892        0       2,640   4,619
Occupancy counts       556        0      283      792        0       3,825   5,456
Crossbar, 4 instances  1,216      4      2,284    1,740      0       17,380  22,624
Registers and bridge   198        3      94       134        0       637     1,066
Reset synchronizers    8          0      0        5          0       11      24
Top module's own       1          0      8        4          0       23      36
All units              5,024      139    4,517    4,550      8       31,953  46,191
=====================  =========  =====  =======  =========  ======  ======  ======

Kept module boundaries stop constants and shared terms from crossing them, so
the units add up to 46,191 cells, 1,175 (2.6%) more than the flat run's 45,016
without the partitions. The register and clock-gate counts agree exactly with
the flat run. The crossbar and the head queue hold 72% of the cells, because
every one of the 512 payload bits of a group passes through the head queue's
entry and head selects and through the lane selects of each of the four
crossbars. What each count follows from is listed in the following table.

=====================  ==================================================  ===================================================
Unit                   Registers                                           Logic
=====================  ==================================================  ===================================================
Head queue             Three entries of 512 payload bits and 85 bits of    Each entry's choice between the rename port and
                       lane classes, masks, class counts, total and fit    the buffer's read (3 x 512 bits), the three-way
                       flag (1,791), the head copy of those 85 bits and    head select of 512 bits, and the class counts of
                       its valid (86), pointers, count and ren_ready (7)   both inputs over all lanes and the first four
Group buffer           128 group lengths of 3 bits (384), write and read   One clock gate per group length, the 128-way
                       pointers (14), fill level (8), read valid and the   select of the read length and the write decode,
                       read address copy (8)                               with the eight 128x64 macros
Steering               Steered payload (512) and age tags (88), the lane   Cluster shares by class rank, lane ranks and the
                       selects of 16 slots (104 of 128 bits, the rest      slot selects of four clusters of four slots over
                       constant), their classes (32), the age base (11)    eight lanes
Occupancy counts       Per cluster a total (6 bits), four class counts     84 six-bit counters, each adding sends or loads
                       and 16 class-and-bank counts of 6 bits, four        and subtracting picks, the room test, and 48
                       eligibility flags and the class ranking (48 of 64   twelve-bit comparisons for the ranking
                       bits, the diagonal constant)
Crossbar, 4 instances  Per cluster four lanes of 64 payload and 11 age     Per cluster four 8-way selects of 75 bits, a
                       bits and four valid bits (304)                      four-way rotation of four lanes, and the start
                                                                           choice from six sums of eight 6-bit counts
                                                                           (four 6-bit costs and six comparisons since
                                                                           the change noted under RTL Freeze)
Registers and bridge   APB side 45 (read data, pready, pslverr, CTRL,      Address decode, read multiplexers, the two
                       access state), core side 95 (UOPS_IN and            32-bit counters' adders and the ERROR update
                       INSERTS_OUT, ERROR, the core's copy of CTRL,
                       pending counts), bridge 54 (20-bit command,
                       32-bit response, two toggles), synchronizers 4
Reset synchronizers    Three asynchronous-clear synchronizers of 2 flops   The scan-mode bypass multiplexer and a tie cell
                       and the two-flop APB reset synchronizer on clk      of each asynchronous-clear synchronizer
Top module's own       The partition release register                      Port gates of ren_ready, the insert valids and
                                                                           apb_pready, the partition reset gates, ties
=====================  ==================================================  ===================================================

The input band at the west edge is a floorplan fence, not a unit of the RTL.
It holds the 2,285 registers that the rename pins feed in B-RT-G's
floorplan: 1,882 of the head queue (its entries, head copy and pointers), 399
of the group buffer (the 384 length bits, the write pointer and the fill
level) and the 4 pending-accept bits of UOPS_IN.

The RTL declares one partition release register for each partition, but
synthesis merges the four identical registers into one, in the flat run as in
the hierarchical one, so a single register drives all four reset gates.

The reset registers of section 8 came after release 1.0 and are not in the
tables above. make sizing on the RTL of 71dc29a counts 5 registers and 41
cells among the top module's own (the three reset registers, the partition
release register and the top's copy of the partitions' reset register), and
the flat run of the same RTL gives 38,455 cells, against 45,020 at d8a54f7
before the crossbar change noted under RTL Freeze.

The locked setting of the top's cells is 90,000, twice the 45,020 cells at RTL
freeze, so the flat run stands at 0.50 of it. Sign-off's size check allows
1.5 times the setting in cells without buffers and tie cells, against which
B-RT-G counts 39,623. No unit was changed to reach a size.

=================
Clocks and resets
=================

clk enters on the north edge. The top's tree drives the top's registers, the
eight group-buffer macros, which hang on the register tree, and the clock pins
of the four partitions. The partition pins are reached earlier by the
partition's own insertion delay, taken from its timing model, so that the
registers on both sides of a partition port see the same clock within the
40 ps of skew allowed in section 12. pclk clocks only the APB register file
and its side of the register bridge.

Configuration crosses from pclk to clk, and status from clk to pclk, through
a request and acknowledge handshake with two-flop synchronizers (dq_sync). The
data is held while the synchronized request qualifies it. Each side of the
bridge is reset by its own reset or by the other domain's reset after a
synchronizer, so a reset of one domain alone cancels any transfer in flight
and leaves no stale toggle. After either reset ends, the pclk side sends its
CTRL value across the bridge. After a core reset, ren_ready stays low until
that value has arrived and the partitions have left reset. This resend was
adopted after review (row R3), because a core reset alone would otherwise
leave the core with the reset value of CTRL while the register reads the
value last written.

Each reset pin enters a reset synchronizer (dq_reset_sync) that asserts
asynchronously and releases after two edges of its clock. ren_ready and every
ins_c{k}_valid are ANDed at the top's ports with the output of the core reset
synchronizer, and apb_pready with that of the APB one, so no port transfers
while the logic behind it is in reset. Those gates are timed as reset paths,
and the constraints bound the delay from either pin through its synchronizer
to 1.25 ns.

Beyond these gates, a synchronizer's output feeds only the reset register of
its domain (core_reset on clk, and apb_reset and core_reset_on_pclk on pclk,
the last from a third synchronizer of rst_n on pclk), the partitions' reset
gates and the top's copy of their reset register, and for presetn the
two-flop synchronizer that carries the APB reset to clk. Every other register
and clock-gate enable takes its reset from the reset registers, and the
bridge's core half also from that synchronizer's output. The asynchronous
assert then reaches one register of each domain, which changes at one edge
for all the logic behind it. Where it reached that
logic directly, it would arrive at each register through different paths, so
that at the edge it met a register that the reset does not clear (APB state,
CTRL, read data, the bridge's command) could take another branch than its
neighbours. Each domain's logic therefore enters reset one edge after its
synchronizer asserts, and leaves it one edge after the synchronizer releases.
The reset registers are ordinary scan flops on the chains.

The core reset reaches the rst_n pin of each partition through the top's
partition release register, a register on the synchronizer's output, which
synthesis merges into one for all four partitions. Its output is ANDed with
that of the synchronizer, so the pin falls at the instant the synchronizer asserts and
rises one edge after it releases. Inside the partition the pin drives one
register alone (the partition's reset register), and every register and
clock-gate enable of the partition takes that register's output, which gives
the partition's reset net a whole cycle. A partition therefore enters reset one
edge after its pin falls, with the top's own logic, and leaves it one edge
after its pin rises, one edge after the top's own logic. The top holds a copy
of the partition's reset register (clusters_running), and the rename port opens only once it is set, so
no group is accepted while a partition is still in reset. clusters_running is
set at the fourth or fifth clk edge after rst_n rises, and the CTRL resend, which starts
only after three pclk edges, arrives later with the specified clocks, so the
resend decides when ren_ready first rises.

At power-up the partition's reset register samples a known low at the
partition's first edge, because the pin is already low. The partition's other
registers take that edge with an unknown reset and are reset at the second
edge. The first edge can load only registers that the second clears, and
payload words and data fields that no valid bit refers to after the reset.
Nothing that the partition drives is used in the meantime, because the top's
own logic is in reset and the insert valids are gated at the ports. The same
holds when rst_n falls during traffic, where a partition runs one more edge
before its registers reset.

The minimum length of each reset covers its own synchronizer, the reset
registers and the first reset edge behind them, and the other domain's
synchronizer. The paths are listed in the following table, in rising edges
of the named clock after the pin falls.

=========  ================================================  ============
Reset      Path to clear                                     Edges
=========  ================================================  ============
rst_n      Core synchronizer, reset registers of the top     2 clk
           and of the partition, first reset edge
rst_n      Synchronizer and reset register on the pclk       2 pclk
           side, first reset edge
presetn    APB synchronizer, reset register, first reset     2 pclk
           edge
presetn    Synchronizer on the core side (three edges at     4 clk
           worst), first reset edge of the bridge
=========  ================================================  ============

The longest path is two pclk cycles (20 ns, or 16 clk cycles). Each reset
must be held for at least 32 clk cycles and 4 pclk cycles (40 ns), which
covers every path with two pclk cycles of margin. Both clocks must run
during a reset.

All registers use synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. The three reset synchronizers are the exception. Every
register group with an enable is clock gated by ICGx1 behind the wrapper
dq_clock_gate, which the flow swaps for ICGx2 in LVT before the clock tree.
Its enable is the functional enable ORed with the reset register of its
domain (inside a partition, the partition's reset register),
because a gated register otherwise misses its synchronous reset whenever its
enable is low. The bridge's command and response registers are the exception:
they have no reset, and their gates open only when the bridge loads them, so
that a reset never changes a word that the other domain may be sampling. The
test enable of every gate is scan_en.

==============
Scan and modes
==============

The block has two modes, which are listed in the following table.

=====  =======  =========  ==============================================
Mode   scan_en  scan_mode  Clocks
=====  =======  =========  ==============================================
func   0        0          clk 1.25 ns, pclk 10 ns, asynchronous
shift  1        1          clk and pclk 10 ns from their pins
=====  =======  =========  ==============================================

Scan is full scan, with separate chains per clock domain: four in each
partition, four clk chains and one pclk chain in the top, 21 in all. In
scan_mode the reset synchronizers pass their pins through, and they are on no
chain. The flop counts and chain lengths, as stitched in the placed databases
of both levels, are listed in the following table.

=================  =====  ==============  =================
Domain             Flops  Chains          Length
=================  =====  ==============  =================
Partition, clk     2,120  4 per instance  530
Top, clk           4,952  4               1,238
Top, pclk          70     1               70
=================  =====  ==============  =================

At 100 MHz the longest chain loads in about 12.4 us. The scan ports are on the
south edge with 2 ns input and output delay in shift mode.
In func mode scan_en and scan_mode are held at 0.

=========
Floorplan
=========

The data flows from west to east. The partition's size comes from the
standard-cell area of its synthesis at a depth of 32 and a starting
utilization of 50%, and the top's outline follows from the partition column.
The derivation is given in the following table.

=========================  ===================================================  ============
Item                       Derivation                                           Result
=========================  ===================================================  ============
Partition cells            synthesis at depth 32, macros aside (db0e48b)        3,235 um2
Partition macros           4 x 8.36 x 28.00 um                                  936 um2
Partition core             (3,235 + 936) / 0.50                                 8,342 um2
Partition core outline     140 rows of 0.27 um, 220.8 x 37.8 um                 8,344 um2
Partition outline          core with a margin of 1.08 um on every side          222.9 x 39.96 um
Payload macro row          4 x 8.36 + 3 x 14 um channels                        75.4 um
Partition column           4 x 39.96 + 3 x 10 um channels                       189.8 um
Top height                 (189.8 + 8 south + 8 north) / 0.92, rounded up       224 um
Top width                  1.5 x 224                                            336 um
Ceded height               0.92 x 224                                           206.1 um
East strip                 port buffers and reset gates east of the column      15.2 um
Top logic region           west of the column, which stands at x = 98.1 um      19,550 um2
Group-buffer columns       4 x 33.6 + 3 x 4 um gaps                             146.4 um
=========================  ===================================================  ============

The ceded outline keeps the column, whose top edge lies 197.8 um above the
south edge, with 8.2 um to spare below the new north edge. The logic region is what
remains west of the column.

The partitions form one column at the east edge, cluster 0 northmost, each
15.2 um (the east strip) from the east edge for the port buffers. Inside, the input registers and
free lists lie at the west, the queue and pick in the middle, and the four
payload macros in one row in the eastern half with their pins facing west,
separated by channels of 14 um so that their rows keep taps and the read path
has room for hold buffers. The output registers lie next to the east edge.
The crossbar, clock, reset, pick and status pins are on the west edge and the
insert and credit pins on the east edge, all on M4. The 322 west pins and 316
east pins fit the 37.8 um core span at every second M4 track (0.048 um
pitch), which offers about 390 places per edge. The ten scan pins are on M5
on the south edge.

In the top, the rename input registers run along the west edge, and the eight
group-buffer macros stand in two columns of four with their pins facing west,
14 um apart, centred on the rename pins. Steering lies in the middle, and the
crossbar registers of each cluster lie next to that partition's west edge.
The APB registers and reset synchronizers sit below the ceded strip near the
north pins. East pins of cluster k lie within the vertical span of
u_cluster{k}. Crossbar wires run on M4 to M7. The scan pins of the top's own
chains and of the chains of clusters 0 to 2 lie under the logic region, and
those of cluster 3 under the partition column. A chain of a northern
partition leaves from the partition's south edge, and its wire to the south
edge cannot cross the partitions below, whose abstracts leave no track, so
its pins lie west of the column, where the route round the partitions is no
longer than a straight one.

The north 8% of the height (17.9 um) holds no macro, no partition, no west,
east or south pin and no register of those ports, so the ceded revision keeps
them all in place. The floorplan check script tests this.

==========
Power grid
==========

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The layers of the grid are listed in the following table.

=====  ======================  ===================================================
Layer  Level                   Use
=====  ======================  ===================================================
M1,M2  partition and top       Standard cell rails
M5     partition and top       Vertical straps
M6     partition and top       Horizontal straps, the partition's supply pins
M7     top                     Vertical straps over everything, landing on the
                               partitions' M6 pins
M8,M9  top                     Mesh that carries only power
=====  ======================  ===================================================

In the top, each rail has a 1.6 um strap every 5.4 um on M8 and on M9, and
M7 straps every 10.8 um. Each group-buffer macro has M5 straps of its own
every 1.08 um over its M4 supply lines.

The top's supplies are fed at points on M9 that stand for the chip's bumps,
not over every strap. Each rail's bumps lie on a square grid of 43.2 um, the
VSS grid shifted by half a pitch in x from the VDD grid. A bump feeds the
nearest M9 strap of its net at three points 5.4 um apart, which stand for the
pad above the strap. The static drop limit of 2% per rail is shared between
the levels, because their drops add: at most 0.5% inside a partition and
1.5% in the top. The analysis uses 1.2 mW per 64x64 and 1.6 mW per 128x64
macro, so a partition draws 4.8 mW in its macros and the group buffer 12.8 mW.

======================
Partition port budgets
======================

The partition's port budgets follow from the top's floorplan. The crossbar
registers sit next to each partition's west edge, and the insert and credit
pins of the top are 15.2 um (the east strip) east of the partition's east edge. Each budget is
the part of the 1250 ps cycle used outside the partition: the far register's
clock-to-output or the top's external delay, the wire and buffers in the top,
and 40 ps of clock skew between the top and the partition. The clock
uncertainty is applied separately. The budgets are listed in the following
table.

=====================  =====  =================================================  ======  ========
Ports                  Dir    Outside the partition                              Delay   Fraction
=====================  =====  =================================================  ======  ========
xbar_valid, xbar_age,  in     clock-to-output 80, wire and one buffer 60,        250 ps  0.20
xbar_uop                      skew 40, placement margin 70
rst_n                  in     as the crossbar lanes                              250 ps  0.20
pick_valid,            out    wire and buffers to steering 120, count update     750 ps  0.60
pick_class                    logic 440, setup 50, skew 40, margin 100
stat_return_error      out    as the pick report                                 750 ps  0.60
ins_valid, ins_age,    out    external 625, reset gate and port buffer 50,       725 ps  0.58
ins_uop                       strip wire 10, skew 40
crd_return             in     external 625, port buffer 25, strip wire 10,       700 ps  0.56
                              skew 40
=====================  =====  =================================================  ======  ========

Inside the partition this leaves 1000 ps from the crossbar pins to the P0
registers, 500 ps from the pick register to the west pins, 525 ps from the P4
registers to the east pins and 550 ps from the east pins to the return
registers. In shift mode the scan ports, scan_en and scan_mode have 5 ns
input and output delay. The allowances are estimates and are checked by flat
timing across both levels.

================
Outline revision
================

The ceded revision removes the north 8% of the top's height. It is built from
the frozen netlists of the full revision. The partitions' database is reused
unchanged and placed at the same coordinates. The group-buffer macros and
every west, east and south pin keep their places and layers, and north pins
keep their x positions on the new edge. Only the top's standard cells are
placed and routed again. Both revisions must pass sign-off, and a project
script compares their west, east and south pins.

=====================
Flow and verification
=====================

Synthesis is ORFS, followed by the project's own Tcl stages: floorplan, scan
insertion, power grid, placement, clock tree, routing, ECO and views, each
saving a database. The partition is built first, and its abstract and timing
models are written one corner per session. The top uses them. Flat timing
across both levels is a project script in OpenSTA.

The reference model and this document come before the RTL. The model's tests
check its rules against the numbers given here. The self-checking top-level
testbench is written from this document and the Tsodilo-DQ Interface and
checks every insert against the model. Its workload runs print the three
figures defined in the Tsodilo-DQ Interface, section 6. At a depth of 32 the
model gives 8.0 micro-ops per cycle, 4.0 inserts per cluster cycle and an
idle latency of 7 cycles for those workloads.

The RTL paths that decide the design are listed in the following table with
the plan for each.

==================================  ==================================================
Hazard                              Plan
==================================  ==================================================
Pick loop in one cycle at SS        RTL built around it first, queue placed as one
                                    block, timed at placement with scan, gates, OCV
Steering across eight lanes         One-cycle-old ranking, per-class shares, mapping by
                                    counts, S stage placed in the first trial
Group-buffer read into steering     Read registered into the head queue, which reads
                                    ahead
Crossbar spread over the column     Registers next to each partition, wires on M4 to M7
Credit update in the pick loop      Returns registered at the east edge, candidate
                                    counts precomputed
Partition insertion delay           Top tree balanced to the timing models, checked by
                                    flat timing
Macro pins on one edge, hold        Room for hold buffers in the channels beside the
                                    pins
==================================  ==================================================

==========
RTL Freeze
==========

The RTL and the macro models are frozen at commit 4b286e4, the last commit
that changed rtl/ or models/. The misses of the first routed pass of both
levels (runs C-RT-C and B-RT-C) lie in the floorplan, the clock trees and the
flow, and none of them is traced to the RTL. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and that reason is given in
its commit.

Two changes have been made since, each for a report. 8b63280 gives each
partition a register on rst_n, for flat timing's miss on the reset into the
partitions' clock-gate enables. db0e48b rebuilds the partition's pick loop
for depth with the same function cycle for cycle, for C-RT-K's setup miss
of 61.5 ps at global route on the queue loop. A third change rebuilds each
crossbar's start choice with the same function in every reachable state, for
B-RT-L's setup miss of 16.4 ps at global route from a crossbar valid register
through the start choice into the lane registers. Each start's cost is now
summed once, with the loads still in the crossbar's registers as one-bit terms
instead of a six-bit increment ahead of the class select, and the starts are
ranked by six six-bit comparisons. A cost never exceeds the partition's total
occupancy, which the room flag holds within QUEUE_DEPTH, so six bits carry it
without a wrap. In a synthesis of the crossbar alone with the flow's ABC
script, timed at the slow corner without wires, its worst path into the lane
registers fell from 902.8 to 771.9 ps and the module from 5,833 to 4,267
cells. The sizing table above is of the RTL of d8a54f7.

A fourth change, after release 1.0, mends a fault found by review of the
reset paths. The asynchronous assert of the reset synchronizers reached the
data and clock-gate enables of registers that the reset does not clear (the
APB access state, CTRL, read data and the bridge's request and command)
through different logic, so that at an edge that met it they could take
different branches. Each domain now takes its reset from a reset register
(section 8), and the bridge loads its command and raises its request on one
decision. The reset sweep on the top's synthesized netlist with delays
(make reset-sweep) shows the fault on the RTL before the change and its
absence after.
