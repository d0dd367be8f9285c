module ftc_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that changed less than APERTURE before the edge takes its old or its new value at
  // random, so a bus whose bits change together can arrive as a mix for one cycle. The aperture
  // is wide so that short runs see many such edges, and stays below both fast periods so that
  // a Gray-coded bus never has two bits inside it.
  localparam realtime APERTURE = 0.4;

  // Only the pointer buses are jittered. On a one-bit or two-bit synchronizer the jitter only
  // moves a reset or a handshake by a cycle, and the bench counts the cycles after a reset exactly.
  localparam bit JITTERED = WIDTH > 2;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] d_seen;
  realtime          changed [WIDTH];
  int               late = 0;
  int               held = 0;
  int unsigned      seed;
  logic [31:0]      state;            // xorshift sequence of its own, from +jitter_seed=N

  initial begin
    seed = 1;
    void'($value$plusargs("jitter_seed=%d", seed));
    state = 32'h9E37_79B9 ^ seed;
  end

  // CHANGE TIMES
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_seen[i]) begin
        changed[i] = $realtime;
      end
    end
    d_seen = d;
  end

  // SYNCHRONIZER STAGES
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      meta[i] <= d[i];
      if (JITTERED && $realtime - changed[i] < APERTURE) begin
        late++;
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (state[31]) begin
          held++;
          meta[i] <= ~d[i];
        end
      end
    end
    q <= meta;
  end

  // SUMMARY
  final begin
    $display("JITTER %m: %0d late bit changes, %0d of them taken old", late, held);
  end

endmodule
