// Sample tap line of one antenna, two samples in per cycle.
module srch_tapline #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            samples,
  output logic [LANES-1:0][7:0]  taps
);

  // Lane j reads tap j. The newer sample of the pair enters at the top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= {samples, taps[LANES-1:2]};
    end
  end

endmodule
