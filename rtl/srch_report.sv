// Path report stream that sends the list in order, one word per path.
module srch_report (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [7:0]        slot,
  input  logic [16*14-1:0]  list_delay,
  input  logic [16*32-1:0]  list_energy,
  input  logic [15:0]       list_valid,
  output logic [63:0]       rpt_data,
  output logic              rpt_valid,
  input  logic              rpt_ready,
  output logic              busy,
  output logic              done,
  output logic [4:0]        paths_found
);

  // PATH COUNT
  logic [4:0] path_count;

  always_comb begin
    path_count = '0;
    for (int i = 0; i < 16; i++) begin
      path_count = path_count + {4'd0, list_valid[i]};
    end
  end

  // WORD BUILDER
  // Word fields without the zero bits: slot, no path, last, index, energy, delay.
  logic [3:0]  next_index;
  logic [13:0] next_delay;
  logic [31:0] next_energy;
  logic        next_last;
  logic [59:0] next_word;
  logic [59:0] first_word;
  logic [59:0] empty_word;

  assign next_delay = list_delay[next_index*14 +: 14];
  assign next_energy = list_energy[next_index*32 +: 32];
  // the valid entries of the list are always a prefix
  assign next_last = (next_index == 4'd15) || !list_valid[next_index + 4'd1];

  assign next_word = {slot, 1'b0, next_last, next_index, next_energy, next_delay};
  assign first_word = {slot, 1'b0, !list_valid[1], 4'd0, list_energy[31:0], list_delay[13:0]};
  assign empty_word = {slot, 1'b1, 1'b1, 4'd0, 32'd0, 14'd0};

  // SEQUENCE
  logic        taken;
  logic [59:0] word;
  logic        word_last;

  assign taken = rpt_valid & rpt_ready;
  assign word_last = word[50];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      rpt_valid <= 1'b0;
      word <= '0;
      next_index <= '0;
      paths_found <= '0;
    end else if (start) begin
      done <= 1'b0;
      rpt_valid <= 1'b1;
      word <= list_valid[0] ? first_word : empty_word;
      next_index <= 4'd1;
      paths_found <= path_count;
    end else begin
      done <= 1'b0;
      if (taken) begin
        if (word_last) begin
          done <= 1'b1;
          rpt_valid <= 1'b0;
        end else begin
          word <= next_word;
          next_index <= next_index + 4'd1;
        end
      end
    end
  end

  assign rpt_data = {word[59:52], 2'b00, word[51:46], word[45:14], 2'b00, word[13:0]};

  // Busy covers the start cycle, so it never drops between the scan and the report.
  assign busy = start | rpt_valid;

endmodule
