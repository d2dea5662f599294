// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module acb_scan_tb;

  localparam int  CHAINS = 12;
  localparam real HALF_PERIOD = 5.0;
  localparam int  LEAST_WINDOW = 64;

  logic               clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  // Both clock ports carry the 100 MHz scan clock in phase, as in the shift mode. The functional
  // inputs stay unknown: with scan_en high every flop takes SI and every clock gate is open, so
  // they never reach a chain.
  acb dut (
    .clk      (clk),
    .csr_clk  (clk),
    .rst_n    (1'b0),
    .csr_rst_n(1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int unsigned expected_length [CHAINS];
  bit          expected_inverted [CHAINS];
  int unsigned longest;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];
  int unsigned measured_length [CHAINS];
  bit          measured_inverted [CHAINS];
  int unsigned failures;
  int unsigned unmeasured;

  // expected chains, one line each: chain, length, inversion
  task automatic read_expected();
    string path;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inverted) != 3 || chain != i || length < 1) begin
        $fatal(1, "SCAN line %0d of %s is not 'chain length inversion' for chain %0d", i + 1, path, i);
      end
      expected_length[i] = length;
      expected_inverted[i] = inverted[0];
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
  endtask

  // The length is the smallest lag at which the output repeats the input, inverted or not, over
  // every later cycle. A cut or misrouted chain has no such lag.
  function automatic bit measure(int chain, output int unsigned length, output bit inverted);
    for (int lag = 1; lag + LEAST_WINDOW <= observed.size(); lag++) begin
      bit   matched = 1;
      logic flip = observed[lag][chain] ^ applied[0][chain];
      if ($isunknown(flip)) begin
        continue;
      end
      for (int t = lag; t < observed.size(); t++) begin
        if (observed[t][chain] !== (applied[t - lag][chain] ^ flip)) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        length = lag;
        inverted = flip;
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Inputs change on the falling edge and the outputs are read just before the rising one.
  initial begin
    int unsigned cycles;
    real         mean;

    read_expected();
    cycles = longest + longest / 4 + 2 * LEAST_WINDOW;
    scan_en = 1'b1;
    scan_in = '0;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      applied.push_back(scan_in);
      #(HALF_PERIOD - 0.5);
      observed.push_back(scan_out);
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (!measure(i, measured_length[i], measured_inverted[i])) begin
        $error("SCAN chain %0d: output does not follow the input at any lag up to %0d", i, cycles - LEAST_WINDOW);
        failures++;
        unmeasured++;
        continue;
      end
      $display("SCAN chain %0d length %0d inverted %0d (expected %0d, %0d)", i, measured_length[i],
               measured_inverted[i], expected_length[i], expected_inverted[i]);
      if (measured_length[i] != expected_length[i] || measured_inverted[i] != expected_inverted[i]) begin
        $error("SCAN chain %0d differs from the stitch record", i);
        failures++;
      end
    end

    // balance against the mean of all twelve
    if (unmeasured == 0) begin
      mean = 0.0;
      for (int i = 0; i < CHAINS; i++) begin
        mean += real'(measured_length[i]) / CHAINS;
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (real'(measured_length[i]) > 1.1 * mean || real'(measured_length[i]) < 0.9 * mean) begin
          $error("SCAN chain %0d length %0d is over 10%% from the mean %.1f", i, measured_length[i], mean);
          failures++;
        end
      end
      $display("SCAN mean length %.1f", mean);
    end

    $display("SCAN cycles %0d, failures %0d", cycles, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
