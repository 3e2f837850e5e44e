// Reference model of the Hummock-HIST event path, pixels and returns, scored at the pins.
`timescale 1ns/1ps
package hist_model_pkg;

  // PIXEL RECORD
  class hist_pixel;
    int unsigned facet;
    int unsigned number;
    int unsigned shots = 0;
    int unsigned events = 0;
    bit          tainted = 0;             // touched by a link or datapath reset
    int unsigned counts[int];           // elevation * 512 + bin

    function new(int unsigned facet, int unsigned number);
      this.facet  = facet;
      this.number = number;
    endfunction

    function void add(int unsigned elevation, int unsigned bin);
      int key = elevation * 512 + bin;
      if (counts.exists(key)) counts[key]++;
      else counts[key] = 1;
      events++;
    endfunction

    function int unsigned level(int unsigned elevation, int unsigned bin);
      int key = elevation * 512 + bin;
      if (!counts.exists(key)) return 0;
      return (counts[key] > 65535) ? 65535 : counts[key];
    endfunction

    // Expected column return for one elevation.
    function bit [63:0] column(int unsigned elevation);
      int unsigned h[512];
      int unsigned sum, first_sum, second_sum;
      int first_start, second_start;
      for (int b = 0; b < 512; b++) h[b] = level(elevation, b);

      first_start = 0;
      first_sum   = 0;
      for (int s = 0; s < 510; s++) begin
        sum = h[s] + h[s+1] + h[s+2];
        if (s == 0 || sum > first_sum) begin
          first_sum   = sum;
          first_start = s;
        end
      end

      second_start = -1;
      second_sum   = 0;
      for (int s = 0; s < 510; s++) begin
        if (s - first_start < 3 && first_start - s < 3) continue;
        sum = h[s] + h[s+1] + h[s+2];
        if (second_start < 0 || sum > second_sum) begin
          second_sum   = sum;
          second_start = s;
        end
      end

      column = '0;
      column[63:62] = 2'b01;
      column[61:57] = elevation[4:0];
      column[56:48] = first_start[8:0];
      column[47:30] = first_sum[17:0];
      column[29:21] = second_start[8:0];
      column[20:3]  = second_sum[17:0];
    endfunction
  endclass

  // MODEL
  class hist_model;

    // register mirror
    int unsigned facets      = 8;
    int unsigned table_addr  = 0;
    bit [15:0]   table_entry[256];
    bit          table_known[256];
    bit          table_loaded = 0;
    int unsigned skip[8];
    int unsigned pixels[8];
    int unsigned shots[8];

    // link state
    bit          blocked = 1;         // link or datapath in reset or clearing
    bit          seen_facet = 0;
    int unsigned facet = 0;
    int          shot = -1;
    hist_pixel   open_pixel;

    // expected fates
    longint events_sent = 0;
    longint drop_reset = 0, drop_table = 0, drop_invalid = 0, drop_range = 0, drop_tail = 0;
    longint pixel_events = 0;             // events that reached a pixel (EVENTS_IN or DROP_BUSY)
    int     unknown_column_events = 0;   // events on table entries never written

    // returns
    hist_pixel   pending[$];
    bit [63:0]   header_word;
    bit [63:0]   column_words[$];      // column returns of the pixel being received
    bit          have_header = 0;
    int          headers = 0, columns = 0, lost_pixels = 0, lost_in_headers = 0;
    int          last_buffer = -1;
    bit          resync = 0;             // after a reset, look for the next clean header
    bit          expect_header = 0;       // next return must be a header

    // scoring
    int          errors = 0;
    int          error_prints = 0;
    string       name = "model";

    function new();
      foreach (table_known[i]) begin
        table_known[i] = 0;
        table_entry[i] = 0;
      end
      for (int f = 0; f < 8; f++) begin
        skip[f]   = 0;
        pixels[f] = 255;
        shots[f]  = 8;
      end
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 25) begin
        error_prints++;
        $display("%0d ns BENCH ERROR %s: %s", $time, name, text);
      end
    endfunction

    // RESET
    // rst_n clears every register and counter, the table SRAM keeps an unknown content.
    function void hard_reset();
      reset_registers();
      foreach (table_known[i]) table_known[i] = 0;
      open_pixel = null;
      pending.delete();
      have_header = 0;
      last_buffer = -1;
      blocked = 1;
      seen_facet = 0;
      shot = -1;
      resync = 0;
      expect_header = 0;
      events_sent = 0;
      drop_reset = 0;
      drop_table = 0;
      drop_invalid = 0;
      drop_range = 0;
      drop_tail = 0;
      pixel_events = 0;
      headers = 0;
      lost_pixels = 0;
      lost_in_headers = 0;
    endfunction

    // REGISTER WRITES
    function void reset_registers();
      facets       = 8;
      table_addr   = 0;
      table_loaded = 0;
      for (int f = 0; f < 8; f++) begin
        skip[f]   = 0;
        pixels[f] = 255;
        shots[f]  = 8;
      end
    endfunction

    function void write_register(int unsigned address, bit [15:0] data);
      case (address) inside
        'h03: facets = (data[3:0] == 0) ? 1 : (data[3:0] > 8) ? 8 : data[3:0];
        'h04: table_addr = data[7:0];
        'h05: begin
          table_entry[table_addr] = data;
          table_known[table_addr] = 1;
          table_addr = (table_addr + 1) % 256;
        end
        'h06: table_loaded = data[0];
        ['h10:'h17]: begin
          skip[address - 'h10]   = data[7:0];
          pixels[address - 'h10] = (data[15:8] == 0) ? 1 : data[15:8];
        end
        ['h18:'h1F]: shots[address - 'h18] = (data[5:0] < 8) ? 8 : (data[5:0] > 32) ? 32 : data[5:0];
        default: ;
      endcase
    endfunction

    // Readback value of a register written with data (counters and read-only excluded).
    function bit [15:0] readback(int unsigned address, bit [15:0] data);
      case (address) inside
        'h01: return {13'b0, data[2:0]};
        'h03: return (data[3:0] == 0) ? 16'd1 : (data[3:0] > 8) ? 16'd8 : {12'b0, data[3:0]};
        'h04: return {8'b0, data[7:0]};
        'h06: return {15'b0, data[0]};
        'h09: return {12'b0, data[3:0]};
        ['h10:'h17]: return {(data[15:8] == 0) ? 8'd1 : data[15:8], data[7:0]};
        ['h18:'h1F]: return (data[5:0] < 8) ? 16'd8 : (data[5:0] > 32) ? 16'd32 : {10'b0, data[5:0]};
        default: return 16'h0000;
      endcase
    endfunction

    // LINK
    function void close_open();
      if (open_pixel != null) begin
        pending.push_back(open_pixel);
        open_pixel = null;
      end
    endfunction

    // Shot strobe or facet strobe, after the shot counter moved.
    function void shot_started();
      int unsigned first, last, number;
      first = skip[facet];
      last  = skip[facet] + pixels[facet] * shots[facet];
      if (open_pixel != null && shot >= skip[facet] + (open_pixel.number + 1) * shots[facet])
        close_open();
      if (shot >= first && shot < last) begin
        number = (shot - first) / shots[facet];
        if (open_pixel == null) open_pixel = new(facet, number);
        open_pixel.shots++;
      end
    endfunction

    function void event_in(bit [15:0] word);
      int unsigned column = word[15:11];
      int unsigned bin    = word[10:2];
      int unsigned address;
      int corrected;
      bit [15:0] entry;
      events_sent++;
      if (blocked || !seen_facet) begin
        drop_reset++;
        return;
      end
      if (!table_loaded) begin
        drop_table++;
        return;
      end
      address = facet * 32 + column;
      if (!table_known[address]) unknown_column_events++;
      entry = table_entry[address];
      if (!entry[15]) begin
        drop_invalid++;
        return;
      end
      corrected = int'(bin) + int'($signed(entry[9:0]));
      if (corrected < 0 || corrected > 511) begin
        drop_range++;
        return;
      end
      if (open_pixel == null) begin
        drop_tail++;
        return;
      end
      open_pixel.add(entry[14:10], corrected);
      pixel_events++;
    endfunction

    // One link_clk cycle as driven at the pins.
    function void beat(bit facet_strobe, bit [2:0] facet_number, bit shot_strobe,
                       bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
      if (facet_strobe) begin
        if (!blocked) begin
          close_open();
          seen_facet = 1;
          facet      = facet_number;
          shot       = 0;
          shot_started();
        end
      end else if (shot_strobe && !blocked && seen_facet) begin
        shot++;
        shot_started();
      end
      if (a_valid && !facet_strobe) event_in(a_data);
      if (b_valid) event_in(b_data);
    endfunction

    // Link or datapath reset: state is lost and pixels in flight cannot be scored.
    function void block(bit on);
      if (on) begin
        if (open_pixel != null) open_pixel.tainted = 1;
        foreach (pending[i]) pending[i].tainted = 1;
        open_pixel = null;
        seen_facet = 0;
        shot       = -1;
        resync     = 1;
        last_buffer = -1;
      end
      blocked = on;
    endfunction

    // RETURNS
    function void lose(hist_pixel pixel);
      lost_pixels++;
    endfunction

    function bit same_columns(hist_pixel pixel);
      foreach (column_words[e])
        if (column_words[e] != pixel.column(e)) return 0;
      return 1;
    endfunction

    // Score a returned pixel once its columns are in (or it was cut).
    // A busy loss counts when its pixel starts, so a header can report a pixel that closes after it,
    // and pixels of the same facet and number are told apart by their columns.
    function void finish_pixel(bit cut);
      int unsigned facet_seen  = header_word[61:59];
      int unsigned pixel_seen  = header_word[58:51];
      int unsigned shots_seen  = header_word[50:45];
      int unsigned lost_seen   = header_word[44:37];
      int unsigned buffer_seen = header_word[36];
      int first = -1;
      int found = -1;
      hist_pixel pixel;
      bit [63:0] expected;
      have_header = 0;

      foreach (pending[i])
        if (!(resync && pending[i].tainted) && pending[i].facet == facet_seen && pending[i].number == pixel_seen
            && pending[i].shots == shots_seen) begin
          if (first < 0) first = i;
          if (same_columns(pending[i])) begin
            found = i;
            break;
          end
        end

      if (resync) begin
        // a pixel of the reset period is taken as the chip returned it
        if (found < 0) begin
          last_buffer = -1;
          return;
        end
        for (int i = 0; i < found; i++) void'(pending.pop_front());
        void'(pending.pop_front());
        resync      = 0;
        last_buffer = buffer_seen;
        return;
      end

      if (cut) error($sformatf("header of facet %0d pixel %0d followed by %0d column returns", facet_seen, pixel_seen, column_words.size()));
      if (found < 0) found = first;
      if (found < 0) begin
        error($sformatf("header %h (facet %0d pixel %0d shots %0d) matches no closed pixel", header_word, facet_seen, pixel_seen, shots_seen));
        return;
      end
      for (int i = 0; i < found; i++) lose(pending.pop_front());
      pixel = pending.pop_front();
      if (!pixel.tainted)
        foreach (column_words[e]) begin
          expected = pixel.column(e);
          if (column_words[e] != expected)
            error($sformatf("facet %0d pixel %0d elevation %0d: peaks %0d:%0d %0d:%0d, expected %0d:%0d %0d:%0d",
                            pixel.facet, pixel.number, e,
                            column_words[e][56:48], column_words[e][47:30], column_words[e][29:21], column_words[e][20:3],
                            expected[56:48], expected[47:30], expected[29:21], expected[20:3]));
        end
      if (lost_seen == 0 && found == 0 && last_buffer >= 0 && buffer_seen == last_buffer)
        error($sformatf("header of facet %0d pixel %0d in buffer %0d again with no pixel lost", facet_seen, pixel_seen, buffer_seen));
      last_buffer = buffer_seen;
    endfunction

    function void return_word(bit [63:0] word);
      if (expect_header && word[63:62] != 2'b10)
        error($sformatf("return %h after a return port reset is not a header", word));
      expect_header = 0;
      case (word[63:62])
        2'b10: begin
          if (have_header) finish_pixel(1);
          if (word[35:0] != 0) error($sformatf("header %h has nonzero low bits", word));
          headers++;
          lost_in_headers += word[44:37];
          header_word = word;
          have_header = 1;
          column_words.delete();
        end
        2'b01: begin
          columns++;
          if (word[2:0] != 0) error($sformatf("column return %h has nonzero low bits", word));
          if (!have_header) begin
            if (!resync) error($sformatf("column return %h with no header", word));
          end else begin
            if (word[61:57] != column_words.size())
              error($sformatf("column return %h out of order, expected elevation %0d", word, column_words.size()));
            column_words.push_back(word);
            if (column_words.size() == 32) finish_pixel(0);
          end
        end
        default: error($sformatf("return %h has a bad type", word));
      endcase
    endfunction

    // Return port reset: the pixel being sent is cut and the next return is a header.
    function void return_reset();
      have_header = 0;
      foreach (pending[i]) pending[i].tainted = 1;
      if (open_pixel != null) open_pixel.tainted = 1;
      resync        = 1;
      expect_header = 1;
    endfunction

    // Pixels still waiting when the chip is idle were lost after the last header.
    function int unsigned settle();
      int unsigned count;
      if (have_header) finish_pixel(1);
      count = pending.size();
      while (pending.size() > 0) lose(pending.pop_front());
      return count;
    endfunction

  endclass

endpackage
