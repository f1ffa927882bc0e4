// Bound loop latency at the partition ports

module flurries_tb_bound_check (
  input logic         clk,
  input logic         rerank_rst_n,
  input logic [3:0]   slice_rst_n,
  input logic         rerank_valid,
  input logic [3:0]   rerank_query,
  input logic [25:0]  rerank_score,
  input logic [3:0]   slice_valid,
  input logic [15:0]  slice_query,
  input logic [103:0] slice_score
);

  // The loop is 4 cycles from the re-rank's k-th register to the bound table write: the
  // re-rank's output port register (edge 1), the top's register for the slice (edge 2), the
  // slice's input port register (edge 3) and the table (edge 4). The re-rank's bound port is
  // the output of the first of these and a slice's bound port the output of the second, so an
  // update on the re-rank's port in one cycle is on every slice's port in the next.
  localparam int PORT_LATENCY = 1;

  int errors = 0;
  longint updates_checked = 0;
  longint cycles_checked = 0;
  int latency_history = 0;
  logic [30:0] rerank_history[PORT_LATENCY];

  // print the first failures only
  localparam int PRINTED_FAILURES = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_FAILURES) $display("BENCH FAIL %0t bound loop: %s", $realtime, message);
    if (errors == PRINTED_FAILURES) $display("%0t bound loop: further failures are counted only", $realtime);
  endfunction

  // Sample in the middle of the core cycle, where every port register output is settled. A
  // cycle in or just after a reset of either partition is not compared, because the hubs and
  // the partitions leave reset one register apart.
  always @(negedge clk) begin
    logic        in_reset;
    logic [30:0] expected;
    in_reset = rerank_rst_n !== 1'b1 || slice_rst_n !== 4'hF;
    if (in_reset) begin
      latency_history = 0;
    end else begin
      if (latency_history >= PORT_LATENCY) begin
        expected = rerank_history[PORT_LATENCY-1];
        cycles_checked++;
        for (int slice = 0; slice < 4; slice++) begin
          logic [30:0] seen;
          seen = {slice_valid[slice], slice_query[slice*4 +: 4], slice_score[slice*26 +: 26]};
          if (seen[30] !== expected[30]
              || (expected[30] && seen[29:0] !== expected[29:0]))
            fail($sformatf("slice %0d sees valid %b query %0d score %0d, the re-rank sent valid %b query %0d score %0d %0d cycle before",
                           slice, seen[30], seen[29:26], seen[25:0], expected[30], expected[29:26], expected[25:0],
                           PORT_LATENCY));
        end
        if (expected[30]) updates_checked++;
      end

      // keep the re-rank's port value of the last cycles
      for (int age = PORT_LATENCY - 1; age > 0; age--) rerank_history[age] = rerank_history[age-1];
      rerank_history[0] = {rerank_valid, rerank_query, rerank_score};
      if (latency_history < PORT_LATENCY) latency_history++;
    end
  end

  // report, and fail a run in which no update was seen
  task automatic finish();
    $display("%0t bound loop: %0d updates checked on all four slices in %0d core cycles, %0d errors", $realtime,
             updates_checked, cycles_checked, errors);
    if (updates_checked == 0) fail("no bound update reached the check");
  endtask

endmodule
