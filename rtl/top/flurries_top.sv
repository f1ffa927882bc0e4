// Flurries-VSC scan cluster

module flurries_top (
  input  logic         clk_fabric,
  input  logic         clk_ref,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,

  input  logic [127:0] s_axis_tdata,
  // tkeep, rid, rlast and the top's own scan bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axis_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int STREAM_ADDR_BITS = 6;
  localparam int READ_ADDR_BITS   = 7;

  // clocks and resets
  logic clk_pll;
  logic clk_core;
  logic pll_lock;
  logic fabric_rst_async_n;
  logic fabric_reset_n;
  logic core_open;
  logic rst_n;
  logic core_cross_clear_n;
  logic core_cross_enable;
  logic lock_synced;
  logic gate_open_synced;
  logic core_running_synced;

  // fabric control
  logic        config_valid;
  logic        config_offer;
  logic [23:0] config_divider;
  logic        config_bypass;
  logic        config_power_down;
  logic        config_idle;
  logic [23:0] pll_divider;
  logic        pll_bypass;
  logic        pll_power_down;
  logic        open_request;
  logic        core_ready;
  logic        fabric_cross_clear_n;

  // stream input
  logic                      ingress_ready;
  logic [STREAM_ADDR_BITS:0] stream_in_level;
  logic                      stream_in_push;
  logic [127:0]              stream_in_data;
  logic                      stream_in_last;

  // read address and data
  logic                    request_valid;
  logic [47:0]             request_data;
  logic                    request_pop;
  logic                    arvalid;
  logic                    rready;
  logic [READ_ADDR_BITS:0] read_level;
  logic                    read_push;
  logic [255:0]            read_data;
  logic                    read_error;

  // stream output
  logic        egress_valid;
  logic [64:0] egress_data;
  logic        egress_pop;
  logic        tvalid;

  // core controller, core side of the crossings
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;
  logic         in_ready;
  logic         ar_valid;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         ar_ready;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_error;
  logic         rd_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_ready;

  // slices and re-rank
  logic [3:0]       fill_valid;
  logic [2:0]       fill_target;
  logic [7:0]       fill_addr;
  logic [191:0]     fill_upper;
  logic [4*64-1:0]  fill_lower;
  logic             bound_valid;
  logic [3:0]       bound_query;
  logic [25:0]      bound_score;
  logic [3:0]       cand_valid;
  logic [4*40-1:0]  cand_data;
  logic [3:0]       cand_credit;
  logic             cmd_valid;
  logic [2:0]       cmd_op;
  logic [4*8-1:0]   cmd_limit;
  logic [3:0]       status_busy;
  logic [4*2-1:0]   status_pending;
  logic [2:0]       north_fill_target;
  logic [7:0]       north_fill_addr;
  logic [191:0]     north_fill_upper;
  logic             north_bound_valid;
  logic [3:0]       north_bound_query;
  logic [25:0]      north_bound_score;
  logic             north_cmd_valid;
  logic [2:0]       north_cmd_op;
  logic [2:0]       south_fill_target;
  logic [7:0]       south_fill_addr;
  logic [191:0]     south_fill_upper;
  logic             south_bound_valid;
  logic [3:0]       south_bound_query;
  logic [25:0]      south_bound_score;
  logic             south_cmd_valid;
  logic [2:0]       south_cmd_op;
  logic [3:0]       slice_fill_valid;
  logic [4*3-1:0]   slice_fill_target;
  logic [4*8-1:0]   slice_fill_addr;
  logic [4*256-1:0] slice_fill_data;
  logic [3:0]       slice_bound_valid;
  logic [4*4-1:0]   slice_bound_query;
  logic [4*26-1:0]  slice_bound_score;
  logic [3:0]       slice_cand_valid;
  logic [4*40-1:0]  slice_cand_data;
  logic [3:0]       slice_cand_credit;
  logic [3:0]       slice_cmd_valid;
  logic [4*11-1:0]  slice_cmd_op;
  logic [3:0]       slice_status_busy;
  logic [4*2-1:0]   slice_status_pending;
  logic         rr_cand_valid;
  logic [52:0]  rr_cand_data;
  logic         rr_cand_ready;
  logic         rr_vec_valid;
  logic [255:0] rr_vec_data;
  logic         rr_vec_error;
  logic         rr_qload_valid;
  logic [9:0]   rr_qload_addr;
  logic [127:0] rr_qload_data;
  logic         rr_bound_valid;
  logic [3:0]   rr_bound_query;
  logic [25:0]  rr_bound_score;
  logic         rr_result_valid;
  logic [63:0]  rr_result_data;
  logic         rr_result_last;
  logic         rr_result_ready;
  logic         rr_cmd_valid;
  logic [1:0]   rr_cmd_op;
  logic         rr_status_busy;

  // PLL
  cluster_pll u_pll (
    .ref_clk    (clk_ref),
    .clk_out    (clk_pll),
    .lock       (pll_lock),
    .bypass     (test_mode | pll_bypass),
    .power_down (pll_power_down),
    .divider    (pll_divider)
  );

  flurries_clocking u_clocking (
    .clk_fabric          (clk_fabric),
    .clk_ref             (clk_ref),
    .clk_pll             (clk_pll),
    .fabric_rst_n        (fabric_rst_n),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .lock                (pll_lock),
    .power_down          (pll_power_down),
    .open_request        (open_request),
    .core_ready          (core_ready),
    .clk_core            (clk_core),
    .fabric_rst_async_n  (fabric_rst_async_n),
    .fabric_reset_n      (fabric_reset_n),
    .core_open           (core_open),
    .rst_n               (rst_n),
    .core_cross_clear_n  (core_cross_clear_n),
    .core_cross_enable   (core_cross_enable),
    .lock_synced         (lock_synced),
    .gate_open_synced    (gate_open_synced),
    .core_running_synced (core_running_synced)
  );

  flurries_fabric_ctrl u_fabric_ctrl (
    .clk_fabric          (clk_fabric),
    .rst_n               (fabric_reset_n),
    .config_valid        (config_valid),
    .config_offer        (config_offer),
    .config_divider      (config_divider),
    .config_bypass       (config_bypass),
    .config_power_down   (config_power_down),
    .config_idle         (config_idle),
    .lock_synced         (lock_synced),
    .gate_open_synced    (gate_open_synced),
    .core_running_synced (core_running_synced),
    .core_open           (core_open),
    .divider             (pll_divider),
    .bypass              (pll_bypass),
    .power_down          (pll_power_down),
    .open_request        (open_request),
    .core_ready          (core_ready),
    .cross_clear_n       (fabric_cross_clear_n)
  );

  // Hold every valid and ready low from the moment fabric_rst_n falls, because
  // it is also the reset of the router side of these interfaces.
  assign s_axis_tready = ingress_ready;
  assign m_axis_tvalid = tvalid & fabric_rst_async_n;
  assign m_axi_arvalid = arvalid & fabric_rst_async_n;
  assign m_axi_rready  = rready & fabric_rst_async_n;

  // fixed fields
  assign m_axis_tkeep  = 8'hFF;
  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

  // stream input
  flurries_fabric_ingress #(
    .DEPTH (1 << STREAM_ADDR_BITS)
  ) u_ingress (
    .clk_fabric        (clk_fabric),
    .rst_n             (fabric_reset_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (ingress_ready),
    .port_open         (fabric_rst_async_n),
    .core_open         (core_open),
    .core_ready        (core_ready),
    .config_idle       (config_idle),
    .config_valid      (config_valid),
    .config_offer      (config_offer),
    .config_divider    (config_divider),
    .config_bypass     (config_bypass),
    .config_power_down (config_power_down),
    .cross_level       (stream_in_level),
    .push              (stream_in_push),
    .push_data         (stream_in_data),
    .push_last         (stream_in_last)
  );

  flurries_cross_sram #(
    .ADDR_BITS (STREAM_ADDR_BITS),
    .WORDS     (2)
  ) u_cross_stream_in (
    .write_clk     (clk_fabric),
    .write_clear_n (fabric_cross_clear_n),
    .write_enable  (core_ready),
    .write_push    (stream_in_push),
    .write_data    (stream_in_data),
    .write_flag    (stream_in_last),
    .write_level   (stream_in_level),
    .read_clk      (clk_core),
    .read_clear_n  (core_cross_clear_n),
    .read_enable   (core_cross_enable),
    .read_valid    (in_valid),
    .read_data     (in_data),
    .read_flag     (in_last),
    .read_ready    (in_ready)
  );

  // read address
  flurries_cross_fifo #(
    .WIDTH      (48),
    .DEPTH_BITS (2)
  ) u_cross_read_address (
    .write_clk     (clk_core),
    .write_clear_n (core_cross_clear_n),
    .write_enable  (core_cross_enable),
    .write_valid   (ar_valid),
    .write_data    ({ar_len, ar_addr}),
    .write_ready   (ar_ready),
    .read_clk      (clk_fabric),
    .read_clear_n  (fabric_cross_clear_n),
    .read_enable   (core_ready),
    .read_valid    (request_valid),
    .read_data     (request_data),
    .read_pop      (request_pop)
  );

  flurries_fabric_read #(
    .DEPTH (1 << READ_ADDR_BITS)
  ) u_read (
    .clk_fabric    (clk_fabric),
    .rst_n         (fabric_reset_n),
    .core_ready    (core_ready),
    .request_valid (request_valid),
    .request_data  (request_data),
    .request_pop   (request_pop),
    .arvalid       (arvalid),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arready       (m_axi_arready),
    .rvalid        (m_axi_rvalid),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rready        (rready),
    .cross_level   (read_level),
    .push          (read_push),
    .push_data     (read_data),
    .push_error    (read_error)
  );

  // read data
  flurries_cross_sram #(
    .ADDR_BITS (READ_ADDR_BITS),
    .WORDS     (4)
  ) u_cross_read_data (
    .write_clk     (clk_fabric),
    .write_clear_n (fabric_cross_clear_n),
    .write_enable  (core_ready),
    .write_push    (read_push),
    .write_data    (read_data),
    .write_flag    (read_error),
    .write_level   (read_level),
    .read_clk      (clk_core),
    .read_clear_n  (core_cross_clear_n),
    .read_enable   (core_cross_enable),
    .read_valid    (rd_valid),
    .read_data     (rd_data),
    .read_flag     (rd_error),
    .read_ready    (rd_ready)
  );

  // stream output
  flurries_cross_fifo #(
    .WIDTH      (65),
    .DEPTH_BITS (3)
  ) u_cross_stream_out (
    .write_clk     (clk_core),
    .write_clear_n (core_cross_clear_n),
    .write_enable  (core_cross_enable),
    .write_valid   (out_valid),
    .write_data    ({out_last, out_data}),
    .write_ready   (out_ready),
    .read_clk      (clk_fabric),
    .read_clear_n  (fabric_cross_clear_n),
    .read_enable   (core_ready),
    .read_valid    (egress_valid),
    .read_data     (egress_data),
    .read_pop      (egress_pop)
  );

  flurries_fabric_egress u_egress (
    .clk_fabric    (clk_fabric),
    .rst_n         (fabric_reset_n),
    .core_ready    (core_ready),
    .beat_valid    (egress_valid),
    .beat_data     (egress_data),
    .beat_pop      (egress_pop),
    .m_axis_tvalid (tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // core-side control
  flurries_core_ctrl u_core (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .ar_valid        (ar_valid),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .ar_ready        (ar_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_error        (rd_error),
    .rd_ready        (rd_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_ready       (out_ready),
    .fill_valid      (fill_valid),
    .fill_target     (fill_target),
    .fill_addr       (fill_addr),
    .fill_upper      (fill_upper),
    .fill_lower      (fill_lower),
    .bound_valid     (bound_valid),
    .bound_query     (bound_query),
    .bound_score     (bound_score),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_credit     (cand_credit),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_limit       (cmd_limit),
    .status_busy     (status_busy),
    .status_pending  (status_pending),
    .rr_cand_valid   (rr_cand_valid),
    .rr_cand_data    (rr_cand_data),
    .rr_cand_ready   (rr_cand_ready),
    .rr_vec_valid    (rr_vec_valid),
    .rr_vec_data     (rr_vec_data),
    .rr_vec_error    (rr_vec_error),
    .rr_qload_valid  (rr_qload_valid),
    .rr_qload_addr   (rr_qload_addr),
    .rr_qload_data   (rr_qload_data),
    .rr_bound_valid  (rr_bound_valid),
    .rr_bound_query  (rr_bound_query),
    .rr_bound_score  (rr_bound_score),
    .rr_result_valid (rr_result_valid),
    .rr_result_data  (rr_result_data),
    .rr_result_last  (rr_result_last),
    .rr_result_ready (rr_result_ready),
    .rr_cmd_valid    (rr_cmd_valid),
    .rr_cmd_op       (rr_cmd_op),
    .rr_status_busy  (rr_status_busy)
  );

  // slice pair banks and hubs
  // A signal that every slice takes the same is registered once for each slice pair, north for
  // slices 0 and 2 and south for slices 1 and 3. Per-slice signals keep a hub for each slice.
  // Both stages are one register deep, so all slices see every field with equal latency.
  flurries_top_hub_pair u_hub_north (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .core_fill_target  (fill_target),
    .core_fill_addr    (fill_addr),
    .core_fill_upper   (fill_upper),
    .core_bound_valid  (bound_valid),
    .core_bound_query  (bound_query),
    .core_bound_score  (bound_score),
    .core_cmd_valid    (cmd_valid),
    .core_cmd_op       (cmd_op),
    .slice_fill_target (north_fill_target),
    .slice_fill_addr   (north_fill_addr),
    .slice_fill_upper  (north_fill_upper),
    .slice_bound_valid (north_bound_valid),
    .slice_bound_query (north_bound_query),
    .slice_bound_score (north_bound_score),
    .slice_cmd_valid   (north_cmd_valid),
    .slice_cmd_op      (north_cmd_op)
  );

  flurries_top_hub_pair u_hub_south (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .core_fill_target  (fill_target),
    .core_fill_addr    (fill_addr),
    .core_fill_upper   (fill_upper),
    .core_bound_valid  (bound_valid),
    .core_bound_query  (bound_query),
    .core_bound_score  (bound_score),
    .core_cmd_valid    (cmd_valid),
    .core_cmd_op       (cmd_op),
    .slice_fill_target (south_fill_target),
    .slice_fill_addr   (south_fill_addr),
    .slice_fill_upper  (south_fill_upper),
    .slice_bound_valid (south_bound_valid),
    .slice_bound_query (south_bound_query),
    .slice_bound_score (south_bound_score),
    .slice_cmd_valid   (south_cmd_valid),
    .slice_cmd_op      (south_cmd_op)
  );

  // fan each pair bank out to slices 3, 2, 1 and 0
  assign slice_fill_target = {south_fill_target, north_fill_target, south_fill_target, north_fill_target};
  assign slice_fill_addr   = {south_fill_addr, north_fill_addr, south_fill_addr, north_fill_addr};
  assign slice_bound_valid = {south_bound_valid, north_bound_valid, south_bound_valid, north_bound_valid};
  assign slice_bound_query = {south_bound_query, north_bound_query, south_bound_query, north_bound_query};
  assign slice_bound_score = {south_bound_score, north_bound_score, south_bound_score, north_bound_score};
  assign slice_cmd_valid   = {south_cmd_valid, north_cmd_valid, south_cmd_valid, north_cmd_valid};

  // join the shared upper fill word and the command opcode to each hub's fields
  assign slice_fill_data[0*256+64 +: 192] = north_fill_upper;
  assign slice_fill_data[1*256+64 +: 192] = south_fill_upper;
  assign slice_fill_data[2*256+64 +: 192] = north_fill_upper;
  assign slice_fill_data[3*256+64 +: 192] = south_fill_upper;
  assign slice_cmd_op[0*11 +: 3] = north_cmd_op;
  assign slice_cmd_op[1*11 +: 3] = south_cmd_op;
  assign slice_cmd_op[2*11 +: 3] = north_cmd_op;
  assign slice_cmd_op[3*11 +: 3] = south_cmd_op;

  flurries_top_hub u_hub0 (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .core_fill_valid      (fill_valid[0]),
    .core_fill_lower      (fill_lower[0*64+:64]),
    .core_cand_valid      (cand_valid[0]),
    .core_cand_data       (cand_data[0*40+:40]),
    .core_cand_credit     (cand_credit[0]),
    .core_cmd_limit       (cmd_limit[0*8+:8]),
    .core_status_busy     (status_busy[0]),
    .core_status_pending  (status_pending[0*2+:2]),
    .slice_fill_valid     (slice_fill_valid[0]),
    .slice_fill_lower     (slice_fill_data[0*256+:64]),
    .slice_cand_valid     (slice_cand_valid[0]),
    .slice_cand_data      (slice_cand_data[0*40+:40]),
    .slice_cand_credit    (slice_cand_credit[0]),
    .slice_cmd_limit      (slice_cmd_op[0*11+3+:8]),
    .slice_status_busy    (slice_status_busy[0]),
    .slice_status_pending (slice_status_pending[0*2+:2])
  );

  flurries_top_hub u_hub1 (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .core_fill_valid      (fill_valid[1]),
    .core_fill_lower      (fill_lower[1*64+:64]),
    .core_cand_valid      (cand_valid[1]),
    .core_cand_data       (cand_data[1*40+:40]),
    .core_cand_credit     (cand_credit[1]),
    .core_cmd_limit       (cmd_limit[1*8+:8]),
    .core_status_busy     (status_busy[1]),
    .core_status_pending  (status_pending[1*2+:2]),
    .slice_fill_valid     (slice_fill_valid[1]),
    .slice_fill_lower     (slice_fill_data[1*256+:64]),
    .slice_cand_valid     (slice_cand_valid[1]),
    .slice_cand_data      (slice_cand_data[1*40+:40]),
    .slice_cand_credit    (slice_cand_credit[1]),
    .slice_cmd_limit      (slice_cmd_op[1*11+3+:8]),
    .slice_status_busy    (slice_status_busy[1]),
    .slice_status_pending (slice_status_pending[1*2+:2])
  );

  flurries_top_hub u_hub2 (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .core_fill_valid      (fill_valid[2]),
    .core_fill_lower      (fill_lower[2*64+:64]),
    .core_cand_valid      (cand_valid[2]),
    .core_cand_data       (cand_data[2*40+:40]),
    .core_cand_credit     (cand_credit[2]),
    .core_cmd_limit       (cmd_limit[2*8+:8]),
    .core_status_busy     (status_busy[2]),
    .core_status_pending  (status_pending[2*2+:2]),
    .slice_fill_valid     (slice_fill_valid[2]),
    .slice_fill_lower     (slice_fill_data[2*256+:64]),
    .slice_cand_valid     (slice_cand_valid[2]),
    .slice_cand_data      (slice_cand_data[2*40+:40]),
    .slice_cand_credit    (slice_cand_credit[2]),
    .slice_cmd_limit      (slice_cmd_op[2*11+3+:8]),
    .slice_status_busy    (slice_status_busy[2]),
    .slice_status_pending (slice_status_pending[2*2+:2])
  );

  flurries_top_hub u_hub3 (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .core_fill_valid      (fill_valid[3]),
    .core_fill_lower      (fill_lower[3*64+:64]),
    .core_cand_valid      (cand_valid[3]),
    .core_cand_data       (cand_data[3*40+:40]),
    .core_cand_credit     (cand_credit[3]),
    .core_cmd_limit       (cmd_limit[3*8+:8]),
    .core_status_busy     (status_busy[3]),
    .core_status_pending  (status_pending[3*2+:2]),
    .slice_fill_valid     (slice_fill_valid[3]),
    .slice_fill_lower     (slice_fill_data[3*256+:64]),
    .slice_cand_valid     (slice_cand_valid[3]),
    .slice_cand_data      (slice_cand_data[3*40+:40]),
    .slice_cand_credit    (slice_cand_credit[3]),
    .slice_cmd_limit      (slice_cmd_op[3*11+3+:8]),
    .slice_status_busy    (slice_status_busy[3]),
    .slice_status_pending (slice_status_pending[3*2+:2])
  );

  // scan slices
  flurries_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .fill_valid     (slice_fill_valid[0]),
    .fill_target    (slice_fill_target[0*3+:3]),
    .fill_addr      (slice_fill_addr[0*8+:8]),
    .fill_data      (slice_fill_data[0*256+:256]),
    .bound_valid    (slice_bound_valid[0]),
    .bound_query    (slice_bound_query[0*4+:4]),
    .bound_score    (slice_bound_score[0*26+:26]),
    .cand_valid     (slice_cand_valid[0]),
    .cand_data      (slice_cand_data[0*40+:40]),
    .cand_credit    (slice_cand_credit[0]),
    .cmd_valid      (slice_cmd_valid[0]),
    .cmd_op         (slice_cmd_op[0*11+:11]),
    .status_busy    (slice_status_busy[0]),
    .status_pending (slice_status_pending[0*2+:2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  flurries_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .fill_valid     (slice_fill_valid[1]),
    .fill_target    (slice_fill_target[1*3+:3]),
    .fill_addr      (slice_fill_addr[1*8+:8]),
    .fill_data      (slice_fill_data[1*256+:256]),
    .bound_valid    (slice_bound_valid[1]),
    .bound_query    (slice_bound_query[1*4+:4]),
    .bound_score    (slice_bound_score[1*26+:26]),
    .cand_valid     (slice_cand_valid[1]),
    .cand_data      (slice_cand_data[1*40+:40]),
    .cand_credit    (slice_cand_credit[1]),
    .cmd_valid      (slice_cmd_valid[1]),
    .cmd_op         (slice_cmd_op[1*11+:11]),
    .status_busy    (slice_status_busy[1]),
    .status_pending (slice_status_pending[1*2+:2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  flurries_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .fill_valid     (slice_fill_valid[2]),
    .fill_target    (slice_fill_target[2*3+:3]),
    .fill_addr      (slice_fill_addr[2*8+:8]),
    .fill_data      (slice_fill_data[2*256+:256]),
    .bound_valid    (slice_bound_valid[2]),
    .bound_query    (slice_bound_query[2*4+:4]),
    .bound_score    (slice_bound_score[2*26+:26]),
    .cand_valid     (slice_cand_valid[2]),
    .cand_data      (slice_cand_data[2*40+:40]),
    .cand_credit    (slice_cand_credit[2]),
    .cmd_valid      (slice_cmd_valid[2]),
    .cmd_op         (slice_cmd_op[2*11+:11]),
    .status_busy    (slice_status_busy[2]),
    .status_pending (slice_status_pending[2*2+:2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  flurries_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .fill_valid     (slice_fill_valid[3]),
    .fill_target    (slice_fill_target[3*3+:3]),
    .fill_addr      (slice_fill_addr[3*8+:8]),
    .fill_data      (slice_fill_data[3*256+:256]),
    .bound_valid    (slice_bound_valid[3]),
    .bound_query    (slice_bound_query[3*4+:4]),
    .bound_score    (slice_bound_score[3*26+:26]),
    .cand_valid     (slice_cand_valid[3]),
    .cand_data      (slice_cand_data[3*40+:40]),
    .cand_credit    (slice_cand_credit[3]),
    .cmd_valid      (slice_cmd_valid[3]),
    .cmd_op         (slice_cmd_op[3*11+:11]),
    .status_busy    (slice_status_busy[3]),
    .status_pending (slice_status_pending[3*2+:2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // re-rank
  flurries_rerank u_rerank (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cand_valid   (rr_cand_valid),
    .cand_ready   (rr_cand_ready),
    .cand_data    (rr_cand_data),
    .vec_valid    (rr_vec_valid),
    .vec_error    (rr_vec_error),
    .vec_data     (rr_vec_data),
    .qload_valid  (rr_qload_valid),
    .qload_addr   (rr_qload_addr),
    .qload_data   (rr_qload_data),
    .bound_valid  (rr_bound_valid),
    .bound_query  (rr_bound_query),
    .bound_score  (rr_bound_score),
    .result_valid (rr_result_valid),
    .result_last  (rr_result_last),
    .result_ready (rr_result_ready),
    .result_data  (rr_result_data),
    .cmd_valid    (rr_cmd_valid),
    .cmd_op       (rr_cmd_op),
    .status_busy  (rr_status_busy),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // tie off the top's own scan bits
  assign scan_out[11:10] = 2'b00;

endmodule
