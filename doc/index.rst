..
   ===========================================================================
   index.rst : documents of the dispatch queue bank
   ===========================================================================

====================
Tsodilo-DQ Documents
====================

Tsodilo-DQ is the dispatch queue bank (dq_bank) of one core of a server
processor, built in ASAP7 for 800 MHz. It takes eight micro-ops per cycle from
rename and sends up to four inserts per cycle to each of four clusters, held
in four hardened dq_cluster partitions. The documents are listed in the
following table.

===================  ==================================================
Document             Content
===================  ==================================================
Specification        Design, sizing, floorplan and clocking
Interface            What is seen at the ports and registers
Integration Notes    What the chip must provide, and the hand-off views
Design Review        Faults found in the plan and their fixes
Implementation       Flow stages, clock trees and own checks
===================  ==================================================

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   implementation
