module dsr_scan_enable (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  // Scan acts only in test mode: with test_mode low the block works as in
  // functional operation whatever scan_en does. The qualifier is one kit
  // cell, so that synthesis keeps it ahead of the scan enable tree and does
  // not merge it into the clock gates' enables.
  sg13g2_and2_1 u_cell (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

endmodule
