// Key crossbar of two databases

module pcl_key_crossbar
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // header window, held from one accepted header to the next
  input  logic [HDR_WIDTH-1:0] header_data,

  // composition strobes
  input  logic compose_first,
  input  logic compose_second,
  input  logic compose_lookup,

  // byte-select access of the two databases
  input  logic select_write_first,
  input  logic select_write_second,
  input  logic [3:0] select_byte,
  input  logic [6:0] select_wdata,
  output logic [6:0] select_rdata_first,
  output logic [6:0] select_rdata_second,

  // engine keys
  output logic [KEY_WIDTH-1:0] key_first,
  output logic [KEY_WIDTH-1:0] key_second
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

  logic [1:0] select_write;
  logic [1:0][KEY_BYTES-1:0][6:0] bank;
  logic [1:0][6:0] select_rdata;
  logic [KEY_BYTES-1:0][6:0] active_select;
  logic [WINDOW_SLOTS-1:0][7:0] window;
  logic [KEY_WIDTH-1:0] crossbar_key;
  logic [KEY_WIDTH-1:0] key_first_q;
  logic [KEY_WIDTH-1:0] key_second_q;

  assign select_write = {select_write_second, select_write_first};
  assign select_rdata_first = select_rdata[0];
  assign select_rdata_second = select_rdata[1];

  // hold the byte selects of each database
  for (genvar database = 0; database < 2; database++) begin : g_database
    logic bank_clk;
    logic [KEY_BYTES-1:0][6:0] byte_select;

    // Gate the bank clock to configuration writes, and run it during reset.
    // A simulator that starts with the reset already low sees no reset edge.
    pcl_clock_gate u_bank_gate (
      .clk(clk),
      .enable(!rst_n || select_write[database]),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    for (genvar j = 0; j < KEY_BYTES; j++) begin : g_byte
      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_select[j] <= {1'b0, DEFAULT_INDEX[j]};
        end else if (select_byte == 4'(j)) begin
          byte_select[j] <= select_wdata;
        end
      end
    end

    assign bank[database] = byte_select;

    // read back the addressed byte select
    always_comb begin
      select_rdata[database] = '0;
      for (int j = 0; j < KEY_BYTES; j++) begin
        if (select_byte == 4'(j)) begin
          select_rdata[database] = byte_select[j];
        end
      end
    end
  end

  // pad the window so that indexes 40 to 63 read zero
  assign window = {{(WINDOW_SLOTS - HDR_BYTES) * 8{1'b0}}, header_data};

  // Take the second database's selects only in its own cycle. Between slots
  // the selects and the window stand still, and so does the crossbar.
  assign active_select = compose_second ? bank[1] : bank[0];

  // pick the key bytes, most significant first
  for (genvar j = 0; j < KEY_BYTES; j++) begin : g_key_byte
    assign crossbar_key[KEY_WIDTH - 1 - 8 * j -: 8] = active_select[j][6] ? 8'h00 : window[active_select[j][5:0]];
  end

  // Load each key in its own cycle and hold it through the slot.
  // Configuration slots carry a zero key.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_first_q <= '0;
    end else if (compose_first) begin
      key_first_q <= compose_lookup ? crossbar_key : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_second_q <= '0;
    end else if (compose_second) begin
      key_second_q <= compose_lookup ? crossbar_key : '0;
    end
  end

  assign key_first = key_first_q;
  assign key_second = key_second_q;

endmodule
