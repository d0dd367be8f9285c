// Event FIFO and output register of the event port.
module ftc_formatter (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         ev0_valid,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  input  logic [127:0] ev1_data,
  output logic [4:0]   fmt_free,

  output logic [127:0] evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic         stat_sent
);

  localparam int DEPTH = 16;

  // FIFO POINTERS
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic       fifo_empty;
  logic       pop;
  logic [1:0] writes;

  assign fifo_empty = fmt_free == 5'(DEPTH);
  assign pop = !fifo_empty && (!evt_valid || evt_ready);
  assign writes = {1'b0, ev0_valid} + {1'b0, ev1_valid};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fmt_free <= 5'(DEPTH);
    end else begin
      write_ptr <= write_ptr + {2'd0, writes};
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      fmt_free <= fmt_free + {4'd0, pop} - {3'd0, writes};
    end
  end

  // FIFO STORAGE
  // The two events of a cycle always land in entries of opposite parity, so
  // each half of the storage needs one data select for all its entries.
  logic [127:0] storage [DEPTH];
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic         even_en;
  logic         odd_en;
  logic [2:0]   even_slot;
  logic [2:0]   odd_slot;

  assign even_data = write_ptr[0] ? ev1_data : ev0_data;
  assign odd_data = write_ptr[0] ? ev0_data : ev1_data;
  assign even_en = write_ptr[0] ? ev1_valid : ev0_valid;
  assign odd_en = write_ptr[0] ? ev0_valid : ev1_valid;
  assign even_slot = write_ptr[3:1] + {2'd0, write_ptr[0]};
  assign odd_slot = write_ptr[3:1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH / 2; j++) begin
      if (even_en && even_slot == 3'(j)) begin
        storage[2*j] <= even_data;
      end
      if (odd_en && odd_slot == 3'(j)) begin
        storage[2*j+1] <= odd_data;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_valid <= 1'b0;
    end else if (pop) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      evt_data <= storage[read_ptr];
    end
  end

  assign stat_sent = evt_valid && evt_ready;

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) {3'd0, writes} <= fmt_free);
  ev1_after_ev0 : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(ev1_valid && !ev0_valid));

endmodule
