// ============================================================================
// scan_tb.sv  Scan shift through every chain of a stitched netlist
// ============================================================================
module scan_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 1000;

  // Cycles compared past the longest chain; a wrong length escapes with a
  // chance of 2^-FLUSH.
  localparam int FLUSH  = 128;
  localparam int CYCLES = MAX_LENGTH + FLUSH;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Every clock runs from one source in shift, and the functional inputs
  // are left open: with scan_en at 1 no flop takes its D input.
`ifdef SCAN_TOP
  tfm_top dut (
    .core_clk   (clk),
    .fabric_clk (clk),
    .pass_clk   (clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tfm_slice dut (
    .core_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Expected lengths
  // --------------------------------------------------------------------------
  int    lengths [CHAINS];
  int    longest;
  string lengths_file;

  initial begin
    if (!$value$plusargs("scan_lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +scan_lengths=FILE");
    end
    lengths = '{default: -1};
    $readmemh(lengths_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no valid length in %s", chain, lengths_file);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // A chain of L flops returns bit t at cycle t + L, inverted when L is odd,
  // because every scan flop stores SI and drives QN. The output is sampled
  // and the next input set at the falling edge.
  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   cycles;

  always #5 clk = ~clk;

  initial begin
    #1;
    cycles = longest + FLUSH;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom_range(1, 0));
        scan_in[chain]     = sent[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  function automatic bit shifts_by(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      if (shifts_by(chain, lengths[chain])) begin
        passed++;
        continue;
      end
      failed++;
      for (int delay = 0; delay <= cycles - FLUSH; delay++) begin
        if (shifts_by(chain, delay)) begin
          found = delay;
          break;
        end
      end
      if (found < 0) begin
        $error("scan shift: chain %0d is broken, expected %0d flops", chain, lengths[chain]);
      end else begin
        $error("scan shift: chain %0d shifts through %0d flops, expected %0d", chain, found, lengths[chain]);
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
