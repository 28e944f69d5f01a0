// ============================================================================
// reset_sweep_tb.sv : reset edge sweep on the top netlist with delays
// ============================================================================
`timescale 1ps/1ps

module reset_sweep_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint CLK_PS        = 1250;
  localparam longint PCLK_PS       = 8 * CLK_PS;
  localparam longint RESET_PS      = 50000;
  localparam longint READY_PS      = 600000;
  localparam int     ACCESS_CYCLES = 40;

  localparam logic [11:0] OFFSET_CTRL   = 12'h004;
  localparam logic [11:0] OFFSET_ERROR  = 12'h00C;

  localparam logic [31:0] CTRL_BEFORE   = 32'h0000_010C;
  localparam logic [31:0] CTRL_WRITTEN  = 32'h0000_0103;
  localparam logic [15:0] ERROR_READ    = 16'hB4D2;
  localparam logic [15:0] ERROR_CLEARED = 16'h5A3C;
  localparam logic [15:0] ERROR_LATER   = 16'h2C81;
  localparam logic [15:0] ERROR_SWEPT   = 16'h1042;

  // Offsets of the reset's fall from the edge P, one trial each:
  // first_ps, first_ps + step_ps, ... up to last_ps, or up to after_ps past
  // the delay from pclk to apb_pready if that is later, because a clock
  // tree delays the registers' edges against the edge at the pin.
  //
  // A second window, from previous_first_ps in steps of previous_step_ps
  // to the same end, is placed around the edge before P, where the reset
  // registers choose between the two outcomes. It starts 1.25 ns before
  // that edge, the constrained delay from the pins to those registers. Its
  // steps are coarser, because each choice there is made by one register
  // and the outcome changes once. The races between unlike paths, which
  // need 2 ps steps, act at P.
  string  sweep_case;
  longint first_ps;
  longint last_ps;
  longint after_ps;
  longint step_ps;
  longint previous_first_ps;
  longint previous_step_ps;
  longint pclk_phase_ps;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  crd_return [4];
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire          ren_ready;
  wire  [3:0]   ins_valid [4];
  wire  [43:0]  ins_age [4];
  wire  [255:0] ins_uop [4];
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [20:0]  scan_out;

  dq_bank dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .ren_valid     (1'b0),
    .ren_count     (4'd0),
    .ren_uop       (512'd0),
    .ren_ready     (ren_ready),
    .ins_c0_valid  (ins_valid[0]),
    .ins_c0_age    (ins_age[0]),
    .ins_c0_uop    (ins_uop[0]),
    .ins_c1_valid  (ins_valid[1]),
    .ins_c1_age    (ins_age[1]),
    .ins_c1_uop    (ins_uop[1]),
    .ins_c2_valid  (ins_valid[2]),
    .ins_c2_age    (ins_age[2]),
    .ins_c2_uop    (ins_uop[2]),
    .ins_c3_valid  (ins_valid[3]),
    .ins_c3_age    (ins_age[3]),
    .ins_c3_uop    (ins_uop[3]),
    .crd_c0_return (crd_return[0]),
    .crd_c1_return (crd_return[1]),
    .crd_c2_return (crd_return[2]),
    .crd_c3_return (crd_return[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // pclk is exactly eight clk periods, so every trial, which starts at a
  // multiple of PCLK_PS, sees both clocks in the same phase.
  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("pclk_phase_ps=%d", pclk_phase_ps)) begin
      pclk_phase_ps = 5300;
    end
    #(pclk_phase_ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  longint last_pclk_rise;
  longint pready_edge;
  longint pready_delay;

  always @(posedge pclk) begin
    last_pclk_rise = $time;
  end

  always @(posedge apb_pready) begin
    pready_edge  = last_pclk_rise;
    pready_delay = $time - last_pclk_rise;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  longint trial_start;
  longint reset_fall;

  // Both resets asserted together, held, and released together
  task automatic reset_both();
    #(PCLK_PS - $time % PCLK_PS);
    trial_start = $time;
    #100;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_PS);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic wait_ready(output bit ready);
    longint limit;
    limit = $time + READY_PS;
    ready = 1'b0;
    while (!ready && $time < limit) begin
      @(posedge clk);
      ready = ren_ready === 1'b1;
    end
  endtask

  // One cycle of credit returns, one credit into each queue of the mask.
  // Every counter stands at capacity, so each return is an error.
  task automatic return_credits(input logic [15:0] mask);
    @(negedge clk);
    for (int cluster = 0; cluster < 4; cluster++) begin
      for (int queue = 0; queue < 4; queue++) begin
        crd_return[cluster][3 * queue +: 3] = {2'b00, mask[4 * cluster + queue]};
      end
    end
    @(negedge clk);
    for (int cluster = 0; cluster < 4; cluster++) begin
      crd_return[cluster] = '0;
    end
    repeat (8) @(negedge clk);
  endtask

  // APB3 access. The master samples at the rising edge and changes on the
  // falling one. abandon ends the access at the next falling edge when
  // presetn is low, as a master reset with the block would.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input bit abandon, output bit done, output logic slverr,
                            output logic [31:0] rdata, output longint judge, output int waits);
    done   = 1'b0;
    slverr = 1'bx;
    rdata  = 'x;
    waits  = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    judge = $time;
    while (!done && waits < ACCESS_CYCLES && !(abandon && presetn !== 1'b1)) begin
      if (apb_pready === 1'b1) begin
        done   = 1'b1;
        slverr = apb_pslverr;
        rdata  = apb_prdata;
      end else begin
        waits = waits + 1;
        @(posedge pclk);
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  task automatic fall_at(input longint when, input bit core);
    fork
      begin
        #(when - $time);
        reset_fall = $time;
        if (core) begin
          rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
      end
    join_none
  endtask

  // An access that outlasts the minimum reset length releases the reset at
  // once, because a negative delay would wait without end.
  task automatic hold_reset();
    if (reset_fall + RESET_PS > $time) begin
      #(reset_fall + RESET_PS - $time);
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Each trial reports one line. reference is a trial without the swept
  // reset, which gives the edge P relative to the trial's start.
  longint edge_p;
  string  window;
  int     trials;
  int     failures;

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  function automatic longint fall_edge();
    return window == "P" ? edge_p : edge_p - PCLK_PS;
  endfunction

  task automatic report(input bit reference, input longint offset, input string outcome,
                        input string detail, input string failure);
    string kind;
    string verdict;
    kind    = "trial";
    verdict = "pass";
    if (reference) begin
      kind = "reference";
    end
    if (failure != "") begin
      failures = failures + 1;
      verdict  = {"FAIL ", failure};
    end
    $display("%s case=%s edge=%s offset_ps=%0d outcome=%s %s verdict=%s", kind, sweep_case, window, offset,
             outcome, detail, verdict);
  endtask

  // rst_n falls around the edge at which a CTRL write completes. The write
  // must complete OKAY with CTRL reading the new value after the reset, or
  // with an error and CTRL unchanged.
  task automatic trial_write(input bit reference, input longint offset);
    bit          ready;
    bit          done;
    logic        slverr;
    logic [31:0] rdata;
    logic [31:0] control;
    longint      judge;
    int          waits;
    string       outcome;
    string       failure;

    reset_both();
    wait_ready(ready);
    if (!ready) begin
      report(reference, offset, "none", "", "ren_ready never rose after the resets");
      return;
    end
    apb_access(1'b1, OFFSET_CTRL, CTRL_BEFORE, 1'b0, done, slverr, rdata, judge, waits);
    if (!done || slverr !== 1'b0) begin
      report(reference, offset, "none", "", "first CTRL write did not complete OKAY");
      return;
    end

    if (!reference) begin
      fall_at(trial_start + fall_edge() + offset, 1'b1);
    end
    apb_access(1'b1, OFFSET_CTRL, CTRL_WRITTEN, 1'b0, done, slverr, rdata, judge, waits);
    if (reference) begin
      edge_p = pready_edge - trial_start;
    end else begin
      hold_reset();
      rst_n = 1'b1;
    end
    repeat (6) @(posedge pclk);
    begin
      bit          read_done;
      logic        read_error;
      longint      read_judge;
      int          read_waits;
      apb_access(1'b0, OFFSET_CTRL, 32'd0, 1'b0, read_done, read_error, control, read_judge, read_waits);
      if (!read_done || read_error !== 1'b0) begin
        control = 'x;
      end
    end

    outcome = !done ? "none" : slverr === 1'b0 ? "okay" : slverr === 1'b1 ? "error" : "unknown";
    failure = "";
    if (!done) begin
      failure = "write never completed";
    end else if (slverr === 1'b0 && !(rdata === 32'd0 && control === CTRL_WRITTEN)) begin
      failure = "OKAY write without the new CTRL";
    end else if (slverr === 1'b1 && !(rdata === 32'd0 && control === CTRL_BEFORE)) begin
      failure = "refused write changed CTRL";
    end else if (slverr !== 1'b0 && slverr !== 1'b1) begin
      failure = "unknown pslverr";
    end else if (reference && slverr !== 1'b0) begin
      failure = "reference write refused";
    end
    report(reference, offset, outcome,
           $sformatf("pslverr=%b prdata=%s ctrl=%s waits=%0d", slverr, hex(rdata), hex(control), waits),
           failure);
  endtask

  // rst_n falls around the edge at which a read of ERROR completes.
  task automatic trial_read(input bit reference, input longint offset);
    bit          ready;
    bit          done;
    logic        slverr;
    logic [31:0] rdata;
    longint      judge;
    int          waits;
    string       outcome;
    string       failure;

    reset_both();
    wait_ready(ready);
    if (!ready) begin
      report(reference, offset, "none", "", "ren_ready never rose after the resets");
      return;
    end
    return_credits(ERROR_READ);

    if (!reference) begin
      fall_at(trial_start + fall_edge() + offset, 1'b1);
    end
    apb_access(1'b0, OFFSET_ERROR, 32'd0, 1'b0, done, slverr, rdata, judge, waits);
    if (reference) begin
      edge_p = pready_edge - trial_start;
    end

    outcome = !done ? "none" : slverr === 1'b0 ? "okay" : slverr === 1'b1 ? "error" : "unknown";
    failure = "";
    if (!done) begin
      failure = "read never completed";
    end else if (slverr === 1'b0 && rdata !== {16'd0, ERROR_READ}) begin
      failure = "OKAY read with other data";
    end else if (slverr === 1'b1 && rdata !== 32'd0) begin
      failure = "refused read with data";
    end else if (slverr !== 1'b0 && slverr !== 1'b1) begin
      failure = "unknown pslverr";
    end else if (reference && slverr !== 1'b0) begin
      failure = "reference read refused";
    end
    report(reference, offset, outcome,
           $sformatf("pslverr=%b prdata=%s waits=%0d", slverr, hex(rdata), waits), failure);
  endtask

  // presetn falls around the edge at which a write of 1s to ERROR_SWEPT
  // starts a bridge transfer, after a write of 1s to all of ERROR. The
  // errors of ERROR_LATER flagged since must still be set once presetn has
  // been released, and ERROR_SWEPT is either all cleared (the transfer
  // reached the core) or all set (it was dropped).
  task automatic trial_bridge(input bit reference, input longint offset);
    bit          ready;
    bit          done;
    logic        slverr;
    logic [31:0] rdata;
    logic [31:0] error_bits;
    longint      judge;
    int          waits;
    string       outcome;
    string       failure;

    reset_both();
    wait_ready(ready);
    if (!ready) begin
      report(reference, offset, "none", "", "ren_ready never rose after the resets");
      return;
    end
    return_credits(ERROR_CLEARED);
    apb_access(1'b1, OFFSET_ERROR, 32'h0000_FFFF, 1'b0, done, slverr, rdata, judge, waits);
    if (!done || slverr !== 1'b0) begin
      report(reference, offset, "none", "", "ERROR write did not complete OKAY");
      return;
    end
    return_credits(ERROR_LATER | ERROR_SWEPT);

    if (!reference) begin
      fall_at(trial_start + fall_edge() + offset, 1'b0);
    end
    apb_access(1'b1, OFFSET_ERROR, {16'd0, ERROR_SWEPT}, 1'b1, done, slverr, rdata, judge, waits);
    if (reference) begin
      edge_p = judge - trial_start;
    end else begin
      hold_reset();
      presetn = 1'b1;
    end
    @(posedge pclk);
    begin
      bit          read_done;
      logic        read_error;
      longint      read_judge;
      int          read_waits;
      apb_access(1'b0, OFFSET_ERROR, 32'd0, 1'b0, read_done, read_error, error_bits, read_judge, read_waits);
      if (!read_done || read_error !== 1'b0) begin
        error_bits = 'x;
      end
    end

    outcome = error_bits === {16'd0, ERROR_LATER} ? "executed" :
              error_bits === {16'd0, ERROR_LATER | ERROR_SWEPT} ? "dropped" : "other";
    failure = "";
    if (error_bits === 'x) begin
      failure = "ERROR read after presetn did not complete OKAY";
    end else if ((error_bits[15:0] & ERROR_LATER) !== ERROR_LATER) begin
      failure = "errors flagged after the ERROR write were cleared";
    end else if (outcome == "other") begin
      failure = "write of ERROR_SWEPT split or other bits changed";
    end else if (reference && !(done && slverr === 1'b0 && waits <= 6 && outcome == "executed")) begin
      failure = "reference write of ERROR not a plain bridge transfer";
    end
    report(reference, offset, outcome, $sformatf("apb=%s error=%s waits=%0d", done ? "done" : "abandoned",
           hex(error_bits), waits), failure);
  endtask

  task automatic run_trial(input bit reference, input longint offset);
    if (sweep_case == "write") begin
      trial_write(reference, offset);
    end else if (sweep_case == "read") begin
      trial_read(reference, offset);
    end else if (sweep_case == "bridge") begin
      trial_bridge(reference, offset);
    end else begin
      $fatal(1, "unknown case %s", sweep_case);
    end
    trials = trials + 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // Each case of the list runs its reference first and again last, so that
  // a start state that drifts between trials shows as a moved edge P.
  initial begin
    string  cases;
    longint offset;
    longint last;
    longint first_edge;
    int     start;

    for (int cluster = 0; cluster < 4; cluster++) begin
      crd_return[cluster] = '0;
    end
    trials   = 0;
    failures = 0;
    if (!$value$plusargs("cases=%s", cases)) cases = "write,read,bridge";
    if (!$value$plusargs("first_ps=%d", first_ps)) first_ps = -1000;
    if (!$value$plusargs("last_ps=%d", last_ps)) last_ps = 20;
    if (!$value$plusargs("after_ps=%d", after_ps)) after_ps = 20;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 2;
    if (!$value$plusargs("previous_first_ps=%d", previous_first_ps)) previous_first_ps = -1250;
    if (!$value$plusargs("previous_step_ps=%d", previous_step_ps)) previous_step_ps = 10;

    start = 0;
    for (int index = 0; index <= cases.len(); index++) begin
      if (index == cases.len() || cases.substr(index, index) == ",") begin
        sweep_case = cases.substr(start, index - 1);
        start      = index + 1;
        failures   = 0;
        window     = "P";
        run_trial(1'b1, 0);
        first_edge = edge_p;
        last       = last_ps > pready_delay + after_ps ? last_ps : pready_delay + after_ps;
        $display("edge case=%s edge_ps=%0d pready_delay_ps=%0d last_ps=%0d", sweep_case, edge_p,
                 pready_delay, last);
        if (failures > 0) begin
          $display("SWEEP SKIPPED case=%s after a failed reference", sweep_case);
          continue;
        end
        for (offset = first_ps; offset <= last; offset += step_ps) begin
          run_trial(1'b0, offset);
        end
        window = "P-10ns";
        for (offset = previous_first_ps; offset <= last; offset += previous_step_ps) begin
          run_trial(1'b0, offset);
        end
        window = "P";
        run_trial(1'b1, 0);
        if (edge_p != first_edge) begin
          $display("reference case=%s edge moved from %0d to %0d ps", sweep_case, first_edge, edge_p);
        end
        $display("SWEEP DONE case=%s trials=%0d", sweep_case, trials);
      end
    end
    $finish;
  end

endmodule
