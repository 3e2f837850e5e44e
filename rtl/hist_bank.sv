// Read, add and write pipeline of one histogram bank over its two buffer SRAMs.
module hist_bank
  import hummock_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  // QUEUE HEAD
  input  logic        head_valid,
  input  logic        head_token,
  input  logic        head_tag,
  input  logic [9:0]  head_word,
  input  logic [15:0] head_count,
  output logic        pop,
  output logic        pop_may,        // a pop may come in this cycle

  // OPEN OPERATION
  output logic        open_valid,
  output logic        open_tag,
  output logic [9:0]  open_word,
  output logic [15:0] open_count,
  input  logic        open_add,
  input  logic [7:0]  open_add_count,

  output logic        closed,
  output logic        closed_tag,
  output logic        idle,

  // READOUT ACCESS
  input  logic [1:0]  ro_select,      // SRAMs owned by the readout this cycle
  input  logic        ro_men,
  input  logic        ro_wen,
  input  logic        ro_ren,
  input  logic [9:0]  ro_addr,
  input  logic        drain_buffer,
  output logic [63:0] drain_data,

  input  bist_bus_t   bist,
  output logic [1:0]  bist_fail,
  output logic [19:0] bist_fail_addr
);

  // OPERATIONS IN FLIGHT
  logic [1:0]  phase;
  logic [1:0]  op_valid;
  logic [1:0]  op_tag;
  logic [9:0]  op_word [2];
  logic [15:0] op_count [2];

  logic issue0;
  logic issue1;
  logic hold;
  logic token_take;

  // The second slot must not read a word that the first has yet to write back.
  assign hold = op_valid[0] & (op_tag[0] == head_tag) & (op_word[0] == head_word);
  assign issue0 = (phase == 2'd0) & head_valid & ~head_token;
  assign issue1 = (phase == 2'd1) & head_valid & ~head_token & ~hold;
  assign token_take = (phase == 2'd0) & head_valid & head_token;
  assign pop = issue0 | issue1 | token_take;
  assign pop_may = head_valid & ~phase[1];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      phase <= 2'd0;
      op_valid <= 2'b00;
      closed <= 1'b0;
      closed_tag <= 1'b0;
    end else begin
      if (phase != 2'd0 || issue0) begin
        phase <= phase + 2'd1;
      end
      if (issue0) begin
        op_valid[0] <= 1'b1;
      end else if (phase == 2'd2) begin
        op_valid[0] <= 1'b0;
      end
      if (issue1) begin
        op_valid[1] <= 1'b1;
      end else if (phase == 2'd3) begin
        op_valid[1] <= 1'b0;
      end
      closed <= token_take;
      if (token_take) begin
        closed_tag <= head_tag;
      end
    end
  end

  // OPEN FOR MERGING
  // An operation takes merged counts up to the cycle before its add.
  assign open_valid = ((phase == 2'd1) & op_valid[0]) | ((phase == 2'd2) & op_valid[1]);
  assign open_tag = phase[1] ? op_tag[1] : op_tag[0];
  assign open_word = phase[1] ? op_word[1] : op_word[0];
  assign open_count = phase[1] ? op_count[1] : op_count[0];

  logic [15:0] count_next [2];
  logic [1:0]  merge;

  assign merge[0] = open_add & open_valid & ~phase[1];
  assign merge[1] = open_add & open_valid & phase[1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      count_next[slot] = op_count[slot];
      if (merge[slot]) begin
        for (int bin = 0; bin < 4; bin++) begin
          count_next[slot][4 * bin +: 4] = op_count[slot][4 * bin +: 4] + {2'b00, open_add_count[2 * bin +: 2]};
        end
      end
    end
  end

  // Slot gates
  logic [1:0] issue;

  assign issue = {issue1, issue0};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;
    logic count_clk;

    cell_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (issue[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    cell_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (issue[slot] || merge[slot]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    logic [9:0]  word;
    logic [15:0] count;

    always_ff @(posedge slot_clk) begin
      op_tag[slot] <= head_tag;
      word <= head_word;
    end

    always_ff @(posedge count_clk) begin
      if (issue[slot]) begin
        count <= head_count;
      end else begin
        count <= count_next[slot];
      end
    end

    assign op_word[slot] = word;
    assign op_count[slot] = count;
  end

  // ADD
  // The counts and tag of the next write are registered a cycle ahead, so that
  // only the read data and the adders lie between the registers and the SRAM input.
  logic        write_slot;
  logic        pipe_write;
  logic        pipe_read;
  logic        write_tag;
  logic [15:0] write_count;
  logic [63:0] rdata [2];
  logic [63:0] read_word;
  logic [63:0] write_data;
  logic [16:0] bin_sum [4];

  always_ff @(posedge clk) begin
    if (phase == 2'd1 || phase == 2'd2) begin
      write_tag <= op_tag[phase[1]];
      write_count <= count_next[phase[1]];
    end
  end

  assign write_slot = phase[0];
  assign pipe_write = phase[1] & op_valid[write_slot];
  assign pipe_read = issue0 | issue1;
  assign read_word = write_tag ? rdata[1] : rdata[0];

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      bin_sum[bin] = {1'b0, read_word[16 * bin +: 16]} + {13'd0, write_count[4 * bin +: 4]};
      write_data[16 * bin +: 16] = bin_sum[bin][16] ? 16'hFFFF : bin_sum[bin][15:0];
    end
  end

  // SRAM PORTS
  logic [1:0]  sram_men;
  logic [1:0]  sram_wen;
  logic [1:0]  sram_ren;
  logic [9:0]  sram_addr [2];
  logic [63:0] sram_din [2];
  logic [9:0]  pipe_addr;
  logic        pipe_tag;

  assign pipe_addr = pipe_write ? op_word[write_slot] : head_word;
  assign pipe_tag = pipe_write ? write_tag : head_tag;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (ro_select[buffer]) begin
        sram_men[buffer] = ro_men;
        sram_wen[buffer] = ro_wen;
        sram_ren[buffer] = ro_ren;
        sram_addr[buffer] = ro_addr;
        sram_din[buffer] = '0;
      end else begin
        sram_men[buffer] = (pipe_read | pipe_write) & (pipe_tag == buffer[0]);
        sram_wen[buffer] = pipe_write;
        sram_ren[buffer] = pipe_read;
        sram_addr[buffer] = pipe_addr;
        sram_din[buffer] = write_data;
      end
    end
  end

  assign idle = ~(|op_valid);

  // PIPELINE CHECKS
  distinct_words : assert property (@(posedge clk) disable iff (!dp_rst_n)
    !(op_valid[0] && op_valid[1] && op_tag[0] == op_tag[1] && op_word[0] == op_word[1]));
  readout_owns : assert property (@(posedge clk) disable iff (!dp_rst_n)
    !((pipe_read || pipe_write) && ro_select[pipe_tag]));
  pop_in_may : assert property (@(posedge clk) disable iff (!dp_rst_n) !pop || pop_may);

  // DRAIN DATA
  // A local copy of the drained buffer keeps the long wire from the readout off the
  // read data path. It follows a take by one cycle, still a cycle ahead of the first read data.
  logic drain_select;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      drain_select <= 1'b0;
    end else begin
      drain_select <= drain_buffer;
    end
  end

  assign drain_data = drain_select ? rdata[1] : rdata[0];

  // SRAM INSTANCES
  if (BANK == 0) begin : g_bank0
    sram_1p_1024x64 u_bank0_buf0 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[0]), .wen(sram_wen[0]), .ren(sram_ren[0]), .addr(sram_addr[0]), .din(sram_din[0]), .rdata(rdata[0]),
      .bist, .fail(bist_fail[0]), .fail_addr(bist_fail_addr[9:0]));
    sram_1p_1024x64 u_bank0_buf1 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[1]), .wen(sram_wen[1]), .ren(sram_ren[1]), .addr(sram_addr[1]), .din(sram_din[1]), .rdata(rdata[1]),
      .bist, .fail(bist_fail[1]), .fail_addr(bist_fail_addr[19:10]));
  end else if (BANK == 1) begin : g_bank1
    sram_1p_1024x64 u_bank1_buf0 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[0]), .wen(sram_wen[0]), .ren(sram_ren[0]), .addr(sram_addr[0]), .din(sram_din[0]), .rdata(rdata[0]),
      .bist, .fail(bist_fail[0]), .fail_addr(bist_fail_addr[9:0]));
    sram_1p_1024x64 u_bank1_buf1 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[1]), .wen(sram_wen[1]), .ren(sram_ren[1]), .addr(sram_addr[1]), .din(sram_din[1]), .rdata(rdata[1]),
      .bist, .fail(bist_fail[1]), .fail_addr(bist_fail_addr[19:10]));
  end else if (BANK == 2) begin : g_bank2
    sram_1p_1024x64 u_bank2_buf0 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[0]), .wen(sram_wen[0]), .ren(sram_ren[0]), .addr(sram_addr[0]), .din(sram_din[0]), .rdata(rdata[0]),
      .bist, .fail(bist_fail[0]), .fail_addr(bist_fail_addr[9:0]));
    sram_1p_1024x64 u_bank2_buf1 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[1]), .wen(sram_wen[1]), .ren(sram_ren[1]), .addr(sram_addr[1]), .din(sram_din[1]), .rdata(rdata[1]),
      .bist, .fail(bist_fail[1]), .fail_addr(bist_fail_addr[19:10]));
  end else begin : g_bank3
    sram_1p_1024x64 u_bank3_buf0 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[0]), .wen(sram_wen[0]), .ren(sram_ren[0]), .addr(sram_addr[0]), .din(sram_din[0]), .rdata(rdata[0]),
      .bist, .fail(bist_fail[0]), .fail_addr(bist_fail_addr[9:0]));
    sram_1p_1024x64 u_bank3_buf1 (
      .clk, .rst_n, .scan_en,
      .men(sram_men[1]), .wen(sram_wen[1]), .ren(sram_ren[1]), .addr(sram_addr[1]), .din(sram_din[1]), .rdata(rdata[1]),
      .bist, .fail(bist_fail[1]), .fail_addr(bist_fail_addr[19:10]));
  end

endmodule
