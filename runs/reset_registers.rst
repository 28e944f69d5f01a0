..
   ===========================================================================
   reset_registers.rst : reset paths mended after release 1.0
   ===========================================================================

=======================================
Reset Registers After Release 1.0
=======================================

.. sectnum::
   :suffix: .

Cause
=====

Release 1.0 (ca227ad) took every synchronous reset straight from the output
of its reset synchronizer, which asserts asynchronously. The output also
reached the data and clock-gate enables of registers that the reset does not
clear, each through its own logic. At a clock edge that met the assert, such
registers could each see a different value of the reset. Two cases show it
at the ports.

* rst_n falls just before the pclk edge at which a CTRL write of 0x103 over
  0x10C completes. pslverr, the access state, the read data gate and the CTRL
  bits each take their own branch, so the write can be acknowledged while
  CTRL keeps 0x10C, refused while CTRL loads 0x103, or leave CTRL split
  between the two. A read caught at such an edge can complete with some bits
  of the response and 0 in others.
* presetn falls just before the pclk edge at which a bridge transfer starts.
  The bridge's request can rise while its command gate has already closed,
  so the request goes out with the previous command. After a write of 1s to
  ERROR, the core then clears error bits that software never saw.

Zero-delay simulation cannot show either, because every register samples one
value at an edge. A structural trace of the elaborated RTL (Yosys, flattened,
every sink of the three synchronizer outputs through combinational logic)
found 267 register cells that the reset reached at their data or enable
without clearing them: 256 on clk, 9 on the pclk side's copy of the core
reset and 2 on the APB reset (the bridge command's data and gate).

Fix
===

Commit 71dc29a gives each domain a reset register: core_reset on clk, and
apb_reset and core_reset_on_pclk on pclk. The synchronizer outputs feed only
these registers, the port gates, the partitions' reset gates and the APB
reset's synchronizer on clk, and every other register and clock-gate enable
takes its reset from a reset register. The bridge's pclk half loads its
command and raises its request on one decision. The same trace then finds
only the reset registers, the partition release and running copies, the
partitions' own reset registers and the synchronizer on clk.

Each domain's logic now enters reset one edge later. The pclk side refuses
accesses from the second pclk edge after it takes rst_n, and an access behind
the CTRL resend waits up to 13 states (Tsodilo-DQ Interface, sections 7 and
9). A review of the reset paths found that the Interface's first wording of
the completion edge was wrong for an access answered just before rst_n falls,
and that the 10 ns bound on presetn left the edge that takes it open (rows R6
and R7 of the design review); presetn is now bounded to 1.25 ns as rst_n.

Reset sweep
===========

make reset-sweep simulates the top's netlist in Icarus with delays written by
OpenSTA at the slow corner, the partitions from their RTL behind wrappers
that delay their outputs by their Liberty arcs, and steps one reset's fall in
picoseconds across the pclk edge P at which an access completes (a CTRL write
and a read of ERROR, under rst_n) or starts (a write of 1s to some ERROR bits
after new errors in others, under presetn). Each trial starts from the same
state and clock phase, and must end in one of the outcomes that the Interface
allows. The runs below are on synthesized netlists, without wires and with an
ideal clock, since the routed netlists of the new RTL do not exist yet.

Each case is swept in two windows. The first runs in steps of 2 ps from
1,000 ps before P to just after the delay from pclk to apb_pready, where
registers that see the reset through unlike paths race. The second runs in
steps of 10 ps from 1,250 ps before the edge ahead of P (the constrained delay
from the pins to the reset registers) to the same end, where a reset register
makes the choice, so that both outcomes occur; a case whose trials never show
both outcomes fails. The counts of failed trials are given in the following
table.

====================================  ===========  ==============  ============
Case (trials per window)              Window       d5d6cc8         71dc29a
                                                   (before)        (after)
====================================  ===========  ==============  ============
CTRL write under rst_n (543, 134)     P            10              0
                                      P - 10 ns    2               0
ERROR read under rst_n (543, 134)     P            27              0
                                      P - 10 ns    2               0
ERROR write under presetn, after      P            25              0
new errors (543, 134)                 P - 10 ns    0               0
====================================  ===========  ==============  ============

The failures of the netlist before the mend lie 118 to 172 ps before P. A
CTRL write refused 158 and 156 ps before P leaves CTRL at 0x100 (one field
old, one new), and from 154 to 140 ps it is refused while CTRL takes 0x103.
A read of ERROR (0xB4D2) is refused with data from 172 to 140 ps and
completes with 0xB4C2 from 138 to 120 ps. In the presetn case the previous
command runs again from 166 to 118 ps and clears the errors flagged after it
(0x2C81). In the second window a write and a read caught 160 and 150 ps
before the edge ahead of P never complete. The last lines of the two runs
(4 processes, 335 s for the new netlist)::

   RESET SWEEP FAIL 66 of 2031 trials failed (write 12/677, read 29/677, bridge 25/677), 0 problems
   RESET SWEEP PASS 2031 trials, 0 failed (write 0/677, read 0/677, bridge 0/677)

On the new netlist every write and read in the first window completes
normally, because the reset register takes rst_n only at the edge after the
fall, and in the second window they are refused up to 30 ps before that edge
and complete from 20 ps before it. The presetn case is decided by the
synchronizer on clk, 925 ps before P at this clock phase: the write is
dropped when presetn falls up to 954 ps before P and executed after that.
The rule that each case must show both outcomes failed once, as it must, on
a sweep of the new netlist cut to the last 10 ps of the second window.

Partition on a new machine
==========================

The top's new layouts need the partition's files, which the build folder
of this machine did not hold. make cluster-gds cluster-views rebuilt them
from an empty folder at 71dc29a (run C-RT-N, FLOW_THREADS 8, 00:22 to 03:30
on 2026-12-28). The partition's RTL and stage inputs are those of C-RT-M,
and the final stage gave C-RT-M's figures: 29,494 cells, 3,807.2 um2,
+20.3 ps of setup and +12.2 ps of hold. The router's first passes did not
repeat C-RT-M's marker counts, as they did in the earlier rebuild on
C-RT-M's machine: the route stage found 25,037, 10,214, 9,142 and 1,275
markers in its first four passes against 27,769, 10,328, 9,253 and 1,307,
then C-RT-M's counts from the fifth pass on, and the repair stage's reroute
25,150 to 0 in 17 passes against 27,852 to 0. The layout is therefore not
taken as C-RT-M's, and the partition was signed off again on it.
signoff run signoff/dq_cluster.toml -j 4 (1.6d, 19 minutes, beside the
top's stages) gave::

   SIGNOFF PASS dq_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +20.3 ps, hold +12.2 ps and 31.374 mW, and its record check
found every figure of C-RT-M's row in runs/signoff.csv (16 of 16).

Top on the new RTL
==================

The full outline's stages ran from the top's synthesis of 71dc29a on
C-RT-N's files (run B-RT-AG, BANK_THREADS 8, from 03:35), and the ceded
outline's to global route beside it (B-RT-AH). The overflow is that of each
stage's first global route. Their figures are listed in the following
table.

========  ========  ==========  ========  ========  ========  =========
Run       Stage     WNS (ps)    TNS (ps)  Hold      Overflow  Area (um2)
                                          (ps)
========  ========  ==========  ========  ========  ========  =========
B-RT-AG   place     -21.6       -211      -44.5     n/a       5,748
B-RT-AG   7_cts     -63.3       -2,348    -11.8     n/a       6,238
B-RT-AG   8_1_grt   -3.1        -3        -5.8      222       6,253
B-RT-AH   place     -15.0       -122      -43.6     n/a       5,746
B-RT-AH   7_cts     -58.8       -3,601    -7.4      n/a       6,202
B-RT-AH   8_1_grt   +3.4        0         -3.9      208       6,221
B-RT-AI   place     -10.8       -48       -44.5     n/a       5,746
B-RT-AI   7_cts     -92.1       -1,977    -6.1      n/a       6,208
B-RT-AI   8_1_grt   +9.7        0         -5.2      0         6,220
B-RT-AJ   place     -20.1       -213      -44.0     n/a       5,749
B-RT-AJ   7_cts     -55.5       -3,310    -7.5      n/a       6,225
B-RT-AJ   8_1_grt   +10.2       0         -17.8     0         6,245
========  ========  ==========  ========  ========  ========  =========

B-RT-AG's first global route left 222 overflows on two nets, both on the
chain from u_cluster0's scan_out[3] to its port on the south edge: the
partition pin to a repair buffer at (209.5, 150.1) um, then to a second at
(209.2, 100.4) um, then to the output buffer at (208.9, 1.4) um. Both run
straight down the partition column on M3, where the abstract leaves no
track::

   violation type: Vertical congestion
        srcs: net:net23099
        comment: capacity:0 usage:1 overflow:1

Unlike B-RT-L, where the stage's incremental reroute took the same kind of
net round the partitions, the guides that B-RT-AG's stage wrote keep the
M3 segment from y = 8.0 to 55.9 um at x = 200.6 um, across u_cluster3.
B-RT-AH's first global route shows the same, with 208 overflows on two
nets. The route stage of B-RT-AG was stopped seven minutes after it began,
because a detailed route on guides through obstructed tracks cannot end
clean. In a scratch session on B-RT-AG's 7_cts database, the two nets'
loads were disconnected and connected again inside an incremental global
route, so that the router took them afresh: the crossing moved to x = 221 um
and stayed on M3 (guides 221.16, 7.98 to 221.73, 98.61 um and on to 148.77
um), so the router prefers the overflow to the detour round the column.

The chains of clusters 0 to 2 leave their partitions on the south edge, and
their ports lay under the column, so every route round it was longer than
the straight one. pins.tcl now puts the scan ports of every partition but
the southmost west of the column, after the top's own chains (x = 21.072 to
54.696 um), where a route through the channel and the logic region is no
longer than one across the partitions; cluster 3's chains stay under the
column (x = 108.048 to 114.792 um). B-RT-AI, the full outline from the pin
stage on with that change, left no overflow in its first global route and
reached +9.7 ps of setup and -5.2 ps of hold at global route, against
B-RT-AB's +10.9 and -10.6 ps on the release's RTL; make bank-check passed
on its placement (23 checks). B-RT-AJ, the ceded outline on the same pins
(its pin comparison with the full outline passed), also left no overflow
and reached +10.2 ps of setup and -17.8 ps of hold at global route; the
repair stage on the extracted route mends hold, as it did for B-RT-AD
(-10.6 ps at global route, +11.3 ps at the final stage). The route stage of
B-RT-AI was started and had not ended when work stopped; section 7 gives
its result.

Route of the full outline
=========================

B-RT-AI's route, repair, swap and final stages ran after a stop, from its
global route, on the same machine and build folder (8 threads, flow of
791821a), from 06:28 on 2026-12-28. Its figures are listed in the following table.

=========================  =============================================
Stage                      B-RT-AI
=========================  =============================================
Route (three passes)       24,541, 5,728 and 5,403 markers, 45 minutes,
                           22.7 GB peak
Repair on the extraction   setup -89.4 ps at SS, hold -14.9 ps at FF;
                           setup repair to 25 ps resized 308 cells and
                           swapped pins on 85, and stopped at -61.2 ps
                           (RSZ-0062); 1,295 hold buffers
Reroute                    25,483, 6,582, 5,412, 988, 689 ... 9, 6, 5, 5
                           markers; the last 5 remained after its 30
                           passes, all at x = 17.6 to 18.1 um and y = 140
                           to 148 um (M2 shorts, M3 spacing to the rails)
Swap stage                 86 threshold swaps (69 registers, 2 launch
                           and 1 leaf clock buffers)
Final stage                setup -67.7 ps and -1,683 ps TNS at SS on 45
                           endpoints, hold +7.2 ps; 46,709 cells, 6,319.0
                           um2, 11.5% SLVT
=========================  =============================================

All 45 failing endpoints are steer_uop registers of u_steering, and every
one is reached from u_head_queue.head_pointer[0], the crossbar's start
select. The register sits at (23.8, 99.6) um, and the select's loads lie in
the column x = 15 to 25 um from y = 4 to 203 um. The inverter that makes
the inverted select (_54529_) was placed at (24.9, 3.0) um, at the south end
of its own 515 loads (median 87.4 um away), from the global placement on:
under the placer's bounding-box wire model any spot inside the loads' box
costs the same. Design repair then buffered both nets from where their
drivers stood, so the worst path runs south from the register through
seven buffers to the inverter and north again through 20 buffers to
y = 201 um, with 144.6 ps on one stage. The launch register's clock also
arrives 105 ps after the capture register's, since it passes the top's
delay buffers that balance the partitions. At global route the path read
positive (+9.7 ps over the design), since the estimates there fall short of
the extraction by about 100 ps on this path. The ceded outline's placement
(B-RT-AJ) has the same inverter at (25.5, 3.2) um, so its route stage,
which had begun, was stopped.

The 5 markers lie at the input fence's east edge, where B-RT-AE's reroute
also stood at 28 markers for two passes (Closure Round on Both Levels).

Re-root stage
-------------

flow/dq_bank/reroot.tcl (stage 8_2_reroot, between the repair stage and
the swap stage) acts on the repair stage's route. On its extraction it
takes each inverter on a failing setup path whose tree, through buffers,
has at least 32 loads and whose loads' median lies more than 40 um away;
it removes the tree's buffers, takes the inverter's input from the net
ahead of the buffers that feed it, moves it to the median, and lets design
repair buffer the net again. Setup is then repaired by sizing and swaps and
hold by buffers, as in the repair stage, on placement estimates; only new
and changed cells are legalized, and the design is routed again as a
whole. A first version kept the incremental global route of the repair
stage and stopped with GRT-0703 at the first moved pin, so the stage makes
a new global route of every net.

On B-RT-AI it found one root, _54529_ (515 loads, 56 buffers), removed the
56 buffers, and design repair put 7 buffers on the net. On placement
estimates setup then read -56.1 ps and hold +2.9 ps; setup repair resized
399 cells and swapped pins on 110 (-33.6 ps) and hold repair added 29
buffers (+12.1 ps); 374 cells changed. The new global route had no
overflow. Its detailed route (30 passes) ended with 2 markers, after work
had stopped; the swap stage then made 2 threshold swaps, and the final
stage read setup +10.9 ps at SS and hold +9.6 ps at FF, 46,689 cells,
6,320.0 um2 and 11.7% SLVT (from 11:56 on 2026-12-28).

signoff run of that layout (6 jobs, 59 minutes, log not kept) passed 28
checks, setup +10.9 ps and hold +7.0 ps among them, and failed two:

* routing: the router's 2 markers, M3 spacing of _02010_ and _23514_ to
  a VSS via pad at x = 17.633 um, y = 142.6 and 143.7 um, at the input
  fence's east edge again;
* electrical: 20 to 25 pins over the 320 ps slew limit in each corner and
  mode. The scan_mode net's BUFx2 (wire26880) drove the four partitions'
  pins, up to 300 um away, with 523.4 ps at SS: the repair stage's design
  repair, on extraction, had put its three buffers beside the port buffer.
  The re-rooted net's last 74 loads read up to 409.6 ps at SS on one
  BUFx24 (load_slew28178): design repair on placement estimates had put 7
  buffers on 515 loads.

The reset sweep on that final netlist and extraction stopped with a
Python KeyError on a line that the stop had cut short, and Icarus refused
the SDF of one group of 256 tie cells (a DELAYFILE without a CELL);
scripts/reset_sweep/reset_sweep.py now writes no SDF for a group without
delays and reports a line that it cannot read as a failure. Run again with
that change (make reset-sweep, 4 jobs, 21 minutes), the sweep on that
netlist and extraction passed all 2,337 trials, the first run with routed
wire delays: 46,689 cells with 101,187 arcs, pclk to apb_pready 234 ps.
The CTRL write and the STATUS read complete normally when rst_n falls
anywhere from 1,000 ps before P to 254 ps after it; around the edge 10 ns
earlier they are refused when rst_n falls before 50 ps after that edge
and complete normally when it falls later. The bridge transfer is dropped
when presetn falls more than 476 ps before P and executed when it falls
later, and dropped in the whole window around the edge 10 ns earlier.

Trees built by position
-----------------------

The re-root stage now builds the trees itself (build_tree in
flow/dq_bank/reroot.tcl): the loads are split in two along the longer side
of their box until a group has at most 32 loads within 40 um (half
perimeter), a BUFx8 goes to each group's centroid, and the buffers are
grouped again by 8 within 100 um under BUFx12s until a round adds none; a
load still farther than 100 um from the driver gets a BUFx12 every 100 um.
The same is done for every net that the extraction finds over its slew
limit (scan_mode free), from the net ahead of its buffers; a port's own
buffer stays. Design repair runs after it with scan_mode free.

On the repair stage's database of B-RT-AI (run B-RT-AK) the stage found
the same root and one slew net (scan_mode): the select's tree got 20
buffers and scan_mode's 12 in place of its 3, and design repair added
none. Setup read -56.1 ps and hold +2.9 ps on placement estimates, and
after setup repair (392 cells resized, pins swapped on 109) and 29 hold
buffers -33.6 ps and +12.1 ps; 395 cells changed.

Marker stage
------------

flow/dq_bank/markers.tcl (stage 8_2_markers, between the re-root stage
and the swap stage) reads the re-root stage's router report, takes the
wires off nets at its markers and routes them again in detail with the
rest kept. Its first version (140b0db) took every signal net with a shape
within 0.5 um of a marker and doubled the window for each further round.
Around B-RT-AI's two markers, on its final database, a window of 1 um held
209 nets and one of 2 um 407. On B-RT-AJ's re-root route (2 markers,
M3 spacing to VSS and an M2 short at x = 17.6 um, y = 159 to 162 um) its
first round took 151 nets, and the router stood at 723 markers after its
first pass and at 94 after its eighth, all within x = 10 to 20 um and y =
150 to 170 um, at 2 to 5 minutes and 22 GB a pass; the run was stopped.
Its second version (ba4e523) rerouted first only the nets that the
markers name, and then those within 0.5 um, and kept a round only if it
left fewer markers than it found; otherwise the last kept database (or the
re-root stage's) stood.

B-RT-AK
-------

B-RT-AK is B-RT-AI's repair-stage database taken on through the re-root
stage with trees built by position (flow of 140b0db, 8 threads, same
machine and build folder, from 17:00 on 2026-12-28). Its figures are
listed in the following table.

=========================  =============================================
Stage                      B-RT-AK
=========================  =============================================
Re-root                    one root (_54529_, 20 tree buffers) and one
                           slew net (scan_mode, 12); -33.6 ps and +12.1
                           ps on placement estimates, 395 cells changed;
                           new global route with no overflow
Detailed route             24,773, 6,117, 5,335, 775 ... 6, 1, 1, 1, 0
                           markers: none after 20 passes (1 hour 12
                           minutes, 24.5 GB peak)
Marker stage               no marker to work on; the database is kept
Swap stage                 11 threshold swaps (+5.7 ps at SS before them)
Final stage                setup +8.7 ps at SS, TNS 0, hold +7.7 ps at
                           FF; 46,711 cells, 6,322.4 um2, 11.7% SLVT
=========================  =============================================

The reset sweep on its final netlist and extraction (make reset-sweep, 4
jobs, 30 minutes) passed all 2,337 trials with the same outcomes as
above, except that the bridge transfer is executed from 480 ps before P
(pclk to apb_pready 235 ps).

signoff run of B-RT-AK's final database (6 jobs, from 18:28 on 2026-12-28, 51
minutes) gave SIGNOFF PASS dq_bank-full with 30 checks passed and 4 not
applicable: setup +8.7 ps at SS and hold +6.3 ps at FF, every slew within
its limit, no router marker, the kit deck on 157 of the die's 782 windows,
and 6,345.1 um2 of cell area and 190.23 mW in its figures.

B-RT-AJ
-------

B-RT-AJ, the ceded outline, was routed after a stop with the flow of
791821a (8 threads, same machine and build folder): its route stage left
5,081 markers after three passes, and its repair stage read -102.6 ps of
setup and -12.2 ps of hold on the extraction, repaired setup to -51.4 ps
and added 688 hold buffers, and its reroute left 4 markers. The re-root
and marker stages then ran with the flows of 140b0db and ba4e523:

=========================  =============================================
Stage                      B-RT-AJ
=========================  =============================================
Re-root                    one root (_54529_, 516 loads, 73 buffers,
                           88.5 um from the loads' median; 20 tree
                           buffers) and one slew net (scan_mode, 13);
                           -58.3 ps and +1.2 ps, then after setup repair
                           (390 cells resized, pins swapped on 93) and
                           179 hold buffers -46.1 ps and +12.0 ps on
                           placement estimates; 535 cells changed; new
                           global route with no overflow
Detailed route             23,329, 5,885, 5,270, 764 ... 4, 2 markers;
                           2 remained for the last 9 of 30 passes (1
                           hour 26 minutes, 24.4 GB peak): an M2 short
                           and M3 spacing to VSS at x = 17.6 to 17.7 um,
                           y = 159 to 162 um
Marker stage               the 3 nets that the markers name rerouted:
                           2 markers again (an M2 short of other nets at
                           the same place, and the same M3 spacing of
                           _04583_), so the re-root stage's database
                           stands
Swap stage                 1 threshold swap for slew (+8.1 ps at SS)
Final stage                setup +8.1 ps at SS, TNS 0, hold +6.1 ps at
                           FF; 46,478 cells, 6,312.9 um2, 12.2% SLVT
=========================  =============================================

Every marker that the routes of the reset-register RTL left lies at
x = 17.6 to 18.1 um, on the input fence's east edge, where a VSS via pad
on M3 stands at x = 17.625 um; net _04583_ kept its spacing error there
through the marker stage. The marker stage of 11bb493 moves the cells
whose pins lie there (the next subsection).

signoff run --record of B-RT-AJ's final database (8 jobs, from 21:04 on
2026-12-28, 36 minutes) gave SIGNOFF FAIL dq_bank-ceded: 25 checks
passed, setup +8.1 ps at SS and hold +6.5 ps at FF among them, and four
failed. routing and lvs fail on the two markers (M3 spacing of _04583_ to
VSS at (17.633, 159.284) um, and the M2 short of _23648_ and _23649_ at
(17.703, 161.613) um), electrical on one pin over the slew limit in each
corner of the func mode, and mutants with an error: Yosys stopped while
it read the RTL (its log ends in OPT_CLEAN), a fault of the installed
Yosys that has stopped the mutants check before on unchanged RTL; the
check passed in the full outline's two runs and in CI on the same RTL. The figures that the
run wrote to runs/signoff.csv were not kept; the ceded rows there are
B-RT-AL's (the next subsection). The M2 short of _23648_ and _23649_ that
the re-root stage's route left is the short that lvs reports. The slew
miss is the scan_mode tree's leaf buffer tree_buffer_25 at (160.5, 155.3)
um, by u_cluster0's scan_mode pin: its BUFx12 parent drives it and one
other leaf over the tree's upper span, which at 100 um is too long for an
ASAP7 wire into a BUFx8 (346.9 ps at SS, limit 320 ps); in B-RT-AK the same
tree stayed within the limit. The reset sweep on B-RT-AJ's final netlist
and extraction (make reset-sweep RESET_SWEEP_REVISION=ceded, 24 minutes)
passed all 2,331 trials.

Slew buffers and cell moves (B-RT-AL, B-RT-AM)
----------------------------------------------

The marker stage was then rewritten (11bb493), and a stage ahead of it
(flow/dq_bank/slew.tcl, 8_2_slew) lists the pins over their slew limit on
the extraction of the re-root stage's route, with scan_mode free, in a
session of its own. With the extraction in the marker stage's own session
the detailed router took up every net of the design: on B-RT-AJ's re-root
route it stood at 884,823 markers 30% into its first pass and at 2,283,114
at the pass's end, and that run was stopped. The marker stage now gives
each net with pins over the limit one buffer (the driver's cell where that
is a BUFx buffer, else BUFx4f) at the nearest free sites to the point
halfway between the driver and the pins over the limit (all loads where the
driver's own pin is over it), within 25 um and inside the cell's region;
moves each cell with a pin on a net that a marker names to the nearest free
sites 0.4 um or more from the marker; and takes the wires off those cells'
nets and the named nets only, routes them globally and then in detail (10
passes), for up to three rounds. A round with slew buffers is kept; a round
without is kept only if it leaves fewer markers.

B-RT-AL is B-RT-AJ's re-root database (ceded outline) taken through the
slew, marker, swap and final stages with the flow of 11bb493 (8 threads,
from 22:50 on 2026-12-28); B-RT-AM is B-RT-AK's (full outline) through the
same stages. Their figures are listed in the following table.

=========================  =============================================
Stage                      B-RT-AL (ceded)
=========================  =============================================
Slew list                  6 pins: tree_buffer_25/A, _61871_/A1,
                           _60755_/A1, _59633_/A1, macro_write24743/A,
                           hold25542/Y
Marker stage, round 1      2 slew buffers: slew_buffer_028160 (BUFx12)
                           at (160.812, 150.120) um on tree_net_27, the
                           scan_mode tree's upper span, and
                           slew_buffer_028161 (BUFx4f) at (27.432,
                           172.800) um on net25542 for its 4 loads;
                           _53410_ moved from x = 17.496 to 21.168 um in
                           its row and _53482_ from (17.604, 159.030) to
                           (16.092, 158.760) um; 11 nets routed again;
                           161, 60, 42, 24, 24 and 0 markers (20 minutes,
                           23.6 GB peak); the round is kept
Swap stage                 no threshold swap
Final stage                setup +8.1 ps at SS, TNS 0, hold +6.1 ps at
                           FF; 46,480 cells, 6,313.3 um2, 12.2% SLVT
=========================  =============================================

On B-RT-AM's list no pin is over its limit and its route has no marker, so
the marker stage keeps the re-root stage's database; the swap stage made
B-RT-AK's 11 swaps and the final stage gave B-RT-AK's figures (setup
+8.7 ps, hold +7.7 ps, 46,711 cells, 6,322.4 um2, 11.7% SLVT).

signoff run --record of both final databases side by side (7 jobs each,
from 01:55 on 2026-12-29, about 31 minutes each) gave::

   SIGNOFF PASS dq_bank-ceded: 29 passed
   SIGNOFF PASS dq_bank-full: 29 passed

B-RT-AL reads setup +8.1 ps at SS (0.008149 ns), hold +6.5 ps at FF
(0.006451 ns), 6,336.05 um2 of cell area, 190.49 mW and 464,059 um of
wire; B-RT-AM reads B-RT-AK's figures (setup 0.008701 ns, hold 0.006308
ns, 6,345.1 um2, 190.23 mW). Both runs wrote their figures to
runs/signoff.csv. A first pair of these runs failed only the levels
check (and read 64.73 mW for the full outline), because a sign-off run of
the partition in the same build folder emptied the partition's sign-off
folder, which the top's levels check reads, while they ran; that
partition run itself gave SIGNOFF PASS dq_cluster (28 passed) under the
release bars. On the same databases make bank-compare-pins passed (518
west, 1,264 east, 44 south and 85 north pins) and make latency gave 7
cycles on both outlines.

The reset sweep on B-RT-AL's final netlist and extraction was started and
had not ended when the machine that held the build folder was replaced, and
make flat-timing, make targets and make scan-sim were not run on B-RT-AL's
databases. They ran on B-RT-AK's (above), whose layout B-RT-AM keeps.
The stage databases, logs and sign-off folders of B-RT-AL and B-RT-AM were
lost with that machine; the figures above are those of the runs' reports
and of runs/signoff.csv.

Build on a replaced machine
===========================

The machine that held the build folder of B-RT-AL and B-RT-AM was replaced
on 2026-12-29, and the build folder began empty. make cluster-gds
cluster-views rebuilt the partition (run C-RT-O, FLOW_THREADS 8, 03:03 to
06:01) with the stage inputs of 4c22dbf: the stages up to the clock tree
ran before that commit, which changes none of their inputs, and the
repair stage ran with its shared procedures. The route stage found
C-RT-M's marker count after each of its 25 passes (27,769, 10,328, 9,253,
1,307 ... 1), the repair stage's reroute went from 27,852 to 0 in 17
passes (27,852, 10,408, 8,996, 1,013, 291, 121, 93, 73, 72, 71, 52, 37,
19, 17, 13, 13, 0), of which C-RT-M's record gives the first and the
last, and the final stage gave C-RT-M's figures: 29,494 cells, 3,807.2
um2, +20.3 ps of setup and +12.2 ps of hold. signoff run
signoff/dq_cluster.toml -j 4 (from 06:09, about 19 minutes, beside the
top's stages) gave::

   SIGNOFF PASS dq_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup 0.020313 ns, hold 0.012248 ns and 31.374 mW, and its record
check found every figure of the partition's row in runs/signoff.csv (16
of 16).

make bank-gds then built the full outline from its synthesis (run B-RT-AN,
from 06:08), and make bank-grt BANK_OUTLINE=ceded the ceded outline to
global route beside it (B-RT-AO, 06:12 to 06:46). Their placement and
clock-tree stages gave B-RT-AI's and B-RT-AJ's figures, but their global
routes did not: +8.6 ps of setup and -5.2 ps of hold against +9.7 and
-5.2 ps (full), and +8.8 and -17.3 ps against +10.2 and -17.8 ps
(ceded), each with no overflow. B-RT-AN and B-RT-AO are therefore new
layouts. B-RT-AN's route stage left 24,482, 5,854 and 5,491 markers after
its three passes. The build stopped with the session during its re-root
stage, and make bank-gds resumed it at that stage on 2026-12-29 from
14:45, with the same build folder and the stage inputs of 4c22dbf.
B-RT-AN's stages after the global route are listed in the following
table.

=========================  =============================================
Stage                      B-RT-AN (full)
=========================  =============================================
Repair                     -107.2 ps of setup and -13.7 ps of hold on
                           the extraction; setup repaired to -71.0 ps,
                           1,215 hold buffers; 1,516 cells changed;
                           24,828, 6,326, 5,323, 886 ... 7 markers
                           after 31 passes
Re-root                    one root (_54529_, 515 loads, 54 buffers,
                           87.4 um from the loads' median; 20 tree
                           buffers) and one slew net (scan_mode, 12);
                           -38.4 ps and +12.0 ps on placement estimates
                           after setup repair and 49 hold buffers; 442
                           cells changed; new global route with no
                           overflow
Detailed route             25,034, 6,452, 5,335, 784 ... 3, 2 markers;
                           2 remained for the last 6 of 29 passes (1
                           hour 17 minutes, 25.5 GB peak): an M2 short
                           and M3 spacing to VSS at x = 17.6 to 17.7
                           um, y = 144.7 to 145.4 um, at the input
                           fence's east edge, as B-RT-AJ's two markers
Slew list                  2 pins: tree_buffer_22/A and tree_buffer_20/A
                           (1,084.5 and 1,059.0 ps against 320 ps)
Marker stage, round 1      1 slew buffer: slew_buffer_028146 (BUFx12)
                           at (161.136, 55.620) um on tree_net_26 for
                           its 2 loads; load_slew22871, _53548_ and
                           _53010_ moved east by 3.9 to 4.1 um from x =
                           17.4 to 17.7 um; 13 nets routed again; 159,
                           47, 22, 10, 8, 8 and 0 markers (22 minutes,
                           23.9 GB peak); the round is kept
Swap stage                 1 threshold swap
Final stage                setup +12.7 ps at SS, TNS 0, hold +6.4 ps at
                           FF; 46,652 cells, 6,318.9 um2, 11.8% SLVT
=========================  =============================================

signoff run signoff/dq_bank.toml --record -j 7 of B-RT-AN's final database
(from 16:45 on 2026-12-29, 37 minutes, beside B-RT-AO's route) gave::

   SIGNOFF PASS dq_bank-full: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.7 ps at SS and hold +5.8 ps at FF (the final stage's own
report gives +6.4 ps), every slew within its limit, no router marker, the
kit deck on 157 of the die's 782 windows with no violation, a static drop
of 1.194% (signoff ir) and 6,341.7 um2 of cell area and 190.24 mW in its figures. The
run wrote these figures to the full outline's row of runs/signoff.csv in
place of B-RT-AM's.

The project's scripts then ran on B-RT-AN's final database, netlist and
extraction (from 17:22, beside B-RT-AO's route and repair stages), each
with exit status 0:

=====================  =====================================================
Script                 Result on B-RT-AN
=====================  =====================================================
make latency           7 cycles, first and last micro-op, in 6 trials
LATENCY_REVISION=full
make scan-sim          21 of 21 chains shift, 13,506 scan flops (partition
                       alone: 4 of 4 chains, 2,121 scan flops)
make flat-timing       func: setup +12.7 ps, crossings +65.8 ps; hold +5.8
                       ps, crossings +15.6 ps; shift: setup +4,408.7 ps,
                       hold +5.8 ps
make targets           0 failed: SLVT 11.7% of the top and 6.5% of the
                       block; static drop 1.194% VDD and 1.175% VSS on the
                       top, 1.690% VDD and 1.648% VSS with the partition
make reset-sweep       2,340 of 2,340 trials pass (19 minutes, 4 jobs):
RESET_SWEEP_REVISION   46,652 cells with 101,150 arcs, pclk to apb_pready
=full                  236 ps
=====================  =====================================================

In the sweep the CTRL write and the STATUS read complete normally when
rst_n falls anywhere from 1,000 ps before P to 256 ps after it; around the
edge 10 ns earlier they are refused when rst_n falls before 50 ps after
that edge and complete normally when it falls later. The bridge transfer
is dropped when presetn falls 480 ps or more before P and executed when it
falls later, and dropped in the whole window around the edge 10 ns
earlier. These are B-RT-AK's outcomes but for the bridge's bound (476 ps
there).

Under the release bars, ahead of a release, signoff run
signoff/dq_cluster.toml --release -j 3 of C-RT-O (from 17:37, 26 minutes)
and signoff run signoff/dq_bank.toml --release -j 5 of B-RT-AN (from
18:04, 49 minutes, at commit a046eab, beside B-RT-AO's repair stage and a
CI run) gave::

   SIGNOFF PASS dq_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dq_bank-full: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with their record checks passed (16 of 16 and 18 of 18 figures of
runs/signoff.csv). The GDS files read have sha256 sums beginning
15ee6d49b1dd3cfb (partition) and 6c706f890edb411d (full outline). make
model-check on C-RT-O's views (19:03) exited 2 with release 1.0's figures:
2,251 of 2,580 figures beyond 5 ps, worst 37.2 ps (pending row
model_check).

B-RT-AN's final stage ended at 16:43, and make bank-gds BANK_OUTLINE=ceded
then continued B-RT-AO from its global route; two detailed routes side by
side need about 48 GB of the machine's 47, so it waited for B-RT-AN's.
B-RT-AO's route stage left 24,338, 6,207 and 5,434 markers after its three
passes. Its repair stage read -87.6 ps of setup and -20.0 ps of hold on
the extraction, repaired setup to -39.0 ps, added 871 hold buffers (1,147
cells changed) and left 8 markers after 29 passes (1 hour 27 minutes,
25.0 GB peak). Its re-root stage found B-RT-AJ's root (_54529_, 516 loads,
73 buffers, 88.5 um from the loads' median; 20 tree buffers) and slew net
(scan_mode, 13), reached -46.1 ps and +12.0 ps on placement estimates with
469 cells changed, and made a new global route with no overflow. Its later
stages are listed in the following table.

=========================  =============================================
Stage                      B-RT-AO (ceded)
=========================  =============================================
Detailed route             24,258, 6,111, 5,247, 724 ... 3, 2 markers
                           after 31 passes (1 hour 21 minutes, 25.3 GB
                           peak): M3 spacing to VSS at x = 17.6 um, y =
                           159.8 and 165.2 um, at the input fence's east
                           edge
Slew list                  7 pins: tree_buffer_22/A, tree_buffer_20/A,
                           _59325_/A1, _61577_/A1, _60461_/A1,
                           macro_write24891/A, hold25519/Y
Marker stage, round 1      2 slew buffers: slew_buffer_028292 (BUFx12)
                           at (161.136, 55.620) um on tree_net_26 for
                           its 2 loads, and slew_buffer_028293 (BUFx4f)
                           at (44.118, 120.150) um on net25519 for its 4
                           loads; _67935_ moved from (17.334, 160.110)
                           to (15.822, 158.760) um; 9 nets routed again;
                           107, 30, 19, 11, 11, 1, 1 and 0 markers (25
                           minutes, 23.9 GB peak); the round is kept
Swap stage                 no threshold swap
Final stage                setup +12.3 ps at SS, TNS 0, hold +3.6 ps at
                           FF; 46,612 cells, 6,323.7 um2, 12.2% SLVT
=========================  =============================================

B-RT-AO's final stage ended at 21:05. make bank-compare-pins found every
pin of B-RT-AO equal to B-RT-AN's (518 west, 1,264 east, 44 south and 85
north), make latency LATENCY_REVISION=ceded gave 7 cycles, and make
scan-sim on B-RT-AO's final database shifted all 21 chains (13,506 scan flops).

signoff run signoff/dq_bank.toml -D outline=ceded --record -j 10 of
B-RT-AO's final database (from 21:07, 29 minutes, beside the ceded
outline's scripts) gave::

   SIGNOFF PASS dq_bank-ceded: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.3 ps at SS and hold +3.6 ps at FF, every slew within its
limit, no router marker, the kit deck on 143 of the die's 714 windows with
no violation, a static IR drop of 1.251% (signoff ir) and 6,346.5 um2 of
cell area and 190.50 mW in its figures. The run wrote these figures to the
ceded outline's row of runs/signoff.csv in place of B-RT-AL's.

The ceded outline's other scripts ran on B-RT-AO's final database, netlist
and extraction, each with exit status 0:

=====================  =====================================================
Script                 Result on B-RT-AO
=====================  =====================================================
make flat-timing       func: setup +12.3 ps, crossings +52.9 ps; hold +3.6
                       ps, crossings +16.1 ps; shift: setup +4,439.1 ps,
                       hold +3.6 ps
make targets           0 failed: SLVT 12.1% of the top and 6.6% of the
                       block; static drop 1.198% VDD and 1.251% VSS on the
                       top, 1.693% VDD and 1.724% VSS with the partition
make reset-sweep       2,331 of 2,331 trials pass (26 minutes, 4 jobs):
RESET_SWEEP_REVISION   46,612 cells with 101,115 arcs, pclk to apb_pready
=ceded                 230 ps
=====================  =====================================================

In the sweep the CTRL write and the STATUS read complete normally when
rst_n falls anywhere from 1,000 ps before P to 250 ps after it; around the
edge 10 ns earlier they are refused when rst_n falls before 70 ps after
that edge and complete normally when it falls later. The bridge transfer
is dropped when presetn falls 440 ps or more before P and executed when it
falls later, and dropped in the whole window around the edge 10 ns
earlier.

Testbench
=========

The APB monitor holds each completion to the new edges, and directed cases
write CTRL with rst_n falling in each pclk cycle around the completion and
read STATUS with presetn falling in each cycle around the start. make bench
passes all 11 runs, and signoff --only lock,design,bench,coverage,mutants
gives 766 of 766 lines and 196 of 196 branches, and 28 of 30 and 19 of 20
control mutants caught, with the three survivors of the pending list.

Not run
=======

* The reset sweep, make flat-timing, make targets and make scan-sim were
  not run on B-RT-AL, the ceded outline's layout signed off before the
  machine was replaced; they ran on its rebuild, B-RT-AO.
* No release was made of the RTL of 71dc29a. Its layouts rebuilt from an
  empty build folder, B-RT-AN (full) and B-RT-AO (ceded), are signed off
  and recorded, and the partition and B-RT-AN passed the release bars;
  B-RT-AO's run under the release bars and make views were not run.
* Icarus applies no timing check, so metastability is not simulated; the
  sweep shows which branch each register takes, not whether it resolves.
* One clock phase was swept (pclk 925 ps after a clk edge).
* Icarus applied no INTERCONNECT entry of the SDF, so the sweep folds each
  net's wire delays into the arcs of its driver (the largest) or, for nets
  from a port, partition or macro, into each load; a wire from a port to a
  flop's data pin is lost. The SDF's conditional arcs are merged into one
  arc with the largest delays. Neither matters on the synthesized netlists,
  which have no wires; on the extractions of B-RT-AI and B-RT-AK, 3,771
  nets were folded into their loads and 521 loads had no arc to fold into.
