// Output FIFO and output stream register
//
// Beats from the potential unit enter an 8-entry FIFO, whose head moves into the m_axis
// register slice. We raise the back-pressure level while the FIFO has no more free entries than
// the beats that can still be written before the drain freezes, so no beat is ever dropped.
module gce_stream_out
  import gce_pkg::POT_W;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [4*POT_W-1:0]   beat_data,
  input  logic                 beat_last,

  output logic [4*POT_W-1:0]   m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,

  output logic                 backpressure,
  output logic                 count_brick
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  // The back-pressure register feeds the hold register, which freezes the drain at the 3rd
  // edge after it asserts. Up to one beat can be written at each of the three edges from the
  // one that loads back-pressure, so three free entries must remain when it asserts.
  localparam int FREEZE_LATENCY = 3;
  localparam int THRESHOLD = DEPTH - FREEZE_LATENCY;

  // FIFO storage
  logic [DEPTH-1:0][4*POT_W:0] entries;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W:0]          fill;
  logic [POINTER_W:0]          fill_next;
  logic                        fifo_pop;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= {beat_last, beat_data};
    end
  end

  assign fifo_pop  = (fill != '0) && (!m_axis_tvalid || m_axis_tready);
  assign fill_next = fill + (POINTER_W+1)'(beat_valid) - (POINTER_W+1)'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      backpressure  <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill         <= fill_next;
      backpressure <= fill_next >= (POINTER_W+1)'(THRESHOLD);
    end
  end

  // Output register slice
  // tvalid clears at once with the core reset, so no beat is offered while the core is in reset.
  // It is the one register here with an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= fill != '0;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (fifo_pop) begin
      m_axis_tlast <= entries[read_pointer][4*POT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      m_axis_tdata <= entries[read_pointer][4*POT_W-1:0];
    end
  end

  // Brick counter event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_brick <= 1'b0;
    end else begin
      count_brick <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
