`timescale 1ns/1ps

module mutant_trial;
  import ftc_ref_pkg::*;
  import ftc_stim_pkg::*;

  localparam real TAP_PERIOD = 1.280;
  localparam real SETTLE_NS = 0.05;
  localparam int  MINIMUM_CYCLES = 8;

  // RESET GRIDS
  // The second tap reset falls TAP_STEP * i after the first one rises. In grid_core the core
  // reset falls CORE_FIRST + CORE_STEP * j after the second tap reset falls, and in grid_clear
  // the record clear that follows it ends across the same interval, which starts
  // CLEAR_FIRST_CYCLES core cycles before, rounded to 2 ps (-170 ns at 1.176 ns). Every reset
  // edge lies on an odd picosecond and every clock edge on an even one.
  localparam int  TAP_POINTS = 32;
  localparam real TAP_STEP = 0.290;
  localparam int  CORE_POINTS = 80;
  localparam real CORE_STEP = 0.250;
  localparam real CORE_FIRST = -6.0;
  localparam real CLEAR_FIRST_CYCLES = -170.0 / 1.176;

  // Core cycles after the last reset edge of an episode: synchronizer, record clear and traffic.
  localparam int  AFTER_CYCLES = 300;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_FLOW_STATUS = 12'h024;
  localparam logic [11:0] ADDR_COUNT       = 12'h100;

  // CLOCKS AND RESETS
  real  core_period;             // from +period_ns=NS, as in the design's bench
  logic clk_core;
  logic clk_tap;
  logic clk_cfg;
  logic scan_clk;
  logic core_rst_n;
  logic tap_rst_n;
  logic cfg_rst_n;

  // INPUTS OF BOTH DESIGNS
  logic [127:0] tap_data [2];
  logic [14:0]  tap_type [2];
  logic [1:0]   tap_valid;
  logic         evt_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;

  // OUTPUTS, ORIGINAL AT 0 AND TRIAL COPY AT 1
  wire [1:0]    tap_ready [2];
  wire [127:0]  evt_data [2];
  wire          evt_valid [2];
  wire          axi_awready [2];
  wire          axi_wready [2];
  wire [1:0]    axi_bresp [2];
  wire          axi_bvalid [2];
  wire          axi_arready [2];
  wire [31:0]   axi_rdata [2];
  wire [1:0]    axi_rresp [2];
  wire          axi_rvalid [2];
  wire [15:0]   scan_out [2];

  bream_ftc u_original (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .tap_rst_n   (tap_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .tap_a_data  (tap_data[0]),
    .tap_a_type  (tap_type[0]),
    .tap_a_valid (tap_valid[0]),
    .tap_a_ready (tap_ready[0][0]),
    .tap_b_data  (tap_data[1]),
    .tap_b_type  (tap_type[1]),
    .tap_b_valid (tap_valid[1]),
    .tap_b_ready (tap_ready[0][1]),
    .evt_data    (evt_data[0]),
    .evt_valid   (evt_valid[0]),
    .evt_ready   (evt_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready[0]),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready[0]),
    .axi_bresp   (axi_bresp[0]),
    .axi_bvalid  (axi_bvalid[0]),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready[0]),
    .axi_rdata   (axi_rdata[0]),
    .axi_rresp   (axi_rresp[0]),
    .axi_rvalid  (axi_rvalid[0]),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out[0])
  );

  bream_ftc_trial u_trial (
    .clk_core    (clk_core),
    .clk_tap     (clk_tap),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .tap_rst_n   (tap_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .tap_a_data  (tap_data[0]),
    .tap_a_type  (tap_type[0]),
    .tap_a_valid (tap_valid[0]),
    .tap_a_ready (tap_ready[1][0]),
    .tap_b_data  (tap_data[1]),
    .tap_b_type  (tap_type[1]),
    .tap_b_valid (tap_valid[1]),
    .tap_b_ready (tap_ready[1][1]),
    .evt_data    (evt_data[1]),
    .evt_valid   (evt_valid[1]),
    .evt_ready   (evt_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready[1]),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready[1]),
    .axi_bresp   (axi_bresp[1]),
    .axi_bvalid  (axi_bvalid[1]),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready[1]),
    .axi_rdata   (axi_rdata[1]),
    .axi_rresp   (axi_rresp[1]),
    .axi_rvalid  (axi_rvalid[1]),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out[1])
  );

  // Copies and compares every register and memory of the two designs.
  mutant_trial_state u_state ();

  // BENCH STATE
  string     plan;
  int        seed;
  int        point;
  ftc_stim   stim;
  tap_item_t current [2];
  logic      loaded [2];
  int        idle_left [2];
  int        accepted [2];
  int        reads;
  int        events;
  int        core_edges;

  string     episode;
  realtime   reference;          // second tap reset fall of the episode, for the report
  logic      episode_differs;
  string     first_difference;
  int        differing_edges;
  int        early_edges;        // edges that differed before the domain's reset had acted
  int        low_edges [3];      // core, tap and register reset ports
  logic      acted [3];
  logic      copied;             // the trial copy holds the start state of the original
  int        condition_edges;    // edges of the episode that met the mutant's condition
  int        condition_episodes;
  int        episodes;
  int        different;
  int        latent;
  int        failures;

  // CLOCKS
  // A core half period of an even number of ps keeps every clock edge off the reset edges. The
  // period is read here, and no other process draws on it before the first edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    if (int'(core_period * 1000.0) % 4 != 0 || core_period < 0.5) begin
      $fatal(1, "FAIL clk_core period of %0.3f ns is not a multiple of 4 ps from 0.5 ns", core_period);
    end
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_tap = 1'b0;
    #0.3;
    forever begin
      #(TAP_PERIOD / 2.0);
      clk_tap = ~clk_tap;
    end
  end

  always @(posedge clk_core) begin
    core_edges++;
    if (evt_valid[0] === 1'b1 && evt_ready) begin
      events++;
    end
  end

  // TAP TRAFFIC
  // Both taps carry packets of 16 connections on one timeline, with heartbeats. A beat is
  // taken when the original design is ready, and the trial copy sees the same inputs.
  function automatic void refill();
    while (stim.items[0].size() < 6 || stim.items[1].size() < 6) begin
      if ($urandom_range(9) == 0) begin
        stim.heartbeat(stim.items[0].size() < stim.items[1].size() ? 0 : 1);
      end else begin
        stim.packet($urandom_range(15), $urandom_range(1));
      end
    end
  endfunction

  always @(posedge clk_tap) begin
    for (int t = 0; t < 2; t++) begin
      if (tap_valid[t] && tap_ready[0][t] === 1'b1) begin
        accepted[t]++;
        loaded[t] = 1'b0;
      end
    end
    #(SETTLE_NS);
    refill();
    for (int t = 0; t < 2; t++) begin
      if (!loaded[t]) begin
        current[t] = stim.items[t].pop_front();
        idle_left[t] = int'(current[t].gap);
        loaded[t] = 1'b1;
      end
      if (idle_left[t] > 0) begin
        idle_left[t]--;
        tap_valid[t] = 1'b0;
      end else begin
        tap_valid[t] = 1'b1;
      end
      tap_data[t] = current[t].beat.data;
      tap_type[t] = current[t].beat.beat_type;
    end
  end

  // EVENT READY
  always @(posedge clk_core) begin
    #(SETTLE_NS);
    evt_ready = $urandom_range(99) < 80;
  end

  // REGISTER READS
  // STATUS is read back to back, so that its tap bit shows the handshake as the core domain
  // sees it, with an identifier, flow status or counter read now and then.
  always @(posedge clk_cfg) begin
    logic taken;
    taken = axi_arvalid && axi_arready[0] === 1'b1;
    #(SETTLE_NS);
    if (taken) begin
      reads++;
      axi_arvalid = 1'b0;
    end else if (!axi_arvalid && axi_rvalid[0] !== 1'b1) begin
      case ($urandom_range(15))
        0:       axi_araddr = ADDR_ID;
        1:       axi_araddr = ADDR_FLOW_STATUS;
        2:       axi_araddr = ADDR_COUNT;
        default: axi_araddr = ADDR_STATUS;
      endcase
      axi_arvalid = 1'b1;
    end
  end

  // RESETS ACTED
  // An output is judged once the reset of its own domain has acted, three edges after the port
  // fell. Before that the random start state may pulse a domain reset on its own, so an early
  // difference is only counted.
  task automatic count_low(input int domain, input logic port);
    if (port !== 1'b1) begin
      low_edges[domain]++;
      if (low_edges[domain] >= 3) begin
        acted[domain] = 1'b1;
      end
    end else begin
      low_edges[domain] = 0;
    end
  endtask

  always @(posedge clk_core) begin
    count_low(0, core_rst_n);
  end

  always @(posedge clk_tap) begin
    count_low(1, tap_rst_n);
  end

  always @(posedge clk_cfg) begin
    count_low(2, cfg_rst_n);
  end

  // PORT COMPARISON
  // Outputs are compared in the middle of each cycle of their own clock, where every output
  // register has settled. The register port is compared on clk_core, a multiple of clk_cfg,
  // and its read data, which shows the core and tap domains, once all three resets have acted.
  function automatic string event_difference();
    string text;
    text = "";
    if (evt_valid[0] !== evt_valid[1]) begin
      text = {text, $sformatf(" evt_valid %b/%b", evt_valid[0], evt_valid[1])};
    end
    if (evt_data[0] !== evt_data[1]) begin
      text = {text, $sformatf(" evt_data %h/%h", evt_data[0], evt_data[1])};
    end
    return text;
  endfunction

  function automatic string register_difference();
    string text;
    text = "";
    if (axi_awready[0] !== axi_awready[1] || axi_wready[0] !== axi_wready[1]
        || axi_bvalid[0] !== axi_bvalid[1] || axi_bresp[0] !== axi_bresp[1]) begin
      text = {text, $sformatf(" write port %b%b%b%0d/%b%b%b%0d", axi_awready[0], axi_wready[0],
                              axi_bvalid[0], axi_bresp[0], axi_awready[1], axi_wready[1],
                              axi_bvalid[1], axi_bresp[1])};
    end
    if (axi_arready[0] !== axi_arready[1] || axi_rvalid[0] !== axi_rvalid[1]
        || axi_rresp[0] !== axi_rresp[1]) begin
      text = {text, $sformatf(" read port %b%b%0d/%b%b%0d", axi_arready[0], axi_rvalid[0],
                              axi_rresp[0], axi_arready[1], axi_rvalid[1], axi_rresp[1])};
    end
    return text;
  endfunction

  function automatic void note_difference(logic judged, string domain, string text);
    if (text == "" || !copied) begin
      return;
    end
    if (!judged) begin
      early_edges++;
      return;
    end
    differing_edges++;
    if (!episode_differs) begin
      episode_differs = 1'b1;
      first_difference = $sformatf("at %0.3f ns, %0.3f ns from the fall of the second tap reset, %s:%s",
                                   $realtime, $realtime - reference, domain, text);
    end
  endfunction

  always @(negedge clk_core) begin
    note_difference(acted[0], "clk_core", event_difference());
    note_difference(acted[2], "clk_core", register_difference());
    if (axi_rdata[0] !== axi_rdata[1]) begin
      note_difference(acted[0] && acted[1] && acted[2], "clk_core",
                      $sformatf(" axi_rdata %h/%h at 0x%03h", axi_rdata[0], axi_rdata[1], axi_araddr));
    end
    if (scan_out[0] !== scan_out[1]) begin
      note_difference(1'b1, "clk_core", $sformatf(" scan_out %h/%h", scan_out[0], scan_out[1]));
    end

    // A read of STATUS takes three clk_cfg cycles, so a one-cycle change of a status bit could
    // fall between reads. The bits are compared in every cycle where a read would take them.
    if (u_original.u_stats.status !== u_trial.u_stats.status) begin
      note_difference(acted[0] && acted[1] && acted[2], "clk_core",
                      $sformatf(" STATUS bits %b/%b", u_original.u_stats.status, u_trial.u_stats.status));
    end
  end

  always @(negedge clk_tap) begin
    if (tap_ready[0] !== tap_ready[1]) begin
      note_difference(acted[1], "clk_tap", $sformatf(" tap ready %b/%b", tap_ready[0], tap_ready[1]));
    end
  end

  // MUTANT CONDITION
  // The mutant changes the request only on a clk_tap edge where the tap reset meets tap B's
  // answer wait (request and finished both set). Such edges are counted in the original.
  always @(posedge clk_tap) begin
    if (u_original.u_ingress_b.tap_rst && u_original.u_ingress_b.request
        && u_original.u_ingress_b.finished) begin
      condition_edges++;
    end
  end

  // RESET PORTS
  function automatic real minimum_length(int domain);
    case (domain)
      0: return MINIMUM_CYCLES * core_period;
      1: return MINIMUM_CYCLES * TAP_PERIOD;
      default: return 2.0 * MINIMUM_CYCLES * core_period;
    endcase
  endfunction

  task automatic set_port(input int domain, input logic value);
    case (domain)
      0: core_rst_n = value;
      1: tap_rst_n = value;
      default: cfg_rst_n = value;
    endcase
  endtask

  // An even number of picoseconds from 0 to limit ns. Schedules start on an odd picosecond
  // and hold only even offsets and lengths, so no reset edge meets a clock edge.
  function automatic real even_ps(real limit);
    return 0.002 * $urandom_range(int'(limit * 500.0));
  endfunction

  // A reset schedule is a list of pulses, each a port, its fall after the episode start and its
  // length. Each port takes its pulses in order, and a pulse that falls as the one before it
  // rises runs on from it.
  typedef struct {
    int  domain;
    real fall;
    real length;
  } pulse_t;

  pulse_t schedule [$];

  function automatic void add_pulse(int domain, real fall, real length);
    schedule.push_back('{domain: domain, fall: fall, length: length});
  endfunction

  task automatic port_pulses(input int domain, input realtime start);
    foreach (schedule[n]) begin
      if (schedule[n].domain == domain) begin
        if (start + schedule[n].fall > $realtime) begin
          #(start + schedule[n].fall - $realtime);
        end
        set_port(domain, 1'b0);
        #(schedule[n].length);
        set_port(domain, 1'b1);
      end
    end
  endtask

  task automatic run_schedule(input real second_tap_fall);
    realtime start;
    start = $realtime;
    reference = start + second_tap_fall;
    fork
      port_pulses(0, start);
      port_pulses(1, start);
      port_pulses(2, start);
    join
    schedule.delete();
  endtask

  // EPISODES
  // Each episode starts from equal states in both designs. At its end the states are compared
  // as well, and a difference that has not reached the ports yet is reported as latent. The
  // trial copy then takes the state of the original, so that the next episode starts equal.
  task automatic sync_point();
    @(posedge clk_tap);
    #0.013;
  endtask

  task automatic begin_episode(input string label);
    episode = label;
    episode_differs = 1'b0;
    first_difference = "";
    differing_edges = 0;
    sync_point();
  endtask

  task automatic end_episode();
    int    count;
    string first;
    string note;
    repeat (AFTER_CYCLES) @(posedge clk_core);
    @(posedge clk_tap);
    #0.311;
    count = u_state.compare(first);
    episodes++;
    note = "";
    if (condition_edges > 0) begin
      condition_episodes++;
      note = $sformatf(", condition met on %0d edges", condition_edges);
    end
    if (early_edges > 0) begin
      note = {note, $sformatf(", %0d edges differed before the resets had acted", early_edges)};
    end
    if (episode_differs) begin
      different++;
      $display("DIFFERENT %s%s: %0d edges differ, first %s", episode, note, differing_edges, first_difference);
    end else if (count > 0) begin
      latent++;
      $display("LATENT %s%s: %0d state variables differ, first %s", episode, note, count, first);
    end else begin
      $display("SAME %s%s", episode, note);
    end
    condition_edges = 0;
    early_edges = 0;
    if (episode_differs || count > 0) begin
      u_state.copy();
    end
  endtask

  // Two tap resets, the second one falling gap ns after the first rises, from first ns.
  function automatic void tap_pair(real first, real gap, real second_length);
    add_pulse(1, first, minimum_length(1));
    add_pulse(1, first + minimum_length(1) + gap, second_length);
  endfunction

  task automatic grid_core_episode(input int i, input int j, input real core_length);
    real gap;
    real offset;
    gap = TAP_STEP * i;
    offset = CORE_FIRST + CORE_STEP * j;
    begin_episode($sformatf("%s tap %0.3f ns core %0.3f ns", plan, gap, offset));
    tap_pair(0.0, gap, minimum_length(1));
    add_pulse(0, minimum_length(1) + gap + offset, core_length);
    run_schedule(minimum_length(1) + gap);
    end_episode();
  endtask

  task automatic grid_clear_episode(input int i, input int j);
    real gap;
    real offset;
    real second;
    gap = TAP_STEP * i;
    offset = 0.002 * $floor(CLEAR_FIRST_CYCLES * core_period * 500.0 + 0.5) + CORE_STEP * j;
    second = -offset;
    begin_episode($sformatf("grid_clear tap %0.3f ns core %0.3f ns", gap, offset));
    add_pulse(0, 0.0, minimum_length(0));
    tap_pair(second - minimum_length(1) - gap, gap, minimum_length(1));
    run_schedule(second);
    end_episode();
  endtask

  // Other orders, with the times drawn at random: core first, tap first, overlapping, three
  // tap resets back to back, two core resets back to back, a tap pair alone, a long core reset
  // over the pair, and a register reset beside it.
  task automatic order_episode(input int kind);
    real   gap;
    real   first;
    real   core;
    real   length;
    string name;
    gap = even_ps(9.0);
    length = minimum_length(0) * (1 + $urandom_range(1));
    first = 0.0;
    case (kind)
      0: begin
        name = "core first";
        first = even_ps(40.0);
        add_pulse(0, 0.0, length);
        tap_pair(first, gap, minimum_length(1));
      end
      1: begin
        name = "tap first";
        add_pulse(0, 10.0 + even_ps(30.0), length);
        tap_pair(first, gap, minimum_length(1));
      end
      2: begin
        name = "overlapping";
        first = 2.0;
        add_pulse(0, even_ps(4.0), length);
        tap_pair(first, gap, minimum_length(1));
      end
      3: begin
        name = "tap back to back";
        tap_pair(first, gap, minimum_length(1));
        add_pulse(1, 2.0 * minimum_length(1) + gap + even_ps(3.0), minimum_length(1));
        if ($urandom_range(1)) begin
          add_pulse(0, even_ps(35.0), length);
        end
      end
      4: begin
        name = "core back to back";
        tap_pair(first, gap, minimum_length(1));
        core = minimum_length(1) + gap - 10.0 + even_ps(30.0);
        if (core < 0.0) begin
          core = 0.0;
        end
        add_pulse(0, core, minimum_length(0));
        add_pulse(0, core + minimum_length(0) + core_period * $urandom_range(4) + even_ps(1.0),
                  minimum_length(0));
      end
      5: begin
        name = "tap pair alone";
        tap_pair(first, gap, minimum_length(1));
      end
      6: begin
        name = "long core over the pair";
        first = even_ps(6.0);
        add_pulse(0, 0.0, 4.0 * minimum_length(0));
        tap_pair(first, gap, minimum_length(1));
      end
      default: begin
        name = "register reset beside the pair";
        add_pulse(2, even_ps(25.0), minimum_length(2));
        tap_pair(first, gap, minimum_length(1));
        if ($urandom_range(1)) begin
          add_pulse(0, even_ps(30.0), length);
        end
      end
    endcase
    begin_episode($sformatf("orders %s, tap %0.3f ns after the first", name, gap));
    run_schedule(first + minimum_length(1) + gap);
    end_episode();
  endtask

  // POWER-UP FROM A RANDOM START
  // Every register and memory of the original starts at random, and the trial copy takes the
  // same values before the first clock edge. A third of the starts hold all three reset ports
  // low from time zero, so that the random handshake state meets the tap reset at once. The
  // others take the register reset first, so that STATUS is read through the core and tap
  // resets, which then overlap as the specification requires at power-up. Half of the starts
  // add a second tap reset while the first answer is awaited.
  task automatic power_up();
    logic  held;
    real   tap;
    real   core;
    real   gap;
    real   second;
    held = $urandom_range(2) == 0;
    if (held) begin
      core_rst_n = 1'b0;
      tap_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    #0.1;
    u_state.copy();
    copied = 1'b1;
    episode_differs = 1'b0;
    first_difference = "";
    differing_edges = 0;
    gap = even_ps(9.0);
    if (held) begin
      tap = minimum_length(1) + even_ps(10.0) + 0.001 - 0.1;
      core = minimum_length(0) + even_ps(10.0) + 0.001 - 0.1;
      add_pulse(2, 0.0, minimum_length(2) + even_ps(10.0) + 0.001 - 0.1);
      add_pulse(0, 0.0, core);
      add_pulse(1, 0.0, tap);
      episode = $sformatf("power-up seed %0d, resets low from the start, core %0.3f ns and tap %0.3f ns",
                          seed, core + 0.1, tap + 0.1);
      second = tap + gap;
      if ($urandom_range(1)) begin
        add_pulse(1, second, minimum_length(1));
        episode = $sformatf("%s, second tap reset %0.3f ns after the first", episode, gap);
      end
    end else begin
      #(20.0);
      sync_point();
      tap = 30.0 + even_ps(10.0);
      core = tap - 9.0 + even_ps(19.0);
      add_pulse(2, 0.0, minimum_length(2));
      add_pulse(0, core, minimum_length(0));
      episode = $sformatf("power-up seed %0d, core %0.3f ns after tap", seed, core - tap);
      second = tap;
      if ($urandom_range(1)) begin
        tap_pair(tap, gap, minimum_length(1));
        second = tap + minimum_length(1) + gap;
        episode = $sformatf("%s, second tap reset %0.3f ns after the first", episode, gap);
      end else begin
        add_pulse(1, tap, minimum_length(1));
      end
    end
    run_schedule(second);
    end_episode();
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tap_valid = '0;
    evt_ready = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    for (int t = 0; t < 2; t++) begin
      tap_data[t] = '0;
      tap_type[t] = '0;
      current[t] = '0;
      loaded[t] = 1'b0;
      idle_left[t] = 0;
      accepted[t] = 0;
    end
    reads = 0;
    events = 0;
    core_edges = 0;
    early_edges = 0;
    copied = 1'b0;
    condition_edges = 0;
    condition_episodes = 0;
    low_edges = '{0, 0, 0};
    acted = '{1'b0, 1'b0, 1'b0};
    episodes = 0;
    different = 0;
    latent = 0;
    failures = 0;
    reference = 0.0;
    plan = "start";
    seed = 1;
    point = 0;
    void'($value$plusargs("plan=%s", plan));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("point=%d", point));
    void'($urandom(seed));
    stim = new();
    stim.gap_percent = 30;
    stim.gap_max = 3;
    stim.loss_percent = 5;
    stim.retx_percent = 5;
    refill();

    power_up();
    case (plan)
      "start": begin
        for (int n = 0; n < 4; n++) begin
          order_episode($urandom_range(7));
        end
      end
      "grid_core": begin
        for (int j = 0; j < CORE_POINTS; j++) begin
          grid_core_episode(point, j, minimum_length(0));
        end
      end
      "grid_clear": begin
        for (int j = 0; j < CORE_POINTS; j++) begin
          grid_clear_episode(point, j);
        end
      end
      "orders": begin
        for (int n = 0; n < 64; n++) begin
          order_episode(n % 8);
        end
      end

      // Below the specification's lengths: a second tap reset of one clk_tap cycle, and a core
      // reset of three clk_core cycles.
      "control_tap": begin
        for (int j = 0; j < TAP_POINTS; j++) begin
          begin_episode($sformatf("control_tap tap %0.3f ns, one clk_tap cycle", TAP_STEP * j));
          tap_pair(0.0, TAP_STEP * j, TAP_PERIOD);
          run_schedule(minimum_length(1) + TAP_STEP * j);
          end_episode();
        end
      end
      "control_core": begin
        for (int j = 0; j < CORE_POINTS; j++) begin
          grid_core_episode(point, j, 3.0 * core_period);
        end
      end
      default: begin
        $display("FAIL unknown plan %s", plan);
        failures++;
      end
    endcase

    $display("TRIAL %s seed %0d point %0d at %0.3f ns: %0d episodes, %0d with the mutant's condition, %0d different, %0d latent, %0d and %0d beats, %0d events, %0d reads, %0d core cycles",
             plan, seed, point, core_period, episodes, condition_episodes, different, latent, accepted[0], accepted[1],
             events, reads, core_edges);
    if (failures != 0) begin
      $display("TRIAL FAIL");
    end else if (different != 0 || latent != 0) begin
      $display("TRIAL DIFFERENT");
    end else begin
      $display("TRIAL SAME");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL watchdog: run did not finish in 2 ms");
    $display("TRIAL FAIL");
    $finish;
  end

endmodule
