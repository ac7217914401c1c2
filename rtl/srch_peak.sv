// Profile scan with threshold, local maximum test and parabolic interpolation.
module srch_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_start,
  input  logic [31:0] threshold,
  output logic        prof_rd_en,
  output logic [8:0]  prof_rd_addr,
  input  logic [63:0] prof_rd_data,
  output logic        cand_valid,
  output logic [13:0] cand_delay,
  output logic [31:0] cand_energy,
  output logic        scan_done
);

  // READ REQUESTS
  // One word every two cycles, so the scan runs at one entry per cycle.
  logic       reading;
  logic       read_phase;
  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_phase <= 1'b0;
      read_addr <= '0;
    end else if (scan_start) begin
      reading <= 1'b1;
      read_phase <= 1'b0;
      read_addr <= '0;
    end else if (reading) begin
      read_phase <= ~read_phase;
      if (read_phase) begin
        read_addr <= read_addr + 9'd1;
        if (read_addr == 9'd511) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign prof_rd_en = reading & ~read_phase;
  assign prof_rd_addr = read_addr;

  // READ DATA
  logic [1:0]  request_delay;
  logic        high_pending;
  logic [31:0] high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      high_pending <= 1'b0;
      high_half <= '0;
    end else begin
      request_delay <= {request_delay[0], prof_rd_en & ~scan_start};
      high_pending <= request_delay[1];
      if (request_delay[1]) begin
        high_half <= prof_rd_data[63:32];
      end
      if (scan_start) begin
        request_delay <= '0;
        high_pending <= 1'b0;
      end
    end
  end

  logic        entry_valid;
  logic [31:0] entry;

  assign entry_valid = request_delay[1] | high_pending;
  assign entry = request_delay[1] ? prof_rd_data[31:0] : high_half;

  // THREE-ENTRY WINDOW
  // energy_c is the newest entry, energy_b the centre h and energy_a h-1.
  logic [31:0] energy_a;
  logic [31:0] energy_b;
  logic [31:0] energy_c;
  logic [9:0]  entry_index;
  logic        window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_a <= '0;
      energy_b <= '0;
      energy_c <= '0;
      entry_index <= '0;
      window_valid <= 1'b0;
    end else if (scan_start) begin
      entry_index <= '0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= entry_valid & (entry_index >= 10'd2);
      if (entry_valid) begin
        energy_a <= energy_b;
        energy_b <= energy_c;
        energy_c <= entry;
        entry_index <= entry_index + 10'd1;
      end
    end
  end

  // CANDIDATE TEST
  // The entry count wraps to 0 after entry 1023, where the centre is 1022.
  logic [9:0]  center_index;
  logic        is_peak;
  logic        rising;
  logic [32:0] a_minus_c;
  logic [31:0] c_minus_a;
  logic [32:0] curvature;
  logic        last_center;

  assign center_index = entry_index - 10'd2;
  assign is_peak = window_valid & (energy_b > threshold) & (energy_b > energy_a) & (energy_b >= energy_c);
  assign a_minus_c = {1'b0, energy_a} - {1'b0, energy_c};
  assign c_minus_a = energy_c - energy_a;
  assign rising = a_minus_c[32];
  assign curvature = {energy_b, 1'b0} - {1'b0, energy_a} - {1'b0, energy_c};
  assign last_center = window_valid & (center_index == 10'd1022);

  // Stage 1: slope and curvature. den of the interface is 2 * curvature.
  logic        s1_valid;
  logic        s1_last;
  logic [9:0]  s1_index;
  logic [31:0] s1_energy;
  logic        s1_rising;
  logic [31:0] s1_slope;
  logic [32:0] s1_curvature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_index <= '0;
      s1_energy <= '0;
      s1_rising <= 1'b0;
      s1_slope <= '0;
      s1_curvature <= '0;
    end else begin
      s1_valid <= is_peak & ~scan_start;
      s1_last <= last_center & ~scan_start;
      if (is_peak) begin
        s1_index <= center_index;
        s1_energy <= energy_b;
        s1_rising <= rising;
        s1_slope <= rising ? c_minus_a : a_minus_c[31:0];
        s1_curvature <= curvature;
      end
    end
  end

  // Stage 2: dividend. q = floor((16 * slope + curvature) / (2 * curvature)),
  // which is the interface rounding with den = 2 * curvature. The dividend
  // is below 2^36 + 2^33, so it fits 37 bits.
  logic        s2_valid;
  logic        s2_last;
  logic [9:0]  s2_index;
  logic [31:0] s2_energy;
  logic        s2_rising;
  logic [36:0] s2_dividend;
  logic [32:0] s2_curvature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_index <= '0;
      s2_energy <= '0;
      s2_rising <= 1'b0;
      s2_dividend <= '0;
      s2_curvature <= '0;
    end else begin
      s2_valid <= s1_valid & ~scan_start;
      s2_last <= s1_last & ~scan_start;
      if (s1_valid) begin
        s2_index <= s1_index;
        s2_energy <= s1_energy;
        s2_rising <= s1_rising;
        s2_dividend <= {1'b0, s1_slope, 4'b0} + {4'b0, s1_curvature};
        s2_curvature <= s1_curvature;
      end
    end
  end

  // DIVIDER
  // Two quotient bits per cycle over two cycles. Candidates are never on
  // adjacent entries, so a new one never arrives while the divider works.
  // The remainder after the first cycle is below 8 * curvature, so 36 bits.
  logic        div_busy;
  logic        div_done;
  logic [9:0]  div_index;
  logic [31:0] div_energy;
  logic        div_rising;
  logic [32:0] div_curvature;
  logic [35:0] div_remainder;
  logic [1:0]  div_quotient_high;
  logic [3:0]  div_quotient;

  logic [37:0] step_remainder;
  logic [32:0] step_curvature;
  logic [37:0] step_upper_divisor;
  logic [37:0] step_lower_divisor;
  logic [38:0] step_upper_trial;
  logic        step_upper_bit;
  logic [37:0] step_upper_rest;
  logic [38:0] step_lower_trial;
  logic        step_lower_bit;
  logic [35:0] step_lower_rest;

  always_comb begin
    step_remainder = div_busy ? {2'b0, div_remainder} : {1'b0, s2_dividend};
    step_curvature = div_busy ? div_curvature : s2_curvature;

    // divisor is 2 * curvature: quotient bits 3 and 2 first, then 1 and 0
    if (div_busy) begin
      step_upper_divisor = {3'b0, step_curvature, 2'b0};
      step_lower_divisor = {4'b0, step_curvature, 1'b0};
    end else begin
      step_upper_divisor = {1'b0, step_curvature, 4'b0};
      step_lower_divisor = {2'b0, step_curvature, 3'b0};
    end

    step_upper_trial = {1'b0, step_remainder} - {1'b0, step_upper_divisor};
    step_upper_bit = ~step_upper_trial[38];
    step_upper_rest = step_upper_bit ? step_upper_trial[37:0] : step_remainder;

    step_lower_trial = {1'b0, step_upper_rest} - {1'b0, step_lower_divisor};
    step_lower_bit = ~step_lower_trial[38];
    step_lower_rest = step_lower_bit ? step_lower_trial[35:0] : step_upper_rest[35:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_done <= 1'b0;
      div_index <= '0;
      div_energy <= '0;
      div_rising <= 1'b0;
      div_curvature <= '0;
      div_remainder <= '0;
      div_quotient_high <= '0;
      div_quotient <= '0;
    end else begin
      div_busy <= s2_valid & ~scan_start;
      div_done <= div_busy & ~scan_start;
      if (s2_valid) begin
        div_index <= s2_index;
        div_energy <= s2_energy;
        div_rising <= s2_rising;
        div_curvature <= s2_curvature;
        div_remainder <= step_lower_rest;
        div_quotient_high <= {step_upper_bit, step_lower_bit};
      end
      if (div_busy) begin
        div_quotient <= {div_quotient_high, step_upper_bit, step_lower_bit};
      end
    end
  end

  // LAST ENTRY MARKER
  // Follows a candidate's latency through the divider.
  logic [1:0] last_delay;
  logic       output_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
      output_last <= 1'b0;
      scan_done <= 1'b0;
    end else if (scan_start) begin
      last_delay <= '0;
      output_last <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      last_delay <= {last_delay[0], s2_last};
      output_last <= last_delay[1];
      scan_done <= output_last;
    end
  end

  // CANDIDATE OUTPUT
  // The next candidate reloads the divider on the edge that takes this one.
  logic [13:0] base_delay;

  assign base_delay = {div_index, 4'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_delay <= '0;
      cand_energy <= '0;
    end else begin
      cand_valid <= div_done & ~scan_start;
      if (div_done) begin
        cand_delay <= div_rising ? base_delay + {10'd0, div_quotient} : base_delay - {10'd0, div_quotient};
        cand_energy <= div_energy;
      end
    end
  end

endmodule
