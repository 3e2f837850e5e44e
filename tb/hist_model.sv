// Reference model of the Hummock-HIST event path, pixels and returns, scored at the pins.
`timescale 1ns/1ps
package hist_model_pkg;

  // RETURN FIFO ROOM
  // Times in clk cycles, from the interface and with a few cycles of slack where it gives none.
  localparam int FIFO_RETURNS  = 128;
  localparam int PIXEL_RETURNS = 33;
  localparam int ROOM_FILL     = FIFO_RETURNS - PIXEL_RETURNS + 1;  // returns queued that leave too little room
  localparam int WRITE_CYCLES  = 12;     // a register write takes effect
  localparam int FINISH_CYCLES = 32;     // a port reset waits for the return being sent
  localparam int RELOAD_CYCLES = 2;      // bit 7 stays set after the port leaves reset
  localparam int RETIRE_CYCLES = 300;    // a shot strobe at the pins to its last increment
  localparam int DRAIN_CYCLES  = 2450;   // a drain's 2,400 cycles and the peak pipeline behind it
  localparam int SERIAL_CYCLES = 16;     // a return readable at the head, or the serializer free, to its take
  localparam int QUEUE_CYCLES  = 2048;   // a drain's reads, which its last column returns wait for
  localparam int CLEAR_CYCLES  = 1024;   // both buffers cleared after a datapath reset
  localparam int CROSS_CYCLES  = 7;      // a strobe's link_clk edge at the pins to the link FIFO's output

  // END OF A CLEAR
  // Bounds from the interface's Resets section, counted from the release write's 32nd sclk edge.
  localparam int  CLEAR_DROP_CYCLES = 1030;
  localparam int  CLEAR_TAKE_CYCLES = 1031;
  localparam real CLEAR_EARLY_NS    = 1.0;
  localparam real CLEAR_LATE_NS     = 2.0;

  typedef enum bit [1:0] {PORT_FREE, PORT_HELD, PORT_MOVING} port_state_t;
  typedef enum bit [1:0] {FATE_NONE, FATE_DROPPED, FATE_TAKEN, FATE_EITHER} clear_fate_t;

  typedef struct {
    longint first;           // clk cycle of its first byte at the pins
    longint free;            // of the last byte before it, when the serializer could take it
  } seen_return_t;

  // A group of returns that may sit in the FIFO over [from_early, to_late) and surely do over
  // [from_late, to_early).
  typedef struct {
    longint from_early;
    longint from_late;
    longint to_early;
    longint to_late;
    int     count;
  } room_span_t;

  typedef struct {
    longint at;              // end of the CONTROL write
    bit     held;            // CONTROL [2] after it
    bit     busy;            // a return was under way when it took effect
    bit     datapath;        // CONTROL [1] set with it
  } port_change_t;

  typedef struct {
    longint from;            // clk cycles of the sampling edges
    longint to;
    bit [15:0] value;
    time    at;
  } status_read_t;

  // Returns of a pixel that were never seen, because a flush took them or they were never queued.
  typedef struct {
    longint closed_at;
    longint drain_start;     // latest
    longint drain_end;       // latest
    longint flush_early;
    longint flush_late;
    int     count;
    bit     queued;          // surely queued once its drain ended
    bit     need_room;       // only if it surely had room then
  } unseen_returns_t;

  typedef struct {
    longint closed_at;
    longint drain_start;
    int     facet;
    int     number;
  } sent_pixel_t;

  // PIXEL RECORD
  class hist_pixel;
    int unsigned facet;
    int unsigned number;
    int unsigned shots = 0;
    int unsigned events = 0;
    bit          tainted = 0;             // touched by a link or datapath reset
    bit          cut = 0;                 // under way at a return port reset, which settled its count
    int unsigned counts[int];           // elevation * 512 + bin
    longint      opened_at = 0;
    longint      closed_at = 0;
    longint      drain_start = 0;       // latest start of its drain
    longint      drain_end = 0;         // latest end of its drain
    bit          buffer_free = 0;       // the other buffer was surely free when it opened
    longint      reset_at = 0;          // a reset met it closed and left its histogram whole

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
    bit [2:0]    control     = 0;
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
    int          cut_headers = 0;        // headers seen of pixels that PIXELS_OUT leaves out
    int          lost_cut = 0;           // pixels surely counted in PIXELS_LOST_RETURN
    int          cut_unsure = 0;         // cut pixels whose count is not known
    longint      events_discarded = 0;   // sent, and held by no counter
    int          last_buffer = -1;
    bit          resync = 0;             // after a reset, look for the next clean header
    bit          expect_header = 0;       // next return must be a header

    // return FIFO room
    longint       now = 0;              // clk cycle, kept by the bench
    longint       last_drain_end = 0;
    longint       older_drain_end = 0;  // of the pixel closed before the last one
    longint       resync_since = 0;
    seen_return_t return_start;
    bit           return_open = 0;      // a return's first byte is seen and its last is not
    longint       serial_free = 0;      // the serializer may take the next return from here
    seen_return_t group[$];             // returns since the last header
    longint       blocks[$];            // link and datapath resets
    longint       orphans[$];           // open pixels dropped by a reset, which the chip may still close
    int           ghost_next = 0;       // pending pixels up to here were matched by returns of no known pixel
    longint       ghost_last = 0;       // close bound of the last of them
    int           ghost_pick = -1, ghost_skip = 0;
    room_span_t   flushes[$];           // from_early and to_late of each flush
    port_change_t port_changes[$];
    room_span_t   spans[$];
    unseen_returns_t unseen[$];
    sent_pixel_t  sent[$];
    status_read_t status_reads[$];
    int           room_reads = 0, room_exact = 0, room_windows = 0, room_unknown = 0;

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
      room_flush(now, now);
      if (have_header) room_cut();
      foreach (pending[i]) room_unseen(pending[i], pending[i].closed_at, 0);
      room_score(0);
      port_changes.delete();
      orphans.delete();
      ghost_next = 0;
      return_open = 0;
      serial_free = now;
      last_drain_end = now;
      older_drain_end = now;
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
      cut_headers = 0;
      lost_cut = 0;
      cut_unsure = 0;
      events_discarded = 0;
    endfunction

    // REGISTER WRITES
    function void reset_registers();
      control      = 0;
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
        'h01: control = data[2:0];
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
        open_pixel.closed_at   = now;
        open_pixel.drain_start = (now + RETIRE_CYCLES > last_drain_end) ? now + RETIRE_CYCLES : last_drain_end;
        open_pixel.drain_end   = open_pixel.drain_start + DRAIN_CYCLES;
        older_drain_end = last_drain_end;
        last_drain_end  = open_pixel.drain_end;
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
        if (open_pixel == null) begin
          open_pixel = new(facet, number);
          open_pixel.opened_at   = now;
          open_pixel.buffer_free = older_drain_end <= now;
        end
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
        blocks.push_back(now);
        if (!resync) resync_since = now;
        // a datapath reset drops the open pixel, which a link reset leaves to the chip to close
        if (open_pixel != null && !control[1]) orphans.push_back(now);
        if (open_pixel != null) open_pixel.tainted = 1;
        foreach (pending[i]) taint(pending[i]);
        open_pixel = null;
        seen_facet = 0;
        shot       = -1;
        resync     = 1;
        last_buffer = -1;
      end
      blocked = on;
    endfunction

    function void taint(hist_pixel pixel);
      if (!pixel.tainted) pixel.reset_at = now;
      pixel.tainted = 1;
    endfunction

    // END OF A CLEAR AT THE LINK
    // Fate of a facet strobe sampled at the pins at sample_ns after a datapath reset whose releasing write had its
    // 32nd sclk edge at release_ns. A strobe between the two bounds may go either way.
    function real clear_drop_ns(real period_ns, real link_period_ns);
      return CLEAR_DROP_CYCLES * period_ns + link_period_ns - CLEAR_EARLY_NS;
    endfunction

    function real clear_take_ns(real period_ns, real link_period_ns);
      return CLEAR_TAKE_CYCLES * period_ns + link_period_ns + CLEAR_LATE_NS;
    endfunction

    function clear_fate_t clear_fate(real sample_ns, real release_ns, real period_ns, real link_period_ns);
      real since = sample_ns - release_ns;
      if (since < clear_drop_ns(period_ns, link_period_ns)) return FATE_DROPPED;
      if (since >= clear_take_ns(period_ns, link_period_ns)) return FATE_TAKEN;
      return FATE_EITHER;
    endfunction

    // RETURNS
    function void lose(hist_pixel pixel);
      if (!pixel.cut) lost_pixels++;
      room_unseen(pixel, pixel.closed_at, 0);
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
          room_group(null, cut);
          last_buffer = -1;
          return;
        end
        for (int i = 0; i < found; i++) begin
          pixel = pop_pending();
          room_unseen(pixel, pixel.closed_at, 0);
        end
        room_group(pop_pending(), cut);
        orphans.delete();
        resync      = 0;
        last_buffer = buffer_seen;
        return;
      end

      if (cut) error($sformatf("header of facet %0d pixel %0d followed by %0d column returns", facet_seen, pixel_seen, column_words.size()));
      if (found < 0) found = first;
      if (found < 0) begin
        error($sformatf("header %h (facet %0d pixel %0d shots %0d) matches no closed pixel", header_word, facet_seen, pixel_seen, shots_seen));
        room_group(null, cut);
        return;
      end
      for (int i = 0; i < found; i++) lose(pop_pending());
      pixel = pop_pending();
      room_group(pixel, cut);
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
      return_open = 0;
      serial_free = now;
      if (expect_header && word[63:62] != 2'b10)
        error($sformatf("return %h after a return port reset is not a header", word));
      expect_header = 0;
      case (word[63:62])
        2'b10: begin
          if (have_header) finish_pixel(1);
          group.push_back(return_start);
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
            room_ghost(return_start);
          end else begin
            group.push_back(return_start);
            if (word[61:57] != column_words.size())
              error($sformatf("column return %h out of order, expected elevation %0d", word, column_words.size()));
            column_words.push_back(word);
            if (column_words.size() == 32) finish_pixel(0);
          end
        end
        default: begin
          error($sformatf("return %h has a bad type", word));
          room_ghost(return_start);
        end
      endcase
    endfunction

    // Return port reset: the pixel being sent is cut and the next return is a header.
    function void return_reset();
      if (!resync) resync_since = now;
      if (have_header) count_cut();
      if (have_header) room_cut();
      have_header = 0;
      return_open = 0;
      foreach (pending[i]) taint(pending[i]);
      if (open_pixel != null) open_pixel.tainted = 1;
      resync        = 1;
      expect_header = 1;
    endfunction

    // PIXEL CUT BY A RETURN PORT RESET
    // The pixel whose header was seen stops if the reset reached the port before its last return was queued, which
    // is QUEUE_CYCLES or more after its close. It then counts in PIXELS_LOST_RETURN, unless a datapath reset came
    // with the port's, and not in PIXELS_OUT. A reset after its latest drain end finds it queued whole and counted
    // in PIXELS_OUT. Between the two, or for a header that matches no pixel waiting, the counts are not known.
    function void count_cut();
      port_change_t change;
      bit held = 0;
      int found = -1;
      for (int i = port_changes.size() - 1; i >= 0 && !held; i--) begin
        change = port_changes[i];
        held = change.held;
      end
      foreach (pending[i])
        if (!pending[i].tainted && !pending[i].cut && pending[i].facet == 32'(header_word[61:59])
            && pending[i].number == 32'(header_word[58:51]) && pending[i].shots == 32'(header_word[50:45])
            && same_columns(pending[i])) begin
          found = i;
          break;
        end
      if (!held || found < 0) begin
        cut_unsure++;
        return;
      end
      pending[found].cut = 1;
      if (change.at - 3 >= pending[found].drain_end) return;
      if (change.at + WRITE_CYCLES + 2 + (change.busy ? FINISH_CYCLES : 0) >= pending[found].closed_at + QUEUE_CYCLES) begin
        cut_unsure++;
        return;
      end
      cut_headers++;
      if (!change.datapath) begin
        lost_pixels++;
        lost_cut++;
      end
    endfunction

    // Return port reset met with ret_ready high: the return under way must have ended in full.
    function void return_reset_whole();
      if (return_open) error("return cut short by a return port reset with ret_ready high");
      return_reset();
    endfunction

    // Pixels still waiting when the chip is idle were lost after the last header.
    function int unsigned settle();
      int unsigned count;
      if (have_header) finish_pixel(1);
      count = pending.size();
      while (pending.size() > 0) lose(pop_pending());
      orphans.delete();
      room_score(0);
      return count;
    endfunction

    // RETURN FIFO ROOM
    // A STATUS read is scored once every return that it may have met has been seen or flushed. A return is
    // accepted between its pixel's close and the latest end of that pixel's drain. The serializer takes the
    // head return as soon as it has sent the last byte of the one before, whatever ret_ready shows, so with
    // ret_ready held low one return waits outside the FIFO. Reads are scored when the chip is idle, at rst_n
    // and at the end of the run.

    function hist_pixel pop_pending();
      if (ghost_next > 0) ghost_next--;
      return pending.pop_front();
    endfunction

    // A seen pixel that matched none is one of the pixels pending or dropped open by a reset, and comes after
    // those that earlier such pixels were. Its close is bounded by the earliest of those left, passing over
    // pending pixels whose whole histogram differs from what was seen.
    function longint ghost_since(bit skip);
      int k = ghost_next;
      ghost_pick = -1;
      while (k < pending.size() && (orphans.size() == 0 || pending[k].closed_at <= orphans[0])) begin
        if (!(skip && ghost_differs(pending[k]))) begin
          ghost_pick = k;
          return pending[k].closed_at;
        end
        k++;
      end
      ghost_skip = k;
      if (orphans.size() > 0) return orphans[0];
      return resync_since;
    endfunction

    function bit ghost_differs(hist_pixel pixel);
      if (pixel.tainted && (pixel.reset_at == 0 || pixel.reset_at < pixel.closed_at + RETIRE_CYCLES)) return 0;
      return pixel.facet != 32'(header_word[61:59]) || pixel.number != 32'(header_word[58:51])
             || pixel.shots != 32'(header_word[50:45]) || !same_columns(pixel);
    endfunction

    function void ghost_taken();
      if (ghost_pick >= 0) ghost_next = ghost_pick + 1;
      else begin
        ghost_next = ghost_skip;
        if (orphans.size() > 0) void'(orphans.pop_front());
      end
    endfunction

    function void room_span(longint from_early, longint from_late, longint to_early, longint to_late, int count);
      room_span_t span;
      span.from_early = from_early;
      span.from_late  = from_late;
      span.to_early   = to_early;
      span.to_late    = to_late;
      span.count      = count;
      spans.push_back(span);
    endfunction

    // One seen return, accepted in [since, accepted] and taken once both it and the serializer were ready.
    function void room_return(longint since, longint accepted, seen_return_t seen);
      longint take_early = since > seen.free - 2 ? since : seen.free - 2;
      longint take_late  = (accepted > seen.free ? accepted : seen.free) + SERIAL_CYCLES;
      if (take_late > seen.first) take_late = seen.first;
      room_span(since, accepted, take_early, take_late + 1, 1);
    endfunction

    // A return seen outside a header's group, which may belong to the last pixel that matched none.
    function void room_ghost(seen_return_t seen);
      longint since = ghost_since(0);
      if (ghost_last < since) since = ghost_last;
      room_return(since, seen.first, seen);
    endfunction

    // The returns seen since the last header, with their pixel, or none if no pixel matched.
    function void room_group(hist_pixel pixel, bit cut);
      sent_pixel_t record;
      longint since, accepted;
      if (pixel == null) since = ghost_since(1);
      else since = pixel.closed_at;
      foreach (group[i]) begin
        accepted = group[i].first;
        if (pixel != null && undisturbed(pixel) && pixel.drain_end < accepted) accepted = pixel.drain_end;
        room_return(since, accepted, group[i]);
      end
      if (pixel != null) begin
        record.closed_at   = pixel.closed_at;
        record.drain_start = pixel.drain_start;
        record.facet       = pixel.facet;
        record.number      = pixel.number;
        sent.push_back(record);
      end
      if (cut && group.size() < PIXEL_RETURNS) room_unseen(pixel, since, group.size());
      if (pixel == null && group.size() > 0) begin
        ghost_last = since;
        ghost_taken();
      end
      group.delete();
    endfunction

    // A flush cut the pixel being received. Its pixel stays pending and is counted whole when it is taken as
    // never seen, so each return seen is taken off from the time it may have left.
    function void room_cut();
      longint take_early;
      longint since = ghost_since(1);
      if (flushes.size() > 0) foreach (group[i]) begin
        take_early = since > group[i].free - 2 ? since : group[i].free - 2;
        room_span(flushes[$].to_late, take_early, flushes[$].from_early, flushes[$].from_early, -1);
      end
      room_group(null, 0);
    endfunction

    // No link or datapath reset met the pixel from its start to the end of its drain.
    function bit undisturbed(hist_pixel pixel);
      if (pixel.tainted && pixel.reset_at <= pixel.drain_end) return 0;
      foreach (blocks[i]) if (blocks[i] >= pixel.opened_at && blocks[i] <= pixel.drain_end) return 0;
      return 1;
    endfunction

    // Returns of a pixel never seen: a flush after its close took them, or they were never queued.
    function void room_unseen(hist_pixel pixel, longint since, int seen);
      unseen_returns_t returns;
      foreach (flushes[i])
        if (flushes[i].to_late >= since) begin
          returns.closed_at   = since;
          returns.flush_early = flushes[i].from_early;
          returns.flush_late  = flushes[i].to_late;
          returns.count       = PIXEL_RETURNS - seen;
          returns.queued      = 0;
          returns.need_room   = 0;
          if (pixel != null) begin
            returns.drain_start = pixel.drain_start;
            returns.drain_end   = pixel.drain_end;
            // a pixel whose header was seen was queued, any other only if it surely found a buffer and room
            returns.queued      = undisturbed(pixel) && (seen > 0 || pixel.buffer_free);
            returns.need_room   = seen == 0;
          end
          unseen.push_back(returns);
          return;
        end
    endfunction

    function void room_flush(longint early, longint late);
      room_span_t flush;
      flush.from_early = early;
      flush.to_late    = late;
      flushes.push_back(flush);
    endfunction

    // CONTROL [2] written. The port enters reset once the return under way has ended, for up to 32 cycles.
    function void control_written(bit held, longint at);
      port_change_t change;
      bit was_held = port_changes.size() > 0 && port_changes[$].held;
      if (held == was_held) return;
      change.at   = at;
      change.held = held;
      change.busy = return_open;
      change.datapath = control[1];
      port_changes.push_back(change);
      if (held) room_flush(at - 3, at + WRITE_CYCLES + FINISH_CYCLES + 2);
      else serial_free = at - 3;
    endfunction

    function void return_started(longint at);
      return_start.first = at;
      return_start.free  = serial_free;
      return_open        = 1;
      if (port_changes.size() > 0 && port_changes[$].held && at <= port_changes[$].at + WRITE_CYCLES + 2)
        port_changes[$].busy = 1;
    endfunction

    function port_state_t port_state(longint from, longint to);
      longint late;
      bit held = 0;
      foreach (port_changes[i]) begin
        late = port_changes[i].at + WRITE_CYCLES + 2;
        if (port_changes[i].held && port_changes[i].busy) late += FINISH_CYCLES;
        if (!port_changes[i].held) late += RELOAD_CYCLES;
        if (port_changes[i].at - 3 <= to && late >= from) return PORT_MOVING;
        if (late < from) held = port_changes[i].held;
      end
      return held ? PORT_HELD : PORT_FREE;
    endfunction

    // Returns that may be in the FIFO at some time in [from, to], and those surely there all along.
    function int room_most(longint from, longint to);
      room_most = 0;
      foreach (spans[i]) if (spans[i].from_early <= to && spans[i].to_late > from) room_most += spans[i].count;
    endfunction

    function int room_least(longint from, longint to);
      room_least = 0;
      foreach (spans[i]) if (spans[i].from_late <= from && spans[i].to_early > to) room_least += spans[i].count;
    endfunction

    function bit room_open(longint at);
      return room_most(at, at) >= ROOM_FILL && room_least(at, at) < ROOM_FILL;
    endfunction

    // A STATUS read, sampled at a clk cycle in [from, to]. Bit 2 and a held port are scored at once.
    function void status_read(longint from, longint to, bit [15:0] value);
      status_read_t read;
      port_state_t port = port_state(from, to);
      room_reads++;
      if (value[2] && !value[7]) error($sformatf("STATUS %04h: return port in reset and bit 7 clear", value));
      if (port == PORT_HELD && !value[2]) error($sformatf("STATUS %04h with the return port held", value));
      if (port == PORT_FREE && value[2]) error($sformatf("STATUS %04h with the return port out of reset", value));
      if (port == PORT_HELD) begin
        room_exact++;
        return;
      end
      read.from  = from;
      read.to    = to;
      read.value = value;
      read.at    = $time;
      status_reads.push_back(read);
    endfunction

    // Score the reads held back. With open_end, pixels still pending may yet be queued.
    function void room_score(bit open_end);
      int most, least, index;
      bit expected;
      bit serial_counted[longint];
      port_state_t port;
      if (open_end) begin
        if (have_header) room_group(null, 0);
        foreach (pending[i]) room_span(pending[i].closed_at, 64'h7FFF_FFFF_FFFF_FFFF, 0, 64'h7FFF_FFFF_FFFF_FFFF, PIXEL_RETURNS);
      end

      // Unseen returns count while they may stay, and surely stay once queued. A pixel not known to be sent
      // was queued only if it surely had room, and one return may wait in the serializer.
      foreach (unseen[i]) begin
        index = spans.size();
        room_span(unseen[i].closed_at, unseen[i].flush_late, unseen[i].closed_at, unseen[i].flush_late, unseen[i].count);
        if (unseen[i].need_room && (port_state(unseen[i].closed_at, unseen[i].drain_start) != PORT_FREE
                        || room_most(unseen[i].closed_at, unseen[i].drain_start) - unseen[i].count >= ROOM_FILL))
          unseen[i].queued = 0;
        if (unseen[i].queued) begin
          spans[index].from_late = unseen[i].drain_end;
          spans[index].to_early  = unseen[i].flush_early;
          if (!serial_counted.exists(unseen[i].flush_late)) begin
            serial_counted[unseen[i].flush_late] = 1;
            room_span(unseen[i].flush_late, unseen[i].drain_end, unseen[i].flush_early, unseen[i].flush_early, -1);
          end
        end
      end
      unseen.delete();

      // a pixel sent while the FIFO surely lacked room
      foreach (sent[i]) begin
        port = port_state(sent[i].closed_at, sent[i].drain_start);
        least = room_least(sent[i].closed_at, sent[i].drain_start);
        if (port == PORT_HELD || least >= ROOM_FILL)
          error($sformatf("facet %0d pixel %0d sent with %0s", sent[i].facet, sent[i].number,
                          port == PORT_HELD ? "the return port held" : $sformatf("%0d returns queued", least)));
      end
      sent.delete();

      foreach (status_reads[i]) begin
        most  = room_most(status_reads[i].from, status_reads[i].to);
        least = room_least(status_reads[i].from, status_reads[i].to);
        port  = port_state(status_reads[i].from, status_reads[i].to);
        if (least >= ROOM_FILL) expected = 1;
        else if (port == PORT_FREE && most < ROOM_FILL) expected = 0;
        else if (port == PORT_FREE && (room_open(status_reads[i].from) || room_open(status_reads[i].to))) begin
          room_unknown++;
          $display("%0d ns STATUS %04h read at %0d ns: bit 7 not predicted, %0d to %0d returns queued",
                   $time, status_reads[i].value, status_reads[i].at, least, most);
          continue;
        end else begin
          // either value: the port's reset or the returns queued change inside the sampling window
          room_windows++;
          continue;
        end
        room_exact++;
        if (status_reads[i].value[7] !== expected)
          error($sformatf("STATUS %04h read at %0d ns: bit 7 %b, expected %b with %0d to %0d returns queued%0s",
                          status_reads[i].value, status_reads[i].at, status_reads[i].value[7], expected, least, most,
                          port == PORT_FREE ? "" : " and the return port leaving reset"));
      end
      status_reads.delete();

      // only spans that later reads can meet
      for (int i = spans.size() - 1; i >= 0; i--) if (spans[i].to_late <= now) spans.delete(i);
    endfunction

    function void room_finish();
      room_score(1);
      $display("STATUS reads: %0d, bit 7 exact in %0d, two values in a change window in %0d, not predicted in %0d",
               room_reads, room_exact, room_windows, room_unknown);
    endfunction

  endclass

endpackage
