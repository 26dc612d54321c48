// Configuration master

module pcl_config_master
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // accepted header
  input  logic header_valid,
  input  logic [1:0] header_type,
  input  logic [3:0] request_target,
  input  logic [3:0] request_unit,
  input  logic [10:0] request_index,
  input  logic [63:0] request_data,
  input  logic spacing_drop,

  // byte-select access
  output logic select_write,
  output logic [1:0] select_database,
  output logic [3:0] select_byte,
  output logic [6:0] select_wdata,
  input  logic [6:0] select_rdata,

  // packet record for the merge
  output logic [16:0] top_rdata,
  output logic counter_access,
  output logic counter_clear,
  output logic [1:0] counter_bank,
  output logic [8:0] counter_index,
  output logic engine_read,
  output logic [1:0] engine_target,

  // ring
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data
);

  localparam int RETURN_AGE = 7;
  localparam int COPY_AGE = 5;

  logic is_write;
  logic is_read;
  logic is_config;
  logic top_access;
  logic engine_access;
  logic select_access;
  logic status_access;
  logic [15:0] drop_count;
  logic ring_error;
  ring_msg_t message;
  logic message_valid;
  logic [RING_WIDTH-1:0] message_q;
  logic [RETURN_AGE:3] sent_age;
  logic [RING_WIDTH-1:0] sent_copy;
  logic returned_valid;
  logic [RING_WIDTH-1:0] returned_data;
  logic ring_fault;

  // decode the request
  assign is_write = header_valid & (header_type == TYPE_WRITE);
  assign is_read = header_valid & (header_type == TYPE_READ);
  assign is_config = is_write | is_read;
  assign top_access = is_config & (request_target == TARGET_TOP);
  assign engine_access = is_config & (request_target < 4'(ENGINE_COUNT)) & (request_unit <= UNIT_CONTROL);
  assign select_access = top_access & (request_unit == UNIT_BYTE_SELECT) & (request_index[10:6] == '0) & (request_index[3:0] < 4'(KEY_BYTES));
  assign status_access = top_access & (request_unit == UNIT_STATUS) & (request_index == '0);

  // access the byte selects
  assign select_write = select_access & is_write;
  assign select_database = request_index[5:4];
  assign select_byte = request_index[3:0];
  assign select_wdata = request_data[6:0];

  // describe the late work of this packet
  assign counter_access = top_access & (request_unit == UNIT_COUNTER);
  assign counter_clear = is_write;
  assign counter_bank = request_index[10:9];
  assign counter_index = request_index[8:0];
  assign engine_read = engine_access & is_read;
  assign engine_target = request_target[1:0];

  // return the top's own registers
  always_comb begin
    top_rdata = '0;
    if (select_access && is_read) begin
      top_rdata = {10'd0, select_rdata};
    end else if (status_access && is_read) begin
      top_rdata = {ring_error, drop_count};
    end
  end

  // Count spacing drops. A drop is registered one cycle late, so it never
  // meets the status access of the header that caused it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (status_access && is_write) begin
      drop_count <= '0;
    end else if (spacing_drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Keep the ring error sticky. A fault wins over a clear in the same
  // cycle to avoid losing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_error <= 1'b0;
    end else if (ring_fault) begin
      ring_error <= 1'b1;
    end else if (status_access && is_write) begin
      ring_error <= 1'b0;
    end
  end

  // build one message per configuration packet
  always_comb begin
    message.opcode = RING_NOP;
    if (engine_access) begin
      message.opcode = is_write ? RING_WRITE : RING_READ;
    end
    message.hop = request_target[1:0];
    message.unit = request_unit[2:0];
    message.index = request_index[8:0];
    message.data = request_data;
  end

  // Stage the message for one cycle, so that engine k meets it k-d cycles
  // after the bubble of a slot that starts at P+3+d.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_q <= '0;
    end else begin
      message_valid <= header_valid & (header_type != TYPE_LOOKUP);
      message_q <= message;
    end
  end

  // launch the message onto the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= message_valid;
      if (message_valid) begin
        ring_out_data <= message_q;
      end
    end
  end

  // Copy the sent message before the next launch can replace it. Launches
  // are at least 4 cycles apart and the message returns after 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_age <= '0;
      sent_copy <= '0;
    end else begin
      sent_age <= {sent_age[RETURN_AGE-1:3], ring_out_valid};
      if (sent_age[COPY_AGE]) begin
        sent_copy <= ring_out_data;
      end
    end
  end

  // register the returning message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
      returned_data <= '0;
    end else begin
      returned_valid <= ring_in_valid;
      returned_data <= ring_in_data;
    end
  end

  // flag a missing, extra or changed message
  assign ring_fault = (sent_age[RETURN_AGE] != returned_valid) | (sent_age[RETURN_AGE] & (returned_data != sent_copy));

endmodule
