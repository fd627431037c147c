// Top level: reset pipeline, partition interconnect stages, LLR merge and decoder handshakes.
module llrc
  import llrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // READ BUFFER
  input  logic                    rb_page_valid,
  output logic                    rb_page_ready,
  input  logic [383:0]            rb_page_data,
  input  logic                    rb_page_last,
  input  logic                    rb_sense_valid,
  output logic                    rb_sense_ready,
  input  logic [191:0]            rb_sense_data,
  input  logic                    rb_sense_cfg,
  input  logic                    rb_sense_last,

  // DECODER
  output logic                    dec_llr_valid,
  input  logic                    dec_llr_ready,
  output logic [383:0]            dec_llr_data,
  output logic                    dec_llr_last,
  input  logic                    dec_bit_valid,
  output logic                    dec_bit_ready,
  input  logic [63:0]             dec_bit_data,
  input  logic                    dec_bit_last,
  input  logic                    dec_bit_fail,

  // TEST
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  logic                                    rst_n_stage1;
  logic                                    rst_n_stage2;
  logic                                    rst_n_stage3;
  logic                                    ports_open_page;
  logic                                    ports_open_sense;
  logic                                    ports_open_llr;
  logic                                    ports_open_bit;

  logic                                    aligner_page_ready;
  logic                                    aligner_sense_ready;
  logic                                    ix_valid;
  logic                                    ix_last;
  logic                                    ix_kind;
  logic [SLICES*SLICE_INDEX_BITS-1:0]      ix_data;
  logic                                    llr_credit;
  logic [FREE_BITS-1:0]                    ring_free;

  logic                                    slice_ix_valid;
  logic                                    slice_ix_last;
  logic                                    slice_ix_kind;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] slice_ix_data;
  logic [$clog2(LLR_QUEUE_DEPTH):0]        index_beats;

  logic [SLICES-1:0]                       llr_valid;
  logic [SLICES-1:0]                       llr_last;
  logic [SLICES-1:0][SLICE_LLR_BITS-1:0]   llr_data;
  logic                                    llr_pop;
  logic                                    codeword_sent;

  logic                                    bit_valid;
  logic                                    bit_last;
  logic                                    bit_fail;
  logic [SLICES-1:0][SLICE_CELLS-1:0]      bit_data;

  logic [SLICES-1:0]                       ev_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]       ev_entry;
  logic [SLICES-1:0]                       ev_bit;
  logic [SLICES-1:0][GEN_BITS-1:0]         ev_gen;
  logic [SLICES-1:0][SLICES-1:0]           ev_in_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0]       ev_in_entry;
  logic [SLICES-1:0]                       ev_in_bit;
  logic [SLICES-1:0][GEN_BITS-1:0]         ev_in_gen;
  logic [SLICES-1:0][SLICES-1:0]           ev_credit;
  logic [SLICES-1:0][SLICES-1:0]           ev_credit_in;

  logic [SLICES-1:0]                       bc_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]       bc_entry;
  logic [SLICES-1:0][LLR_BITS-1:0]         bc_llr;
  logic [SLICES-1:0]                       bc_in_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]       bc_in_entry;
  logic [SLICES-1:0][LLR_BITS-1:0]         bc_in_llr;

  logic [SLICES-1:0][FREE_BITS-1:0]        free_count;

  // RESET
  llrc_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_stage1(rst_n_stage1),
    .rst_n_stage2(rst_n_stage2),
    .rst_n_stage3(rst_n_stage3)
  );

  // PORT GATES
  // A reset of a single edge is seen by one stage at a time, so the ports wait for all three. Each gated output has
  // its own register of that condition, which the flow places by the output's pin, so that no wire from the reset
  // stages lies in an output path. Since each stage takes the one before it, rst_n && rst_n_stage1 && rst_n_stage2
  // before an edge is rst_n_stage1 && rst_n_stage2 && rst_n_stage3 after it: every register equals the AND of the
  // three stages in every cycle (assertion port_gates_equal below).
  always_ff @(posedge clk) begin
    ports_open_page <= rst_n && rst_n_stage1 && rst_n_stage2;
    ports_open_sense <= rst_n && rst_n_stage1 && rst_n_stage2;
    ports_open_llr <= rst_n && rst_n_stage1 && rst_n_stage2;
    ports_open_bit <= rst_n && rst_n_stage1 && rst_n_stage2;
  end

  // READ BUFFER READY
  assign rb_page_ready = aligner_page_ready && ports_open_page;
  assign rb_sense_ready = aligner_sense_ready && ports_open_sense;

  // SCAN
  // The flow stitches the top's own chains between scan_in[3:0] and scan_out[3:0].
  assign scan_out[3:0] = 4'b0;

  // ALIGNER
  llrc_aligner u_aligner (
    .clk(clk),
    .rst_n(rst_n_stage2),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rb_page_valid(rb_page_valid),
    .rb_page_ready(aligner_page_ready),
    .rb_page_data(rb_page_data),
    .rb_page_last(rb_page_last),
    .rb_sense_valid(rb_sense_valid),
    .rb_sense_ready(aligner_sense_ready),
    .rb_sense_data(rb_sense_data),
    .rb_sense_cfg(rb_sense_cfg),
    .rb_sense_last(rb_sense_last),
    .ix_valid(ix_valid),
    .ix_last(ix_last),
    .ix_kind(ix_kind),
    .ix_data(ix_data),
    .llr_credit(llr_credit),
    .ring_free(ring_free)
  );

  // INDEX BUS
  llrc_index_route u_index_route (
    .clk(clk),
    .rst_n(rst_n_stage3),
    .ix_valid(ix_valid),
    .ix_last(ix_last),
    .ix_kind(ix_kind),
    .ix_data(ix_data),
    .slice_ix_valid(slice_ix_valid),
    .slice_ix_last(slice_ix_last),
    .slice_ix_kind(slice_ix_kind),
    .slice_ix_data(slice_ix_data),
    .index_beats(index_beats)
  );

  // SLICES
  llrc_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n_stage2),
    .slice_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .ix_valid(slice_ix_valid),
    .ix_last(slice_ix_last),
    .ix_kind(slice_ix_kind),
    .ix_data(slice_ix_data[0]),
    .llr_valid(llr_valid[0]),
    .llr_last(llr_last[0]),
    .llr_data(llr_data[0]),
    .llr_pop(llr_pop),
    .bit_valid(bit_valid),
    .bit_last(bit_last),
    .bit_fail(bit_fail),
    .bit_data(bit_data[0]),
    .ev_valid(ev_valid[0]),
    .ev_entry(ev_entry[0]),
    .ev_bit(ev_bit[0]),
    .ev_gen(ev_gen[0]),
    .ev_in_valid(ev_in_valid[0]),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit[0]),
    .ev_credit_in(ev_credit_in[0]),
    .bc_valid(bc_valid[0]),
    .bc_entry(bc_entry[0]),
    .bc_llr(bc_llr[0]),
    .bc_in_valid(bc_in_valid),
    .bc_in_entry(bc_in_entry),
    .bc_in_llr(bc_in_llr),
    .free_count(free_count[0])
  );

  llrc_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n_stage2),
    .slice_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .ix_valid(slice_ix_valid),
    .ix_last(slice_ix_last),
    .ix_kind(slice_ix_kind),
    .ix_data(slice_ix_data[1]),
    .llr_valid(llr_valid[1]),
    .llr_last(llr_last[1]),
    .llr_data(llr_data[1]),
    .llr_pop(llr_pop),
    .bit_valid(bit_valid),
    .bit_last(bit_last),
    .bit_fail(bit_fail),
    .bit_data(bit_data[1]),
    .ev_valid(ev_valid[1]),
    .ev_entry(ev_entry[1]),
    .ev_bit(ev_bit[1]),
    .ev_gen(ev_gen[1]),
    .ev_in_valid(ev_in_valid[1]),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit[1]),
    .ev_credit_in(ev_credit_in[1]),
    .bc_valid(bc_valid[1]),
    .bc_entry(bc_entry[1]),
    .bc_llr(bc_llr[1]),
    .bc_in_valid(bc_in_valid),
    .bc_in_entry(bc_in_entry),
    .bc_in_llr(bc_in_llr),
    .free_count(free_count[1])
  );

  llrc_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n_stage2),
    .slice_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .ix_valid(slice_ix_valid),
    .ix_last(slice_ix_last),
    .ix_kind(slice_ix_kind),
    .ix_data(slice_ix_data[2]),
    .llr_valid(llr_valid[2]),
    .llr_last(llr_last[2]),
    .llr_data(llr_data[2]),
    .llr_pop(llr_pop),
    .bit_valid(bit_valid),
    .bit_last(bit_last),
    .bit_fail(bit_fail),
    .bit_data(bit_data[2]),
    .ev_valid(ev_valid[2]),
    .ev_entry(ev_entry[2]),
    .ev_bit(ev_bit[2]),
    .ev_gen(ev_gen[2]),
    .ev_in_valid(ev_in_valid[2]),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit[2]),
    .ev_credit_in(ev_credit_in[2]),
    .bc_valid(bc_valid[2]),
    .bc_entry(bc_entry[2]),
    .bc_llr(bc_llr[2]),
    .bc_in_valid(bc_in_valid),
    .bc_in_entry(bc_in_entry),
    .bc_in_llr(bc_in_llr),
    .free_count(free_count[2])
  );

  llrc_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n_stage2),
    .slice_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .ix_valid(slice_ix_valid),
    .ix_last(slice_ix_last),
    .ix_kind(slice_ix_kind),
    .ix_data(slice_ix_data[3]),
    .llr_valid(llr_valid[3]),
    .llr_last(llr_last[3]),
    .llr_data(llr_data[3]),
    .llr_pop(llr_pop),
    .bit_valid(bit_valid),
    .bit_last(bit_last),
    .bit_fail(bit_fail),
    .bit_data(bit_data[3]),
    .ev_valid(ev_valid[3]),
    .ev_entry(ev_entry[3]),
    .ev_bit(ev_bit[3]),
    .ev_gen(ev_gen[3]),
    .ev_in_valid(ev_in_valid[3]),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit[3]),
    .ev_credit_in(ev_credit_in[3]),
    .bc_valid(bc_valid[3]),
    .bc_entry(bc_entry[3]),
    .bc_llr(bc_llr[3]),
    .bc_in_valid(bc_in_valid),
    .bc_in_entry(bc_in_entry),
    .bc_in_llr(bc_in_llr),
    .free_count(free_count[3])
  );

  // LLR MERGE
  llrc_llr_merge u_llr_merge (
    .clk(clk),
    .rst_n(rst_n_stage3),
    .ports_open(ports_open_llr),
    .scan_en(scan_en),
    .index_beats(index_beats),
    .llr_pop(llr_pop),
    .llr_credit(llr_credit),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .dec_llr_valid(dec_llr_valid),
    .dec_llr_ready(dec_llr_ready),
    .dec_llr_data(dec_llr_data),
    .dec_llr_last(dec_llr_last),
    .codeword_sent(codeword_sent)
  );

  // CORRECTED BITS
  llrc_bit_route u_bit_route (
    .clk(clk),
    .rst_n(rst_n_stage3),
    .ports_open(ports_open_bit),
    .codeword_sent(codeword_sent),
    .dec_bit_valid(dec_bit_valid),
    .dec_bit_ready(dec_bit_ready),
    .dec_bit_data(dec_bit_data),
    .dec_bit_last(dec_bit_last),
    .dec_bit_fail(dec_bit_fail),
    .bit_valid(bit_valid),
    .bit_last(bit_last),
    .bit_fail(bit_fail),
    .bit_data(bit_data)
  );

  // UPDATE LOOP
  llrc_update_route u_update_route (
    .clk(clk),
    .rst_n(rst_n_stage3),
    .ev_valid(ev_valid),
    .ev_entry(ev_entry),
    .ev_bit(ev_bit),
    .ev_gen(ev_gen),
    .ev_in_valid(ev_in_valid),
    .ev_in_entry(ev_in_entry),
    .ev_in_bit(ev_in_bit),
    .ev_in_gen(ev_in_gen),
    .ev_credit(ev_credit),
    .ev_credit_in(ev_credit_in),
    .bc_valid(bc_valid),
    .bc_entry(bc_entry),
    .bc_llr(bc_llr),
    .bc_in_valid(bc_in_valid),
    .bc_in_entry(bc_in_entry),
    .bc_in_llr(bc_in_llr),
    .free_count(free_count),
    .ring_free(ring_free)
  );

  // Until the first reset the stages and the port gate registers hold what their flops powered up with, which
  // gate-level runs randomize; from the edge after it on, the registers follow the stages.
  bit reset_seen = 1'b0;
  bit reset_settled = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    reset_settled <= reset_seen;
  end

  port_gates_equal: assert property (@(posedge clk) disable iff (!reset_settled)
    {ports_open_page, ports_open_sense, ports_open_llr, ports_open_bit} ==
      {4{rst_n_stage1 && rst_n_stage2 && rst_n_stage3}});

endmodule
