// Reset synchronizer

module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  // Pass both reset edges through two flops. Neither flop has an
  // asynchronous clear, so assertion is synchronous as well.
  always_ff @(posedge clk) begin
    first_n <= rst_n;
    second_n <= first_n;
  end

  // bypass in test mode
  pcl_reset_mux u_reset_mux (
    .test_mode(test_mode),
    .functional_n(second_n),
    .test_n(rst_n),
    .reset_n(rst_sync_n)
  );

endmodule
