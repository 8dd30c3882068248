// Launches one ray per beam of the held hypothesis, beam 0 first. Each beam
// direction is read from the beam table and passes as three components, one a
// cycle, through the yaw rotation, normalization and the shared reciprocal.
// Finished rays wait in a two-entry queue, and the front stalls only when an
// x component finds both entries taken.
module rayl_beam_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   beam_last,
  input  logic         hyp_enable,
  input  logic         hyp_valid,
  output logic         hyp_ready,
  input  logic [95:0]  hyp_data,
  input  logic         acc_free,
  input  logic [1:0]   acc_tag,
  output logic         acc_alloc,
  output logic [15:0]  acc_id,
  output logic         beam_ren,
  output logic [5:0]   beam_raddr,
  input  logic         beam_grant,
  input  logic [63:0]  beam_rdata,
  output logic         launch_valid,
  input  logic         launch_ready,
  output logic [137:0] launch_trav,
  output logic [91:0]  launch_hit,
  output logic         busy
);

  localparam logic [1:0] PHASE_X = 2'd0;
  localparam logic [1:0] PHASE_Y = 2'd1;
  localparam logic [1:0] PHASE_Z = 2'd2;

  // Booth row sign corrections of both products, -2 * (2**16 + 2**18 + ...
  // + 2**30) modulo 2**30, plus 2**13 for round to nearest.
  localparam logic [29:0] ROW_CONSTANT = 30'h1556_2000;

  function automatic logic [29:0] csa_sum(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [29:0] csa_carry(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // hypothesis handshake
  logic        held;
  logic        accept;
  logic        last_launch;
  logic        hyp_clk;
  logic [47:0] origin;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [1:0]  tag;

  assign hyp_ready = hyp_enable && !held && acc_free;
  assign accept = hyp_valid && hyp_ready;
  assign acc_alloc = accept;
  assign acc_id = hyp_data[95:80];
  assign busy = held;

  rayl_clock_gate u_hyp_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hyp_clk)
  );

  always_ff @(posedge hyp_clk) begin
    origin <= hyp_data[47:0];
    cosine <= hyp_data[63:48];
    sine <= hyp_data[79:64];
    tag <= acc_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (last_launch) begin
      held <= 1'b0;
    end
  end

  // Beam table reads. A read is requested only while the fetch register is
  // empty and no read is in flight, because the table's output is overwritten
  // by the next scorer read and must be taken in the cycle after the grant.
  logic [5:0]  read_index;
  logic        reads_done;
  logic        read_pending;
  logic        read_taken;
  logic        fetch_valid;
  logic        fetch_clk;
  logic [47:0] fetch_word;

  assign beam_ren = held && !reads_done && !fetch_valid && !read_pending;
  assign beam_raddr = read_index;
  assign read_taken = beam_ren && beam_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      reads_done <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_taken;
      if (accept) begin
        read_index <= '0;
        reads_done <= 1'b0;
      end else if (read_taken) begin
        read_index <= read_index + 6'd1;
        reads_done <= read_index == beam_last;
      end
    end
  end

  rayl_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= beam_rdata[47:0];
  end

  // working beam word, one component per cycle while the front advances
  logic        advance;
  logic        work_valid;
  logic [1:0]  work_phase;
  logic        work_free;
  logic        work_load;
  logic        work_clk;
  logic [47:0] work_word;

  assign work_free = !work_valid || (advance && (work_phase == PHASE_Z));
  assign work_load = fetch_valid && work_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      work_valid <= 1'b0;
      work_phase <= PHASE_X;
    end else begin
      fetch_valid <= read_pending || (fetch_valid && !work_load);
      if (work_load) begin
        work_valid <= 1'b1;
        work_phase <= PHASE_X;
      end else if (advance && work_valid) begin
        work_valid <= work_phase != PHASE_Z;
        work_phase <= work_phase + 2'd1;
      end
    end
  end

  rayl_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_word <= fetch_word;
  end

  // Stage 1 forms d.x = cos * b.x - sin * b.y, d.y = sin * b.x + cos * b.y
  // or d.z = 16384 * b.z as two Booth products in one carry-save pair.
  logic               p1_valid;
  logic [1:0]         p1_phase;
  logic               p1_clk;
  logic signed [15:0] coefficient_a;
  logic signed [15:0] coefficient_b;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic               subtract;
  logic [29:0]        row_a [9];
  logic [29:0]        row_b [9];
  logic [15:0]        neg_spread_a;
  logic [15:0]        neg_spread_b;

  always_comb begin
    case (work_phase)
      PHASE_X: begin
        coefficient_a = cosine;
        coefficient_b = sine;
        operand_a = work_word[15:0];
        subtract = 1'b1;
      end
      PHASE_Y: begin
        coefficient_a = sine;
        coefficient_b = cosine;
        operand_a = work_word[15:0];
        subtract = 1'b0;
      end
      default: begin
        coefficient_a = 16'sd16384;
        coefficient_b = 16'sd0;
        operand_a = work_word[47:32];
        subtract = 1'b0;
      end
    endcase
  end

  assign operand_b = work_word[31:16];

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [2:0]  triplet_a;
    logic [2:0]  triplet_b;
    logic [16:0] magnitude_a;
    logic [16:0] magnitude_b;
    logic [16:0] term_a;
    logic [16:0] term_b;
    logic        neg_a;
    logic        neg_b;

    if (j == 0) begin : g_low
      assign triplet_a = {coefficient_a[1:0], 1'b0};
      assign triplet_b = {coefficient_b[1:0], 1'b0};
    end else begin : g_high
      assign triplet_a = coefficient_a[2*j+1 -: 3];
      assign triplet_b = coefficient_b[2*j+1 -: 3];
    end

    assign magnitude_a = ({17{triplet_a[1] ^ triplet_a[0]}} & {operand_a[15], operand_a})
                       | ({17{(triplet_a == 3'b100) || (triplet_a == 3'b011)}} & {operand_a, 1'b0});
    assign magnitude_b = ({17{triplet_b[1] ^ triplet_b[0]}} & {operand_b[15], operand_b})
                       | ({17{(triplet_b == 3'b100) || (triplet_b == 3'b011)}} & {operand_b, 1'b0});
    assign neg_a = triplet_a[2];
    assign neg_b = triplet_b[2] ^ subtract;
    assign term_a = magnitude_a ^ {17{neg_a}};
    assign term_b = magnitude_b ^ {17{neg_b}};
    assign row_a[j] = 30'({~term_a[16], term_a[15:0]}) << (2 * j);
    assign row_b[j] = 30'({~term_b[16], term_b[15:0]}) << (2 * j);
    assign neg_spread_a[2*j] = neg_a;
    assign neg_spread_a[2*j+1] = 1'b0;
    assign neg_spread_b[2*j] = neg_b;
    assign neg_spread_b[2*j+1] = 1'b0;
  end

  assign row_a[8] = ROW_CONSTANT | 30'(neg_spread_a);
  assign row_b[8] = 30'(neg_spread_b);

  logic [29:0] sum_a_first [3];
  logic [29:0] carry_a_first [3];
  logic [29:0] sum_b_first [3];
  logic [29:0] carry_b_first [3];
  logic [29:0] sum_a_second [2];
  logic [29:0] carry_a_second [2];
  logic [29:0] sum_b_second [2];
  logic [29:0] carry_b_second [2];
  logic [29:0] sum_a_third;
  logic [29:0] carry_a_third;
  logic [29:0] sum_b_third;
  logic [29:0] carry_b_third;
  logic [29:0] sum_a_last;
  logic [29:0] carry_a_last;
  logic [29:0] sum_b_last;
  logic [29:0] carry_b_last;
  logic [29:0] merge_sum;
  logic [29:0] merge_carry;
  logic [29:0] sum_1;
  logic [29:0] carry_1;

  for (genvar t = 0; t < 3; t++) begin : g_first_level
    assign sum_a_first[t] = csa_sum(row_a[3*t], row_a[3*t+1], row_a[3*t+2]);
    assign carry_a_first[t] = csa_carry(row_a[3*t], row_a[3*t+1], row_a[3*t+2]);
    assign sum_b_first[t] = csa_sum(row_b[3*t], row_b[3*t+1], row_b[3*t+2]);
    assign carry_b_first[t] = csa_carry(row_b[3*t], row_b[3*t+1], row_b[3*t+2]);
  end

  assign sum_a_second[0] = csa_sum(sum_a_first[0], carry_a_first[0], sum_a_first[1]);
  assign carry_a_second[0] = csa_carry(sum_a_first[0], carry_a_first[0], sum_a_first[1]);
  assign sum_a_second[1] = csa_sum(carry_a_first[1], sum_a_first[2], carry_a_first[2]);
  assign carry_a_second[1] = csa_carry(carry_a_first[1], sum_a_first[2], carry_a_first[2]);
  assign sum_a_third = csa_sum(sum_a_second[0], carry_a_second[0], sum_a_second[1]);
  assign carry_a_third = csa_carry(sum_a_second[0], carry_a_second[0], sum_a_second[1]);

  assign sum_b_second[0] = csa_sum(sum_b_first[0], carry_b_first[0], sum_b_first[1]);
  assign carry_b_second[0] = csa_carry(sum_b_first[0], carry_b_first[0], sum_b_first[1]);
  assign sum_b_second[1] = csa_sum(carry_b_first[1], sum_b_first[2], carry_b_first[2]);
  assign carry_b_second[1] = csa_carry(carry_b_first[1], sum_b_first[2], carry_b_first[2]);
  assign sum_b_third = csa_sum(sum_b_second[0], carry_b_second[0], sum_b_second[1]);
  assign carry_b_third = csa_carry(sum_b_second[0], carry_b_second[0], sum_b_second[1]);

  // both products together, four rows to two
  assign sum_a_last = csa_sum(sum_a_third, carry_a_third, carry_a_second[1]);
  assign carry_a_last = csa_carry(sum_a_third, carry_a_third, carry_a_second[1]);
  assign sum_b_last = csa_sum(sum_b_third, carry_b_third, carry_b_second[1]);
  assign carry_b_last = csa_carry(sum_b_third, carry_b_third, carry_b_second[1]);
  assign merge_sum = csa_sum(sum_a_last, carry_a_last, sum_b_last);
  assign merge_carry = csa_carry(sum_a_last, carry_a_last, sum_b_last);

  rayl_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (advance && work_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    sum_1 <= csa_sum(merge_sum, merge_carry, carry_b_last);
    carry_1 <= csa_carry(merge_sum, merge_carry, carry_b_last);
    p1_phase <= work_phase;
  end

  // stage 2: one add, round to nearest even at bit 14, keep 16 bits
  logic         p2_valid;
  logic         p2_clk;
  logic [1:0]   p2_phase;
  logic [15:0]  p2_direction;
  logic [29:0]  total;

  assign total = sum_1 + carry_1;

  rayl_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (advance && p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_direction <= {total[29:15], total[14] && (total[13:0] != 14'd0)};
    p2_phase <= p1_phase;
  end

  // stage 3: magnitude, leading one and normalized mantissa
  logic         p3_valid;
  logic         p3_clk;
  logic [1:0]   p3_phase;
  logic [15:0]  p3_direction;
  logic [17:0]  p3_mantissa;
  logic [3:0]   p3_exponent;
  logic [15:0]  magnitude;
  logic [3:0]   lead_zeros;
  logic [15:0]  normalized;

  assign magnitude = p2_direction[15] ? 16'(-p2_direction) : p2_direction;

  always_comb begin
    lead_zeros = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 4'(15 - i);
      end
    end
  end

  assign normalized = magnitude << lead_zeros;

  rayl_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (advance && p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  // E = 14 - k keeps its low four bits, so a component of -32768 gets 15
  always_ff @(posedge p3_clk) begin
    p3_mantissa <= {normalized, 2'b00};
    p3_exponent <= lead_zeros - 4'd1;
    p3_direction <= p2_direction;
    p3_phase <= p2_phase;
  end

  // front valids; the front holds while an x component has no queue entry
  logic [1:0] rays_held;
  logic       inject;
  logic       launch;

  assign advance = !(p3_valid && (p3_phase == PHASE_X) && (rays_held == 2'd2));
  assign inject = p3_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= work_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // shared reciprocal, with the component fields carried beside it
  logic [17:0] recip;
  logic        side_valid_1;
  logic        side_valid_2;
  logic        side_clk_1;
  logic        side_clk_2;
  logic [1:0]  side_phase_1;
  logic [1:0]  side_phase_2;
  logic [15:0] side_direction_1;
  logic [15:0] side_direction_2;
  logic [3:0]  side_exponent_1;
  logic [3:0]  side_exponent_2;

  rayl_recip u_recip (
    .clk       (clk),
    .scan_en   (scan_en),
    .mant_clk  (p3_clk),
    .mant_next ({normalized, 2'b00}),
    .valid_in  (inject),
    .mant_in   (p3_mantissa),
    .recip_out (recip)
  );

  rayl_clock_gate u_side_gate_1 (
    .clk         (clk),
    .enable      (inject),
    .test_enable (scan_en),
    .gated_clk   (side_clk_1)
  );

  rayl_clock_gate u_side_gate_2 (
    .clk         (clk),
    .enable      (side_valid_1),
    .test_enable (scan_en),
    .gated_clk   (side_clk_2)
  );

  always_ff @(posedge side_clk_1) begin
    side_phase_1 <= p3_phase;
    side_direction_1 <= p3_direction;
    side_exponent_1 <= p3_exponent;
  end

  always_ff @(posedge side_clk_2) begin
    side_phase_2 <= side_phase_1;
    side_direction_2 <= side_direction_1;
    side_exponent_2 <= side_exponent_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid_1 <= 1'b0;
      side_valid_2 <= 1'b0;
    end else begin
      side_valid_1 <= inject;
      side_valid_2 <= side_valid_1;
    end
  end

  // ray float {s, E, M}; a zero component gets E = 15 and M = 8191
  logic        zero_component;
  logic [17:0] ray_recip;

  assign zero_component = side_direction_2 == 16'd0;
  assign ray_recip = zero_component ? {1'b0, 4'd15, 13'h1fff} : {side_direction_2[15], side_exponent_2, recip[15:3]};

  // two-entry launch queue, written a component at a time
  logic       write_entry;
  logic       read_entry;
  logic [1:0] entry_full;
  logic [5:0] launch_index;

  logic [17:0] queue_recip [2][3];
  logic [15:0] queue_direction [2][3];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar ph = 0; ph < 3; ph++) begin : g_component
      logic field_clk;
      logic [17:0] field_recip;
      logic [15:0] field_direction;

      rayl_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (side_valid_2 && (write_entry == 1'(e)) && (side_phase_2 == 2'(ph))),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        field_recip <= ray_recip;
        field_direction <= side_direction_2;
      end

      assign queue_recip[e][ph] = field_recip;
      assign queue_direction[e][ph] = field_direction;
    end
  end

  assign launch_valid = entry_full[read_entry];
  assign launch = launch_valid && launch_ready;
  assign last_launch = launch && (launch_index == beam_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      entry_full <= 2'b00;
      rays_held <= 2'd0;
      launch_index <= '0;
    end else begin
      if (side_valid_2 && (side_phase_2 == PHASE_Z)) begin
        write_entry <= !write_entry;
        entry_full[write_entry] <= 1'b1;
      end
      if (launch) begin
        read_entry <= !read_entry;
        entry_full[read_entry] <= 1'b0;
      end
      rays_held <= rays_held + 2'(inject && (p3_phase == PHASE_X)) - 2'(launch);
      if (accept) begin
        launch_index <= '0;
      end else if (launch) begin
        launch_index <= launch_index + 6'd1;
      end
    end
  end

  // launch words
  assign launch_trav = {16'd0, 20'hf_ffff,
                        queue_recip[read_entry][2], queue_recip[read_entry][1], queue_recip[read_entry][0],
                        origin};
  assign launch_hit = {queue_direction[read_entry][2], queue_direction[read_entry][1], tag, launch_index,
                       queue_direction[read_entry][0], 16'd0, 20'hf_ffff};

endmodule
