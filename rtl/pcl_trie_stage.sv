// Trie bank stage

module pcl_trie_stage
  import pcl_pkg::*;
#(
  parameter int STAGE = 0,
  parameter int PAYLOAD_WIDTH = 104
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic entry_valid,
  input  context_t entry_context,
  input  logic [PAYLOAD_WIDTH-1:0] entry_payload,
  input  logic entry_read,
  input  logic [7:0] entry_address,

  input  logic message_load,
  input  logic message_mine,
  input  logic [1:0] message_opcode,
  input  logic [2:0] message_unit,
  input  logic [8:0] message_index,
  input  logic [63:0] message_data,

  output logic exit_valid,
  output context_t exit_context,
  output logic [PAYLOAD_WIDTH-1:0] exit_payload,
  output logic exit_read,
  output logic [7:0] exit_address,

  output logic exit_access,
  output logic exit_write,
  output logic [RANGE_MAX_COUNT-1:0] exit_select,
  output logic [63:0] exit_data,
  output logic [31:0] exit_ports
);

  localparam int NIBBLE_LSB = 56 - 16 * STAGE;
  localparam bit TRIE_END = (STAGE % 2) == 1;
  localparam bit EXIT_ACCESS = STAGE == 0;
  localparam logic [2:0] OWN_UNIT = 3'(STAGE);

  logic phase;
  context_t context_q [2];
  logic [1:0] level_q [2];
  logic [PAYLOAD_WIDTH-1:0] payload_q [2];

  logic walk_q;
  logic [3:0] nibble_q;
  logic [15:0] mask_q;

  logic access_q;
  logic write_q;
  logic [7:0] access_address_q;
  logic [63:0] write_data_q;

  logic read_issued_q;
  logic [63:0] node_q;

  logic bank_enable;
  logic bank_write;
  logic bank_read;
  logic [7:0] bank_address;
  logic [63:0] bank_rdata;

  // alternate the two slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // precompute the next walk step
  context_t upcoming;
  logic [1:0] upcoming_level;
  logic [PAYLOAD_WIDTH-1:0] upcoming_payload;
  logic [15:0] upcoming_nibbles;
  logic [3:0] upcoming_nibble;
  logic upcoming_access;

  assign upcoming = context_q[!phase];
  assign upcoming_level = level_q[!phase];
  assign upcoming_payload = payload_q[!phase];
  assign upcoming_nibbles = upcoming_payload[NIBBLE_LSB +: 16];
  assign upcoming_nibble = upcoming_nibbles[4 * (3 - upcoming_level) +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
    end else begin
      walk_q <= upcoming.busy && upcoming.alive;
    end
  end

  always_ff @(posedge clk) begin
    nibble_q <= upcoming_nibble;
    mask_q <= (16'd1 << upcoming_nibble) - 16'd1;
  end

  // register bubble accesses early
  assign upcoming_access = upcoming.busy && upcoming.bubble && upcoming.mine
                           && upcoming.unit == OWN_UNIT && upcoming_level == 2'd2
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

  // Hold the write data and address until the next bubble access, so that they stay stable
  // through the write edge and the bank's long input hold needs few delay cells.
  logic access_clk;

  pcl_clock_gate u_access_gate (
    .clk(clk),
    .enable(upcoming_access),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address_q <= upcoming.index[7:0];
    write_data_q <= upcoming_payload[63:0];
  end

  // compute the next address
  context_t current;
  logic [1:0] current_level;
  logic [PAYLOAD_WIDTH-1:0] current_payload;
  logic [7:0] child_base;
  logic [15:0] bitmap;
  logic mark;
  logic [7:0] mark_pointer;
  logic [15:0] below;
  logic [2:0] quad_count [4];
  logic [3:0] low_count;
  logic [3:0] high_count;
  logic [3:0] child_offset;
  logic [7:0] child;
  logic hit;
  logic marked;
  logic last;
  logic terminal_hit;
  logic found_next;
  logic [7:0] pointer_next;
  logic own_read;

  assign current = context_q[phase];
  assign current_level = level_q[phase];
  assign current_payload = payload_q[phase];

  assign child_base = node_q[NODE_BASE_LSB +: 8];
  assign bitmap = node_q[NODE_BITMAP_LSB +: 16];
  assign mark = node_q[NODE_MARK_BIT];
  assign mark_pointer = node_q[NODE_POINTER_LSB +: 8];

  // count children below the nibble
  assign below = bitmap & mask_q;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign quad_count[quad] = 3'(below[4 * quad]) + 3'(below[4 * quad + 1])
                              + 3'(below[4 * quad + 2]) + 3'(below[4 * quad + 3]);
  end

  // Mask bit 15 is always clear, so the count fits four bits.
  assign low_count = 4'(quad_count[0]) + 4'(quad_count[1]);
  assign high_count = 4'(quad_count[2]) + 4'(quad_count[3]);
  assign child_offset = low_count + high_count;
  assign child = child_base + 8'(child_offset);

  assign hit = walk_q && bitmap[nibble_q];
  assign marked = walk_q && mark;
  assign last = current_level == 2'd3;

  // take the last child as pointer
  assign terminal_hit = TRIE_END && last && hit;
  assign found_next = current.found || marked || terminal_hit;

  always_comb begin
    if (terminal_hit) begin
      pointer_next = child;
    end else if (marked) begin
      pointer_next = mark_pointer;
    end else begin
      pointer_next = current.pointer;
    end
  end

  assign own_read = current.busy && !last && hit;

  // Decode a bubble's read-back in the cycle before it leaves, which takes the
  // context multiplexer off the select of the 64 handover bits.
  logic read_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_back <= 1'b0;
    end else begin
      read_back <= upcoming.busy && upcoming_level == 2'd3 && upcoming.bubble && upcoming.mine
                   && upcoming.opcode == RING_READ && upcoming.unit == OWN_UNIT;
    end
  end

  // pass the slot on
  assign exit_valid = current.busy && last;

  always_comb begin
    exit_context = current;
    exit_context.alive = hit;
    exit_context.found = found_next;
    exit_context.pointer = pointer_next;
  end

  always_comb begin
    exit_payload = current_payload;
    if (read_back) begin
      exit_payload[63:0] = node_q;
    end
  end

  if (TRIE_END) begin : g_trie_end
    assign exit_read = exit_valid && found_next;
    assign exit_address = pointer_next;
  end else begin : g_trie_inner
    assign exit_read = exit_valid && hit;
    assign exit_address = child;
  end

  // update the slot contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_q[0] <= '0;
      context_q[1] <= '0;
      level_q[0] <= 2'd0;
      level_q[1] <= 2'd0;
    end else begin
      if (entry_valid) begin
        context_q[phase] <= entry_context;
        level_q[phase] <= 2'd0;
      end else if (current.busy) begin
        if (last) begin
          context_q[phase].busy <= 1'b0;
        end else begin
          context_q[phase].alive <= hit;
          context_q[phase].found <= found_next;
          context_q[phase].pointer <= pointer_next;
        end
        level_q[phase] <= current_level + 2'd1;
      end
      if (message_load) begin
        context_q[!phase].mine <= message_mine;
        context_q[!phase].opcode <= message_opcode;
        context_q[!phase].unit <= message_unit;
        context_q[!phase].index <= message_index;
      end
    end
  end

  // load the payloads
  for (genvar slot = 0; slot < 2; slot++) begin : g_payload
    logic enter;
    logic take_message;
    logic payload_clk;

    assign enter = entry_valid && phase == 1'(slot);
    assign take_message = message_load && phase != 1'(slot);

    pcl_clock_gate u_payload_gate (
      .clk(clk),
      .enable(enter || take_message),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] payload;

    // Select the data by the message alone. The two loads are never in the same cycle,
    // and this keeps the entry decode, which arrives late, on the clock gate only.
    always_ff @(posedge payload_clk) begin
      if (take_message) begin
        payload[63:0] <= message_data;
      end else begin
        payload <= entry_payload;
      end
    end

    assign payload_q[slot] = payload;
  end

  // drive the bank
  assign bank_enable = entry_read || own_read || access_q;
  assign bank_write = access_q && write_q;
  assign bank_read = entry_read || own_read || (access_q && !write_q);
  assign bank_address = ({8{entry_read}} & entry_address)
                        | ({8{own_read}} & child)
                        | ({8{access_q}} & access_address_q);

  pcl_sram_256x64 u_bank (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .read(bank_read),
    .addr(bank_address),
    .wdata(write_data_q),
    .rdata(bank_rdata)
  );

  // register the node word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= bank_enable && bank_read;
    end
  end

  logic node_clk;

  pcl_clock_gate u_node_gate (
    .clk(clk),
    .enable(read_issued_q),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_q <= bank_rdata;
  end

  // Register the comparator access one cycle early, so that the handover to the
  // comparators starts from registers.
  if (EXIT_ACCESS) begin : g_exit_access
    logic exit_access_next;
    logic exit_clk;

    assign exit_access_next = upcoming.busy && upcoming.bubble && upcoming.mine
                              && upcoming.unit == RING_UNIT_RANGE && upcoming_level == 2'd3
                              && (upcoming.opcode == RING_WRITE || upcoming.opcode == RING_READ);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        exit_access <= 1'b0;
        exit_write <= 1'b0;
      end else begin
        exit_access <= exit_access_next;
        exit_write <= exit_access_next && upcoming.opcode == RING_WRITE;
      end
    end

    pcl_clock_gate u_exit_gate (
      .clk(clk),
      .enable(exit_access_next),
      .test_enable(scan_en),
      .gated_clk(exit_clk)
    );

    // decode the comparator number here, off the read multiplexer
    always_ff @(posedge exit_clk) begin
      exit_select <= RANGE_MAX_COUNT'(1) << upcoming.index[5:0];
      exit_data <= upcoming_payload[63:0];
    end
  end else begin : g_no_exit_access
    assign exit_access = 1'b0;
    assign exit_write = 1'b0;
    assign exit_select = '0;
    assign exit_data = 64'd0;
  end

  // Copy the ports of the leaving slot in every cycle. The comparators then start
  // from registers, and the copy equals the ports in the exit payload.
  if (STAGE == 0) begin : g_exit_ports
    always_ff @(posedge clk) begin
      exit_ports <= upcoming_payload[PAYLOAD_WIDTH-1 -: 32];
    end
  end else begin : g_no_exit_ports
    assign exit_ports = 32'd0;
  end

endmodule
