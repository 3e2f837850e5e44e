// Self-checking top-level testbench of Hummock-HIST, scored against hist_model at the pins.
`timescale 1ns/1ps

module hummock_tb;
  import hist_model_pkg::*;

  // REGISTER MAP
  localparam int ID            = 'h00;
  localparam int CONTROL       = 'h01;
  localparam int STATUS        = 'h02;
  localparam int FACETS        = 'h03;
  localparam int TABLE_ADDR    = 'h04;
  localparam int TABLE_DATA    = 'h05;
  localparam int TABLE_CTRL    = 'h06;
  localparam int BIST_CTRL     = 'h07;
  localparam int BIST_FAIL     = 'h08;
  localparam int BIST_SELECT   = 'h09;
  localparam int BIST_ADDR     = 'h0A;
  localparam int FACET_SHAPE   = 'h10;
  localparam int FACET_SHOTS   = 'h18;
  localparam int DROP_FULL     = 'h20;
  localparam int DROP_RESET    = 'h21;
  localparam int DROP_TABLE    = 'h22;
  localparam int DROP_INVALID  = 'h23;
  localparam int DROP_RANGE    = 'h24;
  localparam int DROP_BUSY     = 'h25;
  localparam int DROP_TAIL     = 'h26;
  localparam int EVENTS_IN     = 'h27;
  localparam int LOST_BUSY     = 'h28;
  localparam int LOST_RETURN   = 'h29;
  localparam int PIXELS_OUT    = 'h2A;
  localparam int PERF_SHOT_MAX = 'h2B;
  localparam int PERF_DRAIN    = 'h2C;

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
  wire         ret_clk;
  wire  [7:0]  ret_data;
  wire         ret_valid;
  wire         ret_last;
  logic        ret_ready = 1;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 0;
  logic        spi_mosi = 0;
  wire         spi_miso;
  logic        scan_en = 0;
  logic        test_mode = 0;

  hummock dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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

  // RUN SETTINGS
  string      test_name = "workload";
  int         seed = 1;
  real        period_ns = 10.0;
  real        link_period_ns;
  real        link_phase_ns;
  hist_model  model;
  longint     cycle = 0;              // clk cycles since time 0
  bit         in_spec = 1;            // traffic keeps within 128 events a shot
  bit         allow_full = 0;         // DROP_FULL may count in this run
  bit         exact = 1;              // conservation holds exactly
  int         inexact_resets = 0;     // link and datapath resets seen

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    model = new();
    model.name = test_name;
    link_period_ns = period_ns * (1.0 + 0.0002 * (seed % 4));
    link_phase_ns  = (seed * 37 % 100) * period_ns / 100.0;
    fork
      forever #(period_ns / 2) clk = ~clk;
      begin
        #(link_phase_ns);
        forever #(link_period_ns / 2) link_clk = ~link_clk;
      end
    join_none
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: run did not finish in 1 ms");
    finish_run();
  end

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
    #(link_period_ns * 0.2);
    link_facet   = facet;
    link_shot    = facet ? 1'($urandom) : shot;
    link_a_valid = a_pin;
    link_a_data  = a_word;
    link_b_valid = b_valid;
    link_b_data  = b_word;
    if (rst_n) model.beat(facet, facet_number, shot, a_valid && !facet, a_data, b_valid, b_data);
  endtask

  task automatic link_idle(int count);
    repeat (count) link_beat(0, 0, 0, 0, 0, 0, 0);
  endtask

  // Shot: strobe, then events two a cycle, padded to length cycles in all.
  task automatic link_shot_events(bit facet, bit [2:0] facet_number, ref bit [15:0] events[$], input int length);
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
    if (length > sent) link_idle(length - sent);
  endtask

  task automatic link_strobe(bit facet, bit [2:0] facet_number, int length);
    bit [15:0] none[$];
    link_shot_events(facet, facet_number, none, length);
  endtask

  // SPI CONTROLLER
  localparam real SCLK_NS = 40.0;
  bit [7:0]  spi_status = 0;
  bit [15:0] spi_value = 0;
  longint    spi_done_cycle = 0;       // clk cycle of the last 32nd rising edge

  task automatic spi_frame(bit read, int address, bit [15:0] data, int edges = 32);
    bit [31:0] frame = {read, 7'(address), 8'($urandom), read ? 16'($urandom) : data};
    bit [31:0] seen = 0;
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SCLK_NS / 2);
    for (int i = 0; i < edges; i++) begin
      if (edges == 32 && $isunknown(spi_miso)) fail($sformatf("spi_miso unknown at edge %0d of a frame", i + 1));
      seen = {seen[30:0], spi_miso};
      spi_sclk = 1;
      #(SCLK_NS / 2);
      spi_sclk = 0;
      if (i < 31) spi_mosi = frame[30-i];
      if (i < edges - 1) #(SCLK_NS / 2);
    end
    spi_done_cycle = cycle;
    spi_cs_n = 1;
    spi_mosi = 0;
    if (edges == 32) begin
      spi_status = seen[23:16];
      spi_value  = seen[15:0];
      if (seen[31:24] !== 8'h00) fail($sformatf("SPI frame of address %02h: first byte of MISO %02h", address, seen[31:24]));
      if (spi_status[7] !== 1'b1 || spi_status[6] !== 1'b0)
        fail($sformatf("SPI status byte %02h of address %02h", spi_status, address));
      if (!read && seen[15:0] !== 16'h0000) fail($sformatf("SPI write to %02h returned data %04h", address, seen[15:0]));
      if (spi_status[5] && seen[15:0] !== 16'h0000) fail($sformatf("SPI access in core reset returned %04h", seen[15:0]));
    end
    #(SCLK_NS);
  endtask

  task automatic reg_write(int address, bit [15:0] data);
    spi_frame(0, address, data);
    if (!spi_status[5]) model.write_register(address, data);
  endtask

  task automatic reg_read(int address, output bit [15:0] value);
    spi_frame(1, address, 0);
    value = spi_value;
  endtask

  task automatic reg_expect(int address, bit [15:0] expected, string what = "");
    bit [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h %s reads %04h, expected %04h", address, what, value, expected));
  endtask

  // Write takes effect within 12 clk cycles of the 32nd edge.
  task automatic settle_write();
    clocks(14);
  endtask

  // RETURN PORT RECEIVER
  int        ready_mode = 0;          // 0 high, 1 random, 2 low
  int        ready_low_percent = 30;
  bit        monitor_on = 0;
  bit        ready_q1 = 1, ready_q2 = 1;
  bit [63:0] assembly = 0;
  int        assembly_count = 0;
  longint    last_byte_cycle = 0;
  longint    ret_valid_forbidden_from = -1;  // ret_valid must stay low from this cycle
  longint    ret_valid_forbidden_to = 0;     // to this one, while the port is held

  always @(posedge ret_clk) begin
    #1;
    case (ready_mode)
      0: ret_ready = 1;
      1: ret_ready = ($urandom % 100) >= ready_low_percent;
      default: ret_ready = 0;
    endcase
  end

  // Values seen at the falling edge are those transferred at the next rising edge.
  always @(negedge ret_clk) begin
    if (monitor_on && rst_n) begin
      if ($isunknown(ret_valid)) fail("ret_valid unknown");
      else if (ret_valid) begin
        if (!ready_q2) fail("ret_valid without ret_ready two edges before");
        if ($isunknown(ret_data) || $isunknown(ret_last)) fail("ret_data or ret_last unknown with ret_valid");
        if (ret_valid_forbidden_from >= 0 && cycle >= ret_valid_forbidden_from && cycle <= ret_valid_forbidden_to)
          fail("ret_valid while the return port is held in reset");
        last_byte_cycle = cycle;
        assembly = {assembly[55:0], ret_data};
        assembly_count++;
        if (ret_last) begin
          if (assembly_count != 8) begin
            fail($sformatf("ret_last with byte %0d of a return", assembly_count));
          end else begin
            model.return_word(assembly);
          end
          assembly_count = 0;
        end else if (assembly_count == 8) begin
          fail("eighth byte without ret_last");
          assembly_count = 0;
        end
      end
    end
    ready_q2 = ready_q1;
    ready_q1 = ret_ready;
  end

  // FIGURES AND END OF RUN
  int shot_cycles = -1;
  int drain_cycles = -1;
  int peak_lost_events = -1;

  task automatic finish_run();
    if (shot_cycles >= 0) $display("FIGURE shot_cycles %0d", shot_cycles);
    if (drain_cycles >= 0) $display("FIGURE drain_cycles %0d", drain_cycles);
    if (peak_lost_events >= 0 && in_spec) $display("FIGURE peak_lost_events %0d", peak_lost_events);
    $display("%0d ns: %s seed %0d, %0d headers, %0d column returns, %0d pixels lost, %0d events sent, %0d errors",
             $time, test_name, seed, model.headers, model.columns, model.lost_pixels, model.events_sent, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // BRING-UP
  task automatic wait_clear(int limit = 1400);
    bit [15:0] status;
    int start = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS %04h still shows reset or clearing after %0d cycles", status, cycle - start));
        break;
      end
    end while (status[2:0] != 0);
  endtask

  // Chip select and rst_n start with an edge, so that their resets act from any start state.
  task automatic power_on();
    spi_cs_n = 1;
    rst_n = 0;
    monitor_on = 0;
    #(period_ns * 10 + 3);
    monitor_on = 1;
    rst_n = 1;
    model.reset_registers();
    model.block(1);
    clocks(4);
    reg_expect(ID, 16'h4853, "ID");
    wait_clear();
    model.block(0);
    model.resync = 0;
  endtask

  // Entry of the facet table: valid, elevation, bin offset.
  function automatic bit [15:0] entry(bit valid, int elevation, int offset);
    return {valid, elevation[4:0], offset[9:0]};
  endfunction

  task automatic load_table(int facet, int first, int count, bit identity = 1);
    reg_write(TABLE_ADDR, facet * 32 + first);
    for (int c = first; c < first + count; c++) begin
      if (identity) reg_write(TABLE_DATA, entry(1, c, 0));
      else reg_write(TABLE_DATA, entry(($urandom % 8) != 0, $urandom % 32, int'($urandom % 61) - 30));
    end
  endtask

  task automatic set_facet(int facet, int skip, int pixels, int shots);
    reg_write(FACET_SHAPE + facet, {8'(pixels), 8'(skip)});
    reg_write(FACET_SHOTS + facet, 16'(shots));
  endtask

  // COUNTERS
  task automatic check_counters();
    bit [15:0] value[int];
    longint counted, in_pixels;
    for (int address = DROP_FULL; address <= PERF_DRAIN; address++) reg_read(address, value[address]);
    counted = value[DROP_FULL] + value[DROP_RESET] + value[DROP_TABLE] + value[DROP_INVALID] + value[DROP_RANGE]
            + value[DROP_BUSY] + value[DROP_TAIL] + value[EVENTS_IN];
    $display("%0d ns counters: full %0d reset %0d table %0d invalid %0d range %0d busy %0d tail %0d in %0d, pixels out %0d lost busy %0d return %0d, sent %0d",
             $time, value[DROP_FULL], value[DROP_RESET], value[DROP_TABLE], value[DROP_INVALID], value[DROP_RANGE],
             value[DROP_BUSY], value[DROP_TAIL], value[EVENTS_IN], value[PIXELS_OUT], value[LOST_BUSY], value[LOST_RETURN],
             model.events_sent);
    if (model.unknown_column_events != 0) fail($sformatf("bench sent %0d events on unwritten table entries", model.unknown_column_events));

    if (exact) begin
      if (16'(counted) != 16'(model.events_sent))
        fail($sformatf("events sent %0d, counted %0d", model.events_sent, counted));
      if (!allow_full && value[DROP_FULL] != 0) fail($sformatf("DROP_FULL %0d", value[DROP_FULL]));
      if (value[DROP_RESET] != 16'(model.drop_reset)) fail($sformatf("DROP_RESET %0d, expected %0d", value[DROP_RESET], model.drop_reset));
      if (value[DROP_TABLE] != 16'(model.drop_table)) fail($sformatf("DROP_TABLE %0d, expected %0d", value[DROP_TABLE], model.drop_table));
      if (value[DROP_INVALID] != 16'(model.drop_invalid)) fail($sformatf("DROP_INVALID %0d, expected %0d", value[DROP_INVALID], model.drop_invalid));
      if (value[DROP_RANGE] != 16'(model.drop_range)) fail($sformatf("DROP_RANGE %0d, expected %0d", value[DROP_RANGE], model.drop_range));
      if (value[DROP_TAIL] != 16'(model.drop_tail)) fail($sformatf("DROP_TAIL %0d, expected %0d", value[DROP_TAIL], model.drop_tail));
      in_pixels = model.pixel_events - (allow_full ? value[DROP_FULL] : 0);
      if (16'(value[EVENTS_IN] + value[DROP_BUSY]) != 16'(in_pixels))
        fail($sformatf("EVENTS_IN %0d + DROP_BUSY %0d, expected %0d", value[EVENTS_IN], value[DROP_BUSY], in_pixels));
      if (value[LOST_BUSY] == 0 && value[DROP_BUSY] != 0) fail($sformatf("DROP_BUSY %0d with no pixel lost busy", value[DROP_BUSY]));
      if (value[LOST_BUSY] + value[LOST_RETURN] != model.lost_pixels)
        fail($sformatf("pixels lost busy %0d and return %0d, headers and tail show %0d", value[LOST_BUSY], value[LOST_RETURN], model.lost_pixels));
      if (model.lost_in_headers > model.lost_pixels)
        fail($sformatf("headers report %0d pixels lost, %0d missing", model.lost_in_headers, model.lost_pixels));
      if (value[PIXELS_OUT] != model.headers) fail($sformatf("PIXELS_OUT %0d, headers received %0d", value[PIXELS_OUT], model.headers));
    end else begin
      if (counted > model.events_sent || model.events_sent - counted > 400 * inexact_resets)
        fail($sformatf("events sent %0d, counted %0d across %0d resets", model.events_sent, counted, inexact_resets));
    end

    if (value[PERF_DRAIN] > 2400) fail($sformatf("PERF_DRAIN_MAX %0d", value[PERF_DRAIN]));
    if (int'(value[PERF_DRAIN]) > drain_cycles) drain_cycles = value[PERF_DRAIN];
    if (in_spec && int'(value[PERF_SHOT_MAX]) + 7 > shot_cycles) shot_cycles = int'(value[PERF_SHOT_MAX]) + 7;
    if (in_spec) peak_lost_events = value[DROP_FULL];
  endtask

  // Wait until both buffers are free and the port has been quiet, then count tail losses.
  task automatic wait_idle(int limit = 8000);
    bit [15:0] status;
    int start = cycle;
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

  // STIMULUS
  typedef struct {
    int elevation;
    int bin;
    int count;
  } bin_count_t;

  function automatic void add_events(ref bit [15:0] events[$], input int column, input int bin, input int count);
    repeat (count) events.push_back(event_word(column, bin));
  endfunction

  // Target echo: a few bins around a range per column, with noise.
  function automatic void target_events(ref bit [15:0] events[$], input int count, input int columns, input int spread);
    int column, bin;
    repeat (count) begin
      column = $urandom % columns;
      if ($urandom % 4 == 0) bin = $urandom % 512;
      else bin = (column * 13 + 40 + $urandom % spread) % 512;
      events.push_back(event_word(column, bin));
    end
  endfunction

  // Light stationary shots: the same bins every shot.
  function automatic void stationary_events(ref bit [15:0] events[$], input int columns);
    for (int column = 0; column < columns; column++) begin
      events.push_back(event_word(column, 100 + column * 7));
      events.push_back(event_word(column, 101 + column * 7));
    end
  endfunction

  // Spread a histogram over shots of at most 128 events, in random order.
  task automatic send_histogram(bin_count_t counts[$], int shot_count, int spacing, bit facet_first, int facet_number);
    bit [15:0] all[$];
    bit [15:0] shot[$];
    int per_shot;
    foreach (counts[i]) add_events(all, counts[i].elevation, counts[i].bin, counts[i].count);
    all.shuffle();
    per_shot = (all.size() + shot_count - 1) / shot_count;
    if (per_shot > 128) fail("bench: histogram needs more than 128 events a shot");
    for (int s = 0; s < shot_count; s++) begin
      shot.delete();
      for (int i = 0; i < per_shot && all.size() > 0; i++) shot.push_back(all.pop_front());
      link_shot_events(facet_first && s == 0, facet_number, shot, spacing);
    end
  endtask

  // FACET CACHE
  // A facet strobe whose cache reload meets a write of an unchanged table entry a few cycles later.
  // The strobe reaches the pins about lead cycles ahead of the 32nd SPI edge.
  task automatic facet_under_write(int facet, int column, real lead);
    int address = facet * 32 + column;
    reg_write(TABLE_ADDR, address);
    fork
      reg_write(TABLE_DATA, model.table_entry[address]);
      begin
        #(1260.0 - lead * period_ns);
        link_strobe(1, facet, 300);
      end
    join
  endtask

  // Shots with two events on every column.
  task automatic all_column_shots(int facet, int count);
    bit [15:0] events[$];
    for (int s = 0; s < count; s++) begin
      events.delete();
      for (int c = 0; c < 32; c++) add_events(events, c, 100 + 9 * c + s % 3, 2);
      link_shot_events(0, facet, events, 300);
    end
  endtask

  // SHOT TIME BY BANK AND BIN
  // A pattern beat names the word on each lane, or none (-1).
  typedef struct {
    int a;
    int b;
  } word_pair_t;

  int pattern_shots = 32;             // shots sent since the last facet strobe

  // Word w of a bank lies at elevation bank + 4 * (w % 8), bins 4 * (24 + w / 8) onwards.
  function automatic bit [15:0] pattern_event(int word, int bank, int position);
    return event_word(bank + 4 * (word % 8), 4 * (24 + word / 8) + position);
  endfunction

  // PERF_SHOT_MAX of one shot alone, every shot inside one pixel of 32 shots.
  task automatic timed_shot(word_pair_t beats[$], int bank, int position, output int cycles);
    bit [15:0] value;
    bit [15:0] a_data, b_data;
    if (pattern_shots >= 31) begin
      link_strobe(1, 0, 150);
      pattern_shots = 0;
    end
    reg_write(PERF_SHOT_MAX, 0);
    settle_write();
    foreach (beats[i]) begin
      a_data = beats[i].a >= 0 ? pattern_event(beats[i].a, bank, position) : 16'h0000;
      b_data = beats[i].b >= 0 ? pattern_event(beats[i].b, bank, position) : 16'h0000;
      link_beat(0, 0, i == 0, beats[i].a >= 0, a_data, beats[i].b >= 0, b_data);
    end
    link_idle(150 - beats.size());
    pattern_shots++;
    reg_read(PERF_SHOT_MAX, value);
    cycles = value;
  endtask

  // The same traffic in any bank and at any bin of its words takes the same time. A link clock slip
  // inside a pattern changes its time too, so a shot off the common value is measured once more.
  task automatic pattern_timing(string name, word_pair_t beats[$], int banks, int positions, output int cycles);
    int value[16];
    int votes[int];
    int again;
    string seen = "";
    for (int bank = 0; bank < banks; bank++)
      for (int position = 0; position < positions; position++) begin
        timed_shot(beats, bank, position, value[bank * positions + position]);
        seen = {seen, $sformatf(" %0d", value[bank * positions + position])};
      end
    for (int k = 0; k < banks * positions; k++) votes[value[k]]++;
    cycles = value[0];
    foreach (votes[v]) if (votes[v] > votes[cycles]) cycles = v;
    $display("%0d ns shot time of %s by bank and bin:%s", $time, name, seen);

    for (int k = 0; k < banks * positions; k++)
      if (value[k] != cycles) begin
        timed_shot(beats, k / positions, k % positions, again);
        if (again != cycles)
          fail($sformatf("shot time of %s in bank %0d at bin %0d: %0d and %0d, the others %0d",
                         name, k / positions, k % positions, value[k], again, cycles));
      end
  endtask

  // TESTS
  // Identity table, one facet. The power window holds the link at two events a cycle for six shot periods
  // while the previous pixel drains: lane A takes even columns and lane B odd ones, so each bank gets one
  // event every two cycles, at distinct random words, and every bank SRAM is busy in every cycle.
  task automatic test_workload();
    bit [15:0] events[$];
    in_spec = 0;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 1, 3, 10);
    load_table(0, 0, 32);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    link_strobe(1, 0, 300);
    for (int s = 0; s < 30; s++) begin
      if (s == 10) $display("FIGURE window_start_ns %0d", $time);
      if (s == 16) $display("FIGURE window_end_ns %0d", $time);
      events.delete();
      if (s >= 10 && s < 16) begin
        for (int i = 0; i < 600; i++)
          events.push_back(event_word(i % 32, $urandom % 512));
      end else begin
        for (int i = 0; i < 128; i++)
          events.push_back(event_word(i % 32, ($urandom % 3 == 0) ? $urandom % 512 : 60 + (i % 32) * 11 + $urandom % 5));
      end
      link_shot_events(0, 0, events, 300);
    end
    link_strobe(0, 0, 10);

    wait_idle();
    check_counters();

    // table readback and counter clears
    reg_write(TABLE_ADDR, 3);
    reg_expect(TABLE_DATA, entry(1, 3, 0), "TABLE_DATA 3");
    for (int address = DROP_FULL; address <= PERF_DRAIN; address++) begin
      reg_write(address, 16'($urandom));
      reg_expect(address, 0, "counter after a clear");
    end
  endtask

  // Shots of 128 events that load one column, one bank or one word.
  task automatic test_worst();
    bit [15:0] events[$];
    bit [15:0] perf_value;
    int column, bin;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 2, 8);
    load_table(0, 0, 32);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    for (int s = 0; s < 16; s++) begin
      events.delete();
      column = $urandom % 32;
      bin = $urandom % 128 * 4;
      case (s % 8)
        0: for (int i = 0; i < 128; i++) events.push_back(event_word(column, i * 4));
        1: add_events(events, column, bin, 128);
        2: for (int e = 0; e < 8; e++) for (int b = 0; b < 16; b++) events.push_back(event_word(e * 4, b * 32));
        3: for (int i = 0; i < 128; i++) events.push_back(event_word(column, bin + i % 4));
        4: repeat (128) events.push_back(event_word($urandom % 32, $urandom % 512));
        5: for (int e = 0; e < 4; e++) for (int b = 0; b < 32; b++) events.push_back(event_word(e * 8, b * 16));
        6: for (int i = 0; i < 64; i++) begin
             events.push_back(event_word(column, (i * 8) % 512));
             events.push_back(event_word(column, (i * 8) % 512));
           end
        7: for (int i = 0; i < 128; i++) events.push_back(event_word(column, i));
      endcase
      link_shot_events(s == 0, 0, events, 300);
    end
    link_strobe(0, 0, 10);
    wait_idle();
    check_counters();

    // A bank retires at most one increment every two cycles, so 128 events at distinct words of one bank
    // keep the datapath busy for at least 250 cycles; then every bank takes a burst on one word.
    set_facet(0, 0, 1, 8);
    for (int bank = 0; bank < 4; bank++) begin
      reg_write(PERF_SHOT_MAX, 0);
      events.delete();
      for (int i = 0; i < 128; i++) events.push_back(event_word(bank, i * 4));
      link_shot_events(bank == 0, 0, events, 400);
      reg_read(PERF_SHOT_MAX, perf_value);
      if (perf_value < 250 || perf_value + 7 > 300)
        fail($sformatf("bank %0d: PERF_SHOT_MAX %0d for 128 events at distinct words", bank, perf_value));
      if (int'(perf_value) + 7 > shot_cycles) shot_cycles = int'(perf_value) + 7;
    end
    for (int bank = 0; bank < 4; bank++) begin
      events.delete();
      add_events(events, bank + 4, 37 + bank * 50, 128);
      link_shot_events(0, 0, events, 300);
    end
    link_strobe(0, 0, 10);
    wait_idle();
    check_counters();
    if (shot_cycles > 300) fail($sformatf("shot retired after %0d cycles", shot_cycles));

    // Table writes land while the cache of an out-of-order facet is still loading. Every column must
    // keep its own entry, and the caches loaded in the background must serve the facets in order after it.
    reg_write(FACETS, 3);
    set_facet(1, 0, 1, 8);
    set_facet(2, 0, 1, 8);
    set_facet(3, 1, 1, 8);
    reg_write(TABLE_ADDR, 32);
    for (int c = 0; c < 32; c++) reg_write(TABLE_DATA, entry(1, 31 - c, 5));
    for (int c = 0; c < 32; c++) reg_write(TABLE_DATA, entry(1, (c + 9) % 32, -3));
    facet_under_write(2, 20, 3.5);
    all_column_shots(2, 2);
    link_strobe(1, 0, 300);
    all_column_shots(0, 2);
    link_strobe(1, 1, 300);
    all_column_shots(1, 2);
    facet_under_write(0, 9, 7.5);
    all_column_shots(0, 2);
    facet_under_write(2, 27, 5.5);
    all_column_shots(2, 2);
    link_strobe(1, 3, 10);
    wait_idle();
    check_counters();
  endtask

  // Stationary target across pixel and facet boundaries, facets in and out of order.
  task automatic test_pixels();
    bit [15:0] events[$];
    bit [15:0] lost_before, lost_after;
    power_on();
    reg_write(FACETS, 3);
    set_facet(0, 1, 2, 8);
    set_facet(1, 0, 1, 9);
    set_facet(2, 2, 2, 8);
    set_facet(5, 0, 2, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_ADDR, 32);
    for (int c = 0; c < 8; c++) reg_write(TABLE_DATA, entry(1, c + 8, 3));
    reg_write(TABLE_ADDR, 64);
    for (int c = 0; c < 8; c++) reg_write(TABLE_DATA, entry(c != 7, 31 - c, -5));
    reg_write(TABLE_ADDR, 5 * 32);
    for (int c = 0; c < 8; c++) reg_write(TABLE_DATA, entry(1, c, c == 6 ? 500 : -120));
    reg_write(TABLE_CTRL, 1);
    settle_write();
    stationary_events(events, 8);

    // events before the first facet count as reset drops
    link_shot_events(0, 0, events, 40);

    // first facet after reset, then the tail
    for (int s = 0; s < 18; s++) link_shot_events(s == 0, 0, events, 300);
    // in order, one pixel of nine shots
    for (int s = 0; s < 9; s++) link_shot_events(s == 0, 1, events, 300);
    // out of order, cut early after five shots of pixel 0
    for (int s = 0; s < 6; s++) link_shot_events(s == 0, 0, events, 300);
    // facet number above FACETS, its second pixel cut after two shots
    for (int s = 0; s < 10; s++) link_shot_events(s == 0, 5, events, 300);
    // expected facet after it is 0
    for (int s = 0; s < 3; s++) link_shot_events(s == 0, 0, events, 300);
    // facet 2 skips its first two shots
    for (int s = 0; s < 2; s++) link_shot_events(s == 0, 2, events, 300);

    // table writes in mid-facet must reach the current facet's cache and the next facet's
    reg_write(TABLE_ADDR, 64 + 3);
    reg_write(TABLE_DATA, entry(1, 17, 9));
    reg_write(TABLE_ADDR, 4);
    reg_write(TABLE_DATA, entry(1, 22, -9));
    clocks(40);
    for (int s = 0; s < 4; s++) link_shot_events(0, 2, events, 300);
    for (int s = 0; s < 18; s++) link_shot_events(s == 0, 0, events, 300);

    // facets of 100 shots with twelve pixels of eight: the four tail shots leave time for the drain,
    // so the next facet's first pixel finds a free buffer
    wait_idle();
    reg_read(LOST_BUSY, lost_before);
    set_facet(1, 0, 12, 8);
    set_facet(2, 0, 12, 8);
    for (int facet = 1; facet <= 2; facet++)
      for (int s = 0; s < 100; s++) link_shot_events(s == 0, facet, events, 300);
    wait_idle();
    reg_read(LOST_BUSY, lost_after);
    if (lost_after != lost_before) fail($sformatf("%0d pixels lost busy with 100-shot facets", lost_after - lost_before));
    check_counters();
  endtask

  // Peak windows: overlaps, ties, edges and empty columns.
  task automatic test_peaks();
    bin_count_t counts[$];
    bit [15:0] events[$];
    int values_0[5] = '{10, 60, 100, 60, 10};
    int values_1[7] = '{25, 0, 25, 0, 35, 0, 35};
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 3, 8);
    load_table(0, 0, 32);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    foreach (values_0[i]) counts.push_back('{0, 99 + i, values_0[i]});
    counts.push_back('{0, 300, 20});
    counts.push_back('{0, 301, 40});
    counts.push_back('{0, 302, 20});
    foreach (values_1[i]) counts.push_back('{1, 10 + i, values_1[i]});
    for (int b = 0; b < 3; b++) begin
      counts.push_back('{2, 50 + b, 5});
      counts.push_back('{2, 200 + b, 5});
      counts.push_back('{2, 400 + b, 5});
      counts.push_back('{3, 509 + b, 7});
    end
    counts.push_back('{3, 0, 3});
    counts.push_back('{3, 1, 3});
    for (int b = 20; b < 26; b++) counts.push_back('{4, b, 9});
    counts.push_back('{5, 511, 1});
    counts.push_back('{6, 0, 1});
    counts.push_back('{7, 3, 2});
    counts.push_back('{7, 4, 2});
    for (int c = 8; c < 32; c++)
      repeat (2) counts.push_back('{c, $urandom % 512, 1 + $urandom % 4});
    send_histogram(counts, 8, 300, 1, 0);

    for (int s = 0; s < 8; s++) begin
      events.delete();
      repeat (100 + $urandom % 29) events.push_back(event_word($urandom % 32, 200 + $urandom % 40));
      link_shot_events(0, 0, events, 300);
    end
    for (int s = 0; s < 9; s++) link_strobe(0, 0, 300);

    wait_idle();
    check_counters();

    // shot time of small patterns, alike in every bank and bin of a word
    set_facet(0, 0, 1, 32);
    begin
      word_pair_t beats[$];
      int single, pair, value;
      beats = '{'{0, -1}};
      pattern_timing("one increment", beats, 4, 1, single);
      beats = '{'{0, 1}};
      pattern_timing("two words in one beat", beats, 4, 1, pair);
      if (pair != single + 1)
        fail($sformatf("shot time %0d for two words of one bank, %0d for one: slot B must write one cycle after slot A", pair, single));
      for (int n = 5; n <= 9; n += 2) begin
        beats.delete();
        repeat (n) beats.push_back('{0, 0});
        pattern_timing($sformatf("%0d beats on one word", n), beats, 4, 4, value);
      end
      for (int n = 7; n <= 10; n += 3) begin
        beats = '{'{1, 2}};
        repeat (n) beats.push_back('{0, 0});
        pattern_timing($sformatf("two words then %0d beats on one word", n), beats, 4, 4, value);
      end
      beats = '{'{1, 2}, '{3, 4}};
      repeat (8) beats.push_back('{0, 0});
      pattern_timing("four words then 8 beats on one word", beats, 4, 4, value);
      beats.delete();
      for (int i = 0; i < 6; i++) beats.push_back('{0, 1 + i});
      pattern_timing("one word on lane A beside 6 others", beats, 4, 4, value);
    end
    set_facet(0, 1, 1, 32);
    link_strobe(1, 0, 10);
    wait_idle();
    check_counters();
  endtask

  // Two columns feed one bin past 65,535, then a flood overflows the link FIFO.
  task automatic test_saturate();
    bit [15:0] events[$];
    bit [15:0] full, value;
    in_spec = 0;
    allow_full = 1;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 2, 8);
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 3, 0));
    reg_write(TABLE_DATA, entry(1, 3, 1));
    reg_write(TABLE_DATA, entry(1, 9, 0));
    reg_write(TABLE_CTRL, 1);
    settle_write();

    link_beat(1, 0, 1, 0, 0, 1, event_word(1, 200));
    repeat (32800) link_beat(0, 0, 0, 1, event_word(0, 201), 1, event_word(1, 200));
    link_idle(600);
    reg_read(DROP_FULL, full);
    if (full > 1000) fail($sformatf("DROP_FULL %0d on one bin", full));
    if (model.open_pixel != null) model.open_pixel.counts[3 * 512 + 201] -= full;

    add_events(events, 0, 200, 5);
    add_events(events, 0, 203, 3);
    add_events(events, 1, 400, 2);
    link_shot_events(0, 0, events, 100);
    for (int s = 0; s < 6; s++) link_strobe(0, 0, 100);

    // Shot strobes must pass a full FIFO, so only the histogram of this pixel is unknown.
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 250; i++)
        link_beat(0, 0, i == 0, 1, event_word(2, (i * 8) % 512), 1, event_word(2, (i * 8 + 4) % 512));
      if (s == 0) model.open_pixel.tainted = 1;
    end

    // a long overrun takes each lane's drop count past 16,384
    for (int i = 0; i < 24000; i++)
      link_beat(0, 0, 0, 1, event_word(2, (i * 8) % 512), 1, event_word(2, (i * 8 + 4) % 512));
    link_idle(600);
    reg_read(DROP_FULL, value);
    $display("%0d ns DROP_FULL %0d after the flood, %0d before", $time, value, full);
    if (value <= full) fail("the flood overflowed no FIFO entry");
    link_strobe(0, 0, 10);

    wait_idle();
    check_counters();
  endtask

  // Random ret_ready, then back-pressure long enough to lose pixels.
  task automatic test_retport();
    bit [15:0] events[$];
    bit [15:0] lost;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 6, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    ready_mode = 1;
    ready_low_percent = 40;
    for (int s = 0; s < 48; s++) begin
      if (s == 14) ready_mode = 2;
      if (s == 46) ready_mode = 1;
      events.delete();
      target_events(events, 24 + $urandom % 40, 8, 4);
      link_shot_events(s == 0, 0, events, 300);
    end
    link_strobe(0, 0, 10);
    clocks(3000);
    ready_mode = 0;

    wait_idle(12000);
    check_counters();
    reg_read(LOST_RETURN, lost);
    if (lost == 0) fail("back-pressure lost no pixel");
  endtask

  // Register map, readback, short frames and SPI at every phase of clk.
  task automatic test_spi();
    bit [15:0] value, status;
    bit [15:0] written[int];
    int unlisted[6] = '{'h0B, 'h0F, 'h2D, 'h30, 'h55, 'h7F};
    power_on();

    // reset values
    reg_expect(CONTROL, 0, "CONTROL");
    reg_expect(FACETS, 8, "FACETS");
    reg_expect(TABLE_ADDR, 0, "TABLE_ADDR");
    reg_expect(TABLE_CTRL, 0, "TABLE_CTRL");
    reg_expect(BIST_CTRL, 0, "BIST_CTRL");
    reg_expect(BIST_FAIL, 0, "BIST_FAIL");
    reg_expect(BIST_SELECT, 0, "BIST_SELECT");
    reg_expect(BIST_ADDR, 0, "BIST_ADDR");
    for (int f = 0; f < 8; f++) begin
      reg_expect(FACET_SHAPE + f, 16'hFF00, "FACET_SHAPE");
      reg_expect(FACET_SHOTS + f, 8, "FACET_SHOTS");
    end
    for (int a = DROP_FULL; a <= PERF_DRAIN; a++) reg_expect(a, 0, "counter");
    reg_read(STATUS, status);
    if (status != 0) fail($sformatf("STATUS %04h after reset", status));

    // unlisted addresses
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 16'hFFFF);
      reg_expect(unlisted[i], 0, "unlisted");
    end
    reg_write(ID, 0);
    reg_expect(ID, 16'h4853, "ID after write");

    // clamps and unused bits
    reg_write(FACETS, 0);  reg_expect(FACETS, 1, "FACETS 0");
    reg_write(FACETS, 9);  reg_expect(FACETS, 8, "FACETS 9");
    reg_write(FACETS, 16'hFFF5); reg_expect(FACETS, 5, "FACETS 5");
    reg_write(FACET_SHAPE + 3, 16'h0007); reg_expect(FACET_SHAPE + 3, 16'h0107, "PIXELS 0");
    reg_write(FACET_SHOTS + 2, 3);  reg_expect(FACET_SHOTS + 2, 8, "SHOTS 3");
    reg_write(FACET_SHOTS + 2, 40); reg_expect(FACET_SHOTS + 2, 32, "SHOTS 40");
    reg_write(FACET_SHOTS + 2, 16'hFFD4); reg_expect(FACET_SHOTS + 2, 20, "SHOTS 20");
    reg_write(BIST_SELECT, 16'hFFF9); reg_expect(BIST_SELECT, 9, "BIST_SELECT");
    reg_write(TABLE_CTRL, 16'hFFFE); reg_expect(TABLE_CTRL, 0, "TABLE_CTRL");

    // table address increments and wraps
    reg_write(TABLE_ADDR, 16'hFFFA);
    reg_expect(TABLE_ADDR, 16'h00FA, "TABLE_ADDR");
    for (int i = 0; i < 8; i++) reg_write(TABLE_DATA, 16'h1234 + i * 16'h1111);
    reg_expect(TABLE_ADDR, 2, "TABLE_ADDR after wrap");
    reg_write(TABLE_ADDR, 16'h00FB);
    reg_expect(TABLE_DATA, 16'h1234 + 16'h1111, "TABLE_DATA");
    reg_expect(TABLE_DATA, 16'h1234 + 16'h1111, "TABLE_DATA read again");
    reg_write(TABLE_ADDR, 1);
    reg_expect(TABLE_DATA, 16'h1234 + 7 * 16'h1111, "TABLE_DATA wrapped");

    // frames with fewer than 32 edges write nothing
    spi_frame(0, FACETS, 3, 31);
    spi_frame(0, FACETS, 4, 17);
    spi_frame(0, FACETS, 6, 1);
    reg_expect(FACETS, 5, "FACETS after short frames");

    // part resets show in STATUS and in the status byte
    reg_write(CONTROL, 16'hFFFF);
    reg_expect(CONTROL, 7, "CONTROL");
    reg_read(STATUS, status);
    if (status[2:0] != 3'b111 || spi_status[2:0] != 3'b111 || spi_status[5])
      fail($sformatf("STATUS %04h status byte %02h with every part held", status, spi_status));
    // The datapath reset also holds the link FIFO, so bit 0 may show it.
    reg_write(CONTROL, 2);
    reg_read(STATUS, status);
    if (status[2:1] != 2'b01 || spi_status[2:1] != 2'b01 || status[0] != spi_status[0])
      fail($sformatf("STATUS %04h status byte %02h with the datapath held", status, spi_status));
    reg_write(CONTROL, 0);
    model.block(1);
    wait_clear();
    model.block(0);

    // counters clear on a write of any value
    link_beat(0, 0, 1, 1, event_word(1, 1), 1, event_word(2, 2));
    link_beat(0, 0, 0, 0, 0, 1, event_word(3, 3));
    link_idle(20);
    reg_expect(DROP_RESET, 3, "DROP_RESET");
    reg_write(DROP_RESET, 16'hABCD);
    reg_expect(DROP_RESET, 0, "DROP_RESET after clear");
    model.drop_reset -= 3;
    model.events_sent -= 3;

    // every phase of clk against spi_sclk
    for (int k = 0; k < 24; k++) begin
      int address = FACET_SHAPE + k % 8;
      bit [15:0] data = 16'($urandom);
      @(posedge clk);
      #(period_ns * k / 24.0);
      reg_write(address, data);
      written[address] = model.readback(address, data);
      #(period_ns * ((k * 7) % 24) / 24.0);
      reg_expect(address, written[address], "FACET_SHAPE at a phase");
    end
    for (int k = 0; k < 12; k++) begin
      @(posedge clk);
      #(period_ns * (2 * k + 1) / 24.0);
      reg_write(FACET_SHOTS + k % 8, 8 + k);
      @(posedge clk);
      #(period_ns * (23 - 2 * k) / 24.0);
      reg_expect(FACET_SHOTS + k % 8, 8 + k, "FACET_SHOTS at a phase");
    end
    check_counters();
  endtask

  // BIST refused under traffic, a full pass, then traffic once the table is written again.
  task automatic test_bist();
    bit [15:0] events[$];
    bit [15:0] value, status;
    bit seen_running;
    int start;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 1, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    fork
      for (int s = 0; s < 9; s++) begin
        events.delete();
        target_events(events, 60, 8, 3);
        link_shot_events(s == 0, 0, events, 300);
      end
      begin
        clocks(600);
        reg_write(BIST_CTRL, 1);
        reg_read(BIST_CTRL, value);
        if (!value[8]) fail($sformatf("BIST start under traffic not refused, BIST_CTRL %04h", value));
        reg_read(STATUS, status);
        if (status[5:4] != 0) fail($sformatf("STATUS %04h after a refused BIST start", status));
        reg_expect(TABLE_CTRL, 1, "TABLE_CTRL after refusal");
      end
    join
    wait_idle();
    check_counters();

    // full pass with every part held
    reg_write(CONTROL, 7);
    model.block(1);
    reg_write(BIST_CTRL, 1);
    start = cycle;
    do begin
      reg_read(STATUS, status);
      if (status[4]) seen_running = 1;
      if (cycle - start > 45000) begin
        fail($sformatf("BIST not done after %0d cycles, STATUS %04h", cycle - start, status));
        break;
      end
    end while (!status[5]);
    $display("%0d ns BIST done after about %0d cycles, STATUS %04h", $time, cycle - start, status);
    if (!seen_running) fail("STATUS never showed BIST running");
    if (status[3]) fail("BIST failed");
    if (status[6]) fail("TABLE_LOADED still set after BIST");
    if (spi_status[4] || spi_status[3]) fail($sformatf("status byte %02h after BIST", spi_status));
    reg_expect(BIST_FAIL, 0, "BIST_FAIL");
    reg_expect(TABLE_CTRL, 0, "TABLE_CTRL after BIST");
    reg_read(BIST_CTRL, value);
    if (value[8]) fail("accepted BIST start shows as refused");
    model.table_loaded = 0;
    foreach (model.table_known[i]) model.table_known[i] = 0;
    // no SRAM failed, so no first failing address was recorded
    for (int sram = 0; sram < 10; sram++) begin
      reg_write(BIST_SELECT, sram);
      reg_expect(BIST_ADDR, 0, $sformatf("BIST_ADDR of SRAM %0d after a clean pass", sram));
    end
    reg_expect(BIST_SELECT, 9, "BIST_SELECT");

    // a second pass shows running and not done until it ends
    reg_write(BIST_CTRL, 1);
    reg_read(STATUS, status);
    if (status[5] || !status[4]) fail($sformatf("STATUS %04h just after a second BIST start", status));
    start = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - start > 45000) begin
        fail($sformatf("second BIST not done after %0d cycles, STATUS %04h", cycle - start, status));
        break;
      end
    end while (!status[5]);
    if (status[3]) fail("second BIST failed");

    // traffic is dropped for the table until it is written
    reg_write(CONTROL, 0);
    wait_clear();
    model.block(0);
    model.resync = 0;
    for (int s = 0; s < 3; s++) begin
      events.delete();
      target_events(events, 30, 8, 3);
      link_shot_events(s == 0, 0, events, 300);
    end
    reg_expect(DROP_TABLE, 16'(model.drop_table), "DROP_TABLE after BIST");
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    clocks(20);
    for (int s = 0; s < 10; s++) begin
      events.delete();
      target_events(events, 40, 8, 3);
      link_shot_events(s == 0, 0, events, 300);
    end
    wait_idle();
    check_counters();
  endtask

  // Traffic that keeps running under the resets.
  bit traffic_on = 0;
  bit want_facet = 0;

  task automatic background_traffic();
    bit [15:0] events[$];
    int shot = 0;
    while (traffic_on) begin
      events.delete();
      target_events(events, 20 + $urandom % 30, 8, 4);
      if (want_facet || shot % 20 == 0) begin
        want_facet = 0;
        link_shot_events(1, 0, events, 300);
      end else begin
        link_shot_events(0, 0, events, 300);
      end
      shot++;
    end
  endtask

  // Each reset alone in mid-traffic, at its minimum length.
  task automatic test_resets();
    bit [15:0] value, status;
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 255, 8);
    set_facet(1, 255, 1, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    ready_mode = 1;
    ready_low_percent = 20;
    traffic_on = 1;

    fork
      background_traffic();
      begin
        clocks(3000);

        // link reset
        exact = 0;
        inexact_resets++;
        reg_write(CONTROL, 1);
        model.block(1);
        reg_write(CONTROL, 0);
        reg_read(STATUS, status);
        if (status[0]) fail($sformatf("STATUS %04h just after the link reset ended", status));
        model.block(0);
        clocks(50);
        want_facet = 1;
        clocks(4000);

        // datapath reset
        inexact_resets++;
        reg_write(CONTROL, 2);
        model.block(1);
        reg_write(CONTROL, 0);
        reg_read(STATUS, status);
        if (status[0] || status[2]) fail($sformatf("STATUS %04h just after the datapath reset ended", status));
        wait_clear();
        model.block(0);
        clocks(50);
        want_facet = 1;
        clocks(4000);

        // return port reset
        ready_mode = 0;
        reg_write(CONTROL, 4);
        ready_mode = 2;
        reg_write(CONTROL, 0);
        assembly_count = 0;
        model.return_reset();
        ready_mode = 1;
        reg_read(STATUS, status);
        if (status[2]) fail($sformatf("STATUS %04h just after the return port reset ended", status));
        clocks(3000);

        // chip select cuts a write
        reg_read(FACETS, value);
        spi_frame(0, FACETS, 3, 24);
        reg_expect(FACETS, value, "FACETS after a cut frame");
        spi_frame(0, FACET_SHOTS + 7, 20, 31);
        reg_expect(FACET_SHOTS + 7, 8, "FACET_SHOTS after a cut frame");

        // return port reset while the receiver holds ret_ready low in mid-return
        ready_mode = 0;
        wait (assembly_count >= 2 && assembly_count <= 5);
        ready_mode = 2;
        $display("%0d ns return port reset with ret_ready low after byte %0d of a return", $time, assembly_count);
        reg_write(CONTROL, 4);
        ret_valid_forbidden_from = spi_done_cycle + 12 + 32 + 4;
        ret_valid_forbidden_to = ret_valid_forbidden_from + 100000;
        reg_read(STATUS, status);
        if (!status[2]) fail($sformatf("STATUS %04h with the return port held", status));
        wait (cycle >= ret_valid_forbidden_from);

        // past the bound the cut return is gone, and the port stays quiet even with ret_ready high
        assembly_count = 0;
        model.return_reset();
        ready_mode = 0;
        clocks(40);
        ret_valid_forbidden_to = cycle + 120;
        reg_write(CONTROL, 0);
        ready_mode = 1;
        clocks(6000);
        traffic_on = 0;
      end
    join
    link_strobe(1, 1, 10);
    ready_mode = 0;
    wait_idle(12000);
    if (model.resync) fail("no clean pixel returned after the last reset");
    if (model.expect_header) fail("no return after the return port reset");
    check_counters();
  endtask

  // rst_n in mid-traffic, then every reset together from a random state.
  task automatic test_powerup();
    bit [15:0] value;
    bit [15:0] events[$];
    power_on();
    reg_write(FACETS, 1);
    set_facet(0, 0, 255, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    ready_mode = 1;
    traffic_on = 1;

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reg_write(CONTROL, 16'($urandom));
        ready_mode = 2;
      end
      fork
        background_traffic();
        begin
          clocks(2500 + $urandom % 1000);
          fork
            if (round == 1) spi_frame(0, FACETS, 16'($urandom), 20);
            begin
              if (round == 1) #($urandom % 700);
              rst_n = 0;
              #(8 * link_period_ns + 0.01);
              rst_n = 1;
              traffic_on = 0;
              model.hard_reset();
              assembly_count = 0;
              ready_mode = 1;
            end
          join

          // an access at once after the release
          spi_frame(1, ID, 0);
          if (!spi_status[5] && spi_value != 16'h4853) fail($sformatf("ID %04h just after rst_n", spi_value));
        end
      join
      reg_expect(CONTROL, 0, "CONTROL after rst_n");
      reg_expect(FACETS, 8, "FACETS after rst_n");
      reg_expect(TABLE_CTRL, 0, "TABLE_CTRL after rst_n");
      reg_expect(FACET_SHAPE, 16'hFF00, "FACET_SHAPE after rst_n");
      reg_expect(EVENTS_IN, 0, "EVENTS_IN after rst_n");
      wait_clear();
      model.block(0);

      reg_write(FACETS, 1);
      set_facet(0, 0, 255, 8);
      load_table(0, 0, 8);
      reg_write(TABLE_CTRL, 1);
      settle_write();
      traffic_on = 1;
    end
    traffic_on = 0;

    // an access during rst_n changes nothing
    rst_n = 0;
    #(SCLK_NS);
    spi_frame(0, FACETS, 3);
    if (!spi_status[5]) fail($sformatf("status byte %02h during rst_n", spi_status));
    rst_n = 1;
    model.hard_reset();
    wait_clear();
    model.block(0);
    reg_expect(FACETS, 8, "FACETS after a write during rst_n");

    reg_write(FACETS, 2);
    set_facet(0, 1, 2, 8);
    set_facet(1, 0, 1, 8);
    load_table(0, 0, 8);
    load_table(1, 0, 8, 0);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    for (int s = 0; s < 17; s++) begin
      events.delete();
      target_events(events, 40, 8, 3);
      link_shot_events(s == 0, 0, events, 300);
    end
    for (int s = 0; s < 9; s++) begin
      events.delete();
      target_events(events, 40, 8, 3);
      link_shot_events(s == 0, 1, events, 300);
    end
    wait_idle();
    check_counters();
  endtask

  // Random table, shapes, facet order and receiver.
  task automatic test_random();
    bit [15:0] events[$];
    int facet_count = 1 + $urandom % 2;
    int facet = 0;
    int shots_left;
    power_on();
    reg_write(FACETS, facet_count);
    for (int f = 0; f < 2; f++) begin
      set_facet(f, $urandom % 3, 1 + $urandom % 3, 8 + $urandom % 4);
      load_table(f, 0, 8, 0);
    end
    reg_write(TABLE_CTRL, 1);
    settle_write();
    ready_mode = 1;
    ready_low_percent = $urandom % 50;

    repeat (4) begin
      shots_left = 4 + $urandom % 24;
      for (int s = 0; s < shots_left; s++) begin
        events.delete();
        repeat ($urandom % 129) begin
          case ($urandom % 4)
            0: events.push_back(event_word($urandom % 8, $urandom % 512));
            1: events.push_back(event_word($urandom % 8, $urandom % 2 ? $urandom % 32 : 480 + $urandom % 32));
            default: events.push_back(event_word($urandom % 8, 250 + $urandom % 6));
          endcase
        end
        link_shot_events(s == 0, facet, events, 300);
      end
      facet = $urandom % 2;
    end
    link_strobe(0, 0, 10);
    for (int s = 0; s < 40; s++) link_strobe(0, 0, 30);
    ready_mode = 0;

    wait_idle();
    check_counters();
  endtask

  initial begin
    #1;
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "worst":    test_worst();
      "pixels":   test_pixels();
      "peaks":    test_peaks();
      "saturate": test_saturate();
      "retport":  test_retport();
      "spi":      test_spi();
      "bist":     test_bist();
      "resets":   test_resets();
      "powerup":  test_powerup();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
