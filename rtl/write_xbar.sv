// Steers the two increments of a beat, or a close token, to the four bank queues.
module write_xbar
  import hummock_pkg::*;
(
  input  logic             clk,
  input  logic             dp_rst_n,

  input  inc_beat_t        in_beat,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             enable,         // low while the buffers are cleared

  input  logic [3:0]       push_ready,     // per bank: room for what this beat brings
  output logic             push_fire,
  output logic [3:0]       push_a,         // lane A goes to this bank
  output logic [3:0]       push_b,
  output logic             push_token,
  output logic             token_tag,
  output logic             a_tag,
  output logic [9:0]       a_word,
  output logic [7:0]       a_count,        // four 2-bit bin counts
  output logic             b_tag,
  output logic [9:0]       b_word,
  output logic [7:0]       b_count,

  output logic [1:0]       accepted,       // increments taken from in_beat a cycle before
  output logic             idle
);

  // DECODE
  logic       push_valid;
  logic       take;
  logic       lane_a;
  logic       lane_b;
  logic       same_word;
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [7:0] onehot_a;
  logic [7:0] onehot_b;

  assign push_fire = push_valid & (&push_ready);
  assign in_ready = enable & (~push_valid | push_fire);
  assign take = in_valid & in_ready;

  assign lane_a = in_beat.a.valid & ~in_beat.close;
  assign lane_b = in_beat.b.valid & ~in_beat.close;
  assign bank_a = in_beat.a.elevation[1:0];
  assign bank_b = in_beat.b.elevation[1:0];
  assign same_word = lane_a & lane_b
                   & (in_beat.a.tag == in_beat.b.tag)
                   & (in_beat.a.elevation == in_beat.b.elevation)
                   & (in_beat.a.bin[8:2] == in_beat.b.bin[8:2]);

  always_comb begin
    onehot_a = '0;
    onehot_b = '0;
    onehot_a[2 * in_beat.a.bin[1:0]] = 1'b1;
    onehot_b[2 * in_beat.b.bin[1:0]] = 1'b1;
  end

  // BEAT REGISTER
  logic [1:0] b_bin;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      push_valid <= 1'b0;
      push_a <= '0;
      push_b <= '0;
      push_token <= 1'b0;
      token_tag <= 1'b0;
      accepted <= 2'd0;
    end else if (take) begin
      accepted <= {1'b0, lane_a} + {1'b0, lane_b};
      push_valid <= 1'b1;
      push_token <= in_beat.close;
      token_tag <= in_beat.close_tag;
      for (int bank = 0; bank < 4; bank++) begin
        push_a[bank] <= lane_a & (bank_a == bank[1:0]);
        push_b[bank] <= lane_b & ~same_word & (bank_b == bank[1:0]);
      end
    end else begin
      accepted <= 2'd0;
      if (push_fire) begin
        push_valid <= 1'b0;
        push_a <= '0;
        push_b <= '0;
        push_token <= 1'b0;
      end
    end
  end

  // Both lanes on one word travel as a single increment with two counts.
  always_ff @(posedge clk) begin
    if (take) begin
      a_tag <= in_beat.a.tag;
      a_word <= {in_beat.a.elevation[4:2], in_beat.a.bin[8:2]};
      a_count <= same_word ? onehot_a + onehot_b : onehot_a;
      b_tag <= in_beat.b.tag;
      b_word <= {in_beat.b.elevation[4:2], in_beat.b.bin[8:2]};
      b_bin <= in_beat.b.bin[1:0];
    end
  end

  always_comb begin
    b_count = '0;
    b_count[2 * b_bin] = 1'b1;
  end

  assign idle = ~push_valid;

endmodule
