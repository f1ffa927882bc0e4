// Testbench with checks at the partition ports

`timescale 1ns/1ps

module flurries_tb_ports;

  flurries_tb bench ();

  flurries_tb_parity_check parity_check (
    .clk               (bench.dut.u_slice0.clk_core),
    .rerank_rst_n      (bench.dut.u_rerank.rst_n),
    .slice_rst_n       ({bench.dut.u_slice3.rst_n, bench.dut.u_slice2.rst_n, bench.dut.u_slice1.rst_n,
                         bench.dut.u_slice0.rst_n}),
    .fill_valid        ({bench.dut.u_slice3.fill_valid, bench.dut.u_slice2.fill_valid, bench.dut.u_slice1.fill_valid,
                         bench.dut.u_slice0.fill_valid}),
    .fill_target       ({bench.dut.u_slice3.fill_target, bench.dut.u_slice2.fill_target,
                         bench.dut.u_slice1.fill_target, bench.dut.u_slice0.fill_target}),
    .cmd_valid         ({bench.dut.u_slice3.cmd_valid, bench.dut.u_slice2.cmd_valid, bench.dut.u_slice1.cmd_valid,
                         bench.dut.u_slice0.cmd_valid}),
    .cmd_op            ({bench.dut.u_slice3.cmd_op, bench.dut.u_slice2.cmd_op, bench.dut.u_slice1.cmd_op,
                         bench.dut.u_slice0.cmd_op}),
    .status_busy       ({bench.dut.u_slice3.status_busy, bench.dut.u_slice2.status_busy,
                         bench.dut.u_slice1.status_busy, bench.dut.u_slice0.status_busy}),
    .status_pending    ({bench.dut.u_slice3.status_pending, bench.dut.u_slice2.status_pending,
                         bench.dut.u_slice1.status_pending, bench.dut.u_slice0.status_pending}),
    .cand_valid        ({bench.dut.u_slice3.cand_valid, bench.dut.u_slice2.cand_valid, bench.dut.u_slice1.cand_valid,
                         bench.dut.u_slice0.cand_valid}),
    .cand_data         ({bench.dut.u_slice3.cand_data, bench.dut.u_slice2.cand_data, bench.dut.u_slice1.cand_data,
                         bench.dut.u_slice0.cand_data}),
    .rerank_cand_valid (bench.dut.u_rerank.cand_valid),
    .rerank_cand_ready (bench.dut.u_rerank.cand_ready),
    .rerank_cand_data  (bench.dut.u_rerank.cand_data),
    .rerank_cmd_valid  (bench.dut.u_rerank.cmd_valid),
    .rerank_cmd_op     (bench.dut.u_rerank.cmd_op),
    .fabric_clk        (bench.clk_fabric),
    .fabric_rst_n      (bench.fabric_rst_n),
    .s_axis_header     (bench.s_axis_tdata[15:0]),
    .s_axis_tlast      (bench.s_axis_tlast),
    .s_axis_tvalid     (bench.s_axis_tvalid),
    .s_axis_tready     (bench.s_axis_tready)
  );

  flurries_tb_bound_check bound_check (
    .clk          (bench.dut.u_rerank.clk_core),
    .rerank_rst_n (bench.dut.u_rerank.rst_n),
    .slice_rst_n  ({bench.dut.u_slice3.rst_n, bench.dut.u_slice2.rst_n, bench.dut.u_slice1.rst_n,
                    bench.dut.u_slice0.rst_n}),
    .rerank_valid (bench.dut.u_rerank.bound_valid),
    .rerank_query (bench.dut.u_rerank.bound_query),
    .rerank_score (bench.dut.u_rerank.bound_score),
    .slice_valid  ({bench.dut.u_slice3.bound_valid, bench.dut.u_slice2.bound_valid, bench.dut.u_slice1.bound_valid,
                    bench.dut.u_slice0.bound_valid}),
    .slice_query  ({bench.dut.u_slice3.bound_query, bench.dut.u_slice2.bound_query, bench.dut.u_slice1.bound_query,
                    bench.dut.u_slice0.bound_query}),
    .slice_score  ({bench.dut.u_slice3.bound_score, bench.dut.u_slice2.bound_score, bench.dut.u_slice1.bound_score,
                    bench.dut.u_slice0.bound_score})
  );

  // The flood batch of the stalls run keeps candidates of 4b0 queued past the scan of 2b1, so
  // that run must see 2b2 wait.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "stalls") parity_check.wait_required = 1;
  end

  // verdict of the port checks, after the bench's own
  final begin
    int count;
    parity_check.finish();
    bound_check.finish();
    count = parity_check.errors + bound_check.errors;
    if (count == 0) $display("PORT CHECKS PASS");
    else $display("BENCH FAIL port checks: %0d errors", count);
  end

endmodule
