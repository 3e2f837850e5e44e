// Link receiver that registers both lanes at the pads, forms beats and counts dropped events.
module link_rx
  import hummock_pkg::*;
(
  input  logic        link_clk,
  input  logic        chip_link_rst_n,
  input  logic        wr_rst_n,
  input  logic [15:0] a_data,
  input  logic        a_valid,
  input  logic [15:0] b_data,
  input  logic        b_valid,
  input  logic        shot,
  input  logic        facet,
  input  logic        accept,
  input  logic        room,
  output link_beat_t  beat,
  output logic        beat_valid,
  output logic [15:0] drop_full_a_gray,
  output logic [15:0] drop_full_b_gray,
  output logic [15:0] drop_reset_a_gray,
  output logic [15:0] drop_reset_b_gray
);

  // PAD REGISTERS
  // These and the drop counters are cleared by rst_n alone, so events at the pins are counted during a link or
  // datapath reset.
  logic [15:0] a_data_q;
  logic        a_valid_q;
  logic [15:2] b_data_q;
  logic        b_valid_q;
  logic        shot_q;
  logic        facet_q;

  always_ff @(posedge link_clk or negedge chip_link_rst_n) begin
    if (!chip_link_rst_n) begin
      a_data_q <= '0;
      a_valid_q <= 1'b0;
      b_data_q <= '0;
      b_valid_q <= 1'b0;
      shot_q <= 1'b0;
      facet_q <= 1'b0;
    end else begin
      a_data_q <= a_data;
      a_valid_q <= a_valid;
      b_data_q <= b_data[15:2];
      b_valid_q <= b_valid;
      shot_q <= shot;
      facet_q <= facet;
    end
  end

  // FACET SEEN
  // Cleared with the FIFO's write side, whose registers give accept and room, so that no reset clears the registers
  // that it reads without clearing it too.
  logic facet_seen;

  always_ff @(posedge link_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      facet_seen <= 1'b0;
    end else if (!accept) begin
      facet_seen <= 1'b0;
    end else if (facet_q) begin
      facet_seen <= 1'b1;
    end
  end

  // DROP DECISION
  logic event_a;
  logic event_b;
  logic reset_drop;
  logic full_drop;
  logic strobe;

  assign event_a = a_valid_q && !facet_q;
  assign event_b = b_valid_q;
  assign strobe = facet_q || shot_q;
  assign reset_drop = !accept || !(facet_seen || facet_q);
  assign full_drop = !reset_drop && !room;

  always_comb begin
    beat.facet = facet_q;
    beat.facet_num = a_data_q[2:0];
    beat.shot = shot_q && !facet_q;
    beat.a.valid = event_a && !reset_drop && !full_drop;
    beat.a.column = a_data_q[15:11];
    beat.a.bin = a_data_q[10:2];
    beat.b.valid = event_b && !reset_drop && !full_drop;
    beat.b.column = b_data_q[15:11];
    beat.b.bin = b_data_q[10:2];
  end

  assign beat_valid = accept && (strobe || beat.a.valid || beat.b.valid);

  // DROP COUNTERS
  // The link and datapath resets clear accept, room and facet_seen at once, a fixed delay after a clk edge and so at
  // any phase of link_clk, while the counters run on through them. The decision therefore passes a register of the
  // counters' own reset before it reaches their adders. Each of its bits settles to its value before or after the
  // clear, with a whole cycle to resolve, and every combination adds one to one of a lane's counters or nothing.
  logic        drop_a_q;
  logic        drop_b_q;
  logic        drop_for_reset_q;
  logic [15:0] full_a_count;
  logic [15:0] full_b_count;
  logic [15:0] reset_a_count;
  logic [15:0] reset_b_count;
  logic [15:0] full_a_next;
  logic [15:0] full_b_next;
  logic [15:0] reset_a_next;
  logic [15:0] reset_b_next;

  always_ff @(posedge link_clk or negedge chip_link_rst_n) begin
    if (!chip_link_rst_n) begin
      drop_a_q <= 1'b0;
      drop_b_q <= 1'b0;
      drop_for_reset_q <= 1'b0;
    end else begin
      drop_a_q <= event_a && (reset_drop || full_drop);
      drop_b_q <= event_b && (reset_drop || full_drop);
      drop_for_reset_q <= reset_drop;
    end
  end

  assign full_a_next = full_a_count + {15'd0, drop_a_q && !drop_for_reset_q};
  assign full_b_next = full_b_count + {15'd0, drop_b_q && !drop_for_reset_q};
  assign reset_a_next = reset_a_count + {15'd0, drop_a_q && drop_for_reset_q};
  assign reset_b_next = reset_b_count + {15'd0, drop_b_q && drop_for_reset_q};

  always_ff @(posedge link_clk or negedge chip_link_rst_n) begin
    if (!chip_link_rst_n) begin
      full_a_count <= '0;
      full_b_count <= '0;
      reset_a_count <= '0;
      reset_b_count <= '0;
      drop_full_a_gray <= '0;
      drop_full_b_gray <= '0;
      drop_reset_a_gray <= '0;
      drop_reset_b_gray <= '0;
    end else begin
      full_a_count <= full_a_next;
      full_b_count <= full_b_next;
      reset_a_count <= reset_a_next;
      reset_b_count <= reset_b_next;
      drop_full_a_gray <= full_a_next ^ (full_a_next >> 1);
      drop_full_b_gray <= full_b_next ^ (full_b_next >> 1);
      drop_reset_a_gray <= reset_a_next ^ (reset_a_next >> 1);
      drop_reset_b_gray <= reset_b_next ^ (reset_b_next >> 1);
    end
  end

endmodule
