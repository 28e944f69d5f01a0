// ============================================================================
// dq_crossbar.sv : bank choice and lane rotation for one cluster
// ============================================================================
module dq_crossbar (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [511:0]         steer_uop,
  input  logic [7:0][10:0]     steer_age,
  input  logic [3:0][7:0]      slot_lane,
  input  logic [3:0][1:0]      slot_class,
  input  logic [3:0][3:0][5:0] bank_count,
  output logic [3:0][1:0]      xbar_class,
  output logic [3:0]           xbar_valid,
  output logic [43:0]          xbar_age,
  output logic [255:0]         xbar_uop
);

  // --------------------------------------------------------------------------
  // Start bank
  // --------------------------------------------------------------------------
  // Slot j goes to bank (start + j) mod 4. The start is the bank that puts
  // the cycle's micro-ops where their classes hold the fewest entries.
  //
  // The counts take this crossbar's loads one edge late, from its own
  // registers, so that the start choice does not feed the counters in the
  // same cycle. The loads still in the registers are added back here, each
  // as a one-bit term of a cost, which gives the count as of the last edge
  // without a carry chain ahead of the class select.
  //
  // A cost sums distinct class-and-bank counts with their loads, so it never
  // exceeds the cluster's total, which the room flag holds within QUEUE_DEPTH
  // (at most 56). Six bits therefore carry every cost without a wrap.
  logic [3:0]           load_valid;
  logic [3:0]           slot_valid;
  logic [3:0][3:0][5:0] slot_count;
  logic [3:0][3:0]      slot_load;
  logic [3:0][5:0]      cost;
  logic [3:0][3:0]      beats;
  logic [3:0]           start;

  always_comb begin
    // Slot counts and loads
    for (int j = 0; j < 4; j++) begin
      slot_valid[j] = |slot_lane[j];
      slot_count[j] = slot_valid[j] ? bank_count[slot_class[j]] : '0;
      for (int b = 0; b < 4; b++) begin
        slot_load[j][b] = slot_valid[j] && xbar_valid[b] && xbar_class[b] == slot_class[j];
      end
    end

    // Cost of each start
    for (int s = 0; s < 4; s++) begin
      cost[s] = 6'd0;
      for (int j = 0; j < 4; j++) begin
        cost[s] = cost[s] + slot_count[j][(s + j) % 4] + 6'(slot_load[j][(s + j) % 4]);
      end
    end

    // Start s beats start t when it costs less, or as much with s below t.
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (t < s) begin
          beats[s][t] = cost[s] < cost[t];
        end else if (t > s) begin
          beats[s][t] = cost[s] <= cost[t];
        end else begin
          beats[s][t] = 1'b1;
        end
      end
      start[s] = &beats[s];
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------
  // Each slot takes its payload and age from the steered group by its
  // registered lane select, in parallel with the start choice, so only a
  // four-way rotation follows the start.
  logic [3:0][63:0] slot_uop;
  logic [3:0][10:0] slot_age;
  logic [3:0][63:0] lane_uop;
  logic [3:0][10:0] lane_age;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_uop[j] = 64'd0;
      slot_age[j] = 11'd0;
      for (int i = 0; i < 8; i++) begin
        slot_uop[j] = slot_uop[j] | ({64{slot_lane[j][i]}} & steer_uop[64*i +: 64]);
        slot_age[j] = slot_age[j] | ({11{slot_lane[j][i]}} & steer_age[i]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      load_valid[b] = 1'b0;
      lane_uop[b]   = 64'd0;
      lane_age[b]   = 11'd0;
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          load_valid[b] = load_valid[b] | slot_valid[(b - s + 4) % 4];
          lane_uop[b]   = lane_uop[b] | slot_uop[(b - s + 4) % 4];
          lane_age[b]   = lane_age[b] | slot_age[(b - s + 4) % 4];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= 4'd0;
    end else begin
      xbar_valid <= load_valid;
    end
  end

  logic lane_clk;

  dq_clock_gate u_gate (
    .clk         (clk),
    .enable      (|slot_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    xbar_age <= lane_age;
    xbar_uop <= lane_uop;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      xbar_class[b] = xbar_uop[64*b+62 +: 2];
    end
  end

endmodule
