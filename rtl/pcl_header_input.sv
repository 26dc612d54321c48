// Header input register

module pcl_header_input
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // header port
  input  logic hdr_valid,
  input  logic [1:0] hdr_type,
  input  logic [7:0] hdr_tag,
  input  logic [HDR_WIDTH-1:0] hdr_data,

  // accepted header, held until the next one
  output logic header_valid,
  output logic [1:0] header_type,
  output logic [7:0] header_tag,
  output logic [HDR_WIDTH-1:0] header_data,
  output logic spacing_drop
);

  localparam int HOLDOFF_CYCLES = 4;

  logic [2:0] holdoff_count;
  logic [2:0] recent_accept;
  logic holdoff_done;
  logic too_close;
  logic accept;

  // accept when out of hold-off and spaced
  assign holdoff_done = holdoff_count == 3'd0;
  assign too_close = |recent_accept;
  assign accept = hdr_valid & holdoff_done & ~too_close;

  // count down the hold-off after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 3'(HOLDOFF_CYCLES);
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count - 3'd1;
    end
  end

  // remember acceptances of the last three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_accept <= '0;
      spacing_drop <= 1'b0;
    end else begin
      recent_accept <= {recent_accept[1:0], accept};
      spacing_drop <= hdr_valid & holdoff_done & too_close;
    end
  end

  // mark the accepted header for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  // Load the header only when it is accepted and hold it until the next one.
  // The crossbars read it for up to three cycles after it is registered, while
  // the bus may already carry idle values or a header dropped for spacing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_type <= '0;
      header_tag <= '0;
      header_data <= '0;
    end else if (accept) begin
      header_type <= hdr_type;
      header_tag <= hdr_tag;
      header_data <= hdr_data;
    end
  end

endmodule
