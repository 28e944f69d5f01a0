// ============================================================================
// dq_apb_monitor.sv : APB access checker and CTRL tracking
// ============================================================================
module dq_apb_monitor
  import dq_bank_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  longint      accepted_uops,
  input  longint      inserted_uops,
  input  longint      accepted_groups,
  input  longint      done_groups,
  input  logic [15:0] error_possible,
  output logic [3:0]  steer_possible
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Rules
  // ==========================================================================
  // Edges are rising pclk edges numbered from 1, the first after a reset pin
  // changes.
  localparam int     RESEND_SETTLE_EDGES = 20;
  localparam int     REFUSED_LAST_EDGE   = 3;
  localparam int     EITHER_EDGE         = 4;
  localparam int     APB_OPEN_EDGE       = 4;
  localparam int     BRIDGE_WAITS_MIN    = 2;
  localparam int     BRIDGE_WAITS_MAX    = 6;
  localparam int     RELEASE_LAST_EDGE   = 8;
  localparam int     RELEASE_WAITS_MAX   = 13;
  localparam longint NEVER               = 64'd1 << 40;

  // A bridge access judged at the port up to edge RELEASE_LAST_EDGE after the
  // latest rise of rst_n or presetn can queue behind the CTRL resend. One
  // started in the first pclk cycle after presetn rises is judged at edge 2
  // or 3, so the same bound covers it.

  typedef enum logic [1:0] {
    LOCAL,
    BRIDGE,
    UNMAPPED
  } route_t;

  typedef enum logic [1:0] {
    NORMAL,
    REFUSED,
    EITHER
  } verdict_t;

  // One allowed completion: edge range and response
  typedef struct {
    bit     error;
    longint first;
    longint last;
  } outcome_t;

  // --------------------------------------------------------------------------
  // CTRL as seen on the pclk side and in the core copy
  // --------------------------------------------------------------------------
  logic [31:0] ctrl_shadow;
  logic [31:0] core_values [$];
  bit          resend_pending;
  bit          armed;
  bit          trace;

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------
  longint      edge_number;
  longint      core_fall [$];
  longint      core_rise [$];
  longint      apb_rise;

  // --------------------------------------------------------------------------
  // Access in progress
  // --------------------------------------------------------------------------
  bit          in_access;
  bit          judged;
  bit          abandoned;
  logic [11:0] access_offset;
  bit          access_write;
  logic [31:0] access_data;
  route_t      access_route;
  longint      start_edge;
  longint      judge_edge;
  bit          core_reset_since_start;
  int          waits;
  longint      start_accepted;
  longint      start_inserted;
  longint      start_done_groups;
  longint      peak_accepted;
  longint      peak_inserted;
  longint      peak_groups;
  outcome_t    allowed [$];

  initial begin
    ctrl_shadow = CTRL_RESET;
    core_values.push_back(CTRL_RESET);
    update_possible();
    resend_pending = 1'b0;
    edge_number = 0;
    apb_rise = -NEVER;
    armed = 1'b0;
    in_access = 1'b0;
    trace = $test$plusargs("trace_apb");
  end

  function automatic void update_possible();
    logic [3:0] union_mask;
    union_mask = 4'b0000;
    foreach (core_values[i]) begin
      union_mask |= steering_mask(core_values[i]);
    end
    steer_possible = union_mask;
  endfunction

  function automatic bit ctrl_write_in_flight();
    return in_access && !abandoned && access_write && access_offset == ADDR_CTRL;
  endfunction

  function automatic void add_core_value(logic [31:0] value);
    foreach (core_values[i]) begin
      if (core_values[i] == value) begin
        return;
      end
    end
    core_values.push_back(value);
    update_possible();
  endfunction

  function automatic void settle_core();
    core_values.delete();
    core_values.push_back(ctrl_shadow);
    if (ctrl_write_in_flight()) begin
      add_core_value(access_data & CTRL_FIELDS);
    end
    update_possible();
  endfunction

  function automatic route_t route_of(logic [11:0] offset, bit write);
    if (offset >= 12'h018) begin
      return UNMAPPED;
    end
    if (offset == ADDR_ID || (offset == ADDR_CTRL && !write)) begin
      return LOCAL;
    end
    return BRIDGE;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Reset pins never change on a pclk edge in this bench, so the next edge
  // is edge 1 of the change.
  always @(negedge presetn) begin
    armed = 1'b1;
    if (in_access) begin
      abandoned = 1'b1;
    end
    ctrl_shadow = CTRL_RESET;
    add_core_value(CTRL_RESET);
    resend_pending = 1'b1;
  end

  always @(posedge presetn) begin
    apb_rise = edge_number + 1;
  end

  always @(negedge rst_n) begin
    core_fall.push_back(edge_number + 1);
    core_rise.push_back(NEVER);
    if (core_fall.size() > 8) begin
      void'(core_fall.pop_front());
      void'(core_rise.pop_front());
    end
    if (in_access) begin
      core_reset_since_start = 1'b1;
    end
    settle_core();
  end

  always @(posedge rst_n) begin
    if (core_rise.size() > 0) begin
      core_rise[core_rise.size() - 1] = edge_number + 1;
    end
  end

  // Number of edge c, counting edge first as 1
  function automatic longint edge_after(longint first, longint c);
    return c - first + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset at a judge edge
  // --------------------------------------------------------------------------
  // Refused from edge 2 after rst_n falls to edge 3 after it rises, either
  // way at edge 4, normal from edge 5.
  function automatic verdict_t core_verdict(longint c);
    int last;
    last = -1;
    foreach (core_fall[i]) begin
      if (core_fall[i] < c) begin
        last = i;
      end
    end
    if (last < 0) begin
      return NORMAL;
    end
    if (core_rise[last] == NEVER || edge_after(core_rise[last], c) <= REFUSED_LAST_EDGE) begin
      return REFUSED;
    end
    if (edge_after(core_rise[last], c) == EITHER_EDGE) begin
      return EITHER;
    end
    return NORMAL;
  endfunction

  // Edge 1 of the first rst_n fall at or after edge c
  function automatic longint fall_from(longint c);
    foreach (core_fall[i]) begin
      if (core_fall[i] >= c) begin
        return core_fall[i];
      end
    end
    return NEVER;
  endfunction

  // Edge number of c after the latest rise of rst_n or presetn up to c
  function automatic longint edge_after_release(longint c);
    longint latest;
    latest = (apb_rise <= c) ? apb_rise : -NEVER;
    foreach (core_rise[i]) begin
      if (core_rise[i] != NEVER && core_rise[i] <= c && core_rise[i] > latest) begin
        latest = core_rise[i];
      end
    end
    return edge_after(latest, c);
  endfunction

  function automatic void allow(bit error, longint first, longint last);
    outcome_t outcome;
    outcome.error = error;
    outcome.first = first;
    outcome.last = last;
    allowed.push_back(outcome);
  endfunction

  // Outcomes of the access if the pclk side judges it at edge c. Until the
  // APB reset register releases, the pclk side judges nothing, so an access
  // judged at the port before then is judged at edge 4 after presetn rises,
  // or edge 5.
  function automatic void allow_from(longint c);
    verdict_t verdict;
    longint   fall;
    longint   last;
    if (access_route == LOCAL) begin
      allow(1'b0, c + 1, c + 1);
      return;
    end
    if (access_route == UNMAPPED) begin
      allow(1'b1, c + 1, c + 1);
      return;
    end
    verdict = core_verdict(c);
    if (verdict != NORMAL) begin
      allow(1'b1, c + 1, c + 1);
    end
    if (verdict == REFUSED) begin
      return;
    end

    // Through the bridge, unless still waiting at edge 2 after rst_n falls
    if (edge_after_release(judge_edge) <= RELEASE_LAST_EDGE) begin
      last = judge_edge + RELEASE_WAITS_MAX;
    end else begin
      last = judge_edge + BRIDGE_WAITS_MAX;
    end
    fall = fall_from(c);
    if (fall != NEVER) begin
      if (last > fall + 1) begin
        last = fall + 1;
      end
      allow(1'b1, fall + 2, fall + 2);
    end
    if (last >= c + BRIDGE_WAITS_MIN) begin
      allow(1'b0, c + BRIDGE_WAITS_MIN, last);
    end
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    string text;
    if (outcome.first == outcome.last) begin
      text = $sformatf("%0d", outcome.first - judge_edge);
    end else begin
      text = $sformatf("%0d to %0d", outcome.first - judge_edge, outcome.last - judge_edge);
    end
    return $sformatf("%s after %s wait states", outcome.error ? "PSLVERR" : "normal", text);
  endfunction

  // ==========================================================================
  // Completion
  // ==========================================================================
  function automatic void check_value();
    longint low;
    longint high;
    int     occupancy;
    int     occupancy_sum;
    int     groups;
    case (access_offset)
      ADDR_ID: begin
        if (prdata != ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h", prdata));
        end
      end
      ADDR_CTRL: begin
        if (prdata != ctrl_shadow) begin
          fail($sformatf("CTRL reads 0x%08h, last completed value 0x%08h", prdata, ctrl_shadow));
        end
      end
      ADDR_STATUS: begin
        occupancy_sum = 0;
        for (int k = 0; k < 4; k++) begin
          occupancy = int'(prdata[6*k +: 6]);
          occupancy_sum += occupancy;
          if (occupancy > QUEUE_DEPTH) begin
            fail($sformatf("STATUS occupancy of cluster %0d is %0d", k, occupancy));
          end
        end
        groups = int'(prdata[31:24]);
        high = peak_accepted - (core_reset_since_start ? 0 : start_inserted);
        if (occupancy_sum > high) begin
          fail($sformatf("STATUS occupancy %0d exceeds the %0d micro-ops not yet inserted",
                         occupancy_sum, high));
        end
        high = peak_groups - (core_reset_since_start ? 0 : start_done_groups);
        if (groups > GROUPS_HELD_MAX || groups > high) begin
          fail($sformatf("STATUS groups held %0d, at most %0d groups can be held", groups, high));
        end
      end
      ADDR_ERROR: begin
        if ((prdata[15:0] & ~error_possible) != 16'h0 || prdata[31:16] != 16'h0) begin
          fail($sformatf("ERROR reads 0x%08h with no return error behind bits 0x%04h",
                         prdata, prdata[15:0] & ~error_possible));
        end
      end
      ADDR_UOPS_IN: begin
        low = core_reset_since_start ? 0 : start_accepted;
        high = peak_accepted;
        if (longint'(prdata) < (low & 32'hFFFF_FFFF) || longint'(prdata) > (high & 32'hFFFF_FFFF)) begin
          fail($sformatf("UOPS_IN reads %0d, accepted micro-ops were %0d to %0d during the access",
                         prdata, low, high));
        end
      end
      ADDR_INSERTS_OUT: begin
        low = core_reset_since_start ? 0 : start_inserted;
        high = peak_inserted;
        if (longint'(prdata) < (low & 32'hFFFF_FFFF) || longint'(prdata) > (high & 32'hFFFF_FFFF)) begin
          fail($sformatf("INSERTS_OUT reads %0d, inserted micro-ops were %0d to %0d during the access",
                         prdata, low, high));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void complete();
    longint first_judge;
    longint late_judge;
    bit     fits;
    string  expected;

    // Allowed outcomes
    first_judge = judge_edge;
    if (first_judge < apb_rise + APB_OPEN_EDGE - 1) begin
      first_judge = apb_rise + APB_OPEN_EDGE - 1;
    end
    late_judge = judge_edge;
    if (late_judge < apb_rise + APB_OPEN_EDGE) begin
      late_judge = apb_rise + APB_OPEN_EDGE;
    end
    allowed.delete();
    allow_from(first_judge);
    if (late_judge != first_judge) begin
      allow_from(late_judge);
    end

    if (trace) begin
      $display("%0t apb %s 0x%03h data 0x%08h prdata 0x%08h pslverr %0d waits %0d, judged at edge %0d after rst_n falls, %0d after it rises, %0d after presetn rises",
               $time, access_write ? "write" : "read", access_offset, access_data, prdata, pslverr,
               waits, core_fall.size() > 0 ? edge_after(core_fall[$], judge_edge) : 0,
               core_rise.size() > 0 && core_rise[$] != NEVER ? edge_after(core_rise[$], judge_edge) : 0,
               edge_after(apb_rise, judge_edge));
    end

    fits = 1'b0;
    expected = "";
    foreach (allowed[i]) begin
      if (allowed[i].error == pslverr && edge_number >= allowed[i].first && edge_number <= allowed[i].last) begin
        fits = 1'b1;
      end
      expected = {expected, (i == 0) ? "" : " or ", outcome_text(allowed[i])};
    end
    if (!fits) begin
      fail($sformatf("APB %s of 0x%03h completes %s after %0d wait states, allowed %s",
                     access_write ? "write" : "read", access_offset,
                     pslverr ? "with PSLVERR" : "normally", waits, expected));
    end

    // Response
    if (pslverr) begin
      if (prdata != 32'h0) begin
        fail($sformatf("APB error response to 0x%03h with PRDATA 0x%08h", access_offset, prdata));
      end
    end else if (access_write) begin
      if (prdata != 32'h0) begin
        fail($sformatf("APB write to 0x%03h returns PRDATA 0x%08h", access_offset, prdata));
      end
      if (access_offset == ADDR_CTRL) begin
        ctrl_shadow = access_data & CTRL_FIELDS;
      end
    end else begin
      check_value();
    end

    // A bridge access that completes normally has followed the resend.
    in_access = 1'b0;
    if (access_route == BRIDGE && !pslverr && resend_pending) begin
      resend_pending = 1'b0;
      settle_core();
    end
    if (access_write && access_offset == ADDR_CTRL) begin
      settle_core();
    end
  endfunction

  // ==========================================================================
  // Every pclk edge
  // ==========================================================================
  always @(posedge pclk) begin
    edge_number++;
    if (!presetn) begin
      in_access = 1'b0;
      if (armed && pready) begin
        fail("apb_pready high while presetn is low");
      end
    end else if (resend_pending && edge_after(apb_rise, edge_number) >= RESEND_SETTLE_EDGES) begin
      resend_pending = 1'b0;
      settle_core();
    end
    if (presetn && armed) begin
      if (psel && !penable) begin
        in_access = 1'b1;
        judged = 1'b0;
        abandoned = 1'b0;
        access_offset = {paddr[11:2], 2'b00};
        access_write = pwrite;
        access_data = pwdata;
        access_route = route_of(access_offset, pwrite);
        start_edge = edge_number;
        core_reset_since_start = !rst_n;
        start_accepted = accepted_uops;
        start_inserted = inserted_uops;
        start_done_groups = done_groups;
        peak_accepted = accepted_uops;
        peak_inserted = inserted_uops;
        peak_groups = accepted_groups;
        waits = 0;
        if (access_write && access_offset == ADDR_CTRL) begin
          add_core_value(pwdata & CTRL_FIELDS);
        end
      end else if (psel && penable && in_access && !abandoned) begin
        if (!judged) begin
          judged = 1'b1;
          judge_edge = edge_number;
          if (pready) begin
            fail($sformatf("APB access to 0x%03h has no wait state", access_offset));
            complete();
          end else begin
            waits = 1;
          end
        end else if (pready) begin
          complete();
        end else begin
          waits++;
        end
      end
    end
  end

  // Counts drop to zero at a core reset, so a read that was answered just
  // before the reset is held to the highest count seen during the access.
  always @(accepted_uops or inserted_uops or accepted_groups) begin
    if (in_access) begin
      if (accepted_uops > peak_accepted) begin
        peak_accepted = accepted_uops;
      end
      if (inserted_uops > peak_inserted) begin
        peak_inserted = inserted_uops;
      end
      if (accepted_groups > peak_groups) begin
        peak_groups = accepted_groups;
      end
    end
  end

  always @(negedge pclk) begin
    if (armed && !presetn && pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

endmodule
