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
total overflow for routing runs, n/a where the log was not kept. C-PL-E repeats C-PL-D after the flow was split at
global placement and gained its checks, with the same figures. The routed
runs' DRC counts are in their record.

========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========
Run       Level       RTL          Depth  Stage     WNS (ps)     TNS (ps)  Hold      Overflow  Cell area
                                                                           (ps)                (um2)
========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========
C-SYN     dq_cluster  2e49fa4      32-56  synth     n/a          n/a       n/a       n/a       see record
C-PL-A    dq_cluster  d21dc04      48     place     -116.5       -114785   -11.7     0.098     4860
C-PL-B    dq_cluster  uncommitted  44     place     -247.6       -303365   -12.2     n/a       4704
C-PL-C    dq_cluster  2e49fa4      44     place     -54.4        -10179    -12.2     0.097     4606
C-PL-S    dq_cluster  2e49fa4      44     place     -2.3         -10       -12.3     0.100     4541
C-PL-D    dq_cluster  47d5819      32     place     +2.6         0         -16.2     0.099     3410
C-PL-E    dq_cluster  d7362e6      32     place     +2.6         0         -16.2     0.099     3410
B-PL-A    dq_bank     8f9ec06      32     place     -343         n/a       n/a       n/a       n/a
B-PL-B    dq_bank     c8bd9a4      32     place     -0.7         -1.2      -26.3     n/a       6222
C-RT-A    dq_cluster  c8bd9a4      32     7_cts     -70.4        -12319    -111.7    n/a       3509
C-RT-B    dq_cluster  c8bd9a4      32     8_1_grt   n/a          n/a       n/a       7177      3509
C-RT-C    dq_cluster  c8bd9a4      32     8_1_grt   -204.5       -109843   -143.4    2307      3525
C-RT-D    dq_cluster  c8bd9a4      32     8_1_grt   -233.0       -79582    -191.3    1688      3500
C-RT-E    dq_cluster  c8bd9a4      32     8_1_grt   -182.5       -85078    -169.4    1893      3523
C-RT-F    dq_cluster  c8bd9a4      32     8_1_grt   -145.1       -65917    -22.3     0         3727
C-RT-G    dq_cluster  c8bd9a4      32     final     -342.3       -296952   -33.9     0         3593
B-RT-A    dq_bank     c8bd9a4      32     7_1_tree  -1610.4      -848479   -1827.2   n/a       6449
B-RT-B    dq_bank     c8bd9a4      32     7_1_tree  -353.3       -114246   -209.1    n/a       6452
B-RT-C    dq_bank     c8bd9a4      32     8_1_grt   -621.7       -371482   -322.9    345       6486
B-RT-D    dq_bank     c8bd9a4      32     final     -730.8       -412338   -303.2    345       6486
========  ==========  ===========  =====  ========  ===========  ========  ========  ========  ===========

The records that follow explain the runs that decided something.

* Queue depth from the first synthesis (C-SYN): cluster_depth.rst
* Partition placement at 1.25 ns (C-PL-A to C-PL-E): cluster_placement.rst
* Top placement with the partition views (B-PL-A, B-PL-B): bank_placement.rst
* First clock trees and routes (C-RT-A to C-RT-G, B-RT-A to B-RT-D): first_route.rst
