--- a/tb/hist_model.sv
+++ b/tb/hist_model.sv
@@ -2,6 +2,67 @@
 `timescale 1ns/1ps
 package hist_model_pkg;
 
+  // RETURN FIFO ROOM
+  // Times in clk cycles, from the interface and with a few cycles of slack where it gives none.
+  localparam int FIFO_RETURNS  = 128;
+  localparam int PIXEL_RETURNS = 33;
+  localparam int ROOM_FILL     = FIFO_RETURNS - PIXEL_RETURNS + 1;  // returns queued that leave too little room
+  localparam int WRITE_CYCLES  = 12;     // a register write takes effect
+  localparam int FINISH_CYCLES = 32;     // a port reset waits for the return being sent
+  localparam int RELOAD_CYCLES = 2;      // bit 7 stays set after the port leaves reset
+  localparam int RETIRE_CYCLES = 300;    // a shot strobe at the pins to its last increment
+  localparam int DRAIN_CYCLES  = 2450;   // a drain's 2,400 cycles and the peak pipeline behind it
+  localparam int SERIAL_CYCLES = 16;     // a return readable at the head, or the serializer free, to its take
+
+  typedef enum bit [1:0] {PORT_FREE, PORT_HELD, PORT_MOVING} port_state_t;
+
+  typedef struct {
+    longint first;           // clk cycle of its first byte at the pins
+    longint free;            // of the last byte before it, when the serializer could take it
+  } seen_return_t;
+
+  // A group of returns that may sit in the FIFO over [from_early, to_late) and surely do over
+  // [from_late, to_early).
+  typedef struct {
+    longint from_early;
+    longint from_late;
+    longint to_early;
+    longint to_late;
+    int     count;
+  } room_span_t;
+
+  typedef struct {
+    longint at;              // end of the CONTROL write
+    bit     held;            // CONTROL [2] after it
+    bit     busy;            // a return was under way when it took effect
+  } port_change_t;
+
+  typedef struct {
+    longint from;            // clk cycles of the sampling edges
+    longint to;
+    bit [15:0] value;
+    time    at;
+  } status_read_t;
+
+  // Returns of a pixel that were never seen, because a flush took them or they were never queued.
+  typedef struct {
+    longint closed_at;
+    longint drain_start;     // latest
+    longint drain_end;       // latest
+    longint flush_early;
+    longint flush_late;
+    int     count;
+    bit     queued;          // surely queued once its drain ended
+    bit     need_room;       // only if it surely had room then
+  } unseen_returns_t;
+
+  typedef struct {
+    longint closed_at;
+    longint drain_start;
+    int     facet;
+    int     number;
+  } sent_pixel_t;
+
   // PIXEL RECORD
   class hist_pixel;
     int unsigned facet;
@@ -10,6 +71,12 @@
     int unsigned events = 0;
     bit          tainted = 0;             // touched by a link or datapath reset
     int unsigned counts[int];           // elevation * 512 + bin
+    longint      opened_at = 0;
+    longint      closed_at = 0;
+    longint      drain_start = 0;       // latest start of its drain
+    longint      drain_end = 0;         // latest end of its drain
+    bit          buffer_free = 0;       // the other buffer was surely free when it opened
+    longint      reset_at = 0;          // a reset met it closed and left its histogram whole
 
     function new(int unsigned facet, int unsigned number);
       this.facet  = facet;
@@ -71,6 +138,7 @@
   class hist_model;
 
     // register mirror
+    bit [2:0]    control     = 0;
     int unsigned facets      = 8;
     int unsigned table_addr  = 0;
     bit [15:0]   table_entry[256];
@@ -103,6 +171,28 @@
     bit          resync = 0;             // after a reset, look for the next clean header
     bit          expect_header = 0;       // next return must be a header
 
+    // return FIFO room
+    longint       now = 0;              // clk cycle, kept by the bench
+    longint       last_drain_end = 0;
+    longint       older_drain_end = 0;  // of the pixel closed before the last one
+    longint       resync_since = 0;
+    seen_return_t return_start;
+    bit           return_open = 0;      // a return's first byte is seen and its last is not
+    longint       serial_free = 0;      // the serializer may take the next return from here
+    seen_return_t group[$];             // returns since the last header
+    longint       blocks[$];            // link and datapath resets
+    longint       orphans[$];           // open pixels dropped by a reset, which the chip may still close
+    int           ghost_next = 0;       // pending pixels up to here were matched by returns of no known pixel
+    longint       ghost_last = 0;       // close bound of the last of them
+    int           ghost_pick = -1, ghost_skip = 0;
+    room_span_t   flushes[$];           // from_early and to_late of each flush
+    port_change_t port_changes[$];
+    room_span_t   spans[$];
+    unseen_returns_t unseen[$];
+    sent_pixel_t  sent[$];
+    status_read_t status_reads[$];
+    int           room_reads = 0, room_exact = 0, room_windows = 0, room_unknown = 0;
+
     // scoring
     int          errors = 0;
     int          error_prints = 0;
@@ -131,6 +221,17 @@
     // RESET
     // rst_n clears every register and counter, the table SRAM keeps an unknown content.
     function void hard_reset();
+      room_flush(now, now);
+      if (have_header) room_cut();
+      foreach (pending[i]) room_unseen(pending[i], pending[i].closed_at, 0);
+      room_score(0);
+      port_changes.delete();
+      orphans.delete();
+      ghost_next = 0;
+      return_open = 0;
+      serial_free = now;
+      last_drain_end = now;
+      older_drain_end = now;
       reset_registers();
       foreach (table_known[i]) table_known[i] = 0;
       open_pixel = null;
@@ -156,6 +257,7 @@
 
     // REGISTER WRITES
     function void reset_registers();
+      control      = 0;
       facets       = 8;
       table_addr   = 0;
       table_loaded = 0;
@@ -168,6 +270,7 @@
 
     function void write_register(int unsigned address, bit [15:0] data);
       case (address) inside
+        'h01: control = data[2:0];
         'h03: facets = (data[3:0] == 0) ? 1 : (data[3:0] > 8) ? 8 : data[3:0];
         'h04: table_addr = data[7:0];
         'h05: begin
@@ -202,6 +305,11 @@
     // LINK
     function void close_open();
       if (open_pixel != null) begin
+        open_pixel.closed_at   = now;
+        open_pixel.drain_start = (now + RETIRE_CYCLES > last_drain_end) ? now + RETIRE_CYCLES : last_drain_end;
+        open_pixel.drain_end   = open_pixel.drain_start + DRAIN_CYCLES;
+        older_drain_end = last_drain_end;
+        last_drain_end  = open_pixel.drain_end;
         pending.push_back(open_pixel);
         open_pixel = null;
       end
@@ -216,7 +324,11 @@
         close_open();
       if (shot >= first && shot < last) begin
         number = (shot - first) / shots[facet];
-        if (open_pixel == null) open_pixel = new(facet, number);
+        if (open_pixel == null) begin
+          open_pixel = new(facet, number);
+          open_pixel.opened_at   = now;
+          open_pixel.buffer_free = older_drain_end <= now;
+        end
         open_pixel.shots++;
       end
     endfunction
@@ -278,8 +390,12 @@
     // Link or datapath reset: state is lost and pixels in flight cannot be scored.
     function void block(bit on);
       if (on) begin
+        blocks.push_back(now);
+        if (!resync) resync_since = now;
+        // a datapath reset drops the open pixel, which a link reset leaves to the chip to close
+        if (open_pixel != null && !control[1]) orphans.push_back(now);
         if (open_pixel != null) open_pixel.tainted = 1;
-        foreach (pending[i]) pending[i].tainted = 1;
+        foreach (pending[i]) taint(pending[i]);
         open_pixel = null;
         seen_facet = 0;
         shot       = -1;
@@ -289,9 +405,15 @@
       blocked = on;
     endfunction
 
+    function void taint(hist_pixel pixel);
+      if (!pixel.tainted) pixel.reset_at = now;
+      pixel.tainted = 1;
+    endfunction
+
     // RETURNS
     function void lose(hist_pixel pixel);
       lost_pixels++;
+      room_unseen(pixel, pixel.closed_at, 0);
     endfunction
 
     function bit same_columns(hist_pixel pixel);
@@ -328,11 +450,16 @@
       if (resync) begin
         // a pixel of the reset period is taken as the chip returned it
         if (found < 0) begin
+          room_group(null, cut);
           last_buffer = -1;
           return;
         end
-        for (int i = 0; i < found; i++) void'(pending.pop_front());
-        void'(pending.pop_front());
+        for (int i = 0; i < found; i++) begin
+          pixel = pop_pending();
+          room_unseen(pixel, pixel.closed_at, 0);
+        end
+        room_group(pop_pending(), cut);
+        orphans.delete();
         resync      = 0;
         last_buffer = buffer_seen;
         return;
@@ -342,10 +469,12 @@
       if (found < 0) found = first;
       if (found < 0) begin
         error($sformatf("header %h (facet %0d pixel %0d shots %0d) matches no closed pixel", header_word, facet_seen, pixel_seen, shots_seen));
+        room_group(null, cut);
         return;
       end
-      for (int i = 0; i < found; i++) lose(pending.pop_front());
-      pixel = pending.pop_front();
+      for (int i = 0; i < found; i++) lose(pop_pending());
+      pixel = pop_pending();
+      room_group(pixel, cut);
       if (!pixel.tainted)
         foreach (column_words[e]) begin
           expected = pixel.column(e);
@@ -361,12 +490,15 @@
     endfunction
 
     function void return_word(bit [63:0] word);
+      return_open = 0;
+      serial_free = now;
       if (expect_header && word[63:62] != 2'b10)
         error($sformatf("return %h after a return port reset is not a header", word));
       expect_header = 0;
       case (word[63:62])
         2'b10: begin
           if (have_header) finish_pixel(1);
+          group.push_back(return_start);
           if (word[35:0] != 0) error($sformatf("header %h has nonzero low bits", word));
           headers++;
           lost_in_headers += word[44:37];
@@ -379,21 +511,29 @@
           if (word[2:0] != 0) error($sformatf("column return %h has nonzero low bits", word));
           if (!have_header) begin
             if (!resync) error($sformatf("column return %h with no header", word));
+            room_ghost(return_start);
           end else begin
+            group.push_back(return_start);
             if (word[61:57] != column_words.size())
               error($sformatf("column return %h out of order, expected elevation %0d", word, column_words.size()));
             column_words.push_back(word);
             if (column_words.size() == 32) finish_pixel(0);
           end
         end
-        default: error($sformatf("return %h has a bad type", word));
+        default: begin
+          error($sformatf("return %h has a bad type", word));
+          room_ghost(return_start);
+        end
       endcase
     endfunction
 
     // Return port reset: the pixel being sent is cut and the next return is a header.
     function void return_reset();
+      if (!resync) resync_since = now;
+      if (have_header) room_cut();
       have_header = 0;
-      foreach (pending[i]) pending[i].tainted = 1;
+      return_open = 0;
+      foreach (pending[i]) taint(pending[i]);
       if (open_pixel != null) open_pixel.tainted = 1;
       resync        = 1;
       expect_header = 1;
@@ -404,10 +544,298 @@
       int unsigned count;
       if (have_header) finish_pixel(1);
       count = pending.size();
-      while (pending.size() > 0) lose(pending.pop_front());
+      while (pending.size() > 0) lose(pop_pending());
+      orphans.delete();
+      room_score(0);
       return count;
     endfunction
 
+    // RETURN FIFO ROOM
+    // A STATUS read is scored once every return that it may have met has been seen or flushed. A return is
+    // accepted between its pixel's close and the latest end of that pixel's drain. The serializer takes the
+    // head return as soon as it has sent the last byte of the one before, whatever ret_ready shows, so with
+    // ret_ready held low one return waits outside the FIFO. Reads are scored when the chip is idle, at rst_n
+    // and at the end of the run.
+
+    function hist_pixel pop_pending();
+      if (ghost_next > 0) ghost_next--;
+      return pending.pop_front();
+    endfunction
+
+    // A seen pixel that matched none is one of the pixels pending or dropped open by a reset, and comes after
+    // those that earlier such pixels were. Its close is bounded by the earliest of those left, passing over
+    // pending pixels whose whole histogram differs from what was seen.
+    function longint ghost_since(bit skip);
+      int k = ghost_next;
+      ghost_pick = -1;
+      while (k < pending.size() && (orphans.size() == 0 || pending[k].closed_at <= orphans[0])) begin
+        if (!(skip && ghost_differs(pending[k]))) begin
+          ghost_pick = k;
+          return pending[k].closed_at;
+        end
+        k++;
+      end
+      ghost_skip = k;
+      if (orphans.size() > 0) return orphans[0];
+      return resync_since;
+    endfunction
+
+    function bit ghost_differs(hist_pixel pixel);
+      if (pixel.tainted && (pixel.reset_at == 0 || pixel.reset_at < pixel.closed_at + RETIRE_CYCLES)) return 0;
+      return pixel.facet != 32'(header_word[61:59]) || pixel.number != 32'(header_word[58:51])
+             || pixel.shots != 32'(header_word[50:45]) || !same_columns(pixel);
+    endfunction
+
+    function void ghost_taken();
+      if (ghost_pick >= 0) ghost_next = ghost_pick + 1;
+      else begin
+        ghost_next = ghost_skip;
+        if (orphans.size() > 0) void'(orphans.pop_front());
+      end
+    endfunction
+
+    function void room_span(longint from_early, longint from_late, longint to_early, longint to_late, int count);
+      room_span_t span;
+      span.from_early = from_early;
+      span.from_late  = from_late;
+      span.to_early   = to_early;
+      span.to_late    = to_late;
+      span.count      = count;
+      spans.push_back(span);
+    endfunction
+
+    // One seen return, accepted in [since, accepted] and taken once both it and the serializer were ready.
+    function void room_return(longint since, longint accepted, seen_return_t seen);
+      longint take_early = since > seen.free - 2 ? since : seen.free - 2;
+      longint take_late  = (accepted > seen.free ? accepted : seen.free) + SERIAL_CYCLES;
+      if (take_late > seen.first) take_late = seen.first;
+      room_span(since, accepted, take_early, take_late + 1, 1);
+    endfunction
+
+    // A return seen outside a header's group, which may belong to the last pixel that matched none.
+    function void room_ghost(seen_return_t seen);
+      longint since = ghost_since(0);
+      if (ghost_last < since) since = ghost_last;
+      room_return(since, seen.first, seen);
+    endfunction
+
+    // The returns seen since the last header, with their pixel, or none if no pixel matched.
+    function void room_group(hist_pixel pixel, bit cut);
+      sent_pixel_t record;
+      longint since, accepted;
+      if (pixel == null) since = ghost_since(1);
+      else since = pixel.closed_at;
+      foreach (group[i]) begin
+        accepted = group[i].first;
+        if (pixel != null && undisturbed(pixel) && pixel.drain_end < accepted) accepted = pixel.drain_end;
+        room_return(since, accepted, group[i]);
+      end
+      if (pixel != null) begin
+        record.closed_at   = pixel.closed_at;
+        record.drain_start = pixel.drain_start;
+        record.facet       = pixel.facet;
+        record.number      = pixel.number;
+        sent.push_back(record);
+      end
+      if (cut && group.size() < PIXEL_RETURNS) room_unseen(pixel, since, group.size());
+      if (pixel == null && group.size() > 0) begin
+        ghost_last = since;
+        ghost_taken();
+      end
+      group.delete();
+    endfunction
+
+    // A flush cut the pixel being received. Its pixel stays pending and is counted whole when it is taken as
+    // never seen, so each return seen is taken off from the time it may have left.
+    function void room_cut();
+      longint take_early;
+      longint since = ghost_since(1);
+      if (flushes.size() > 0) foreach (group[i]) begin
+        take_early = since > group[i].free - 2 ? since : group[i].free - 2;
+        room_span(flushes[$].to_late, take_early, flushes[$].from_early, flushes[$].from_early, -1);
+      end
+      room_group(null, 0);
+    endfunction
+
+    // No link or datapath reset met the pixel from its start to the end of its drain.
+    function bit undisturbed(hist_pixel pixel);
+      if (pixel.tainted && pixel.reset_at <= pixel.drain_end) return 0;
+      foreach (blocks[i]) if (blocks[i] >= pixel.opened_at && blocks[i] <= pixel.drain_end) return 0;
+      return 1;
+    endfunction
+
+    // Returns of a pixel never seen: a flush after its close took them, or they were never queued.
+    function void room_unseen(hist_pixel pixel, longint since, int seen);
+      unseen_returns_t returns;
+      foreach (flushes[i])
+        if (flushes[i].to_late >= since) begin
+          returns.closed_at   = since;
+          returns.flush_early = flushes[i].from_early;
+          returns.flush_late  = flushes[i].to_late;
+          returns.count       = PIXEL_RETURNS - seen;
+          returns.queued      = 0;
+          returns.need_room   = 0;
+          if (pixel != null) begin
+            returns.drain_start = pixel.drain_start;
+            returns.drain_end   = pixel.drain_end;
+            // a pixel whose header was seen was queued, any other only if it surely found a buffer and room
+            returns.queued      = undisturbed(pixel) && (seen > 0 || pixel.buffer_free);
+            returns.need_room   = seen == 0;
+          end
+          unseen.push_back(returns);
+          return;
+        end
+    endfunction
+
+    function void room_flush(longint early, longint late);
+      room_span_t flush;
+      flush.from_early = early;
+      flush.to_late    = late;
+      flushes.push_back(flush);
+    endfunction
+
+    // CONTROL [2] written. The port enters reset once the return under way has ended, for up to 32 cycles.
+    function void control_written(bit held, longint at);
+      port_change_t change;
+      bit was_held = port_changes.size() > 0 && port_changes[$].held;
+      if (held == was_held) return;
+      change.at   = at;
+      change.held = held;
+      change.busy = return_open;
+      port_changes.push_back(change);
+      if (held) room_flush(at - 3, at + WRITE_CYCLES + FINISH_CYCLES + 2);
+      else serial_free = at - 3;
+    endfunction
+
+    function void return_started(longint at);
+      return_start.first = at;
+      return_start.free  = serial_free;
+      return_open        = 1;
+      if (port_changes.size() > 0 && port_changes[$].held && at <= port_changes[$].at + WRITE_CYCLES + 2)
+        port_changes[$].busy = 1;
+    endfunction
+
+    function port_state_t port_state(longint from, longint to);
+      longint late;
+      bit held = 0;
+      foreach (port_changes[i]) begin
+        late = port_changes[i].at + WRITE_CYCLES + 2;
+        if (port_changes[i].held && port_changes[i].busy) late += FINISH_CYCLES;
+        if (!port_changes[i].held) late += RELOAD_CYCLES;
+        if (port_changes[i].at - 3 <= to && late >= from) return PORT_MOVING;
+        if (late < from) held = port_changes[i].held;
+      end
+      return held ? PORT_HELD : PORT_FREE;
+    endfunction
+
+    // Returns that may be in the FIFO at some time in [from, to], and those surely there all along.
+    function int room_most(longint from, longint to);
+      room_most = 0;
+      foreach (spans[i]) if (spans[i].from_early <= to && spans[i].to_late > from) room_most += spans[i].count;
+    endfunction
+
+    function int room_least(longint from, longint to);
+      room_least = 0;
+      foreach (spans[i]) if (spans[i].from_late <= from && spans[i].to_early > to) room_least += spans[i].count;
+    endfunction
+
+    function bit room_open(longint at);
+      return room_most(at, at) >= ROOM_FILL && room_least(at, at) < ROOM_FILL;
+    endfunction
+
+    // A STATUS read, sampled at a clk cycle in [from, to]. Bit 2 and a held port are scored at once.
+    function void status_read(longint from, longint to, bit [15:0] value);
+      status_read_t read;
+      port_state_t port = port_state(from, to);
+      room_reads++;
+      if (value[2] && !value[7]) error($sformatf("STATUS %04h: return port in reset and bit 7 clear", value));
+      if (port == PORT_HELD && !value[2]) error($sformatf("STATUS %04h with the return port held", value));
+      if (port == PORT_FREE && value[2]) error($sformatf("STATUS %04h with the return port out of reset", value));
+      if (port == PORT_HELD) begin
+        room_exact++;
+        return;
+      end
+      read.from  = from;
+      read.to    = to;
+      read.value = value;
+      read.at    = $time;
+      status_reads.push_back(read);
+    endfunction
+
+    // Score the reads held back. With open_end, pixels still pending may yet be queued.
+    function void room_score(bit open_end);
+      int most, least, index;
+      bit expected;
+      bit serial_counted[longint];
+      port_state_t port;
+      if (open_end) begin
+        if (have_header) room_group(null, 0);
+        foreach (pending[i]) room_span(pending[i].closed_at, 64'h7FFF_FFFF_FFFF_FFFF, 0, 64'h7FFF_FFFF_FFFF_FFFF, PIXEL_RETURNS);
+      end
+
+      // Unseen returns count while they may stay, and surely stay once queued. A pixel not known to be sent
+      // was queued only if it surely had room, and one return may wait in the serializer.
+      foreach (unseen[i]) begin
+        index = spans.size();
+        room_span(unseen[i].closed_at, unseen[i].flush_late, unseen[i].closed_at, unseen[i].flush_late, unseen[i].count);
+        if (unseen[i].need_room && (port_state(unseen[i].closed_at, unseen[i].drain_start) != PORT_FREE
+                        || room_most(unseen[i].closed_at, unseen[i].drain_start) - unseen[i].count >= ROOM_FILL))
+          unseen[i].queued = 0;
+        if (unseen[i].queued) begin
+          spans[index].from_late = unseen[i].drain_end;
+          spans[index].to_early  = unseen[i].flush_early;
+          if (!serial_counted.exists(unseen[i].flush_late)) begin
+            serial_counted[unseen[i].flush_late] = 1;
+            room_span(unseen[i].flush_late, unseen[i].drain_end, unseen[i].flush_early, unseen[i].flush_early, -1);
+          end
+        end
+      end
+      unseen.delete();
+
+      // a pixel sent while the FIFO surely lacked room
+      foreach (sent[i]) begin
+        port = port_state(sent[i].closed_at, sent[i].drain_start);
+        least = room_least(sent[i].closed_at, sent[i].drain_start);
+        if (port == PORT_HELD || least >= ROOM_FILL)
+          error($sformatf("facet %0d pixel %0d sent with %0s", sent[i].facet, sent[i].number,
+                          port == PORT_HELD ? "the return port held" : $sformatf("%0d returns queued", least)));
+      end
+      sent.delete();
+
+      foreach (status_reads[i]) begin
+        most  = room_most(status_reads[i].from, status_reads[i].to);
+        least = room_least(status_reads[i].from, status_reads[i].to);
+        port  = port_state(status_reads[i].from, status_reads[i].to);
+        if (least >= ROOM_FILL) expected = 1;
+        else if (port == PORT_FREE && most < ROOM_FILL) expected = 0;
+        else if (port == PORT_FREE && (room_open(status_reads[i].from) || room_open(status_reads[i].to))) begin
+          room_unknown++;
+          $display("%0d ns STATUS %04h read at %0d ns: bit 7 not predicted, %0d to %0d returns queued",
+                   $time, status_reads[i].value, status_reads[i].at, least, most);
+          continue;
+        end else begin
+          // either value: the port's reset or the returns queued change inside the sampling window
+          room_windows++;
+          continue;
+        end
+        room_exact++;
+        if (status_reads[i].value[7] !== expected)
+          error($sformatf("STATUS %04h read at %0d ns: bit 7 %b, expected %b with %0d to %0d returns queued%0s",
+                          status_reads[i].value, status_reads[i].at, status_reads[i].value[7], expected, least, most,
+                          port == PORT_FREE ? "" : " and the return port leaving reset"));
+      end
+      status_reads.delete();
+
+      // only spans that later reads can meet
+      for (int i = spans.size() - 1; i >= 0; i--) if (spans[i].to_late <= now) spans.delete(i);
+    endfunction
+
+    function void room_finish();
+      room_score(1);
+      $display("STATUS reads: %0d, bit 7 exact in %0d, two values in a change window in %0d, not predicted in %0d",
+               room_reads, room_exact, room_windows, room_unknown);
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/hummock_tb.sv
+++ b/tb/hummock_tb.sv
@@ -209,6 +209,7 @@
   task automatic spi_frame(bit read, int address, bit [15:0] data, int edges = 32);
     bit [31:0] frame = {read, 7'(address), 8'($urandom), read ? 16'($urandom) : data};
     bit [31:0] seen = 0;
+    longint sample_from = 0, sample_to = 0;
     spi_mosi = frame[31];
     spi_cs_n = 0;
     #(SCLK_NS / 2);
@@ -216,6 +217,8 @@
       if (edges == 32 && $isunknown(spi_miso)) fail($sformatf("spi_miso unknown at edge %0d of a frame", i + 1));
       seen = {seen[30:0], spi_miso};
       spi_sclk = 1;
+      if (i == 7) sample_from = cycle;
+      if (i == 15) sample_to = cycle;
       #(SCLK_NS / 2);
       spi_sclk = 0;
       if (i < 31) spi_mosi = frame[30-i];
@@ -232,6 +235,7 @@
         fail($sformatf("SPI status byte %02h of address %02h", spi_status, address));
       if (!read && seen[15:0] !== 16'h0000) fail($sformatf("SPI write to %02h returned data %04h", address, seen[15:0]));
       if (spi_status[5] && seen[15:0] !== 16'h0000) fail($sformatf("SPI access in core reset returned %04h", seen[15:0]));
+      if (read && address == STATUS && !spi_status[5]) model.status_read(sample_from - 2, sample_to + 2, spi_value);
     end
     #(SCLK_NS);
   endtask
@@ -239,6 +243,7 @@
   task automatic reg_write(int address, bit [15:0] data);
     spi_frame(0, address, data);
     if (!spi_status[5]) model.write_register(address, data);
+    if (!spi_status[5] && address == CONTROL) model.control_written(data[2], spi_done_cycle);
   endtask
 
   task automatic reg_read(int address, output bit [15:0] value);
@@ -259,7 +264,7 @@
   endtask
 
   // RETURN PORT RECEIVER
-  int        ready_mode = 0;          // 0 high, 1 random, 2 low
+  int        ready_mode = 0;          // 0 high, 1 random, 2 low, 3 up to ready_bytes
   int        ready_low_percent = 30;
   bit        monitor_on = 0;
   bit        ready_q1 = 1, ready_q2 = 1;
@@ -268,12 +273,16 @@
   longint    last_byte_cycle = 0;
   longint    ret_valid_forbidden_from = -1;  // ret_valid must stay low from this cycle
   longint    ret_valid_forbidden_to = 0;     // to this one, while the port is held
+  longint    ret_bytes = 0;                  // bytes received
+  longint    ready_bytes = 0;
 
   always @(posedge ret_clk) begin
     #1;
     case (ready_mode)
       0: ret_ready = 1;
       1: ret_ready = ($urandom % 100) >= ready_low_percent;
+      // Each of the last two edges' permissions may still bring a byte.
+      3: ret_ready = ret_bytes + ready_q1 + ready_q2 < ready_bytes;
       default: ret_ready = 0;
     endcase
   end
@@ -291,6 +300,8 @@
         last_byte_cycle = cycle;
         assembly = {assembly[55:0], ret_data};
         assembly_count++;
+        ret_bytes++;
+        if (assembly_count == 1) model.return_started(cycle);
         if (ret_last) begin
           if (assembly_count != 8) begin
             fail($sformatf("ret_last with byte %0d of a return", assembly_count));
@@ -314,6 +325,7 @@
   int peak_lost_events = -1;
 
   task automatic finish_run();
+    model.room_finish();
     if (shot_cycles >= 0) $display("FIGURE shot_cycles %0d", shot_cycles);
     if (drain_cycles >= 0) $display("FIGURE drain_cycles %0d", drain_cycles);
     if (peak_lost_events >= 0 && in_spec) $display("FIGURE peak_lost_events %0d", peak_lost_events);
@@ -2020,6 +2032,161 @@
     check_counters();
   endtask
 
+  // RETURN FIFO ROOM (after the single writes into full caches, and after the BIST start flag)
+  // Pixels of one shot on facet 0, each closed by facet 1, which skips every shot, are drained with ret_ready
+  // held low. The serializer takes the first return at once and holds it, so the first pixel leaves 32 returns
+  // in the FIFO and each later one 33. A metered ret_ready then lets whole returns through, one at a time.
+  int room_queued = 0;                // returns in the FIFO
+
+  task automatic room_setup();
+    ready_mode = 2;
+    reg_write(FACETS, 2);
+    set_facet(0, 0, 1, 8);
+    reg_write(FACET_SHAPE + 1, {8'd1, 8'd255});
+    settle_write();
+  endtask
+
+  // One pixel, then a wait until its drain has surely ended.
+  task automatic room_pixel();
+    bit [15:0] events[$];
+    target_events(events, 24, 8, 4);
+    link_shot_events(1, 0, events, 300);
+    link_strobe(1, 1, 10);
+    while (cycle < model.last_drain_end + 40) @(posedge clk);
+  endtask
+
+  task automatic let_returns(int count);
+    ready_bytes = ret_bytes + 8 * count;
+    ready_mode = 3;
+    while (ret_bytes < ready_bytes) @(posedge clk);
+    ready_mode = 2;
+    clocks(20);
+    room_queued -= count;
+  endtask
+
+  task automatic expect_room(string what, output bit [15:0] status);
+    int free = FIFO_RETURNS - room_queued;
+    reg_read(STATUS, status);
+    $display("%0d ns STATUS %04h %s, %0d free entries", $time, status, what, free);
+    if (status[7] !== (free < PIXEL_RETURNS)) fail($sformatf("STATUS %04h %s with %0d free entries", status, what, free));
+  endtask
+
+  task automatic phase_return_room();
+    bit [15:0] status, out_before, lost_before, out_after, lost_after;
+    phase_watchdog("return FIFO room", 400.0);
+    room_setup();
+    room_queued = 0;
+    for (int pixel = 0; pixel < 3; pixel++) begin
+      room_pixel();
+      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
+      expect_room($sformatf("after pixel %0d", pixel), status);
+    end
+    let_returns(3);
+    expect_room("with ret_ready low", status);
+
+    // a pixel drained at 33 free entries is queued
+    reg_read(PIXELS_OUT, out_before);
+    reg_read(LOST_RETURN, lost_before);
+    room_pixel();
+    room_queued += PIXEL_RETURNS;
+    expect_room("after a pixel", status);
+    reg_read(PIXELS_OUT, out_after);
+    reg_read(LOST_RETURN, lost_after);
+    if (out_after != out_before + 16'd1 || lost_after != lost_before)
+      fail($sformatf("pixel at 33 free entries: PIXELS_OUT %0d to %0d, PIXELS_LOST_RETURN %0d to %0d",
+                     out_before, out_after, lost_before, lost_after));
+
+    // and one at 32 is lost
+    let_returns(32);
+    expect_room("with ret_ready low", status);
+    room_pixel();
+    expect_room("after a pixel", status);
+    out_before = out_after;
+    lost_before = lost_after;
+    reg_read(PIXELS_OUT, out_after);
+    reg_read(LOST_RETURN, lost_after);
+    if (out_after != out_before || lost_after != lost_before + 16'd1)
+      fail($sformatf("pixel at 32 free entries: PIXELS_OUT %0d to %0d, PIXELS_LOST_RETURN %0d to %0d",
+                     out_before, out_after, lost_before, lost_after));
+    let_returns(1);
+    expect_room("with ret_ready low", status);
+
+    ready_mode = 0;
+    wait_idle();
+    room_queued = 0;
+    expect_room("once the FIFO has drained", status);
+    check_counters();
+
+    // the return port held, then the first access after its release
+    reg_write(CONTROL, 4);
+    reg_read(STATUS, status);
+    if (status[7] !== 1'b1 || status[2] !== 1'b1) fail($sformatf("STATUS %04h with the return port held", status));
+    reg_write(CONTROL, 0);
+    expect_room("first after the return port reset", status);
+    if (status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the return port reset ended", status));
+  endtask
+
+  // A link or datapath reset keeps the returns queued, and a return port reset or rst_n empties the FIFO.
+  // The first access after each reset reads STATUS.
+  task automatic phase_return_resets();
+    bit [15:0] status;
+    phase_watchdog("return FIFO through resets", 400.0);
+    room_setup();
+    room_queued = 0;
+    for (int pixel = 0; pixel < 3; pixel++) begin
+      room_pixel();
+      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
+    end
+    let_returns(2);
+    expect_room("with ret_ready low", status);
+
+    reg_write(CONTROL, 1);
+    model.block(1);
+    reg_write(CONTROL, 0);
+    expect_room("first after a link reset", status);
+    if (status[0] !== 1'b0) fail($sformatf("STATUS %04h just after the link reset ended", status));
+    model.block(0);
+
+    reg_write(CONTROL, 2);
+    model.block(1);
+    reg_write(CONTROL, 0);
+    expect_room("first after a datapath reset", status);
+    if (status[0] !== 1'b0 || status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the datapath reset ended", status));
+    wait_clear();
+    model.block(0);
+
+    reg_write(CONTROL, 4);
+    reg_read(STATUS, status);
+    if (status[7] !== 1'b1 || status[2] !== 1'b1) fail($sformatf("STATUS %04h with the return port held", status));
+    reg_write(CONTROL, 0);
+    model.return_reset();
+    room_queued = 0;
+    expect_room("first after a return port reset", status);
+    if (status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the return port reset ended", status));
+
+    for (int pixel = 0; pixel < 3; pixel++) begin
+      room_pixel();
+      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
+    end
+    expect_room("before rst_n", status);
+    rst_n = 0;
+    #(8 * link_period_ns + 0.01);
+    rst_n = 1;
+    model.hard_reset();
+    assembly_count = 0;
+    room_queued = 0;
+    clocks(4);
+    expect_room("first after rst_n", status);
+    if (spi_status[5] || status[2] !== 1'b0 || status[1] !== 1'b1)
+      fail($sformatf("STATUS %04h status byte %02h just after rst_n", status, spi_status));
+    wait_clear();
+    model.block(0);
+
+    // rst_n cleared every counter, so the counts hold exactly again
+    exact = 1;
+    check_counters();
+  endtask
+
   initial begin
     #1;
     void'($urandom(seed));
@@ -2036,6 +2203,7 @@
       "retport": begin
         test_retport();
         phase_cache_lines();
+        phase_return_room();
       end
       "spi": begin
         test_spi();
@@ -2045,6 +2213,7 @@
       "resets": begin
         test_resets();
         phase_bist_start_flag();
+        phase_return_resets();
       end
       "powerup": begin
         test_powerup();
@@ -2060,4 +2229,6 @@
     finish_run();
   end
 
+  always @(cycle) model.now = cycle;
+
 endmodule
