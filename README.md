# Tsodilo-DQ dispatch queue bank

dq_bank is the dispatch queue bank of one core of a 96-core server processor, in ASAP7 at
800 MHz. It takes groups of up to eight 64-bit micro-ops per cycle from rename, holds them in a
group buffer of 128 groups (eight 128x64 register-file macros), steers each micro-op to one of
four clusters by class and occupancy, and sends age-ordered insert packets to each cluster's four
scheduler queues under credit flow control. Each cluster is a hardened partition (dq_cluster,
placed four times) with a 32-entry collapsing queue, four 64x64 payload banks and a one-cycle
pick. Control and status are on APB3 at 100 MHz. The block comes in two outlines of the same
netlist: full (336.15 x 224.10 um) and ceded (336.15 x 206.172 um, the north 8% given up).

![Top of the full outline after its re-root and marker stages (B-RT-AK, no router marker), without
the power-only M8/M9 mesh, made by scripts/layout_picture.py: the input band along the west edge,
the group-buffer macros in two columns, the top's logic, and the four partitions' abstracts in
one column at the east](doc/images/dq_bank_route.png)

Pictures of the routed partition (doc/images/dq_cluster_final.png) and of the top with fill
(doc/images/dq_bank_final.png) are made by `make pictures-final`.

The documents are in doc/: the specification (doc/specification.rst), the ports and registers
(doc/interface.rst), the integration notes (doc/integration.rst), the implementation notes, the
design review table and the model checking report. runs/ holds the run table (runs/runs.rst),
the records of the runs that decided something, the release record (runs/release_1_0.rst) and
the sign-off figures (runs/signoff.csv).

## State of main

**Main is not released. On its RTL the partition (C-RT-O) and both outlines of the top (B-RT-AN,
B-RT-AO) are signed off from this machine's build folder (SIGNOFF PASS, recorded in
runs/signoff.csv); the release of this RTL is open.** The RTL has changed once since release 1.0: commit `71dc29a` gives each clock domain a reset register,
because the asynchronous assert of the reset synchronizers reached registers that the reset does
not clear through different logic, so that an APB access caught at a reset edge could complete
with a split outcome and a bridge command could run twice (runs/reset_registers.rst, design
review rows R5 to R7). The testbench, the documents and a reset sweep on the top's netlist with
delays follow the new RTL: the sweep fails 66 of 2,031 trials on the synthesized netlist of the
RTL before the change and passes all of them on that of `71dc29a`.

Both outlines are routed with the re-root stage (`8_2_reroot`), which moves inverters that the
placer left far from their loads and builds their trees, and those of nets over the slew limit,
by the loads' positions, then the slew list (`8_2_slew`) and the marker stage (`8_2_markers`),
which buffers the nets still over the slew limit and moves the cells at any router marker that
is left. A build on a new machine makes new layouts, which need sign-off again: on the machine
that replaced the one of B-RT-AL and B-RT-AM on 2026-12-29, the partition rebuilt from an empty
folder to C-RT-M's figures and passed sign-off again (C-RT-O, 28 passed), while the top's global
routes came out unlike those of the signed-off runs (runs/reset_registers.rst, section 7). The
full outline's rebuild, B-RT-AN (flow of `4c22dbf`: one slew buffer and three cells moved off
the input fence's edge by the marker stage), gave **SIGNOFF PASS dq_bank-full** (29 passed), with
+12.7 ps of setup at SS and +5.8 ps of hold at FF, recorded with `--record` in place of B-RT-AM's
row of runs/signoff.csv (commit `e9b14f7`); the latency, scan shift, flat timing, target script
and reset sweep passed on it, and under the release bars (`--release`) both it and the partition
gave SIGNOFF PASS again (30 and 28 passed). The ceded outline's rebuild, B-RT-AO (two slew
buffers and one moved cell), gave **SIGNOFF PASS dq_bank-ceded** (29 passed), with +12.3 ps of
setup at SS and +3.6 ps of hold at FF, recorded in place of B-RT-AL's row of runs/signoff.csv;
the pin comparison, latency, scan shift, flat timing, target script and reset sweep passed on
it. Its run under the release bars, the views and the release record are not made. Since
`c3f706d` the scan pins of the chains of clusters 0 to 2 lie west of the partition column (doc/integration.rst, section 2), where
release 1.0 has them under it. The tables in the release and target sections below are release
1.0's, made from the RTL of `ebe537f`, until a release of this RTL.

Both outlines on main's RTL (sign-off recorded in runs/signoff.csv; the scripts ran on each
outline's final database, netlist and extraction, runs/reset_registers.rst, section 7):

| Figure | Full outline (B-RT-AN) | Ceded outline (B-RT-AO) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | signoff run --record |
| Setup, func, SS / hold, FF | +12.7 ps / +5.8 ps | +12.3 ps / +3.6 ps | signoff slack |
| Flat timing, crossings | +65.8 ps setup, +15.6 ps hold | +52.9 ps setup, +16.1 ps hold | `make flat-timing` |
| Static IR drop, top / with the partition | 1.194% / 1.690% VDD, 1.175% / 1.648% VSS | 1.198% / 1.693% VDD, 1.251% / 1.724% VSS | `make targets` |
| SLVT share | 11.7% of the top, 6.5% of the block | 12.1% of the top, 6.6% of the block | `make targets` |
| Idle latency | 7 cycles | 7 cycles | `make latency` |
| Pins against the full outline | reference | equal (518 west, 1,264 east, 44 south, 85 north) | `make bank-compare-pins` |
| Scan chains | 21 of 21 shift, 13,506 scan flops | 21 of 21 shift, 13,506 scan flops | `make scan-sim` |
| Reset sweep, routed delays | 2,340 of 2,340 trials pass | 2,331 of 2,331 trials pass | `make reset-sweep` |
| Cell area, power | 6,341.7 um2, 190.2 mW | 6,346.5 um2, 190.5 mW | signoff figures |

## Release 1.0

**Release 1.0 is commit `ca227ad` (tag v1.0), and all three levels are signed off under the release
bars: SIGNOFF PASS with `--release` on dq_cluster, dq_bank-full and dq_bank-ceded** (signoff
1.6d). It was made with `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` in a clean clone
of `ca227ad` with an empty HOME on 2026-12-27 (3 hours 11 minutes), whose build folder held the
stage databases of the three runs below; every stage's content stamp matched, so no stage ran
again, and the release is a sign-off of those databases rather than a build from an empty
folder. The release runs compared their figures with runs/signoff.csv, recorded from the same
databases at `02bb8bc` (signoff records only in a run of its own). The pin comparison, the
latency, the scan shift, flat timing and the target script of both outlines passed in that run;
`make signoff` exits 2 because one project check fails: the partition's timing models, which
the top was built and signed off with, read up to 37.2 ps optimistic against the partition's
flat timing (pending row model_check). Flat timing of the whole hierarchy, which does not use
them, meets every crossing in both outlines. The record, with every exit status and the GDS
checksums, is runs/release_1_0.rst.

| Level | Run | Release verdict | Minutes | Setup, SS | Hold, FF |
|---|---|---|---|---|---|
| dq_cluster | C-RT-M | SIGNOFF PASS (28 passed, 6 not applicable) | 20.5 | +20.3 ps | +12.2 ps |
| dq_bank-full | B-RT-AD | SIGNOFF PASS (30 passed, 4 not applicable) | 67.0 | +4.0 ps | +8.5 ps |
| dq_bank-ceded | B-RT-AF | SIGNOFF PASS (30 passed, 4 not applicable) | 76.1 | +3.9 ps | +8.4 ps |

## Targets and results

Figures come from the sign-off runs of the three levels unless another source is named:
the partition C-RT-M (RTL of `db0e48b`, signed off and recorded in a clean clone of
`fb99076`), the full outline B-RT-AD (RTL of `ebe537f`, swap and final stages of `03f4a6a`,
recorded in a clean clone of `02bb8bc`) and the ceded outline B-RT-AF (the same netlist and
partition files, recorded in the same clone). The release runs of `ca227ad` read the same
figures (runs/release_1_0.rst). Every run is in runs/runs.rst and runs/closure.rst.

| Target | Required | Partition (C-RT-M) | Full outline (B-RT-AD) | Ceded outline (B-RT-AF) | Source |
|---|---|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | n/a | 8.000 | 8.000 | bench `+test=workload` |
| Insert throughput | 4.0 per cluster per cycle | 3.995 | 4.000 | 4.000 | bench |
| Rename-to-insert latency, idle | at most 8 cycles | n/a | 7 (RTL 7) | 7 | `make latency`, zero delay on the final netlists |
| Setup, func, SS | 0 ps | +20.3 ps | +4.0 ps | +3.9 ps | signoff slack |
| Setup, func, TT / FF | 0 ps | passing | +205.4 / +300.2 ps | +181.6 / +272.6 ps | signoff slack |
| Hold, FF | 0 ps | +12.2 ps | +8.5 ps | +8.4 ps | signoff slack |
| Shift mode | met | met | met | met | signoff slack |
| Port skew, SS | at most 62.5 ps | 24.6 ps | 25.8 ps | 32.3 ps | signoff clocks |
| Clock slew, TT | at most 60 ps | 53.4 ps | 35.3 ps | 43.2 ps | signoff clocks |
| Worst slew, SS | at most 320 ps | passing | 317.4 ps | 317.5 ps | signoff electrical |
| Flat timing, crossings | 0 ps | n/a | +28.4 ps setup, +14.2 ps hold | +9.5 ps setup, +17.4 ps hold | `make flat-timing`, both modes |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.496% (VDD) | 1.208% VDD; 1.704% VDD with the partition | 1.249% VSS; 1.732% VDD with the partition | signoff ir, `make targets` |
| DRC (kit deck) | no class beyond a stock block's | pass | pass (157 of 782 windows) | pass (143 of 714 windows) | signoff drc |
| LVS and routing | clean | pass | pass | pass | signoff lvs, routing |
| Layers | partition M1-M6, top M1-M7 | as required | as required | as required | signoff routing |
| SLVT share | at most 35% | 4.5% | 11.8% (6.5% of the block) | 10.4% (6.2%) | `make targets` |
| Scan chains | 21, every scan flop on one | n/a | 21 of 21 shift | 21 of 21 shift | `make scan-sim` |
| Die area | at most 75,332 um2 (full) | 8,907.6 um2 | 75,331.2 um2 | 69,304.7 um2 | signoff figures |
| Channels between partitions | at most 12 um | n/a | 9.72 um | 9.72 um | `make targets` |
| Pins of the ceded outline | west, east, south equal; north x and layer equal | n/a | reference | equal | `make bank-compare-pins` |
| Power, TT workload | none set | 31.4 mW | 190.1 mW | 190.5 mW | signoff power |
| Code coverage | 90% lines and branches | 100% | 100% | 100% | signoff coverage |
| Mutants | 85% all, 70% control | 96.7%, 80% | 93.3%, 95% | 93.3%, 95% | signoff mutants |
| Partition model against flat | within a few ps | 37.2 ps optimistic (the views the top used); calibrated models: 0 of 2,580 figures beyond 5 ps at the calibration point, 8 at a held-out drive and load | n/a | n/a | `make model-check`, `make model-calibrate` |

## Closed and open

Closed: the specification, interface, review table, integration notes and implementation notes;
the Python reference model and its tests; two Rumur models (`make model`); the RTL of both
levels (frozen at `4b286e4`, with the partition's reset register of `8b63280`, the pick loop of
`db0e48b`, the crossbar's start choice of `ebe537f` and the reset registers of `71dc29a`); the self-checking top-level testbench
(eleven runs) and the partition's own bench (ten runs), both at 100% line and branch coverage
and in CI; the four-state check; SDC of both levels in func and shift mode; the flow of both
levels from synthesis to GDS and views as scripted stages with content stamps, and the ceded
outline's build from the full outline's netlist and partition files; sign-off of the partition
and both outlines with SIGNOFF PASS, recorded and repeated under the release bars, and of
both outlines again on the reset-register RTL (B-RT-AM, B-RT-AL, recorded), and of the full
outline's and the ceded outline's rebuilds on a replaced machine (B-RT-AN, B-RT-AO, recorded); the hand-off
views of all three levels (`make views`); the idle latency on both outlines' final netlists;
the project's scripts (scan shift, flat timing, targets, pin comparison, model check, model
calibration, latency, sizing, reset sweep), each seen to fail on a bad input; release 1.0; CI.

Open (the items named by a pending row stand on signoff/pending with their figures):

- A release of the RTL of `71dc29a`. The databases of B-RT-AM, B-RT-AL and the partition's
  C-RT-N were lost with the machine that built them, so a release means building the levels
  again, signing off the new layouts, recording them and running the release bars on them. The
  partition (C-RT-O) and both outlines (B-RT-AN, B-RT-AO) are rebuilt, signed off and recorded,
  and the partition and the full outline passed the release bars; the ceded outline's release-bar
  run, the views and the release record are not made.
- Since `4c22dbf` the repair, re-root, slew and marker stages share their legalization, wire
  removal, slew list and pin location in flow/common/eco.tcl. B-RT-AN and B-RT-AO ran those
  stages with the shared procedures.
- model_check: the partition's timing models that the top reads are up to 37.2 ps optimistic
  against its flat timing, and the top's own models inherit that at the credit-return inputs
  and insert outputs (doc/integration.rst, Known limitations). `make model-calibrate` gives
  models within 5 ps of flat timing on all but 8 of 2,580 figures at a held-out drive and load
  (runs/closure.rst); taking them into the partition's views stage means building both outlines
  again from the clock tree, which has not been done.
- credit_overreturn: an extra credit within capacity is flagged only once the scheduler drains.
- Bench and mutant limits: bench_guard_layout, model_free_list_bound, mutant_clock_gate,
  mutant_free_list, mutant_top_window (surviving mutants and cases the benches do not reach).
- The release was not built from an empty build folder. The partition's stages, run from an
  empty folder in a second clean clone of `ca227ad`, gave the released partition's layout
  (strmcmp: identical), final netlist, DEF, abstract and three timing models byte for byte
  (runs/release_1_0.rst, section 3); the top's stages were not run from an empty folder.
- In release 1.0's layouts the last endpoint of each outline (+4.0 and +3.9 ps) passes a chain
  of seven buffers on the crossbar's select net. In B-RT-AK the re-root stage built that net's
  inverted tree again by its loads' positions (20 buffers).

## How it was closed

The partition's pick loop was rebuilt for depth (`db0e48b`) and the top's crossbar start choice
from four costs (`ebe537f`), each with the same function cycle for cycle. The flow of both
levels is a chain of scripted stages with content stamps (flow/, mk/), from synthesis through
scan insertion, power grid, placement, clock tree, repair, route, a repair stage on the
extracted route with its own reroute, a threshold-swap stage on the finished route and the final
stage. The records of each step are in runs/closure.rst, and the findings that decided the flow
are listed in its last sections: calibrated wire estimates, balanced clock branches, a top tree
around a shared trunk, scan chains stitched along clock-gate branches, the global placer's
divergence and its cure, flat timing against sign-off's port references, hold repair into the
partitions against the model's optimism, and threshold swaps of the last setup and slew misses
on the finished route.

## CI

CI (`.ci/run`, which calls `make ci`) passed with an empty HOME on a clean clone of `a046eab`
(30 minutes, beside the ceded outline's repair stage and a sign-off run); later commits change
only records and this README. Before that it passed on a clean clone of `bcde4d3`
(24 minutes, beside the full outline's repair and re-root stages), which holds the shared
stage procedures of `4c22dbf`, and on one of `345cfcd` (28 minutes, beside the partition's
stages); later commits change only this README. Before that it passed on clean clones of
`59664da` (25 minutes, beside the ceded outline's route and a sign-off run), `cd7192a`
(beside the re-root stage's route), `f6896fd`,
the last commit that changed a test, a project script or the Makefile (29 minutes, beside the
partition's stages), and of `cdf3638` (34 minutes, beside the top's stages), each with the reset
sweep on the synthesized top (PASS, 2,031 trials). Later commits change the top's pin stage,
which CI does not run, and documents. Before the reset change CI passed on clean clones of
`02bb8bc`
(39 minutes, beside two sign-off runs), `f271193` (37 minutes), `26ef898` (51 minutes,
beside the release run and a partition build) and `1095e06` (26 minutes). The installed Yosys is not deterministic when it
reads the RTL for signoff's mutants. It crashed there (malloc: unaligned tcache chunk) in one run
on `3f02cd8` and in one on `a979b30`, and on a clean clone of `7e13a9f`, whose RTL is that of
every passing run, it wrote a netlist in which the class counters of one partition instance
(u_cluster3.u_enqueue.counter) were read differently: its log names those counters on 4 lines
against 16 in a repeat on the same clone (12 memory init ports whose address bits are trimmed
are missing) and removes 72 more cells, and the mutants check's bench run with no mutant on
then failed the bank order rule on cluster 3 only. A repeat of the mutants check on that clone
passed. The fault is in the installed tool; it shows as a failing check,
and no workaround is applied, so a CI run can fail on it.

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state check, signoff's lock, design, bench, coverage and
mutants checks, the partition flow through placement with its floorplan check, signoff's early
checks on the placed partition and on the top synthesized against the partition's views from
placement, the reset sweep on that synthesized top, and the bad-input cases of the project's
scripts.

`make signoff` builds both levels and both outlines to GDS, runs `signoff` on each, then the
project's own checks: the pin comparison of the outlines, the model check, the latency of both
outlines, the views, the scan shift, flat timing, the target script and the reset sweep of each
outline. Each
sign-off run and script leaves its exit status in build/signoff, the next step runs even when one
fails, and the target fails at the end unless every status is 0 (`make -k signoff` also keeps
going past a failing build stage). `make signoff SIGNOFF_FLAGS=--release` makes the release's
runs; `--record` in a run of its own writes runs/signoff.csv.

Other targets: `make bench`, `make cluster-final`, `make cluster-gds`, `make cluster-views`,
`make bank-final`, `make bank-gds` (full outline) and `make bank-gds BANK_OUTLINE=ceded` (the
ceded outline, from the full outline's netlist and the partition's files, which it never
rebuilds), `make bank-compare-pins`, `make views` (hand-off views of every level and outline in
build/views), `make model-check` (the partition's timing models against its own flat timing),
`make model-calibrate` (calibrated models from the last model check, checked at the calibration's
and a held-out drive and load), `make latency` (`LATENCY_REVISION=full` or `ceded`),
`make sizing`, `make scan-sim`, `make flat-timing`, `make targets`, `make reset-sweep`
(`RESET_SWEEP_REVISION=full` or `ceded`, on the final netlist and extraction),
`make reset-sweep-synth` (on the synthesized top), `make reset-sweep-old-rtl` (the RTL of
`d5d6cc8`, which must fail), `make bump-sources`,
`make pictures`, `make pictures-final`, `make model`. A top-level make must keep the default
BANK_THREADS (8), which is part of the stages' stamps.

The project needs the tools of the `chip` machine image (OpenROAD, OpenROAD-flow-scripts,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenSTA) and the sign-off command
`signoff` (1.6d for release 1.0), which it does not ship. .ci/run installs the Debian and Python
packages that the checks use (make, jq, bc, tcl, pytest). `make model` needs the Debian package rumur and
runs outside CI.
