// ============================================================================
// rxdll_reset_select.sv : test-mode bypass of a reset synchronizer
// ============================================================================

// Kit cells, kept through synthesis: a mapped select once carried a
// redundant term that let the raw pin reach the reset flops in functional
// mode, past the synchronizer.
module rxdll_reset_select (
  input  logic test_mode,
  input  logic pin,
  input  logic synced,
  output logic source
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R keep_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R keep_select (
    .A1 (test_mode),
    .A2 (pin),
    .B1 (test_mode_n),
    .B2 (synced),
    .Y  (source)
  );

endmodule
