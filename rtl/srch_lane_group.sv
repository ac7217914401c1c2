// Eight correlator lanes of one antenna with their clock gates and code copy.
module srch_lane_group (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           lane_clock_en,
  input  logic           dump_clock_en,
  input  logic           lane_first,
  input  logic           lane_load,
  input  logic           code_i,
  input  logic           code_q,
  input  logic [7:0][7:0] taps,
  input  logic [27:0]    chain_in,
  output logic [27:0]    chain_out
);

  // CLOCK GATES
  logic lane_clk;
  logic dump_clk;

  srch_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_en),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  srch_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_clock_en),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  // LOCAL COPIES
  logic group_code_i;
  logic group_code_q;
  logic group_first;
  logic group_load;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_code_i <= 1'b0;
      group_code_q <= 1'b0;
      group_first  <= 1'b0;
    end else begin
      group_code_i <= code_i;
      group_code_q <= code_q;
      group_first  <= lane_first;
    end
  end

  // The lane clock is already off in the dump cycle, so this flag runs free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_load <= 1'b0;
    end else begin
      group_load <= lane_load;
    end
  end

  // LANES
  logic [8:0][27:0] chain;

  assign chain[8]  = chain_in;
  assign chain_out = chain[0];

  for (genvar j = 0; j < 8; j++) begin : g_lane
    srch_lane u_lane (
      .lane_clk  (lane_clk),
      .dump_clk  (dump_clk),
      .rst_n     (rst_n),
      .sample    (taps[j]),
      .code_i    (group_code_i),
      .code_q    (group_code_q),
      .first     (group_first),
      .load      (group_load),
      .chain_in  (chain[j+1]),
      .chain_out (chain[j])
    );
  end

endmodule
