// RAYL top-level testbench
`timescale 1ns/1ps

module rayl_tb;

  // register map
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] STATUS           = 12'h004;
  localparam logic [11:0] ORIGIN_XY        = 12'h008;
  localparam logic [11:0] ORIGIN_Z         = 12'h00C;
  localparam logic [11:0] BOX_SCALE        = 12'h010;
  localparam logic [11:0] BEAM_LAST        = 12'h014;
  localparam logic [11:0] SCORE_CFG        = 12'h018;
  localparam logic [11:0] PERF_BEAMS       = 12'h020;
  localparam logic [11:0] PERF_NODE_VISITS = 12'h024;
  localparam logic [11:0] PERF_TRI_TESTS   = 12'h028;
  localparam logic [11:0] PERF_BUSY_CYCLES = 12'h02C;
  localparam logic [11:0] PERF_OVERFLOWS   = 12'h030;
  localparam logic [11:0] PERF_HYPS        = 12'h034;
  localparam logic [11:0] VERSION          = 12'h03C;
  localparam logic [31:0] VERSION_VALUE    = 32'h5241_0100;

  localparam logic [31:0] STATUS_IDLE      = 32'h1;
  localparam logic [31:0] STATUS_MAP_READY = 32'h2;
  localparam logic [31:0] STATUS_COPY      = 32'h4;

  // minimum reset lengths, both in core cycles (cfg_rst_n: 4 cfg_clk cycles)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES  = 8;

  localparam int SCENES    = 12;
  localparam int MAP_WORDS = 1024;
  localparam int REG_WORDS = 16;
  localparam int HYP_WORDS = 256;

  localparam int PROBE_STEP = 18;
  localparam int LAUNCH_DELAY = 200;
  localparam int MAX_TRI_II = 3;

  // ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         map_valid;
  logic         map_ready;
  logic [1:0]   map_sel;
  logic [8:0]   map_addr;
  logic [127:0] map_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         hyp_valid;
  logic         hyp_ready;
  logic [95:0]  hyp_data;
  logic         score_valid;
  logic         score_ready;
  logic [63:0]  score_data;

  rayl dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .map_sel     (map_sel),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .hyp_valid   (hyp_valid),
    .hyp_ready   (hyp_ready),
    .hyp_data    (hyp_data),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .score_data  (score_data)
  );

  // run control
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  int          errors = 0;
  bit          finished = 1'b0;
  bit          verbose = 1'b0;
  bit          idle_noise = 1'b1;

  // scenes from tests/cases
  string       scene_name       [SCENES];
  int          scene_count = 0;
  logic [139:0] scene_map       [SCENES][MAP_WORDS];
  logic [43:0] scene_regs       [SCENES][REG_WORDS];
  logic [95:0] scene_hyps       [SCENES][HYP_WORDS];
  logic [63:0] scene_scores     [SCENES][HYP_WORDS];
  logic [31:0] scene_perf       [SCENES][4];
  int          scene_map_words  [SCENES];
  int          scene_reg_writes [SCENES];
  int          scene_hyp_count  [SCENES];
  int          scene_beams      [SCENES];

  logic [31:0] file_sizes [3];
  logic [31:0] file_perf  [4];
  logic [139:0] file_map  [MAP_WORDS];
  logic [43:0] file_regs  [REG_WORDS];
  logic [95:0] file_hyps  [HYP_WORDS];
  logic [63:0] file_scores[HYP_WORDS];

  typedef struct {
    logic [95:0] data;
    logic [63:0] expected;
    int          scene;
    int          index;
    int          accept_cycle;
  } hyp_t;

  // pin-level state, owned by the clock process
  int   cycle = 0;
  int   phase = 0;
  bit   cfg_edge = 1'b0;

  logic [139:0] map_q[$];
  int   map_accepted = 0;
  int   map_last_cycle = 0;
  int   map_accepted_base = 0;
  bit   map_ready_seen = 1'b0;

  hyp_t hyp_q[$];
  hyp_t pend_q[$];
  hyp_t discarded_q[$];
  int   hyp_gap_pct = 0;
  bit   reoffer_discarded = 1'b0;
  int   hyp_accepted = 0;
  int   first_accept_cycle = -1;
  int   scene_span = 0;
  int   last_accept_cycle = 0;
  bit   hyp_taken = 1'b0;

  int   score_mode = 0;          // 0 ready, 1 random, 2 held low
  int   score_ready_pct = 50;
  int   scores_taken = 0;
  int   last_score_cycle = 0;
  int   last_latency = -1;
  bit   score_prev_valid = 1'b0;
  bit   score_prev_fire = 1'b0;
  logic [63:0] score_prev_data = '0;

  // resets
  int   core_reset_at = -1;
  int   core_reset_len = 0;
  int   core_reset_until = 16;
  int   cfg_reset_at = -1;
  int   cfg_reset_len = 0;
  int   cfg_reset_until = 16;
  logic [2:0] core_raw = 3'b000;
  logic [2:0] cfg_raw = 3'b000;
  bit   core_in_reset = 1'b1;
  bit   cfg_in_reset = 1'b1;
  int   core_reset_age = 0;
  int   cfg_reset_age = 0;
  int   core_resets_seen = 0;
  int   scores_at_core_reset = 0;
  int   cfg_resets_seen = 0;
  int   cfg_samples = 0;

  // run bit as written over AXI
  bit   run_reg = 1'b0;
  int   run_changed = 0;
  localparam int RUN_GRACE = 8;

  // AXI master
  bit   w_start = 1'b0;
  bit   w_busy = 1'b0;
  bit   w_addr_done = 1'b0;
  logic [11:0] w_addr = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strb = '0;
  int   w_count = 0;
  int   w_handshake = 0;
  int   w_offered = 0;
  bit   r_start = 1'b0;
  bit   r_busy = 1'b0;
  bit   r_addr_done = 1'b0;
  logic [11:0] r_addr = '0;
  logic [31:0] r_result = '0;
  int   r_count = 0;
  int   r_handshake = 0;
  int   r_offered = 0;
  bit   axi_random_ready = 1'b0;
  bit   b_prev_pending = 1'b0;
  bit   r_prev_pending = 1'b0;
  logic [31:0] r_prev_data = '0;

  // reporting

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // for a run that cannot go on, such as a missing scene file
  function automatic void abort(string message);
    fail(message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // scene files

  function automatic int scene(string name);
    string path;
    int s;
    for (int i = 0; i < scene_count; i++)
      if (scene_name[i] == name)
        return i;
    if (scene_count == SCENES) begin
      abort("too many scenes");
      return 0;
    end
    s = scene_count;
    path = {"tests/cases/", name, "/"};
    foreach (file_sizes[i])
      file_sizes[i] = 32'hFFFF_FFFF;
    foreach (file_perf[i])
      file_perf[i] = 32'hFFFF_FFFF;
    $readmemh({path, "sizes.hex"}, file_sizes);
    if (file_sizes[0] == 32'hFFFF_FFFF || file_sizes[2] == 32'hFFFF_FFFF) begin
      abort({"cannot read ", path, "sizes.hex"});
      return 0;
    end
    if (file_sizes[0] > MAP_WORDS || file_sizes[1] > REG_WORDS || file_sizes[2] > HYP_WORDS
        || file_sizes[2] == 0) begin
      abort({"scene does not fit the bench: ", name});
      return 0;
    end
    $readmemh({path, "map.hex"}, file_map, 0, file_sizes[0] - 1);
    if (file_sizes[1] != 0)
      $readmemh({path, "regs.hex"}, file_regs, 0, file_sizes[1] - 1);
    $readmemh({path, "hyps.hex"}, file_hyps, 0, file_sizes[2] - 1);
    $readmemh({path, "scores.hex"}, file_scores, 0, file_sizes[2] - 1);
    $readmemh({path, "perf.hex"}, file_perf);
    if (file_perf[3] == 32'hFFFF_FFFF) begin
      abort({"cannot read ", path, "perf.hex"});
      return 0;
    end
    scene_name[s] = name;
    scene_map_words[s] = file_sizes[0];
    scene_reg_writes[s] = file_sizes[1];
    scene_hyp_count[s] = file_sizes[2];
    scene_beams[s] = 1;
    for (int i = 0; i < file_sizes[0]; i++)
      scene_map[s][i] = file_map[i];
    for (int i = 0; i < file_sizes[1]; i++) begin
      scene_regs[s][i] = file_regs[i];
      if (file_regs[i][43:32] == BEAM_LAST)
        scene_beams[s] = int'(file_regs[i][5:0]) + 1;
    end
    for (int i = 0; i < file_sizes[2]; i++) begin
      scene_hyps[s][i] = file_hyps[i];
      scene_scores[s][i] = file_scores[i];
    end
    for (int i = 0; i < 4; i++)
      scene_perf[s][i] = file_perf[i];
    scene_count = scene_count + 1;
    return s;
  endfunction

  function automatic bit same_map(int a, int b);
    if (scene_map_words[a] != scene_map_words[b])
      return 1'b0;
    for (int i = 0; i < scene_map_words[a]; i++)
      if (scene_map[a][i] !== scene_map[b][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_word(int s, int sel, int from);
    for (int i = from; i < scene_map_words[s]; i++)
      if (int'(scene_map[s][i][138:137]) == sel)
        return i;
    return -1;
  endfunction

  // clocks, sampling and driving
  //
  // One process makes both clocks from one time base, so the rising edges of
  // cfg_clk fall exactly on rising edges of core_clk. Outputs are sampled just
  // before each rising edge, and inputs change only at the falling edge of
  // core_clk, so RTL and zero-delay netlists see the same handshakes.

  initial begin : clocks
    real half_ns;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    map_valid = 1'b0;
    map_sel = '0;
    map_addr = '0;
    map_data = '0;
    hyp_valid = 1'b0;
    hyp_data = '0;
    score_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      cfg_edge = (phase % 4 == 0);
      sample_core();
      if (cfg_edge)
        sample_cfg();
      core_clk = 1'b1;
      cfg_clk = cfg_edge;
      phase = phase + 1;
      #(half_ns);
      core_clk = 1'b0;
      phase = phase + 1;
      cycle = cycle + 1;
      drive_core();
      if (cfg_edge)
        drive_cfg();
    end
  end

  function automatic void drive_core();
    // resets
    if (cycle == core_reset_at) begin
      core_rst_n = 1'b0;
      core_reset_until = cycle + core_reset_len;
      if (verbose)
        $display("cycle %0d: core_rst_n low for %0d cycles, last write taken in %0d", cycle,
                 core_reset_len, w_handshake);
    end
    if (cycle == core_reset_until)
      core_rst_n = 1'b1;
    if (cycle == cfg_reset_at) begin
      cfg_rst_n = 1'b0;
      cfg_reset_until = cycle + cfg_reset_len;
      if (verbose)
        $display("cycle %0d: cfg_rst_n low for %0d cycles, cfg_clk %0d, last write taken in %0d", cycle,
                 cfg_reset_len, cfg_clk, w_handshake);
    end
    if (cycle == cfg_reset_until)
      cfg_rst_n = 1'b1;

    // map words, offered back to back
    if (!(map_valid && !map_ready_seen)) begin
      map_valid = map_q.size() > 0;
    end
    if (map_valid) begin
      map_sel = map_q[0][138:137];
      map_addr = map_q[0][136:128];
      map_data = map_q[0][127:0];
    end else if (idle_noise) begin
      map_sel = 2'($urandom);
      map_addr = 9'($urandom);
      map_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // hypotheses, held until taken
    if (!(hyp_valid && !hyp_taken)) begin
      hyp_valid = hyp_q.size() > 0;
      if (hyp_valid && hyp_gap_pct > 0 && $urandom_range(99) < hyp_gap_pct)
        hyp_valid = 1'b0;
    end
    if (hyp_valid)
      hyp_data = hyp_q[0].data;
    else if (idle_noise)
      hyp_data = {$urandom, $urandom, $urandom};

    // scores
    case (score_mode)
      0: score_ready = 1'b1;
      1: score_ready = $urandom_range(99) < score_ready_pct;
      default: score_ready = 1'b0;
    endcase
  endfunction

  function automatic void sample_core();
    bit map_fire;
    bit hyp_fire;
    bit score_fire;
    hyp_t entry;

    // core reset as the design sees it: two synchronizer stages behind the pin
    core_raw = {core_raw[1:0], core_rst_n};
    core_in_reset = !core_raw[2];
    map_ready_seen = 1'b0;
    hyp_taken = 1'b0;

    if (core_in_reset) begin
      if (core_reset_age == 0 && cycle > 2) begin
        core_resets_seen = core_resets_seen + 1;
        scores_at_core_reset = scores_taken;
        // accepted hypotheses and rays in flight are discarded
        while (pend_q.size() > 0) begin
          entry = pend_q.pop_front();
          discarded_q.push_back(entry);
          if (reoffer_discarded)
            hyp_q.push_back(entry);
        end
      end
      core_reset_age = core_reset_age + 1;
      if (cycle >= 4) begin
        if (map_ready)
          fail("map_ready high in core reset");
        if (hyp_ready)
          fail("hyp_ready high in core reset");
        if (score_valid)
          fail("score_valid high in core reset");
      end
      score_prev_valid = 1'b0;
      score_prev_fire = 1'b0;
      return;
    end
    core_reset_age = 0;

    map_fire = map_valid && map_ready;
    hyp_fire = hyp_valid && hyp_ready;
    score_fire = score_valid && score_ready;

    // map words
    if (map_fire) begin
      map_ready_seen = 1'b1;
      if (pend_q.size() != 0)
        fail($sformatf("map word taken with %0d hypotheses unretired", pend_q.size()));
      if (run_reg && cycle > run_changed + RUN_GRACE)
        fail("map word taken while run is set");
      if (hyp_fire)
        fail("map word and hypothesis taken in one cycle");
      void'(map_q.pop_front());
      map_accepted = map_accepted + 1;
      map_last_cycle = cycle;
    end

    // hypotheses
    if (hyp_fire) begin
      hyp_taken = 1'b1;
      if (!run_reg && cycle > run_changed + RUN_GRACE)
        fail("hypothesis taken while run is clear");
      // an accumulator that retires in this cycle may be taken again in it
      if (pend_q.size() - int'(score_fire) >= 4)
        fail($sformatf("hypothesis taken with %0d unretired", pend_q.size()));
      entry = hyp_q.pop_front();
      entry.accept_cycle = cycle;
      pend_q.push_back(entry);
      hyp_accepted = hyp_accepted + 1;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
    end

    // scores
    if (score_prev_valid && !score_prev_fire) begin
      if (!score_valid)
        fail("score_valid dropped before it was taken");
      else if (score_data !== score_prev_data)
        fail("score_data changed before it was taken");
    end
    if (score_valid && !score_prev_valid && pend_q.size() > 0)
      last_latency = cycle - pend_q[0].accept_cycle;
    if (score_fire) begin
      if (pend_q.size() == 0) begin
        fail($sformatf("score %h with no hypothesis outstanding", score_data));
      end else begin
        entry = pend_q.pop_front();
        if (score_data !== entry.expected)
          fail($sformatf("%s hypothesis %0d: score %h, expected %h", scene_name[entry.scene],
                         entry.index, score_data, entry.expected));
      end
      scores_taken = scores_taken + 1;
      last_score_cycle = cycle;
    end
    score_prev_valid = score_valid;
    score_prev_fire = score_fire;
    score_prev_data = score_data;
  endfunction

  function automatic void drive_cfg();
    if (w_start && !w_busy) begin
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = w_addr;
      axi_wdata = w_data;
      axi_wstrb = w_strb;
      w_busy = 1'b1;
      w_addr_done = 1'b0;
      w_start = 1'b0;
      w_offered = cycle;
    end else if (w_addr_done) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    if (r_start && !r_busy) begin
      axi_arvalid = 1'b1;
      axi_araddr = r_addr;
      r_busy = 1'b1;
      r_addr_done = 1'b0;
      r_start = 1'b0;
      r_offered = cycle;
    end else if (r_addr_done) begin
      axi_arvalid = 1'b0;
    end
    // buses carry noise while their valid is low
    if (idle_noise && !axi_awvalid) begin
      axi_awaddr = 12'($urandom);
      axi_wdata = $urandom;
      axi_wstrb = 4'($urandom);
    end
    if (idle_noise && !axi_arvalid)
      axi_araddr = 12'($urandom);
    axi_bready = axi_random_ready ? $urandom_range(1) == 1 : 1'b1;
    axi_rready = axi_random_ready ? $urandom_range(1) == 1 : 1'b1;
  endfunction

  function automatic void sample_cfg();
    bit aw_fire;
    bit wd_fire;
    bit ar_fire;
    cfg_samples = cfg_samples + 1;
    cfg_raw = {cfg_raw[1:0], cfg_rst_n};
    cfg_in_reset = !cfg_raw[2];

    if (cfg_in_reset) begin
      if (cfg_reset_age == 0 && cycle > 2) begin
        cfg_resets_seen = cfg_resets_seen + 1;
        run_reg = 1'b0;
        run_changed = cycle;
      end
      cfg_reset_age = cfg_reset_age + 1;
      if (cfg_samples >= 4) begin
        if (axi_awready || axi_wready || axi_arready)
          fail("AXI ready high in cfg reset");
        // responses may still be offered in the first cycle of the reset
        if (cfg_reset_age > 1 && (axi_bvalid || axi_rvalid))
          fail("AXI response valid in cfg reset");
      end
      if (cfg_reset_age > 1) begin
        if (w_busy && w_addr_done) begin
          w_busy = 1'b0;
          w_count = w_count + 1;
        end
        if (r_busy && r_addr_done) begin
          r_busy = 1'b0;
          r_count = r_count + 1;
        end
      end else if (cfg_samples >= 4) begin
        if (axi_bvalid && axi_bready && w_busy && w_addr_done) begin
          w_busy = 1'b0;
          w_count = w_count + 1;
        end
        if (axi_rvalid && axi_rready && r_busy && r_addr_done) begin
          r_result = axi_rdata;
          r_busy = 1'b0;
          r_count = r_count + 1;
        end
      end
      b_prev_pending = 1'b0;
      r_prev_pending = 1'b0;
      return;
    end
    cfg_reset_age = 0;

    // write response first, so that a response in the address cycle is caught
    if (b_prev_pending && !axi_bvalid)
      fail("bvalid dropped before it was taken");
    if (axi_bvalid) begin
      if (!(w_busy && w_addr_done)) begin
        fail("bvalid with no write outstanding");
      end else if (axi_bready) begin
        if (axi_bresp !== 2'b00)
          fail($sformatf("bresp %0d", axi_bresp));
        w_busy = 1'b0;
        w_count = w_count + 1;
      end
    end
    b_prev_pending = axi_bvalid && !axi_bready;

    if (r_prev_pending && (!axi_rvalid || axi_rdata !== r_prev_data))
      fail("read response changed before it was taken");
    if (axi_rvalid) begin
      if (!(r_busy && r_addr_done)) begin
        fail("rvalid with no read outstanding");
      end else if (axi_rready) begin
        if (axi_rresp !== 2'b00)
          fail($sformatf("rresp %0d", axi_rresp));
        r_result = axi_rdata;
        r_busy = 1'b0;
        r_count = r_count + 1;
      end
    end
    r_prev_pending = axi_rvalid && !axi_rready;
    r_prev_data = axi_rdata;

    aw_fire = axi_awvalid && axi_awready;
    wd_fire = axi_wvalid && axi_wready;
    if (aw_fire != wd_fire)
      fail("write address and data not accepted in one cycle");
    if (aw_fire && wd_fire) begin
      w_addr_done = 1'b1;
      w_handshake = cycle;
      if (axi_awaddr == CTRL && axi_wstrb[0]) begin
        run_reg = axi_wdata[0];
        run_changed = cycle;
      end
    end
    ar_fire = axi_arvalid && axi_arready;
    if (ar_fire) begin
      r_addr_done = 1'b1;
      r_handshake = cycle;
    end
  endfunction

  // watchdog

  localparam int WATCHDOG_CYCLES = 400000;

  initial begin : watchdog
    int limit;
    limit = 0;
    while (!finished) begin
      @(negedge core_clk);
      limit = limit + 1;
      if (limit > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
        finish_bench();
      end
    end
  end

  // waits

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle_ports(int limit, string what);
    int waited;
    waited = 0;
    while (hyp_q.size() > 0 || pend_q.size() > 0) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: %0d hypotheses unoffered and %0d unscored after %0d cycles", what,
                       hyp_q.size(), pend_q.size(), limit));
        finish_bench();
      end
    end
  endtask

  // AXI

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int count;
    int waited;
    while (w_busy || w_start)
      @(negedge core_clk);
    count = w_count;
    w_addr = addr;
    w_data = data;
    w_strb = strb;
    w_start = 1'b1;
    waited = 0;
    while (w_count == count) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("AXI write to %h never completed", addr));
        finish_bench();
      end
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int count;
    int waited;
    while (r_busy || r_start)
      @(negedge core_clk);
    count = r_count;
    r_addr = addr;
    r_start = 1'b1;
    waited = 0;
    while (r_count == count) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("AXI read of %h never completed", addr));
        finish_bench();
      end
    end
    data = r_result;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int i = 0; i < 5000; i++) begin
      axi_read(STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS stays %h, waiting for %h under mask %h", what, data, value, mask));
  endtask

  task automatic read_perf(output logic [31:0] values [6]);
    axi_read(PERF_BEAMS, values[0]);
    axi_read(PERF_NODE_VISITS, values[1]);
    axi_read(PERF_TRI_TESTS, values[2]);
    axi_read(PERF_BUSY_CYCLES, values[3]);
    axi_read(PERF_OVERFLOWS, values[4]);
    axi_read(PERF_HYPS, values[5]);
  endtask

  // scene steps

  task automatic set_run(bit value);
    axi_write(CTRL, {31'd0, value});
  endtask

  task automatic load_map(int s);
    int waited;
    for (int i = 0; i < scene_map_words[s]; i++)
      map_q.push_back(scene_map[s][i]);
    waited = 0;
    while (map_q.size() > 0) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 100000) begin
        fail($sformatf("map load of %s stalled with %0d words left", scene_name[s], map_q.size()));
        finish_bench();
      end
    end
    cycles(4);
  endtask

  task automatic write_config(int s);
    for (int i = 0; i < scene_reg_writes[s]; i++)
      axi_write(scene_regs[s][i][43:32], scene_regs[s][i][31:0]);
  endtask

  task automatic offer(int s, int first, int count);
    hyp_t entry;
    for (int i = first; i < first + count; i++) begin
      entry.data = scene_hyps[s][i];
      entry.expected = scene_scores[s][i];
      entry.scene = s;
      entry.index = i;
      entry.accept_cycle = 0;
      hyp_q.push_back(entry);
    end
  endtask

  // run clear, engine idle, then load
  task automatic start_scene(int s);
    set_run(1'b0);
    load_map(s);
    write_config(s);
    set_run(1'b1);
  endtask

  // Runs a whole scene and checks its scores and counter increments.
  task automatic run_scene(int s);
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    start_scene(s);
    read_perf(perf_start);
    first_accept_cycle = -1;
    offer(s, 0, scene_hyp_count[s]);
    wait_idle_ports(scene_hyp_count[s] * scene_beams[s] * 400 + 5000, scene_name[s]);
    scene_span = last_score_cycle - first_accept_cycle;
    wait_status(STATUS_IDLE, STATUS_IDLE, scene_name[s]);
    read_perf(perf_end);
    check_perf(s, perf_start, perf_end, scene_hyp_count[s], scene_span);
  endtask

  // The engine is busy from the cycle after the first hypothesis handshake
  // through the cycle of the last score handshake. Hypotheses follow back to
  // back, so it is never idle in between and PERF_BUSY_CYCLES rises by
  // exactly that span.
  task automatic check_perf(int s, logic [31:0] perf_start [6], logic [31:0] perf_end [6], int hyps,
                            int busy_span);
    logic [31:0] expected [6];
    string names [6];
    names = '{"PERF_BEAMS", "PERF_NODE_VISITS", "PERF_TRI_TESTS", "PERF_BUSY_CYCLES",
              "PERF_OVERFLOWS", "PERF_HYPS"};
    expected[0] = scene_perf[s][0];
    expected[1] = scene_perf[s][1];
    expected[2] = scene_perf[s][2];
    expected[4] = scene_perf[s][3];
    expected[5] = hyps;
    if (scene_perf[s][0] != hyps * scene_beams[s])
      fail($sformatf("%s: perf.hex has %0d beams for %0d hypotheses of %0d beams", scene_name[s],
                     scene_perf[s][0], hyps, scene_beams[s]));
    foreach (expected[i])
      if (i != 3 && perf_end[i] - perf_start[i] !== expected[i])
        fail($sformatf("%s: %s rose by %0d, expected %0d", scene_name[s], names[i],
                       perf_end[i] - perf_start[i], expected[i]));
    if (perf_end[3] - perf_start[3] !== busy_span)
      fail($sformatf("%s: PERF_BUSY_CYCLES rose by %0d over %0d cycles from the first hypothesis to the last score",
                     scene_name[s], perf_end[3] - perf_start[3], busy_span));
  endtask

  // Schedules a core reset of the minimum length at a cycle of the bench's count.
  task automatic core_reset_at_cycle(int at, int length = CORE_RESET_CYCLES);
    core_reset_len = length;
    core_reset_at = at;
    core_reset_until = at + length;
  endtask

  task automatic cfg_reset_at_cycle(int at, int length = CFG_RESET_CYCLES);
    cfg_reset_len = length;
    cfg_reset_at = at;
    cfg_reset_until = at + length;
  endtask

  task automatic wait_resets_done();
    while (cycle <= core_reset_until + 3 || cycle <= cfg_reset_until + 6
           || core_in_reset || cfg_in_reset)
      @(negedge core_clk);
  endtask

  // tests

  task automatic test_workload();
    int s;
    int beams;
    int span;
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    real beam_cycles;
    real visits;
    real tests;
    real allowed;
    // quiet idle buses, so that the activity is what a real source gives
    idle_noise = 1'b0;
    s = scene("reference");
    start_scene(s);
    read_perf(perf_start);
    first_accept_cycle = -1;
    offer(s, 0, scene_hyp_count[s]);
    wait_idle_ports(scene_hyp_count[s] * scene_beams[s] * 400 + 5000, "workload");
    span = last_score_cycle - first_accept_cycle;
    wait_status(STATUS_IDLE, STATUS_IDLE, "workload");
    read_perf(perf_end);
    check_perf(s, perf_start, perf_end, scene_hyp_count[s], span);
    beams = scene_hyp_count[s] * scene_beams[s];
    beam_cycles = real'(span) / real'(beams);
    visits = real'(perf_end[1] - perf_start[1]) / real'(beams);
    tests = real'(perf_end[2] - perf_start[2]) / real'(beams);
    $display("workload: %0d hypotheses, %0d beams in %0d cycles", scene_hyp_count[s], beams, span);
    $display("FIGURE beam_cycles %0.2f", beam_cycles);
    $display("FIGURE node_visits %0.2f", visits);
    $display("FIGURE triangle_tests %0.2f", tests);

    // The bench cannot see TRI_II, so the cost max(N, TRI_II * T) * 1.2 is
    // taken at 3, the larger value the specification allows.
    allowed = 1.2 * ((visits > MAX_TRI_II * tests) ? visits : MAX_TRI_II * tests);
    if (beam_cycles > allowed)
      fail($sformatf("%0.2f cycles per beam, the specification allows %0.2f", beam_cycles, allowed));
  endtask

  task automatic test_probe();
    int latency [3];
    int tests [3];
    int s;
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    for (int p = 0; p < 3; p++) begin
      s = scene($sformatf("probe%0d", p + 1));
      if (scene_hyp_count[s] != 1 || scene_beams[s] != 1)
        fail($sformatf("probe%0d is not one beam of one hypothesis", p + 1));
      tests[p] = scene_perf[s][2];
      start_scene(s);
      read_perf(perf_start);
      last_latency = -1;
      offer(s, 0, 1);
      wait_idle_ports(5000, scene_name[s]);
      latency[p] = last_latency;
      wait_status(STATUS_IDLE, STATUS_IDLE, scene_name[s]);
      read_perf(perf_end);
      check_perf(s, perf_start, perf_end, 1, last_score_cycle - last_accept_cycle);
    end
    $display("probe latencies (hypothesis handshake to score_valid): %0d %0d %0d cycles", latency[0],
             latency[1], latency[2]);
    $display("probe triangle tests: %0d %0d %0d", tests[0], tests[1], tests[2]);
    for (int p = 1; p < 3; p++)
      if (latency[p] - latency[p - 1] != PROBE_STEP * (tests[p] - tests[p - 1]))
        fail($sformatf("probe%0d arrives %0d cycles after probe%0d, expected %0d", p + 1,
                       latency[p] - latency[p - 1], p, PROBE_STEP * (tests[p] - tests[p - 1])));
    if (tests[1] - tests[0] != 1 || tests[2] - tests[1] != 1)
      fail("probe scenes do not add one triangle test each");
  endtask

  // Core resets in each cycle of a map load. The stream is held on the port
  // through every reset, so a word is also offered in the first cycle after it.
  task automatic resets_map_load(int s);
    int plan_word [12];
    int plan_offset [12];
    int plans;
    int beam_first;
    int lut_first;
    int resets_before;
    beam_first = find_word(s, 2, 0);
    lut_first = find_word(s, 3, 0);
    plans = 0;
    plan_word[plans] = 0;
    plan_offset[plans] = 0;
    plans++;
    plan_word[plans] = find_word(s, 1, 0) + int'($urandom_range(3));
    plan_offset[plans] = 1;
    plans++;
    for (int k = 0; k < 6; k++) begin
      plan_word[plans] = beam_first + k * 10 + int'($urandom_range(3));
      plan_offset[plans] = k;
      plans++;
    end
    plan_word[plans] = lut_first + int'($urandom_range(20));
    plan_offset[plans] = 2;
    plans++;
    plan_word[plans] = scene_map_words[s] - 2;
    plan_offset[plans] = 0;
    plans++;

    resets_before = core_resets_seen;
    map_accepted_base = map_accepted;
    for (int i = 0; i < scene_map_words[s]; i++)
      map_q.push_back(scene_map[s][i]);
    for (int p = 0; p < plans; p++) begin
      if (plan_word[p] < map_accepted - map_accepted_base || plan_word[p] >= scene_map_words[s])
        continue;
      // wakes in the sampling step of the word's handshake
      wait (map_accepted - map_accepted_base > plan_word[p]);
      core_reset_at_cycle(map_last_cycle + 1 + plan_offset[p]);
      wait_resets_done();
    end
    while (map_q.size() > 0)
      @(negedge core_clk);
    cycles(4);
    $display("resets: %0d core resets during the map load of %0d words", core_resets_seen - resets_before,
             scene_map_words[s]);
    if (core_resets_seen - resets_before < 8)
      fail("too few core resets landed in the map load");
  endtask

  // A reset in each cycle around a write of run = 1, from eight cycles before
  // the write is offered to seven after. With lead < 0 the write is offered
  // inside the reset.
  task automatic pulse_around_run_write(int lead, bit core_side);
    if (lead < 0) begin
      if (core_side)
        core_reset_at_cycle(cycle + 1);
      else
        cfg_reset_at_cycle(cycle + 1);
      cycles((core_side ? CORE_RESET_CYCLES : CFG_RESET_CYCLES) + lead + 1);
      axi_write(CTRL, 32'h1);
    end else begin
      fork
        axi_write(CTRL, 32'h1);
        begin
          while (!w_busy)
            @(negedge core_clk);
          if (core_side)
            core_reset_at_cycle(cycle + 1 + lead);
          else
            cfg_reset_at_cycle(cycle + 1 + lead);
        end
      join
    end
    wait_resets_done();
  endtask

  task automatic test_resets();
    int s;
    int p;
    int at;
    int hyps_since;
    int scored_before;
    logic [31:0] data;
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    s = scene("reference");
    p = scene("probe1");
    reoffer_discarded = 1'b1;

    // core resets through a map load; every word taken must land
    resets_map_load(s);
    write_config(s);
    set_run(1'b1);
    offer(s, 0, 4);
    wait_idle_ports(4 * scene_beams[s] * 400 + 5000, "workload after map-load resets");

    // core reset in mid-traffic from a random point, with a hypothesis held
    // on the port so that one is offered in the first cycle after the reset
    offer(s, 4, 6);
    at = cycle + 200 + int'($urandom_range(2500));
    core_reset_at_cycle(at);
    wait_resets_done();
    expect_reg(CTRL, 32'h1, "CTRL after a core reset");
    wait_idle_ports(10 * scene_beams[s] * 400 + 5000, "traffic after a core reset");
    wait_status(STATUS_IDLE, STATUS_IDLE, "after a core reset");
    read_perf(perf_end);
    hyps_since = scores_taken - scores_at_core_reset;
    if (perf_end[5] !== hyps_since)
      fail($sformatf("PERF_HYPS is %0d, but %0d scores were taken since the core reset", perf_end[5],
                     hyps_since));
    if (perf_end[0] !== hyps_since * scene_beams[s])
      fail($sformatf("PERF_BEAMS is %0d after %0d hypotheses since the core reset", perf_end[0], hyps_since));
    $display("resets: core reset at cycle %0d discarded %0d hypotheses", at, discarded_q.size());

    // configuration reset in mid-traffic: accepted hypotheses finish with the
    // old copy, nothing new is taken, and a write offered during the reset is
    // taken once it ends
    read_perf(perf_start);
    scored_before = scores_taken;
    reoffer_discarded = 1'b0;
    offer(s, 10, 8);
    cycles(300 + int'($urandom_range(2500)));
    cfg_reset_at_cycle(cycle + 1);
    cycles(3);
    fork
      axi_write(ORIGIN_Z, 32'h0000_1234);
      axi_read(ORIGIN_XY, data);
    join
    if (w_handshake <= cfg_reset_until || w_handshake > cfg_reset_until + 8)
      fail($sformatf("write offered in the cfg reset taken in cycle %0d, reset released in %0d", w_handshake,
                     cfg_reset_until));
    if (r_handshake <= cfg_reset_until || r_handshake > cfg_reset_until + 8)
      fail($sformatf("read offered in the cfg reset taken in cycle %0d, reset released in %0d", r_handshake,
                     cfg_reset_until));
    if (data !== 32'h0)
      fail($sformatf("ORIGIN_XY reads %h right after the cfg reset", data));
    expect_reg(ORIGIN_Z, 32'h0000_1234, "write offered during the cfg reset");
    expect_reg(CTRL, 32'h0, "CTRL after the cfg reset");
    expect_reg(ORIGIN_XY, 32'h0, "ORIGIN_XY after the cfg reset");
    expect_reg(BEAM_LAST, 32'h0, "BEAM_LAST after the cfg reset");
    while (pend_q.size() > 0)
      @(negedge core_clk);
    wait_status(STATUS_IDLE, STATUS_IDLE, "after the cfg reset");
    cycles(100);
    if (pend_q.size() != 0)
      fail("hypothesis taken after the cfg reset cleared run");
    read_perf(perf_end);
    if (perf_end[5] - perf_start[5] != scores_taken - scored_before)
      fail("PERF_HYPS did not keep counting across the cfg reset");
    $display("resets: cfg reset in mid-traffic, %0d hypotheses scored with the old copy",
             scores_taken - scored_before);
    write_config(s);
    set_run(1'b1);
    wait_idle_ports(10 * scene_beams[s] * 400 + 5000, "traffic after the cfg reset");

    // core reset in each cycle of the run bit's crossing, on the probe scene
    set_run(1'b0);
    load_map(p);
    write_config(p);
    reoffer_discarded = 1'b1;
    for (int lead = -CORE_RESET_CYCLES; lead < 8; lead++) begin
      set_run(1'b0);
      wait_status(STATUS_IDLE | STATUS_COPY, STATUS_IDLE, "before a run crossing");
      offer(p, 0, 1);
      pulse_around_run_write(lead, 1'b1);
      wait_idle_ports(5000, $sformatf("run crossing with a core reset at %0d", lead));
      expect_reg(CTRL, 32'h1, "CTRL after a core reset");
    end

    // configuration reset in each cycle of the same crossing; the write lands
    // before the reset or is held off until after it
    reoffer_discarded = 1'b0;
    for (int lead = -CFG_RESET_CYCLES; lead < 8; lead++) begin
      set_run(1'b0);
      wait_status(STATUS_IDLE | STATUS_COPY, STATUS_IDLE, "before a run crossing");
      pulse_around_run_write(lead, 1'b0);
      axi_read(CTRL, data);
      if (data !== ((w_handshake > cfg_reset_until) ? 32'h1 : 32'h0))
        fail($sformatf("CTRL reads %h after a cfg reset at %0d, write taken in %0d, reset released in %0d",
                       data, lead, w_handshake, cfg_reset_until));
      set_run(1'b0);
      wait_status(STATUS_IDLE, STATUS_IDLE, "after a cfg reset");
      write_config(p);
      set_run(1'b1);
      offer(p, 0, 1);
      wait_idle_ports(5000, $sformatf("run crossing with a cfg reset at %0d", lead));
    end

    // both resets at once in mid-traffic, from a random cfg_clk phase; a map
    // word offered through them is taken once the core reset ends
    set_run(1'b0);
    load_map(s);
    write_config(s);
    set_run(1'b1);
    discarded_q.delete();
    offer(s, 18, 2);
    cycles(200 + int'($urandom_range(1500)));
    at = cycle + 1 + int'($urandom_range(1));
    core_reset_at_cycle(at);
    cfg_reset_at_cycle(at);
    map_q.push_back(scene_map[s][0]);
    wait_resets_done();
    while (map_q.size() > 0)
      @(negedge core_clk);
    if (map_last_cycle > core_reset_until + 6)
      fail($sformatf("map word taken in cycle %0d, core reset released in %0d", map_last_cycle,
                     core_reset_until));
    expect_reg(CTRL, 32'h0, "CTRL after both resets");
    expect_reg(BOX_SCALE, 32'h0, "BOX_SCALE after both resets");
    read_perf(perf_end);
    foreach (perf_end[i])
      if (perf_end[i] !== 32'h0)
        fail($sformatf("counter %0d reads %0d after both resets", i, perf_end[i]));
    $display("resets: both resets discarded %0d hypotheses", discarded_q.size());
    write_config(s);
    set_run(1'b1);
    offer(s, 20, 4);
    wait_idle_ports(6 * scene_beams[s] * 400 + 5000, "traffic after both resets");
    $display("resets: %0d core and %0d cfg resets", core_resets_seen, cfg_resets_seen);
  endtask

  task automatic fill_accumulators(string what);
    int waited;
    score_mode = 2;
    waited = 0;
    while (pend_q.size() < 4 && waited < 30000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    cycles(1000);
    if (pend_q.size() != 4)
      fail($sformatf("%s: %0d hypotheses taken with score_ready low, expected 4", what, pend_q.size()));
    if (hyp_ready)
      fail($sformatf("%s: hyp_ready high with four scores waiting", what));
    if (!score_valid)
      fail($sformatf("%s: no score offered %0d cycles after the oldest hypothesis was taken", what,
                     cycle - pend_q[0].accept_cycle));
  endtask

  task automatic random_stalls();
    while (hyp_q.size() > 0 || pend_q.size() > 0) begin
      if ($urandom_range(99) < 10) begin
        score_mode = 2;
        cycles(100 + int'($urandom_range(600)));
      end
      score_mode = 1;
      score_ready_pct = 5 + int'($urandom_range(90));
      cycles(50 + int'($urandom_range(200)));
    end
    score_mode = 0;
  endtask

  task automatic test_backpressure();
    int s;
    int r;
    s = scene("single_beam");
    r = scene("reference");

    score_mode = 2;
    start_scene(s);
    offer(s, 0, scene_hyp_count[s]);
    fill_accumulators("single_beam");
    random_stalls();
    wait_idle_ports(1000, "single_beam with back-pressure");

    start_scene(r);
    hyp_gap_pct = 30;
    offer(r, 0, 8);
    score_mode = 1;
    score_ready_pct = 50;
    cycles(1500);
    fill_accumulators("reference");
    random_stalls();
    wait_idle_ports(1000, "reference with back-pressure");
    hyp_gap_pct = 0;
  endtask

  task automatic test_limits();
    string names [$];
    int s;
    names = '{"single_beam", "overflow", "saturation", "extremes", "extremes_scale0", "extremes_scale7",
              "edges", "leaf_chain", "seed_table"};
    foreach (names[i]) begin
      s = scene(names[i]);
      run_scene(s);
      $display("limits: %s, %0d hypotheses of %0d beams in %0d cycles", names[i], scene_hyp_count[s],
               scene_beams[s], scene_span);
    end
  endtask

  task automatic test_reconfig();
    int ref_scene;
    int single;
    int other;
    int newcfg;
    int at;
    logic [31:0] data;
    ref_scene = scene("reference");
    single = scene("single_beam");
    other = scene("overflow");
    newcfg = scene("reconfig");
    if (!same_map(ref_scene, newcfg) || !same_map(ref_scene, single))
      fail("reconfig and single_beam must hold the reference map");
    if (same_map(ref_scene, other))
      fail("the overflow scene must hold a map other than the reference");

    // run set while the load stream is still going: the rest of the stream
    // waits, and so does the copy until the load pipeline is empty
    set_run(1'b0);
    write_config(ref_scene);
    for (int i = 0; i < scene_map_words[ref_scene]; i++)
      map_q.push_back(scene_map[ref_scene][i]);
    while (map_q.size() > scene_map_words[ref_scene] / 2)
      @(negedge core_clk);
    set_run(1'b1);
    cycles(RUN_GRACE);
    at = map_q.size();
    wait_status(STATUS_COPY | STATUS_MAP_READY, STATUS_COPY, "run set during a map load");
    cycles(50);
    if (map_q.size() != at)
      fail("map words taken while run is set");
    set_run(1'b0);
    while (map_q.size() > 0)
      @(negedge core_clk);
    cycles(4);
    set_run(1'b1);

    // run cleared mid-hypothesis, with another map offered at once; the load
    // waits until both accepted hypotheses are scored
    offer(ref_scene, 0, 2);
    while (hyp_q.size() > 0)
      @(negedge core_clk);
    cycles(100 + int'($urandom_range(600)));
    set_run(1'b0);
    for (int i = 0; i < scene_map_words[other]; i++)
      map_q.push_back(scene_map[other][i]);
    wait_idle_ports(2 * scene_beams[ref_scene] * 400 + 5000, "run cleared mid-hypothesis");
    while (map_q.size() > 0)
      @(negedge core_clk);
    cycles(4);
    write_config(other);
    set_run(1'b1);
    offer(other, 0, scene_hyp_count[other]);
    wait_idle_ports(scene_hyp_count[other] * scene_beams[other] * 400 + 5000, "scene after the run clear");

    // run cleared, configuration changed and run set again while busy. Four
    // single-beam hypotheses fill the accumulators with score_ready low, so
    // the reconfig hypotheses offered behind them can only be taken with the
    // new copy.
    start_scene(single);
    offer(single, 0, 4);
    fill_accumulators("single_beam before the new configuration");
    offer(newcfg, 0, scene_hyp_count[newcfg]);
    set_run(1'b0);
    write_config(newcfg);
    set_run(1'b1);
    cycles(200);
    if (pend_q.size() != 4)
      fail("hypothesis taken while the accumulators were full");
    score_mode = 0;

    // register writes in mid-traffic change only the registers
    while (pend_q.size() == 0 || pend_q[0].scene != newcfg)
      @(negedge core_clk);
    cycles(int'($urandom_range(400)));
    axi_write(ORIGIN_XY, $urandom);
    axi_write(ORIGIN_Z, $urandom);
    axi_write(BOX_SCALE, $urandom);
    axi_write(BEAM_LAST, $urandom);
    axi_write(SCORE_CFG, $urandom);
    axi_write(ORIGIN_XY, 32'h1357_2468);
    wait_idle_ports(scene_hyp_count[newcfg] * scene_beams[newcfg] * 400 + 5000, "reconfig");
    expect_reg(ORIGIN_XY, 32'h1357_2468, "register written while running");
    axi_read(CTRL, data);
    if (data !== 32'h1)
      fail("run cleared by register writes");

    // a configuration reset in place of the run clear, then reprogramming
    start_scene(single);
    offer(single, 0, 4);
    fill_accumulators("single_beam before the configuration reset");
    offer(newcfg, 0, scene_hyp_count[newcfg]);
    cfg_reset_at_cycle(cycle + 5);
    wait_resets_done();
    write_config(newcfg);
    set_run(1'b1);
    cycles(200);
    if (pend_q.size() != 4)
      fail("hypothesis taken while the accumulators were full after the configuration reset");
    score_mode = 0;
    wait_idle_ports(scene_hyp_count[newcfg] * scene_beams[newcfg] * 400 + 5000,
                    "reconfig after a configuration reset");
  endtask

  // Offers a read lag core cycles after a write (before it when negative).
  task automatic offer_write_and_read(logic [11:0] addr, logic [31:0] value, int lag,
                                      output logic [31:0] data);
    fork
      begin
        if (lag < 0) begin
          while (!r_busy)
            @(negedge core_clk);
          cycles(-lag - 2);
        end
        axi_write(addr, value);
      end
      begin
        if (lag > 0) begin
          while (!w_busy)
            @(negedge core_clk);
          cycles(lag - 2);
        end
        axi_read(addr, data);
      end
    join
  endtask

  task automatic test_registers();
    logic [11:0] rw_addr [5];
    logic [31:0] rw_mask [5];
    logic [11:0] ro_addr [8];
    logic [11:0] unmapped [8];
    logic [31:0] pattern [4];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    int p;
    int span;

    rw_addr = '{ORIGIN_XY, ORIGIN_Z, BOX_SCALE, BEAM_LAST, SCORE_CFG};
    rw_mask = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0007, 32'h0000_003F, 32'h0000_000F};
    ro_addr = '{STATUS, PERF_BEAMS, PERF_NODE_VISITS, PERF_TRI_TESTS, PERF_BUSY_CYCLES,
                PERF_OVERFLOWS, PERF_HYPS, VERSION};
    unmapped = '{12'h01C, 12'h038, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'h808, 12'hFFC};
    pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    // reset values
    expect_reg(CTRL, 32'h0, "reset value");
    foreach (rw_addr[i])
      expect_reg(rw_addr[i], 32'h0, "reset value");
    expect_reg(STATUS, STATUS_IDLE | STATUS_MAP_READY, "reset value");
    for (int i = 1; i < 7; i++)
      expect_reg(ro_addr[i], 32'h0, "reset value");
    expect_reg(VERSION, VERSION_VALUE, "reset value");
    foreach (unmapped[i])
      expect_reg(unmapped[i], 32'h0, "unmapped address");

    // read and write, field widths
    foreach (pattern[j])
      foreach (rw_addr[i]) begin
        axi_write(rw_addr[i], pattern[j]);
        expect_reg(rw_addr[i], pattern[j] & rw_mask[i], "read back");
      end

    // distinct values, so that no two registers alias
    foreach (rw_addr[i])
      axi_write(rw_addr[i], 32'h0103_0507 * (i + 3));
    foreach (rw_addr[i])
      expect_reg(rw_addr[i], (32'h0103_0507 * (i + 3)) & rw_mask[i], "distinct values");

    // read-only registers and unmapped addresses ignore writes
    axi_random_ready = 1'b1;
    foreach (ro_addr[i]) begin
      axi_read(ro_addr[i], value);
      axi_write(ro_addr[i], ~value);
      expect_reg(ro_addr[i], value, "read-only register written");
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped address written");
    end
    foreach (rw_addr[i])
      expect_reg(rw_addr[i], (32'h0103_0507 * (i + 3)) & rw_mask[i], "after unmapped writes");
    axi_random_ready = 1'b0;

    // byte strobes
    axi_write(ORIGIN_XY, 32'h0000_0000);
    value = 32'h0000_0000;
    for (int strobe = 1; strobe < 16; strobe++) begin
      data = $urandom;
      axi_write(ORIGIN_XY, data, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      expect_reg(ORIGIN_XY, value, $sformatf("strobe %b", 4'(strobe)));
    end
    axi_write(SCORE_CFG, 32'h0000_0000);
    axi_write(SCORE_CFG, 32'h0000_000F, 4'b1110);
    expect_reg(SCORE_CFG, 32'h0, "strobe of another byte");
    axi_write(CTRL, 32'h0000_0001, 4'b0000);
    expect_reg(CTRL, 32'h0, "CTRL with no strobe");

    // a write and a read of one register in the same cycle. The slave may
    // take a write and a read after different delays, so the read is offered
    // later or earlier by the difference, as measured on single transfers.
    for (int i = 0; i < 3; i++) begin
      bit together;
      int lag;
      logic [31:0] old_value;
      together = 1'b0;
      for (int attempt = 0; attempt < 3 && !together; attempt++) begin
        old_value = (32'h1111_1111 * (i + 1 + attempt)) & rw_mask[i];
        axi_write(rw_addr[i], old_value);
        lag = w_handshake - w_offered;
        axi_read(rw_addr[i], data);
        lag = lag - (r_handshake - r_offered) + 2 * (attempt == 1) - 2 * (attempt == 2);
        value = (32'hEEEE_EEEE - i - attempt) & rw_mask[i];
        cycles(4);
        offer_write_and_read(rw_addr[i], value, lag, data);
        together = w_handshake == r_handshake;
        if (verbose)
          $display("write taken in %0d, read in %0d", w_handshake, r_handshake);
        if (data !== ((r_handshake <= w_handshake) ? old_value : value))
          fail($sformatf("read taken in cycle %0d with the write in %0d returned %h, expected %h",
                         r_handshake, w_handshake, data, (r_handshake <= w_handshake) ? old_value : value));
        expect_reg(rw_addr[i], value, "after a write with a read");
      end
      if (!together)
        fail($sformatf("a write and a read of %h were never taken in one cycle", rw_addr[i]));
    end

    // CTRL: run reads back, clear reads 0, other bits read 0
    axi_write(CTRL, 32'hFFFF_FFFC);
    expect_reg(CTRL, 32'h0, "CTRL other bits");
    axi_write(CTRL, 32'hFFFF_FFFD);
    expect_reg(CTRL, 32'h1, "CTRL run");
    wait_status(32'h7, STATUS_IDLE | STATUS_COPY, "run set while idle");
    axi_write(CTRL, 32'h0000_0000);
    wait_status(32'h7, STATUS_IDLE | STATUS_MAP_READY, "run cleared while idle");

    // counters on one probe hypothesis, then clear
    p = scene("probe1");
    start_scene(p);
    read_perf(perf_start);
    offer(p, 0, 1);
    while (pend_q.size() == 0)
      @(negedge core_clk);
    cycles(4);
    axi_read(STATUS, data);
    if (pend_q.size() != 0 && data[2:0] !== 3'b100)
      fail($sformatf("STATUS reads %h while busy", data));
    wait_idle_ports(5000, "probe for counters");
    span = last_score_cycle - last_accept_cycle;
    wait_status(STATUS_IDLE, STATUS_IDLE, "after the probe");
    read_perf(perf_end);
    check_perf(p, perf_start, perf_end, 1, span);
    axi_write(CTRL, 32'h0000_0003);
    expect_reg(CTRL, 32'h1, "CTRL after clear");
    read_perf(perf_end);
    foreach (perf_end[i])
      if (perf_end[i] !== 32'h0)
        fail($sformatf("counter %0d reads %0d after clear", i, perf_end[i]));
    offer(p, 0, 1);
    wait_idle_ports(5000, "probe after clear");
    wait_status(STATUS_IDLE, STATUS_IDLE, "after the probe");
    expect_reg(PERF_HYPS, 32'h1, "counting after clear");
    axi_write(CTRL, 32'h0000_0002);
    read_perf(perf_end);
    foreach (perf_end[i])
      if (perf_end[i] !== 32'h0)
        fail($sformatf("counter %0d reads %0d after clear with run clear", i, perf_end[i]));
    expect_reg(CTRL, 32'h0, "CTRL after clear");
  endtask

  // The first hypothesis of the launch scene keeps ten rays on 80 box steps
  // each, one box issue per cycle, so every cycle has a bank-3 write. Each ray
  // of a later hypothesis can then launch only into the write cycle of a box
  // issue held back for it, and takes one box step of its own. Either costs
  // the ten rays exactly one cycle, so the long hypothesis scores exactly one
  // cycle later per launch and per extra box step.
  task automatic test_launch();
    int s;
    int beams;
    int accepted;
    int scored;
    int span;
    int latency [3];
    int visits [3];
    int expected;
    logic [31:0] perf_start [6];
    logic [31:0] perf_end [6];
    s = scene("launch");
    beams = scene_beams[s];
    if (scene_hyp_count[s] != 3 || beams != 10)
      abort("launch scene is not three hypotheses of ten beams");
    start_scene(s);

    // the long hypothesis alone, then with one and two short ones behind it
    for (int k = 0; k < 3; k++) begin
      read_perf(perf_start);
      scored = scores_taken;
      offer(s, 0, 1);
      while (pend_q.size() == 0)
        @(negedge core_clk);
      accepted = pend_q[0].accept_cycle;

      // Ten launches need far less than this even if each waits the ten
      // cycles that the hold allows, so the ten rays are all stepping by then.
      cycles(LAUNCH_DELAY);
      if (k > 0)
        offer(s, 1, k);
      while (scores_taken == scored)
        @(negedge core_clk);
      latency[k] = last_score_cycle - accepted;

      wait_idle_ports(5000, $sformatf("launch with %0d short hypotheses", k));
      span = last_score_cycle - accepted;
      wait_status(STATUS_IDLE, STATUS_IDLE, "launch");
      read_perf(perf_end);
      visits[k] = int'(perf_end[1] - perf_start[1]);
      if (k == 2) begin
        check_perf(s, perf_start, perf_end, 3, span);
      end else begin
        if (perf_end[0] - perf_start[0] !== beams * (k + 1))
          fail($sformatf("launch: PERF_BEAMS rose by %0d with %0d short hypotheses",
                         perf_end[0] - perf_start[0], k));
        if (perf_end[3] - perf_start[3] !== span)
          fail($sformatf("launch: PERF_BUSY_CYCLES rose by %0d over %0d cycles",
                         perf_end[3] - perf_start[3], span));
      end
    end

    $display("launch: long hypothesis scored %0d, %0d and %0d cycles after its handshake",
             latency[0], latency[1], latency[2]);
    for (int k = 1; k < 3; k++) begin
      expected = latency[0] + k * beams + visits[k] - visits[0];
      if (latency[k] != expected)
        fail({$sformatf("launch: with %0d short hypotheses behind it, the long one scored %0d cycles", k,
                        latency[k]),
              $sformatf(" after its handshake, expected %0d (%0d alone, %0d launches, %0d box steps)",
                        expected, latency[0], k * beams, visits[k] - visits[0])});
    end
  endtask

  // main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    while (core_in_reset || cfg_in_reset || cycle < 20)
      @(negedge core_clk);
    $display("rayl_tb: test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "probe": test_probe();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "limits": test_limits();
      "reconfig": test_reconfig();
      "registers": test_registers();
      "launch": test_launch();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    cycles(10);
    $display("rayl_tb: %0d hypotheses taken, %0d scores checked, %0d map words, %0d cycles",
             hyp_accepted, scores_taken, map_accepted, cycle);
    finish_bench();
  end

endmodule
