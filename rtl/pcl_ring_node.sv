// Configuration ring node

module pcl_ring_node
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  input  logic bubble,

  output logic message_load,
  output logic message_mine,
  output logic [1:0] message_opcode,
  output logic [2:0] message_unit,
  output logic [8:0] message_index,
  output logic [63:0] message_data,

  output logic enable_write,
  output logic enable_value
);

  ring_msg_t ring_in;
  ring_msg_t ring_q;
  ring_msg_t forward;
  logic ring_valid_q;
  logic ring_clk;

  // forward with the hop decremented
  assign ring_in = ring_in_data;

  always_comb begin
    forward = ring_in;
    forward.hop = ring_in.hop - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_in_valid;
    end
  end

  pcl_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_in_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else begin
      ring_q <= forward;
    end
  end

  assign ring_out_valid = ring_valid_q;
  assign ring_out_data = ring_q;

  // A message was for this engine when its hop count read zero on arrival,
  // which the decremented copy shows as three.
  logic arrived_mine;

  assign arrived_mine = ring_valid_q && ring_q.hop == 2'd3 && ring_q.opcode != RING_NOP;

  // count messages and keep the last
  logic [1:0] message_count_q;
  logic [1:0] mailbox_sequence_q;
  logic mailbox_mine_q;
  logic [1:0] mailbox_opcode_q;
  logic [2:0] mailbox_unit_q;
  logic [8:0] mailbox_index_q;
  logic [63:0] mailbox_data_q;
  logic mailbox_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count_q <= 2'd0;
      mailbox_sequence_q <= 2'd0;
      mailbox_mine_q <= 1'b0;
    end else if (ring_valid_q) begin
      message_count_q <= message_count_q + 2'd1;
      mailbox_sequence_q <= message_count_q;
      mailbox_mine_q <= arrived_mine;
    end
  end

  pcl_clock_gate u_mailbox_gate (
    .clk(clk),
    .enable(arrived_mine),
    .test_enable(scan_en),
    .gated_clk(mailbox_clk)
  );

  always_ff @(posedge mailbox_clk) begin
    mailbox_opcode_q <= ring_q.opcode;
    mailbox_unit_q <= ring_q.unit;
    mailbox_index_q <= ring_q.index;
    mailbox_data_q <= ring_q.data;
  end

  // count and follow the bubbles
  logic [1:0] bubble_count_q;
  logic [2:0] bubble_valid_q;
  logic [1:0] bubble_sequence_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_count_q <= 2'd0;
      bubble_valid_q <= 3'd0;
      bubble_sequence_q[0] <= 2'd0;
      bubble_sequence_q[1] <= 2'd0;
      bubble_sequence_q[2] <= 2'd0;
    end else begin
      if (bubble) begin
        bubble_count_q <= bubble_count_q + 2'd1;
      end
      bubble_valid_q <= {bubble_valid_q[1:0], bubble};
      bubble_sequence_q[0] <= bubble_count_q;
      bubble_sequence_q[1] <= bubble_sequence_q[0];
      bubble_sequence_q[2] <= bubble_sequence_q[1];
    end
  end

  // Hand the bubble its message three cycles after it entered. By then its message has
  // arrived, and the next one can only be on the ring this very cycle.
  logic from_ring;

  assign from_ring = ring_valid_q && message_count_q == bubble_sequence_q[2];

  assign message_load = bubble_valid_q[2];
  assign message_mine = from_ring ? arrived_mine
                                  : mailbox_mine_q && mailbox_sequence_q == bubble_sequence_q[2];
  assign message_opcode = from_ring ? ring_q.opcode : mailbox_opcode_q;
  assign message_unit = from_ring ? ring_q.unit : mailbox_unit_q;
  assign message_index = from_ring ? ring_q.index : mailbox_index_q;
  assign message_data = from_ring ? ring_q.data : mailbox_data_q;

  // write the enable bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_write <= 1'b0;
      enable_value <= 1'b0;
    end else begin
      enable_write <= message_load && message_mine && message_opcode == RING_WRITE
                      && message_unit == RING_UNIT_CONTROL;
      enable_value <= message_data[CONTROL_ENABLE_BIT];
    end
  end

endmodule
