// Buffer ownership, clearing and draining of the histogram buffers, and return formatting.
module readout
  import hummock_pkg::*;
(
  input  logic              clk,
  input  logic              dp_rst_n,
  input  logic              scan_en,

  // SHOT SEQUENCER
  input  logic              fill_start,
  input  logic              fill_buffer,
  input  pixel_desc_t       desc,
  input  logic              desc_valid,
  input  logic              pixel_lost_busy,
  output logic [1:0]        buffer_free,
  output logic [7:0]        buffer_state,
  output logic              clearing,

  // BANKS
  input  logic [3:0]        closed,
  input  logic [3:0]        closed_tag,
  output logic [1:0]        ro_select,
  output logic              ro_men,
  output logic              ro_wen,
  output logic              ro_ren,
  output logic [9:0]        ro_addr,
  output logic              drain_buffer,

  // PEAK PICKERS
  output logic              word_valid,
  output logic              word_first,
  output logic              word_last,
  input  logic [3:0]        peak_done,
  input  logic [3:0][8:0]   peak1_start,
  input  logic [3:0][17:0]  peak1_sum,
  input  logic [3:0][8:0]   peak2_start,
  input  logic [3:0][17:0]  peak2_sum,

  // RETURN FIFO
  output logic              ret_wr_valid,
  output logic [63:0]       ret_wr_data,
  input  logic              ret_wr_ready,
  input  logic [7:0]        ret_free,
  input  logic              ret_in_reset,

  output logic              pixel_out,
  output logic              pixel_lost_return,
  output logic              drain_start,
  output logic              drain_done
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [1:0]  state [2];
  logic        older;                 // of two closing buffers, the one closed first
  pixel_desc_t pixel_info [2];
  logic [3:0]  bank_closed [2];

  logic        draining;
  logic        active;                // from take until the last peaks and returns are out
  logic [10:0] count;
  logic [3:0]  groups_done;
  logic        sending;
  logic [5:0]  ret_index;
  logic [7:0]  lost;

  // TAKE A CLOSED BUFFER
  logic take;
  logic take_buffer;
  logic room;
  logic drain_end;
  logic lost_now;
  logic abort;

  assign take_buffer = (state[0] == CLOSING && state[1] == CLOSING) ? older : (state[1] == CLOSING);
  assign take = ~clearing & ~active & (state[take_buffer] == CLOSING) & (&bank_closed[take_buffer]);
  assign room = (ret_free >= 8'd33) & ~ret_in_reset;
  assign drain_end = draining & (count == 11'd2047);
  assign abort = sending & ret_in_reset;
  assign lost_now = (take & ~room) | abort;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      older <= 1'b0;
      bank_closed[0] <= '0;
      bank_closed[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (fill_start && fill_buffer == buffer[0] && state[buffer] == FREE) begin
          state[buffer] <= FILLING;
        end else if (desc_valid && desc.buffer == buffer[0] && state[buffer] == FILLING) begin
          state[buffer] <= CLOSING;
        end else if (take && take_buffer == buffer[0]) begin
          state[buffer] <= DRAINING;
        end else if (drain_end && drain_buffer == buffer[0]) begin
          state[buffer] <= FREE;
        end

        if ((fill_start && fill_buffer == buffer[0]) || (take && take_buffer == buffer[0])) begin
          bank_closed[buffer] <= '0;
        end else begin
          for (int bank = 0; bank < 4; bank++) begin
            if (closed[bank] && closed_tag[bank] == buffer[0]) begin
              bank_closed[buffer][bank] <= 1'b1;
            end
          end
        end
      end
      if (desc_valid) begin
        older <= (state[~desc.buffer] == CLOSING) ? ~desc.buffer : desc.buffer;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_info
    logic info_clk;

    cell_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (desc_valid && desc.buffer == buffer),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    pixel_desc_t info;

    always_ff @(posedge info_clk) begin
      info <= desc;
    end

    assign pixel_info[buffer] = info;
  end

  // OWNERSHIP CHECKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    closed_once : assert property (@(posedge clk) disable iff (!dp_rst_n)
      closed[bank] |-> !bank_closed[closed_tag[bank]][bank]);
    closed_owned : assert property (@(posedge clk) disable iff (!dp_rst_n)
      closed[bank] |-> !clearing && state[closed_tag[bank]] == CLOSING);
  end

  fill_from_free : assert property (@(posedge clk) disable iff (!dp_rst_n)
    fill_start |-> !clearing && state[fill_buffer] == FREE);
  close_from_filling : assert property (@(posedge clk) disable iff (!dp_rst_n)
    desc_valid |-> state[desc.buffer] == FILLING);

  assign buffer_free = clearing ? 2'b00 : {state[1] == FREE, state[0] == FREE};
  assign buffer_state = {4'h0, state[1], state[0]};

  // CLEAR AND DRAIN
  // The SRAM enables stay low while the datapath is in reset, which is also when BIST
  // switches the SRAMs to their test ports, so the clear starts a cycle after release.
  // A drain reads a word in even cycles and writes zero to it in the odd cycle after.
  logic clear_run;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clearing <= 1'b1;
      clear_run <= 1'b0;
      draining <= 1'b0;
      count <= '0;
      drain_buffer <= 1'b0;
    end else if (clearing) begin
      clear_run <= 1'b1;
      if (clear_run) begin
        count <= count + 11'd1;
      end
      if (count == 11'd1023) begin
        clearing <= 1'b0;
        clear_run <= 1'b0;
        count <= '0;
      end
    end else if (take) begin
      draining <= 1'b1;
      count <= '0;
      drain_buffer <= take_buffer;
    end else if (draining) begin
      count <= count + 11'd1;
      if (drain_end) begin
        draining <= 1'b0;
      end
    end
  end

  assign ro_select = clearing ? 2'b11 : (draining ? {drain_buffer, ~drain_buffer} : 2'b00);
  assign ro_men = clear_run | draining;
  assign ro_wen = clear_run | (draining & count[0]);
  assign ro_ren = draining & ~count[0];
  assign ro_addr = clearing ? count[9:0] : count[10:1];

  // PEAK PICKER STROBES
  // Read data reaches the peak pickers two cycles after the read.
  logic [2:0] strobe [2];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      strobe[0] <= '0;
      strobe[1] <= '0;
    end else begin
      strobe[0] <= {draining & ~count[0], count[7:1] == 7'd0, count[7:1] == 7'd127};
      strobe[1] <= strobe[0];
    end
  end

  assign word_valid = strobe[1][2];
  assign word_first = strobe[1][1];
  assign word_last = strobe[1][0];

  // RETURNS
  logic        header;
  logic [4:0]  elevation;
  logic        available;
  logic        load;
  logic        accepted;
  logic        last_queued;
  logic [63:0] next_return;
  logic [1:0]  lost_inc;
  logic [8:0]  lost_sum;

  assign header = ret_index == 6'd0;
  assign elevation = ret_index[4:0] - 5'd1;
  assign available = header | ({1'b0, groups_done} > {2'b00, elevation[4:2]});
  assign accepted = ret_wr_valid & ret_wr_ready;
  assign load = sending & ~ret_in_reset & (ret_index <= 6'd32) & available & (~ret_wr_valid | ret_wr_ready);
  assign last_queued = sending & ~ret_in_reset & (ret_index == 6'd33) & accepted;

  always_comb begin
    if (header) begin
      next_return = {2'b10, pixel_info[drain_buffer].facet, pixel_info[drain_buffer].pixel, pixel_info[drain_buffer].shots,
                     lost, drain_buffer, 36'd0};
    end else begin
      next_return = {2'b01, elevation, peak1_start[elevation[1:0]], peak1_sum[elevation[1:0]],
                     peak2_start[elevation[1:0]], peak2_sum[elevation[1:0]], 3'd0};
    end
  end

  assign lost_inc = {1'b0, pixel_lost_busy} + {1'b0, lost_now};
  assign lost_sum = {1'b0, lost} + {7'd0, lost_inc};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      groups_done <= '0;
      sending <= 1'b0;
      ret_index <= '0;
      ret_wr_valid <= 1'b0;
      lost <= '0;
      pixel_out <= 1'b0;
      pixel_lost_return <= 1'b0;
      drain_start <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      pixel_out <= last_queued;
      pixel_lost_return <= lost_now;
      drain_start <= take;
      drain_done <= drain_end;

      if (take) begin
        active <= 1'b1;
        groups_done <= '0;
        sending <= room;
        ret_index <= '0;
      end else begin
        if (&peak_done) begin
          groups_done <= groups_done + 4'd1;
        end
        if (abort || last_queued) begin
          sending <= 1'b0;
        end
        if (load) begin
          ret_index <= ret_index + 6'd1;
        end
        if (active && !draining && groups_done == 4'd8 && !sending) begin
          active <= 1'b0;
        end
      end

      if (abort) begin
        ret_wr_valid <= 1'b0;
      end else if (load) begin
        ret_wr_valid <= 1'b1;
      end else if (accepted) begin
        ret_wr_valid <= 1'b0;
      end

      if (load && header) begin
        lost <= {6'd0, lost_inc};
      end else begin
        lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
      end
    end
  end

  logic return_clk;

  cell_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_wr_data <= next_return;
  end

endmodule
