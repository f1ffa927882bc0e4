// Slice hub register stage

module flurries_top_hub (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         core_fill_valid,
  input  logic [63:0]  core_fill_lower,
  output logic         core_cand_valid,
  output logic [39:0]  core_cand_data,
  input  logic         core_cand_credit,
  input  logic [7:0]   core_cmd_limit,
  output logic         core_status_busy,
  output logic [1:0]   core_status_pending,

  output logic         slice_fill_valid,
  output logic [63:0]  slice_fill_lower,
  input  logic         slice_cand_valid,
  // the spare bit of the candidate word is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  slice_cand_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         slice_cand_credit,
  output logic [7:0]   slice_cmd_limit,
  input  logic         slice_status_busy,
  input  logic [1:0]   slice_status_pending
);

  logic [38:0] cand_word;

  // register the flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_fill_valid    <= 1'b0;
      slice_cand_credit   <= 1'b0;
      core_cand_valid     <= 1'b0;
      core_status_busy    <= 1'b0;
      core_status_pending <= 2'b00;
    end else begin
      slice_fill_valid    <= core_fill_valid;
      slice_cand_credit   <= core_cand_credit;
      core_cand_valid     <= slice_cand_valid;
      core_status_busy    <= slice_status_busy;
      core_status_pending <= slice_status_pending;
    end
  end

  // register the fields
  always_ff @(posedge clk_core) begin
    slice_fill_lower <= core_fill_lower;
    slice_cmd_limit  <= core_cmd_limit;
    cand_word        <= slice_cand_data[38:0];
  end

  assign core_cand_data = {1'b0, cand_word};

endmodule
