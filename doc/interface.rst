..
   ===========================================================================
   interface.rst : ports, registers and timing of dq_bank
   ===========================================================================

====================
Tsodilo-DQ Interface
====================

.. sectnum::
   :suffix: .

.. contents::
   :local:
   :depth: 1

======
Design
======

The dispatch queue bank (dq_bank) takes groups of up to eight micro-ops per
cycle from rename and sends each micro-op, with an age tag, to one of four
clusters. Each cluster (dq_cluster, instances u_cluster0 to u_cluster3) keeps a
queue of 32 entries and sends up to four micro-ops per cycle to its four
scheduler queues under credit flow control. A register file on APB3 controls
the block and reports its state.

The core clock clk has a period of 1.25 ns. The APB clock pclk has a period of
10 ns and is asynchronous to clk. All ports of the rename link, the insert
links and the credit links are sampled and driven on the rising edge of clk.
The APB ports are sampled and driven on the rising edge of pclk. A bus of lanes
is a packed vector, and lane i of a bus of width W per lane occupies bits
[W*i+W-1:W*i].

A micro-op is 64 bits. Bits [63:62] are its class, which selects one of the
four scheduler queues of a cluster. The block never changes a micro-op. An age
tag is 11 bits, the rename sequence number of the micro-op modulo 2048. Tags
compare correctly while the core keeps fewer than 1024 micro-ops between
steering and retirement, which is an integration requirement.

=========
Top ports
=========

The ports of dq_bank are listed in the following table. k is the cluster
number, 0 to 3.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================
clk                    in     1      Core clock, 1.25 ns
pclk                   in     1      APB clock, 10 ns, asynchronous to clk
rst_n                  in     1      Core reset, active low, asynchronous input
presetn                in     1      APB reset, active low, asynchronous input
ren_valid              in     1      Group offered
ren_count              in     4      Valid lanes of the group, 1 to 8, packed from lane 0
ren_uop                in     512    Micro-op of lane i at [64i+63:64i]
ren_ready              out    1      Group accepted on an edge where ren_valid is high
ins_c{k}_valid         out    4      Insert lanes valid, packed from lane 0
ins_c{k}_age           out    44     Age tag of lane i at [11i+10:11i]
ins_c{k}_uop           out    256    Micro-op of lane i at [64i+63:64i]
crd_c{k}_return        in     12     Credits returned to scheduler queue q at [3q+2:3q], 0 to 4
apb_psel               in     1      APB3 select
apb_penable            in     1      APB3 enable
apb_pwrite             in     1      APB3 write
apb_paddr              in     12     Byte address, word aligned
apb_pwdata             in     32     Write data
apb_prdata             out    32     Read data, from a pclk register
apb_pready             out    1      Transfer done, from a pclk register
apb_pslverr            out    1      Transfer error, from a pclk register
scan_en                in     1      Scan shift enable
scan_mode              in     1      Scan test mode
scan_in                in     21     Scan chain inputs
scan_out               out    21     Scan chain outputs
=====================  =====  =====  ==============================================

ren_ready, every ins_c{k}_valid and the APB outputs come from registers.
ren_ready and every ins_c{k}_valid are also gated at the port by the core
reset, and apb_pready by the APB reset (section 9). In functional mode scan_en
and scan_mode must be held at 0. The scan chains are described in section 11.

===========
Rename link
===========

A group is transferred on a rising clk edge at which ren_valid and ren_ready
are both high. The edge is called T0 of the group. ren_count and ren_uop are
sampled only at that edge. ren_ready does not depend on ren_valid in the same
cycle. Rename may raise, hold or drop ren_valid at any edge, because only the
transfer edge counts.

Lanes 0 to ren_count-1 carry micro-ops, oldest in lane 0. The other lanes are
ignored. ren_count values outside 1 to 8 are a protocol error with a defined
outcome: a value above 8 is taken as 8, and a value of 0 is accepted as an
empty group that is dropped. An empty group takes no space, no age tag and no
count in UOPS_IN.

The block holds up to 131 groups: 128 in the group buffer and 3 in the head
queue in front of steering or on their way into it. A group is held from the
edge it is accepted to the edge its last micro-op is sent to a cluster.
ren_ready is high in a cycle exactly when fewer than 131 groups were held after
the previous edge and the core domain is out of reset and has received CTRL
(section 9). An accepted group is never dropped, so the port needs no other
flow control.

A group reaches steering in the cycle after T0 when the group buffer holds no
unread group and the head queue has a free entry after this edge's departure
and the arrival of the previous read, which enters ahead of it (bypass).
Otherwise it is written into the group buffer and reaches steering two or more cycles later.
In both cases groups reach steering in the order they were accepted.

=============================
Steering as seen at the ports
=============================

Steering takes the oldest group in the head queue and sends its oldest unsent
micro-ops to clusters. Which cluster and which insert lane a micro-op takes
follows the rules of the Tsodilo-DQ Specification, sections 4 and 5, which the
reference model reproduces cycle by cycle. The following holds whatever the
occupancy:

* Every accepted micro-op is sent to exactly one cluster, and appears exactly
  once on that cluster's insert link with its 64 bits unchanged.
* Micro-ops are sent in rename order, so a younger micro-op is never sent
  before an older one.
* Age tags are given in rename order, starting at 0 after a core reset, so the
  n-th micro-op accepted after the reset (counting from 0) carries tag n
  modulo 2048.
* A cluster receives at most four micro-ops per cycle, and none while its bit
  in CTRL.CLUSTER_EN is 0 or CTRL.DISPATCH_EN is 0.
* In every cycle steering sends the oldest min(u, 4N) unsent micro-ops of
  the oldest group, where u is the number unsent and N the number of clusters
  that are enabled and have room, so a group is split over several cycles
  only when N is 1.

A cluster has room while the number of micro-ops sent to it, less the picks it
has reported, is at most 28 (QUEUE_DEPTH less four).

CTRL.DISPATCH_EN at 0 stops steering. The rename port keeps accepting groups
until 131 are held, and micro-ops already sent to a cluster are still inserted.
With every CLUSTER_EN bit at 0 steering stops in the same way. Neither case is
an error.

=======================
Insert and credit links
=======================

Each cluster k has an insert link (ins_c{k}_*) and a credit link
(crd_c{k}_return) to its four scheduler queues. The insert link has no ready.
In every cycle the valid lanes of ins_c{k}_valid are packed from lane 0, and
the micro-ops in them are in age order, oldest in lane 0. A lane's scheduler
queue is the class of its micro-op, bits [63:62]. One insert packet can hold
micro-ops of several classes, and up to four of one class.

The block keeps one credit counter per scheduler queue. Every counter starts
at the queue's capacity (SCHED_CAPACITY, 32) after a core reset, and each
micro-op inserted into the queue spends one credit. The scheduler returns a
credit when it frees an entry, by adding it to the field of that queue in
crd_c{k}_return. A field can return 0 to 4 credits in a cycle.

A micro-op of class q is inserted only while queue q holds at least four
credits, so the scheduler never receives more micro-ops than it has space for.
A returned credit can be spent by the block from the second edge after the
edge that samples it.

The following returns are errors:

* A field value of 5, 6 or 7.
* A return that takes the counter above SCHED_CAPACITY, counted before the
  credits spent in the same cycle are subtracted.

An error sets ERROR bit 4k+q within four clk cycles of the edge that samples
the return. The counter is then set to SCHED_CAPACITY, less the credits spent
in the same cycle.

A micro-op enters a cluster queue behind older ones. Each of the four payload
banks picks its own oldest eligible entry, so micro-ops can be inserted out of
rename order, even within one class, while every insert packet is in age
order. A micro-op of class q is held back while it is more than SCHED_CAPACITY
less four (28) places in class order behind the oldest micro-op of class q
still in the cluster queue. The oldest one then always finds four credits once
the scheduler has issued the entries older than it. The exact rule is given in
the Tsodilo-DQ Specification, section 6. The scheduler must issue and return
every entry in finite time whatever younger entries it holds.

===================
Latency and figures
===================

With the group buffer empty, the cluster queues empty and credits available,
a micro-op accepted at edge T0 is on ins_c{k}_valid in the cycle after edge
T0+7. The latency bound is eight cycles.

The testbench prints three figures, which are defined in the following table.

===========================  ==========  ============================================
Figure                       Required    Definition
===========================  ==========  ============================================
uops_in_per_cycle            8.0         Micro-ops accepted at the rename port in
                                         1024 cycles, divided by 1024, as below
inserts_per_cluster_cycle    4.0         Insert lanes per cycle of the slowest
                                         cluster draining a one-class backlog, as
                                         below
idle_latency_cycles          at most 8   clk edges from T0 of a group to the edge
                                         after which its last micro-op is on an
                                         insert link, for a group sent into an idle
                                         block (the design gives 7)
===========================  ==========  ============================================

For uops_in_per_cycle all clusters are enabled, and the testbench returns every
credit in the cycle in which the insert that spent it appears. Rename offers a
group of eight micro-ops with random classes in every cycle. DISPATCH_EN is
held at 0 until ren_ready falls, which fills the group buffer, and is then set.
The count starts 64 cycles after the CTRL write that sets DISPATCH_EN has
completed.

For inserts_per_cluster_cycle the backlog is built with groups of classes
3, 0, 0, 0, 3, 0, 0, 0 while the testbench returns credits of class 0 only.
When class 3 has no credits left and every enabled cluster has stopped taking
micro-ops (it holds only class 3 entries, has no room and has no micro-op on
its way), rename stops, and the testbench returns the outstanding class 3
credits at four per cycle per cluster, then every new class 3 credit in the
cycle its insert appears. For each enabled cluster the valid insert lanes of
that cluster are counted in the first W cycles from the cycle of its first
class 3 insert of the drain, and the count is divided by W, where
W = (QUEUE_DEPTH - 4) / 4 = 7. The figure is the lowest result over the
enabled clusters. The backlog must hold at least W class 3 entries in each
bank of every enabled cluster, which the bank start of the Tsodilo-DQ
Specification, section 5 gives.

========
APB port
========

The APB port is an APB3 slave with wait states and error response. An access
has a setup phase of one cycle (apb_psel high, apb_penable low) followed by an
access phase (apb_psel and apb_penable high) that lasts until apb_pready is
high. The master must hold apb_paddr, apb_pwrite and apb_pwdata steady from the
setup phase to the end of the access. apb_prdata and apb_pslverr are valid only
in the cycle with apb_pready high. apb_prdata is 0 for writes and for errors.

An access is judged at the first rising pclk edge of its access phase at which
the pclk side is out of the APB reset (from the fourth or fifth pclk edge after
presetn rises). An access that starts in one of the first two pclk cycles after
presetn rises can have up to two more wait states than this section and section
9 give, and at most 13. Every access has at least one wait state, so apb_pready is low in the first cycle of
the access phase. The number of wait states depends on the register:

========================================  ====================================
Access                                    Wait states
========================================  ====================================
Read of ID or CTRL, write of ID           exactly 1
Unmapped offset                           exactly 1, with apb_pslverr
Other access refused for a core reset     exactly 1, with apb_pslverr, when
(section 9)                               judged during the refusal, or 2 to
                                          4 when judged before it (up to 13
                                          when judged at one of the first
                                          eight pclk edges after rst_n or
                                          presetn rises)
Other access (through the bridge)         2 to 6, or up to 13 when judged at
                                          one of the first eight pclk edges
                                          after rst_n or presetn rises, behind
                                          the CTRL resend
========================================  ====================================

apb_paddr[1:0] are ignored. An offset from 0x018 to 0xFFC is unmapped. An
access to it completes with apb_pslverr at 1 and has no effect.

Accesses that need the core domain cross to clk through a request and
acknowledge bridge with two-flop synchronizers. Reads return a value sampled
at one clk edge between the start of the access and apb_pready. Writes take
effect at one clk edge in the same interval.

=========
Registers
=========

The register map is listed in the following table. Offsets are byte
addresses, and every register is 32 bits.

======  ===========  ======  ==========  ============================================
Offset  Name         Access  Reset       Fields
======  ===========  ======  ==========  ============================================
0x000   ID           RO      0x44510001  Constant
0x004   CTRL         RW      0x0000010F  [3:0] CLUSTER_EN, [8] DISPATCH_EN
0x008   STATUS       RO      0x00000000  [5:0], [11:6], [17:12], [23:18] occupancy of
                                         clusters 0 to 3, [31:24] groups held
0x00C   ERROR        RW1C    0x00000000  Bit 4k+q: credit return error, cluster k,
                                         queue q
0x010   UOPS_IN      RO      0x00000000  Micro-ops accepted, modulo 2^32
0x014   INSERTS_OUT  RO      0x00000000  Insert lanes sent on all clusters, modulo 2^32
======  ===========  ======  ==========  ============================================

Bits not named in a field read as 0, and writes to them are ignored. A write
to a read-only register completes without error and has no effect.

ID
   Reads 0x44510001.

CTRL
   CLUSTER_EN bit k enables steering to cluster k. DISPATCH_EN enables
   steering as a whole. A read returns the last value whose write has
   completed, or the reset value after presetn. The core uses a copy of CTRL
   that is updated at one clk edge during the write. A change of CTRL never
   affects micro-ops already sent.

STATUS
   The occupancy of cluster k is the number of micro-ops sent to it less the
   picks it has reported. It includes up to 12 micro-ops still on their way
   to the partition and up to 4 picked in the last cycle, so it can exceed the
   number of entries in the cluster queue by up to 16. It never exceeds
   QUEUE_DEPTH (32). Groups held counts the group buffer, its read pipeline
   and the head queue, at most 131.

ERROR
   Bit 4k+q is set by a credit return error of queue q of cluster k (section
   5) and stays set until cleared. Writing 1 to a bit clears it, and writing 0
   leaves it unchanged. The bits are in the core domain. rst_n clears them,
   and presetn does not.

UOPS_IN
   Adds the number of micro-ops of every accepted group. The bits are in the
   core domain, cleared by rst_n only.

INSERTS_OUT
   Adds the number of valid insert lanes of all four clusters in every cycle.
   The bits are in the core domain, cleared by rst_n only.

======
Resets
======

Both resets are active low and asynchronous at the pins. Each is synchronized
into its own domain and taken by a reset register of that domain, and every
register behind it then resets synchronously from that register at the next
edge. A reset register takes its reset at the first rising edge of its clock
after the pin falls or, when the pin falls less than 1.25 ns before that edge,
at that edge or the next. 1.25 ns is the constrained delay from either pin to
the reset registers and port gates. Both clocks must run while either reset is asserted. Each reset must be held
low for at least 32 clk cycles and at least 4 pclk cycles (40 ns). The resets
can be asserted and released in any order and at any time relative to each
other and to the clocks. When both are asserted together the block is in its
reset state once both have been held for the minimum length.

rst_n alone resets the whole core domain: the group buffer, the head queue,
steering and its counts, the crossbar, the four partitions with their queues
and credit counters, the core side of the bridge, STATUS, ERROR, UOPS_IN and
INSERTS_OUT. Micro-ops in flight are lost, and the schedulers must be reset
with the core. From 1.25 ns after rst_n falls, ren_ready and every
ins_c{k}_valid are low, because the port gates follow the asynchronous assert
of the core reset synchronizer. Credit returns are ignored while rst_n is low.
After rst_n rises, the scheduler must return no credit before ren_ready first
rises, because the counters already stand at capacity. A return in that
interval is either ignored or flagged as an error. The APB register file keeps
its state. After the reset the pclk side sends its CTRL value to the core
automatically, and ren_ready stays low until that value has arrived and the
partitions have left reset.

presetn alone resets the APB register file. CTRL returns to 0x0000010F on the
pclk side. From 1.25 ns after presetn falls until it rises, apb_pready is low
and no access completes. An access in flight when presetn falls is abandoned. Its effect on the core side
is either complete or absent (a write of 1 to ERROR may already have cleared
its bits). After the reset the pclk side sends CTRL (0x0000010F) to the core.
Until it arrives the core keeps dispatching with its previous copy of CTRL.
ERROR, UOPS_IN, INSERTS_OUT and the core domain are not affected.

Let P1 be the pclk edge at which the pclk side takes the core reset and P2
the next. From P2 until the third or fourth rising pclk edge after rst_n
rises, every access that needs the core domain completes with apb_pslverr at
1 and apb_prdata 0 and has no effect, so a CTRL write then leaves CTRL
unchanged. One judged at P2 or later has exactly 1 wait state. One judged
before P2 completes normally if its apb_pready is registered at P1 or
earlier, and otherwise completes at P2 with apb_pslverr, after 2, 3 or 4 wait
states when judged at P1, one edge before or two edges before, or up to 13
when it waited behind the CTRL resend. The core may
have executed such an access before its reset, but the reset clears what it
changed, and the CTRL resend gives the core the unchanged CTRL. Reads of ID
and CTRL and writes of ID complete normally during a core reset. An access
judged at the fourth pclk edge after rst_n rises can complete either way, and
both outcomes are correct.

The pclk side's registers are reset at the edge after the one that takes
presetn. The request to the core and the command it carries are loaded together, so
that an access abandoned by presetn either reaches the core once with its own
command or not at all, and no earlier command is executed again.

==================
Requests that meet
==================

The following table gives the outcome wherever two requests meet on one
address or resource in one cycle.

=======================================  ======================================================
Case                                     Outcome
=======================================  ======================================================
Group arrives while the group buffer     The group goes into the group buffer behind the
or its read pipeline holds groups        others, and is bypassed only as section 3 states,
                                         so groups stay in order
Group buffer written and read in one     Never one word. A group written at an edge is read
cycle                                    at a later edge, and the port is not ready when
                                         the buffer is full
Enqueue and pick in one cluster in       The pick chooses among entries already in the
one cycle                                queue. Entries enqueued at the edge are placed
                                         behind the survivors and can be picked from the
                                         next cycle
Payload slot read and written in one     Never one slot. A slot joins its free list in the
cycle                                    cycle after the read that frees it
Credit returned and spent in one cycle   Both apply. The new count is count + return less
                                         the credits spent, or capacity less the credits
                                         spent on a return error, which is checked on
                                         count + return
Micro-ops sent and picks reported for    Both apply to the occupancy in the same cycle
one cluster in one cycle
Micro-ops of one class in several banks  Up to four picks of one class in one cycle, one
                                         per bank, when the class holds at least four credits
ERROR bit set and cleared in one cycle   The bit stays set
CTRL write against the automatic resend  The resend goes first, and the write follows it,
                                         so the written value is in force when the write
                                         completes
CTRL write while a group is partly sent  The unsent micro-ops are steered under the new
                                         value, and the micro-ops already sent are unaffected
APB access during rst_n                  ID and CTRL reads and ID writes complete normally.
                                         Other accesses complete with apb_pslverr and have
                                         no effect, from the pclk edges of section 9
APB access during presetn                No access completes
Counter read while the counter counts    The value of one clk edge within the access
Ties in steering and bank choice         Lowest cluster number and lowest bank number win
=======================================  ======================================================

The order of the insert lanes of different clusters in one cycle is free,
because each cluster has its own link.

==============
Scan and modes
==============

The block has two modes. In functional mode (func) scan_en and scan_mode are
0, clk runs at 800 MHz and pclk at 100 MHz. In shift mode (shift) scan_en and
scan_mode are 1 and both clocks run at 100 MHz from their pins. With scan_mode
at 1 the reset synchronizers pass rst_n and presetn straight through.

The 21 chains are assigned as in the following table.

=============  =====================================
Chain bits     Domain and place
=============  =====================================
4k to 4k+3     clk, inside u_cluster{k}, k = 0 to 3
16 to 19       clk, top level
20             pclk, top level
=============  =====================================

The reset synchronizers are on no chain. In the RTL the top's own scan_out
bits are tied to 0, and the chains are stitched in the flow.

===============
Partition ports
===============

The ports of dq_cluster are listed in the following table. The partition has
the parameters QUEUE_DEPTH (32, accepted from 32 to 56) and SCHED_CAPACITY
(32). j is the bank and lane number, 0 to 3.

==================  =====  =====  ===================================================
Port                Dir    Width  Description
==================  =====  =====  ===================================================
clk                 in     1      Core clock
rst_n               in     1      Synchronous reset, active low, registered in the top
xbar_valid          in     4      Lane j valid, lane j writes bank j
xbar_age            in     44     Age tag of lane j at [11j+10:11j]
xbar_uop            in     256    Micro-op of lane j at [64j+63:64j]
pick_valid          out    4      Registered pick of bank j, one cycle per pick
pick_class          out    8      Class of the pick of bank j at [2j+1:2j]
ins_valid           out    4      Insert lanes valid, packed from lane 0
ins_age             out    44     Age tag of insert lane i
ins_uop             out    256    Micro-op of insert lane i
crd_return          in     12     Credit returns, registered at the east edge
stat_return_error   out    4      Credit return error of queue q, one cycle pulse
scan_en             in     1      Test enable of every clock gate
scan_mode           in     1      Scan test mode
scan_in             in     4      Scan chain inputs
scan_out            out    4      Scan chain outputs, tied to 0 in the RTL
==================  =====  =====  ===================================================

The partition has no configuration port, because SCHED_CAPACITY is a
parameter. Its crossbar and pick ports are on the west edge and its insert
and credit ports on the east edge.

In a cycle the valid crossbar lanes are consecutive modulo 4 (lane 3 is
followed by lane 0), up to four of them. Their age order follows from their
tags, which are within eight of each other. The top guarantees that the queue
never overflows, so the partition has no ready.

Lanes captured at edge P0 are enqueued at the next edge P1, in age order
behind the entries already queued, and each writes its payload into a free
slot of its bank. The pick at the following edge P2 can take them. pick_valid
and pick_class hold the pick of each bank in the cycle after P2. The insert
packet is on ins_valid, ins_age and ins_uop in the cycle after P2+2, ordered
by queue position, which is age order.

The credit counters, the pick and its deadlock guard follow section 5. A
return on crd_return in cycle c can be spent by the pick in cycle c+2. A
return error sets stat_return_error[q] for one cycle, in cycle c+2.

rst_n must be low for at least two clk edges. The partition registers
rst_n once and acts on it one edge later. ins_valid, pick_valid and
stat_return_error are low from the second edge after rst_n falls. Crossbar
lanes and credit returns sampled while rst_n is low, and at the first edge
after it rises, are ignored. The partition takes lanes from the second edge
after rst_n rises, when its counters stand at SCHED_CAPACITY.
