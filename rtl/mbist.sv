// Memory test sequencer that runs March C- and the data backgrounds on every SRAM at once.
module mbist
  import hummock_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      start,
  output bist_bus_t bist,
  output logic      running,
  output logic      done,
  output logic      table_clear
);

  localparam logic [4:0] LAST_ELEMENT = 5'd23;

  // ELEMENT TABLE
  typedef struct packed {
    logic       down;
    logic [1:0] last_op;
    logic       solid;
    logic [2:0] background;
    logic [3:0] write;          // op k writes if write[k], else reads
    logic [3:0] invert;         // data of op k is the complement of the background
  } element_t;

  function automatic element_t element_info(input logic [4:0] element);
    element_t info;
    logic [2:0] background;
    logic [4:0] remainder;
    info = '0;
    case (element)
      5'd0: info = '{down: 1'b0, last_op: 2'd0, solid: 1'b1, background: 3'd0, write: 4'b0001, invert: 4'b0000};
      5'd1: info = '{down: 1'b0, last_op: 2'd2, solid: 1'b1, background: 3'd0, write: 4'b0010, invert: 4'b0110};
      5'd2: info = '{down: 1'b0, last_op: 2'd1, solid: 1'b1, background: 3'd0, write: 4'b0010, invert: 4'b0001};
      5'd3: info = '{down: 1'b1, last_op: 2'd1, solid: 1'b1, background: 3'd0, write: 4'b0010, invert: 4'b0010};
      5'd4: info = '{down: 1'b1, last_op: 2'd1, solid: 1'b1, background: 3'd0, write: 4'b0010, invert: 4'b0001};
      5'd5: info = '{down: 1'b0, last_op: 2'd0, solid: 1'b1, background: 3'd0, write: 4'b0000, invert: 4'b0000};
      default: begin
        background = 3'd0;
        remainder  = element - 5'd6;
        for (int j = 0; j < 5; j++) begin
          if (remainder >= 5'd3) begin
            remainder  = remainder - 5'd3;
            background = background + 3'd1;
          end
        end
        info.solid      = 1'b0;
        info.background = background;
        case (remainder[1:0])
          2'd0:    begin info.last_op = 2'd0; info.write = 4'b0001; info.invert = 4'b0000; end
          2'd1:    begin info.last_op = 2'd1; info.write = 4'b0010; info.invert = 4'b0010; end
          default: begin info.last_op = 2'd0; info.write = 4'b0000; info.invert = 4'b0001; end
        endcase
      end
    endcase
    return info;
  endfunction

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, ENTER, RUN, DRAIN, LEAVE} state_t;

  state_t     state;
  logic [4:0] element;
  logic [1:0] op;
  logic [9:0] addr;
  logic [1:0] drain_count;
  element_t   info;
  logic       next_down;
  logic       last_addr;

  assign info      = element_info(element);
  assign next_down = element_info(element + 5'd1).down;
  assign last_addr = info.down ? addr == 10'd0 : addr == 10'd1023;

  // The sequencer stands still in IDLE, once the table clear pulse is over.
  logic sequence_clk;

  cell_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (running || start || table_clear),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      op          <= '0;
      addr        <= '0;
      drain_count <= '0;
      done        <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state   <= ENTER;
            element <= '0;
            op      <= '0;
            addr    <= '0;
            done    <= 1'b0;
          end
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (op != info.last_op) begin
            op <= op + 2'd1;
          end else begin
            op <= '0;
            if (!last_addr) begin
              addr <= info.down ? addr - 10'd1 : addr + 10'd1;
            end else if (element == LAST_ELEMENT) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 5'd1;
              addr    <= next_down ? 10'd1023 : 10'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= LEAVE;
          end
        end
        default: begin
          state       <= IDLE;
          done        <= 1'b1;
          table_clear <= 1'b1;
        end
      endcase
    end
  end

  assign running = state != IDLE;

  // BUS
  // Every field leaves on a flop. The check fields of a read leave one cycle after it, and each collar
  // registers them, so they meet the wrapper's read data register in the same cycle. The bus stays on the
  // free clock, because in IDLE it still settles to the current element's pattern (after reset, element 0's
  // solid background).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.en         <= state == ENTER || state == RUN || state == DRAIN;
      bist.men        <= state == RUN;
      bist.wen        <= state == RUN && info.write[op];
      bist.ren        <= state == RUN && !info.write[op];
      bist.addr       <= addr;
      bist.solid      <= info.solid;
      bist.background <= info.background;
      bist.invert     <= info.invert[op];
      bist.clear      <= state == ENTER;

      bist.check            <= bist.men && bist.ren;
      bist.check_addr       <= bist.addr;
      bist.check_solid      <= bist.solid;
      bist.check_background <= bist.background;
      bist.check_invert     <= bist.invert;
    end
  end

endmodule
