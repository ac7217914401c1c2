// Window sequencer: settings, pass timing, scan and report order, status.
module srch_ctrl #(
  parameter int LANES = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_in_reset,
  input  logic            search_en,

  input  logic            settings_valid,
  input  logic [3:0]      settings_symbols,
  input  logic [7:0]      settings_thr_mult,

  input  logic            search_ready,
  input  logic            search_pick,
  input  logic [1:0][1:0] side_state,
  input  logic [1:0][7:0] side_slot,
  input  logic [7:0]      missed_slots,
  output logic            window_start,
  output logic            search_done,

  output logic            read_en,
  output logic            read_last,
  output logic            read_symbol_end,

  output logic            code_advance,
  output logic            code_pass_end,
  output logic            code_symbol_end,

  output logic            lane_clock_en,
  output logic            lane_first,
  output logic            lane_load,
  output logic            dump_clock_en,

  output logic            profile_symbol_start,
  output logic            profile_symbol_first,
  output logic            profile_read,
  output logic            profile_write,
  output logic            noise_clear,
  output logic [7:0]      thr_mult,

  output logic            scan_start,
  input  logic            scan_done,
  output logic            report_start,
  output logic [7:0]      report_slot,
  input  logic            report_busy,
  input  logic            report_done,
  input  logic [4:0]      paths_found,

  output logic            status_send,
  output logic [62:0]     status_data,
  input  logic            status_busy
);

  localparam int HALF        = LANES / 2;
  localparam int PASS_LENGTH = HALF + 256;
  localparam int PASSES      = (1024 + LANES - 1) / LANES;

  typedef enum logic [1:0] {
    IDLE,
    CORRELATE,
    SCAN_WAIT,
    SCAN
  } state_t;

  state_t state;
  logic   correlating;

  assign correlating = state == CORRELATE;

  // SETTINGS
  // The pending copy is the settings crossing's own output register. This flag
  // says whether a window has taken it yet.
  logic       pending;
  logic [3:0] symbols;
  logic [7:0] window_slot;

  assign window_start = (state == IDLE) & search_en & search_ready & pending & ~apb_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      symbols     <= 4'd1;
      thr_mult    <= '0;
      window_slot <= '0;
    end else begin
      if (apb_in_reset) begin
        pending <= 1'b0;
      end else if (settings_valid) begin
        pending <= 1'b1;
      end else if (window_start) begin
        pending <= 1'b0;
      end
      if (window_start) begin
        symbols     <= settings_symbols;
        thr_mult    <= settings_thr_mult;
        window_slot <= side_slot[search_pick];
      end
    end
  end

  // PASS FRAMES
  // The frame of a pass starts with its first read. Its dump, energies and
  // profile writes fall into the next frame, which runs with no reads after
  // the last pass of the window.
  logic [8:0] position;
  logic [5:0] pass;
  logic [3:0] symbol;
  logic       reading;
  logic       frame_end;
  logic       symbol_end;
  logic       symbol_last;
  logic       window_end;
  logic       previous;
  logic       previous_symbol_start;
  logic       previous_symbol_end;
  logic       previous_symbol_first;
  logic       previous_symbol_last;
  logic       previous_window_end;
  logic       correlation_end;

  assign frame_end   = position == 9'(PASS_LENGTH - 1);
  assign symbol_end  = pass == 6'(PASSES - 1);
  assign symbol_last = symbol == symbols - 4'd1;
  assign window_end  = symbol_end & symbol_last;

  // threshold is ready five cycles after the last profile write
  assign correlation_end = correlating & previous & previous_window_end & (position == 9'(LANES + 11));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= IDLE;
      position              <= '0;
      pass                  <= '0;
      symbol                <= '0;
      reading               <= 1'b0;
      previous              <= 1'b0;
      previous_symbol_start <= 1'b0;
      previous_symbol_end   <= 1'b0;
      previous_symbol_first <= 1'b0;
      previous_symbol_last  <= 1'b0;
      previous_window_end   <= 1'b0;
      scan_start            <= 1'b0;
      report_start          <= 1'b0;
    end else begin
      scan_start   <= 1'b0;
      report_start <= 1'b0;
      case (state)
        IDLE: begin
          if (window_start) begin
            state    <= CORRELATE;
            position <= '0;
            pass     <= '0;
            symbol   <= '0;
            reading  <= 1'b1;
            previous <= 1'b0;
          end
        end
        CORRELATE: begin
          position <= frame_end ? '0 : position + 9'd1;
          if (frame_end) begin
            previous              <= reading;
            previous_symbol_start <= pass == 6'd0;
            previous_symbol_end   <= symbol_end;
            previous_symbol_first <= symbol == 4'd0;
            previous_symbol_last  <= symbol_last;
            previous_window_end   <= window_end;
            if (reading) begin
              if (window_end) begin
                reading <= 1'b0;
              end else if (symbol_end) begin
                pass   <= '0;
                symbol <= symbol + 4'd1;
              end else begin
                pass <= pass + 6'd1;
              end
            end
          end
          if (correlation_end) begin
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          // the previous report must be taken before its path list is reused
          if (!report_busy) begin
            state      <= SCAN;
            scan_start <= 1'b1;
          end
        end
        default: begin
          if (scan_done) begin
            state        <= IDLE;
            report_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // PASS EVENTS
  // Offsets from the first read of a pass: first tap-line shift at 4, first
  // accumulate at HALF + 4, dump at PASS_LENGTH + 3, first energy at
  // PASS_LENGTH + 7, last profile write at PASS_LENGTH + LANES + 7.
  assign read_en         = correlating & reading & ~position[0];
  assign read_last       = position == 9'(PASS_LENGTH - 2);
  assign read_symbol_end = symbol_end;

  assign code_advance    = correlating & ((reading & (position >= 9'(HALF + 2))) | (previous & (position <= 9'd1)));
  assign code_pass_end   = previous & (position == 9'd1);
  assign code_symbol_end = previous_symbol_end;

  assign profile_symbol_start = correlating & previous & previous_symbol_start & (position == 9'd3);
  assign profile_symbol_first = previous_symbol_first;
  assign profile_read         = correlating & previous & position[0] & (position >= 9'd5) & (position <= 9'(LANES + 3));
  assign profile_write        = correlating & previous & ~position[0] & (position >= 9'd8) & (position <= 9'(LANES + 6));
  assign noise_clear          = profile_symbol_start & previous_symbol_last;
  assign search_done          = correlating & previous & previous_window_end & (position == 9'(LANES + 7));

  // Registered, as they fan out to every lane group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_en <= 1'b0;
      lane_first    <= 1'b0;
      lane_load     <= 1'b0;
      dump_clock_en <= 1'b0;
    end else begin
      lane_clock_en <= code_advance;
      lane_first    <= correlating & reading & (position == 9'(HALF + 2));
      lane_load     <= correlating & previous & (position == 9'd1);
      dump_clock_en <= correlating & previous & (position >= 9'd2) & (position <= 9'(LANES + 1));
    end
  end

  // CYCLE COUNTS
  // WINDOW_CYCLES runs from the first read at the SRAM pins to the last profile
  // write at the pins, PASS_CYCLES from the first shift to the dump of a pass.
  logic        window_started;
  logic        window_counting;
  logic [17:0] window_cycles;
  logic [8:0]  pass_cycles;
  logic [8:0]  longest_pass;
  logic        pass_first_shift;
  logic        pass_dumped;

  assign pass_first_shift = correlating & reading & (position == 9'd4);
  assign pass_dumped      = correlating & previous & (position == 9'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_started  <= 1'b0;
      window_counting <= 1'b0;
      window_cycles   <= '0;
      pass_cycles     <= '0;
      longest_pass    <= '0;
    end else begin
      window_started <= window_start;
      if (window_start) begin
        window_counting <= 1'b0;
        window_cycles   <= '0;
        longest_pass    <= '0;
      end else begin
        if (window_started) begin
          window_counting <= 1'b1;
        end else if (search_done) begin
          window_counting <= 1'b0;
        end
        if (window_counting) begin
          window_cycles <= window_cycles + 18'd1;
        end
        if (pass_dumped && pass_cycles > longest_pass) begin
          longest_pass <= pass_cycles;
        end
      end
      if (pass_first_shift) begin
        pass_cycles <= 9'd1;
      end else if (correlating) begin
        pass_cycles <= pass_cycles + 9'd1;
      end
    end
  end

  // REPORT
  logic [4:0]  status_paths;
  logic [17:0] status_window_cycles;
  logic [8:0]  status_pass_cycles;
  logic        done_pending;
  logic        loaded_pending;

  // Counts are taken when the scan ends, before the next window can restart them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_slot          <= '0;
      status_window_cycles <= '0;
      status_pass_cycles   <= '0;
      status_paths         <= '0;
    end else begin
      if (state == SCAN && scan_done) begin
        report_slot          <= window_slot;
        status_window_cycles <= window_cycles;
        status_pass_cycles   <= longest_pass;
      end
      if (report_done) begin
        status_paths <= paths_found;
      end
    end
  end

  // STATUS SNAPSHOT
  // A snapshot goes out when a field differs from the last one sent or an event
  // waits. A register reset discards the copy held in pclk, so the last sent
  // fields return to their reset values too. The done event survives it.
  logic        busy;
  logic [60:0] fields;
  logic [60:0] last_sent;

  assign busy   = (state != IDLE) | report_start | report_busy;
  assign fields = {status_pass_cycles, status_window_cycles, status_paths, busy, missed_slots,
                   side_slot[1], side_slot[0], side_state[1], side_state[0]};

  // DONE DELIVERY
  // A done event leaves done_pending only once its snapshot has been taken:
  // the handshake must end and three more cycles pass without the pclk reset,
  // which reaches apb_in_reset within that time. A pclk reset before then
  // puts the event back, so it is sent again after the release.
  logic       done_sent;
  logic [1:0] done_settle;
  logic       done_settled;

  assign done_settled = done_sent & ~status_busy & (done_settle == 2'd3);

  assign status_send = ~status_busy & ~apb_in_reset & ~(done_sent & ~done_settled) &
                       ((fields != last_sent) | done_pending | loaded_pending);
  assign status_data = {loaded_pending, done_pending, fields};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_sent    <= 1'b0;
      done_settle  <= '0;
    end else if (apb_in_reset) begin
      done_pending <= done_pending | done_sent | report_done;
      done_sent    <= 1'b0;
      done_settle  <= '0;
    end else if (status_send) begin
      done_pending <= report_done;
      done_sent    <= done_pending;
      done_settle  <= '0;
    end else begin
      done_pending <= done_pending | report_done;
      if (done_settled) begin
        done_sent <= 1'b0;
      end
      if (status_busy) begin
        done_settle <= '0;
      end else if (done_sent & ~done_settled) begin
        done_settle <= done_settle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent      <= '0;
      loaded_pending <= 1'b0;
    end else begin
      if (apb_in_reset) begin
        last_sent <= '0;
      end else if (status_send) begin
        last_sent <= fields;
      end
      if (apb_in_reset) begin
        loaded_pending <= 1'b0;
      end else begin
        loaded_pending <= (loaded_pending & ~status_send) | window_start;
      end
    end
  end

endmodule
