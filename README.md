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

**The partition and both outlines of the top are signed off (SIGNOFF PASS, recorded in
runs/signoff.csv) in clean clones; release 1.0 is not made.** The partition's run is
C-RT-M (RTL of `db0e48b`): signoff gives SIGNOFF PASS on dq_cluster, with setup +20.3 ps at
SS, hold +12.2 ps at FF, clock slew 53.4 ps, port skew 24.6 ps, a static drop of 0.496% and a
clean route, DRC and LVS. That sign-off was run with `make signoff-cluster` in a clean clone of
`fb99076` (pulled to `c618537` during the run, which changed only the stamp rule) placed beside
the locked limits, with build/ holding C-RT-M's stage databases. Their repair stage and the
stages after it were first run again with the files of `8f28d31`, and came out byte for byte
equal to C-RT-M's (runs/closure.rst).

The top's run is B-RT-AD (RTL of `ebe537f`, on C-RT-M's views): B-RT-AB's route database taken
through the repair stage of `8f28d31`, which repairs setup on the extracted route and hold
into the partitions against the partition model's optimism, and rerouted to no marker in 15
passes, then the swap and final stages of `03f4a6a`, which take cells of failing paths,
their registers, the clock buffer nearest the last failing path's launch register and one
slew driver to another threshold on the finished route, with every footprint and wire kept.
Its stages ran in a clean clone, whose content stamps match those of B-RT-AB's stages up to
the route. Sign-off of its final database (`signoff run signoff/dq_bank.toml -j 4` in the
clean clone of `03f4a6a`) passed every check: setup +4.0 ps at SS, hold +8.5 ps at FF, port
skew 25.8 ps, clock slew 35.3 ps, worst slew 317.4 ps, a static drop of 1.208%, DRC, LVS and
routing clean, 190.1 mW. It asked for the pending rows of the setup and slew misses, which it
no longer found, to be removed; with them removed, `signoff run signoff/dq_bank.toml --record
-j 4` gave SIGNOFF PASS on dq_bank-full (116 minutes) and wrote the top's rows of
runs/signoff.csv. The ceded outline's repair stage ran again from B-RT-AC's route (B-RT-AF)
and rerouted to no marker in 28 passes; its final stage reads setup +3.9 ps and hold +6.6 ps.
`signoff run signoff/dq_bank.toml -D outline=ceded --record -j 8` in the clean clone of
`02bb8bc` gave SIGNOFF PASS on dq_bank-ceded (61 minutes): setup +3.9 ps at SS, hold +8.4 ps
at FF, port skew 32.3 ps, clock slew 43.2 ps, worst slew 317.5 ps, a static drop of 1.249%,
DRC, LVS and routing clean, 190.5 mW; its pins compare equal to the full outline's
(`make bank-compare-pins`), and the scan shift of all 21 chains and the idle latency of 7
cycles pass on its final netlists. The figures of both outlines stand side by side in
runs/closure.rst.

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
  three passes before the repair stage routes the design again to no marker (`04880a7`);
- timed the hierarchy flat against the port budgets' reference registers that the top's
  sign-off chose, in both modes (`050b94a`), which showed B-RT-AB's crossing hold misses
  (-5.2 ps at FF) that the partition's model hid; the top's repair stage now repairs hold into
  the partitions with 22 ps more uncertainty, and setup to 25 ps (`8f28d31`);
- made the build's stamps ignore comment lines and the folder of the partition's views
  (`c618537`) and the GDS rules follow the final database (`fb99076`), so that a clean clone
  takes the existing stage databases instead of rebuilding the top for a comment;
- repaired the setup that the repair stage's reroute leaves by threshold swaps on the
  finished route, chosen in a stage of their own (`ce49834`).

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
there. B-RT-AD takes B-RT-AB's route through the repair stage of `8f28d31`: on the route
stage's extraction, setup went from -42.0 to +23.7 ps with 118 cells resized and 27 pin
swaps, 1,034 hold buffers were added, and the reroute ended with no marker after 15 passes;
the finished route read -4.2 ps, and threshold swaps of 31 cells and 3 registers took it to
-1.4 ps on one endpoint, whose path is SLVT throughout and passes a chain of seven buffers on
the crossbar's select net; the swap stage of `03f4a6a` then put the balance buffer before that
path's launch register on SLVT, for +4.0 ps, and the scan_mode buffer that drove the two slew
pins.
B-RT-AC, the ceded outline on the flow of `04880a7`, reached global route with +10.2 ps of
setup, +1.1 ps of hold and no overflow, and its route stage left 5,423 markers after three
passes. Its repair stage on the flow of `8f28d31` (B-RT-AE) repaired setup to +25.0 ps and
added 1,315 hold buffers, and its reroute stood at 28 markers in its sixteenth pass when the
kernel killed it for memory, with sign-off runs beside it. Run again with no other reroute
beside it (B-RT-AF), the reroute reached no marker in 28 passes, and the swap stage of
`03f4a6a` took the finished route from -39.9 to +3.9 ps with 67 swaps (hold +6.6 ps).
CI (`make ci`) passed on clean clones of `373b163` (29 minutes), `c4a0303` (40 minutes), `2e55f74` (35 minutes), `93f33e2` (27 minutes), `2d6d7a1` and `eabc141` (34 minutes each, side by side) `c618537` (35 minutes), `5129940` (29 minutes) and `02bb8bc` (39 minutes, beside two sign-off runs)
with an empty HOME and other runs on the machine, as on `db0e48b` and `6ae6570` before. Yosys crashed while reading the RTL for
signoff's mutants (malloc: unaligned tcache chunk) in one run on `3f02cd8` and in one on
`a979b30`, whose RTL is that of the passing runs; a repeat of the check passed each time. The
crash is in the installed tool, and no workaround is applied.

![Routed partition (C-RT-M): the payload macros in one row in the east half, with their pin
keep-outs](doc/images/dq_cluster_final.png)

![Top after the repair stage's reroute (B-RT-AD, repair stage of `8f28d31`, no marker left), without the
power-only M8/M9 mesh, made by scripts/layout_picture.py from its 8_2_eco database: the
partitions' abstracts in the east column and the group-buffer macros in two columns at the
west](doc/images/dq_bank_route.png)

The same top with fill, from its final database of `03f4a6a`'s final stage (make pictures-final; the picture is byte for byte that of `bb06215`'s final stage, since threshold swaps do not show): doc/images/dq_bank_final.png.

Partition figures come from C-RT-M's sign-off run in the clean clone (RTL of `db0e48b`) and top figures from B-RT-AD's sign-off run in the clean clone of `03f4a6a` (full run, 116 minutes at 4 jobs), or from its earlier runs with the final stages of `bb06215` and `ce49834`, from B-RT-AB (working build) or the clean build of `d8a54f7` (B-RT-G), as named; B-RT-AC, B-RT-AE and B-RT-AF are the ceded outline.

| Target | Required | Measured | Run |
|---|---|---|---|
| Rename throughput | 8.0 micro-ops per cycle | 8.000 | bench `+test=workload`, signoff bench check |
| Insert throughput | 4.0 per cluster per cycle | 4.000 | bench `+test=workload` |
| Rename-to-insert latency, idle | at most 8 cycles | 7 on the RTL; 7 on the final netlists of both outlines (B-RT-AD with `03f4a6a` and B-RT-AF, each with C-RT-M), zero delay | bench `+test=workload`, `make targets`, `make latency` |
| Partition setup at SS | 0 ps | +20.3 ps; TT and FF passing (C-RT-I: -209.1 ps) | C-RT-M, signoff |
| Partition hold | 0 ps | +12.2 ps at FF, +19.2 ps at TT, +25.9 ps at SS (C-RT-I: -25.8 ps at FF) | C-RT-M, signoff |
| Top setup at SS | 0 ps | +4.0 ps (steering to crossbar); +205.4 ps at TT, +300.2 ps at FF; shift passing (swap stage of `ce49834`: -1.4 ps; B-RT-AB: -17.2 ps; B-RT-G: -213.3 ps) | B-RT-AD with `03f4a6a`, signoff |
| Top hold | 0 ps | +8.5 ps at FF, +17.3 ps at TT, +28.4 ps at SS (B-RT-AB: +8.5 ps; B-RT-G: -7.1 ps at FF) | B-RT-AD with `03f4a6a`, signoff |
| Port skew | at most 62.5 ps | partition 24.6 ps at SS (C-RT-M); top 25.8 ps at SS (B-RT-AD with `03f4a6a`) | signoff clocks |
| Clock slew at TT | at most 60 ps | partition 53.4 ps (C-RT-M; C-RT-L 135.5 ps on 8 pins); top 35.3 ps (B-RT-AD with `03f4a6a`; B-RT-G 82.0 ps on 72 pins) | signoff clocks |
| Global route overflow | 0 | 0 at both levels (B-RT-AB and B-RT-AC at the top) | flow logs |
| Router markers | 0 | 0 partition after 17 passes of the repair stage's reroute (C-RT-M; its route stage left 1 after 25); top 1,203 after seven passes (B-RT-G), 2,359 after seven (B-RT-L, on C-RT-L's views), 32,805 after three (B-RT-U, stopped), 1,620 after six (B-RT-X, stopped); 0 after 17 passes of the repair stage's reroute (B-RT-AB), 0 after 15 (B-RT-AD); ceded 0 after 28 (B-RT-AF; B-RT-AE killed for memory at 28) | flow logs |
| DRC (kit deck) | 0 | 0 partition (C-RT-M); 0 top (B-RT-AD with `03f4a6a`, on 157 of 782 windows; B-RT-G 93) | signoff drc |
| LVS | matched | partition passes (C-RT-M); top passes (B-RT-AD with the final stages of `ce49834` and `03f4a6a`; with that of `bb06215` 12 router shapes were missing from the GDS; B-RT-G 114 shorts) | signoff lvs |
| Flat timing across the hierarchy | as the levels | full: setup +4.0 ps at SS (the top's endpoint), crossing paths +28.4 ps; hold +8.5 ps at FF, crossing +14.2 ps (B-RT-AD with `03f4a6a`); ceded: setup +3.9 ps, crossing +9.5 ps; hold +8.4 ps, crossing +17.4 ps (B-RT-AF); both modes pass, each with C-RT-M (swap stage of `ce49834`: -1.4 ps; B-RT-AB: crossing hold -5.2 ps) | `make flat-timing` |
| SLVT share | at most 35% | 4.5% partition (C-RT-M); 12.0% top (B-RT-AD final stage; B-RT-AB 12.1%); ceded 10.6% (B-RT-AF); 1.3% top, 0.4% whole block (B-RT-G) | flow figures, `make targets` |
| Partition starting utilization | 50% | 50.0% | `make targets` |
| Channels between partitions | at most 12 um | 9.72 um | `make targets` |
| Layers | partition M1-M6, top M1-M7 | as required; nothing routed on M8 or M9 | signoff routing |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.496% VDD, 0.47% VSS (C-RT-M; C-RT-L 0.724%); top 1.208% VDD, 1.200% VSS (B-RT-AD with `03f4a6a`; B-RT-AB 1.208%), ceded 1.236% VDD, 1.249% VSS (B-RT-AF); 1.67% together on C-RT-I's views (B-RT-G) | signoff ir, `make targets` |
| Power at TT on the workload | none set | 31.4 mW partition (22.7 mW macros, C-RT-M); 190.1 mW top with the partitions (173.9 mW macros, B-RT-AD with `03f4a6a`) | signoff power |
| Scan chains | 21, every scan flop on one | 21 of 21 shift (13,503 flops) in both outlines (B-RT-AD with `03f4a6a`, B-RT-AF, each with C-RT-M) | `make scan-sim` |
| Code coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage check |
| Mutants | 85% all, 70% control | top 93.3% and 95% (RTL of `ebe537f`); partition 96.7% and 80% with its own bench (C-RT-M) | signoff mutants |
| Die, full outline | at most 75,332 um2 | 336.15 x 224.10 um (75,331 um2) | B-RT-G |
| Die, ceded outline | north 8% ceded | 336.15 x 206.172 um (69,305 um2); pins equal to the full outline's on the final databases; SIGNOFF PASS: setup +3.9 ps at SS, hold +8.4 ps at FF, port skew 32.3 ps, clock slew 43.2 ps, drop 1.249%, no router marker, DRC and LVS clean (B-RT-AF) | B-RT-J floorplan, `make bank-compare-pins` on B-RT-AD and B-RT-AF, B-RT-AF sign-off |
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
(SIGNOFF PASS, figures in runs/signoff.csv), repeated on clean clones of `373b163` and
`fb99076` beside the locked limits; in B-RT-AD with the swap and final stages of `03f4a6a`
(clean clone), the top's sign-off (SIGNOFF PASS, figures in runs/signoff.csv) with every check (setup, hold, slew, clocks, route, DRC, LVS,
static drop, power, macros, crossings, equivalence, gate simulation, mutants), flat timing in
both modes, the target script, the scan shift of all 21 chains and the idle latency of 7
cycles on its final netlist; the ceded outline's sign-off (B-RT-AF, SIGNOFF PASS, figures in
runs/signoff.csv), with its pins equal to the full outline's, flat timing in both modes, the
target script, the scan shift of all 21 chains and the idle latency of 7 cycles; the hand-off views of all three levels (`make views` in the
clean clone); CI.

Open: the partition's timing models, which read up to 37.2 ps optimistic against
its flat timing (C-RT-M); the surviving mutants listed in signoff/pending; release 1.0
(`signoff run --release` on each level and outline, and its record).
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
