// Profile SRAM update, noise-floor sum and detection threshold.
module srch_profile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [26:0] energy,
  input  logic        symbol_start,
  input  logic        symbol_first,
  input  logic        read_slot,
  input  logic        write_slot,
  input  logic        noise_clear,
  input  logic [7:0]  thr_mult,
  output logic [31:0] threshold,

  input  logic        peak_read,
  input  logic [8:0]  peak_address,
  output logic [63:0] peak_data,

  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  // WORD ADDRESSES
  // Words count from 0 at each symbol. Words 512 and up belong to lanes past
  // hypothesis 1,023 and are skipped.
  logic [9:0] read_word;
  logic [9:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      write_word <= '0;
    end else if (symbol_start) begin
      read_word  <= '0;
      write_word <= '0;
    end else begin
      if (read_slot) begin
        read_word <= read_word + 10'd1;
      end
      if (write_slot) begin
        write_word <= write_word + 10'd1;
      end
    end
  end

  // READ-MODIFY-WRITE
  // A word is read two cycles before its odd energy arrives and written in the
  // next cycle, so reads and writes alternate. Symbol 0 writes without reading.
  logic [31:0] energy_word;
  logic [31:0] even_energy;
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        request_enable;
  logic        request_write;
  logic [8:0]  request_address;

  assign energy_word = {5'd0, energy};
  assign new_word[31:0]  = symbol_first ? even_energy : old_word[31:0] + even_energy;
  assign new_word[63:32] = symbol_first ? energy_word : old_word[63:32] + energy_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_energy     <= '0;
      request_enable  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      sram_write_data <= '0;
    end else begin
      even_energy <= energy_word;
      if (write_slot) begin
        request_enable  <= ~write_word[9];
        request_write   <= 1'b1;
        request_address <= write_word[8:0];
        sram_write_data <= new_word;
      end else if (read_slot) begin
        request_enable  <= ~read_word[9] & ~symbol_first;
        request_write   <= 1'b0;
        request_address <= read_word[8:0];
      end else begin
        request_enable  <= 1'b0;
        request_write   <= 1'b0;
      end
    end
  end

  // SRAM PORT
  // The peak scan drives the port directly from its own request registers and
  // sees the word two cycles later. It never overlaps the update.
  always_comb begin
    if (peak_read) begin
      sram_enable  = 1'b1;
      sram_write   = 1'b0;
      sram_read    = 1'b1;
      sram_address = peak_address;
    end else begin
      sram_enable  = request_enable;
      sram_write   = request_write;
      sram_read    = ~request_write;
      sram_address = request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_word <= '0;
    end else begin
      old_word <= sram_read_data;
    end
  end

  assign peak_data = old_word;

  // NOISE SUM
  // Cleared at the start of the last symbol, so it ends as the sum of the final
  // profile. 1,024 values of 32 bits need 42 bits.
  logic        written;
  logic [32:0] pair_sum;
  logic [41:0] noise_sum;

  assign written = request_enable & request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum  <= '0;
      noise_sum <= '0;
    end else begin
      pair_sum <= written ? sram_write_data[31:0] + sram_write_data[63:32] : '0;
      if (noise_clear) begin
        noise_sum <= '0;
      end else begin
        noise_sum <= noise_sum + 42'(pair_sum);
      end
    end
  end

  // THRESHOLD
  // Recomputed every cycle over three stages: two partial products, their sum,
  // then saturation. It holds still from the end of the last symbol until the
  // next window correlates, which covers the peak scan.
  logic [31:0] noise_mean;
  logic [31:0] product_low;
  logic [35:0] product_high;
  logic [35:0] scaled_mean;
  logic [35:0] low_full;
  logic [31:0] noise_threshold;

  assign noise_mean = noise_sum[41:10];
  assign low_full   = noise_mean * thr_mult[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
      scaled_mean  <= '0;
    end else begin
      product_low  <= low_full[35:4];
      product_high <= noise_mean * thr_mult[7:4];
      scaled_mean  <= product_high + 36'(product_low);
    end
  end

  assign noise_threshold = (scaled_mean[35:32] != 4'd0) ? 32'hffff_ffff : scaled_mean[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= noise_threshold;
    end
  end

endmodule
