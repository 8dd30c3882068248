// Added logic of the no-return ECO, between the 1.0 netlist's nets and the new
// flops. A scan flop holds its D and drives only QN, so every register value
// arrives here inverted (the *_n inputs).
module eco_no_return_logic (
  input  logic [15:0] range_stage3_n,
  input  logic        no_return_stage4_n,
  input  logic        no_return_stage5_n,
  input  logic        no_return_stage6_n,
  input  logic [23:0] lookup,
  input  logic        hit_stage5,
  input  logic [1:0]  tag_stage6_n,
  input  logic [1:0]  retire_tag_n,
  input  logic [3:0]  allocate,
  input  logic [27:0] no_returns_n,

  output logic        no_return_stage4_d,
  output logic        no_return_stage5_d,
  output logic        no_return_stage6_d,
  output logic [23:0] entry_stage6_d,
  output logic        hit_stage6_d,
  output logic [27:0] no_returns_d,
  output logic [6:0]  score_no_returns
);

  logic [6:0] count [4];
  logic [6:0] next_count;

  // stages 4 to 6
  assign no_return_stage4_d = &range_stage3_n;
  assign no_return_stage5_d = !no_return_stage4_n;
  assign no_return_stage6_d = !no_return_stage5_n;

  // a no-return ray adds a zero entry and no hit
  assign entry_stage6_d = lookup & {24{no_return_stage5_n}};
  assign hit_stage6_d = hit_stage5 & no_return_stage5_n;

  // per-accumulator count
  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count[i] = ~no_returns_n[7 * i +: 7];
    assign no_returns_d[7 * i +: 7] = allocate[i] ? 7'd0 : next_count;
  end

  assign next_count = count[~tag_stage6_n] + 7'(!no_return_stage6_n);

  // score word bits 61 to 55
  assign score_no_returns = count[~retire_tag_n];

endmodule
