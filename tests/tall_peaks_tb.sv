// One pixel with tall peaks in a bank-2 column, then a few events in test mode, scored against hist_model at the pins.
`timescale 1ns/1ps

module tall_peaks_tb;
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
  localparam int  PIXEL_SHOTS = 12;

  // Events of each shot on the peak column, per bin of its two windows, and on the invalid column.
  localparam int  LOW_EVENTS = 16;       // 576 counts in the first window
  localparam int  HIGH_EVENTS = 22;      // 792 counts in the second
  localparam int  INVALID_EVENTS = 5;
  localparam int  NOISE_EVENTS = 4;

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

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  bit link_clk_on = 1;

  initial begin
    #3.7;
    forever #(LINK_NS / 2) link_clk = link_clk_on && !link_clk;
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
    if (model.headers != 1) fail($sformatf("%0d headers, expected one pixel", model.headers));
    if (model.lost_pixels != 0) fail($sformatf("%0d pixels not returned", model.lost_pixels));
  endtask

  // TABLE
  function automatic bit [15:0] entry(bit valid, int elevation, int offset);
    return {valid, elevation[4:0], offset[9:0]};
  endfunction

  // Column 0 lands on elevation 2 of bank 2 unshifted, column 1 is invalid, columns 2 and 3 carry noise.
  task automatic write_table();
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 2, 0));
    reg_write(TABLE_DATA, entry(0, 9, 0));
    reg_write(TABLE_DATA, entry(1, 6, 3));
    reg_write(TABLE_DATA, entry(1, 17, -5));
  endtask

  // TRAFFIC
  // The lower window comes first, so that it is the early maximum when the higher one takes the lead and
  // becomes the second peak from there.
  int low_bin;
  int high_bin;

  function automatic void shot_events(ref bit [15:0] events[$]);
    for (int bin = 0; bin < 3; bin++) begin
      repeat (LOW_EVENTS) events.push_back(event_word(0, low_bin + bin));
      repeat (HIGH_EVENTS) events.push_back(event_word(0, high_bin + bin));
    end
    repeat (INVALID_EVENTS) events.push_back(event_word(1, $urandom % 512));
    repeat (NOISE_EVENTS) events.push_back(event_word(2 + $urandom % 2, 10 + $urandom % 490));
    events.shuffle();
  endfunction

  // TEST MODE
  // The link domain must run from clk in test mode. link_clk is stopped, and the events of a few beats
  // are driven from clk onto an invalid column. Both clock muxes are switched while their inputs are low,
  // so that no edge is added. The SPI frame logic runs from clk as well and sends one write of zeros to
  // the ID register, which ignores it.
  task automatic test_mode_events(int beats);
    link_clk_on = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    #1;
    test_mode = 1;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk);
      #2;
      link_facet   = 0;
      link_shot    = 0;
      link_a_valid = 1;
      link_a_data  = event_word(1, $urandom % 512);
      link_b_valid = 1;
      link_b_data  = event_word(1, $urandom % 512);
      model.beat(0, 0, 0, 1, link_a_data, 1, link_b_data);
    end
    @(posedge clk);
    #2;
    link_a_valid = 0;
    link_b_valid = 0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    #1;
    test_mode = 0;
    #1;
    link_clk_on = 1;
    repeat (30) @(posedge clk);
  endtask

  // RUN
  initial begin
    bit [15:0] value;
    bit [15:0] events[$];
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    model.name = "tall_peaks";
    low_bin  = 20 + $urandom % 180;
    high_bin = 260 + $urandom % 240;

    rst_n = 0;
    #(CLK_NS * 10 + 3);
    rst_n = 1;
    model.reset_registers();
    model.block(1);
    repeat (4) @(posedge clk);
    reg_read(ID, value);
    if (value != 16'h4853) fail($sformatf("ID %04h", value));
    wait_clear();

    // SETUP
    reg_write(FACETS, 1);
    reg_write(FACET_SHAPE, {8'd1, 8'd0});
    reg_write(FACET_SHOTS, PIXEL_SHOTS);
    write_table();
    reg_write(TABLE_CTRL, 1);

    // The caches loaded unknown entries before the table was written, so a datapath reset empties them.
    reg_write(CONTROL, 2);
    model.block(1);
    reg_write(CONTROL, 0);
    wait_clear();
    repeat (30) @(posedge clk);

    // COUNTER CLEAR
    // This is the last write of the run. DROP_INVALID must count every invalid event after it, however
    // long the write's address stays on the register file's inputs.
    reg_write(DROP_INVALID, 16'hFFFF);
    repeat (30) @(posedge clk);

    // PIXEL
    // One facet of one pixel. The shot after the pixel's last closes it and opens none.
    $display("%0d ns pixel of %0d shots, windows at bins %0d and %0d", $time, PIXEL_SHOTS, low_bin, high_bin);
    for (int shot = 0; shot < PIXEL_SHOTS; shot++) begin
      events.delete();
      shot_events(events);
      link_shot_events(shot == 0, 0, events);
    end
    events.delete();
    link_shot_events(0, 0, events);

    wait_idle();
    check_counters();

    // EVENTS IN TEST MODE
    test_mode_events(10);
    $display("%0d ns 20 invalid events sent in test mode", $time);
    check_counters();
    $display("%0d ns: %0d headers, %0d column returns, %0d events sent, %0d errors",
             $time, model.headers, model.columns, model.events_sent, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL tall peaks, %0d errors", model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: run did not finish in 1 ms");
    $display("BENCH FAIL tall peaks, %0d errors", model.errors);
    $finish;
  end

endmodule
