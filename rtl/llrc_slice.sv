// Slice partition: index ring, LLR table lookup, sampling and the count bank of its owned entries.
module llrc_slice
  import llrc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     slice_id,
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out,

  // INDEX BEATS
  input  logic                           ix_valid,
  input  logic                           ix_last,
  input  logic                           ix_kind,
  input  logic [SLICE_INDEX_BITS-1:0]    ix_data,

  // LLR BEATS
  output logic                           llr_valid,
  output logic                           llr_last,
  output logic [SLICE_LLR_BITS-1:0]      llr_data,
  input  logic                           llr_pop,

  // CORRECTED BITS
  input  logic                           bit_valid,
  input  logic                           bit_last,
  input  logic                           bit_fail,
  input  logic [SLICE_CELLS-1:0]         bit_data,

  // EVENTS
  output logic                           ev_valid,
  output logic [INDEX_BITS-1:0]          ev_entry,
  output logic                           ev_bit,
  output logic [GEN_BITS-1:0]            ev_gen,
  input  logic [SLICES-1:0]              ev_in_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]   ev_in_entry,
  input  logic [SLICES-1:0]              ev_in_bit,
  input  logic [SLICES*GEN_BITS-1:0]     ev_in_gen,
  output logic [SLICES-1:0]              ev_credit,
  input  logic [SLICES-1:0]              ev_credit_in,

  // BROADCASTS
  output logic                           bc_valid,
  output logic [INDEX_BITS-1:0]          bc_entry,
  output logic [LLR_BITS-1:0]            bc_llr,
  input  logic [SLICES-1:0]              bc_in_valid,
  input  logic [SLICES*INDEX_BITS-1:0]   bc_in_entry,
  input  logic [SLICES*LLR_BITS-1:0]     bc_in_llr,

  // RING RELEASE
  output logic [FREE_BITS-1:0]           free_count
);

  logic                           slice_rst_n;    // the partition's own reset stage
  logic [1:0]                     slice_id_q;

  logic                           ix_valid_q;
  logic                           ix_last_q;
  logic                           ix_kind_q;
  logic [SLICE_INDEX_BITS-1:0]    ix_data_q;
  logic                           llr_pop_q;
  logic                           bit_valid_q;
  logic                           bit_last_q;
  logic                           bit_fail_q;
  logic [SLICE_CELLS-1:0]         bit_data_q;
  logic [SLICES-1:0]              ev_credit_in_q;
  logic [SLICES-1:0]              bc_in_valid_q;
  logic [SLICES*INDEX_BITS-1:0]   bc_in_entry_q;
  logic [SLICES*LLR_BITS-1:0]     bc_in_llr_q;

  logic                           index_beat;
  logic                           config_beat;
  logic [15:0]                    config_address;
  logic [31:0]                    config_data;
  logic                           count_write;
  logic                           owned_write;
  logic                           enable_write;
  logic [GEN_BITS-1:0]            generation;
  logic                           sense_since_advance;
  logic                           sample_enable;

  logic [SLICE_LLR_BITS-1:0]      lookup_llr;
  logic                           beat_valid;
  logic                           beat_odd;
  logic [SLICE_INDEX_BITS-1:0]    even_index;
  logic [GEN_BITS-1:0]            even_gen;
  logic [SLICE_INDEX_BITS-1:0]    odd_index;
  logic [GEN_BITS-1:0]            odd_gen;
  logic                           update_valid;
  logic [LOCAL_BITS-1:0]          update_entry;
  logic [COUNT_BITS-1:0]          update_zeros;
  logic [COUNT_BITS-1:0]          update_ones;

  // RESET STAGE AND INPUT CAPTURE
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      ix_valid_q <= 1'b0;
      llr_pop_q <= 1'b0;
      bit_valid_q <= 1'b0;
      ev_credit_in_q <= '0;
      bc_in_valid_q <= '0;
    end else begin
      ix_valid_q <= ix_valid;
      llr_pop_q <= llr_pop;
      bit_valid_q <= bit_valid;
      ev_credit_in_q <= ev_credit_in;
      bc_in_valid_q <= bc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
    ix_last_q <= ix_last;
    ix_kind_q <= ix_kind;
    ix_data_q <= ix_data;
    bit_last_q <= bit_last;
    bit_fail_q <= bit_fail;
    bit_data_q <= bit_data;
    bc_in_entry_q <= bc_in_entry;
    bc_in_llr_q <= bc_in_llr;
  end

  // CONFIGURATION DECODE
  assign index_beat = ix_valid_q & ~ix_kind_q;
  assign config_beat = ix_valid_q & ix_kind_q;
  assign config_address = ix_data_q[15:0];
  assign config_data = ix_data_q[47:16];
  assign count_write = config_beat & (config_address[15:INDEX_BITS] == ADDR_COUNT[15:INDEX_BITS]);
  assign owned_write = count_write & (config_address[1:0] == slice_id_q);
  assign enable_write = config_beat & (config_address == ADDR_SAMPLE_ENABLE);

  // GENERATION AND SAMPLE ENABLE
  // Every COUNT write is seen by all four slices, so their generations stay equal. A second
  // COUNT write of one packet finds no sense beat since the advance and leaves it alone.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      generation <= '0;
      sense_since_advance <= 1'b0;
      sample_enable <= 1'b1;
    end else begin
      if (index_beat)
        sense_since_advance <= 1'b1;
      else if (count_write)
        sense_since_advance <= 1'b0;

      if (count_write && sense_since_advance)
        generation <= generation + 1'b1;

      if (enable_write)
        sample_enable <= config_data[0];
    end
  end

  // LOOKUP AND OUTPUT QUEUE
  llrc_llr_table u_table (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .lookup_index(ix_data_q),
    .lookup_llr(lookup_llr),
    .write_valid(bc_in_valid_q),
    .write_entry(bc_in_entry_q),
    .write_llr(bc_in_llr_q)
  );

  llrc_llr_queue u_queue (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .push(index_beat),
    .push_last(ix_last_q),
    .push_llr(lookup_llr),
    .pop(llr_pop_q),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_data(llr_data)
  );

  // INDEX RING AND SAMPLING
  llrc_index_store u_ring (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .write_valid(index_beat),
    .write_index(ix_data_q),
    .write_gen(generation),
    .return_valid(bit_valid_q),
    .return_last(bit_last_q),
    .return_fail(bit_fail_q),
    .beat_valid(beat_valid),
    .beat_odd(beat_odd),
    .even_index(even_index),
    .even_gen(even_gen),
    .odd_index(odd_index),
    .odd_gen(odd_gen),
    .free_count(free_count)
  );

  llrc_sampler u_sampler (
    .clk(clk),
    .rst_n(slice_rst_n),
    .sample_enable(sample_enable),
    .return_bits(bit_data_q),
    .beat_valid(beat_valid),
    .beat_odd(beat_odd),
    .even_index(even_index),
    .even_gen(even_gen),
    .odd_index(odd_index),
    .odd_gen(odd_gen),
    .credit_return(ev_credit_in_q),
    .ev_valid(ev_valid),
    .ev_entry(ev_entry),
    .ev_bit(ev_bit),
    .ev_gen(ev_gen)
  );

  // OWNED ENTRIES
  llrc_count_bank u_bank (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .generation(generation),
    .write_valid(owned_write),
    .write_entry(config_address[INDEX_BITS-1:2]),
    .write_zeros(config_data[15:0]),
    .write_ones(config_data[31:16]),
    .ev_in_valid(ev_in_valid),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_zeros(update_zeros),
    .update_ones(update_ones)
  );

  llrc_llr_calc u_calc (
    .clk(clk),
    .rst_n(slice_rst_n),
    .slice_id(slice_id_q),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_zeros(update_zeros),
    .update_ones(update_ones),
    .bc_valid(bc_valid),
    .bc_entry(bc_entry),
    .bc_llr(bc_llr)
  );

  // SCAN
  // Chains are stitched by the flow, so the outputs stand tied low here.
  assign scan_out = '0;

endmodule
