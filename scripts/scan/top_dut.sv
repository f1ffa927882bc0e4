// Top in shift mode
//
// clk_ref reaches the core tree through the test clock mux, and the
// fabric-domain chain shifts on clk_fabric from the same tester clock.
module scan_dut (
  input  logic        shift_clock,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  flurries_top cluster (
    .clk_fabric(shift_clock),
    .clk_ref(shift_clock),
    .fabric_rst_n(1'b1),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
