// WCDMA multipath path searcher.
module srch #(
  parameter int LANES = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_slot,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_done,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int GROUPS = LANES / 8;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic presetn_core;
  logic rst_core_apb;
  logic apb_in_reset;
  logic core_in_reset;

  srch_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  srch_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Peer-reset copies: each domain follows the other domain's reset port
  // through two flops of its own clock. They have no reset, so neither reset
  // changes them except through the port that they copy.
  srch_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_peer_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (presetn_core)
  );

  srch_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_peer_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (rst_core_apb)
  );

  assign apb_in_reset  = ~presetn_core;
  assign core_in_reset = ~rst_core_apb;

  // REGISTERS
  logic        capture_en_apb;
  logic        search_en_apb;
  logic        set_send;
  logic [81:0] set_data;
  logic        set_busy;
  logic        stat_valid;
  logic [62:0] stat_data;

  srch_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .core_in_reset (core_in_reset),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq_done      (irq_done),
    .capture_en    (capture_en_apb),
    .search_en     (search_en_apb),
    .set_send      (set_send),
    .set_data      (set_data),
    .set_busy      (set_busy),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data)
  );

  // CROSSINGS
  logic        settings_valid;
  logic [81:0] settings;
  logic        status_send;
  logic [62:0] status_data;
  logic        status_busy;
  logic        capture_en;
  logic        search_en;

  srch_handshake #(
    .WIDTH (82)
  ) u_settings_xfer (
    .src_clk   (pclk),
    .src_rst_n (apb_rst_n),
    .src_clear (core_in_reset),
    .src_send  (set_send),
    .src_data  (set_data),
    .src_busy  (set_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_clear (apb_in_reset),
    .dst_valid (settings_valid),
    .dst_data  (settings)
  );

  srch_handshake #(
    .WIDTH (63)
  ) u_status_xfer (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_clear (apb_in_reset),
    .src_send  (status_send),
    .src_data  (status_data),
    .src_busy  (status_busy),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_clear (core_in_reset),
    .dst_valid (stat_valid),
    .dst_data  (stat_data)
  );

  // The enable copies have no reset: they follow CTRL through either reset,
  // so they are valid in the first cycle after a core reset. presetn clears
  // them synchronously, through its peer copy, in the same cycle as the
  // other settings.
  logic [1:0] enable_seen;

  srch_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_enable_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({search_en_apb, capture_en_apb}),
    .q     (enable_seen)
  );

  assign {search_en, capture_en} = apb_in_reset ? 2'b00 : enable_seen;

  // CAPTURE
  logic [1:0][1:0]        side_clk;
  logic [1:0]             side_clock_en;
  logic [1:0][1:0]        side_state;
  logic [1:0][7:0]        side_slot;
  logic [7:0]             missed_slots;
  logic                   search_ready;
  logic                   search_pick;
  logic                   search_side;
  logic                   window_start;
  logic                   search_done;
  logic                   read_valid;
  logic [1:0]             read_bank;
  logic [8:0]             read_address;
  logic [1:0][1:0][2:0]   sram_enable;
  logic [1:0][1:0]        sram_write;
  logic [1:0][1:0]        sram_read;
  logic [1:0][1:0][8:0]   sram_address;
  logic [1:0][1:0][31:0]  sram_write_data;
  logic [1:0][1:0][2:0][31:0] sram_read_data;

  srch_capture u_capture (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .side_clk      (side_clk),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_slot      (smp_slot),
    .capture_en    (capture_en),
    .search_start  (window_start),
    .search_done   (search_done),
    .search_ready  (search_ready),
    .search_pick   (search_pick),
    .search_side   (search_side),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .side_clock_en (side_clock_en),
    .side_state    (side_state),
    .side_slot     (side_slot),
    .missed_slots  (missed_slots),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_read     (sram_read),
    .sram_address  (sram_address),
    .sram_data     (sram_write_data)
  );

  // Each antenna and side has its own gate, so each SRAM row and the registers
  // at its pins share one clock branch.
  srch_clock_gate u_gate_a0_s0 (
    .clk         (clk_core),
    .enable      (side_clock_en[0]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[0][0])
  );

  srch_clock_gate u_gate_a0_s1 (
    .clk         (clk_core),
    .enable      (side_clock_en[1]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[0][1])
  );

  srch_clock_gate u_gate_a1_s0 (
    .clk         (clk_core),
    .enable      (side_clock_en[0]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[1][0])
  );

  srch_clock_gate u_gate_a1_s1 (
    .clk         (clk_core),
    .enable      (side_clock_en[1]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[1][1])
  );

  // CAPTURE SRAMS
  srch_sram_512x32 u_sram_a0_s0_b0 (
    .clk        (side_clk[0][0]),
    .enable     (sram_enable[0][0][0]),
    .write      (sram_write[0][0]),
    .read       (sram_read[0][0]),
    .address    (sram_address[0][0]),
    .write_data (sram_write_data[0][0]),
    .read_data  (sram_read_data[0][0][0])
  );

  srch_sram_512x32 u_sram_a0_s0_b1 (
    .clk        (side_clk[0][0]),
    .enable     (sram_enable[0][0][1]),
    .write      (sram_write[0][0]),
    .read       (sram_read[0][0]),
    .address    (sram_address[0][0]),
    .write_data (sram_write_data[0][0]),
    .read_data  (sram_read_data[0][0][1])
  );

  srch_sram_512x32 u_sram_a0_s0_b2 (
    .clk        (side_clk[0][0]),
    .enable     (sram_enable[0][0][2]),
    .write      (sram_write[0][0]),
    .read       (sram_read[0][0]),
    .address    (sram_address[0][0]),
    .write_data (sram_write_data[0][0]),
    .read_data  (sram_read_data[0][0][2])
  );

  srch_sram_512x32 u_sram_a0_s1_b0 (
    .clk        (side_clk[0][1]),
    .enable     (sram_enable[0][1][0]),
    .write      (sram_write[0][1]),
    .read       (sram_read[0][1]),
    .address    (sram_address[0][1]),
    .write_data (sram_write_data[0][1]),
    .read_data  (sram_read_data[0][1][0])
  );

  srch_sram_512x32 u_sram_a0_s1_b1 (
    .clk        (side_clk[0][1]),
    .enable     (sram_enable[0][1][1]),
    .write      (sram_write[0][1]),
    .read       (sram_read[0][1]),
    .address    (sram_address[0][1]),
    .write_data (sram_write_data[0][1]),
    .read_data  (sram_read_data[0][1][1])
  );

  srch_sram_512x32 u_sram_a0_s1_b2 (
    .clk        (side_clk[0][1]),
    .enable     (sram_enable[0][1][2]),
    .write      (sram_write[0][1]),
    .read       (sram_read[0][1]),
    .address    (sram_address[0][1]),
    .write_data (sram_write_data[0][1]),
    .read_data  (sram_read_data[0][1][2])
  );

  srch_sram_512x32 u_sram_a1_s0_b0 (
    .clk        (side_clk[1][0]),
    .enable     (sram_enable[1][0][0]),
    .write      (sram_write[1][0]),
    .read       (sram_read[1][0]),
    .address    (sram_address[1][0]),
    .write_data (sram_write_data[1][0]),
    .read_data  (sram_read_data[1][0][0])
  );

  srch_sram_512x32 u_sram_a1_s0_b1 (
    .clk        (side_clk[1][0]),
    .enable     (sram_enable[1][0][1]),
    .write      (sram_write[1][0]),
    .read       (sram_read[1][0]),
    .address    (sram_address[1][0]),
    .write_data (sram_write_data[1][0]),
    .read_data  (sram_read_data[1][0][1])
  );

  srch_sram_512x32 u_sram_a1_s0_b2 (
    .clk        (side_clk[1][0]),
    .enable     (sram_enable[1][0][2]),
    .write      (sram_write[1][0]),
    .read       (sram_read[1][0]),
    .address    (sram_address[1][0]),
    .write_data (sram_write_data[1][0]),
    .read_data  (sram_read_data[1][0][2])
  );

  srch_sram_512x32 u_sram_a1_s1_b0 (
    .clk        (side_clk[1][1]),
    .enable     (sram_enable[1][1][0]),
    .write      (sram_write[1][1]),
    .read       (sram_read[1][1]),
    .address    (sram_address[1][1]),
    .write_data (sram_write_data[1][1]),
    .read_data  (sram_read_data[1][1][0])
  );

  srch_sram_512x32 u_sram_a1_s1_b1 (
    .clk        (side_clk[1][1]),
    .enable     (sram_enable[1][1][1]),
    .write      (sram_write[1][1]),
    .read       (sram_read[1][1]),
    .address    (sram_address[1][1]),
    .write_data (sram_write_data[1][1]),
    .read_data  (sram_read_data[1][1][1])
  );

  srch_sram_512x32 u_sram_a1_s1_b2 (
    .clk        (side_clk[1][1]),
    .enable     (sram_enable[1][1][2]),
    .write      (sram_write[1][1]),
    .read       (sram_read[1][1]),
    .address    (sram_address[1][1]),
    .write_data (sram_write_data[1][1]),
    .read_data  (sram_read_data[1][1][2])
  );

  // READER AND TAP LINES
  logic            read_en;
  logic            read_last;
  logic            read_symbol_end;
  logic [1:0][15:0] samples;
  logic [LANES-1:0][7:0] taps_a0;
  logic [LANES-1:0][7:0] taps_a1;

  srch_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .side_clk        (side_clk),
    .window_start    (window_start),
    .read_en         (read_en),
    .read_last       (read_last),
    .read_symbol_end (read_symbol_end),
    .search_side     (search_side),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .sram_data       (sram_read_data),
    .samples         (samples)
  );

  srch_tapline #(
    .LANES (LANES)
  ) u_tapline_a0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .samples (samples[0]),
    .taps    (taps_a0)
  );

  srch_tapline #(
    .LANES (LANES)
  ) u_tapline_a1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .samples (samples[1]),
    .taps    (taps_a1)
  );

  // CODE GENERATOR
  logic code_advance;
  logic code_pass_end;
  logic code_symbol_end;
  logic code_i;
  logic code_q;

  srch_codegen u_codegen (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .load       (window_start),
    .advance    (code_advance),
    .pass_end   (code_pass_end),
    .symbol_end (code_symbol_end),
    .start_x    (settings[21:4]),
    .start_y    (settings[39:22]),
    .frame_x    (settings[57:40]),
    .start_chip (settings[73:58]),
    .code_i     (code_i),
    .code_q     (code_q)
  );

  // LANES
  logic lane_clock_en;
  logic lane_first;
  logic lane_load;
  logic dump_clock_en;
  logic [GROUPS:0][27:0] chain_a0;
  logic [GROUPS:0][27:0] chain_a1;

  assign chain_a0[GROUPS] = '0;
  assign chain_a1[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    srch_lane_group u_group_a0 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .lane_clock_en (lane_clock_en),
      .dump_clock_en (dump_clock_en),
      .lane_first    (lane_first),
      .lane_load     (lane_load),
      .code_i        (code_i),
      .code_q        (code_q),
      .taps          (taps_a0[8*g +: 8]),
      .chain_in      (chain_a0[g+1]),
      .chain_out     (chain_a0[g])
    );

    srch_lane_group u_group_a1 (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_enable   (scan_en),
      .lane_clock_en (lane_clock_en),
      .dump_clock_en (dump_clock_en),
      .lane_first    (lane_first),
      .lane_load     (lane_load),
      .code_i        (code_i),
      .code_q        (code_q),
      .taps          (taps_a1[8*g +: 8]),
      .chain_in      (chain_a1[g+1]),
      .chain_out     (chain_a1[g])
    );
  end

  // ENERGY AND PROFILE
  logic [26:0] energy;
  logic        profile_symbol_start;
  logic        profile_symbol_first;
  logic        profile_read;
  logic        profile_write;
  logic        noise_clear;
  logic [7:0]  thr_mult;
  logic [31:0] threshold;
  logic        peak_read;
  logic [8:0]  peak_address;
  logic [63:0] peak_data;
  logic        profile_enable;
  logic        profile_write_enable;
  logic        profile_read_enable;
  logic [8:0]  profile_address;
  logic [63:0] profile_write_data;
  logic [63:0] profile_read_data;

  srch_energy u_energy (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .dump_a0 (chain_a0[0]),
    .dump_a1 (chain_a1[0]),
    .energy  (energy)
  );

  srch_profile u_profile (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .energy          (energy),
    .symbol_start    (profile_symbol_start),
    .symbol_first    (profile_symbol_first),
    .read_slot       (profile_read),
    .write_slot      (profile_write),
    .noise_clear     (noise_clear),
    .thr_mult        (thr_mult),
    .threshold       (threshold),
    .peak_read       (peak_read),
    .peak_address    (peak_address),
    .peak_data       (peak_data),
    .sram_enable     (profile_enable),
    .sram_write      (profile_write_enable),
    .sram_read       (profile_read_enable),
    .sram_address    (profile_address),
    .sram_write_data (profile_write_data),
    .sram_read_data  (profile_read_data)
  );

  srch_sram_512x64 u_sram_profile (
    .clk        (clk_core),
    .enable     (profile_enable),
    .write      (profile_write_enable),
    .read       (profile_read_enable),
    .address    (profile_address),
    .write_data (profile_write_data),
    .read_data  (profile_read_data)
  );

  // PEAK SCAN, PATH LIST AND REPORT
  logic                 scan_start;
  logic                 scan_done;
  logic                 candidate_valid;
  logic [13:0]          candidate_delay;
  logic [31:0]          candidate_energy;
  logic [16*14-1:0]     list_delay;
  logic [16*32-1:0]     list_energy;
  logic [15:0]          list_valid;
  logic                 report_start;
  logic [7:0]           report_slot;
  logic                 report_busy;
  logic                 report_done;
  logic [4:0]           paths_found;

  srch_peak u_peak (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_start   (scan_start),
    .threshold    (threshold),
    .prof_rd_en   (peak_read),
    .prof_rd_addr (peak_address),
    .prof_rd_data (peak_data),
    .cand_valid   (candidate_valid),
    .cand_delay   (candidate_delay),
    .cand_energy  (candidate_energy),
    .scan_done    (scan_done)
  );

  srch_pathlist u_pathlist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .clear       (scan_start),
    .cand_valid  (candidate_valid),
    .cand_delay  (candidate_delay),
    .cand_energy (candidate_energy),
    .list_delay  (list_delay),
    .list_energy (list_energy),
    .list_valid  (list_valid)
  );

  srch_report u_report (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (report_start),
    .slot        (report_slot),
    .list_delay  (list_delay),
    .list_energy (list_energy),
    .list_valid  (list_valid),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .busy        (report_busy),
    .done        (report_done),
    .paths_found (paths_found)
  );

  // SEQUENCER
  srch_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .apb_in_reset         (apb_in_reset),
    .search_en            (search_en),
    .settings_valid       (settings_valid),
    .settings_symbols     (settings[3:0]),
    .settings_thr_mult    (settings[81:74]),
    .search_ready         (search_ready),
    .search_pick          (search_pick),
    .side_state           (side_state),
    .side_slot            (side_slot),
    .missed_slots         (missed_slots),
    .window_start         (window_start),
    .search_done          (search_done),
    .read_en              (read_en),
    .read_last            (read_last),
    .read_symbol_end      (read_symbol_end),
    .code_advance         (code_advance),
    .code_pass_end        (code_pass_end),
    .code_symbol_end      (code_symbol_end),
    .lane_clock_en        (lane_clock_en),
    .lane_first           (lane_first),
    .lane_load            (lane_load),
    .dump_clock_en        (dump_clock_en),
    .profile_symbol_start (profile_symbol_start),
    .profile_symbol_first (profile_symbol_first),
    .profile_read         (profile_read),
    .profile_write        (profile_write),
    .noise_clear          (noise_clear),
    .thr_mult             (thr_mult),
    .scan_start           (scan_start),
    .scan_done            (scan_done),
    .report_start         (report_start),
    .report_slot          (report_slot),
    .report_busy          (report_busy),
    .report_done          (report_done),
    .paths_found          (paths_found),
    .status_send          (status_send),
    .status_data          (status_data),
    .status_busy          (status_busy)
  );

endmodule
