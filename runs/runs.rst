..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

====================
Tsodilo-DQ Run Table
====================

.. sectnum::
   :suffix: .

Runs
====

Every run that reached a stage is listed in the following table, newest last.
Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 35 ps of
uncertainty and 5% derates, hold figures at the fast corner with ideal clocks
before the clock tree and with propagated clocks after it. Overflow is the
global placer's final overflow for placement runs and the global router's
total overflow for routing runs (for B-PL-C and B-PL-D, a global route
straight after placement), n/a where the log was not kept. DRC gives the router's markers
and the kit deck's violations in sign-off for routed runs. For the runs of
clean_build.rst and release_build.rst the RTL column gives the commit that was built (the RTL is
the frozen one). C-PL-E repeats C-PL-D after the flow was split at
global placement and gained its checks, with the same figures. B-RT-AD's
two final rows are its swap and final stages of ce49834 and of 03f4a6a.

========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========  ==============
Run       Level       RTL          Depth  Stage     WNS (ps)     TNS (ps)  Hold      Overflow  Cell area    DRC
                                                                           (ps)                (um2)        (router/deck)
========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========  ==============
C-SYN     dq_cluster  2e49fa4      32-56  synth     n/a          n/a       n/a       n/a       see record   n/a
C-PL-A    dq_cluster  d21dc04      48     place     -116.5       -114785   -11.7     0.098     4860         n/a
C-PL-B    dq_cluster  uncommitted  44     place     -247.6       -303365   -12.2     n/a       4704         n/a
C-PL-C    dq_cluster  2e49fa4      44     place     -54.4        -10179    -12.2     0.097     4606         n/a
C-PL-S    dq_cluster  2e49fa4      44     place     -2.3         -10       -12.3     0.100     4541         n/a
C-PL-D    dq_cluster  47d5819      32     place     +2.6         0         -16.2     0.099     3410         n/a
C-PL-E    dq_cluster  d7362e6      32     place     +2.6         0         -16.2     0.099     3410         n/a
B-PL-A    dq_bank     8f9ec06      32     place     -343         n/a       n/a       n/a       n/a          n/a
B-PL-B    dq_bank     c8bd9a4      32     place     -0.7         -1.2      -26.3     n/a       6222         n/a
C-RT-A    dq_cluster  c8bd9a4      32     7_cts     -70.4        -12319    -111.7    n/a       3509         n/a
C-RT-B    dq_cluster  c8bd9a4      32     8_1_grt   n/a          n/a       n/a       7177      3509         n/a
C-RT-C    dq_cluster  c8bd9a4      32     8_1_grt   -204.5       -109843   -143.4    2307      3525         see 6
C-RT-D    dq_cluster  c8bd9a4      32     8_1_grt   -233.0       -79582    -191.3    1688      3500         see 6
C-RT-E    dq_cluster  c8bd9a4      32     8_1_grt   -182.5       -85078    -169.4    1893      3523         n/a
C-RT-F    dq_cluster  c8bd9a4      32     8_1_grt   -145.1       -65917    -22.3     0         3727         n/a
C-RT-G    dq_cluster  c8bd9a4      32     final     -342.3       -296952   -33.9     0         3593         0 / 0
B-RT-A    dq_bank     c8bd9a4      32     7_1_tree  -1610.4      -848479   -1827.2   n/a       6449         n/a
B-RT-B    dq_bank     c8bd9a4      32     7_1_tree  -353.3       -114246   -209.1    n/a       6452         n/a
B-RT-C    dq_bank     c8bd9a4      32     8_1_grt   -621.7       -371482   -322.9    345       6486         n/a
B-RT-D    dq_bank     c8bd9a4      32     final     -730.8       -412338   -303.2    345       6486         8,612 / 806
C-RT-H    dq_cluster  36f3f7a      32     final     -324.6       -259691   -41.2     0         3575         0 / 0
B-RT-E    dq_bank     36f3f7a      32     8_1_grt   -1193.9      -608948   -696.3    8917      6494         stopped
C-TR-A    dq_cluster  c391be2      32     8_1_grt   -140.8       -82127    -25.7     0         n/a          n/a
C-PL-F    dq_cluster  345e8f3      32     place     -6.1         -11       -8.9      n/a       3333         n/a
B-PL-C    dq_bank     8b08552      32     place     +0.4         0         -29.4     0         n/a          n/a
B-PL-D    dq_bank     c391be2      32     place     +0.1         0         -24.2     6679      n/a          n/a
B-TR-A    dq_bank     8b08552      32     8_1_grt   -203.6       -193630   -19.8     0         6929         n/a
B-RT-F    dq_bank     8b08552      32     final     -178.9       -164555   -10.2     0         6896         838 / not run
C-RT-I    dq_cluster  d8a54f7      32     final     -209.1       -139761   -25.8     0         3552         0 / 0
B-RT-G    dq_bank     d8a54f7      32     final     -213.3       -181243   -10.8     0         6871         1,203 / 93
B-RT-H    dq_bank     uncommitted  32     8_1_grt   -169.9       -154915   +2.0      0         6896         stopped
C-RT-J    dq_cluster  8b63280      32     8_1_grt   -140.0       -661      +2.6      63        3930         stopped
B-RT-I    dq_bank     8b63280      32     8_1_grt   -0.3         -0        +12.0     0         6721         see record
C-RT-K    dq_cluster  8b63280      32     8_1_grt   -61.5        -802      +9.6      60        3870         n/a
B-RT-J    dq_bank     8b63280      32     8_1_grt   -13.9        -16       +12.0     0         6838         n/a
C-RT-L    dq_cluster  db0e48b      32     8_1_grt   +11.0        0         +0.4      0         3801         n/a
C-RT-L    dq_cluster  db0e48b      32     final     +16.2        0         +4.5      0         3812         0 / 0
C-RT-L    dq_cluster  db0e48b      32     8_2_eco   +10.9        0         +12.2     0         3813         0 / 0
B-RT-K    dq_bank     db0e48b      32     8_1_grt   -139.8       -97218    +3.3      136       6939         stopped
B-RT-L    dq_bank     db0e48b      32     8_1_grt   -16.4        -143      +7.3      139       6908         n/a
B-RT-L    dq_bank     db0e48b      32     8_route   n/a          n/a       n/a       n/a       6908         2,359 / not run
B-RT-M    dq_bank     ebe537f      32     8_1_grt   -69.9        -1354     +7.1      0         5794         n/a
C-RT-M    dq_cluster  db0e48b      32     8_1_grt   +10.3        0         +11.2     0         3807         n/a
C-RT-M    dq_cluster  db0e48b      32     final     +20.3        0         +12.2     0         3807         0 / 0
B-RT-N    dq_bank     ebe537f      32     8_1_grt   +6.2         0         +11.9     0         5789         n/a
B-RT-O    dq_bank     ebe537f      32     8_1_grt   +10.4        0         +7.4      0         5808         n/a
B-RT-O    dq_bank     ebe537f      32     8_route   n/a          n/a       n/a       n/a       5808         58,526 / stopped
B-RT-S    dq_bank     ebe537f      32     8_1_grt   +11.3        0         -35.3     0         5807         n/a
B-RT-T    dq_bank     ebe537f      32     8_1_grt   +10.0        0         -34.6     0         5808         n/a
B-RT-U    dq_bank     ebe537f      32     8_1_grt   +12.0        0         -4.6      0         5824         n/a
B-RT-U    dq_bank     ebe537f      32     8_route   n/a          n/a       n/a       n/a       5824         32,805 / stopped
B-RT-V    dq_bank     ebe537f      32     8_1_grt   +12.3        0         -20.9     0         5811         n/a
B-RT-W    dq_bank     ebe537f      32     8_1_grt   +11.2        0         -15.7     0         5799         n/a
B-RT-X    dq_bank     ebe537f      32     8_1_grt   -105.8       -1526     -14.8     0         6313         n/a
B-RT-X    dq_bank     ebe537f      32     8_route   n/a          n/a       n/a       n/a       6313         1,620 / stopped
B-RT-Y    dq_bank     ebe537f      32     7_cts     -215.9       -28030    -2.6      n/a       6305         n/a
B-RT-Z    dq_bank     ebe537f      32     7_cts     -137.1       -4328     -7.4      n/a       6298         n/a
B-RT-AA   dq_bank     ebe537f      32     place     -68.8        -813      -44.5     n/a       5732         n/a
B-RT-AB   dq_bank     ebe537f      32     8_1_grt   +10.9        0         -10.6     0         6198         n/a
B-RT-AC   dq_bank     ebe537f      32     8_1_grt   +10.2        0         +1.1      0         6210         n/a
B-RT-AB   dq_bank     ebe537f      32     8_route   n/a          n/a       n/a       n/a       6198         5,517 / not run
B-RT-AB   dq_bank     ebe537f      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          0 / see record
B-RT-AB   dq_bank     ebe537f      32     final     -17.2        -353      +10.1     n/a       6208         0 / 0
B-RT-AC   dq_bank     ebe537f      32     8_route   n/a          n/a       n/a       n/a       6210         5,423 / not run
B-RT-AD   dq_bank     ebe537f      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          0 / see record
B-RT-AD   dq_bank     ebe537f      32     final     -1.4         -1        +11.3     n/a       6278         0 / see record
B-RT-AD   dq_bank     ebe537f      32     final     +4.0         0         +11.3     n/a       6278         0 / 0
C-RT-N    dq_cluster  db0e48b      32     8_1_grt   +10.3        0         +11.2     0         3807         n/a
C-RT-N    dq_cluster  db0e48b      32     final     +20.3        0         +12.2     0         3807         0 / see record
B-RT-AG   dq_bank     71dc29a      32     place     -21.6        -211      -44.5     n/a       5748         n/a
B-RT-AG   dq_bank     71dc29a      32     7_cts     -63.3        -2348     -11.8     n/a       6238         n/a
B-RT-AG   dq_bank     71dc29a      32     8_1_grt   -3.1         -3        -5.8      222       6253         stopped
B-RT-AH   dq_bank     71dc29a      32     place     -15.0        -122      -43.6     n/a       5746         n/a
B-RT-AH   dq_bank     71dc29a      32     7_cts     -58.8        -3601     -7.4      n/a       6202         n/a
B-RT-AH   dq_bank     71dc29a      32     8_1_grt   +3.4         0         -3.9      208       6221         not run
B-RT-AI   dq_bank     71dc29a      32     place     -10.8        -48       -44.5     n/a       5746         n/a
B-RT-AI   dq_bank     71dc29a      32     7_cts     -92.1        -1977     -6.1      n/a       6208         n/a
B-RT-AI   dq_bank     71dc29a      32     8_1_grt   +9.7         0         -5.2      0         6220         n/a
B-RT-AJ   dq_bank     71dc29a      32     place     -20.1        -213      -44.0     n/a       5749         n/a
B-RT-AJ   dq_bank     71dc29a      32     7_cts     -55.5        -3310     -7.5      n/a       6225         n/a
B-RT-AJ   dq_bank     71dc29a      32     8_1_grt   +10.2        0         -17.8     0         6245         n/a
B-RT-AI   dq_bank     71dc29a      32     8_route   n/a          n/a       n/a       n/a       n/a          5,403 / not run
B-RT-AI   dq_bank     71dc29a      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          5 / not run
B-RT-AI   dq_bank     71dc29a      32     final     -67.7        -1683     +7.2      n/a       6319         5 / not run
B-RT-AJ   dq_bank     71dc29a      32     8_route   n/a          n/a       n/a       n/a       n/a          stopped
B-RT-AI   dq_bank     71dc29a      32     reroot    n/a          n/a       n/a       n/a       n/a          2 / not run
B-RT-AI   dq_bank     71dc29a      32     final     +10.9        0         +9.6      n/a       6320         2 / 0
B-RT-AJ   dq_bank     71dc29a      32     8_route   n/a          n/a       n/a       n/a       n/a          5,081 / not run
B-RT-AJ   dq_bank     71dc29a      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          4 / not run
B-RT-AK   dq_bank     71dc29a      32     reroot    n/a          n/a       n/a       0         n/a          0 / not run
B-RT-AK   dq_bank     71dc29a      32     final     +8.7         0         +7.7      n/a       6322         0 / 0
B-RT-AJ   dq_bank     71dc29a      32     reroot    n/a          n/a       n/a       0         n/a          2 / not run
B-RT-AJ   dq_bank     71dc29a      32     final     +8.1         0         +6.1      n/a       6313         2 / 0
B-RT-AL   dq_bank     71dc29a      32     markers   n/a          n/a       n/a       n/a       n/a          0 / not run
B-RT-AL   dq_bank     71dc29a      32     final     +8.1         0         +6.1      n/a       6313         0 / 0
B-RT-AM   dq_bank     71dc29a      32     markers   n/a          n/a       n/a       n/a       n/a          0 / not run
B-RT-AM   dq_bank     71dc29a      32     final     +8.7         0         +7.7      n/a       6322         0 / 0
C-RT-O    dq_cluster  db0e48b      32     8_1_grt   +10.3        0         +11.2     0         3807         n/a
C-RT-O    dq_cluster  db0e48b      32     final     +20.3        0         +12.2     0         3807         0 / 0
B-RT-AN   dq_bank     71dc29a      32     place     -10.8        -48       -44.5     n/a       5746         n/a
B-RT-AN   dq_bank     71dc29a      32     7_cts     -92.1        -1977     -6.1      n/a       6208         n/a
B-RT-AN   dq_bank     71dc29a      32     8_1_grt   +8.6         0         -5.2      0         6220         n/a
B-RT-AO   dq_bank     71dc29a      32     place     -20.1        -213      -44.0     n/a       5749         n/a
B-RT-AO   dq_bank     71dc29a      32     7_cts     -55.5        -3309     -7.5      n/a       6225         n/a
B-RT-AO   dq_bank     71dc29a      32     8_1_grt   +8.8         0         -17.3     0         6245         n/a
B-RT-AN   dq_bank     71dc29a      32     8_route   n/a          n/a       n/a       n/a       n/a          5,491 / not run
B-RT-AN   dq_bank     71dc29a      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          7 / not run
B-RT-AN   dq_bank     71dc29a      32     reroot    n/a          n/a       n/a       0         n/a          2 / not run
B-RT-AN   dq_bank     71dc29a      32     markers   n/a          n/a       n/a       n/a       n/a          0 / not run
B-RT-AN   dq_bank     71dc29a      32     final     +12.7        0         +6.4      n/a       6319         0 / 0
B-RT-AO   dq_bank     71dc29a      32     8_route   n/a          n/a       n/a       n/a       n/a          5,434 / not run
B-RT-AO   dq_bank     71dc29a      32     8_2_eco   n/a          n/a       n/a       n/a       n/a          8 / not run
B-RT-AO   dq_bank     71dc29a      32     reroot    n/a          n/a       n/a       0         n/a          2 / not run
B-RT-AO   dq_bank     71dc29a      32     markers   n/a          n/a       n/a       n/a       n/a          0 / not run
B-RT-AO   dq_bank     71dc29a      32     final     +12.3        0         +3.6      n/a       6324         0 / 0
========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========  ==============

The records that follow explain the runs that decided something.

* Queue depth from the first synthesis (C-SYN): cluster_depth.rst
* Partition placement at 1.25 ns (C-PL-A to C-PL-E): cluster_placement.rst
* Top placement with the partition views (B-PL-A, B-PL-B): bank_placement.rst
* First clock trees and routes (C-RT-A to C-RT-G, B-RT-A to B-RT-D): first_route.rst
* make signoff from a clean checkout, and the second pass's experiments
  (C-RT-H, B-RT-E, C-TR-A, C-PL-F, B-IR-A, B-PL-C, B-PL-D, B-TR-A to B-TR-C,
  B-RT-F): clean_build.rst
* The top's power grid and tie cells, and the second clean build (B-IR-B to
  B-IR-D, C-RT-I, B-RT-G, B-RT-H): release_build.rst
* The first closure round: calibrated parasitics, branch balancing, the
  top's tree around a shared trunk, chains along clock-gate branches, and
  the ceded outline (C-RT-J, C-RT-K, B-RT-I, B-RT-J), and the pick loop's
  restructure (C-RT-L, B-RT-K, B-RT-L), the top's detailed route (B-RT-L),
  the crossbar's start choice (B-RT-M), the partition's row-end straps
  and leaf buffers (C-RT-M), and the top's macro clock branch and hold
  repair off shared nets (B-RT-N to B-RT-U), the ceded outline on that
  flow (B-RT-V), the crossbar lanes clocked late (B-RT-W), and the global
  placer's divergence, the reset path to the port gates and the small gate
  trees (B-RT-X to B-RT-AC), flat timing against sign-off's port
  references, the partition's stages in a clean clone, and the top's
  repair stage with setup repair and its final threshold swaps (B-RT-AD,
  B-RT-AE), and the swap stage's launch clock and slew swaps (B-RT-AD
  with 03f4a6a), and the calibrated partition models: closure.rst
* Release 1.0: the release runs of the three levels and the partition's
  build from an empty build folder: release_1_0.rst
* The reset registers after release 1.0, the reset sweep, the partition's
  build on a new machine (C-RT-N), the top on the new RTL (B-RT-AG,
  B-RT-AH), the scan pins of the northern partitions (B-RT-AI, B-RT-AJ),
  the full outline's route and its re-root stage (B-RT-AI), and the trees
  built by position and the marker stage (B-RT-AK, B-RT-AJ), and the slew
  buffers and cell moves of the marker stage (B-RT-AL, B-RT-AM), and the
  build on a replaced machine (C-RT-O, B-RT-AN, B-RT-AO):
  reset_registers.rst
