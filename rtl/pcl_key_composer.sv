// Key composer of one database

module pcl_key_composer
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // header window
  input  logic [HDR_WIDTH-1:0] header_data,

  // byte-select access of this database
  input  logic select_write,
  input  logic [3:0] select_byte,
  input  logic [6:0] select_wdata,
  output logic [6:0] select_rdata,

  // composed key
  output logic [KEY_WIDTH-1:0] composed_key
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

  logic bank_clk;
  logic [KEY_BYTES-1:0][6:0] bank;
  logic [WINDOW_SLOTS-1:0][7:0] window;

  // pad the window so that indexes 40 to 63 read zero
  assign window = {{(WINDOW_SLOTS - HDR_BYTES) * 8{1'b0}}, header_data};

  // Gate the bank clock to configuration writes, and run it during reset.
  // A simulator that starts with the reset already low sees no reset edge.
  pcl_clock_gate u_bank_gate (
    .clk(clk),
    .enable(!rst_n || select_write),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  for (genvar j = 0; j < KEY_BYTES; j++) begin : g_byte

    // hold one byte select
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank[j] <= {1'b0, DEFAULT_INDEX[j]};
      end else if (select_byte == 4'(j)) begin
        bank[j] <= select_wdata;
      end
    end

    // pick the key byte, most significant first
    assign composed_key[KEY_WIDTH - 1 - 8 * j -: 8] = bank[j][6] ? 8'h00 : window[bank[j][5:0]];

  end

  // read back the addressed byte select
  always_comb begin
    select_rdata = '0;
    for (int j = 0; j < KEY_BYTES; j++) begin
      if (select_byte == 4'(j)) begin
        select_rdata = bank[j];
      end
    end
  end

endmodule
