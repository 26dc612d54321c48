// Reset test bypass

module pcl_reset_mux (
  input  logic test_mode,
  input  logic functional_n,
  input  logic test_n,
  output logic reset_n
);

  // Use the kit's multiplexer cell. Built of gates, the bypass gets a consensus
  // term that case analysis on test_mode does not block, and the reset pin is
  // then timed through the whole reset tree in functional mode.
  sg13g2_mux2_1 u_cell (
    .X(reset_n),
    .A0(functional_n),
    .A1(test_n),
    .S(test_mode)
  );

endmodule
