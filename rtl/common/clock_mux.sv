// =============================================================================
// clock_mux.sv : functional or scan clock select
// =============================================================================

module clock_mux (
  input  logic clock_functional,
  input  logic clock_scan,
  input  logic select,
  output logic clock
);

  logic select_n;

  // The library has no MUX2 cell, so the select is built from an AO22.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock_scan),
    .A2 (select),
    .B1 (clock_functional),
    .B2 (select_n),
    .Y  (clock)
  );

endmodule
