// Input stream FIFO, four beats deep
module gce_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tuser,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_user,
  output logic         beat_last,
  input  logic         beat_pop,

  output logic         brick_in_transit
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][131:0] entry;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    push;
  logic                    pop;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop  = beat_pop && beat_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // Ready
  // The core reset clears tready at once, so no beat is taken while the FIFO is in reset.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= count_next != 3'(DEPTH);
    end
  end
  // verilator lint_on SYNCASYNCNET

  // Brick in transit at the port, from its first beat to the beat with tlast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_in_transit <= 1'b0;
    end else if (push) begin
      brick_in_transit <= !s_axis_tlast;
    end
  end

  assign beat_valid = count != '0;
  assign {beat_last, beat_user, beat_data} = entry[read_pointer];

endmodule
