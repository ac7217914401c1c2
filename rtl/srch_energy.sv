// Hypothesis energy of both antennas from the dump chains.
module srch_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] dump_a0,
  input  logic [27:0] dump_a1,
  output logic [26:0] energy
);

  // Each coherent sum has a magnitude of at most 4,096, so a square fits 25 bits.
  logic signed [13:0] value [4];
  logic [24:0]        square [4];
  logic [25:0]        antenna_0;
  logic [25:0]        antenna_1;

  assign value[0] = signed'(dump_a0[27:14]);
  assign value[1] = signed'(dump_a0[13:0]);
  assign value[2] = signed'(dump_a1[27:14]);
  assign value[3] = signed'(dump_a1[13:0]);

  // SQUARES
  for (genvar v = 0; v < 4; v++) begin : g_square
    logic [24:0] product;

    assign product = 25'(value[v] * value[v]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square[v] <= '0;
      end else begin
        square[v] <= product;
      end
    end
  end

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      antenna_0 <= '0;
      antenna_1 <= '0;
      energy    <= '0;
    end else begin
      antenna_0 <= square[0] + square[1];
      antenna_1 <= square[2] + square[3];
      energy    <= antenna_0 + antenna_1;
    end
  end

endmodule
