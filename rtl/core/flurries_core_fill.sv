// Fill and beat data registers

module flurries_core_fill (
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          read_take,
  input  logic [3:0]    read_slices,
  input  logic          read_factor,
  input  logic [2:0]    read_target,
  input  logic [7:0]    read_address,
  input  logic [255:0]  rd_data,

  input  logic          query_load,
  input  logic          query_write,
  input  logic [2:0]    query_target,
  input  logic [7:0]    query_address,
  input  logic [255:0]  query_data,

  output logic [3:0]    fill_valid,
  output logic [2:0]    fill_target,
  output logic [7:0]    fill_addr,
  output logic [191:0]  fill_upper,
  output logic [255:0]  fill_lower,
  output logic [255:0]  beat_data
);

  logic [63:0] factor_quarter [1:3];

  // flag one write per slice
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= (read_take ? read_slices : 4'd0) | {4{query_write}};
    end
  end

  // hold one beat for every destination
  always_ff @(posedge clk_core) begin
    if (read_take) begin
      beat_data <= rd_data;
    end else if (query_load) begin
      beat_data <= query_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_target <= '0;
      fill_addr   <= '0;
    end else if (read_take) begin
      fill_target <= read_target;
      fill_addr   <= read_address;
    end else if (query_load) begin
      fill_target <= query_target;
      fill_addr   <= query_address;
    end
  end

  // Slices 1 to 3 get their own low word, because a factor beat carries a different quarter
  // for each slice. Slice 0 takes quarter 0, which is the low word of the beat itself. Above
  // the low word a factor write carries the beat unchanged, since the slice reads only [63:0].
  for (genvar slice = 1; slice < 4; slice++) begin : g_quarter
    always_ff @(posedge clk_core) begin
      if (read_take) begin
        factor_quarter[slice] <= read_factor ? rd_data[slice*64 +: 64] : rd_data[63:0];
      end else if (query_load) begin
        factor_quarter[slice] <= query_data[63:0];
      end
    end
  end

  // split the beat into the shared upper part and a low word per slice
  assign fill_upper = beat_data[255:64];

  always_comb begin
    fill_lower[63:0] = beat_data[63:0];
    for (int slice = 1; slice < 4; slice++) begin
      fill_lower[slice*64 +: 64] = factor_quarter[slice];
    end
  end

endmodule
