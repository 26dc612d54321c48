// Descriptor pass-through

module pcl_pass_through
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PT_WIDTH-1:0] pt_in,
  output logic [PT_WIDTH-1:0] pt_out
);

  logic [PT_WIDTH-1:0] west_stage;
  logic [PT_WIDTH-1:0] east_stage;

  // register at the west and east ends of the spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage <= '0;
      east_stage <= '0;
    end else begin
      west_stage <= pt_in;
      east_stage <= west_stage;
    end
  end

  assign pt_out = east_stage;

endmodule
