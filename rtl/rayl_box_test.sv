// Slab test of both children of one BVH node, a new node every cycle. The
// twelve box planes are taken relative to the ray origin, multiplied by the
// direction reciprocals, scaled by their exponents and clamped. The entry and
// exit distances then give each child's hit and the nearer child, six stages on.
module rayl_box_test (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic         test_en,
  input  logic [127:0] node_word,
  input  logic [137:0] trav_word,
  input  logic [47:0]  map_origin,
  input  logic [2:0]   box_scale,
  output logic         valid_out,
  output logic [1:0]   hit,
  output logic         first
);

  import rayl_pkg::*;

  // Sum of the sign corrections of the eight Booth rows, -(2**18 + 2**20 + ...
  // + 2**32) modulo 2**32. Each row has its sign bit inverted instead of being
  // sign extended, and this constant restores the value.
  localparam logic [31:0] ROW_SIGN_CONSTANT = 32'haaac_0000;

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The valid pipeline has no reset because the unit has no reset port.
  // Traversal holds valid_in low for the whole core reset, which is longer
  // than this pipeline, so every stage is clear when the reset ends.
  logic [BOX_TEST_LATENCY:1] valid_stage;
  logic [BOX_TEST_LATENCY:1] stage_clk;

  always_ff @(posedge clk) begin
    valid_stage <= {valid_stage[BOX_TEST_LATENCY-1:1], valid_in};
  end

  for (genvar s = 1; s <= BOX_TEST_LATENCY; s++) begin : g_gate
    logic stage_enable;

    if (s == 1) begin : g_first
      assign stage_enable = valid_in;
    end else begin : g_next
      assign stage_enable = valid_stage[s-1];
    end

    rayl_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  assign valid_out = valid_stage[BOX_TEST_LATENCY];

  // culling distance and child enables beside the slabs
  logic [1:0]  live_next;
  logic [19:0] cull_1;
  logic [19:0] cull_2;
  logic [19:0] cull_3;
  logic [19:0] cull_4;
  logic [1:0]  live_1;
  logic [1:0]  live_2;
  logic [1:0]  live_3;
  logic [1:0]  live_4;

  always_ff @(posedge stage_clk[1]) begin
    cull_1 <= trav_word[121:102];
    live_1 <= live_next;
  end

  always_ff @(posedge stage_clk[2]) begin
    cull_2 <= cull_1;
    live_2 <= live_1;
  end

  always_ff @(posedge stage_clk[3]) begin
    cull_3 <= cull_2;
    live_3 <= live_2;
  end

  always_ff @(posedge stage_clk[4]) begin
    cull_4 <= cull_3;
    live_4 <= live_3;
  end

  // radix-4 Booth digits of each reciprocal mantissa, with its sign folded in
  logic [7:0] booth_one [3];
  logic [7:0] booth_two [3];
  logic [7:0] booth_neg [3];

  for (genvar a = 0; a < 3; a++) begin : g_digit
    logic        sign;
    logic [16:0] window;

    assign sign = trav_word[48+18*a+17];
    assign window = {3'b001, trav_word[48+18*a +: 13], 1'b0};

    for (genvar j = 0; j < 8; j++) begin : g_bit
      logic [2:0] triplet;

      assign triplet = window[2*j +: 3];
      assign booth_one[a][j] = triplet[1] ^ triplet[0];
      assign booth_two[a][j] = (triplet == 3'b100) || (triplet == 3'b011);
      assign booth_neg[a][j] = triplet[2] ^ sign;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_child
    logic [63:0] child;

    assign child = node_word[64*c +: 64];
    assign live_next[c] = test_en && !((child[63:62] == 2'd0) && (child[61:54] == 8'd0));

    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic signed [17:0] offset;

      // Stage 1 keeps one copy of the reciprocal for each child, so that each
      // register drives the two multipliers of one axis. Kept through synthesis.
      logic [6:0] one_1;
      logic [6:0] two_1;
      logic [7:0] neg_1;
      logic [3:0] exponent_1;
      logic [3:0] exponent_2;
      logic [7:0] one_digits;
      logic [7:0] two_digits;

      assign offset = 18'($signed(map_origin[16*a +: 16])) - 18'($signed(trav_word[16*a +: 16]));

      (* keep *)
      always_ff @(posedge stage_clk[1]) begin
        one_1 <= booth_one[a][6:0];
        two_1 <= booth_two[a][6:0];
        neg_1 <= booth_neg[a];
        exponent_1 <= trav_word[48+18*a+13 +: 4];
      end

      always_ff @(posedge stage_clk[2]) begin
        exponent_2 <= exponent_1;
      end

      // The mantissa's leading 1 makes the top digit +1 in every reciprocal,
      // so its one and two selects are constants rather than registers.
      assign one_digits = {1'b1, one_1};
      assign two_digits = {1'b0, two_1};

      for (genvar p = 0; p < 2; p++) begin : g_plane
        logic [16:0]        plane;
        logic signed [17:0] rel_1;
        logic [31:0]        row [9];
        logic [15:0]        neg_spread;
        logic [31:0]        sum_a;
        logic [31:0]        carry_a;
        logic [31:0]        sum_b;
        logic [31:0]        carry_b;
        logic [31:0]        sum_c;
        logic [31:0]        carry_c;
        logic [31:0]        sum_d;
        logic [31:0]        carry_d;
        logic [31:0]        sum_e;
        logic [31:0]        carry_e;
        logic [31:0]        sum_f;
        logic [31:0]        carry_f;
        logic [31:0]        sum_g;
        logic [31:0]        carry_g;
        logic [31:0]        sum_2;
        logic [31:0]        carry_2;
        logic signed [31:0] product;
        logic [21:0]        shifted;
        logic [14:0]        upper_diff;
        logic [21:0]        value_3;
        logic               in_range_3;
        logic               sign_3;

        // stage 1: plane relative to the ray origin
        assign plane = 17'(child[27*p+9*a +: 9]) << box_scale;

        always_ff @(posedge stage_clk[1]) begin
          rel_1 <= offset + $signed({1'b0, plane});
        end

        // stage 2: Booth rows and a carry-save tree down to two rows
        for (genvar j = 0; j < 8; j++) begin : g_row
          logic [18:0] magnitude;
          logic [18:0] term;

          assign magnitude = ({19{one_digits[j]}} & {rel_1[17], rel_1}) | ({19{two_digits[j]}} & {rel_1, 1'b0});
          assign term = magnitude ^ {19{neg_1[j]}};
          assign row[j] = 32'({~term[18], term[17:0]}) << (2 * j);
          assign neg_spread[2*j] = neg_1[j];
          assign neg_spread[2*j+1] = 1'b0;
        end

        assign row[8] = ROW_SIGN_CONSTANT | 32'(neg_spread);

        assign sum_a = csa_sum(row[0], row[1], row[2]);
        assign carry_a = csa_carry(row[0], row[1], row[2]);
        assign sum_b = csa_sum(row[3], row[4], row[5]);
        assign carry_b = csa_carry(row[3], row[4], row[5]);
        assign sum_c = csa_sum(row[6], row[7], row[8]);
        assign carry_c = csa_carry(row[6], row[7], row[8]);
        assign sum_d = csa_sum(sum_a, carry_a, sum_b);
        assign carry_d = csa_carry(sum_a, carry_a, sum_b);
        assign sum_e = csa_sum(carry_b, sum_c, carry_c);
        assign carry_e = csa_carry(carry_b, sum_c, carry_c);
        assign sum_f = csa_sum(sum_d, carry_d, sum_e);
        assign carry_f = csa_carry(sum_d, carry_d, sum_e);
        assign sum_g = csa_sum(sum_f, carry_f, carry_e);
        assign carry_g = csa_carry(sum_f, carry_f, carry_e);

        always_ff @(posedge stage_clk[2]) begin
          sum_2 <= sum_g;
          carry_2 <= carry_g;
        end

        // Stage 3 scales the product by 2**(E - 10) with floor. The scaled
        // value fits the 22-bit clamp exactly when the product's bits 31 down
        // to 31 - E all agree, which is checked beside the shifter.
        assign product = sum_2 + carry_2;
        assign shifted = 22'({product, 5'b0} >>> (~exponent_2));
        assign upper_diff = product[30:16] ^ {15{product[31]}};

        always_ff @(posedge stage_clk[3]) begin
          value_3 <= shifted;
          in_range_3 <= (upper_diff >> (4'd15 - exponent_2)) == 15'd0;
          sign_3 <= product[31];
        end
      end

      // stage 4: clamp, then entry and exit along this axis
      logic signed [21:0] slab_min;
      logic signed [21:0] slab_max;
      logic signed [21:0] near_4;
      logic signed [21:0] far_4;

      assign slab_min = g_plane[0].in_range_3 ? g_plane[0].value_3 : (g_plane[0].sign_3 ? 22'sh20_0000 : 22'sh1f_ffff);
      assign slab_max = g_plane[1].in_range_3 ? g_plane[1].value_3 : (g_plane[1].sign_3 ? 22'sh20_0000 : 22'sh1f_ffff);

      always_ff @(posedge stage_clk[4]) begin
        if (slab_min < slab_max) begin
          near_4 <= slab_min;
          far_4 <= slab_max;
        end else begin
          near_4 <= slab_max;
          far_4 <= slab_min;
        end
      end
    end

    // Stage 5 compares every entry with every exit instead of reducing each
    // side first, which keeps the hit decision to one comparator level.
    logic signed [21:0] near_x;
    logic signed [21:0] near_y;
    logic signed [21:0] near_z;
    logic signed [21:0] far_x;
    logic signed [21:0] far_y;
    logic signed [21:0] far_z;
    logic signed [21:0] cull;
    logic               cross_ok;
    logic               cull_ok;
    logic               exit_ok;
    logic signed [21:0] largest;
    logic               hit_5;
    logic [20:0]        tnear_5;

    assign near_x = g_axis[0].near_4;
    assign near_y = g_axis[1].near_4;
    assign near_z = g_axis[2].near_4;
    assign far_x = g_axis[0].far_4;
    assign far_y = g_axis[1].far_4;
    assign far_z = g_axis[2].far_4;
    assign cull = $signed({2'b0, cull_4});

    assign cross_ok = (near_x <= far_y) && (near_x <= far_z)
                   && (near_y <= far_x) && (near_y <= far_z)
                   && (near_z <= far_x) && (near_z <= far_y);
    assign cull_ok = (near_x <= cull) && (near_y <= cull) && (near_z <= cull);
    assign exit_ok = !far_x[21] && !far_y[21] && !far_z[21];

    // entry distance, the largest of the three and zero
    always_comb begin
      if ((near_x >= near_y) && (near_x >= near_z)) begin
        largest = near_x;
      end else if (near_y >= near_z) begin
        largest = near_y;
      end else begin
        largest = near_z;
      end
    end

    always_ff @(posedge stage_clk[5]) begin
      hit_5 <= live_4[c] && cross_ok && cull_ok && exit_ok;
      tnear_5 <= largest[21] ? 21'd0 : largest[20:0];
    end
  end

  // stage 6: order of two hit children, child 0 on a tie
  always_ff @(posedge stage_clk[6]) begin
    hit <= {g_child[1].hit_5, g_child[0].hit_5};
    first <= g_child[0].hit_5 && g_child[1].hit_5 && (g_child[1].tnear_5 < g_child[0].tnear_5);
  end

endmodule
