// Scan shift check

`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4,
  parameter int FLUSH = 1024
) (
  input  logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int INDEX_BITS = 8;
  localparam int PATTERN = 4 + INDEX_BITS + 4 + 64;

  int     expected [CHAINS];
  int     length [CHAINS];
  bit     steady [CHAINS];
  bit     pattern [CHAINS][PATTERN];
  int     errors;
  int     cycle;
  int     flops;
  int     total;
  int     longest;
  string  expected_file;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Read the flow's chain lengths, one line each as "chain N L"
  task automatic read_expected();
    int file;
    int chain;
    int count;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      fail("no +expected=FILE with the flow's chain lengths");
      return;
    end
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", expected_file));
      return;
    end
    while ($fscanf(file, "chain %d %d\n", chain, count) == 2) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected[chain] = count;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] < 0) begin
        fail($sformatf("%s gives no length for chain %0d", expected_file, c));
      end
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = -1;
    end
  endtask

  // Build each chain's pattern: a marker 1000, the chain number, a gap 0000, then 1100 repeated
  function automatic void build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < PATTERN; k++) begin
        if (k < 4) begin
          pattern[c][k] = (k == 0);
        end else if (k < 4 + INDEX_BITS) begin
          pattern[c][k] = c[INDEX_BITS - 1 - (k - 4)];
        end else if (k < 8 + INDEX_BITS) begin
          pattern[c][k] = 1'b0;
        end else begin
          pattern[c][k] = ((k - 8 - INDEX_BITS) % 4) < 2;
        end
      end
    end
  endfunction

  // Shift one cycle: drive at the falling edge, sample the outputs before the next one
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    @(negedge clk);
    sampled = scan_out;
    scan_in = value;
    cycle++;
  endtask

  // Check the shift period around every change of scan_en
  // The flow times scan_en with nine core periods (9.999 ns) of setup, which
  // holds only if scan_en changes between two rising edges at least that far
  // apart.
  realtime last_rise;
  realtime last_change;
  bit      change_pending;

  always @(scan_en) begin
    last_change = $realtime;
    change_pending = 1;
  end

  always @(posedge clk) begin
    if (change_pending && $realtime - last_rise < 9.999) begin
      fail($sformatf("scan_en changed at %0.3f ns inside a clk period of %0.3f ns", last_change,
                     $realtime - last_rise));
    end
    change_pending = 0;
    last_rise = $realtime;
  end

  function automatic bit expected_out(int c, int step);
    return ((step - length[c] < PATTERN) ? pattern[c][step - length[c]] : 1'b0) ^ 1'(length[c]);
  endfunction

  initial begin
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] sampled;
    bit                found [CHAINS];
    bit                done [CHAINS];
    int                remaining;
    int                step;

    errors = 0;
    cycle = 0;
    scan_in = '0;
    read_expected();
    build_patterns();

    // Enter shift mode between two rising edges
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;

    // Flush every chain with zeros
    $display("scan: flush %0d chains with %0d cycles of zeros", CHAINS, FLUSH);
    for (int k = 0; k <= FLUSH; k++) begin
      shift('0, sampled);
    end
    for (int c = 0; c < CHAINS; c++) begin
      found[c] = 0;
      done[c] = 0;
      length[c] = -1;
      steady[c] = sampled[c];
      if ($isunknown(sampled[c])) begin
        fail($sformatf("chain %0d: scan_out still unknown after %0d cycles of zeros", c, FLUSH));
      end
    end

    // Shift the patterns, take each length from the first change at scan_out, then check every bit that follows
    $display("scan: shift a marker, the chain number and 1100 into every chain");
    remaining = CHAINS;
    step = 0;
    while (remaining > 0 && step < FLUSH + PATTERN + 8) begin
      for (int c = 0; c < CHAINS; c++) begin
        value[c] = (step < PATTERN) ? pattern[c][step] : 1'b0;
      end
      shift(value, sampled);
      for (int c = 0; c < CHAINS; c++) begin
        if (done[c]) begin
          continue;
        end
        if (!found[c] && sampled[c] !== steady[c]) begin
          found[c] = 1;
          length[c] = step;
          $display("scan: chain %0d: marker out after %0d cycles", c, step);
        end
        if (found[c]) begin
          if (sampled[c] !== expected_out(c, step)) begin
            fail($sformatf("chain %0d: scan_out %b at bit %0d after %0d flops, expected %b", c, sampled[c],
                           step - length[c], length[c], expected_out(c, step)));
          end
          if (step >= length[c] + PATTERN + 4) begin
            done[c] = 1;
            remaining--;
          end
        end
      end
      step++;
    end

    // Compare the lengths with the flow's counts and the flushed values with their parity
    total = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!done[c]) begin
        fail($sformatf("chain %0d: the pattern never passed scan_out (stuck or cut chain)", c));
        continue;
      end
      total += length[c];
      if (length[c] > longest) begin
        longest = length[c];
      end
      $display("scan: chain %0d: %0d flops, %0d from the flow, scan_out %b after zeros", c, length[c], expected[c],
               steady[c]);
      if (length[c] != expected[c]) begin
        fail($sformatf("chain %0d: %0d flops found, the flow stitched %0d", c, length[c], expected[c]));
      end
      if (steady[c] !== 1'(length[c])) begin
        fail($sformatf("chain %0d: scan_out %b after zeros through %0d inverting flops", c, steady[c], length[c]));
      end
    end
    $display("scan: %0d flops on %0d chains, longest %0d, %0d scan flops in the netlist", total, CHAINS, longest, flops);
    if (flops < 0) begin
      fail("no +flops=N with the netlist's count of scan flops");
    end else if (total != flops) begin
      fail($sformatf("%0d flops on the chains, but the netlist holds %0d scan flops", total, flops));
    end
    $display("scan: %0d shift cycles", cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
