// Facet table rewrite with events flowing on the link, scored against hist_model at the pins.
`timescale 1ns/1ps

module table_rewrite_tb;
  import hist_model_pkg::*;

  // REGISTER MAP
  localparam int ID           = 'h00;
  localparam int CONTROL      = 'h01;
  localparam int STATUS       = 'h02;
  localparam int FACETS       = 'h03;
  localparam int TABLE_ADDR   = 'h04;
  localparam int TABLE_DATA   = 'h05;
  localparam int TABLE_CTRL   = 'h06;
  localparam int FACET_SHAPE  = 'h10;
  localparam int FACET_SHOTS  = 'h18;
  localparam int DROP_FULL    = 'h20;
  localparam int DROP_RESET   = 'h21;
  localparam int DROP_TABLE   = 'h22;
  localparam int DROP_INVALID = 'h23;
  localparam int DROP_RANGE   = 'h24;
  localparam int DROP_BUSY    = 'h25;
  localparam int DROP_TAIL    = 'h26;
  localparam int EVENTS_IN    = 'h27;
  localparam int LOST_BUSY    = 'h28;
  localparam int LOST_RETURN  = 'h29;
  localparam int PIXELS_OUT   = 'h2A;

  localparam real CLK_NS = 10.0;
  localparam real LINK_NS = 10.002;
  localparam real SCLK_NS = 40.0;
  localparam int  SHOT_BEATS = 300;
  localparam int  FACET_COUNT = 3;
  localparam int  PIXEL_SHOTS = 8;

  // PINS
  logic        clk = 0;
  logic        rst_n = 1;
  logic        link_clk = 0;
  logic [15:0] link_a_data = 0;
  logic        link_a_valid = 0;
  logic [15:0] link_b_data = 0;
  logic        link_b_valid = 0;
  logic        link_shot = 0;
  logic        link_facet = 0;
  logic        ret_ready = 1;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         ret_clk;
  wire  [7:0]  ret_data;
  wire         ret_valid;
  wire         ret_last;
  wire         spi_miso;

  hummock dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .link_clk     (link_clk),
    .link_a_data  (link_a_data),
    .link_a_valid (link_a_valid),
    .link_b_data  (link_b_data),
    .link_b_valid (link_b_valid),
    .link_shot    (link_shot),
    .link_facet   (link_facet),
    .ret_clk      (ret_clk),
    .ret_data     (ret_data),
    .ret_valid    (ret_valid),
    .ret_last     (ret_last),
    .ret_ready    (ret_ready),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  hist_model model;
  longint    cycle = 0;

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #3.7;
    forever #(LINK_NS / 2) link_clk = ~link_clk;
  end

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // LINK DRIVER
  function automatic bit [15:0] event_word(int column, int bin);
    return {column[4:0], bin[8:0], 2'($urandom)};
  endfunction

  task automatic link_beat(bit facet, bit [2:0] facet_number, bit shot,
                           bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
    bit [15:0] a_word = a_valid ? a_data : 16'($urandom);
    bit [15:0] b_word = b_valid ? b_data : 16'($urandom);
    bit a_pin = a_valid;
    if (facet) begin
      a_word = {13'($urandom), facet_number};
      a_pin  = 1'($urandom);
    end
    @(posedge link_clk);
    #(LINK_NS * 0.2);
    link_facet   = facet;
    link_shot    = facet ? 1'($urandom) : shot;
    link_a_valid = a_pin;
    link_a_data  = a_word;
    link_b_valid = b_valid;
    link_b_data  = b_word;
    model.beat(facet, facet_number, shot, a_valid && !facet, a_data, b_valid, b_data);
  endtask

  // Shot strobe, then events two a beat, padded to SHOT_BEATS beats.
  task automatic link_shot_events(bit facet, bit [2:0] facet_number, bit [15:0] events[$]);
    int sent = 0;
    int index = 0;
    bit a_valid, b_valid;
    bit [15:0] a_data, b_data;
    while (index < events.size() || sent == 0) begin
      a_valid = 0;
      b_valid = 0;
      if (!facet || sent > 0) begin
        if (index < events.size()) begin
          a_valid = 1;
          a_data  = events[index++];
        end
      end
      if (index < events.size()) begin
        b_valid = 1;
        b_data  = events[index++];
      end
      link_beat(facet && sent == 0, facet_number, sent == 0, a_valid, a_data, b_valid, b_data);
      sent++;
    end
    repeat (SHOT_BEATS - sent) link_beat(0, 0, 0, 0, 0, 0, 0);
  endtask

  // SPI CONTROLLER
  bit [7:0]  spi_status = 0;
  bit [15:0] spi_value = 0;

  // The 32nd rising edge of sclk comes 1260 ns after chip select falls.
  task automatic spi_frame(bit read, int address, bit [15:0] data);
    bit [31:0] frame = {read, 7'(address), 8'h00, read ? 16'h0000 : data};
    bit [31:0] seen = 0;
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SCLK_NS / 2);
    for (int i = 0; i < 32; i++) begin
      seen = {seen[30:0], spi_miso};
      spi_sclk = 1;
      #(SCLK_NS / 2);
      spi_sclk = 0;
      if (i < 31) spi_mosi = frame[30 - i];
      if (i < 31) #(SCLK_NS / 2);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_status = seen[23:16];
    spi_value  = seen[15:0];
    if (spi_status[7] !== 1'b1 || spi_status[6] !== 1'b0 || (!read && spi_status[5] !== 1'b0))
      fail($sformatf("SPI status byte %02h of address %02h", spi_status, address));
    #(SCLK_NS);
  endtask

  task automatic reg_write(int address, bit [15:0] data);
    spi_frame(0, address, data);
    model.write_register(address, data);
  endtask

  task automatic reg_read(int address, output bit [15:0] value);
    spi_frame(1, address, 0);
    value = spi_value;
  endtask

  // RETURN PORT RECEIVER
  bit [63:0] assembly = 0;
  int        assembly_count = 0;
  longint    last_byte_cycle = 0;

  // ret_ready stays high, so the bytes seen at the falling edge are those transferred at the next rising edge.
  always @(negedge ret_clk) begin
    if (rst_n && model != null) begin
      if ($isunknown(ret_valid)) fail("ret_valid unknown");
      else if (ret_valid) begin
        if ($isunknown(ret_data) || $isunknown(ret_last)) fail("ret_data or ret_last unknown with ret_valid");
        last_byte_cycle = cycle;
        assembly = {assembly[55:0], ret_data};
        assembly_count++;
        if (ret_last || assembly_count == 8) begin
          if (!ret_last || assembly_count != 8) fail($sformatf("ret_last %0d with byte %0d of a return", ret_last, assembly_count));
          else model.return_word(assembly);
          assembly_count = 0;
        end
      end
    end
  end

  // TRAFFIC
  // Shots of the current facet run back to back. The host asks for a facet strobe, which goes out with
  // the next shot, and turns the events off around each TABLE_CTRL write, when an event could be
  // corrected or dropped. Strobes come only after whole pixels, because a short pixel would close while
  // the one before it still drains, and be lost.
  bit   traffic_on = 0;
  bit   traffic_done = 0;
  bit   events_on = 1;
  bit   strobe_pending = 0;
  int   strobe_facet = 0;
  int   facet_now = 0;
  int   shots_sent = 0;
  int   facet_shots = 0;     // shots of the current facet begun so far
  event shot_begin;          // a shot starts one link beat later

  // Target echo on every column, near a bin of its own, with noise.
  function automatic void echo_events(ref bit [15:0] events[$]);
    for (int column = 0; column < 32; column++)
      repeat (2) events.push_back(event_word(column, 40 + column * 13 + $urandom % 3));
    repeat (16) events.push_back(event_word($urandom % 32, $urandom % 512));
    events.shuffle();
  endfunction

  task automatic traffic();
    bit [15:0] events[$];
    bit strobe;
    while (traffic_on) begin
      strobe = strobe_pending;
      strobe_pending = 0;
      if (strobe) begin
        facet_now = strobe_facet;
        facet_shots = 0;
      end
      facet_shots++;
      events.delete();
      if (events_on) echo_events(events);
      -> shot_begin;
      link_shot_events(strobe, facet_now, events);
      shots_sent++;
    end
  endtask

  // The link runs in a process of its own from the moment the traffic is turned on until it is turned off.
  initial begin
    wait (traffic_on);
    traffic();
    traffic_done = 1;
  end

  task automatic wait_shots(int count);
    repeat (count) @(shot_begin);
  endtask

  // The shot under way when the events stop has sent its events long before the next one begins.
  task automatic quiet_write(int address, bit [15:0] data);
    events_on = 0;
    wait_shots(1);
    reg_write(address, data);
    repeat (30) @(posedge clk);
    events_on = 1;
  endtask

  // Returns as the last shot of a pixel begins.
  task automatic wait_pixel_end();
    do @(shot_begin); while (facet_shots % PIXEL_SHOTS != 0);
  endtask

  task automatic next_facet(int facet);
    wait_pixel_end();
    strobe_facet = facet;
    strobe_pending = 1;
    wait_shots(1);
  endtask

  // TABLE
  function automatic bit [15:0] entry(bit valid, int elevation, int offset);
    return {valid, elevation[4:0], offset[9:0]};
  endfunction

  function automatic bit [15:0] old_entry(int facet, int column);
    return entry(1, (column + 5 * facet) % 32, 4 * facet - 4);
  endfunction

  // Another elevation and offset, a few columns invalid or pushed out of range.
  function automatic bit [15:0] new_entry(int facet, int column);
    if (column % 11 == 7) return entry(0, column, 0);
    if (column % 13 == 3) return entry(1, 31 - column, -300);
    return entry(1, (31 - column + 3 * facet) % 32, 9 - 2 * facet);
  endfunction

  // A changed entry for a single write: the elevation moves by 13 and the offset by 7.
  function automatic bit [15:0] moved_entry(bit [15:0] value);
    return entry(1, (value[14:10] + 13) % 32, $signed(value[9:0]) + 7);
  endfunction

  task automatic write_facet(int facet, int first, int count, bit rewrite);
    reg_write(TABLE_ADDR, facet * 32 + first);
    for (int column = first; column < first + count; column++)
      reg_write(TABLE_DATA, rewrite ? new_entry(facet, column) : old_entry(facet, column));
  endtask

  // A table write whose 32nd sclk edge comes lead clk cycles after the next facet strobe reaches the pins.
  task automatic write_at_strobe(int facet, int address, bit [15:0] value, real lead);
    reg_write(TABLE_ADDR, address);
    wait_pixel_end();
    strobe_facet = facet;
    strobe_pending = 1;
    #((SHOT_BEATS + 1) * LINK_NS - 1260.0 + lead * CLK_NS);
    reg_write(TABLE_DATA, value);
  endtask

  // BRING-UP
  task automatic wait_clear(int limit = 1400);
    bit [15:0] status;
    longint start = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS %04h still shows reset or clearing after %0d cycles", status, cycle - start));
        break;
      end
    end while (status[2:0] != 0);
    model.block(0);
    model.resync = 0;
  endtask

  // END OF RUN
  task automatic wait_idle(int limit = 12000);
    bit [15:0] status;
    longint start = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[11:8] == 0 && assembly_count == 0 && cycle - last_byte_cycle > 150) break;
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles, STATUS %04h", limit, status));
        break;
      end
    end
    void'(model.settle());
  endtask

  task automatic check_counters();
    bit [15:0] value[int];
    for (int address = DROP_FULL; address <= PIXELS_OUT; address++) reg_read(address, value[address]);
    $display("%0d ns counters: full %0d reset %0d table %0d invalid %0d range %0d busy %0d tail %0d in %0d, pixels out %0d lost %0d %0d, sent %0d",
             $time, value[DROP_FULL], value[DROP_RESET], value[DROP_TABLE], value[DROP_INVALID], value[DROP_RANGE],
             value[DROP_BUSY], value[DROP_TAIL], value[EVENTS_IN], value[PIXELS_OUT], value[LOST_BUSY],
             value[LOST_RETURN], model.events_sent);
    if (model.unknown_column_events != 0) fail($sformatf("%0d events on unwritten table entries", model.unknown_column_events));
    if (value[DROP_FULL] != 0) fail($sformatf("DROP_FULL %0d", value[DROP_FULL]));
    if (value[DROP_RESET] != 16'(model.drop_reset)) fail($sformatf("DROP_RESET %0d, expected %0d", value[DROP_RESET], model.drop_reset));
    if (value[DROP_TABLE] != 16'(model.drop_table)) fail($sformatf("DROP_TABLE %0d, expected %0d", value[DROP_TABLE], model.drop_table));
    if (value[DROP_INVALID] != 16'(model.drop_invalid)) fail($sformatf("DROP_INVALID %0d, expected %0d", value[DROP_INVALID], model.drop_invalid));
    if (value[DROP_RANGE] != 16'(model.drop_range)) fail($sformatf("DROP_RANGE %0d, expected %0d", value[DROP_RANGE], model.drop_range));
    if (value[DROP_TAIL] != 16'(model.drop_tail)) fail($sformatf("DROP_TAIL %0d, expected %0d", value[DROP_TAIL], model.drop_tail));
    if (value[DROP_BUSY] != 0 || value[LOST_BUSY] != 0 || value[LOST_RETURN] != 0)
      fail($sformatf("DROP_BUSY %0d, LOST_BUSY %0d, LOST_RETURN %0d", value[DROP_BUSY], value[LOST_BUSY], value[LOST_RETURN]));
    if (value[EVENTS_IN] != 16'(model.pixel_events)) fail($sformatf("EVENTS_IN %0d, expected %0d", value[EVENTS_IN], model.pixel_events));
    if (value[PIXELS_OUT] != model.headers) fail($sformatf("PIXELS_OUT %0d, headers received %0d", value[PIXELS_OUT], model.headers));
    if (model.lost_pixels != 0) fail($sformatf("%0d pixels not returned", model.lost_pixels));
  endtask

  // RUN
  // Leads in clk cycles of the single writes against the facet strobe, from before the cache swap to the
  // end of the next facet's cache load.
  real leads[10] = '{-6.0, -1.5, 2.5, 4.5, 7.5, 11.5, 16.5, 22.5, 30.5, 40.5};

  initial begin
    bit [15:0] value;
    int strobe_to, target, column, last_facet;
    bit [15:0] no_events[$];
    void'($urandom(1));
    model = new();
    model.name = "table_rewrite";

    rst_n = 0;
    #(CLK_NS * 10 + 3);
    rst_n = 1;
    model.reset_registers();
    model.block(1);
    repeat (4) @(posedge clk);
    reg_read(ID, value);
    if (value != 16'h4853) fail($sformatf("ID %04h", value));
    wait_clear();

    // OLD TABLE
    reg_write(FACETS, FACET_COUNT);
    for (int facet = 0; facet < FACET_COUNT; facet++) begin
      reg_write(FACET_SHAPE + facet, {8'd255, 8'd0});
      reg_write(FACET_SHOTS + facet, PIXEL_SHOTS);
      write_facet(facet, 0, 32, 0);
    end
    reg_write(TABLE_CTRL, 1);

    // The caches loaded unknown entries before the table was written. A datapath reset empties them, and
    // they load again from the SRAM alone, so that only the rewrites below need a write to reach a cache.
    reg_write(CONTROL, 2);
    model.block(1);
    reg_write(CONTROL, 0);
    wait_clear();
    repeat (30) @(posedge clk);

    traffic_on = 1;
    strobe_facet = 0;
    strobe_pending = 1;

    // OLD TABLE IN USE
    next_facet(1);
    next_facet(2);
    next_facet(0);
    wait_shots(3);

    // WHOLE REWRITE IN ONE FACET
    // Facet 0's cache and the next facet's are complete with the old table when the writes begin. The
    // events go on and are dropped for the table until TABLE_LOADED is set again.
    $display("%0d ns rewrite of facets 0 and 1 in facet %0d, shot %0d", $time, facet_now, shots_sent);
    quiet_write(TABLE_CTRL, 0);
    write_facet(0, 0, 32, 1);
    write_facet(1, 0, 32, 1);
    write_facet(2, 0, 8, 1);
    quiet_write(TABLE_CTRL, 1);
    $display("%0d ns TABLE_LOADED set in facet %0d, shot %0d", $time, facet_now, shots_sent);
    wait_shots(PIXEL_SHOTS);
    next_facet(1);
    next_facet(2);
    next_facet(0);

    // SINGLE WRITES AT A FACET STROBE
    // Each write lands on the facet that the strobe makes current, or on the one whose cache the strobe
    // starts to load. TABLE_LOADED is set again within that facet, so the next strobe brings the written
    // line into use before the cache can drop it.
    foreach (leads[round]) begin
      strobe_to = (facet_now + 1) % FACET_COUNT;
      target = round % 2 ? (strobe_to + 1) % FACET_COUNT : strobe_to;
      column = (7 * round + 3) % 32;
      $display("%0d ns write of facet %0d column %0d at %0.1f cycles from the strobe to facet %0d",
               $time, target, column, leads[round], strobe_to);
      quiet_write(TABLE_CTRL, 0);
      write_at_strobe(strobe_to, target * 32 + column, moved_entry(model.table_entry[target * 32 + column]),
                      leads[round]);
      wait_shots(1);
      quiet_write(TABLE_CTRL, 1);
      wait_shots(3);
    end
    next_facet((facet_now + 1) % FACET_COUNT);
    next_facet((facet_now + 1) % FACET_COUNT);
    wait_pixel_end();
    traffic_on = 0;
    wait (traffic_done);

    // A facet that skips every shot closes the last pixel and opens none.
    last_facet = (facet_now + 1) % FACET_COUNT;
    reg_write(FACET_SHAPE + last_facet, {8'd1, 8'd255});
    link_shot_events(1, last_facet, no_events);

    wait_idle();
    check_counters();
    $display("%0d ns: %0d headers, %0d column returns, %0d events sent, %0d shots, %0d errors",
             $time, model.headers, model.columns, model.events_sent, shots_sent + 1, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL table rewrite, %0d errors", model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: run did not finish in 2 ms");
    $display("BENCH FAIL table rewrite, %0d errors", model.errors);
    $finish;
  end

endmodule
