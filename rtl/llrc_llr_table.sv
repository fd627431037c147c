// LLR table of one slice: sixteen lookups and one broadcast write port per owner.
module llrc_llr_table
  import llrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // LOOKUPS
  input  logic [SLICE_INDEX_BITS-1:0]    lookup_index,
  output logic [SLICE_LLR_BITS-1:0]      lookup_llr,

  // BROADCAST WRITES
  input  logic [SLICES-1:0]              write_valid,
  input  logic [SLICES*INDEX_BITS-1:0]   write_entry,
  input  logic [SLICES*LLR_BITS-1:0]     write_llr
);

  logic [LLR_BITS-1:0] entry_llr [TABLE_ENTRIES];

  // OWNER WRITE GROUPS
  for (genvar owner = 0; owner < SLICES; owner++) begin : g_owner
    logic [INDEX_BITS-1:0] entry;
    logic                  accept;
    logic                  group_clk;
    logic [LLR_BITS-1:0]   stored [OWNER_ENTRIES];

    assign entry = write_entry[owner*INDEX_BITS +: INDEX_BITS];

    // Every broadcast of the owner's entries is written, whatever the generation. The owner's pick alone
    // decides whether an event trains, and an entry's broadcasts land in pick order because all four
    // routes have the same latency.
    assign accept = write_valid[owner] & (entry[1:0] == 2'(owner));

    llrc_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(accept),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar local_entry = 0; local_entry < OWNER_ENTRIES; local_entry++) begin : g_entry
      localparam int ENTRY = SLICES*local_entry + owner;

      always_ff @(posedge group_clk) begin
        if (!rst_n)
          stored[local_entry] <= default_llr(3'(ENTRY));
        else if (entry[INDEX_BITS-1:2] == LOCAL_BITS'(local_entry))
          stored[local_entry] <= write_llr[owner*LLR_BITS +: LLR_BITS];
      end

      assign entry_llr[ENTRY] = stored[local_entry];
    end
  end

  // LOOKUP PORTS
  for (genvar lane = 0; lane < SLICE_CELLS; lane++) begin : g_lane
    assign lookup_llr[lane*LLR_BITS +: LLR_BITS] = entry_llr[lookup_index[lane*INDEX_BITS +: INDEX_BITS]];
  end

endmodule
