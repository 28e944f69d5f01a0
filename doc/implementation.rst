..
   ===========================================================================
   implementation.rst : flow stages and own checks of dq_bank
   ===========================================================================

===============================
Tsodilo-DQ Implementation Notes
===============================

.. sectnum::
   :suffix: .

.. contents::
   :local:
   :depth: 1

======
Stages
======

Both levels are built by make from the committed RTL, constraints and
scripts. The partition is synthesized and implemented first, and the top
reads the partition's abstract and timing views. Every stage writes a
database, and a stage runs again only when the content of its inputs or
settings changes. A stage's stamp holds the hash of each input file, without
the whole-line comments of scripts, constraints and makefiles, so that a
comment does not start a rebuild, and names files outside the checkout (the
partition's views, when CLUSTER_VIEWS points elsewhere) by file name alone.
The stages are listed in the following table.

=====  ===========  ===================================================
Stage  Database     Work
=====  ===========  ===================================================
1      1_synth.v    ORFS synthesis, LVT and RVT, final ABC run for delay
2      2_floorplan  Core, macros, taps and halos by query
3      3_pins       Pins by side and layer
4      4_scan       Flops swapped to SDFH scan flops
5      5_pdn        Power grid (M1 to M6 in the partition, to M9 in the top)
6      6_place      Global placement, scan stitching by gate branch, repair
7      7_1_tree     Clock trees, branch balancing, macro and partition pins
7      7_cts        SLVT swap, setup and hold repair on the propagated tree
8      8_1_grt      Global route and repair
8      8_route      Detailed route (three passes at the top)
8      8_2_eco      Slew and hold repair on extracted parasitics (and
                    setup at the top), with the design routed again on
                    its guides to no marker (at most 30 passes at the
                    top)
8      8_2_reroot   Inverters on failing paths placed far from their
                    trees' loads moved to them, and their trees and
                    those of nets over the slew limit built again by
                    the loads' positions, setup and hold repair, new
                    global route and detailed route of the whole
                    design (top; the repair stage's route is kept
                    where there is none)
8      8_2_slew     Pins over the slew limit on the extraction of the
                    re-root stage's route, listed in a session of
                    their own (top)
8      8_2_markers  A buffer halfway to the loads of each net with
                    pins over the slew limit, the cells with a pin at
                    a router marker moved to free sites outside 0.4 um
                    of it, and only those cells' nets and the nets
                    that the markers name routed again, up to three
                    rounds (top; the re-root stage's database is kept
                    where there is neither)
8      8_3_swaps    Threshold swaps for setup, launch and capture clocks
                    and slew, chosen on the extraction of the finished
                    route (top)
9      final        The swaps applied (top), fill, final database, DEF,
                    netlist and SPEF
10     views        Abstract and one timing view per corner (partition)
=====  ===========  ===================================================

The GDS is streamed by KLayout from the final DEF with the kit's cell
layouts. The fakeregfile macros have no layout, so their cells stay empty in
the GDS.

===========
Clock trees
===========

The tree builder places SRAM clock pins on a tree of their own, which clocks
them well ahead of the registers around them. Their pins are therefore taken
off the clock net before the tree is built and hung on the ungated register
tree afterwards. In the partition each payload macro gets a BUFx4 of its own
beside its clock pins, fed from the net that feeds the nearest leaf, so the
macro's pin load stays off the leaf and the macro is clocked about one leaf
earlier. Its write data come from lane registers behind clock gates, which
the tree clocks earlier than the ungated leaves, and the macro needs 50 ps of
hold. In the top, once the registers and partitions are balanced, each
group-buffer macro gets a BUFx12f beside its clock pins, and the eight
buffers one driver at their centre, fed from the latest net of the
register tree within 60 um that arrives by the registers' mean less the
40 ps lead, the branch's own 180 ps and a 30 ps margin. The repair stage
then pads that branch, on timing read in a new session, up to the lead,
first ahead of the driver and then ahead of each macro's buffer.
The macros' write data come straight from the rename port, so the lead
takes hold delay off them. Clock ports get a BUFx16f just inside the pin,
so that the weak driver that sign-off puts on a port drives no long wire.

Every ICGx1 of the RTL is swapped for an ICGx2 in LVT before the tree is
built. After the tree, the partition removes the builder's trunk delay
buffers, and both levels pad each clock gate and each leaf net of the
ungated tree with buffers until its registers' mean arrival is within 5 ps
of the latest branch, and then each leaf net that is still early. Macro
clock pins keep a lead of 40 ps on that target.

In the top, the partitions' clock pins are held out of the tree, which is
built over the top's registers and gates alone. Each partition pin is then
hung on the clock port buffer's net through a BUFx12f beside it. The
partition's registers arrive at the pin's arrival plus the mean of the
minimum and maximum clock tree paths of its timing model, and either the
top's tree root or the partitions' buffers are padded until the two agree.

The SDC is read again once the tree exists, so that the port budgets count
from the mean clock arrival at the registers. The repair stage then moves
the cells of failing paths to SLVT, the worst 2% of the cells a round, up to
25% of the level, and repairs setup and hold on the propagated tree. The
partition's repair stage ends by returning the SLVT cells with the most
slack to LVT, down to 25% while setup holds. Global route repairs setup and
hold again, 200 moves each.

In the top, every net that drives group-buffer macro input pins and other
loads gets a BUFx2 for the macro pins beside the macro, and hold repair runs
with the nets from the input ports to their port buffers held, and, after
the tree and after global route, with every net whose driver has less than
300 ps of setup slack held as well. Before each of those repairs, the loads
of a held net in an input's buffer tree that miss hold and have at least
300 ps of setup slack get a BUFx2 of their own. OpenROAD's hold repair
buffers the first net of a failing path that it may touch, ahead of all that
net's failing loads, and it weighs the delay against the best setup slack
among those loads; on a shared net the delay then lands on a critical path
(runs/closure.rst, B-RT-M to B-RT-U). The repair stage after the route holds
the port nets alone, since its slew and setup repair must reach the critical
nets. At the top it repairs setup on the extracted route by sizing and by
threshold and pin swaps to 25 ps, since the resizer's buffer moves need
global routes that the stage does not hold, and it lifts the case analysis
of scan_mode for design repair, which otherwise leaves a constant net alone.
Its hold repair gives the partitions' clock pins 30 ps of hold uncertainty
instead of the clock's 8 ps, because the partition's timing model reads
hold at its inputs up to 21.7 ps better than the partition's own flat
timing (make model-check). The top's swap stage then repairs the setup
that the reroute left by threshold swaps alone on the extraction of the
finished route, which keep every cell's footprint, pins and wires: the
cells of paths within 10 ps go to SLVT, then the registers that still
capture a failing path; then, until every path has 3 ps, the clock buffers
nearest a failing path's launch register go to a faster threshold (the
leaf, then the buffer that drives it) and the leaf of its capture register
to a slower one, each kept only where the endpoint gains, the worst setup
slack does not fall and the worst hold slack stays at the 12 ps margin or
where it was; last, the driver of each pin over the slew limit goes to
SLVT, kept where the violations fall. It stops on any other change and on any net
that loses its wires, and writes the list of swaps, which the final stage
applies before it writes the views and extracts, since a DEF written after
an extraction lacked some of the router's shapes.

Wire estimates use the platform's layer resistance and capacitance scaled by
1.3 for placement at both levels, and by 1.18 for the partition's global
route, which brings the estimated setup slack of the worst endpoints to the
extracted one (runs/closure.rst).

The top's global placement is timing-driven with its buffering left
virtual: each timing-driven round buffers the netlist to weigh its nets and
removes the buffers again, and design repair buffers the legal placement
afterwards. With the buffers kept, the placer diverged after its second
round on every top placement from B-RT-M to B-RT-W and went back to a
snapshot at 19% overflow, and the legalizer piled the cells that it moved
against the fences' edges, where the router's markers then lay
(runs/closure.rst, B-RT-X). After design repair, the buffer that feeds the
reset inputs of the port gates (ren_ready and every ins_c*_valid) is put
back on the reset net's root, and the root inverter beside the
synchronizer's gate that feeds it.

The partition's floorplan puts a partial placement blockage of 35% over the
payload macro row and its channels for global placement only, so that the
logic of the west half is not spread among the macros, where its nets would
cross the first macro on M6 alone. The detailed placer reads a partial
blockage as a full one, so the placement stage removes it before
legalisation. scan_en is constant in the functional SDC, and its case
analysis is lifted for design repair, which otherwise leaves the net
unbuffered.

=====================
Scan shift simulation
=====================

The scan chains are stitched by the flow after global placement, so they are
checked on gate-level netlists. make scan-sim writes the netlist of each
database with OpenROAD, traces every chain from its scan_out bit back to its
scan_in bit, and shifts a pseudo-random pattern through all chains of a
level at once in Verilator.

The trace follows each scan flop's SI pin back from its QN pin through
buffers and inverters. The ASAP7 scan flop has only QN, so the polarity that
a chain must show is the parity of all inversions on its path. At the top, a
chain that enters a partition is followed through the partition's netlist.
Cell models are generated from the kit's typical Liberty files when the check
runs, and the register-file macros are stubs.

The bench holds scan_en, scan_mode, rst_n and presetn high, ties every other
input low and runs clk and pclk together at 100 MHz. A chain passes when its
scan_out bit traces back to the scan_in bit of the same index, its flops are
clocked from one port, and the simulated delay equals the number of traced
flops with the traced polarity. Every scan flop of a level must lie on
exactly one chain. The check is seen to fail with SCAN_FAULT=swap, which
exchanges the SI pins of two flops of one chain, and with SCAN_FAULT=enable,
which ties one flop's SE low.

===========
Flat timing
===========

Sign-off times the top against the partition's Liberty view and leaves out
paths inside it, so make flat-timing times the top flat with its four
partitions. Each mode and corner runs in its own OpenSTA session, which
reads both levels' final netlists from their sign-off runs, links dq_bank,
reads the top's extracted SPEF and the partition's SPEF once for each
instance with read_spef -path, and reads the mode's SDC with propagated
clocks. Setup is judged at the slow corner and hold at the fast corner, in
the functional and the shift mode. Each session is also run as the top alone
with the partition's view, for comparison.

The port budgets count from the registers that the top's sign-off chose at
the mean clock arrival, read from the effective SDC of the same mode and
corner in the top's sign-off run. Timed flat, the partitions' registers
would join the mean and move every budget: on B-RT-AB at SS the rename
inputs read -70.5 ps flat against -17.2 ps, the worst slack of sign-off. The
clocks are then propagated, as the mean arrival would have done. The run
fails on a missing input,
a cell without a Liberty view, a loaded net without parasitics, a missing
reference pin, or negative flat slack. make flat-reference-cases shows the
reference reader failing on an SDC without the pclk reference.

=============
Block targets
=============

make targets measures the targets that sign-off does not, and fails when one
is missed or cannot be measured. The checks are listed in the following
table.

===========================  ============================================  ===========
Target                       Measured on                                   Limit
===========================  ============================================  ===========
SLVT share                   Standard cells of the final databases, for    35%
                             each level and the whole block
Starting utilization         The partition's setting and its floorplan     50%
                             database (cells and macros over the core)
Channels between partitions  Facing gaps between partition outlines        12 um
Idle latency                 The top's sign-off bench figure               8 cycles
Static IR drop               Each rail at both levels, against the split   0.5% and
                             of the specification                          1.5%
===========================  ============================================  ===========
