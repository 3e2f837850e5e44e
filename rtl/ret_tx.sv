// Return serializer that sends each return as eight bytes under the two-edge ready rule.
module ret_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ret_reset_req,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,
  output logic        ret_in_reset,
  output logic [7:0]  ret_data,
  output logic        ret_valid,
  output logic        ret_last,
  input  logic        ret_ready_pad
);

  typedef enum logic [1:0] {
    RUN,
    FINISH,
    HOLD
  } state_t;

  // READY PAD REGISTER
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ret_ready_pad;
    end
  end

  // SERIALIZER
  state_t      state;
  logic [63:0] shift;
  logic [3:0]  bytes_left;
  logic [4:0]  timer;
  logic        mid_return;
  logic        send;
  logic        last_byte;
  logic        timeout;

  assign mid_return = bytes_left != 4'd0 && bytes_left != 4'd8;
  assign timeout = state == FINISH && timer == 5'd31;
  assign send = ready_q && bytes_left != 4'd0 && (state == RUN ? !(ret_reset_req && !mid_return) : state == FINISH && !timeout);
  assign last_byte = send && bytes_left == 4'd1;
  assign head_take = state == RUN && !ret_reset_req && head_valid && (bytes_left == 4'd0 || last_byte);
  assign ret_in_reset = state == HOLD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      bytes_left <= '0;
      timer <= '0;
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
      ret_data <= '0;
    end else begin
      ret_valid <= send;
      ret_last <= last_byte;
      if (send) begin
        ret_data <= shift[63:56];
      end

      case (state)
        RUN: begin
          if (ret_reset_req) begin
            state <= mid_return ? FINISH : HOLD;
          end
        end
        FINISH: begin
          if (last_byte || timeout) begin
            state <= HOLD;
          end
        end
        default: begin
          if (!ret_reset_req) begin
            state <= RUN;
          end
        end
      endcase

      if (state == FINISH) begin
        timer <= timer + 5'd1;
      end else begin
        timer <= 5'd1;
      end

      if (head_take) begin
        bytes_left <= 4'd8;
      end else if (state == HOLD || (state == RUN && ret_reset_req && !mid_return) || timeout) begin
        bytes_left <= 4'd0;
      end else if (send) begin
        bytes_left <= bytes_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      shift <= head_data;
    end else if (send) begin
      shift <= {shift[55:0], 8'd0};
    end
  end

endmodule
