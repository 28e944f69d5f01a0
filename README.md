# Tsodilo-DQ dispatch queue bank

dq_bank is the dispatch queue bank of one core of a 96-core server processor, in ASAP7 at
800 MHz. It takes groups of up to eight 64-bit micro-ops per cycle from rename, holds them in a
group buffer of 128 groups (eight 128x64 register-file macros), steers each micro-op to one of
four clusters by class and occupancy, and sends age-ordered insert packets to each cluster's four
scheduler queues under credit flow control. Each cluster is a hardened partition (dq_cluster,
placed four times) with a 32-entry collapsing queue, four 64x64 payload banks and a one-cycle
pick. Control and status are on APB3 at 100 MHz.

![Placed top level (B-RT-AB, flow of 04880a7, made by scripts/layout_picture.py from its 6_place database): the input band along the west edge, a channel,
group-buffer macros in two columns, the top's logic, and the four partitions in one column at
the east; the north strip stays empty for the ceded outline](doc/images/dq_bank_place.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers
(doc/interface.rst), the integration notes, the design review table and the model checking
report. runs/ holds the run table and the records of the runs that decided something.

## Status

**The partition passes sign-off in a working build; the top is not signed off, and release 1.0
is not made.** The partition's latest run is C-RT-M (RTL of `db0e48b`, flow of `7820beb`, in a
working build rather than a clean checkout): signoff gives SIGNOFF PASS on dq_cluster, with
setup +20.3 ps at SS, hold +12.2 ps at FF, clock slew 53.4 ps, port skew 24.6 ps, a static drop
of 0.496% and a clean route, DRC and LVS, and its figures are recorded in runs/signoff.csv.
Its sign-off was repeated on a clean clone of `373b163` placed beside the locked limits, with
build/ holding C-RT-M's stage databases, whose content stamps match the clone's files, so that
make rebuilt no stage: SIGNOFF PASS with the same figures and the lock check passing
(runs/closure.rst). The top's latest sign-off run is B-RT-AB (top flow of `04880a7` on
C-RT-M's views, working build): routing, DRC, LVS, hold (+8.5 ps at FF), port skew, clock slew
(36.0 ps), static drop (1.208%), equivalence, gate simulation and levels pass, and three items
stay open: setup at SS (-17.2 ps on 40 steering endpoints), slew on three pins of the
scan_mode port buffer's net (405.4 ps at SS) and the record. The earlier clean build of
`d8a54f7` (B-RT-G, runs/release_build.rst) was OPEN on setup, hold, clock slew, slew, routing,
DRC and LVS. Every miss stands in signoff/pending with its run.

The closure round (runs/closure.rst) has so far:

- rebuilt the partition's pick loop for depth with the same function cycle for cycle
  (`db0e48b`): the class's oldest entry and the credits spent come from trees of two-way
  selects, the window test from a carry-lookahead subtraction, and the picked entries leave in
  four two-way stages. C-RT-K's -61.5 ps and 60 overflows at global route became +11.0 ps
  and none in C-RT-L, with 3.8% SLVT, and C-RT-L routed clean in 14 passes;
- calibrated the wire estimates against extraction, so that repair sees what sign-off reads;
- balanced the clock branches and repaired setup after the tree at both levels, with a budgeted
  SLVT swap, and built the top's tree around a trunk it shares with its gates;
- stitched the scan chains along clock-gate branches (the top's hold cells fell from 3,719 to
  1,622 in B-RT-I);
- given each partition a reset register (`8b63280`) and a bench at its own ports;
- fixed the final netlist, in which each branch-balance buffer and its output net had the
  same name (`af7954d`);
- added a repair stage on the routed partition (8_2_eco, `6ae6570`), which cleared C-RT-L's
  three slew pins and rerouted it clean in 15 passes, the ceded outline's build,
  `make views`, `make model-check`, `make latency` and `make sizing`;
- given the partition's rows beside each payload macro an M5 strap pair at their ends, where
  C-RT-L's worst drop lay 5.2 um from the nearest strap, and moved leaf buffers that the tree
  builder left far from their registers to those registers (`7820beb`, for C-RT-L's drop and
  clock slew);
- rebuilt each crossbar's start choice from four costs with the same function in every
  reachable state (`ebe537f`), for B-RT-L's worst path at global route. Synthesized alone and
  timed without wires, the crossbar went from 902.8 to 771.9 ps and from 5,833 to 4,267 cells;
- given the top a repair stage after its route and stages judged by content stamps (`1b73567`;
  the top's repair stage has not run yet);
- hung the top's group-buffer macros on a clock branch of their own, led by the registers'
  mean less a lead set in the repair stage, split the macro pins and hold-critical loads off
  shared nets, and kept the top's hold repair off the port nets and every net with under 300 ps
  of setup slack (`616cbb1`, `f709275`), for B-RT-M's worst path, where hold buffers for the
  macros' write data sat on the rename port's own net. The top's stages now run with 8 threads;
- clocked the crossbars' gate branches 25 ps late (`3746a06`), which took 475 hold cells off
  the crossbar's lane outputs beside the partitions at global route (B-RT-W);
- found why the top's route stopped converging after B-RT-L: from B-RT-M on, the global placer
  kept the buffers of its timing-driven rounds, diverged and went back to a snapshot at 19%
  overflow, and the legalizer piled cells against the fences' edges. The rounds are now
  virtual (`75bb9fa`); the port gates' reset buffer goes back on the reset net's root, which
  stands beside the synchronizer's gate (`75bb9fa`); clock gates of up to four registers drive
  them without a tree, which removed 384 BUFx12f from the strip at the input fence's edge
  where B-RT-L's and B-RT-X's last markers lay (`075e3d8`); and the top's route stage runs
  three passes before the repair stage routes the design again to no marker (`04880a7`).

The top's latest runs are on C-RT-M's views, with the RTL of `ebe537f` (8 threads, working
build). B-RT-U and B-RT-W (flows of `f709275` and `3746a06`) reached global route with +12.0
and +11.2 ps of setup, but B-RT-U's detailed route stood at 32,805 markers after three passes,
because their placements had diverged. With the placer's rounds virtual, B-RT-X's route fell
to 26,389, 8,149, 7,599, 2,337, 1,863 and 1,620 markers in six passes (B-RT-L: 30,244 to 2,517),
1,612 of the last in the strip of the small gates' clock buffers; it was stopped, since its
reset path missed by 105.8 ps at global route. B-RT-AB, the top flow of `04880a7` from
placement, reached global route with +10.9 ps of setup at SS, -10.6 ps of hold at FF on five
endpoints and no overflow; its detailed route counted 24,223 and 6,056 markers after its first
two passes and 5,517 after its third, with no patch left; the repair stage then added 142
hold buffers on the extracted route and routed the design again to no marker in 17 passes, the
first clean route of the top in the closure round. Its sign-off is given above; the repair
stage of `a3e8a25` adds setup repair on the extracted route (by sizing and threshold and pin
swaps, +7.7 ps on B-RT-AB's final database) and `8391f14` frees scan_mode for design repair
there; neither has yet run with the stage's reroute.
B-RT-AC, the ceded outline on the same flow, reached global route with +10.2 ps of setup,
+1.1 ps of hold and no overflow, and its route stage left 5,423 markers after three passes, as
B-RT-AB's did. The top's setup at SS, three slew pins and its record remain open, and the
ceded outline's repair stage and sign-off have not run.
CI (`make ci`) passed on clean clones of `373b163` (29 minutes), `c4a0303` (40 minutes), `2e55f74` (35 minutes), `93f33e2` (27 minutes), and `2d6d7a1` and `eabc141` (34 minutes each, side by side)
with an empty HOME and other runs on the machine, as on `db0e48b` and `6ae6570` before. Yosys crashed while reading the RTL for
signoff's mutants (malloc: unaligned tcache chunk) in one run on `3f02cd8` and in one on
`a979b30`, whose RTL is that of the passing runs; a repeat of the check passed each time. The
crash is in the installed tool, and no workaround is applied.

![Routed partition (C-RT-M): the payload macros in one row in the east half, with their pin
keep-outs](doc/images/dq_cluster_final.png)

![Top after the repair stage's reroute (B-RT-AB, flow of `04880a7`, no marker left), without the
power-only M8/M9 mesh, made by scripts/layout_picture.py from its 8_2_eco database: the
partitions' abstracts in the east column and the group-buffer macros in two columns at the
west](doc/images/dq_bank_route.png)

The same top with fill, from its final database: doc/images/dq_bank_final.png.

Partition figures come from C-RT-M's sign-off run (RTL of `db0e48b`, flow of `7820beb`, working build) and top figures from B-RT-AB's sign-off run (RTL of `ebe537f`, top flow of `04880a7`, working build) or the clean build of `d8a54f7` (B-RT-G), as named; B-RT-AC is the ceded outline on the flow of `04880a7`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | 8.000 | bench `+test=workload`, signoff bench check |
| Insert throughput | 4.0 per cluster per cycle | 4.000 | bench `+test=workload` |
| Rename-to-insert latency, idle | at most 8 cycles | 7 on the RTL; 7 on the final netlists of the full outline, zero delay | bench `+test=workload`, `make targets`, `make latency` |
| Partition setup at SS | 0 ps | +20.3 ps; TT and FF passing (C-RT-I: -209.1 ps) | C-RT-M, signoff |
| Partition hold | 0 ps | +12.2 ps at FF, +19.2 ps at TT, +25.9 ps at SS (C-RT-I: -25.8 ps at FF) | C-RT-M, signoff |
| Top setup at SS | 0 ps | -17.2 ps (40 of 12,106 endpoints, steering paths); TT and FF passing (B-RT-G: -213.3 ps) | B-RT-AB, signoff |
| Top hold | 0 ps | +8.5 ps at FF; SS and TT passing (B-RT-G: -7.1 ps at FF) | B-RT-AB, signoff |
| Port skew | at most 62.5 ps | partition 24.6 ps at SS (C-RT-M); top 24.7 ps at SS (B-RT-AB) | signoff clocks |
| Clock slew at TT | at most 60 ps | partition 53.4 ps (C-RT-M; C-RT-L 135.5 ps on 8 pins); top 36.0 ps (B-RT-AB; B-RT-G 82.0 ps on 72 pins) | signoff clocks |
| Global route overflow | 0 | 0 at both levels (B-RT-AB and B-RT-AC at the top) | flow logs |
| Router markers | 0 | 0 partition after 17 passes of the repair stage's reroute (C-RT-M; its route stage left 1 after 25); top 1,203 after seven passes (B-RT-G), 2,359 after seven (B-RT-L, on C-RT-L's views), 32,805 after three (B-RT-U, stopped), 1,620 after six (B-RT-X, stopped); 0 after 17 passes of the repair stage's reroute (B-RT-AB) | flow logs |
| DRC (kit deck) | 0 | 0 partition (C-RT-M); 0 top (B-RT-AB, on 157 of 782 windows; B-RT-G 93) | signoff drc |
| LVS | matched | partition passes (C-RT-M); top passes (B-RT-AB; B-RT-G 114 shorts) | signoff lvs |
| Flat timing across the hierarchy | as the levels | setup -214.4 ps at SS, crossing paths -122.1 ps (reset into the partitions' clock-gate enables); hold -25.8 ps at FF, crossing -8.8 ps | `make flat-timing` |
| SLVT share | at most 35% | 4.5% partition (C-RT-M); 12.1% top (B-RT-AB final stage); 1.3% top, 0.4% whole block (B-RT-G) | flow figures, `make targets` |
| Partition starting utilization | 50% | 50.0% | `make targets` |
| Channels between partitions | at most 12 um | 9.72 um | `make targets` |
| Layers | partition M1-M6, top M1-M7 | as required; nothing routed on M8 or M9 | signoff routing |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.496% VDD, 0.47% VSS (C-RT-M; C-RT-L 0.724%); top 1.208% VDD, 1.199% VSS (B-RT-AB); 1.67% together on C-RT-I's views (B-RT-G) | signoff ir, `make targets` |
| Power at TT on the workload | none set | 31.4 mW partition (22.7 mW macros, C-RT-M); 190.0 mW top with the partitions (173.9 mW macros, B-RT-AB) | signoff power |
| Scan chains | 21, every scan flop on one | 21 of 21 shift (13,498 flops) | `make scan-sim` |
| Code coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage check |
| Mutants | 85% all, 70% control | top 93.3% and 95% (RTL of `ebe537f`); partition 96.7% and 80% with its own bench (C-RT-M) | signoff mutants |
| Die, full outline | at most 75,332 um2 | 336.15 x 224.10 um (75,331 um2) | B-RT-G |
| Die, ceded outline | north 8% ceded | 336.15 x 206.172 um (69,305 um2), pins equal to the full outline's; global route +10.2 ps, +1.1 ps hold at FF, not routed (B-RT-AC) | B-RT-J floorplan, B-RT-V pin stage, `make bank-compare-pins`, B-RT-AC flow log |
| Partition model against flat timing | within a few ps | up to 37.2 ps optimistic (slow setup, xbar_uop inputs; C-RT-I 47.2 ps) | `make model-check` on C-RT-M |
| Partition cells | about 22,000 | 26,653 after synthesis (QUEUE_DEPTH 32), 23,498 logic cells in C-RT-L | C-RT-M, signoff size |
| Top's own cells | 45,020 at RTL freeze (limit 90,000) | 39,623 logic cells, 45,008 after synthesis | B-RT-G, signoff size |

Closed: the specification, interface, review table, integration notes (with the sizing of the
top by unit) and implementation notes; the Python reference model and its tests; two Rumur
models (`make model`); the RTL of both levels (frozen at `4b286e4`, with the partition's reset
register of `8b63280`, the pick loop of `db0e48b` and the crossbar's start choice of
`ebe537f`); the self-checking top-level testbench
(eleven runs) and the partition's own bench (ten runs), both at 100% line and branch coverage and
in CI; the four-state check; SDC of both levels in func and shift mode; the flow of both levels
from synthesis to GDS and timing views, as scripted stages, and the ceded outline's build from
the full outline's files; `make signoff` from a clean checkout; the hand-off views (`make
views`); the project's scripts (scan shift, flat timing, targets, pin comparison, model check,
latency, sizing), each seen to fail on a bad input; the partition's sign-off in C-RT-M
(SIGNOFF PASS, figures in runs/signoff.csv), repeated on a clean clone of `373b163` beside
the locked limits;
in the clean build of `d8a54f7`, the top's static drop, macros, power, crossings, port skew and
mutants; in B-RT-AB (working build), the top's route, DRC, LVS, hold, clock slew and port skew;
CI.

Open: the top's sign-off, where B-RT-AB (routed clean on C-RT-M's views, working build) is open
on setup at SS (-17.2 ps), three slew pins and the record; the top's sign-off from a clean
checkout beside the locked limits; flat timing, the scan shift
simulation and the target scripts on the new partition; the partition's timing models, which
read up to 37.2 ps optimistic against its flat timing (C-RT-M); the ceded
outline's route and sign-off; the surviving mutants listed in signoff/pending; release 1.0.
signoff/pending lists each miss with its figure.

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state check, signoff's lock, design, bench, coverage and
mutants checks, the partition flow through placement with its floorplan check, and signoff's
early checks on the placed partition and on the top synthesized against the partition's views
from placement. `make signoff` builds both levels to GDS, runs `signoff` on each and then the
project's own checks; each sign-off run and script leaves its exit status in build/signoff,
the next step runs even when one fails, and the target fails at the end unless every status is 0
(`make -k signoff` also keeps going past a failing build stage). Other targets:
`make bench`, `make cluster-final`, `make cluster-gds`, `make cluster-views`, `make bank-final`,
`make bank-gds` (full outline) and `make bank-gds BANK_OUTLINE=ceded` (the ceded outline, from
the full outline's netlist and the partition's files, which it never rebuilds),
`make bank-compare-pins` (pins of the two outlines), `make views` (hand-off views of every level
and outline in build/views), `make model-check` (the partition's timing models against its own
flat timing), `make latency` (idle latency on the final netlists, `LATENCY_REVISION=full` or
`ceded`), `make sizing` (the top's cells by unit), `make scan-sim`, `make flat-timing`,
`make targets`, `make bump-sources`, `make pictures`, `make pictures-final`, `make model`.
`make signoff` also builds and signs off the ceded outline and runs the pin comparison, the
model check, the latency of both outlines and the views.

The project needs the tools of the `chip` machine image (OpenROAD, OpenROAD-flow-scripts,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`,
which it does not ship. .ci/run installs the Debian and Python packages that the checks use
(jq, bc, pytest). `make model` needs the Debian package rumur and runs outside CI.
