// Hit counter bank

module pcl_hit_counter (
  input  logic clk,
  input  logic rst_n,

  // lookup hit from the engine result port
  input  logic lookup_hit,
  input  logic [8:0] lookup_rule,

  // configuration access
  input  logic config_read,
  input  logic config_clear,
  input  logic [8:0] config_index,

  // count read last
  output logic [31:0] count
);

  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [8:0] sram_addr;
  logic write_back;
  logic write_zero;
  logic write_due;
  logic [31:0] sram_rdata;
  logic [31:0] sram_wdata;
  logic [3:0] byte_full;
  logic [3:0] byte_carry;
  logic [31:0] increment;

  // Sequence the bank with synchronous reset so that a reset never cuts a
  // write short inside its setup and hold window. write_zero only changes
  // with a new read, which keeps the write data stable across the write edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_addr <= '0;
      write_back <= 1'b0;
      write_zero <= 1'b0;
      write_due <= 1'b0;
    end else begin
      write_due <= sram_read & write_back;
      if (lookup_hit || config_read) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b0;
        sram_read <= 1'b1;
        sram_addr <= lookup_hit ? lookup_rule : config_index;
        write_back <= lookup_hit | config_clear;
        write_zero <= ~lookup_hit & config_clear;
      end else begin
        sram_enable <= write_due;
        sram_write <= write_due;
        sram_read <= 1'b0;
      end
    end
  end

  // Register the read data straight from the macro pins. The macro holds it
  // until the next read, which comes at least 3 cycles later.
  always_ff @(posedge clk) begin
    count <= sram_rdata;
  end

  // Increment with saturation byte by byte. The carry into each byte comes
  // from a short AND tree, to keep a 32-bit ripple chain out of the cycle.
  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign byte_full[b] = &count[8*b +: 8];
    assign increment[8*b +: 8] = count[8*b +: 8] + {7'd0, byte_carry[b]};
  end
  assign byte_carry[0] = ~&byte_full;
  assign byte_carry[1] = byte_carry[0] & byte_full[0];
  assign byte_carry[2] = byte_carry[0] & &byte_full[1:0];
  assign byte_carry[3] = byte_carry[0] & &byte_full[2:0];

  // write the increment, or clear
  assign sram_wdata = write_zero ? 32'd0 : increment;

  pcl_sram_512x32 u_counters (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

endmodule
