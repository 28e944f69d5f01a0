# Tsodilo-DQ dispatch queue bank

dq_bank is the dispatch queue bank of one core of a 96-core server processor, in ASAP7 at
800 MHz. It takes groups of up to eight 64-bit micro-ops per cycle from rename, holds them in a
group buffer of 128 groups (eight 128x64 register-file macros), steers each micro-op to one of
four clusters by class and occupancy, and sends age-ordered insert packets to each cluster's four
scheduler queues under credit flow control. Each cluster is a hardened partition (dq_cluster,
placed four times) with a 32-entry collapsing queue, four 64x64 payload banks and a one-cycle
pick. Control and status are on APB3 at 100 MHz.

![Placed top level (B-RT-F, flow of 8b08552): the input band along the west edge, a channel,
group-buffer macros in two columns, the top's logic, and the four partitions in one column at
the east; the north strip stays empty for the ceded outline](doc/images/dq_bank_place.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers
(doc/interface.rst), the integration notes, the design review table and the model checking
report. runs/ holds the run table and the records of the runs that decided something.

## Status

Both levels have been taken through a first full pass, from placement to GDS and a whole sign-off
run. **Neither level is signed off.** The partition's figures below come from C-RT-H, built by
`make -k signoff` on a clean clone of `36f3f7a` (runs/clean_build.rst): it routes clean and its
sign-off run is OPEN (every failure on the pending list): setup at SS, hold, clock slew, port skew
and two electrical items miss. That build was stopped in the top's detailed route, three hours
and eighteen minutes in: on the top's old floorplan the router's passes left about 80,000
markers and slowed, so `make signoff` has rebuilt the partition, its views and its sign-off run
from a clean checkout, and the top only up to its global route. The top's only whole sign-off run is
still B-RT-D's (runs/first_route.rst), routed on the partition's tree-stage views with the
router stopped after seven passes; its figures miss timing by far more. Since then the flow has changed
at both levels (partition clock gates placed after the tree, partition input buffers, supply pins
in pieces in the partition's abstract, a channel before the top's first macro column, hold repair
at the top); each change is recorded with its figures in runs/clean_build.rst, and they are not
yet in a whole sign-off run. B-RT-F, the top's flow of `8b08552` on C-RT-H's partition (outside a
clean build), routes with 838 router markers after seven passes (8,612 in B-RT-D) and reads
setup -178.9 ps and hold -10.2 ps in the flow's own extraction (-730.8 and -303.2 ps in B-RT-D);
its timing checks in sign-off are in runs/clean_build.rst. The RTL is frozen at `4b286e4` (Tsodilo-DQ Specification,
section on the RTL freeze). CI (`make ci`) passed on a clean clone of `0694e1e` in 15 minutes (and of
`345e8f3` in 18); the one commit after it changes this file only.

![Routed partition (C-RT-H): the payload macros in one row in the east half, with their pin
keep-outs](doc/images/dq_cluster_final.png)

![Routed top (B-RT-D), with the partitions' abstracts in the east column and the group-buffer
macros in two columns at the west](doc/images/dq_bank_final.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | 8.000 | bench `+test=workload`, signoff bench check |
| Insert throughput | 4.0 per cluster per cycle | 4.000 | bench `+test=workload` |
| Rename-to-insert latency, idle | at most 8 cycles | 7 | bench `+test=workload`, `make targets` |
| Partition setup at SS | 0 ps | -324.6 ps (1,076 of 4,597 endpoints); +132.1 ps at TT | C-RT-H, signoff |
| Partition hold | 0 ps | -72.0 ps at SS, -41.2 ps at FF (lane register SI pins) | C-RT-H, signoff |
| Top setup at SS | 0 ps | -730.8 ps (2,176 of 12,104 endpoints), -143.4 ps at TT (B-RT-D, whole run); -178.9 ps (1,499 endpoints), TT passing (B-RT-F, slack check alone) | signoff |
| Top hold | 0 ps | -410.1 ps at SS, -303.2 ps at FF (B-RT-D); SS passing, -13.9 ps at FF on 40 rename inputs (B-RT-F, slack check alone) | signoff |
| Global route overflow | 0 | 0 partition; top 345 (B-RT-D routes B-RT-C's global route), 8,917 on the old floorplan in the clean build, 0 with the channel of `8b08552` | C-RT-H, B-RT-C, B-RT-E, B-TR-A |
| Router markers | 0 | 0 partition after twenty passes (C-RT-H); top 8,612 after seven passes (B-RT-D), 838 after seven passes on the new floorplan (B-RT-F) | flow logs |
| DRC (kit deck) | 0 | 0 partition; 806 top (M4 and M5 spacing and bends, in the west input strip) | signoff drc, C-RT-H, B-RT-D |
| LVS | matched | partition matched; top 237 shorts from the unfinished route | signoff lvs, C-RT-H, B-RT-D |
| Flat timing across the hierarchy | as the levels | setup -730.8 ps at SS; crossing paths -348.0 ps flat against -271.9 ps with the partition's view; crossing hold +10.4 ps at FF | `make flat-timing` on the sign-off netlists and SPEF of C-RT-G and B-RT-D |
| SLVT share | at most 35% | 0.0% partition, 1.8% top, 0.6% whole block | C-RT-G, B-RT-D, `make targets` |
| Partition starting utilization | 50% | 50.0% | C-RT-G floorplan |
| Channels between partitions | at most 12 um | 9.72 um | B-RT-D, `make targets` |
| Layers | partition M1-M6, top M1-M7 | partition M2-M6 (no net above M6); top M2-M7, nothing routed on M8 or M9 | signoff routing |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.49% partition (C-RT-H); top 6.71% (VSS) and 6.20% (VDD) over the partitions (B-RT-D), 4.35% and 2.18% in the west with the abstract's supply pins in pieces (B-IR-A), 3.03% and 2.25% at group-buffer lane 2 in B-RT-F (ir check alone); 7.18% together (B-RT-D) | signoff ir, `make targets` |
| Power at TT on the workload | none set | 27.14 mW partition (22.64 mW macros, C-RT-H); 173.3 mW top with the partitions (157.1 mW macros, B-RT-D) | signoff power |
| Scan chains | 21, every scan flop on one | 21 of 21 shift (13,498 flops) | `make scan-sim` on the final databases of C-RT-G and B-RT-D |
| Code coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage check |
| Mutants | 85% all, 70% control | top 30 of 30 and 19 of 20 (B-RT-D); partition 26 of 30 and 16 of 20 (C-RT-H) | signoff mutants |
| Partition cells | about 22,000 | 22,089 logic cells (QUEUE_DEPTH 32) | runs/cluster_depth.rst |
| Top's own cells | about 16,000 | 45,020 | top synthesis at `c8bd9a4` |

Closed: the specification, interface, review table, integration and implementation notes; the
Python reference model and its tests; two Rumur models (`make model`); the RTL of both levels,
frozen at `4b286e4`; the self-checking testbench (eleven runs, all passing, 100% line and branch
coverage, in CI); the four-state check; SDC of both levels in func and shift mode; the flow of
both levels from synthesis to GDS and timing views, as scripted stages; the partition's route
(no global-route overflow, no router marker, no antenna violation) and its GDS, which pass
signoff's drc, lvs, routing, antenna, grid, placement, macros, power, ir, equiv, rtl, gatesim,
structure, crossings and mutants checks, rebuilt by `make signoff` from a clean checkout
(C-RT-H); the top's clock-domain crossings; the scan shift simulation, flat timing and target
scripts, each seen to fail on a bad input; CI; make signoff's handling of a failing level (each
step's exit status in build/signoff, the target failing at the end).

Open: `make signoff` through the top from a clean checkout (the clean build stopped in the top's
detailed route on the old floorplan); timing at both levels (in the partition the routed setup is
far below the global route's, and the clock gates' placement after the tree is new since
`c391be2`; at the top the latency of the tree and the clock leaves); the top's router markers,
DRC and LVS shorts (a channel before the first macro column since `8b08552`, routed in B-RT-F);
the top's static drop in the west, where no VSS bump lies within 47 um of the edge; the
partition's electrical items (input buffers since `345e8f3`) and three surviving mutants; the
ceded outline. signoff/pending lists each miss with its figure.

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
`make bank-gds`, `make scan-sim`, `make flat-timing`, `make targets`, `make bump-sources`,
`make pictures`, `make pictures-final`, `make model`.

The project needs the tools of the `chip` machine image (OpenROAD, OpenROAD-flow-scripts,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`,
which it does not ship. .ci/run installs the Debian and Python packages that the checks use
(jq, bc, pytest). `make model` needs the Debian package rumur and runs outside CI.
