// ============================================================================
// rxdll_reset.sv : reset synchronizers and reset distribution
// ============================================================================

module rxdll_reset
  import rxdll_pkg::*;
(
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  output logic             core_reset_n,
  output logic [BANKS-1:0] bank_reset_n,
  output logic             ring_reset_n,
  output logic             core_reset_at_ring,
  output logic             ring_reset_at_core,
  output logic             ring_pin_at_core
);

  logic core_pin_synced;
  logic ring_pin_synced;
  logic core_reset_source;
  logic ring_reset_source;
  logic core_reset_n_at_ring;
  logic ring_reset_n_at_core;

  // ----------------------------------------------------------------------------
  // Core domain
  // ----------------------------------------------------------------------------

  rxdll_sync u_core_pin_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_pin_synced)
  );

  rxdll_reset_select u_core_select (
    .test_mode (test_mode),
    .pin       (core_rst_n),
    .synced    (core_pin_synced),
    .source    (core_reset_source)
  );

  // The top copy and the eight bank copies load the same source in parallel,
  // so every core flop leaves reset at the same edge.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_source;
    bank_reset_n <= {BANKS{core_reset_source}};
  end

  // ----------------------------------------------------------------------------
  // Ring domain
  // ----------------------------------------------------------------------------

  rxdll_sync u_ring_pin_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_pin_synced)
  );

  rxdll_reset_select u_ring_select (
    .test_mode (test_mode),
    .pin       (ring_rst_n),
    .synced    (ring_pin_synced),
    .source    (ring_reset_source)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_source;
  end

  // ----------------------------------------------------------------------------
  // Reset state seen by the other domain
  // ----------------------------------------------------------------------------

  rxdll_sync u_core_to_ring_sync (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_at_ring)
  );

  rxdll_sync u_ring_to_core_sync (
    .clk (core_clk),
    .d   (ring_reset_n),
    .q   (ring_reset_n_at_core)
  );

  // The ring reset pin seen in the core domain, which needs no ring_clk. In
  // test_mode it reads as released, so no path runs from the pin into the
  // core domain while shifting, and the core half follows the ring domain's
  // own reset alone.
  rxdll_sync u_ring_pin_to_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n | test_mode),
    .q   (ring_pin_at_core)
  );

  assign core_reset_at_ring = ~core_reset_n_at_ring;
  assign ring_reset_at_core = ~ring_reset_n_at_core;

endmodule
