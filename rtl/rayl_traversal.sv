// Traversal control. Every ray slot is free, waiting for a box step, in the
// box pipeline, in the leaf queue or complete, and the masks below hold that
// state. Box steps and triangle tests are picked one cycle before they issue,
// so every SRAM address leaves a flop, and each tester writes back at a fixed
// latency into write slots that are known at issue. Launches take the cycles
// in which no bank has a write-back.
module rayl_traversal
  import rayl_pkg::*;
#(
  parameter int LEAF_ENTRIES = 20,
  parameter int TRI_II = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // launches from beam setup
  input  logic             launch_valid,
  output logic             launch_ready,
  input  logic [137:0]     launch_trav,
  input  logic [91:0]      launch_hit,

  // node buffer read
  output logic             node_ren,
  output logic [7:0]       node_raddr,
  input  logic [127:0]     node_rdata,

  // ray-state bank reads: banks 0 to 2, bank 3, banks 4 and 5
  output logic             trav_ren,
  output logic [4:0]       trav_raddr,
  input  logic [137:0]     trav_rdata,
  output logic             stack_ren,
  output logic [4:0]       stack_raddr,
  input  logic [45:0]      stack_rdata,
  output logic             hit_ren,
  output logic [4:0]       hit_raddr,

  // ray-state bank writes, one row per bank
  output logic [5:0]       bank_wen,
  output logic [5:0][4:0]  bank_waddr,
  output logic [5:0][45:0] bank_wdata,
  output logic [5:0][45:0] bank_wmask,

  // box tester
  output logic             box_valid,
  output logic             box_test_en,
  output logic [127:0]     box_node_word,
  output logic [137:0]     box_trav_word,
  input  logic             box_valid_out,
  input  logic [1:0]       box_hit,
  input  logic             box_first,

  // triangle tester
  output logic             tri_issue_valid,
  output logic [4:0]       tri_issue_slot,
  output logic [7:0]       tri_issue_tri,
  output logic [47:0]      tri_issue_origin,
  input  logic             wb_valid,
  input  logic [4:0]       wb_slot,
  input  logic             wb_nearer,
  input  logic [19:0]      wb_dist,
  input  logic [15:0]      wb_tri_id,

  // completions to the scorer
  output logic             done_valid,
  output logic             done_overflow,

  // status and event counts
  output logic             busy,
  output logic             node_visit,
  output logic             tri_test
);

  localparam int ENTRY_BITS = $clog2(LEAF_ENTRIES);
  localparam int COUNT_BITS = $clog2(LEAF_ENTRIES + 1);
  localparam int BOX_LAST = BOX_TEST_LATENCY + 2;
  localparam int TRACK_LAST = TRI_LATENCY - 1;
  localparam int TRACK_BITS = (ENTRY_BITS > 6) ? ENTRY_BITS : 6;

  // every bit above the lowest set bit, by a log-depth prefix OR
  function automatic logic [SLOTS-1:0] above_lowest(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] above;
    above = request << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] request);
    return request & ~above_lowest(request);
  endfunction

  function automatic logic [4:0] encode_slot(input logic [SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // slot state
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0]        slot_waiting;
  logic [SLOTS-1:0]        slot_complete;
  logic [SLOTS-1:0]        slot_overflow;
  logic [SLOTS-1:0]        cur_valid;
  logic [SLOTS-1:0][7:0]   cur_index;
  logic [SLOTS-1:0]        top_leaf;
  logic [1:0]              slot_tag [SLOTS];
  logic [47:0]             tag_origin [4];

  logic [SLOTS-1:0]        step_onehot;
  logic [SLOTS-1:0]        step_waiting_set;
  logic [SLOTS-1:0]        step_complete_set;
  logic [SLOTS-1:0]        test_waiting_set;
  logic [SLOTS-1:0]        test_complete_set;
  logic [SLOTS-1:0]        box_pick_clear;
  logic [SLOTS-1:0]        done_pick_clear;
  logic [SLOTS-1:0]        done_free_set;

  // launch
  logic                    launch_slot_valid;
  logic [4:0]              launch_slot;
  logic                    launch_fire;
  logic [1:0]              launch_tag;
  logic [SLOTS-1:0]        launch_onehot;
  logic [SLOTS-1:0]        launch_slot_onehot;
  logic [SLOTS-1:0]        free_others;
  logic                    write_reserved_now;

  // box pick and issue
  logic [SLOTS-1:0]        box_after_last;
  logic [SLOTS-1:0]        box_masked;
  logic [SLOTS-1:0]        box_onehot;
  logic [SLOTS-1:0]        box_above;
  logic                    box_pick_fire;
  logic                    box_allowed;
  logic                    launch_hold;
  logic                    write_gap_soon;
  logic [BOX_LAST+1:1]     box_write_at;
  logic [BOX_LAST+1:1]     write_gap_at;
  logic [8:0]              box_pick_cur;
  logic                    box_pick_clk;
  logic                    box_issue_valid;
  logic [4:0]              box_issue_slot;
  logic                    box_issue_cur_valid;
  logic [7:0]              box_issue_cur_index;
  logic                    box_issue_top_leaf;

  // box pipeline, stage k holding the step issued k cycles earlier
  logic [BOX_LAST:1]       ctx_valid;
  logic                    ctx1_clk;
  logic [4:0]              ctx1_slot;
  logic                    ctx1_test;
  logic                    ctx1_top_leaf;
  logic                    ctx2_clk;
  logic [4:0]              ctx2_slot;
  logic                    ctx2_top_leaf;
  logic [4:0]              ctx_slot [3:BOX_LAST];
  logic [19:0]             ctx_children [3:BOX_LAST];
  logic                    ctx_held [3:BOX_LAST];
  logic [45:0]             stack_word;

  // stack update
  logic [9:0]              child_ref [2];
  logic [1:0]              push_count;
  logic [9:0]              push_low;
  logic [9:0]              push_high;
  logic [9:0]              stack_entry [4];
  logic [2:0]              stack_depth;
  logic [2:0]              total_depth;
  logic [9:0]              read_top [1:4];
  logic [9:0]              pushed_top [1:4];
  logic                    pushed_valid [1:4];
  logic                    pushed_leaf [1:4];
  logic [1:0]              leaf_taken;
  logic [9:0]              leaf_ref [2];
  logic                    next_cur_valid;
  logic [7:0]              next_cur_index;
  logic                    next_top_leaf;
  logic [1:0]              pop_count;
  logic                    work_dropped;
  logic [2:0]              kept_depth;
  logic [2:0]              work_depth;
  logic [9:0]              joined_entry [6];
  logic [9:0]              work_entry [4];
  logic                    step_valid;
  logic                    step_more;
  logic [45:0]             step_stack_word;
  logic                    step_clk;
  logic                    stack_write_valid;
  logic [4:0]              stack_write_slot;
  logic [45:0]             stack_write_word;

  // leaf queue
  logic [LEAF_ENTRIES-1:0] entry_valid;
  logic [LEAF_ENTRIES-1:0] entry_in_flight;
  logic [LEAF_ENTRIES-1:0] entry_more;
  logic [LEAF_ENTRIES-1:0] entry_last;
  logic [4:0]              entry_slot [LEAF_ENTRIES];
  logic [1:0]              entry_tag [LEAF_ENTRIES];
  logic [LEAF_ENTRIES-1:0][7:0] entry_index;
  logic [LEAF_ENTRIES-1:0][1:0] entry_count;
  logic [LEAF_ENTRIES-1:0][9:0] entry_second;
  logic [LEAF_ENTRIES*LEAF_ENTRIES-1:0] entry_age;
  logic                    entry_older [LEAF_ENTRIES][LEAF_ENTRIES];
  logic [LEAF_ENTRIES-1:0] entry_free;
  logic [LEAF_ENTRIES-1:0] entry_write;
  logic [LEAF_ENTRIES-1:0] entry_eligible;
  logic [LEAF_ENTRIES-1:0] entry_pick;
  logic [LEAF_ENTRIES-1:0] entry_clear_flight;
  logic [1:0]              step_tag;
  logic [COUNT_BITS-1:0]   leaf_reserved;
  logic                    leaf_possible;
  logic                    reserve_up;
  logic                    reserve_down_early;
  logic                    reserve_down_step;
  logic                    reserve_down_last;
  logic [1:0]              reserve_downs;
  logic [COUNT_BITS-1:0]   reserve_next;

  // triangle pick and the tests in flight
  logic                    tri_pick_fire;
  logic                    tri_phase_open;
  logic                    tri_idle;
  logic [1:0]              tri_phase;
  logic [4:0]              tri_pick_slot;
  logic [7:0]              tri_pick_index;
  logic [1:0]              tri_pick_tag;
  logic                    tri_pick_last;
  logic                    tri_pick_more;
  logic [ENTRY_BITS-1:0]   tri_pick_entry;
  logic                    tri_pick_clk;
  logic [1:0]              tri_issue_tag;
  logic                    tri_issue_last;
  logic [TRACK_BITS-1:0]   tri_issue_track;
  logic [TRI_LATENCY:1]    tri_pending;
  logic [TRACK_LAST:1]     track_last;
  logic [TRACK_LAST:1][TRACK_BITS-1:0] track_payload;
  logic                    track_more;
  logic [4:0]              track_slot;
  logic [ENTRY_BITS-1:0]   track_entry;
  logic [SLOTS-1:0]        track_onehot;

  // completion
  logic [SLOTS-1:0]        done_onehot;
  logic                    done_pick_fire;
  logic [4:0]              done_slot;

  // ---------------------------------------------------------------------
  // launch

  // The next free slot is chosen a cycle ahead, so a granted launch never
  // waits on the encoder. Both candidates, with and without the slot
  // launched now, come from flops, and the grant only picks one.
  assign write_reserved_now = stack_write_valid | tri_pending[TRI_LATENCY];
  assign launch_ready = launch_slot_valid & ~write_reserved_now;
  assign launch_fire = launch_valid & launch_ready;
  assign launch_tag = launch_hit[59:58];

  always_comb begin
    launch_slot_onehot = '0;
    launch_slot_onehot[launch_slot] = 1'b1;
  end

  assign launch_onehot = launch_fire ? launch_slot_onehot : '0;
  assign free_others = slot_free & ~launch_slot_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_slot_valid <= 1'b0;
    end else if (launch_fire) begin
      launch_slot_valid <= |free_others;
    end else begin
      launch_slot_valid <= |slot_free;
    end
    if (launch_fire) begin
      launch_slot <= encode_slot(lowest_slot(free_others));
    end else begin
      launch_slot <= encode_slot(lowest_slot(slot_free));
    end
  end

  // Every ray of a hypothesis starts at the hypothesis position, and a tag
  // is reused only after all rays of its hypothesis are scored. So the
  // origin is kept once per tag, and leaf entries carry the tag.
  for (genvar t = 0; t < 4; t++) begin : g_tag_origin
    logic        write_clk;
    logic [47:0] origin_q;

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (launch_fire && launch_tag == 2'(t)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      origin_q <= launch_trav[47:0];
    end

    assign tag_origin[t] = origin_q;
  end

  // ---------------------------------------------------------------------
  // box pick

  // A step holds a leaf-queue entry from its pick until it fills the entry
  // or is known to have no leaves.
  assign box_allowed = (leaf_reserved < COUNT_BITS'(LEAF_ENTRIES)) & ~launch_hold;

  // Bank 3 and bank 2/4 write-backs in each of the next cycles. When a
  // launch waits and none of the next nine cycles is free, this pick is held
  // so that its write slot, ten cycles out, goes to the launch.
  always_comb begin
    box_write_at[BOX_LAST+1] = box_issue_valid;
    for (int k = 1; k <= BOX_LAST; k++) begin
      box_write_at[BOX_LAST+1-k] = ctx_valid[k];
    end
  end

  always_comb begin
    for (int j = 1; j <= BOX_LAST + 1; j++) begin
      write_gap_at[j] = ~(box_write_at[j] | tri_pending[TRI_LATENCY-j]);
    end
  end

  assign write_gap_soon = |write_gap_at;

  assign launch_hold = launch_valid & launch_slot_valid & write_reserved_now & ~write_gap_soon
                     & ~tri_pending[TRI_LATENCY-BOX_LAST-2];

  // round robin from the slot after the last pick
  always_comb begin
    box_masked = slot_waiting & box_after_last;
    if (|box_masked) begin
      box_above = above_lowest(box_masked);
      box_onehot = box_masked & ~box_above;
    end else begin
      box_above = above_lowest(slot_waiting);
      box_onehot = slot_waiting & ~box_above;
    end
  end

  assign box_pick_fire = (|slot_waiting) & box_allowed;
  assign box_pick_clear = box_pick_fire ? box_onehot : '0;

  always_comb begin
    box_pick_cur = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (box_onehot[i]) begin
        box_pick_cur = box_pick_cur | {cur_valid[i], cur_index[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_issue_valid <= 1'b0;
      box_after_last <= '0;
    end else begin
      box_issue_valid <= box_pick_fire;
      if (box_pick_fire) begin
        box_after_last <= box_above;
      end
    end
  end

  rayl_clock_gate u_box_pick_gate (
    .clk         (clk),
    .enable      (box_pick_fire),
    .test_enable (scan_en),
    .gated_clk   (box_pick_clk)
  );

  always_ff @(posedge box_pick_clk) begin
    box_issue_slot <= encode_slot(box_onehot);
    box_issue_cur_valid <= box_pick_cur[8];
    box_issue_cur_index <= box_pick_cur[7:0];
    box_issue_top_leaf <= |(box_onehot & top_leaf);
  end

  // ---------------------------------------------------------------------
  // box issue and pipeline

  assign node_ren = box_issue_valid & box_issue_cur_valid;
  assign node_raddr = box_issue_cur_index;
  assign trav_ren = box_issue_valid;
  assign trav_raddr = box_issue_slot;
  assign node_visit = box_issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= BOX_LAST; k++) begin
        ctx_valid[k] <= 1'b0;
      end
    end else begin
      ctx_valid[1] <= box_issue_valid;
      for (int k = 2; k <= BOX_LAST; k++) begin
        ctx_valid[k] <= ctx_valid[k-1];
      end
    end
  end

  rayl_clock_gate u_ctx1_gate (
    .clk         (clk),
    .enable      (box_issue_valid),
    .test_enable (scan_en),
    .gated_clk   (ctx1_clk)
  );

  always_ff @(posedge ctx1_clk) begin
    ctx1_slot <= box_issue_slot;
    ctx1_test <= box_issue_cur_valid;
    ctx1_top_leaf <= box_issue_top_leaf;
  end

  // read data straight into the box tester's input registers
  rayl_clock_gate u_ctx2_gate (
    .clk         (clk),
    .enable      (ctx_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (ctx2_clk)
  );

  always_ff @(posedge ctx2_clk) begin
    ctx2_slot <= ctx1_slot;
    ctx2_top_leaf <= ctx1_top_leaf;
    box_test_en <= ctx1_test;
    box_node_word <= node_rdata;
    box_trav_word <= trav_rdata;
  end

  assign box_valid = ctx_valid[2];

  // Once the node word is in, a step with no leaf child and no leaf on top
  // of its stack cannot fill an entry, and gives its reservation back.
  assign leaf_possible = (box_test_en & ((box_node_word[63:62] != 2'd0)
                                         | (box_node_word[127:126] != 2'd0)))
                       | ctx2_top_leaf;

  // child references ride beside the box tester
  for (genvar k = 3; k <= BOX_LAST; k++) begin : g_context
    logic        stage_clk;
    logic [4:0]  slot_q;
    logic [19:0] children_q;
    logic        held_q;

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (k == 3) begin : g_first
      always_ff @(posedge stage_clk) begin
        slot_q <= ctx2_slot;
        children_q <= {box_node_word[127:118], box_node_word[63:54]};
        held_q <= leaf_possible;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        slot_q <= ctx_slot[k-1];
        children_q <= ctx_children[k-1];
        held_q <= ctx_held[k-1];
      end
    end

    assign ctx_slot[k] = slot_q;
    assign ctx_children[k] = children_q;
    assign ctx_held[k] = held_q;
  end

  // Bank 3 is read two cycles before the stack update rather than at issue,
  // which saves carrying the stack word down the box pipeline. Only this
  // step can use the bank-3 read port in that cycle.
  assign stack_ren = ctx_valid[BOX_LAST-2];
  assign stack_raddr = ctx_slot[BOX_LAST-2];

  always_ff @(posedge g_context[BOX_LAST].stage_clk) begin
    stack_word <= stack_rdata;
  end

  // ---------------------------------------------------------------------
  // stack update

  assign step_valid = ctx_valid[BOX_LAST];
  assign child_ref[0] = ctx_children[BOX_LAST][9:0];
  assign child_ref[1] = ctx_children[BOX_LAST][19:10];

  // hit children, farther first
  assign push_count = {1'b0, box_hit[0]} + {1'b0, box_hit[1]};
  assign push_low = (box_hit == 2'b11) ? (box_first ? child_ref[0] : child_ref[1])
                  : (box_hit[1] ? child_ref[1] : child_ref[0]);
  assign push_high = box_first ? child_ref[1] : child_ref[0];
  assign stack_depth = stack_word[42:40];
  assign total_depth = stack_depth + {1'b0, push_count};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stack_entry[i] = stack_word[10*i +: 10];
    end
  end

  // Entries counted from the top of the stack as read. They need no
  // result of the box tester, so the pops below are short selections.
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      read_top[k] = stack_entry[2'(stack_depth - 3'(k))];
    end
  end

  // top four after the pushes, top first
  always_comb begin
    case (push_count)
      2'd0: begin
        pushed_top[1] = read_top[1];
        pushed_top[2] = read_top[2];
        pushed_top[3] = read_top[3];
        pushed_top[4] = read_top[4];
      end
      2'd1: begin
        pushed_top[1] = push_low;
        pushed_top[2] = read_top[1];
        pushed_top[3] = read_top[2];
        pushed_top[4] = read_top[3];
      end
      default: begin
        pushed_top[1] = push_high;
        pushed_top[2] = push_low;
        pushed_top[3] = read_top[1];
        pushed_top[4] = read_top[2];
      end
    endcase
    for (int k = 1; k <= 4; k++) begin
      pushed_valid[k] = total_depth >= 3'(k);
      pushed_leaf[k] = pushed_valid[k] && pushed_top[k][9:8] != 2'd0;
    end
  end

  // pop up to two leaves, then an inner top into cur
  assign leaf_taken[0] = pushed_leaf[1];
  assign leaf_taken[1] = pushed_leaf[1] & pushed_leaf[2];
  assign leaf_ref[0] = pushed_top[1];
  assign leaf_ref[1] = pushed_top[2];

  always_comb begin
    if (leaf_taken[1]) begin
      next_cur_valid = pushed_valid[3] & ~pushed_leaf[3];
      next_cur_index = pushed_top[3][7:0];
      next_top_leaf = next_cur_valid ? pushed_leaf[4] : pushed_leaf[3];
    end else if (leaf_taken[0]) begin
      next_cur_valid = pushed_valid[2] & ~pushed_leaf[2];
      next_cur_index = pushed_top[2][7:0];
      next_top_leaf = next_cur_valid & pushed_leaf[3];
    end else begin
      next_cur_valid = pushed_valid[1] & ~pushed_leaf[1];
      next_cur_index = pushed_top[1][7:0];
      next_top_leaf = next_cur_valid & pushed_leaf[2];
    end
  end

  assign pop_count = {1'b0, leaf_taken[0]} + {1'b0, leaf_taken[1]} + {1'b0, next_cur_valid};

  // A push onto a full stack drops the bottom entry, so at most four of
  // the entries as read and the pushes are kept.
  assign work_dropped = total_depth > 3'd4;
  assign kept_depth = work_dropped ? 3'd4 : total_depth;
  assign work_depth = kept_depth - {1'b0, pop_count};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      joined_entry[i] = stack_entry[i];
    end
    joined_entry[4] = push_high;
    joined_entry[5] = push_high;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) == stack_depth) begin
        joined_entry[i] = push_low;
      end else if (3'(i) == stack_depth + 3'd1) begin
        joined_entry[i] = push_high;
      end
    end
    for (int j = 0; j < 4; j++) begin
      work_entry[j] = joined_entry[j];
      if (total_depth == 3'd5) begin
        work_entry[j] = joined_entry[j + 1];
      end else if (total_depth == 3'd6) begin
        work_entry[j] = joined_entry[j + 2];
      end
    end
  end

  // something is left under the leaves, an inner node or a third leaf
  assign step_more = leaf_taken[1] ? pushed_valid[3] : (leaf_taken[0] ? pushed_valid[2]
                                                                      : pushed_valid[1]);
  assign step_stack_word = {3'b000, work_depth, work_entry[3], work_entry[2], work_entry[1],
                            work_entry[0]};

  always_comb begin
    step_onehot = '0;
    step_onehot[ctx_slot[BOX_LAST]] = step_valid;
  end

  assign step_waiting_set = (!leaf_taken[0] && step_more) ? step_onehot : '0;
  assign step_complete_set = (!leaf_taken[0] && !step_more) ? step_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_write_valid <= 1'b0;
    end else begin
      stack_write_valid <= step_valid;
    end
  end

  rayl_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    stack_write_slot <= ctx_slot[BOX_LAST];
    stack_write_word <= step_stack_word;
  end

  // ---------------------------------------------------------------------
  // leaf queue

  // A step that still holds its reservation writes the lowest free entry,
  // which turns valid only if the step popped a leaf.
  assign entry_free = ~entry_valid & (entry_valid + 1'b1);
  assign entry_write = (step_valid && ctx_held[BOX_LAST]) ? entry_free : '0;
  assign step_tag = slot_tag[ctx_slot[BOX_LAST]];

  for (genvar i = 0; i < LEAF_ENTRIES; i++) begin : g_entry
    logic       write_clk;
    logic [4:0] slot_q;
    logic [1:0] tag_q;
    logic       more_q;

    assign entry_last[i] = (entry_count[i] == 2'd1) && (entry_second[i][9:8] == 2'd0);
    assign entry_eligible[i] = entry_valid[i] & ~entry_in_flight[i];

    // oldest eligible entry
    always_comb begin
      entry_pick[i] = entry_eligible[i];
      for (int j = 0; j < LEAF_ENTRIES; j++) begin
        if (entry_eligible[j] && entry_older[j][i]) begin
          entry_pick[i] = 1'b0;
        end
      end
    end

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      slot_q <= ctx_slot[BOX_LAST];
      tag_q <= step_tag;
      more_q <= step_more;
    end

    assign entry_slot[i] = slot_q;
    assign entry_tag[i] = tag_q;
    assign entry_more[i] = more_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_in_flight[i] <= 1'b0;
      end else begin
        if (entry_write[i]) begin
          entry_valid[i] <= leaf_taken[0];
        end else if (tri_pick_fire && entry_pick[i] && entry_last[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (tri_pick_fire && entry_pick[i] && !entry_last[i]) begin
          entry_in_flight[i] <= 1'b1;
        end else if (entry_clear_flight[i]) begin
          entry_in_flight[i] <= 1'b0;
        end
      end
    end

    // first leaf in index order, then the second
    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_index[i] <= leaf_ref[0][7:0];
        entry_count[i] <= leaf_ref[0][9:8];
        entry_second[i] <= leaf_taken[1] ? leaf_ref[1] : 10'd0;
      end else if (tri_pick_fire && entry_pick[i]) begin
        if (entry_count[i] > 2'd1) begin
          entry_index[i] <= entry_index[i] + 8'd1;
          entry_count[i] <= entry_count[i] - 2'd1;
        end else begin
          entry_index[i] <= entry_second[i][7:0];
          entry_count[i] <= entry_second[i][9:8];
          entry_second[i] <= 10'd0;
        end
      end
    end
  end

  // A written entry is younger than every other. Only the pairs below the
  // diagonal are stored.
  always_ff @(posedge clk) begin
    for (int i = 1; i < LEAF_ENTRIES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (entry_write[i]) begin
          entry_age[LEAF_ENTRIES*i+j] <= 1'b0;
        end else if (entry_write[j]) begin
          entry_age[LEAF_ENTRIES*i+j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LEAF_ENTRIES; i++) begin
      for (int j = 0; j < LEAF_ENTRIES; j++) begin
        if (j < i) begin
          entry_older[i][j] = entry_age[LEAF_ENTRIES*i+j];
        end else if (j > i) begin
          entry_older[i][j] = ~entry_age[LEAF_ENTRIES*j+i];
        end else begin
          entry_older[i][j] = 1'b0;
        end
      end
    end
  end

  // Every step in flight that may have leaves holds an entry, so a step
  // never finds the queue full when its leaves arrive.
  assign reserve_up = box_pick_fire;
  assign reserve_down_early = ctx_valid[2] & ~leaf_possible;
  assign reserve_down_step = step_valid & ctx_held[BOX_LAST] & ~leaf_taken[0];
  assign reserve_down_last = tri_pick_fire & |(entry_pick & entry_last);

  // The candidate counts are formed from the register alone, and the late
  // pick and step results only select one.
  assign reserve_downs = {1'b0, reserve_down_early} + {1'b0, reserve_down_step}
                       + {1'b0, reserve_down_last};

  always_comb begin
    case ({reserve_up, reserve_downs})
      3'b100: reserve_next = leaf_reserved + COUNT_BITS'(1);
      3'b000, 3'b101: reserve_next = leaf_reserved;
      3'b001, 3'b110: reserve_next = leaf_reserved - COUNT_BITS'(1);
      3'b010, 3'b111: reserve_next = leaf_reserved - COUNT_BITS'(2);
      default: reserve_next = leaf_reserved - COUNT_BITS'(3);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_reserved <= '0;
    end else begin
      leaf_reserved <= reserve_next;
    end
  end

  // ---------------------------------------------------------------------
  // triangle pick and issue

  // Tests in flight keep one issue phase modulo TRI_II, so that two of them
  // never meet on a multiplier lane. An idle tester takes a test in any
  // cycle and the phase restarts there, which keeps the time from a ray's
  // first test to its last the same wherever the ray falls in the phase.
  assign tri_idle = ~tri_issue_valid & (tri_pending[TRI_LATENCY-1:1] == '0);
  assign tri_phase_open = (tri_phase == 2'(TRI_II - 1)) | tri_idle;
  assign tri_pick_fire = (|entry_eligible) & tri_phase_open;

  always_comb begin
    tri_pick_slot = '0;
    tri_pick_index = '0;
    tri_pick_tag = '0;
    tri_pick_last = 1'b0;
    tri_pick_more = 1'b0;
    tri_pick_entry = '0;
    for (int i = 0; i < LEAF_ENTRIES; i++) begin
      if (entry_pick[i]) begin
        tri_pick_slot = tri_pick_slot | entry_slot[i];
        tri_pick_index = tri_pick_index | entry_index[i];
        tri_pick_tag = tri_pick_tag | entry_tag[i];
        tri_pick_last = tri_pick_last | entry_last[i];
        tri_pick_more = tri_pick_more | entry_more[i];
        tri_pick_entry = tri_pick_entry | ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_issue_valid <= 1'b0;
      tri_phase <= '0;
    end else begin
      tri_issue_valid <= tri_pick_fire;
      if (tri_pick_fire || tri_phase == 2'(TRI_II - 1)) begin
        tri_phase <= '0;
      end else begin
        tri_phase <= tri_phase + 2'd1;
      end
    end
  end

  rayl_clock_gate u_tri_pick_gate (
    .clk         (clk),
    .enable      (tri_pick_fire),
    .test_enable (scan_en),
    .gated_clk   (tri_pick_clk)
  );

  always_ff @(posedge tri_pick_clk) begin
    tri_issue_slot <= tri_pick_slot;
    tri_issue_tri <= tri_pick_index;
    tri_issue_tag <= tri_pick_tag;
    tri_issue_last <= tri_pick_last;
    tri_issue_track <= tri_pick_last ? TRACK_BITS'({tri_pick_more, tri_pick_slot})
                                     : TRACK_BITS'(tri_pick_entry);
  end

  assign tri_issue_origin = tag_origin[tri_issue_tag];
  assign tri_test = tri_issue_valid;

  // Each test is tracked to the cycle before its write-back. There its ray
  // becomes eligible again, so the next test or box step of the ray issues
  // one cycle after the write-back at the earliest. A ray's last test
  // carries its slot, any other test its entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_pending <= '0;
    end else begin
      tri_pending <= {tri_pending[TRI_LATENCY-1:1], tri_issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_last[1] <= tri_issue_last;
    track_payload[1] <= tri_issue_track;
    for (int k = 2; k <= TRACK_LAST; k++) begin
      track_last[k] <= track_last[k-1];
      track_payload[k] <= track_payload[k-1];
    end
  end

  assign track_more = track_payload[TRACK_LAST][5];
  assign track_slot = track_payload[TRACK_LAST][4:0];
  assign track_entry = track_payload[TRACK_LAST][ENTRY_BITS-1:0];

  always_comb begin
    entry_clear_flight = '0;
    entry_clear_flight[track_entry] = tri_pending[TRACK_LAST] & ~track_last[TRACK_LAST];
    track_onehot = '0;
    track_onehot[track_slot] = tri_pending[TRACK_LAST] & track_last[TRACK_LAST];
  end

  assign test_waiting_set = track_more ? track_onehot : '0;
  assign test_complete_set = track_more ? '0 : track_onehot;

  // ---------------------------------------------------------------------
  // completion

  // Banks 4 and 5 are read for the scorer in cycles with no triangle issue.
  assign done_onehot = lowest_slot(slot_complete);
  assign done_pick_fire = (|slot_complete) & ~tri_pick_fire;
  assign done_pick_clear = done_pick_fire ? done_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_pick_fire;
    end
    if (done_pick_fire) begin
      done_slot <= encode_slot(done_onehot);
      done_overflow <= |(done_onehot & slot_overflow);
    end
  end

  always_comb begin
    done_free_set = '0;
    done_free_set[done_slot] = done_valid;
  end

  assign hit_ren = tri_issue_valid | done_valid;
  assign hit_raddr = tri_issue_valid ? tri_issue_slot : done_slot;

  // ---------------------------------------------------------------------
  // slot state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_waiting <= '0;
      slot_complete <= '0;
    end else begin
      slot_free <= (slot_free & ~launch_onehot) | done_free_set;
      slot_waiting <= (slot_waiting & ~box_pick_clear) | launch_onehot | step_waiting_set
                    | test_waiting_set;
      slot_complete <= (slot_complete & ~done_pick_clear) | step_complete_set
                     | test_complete_set;
    end
  end

  // a launch starts at the root with an empty stack and the flag clear
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (launch_onehot[i]) begin
        slot_overflow[i] <= 1'b0;
        slot_tag[i] <= launch_tag;
        cur_valid[i] <= 1'b1;
        cur_index[i] <= 8'd0;
        top_leaf[i] <= 1'b0;
      end else if (step_onehot[i]) begin
        slot_overflow[i] <= slot_overflow[i] | work_dropped;
        cur_valid[i] <= next_cur_valid;
        cur_index[i] <= next_cur_index;
        top_leaf[i] <= next_top_leaf;
      end
    end
  end

  assign busy = ~&slot_free;

  // ---------------------------------------------------------------------
  // bank writes

  // A launch is granted only in a cycle without a reserved write, so each
  // bank sees either the launch or a write-back, never both.
  always_comb begin
    bank_wen = '0;
    for (int b = 0; b < 6; b++) begin
      bank_waddr[b] = launch_slot;
      bank_wmask[b] = '1;
    end
    bank_wdata[0] = launch_trav[45:0];
    bank_wdata[1] = launch_trav[91:46];
    bank_wdata[2] = launch_trav[137:92];
    bank_wdata[3] = '0;
    bank_wdata[4] = launch_hit[45:0];
    bank_wdata[5] = launch_hit[91:46];

    if (launch_fire) begin
      bank_wen = '1;
    end else begin
      // culling distance, T[121:102]
      bank_wen[2] = wb_valid & wb_nearer;
      bank_waddr[2] = wb_slot;
      bank_wdata[2] = {16'd0, wb_dist, 10'd0};
      bank_wmask[2] = {16'd0, {20{1'b1}}, 10'd0};

      bank_wen[3] = stack_write_valid;
      bank_waddr[3] = stack_write_slot;
      bank_wdata[3] = stack_write_word;

      // best distance and triangle ID, H[35:0]
      bank_wen[4] = wb_valid & wb_nearer;
      bank_waddr[4] = wb_slot;
      bank_wdata[4] = {10'd0, wb_tri_id, wb_dist};
      bank_wmask[4] = {10'd0, {36{1'b1}}};
    end
  end

  // ---------------------------------------------------------------------
  // checks

  // The checks wait until the reset has been low for 8 cycles, the minimum
  // core reset. The synchronizer powers up random, so it can read high, or
  // low for a single cycle, over state that was never reset, and the box
  // tester's valid pipeline has no reset at all. The count is the length of
  // a string that only an assertion extends, because synthesis drops
  // assertions with their action blocks and the netlist stays as released.
  string reset_cycles;

  always_ff @(posedge clk) begin
    assert (rst_n || reset_cycles.len() >= 8)
      else reset_cycles = {reset_cycles, "."};
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reset_cycles.len() < 8 || box_valid_out == step_valid)
        else $error("box tester result out of step with the box pipeline");
      assert (reset_cycles.len() < 8 || wb_valid == tri_pending[TRI_LATENCY])
        else $error("triangle write-back outside its reserved slot");
      assert (reset_cycles.len() < 8 || !(launch_fire && (stack_write_valid || wb_valid)))
        else $error("launch granted in a cycle with a reserved write");
      assert (reset_cycles.len() < 8 || leaf_reserved <= COUNT_BITS'(LEAF_ENTRIES))
        else $error("leaf queue over-reserved");
      assert (reset_cycles.len() < 8 || !(step_valid && ctx_held[BOX_LAST] && entry_valid == '1))
        else $error("step holding a reservation with a full queue");
      assert (reset_cycles.len() < 8 || !(step_valid && leaf_taken[0] && !ctx_held[BOX_LAST]))
        else $error("leaves from a step that gave back its reservation");
    end
  end

endmodule
