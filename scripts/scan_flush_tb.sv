// ============================================================================
// scan_flush_tb.sv : shift-mode driver for the scan flush
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 1 << 17;

  logic              core_clk   = 1'b0;
  logic              fabric_clk = 1'b0;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             response_file;
  int                cycles;
  int                response;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  // Functional inputs are left open: with scan_en high every scan flop takes
  // SI, so they cannot reach a chain.
  `SCAN_DUT u_dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
`ifdef SCAN_FABRIC_CLOCK
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
`endif
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Both clocks run at the 5 ns shift period in phase. Each cycle the chain
  // inputs change in the low phase and scan_out is sampled just before the
  // rising edge, so a chain of N flops returns cycle t's input in cycle t+N.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan_flush_tb: no +stimulus file");
    end
    if (!$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_flush_tb: no +response file");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush_tb: +cycles missing or out of range");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #2.4;
      $fwrite(response, "%h\n", scan_out);
      #0.1;
      core_clk   = 1'b1;
      fabric_clk = 1'b1;
      #2.5;
      core_clk   = 1'b0;
      fabric_clk = 1'b0;
    end

    $fwrite(response, "done %0d\n", cycles);
    $fclose(response);
    $finish;
  end

endmodule
