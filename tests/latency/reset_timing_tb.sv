// ============================================================================
// reset_timing_tb.sv  Reset lengths and host reopen times at one clock
// ============================================================================

`timescale 1ns/1ps

module reset_timing_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real FABRIC_PERIOD = 3.333;
  localparam real PASS_PERIOD   = 2.5;

  int  trials      = 96;
  real core_period = 0.714;
  real core_low    = -1.0;
  real fabric_low  = -1.0;

  logic core_clk = 0, fabric_clk = 0, pass_clk = 0;
  logic core_rst_n = 0, fabric_rst_n = 0, pass_rst_n = 0;

  // Minimum low times of the Specification, section 3.2, at this clock ratio
  function automatic real core_minimum();
    real cycles = 6.0 * core_period + 4.0 * FABRIC_PERIOD;
    return cycles > 8.0 * FABRIC_PERIOD ? cycles : 8.0 * FABRIC_PERIOD;
  endfunction

  function automatic real fabric_minimum();
    real cycles = 4.0 * core_period + 3.0 * FABRIC_PERIOD;
    return cycles > 8.0 * FABRIC_PERIOD ? cycles : 8.0 * FABRIC_PERIOD;
  endfunction

  initial begin
    int value;
    if ($value$plusargs("core_ps=%d", value)) core_period = value / 1000.0;
    void'($value$plusargs("trials=%d", trials));
    if ($value$plusargs("core_low_ps=%d", value)) core_low = value / 1000.0;
    if ($value$plusargs("fabric_low_ps=%d", value)) fabric_low = value / 1000.0;
    if (core_low < 0.0) core_low = core_minimum();
    if (fabric_low < 0.0) fabric_low = fabric_minimum();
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
    .ascan_tvalid   (1'b0),
    .ascan_tlast    (1'b0),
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
  // Probes
  // --------------------------------------------------------------------------
  // ROWS writes that the core side applies, seen on the configuration bus,
  // and the length of the slice reset in core cycles.
  int rows_applied[$];

  always @(posedge core_clk)
    if (dut.cfg_valid != '0 && dut.cfg_sel == tfm_pkg::CFG_SETUP && dut.cfg_addr == 11'(tfm_pkg::SETUP_ROWS_M1))
      rows_applied.push_back(int'(dut.cfg_data[8:0]));

  int slice_reset_cycles = 0;
  int slice_reset_low    = 1 << 30;
  int slice_reset_high   = -1;
  bit slice_reset_count  = 0;

  always @(posedge core_clk) begin
    if (dut.slice_rst_n[0] === 1'b0) slice_reset_cycles <= slice_reset_cycles + 1;
    else if (slice_reset_cycles > 0) begin
      if (slice_reset_count) begin
        if (slice_reset_cycles < slice_reset_low)  slice_reset_low  <= slice_reset_cycles;
        if (slice_reset_cycles > slice_reset_high) slice_reset_high <= slice_reset_cycles;
      end
      slice_reset_cycles <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Pipelined host transfers
  // --------------------------------------------------------------------------
  localparam logic [19:0] CTRL   = 20'h00000;
  localparam logic [19:0] STATUS = 20'h00004;
  localparam logic [19:0] ROWS   = 20'h0000C;

  typedef struct {
    bit          write;
    logic [19:0] addr;
    logic [31:0] data;
    int          address_cycle;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t list[$];

  function automatic void add(bit write, logic [19:0] addr, logic [31:0] data = '0);
    transfer_t t;
    t = '{write: write, addr: addr, data: data, address_cycle: -1, rdata: '0, error: 0};
    list.push_back(t);
  endfunction

  // Issues the list back to back, one address phase a cycle unless stretched
  // by wait states. Signals change just after the rising edge and are sampled
  // at the falling edge. A transfer's address cycle is the count of the edge
  // that ends its address phase. Without aligning, the caller starts just
  // after a rising edge, and the first address phase ends at the next one.
  task automatic run_list(bit align = 1);
    int next = 0;
    int data = -1;
    bit ready;
    if (align) begin
      @(posedge fabric_clk);
      #0.05;
    end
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
      if (data >= 0 && ready) begin
        list[data].rdata = ahb_hrdata;
        list[data].error = ahb_hresp;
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
    ahb_hwrite = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // One transfer, repeated until it answers OKAY
  task automatic transfer_okay(bit write, logic [19:0] addr, logic [31:0] data, output logic [31:0] rdata);
    for (int tries = 0; tries < 2000; tries++) begin
      list.delete();
      add(write, addr, data);
      run_list();
      if (!list[0].error) begin
        rdata = list[0].rdata;
        return;
      end
    end
    $fatal(1, "no OKAY to the transfer at 0x%05h", addr);
  endtask

  // Waits until STATUS shows the bits under the mask at the value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value);
    logic [31:0] rdata;
    for (int tries = 0; tries < 2000; tries++) begin
      transfer_okay(0, STATUS, '0, rdata);
      if ((rdata & mask) == value) return;
      idle(4);
    end
    $fatal(1, "STATUS never showed 0x%02h under 0x%02h", value, mask);
  endtask

  // Transfers enough to reach the reopened queue at the slowest reopen that
  // the documents allow, each ERROR taking two cycles.
  function automatic int span();
    return 2 * $rtoi((27.0 * core_period + 10.0 * FABRIC_PERIOD) / FABRIC_PERIOD) + 16;
  endfunction

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------
  typedef enum int {CORE, FABRIC, CORE_FIRST, FABRIC_FIRST} reset_t;

  reset_t kinds[4] = '{CORE, FABRIC, CORE_FIRST, FABRIC_FIRST};

  function automatic string reset_name(reset_t kind);
    case (kind)
      CORE:       return "core";
      FABRIC:     return "fabric";
      CORE_FIRST: return "core_first";
      default:    return "fabric_first";
    endcase
  endfunction

  int  reopen_low[string], reopen_high[string];
  int  stale[string], reclosed[string], lost[string], spurious[string], copy[string], runs[string];
  int  lost_single = 0, stale_single = 0, runs_single = 0;
  int  rows_base = 1;
  real fall_time;
  real enable_clear_worst = 0.0;

  // Asserts the reset of the kind, releases it so that the next address
  // phase ends at the first fabric edge after the (later) rise, and returns
  // the edge count at the rise. The fall lies at an offset into a fabric
  // cycle that each trial moves on.
  task automatic reset_pulse(reset_t kind, int trial, output int rise_cycle);
    real low, t0, t1, offset;
    real second;
    offset = (((trial * 37) % trials) + 0.5) / trials * FABRIC_PERIOD;
    second = 5.0 * FABRIC_PERIOD;
    case (kind)
      CORE:    low = core_low;
      FABRIC:  low = fabric_low;
      default: low = (core_low > fabric_low ? core_low : fabric_low) + second;
    endcase
    @(posedge fabric_clk);
    #offset;
    t0 = $realtime;
    t1 = t0 + low;
    fall_time = t0;
    if (kind != FABRIC) core_rst_n   = 0;
    if (kind != CORE)   fabric_rst_n = 0;
    if (kind == CORE_FIRST)   fork #(low - second) core_rst_n   = 1; join_none
    if (kind == FABRIC_FIRST) fork #(low - second) fabric_rst_n = 1; join_none
    do @(posedge fabric_clk); while ($realtime + FABRIC_PERIOD < t1);
    #0.05;
    if ($realtime < t1) #(t1 - $realtime);
    core_rst_n   = 1;
    fabric_rst_n = 1;
    rise_cycle   = cycle;
  endtask

  // STATUS reads back to back from the first edge after the rise, with
  // CTRL = 1 and STATUS[5:4] cleared before the reset. A read that shows
  // STATUS[0] = 1 or STATUS[4] = 0 has the state from before the reset.
  task automatic read_trial(reset_t kind, int trial);
    string       name = {reset_name(kind), "_read"};
    logic [31:0] rdata;
    int          rise_cycle;
    transfer_okay(1, CTRL, 32'h1, rdata);
    wait_status(32'h1, 32'h1);
    transfer_okay(1, STATUS, 32'h30, rdata);
    wait_status(32'h30, 32'h0);
    idle(8);

    list.delete();
    for (int i = 0; i < span(); i++) add(0, STATUS);
    reset_pulse(kind, trial, rise_cycle);
    run_list(0);
    judge_reads(name, rise_cycle);
    idle(100);
  endtask

  task automatic judge_reads(string name, int rise_cycle);
    int  first = -1;
    bit  okay_seen = 0;
    runs[name]++;
    foreach (list[i]) begin
      if (list[i].error) begin
        if (okay_seen && first >= 0) reclosed[name]++;
        okay_seen = 0;
        first     = -1;
      end else begin
        if (list[i].rdata[0] !== 1'b0 || list[i].rdata[4] !== 1'b1) stale[name]++;
        if (first < 0) first = list[i].address_cycle - rise_cycle;
        okay_seen = 1;
      end
    end
    record_reopen(name, first);
  endtask

  // First OKAY after which every transfer answers OKAY
  function automatic void record_reopen(string name, int first);
    if (first < 0) $fatal(1, "%s: no OKAY after the reset", name);
    if (!reopen_low.exists(name) || first < reopen_low[name])  reopen_low[name]  = first;
    if (!reopen_high.exists(name) || first > reopen_high[name]) reopen_high[name] = first;
  endfunction

  // ROWS writes back to back from the first edge after the rise, each with a
  // value of its own, after ROWS writes that the core has applied. Every
  // write answered OKAY must be applied once, in order, and nothing else, and
  // ROWS must then read the last of them.
  task automatic write_trial(reset_t kind, int trial, bit enabled);
    string       name = {reset_name(kind), enabled ? "_write_enabled" : "_write"};
    logic [31:0] rdata;
    int          rise_cycle, expect_last;
    int          first = -1;
    int          okay_values[$];
    bit          okay_seen = 0, closed_after = 0;
    transfer_okay(1, CTRL, 32'h0, rdata);
    wait_status(32'h1, 32'h0);
    for (int i = 0; i < 3; i++) transfer_okay(1, ROWS, 32'(9'(rows_base + i)), rdata);
    rows_base += 3;
    if (enabled) begin
      transfer_okay(1, CTRL, 32'h1, rdata);
      wait_status(32'h1, 32'h1);
    end
    idle(40);
    wait_applied();
    rows_applied.delete();

    list.delete();
    for (int i = 0; i < span(); i++) add(1, ROWS, 32'(9'(rows_base + i)));
    rows_base += span();
    fork
      reset_pulse(kind, trial, rise_cycle);
      if (enabled) begin
        wait (fabric_rst_n === 1'b0);
        wait (dut.u_ascan_rx.enable_q === 1'b0);
        if ($realtime - fall_time > enable_clear_worst) enable_clear_worst = $realtime - fall_time;
      end
    join
    run_list(0);

    runs[name]++;
    foreach (list[i]) begin
      if (list[i].error) begin
        if (okay_seen) closed_after = 1;
        first = -1;
      end else begin
        okay_seen = 1;
        okay_values.push_back(int'(list[i].data[8:0]));
        if (first < 0) first = list[i].address_cycle - rise_cycle;
      end
    end
    if (closed_after) reclosed[name]++;
    record_reopen(name, first);
    wait_applied();
    transfer_okay(0, ROWS, '0, rdata);
    expect_last = okay_values.size() > 0 ? okay_values[$] : 0;
    if (int'(rdata[8:0]) != expect_last) copy[name]++;
    foreach (okay_values[i])
      if (i >= rows_applied.size() || rows_applied[i] != okay_values[i]) begin
        lost[name]++;
        break;
      end
    if (rows_applied.size() > okay_values.size()) spurious[name]++;
    rows_base = (rows_base % 400) + 1;
    idle(20);
  endtask

  // Time for every queued write to reach the configuration bus
  task automatic wait_applied();
    idle(8 + $rtoi(40.0 * core_period / FABRIC_PERIOD));
  endtask

  // A single ROWS write in the first cycle after a core reset, then the bus
  // idle, and a single STATUS read in that cycle with CTRL = 1 before.
  task automatic single_trial(int trial);
    logic [31:0] rdata;
    int          rise_cycle;
    runs_single++;
    transfer_okay(1, CTRL, 32'h0, rdata);
    wait_status(32'h1, 32'h0);
    idle(40);
    rows_applied.delete();
    list.delete();
    add(1, ROWS, 32'h138);
    reset_pulse(CORE, trial, rise_cycle);
    run_list(0);
    if (!list[0].error) begin
      wait_applied();
      transfer_okay(0, ROWS, '0, rdata);
      if (rdata[8:0] !== 9'h138 || rows_applied.size() != 1) lost_single++;
    end

    transfer_okay(1, CTRL, 32'h1, rdata);
    wait_status(32'h1, 32'h1);
    transfer_okay(1, STATUS, 32'h30, rdata);
    wait_status(32'h30, 32'h0);
    idle(8);
    list.delete();
    add(0, STATUS);
    reset_pulse(CORE, trial, rise_cycle);
    run_list(0);
    if (!list[0].error && (list[0].rdata[0] !== 1'b0 || list[0].rdata[4] !== 1'b1)) stale_single++;
    idle(20);
  endtask

  task automatic next_trial(int trial);
    idle(8);
    phase = (trial + 0.5) / trials;
    idle(8);
  endtask

  // First OKAY after the (later) rise, in fabric edges, as the Interface
  // document, section 7, gives it for each reset
  function automatic int reopen_bound(string name);
    real core_path    = 6.0 * core_period + 7.0 * FABRIC_PERIOD;
    real enabled_path = 27.0 * core_period + 3.0 * FABRIC_PERIOD;
    real fabric_path  = 9.0 * FABRIC_PERIOD;
    real bound;
    case (name)
      "core_read", "core_write":             bound = core_path;
      "fabric_read", "fabric_write_enabled": bound = enabled_path > fabric_path ? enabled_path : fabric_path;
      "fabric_write":                        bound = fabric_path;
      default:                               bound = core_path > fabric_path ? core_path : fabric_path;
    endcase
    return $rtoi($ceil(bound / FABRIC_PERIOD));
  endfunction

  // Time from the fall of fabric_rst_n until ascan_rx applies the cleared
  // enable, as the Interface document, section 7, gives it
  function automatic real enable_clear_bound();
    return 4.0 * FABRIC_PERIOD + 6.0 * core_period;
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  function automatic int count(ref int tally[string], input string name);
    return tally.exists(name) ? tally[name] : 0;
  endfunction

  initial begin
    int ps;
    bit fail;
    fail = 0;
    #(2.0 * (core_low > fabric_low ? core_low : fabric_low));
    idle(2);
    core_rst_n   = 1;
    fabric_rst_n = 1;
    pass_rst_n   = 1;
    idle(300);
    slice_reset_count = 1;

    for (int trial = 0; trial < trials; trial++) begin
      next_trial(trial);
      single_trial(trial);
      foreach (kinds[k]) begin
        read_trial(kinds[k], trial);
        write_trial(kinds[k], trial, 0);
      end
      write_trial(FABRIC, trial, 1);
    end

    ps = $rtoi(core_period * 1000.0 + 0.5);
    $display("RESET core_ps=%0d core_low_ps=%0d fabric_low_ps=%0d trials=%0d slice_reset=%0d..%0d",
             ps, $rtoi(core_low * 1000.0 + 0.5), $rtoi(fabric_low * 1000.0 + 0.5), trials,
             slice_reset_low, slice_reset_high);
    $display("RESET core_ps=%0d case=core_single runs=%0d lost=%0d stale=%0d",
             ps, runs_single, lost_single, stale_single);
    if (lost_single || stale_single) fail = 1;
    $display("RESET core_ps=%0d case=fabric_enable_clear worst_ns=%0.2f bound_ns=%0.2f",
             ps, enable_clear_worst, enable_clear_bound());
    if (enable_clear_worst > enable_clear_bound()) fail = 1;
    foreach (runs[name]) begin
      $display("RESET core_ps=%0d case=%s runs=%0d reopen=%0d..%0d bound=%0d stale=%0d lost=%0d spurious=%0d copy=%0d reclosed=%0d",
               ps, name, runs[name], reopen_low[name], reopen_high[name], reopen_bound(name),
               count(stale, name), count(lost, name), count(spurious, name), count(copy, name),
               count(reclosed, name));
      if (reopen_high[name] > reopen_bound(name)) fail = 1;
      if (count(stale, name) || count(reclosed, name) || count(lost, name) || count(spurious, name)
          || count(copy, name)) fail = 1;
    end
    $display("RESET core_ps=%0d result=%s", ps, fail ? "MISS" : "clean");
    if (fail) $fatal(1, "reset timing: a figure was missed");
    $finish;
  end

  initial begin
    #1;
    #(trials * 100us * (core_period > 0.714 ? core_period / 0.714 : 1.0));
    $fatal(1, "reset timing: time-out");
  end

endmodule
