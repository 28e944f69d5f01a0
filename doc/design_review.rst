..
   ===========================================================================
   design_review.rst : faults found in the plan and their fixes
   ===========================================================================

========================
Tsodilo-DQ Design Review
========================

.. sectnum::
   :suffix: .

=======
Results
=======

The plan was reviewed twice against the requirements, by working concrete
cases through it. Only faults that could be shown with a failing case were
kept. Rows DR1 to DR13 come from the first review, rows R1 to R4 from the
second and rows R5 to R7 from a review of the reset paths after release 1.0. Every fix is in the Tsodilo-DQ Specification, and no requirement was
eased. The cases were worked at the planned depth of 48, and rows DR4 and R1
give what changes at the depth of 32 taken after synthesis. Model tests and
testbench runs (make bench, each named by its +test value) exist. Placed
timing runs of the top, the top's floorplan check and the pin comparison are
planned.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A group buffer run as a plain FIFO delivers one group every two to
       three cycles after a stall, because each read address waits for the
       steering result. The rate stays at 4.0 or 2.7 micro-ops per cycle.
     - high
     - Head queue of three groups, read ahead one group per cycle through a
       registered macro read
     - Model test_rename_rate_after_stall. Testbench workload
       (uops_in_per_cycle)
   * - DR2
     - A bypassed group that is only partly sent is overwritten by the next
       group, or replayed from the buffer with new tags.
     - high
     - Steering works only on head entries, each with a count of micro-ops
       sent. ren_ready counts head and buffer room
     - Model test_every_uop_inserted_once_with_its_tag. Testbench review
       (split groups) and traffic
   * - DR3
     - A 10-bit tag wraps while an entry starves of credits, so an insert
       packet ordered by tag is wrong.
     - high
     - 11-bit tag with a span below 1024 as an integration requirement.
       Picks ordered by queue position
     - Model test_insert_packets_in_age_order. Testbench review (tag wrap)
   * - DR4
     - Lane rotation pins a class to one bank. Groups of classes 3, 0, 0, 0,
       3, 0, 0, 0 put every class 3 micro-op in one bank, and its backlog
       drains at one insert per cycle. At a depth of 32 the spread backlog is
       29 entries (8, 7, 7, 7), which fills seven cycles at four inserts and
       leaves one for the eighth (3.625 over eight cycles).
     - medium
     - Per-class-and-bank counts in the top from the pick report, used to
       choose the starting bank. At a depth of 32 the drain figure is
       counted over seven cycles
     - Model test_backlog_drain_rate, test_backlog_outlasts_seven_cycles_only.
       Testbench workload (inserts_per_cluster_cycle)
   * - DR5
     - Room tested per class only. A cluster full of class 1 still takes
       class 0 and overflows.
     - low
     - Registered room flag on total occupancy plus four
     - Model test_top_occupancy_bounds_the_queue,
       test_room_flag_counts_every_class. Testbench review (one cluster full
       of one class), overflow assertion in the partition
   * - DR6
     - With synchronous resets ren_ready stays high for an edge after rst_n
       falls, and partitions send inserts into the reset.
     - high
     - Port gates on the asynchronously asserting reset synchronizer output.
       ren_ready low until the partitions leave reset
     - Model test_core_reset_clears_core_state. Testbench resets (core reset
       at every cycle offset)
   * - DR7
     - A clock-gated register with its enable low misses its synchronous
       reset, so a reset during a full stall leaves dispatch dead.
     - high
     - Gate enable ORed with the synchronized reset of the domain
     - Testbench review (reset in a full stall), four-state check (make
       xcheck)
   * - DR8
     - Rename pins spread over the full height put about 41 pins in the ceded
       strip.
     - medium
     - No west, east or south pin and no register of those ports in the
       north 8%
     - Planned: the top's floorplan check in CI, pin comparison of both
       revisions
   * - DR9
     - A return of 4 in a cycle that spends 4 leaves the counter unchanged,
       and a field of 5 to 7 is simply added.
     - medium
     - Return error when a field exceeds 4 or the count plus the return
       exceeds the capacity before spending. Sticky ERROR bit
     - Model test_credit_update_and_return_errors,
       test_return_error_reaches_error_register. Testbench credits
   * - DR10
     - A serial steering chain through eight lanes takes about 1,254 ps in
       SLVT and 1,540 ps in LVT.
     - high
     - Per-class shares from a one-cycle-old ranking, mapping by counts
     - Planned: placed timing of the top at SS in the first trial
   * - DR11
     - A group-buffer read cannot feed steering in the same cycle.
     - high
     - Read registered, hidden by the read-ahead of DR1
     - Planned: placed timing of the top at SS. Model
       test_rename_rate_after_stall
   * - DR12
     - The credit update in the pick loop takes about 1,387 ps in LVT
       against 1,215 ps.
     - medium
     - Returns registered at the east edge, five candidate counts selected by
       the number spent
     - Planned: placed timing of the partition at SS with scan, clock gates
       and OCV
   * - DR13
     - APB budgets of 5 ns in and 5 ns out leave no time for a combinational
       path to the APB outputs.
     - low
     - APB outputs straight from pclk registers
     - Planned: sign-off timing in func mode at every corner
   * - R1
     - Bank 0 holds eleven class 1 entries older than X, the oldest class 0
       entry. Banks 1 to 3 spend 30 of 32 class 0 credits on younger entries
       that wait on X, and X never finds four credits. The numbers hold at a
       depth of 32, because the queue holds at most 15 entries in this case.
     - high
     - Pick only within 28 class sequence numbers of the oldest queued entry
       of the class
     - Model test_deadlock_guard, test_guard_window. Testbench rules and
       models (scheduler order). Partition bench guard (this case at the
       partition's ports, a pick exactly 28 places behind)
   * - R2
     - One enabled cluster and classes 1, 0, 0, 0, 0, 0, 0, 0. Class 0 takes
       all four lanes, the oldest micro-op has no cluster, and nothing is ever
       sent.
     - high
     - Shares computed over the oldest 4N unsent micro-ops only
     - Model test_steering_one_enabled_cluster. Testbench rules (share
       window)
   * - R3
     - After a core reset alone the core uses the reset value of CTRL, while
       the register reads the value written before. Disabled clusters receive
       micro-ops.
     - medium
     - CTRL resent after either reset. ren_ready low until it arrives
     - Model test_ctrl_resent_after_core_reset. Testbench rules (CTRL after
       reset)
   * - R4
     - One cluster and a group of classes 0, 3 every eighth cycle. A start
       bank chosen from the oldest class alone is always 0, every class 3
       entry lands in bank 1, and the drain runs at one insert per cycle. At
       the planned depth of 48 the backlog was 44 entries. At a depth of 32
       it is 28, all in bank 1.
     - medium
     - Start bank minimises the summed counts of every micro-op of the cycle.
       At a depth of 32 the backlog holds 7 entries in each bank (11 at 48)
       and drains at four per cycle
     - Model test_bank_spread_of_a_sparse_pattern,
       test_bank_start_uses_every_micro_op. Testbench rules (bank start)
   * - R5
     - rst_n falls 20 ps before the pclk edge at which a CTRL write of
       0x103 over 0x10C completes. The synchronizer's assert reaches pslverr,
       the access state and CTRL through different logic, so the write is
       acknowledged while CTRL keeps 0x10C, or refused while CTRL loads 0x103.
       presetn 20 ps before the edge that starts a transfer raises the
       request while the command gate has closed, and the core executes the
       previous command (a write of 1s to ERROR) again.
     - high
     - A reset register in each domain takes the synchronizer's output, and
       every other register and clock-gate enable takes its reset from it.
       The bridge loads its command and raises its request on one decision
     - make reset-sweep on the top's netlist with delays. Testbench resets
       and bridge (refusal edges)
   * - R6
     - A CTRL write is answered by the core just before rst_n falls, and the
       answer reaches the pclk side at the first edge after the fall. The
       access state takes the core reset ahead of the answer at the next
       edge, so the write is refused after 3 or 4 wait states, where the
       Interface promised completion and 1 or 2 wait states.
     - medium
     - Interface, sections 7 and 9 state completion by the edge at which
       apb_pready is registered, and 1 to 4 wait states for a refused access
     - Testbench bridge (an access judged in each pclk cycle around the
       fall of rst_n)
   * - R7
     - presetn falls 1 ns before a pclk edge and reaches the reset register
       through 1.5 ns of wiring, which the 10 ns bound allowed. The register
       takes it an edge later than the Interface states, and apb_pready can
       still be high at that edge.
     - low
     - presetn bounded to 1.25 ns, as rst_n. The Interface counts the edges
       from the one that takes each reset, with that allowance
     - Sign-off timing of both bounds. make reset-sweep
