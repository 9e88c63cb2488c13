// Eight-channel MR-O-QPSK receive baseband, from the sample bus to the MAC byte stream.
module atyrau_demod #(
  parameter int LANES = 16
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        hresetn,

  // SAMPLE BUS
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [2:0]  smp_ch,
  input  logic        smp_valid,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // MAC BYTE STREAM
  output logic [7:0]  mac_data,
  output logic [2:0]  mac_channel,
  output logic        mac_sof,
  output logic        mac_eof,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic        mac_irq,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCK ROOTS
  logic core_clk;
  logic smp_clk;
  logic bus_clk;

  clock_mux u_core_clock_mux (.clk_func(clk_core), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(core_clk));
  clock_mux u_smp_clock_mux  (.clk_func(clk_smp),  .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(smp_clk));
  clock_mux u_bus_clock_mux  (.clk_func(hclk),     .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(bus_clk));

  // Chains are stitched after placement, where scan_in and scan_en reach the flops
  assign scan_out = 8'd0;

  // RESETS
  logic rst_core;
  logic rst_smp;
  logic rst_bus;
  logic bus_in_reset;

  // SLOT TIMING
  logic [3:0] slot_cycle;
  logic [2:0] slot_channel;

  // SAMPLES AND TRACKING
  logic sample_toggle;
  logic [2:0] sample_channel;
  logic [7:0] sample_i;
  logic [7:0] sample_q;
  logic smp_in_reset;
  logic [5:0][7:0] history_i;
  logic [5:0][7:0] history_q;
  logic [1:0] history_count;
  logic history_read_enable;
  logic [2:0] history_read_channel;
  logic trk_chip_valid;
  logic [2:0] trk_chip_channel;
  logic [5:0] trk_chip_index;
  logic signed [11:0] trk_chip_re;
  logic signed [11:0] trk_chip_im;
  logic signed [11:0] trk_chip_soft;
  logic trk_chip_locked;
  logic [13:0] trk_chip_frequency;

  // ACQUISITION AND DESPREADING
  logic trk_lock_valid;
  logic [2:0] trk_lock_channel;
  logic [1:0] trk_lock_bin;
  logic [15:0] trk_lock_angle;
  logic [4:0] trk_lock_code_phase;
  logic trk_unlock_valid;
  logic [2:0] trk_unlock_channel;
  logic frame_start_valid;
  logic [2:0] frame_start_channel;
  logic frame_abort_valid;
  logic [2:0] frame_abort_channel;
  logic depth_valid;
  logic [2:0] depth_channel;
  logic [7:0] depth_value;
  logic quality_valid;
  logic [2:0] quality_channel;
  logic [13:0] quality_link;
  logic [13:0] quality_frequency;
  logic cmd_valid;
  logic [2:0] cmd_channel;
  logic [2:0] cmd_kind;
  logic [4:0] cmd_position;
  logic [2:0] cmd_pass;
  logic [4:0] cmd_code_phase;
  logic [5:0] cmd_index;
  logic [11:0] cmd_re;
  logic [11:0] cmd_im;
  logic [11:0] cmd_soft;
  logic cmd_seg_first;
  logic cmd_seg_last;
  logic cmd_period_first;
  logic cmd_period_last;
  logic cmd_last;
  logic [2:0] cmd_shift;
  logic [7:0][11:0] reciprocal;
  logic ring_write_valid;
  logic [2:0] ring_write_channel;
  logic [11:0] ring_write_soft;
  logic ring_read_valid;
  logic [2:0] ring_read_channel;
  logic [7:0] ring_clear;
  logic search_valid;
  logic [2:0] search_channel;
  logic search_found;
  logic [4:0] search_code_phase;
  logic refine_fail_valid;
  logic [2:0] refine_fail_channel;
  logic lock_valid;
  logic [2:0] lock_channel;
  logic [1:0] lock_bin;
  logic [15:0] lock_angle;
  logic sfd_valid;
  logic [2:0] sfd_channel;
  logic sfd_found;
  logic sfd_preamble;
  logic [13:0] sfd_correlation;
  logic value_valid;
  logic [2:0] value_channel;
  logic value_four;
  logic [3:0][13:0] value_data;
  logic [2:0] value_shift;
  logic value_last;
  logic [7:0][8:0] ring_depth;
  logic [7:0][7:0] ring_read_pointer;
  logic [11:0] ring_soft;
  logic cb0_wr_en;
  logic cb1_wr_en;
  logic [8:0] cb_wr_addr;
  logic [3:0] cb_wr_mask;
  logic [31:0] cb_wr_data;
  logic cb0_rd_en;
  logic cb1_rd_en;
  logic [8:0] cb_rd_addr;
  logic soft_valid;
  logic [2:0] soft_channel;
  logic [2:0] soft_count;
  logic [3:0][3:0] soft_value;
  logic soft_part;
  logic soft_last;

  // DECODE
  logic di0_wr_en;
  logic [8:0] di0_wr_addr;
  logic [3:0] di0_wr_mask;
  logic [31:0] di0_wr_data;
  logic di0_rd_en;
  logic [8:0] di0_rd_addr;
  logic di1_wr_en;
  logic [8:0] di1_wr_addr;
  logic [3:0] di1_wr_mask;
  logic [31:0] di1_wr_data;
  logic di1_rd_en;
  logic [8:0] di1_rd_addr;
  logic [7:0] blk_ready;
  logic [7:0] blk_phr;
  logic blk_first;
  logic blk_final;
  logic blk_part;
  logic pair_valid;
  logic [3:0] pair_soft0;
  logic [3:0] pair_soft1;
  logic pair_end;
  logic blk_start;
  logic [2:0] blk_channel;
  logic pair_take;
  logic pm_wr_en;
  logic [7:0] pm_wr_addr;
  logic [3:0] pm_wr_mask;
  logic [31:0] pm_wr_data;
  logic pm_rd_en;
  logic [7:0] pm_rd_addr;
  logic sv0_wr_en;
  logic [8:0] sv0_wr_addr;
  logic [3:0] sv0_wr_mask;
  logic [31:0] sv0_wr_data;
  logic sv0_rd_en;
  logic [8:0] sv0_rd_addr;
  logic sv1_wr_en;
  logic [8:0] sv1_wr_addr;
  logic [3:0] sv1_wr_mask;
  logic [31:0] sv1_wr_data;
  logic sv1_rd_en;
  logic [8:0] sv1_rd_addr;
  logic dec_valid;
  logic [2:0] dec_channel;
  logic [3:0] dec_count;
  logic [7:0] dec_bits;
  logic dec_part;
  logic dec_last;
  logic phr_valid;
  logic [2:0] phr_channel;
  logic phr_ok;
  logic [1:0] phr_rate;
  logic [10:0] phr_length;

  // OUTPUT AND BUS
  logic wr_valid;
  logic [2:0] wr_channel;
  logic [7:0] wr_byte;
  logic wr_first;
  logic wr_last;
  logic end_valid;
  logic [2:0] end_channel;
  logic [2:0] end_result;
  logic [1:0] end_rate;
  logic [10:0] end_length;
  logic [7:0] end_depth;
  logic [13:0] end_link;
  logic [13:0] end_frequency;
  logic fifo_wr_en;
  logic [9:0] fifo_wr_addr;
  logic [7:0] fifo_wr_data;
  logic [7:0][7:0] write_pointer;
  logic [7:0][1:0] queue_write;
  logic [7:0][1:0][8:0] queue_entry;
  logic [7:0][23:0] status_word;
  logic [7:0][27:0] quality_word;
  logic [7:0] status_toggle;
  logic [7:0][7:0] fifo_read_pointer;
  logic [7:0][1:0] queue_read;
  logic [7:0] mac_open;
  logic fifo_rd_en;
  logic [9:0] fifo_rd_addr;
  logic [7:0] abort_status;
  logic [7:0] ch_enable;

  // SRAM READ DATA
  logic [31:0] cb0_rd_data;
  logic [31:0] cb1_rd_data;
  logic [31:0] di0_rd_data;
  logic [31:0] di1_rd_data;
  logic [31:0] pm_rd_data;
  logic [31:0] sv0_rd_data;
  logic [31:0] sv1_rd_data;
  logic [7:0]  fifo_rd_data;

  // RESETS AND SLOT TIMING
  reset_ctrl u_reset_ctrl (
    .clk_core     (core_clk),
    .clk_smp      (smp_clk),
    .hclk         (bus_clk),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .hresetn      (hresetn),
    .rst_core     (rst_core),
    .rst_smp      (rst_smp),
    .rst_bus      (rst_bus),
    .bus_in_reset (bus_in_reset)
  );

  slot_timer u_slot_timer (
    .clk          (core_clk),
    .rst          (rst_core),
    .slot_cycle   (slot_cycle),
    .slot_channel (slot_channel)
  );

  // SAMPLES AND TRACKING
  sample_capture u_sample_capture (
    .clk            (smp_clk),
    .rst            (rst_smp),
    .core_in_reset  (rst_core),
    .smp_valid      (smp_valid),
    .smp_ch         (smp_ch),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .sample_toggle  (sample_toggle),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .smp_in_reset   (smp_in_reset)
  );

  sample_store u_sample_store (
    .clk            (core_clk),
    .rst            (rst_core),
    .smp_in_reset   (smp_in_reset),
    .sample_toggle  (sample_toggle),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .read_enable    (history_read_enable),
    .read_channel   (history_read_channel),
    .read_i         (history_i),
    .read_q         (history_q),
    .read_count     (history_count)
  );

  tracking u_tracking (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .slot_cycle          (slot_cycle),
    .slot_channel        (slot_channel),
    .read_enable         (history_read_enable),
    .read_channel        (history_read_channel),
    .read_i              (history_i),
    .read_q              (history_q),
    .read_count          (history_count),
    .trk_lock_valid      (trk_lock_valid),
    .trk_lock_channel    (trk_lock_channel),
    .trk_lock_bin        (trk_lock_bin),
    .trk_lock_angle      (trk_lock_angle),
    .trk_lock_code_phase (trk_lock_code_phase),
    .trk_unlock_valid    (trk_unlock_valid),
    .trk_unlock_channel  (trk_unlock_channel),
    .trk_chip_valid      (trk_chip_valid),
    .trk_chip_channel    (trk_chip_channel),
    .trk_chip_index      (trk_chip_index),
    .trk_chip_re         (trk_chip_re),
    .trk_chip_im         (trk_chip_im),
    .trk_chip_soft       (trk_chip_soft),
    .trk_chip_locked     (trk_chip_locked),
    .trk_chip_frequency  (trk_chip_frequency)
  );

  // ACQUISITION AND DESPREADING
  frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .slot_cycle          (slot_cycle),
    .slot_channel        (slot_channel),
    .ch_enable           (ch_enable),
    .smp_in_reset        (smp_in_reset),
    .trk_chip_valid      (trk_chip_valid),
    .trk_chip_channel    (trk_chip_channel),
    .trk_chip_index      (trk_chip_index),
    .trk_chip_re         (trk_chip_re),
    .trk_chip_im         (trk_chip_im),
    .trk_chip_soft       (trk_chip_soft),
    .trk_chip_locked     (trk_chip_locked),
    .trk_chip_frequency  (trk_chip_frequency),
    .trk_lock_valid      (trk_lock_valid),
    .trk_lock_channel    (trk_lock_channel),
    .trk_lock_bin        (trk_lock_bin),
    .trk_lock_angle      (trk_lock_angle),
    .trk_lock_code_phase (trk_lock_code_phase),
    .trk_unlock_valid    (trk_unlock_valid),
    .trk_unlock_channel  (trk_unlock_channel),
    .phr_valid           (phr_valid),
    .phr_channel         (phr_channel),
    .phr_ok              (phr_ok),
    .phr_rate            (phr_rate),
    .phr_length          (phr_length),
    .frame_start_valid   (frame_start_valid),
    .frame_start_channel (frame_start_channel),
    .frame_abort_valid   (frame_abort_valid),
    .frame_abort_channel (frame_abort_channel),
    .depth_valid         (depth_valid),
    .depth_channel       (depth_channel),
    .depth_value         (depth_value),
    .quality_valid       (quality_valid),
    .quality_channel     (quality_channel),
    .quality_link        (quality_link),
    .quality_frequency   (quality_frequency),
    .cmd_valid           (cmd_valid),
    .cmd_channel         (cmd_channel),
    .cmd_kind            (cmd_kind),
    .cmd_position        (cmd_position),
    .cmd_pass            (cmd_pass),
    .cmd_code_phase      (cmd_code_phase),
    .cmd_index           (cmd_index),
    .cmd_re              (cmd_re),
    .cmd_im              (cmd_im),
    .cmd_soft            (cmd_soft),
    .cmd_seg_first       (cmd_seg_first),
    .cmd_seg_last        (cmd_seg_last),
    .cmd_period_first    (cmd_period_first),
    .cmd_period_last     (cmd_period_last),
    .cmd_last            (cmd_last),
    .cmd_shift           (cmd_shift),
    .search_valid        (search_valid),
    .search_channel      (search_channel),
    .search_found        (search_found),
    .search_code_phase   (search_code_phase),
    .refine_fail_valid   (refine_fail_valid),
    .refine_fail_channel (refine_fail_channel),
    .lock_valid          (lock_valid),
    .lock_channel        (lock_channel),
    .lock_bin            (lock_bin),
    .lock_angle          (lock_angle),
    .sfd_valid           (sfd_valid),
    .sfd_channel         (sfd_channel),
    .sfd_found           (sfd_found),
    .sfd_preamble        (sfd_preamble),
    .sfd_correlation     (sfd_correlation),
    .reciprocal          (reciprocal),
    .write_valid         (ring_write_valid),
    .write_channel       (ring_write_channel),
    .write_soft          (ring_write_soft),
    .read_valid          (ring_read_valid),
    .read_channel        (ring_read_channel),
    .clear               (ring_clear),
    .depth               (ring_depth),
    .read_pointer        (ring_read_pointer),
    .ring_soft           (ring_soft)
  );

  corr_bank #(.LANES(LANES)) u_corr_bank (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .cmd_valid           (cmd_valid),
    .cmd_channel         (cmd_channel),
    .cmd_kind            (cmd_kind),
    .cmd_position        (cmd_position),
    .cmd_pass            (cmd_pass),
    .cmd_code_phase      (cmd_code_phase),
    .cmd_index           (cmd_index),
    .cmd_re              (cmd_re),
    .cmd_im              (cmd_im),
    .cmd_soft            (cmd_soft),
    .cmd_seg_first       (cmd_seg_first),
    .cmd_seg_last        (cmd_seg_last),
    .cmd_period_first    (cmd_period_first),
    .cmd_period_last     (cmd_period_last),
    .cmd_last            (cmd_last),
    .cmd_shift           (cmd_shift),
    .search_valid        (search_valid),
    .search_channel      (search_channel),
    .search_found        (search_found),
    .search_code_phase   (search_code_phase),
    .refine_fail_valid   (refine_fail_valid),
    .refine_fail_channel (refine_fail_channel),
    .lock_valid          (lock_valid),
    .lock_channel        (lock_channel),
    .lock_bin            (lock_bin),
    .lock_angle          (lock_angle),
    .sfd_valid           (sfd_valid),
    .sfd_channel         (sfd_channel),
    .sfd_found           (sfd_found),
    .sfd_preamble        (sfd_preamble),
    .sfd_correlation     (sfd_correlation),
    .value_valid         (value_valid),
    .value_channel       (value_channel),
    .value_four          (value_four),
    .value_data          (value_data),
    .value_shift         (value_shift),
    .value_last          (value_last)
  );

  chip_buffer u_chip_buffer (
    .clk           (core_clk),
    .rst           (rst_core),
    .write_valid   (ring_write_valid),
    .write_channel (ring_write_channel),
    .write_soft    (ring_write_soft),
    .read_valid    (ring_read_valid),
    .read_channel  (ring_read_channel),
    .clear         (ring_clear),
    .depth         (ring_depth),
    .read_pointer  (ring_read_pointer),
    .ring_soft     (ring_soft),
    .cb0_wr_en     (cb0_wr_en),
    .cb1_wr_en     (cb1_wr_en),
    .cb_wr_addr    (cb_wr_addr),
    .cb_wr_mask    (cb_wr_mask),
    .cb_wr_data    (cb_wr_data),
    .cb0_rd_en     (cb0_rd_en),
    .cb1_rd_en     (cb1_rd_en),
    .cb_rd_addr    (cb_rd_addr),
    .cb0_rd_data   (cb0_rd_data),
    .cb1_rd_data   (cb1_rd_data)
  );

  soft_demap u_soft_demap (
    .clk           (core_clk),
    .rst           (rst_core),
    .value_valid   (value_valid),
    .value_channel (value_channel),
    .value_four    (value_four),
    .value_data    (value_data),
    .value_shift   (value_shift),
    .value_last    (value_last),
    .reciprocal    (reciprocal),
    .soft_valid    (soft_valid),
    .soft_channel  (soft_channel),
    .soft_count    (soft_count),
    .soft_value    (soft_value),
    .soft_part     (soft_part),
    .soft_last     (soft_last)
  );

  // DECODE
  deinterleaver u_deinterleaver (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .soft_valid          (soft_valid),
    .soft_channel        (soft_channel),
    .soft_count          (soft_count),
    .soft_value          (soft_value),
    .soft_part           (soft_part),
    .soft_last           (soft_last),
    .frame_start_valid   (frame_start_valid),
    .frame_start_channel (frame_start_channel),
    .di0_wr_en           (di0_wr_en),
    .di0_wr_addr         (di0_wr_addr),
    .di0_wr_mask         (di0_wr_mask),
    .di0_wr_data         (di0_wr_data),
    .di0_rd_en           (di0_rd_en),
    .di0_rd_addr         (di0_rd_addr),
    .di0_rd_data         (di0_rd_data),
    .di1_wr_en           (di1_wr_en),
    .di1_wr_addr         (di1_wr_addr),
    .di1_wr_mask         (di1_wr_mask),
    .di1_wr_data         (di1_wr_data),
    .di1_rd_en           (di1_rd_en),
    .di1_rd_addr         (di1_rd_addr),
    .di1_rd_data         (di1_rd_data),
    .blk_ready           (blk_ready),
    .blk_phr             (blk_phr),
    .blk_start           (blk_start),
    .blk_channel         (blk_channel),
    .blk_first           (blk_first),
    .blk_final           (blk_final),
    .blk_part            (blk_part),
    .pair_valid          (pair_valid),
    .pair_soft0          (pair_soft0),
    .pair_soft1          (pair_soft1),
    .pair_end            (pair_end),
    .pair_take           (pair_take)
  );

  viterbi u_viterbi (
    .clk         (core_clk),
    .rst         (rst_core),
    .blk_ready   (blk_ready),
    .blk_phr     (blk_phr),
    .blk_start   (blk_start),
    .blk_channel (blk_channel),
    .blk_first   (blk_first),
    .blk_final   (blk_final),
    .blk_part    (blk_part),
    .pair_valid  (pair_valid),
    .pair_soft0  (pair_soft0),
    .pair_soft1  (pair_soft1),
    .pair_end    (pair_end),
    .pair_take   (pair_take),
    .pm_wr_en    (pm_wr_en),
    .pm_wr_addr  (pm_wr_addr),
    .pm_wr_mask  (pm_wr_mask),
    .pm_wr_data  (pm_wr_data),
    .pm_rd_en    (pm_rd_en),
    .pm_rd_addr  (pm_rd_addr),
    .pm_rd_data  (pm_rd_data),
    .sv0_wr_en   (sv0_wr_en),
    .sv0_wr_addr (sv0_wr_addr),
    .sv0_wr_mask (sv0_wr_mask),
    .sv0_wr_data (sv0_wr_data),
    .sv0_rd_en   (sv0_rd_en),
    .sv0_rd_addr (sv0_rd_addr),
    .sv0_rd_data (sv0_rd_data),
    .sv1_wr_en   (sv1_wr_en),
    .sv1_wr_addr (sv1_wr_addr),
    .sv1_wr_mask (sv1_wr_mask),
    .sv1_wr_data (sv1_wr_data),
    .sv1_rd_en   (sv1_rd_en),
    .sv1_rd_addr (sv1_rd_addr),
    .sv1_rd_data (sv1_rd_data),
    .dec_valid   (dec_valid),
    .dec_channel (dec_channel),
    .dec_count   (dec_count),
    .dec_bits    (dec_bits),
    .dec_part    (dec_part),
    .dec_last    (dec_last)
  );

  frame_decode u_frame_decode (
    .clk                 (core_clk),
    .rst                 (rst_core),
    .dec_valid           (dec_valid),
    .dec_channel         (dec_channel),
    .dec_count           (dec_count),
    .dec_bits            (dec_bits),
    .dec_part            (dec_part),
    .dec_last            (dec_last),
    .depth_valid         (depth_valid),
    .depth_channel       (depth_channel),
    .depth_value         (depth_value),
    .quality_valid       (quality_valid),
    .quality_channel     (quality_channel),
    .quality_link        (quality_link),
    .quality_frequency   (quality_frequency),
    .frame_start_valid   (frame_start_valid),
    .frame_start_channel (frame_start_channel),
    .frame_abort_valid   (frame_abort_valid),
    .frame_abort_channel (frame_abort_channel),
    .phr_valid           (phr_valid),
    .phr_channel         (phr_channel),
    .phr_ok              (phr_ok),
    .phr_rate            (phr_rate),
    .phr_length          (phr_length),
    .wr_valid            (wr_valid),
    .wr_channel          (wr_channel),
    .wr_byte             (wr_byte),
    .wr_first            (wr_first),
    .wr_last             (wr_last),
    .end_valid           (end_valid),
    .end_channel         (end_channel),
    .end_result          (end_result),
    .end_rate            (end_rate),
    .end_length          (end_length),
    .end_depth           (end_depth),
    .end_link            (end_link),
    .end_frequency       (end_frequency),
    .psdu_end_valid      (),
    .psdu_end_channel    ()
  );

  // OUTPUT AND BUS
  out_fifo u_out_fifo (
    .clk_core      (core_clk),
    .rst_core      (rst_core),
    .wr_valid      (wr_valid),
    .wr_channel    (wr_channel),
    .wr_byte       (wr_byte),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .end_valid     (end_valid),
    .end_channel   (end_channel),
    .end_result    (end_result),
    .end_rate      (end_rate),
    .end_length    (end_length),
    .end_depth     (end_depth),
    .end_link      (end_link),
    .end_frequency (end_frequency),
    .ram_wr_en     (fifo_wr_en),
    .ram_wr_addr   (fifo_wr_addr),
    .ram_wr_data   (fifo_wr_data),
    .bus_in_reset  (bus_in_reset),
    .read_pointer  (fifo_read_pointer),
    .queue_read    (queue_read),
    .mac_open      (mac_open),
    .write_pointer (write_pointer),
    .queue_write   (queue_write),
    .queue_entry   (queue_entry),
    .status_word   (status_word),
    .quality_word  (quality_word),
    .status_toggle (status_toggle)
  );

  mac_if u_mac_if (
    .hclk          (bus_clk),
    .rst_bus       (rst_bus),
    .core_in_reset (rst_core),
    .write_pointer (write_pointer),
    .queue_write   (queue_write),
    .queue_entry   (queue_entry),
    .read_pointer  (fifo_read_pointer),
    .queue_read    (queue_read),
    .mac_open      (mac_open),
    .ram_rd_en     (fifo_rd_en),
    .ram_rd_addr   (fifo_rd_addr),
    .ram_rd_data   (fifo_rd_data),
    .mac_data      (mac_data),
    .mac_channel   (mac_channel),
    .mac_sof       (mac_sof),
    .mac_eof       (mac_eof),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .abort_status   (abort_status)
  );

  ahb_regs u_ahb_regs (
    .hclk          (bus_clk),
    .rst_bus       (rst_bus),
    .core_in_reset (rst_core),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .status_word   (status_word),
    .quality_word  (quality_word),
    .status_toggle (status_toggle),
    .abort_status   (abort_status),
    .ch_enable     (ch_enable),
    .mac_irq       (mac_irq)
  );

  // MEMORIES
  sram_512x32 u_cb0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (cb0_wr_en),
    .wr_addr   (cb_wr_addr),
    .wr_mask   (cb_wr_mask),
    .wr_data   (cb_wr_data),
    .rd_en     (cb0_rd_en),
    .rd_addr   (cb_rd_addr),
    .rd_data   (cb0_rd_data)
  );

  sram_512x32 u_cb1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (cb1_wr_en),
    .wr_addr   (cb_wr_addr),
    .wr_mask   (cb_wr_mask),
    .wr_data   (cb_wr_data),
    .rd_en     (cb1_rd_en),
    .rd_addr   (cb_rd_addr),
    .rd_data   (cb1_rd_data)
  );

  sram_512x32 u_di0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (di0_wr_en),
    .wr_addr   (di0_wr_addr),
    .wr_mask   (di0_wr_mask),
    .wr_data   (di0_wr_data),
    .rd_en     (di0_rd_en),
    .rd_addr   (di0_rd_addr),
    .rd_data   (di0_rd_data)
  );

  sram_512x32 u_di1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (di1_wr_en),
    .wr_addr   (di1_wr_addr),
    .wr_mask   (di1_wr_mask),
    .wr_data   (di1_wr_data),
    .rd_en     (di1_rd_en),
    .rd_addr   (di1_rd_addr),
    .rd_data   (di1_rd_data)
  );

  sram_512x32 u_sv0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (sv0_wr_en),
    .wr_addr   (sv0_wr_addr),
    .wr_mask   (sv0_wr_mask),
    .wr_data   (sv0_wr_data),
    .rd_en     (sv0_rd_en),
    .rd_addr   (sv0_rd_addr),
    .rd_data   (sv0_rd_data)
  );

  sram_512x32 u_sv1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (sv1_wr_en),
    .wr_addr   (sv1_wr_addr),
    .wr_mask   (sv1_wr_mask),
    .wr_data   (sv1_wr_data),
    .rd_en     (sv1_rd_en),
    .rd_addr   (sv1_rd_addr),
    .rd_data   (sv1_rd_data)
  );

  sram_256x32 u_pm (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (pm_wr_en),
    .wr_addr   (pm_wr_addr),
    .wr_mask   (pm_wr_mask),
    .wr_data   (pm_wr_data),
    .rd_en     (pm_rd_en),
    .rd_addr   (pm_rd_addr),
    .rd_data   (pm_rd_data)
  );

  sram_1024x8 u_fifo (
    .wr_clk    (core_clk),
    .rd_clk    (bus_clk),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en),
    .wr_addr   (fifo_wr_addr),
    .wr_data   (fifo_wr_data),
    .rd_en     (fifo_rd_en),
    .rd_addr   (fifo_rd_addr),
    .rd_data   (fifo_rd_data)
  );

endmodule
