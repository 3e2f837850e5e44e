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
  bit         link_running = 1;       // link_clk stops low while clear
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
    if (!$value$plusargs("link_period_ns=%f", link_period_ns)) link_period_ns = period_ns;
    link_period_ns = link_period_ns * (1.0 + 0.0002 * (seed % 4));
    clocks_apart = link_period_ns > 1.01 * period_ns || link_period_ns < 0.99 * period_ns;
    link_phase_ns  = (seed * 37 % 100) * period_ns / 100.0;
    fork
      forever #(period_ns / 2) clk = ~clk;
      begin
        #(link_phase_ns);
        forever begin
          #(link_period_ns / 2);
          if (link_running || link_clk) link_clk = ~link_clk;
        end
      end
    join_none
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // WATCHDOG
  // A run's own stimulus must end within 1 ms. A phase added after it has a bound of its own, counted from the
  // phase's start.
  real   watchdog_end_ns = 1.0e6;
  string watchdog_text = "run did not finish in 1 ms";

  initial begin
    do #(watchdog_end_ns - $realtime); while ($realtime < watchdog_end_ns);
    fail($sformatf("watchdog: %s", watchdog_text));
    finish_run();
  end

  task automatic phase_watchdog(string name, real budget_us);
    watchdog_end_ns = $realtime + budget_us * 1000.0;
    watchdog_text = $sformatf("phase %s did not finish in %0.0f us", name, budget_us);
    $display("%0d ns phase %s", $time, name);
  endtask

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

  // LINK PHASE AGAINST CLK
  real clk_edge_ns = 0.0;
  real link_edge_ns = 0.0;
  bit  clocks_apart = 0;              // link_clk and clk differ by more than 1%

  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge link_clk) link_edge_ns = $realtime;

  function automatic real clk_phase(real at_ns);
    real since = at_ns - clk_edge_ns;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  // Idle beats until the next beat driven is sampled in the first step of a clk period, the step being how far
  // each link_clk edge moves against clk. Any pattern that follows then meets clk at the same edges.
  task automatic align_link_phase();
    real step = link_period_ns - period_ns * $floor(link_period_ns / period_ns);
    while (clk_phase(link_edge_ns + 2.0 * link_period_ns) >= step) link_idle(1);
  endtask

  // Waits to from_ns, then on to the next time offset_ns past a clk edge.
  task automatic wait_clk_offset(real from_ns, real offset_ns);
    real offset = offset_ns - period_ns * $floor(offset_ns / period_ns);
    real since;
    if (from_ns > $realtime) #(from_ns - $realtime);
    since = clk_phase($realtime);
    #(offset >= since ? offset - since : offset - since + period_ns);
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
    longint sample_from = 0, sample_to = 0;
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SCLK_NS / 2);
    for (int i = 0; i < edges; i++) begin
      if (edges == 32 && $isunknown(spi_miso)) fail($sformatf("spi_miso unknown at edge %0d of a frame", i + 1));
      seen = {seen[30:0], spi_miso};
      spi_sclk = 1;
      if (i == 7) sample_from = cycle;
      if (i == 15) sample_to = cycle;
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
      if (read && address == STATUS && !spi_status[5]) model.status_read(sample_from - 2, sample_to + 2, spi_value);
    end
    #(SCLK_NS);
  endtask

  task automatic reg_write(int address, bit [15:0] data);
    spi_frame(0, address, data);
    if (!spi_status[5]) model.write_register(address, data);
    if (!spi_status[5] && address == CONTROL) model.control_written(data[2], spi_done_cycle);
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
  int        ready_mode = 0;          // 0 high, 1 random, 2 low, 3 up to ready_bytes
  int        ready_low_percent = 30;
  bit        monitor_on = 0;
  bit        ready_q1 = 1, ready_q2 = 1;
  bit [63:0] assembly = 0;
  int        assembly_count = 0;
  longint    last_byte_cycle = 0;
  longint    ret_valid_forbidden_from = -1;  // ret_valid must stay low from this cycle
  longint    ret_valid_forbidden_to = 0;     // to this one, while the port is held
  longint    ret_bytes = 0;                  // bytes received
  longint    ready_bytes = 0;

  always @(posedge ret_clk) begin
    #1;
    case (ready_mode)
      0: ret_ready = 1;
      1: ret_ready = ($urandom % 100) >= ready_low_percent;
      // Each of the last two edges' permissions may still bring a byte.
      3: ret_ready = ret_bytes + ready_q1 + ready_q2 < ready_bytes;
      default: ret_ready = 0;
    endcase
  end

  // Values seen at the falling edge are those transferred at the next rising edge.
  always @(negedge ret_clk) begin
    if (monitor_on && rst_n) begin
      if ($isunknown(ret_valid)) fail("ret_valid unknown");
      else if (ret_valid) begin
        if (test_mode) fail("ret_valid in test mode");
        if (!ready_q2) fail("ret_valid without ret_ready two edges before");
        if ($isunknown(ret_data) || $isunknown(ret_last)) fail("ret_data or ret_last unknown with ret_valid");
        if (ret_valid_forbidden_from >= 0 && cycle >= ret_valid_forbidden_from && cycle <= ret_valid_forbidden_to)
          fail("ret_valid while the return port is held in reset");
        last_byte_cycle = cycle;
        assembly = {assembly[55:0], ret_data};
        assembly_count++;
        ret_bytes++;
        if (assembly_count == 1) model.return_started(cycle);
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
  event run_end;                      // checkers bound into the bench report on it

  // The verdict waits 1 ns, so that a bound checker's last errors count.
  task automatic finish_run();
    -> run_end;
    #1;
    model.room_finish();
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
  bit [15:0] counters_read[int];        // at the last check
  longint    counters_events = 0;       // events sent and bytes received then
  longint    counters_bytes = 0;

  task automatic check_counters();
    bit [15:0] value[int];
    longint counted, in_pixels;
    for (int address = DROP_FULL; address <= PERF_DRAIN; address++) reg_read(address, value[address]);
    counters_read = value;
    counters_events = model.events_sent;
    counters_bytes = ret_bytes;
    counted = value[DROP_FULL] + value[DROP_RESET] + value[DROP_TABLE] + value[DROP_INVALID] + value[DROP_RANGE]
            + value[DROP_BUSY] + value[DROP_TAIL] + value[EVENTS_IN];
    $display("%0d ns counters: full %0d reset %0d table %0d invalid %0d range %0d busy %0d tail %0d in %0d, pixels out %0d lost busy %0d return %0d, sent %0d",
             $time, value[DROP_FULL], value[DROP_RESET], value[DROP_TABLE], value[DROP_INVALID], value[DROP_RANGE],
             value[DROP_BUSY], value[DROP_TAIL], value[EVENTS_IN], value[PIXELS_OUT], value[LOST_BUSY], value[LOST_RETURN],
             model.events_sent);
    if (model.unknown_column_events != 0) fail($sformatf("bench sent %0d events on unwritten table entries", model.unknown_column_events));

    if (exact) begin
      if (16'(counted) != 16'(model.events_sent - model.events_discarded))
        fail($sformatf("events sent %0d, of them %0d discarded by resets, counted %0d", model.events_sent,
                       model.events_discarded, counted));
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
      if (value[PIXELS_OUT] != 16'(model.headers - model.cut_headers))
        fail($sformatf("PIXELS_OUT %0d, headers received %0d, of them %0d of cut pixels", value[PIXELS_OUT], model.headers,
                       model.cut_headers));
      if (model.cut_unsure != 0) fail($sformatf("%0d pixels cut by a return port reset with no known count", model.cut_unsure));
    end else begin
      if (counted > model.events_sent || model.events_sent - counted > 400 * inexact_resets)
        fail($sformatf("events sent %0d, counted %0d across %0d resets", model.events_sent, counted, inexact_resets));
    end
    if (int'(value[LOST_RETURN]) < model.lost_cut)
      fail($sformatf("PIXELS_LOST_RETURN %0d, %0d pixels cut by a return port reset", value[LOST_RETURN], model.lost_cut));

    if (value[PERF_DRAIN] > 2400) fail($sformatf("PERF_DRAIN_MAX %0d", value[PERF_DRAIN]));
    if (int'(value[PERF_DRAIN]) > drain_cycles) drain_cycles = value[PERF_DRAIN];
    if (in_spec && int'(value[PERF_SHOT_MAX]) + 7 > shot_cycles) shot_cycles = int'(value[PERF_SHOT_MAX]) + 7;
    if (in_spec) peak_lost_events = value[DROP_FULL];
  endtask

  // The model takes the counters that the last check read, so that the checks after it can be exact again. The
  // chip must have been idle since, and the events and pixels that earlier resets took are then known.
  task automatic counters_in_step();
    longint counted;
    if (counters_read.size() == 0 || model.events_sent != counters_events || ret_bytes != counters_bytes)
      fail("counters taken by the model with traffic since they were read");
    counted = counters_read[DROP_FULL] + counters_read[DROP_RESET] + counters_read[DROP_TABLE] + counters_read[DROP_INVALID]
            + counters_read[DROP_RANGE] + counters_read[DROP_BUSY] + counters_read[DROP_TAIL] + counters_read[EVENTS_IN];
    model.events_discarded = model.events_sent - counted;
    model.drop_reset = counters_read[DROP_RESET];
    model.drop_table = counters_read[DROP_TABLE];
    model.drop_invalid = counters_read[DROP_INVALID];
    model.drop_range = counters_read[DROP_RANGE];
    model.drop_tail = counters_read[DROP_TAIL];
    model.pixel_events = counters_read[EVENTS_IN] + counters_read[DROP_BUSY] + (allow_full ? counters_read[DROP_FULL] : 0);
    model.lost_pixels = counters_read[LOST_BUSY] + counters_read[LOST_RETURN];
    model.lost_cut = counters_read[LOST_RETURN];
    model.cut_headers = model.headers - counters_read[PIXELS_OUT];
    model.cut_unsure = 0;
    exact = 1;
    $display("%0d ns counters taken by the model: %0d events discarded, %0d pixels lost, %0d headers not counted out",
             $time, model.events_discarded, model.lost_pixels, model.cut_headers);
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
  localparam int BOUNDARY_SHOTS = 8;  // pixel length for patterns across a pixel boundary

  // Word w of a bank lies at elevation bank + 4 * (w % 8), bins 4 * (24 + w / 8) onwards.
  function automatic bit [15:0] pattern_event(int word, int bank, int position);
    return event_word(bank + 4 * (word % 8), 4 * (24 + word / 8) + position);
  endfunction

  // PERF_SHOT_MAX of one shot alone, every shot inside one pixel of 32 shots. With a boundary, the
  // pattern starts on the last shot of a pixel of BOUNDARY_SHOTS shots, and the beat numbered boundary
  // carries the strobe that opens the next pixel.
  task automatic timed_shot(word_pair_t beats[$], int bank, int position, int boundary, output int cycles);
    bit [15:0] value;
    bit [15:0] a_data, b_data;
    if (boundary >= 0) begin
      // Six empty shots at least between boundaries let the previous pixel drain, so no pixel is lost busy.
      do begin
        link_strobe(0, 0, 300);
        pattern_shots++;
      end while (pattern_shots % BOUNDARY_SHOTS != BOUNDARY_SHOTS - 2);
    end else if (pattern_shots >= 31) begin
      link_strobe(1, 0, 150);
      pattern_shots = 0;
    end
    reg_write(PERF_SHOT_MAX, 0);
    settle_write();
    if (clocks_apart) align_link_phase();
    foreach (beats[i]) begin
      a_data = beats[i].a >= 0 ? pattern_event(beats[i].a, bank, position) : 16'h0000;
      b_data = beats[i].b >= 0 ? pattern_event(beats[i].b, bank, position) : 16'h0000;
      link_beat(0, 0, i == 0 || i == boundary, beats[i].a >= 0, a_data, beats[i].b >= 0, b_data);
    end
    if (boundary >= 0) begin
      link_idle(300 - beats.size());
      pattern_shots += 2;
    end else begin
      link_idle(150 - beats.size());
      pattern_shots++;
    end
    reg_read(PERF_SHOT_MAX, value);
    cycles = value;
  endtask

  // The same traffic in any bank and at any bin of its words takes the same time. A link clock slip
  // inside a pattern changes its time too, so a shot off the common value is measured once more. Where the
  // clocks differ, every pattern starts at one phase of link_clk against clk, since the cycles in which its
  // beats reach the core depend on that phase.
  task automatic pattern_timing(string name, word_pair_t beats[$], int banks, int positions, output int cycles,
                                input int boundary = -1);
    int value[16];
    int votes[int];
    int again;
    string seen = "";
    for (int bank = 0; bank < banks; bank++)
      for (int position = 0; position < positions; position++) begin
        timed_shot(beats, bank, position, boundary, value[bank * positions + position]);
        seen = {seen, $sformatf(" %0d", value[bank * positions + position])};
      end
    for (int k = 0; k < banks * positions; k++) votes[value[k]]++;
    cycles = value[0];
    foreach (votes[v]) if (votes[v] > votes[cycles]) cycles = v;
    $display("%0d ns shot time of %s by bank and bin:%s", $time, name, seen);

    for (int k = 0; k < banks * positions; k++)
      if (value[k] != cycles) begin
        timed_shot(beats, k / positions, k % positions, boundary, again);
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

    // facets 0, 1 and 2 in turn, so that each next-facet cache is filled from the table SRAM alone;
    // the pixels are as long as a drain, so every one is returned and scored
    link_strobe(1, 0, 300);
    all_column_shots(0, 7);
    link_strobe(1, 1, 300);
    all_column_shots(1, 7);
    link_strobe(1, 2, 300);
    all_column_shots(2, 7);
    link_strobe(1, 3, 10);
    wait_idle();
    check_counters();

    // PIXEL BOUNDARY BEHIND A BUSY BANK
    // The old pixel's last increment on word 0 is still in flight when the boundary brings the new
    // pixel's pair on word 0, which must go to the new buffer. The close token then holds the new
    // pixel's entry in the queue while lane A merges into it, up to the count maximum and past it.
    reg_write(FACETS, 1);
    set_facet(0, 0, 255, BOUNDARY_SHOTS);
    link_strobe(1, 0, 300);
    pattern_shots = 0;
    begin
      word_pair_t beats[$];
      int value;
      beats = '{'{0, 1}, '{0, 0}};
      pattern_timing("a pixel boundary on the word in flight", beats, 1, 1, value, 1);
      beats = '{'{-1, 4}, '{0, 3}};
      repeat (6) beats.push_back('{0, 0});
      pattern_timing("a pixel boundary then 6 beats on one word", beats, 4, 1, value, 2);
      beats = '{'{-1, 4}, '{0, 3}};
      repeat (10) beats.push_back('{0, 0});
      pattern_timing("a pixel boundary then 10 beats on one word", beats, 1, 1, value, 2);

      // The other banks close at once, and the drain must wait for the bank still writing.
      beats.delete();
      for (int w = 0; w < 128; w += 2) beats.push_back('{w, w + 1});
      beats.push_back('{-1, -1});
      pattern_timing("128 words of one bank then a pixel boundary", beats, 1, 1, value, 64);
    end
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
    // The datapath reset also holds the link, so bit 0 shows it.
    reg_write(CONTROL, 2);
    reg_read(STATUS, status);
    if (status[2:0] != 3'b011 || spi_status[2:0] != 3'b011)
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

    // With test_mode high every reset follows rst_n alone, so a short test-mode window with rst_n high,
    // scan_en low and the link and SPI idle must leave the registers as written.
    reg_write(FACETS, 3);
    reg_write(FACET_SHOTS + 5, 19);
    @(posedge clk);
    #1 test_mode = 1;
    clocks(8);
    #1 test_mode = 0;
    clocks(8);
    reg_expect(FACETS, 3, "FACETS after a test-mode window");
    reg_expect(FACET_SHOTS + 5, 19, "FACET_SHOTS after a test-mode window");
    reg_read(STATUS, status);
    if (status[2:0] != 0 || spi_status[5]) fail($sformatf("STATUS %04h status byte %02h after a test-mode window", status, spi_status));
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

  // ADDED PHASES
  // These phases follow the own stimulus of a run, which has ended with the datapath idle and its counters
  // checked. Each sets up what it needs and ends with the datapath idle and the counters checked again.

  // One link beat driven at once, for the test-mode phases, where link_clk is stopped and clk runs the link.
  task automatic drive_beat(bit facet, bit [2:0] facet_number, bit shot,
                            bit a_valid, bit [15:0] a_data, bit b_valid, bit [15:0] b_data);
    link_facet   = facet;
    link_shot    = facet ? 1'($urandom) : shot;
    link_a_valid = facet ? 1'($urandom) : a_valid;
    link_a_data  = facet ? {13'($urandom), facet_number} : a_valid ? a_data : 16'($urandom);
    link_b_valid = b_valid;
    link_b_data  = b_valid ? b_data : 16'($urandom);
    model.beat(facet, facet_number, shot, a_valid && !facet, a_data, b_valid, b_data);
  endtask

  // Stops link_clk low and raises test_mode while both clocks are low, so that the link clock multiplexer
  // makes no short pulse.
  task automatic enter_test_mode();
    link_running = 0;
    wait (!link_clk);
    clocks(4);
    @(negedge clk);
    #1 test_mode = 1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk);
    #1 test_mode = 0;
    #1 link_running = 1;
  endtask

  // TALL PEAKS AND A COUNTER CLEAR (after the peaks run)
  // One pixel of twelve shots on facet 0. Column 0 lands on elevation 2 of bank 2 unshifted and carries two
  // windows of three bins, the lower one first, so that it is the early maximum when the higher one takes the
  // lead and becomes the second peak from there: 576 counts in the first window and 792 in the second, past
  // 512. Column 1 is invalid and columns 2 and 3 carry noise. DROP_INVALID is cleared by the last register
  // write before the pixel, and must count every invalid event after it, however long that write's address
  // stays on the register file's inputs.
  localparam int TALL_SHOTS = 12;

  task automatic phase_tall_peaks();
    int low_bin = 20 + $urandom % 180;
    int high_bin = 260 + $urandom % 240;
    bit [15:0] events[$];
    phase_watchdog("tall peaks", 200.0);
    reg_write(FACETS, 1);
    set_facet(0, 0, 1, TALL_SHOTS);
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 2, 0));
    reg_write(TABLE_DATA, entry(0, 9, 0));
    reg_write(TABLE_DATA, entry(1, 6, 3));
    reg_write(TABLE_DATA, entry(1, 17, -5));
    reg_write(DROP_INVALID, 16'hFFFF);
    model.events_sent -= model.drop_invalid;
    model.drop_invalid = 0;
    clocks(30);
    $display("%0d ns pixel of %0d shots, windows at bins %0d and %0d", $time, TALL_SHOTS, low_bin, high_bin);
    for (int shot = 0; shot < TALL_SHOTS; shot++) begin
      events.delete();
      for (int bin = 0; bin < 3; bin++) begin
        add_events(events, 0, low_bin + bin, 16);
        add_events(events, 0, high_bin + bin, 22);
      end
      repeat (5) events.push_back(event_word(1, $urandom % 512));
      repeat (4) events.push_back(event_word(2 + $urandom % 2, 10 + $urandom % 490));
      events.shuffle();
      link_shot_events(shot == 0, 0, events, 300);
    end
    // the shot after the pixel's last closes it and opens none
    link_strobe(0, 0, 300);
    wait_idle(12000);
    check_counters();
  endtask

  // EVENTS IN TEST MODE (after the tall peaks)
  // The link domain must run from clk in test mode. link_clk is stopped, and the events of a few beats are
  // driven from clk onto the invalid column 1, where DROP_INVALID must count them. The SPI frame logic runs
  // from clk as well in test mode and may take one frame of zeros, a write to the ID register, which ignores it.
  task automatic phase_test_mode_events(int beats);
    phase_watchdog("events in test mode", 50.0);
    enter_test_mode();
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk);
      #2 drive_beat(0, 0, 0, 1, event_word(1, $urandom % 512), 1, event_word(1, $urandom % 512));
    end
    @(posedge clk);
    #2 drive_beat(0, 0, 0, 0, 0, 0, 0);
    clocks(20);
    leave_test_mode();
    clocks(30);
    $display("%0d ns %0d invalid events sent in test mode", $time, 2 * beats);
    check_counters();
  endtask

  // TRAFFIC FOR THE TABLE PHASES
  // Shots of PIXEL_SHOTS run back to back on one facet. A facet strobe is asked for and goes out with the next
  // shot. Columns in phase_held are left out of the events, so that no event meets a write of its entry.
  localparam int PIXEL_SHOTS = 8;

  bit        phase_traffic_on = 0;
  bit        phase_events_on = 1;
  bit        phase_strobe_pending = 0;
  int        phase_strobe_facet = 0;
  int        phase_facet = 0;
  int        phase_facet_shots = 0;
  int        phase_shots = 0;
  bit [31:0] phase_held = 0;
  event      phase_shot_begin;

  // Target echo on every column that is not held, near a bin of its own, with noise.
  function automatic void echo_events(ref bit [15:0] events[$]);
    int column;
    for (column = 0; column < 32; column++)
      if (!phase_held[column])
        repeat (2) events.push_back(event_word(column, 40 + column * 13 + $urandom % 3));
    repeat (16) begin
      do column = $urandom % 32; while (phase_held[column]);
      events.push_back(event_word(column, $urandom % 512));
    end
    events.shuffle();
  endfunction

  task automatic phase_traffic();
    bit [15:0] events[$];
    bit strobe;
    while (phase_traffic_on) begin
      strobe = phase_strobe_pending;
      phase_strobe_pending = 0;
      if (strobe) begin
        phase_facet = phase_strobe_facet;
        phase_facet_shots = 0;
      end
      phase_facet_shots++;
      events.delete();
      if (phase_events_on) echo_events(events);
      -> phase_shot_begin;
      link_shot_events(strobe, phase_facet, events, 300);
      phase_shots++;
    end
  endtask

  task automatic wait_shots(int count);
    repeat (count) @(phase_shot_begin);
  endtask

  // Returns as the last shot of a pixel begins.
  task automatic wait_pixel_end();
    do @(phase_shot_begin); while (phase_facet_shots % PIXEL_SHOTS != 0);
  endtask

  // A strobe comes only after a whole pixel, because a short pixel would close while the one before it still
  // drains, and be lost.
  task automatic next_facet(int facet);
    wait_pixel_end();
    phase_strobe_facet = facet;
    phase_strobe_pending = 1;
    wait_shots(1);
  endtask

  // The shot under way when the events stop has sent its events long before the next one begins.
  task automatic quiet_write(int address, bit [15:0] data);
    phase_events_on = 0;
    wait_shots(1);
    reg_write(address, data);
    clocks(30);
    phase_events_on = 1;
  endtask

  // A changed entry: the elevation moves by 13 and the offset by 7.
  function automatic bit [15:0] moved_entry(bit [15:0] value);
    return entry(1, (value[14:10] + 13) % 32, $signed(value[9:0]) + 7);
  endfunction

  // A datapath reset with the link and the port idle empties the facet caches and loses nothing.
  task automatic empty_caches();
    reg_write(CONTROL, 2);
    model.block(1);
    reg_write(CONTROL, 0);
    wait_clear();
    model.block(0);
    model.resync = 0;
    clocks(30);
  endtask

  // A facet that skips every shot closes the last pixel and opens none.
  task automatic close_last_pixel(int facet);
    reg_write(FACET_SHAPE + facet, {8'd1, 8'd255});
    link_strobe(1, facet, 300);
  endtask

  // SINGLE WRITES INTO FULL CACHES (after the retport run)
  // One facet, so that both caches hold facet 0 and every facet strobe swaps them. The phase's first facet
  // strobe and its first events arrive with test_mode high and link_clk stopped, so the link side can take them
  // only through the test clock multiplexer; the window stays under 31 clk cycles, since the SPI frame logic
  // runs on clk in test mode with its chip select reset off. Then every column of one address parity gets a
  // changed entry, with TABLE_ADDR written at the start of each run of adjacent columns, and the same for the
  // other parity. Two columns one address bit apart have opposite parities, so a line select that ignores an
  // address bit loads a line of the other parity, whose events then show the wrong entry. Each pass is seen
  // first in the current cache, then in the other one after the strobe's swap.
  localparam int TEST_BEATS = 16;

  function automatic bit [15:0] first_entry(int column);
    return entry(1, (column + 5) % 32, -4);
  endfunction

  task automatic write_pass(bit parity);
    bit [31:0] columns = 0;
    for (int column = 0; column < 32; column++) columns[column] = (^column[4:0]) == parity;
    phase_held = columns;
    wait_shots(1);
    for (int column = 0; column < 32; column++)
      if (columns[column]) begin
        if (column == 0 || !columns[column - 1]) reg_write(TABLE_ADDR, column);
        reg_write(TABLE_DATA, moved_entry(model.table_entry[column]));
      end
    clocks(30);
    phase_held = 0;
  endtask

  task automatic test_mode_facet();
    bit [15:0] events[$];
    int index = 0;
    bit a_valid, b_valid;
    bit [15:0] a_data, b_data;
    echo_events(events);
    enter_test_mode();
    for (int beat = 0; beat < TEST_BEATS; beat++) begin
      a_valid = 0;
      b_valid = 0;
      if (beat > 0 && index < events.size()) begin
        a_valid = 1;
        a_data = events[index++];
      end
      if (index < events.size()) begin
        b_valid = 1;
        b_data = events[index++];
      end
      @(posedge clk);
      #2 drive_beat(beat == 0, 0, beat == 0, a_valid, a_data, b_valid, b_data);
    end
    @(posedge clk);
    #2 drive_beat(0, 0, 0, 0, 0, 0, 0);
    clocks(2);
    leave_test_mode();
    // the rest of the shot on link_clk
    while (index < events.size()) begin
      a_valid = 1;
      a_data = events[index++];
      b_valid = index < events.size();
      if (b_valid) b_data = events[index++];
      link_beat(0, 0, 0, a_valid, a_data, b_valid, b_data);
    end
    link_idle(300 - TEST_BEATS - 1);
  endtask

  task automatic phase_cache_lines();
    int headers_before = model.headers;
    phase_watchdog("single writes into full caches", 400.0);
    ready_mode = 0;
    reg_write(FACETS, 1);
    set_facet(0, 0, 255, PIXEL_SHOTS);
    reg_write(TABLE_ADDR, 0);
    for (int column = 0; column < 32; column++) reg_write(TABLE_DATA, first_entry(column));
    reg_write(TABLE_CTRL, 1);
    clocks(30);

    test_mode_facet();
    phase_facet = 0;
    phase_facet_shots = 1;
    phase_traffic_on = 1;
    fork
      phase_traffic();
      begin
        wait_shots(3);
        write_pass(0);
        wait_shots(2);
        next_facet(0);
        wait_shots(3);
        write_pass(1);
        wait_shots(2);
        next_facet(0);
        wait_pixel_end();
        phase_traffic_on = 0;
      end
    join
    close_last_pixel(0);
    wait_idle(12000);
    check_counters();
    if (model.headers == headers_before) fail("no pixel returned in the cache phase");
  endtask

  // TABLE REWRITE UNDER TRAFFIC (after the spi run)
  // Three facets of 8-shot pixels, with events on every column. First facets 0 and 1 and part of 2 are
  // rewritten in one facet while the events go on and are dropped for the table until TABLE_LOADED is set
  // again. Then single writes land at a facet strobe, from before the cache swap to the end of the next facet's
  // cache load, each on the facet that the strobe makes current or on the one whose cache it starts to load.
  localparam int REWRITE_FACETS = 3;
  real rewrite_leads[10] = '{-6.0, -1.5, 2.5, 4.5, 7.5, 11.5, 16.5, 22.5, 30.5, 40.5};

  function automatic bit [15:0] old_entry(int facet, int column);
    return entry(1, (column + 5 * facet) % 32, 4 * facet - 4);
  endfunction

  // Another elevation and offset, a few columns invalid or pushed out of range.
  function automatic bit [15:0] new_entry(int facet, int column);
    if (column % 11 == 7) return entry(0, column, 0);
    if (column % 13 == 3) return entry(1, 31 - column, -300);
    return entry(1, (31 - column + 3 * facet) % 32, 9 - 2 * facet);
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
    phase_strobe_facet = facet;
    phase_strobe_pending = 1;
    #(301 * link_period_ns - 1260.0 + lead * period_ns);
    reg_write(TABLE_DATA, value);
  endtask

  task automatic phase_table_rewrite();
    int strobe_to, target, column;
    phase_watchdog("table rewrite under traffic", 1000.0);
    ready_mode = 0;
    reg_write(FACETS, REWRITE_FACETS);
    for (int facet = 0; facet < REWRITE_FACETS; facet++) begin
      set_facet(facet, 0, 255, PIXEL_SHOTS);
      write_facet(facet, 0, 32, 0);
    end
    reg_write(TABLE_CTRL, 1);
    // so that only the rewrites below need a write to reach a cache
    empty_caches();

    phase_strobe_facet = 0;
    phase_strobe_pending = 1;
    phase_traffic_on = 1;
    fork
      phase_traffic();
      begin
        // old table in use
        next_facet(1);
        next_facet(2);
        next_facet(0);
        wait_shots(3);

        // whole rewrite in one facet
        $display("%0d ns rewrite of facets 0 and 1 in facet %0d, shot %0d", $time, phase_facet, phase_shots);
        quiet_write(TABLE_CTRL, 0);
        write_facet(0, 0, 32, 1);
        write_facet(1, 0, 32, 1);
        write_facet(2, 0, 8, 1);
        quiet_write(TABLE_CTRL, 1);
        wait_shots(PIXEL_SHOTS);
        next_facet(1);
        next_facet(2);
        next_facet(0);

        // single writes at a facet strobe; TABLE_LOADED is set again within that facet, so the next strobe
        // brings the written line into use before the cache can drop it
        foreach (rewrite_leads[round]) begin
          strobe_to = (phase_facet + 1) % REWRITE_FACETS;
          target = round % 2 ? (strobe_to + 1) % REWRITE_FACETS : strobe_to;
          column = (7 * round + 3) % 32;
          $display("%0d ns write of facet %0d column %0d at %0.1f cycles from the strobe to facet %0d",
                   $time, target, column, rewrite_leads[round], strobe_to);
          quiet_write(TABLE_CTRL, 0);
          write_at_strobe(strobe_to, target * 32 + column, moved_entry(model.table_entry[target * 32 + column]),
                          rewrite_leads[round]);
          wait_shots(1);
          quiet_write(TABLE_CTRL, 1);
          wait_shots(3);
        end
        next_facet((phase_facet + 1) % REWRITE_FACETS);
        next_facet((phase_facet + 1) % REWRITE_FACETS);
        wait_pixel_end();
        phase_traffic_on = 0;
      end
    join
    close_last_pixel((phase_facet + 1) % REWRITE_FACETS);
    wait_idle(12000);
    check_counters();
  endtask


  // PIXEL BOUNDARY UNDER BACK-PRESSURE (after the powerup run)
  // Two pixels of eight short shots on facet 0, with a few events of its own in every shot. The last shot of each
  // pixel is a burst on distinct words of one bank, faster than the bank retires them, and the next shot strobe
  // follows it at once with events on both lanes. The crossbar holds off the shot sequencer just as it must send
  // the close and those events as two beats. The first strobe opens pixel 1 and the second opens none, so its
  // events are tail drops. The short shots leave the pixels no time to drain, so there is no third pixel.
  localparam int BACKLOG_SPACING = 60;

  task automatic backlog_shot(int shot, bit facet);
    bit [15:0] events[$];
    add_events(events, shot % 4, 100 + 10 * shot, 3);
    link_shot_events(facet, 0, events, BACKLOG_SPACING);
  endtask

  task automatic phase_boundary_backlog();
    bit [15:0] events[$];
    phase_watchdog("pixel boundary under back-pressure", 100.0);
    in_spec = 0;
    ready_mode = 0;
    reg_write(FACETS, 1);
    set_facet(0, 0, 2, PIXEL_SHOTS);
    load_table(0, 0, 4);
    reg_write(TABLE_CTRL, 1);
    settle_write();

    backlog_shot(0, 1);
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int shot = 1; shot < PIXEL_SHOTS - 1; shot++) backlog_shot(shot, 0);
      events.delete();
      for (int word = 0; word < 40 + 2 * pixel; word++) events.push_back(event_word(pixel, 4 * word));
      link_shot_events(0, 0, events, 0);
      backlog_shot(0, 0);
    end
    wait_idle(12000);

    // The shots come faster than the sensor may fire, so their shot time is kept out of the figures and cleared.
    check_counters();
    reg_write(PERF_SHOT_MAX, 0);
    in_spec = 1;
  endtask

  // MERGES PAST THE COUNT MAXIMUM (after the boundary under back-pressure)
  // The pixel boundary on one word of the worst run, here on bank 2. Two words of the old pixel go ahead, then the
  // strobe brings a run of beats with both lanes on one bin of the new pixel. The close token holds the new
  // pixel's entry in the queue while it fills, so the entry leaves with a bin count near the maximum, and the beat
  // that meets the operation open for merging must go to a later one.
  localparam int MERGE_BEATS = 14;

  function automatic bit [15:0] merge_event(int word, int position);
    return event_word(2, 4 * (24 + word) + position);
  endfunction

  task automatic phase_merge_maximum();
    int position = $urandom % 4;
    phase_watchdog("merges past the count maximum", 100.0);
    ready_mode = 0;
    reg_write(FACETS, 1);
    set_facet(0, 0, 2, PIXEL_SHOTS);
    load_table(0, 2, 1);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    $display("%0d ns %0d beats on bin %0d of a word in bank 2", $time, MERGE_BEATS, position);

    link_strobe(1, 0, BACKLOG_SPACING);
    repeat (PIXEL_SHOTS - 2) link_strobe(0, 0, BACKLOG_SPACING);
    link_beat(0, 0, 1, 0, 0, 1, merge_event(4, position));
    link_beat(0, 0, 0, 1, merge_event(0, position), 1, merge_event(3, position));
    link_beat(0, 0, 1, 1, merge_event(0, position), 1, merge_event(0, position));
    repeat (MERGE_BEATS - 1) link_beat(0, 0, 0, 1, merge_event(0, position), 1, merge_event(0, position));
    link_idle(300 - MERGE_BEATS - 2);
    // empty shots past the last pixel close it and open none
    repeat (PIXEL_SHOTS) link_strobe(0, 0, BACKLOG_SPACING);
    wait_idle(12000);
    check_counters();
  endtask

  // DRAIN TIME (after the merges)
  // One pixel of two shots on facet 0, closed early by a facet that skips every shot. A drain reads each of the
  // 1,024 words of a bank buffer and writes it back as zero in the next cycle, so PERF_DRAIN_MAX must show at
  // least 2,048 cycles. Column 0 maps to elevation 31 with three counts at bin 100 and one at bin 300, so the
  // pixel's last return has a second peak sum of 1 and ends in the byte 8'h08.
  task automatic phase_drain_time();
    bit [15:0] events[$];
    bit [15:0] value;
    phase_watchdog("drain time", 100.0);
    ready_mode = 0;
    reg_write(FACETS, 1);
    set_facet(0, 0, 1, 8);
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 31, 0));
    reg_write(TABLE_CTRL, 1);
    reg_write(PERF_DRAIN, 0);
    settle_write();

    add_events(events, 0, 100, 3);
    add_events(events, 0, 300, 1);
    link_shot_events(1, 0, events, 300);
    link_strobe(0, 0, 300);
    close_last_pixel(0);
    wait_idle();
    check_counters();
    reg_read(PERF_DRAIN, value);
    if (value < 2048) fail($sformatf("PERF_DRAIN_MAX %0d after one drain", value));
  endtask

  // RETURN PINS THROUGH RST_N (after the drain time)
  // The port is idle and the last byte sent was 8'h08. rst_n must clear ret_data, ret_valid and ret_last, and
  // they must stay low after the release while there is nothing to send.
  task automatic phase_reset_pins();
    phase_watchdog("return pins through rst_n", 50.0);
    rst_n = 0;
    #(8 * link_period_ns + 0.01);
    if (ret_data !== 8'h00 || ret_valid !== 1'b0 || ret_last !== 1'b0)
      fail($sformatf("ret_data %02h ret_valid %b ret_last %b during rst_n", ret_data, ret_valid, ret_last));
    rst_n = 1;
    model.hard_reset();
    clocks(4);
    if (ret_data !== 8'h00 || ret_valid !== 1'b0 || ret_last !== 1'b0)
      fail($sformatf("ret_data %02h ret_valid %b ret_last %b after rst_n", ret_data, ret_valid, ret_last));
    reg_expect(ID, 16'h4853, "ID after rst_n");
    wait_clear();
    model.block(0);
    if (ret_data !== 8'h00) fail($sformatf("ret_data %02h once the histograms are cleared", ret_data));
    check_counters();
  endtask

  // RESET IN TEST MODE (after the return pins)
  // With test_mode high every reset comes straight from rst_n. A rst_n pulse inside a short test-mode window,
  // with scan_en low and the link and SPI idle, must leave the chip as an ordinary rst_n does: registers at
  // their reset values, both buffers being cleared, then events dropped until the first facet strobe. The
  // window stays under 31 clk cycles, because the SPI frame logic runs on clk in test mode.
  task automatic phase_test_mode_reset();
    bit [15:0] status;
    bit [15:0] events[$];
    phase_watchdog("reset in test mode", 120.0);
    reg_write(FACETS, 3);
    reg_write(FACET_SHOTS + 2, 19);

    enter_test_mode();
    @(posedge clk);
    #2 rst_n = 0;
    clocks(8);
    #2 rst_n = 1;
    model.hard_reset();
    assembly_count = 0;
    clocks(6);
    leave_test_mode();

    reg_read(STATUS, status);
    if (spi_status[5] || !status[1])
      fail($sformatf("STATUS %04h status byte %02h just after a reset in test mode", status, spi_status));
    reg_expect(FACETS, 8, "FACETS after a reset in test mode");
    reg_expect(FACET_SHOTS + 2, 8, "FACET_SHOTS after a reset in test mode");
    wait_clear();
    model.block(0);

    // a shot ahead of the facet strobe, then one pixel
    reg_write(FACETS, 1);
    set_facet(0, 0, 1, 8);
    load_table(0, 0, 8);
    reg_write(TABLE_CTRL, 1);
    settle_write();
    for (int s = 0; s < 10; s++) begin
      events.delete();
      target_events(events, 40, 8, 3);
      link_shot_events(s == 1, 0, events, 300);
    end
    wait_idle();
    check_counters();
  endtask

  // BIST START FLAG (after the resets run)
  // The run has started no memory test, so BIST_CTRL[8] must read 0. Writes of other registers with bit 0 set
  // are no start request, neither while the parts run nor while CONTROL holds every part in reset.
  task automatic phase_bist_start_flag();
    bit [15:0] status;
    phase_watchdog("BIST start flag", 80.0);
    reg_expect(BIST_CTRL, 0, "BIST_CTRL with no start since rst_n");
    reg_write(BIST_SELECT, 5);
    reg_write(TABLE_CTRL, 1);
    reg_write(FACETS, 1);
    reg_expect(BIST_CTRL, 0, "BIST_CTRL after writes of other registers");

    // every part held
    reg_write(CONTROL, 7);
    model.block(1);
    reg_write(BIST_SELECT, 3);
    reg_write(FACETS, 1);
    reg_read(STATUS, status);
    if (status[5:4] != 0) fail($sformatf("STATUS %04h after writes of other registers with every part held", status));
    reg_expect(BIST_CTRL, 0, "BIST_CTRL after writes with every part held");
    reg_expect(BIST_SELECT, 3, "BIST_SELECT");
    reg_write(CONTROL, 0);
    wait_clear();
    model.block(0);
    model.resync = 0;
    clocks(30);
    check_counters();
  endtask

  // RETURN FIFO ROOM (after the single writes into full caches, and after the BIST start flag)
  // Pixels of one shot on facet 0, each closed by facet 1, which skips every shot, are drained with ret_ready
  // held low. The serializer takes the first return at once and holds it, so the first pixel leaves 32 returns
  // in the FIFO and each later one 33. A metered ret_ready then lets whole returns through, one at a time.
  int room_queued = 0;                // returns in the FIFO

  task automatic room_setup();
    ready_mode = 2;
    reg_write(FACETS, 2);
    set_facet(0, 0, 1, 8);
    reg_write(FACET_SHAPE + 1, {8'd1, 8'd255});
    settle_write();
  endtask

  // One pixel, then a wait until its drain has surely ended.
  task automatic room_pixel();
    bit [15:0] events[$];
    target_events(events, 24, 8, 4);
    link_shot_events(1, 0, events, 300);
    link_strobe(1, 1, 10);
    while (cycle < model.last_drain_end + 40) @(posedge clk);
  endtask

  task automatic let_returns(int count);
    ready_bytes = ret_bytes + 8 * count;
    ready_mode = 3;
    while (ret_bytes < ready_bytes) @(posedge clk);
    ready_mode = 2;
    clocks(20);
    room_queued -= count;
  endtask

  task automatic expect_room(string what, output bit [15:0] status);
    int free = FIFO_RETURNS - room_queued;
    reg_read(STATUS, status);
    $display("%0d ns STATUS %04h %s, %0d free entries", $time, status, what, free);
    if (status[7] !== (free < PIXEL_RETURNS)) fail($sformatf("STATUS %04h %s with %0d free entries", status, what, free));
  endtask

  task automatic phase_return_room();
    bit [15:0] status, out_before, lost_before, out_after, lost_after;
    phase_watchdog("return FIFO room", 400.0);
    room_setup();
    room_queued = 0;
    for (int pixel = 0; pixel < 3; pixel++) begin
      room_pixel();
      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
      expect_room($sformatf("after pixel %0d", pixel), status);
    end
    let_returns(3);
    expect_room("with ret_ready low", status);

    // a pixel drained at 33 free entries is queued
    reg_read(PIXELS_OUT, out_before);
    reg_read(LOST_RETURN, lost_before);
    room_pixel();
    room_queued += PIXEL_RETURNS;
    expect_room("after a pixel", status);
    reg_read(PIXELS_OUT, out_after);
    reg_read(LOST_RETURN, lost_after);
    if (out_after != out_before + 16'd1 || lost_after != lost_before)
      fail($sformatf("pixel at 33 free entries: PIXELS_OUT %0d to %0d, PIXELS_LOST_RETURN %0d to %0d",
                     out_before, out_after, lost_before, lost_after));

    // and one at 32 is lost
    let_returns(32);
    expect_room("with ret_ready low", status);
    room_pixel();
    expect_room("after a pixel", status);
    out_before = out_after;
    lost_before = lost_after;
    reg_read(PIXELS_OUT, out_after);
    reg_read(LOST_RETURN, lost_after);
    if (out_after != out_before || lost_after != lost_before + 16'd1)
      fail($sformatf("pixel at 32 free entries: PIXELS_OUT %0d to %0d, PIXELS_LOST_RETURN %0d to %0d",
                     out_before, out_after, lost_before, lost_after));
    let_returns(1);
    expect_room("with ret_ready low", status);

    ready_mode = 0;
    wait_idle();
    room_queued = 0;
    expect_room("once the FIFO has drained", status);
    check_counters();

    // the return port held, then the first access after its release
    reg_write(CONTROL, 4);
    reg_read(STATUS, status);
    if (status[7] !== 1'b1 || status[2] !== 1'b1) fail($sformatf("STATUS %04h with the return port held", status));
    reg_write(CONTROL, 0);
    expect_room("first after the return port reset", status);
    if (status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the return port reset ended", status));
  endtask

  // A link or datapath reset keeps the returns queued, and a return port reset or rst_n empties the FIFO.
  // The first access after each reset reads STATUS.
  task automatic phase_return_resets();
    bit [15:0] status;
    phase_watchdog("return FIFO through resets", 400.0);
    room_setup();
    room_queued = 0;
    for (int pixel = 0; pixel < 3; pixel++) begin
      room_pixel();
      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
    end
    let_returns(2);
    expect_room("with ret_ready low", status);

    reg_write(CONTROL, 1);
    model.block(1);
    reg_write(CONTROL, 0);
    expect_room("first after a link reset", status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS %04h just after the link reset ended", status));
    model.block(0);

    reg_write(CONTROL, 2);
    model.block(1);
    reg_write(CONTROL, 0);
    expect_room("first after a datapath reset", status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the datapath reset ended", status));
    wait_clear();
    model.block(0);

    reg_write(CONTROL, 4);
    reg_read(STATUS, status);
    if (status[7] !== 1'b1 || status[2] !== 1'b1) fail($sformatf("STATUS %04h with the return port held", status));
    reg_write(CONTROL, 0);
    model.return_reset();
    room_queued = 0;
    expect_room("first after a return port reset", status);
    if (status[2] !== 1'b0) fail($sformatf("STATUS %04h just after the return port reset ended", status));

    for (int pixel = 0; pixel < 3; pixel++) begin
      room_pixel();
      room_queued += pixel == 0 ? PIXEL_RETURNS - 1 : PIXEL_RETURNS;
    end
    expect_room("before rst_n", status);
    rst_n = 0;
    #(8 * link_period_ns + 0.01);
    rst_n = 1;
    model.hard_reset();
    assembly_count = 0;
    room_queued = 0;
    clocks(4);
    expect_room("first after rst_n", status);
    if (spi_status[5] || status[2] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("STATUS %04h status byte %02h just after rst_n", status, spi_status));
    wait_clear();
    model.block(0);

    // rst_n cleared every counter, so the counts hold exactly again
    exact = 1;
    check_counters();
  endtask

  // RESETS AT EVERY STAGE OF A LINK FIFO TRANSFER (after the resets and powerup runs)
  // A facet strobe and a burst of beats with events on both lanes, all on column 0, run up to each reset. The
  // burst's last beat is sampled at the pins a number of link periods ahead of the reset, from 0 to 5, so that
  // the reset meets it in the receiver, in its FIFO entry, with the write pointer in either synchronizer stage
  // or on its way out. The reset starts at an offset into the clk period that moves by a ninth of it from case
  // to case. Each reset is as short as the bench can make it, and the first access follows its end at once.
  localparam int RESET_STAGES = 6;
  localparam int BURST_BEATS  = 24;
  localparam int WRITE_TO_RESET = 5;   // clk cycles from the 32nd sclk edge to a CONTROL reset's effect

  real reset_offset_ns = 0.0;
  int  reset_cases = 0;

  function automatic real next_offset();
    reset_offset_ns = (reset_cases * 4 % 9) * period_ns / 9.0 + 0.05;
    reset_cases++;
    return reset_offset_ns;
  endfunction

  // Returns as the burst's last beat has been driven, and gives the time of the edge that samples it.
  task automatic reset_burst(output real last_ns);
    bit [15:0] events[$];
    repeat (2 * BURST_BEATS - 1) events.push_back(event_word(0, $urandom % 512));
    link_shot_events(1, 0, events, 0);
    last_ns = link_edge_ns + link_period_ns;
    link_idle(1);
  endtask

  // A CONTROL write of bits whose effect meets the burst's last beat stage link periods after its sample edge,
  // and the write that clears them at once after it.
  task automatic control_pulse(bit [2:0] bits, int stage);
    real last_ns;
    wait_clk_offset($realtime, next_offset());
    fork
      reg_write(CONTROL, bits);
      begin
        #(1260.0 + WRITE_TO_RESET * period_ns - (stage + BURST_BEATS + 1) * link_period_ns);
        reset_burst(last_ns);
      end
    join
    if (bits[1:0] != 0) begin
      exact = 0;
      inexact_resets++;
      model.block(1);
    end
    if (bits[2]) ready_mode = 0;
    reg_write(CONTROL, 0);
    if (bits[2]) begin
      if (assembly_count != 0) fail($sformatf("return cut after byte %0d with ret_ready high", assembly_count));
      assembly_count = 0;
      model.return_reset();
    end
  endtask

  task automatic part_reset_case(bit [2:0] bits, int stage);
    bit [15:0] status;
    control_pulse(bits, stage);

    // first access, with a facet strobe and events on the link while the buffers are cleared
    fork
      reg_read(STATUS, status);
      if (bits[1]) begin
        bit [15:0] events[$];
        repeat (5) events.push_back(event_word(0, $urandom % 512));
        link_shot_events(1, 0, events, 0);
        link_idle(1);
      end
    join
    if (spi_status[5] || status[0] || status[2])
      fail($sformatf("STATUS %04h status byte %02h first after CONTROL %0d at stage %0d, offset %0.2f ns",
                     status, spi_status, bits, stage, reset_offset_ns));
    if (bits[2] && status[7]) fail($sformatf("STATUS %04h first after a return port reset", status));
    if (bits[1]) begin
      bit [15:0] events[$];
      bit [15:0] drops_before, drops_after;
      wait_clear();
      reg_read(DROP_RESET, drops_before);
      repeat (6) events.push_back(event_word(0, $urandom % 512));
      link_shot_events(0, 0, events, 0);
      link_idle(1);
      reg_read(DROP_RESET, drops_after);
      if (drops_after - drops_before != 16'd6)
        fail($sformatf("DROP_RESET rose by %0d for 6 events after the clear that followed CONTROL %0d", drops_after - drops_before, bits));
    end
    if (bits[1:0] != 0) model.block(0);
  endtask

  // Chip select rises stage sclk periods into a frame, then stays high for one sclk period. A cut write must
  // change nothing, and the read that follows at once must answer in full.
  localparam int CUT_EDGES[RESET_STAGES] = '{31, 12, 24, 9, 17, 1};

  task automatic select_reset_case(int stage);
    real last_ns;
    int edges = CUT_EDGES[stage];
    wait_clk_offset($realtime, next_offset() - SCLK_NS * edges);
    fork
      if (stage % 2 == 0) spi_frame(0, FACET_SHOTS + 6, 16'(20 + stage), edges);
      else spi_frame(1, FACET_SHOTS + 5, 0, edges);
      begin
        if (SCLK_NS * edges > (stage + BURST_BEATS + 2) * link_period_ns)
          #(SCLK_NS * edges - (stage + BURST_BEATS + 2) * link_period_ns);
        reset_burst(last_ns);
      end
    join
    reg_expect(FACET_SHOTS + 6, 8, $sformatf("FACET_SHOTS after a frame cut at edge %0d", edges));
  endtask

  // A pixel of one shot, closed by facet 1, and a return port reset some bytes into its returns.
  task automatic return_reset_case(int stage);
    real last_ns;
    longint start = ret_bytes;
    longint limit = cycle + 4000;
    bit [15:0] status;
    ready_mode = 0;
    reset_burst(last_ns);
    link_strobe(1, 1, 10);
    while (ret_bytes < start + 1 + 13 * stage && cycle < limit) @(posedge clk);
    if (ret_bytes < start + 1) fail("no return before the return port reset");
    wait_clk_offset($realtime, next_offset());
    reg_write(CONTROL, 4);
    reg_write(CONTROL, 0);
    if (assembly_count != 0) fail($sformatf("return cut after byte %0d with ret_ready high", assembly_count));
    assembly_count = 0;
    model.return_reset();
    reg_read(STATUS, status);
    if (spi_status[5] || status[2] || status[7])
      fail($sformatf("STATUS %04h first after a return port reset %0d bytes into a pixel", status, 1 + 13 * stage));
  endtask

  // One clean pixel, which every reset case must leave the chip able to return.
  task automatic clean_pixel();
    bit [15:0] events[$];
    target_events(events, 40, 1, 3);
    link_shot_events(1, 0, events, 300);
    link_strobe(1, 1, 10);
    wait_idle(12000);
    if (model.resync) fail("no clean pixel returned after the reset cases");
  endtask

  // END OF A BUFFER CLEAR AT THE LINK (after the CONTROL and chip select resets)
  // Each case is a datapath reset with a facet strobe for facet 0 and events on column 0, sampled at the pins one
  // link period later than in the case before. The first case meets the earliest end of the clear, and the last
  // comes after the latest time that the link may see it. Ahead of it, every case sends a facet strobe with an
  // event in each of the EDGE_LEAD link periods before the earliest end. The model gives each strobe's fate, and
  // the events behind a strobe are all dropped or all taken with it. A taken case that the model is sure of must
  // return its pixel. The counters of a case are read while the next one clears.
  localparam int EDGE_LEAD  = 3;
  localparam int EDGE_BEATS = 4;

  clear_fate_t edge_fate = FATE_NONE;
  int          edge_index = 0;
  int          edge_events = 0;
  int          edge_lead_events = 0;
  real         edge_since_ns = 0.0;
  bit [15:0]   edge_drops = 0;
  bit [15:0]   edge_taken = 0;
  string       edge_outcomes = "";
  real         edge_dropped_ns = 0.0;        // latest strobe dropped
  real         edge_taken_ns = 1.0e9;        // earliest strobe taken

  task automatic clear_edge_score();
    bit [15:0] drops, taken, drop_rise, take_rise;
    bit dropped, took;
    string all_dropped, all_taken;
    reg_read(DROP_RESET, drops);
    reg_read(EVENTS_IN, taken);
    drop_rise = drops - edge_drops;
    take_rise = taken - edge_taken;
    edge_drops = drops;
    edge_taken = taken;
    if (edge_fate == FATE_NONE) return;

    dropped = drop_rise == edge_lead_events + edge_events && take_rise == 0;
    took = drop_rise == edge_lead_events && take_rise == edge_events;
    edge_outcomes = {edge_outcomes, dropped ? "d" : took ? "t" : "?"};
    if (dropped && edge_since_ns > edge_dropped_ns) edge_dropped_ns = edge_since_ns;
    if (took && edge_since_ns < edge_taken_ns) edge_taken_ns = edge_since_ns;
    all_dropped = $sformatf("%0d and 0", edge_lead_events + edge_events);
    all_taken = $sformatf("%0d and %0d", edge_lead_events, edge_events);
    if ((edge_fate == FATE_DROPPED && !dropped) || (edge_fate == FATE_TAKEN && !took) || (!dropped && !took))
      fail($sformatf("clear end case %0d, strobe %0.2f ns after the release write: DROP_RESET rose by %0d and EVENTS_IN by %0d, expected %0s",
                     edge_index, edge_since_ns, drop_rise, take_rise,
                     edge_fate == FATE_DROPPED ? all_dropped : edge_fate == FATE_TAKEN ? all_taken
                                               : {all_dropped, " or ", all_taken}));
  endtask

  task automatic clear_edge_case(int index);
    real release_ns, end_ns, sample_ns;
    bit [15:0] events[$];
    wait_clk_offset($realtime, next_offset());
    reg_write(CONTROL, 2);
    exact = 0;
    inexact_resets++;
    model.block(1);
    reg_write(CONTROL, 0);

    // A frame returns one and a half sclk periods after its 32nd rising edge.
    release_ns = $realtime - 1.5 * SCLK_NS;
    end_ns = release_ns + CLEAR_CYCLES * period_ns;
    clear_edge_score();

    // strobes that the model drops, from EDGE_LEAD link periods before the earliest end
    if (end_ns - (EDGE_LEAD + 3) * link_period_ns > $realtime) #(end_ns - (EDGE_LEAD + 3) * link_period_ns - $realtime);
    while (link_edge_ns + 2.0 * link_period_ns < end_ns - EDGE_LEAD * link_period_ns) link_idle(1);
    edge_lead_events = 0;
    while (link_edge_ns + 2.0 * link_period_ns < end_ns) begin
      link_beat(1, 0, 0, 0, 0, 1, event_word(0, $urandom % 512));
      edge_lead_events++;
    end

    // the case's strobe
    while (link_edge_ns + 2.0 * link_period_ns < end_ns + index * link_period_ns) link_idle(1);
    sample_ns = link_edge_ns + 2.0 * link_period_ns;
    edge_fate = model.clear_fate(sample_ns, release_ns, period_ns, link_period_ns);
    edge_index = index;
    edge_since_ns = sample_ns - release_ns;
    repeat (2 * EDGE_BEATS - 1) events.push_back(event_word(0, $urandom % 512));
    edge_events = events.size();
    if (edge_fate == FATE_TAKEN) model.block(0);
    link_shot_events(1, 0, events, 0);
    link_idle(1);

    if (edge_fate == FATE_TAKEN) begin
      longint limit = cycle + RETIRE_CYCLES + DRAIN_CYCLES + 8 * PIXEL_RETURNS + 100;
      link_strobe(1, 1, 10);
      while (model.resync && cycle < limit) @(posedge clk);
      if (model.resync) fail($sformatf("clear end case %0d: no pixel returned for a strobe %0.2f ns after the release write",
                                       index, edge_since_ns));
    end else begin
      // Taken events must retire before the next reset. Its write reaches the 32nd sclk edge 31.5 periods after
      // the frame starts, and that time counts toward the wait.
      clocks(RETIRE_CYCLES - int'($floor(31.5 * SCLK_NS / period_ns)));
    end
  endtask

  task automatic phase_clear_edge();
    int cases = int'($ceil((WRITE_CYCLES + CROSS_CYCLES) * period_ns / link_period_ns)) + 1;
    phase_watchdog("facet strobes at the end of a buffer clear", 700.0);
    ready_mode = 0;
    reg_write(FACET_SHAPE, {8'd1, 8'd0});
    reg_write(FACET_SHAPE + 1, {8'd1, 8'd255});
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 0, 0));
    reg_write(TABLE_CTRL, 1);
    settle_write();

    for (int index = 0; index < cases; index++) clear_edge_case(index);
    clear_edge_score();
    $display("%0d ns clear end cases, d dropped, t taken: %0s%0s", $time, edge_outcomes,
             edge_dropped_ns > 0.0 && edge_taken_ns < 1.0e9
               ? $sformatf(", last dropped %0.2f ns and first taken %0.2f ns after the release write", edge_dropped_ns, edge_taken_ns)
               : "");
    $display("%0d ns clear end bounds: dropped before %0.2f ns and taken from %0.2f ns after the release write",
             $time, model.clear_drop_ns(period_ns, link_period_ns), model.clear_take_ns(period_ns, link_period_ns));
    check_counters();
  endtask

  task automatic phase_part_resets();
    phase_watchdog("CONTROL and chip select resets at every FIFO stage", 1000.0);
    ready_mode = 0;
    reg_write(FACETS, 2);
    set_facet(0, 0, 1, 8);
    reg_write(FACET_SHAPE + 1, {8'd1, 8'd255});
    reg_write(TABLE_ADDR, 0);
    reg_write(TABLE_DATA, entry(1, 0, 0));
    reg_write(TABLE_CTRL, 1);
    settle_write();

    for (int stage = 0; stage < RESET_STAGES; stage++) begin
      select_reset_case(stage);
      part_reset_case(1, stage);
      part_reset_case(2, stage);
      part_reset_case(7, stage);
      return_reset_case(stage);
    end
    clean_pixel();
    check_counters();
  endtask

  // RETURN PORT RESET IN MID-RETURN (after the resets run)
  // A pixel of one shot is sent with ret_ready held low, then let out a number of bytes and stopped there, and
  // CONTROL[2] is written during its drain. Where ret_ready is raised for the clk edge at which the reset reaches
  // the serializer, the return under way must end in full. Where it stays low past the 32 cycles, the rest of the
  // return is dropped and the port stays quiet with ret_ready high. The pixel counts in PIXELS_LOST_RETURN either
  // way, and the next pixel's header is the first return after the release. No return can be at the port in the
  // first cycles after the release, because the FIFO was flushed and a drain that starts within two cycles of it
  // finds no room, so the first return after it comes with the next pixel. The model takes the counters left by
  // the resets before, and counts the cut pixels itself, so the closing check is exact.
  localparam int CUT_CASES = 4;
  localparam int CUT_BYTES[CUT_CASES] = '{1, 12, 23, 13};  // bytes of the pixel sent before the reset
  localparam bit CUT_HELD[CUT_CASES]  = '{0, 0, 0, 1};     // ret_ready held low through the reset
  localparam int RESET_EDGES = 4;    // clk edges from the 32nd sclk edge to CONTROL at the serializer

  task automatic cut_pixel(int bytes);
    bit [15:0] events[$];
    longint limit = cycle + 8000;
    ready_mode = 2;
    target_events(events, 24, 1, 3);
    link_shot_events(1, 0, events, 300);
    link_strobe(1, 1, 10);
    ready_bytes = ret_bytes + bytes;
    ready_mode = 3;
    while (ret_bytes < ready_bytes && cycle < limit) @(posedge clk);
    ready_mode = 2;
    if (ret_bytes < ready_bytes)
      fail($sformatf("%0d of %0d bytes of a pixel before the return port reset", bytes - (ready_bytes - ret_bytes), bytes));
  endtask

  task automatic return_cut_case(int bytes, bit held, inout bit [15:0] lost, inout bit [15:0] out);
    bit [15:0] status, lost_now, out_now;
    longint limit;
    cut_pixel(bytes);
    $display("%0d ns return port reset after byte %0d of a return, ret_ready %0s", $time, bytes % 8, held ? "low" : "high");

    // The frame starts half a clk period past an edge. Its 32nd sclk edge, a whole number of clk periods later in
    // both grades, then stays clear of clk edges, and the reset reaches the serializer at a known edge.
    wait_clk_offset($realtime, period_ns / 2.0);
    fork
      reg_write(CONTROL, 4);
      if (!held) begin
        repeat (32) @(posedge spi_sclk);
        repeat (RESET_EDGES) @(posedge clk);
        ready_mode = 0;
      end
    join
    limit = spi_done_cycle + WRITE_CYCLES + FINISH_CYCLES + 4;
    if (!held) while (assembly_count != 0 && cycle < limit) @(posedge clk);
    ret_valid_forbidden_from = held ? limit : cycle + 1;
    ret_valid_forbidden_to = ret_valid_forbidden_from + 100000;
    if (held) begin
      wait (cycle >= limit);
      ready_mode = 0;
      clocks(40);
      if (assembly_count != bytes % 8)
        fail($sformatf("return held after byte %0d went on to %0d bytes", bytes % 8, assembly_count));
      assembly_count = 0;
      model.return_reset();
    end else begin
      model.return_reset_whole();
      assembly_count = 0;
    end

    // release, and the first accesses after it
    ret_valid_forbidden_to = cycle + 100;
    reg_write(CONTROL, 0);
    reg_write(BIST_SELECT, 16'(bytes % 10));
    if (spi_status[5] || spi_status[2])
      fail($sformatf("status byte %02h first after a return port reset", spi_status));
    reg_expect(BIST_SELECT, 16'(bytes % 10), "after a return port reset");
    reg_read(STATUS, status);
    if (status[2]) fail($sformatf("STATUS %04h after the return port reset ended", status));
    reg_read(LOST_RETURN, lost_now);
    reg_read(PIXELS_OUT, out_now);
    if (lost_now != lost + 16'd1 || out_now != out)
      fail($sformatf("pixel cut after %0d bytes: PIXELS_LOST_RETURN %0d to %0d, PIXELS_OUT %0d to %0d",
                     bytes, lost, lost_now, out, out_now));
    lost = lost_now;
    out = out_now;
  endtask

  task automatic phase_return_cut();
    bit [15:0] lost, out, lost_now, out_now;
    phase_watchdog("return port reset in mid-return", 300.0);
    counters_in_step();
    room_setup();
    reg_read(LOST_RETURN, lost);
    reg_read(PIXELS_OUT, out);
    for (int i = 0; i < CUT_CASES; i++) return_cut_case(CUT_BYTES[i], CUT_HELD[i], lost, out);

    ready_mode = 0;
    clean_pixel();
    if (model.expect_header) fail("no return after the last return port reset");
    reg_read(LOST_RETURN, lost_now);
    reg_read(PIXELS_OUT, out_now);
    if (lost_now != lost || out_now != out + 16'd1)
      fail($sformatf("clean pixel: PIXELS_LOST_RETURN %0d to %0d, PIXELS_OUT %0d to %0d", lost, lost_now, out, out_now));
    check_counters();
  endtask

  // rst_n low for 8 link periods, alone or while CONTROL holds every part and a write frame is under way. An ID
  // read starts as rst_n rises, and the link carries a facet strobe and events from the first beat after it. A
  // second strobe follows once the FIFO's write side has left reset, while the buffers are still cleared.
  task automatic chip_reset_case(int stage, bit together);
    real last_ns;
    bit [15:0] status;
    if (together) begin
      reg_write(CONTROL, 7);
      model.block(1);
      model.return_reset();
    end
    wait_clk_offset($realtime, 0.0);
    fork
      if (together) spi_frame(0, FACETS, 16'h0003, 20);
      begin
        if (together) #(20.0 * SCLK_NS - 40.0 - (stage + BURST_BEATS + 2) * link_period_ns);
        reset_burst(last_ns);
        wait_clk_offset(last_ns + stage * link_period_ns, next_offset());
        rst_n = 0;
        #(8 * link_period_ns + 0.01);
        rst_n = 1;
        model.hard_reset();
        assembly_count = 0;
      end
    join

    // first access
    fork
      spi_frame(1, ID, 0);
      begin
        bit [15:0] events[$];
        repeat (7) events.push_back(event_word(0, $urandom % 512));
        link_shot_events(1, 0, events, 0);
        link_idle(6);
        events.delete();
        repeat (3) events.push_back(event_word(0, $urandom % 512));
        link_shot_events(1, 0, events, 0);
        link_idle(1);
      end
    join
    if (!spi_status[5] && spi_value != 16'h4853)
      fail($sformatf("ID %04h first after rst_n at stage %0d, offset %0.2f ns", spi_value, stage, reset_offset_ns));
    reg_read(STATUS, status);
    if (spi_status[5] || status[2:0] != 3'b010)
      fail($sformatf("STATUS %04h status byte %02h after rst_n at stage %0d", status, spi_status, stage));
    if (together) begin
      reg_expect(CONTROL, 0, "CONTROL after rst_n");
      reg_expect(FACETS, 8, "FACETS after rst_n cut a frame");
    end
    wait_clear();

    // The facet strobe sent while the buffers were cleared does not count, so these events are reset drops.
    begin
      bit [15:0] events[$];
      repeat (6) events.push_back(event_word(0, $urandom % 512));
      link_shot_events(0, 0, events, 0);
      link_idle(1);
    end
    model.block(0);
    model.resync = 0;
    reg_write(TABLE_DATA, entry(1, 0, 0));
    reg_write(TABLE_CTRL, 1);
    settle_write();
  endtask

  task automatic phase_chip_resets();
    phase_watchdog("rst_n at every FIFO stage", 600.0);
    ready_mode = 0;
    for (int stage = 0; stage < RESET_STAGES; stage++) begin
      chip_reset_case(stage, 0);
      chip_reset_case(stage, 1);
    end
    exact = 1;
    set_facet(0, 0, 1, 8);
    reg_write(FACET_SHAPE + 1, {8'd1, 8'd255});
    settle_write();
    clean_pixel();
    check_counters();
  endtask

  // BACK-TO-BACK INCREMENTS TO ONE WORD (after the pixels run)
  // Two events to one word in consecutive beats, lane A first or lane B first, each behind a run of fillers to
  // other words of its bank, from none to more than the queue holds, and up to three idle beats that move the pair
  // against the bank's read and write phases. Banks 2 and 3 take two such pairs a pixel,
  // on columns 2 and 3 with their fillers on 6 and 7. Banks 0 and 1 take a pair across the pixel boundary, lane
  // A first on bank 0 and lane B first on bank 1, with as many fillers on columns 4 and 5. Each pair is the
  // only count of its bin, so a lost or misplaced count moves a peak of its column.
  localparam int PAIR_PIXELS = 7;
  localparam int PAIR_SPACING = 40;

  function automatic bit [15:0] pair_event(int column, int pixel, int slot);
    return event_word(column, 20 + 70 * slot + 9 * pixel);
  endfunction

  // Two fillers a beat to distinct words of the filler column, none near another.
  task automatic filler_beats(int column, int count, inout int next_bin);
    for (int k = 0; k < count; k += 2) begin
      link_beat(0, 0, 0, 1, event_word(column, next_bin), k + 1 < count, event_word(column, next_bin + 4));
      next_bin += 8;
    end
  endtask

  task automatic pair_beats(int column, int pixel, int slot, bit b_first, bit strobe);
    bit [15:0] word = pair_event(column, pixel, slot);
    link_beat(0, 0, 0, !b_first, word, b_first, word);
    link_beat(0, 0, strobe, b_first, word, !b_first, word);
  endtask

  task automatic phase_back_to_back();
    int fill_bin[8];
    int fillers, gap;
    phase_watchdog("back-to-back increments to one word", 400.0);
    ready_mode = 0;
    reg_write(FACETS, 1);
    set_facet(0, 0, 255, 8);
    reg_write(TABLE_ADDR, 0);
    for (int column = 0; column < 8; column++) reg_write(TABLE_DATA, entry(1, column, 0));
    reg_write(TABLE_CTRL, 1);
    settle_write();

    link_strobe(1, 0, 300);
    for (int pixel = 0; pixel < PAIR_PIXELS; pixel++) begin
      foreach (fill_bin[c]) fill_bin[c] = 2 + 3 * pixel;
      // shots 1 to 6: pairs on banks 2 and 3
      for (int shot = 1; shot < 7; shot++) begin
        fillers = 0;
        gap = 0;
        link_strobe(0, 0, 0);
        link_idle(PAIR_SPACING);
        if (shot <= 4) begin
          int bank = 2 + (shot - 1) / 2;
          bit b_first = (shot - 1) % 2;
          fillers = (2 * pixel + b_first) % 13;
          gap = (pixel + shot) % 4;
          if (clocks_apart) align_link_phase();
          filler_beats(bank + 4, fillers, fill_bin[bank]);
          link_idle(gap);
          pair_beats(bank, pixel, b_first, b_first, 0);
        end
        link_idle(300 - PAIR_SPACING - 5 - gap - (fillers + 1) / 2);
      end

      // shot 7 ends in fillers on banks 0 and 1 and the first half of each pair; the second half comes with the
      // strobe that opens the next pixel
      link_strobe(0, 0, 0);
      link_idle(PAIR_SPACING);
      fillers = 3 * pixel;
      if (clocks_apart) align_link_phase();
      for (int k = 0; k < fillers; k++) begin
        link_beat(0, 0, 0, 1, event_word(4, fill_bin[0]), 1, event_word(5, fill_bin[1]));
        fill_bin[0] += 4;
        fill_bin[1] += 4;
      end
      link_beat(0, 0, 0, 1, pair_event(0, pixel, 0), 1, pair_event(1, pixel, 0));
      link_beat(0, 0, 1, 1, pair_event(1, pixel, 0), 1, pair_event(0, pixel, 0));
      link_idle(300 - PAIR_SPACING - fillers - 4);
    end
    close_last_pixel(1);
    wait_idle(12000);
    check_counters();
  endtask

  initial begin
    #1;
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "worst":    test_worst();
      "pixels": begin
        test_pixels();
        phase_back_to_back();
      end
      "peaks": begin
        test_peaks();
        phase_tall_peaks();
        phase_test_mode_events(10);
      end
      "saturate": test_saturate();
      "retport": begin
        test_retport();
        phase_cache_lines();
        phase_return_room();
      end
      "spi": begin
        test_spi();
        phase_table_rewrite();
      end
      "bist":     test_bist();
      "resets": begin
        test_resets();
        phase_bist_start_flag();
        phase_return_resets();
        phase_part_resets();
        phase_return_cut();
        phase_clear_edge();
      end
      "powerup": begin
        test_powerup();
        phase_boundary_backlog();
        phase_merge_maximum();
        phase_drain_time();
        phase_reset_pins();
        phase_test_mode_reset();
        phase_chip_resets();
      end
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  always @(cycle) model.now = cycle;

endmodule
