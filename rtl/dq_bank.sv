// ============================================================================
// dq_bank.sv : dispatch queue bank, top level
// ============================================================================
module dq_bank (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         ren_valid,
  input  logic [3:0]   ren_count,
  input  logic [511:0] ren_uop,
  output logic         ren_ready,

  output logic [3:0]   ins_c0_valid,
  output logic [43:0]  ins_c0_age,
  output logic [255:0] ins_c0_uop,
  output logic [3:0]   ins_c1_valid,
  output logic [43:0]  ins_c1_age,
  output logic [255:0] ins_c1_uop,
  output logic [3:0]   ins_c2_valid,
  output logic [43:0]  ins_c2_age,
  output logic [255:0] ins_c2_uop,
  output logic [3:0]   ins_c3_valid,
  output logic [43:0]  ins_c3_age,
  output logic [255:0] ins_c3_uop,

  input  logic [11:0]  crd_c0_return,
  input  logic [11:0]  crd_c1_return,
  input  logic [11:0]  crd_c2_return,
  input  logic [11:0]  crd_c3_return,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 16 to 20 feed the top's own chains, which the flow stitches.
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // Equal to the partition's default, which is instantiated without override.
  localparam int QUEUE_DEPTH = 32;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst_n_on_pclk;
  logic core_reset;
  logic apb_reset;
  logic core_reset_on_pclk;
  logic apb_reset_on_clk;

  dq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n_sync)
  );

  dq_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_rst_n_sync)
  );

  // The pclk side takes the core reset from its own synchronizer, which
  // releases two pclk edges after rst_n rises, when the core side is
  // already out of reset.
  dq_reset_sync u_core_reset_on_pclk (
    .clk         (pclk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n_on_pclk)
  );

  // Reset registers. The synchronizers assert asynchronously, so their
  // outputs only gate ports and feed these registers. Every other register
  // and clock-gate enable of a domain takes its reset from the register of
  // that domain, which changes at one edge for all of them; a register that
  // a reset does not clear then never sees that reset's assertion at some
  // of its inputs and not at others.
  always_ff @(posedge clk) begin
    core_reset <= !core_rst_n_sync;
  end

  always_ff @(posedge pclk) begin
    apb_reset          <= !apb_rst_n_sync;
    core_reset_on_pclk <= !core_rst_n_on_pclk;
  end

  // The core side needs the APB reset only to clear its half of the bridge,
  // so a two-flop synchronizer that no reset clears is enough.
  dq_sync u_apb_reset_on_clk (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (!apb_rst_n_sync),
    .data_out (apb_reset_on_clk)
  );

  // Each partition is released by its own register at its west edge, and
  // held from the instant the core synchronizer asserts, so that its reset
  // register samples a known low at its first edge. The gate is timed as a
  // reset path.
  logic [3:0] cluster_release;
  logic [3:0] cluster_rst_n;

  always_ff @(posedge clk) begin
    cluster_release <= {4{core_rst_n_sync}};
  end

  assign cluster_rst_n = cluster_release & {4{core_rst_n_sync}};

  // Copy of the reset register inside each partition. The rename port waits
  // for it, because a partition leaves reset one edge after its rst_n pin.
  logic clusters_running;

  always_ff @(posedge clk) begin
    clusters_running <= &cluster_rst_n;
  end

  // ==========================================================================
  // Rename port, head queue and group buffer
  // ==========================================================================
  logic            ren_ready_q;
  logic [3:0]      accept_count;
  logic            buffer_write;
  logic [2:0]      buffer_last;
  logic            buffer_read;
  logic [7:0]      buffer_held;
  logic            buffer_read_valid;
  logic [2:0]      buffer_read_last;
  logic [511:0]    buffer_read_uop;
  logic            head_valid;
  logic [511:0]    head_uop;
  logic [7:0][1:0] head_classes;
  logic [7:0]      head_unsent;
  logic [7:0]      head_first;
  logic [3:0][7:0] head_class_all;
  logic [3:0][3:0] head_class_first;
  logic [3:0]      head_total;
  logic            head_fits;
  logic            head_free;
  logic            head_partial;
  logic [7:0]      groups_held;
  logic            control_valid;
  logic            control_arriving;
  logic            intake_enable;

  // The port opens in the cycle after CTRL arrives, once the partitions are
  // out of reset.
  assign intake_enable = (control_valid || control_arriving) && clusters_running;

  // ren_ready is gated by the asynchronously asserting reset synchronizer,
  // because its register resets only at a later edge. Timed as a reset path.
  assign ren_ready = ren_ready_q && core_rst_n_sync;

  dq_head_queue u_head_queue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .intake_enable     (intake_enable),
    .ren_valid         (ren_valid),
    .ren_count         (ren_count),
    .ren_uop           (ren_uop),
    .ren_ready         (ren_ready_q),
    .accept_count      (accept_count),
    .buffer_write      (buffer_write),
    .buffer_last       (buffer_last),
    .buffer_read       (buffer_read),
    .buffer_held       (buffer_held),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_last  (buffer_read_last),
    .buffer_read_uop   (buffer_read_uop),
    .head_free         (head_free),
    .head_partial      (head_partial),
    .head_valid        (head_valid),
    .head_uop          (head_uop),
    .head_classes      (head_classes),
    .head_unsent       (head_unsent),
    .head_first        (head_first),
    .head_class_all    (head_class_all),
    .head_class_first  (head_class_first),
    .head_total        (head_total),
    .head_fits         (head_fits),
    .groups_held       (groups_held)
  );

  dq_group_buffer u_group_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (buffer_write),
    .write_last  (buffer_last),
    .write_uop   (ren_uop),
    .read_issue  (buffer_read),
    .held        (buffer_held),
    .read_valid  (buffer_read_valid),
    .read_last   (buffer_read_last),
    .read_uop    (buffer_read_uop)
  );

  // ==========================================================================
  // Steering and occupancy
  // ==========================================================================
  logic [3:0]                cluster_enable_next;
  logic                      dispatch_enable_next;
  logic [3:0]                eligible;
  logic [3:0][3:0][3:0]      ranked_before;
  logic [3:0][3:0][2:0]      sent_class;
  logic [3:0][2:0]           sent_total;
  logic [511:0]              steer_uop;
  logic [7:0][10:0]          steer_age;
  logic [3:0][3:0][7:0]      slot_lane;
  logic [3:0][3:0][1:0]      slot_class;
  logic [3:0][3:0]           xbar_valid;
  logic [3:0][43:0]          xbar_age;
  logic [3:0][255:0]         xbar_uop;
  logic [3:0][3:0][1:0]      xbar_class;
  logic [3:0][3:0]           pick_valid;
  logic [3:0][3:0][1:0]      pick_class;
  logic [3:0][3:0][3:0][5:0] bank_count;
  logic [3:0][5:0]           occupancy;

  dq_steering u_steering (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .eligible         (eligible),
    .ranked_before    (ranked_before),
    .head_valid       (head_valid),
    .head_uop         (head_uop),
    .head_classes     (head_classes),
    .head_unsent      (head_unsent),
    .head_first       (head_first),
    .head_class_all   (head_class_all),
    .head_class_first (head_class_first),
    .head_total       (head_total),
    .head_fits        (head_fits),
    .head_free        (head_free),
    .head_partial     (head_partial),
    .sent_class       (sent_class),
    .sent_total       (sent_total),
    .steer_uop        (steer_uop),
    .steer_age        (steer_age),
    .slot_lane        (slot_lane),
    .slot_class       (slot_class)
  );

  dq_occupancy #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_occupancy (
    .clk                  (clk),
    .reset                (core_reset),
    .sent_class           (sent_class),
    .sent_total           (sent_total),
    .loaded_valid         (xbar_valid),
    .loaded_class         (xbar_class),
    .pick_valid           (pick_valid),
    .pick_class           (pick_class),
    .cluster_enable_next  (cluster_enable_next),
    .dispatch_enable_next (dispatch_enable_next),
    .eligible             (eligible),
    .ranked_before        (ranked_before),
    .bank_count           (bank_count),
    .total                (occupancy)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_crossbar
    dq_crossbar u_crossbar (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .steer_uop  (steer_uop),
      .steer_age  (steer_age),
      .slot_lane  (slot_lane[k]),
      .slot_class (slot_class[k]),
      .bank_count (bank_count[k]),
      .xbar_class (xbar_class[k]),
      .xbar_valid (xbar_valid[k]),
      .xbar_age   (xbar_age[k]),
      .xbar_uop   (xbar_uop[k])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================
  logic [3:0][3:0]   ins_valid;
  logic [3:0][43:0]  ins_age;
  logic [3:0][255:0] ins_uop;
  logic [3:0][11:0]  crd_return;
  logic [3:0][3:0]   return_error;
  logic [3:0][3:0]   cluster_scan_out;

  assign crd_return = {crd_c3_return, crd_c2_return, crd_c1_return, crd_c0_return};

  dq_cluster u_cluster0 (
    .clk               (clk),
    .rst_n             (cluster_rst_n[0]),
    .xbar_valid        (xbar_valid[0]),
    .xbar_age          (xbar_age[0]),
    .xbar_uop          (xbar_uop[0]),
    .pick_valid        (pick_valid[0]),
    .pick_class        (pick_class[0]),
    .ins_valid         (ins_valid[0]),
    .ins_age           (ins_age[0]),
    .ins_uop           (ins_uop[0]),
    .crd_return        (crd_return[0]),
    .stat_return_error (return_error[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (cluster_scan_out[0])
  );

  dq_cluster u_cluster1 (
    .clk               (clk),
    .rst_n             (cluster_rst_n[1]),
    .xbar_valid        (xbar_valid[1]),
    .xbar_age          (xbar_age[1]),
    .xbar_uop          (xbar_uop[1]),
    .pick_valid        (pick_valid[1]),
    .pick_class        (pick_class[1]),
    .ins_valid         (ins_valid[1]),
    .ins_age           (ins_age[1]),
    .ins_uop           (ins_uop[1]),
    .crd_return        (crd_return[1]),
    .stat_return_error (return_error[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (cluster_scan_out[1])
  );

  dq_cluster u_cluster2 (
    .clk               (clk),
    .rst_n             (cluster_rst_n[2]),
    .xbar_valid        (xbar_valid[2]),
    .xbar_age          (xbar_age[2]),
    .xbar_uop          (xbar_uop[2]),
    .pick_valid        (pick_valid[2]),
    .pick_class        (pick_class[2]),
    .ins_valid         (ins_valid[2]),
    .ins_age           (ins_age[2]),
    .ins_uop           (ins_uop[2]),
    .crd_return        (crd_return[2]),
    .stat_return_error (return_error[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (cluster_scan_out[2])
  );

  dq_cluster u_cluster3 (
    .clk               (clk),
    .rst_n             (cluster_rst_n[3]),
    .xbar_valid        (xbar_valid[3]),
    .xbar_age          (xbar_age[3]),
    .xbar_uop          (xbar_uop[3]),
    .pick_valid        (pick_valid[3]),
    .pick_class        (pick_class[3]),
    .ins_valid         (ins_valid[3]),
    .ins_age           (ins_age[3]),
    .ins_uop           (ins_uop[3]),
    .crd_return        (crd_return[3]),
    .stat_return_error (return_error[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (cluster_scan_out[3])
  );

  // Insert valids are gated like ren_ready, because the partitions reset
  // two edges after the synchronizer asserts.
  assign ins_c0_valid = ins_valid[0] & {4{core_rst_n_sync}};
  assign ins_c1_valid = ins_valid[1] & {4{core_rst_n_sync}};
  assign ins_c2_valid = ins_valid[2] & {4{core_rst_n_sync}};
  assign ins_c3_valid = ins_valid[3] & {4{core_rst_n_sync}};
  assign ins_c0_age   = ins_age[0];
  assign ins_c1_age   = ins_age[1];
  assign ins_c2_age   = ins_age[2];
  assign ins_c3_age   = ins_age[3];
  assign ins_c0_uop   = ins_uop[0];
  assign ins_c1_uop   = ins_uop[1];
  assign ins_c2_uop   = ins_uop[2];
  assign ins_c3_uop   = ins_uop[3];

  assign scan_out = {5'd0, cluster_scan_out[3], cluster_scan_out[2], cluster_scan_out[1], cluster_scan_out[0]};

  // ==========================================================================
  // Registers and bridge
  // ==========================================================================
  logic        bridge_start;
  logic [19:0] bridge_start_command;
  logic        bridge_idle;
  logic        bridge_done;
  logic        bridge_request;
  logic [19:0] bridge_command;
  logic        bridge_acknowledge;
  logic [31:0] bridge_response;
  logic        command_valid;
  logic        command_write;
  logic [2:0]  command_index;
  logic [15:0] command_data;
  logic [31:0] register_read_data;
  logic        apb_pready_q;

  assign apb_pready = apb_pready_q && apb_rst_n_sync;

  dq_apb u_apb (
    .pclk            (pclk),
    .reset           (apb_reset),
    .core_reset      (core_reset_on_pclk),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready_q),
    .pslverr         (apb_pslverr),
    .bridge_start    (bridge_start),
    .bridge_command  (bridge_start_command),
    .bridge_idle     (bridge_idle),
    .bridge_done     (bridge_done),
    .bridge_response (bridge_response)
  );

  dq_bridge_apb u_bridge_apb (
    .pclk          (pclk),
    .reset         (apb_reset || core_reset_on_pclk),
    .scan_en       (scan_en),
    .start         (bridge_start),
    .start_command (bridge_start_command),
    .acknowledge   (bridge_acknowledge),
    .idle          (bridge_idle),
    .done          (bridge_done),
    .request       (bridge_request),
    .command       (bridge_command)
  );

  dq_bridge_core u_bridge_core (
    .clk           (clk),
    .reset         (core_reset || apb_reset_on_clk),
    .scan_en       (scan_en),
    .request       (bridge_request),
    .command       (bridge_command),
    .read_data     (register_read_data),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_index (command_index),
    .command_data  (command_data),
    .acknowledge   (bridge_acknowledge),
    .response      (bridge_response)
  );

  dq_bank_registers u_registers (
    .clk                  (clk),
    .reset                (core_reset),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_index        (command_index),
    .command_data         (command_data),
    .read_data            (register_read_data),
    .accept_count         (accept_count),
    .insert_valid         (ins_valid),
    .return_error         (return_error),
    .occupancy            (occupancy),
    .groups_held          (groups_held),
    .cluster_enable_next  (cluster_enable_next),
    .dispatch_enable_next (dispatch_enable_next),
    .control_valid        (control_valid),
    .control_arriving     (control_arriving)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      assert (!(ren_valid && ren_ready));
      assert (ins_c0_valid == 4'd0 && ins_c1_valid == 4'd0 && ins_c2_valid == 4'd0 && ins_c3_valid == 4'd0);
    end
  end

endmodule
