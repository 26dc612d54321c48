// Classification engine partition

module pcl_engine
  import pcl_pkg::*;
#(
  parameter int RANGE_COUNT = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic key_valid,
  input  logic key_cfg,
  input  logic [KEY_WIDTH-1:0] key_data,

  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  output logic result_valid,
  output logic result_hit,
  output logic [8:0] result_rule,
  output logic [63:0] result_data
);

  localparam int STAGE_WIDTH = 64 + RANGE_COUNT;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 2'b00;

  // retime the reset
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  pcl_reset_mux u_reset_mux (
    .test_mode(test_mode),
    .functional_n(reset_q),
    .test_n(rst_n),
    .reset_n(reset_n)
  );

  // register the key
  logic key_valid_q;
  logic key_cfg_q;
  logic [KEY_WIDTH-1:0] key_q;
  logic key_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid_q <= 1'b0;
      key_cfg_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
      key_cfg_q <= key_cfg;
    end
  end

  pcl_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= key_data;
  end

  // relay ring messages
  logic bubble;
  logic message_load;
  logic message_mine;
  logic [1:0] message_opcode;
  logic [2:0] message_unit;
  logic [8:0] message_index;
  logic [63:0] message_data;
  logic enable_write;
  logic enable_value;

  assign bubble = key_valid_q && key_cfg_q;

  pcl_ring_node u_ring (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bubble(bubble),
    .message_load(message_load),
    .message_mine(message_mine),
    .message_opcode(message_opcode),
    .message_unit(message_unit),
    .message_index(message_index),
    .message_data(message_data),
    .enable_write(enable_write),
    .enable_value(enable_value)
  );

  // hold the control register
  logic enable_q;
  logic [15:0] default_q;
  logic default_write;
  logic [15:0] default_value;
  logic control_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
    end else if (enable_write) begin
      enable_q <= enable_value;
    end
  end

  pcl_clock_gate u_control_gate (
    .clk(clk),
    .enable(default_write || !reset_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      default_q <= 16'd0;
    end else begin
      default_q <= default_value;
    end
  end

  // A control read takes the enable bit into its payload when its message is handed
  // over. Later enable writes land from E+7 on, before the read completes at E+40, and
  // sampling there would let the read see a write that came after it.
  logic control_read;
  logic [63:0] handover_data;

  assign control_read = message_opcode == RING_READ && message_unit == RING_UNIT_CONTROL;

  always_comb begin
    handover_data = message_data;
    if (control_read) begin
      handover_data[CONTROL_ENABLE_BIT] = enable_q;
    end
  end

  // start the slot
  context_t start_context;
  logic [103:0] start_payload;
  logic start_read;

  assign start_read = key_valid_q && !key_cfg_q && enable_q;

  always_comb begin
    start_context = '0;
    start_context.busy = key_valid_q;
    start_context.bubble = key_cfg_q;
    start_context.alive = start_read;
  end

  // Reorder the key as ports, destination, source and protocol, so that every stage
  // finds its nibbles at fixed positions. A bubble's data overlays the low 64 bits.
  assign start_payload = {key_q[KEY_SRC_PORT_MSB:KEY_DST_PORT_MSB-15],
                          key_q[KEY_DST_ADDR_MSB -: 32],
                          key_q[KEY_SRC_ADDR_MSB -: 32],
                          key_q[KEY_PROTO_MSB:0]};

  // destination levels 0 to 3
  logic exit0_valid;
  context_t exit0_context;
  logic [103:0] exit0_payload;
  logic exit0_read;
  logic [7:0] exit0_address;
  logic range_access;
  logic range_write;
  logic [RANGE_MAX_COUNT-1:0] range_select;
  logic [63:0] range_wdata;
  logic [31:0] range_ports;

  pcl_trie_stage #(
    .STAGE(0),
    .PAYLOAD_WIDTH(104)
  ) u_stage0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .entry_valid(key_valid_q),
    .entry_context(start_context),
    .entry_payload(start_payload),
    .entry_read(start_read),
    .entry_address(8'd0),
    .message_load(message_load),
    .message_mine(message_mine),
    .message_opcode(message_opcode),
    .message_unit(message_unit),
    .message_index(message_index),
    .message_data(handover_data),
    .exit_valid(exit0_valid),
    .exit_context(exit0_context),
    .exit_payload(exit0_payload),
    .exit_read(exit0_read),
    .exit_address(exit0_address),
    .exit_access(range_access),
    .exit_write(range_write),
    .exit_select(range_select),
    .exit_data(range_wdata),
    .exit_ports(range_ports)
  );

  // compare the ports
  logic range_read;
  logic [RANGE_COUNT-1:0] range_match;
  logic [32:0] range_data;

  assign range_read = range_access && !range_write;

  pcl_range_match #(
    .RANGE_COUNT(RANGE_COUNT)
  ) u_ranges (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .source_port(range_ports[31:16]),
    .destination_port(range_ports[15:0]),
    .match(range_match),
    .write(range_write),
    .select(range_select[RANGE_COUNT-1:0]),
    .write_data(range_wdata[32:0]),
    .read_data(range_data)
  );

  logic [STAGE_WIDTH-1:0] entry1_payload;

  assign entry1_payload = {range_match, range_read ? 64'(range_data) : exit0_payload[63:0]};

  // destination levels 4 to 7
  logic exit1_valid;
  context_t exit1_context;
  logic [STAGE_WIDTH-1:0] exit1_payload;
  logic exit1_read;
  logic [7:0] exit1_address;

  pcl_trie_stage #(
    .STAGE(1),
    .PAYLOAD_WIDTH(STAGE_WIDTH)
  ) u_stage1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .entry_valid(exit0_valid),
    .entry_context(exit0_context),
    .entry_payload(entry1_payload),
    .entry_read(exit0_read),
    .entry_address(exit0_address),
    .message_load(1'b0),
    .message_mine(1'b0),
    .message_opcode(2'd0),
    .message_unit(3'd0),
    .message_index(9'd0),
    .message_data(64'd0),
    .exit_valid(exit1_valid),
    .exit_context(exit1_context),
    .exit_payload(exit1_payload),
    .exit_read(exit1_read),
    .exit_address(exit1_address),
    .exit_access(),
    .exit_write(),
    .exit_select(),
    .exit_data(),
    .exit_ports()
  );

  // start the source walk
  context_t entry2_context;

  always_comb begin
    entry2_context = exit1_context;
    entry2_context.alive = exit1_read;
    entry2_context.found = 1'b0;
    entry2_context.pointer = 8'd0;
  end

  // source levels 0 to 3
  logic exit2_valid;
  context_t exit2_context;
  logic [STAGE_WIDTH-1:0] exit2_payload;
  logic exit2_read;
  logic [7:0] exit2_address;

  pcl_trie_stage #(
    .STAGE(2),
    .PAYLOAD_WIDTH(STAGE_WIDTH)
  ) u_stage2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .entry_valid(exit1_valid),
    .entry_context(entry2_context),
    .entry_payload(exit1_payload),
    .entry_read(exit1_read),
    .entry_address(exit1_address),
    .message_load(1'b0),
    .message_mine(1'b0),
    .message_opcode(2'd0),
    .message_unit(3'd0),
    .message_index(9'd0),
    .message_data(64'd0),
    .exit_valid(exit2_valid),
    .exit_context(exit2_context),
    .exit_payload(exit2_payload),
    .exit_read(exit2_read),
    .exit_address(exit2_address),
    .exit_access(),
    .exit_write(),
    .exit_select(),
    .exit_data(),
    .exit_ports()
  );

  // source levels 4 to 7
  logic exit3_valid;
  context_t exit3_context;
  logic [STAGE_WIDTH-1:0] exit3_payload;
  logic exit3_read;
  logic [7:0] exit3_address;

  pcl_trie_stage #(
    .STAGE(3),
    .PAYLOAD_WIDTH(STAGE_WIDTH)
  ) u_stage3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .entry_valid(exit2_valid),
    .entry_context(exit2_context),
    .entry_payload(exit2_payload),
    .entry_read(exit2_read),
    .entry_address(exit2_address),
    .message_load(1'b0),
    .message_mine(1'b0),
    .message_opcode(2'd0),
    .message_unit(3'd0),
    .message_index(9'd0),
    .message_data(64'd0),
    .exit_valid(exit3_valid),
    .exit_context(exit3_context),
    .exit_payload(exit3_payload),
    .exit_read(exit3_read),
    .exit_address(exit3_address),
    .exit_access(),
    .exit_write(),
    .exit_select(),
    .exit_data(),
    .exit_ports()
  );

  // match rules and form the result
  pcl_rule_stage #(
    .RANGE_COUNT(RANGE_COUNT)
  ) u_rules (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .entry_valid(exit3_valid),
    .entry_context(exit3_context),
    .entry_payload(exit3_payload),
    .entry_read(exit3_read),
    .entry_address(exit3_address),
    .default_action(default_q),
    .default_write(default_write),
    .default_value(default_value),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_rule(result_rule),
    .result_data(result_data)
  );

endmodule
