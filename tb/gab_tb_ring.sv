module gab_tb_ring
  import gab_pkg::*;
  import gab_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic in_valid,
  output logic [RING_W-1:0] in_data,
  input  logic out_valid,
  input  logic [RING_W-1:0] out_data
);

  ring_request flight[$];
  int reset_edges;
  int high_edges;

  initial begin
    in_valid = 0;
    in_data = '0;
    reset_edges = 0;
    high_edges = 0;
  end

  // every packet leaves the node exactly two cycles after the node took it
  always @(posedge clk) begin
    ring_request request;
    if (!rst_n) begin
      reset_edges++;
      high_edges = 0;
      foreach (flight[i]) begin
        flight[i].lost = 1;
        flight[i].done = 1;
      end
      flight.delete();
      if (reset_edges >= 3 && out_valid)
        fail("ring_out_valid while the ring is in reset");
    end else begin
      reset_edges = 0;
      high_edges++;
      if (out_valid) begin
        if (flight.size() == 0)
          fail($sformatf("unexpected ring packet %012h", out_data));
        else if (flight[0].due != ring_cycle)
          fail($sformatf("ring packet %012h out of its cycle", out_data));
        request = flight.pop_front();
        request.seen = out_data;
        request.done = 1;
        if (request.check && ((out_data ^ request.expected) & request.mask) != '0)
          fail($sformatf("ring packet %012h for %012h, expected %012h under mask %012h", out_data, request.packet,
                         request.expected, request.mask));
      end else if (flight.size() > 0) begin
        if (flight[0].due <= ring_cycle) fail($sformatf("ring packet %012h lost", flight[0].packet));
      end
    end

    // the node drops packets at the first two edges with the reset high, so the controller starts at the third
    in_valid <= 0;
    if (ring_queue.size() > 0 && rst_n && high_edges >= 2) begin
      request = ring_queue.pop_front();
      in_valid <= 1;
      in_data <= request.packet;
      request.due = ring_cycle + 3;
      flight.push_back(request);
    end
  end

endmodule
