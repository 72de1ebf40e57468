// Reset synchronizer: both edges of the reset pin reach the domain on clock edges.
// In test mode the pin drives the domain directly, so scan capture controls reset.
module ntr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synced_n;

  ntr_sync2 u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  assign reset_n = test_mode ? reset_pin_n : synced_n;

endmodule
