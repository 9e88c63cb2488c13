// Per-channel history of the newest six samples, written from the clk_smp toggle.
module sample_store (
  input  logic            clk,
  input  logic            rst,
  input  logic            smp_in_reset,
  input  logic            sample_toggle,
  input  logic [2:0]      sample_channel,
  input  logic [7:0]      sample_i,
  input  logic [7:0]      sample_q,
  input  logic            read_enable,
  input  logic [2:0]      read_channel,
  output logic [5:0][7:0] read_i,      // [0] newest
  output logic [5:0][7:0] read_q,
  output logic [1:0]      read_count   // samples since the channel's last read, at most 2
);

  logic                 reference;
  logic                 arrival;
  logic [7:0][5:0][7:0] history_i;
  logic [7:0][5:0][7:0] history_q;
  logic [7:0][1:0]      count;
  logic [7:0][2:0]      filled;       // samples since reset, up to five

  // TOGGLE CROSSING
  // The clocks are synchronous, so the toggle and data are used one core cycle after the
  // clk_smp edge that launched them. The reference follows the toggle in every cycle, so a
  // toggle that moves while either side is in reset is never taken as a sample.
  always_ff @(posedge clk)
    reference <= sample_toggle;

  assign arrival = (sample_toggle != reference) && !rst && !smp_in_reset;

  // HISTORY AND ARRIVAL COUNT
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic mine;

    assign mine = arrival && sample_channel == 3'(c);

    always_ff @(posedge clk) begin
      if (mine) begin
        history_i[c] <= {history_i[c][4:0], sample_i};
        history_q[c] <= {history_q[c][4:0], sample_q};
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        filled[c] <= 3'd0;
      else if (mine && filled[c] != 3'd5)
        filled[c] <= filled[c] + 3'd1;
    end

    always_ff @(posedge clk) begin
      if (rst)
        count[c] <= 2'd0;
      else if (read_enable && read_channel == 3'(c))
        count[c] <= {1'b0, mine};
      else if (mine && count[c] != 2'd2)
        count[c] <= count[c] + 2'd1;
    end
  end

  // READ PORT
  // The history has no reset. A channel's first chip after reset reads entry 4 at mu = 0, where
  // its weight is zero, but an unwritten flop would still leave the chip unknown in four-state
  // simulation, so the entry reads 0 until it is written.
  logic read_filled;

  assign read_filled = filled[read_channel] == 3'd5;
  assign read_i = {history_i[read_channel][5], read_filled ? history_i[read_channel][4] : 8'd0,
                   history_i[read_channel][3:0]};
  assign read_q = {history_q[read_channel][5], read_filled ? history_q[read_channel][4] : 8'd0,
                   history_q[read_channel][3:0]};
  assign read_count = count[read_channel];

endmodule
