`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 200;
  localparam int REPORT_LIMIT = 4;
  localparam real SCAN_PERIOD = 10.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tap = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // The functional clocks run at their own rates (+core_period_ps=N and +tap_period_ps=N, 1176
  // and 1280 unless given), with clk_cfg at half the core rate, so that the clock controllers
  // see a free-running clock while they hold their gates closed.
  function automatic realtime period_ns(string name, int default_ps);
    int period;
    period = default_ps;
    void'($value$plusargs({name, "=%d"}, period));
    return period / 1000.0;
  endfunction

  realtime core_period = period_ns("core_period_ps", 1176);
  realtime tap_period = period_ns("tap_period_ps", 1280);

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(tap_period / 2.0) clk_tap = ~clk_tap;
  always #(core_period) clk_cfg = ~clk_cfg;

  // TEST PORTS
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL OUTPUTS
  logic         tap_a_ready;
  logic         tap_b_ready;
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;

  // The functional inputs stay idle and the resets stay released, because in shift every flop
  // takes its scan input.
  bream_ftc dut (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .tap_rst_n   (1'b1),
    .cfg_rst_n   (1'b1),
    .tap_a_data  (128'd0),
    .tap_a_type  (15'd0),
    .tap_a_valid (1'b0),
    .tap_a_ready (tap_a_ready),
    .tap_b_data  (128'd0),
    .tap_b_type  (15'd0),
    .tap_b_valid (1'b0),
    .tap_b_ready (tap_b_ready),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b0),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN DEFINITION
  // Each line of the file holds a chain's index, its length in flops and whether it inverts.
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    seen = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) begin
        $fatal(1, "bad chain line: %0d %0d %0d", index, chain_length, chain_inverted);
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "chain file lists %0d chains, the block has %0d", seen, CHAINS);
    end
  endtask

  // PATTERNS
  // Each chain shifts its own 16-bit LFSR sequence, so that a swapped or shorted chain shows.
  bit pattern [CHAINS][$];

  task automatic make_patterns(int cycles);
    logic [15:0] lfsr;

    for (int n = 0; n < CHAINS; n++) begin
      lfsr = 16'hACE1 ^ (16'h1021 * (n + 1));
      for (int k = 0; k < cycles; k++) begin
        pattern[n].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // SHIFT
  // The tester drives scan_in and strobes scan_out while scan_clk is low. A bit driven before
  // rising edge k leaves a chain of length L at the strobe before edge k + L.
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;

    read_chains();
    $display("functional clocks: clk_core %0.3f ns, clk_tap %0.3f ns, clk_cfg %0.3f ns", core_period, tap_period,
             2.0 * core_period);
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      longest = (length[n] > longest) ? length[n] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    make_patterns(cycles);

    // The clock controllers settle within a few fast cycles and then hold their gates closed.
    #(4 * SCAN_PERIOD);

    for (int k = 0; k < cycles; k++) begin
      for (int n = 0; n < CHAINS; n++) begin
        if (k >= length[n]) begin
          expected = pattern[n][k - length[n]] ^ inverted[n];
          checked[n]++;
          if (scan_out[n] !== expected) begin
            mismatches[n]++;
            if (mismatches[n] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", n, k, scan_out[n], expected);
            end
          end
        end
        scan_in[n] = pattern[n][k];
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    // REPORT
    failed = 0;
    $display("%5s %7s %9s %8s %11s", "Chain", "Length", "Inverted", "Checked", "Mismatches");
    for (int n = 0; n < CHAINS; n++) begin
      $display("%5d %7d %9s %8d %11d", n, length[n], inverted[n] ? "yes" : "no", checked[n], mismatches[n]);
      if (mismatches[n] != 0 || checked[n] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
    end
    else begin
      $display("all %0d chains shifted %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
