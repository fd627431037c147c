// Proof harness of the page store's write and read control, with the banks cut out.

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

// The data paths are not checked, so the banks read zeros and the words drop out.
module llrc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  assign read_data = '0;
endmodule

// WRITE PATH INVARIANTS
// The first two assertions are claims. The others describe the reachable
// states so that the claims hold by induction.
module page_store_write_checker
  import llrc_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [PAGES-1:0]       late_valid,
  input logic                   late_set,
  input logic [7:0]             late_address,
  input logic [1:0][PAGES-1:0]  issue_read,
  input logic [1:0][PAGES-1:0]  page_full,
  input logic [1:0][PAGES-1:0]  page_ready,
  input logic                   page_in_valid,
  input logic                   page_in_set,
  input logic                   page_in_final,
  input logic [7:0]             page_in_address,
  input logic                   accept_set,
  input logic [7:0]             accept_count,
  input logic                   beat_issue,
  input logic                   beat_first,
  input logic                   beat_penultimate,
  input logic                   beat_final,
  input logic                   primed,
  input logic [9:0]             beat_word [PAGES],
  input logic                   read_select,
  input logic                   issue_valid,
  input logic                   issue_last,
  input logic                   issue_set
);
  logic                  started = 1'b0;
  logic [7:0]            count;               // sense beats issued in the codeword
  logic [1:0][PAGES-1:0] ready_before;
  logic [8:0]            in_word;
  logic [8:0]            late_word;
  logic [8:0]            accept_word;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    ready_before <= page_ready;
    if (!rst_n)
      count <= '0;
    else if (beat_issue)
      count <= count + 8'd1;
  end

  assign in_word = {page_in_set, page_in_address};
  assign late_word = {late_set, late_address};
  assign accept_word = {accept_set, accept_count};

  always_comb begin
    if (started) begin
      for (int p = 0; p < PAGES; p++) begin
`ifdef CHECK_LATE_BANK
        assert (!(late_valid[p] && issue_read[late_set][p]));
`endif
`ifdef CHECK_READ_FULL
        for (int s = 0; s < 2; s++)
          assert (!issue_read[s][p] || page_full[s][p]);
`endif
`ifndef CLAIM_ONLY
        for (int s = 0; s < 2; s++)
          assert (!issue_read[s][p] || ready_before[s][p]);
        assert (!late_valid[p] || !page_full[late_set][p]);
        assert (!(page_in_valid && page_in_final) || !page_full[page_in_set][p]);
        assert (!(late_valid[p] && late_address == 8'd255 && page_in_valid) || page_in_set != late_set);
`endif
      end
`ifndef CLAIM_ONLY
      assert (page_in_final == (page_in_address == 8'd255));

      // words in flight follow the accepted ones
      if (page_in_valid)
        assert (in_word + 9'd1 == accept_word);
      if (|late_valid)
        assert (late_word + 9'd1 == (page_in_valid ? in_word : accept_word));

      // set state
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < PAGES; p++) begin
          for (int q = 0; q < PAGES; q++)
            if (page_full[s][p] && !page_full[s][q])
              assert (late_valid[q] && late_set == s && late_address == 8'd255);
          assert (page_ready[s][p] == (page_full[s][p] | (late_valid[p] ? (late_set == s)
                                                                           : page_in_valid & (page_in_set == s) & page_in_final)));
        end
      if (page_in_valid && page_in_address != 8'd0)
        assert (page_full[page_in_set] == '0);
      if (|late_valid && late_address != 8'd255)
        assert (page_full[late_set] == '0);
      if (accept_count >= 8'd2)
        assert (page_full[accept_set] == '0);
      if (accept_count == 8'd1)
        assert (page_full[accept_set] == '0 || (page_in_valid && page_in_address == 8'd0));

      // read progress
      assert (beat_first == (count == 8'd0));
      assert (beat_penultimate == (count == 8'd254));
      assert (beat_final == (count == 8'd255));
      if (count != 8'd0 || primed)
        for (int p = 0; p < PAGES; p++)
          assert ((10'(beat_word[p] - 10'(count)) + 10'd3) <= 10'd7);
      if (count >= 8'd4)
        assert (&page_ready[read_select]);
      if (issue_valid && issue_last)
        assert (&page_full[issue_set]);
`endif
    end
  end
endmodule

bind llrc_page_store page_store_write_checker u_write_checker (
  .clk(clk), .rst_n(rst_n), .late_valid(late_valid), .late_set(late_set), .late_address(late_address), .issue_read(issue_read), .page_full(page_full), .page_ready(page_ready),
  .page_in_valid(page_in_valid), .page_in_set(page_in_set), .page_in_final(page_in_final),
  .page_in_address(page_in_address), .accept_set(accept_set), .accept_count(accept_count),
  .beat_issue(beat_issue), .beat_first(beat_first), .beat_penultimate(beat_penultimate), .beat_final(beat_final),
  .primed(primed), .beat_word(beat_word), .read_select(read_select), .issue_valid(issue_valid),
  .issue_last(issue_last), .issue_set(issue_set));

// READ SEQUENCER INVARIANTS
// The first two assertions are claims, on the address registers and on the
// priming. The others describe the reachable states under packets between
// codewords.
module page_store_read_checker
  import llrc_pkg::*;
(
  input logic                   clk,
  input logic [7:0]             count,
  input logic                   beat_issue,
  input logic                   primed,
  input logic                   early_prime,
  input logic                   prime_issue,
  input logic                   read_select,
  input logic [PAGES-1:0]       beat_inside,
  input logic [PAGES-1:0]       start_inside,
  input logic [PAGES*3-1:0]     offset_words,
  input logic [9:0]             beat_word [PAGES],
  input logic                   issue_valid,
  input logic                   issue_last,
  input logic                   issue_set,
  input logic                   accept_set,
  input logic [7:0]             accept_count,
  input logic                   page_in_valid,
  input logic                   page_in_set,
  input logic                   page_in_final,
  input logic [7:0]             page_in_address,
  input logic [PAGES-1:0]       late_valid,
  input logic                   late_set,
  input logic [7:0]             late_address,
  input logic [1:0][PAGES-1:0]  page_full,
  input logic [1:0][PAGES-1:0]  page_ready
);
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (started) begin
`ifdef CHECK_ONE_ADDRESS
      assert (({PAGES{beat_issue}} & beat_inside & {PAGES{early_prime | prime_issue}} & start_inside) == '0);
`endif
`ifdef CHECK_PRIMED
      assert (count == 8'd0 || primed);
`endif
`ifndef CLAIM_ONLY
      // read addresses follow the offsets
      if (count != 8'd0 || primed)
        for (int p = 0; p < PAGES; p++)
          assert (beat_word[p] == 10'({{7{offset_words[3*p+2]}}, offset_words[3*p +: 3]} + 10'd1 + 10'(count)));

      // a page read in this codeword stays ready
      for (int p = 0; p < PAGES; p++)
        if ((count != 8'd0 && $signed(beat_word[p]) >= 1) || (primed && start_inside[p]))
          assert (page_ready[read_select][p]);

      // reads against a page that writes late, by its address
      for (int p = 0; p < PAGES; p++)
        if (late_valid[p] && late_address != 8'd255) begin
          if (read_select == late_set) begin
            if (count != 8'd0 || primed)
              assert ($signed(beat_word[p]) + 255 <= $signed({2'b00, late_address}));
            assert (!start_inside[p]);
            assert (late_address >= 8'd251);
          end
          else if (count != 8'd0 || primed) begin
            if (start_inside[p])
              assert (count <= late_address);
            else
              assert ($signed(beat_word[p]) <= $signed({2'b00, late_address}) + 1);
          end
        end

      // order of page sets and codewords
      for (int s = 0; s < 2; s++)
        if (((page_in_valid && page_in_set == 1'(s) && page_in_address != 8'd0)
             || (|late_valid && late_set == 1'(s) && late_address != 8'd255))
            && read_select != 1'(s))
          assert (&page_ready[read_select]);
      if (issue_valid)
        assert ((issue_set == read_select) != issue_last);
      if (accept_set != read_select && !(issue_valid && issue_last && issue_set == accept_set))
        assert (page_full[accept_set] == '0);
      if (accept_set != read_select)
        for (int p = 0; p < PAGES; p++)
          assert (page_ready[read_select][p] || (page_in_valid && page_in_set == read_select && page_in_final));
      if (accept_set == read_select && accept_count <= 8'd1 && |page_full[read_select])
        for (int p = 0; p < PAGES; p++)
          assert (page_ready[!read_select][p] || (page_in_valid && page_in_set != read_select && page_in_final));
      if (accept_set == read_select && (accept_count >= 8'd2 || page_full[read_select] == '0))
        assert ((page_full[!read_select] == '0 || (issue_valid && issue_last && issue_set != read_select))
                && !(|late_valid && late_set != read_select) && !(page_in_valid && page_in_set != read_select));
`endif
    end
  end
endmodule

bind llrc_page_store page_store_read_checker u_read_checker (
  .clk(clk), .count(u_write_checker.count), .beat_issue(beat_issue), .primed(primed),
  .early_prime(early_prime), .prime_issue(prime_issue), .read_select(read_select), .beat_inside(beat_inside),
  .start_inside(start_inside), .offset_words(offset_words), .beat_word(beat_word), .issue_valid(issue_valid),
  .issue_last(issue_last), .issue_set(issue_set), .accept_set(accept_set), .accept_count(accept_count),
  .page_in_valid(page_in_valid), .page_in_set(page_in_set), .page_in_final(page_in_final),
  .page_in_address(page_in_address), .late_valid(late_valid), .late_set(late_set), .late_address(late_address),
  .page_full(page_full), .page_ready(page_ready));

// ENVIRONMENT
// The beat flags come from a count of issued sense beats, as in the packet
// receiver. The offsets follow the packet rule that the aligner proof checks,
// and every other input of the page store is free.
module page_store_proof
  import llrc_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   rb_page_valid,
  input logic [PAGES*64-1:0]    rb_page_data,
  input logic [PAGES*3-1:0]     offset_words,
  input logic                   config_write,
  input logic                   issue_request
);
  logic                  started = 1'b0;
  logic                  beat_ready;
  logic                  beat_issue;
  logic                  beat_first;
  logic                  beat_penultimate;
  logic                  beat_final;
  logic                  rb_page_ready;
  logic                  issue_valid;
  logic                  read_valid;
  logic                  read_set;
  logic                  word_valid;
  logic                  word_last;
  logic [2*PAGES*64-1:0] word;
  logic [2*PAGES-1:0]    word_fill;
  logic [2*PAGES-1:0]    word_fill_next;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  assign beat_issue = issue_request & beat_ready;

  assign beat_first = (u_page_store.u_write_checker.count == 8'd0);
  assign beat_penultimate = (u_page_store.u_write_checker.count == 8'd254);
  assign beat_final = (u_page_store.u_write_checker.count == 8'd255);

  // A packet is issued only after the sense beats ahead of it have left the
  // shift stage, and its write reaches the offsets one cycle later. ANY_BEAT
  // lets the write come inside a codeword.
  logic [4:0] issue_history = '0;

  always_ff @(posedge clk) begin
    issue_history <= {issue_history[3:0], beat_issue};
    if (started) begin
      assume (!config_write || issue_history == '0);
`ifndef ANY_BEAT
      assume (!config_write || u_page_store.u_write_checker.count == 8'd0);
`endif
      assume (offset_words == $past(offset_words) || $past(config_write) || !$past(rst_n));
    end
  end

  llrc_page_store u_page_store (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rb_page_valid(rb_page_valid), .rb_page_ready(rb_page_ready), .rb_page_data(rb_page_data),
    .offset_words(offset_words), .config_write(config_write),
    .beat_first(beat_first), .beat_penultimate(beat_penultimate), .beat_final(beat_final),
    .beat_ready(beat_ready), .beat_issue(beat_issue),
    .issue_valid(issue_valid), .read_valid(read_valid), .read_set(read_set),
    .word_valid(word_valid), .word_last(word_last), .word(word),
    .word_fill(word_fill), .word_fill_next(word_fill_next));
endmodule
