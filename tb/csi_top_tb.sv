// Sacele-CSI top-level testbench

module csi_top_tb;

  localparam int Beats = 1024;
  localparam int Words = 35;
  localparam int MaxReports = 16;
  localparam int MaxStarts = 64;
  localparam int CoreResetCycles = 16;
  localparam int AxiResetCycles = 8;
  localparam int MaxErrors = 20;
  localparam int AxiTimeout = 400;
  localparam int TailCycles = 3000;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrSkip = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrParams = 12'h00C;
  localparam logic [31:0] IdValue = 32'h5C5A_0001;
  localparam logic [15:0] SkipReset = 16'h0100;

  // Clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  logic ch_valid = 1'b0;
  wire ch_ready;
  logic [63:0] ch_data = '0;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire [31:0] rpt_data;
  wire rpt_last;

  csi_top dut (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_data       (ch_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last)
  );

  // Cycle count and failures
  longint cycle = 0;
  int error_count = 0;
  string test_name = "workload";
  longint watchdog_cycles = 400000;
  int cmul_count = 2;
  int seed = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MaxErrors)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (error_count == MaxErrors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end

  // Case files
  logic [64:0] channel_mem [MaxReports * Beats];
  logic [16:0] skip_mem [MaxReports];
  logic [33:0] expect_mem [MaxReports * Words];
  string report_name [MaxReports];
  int report_count = 0;

  // Mark every line unloaded, so the length of each file can be found
  task automatic clear_cases();
    for (int i = 0; i < MaxReports * Beats; i++)
      channel_mem[i] = {1'b1, 64'h0};
    for (int i = 0; i < MaxReports; i++) begin
      skip_mem[i] = {1'b1, 16'h0};
      report_name[i] = "";
    end
    for (int i = 0; i < MaxReports * Words; i++)
      expect_mem[i] = {1'b1, 33'h0};
  endtask

  // Append every report of one case and return the index of its first report
  task automatic load_case(input string name, output int first);
    int count = 0;
    int beats = 0;
    int words = 0;
    first = report_count;
    $readmemh({"tests/cases/", name, "/skip.hex"}, skip_mem, first);
    $readmemh({"tests/cases/", name, "/ch.hex"}, channel_mem, first * Beats);
    $readmemh({"tests/cases/", name, "/rpt.hex"}, expect_mem, first * Words);
    while (first + count < MaxReports && !skip_mem[first + count][16])
      count++;
    while ((first * Beats + beats) < MaxReports * Beats && !channel_mem[first * Beats + beats][64])
      beats++;
    while ((first * Words + words) < MaxReports * Words && !expect_mem[first * Words + words][33])
      words++;
    if (count == 0 || beats != count * Beats || words != count * Words)
      fail($sformatf("case %s: %0d skip lines, %0d beats, %0d report words do not agree", name, count, beats, words));
    for (int r = 0; r < count; r++)
      report_name[first + r] = $sformatf("%s report %0d", name, r);
    report_count = first + count;
    $display("csi_top_tb: loaded %s, %0d report(s)", name, count);
  endtask

  // Report starts shared by the channel driver and the report checker
  int start_report [MaxStarts] = '{default: 0};
  int start_alternate [MaxStarts] = '{default: -1};
  int start_count = 0;

  // Channel driver
  typedef enum int {ChannelIdle, ChannelRandom, ChannelReport} channel_mode_e;
  channel_mode_e channel_mode = ChannelIdle;
  int channel_taken_starts = 0;
  int channel_position = 0;
  int channel_beat = 0;
  bit channel_busy = 1'b0;
  bit channel_offered = 1'b0;
  int channel_gap_percent = 0;
  int channel_pause_beat = -1;
  int channel_pause_cycles = 0;
  int pause_left = 0;
  int channel_abort_request = 0;
  int channel_abort_done = 0;
  int beats_accepted = 0;
  longint first_beat_cycle [MaxStarts] = '{default: -1};
  longint half_beat_cycle [MaxStarts] = '{default: -1};
  longint last_beat_cycle [MaxStarts] = '{default: -1};
  bit channel_taken = 1'b0;
  longint channel_taken_cycle = 0;

  // Sample beat transfers at the clock edge
  always @(posedge clk) begin
    channel_taken <= ch_valid && ch_ready;
    channel_taken_cycle <= cycle;
  end

  // Drive beats half a cycle after the edge
  always @(negedge clk) begin
    if (channel_taken && channel_offered && channel_busy && channel_mode == ChannelReport) begin
      if (channel_beat == 0)
        first_beat_cycle[channel_position] = channel_taken_cycle;
      if (channel_beat == Beats / 2 - 1)
        half_beat_cycle[channel_position] = channel_taken_cycle;
      if (channel_beat == Beats - 1) begin
        last_beat_cycle[channel_position] = channel_taken_cycle;
        channel_busy = 1'b0;
      end
      channel_beat++;
      beats_accepted++;
      channel_offered = 1'b0;
    end

    if (channel_abort_request != channel_abort_done) begin
      channel_abort_done = channel_abort_request;
      channel_busy = 1'b0;
      channel_offered = 1'b0;
      channel_taken_starts = start_count;
    end

    if (!channel_busy && channel_taken_starts != start_count) begin
      channel_position = channel_taken_starts;
      channel_taken_starts++;
      channel_busy = 1'b1;
      channel_beat = 0;
      pause_left = channel_pause_cycles;
    end

    case (channel_mode)
      ChannelRandom: begin
        ch_valid = 1'($urandom_range(1));
        ch_data = {$urandom, $urandom};
        channel_offered = 1'b0;
      end
      ChannelReport: begin
        if (channel_offered && !channel_taken) begin
          ch_valid = 1'b1;
        end else if (!channel_busy) begin
          ch_valid = 1'b0;
          channel_offered = 1'b0;
        end else if (channel_beat == channel_pause_beat && pause_left > 0) begin
          ch_valid = 1'b0;
          channel_offered = 1'b0;
          pause_left--;
        end else if (int'($urandom_range(99)) >= channel_gap_percent) begin
          ch_valid = 1'b1;
          ch_data = channel_mem[start_report[channel_position] * Beats + channel_beat][63:0];
          channel_offered = 1'b1;
        end else begin
          ch_valid = 1'b0;
          channel_offered = 1'b0;
        end
      end
      default: begin
        ch_valid = 1'b0;
        channel_offered = 1'b0;
      end
    endcase
  end

  // Report checker
  int expect_head = 0;
  int expect_word = 0;
  bit match_primary = 1'b1;
  bit match_alternate = 1'b1;
  int flush_request = 0;
  int flush_done = 0;
  int last_count = 0;
  longint first_word_cycle [MaxStarts] = '{default: -1};
  longint last_word_cycle [MaxStarts] = '{default: -1};
  int reports_checked = 0;
  bit checking = 1'b0;
  bit report_hold = 1'b0;
  int report_stall_percent = 0;
  bit rpt_pending = 1'b0;
  logic [32:0] rpt_pending_word = '0;
  int core_low = 0;
  int axi_low = 0;

  bit report_force = 1'b0;
  bit report_hold_last = 1'b0;
  bit hold_sampled = 1'b0;
  bit force_sampled = 1'b0;

  // Take hold and force through the clock edge, so rpt_ready follows them exactly one cycle later
  always @(posedge clk) begin
    hold_sampled <= report_hold;
    force_sampled <= report_force;
  end

  always @(negedge clk)
    rpt_ready = force_sampled || (!hold_sampled && !(report_hold_last && expect_word == Words - 1)
                                  && int'($urandom_range(99)) >= report_stall_percent);

  always @(posedge clk) begin
    logic [32:0] word;
    logic [32:0] primary;
    logic [32:0] alternate;
    bit next_primary;
    bit next_alternate;
    int report;
    int other;

    word = {rpt_last, rpt_data};
    if (flush_request != flush_done) begin
      flush_done <= flush_request;
      expect_head <= start_count;
      expect_word <= 0;
      match_primary <= 1'b1;
      match_alternate <= 1'b1;
      rpt_pending <= 1'b0;
    end else if (checking) begin
      if (rpt_pending && core_low == 0 && !(rpt_valid && word == rpt_pending_word))
        fail($sformatf("rpt_ word %08x last %0d dropped or changed before its transfer",
                       rpt_pending_word[31:0], rpt_pending_word[32]));

      if (rpt_valid && expect_head >= start_count)
        fail($sformatf("rpt_valid high with no report in progress (data %08x last %0d)", rpt_data, rpt_last));

      if (rpt_valid && expect_head < start_count && expect_word == 0 && first_word_cycle[expect_head] < 0)
        first_word_cycle[expect_head] <= cycle;

      if (rpt_valid && rpt_ready && expect_head < start_count) begin
        report = start_report[expect_head];
        other = start_alternate[expect_head];
        primary = expect_mem[report * Words + expect_word][32:0];
        alternate = (other >= 0) ? expect_mem[other * Words + expect_word][32:0] : '0;
        next_primary = match_primary && word == primary;
        next_alternate = match_alternate && other >= 0 && word == alternate;
        if (!next_primary && !next_alternate) begin
          fail($sformatf("%s word %0d: expected data %08x last %0d, got data %08x last %0d",
                         report_name[report], expect_word, primary[31:0], primary[32], rpt_data, rpt_last));
          next_primary = 1'b1;
          next_alternate = 1'b0;
        end
        if (expect_word == Words - 1 || rpt_last) begin
          if (!next_primary && next_alternate)
            $display("csi_top_tb: start %0d matched its alternate, %s", expect_head, report_name[other]);
          last_word_cycle[expect_head] <= cycle;
          reports_checked <= reports_checked + 1;
          expect_head <= expect_head + 1;
          expect_word <= 0;
          match_primary <= 1'b1;
          match_alternate <= 1'b1;
        end else begin
          expect_word <= expect_word + 1;
          match_primary <= next_primary;
          match_alternate <= next_alternate;
        end
      end
      rpt_pending <= rpt_valid && !rpt_ready && rst_n;
      rpt_pending_word <= word;
    end
    if (rpt_valid && rpt_ready && rpt_last)
      last_count <= last_count + 1;
  end

  // Reset monitors
  int reset_transfers = 0;

  always @(posedge clk) begin
    core_low <= rst_n ? 0 : core_low + 1;
    if (checking && core_low >= 1 && ch_ready)
      fail($sformatf("ch_ready high after %0d clk edges of core reset", core_low));
    if (checking && core_low >= 1 && rpt_valid)
      fail($sformatf("rpt_valid high after %0d clk edges of core reset", core_low));
    if (checking && (!rst_n || core_low >= 1) && rpt_valid && rpt_ready)
      reset_transfers <= reset_transfers + 1;
  end

  // AXI slave monitor
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  bit bvalid_pending = 1'b0;
  bit rvalid_pending = 1'b0;
  logic [31:0] rdata_pending = '0;

  always @(posedge axi_aclk) begin
    axi_low <= axi_aresetn ? 0 : axi_low + 1;
    if (checking && !axi_aresetn && axi_low >= 1 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high (aw %0d w %0d ar %0d) after %0d axi_aclk edges of AXI reset",
                     s_axi_awready, s_axi_wready, s_axi_arready, axi_low));
    if (checking && !axi_aresetn && axi_low >= 1 && (s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI response valid (b %0d r %0d) after %0d axi_aclk edges of AXI reset",
                     s_axi_bvalid, s_axi_rvalid, axi_low));
    if (checking && core_low >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high (aw %0d w %0d ar %0d) after %0d clk edges of core reset",
                     s_axi_awready, s_axi_wready, s_axi_arready, core_low));

    if (checking && axi_aresetn && axi_low == 0) begin
      if (bvalid_pending && !s_axi_bvalid)
        fail("s_axi_bvalid dropped before s_axi_bready");
      if (rvalid_pending && !(s_axi_rvalid && s_axi_rdata == rdata_pending))
        fail("s_axi_rvalid or s_axi_rdata changed before s_axi_rready");
      if (s_axi_bvalid && !write_waiting)
        fail("write response without a write in progress");
      if (s_axi_rvalid && !read_waiting)
        fail("read response without a read in progress");
    end
    bvalid_pending <= s_axi_bvalid && !s_axi_bready && axi_aresetn;
    rvalid_pending <= s_axi_rvalid && !s_axi_rready && axi_aresetn;
    rdata_pending <= s_axi_rdata;
  end

  // AXI master
  int write_accepts = 0;
  int read_accepts = 0;
  logic [15:0] skip_model = SkipReset;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit answered);
    int order = $urandom_range(2);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    // Offer address and data together, address first or data first
    answered = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    while (!(address_done && data_done)) begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        break;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        write_accepts++;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI write to %03x not accepted", address));
        break;
      end
    end
    if (!axi_aresetn || !(address_done && data_done)) begin
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end

    // Take the response after a random delay
    write_waiting = 1'b1;
    repeat ($urandom_range(3)) @(negedge clk);
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        break;
      if (s_axi_bvalid && s_axi_bready) begin
        answered = 1'b1;
        if (s_axi_bresp != 2'b00)
          fail($sformatf("AXI write to %03x: response %0d, expected OKAY", address, s_axi_bresp));
        break;
      end
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI write to %03x not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    write_waiting = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit answered);
    int waited = 0;
    bit accepted = 1'b0;

    answered = 1'b0;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        break;
      if (s_axi_arready) begin
        read_accepts++;
        accepted = 1'b1;
        break;
      end
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI read of %03x not accepted", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (!accepted)
      return;

    read_waiting = 1'b1;
    repeat ($urandom_range(3)) @(negedge clk);
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        break;
      if (s_axi_rvalid && s_axi_rready) begin
        answered = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp != 2'b00)
          fail($sformatf("AXI read of %03x: response %0d, expected OKAY", address, s_axi_rresp));
        break;
      end
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI read of %03x not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    read_waiting = 1'b0;
  endtask

  // Register helpers
  task automatic write_skip(input logic [31:0] data, input logic [3:0] strobe);
    bit answered;
    axi_write(AddrSkip, data, strobe, answered);
    if (answered) begin
      if (strobe[0])
        skip_model[7:0] = data[7:0];
      if (strobe[1])
        skip_model[15:8] = data[15:8];
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit answered;
    axi_read(address, data, answered);
    if (answered && data !== expected)
      fail($sformatf("read of %s at %03x: expected %08x, got %08x", what, address, expected, data));
  endtask

  task automatic check_skip();
    check_read(AddrSkip, {16'h0, skip_model}, "SKIP_FRACTION");
  endtask

  // Check STATUS with no report in progress
  int count_base = 0;

  task automatic check_idle_status();
    repeat (12) @(negedge clk);
    check_read(AddrStatus, {16'(last_count - count_base), 16'h0}, "STATUS when idle");
  endtask

  task automatic check_busy_status();
    logic [31:0] data;
    bit answered;
    axi_read(AddrStatus, data, answered);
    if (answered && !data[0])
      fail($sformatf("STATUS %08x reads not busy during a report", data));
  endtask

  // Waits
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic align_axi();
    @(negedge clk);
    while (axi_aclk != 1'b1)
      @(negedge clk);
  endtask

  task automatic wait_beats(input int position, input int beats);
    while (channel_taken_starts <= position
           || (channel_position == position && channel_busy && channel_beat < beats))
      @(negedge clk);
  endtask

  task automatic wait_channel();
    while (channel_busy || channel_taken_starts != start_count)
      @(negedge clk);
  endtask

  task automatic wait_reports();
    while (expect_head < start_count)
      @(negedge clk);
  endtask

  // Queue one report on the channel and at the checker
  task automatic queue_report(input int report, input int alternate);
    start_report[start_count] = report;
    start_alternate[start_count] = alternate;
    first_word_cycle[start_count] = -1;
    start_count++;
    channel_mode = ChannelReport;
  endtask

  // Write the skip fraction that a report needs, then queue it
  task automatic send_report(input int report);
    write_skip({16'h0, skip_mem[report][15:0]}, 4'b0011);
    queue_report(report, -1);
  endtask

  // Resets
  // Hold rst_n low for the minimum length, with beat 0 of arm_report offered from the last reset cycles
  task automatic core_reset(input int arm_report);
    rst_n = 1'b0;
    channel_mode = ChannelRandom;
    wait_clk(3);
    checking = 1'b1;
    flush_request++;
    channel_abort_request++;
    wait_clk(CoreResetCycles - 5);
    if (flush_done != flush_request || channel_abort_done != channel_abort_request)
      fail("bench flush did not finish during the reset");
    if (arm_report >= 0)
      queue_report(arm_report, -1);
    else
      channel_mode = ChannelIdle;
    wait_clk(2);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset();
    align_axi();
    axi_aresetn = 1'b0;
    wait_clk(2 * AxiResetCycles);
    axi_aresetn = 1'b1;
    skip_model = SkipReset;
    count_base = last_count;
  endtask

  task automatic both_resets(input int arm_report);
    align_axi();
    axi_aresetn = 1'b0;
    fork
      core_reset(arm_report);
      wait_clk(2 * AxiResetCycles);
    join
    axi_aresetn = 1'b1;
    skip_model = SkipReset;
    count_base = last_count;
  endtask

  // Register tests
  // Offer a second data beat while the first write waits for its address
  // The slave holds one write at a time, so the second beat must wait, and each
  // address must take its own data.
  task automatic write_data_first();
    int waited = 0;
    bit address_done = 1'b0;
    bit second_done = 1'b0;

    $display("csi_top_tb: two data beats ahead of their addresses");
    @(negedge clk);
    s_axi_wdata = 32'h0000_1111;
    s_axi_wstrb = 4'h3;
    s_axi_wvalid = 1'b1;
    forever begin
      @(posedge axi_aclk);
      if (s_axi_wready)
        break;
      @(negedge clk);
      if (++waited > AxiTimeout) begin
        fail("AXI data beat ahead of its address not accepted");
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // Hold the second beat with no address
    @(negedge clk);
    s_axi_wdata = 32'h0000_2222;
    repeat (8) begin
      @(posedge axi_aclk);
      if (s_axi_wready)
        fail("second data beat accepted while the first write waits for its address");
      @(negedge clk);
    end

    // Send the first address, keeping the second beat offered
    s_axi_awaddr = AddrSkip;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b1;
    write_waiting = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (address_done && s_axi_wvalid && s_axi_wready)
        second_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready)
        break;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !second_done;
      if (++waited > AxiTimeout) begin
        fail("first write of the early data beats not answered");
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_waiting = 1'b0;
    skip_model = 16'h1111;
    check_skip();

    // Send the second address
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b1;
    write_waiting = 1'b1;
    address_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        second_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready)
        break;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !second_done;
      if (++waited > AxiTimeout) begin
        fail("second write of the early data beats not answered");
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_waiting = 1'b0;
    skip_model = 16'h2222;
    check_skip();
  endtask

  task automatic check_registers();
    logic [31:0] data;
    bit answered;
    logic [11:0] address;

    $display("csi_top_tb: register checks");
    check_read(AddrId, IdValue, "ID");
    check_read(AddrId | 12'h3, IdValue, "ID with address bits [1:0] set");
    check_skip();
    check_idle_status();

    // Check PARAMS fields
    axi_read(AddrParams, data, answered);
    if (answered && (data[11:8] != 4'd8 || data[1:0] == 2'd0 || (data & ~32'h0000_0F03) != 0))
      fail($sformatf("PARAMS %08x: expected tile count 8 and CMUL_COUNT 1 to 3", data));
    cmul_count = int'(data[1:0]);

    // Write read-only and unused offsets
    axi_write(AddrId, 32'hFFFF_FFFF, 4'hF, answered);
    axi_write(AddrStatus, 32'hFFFF_FFFF, 4'hF, answered);
    address = 12'h010 + 12'(4 * $urandom_range(1019));
    axi_write(address, 32'hFFFF_FFFF, 4'hF, answered);
    check_read(address, 32'h0, "an unused offset");
    check_read(12'hFFC, 32'h0, "the last unused offset");
    check_read(AddrId, IdValue, "ID after a write");
    check_skip();

    // Write SKIP_FRACTION byte by byte
    write_skip(32'hFFFF_A5C3, 4'b0001);
    check_skip();
    write_skip(32'hFFFF_7E00, 4'b1110);
    check_skip();
    write_skip(32'h1234_0000, 4'b1100);
    check_skip();

    // Read and write in the same cycle
    fork
      write_skip(32'h0000_4321, 4'b0011);
      axi_read(AddrId, data, answered);
    join
    if (answered && data != IdValue)
      fail($sformatf("ID read beside a write: got %08x", data));
    fork
      check_read(AddrParams | 12'h2, {20'h0, 4'd8, 6'h0, 2'(cmul_count)}, "PARAMS beside a write");
      write_skip(32'h0000_0100, 4'b0011);
    join
    check_skip();
    write_data_first();
    write_skip(32'h0000_0100, 4'b0011);
    check_skip();
  endtask

  // Figures
  function automatic longint report_cycles(input int position);
    return first_word_cycle[position] - last_beat_cycle[position];
  endfunction

  // Tests
  task automatic stream(input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      send_report(r);
      wait_channel();
    end
  endtask

  task automatic test_workload();
    int report;
    int sustained;
    int replay;
    longint paused;
    longint subband;

    load_case("workload", report);
    both_resets(-1);
    checking = 1'b1;
    check_registers();
    $display("FIGURE complex_multipliers %0d", cmul_count);

    // Send the report at the full channel rate
    $display("FIGURE power_start_ns %0d", longint'($realtime / 1.0ns));
    send_report(report);
    wait_channel();
    sustained = start_count - 1;

    // Replay it back to back with subbands 8 to 15 held until every tile has finished its first slot
    channel_pause_beat = Beats / 2;
    channel_pause_cycles = (cmul_count == 3) ? 11000 : 25000 / cmul_count;
    fork
      begin
        while (expect_head <= sustained)
          @(negedge clk);
        $display("FIGURE power_end_ns %0d", longint'($realtime / 1.0ns));
      end
      begin
        send_report(report);
        wait_channel();
      end
    join
    wait_reports();
    channel_pause_beat = -1;
    replay = start_count - 1;
    $display("FIGURE report_cycles %0d", report_cycles(sustained));

    // Tile 7 ends its second subband last in both runs and the tail is the same, so the
    // difference of the two latencies plus the beat time of the second half leaves tile 7's first subband.
    paused = report_cycles(replay);
    subband = report_cycles(sustained) - paused + (last_beat_cycle[sustained] - half_beat_cycle[sustained]);
    $display("csi_top_tb: report_cycles %0d at the full rate, %0d with the pause, beats 511 to 1023 in %0d cycles",
             report_cycles(sustained), paused, last_beat_cycle[sustained] - half_beat_cycle[sustained]);
    if (subband + 500 > channel_pause_cycles)
      fail($sformatf("subband measure of %0d cycles is not shorter than the pause of %0d", subband, channel_pause_cycles));

    // Check that each tile ended its first slot during the pause, so that only one subband and the tail are left
    if (paused > channel_pause_cycles + TailCycles)
      fail($sformatf("report_cycles %0d after the pause, more than the pause of %0d and the tail of %0d",
                     paused, channel_pause_cycles, TailCycles));
    $display("FIGURE subband_cycles %0d", subband);
    check_idle_status();
  endtask

  // Stream every report of the named cases except the one called omitted
  task automatic test_cases(input string names [$], input string omitted);
    int first;
    longint worst = 0;
    first = report_count;
    foreach (names[i]) begin
      int unused;
      load_case(names[i], unused);
    end
    both_resets(-1);
    checking = 1'b1;
    check_registers();
    fork
      for (int r = first; r < report_count; r++)
        if (report_name[r] != omitted)
          stream(r, 1);
      begin
        wait_beats(0, 100);
        check_busy_status();
      end
    join
    wait_reports();
    for (int p = 0; p < start_count; p++) begin
      $display("csi_top_tb: %s report_cycles %0d", report_name[start_report[p]], report_cycles(p));
      if (report_cycles(p) > worst)
        worst = report_cycles(p);
    end
    $display("FIGURE report_cycles %0d", worst);
    check_idle_status();
  endtask

  task automatic test_report_stall();
    int first;
    int zero;
    int worst_case;
    bit streamed = 1'b0;

    load_case("back_to_back", first);
    load_case("all_zero", zero);
    load_case("six_sweeps", worst_case);
    both_resets(-1);
    checking = 1'b1;
    check_skip();

    // Send the two reports back to back, the second converging in one sweep, and hold
    // rpt_ready low for 100,000 cycles from the first beat
    report_hold = 1'b1;
    fork
      begin
        // Follow with the all-zero report, which the extremes run leaves out, and probe the
        // stalled channel with the six-sweep report at skip fraction 0
        stream(first, 2);
        stream(zero + 1, 1);
        stream(worst_case, 1);
        streamed = 1'b1;
      end
    join_none
    while (first_beat_cycle[0] < 0)
      @(negedge clk);
    $display("csi_top_tb: first beat at cycle %0d, holding rpt_ready", cycle);
    wait_clk(100000);

    // Both report buffers are full, so the fourth report cannot start
    if (first_word_cycle[0] < 0)
      fail("no report word offered during the stall");
    if (beats_accepted != 3 * Beats)
      fail($sformatf("%0d beats accepted during the stall, expected %0d", beats_accepted, 3 * Beats));
    if (expect_head != 0)
      fail("a report finished while rpt_ready was low");
    report_hold = 1'b0;
    $display("csi_top_tb: rpt_ready released at cycle %0d", cycle);
    while (!streamed)
      @(negedge clk);
    wait_reports();
    for (int p = 0; p < start_count; p++)
      $display("csi_top_tb: %s report_cycles %0d", report_name[start_report[p]], report_cycles(p));
    $display("FIGURE report_cycles %0d", report_cycles(3));
    check_idle_status();
  endtask

  // Write random fractions with random strobes from beat 64 of the latest report until it ends
  task automatic random_writes(input bit with_axi_reset, inout int writes);
    longint reset_cycle = cycle + 200 + $urandom_range(8000);
    bit reset_done = !with_axi_reset;

    wait_beats(start_count - 1, 65);
    while (expect_head < start_count) begin
      wait_clk($urandom_range(1500));
      if (expect_head >= start_count)
        break;
      if (!reset_done && cycle >= reset_cycle) begin
        $display("csi_top_tb: AXI reset during the report at cycle %0d", cycle);
        axi_reset();
        reset_done = 1'b1;
        check_skip();
        if (first_word_cycle[start_count - 1] < 0)
          check_read(AddrStatus, 32'h0000_0001, "STATUS after an AXI reset during a report");
      end else begin
        write_skip($urandom, 4'($urandom_range(15)));
        writes++;
      end
    end
    if (!reset_done)
      fail("the report ended before its AXI reset");
    check_skip();
    check_idle_status();
  endtask

  task automatic test_config_writes();
    int first;
    int writes = 0;

    load_case("config_change", first);
    both_resets(-1);
    checking = 1'b1;
    check_registers();

    // Change the fraction from 0x1000 to 0x0100 between beat 0 and beat 64, where either value may apply,
    // then write random fractions and reset the AXI side while the report runs
    write_skip({16'h0, skip_mem[first + 1][15:0]}, 4'b0011);
    queue_report(first + 1, first);
    wait_beats(start_count - 1, 1 + $urandom_range(40));
    write_skip({16'h0, skip_mem[first][15:0]}, 4'b0011);
    random_writes(1'b1, writes);
    $display("csi_top_tb: %0d random writes during the report", writes);
  endtask

  // Drive random inputs with both resets released, so reset starts from an arbitrary state
  task automatic random_inputs(input int cycles);
    channel_mode = ChannelRandom;
    report_stall_percent = 50;
    repeat (cycles) begin
      @(negedge clk);
      s_axi_awvalid = 1'($urandom_range(1));
      s_axi_awaddr = 12'($urandom);
      s_axi_wvalid = 1'($urandom_range(1));
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_bready = 1'($urandom_range(1));
      s_axi_arvalid = 1'($urandom_range(1));
      s_axi_araddr = 12'($urandom);
      s_axi_rready = 1'($urandom_range(1));
    end
  endtask

  task automatic clear_axi_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Hold the last word of a report, then let it go in one cycle of a chosen phase of axi_aclk
  task automatic release_last_word(input int position, input bit on_axi_edge);
    report_hold_last = 1'b1;
    while (!(expect_head == position && expect_word == Words - 1 && rpt_valid)) begin
      if (expect_head > position) begin
        fail("report ended before its last word was held");
        report_hold_last = 1'b0;
        return;
      end
      @(negedge clk);
    end
    wait_clk($urandom_range(3));

    // Force rpt_ready for the cycle that ends on the wanted edge
    @(negedge clk);
    while ((axi_aclk == 1'b1) != on_axi_edge)
      @(negedge clk);
    report_force = 1'b1;
    @(negedge clk);
    report_force = 1'b0;
    @(negedge clk);
    if (expect_head != position + 1)
      fail("last report word not transferred in its forced cycle");
    report_hold_last = 1'b0;
  endtask

  // Accesses in the first cycle after a reset: read ID, rewrite SKIP_FRACTION and, when armed, beat 0
  task automatic first_cycle_access();
    fork
      check_read(AddrId, IdValue, "ID in the first cycle after reset");
      write_skip({16'h0, skip_model}, 4'b0011);
    join
    check_skip();
  endtask

  task automatic test_resets();
    int report;
    int position;
    logic [31:0] data;
    bit answered;

    load_case("workload", report);

    // Start from a random state with both resets released
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    random_inputs(200);

    // Keep the inputs random through the first part of both resets, then offer the first accesses
    $display("csi_top_tb: both resets from a random state at cycle %0d", cycle);
    fork
      both_resets(report);
      begin
        random_inputs(10);
        clear_axi_inputs();
        report_stall_percent = 20;
      end
    join
    first_cycle_access();

    // Core reset in mid channel, in the first clk cycle after a write is accepted
    wait_beats(start_count - 1, 300 + $urandom_range(200));
    $display("csi_top_tb: core reset in mid channel at cycle %0d", cycle);
    fork
      write_skip({16'h0, skip_model}, 4'b0011);
      begin
        int accepts = write_accepts;
        while (write_accepts == accepts)
          @(negedge clk);
        core_reset(report);
      end
    join
    first_cycle_access();

    // Core reset during accumulation, in the second clk cycle of a read
    wait_beats(start_count - 1, Beats);
    wait_clk(8000 + $urandom_range(4000));
    $display("csi_top_tb: core reset during accumulation at cycle %0d", cycle);
    fork
      axi_read(AddrStatus, data, answered);
      begin
        int accepts = read_accepts;
        while (read_accepts == accepts)
          @(negedge clk);
        @(negedge clk);
        core_reset(report);
      end
    join
    first_cycle_access();

    // AXI reset in mid channel, with a write in flight
    wait_beats(start_count - 1, 200 + $urandom_range(600));
    $display("csi_top_tb: AXI reset in mid channel at cycle %0d", cycle);
    fork
      write_skip({16'h0, skip_model}, 4'b0011);
      begin
        wait_clk($urandom_range(1));
        axi_reset();
      end
    join
    first_cycle_access();

    // AXI reset during the report words, holding back the last word for the next step
    report_hold_last = 1'b1;
    while (!(expect_word > 5))
      @(negedge clk);
    $display("csi_top_tb: AXI reset during the report words at cycle %0d", cycle);
    axi_reset();
    first_cycle_access();

    // Core reset just after the last word of the first report since the last core reset, the count toggle at 1
    position = start_count - 1;
    release_last_word(position, 1'b1);
    $display("csi_top_tb: core reset at the edge after the report end at cycle %0d", cycle);
    core_reset(report);
    first_cycle_access();
    check_read(AddrStatus, {16'(last_count - count_base), 16'h0001}, "STATUS after a core reset");

    // Both resets while the tiles project and the top accumulates
    wait_beats(start_count - 1, Beats);
    wait_clk(8000 + $urandom_range(4000));
    $display("csi_top_tb: both resets during accumulation at cycle %0d", cycle);
    both_resets(report);
    first_cycle_access();

    // AXI reset just after the first report since both resets ends, the toggle at 1 again
    position = start_count - 1;
    release_last_word(position, 1'b0);
    $display("csi_top_tb: AXI reset after report end at cycle %0d", cycle);
    axi_reset();
    first_cycle_access();
    check_read(AddrStatus, 32'h0, "STATUS after an AXI reset");
    check_idle_status();
  endtask

  // Apply the core reset, the AXI reset or both
  task automatic apply_reset(input int kind);
    case (kind)
      0: core_reset(-1);
      1: axi_reset();
      default: both_resets(-1);
    endcase
  endtask

  // Start each reset at every clk cycle of a write and of a read, then use the other channel in
  // the first cycle after the reset. A write or read that the AXI reset meets is dropped, and one
  // that meets only the core reset is held off or completes.
  task automatic test_reset_cycles();
    string names [3] = '{"core reset", "AXI reset", "both resets"};

    both_resets(-1);
    checking = 1'b1;
    check_skip();
    for (int kind = 0; kind < 3; kind++) begin
      $display("csi_top_tb: %s at every cycle of a write, then of a read, from cycle %0d", names[kind], cycle);
      for (int offset = 0; offset < 16; offset++) begin
        fork
          write_skip({16'($urandom), 16'($urandom)}, 4'($urandom_range(15)));
          begin
            wait_clk(offset);
            apply_reset(kind);
            check_read(AddrId, IdValue, "ID in the first cycle after a reset that met a write");
          end
        join
        check_skip();

        fork
          check_read(AddrId, IdValue, "ID read that met a reset");
          begin
            wait_clk(offset);
            apply_reset(kind);
            write_skip({16'h0, 16'($urandom)}, 4'b0011);
          end
        join
        check_skip();
      end
    end
    check_idle_status();
  endtask

  // Hold the last word of a report, then reset the core with rpt_ready high from the cycle after edge 0.
  // The word must not be transferred, and STATUS must count exactly the transfers with rpt_last.
  task automatic test_reset_last_word();
    int first;
    int report;
    int position;

    load_case("back_to_back", first);
    report = first + 1;
    both_resets(-1);
    checking = 1'b1;
    check_skip();
    check_idle_status();

    // Hold word 34 of the first report on the port
    report_hold_last = 1'b1;
    send_report(report);
    position = start_count - 1;
    while (!(expect_head == position && expect_word == Words - 1 && rpt_valid))
      @(negedge clk);
    wait_clk(2 + $urandom_range(3));
    if (!rpt_valid || !rpt_last || rpt_ready)
      fail($sformatf("last word not held before the reset (valid %0d last %0d ready %0d)",
                     rpt_valid, rpt_last, rpt_ready));

    // Drive rst_n low for edge 0 and rpt_ready high after it
    $display("csi_top_tb: core reset with the last word held at cycle %0d", cycle);
    report_force = 1'b1;
    fork
      core_reset(-1);
      begin
        @(posedge clk);
        @(negedge clk);
        if (rpt_valid)
          fail("rpt_valid high in the cycle after edge 0 of the core reset");
        @(negedge clk);
        if (!rpt_ready)
          fail("rpt_ready not driven high after edge 0 of the core reset");
      end
    join
    report_force = 1'b0;
    report_hold_last = 1'b0;
    if (reset_transfers != 0)
      fail($sformatf("%0d transfer(s) on rpt_ from edge 0 of the core reset", reset_transfers));
    $display("csi_top_tb: %0d transfer(s) with rpt_last before the reset ended", last_count);

    // Count the reports after the reset
    check_idle_status();
    send_report(report);
    wait_channel();
    wait_reports();
    $display("csi_top_tb: %0d transfer(s) with rpt_last after the following report", last_count);
    check_idle_status();
  endtask

  // Sequence
  initial begin
    string names [$];
    int gaps = 0;
    int stall = 0;

    void'($value$plusargs("test=%s", test_name));

    // Set the default seed, beat gaps and rpt_ready stalls of each test
    case (test_name)
      "back_to_back": begin
        seed = 2;
        gaps = 10;
        stall = 30;
      end
      "six_sweeps": begin
        seed = 4;
        gaps = 20;
      end
      "report_stall": begin
        seed = 3;
        gaps = 10;
        stall = 30;
      end
      "resets": seed = 5;
      "reset_cycles": seed = 9;
      "config_writes": begin
        seed = 6;
        stall = 10;
      end
      "extremes": begin
        seed = 7;
        stall = 50;
      end
      "line_of_sight": begin
        seed = 8;
        gaps = 5;
      end
      "skip_edge": seed = 10;
      "single_pair": begin
        seed = 11;
        gaps = 5;
      end
      "reset_last_word": begin
        seed = 12;
        stall = 20;
      end
      default: seed = 1;
    endcase
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("stall=%d", stall));
    void'($urandom(seed));
    clear_cases();
    channel_gap_percent = gaps;
    report_stall_percent = stall;
    $display("csi_top_tb: test %s seed %0d gaps %0d%% stall %0d%% period %0.3f ns",
             test_name, seed, gaps, stall, period_ns);

    case (test_name)
      "workload": begin
        watchdog_cycles = 400000;
        test_workload();
      end
      "back_to_back": begin
        watchdog_cycles = 300000;
        names = '{"back_to_back"};
        test_cases(names, "");
      end
      "six_sweeps": begin
        watchdog_cycles = 200000;
        names = '{"six_sweeps"};
        test_cases(names, "");
      end
      "report_stall": begin
        watchdog_cycles = 500000;
        test_report_stall();
      end
      "resets": begin
        watchdog_cycles = 600000;
        test_resets();
      end
      "reset_cycles": begin
        watchdog_cycles = 20000;
        test_reset_cycles();
      end
      "config_writes": begin
        watchdog_cycles = 400000;
        test_config_writes();
      end
      "extremes": begin
        watchdog_cycles = 500000;
        names = '{"full_scale_rank1", "all_zero", "zero_row", "small_rows"};
        test_cases(names, "all_zero report 1");
      end
      "line_of_sight": begin
        watchdog_cycles = 400000;
        names = '{"line_of_sight"};
        test_cases(names, "");
      end
      "skip_edge": begin
        watchdog_cycles = 150000;
        names = '{"skip_edge"};
        test_cases(names, "");
      end
      "single_pair": begin
        watchdog_cycles = 200000;
        names = '{"single_pair"};
        test_cases(names, "");
      end
      "reset_last_word": begin
        watchdog_cycles = 150000;
        test_reset_last_word();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("csi_top_tb: %0d reports checked, %0d cycles", reports_checked, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
