// Scan shift testbench
module scan_tb #(
  parameter int CHAINS = 2,
  parameter int CYCLES = 5000
);

  localparam int MARGIN = 64;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  scan_dut dut (
    .shift_clock(shift_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift at 100 MHz
  always #5ns shift_clock = ~shift_clock;

  initial begin
    int seed;
    int length;
    bit inverted;
    bit found;

    seed = 32'h5ca1ab1e;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Drive a random pattern and sample each output before the next edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom(seed + cycle * CHAINS + chain));
      end
      sent[cycle] = scan_in;
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Find the lag and polarity at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      for (length = 1; length < CYCLES - MARGIN && !found; length++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = length; cycle < CYCLES && match; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ 1'(polarity))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = 1'b1;
            inverted = 1'(polarity);
            $display("scan: chain %0d length %0d %s, %0d bits compared, pass",
                     chain, length, inverted ? "inverted" : "not inverted", CYCLES - length);
          end
        end
      end
      if (!found) begin
        $display("scan: chain %0d no lag below %0d cycles repeats scan_in, fail", chain, CYCLES - MARGIN);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
