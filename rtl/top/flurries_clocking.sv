// Core clock, resets and crossing handshake

module flurries_clocking (
  input  logic clk_fabric,
  input  logic clk_ref,
  input  logic clk_pll,
  input  logic fabric_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,

  input  logic lock,
  input  logic power_down,
  input  logic open_request,
  input  logic core_ready,

  output logic clk_core,
  output logic fabric_rst_async_n,
  output logic fabric_reset_n,
  output logic core_open,
  output logic rst_n,
  output logic core_cross_clear_n,
  output logic core_cross_enable,

  output logic lock_synced,
  output logic gate_open_synced,
  output logic core_running_synced
);

  logic clk_ungated;
  logic core_pin_captured_n;
  logic gate_clear;
  logic gate_open;
  logic release_clear;
  logic run_release;
  logic core_async_rst_n;
  logic core_reset_synced_n;
  logic [2:0] hold_count;
  logic hold_done;
  logic ready_synced;
  logic cleared_seen;
  logic report;
  logic core_running;

  // fabric reset
  flurries_reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .async_rst_n (fabric_rst_n),
    .rst_n       (fabric_rst_async_n)
  );

  always_ff @(posedge clk_fabric) begin
    fabric_reset_n <= fabric_rst_async_n;
  end

  // Capture core_rst_n in a reset synchronizer, so a pulse shorter than a
  // clk_fabric period is held until the next edge, then follow the capture
  // through two flops, so the stream input closes to core beats only at a
  // clk_fabric edge, the second after core_rst_n falls
  flurries_reset_sync u_core_pin_capture (
    .clk         (clk_fabric),
    .async_rst_n (core_rst_n & fabric_rst_n),
    .rst_n       (core_pin_captured_n)
  );

  flurries_sync u_core_pin_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_reset_n),
    .d     (core_pin_captured_n),
    .q     (core_open)
  );

  // test clock mux
  flurries_clock_mux u_clock_mux (
    .clk_func    (clk_pll),
    .clk_test    (clk_ref),
    .select_test (test_mode),
    .clk_out     (clk_ungated)
  );

  // The gate opens two ungated edges after open_request rises and closes
  // two edges after it falls, so a normal close always changes the enable
  // just after a rising edge. The asynchronous clear catches a PLL that
  // stops or loses lock without that sequence, and a fabric reset, which
  // closes the gate at once because power_down follows two edges later.
  assign gate_clear = power_down | ~lock | ~fabric_rst_async_n;

  flurries_sync_clear u_gate_sync (
    .clk   (clk_ungated),
    .clear (gate_clear),
    .d     (open_request),
    .q     (gate_open)
  );

  // Drive the enable from the synchronizer's output flop alone, so the
  // gate's setup check sees only core-clock paths. The clear acts on that
  // flop asynchronously and needs no mask here.
  flurries_clock_gate u_start_gate (
    .clk         (clk_ungated),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

  // Release the core reset two ungated edges after the gate opens, so the
  // reset synchronizer sees gated edges with its reset low. At power-up that
  // reset is low from time zero, and a simulator sees no edge to clear it.
  assign release_clear = gate_clear | ~open_request;

  flurries_sync_clear u_release_sync (
    .clk   (clk_ungated),
    .clear (release_clear),
    .d     (gate_open),
    .q     (run_release)
  );

  // Assert the core reset at once for either reset pin and for every clock
  // stop. In test mode the PLL state is masked, so the pins alone control it.
  assign core_async_rst_n = core_rst_n & fabric_rst_n & (test_mode | run_release);

  flurries_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (core_async_rst_n),
    .rst_n       (core_reset_synced_n)
  );

  // Hold the core reset for eight more cycles after release. These flops
  // clear asynchronously with the synchronized reset, which is low from
  // power-up while the gate is shut, so the partitions see their reset
  // asserted on the first gated edge and not a power-up value.
  always_ff @(posedge clk_core or negedge core_reset_synced_n) begin
    if (!core_reset_synced_n) begin
      hold_count <= 3'd0;
      hold_done  <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 3'd1;
      hold_done  <= (hold_count == 3'd7);
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_synced_n) begin
    if (!core_reset_synced_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= hold_done;
    end
  end

  // The core halves of the crossings are cleared only once the fabric side
  // has dropped core_ready, and they stay frozen while the core is in reset
  // until then. The synchronizer therefore resets to one, so every zero it
  // shows after a reset was sampled after that reset.
  flurries_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cleared_seen <= 1'b0;
    end else if (!ready_synced) begin
      cleared_seen <= 1'b1;
    end
  end

  assign core_cross_clear_n = ready_synced;
  assign core_cross_enable  = rst_n & cleared_seen & ready_synced;

  // report the core as running, cleared with every core reset or stop
  assign report = rst_n & core_reset_synced_n & cleared_seen;

  flurries_sync_clear u_running_report (
    .clk   (clk_ungated),
    .clear (~core_async_rst_n),
    .d     (report),
    .q     (core_running)
  );

  // synchronize the core and PLL state into the fabric domain
  flurries_sync #(
    .WIDTH (3)
  ) u_fabric_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_reset_n),
    .d     ({lock, gate_open, core_running}),
    .q     ({lock_synced, gate_open_synced, core_running_synced})
  );

endmodule
