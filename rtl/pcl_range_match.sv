// Port range comparators

module pcl_range_match
  import pcl_pkg::*;
#(
  parameter int RANGE_COUNT = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] source_port,
  input  logic [15:0] destination_port,
  output logic [RANGE_COUNT-1:0] match,

  input  logic write,
  input  logic [RANGE_COUNT-1:0] select,
  input  logic [32:0] write_data,
  output logic [32:0] read_data
);

  logic [32:0] bounds [RANGE_COUNT];

  for (genvar range = 0; range < RANGE_COUNT; range++) begin : g_range
    logic selected;
    logic range_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] port;

    // Keep the gate open during reset. The clear then reaches the bounds on a clock
    // edge, also where the reset is already low when the clock starts.
    assign selected = write && select[range];

    pcl_clock_gate u_gate (
      .clk(clk),
      .enable(selected || !rst_n),
      .test_enable(scan_en),
      .gated_clk(range_clk)
    );

    // reset to an empty range
    logic [32:0] stored;

    always_ff @(posedge range_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= {1'b0, 16'h0000, 16'hFFFF};
      end else begin
        stored <= write_data;
      end
    end

    assign bounds[range] = stored;

    // compare the selected port
    assign low = bounds[range][15:0];
    assign high = bounds[range][RANGE_HIGH_LSB +: 16];
    assign port = bounds[range][RANGE_SELECT_BIT] ? destination_port : source_port;
    assign match[range] = port >= low && port <= high;
  end

  // read back the selected comparator
  always_comb begin
    read_data = 33'd0;
    for (int range = 0; range < RANGE_COUNT; range++) begin
      read_data = read_data | ({33{select[range]}} & bounds[range]);
    end
  end

endmodule
