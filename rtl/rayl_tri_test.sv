// Triangle tester: two-sided Moller-Trumbore with precomputed edges. A test
// issued in cycle c reads its triangle and the ray's hit word, forms pvec and
// qvec, then det, u, v and tn on shared multiplier lanes, and turns tn / det
// into a distance through one reciprocal. Every test writes back in cycle
// c + 17. TRI_II = 2 has twelve lanes and TRI_II = 3 has eight, and two tests
// in flight never meet on a lane as long as issues keep one phase modulo TRI_II.
module rayl_tri_test #(
  parameter int TRI_II = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [4:0]   issue_slot,
  input  logic [7:0]   issue_tri,
  input  logic [47:0]  issue_origin,
  output logic         tri_ren,
  output logic [7:0]   tri_raddr,
  input  logic [127:0] tri_a_rdata,
  input  logic [31:0]  tri_b_rdata,
  input  logic [91:0]  hit_rdata,
  output logic         wb_valid,
  output logic [4:0]   wb_slot,
  output logic         wb_nearer,
  output logic [19:0]  wb_dist,
  output logic [15:0]  wb_tri_id
);

  localparam int LANES = (TRI_II == 2) ? 12 : 8;
  localparam int ORIGIN_COPIES = (TRI_II == 2) ? 2 : 1;
  localparam int DOT_STAGE = (TRI_II == 2) ? 7 : 9;
  localparam int FLAG_STAGE = DOT_STAGE + 1;
  localparam int ROW_WIDTH = 48;

  typedef logic [9:0][ROW_WIDTH-1:0] rows_t;
  typedef logic [1:0][ROW_WIDTH-1:0] pair_t;

  // Radix-4 Booth rows of a * b, or of -a * b, for a signed b of b_bits.
  // Each row is a digit's multiple of b with its sign bit inverted, and one
  // constant row takes back the inverted sign bits. A negative digit's row is
  // the complement, and its +1 sits in the empty low bits of the next row, or
  // of the constant row for the last digit.
  function automatic rows_t booth_rows(input logic [17:0] a, input logic [30:0] b,
                                       input int b_bits, input logic negate,
                                       input int digits);
    rows_t rows;
    logic [18:0] bits;
    logic [ROW_WIDTH-1:0] wide;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] partial;
    logic [ROW_WIDTH-1:0] mask;
    logic [ROW_WIDTH-1:0] offset;
    logic [9:0] flip;
    logic one;
    logic two;
    rows = '0;
    flip = '0;
    offset = '0;
    bits = {a, 1'b0};
    wide = ROW_WIDTH'($signed(b));
    mask = (ROW_WIDTH'(1) << (b_bits + 1)) - 1;
    for (int i = 0; i < digits; i++) begin
      one = bits[2 * i + 1] ^ bits[2 * i];
      two = (bits[2 * i + 2] & !bits[2 * i + 1] & !bits[2 * i])
          | (!bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      flip[i] = (bits[2 * i + 2] ^ negate) & (one | two);
      magnitude = ({ROW_WIDTH{one}} & wide) | ({ROW_WIDTH{two}} & (wide << 1));
      partial = (magnitude ^ {ROW_WIDTH{flip[i]}}) & mask;
      partial[b_bits] = !partial[b_bits];
      rows[i] = partial << (2 * i);
      if (i > 0) begin
        rows[i] = rows[i] | (ROW_WIDTH'(flip[i - 1]) << (2 * i - 2));
      end
      offset = offset + (ROW_WIDTH'(1) << (b_bits + 2 * i));
    end
    rows[digits] = (-offset) | (ROW_WIDTH'(flip[digits - 1]) << (2 * (digits - 1)));
    return rows;
  endfunction

  // Carry-save reduction of count rows to two, three rows at a time
  function automatic pair_t compress(input rows_t rows_in, input int count);
    rows_t rows;
    rows_t next;
    int remaining;
    int filled;
    rows = rows_in;
    next = '0;
    remaining = count;
    while (remaining > 2) begin
      filled = 0;
      for (int group = 0; group < remaining / 3; group++) begin
        next[filled] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next[filled + 1] = ((rows[3 * group] & rows[3 * group + 1])
                          | (rows[3 * group] & rows[3 * group + 2])
                          | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        filled = filled + 2;
      end
      for (int row = 3 * (remaining / 3); row < remaining; row++) begin
        next[filled] = rows[row];
        filled = filled + 1;
      end
      rows = next;
      remaining = filled;
    end
    return rows[1:0];
  endfunction

  function automatic rows_t rows_of(input logic [35:0] row0, input logic [35:0] row1,
                                    input logic [35:0] row2, input logic [35:0] row3,
                                    input logic [35:0] row4, input logic [35:0] row5);
    rows_t rows;
    rows = '0;
    rows[0] = ROW_WIDTH'(row0);
    rows[1] = ROW_WIDTH'(row1);
    rows[2] = ROW_WIDTH'(row2);
    rows[3] = ROW_WIDTH'(row3);
    rows[4] = ROW_WIDTH'(row4);
    rows[5] = ROW_WIDTH'(row5);
    return rows;
  endfunction

  // Leading zeros by a tree of (all zero, count) pairs
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [31:0] zero;
    logic [31:0][4:0] count;
    for (int i = 0; i < 32; i++) begin
      zero[i] = !value[31 - i];
      count[i] = '0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = zero[2 * node] ? (5'(1 << (level - 1)) | count[2 * node + 1])
                                     : count[2 * node];
        zero[node] = zero[2 * node] & zero[2 * node + 1];
      end
    end
    return count[0];
  endfunction

  // Booth digits of each lane's first operand
  function automatic int lane_digits(input int lane);
    if (TRI_II == 2) begin
      if (lane < 3) begin
        return 8;
      end else if (lane >= 6 && lane < 9) begin
        return 9;
      end
      return 6;
    end
    return (lane < 3) ? 6 : 9;
  endfunction

  // Product bits each lane must keep: 31 where an edge is the first operand
  // (det, tn and cross products need no more), 36 elsewhere for u and v
  function automatic int lane_width(input int lane);
    return (lane_digits(lane) == 6) ? 31 : 36;
  endfunction

  // The two lanes whose products make each cross-product component (pvec
  // x, y, z, qvec x, y, z). The second lane forms its product negated.
  function automatic int cross_plus_lane(input int component);
    if (TRI_II == 2) begin
      return (component < 3) ? (component + 1) % 3 : 6 + (component - 2) % 3;
    end
    case (component)
      3: return 6;
      4: return 7;
      5: return 3;
      default: return 3 + (component + 1) % 3;
    endcase
  endfunction

  function automatic int cross_minus_lane(input int component);
    if (TRI_II == 2) begin
      return (component < 3) ? 3 + (component + 1) % 3 : 9 + (component - 2) % 3;
    end
    case (component)
      3: return 7;
      4: return 4;
      5: return 6;
      default: return (component + 1) % 3;
    endcase
  endfunction

  // Stage in which a cross-product component is summed
  function automatic int cross_stage(input int component);
    return (TRI_II != 2 && component >= 4) ? 5 : 4;
  endfunction

  // Reset cycles seen by the checks
  // The checks wait until the reset has been low for 8 cycles, the minimum
  // core reset, because the synchronizer powers up random and can read high,
  // or low for a single cycle, over state that was never reset. The count is
  // the length of a string that only an assertion extends, because synthesis
  // drops assertions with their action blocks and the netlist stays as
  // released.

  string reset_cycles;

  // Stage valids and bank clocks

  logic [17:1] stage_valid;
  logic [16:0] bank_enable;
  logic [16:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[16:1], issue_valid};
    end
  end

  assign bank_enable = {stage_valid[16:1], issue_valid};

  for (genvar stage = 0; stage <= 16; stage++) begin : g_stage_gate
    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Stage 0: issue

  logic [4:0]  slot_0;
  logic [47:0] origin_0;

  assign tri_ren = issue_valid;
  assign tri_raddr = issue_tri;

  always_ff @(posedge stage_clk[0]) begin
    slot_0 <= issue_slot;
    origin_0 <= issue_origin;
  end

  // Stage 1: buffer and bank data
  // The direction, and at TRI_II = 2 the origin, fan out to two lane groups,
  // so each group gets its own register. The keep on their processes stops
  // synthesis from merging the copies.

  wire  [ORIGIN_COPIES-1:0][47:0] origin_1;
  wire  [1:0][2:0][15:0] direction_1;
  logic [2:0][11:0] e1_1;
  logic [2:0][11:0] e2_1;
  logic [2:0][15:0] v0_1;
  logic [4:0]  slot_1;
  logic [15:0] tri_id_1;
  logic [19:0] best_1;

  for (genvar copy = 0; copy < ORIGIN_COPIES; copy++) begin : g_origin
    logic [47:0] value;

    (* keep *) always_ff @(posedge stage_clk[1]) begin
      value <= origin_0;
    end

    assign origin_1[copy] = value;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_direction
    logic [2:0][15:0] value;

    (* keep *) always_ff @(posedge stage_clk[1]) begin
      value <= {hit_rdata[91:76], hit_rdata[75:60], hit_rdata[51:36]};
    end

    assign direction_1[copy] = value;
  end

  always_ff @(posedge stage_clk[1]) begin
    e1_1 <= {tri_a_rdata[43:32], tri_a_rdata[27:16], tri_a_rdata[11:0]};
    e2_1 <= {tri_a_rdata[91:80], tri_a_rdata[75:64], tri_a_rdata[59:48]};
    v0_1 <= {tri_b_rdata[15:0], tri_a_rdata[127:112], tri_a_rdata[111:96]};
    slot_1 <= slot_0;
    tri_id_1 <= tri_b_rdata[31:16];
    best_1 <= hit_rdata[19:0];
  end

  // Slot, triangle ID and best distance wait in a ring from stage 2 to
  // stage 16. Tests leave in issue order, so a write and a read pointer
  // are enough, and RING entries cover every test in between.
  localparam int RING = (15 + TRI_II - 1) / TRI_II;
  localparam int RING_BITS = $clog2(RING);

  logic [RING_BITS-1:0] ring_write;
  logic [RING_BITS-1:0] ring_read;
  wire  [40:0] ring_entry [RING];
  logic [4:0]  ring_slot;
  logic [15:0] ring_tri_id;
  logic [19:0] ring_best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
    end else begin
      if (stage_valid[2]) begin
        ring_write <= (ring_write == RING_BITS'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      if (stage_valid[16]) begin
        ring_read <= (ring_read == RING_BITS'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    logic        entry_clk;
    logic [4:0]  slot;
    logic [15:0] tri_id;
    logic [19:0] best;

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && ring_write == RING_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= slot_1;
      tri_id <= tri_id_1;
      best <= best_1;
    end

    assign ring_entry[entry] = {slot, tri_id, best};
  end

  assign {ring_slot, ring_tri_id, ring_best} = ring_entry[ring_read];

  // Stage 2: tvec, one subtractor per origin copy

  wire [ORIGIN_COPIES-1:0][2:0][16:0] tvec_2;

  for (genvar copy = 0; copy < ORIGIN_COPIES; copy++) begin : g_tvec
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign tvec_2[copy][axis] = 17'($signed(origin_1[copy][16 * axis +: 16]))
                                - 17'($signed(v0_1[axis]));
    end
  end

  // Operands held for the later lane loads of the same test
  // Two entries are enough, because a test reads its entry for the last
  // time in stage 5 (TRI_II = 2) or 7 (TRI_II = 3), before the next test
  // but one writes it. held_*[n] is the entry of the test in stage n.

  logic             store_entry;
  logic [7:3]       store_select;
  logic [2:0][15:0] held_direction [3:7];
  logic [2:0][16:0] held_tvec [3:7];
  logic [2:0][11:0] held_e1 [3:7];
  logic [2:0][11:0] held_e2 [3:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_entry <= 1'b0;
      store_select <= '0;
    end else begin
      store_entry <= store_entry ^ stage_valid[2];
      store_select <= {store_select[6:3], store_entry};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_store
    logic             entry_clk;
    logic [2:0][15:0] direction;
    logic [2:0][16:0] tvec;
    logic [2:0][11:0] e1;
    logic [2:0][11:0] e2;

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && store_entry == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      direction <= direction_1[0];
      tvec <= tvec_2[0];
      e1 <= e1_1;
      e2 <= e2_1;
    end
  end

  always_comb begin
    for (int stage = 3; stage <= 7; stage++) begin
      held_direction[stage] = store_select[stage] ? g_store[1].direction : g_store[0].direction;
      held_tvec[stage] = store_select[stage] ? g_store[1].tvec : g_store[0].tvec;
      held_e1[stage] = store_select[stage] ? g_store[1].e1 : g_store[0].e1;
      held_e2[stage] = store_select[stage] ? g_store[1].e2 : g_store[0].e2;
    end
  end

  // Multiplier lanes: operand registers, then Booth rows reduced to two

  logic [17:0] lane_a_next [LANES];
  logic [17:0] lane_b_next [LANES];
  logic        lane_negate_next [LANES];
  logic        lane_load [LANES];
  logic        lane_busy [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DIGITS = lane_digits(lane);
    localparam int WIDTH = lane_width(lane);

    logic        operand_clk;
    logic        rows_clk;
    logic [17:0] a;
    logic [17:0] b;
    logic        negate;
    pair_t       rows;
    logic [35:0] sum;
    logic [35:0] carry;
    logic [WIDTH-1:0] carry_bits;

    rayl_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      a <= lane_a_next[lane];
      b <= lane_b_next[lane];
      negate <= lane_negate_next[lane];
    end

    assign rows = compress(booth_rows(a, 31'($signed(b)), 18, negate, DIGITS), DIGITS + 1);

    rayl_clock_gate u_rows_gate (
      .clk         (clk),
      .enable      (lane_busy[lane]),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    // In a six-digit lane the Booth sign constant sets bits 30:29 of the sum
    // row whatever the operands, so those two bits are not registered.
    if (DIGITS == 6) begin : g_short
      logic [28:0] sum_bits;

      always_ff @(posedge rows_clk) begin
        sum_bits <= rows[0][28:0];
        carry_bits <= rows[1][WIDTH-1:0];
      end

      assign sum = 36'({2'b11, sum_bits});
    end else begin : g_long
      logic [WIDTH-1:0] sum_bits;

      always_ff @(posedge rows_clk) begin
        sum_bits <= rows[0][WIDTH-1:0];
        carry_bits <= rows[1][WIDTH-1:0];
      end

      assign sum = 36'(sum_bits);
    end

    assign carry = 36'(carry_bits);
  end

  // Cross products: two lanes added, rounded to nearest even
  // The sum and the rounding decision are registered, and the increment
  // is made in the next stage.

  logic [17:0] cross_rounded [6];

  for (genvar component = 0; component < 6; component++) begin : g_cross
    localparam int PLUS = cross_plus_lane(component);
    localparam int MINUS = cross_minus_lane(component);
    localparam int STAGE = cross_stage(component);
    localparam int SHIFT = (component < 3) ? 10 : 11;

    pair_t       rows;
    logic [35:0] exact;
    logic [17:0] quotient;
    logic        round_up;

    assign rows = compress(rows_of(g_lane[PLUS].sum, g_lane[PLUS].carry, g_lane[MINUS].sum,
                                   g_lane[MINUS].carry, '0, '0), 4);
    assign exact = rows[0][35:0] + rows[1][35:0];

    always_ff @(posedge stage_clk[STAGE]) begin
      quotient <= exact[SHIFT+17:SHIFT];
      round_up <= exact[SHIFT-1] & ((|exact[SHIFT-2:0]) | exact[SHIFT]);
    end

    assign cross_rounded[component] = quotient + 18'(round_up);
  end

  // Dot products leave the lanes here

  logic [30:0] det_early;
  logic [30:0] det_late;
  logic [35:0] u_late;
  logic [34:0] v_late;
  logic [30:0] tn_late;

  function automatic logic [35:0] dot_sum(input logic [35:0] sum0, input logic [35:0] carry0,
                                          input logic [35:0] sum1, input logic [35:0] carry1,
                                          input logic [35:0] sum2, input logic [35:0] carry2);
    pair_t rows;
    rows = compress(rows_of(sum0, carry0, sum1, carry1, sum2, carry2), 6);
    return rows[0][35:0] + rows[1][35:0];
  endfunction

  if (TRI_II == 2) begin : g_schedule
    // Cross products of a test use every lane in its stage 3 and its dot
    // products use them again in stage 6, so tests two cycles apart
    // alternate on the lanes.
    logic cross_load;
    logic dot_load;

    assign cross_load = stage_valid[2];
    assign dot_load = stage_valid[5];

    always_comb begin
      for (int axis = 0; axis < 3; axis++) begin
        // direction lanes: d x e2, then d . qvec
        lane_a_next[axis] = dot_load ? 18'($signed(held_direction[5][axis]))
                                     : 18'($signed(direction_1[0][axis]));
        lane_b_next[axis] = dot_load ? cross_rounded[3 + axis]
                                     : 18'($signed(e2_1[(axis + 1) % 3]));
        lane_negate_next[axis] = 1'b0;

        // e2 lanes: -(e2 x d), then e2 . qvec
        lane_a_next[3 + axis] = dot_load ? 18'($signed(held_e2[5][axis]))
                                         : 18'($signed(e2_1[axis]));
        lane_b_next[3 + axis] = dot_load ? cross_rounded[3 + axis]
                                         : 18'($signed(direction_1[1][(axis + 1) % 3]));
        lane_negate_next[3 + axis] = !dot_load;

        // tvec lanes: tvec x e1, then tvec . pvec
        lane_a_next[6 + axis] = dot_load ? 18'($signed(held_tvec[5][axis]))
                                         : 18'($signed(tvec_2[0][axis]));
        lane_b_next[6 + axis] = dot_load ? cross_rounded[axis]
                                         : 18'($signed(e1_1[(axis + 1) % 3]));
        lane_negate_next[6 + axis] = 1'b0;

        // e1 lanes: -(e1 x tvec), then e1 . pvec
        lane_a_next[9 + axis] = dot_load ? 18'($signed(held_e1[5][axis]))
                                         : 18'($signed(e1_1[axis]));
        lane_b_next[9 + axis] = dot_load ? cross_rounded[axis]
                                         : 18'($signed(tvec_2[ORIGIN_COPIES-1][(axis + 1) % 3]));
        lane_negate_next[9 + axis] = !dot_load;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_load[lane] = cross_load | dot_load;
        lane_busy[lane] = stage_valid[3] | stage_valid[6];
      end
    end

    // Dot products
    logic [35:0] v_full;
    logic [35:0] tn_full;
    logic [35:0] u_full;
    logic [35:0] det_full;

    assign v_full = dot_sum(g_lane[0].sum, g_lane[0].carry, g_lane[1].sum, g_lane[1].carry,
                            g_lane[2].sum, g_lane[2].carry);
    assign tn_full = dot_sum(g_lane[3].sum, g_lane[3].carry, g_lane[4].sum, g_lane[4].carry,
                             g_lane[5].sum, g_lane[5].carry);
    assign u_full = dot_sum(g_lane[6].sum, g_lane[6].carry, g_lane[7].sum, g_lane[7].carry,
                            g_lane[8].sum, g_lane[8].carry);
    assign det_full = dot_sum(g_lane[9].sum, g_lane[9].carry, g_lane[10].sum, g_lane[10].carry,
                              g_lane[11].sum, g_lane[11].carry);

    always_ff @(posedge stage_clk[7]) begin
      det_late <= det_full[30:0];
      u_late <= u_full;
      v_late <= v_full[34:0];
      tn_late <= tn_full[30:0];
    end

    assign det_early = det_late;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (reset_cycles.len() < 8 || !(cross_load && dot_load));
      end
    end
  end else begin : g_schedule
    // Three load slots per lane and test: slot 0 in stage 2, then either
    // slot 1 in stage 3 or the det slot in stage 6, then slot 2 in stage 7.
    // det is formed first because the reciprocal waits for it.
    logic slot0_load;
    logic slot1_load;
    logic det_load;
    logic slot2_load;
    logic [2:0][17:0] pvec_5;
    logic [2:0][17:0] pvec_6;
    logic [17:0] qvec_x_5;
    logic [2:0][17:0] qvec_6;

    assign slot0_load = stage_valid[2];
    assign slot1_load = stage_valid[3];
    assign det_load = stage_valid[6];
    assign slot2_load = stage_valid[7];

    always_ff @(posedge stage_clk[5]) begin
      pvec_5 <= {cross_rounded[2], cross_rounded[1], cross_rounded[0]};
      qvec_x_5 <= cross_rounded[3];
    end

    always_ff @(posedge stage_clk[6]) begin
      pvec_6 <= pvec_5;
      qvec_6 <= {cross_rounded[5], cross_rounded[4], qvec_x_5};
    end

    always_comb begin
      for (int axis = 0; axis < 3; axis++) begin
        // edge lanes: -(e2 x d), e1 . pvec, e2 . qvec
        lane_a_next[axis] = det_load ? 18'($signed(held_e1[6][axis]))
                          : slot2_load ? 18'($signed(held_e2[7][axis]))
                          : 18'($signed(e2_1[axis]));
        lane_b_next[axis] = det_load ? pvec_5[axis]
                          : slot2_load ? qvec_6[axis]
                          : 18'($signed(direction_1[1][(axis + 1) % 3]));
        lane_negate_next[axis] = !(det_load || slot2_load);
        lane_load[axis] = slot0_load | det_load | slot2_load;
        lane_busy[axis] = stage_valid[3] | stage_valid[7] | stage_valid[8];

        // direction lanes: d x e2 in slot 0, d . qvec in slot 2
        lane_a_next[3 + axis] = slot2_load ? 18'($signed(held_direction[7][axis]))
                                           : 18'($signed(direction_1[0][axis]));
        lane_b_next[3 + axis] = slot2_load ? qvec_6[axis]
                                           : 18'($signed(e2_1[(axis + 1) % 3]));
        lane_negate_next[3 + axis] = 1'b0;
      end

      // direction lanes in slot 1 or the det slot: tvec.x times e1.y, e1.z, pvec.x
      if (slot1_load) begin
        lane_a_next[3] = 18'($signed(held_tvec[3][0]));
        lane_b_next[3] = 18'($signed(held_e1[3][1]));
        lane_a_next[4] = 18'($signed(held_tvec[3][0]));
        lane_b_next[4] = 18'($signed(held_e1[3][2]));
        lane_negate_next[4] = 1'b1;
      end
      if (det_load) begin
        lane_a_next[5] = 18'($signed(held_tvec[6][0]));
        lane_b_next[5] = pvec_5[0];
      end
      lane_load[3] = slot0_load | slot1_load | slot2_load;
      lane_load[4] = slot0_load | slot1_load | slot2_load;
      lane_load[5] = slot0_load | det_load | slot2_load;
      lane_busy[3] = stage_valid[3] | stage_valid[4] | stage_valid[8];
      lane_busy[4] = stage_valid[3] | stage_valid[4] | stage_valid[8];
      lane_busy[5] = stage_valid[3] | stage_valid[7] | stage_valid[8];

      // tvec lanes: tvec.y and tvec.z against e1, then against pvec
      lane_a_next[6] = slot2_load ? 18'($signed(held_tvec[7][1]))
                     : slot1_load ? 18'($signed(held_tvec[3][1]))
                     : 18'($signed(tvec_2[0][1]));
      lane_b_next[6] = slot2_load ? pvec_6[1]
                     : slot1_load ? 18'($signed(held_e1[3][0]))
                     : 18'($signed(e1_1[2]));
      lane_negate_next[6] = slot1_load;
      lane_a_next[7] = slot2_load ? 18'($signed(held_tvec[7][2]))
                     : slot1_load ? 18'($signed(held_tvec[3][2]))
                     : 18'($signed(tvec_2[0][2]));
      lane_b_next[7] = slot2_load ? pvec_6[2]
                     : slot1_load ? 18'($signed(held_e1[3][0]))
                     : 18'($signed(e1_1[1]));
      lane_negate_next[7] = slot0_load;
      for (int lane = 6; lane < 8; lane++) begin
        lane_load[lane] = slot0_load | slot1_load | slot2_load;
        lane_busy[lane] = stage_valid[3] | stage_valid[4] | stage_valid[8];
      end
    end

    // Dot products: det in stage 8, the rest in stage 9
    logic [35:0] u_x_sum_8;
    logic [35:0] u_x_carry_8;
    logic [35:0] det_full;
    logic [35:0] u_full;
    logic [35:0] v_full;
    logic [35:0] tn_full;

    assign det_full = dot_sum(g_lane[0].sum, g_lane[0].carry, g_lane[1].sum, g_lane[1].carry,
                              g_lane[2].sum, g_lane[2].carry);

    always_ff @(posedge stage_clk[8]) begin
      det_early <= det_full[30:0];
      u_x_sum_8 <= g_lane[5].sum;
      u_x_carry_8 <= g_lane[5].carry;
    end

    assign tn_full = dot_sum(g_lane[0].sum, g_lane[0].carry, g_lane[1].sum, g_lane[1].carry,
                             g_lane[2].sum, g_lane[2].carry);
    assign v_full = dot_sum(g_lane[3].sum, g_lane[3].carry, g_lane[4].sum, g_lane[4].carry,
                            g_lane[5].sum, g_lane[5].carry);
    assign u_full = dot_sum(u_x_sum_8, u_x_carry_8, g_lane[6].sum, g_lane[6].carry,
                            g_lane[7].sum, g_lane[7].carry);

    always_ff @(posedge stage_clk[9]) begin
      det_late <= det_early;
      u_late <= u_full;
      v_late <= v_full[34:0];
      tn_late <= tn_full[30:0];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (reset_cycles.len() < 8 || !(slot0_load && (slot1_load || det_load || slot2_load)));
        assert (reset_cycles.len() < 8 || !(slot2_load && (slot1_load || det_load)));
      end
    end
  end

  // |det| and its leading zeros in stage 9
  // At TRI_II = 2 det is ready a stage earlier, and its magnitude gets
  // a stage of its own.

  logic [29:0] magnitude_in_9;
  logic [29:0] det_magnitude_9;
  logic [4:0]  leading_9;

  function automatic logic [29:0] absolute(input logic [30:0] value);
    return value[30] ? 30'(-value) : value[29:0];
  endfunction

  if (TRI_II == 2) begin : g_magnitude
    logic [29:0] magnitude_8;

    always_ff @(posedge stage_clk[8]) begin
      magnitude_8 <= absolute(det_early);
    end

    assign magnitude_in_9 = magnitude_8;
  end else begin : g_magnitude
    assign magnitude_in_9 = absolute(det_early);
  end

  always_ff @(posedge stage_clk[9]) begin
    det_magnitude_9 <= magnitude_in_9;
    leading_9 <= leading_zeros({magnitude_in_9, 2'b11});
  end

  // Stage 10: mantissa of det for the reciprocal

  logic [29:0] normalized;
  logic [17:0] mantissa_10;

  assign normalized = det_magnitude_9 << leading_9;

  always_ff @(posedge stage_clk[10]) begin
    mantissa_10 <= normalized[29:12];
  end

  // k, the position of the leading one of det, up to the final shift
  for (genvar stage = 10; stage <= 14; stage++) begin : g_shift
    logic [4:0] k;

    if (stage == 10) begin : g_start
      always_ff @(posedge stage_clk[10]) begin
        k <= 5'd29 - leading_9;
      end
    end else begin : g_delay
      always_ff @(posedge stage_clk[stage]) begin
        k <= g_shift[stage - 1].k;
      end
    end
  end

  // Stages 11 and 12: reciprocal

  logic [17:0] reciprocal;

  rayl_recip u_recip (
    .clk       (clk),
    .scan_en   (scan_en),
    .mant_clk  (stage_clk[10]),
    .mant_next (normalized[29:12]),
    .valid_in  (stage_valid[11]),
    .mant_in   (mantissa_10),
    .recip_out (reciprocal)
  );

  // Hit condition after the sign of det is taken out

  logic [37:0] margin;
  logic        det_negative;
  logic        det_zero;
  logic        hit_flag;
  logic [29:0] tn_magnitude;

  always_comb begin
    det_negative = det_late[30];
    det_zero = det_late == '0;
    margin = 38'($signed(u_late)) + (38'($signed(v_late)) << 1) - 38'($signed(det_late));
    if (det_negative) begin
      hit_flag = (u_late[35] || u_late == '0) && (v_late[34] || v_late == '0)
              && !margin[37] && tn_late[30];
    end else begin
      hit_flag = !det_zero && !u_late[35] && !v_late[34]
              && (margin[37] || margin == '0) && !tn_late[30] && tn_late != '0;
    end
    tn_magnitude = det_negative ? 30'(-tn_late) : tn_late[29:0];
  end

  // The hit flag runs to the compare, |tn| to the product
  for (genvar stage = FLAG_STAGE; stage <= 15; stage++) begin : g_hit
    logic hit;

    if (stage == FLAG_STAGE) begin : g_start
      always_ff @(posedge stage_clk[stage]) begin
        hit <= hit_flag;
      end
    end else begin : g_delay
      always_ff @(posedge stage_clk[stage]) begin
        hit <= g_hit[stage - 1].hit;
      end
    end
  end

  for (genvar stage = FLAG_STAGE; stage <= 12; stage++) begin : g_tn
    logic [29:0] magnitude;

    if (stage == FLAG_STAGE) begin : g_start
      always_ff @(posedge stage_clk[stage]) begin
        magnitude <= tn_magnitude;
      end
    end else begin : g_delay
      always_ff @(posedge stage_clk[stage]) begin
        magnitude <= g_tn[stage - 1].magnitude;
      end
    end
  end

  // Stages 13 and 14: P = tn * r
  pair_t       product_rows;
  logic [46:0] product_sum_13;
  logic [46:0] product_carry_13;
  logic [46:0] product_14;

  assign product_rows = compress(booth_rows({1'b0, reciprocal[16:0]}, {1'b0, g_tn[12].magnitude},
                                            31, 1'b0, 9), 10);

  always_ff @(posedge stage_clk[13]) begin
    product_sum_13 <= product_rows[0][46:0];
    product_carry_13 <= product_rows[1][46:0];
  end

  always_ff @(posedge stage_clk[14]) begin
    product_14 <= product_sum_13 + product_carry_13;
  end

  // Stage 15: dist = P * 4 / 2**k

  logic [48:0] scaled;
  logic [19:0] dist_15;
  logic        overflow_15;

  assign scaled = {product_14, 2'b00} >> g_shift[14].k;

  always_ff @(posedge stage_clk[15]) begin
    dist_15 <= scaled[19:0];
    overflow_15 <= |scaled[48:20];
  end

  // Stage 16: compare with the best distance, write-back

  logic nearer;

  assign nearer = stage_valid[16] && g_hit[15].hit && !overflow_15 && dist_15 < ring_best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_nearer <= 1'b0;
    end else begin
      wb_nearer <= nearer;
    end
  end

  always_ff @(posedge stage_clk[16]) begin
    wb_slot <= ring_slot;
    wb_dist <= dist_15;
    wb_tri_id <= ring_tri_id;
  end

  assign wb_valid = stage_valid[17];

  // Reset cycles
  // This block stays at the end of the module, because above the generate
  // blocks it renumbers the cells of the first synthesis step.
  always_ff @(posedge clk) begin
    assert (rst_n || reset_cycles.len() >= 8)
      else reset_cycles = {reset_cycles, "."};
  end

  // One test every TRI_II cycles at most
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reset_cycles.len() < 8 || !(issue_valid && stage_valid[TRI_II-1:1] != '0));
    end
  end

endmodule
