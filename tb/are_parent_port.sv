// Parent port: drives ready, checks the handshake and passes every transfer to the scoreboard
module are_parent_port (
  input  logic         core_clk,
  input  logic         parent_valid,
  input  logic [255:0] parent_data,
  input  logic [2:0]   parent_slot,
  input  logic [4:0]   parent_row,
  input  logic         parent_abort,
  output logic         parent_ready
);

  import are_bench_pkg::*;

  logic         held_valid;
  logic [255:0] held_data;
  logic [2:0]   held_slot;
  logic [4:0]   held_row;
  logic         held_abort;

  initial begin
    parent_ready = 1'b0;
    held_valid   = 1'b0;
    held_data    = '0;
    held_slot    = '0;
    held_row     = '0;
    held_abort   = 1'b0;
  end

  function automatic bit ready_now();
    if (accept_budget == 0 || core_edge < stall_until)
      return 0;
    if (stall_chance > 0 && random_below(1000) < stall_chance) begin
      stall_until = core_edge + 32'(random_range(1, stall_longest));
      return 0;
    end
    return random_below(100) < ready_percent;
  endfunction

  // The outputs seen here were set at edge core_edge, and a transfer happens at edge core_edge + 1.
  always @(negedge core_clk) begin
    bit ready;

    if (started) begin
      if ($isunknown(parent_valid))
        fail("parent_valid is unknown");

      if (core_outputs_reset() && parent_valid === 1'b1)
        fail("parent_valid high during core reset");

      if (held_valid && !core_outputs_reset()) begin
        if (parent_valid !== 1'b1)
          fail($sformatf("parent_valid fell before slot %0d row %0d was accepted", held_slot, held_row));
        else if (parent_data !== held_data || parent_slot !== held_slot || parent_row !== held_row ||
                 parent_abort !== held_abort)
          fail($sformatf("parent port changed while waiting: slot %0d row %0d abort %0d became %0d, %0d, %0d",
                         held_slot, held_row, held_abort, parent_slot, parent_row, parent_abort));
      end

      if (parent_valid === 1'b1 && ($isunknown(parent_data) || $isunknown(parent_slot) ||
                                    $isunknown(parent_row) || $isunknown(parent_abort)))
        fail("parent port carries unknown bits while valid");
    end

    parent_valid_now = parent_valid;

    ready = ready_now();
    parent_ready <= ready;

    held_valid <= 1'b0;
    if (started && parent_valid === 1'b1 && !core_in_reset()) begin
      if (ready) begin
        parent_transfer(parent_slot, parent_row, parent_abort, parent_data);
        if (accept_budget > 0)
          accept_budget--;
      end
      else
        held_valid <= 1'b1;
    end
    held_data  <= parent_data;
    held_slot  <= parent_slot;
    held_row   <= parent_row;
    held_abort <= parent_abort;
  end

endmodule
