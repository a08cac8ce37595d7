// Inputs named _n are register QN outputs, the inverse of the RTL value.
module functional_logic (
  input  logic [4:0]  best_cycle_n,
  input  logic [3:0]  best_slot_n,
  input  logic [39:0] group_lag_n,
  input  logic [3:0]  group_placed_n,
  input  logic        group_write_n,
  input  logic        group_write_placed_n,
  input  logic [9:0]  group_write_lag_n,
  input  logic        all_placed,
  input  logic        queue_empty,
  input  logic [3:0]  removal_request_n,
  input  logic        resync_n,
  input  logic        resync_request_n,
  input  logic [3:0]  word_count_next,
  output logic        update_queue_empty,
  output logic        update_blocked,
  output logic [3:0]  word_count_cleared
);

  // a removal requested in the last cycle holds the update back
  assign update_queue_empty = queue_empty & (&removal_request_n);

  // peak against every placed group and the write in flight
  // The peak P = slot + 8 lies within L-1 to L+2 when slot - (L - 9) is 0 to
  // 3. Comparing the upper bits with L - 9 and L - 5 keeps the slot side to
  // one equality and one small compare, because the slot registers start the
  // longest path of the block's update logic.
  logic [8:0] slot;
  logic [4:0] near;

  assign slot = {~best_cycle_n, ~best_slot_n};

  function automatic logic close(input logic [8:0] slot, input logic [9:0] lag);
    logic [9:0] base;
    logic [9:0] next;
    base = lag - 10'd9;
    next = lag - 10'd5;
    return ({1'b0, slot[8:2]} == base[9:2] && slot[1:0] >= base[1:0]) ||
           ({1'b0, slot[8:2]} == next[9:2] && slot[1:0] < base[1:0]);
  endfunction

  always_comb begin
    for (int group = 0; group < 4; group++)
      near[group] = !group_placed_n[group] && close(slot, ~group_lag_n[10*group +: 10]);
    near[4] = !group_write_n && !group_write_placed_n && close(slot, ~group_write_lag_n);
  end

  assign update_blocked = all_placed | (|near);

  // a resync restarts the history fill
  assign word_count_cleared = word_count_next & {4{resync_n & resync_request_n}};

endmodule
