// Scan shift through every chain of the rayl netlist
`timescale 1ns/1ps
module rayl_scan_tb;

  localparam int CHAINS = 8;
  localparam int TAIL = 256;
  localparam real PERIOD = 10.0;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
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

  // Both clock ports carry the scan clock in shift
  rayl dut (
    .core_clk    (scan_clk),
    .cfg_clk     (scan_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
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
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .hyp_valid   (1'b0),
    .hyp_ready   (hyp_ready),
    .hyp_data    (96'd0),
    .score_valid (score_valid),
    .score_ready (1'b0),
    .score_data  (score_data)
  );

  int length [CHAINS];
  int polarity [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  logic pattern [CHAINS][$];
  logic [31:0] state [CHAINS];

  // xorshift32, one stream per chain
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("polarity%0d=%%d", chain), polarity[chain])) begin
        polarity[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + TAIL;

    // Inputs change at the falling edge, outputs are read just before it
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        #(PERIOD / 2);
        scan_clk = 1'b1;
        #(PERIOD / 2);
        scan_clk = 1'b0;
        #(PERIOD / 10);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] > 0 && cycle >= length[chain]) begin
            expected = pattern[chain][cycle - length[chain]] ^ polarity[chain][0];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              errors[chain]++;
              if (first_error[chain] < 0) begin
                first_error[chain] = cycle;
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("chain %0d  length -     polarity -         FAIL (no traced length)", chain);
        failed++;
      end else if (errors[chain] > 0 || checked[chain] < TAIL) begin
        $display("chain %0d  length %-5d polarity %-8s  FAIL (%0d of %0d bits wrong, first after shift %0d)",
                 chain, length[chain], polarity[chain] ? "inverted" : "true",
                 errors[chain], checked[chain], first_error[chain]);
        failed++;
      end else begin
        $display("chain %0d  length %-5d polarity %-8s  pass (%0d bits)",
                 chain, length[chain], polarity[chain] ? "inverted" : "true", checked[chain]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
