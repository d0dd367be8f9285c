// One tap's input register, clock-crossing FIFO and head buffer.
module ftc_ingress (
  // TAP SIDE
  input  logic         clk_tap,
  input  logic         tap_rst,
  input  logic [127:0] tap_data,
  input  logic [14:0]  tap_type,
  input  logic         tap_valid,
  output logic         tap_ready,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         sb_clearing,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [14:0]  head_type,
  output logic         next_valid,
  output logic [127:0] next_data,
  output logic [14:0]  next_type,
  input  logic         head_pop,
  output logic         tap_in_reset
);

  localparam int DEPTH = 64;
  localparam int HEAD_ENTRIES = 4;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // TAP DOMAIN SIGNALS
  logic [127:0] in_data;
  logic [14:0]  in_type;
  logic         in_valid;
  logic [6:0]   write_bin;
  logic [6:0]   write_gray;
  logic [6:0]   read_gray_tap;
  logic [6:0]   read_bin_tap;
  logic         request;          // tap reset seen, answer not yet taken
  logic         finished;         // tap reset over, waiting for or holding the answer
  logic         ack_tap;
  logic         clear_tap;
  logic         clear_write;
  logic         request_next;
  logic [6:0]   fill;
  logic         room_one;
  logic         room_two;
  logic         ready_q;          // registered ready, before the reset gate

  // CORE DOMAIN SIGNALS
  logic [6:0]   write_gray_core;
  logic [6:0]   write_bin_core;
  logic [6:0]   read_bin;
  logic [6:0]   read_gray;
  logic         request_core;
  logic         finished_core;
  logic         decided;
  logic         ack_core;
  logic         clear_core;
  logic [1:0]   settle;
  logic         fifo_hold;
  logic         clear_read;

  logic [6:0]   fetch_bin;
  logic         fetch_en;
  logic [127:0] ram_data;

  // INPUT REGISTER
  always_ff @(posedge clk_tap) begin
    in_data <= tap_data;
    in_type <= tap_type;
  end

  always_ff @(posedge clk_tap) begin
    if (tap_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tap_valid && tap_ready;
    end
  end

  // TYPE STORAGE
  logic [14:0] type_mem [DEPTH];

  always_ff @(posedge clk_tap) begin
    if (in_valid) begin
      type_mem[write_bin[5:0]] <= in_type;
    end
  end

  // WRITE POINTER
  always_ff @(posedge clk_tap) begin
    if (clear_write) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (in_valid) begin
      write_bin <= write_bin + 7'd1;
      write_gray <= to_gray(write_bin + 7'd1);
    end
  end

  // READ POINTER INTO TAP DOMAIN
  ftc_sync2 #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (clk_tap),
    .d   (read_gray),
    .q   (read_gray_tap)
  );

  always_ff @(posedge clk_tap) begin
    read_bin_tap <= from_gray(read_gray_tap);
  end

  // CLEAR HANDSHAKE, TAP SIDE
  // The request state steps 00, 10, 11, 01, 00 so that one bit changes at a
  // time in the core domain. A tap reset in state 01 passes through 00 first.
  ftc_sync2 #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk (clk_tap),
    .d   ({ack_core, clear_core}),
    .q   ({ack_tap, clear_tap})
  );

  assign clear_write = !tap_rst && request && finished && ack_tap && clear_tap;

  always_ff @(posedge clk_tap) begin
    if (tap_rst) begin
      request <= request || !finished;
      finished <= 1'b0;
    end else if (request && !finished) begin
      finished <= !ack_tap;
    end else if (request && finished) begin
      request <= !ack_tap;
    end else if (finished) begin
      finished <= ack_tap;
    end
  end

  // READY
  // The read pointer seen here lags the core, so the fill level can only be
  // too high. Two compares are made ahead so that tap_valid only selects one.
  assign request_next = tap_rst || (request && !(finished && ack_tap));
  assign fill = write_bin + {6'd0, in_valid} - read_bin_tap;
  assign room_one = !fill[6];
  assign room_two = !fill[6] && (fill[5:0] != 6'd63);

  always_ff @(posedge clk_tap) begin
    if (request_next || clear_write) begin
      ready_q <= 1'b0;
    end else if (tap_valid && ready_q) begin
      ready_q <= room_two;
    end else begin
      ready_q <= room_one;
    end
  end

  // The register clears on the edge after the domain enters reset, so the reset also gates the
  // port: no beat transfers from the first edge in reset on.
  assign tap_ready = ready_q && !tap_rst;

  // FIFO STORAGE
  ftc_fifo_ram u_ram (
    .write_clk  (clk_tap),
    .write_addr (write_bin[5:0]),
    .write_en   (in_valid),
    .write_data (in_data),
    .read_clk   (clk_core),
    .read_addr  (fetch_bin[5:0]),
    .read_en    (fetch_en),
    .read_data  (ram_data)
  );

  // WRITE POINTER INTO CORE DOMAIN
  ftc_sync2 #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_ff @(posedge clk_core) begin
    write_bin_core <= from_gray(write_gray_core);
  end

  // CLEAR HANDSHAKE, CORE SIDE
  // These flops have no reset of their own. The decision is taken once per
  // request, and the answer is held until the request falls and the cleared
  // write pointer has had time to arrive.
  ftc_sync2 #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk_core),
    .d   ({request, finished}),
    .q   ({request_core, finished_core})
  );

  // The record clear after a core reset counts as reset here. The merge pops nothing until it
  // ends, and a tap reset that overlaps a short core reset is often seen only after the reset.
  // From power-up both pointers hold random values, so that tap reset must clear them.
  assign clear_read = (core_rst || sb_clearing) && request_core && !(finished_core && decided);
  assign fifo_hold = request_core || (settle != 2'd3);
  assign tap_in_reset = request_core || finished_core || ack_core;

  always_ff @(posedge clk_core) begin
    if (request_core) begin
      settle <= '0;
      if (clear_read) begin
        clear_core <= 1'b1;
      end
      if (!finished_core) begin
        decided <= 1'b0;
        ack_core <= 1'b0;
      end else if (!decided) begin
        decided <= 1'b1;
      end else begin
        ack_core <= 1'b1;
      end
    end else begin
      decided <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else begin
        ack_core <= 1'b0;
        clear_core <= 1'b0;
      end
    end
  end

  // READ POINTER
  // It counts beats popped by the merge, so beats dropped from the head
  // buffer by a core reset are fetched again. A pop in the cycle where the
  // reset arrives is ignored, because its operation is dropped with the rest.
  always_ff @(posedge clk_core) begin
    if (clear_read) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (head_pop && !core_rst) begin
      read_bin <= read_bin + 7'd1;
      read_gray <= to_gray(read_bin + 7'd1);
    end
  end

  // FETCH
  logic [HEAD_ENTRIES-1:0] valid;
  logic                    ram_valid;
  logic [14:0]             ram_type;

  assign fetch_en = !core_rst && !fifo_hold && (fetch_bin != write_bin_core) && !valid[3] && !(valid[2] && ram_valid);

  always_ff @(posedge clk_core) begin
    if (clear_read) begin
      fetch_bin <= '0;
    end else if (core_rst) begin
      fetch_bin <= read_bin;
    end else if (fetch_en) begin
      fetch_bin <= fetch_bin + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ram_valid <= 1'b0;
    end else begin
      ram_valid <= fetch_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_en) begin
      ram_type <= type_mem[fetch_bin[5:0]];
    end
  end

  // HEAD BUFFER
  // Entries stay packed from entry 0. A pop shifts them down, and a beat from
  // the SRAM goes into the first free entry after the shift.
  logic [127:0] entry_data [HEAD_ENTRIES];
  logic [14:0]  entry_type [HEAD_ENTRIES];
  logic [HEAD_ENTRIES-1:0] valid_above;
  logic [HEAD_ENTRIES-1:0] valid_below;
  logic [HEAD_ENTRIES-1:0] load;

  assign valid_above = {1'b0, valid[HEAD_ENTRIES-1:1]};
  assign valid_below = {valid[HEAD_ENTRIES-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      if (head_pop) begin
        load[i] = ram_valid && valid[i] && !valid_above[i];
      end else begin
        load[i] = ram_valid && !valid[i] && valid_below[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || clear_read) begin
      valid <= '0;
    end else if (head_pop) begin
      valid <= valid_above | load;
    end else begin
      valid <= valid | load;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      if (load[i]) begin
        entry_data[i] <= ram_data;
        entry_type[i] <= ram_type;
      end else if (head_pop && i < HEAD_ENTRIES - 1) begin
        entry_data[i] <= entry_data[(i+1)%HEAD_ENTRIES];
        entry_type[i] <= entry_type[(i+1)%HEAD_ENTRIES];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data = entry_data[0];
  assign head_type = entry_type[0];
  assign next_valid = valid[1];
  assign next_data = entry_data[1];
  assign next_type = entry_type[1];

  // CHECKS
  pop_needs_head : assert property (@(posedge clk_core) disable iff (core_rst !== 1'b0) !head_pop || head_valid);

endmodule
