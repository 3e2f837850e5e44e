// Facet correction of link events through the facet table and two facet caches.
module facet_correct
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  link_beat_t  in_beat,
  input  logic        in_valid,
  output logic        in_ready,
  output corr_beat_t  out_beat,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        table_loaded,
  input  logic [3:0]  facets,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [15:0] tbl_rdata,
  output logic [1:0]  drop_table_inc,
  output logic [1:0]  drop_invalid_inc,
  output logic [1:0]  drop_range_inc,
  output logic        idle,
  input  logic        rst_n,
  input  bist_bus_t   bist,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_addr
);

  // PIPELINE REGISTERS
  logic       l0_valid;
  link_beat_t l0_beat;
  logic       l1_valid;
  link_beat_t l1_beat;
  logic [1:0] l1_look;          // lane needs a table entry, {a, b}
  logic       l2_valid;
  link_beat_t l2_beat;
  logic [1:0] l2_look;

  // CACHES
  logic [15:0] cur_entry [32];
  logic [15:0] next_entry [32];
  logic [31:0] cur_present;
  logic [31:0] next_present;
  logic [2:0]  cur_tag;
  logic [2:0]  next_tag;

  // READS IN FLIGHT
  logic        read1_valid;
  logic [7:0]  read1_addr;
  logic        read2_valid;
  logic [7:0]  read2_addr;

  // TABLE PORT
  logic        tbl_busy;
  logic        tbl1_valid;
  logic        tbl2_valid;

  // SRAM
  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [15:0] sram_rdata;

  // HANDSHAKE
  logic out_free;
  logic l2_free;
  logic l1_free;
  logic l0_go;
  logic l0_free;
  logic facet_event;

  assign out_free = !out_valid || out_ready;
  assign l2_free = !l2_valid || out_free;
  assign l1_free = !l1_valid || l2_free;
  assign l0_free = !l0_valid || l0_go;

  // A facet beat enters only into an empty pipeline, so the caches never change under a beat.
  assign in_ready = l0_free && (!in_beat.facet || (!l0_valid && !l1_valid && !l2_valid));
  assign facet_event = in_valid && in_ready && in_beat.facet;

  assign idle = !l0_valid && !l1_valid && !l2_valid && !out_valid;

  // DEMAND LOOKUP
  logic [1:0] l0_look;
  logic [7:0] addr_a;
  logic [7:0] addr_b;
  logic       covered_a;
  logic       covered_b;
  logic       need_a;
  logic       need_b;
  logic       demand_issue;
  logic [7:0] demand_addr;
  logic       tbl_issue;

  assign l0_look[1] = l0_beat.a.valid && table_loaded;
  assign l0_look[0] = l0_beat.b.valid && table_loaded;
  assign addr_a = {cur_tag, l0_beat.a.column};
  assign addr_b = {cur_tag, l0_beat.b.column};

  // An entry is covered when it is cached or a read of it is under way.
  assign covered_a = cur_present[l0_beat.a.column]
                   || (read1_valid && read1_addr == addr_a)
                   || (read2_valid && read2_addr == addr_a);
  assign covered_b = cur_present[l0_beat.b.column]
                   || (read1_valid && read1_addr == addr_b)
                   || (read2_valid && read2_addr == addr_b);

  assign need_a = l0_valid && l0_look[1] && !covered_a;
  assign need_b = l0_valid && l0_look[0] && !covered_b && !(need_a && addr_a == addr_b);

  assign tbl_issue = tbl_req && !tbl_busy;
  assign demand_issue = !tbl_issue && (need_a || need_b);
  assign demand_addr = need_a ? addr_a : addr_b;

  assign l0_go = l0_valid && l1_free && (need_a == need_b ? !need_a : demand_issue);

  // BACKGROUND LOADER
  // The current cache is completed first, then the next facet's cache.
  logic [4:0] load_column;
  logic       load_enable;       // out of datapath reset
  logic       load_current;
  logic       load_missing;
  logic       load_issue;
  logic [7:0] load_addr;

  assign load_current = !(&cur_present);
  assign load_missing = load_current ? !cur_present[load_column] : !next_present[load_column];
  assign load_issue = load_enable && !tbl_issue && !demand_issue && load_missing;
  assign load_addr = {load_current ? cur_tag : next_tag, load_column};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      load_enable <= 1'b0;
      load_column <= '0;
    end else begin
      load_enable <= 1'b1;
      if (load_issue || !load_missing) begin
        load_column <= load_column + 5'd1;
      end
    end
  end

  // SRAM REQUEST
  assign sram_men = tbl_issue || demand_issue || load_issue;
  assign sram_wen = tbl_issue && tbl_we;
  assign sram_addr = tbl_issue ? tbl_addr : (demand_issue ? demand_addr : load_addr);

  sram_1p_256x16 u_facet_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_men && !sram_wen),
    .addr      (sram_addr),
    .din       (tbl_wdata),
    .rdata     (sram_rdata),
    .bist      (bist),
    .fail      (bist_fail),
    .fail_addr (bist_fail_addr)
  );

  // TABLE ACCESS
  assign tbl_busy = tbl1_valid || tbl2_valid || tbl_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl1_valid <= 1'b0;
      tbl2_valid <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl1_valid <= tbl_issue;
      tbl2_valid <= tbl1_valid;
      tbl_ack <= tbl2_valid;
    end
  end

  // Read data gate
  logic rdata_clk;

  cell_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (tbl2_valid),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= sram_rdata;
    end
  end

  // READ TRACKING
  // A table write kills a read of the same address still in flight, because that read returns the old entry.
  logic table_write;
  logic fill;

  assign table_write = tbl_issue && tbl_we;
  assign fill = read2_valid && !(table_write && tbl_addr == read2_addr);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read1_valid <= 1'b0;
      read1_addr <= '0;
      read2_valid <= 1'b0;
      read2_addr <= '0;
    end else begin
      read1_valid <= sram_men && !sram_wen;
      read1_addr <= sram_addr;
      read2_valid <= read1_valid && !(table_write && tbl_addr == read1_addr);
      read2_addr <= read1_addr;
    end
  end

  // FACET CHANGE
  logic [2:0]  facet_num;
  logic [3:0]  facet_plus;
  logic [2:0]  facet_after;
  logic        from_next;
  logic [2:0]  new_cur_tag;
  logic [2:0]  new_next_tag;
  logic [31:0] new_cur_present;
  logic [31:0] new_next_present;
  logic        swap;

  assign facet_num = in_beat.facet_num;
  assign facet_plus = {1'b0, facet_num} + 4'd1;
  assign facet_after = facet_plus >= facets ? 3'd0 : facet_plus[2:0];
  assign from_next = next_tag == facet_num;
  assign swap = facet_event && from_next;

  always_comb begin
    new_cur_tag = cur_tag;
    new_next_tag = next_tag;
    new_cur_present = cur_present;
    new_next_present = next_present;
    if (facet_event) begin
      new_cur_tag = facet_num;
      new_next_tag = facet_after;
      if (from_next) begin
        new_cur_present = next_present;
        new_next_present = cur_tag == facet_after ? cur_present : '0;
      end else begin
        new_cur_present = cur_tag == facet_num ? cur_present : '0;
        new_next_present = next_tag == facet_after ? next_present : '0;
      end
    end
  end

  // CACHE UPDATE
  // Fills and table writes go to every cache whose facet matches, after any swap of this cycle.
  logic        cur_fill;
  logic        next_fill;
  logic        cur_write;
  logic        next_write;

  assign cur_fill = fill && new_cur_tag == read2_addr[7:5];
  assign next_fill = fill && new_next_tag == read2_addr[7:5];
  assign cur_write = table_write && new_cur_tag == tbl_addr[7:5];
  assign next_write = table_write && new_next_tag == tbl_addr[7:5];

  // Tag and present bit gate
  logic state_clk;

  cell_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (facet_event || fill || table_write),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cur_tag <= 3'd0;
      next_tag <= 3'd1;
      cur_present <= '0;
      next_present <= '0;
    end else begin
      cur_tag <= new_cur_tag;
      next_tag <= new_next_tag;
      for (int column = 0; column < 32; column++) begin
        cur_present[column] <= new_cur_present[column]
                               || (cur_fill && read2_addr[4:0] == column[4:0])
                               || (cur_write && tbl_addr[4:0] == column[4:0]);
        next_present[column] <= new_next_present[column]
                                || (next_fill && read2_addr[4:0] == column[4:0])
                                || (next_write && tbl_addr[4:0] == column[4:0]);
      end
    end
  end

  // LINE GATES
  // Every load of a line must open its gate, the host's table write included. The host can rewrite a facet's
  // entries while the old table is still being filled into that facet's cache, and the write must reach the line.
  logic [31:0] write_line;
  logic [31:0] fill_line;
  logic [31:0] cur_clk;
  logic [31:0] next_clk;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      write_line[column] = tbl_addr[4:0] == column[4:0];
      fill_line[column] = read2_addr[4:0] == column[4:0];
    end
  end

  for (genvar column = 0; column < 32; column++) begin : g_line
    cell_clock_gate u_cur_gate (
      .clk       (clk),
      .enable    ((cur_write && write_line[column]) || (cur_fill && fill_line[column]) || swap),
      .scan_en   (scan_en),
      .gated_clk (cur_clk[column])
    );

    cell_clock_gate u_next_gate (
      .clk       (clk),
      .enable    ((next_write && write_line[column]) || (next_fill && fill_line[column]) || swap),
      .scan_en   (scan_en),
      .gated_clk (next_clk[column])
    );

    logic [15:0] cur_line;
    logic [15:0] next_line;

    always_ff @(posedge cur_clk[column]) begin
      if (cur_write && write_line[column]) begin
        cur_line <= tbl_wdata;
      end else if (cur_fill && fill_line[column]) begin
        cur_line <= sram_rdata;
      end else begin
        cur_line <= next_entry[column];
      end
    end

    always_ff @(posedge next_clk[column]) begin
      if (next_write && write_line[column]) begin
        next_line <= tbl_wdata;
      end else if (next_fill && fill_line[column]) begin
        next_line <= sram_rdata;
      end else begin
        next_line <= cur_entry[column];
      end
    end

    assign cur_entry[column] = cur_line;
    assign next_entry[column] = next_line;
  end

  // STAGES L0 TO L2
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      l0_valid <= 1'b0;
      l1_valid <= 1'b0;
      l1_look <= '0;
      l2_valid <= 1'b0;
      l2_look <= '0;
    end else begin
      if (l0_free) begin
        l0_valid <= in_valid && in_ready;
      end
      if (l1_free) begin
        l1_valid <= l0_go;
        l1_look <= l0_look;
      end
      if (l2_free) begin
        l2_valid <= l1_valid;
        l2_look <= l1_look;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l0_free) begin
      l0_beat <= in_beat;
    end
    if (l1_free) begin
      l1_beat <= l0_beat;
    end
    if (l2_free) begin
      l2_beat <= l1_beat;
    end
  end

  // CORRECTION
  logic [15:0] entry_a;
  logic [15:0] entry_b;
  logic [10:0] sum_a;
  logic [10:0] sum_b;
  logic [1:0]  pass;
  logic [1:0]  drop_table;
  logic [1:0]  drop_invalid;
  logic [1:0]  drop_range;
  corr_beat_t  result;

  // The read returning in this cycle is taken as it is, since the cache receives it only at the end of the cycle.
  assign entry_a = read2_valid && read2_addr == {cur_tag, l2_beat.a.column} ? sram_rdata : cur_entry[l2_beat.a.column];
  assign entry_b = read2_valid && read2_addr == {cur_tag, l2_beat.b.column} ? sram_rdata : cur_entry[l2_beat.b.column];

  assign sum_a = {2'b00, l2_beat.a.bin} + {entry_a[9], entry_a[9:0]};
  assign sum_b = {2'b00, l2_beat.b.bin} + {entry_b[9], entry_b[9:0]};

  assign drop_table[1] = l2_beat.a.valid && !l2_look[1];
  assign drop_table[0] = l2_beat.b.valid && !l2_look[0];
  assign drop_invalid[1] = l2_look[1] && !entry_a[15];
  assign drop_invalid[0] = l2_look[0] && !entry_b[15];
  assign drop_range[1] = l2_look[1] && entry_a[15] && sum_a[10:9] != 2'b00;
  assign drop_range[0] = l2_look[0] && entry_b[15] && sum_b[10:9] != 2'b00;
  assign pass[1] = l2_look[1] && entry_a[15] && sum_a[10:9] == 2'b00;
  assign pass[0] = l2_look[0] && entry_b[15] && sum_b[10:9] == 2'b00;

  always_comb begin
    result.facet = l2_beat.facet;
    result.facet_num = l2_beat.facet_num;
    result.shot = l2_beat.shot;
    result.a.valid = pass[1];
    result.a.elevation = entry_a[14:10];
    result.a.bin = sum_a[8:0];
    result.b.valid = pass[0];
    result.b.elevation = entry_b[14:10];
    result.b.bin = sum_b[8:0];
  end

  // OUTPUT
  logic l2_go;
  logic l2_content;

  assign l2_go = l2_valid && out_free;
  assign l2_content = l2_beat.facet || l2_beat.shot || pass != 2'b00;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
      drop_table_inc <= '0;
      drop_invalid_inc <= '0;
      drop_range_inc <= '0;
    end else begin
      if (out_free) begin
        out_valid <= l2_go && l2_content;
      end
      drop_table_inc <= l2_go ? {1'b0, drop_table[1]} + {1'b0, drop_table[0]} : 2'd0;
      drop_invalid_inc <= l2_go ? {1'b0, drop_invalid[1]} + {1'b0, drop_invalid[0]} : 2'd0;
      drop_range_inc <= l2_go ? {1'b0, drop_range[1]} + {1'b0, drop_range[0]} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_go) begin
      out_beat <= result;
    end
  end

endmodule
