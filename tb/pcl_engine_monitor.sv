// Engine port monitor and ring fault injector

module pcl_engine_monitor
  import pcl_pkg::*;
(
  input  logic enable,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic key_valid,
  input  logic key_cfg,
  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [RING_WIDTH-1:0] ring_out_data,
  input  logic result_valid,
  input  logic result_hit,
  input  logic [8:0] result_rule,
  input  logic [63:0] result_data
);

  // a slot's result is on the ports 42 cycles after its key
  localparam int RESULT_CYCLES = 42;

  logic reset_q;
  logic engine_reset_n;
  logic [RESULT_CYCLES-1:0] slot_valid;
  logic [RESULT_CYCLES-1:0] slot_cfg;
  logic ring_valid_q;
  ring_msg_t ring_expected;
  bit expected_valid;
  int results;
  int messages;
  int errors;
  string name;

  initial
    name = $sformatf("%m");

  // mirror the reset register at the port and its bypass in test mode
  always @(posedge clk)
    reset_q <= rst_n;

  assign engine_reset_n = test_mode ? rst_n : reset_q;

  // age the slots and ring messages, which a reset empties
  always @(posedge clk) begin
    if (engine_reset_n !== 1'b1) begin
      slot_valid <= '0;
      slot_cfg <= '0;
      ring_valid_q <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[RESULT_CYCLES-2:0], key_valid === 1'b1};
      slot_cfg <= {slot_cfg[RESULT_CYCLES-2:0], key_cfg === 1'b1};
      ring_valid_q <= ring_in_valid === 1'b1;
    end
    if (ring_in_valid === 1'b1) begin
      ring_expected <= ring_in_data;
      ring_expected.hop <= ring_in_data[77:76] - 2'd1;
    end
  end

  function automatic void mismatch(string message);
    errors++;
    $error("engine ports %s: %s", name, message);
  endfunction

  // Compare the outputs in the middle of each cycle. The result register clears at once in a reset, and
  // the ring's valid register at the next edge.
  always @(negedge clk) begin
    if (enable === 1'b1) begin
      expected_valid = slot_valid[RESULT_CYCLES-1] && engine_reset_n === 1'b1;
      if (result_valid !== expected_valid)
        mismatch($sformatf("result_valid %b, expected %b", result_valid, expected_valid));
      if (expected_valid) begin
        results++;
        if (slot_cfg[RESULT_CYCLES-1] && (result_hit !== 1'b0 || result_rule !== 9'd0))
          mismatch($sformatf("configuration slot with hit %b rule %0d", result_hit, result_rule));
        if (!slot_cfg[RESULT_CYCLES-1] && result_data[63:16] !== '0)
          mismatch($sformatf("lookup result data %h above the action", result_data));
      end
      if (ring_out_valid !== ring_valid_q)
        mismatch($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_valid_q));
      if (ring_valid_q && engine_reset_n === 1'b1) begin
        messages++;
        if (ring_out_data !== ring_expected)
          mismatch($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expected));
      end
    end
  end

  final
    $display("engine ports %s: %0d results and %0d ring messages checked, %0d mismatches", name, results,
             messages, errors);

endmodule

module pcl_ring_fault
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic armed,
  input  logic [15:0] header,
  input  logic ring_out_valid,
  input  logic [RING_WIDTH-1:0] ring_out_data
);

  logic [RING_WIDTH-1:0] corrupted;
  bit forced;
  bit done;

  // Flip the low data bit of the armed message for one cycle as it leaves this engine. Its opcode, hop
  // count, unit and index are armed as they leave the last engine, where the hop count is back at the
  // target's, so only that engine acts.
  always @(negedge clk) begin
    if (forced) begin
      release pcl_engine.ring_out_data;
      forced = 0;
    end
    if (armed !== 1'b1) begin
      done = 0;
    end else if (!done && ring_out_valid === 1'b1 && ring_out_data[79:64] === header) begin
      corrupted = ring_out_data ^ RING_WIDTH'(1);
      force pcl_engine.ring_out_data = corrupted;
      forced = 1;
      done = 1;
      $display("ring fault: message %h corrupted leaving %m", ring_out_data);
    end
  end

endmodule
