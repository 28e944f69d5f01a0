// ============================================================================
// dq_queue.sv : collapsing queue and one-cycle pick of four banks
// ============================================================================
module dq_queue #(
  parameter int QUEUE_DEPTH    = 32,
  parameter int SCHED_CAPACITY = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  new_valid,
  input  logic [43:0] new_age,
  input  logic [7:0]  new_class,
  input  logic [7:0]  new_bank,
  input  logic [23:0] new_slot,
  input  logic [31:0] new_seq,
  input  logic [31:0] next_seq,
  input  logic [3:0]  credit_ok,
  output logic [15:0] spend,
  output logic [3:0]  pick_valid,
  output logic [23:0] pick_slot,
  output logic [7:0]  pick_class,
  output logic [43:0] pick_age,
  output logic [23:0] pick_position
);

  // Entry word: window, seq, slot, bank, class, age
  localparam int ENTRY_BITS = 30;
  localparam int WINDOW     = SCHED_CAPACITY - 4;

  // The distance is formed by a carry-lookahead subtraction, since the
  // oldest number arrives late from the class tree and a ripple borrow took
  // a third of the window path.
  function automatic logic in_window(logic [7:0] seq, logic [7:0] oldest);
    logic [7:0] generate_term;
    logic [7:0] propagate_term;
    logic [8:0] carry;
    logic [7:0] distance;
    generate_term  = seq & ~oldest;
    propagate_term = seq ^ ~oldest;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 7; bit_index >= span; bit_index--) begin
        generate_term[bit_index]  = generate_term[bit_index] | (propagate_term[bit_index] & generate_term[bit_index-span]);
        propagate_term[bit_index] = propagate_term[bit_index] & propagate_term[bit_index-span];
      end
    end
    carry[0] = 1'b1;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      carry[bit_index+1] = generate_term[bit_index] | (propagate_term[bit_index] & carry[0]);
    end
    distance = seq ^ ~oldest ^ carry[7:0];
    return distance <= 8'(WINDOW);
  endfunction

  // Counts of up to four picks are kept one-hot, so that each shift select
  // is one product of the four bank terms rather than a sum and a compare.
  function automatic logic [4:0] count_one_hot(logic [3:0] bits);
    logic [4:0] count;
    count = '0;
    for (int pattern = 0; pattern < 16; pattern++) begin
      if (bits == 4'(pattern)) begin
        count[$countones(4'(pattern))] = 1'b1;
      end
    end
    return count;
  endfunction

  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] entry_window;
  logic [7:0]             entry_seq       [QUEUE_DEPTH];
  logic [5:0]             entry_slot      [QUEUE_DEPTH];
  logic [1:0]             entry_bank      [QUEUE_DEPTH];
  logic [1:0]             entry_class     [QUEUE_DEPTH];
  logic [10:0]            entry_age       [QUEUE_DEPTH];
  localparam int TREE_LEAVES = 1 << $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0] class_match     [4];
  logic                   node_any        [4][2*TREE_LEAVES];
  logic [7:0]             node_seq        [4][2*TREE_LEAVES];
  logic [7:0]             oldest_seq_next [4];
  logic [ENTRY_BITS-1:0]  source          [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  new_entry       [4];
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] request         [4];
  logic [QUEUE_DEPTH-1:0] below           [4];
  logic [QUEUE_DEPTH-1:0] first           [4];
  logic [3:0]             any;
  logic [QUEUE_DEPTH:0]   remove_edge     [4][5];
  logic [QUEUE_DEPTH:0]   stage_valid     [5];
  logic [ENTRY_BITS-1:0]  stage_entry     [5][QUEUE_DEPTH+1];
  logic                   pick_node_any   [4][2*TREE_LEAVES];
  logic [1:0]             pick_node_class [4][2*TREE_LEAVES];
  logic [4:0]             pick_count;
  logic [QUEUE_DEPTH:0]   tail_edge;
  logic [QUEUE_DEPTH-1:0] insert_select   [4];
  logic [ENTRY_BITS-1:0]  insert_entry    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [ENTRY_BITS-1:0]  next_entry      [QUEUE_DEPTH];
  logic [23:0]            pick_slot_next;
  logic [7:0]             pick_class_next;
  logic [43:0]            pick_age_next;
  logic [23:0]            pick_position_next;

  // --------------------------------------------------------------------------
  // Oldest queued sequence number per class
  // --------------------------------------------------------------------------

  // Each entry's window bit is computed against next cycle's oldest number and
  // registered with the entry, so the pick loop starts from a flop instead of
  // a subtraction.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        class_match[q][j] = valid[j] & (entry_class[j] == 2'(q));
      end
    end
  end

  // The oldest entry of a class is found by a tree of two-way selects that
  // keeps the lower index of each pair. A prefix and a one-hot select over
  // the whole queue took twice the depth on the window path.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      node_any[q][0] = 1'b0;
      node_seq[q][0] = '0;
      for (int n = 0; n < TREE_LEAVES; n++) begin
        if (n < QUEUE_DEPTH) begin
          node_any[q][TREE_LEAVES+n] = class_match[q][n];
          node_seq[q][TREE_LEAVES+n] = entry_seq[n];
        end else begin
          node_any[q][TREE_LEAVES+n] = 1'b0;
          node_seq[q][TREE_LEAVES+n] = '0;
        end
      end
      for (int n = TREE_LEAVES - 1; n >= 1; n--) begin
        node_any[q][n] = node_any[q][2*n] | node_any[q][2*n+1];
        node_seq[q][n] = node_any[q][2*n] ? node_seq[q][2*n] : node_seq[q][2*n+1];
      end
      oldest_seq_next[q] = node_any[q][1] ? node_seq[q][1] : next_seq[8*q +: 8];
    end
  end

  // Window test of every source of the shift
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      source[j] = {in_window(entry_seq[j], oldest_seq_next[entry_class[j]]),
                   entry_seq[j], entry_slot[j], entry_bank[j], entry_class[j], entry_age[j]};
    end
    for (int r = 0; r < 4; r++) begin
      new_entry[r] = {in_window(new_seq[8*r +: 8], oldest_seq_next[new_class[2*r +: 2]]),
                      new_seq[8*r +: 8], new_slot[6*r +: 6], new_bank[2*r +: 2],
                      new_class[2*r +: 2], new_age[11*r +: 11]};
    end
  end

  // --------------------------------------------------------------------------
  // Pick loop
  // --------------------------------------------------------------------------

  // Eligibility
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      eligible[j] = valid[j] & entry_window[j] & credit_ok[entry_class[j]];
    end
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        request[b][j] = eligible[j] & (entry_bank[j] == 2'(b));
      end
    end
  end

  // Oldest eligible entry of each bank
  for (genvar b = 0; b < 4; b++) begin : g_pick
    dq_pick_prefix #(
      .WIDTH (QUEUE_DEPTH)
    ) u_prefix (
      .request (request[b]),
      .below   (below[b]),
      .any     (any[b])
    );

    assign first[b] = request[b] & ~below[b];
  end

  always_comb begin
    pick_count = count_one_hot(any);
  end

  // First free entry before the pick
  always_comb begin
    tail_edge[0]           = ~valid[0];
    tail_edge[QUEUE_DEPTH] = valid[QUEUE_DEPTH-1];
    for (int m = 1; m < QUEUE_DEPTH; m++) begin
      tail_edge[m] = valid[m-1] & ~valid[m];
    end
  end

  // Tail-insert selects
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      insert_select[r] = '0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 5; k++) begin
          if ((i + k - r >= 0) && (i + k - r <= QUEUE_DEPTH)) begin
            insert_select[r][i] = insert_select[r][i] | (new_valid[r] & pick_count[k] & tail_edge[i+k-r]);
          end
        end
      end
    end
  end

  // The picked entries leave in four two-way stages, one per bank. Each
  // stage moves down by one every entry at or above its bank's pick, and
  // carries the later banks' pick edges along, so that a stage's select is
  // the edge as it stands after the stages before it. A one-hot select over
  // five sources from a count of the picks below took longer.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      remove_edge[b][0] = {any[b], any[b], below[b][QUEUE_DEPTH-1:1]};
    end
    stage_valid[0] = {1'b0, valid};
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      stage_entry[0][j] = source[j];
    end
    stage_entry[0][QUEUE_DEPTH] = '0;

    for (int stage = 0; stage < 4; stage++) begin
      for (int b = 0; b < 4; b++) begin
        remove_edge[b][stage+1] = remove_edge[b][stage];
      end
      stage_valid[stage+1] = stage_valid[stage];
      stage_entry[stage+1] = stage_entry[stage];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (remove_edge[stage][stage][i]) begin
          stage_valid[stage+1][i] = stage_valid[stage][i+1];
          stage_entry[stage+1][i] = stage_entry[stage][i+1];
          for (int b = stage + 1; b < 4; b++) begin
            remove_edge[b][stage+1][i] = remove_edge[b][stage][i+1];
          end
        end
      end
    end
  end

  // Survivors and tail inserts
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      insert_entry[i] = '0;
      for (int r = 0; r < 4; r++) begin
        insert_entry[i] = insert_entry[i] | ({ENTRY_BITS{insert_select[r][i]}} & new_entry[r]);
      end
      next_valid[i] = stage_valid[4][i] | (|{insert_select[3][i], insert_select[2][i], insert_select[1][i], insert_select[0][i]});
      next_entry[i] = ({ENTRY_BITS{stage_valid[4][i]}} & stage_entry[4][i]) | insert_entry[i];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // An entry loads only when it holds a micro-op or can take a new one.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic                  stored_valid;
    logic [ENTRY_BITS-1:0] stored_entry;

    if (i < 4) begin : g_head
      assign entry_enable = valid[i] | (|new_valid) | ~rst_n;
    end else begin : g_body
      assign entry_enable = valid[i] | ((|new_valid) & valid[i-4]) | ~rst_n;
    end

    dq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= next_valid[i];
      end
    end

    always_ff @(posedge entry_clk) begin
      stored_entry <= next_entry[i];
    end

    assign valid[i]        = stored_valid;
    assign entry_window[i] = stored_entry[29];
    assign entry_seq[i]    = stored_entry[28:21];
    assign entry_slot[i]   = stored_entry[20:15];
    assign entry_bank[i]   = stored_entry[14:13];
    assign entry_class[i]  = stored_entry[12:11];
    assign entry_age[i]    = stored_entry[10:0];
  end

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------

  always_comb begin
    pick_slot_next     = '0;
    pick_class_next    = '0;
    pick_age_next      = '0;
    pick_position_next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        pick_slot_next[6*b +: 6]     = pick_slot_next[6*b +: 6]     | ({6{first[b][j]}}  & entry_slot[j]);
        pick_class_next[2*b +: 2]    = pick_class_next[2*b +: 2]    | ({2{first[b][j]}}  & entry_class[j]);
        pick_age_next[11*b +: 11]    = pick_age_next[11*b +: 11]    | ({11{first[b][j]}} & entry_age[j]);
        pick_position_next[6*b +: 6] = pick_position_next[6*b +: 6] | ({6{first[b][j]}}  & 6'(j));
      end
    end
  end

  // Credits spent by class and bank take the class of each bank's pick from
  // a tree over the requests, in parallel with the prefix, which keeps the
  // credit update short.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_node_any[b][0]   = 1'b0;
      pick_node_class[b][0] = '0;
      for (int n = 0; n < TREE_LEAVES; n++) begin
        if (n < QUEUE_DEPTH) begin
          pick_node_any[b][TREE_LEAVES+n]   = request[b][n];
          pick_node_class[b][TREE_LEAVES+n] = entry_class[n];
        end else begin
          pick_node_any[b][TREE_LEAVES+n]   = 1'b0;
          pick_node_class[b][TREE_LEAVES+n] = '0;
        end
      end
      for (int n = TREE_LEAVES - 1; n >= 1; n--) begin
        pick_node_any[b][n]   = pick_node_any[b][2*n] | pick_node_any[b][2*n+1];
        pick_node_class[b][n] = pick_node_any[b][2*n] ? pick_node_class[b][2*n] : pick_node_class[b][2*n+1];
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        spend[4*q+b] = pick_node_any[b][1] & (pick_node_class[b][1] == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= any;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot     <= pick_slot_next;
    pick_class    <= pick_class_next;
    pick_age      <= pick_age_next;
    pick_position <= pick_position_next;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($countones(valid) - $countones(any) + $countones(new_valid)) <= QUEUE_DEPTH
  );

endmodule
