// APB3 register file of the searcher with its status copy and done interrupt.
module srch_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_done,
  output logic        capture_en,
  output logic        search_en,
  output logic        set_send,
  output logic [81:0] set_data,
  input  logic        set_busy,
  input  logic        stat_valid,
  input  logic [62:0] stat_data
);

  // WORD ADDRESSES
  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] SYMBOLS = 10'd1;
  localparam logic [9:0] CODE_X = 10'd2;
  localparam logic [9:0] CODE_Y = 10'd3;
  localparam logic [9:0] CODE_XF = 10'd4;
  localparam logic [9:0] CHIP = 10'd5;
  localparam logic [9:0] THR_MULT = 10'd6;
  localparam logic [9:0] STATUS = 10'd8;
  localparam logic [9:0] SLOTS = 10'd9;
  localparam logic [9:0] WINDOW_CYCLES = 10'd10;
  localparam logic [9:0] PASS_CYCLES = 10'd11;
  localparam logic [9:0] IRQ_STATUS = 10'd12;
  localparam logic [9:0] IRQ_ENABLE = 10'd13;

  localparam logic [15:0] LAST_CHIP = 16'd38399;

  // ACCESS TIMING
  // Every access gets two wait states. The access is judged and carried
  // out at the end of the second one, so pready, prdata and pslverr all
  // come from registers in the third.
  logic access;
  logic second_wait;
  logic decide;

  assign access = psel & penable & !pready;
  assign decide = access & second_wait;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      second_wait <= 1'b0;
      pready <= 1'b0;
    end else begin
      second_wait <= access & !second_wait;
      pready <= decide;
    end
  end

  // DECODE
  logic [9:0] word;
  logic       listed;
  logic       is_setting;
  logic       is_read_only;

  assign word = paddr[11:2];
  assign listed = word <= IRQ_ENABLE;
  assign is_setting = (word >= SYMBOLS) && (word <= THR_MULT);
  assign is_read_only = (word >= STATUS) && (word <= PASS_CYCLES);

  // REGISTERS
  logic [3:0]  symbols;
  logic [17:0] code_x;
  logic [17:0] code_y;
  logic [17:0] code_xf;
  logic [15:0] chip;
  logic [7:0]  thr_mult;
  logic        commit_waiting;
  logic        done;
  logic        done_enable;

  // STATUS COPY
  logic [1:0]  side0_state;
  logic [1:0]  side1_state;
  logic [7:0]  side0_slot;
  logic [7:0]  side1_slot;
  logic [7:0]  missed_slots;
  logic        core_busy;
  logic [4:0]  paths;
  logic [17:0] window_cycles;
  logic [8:0]  pass_cycles;

  // COMMIT STATE
  // A send is followed by set_busy from the next cycle, so the two
  // together cover the whole transfer. Both read 0 during a core reset,
  // when the crossing abandons the transfer. The loaded event can arrive
  // before the acknowledge has fallen, so the COMMIT_WAITING bit also
  // covers COMMIT_BUSY.
  logic commit_busy;
  logic commit_waiting_bit;

  assign commit_busy = (set_send | set_busy) & !core_in_reset;
  assign commit_waiting_bit = (commit_waiting | commit_busy) & !core_in_reset;

  // WRITE CHECKS
  logic symbols_bad;
  logic chip_bad;
  logic commit_bad;
  logic enable_bad;
  logic write_refused;
  logic refused;
  logic write_ok;
  logic commit_accept;

  assign symbols_bad = (pwdata[3:0] == 4'd0) || (pwdata[3:0] > 4'd10);
  assign chip_bad = pwdata[15:0] > LAST_CHIP;
  assign commit_bad = pwdata[2] & (core_in_reset | commit_busy | commit_waiting);
  assign enable_bad = core_in_reset & ((pwdata[0] & !capture_en) | (pwdata[1] & !search_en));

  always_comb begin
    write_refused = 1'b0;
    if (!listed || is_read_only) begin
      write_refused = 1'b1;
    end else if (is_setting && commit_busy) begin
      write_refused = 1'b1;
    end else if (word == SYMBOLS) begin
      write_refused = symbols_bad;
    end else if (word == CHIP) begin
      write_refused = chip_bad;
    end else if (word == CTRL) begin
      write_refused = commit_bad | enable_bad;
    end
  end

  assign refused = pwrite ? write_refused : !listed;
  assign write_ok = decide & pwrite & !write_refused;
  assign commit_accept = write_ok & (word == CTRL) & pwdata[2];

  // CONTROL AND SETTINGS
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
      search_en <= 1'b0;
      symbols <= 4'd1;
      code_x <= '0;
      code_y <= '0;
      code_xf <= '0;
      chip <= '0;
      thr_mult <= '0;
    end else if (write_ok) begin
      case (word)
        CTRL: begin
          capture_en <= pwdata[0];
          search_en <= pwdata[1];
        end
        SYMBOLS: symbols <= pwdata[3:0];
        CODE_X: code_x <= pwdata[17:0];
        CODE_Y: code_y <= pwdata[17:0];
        CODE_XF: code_xf <= pwdata[17:0];
        CHIP: chip <= pwdata[15:0];
        THR_MULT: thr_mult <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  assign set_data = {thr_mult, chip, code_xf, code_y, code_x, symbols};

  // COMMIT
  // A loaded event that meets an accepted commit belongs to an older
  // commit, so the new commit keeps COMMIT_WAITING set.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      set_send <= 1'b0;
      commit_waiting <= 1'b0;
    end else begin
      set_send <= commit_accept;
      if (core_in_reset) begin
        commit_waiting <= 1'b0;
      end else if (commit_accept) begin
        commit_waiting <= 1'b1;
      end else if (stat_valid && stat_data[62]) begin
        commit_waiting <= 1'b0;
      end
    end
  end

  // STATUS SNAPSHOT
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      side0_state <= '0;
      side1_state <= '0;
      side0_slot <= '0;
      side1_slot <= '0;
      missed_slots <= '0;
      core_busy <= 1'b0;
      paths <= '0;
      window_cycles <= '0;
      pass_cycles <= '0;
    end else if (core_in_reset) begin
      side0_state <= '0;
      side1_state <= '0;
      side0_slot <= '0;
      side1_slot <= '0;
      missed_slots <= '0;
      core_busy <= 1'b0;
      paths <= '0;
      window_cycles <= '0;
      pass_cycles <= '0;
    end else if (stat_valid) begin
      side0_state <= stat_data[1:0];
      side1_state <= stat_data[3:2];
      side0_slot <= stat_data[11:4];
      side1_slot <= stat_data[19:12];
      missed_slots <= stat_data[27:20];
      core_busy <= stat_data[28];
      paths <= stat_data[33:29];
      window_cycles <= stat_data[51:34];
      pass_cycles <= stat_data[60:52];
    end
  end

  // INTERRUPT
  // A done event wins over a clearing write in the same cycle, so no
  // window goes unreported.
  logic done_set;
  logic done_clear;
  logic done_next;
  logic done_enable_next;

  assign done_set = stat_valid & stat_data[61] & !core_in_reset;
  assign done_clear = write_ok & (word == IRQ_STATUS) & pwdata[0];
  assign done_next = done_set | (done & !done_clear);
  assign done_enable_next = (write_ok && (word == IRQ_ENABLE)) ? pwdata[0] : done_enable;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_enable <= 1'b0;
      irq_done <= 1'b0;
    end else begin
      done <= done_next;
      done_enable <= done_enable_next;
      irq_done <= done_next & done_enable_next;
    end
  end

  // READ DATA
  // The clk_core fields read their reset values while clk_core is in
  // reset, including the cycle before the copy has been cleared.
  logic        core_live;
  logic [31:0] read_word;
  logic [23:0] read_data;                  // no register reaches bit 24

  assign core_live = !core_in_reset;

  always_comb begin
    read_word = '0;
    case (word)
      CTRL: read_word[1:0] = {search_en, capture_en};
      SYMBOLS: read_word[3:0] = symbols;
      CODE_X: read_word[17:0] = code_x;
      CODE_Y: read_word[17:0] = code_y;
      CODE_XF: read_word[17:0] = code_xf;
      CHIP: read_word[15:0] = chip;
      THR_MULT: read_word[7:0] = thr_mult;
      STATUS: begin
        read_word[1:0] = side0_state & {2{core_live}};
        read_word[3:2] = side1_state & {2{core_live}};
        read_word[4] = core_busy & core_live;
        read_word[5] = commit_busy;
        read_word[6] = commit_waiting_bit;
        read_word[7] = core_in_reset;
        read_word[12:8] = paths & {5{core_live}};
      end
      SLOTS: read_word[23:0] = {missed_slots, side1_slot, side0_slot} & {24{core_live}};
      WINDOW_CYCLES: read_word[17:0] = window_cycles & {18{core_live}};
      PASS_CYCLES: read_word[8:0] = pass_cycles & {9{core_live}};
      IRQ_STATUS: read_word[0] = done;
      IRQ_ENABLE: read_word[0] = done_enable;
      // THR_FLOOR and unlisted words
      default: ;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      pslverr <= 1'b0;
    end else begin
      read_data <= (decide && !pwrite && !refused) ? read_word[23:0] : '0;
      pslverr <= decide & refused;
    end
  end

  assign prdata = {8'd0, read_data};

endmodule
