// ============================================================================
// dq_bridge_apb.sv : pclk half of the register bridge
// ============================================================================
module dq_bridge_apb (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] start_command,
  input  logic        acknowledge,
  output logic        idle,
  output logic        done,
  output logic        request,
  output logic [19:0] command
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // Four phases: request rises, acknowledge rises, request falls, acknowledge
  // falls. Neither reset can raise a level, so a reset on one side alone ends
  // a transfer without a false acknowledge or a repeated command.
  logic acknowledge_seen;

  dq_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset    (reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // One decision loads the command and raises the request, so that a
  // request never goes out without its own command.
  logic load;

  assign idle = !request && !acknowledge_seen;
  assign done = request && acknowledge_seen;
  assign load = start && idle && !reset;

  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Held command
  // --------------------------------------------------------------------------
  // The command has no reset, and its gate opens only on a load, so that a
  // reset never changes it while the clk side may still be sampling it.
  logic command_clk;

  dq_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= start_command;
  end

endmodule
