// Unit testbench of the decode back end: deinterleaver, Viterbi decoder and frame decode.
`timescale 1ns/1ps

module decode_tb;

  localparam int DEPTH = 1 << 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = ~clk;

  // STIMULUS
  // One word per cycle: [47] soft_valid, [46:44] channel, [43:41] count, [40:25] values,
  // [24] part, [23] last, [22] depth_valid, [21:19] depth_channel, [18:11] depth_value,
  // [1] reset, [0] end
  logic [47:0] stimulus [DEPTH];
  int          cycle;
  int          idle_cycles;
  int          busy_cycles = 0;
  int          input_cycles = 0;
  logic [47:0] line;
  string       path;

  logic            soft_valid;
  logic [2:0]      soft_channel;
  logic [2:0]      soft_count;
  logic [3:0][3:0] soft_value;
  logic            soft_part;
  logic            soft_last;
  logic            depth_valid;
  logic [2:0]      depth_channel;
  logic [7:0]      depth_value;

  // DESIGN
  logic        di0_wr_en, di1_wr_en, di0_rd_en, di1_rd_en;
  logic [8:0]  di0_wr_addr, di1_wr_addr, di0_rd_addr, di1_rd_addr;
  logic [3:0]  di0_wr_mask, di1_wr_mask;
  logic [31:0] di0_wr_data, di1_wr_data, di0_rd_data, di1_rd_data;
  logic        pm_wr_en, pm_rd_en;
  logic [7:0]  pm_wr_addr, pm_rd_addr;
  logic [3:0]  pm_wr_mask;
  logic [31:0] pm_wr_data, pm_rd_data;
  logic        sv0_wr_en, sv1_wr_en, sv0_rd_en, sv1_rd_en;
  logic [8:0]  sv0_wr_addr, sv1_wr_addr, sv0_rd_addr, sv1_rd_addr;
  logic [3:0]  sv0_wr_mask, sv1_wr_mask;
  logic [31:0] sv0_wr_data, sv1_wr_data, sv0_rd_data, sv1_rd_data;

  logic [7:0]  blk_ready, blk_phr;
  logic        blk_start, blk_first, blk_final, blk_part;
  logic [2:0]  blk_channel;
  logic        pair_valid, pair_end, pair_take;
  logic [3:0]  pair_soft0, pair_soft1;

  logic        dec_valid, dec_part, dec_last;
  logic [2:0]  dec_channel;
  logic [3:0]  dec_count;
  logic [7:0]  dec_bits;

  logic        phr_valid, phr_ok;
  logic [2:0]  phr_channel;
  logic [1:0]  phr_rate;
  logic [10:0] phr_length;
  logic        wr_valid, wr_first, wr_last;
  logic [2:0]  wr_channel;
  logic [7:0]  wr_byte;
  logic        end_valid;
  logic [2:0]  end_channel, end_result;
  logic [1:0]  end_rate;
  logic [10:0] end_length;
  logic [7:0]  end_depth;
  logic [13:0] end_link;
  logic [13:0] end_frequency;
  logic        psdu_end_valid;
  logic [2:0]  psdu_end_channel;

  deinterleaver u_deinterleaver (.frame_start_valid(1'b0), .frame_start_channel(3'd0), .*);
  viterbi u_viterbi (.*);
  // Every PHR value marks its frame as started, as frame control does at the SFD
  frame_decode u_frame_decode (.frame_start_valid(soft_valid && !soft_part), .frame_start_channel(soft_channel),
                               .frame_abort_valid(1'b0), .frame_abort_channel(3'd0), .quality_valid(1'b0),
                               .quality_channel(3'd0), .quality_link(14'd0), .quality_frequency(14'd0), .*);

  sram_512x32 u_di0 (.clk(clk), .scan_mode(1'b0), .wr_en(di0_wr_en), .wr_addr(di0_wr_addr), .wr_mask(di0_wr_mask),
                     .wr_data(di0_wr_data), .rd_en(di0_rd_en), .rd_addr(di0_rd_addr), .rd_data(di0_rd_data));
  sram_512x32 u_di1 (.clk(clk), .scan_mode(1'b0), .wr_en(di1_wr_en), .wr_addr(di1_wr_addr), .wr_mask(di1_wr_mask),
                     .wr_data(di1_wr_data), .rd_en(di1_rd_en), .rd_addr(di1_rd_addr), .rd_data(di1_rd_data));
  sram_256x32 u_pm  (.clk(clk), .scan_mode(1'b0), .wr_en(pm_wr_en), .wr_addr(pm_wr_addr), .wr_mask(pm_wr_mask),
                     .wr_data(pm_wr_data), .rd_en(pm_rd_en), .rd_addr(pm_rd_addr), .rd_data(pm_rd_data));
  sram_512x32 u_sv0 (.clk(clk), .scan_mode(1'b0), .wr_en(sv0_wr_en), .wr_addr(sv0_wr_addr), .wr_mask(sv0_wr_mask),
                     .wr_data(sv0_wr_data), .rd_en(sv0_rd_en), .rd_addr(sv0_rd_addr), .rd_data(sv0_rd_data));
  sram_512x32 u_sv1 (.clk(clk), .scan_mode(1'b0), .wr_en(sv1_wr_en), .wr_addr(sv1_wr_addr), .wr_mask(sv1_wr_mask),
                     .wr_data(sv1_wr_data), .rd_en(sv1_rd_en), .rd_addr(sv1_rd_addr), .rd_data(sv1_rd_data));

  // DRIVE
  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL no stimulus file");
      $finish;
    end
    $readmemh(path, stimulus);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    cycle = 0;
    idle_cycles = 0;
    forever begin
      line = stimulus[cycle];
      @(negedge clk);
      soft_valid = line[47];
      soft_channel = line[46:44];
      soft_count = line[43:41];
      soft_value = line[40:25];
      soft_part = line[24];
      soft_last = line[23];
      depth_valid = line[22];
      depth_channel = line[21:19];
      depth_value = line[18:11];
      rst = line[1];
      @(posedge clk);
      if (rst)
        $display("RESET %0d", cycle);
      if (soft_valid)
        $display("SOFT %0d %0d %0d %0d", cycle, soft_channel, soft_part, soft_last);
      cycle++;
      if (line[0])
        break;
    end
    soft_valid = 1'b0;
    depth_valid = 1'b0;
    while (idle_cycles < 20000) begin
      @(posedge clk);
      cycle++;
      idle_cycles++;
    end
    $display("BUSY %0d %0d", busy_cycles, input_cycles);
    $display("DONE %0d", cycle);
    $finish;
  end

  // OBSERVE
  // A block's last word is written the cycle after its close marks it ready, so writes are
  // checked against the ready flags of the cycle before.
  logic [15:0] ready_before = '0;
  logic        block_busy = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (!line[0]) begin
        input_cycles++;
        if (u_viterbi.state != 0)
          busy_cycles++;
      end
      if (di0_wr_en && ready_before[{di0_wr_addr[8:6], 1'b0}])
        $display("FAIL overrun of buffer 0, channel %0d, cycle %0d", di0_wr_addr[8:6], cycle);
      if (di1_wr_en && ready_before[{di1_wr_addr[8:6], 1'b1}])
        $display("FAIL overrun of buffer 1, channel %0d, cycle %0d", di1_wr_addr[8:6], cycle);
      ready_before = u_deinterleaver.ready;
      if (u_viterbi.state == 2)
        $display("BLOCK %0d %0d %0d %0d %0d", cycle, u_viterbi.blk_channel, blk_first, blk_final,
                 u_deinterleaver.length);
      if (u_viterbi.state != 0)
        block_busy = 1'b1;
      else if (block_busy) begin
        $display("BLOCK_END %0d", cycle);
        block_busy = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (sv0_wr_en)
        $display("SV %0d %0d %0d %08x %08x", cycle, sv0_wr_addr[8:6], sv0_wr_addr[5:0], sv0_wr_data, sv1_wr_data);
      if (u_viterbi.tb_start)
        $display("TB %0d %0d %0d %0d %0d %0d", cycle, u_viterbi.tb_channel, u_viterbi.tb_slot, u_viterbi.tb_state,
                 u_viterbi.tb_final, u_viterbi.tb_reads);
      if (dec_valid) begin
        $display("DEC %0d %0d %0d %02x %0d %0d", cycle, dec_channel, dec_count, dec_bits, dec_part, dec_last);
        idle_cycles = 0;
      end
      if (phr_valid)
        $display("PHR %0d %0d %0d %0d %0d", cycle, phr_channel, phr_ok, phr_rate, phr_length);
      if (wr_valid)
        $display("BYTE %0d %0d %02x %0d %0d", cycle, wr_channel, wr_byte, wr_first, wr_last);
      if (end_valid)
        $display("END %0d %0d %0d %0d %0d %0d", cycle, end_channel, end_result, end_rate, end_length, end_depth);
      if (psdu_end_valid)
        $display("PSDU_END %0d %0d", cycle, psdu_end_channel);
    end
  end

endmodule
