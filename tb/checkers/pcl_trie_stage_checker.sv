// Trie stage checks

module pcl_trie_stage_checker
  import pcl_pkg::*;
(
  input  logic enable,
  input  logic clk,
  input  logic rst_n,
  input  logic entry_valid,
  input  logic entry_read,
  input  logic own_read,
  input  logic access_q,
  input  context_t current,
  input  logic last,
  input  logic bank_write,
  input  logic [63:0] write_data_q
);

  // check that the schedule never collides
  one_bank_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || enable !== 1'b1) $onehot0({entry_read, own_read, access_q}));
  entry_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || enable !== 1'b1) !(entry_valid && current.busy && !last));

  // The constraints move the hold check of the bank's write data one cycle
  // earlier, which is safe only while the data never changes at a write edge.
  write_data_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || enable !== 1'b1) bank_write |=> $stable(write_data_q));

endmodule
