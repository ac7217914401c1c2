// One correlator lane of one antenna: I/Q accumulators and dump registers.
module srch_lane (
  input  logic        lane_clk,
  input  logic        dump_clk,
  input  logic        rst_n,
  input  logic [7:0]  sample,
  input  logic        code_i,
  input  logic        code_q,
  input  logic        first,
  input  logic        load,
  input  logic [27:0] chain_in,
  output logic [27:0] chain_out
);

  // PRODUCT
  // (I + jQ)(cI - j cQ) is (I + Q) + j(Q - I) turned by a multiple of 90
  // degrees: the parts swap when the code bits differ, the real part changes
  // sign with the Q bit and the imaginary part with the I bit.
  logic signed [4:0] sample_i;
  logic signed [4:0] sample_q;
  logic signed [4:0] plus;
  logic signed [4:0] minus;
  logic              swap;
  logic signed [4:0] real_part;
  logic signed [4:0] imag_part;

  assign sample_i  = 5'(signed'(sample[7:4]));
  assign sample_q  = 5'(signed'(sample[3:0]));
  assign plus      = sample_i + sample_q;
  assign minus     = sample_q - sample_i;
  assign swap      = code_i ^ code_q;
  assign real_part = swap ? minus : plus;
  assign imag_part = swap ? plus : minus;

  // ACCUMULATE
  // The sign change rides on the adder's carry in.
  logic signed [13:0] accumulator_i;
  logic signed [13:0] accumulator_q;
  logic signed [13:0] base_i;
  logic signed [13:0] base_q;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  assign base_i = first ? '0 : accumulator_i;
  assign base_q = first ? '0 : accumulator_q;
  assign sum_i  = base_i + (14'(real_part) ^ {14{code_q}}) + 14'(code_q);
  assign sum_q  = base_q + (14'(imag_part) ^ {14{code_i}}) + 14'(code_i);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // DUMP
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (load) begin
      chain_out <= {sum_i, sum_q};
    end else begin
      chain_out <= chain_in;
    end
  end

endmodule
