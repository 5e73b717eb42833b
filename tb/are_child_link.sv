// One child link: sends queued flits as credits allow
module are_child_link #(
  parameter int CHILD = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         credit,
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic [2:0]   flit_slot,
  output logic [4:0]   flit_row,
  output logic         flit_half
);

  import are_bench_pkg::*;

  initial begin
    flit_valid = 1'b0;
    flit_data  = '0;
    flit_slot  = '0;
    flit_row   = '0;
    flit_half  = 1'b0;
  end

  function automatic logic [127:0] random_flit_data();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // A flit driven here is taken at edge core_edge + 1.
  always @(negedge core_clk) begin
    flit_valid <= 1'b0;
    flit_data  <= random_flit_data();
    flit_slot  <= 3'(random32());
    flit_row   <= 5'(random32());
    flit_half  <= 1'(random32());

    if (started && $isunknown(credit))
      fail($sformatf("child_credit[%0d] is unknown", CHILD));

    if (started && core_outputs_reset() && credit === 1'b1)
      fail($sformatf("child_credit[%0d] high during core reset", CHILD));

    // Credits cleared by reset
    if (!core_rst_n || core_reset_history[2:0] != 3'b111) begin
      link_credits[CHILD] = 0;
      if (link_garbage[CHILD] && core_in_reset())
        flit_valid <= 1'b1;
    end else begin
      if (link_queue[CHILD].size() != 0) begin
        flit_t flit;
        bit    send;
        flit = link_queue[CHILD][0];
        send = 0;
        if (flit.at_edge != 0) begin
          if (flit.at_edge == int'(core_edge) + 1) begin
            if (link_credits[CHILD] > 0)
              send = 1;
            else
              fail($sformatf("child %0d holds no credit for its flit at edge %0d", CHILD, flit.at_edge));
          end else if (flit.at_edge <= int'(core_edge)) begin
            fail($sformatf("child %0d missed its flit at edge %0d", CHILD, flit.at_edge));
            void'(link_queue[CHILD].pop_front());
          end
        end else if (link_gap_left[CHILD] > 0) begin
          link_gap_left[CHILD]--;
        end else if (link_credits[CHILD] > 0 && random_below(100) < link_send_percent[CHILD]) begin
          send = 1;
        end

        if (send) begin
          void'(link_queue[CHILD].pop_front());
          flit_valid <= 1'b1;
          flit_data  <= flit.data;
          flit_slot  <= flit.slot;
          flit_row   <= flit.row;
          flit_half  <= flit.half;
          link_credits[CHILD]--;
          flits_sent[CHILD]++;
          if (record_timing)
            flit_edges[CHILD].push_back(core_edge + 1);
          if (link_queue[CHILD].size() != 0)
            link_gap_left[CHILD] = link_queue[CHILD][0].gap;
        end
      end

      // A credit seen in this cycle is used from the next cycle on
      if (credit === 1'b1) begin
        link_credits[CHILD]++;
        credits_received[CHILD]++;
        if (first_credit_edge[CHILD] == 0)
          first_credit_edge[CHILD] = core_edge;
        if (record_timing)
          credit_edges[CHILD].push_back(core_edge);
        if (link_credits[CHILD] > 4)
          fail($sformatf("child %0d holds %0d credits", CHILD, link_credits[CHILD]));
      end
    end
  end

endmodule
