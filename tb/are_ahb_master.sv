// AHB-Lite master: runs the queued requests in order and checks every response
module are_ahb_master (
  input  logic        fab_clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import are_bench_pkg::*;

  ahb_request_t address_request;
  bit           address_active;
  ahb_request_t data_request;
  bit           data_active;
  bit           data_first_cycle;
  bit           data_expect_error;
  bit           bus_wait;

  initial begin
    hsel              = 1'b0;
    haddr             = '0;
    htrans            = 2'b00;
    hwrite            = 1'b0;
    hsize             = 3'b010;
    hwdata            = '0;
    address_request   = '0;
    address_active    = 0;
    data_request      = '0;
    data_active       = 0;
    data_first_cycle  = 0;
    data_expect_error = 0;
    bus_wait       = 0;
  end

  // Another slave's wait state, seen by ours as the bus not ready
  assign hready = bus_wait ? 1'b0 : hreadyout;

  function automatic void finish(int ticket, bit error, logic [31:0] read_data);
    ahb_response_t response;
    response.error     = error;
    response.read_data = read_data;
    response.at_edge   = int'(fabric_edge) + 1;
    ahb_responses[ticket] = response;
  endfunction

  // The outputs seen here were set at edge fabric_edge, and edge fabric_edge + 1 takes what is driven.
  always @(negedge fab_clk) begin
    bit ready;
    bit data_phase_now;

    bus_wait <= 0;

    // Data phase of the last address
    if (address_active) begin
      data_request      = address_request;
      data_active       = 1;
      data_first_cycle  = 1;
      data_expect_error = fabric_reset_history[2] == 1'b0;
      address_active    = 0;
    end
    hwdata <= (data_active && data_request.write) ? data_request.write_data : random32();

    if (started && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail("ahb_hreadyout or ahb_hresp is unknown");

    ready          = hreadyout === 1'b1;
    data_phase_now = data_active;

    if (data_active) begin
      if (ready) begin
        if (data_expect_error && (hresp !== 1'b1 || data_first_cycle))
          fail($sformatf("transfer to %03h in fabric reset did not get the two-cycle ERROR response",
                         data_request.address));
        if (!data_expect_error && (hresp !== 1'b0 || !data_first_cycle))
          fail($sformatf("transfer to %03h got ERROR or a wait state outside fabric reset",
                         data_request.address));
        if (!hresp && !data_request.write && $isunknown(hrdata))
          fail($sformatf("read of %03h returns unknown bits", data_request.address));
        finish(data_request.ticket, hresp, hrdata);
        data_active = 0;
      end else begin
        if (!data_first_cycle || hresp !== 1'b1 || !data_expect_error)
          fail($sformatf("wait state on the transfer to %03h (hresp %b)", data_request.address, hresp));
        data_first_cycle = 0;
      end
    end else if (started && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("slave not ready or answering ERROR with no transfer in its data phase");
    end

    // Address phase for the next edge
    hsel   <= 1'b0;
    htrans <= 2'b00;
    haddr  <= 12'(random32());
    hwrite <= 1'(random32());
    hsize  <= 3'(random32());
    // A wait state of another slave must not stretch a data phase of ours
    if (ready && ahb_requests.size() != 0 && !(ahb_requests[0].not_ready && data_phase_now) &&
        (ahb_requests[0].at_edge == 0 || ahb_requests[0].at_edge <= int'(fabric_edge) + 1)) begin
      ahb_request_t request;
      request = ahb_requests.pop_front();
      if (request.at_edge != 0 && request.at_edge != int'(fabric_edge) + 1)
        fail($sformatf("transfer to %03h missed fabric edge %0d", request.address, request.at_edge));
      hsel   <= request.select;
      htrans <= request.trans;
      haddr  <= request.address;
      hwrite <= request.write;
      hsize  <= request.size;
      if (request.not_ready) begin
        bus_wait <= 1;
        finish(request.ticket, 0, '0);
      end else if (request.select && request.trans[1]) begin
        address_request = request;
        address_active  = 1;
      end else begin
        finish(request.ticket, 0, '0);
      end
    end
  end

endmodule
