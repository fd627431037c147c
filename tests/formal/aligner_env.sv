// Proof harness of the aligner's packet rules as the page store sees them, with the banks cut out.

// CUT-OUT CELLS
module llrc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

(* blackbox *)
module llrc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// ENVIRONMENT AND CLAIMS
// The claims are the three rules that the page store's proof assumes: a
// configuration write comes at beat count 0, no sense beat was issued in the
// five cycles before it, and the offsets change only in the cycle after a
// write or a reset. The beat flags and the beat count that it assumes are
// checked among the helpers.
module aligner_proof
  import llrc_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           rb_page_valid,
  input logic [PAGES*64-1:0]            rb_page_data,
  input logic                           rb_sense_valid,
  input logic [CELLS*3-1:0]             rb_sense_data,
  input logic                           rb_sense_cfg,
  input logic                           rb_sense_last,
  input logic                           llr_credit,
  input logic [FREE_BITS-1:0]           ring_free
);
  logic                                 started = 1'b0;
  logic                                 reset_done = 1'b0;
  logic                                 rb_page_ready;
  logic                                 rb_sense_ready;
  logic                                 ix_valid;
  logic                                 ix_last;
  logic                                 ix_kind;
  logic [SLICES*SLICE_INDEX_BITS-1:0]   ix_data;
  logic [3:0]                           scan_out;
  logic [7:0]                           accepted;       // sense beats taken since the aligner's reset
  logic [4:0]                           issue_history;
  logic [PAGES*3-1:0]                   offset_words_before;
  logic                                 offsets_may_change;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_done <= reset_done | !u_aligner.reset_n;
  end

  always_comb
    if (!started)
      assume (!rst_n);

  always_ff @(posedge clk) begin
    if (!u_aligner.reset_n) begin
      accepted <= '0;
      issue_history <= '0;
    end else begin
      if (rb_sense_valid && rb_sense_ready && !rb_sense_cfg)
        accepted <= accepted + 8'd1;
      issue_history <= {issue_history[3:0], u_aligner.beat_issue};
    end
    offset_words_before <= u_aligner.offset_words;
    offsets_may_change <= u_aligner.config_applying || !u_aligner.reset_n;
  end

  // A packet starts between two codewords.
`ifndef PACKET_ANYWHERE
  always_comb
    if (reset_done && rb_sense_valid && rb_sense_ready && rb_sense_cfg)
      assume (accepted == 8'd0);
`endif

  always_comb begin
    if (reset_done) begin
`ifndef PACKET_ANYWHERE
      // pipeline and target buffer
      assert (issue_history[0] == u_aligner.issue_valid);
      assert (issue_history[1] == u_aligner.read_valid);
      assert (issue_history[2] == u_aligner.word_valid);
      assert (issue_history[3] == u_aligner.shift_valid);
      assert (u_aligner.beat_first == (u_aligner.u_packet_rx.beat_count == 8'd0));
      assert (u_aligner.beat_penultimate == (u_aligner.u_packet_rx.beat_count == 8'd254));
      assert (u_aligner.beat_final == (u_aligner.u_packet_rx.beat_count == 8'd255));
      assert (u_aligner.u_packet_rx.sense_pop == u_aligner.beat_issue);
      assert (8'(u_aligner.u_packet_rx.beat_count
                 + 8'(u_aligner.u_packet_rx.pin_valid && !u_aligner.u_packet_rx.pin_cfg)
                 + 8'(u_aligner.u_packet_rx.spare_valid && !u_aligner.u_packet_rx.spare_cfg)) == accepted);
      if (u_aligner.u_packet_rx.spare_valid && u_aligner.u_packet_rx.spare_cfg)
        assert (u_aligner.u_packet_rx.beat_count == 8'd0);
      if (u_aligner.u_packet_rx.pin_valid && u_aligner.u_packet_rx.pin_cfg && !u_aligner.u_packet_rx.spare_valid)
        assert (u_aligner.u_packet_rx.beat_count == 8'd0);
      if (u_aligner.u_packet_rx.pin_valid && u_aligner.u_packet_rx.pin_cfg && u_aligner.u_packet_rx.spare_valid
          && !u_aligner.u_packet_rx.spare_cfg)
        assert (8'(u_aligner.u_packet_rx.beat_count + 8'd1) == 8'd0);
`endif

      // claims
      if (u_aligner.config_applying) begin
        assert (u_aligner.beat_first);
        assert (issue_history == '0);
      end
      assert (u_aligner.offset_words == offset_words_before || offsets_may_change);
    end
  end

  llrc_aligner u_aligner (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(4'h0), .scan_out(scan_out),
    .rb_page_valid(rb_page_valid), .rb_page_ready(rb_page_ready), .rb_page_data(rb_page_data), .rb_page_last(1'b0),
    .rb_sense_valid(rb_sense_valid), .rb_sense_ready(rb_sense_ready), .rb_sense_data(rb_sense_data),
    .rb_sense_cfg(rb_sense_cfg), .rb_sense_last(rb_sense_last),
    .ix_valid(ix_valid), .ix_last(ix_last), .ix_kind(ix_kind), .ix_data(ix_data),
    .llr_credit(llr_credit), .ring_free(ring_free));
endmodule
