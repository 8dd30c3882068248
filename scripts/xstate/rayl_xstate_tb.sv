// Four-state run of rayl from unknown state: control outputs after both resets
`timescale 1ns/1ps
module rayl_xstate_tb;

  localparam int CHECK_CYCLES = 600;

  // Reset lengths default to the specification's minimums
  int core_reset_cycles = 8;
  int cfg_reset_cycles = 4;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [7:0]   scan_out;
  logic         map_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         hyp_ready;
  logic         score_valid;
  logic [63:0]  score_data;

  // Idle sources and sinks: no valid raised, every response taken
  rayl dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .map_valid   (1'b0),
    .map_ready   (map_ready),
    .map_sel     (2'd0),
    .map_addr    (9'd0),
    .map_data    (128'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .hyp_valid   (1'b0),
    .hyp_ready   (hyp_ready),
    .hyp_data    (96'd0),
    .score_valid (score_valid),
    .score_ready (1'b1),
    .score_data  (score_data)
  );

  // core_clk 1 GHz, cfg_clk 500 MHz with rising edges aligned. Both change
  // in one process so that no flop of either domain sees the other's edge late.
  always begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.5;
    core_clk = 1'b0;
  end

  // Control outputs, one bit each, with scan_out last
  localparam int CONTROLS = 20;
  localparam int FUNCTIONAL = 12;
  string names [CONTROLS] = '{
    "map_ready", "hyp_ready", "score_valid", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]", "axi_arready", "axi_rvalid",
    "axi_rresp[0]", "axi_rresp[1]", "scan_out[0]", "scan_out[1]", "scan_out[2]",
    "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };

  wire [CONTROLS-1:0] controls = {
    scan_out, axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid,
    axi_wready, axi_awready, score_valid, hyp_ready, map_ready
  };

  // After scan stitching, scan_out is the last flop of a chain, which may
  // hold data that no reset clears.
  bit scan_out_exempt = 1'b0;

  int misses [CONTROLS];
  int first_miss [CONTROLS];

  initial begin
    int failed;
    int last_unknown;

    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset=%d", cfg_reset_cycles));
    scan_out_exempt = $test$plusargs("scan_out_exempt");
    for (int index = 0; index < CONTROLS; index++) begin
      misses[index] = 0;
      first_miss[index] = -1;
    end

    // Both resets from time 0, released between rising edges
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #0.25 core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        #0.25 cfg_rst_n = 1'b1;
      end
    join
    $display("xstate: core reset %0d core_clk cycles, cfg reset %0d cfg_clk cycles, both released at %0.2f ns",
             core_reset_cycles, cfg_reset_cycles, $realtime);

    // Outputs are read halfway between rising edges
    last_unknown = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (^controls[FUNCTIONAL-1:0] === 1'bx) begin
        last_unknown = cycle;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          misses[index]++;
          if (first_miss[index] < 0) begin
            first_miss[index] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (misses[index] > 0) begin
        $display("xstate: %0s unknown in %0d of %0d cycles, first %0d cycles after the reset",
                 names[index], misses[index], CHECK_CYCLES, first_miss[index]);
        if (index < FUNCTIONAL || !scan_out_exempt) begin
          failed++;
        end
      end
    end
    if (scan_out_exempt) begin
      $display("xstate: scan_out exempt, since it comes from the last flop of each chain");
    end
    if (last_unknown < CHECK_CYCLES - 1) begin
      $display("xstate: functional control outputs known from cycle %0d after the reset on", last_unknown + 1);
    end
    if (failed > 0) begin
      $display("XSTATE FAIL: %0d control outputs unknown after the reset", failed);
      $fatal(1);
    end
    $display("XSTATE PASS: %0d control outputs known in all %0d core_clk cycles after the reset",
             scan_out_exempt ? FUNCTIONAL : CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
