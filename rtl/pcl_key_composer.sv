// Key composer

module pcl_key_composer
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // header window
  input  logic [HDR_WIDTH-1:0] header_data,

  // byte-select access
  input  logic select_write,
  input  logic [1:0] select_database,
  input  logic [3:0] select_byte,
  input  logic [6:0] select_wdata,
  output logic [6:0] select_rdata,

  // composed keys
  output logic [ENGINE_COUNT-1:0][KEY_WIDTH-1:0] composed_key
);

  localparam int WINDOW_SLOTS = 64;

  // IPv4 five-tuple with the IP header at window byte 0
  localparam logic [5:0] DEFAULT_INDEX [KEY_BYTES] = '{
    6'd12, 6'd13, 6'd14, 6'd15,
    6'd16, 6'd17, 6'd18, 6'd19,
    6'd20, 6'd21,
    6'd22, 6'd23,
    6'd9
  };

  logic [ENGINE_COUNT-1:0] bank_clk;
  logic [ENGINE_COUNT-1:0][KEY_BYTES-1:0][6:0] byte_select;
  logic [WINDOW_SLOTS-1:0][7:0] window;

  // pad the window so that indexes 40 to 63 read zero
  assign window = {{(WINDOW_SLOTS - HDR_BYTES) * 8{1'b0}}, header_data};

  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : g_database

    logic [KEY_BYTES-1:0][6:0] bank;

    // Gate the bank clock to configuration writes, and run it during reset.
    // A simulator that starts with the reset already low sees no reset edge.
    pcl_clock_gate u_bank_gate (
      .clk(clk),
      .enable(!rst_n || (select_write && select_database == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(bank_clk[k])
    );

    for (genvar j = 0; j < KEY_BYTES; j++) begin : g_byte

      // hold one byte select
      always_ff @(posedge bank_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          bank[j] <= {1'b0, DEFAULT_INDEX[j]};
        end else if (select_byte == 4'(j)) begin
          bank[j] <= select_wdata;
        end
      end

      // pick the key byte, most significant first
      assign composed_key[k][KEY_WIDTH - 1 - 8 * j -: 8] = bank[j][6] ? 8'h00 : window[bank[j][5:0]];

    end

    assign byte_select[k] = bank;

  end

  // read back the addressed byte select
  always_comb begin
    select_rdata = '0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      for (int j = 0; j < KEY_BYTES; j++) begin
        if (select_database == 2'(k) && select_byte == 4'(j)) begin
          select_rdata = byte_select[k][j];
        end
      end
    end
  end

endmodule
