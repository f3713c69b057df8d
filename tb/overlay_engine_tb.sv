// ============================================================================
// overlay_engine_tb.sv   Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module overlay_engine_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int STIM_DEPTH   = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int STALL_LIMIT  = 60000;
  localparam int CYCLE_LIMIT  = 4000000;
  localparam int END_QUIET    = 200;

  localparam bit [7:0] ADDR_CONTROL      = 8'h00;
  localparam bit [7:0] ADDR_WINDOW       = 8'h04;
  localparam bit [7:0] ADDR_SEARCH_START = 8'h08;
  localparam bit [7:0] ADDR_STATUS       = 8'h0C;
  localparam bit [7:0] ADDR_TARGETS      = 8'h10;
  localparam bit [7:0] ADDR_DROPS        = 8'h14;
  localparam bit [7:0] ADDR_CONFIG       = 8'h18;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_OPEN         = 1;
  localparam int STATUS_INPUT_EMPTY  = 2;
  localparam int STATUS_BACKPRESSURE = 3;
  localparam int STATUS_DROPPED      = 4;
  localparam int STATUS_STRAY        = 7;

  // Sticky bits and the two masks, which only CLEAR and core reset change
  localparam bit [31:0] STATUS_HELD = 32'h00FF_FFF8;

  localparam int WORDS_FILE    = 0;
  localparam int WORDS_QUEUE   = 1;
  localparam int WORDS_DISCARD = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_MIXED  = 1;
  localparam int READY_SINGLE = 2;
  localparam int READY_IDLE   = 3;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        pix_tvalid;
  wire         pix_tready;
  logic [63:0] pix_tdata;
  logic        pix_tlast;
  logic [3:0]  pix_tuser;
  wire         res_tvalid;
  logic        res_tready;
  wire  [31:0] res_tdata;
  wire         res_tlast;
  logic        csr_awvalid;
  wire         csr_awready;
  logic [7:0]  csr_awaddr;
  logic        csr_wvalid;
  wire         csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  wire         csr_bvalid;
  logic        csr_bready;
  wire  [1:0]  csr_bresp;
  logic        csr_arvalid;
  wire         csr_arready;
  logic [7:0]  csr_araddr;
  wire         csr_rvalid;
  logic        csr_rready;
  wire  [31:0] csr_rdata;
  wire  [1:0]  csr_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  overlay_engine dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  real   period_ns = 7.3;
  real   quarter_ns;
  string test_name;
  int    seed = 1;
  int    errors;
  longint cycle;
  longint progress_cycle;

  int    lanes = 32;
  int    search_max = 20;

  // Stimulus and expected words of the loaded case
  logic [79:0] stim [0:STIM_DEPTH-1];
  logic [35:0] expect_words [0:EXPECT_DEPTH-1];
  string case_name;
  int    expect_count;

  // Result port
  int          words_mode;
  int          words_received;
  logic [32:0] word_queue [$];
  longint      last_word_cycle [$];
  int          ready_mode;
  int          ready_hold;
  int          ready_low_run;
  bit          ready_was_low;
  bit          res_prev_valid;
  bit          res_prev_ready;
  logic [31:0] res_prev_data;
  logic        res_prev_last;
  bit          res_prev_checked;
  bit          hold_word;

  // Stalled edges at the result port, and their count when STATUS.BACKPRESSURE
  // was last cleared
  longint      res_stalls;
  longint      stall_mark;
  bit          stall_mark_known;

  // Pixel port
  longint pix_beats;
  int     gap_percent;
  int     gap_max;
  bit     pix_abort;
  bit     pix_pending;

  // Register port
  bit   write_busy;
  bit   read_busy;
  bit   write_outstanding;
  bit   read_outstanding;
  bit   write_lost;
  bit   read_lost;
  bit   aw_pending;
  bit   ar_pending;
  longint write_taken_cycle;
  longint read_taken_cycle;
  int   response_delay_max;
  int   shadow_window;
  int   shadow_search;

  // Reset tracking, in edges of each domain's own clock
  int   core_fall_count;
  int   core_rise_count;
  bit   core_low_prev;
  bit   core_window;
  int   cfg_fall_count;
  int   cfg_rise_count;
  bit   cfg_low_prev;
  bit   cfg_window;
  bit   xcheck_on;
  int   cfg_resets_seen;

  // Directed targets
  int   roi_x0 [0:7];
  int   roi_gap [0:7];
  int   targets_seen;

  // Random traffic
  bit   random_stop;
  bit   random_pixels_running;
  bit   random_csr_running;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks come from one process so that every cfg_clk rising edge
  // lands in the same time step as a core_clk rising edge.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    quarter_ns = period_ns / 4.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Messages and end of run
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR cycle %0d [%s] %s", cycle, test_name, message);
    else if (errors == 31)
      $display("ERROR further errors not printed");
  endfunction

  task automatic finish_run;
    $display("run %s: %0d beats, %0d words, %0d cycles, %0d errors",
             test_name, pix_beats, words_received, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (ready_hold > 0)
      progress_cycle = cycle;
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no pixel beat or result word for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Drive points
  // --------------------------------------------------------------------------
  // Inputs change only on the falling edge of core_clk, and register port
  // inputs only on the one in the first half of a cfg_clk cycle.
  task automatic core_tick;
    @(negedge core_clk);
  endtask

  task automatic core_ticks(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_tick;
    @(negedge core_clk);
    while (cfg_clk !== 1'b1)
      @(negedge core_clk);
  endtask

  task automatic cfg_ticks(input int count);
    repeat (count) cfg_tick();
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // Sample a quarter period after each falling edge, when every input and
  // output holds the value that the next rising edge takes.
  always @(negedge core_clk) begin
    #(quarter_ns);
    sample_core();
    if (cfg_clk === 1'b0)
      sample_cfg();
  end

  function automatic void take_word(input logic [32:0] word);
    words_received = words_received + 1;
    progress_cycle = cycle;
    if (word[32])
      last_word_cycle.push_back(cycle + 1);
    case (words_mode)
      WORDS_FILE: begin
        if (words_received > expect_count)
          fail($sformatf("case %s: extra word %0d: %0x%08x", case_name, words_received - 1,
                         word[32], word[31:0]));
        else if (expect_words[words_received - 1][32:0] !== word)
          fail($sformatf("case %s: word %0d expected %0x%08x seen %0x%08x", case_name,
                         words_received - 1, expect_words[words_received - 1][32],
                         expect_words[words_received - 1][31:0], word[32], word[31:0]));
      end
      WORDS_QUEUE:
        word_queue.push_back(word);
      default: ;
    endcase
  endfunction

  function automatic void sample_core;
    bit settling;

    // Reset window
    if (!core_rst_n) begin
      core_fall_count = core_low_prev ? core_fall_count + 1 : 0;
      core_rise_count = 99;
    end else begin
      core_rise_count = core_low_prev ? 0 : (core_rise_count < 99 ? core_rise_count + 1 : 99);
    end
    core_low_prev = !core_rst_n;
    core_window = (!core_rst_n && core_fall_count >= 3) || (core_rst_n && core_rise_count <= 2);
    settling = !core_rst_n || core_rise_count <= 3;
    if (core_window && !test_mode) begin
      if (pix_tready !== 1'b0)
        fail("pix_tready high while the core is in reset");
      if (res_tvalid !== 1'b0)
        fail("res_tvalid high while the core is in reset");
    end

    // Beat offered as the reset ends
    if (core_rst_n && core_rise_count == 2)
      pix_pending = pix_tvalid;
    else if (core_rst_n && core_rise_count == 3) begin
      if (pix_pending && pix_tvalid && pix_tready !== 1'b1)
        fail("pixel beat offered at the end of core reset not taken by the fourth edge");
      pix_pending = 0;
    end

    // Unknown outputs
    if (xcheck_on && !core_window &&
        $isunknown({pix_tready, res_tvalid, res_tdata, res_tlast, scan_out}))
      fail("core_clk output unknown after reset");

    // Pixel handshake
    if (pix_tvalid && pix_tready === 1'b1) begin
      pix_beats = pix_beats + 1;
      progress_cycle = cycle;
    end

    // Result stream rules
    if (res_prev_checked && !settling && res_prev_valid && !res_prev_ready) begin
      if (res_tvalid !== 1'b1)
        fail("res_tvalid fell before its word was accepted");
      else if (res_tdata !== res_prev_data || res_tlast !== res_prev_last)
        fail($sformatf("result word changed under res_tvalid: %0x%08x then %0x%08x",
                       res_prev_last, res_prev_data, res_tlast, res_tdata));
    end
    res_prev_checked = !settling;

    // Stalls and the clear of BACKPRESSURE by core reset
    if (res_tvalid === 1'b1 && res_tready === 1'b0)
      res_stalls = res_stalls + 1;
    if (!core_rst_n) begin
      stall_mark = res_stalls;
      stall_mark_known = 1;
    end

    res_prev_valid = res_tvalid;
    res_prev_ready = res_tready;
    res_prev_data = res_tdata;
    res_prev_last = res_tlast;
    if (res_tvalid === 1'b1 && res_tready)
      take_word({res_tlast, res_tdata});
  endfunction

  function automatic void sample_cfg;
    if (!cfg_rst_n) begin
      cfg_fall_count = cfg_low_prev ? cfg_fall_count + 1 : 0;
      cfg_rise_count = 99;
    end else begin
      cfg_rise_count = cfg_low_prev ? 0 : (cfg_rise_count < 99 ? cfg_rise_count + 1 : 99);
    end
    cfg_low_prev = !cfg_rst_n;
    cfg_window = (!cfg_rst_n && cfg_fall_count >= 3) || (cfg_rst_n && cfg_rise_count <= 2);

    // Registers and transactions cleared by the reset
    if (!cfg_rst_n && cfg_fall_count == 3) begin
      cfg_resets_seen = cfg_resets_seen + 1;
      shadow_window = 12;
      shadow_search = 12;
      if (write_outstanding)
        write_lost = 1;
      if (read_outstanding)
        read_lost = 1;
    end

    if (cfg_window && !test_mode) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
        fail("register port ready high while cfg logic is in reset");
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail("register port response valid while cfg logic is in reset");
    end

    // Requests offered as the reset ends
    if (cfg_rst_n && cfg_rise_count == 2) begin
      aw_pending = csr_awvalid && csr_wvalid;
      ar_pending = csr_arvalid;
    end else if (cfg_rst_n && cfg_rise_count == 3) begin
      if (aw_pending && csr_awvalid && csr_wvalid && csr_awready !== 1'b1)
        fail("write offered at the end of cfg reset not taken by the fourth edge");
      if (ar_pending && csr_arvalid && csr_arready !== 1'b1)
        fail("read offered at the end of cfg reset not taken by the fourth edge");
      aw_pending = 0;
      ar_pending = 0;
    end

    if (xcheck_on && !cfg_window &&
        $isunknown({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready,
                    csr_rvalid, csr_rdata, csr_rresp}))
      fail("cfg_clk output unknown after reset");
    if (xcheck_on && !cfg_window) begin
      if (csr_awready !== csr_wready)
        fail("csr_awready and csr_wready differ");
      if (csr_bvalid === 1'b1 && !write_outstanding)
        fail("write response with no write outstanding");
      if (csr_rvalid === 1'b1 && !read_outstanding)
        fail("read response with no read outstanding");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Result ready pattern
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (ready_hold > 0) begin
      res_tready = 1'b0;
      ready_hold = ready_hold - 1;
    end else if (hold_word && res_tvalid === 1'b1) begin
      res_tready = 1'b0;
      hold_word = 0;
    end else begin
      case (ready_mode)
        READY_MIXED: begin
          if (ready_low_run > 0) begin
            res_tready = 1'b0;
            ready_low_run = ready_low_run - 1;
          end else if ($urandom_range(0, 99) < 25) begin
            res_tready = 1'b0;
            ready_low_run = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 10);
          end else
            res_tready = 1'b1;
        end
        READY_SINGLE: begin
          if (!ready_was_low && $urandom_range(0, 99) < 30) begin
            res_tready = 1'b0;
            ready_was_low = 1'b1;
          end else begin
            res_tready = 1'b1;
            ready_was_low = 1'b0;
          end
        end
        READY_IDLE:
          res_tready = (res_tvalid === 1'b1) ? 1'b1 : 1'($urandom_range(0, 1));
        default:
          res_tready = 1'b1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pixel driver
  // --------------------------------------------------------------------------
  task automatic send_beat(input logic [3:0] user, input logic last, input logic [63:0] data);
    bit taken;
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      pix_tvalid = 1'b0;
      core_ticks($urandom_range(1, gap_max));
    end
    pix_tvalid = 1'b1;
    pix_tuser = user;
    pix_tlast = last;
    pix_tdata = data;
    forever begin
      taken = pix_tready === 1'b1;
      core_tick();
      if (taken || pix_abort)
        break;
    end
    pix_tvalid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic csr_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response,
                           output bit lost);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    longint stalls_before;
    while (write_busy)
      core_tick();
    write_busy = 1;
    stalls_before = res_stalls;
    lost = 0;
    response = 2'bxx;
    cfg_tick();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobes;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    forever begin
      aw_taken = csr_awvalid && csr_awready === 1'b1;
      w_taken = csr_wvalid && csr_wready === 1'b1;
      if (aw_taken)
        write_taken_cycle = cycle + 1;
      cfg_tick();
      if (aw_taken)
        csr_awvalid = 1'b0;
      if (w_taken)
        csr_wvalid = 1'b0;
      if (!csr_awvalid && !csr_wvalid)
        break;
    end

    write_lost = 0;
    write_outstanding = 1;
    if (response_delay_max > 0)
      cfg_ticks($urandom_range(0, response_delay_max));
    csr_bready = 1'b1;
    forever begin
      b_taken = csr_bvalid === 1'b1;
      if (b_taken)
        response = csr_bresp;
      cfg_tick();
      if (b_taken)
        break;
      if (write_lost) begin
        lost = 1;
        break;
      end
    end
    csr_bready = 1'b0;
    write_outstanding = 0;

    // A stall while a CLEAR is in flight, or a CLEAR that got no response,
    // leaves BACKPRESSURE unknown until the next stall.
    if (address == ADDR_CONTROL && strobes == 4'hF && data[1] && data[31:2] == 0 &&
        (lost || response == OKAY)) begin
      stall_mark = res_stalls;
      stall_mark_known = !lost && res_stalls == stalls_before;
    end

    if (!lost && response == OKAY) begin
      if (address == ADDR_WINDOW)
        shadow_window = data;
      if (address == ADDR_SEARCH_START)
        shadow_search = data;
    end
    write_busy = 0;
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit lost);
    bit ar_taken;
    bit r_taken;
    while (read_busy)
      core_tick();
    read_busy = 1;
    lost = 0;
    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    cfg_tick();
    csr_araddr = address;
    csr_arvalid = 1'b1;
    forever begin
      ar_taken = csr_arready === 1'b1;
      if (ar_taken)
        read_taken_cycle = cycle + 1;
      cfg_tick();
      if (ar_taken)
        break;
    end
    csr_arvalid = 1'b0;

    read_lost = 0;
    read_outstanding = 1;
    if (response_delay_max > 0)
      cfg_ticks($urandom_range(0, response_delay_max));
    csr_rready = 1'b1;
    forever begin
      r_taken = csr_rvalid === 1'b1;
      if (r_taken) begin
        data = csr_rdata;
        response = csr_rresp;
      end
      cfg_tick();
      if (r_taken)
        break;
      if (read_lost) begin
        lost = 1;
        break;
      end
    end
    csr_rready = 1'b0;
    read_outstanding = 0;
    if (!lost && response == DECERR && data !== 32'd0)
      fail($sformatf("DECERR read of 0x%02x returned data %08x", address, data));
    read_busy = 0;
  endtask

  // Checked forms for directed sequences
  task automatic write_expect(input logic [7:0] address, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit lost;
    csr_write(address, data, 4'hF, response, lost);
    if (lost)
      fail($sformatf("write of %08x to 0x%02x got no response", data, address));
    else if (response !== expected)
      fail($sformatf("write of %08x to 0x%02x: response %b, expected %b", data, address,
                     response, expected));
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    csr_read(address, data, response, lost);
    if (lost)
      fail($sformatf("read of 0x%02x got no response", address));
    else if (response !== OKAY)
      fail($sformatf("read of 0x%02x: response %b", address, response));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%02x: %08x, expected %08x under mask %08x", address, data,
                     expected, mask));
  endtask

  task automatic wait_input_empty;
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[STATUS_INPUT_EMPTY])
        break;
      polls = polls + 1;
      if (polls > 20000) begin
        fail("STATUS.INPUT_EMPTY never set");
        break;
      end
    end
  endtask

  task automatic wait_idle;
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      if (!status[STATUS_BUSY] && !status[STATUS_OPEN] && status[STATUS_INPUT_EMPTY])
        break;
      polls = polls + 1;
      if (polls > 20000) begin
        fail($sformatf("engine never idle, STATUS %08x", status));
        break;
      end
    end
  endtask

  // BACKPRESSURE from the stalls seen at the pins: 1, 0, or -1 when unknown
  function automatic int backpressure_seen;
    if (res_stalls > stall_mark)
      return 1;
    return stall_mark_known ? 0 : -1;
  endfunction

  task automatic check_backpressure(input string label, input logic [31:0] status);
    int expected;
    expected = backpressure_seen();
    if (expected >= 0 && status[STATUS_BACKPRESSURE] !== expected[0])
      fail($sformatf("%s: STATUS %08x, BACKPRESSURE expected %0d after %0d stalled edges",
                     label, status, expected, res_stalls));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Called at a drive point; the port is low for exactly the given number of
  // its own clock's periods.
  task automatic core_reset_pulse(input int length);
    core_rst_n = 1'b0;
    core_ticks(length);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    cfg_rst_n = 1'b0;
    core_ticks(2 * length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on_reset;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_ticks(10);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_ticks(8);
    xcheck_on = 1;
  endtask

  // --------------------------------------------------------------------------
  // Case player
  // --------------------------------------------------------------------------
  task automatic load_case(input string name);
    string path;
    int i;
    case_name = name;
    for (i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hFF, 72'd0};
    for (i = 0; i < EXPECT_DEPTH; i++)
      expect_words[i] = 36'hE_0000_0000;
    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_words);
    expect_count = -1;
    for (i = 0; i < EXPECT_DEPTH; i++)
      if (expect_words[i] === 36'hF_0000_0000) begin
        expect_count = i;
        break;
      end
    if (expect_count < 0) begin
      fail($sformatf("case %s: expected file missing or without end entry", name));
      finish_run();
    end
    if (stim[0][79:72] === 8'hFF) begin
      fail($sformatf("case %s: stimulus file missing or empty", name));
      finish_run();
    end
  endtask

  task automatic play_case(input string name);
    logic [79:0] item;
    logic [7:0]  code;
    logic [7:0]  address;
    logic [31:0] aux;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          lost;
    int          index;
    int          received;

    load_case(name);
    words_mode = WORDS_FILE;
    words_received = 0;
    last_word_cycle.delete();
    index = 0;
    forever begin
      item = stim[index];
      code = item[79:72];
      address = item[71:64];
      aux = item[63:32];
      value = item[31:0];
      if (code <= 8'h1F)
        send_beat(code[3:0], code[4], item[63:0]);
      else if (code >= 8'h40 && code <= 8'h47) begin
        csr_write(address, value, code[2] ? aux[3:0] : 4'hF, response, lost);
        if (lost || response !== code[1:0])
          fail($sformatf("case %s item %0d: write of %08x to 0x%02x: response %b, expected %b",
                         name, index, value, address, response, code[1:0]));
      end else if (code >= 8'h50 && code <= 8'h53) begin
        csr_read(address, data, response, lost);
        if (lost || response !== code[1:0] || (data & aux) !== (value & aux))
          fail($sformatf("case %s item %0d: read of 0x%02x: %08x response %b, expected %08x mask %08x response %b",
                         name, index, address, data, response, value, aux, code[1:0]));
      end else if (code == 8'h60) begin
        pix_tvalid = 1'b0;
        repeat (value) begin
          core_tick();
          progress_cycle = cycle;
        end
      end else if (code == 8'h61)
        wait_input_empty();
      else if (code == 8'h62) begin
        while (words_received < value)
          core_tick();
      end else if (code == 8'h63) begin
        ready_hold = value;
      end else if (code == 8'h64) begin
        hold_word = 1;
      end else if (code == 8'h7F) begin
        while (words_received < expect_count)
          core_tick();
        received = words_received;
        core_ticks(END_QUIET);
        if (words_received != received)
          fail($sformatf("case %s: %0d words after the last expected word", name,
                         words_received - received));
        break;
      end else begin
        fail($sformatf("case %s item %0d: unknown code %02x", name, index, code));
        break;
      end
      index = index + 1;
      if (index >= STIM_DEPTH) begin
        fail($sformatf("case %s: no end item", name));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed targets
  // --------------------------------------------------------------------------
  // Every row of a directed ROI is zero except two pixels of 255 at x0 - gap
  // and x0 + gap. Only candidate x0 then scores, through the single pair
  // t = gap, so its neighbours score 0 and the fraction is exactly 0.
  function automatic logic [63:0] roi_beat_data(input int x0, input int gap, input int beat);
    logic [63:0] data;
    int pixel;
    data = 64'd0;
    for (int i = 0; i < 8; i++) begin
      pixel = 8 * (beat % 8) + i;
      if (pixel == x0 - gap || pixel == x0 + gap)
        data[8*i +: 8] = 8'hFF;
    end
    return data;
  endfunction

  // Center in 1/256 pixel, with the FIT flag in bit 32
  function automatic logic [32:0] roi_center(input int x0, input int gap, input int start,
                                             input int window);
    int lane;
    if (gap >= 1 && gap <= window && x0 >= start && x0 <= start + lanes - 1) begin
      lane = x0 - start;
      return {(lane == 0 || lane == lanes - 1), 32'(256 * x0)};
    end
    return {1'b1, 32'(256 * start)};
  endfunction

  function automatic logic [159:0] target_words(input logic [7:0] present, input int start,
                                                input int window, input int serial);
    return masked_target_words(present, 8'h00, start, window, serial);
  endfunction

  // A dropped ROI is present in its target with a center of 0 and no FIT bit
  function automatic logic [159:0] masked_target_words(input logic [7:0] present,
                                                       input logic [7:0] dropped,
                                                       input int start, input int window,
                                                       input int serial);
    int center [0:7];
    logic [7:0] fit;
    logic [32:0] fitted;
    int dx0, dy0, dx1, dy1;
    logic [31:0] overlay_x, overlay_y, tis_x, tis_y;
    fit = 8'd0;
    for (int i = 0; i < 8; i++) begin
      center[i] = 0;
      if (present[i] && !dropped[i]) begin
        fitted = roi_center(roi_x0[i], roi_gap[i], start, window);
        center[i] = fitted[31:0];
        fit[i] = fitted[32];
      end
    end
    dx0 = center[2] - center[0];
    dy0 = center[3] - center[1];
    dx1 = center[6] - center[4];
    dy1 = center[7] - center[5];
    overlay_x = dx0 - dx1;
    overlay_y = dy0 - dy1;
    tis_x = dx0 + dx1;
    tis_y = dy0 + dy1;
    return {tis_y, tis_x, overlay_y, overlay_x, 8'(serial), fit, dropped, ~present};
  endfunction

  // Pattern for the default settings: every ROI scores on a middle lane
  task automatic pattern_default;
    for (int i = 0; i < 8; i++) begin
      roi_x0[i] = 14 + 3 * i;
      roi_gap[i] = 12 - i;
    end
  endtask

  // Pattern for SEARCH_START = search_max and WINDOW = 7. Even ROIs lie
  // beyond the default search range, odd ones use a pair outside WINDOW 7, so
  // a target fitted with the wrong settings gives other words.
  task automatic pattern_alternate;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        roi_x0[i] = search_max + lanes - 3 - i / 2;
        roi_gap[i] = 1 + i / 2;
      end else begin
        roi_x0[i] = search_max + 2 + i;
        roi_gap[i] = 8 + i / 2;
      end
    end
  endtask

  task automatic send_roi(input int index, input logic first_flag);
    for (int beat = 0; beat < 512; beat++) begin
      send_beat({first_flag && beat == 0, 3'(index)}, beat == 511,
                roi_beat_data(roi_x0[index], roi_gap[index], beat));
      if (pix_abort)
        break;
    end
  endtask

  task automatic send_rois(input logic [7:0] present);
    for (int i = 0; i < 8; i++)
      if (present[i] && !pix_abort)
        send_roi(i, 1'b1);
  endtask

  task automatic flush_now;
    wait_input_empty();
    write_expect(ADDR_CONTROL, 32'h1, OKAY);
  endtask

  task automatic wait_words(input int count, input int limit);
    int waited;
    waited = 0;
    while (word_queue.size() < count && waited < limit) begin
      core_tick();
      waited = waited + 1;
    end
  endtask

  // Compares the next five queued words with one or two allowed targets
  task automatic check_choice(input string label, input logic [159:0] first_choice,
                              input logic [159:0] second_choice, output int choice);
    logic [32:0] seen [0:4];
    bit match_first;
    bit match_second;
    choice = 0;
    wait_words(5, 30000);
    if (word_queue.size() < 5) begin
      fail($sformatf("%s: %0d of 5 words arrived", label, word_queue.size()));
      word_queue.delete();
      return;
    end
    match_first = 1;
    match_second = 1;
    for (int i = 0; i < 5; i++) begin
      seen[i] = word_queue.pop_front();
      if (seen[i] !== {i == 4, first_choice[32*i +: 32]})
        match_first = 0;
      if (seen[i] !== {i == 4, second_choice[32*i +: 32]})
        match_second = 0;
    end
    if (!match_first && !match_second)
      for (int i = 0; i < 5; i++)
        fail($sformatf("%s: word %0d expected %0x%08x seen %0x%08x", label, i, i == 4,
                       first_choice[32*i +: 32], seen[i][32], seen[i][31:0]));
    choice = match_first ? 1 : (match_second ? 2 : 0);
    targets_seen = targets_seen + 1;
  endtask

  task automatic check_target(input string label, input logic [159:0] first_choice,
                              input logic [159:0] second_choice);
    int choice;
    check_choice(label, first_choice, second_choice, choice);
  endtask

  task automatic expect_no_words(input string label);
    if (word_queue.size() != 0) begin
      fail($sformatf("%s: %0d unexpected words, first %0x%08x", label, word_queue.size(),
                     word_queue[0][32], word_queue[0][31:0]));
      word_queue.delete();
    end
  endtask

  task automatic wait_beats(input longint count);
    while (pix_beats < count)
      core_tick();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------
  // ROIs of random type and data, one in five framed badly, until stopped at
  // the end of an ROI or aborted at once.
  task automatic random_pixels;
    int index;
    int kind;
    int cut;
    random_pixels_running = 1;
    kind = 0;
    while (!random_stop && !pix_abort) begin
      index = $urandom_range(0, 7);
      kind = $urandom_range(0, 24);
      cut = $urandom_range(1, 510);
      if (kind == 0)
        send_beat({1'b0, 3'(index)}, 1'b0, {$urandom, $urandom});
      else
        for (int beat = 0; beat < 512 && !pix_abort; beat++) begin
          if (kind == 1 && beat == cut) begin
            send_beat({1'b0, 3'(index)}, 1'b1, {$urandom, $urandom});
            break;
          end
          if (kind == 2 && beat == cut) begin
            send_beat({1'b0, 3'(index ^ 3'd4)}, 1'b0, {$urandom, $urandom});
            break;
          end
          if (kind == 3 && beat == cut)
            break;
          send_beat({beat == 0, 3'(index)}, beat == 511 && kind != 4, {$urandom, $urandom});
        end
      if ($urandom_range(0, 3) == 0) begin
        pix_tvalid = 1'b0;
        core_ticks($urandom_range(1, 200));
      end
    end

    // An ROI left open is closed by an early pix_tlast, so the port is idle
    if (kind == 3 && !pix_abort)
      send_beat({1'b0, 3'(index)}, 1'b1, 64'd0);
    random_pixels_running = 0;
  endtask

  task automatic random_csr;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  expected;
    bit          lost;
    int          choice;
    random_csr_running = 1;
    while (!random_stop) begin
      core_ticks($urandom_range(20, 300));
      if (random_stop)
        break;
      choice = $urandom_range(0, 9);
      if (choice <= 2) begin
        value = $urandom_range(0, 15);
        expected = (value >= 1 && value <= 12) ? OKAY : SLVERR;
        csr_write(ADDR_WINDOW, value, 4'hF, response, lost);
      end else if (choice <= 5) begin
        value = $urandom_range(0, 63);
        expected = (value >= 12 && value <= search_max) ? OKAY : SLVERR;
        csr_write(ADDR_SEARCH_START, value, 4'hF, response, lost);
      end else if (choice == 6) begin
        value = $urandom_range(1, 3);
        expected = OKAY;
        csr_write(ADDR_CONTROL, value, 4'hF, response, lost);
      end else begin
        csr_read(ADDR_STATUS, data, response, lost);
        expected = OKAY;
      end
      if (!lost && response !== expected)
        fail($sformatf("random register access %0d: response %b, expected %b", choice,
                       response, expected));
    end
    random_csr_running = 0;
  endtask

  // --------------------------------------------------------------------------
  // Reset run
  // --------------------------------------------------------------------------
  task automatic reset_defaults;
    logic [31:0] config_value;
    read_value(ADDR_CONFIG, config_value);
    lanes = config_value[7:0];
    search_max = 52 - lanes;
    if (lanes < 24 || lanes > 40 || config_value[15:8] != 12 ||
        config_value[23:16] != search_max || config_value[31:24] != 12)
      fail($sformatf("CONFIG reads %08x", config_value));
    read_expect(ADDR_WINDOW, 12, 32'hFFFF_FFFF);
    read_expect(ADDR_SEARCH_START, 12, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 0, ~32'h4);
    read_expect(ADDR_TARGETS, 0, 32'hFFFF_FFFF);
    read_expect(ADDR_DROPS, 0, 32'hFFFF_FFFF);
    read_expect(ADDR_CONTROL, 0, 32'hFFFF_FFFF);
  endtask

  // With test_mode high each reset follows its port without the synchronizer,
  // so a one-cycle pulse acts at the first edge of its own clock.
  task automatic reset_test_mode;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    longint rise_cycle;

    write_expect(ADDR_WINDOW, 5, OKAY);
    core_tick();
    test_mode = 1'b1;
    core_tick();

    // Core domain
    core_rst_n = 1'b0;
    core_tick();
    #(quarter_ns);
    if (pix_tready !== 1'b0)
      fail("test mode: pix_tready still high after the first edge of core reset");
    core_tick();
    core_rst_n = 1'b1;
    core_tick();
    #(quarter_ns);
    if (pix_tready !== 1'b1)
      fail("test mode: pix_tready low after the first edge past core reset");

    // cfg domain, with a read offered as the port rises
    cfg_tick();
    fork
      csr_read(ADDR_WINDOW, data, response, lost);
      begin
        cfg_rst_n = 1'b0;
        cfg_tick();
        cfg_rst_n = 1'b1;
        rise_cycle = cycle;
      end
    join
    shadow_window = 12;
    if (lost || response !== OKAY || data !== 12)
      fail($sformatf("test mode: read after a one-cycle cfg reset: %08x response %b", data,
                     response));
    if (read_taken_cycle > rise_cycle + 6)
      fail($sformatf("test mode: read taken %0d core_clk cycles after cfg reset",
                     read_taken_cycle - rise_cycle));
    core_ticks(8);
    test_mode = 1'b0;
    core_ticks(8);
    read_expect(ADDR_STATUS, 32'h0, ~32'h4);
    read_expect(ADDR_TARGETS, 0, 32'hFFFF_FFFF);
  endtask

  // cfg reset alone in the middle of a target
  task automatic reset_cfg_alone;
    logic [159:0] first_target;
    logic [159:0] second_target;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    longint base;

    write_expect(ADDR_WINDOW, 7, OKAY);
    write_expect(ADDR_SEARCH_START, search_max, OKAY);
    pattern_alternate();
    first_target = target_words(8'hFF, search_max, 7, targets_seen);
    base = pix_beats;
    fork
      send_rois(8'hFF);
      begin
        wait_beats(base + 2 * 512 + 200);
        cfg_tick();
        cfg_reset_pulse(4);
        fork
          csr_write(ADDR_SEARCH_START, 12, 4'hF, response, lost);
          csr_read(ADDR_WINDOW, data, response, lost);
        join
        if (lost || data !== 12)
          fail($sformatf("first read after cfg reset: WINDOW %08x", data));
        read_expect(ADDR_SEARCH_START, 12, 32'hFFFF_FFFF);
      end
    join
    check_target("target open across a cfg reset", first_target, first_target);

    pattern_default();
    second_target = target_words(8'hFF, 12, 12, targets_seen);
    send_rois(8'hFF);
    check_target("first target after a cfg reset", second_target, second_target);
    read_expect(ADDR_TARGETS, targets_seen, 32'hFFFF);
  endtask

  // core reset alone in the middle of a target
  task automatic reset_core_alone;
    logic [159:0] expected;
    longint base;

    write_expect(ADDR_WINDOW, 7, OKAY);
    write_expect(ADDR_SEARCH_START, search_max, OKAY);
    pattern_alternate();
    base = pix_beats;
    fork
      send_rois(8'h0F);
      begin
        wait_beats(base + 3 * 512 + 300);
        core_tick();
        core_reset_pulse(4);
      end
    join
    core_ticks(1500);
    expect_no_words("target cut by core reset");
    targets_seen = 0;
    read_expect(ADDR_TARGETS, 0, 32'hFFFF_FFFF);
    read_expect(ADDR_DROPS, 0, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h80, ~32'h4);
    read_expect(ADDR_WINDOW, 7, 32'hFFFF_FFFF);
    read_expect(ADDR_SEARCH_START, search_max, 32'hFFFF_FFFF);

    expected = target_words(8'hFF, search_max, 7, 0);
    send_rois(8'hFF);
    check_target("first target after a core reset", expected, expected);
  endtask

  // Both resets together, each at its minimum length, with requests held
  // through them
  task automatic reset_both;
    logic [159:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;

    pattern_default();
    send_rois(8'h03);
    cfg_tick();
    fork
      core_reset_pulse(4);
      cfg_reset_pulse(4);
      begin
        core_tick();
        csr_read(ADDR_WINDOW, data, response, lost);
        if (lost || response !== OKAY || data !== 12)
          fail($sformatf("read held through cfg reset: %08x response %b", data, response));
      end
      begin
        core_tick();
        pix_tvalid = 1'b1;
        pix_tuser = 4'h8;
        pix_tlast = 1'b0;
        pix_tdata = roi_beat_data(roi_x0[0], roi_gap[0], 0);
        while (core_rst_n == 1'b0 || pix_tready !== 1'b1)
          core_tick();
        core_tick();
        for (int beat = 1; beat < 512; beat++)
          send_beat({1'b0, 3'd0}, beat == 511, roi_beat_data(roi_x0[0], roi_gap[0], beat));
      end
    join
    core_ticks(200);
    expect_no_words("targets cut by both resets");
    targets_seen = 0;
    for (int i = 1; i < 8; i++)
      send_roi(i, 1'b1);
    expected = target_words(8'hFF, 12, 12, 0);
    check_target("target whose first beat was held through both resets", expected, expected);
  endtask

  // A reset at a random cycle of random traffic
  task automatic reset_random_state(input int which);
    logic [159:0] expected;
    logic [31:0] targets;
    logic [31:0] status;
    int length;

    words_mode = WORDS_DISCARD;
    ready_mode = READY_MIXED;
    gap_percent = 10;
    random_stop = 0;
    pix_abort = 0;
    fork
      random_pixels();
      random_csr();
    join_none
    core_ticks($urandom_range(2000, 9000));
    length = $urandom_range(0, 1) == 0 ? 4 : $urandom_range(4, 12);
    random_stop = 1;
    if (which != 1)
      pix_abort = 1;
    core_tick();
    case (which)
      0: core_reset_pulse(length);
      1: cfg_reset_pulse(length);
      default: fork
        core_reset_pulse(length);
        cfg_reset_pulse(length);
      join
    endcase
    while (random_pixels_running || random_csr_running)
      core_tick();
    pix_abort = 0;
    if (which == 1) begin
      read_expect(ADDR_WINDOW, shadow_window, 32'hFFFF_FFFF);
      read_expect(ADDR_SEARCH_START, shadow_search, 32'hFFFF_FFFF);
      flush_now();
      wait_idle();
      read_value(ADDR_STATUS, status);
      check_backpressure("cfg reset in random traffic", status);
    end else begin
      core_ticks(100);
      read_expect(ADDR_TARGETS, 0, 32'hFFFF_FFFF);
      read_expect(ADDR_DROPS, 0, 32'hFFFF_FFFF);
      read_expect(ADDR_STATUS, 0, STATUS_HELD);
      read_expect(ADDR_WINDOW, shadow_window, 32'hFFFF_FFFF);
      read_expect(ADDR_SEARCH_START, shadow_search, 32'hFFFF_FFFF);
    end
    read_value(ADDR_TARGETS, targets);
    core_ticks(20);
    word_queue.delete();
    words_mode = WORDS_QUEUE;

    write_expect(ADDR_WINDOW, 12, OKAY);
    write_expect(ADDR_SEARCH_START, 12, OKAY);
    pattern_default();
    send_rois(8'h0C);
    flush_now();
    expected = target_words(8'h0C, 12, 12, targets);
    targets_seen = targets;
    check_target($sformatf("target after reset %0d from random traffic", which), expected,
                 expected);
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
  endtask

  // A FLUSH, or FLUSH with CLEAR, and a STATUS read with a cfg reset at each
  // cfg_clk cycle of the transfer
  task automatic reset_cfg_sweep;
    logic [159:0] expected;
    logic [31:0] previous;
    logic [31:0] during;
    logic [31:0] after;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_missed;
    bit read_missed;
    logic [31:0] command;
    logic [159:0] cleared;
    int emitted;
    int acted;
    int held;

    pattern_alternate();
    acted = 0;
    held = 0;
    for (int offset = 0; offset < 7; offset++) begin
      write_expect(ADDR_WINDOW, 7, OKAY);
      write_expect(ADDR_SEARCH_START, search_max, OKAY);
      send_beat(4'h1, 1'b0, 64'd0);
      send_roi(0, 1'b1);
      wait_input_empty();
      core_ticks(1200);
      read_value(ADDR_STATUS, previous);
      if (!previous[STATUS_OPEN] || !previous[STATUS_STRAY])
        fail($sformatf("cfg sweep %0d: STATUS %08x before the FLUSH", offset, previous));
      expected = target_words(8'h01, search_max, 7, targets_seen);
      cleared = target_words(8'h01, search_max, 7, 0);
      command = (offset % 2 == 1) ? 32'h3 : 32'h1;
      cfg_tick();
      fork
        csr_write(ADDR_CONTROL, command, 4'hF, write_response, write_missed);
        csr_read(ADDR_STATUS, during, read_response, read_missed);
        begin
          cfg_ticks(offset);
          cfg_reset_pulse(4);
        end
      join
      if (!write_missed && write_response !== OKAY)
        fail($sformatf("cfg sweep %0d: FLUSH response %b", offset, write_response));
      check_backpressure($sformatf("cfg sweep %0d, before the FLUSH", offset), previous);
      held = held + previous[STATUS_BACKPRESSURE];
      if (!read_missed && (read_response !== OKAY || during[23:16] !== 8'h00 ||
                           during[31:24] !== 8'h00 ||
                           (during[STATUS_BACKPRESSURE] !== previous[STATUS_BACKPRESSURE] &&
                            !(command == 32'h3 && during[STATUS_BACKPRESSURE] === 1'b0))))
        fail($sformatf("cfg sweep %0d: STATUS read %08x response %b", offset, during,
                       read_response));
      core_ticks(1500);
      emitted = word_queue.size();
      read_value(ADDR_STATUS, after);
      if (!write_missed && emitted != 5)
        fail($sformatf("cfg sweep %0d: FLUSH answered but %0d words emitted", offset, emitted));
      if (emitted == 5) begin
        if (after[STATUS_OPEN])
          fail($sformatf("cfg sweep %0d: target emitted but STATUS.OPEN set", offset));
        if (after[STATUS_STRAY] !== (command == 32'h1) ||
            after[STATUS_BACKPRESSURE] !== (command == 32'h1 && previous[STATUS_BACKPRESSURE]))
          fail($sformatf("cfg sweep %0d: FLUSH acted, STATUS %08x after command %0d",
                         offset, after, command));
        if (command == 32'h3) begin
          expected = cleared;
          targets_seen = 0;
        end
        check_target($sformatf("cfg sweep %0d, command acted", offset), expected, expected);
        acted = acted + 1;
      end else if (emitted == 0) begin
        if (!after[STATUS_OPEN] || !after[STATUS_STRAY] ||
            after[STATUS_BACKPRESSURE] !== previous[STATUS_BACKPRESSURE])
          fail($sformatf("cfg sweep %0d: FLUSH lost but STATUS %08x", offset, after));
        write_expect(ADDR_CONTROL, 32'h1, OKAY);
        check_target($sformatf("cfg sweep %0d, command lost", offset), expected, expected);
      end else begin
        fail($sformatf("cfg sweep %0d: %0d words after FLUSH", offset, emitted));
        word_queue.delete();
      end
      read_expect(ADDR_WINDOW, 12, 32'hFFFF_FFFF);
      read_expect(ADDR_SEARCH_START, 12, 32'hFFFF_FFFF);
      read_expect(ADDR_TARGETS, targets_seen, 32'hFFFF_FFFF);
    end
    $display("cfg reset across a FLUSH: acted at %0d of 7 offsets, BACKPRESSURE set before %0d",
             acted, held);
  endtask

  // A cfg reset at each core_clk cycle around the opening of a target. The
  // target takes either the written settings or the defaults, never a mix.
  task automatic reset_cfg_at_open;
    logic [159:0] written;
    logic [159:0] defaults;
    int choice;
    int took_written;
    int took_defaults;

    pattern_alternate();
    took_written = 0;
    took_defaults = 0;
    for (int offset = -8; offset < 8; offset++) begin
      write_expect(ADDR_WINDOW, 7, OKAY);
      write_expect(ADDR_SEARCH_START, search_max, OKAY);
      written = target_words(8'h03, search_max, 7, targets_seen);
      defaults = target_words(8'h03, 12, 12, targets_seen);
      fork
        begin
          core_ticks(8);
          send_rois(8'h03);
        end
        begin
          core_ticks(8 + offset);
          cfg_reset_pulse(4);
        end
      join
      flush_now();
      check_choice($sformatf("cfg reset at offset %0d from a target's first beat", offset),
                   written, defaults, choice);
      if (choice == 1)
        took_written = took_written + 1;
      if (choice == 2)
        took_defaults = took_defaults + 1;
    end
    $display("cfg reset at a target's opening: %0d took the written settings, %0d the defaults",
             took_written, took_defaults);
  endtask

  // A FLUSH and a STATUS read with a core reset at each core_clk cycle of the
  // transfer. The next ROI is offered as the reset ends, so a FLUSH that the
  // core takes after its reset may legally close a target of that ROI alone.
  task automatic reset_core_sweep;
    logic [159:0] flushed;
    logic [159:0] joined;
    logic [159:0] alone;
    logic [159:0] second;
    logic [31:0] previous;
    logic [31:0] emitted_status;
    logic [31:0] during;
    logic [31:0] targets_after;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_missed;
    bit read_missed;
    int prefix_count;
    int choice;
    int words_before;
    int split;

    write_expect(ADDR_WINDOW, 7, OKAY);
    write_expect(ADDR_SEARCH_START, search_max, OKAY);
    pattern_alternate();
    words_before = 0;
    split = 0;
    for (int offset = 0; offset < 12; offset++) begin
      send_roi(0, 1'b1);
      wait_input_empty();
      core_ticks(900);
      read_value(ADDR_STATUS, previous);
      emitted_status = (previous & ~32'h0000_FF00) | 32'h0000_FE20;
      flushed = target_words(8'h01, search_max, 7, targets_seen);
      cfg_tick();
      fork
        csr_write(ADDR_CONTROL, 32'h1, 4'hF, write_response, write_missed);
        csr_read(ADDR_STATUS, during, read_response, read_missed);
        begin
          core_ticks(offset);
          core_reset_pulse(4);
          prefix_count = word_queue.size();
          fork
            begin
              send_roi(1, 1'b1);
              send_roi(2, 1'b1);
            end
            begin
              core_ticks(8);
              read_value(ADDR_TARGETS, targets_after);
            end
          join
        end
      join
      if (write_missed || write_response !== OKAY)
        fail($sformatf("core sweep %0d: FLUSH response %b", offset, write_response));
      if (read_missed || read_response !== OKAY ||
          ((during & STATUS_HELD) !== (previous & STATUS_HELD) &&
           (during & STATUS_HELD) !== (emitted_status & STATUS_HELD) &&
           (during & STATUS_HELD) !== 0))
        fail($sformatf("core sweep %0d: STATUS read %08x, previous %08x", offset, during,
                       previous));
      if (targets_after !== 0)
        fail($sformatf("core sweep %0d: TARGETS %08x after core reset", offset,
                       targets_after));

      // Words of the flushed target that left before the reset
      words_before = words_before + prefix_count;
      for (int i = 0; i < prefix_count; i++)
        if (i >= 5 || word_queue[0] !== {i == 4, flushed[32*i +: 32]}) begin
          fail($sformatf("core sweep %0d: word %0d before the reset %0x%08x", offset, i,
                         word_queue[0][32], word_queue[0][31:0]));
          void'(word_queue.pop_front());
        end else
          void'(word_queue.pop_front());

      targets_seen = 0;
      flush_now();
      joined = target_words(8'h06, search_max, 7, 0);
      alone = target_words(8'h02, search_max, 7, 0);
      check_choice($sformatf("core sweep %0d, target after the reset", offset), joined, alone,
                   choice);
      if (choice == 2) begin
        split = split + 1;
        if (prefix_count != 0)
          fail($sformatf("core sweep %0d: FLUSH acted previous and after the reset", offset));
        second = target_words(8'h04, search_max, 7, 1);
        check_target($sformatf("core sweep %0d, second target after the reset", offset),
                     second, second);
      end
      expect_no_words($sformatf("core sweep %0d", offset));
    end
    $display("core reset across a FLUSH: %0d words left before the resets, %0d FLUSHes acted after",
             words_before, split);
  endtask

  task automatic run_resets;
    words_mode = WORDS_QUEUE;
    targets_seen = 0;
    reset_defaults();
    reset_test_mode();
    reset_cfg_alone();
    reset_core_alone();
    reset_both();
    for (int which = 0; which < 3; which++)
      reset_random_state((which + seed) % 3);
    reset_cfg_sweep();
    reset_cfg_at_open();
    reset_core_sweep();

    // Both resets at their minimum length, then a case from the first cycle
    cfg_tick();
    fork
      core_reset_pulse(4);
      cfg_reset_pulse(4);
    join_any
    play_case("short");
    while (!cfg_rst_n)
      core_tick();
  endtask

  // --------------------------------------------------------------------------
  // FLUSH against a first beat
  // --------------------------------------------------------------------------
  // The order of a FLUSH and a first beat in the input buffer is free, so each
  // step of the sweep accepts two outcomes. Either the FLUSH acts first and the
  // swept ROI goes to the next target, or the ROI is taken first and stays in
  // the flushed one. A target is given as {present, dropped}.
  localparam int SWEEP_DELAYS = 32;

  logic [15:0] outcome_flush [0:2][0:2];
  logic [15:0] outcome_roi   [0:2][0:2];
  int          outcome_flush_count [0:2];
  int          outcome_roi_count   [0:2];

  task automatic sweep_outcomes;
    // No open target, ROI 0 swept, ROIs 1 and 2 dropped after it
    outcome_flush[0][0] = 16'h07_06;
    outcome_flush_count[0] = 1;
    outcome_roi[0][0] = 16'h01_00;
    outcome_roi[0][1] = 16'h06_06;
    outcome_roi_count[0] = 2;

    // Target of a dropped ROI 0 open, ROI 1 swept, which joins it
    outcome_flush[1][0] = 16'h01_01;
    outcome_flush[1][1] = 16'h0E_0C;
    outcome_flush_count[1] = 2;
    outcome_roi[1][0] = 16'h03_01;
    outcome_roi[1][1] = 16'h0C_0C;
    outcome_roi_count[1] = 2;

    // Target of a dropped ROI 0 open, ROI 0 swept, which repeats it
    outcome_flush[2][0] = 16'h01_01;
    outcome_flush[2][1] = 16'h07_06;
    outcome_flush_count[2] = 2;
    outcome_roi[2][0] = 16'h01_01;
    outcome_roi[2][1] = 16'h01_00;
    outcome_roi[2][2] = 16'h06_06;
    outcome_roi_count[2] = 3;
  endtask

  function automatic bit queue_matches(input logic [15:0] targets [0:2], input int count,
                                       input int serial);
    logic [159:0] words;
    if (word_queue.size() != 5 * count)
      return 0;
    for (int t = 0; t < count; t++) begin
      words = masked_target_words(targets[t][15:8], targets[t][7:0], 12, 12, serial + t);
      for (int i = 0; i < 5; i++)
        if (word_queue[5 * t + i] !== {i == 4, words[32*i +: 32]})
          return 0;
    end
    return 1;
  endfunction

  task automatic flush_sweep;
    logic [31:0] config_value;
    logic [31:0] drops;
    logic [1:0]  response;
    logic [15:0] last_target;
    bit          lost;
    bit          flush_first;
    bit          roi_first;
    longint      offer_cycle;
    longint      seventh_cycle;
    longint      answer_cycle;
    longint      taken_cycle;
    int          swept_type;
    int          drops_expected;
    int          took_flush;
    int          took_roi;
    int          forced_flush;
    int          forced_roi;
    string       label;

    words_mode = WORDS_QUEUE;
    word_queue.delete();
    gap_percent = 0;
    response_delay_max = 0;
    read_value(ADDR_CONFIG, config_value);
    lanes = config_value[7:0];
    write_expect(ADDR_WINDOW, 12, OKAY);
    write_expect(ADDR_SEARCH_START, 12, OKAY);
    read_value(ADDR_TARGETS, config_value);
    targets_seen = config_value[15:0];
    read_value(ADDR_DROPS, drops);
    drops_expected = drops[15:0];
    pattern_default();
    sweep_outcomes();

    for (int scenario = 0; scenario < 3; scenario++) begin
      took_flush = 0;
      took_roi = 0;
      forced_flush = 0;
      forced_roi = 0;
      swept_type = (scenario == 1) ? 1 : 0;
      for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
        label = $sformatf("FLUSH sweep %0d, delay %0d", scenario, delay);
        if (scenario != 0) begin
          send_beat(4'h8, 1'b1, 64'd0);
          drops_expected = drops_expected + 1;
        end
        wait_input_empty();

        // The write starts 14 core_clk cycles after this point, the ROI
        // after the delay.
        cfg_tick();
        fork
          begin
            cfg_ticks(6);
            csr_write(ADDR_CONTROL, 32'h1, 4'hF, response, lost);
            answer_cycle = cycle;
            taken_cycle = write_taken_cycle;
            if (lost || response !== OKAY)
              fail($sformatf("%s: FLUSH response %b", label, response));
          end
          begin
            core_ticks(delay);
            offer_cycle = cycle;
            for (int beat = 0; beat < 512; beat++) begin
              send_beat({beat == 0, 3'(swept_type)}, beat == 511,
                        roi_beat_data(roi_x0[swept_type], roi_gap[swept_type], beat));
              if (beat == 6)
                seventh_cycle = cycle;
            end
          end
        join
        send_beat({1'b1, 3'(swept_type + 1)}, 1'b1, 64'd0);
        send_beat({1'b1, 3'(swept_type + 2)}, 1'b1, 64'd0);
        drops_expected = drops_expected + 2;
        flush_now();
        wait_idle();
        core_ticks(40);

        // Which order the engine took, and whether the timing forced one
        flush_first = queue_matches(outcome_flush[scenario], outcome_flush_count[scenario],
                                    targets_seen);
        roi_first = queue_matches(outcome_roi[scenario], outcome_roi_count[scenario],
                                  targets_seen);
        if (!flush_first && !roi_first) begin
          fail($sformatf("%s: %0d words fit neither order", label, word_queue.size()));
          for (int i = 0; i < word_queue.size() && i < 15; i++)
            $display("  word %0d: %0x%08x", i, word_queue[i][32], word_queue[i][31:0]);
        end
        if (offer_cycle >= answer_cycle) begin
          forced_flush = forced_flush + 1;
          if (!flush_first)
            fail($sformatf("%s: first beat offered after the FLUSH response, yet in the flushed target",
                           label));
        end
        if (taken_cycle > seventh_cycle) begin
          forced_roi = forced_roi + 1;
          if (!roi_first)
            fail($sformatf("%s: FLUSH taken after the ROI's seventh beat, yet the ROI left its target",
                           label));
        end

        if (flush_first) begin
          took_flush = took_flush + 1;
          targets_seen = targets_seen + outcome_flush_count[scenario];
          last_target = outcome_flush[scenario][outcome_flush_count[scenario] - 1];
        end else if (roi_first) begin
          took_roi = took_roi + 1;
          targets_seen = targets_seen + outcome_roi_count[scenario];
          last_target = outcome_roi[scenario][outcome_roi_count[scenario] - 1];
        end
        word_queue.delete();
        read_expect(ADDR_STATUS, {8'h00, last_target[7:0], ~last_target[15:8], 8'h00},
                    32'h00FF_FF03);
        read_expect(ADDR_TARGETS, targets_seen, 32'hFFFF);
      end
      read_expect(ADDR_DROPS, drops_expected, 32'hFFFF);
      if (forced_flush == 0 || forced_roi == 0)
        fail($sformatf("FLUSH sweep %0d: the delays do not reach both forced orders", scenario));
      $display("FLUSH sweep %0d: ROI after the FLUSH at %0d delays (%0d forced), in the flushed target at %0d (%0d forced)",
               scenario, took_flush, forced_flush, took_roi, forced_roi);
    end
  endtask

  // --------------------------------------------------------------------------
  // Result backpressure
  // --------------------------------------------------------------------------
  // Targets of ROIs 0 and 1 with the default pattern, closed by FLUSH
  task automatic backpressure_target(input string label);
    logic [159:0] expected;
    expected = target_words(8'h03, 12, 12, targets_seen);
    send_rois(8'h03);
    flush_now();
    check_target(label, expected, expected);
    wait_idle();
  endtask

  task automatic expect_backpressure(input string label, input bit value,
                                     input bit all_cleared);
    logic [31:0] status;
    read_value(ADDR_STATUS, status);
    if (status[STATUS_BACKPRESSURE] !== value)
      fail($sformatf("%s: STATUS %08x, BACKPRESSURE expected %0d", label, status, value));
    if (all_cleared && (status & STATUS_HELD) !== 0)
      fail($sformatf("%s: STATUS %08x, sticky bits and masks expected clear", label, status));
    check_backpressure(label, status);
  endtask

  task automatic run_backpressure;
    longint stalls;
    logic [31:0] data;

    words_mode = WORDS_QUEUE;
    targets_seen = 0;
    pattern_default();
    expect_backpressure("after power-on reset", 0, 1);

    // res_tready falls only while res_tvalid is low
    ready_mode = READY_IDLE;
    backpressure_target("target with res_tready low between words");
    backpressure_target("second target with res_tready low between words");
    if (res_stalls != 0)
      fail($sformatf("bench: %0d stalled edges with res_tready low between words", res_stalls));
    expect_backpressure("no stalled edge", 0, 0);

    // Exactly one stalled edge
    ready_mode = READY_ALWAYS;
    stalls = res_stalls;
    hold_word = 1;
    backpressure_target("target with one stalled edge");
    if (res_stalls != stalls + 1)
      fail($sformatf("bench: %0d stalled edges, not one", res_stalls - stalls));
    expect_backpressure("after one stalled edge", 1, 0);

    ready_mode = READY_IDLE;
    core_ticks(2000);
    expect_backpressure("2000 idle cycles after the stall", 1, 0);
    backpressure_target("target after the stall");
    expect_backpressure("a target after the stall", 1, 0);

    // cfg reset keeps it
    write_expect(ADDR_WINDOW, 5, OKAY);
    cfg_tick();
    cfg_reset_pulse(4);
    read_value(ADDR_WINDOW, data);
    if (data !== 12)
      fail($sformatf("cfg reset not seen: WINDOW %08x", data));
    expect_backpressure("after a cfg reset", 1, 0);

    // CLEAR clears it, and words without a stall leave it clear
    write_expect(ADDR_CONTROL, 32'h2, OKAY);
    targets_seen = 0;
    expect_backpressure("after CLEAR", 0, 1);
    core_ticks(1000);
    expect_backpressure("1000 idle cycles after CLEAR", 0, 0);
    backpressure_target("target after CLEAR");
    expect_backpressure("a target after CLEAR", 0, 0);

    // core reset clears it
    ready_mode = READY_ALWAYS;
    hold_word = 1;
    backpressure_target("target with one stalled edge before a core reset");
    expect_backpressure("second stalled edge", 1, 0);
    core_tick();
    core_reset_pulse(4);
    core_ticks(8);
    targets_seen = 0;
    expect_backpressure("after a core reset", 0, 1);
    ready_mode = READY_IDLE;
    backpressure_target("target after a core reset");
    expect_backpressure("a target after a core reset", 0, 0);
    ready_mode = READY_ALWAYS;
  endtask

  // --------------------------------------------------------------------------
  // DROPS saturation
  // --------------------------------------------------------------------------
  // A one-beat ROI is dropped as the writer takes it, so DROPS reaches 65535
  // at one ROI a cycle. Sent in type order, every eighth closes a target of
  // eight dropped ROIs.
  localparam int DROPS_MAX    = 65535;
  localparam int CLEAR_DELAYS = 24;

  int drop_type;
  int drop_targets;
  int drops_count;

  // The RTL of releases before 1.3 wraps DROPS at 65536, and the layouts of
  // release 1.2 are judged with +drops_wrap.
  bit drops_wrap = $test$plusargs("drops_wrap");

  task automatic send_drops(input int count);
    for (int i = 0; i < count; i++) begin
      send_beat({1'b1, 3'(drop_type)}, 1'b1, 64'd0);
      if (drop_type == 7)
        drop_targets = drop_targets + 1;
      drop_type = (drop_type + 1) % 8;
      if (drops_wrap)
        drops_count = (drops_count + 1) % (DROPS_MAX + 1);
      else if (drops_count < DROPS_MAX)
        drops_count = drops_count + 1;
    end
  endtask

  task automatic check_drop_targets(input string label);
    logic [159:0] expected;
    logic [32:0] word;
    wait_words(5 * drop_targets, 30000);
    if (word_queue.size() != 5 * drop_targets) begin
      fail($sformatf("%s: %0d words for %0d targets", label, word_queue.size(), drop_targets));
      word_queue.delete();
      drop_targets = 0;
      return;
    end
    for (int t = 0; t < drop_targets; t++) begin
      expected = masked_target_words(8'hFF, 8'hFF, 12, 12, targets_seen);
      for (int i = 0; i < 5; i++) begin
        word = word_queue.pop_front();
        if (word !== {i == 4, expected[32*i +: 32]})
          fail($sformatf("%s: target %0d word %0d expected %0x%08x seen %0x%08x", label,
                         targets_seen, i, i == 4, expected[32*i +: 32], word[32], word[31:0]));
      end
      targets_seen = targets_seen + 1;
    end
    drop_targets = 0;
  endtask

  task automatic expect_drops(input string label, input int value);
    logic [31:0] data;
    if (!drops_wrap && value != drops_count)
      fail($sformatf("bench: %s: %0d drops counted, %0d given", label, drops_count, value));
    wait_input_empty();
    read_value(ADDR_DROPS, data);
    if (data !== drops_count)
      fail($sformatf("%s: DROPS %08x, expected %0d", label, data, drops_count));
  endtask

  // A one-beat ROI of type 0 is offered the given number of cycles after a
  // common point, and a CLEAR is written from 14 cycles after it. The cycle
  // in which CLEAR acts is not seen at the ports, so STATUS.DROPPED tells on
  // which side of it the drop fell, and DROPS must agree.
  task automatic clear_trial(input string label, input int delay, output bit after);
    logic [159:0] expected;
    logic [31:0] status;
    logic [31:0] drops;

    wait_idle();
    cfg_tick();
    fork
      begin
        cfg_ticks(6);
        write_expect(ADDR_CONTROL, 32'h2, OKAY);
      end
      begin
        core_ticks(delay);
        send_beat(4'h8, 1'b1, 64'd0);
      end
    join
    targets_seen = 0;
    flush_now();
    expected = masked_target_words(8'h01, 8'h01, 12, 12, 0);
    check_target(label, expected, expected);
    wait_idle();
    read_value(ADDR_STATUS, status);
    read_value(ADDR_DROPS, drops);
    after = status[STATUS_DROPPED];
    if (drops !== {31'd0, after})
      fail($sformatf("%s: DROPS %08x with STATUS %08x", label, drops, status));
    if ((status & ~(32'h1 << STATUS_DROPPED)) !== 32'h0001_FE24)
      fail($sformatf("%s: STATUS %08x, expected 0001fe24 apart from DROPPED", label, status));
    read_expect(ADDR_TARGETS, 1, 32'hFFFF_FFFF);
    drops_count = after;
  endtask

  task automatic clear_sweep(output int boundary);
    bit after;
    boundary = -1;
    for (int delay = 0; delay < CLEAR_DELAYS; delay++) begin
      clear_trial($sformatf("CLEAR sweep, delay %0d", delay), delay, after);
      if (after && boundary < 0)
        boundary = delay;
      else if (!after && boundary >= 0)
        fail($sformatf("CLEAR sweep: drop counted after the CLEAR at delay %0d, before it at %0d",
                       boundary, delay));
    end
    if (boundary < 1) begin
      fail("CLEAR sweep: the delays do not reach both sides of the CLEAR");
      boundary = 1;
    end
    $display("CLEAR sweep: a one-beat ROI offered at delay %0d or later counts after the CLEAR",
             boundary);
  endtask

  task automatic run_drops;
    logic [31:0] data;
    int boundary;
    bit after;

    words_mode = WORDS_QUEUE;
    word_queue.delete();
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    response_delay_max = 0;
    drop_type = 0;
    drop_targets = 0;

    // Cycle in which CLEAR acts
    clear_sweep(boundary);

    // Up to 65535 and held there
    wait_idle();
    write_expect(ADDR_CONTROL, 32'h2, OKAY);
    targets_seen = 0;
    drops_count = 0;
    send_drops(65534);
    expect_drops("65534 one-beat ROIs", 65534);
    send_drops(1);
    expect_drops("65535 one-beat ROIs", 65535);
    send_drops(1);
    expect_drops("one drop over 65535", 65535);
    send_drops(16);
    expect_drops("17 drops over 65535", 65535);
    check_drop_targets("targets up to 65535 drops");
    wait_idle();
    read_expect(ADDR_STATUS, 32'h00FF_0014, 32'hFFFF_FFFF);
    read_expect(ADDR_TARGETS, targets_seen, 32'hFFFF_FFFF);

    // cfg reset keeps it
    write_expect(ADDR_WINDOW, 5, OKAY);
    cfg_tick();
    cfg_reset_pulse(4);
    read_value(ADDR_WINDOW, data);
    if (data !== 12)
      fail($sformatf("cfg reset not seen: WINDOW %08x", data));
    expect_drops("held DROPS after a cfg reset", 65535);
    read_expect(ADDR_TARGETS, targets_seen, 32'hFFFF_FFFF);

    // CLEAR at 65535, the last drop in the cycle before it
    clear_trial("CLEAR at 65535, drop the cycle before", boundary - 1, after);
    if (after)
      fail("CLEAR at 65535: the drop of the cycle before counted after the CLEAR");
    send_drops(8);
    expect_drops("8 drops after CLEAR", 8);
    check_drop_targets("target after CLEAR");

    // CLEAR at 65535 with a drop in its own cycle
    send_drops(65527);
    expect_drops("65535 drops again", 65535);
    send_drops(1);
    expect_drops("one drop over 65535 again", 65535);
    check_drop_targets("targets up to 65535 drops again");
    clear_trial("CLEAR at 65535, drop in the same cycle", boundary, after);
    if (!after)
      fail("CLEAR at 65535: the drop of the CLEAR's cycle counted before it");
    send_drops(8);
    expect_drops("9 drops after CLEAR", 9);
    check_drop_targets("target after the second CLEAR");

    // core reset clears it
    send_drops(65528);
    expect_drops("65535 drops a third time", 65535);
    check_drop_targets("targets up to 65535 drops a third time");
    wait_idle();
    core_tick();
    core_reset_pulse(4);
    core_ticks(8);
    targets_seen = 0;
    drops_count = 0;
    expect_drops("after a core reset", 0);
    read_expect(ADDR_TARGETS, 0, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h0, ~32'h4);
    send_drops(8);
    expect_drops("8 drops after a core reset", 8);
    check_drop_targets("target after a core reset");
    core_ticks(100);
    expect_no_words("after the DROPS steps");
  endtask

  // --------------------------------------------------------------------------
  // INPUT_EMPTY with an ROI half written
  // --------------------------------------------------------------------------
  // The input pauses inside ROI 0. Every accepted beat has then been taken by
  // the writer, so INPUT_EMPTY reads 1 before the ROI has ended.
  task automatic run_input_empty;
    logic [31:0]  status;
    logic [159:0] expected;
    int           pause [0:3];

    pause = '{1, 2, 256, 511};
    words_mode = WORDS_QUEUE;
    word_queue.delete();
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    response_delay_max = 0;
    pattern_default();
    wait_idle();
    write_expect(ADDR_WINDOW, 12, OKAY);
    write_expect(ADDR_SEARCH_START, 12, OKAY);
    foreach (pause[p]) begin
      expected = target_words(8'h01, 12, 12, targets_seen);
      for (int beat = 0; beat < 512; beat++) begin
        if (beat == pause[p]) begin
          core_ticks(200);
          read_value(ADDR_STATUS, status);
          if (!status[STATUS_INPUT_EMPTY])
            fail($sformatf("ROI paused after %0d beats: STATUS %08x, INPUT_EMPTY expected 1",
                           pause[p], status));
        end
        send_beat({beat == 0, 3'd0}, beat == 511, roi_beat_data(roi_x0[0], roi_gap[0], beat));
      end
      flush_now();
      check_target($sformatf("ROI paused after %0d beats", pause[p]), expected, expected);
      wait_idle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic report_target_cycles;
    longint span;
    int count;
    count = last_word_cycle.size();
    if (count < 2) begin
      fail($sformatf("only %0d targets for the throughput figure", count));
      return;
    end
    span = last_word_cycle[count - 1] - last_word_cycle[0];
    $display("FIGURE target_cycles %0d", span / (count - 1));
    if (span / (count - 1) > 10500)
      fail($sformatf("%0d cycles a target, over 10500", span / (count - 1)));
  endtask

  initial begin
    errors = 0;
    progress_cycle = 0;
    pix_beats = 0;
    words_mode = WORDS_DISCARD;
    words_received = 0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    ready_low_run = 0;
    ready_was_low = 0;
    gap_percent = 0;
    gap_max = 3;
    pix_abort = 0;
    pix_pending = 0;
    write_busy = 0;
    read_busy = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    write_lost = 0;
    read_lost = 0;
    aw_pending = 0;
    ar_pending = 0;
    write_taken_cycle = 0;
    read_taken_cycle = 0;
    response_delay_max = 0;
    shadow_window = 12;
    shadow_search = 12;
    core_fall_count = 0;
    core_rise_count = 99;
    core_low_prev = 0;
    core_window = 0;
    cfg_fall_count = 0;
    cfg_rise_count = 99;
    cfg_low_prev = 0;
    cfg_window = 0;
    xcheck_on = 0;
    cfg_resets_seen = 0;
    res_prev_checked = 0;
    hold_word = 0;
    res_stalls = 0;
    stall_mark = 0;
    stall_mark_known = 1;
    random_stop = 0;
    random_pixels_running = 0;
    random_csr_running = 0;

    pix_tvalid = 1'b0;
    pix_tdata = 64'd0;
    pix_tlast = 1'b0;
    pix_tuser = 4'd0;
    res_tready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = 8'd0;
    csr_wvalid = 1'b0;
    csr_wdata = 32'd0;
    csr_wstrb = 4'd0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = 8'd0;
    csr_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));

    power_on_reset();

    case (test_name)
      "workload": begin
        play_case("workload");
        report_target_cycles();
      end
      "random": begin
        gap_percent = 15;
        gap_max = 6;
        response_delay_max = 2;
        ready_mode = $test$plusargs("single") ? READY_SINGLE : READY_MIXED;
        play_case("random");
      end
      "dr1", "dr3":
        play_case(test_name);
      "dr4", "framing", "csr", "peaks": begin
        gap_percent = 10;
        response_delay_max = 2;
        ready_mode = READY_MIXED;
        play_case(test_name);
        if (test_name == "dr4")
          flush_sweep();
      end
      "reset":
        run_resets();
      "backpressure": begin
        run_backpressure();
        run_drops();
        run_input_empty();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    core_ticks(4);
    finish_run();
  end

endmodule
