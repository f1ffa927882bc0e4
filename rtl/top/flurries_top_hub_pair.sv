// Slice pair register bank

module flurries_top_hub_pair (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [2:0]   core_fill_target,
  input  logic [7:0]   core_fill_addr,
  input  logic [191:0] core_fill_upper,
  input  logic         core_bound_valid,
  input  logic [3:0]   core_bound_query,
  input  logic [25:0]  core_bound_score,
  input  logic         core_cmd_valid,
  input  logic [2:0]   core_cmd_op,

  output logic [2:0]   slice_fill_target,
  output logic [7:0]   slice_fill_addr,
  output logic [191:0] slice_fill_upper,
  output logic         slice_bound_valid,
  output logic [3:0]   slice_bound_query,
  output logic [25:0]  slice_bound_score,
  output logic         slice_cmd_valid,
  output logic [2:0]   slice_cmd_op
);

  // register the flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_bound_valid <= 1'b0;
      slice_cmd_valid   <= 1'b0;
    end else begin
      slice_bound_valid <= core_bound_valid;
      slice_cmd_valid   <= core_cmd_valid;
    end
  end

  // register the fields
  always_ff @(posedge clk_core) begin
    slice_fill_target <= core_fill_target;
    slice_fill_addr   <= core_fill_addr;
    slice_fill_upper  <= core_fill_upper;
    slice_bound_query <= core_bound_query;
    slice_bound_score <= core_bound_score;
    slice_cmd_op      <= core_cmd_op;
  end

endmodule
