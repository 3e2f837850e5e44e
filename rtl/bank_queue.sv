// Increment queue of one bank that merges increments to the same word.
module bank_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  // PUSH SIDE
  input  logic        push_fire,
  input  logic        push_a,
  input  logic        push_b,
  input  logic        push_token,
  input  logic        token_tag,
  input  logic        a_tag,
  input  logic [9:0]  a_word,
  input  logic [7:0]  a_count,
  input  logic        b_tag,
  input  logic [9:0]  b_word,
  input  logic [7:0]  b_count,
  output logic        push_ready,

  // OPERATION OPEN FOR MERGING
  input  logic        open_valid,
  input  logic        open_tag,
  input  logic [9:0]  open_word,
  input  logic [15:0] open_count,
  output logic        open_add,
  output logic [7:0]  open_add_count,

  // HEAD
  input  logic        pop,
  input  logic        pop_may,        // head valid and bank in phase 0 or 1
  output logic        head_valid,
  output logic        head_token,
  output logic        head_tag,
  output logic [9:0]  head_word,
  output logic [15:0] head_count
);

  typedef struct packed {
    logic        token;
    logic        tag;
    logic [9:0]  word;
    logic [15:0] count;   // four 4-bit bin counts
    logic        open;    // no close token behind it
  } entry_t;

  function automatic logic fits(input logic [15:0] count, input logic [7:0] add);
    fits = 1'b1;
    for (int bin = 0; bin < 4; bin++) begin
      if ({1'b0, count[4 * bin +: 4]} + {3'b000, add[2 * bin +: 2]} > 5'd15) begin
        fits = 1'b0;
      end
    end
  endfunction

  function automatic logic [15:0] widen(input logic [7:0] count);
    for (int bin = 0; bin < 4; bin++) begin
      widen[4 * bin +: 4] = {2'b00, count[2 * bin +: 2]};
    end
  endfunction

  function automatic logic [15:0] add_counts(input logic [15:0] count, input logic [7:0] add);
    for (int bin = 0; bin < 4; bin++) begin
      add_counts[4 * bin +: 4] = count[4 * bin +: 4] + {2'b00, add[2 * bin +: 2]};
    end
  endfunction

  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] valid;

  // ROOM
  logic [1:0] need;

  assign need = {1'b0, push_a} + {1'b0, push_b} + {1'b0, push_token};
  assign push_ready = (need == 2'd0)
                    | ((need == 2'd1) & ~valid[DEPTH-1])
                    | ((need == 2'd2) & ~valid[DEPTH-2]);

  // MERGE INTO THE OPEN OPERATION
  logic take_a;
  logic take_b;
  logic op_a;
  logic op_b;

  assign take_a = push_fire & push_a;
  assign take_b = push_fire & push_b;
  assign op_a = take_a & open_valid & (open_tag == a_tag) & (open_word == a_word) & fits(open_count, a_count);
  assign op_b = take_b & open_valid & (open_tag == b_tag) & (open_word == b_word) & fits(open_count, b_count);
  assign open_add = op_a | op_b;
  assign open_add_count = op_a ? a_count : b_count;

  // MERGE INTO AN ENTRY
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] hit_a;
  logic [DEPTH-1:0] hit_b;
  logic [DEPTH-1:0] select_a;
  logic [DEPTH-1:0] select_b;
  logic             new_a;
  logic             new_b;
  logic             new_token;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = valid[i] & ~entry[i].token & entry[i].open;
      hit_a[i] = candidate[i] & (entry[i].tag == a_tag) & (entry[i].word == a_word) & fits(entry[i].count, a_count);
      hit_b[i] = candidate[i] & (entry[i].tag == b_tag) & (entry[i].word == b_word) & fits(entry[i].count, b_count);
    end
    select_a = take_a & ~op_a ? hit_a & ~(hit_a - 1'b1) : '0;
    select_b = take_b & ~op_b ? hit_b & ~(hit_b - 1'b1) : '0;
  end

  assign new_a = take_a & ~op_a & ~(|hit_a);
  assign new_b = take_b & ~op_b & ~(|hit_b);
  assign new_token = push_fire & push_token;

  // NEXT STATE
  entry_t           merged [DEPTH];
  entry_t           shifted [DEPTH];
  entry_t           first_new;
  entry_t           second_new;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] place_first;
  logic [DEPTH-1:0] place_second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merged[i] = entry[i];
      if (select_a[i]) begin
        merged[i].count = add_counts(entry[i].count, a_count);
      end else if (select_b[i]) begin
        merged[i].count = add_counts(entry[i].count, b_count);
      end
      if (new_token) begin
        merged[i].open = 1'b0;
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        shifted[i] = merged[i + 1];
        valid_shifted[i] = valid[i + 1];
      end else begin
        shifted[i] = merged[i];
        valid_shifted[i] = valid[i] & ~(pop && i == DEPTH - 1);
      end
    end

    first_new.token = new_token;
    first_new.tag = new_token ? token_tag : (new_a ? a_tag : b_tag);
    first_new.word = new_a ? a_word : b_word;
    first_new.count = widen(new_a ? a_count : b_count);
    first_new.open = ~new_token;
    second_new.token = 1'b0;
    second_new.tag = b_tag;
    second_new.word = b_word;
    second_new.count = widen(b_count);
    second_new.open = 1'b1;

    first_free = ~valid_shifted & {valid_shifted[DEPTH-2:0], 1'b1};
    place_first = (new_a | new_b | new_token) ? first_free : '0;
    place_second = (new_a & new_b) ? {first_free[DEPTH-2:0], 1'b0} : '0;
    valid_next = valid_shifted | place_first | place_second;
  end

  // STORAGE
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // ENTRY GATES
  // Each gate opens on a superset of its entry's loads, made from registers only to keep the hit compare off
  // the enable. When a gate opens without a load, the entry reloads its own value through shifted[i].
  logic [DEPTH-1:0] near;
  logic [DEPTH-1:0] gate_enable;
  logic [DEPTH-1:0] entry_clk;

  assign near = valid | {valid[DEPTH-2:0], 1'b1} | {valid[DEPTH-3:0], 2'b11};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign gate_enable[i] = push_token | ((push_a | push_b) & near[i]) | (pop_may & (i < DEPTH - 1));

    cell_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    entry_t value;

    always_ff @(posedge entry_clk[i]) begin
      if (place_first[i]) begin
        value <= first_new;
      end else if (place_second[i]) begin
        value <= second_new;
      end else begin
        value <= shifted[i];
      end
    end

    assign entry[i] = value;
  end

  // HEAD
  assign head_valid = valid[0];
  assign head_token = entry[0].token;
  assign head_tag = entry[0].tag;
  assign head_word = entry[0].word;
  // A head that leaves in this cycle takes its merged counts along.
  assign head_count = merged[0].count;

  // GATE CHECKS
  logic [DEPTH-1:0] load;

  assign load = place_first | place_second | select_a | select_b | {DEPTH{new_token}}
              | (pop ? {1'b0, {(DEPTH - 1){1'b1}}} : '0);

  pop_in_may_assumed : assume property (@(posedge clk) disable iff (!dp_rst_n) !pop || pop_may);
  gate_superset : assert property (@(posedge clk) disable iff (!dp_rst_n) (load & ~gate_enable) == '0);

endmodule
