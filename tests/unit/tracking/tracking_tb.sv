`timescale 1ns / 1ps

// Sample bus to chip stream against the model, chip by chip and cycle by cycle.
module tracking_tb;

  localparam int MAX_LINES = 16385;
  localparam int MAX_COMMANDS = 64;
  localparam int MAX_CHIPS = 8193;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_core = 1'b1;
  logic rst_smp = 1'b1;

  always #6.25 clk_core = !clk_core;
  always #31.25 clk_smp = !clk_smp;

  // STIMULUS AND EXPECTED CHIPS
  logic [20:0] lines [MAX_LINES];
  logic [63:0] commands [MAX_COMMANDS];
  logic [71:0] expected [MAX_CHIPS];

  int line_count;
  int command_count;
  int chip_count;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/tracking/unit/vectors";
    $readmemh({folder, "/samples.hex"}, lines);
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/expect.hex"}, expected);
    line_count = int'(lines[0]);
    command_count = int'(commands[0]);
    chip_count = int'(expected[0]);
    if (line_count == 0 || chip_count == 0)
      $fatal(1, "BENCH FAIL no vectors in %s", folder);
  end

  // DESIGN
  logic        smp_valid = 1'b0;
  logic [2:0]  smp_ch = '0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic [3:0]  slot_cycle;
  logic [2:0]  slot_channel;
  logic        sample_toggle;
  logic [2:0]  sample_channel;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        smp_in_reset;
  logic        read_enable;
  logic [2:0]  read_channel;
  logic [5:0][7:0] read_i;
  logic [5:0][7:0] read_q;
  logic [1:0]  read_count;
  logic        lock_valid = 1'b0;
  logic [2:0]  lock_channel = '0;
  logic [1:0]  lock_bin = '0;
  logic [15:0] lock_angle = '0;
  logic [4:0]  lock_code_phase = '0;
  logic        unlock_valid = 1'b0;
  logic [2:0]  unlock_channel = '0;
  logic        chip_valid;
  logic [2:0]  chip_channel;
  logic [5:0]  chip_index;
  logic [11:0] chip_re;
  logic [11:0] chip_im;
  logic [11:0] chip_soft;
  logic        chip_locked;
  logic signed [13:0] chip_frequency;

  slot_timer u_slot_timer (
    .clk          (clk_core),
    .rst          (rst_core),
    .slot_cycle   (slot_cycle),
    .slot_channel (slot_channel)
  );

  sample_capture u_capture (
    .clk            (clk_smp),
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

  sample_store u_store (
    .clk            (clk_core),
    .rst            (rst_core),
    .smp_in_reset   (smp_in_reset),
    .sample_toggle  (sample_toggle),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .read_enable    (read_enable),
    .read_channel   (read_channel),
    .read_i         (read_i),
    .read_q         (read_q),
    .read_count     (read_count)
  );

  tracking u_tracking (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .slot_cycle          (slot_cycle),
    .slot_channel        (slot_channel),
    .read_enable         (read_enable),
    .read_channel        (read_channel),
    .read_i              (read_i),
    .read_q              (read_q),
    .read_count          (read_count),
    .trk_lock_valid      (lock_valid),
    .trk_lock_channel    (lock_channel),
    .trk_lock_bin        (lock_bin),
    .trk_lock_angle      (lock_angle),
    .trk_lock_code_phase (lock_code_phase),
    .trk_unlock_valid    (unlock_valid),
    .trk_unlock_channel  (unlock_channel),
    .trk_chip_valid      (chip_valid),
    .trk_chip_channel    (chip_channel),
    .trk_chip_index      (chip_index),
    .trk_chip_re         (chip_re),
    .trk_chip_im         (chip_im),
    .trk_chip_soft       (chip_soft),
    .trk_chip_locked     (chip_locked),
    .trk_chip_frequency  (chip_frequency)
  );

  // RESET AND SAMPLE BUS
  // Both resets end just after a clk_smp edge. Core cycle 0 starts at that edge, and line j
  // of samples.hex is on the bus during clk_smp cycle j.
  int cycle = -1;
  int line = 0;

  initial begin
    repeat (4) @(posedge clk_smp);
    #1;
    rst_core = 1'b0;
    rst_smp = 1'b0;
    cycle = 0;
    while (line < line_count) begin
      {rst_smp, smp_valid, smp_ch, smp_i, smp_q} = lines[line + 1];
      line++;
      @(posedge clk_smp);
      #1;
    end
    rst_smp = 1'b0;
    smp_valid = 1'b0;
  end

  // COMMANDS
  int command = 0;

  always @(posedge clk_core) begin
    if (cycle >= 0) begin
      #1;
      cycle++;
      lock_valid = 1'b0;
      unlock_valid = 1'b0;
      if (command < command_count && commands[command + 1][63:32] == 32'(cycle)) begin
        {unlock_valid, unlock_channel, lock_valid, lock_channel, lock_bin, lock_angle, lock_code_phase} =
          commands[command + 1][31:1];
        command++;
      end
    end
  end

  initial begin
    @(negedge rst_core);
    #0;
    if (command < command_count && commands[command + 1][63:32] == 32'd0) begin
      {unlock_valid, unlock_channel, lock_valid, lock_channel, lock_bin, lock_angle, lock_code_phase} =
        commands[command + 1][31:1];
      command++;
    end
  end

  // CHECK
  int seen = 0;
  int errors = 0;

  always @(posedge clk_core) begin
    if (cycle >= 0 && $isunknown(chip_valid)) begin
      $display("cycle %0d: trk_chip_valid unknown", cycle);
      errors++;
    end
    if (cycle >= 0 && chip_valid) begin
      logic [71:0] got;
      got = {24'(cycle), chip_channel, chip_index, chip_re, chip_im, chip_soft, chip_locked, 2'd0};
      if (seen >= chip_count || got != expected[seen + 1]) begin
        if (errors < 10)
          $display("chip %0d: got %h expected %h", seen, got, expected[seen + 1]);
        errors++;
      end
      seen++;
    end
  end

  initial begin
    wait (line == line_count);
    repeat (400) @(posedge clk_core);
    $display("%0d chips checked, %0d expected, %0d mismatches", seen, chip_count, errors);
    if (errors == 0 && seen == chip_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
