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

The design is placed at both levels and has been taken through the clock trees and global
routing in a first pass. It is **not routed and not signed off**. The partition's detailed route
stopped twice at its payload macros' pins (DRT-0255, runs C-RT-C and C-RT-D): every pin lay half
an M4 pitch off the tracks. With the macro row raised by four rows (commit `8052172`), run
C-RT-E finds planar access to every pin. Its detailed route and the top's (B-RT-C, on the
partition's views from the tree stage) had 18,126 and 10,711 router markers after their third
and fourth iterations when the session's work stopped. Figures come from the runs
named in each row (runs/runs.rst, runs/first_route.rst). The RTL is frozen at `4b286e4`
(Tsodilo-DQ Specification, section on the RTL freeze). CI (`make ci`) passed on a clean clone of
`009ad93` in 21 minutes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | 8.000 | bench `+test=workload`, signoff bench check |
| Insert throughput | 4.0 per cluster per cycle | 4.000 | bench `+test=workload` |
| Rename-to-insert latency, idle | at most 8 cycles | 7 | bench `+test=workload` |
| Partition setup at SS | 0 ps | +1.0 ps placed; -182.5 ps at global route without repair after the tree | C-RT-E |
| Top setup at SS | 0 ps | -0.7 ps placed; -621.7 ps at global route without repair after the tree | B-PL-B, B-RT-C |
| Hold at FF | 0 ps | -169.4 ps partition, -322.9 ps top, not repaired | C-RT-E, B-RT-C |
| Global route overflow | 0 | 1,893 partition, 345 top | C-RT-E, B-RT-C |
| SLVT share | at most 35% | 0.2% partition, 1.8% top | C-RT-D, B-RT-C |
| Partition starting utilization | 50% | 50.0% | C-RT-D floorplan |
| Channels between partitions | at most 12 um | 9.72 um | B-PL-B, make targets on placed data |
| Layers | partition M1-M6, top M1-M7 | set in the flow; not routed | |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | not measured | |
| Scan chains | 21, every scan flop on one | 21 of 21 shift (13,498 flops) | `make scan-sim` on the placed databases of C-RT-D and B-PL-B |
| Code coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage check, commit `5f4bd8b` |
| Partition cells | about 22,000 | 22,089 logic cells (QUEUE_DEPTH 32) | runs/cluster_depth.rst |
| Top's own cells | about 16,000 | 45,020 | top synthesis at `c8bd9a4` |

Closed: the specification, interface, review table, integration and implementation notes; the
Python reference model and its tests; two Rumur models (`make model`); the RTL of both levels,
frozen at `4b286e4`; the self-checking testbench (eleven runs, all passing, 100% line and branch
coverage, in CI); the mutants check (30 of 30 over all modules, 19 of 20 in control logic; the
one survivor is listed); the four-state check; SDC of both levels in func and shift mode; the
flow of both levels through placement; the stages from the clock tree to GDS as scripts; the
top's clock-domain crossings (signoff's crossings check passes on the placed top); the scan shift
simulation, flat timing and target scripts (`make scan-sim`, `make flat-timing`, `make targets`),
each seen to fail on a bad input; CI.

Open: the partition's and the top's detailed routes; GDS;
the partition's timing views from the routed database; timing closure (the latency of both
clock trees, hold repair, repair after the tree, which is off in this pass); every layout,
timing and deck check of sign-off at both levels; flat timing and the target script on final
data; `make signoff` has not been run through; the ceded outline.
signoff/pending lists each miss and the weaknesses found so far.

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
`make pictures`, `make model`.

The project needs the tools of the `chip` machine image (OpenROAD, OpenROAD-flow-scripts,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`,
which it does not ship. .ci/run installs the Debian and Python packages that the checks use
(jq, bc, pytest). `make model` needs the Debian package rumur and runs outside CI.
