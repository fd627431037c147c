// Top register stages of the update loop and the ring release between the slices and the aligner.
module llrc_update_route
  import llrc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // EVENTS, BY SOURCE SLICE
  input  logic [SLICES-1:0]                    ev_valid,
  input  logic [SLICES-1:0][INDEX_BITS-1:0]    ev_entry,
  input  logic [SLICES-1:0]                    ev_bit,
  input  logic [SLICES-1:0][GEN_BITS-1:0]      ev_gen,

  // EVENTS TO THE OWNERS, VALID BY OWNER AND SOURCE
  output logic [SLICES-1:0][SLICES-1:0]        ev_in_valid,
  output logic [SLICES-1:0][LOCAL_BITS-1:0]    ev_in_entry,
  output logic [SLICES-1:0]                    ev_in_bit,
  output logic [SLICES-1:0][GEN_BITS-1:0]      ev_in_gen,

  // CREDITS, BY OWNER AND SOURCE IN, BY SOURCE AND OWNER OUT
  input  logic [SLICES-1:0][SLICES-1:0]        ev_credit,
  output logic [SLICES-1:0][SLICES-1:0]        ev_credit_in,

  // BROADCASTS, BY OWNER
  input  logic [SLICES-1:0]                    bc_valid,
  input  logic [SLICES-1:0][INDEX_BITS-1:0]    bc_entry,
  input  logic [SLICES-1:0][LLR_BITS-1:0]      bc_llr,
  output logic [SLICES-1:0]                    bc_in_valid,
  output logic [SLICES-1:0][INDEX_BITS-1:0]    bc_in_entry,
  output logic [SLICES-1:0][LLR_BITS-1:0]      bc_in_llr,

  // RING RELEASE
  input  logic [SLICES-1:0][FREE_BITS-1:0]     free_count,
  output logic [FREE_BITS-1:0]                 ring_free
);

  logic [SLICES-1:0][SLICES-1:0]     ev_route;
  logic [SLICES-1:0][LOCAL_BITS-1:0] ev_local;
  logic [SLICES-1:0][SLICES-1:0]     credit_route;

  // EVENT AND CREDIT ROUTING
  // Entry bits 1:0 name the owner, which keeps only the bits above them.
  for (genvar owner = 0; owner < SLICES; owner++) begin : g_owner
    for (genvar source = 0; source < SLICES; source++) begin : g_source
      assign ev_route[owner][source] = ev_valid[source] && ev_entry[source][1:0] == 2'(owner);
      assign credit_route[source][owner] = ev_credit[owner][source];
    end
    assign ev_local[owner] = ev_entry[owner][INDEX_BITS-1:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_in_valid <= '0;
      ev_credit_in <= '0;
    end else begin
      ev_in_valid <= ev_route;
      ev_credit_in <= credit_route;
    end
  end

  always_ff @(posedge clk) begin
    ev_in_entry <= ev_local;
    ev_in_bit <= ev_bit;
    ev_in_gen <= ev_gen;
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_in_valid <= '0;
    end else begin
      bc_in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_in_entry <= bc_entry;
    bc_in_llr <= bc_llr;
  end

  // RING RELEASE
  // The four slices take every return beat at the same edge and release the same ring beats, so slice 0's count
  // stands for all four. The assertion holds them equal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= '0;
    end else begin
      ring_free <= free_count[0];
    end
  end

  // Until the first reset the counts hold what their flops powered up with, which gate-level runs randomize, so
  // the assertion waits for it. The reset stage seen here and the four slices' own stages are different flops,
  // each randomized at power-up, so at the first edge a slice may reset while this stage does not, or the other
  // way round; from the first edge on all of them hold the stage before theirs. So only a reset at a later edge
  // counts.
  bit first_edge_seen = 1'b0;
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    first_edge_seen <= 1'b1;
    if (!rst_n && first_edge_seen) begin
      reset_seen <= 1'b1;
    end
  end

  free_counts_equal: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    free_count[1] == free_count[0] && free_count[2] == free_count[0] && free_count[3] == free_count[0]);

endmodule
