// Downlink scrambling code generator, one chip per step.
module srch_codegen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic        pass_end,
  input  logic        symbol_end,
  input  logic [17:0] start_x,
  input  logic [17:0] start_y,
  input  logic [17:0] frame_x,
  input  logic [15:0] start_chip,
  output logic        code_i,
  output logic        code_q
);

  localparam logic [15:0] LAST_CHIP = 16'd38399;

  logic [17:0] x;
  logic [17:0] y;
  logic [15:0] chip;
  logic [17:0] saved_x;
  logic [17:0] saved_y;
  logic [15:0] saved_chip;
  logic [17:0] frame_start_x;
  logic [17:0] next_x;
  logic [17:0] next_y;
  logic [15:0] next_chip;

  // NEXT CHIP
  always_comb begin
    if (chip == LAST_CHIP) begin
      next_x    = frame_start_x;
      next_y    = '1;
      next_chip = '0;
    end else begin
      next_x    = {x[0] ^ x[7], x[17:1]};
      next_y    = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
      next_chip = chip + 16'd1;
    end
  end

  // STATE
  // Every pass of a symbol starts from the saved symbol-start state. The last
  // step of the last pass moves on to the next symbol and saves that state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x             <= '0;
      y             <= '0;
      chip          <= '0;
      saved_x       <= '0;
      saved_y       <= '0;
      saved_chip    <= '0;
      frame_start_x <= '0;
    end else if (load) begin
      x             <= start_x;
      y             <= start_y;
      chip          <= start_chip;
      saved_x       <= start_x;
      saved_y       <= start_y;
      saved_chip    <= start_chip;
      frame_start_x <= frame_x;
    end else if (advance) begin
      if (pass_end && !symbol_end) begin
        x    <= saved_x;
        y    <= saved_y;
        chip <= saved_chip;
      end else begin
        x    <= next_x;
        y    <= next_y;
        chip <= next_chip;
      end
      if (pass_end && symbol_end) begin
        saved_x    <= next_x;
        saved_y    <= next_y;
        saved_chip <= next_chip;
      end
    end
  end

  // CODE CHIP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_i <= 1'b0;
      code_q <= 1'b0;
    end else begin
      code_i <= x[0] ^ y[0];
      code_q <= x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];
    end
  end

endmodule
