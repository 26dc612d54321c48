// Engine key issue

module pcl_issue
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // accepted header
  input  logic header_valid,
  input  logic header_lookup,

  // slot delay of this header
  output logic issue_delay,

  // crossbar strobes
  output logic compose_first,
  output logic compose_second,
  output logic compose_lookup,

  // engine slot flags
  output logic key_valid,
  output logic key_cfg
);

  localparam logic [2:0] AGE_IDLE = 3'd7;

  logic [2:0] slot_age;
  logic delayed_valid;
  logic delayed_cfg;
  logic first_cfg;
  logic second_cfg;

  // Delay a slot by one cycle when it would share trie-bank parity with a
  // slot fewer than 8 cycles earlier. A slot started now would follow the
  // last one by slot_age + 1.
  assign issue_delay = header_valid & slot_age[0] & (slot_age != AGE_IDLE);

  // start the first composition now or one cycle later
  assign compose_first = (header_valid & ~issue_delay) | delayed_valid;
  assign first_cfg = (header_valid & ~issue_delay) ? ~header_lookup : delayed_cfg;

  // track the distance to the last slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age <= AGE_IDLE;
    end else if (compose_first) begin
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

  // follow with the second composition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compose_second <= 1'b0;
      second_cfg <= 1'b0;
    end else begin
      compose_second <= compose_first;
      second_cfg <= compose_first & first_cfg;
    end
  end

  // A configuration slot composes a zero key in both cycles.
  assign compose_lookup = compose_second ? ~second_cfg : ~first_cfg;

  // drive the slot flags after the second composition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_cfg <= 1'b0;
    end else begin
      key_valid <= compose_second;
      key_cfg <= second_cfg;
    end
  end

endmodule
