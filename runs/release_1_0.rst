..
   ===========================================================================
   release_1_0.rst : the release build of Tsodilo-DQ 1.0
   ===========================================================================

======================
Tsodilo-DQ Release 1.0
======================

.. sectnum::
   :suffix: .

Release
=======

Release 1.0 is commit ca227ad. Its files are those of the runs that the
closure record signs off: the partition C-RT-M (RTL of db0e48b), the full
outline B-RT-AD (RTL of ebe537f, swap and final stages of 03f4a6a) and the
ceded outline B-RT-AF (the same netlist and partition files). From 02bb8bc,
where the figures of runs/signoff.csv were recorded, to ca227ad the commits
change records, documents, the pending list and the signoff target of the
Makefile, which gained SIGNOFF_FLAGS; none of them is an input of a stage.

The release was built with::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

in a clean clone of ca227ad, with an empty HOME, started at 12:21 on
2026-12-27. The clone's build folder held the stage databases of C-RT-M,
B-RT-AD and B-RT-AF, made earlier with stage scripts whose content stamps
equal those of ca227ad (the Closure Round on Both Levels gives where each
stage ran). Every stage compares a stamp of its inputs' content (scripts
without comment lines, RTL, constraints and settings), and no stamp
differed, so no stage ran again: the log of the run has no stage command and
no 'inputs changed' line. The run is therefore a sign-off of those databases
from a clean checkout, not a build from an empty build folder; section 3
gives what a build of the partition from an empty folder gave.

signoff records a run's figures only in a run of its own (--record with
--release stops with 'CI and releases compare figures with the record;
write it in a run of your own'). The release runs compared their figures
with the rows of runs/signoff.csv that the record runs at 02bb8bc wrote,
and each record check passed.

Verdicts
========

Each level's run and the project's scripts ran in this order; the times
are those of the status files that make signoff writes. The figures of
each sign-off run are those of runs/signoff.csv to the digits recorded:
setup +20.3, +4.0 and +3.9 ps at SS, hold +12.2, +8.5 and +8.4 ps at FF,
power 31.4, 190.1 and 190.5 mW.

=============  ========  ======  =======  ======  ===========================  ==================
Level          Run       Start   Minutes  Exit    Verdict                      GDS (sha256, first
                                                                               16 digits)
=============  ========  ======  =======  ======  ===========================  ==================
dq_cluster     C-RT-M    12:21   20.5     0       SIGNOFF PASS: 28 passed,     423bf6edf489fbae
                                                  6 not applicable
dq_bank-full   B-RT-AD   12:42   67.0     0       SIGNOFF PASS: 30 passed,     6b8e003bc67d1e54
                                                  4 not applicable
dq_bank-ceded  B-RT-AF   13:49   76.1     0       SIGNOFF PASS: 30 passed,     f9980f17c1783b47
                                                  4 not applicable
=============  ========  ======  =======  ======  ===========================  ==================

The checks that had nothing to judge are frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no committed view
is listed) and faults (no project fault is listed) at every level, and at
the partition also levels (it holds no hardened block) and goals (no goal
has a bound). Both outlines read the same partition files: the partition's
GDS, abstract and three timing models have the same checksums in both
runs' inputs, and both read the same top netlist (cac7f1475ad9c49e). The
deck ran on 36 of the partition's 92 windows, 157 of the full outline's
782 and 143 of the ceded outline's 714, as drawn by signoff's default seed.

The project's scripts followed, each on the final databases and netlists
of the runs above, with the exit statuses listed in the following table.

==================  ======  ======  =============================================
Step                End     Exit    Result
==================  ======  ======  =============================================
compare-pins        15:05   0       PASS: 518 west, 1,264 east, 44 south and 85
                                    north pins; every pin matches
model-check         15:08   2       2,251 of 2,580 figures beyond 5 ps, worst
                                    37.2 ps (pending row model_check)
latency             15:09   0       7 cycles, full outline
latency-ceded       15:11   0       7 cycles, ceded outline
views               15:11   0       every view up to date: built earlier by make
                                    views in this build folder from the same
                                    databases, so no view was written again
scan-sim            15:11   0       21 of 21 chains shift, 13,503 scan flops
                                    (full outline; partition alone 4 of 4)
flat-timing         15:21   0       setup +4.0 ps, crossings +28.4 ps; hold
                                    +8.5 ps, crossings +14.2 ps; both modes
targets             15:21   0       0 failed: SLVT 11.8% (top), drop 1.704% VDD
                                    together
scan-sim-ceded      15:22   0       21 of 21 chains shift
flat-timing-ceded   15:32   0       setup +3.9 ps, crossings +9.5 ps; hold
                                    +8.4 ps, crossings +17.4 ps; both modes
targets-ceded       15:32   0       0 failed: SLVT 10.4% (top), drop 1.732% VDD
                                    together
==================  ======  ======  =============================================

make signoff ended at 15:32 (3 hours 11 minutes) with exit status 2, since
the model check's status is not 0; every other step's status is 0.

Verdict
-------

Each level and outline is signed off under the release bars: SIGNOFF PASS on
dq_cluster, dq_bank-full and dq_bank-ceded with --release, with the pins of
the ceded outline equal to the full outline's, flat timing met in both modes
in both outlines, the scan shift of all 21 chains and an idle latency of 7
cycles on both outlines' final netlists. The release has one project check
that fails, the partition's model check, whose row stands on the pending
list: the timing models that the top was built and signed off with read up
to 37.2 ps optimistic against the partition's flat timing. Flat timing of
the whole hierarchy, which does not use those models, meets every crossing.
Calibrated models that agree with the flat timing exist (make model-
calibrate; Closure Round on Both Levels, Calibrated partition models) but
are not yet the views that the top reads. The other pending rows are bench
and mutant limits, listed in the README.

Build of the partition from an empty build folder
=================================================

To see whether make rebuilds the partition from committed files alone, a
second clean clone of ca227ad, with an empty HOME and an empty build folder,
ran ``make cluster-gds cluster-views`` (FLOW_THREADS 8, the default, as in
C-RT-M's stamps) from 12:22, beside the release run. Each stage's database
was compared with C-RT-M's by sha256, as listed in the following table.

===========  ==========================================================
Stage        Against C-RT-M
===========  ==========================================================
1_synth      netlist identical
2_floorplan  identical
3_pins       identical
4_scan       identical
5_pdn        identical
6_1_global   identical
6_place      identical
7_1_tree     identical
7_cts        identical
8_1_grt      not identical: 1,364 bytes of the 35,161,870 differ, in one
             region of the database; the stage's log differs only in its
             run times and memory figures, and its figures and route
             guides are identical
8_route      not identical as a file; its figures and the marker count
             after each of its 25 passes are C-RT-M's (27,769, 10,328,
             9,253, 1,307, 343, 145, 43, 26, 25, 25, 20, 19, 18, 18, 7,
             6, 6, 6, 6, 2, 2, 1, 1, 1, 1), and the repair stage's
             extraction of it (8_2_eco.spef) equals C-RT-M's byte for
             byte but for its date line
8_2_eco      not identical as a file; its reroute found C-RT-M's marker
             count after each of its 17 passes (27,852 to 0)
final        netlist (final.v) and DEF identical; the database not
             identical as a file; SPEF identical but for its date line
GDS          not identical as a file (a GDS file carries the dates it was
             written); strmcmp (KLayout) finds the layouts identical
views        abstract (LEF) and the slow, typical and fast timing models
             identical
===========  ==========================================================

The build ended at 17:28 with exit status 0; its route stage took 2 hours
19 minutes at eight threads (13:44 to 16:04), with the release run's steps
beside it until 15:32. strmcmp reports nothing and exits 0 on the two
partition GDS files, and prints 'Layouts differ' on a pair of different
layouts (the partition's GDS against the ceded outline's). The partition
therefore rebuilds from committed files alone to the layout, netlist,
abstract and timing models that the release signed off; the databases
differ in bytes that no figure, guide, extracted wire, netlist, DEF or
layout shows. The top's stages were not built from an empty folder.
