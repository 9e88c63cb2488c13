// PHR check, PSDU byte assembly and FCS check on the decoded bit groups of every channel.
module frame_decode (
  input  logic        clk,
  input  logic        rst,

  // DECODED BITS
  input  logic        dec_valid,
  input  logic [2:0]  dec_channel,
  input  logic [3:0]  dec_count,
  input  logic [7:0]  dec_bits,
  input  logic        dec_part,
  input  logic        dec_last,

  // SWITCH DEPTH FROM FRAME CONTROL
  input  logic        depth_valid,
  input  logic [2:0]  depth_channel,
  input  logic [7:0]  depth_value,

  // LINK QUALITY FROM FRAME CONTROL
  input  logic        quality_valid,
  input  logic [2:0]  quality_channel,
  input  logic [13:0] quality_link,
  input  logic [13:0] quality_frequency,

  // FRAME START AND EARLY END FROM FRAME CONTROL
  input  logic        frame_start_valid,
  input  logic [2:0]  frame_start_channel,
  input  logic        frame_abort_valid,
  input  logic [2:0]  frame_abort_channel,

  // PHR RESULT
  output logic        phr_valid,
  output logic [2:0]  phr_channel,
  output logic        phr_ok,
  output logic [1:0]  phr_rate,
  output logic [10:0] phr_length,

  // BYTES TO THE OUTPUT FIFO
  output logic        wr_valid,
  output logic [2:0]  wr_channel,
  output logic [7:0]  wr_byte,
  output logic        wr_first,
  output logic        wr_last,

  // FRAME END
  output logic        end_valid,
  output logic [2:0]  end_channel,
  output logic [2:0]  end_result,
  output logic [1:0]  end_rate,
  output logic [10:0] end_length,
  output logic [7:0]  end_depth,
  output logic [13:0] end_link,
  output logic [13:0] end_frequency,
  output logic        psdu_end_valid,
  output logic [2:0]  psdu_end_channel
);

  localparam logic [2:0] RESULT_GOOD = 3'd1;
  localparam logic [2:0] RESULT_FCS_ERROR = 3'd2;
  localparam logic [2:0] RESULT_PHR_ERROR = 3'd3;
  localparam logic [2:0] RESULT_ABORTED = 3'd5;

  // HCS over PHR bits 0 to 15 in sent order, x^8 + x^2 + x + 1
  function automatic logic [7:0] crc8(input logic [15:0] bits);
    logic [7:0] register;
    logic       feedback;
    register = 8'd0;
    for (int i = 0; i < 16; i++) begin
      feedback = register[7] ^ bits[i];
      register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    crc8 = register;
  endfunction

  // FCS, CRC-16 ITU-T taken least significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] register;
    register = crc ^ {8'd0, data};
    for (int i = 0; i < 8; i++)
      register = register[0] ? ({1'b0, register[15:1]} ^ 16'h8408) : {1'b0, register[15:1]};
    crc16_byte = register;
  endfunction

  // PHR
  // The PHR of a channel arrives as one burst of four groups from a single traceback,
  // so one set of PHR registers serves all channels.
  logic [1:0]  phr_group;
  logic [15:0] phr_head;
  logic [7:0]  phr_hcs;
  logic [7:0]  hcs_expected;
  logic [10:0] head_length;
  logic        head_ok;

  assign head_length = phr_head[15:5];

  always_comb begin
    logic [7:0] register;
    register = crc8(phr_head);
    for (int i = 0; i < 8; i++)
      hcs_expected[i] = register[7 - i];
  end

  assign head_ok = phr_hcs == hcs_expected && head_length >= 11'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      phr_group <= 2'd0;
    end else if (dec_valid && !dec_part) begin
      phr_group <= dec_last ? 2'd0 : phr_group + 2'd1;
      case (phr_group)
        2'd0: phr_head[7:0] <= dec_bits;
        2'd1: phr_head[15:8] <= dec_bits;
        2'd2: phr_hcs <= dec_bits;
        default: ;
      endcase
    end
  end

  // PER-CHANNEL FRAME STATE
  logic [7:0][10:0] length;
  logic [7:0][1:0]  rate;
  logic [7:0][7:0]  depth;
  logic [7:0][13:0] link;
  logic [7:0][13:0] frequency;
  logic [7:0][10:0] byte_count;
  logic [7:0][15:0] fcs;

  logic [7:0][10:0] byte_next;
  logic [7:0]  frame_open;        // bytes still to come
  logic [7:0]  byte_final;        // the next byte is the last
  logic [7:0]  byte_first;
  logic        phr_done;
  logic        phr_current;
  logic        phr_take;
  logic        phr_late;
  logic        psdu_byte;
  logic        psdu_final;
  logic [15:0] fcs_next;

  logic       abort_open;
  logic [7:0] abort_pending;
  logic       abort_emit;
  logic [2:0] abort_channel;

  // Each channel compares its own count, so the decoder's channel number only selects a flag
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      byte_next[channel] = byte_count[channel] + 11'd1;
      frame_open[channel] = byte_count[channel] != length[channel];
      byte_final[channel] = byte_next[channel] == length[channel];
      byte_first[channel] = byte_count[channel] == 11'd0;
    end
  end

  assign phr_done = dec_valid && !dec_part && dec_last;
  assign phr_take = phr_done && phr_current;
  assign phr_late = phr_done && !phr_current;
  assign psdu_byte = dec_valid && dec_part && frame_open[dec_channel];
  assign psdu_final = byte_final[dec_channel];
  assign fcs_next = crc16_byte(fcs[dec_channel], dec_bits);

  // CURRENT FRAME
  // A channel's frame is current from its SFD until frame control aborts it. A header result
  // that finds its frame no longer current belongs to a frame aborted while it waited for that
  // result. It is kept from frame control and the byte count, and only posts the frame's status,
  // ABORTED or PHR_ERROR. An abort in the same cycle counts first.
  logic [7:0] current;

  assign phr_current = current[dec_channel] && !(frame_abort_valid && frame_abort_channel == dec_channel);

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 8'd0;
    end else begin
      if (frame_abort_valid)
        current[frame_abort_channel] <= 1'b0;
      if (frame_start_valid)
        current[frame_start_channel] <= 1'b1;
    end
  end

  // EARLY END
  // An aborted frame is closed at once by setting its byte count to its length, so bytes
  // still coming out of the decoder for it are dropped. Its ABORTED end waits for a cycle
  // without a decoded group, because only one frame end can leave per cycle.
  assign abort_open = frame_abort_valid && frame_open[frame_abort_channel];
  assign abort_emit = !dec_valid && abort_pending != 8'd0;

  always_comb begin
    abort_channel = 3'd0;
    for (int channel = 7; channel >= 0; channel--)
      if (abort_pending[channel])
        abort_channel = 3'(channel);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 8'd0;
    end else begin
      if (abort_emit)
        abort_pending[abort_channel] <= 1'b0;
      if (abort_open)
        abort_pending[frame_abort_channel] <= 1'b1;
    end
  end

  // Clearing length and byte count closes every channel's frame, and a header that fails
  // its check leaves them cleared. The other fields are loaded with the PHR before they are read.
  always_ff @(posedge clk) begin
    if (rst) begin
      length <= '0;
      byte_count <= '0;
    end else begin
      for (int channel = 0; channel < 8; channel++) begin
        if (dec_channel == 3'(channel)) begin
          if (phr_take) begin
            length[channel] <= head_ok ? head_length : 11'd0;
            byte_count[channel] <= 11'd0;
          end else if (psdu_byte) begin
            byte_count[channel] <= byte_next[channel];
          end
        end
        if (abort_open && frame_abort_channel == 3'(channel))
          byte_count[channel] <= length[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phr_take) begin
      rate[dec_channel] <= phr_head[1:0];
      fcs[dec_channel] <= 16'd0;
    end else if (psdu_byte) begin
      fcs[dec_channel] <= fcs_next;
    end
    if (phr_take)
      depth[dec_channel] <= 8'd0;
    if (depth_valid)
      depth[depth_channel] <= depth_value;
    if (quality_valid) begin
      link[quality_channel] <= quality_link;
      frequency[quality_channel] <= quality_frequency;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      phr_valid <= 1'b0;
      wr_valid <= 1'b0;
      end_valid <= 1'b0;
      psdu_end_valid <= 1'b0;
    end else begin
      phr_valid <= phr_take;
      wr_valid <= psdu_byte;
      end_valid <= (phr_done && (!head_ok || phr_late)) || (psdu_byte && psdu_final) || abort_emit;
      psdu_end_valid <= psdu_byte && psdu_final;
    end
  end

  always_ff @(posedge clk) begin
    if (phr_done) begin
      phr_channel <= dec_channel;
      phr_ok <= head_ok;
      phr_rate <= phr_head[1:0];
      phr_length <= head_length;
    end
    if (psdu_byte) begin
      wr_channel <= dec_channel;
      wr_byte <= dec_bits;
      wr_first <= byte_first[dec_channel];
      wr_last <= psdu_final;
      psdu_end_channel <= dec_channel;
    end
    if (phr_done) begin
      end_channel <= dec_channel;
      end_result <= head_ok ? RESULT_ABORTED : RESULT_PHR_ERROR;
      end_rate <= phr_head[1:0];
      end_length <= head_length;
      end_depth <= 8'd0;
      end_link <= link[dec_channel];
      end_frequency <= frequency[dec_channel];
    end else if (psdu_byte) begin
      end_channel <= dec_channel;
      end_result <= fcs_next == 16'd0 ? RESULT_GOOD : RESULT_FCS_ERROR;
      end_rate <= rate[dec_channel];
      end_length <= length[dec_channel];
      end_depth <= depth_valid && depth_channel == dec_channel ? depth_value : depth[dec_channel];
      end_link <= link[dec_channel];
      end_frequency <= frequency[dec_channel];
    end else if (abort_emit) begin
      end_channel <= abort_channel;
      end_result <= RESULT_ABORTED;
      end_rate <= rate[abort_channel];
      end_length <= length[abort_channel];
      end_depth <= depth[abort_channel];
      end_link <= link[abort_channel];
      end_frequency <= frequency[abort_channel];
    end
  end

endmodule
