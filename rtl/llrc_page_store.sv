// Double-buffered hard page banks with their write path, set state and read sequencing.
module llrc_page_store
  import llrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // HARD PAGES
  input  logic                       rb_page_valid,
  output logic                       rb_page_ready,
  input  logic [PAGES*64-1:0]        rb_page_data,

  // CONFIGURATION
  input  logic [PAGES*3-1:0]         offset_words,     // o >> 6 of each page, signed
  input  logic                       config_write,     // new offsets are written this cycle

  // BEAT ISSUE
  input  logic                       beat_first,       // the head sense beat is beat 0
  input  logic                       beat_penultimate, // beat 254
  input  logic                       beat_final,       // beat 255
  output logic                       beat_ready,
  input  logic                       beat_issue,

  // READ PIPELINE
  output logic                       issue_valid,
  output logic                       read_valid,
  output logic                       read_set,
  output logic                       word_valid,
  output logic                       word_last,
  output logic [2*PAGES*64-1:0]      word,             // set s, page p in bits 64(6s+p)+63 : 64(6s+p)
  output logic [2*PAGES-1:0]         word_fill,        // the word lies outside the page
  output logic [2*PAGES-1:0]         word_fill_next
);

  localparam int SETS = 2;

  // OFFSET FIELDS
  logic [PAGES-1:0]           start_inside;       // first window word, o >> 6, is inside the page
  logic [7:0]                 start_address [PAGES];
  logic [9:0]                 start_word [PAGES]; // word read for beat 0

  for (genvar p = 0; p < PAGES; p++) begin : g_offset
    assign start_inside[p] = ~offset_words[3*p+2];
    assign start_address[p] = {6'd0, offset_words[3*p +: 2]};
    assign start_word[p] = {{7{offset_words[3*p+2]}}, offset_words[3*p +: 3]} + 10'd1;
  end

  // READ SEQUENCER STATE
  logic                       read_select;        // set of the head sense beat's codeword
  logic                       primed;             // first window words of that set read with the current offsets
  logic [9:0]                 beat_word [PAGES];  // word read for the head beat, signed

  // ISSUE REGISTERS
  logic                       issue_set;
  logic                       issue_last;
  logic [SETS-1:0][PAGES-1:0] issue_read;
  logic [SETS-1:0]            issue_op;
  logic [7:0]                 issue_address [PAGES];

  // READ STAGE
  logic                       read_last;
  logic [SETS-1:0][PAGES-1:0] read_bank;
  logic [SETS-1:0]            read_op;

  // WRITE PATH STATE
  logic                       accept_set;
  logic [7:0]                 accept_count;
  logic                       page_in_valid;      // input register
  logic                       page_in_set;
  logic [7:0]                 page_in_address;
  logic                       page_in_final;      // the input register holds word 255
  logic [PAGES*64-1:0]        page_in_data;
  logic [PAGES-1:0]           late_valid;         // write register of each page
  logic                       late_set;
  logic [7:0]                 late_address;
  logic [SETS-1:0][PAGES-1:0] page_full;

  // READ CHECKS
  logic [PAGES-1:0]           beat_inside;
  logic [SETS-1:0][PAGES-1:0] page_ready;         // page written by the end of this cycle
  logic [SETS-1:0]            start_ready;
  logic [SETS-1:0]            write_open;
  logic [SETS-1:0]            release_now;
  logic                       read_ok;
  logic                       early_prime;
  logic                       prime_issue;
  logic [SETS-1:0]            prime_to;

  for (genvar p = 0; p < PAGES; p++) begin : g_inside
    assign beat_inside[p] = ~beat_word[p][9] & ~beat_word[p][8];
  end

  // A set opens for writing in the cycle of its last read, the read for beat 255.
  for (genvar s = 0; s < SETS; s++) begin : g_set_state
    assign release_now[s] = issue_valid & issue_last & (issue_set == 1'(s));
    assign write_open[s] = ~(&page_full[s]) | release_now[s];
    assign start_ready[s] = &(~start_inside | page_ready[s]);
  end

  // Offsets change only between codewords, so primed holds from beat 0 to
  // beat 255 (assertion primed_in_codeword).
  assign read_ok = &(~beat_inside | (read_select ? page_ready[1] : page_ready[0]));
  assign beat_ready = primed & read_ok & ~config_write;

  // FIRST WINDOW WORDS
  // The next set's first window words are read together with beat 255, so a
  // codeword takes 256 cycles. With unchanged offsets a page reads at most one
  // of the two words (assertion one_read_address).
  assign early_prime = beat_issue & beat_final & start_ready[~read_select];
  assign prime_issue = beat_first & ~primed & start_ready[read_select] & ~config_write;

  for (genvar s = 0; s < SETS; s++) begin : g_prime
    assign prime_to[s] = (read_select == 1'(s)) ? prime_issue : early_prime;
  end

  // READ SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      primed <= 1'b0;
      for (int p = 0; p < PAGES; p++) begin
        beat_word[p] <= 10'd1;
      end
    end else begin
      if (beat_issue) begin
        for (int p = 0; p < PAGES; p++) begin
          beat_word[p] <= beat_final ? start_word[p] : beat_word[p] + 10'd1;
        end
        if (beat_final) begin
          read_select <= ~read_select;
          primed <= early_prime;
        end
      end else if (prime_issue) begin
        for (int p = 0; p < PAGES; p++) begin
          beat_word[p] <= start_word[p];
        end
        primed <= 1'b1;
      end else if (config_write) begin
        primed <= 1'b0;
      end
    end
  end

  // ISSUE STAGE
  logic [SETS-1:0][PAGES-1:0] issue_read_next;
  logic [SETS-1:0]            issue_op_next;
  logic                       address_clk;

  for (genvar s = 0; s < SETS; s++) begin : g_issue
    assign issue_op_next[s] = (beat_issue & (read_select == 1'(s))) | prime_to[s];
    assign issue_read_next[s] = ({PAGES{beat_issue & (read_select == 1'(s))}} & beat_inside)
                              | ({PAGES{prime_to[s]}} & start_inside);
  end

  llrc_clock_gate u_address_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(beat_issue | prime_issue),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int p = 0; p < PAGES; p++) begin
      issue_address[p] <= (beat_issue & beat_inside[p]) ? beat_word[p][7:0] : start_address[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_set <= 1'b0;
      issue_last <= 1'b0;
      issue_read <= '0;
      issue_op <= '0;
    end else begin
      issue_valid <= beat_issue;
      issue_set <= read_select;
      issue_last <= beat_final;
      issue_op <= issue_op_next;
      issue_read <= issue_read_next;
    end
  end

  // WRITE PATH
  // A page whose bank is read when its word is due moves the word to its
  // write register. It then writes one cycle late until the input register
  // runs empty. The bank of a word in the write register is never read in the
  // next cycle (assertion late_bank_free), so the word is always written then.
  logic                       page_pop;
  logic [PAGES-1:0]           direct_write;
  logic [PAGES-1:0]           late_take;
  logic [PAGES-1:0]           write_set;
  logic [7:0]                 write_address [PAGES];
  logic [63:0]                write_data [PAGES];
  logic [SETS-1:0][PAGES-1:0] write_enable;

  for (genvar p = 0; p < PAGES; p++) begin : g_write
    logic [63:0] late_data;
    logic        late_clk;
    logic        in_busy;       // bank of the input register's word is read this cycle

    assign in_busy = page_in_set ? issue_read[1][p] : issue_read[0][p];
    assign direct_write[p] = page_pop & ~late_valid[p] & ~in_busy;
    assign late_take[p] = page_pop & (late_valid[p] | in_busy);
    assign write_set[p] = late_valid[p] ? late_set : page_in_set;
    assign write_address[p] = late_valid[p] ? late_address : page_in_address;
    assign write_data[p] = late_valid[p] ? late_data : page_in_data[64*p +: 64];

    for (genvar s = 0; s < SETS; s++) begin : g_set
      assign write_enable[s][p] = (late_valid[p] | direct_write[p]) & (write_set[p] == 1'(s));
    end

    llrc_clock_gate u_late_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(late_take[p]),
      .test_enable(scan_en),
      .gated_clk(late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_data <= page_in_data[64*p +: 64];
    end
  end

  assign page_pop = page_in_valid & write_open[page_in_set];

  // SET STATE
  logic [SETS-1:0][PAGES-1:0] page_full_next;
  logic [SETS-1:0][PAGES-1:0] page_ready_next;
  logic                       page_in_final_next;
  logic [SETS-1:0]            write_open_next;
  logic [SETS-1:0]            release_next;
  logic                       read_select_next;
  logic                       final_next;
  logic                       accept;
  logic                       accept_set_next;
  logic                       page_in_valid_next;
  logic                       page_in_set_next;
  logic                       ready_next;

  assign read_select_next = read_select ^ (beat_issue & beat_final);
  assign final_next = beat_issue ? beat_penultimate : beat_final;

  // The bank of a page that is not full is never read, so a last word held in
  // the input or write register is written in the next cycle for certain. A
  // read issued in that cycle reaches the bank one cycle later.
  // A page that writes late counts as ready from its first late word. Packets
  // come between codewords and wait for the pipeline to drain, so no read
  // reaches the page before its word 255 is written (assertion
  // read_after_last_write).
  for (genvar s = 0; s < SETS; s++) begin : g_set_next
    for (genvar p = 0; p < PAGES; p++) begin : g_page
      assign page_full_next[s][p] = (page_full[s][p] | (write_enable[s][p] & (&write_address[p]))) & ~release_now[s];
      assign page_ready_next[s][p] = page_full_next[s][p]
        | (late_take[p] ? (page_in_set == 1'(s))
                        : page_in_valid_next & (page_in_set_next == 1'(s)) & page_in_final_next);
    end
    assign release_next[s] = beat_issue & beat_final & (read_select == 1'(s));
    assign write_open_next[s] = ~(&page_full_next[s]) | release_next[s];
  end

  // rb_page_ready rises in the cycle of the read for beat 254 of the codeword
  // that uses the set, one cycle before the set opens. The first beat then
  // waits in the input register and is written in the cycle of the last read.
  assign accept = rb_page_ready & rb_page_valid;
  assign accept_set_next = accept_set ^ (accept & (&accept_count));
  assign page_in_valid_next = rb_page_ready ? rb_page_valid : page_in_valid & ~page_pop;
  assign page_in_set_next = rb_page_ready ? accept_set : page_in_set;
  assign page_in_final_next = rb_page_ready ? &accept_count : page_in_final;
  assign ready_next = (~page_in_valid_next | write_open_next[page_in_set_next])
                    & (write_open_next[accept_set_next] | ((read_select_next == accept_set_next) & final_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_page_ready <= 1'b1;
      accept_set <= 1'b0;
      accept_count <= '0;
      page_in_valid <= 1'b0;
      page_in_set <= 1'b0;
      page_in_address <= '0;
      page_in_final <= 1'b0;
      late_valid <= '0;
      page_full <= '0;
      page_ready <= '0;
    end else begin
      rb_page_ready <= ready_next;
      accept_set <= accept_set_next;
      page_in_valid <= page_in_valid_next;
      page_in_final <= page_in_final_next;
      page_full <= page_full_next;
      page_ready <= page_ready_next;
      if (accept) begin
        accept_count <= accept_count + 8'd1;
      end
      if (rb_page_ready) begin
        page_in_set <= accept_set;
        page_in_address <= accept_count;
      end
      late_valid <= late_take;
    end
  end

  // A word stays in its write register for one cycle only.
  always_ff @(posedge clk) begin
    late_set <= page_in_set;
    late_address <= page_in_address;
  end

  // WRITE DATA REGISTERS
  logic page_in_clk;

  llrc_clock_gate u_page_in_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(rb_page_ready),
    .test_enable(scan_en),
    .gated_clk(page_in_clk)
  );

  always_ff @(posedge page_in_clk) begin
    page_in_data <= rb_page_data;
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_set <= 1'b0;
      read_last <= 1'b0;
      read_bank <= '0;
      read_op <= '0;
    end else begin
      read_valid <= issue_valid;
      read_set <= issue_set;
      read_last <= issue_last;
      read_bank <= issue_read;
      read_op <= issue_op;
    end
  end

  // WORD STAGE
  for (genvar s = 0; s < SETS; s++) begin : g_fill
    assign word_fill_next[PAGES*s +: PAGES] = read_op[s] ? ~read_bank[s] : word_fill[PAGES*s +: PAGES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_fill <= '0;
    end else begin
      word_valid <= read_valid;
      word_last <= read_last;
      word_fill <= word_fill_next;
    end
  end

  // BANKS
  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar p = 0; p < PAGES; p++) begin : g_page
      logic [63:0] read_data;
      logic [63:0] word_q;
      logic        word_clk;

      llrc_sram_256x64 u_bank (
        .clk(clk),
        .enable(issue_read[s][p] | write_enable[s][p]),
        .write(write_enable[s][p]),
        .address(issue_read[s][p] ? issue_address[p] : write_address[p]),
        .write_data(write_data[p]),
        .read_data(read_data)
      );

      llrc_clock_gate u_word_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(read_bank[s][p]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= read_data;
      end

      assign word[64*(PAGES*s+p) +: 64] = word_q;
    end
  end

  // ASSERTIONS
  // The write path and the read sequencer rely on these. Until the first reset
  // the registers hold what their flops powered up with, which gate-level runs
  // randomize, so the assertions wait for a reset after the first edge.
  bit first_edge_seen = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    first_edge_seen <= 1'b1;
    if (!rst_n && first_edge_seen) begin
      reset_seen <= 1'b1;
    end
  end

  late_bank_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (late_valid & (late_set ? issue_read[1] : issue_read[0])) == '0);

  one_read_address: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ({PAGES{beat_issue}} & beat_inside & {PAGES{early_prime | prime_issue}} & start_inside) == '0);

  read_after_last_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (issue_read & ~page_full) == '0);

  primed_in_codeword: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_first || primed);

endmodule
