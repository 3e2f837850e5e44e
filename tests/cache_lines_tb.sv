// Single facet table writes into full facet caches, after a first facet taken in test mode, scored against hist_model.
`timescale 1ns/1ps

module cache_lines_tb;
  import hist_model_pkg::*;

  // REGISTER MAP
  localparam int ID           = 'h00;
  localparam int STATUS       = 'h02;
  localparam int FACETS       = 'h03;
  localparam int TABLE_ADDR   = 'h04;
  localparam int TABLE_DATA   = 'h05;
  localparam int TABLE_CTRL   = 'h06;
  localparam int FACET_SHAPE  = 'h10;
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
  localparam int  PIXEL_SHOTS = 8;          // FACET_SHOTS reset value
  localparam int  TEST_BEATS = 16;          // link beats sent in test mode

  // PINS
  logic        clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 0;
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
    .test_mode    (test_mode),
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
  int        seed = 1;

  // CLOCKS
  // link_clk stops low while link_running is clear.
  bit link_running = 1;

  always #(CLK_NS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #3.7;
    forever begin
      #(LINK_NS / 2);
      if (link_running || link_clk) link_clk = ~link_clk;
    end
  end

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // LINK DRIVER
  function automatic bit [15:0] event_word(int column, int bin);
    return {column[4:0], bin[8:0], 2'($urandom)};
  endfunction

  // Pin values of one beat. A facet beat carries the facet number on lane A and no event there.
  bit [15:0] beat_a_word, beat_b_word;
  bit        beat_a_pin, beat_shot_pin;

  function automatic void beat_pins(bit facet, bit [2:0] facet_number, bit shot,
                                    bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
    beat_a_word = a_valid ? a_data : 16'($urandom);
    beat_b_word = b_valid ? b_data : 16'($urandom);
    beat_a_pin = a_valid;
    beat_shot_pin = shot;
    if (facet) begin
      beat_a_word = {13'($urandom), facet_number};
      beat_a_pin = 1'($urandom);
      beat_shot_pin = 1'($urandom);
    end
  endfunction

  task automatic drive_beat(bit facet, bit [2:0] facet_number, bit shot,
                            bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
    beat_pins(facet, facet_number, shot, a_valid, a_data, b_valid, b_data);
    link_facet   = facet;
    link_shot    = beat_shot_pin;
    link_a_valid = beat_a_pin;
    link_a_data  = beat_a_word;
    link_b_valid = b_valid;
    link_b_data  = beat_b_word;
    model.beat(facet, facet_number, shot, a_valid && !facet, a_data, b_valid, b_data);
  endtask

  task automatic link_beat(bit facet, bit [2:0] facet_number, bit shot,
                           bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
    @(posedge link_clk);
    #(LINK_NS * 0.2);
    drive_beat(facet, facet_number, shot, a_valid, a_data, b_valid, b_data);
  endtask

  // Next events of a shot, two a beat, with lane A free in a facet beat.
  function automatic void next_pair(ref bit [15:0] events[$], ref int index, input bit facet,
                                    output bit a_valid, output bit [15:0] a_data,
                                    output bit b_valid, output bit [15:0] b_data);
    a_valid = 0;
    b_valid = 0;
    a_data = 0;
    b_data = 0;
    if (!facet && index < events.size()) begin
      a_valid = 1;
      a_data = events[index++];
    end
    if (index < events.size()) begin
      b_valid = 1;
      b_data = events[index++];
    end
  endfunction

  // Shot strobe, then events two a beat, padded to SHOT_BEATS beats.
  task automatic link_shot_events(bit facet, bit [2:0] facet_number, bit [15:0] events[$]);
    int sent = 0;
    int index = 0;
    bit a_valid, b_valid;
    bit [15:0] a_data, b_data;
    while (index < events.size() || sent == 0) begin
      next_pair(events, index, facet && sent == 0, a_valid, a_data, b_valid, b_data);
      link_beat(facet && sent == 0, facet_number, sent == 0, a_valid, a_data, b_valid, b_data);
      sent++;
    end
    repeat (SHOT_BEATS - sent) link_beat(0, 0, 0, 0, 0, 0, 0);
  endtask

  // SPI CONTROLLER
  bit [7:0]  spi_status = 0;
  bit [15:0] spi_value = 0;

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
        if (test_mode) fail("ret_valid in test mode");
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

  // EVENTS
  // Each column is held out of the events while a pass writes it, so that no event meets its write.
  bit [31:0] written_columns = 0;

  // Target echo on every free column, near a bin of its own, with noise.
  function automatic void echo_events(ref bit [15:0] events[$]);
    int column;
    for (column = 0; column < 32; column++)
      if (!written_columns[column])
        repeat (2) events.push_back(event_word(column, 40 + column * 13 + $urandom % 3));
    repeat (16) begin
      do column = $urandom % 32; while (written_columns[column]);
      events.push_back(event_word(column, $urandom % 512));
    end
    events.shuffle();
  endfunction

  // TRAFFIC
  // Shots of facet 0 run back to back. A facet strobe is asked for and goes out with the next shot.
  bit   traffic_on = 0;
  bit   traffic_done = 0;
  bit   strobe_pending = 0;
  int   shots_sent = 0;
  int   facet_shots = 0;
  event shot_begin;

  task automatic traffic();
    bit [15:0] events[$];
    bit strobe;
    while (traffic_on) begin
      strobe = strobe_pending;
      strobe_pending = 0;
      if (strobe) facet_shots = 0;
      facet_shots++;
      events.delete();
      echo_events(events);
      -> shot_begin;
      link_shot_events(strobe, 0, events);
      shots_sent++;
    end
  endtask

  initial begin
    wait (traffic_on);
    traffic();
    traffic_done = 1;
  end

  task automatic wait_shots(int count);
    repeat (count) @(shot_begin);
  endtask

  task automatic wait_pixel_end();
    do @(shot_begin); while (facet_shots % PIXEL_SHOTS != 0);
  endtask

  // A strobe comes only after a whole pixel, because a short pixel would close while the one before it
  // still drains, and be lost.
  task automatic next_facet();
    wait_pixel_end();
    strobe_pending = 1;
    wait_shots(1);
  endtask

  // TABLE
  function automatic bit [15:0] entry(bit valid, int elevation, int offset);
    return {valid, elevation[4:0], offset[9:0]};
  endfunction

  function automatic bit [15:0] first_entry(int column);
    return entry(1, (column + 5) % 32, -4);
  endfunction

  // A changed entry: the elevation moves by 13 and the offset by 7.
  function automatic bit [15:0] moved_entry(bit [15:0] value);
    return entry(1, (value[14:10] + 13) % 32, $signed(value[9:0]) + 7);
  endfunction

  // Changed entries for the facet 0 columns of one address parity, with TABLE_ADDR written at the start of
  // each run of adjacent columns. Two columns one address bit apart have opposite parities, so a line select
  // that ignores an address bit loads a line of the other parity, whose events then show the wrong entry.
  task automatic write_pass(bit parity);
    bit [31:0] columns = 0;
    for (int column = 0; column < 32; column++)
      columns[column] = (^column[4:0]) == parity;
    written_columns = columns;
    wait_shots(1);
    for (int column = 0; column < 32; column++)
      if (columns[column]) begin
        if (column == 0 || !columns[column - 1]) reg_write(TABLE_ADDR, column);
        reg_write(TABLE_DATA, moved_entry(model.table_entry[column]));
      end
    repeat (30) @(posedge clk);
    written_columns = 0;
  endtask

  // TEST MODE
  // The run's first facet strobe and its first events are sent with test_mode high and link_clk stopped, so
  // the link side can take them only through the test clock multiplexer. Both clocks are low at each switch
  // of test_mode, so the multiplexer makes no short pulse. The window stays under 31 clk cycles, because the
  // SPI frame logic also runs on clk in test mode, with its chip select reset off, and would take a frame of
  // zeros as a write.
  task automatic test_mode_facet(bit [15:0] events[$]);
    int index = 0;
    bit a_valid, b_valid;
    bit [15:0] a_data, b_data;
    link_running = 0;
    wait (!link_clk);
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1 test_mode = 1;

    for (int beat = 0; beat < TEST_BEATS; beat++) begin
      next_pair(events, index, beat == 0, a_valid, a_data, b_valid, b_data);
      @(posedge clk);
      #2;
      drive_beat(beat == 0, 0, beat == 0, a_valid, a_data, b_valid, b_data);
    end
    @(posedge clk);
    #2;
    drive_beat(0, 0, 0, 0, 0, 0, 0);
    repeat (2) @(posedge clk);
    @(negedge clk);
    #1 test_mode = 0;
    link_running = 1;

    // The rest of the shot on link_clk.
    while (index < events.size()) begin
      next_pair(events, index, 0, a_valid, a_data, b_valid, b_data);
      link_beat(0, 0, 0, a_valid, a_data, b_valid, b_data);
    end
    repeat (SHOT_BEATS - TEST_BEATS - 1) link_beat(0, 0, 0, 0, 0, 0, 0);
  endtask

  // BRING-UP AND END OF RUN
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
  initial begin
    bit [15:0] value;
    bit [15:0] events[$];
    bit [15:0] no_events[$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    model.name = "cache_lines";

    rst_n = 0;
    #(CLK_NS * 10 + 3);
    rst_n = 1;
    model.reset_registers();
    model.block(1);
    repeat (4) @(posedge clk);
    reg_read(ID, value);
    if (value != 16'h4853) fail($sformatf("ID %04h", value));
    wait_clear();

    // One facet, so that both caches hold facet 0 and every facet strobe swaps them.
    reg_write(FACETS, 1);
    reg_write(TABLE_ADDR, 0);
    for (int column = 0; column < 32; column++) reg_write(TABLE_DATA, first_entry(column));
    reg_write(TABLE_CTRL, 1);
    repeat (30) @(posedge clk);

    echo_events(events);
    test_mode_facet(events);
    facet_shots = 1;
    traffic_on = 1;

    // SINGLE WRITES INTO FULL CACHES
    // Each pass is seen first in the current cache, then in the other one after the strobe's swap.
    wait_shots(3);
    write_pass(0);
    wait_shots(2);
    next_facet();
    wait_shots(3);
    write_pass(1);
    wait_shots(2);
    next_facet();
    wait_pixel_end();
    traffic_on = 0;
    wait (traffic_done);

    // A facet that skips every shot closes the last pixel and opens none.
    reg_write(FACET_SHAPE, {8'd1, 8'd255});
    link_shot_events(1, 0, no_events);

    wait_idle();
    check_counters();
    $display("%0d ns: %0d headers, %0d column returns, %0d events sent, %0d shots, %0d errors",
             $time, model.headers, model.columns, model.events_sent, shots_sent + 2, model.errors);
    if (model.headers == 0) fail("no pixel returned");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL cache lines, %0d errors", model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: run did not finish in 1 ms");
    $display("BENCH FAIL cache lines, %0d errors", model.errors);
    $finish;
  end

endmodule
