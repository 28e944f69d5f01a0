// ============================================================================
// dq_cluster_tb.sv : self-checking testbench of the cluster partition
// ============================================================================
module dq_cluster_tb;

  import dq_cluster_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int HANG_CYCLES     = 300;
  localparam int DRAIN_CYCLES    = 3000;
  localparam int WORKLOAD_CYCLES = 4096;

  typedef enum int {
    JUDGE_NONE,
    JUDGE_QUIET,
    JUDGE_MODEL
  } judge_t;

  typedef enum int {
    DEPEND_NONE,
    DEPEND_CLASS,
    DEPEND_RANDOM
  } depend_t;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  real          clk_period;
  logic         clk;
  logic         rst_n;
  logic [3:0]   xbar_valid;
  logic [43:0]  xbar_age;
  logic [255:0] xbar_uop;
  logic [3:0]   pick_valid;
  logic [7:0]   pick_class;
  logic [3:0]   ins_valid;
  logic [43:0]  ins_age;
  logic [255:0] ins_uop;
  logic [11:0]  crd_return;
  logic [3:0]   stat_return_error;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  dq_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .xbar_valid        (xbar_valid),
    .xbar_age          (xbar_age),
    .xbar_uop          (xbar_uop),
    .pick_valid        (pick_valid),
    .pick_class        (pick_class),
    .ins_valid         (ins_valid),
    .ins_age           (ins_age),
    .ins_uop           (ins_uop),
    .crd_return        (crd_return),
    .stat_return_error (stat_return_error),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  cluster_model model;
  string        test_name;
  int unsigned  seed;
  int           cycle;
  judge_t       judge;
  bit           failed;
  bit           started = 1'b0;

  // planned inputs of the next cycle
  bit           plan_reset;
  logic [3:0]   plan_valid;
  logic [43:0]  plan_age;
  logic [255:0] plan_uop;
  logic [11:0]  plan_noise_return;
  bit           plan_noise;
  int           request_count;
  int           request_start;
  int           request_classes [4];
  int           request_weights [4];
  bit           request_drawn;
  bit           request_permute;

  // micro-ops sent since the last reset, by serial
  int           serial_next;
  int           serial_first;
  logic [63:0]  sent_uop [int];
  int           sent_age [int];
  int           sent_order [int];
  int           sent_producer [int];
  bit           sent_issued [int];
  int           pending [CLASSES][$];
  int           class_order [CLASSES];
  int           last_serial [CLASSES];
  int           occupancy;
  int           age_next;
  depend_t      depend_mode;

  // scheduler queues
  int           sched_serial [CLASSES][$];
  int           sched_ready [CLASSES][$];
  bit           sched_issue [CLASSES];
  int           sched_delay_min [CLASSES];
  int           sched_delay_max [CLASSES];
  int           sched_limit [CLASSES];
  int           sched_owed [CLASSES];
  int           sched_overfill [CLASSES];
  int           sched_held_max [CLASSES];
  int           inject_field [CLASSES];

  // figures and statistics
  longint       uops_sent;
  longint       uops_inserted;
  int           last_insert_cycle;
  int           last_release_cycle;
  int           guard_seen_max [CLASSES];
  bit           guard_limit_reached [CLASSES];
  logic [3:0]   seen_return_error;
  int           error_pulses;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(string what);
    failed = 1'b1;
    $display("BENCH FAIL test %s, cycle %0d: %s", test_name, cycle, what);
    $finish;
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic int pending_total();
    int count;
    count = 0;
    for (int q = 0; q < CLASSES; q++) begin
      count += pending[q].size();
    end
    return count;
  endfunction

  function automatic int scheduler_total();
    int count;
    count = 0;
    for (int q = 0; q < CLASSES; q++) begin
      count += sched_serial[q].size() + (sched_owed[q] > 0 ? sched_owed[q] : 0);
    end
    return count;
  endfunction

  function automatic bit all_issuing();
    return sched_issue[0] && sched_issue[1] && sched_issue[2] && sched_issue[3];
  endfunction

  function automatic bit room(int lanes);
    return occupancy + lanes <= QUEUE_DEPTH;
  endfunction

  function automatic void set_scheduler(int q, bit issue, int delay_min = 0, int delay_max = 0,
                                        int limit = RETURN_MAX);
    if (issue && !sched_issue[q]) begin
      last_release_cycle = cycle;
    end
    sched_issue[q] = issue;
    sched_delay_min[q] = delay_min;
    sched_delay_max[q] = delay_max;
    sched_limit[q] = limit;
  endfunction

  function automatic void set_schedulers(bit issue, int delay_min = 0, int delay_max = 0,
                                         int limit = RETURN_MAX);
    for (int q = 0; q < CLASSES; q++) begin
      set_scheduler(q, issue, delay_min, delay_max, limit);
    end
  endfunction

  // Everything sent, queued and held is lost at a reset, and the scheduler
  // queues are reset with the partition.
  function automatic void forget_traffic();
    sent_uop.delete();
    sent_age.delete();
    sent_order.delete();
    sent_producer.delete();
    sent_issued.delete();
    for (int q = 0; q < CLASSES; q++) begin
      pending[q].delete();
      sched_serial[q].delete();
      sched_ready[q].delete();
      sched_owed[q] = 0;
      class_order[q] = 0;
      last_serial[q] = -1;
      inject_field[q] = -1;
    end
    serial_first = serial_next;
    occupancy = 0;
    age_next = 0;
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Tags of one cycle lie within eight of each other, with gaps where other
  // clusters take micro-ops. Micro-op j of the cycle takes lane start + j, or
  // a shuffled lane when permute is set.
  function automatic void plan_lanes(int count, int start, int classes [4], bit permute = 1'b0);
    int          lane [4];
    int          offset;
    int          serial;
    int          q;
    int          swap;
    int          other;
    int          budget;
    int          gap;
    logic [63:0] uop;
    for (int j = 0; j < count; j++) begin
      lane[j] = (start + j) % BANKS;
    end
    if (permute) begin
      for (int j = count - 1; j > 0; j--) begin
        other = $urandom_range(j);
        swap = lane[j];
        lane[j] = lane[other];
        lane[other] = swap;
      end
    end
    offset = 0;
    budget = 8 - count;
    for (int j = 0; j < count; j++) begin
      if (j > 0) begin
        gap = $urandom_range(budget);
        budget -= gap;
        offset += 1 + gap;
      end
      q = classes[j];
      serial = serial_next++;
      uop = {2'(q), 30'($urandom), 32'(serial)};
      plan_valid[lane[j]] = 1'b1;
      plan_age[11*lane[j] +: 11] = 11'((age_next + offset) % AGE_MODULUS);
      plan_uop[64*lane[j] +: 64] = uop;
      sent_uop[serial] = uop;
      sent_age[serial] = (age_next + offset) % AGE_MODULUS;
      sent_order[serial] = class_order[q]++;
      sent_issued[serial] = 1'b0;
      case (depend_mode)
        DEPEND_CLASS:  sent_producer[serial] = last_serial[q];
        DEPEND_RANDOM: sent_producer[serial] = ($urandom_range(3) == 0) ? -1 :
                                               serial - 1 - int'($urandom_range(11));
        default:       sent_producer[serial] = -1;
      endcase
      if (sent_producer[serial] < serial_first) begin
        sent_producer[serial] = -1;
      end
      last_serial[q] = serial;
      pending[q].push_back(serial);
    end
    age_next = (age_next + offset + 1 + $urandom_range(3)) % AGE_MODULUS;
    occupancy += count;
    uops_sent += count;
  endfunction

  function automatic void plan_random(int count, int start, int weights [4], bit permute);
    int classes [4];
    int total;
    int draw;
    total = weights[0] + weights[1] + weights[2] + weights[3];
    for (int j = 0; j < 4; j++) begin
      draw = $urandom_range(total - 1);
      classes[j] = 3;
      for (int q = 0; q < 3; q++) begin
        if (draw < weights[q]) begin
          classes[j] = q;
          break;
        end
        draw -= weights[q];
      end
    end
    plan_lanes(count, start, classes, permute);
  endfunction

  // ==========================================================================
  // Scheduler queues
  // ==========================================================================
  // An entry issues once its producer has issued and its own latency has run
  // out, and only then returns its credit, at most four per queue a cycle.
  function automatic void scheduler_accept(int serial);
    int q;
    q = int'(sent_uop[serial][63:62]);
    sched_serial[q].push_back(serial);
    sched_ready[q].push_back(cycle + int'($urandom_range(sched_delay_max[q], sched_delay_min[q])));
    if (sched_serial[q].size() > sched_held_max[q]) begin
      sched_held_max[q] = sched_serial[q].size();
    end
    if (sched_serial[q].size() + (sched_owed[q] > 0 ? sched_owed[q] : 0) >
        SCHED_CAPACITY + sched_overfill[q]) begin
      fail($sformatf("scheduler queue %0d holds %0d entries of %0d: credits spent below zero",
                     q, sched_serial[q].size(), SCHED_CAPACITY));
    end
  endfunction

  // A return error sets the counter to capacity, so the credits of the
  // entries held until then are given back without a return.
  function automatic void forgive(int q);
    foreach (sched_serial[q][i]) begin
      sent_issued[sched_serial[q][i]] = 1'b1;
    end
    sched_serial[q].delete();
    sched_ready[q].delete();
    sched_owed[q] = 0;
  endfunction

  // Frees count held entries of queue q and returns them in the next cycle
  function automatic void release_entries(int q, int count);
    for (int i = 0; i < count; i++) begin
      sent_issued[sched_serial[q][0]] = 1'b1;
      void'(sched_serial[q].pop_front());
      void'(sched_ready[q].pop_front());
    end
    inject_field[q] = count;
  endfunction

  function automatic logic [11:0] scheduler_returns();
    logic [11:0] fields;
    int          issued;
    int          serial;
    int          producer;
    int          field;
    int          i;
    fields = 12'b0;
    for (int q = 0; q < CLASSES; q++) begin
      issued = 0;
      i = 0;
      while (sched_issue[q] && i < sched_serial[q].size() && issued < RETURN_MAX) begin
        serial = sched_serial[q][i];
        producer = sent_producer[serial];
        if (sched_ready[q][i] <= cycle && (producer < 0 || sent_issued[producer])) begin
          sent_issued[serial] = 1'b1;
          sched_serial[q].delete(i);
          sched_ready[q].delete(i);
          issued++;
        end else begin
          i++;
        end
      end
      sched_owed[q] += issued;
      field = sched_owed[q] < 0 ? 0 : (sched_owed[q] < sched_limit[q] ? sched_owed[q] : sched_limit[q]);
      sched_owed[q] -= field;
      if (inject_field[q] >= 0) begin
        field = inject_field[q];
        inject_field[q] = -1;
      end
      fields[3*q +: 3] = 3'(field);
    end
    return fields;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  function automatic void compare_model();
    logic [3:0] expected;
    entry_t     entry;
    expected = model.out_pick_valid();
    if (pick_valid !== expected) begin
      fail($sformatf("pick_valid %b, the rules give %b", pick_valid, expected));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (expected[b] && int'(pick_class[2*b +: 2]) != model.pick_class(b)) begin
        fail($sformatf("pick_class of bank %0d is %0d, the rules give %0d",
                       b, pick_class[2*b +: 2], model.pick_class(b)));
      end
    end
    expected = model.out_ins_valid();
    if (ins_valid !== expected) begin
      fail($sformatf("ins_valid %b, the rules give %b", ins_valid, expected));
    end
    foreach (model.insert_list[i]) begin
      entry = model.insert_list[i];
      if (ins_uop[64*i +: 64] !== entry.uop || int'(ins_age[11*i +: 11]) != entry.age) begin
        fail($sformatf("insert lane %0d carries age %0d uop %h, the rules give age %0d uop %h",
                       i, ins_age[11*i +: 11], ins_uop[64*i +: 64], entry.age, entry.uop));
      end
    end
    expected = model.out_return_error();
    if (stat_return_error !== expected) begin
      fail($sformatf("stat_return_error %b, the rules give %b", stat_return_error, expected));
    end
  endfunction

  // Checks of the interface that stand without the model
  function automatic void check_inserts();
    int          serial [4];
    int          lanes;
    int          q;
    int          distance;
    bit          found;
    logic [63:0] uop;
    lanes = $countones(ins_valid);
    if (ins_valid != 4'((1 << lanes) - 1)) begin
      fail($sformatf("insert lanes %b are not packed from lane 0", ins_valid));
    end
    for (int i = 0; i < lanes; i++) begin
      uop = ins_uop[64*i +: 64];
      serial[i] = int'(uop[31:0]);
      if (!sent_uop.exists(serial[i]) || sent_uop[serial[i]] !== uop) begin
        fail($sformatf("insert lane %0d carries uop %h, which was never sent", i, uop));
        return;
      end
      if (int'(ins_age[11*i +: 11]) != sent_age[serial[i]]) begin
        fail($sformatf("insert lane %0d carries age %0d for a micro-op sent with age %0d",
                       i, ins_age[11*i +: 11], sent_age[serial[i]]));
      end
      if (i > 0 && age_distance(int'(ins_age[11*i +: 11]), int'(ins_age[11*(i-1) +: 11])) <= 0) begin
        fail($sformatf("insert lanes %0d and %0d are not in age order", i - 1, i));
      end
      q = int'(uop[63:62]);
      found = 1'b0;
      foreach (pending[q][k]) begin
        if (pending[q][k] == serial[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("micro-op %0d inserted twice", serial[i]));
        return;
      end
      distance = sent_order[serial[i]] - sent_order[pending[q][0]];
      if (distance > GUARD_DISTANCE) begin
        fail($sformatf("class %0d micro-op inserted %0d places behind the oldest queued one",
                       q, distance));
      end
      if (distance > guard_seen_max[q]) begin
        guard_seen_max[q] = distance;
      end
    end
    for (int i = 0; i < lanes; i++) begin
      q = int'(sent_uop[serial[i]][63:62]);
      foreach (pending[q][k]) begin
        if (pending[q][k] == serial[i]) begin
          pending[q].delete(k);
          break;
        end
      end
      scheduler_accept(serial[i]);
      uops_inserted++;
      last_insert_cycle = cycle;
    end
  endfunction

  function automatic void observe();
    seen_return_error = stat_return_error;
    case (judge)
      JUDGE_MODEL: begin
        compare_model();
        check_inserts();
        occupancy -= $countones(pick_valid);
        error_pulses += $countones(stat_return_error);
        for (int q = 0; q < CLASSES; q++) begin
          if (stat_return_error[q]) begin
            forgive(q);
          end
        end
      end
      JUDGE_QUIET: begin
        if (pick_valid != 4'b0 || ins_valid != 4'b0 || stat_return_error != 4'b0) begin
          fail($sformatf("outputs active in reset: pick_valid %b ins_valid %b stat_return_error %b",
                         pick_valid, ins_valid, stat_return_error));
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // One clk cycle
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge, so the rising
  // edge samples settled values on RTL and on zero-delay netlists alike.
  event cycle_done;

  function automatic void cycle_work();
    logic [11:0] fields;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    end
    observe();
    if (request_count > 0) begin
      if (request_drawn) begin
        plan_random(request_count, request_start, request_weights, request_permute);
      end else begin
        plan_lanes(request_count, request_start, request_classes, request_permute);
      end
      request_count = 0;
    end
    fields = 12'b0;
    if (judge == JUDGE_MODEL && !plan_reset) begin
      fields = scheduler_returns();
    end
    if (plan_noise) begin
      fields = plan_noise_return;
    end
    rst_n = !plan_reset;
    xbar_valid = plan_valid;
    xbar_age = plan_age;
    xbar_uop = plan_uop;
    crd_return = fields;
    if (plan_reset || judge != JUDGE_MODEL) begin
      model.reset();
    end else begin
      model.step(plan_valid, plan_age, plan_uop, fields);
      if (model.fault != "") begin
        fail({"stimulus broke a rule of the top: ", model.fault});
      end
    end
    if (judge == JUDGE_MODEL && pending_total() > 0 && all_issuing() &&
        cycle - last_insert_cycle > HANG_CYCLES && cycle - last_release_cycle > HANG_CYCLES) begin
      fail($sformatf("no insert for %0d cycles with %0d micro-ops queued", HANG_CYCLES,
                     pending_total()));
    end
    plan_valid = 4'b0;
    plan_age = 44'b0;
    plan_uop = 256'b0;
    plan_noise = 1'b0;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic step_cycle();
    @(cycle_done);
  endtask

  function automatic void request(int count, int start, int classes [4], bit permute = 1'b0);
    request_count = count;
    request_start = start;
    request_classes = classes;
    request_drawn = 1'b0;
    request_permute = permute;
  endfunction

  function automatic void request_random(int count, int start, int weights [4], bit permute);
    request_count = count;
    request_start = start;
    request_weights = weights;
    request_drawn = 1'b1;
    request_permute = permute;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      step_cycle();
    end
  endtask

  // Lanes of a group wait for room as the top's room flag does
  task automatic send(int count, int start, int classes [4], bit permute = 1'b0);
    while (!room(count)) begin
      step_cycle();
    end
    request(count, start, classes, permute);
    step_cycle();
  endtask

  task automatic send_class(int count, int start, int q);
    int classes [4];
    classes = '{q, q, q, q};
    send(count, start, classes);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The partition enters and leaves reset one edge after its pin, so its
  // outputs are judged low from the second edge of the reset, and lanes and
  // returns at the first edge after the release must still be ignored.
  task automatic apply_reset(int length, bit noise, bit judge_first = 1'b1);
    for (int i = 0; i <= length; i++) begin
      judge = (i == 0 && judge_first) ? JUDGE_MODEL : (i < 2 ? JUDGE_NONE : JUDGE_QUIET);
      plan_reset = i < length;
      if (noise) begin
        plan_valid = 4'($urandom);
        plan_age = {12'($urandom), 32'($urandom)};
        plan_uop = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (noise || i == length) begin
        plan_noise_return = 12'($urandom) | 12'h001;
        plan_noise = 1'b1;
      end
      step_cycle();
      if (i == 0) begin
        forget_traffic();
      end
    end
    judge = JUDGE_MODEL;
    last_insert_cycle = cycle;
  endtask

  // ==========================================================================
  // End of a test
  // ==========================================================================
  task automatic drain();
    int start;
    start = cycle;
    set_schedulers(1'b1);
    while (pending_total() > 0 || scheduler_total() > 0) begin
      if (cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%0d micro-ops still queued and %0d held %0d cycles after the drain began",
                       pending_total(), scheduler_total(), DRAIN_CYCLES));
      end
      step_cycle();
    end
    idle(6);
  endtask

  // A return of one credit to every queue is an error exactly when every
  // counter stands at capacity.
  task automatic probe_full_credits();
    for (int q = 0; q < CLASSES; q++) begin
      inject_field[q] = 1;
    end
    idle(3);
    if (seen_return_error != 4'b1111) begin
      fail($sformatf("credit counters not at capacity after the drain, return errors %b",
                     seen_return_error));
    end
    idle(2);
  endtask

  task automatic finish_test();
    drain();
    probe_full_credits();
    if (judge != JUDGE_MODEL) begin
      fail("test ended outside the model's judgement");
    end
    $display("micro-ops sent %0d, inserted %0d, cycles %0d, queue peak %0d, return errors %0d",
             uops_sent, uops_inserted, cycle, model.queue_max, error_pulses);
    for (int q = 0; q < CLASSES; q++) begin
      $display("class %0d: guard held %0d entries, widest pick %0d places behind the oldest (registered %0d), scheduler peak %0d",
               q, model.guard_holds_class[q], guard_seen_max[q], model.guard_distance_max[q],
               sched_held_max[q]);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // ---------------------------------------------------------------- workload
  // Four lanes in every cycle with room, random classes, prompt schedulers
  task automatic test_workload();
    int     weights [4];
    int     start_cycle;
    longint start_inserts;
    real    rate;
    weights = '{1, 1, 1, 1};
    depend_mode = DEPEND_RANDOM;
    set_schedulers(1'b1, 0, 2);
    idle(4);
    start_cycle = cycle;
    start_inserts = uops_inserted;
    repeat (WORKLOAD_CYCLES) begin
      if (room(4)) begin
        request_random(4, int'($urandom_range(3)), weights, 1'b0);
      end
      step_cycle();
    end
    rate = real'(uops_inserted - start_inserts) / real'(cycle - start_cycle);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE inserts_per_cycle %0.3f", rate);
    if (rate < 3.9) begin
      fail($sformatf("sustained insert rate %0.3f, four lanes offered in every cycle", rate));
    end
  endtask

  // ------------------------------------------------------------------- guard
  // Bank 0 holds blockers entries of class blocker older than X, the oldest
  // entry of class q, while the other banks receive class q entries behind
  // X that depend on it. The scheduler frees none of them before X issues.
  task automatic guard_round(int q, int blocker, int pattern, int blockers = 11, int lead = 0);
    int classes [4];
    int holds;
    int start;
    int sent;
    holds = model.guard_holds_class[q];
    guard_seen_max[q] = 0;
    depend_mode = DEPEND_CLASS;
    set_schedulers(1'b1);

    // class blocker without credits
    set_scheduler(blocker, 1'b0);
    repeat (8) begin
      send_class(4, 0, blocker);
    end
    start = cycle;
    while (pending[blocker].size() > 0) begin
      step_cycle();
      if (cycle - start > 100) begin
        fail("blocking class never spent its credits");
      end
    end
    repeat (blockers) begin
      send_class(1, 0, blocker);
    end
    idle(2);

    // X on lane 0, then the class q stream; the blocker's credits come back
    set_scheduler(blocker, 1'b1);
    send_class(4, 0, q);
    sent = 3;
    start = 1;
    if (lead > 0) begin
      send_class(lead, 1, q);
      sent += lead;
    end
    while (sent < 3 * 14) begin
      case (pattern)
        0: begin
          send_class(3, 1, q);
          sent += 3;
        end
        1: begin
          send_class(4, start, q);
          start = (start + 1) % BANKS;
          sent += 4;
        end
        2: begin
          send_class(4, 0, q);
          sent += 4;
        end
        default: begin
          if (sent % 2 == 1) begin
            send_class(3, 1, q);
            sent += 3;
          end else begin
            send_class(1, 1 + sent % 3, q);
            sent += 1;
          end
        end
      endcase
    end
    drain();
    note($sformatf("guard round, class %0d behind %0d class %0d entries: %0d entries held by the guard, widest pick %0d",
                   q, blockers, blocker, model.guard_holds_class[q] - holds, guard_seen_max[q]));
    if (model.guard_holds_class[q] == holds || guard_seen_max[q] < GUARD_DISTANCE - 1) begin
      fail($sformatf("the guard of class %0d did not bind at %0d places", q, GUARD_DISTANCE));
    end
    if (guard_seen_max[q] == GUARD_DISTANCE) begin
      guard_limit_reached[q] = 1'b1;
    end
  endtask

  task automatic test_guard();
    int weights [4];

    // sequence numbers of class 0 near their wrap
    weights = '{1, 0, 0, 0};
    depend_mode = DEPEND_NONE;
    set_schedulers(1'b1);
    repeat (58) begin
      send_class(4, 0, 0);
    end
    drain();

    guard_round(0, 1, 0);
    guard_round(2, 1, 1);
    guard_round(1, 3, 1);
    guard_round(3, 0, 3, 18);
    guard_round(3, 2, 1);
    guard_round(1, 0, 0);

    // lane 0 older than the lane that lands 29 places behind X
    for (int lead = 0; lead < 3; lead++) begin
      guard_round(1, (2 + lead) % CLASSES, 2, 11, lead == 0 ? 0 : lead + 1);
      guard_round(3, lead, 2, 11, lead == 0 ? 0 : lead + 1);
    end
    // the entry that lands 29 places behind X at each queue depth
    for (int blockers = 11; blockers <= 30; blockers++) begin
      guard_round(blockers % CLASSES, (blockers + 1) % CLASSES, 0, blockers);
    end
    for (int q = 0; q < CLASSES; q++) begin
      if (!guard_limit_reached[q]) begin
        fail($sformatf("no class %0d entry picked exactly %0d places behind the oldest", q,
                       GUARD_DISTANCE));
      end
    end
  endtask

  // ----------------------------------------------------------------- credits
  // Waits until the class has no queued entry
  task automatic settle(int q);
    int start;
    start = cycle;
    while (pending[q].size() > 0) begin
      step_cycle();
      if (cycle - start > 200) begin
        fail($sformatf("class %0d entries never inserted", q));
      end
    end
    idle(4);
  endtask

  task automatic expect_error(int q, bit expected, string what);
    int pulses;
    pulses = error_pulses;
    idle(3);
    if ((error_pulses != pulses) != expected) begin
      fail($sformatf("class %0d, %s: return error %s", q, what, expected ? "missing" : "raised"));
    end
  endtask

  task automatic test_credits();
    int first_pick;
    int inject_cycle;
    int start;
    depend_mode = DEPEND_NONE;
    set_schedulers(1'b1);
    idle(4);

    for (int q = 0; q < CLASSES; q++) begin
      // field above four, at capacity and below it
      inject_field[q] = 5;
      idle(1);
      expect_error(q, 1'b1, "field of 5 at capacity");
      set_scheduler(q, 1'b0);
      send_class(4, 0, q);
      send_class(4, 2, q);
      settle(q);
      inject_field[q] = 6 + q % 2;
      idle(1);
      expect_error(q, 1'b1, "field above four below capacity");

      // return to exactly capacity, then one more
      send_class(4, 1, q);
      settle(q);
      set_scheduler(q, 1'b1);
      idle(1);
      expect_error(q, 1'b0, "return to exactly capacity");
      inject_field[q] = 1;
      idle(1);
      expect_error(q, 1'b1, "one over capacity");

      // four credits and an entry in every bank: four picks in one cycle
      set_scheduler(q, 1'b0);
      repeat (7) begin
        send_class(4, q, q);
      end
      settle(q);
      send_class(4, 3, q);
      settle(q);
      send_class(4, 0, q);
      idle(6);
      if (pending[q].size() != 4) begin
        fail($sformatf("class %0d inserted with fewer than four credits", q));
      end

      // three credits pick nothing, and a return is spent from the second
      // edge after the one that samples it
      release_entries(q, 3);
      idle(8);
      if (pending[q].size() != 4) begin
        fail($sformatf("class %0d inserted with three credits", q));
      end
      release_entries(q, 1);
      inject_cycle = cycle + 1;
      first_pick = 0;
      start = cycle;
      while (pending[q].size() > 0 && cycle - start < 20) begin
        step_cycle();
        if (first_pick == 0 && pick_valid != 4'b0) begin
          first_pick = cycle;
        end
      end
      if (first_pick != inject_cycle + 3) begin
        fail($sformatf("class %0d return of cycle %0d picked in the report of cycle %0d",
                       q, inject_cycle, first_pick));
      end

      // return error at the edge that spends four
      release_entries(q, 4);
      idle(4);
      send_class(4, 1, q);
      inject_field[q] = 7;
      idle(1);
      expect_error(q, 1'b1, "error at the edge that spends four");

      // count and return above capacity at an edge that spends two
      release_entries(q, 2);
      idle(4);
      send_class(2, 2, q);
      inject_field[q] = 4;
      idle(1);
      expect_error(q, 1'b1, "count and return above capacity while spending");
      drain();
      probe_full_credits();
    end

    // An extra credit that keeps the counter within capacity is no error, so
    // the partition inserts one more entry than the scheduler has room for.
    sched_overfill[2] = 1;
    set_scheduler(2, 1'b0);
    repeat (3) begin
      send_class(4, 0, 2);
    end
    settle(2);
    inject_field[2] = 1;
    inject_cycle = cycle + 1;
    idle(1);
    expect_error(2, 1'b0, "extra credit within capacity");
    send_class(1, 0, 2);
    settle(2);
    repeat (5) begin
      send_class(4, 0, 2);
    end
    settle(2);
    note($sformatf("extra credit returned in cycle %0d: scheduler queue 2 holds %0d entries of %0d",
                   inject_cycle, sched_serial[2].size(), SCHED_CAPACITY));
    if (sched_serial[2].size() != SCHED_CAPACITY + 1) begin
      fail("extra credit case not reached");
    end
    start = error_pulses;
    set_scheduler(2, 1'b1);
    while (error_pulses == start && cycle - inject_cycle < 200) begin
      step_cycle();
    end
    note($sformatf("extra credit flagged as a return error in cycle %0d, as the scheduler drains",
                   cycle));
    if (error_pulses == start) begin
      fail("extra credit never flagged");
    end
  endtask

  // -------------------------------------------------------------------- full
  task automatic test_full();
    int weights [4];
    depend_mode = DEPEND_NONE;

    // one bank holds the whole queue
    set_schedulers(1'b1);
    set_scheduler(0, 1'b0);
    repeat (8) begin
      send_class(4, 0, 0);
    end
    settle(0);
    repeat (QUEUE_DEPTH) begin
      send_class(1, 0, 0);
    end
    idle(4);
    if (model.queue.size() != QUEUE_DEPTH) begin
      fail("queue not full");
    end
    set_scheduler(0, 1'b1, 0, 0, 1);
    drain();

    // each bank in turn runs at the queue's depth, so that its free list
    // hands out slots above the depth
    for (int b = 0; b < BANKS; b++) begin
      set_scheduler(0, 1'b0);
      repeat (8) begin
        send_class(4, 0, 0);
      end
      settle(0);
      repeat (QUEUE_DEPTH) begin
        send_class(1, b, 0);
      end
      idle(4);
      set_scheduler(0, 1'b1, 0, 0, 1);
      repeat (3 * QUEUE_DEPTH) begin
        send_class(1, b, 0);
      end
      drain();
    end

    // every class out of credits, the queue full of all classes
    for (int q = 0; q < CLASSES; q++) begin
      set_scheduler(q, 1'b0);
      repeat (8) begin
        send_class(4, q, q);
      end
      settle(q);
    end
    weights = '{1, 1, 1, 1};
    repeat (8) begin
      while (!room(4)) begin
        step_cycle();
      end
      request_random(4, int'($urandom_range(3)), weights, 1'b1);
      step_cycle();
    end
    idle(4);
    note($sformatf("queue holds %0d entries before the credits return", model.queue.size()));
    for (int q = 0; q < CLASSES; q++) begin
      set_scheduler(q, 1'b1, 0, 6, 1);
    end

    // sends as the queue drains, so it runs at its depth
    depend_mode = DEPEND_RANDOM;
    repeat (600) begin
      if (room(4)) begin
        request_random(4, int'($urandom_range(3)), weights, 1'b1);
      end else if (room(1) && $urandom_range(1) == 0) begin
        request_random(1, int'($urandom_range(3)), weights, 1'b0);
      end
      step_cycle();
    end
  endtask

  // --------------------------------------------------------------- positions
  // Class q spends its credits on entries that its scheduler holds
  task automatic exhaust(int q);
    set_scheduler(q, 1'b0);
    repeat (8) begin
      send_class(4, 0, q);
    end
    settle(q);
  endtask

  // Lanes sent without the top's room rule, which counts picks a cycle late.
  // The queue itself never holds more than its depth here.
  task automatic send_now(int count, int start, int classes [4]);
    request(count, start, classes);
    step_cycle();
  endtask

  task automatic test_positions();
    int classes [4];
    int others [4];
    int stuck;
    int position;
    int q;
    depend_mode = DEPEND_NONE;

    // Every tail position, with zero to four picks at the tail and one to
    // four lanes enqueued at the same edge
    for (int picks = 0; picks <= 4; picks++) begin
      for (int lanes = 1; lanes <= 4; lanes++) begin
        for (int offset = 0; offset < lanes; offset++) begin
          drain();
          for (int c = 1; c < CLASSES; c++) begin
            exhaust(c);
          end
          for (int j = 0; j < 4; j++) begin
            classes[j] = 0;
            others[j] = $urandom_range(3, 1);
          end
          if (offset > 0) begin
            send_now(offset, $urandom_range(3), others);
          end
          stuck = offset;
          while (stuck + lanes <= QUEUE_DEPTH && stuck + picks <= QUEUE_DEPTH) begin
            for (int j = 0; j < 4; j++) begin
              others[j] = $urandom_range(3, 1);
            end
            if (picks > 0) begin
              send_now(picks, $urandom_range(3), classes);
            end else begin
              step_cycle();
            end
            send_now(lanes, $urandom_range(3), others);
            stuck += lanes;
          end
          idle(4);
          if (model.queue.size() != stuck) begin
            fail($sformatf("tail sweep left %0d entries queued, %0d expected", model.queue.size(),
                           stuck));
          end
        end
      end
    end

    // The oldest entry of a class at every queue position, found while the
    // class waits for credits
    for (int round = 0; round < 24 + 8 * CLASSES; round++) begin
      position = round < 24 ? round : 24 + (round - 24) / CLASSES;
      q = round % CLASSES;
      drain();
      for (int c = 0; c < CLASSES; c++) begin
        exhaust(c);
      end
      for (int filled = 0; filled < position; filled += 4) begin
        for (int j = 0; j < 4; j++) begin
          others[j] = (q + 1 + int'($urandom_range(2))) % CLASSES;
        end
        send(position - filled < 4 ? position - filled : 4, 0, others);
      end
      for (int filled = position; filled < QUEUE_DEPTH; filled += 4) begin
        send_class(QUEUE_DEPTH - filled < 4 ? QUEUE_DEPTH - filled : 4, 0, q);
      end
      idle(3);
      set_scheduler(q, 1'b1);
      for (int wait_cycles = 0; wait_cycles < 40 && model.class_in_queue(q) != 0; wait_cycles++) begin
        step_cycle();
      end
      if (model.class_in_queue(q) != 0) begin
        fail($sformatf("class %0d entries behind position %0d not drained", q, position));
      end
    end
  endtask

  // ----------------------------------------------------------------- traffic
  task automatic traffic_phase(int cycles);
    int weights [4];
    int lanes_max;
    int idle_weight;
    int permute_weight;
    int count;
    for (int q = 0; q < CLASSES; q++) begin
      weights[q] = $urandom_range(8);
      if ($urandom_range(5) == 0) begin
        set_scheduler(q, 1'b0);
      end else begin
        set_scheduler(q, 1'b1, $urandom_range(4), $urandom_range(40, 4), $urandom_range(4, 1));
      end
    end
    if (weights[0] + weights[1] + weights[2] + weights[3] == 0) begin
      weights[$urandom_range(3)] = 1;
    end
    depend_mode = depend_t'($urandom_range(2));
    lanes_max = $urandom_range(4, 1);
    idle_weight = $urandom_range(6);
    permute_weight = $urandom_range(2);
    repeat (cycles) begin
      count = $urandom_range(lanes_max);
      if ($urandom_range(9) < idle_weight) begin
        count = 0;
      end
      if (count > 0 && room(count)) begin
        request_random(count, int'($urandom_range(3)), weights, $urandom_range(2) < permute_weight);
      end
      step_cycle();
    end
    set_schedulers(1'b1, 0, 8);
  endtask

  task automatic test_traffic();
    repeat (14) begin
      traffic_phase($urandom_range(400, 100));
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(60));
      end
    end
  endtask

  // ------------------------------------------------------------------ resets
  task automatic test_resets();
    int weights [4];
    weights = '{1, 1, 1, 1};
    for (int round = 0; round < 15; round++) begin
      traffic_phase($urandom_range(120, 20));
      case (round % 5)
        // mid-traffic, inserts and picks in flight
        0: apply_reset($urandom_range(16, 8), 1'b1);
        // with a return error on its way
        1: begin
          inject_field[round % 4] = 5;
          idle(1);
          apply_reset(8, 1'b1);
        end
        // right after a send
        2: begin
          if (room(4)) begin
            request_random(4, 0, weights, 1'b0);
          end
          step_cycle();
          apply_reset($urandom_range(24, 8), 1'b0);
        end
        // with every class out of credits and the queue at its depth
        3: begin
          drain();
          for (int q = 0; q < CLASSES; q++) begin
            exhaust(q);
          end
          repeat (QUEUE_DEPTH / 4) begin
            while (!room(4)) begin
              step_cycle();
            end
            request_random(4, 2, weights, 1'b0);
            step_cycle();
          end
          idle(3);
          if (model.queue.size() != QUEUE_DEPTH) begin
            fail("queue not at its depth before the reset");
          end
          apply_reset(9, 1'b1);
        end
        default: apply_reset(8, 1'b1);
      endcase
      set_schedulers(1'b1);

      // lanes in the first cycle after the reset, then a return at capacity
      if (round % 2 == 0) begin
        request_random(4, round % 4, weights, 1'b0);
        step_cycle();
      end else begin
        inject_field[round % 4] = 1 + round % 4;
        idle(1);
        expect_error(round % 4, 1'b1, "return at capacity after a reset");
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    model = new();
    test_name = "traffic";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    cycle = 0;
    judge = JUDGE_NONE;
    failed = 1'b0;
    serial_next = 0;
    uops_sent = 0;
    uops_inserted = 0;
    error_pulses = 0;
    last_insert_cycle = 0;
    last_release_cycle = 0;
    depend_mode = DEPEND_NONE;
    plan_reset = 1'b1;
    plan_valid = 4'b0;
    plan_age = 44'b0;
    plan_uop = 256'b0;
    plan_noise = 1'b0;
    plan_noise_return = 12'b0;
    request_count = 0;
    for (int q = 0; q < CLASSES; q++) begin
      guard_seen_max[q] = 0;
      guard_limit_reached[q] = 1'b0;
      sched_held_max[q] = 0;
      sched_overfill[q] = 0;
    end
    forget_traffic();
    set_schedulers(1'b1);
    rst_n = 1'b0;
    xbar_valid = 4'b0;
    xbar_age = 44'b0;
    xbar_uop = 256'b0;
    crd_return = 12'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'b0;

    started = 1'b1;
    apply_reset(10, 1'b0, 1'b0);
    idle(3);

    case (test_name)
      "workload": test_workload();
      "guard":    test_guard();
      "credits":  test_credits();
      "full":     test_full();
      "positions": test_positions();
      "resets":   test_resets();
      "startup":  test_traffic();
      "traffic":  test_traffic();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
