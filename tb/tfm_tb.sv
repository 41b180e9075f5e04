// ============================================================================
// tfm_tb.sv  Self-checking testbench of tfm_top
// ============================================================================
module tfm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [19:0] ADDR_CTRL       = 20'h00000;
  localparam logic [19:0] ADDR_STATUS     = 20'h00004;
  localparam logic [19:0] ADDR_START_BIN  = 20'h00008;
  localparam logic [19:0] ADDR_ROWS       = 20'h0000C;
  localparam logic [19:0] ADDR_LAYER1_ROW = 20'h00010;
  localparam logic [19:0] ADDR_LAYER2_ROW = 20'h00014;
  localparam logic [19:0] ADDR_ID         = 20'h0001C;
  localparam logic [19:0] ADDR_TWIDDLE    = 20'h20000;
  localparam logic [19:0] ADDR_TABLE      = 20'h40000;
  localparam logic [19:0] ADDR_TABLE_ALL  = 20'h60000;
  localparam logic [31:0] ID_VALUE        = 32'h54464D02;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_ERROR  = 1;
  localparam int RESP_EITHER = 2;

  localparam int STATUS_ACK     = 1;
  localparam int STATUS_BUSY    = 2;
  localparam int STATUS_FRAMING = 4;
  localparam int STATUS_DROPPED = 8;
  localparam int STATUS_SEEN    = 16;

  localparam logic [31:0] STATUS_RESERVED = 32'hFFFFFFE0;

  // first transfer answered OKAY after a core or fabric reset
  localparam int REOPEN_WAIT   = 0;
  localparam int REOPEN_STATUS = 1;
  localparam int REOPEN_OTHER  = 2;

  localparam int HOST_WORDS  = 16384;
  localparam int MAX_SHOTS   = 32;
  localparam int CREDITS     = 6;
  localparam longint SHOT_CYCLES = 60000;

  // CTRL chains of the host run
  localparam int CHAINS        = 32;
  localparam int CHAIN_CTRL    = 10;
  localparam int CHAIN_SPACING = 127;

  // reset sweeps around a clear of STATUS[4], in fabric cycles before and
  // after the end of the write's data phase
  localparam int SWEEP_BEFORE = 8;
  localparam int SWEEP_AFTER  = 3;

  // core reset seen at the stream ports after its synchroniser and pipeline
  localparam int CORE_RESET_LATENCY = 8;

  // throughput and fill of a 64-row shot (Specification, section 4)
  localparam longint ROW_CYCLES  = 256;
  localparam longint FILL_CYCLES = 15845;

  // minimum reset lengths
  localparam real CORE_RESET_NS   = 26.7;
  localparam real FABRIC_RESET_NS = 26.7;
  localparam real PASS_RESET_NS   = 10.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real core_period   = 0.714;
  real fabric_period = 3.333;
  real pass_period   = 2.5;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic pass_clk     = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic pass_rst_n   = 1'b0;

  longint core_cycle = 0;

  // times of the last and next edge of each clock, to keep reset edges off them
  realtime core_last   = -1.0;
  realtime core_next   = 0.0;
  realtime fabric_last = -1.0;
  realtime fabric_next = 0.0;
  realtime pass_last   = -1.0;
  realtime pass_next   = 0.0;

  // half periods in whole picoseconds, the second half taking any odd one
  function automatic real half_period(input real period, input bit second);
    int total;
    total = int'(period * 1000.0);
    return real'(second ? total - total / 2 : total / 2) / 1000.0;
  endfunction

  initial begin
    bit second;
    second = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      core_next = $realtime + half_period(core_period, second);
      #(half_period(core_period, second));
      core_clk  = ~core_clk;
      core_last = $realtime;
      second    = ~second;
    end
  end

  initial begin
    bit second;
    second = 1'b0;
    #0.301;
    forever begin
      fabric_next = $realtime + half_period(fabric_period, second);
      #(half_period(fabric_period, second));
      fabric_clk  = ~fabric_clk;
      fabric_last = $realtime;
      second      = ~second;
    end
  end

  initial begin
    bit second;
    second = 1'b0;
    #0.707;
    forever begin
      pass_next = $realtime + half_period(pass_period, second);
      #(half_period(pass_period, second));
      pass_clk  = ~pass_clk;
      pass_last = $realtime;
      second    = ~second;
    end
  end

  function automatic bit near(input realtime a, input realtime b);
    return (a > b ? a - b : b - a) < 0.0005;
  endfunction

  // A reset that changes in the time step of a clock edge is seen old by some
  // flops and new by others in Verilator, so reset edges are moved 1 ps away.
  task automatic off_edge();
    while (near($realtime, core_last) || near($realtime, core_next) ||
           near($realtime, fabric_last) || near($realtime, fabric_next) ||
           near($realtime, pass_last) || near($realtime, pass_next))
      #0.001;
  endtask

  longint fabric_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // The raw-capture partners may send from the fourth pass_clk edge after
  // pass_rst_n rises, because the link has no ready to hold off a word sent
  // while its own synchronised reset is still active.
  logic [2:0] pass_partner_sync = 3'b111;
  logic       pass_partner_rst_n;

  always @(posedge pass_clk)
    pass_partner_sync <= {pass_partner_sync[1:0], pass_rst_n};

  assign pass_partner_rst_n = pass_partner_sync[2];

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [255:0] ascan_tdata;
  logic         ascan_tvalid;
  logic         ascan_tlast;
  logic         ascan_tready;
  logic [63:0]  image_tdata;
  logic         image_tvalid;
  logic         image_tlast;
  logic         image_tready;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [19:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [511:0] pass_in_data;
  logic         pass_in_valid;
  logic         pass_in_credit;
  logic [511:0] pass_out_data;
  logic         pass_out_valid;
  logic         pass_out_credit;

  tfm_top dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .pass_clk        (pass_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .pass_rst_n      (pass_rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .ascan_tdata     (ascan_tdata),
    .ascan_tvalid    (ascan_tvalid),
    .ascan_tlast     (ascan_tlast),
    .ascan_tready    (ascan_tready),
    .image_tdata     (image_tdata),
    .image_tvalid    (image_tvalid),
    .image_tlast     (image_tlast),
    .image_tready    (image_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .pass_in_data    (pass_in_data),
    .pass_in_valid   (pass_in_valid),
    .pass_in_credit  (pass_in_credit),
    .pass_out_data   (pass_out_data),
    .pass_out_valid  (pass_out_valid),
    .pass_out_credit (pass_out_credit)
  );

  // ==========================================================================
  // Bench models and checkers
  // ==========================================================================
  int ahb_errors;
  int ahb_protocol_errors;
  int ascan_protocol_errors;
  int image_protocol_errors;
  int image_errors;
  int frontend_errors;
  int dma_errors;
  int pass_errors;
  int frontend_credits;
  int dma_held;

  // The master normally follows fabric_rst_n. The fabric reset sweep holds it
  // out of reset, so that transfers meet the reset as they do from a master
  // on another reset (every one answered ERROR).
  logic master_hold = 1'b0;
  logic master_rst_n;

  assign master_rst_n = fabric_rst_n | master_hold;

  ahb_master u_ahb (
    .clk         (fabric_clk),
    .rst_n       (master_rst_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .error_count (ahb_errors)
  );

  ahb_checker u_ahb_checker (
    .clk         (fabric_clk),
    .rst_n       (master_rst_n),
    .hsel        (ahb_hsel),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .error_count (ahb_protocol_errors)
  );

  // write wait states on the bus
  logic write_phase = 1'b0;
  int   write_waits = 0;

  always @(posedge fabric_clk)
    if (!master_rst_n) begin
      write_phase <= 1'b0;
    end else begin
      if (write_phase && !ahb_hreadyout && !ahb_hresp)
        write_waits <= write_waits + 1;
      if (ahb_hready)
        write_phase <= ahb_hsel && ahb_htrans[1] && ahb_hwrite;
    end

  // --------------------------------------------------------------------------
  // STATUS reads
  // --------------------------------------------------------------------------
  // Every STATUS read that completes with OKAY returns 0 in bits 31 to 5 and
  // STATUS[4] as the model below expects.
  logic status_phase  = 1'b0;
  logic status_write  = 1'b0;
  logic host_phase    = 1'b0;
  int   status_reads  = 0;
  int   status_errors = 0;

  // STATUS[4] model: set by a core or fabric reset, cleared by an OKAY write
  // with bit 4 set. From the fall of either reset port to its release the
  // bit may read either value, because the reset takes effect some cycles
  // after its port falls and a clear in those cycles is undone by it.
  logic seen_expect = 1'b1;
  logic seen_known  = 1'b0;
  int   reopen_kind = REOPEN_WAIT;

  always @(posedge fabric_clk) begin
    if (!master_rst_n) begin
      status_phase <= 1'b0;
      status_write <= 1'b0;
      host_phase   <= 1'b0;
    end else if (ahb_hready) begin
      if (host_phase && ahb_hresp === 1'b0) begin
        if (status_phase) begin
          status_reads++;
          if ((ahb_hrdata & STATUS_RESERVED) !== 32'h0) begin
            status_errors++;
            $display("%t ERROR STATUS read 0x%08h, bits 31 to 5 are reserved", $realtime, ahb_hrdata);
          end
          if (seen_known && ahb_hrdata[4] !== seen_expect) begin
            status_errors++;
            $display("%t ERROR STATUS read 0x%08h, STATUS[4] expected %b", $realtime, ahb_hrdata,
                     seen_expect);
          end
        end
        if (status_write && ahb_hwdata[4] === 1'b1)
          seen_expect <= 1'b0;
        if (reopen_kind == REOPEN_WAIT)
          reopen_kind <= status_phase ? REOPEN_STATUS : REOPEN_OTHER;
      end
      host_phase   <= ahb_hsel && ahb_htrans[1];
      status_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hsize == 3'd2
                    && ahb_haddr == ADDR_STATUS;
      status_write <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hsize == 3'd2
                    && ahb_haddr == ADDR_STATUS;
    end

    // a reset port that is low overrides a clear in the same cycle
    if (!core_rst_n || !fabric_rst_n) begin
      seen_expect <= 1'b1;
      seen_known  <= 1'b0;
      reopen_kind <= REOPEN_WAIT;
    end else begin
      seen_known <= 1'b1;
    end
  end

  ascan_driver u_ascan (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (ascan_tdata),
    .tvalid (ascan_tvalid),
    .tlast  (ascan_tlast),
    .tready (ascan_tready),
    .cycle  (core_cycle)
  );

  axis_checker #(
    .WIDTH          (256),
    .RESET_LATENCY  (CORE_RESET_LATENCY),
    .READY_IN_RESET (1'b1),
    .NAME           ("ascan")
  ) u_ascan_checker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tvalid      (ascan_tvalid),
    .tready      (ascan_tready),
    .tlast       (ascan_tlast),
    .tdata       (ascan_tdata),
    .error_count (ascan_protocol_errors)
  );

  image_monitor u_image (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tdata       (image_tdata),
    .tvalid      (image_tvalid),
    .tlast       (image_tlast),
    .tready      (image_tready),
    .cycle       (core_cycle),
    .error_count (image_errors)
  );

  axis_checker #(
    .WIDTH         (64),
    .RESET_LATENCY (CORE_RESET_LATENCY),
    .NAME          ("image")
  ) u_image_checker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tvalid      (image_tvalid),
    .tready      (image_tready),
    .tlast       (image_tlast),
    .tdata       (image_tdata),
    .error_count (image_protocol_errors)
  );

  pass_frontend #(
    .CREDITS (CREDITS)
  ) u_frontend (
    .clk         (pass_clk),
    .rst_n       (pass_partner_rst_n),
    .data        (pass_in_data),
    .valid       (pass_in_valid),
    .credit      (pass_in_credit),
    .credits     (frontend_credits),
    .error_count (frontend_errors)
  );

  pass_dma #(
    .DEPTH (CREDITS)
  ) u_dma (
    .clk         (pass_clk),
    .rst_n       (pass_partner_rst_n),
    .data        (pass_out_data),
    .valid       (pass_out_valid),
    .credit      (pass_out_credit),
    .held        (dma_held),
    .error_count (dma_errors)
  );

  pass_checker #(
    .CREDITS       (CREDITS),
    .RESET_LATENCY (1)
  ) u_pass_checker (
    .clk              (pass_clk),
    .rst_n            (pass_partner_rst_n),
    .in_data          (pass_in_data),
    .in_valid         (pass_in_valid),
    .in_credit        (pass_in_credit),
    .out_data         (pass_out_data),
    .out_valid        (pass_out_valid),
    .out_credit       (pass_out_credit),
    .frontend_credits (frontend_credits),
    .dma_held         (dma_held),
    .error_count      (pass_errors)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================
  string       test_name = "workload";
  string       case_root = "tests/cases";
  logic [31:0] counts   [256];
  logic [63:0] host_mem [HOST_WORDS];
  int          host_writes;
  int          shots;
  int          rows;
  int          shot_start [MAX_SHOTS];
  int          shot_beats [MAX_SHOTS];
  int          shot_tlast [MAX_SHOTS];
  logic [31:0] setup_value [4];
  logic [31:0] clamp_table [32];

  int errors   = 0;
  int messages = 0;

  task automatic fail(input string text);
    errors++;
    if (messages < 30)
      $display("%t ERROR %s", $realtime, text);
    messages++;
  endtask

  function automatic logic [19:0] host_addr(input int index);
    return host_mem[index][51:32];
  endfunction

  function automatic logic [31:0] host_data(input int index);
    return host_mem[index][31:0];
  endfunction

  function automatic bit is_table(input logic [19:0] addr);
    return addr >= ADDR_TABLE;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    beats;
    dir = {case_root, "/", name};
    for (int i = 0; i < 256; i++)
      counts[i] = '0;
    for (int i = 0; i < HOST_WORDS; i++)
      host_mem[i] = '0;
    $readmemh({dir, "/counts.mem"}, counts);
    $readmemh({dir, "/host.mem"}, host_mem);
    u_ascan.load({dir, "/ascan.mem"});
    u_image.load({dir, "/image.mem"});

    host_writes = counts[0];
    shots       = counts[1];
    rows        = counts[2];
    if (shots < 1 || shots > MAX_SHOTS || rows < 1 || rows > 512 || host_writes > HOST_WORDS)
      $fatal(1, "case %s: counts.mem not usable", name);

    beats = 0;
    for (int k = 0; k < shots; k++) begin
      shot_start[k] = beats;
      shot_beats[k] = counts[5 + 2 * k];
      shot_tlast[k] = counts[6 + 2 * k];
      beats += shot_beats[k];
    end
    if (beats != counts[3] || counts[4] != shots * rows * 64)
      fail($sformatf("case %s: counts.mem totals disagree", name));

    foreach (setup_value[i])
      setup_value[i] = '0;
    for (int i = 0; i < host_writes; i++)
      if (host_addr(i) >= ADDR_START_BIN && host_addr(i) <= ADDR_LAYER2_ROW)
        setup_value[(host_addr(i) - ADDR_START_BIN) / 4] = host_data(i);

    $display("case %s: %0d host writes, %0d shots of %0d rows, %0d beats",
             name, host_writes, shots, rows, beats);
  endtask

  // ==========================================================================
  // Host access
  // ==========================================================================
  task automatic ahb_push(input logic [19:0] addr, input logic write, input logic [31:0] data,
                          input int expect_resp, output int tag);
    u_ahb.push(addr, write, data, expect_resp, 3'd2, 1'b0, 32'h0, 32'h0, tag);
  endtask

  task automatic ahb_write(input logic [19:0] addr, input logic [31:0] data,
                           input int expect_resp = RESP_OKAY);
    int          tag;
    logic        error;
    logic        lost;
    logic [31:0] rdata;
    ahb_push(addr, 1'b1, data, expect_resp, tag);
    u_ahb.wait_tag(tag, error, rdata, lost);
  endtask

  task automatic ahb_write_result(input logic [19:0] addr, input logic [31:0] data,
                                  output logic error);
    int          tag;
    logic        lost;
    logic [31:0] rdata;
    ahb_push(addr, 1'b1, data, RESP_EITHER, tag);
    u_ahb.wait_tag(tag, error, rdata, lost);
    error = error | lost;
  endtask

  task automatic ahb_read(input logic [19:0] addr, output logic [31:0] data, output logic error);
    int   tag;
    logic lost;
    ahb_push(addr, 1'b0, 32'h0, RESP_EITHER, tag);
    u_ahb.wait_tag(tag, error, data, lost);
    error = error | lost;
  endtask

  task automatic ahb_check(input logic [19:0] addr, input logic [31:0] value,
                           input logic [31:0] mask = 32'hFFFFFFFF, input int expect_resp = RESP_OKAY);
    int          tag;
    logic        error;
    logic        lost;
    logic [31:0] rdata;
    u_ahb.push(addr, 1'b0, 32'h0, expect_resp, 3'd2, 1'b0, mask, value, tag);
    u_ahb.wait_tag(tag, error, rdata, lost);
  endtask

  task automatic ahb_sized(input logic [19:0] addr, input logic write, input logic [2:0] size,
                           input logic [31:0] data, input int expect_resp);
    int          tag;
    logic        error;
    logic        lost;
    logic [31:0] rdata;
    u_ahb.push(addr, write, data, expect_resp, size, 1'b0, 32'h0, 32'h0, tag);
    u_ahb.wait_tag(tag, error, rdata, lost);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             input int polls = 400);
    logic [31:0] data;
    logic        error;
    for (int i = 0; i < polls; i++) begin
      ahb_read(ADDR_STATUS, data, error);
      if (!error && (data & mask) == value)
        return;
    end
    fail($sformatf("STATUS 0x%08h never matched 0x%02h under 0x%02h (%s)", data, value, mask, what));
  endtask

  // Setup and table writes are refused until the core has applied the last
  // CTRL write, which STATUS shows only when the value changed, so the first
  // write is repeated until it is taken.
  task automatic first_setup_write(input logic [19:0] addr, input logic [31:0] data,
                                   input int tries = 200);
    logic error;
    for (int i = 0; i < tries; i++) begin
      ahb_write_result(addr, data, error);
      if (!error)
        return;
    end
    fail($sformatf("write 0x%05h refused %0d times", addr, tries));
  endtask

  task automatic wait_host_open(input string what);
    logic [31:0] data;
    logic        error;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_ID, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h (%s)", data, what));
        return;
      end
    end
    fail($sformatf("host interface still answers ERROR (%s)", what));
  endtask

  // After a core or fabric reset, STATUS is read until it answers OKAY. The
  // first OKAY transfer after the reset must be a STATUS read with STATUS[4]
  // set, and ID is checked after it.
  task automatic wait_status_open(input string what);
    logic [31:0] data;
    logic        error;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, data, error);
      if (!error) begin
        if (reopen_kind != REOPEN_STATUS)
          fail($sformatf("first OKAY after the reset was not a STATUS read (%s)", what));
        if (data[4] !== 1'b1)
          fail($sformatf("first OKAY STATUS read 0x%08h after the reset, STATUS[4] clear (%s)", data, what));
        ahb_check(ADDR_ID, ID_VALUE);
        return;
      end
    end
    fail($sformatf("host interface still answers ERROR (%s)", what));
  endtask

  // W1C of STATUS with a STATUS read as the next transfer
  task automatic clear_status(input logic [31:0] bits, input logic [31:0] value, input logic [31:0] mask);
    int tag;
    ahb_push(ADDR_STATUS, 1'b1, bits, RESP_OKAY, tag);
    u_ahb.push(ADDR_STATUS, 1'b0, 32'h0, RESP_OKAY, 3'd2, 1'b0, mask, value, tag);
    u_ahb.drain();
  endtask

  // Transfers in flight at a reset: writes that keep the state, then STATUS
  // reads, so that no other transfer can be the first OKAY after the reset.
  task automatic host_traffic(input logic enable);
    int tag;
    ahb_push(ADDR_CTRL, 1'b1, {31'h0, enable}, RESP_EITHER, tag);
    ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, RESP_EITHER, tag);
    ahb_push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, tag);
  endtask

  // Sets STATUS[3] on the case's own table data. The first half of one word
  // is dropped by a half of another word, whose other half then completes
  // that word, so the memories keep their contents.
  task automatic drop_table_half();
    int first;
    int second;
    first  = -1;
    second = -1;
    for (int n = 0; n + 1 < host_writes; n++)
      if (is_table(host_addr(n)) && host_addr(n + 1) == (host_addr(n) ^ 20'h4)) begin
        if (first < 0)
          first = n;
        else if (second < 0 && n > first + 1)
          second = n;
      end
    if (second < 0) begin
      fail("case has no table words to drop a half");
      return;
    end
    ahb_write(host_addr(first), host_data(first));
    ahb_write(host_addr(second), host_data(second));
    ahb_write(host_addr(second + 1), host_data(second + 1));
    wait_status(STATUS_DROPPED, STATUS_DROPPED, "table half dropped on purpose");
  endtask

  task automatic load_host_range(input int first, input int last);
    int tag;
    for (int i = first; i < last; i++)
      ahb_push(host_addr(i), 1'b1, host_data(i), RESP_OKAY, tag);
    u_ahb.drain();
  endtask

  task automatic disable_core();
    ahb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_ACK | STATUS_BUSY, 32'h0, "disable");
  endtask

  task automatic enable_core();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_ACK, STATUS_ACK, "enable");
  endtask

  task automatic configure();
    disable_core();
    first_setup_write(host_addr(0), host_data(0));
    load_host_range(1, host_writes);
  endtask

  // ==========================================================================
  // Shots
  // ==========================================================================
  task automatic send_shot(input int k, input bit with_tlast, input bit imaged, output int packet);
    u_ascan.send(shot_start[k], shot_beats[k], with_tlast ? shot_tlast[k] : -1, packet);
    if (imaged)
      u_image.expect_shot(k * rows * 64, rows, k);
  endtask

  task automatic wait_beats(input int packet, input int beats, input string what,
                            input longint limit = SHOT_CYCLES);
    longint start;
    start = core_cycle;
    while (u_ascan.packet_beats(packet) < beats && core_cycle - start < limit)
      @(posedge core_clk);
    if (u_ascan.packet_beats(packet) < beats)
      fail($sformatf("packet %0d stopped at beat %0d of %0d (%s)",
                     packet, u_ascan.packet_beats(packet), beats, what));
  endtask

  task automatic wait_images(input string what);
    bit ok;
    u_image.wait_done(SHOT_CYCLES * (longint'(u_image.pending()) + 1), ok);
    if (!ok)
      fail($sformatf("images missing (%s)", what));
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The design's assertions hold only once reset has acted: from a random
  // start the reset synchronisers release their domains for two cycles with
  // any state in the registers.
  initial
    $assertoff;

  task automatic start_up();
    off_edge();
    core_rst_n   <= 1'b0;
    fabric_rst_n <= 1'b0;
    pass_rst_n   <= 1'b0;
    repeat (10)
      @(posedge fabric_clk);
    $asserton;
    #0.05;
    off_edge();
    pass_rst_n <= 1'b1;
    #($urandom_range(1000, 0) / 1000.0);
    off_edge();
    core_rst_n <= 1'b1;
    #($urandom_range(1000, 0) / 1000.0);
    off_edge();
    fabric_rst_n <= 1'b1;

    // the first-cycle access after a reset belongs to the reset runs
    repeat (8)
      @(posedge fabric_clk);
    wait_host_open("start");
    ahb_check(ADDR_STATUS, STATUS_SEEN);
    ahb_check(ADDR_CTRL, 32'h0);
  endtask

  // A read in the first fabric cycle after a reset ends may be refused while
  // the queue reopens, but an answer must be right.
  task automatic first_cycle_read(output int tag);
    u_ahb.push(ADDR_ID, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b0, 32'hFFFFFFFF, ID_VALUE, tag);
  endtask

  // STATUS in the first cycle, compared in every bit but busy
  task automatic first_cycle_status(input logic [31:0] value, output int tag);
    u_ahb.push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b0, ~32'(STATUS_BUSY), value, tag);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int     packet;
    longint first_row;
    longint last_row;
    real    row_cycles;
    longint fill;
    longint total;
    longint spacing;
    int     misses;
    load_case("workload");
    start_up();
    configure();
    enable_core();
    for (int k = 0; k < shots; k++)
      send_shot(k, 1'b1, 1'b1, packet);
    wait_images("workload");

    // figures, each printed and then required
    misses = 0;
    if (rows != 64 || u_image.rows_seen != shots * rows || u_image.pixels_checked != shots * rows * 64
        || u_image.error_count != 0) begin
      fail($sformatf("figures need 64-row shots equal to the model: %0d rows of %0d, %0d pixels, %0d mismatches",
                     u_image.rows_seen, rows, u_image.pixels_checked, u_image.error_count));
      misses++;
    end
    if (u_image.rows_seen >= rows && rows >= 3) begin
      first_row  = u_image.row_first[1];
      last_row   = u_image.row_first[rows - 1];
      row_cycles = real'(last_row - first_row) / real'(rows - 2);
      fill       = u_image.row_first[0] - u_ascan.first_accept;
      total      = u_image.last_beat_cycle - u_ascan.first_accept + 1;
      if (row_cycles == $floor(row_cycles))
        $display("FIGURE row_cycles %0d", longint'(row_cycles));
      else
        $display("FIGURE row_cycles %0.2f", row_cycles);
      $display("FIGURE fill_cycles %0d", fill);
      $display("FIGURE cycles %0d", total);
      for (int k = 1; k < shots; k++)
        if (u_image.rows_seen >= (k + 1) * rows)
          $display("shot %0d: first row %0d cycles after the last row of shot %0d",
                   k, u_image.row_first[k * rows] - u_image.row_first[k * rows - 1], k - 1);

      // every row of every shot, not only the mean
      for (int n = 1; n < u_image.rows_seen && n < shots * rows; n++) begin
        spacing = u_image.row_first[n] - u_image.row_first[n - 1];
        if (n % rows != 0 && spacing != ROW_CYCLES) begin
          fail($sformatf("shot %0d row %0d began %0d cycles after row %0d, %0d required",
                         n / rows, n % rows, spacing, n % rows - 1, ROW_CYCLES));
          misses++;
        end
      end
      if (fill != FILL_CYCLES) begin
        fail($sformatf("fill of %0d cycles, the specification derives %0d", fill, FILL_CYCLES));
        misses++;
      end
    end else begin
      fail("too few rows for the workload figures");
      misses++;
    end
    if (misses > 0) begin
      $display("BENCH FAIL");
      $error("workload: %0d figure requirements not met", misses);
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int packet;
    load_case("edges");
    start_up();
    configure();
    enable_core();
    u_image.ready_mode = 1;
    for (int n = 0; n < 2; n++)
      send_shot(0, 1'b1, 1'b1, packet);
    wait_images("backpressure");
    $display("image_tready low in %0d cycles", u_image.low_cycles);
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================
  task automatic run_gaps();
    int packet;
    load_case("short");
    start_up();
    configure();
    enable_core();
    u_ascan.gap_percent  = 35;
    u_ascan.long_percent = 1;
    for (int n = 0; n < 2; n++)
      send_shot(0, 1'b1, 1'b1, packet);
    wait_images("gaps");
  endtask

  // ==========================================================================
  // Run: tables
  // ==========================================================================
  task automatic run_tables();
    int packet;
    load_case("tables");
    start_up();
    configure();
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet);
    wait_images("tables");
  endtask

  // ==========================================================================
  // Run: clamps
  // ==========================================================================
  // A lane cannot be seen from the ports, so the case carries the model's
  // count of the clamps of each slice and lane, by component and rail, and the
  // generator keeps only a case in which a wrong value at any of them changes
  // the image. Every pixel equal to the model then shows every clamp.
  task automatic run_clamps();
    int    packet;
    int    missing;
    string component;
    string rail;
    load_case("clamps");
    foreach (clamp_table[i])
      clamp_table[i] = '0;
    $readmemh({case_root, "/clamps/clamps.mem"}, clamp_table);
    missing = 0;
    for (int s = 0; s < 8; s++)
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < 4; part++)
          if (clamp_table[4 * s + lane][8 * (3 - part) +: 8] == 8'd0) begin
            component = (part < 2) ? "I" : "Q";
            rail      = (part % 2 == 0) ? "high" : "low";
            fail($sformatf("clamps case: slice %0d lane %0d has no clamp of %s to the %s rail",
                           s, lane, component, rail));
            missing++;
          end
    if (missing == 0)
      $display("clamps case: both rails of I and Q clamp in every lane of every slice");

    start_up();
    configure();
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet);
    wait_images("clamps");
    if (u_image.pixels_checked != rows * 64)
      fail($sformatf("%0d pixels of %0d compared", u_image.pixels_checked, rows * 64));
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  task automatic run_framing();
    int     packet [4];
    int     discarded;
    int     junk;
    int     last;
    longint held;
    load_case("framing");
    if (shots < 3)
      $fatal(1, "framing case needs three shots");
    start_up();
    configure();
    enable_core();

    // STATUS[4] stays set through the framing errors, so that each clear of
    // STATUS[2] is checked against it
    ahb_write(ADDR_STATUS, ~32'(STATUS_SEEN));
    wait_status(STATUS_FRAMING | STATUS_SEEN, STATUS_SEEN, "framing error cleared", 40);

    // short shot, zero filled
    send_shot(0, 1'b1, 1'b1, packet[0]);
    send_shot(1, 1'b1, 1'b1, packet[1]);
    wait_beats(packet[0], shot_beats[0], "short shot");
    wait_status(STATUS_FRAMING, STATUS_FRAMING, "short shot");
    ahb_write(ADDR_STATUS, STATUS_FRAMING);
    wait_status(STATUS_FRAMING, 32'h0, "framing error cleared", 40);

    // long shot, cut at beat 2047
    wait_beats(packet[1], 1, "long shot");
    held = u_ascan.p_first[packet[1] % 256] - u_ascan.p_end[packet[0] % 256];
    if (held < 1040)
      fail($sformatf("next packet taken %0d cycles after the short shot's tlast, zero fill needs 1048", held));
    wait_beats(packet[1], shot_beats[1], "long shot");
    if (u_ascan.p_end[packet[1] % 256] - u_ascan.p_closing[packet[1] % 256] > 64'(shot_beats[1] - 2048 + 200))
      fail($sformatf("beats after beat 2047 of the long shot took %0d cycles",
                     u_ascan.p_end[packet[1] % 256] - u_ascan.p_closing[packet[1] % 256]));
    wait_status(STATUS_FRAMING, STATUS_FRAMING, "long shot");
    ahb_write(ADDR_STATUS, STATUS_FRAMING);

    // normal shot, with the enable bit written again during its capture
    send_shot(2, 1'b1, 1'b1, packet[2]);
    wait_beats(packet[2], 700, "normal shot");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_beats(packet[2], shot_beats[2], "normal shot");
    quiet(200);
    ahb_check(ADDR_STATUS, 32'h0, STATUS_FRAMING);
    wait_images("framing case");

    // enable set in the middle of a packet: the packet is dropped to its tlast
    disable_core();
    send_shot(2, 1'b1, 1'b0, discarded);
    wait_beats(discarded, 600, "disabled packet");
    enable_core();
    if (u_ascan.packet_beats(discarded) >= shot_beats[2])
      fail("packet ended before the enable was acknowledged, scenario not reached");

    // missing tlast: closed at beat 2047, the beats up to the next tlast dropped
    send_shot(2, 1'b0, 1'b1, packet[3]);
    u_ascan.send(shot_start[0], 300, 299, junk);
    wait_beats(discarded, shot_beats[2], "disabled packet");
    if (u_ascan.p_stalls[discarded % 256] > 0)
      fail($sformatf("packet sent while disabled was held for %0d cycles", u_ascan.p_stalls[discarded % 256]));
    wait_beats(packet[3], shot_beats[2], "shot without tlast");
    wait_status(STATUS_FRAMING, STATUS_FRAMING, "shot without tlast");
    wait_beats(junk, 300, "packet after the missing tlast");
    wait_images("enable and missing tlast");
    quiet(3000);
    last = u_image.shots_done;
    if (last != 4)
      fail($sformatf("%0d shot images, 4 expected", last));

    // STATUS[4] cleared while STATUS[2] is set, then both by one write
    clear_status(STATUS_SEEN, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
    quiet(200);
    ahb_check(ADDR_STATUS, STATUS_FRAMING, STATUS_FRAMING | STATUS_SEEN);
    ahb_write(ADDR_STATUS, 32'hFFFFFFFF);
    wait_status(STATUS_FRAMING | STATUS_SEEN, 32'h0, "framing error and reset seen cleared", 40);
  endtask

  // ==========================================================================
  // Run: host
  // ==========================================================================
  task automatic run_host();
    logic        error;
    int          tag;
    int          packet [3];
    int          table_first;
    int          word_repeat;
    int          word_reset;
    int          word_drop;
    int          twiddle_first;
    int          previous_low;
    int          i;
    int          refused;
    logic [19:0] bad_addr [12];
    real         nominal_period;
    logic        final_enable;
    int          waits;
    longint      chain_start;

    load_case("short");
    start_up();
    u_ahb.noisy_idle = 1'b1;

    // register reads after reset
    ahb_check(ADDR_ID, ID_VALUE);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, STATUS_SEEN);
    ahb_check(ADDR_START_BIN, 32'h0, 32'hFFFFFF00);
    ahb_check(ADDR_ROWS, 32'h0, 32'hFFFFFE00);
    ahb_check(ADDR_LAYER1_ROW, 32'h0, 32'hFFFFFC00);
    ahb_check(ADDR_LAYER2_ROW, 32'h0, 32'hFFFFFC00);
    ahb_check(ADDR_TWIDDLE, 32'h0);
    ahb_check(ADDR_TWIDDLE + 20'h3FC, 32'h0);
    ahb_check(ADDR_TABLE + 20'h1ABC, 32'h0);
    ahb_check(ADDR_TABLE_ALL + 20'h2FFC, 32'h0);

    // unmapped addresses
    bad_addr = '{20'h00018, 20'h00020, 20'h0FFFC, 20'h10000, 20'h1FFFC, 20'h20400,
                 20'h3FFFC, 20'h64000, 20'h7FFFC, 20'h80000, 20'hC0000, 20'hFFFFC};
    foreach (bad_addr[n]) begin
      ahb_check(bad_addr[n], 32'h0, 32'h0, RESP_ERROR);
      ahb_write(bad_addr[n], 32'h0, RESP_ERROR);
    end

    // sizes and alignment
    ahb_sized(ADDR_ID, 1'b0, 3'd0, 32'h0, RESP_ERROR);
    ahb_sized(ADDR_ID, 1'b0, 3'd1, 32'h0, RESP_ERROR);
    ahb_sized(ADDR_ID, 1'b0, 3'd3, 32'h0, RESP_ERROR);
    ahb_sized(ADDR_ID + 20'h1, 1'b0, 3'd2, 32'h0, RESP_ERROR);
    ahb_sized(ADDR_CTRL + 20'h2, 1'b0, 3'd2, 32'h0, RESP_ERROR);
    first_setup_write(ADDR_START_BIN, 32'h11);
    ahb_sized(ADDR_START_BIN, 1'b1, 3'd0, 32'h22, RESP_ERROR);
    ahb_sized(ADDR_START_BIN, 1'b1, 3'd1, 32'h22, RESP_ERROR);
    ahb_sized(ADDR_START_BIN + 20'h1, 1'b1, 3'd2, 32'h22, RESP_ERROR);
    ahb_sized(ADDR_CTRL, 1'b1, 3'd0, 32'h1, RESP_ERROR);
    ahb_check(ADDR_START_BIN, 32'h11);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_START_BIN, 32'h81, RESP_ERROR);
    ahb_write(ADDR_START_BIN, 32'hFFFFFFFF, RESP_ERROR);
    ahb_write(ADDR_ID, 32'h0, RESP_ERROR);
    ahb_check(ADDR_START_BIN, 32'h11);
    ahb_check(ADDR_ID, ID_VALUE);

    // field widths
    ahb_write(ADDR_START_BIN, 32'hFFFFFF80);
    ahb_write(ADDR_ROWS, 32'hFFFFFFFF);
    ahb_write(ADDR_LAYER1_ROW, 32'hFFFFFFFF);
    ahb_write(ADDR_LAYER2_ROW, 32'hFFFFFFFF);
    ahb_check(ADDR_START_BIN, 32'h00000080);
    ahb_check(ADDR_ROWS, 32'h000001FF);
    ahb_check(ADDR_LAYER1_ROW, 32'h000003FF);
    ahb_check(ADDR_LAYER2_ROW, 32'h000003FF);
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_check(ADDR_STATUS, STATUS_SEEN);

    // transfers of another slave, and wait states inserted by it
    u_ahb.push(ADDR_START_BIN, 1'b1, 32'h33, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_START_BIN, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
    u_ahb.push(20'h00018, 1'b0, 32'h0, RESP_ERROR, 3'd2, 1'b0, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_STATUS, 1'b1, 32'h0, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_ID, 1'b0, 32'h0, RESP_OKAY, 3'd2, 1'b0, 32'hFFFFFFFF, ID_VALUE, tag);
    u_ahb.push(ADDR_CTRL, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_START_BIN, 1'b1, 32'h44, RESP_OKAY, 3'd2, 1'b0, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_START_BIN, 1'b0, 32'h0, RESP_EITHER, 3'd2, 1'b1, 32'h0, 32'h0, tag);
    u_ahb.push(ADDR_START_BIN, 1'b0, 32'h0, RESP_OKAY, 3'd2, 1'b0, 32'hFFFFFFFF, 32'h44, tag);
    u_ahb.drain();

    // refused while enabled, and until each CTRL write is acknowledged
    ahb_push(ADDR_CTRL, 1'b1, 32'h1, RESP_OKAY, tag);
    ahb_push(ADDR_START_BIN, 1'b1, 32'h55, RESP_ERROR, tag);
    u_ahb.drain();
    wait_status(STATUS_ACK, STATUS_ACK, "enable");
    ahb_write(ADDR_START_BIN, 32'h55, RESP_ERROR);
    ahb_write(ADDR_ROWS, 32'h3, RESP_ERROR);
    ahb_write(ADDR_TWIDDLE, 32'h7FFF0000, RESP_ERROR);
    ahb_write(ADDR_TABLE, 32'h12345678, RESP_ERROR);
    ahb_write(ADDR_TABLE_ALL + 20'h1004, 32'h12345678, RESP_ERROR);
    ahb_check(ADDR_START_BIN, 32'h44);
    ahb_check(ADDR_CTRL, 32'h1);
    ahb_push(ADDR_CTRL, 1'b1, 32'h0, RESP_OKAY, tag);
    ahb_push(ADDR_START_BIN, 1'b1, 32'h55, RESP_ERROR, tag);
    u_ahb.drain();
    wait_status(STATUS_ACK | STATUS_BUSY, 32'h0, "disable");
    ahb_write(ADDR_START_BIN, 32'h55);
    ahb_check(ADDR_START_BIN, 32'h55);
    ahb_push(ADDR_CTRL, 1'b1, 32'h0, RESP_OKAY, tag);
    ahb_push(ADDR_ROWS, 1'b1, 32'h3, RESP_ERROR, tag);
    u_ahb.drain();
    refused = 0;
    error   = 1'b1;
    while (error && refused < 200) begin
      ahb_write_result(ADDR_ROWS, 32'h3, error);
      if (error)
        refused++;
    end
    if (error)
      fail("setup write still refused after a repeated CTRL write");

    // layer 3 of the tables
    ahb_write(ADDR_TABLE + 20'h3000, 32'h0, RESP_ERROR);
    ahb_write(ADDR_TABLE + 20'h1C000 + 20'h3FFC, 32'h0, RESP_ERROR);
    ahb_write(ADDR_TABLE_ALL + 20'h3000, 32'h0, RESP_ERROR);
    ahb_write(ADDR_TABLE_ALL + 20'h3FFC, 32'h0, RESP_ERROR);

    // ------------------------------------------------------------------------
    // Chains of CTRL writes at the signed-off clock ratio
    // ------------------------------------------------------------------------
    // Each pop of a CTRL write falls 234 ps later against the fabric edges
    // than the one before. Chains start 127 fabric cycles apart to sweep the
    // clock phase, and each moves the write pointer by 15 so that its last
    // CTRL writes take every queue position (top-level testbench, section 7).
    @(posedge fabric_clk);
    chain_start = fabric_cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      while (fabric_cycle < chain_start + longint'(chain * CHAIN_SPACING))
        @(posedge fabric_clk);
      if (fabric_cycle != chain_start + longint'(chain * CHAIN_SPACING))
        fail($sformatf("CTRL chain %0d started %0d fabric cycles late", chain,
                       fabric_cycle - chain_start - longint'(chain * CHAIN_SPACING)));
      waits = write_waits;
      for (int n = 0; n < CHAIN_CTRL; n++)
        ahb_push(ADDR_CTRL, 1'b1, {31'h0, 1'((CHAIN_CTRL - 1 - n) % 2)}, RESP_OKAY, tag);
      for (int n = 0; n < 4; n++)
        ahb_push(ADDR_STATUS, 1'b1, 32'h0, RESP_OKAY, tag);
      u_ahb.drain();
      if (write_waits == waits)
        fail($sformatf("CTRL chain %0d met no wait state, queue never full", chain));
      ahb_check(ADDR_CTRL, 32'h0);
      wait_status(STATUS_ACK | STATUS_BUSY, 32'h0, $sformatf("CTRL chain %0d", chain));
      first_setup_write(ADDR_ROWS, 32'(chain), 20);
    end
    ahb_check(ADDR_ROWS, 32'(CHAINS - 1));

    // ------------------------------------------------------------------------
    // Writes queued behind CTRL writes until the queue is full
    // ------------------------------------------------------------------------
    // The core clock runs at a quarter of its rate here, so that every CTRL
    // acknowledge outlasts the fabric cycles needed to fill the queue behind
    // it. Bursts of seven writes put the first CTRL write of a burst at every
    // queue position in turn. A lost or repeated entry leaves a CTRL write
    // unacknowledged, which STATUS[0] and the setup write after it show.
    nominal_period = core_period;
    core_period    = 4.0 * nominal_period;
    for (int burst = 0; burst < 8; burst++) begin
      final_enable = (burst % 2 == 0);
      waits        = write_waits;
      ahb_push(ADDR_CTRL, 1'b1, {31'h0, !final_enable}, RESP_OKAY, tag);
      ahb_push(ADDR_CTRL, 1'b1, {31'h0, final_enable}, RESP_OKAY, tag);
      for (int n = 0; n < 5; n++)
        ahb_push(ADDR_STATUS, 1'b1, 32'h0, RESP_OKAY, tag);
      u_ahb.drain();
      if (write_waits == waits)
        fail($sformatf("burst %0d behind a CTRL write met no wait state, queue never full", burst));
      ahb_check(ADDR_CTRL, {31'h0, final_enable});
      wait_status(STATUS_ACK, {31'h0, final_enable}, $sformatf("CTRL burst %0d", burst));
    end
    core_period = nominal_period;
    wait_status(STATUS_ACK | STATUS_BUSY, 32'h0, "after the CTRL bursts");
    first_setup_write(ADDR_ROWS, 32'h5, 20);
    ahb_check(ADDR_ROWS, 32'h5);

    // ------------------------------------------------------------------------
    // Table load with the halves of each word swapped, a fabric reset while a
    // half is held, and a half dropped by a half of another word
    // ------------------------------------------------------------------------
    table_first = host_writes;
    for (int n = 0; n < host_writes; n++)
      if (is_table(host_addr(n)) && table_first == host_writes)
        table_first = n;
    word_repeat  = -1;
    word_reset   = -1;
    word_drop    = -1;
    previous_low = -1;
    twiddle_first = 0;
    for (int n = host_writes - 1; n >= 0; n--)
      if (host_addr(n) >= ADDR_TWIDDLE && host_addr(n) < ADDR_TABLE)
        twiddle_first = n;
    for (int n = table_first + (host_writes - table_first) / 6; n + 1 < host_writes; n++)
      if (word_repeat < 0 && host_addr(n + 1) == (host_addr(n) ^ 20'h4))
        word_repeat = n;
    for (int n = table_first + (host_writes - table_first) / 3; n + 1 < host_writes; n++)
      if (word_reset < 0 && n > word_repeat + 2 && host_addr(n + 1) == (host_addr(n) ^ 20'h4))
        word_reset = n;
    for (int n = table_first + 2 * (host_writes - table_first) / 3; n + 1 < host_writes; n++)
      if (word_drop < 0 && n > word_reset + 2 && host_addr(n + 1) == (host_addr(n) ^ 20'h4))
        word_drop = n;
    if (word_repeat < 0 || word_reset < 0 || word_drop < 0)
      fail("case has no table words for the pairing checks");

    first_setup_write(host_addr(0), host_data(0));
    i = 1;
    while (i < host_writes) begin
      // a held half survives other transfers and is replaced by its repeat
      if (i == word_repeat) begin
        u_ahb.drain();
        ahb_write(host_addr(i + 1), ~host_data(i + 1));
        ahb_check(ADDR_ID, ID_VALUE);
        ahb_write(20'h00018, 32'h0, RESP_ERROR);
        ahb_write(ADDR_STATUS, 32'h0);
        ahb_write(ADDR_START_BIN, setup_value[0]);
        ahb_write(host_addr(twiddle_first), host_data(twiddle_first));
      end

      if (i == word_reset) begin
        u_ahb.drain();
        ahb_write(host_addr(i) & ~20'h4, ~host_data(i));
        quiet(300);
        off_edge();
        fabric_rst_n <= 1'b0;
        #(FABRIC_RESET_NS);
        off_edge();
        fabric_rst_n <= 1'b1;
        first_cycle_read(tag);
        wait_host_open("fabric reset in table load");
        ahb_check(ADDR_CTRL, 32'h0);
        first_setup_write(ADDR_START_BIN, setup_value[0]);
        for (int n = 1; n < 4; n++)
          ahb_write(ADDR_START_BIN + 20'(4 * n), setup_value[n]);
        for (int n = 0; n < 4; n++)
          ahb_check(ADDR_START_BIN + 20'(4 * n), setup_value[n]);
      end
      if (i == word_drop) begin
        u_ahb.drain();
        ahb_check(ADDR_STATUS, 32'h0, STATUS_DROPPED);
        ahb_write(host_addr(previous_low), ~host_data(previous_low));
      end
      if (is_table(host_addr(i)) && i + 1 < host_writes && host_addr(i + 1) == (host_addr(i) ^ 20'h4)) begin
        ahb_push(host_addr(i + 1), 1'b1, host_data(i + 1), RESP_OKAY, tag);
        ahb_push(host_addr(i), 1'b1, host_data(i), RESP_OKAY, tag);
        previous_low = host_addr(i)[2] ? i + 1 : i;
        i += 2;
      end else begin
        ahb_push(host_addr(i), 1'b1, host_data(i), RESP_OKAY, tag);
        i += 1;
      end
      if (i == word_drop + 2) begin
        u_ahb.drain();
        wait_status(STATUS_DROPPED, STATUS_DROPPED, "dropped table half");

        // STATUS[4], set by the fabric reset above, is cleared without STATUS[3]
        clear_status(32'h0, STATUS_DROPPED | STATUS_SEEN, STATUS_DROPPED | STATUS_SEEN);
        clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
        quiet(200);
        ahb_check(ADDR_STATUS, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
        ahb_write(ADDR_STATUS, STATUS_DROPPED);
        wait_status(STATUS_DROPPED, 32'h0, "dropped half cleared", 40);
      end
    end
    u_ahb.drain();

    // one shot on the tables as loaded, refused writes while it runs
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet[0]);
    wait_beats(packet[0], 300, "host shot");
    ahb_write(ADDR_TABLE_ALL, 32'h0, RESP_ERROR);
    wait_beats(packet[0], shot_beats[0], "host shot");
    ahb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_ACK, 32'h0, "disable during a shot");
    ahb_check(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY);
    ahb_write(ADDR_START_BIN, setup_value[0], RESP_ERROR);
    ahb_write(ADDR_TWIDDLE, host_data(table_first - 1), RESP_ERROR);
    wait_images("host shot");
    wait_status(STATUS_BUSY, 32'h0, "idle after the shot");
    ahb_write(ADDR_START_BIN, setup_value[0]);

    // clearing enable stops shots at a boundary
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet[0]);
    send_shot(0, 1'b1, 1'b1, packet[1]);
    send_shot(0, 1'b1, 1'b0, packet[2]);
    wait_beats(packet[0], 100, "first streamed shot");
    ahb_write(ADDR_TABLE_ALL + 20'h10, 32'h0, RESP_ERROR);
    ahb_write(ADDR_ROWS, setup_value[1], RESP_ERROR);
    wait_beats(packet[1], 500, "second streamed shot");
    ahb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_ACK, 32'h0, "disable while streaming");
    if (u_ascan.packet_beats(packet[1]) >= shot_beats[0])
      fail("second shot complete before the enable was cleared, scenario not reached");
    wait_beats(packet[2], shot_beats[0], "packet after the enable was cleared");
    wait_images("streamed shots");
    quiet(4000);
    if (u_image.shots_done != 3)
      fail($sformatf("%0d shot images, 3 expected", u_image.shots_done));
    ahb_check(ADDR_ID, ID_VALUE);
  endtask

  // ==========================================================================
  // Reset against a clear of STATUS[4]
  // ==========================================================================
  // The port of one reset falls at every half fabric cycle from SWEEP_BEFORE
  // cycles before the end of the data phase of a STATUS write of 0x10 to
  // SWEEP_AFTER cycles after it, which covers a reset that takes effect in
  // the cycle of the clear. After each, the first OKAY transfer is a STATUS
  // read and must find STATUS[4] set.
  task automatic sweep_clear(input bit fabric);
    string       name;
    int          write_tag;
    int          tag;
    int          early;
    logic        error;
    logic        lost;
    logic [31:0] data;
    name        = fabric ? "fabric" : "core";
    early       = 0;
    master_hold = fabric;
    for (int step = -2 * SWEEP_BEFORE; step <= 2 * SWEEP_AFTER; step++) begin
      // write pushed before fabric edge P, its data phase ends at edge P + 2
      @(posedge fabric_clk);
      fork
        begin
          repeat (2 * SWEEP_BEFORE - 1)
            @(fabric_clk);
          ahb_push(ADDR_STATUS, 1'b1, STATUS_SEEN, step >= 0 ? RESP_OKAY : RESP_EITHER, write_tag);
        end
        begin
          repeat (2 * SWEEP_BEFORE + 4 + step)
            @(fabric_clk);
          #0.05;
          off_edge();
          if (fabric)
            fabric_rst_n <= 1'b0;
          else
            core_rst_n <= 1'b0;
          fork
            begin
              if (fabric)
                repeat (4)
                  @(posedge fabric_clk);
              else
                wait_core_reset_seen();
              ahb_check(ADDR_STATUS, 32'h0, 32'h0, RESP_ERROR);
            end
            #(fabric ? FABRIC_RESET_NS : CORE_RESET_NS);
          join
          off_edge();
          if (fabric)
            fabric_rst_n <= 1'b1;
          else
            core_rst_n <= 1'b1;
        end
      join
      first_cycle_status(STATUS_SEEN, tag);
      wait_status_open($sformatf("%s reset at half cycle %0d from the clear", name, step));
      u_ahb.wait_tag(write_tag, error, data, lost);
      if (step < 0 && !error && !lost)
        early++;
    end
    master_hold = 1'b0;
    $display("%s reset sweep: %0d clears answered OKAY with the port already low", name, early);
    if (early == 0)
      fail($sformatf("%s reset sweep: every clear met the reset first, scenario not reached", name));
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  // The core reset takes effect within six core_clk cycles, and the fabric
  // side answers ERROR four fabric_clk cycles after that (Interface, section 7)
  task automatic wait_core_reset_seen();
    repeat (6)
      @(posedge core_clk);
    repeat (4)
      @(posedge fabric_clk);
  endtask

  task automatic run_reset_core();
    int          packet;
    int          tag;
    int          seen;
    load_case("short");
    start_up();
    configure();
    enable_core();
    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
    send_shot(0, 1'b1, 1'b1, packet);
    send_shot(0, 1'b1, 1'b1, packet);

    // reset in the middle of a row, with a packet waiting and host transfers
    // in flight
    while (u_image.rows_seen < 2 && u_image.error_count == 0)
      @(posedge core_clk);
    send_shot(0, 1'b1, 1'b0, packet);
    repeat ($urandom_range(60, 5))
      @(posedge core_clk);
    host_traffic(1'b1);
    #0.05;
    seen = u_image.pixels_checked;
    off_edge();
    core_rst_n <= 1'b0;
    fork
      begin
        wait_core_reset_seen();
        ahb_check(ADDR_STATUS, 32'h0, 32'h0, RESP_ERROR);
      end
      #(CORE_RESET_NS);
    join
    off_edge();
    core_rst_n <= 1'b1;

    // first cycle after the reset: a beat and a STATUS read
    u_ascan.send(shot_start[0], shot_beats[0], shot_tlast[0], packet);
    first_cycle_status(STATUS_SEEN, tag);
    $display("core reset cut the image after %0d pixels", seen);

    wait_status_open("core reset");
    ahb_check(ADDR_STATUS, STATUS_SEEN);
    ahb_check(ADDR_CTRL, 32'h0);
    for (int n = 0; n < 4; n++)
      ahb_check(ADDR_START_BIN + 20'(4 * n), 32'h0);

    // the core comes out disabled and empty, so nothing is imaged
    wait_beats(packet, shot_beats[0], "packet after core reset");
    if (u_image.pending() != 0)
      fail("image expected after reset");

    // a second reset inside a capture, held through eight STATUS reads,
    // then a clean shot
    configure();
    enable_core();
    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
    send_shot(0, 1'b1, 1'b0, packet);
    wait_beats(packet, 1001, "shot cut by core reset");
    host_traffic(1'b1);
    #0.05;
    off_edge();
    core_rst_n <= 1'b0;
    fork
      begin
        wait_core_reset_seen();
        for (int n = 0; n < 8; n++)
          ahb_check(ADDR_STATUS, 32'h0, 32'h0, RESP_ERROR);
      end
      #(CORE_RESET_NS);
    join
    off_edge();
    core_rst_n <= 1'b1;
    first_cycle_status(STATUS_SEEN, tag);
    wait_status_open("core reset in capture");

    sweep_clear(1'b0);

    configure();
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet);
    wait_images("after core reset in capture");
    quiet(2000);
  endtask

  // ==========================================================================
  // Run: reset_fabric
  // ==========================================================================
  task automatic run_reset_fabric();
    int          packet [4];
    int          tag;
    load_case("short");
    start_up();
    configure();

    // STATUS[3] set and STATUS[4] clear going into the reset
    drop_table_half();
    clear_status(STATUS_SEEN, STATUS_DROPPED, STATUS_DROPPED | STATUS_SEEN);
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet[0]);
    send_shot(0, 1'b1, 1'b1, packet[1]);
    wait_beats(packet[1], 900, "second shot");

    // reset with host writes and reads queued
    host_traffic(1'b1);
    for (int n = 0; n < 20; n++)
      ahb_push(ADDR_STATUS, 1'b0, 32'h0, RESP_EITHER, tag);
    repeat ($urandom_range(8, 2))
      @(posedge fabric_clk);
    #0.05;
    off_edge();
    fabric_rst_n <= 1'b0;
    #(FABRIC_RESET_NS);
    off_edge();
    fabric_rst_n <= 1'b1;
    first_cycle_status(STATUS_SEEN | STATUS_DROPPED, tag);

    wait_status_open("fabric reset");
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, STATUS_SEEN | STATUS_DROPPED, ~32'(STATUS_BUSY));
    for (int n = 0; n < 4; n++)
      ahb_check(ADDR_START_BIN + 20'(4 * n), 32'h0);

    // STATUS[3] kept through the reset and cleared without STATUS[4]
    clear_status(STATUS_DROPPED, STATUS_SEEN, STATUS_SEEN);
    wait_status(STATUS_DROPPED | STATUS_SEEN, STATUS_SEEN, "dropped half cleared", 40);

    // shots in flight complete on the core setup, later packets are dropped
    wait_beats(packet[1], shot_beats[0], "shot across the fabric reset");
    send_shot(0, 1'b1, 1'b0, packet[2]);
    wait_beats(packet[2], shot_beats[0], "packet after the fabric reset");
    wait_images("shots across the fabric reset");
    quiet(2000);

    sweep_clear(1'b1);

    // the slices keep their setup and tables
    ahb_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_ACK, STATUS_ACK, "enable after fabric reset");
    send_shot(0, 1'b1, 1'b1, packet[3]);
    wait_images("shot after the fabric reset");
    quiet(2000);
  endtask

  // ==========================================================================
  // Run: reset_pass
  // ==========================================================================
  task automatic pass_reset();
    off_edge();
    pass_rst_n <= 1'b0;
    #(PASS_RESET_NS);
    off_edge();
    pass_rst_n <= 1'b1;
  endtask

  task automatic pass_drain(input string what);
    u_frontend.send_percent = 0;
    u_dma.drain_percent     = 100;
    repeat (40)
      @(posedge pass_clk);
    if (frontend_credits != CREDITS || dma_held != 0)
      fail($sformatf("credits not returned (%s): %0d of %0d at the front end, %0d held",
                     what, frontend_credits, CREDITS, dma_held));
  endtask

  task automatic run_reset_pass();
    int packet;
    int tag;
    int received_before;
    load_case("short");
    start_up();
    configure();
    enable_core();
    clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
    u_frontend.send_percent = 70;
    u_dma.drain_percent     = 40;
    send_shot(0, 1'b1, 1'b1, packet);
    wait_beats(packet, 800, "shot during pass reset");

    u_frontend.send_percent = 100;
    #0.05;
    received_before = u_dma.received;
    fork
      pass_reset();
      begin
        ahb_check(ADDR_ID, ID_VALUE);
        ahb_check(ADDR_STATUS, STATUS_ACK, STATUS_ACK);
      end
    join
    repeat (6)
      @(posedge pass_clk);
    u_frontend.send_percent = 60;
    repeat (300)
      @(posedge pass_clk);
    if (u_dma.received - received_before < 100)
      fail("pass-through traffic did not resume after its reset");
    ahb_check(ADDR_STATUS, 32'h0, STATUS_SEEN);
    pass_drain("after pass reset");
    wait_beats(packet, shot_beats[0], "shot during pass reset");
    wait_images("shot during pass reset");
  endtask

  // ==========================================================================
  // Run: pass
  // ==========================================================================
  task automatic run_pass();
    int percent [4] = '{100, 80, 40, 15};
    load_case("short");
    start_up();
    for (int n = 0; n < 6; n++) begin
      u_frontend.send_percent = percent[n % 4];
      u_dma.drain_percent     = percent[(n + 1) % 4];
      repeat ($urandom_range(400, 150))
        @(posedge pass_clk);
      case (n)
        2: begin
          off_edge();
          core_rst_n <= 1'b0;
          #(CORE_RESET_NS);
          off_edge();
          core_rst_n <= 1'b1;
        end
        4: begin
          off_edge();
          fabric_rst_n <= 1'b0;
          #(FABRIC_RESET_NS);
          off_edge();
          fabric_rst_n <= 1'b1;
        end
        default: begin
          #($urandom_range(2400, 100) / 1000.0);
          u_frontend.send_percent = 100;
          pass_reset();
        end
      endcase
      repeat (4)
        @(posedge pass_clk);
      pass_drain($sformatf("phase %0d", n));
    end
    wait_host_open("after pass run");
    $display("pass-through: %0d words sent, %0d received", u_frontend.sent, u_dma.received);
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================
  task automatic run_reset_all();
    int          packet;
    int          tag;
    int          offset;
    logic        enable;
    logic [31:0] value;
    load_case("short");
    start_up();
    configure();
    u_frontend.send_percent = 60;

    // The last eight iterations release the core and fabric resets apart, in
    // both orders.
    for (int iteration = 0; iteration < 72; iteration++) begin
      // random start state, STATUS[4] clear
      enable = (iteration % 2 == 0) ? 1'($urandom_range(1, 0)) : 1'b0;
      ahb_write(ADDR_CTRL, {31'h0, enable});
      wait_status(STATUS_ACK, {31'h0, enable}, "random start");
      if (!enable)
        first_setup_write(ADDR_LAYER1_ROW, setup_value[2]);
      clear_status(STATUS_SEEN, 32'h0, STATUS_SEEN);
      if ($urandom_range(1, 0) == 1)
        u_ascan.send(shot_start[0] + $urandom_range(1000, 0), 120, 119, packet);
      u_frontend.send_percent = $urandom_range(100, 20);

      // one transfer through the queue, reset in core cycle 'offset' after it
      offset = (iteration < 64) ? iteration : $urandom_range(63, 0);
      value  = (iteration % 2 == 0) ? {31'h0, !enable} : 32'($urandom_range(128, 0));
      @(negedge fabric_clk);
      ahb_push((iteration % 2 == 0) ? ADDR_CTRL : ADDR_START_BIN, 1'b1, value, RESP_EITHER, tag);
      @(posedge fabric_clk);
      repeat (offset)
        @(posedge core_clk);
      #0.05;
      off_edge();
      core_rst_n   <= 1'b0;
      fabric_rst_n <= 1'b0;
      pass_rst_n   <= 1'b0;
      u_frontend.send_percent = 100;
      fork
        pass_reset();
        #(CORE_RESET_NS);
      join
      if (iteration < 64) begin
        off_edge();
        core_rst_n   <= 1'b1;
        fabric_rst_n <= 1'b1;
        first_cycle_status(STATUS_SEEN, tag);
      end else if (iteration % 2 == 0) begin
        off_edge();
        fabric_rst_n <= 1'b1;
        first_cycle_status(STATUS_SEEN, tag);
        repeat ($urandom_range(30, 1))
          @(posedge fabric_clk);
        #0.05;
        off_edge();
        core_rst_n <= 1'b1;
      end else begin
        off_edge();
        core_rst_n <= 1'b1;
        repeat ($urandom_range(30, 1))
          @(posedge fabric_clk);
        #0.05;
        off_edge();
        fabric_rst_n <= 1'b1;
        first_cycle_status(STATUS_SEEN, tag);
      end

      // everything back to its reset state, no write replayed
      wait_status_open($sformatf("iteration %0d", iteration));
      ahb_check(ADDR_CTRL, 32'h0);
      ahb_check(ADDR_STATUS, STATUS_SEEN);
      repeat (20)
        @(posedge fabric_clk);
      ahb_check(ADDR_STATUS, 32'h0, STATUS_ACK | STATUS_BUSY);
      ahb_write(ADDR_START_BIN, 32'(iteration));
      ahb_check(ADDR_START_BIN, 32'(iteration));
      if (u_image.pixels_checked != 0 || u_image.error_count != 0)
        fail($sformatf("image output in iteration %0d", iteration));
    end

    pass_drain("after reset iterations");
    configure();
    enable_core();
    send_shot(0, 1'b1, 1'b1, packet);
    wait_images("after all resets");
  endtask

  // ==========================================================================
  // Sequence, watchdog and verdict
  // ==========================================================================
  function automatic int bench_errors();
    return errors + ahb_errors + ahb_protocol_errors + ascan_protocol_errors + image_protocol_errors
         + image_errors + frontend_errors + dma_errors + pass_errors + status_errors;
  endfunction

  task automatic finish_run();
    int total;
    if (status_reads == 0)
      fail("no STATUS read completed with OKAY");
    total = bench_errors();
    $display("%s: %0d pixels checked, %0d shot images, %0d host transfers, %0d STATUS reads, %0d errors",
             test_name, u_image.pixels_checked, u_image.shots_done, u_ahb.done_count, status_reads, total);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in run %s", total, test_name);
    end
  endtask

  real watchdog_us = 400.0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $timeformat(-9, 3, " ns", 12);
    $display("run %s, core clock %0.3f ns", test_name, core_period);
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "gaps":         run_gaps();
      "framing":      run_framing();
      "host":         run_host();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_pass":   run_reset_pass();
      "reset_all":    run_reset_all();
      "pass":         run_pass();
      "tables":       run_tables();
      "clamps":       run_clamps();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("watchdog: %s still running after %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // pixel mismatches cost no time, so they do not end the run early
  always @(posedge core_clk)
    if (bench_errors() - image_errors > 200) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $fatal(1, "error limit");
    end

endmodule
