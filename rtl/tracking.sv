// Per-channel chip timing and carrier loops, closed once per chip slot.
module tracking (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         slot_cycle,
  input  logic [2:0]         slot_channel,

  // SAMPLE HISTORY
  output logic               read_enable,
  output logic [2:0]         read_channel,
  input  logic [5:0][7:0]    read_i,
  input  logic [5:0][7:0]    read_q,
  input  logic [1:0]         read_count,

  // LOCK COMMANDS
  input  logic               trk_lock_valid,
  input  logic [2:0]         trk_lock_channel,
  input  logic [1:0]         trk_lock_bin,
  input  logic [15:0]        trk_lock_angle,
  input  logic [4:0]         trk_lock_code_phase,
  input  logic               trk_unlock_valid,
  input  logic [2:0]         trk_unlock_channel,

  // CHIP STREAM
  output logic               trk_chip_valid,
  output logic [2:0]         trk_chip_channel,
  output logic [5:0]         trk_chip_index,
  output logic signed [11:0] trk_chip_re,
  output logic signed [11:0] trk_chip_im,
  output logic signed [11:0] trk_chip_soft,
  output logic               trk_chip_locked,
  output logic signed [13:0] trk_chip_frequency   // carrier frequency the chip was derotated with
);

  // The history has no reset, so after reset the first chip waits for four fresh samples
  localparam logic [17:0] POSITION_START = 18'd196608;  // three samples

  // CHANNEL STATE
  logic [7:0][17:0]        state_position;
  logic signed [16:0]      state_period [8];            // chip period less two samples, 2^-24 sample
  logic [7:0][17:0]        state_phase;
  logic signed [13:0]      state_frequency [8];
  logic [7:0][5:0]         state_index;
  logic [7:0]              state_locked;
  logic signed [7:0]       state_previous_re [8];
  logic signed [7:0]       state_previous_im [8];
  logic signed [15:0]      state_product [8];
  logic signed [14:0]      state_gardner [8];
  logic [7:0]              state_step_last;
  logic [7:0]              state_step_before;

  // PENDING COMMANDS
  logic [7:0]              pending_lock;
  logic [7:0]              pending_unlock;
  logic [7:0][1:0]         pending_bin;
  logic [7:0][15:0]        pending_angle;
  logic [7:0][4:0]         pending_code_phase;

  logic                    slot_start;

  assign slot_start = slot_cycle == 4'd0;
  assign read_enable = slot_start;
  assign read_channel = slot_channel;

  // A command waits for its channel's next slot. A later command replaces it, and unlock wins
  // over lock in the same cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        pending_lock[c] <= 1'b0;
        pending_unlock[c] <= 1'b0;
      end else if (trk_unlock_valid && trk_unlock_channel == 3'(c)) begin
        pending_lock[c] <= 1'b0;
        pending_unlock[c] <= 1'b1;
      end else if (trk_lock_valid && trk_lock_channel == 3'(c)) begin
        pending_lock[c] <= 1'b1;
        pending_unlock[c] <= 1'b0;
      end else if (slot_start && slot_channel == 3'(c)) begin
        pending_lock[c] <= 1'b0;
        pending_unlock[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (trk_lock_valid && trk_lock_channel == 3'(c)) begin
        pending_bin[c] <= trk_lock_bin;
        pending_angle[c] <= trk_lock_angle;
        pending_code_phase[c] <= trk_lock_code_phase;
      end
    end
  end

  // READ, SLOT CYCLE 0
  logic [2:0]              work_channel;
  logic [17:0]             work_position;
  logic signed [16:0]      work_period;
  logic [17:0]             work_phase;
  logic signed [13:0]      work_frequency;
  logic [5:0]              work_index;
  logic                    work_locked;
  logic signed [7:0]       work_previous_re;
  logic signed [7:0]       work_previous_im;
  logic signed [15:0]      work_product;
  logic signed [14:0]      work_gardner;
  logic                    work_step_last;
  logic                    work_step_before;
  logic [5:0][7:0]         work_i;
  logic [5:0][7:0]         work_q;
  logic [1:0]              work_count;
  logic                    work_lock;
  logic                    work_unlock;
  logic [1:0]              work_bin;
  logic [15:0]             work_angle;
  logic [4:0]              work_code_phase;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      work_channel <= slot_channel;
      work_position <= state_position[slot_channel];
      work_period <= state_period[slot_channel];
      work_phase <= state_phase[slot_channel];
      work_frequency <= state_frequency[slot_channel];
      work_index <= state_index[slot_channel];
      work_locked <= state_locked[slot_channel];
      work_previous_re <= state_previous_re[slot_channel];
      work_previous_im <= state_previous_im[slot_channel];
      work_product <= state_product[slot_channel];
      work_gardner <= state_gardner[slot_channel];
      work_step_last <= state_step_last[slot_channel];
      work_step_before <= state_step_before[slot_channel];
      work_i <= read_i;
      work_q <= read_q;
      work_count <= read_count;
      work_lock <= pending_lock[slot_channel];
      work_unlock <= pending_unlock[slot_channel];
      work_bin <= pending_bin[slot_channel];
      work_angle <= pending_angle[slot_channel];
      work_code_phase <= pending_code_phase[slot_channel];
    end
  end

  // SLOT CYCLE FLAGS
  // at_cycle[n] is high in slot cycle n, from a flop, so the stage selects below are fast
  logic [9:1]              at_cycle;

  always_ff @(posedge clk) begin
    if (rst)
      at_cycle <= '0;
    else
      at_cycle <= {at_cycle[8:1], slot_start};
  end

  // LOCK AND CHIP POSITIONS, SLOT CYCLE 1
  logic [5:0]              ramp;
  logic [17:0]             lock_phase;
  logic signed [20:0]      start;
  logic signed [20:0]      period;
  logic signed [20:0]      second;
  logic signed [20:0]      third;
  logic [1:0]              count_next;

  logic [1:0]              chip_count;
  logic [17:0]             remaining;
  logic [17:0]             phase;
  logic signed [13:0]      frequency;
  logic [5:0]              index;
  logic                    locked;

  // Bin phase at the chip index, (bin x index) mod 64 for a two-bit signed bin
  assign ramp = (work_bin[0] ? work_index : 6'd0) - (work_bin[1] ? {work_index[4:0], 1'b0} : 6'd0);
  assign lock_phase = {work_angle + {ramp, 10'd0}, 2'd0};

  assign start = signed'({3'd0, work_position}) - signed'({3'd0, work_count, 16'd0});
  assign period = 21'sd131072 + 21'(work_period >>> 8);
  assign second = start + period;
  assign third = start + (period <<< 1);
  assign count_next = !start[20] ? 2'd0 : second[20] ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (at_cycle[1]) begin
      chip_count <= count_next;
      case (count_next)
        2'd0: remaining <= start[17:0];
        2'd1: remaining <= second[17:0];
        default: remaining <= third[17:0];
      endcase

      if (work_lock) begin
        phase <= lock_phase;
        frequency <= {work_bin, 12'd0};
        index <= work_index + {1'b0, work_code_phase};
        locked <= 1'b1;
      end else if (work_unlock) begin
        phase <= 18'd0;
        frequency <= 14'sd0;
        index <= work_index;
        locked <= 1'b0;
      end else begin
        phase <= work_phase;
        frequency <= work_frequency;
        index <= work_index;
        locked <= work_locked;
      end
    end
  end

  // CARRIER PHASES, SLOT CYCLE 2
  logic [17:0]             phase_second;
  logic [17:0]             phase_third;

  always_ff @(posedge clk) begin
    if (at_cycle[2]) begin
      phase_second <= phase + 18'(frequency);
      phase_third <= phase + (18'(frequency) <<< 1);
    end
  end

  // INTERPOLATOR, SLOT CYCLES 1 TO 4
  // The first chip enters in slot cycle 1 and the second in cycle 2, and they share every
  // later stage one cycle apart. A second chip exists only when the first sits within
  // 2^-8 sample of the oldest basepoint, because the chip period is clamped to 2 +- 2^-8
  // samples. The second then lies less than 2^-8 sample before the newest basepoint, so it
  // always takes the newest four samples at mu = 63/64. The midpoint before each chip is
  // taken one sample earlier at the same mu, half a chip period within 2^-9 sample.
  logic                    tap_select;
  logic [5:0]              tap_mu;
  logic [3:0][7:0]         taps_i;
  logic [3:0][7:0]         taps_q;
  logic [3:0][7:0]         mid_taps_i;
  logic [3:0][7:0]         mid_taps_q;
  logic signed [11:0]      value_re;
  logic signed [11:0]      value_im;
  logic signed [11:0]      mid_value_re;
  logic signed [11:0]      mid_value_im;

  assign tap_select = at_cycle[2] || (work_position[16] ^ work_count[0]);
  assign tap_mu = at_cycle[2] ? 6'd63 : work_position[15:10];
  assign taps_i = tap_select ? work_i[3:0] : work_i[4:1];
  assign taps_q = tap_select ? work_q[3:0] : work_q[4:1];
  assign mid_taps_i = tap_select ? work_i[4:1] : work_i[5:2];
  assign mid_taps_q = tap_select ? work_q[4:1] : work_q[5:2];

  tracking_farrow u_farrow_re (
    .clk    (clk),
    .early  (taps_i[3]),
    .base   (taps_i[2]),
    .late   (taps_i[1]),
    .latest (taps_i[0]),
    .mu     (tap_mu),
    .value  (value_re)
  );

  tracking_farrow u_farrow_im (
    .clk    (clk),
    .early  (taps_q[3]),
    .base   (taps_q[2]),
    .late   (taps_q[1]),
    .latest (taps_q[0]),
    .mu     (tap_mu),
    .value  (value_im)
  );

  tracking_farrow u_farrow_mid_re (
    .clk    (clk),
    .early  (mid_taps_i[3]),
    .base   (mid_taps_i[2]),
    .late   (mid_taps_i[1]),
    .latest (mid_taps_i[0]),
    .mu     (tap_mu),
    .value  (mid_value_re)
  );

  tracking_farrow u_farrow_mid_im (
    .clk    (clk),
    .early  (mid_taps_q[3]),
    .base   (mid_taps_q[2]),
    .late   (mid_taps_q[1]),
    .latest (mid_taps_q[0]),
    .mu     (tap_mu),
    .value  (mid_value_im)
  );

  // SINE TABLE, SLOT CYCLES 3 AND 4
  logic signed [8:0]       table_cosine;
  logic signed [8:0]       table_sine;
  logic signed [8:0]       cosine;
  logic signed [8:0]       sine;

  tracking_sine_table u_sine_table (
    .phase  (at_cycle[3] ? phase[17:10] : phase_second[17:10]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // PRODUCTS, SLOT CYCLES 4 AND 5
  logic signed [7:0]       short_re;
  logic signed [7:0]       short_im;
  logic signed [7:0]       short_re_delay;
  logic signed [7:0]       short_im_delay;
  logic signed [7:0]       short_re_delay2;
  logic signed [7:0]       short_im_delay2;
  logic signed [7:0]       reference_re;
  logic signed [7:0]       reference_im;
  logic signed [20:0]      re_cosine_full;
  logic signed [20:0]      im_sine_full;
  logic signed [20:0]      im_cosine_full;
  logic signed [20:0]      re_sine_full;
  logic signed [12:0]      re_cosine;
  logic signed [12:0]      im_sine;
  logic signed [12:0]      im_cosine;
  logic signed [12:0]      re_sine;
  logic signed [15:0]      re_re;
  logic signed [15:0]      im_im;
  logic signed [15:0]      im_re;
  logic signed [15:0]      re_im;
  logic signed [7:0]       mid_re;
  logic signed [7:0]       mid_im;
  logic signed [15:0]      mid_chip_re;
  logic signed [15:0]      mid_chip_im;
  logic signed [15:0]      mid_reference_re;
  logic signed [15:0]      mid_reference_im;

  assign short_re = 8'(value_re >>> 4);
  assign short_im = 8'(value_im >>> 4);
  assign mid_re = 8'(mid_value_re >>> 4);
  assign mid_im = 8'(mid_value_im >>> 4);
  assign reference_re = at_cycle[4] ? work_previous_re : short_re_delay;
  assign reference_im = at_cycle[4] ? work_previous_im : short_im_delay;

  // Each rotator product keeps only its bits above 2^-8, which shortens the sums behind them
  assign re_cosine_full = value_re * cosine;
  assign im_sine_full = value_im * sine;
  assign im_cosine_full = value_im * cosine;
  assign re_sine_full = value_re * sine;

  always_ff @(posedge clk) begin
    re_cosine <= 13'(re_cosine_full >>> 8);
    im_sine <= 13'(im_sine_full >>> 8);
    im_cosine <= 13'(im_cosine_full >>> 8);
    re_sine <= 13'(re_sine_full >>> 8);
    re_re <= short_re * reference_re;
    im_im <= short_im * reference_im;
    im_re <= short_im * reference_re;
    re_im <= short_re * reference_im;
    mid_chip_re <= mid_re * short_re;
    mid_chip_im <= mid_im * short_im;
    mid_reference_re <= mid_re * reference_re;
    mid_reference_im <= mid_im * reference_im;
    short_re_delay <= short_re;
    short_im_delay <= short_im;
    short_re_delay2 <= short_re_delay;
    short_im_delay2 <= short_im_delay;
  end

  // SUMS, SLOT CYCLES 5 AND 6
  logic signed [12:0]      rotate_re;
  logic signed [12:0]      rotate_im;
  logic signed [15:0]      step_im;
  logic signed [12:0]      rotated_re;
  logic signed [12:0]      rotated_im;
  logic signed [15:0]      product;
  logic signed [15:0]      product_delay;
  logic signed [14:0]      gardner;             // a quarter of the Gardner product
  logic signed [14:0]      gardner_delay;
  logic                    step;
  logic                    step_delay;

  assign rotate_re = re_cosine + im_sine;
  assign rotate_im = im_cosine - re_sine;
  assign step_im = im_re - re_im;

  always_ff @(posedge clk) begin
    rotated_re <= rotate_re;
    rotated_im <= rotate_im;
    product <= re_re + im_im;
    step <= step_im[15];
    product_delay <= product;
    gardner <= 15'(((17'(mid_chip_re) + 17'(mid_chip_im)) - (17'(mid_reference_re) + 17'(mid_reference_im))) >>> 2);
    gardner_delay <= gardner;
    step_delay <= step;
  end

  // DETECTORS, SLOT CYCLES 6 AND 7
  logic signed [11:0]      chip_re;
  logic signed [11:0]      chip_im;
  logic signed [11:0]      chip_soft;
  logic                    parity;
  logic signed [11:0]      carrier_operand;
  logic                    carrier_negate;
  logic                    before_step;
  logic                    last_step;
  logic signed [15:0]      last_product;
  logic signed [14:0]      last_gardner;
  logic                    timing_zero;
  logic                    timing_bend;
  logic                    timing_negate;
  logic signed [16:0]      timing_operand;
  logic signed [16:0]      timing_error_first;
  logic signed [11:0]      carrier_error_first;

  assign chip_re = rotated_re > 13'sd2047 ? 12'sd2047 : rotated_re < -13'sd2047 ? -12'sd2047 : 12'(rotated_re);
  assign chip_im = rotated_im > 13'sd2047 ? 12'sd2047 : rotated_im < -13'sd2047 ? -12'sd2047 : 12'(rotated_im);
  assign parity = at_cycle[6] ? index[0] : !index[0];
  assign chip_soft = parity ? chip_im : chip_re;

  // Even chips steer by the imaginary part, odd chips by the real part, with the on-rail sign
  assign carrier_operand = parity ? chip_re : chip_im;
  assign carrier_negate = parity ? !chip_im[11] : chip_re[11];

  // The timing error belongs to the chip before this one, whose phase steps are now both known.
  // Where the steps either side of it are equal the differential product says nothing, and the
  // Gardner product over the chip's own interval, bent at both ends, takes its place.
  assign before_step = at_cycle[6] ? work_step_before : work_step_last;
  assign last_step = at_cycle[6] ? work_step_last : step_delay;
  assign last_product = at_cycle[6] ? work_product : product_delay;
  assign last_gardner = at_cycle[6] ? work_gardner : gardner_delay;
  assign timing_zero = step == before_step;
  assign timing_bend = timing_zero && step != last_step;
  assign timing_negate = !timing_zero && last_step != before_step;
  assign timing_operand = !timing_zero ? 17'(last_product) : timing_bend ? 17'(last_gardner) : 17'sd0;

  always_ff @(posedge clk) begin
    timing_error_first <= timing_negate ? -timing_operand : timing_operand;
    carrier_error_first <= carrier_negate ? -carrier_operand : carrier_operand;
  end

  // CHIP OUTPUT
  logic                    hold_valid;
  logic [2:0]              hold_channel;
  logic [5:0]              hold_index;
  logic signed [11:0]      hold_re;
  logic signed [11:0]      hold_im;
  logic signed [11:0]      hold_soft;
  logic                    hold_locked;
  logic signed [13:0]      hold_frequency;

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else if (at_cycle[7])
      hold_valid <= chip_count == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (at_cycle[7]) begin
      hold_channel <= work_channel;
      hold_index <= index + 6'd1;
      hold_re <= chip_re;
      hold_im <= chip_im;
      hold_soft <= chip_soft;
      hold_locked <= locked;
      hold_frequency <= frequency;
    end
  end

  // The second chip of a slot goes out five cycles after the first, in slot cycle 2 of the next slot
  always_ff @(posedge clk) begin
    if (rst)
      trk_chip_valid <= 1'b0;
    else
      trk_chip_valid <= (at_cycle[6] && chip_count != 2'd0) || (at_cycle[1] && hold_valid);
  end

  always_ff @(posedge clk) begin
    if (at_cycle[6] && chip_count != 2'd0) begin
      trk_chip_channel <= work_channel;
      trk_chip_index <= index;
      trk_chip_re <= chip_re;
      trk_chip_im <= chip_im;
      trk_chip_soft <= chip_soft;
      trk_chip_locked <= locked;
      trk_chip_frequency <= frequency;
    end else if (at_cycle[1] && hold_valid) begin
      trk_chip_channel <= hold_channel;
      trk_chip_index <= hold_index;
      trk_chip_re <= hold_re;
      trk_chip_im <= hold_im;
      trk_chip_soft <= hold_soft;
      trk_chip_locked <= hold_locked;
      trk_chip_frequency <= hold_frequency;
    end
  end

  // ERROR SUMS AND DETECTOR STATE, SLOT CYCLES 6 AND 7
  // The second chip's errors enter the sums in ones' complement with a carry in, so that the
  // negation and the sum share one adder.
  logic                    use_first;
  logic                    use_second;
  logic signed [17:0]      error_sum;
  logic signed [12:0]      carrier_sum;
  logic                    next_step_last;
  logic                    next_step_before;
  logic signed [15:0]      next_product;
  logic signed [14:0]      next_gardner;
  logic signed [7:0]       next_previous_re;
  logic signed [7:0]       next_previous_im;

  assign use_first = chip_count != 2'd0;
  assign use_second = chip_count == 2'd2;

  always_ff @(posedge clk) begin
    if (at_cycle[7]) begin
      error_sum <= (use_first ? 18'(timing_error_first) : 18'sd0)
                 + (use_second ? 18'(signed'(timing_operand ^ {17{timing_negate}})) : 18'sd0)
                 + 18'(use_second && timing_negate);
      carrier_sum <= (locked && use_first ? 13'(carrier_error_first) : 13'sd0)
                   + (locked && use_second ? 13'(signed'(carrier_operand ^ {12{carrier_negate}})) : 13'sd0)
                   + 13'(locked && use_second && carrier_negate);
    end
  end

  always_ff @(posedge clk) begin
    if (at_cycle[6] && !use_first) begin
      next_step_last <= work_step_last;
      next_step_before <= work_step_before;
      next_product <= work_product;
      next_gardner <= work_gardner;
      next_previous_re <= work_previous_re;
      next_previous_im <= work_previous_im;
    end else if ((at_cycle[6] && use_first) || (at_cycle[7] && use_second)) begin
      next_step_last <= step;
      next_step_before <= last_step;
      next_product <= product;
      next_gardner <= gardner;
      next_previous_re <= short_re_delay2;
      next_previous_im <= short_im_delay2;
    end
  end

  // LOOP FILTERS, SLOT CYCLE 8
  logic [17:0]             phase_out;
  logic signed [20:0]      position_sum;
  logic signed [22:0]      period_sum;
  logic [17:0]             phase_next;
  logic signed [14:0]      frequency_sum;
  logic [5:0]              index_next;

  always_comb begin
    case (chip_count)
      2'd0: phase_out = phase;
      2'd1: phase_out = phase_second;
      default: phase_out = phase_third;
    endcase
  end

  always_ff @(posedge clk) begin
    if (at_cycle[8]) begin
      position_sum <= signed'({3'd0, remaining}) - (21'(error_sum) <<< 3);
      period_sum <= 23'(work_period) - (23'(error_sum) <<< 6);
      phase_next <= phase_out + (18'(carrier_sum) <<< 4);
      frequency_sum <= 15'(frequency) + 15'(carrier_sum);
      index_next <= index + {4'd0, chip_count};
    end
  end

  // WRITE-BACK, SLOT CYCLE 9
  logic                    state_write;
  logic [17:0]             position_next;
  logic signed [16:0]      period_next;
  logic signed [13:0]      frequency_next;

  assign state_write = at_cycle[9];
  assign position_next = position_sum[20] ? 18'd0 : position_sum[19:18] != 2'd0 ? 18'h3FFFF : position_sum[17:0];
  assign period_next = period_sum > 23'sd65535 ? 17'sd65535 : period_sum < -23'sd65536 ? -17'sd65536 : 17'(period_sum);
  assign frequency_next = frequency_sum > 15'sd8191 ? 14'sd8191 : frequency_sum < -15'sd8192 ? -14'sd8192 : 14'(frequency_sum);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        state_position[c] <= POSITION_START;
        state_period[c] <= 17'sd0;
        state_phase[c] <= 18'd0;
        state_frequency[c] <= 14'sd0;
        state_index[c] <= 6'd0;
        state_locked[c] <= 1'b0;
        state_previous_re[c] <= 8'sd0;
        state_previous_im[c] <= 8'sd0;
        state_product[c] <= 16'sd0;
        state_gardner[c] <= 15'sd0;
        state_step_last[c] <= 1'b0;
        state_step_before[c] <= 1'b0;
      end else if (state_write && work_channel == 3'(c)) begin
        state_position[c] <= position_next;
        state_period[c] <= period_next;
        state_phase[c] <= phase_next;
        state_frequency[c] <= frequency_next;
        state_index[c] <= index_next;
        state_locked[c] <= locked;
        state_previous_re[c] <= next_previous_re;
        state_previous_im[c] <= next_previous_im;
        state_product[c] <= next_product;
        state_gardner[c] <= next_gardner;
        state_step_last[c] <= next_step_last;
        state_step_before[c] <= next_step_before;
      end
    end
  end

  // Each channel's loop state is written back within its own slot
  always @(posedge clk) begin
    if (!rst && state_write)
      assert (work_channel == slot_channel && slot_cycle == 4'd9);
  end

endmodule
