module atyrau_demod_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CH_STATUS  = 12'h010;
  localparam logic [11:0] REG_CH_QUALITY = 12'h030;
  localparam logic [31:0] ID_VALUE       = 32'h41545944;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // FRAME RESULTS
  localparam int RESULT_GOOD      = 1;
  localparam int RESULT_FCS_ERROR = 2;
  localparam int RESULT_PHR_ERROR = 3;
  localparam int RESULT_OVERFLOW  = 4;
  localparam int RESULT_ABORTED   = 5;

  // The bench cannot read the design's LANES, so the search limit uses the 16 lanes that the design is built with.
  localparam int SEARCH_LANES = 16;
  localparam int SEARCH_LIMIT = (96 + SEARCH_LANES - 1) / SEARCH_LANES + 2;

  // SIZES AND TIMES
  localparam int SAMPLE_DEPTH   = 1 << 20;
  localparam int EXPECT_DEPTH   = 1 << 18;
  localparam int META_DEPTH     = 1 << 12;
  localparam int RECORD_MAX     = 512;
  localparam int STATUS_MAX     = 1024;
  localparam int XFER_MAX       = 64;
  localparam int TAIL_SAMPLES   = 16384;   // decode and delivery time allowed after the last sample line
  localparam int QUIET_CYCLES   = 4000;    // hclk cycles watched for stray frames once all is in
  localparam int DEPTH_LIMIT    = 56;      // chips, the header decode latency bound (4,406 + 15 cycles)
  localparam realtime SAMPLE_DELAY = 3ns;
  localparam realtime BUS_DELAY    = 1ns;

  // DUT PORTS
  logic        clk_core = 0;
  logic        clk_smp = 0;
  logic        hclk = 0;
  logic        scan_clk = 0;
  logic        rst_core_n = 0;
  logic        rst_smp_n = 0;
  logic        hresetn = 0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic [2:0]  smp_ch = '0;
  logic        smp_valid = 0;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  mac_data;
  logic [2:0]  mac_channel;
  logic        mac_sof;
  logic        mac_eof;
  logic        mac_valid;
  logic        mac_ready = 0;
  logic        mac_irq;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  atyrau_demod dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .hclk        (hclk),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .hresetn     (hresetn),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_ch      (smp_ch),
    .smp_valid   (smp_valid),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .mac_data    (mac_data),
    .mac_channel (mac_channel),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_irq     (mac_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The bench is the only AHB master and this the only slave, so the fabric returns hreadyout as hready.
  assign #(BUS_DELAY) hready = hreadyout;

  bit monitors_on = 0;

  // A core reset abandons a read that has not reached the MAC port, and a bus reset clears the
  // port, so the outputs may change without a transfer from the assertion until shortly after.
  localparam int RESET_WINDOW_CYCLES = 32;
  bit reset_window = 0;
  int reset_quiet = 0;

  always @(posedge hclk) begin
    if (!rst_core_n || !hresetn)
      reset_quiet = 0;
    else if (reset_quiet < RESET_WINDOW_CYCLES)
      reset_quiet++;
    reset_window = reset_quiet < RESET_WINDOW_CYCLES;
  end

  ahb_monitor ahb_check (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .enable    (monitors_on),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  mac_monitor mac_check (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .enable      (monitors_on),
    .mac_data    (mac_data),
    .mac_channel (mac_channel),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .reset_window(reset_window)
  );

  // RUN SETTINGS
  string test_name = "";
  real   period_ns = 12.5;

  // VECTORS
  logic [20:0] sample_memory [SAMPLE_DEPTH];
  logic [32:0] expect_memory [EXPECT_DEPTH];
  logic [32:0] meta_memory   [META_DEPTH];
  int sample_lines = 0;
  int expect_words = 0;
  int meta_words = 0;

  // EXPECTED FRAMES
  int record_count = 0;
  int record_channel  [RECORD_MAX];
  bit record_exact    [RECORD_MAX];
  int record_result   [RECORD_MAX];
  int record_rate     [RECORD_MAX];
  int record_length   [RECORD_MAX];
  int record_nbytes   [RECORD_MAX];
  int record_offset   [RECORD_MAX];   // expect word of the first PSDU byte
  bit record_optional [RECORD_MAX];   // may be missed whole (short preamble in search)
  bit record_received [RECORD_MAX];
  int record_frame    [RECORD_MAX];   // MAC frame index, or -1
  int record_depth    [RECORD_MAX];
  bit record_early    [RECORD_MAX];   // status due before the second sample reset (phr_wait)
  logic [31:0] record_quality [RECORD_MAX];   // [31] check, [29:16] frequency, [13:0] link

  // STATUS EVENTS
  int          status_count = 0;
  int          status_channel [STATUS_MAX];
  logic [31:0] status_value   [STATUS_MAX];
  logic [31:0] quality_value  [STATUS_MAX];
  int          status_seen [8];
  logic [31:0] last_status [8];

  // TIMELINE
  int     sample_index = -1;
  longint bus_cycle = 0;
  longint core_cycle = 0;
  longint last_irq_change = 0;
  logic [7:0] irq_enable_shadow = '0;
  bit     irq_polling = 0;
  int     ctrl_write_index = -1;
  logic [31:0] ctrl_write_value = '0;
  bit     irq_watch = 0;
  int     irq_watch_edges = 0;
  bit     finished = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  bit     ready_hold = 0;

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, %0d ns, sample %0d)", reason, test_name, $time, sample_index);
    $finish;

    // The time step still completes after $finish, so the calling process stops here.
    forever
      @(posedge clk_core);
  endtask

  // Scoring goes on past a mismatch, so that one run lists every difference before it fails.
  int mismatch_count = 0;

  task automatic mismatch(input string reason);
    $display("mismatch: %s", reason);
    mismatch_count++;
  endtask

  // CLOCKS
  // One loop of twenty half periods of clk_core holds whole periods of all three, rising together.
  initial begin : functional_clocks
    realtime half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    half = period_ns * 1ns / 2.0;
    forever begin
      for (int step = 0; step < 20; step++) begin
        clk_core = (step % 2) == 0;
        clk_smp = (step % 10) < 5;
        hclk = (step % 4) < 2;
        #(half);
      end
    end
  end

  initial begin : test_clock
    forever #20ns scan_clk = ~scan_clk;
  end

  always @(posedge hclk) bus_cycle++;
  always @(posedge clk_core) core_cycle++;

  // MAC READY
  initial begin : mac_ready_driver
    forever begin
      @(posedge hclk);
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      #(BUS_DELAY);
      mac_ready = !ready_hold && (ready_lfsr[1:0] != 2'b00);
    end
  end

  // The overflow run holds mac_ready low from the start until the sample index in its meta file.
  initial begin : ready_window
    wait (sample_index >= 0);
    if (test_name == "overflow") begin
      ready_hold = 1;
      wait (sample_index >= int'(meta_memory[1]));
      ready_hold = 0;
    end
  end

  // INTERRUPT LINE
  always @(posedge hclk) begin
    if (monitors_on) begin
      if (irq_watch && mac_irq)
        irq_watch_edges++;
      if (!hresetn && ahb_check.reset_edges >= 3 && mac_irq)
        fail("mac_irq high while hresetn is low");
      if (hresetn && irq_enable_shadow == 8'h00 && bus_cycle - last_irq_change > 3 && mac_irq)
        fail("mac_irq high while IRQ_ENABLE is 0");
    end
  end

  // WATCHDOG
  initial begin : watchdog
    realtime limit;
    wait (sample_index >= 0);
    limit = real'(sample_lines + TAIL_SAMPLES) * 5.0 * period_ns * 1ns;
    #(limit);
    if (!finished) begin
      for (int c = 0; c < 8; c++)
        $display("channel %0d: %0d status events, %0d MAC frame open", c, status_seen[c], mac_check.open_frame[c] >= 0);

      // Score what did arrive, so that the log names the missing and the wrong statuses
      match_statuses();
      check_mixed_statuses();
      fail("watchdog: expected frames or statuses did not arrive");
    end
  end

  // VECTOR FILES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_vectors();
    string folder;
    int position;
    folder = {"tests/cases/", test_name, "/"};
    foreach (sample_memory[k])
      sample_memory[k] = 21'h100000;
    foreach (expect_memory[k])
      expect_memory[k] = 33'h1_0000_0000;
    foreach (meta_memory[k])
      meta_memory[k] = 33'h1_0000_0000;
    if (!file_exists({folder, "samples.hex"}) || !file_exists({folder, "expect.hex"}) || !file_exists({folder, "meta.hex"}))
      fail({"missing samples.hex, expect.hex or meta.hex in ", folder});
    $readmemh({folder, "samples.hex"}, sample_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $readmemh({folder, "meta.hex"}, meta_memory);

    // Unwritten entries keep the bit above the data width.
    while (sample_lines < SAMPLE_DEPTH && !sample_memory[sample_lines][20])
      sample_lines++;
    while (expect_words < EXPECT_DEPTH && !expect_memory[expect_words][32])
      expect_words++;
    while (meta_words < META_DEPTH && !meta_memory[meta_words][32])
      meta_words++;
    if (sample_lines == 0)
      fail("samples.hex holds no lines");
    if (expect_words == 0)
      fail("expect.hex holds no words");

    // EXPECT RECORDS
    record_count = int'(expect_memory[0][31:0]);
    if (record_count > RECORD_MAX)
      fail($sformatf("expect.hex holds %0d records, more than %0d", record_count, RECORD_MAX));
    position = 1;
    for (int r = 0; r < record_count; r++) begin
      logic [31:0] header;
      if (position + 3 > expect_words)
        fail($sformatf("expect.hex ends inside record %0d", r));
      header = expect_memory[position][31:0];
      record_channel[r] = int'(header[31:29]);
      record_exact[r] = header[28];
      record_result[r] = int'(header[26:24]);
      record_rate[r] = int'(header[21:20]);
      record_length[r] = int'(header[10:0]);
      record_nbytes[r] = int'(expect_memory[position + 1][31:0]);
      record_quality[r] = expect_memory[position + 2][31:0];
      record_offset[r] = position + 3;
      record_optional[r] = 0;
      record_received[r] = 0;
      record_frame[r] = -1;
      record_depth[r] = 0;
      record_early[r] = 0;
      position += 3 + record_length[r];
      if (position > expect_words)
        fail($sformatf("expect.hex ends inside the PSDU of record %0d", r));
      if (record_result[r] < RESULT_GOOD || record_result[r] > RESULT_ABORTED)
        fail($sformatf("record %0d has result code %0d", r, record_result[r]));
      if (record_exact[r] && record_nbytes[r] > record_length[r])
        fail($sformatf("record %0d expects %0d bytes of a %0d-byte PSDU", r, record_nbytes[r], record_length[r]));
      if (record_result[r] == RESULT_PHR_ERROR && !(record_exact[r] && record_nbytes[r] == 0))
        fail($sformatf("record %0d is a PHR error with bytes expected", r));
      if (record_quality[r][30] || record_quality[r][15:14] != 0)
        fail($sformatf("record %0d has reserved quality bits set", r));
    end
    if (position != expect_words)
      fail($sformatf("expect.hex has %0d words, its records take %0d", expect_words, position));

    // Word 0 of meta.hex is the length of samples.hex
    if (meta_words == 0 || int'(meta_memory[0]) != sample_lines)
      fail($sformatf("meta.hex gives %0d sample lines, samples.hex has %0d", int'(meta_memory[0]), sample_lines));
  endtask

  task automatic need_meta(input int words);
    if (meta_words < words)
      fail($sformatf("meta.hex of %s holds %0d words, the run needs %0d", test_name, meta_words, words));
  endtask

  // SAMPLE BUS
  // Line k of samples.hex is driven in the k-th clk_smp cycle after the resets are released.
  task automatic drive_samples();
    @(posedge clk_smp);
    for (int k = 0; ; k++) begin
      sample_index = k;
      #(SAMPLE_DELAY);
      if (k < sample_lines)
        {smp_valid, smp_ch, smp_i, smp_q} = sample_memory[k][19:0];
      else
        {smp_valid, smp_ch, smp_i, smp_q} = '0;
      @(posedge clk_smp);
    end
  endtask

  // AHB MASTER
  int          xfer_count = 0;
  logic        xfer_sel       [XFER_MAX];
  logic [1:0]  xfer_trans     [XFER_MAX];
  logic        xfer_write     [XFER_MAX];
  logic [2:0]  xfer_size      [XFER_MAX];
  logic [11:0] xfer_addr      [XFER_MAX];
  logic [31:0] xfer_wdata     [XFER_MAX];
  logic [31:0] xfer_rdata     [XFER_MAX];
  logic        xfer_error     [XFER_MAX];
  logic        xfer_cancelled [XFER_MAX];
  bit          cancel_after_error = 0;

  task automatic queue_transfer(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                                input logic [11:0] addr, input logic [31:0] data);
    if (xfer_count >= XFER_MAX)
      fail("AHB transfer queue overflow");
    xfer_sel[xfer_count] = sel;
    xfer_trans[xfer_count] = trans;
    xfer_write[xfer_count] = write;
    xfer_size[xfer_count] = size;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = data;
    xfer_rdata[xfer_count] = '0;
    xfer_error[xfer_count] = 0;
    xfer_cancelled[xfer_count] = 0;
    xfer_count++;
  endtask

  task automatic queue_read(input logic [11:0] addr);
    queue_transfer(1, TRANS_NONSEQ, 0, 3'd2, addr, '0);
  endtask

  task automatic queue_write(input logic [11:0] addr, input logic [31:0] data);
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd2, addr, data);
  endtask

  task automatic drive_address(input int index);
    if (index >= 0) begin
      hsel = xfer_sel[index];
      htrans = xfer_trans[index];
      hwrite = xfer_write[index];
      hsize = xfer_size[index];
      haddr = xfer_addr[index];
    end else begin
      hsel = 0;
      htrans = TRANS_IDLE;
      hwrite = 0;
      hsize = 3'd2;
      haddr = '0;
    end
  endtask

  // Runs the queued transfers back to back, one address phase per cycle. It is entered and left
  // just after an hclk edge with the bus idle.
  task automatic run_transfers();
    int next;
    int address;
    int data;
    bit data_in_reset;
    bit address_in_reset;
    address = xfer_count > 0 ? 0 : -1;
    next = 1;
    data = -1;
    data_in_reset = 0;
    drive_address(address);
    while (address >= 0 || data >= 0) begin
      bit ready;
      bit response;
      bit accepted;
      bit error_first;
      logic [31:0] read_data;
      @(posedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      accepted = hready;
      address_in_reset = !hresetn;
      error_first = 0;

      // DATA PHASE
      if (data >= 0) begin
        if (ready) begin
          xfer_rdata[data] = read_data;
          xfer_error[data] = response;
          if (xfer_sel[data] && xfer_trans[data][1] && xfer_write[data] && !response && !data_in_reset) begin
            if (xfer_addr[data] == REG_IRQ_ENABLE) begin
              irq_enable_shadow = xfer_wdata[data][7:0];
              last_irq_change = bus_cycle;
            end
            if (xfer_addr[data] == REG_IRQ_STATUS)
              last_irq_change = bus_cycle;
          end
          data = -1;
        end else if (response) begin
          error_first = 1;
        end
      end

      // ADDRESS PHASE
      if (accepted && address >= 0) begin
        data = address;
        data_in_reset = address_in_reset;
        address = -1;
      end

      #(BUS_DELAY);
      if (address >= 0 && error_first && cancel_after_error) begin
        // A transfer waiting behind an ERROR is dropped in the second ERROR cycle.
        xfer_cancelled[address] = 1;
        address = -1;
      end else if (address < 0 && next < xfer_count) begin
        address = next;
        next++;
      end
      drive_address(address);
      hwdata = (data >= 0 && xfer_write[data]) ? xfer_wdata[data] : 32'h0;
    end
    xfer_count = 0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    queue_read(addr);
    run_transfers();
    if (xfer_error[0])
      fail($sformatf("read of %03h answered ERROR", addr));
    data = xfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    queue_write(addr, data);
    run_transfers();
    if (xfer_error[0])
      fail($sformatf("write of %03h answered ERROR", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: %03h reads %s, expected %s", what, addr, hex32(data), hex32(value)));
  endtask

  function automatic string response_name(input logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // Checks one finished transfer of the last run_transfers call.
  task automatic expect_transfer(input int index, input bit error, input logic [31:0] value, input bit check_data,
                                 input string what);
    if (xfer_cancelled[index])
      fail($sformatf("%s: transfer was cancelled", what));
    if (xfer_error[index] != error)
      fail($sformatf("%s: answered %s, expected %s", what, response_name(xfer_error[index]), response_name(error)));
    if (check_data && xfer_rdata[index] !== value)
      fail($sformatf("%s: read %s, expected %s", what, hex32(xfer_rdata[index]), hex32(value)));
  endtask

  task automatic idle_cycle();
    @(posedge hclk);
    #(BUS_DELAY);
  endtask

  // INTERRUPT SERVICE
  // CH_QUALITY changes in the same cycle as CH_STATUS, so the pair is read again until the two
  // status reads around the quality read agree.
  task automatic read_status(input int channel, output logic [31:0] status, output logic [31:0] quality);
    logic [31:0] again;
    ahb_read(REG_CH_STATUS + 12'(4 * channel), status);
    forever begin
      ahb_read(REG_CH_QUALITY + 12'(4 * channel), quality);
      ahb_read(REG_CH_STATUS + 12'(4 * channel), again);
      if (again == status)
        break;
      status = again;
    end
  endtask

  task automatic log_status(input int channel, input logic [31:0] value, input logic [31:0] quality);
    if (quality[31:30] != 0 || quality[15:14] != 0)
      fail($sformatf("CH_QUALITY[%0d] = %s has reserved bits set", channel, hex32(quality)));
    if (!value[31])
      fail($sformatf("CH_STATUS[%0d] = %s has no valid bit after its interrupt", channel, hex32(value)));
    if (value[17:11] != 0)
      fail($sformatf("CH_STATUS[%0d] = %s has reserved bits set", channel, hex32(value)));
    if (status_count >= STATUS_MAX)
      fail("too many status events");
    status_channel[status_count] = channel;
    status_value[status_count] = value;
    quality_value[status_count] = quality;
    status_count++;
    status_seen[channel]++;
    last_status[channel] = value;
    $display("status channel %0d result %0d rate %0d length %0d depth %0d link %0d frequency %0d at sample %0d",
             channel, value[30:28], value[27:26], value[10:0], value[25:18], quality[13:0],
             $signed(quality[29:16]), sample_index);
  endtask

  task automatic service_irq();
    logic [31:0] pending;
    logic [31:0] status;
    logic [31:0] quality;
    ahb_read(REG_IRQ_STATUS, pending);
    if (pending[31:8] != 0)
      fail($sformatf("IRQ_STATUS = %s has bits above 7", hex32(pending)));
    if ((pending[7:0] & irq_enable_shadow) == 0) begin
      if (bus_cycle - last_irq_change > 4 && mac_irq)
        fail($sformatf("mac_irq high with IRQ_STATUS %s and IRQ_ENABLE %02h", hex32(pending), irq_enable_shadow));
      return;
    end
    for (int c = 0; c < 8; c++) begin
      if (pending[c] && irq_enable_shadow[c]) begin
        read_status(c, status, quality);
        ahb_write(REG_IRQ_STATUS, 32'(1) << c);
        log_status(c, status, quality);
      end
    end
  endtask

  task automatic serve_cycle();
    if (ctrl_write_index >= 0 && sample_index >= ctrl_write_index) begin
      ctrl_write_index = -1;
      ahb_write(REG_CTRL, ctrl_write_value);
      expect_register(REG_CTRL, ctrl_write_value, "CTRL after disabling channels");
    end else if (!irq_polling && hresetn && mac_irq)
      service_irq();
    else
      idle_cycle();
  endtask

  task automatic serve_until(input int index);
    while (sample_index < index)
      serve_cycle();
  endtask

  task automatic serve_cycles(input int cycles);
    longint stop;
    stop = bus_cycle + longint'(cycles);
    while (bus_cycle < stop)
      serve_cycle();
  endtask

  // COMPLETION
  function automatic bit all_arrived();
    int statuses [8];
    int frames [8];
    for (int c = 0; c < 8; c++) begin
      statuses[c] = 0;
      frames[c] = 0;
    end
    for (int r = 0; r < record_count; r++) begin
      if (!record_optional[r])
        statuses[record_channel[r]]++;
      if (record_exact[r] && record_nbytes[r] > 0 && !record_optional[r])
        frames[record_channel[r]]++;
    end
    for (int f = 0; f < mac_check.frame_count; f++)
      if (mac_check.frame_closed[f])
        frames[mac_check.frame_channel[f]]--;
    for (int c = 0; c < 8; c++)
      if (status_seen[c] < statuses[c] || frames[c] > 0 || mac_check.open_frame[c] >= 0)
        return 0;
    return !mac_irq;
  endfunction

  task automatic serve_to_end();
    while (!(sample_index >= sample_lines && all_arrived()))
      serve_cycle();
    serve_cycles(QUIET_CYCLES);
  endtask

  // SCORING
  function automatic bit result_has_fields(input int result);
    return result == RESULT_GOOD || result == RESULT_FCS_ERROR || result == RESULT_OVERFLOW;
  endfunction

  // A frame aborted by the sample reset keeps its own rate mode and length, while the core and bus
  // resets report them as 0.
  function automatic bit aborted_has_fields();
    return test_name inside {"reset_smp", "phr_wait"};
  endfunction

  function automatic bit status_matches(input int r, input logic [31:0] value);
    if (int'(value[30:28]) != record_result[r])
      return 0;
    if (result_has_fields(record_result[r]) || (record_result[r] == RESULT_ABORTED && aborted_has_fields()))
      return int'(value[27:26]) == record_rate[r] && int'(value[10:0]) == record_length[r];
    return 1;
  endfunction

  // Statuses logged before the second sample reset of phr_wait, which alone can match an early record
  int early_statuses = 0;

  function automatic int status_end(input int r);
    return record_early[r] ? early_statuses : status_count;
  endfunction

  function automatic string describe_record(input int r);
    string amount;
    if (record_exact[r])
      amount = $sformatf("exactly %0d bytes", record_nbytes[r]);
    else
      amount = "a prefix";
    return $sformatf("record %0d (channel %0d, result %0d, rate %0d, length %0d, %s)", r, record_channel[r],
                     record_result[r], record_rate[r], record_length[r], amount);
  endfunction

  function automatic string describe_status(input logic [31:0] value);
    return $sformatf("%s (result %0d, rate %0d, length %0d, depth %0d)", hex32(value), value[30:28], value[27:26],
                     value[10:0], value[25:18]);
  endfunction

  // A status that matches a later record is taken there, and the statuses passed over are listed.
  task automatic match_statuses();
    for (int c = 0; c < 8; c++) begin
      int s;
      s = 0;
      for (int r = 0; r < record_count; r++) begin
        int found;
        if (record_channel[r] != c)
          continue;
        while (s < status_count && status_channel[s] != c)
          s++;
        found = -1;
        for (int k = s; k < status_end(r) && found < 0; k++)
          if (status_channel[k] == c && status_matches(r, status_value[k]))
            found = k;
        if (found >= 0 && (found == s || !record_optional[r])) begin
          for (int k = s; k < found; k++)
            if (status_channel[k] == c)
              mismatch($sformatf("channel %0d reported a status %s that no expected frame accounts for, ahead of %s", c,
                                 describe_status(status_value[k]), describe_record(r)));
          s = found;
          record_received[r] = 1;
          record_depth[r] = int'(status_value[s][25:18]);
          if (record_quality[r][31] && quality_value[s][29:0] != record_quality[r][29:0])
            mismatch($sformatf("%s: CH_QUALITY reads link %0d frequency %0d, the model gives link %0d frequency %0d",
                               describe_record(r), quality_value[s][13:0], $signed(quality_value[s][29:16]),
                               record_quality[r][13:0], $signed(record_quality[r][29:16])));
          s++;
        end else if (!record_optional[r]) begin
          if (s >= status_end(r))
            mismatch($sformatf("%s: no status arrived%s", describe_record(r),
                               record_early[r] ? " before the second sample reset" : ""));
          else
            mismatch($sformatf("%s: status reads %s", describe_record(r), describe_status(status_value[s])));
        end
      end
      for (; s < status_count; s++)
        if (status_channel[s] == c)
          mismatch($sformatf("channel %0d reported a status %s that no expected frame accounts for", c,
                             describe_status(status_value[s])));
    end
  endtask

  // A status whose rate mode and length match one frame of its channel and whose CH_QUALITY matches
  // another, with no frame matching both, mixes two frames.
  task automatic check_mixed_statuses();
    for (int s = 0; s < status_count; s++) begin
      int result;
      int by_fields;
      int by_quality;
      bit whole;
      result = int'(status_value[s][30:28]);
      if (!result_has_fields(result) && !(result == RESULT_ABORTED && aborted_has_fields()))
        continue;
      by_fields = -1;
      by_quality = -1;
      whole = 0;
      for (int r = 0; r < record_count; r++) begin
        bit fields;
        bit quality;
        if (record_channel[r] != status_channel[s])
          continue;
        fields = status_matches(r, status_value[s]);
        quality = record_quality[r][31] && quality_value[s][29:0] == record_quality[r][29:0];
        whole |= fields && quality;
        if (fields && by_fields < 0)
          by_fields = r;
        if (quality && by_quality < 0)
          by_quality = r;
      end
      if (!whole && by_fields >= 0 && by_quality >= 0)
        mismatch($sformatf("channel %0d status %s mixes two frames: rate and length of %s, CH_QUALITY of %s",
                           status_channel[s], describe_status(status_value[s]), describe_record(by_fields),
                           describe_record(by_quality)));
    end
  endtask

  // Bytes the frame delivered, or -1 where it does not fit the record.
  function automatic int frame_fit(input int r, input int f);
    int size;
    int delivered;
    size = mac_check.frame_size[f];
    delivered = size;
    if (record_result[r] == RESULT_OVERFLOW || record_result[r] == RESULT_ABORTED) begin
      // The mac_eof transfer of an aborted frame is the close transfer, not a PSDU byte.
      if (mac_check.frame_data[f][size - 1] != 8'h00)
        return -1;
      delivered = size - 1;
    end
    if (delivered < 1 || delivered > record_length[r])
      return -1;
    if (delivered > record_nbytes[r])
      return -1;
    if (record_exact[r] && delivered != record_nbytes[r])
      return -1;
    for (int k = 0; k < delivered; k++)
      if (mac_check.frame_data[f][k] != expect_memory[record_offset[r] + k][7:0])
        return -1;
    return delivered;
  endfunction

  task automatic report_frame(input int r, input int f);
    $display("MAC frame %0d on channel %0d: %0d transfers", f, mac_check.frame_channel[f], mac_check.frame_size[f]);
    for (int k = 0; k < mac_check.frame_size[f]; k++) begin
      if (k < record_length[r] && mac_check.frame_data[f][k] != expect_memory[record_offset[r] + k][7:0]) begin
        $display("  first difference at byte %0d: got %02h, expected %02h", k,
                 mac_check.frame_data[f][k], expect_memory[record_offset[r] + k][7:0]);
        break;
      end
    end
  endtask

  task automatic match_frames();
    for (int c = 0; c < 8; c++) begin
      int f;
      int skipped;
      f = 0;
      skipped = -1;
      for (int r = 0; r < record_count; r++) begin
        if (record_channel[r] != c)
          continue;
        if (record_optional[r] && !record_received[r])
          continue;
        if (record_exact[r] && record_nbytes[r] == 0)
          continue;
        while (f < mac_check.frame_count && mac_check.frame_channel[f] != c)
          f++;
        if (f < mac_check.frame_count && frame_fit(r, f) >= 0) begin
          record_frame[r] = f;
          f++;
        end else if (!record_exact[r]) begin
          skipped = r;
        end else if (f >= mac_check.frame_count) begin
          mismatch($sformatf("%s: no MAC frame arrived", describe_record(r)));
        end else begin
          report_frame(r, f);
          mismatch($sformatf("%s: MAC frame differs", describe_record(r)));
          f++;
        end
      end
      while (f < mac_check.frame_count && mac_check.frame_channel[f] != c)
        f++;
      if (f < mac_check.frame_count) begin
        if (skipped >= 0) begin
          $display("%s allows at most %0d bytes", describe_record(skipped), record_nbytes[skipped]);
          report_frame(skipped, f);
        end
        mismatch($sformatf("channel %0d delivered a MAC frame of %0d transfers that no expected frame accounts for", c,
                           mac_check.frame_size[f]));
      end
    end
  endtask

  // Every run holds the switch depth to the worst case of the specification's header decode
  // latency. The switch run and the late PHR of reset_smp have tighter bounds for their own load,
  // given in their meta files.
  task automatic check_depths();
    int deepest;
    int bound;
    int late_channel;
    int late;
    deepest = 0;
    bound = DEPTH_LIMIT;
    late_channel = -1;
    late = -1;
    if (test_name == "switch") begin
      need_meta(10);
      bound = int'(meta_memory[9]);
    end
    if (test_name == "reset_smp") begin
      need_meta(5);
      late_channel = int'(meta_memory[3]);
    end
    for (int r = 0; r < record_count; r++) begin
      if (!record_received[r] || !result_has_fields(record_result[r]))
        continue;
      if (record_depth[r] > deepest)
        deepest = record_depth[r];
      if (record_depth[r] > bound)
        mismatch($sformatf("%s: switch depth reads %0d chips, the bound is %0d", describe_record(r), record_depth[r], bound));
      if (record_channel[r] == late_channel)
        late = r;
    end
    if (test_name == "switch") begin
      if (record_count == 0)
        fail("switch run has no frames");
      $display("FIGURE switch_depth_chips %0d", deepest);
    end
    if (late_channel >= 0) begin
      if (late < 0)
        mismatch($sformatf("the late PHR of channel %0d was not received", late_channel));
      else begin
        $display("late PHR on channel %0d: switch depth %0d chips of a %0d-chip frame, bound %0d", late_channel,
                 record_depth[late], 16 * record_length[late] + 12, int'(meta_memory[4]));
        if (record_depth[late] > int'(meta_memory[4]))
          mismatch($sformatf("%s: switch depth reads %0d chips, the bound for its load is %0d", describe_record(late),
                             record_depth[late], int'(meta_memory[4])));
      end
    end
  endtask

  // Payload bits delivered correctly over the payload's air time at the sample input. The meta file
  // gives per channel the sample index of the first payload chip and of the chip after the payload.
  task automatic report_throughput();
    longint bits [8];
    longint lowest;
    longint sample_period_ps;
    need_meta(17);
    sample_period_ps = longint'(period_ns * 5000.0);
    for (int c = 0; c < 8; c++)
      bits[c] = 0;
    for (int r = 0; r < record_count; r++)
      if (record_result[r] == RESULT_GOOD && record_frame[r] >= 0)
        bits[record_channel[r]] += 8 * longint'(record_nbytes[r]);
    lowest = -1;
    for (int c = 0; c < 8; c++) begin
      longint span;
      longint tenths;
      span = longint'(meta_memory[2 + 2 * c][31:0]) - longint'(meta_memory[1 + 2 * c][31:0]);
      if (span <= 0)
        fail($sformatf("workload meta gives no payload span for channel %0d", c));
      tenths = bits[c] * 64'd10_000_000_000 / (span * sample_period_ps);
      $display("channel %0d: %0d payload bits in %0d sample cycles, %0d.%0d kb/s", c, bits[c], span, tenths / 10,
               tenths % 10);
      if (lowest < 0 || tenths < lowest)
        lowest = tenths;
    end
    $display("FIGURE decoded_kbps %0d.%0d", lowest / 10, lowest % 10);
    if (lowest < 5000)
      fail($sformatf("decoded rate %0d.%0d kb/s is below 500 kb/s", lowest / 10, lowest % 10));
  endtask

  // The meta file gives each channel's preamble length in periods.
  task automatic report_search();
    int shortest;
    shortest = -1;
    for (int r = 0; r < record_count; r++)
      if (record_received[r] && (shortest < 0 || preamble_periods(r) < shortest))
        shortest = preamble_periods(r);
    if (shortest < 0)
      fail("search run received no frame");
    $display("FIGURE search_periods %0d", shortest);
    if (shortest > SEARCH_LIMIT)
      fail($sformatf("shortest preamble received is %0d periods, the limit is %0d", shortest, SEARCH_LIMIT));
  endtask

  function automatic int preamble_periods(input int r);
    return int'(meta_memory[1 + record_channel[r]][31:0]);
  endfunction

  task automatic finish_run();
    for (int c = 0; c < 8; c++)
      if (mac_check.open_frame[c] >= 0)
        fail($sformatf("MAC frame on channel %0d left open", c));
    match_statuses();
    check_mixed_statuses();
    match_frames();
    check_depths();
    if (mismatch_count > 0)
      fail($sformatf("%0d mismatches against the expected frames, listed above", mismatch_count));
    if (test_name == "workload")
      report_throughput();
    if (test_name == "search")
      report_search();
    $display("records %0d, status events %0d, MAC frames %0d, MAC transfers %0d", record_count, status_count,
             mac_check.frame_count, mac_check.transfer_count);
    $display("FIGURE cycles %0d", core_cycle);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // FIRST ACCESS AFTER RELEASE
  // Write then read IRQ_ENABLE in the first two cycles, and read ID in the third.
  task automatic first_access(input logic [7:0] enable);
    queue_write(REG_IRQ_ENABLE, {24'hFFFFFF, enable});
    queue_read(REG_IRQ_ENABLE);
    queue_read(REG_ID);
    run_transfers();
    expect_transfer(0, 0, '0, 0, "first write after reset");
    expect_transfer(1, 0, {24'h0, enable}, 1, "IRQ_ENABLE read right after its write");
    expect_transfer(2, 0, ID_VALUE, 1, "ID read after reset");
  endtask

  // AHB REGISTER RUN
  task automatic check_register_file();
    // Reset values, read back to back from the first cycle after release
    queue_read(REG_ID);
    queue_read(REG_CTRL);
    queue_read(REG_IRQ_STATUS);
    queue_read(REG_IRQ_ENABLE);
    for (int c = 0; c < 8; c++)
      queue_read(REG_CH_STATUS + 12'(4 * c));
    for (int c = 0; c < 8; c++)
      queue_read(REG_CH_QUALITY + 12'(4 * c));
    run_transfers();
    expect_transfer(0, 0, ID_VALUE, 1, "ID");
    expect_transfer(1, 0, 32'h0000_00FF, 1, "CTRL reset value");
    expect_transfer(2, 0, 32'h0, 1, "IRQ_STATUS reset value");
    expect_transfer(3, 0, 32'h0, 1, "IRQ_ENABLE reset value");
    for (int c = 0; c < 8; c++)
      expect_transfer(4 + c, 0, 32'h0, 1, $sformatf("CH_STATUS[%0d] reset value", c));
    for (int c = 0; c < 8; c++)
      expect_transfer(12 + c, 0, 32'h0, 1, $sformatf("CH_QUALITY[%0d] reset value", c));

    // Read and write
    queue_write(REG_CTRL, 32'h5A5A_5AA5);
    queue_read(REG_CTRL);
    queue_write(REG_CTRL, 32'hFFFF_FF5A);
    queue_read(REG_CTRL);
    queue_write(REG_CTRL, 32'h0000_00FF);
    queue_read(REG_CTRL);
    queue_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    queue_read(REG_IRQ_ENABLE);
    queue_write(REG_IRQ_ENABLE, 32'h0000_003C);
    queue_read(REG_IRQ_ENABLE);
    queue_write(REG_IRQ_ENABLE, 32'h0);
    queue_read(REG_IRQ_ENABLE);
    run_transfers();
    expect_transfer(1, 0, 32'h0000_00A5, 1, "CTRL after writing 5A5A5AA5");
    expect_transfer(3, 0, 32'h0000_005A, 1, "CTRL after writing FFFFFF5A");
    expect_transfer(5, 0, 32'h0000_00FF, 1, "CTRL after writing 000000FF");
    expect_transfer(7, 0, 32'h0000_00FF, 1, "IRQ_ENABLE after writing FFFFFFFF");
    expect_transfer(9, 0, 32'h0000_003C, 1, "IRQ_ENABLE after writing 0000003C");
    expect_transfer(11, 0, 32'h0, 1, "IRQ_ENABLE after writing 0");

    // Read-only and unmapped addresses
    queue_write(REG_ID, 32'h0);
    queue_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    for (int c = 0; c < 8; c++)
      queue_write(REG_CH_STATUS + 12'(4 * c), 32'hFFFF_FFFF);
    queue_write(12'h050, 32'hFFFF_FFFF);
    queue_write(12'h404, 32'h0);
    queue_write(12'h80C, 32'hFFFF_FFFF);
    queue_write(12'hFFC, 32'hFFFF_FFFF);
    queue_read(REG_ID);
    queue_read(REG_IRQ_STATUS);
    queue_read(REG_CH_STATUS + 12'h01C);
    queue_read(12'h050);
    queue_read(12'h404);
    queue_read(12'h80C);
    queue_read(12'hFFC);
    queue_read(12'h100);
    queue_read(REG_CTRL);
    queue_read(REG_IRQ_ENABLE);
    run_transfers();
    for (int k = 0; k < 14; k++)
      expect_transfer(k, 0, '0, 0, "write to a read-only or unmapped address");
    expect_transfer(14, 0, ID_VALUE, 1, "ID after a write");
    expect_transfer(15, 0, 32'h0, 1, "IRQ_STATUS after writing ones to clear bits");
    expect_transfer(16, 0, 32'h0, 1, "CH_STATUS[7] after a write");
    expect_transfer(17, 0, 32'h0, 1, "unmapped 050");
    expect_transfer(18, 0, 32'h0, 1, "unmapped 404");
    expect_transfer(19, 0, 32'h0, 1, "unmapped 80C");
    expect_transfer(20, 0, 32'h0, 1, "unmapped FFC");
    expect_transfer(21, 0, 32'h0, 1, "unmapped 100");
    expect_transfer(22, 0, 32'h0000_00FF, 1, "CTRL after writes elsewhere");
    expect_transfer(23, 0, 32'h0, 1, "IRQ_ENABLE after writes elsewhere");
    for (int c = 0; c < 8; c++)
      expect_register(REG_CH_STATUS + 12'(4 * c), 32'h0, "CH_STATUS after a write");
    for (int c = 0; c < 8; c++)
      queue_write(REG_CH_QUALITY + 12'(4 * c), 32'hFFFF_FFFF);
    run_transfers();
    for (int c = 0; c < 8; c++)
      expect_register(REG_CH_QUALITY + 12'(4 * c), 32'h0, "CH_QUALITY after a write");

    // Transfers that do not select the slave
    queue_transfer(1, TRANS_IDLE, 1, 3'd2, REG_IRQ_ENABLE, 32'hFF);
    queue_transfer(1, TRANS_BUSY, 1, 3'd2, REG_IRQ_ENABLE, 32'hFF);
    queue_transfer(0, TRANS_NONSEQ, 1, 3'd2, REG_IRQ_ENABLE, 32'hFF);
    queue_transfer(0, TRANS_NONSEQ, 1, 3'd0, REG_CTRL, 32'h0);
    queue_transfer(1, TRANS_IDLE, 0, 3'd0, 12'h001, 32'h0);
    queue_read(REG_IRQ_ENABLE);
    queue_read(REG_CTRL);
    run_transfers();
    for (int k = 0; k < 5; k++)
      expect_transfer(k, 0, '0, 0, "IDLE, BUSY or unselected transfer");
    expect_transfer(5, 0, 32'h0, 1, "IRQ_ENABLE after IDLE, BUSY and unselected writes");
    expect_transfer(6, 0, 32'h0000_00FF, 1, "CTRL after an unselected write");

    // Unsupported sizes and misaligned addresses
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd0, REG_CTRL, 32'h0);
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd1, REG_CTRL, 32'h0);
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd3, REG_CTRL, 32'h0);
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd2, REG_CTRL + 12'd1, 32'h0);
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd2, REG_IRQ_ENABLE + 12'd2, 32'hFF);
    queue_transfer(1, TRANS_NONSEQ, 0, 3'd0, REG_ID, 32'h0);
    queue_transfer(1, TRANS_NONSEQ, 0, 3'd2, REG_ID + 12'd3, 32'h0);
    queue_read(REG_CTRL);
    queue_read(REG_IRQ_ENABLE);
    run_transfers();
    for (int k = 0; k < 7; k++)
      expect_transfer(k, 1, '0, 0, $sformatf("unsupported transfer %0d", k));
    expect_transfer(7, 0, 32'h0000_00FF, 1, "CTRL after refused writes");
    expect_transfer(8, 0, 32'h0, 1, "IRQ_ENABLE after a refused write");

    // A transfer waiting behind an ERROR, first cancelled and then carried through
    cancel_after_error = 1;
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd1, REG_CTRL, 32'h0);
    queue_write(REG_IRQ_ENABLE, 32'h81);
    queue_read(REG_IRQ_ENABLE);
    run_transfers();
    cancel_after_error = 0;
    expect_transfer(0, 1, '0, 0, "halfword write to CTRL");
    if (!xfer_cancelled[1])
      fail("the transfer behind the ERROR was not cancelled");
    expect_transfer(2, 0, 32'h0, 1, "IRQ_ENABLE after a cancelled write");
    queue_transfer(1, TRANS_NONSEQ, 1, 3'd1, REG_CTRL, 32'h0);
    queue_write(REG_IRQ_ENABLE, 32'h81);
    queue_read(REG_IRQ_ENABLE);
    queue_write(REG_IRQ_ENABLE, 32'h0);
    queue_read(REG_IRQ_ENABLE);
    run_transfers();
    expect_transfer(0, 1, '0, 0, "halfword write to CTRL");
    expect_transfer(1, 0, '0, 0, "write behind an ERROR");
    expect_transfer(2, 0, 32'h81, 1, "IRQ_ENABLE written behind an ERROR");
    expect_transfer(4, 0, 32'h0, 1, "IRQ_ENABLE cleared");
  endtask

  // The first frame end is met with IRQ_ENABLE at 0, so the bench polls IRQ_STATUS.
  task automatic check_interrupt_gating();
    logic [31:0] pending;
    logic [31:0] status;
    logic [31:0] quality;
    int channel;
    longint stop;
    irq_polling = 1;
    pending = '0;
    while (pending[7:0] == 0) begin
      serve_cycles(32);
      ahb_read(REG_IRQ_STATUS, pending);
    end
    channel = 0;
    while (!pending[channel])
      channel++;

    // Writing zeros or other bits leaves the bit set
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_write(REG_IRQ_STATUS, ~(32'(1) << channel));
    ahb_read(REG_IRQ_STATUS, pending);
    if (!pending[channel])
      fail($sformatf("IRQ_STATUS bit %0d cleared by a write without that bit", channel));
    if (mac_irq)
      fail("mac_irq high with IRQ_ENABLE at 0");

    // Enabling the bit raises mac_irq
    ahb_write(REG_IRQ_ENABLE, 32'(1) << channel);
    stop = bus_cycle + 3;
    while (!mac_irq && bus_cycle < stop)
      idle_cycle();
    if (!mac_irq)
      fail($sformatf("mac_irq stayed low with IRQ_STATUS bit %0d set and enabled", channel));
    read_status(channel, status, quality);
    ahb_write(REG_IRQ_STATUS, 32'(1) << channel);
    log_status(channel, status, quality);
    ahb_read(REG_IRQ_STATUS, pending);
    if (pending[channel])
      fail($sformatf("IRQ_STATUS bit %0d not cleared by writing one", channel));
    repeat (3)
      idle_cycle();
    if (mac_irq)
      fail("mac_irq still high after its status bit was cleared");
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    irq_polling = 0;
  endtask

  // An IRQ_STATUS bit set by a frame end in the cycle of a W1C write stays set. The bench cannot
  // place one write on that cycle, so it clears every bit in every cycle until a frame ends. The
  // bit then lives exactly one cycle, and mac_irq must pulse.
  task automatic check_clear_collision();
    logic [31:0] pending;
    logic [31:0] value;
    logic [31:0] quality;
    int quiet;
    int changed;
    quiet = 0;
    while (quiet < 3) begin
      serve_cycle();
      quiet = mac_irq ? 0 : quiet + 1;
    end
    irq_watch_edges = 0;
    irq_watch = 1;
    stream_transfers(1, REG_IRQ_STATUS, 32'hFF);
    repeat (3)
      idle_cycle();
    irq_watch = 0;

    // Statuses whose interrupt the stream swallowed
    ahb_read(REG_IRQ_STATUS, pending);
    changed = 0;
    for (int c = 0; c < 8; c++) begin
      if (!pending[c]) begin
        read_status(c, value, quality);
        if (value != last_status[c]) begin
          log_status(c, value, quality);
          changed++;
        end
      end
    end
    if (changed == 0 && irq_watch_edges == 0)
      fail("no frame ended while IRQ_STATUS was cleared in every cycle");
    if (changed == 0)
      fail("mac_irq pulsed during the W1C stream with no new status");
    if (irq_watch_edges == 0)
      fail("IRQ_STATUS bit lost to a W1C write in the cycle it was set");
  endtask

  // A CH_STATUS read in the cycle of its update returns the old value, so reads in every cycle
  // show the old value, then the new one, and nothing else.
  int          stream_changes = 0;
  int          stream_reads = 0;
  logic [31:0] stream_last = '0;

  task automatic check_status_read_collision();
    int channel;
    int statuses [8];
    logic [31:0] pending;
    for (int c = 0; c < 8; c++)
      statuses[c] = 0;
    for (int r = 0; r < record_count; r++)
      if (!record_optional[r])
        statuses[record_channel[r]]++;
    ahb_read(REG_IRQ_STATUS, pending);
    channel = -1;
    for (int c = 7; c >= 0; c--)
      if (status_seen[c] < statuses[c] && !pending[c])
        channel = c;
    if (channel < 0)
      fail("no frame is left to end for the CH_STATUS read stream");
    stream_transfers(0, REG_CH_STATUS + 12'(4 * channel), '0);
    if (stream_changes != 1)
      fail($sformatf("CH_STATUS[%0d] changed %0d times while read in every cycle", channel, stream_changes));
    if (!stream_last[31])
      fail($sformatf("CH_STATUS[%0d] changed to %s without the valid bit", channel, hex32(stream_last)));
  endtask

  // Issues one transfer in every cycle. A write stream ends when mac_irq has been seen high, a read
  // stream a few reads after its value changed, and both end past the last sample line.
  task automatic stream_transfers(input logic write, input logic [11:0] addr, input logic [31:0] data);
    bit data_phase;
    bit done;
    int settled;
    data_phase = 0;
    done = 0;
    settled = 0;
    stream_changes = 0;
    stream_reads = 0;
    hsel = 1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    haddr = addr;
    forever begin
      @(posedge hclk);
      if (data_phase) begin
        if (!hreadyout || hresp)
          fail("back-to-back transfer not answered with a zero-wait OKAY");
        if (!write) begin
          if (stream_reads > 0 && hrdata != stream_last)
            stream_changes++;
          stream_last = hrdata;
          stream_reads++;
          if (stream_changes > 0)
            settled++;
        end
      end
      data_phase = hsel;
      #(BUS_DELAY);
      hwdata = write ? data : 32'h0;
      if (!hsel)
        break;
      if (write)
        done = irq_watch_edges > 0;
      else
        done = settled >= 4;
      if (done || sample_index >= sample_lines + TAIL_SAMPLES / 2) begin
        hsel = 0;
        htrans = TRANS_IDLE;
        hwrite = 0;
      end
    end
    last_irq_change = bus_cycle;
  endtask

  task automatic ahb_scenario();
    need_meta(3);
    ctrl_write_index = int'(meta_memory[1]);
    ctrl_write_value = {24'h0, meta_memory[2][7:0]};
    check_register_file();
    check_interrupt_gating();
    while (ctrl_write_index >= 0)
      serve_cycle();
    check_clear_collision();
    check_status_read_collision();
  endtask

  // RESET RUNS
  logic [31:0] status_before  [8];
  logic [31:0] quality_before [8];

  // After a core reset every channel reads its status and quality from before the reset, or
  // ABORTED with CH_QUALITY 0. CH_QUALITY is loaded with CH_STATUS, so it never changes alone.
  task automatic check_status_kept();
    for (int c = 0; c < 8; c++) begin
      queue_read(REG_CH_STATUS + 12'(4 * c));
      queue_read(REG_CH_QUALITY + 12'(4 * c));
    end
    run_transfers();
    for (int c = 0; c < 8; c++) begin
      logic [31:0] status;
      logic [31:0] quality;
      status = xfer_rdata[2 * c];
      quality = xfer_rdata[2 * c + 1];
      if (status == status_before[c] && quality == quality_before[c])
        continue;
      if (status[31] && int'(status[30:28]) == RESULT_ABORTED && quality == 0)
        continue;
      fail($sformatf("channel %0d reads CH_STATUS %s CH_QUALITY %s after %s, %s %s before it", c, hex32(status),
                     hex32(quality), test_name, hex32(status_before[c]), hex32(quality_before[c])));
    end
  endtask

  task automatic reset_scenario();
    int start;
    int release_index;
    need_meta(3);
    first_access(8'hFF);
    start = int'(meta_memory[1]);
    release_index = start + int'(meta_memory[2]);
    serve_until(start);
    if (test_name == "reset_core") begin
      for (int c = 0; c < 8; c++) begin
        queue_read(REG_CH_STATUS + 12'(4 * c));
        queue_read(REG_CH_QUALITY + 12'(4 * c));
      end
      run_transfers();
      for (int c = 0; c < 8; c++) begin
        status_before[c] = xfer_rdata[2 * c];
        quality_before[c] = xfer_rdata[2 * c + 1];
      end
      if (!status_before[3][31] || quality_before[3] == 0)
        fail("channel 3 has no frame status before the core reset, so the idle-channel case is not reached");
    end
    if (test_name inside {"reset_core", "reset_bus"} && mac_check.open_count == 0)
      fail("no MAC frame is open when the reset is asserted, so the case does not reach mid-frame");
    $display("%s asserted at sample %0d with %0d MAC frames open", test_name, sample_index, mac_check.open_count);

    if (test_name == "reset_bus") begin
      hresetn = 0;
      irq_enable_shadow = '0;

      // Transfers are refused while hresetn is low
      repeat (4)
        idle_cycle();
      queue_write(REG_CTRL, 32'h0);
      queue_write(REG_IRQ_ENABLE, 32'hFF);
      queue_transfer(1, TRANS_NONSEQ, 1, 3'd0, REG_CTRL, 32'h0);
      queue_read(REG_ID);
      run_transfers();
      for (int k = 0; k < 4; k++)
        expect_transfer(k, 0, 32'h0, 1, "transfer while hresetn is low");
      while (sample_index < release_index)
        idle_cycle();

      // Write then read in the first cycles after release
      hresetn = 1;
      queue_write(REG_IRQ_ENABLE, 32'hA5);
      queue_read(REG_IRQ_ENABLE);
      queue_read(REG_CTRL);
      for (int c = 0; c < 8; c++)
        queue_read(REG_CH_STATUS + 12'(4 * c));
      run_transfers();
      expect_transfer(0, 0, '0, 0, "write in the first cycle after hresetn");
      expect_transfer(1, 0, 32'hA5, 1, "IRQ_ENABLE read after the first write");
      expect_transfer(2, 0, 32'hFF, 1, "CTRL after a write refused in reset");
      for (int c = 0; c < 8; c++)
        if (xfer_rdata[3 + c] != 0 && !(xfer_rdata[3 + c][31] && int'(xfer_rdata[3 + c][30:28]) == RESULT_ABORTED))
          fail($sformatf("CH_STATUS[%0d] reads %s after hresetn, neither reset nor aborted", c, hex32(xfer_rdata[3 + c])));
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
    end else begin
      if (test_name == "reset_core")
        rst_core_n = 0;
      else
        rst_smp_n = 0;
      repeat (4)
        idle_cycle();
      expect_register(REG_ID, ID_VALUE, "ID read during the reset");
      expect_register(REG_CTRL, 32'hFF, "CTRL read during the reset");
      serve_until(release_index);

      // Release with an access in the first cycle after
      if (test_name == "reset_core")
        rst_core_n = 1;
      else
        rst_smp_n = 1;
      queue_write(REG_CTRL, 32'hFF);
      queue_read(REG_CTRL);
      queue_read(REG_ID);
      run_transfers();
      expect_transfer(0, 0, '0, 0, "write in the first cycle after the reset");
      expect_transfer(1, 0, 32'hFF, 1, "CTRL read after the reset");
      expect_transfer(2, 0, ID_VALUE, 1, "ID read after the reset");
      if (test_name == "reset_core")
        check_status_kept();
    end
  endtask

  // TWO SAMPLE RESETS
  // The meta file gives both resets, then per channel how many of its records must have their status
  // before the second reset is asserted.
  task automatic phr_wait_scenario();
    int seen [8];
    need_meta(13);
    for (int c = 0; c < 8; c++)
      seen[c] = 0;
    for (int r = 0; r < record_count; r++) begin
      record_early[r] = seen[record_channel[r]] < int'(meta_memory[5 + record_channel[r]]);
      seen[record_channel[r]]++;
    end
    first_access(8'hFF);

    for (int k = 0; k < 2; k++) begin
      int start;
      int release_index;
      start = int'(meta_memory[1 + 2 * k]);
      release_index = start + int'(meta_memory[2 + 2 * k]);
      serve_until(start);
      if (k == 1)
        early_statuses = status_count;
      $display("rst_smp_n asserted at sample %0d with %0d statuses logged", sample_index, status_count);
      rst_smp_n = 0;
      repeat (4)
        idle_cycle();
      expect_register(REG_ID, ID_VALUE, "ID read during the reset");
      serve_until(release_index);

      // Release with an access in the first cycle after
      rst_smp_n = 1;
      queue_write(REG_CTRL, 32'hFF);
      queue_read(REG_CTRL);
      queue_read(REG_ID);
      run_transfers();
      expect_transfer(0, 0, '0, 0, "write in the first cycle after the reset");
      expect_transfer(1, 0, 32'hFF, 1, "CTRL read after the reset");
      expect_transfer(2, 0, ID_VALUE, 1, "ID read after the reset");
    end
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    for (int c = 0; c < 8; c++) begin
      status_seen[c] = 0;
      last_status[c] = '0;
    end
    if (!(test_name inside {"workload", "rates", "switch", "ppm", "errors", "overflow", "ahb", "reset_core", "reset_smp",
                            "reset_bus", "search", "phr_wait"}))
      fail({"unknown test ", test_name});
    load_vectors();
    if (test_name == "overflow")
      need_meta(2);

    // A frame whose preamble is shorter than the search limit may be missed whole
    if (test_name == "search") begin
      need_meta(9);
      for (int r = 0; r < record_count; r++)
        record_optional[r] = preamble_periods(r) < SEARCH_LIMIT;
    end

    // Hold all three resets, then release them together just after a common edge
    repeat (16)
      @(posedge clk_smp);
    #(BUS_DELAY);
    rst_core_n = 1;
    rst_smp_n = 1;
    hresetn = 1;
    monitors_on = 1;
    fork
      drive_samples();
    join_none

    if (test_name == "ahb") begin
      ahb_scenario();
    end else if (test_name inside {"reset_core", "reset_smp", "reset_bus"}) begin
      reset_scenario();
    end else if (test_name == "phr_wait") begin
      phr_wait_scenario();
    end else begin
      first_access(8'hFF);
    end
    serve_to_end();
    finish_run();
  end


endmodule
