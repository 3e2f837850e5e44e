// Shot sequencer that forms pixels from shots and tags their events with a histogram buffer.
module shot_seq
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        dp_rst_n,
  input  corr_beat_t  in_beat,
  input  logic        in_valid,
  output logic        in_ready,
  output inc_beat_t   out_beat,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [63:0] facet_skip,
  input  logic [63:0] facet_pixels,
  input  logic [47:0] facet_shots,
  input  logic [1:0]  buffer_free,
  output logic        fill_start,
  output logic        fill_buffer,
  output pixel_desc_t desc,
  output logic        desc_valid,
  output logic [1:0]  drop_tail_inc,
  output logic [1:0]  drop_busy_inc,
  output logic        pixel_lost_busy,
  output logic        idle
);

  typedef enum logic [1:0] {
    TAIL,
    SKIP,
    PIXEL
  } mode_t;

  // STATE
  mode_t      mode;
  logic [2:0] facet;
  logic [7:0] skip_left;        // shots still to skip after the current one
  logic [7:0] pixel;
  logic [5:0] shot_index;       // shot within the pixel
  logic [5:0] pixel_shots;
  logic [7:0] pixel_count;
  logic       active;           // pixel has a buffer
  logic       buffer;
  logic       last_buffer;
  logic       close_sent;       // close of the input beat already sent

  // FACET SETTINGS
  logic [2:0] new_facet;
  logic [7:0] skip_setting;
  logic [7:0] pixels_setting;
  logic [5:0] shots_setting;
  logic [5:0] shots_clamped;
  logic [7:0] pixels_clamped;

  assign new_facet = in_beat.facet_num;
  assign skip_setting = facet_skip[new_facet * 8 +: 8];
  assign pixels_setting = facet_pixels[new_facet * 8 +: 8];
  assign shots_setting = facet_shots[new_facet * 6 +: 6];

  always_comb begin
    if (shots_setting < 6'd8) begin
      shots_clamped = 6'd8;
    end else if (shots_setting > 6'd32) begin
      shots_clamped = 6'd32;
    end else begin
      shots_clamped = shots_setting;
    end
  end

  assign pixels_clamped = pixels_setting == 8'd0 ? 8'd1 : pixels_setting;

  // SHOT STEP
  logic       facet_strobe;
  logic       shot_strobe;
  logic       last_shot;
  logic       more_pixels;
  logic       close_now;
  logic       start_pixel;
  logic       start_free;

  assign facet_strobe = in_beat.facet && !close_sent;
  assign shot_strobe = in_beat.shot && !in_beat.facet && !close_sent;
  assign last_shot = shot_index + 6'd1 == pixel_shots;
  assign more_pixels = {1'b0, pixel} + 9'd1 < {1'b0, pixel_count};
  assign start_free = buffer_free[!last_buffer];

  assign close_now = mode == PIXEL && active && (facet_strobe || (shot_strobe && last_shot));

  mode_t      next_mode;
  logic [7:0] next_skip_left;
  logic [7:0] next_pixel;
  logic [5:0] next_shot_index;

  always_comb begin
    next_mode = mode;
    next_skip_left = skip_left;
    next_pixel = pixel;
    next_shot_index = shot_index;
    start_pixel = 1'b0;
    if (facet_strobe) begin
      next_pixel = 8'd0;
      next_shot_index = 6'd0;
      if (skip_setting == 8'd0) begin
        next_mode = PIXEL;
        start_pixel = 1'b1;
      end else begin
        next_mode = SKIP;
        next_skip_left = skip_setting - 8'd1;
      end
    end else if (shot_strobe) begin
      case (mode)
        SKIP: begin
          if (skip_left == 8'd0) begin
            next_mode = PIXEL;
            start_pixel = 1'b1;
          end else begin
            next_skip_left = skip_left - 8'd1;
          end
        end
        PIXEL: begin
          if (!last_shot) begin
            next_shot_index = shot_index + 6'd1;
          end else if (more_pixels) begin
            next_pixel = pixel + 8'd1;
            next_shot_index = 6'd0;
            start_pixel = 1'b1;
          end else begin
            next_mode = TAIL;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // EVENT TAGS
  logic next_active;
  logic next_buffer;
  logic has_events;
  logic two_beats;
  logic [1:0] events;
  logic [1:0] pass;
  logic [1:0] busy;
  logic [1:0] tail;

  assign next_active = start_pixel ? start_free : active;
  assign next_buffer = start_pixel && start_free ? !last_buffer : buffer;

  assign events = {in_beat.a.valid, in_beat.b.valid};
  assign has_events = events != 2'b00;
  assign pass = next_mode == PIXEL && next_active ? events : 2'b00;
  assign busy = next_mode == PIXEL && !next_active ? events : 2'b00;
  assign tail = next_mode != PIXEL ? events : 2'b00;

  // A close and the events of the same beat leave as two beats, the close first.
  assign two_beats = close_now && has_events;

  // HANDSHAKE
  logic out_free;
  logic step;
  logic take;

  assign out_free = !out_valid || out_ready;
  assign step = in_valid && out_free;
  assign in_ready = out_free && !two_beats;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mode <= TAIL;
      facet <= '0;
      skip_left <= '0;
      pixel <= '0;
      shot_index <= '0;
      pixel_shots <= 6'd8;
      pixel_count <= 8'd1;
      active <= 1'b0;
      buffer <= 1'b0;
      last_buffer <= 1'b1;
      close_sent <= 1'b0;
    end else if (step) begin
      mode <= next_mode;
      skip_left <= next_skip_left;
      pixel <= next_pixel;
      shot_index <= next_shot_index;
      active <= next_active;
      buffer <= next_buffer;
      if (start_pixel && start_free) begin
        last_buffer <= !last_buffer;
      end
      if (facet_strobe) begin
        facet <= new_facet;
        pixel_shots <= shots_clamped;
        pixel_count <= pixels_clamped;
      end
      close_sent <= two_beats;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
      fill_start <= 1'b0;
      fill_buffer <= 1'b0;
      pixel_lost_busy <= 1'b0;
      drop_tail_inc <= '0;
      drop_busy_inc <= '0;
    end else begin
      if (out_free) begin
        out_valid <= step && (close_now || (!two_beats && pass != 2'b00));
      end
      fill_start <= step && start_pixel && start_free;
      fill_buffer <= !last_buffer;
      pixel_lost_busy <= step && start_pixel && !start_free;
      drop_tail_inc <= take ? {1'b0, tail[1]} + {1'b0, tail[0]} : 2'd0;
      drop_busy_inc <= take ? {1'b0, busy[1]} + {1'b0, busy[0]} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_beat.close <= close_now;
      out_beat.close_tag <= buffer;
      out_beat.a.valid <= !close_now && pass[1];
      out_beat.a.tag <= next_buffer;
      out_beat.a.elevation <= in_beat.a.elevation;
      out_beat.a.bin <= in_beat.a.bin;
      out_beat.b.valid <= !close_now && pass[0];
      out_beat.b.tag <= next_buffer;
      out_beat.b.elevation <= in_beat.b.elevation;
      out_beat.b.bin <= in_beat.b.bin;
      desc.facet <= facet;
      desc.pixel <= pixel;
      desc.shots <= shot_index + 6'd1;
      desc.buffer <= buffer;
    end
  end

  assign desc_valid = out_valid && out_ready && out_beat.close;
  assign idle = !out_valid;

endmodule
