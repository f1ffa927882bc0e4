// Slice in shift mode
module scan_dut (
  input  logic       shift_clock,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  flurries_slice partition (
    .clk_core(shift_clock),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
