// Engine key issue

module pcl_issue
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // accepted header and its composed keys
  input  logic header_valid,
  input  logic header_lookup,
  input  logic [ENGINE_COUNT-1:0][KEY_WIDTH-1:0] composed_key,

  // slot delay of this header
  output logic issue_delay,

  // engine key ports
  output logic key_valid,
  output logic key_cfg,
  output logic [ENGINE_COUNT-1:0][KEY_WIDTH-1:0] key_data
);

  localparam logic [2:0] AGE_IDLE = 3'd7;

  logic [2:0] slot_age;
  logic delayed_valid;
  logic delayed_cfg;
  logic next_valid;
  logic next_cfg;

  // Delay a slot by one cycle when it would share trie-bank parity with a
  // slot fewer than 8 cycles earlier. slot_age is the distance to the last
  // slot, so the new slot would follow it by slot_age + 1.
  assign issue_delay = header_valid & slot_age[0] & (slot_age != AGE_IDLE);

  // select the slot of the next cycle
  assign next_valid = (header_valid & ~issue_delay) | delayed_valid;
  assign next_cfg = (header_valid & ~issue_delay) ? ~header_lookup : delayed_cfg;

  // track the distance to the last slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age <= AGE_IDLE;
    end else if (next_valid) begin
      slot_age <= '0;
    end else if (slot_age != AGE_IDLE) begin
      slot_age <= slot_age + 3'd1;
    end
  end

  // hold a delayed slot for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delayed_cfg <= 1'b0;
    end else begin
      delayed_valid <= issue_delay;
      delayed_cfg <= ~header_lookup;
    end
  end

  // drive the slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_cfg <= 1'b0;
    end else begin
      key_valid <= next_valid;
      key_cfg <= next_valid & next_cfg;
    end
  end

  // Load the keys once per header and hold them through a delayed slot.
  // Configuration slots carry a zero key.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_data <= '0;
    end else if (header_valid) begin
      key_data <= header_lookup ? composed_key : '0;
    end
  end

endmodule
