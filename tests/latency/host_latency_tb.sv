// ============================================================================
// host_latency_tb.sv  Host queue waits and STATUS latencies at one clock
// ============================================================================

`timescale 1ns/1ps

module host_latency_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real FABRIC_PERIOD = 3.333;
  localparam real PASS_PERIOD   = 2.5;

  int  trials      = 64;
  real core_period = 0.714;
  bit  bounds      = 0;

  logic core_clk = 0, fabric_clk = 0, pass_clk = 0;
  logic core_rst_n = 0, fabric_rst_n = 0, pass_rst_n = 0;

  initial begin
    int core_ps;
    if ($value$plusargs("core_ps=%d", core_ps)) core_period = core_ps / 1000.0;
    void'($value$plusargs("trials=%d", trials));
    bounds = $test$plusargs("bounds");
  end

  always begin
    #(core_period / 2) core_clk = 1;
    #(core_period / 2) core_clk = 0;
  end

  always #(PASS_PERIOD / 2) pass_clk = ~pass_clk;

  // Each trial sets the phase of fabric_clk against core_clk by stretching
  // one low phase, so that the trials' phases are spread evenly over a core
  // period. Core rising edges fall at half a period plus whole periods.
  real phase = -1.0;

  always begin
    #(FABRIC_PERIOD / 2) fabric_clk = 1;
    #(FABRIC_PERIOD / 2) fabric_clk = 0;
    if (phase >= 0.0) begin
      real rise, first, target;
      rise   = $realtime + FABRIC_PERIOD / 2;
      first  = core_period / 2 + phase * core_period;
      target = first + $ceil((rise - first) / core_period) * core_period;
      phase  = -1.0;
      #(target - rise);
    end
  end

  int cycle = 0;
  always @(posedge fabric_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        ahb_hsel = 0, ahb_hwrite = 0;
  logic [1:0]  ahb_htrans = 0;
  logic [19:0] ahb_haddr = 0;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout, ahb_hresp;

  logic        ascan_tvalid = 0;
  logic        ascan_tlast  = 0;
  logic        ascan_tready;

  logic [tfm_pkg::TOP_CHAINS-1:0] scan_out;
  logic [63:0]  image_tdata;
  logic         image_tvalid, image_tlast;
  logic         pass_in_credit, pass_out_valid;
  logic [511:0] pass_out_data;

  tfm_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .pass_clk       (pass_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .pass_rst_n     (pass_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ascan_tdata    ('0),
    .ascan_tvalid   (ascan_tvalid),
    .ascan_tlast    (ascan_tlast),
    .ascan_tready   (ascan_tready),
    .image_tdata    (image_tdata),
    .image_tvalid   (image_tvalid),
    .image_tlast    (image_tlast),
    .image_tready   (1'b1),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hreadyout),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .pass_in_data   ('0),
    .pass_in_valid  (1'b0),
    .pass_in_credit (pass_in_credit),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_credit(1'b0)
  );

  // --------------------------------------------------------------------------
  // Pipelined host transfers
  // --------------------------------------------------------------------------
  localparam logic [19:0] CTRL    = 20'h00000;
  localparam logic [19:0] STATUS  = 20'h00004;
  localparam logic [19:0] TWIDDLE = 20'h20000;
  localparam logic [19:0] TABLE   = 20'h40000;

  typedef struct {
    bit          write;
    logic [19:0] addr;
    logic [31:0] data;
    int          waits;
    int          address_cycle;
    int          data_cycle;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t list[$];
  bit        errors_allowed = 0;

  function automatic void add(bit write, logic [19:0] addr, logic [31:0] data = '0);
    transfer_t t;
    t = '{write: write, addr: addr, data: data, waits: 0, address_cycle: -1, data_cycle: -1,
          rdata: '0, error: 0};
    list.push_back(t);
  endfunction

  // Issues the list back to back, one address phase a cycle unless stretched
  // by wait states. Signals change just after the rising edge and are sampled
  // at the falling edge. A transfer's address cycle is the last cycle of its
  // address phase, and its data cycle the last cycle of its data phase.
  task automatic run_list();
    int next = 0;
    int data = -1;
    bit ready;
    @(posedge fabric_clk);
    #0.05;
    while (next < list.size() || data >= 0) begin
      if (next < list.size()) begin
        ahb_hsel   = 1;
        ahb_htrans = 2'b10;
        ahb_hwrite = list[next].write;
        ahb_haddr  = list[next].addr;
      end else begin
        ahb_hsel   = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
      end
      if (data >= 0 && list[data].write) ahb_hwdata = list[data].data;

      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      if (data >= 0) begin
        if (!ready) list[data].waits++;
        else begin
          list[data].data_cycle = cycle;
          list[data].rdata      = ahb_hrdata;
          list[data].error      = ahb_hresp;
        end
      end
      if (ready && next < list.size()) list[next].address_cycle = cycle;

      @(posedge fabric_clk);
      #0.05;
      if (ready) begin
        data = next < list.size() ? next : -1;
        next++;
      end
    end
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    foreach (list[i])
      if (list[i].error && !errors_allowed)
        $fatal(1, "ERROR response to the transfer at 0x%05h", list[i].addr);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic write_ctrl(logic value);
    list.delete();
    add(1, CTRL, {31'd0, value});
    run_list();
    idle(200);
  endtask

  // First offset from which every later read shows the bit at the value, or
  // -1 if the last read does not.
  function automatic int first_showing(int from_cycle, int bit_index, logic value);
    int first = -1;
    foreach (list[i]) begin
      if (list[i].write) continue;
      if (list[i].rdata[bit_index] !== value) first = -1;
      else if (first < 0) first = list[i].address_cycle - from_cycle;
    end
    return first;
  endfunction

  task automatic next_trial(int trial);
    idle(8);
    phase = (trial + 0.5) / trials;
    idle(8);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  int worst_wait, one_wait, more_waits, writes;
  int status0_low = 1 << 30, status0_high = -1;
  int status1_low = 1 << 30, status1_high = -1;
  int status2_low = 1 << 30, status2_high = -1;
  int status3_low = 1 << 30, status3_high = -1;
  int reopen_low  = 1 << 30, reopen_high  = -1;
  bit missed = 0;

  task automatic measure_writes(int trial);
    list.delete();
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0) add(1, TWIDDLE + 20'(4 * ((trial * 16 + i / 2) % 256)), 32'h1234_5678 ^ i);
      else            add(1, TABLE + 20'(4 * ((trial * 16 + i / 2) % 1024)), 32'h0F0F_0F0F ^ i);
    end
    run_list();
    foreach (list[i]) begin
      writes++;
      if (list[i].waits > worst_wait) worst_wait = list[i].waits;
      if (list[i].waits == 1) one_wait++;
      if (list[i].waits > 1) more_waits++;
    end
    idle(40);
  endtask

  task automatic measure_status0(int trial);
    logic value = trial[0] ? 1'b0 : 1'b1;
    int offset;
    list.delete();
    add(1, CTRL, {31'd0, value});
    for (int i = 0; i < 48; i++) add(0, STATUS);
    run_list();
    offset = first_showing(list[0].data_cycle, 0, value);
    if (offset < 0) begin
      $display("MISS status0 trial %0d: STATUS[0] never showed %0d", trial, value);
      missed = 1;
    end else begin
      if (offset < status0_low)  status0_low  = offset;
      if (offset > status0_high) status0_high = offset;
    end
    idle(200);
  endtask

  // A table write of another word drops the held half and sets STATUS[3]; its
  // latency is counted from that write's data phase. A W1C write then clears
  // the bit, and the write of this trial is the held half of the next.
  task automatic measure_status3(int trial);
    int offset;
    list.delete();
    add(1, TABLE + 20'(8 * (trial + 1)), 32'h3C3C_0000 ^ trial);
    for (int i = 0; i < 48; i++) add(0, STATUS);
    run_list();
    offset = first_showing(list[0].data_cycle, 3, 1'b1);
    if (offset < 0) begin
      $display("MISS status3 trial %0d: STATUS[3] never showed 1", trial);
      missed = 1;
    end else begin
      if (offset < status3_low)  status3_low  = offset;
      if (offset > status3_high) status3_high = offset;
    end

    list.delete();
    add(1, STATUS, 32'h8);
    run_list();
    idle(100);
    list.delete();
    add(0, STATUS);
    run_list();
    if (list[0].rdata[3] !== 1'b0) begin
      $display("MISS status3 trial %0d: STATUS[3] not cleared", trial);
      missed = 1;
    end
    idle(40);
  endtask

  // A first beat is offered some core cycles into a run of STATUS reads, and
  // its latency is counted from the fabric cycle in which it is accepted.
  // With framing set the beat carries ascan_tlast, so the shot is short and
  // STATUS[2] is counted instead of STATUS[1]. A core reset then ends the
  // shot, and STATUS reads from its release on count the cycles until
  // transfers answer OKAY again.
  task automatic measure_stream(int trial, bit framing);
    int event_cycle = -1;
    int offset;
    int release_cycle;
    list.delete();
    for (int i = 0; i < 64; i++) add(0, STATUS);
    fork
      run_list();
      begin
        repeat (4 + trial % 5) @(posedge core_clk);
        ascan_tvalid <= 1;
        ascan_tlast  <= framing;
        do @(posedge core_clk); while (!ascan_tready);
        #0.001;
        event_cycle = cycle;
        ascan_tvalid <= 0;
        ascan_tlast  <= 0;
      end
    join
    offset = event_cycle < 0 ? -1 : first_showing(event_cycle, framing ? 2 : 1, 1'b1);
    if (offset < 0) begin
      $display("MISS status%0d trial %0d: the bit never showed 1", framing ? 2 : 1, trial);
      missed = 1;
    end else if (framing) begin
      if (offset < status2_low)  status2_low  = offset;
      if (offset > status2_high) status2_high = offset;
    end else begin
      if (offset < status1_low)  status1_low  = offset;
      if (offset > status1_high) status1_high = offset;
    end

    core_rst_n = 0;
    idle(10);
    #0.05;
    core_rst_n = 1;
    release_cycle = cycle;
    list.delete();
    for (int i = 0; i < 40; i++) add(0, STATUS);
    errors_allowed = 1;
    run_list();
    errors_allowed = 0;
    offset = -1;
    foreach (list[i])
      if (list[i].error) offset = -1;
      else if (offset < 0) offset = list[i].address_cycle - release_cycle;
    if (offset < 0) begin
      $display("MISS reopen trial %0d: no OKAY after the core reset", trial);
      missed = 1;
    end else begin
      if (offset < reopen_low)  reopen_low  = offset;
      if (offset > reopen_high) reopen_high = offset;
    end
    idle(300);
    write_ctrl(1);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    bit fail;
    fail = 0;
    idle(20);
    core_rst_n   = 1;
    fabric_rst_n = 1;
    pass_rst_n   = 1;
    idle(300);

    write_ctrl(0);
    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      measure_writes(trial);
    end
    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      measure_status0(trial);
    end
    list.delete();
    add(1, TABLE, 32'h3C3C_0000);
    add(1, STATUS, 32'h8);
    run_list();
    idle(100);
    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      measure_status3(trial);
    end
    write_ctrl(1);
    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      measure_stream(trial, 0);
    end
    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      measure_stream(trial, 1);
    end

    $display("HOST core_ps=%0d writes=%0d worst_wait=%0d one_wait=%0d more_waits=%0d",
             $rtoi(core_period * 1000.0 + 0.5), writes, worst_wait, one_wait, more_waits);
    $display("HOST core_ps=%0d status0_offset=%0d..%0d status1_offset=%0d..%0d status2_offset=%0d..%0d",
             $rtoi(core_period * 1000.0 + 0.5), status0_low, status0_high, status1_low, status1_high,
             status2_low, status2_high);
    $display("HOST core_ps=%0d status3_offset=%0d..%0d reopen_offset=%0d..%0d",
             $rtoi(core_period * 1000.0 + 0.5), status3_low, status3_high, reopen_low, reopen_high);

    // Bounds of the Interface document, sections 5.1, 5.3 and 7
    if (bounds) begin
      if (worst_wait > 1) begin
        $display("BOUND writes: a write waited %0d cycles, the bound is 1", worst_wait);
        fail = 1;
      end
      if (status0_high > 12) begin
        $display("BOUND status0: shown from offset %0d, the bound is 12", status0_high);
        fail = 1;
      end
      if (status1_high > 6) begin
        $display("BOUND status1: shown from offset %0d, the bound is 6", status1_high);
        fail = 1;
      end
      if (status2_high > 6) begin
        $display("BOUND status2: shown from offset %0d, the bound is 6", status2_high);
        fail = 1;
      end
      if (status3_high > 6) begin
        $display("BOUND status3: shown from offset %0d, the bound is 6", status3_high);
        fail = 1;
      end
      if (reopen_high > 10) begin
        $display("BOUND reopen: OKAY from offset %0d after the core reset, the bound is 10", reopen_high);
        fail = 1;
      end
    end
    if (missed || fail) $fatal(1, "host latency: %s", missed ? "a figure was not measured" : "bound exceeded");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "host latency: time-out");
  end

endmodule
