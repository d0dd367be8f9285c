`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 11;

  // CLOCKS
  // clk_cfg is clk_core divided by two, with rising edges aligned. The fast periods come from
  // +core_period_ps=N and +tap_period_ps=N, 1176 and 1280 unless given.
  logic clk_core = 1'b0;
  logic clk_tap = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  bit   scan_clk_low;

  function automatic realtime period_ns(string name, int default_ps);
    int period;
    period = default_ps;
    void'($value$plusargs({name, "=%d"}, period));
    return period / 1000.0;
  endfunction

  realtime core_period = period_ns("core_period_ps", 1176);
  realtime tap_period = period_ns("tap_period_ps", 1280);

  always #(core_period / 2.0) begin
    clk_core = ~clk_core;
    if (clk_core) begin
      clk_cfg = ~clk_cfg;
    end
  end

  always #(tap_period / 2.0) clk_tap = ~clk_tap;
  always #5.0 scan_clk = scan_clk_low ? 1'b0 : ~scan_clk;

  // RESETS
  logic core_rst_n = 1'b0;
  logic tap_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // AXI4-LITE
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  // OTHER PORTS
  logic         tap_a_ready;
  logic         tap_b_ready;
  logic [127:0] evt_data;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [15:0]  scan_out;

  bream_ftc dut (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .tap_rst_n   (tap_rst_n),
    .cfg_rst_n   (cfg_rst_n),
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
    .evt_ready   (evt_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Each output is checked once its own domain's reset has acted. scan_out depends on no reset
  // and is checked from the first domain on.
  string name [OUTPUTS] = '{"tap_a_ready", "tap_b_ready", "evt_valid", "axi_awready", "axi_wready",
                            "axi_bvalid", "axi_arready", "axi_rvalid", "axi_bresp", "axi_rresp",
                            "scan_out"};
  string domain [OUTPUTS] = '{"tap", "tap", "core", "cfg", "cfg", "cfg", "cfg", "cfg", "cfg", "cfg",
                              "any"};
  realtime start [OUTPUTS];
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  logic [OUTPUTS-1:0] value_known;

  always_comb begin
    value_known[0] = !$isunknown(tap_a_ready);
    value_known[1] = !$isunknown(tap_b_ready);
    value_known[2] = !$isunknown(evt_valid);
    value_known[3] = !$isunknown(axi_awready);
    value_known[4] = !$isunknown(axi_wready);
    value_known[5] = !$isunknown(axi_bvalid);
    value_known[6] = !$isunknown(axi_arready);
    value_known[7] = !$isunknown(axi_rvalid);
    value_known[8] = !$isunknown(axi_bresp);
    value_known[9] = !$isunknown(axi_rresp);
    value_known[10] = !$isunknown(scan_out);
  end

  bit tap_acted;
  bit core_acted;
  bit cfg_acted;
  bit tap_released;
  bit core_released;
  bit cfg_released;

  function automatic bit checked_now(int index);
    case (domain[index])
      "tap": return tap_acted;
      "core": return core_acted;
      "cfg": return cfg_acted;
      default: return tap_acted | core_acted | cfg_acted;
    endcase
  endfunction

  // Sampling on both edges of the fastest clock catches a value that is unknown for half a cycle.
  always @(clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked_now(i)) begin
        if (samples[i] == 0) begin
          start[i] = $realtime;
        end
        samples[i]++;
        if (!value_known[i]) begin
          unknown[i]++;
          if (unknown[i] <= 3) begin
            $display("%0.3f ns: %s is unknown", $realtime, name[i]);
          end
        end
      end
    end
  end

  // RESET SEQUENCE
  // Every reset starts asserted, with all state unknown, and is released after its minimum
  // length on a falling edge of its own clock. A reset passes two synchronizer flops and acts on
  // the second edge of its clock, and an output registered from reset state follows on the third.
  // Checking starts 1 ps after that edge, because a sample taken at the edge itself sees the value
  // from before it.
  initial begin
    repeat (3) @(posedge clk_core);
    #1ps;
    core_acted = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_tap);
    #1ps;
    tap_acted = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk_tap);
    @(negedge clk_tap);
    tap_rst_n = 1'b1;
    tap_released = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_cfg);
    #1ps;
    cfg_acted = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
  end

  // REGISTER ACCESS
  // One write and one read move the AXI handshake outputs once the registers are out of reset.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    fork
      begin
        do @(posedge clk_cfg); while (!axi_awready);
        @(negedge clk_cfg);
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_cfg); while (!axi_wready);
        @(negedge clk_cfg);
        axi_wvalid = 1'b0;
      end
    join
    do @(posedge clk_cfg); while (!axi_bvalid);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge clk_cfg);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge clk_cfg); while (!axi_arready);
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    do @(posedge clk_cfg); while (!axi_rvalid);
  endtask

  // RUN
  initial begin
    int failed;
    string unknown_names;

    scan_clk_low = $test$plusargs("scan_clk_low");
    $display("clocks: clk_core %0.3f ns, clk_tap %0.3f ns, clk_cfg %0.3f ns", core_period, tap_period,
             2.0 * core_period);
    wait (core_released && tap_released && cfg_released);
    repeat (20) @(posedge clk_cfg);

    // The ready inputs are held low through the resets and rise only here. A high ready clears its
    // valid register at the first clock edge, before any reset acts, because the simulator takes
    // the else branch on an unknown pop or transfer condition. A register that the reset misses
    // would then never be seen unknown.
    @(negedge clk_cfg);
    evt_ready = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    fork
      begin
        axi_write(12'h008, 32'h0000_0100);
        axi_read(12'h000);
      end
      begin
        repeat (200) @(posedge clk_cfg);
        $error("register access did not complete");
      end
    join_any
    disable fork;
    repeat (RUN_CYCLES) @(posedge clk_core);

    // REPORT
    failed = 0;
    unknown_names = "";
    $display("%12s %6s %12s %8s %8s", "Output", "Domain", "From (ns)", "Samples", "Unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%12s %6s %12.3f %8d %8d", name[i], domain[i], start[i], samples[i], unknown[i]);
      if (unknown[i] != 0) begin
        unknown_names = {unknown_names, " ", name[i]};
      end
      if (unknown[i] != 0 || samples[i] == 0) begin
        failed++;
      end
    end
    if (unknown_names != "") begin
      $display("unknown after reset:%s", unknown_names);
    end
    if (failed != 0) begin
      $error("%0d control outputs unknown after reset", failed);
    end
    else begin
      $display("no control output unknown after reset, scan_clk %s", scan_clk_low ? "tied low" : "running");
    end
    $finish;
  end

endmodule
