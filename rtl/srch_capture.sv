// Sample capture into the two snapshot sides and the capture SRAM inputs.
module srch_capture (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0][1:0]             side_clk,          // gated, [antenna][side]

  input  logic [15:0]                 smp_data,
  input  logic                        smp_valid,
  input  logic                        smp_slot,
  input  logic                        capture_en,

  input  logic                        search_start,
  input  logic                        search_done,
  output logic                        search_ready,
  output logic                        search_pick,
  output logic                        search_side,

  input  logic                        read_valid,
  input  logic [1:0]                  read_bank,
  input  logic [8:0]                  read_address,

  output logic [1:0]                  side_clock_en,
  output logic [1:0][1:0]             side_state,
  output logic [1:0][7:0]             side_slot,
  output logic [7:0]                  missed_slots,

  output logic [1:0][1:0][2:0]        sram_enable,       // [antenna][side][bank]
  output logic [1:0][1:0]             sram_write,
  output logic [1:0][1:0]             sram_read,
  output logic [1:0][1:0][8:0]        sram_address,
  output logic [1:0][1:0][31:0]       sram_data
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] SEARCHING = 2'd3;
  localparam logic [12:0] LAST_SAMPLE = 13'd6143;

  // SAMPLE PORT REGISTERS
  logic [15:0] sample;
  logic        sample_valid;
  logic        sample_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
      sample_slot  <= 1'b0;
    end else begin
      sample       <= smp_data;
      sample_valid <= smp_valid;
      sample_slot  <= smp_valid & smp_slot;
    end
  end

  // SIDE CONTROL
  logic [7:0]       slot_count;
  logic [1:0][12:0] count;
  logic [1:0]       write_pending;
  logic             oldest;
  logic [1:0]       start;
  logic [1:0]       take;
  logic [1:0]       load;
  logic [1:0]       write;
  logic [1:0]       last;
  logic [1:0]       full;
  logic             missed;

  assign start[0] = sample_slot & capture_en & (side_state[0] == FREE);
  assign start[1] = sample_slot & capture_en & (side_state[0] != FREE) & (side_state[1] == FREE);
  assign missed   = sample_slot & capture_en & (side_state[0] != FREE) & (side_state[1] != FREE);

  for (genvar s = 0; s < 2; s++) begin : g_side_control
    assign take[s]  = sample_valid & (side_state[s] == CAPTURING);
    assign load[s]  = start[s] | take[s];
    assign write[s] = take[s] & (count[s][1:0] == 2'd3);
    assign last[s]  = take[s] & (count[s] == LAST_SAMPLE);
    assign full[s]  = side_state[s] == FULL;

    // The first sample and the write of the last word need the clock too.
    assign side_clock_en[s] = (side_state[s] == SEARCHING) | load[s] | write_pending[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        side_state[s]    <= FREE;
        count[s]         <= '0;
        side_slot[s]     <= '0;
        write_pending[s] <= 1'b0;
      end else begin
        write_pending[s] <= write[s];
        if (start[s]) begin
          side_state[s] <= CAPTURING;
          count[s]      <= 13'd1;
          side_slot[s]  <= slot_count;
        end else if (take[s]) begin
          count[s] <= count[s] + 13'd1;
          if (last[s]) begin
            side_state[s] <= FULL;
          end
        end else if (search_start && search_pick == s) begin
          side_state[s] <= SEARCHING;
        end else if (search_done && search_side == s) begin
          side_state[s] <= FREE;
        end
      end
    end
  end

  // A search takes the side that became full first.
  assign search_ready = full[0] | full[1];
  assign search_pick  = (full[0] & full[1]) ? oldest : full[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count   <= '0;
      missed_slots <= '0;
      oldest       <= 1'b0;
      search_side  <= 1'b0;
    end else begin
      if (sample_slot) begin
        slot_count <= slot_count + 8'd1;
      end
      if (missed) begin
        missed_slots <= missed_slots + 8'd1;
      end
      // a side that fills while the other is full is the newer one
      if (last[0]) begin
        oldest <= full[1];
      end else if (last[1]) begin
        oldest <= ~full[0];
      end
      if (search_start) begin
        search_side <= search_pick;
      end
    end
  end

  // SRAM INPUT REGISTERS
  // One set per antenna and side, on the gated clock of that SRAM row. The data
  // register packs the word: sample 4w + i goes to byte i.
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar s = 0; s < 2; s++) begin : g_side
      logic        searching;
      logic        read_here;
      logic [1:0]  byte_index;
      logic [2:0]  enable;
      logic        write_enable;
      logic [8:0]  address;
      logic [31:0] data;

      assign searching  = side_state[s] == SEARCHING;
      assign read_here  = read_valid & (search_side == s);
      assign byte_index = start[s] ? 2'd0 : count[s][1:0];

      always_ff @(posedge side_clk[a][s] or negedge rst_n) begin
        if (!rst_n) begin
          enable       <= '0;
          write_enable <= 1'b0;
          address      <= '0;
          data         <= '0;
        end else begin
          for (int b = 0; b < 3; b++) begin
            enable[b] <= (write[s] & (count[s][12:11] == 2'(b))) | (read_here & (read_bank == 2'(b)));
          end
          write_enable <= write[s];
          address      <= searching ? read_address : count[s][10:2];
          for (int i = 0; i < 4; i++) begin
            if (load[s] && byte_index == 2'(i)) begin
              data[8*i +: 8] <= sample[8*a +: 8];
            end
          end
        end
      end

      assign sram_enable[a][s]  = enable;
      assign sram_write[a][s]   = write_enable;
      assign sram_read[a][s]    = ~write_enable;
      assign sram_address[a][s] = address;
      assign sram_data[a][s]    = data;
    end
  end

endmodule
