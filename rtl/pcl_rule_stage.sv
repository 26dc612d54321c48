// Rule bank stage and engine result

module pcl_rule_stage
  import pcl_pkg::*;
#(
  parameter int RANGE_COUNT = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic entry_valid,
  input  context_t entry_context,
  input  logic [64+RANGE_COUNT-1:0] entry_payload,
  input  logic entry_read,
  input  logic [7:0] entry_address,

  input  logic [15:0] default_action,
  output logic default_write,
  output logic [15:0] default_value,

  output logic result_valid,
  output logic result_hit,
  output logic [8:0] result_rule,
  output logic [63:0] result_data
);

  localparam int PAYLOAD_WIDTH = 64 + RANGE_COUNT;

  logic phase;
  context_t context_q [2];
  logic [1:0] level_q [2];
  logic [PAYLOAD_WIDTH-1:0] payload_q [2];
  logic hit_q [2];
  logic [15:0] action_q [2];
  logic [8:0] counter_q [2];

  logic read_issued_q;
  logic [63:0] rule_q;

  logic bank_enable;
  logic bank_write;
  logic bank_read;
  logic [8:0] bank_address;
  logic [63:0] bank_rdata;

  // alternate the two slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  context_t current;
  logic [1:0] current_level;
  logic [PAYLOAD_WIDTH-1:0] current_payload;
  logic last;

  assign current = context_q[phase];
  assign current_level = level_q[phase];
  assign current_payload = payload_q[phase];
  assign last = current_level == 2'd3;

  // match the rule word
  logic rule_valid;
  logic [7:0] rule_protocol;
  logic rule_protocol_any;
  logic [5:0] rule_source_id;
  logic rule_source_any;
  logic [5:0] rule_destination_id;
  logic rule_destination_any;
  logic [15:0] rule_action;
  logic [8:0] rule_counter;
  logic [RANGE_MAX_COUNT-1:0] ranges;
  logic rule_match;

  assign rule_valid = rule_q[RULE_VALID_BIT];
  assign rule_protocol = rule_q[RULE_PROTO_LSB +: 8];
  assign rule_protocol_any = rule_q[RULE_PROTO_ANY_BIT];
  assign rule_source_id = rule_q[RULE_SRC_ID_LSB +: 6];
  assign rule_source_any = rule_q[RULE_SRC_ANY_BIT];
  assign rule_destination_id = rule_q[RULE_DST_ID_LSB +: 6];
  assign rule_destination_any = rule_q[RULE_DST_ANY_BIT];
  assign rule_action = rule_q[RULE_ACTION_LSB +: 16];
  assign rule_counter = rule_q[RULE_COUNTER_LSB +: 9];

  // Comparators beyond the range count never match.
  assign ranges = RANGE_MAX_COUNT'(current_payload[64 +: RANGE_COUNT]);

  assign rule_match = current.busy && !current.bubble && current.found && !hit_q[phase]
                      && rule_valid
                      && (rule_protocol_any || rule_protocol == current_payload[7:0])
                      && (rule_source_any || ranges[rule_source_id])
                      && (rule_destination_any || ranges[rule_destination_id]);

  // read the next rule
  logic own_read;
  logic [8:0] own_address;

  assign own_read = current.busy && current.found && !hit_q[phase] && !last;
  assign own_address = {current.pointer[6:0], current_level + 2'd1};

  // register bubble accesses early
  context_t upcoming;
  logic [1:0] upcoming_level;
  logic [PAYLOAD_WIDTH-1:0] upcoming_payload;
  logic upcoming_access;
  logic access_q;
  logic write_q;
  logic [8:0] access_address_q;
  logic [63:0] write_data_q;

  assign upcoming = context_q[!phase];
  assign upcoming_level = level_q[!phase];
  assign upcoming_payload = payload_q[!phase];

  // Take the last of the bubble's four rule cycles, as the trie banks do. An earlier
  // cycle would let a lookup slotted before the bubble read its later rules new.
  assign upcoming_access = upcoming.busy && upcoming.bubble && upcoming.mine
                           && upcoming.unit == RING_UNIT_RULE && upcoming_level == 2'd2
                           && (upcoming.opcode == RING_WRITE || upcoming.opcode == RING_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= upcoming_access;
      write_q <= upcoming_access && upcoming.opcode == RING_WRITE;
    end
  end

  // Hold the write data and address until the next bubble access, so that they stay
  // stable through the write edge.
  logic access_clk;

  pcl_clock_gate u_access_gate (
    .clk(clk),
    .enable(upcoming_access),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address_q <= upcoming.index;
    write_data_q <= upcoming_payload[63:0];
  end

  // update the slot contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_q[0] <= '0;
      context_q[1] <= '0;
      level_q[0] <= 2'd0;
      level_q[1] <= 2'd0;
      hit_q[0] <= 1'b0;
      hit_q[1] <= 1'b0;
    end else begin
      if (entry_valid) begin
        context_q[phase] <= entry_context;
        level_q[phase] <= 2'd0;
        hit_q[phase] <= 1'b0;
      end else if (current.busy) begin
        if (last) begin
          context_q[phase].busy <= 1'b0;
        end
        if (rule_match) begin
          hit_q[phase] <= 1'b1;
        end
        level_q[phase] <= current_level + 2'd1;
      end
    end
  end

  // keep the first matching rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action_q[0] <= 16'd0;
      action_q[1] <= 16'd0;
      counter_q[0] <= 9'd0;
      counter_q[1] <= 9'd0;
    end else if (rule_match) begin
      action_q[phase] <= rule_action;
      counter_q[phase] <= rule_counter;
    end
  end

  // load the payloads
  for (genvar slot = 0; slot < 2; slot++) begin : g_payload
    logic enter;
    logic payload_clk;

    assign enter = entry_valid && phase == 1'(slot);

    pcl_clock_gate u_payload_gate (
      .clk(clk),
      .enable(enter),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] payload;

    always_ff @(posedge payload_clk) begin
      payload <= entry_payload;
    end

    assign payload_q[slot] = payload;
  end

  // drive the rule bank
  assign bank_enable = entry_read || own_read || access_q;
  assign bank_write = access_q && write_q;
  assign bank_read = entry_read || own_read || (access_q && !write_q);
  assign bank_address = ({9{entry_read}} & {entry_address[6:0], 2'd0})
                        | ({9{own_read}} & own_address)
                        | ({9{access_q}} & access_address_q);

  pcl_sram_512x64 u_bank (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .read(bank_read),
    .addr(bank_address),
    .wdata(write_data_q),
    .rdata(bank_rdata)
  );

  // register the rule word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= bank_enable && bank_read;
    end
  end

  logic rule_clk;

  pcl_clock_gate u_rule_gate (
    .clk(clk),
    .enable(read_issued_q),
    .test_enable(scan_en),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    rule_q <= bank_rdata;
  end

  // serve the control register
  logic finish;
  logic configure;
  logic control;

  assign finish = current.busy && last;
  assign configure = finish && current.bubble && current.mine;
  assign control = current.unit == RING_UNIT_CONTROL;
  assign default_write = configure && control && current.opcode == RING_WRITE;
  assign default_value = current_payload[15:0];

  // form the result
  logic hit_final;
  logic [15:0] action_final;
  logic [8:0] counter_final;
  logic [63:0] read_data;

  assign hit_final = hit_q[phase] || rule_match;

  always_comb begin
    if (hit_q[phase]) begin
      action_final = action_q[phase];
      counter_final = counter_q[phase];
    end else if (rule_match) begin
      action_final = rule_action;
      counter_final = rule_counter;
    end else begin
      action_final = default_action;
      counter_final = 9'd0;
    end
  end

  // The rule word of a read arrives in the result cycle itself and bypasses the payload.
  always_comb begin
    if (!configure || current.opcode != RING_READ || current.unit == 3'd7) begin
      read_data = 64'd0;
    end else if (control) begin
      read_data = 64'({current_payload[CONTROL_ENABLE_BIT], default_action});
    end else if (current.unit == RING_UNIT_RULE) begin
      read_data = rule_q;
    end else begin
      read_data = current_payload[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_rule <= 9'd0;
      result_data <= 64'd0;
    end else begin
      result_valid <= finish;
      result_hit <= finish && !current.bubble && hit_final;
      if (!finish) begin
        result_rule <= 9'd0;
        result_data <= 64'd0;
      end else if (current.bubble) begin
        result_rule <= 9'd0;
        result_data <= read_data;
      end else begin
        result_rule <= counter_final;
        result_data <= 64'(action_final);
      end
    end
  end

endmodule
