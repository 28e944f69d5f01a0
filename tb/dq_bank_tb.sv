// ============================================================================
// dq_bank_tb.sv : self-checking top-level testbench of the queue bank
// ============================================================================
module dq_bank_tb;

  import dq_bank_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int     HANG_CYCLES     = 400;
  localparam real    RESET_MIN_NS    = 40.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real             clk_period;
  real             pclk_period;
  logic            clk;
  logic            pclk;
  logic            rst_n;
  logic            presetn;

  logic            ren_valid;
  logic [3:0]      ren_count;
  logic [511:0]    ren_uop;
  logic            ren_ready;
  logic [3:0][3:0] ins_valid;
  logic [3:0][43:0] ins_age;
  logic [3:0][255:0] ins_uop;
  logic [3:0][11:0] crd_return;
  logic            apb_psel;
  logic            apb_penable;
  logic            apb_pwrite;
  logic [11:0]     apb_paddr;
  logic [31:0]     apb_pwdata;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;
  logic            scan_en;
  logic            scan_mode;
  logic [20:0]     scan_out;
  logic [3:0]      steer_possible;
  logic [3:0][31:0] oldest_pending;
  logic [15:0]     error_possible;
  logic [15:0]     error_expected;

  string           test_name;
  int unsigned     seed;
  bit              hang_check;
  bit              background_reads;

  initial begin
    clk_period = 1.25;
    pclk_period = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  longint          pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================
  dq_bank dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .ren_valid     (ren_valid),
    .ren_count     (ren_count),
    .ren_uop       (ren_uop),
    .ren_ready     (ren_ready),
    .ins_c0_valid  (ins_valid[0]),
    .ins_c0_age    (ins_age[0]),
    .ins_c0_uop    (ins_uop[0]),
    .crd_c0_return (crd_return[0]),
    .ins_c1_valid  (ins_valid[1]),
    .ins_c1_age    (ins_age[1]),
    .ins_c1_uop    (ins_uop[1]),
    .crd_c1_return (crd_return[1]),
    .ins_c2_valid  (ins_valid[2]),
    .ins_c2_age    (ins_age[2]),
    .ins_c2_uop    (ins_uop[2]),
    .crd_c2_return (crd_return[2]),
    .ins_c3_valid  (ins_valid[3]),
    .ins_c3_age    (ins_age[3]),
    .ins_c3_uop    (ins_uop[3]),
    .crd_c3_return (crd_return[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (21'b0),
    .scan_out      (scan_out)
  );

  dq_rename_driver u_rename (
    .clk       (clk),
    .rst_n     (rst_n),
    .ren_ready (ren_ready),
    .ren_valid (ren_valid),
    .ren_count (ren_count),
    .ren_uop   (ren_uop)
  );

  dq_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_valid      (ren_valid),
    .ren_ready      (ren_ready),
    .ren_count      (ren_count),
    .ren_uop        (ren_uop),
    .ins_valid      (ins_valid),
    .ins_age        (ins_age),
    .ins_uop        (ins_uop),
    .steer_possible (steer_possible),
    .oldest_pending (oldest_pending)
  );

  dq_scheduler_model #(.CLUSTER(0)) u_scheduler0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_ready      (ren_ready),
    .ins_valid      (ins_valid[0]),
    .ins_age        (ins_age[0]),
    .ins_uop        (ins_uop[0]),
    .oldest_pending (oldest_pending),
    .crd_return     (crd_return[0])
  );

  dq_scheduler_model #(.CLUSTER(1)) u_scheduler1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_ready      (ren_ready),
    .ins_valid      (ins_valid[1]),
    .ins_age        (ins_age[1]),
    .ins_uop        (ins_uop[1]),
    .oldest_pending (oldest_pending),
    .crd_return     (crd_return[1])
  );

  dq_scheduler_model #(.CLUSTER(2)) u_scheduler2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_ready      (ren_ready),
    .ins_valid      (ins_valid[2]),
    .ins_age        (ins_age[2]),
    .ins_uop        (ins_uop[2]),
    .oldest_pending (oldest_pending),
    .crd_return     (crd_return[2])
  );

  dq_scheduler_model #(.CLUSTER(3)) u_scheduler3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ren_ready      (ren_ready),
    .ins_valid      (ins_valid[3]),
    .ins_age        (ins_age[3]),
    .ins_uop        (ins_uop[3]),
    .oldest_pending (oldest_pending),
    .crd_return     (crd_return[3])
  );

  dq_apb_driver u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  dq_apb_monitor u_apb_monitor (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n           (rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .accepted_uops   (u_scoreboard.accepted_uops),
    .inserted_uops   (u_scoreboard.inserted_uops),
    .accepted_groups (u_scoreboard.accepted_groups),
    .done_groups     (u_scoreboard.done_groups),
    .error_possible  (error_possible),
    .steer_possible  (steer_possible)
  );

  // ==========================================================================
  // Watchdogs
  // ==========================================================================
  longint          hang_armed_cycle = 0;

  always @(negedge clk) begin
    if (!hang_check) begin
      hang_armed_cycle = cycle;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
      $finish;
    end
    if (hang_check && rst_n && u_scoreboard.pending() > 0 &&
        cycle - hang_armed_cycle > HANG_CYCLES &&
        cycle - u_scoreboard.last_insert_cycle > HANG_CYCLES &&
        cycle - u_scoreboard.last_accept_cycle > HANG_CYCLES) begin
      fail($sformatf("no insert for %0d cycles with %0d micro-ops pending and credits returned",
                     HANG_CYCLES, u_scoreboard.pending()));
      u_scoreboard.last_insert_cycle = cycle;
    end
  end

  always @(negedge rst_n) begin
    error_possible = 16'h0;
    error_expected = 16'h0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void note(string what);
    $display("%0t ns, clk edge %0d: %s", $time, cycle, what);
  endfunction

  task automatic step(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic pstep(int cycles);
    repeat (cycles) begin
      @(negedge pclk);
    end
  endtask

  task automatic random_phase();
    #(real'($urandom_range(999)) * clk_period / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Scheduler controls
  // --------------------------------------------------------------------------
  function automatic void schedule(int k, int q, policy_t policy, int low = 0, int high = 0);
    case (k)
      0: u_scheduler0.set_policy(q, policy, low, high);
      1: u_scheduler1.set_policy(q, policy, low, high);
      2: u_scheduler2.set_policy(q, policy, low, high);
      default: u_scheduler3.set_policy(q, policy, low, high);
    endcase
  endfunction

  function automatic void schedule_class(int q, policy_t policy, int low = 0, int high = 0);
    for (int k = 0; k < 4; k++) begin
      schedule(k, q, policy, low, high);
    end
  endfunction

  function automatic void schedule_all(policy_t policy, int low = 0, int high = 0);
    for (int q = 0; q < 4; q++) begin
      schedule_class(q, policy, low, high);
    end
  endfunction

  function automatic int held(int k, int q);
    case (k)
      0: return u_scheduler0.held[q];
      1: return u_scheduler1.held[q];
      2: return u_scheduler2.held[q];
      default: return u_scheduler3.held[q];
    endcase
  endfunction

  function automatic int held_total();
    int total;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        total += held(k, q);
      end
    end
    return total;
  endfunction

  function automatic int credits(int k, int q);
    case (k)
      0: return u_scheduler0.credit_count[q];
      1: return u_scheduler1.credit_count[q];
      2: return u_scheduler2.credit_count[q];
      default: return u_scheduler3.credit_count[q];
    endcase
  endfunction

  function automatic void inject(int k, int q, int value);
    case (k)
      0: u_scheduler0.inject(q, value);
      1: u_scheduler1.inject(q, value);
      2: u_scheduler2.inject(q, value);
      default: u_scheduler3.inject(q, value);
    endcase
  endfunction

  function automatic void forget(int k, int q, int count);
    case (k)
      0: u_scheduler0.forget(q, count);
      1: u_scheduler1.forget(q, count);
      2: u_scheduler2.forget(q, count);
      default: u_scheduler3.forget(q, count);
    endcase
  endfunction

  function automatic void reset_noise(bit on);
    u_scheduler0.reset_noise = on;
    u_scheduler1.reset_noise = on;
    u_scheduler2.reset_noise = on;
    u_scheduler3.reset_noise = on;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    u_apb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h fails", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    u_apb.write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h fails", data, address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic read_status(output int occupancy [4], output int groups);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    for (int k = 0; k < 4; k++) begin
      occupancy[k] = int'(data[6*k +: 6]);
    end
    groups = int'(data[31:24]);
  endtask

  task automatic background_loop();
    logic [31:0] data;
    logic        error;
    logic [11:0] address;
    forever begin
      if (background_reads && presetn) begin
        case ($urandom_range(7))
          0: address = ADDR_ID;
          1: address = ADDR_CTRL;
          2: address = ADDR_STATUS;
          3: address = ADDR_ERROR;
          4: address = ADDR_UOPS_IN;
          5: address = ADDR_INSERTS_OUT;
          6: address = 12'(($urandom_range(1017, 6)) * 4);
          default: address = ADDR_STATUS | 12'($urandom_range(3));
        endcase
        u_apb.read(address, data, error);
        pstep($urandom_range(6));
      end else begin
        pstep(1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Flow
  // --------------------------------------------------------------------------
  task automatic wait_ready(int limit, string what);
    int count;
    count = 0;
    while (!(ren_ready && rst_n)) begin
      step(1);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: ren_ready still low after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_not_ready(int limit, string what);
    int count;
    count = 0;
    while (ren_ready) begin
      step(1);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: ren_ready still high after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Quiet ports
  task automatic wait_quiet(int quiet, int limit, string what);
    int count;
    step(quiet);
    count = 0;
    while (cycle - u_scoreboard.last_insert_cycle < quiet ||
           cycle - u_scoreboard.last_accept_cycle < quiet) begin
      step(1);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: traffic does not settle", what));
        return;
      end
    end
  endtask

  task automatic stop_rename();
    u_rename.drop();
    u_rename.change_percent = 0;
    u_rename.protocol_error_percent = 0;
    step(2);
  endtask

  task automatic drain(string what, int limit = 6000);
    int count;
    stop_rename();
    schedule_all(PROMPT, 0, 2);
    count = 0;
    while (u_scoreboard.pending() > 0 || held_total() > 0) begin
      step(1);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d micro-ops never inserted", what, u_scoreboard.pending()));
        return;
      end
    end
    step(12);
  endtask

  // Idle register values
  task automatic quiet_check(string what);
    logic [31:0] data;
    expect_read(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    expect_read(ADDR_UOPS_IN, 32'(u_scoreboard.accepted_uops), {what, ", UOPS_IN"});
    expect_read(ADDR_INSERTS_OUT, 32'(u_scoreboard.inserted_uops), {what, ", INSERTS_OUT"});
    reg_read(ADDR_ERROR, data);
    if ((error_expected & ~data[15:0]) != 16'h0) begin
      fail($sformatf("%s: ERROR reads 0x%04h, expected bits 0x%04h", what, data[15:0], error_expected));
    end
  endtask

  task automatic write_ctrl(logic [31:0] value);
    reg_write(ADDR_CTRL, value);
  endtask

  function automatic void push_classes(int count, int c0, int c1 = 0, int c2 = 0, int c3 = 0,
                                       int c4 = 0, int c5 = 0, int c6 = 0, int c7 = 0);
    logic [1:0] classes [8];
    classes = '{2'(c0), 2'(c1), 2'(c2), 2'(c3), 2'(c4), 2'(c5), 2'(c6), 2'(c7)};
    u_rename.push(count, classes);
  endfunction

  function automatic void push_random(int count);
    logic [1:0] classes [8];
    foreach (classes[i]) begin
      classes[i] = 2'($urandom);
    end
    u_rename.push(count, classes);
  endfunction

  // Leaves class q of cluster k, the only cluster enabled, below four
  // credits with none of it queued, so a backlog of q stays where it is put.
  task automatic spend_credits(int k, int q);
    schedule(k, q, HOLD);
    for (int round = 0; round < 12; round++) begin
      wait_quiet(12, 600, "spending credits");
      if (credits(k, q) < 4 && u_scoreboard.pending_by_class[q] == 0) begin
        return;
      end
      if (credits(k, q) >= 4) begin
        for (int i = 0; i < credits(k, q) / 4; i++) begin
          push_classes(4, q, q, q, q);
        end
      end else begin
        inject(k, q, 4);
        forget(k, q, 4);
      end
    end
    fail($sformatf("cluster %0d keeps %0d class %0d credits with %0d queued",
                   k, credits(k, q), q, u_scoreboard.pending_by_class[q]));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Resets never fall on a clock edge, where the port gates would race the
  // checks within one time step.
  task automatic core_reset(real low_ns);
    #0.013;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real low_ns);
    #0.017;
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  // Both resets with a skew
  task automatic both_reset(real core_ns, real apb_ns, real skew_ns, bit core_first);
    fork
      begin
        if (!core_first) begin
          #(skew_ns);
        end
        core_reset(core_ns);
      end
      begin
        if (core_first) begin
          #(skew_ns);
        end
        apb_reset(apb_ns);
      end
    join
  endtask

  task automatic recover(string what);
    wait_ready(400, what);
    step(4);
  endtask

  // ==========================================================================
  // Workload and figures
  // ==========================================================================
  task automatic measure_idle_latency(output longint worst);
    longint latency;
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      step(30);
      u_scoreboard.start_probe();
      push_random(8);
      for (int count = 0; count < 60 && u_scoreboard.probe_left != 0; count++) begin
        step(1);
      end
      if (u_scoreboard.probe_left != 0) begin
        fail("idle group not inserted within 60 cycles");
        continue;
      end
      latency = u_scoreboard.probe_last_insert - 1 - u_scoreboard.probe_accept;
      u_scoreboard.probe_active = 1'b0;
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("idle latency %0d cycles exceeds the bound of %0d", latency, LATENCY_BOUND));
      end else if (latency != IDLE_LATENCY) begin
        fail($sformatf("idle latency %0d cycles, the pipeline gives %0d", latency, IDLE_LATENCY));
      end
      if (latency > worst) begin
        worst = latency;
      end
    end
  endtask

  task automatic measure_uops_in(output real rate);
    longint first;
    int     occupancy [4];
    int     groups;
    rate = 0.0;
    schedule_all(PROMPT, 0, 0);
    write_ctrl(32'h0000_000F);
    hang_check = 1'b0;
    u_rename.set_random(100, 8, 8);
    wait_not_ready(400, "group buffer fill with DISPATCH_EN at 0");
    step(4);
    read_status(occupancy, groups);
    if (groups != GROUPS_HELD_MAX || occupancy[0] + occupancy[1] + occupancy[2] + occupancy[3] != 0) begin
      fail($sformatf("dispatch stopped: STATUS shows %0d groups held and occupancy %0d/%0d/%0d/%0d",
                     groups, occupancy[0], occupancy[1], occupancy[2], occupancy[3]));
    end
    if (ren_ready) begin
      fail("ren_ready high with 131 groups held");
    end
    write_ctrl(CTRL_RESET);
    hang_check = 1'b1;
    step(64);
    first = u_scoreboard.accepted_uops;
    step(1024);
    rate = real'(u_scoreboard.accepted_uops - first) / 1024.0;
  endtask

  task automatic measure_inserts(output real rate);
    int count;
    drain("before the one-class backlog");
    schedule_all(PROMPT, 0, 0);
    schedule_class(3, HOLD);
    hang_check = 1'b0;
    u_rename.set_pattern('{2'd3, 2'd0, 2'd0, 2'd0, 2'd3, 2'd0, 2'd0, 2'd0});
    count = 0;
    while (!(held(0, 3) > SCHED_CAPACITY - 4 && held(1, 3) > SCHED_CAPACITY - 4 &&
             held(2, 3) > SCHED_CAPACITY - 4 && held(3, 3) > SCHED_CAPACITY - 4 && !ren_ready)) begin
      step(1);
      count++;
      if (count > 3000) begin
        fail("one-class backlog never fills the clusters");
        break;
      end
    end
    stop_rename();
    step(8);
    u_scoreboard.start_burst(3);
    schedule_class(3, PROMPT, 0, 0);
    count = 0;
    while (u_scoreboard.burst_cycles[0] < DRAIN_WINDOW || u_scoreboard.burst_cycles[1] < DRAIN_WINDOW ||
           u_scoreboard.burst_cycles[2] < DRAIN_WINDOW || u_scoreboard.burst_cycles[3] < DRAIN_WINDOW) begin
      step(1);
      count++;
      if (count > 200) begin
        fail("class 3 backlog does not drain after its credits return");
        break;
      end
    end
    u_scoreboard.burst_active = 1'b0;
    rate = 4.0;
    for (int k = 0; k < 4; k++) begin
      $display("cluster %0d drain: %0d insert lanes in %0d cycles", k, u_scoreboard.burst_lanes[k], DRAIN_WINDOW);
      if (real'(u_scoreboard.burst_lanes[k]) / real'(DRAIN_WINDOW) < rate) begin
        rate = real'(u_scoreboard.burst_lanes[k]) / real'(DRAIN_WINDOW);
      end
    end
    hang_check = 1'b1;
  endtask

  task automatic test_workload();
    longint latency;
    real    uops_rate;
    real    insert_rate;
    schedule_all(PROMPT, 0, 0);
    measure_idle_latency(latency);
    measure_uops_in(uops_rate);

    // Sustained mixed traffic
    background_reads = 1'b1;
    schedule_all(PROMPT, 0, 6);
    u_rename.set_random(90, 1, 8, 4, 3, 2, 1);
    step(1500);
    u_rename.set_random(100, 8, 8);
    schedule_all(PROMPT, 0, 2);
    step(800);
    background_reads = 1'b0;

    measure_inserts(insert_rate);

    $display("FIGURE uops_in_per_cycle %0.3f", uops_rate);
    $display("FIGURE inserts_per_cluster_cycle %0.3f", insert_rate);
    $display("FIGURE idle_latency_cycles %0d", latency);
    if (uops_rate < 8.0) begin
      fail($sformatf("uops_in_per_cycle %0.3f below the required 8.0", uops_rate));
    end
    if (insert_rate < 4.0) begin
      fail($sformatf("inserts_per_cluster_cycle %0.3f below the required 4.0", insert_rate));
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  string phase_policy;

  task automatic random_phase_settings(output bit holding);
    int weights [4];
    int low;
    holding = 1'b0;
    phase_policy = "returned after 0 to 15 cycles";
    do begin
      foreach (weights[q]) begin
        weights[q] = $urandom_range(4);
      end
    end while (weights[0] + weights[1] + weights[2] + weights[3] == 0);
    low = $urandom_range(8, 1);
    u_rename.set_random($urandom_range(100, 30), low, $urandom_range(8, low),
                        weights[0], weights[1], weights[2], weights[3]);
    u_rename.change_percent = ($urandom_range(3) == 0) ? 20 : 0;
    u_rename.protocol_error_percent = ($urandom_range(3) == 0) ? 5 : 0;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        low = $urandom_range(3);
        schedule(k, q, PROMPT, low, low + $urandom_range(12));
      end
    end
    case ($urandom_range(5))
      0: begin
        schedule_class($urandom_range(3), HOLD);
        holding = 1'b1;
        phase_policy = "held for one class";
      end
      1: begin
        schedule_all(ORDERED, 0, $urandom_range(4));
        phase_policy = "returned in class order";
      end
      2: begin
        schedule($urandom_range(3), $urandom_range(3), HOLD);
        holding = 1'b1;
        phase_policy = "held for one queue";
      end
      default: begin
      end
    endcase
  endtask

  function automatic logic [31:0] random_ctrl();
    case ($urandom_range(5))
      0: return 32'h0000_0100 | 32'($urandom_range(15, 1));
      1: return 32'h0000_0100 | (32'h1 << $urandom_range(3));
      2: return 32'h0000_0100 | 32'($urandom_range(15, 1));
      default: return CTRL_RESET;
    endcase
  endfunction

  task automatic test_traffic();
    bit          holding;
    logic [31:0] ctrl;
    background_reads = 1'b1;
    for (int phase = 0; phase < 10; phase++) begin
      random_phase_settings(holding);
      ctrl = random_ctrl();
      note($sformatf("traffic phase %0d, CTRL 0x%03h, offers %0d%%, %0d to %0d lanes, credits %s",
                     phase, ctrl, u_rename.offer_percent, u_rename.count_min, u_rename.count_max,
                     phase_policy));
      write_ctrl(ctrl);
      hang_check = !holding;
      step($urandom_range(500, 300));
      if ($urandom_range(2) == 0) begin
        write_ctrl(random_ctrl());
      end
      if ($urandom_range(4) == 0) begin
        hang_check = 1'b0;
        write_ctrl(($urandom_range(1) == 0) ? 32'h0000_000F : 32'h0000_0100);
        step($urandom_range(150, 50));
        write_ctrl(random_ctrl());
        hang_check = !holding;
      end
      step($urandom_range(300, 100));
      if (holding) begin
        schedule_all(PROMPT, 0, 3);
        hang_check = 1'b1;
      end
    end
    background_reads = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_transfer();
    do begin
      @(posedge clk);
    end while (!(ren_valid && ren_ready && rst_n));
  endtask

  function automatic longint cluster_inserts(int k);
    return u_scoreboard.inserted_by_cluster[k];
  endfunction

  // Traffic on every enabled cluster
  task automatic expect_all_clusters(int cycles, logic [3:0] mask, string what);
    longint earlier [4];
    for (int k = 0; k < 4; k++) begin
      earlier[k] = cluster_inserts(k);
    end
    step(cycles);
    for (int k = 0; k < 4; k++) begin
      if (mask[k] && cluster_inserts(k) == earlier[k]) begin
        fail($sformatf("%s: cluster %0d receives nothing in %0d cycles", what, k, cycles));
      end
      if (!mask[k] && cluster_inserts(k) != earlier[k]) begin
        fail($sformatf("%s: cluster %0d receives micro-ops while disabled", what, k));
      end
    end
  endtask

  task automatic core_reset_offsets();
    real low_ns;
    note("core reset offsets");
    u_rename.set_random(100, 4, 8);
    schedule_all(PROMPT, 0, 4);
    reset_noise(1'b1);
    for (int offset = 0; offset < 12; offset++) begin
      step($urandom_range(60, 30));
      wait_transfer();
      repeat (offset) begin
        @(posedge clk);
      end
      random_phase();
      low_ns = (offset % 2 == 0) ? RESET_MIN_NS : RESET_MIN_NS + real'($urandom_range(400)) / 10.0;
      core_reset(low_ns);
      recover($sformatf("rst_n at offset %0d", offset));
      step(20);
      if (u_scoreboard.accepted_uops == 0) begin
        fail($sformatf("no rename transfer after rst_n at offset %0d", offset));
      end
    end
    reset_noise(1'b0);
  endtask

  task automatic apb_reset_alone();
    logic [31:0] data;
    note("apb reset alone");
    u_rename.set_random(100, 2, 8);
    schedule_all(PROMPT, 0, 4);
    for (int trial = 0; trial < 4; trial++) begin
      write_ctrl(32'h0000_010B);
      background_reads = 1'b1;
      step($urandom_range(80, 20));
      pstep($urandom_range(3));
      #($urandom_range(9999) / 1000.0);
      background_reads = 1'b0;
      fork
        apb_reset(RESET_MIN_NS + ((trial == 0) ? 0.0 : real'($urandom_range(300)) / 10.0));
        begin
          #5;
          u_apb.select_in_reset(ADDR_UOPS_IN, 2);
        end
      join
      // First access after presetn
      reg_read(ADDR_CTRL, data);
      if (data != CTRL_RESET) begin
        fail($sformatf("CTRL reads 0x%08h after presetn", data));
      end
      reg_read(ADDR_UOPS_IN, data);
      expect_all_clusters(150, 4'hF, "after presetn");
    end
  endtask

  task automatic access_during_resets();
    logic [31:0] data;
    logic        error;
    note("access during resets");
    write_ctrl(32'h0000_0107);
    u_rename.set_random(60, 1, 8);
    step(50);
    fork
      core_reset(400.0);
      begin
        pstep(2);
        u_apb.read(ADDR_UOPS_IN, data, error);
        u_apb.read(ADDR_STATUS, data, error);
        u_apb.read(ADDR_ERROR, data, error);
        u_apb.read(ADDR_INSERTS_OUT, data, error);
        u_apb.write(ADDR_CTRL, 32'h0000_0109, error);
        u_apb.write(ADDR_ERROR, 32'h0000_FFFF, error);
        u_apb.read(ADDR_ID, data, error);
        u_apb.read(ADDR_CTRL, data, error);
        if (data != 32'h0000_0107) begin
          fail($sformatf("CTRL reads 0x%08h after a write during rst_n", data));
        end
      end
    join
    recover("long rst_n");
    expect_read(ADDR_CTRL, 32'h0000_0107, "CTRL after rst_n");
    expect_all_clusters(100, 4'h7, "CTRL kept over rst_n");
    fork
      apb_reset(300.0);
      begin
        pstep(2);
        u_apb.select_in_reset(ADDR_STATUS, 20);
        u_apb.select_in_reset(ADDR_CTRL, 3);
      end
    join
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after presetn");
  endtask

  task automatic minimum_resets();
    logic [31:0] data;
    note("minimum resets");
    u_rename.set_random(100, 1, 8);
    schedule_all(PROMPT, 0, 5);
    reset_noise(1'b1);
    for (int trial = 0; trial < 6; trial++) begin
      write_ctrl(32'h0000_010D);
      background_reads = 1'b1;
      step($urandom_range(60, 20));
      background_reads = 1'b0;
      random_phase();
      case (trial)
        0: core_reset(RESET_MIN_NS);
        1: apb_reset(RESET_MIN_NS);
        2: both_reset(RESET_MIN_NS, RESET_MIN_NS, 0.0, 1'b1);
        3: both_reset(RESET_MIN_NS, RESET_MIN_NS, 17.3, 1'b1);
        4: both_reset(RESET_MIN_NS, RESET_MIN_NS, 23.9, 1'b0);
        default: both_reset(RESET_MIN_NS, RESET_MIN_NS, 39.0, 1'b0);
      endcase
      reg_read(ADDR_CTRL, data);
      if (data != ((trial == 0) ? 32'h0000_010D : CTRL_RESET)) begin
        fail($sformatf("CTRL reads 0x%08h after minimum-length reset %0d", data, trial));
      end
      recover($sformatf("minimum-length reset %0d", trial));
      expect_all_clusters(150, (trial == 0) ? 4'hD : 4'hF, "after a minimum-length reset");
    end
    reset_noise(1'b0);
  endtask

  // A CTRL write started in the first pclk cycle after presetn waits for the
  // APB reset synchronizer and then for the CTRL resend. rst_n falls in each
  // pclk cycle of that wait in turn.
  task automatic access_behind_resend();
    logic [31:0] data;
    logic [31:0] expected;
    logic        error;
    bit          completed;
    note("rst_n against an access behind the CTRL resend");
    for (int offset = 0; offset < 18; offset++) begin
      apb_reset(RESET_MIN_NS);
      fork
        u_apb.access(1'b1, ADDR_CTRL, 32'h0000_0106, data, error, completed);
        begin
          pstep(offset);
          core_reset(RESET_MIN_NS);
        end
      join
      if (!completed) begin
        fail($sformatf("CTRL write behind the resend lost, rst_n at pclk cycle %0d", offset));
      end

      expected = error ? CTRL_RESET : 32'h0000_0106;
      expect_read(ADDR_CTRL, expected, $sformatf("CTRL write behind the resend, rst_n at pclk cycle %0d", offset));
      recover($sformatf("rst_n behind the resend at pclk cycle %0d", offset));
    end
  endtask

  // Moves to 2 to 4.5 ns after a rising pclk edge, off every clk edge
  task automatic after_pclk_edge();
    @(posedge pclk);
    #(pclk_period * 0.2);
    @(posedge clk);
    random_phase();
  endtask

  // A reset of the minimum length falls 2 to 4.5 ns after a pclk edge, so
  // that it rises between the fourth and fifth edges after it falls. A
  // STATUS read or a CTRL write then has its setup phase at each pclk edge
  // from edge 1 after rst_n falls to edge 11 after it rises, or from edge 1
  // to edge 11 after presetn rises, so that the pclk side judges one at
  // every edge of the core reset rules and behind the CTRL resend.
  task automatic access_around_release(bit apb);
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    bit          completed;
    logic [31:0] previous;
    bit          write;
    note($sformatf("accesses around the release of %s", apb ? "presetn" : "rst_n"));
    u_rename.set_random(100, 1, 8);
    schedule_all(PROMPT, 0, 3);
    previous = apb ? CTRL_RESET : 32'h0000_0109;
    for (int offset = 0; offset <= (apb ? 10 : 14); offset++) begin
      write_ctrl(32'h0000_0109);
      write = offset % 2 == 1;
      value = 32'h0000_0100 | 32'($urandom_range(15, 1));
      step($urandom_range(40, 10));
      after_pclk_edge();
      fork
        if (apb) begin
          apb_reset(RESET_MIN_NS);
        end else begin
          core_reset(RESET_MIN_NS);
        end
        begin
          if (apb) begin
            @(posedge presetn);
          end
          pstep(offset);
          u_apb.access(write, write ? ADDR_CTRL : ADDR_STATUS, value, data, error, completed);
        end
      join
      recover($sformatf("access %0d cycles into %s", offset, apb ? "presetn" : "rst_n"));
      if (write) begin
        expect_read(ADDR_CTRL, (completed && !error) ? value : previous,
                    $sformatf("CTRL after a write %0d cycles into %s", offset, apb ? "presetn" : "rst_n"));
      end
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_resets();
    core_reset_offsets();
    apb_reset_alone();
    access_during_resets();
    minimum_resets();
    access_behind_resend();
    access_around_release(1'b0);
    access_around_release(1'b1);
  endtask

  // ==========================================================================
  // Resets against a transfer through the register bridge
  // ==========================================================================
  task automatic bridge_access(int kind, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    bit          completed;
    case (kind)
      0: u_apb.access(1'b1, ADDR_CTRL, value, data, error, completed);
      1: u_apb.access(1'b0, ADDR_UOPS_IN, 32'h0, data, error, completed);
      default: u_apb.access(1'b1, ADDR_ERROR, 32'h0000_FFFF, data, error, completed);
    endcase
  endtask

  // Waits into the pclk cycle after edge offset of the next access, where
  // the setup edge is offset 0 and offset -1 is the cycle in which psel
  // rises. A reset started there changes 2 to 4.5 ns after the edge, off
  // every clk edge.
  task automatic after_setup_edge(int offset);
    @(posedge apb_psel);
    if (offset >= 0) begin
      repeat (offset + 1) begin
        @(posedge pclk);
      end
    end
    #(pclk_period * 0.2);
    @(posedge clk);
    random_phase();
  endtask

  // Pclk edges from the setup phase of the next access to its pready
  task automatic time_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                             output int span);
    logic [31:0] data;
    logic        error;
    bit          completed;
    longint      setup_edge;
    fork
      u_apb.access(write, address, value, data, error, completed);
      begin
        @(posedge apb_psel);
        @(negedge pclk);
        setup_edge = pclk_edges;
      end
    join
    if (!completed || error) begin
      fail($sformatf("undisturbed access to 0x%03h fails", address));
    end
    span = int'(pclk_edges - setup_edge);
  endtask

  // CTRL goes from 0x10C to 0x103 while rst_n falls in each pclk cycle from
  // the setup phase to two cycles after the edge at which the write
  // completes undisturbed. The response, the CTRL read back and the clusters
  // that receive micro-ops after the resend must tell the same outcome.
  task automatic ctrl_write_against_core_reset();
    logic [31:0] data;
    logic        error;
    bit          completed;
    int          span;
    int          outcomes [2];
    logic [31:0] expected;
    note("CTRL write against rst_n");
    u_rename.set_random(100, 1, 8);
    schedule_all(PROMPT, 0, 2);
    write_ctrl(32'h0000_010C);
    time_access(1'b1, ADDR_CTRL, 32'h0000_0103, span);
    write_ctrl(32'h0000_010C);
    outcomes = '{0, 0};
    reset_noise(1'b1);
    for (int offset = -1; offset <= span + 2; offset++) begin
      step($urandom_range(40, 10));
      fork
        u_apb.access(1'b1, ADDR_CTRL, 32'h0000_0103, data, error, completed);
        begin
          after_setup_edge(offset);
          core_reset(RESET_MIN_NS + real'($urandom_range(200)) / 10.0);
        end
      join
      if (!completed) begin
        fail($sformatf("CTRL write against rst_n in setup cycle %0d never completes", offset));
      end
      outcomes[error]++;
      recover($sformatf("rst_n in cycle %0d of a CTRL write", offset));
      expected = error ? 32'h0000_010C : 32'h0000_0103;
      expect_read(ADDR_CTRL, expected,
                  $sformatf("CTRL write %s, rst_n in cycle %0d after its setup",
                            error ? "refused" : "completed", offset));
      expect_all_clusters(150, expected[3:0],
                          $sformatf("CTRL 0x%03h after rst_n in cycle %0d of its write", expected, offset));
      write_ctrl(32'h0000_010C);
    end
    reset_noise(1'b0);
    $display("CTRL write against rst_n: %0d cycles, %0d completed, %0d refused",
             span + 4, outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("CTRL writes against rst_n do not reach both outcomes");
    end
    write_ctrl(CTRL_RESET);
  endtask

  // After a write of ones to ERROR, new return errors are flagged and a
  // STATUS read follows at once, while presetn falls in each pclk cycle from
  // its setup phase to one cycle after it completes undisturbed. A request
  // that went out with the write's command again would clear the new bits.
  task automatic status_read_against_apb_reset();
    logic [31:0] data;
    logic        error;
    bit          completed;
    int          span;
    logic [15:0] flagged;
    note("STATUS read after an ERROR write against presetn");
    stop_rename();
    drain("before the STATUS read against presetn");
    schedule_all(PROMPT, 0, 0);
    error_possible = 16'hFFFF;
    reg_write(ADDR_ERROR, 32'h0);
    time_access(1'b0, ADDR_STATUS, 32'h0, span);
    for (int offset = -1; offset <= span + 1; offset++) begin
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 4; q++) begin
          inject(k, q, 5 + (k + q) % 3);
        end
      end
      step(8);
      reg_write(ADDR_ERROR, 32'h0000_FFFF);

      // New errors behind the write
      flagged = 16'($urandom_range(16'hFFFF, 1));
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 4; q++) begin
          if (flagged[4*k + q]) begin
            inject(k, q, 7);
          end
        end
      end
      error_expected = flagged;
      fork
        u_apb.access(1'b0, ADDR_STATUS, 32'h0, data, error, completed);
        begin
          after_setup_edge(offset);
          apb_reset(RESET_MIN_NS);
        end
      join
      expect_read(ADDR_ERROR, 32'(flagged),
                  $sformatf("ERROR after presetn in cycle %0d of a STATUS read behind an ERROR write", offset));
      reg_write(ADDR_ERROR, 32'h0000_FFFF);
      error_expected = 16'h0;
    end
    error_possible = 16'h0;
  endtask

  task automatic test_bridge();
    longint start;
    int     span;
    logic [31:0] value;
    logic [31:0] data;
    u_rename.stop();
    schedule_all(PROMPT, 0, 2);
    start = cycle;
    write_ctrl(32'h0000_0105);
    span = int'(cycle - start) + 4;
    $display("bridge write spans %0d clk cycles", span);
    // rst_n alone meets every clk cycle of the transfer, the others every second
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset <= span; offset += (which == 0) ? 1 : 2) begin
        value = (offset % 2 == 0) ? 32'h0000_010A : 32'h0000_0105;
        fork
          bridge_access(offset % 3, value);
          begin
            @(posedge apb_psel);
            repeat (offset) begin
              @(posedge clk);
            end
            random_phase();
            case (which)
              0: core_reset(RESET_MIN_NS);
              1: apb_reset(RESET_MIN_NS);
              default: both_reset(RESET_MIN_NS, RESET_MIN_NS, 0.0, 1'b1);
            endcase
          end
        join
        recover("reset against a bridge transfer");
        reg_read(ADDR_CTRL, data);
        reg_read(ADDR_UOPS_IN, data);
        push_random(8);
        push_random(8);
        step(20);
        if (u_scoreboard.pending() != 0) begin
          fail($sformatf("groups after a reset at bridge offset %0d not inserted", offset));
        end
      end
    end
    ctrl_write_against_core_reset();
    status_read_against_apb_reset();
  endtask

  // ==========================================================================
  // Random start state and minimum-length resets
  // ==========================================================================
  task automatic test_startup();
    logic [31:0] data;
    expect_read(ADDR_ID, ID_VALUE, "ID after power-up");
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after power-up");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after power-up");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after power-up");
    expect_read(ADDR_UOPS_IN, 32'h0, "UOPS_IN after power-up");
    expect_read(ADDR_INSERTS_OUT, 32'h0, "INSERTS_OUT after power-up");
    u_rename.set_random(100, 1, 8);
    schedule_all(PROMPT, 0, 3);
    expect_all_clusters(200, 4'hF, "after power-up");
    reset_noise(1'b1);
    for (int trial = 0; trial < 8; trial++) begin
      step($urandom_range(50, 10));
      random_phase();
      both_reset(RESET_MIN_NS, RESET_MIN_NS, real'($urandom_range(300)) / 10.0, trial % 2 == 0);
      recover("both resets at the minimum length");
      expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
      expect_all_clusters(80, 4'hF, "after both resets");
    end
    reset_noise(1'b0);
    scan_mode_under_reset();
  endtask

  // Test mode with both resets held, where the synchronizers pass the pins
  // straight through, then a return to functional mode.
  task automatic scan_mode_under_reset();
    logic [31:0] data;
    note("scan mode under reset");
    stop_rename();
    drain("before scan mode");
    fork
      begin
        #0.013;
        rst_n = 1'b0;
      end
      begin
        #0.017;
        presetn = 1'b0;
      end
    join
    step(4);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    u_rename.set_random(100, 1, 8);
    step(40);
    scan_en = 1'b0;
    step(2);
    scan_mode = 1'b0;
    step(40);
    rst_n = 1'b1;
    presetn = 1'b1;
    recover("leaving scan mode");
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after scan mode");
    reg_read(ADDR_UOPS_IN, data);
    expect_all_clusters(100, 4'hF, "after scan mode");
  endtask

  // ==========================================================================
  // Rules from the second review
  // ==========================================================================
  task automatic rule_scheduler_order();
    note("rule scheduler order");
    drain("before class-ordered issue");
    schedule_all(ORDERED, 0, 2);
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    u_scoreboard.max_guard_distance = 0;
    u_rename.set_random(100, 1, 8, 6, 1, 1, 1);
    step(700);
    u_rename.set_random(100, 8, 8, 1, 6, 0, 2);
    step(500);
    stop_rename();
    drain("class-ordered issue on one cluster");
    $display("class-ordered issue on one cluster: an insert reaches %0d places behind the oldest of its class",
             u_scoreboard.max_guard_distance);
    write_ctrl(CTRL_RESET);
    u_rename.set_random(100, 1, 8, 5, 1, 1, 1);
    step(600);
    drain("class-ordered issue");
    rule_scheduler_pattern();
  endtask

  // Classes 0 and 1 issue in class order while class 2 waits for credits.
  // Of the patterns tried on the reference model this one holds an insert
  // furthest behind the oldest micro-op of its class (20 places).
  task automatic rule_scheduler_pattern();
    note("rule scheduler pattern");
    drain("before the class-ordered pattern");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    u_scoreboard.max_guard_distance = 0;
    schedule(0, 0, ORDERED, 1, 1);
    schedule(0, 1, ORDERED, 1, 1);
    schedule(0, 2, HOLD);
    schedule(0, 3, PROMPT, 1, 1);
    hang_check = 1'b0;
    for (int i = 0; i < 150; i++) begin
      push_classes(1, 0);
      push_classes(4, 1, 1, 0, 1);
      push_classes(5, 0, 0, 0, 1, 1);
      push_classes(4, 1, 0, 2, 1);
    end
    step(279);
    schedule(0, 2, PROMPT, 1, 1);
    hang_check = 1'b1;
    step(221);
    stop_rename();
    drain("class-ordered pattern");
    $display("class-ordered pattern: an insert reaches %0d places behind the oldest of its class",
             u_scoreboard.max_guard_distance);
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  task automatic rule_share_window();
    note("rule share window");
    drain("before the share window case");
    u_scoreboard.guard_check = 1'b1;
    for (int k = 0; k < 4; k++) begin
      write_ctrl(32'h0000_0100 | (32'h1 << k));
      for (int count = 5; count <= 8; count++) begin
        push_classes(count, 3, 0, 0, 0, 0, 0, 0, 0);
        step(40);
        if (u_scoreboard.pending() != 0) begin
          fail($sformatf("cluster %0d alone: group of %0d with class 3 in lane 0 and class 0 behind it is not sent",
                         k, count));
          drain("share window");
        end
      end
    end
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  task automatic rule_ctrl_after_reset();
    note("rule ctrl after reset");
    drain("before CTRL over resets");
    write_ctrl(32'h0000_0102);
    u_rename.set_random(100, 1, 8);
    schedule_all(PROMPT, 0, 3);
    step(60);
    random_phase();
    core_reset(RESET_MIN_NS);
    recover("rst_n alone with CTRL written");
    expect_read(ADDR_CTRL, 32'h0000_0102, "CTRL over rst_n");
    expect_all_clusters(150, 4'h2, "rst_n alone with only cluster 1 enabled");
    random_phase();
    apb_reset(RESET_MIN_NS);
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after presetn alone");
    expect_all_clusters(200, 4'hF, "steering after the CTRL resend");
  endtask

  task automatic rule_bank_start();
    int count;
    note("rule bank start");
    drain("before the bank start case");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    schedule_all(PROMPT, 0, 0);
    schedule_class(0, HOLD);
    schedule_class(1, HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 4; i++) begin
      push_classes(8, 0, 0, 0, 0, 0, 0, 0, 0);
      push_classes(8, 1, 1, 1, 1, 1, 1, 1, 1);
    end
    wait_quiet(30, 400, "spending the credits of classes 0 and 1");
    if (held(0, 0) <= SCHED_CAPACITY - 4 || held(0, 1) <= SCHED_CAPACITY - 4) begin
      fail($sformatf("classes 0 and 1 keep credits: %0d and %0d entries held",
                     held(0, 0), held(0, 1)));
    end
    for (int i = 0; i < 100; i++) begin
      push_classes(1, 0);
      push_classes(1, 0);
      push_classes(1, 0);
      push_classes(2, 0, 1);
    end
    wait_quiet(40, 3000, "filling cluster 0 with classes 0 and 1");
    stop_rename();
    u_scoreboard.start_burst(1);
    schedule(0, 1, PROMPT, 0, 0);
    count = 0;
    while (u_scoreboard.burst_cycles[0] < 8 && count < 200) begin
      step(1);
      count++;
    end
    u_scoreboard.burst_active = 1'b0;
    $display("class 1 drain on cluster 0: %0d lanes in 8 cycles, at most %0d in one cycle",
             u_scoreboard.burst_lanes[0], u_scoreboard.burst_peak[0]);
    if (u_scoreboard.burst_peak[0] < 4) begin
      fail($sformatf("class 1 drain reaches only %0d inserts per cycle", u_scoreboard.burst_peak[0]));
    end
    hang_check = 1'b1;
    drain("bank start case");
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  // A backlog of two held classes takes its banks by the start rule from
  // counts that no pick changes, so the bench can follow it. Once a class
  // is released, every bank picks its oldest entry of the class in each
  // cycle with credits, and the n-th entry of every bank leaves in one packet.
  task automatic rule_bank_order(int k, int first_class, int second_class);
    int         count [4][4];
    int         round_of [$];
    int         class_index [$];
    int         round_cycle [$];
    logic [1:0] classes [8];
    longint     base;
    longint     edge_seen;
    int         total;
    int         size;
    int         start;
    int         cost;
    int         best_cost;
    int         q;
    int         b;
    note($sformatf("rule bank order, cluster %0d, classes %0d and %0d", k, first_class, second_class));
    drain("before the bank order case");
    write_ctrl(32'h0000_0100 | (32'h1 << k));
    schedule_all(PROMPT, 0, 0);
    hang_check = 1'b0;
    spend_credits(k, first_class);
    spend_credits(k, second_class);

    // Backlog and its banks
    foreach (count[i, j]) begin
      count[i][j] = 0;
    end
    base = u_scoreboard.accepted_uops;
    total = 0;
    while (total < ROOM_LIMIT) begin
      size = $urandom_range(4, 1);
      if (total + size > ROOM_LIMIT) begin
        size = ROOM_LIMIT - total;
      end
      foreach (classes[j]) begin
        classes[j] = 2'(($urandom_range(1) == 0) ? first_class : second_class);
      end

      // Start bank
      best_cost = -1;
      start = 0;
      for (int s = 0; s < 4; s++) begin
        cost = 0;
        for (int j = 0; j < size; j++) begin
          cost += count[classes[j]][(s + j) % 4];
        end
        if (best_cost < 0 || cost < best_cost) begin
          best_cost = cost;
          start = s;
        end
      end
      for (int j = 0; j < size; j++) begin
        b = (start + j) % 4;
        round_of.push_back(count[classes[j]][b]);
        class_index.push_back(int'(classes[j]));
        count[classes[j]][b]++;
      end
      u_rename.push(size, classes);
      total += size;
    end
    wait_quiet(30, 600, "queueing the held backlog");
    if (u_scoreboard.pending() != longint'(total)) begin
      fail($sformatf("cluster %0d inserts %0d of a backlog without credits",
                     k, longint'(total) - u_scoreboard.pending()));
    end

    // Release one class at a time
    for (int pass = 0; pass < 2; pass++) begin
      q = (pass == 0) ? first_class : second_class;
      schedule(k, q, PROMPT, 0, 0);
      wait_quiet(20, 600, "draining a released class");
      round_cycle.delete();
      for (int i = 0; i < total; i++) begin
        if (class_index[i] != q) begin
          continue;
        end
        edge_seen = u_scoreboard.inserted_at(base + i);
        if (edge_seen < 0) begin
          fail($sformatf("cluster %0d class %0d backlog entry %0d is not inserted once its credits return",
                         k, q, i));
          continue;
        end
        while (round_cycle.size() <= round_of[i]) begin
          round_cycle.push_back(-1);
        end
        if (round_cycle[round_of[i]] < 0) begin
          round_cycle[round_of[i]] = int'(edge_seen);
        end else if (round_cycle[round_of[i]] != int'(edge_seen)) begin
          fail($sformatf("cluster %0d class %0d backlog entry %0d, number %0d of its bank, leaves at edge %0d, not with the others at edge %0d",
                         k, q, i, round_of[i], edge_seen, round_cycle[round_of[i]]));
        end
      end
      for (int r = 1; r < round_cycle.size(); r++) begin
        if (round_cycle[r] <= round_cycle[r-1]) begin
          fail($sformatf("cluster %0d class %0d: entries number %0d of their banks leave at edge %0d, not after number %0d at edge %0d",
                         k, q, r, round_cycle[r], r - 1, round_cycle[r-1]));
        end
      end
    end
    hang_check = 1'b1;
    drain("bank order case");
    write_ctrl(CTRL_RESET);
  endtask

  // Class 0 fills the queue without credits, so the oldest class 2 entry
  // lands at entry 29. A core reset first restarts the class 2 sequence
  // count, and the groups below carry it well past the guard window, so a
  // wrong oldest number for that entry holds class 2 back.
  task automatic rule_guard_oldest_at_tail();
    longint base;
    int     count;
    note("rule guard oldest at tail");
    drain("before the oldest entry at the tail");
    write_ctrl(32'h0000_0101);
    random_phase();
    core_reset(RESET_MIN_NS);
    recover("rst_n before the oldest entry at the tail");
    schedule_all(PROMPT, 0, 0);
    for (int i = 0; i < 5; i++) begin
      push_classes(8, 2, 2, 2, 2, 2, 2, 2, 2);
    end
    wait_quiet(12, 400, "class 2 through cluster 0");
    hang_check = 1'b0;
    spend_credits(0, 0);
    spend_credits(0, 2);

    // Queue of class 0
    for (int i = 0; i < ROOM_LIMIT / 4; i++) begin
      push_classes(4, 0, 0, 0, 0);
    end
    wait_quiet(20, 400, "filling cluster 0 with class 0");
    base = u_scoreboard.accepted_uops;
    push_classes(4, 0, 2, 2, 2);
    wait_quiet(20, 400, "class 2 behind the class 0 queue");
    if (u_scoreboard.pending() != longint'(ROOM_LIMIT + 4)) begin
      fail($sformatf("cluster 0 holds %0d micro-ops of classes without credits, expected %0d",
                     u_scoreboard.pending(), ROOM_LIMIT + 4));
    end

    // Class 2 released alone
    schedule(0, 2, PROMPT, 0, 0);
    count = 0;
    while (count < 60 && u_scoreboard.pending_by_class[2] > 0) begin
      step(1);
      count++;
    end
    for (int i = 1; i < 4; i++) begin
      if (u_scoreboard.inserted_at(base + i) < 0) begin
        fail($sformatf("class 2 micro-op %0d behind %0d held class 0 entries is not inserted %0d cycles after its credits return",
                       i, ROOM_LIMIT + 1, count));
      end
    end
    schedule(0, 0, PROMPT, 0, 0);
    hang_check = 1'b1;
    drain("oldest entry at the tail");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_rules();
    rule_scheduler_order();
    rule_share_window();
    rule_ctrl_after_reset();
    rule_bank_start();
    for (int k = 0; k < 4; k++) begin
      rule_bank_order(k, 0, 1);
      rule_bank_order(k, 3, 2);
    end
    rule_guard_oldest_at_tail();
  endtask

  // ==========================================================================
  // Cases of the design review
  // ==========================================================================
  task automatic expect_stall_status(int k, string what);
    int occupancy [4];
    int groups;
    longint remaining;
    read_status(occupancy, groups);
    remaining = u_scoreboard.pending() - occupancy[0] - occupancy[1] - occupancy[2] - occupancy[3];
    if (occupancy[k] < ROOM_LIMIT + 1 || occupancy[k] > QUEUE_DEPTH) begin
      fail($sformatf("%s: cluster %0d stalls with occupancy %0d", what, k, occupancy[k]));
    end
    if (longint'(groups) != (remaining + 7) / 8) begin
      fail($sformatf("%s: STATUS shows %0d groups held for %0d micro-ops not sent", what, groups, remaining));
    end
    if (ren_ready != (groups < GROUPS_HELD_MAX)) begin
      fail($sformatf("%s: ren_ready %0d with %0d groups held", what, ren_ready, groups));
    end
  endtask

  task automatic review_split();
    note("review split");
    drain("before split groups");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    schedule_all(PROMPT, 0, 2);
    for (int i = 0; i < 20; i++) begin
      push_classes(8, i % 4, i % 4, i % 4, i % 4, i % 4, i % 4, i % 4, i % 4);
    end
    step(150);
    if (u_scoreboard.pending() != 0) begin
      fail("groups split over two cycles are not all inserted");
    end
    schedule_class(2, HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 12; i++) begin
      push_classes(8, 2, 2, 2, 2, 2, 2, 2, 2);
    end
    wait_quiet(30, 600, "filling cluster 0");
    expect_stall_status(0, "one cluster without room");
    schedule(0, 2, PROMPT, 5, 40);
    hang_check = 1'b1;
    drain("groups sent as room appears");
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(32'h0000_0103);
    schedule(0, 1, HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 16; i++) begin
      push_classes(8, 1, 1, 1, 1, 1, 1, 1, 1);
    end
    step(200);
    schedule(0, 1, PROMPT, 0, 2);
    hang_check = 1'b1;
    drain("groups split while one cluster lacks room");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic review_tag_wrap();
    note("review tag wrap");
    drain("before the tag wrap");
    schedule_all(PROMPT, 0, 3);
    schedule_class(3, HOLD);
    hang_check = 1'b0;
    u_rename.set_random(100, 8, 8, 9, 9, 9, 3);
    step(200);
    u_rename.set_random(100, 8, 8, 1, 1, 1, 0);
    step(320);
    schedule_class(3, PROMPT, 0, 2);
    hang_check = 1'b1;
    u_rename.set_random(100, 8, 8);
    step(100);
    drain("starved class across a tag wrap");
    if (u_scoreboard.max_age_span < TAG_MODULUS) begin
      fail($sformatf("starved micro-ops wait only %0d tags, not across a wrap", u_scoreboard.max_age_span));
    end
    tag_wrap_in_packet();
  endtask

  // Four micro-ops sent into one idle cluster at tags 2046 to 1 leave in one
  // packet whose tags wrap between lanes 1 and 2.
  task automatic tag_wrap_in_packet();
    longint before_wrap;
    longint packets;
    write_ctrl(32'h0000_0101);
    schedule_all(PROMPT, 0, 0);
    before_wrap = (TAG_MODULUS - 2 - u_scoreboard.accepted_uops % TAG_MODULUS + TAG_MODULUS) % TAG_MODULUS;
    for (longint i = 0; i < before_wrap / 8; i++) begin
      push_classes(8, 0, 1, 2, 3, 0, 1, 2, 3);
    end
    if (before_wrap % 8 != 0) begin
      push_classes(int'(before_wrap % 8), 1, 1, 1, 1, 1, 1, 1);
    end
    while (u_rename.queued.size() > 0 || u_rename.offer_live) begin
      step(1);
    end
    drain("up to the tag wrap");
    packets = u_scoreboard.wrapped_packets;
    push_classes(4, 0, 1, 2, 3);
    step(30);
    if (u_scoreboard.wrapped_packets == packets) begin
      fail("four micro-ops at tags 2046 to 1 do not leave in one packet");
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic review_one_cluster_full();
    longint inserts_before;
    note("review one cluster full");
    drain("before one full cluster");
    write_ctrl(32'h0000_0104);
    u_scoreboard.guard_check = 1'b1;
    schedule_all(PROMPT, 0, 2);
    schedule(2, 1, HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 30; i++) begin
      push_classes(8, 1, 1, 1, 1, 1, 1, 1, 1);
    end
    wait_quiet(40, 1000, "filling cluster 2 with class 1");
    expect_stall_status(2, "cluster 2 full of class 1");
    if (held(2, 1) <= SCHED_CAPACITY - 4) begin
      fail($sformatf("cluster 2 stops with only %0d class 1 inserts", held(2, 1)));
    end
    inserts_before = cluster_inserts(2);
    for (int i = 0; i < 6; i++) begin
      push_classes(8, 0, 0, 0, 0, 0, 0, 0, 0);
    end
    step(60);
    if (cluster_inserts(2) != inserts_before) begin
      fail("a cluster without room takes micro-ops");
    end
    expect_stall_status(2, "cluster 2 full, class 0 waiting");
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(32'h0000_010C);
    step(100);
    if (cluster_inserts(3) == 0) begin
      fail("cluster 3 receives nothing once enabled beside a full cluster");
    end
    schedule(2, 1, PROMPT, 0, 2);
    hang_check = 1'b1;
    drain("one cluster full of one class");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic fill_all_clusters(string what);
    int occupancy [4];
    int groups;
    u_rename.set_random(100, 8, 8, 0, 0, 1, 0);
    wait_not_ready(3000, what);
    wait_quiet(40, 3000, what);
    read_status(occupancy, groups);
    if (groups != GROUPS_HELD_MAX) begin
      fail($sformatf("%s: ren_ready low with %0d groups held", what, groups));
    end
    for (int k = 0; k < 4; k++) begin
      expect_stall_status(k, what);
      if (held(k, 2) <= SCHED_CAPACITY - 4) begin
        fail($sformatf("%s: cluster %0d stops after %0d class 2 inserts", what, k, held(k, 2)));
      end
    end
  endtask

  task automatic review_reset_in_stall();
    note("review reset in stall");
    drain("before the full stall");
    write_ctrl(CTRL_RESET);
    schedule_all(HOLD);
    hang_check = 1'b0;
    fill_all_clusters("full stall");
    reset_noise(1'b1);
    random_phase();
    core_reset(RESET_MIN_NS);
    reset_noise(1'b0);
    recover("rst_n in a full stall");
    fill_all_clusters("full stall after rst_n");
    schedule_all(PROMPT, 0, 2);
    hang_check = 1'b1;
    drain("full stall");
  endtask

  // Held entries of one class fill the queue from the bottom, one more at
  // each step. Behind them another class streams through in groups whose
  // sizes run through every ordered pair of 1 to 4, so that every depth
  // sees each number of picks meet each number of new entries.
  task automatic review_queue_depths(int k);
    int         sizes [17] = '{1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3, 4, 4, 1};
    int         held_class;
    int         stream_class;
    int         count;
    int         size;
    int         lane;
    logic [1:0] classes [8];
    held_class = k;
    stream_class = 3 - k;
    note($sformatf("review queue depths, cluster %0d", k));
    drain("before the queue depth sweep");
    write_ctrl(32'h0000_0100 | (32'h1 << k));
    schedule_all(PROMPT, 0, 0);
    hang_check = 1'b0;
    spend_credits(k, held_class);
    for (int depth = 0; depth <= ROOM_LIMIT; depth++) begin

      // Stream behind the held entries
      foreach (sizes[i]) begin
        foreach (classes[j]) begin
          classes[j] = 2'(stream_class);
        end
        u_rename.push(sizes[i], classes);
      end
      count = 0;
      while (u_rename.queued.size() > 0 || u_rename.offer_live ||
             u_scoreboard.pending_by_class[stream_class] > 0) begin
        step(1);
        count++;
        if (count > 400) begin
          fail($sformatf("cluster %0d: class %0d micro-ops not inserted behind %0d held entries",
                         k, stream_class, depth));
          break;
        end
      end
      if (u_scoreboard.pending_by_class[held_class] != depth) begin
        fail($sformatf("cluster %0d holds %0d class %0d entries without credits, expected %0d",
                       k, u_scoreboard.pending_by_class[held_class], held_class, depth));
      end
      if (depth == ROOM_LIMIT) begin
        break;
      end

      // Next held entry, in a bank set by the stream around it
      size = $urandom_range(3, 1);
      lane = $urandom_range(size - 1);
      foreach (classes[j]) begin
        classes[j] = 2'((j == lane) ? held_class : stream_class);
      end
      u_rename.push(size, classes);
      step(2);
    end
    schedule(k, held_class, PROMPT, 0, 2);
    hang_check = 1'b1;
    drain("queue depth sweep");
    write_ctrl(CTRL_RESET);
  endtask

  // Cluster 0 regains room now and then while cluster 1 always has it, so
  // the rest of a group split for one cluster is often spread over two.
  task automatic review_split_rest();
    note("review split rest");
    drain("before split groups against a returning cluster");
    write_ctrl(32'h0000_0103);
    schedule_all(PROMPT, 0, 2);
    schedule(0, 3, PROMPT, 20, 60);
    hang_check = 1'b0;
    u_rename.set_random(100, 8, 8, 0, 0, 0, 1);
    step(900);
    stop_rename();
    hang_check = 1'b1;
    drain("groups split against a returning cluster");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after groups split against a returning cluster");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_review();
    review_split();
    review_tag_wrap();
    review_one_cluster_full();
    review_reset_in_stall();
    review_split_rest();
    for (int k = 0; k < 4; k++) begin
      review_queue_depths(k);
    end
  endtask

  // ==========================================================================
  // Credit returns and register rules
  // ==========================================================================
  task automatic credit_errors();
    logic [15:0] bit_mask;
    note("credit errors");
    drain("before credit errors");
    schedule_all(PROMPT, 0, 0);
    error_possible = 16'hFFFF;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        inject(k, q, 5 + (k + q) % 3);
      end
    end
    step(8);
    error_expected = 16'hFFFF;
    expect_read(ADDR_ERROR, 32'h0000_FFFF, "return fields of 5 to 7");
    reg_write(ADDR_ERROR, 32'h0000_00FF);
    expect_read(ADDR_ERROR, 32'h0000_FF00, "ERROR after writing ones to the low half");
    reg_write(ADDR_ERROR, 32'h0000_0000);
    expect_read(ADDR_ERROR, 32'h0000_FF00, "ERROR after writing zeros");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_read(ADDR_ERROR, 32'h0, "ERROR after writing ones");
    error_expected = 16'h0;
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        bit_mask = 16'h1 << (4 * k + q);
        inject(k, q, 1 + (k + 3 * q) % 4);
        step(8);
        expect_read(ADDR_ERROR, 32'(bit_mask), "return above capacity at idle");
        reg_write(ADDR_ERROR, 32'(bit_mask));
      end
    end
    expect_read(ADDR_ERROR, 32'h0, "ERROR after clearing");
    error_possible = 16'h0;

    // Credits still at capacity
    schedule_all(HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 24; i++) begin
      push_classes(8, 1, 1, 1, 1, 1, 1, 1, 1);
    end
    wait_quiet(40, 2000, "spending every class 1 credit");
    for (int k = 0; k < 4; k++) begin
      if (held(k, 1) <= SCHED_CAPACITY - 4) begin
        fail($sformatf("cluster %0d spends only %0d class 1 credits after return errors", k, held(k, 1)));
      end
    end
    hang_check = 1'b1;
    drain("after credit errors");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after ordinary returns");
  endtask

  // A return of four in the cycle that spends four is caught only when it
  // is added before the spend, since the check uses count plus return.
  task automatic credit_same_cycle();
    logic [31:0] data;
    note("credit same cycle");
    drain("before returns against spending");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    error_possible = 16'h0001;
    for (int offset = 1; offset <= 7; offset++) begin
      schedule(0, 0, HOLD);
      step(10);
      push_classes(4, 0, 0, 0, 0);
      wait_transfer();
      repeat (offset - 1) begin
        @(posedge clk);
      end
      inject(0, 0, 4);
      step(16);
      if (offset > 4) begin
        forget(0, 0, 4);
      end
      schedule(0, 0, PROMPT, 0, 0);
      step(8);
      reg_read(ADDR_ERROR, data);
      if (data != ((offset <= 4) ? 32'h1 : 32'h0)) begin
        fail($sformatf("return of 4 sampled %0d edges after T0 of four inserts: ERROR reads 0x%08h",
                       offset, data));
      end
      reg_write(ADDR_ERROR, 32'h1);
    end
    error_possible = 16'h0;
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  // With class 2 out of credits and entries waiting, a return sampled at
  // edge E is first spent by the pick at E+2, whose insert is seen at E+5.
  task automatic credit_timing();
    longint sampled;
    note("credit timing");
    drain("before credit timing");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    schedule(0, 2, HOLD);
    hang_check = 1'b0;
    for (int i = 0; i < 5; i++) begin
      push_classes(8, 2, 2, 2, 2, 2, 2, 2, 2);
    end
    wait_quiet(30, 400, "spending class 2 credits");
    if (held(0, 2) <= SCHED_CAPACITY - 4 || u_scoreboard.pending_by_class[2] == 0) begin
      fail($sformatf("class 2 stops with %0d entries held and %0d waiting", held(0, 2),
                     u_scoreboard.pending_by_class[2]));
    end
    u_scoreboard.start_watch(0, 2);
    @(posedge clk);
    inject(0, 2, 4);
    forget(0, 2, 4);
    sampled = cycle + 1;
    step(20);
    if (u_scoreboard.watch_edge != sampled + 5) begin
      fail($sformatf("credits sampled at edge %0d first spent by an insert seen at edge %0d, expected %0d",
                     sampled, u_scoreboard.watch_edge, sampled + 5));
    end
    u_scoreboard.start_watch(-1, 0);
    schedule(0, 2, PROMPT, 0, 0);
    hang_check = 1'b1;
    drain("credit timing");
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  task automatic error_over_resets();
    note("error over resets");
    drain("before ERROR over resets");
    error_possible = 16'h0020;
    inject(1, 1, 6);
    step(8);
    error_expected = 16'h0020;
    random_phase();
    apb_reset(RESET_MIN_NS);
    expect_read(ADDR_ERROR, 32'h0000_0020, "ERROR after presetn");
    random_phase();
    core_reset(RESET_MIN_NS);
    recover("rst_n after a return error");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after rst_n");
    expect_read(ADDR_UOPS_IN, 32'h0, "UOPS_IN after rst_n");
    expect_read(ADDR_INSERTS_OUT, 32'h0, "INSERTS_OUT after rst_n");
  endtask

  task automatic register_rules();
    logic [31:0] data;
    logic        error;
    note("register rules");
    drain("before register rules");
    u_apb.read(12'h018, data, error);
    u_apb.write(12'h01C, 32'hFFFF_FFFF, error);
    u_apb.read(12'h100, data, error);
    u_apb.write(12'h7F8, 32'h0000_0000, error);
    u_apb.read(12'hFFC, data, error);
    if (!error) begin
      fail("read of 0xFFC completes without PSLVERR");
    end
    expect_read(12'h001, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(12'h007, CTRL_RESET, "CTRL with address bits 1:0 set");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_UOPS_IN, 32'h1234_5678);
    reg_write(ADDR_INSERTS_OUT, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    quiet_check("read-only registers after writes");
    write_ctrl(32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after writing ones");
    write_ctrl(32'hFFFF_FEF0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after writing zeros to its fields");
    write_ctrl(32'h0000_0005);
    push_random(8);
    step(60);
    if (u_scoreboard.pending() != 8) begin
      fail("micro-ops sent with DISPATCH_EN at 0");
    end
    write_ctrl(32'h0000_0105);
    step(40);
    if (u_scoreboard.pending() != 0) begin
      fail("micro-ops held after DISPATCH_EN is set");
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_credits();
    credit_errors();
    credit_same_cycle();
    credit_timing();
    error_over_resets();
    register_rules();
  endtask

  // ==========================================================================
  // Cases from the protocol models
  // ==========================================================================
  task automatic model_one_class_packet();
    note("model one class packet");
    drain("before one class in one packet");
    write_ctrl(32'h0000_0104);
    u_scoreboard.one_class_lanes = 0;
    push_classes(8, 2, 2, 2, 2, 2, 2, 2, 2);
    step(30);
    if (u_scoreboard.one_class_lanes != 4) begin
      fail($sformatf("eight class 2 micro-ops into an idle cluster leave at most %0d of one class per packet",
                     u_scoreboard.one_class_lanes));
    end
    write_ctrl(CTRL_RESET);
  endtask

  // The queue stays full of class 0 while its sequence numbers pass 255,
  // so the guard compares across the wrap of its modulo-256 count.
  task automatic model_sequence_wrap();
    note("model sequence wrap");
    drain("before the sequence wrap");
    write_ctrl(32'h0000_0102);
    u_scoreboard.guard_check = 1'b1;
    schedule_all(PROMPT, 0, 0);
    schedule(1, 0, ORDERED, 8, 20);
    for (int i = 0; i < 48; i++) begin
      push_classes(8, 0, 0, 0, 0, 0, 0, 0, (i % 3 == 0) ? 1 : 0);
    end
    step(200);
    schedule(1, 0, PROMPT, 0, 24);
    step(200);
    drain("sequence wrap");
    if (u_scoreboard.accepted_by_class[0] < 300) begin
      fail($sformatf("only %0d class 0 micro-ops pass the cluster", u_scoreboard.accepted_by_class[0]));
    end
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  // Idle latency of one micro-op
  function automatic longint latency_of(longint seq);
    return u_scoreboard.inserted_at(seq) - 1 - u_scoreboard.accepted_at(seq);
  endfunction

  // The bank start keeps every class spread, so the arrangement of eleven
  // class 1 entries in one bank cannot be forced from the ports. These
  // groups are the best that a search on the reference model found for an
  // insert far behind the oldest micro-op of its class, with the scheduler
  // issuing in class order and classes 1 to 3 held at first.
  task automatic model_guard_bank_collision();
    string  groups [39] = '{"11", "203", "31", "3102", "2112", "11011101", "0000", "1",
                            "31000122", "22", "31212", "2223", "33", "1131", "131",
                            "11110311", "31023201", "13301033", "11013", "11021", "2222",
                            "112", "30100", "1", "1103", "0", "2", "3303", "3", "3333",
                            "33333", "1121", "31", "2103", "3103", "3312", "33", "2332",
                            "33333033"};
    int     gaps [39]   = '{0, 0, 2, 0, 0, 0, 0, 0, 4, 2, 0, 0, 1, 2, 2, 0, 0, 0, 0, 0,
                            0, 1, 4, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0};
    int     release_cycle [4] = '{0, 47, 728, 300};
    logic [1:0] classes [8];
    int     index;
    int     idle;
    note("model guard bank collision");
    drain("before the guard collision");
    write_ctrl(32'h0000_0101);
    u_scoreboard.guard_check = 1'b1;
    u_scoreboard.max_guard_distance = 0;
    schedule_all(ORDERED, 0, 0);
    for (int q = 1; q < 4; q++) begin
      schedule(0, q, HOLD);
    end
    hang_check = 1'b0;

    // Groups and releases by cycle
    index = 0;
    idle = 0;
    for (int c = 0; c <= release_cycle[2]; c++) begin
      for (int q = 1; q < 4; q++) begin
        if (c == release_cycle[q]) begin
          schedule(0, q, ORDERED, 0, 0);
        end
      end
      if (index < 39 && u_rename.queued.size() == 0 && !u_rename.offer_live) begin
        if (idle > 0) begin
          idle--;
        end else begin
          foreach (classes[j]) begin
            classes[j] = (j < groups[index].len()) ? 2'(groups[index][j] - "0") : 2'd0;
          end
          u_rename.push(groups[index].len(), classes);
          idle = gaps[index];
          index++;
        end
      end
      step(1);
    end
    hang_check = 1'b1;
    drain("guard collision");
    $display("guard collision: an insert reaches %0d places behind the oldest of its class",
             u_scoreboard.max_guard_distance);
    u_scoreboard.guard_check = 1'b0;
    write_ctrl(CTRL_RESET);
  endtask

  // With class 0 out of credits, steering stops after 15 groups of two
  // reach the room limit, the head queue takes three more and the 19th goes
  // into the group buffer. The credits return at a sweep of edges around
  // that, so that at one of them the head queue frees its first entry at the
  // edge where the buffer read is issued and rename transfers a group, which
  // must go into the buffer behind the group being read.
  task automatic model_bypass_behind_buffer();
    int     occupancy [4];
    int     groups;
    longint first_group;
    int     count;
    note("model bypass behind buffer");
    drain("before the bypass behind the buffer");
    write_ctrl(32'h0000_0101);
    schedule_all(PROMPT, 0, 0);
    for (int release_group = 12; release_group <= 20; release_group++) begin
      hang_check = 1'b0;
      spend_credits(0, 0);
      first_group = u_scoreboard.accepted_groups;
      u_rename.set_random(100, 2, 2, 1, 0, 0, 0);
      count = 0;
      while (u_scoreboard.accepted_groups - first_group < release_group) begin
        step(1);
        count++;
        if (count > 200) begin
          fail("rename stops before the group buffer is reached");
          break;
        end
      end
      schedule(0, 0, PROMPT, 0, 0);
      hang_check = 1'b1;
      step(60);
      drain("bypass behind the buffer");
    end

    // Same stall from DISPATCH_EN
    hang_check = 1'b0;
    write_ctrl(32'h0000_0001);
    u_rename.set_random(100, 2, 2, 1, 0, 0, 0);
    groups = 0;
    count = 0;
    while (groups <= 3 && count < 20) begin
      read_status(occupancy, groups);
      count++;
    end
    if (groups <= 3) begin
      fail($sformatf("rename with DISPATCH_EN at 0 leaves only %0d groups held", groups));
    end
    write_ctrl(32'h0000_0101);
    hang_check = 1'b1;
    step(200);
    drain("bypass behind the buffer after DISPATCH_EN");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic model_room_at_limit();
    int occupancy [4];
    int groups;
    note("model room at limit");
    drain("before the room limit");
    write_ctrl(32'h0000_0101);
    schedule_all(PROMPT, 0, 0);
    schedule(0, 0, HOLD);
    hang_check = 1'b0;
    u_rename.set_random(100, 1, 8, 1, 0, 0, 0);
    wait_not_ready(3000, "filling cluster 0 to its room limit");
    step(20);

    // Stall at the room limit
    read_status(occupancy, groups);
    if (occupancy[0] <= ROOM_LIMIT || occupancy[0] > QUEUE_DEPTH) begin
      fail($sformatf("cluster 0 stalls at the room limit with occupancy %0d", occupancy[0]));
    end
    if (groups != GROUPS_HELD_MAX) begin
      fail($sformatf("ren_ready low with %0d groups held", groups));
    end
    if (held(0, 0) <= SCHED_CAPACITY - 4) begin
      fail($sformatf("cluster 0 stalls after only %0d class 0 inserts", held(0, 0)));
    end

    // Four credits per cycle
    schedule(0, 0, PROMPT, 0, 0);
    hang_check = 1'b1;
    step(100);
    drain("room at limit");
    write_ctrl(CTRL_RESET);
  endtask

  task automatic model_slot_read_write();
    longint base;
    note("model slot read write");
    drain("before the slot read against a write");
    write_ctrl(32'h0000_0101);
    schedule_all(PROMPT, 0, 0);
    step(30);

    // Edges 0 and 2
    base = u_scoreboard.accepted_uops;
    push_classes(2, 0, 0);
    wait_transfer();
    @(posedge clk);
    push_classes(5, 0, 0, 0, 0, 0);
    step(30);
    if (u_scoreboard.accepted_at(base + 2) - u_scoreboard.accepted_at(base) != 2) begin
      fail("the groups of the slot case are not accepted two edges apart");
    end

    // One cluster takes four micro-ops a cycle, so the fifth is steered a
    // cycle after the others of its group.
    for (int i = 0; i < 7; i++) begin
      if (latency_of(base + i) != ((i < 6) ? IDLE_LATENCY : IDLE_LATENCY + 1)) begin
        fail($sformatf("micro-op %0d of the slot case inserted after %0d cycles", i, latency_of(base + i)));
      end
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic model_lane_wrap_order();
    longint base;
    longint packet_edge;
    note("model lane wrap order");
    drain("before the lane wrap");
    write_ctrl(32'h0000_0101);
    schedule_all(PROMPT, 0, 0);
    step(30);

    // Edges 0 and 1
    base = u_scoreboard.accepted_uops;
    push_classes(1, 1);
    push_classes(4, 1, 0, 0, 0);
    step(30);
    if (u_scoreboard.accepted_at(base + 1) - u_scoreboard.accepted_at(base) != 1) begin
      fail("the groups of the lane wrap case are not accepted at consecutive edges");
    end

    // One packet in age order
    packet_edge = u_scoreboard.inserted_at(base + 1);
    for (int i = 0; i < 5; i++) begin
      if (latency_of(base + i) != IDLE_LATENCY) begin
        fail($sformatf("micro-op %0d of the lane wrap case inserted after %0d cycles", i, latency_of(base + i)));
      end
      if (i > 0 && (u_scoreboard.inserted_at(base + i) != packet_edge || u_scoreboard.lane_of(base + i) != i - 1)) begin
        fail($sformatf("micro-op %0d of the lane wrap case in lane %0d at edge %0d, expected lane %0d at edge %0d",
                       i, u_scoreboard.lane_of(base + i), u_scoreboard.inserted_at(base + i), i - 1, packet_edge));
      end
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_models();
    model_one_class_packet();
    model_sequence_wrap();
    tag_wrap_in_packet();
    rule_scheduler_pattern();
    credit_same_cycle();
    model_guard_bank_collision();
    model_bypass_behind_buffer();
    model_room_at_limit();
    model_slot_read_write();
    model_lane_wrap_order();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    keep_going = $test$plusargs("keep_going");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    cycle = 0;
    hang_check = 1'b1;
    background_reads = 1'b0;
    error_possible = 16'h0;
    error_expected = 16'h0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // Power-up reset of both domains at the minimum length
    // The design's assertions are held off until this reset has acted,
    // since a random power-up state breaks them before it.
    $assertoff;
    #0.3;
    fork
      core_reset(RESET_MIN_NS);
      apb_reset(RESET_MIN_NS);
    join
    $asserton;
    fork
      background_loop();
    join_none
    recover("power-up reset");
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "traffic":  test_traffic();
      "resets":   test_resets();
      "bridge":   test_bridge();
      "startup":  test_startup();
      "rules":    test_rules();
      "review":   test_review();
      "credits":  test_credits();
      "models":   test_models();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    background_reads = 1'b0;
    write_ctrl(CTRL_RESET);
    drain("end of test");
    quiet_check("end of test");
    $display("%0d micro-ops accepted and inserted since the last core reset, %0d clk cycles",
             u_scoreboard.accepted_uops, cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
