// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_port,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  // Sample the port as data, so assertion and release are both synchronous
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_port),
    .q   (rst_n_sync)
  );

  // Bypass the synchronizer in test mode to give scan direct reset control
  assign rst = test_mode ? ~rst_n_port : ~rst_n_sync;

endmodule
