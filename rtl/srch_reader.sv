// Snapshot read addresses, SRAM read registers and side and bank select.
module srch_reader #(
  parameter int LANES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0][1:0]             side_clk,          // gated, [antenna][side]

  input  logic                        window_start,
  input  logic                        read_en,
  input  logic                        read_last,
  input  logic                        read_symbol_end,
  input  logic                        search_side,

  output logic                        read_valid,
  output logic [1:0]                  read_bank,
  output logic [8:0]                  read_address,

  input  logic [1:0][1:0][2:0][31:0]  sram_data,         // [antenna][side][bank]
  output logic [1:0][15:0]            samples            // [antenna], two samples
);

  localparam int WORDS = LANES / 4 + 128;

  // READ ADDRESS
  logic [10:0] word;
  logic [10:0] symbol_word;
  logic        beyond;

  // Words 1536 and up lie past the snapshot and read as zero.
  assign beyond       = word[10] & word[9];
  assign read_valid   = read_en & ~beyond;
  assign read_bank    = word[10:9];
  assign read_address = word[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word        <= '0;
      symbol_word <= '0;
    end else if (window_start) begin
      word        <= '0;
      symbol_word <= '0;
    end else if (read_en) begin
      if (!read_last) begin
        word <= word + 11'd1;
      end else if (read_symbol_end) begin
        word        <= symbol_word + 11'd128;
        symbol_word <= symbol_word + 11'd128;
      end else begin
        // next pass of the symbol starts LANES/4 words after this one
        word <= word - 11'(WORDS - 1 - LANES / 4);
      end
    end
  end

  // READ REGISTERS
  logic [1:0][1:0][2:0][31:0] read_data;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar s = 0; s < 2; s++) begin : g_side
      logic [2:0][31:0] data;

      always_ff @(posedge side_clk[a][s] or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= sram_data[a][s];
        end
      end

      assign read_data[a][s] = data;
    end
  end

  // SELECT
  // A read issued in cycle t sits in the read registers in t+3 and t+4: the low
  // half goes to the tap line first, then the high half.
  logic       requested;
  logic [1:0] requested_bank;
  logic       requested_beyond;
  logic       arrived;
  logic [1:0] arrived_bank;
  logic       arrived_beyond;
  logic       low_half;
  logic [1:0] data_bank;
  logic       data_beyond;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested        <= 1'b0;
      requested_bank   <= '0;
      requested_beyond <= 1'b0;
      arrived          <= 1'b0;
      arrived_bank     <= '0;
      arrived_beyond   <= 1'b0;
      low_half         <= 1'b0;
      data_bank        <= '0;
      data_beyond      <= 1'b0;
    end else begin
      requested        <= read_en;
      requested_bank   <= read_bank;
      requested_beyond <= beyond;
      arrived          <= requested;
      arrived_bank     <= requested_bank;
      arrived_beyond   <= requested_beyond;
      low_half         <= arrived;
      if (arrived) begin
        data_bank   <= arrived_bank;
        data_beyond <= arrived_beyond;
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_select
    logic [31:0] selected;

    always_comb begin
      case (data_bank)
        2'd0:    selected = read_data[a][search_side][0];
        2'd1:    selected = read_data[a][search_side][1];
        default: selected = read_data[a][search_side][2];
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        samples[a] <= '0;
      end else if (data_beyond) begin
        samples[a] <= '0;
      end else if (low_half) begin
        samples[a] <= selected[15:0];
      end else begin
        samples[a] <= selected[31:16];
      end
    end
  end

endmodule
