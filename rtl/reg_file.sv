// Register file behind the SPI target.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_req,
  input  logic [6:0]  read_addr,
  output logic        read_ack,
  output logic [15:0] read_data,
  input  logic        write_req,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [4:0]  status,             // BIST running, BIST failed, return, datapath, link

  output logic        link_reset,
  output logic        dp_reset,
  output logic        ret_reset,
  input  logic        clearing,
  input  logic        ret_in_reset,
  input  logic [7:0]  ret_free,           // free return FIFO entries
  input  logic [7:0]  buffer_state,       // buffer 1 in [3:2], buffer 0 in [1:0]

  output logic [3:0]  facets,
  output logic        table_loaded,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [15:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [15:0] tbl_rdata,
  output logic [63:0] facet_skip,
  output logic [63:0] facet_pixels,
  output logic [47:0] facet_shots,

  input  logic [15:0] drop_full_a_gray,   // link_clk domain
  input  logic [15:0] drop_full_b_gray,
  input  logic [15:0] drop_reset_a_gray,
  input  logic [15:0] drop_reset_b_gray,
  input  logic [1:0]  drop_table_inc,
  input  logic [1:0]  drop_invalid_inc,
  input  logic [1:0]  drop_range_inc,
  input  logic [1:0]  drop_tail_inc,
  input  logic [1:0]  drop_busy_inc,
  input  logic [1:0]  events_in_inc,
  input  logic        pixel_lost_busy,
  input  logic        pixel_lost_return,
  input  logic        pixel_out,

  input  logic [15:0] perf_shot_max,
  input  logic [15:0] perf_drain_max,
  output logic        perf_shot_clear,
  output logic        perf_drain_clear,

  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        table_clear,
  input  logic [9:0]  bist_fail,
  input  logic [99:0] bist_fail_addr
);

  // ADDRESS MAP
  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_FACETS       = 7'h03;
  localparam logic [6:0] ADDR_TABLE_ADDR   = 7'h04;
  localparam logic [6:0] ADDR_TABLE_DATA   = 7'h05;
  localparam logic [6:0] ADDR_TABLE_CTRL   = 7'h06;
  localparam logic [6:0] ADDR_BIST_CTRL    = 7'h07;
  localparam logic [6:0] ADDR_BIST_FAIL    = 7'h08;
  localparam logic [6:0] ADDR_BIST_SELECT  = 7'h09;
  localparam logic [6:0] ADDR_BIST_ADDR    = 7'h0A;
  localparam logic [6:0] ADDR_DROP_FULL    = 7'h20;
  localparam logic [6:0] ADDR_DROP_RESET   = 7'h21;
  localparam logic [6:0] ADDR_PERF_SHOT    = 7'h2B;
  localparam logic [6:0] ADDR_PERF_DRAIN   = 7'h2C;

  localparam int COUNTERS  = 9;           // 0x22 to 0x2A
  localparam int EVENTS_IN = 5;

  // A flop whose reset value is not 0 sits behind a gate that is also open while rst_n is low, because the
  // simulator starts rst_n at 0 with no falling edge and would otherwise never reset it. Such flops keep
  // their own selects, so that the edge on which the reset ends cannot load them.
  logic in_reset;

  assign in_reset = !rst_n;

  logic write_control;
  logic write_bist_ctrl;
  logic write_bist_select;
  logic write_facets;

  assign write_control     = write_req && write_addr == ADDR_CONTROL;
  assign write_bist_ctrl   = write_req && write_addr == ADDR_BIST_CTRL;
  assign write_bist_select = write_req && write_addr == ADDR_BIST_SELECT;
  assign write_facets      = write_req && write_addr == ADDR_FACETS;

  // SETTINGS CLOCK
  // CONTROL, FACETS, BIST_SELECT and the refused flag share one gate, and each keeps its own select.
  logic settings_clk;

  cell_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (in_reset || write_control || write_facets || write_bist_select || (write_bist_ctrl && write_data[0])),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  // CONTROL
  logic [2:0] control;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_control) begin
      control <= write_data[2:0];
    end
  end

  // The memory test holds every part in reset even if the host releases it meanwhile.
  assign link_reset = control[0] || bist_running;
  assign dp_reset   = control[1] || bist_running;
  assign ret_reset  = control[2] || bist_running;

  logic link_in_reset;
  logic dp_busy;

  assign link_in_reset = link_reset || dp_reset;
  assign dp_busy       = dp_reset || clearing;

  // MEMORY TEST CONTROL
  logic bist_refused;
  logic start_allowed;

  assign start_allowed = link_in_reset && dp_reset && ret_in_reset && !bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (write_bist_ctrl && write_data[0]) begin
        bist_start <= start_allowed;
      end
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (write_bist_ctrl && write_data[0]) begin
      bist_refused <= !start_allowed;
    end
  end

  logic [3:0] bist_select;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= '0;
    end else if (write_bist_select) begin
      bist_select <= write_data[3:0];
    end
  end

  logic [9:0] selected_fail_addr;

  always_comb begin
    selected_fail_addr = '0;
    for (int i = 0; i < 10; i++) begin
      if (bist_select == 4'(i)) begin
        selected_fail_addr = bist_fail_addr[i*10 +: 10];
      end
    end
  end

  logic bist_failed;

  assign bist_failed = bist_done && bist_fail != '0;

  // Status bits cross into the SPI clock, so each leaves on its own flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {bist_running, bist_failed, ret_in_reset, dp_busy, link_in_reset};
    end
  end

  // FACET SETTINGS
  logic [7:0] skip   [8];
  logic [7:0] pixels [8];
  logic [5:0] shots  [8];

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      facets <= 4'd8;
    end else if (write_facets) begin
      if (write_data[3:0] == 4'd0) begin
        facets <= 4'd1;
      end else if (write_data[3:0] > 4'd8) begin
        facets <= 4'd8;
      end else begin
        facets <= write_data[3:0];
      end
    end
  end

  // Pixel and shot counts of all facets share one gate, opened by a write to 0x10 to 0x1F.
  logic shape_clk;

  cell_clock_gate u_shape_gate (
    .clk       (clk),
    .enable    (in_reset || (write_req && write_addr[6:4] == 3'h1)),
    .scan_en   (scan_en),
    .gated_clk (shape_clk)
  );

  for (genvar f = 0; f < 8; f++) begin : g_facet
    logic skip_clk;

    cell_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_req && write_addr == 7'h10 + 7'(f)),
      .scan_en   (scan_en),
      .gated_clk (skip_clk)
    );

    always_ff @(posedge skip_clk or negedge rst_n) begin
      if (!rst_n) begin
        skip[f] <= 8'h00;
      end else begin
        skip[f] <= write_data[7:0];
      end
    end

    always_ff @(posedge shape_clk or negedge rst_n) begin
      if (!rst_n) begin
        pixels[f] <= 8'hFF;
      end else if (write_req && write_addr == 7'h10 + 7'(f)) begin
        pixels[f] <= write_data[15:8] == 8'd0 ? 8'd1 : write_data[15:8];
      end
    end

    always_ff @(posedge shape_clk or negedge rst_n) begin
      if (!rst_n) begin
        shots[f] <= 6'd8;
      end else if (write_req && write_addr == 7'h18 + 7'(f)) begin
        if (write_data[5:0] < 6'd8) begin
          shots[f] <= 6'd8;
        end else if (write_data[5:0] > 6'd32) begin
          shots[f] <= 6'd32;
        end else begin
          shots[f] <= write_data[5:0];
        end
      end
    end

    assign facet_skip[f*8 +: 8]   = skip[f];
    assign facet_pixels[f*8 +: 8] = pixels[f];
    assign facet_shots[f*6 +: 6]  = shots[f];
  end

  // FACET TABLE
  logic table_done;
  logic table_write;
  logic table_addr_clk;
  logic table_data_clk;

  assign table_done  = tbl_req && tbl_ack;
  assign table_write = !tbl_req && write_req && write_addr == ADDR_TABLE_DATA;

  // A TABLE_ADDR write in the cycle in which a table access finishes is lost, and only a finished write
  // moves the address on.
  cell_clock_gate u_table_addr_gate (
    .clk       (clk),
    .enable    (table_done ? tbl_we : write_req && write_addr == ADDR_TABLE_ADDR),
    .scan_en   (scan_en),
    .gated_clk (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_addr <= '0;
    end else if (table_done) begin
      tbl_addr <= tbl_addr + 8'd1;
    end else begin
      tbl_addr <= write_data[7:0];
    end
  end

  cell_clock_gate u_table_data_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_wdata <= '0;
    end else begin
      tbl_wdata <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req      <= 1'b0;
      tbl_we       <= 1'b0;
      table_loaded <= 1'b0;
    end else begin
      if (table_done) begin
        tbl_req <= 1'b0;
      end
      if (table_write) begin
        tbl_req <= 1'b1;
        tbl_we  <= 1'b1;
      end else if (!tbl_req && read_req && read_addr == ADDR_TABLE_DATA) begin
        tbl_req <= 1'b1;
        tbl_we  <= 1'b0;
      end
      if (table_clear) begin
        table_loaded <= 1'b0;
      end else if (write_req && write_addr == ADDR_TABLE_CTRL) begin
        table_loaded <= write_data[0];
      end
    end
  end

  // LINK DROP COUNTERS
  // Each lane counts in Gray code in the link domain. The register shows the sum of both lanes
  // less the sum captured at the last clear.
  logic [15:0] full_gray_a;
  logic [15:0] full_gray_b;
  logic [15:0] reset_gray_a;
  logic [15:0] reset_gray_b;

  cell_sync #(.WIDTH(64)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({drop_full_a_gray, drop_full_b_gray, drop_reset_a_gray, drop_reset_b_gray}),
    .q     ({full_gray_a, full_gray_b, reset_gray_a, reset_gray_b})
  );

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [15:0] full_a;
  logic [15:0] full_b;
  logic [15:0] reset_a;
  logic [15:0] reset_b;
  logic [15:0] full_total;
  logic [15:0] reset_total;
  logic [15:0] full_offset;
  logic [15:0] reset_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_a      <= '0;
      full_b      <= '0;
      reset_a     <= '0;
      reset_b     <= '0;
      full_total  <= '0;
      reset_total <= '0;
    end else begin
      full_a      <= gray_to_binary(full_gray_a);
      full_b      <= gray_to_binary(full_gray_b);
      reset_a     <= gray_to_binary(reset_gray_a);
      reset_b     <= gray_to_binary(reset_gray_b);
      full_total  <= full_a + full_b;
      reset_total <= reset_a + reset_b;
    end
  end

  logic full_offset_clk;
  logic reset_offset_clk;

  cell_clock_gate u_full_offset_gate (
    .clk       (clk),
    .enable    (write_req && write_addr == ADDR_DROP_FULL),
    .scan_en   (scan_en),
    .gated_clk (full_offset_clk)
  );

  cell_clock_gate u_reset_offset_gate (
    .clk       (clk),
    .enable    (write_req && write_addr == ADDR_DROP_RESET),
    .scan_en   (scan_en),
    .gated_clk (reset_offset_clk)
  );

  always_ff @(posedge full_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_offset <= '0;
    end else begin
      full_offset <= full_total;
    end
  end

  always_ff @(posedge reset_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_offset <= '0;
    end else begin
      reset_offset <= reset_total;
    end
  end

  // CORE COUNTERS
  logic [1:0]  increment [COUNTERS];
  logic [15:0] counter   [COUNTERS];

  assign increment[0] = drop_table_inc;
  assign increment[1] = drop_invalid_inc;
  assign increment[2] = drop_range_inc;
  assign increment[3] = drop_busy_inc;
  assign increment[4] = drop_tail_inc;
  assign increment[5] = events_in_inc;
  assign increment[6] = {1'b0, pixel_lost_busy};
  assign increment[7] = {1'b0, pixel_lost_return};
  assign increment[8] = {1'b0, pixel_out};

  // EVENTS_IN counts in nearly every cycle of a shot, so it stays on the free clock. The others take a
  // clock edge only when they count or are cleared.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic clear;
    logic counter_clk;

    assign clear = write_req && write_addr == 7'h22 + 7'(c);

    if (c == EVENTS_IN) begin : g_free
      assign counter_clk = clk;
    end else begin : g_gated
      cell_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear || increment[c] != 2'd0),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );
    end

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (clear) begin
        counter[c] <= 16'(increment[c]);
      end else begin
        counter[c] <= counter[c] + 16'(increment[c]);
      end
    end
  end

  // PERFORMANCE
  assign perf_shot_clear  = write_req && write_addr == ADDR_PERF_SHOT;
  assign perf_drain_clear = write_req && write_addr == ADDR_PERF_DRAIN;

  // READ
  logic [15:0] read_value;
  logic        direct_ack;
  logic        ret_full;

  // The return FIFO cannot take a whole pixel: the readout's room condition, inverted.
  assign ret_full = ret_free < 8'd33 || ret_in_reset;

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:          read_value = 16'h4853;
      ADDR_CONTROL:     read_value = {13'b0, control};
      ADDR_STATUS:      read_value = {4'b0, buffer_state[3:0], ret_full, table_loaded, bist_done, bist_running,
                                      bist_failed, ret_in_reset, dp_busy, link_in_reset};
      ADDR_FACETS:      read_value = {12'b0, facets};
      ADDR_TABLE_ADDR:  read_value = {8'b0, tbl_addr};
      ADDR_TABLE_CTRL:  read_value = {15'b0, table_loaded};
      ADDR_BIST_CTRL:   read_value = {7'b0, bist_refused, 8'b0};
      ADDR_BIST_FAIL:   read_value = {6'b0, bist_fail};
      ADDR_BIST_SELECT: read_value = {12'b0, bist_select};
      ADDR_BIST_ADDR:   read_value = {6'b0, selected_fail_addr};
      ADDR_DROP_FULL:   read_value = full_total - full_offset;
      ADDR_DROP_RESET:  read_value = reset_total - reset_offset;
      ADDR_PERF_SHOT:   read_value = perf_shot_max;
      ADDR_PERF_DRAIN:  read_value = perf_drain_max;
      default: begin
        if (read_addr[6:3] == 4'h2) begin
          read_value = {pixels[read_addr[2:0]], skip[read_addr[2:0]]};
        end else if (read_addr[6:3] == 4'h3) begin
          read_value = {10'b0, shots[read_addr[2:0]]};
        end
        for (int c = 0; c < COUNTERS; c++) begin
          if (read_addr == 7'h22 + 7'(c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  logic table_read_done;
  logic read_clk;

  assign direct_ack      = read_req && read_addr != ADDR_TABLE_DATA;
  assign table_read_done = table_done && !tbl_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= direct_ack || table_read_done;
    end
  end

  cell_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (direct_ack || table_read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (direct_ack) begin
      read_data <= read_value;
    end else begin
      read_data <= tbl_rdata;
    end
  end

endmodule
