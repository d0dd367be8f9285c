// Two-flop synchronizer for level signals entering a clock domain.
module ftc_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // SYNCHRONIZER STAGES
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
