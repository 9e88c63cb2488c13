module mac_monitor (
  input logic       hclk,
  input logic       hresetn,
  input logic       enable,
  input logic [7:0] mac_data,
  input logic [2:0] mac_channel,
  input logic       mac_sof,
  input logic       mac_eof,
  input logic       mac_valid,
  input logic       mac_ready,
  input logic       reset_window     // a reset of the core or the bus side is near
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_MAX = 512;
  localparam int FRAME_BYTES = 2056;   // longest PSDU plus the close transfer

  // CAPTURED FRAMES
  int       frame_count = 0;
  int       frame_channel [FRAME_MAX];
  int       frame_size    [FRAME_MAX];   // transfers, including the one with mac_eof
  bit       frame_closed  [FRAME_MAX];
  logic [7:0] frame_data  [FRAME_MAX][FRAME_BYTES];
  int       open_frame    [8];           // frame index, or -1
  int       open_count = 0;
  int       transfer_count = 0;

  // HANDSHAKE STATE
  bit         stalled = 0;
  logic [7:0] held_data = '0;
  logic [2:0] held_channel = '0;
  logic       held_sof = 0;
  logic       held_eof = 0;
  int         reset_edges = 0;

  // IDLE OUTPUTS
  // Between transfers the outputs change only at the pick of the next one, three hclk cycles
  // ahead of mac_valid for a byte and together with it for a close transfer.
  localparam int PICK_LEAD = 3;
  logic [12:0] idle_value = '0;
  int          idle_change_age = -1;

  initial begin
    for (int c = 0; c < 8; c++)
      open_frame[c] = -1;
    for (int f = 0; f < FRAME_MAX; f++) begin
      frame_channel[f] = 0;
      frame_size[f] = 0;
      frame_closed[f] = 0;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL: MAC port at %0d ns: %s", $time, reason);
    $finish;
    forever
      @(posedge hclk);
  endtask

  always @(posedge hclk) begin
    if (!enable) begin
      stalled = 0;
    end else begin
      reset_edges = hresetn ? 0 : reset_edges + 1;

      // NO TRANSFER WHILE THE HCLK DOMAIN IS IN RESET
      if (reset_edges >= 3 && mac_valid)
        fail("mac_valid high while hresetn is low");

      // HOLD WHILE NOT READY
      if (stalled && reset_edges == 0) begin
        if (!mac_valid)
          fail("mac_valid fell before its transfer");
        if (mac_data != held_data || mac_channel != held_channel || mac_sof != held_sof || mac_eof != held_eof)
          fail($sformatf("transfer changed while not ready: data %h->%h channel %0d->%0d sof %0b->%0b eof %0b->%0b",
                         held_data, mac_data, held_channel, mac_channel, held_sof, mac_sof, held_eof, mac_eof));
      end
      if (mac_valid || reset_window) begin
        idle_change_age = -1;
      end else begin
        if (idle_change_age >= 0)
          idle_change_age++;
        if ({mac_data, mac_channel, mac_sof, mac_eof} != idle_value)
          idle_change_age = 0;
        if (idle_change_age > PICK_LEAD)
          fail($sformatf("outputs changed to data %h channel %0d sof %0b eof %0b with no transfer %0d cycles later",
                         mac_data, mac_channel, mac_sof, mac_eof, PICK_LEAD));
      end
      idle_value = {mac_data, mac_channel, mac_sof, mac_eof};

      stalled = mac_valid && !mac_ready;
      held_data = mac_data;
      held_channel = mac_channel;
      held_sof = mac_sof;
      held_eof = mac_eof;

      // FRAMING PER CHANNEL
      if (mac_valid && mac_ready) begin
        int channel;
        int frame;
        channel = int'(mac_channel);
        transfer_count++;
        if (mac_sof) begin
          if (open_frame[channel] >= 0)
            fail($sformatf("mac_sof on channel %0d while its frame %0d is open", channel, open_frame[channel]));
          if (frame_count >= FRAME_MAX)
            fail("more MAC frames than the bench can hold");
          open_frame[channel] = frame_count;
          frame_channel[frame_count] = channel;
          frame_size[frame_count] = 0;
          frame_closed[frame_count] = 0;
          frame_count++;
          open_count++;
        end else if (open_frame[channel] < 0) begin
          fail($sformatf("byte %h on channel %0d outside a frame", mac_data, channel));
        end
        frame = open_frame[channel];
        if (frame_size[frame] >= FRAME_BYTES)
          fail($sformatf("frame on channel %0d runs past %0d transfers", channel, FRAME_BYTES));
        frame_data[frame][frame_size[frame]] = mac_data;
        frame_size[frame]++;
        if (mac_eof) begin
          frame_closed[frame] = 1;
          open_frame[channel] = -1;
          open_count--;
        end
      end
    end
  end
endmodule
