// Count bank of the owned entries: event queues, arbiter and one-cycle count update.
module llrc_count_bank
  import llrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [GEN_BITS-1:0]            generation,

  // COUNT WRITES
  input  logic                           write_valid,
  input  logic [LOCAL_BITS-1:0]          write_entry,
  input  logic [COUNT_BITS-1:0]          write_zeros,
  input  logic [COUNT_BITS-1:0]          write_ones,

  // EVENTS FROM THE SOURCES
  input  logic [SLICES-1:0]              ev_in_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]   ev_in_entry,
  input  logic [SLICES-1:0]              ev_in_bit,
  input  logic [SLICES*GEN_BITS-1:0]     ev_in_gen,
  output logic [SLICES-1:0]              ev_credit,

  // UPDATED ENTRY
  output logic                           update_valid,
  output logic [LOCAL_BITS-1:0]          update_entry,
  output logic [COUNT_BITS-1:0]          update_zeros,
  output logic [COUNT_BITS-1:0]          update_ones
);

  localparam int QUEUE_DEPTH = EVENT_CREDITS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int EVENT_BITS = LOCAL_BITS + 1 + GEN_BITS;
  localparam int SOURCE_BITS = $clog2(SLICES);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;
  localparam logic [COUNT_BITS-1:0] COUNT_BELOW_FULL = COUNT_FULL - 1'b1;
  localparam logic [COUNT_BITS-1:0] COUNT_HALF = COUNT_FULL >> 1;

  logic                       write_full;
  logic                       pending_valid;
  logic [LOCAL_BITS-1:0]      pending_entry;
  logic [COUNT_BITS-1:0]      pending_zeros;
  logic [COUNT_BITS-1:0]      pending_ones;

  logic [SLICES-1:0]          queue_ready;
  logic [EVENT_BITS-1:0]      queue_head [SLICES];
  logic [SLICES-1:0]          take;
  logic [SOURCE_BITS-1:0]     pointer;
  logic [SOURCE_BITS-1:0]     chosen_source;
  logic                       found;
  logic                       picking_event;
  logic [LOCAL_BITS-1:0]      chosen_entry;
  logic                       chosen_bit;
  logic [GEN_BITS-1:0]        chosen_gen;

  logic                       pick_valid;
  logic                       pick_write;
  logic [LOCAL_BITS-1:0]      pick_entry;
  logic [OWNER_ENTRIES-1:0]   pick_select;     // one-hot copy of the picked entry
  logic [LOCAL_BITS-1:0]      next_pick;
  logic                       pick_bit;
  logic [COUNT_BITS-1:0]      pick_zeros;
  logic [COUNT_BITS-1:0]      pick_ones;

  logic [COUNT_BITS-1:0]      zeros [OWNER_ENTRIES];
  logic [COUNT_BITS-1:0]      ones [OWNER_ENTRIES];
  logic [COUNT_BITS-1:0]      current_zeros;
  logic [COUNT_BITS-1:0]      current_ones;
  logic                       zeros_full;
  logic                       ones_full;
  logic [COUNT_BITS-1:0]      next_zeros;
  logic [COUNT_BITS-1:0]      next_ones;

  // PENDING COUNT WRITE
  // A written value of 65535 halves both counts here, as an event update would.
  assign write_full = (write_zeros == COUNT_FULL) | (write_ones == COUNT_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    pending_entry <= write_entry;
    pending_zeros <= write_full ? write_zeros >> 1 : write_zeros;
    pending_ones <= write_full ? write_ones >> 1 : write_ones;
  end

  // EVENT QUEUES
  for (genvar source = 0; source < SLICES; source++) begin : g_queue
    logic [QUEUE_BITS:0]      write_pointer;
    logic [QUEUE_BITS:0]      read_pointer;
    logic [EVENT_BITS-1:0]    slot [QUEUE_DEPTH];
    logic [EVENT_BITS-1:0]    incoming;

    assign incoming = {ev_in_gen[source*GEN_BITS +: GEN_BITS], ev_in_bit[source], ev_in_entry[source*LOCAL_BITS +: LOCAL_BITS]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (ev_in_valid[source])
          write_pointer <= write_pointer + 1'b1;
        if (take[source])
          read_pointer <= read_pointer + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ev_in_valid[source])
        slot[write_pointer[QUEUE_BITS-1:0]] <= incoming;
    end

    assign queue_ready[source] = (write_pointer != read_pointer);
    assign queue_head[source] = slot[read_pointer[QUEUE_BITS-1:0]];
  end

  // ROUND-ROBIN PICK
  always_comb begin
    found = 1'b0;
    chosen_source = pointer;
    for (int step = 0; step < SLICES; step++) begin
      if (!found && queue_ready[pointer + SOURCE_BITS'(step)]) begin
        found = 1'b1;
        chosen_source = pointer + SOURCE_BITS'(step);
      end
    end
  end

  assign picking_event = ~pending_valid & found;
  assign {chosen_gen, chosen_bit, chosen_entry} = queue_head[chosen_source];

  for (genvar source = 0; source < SLICES; source++) begin : g_take
    assign take[source] = picking_event & (chosen_source == SOURCE_BITS'(source));
  end

  // PICK REGISTER
  // A dropped event of an older generation still returns its credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      ev_credit <= '0;
      pointer <= '0;
    end else begin
      pick_valid <= pending_valid | (picking_event & (chosen_gen == generation));
      ev_credit <= take;
      if (picking_event)
        pointer <= chosen_source + 1'b1;
    end
  end

  assign next_pick = pending_valid ? pending_entry : chosen_entry;

  always_ff @(posedge clk) begin
    pick_write <= pending_valid;
    pick_entry <= next_pick;
    pick_select <= OWNER_ENTRIES'(1) << next_pick;
    pick_bit <= chosen_bit;
    pick_zeros <= pending_zeros;
    pick_ones <= pending_ones;
  end

  // COUNT UPDATE
  // Read, add and write back fit in one cycle only with a shallow read select, so the
  // counts are read through the one-hot copy of the pick.
  always_comb begin
    current_zeros = '0;
    current_ones = '0;
    for (int entry = 0; entry < OWNER_ENTRIES; entry++) begin
      current_zeros = current_zeros | ({COUNT_BITS{pick_select[entry]}} & zeros[entry]);
      current_ones = current_ones | ({COUNT_BITS{pick_select[entry]}} & ones[entry]);
    end
  end
  assign zeros_full = (current_zeros == COUNT_BELOW_FULL);
  assign ones_full = (current_ones == COUNT_BELOW_FULL);

  always_comb begin
    if (pick_write) begin
      next_zeros = pick_zeros;
      next_ones = pick_ones;
    end else if (pick_bit) begin
      next_zeros = ones_full ? current_zeros >> 1 : current_zeros;
      next_ones = ones_full ? COUNT_HALF : current_ones + 1'b1;
    end else begin
      next_zeros = zeros_full ? COUNT_HALF : current_zeros + 1'b1;
      next_ones = zeros_full ? current_ones >> 1 : current_ones;
    end
  end

  for (genvar entry = 0; entry < OWNER_ENTRIES; entry++) begin : g_entry
    logic                    entry_clk;
    logic [COUNT_BITS-1:0]   entry_zeros;
    logic [COUNT_BITS-1:0]   entry_ones;

    llrc_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(pick_valid & pick_select[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_zeros <= '0;
        entry_ones <= '0;
      end else begin
        entry_zeros <= next_zeros;
        entry_ones <= next_ones;
      end
    end

    assign zeros[entry] = entry_zeros;
    assign ones[entry] = entry_ones;
  end

  // UPDATE RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    update_entry <= pick_entry;
    update_zeros <= next_zeros;
    update_ones <= next_ones;
  end

endmodule
