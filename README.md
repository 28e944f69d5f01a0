# Tsodilo-DQ dispatch queue bank

dq_bank is the dispatch queue bank of one core of a 96-core server processor, in ASAP7 at
800 MHz. It takes groups of up to eight 64-bit micro-ops per cycle from rename, holds them in a
group buffer of 128 groups (eight 128x64 register-file macros), steers each micro-op to one of
four clusters by class and occupancy, and sends age-ordered insert packets to each cluster's four
scheduler queues under credit flow control. Each cluster is a hardened partition (dq_cluster,
placed four times) with a 32-entry collapsing queue, four 64x64 payload banks and a one-cycle
pick. Control and status are on APB3 at 100 MHz.

![Placed top level: group-buffer macros in two columns at the west, the top's logic, and the
four partitions in one column at the east; the north strip stays empty for the ceded
outline](doc/images/dq_bank_place.png)

The documents are in doc/: the specification (doc/specification.rst), the ports and registers
(doc/interface.rst), the integration notes, the design review table and the model checking
report. runs/ holds the run table and the records of the runs that decided something.

## Status

Both levels have been taken through a first full pass, from placement to GDS and a whole sign-off
run. The partition (run C-RT-G) routes clean and passes every layout, deck, logic and function
check of sign-off, but misses setup at SS, hold, clock slew and port skew and two electrical
items; its mutants check, short of the bar in that run, passes since a bench case added in
`235a721`. The top (run B-RT-D) is routed on the partition's tree-stage views with the
router stopped after seven passes, so it still carries router markers, and it misses timing by
far more. **Neither level is signed off.** Figures come from the runs named in each row
(runs/runs.rst, runs/first_route.rst); the flow is that of commit `58097bc`. The partition's
sign-off run read the files of `58097bc` and the top's those of `c20bdc9`, while a bench case was
being written; CI passed the bench, coverage and mutants checks again with it. The RTL is frozen
at `4b286e4` (Tsodilo-DQ Specification, section on the RTL freeze). CI (`make ci`) passed on a
clean clone of `cd14c86` in 20 minutes; the commit after it changes this file only. `make signoff`
has not yet been run through from a clean checkout: in this pass the top's stages after placement
were run from the databases of earlier runs.

![Routed partition: the payload macros in one row in the east half, with their pin
keep-outs](doc/images/dq_cluster_final.png)

![Routed top (B-RT-D), with the partitions' abstracts in the east column and the group-buffer
macros in two columns at the west](doc/images/dq_bank_final.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | 8.000 | bench `+test=workload`, signoff bench check |
| Insert throughput | 4.0 per cluster per cycle | 4.000 | bench `+test=workload` |
| Rename-to-insert latency, idle | at most 8 cycles | 7 | bench `+test=workload`, `make targets` |
| Partition setup at SS | 0 ps | -342.3 ps (1,073 of 4,597 endpoints); +128.2 ps at TT | C-RT-G, signoff |
| Partition hold | 0 ps | -46.7 ps at SS, -33.9 ps at FF (lane register SI pins) | C-RT-G, signoff |
| Top setup at SS | 0 ps | -730.8 ps (2,176 of 12,104 endpoints); -143.4 ps at TT | B-RT-D, signoff |
| Top hold | 0 ps | -410.1 ps at SS, -303.2 ps at FF | B-RT-D, signoff |
| Global route overflow | 0 | 0 partition, 345 top (B-RT-D routes B-RT-C's global route) | C-RT-G, B-RT-C |
| Router markers | 0 | 0 partition, 8,612 top after seven passes | C-RT-G, B-RT-D |
| DRC (kit deck) | 0 | 0 partition; 806 top (M4 and M5 spacing and bends, in the west input strip) | signoff drc |
| LVS | matched | partition matched; top 237 shorts from the unfinished route | signoff lvs |
| Flat timing across the hierarchy | as the levels | setup -730.8 ps at SS; crossing paths -348.0 ps flat against -271.9 ps with the partition's view; crossing hold +10.4 ps at FF | `make flat-timing` on the sign-off netlists and SPEF of C-RT-G and B-RT-D |
| SLVT share | at most 35% | 0.0% partition, 1.8% top, 0.6% whole block | C-RT-G, B-RT-D, `make targets` |
| Partition starting utilization | 50% | 50.0% | C-RT-G floorplan |
| Channels between partitions | at most 12 um | 9.72 um | B-RT-D, `make targets` |
| Layers | partition M1-M6, top M1-M7 | partition M2-M6 (no net above M6); top M2-M7, nothing routed on M8 or M9 | signoff routing |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.49% partition; top 6.71% (VSS) and 6.20% (VDD) over u_cluster0 and u_cluster1; 7.18% together | signoff ir, `make targets` |
| Power at TT on the workload | none set | 27.16 mW partition (22.64 mW macros); 173.3 mW top with the partitions (157.1 mW macros) | signoff power |
| Scan chains | 21, every scan flop on one | 21 of 21 shift (13,498 flops) | `make scan-sim` on the final databases of C-RT-G and B-RT-D |
| Code coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage check |
| Mutants | 85% all, 70% control | top 30 of 30 and 19 of 20; partition 26 of 30 and 16 of 20 (25 of 30 before `235a721`) | signoff mutants |
| Partition cells | about 22,000 | 22,089 logic cells (QUEUE_DEPTH 32) | runs/cluster_depth.rst |
| Top's own cells | about 16,000 | 45,020 | top synthesis at `c8bd9a4` |

Closed: the specification, interface, review table, integration and implementation notes; the
Python reference model and its tests; two Rumur models (`make model`); the RTL of both levels,
frozen at `4b286e4`; the self-checking testbench (eleven runs, all passing, 100% line and branch
coverage, in CI); the four-state check; SDC of both levels in func and shift mode; the flow of
both levels from synthesis to GDS and timing views, as scripted stages; the partition's route
(no global-route overflow, no router marker, no antenna violation) and its GDS, which pass
signoff's drc, lvs, routing, antenna, grid, placement, macros, power, ir, equiv, rtl, gatesim,
structure and crossings checks; the top's clock-domain crossings; the scan shift simulation,
flat timing and target scripts, each seen to fail on a bad input; CI.

Open: timing at both levels (the tree's balancing of clock-gated branches and the clock gates'
placement in the partition; the west input strip's density, the head queue's long clock leaves
and the latency of the top's tree); the top's router markers, DRC and LVS shorts, all in the west
input strip; the top's static drop of 6.7% over the partitions, whose cause is not yet traced; the
partition's electrical items and three surviving mutants; the top was routed on the partition's
tree-stage views; `make signoff` from a clean checkout; the ceded outline. signoff/pending lists
each miss with its figure.

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state check, signoff's lock, design, bench, coverage and
mutants checks, the partition flow through placement with its floorplan check, and signoff's
early checks on the placed partition and on the top synthesized against the partition's views
from placement. `make signoff` builds both levels to GDS, runs `signoff` on each and then the
project's own checks (`make -k signoff` runs every step even when one fails). Other targets:
`make bench`, `make cluster-final`, `make cluster-gds`, `make cluster-views`, `make bank-final`,
`make bank-gds`, `make scan-sim`, `make flat-timing`, `make targets`, `make bump-sources`,
`make pictures`, `make pictures-final`, `make model`.

The project needs the tools of the `chip` machine image (OpenROAD, OpenROAD-flow-scripts,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`,
which it does not ship. .ci/run installs the Debian and Python packages that the checks use
(jq, bc, pytest). `make model` needs the Debian package rumur and runs outside CI.
