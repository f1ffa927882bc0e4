// Bound stage

module flurries_core_bound (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rr_bound_valid,
  input  logic [3:0]   rr_bound_query,
  input  logic [25:0]  rr_bound_score,
  output logic         bound_valid,
  output logic [3:0]   bound_query,
  output logic [25:0]  bound_score,
  output logic         kth_valid,
  output logic [3:0]   kth_query,
  output logic [25:0]  kth_score
);

  logic        valid_q;
  logic [3:0]  query_q;
  logic [25:0] score_q;

  // register the re-rank bound for the kth copy
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rr_bound_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rr_bound_valid) begin
      query_q <= rr_bound_query;
      score_q <= rr_bound_score;
    end
  end

  // Pass the re-rank port straight to the slices, because the pair banks hold the top
  // register of the bound loop. Another register here would make the loop 5 cycles.
  assign bound_valid = rr_bound_valid;
  assign bound_query = rr_bound_query;
  assign bound_score = rr_bound_score;

  // keep the registered copy for the candidate check
  assign kth_valid = valid_q;
  assign kth_query = query_q;
  assign kth_score = score_q;

endmodule
