// Per-channel frame control: search passes, lock, SFD, PHR, rate switch and the chip rings.
module frame_ctrl #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       slot_cycle,
  input  logic [2:0]       slot_channel,
  input  logic [7:0]       ch_enable,
  input  logic             smp_in_reset,       // sample side in reset, a level

  // CHIP STREAM
  input  logic             trk_chip_valid,
  input  logic [2:0]       trk_chip_channel,
  input  logic [5:0]       trk_chip_index,
  input  logic [11:0]      trk_chip_re,
  input  logic [11:0]      trk_chip_im,
  input  logic [11:0]      trk_chip_soft,
  input  logic             trk_chip_locked,
  input  logic [13:0]      trk_chip_frequency,

  // TRACKING COMMANDS
  output logic             trk_lock_valid,
  output logic [2:0]       trk_lock_channel,
  output logic [1:0]       trk_lock_bin,
  output logic [15:0]      trk_lock_angle,
  output logic [4:0]       trk_lock_code_phase,
  output logic             trk_unlock_valid,
  output logic [2:0]       trk_unlock_channel,

  // PHR RESULT
  input  logic             phr_valid,
  input  logic [2:0]       phr_channel,
  input  logic             phr_ok,
  input  logic [1:0]       phr_rate,
  input  logic [10:0]      phr_length,

  // FRAME EVENTS
  output logic             frame_start_valid,
  output logic [2:0]       frame_start_channel,
  output logic             frame_abort_valid,
  output logic [2:0]       frame_abort_channel,
  output logic             depth_valid,
  output logic [2:0]       depth_channel,
  output logic [7:0]       depth_value,
  output logic             quality_valid,
  output logic [2:0]       quality_channel,
  output logic [13:0]      quality_link,
  output logic [13:0]      quality_frequency,

  // CORRELATOR COMMAND
  output logic             cmd_valid,
  output logic [2:0]       cmd_channel,
  output logic [2:0]       cmd_kind,
  output logic [4:0]       cmd_position,
  output logic [2:0]       cmd_pass,
  output logic [4:0]       cmd_code_phase,
  output logic [5:0]       cmd_index,
  output logic [11:0]      cmd_re,
  output logic [11:0]      cmd_im,
  output logic [11:0]      cmd_soft,
  output logic             cmd_seg_first,
  output logic             cmd_seg_last,
  output logic             cmd_period_first,
  output logic             cmd_period_last,
  output logic             cmd_last,
  output logic [2:0]       cmd_shift,

  // CORRELATOR RESULTS
  input  logic             search_valid,
  input  logic [2:0]       search_channel,
  input  logic             search_found,
  input  logic [4:0]       search_code_phase,
  input  logic             refine_fail_valid,
  input  logic [2:0]       refine_fail_channel,
  input  logic             lock_valid,
  input  logic [2:0]       lock_channel,
  input  logic [1:0]       lock_bin,
  input  logic [15:0]      lock_angle,
  input  logic             sfd_valid,
  input  logic [2:0]       sfd_channel,
  input  logic             sfd_found,
  input  logic             sfd_preamble,
  input  logic [13:0]      sfd_correlation,
  output logic [7:0][11:0] reciprocal,

  // CHIP RING
  output logic             write_valid,
  output logic [2:0]       write_channel,
  output logic [11:0]      write_soft,
  output logic             read_valid,
  output logic [2:0]       read_channel,
  output logic [7:0]       clear,
  input  logic [7:0][8:0]  depth,
  input  logic [7:0][7:0]  read_pointer,
  input  logic [11:0]      ring_soft
);

  localparam logic [2:0] KIND_SEARCH = 3'd0;
  localparam logic [2:0] KIND_REFINE = 3'd1;
  localparam logic [2:0] KIND_SFD    = 3'd2;
  localparam logic [2:0] KIND_DSSS   = 3'd3;
  localparam logic [2:0] KIND_RM2    = 3'd4;
  localparam logic [2:0] KIND_RM3    = 3'd5;

  localparam logic [2:0] SEARCH  = 3'd0;
  localparam logic [2:0] REFINE  = 3'd1;
  localparam logic [2:0] LOCKING = 3'd2;
  localparam logic [2:0] SFD     = 3'd3;
  localparam logic [2:0] PHR     = 3'd4;
  localparam logic [2:0] WAIT    = 3'd5;
  localparam logic [2:0] PAYLOAD = 3'd6;
  localparam logic [2:0] DRAIN   = 3'd7;

  localparam int PASSES = (96 + LANES - 1) / LANES;
  localparam int SFD_TIMEOUT = 24;
  localparam int PHR_BITS = 60;

  // CHANNEL STATE
  logic [2:0]  state [8];
  logic        active [8];       // a pass or period is running
  logic        busy [8];         // result of the last period still to come
  logic [2:0]  pass [8];
  logic [4:0]  periods [8];
  logic [4:0]  code_phase [8];
  logic [14:0] coded [8];        // PHR or PSDU coded bits sent
  logic [19:0] chips_left [8];   // frame chips left after the next one, signed
  logic [1:0]  rate [8];
  logic [10:0] length [8];
  logic [1:0]  credit [8];
  logic [13:0] amplitude [8];    // SFD correlation, then its reciprocal
  logic [13:0] link [8];         // SFD correlation, kept for the quality report
  logic [7:0]  divide_pending;
  logic [7:0]  unlock_pending;

  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      reciprocal[ch] = amplitude[ch][11:0];
    end
  end

  // Frame sizes of the PSDU, 16L + 12 coded bits
  function automatic logic [14:0] coded_total(input logic [10:0] octets);
    return {octets, 4'd0} + 15'd12;
  endfunction

  function automatic logic [19:0] chip_total(input logic [10:0] octets, input logic [1:0] mode);
    logic [19:0] bits;
    bits = 20'(coded_total(octets));
    case (mode)
      2'd0: return bits << 4;
      2'd1: return bits << 2;
      2'd2: return bits << 1;
      default: return bits;
    endcase
  endfunction

  // LIVE CHIP
  logic [2:0]  chip_channel;
  logic [4:0]  position;
  logic [2:0]  chip_state;
  logic        period_start;
  logic        period_end;
  logic [7:0]  chip_here;
  logic [7:0]  start_pass;
  logic [7:0]  command_wanted;
  logic [7:0]  phr_last;
  logic [7:0]  payload_last;
  logic        live_command;
  logic [2:0]  live_kind;
  logic        live_last;
  logic        live_blank;

  assign chip_channel = trk_chip_channel;
  assign position = trk_chip_index[4:0];
  assign chip_state = state[chip_channel];
  assign period_start = position == 5'd0;
  assign period_end = position == 5'd31;

  // Every channel works out its own response, and the chip's channel only picks one at the
  // end. This keeps the late channel number off the long compares.
  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      chip_here[ch] = trk_chip_valid && chip_channel == 3'(ch);
      start_pass[ch] = 1'b0;
      command_wanted[ch] = 1'b0;
      case (state[ch])
        SEARCH: begin
          start_pass[ch] = period_start && ch_enable[ch];
          command_wanted[ch] = start_pass[ch] || active[ch];
        end
        REFINE: begin
          start_pass[ch] = period_start;
          command_wanted[ch] = start_pass[ch] || active[ch];
        end
        LOCKING, SFD: begin
          start_pass[ch] = period_start && trk_chip_locked;
          command_wanted[ch] = trk_chip_locked && (start_pass[ch] || (active[ch] && state[ch] == SFD));
        end
        PHR: begin
          command_wanted[ch] = 1'b1;
        end
        default: begin
        end
      endcase
      phr_last[ch] = state[ch] == PHR && coded[ch] == 15'(PHR_BITS - 1);
      payload_last[ch] = chips_left[ch] == 20'd0;
    end
  end

  // A period can start in the second chip of a slot, before the result of the period that the
  // first chip closed. Its first chip then goes in as a search chip of value zero, which clears
  // the segment sums and the energy whatever state the result brings, and adds nothing.
  always_comb begin
    live_command = trk_chip_valid && command_wanted[chip_channel];
    live_last = phr_last[chip_channel];
    live_blank = period_start && busy[chip_channel];
    case (chip_state)
      REFINE: live_kind = KIND_REFINE;
      LOCKING, SFD: live_kind = KIND_SFD;
      PHR: live_kind = KIND_DSSS;
      default: live_kind = KIND_SEARCH;
    endcase
    if (live_blank) begin
      live_kind = KIND_SEARCH;
    end
  end

  // Period started before the last result
  cover property (@(posedge clk) disable iff (rst)
    trk_chip_valid && start_pass[chip_channel] && busy[chip_channel]);
  cover property (@(posedge clk) disable iff (rst)
    trk_chip_valid && start_pass[chip_channel] && busy[chip_channel] && chip_state == SFD);

  // RING READ
  // A channel reads its ring in its own slot, at slot_cycle 0 and 5. The data reaches the
  // correlator at slot_cycle 4 and 9, clear of the live chips at 8 and 3.
  logic [2:0]  read_state;
  logic [7:0]  read_position;
  logic        read_now;
  logic        read_end;
  logic        drain_done;
  logic [1:0]  read_rate;

  always_comb begin
    read_state = state[slot_channel];
    read_position = read_pointer[slot_channel];
    read_rate = rate[slot_channel];
    read_now = 1'b0;
    drain_done = 1'b0;
    if (slot_cycle == 4'd0 || slot_cycle == 4'd5) begin
      if (read_state == PAYLOAD) begin
        read_now = credit[slot_channel] != 2'd0;
      end else if (read_state == DRAIN) begin
        read_now = depth[slot_channel] != 9'd0;
        drain_done = depth[slot_channel] == 9'd0;
      end
    end

    case (read_rate)
      2'd0: read_end = read_position[3:0] == 4'd15;
      2'd1: read_end = read_position[1:0] == 2'd3;
      2'd2: read_end = read_position[2:0] == 3'd7;
      default: read_end = 1'b1;
    endcase
  end

  // Ring commands wait for their data, three cycles
  typedef struct packed {
    logic       valid;
    logic [2:0] channel;
    logic [2:0] kind;
    logic [4:0] position;
    logic       seg_first;
    logic       seg_last;
    logic       period_first;
    logic       period_last;
    logic       last;
    logic [2:0] shift;
  } ring_command_t;

  ring_command_t ring_command [3];
  ring_command_t read_command;

  // The coded bit count is stepped one cycle after the read, from the registered command,
  // to keep the slot channel off the adder. The channel reads again five cycles later at
  // the earliest, and nothing else writes its count while it reads the ring.
  logic [2:0]  count_channel;
  logic [14:0] coded_next;
  logic        coded_last;

  always_comb begin
    count_channel = ring_command[0].channel;
    coded_next = coded[count_channel] + ((ring_command[0].kind == KIND_RM2) ? 15'd4 : 15'd1);
    coded_last = ring_command[0].period_last && coded_next == coded_total(length[count_channel]);
  end

  always_comb begin
    read_command.valid = read_now;
    read_command.channel = slot_channel;
    read_command.last = 1'b0;
    read_command.position = read_position[4:0];
    case (read_rate)
      2'd0: begin
        read_command.kind = KIND_DSSS;
        read_command.position = {1'b0, read_position[3:0]};
        read_command.seg_first = read_position[2:0] == 3'd0;
        read_command.seg_last = read_position[2:0] == 3'd7;
        read_command.period_first = !read_position[3];
        read_command.period_last = read_end;
        read_command.shift = 3'd1;
      end
      2'd1: begin
        read_command.kind = KIND_DSSS;
        read_command.position = {3'd0, read_position[1:0]};
        read_command.seg_first = read_position[1:0] == 2'd0;
        read_command.seg_last = read_end;
        read_command.period_first = 1'b1;
        read_command.period_last = read_end;
        read_command.shift = 3'd2;
      end
      2'd2: begin
        read_command.kind = KIND_RM2;
        read_command.position = {2'd0, read_position[2:0]};
        read_command.seg_first = read_position[2:0] == 3'd0;
        read_command.seg_last = read_end;
        read_command.period_first = 1'b1;
        read_command.period_last = read_end;
        read_command.shift = 3'd3;
      end
      default: begin
        read_command.kind = KIND_RM3;
        read_command.seg_first = 1'b1;
        read_command.seg_last = 1'b1;
        read_command.period_first = 1'b1;
        read_command.period_last = 1'b1;
        read_command.shift = 3'd4;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        ring_command[stage].valid <= 1'b0;
      end
    end else begin
      ring_command[0] <= read_command;
      ring_command[1] <= ring_command[0];
      ring_command[1].last <= coded_last;
      ring_command[2] <= ring_command[1];
    end
  end

  assign read_valid = read_now;
  assign read_channel = slot_channel;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= live_command || ring_command[2].valid;
    end

    if (ring_command[2].valid) begin
      cmd_channel <= ring_command[2].channel;
      cmd_kind <= ring_command[2].kind;
      cmd_position <= ring_command[2].position;
      cmd_seg_first <= ring_command[2].seg_first;
      cmd_seg_last <= ring_command[2].seg_last;
      cmd_period_first <= ring_command[2].period_first;
      cmd_period_last <= ring_command[2].period_last;
      cmd_last <= ring_command[2].last;
      cmd_shift <= ring_command[2].shift;
      cmd_soft <= ring_soft;
    end else begin
      cmd_channel <= chip_channel;
      cmd_kind <= live_kind;
      cmd_position <= position;
      cmd_seg_first <= position[2:0] == 3'd0;
      cmd_seg_last <= position[2:0] == 3'd7;
      cmd_period_first <= position[4:3] == 2'd0;
      cmd_period_last <= period_end;
      cmd_last <= live_last;
      cmd_shift <= 3'd0;
      cmd_soft <= live_blank ? 12'd0 : trk_chip_soft;
    end
    cmd_pass <= pass[chip_channel];
    cmd_code_phase <= code_phase[chip_channel];
    cmd_index <= trk_chip_index;
    cmd_re <= live_blank ? 12'd0 : trk_chip_re;
    cmd_im <= live_blank ? 12'd0 : trk_chip_im;
  end

  // RING WRITES AND CLEARS
  logic [7:0] writing;
  logic [7:0] overflow;

  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      writing[ch] = chip_here[ch] && (state[ch] == WAIT || state[ch] == PAYLOAD);
      overflow[ch] = writing[ch] && depth[ch][8];
    end
    write_valid = (writing & ~overflow) != 8'd0;
    write_channel = chip_channel;
    write_soft = trk_chip_soft;
  end

  // PHR RESULT
  // The result is held for a cycle without a live chip, so that the two never update one channel together.
  // A channel in WAIT counts its chips down from -1, so adding the frame's chip total gives the chips
  // left after the next one, and a negative sum means the whole frame is already in the ring.
  logic        phr_held;
  logic [2:0]  phr_held_channel;
  logic        phr_held_ok;
  logic [1:0]  phr_held_rate;
  logic [10:0] phr_held_length;
  logic [19:0] phr_held_total;
  logic        phr_take;
  logic [19:0] phr_chips_left;

  assign phr_take = phr_held && !trk_chip_valid;
  assign phr_chips_left = phr_held_total + chips_left[phr_held_channel];

  always_ff @(posedge clk) begin
    if (rst) begin
      phr_held <= 1'b0;
    end else if (phr_valid) begin
      phr_held <= 1'b1;
    end else if (phr_take) begin
      phr_held <= 1'b0;
    end
    if (phr_valid) begin
      phr_held_channel <= phr_channel;
      phr_held_ok <= phr_ok;
      phr_held_rate <= phr_rate;
      phr_held_length <= phr_length;
      phr_held_total <= chip_total(phr_length, phr_rate);
    end
  end

  // RECIPROCAL DIVIDER
  // floor(14 x 2^16 / correlation) by restoring division, 12 quotient bits, 4095 at most
  logic        divide_busy;
  logic [2:0]  divide_channel;
  logic [3:0]  divide_step;
  logic [14:0] remainder;
  logic [11:0] quotient;
  logic [13:0] divisor;          // copied at the start, off the channel mux
  logic        divide_saturate;  // correlation of 224 or less
  logic [14:0] shifted;
  logic        fits;
  logic [2:0]  divide_next;
  logic        divide_start;
  logic        divide_done;

  always_comb begin
    divide_next = 3'd0;
    for (int ch = 7; ch >= 0; ch--) begin
      if (divide_pending[ch]) begin
        divide_next = 3'(ch);
      end
    end
    divide_start = !divide_busy && (divide_pending != 8'd0);
    shifted = {remainder[13:0], 1'b0};
    fits = shifted >= {1'b0, divisor};
    divide_done = divide_busy && divide_step == 4'd11;
  end

  // UNLOCK QUEUE
  logic [2:0] unlock_next;

  always_comb begin
    unlock_next = 3'd0;
    for (int ch = 7; ch >= 0; ch--) begin
      if (unlock_pending[ch]) begin
        unlock_next = 3'(ch);
      end
    end
  end

  // ABORT QUEUE
  logic [7:0] abort_pending;
  logic [2:0] abort_next;

  always_comb begin
    abort_next = 3'd0;
    for (int ch = 7; ch >= 0; ch--) begin
      if (abort_pending[ch]) begin
        abort_next = 3'(ch);
      end
    end
  end

  // STATE UPDATE
  logic [7:0] abort_request;
  logic [7:0] unlock_request;
  logic [7:0] divide_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int ch = 0; ch < 8; ch++) begin
        state[ch] <= SEARCH;
        active[ch] <= 1'b0;
        busy[ch] <= 1'b0;
        pass[ch] <= 3'd0;
        credit[ch] <= 2'd0;
      end
      divide_pending <= 8'd0;
      unlock_pending <= 8'd0;
      abort_pending <= 8'd0;
      divide_busy <= 1'b0;
      trk_lock_valid <= 1'b0;
      trk_unlock_valid <= 1'b0;
      frame_start_valid <= 1'b0;
      frame_abort_valid <= 1'b0;
      depth_valid <= 1'b0;
      quality_valid <= 1'b0;
      clear <= 8'd0;
    end else begin
      abort_request = 8'd0;
      unlock_request = 8'd0;
      divide_request = 8'd0;
      trk_lock_valid <= 1'b0;
      frame_start_valid <= 1'b0;
      depth_valid <= 1'b0;
      quality_valid <= 1'b0;
      clear <= 8'd0;

      // Live chip
      for (int ch = 0; ch < 8; ch++) begin
        if (chip_here[ch]) begin
          if (period_end) begin
            pass[ch] <= (pass[ch] == 3'(PASSES - 1)) ? 3'd0 : pass[ch] + 3'd1;
          end

          case (state[ch])
            SEARCH, REFINE: begin
              if (start_pass[ch]) begin
                active[ch] <= 1'b1;
              end
              if (period_end && (active[ch] || start_pass[ch])) begin
                active[ch] <= 1'b0;
                busy[ch] <= 1'b1;
              end
            end
            LOCKING, SFD: begin
              if (trk_chip_locked) begin
                state[ch] <= SFD;
              end
              if (!trk_chip_locked) begin
                active[ch] <= 1'b0;
              end else if (start_pass[ch]) begin
                active[ch] <= 1'b1;
              end
              if (period_end) begin
                periods[ch] <= periods[ch] + 5'd1;
                active[ch] <= 1'b0;
                if (command_wanted[ch]) begin
                  busy[ch] <= 1'b1;
                end else if (periods[ch] == 5'(SFD_TIMEOUT - 1)) begin
                  state[ch] <= SEARCH;
                  unlock_request[ch] = 1'b1;
                end
              end
            end
            PHR: begin
              // The count stays below 60 here, so six bits carry it
              if (period_end) begin
                coded[ch] <= 15'(coded[ch][5:0] + 6'd1);
                if (phr_last[ch]) begin
                  state[ch] <= WAIT;
                  chips_left[ch] <= '1;
                  credit[ch] <= 2'd0;
                end
              end
            end
            WAIT, PAYLOAD: begin
              if (overflow[ch]) begin
                state[ch] <= SEARCH;
                unlock_request[ch] = 1'b1;
                abort_request[ch] = 1'b1;
                clear[ch] <= 1'b1;
              end else begin
                chips_left[ch] <= chips_left[ch] - 20'd1;
                if (state[ch] == PAYLOAD) begin
                  credit[ch] <= credit[ch] + 2'd1;
                  if (payload_last[ch]) begin
                    state[ch] <= DRAIN;
                    unlock_request[ch] = 1'b1;
                  end
                end
              end
            end
            default: begin
            end
          endcase
        end
      end

      if (trk_chip_valid && period_end && live_last) begin
        quality_valid <= 1'b1;
        quality_channel <= chip_channel;
        quality_link <= link[chip_channel];
        quality_frequency <= trk_chip_frequency;
      end

      // Ring read
      if (read_now) begin
        if (read_state == PAYLOAD) begin
          credit[slot_channel] <= credit[slot_channel] - 2'd1;
        end
      end
      if (ring_command[0].valid && ring_command[0].period_last) begin
        coded[count_channel] <= coded_next;
      end
      if (drain_done) begin
        state[slot_channel] <= SEARCH;
        active[slot_channel] <= 1'b0;
        busy[slot_channel] <= 1'b0;
      end

      // PHR result
      // A result in the first cycle that sees the sample side in reset is dropped, so the
      // abort below ends the frame from WAIT and frame decode reports no switch depth.
      if (phr_take && state[phr_held_channel] == WAIT && !smp_in_reset) begin
        if (phr_held_ok) begin
          state[phr_held_channel] <= PAYLOAD;
          rate[phr_held_channel] <= phr_held_rate;
          length[phr_held_channel] <= phr_held_length;
          coded[phr_held_channel] <= 15'd0;
          credit[phr_held_channel] <= 2'd0;
          depth_valid <= 1'b1;
          depth_channel <= phr_held_channel;
          depth_value <= (depth[phr_held_channel][8]) ? 8'd255 : depth[phr_held_channel][7:0];
          chips_left[phr_held_channel] <= phr_chips_left;
          if (phr_chips_left[19]) begin
            state[phr_held_channel] <= DRAIN;
            unlock_request[phr_held_channel] = 1'b1;
          end
        end else begin
          state[phr_held_channel] <= SEARCH;
          unlock_request[phr_held_channel] = 1'b1;
          clear[phr_held_channel] <= 1'b1;
        end
      end

      // Search result
      if (search_valid) begin
        busy[search_channel] <= 1'b0;
        if (search_found) begin
          state[search_channel] <= REFINE;
          code_phase[search_channel] <= search_code_phase;
        end
      end

      // Refine result
      if (refine_fail_valid) begin
        busy[refine_fail_channel] <= 1'b0;
        state[refine_fail_channel] <= SEARCH;
      end
      // The chip counter is re-based at the lock, so a period begun before it is dropped
      if (lock_valid) begin
        busy[lock_channel] <= 1'b0;
        active[lock_channel] <= 1'b0;
        state[lock_channel] <= LOCKING;
        periods[lock_channel] <= 5'd0;
        trk_lock_valid <= 1'b1;
        trk_lock_channel <= lock_channel;
        trk_lock_bin <= lock_bin;
        trk_lock_angle <= lock_angle;
        trk_lock_code_phase <= code_phase[lock_channel];
      end

      // SFD result
      if (sfd_valid) begin
        busy[sfd_channel] <= 1'b0;
        if (sfd_found) begin
          state[sfd_channel] <= PHR;
          active[sfd_channel] <= 1'b0;
          coded[sfd_channel] <= 15'd0;
          amplitude[sfd_channel] <= sfd_correlation;
          link[sfd_channel] <= sfd_correlation;
          divide_request[sfd_channel] = 1'b1;
          frame_start_valid <= 1'b1;
          frame_start_channel <= sfd_channel;
          clear[sfd_channel] <= 1'b1;
        end else if (!sfd_preamble || periods[sfd_channel] >= 5'(SFD_TIMEOUT)) begin
          state[sfd_channel] <= SEARCH;
          unlock_request[sfd_channel] = 1'b1;
        end
      end

      // Reciprocal
      if (divide_start) begin
        divide_busy <= 1'b1;
        divide_channel <= divide_next;
        divide_step <= 4'd0;
        remainder <= 15'd224;
        quotient <= 12'd0;
        divisor <= amplitude[divide_next];
        divide_saturate <= amplitude[divide_next] <= 14'd224;
      end else if (divide_busy) begin
        if (fits) begin
          remainder <= shifted - {1'b0, divisor};
          quotient <= {quotient[10:0], 1'b1};
        end else begin
          remainder <= shifted;
          quotient <= {quotient[10:0], 1'b0};
        end
        divide_step <= divide_step + 4'd1;
        if (divide_done) begin
          divide_busy <= 1'b0;
          amplitude[divide_channel] <= divide_saturate ? 14'd4095 : {2'd0, quotient[10:0], fits};
        end
      end
      divide_pending <= (divide_pending & ~(divide_start ? (8'd1 << divide_next) : 8'd0)) | divide_request;

      // Sample side in reset
      // Frames still on the air lose their samples, so they end here. A frame in DRAIN has
      // every chip in its ring and completes.
      if (smp_in_reset) begin
        for (int ch = 0; ch < 8; ch++) begin
          case (state[ch])
            REFINE: begin
              state[ch] <= SEARCH;
            end
            LOCKING, SFD: begin
              state[ch] <= SEARCH;
              unlock_request[ch] = 1'b1;
            end
            PHR, WAIT, PAYLOAD: begin
              state[ch] <= SEARCH;
              unlock_request[ch] = 1'b1;
              abort_request[ch] = 1'b1;
              clear[ch] <= 1'b1;
            end
            default: begin
            end
          endcase
        end
      end

      // Frame aborts, one a cycle
      frame_abort_valid <= abort_pending != 8'd0;
      frame_abort_channel <= abort_next;
      abort_pending <= (abort_pending & ~((abort_pending != 8'd0) ? (8'd1 << abort_next) : 8'd0)) | abort_request;

      // Unlock commands, one a cycle
      trk_unlock_valid <= unlock_pending != 8'd0;
      trk_unlock_channel <= unlock_next;
      unlock_pending <= (unlock_pending & ~((unlock_pending != 8'd0) ? (8'd1 << unlock_next) : 8'd0)) | unlock_request;
    end
  end

endmodule
