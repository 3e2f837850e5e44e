// Longest shot and drain times in core clock cycles.
module perf_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_shot,          // link FIFO output beat
  input  logic        fifo_facet,
  input  logic        fifo_valid,
  input  logic        fifo_ready,
  input  logic        facet_idle,
  input  logic        shot_idle,
  input  logic        hist_idle,
  input  logic        drain_start,
  input  logic        drain_done,
  input  logic        shot_clear,
  input  logic        drain_clear,
  output logic [15:0] shot_max,
  output logic [15:0] drain_max
);

  // SHOT TIME
  // A strobe that leaves the FIFO while a shot is still inside extends the measurement, so under
  // sustained traffic the figure only grows.
  logic        strobe;
  logic        datapath_idle;
  logic        shot_active;
  logic [15:0] shot_cycles;

  assign strobe        = fifo_valid && fifo_ready && (fifo_shot || fifo_facet);
  assign datapath_idle = facet_idle && shot_idle && hist_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_active <= 1'b0;
      shot_cycles <= '0;
      shot_max    <= '0;
    end else begin
      if (strobe && !shot_active) begin
        shot_active <= 1'b1;
        shot_cycles <= 16'd1;
      end else if (shot_active && datapath_idle && !strobe) begin
        shot_active <= 1'b0;
      end else if (shot_active && shot_cycles != 16'hFFFF) begin
        shot_cycles <= shot_cycles + 16'd1;
      end
      if (shot_clear) begin
        shot_max <= '0;
      end else if (shot_active && datapath_idle && !strobe && shot_cycles > shot_max) begin
        shot_max <= shot_cycles;
      end
    end
  end

  // DRAIN TIME
  logic        drain_active;
  logic [15:0] drain_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_cycles <= '0;
      drain_max    <= '0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_cycles <= 16'd1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end else if (drain_active && drain_cycles != 16'hFFFF) begin
        drain_cycles <= drain_cycles + 16'd1;
      end
      if (drain_clear) begin
        drain_max <= '0;
      end else if (drain_active && drain_done && drain_cycles > drain_max) begin
        drain_max <= drain_cycles;
      end
    end
  end

endmodule
