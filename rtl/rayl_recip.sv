// Reciprocal of a normalized 18-bit mantissa: a 128-entry seed table and one
// Newton step, two pipeline stages. The input is in [1, 2) as Q1.17 and the
// result is 2**17 / input, clamped to [2**16, 2**17). The seed is looked up
// from the mantissa's next value and registered on the clock that loads the
// mantissa (mant_clk), so the table sits ahead of the mantissa register and
// stage 1 holds only the first product.
module rayl_recip (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mant_clk,
  input  logic [17:0] mant_next,
  input  logic        valid_in,
  input  logic [17:0] mant_in,
  output logic [17:0] recip_out
);

  logic [11:0] seed;
  logic [10:0] seed_early;
  logic [29:0] product;
  logic [17:0] error_term;
  logic        valid_stage1;
  logic [10:0] seed_stage1;
  logic [17:0] error_stage1;
  logic [29:0] newton;
  logic [19:0] estimate;
  logic        stage1_clk;
  logic        stage2_clk;

  // seed table, round(4096 / interval midpoint)
  always_comb begin
    case (mant_next[16:10])
      7'd0: seed = 12'd4080;
      7'd1: seed = 12'd4049;
      7'd2: seed = 12'd4018;
      7'd3: seed = 12'd3987;
      7'd4: seed = 12'd3957;
      7'd5: seed = 12'd3927;
      7'd6: seed = 12'd3898;
      7'd7: seed = 12'd3869;
      7'd8: seed = 12'd3841;
      7'd9: seed = 12'd3813;
      7'd10: seed = 12'd3785;
      7'd11: seed = 12'd3758;
      7'd12: seed = 12'd3732;
      7'd13: seed = 12'd3705;
      7'd14: seed = 12'd3679;
      7'd15: seed = 12'd3654;
      7'd16: seed = 12'd3628;
      7'd17: seed = 12'd3603;
      7'd18: seed = 12'd3579;
      7'd19: seed = 12'd3554;
      7'd20: seed = 12'd3531;
      7'd21: seed = 12'd3507;
      7'd22: seed = 12'd3484;
      7'd23: seed = 12'd3461;
      7'd24: seed = 12'd3438;
      7'd25: seed = 12'd3416;
      7'd26: seed = 12'd3393;
      7'd27: seed = 12'd3372;
      7'd28: seed = 12'd3350;
      7'd29: seed = 12'd3329;
      7'd30: seed = 12'd3308;
      7'd31: seed = 12'd3287;
      7'd32: seed = 12'd3267;
      7'd33: seed = 12'd3246;
      7'd34: seed = 12'd3226;
      7'd35: seed = 12'd3207;
      7'd36: seed = 12'd3187;
      7'd37: seed = 12'd3168;
      7'd38: seed = 12'd3149;
      7'd39: seed = 12'd3130;
      7'd40: seed = 12'd3112;
      7'd41: seed = 12'd3093;
      7'd42: seed = 12'd3075;
      7'd43: seed = 12'd3057;
      7'd44: seed = 12'd3039;
      7'd45: seed = 12'd3022;
      7'd46: seed = 12'd3005;
      7'd47: seed = 12'd2987;
      7'd48: seed = 12'd2970;
      7'd49: seed = 12'd2954;
      7'd50: seed = 12'd2937;
      7'd51: seed = 12'd2921;
      7'd52: seed = 12'd2905;
      7'd53: seed = 12'd2889;
      7'd54: seed = 12'd2873;
      7'd55: seed = 12'd2857;
      7'd56: seed = 12'd2842;
      7'd57: seed = 12'd2826;
      7'd58: seed = 12'd2811;
      7'd59: seed = 12'd2796;
      7'd60: seed = 12'd2781;
      7'd61: seed = 12'd2767;
      7'd62: seed = 12'd2752;
      7'd63: seed = 12'd2738;
      7'd64: seed = 12'd2724;
      7'd65: seed = 12'd2709;
      7'd66: seed = 12'd2696;
      7'd67: seed = 12'd2682;
      7'd68: seed = 12'd2668;
      7'd69: seed = 12'd2655;
      7'd70: seed = 12'd2641;
      7'd71: seed = 12'd2628;
      7'd72: seed = 12'd2615;
      7'd73: seed = 12'd2602;
      7'd74: seed = 12'd2589;
      7'd75: seed = 12'd2576;
      7'd76: seed = 12'd2564;
      7'd77: seed = 12'd2551;
      7'd78: seed = 12'd2539;
      7'd79: seed = 12'd2527;
      7'd80: seed = 12'd2515;
      7'd81: seed = 12'd2503;
      7'd82: seed = 12'd2491;
      7'd83: seed = 12'd2479;
      7'd84: seed = 12'd2467;
      7'd85: seed = 12'd2456;
      7'd86: seed = 12'd2444;
      7'd87: seed = 12'd2433;
      7'd88: seed = 12'd2422;
      7'd89: seed = 12'd2411;
      7'd90: seed = 12'd2399;
      7'd91: seed = 12'd2389;
      7'd92: seed = 12'd2378;
      7'd93: seed = 12'd2367;
      7'd94: seed = 12'd2356;
      7'd95: seed = 12'd2346;
      7'd96: seed = 12'd2335;
      7'd97: seed = 12'd2325;
      7'd98: seed = 12'd2315;
      7'd99: seed = 12'd2305;
      7'd100: seed = 12'd2294;
      7'd101: seed = 12'd2284;
      7'd102: seed = 12'd2275;
      7'd103: seed = 12'd2265;
      7'd104: seed = 12'd2255;
      7'd105: seed = 12'd2245;
      7'd106: seed = 12'd2236;
      7'd107: seed = 12'd2226;
      7'd108: seed = 12'd2217;
      7'd109: seed = 12'd2208;
      7'd110: seed = 12'd2198;
      7'd111: seed = 12'd2189;
      7'd112: seed = 12'd2180;
      7'd113: seed = 12'd2171;
      7'd114: seed = 12'd2162;
      7'd115: seed = 12'd2153;
      7'd116: seed = 12'd2144;
      7'd117: seed = 12'd2136;
      7'd118: seed = 12'd2127;
      7'd119: seed = 12'd2118;
      7'd120: seed = 12'd2110;
      7'd121: seed = 12'd2101;
      7'd122: seed = 12'd2093;
      7'd123: seed = 12'd2085;
      7'd124: seed = 12'd2076;
      7'd125: seed = 12'd2068;
      7'd126: seed = 12'd2060;
      7'd127: seed = 12'd2052;
      default: seed = 12'd2052;
    endcase
  end

  // Every seed lies in [2048, 4096), so bit 11 is a constant 1 rather than a
  // register.
  always_ff @(posedge mant_clk) begin
    seed_early <= seed[10:0];
  end

  // stage 1: error term 2 - x * y0
  assign product = mant_in * {1'b1, seed_early};
  assign error_term = 18'((31'h4000_0000 - {1'b0, product}) >> 12);

  rayl_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    seed_stage1 <= seed_early;
    error_stage1 <= error_term;
  end

  always_ff @(posedge clk) begin
    valid_stage1 <= valid_in;
  end

  // stage 2: y0 * error, clamped
  assign newton = {1'b1, seed_stage1} * error_stage1;
  assign estimate = 20'(newton >> 12);

  rayl_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (estimate < 20'h1_0000) begin
      recip_out <= 18'h1_0000;
    end else if (estimate > 20'h1_ffff) begin
      recip_out <= 18'h1_ffff;
    end else begin
      recip_out <= estimate[17:0];
    end
  end

endmodule
