`timescale 1ns/1ps

module llrc_tb;
  import llrc_pkg::*;

  // SIZES
  localparam int W = INDEX_BITS;
  localparam int B = PREV_CLASS_BITS;
  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int MAX_CODEWORDS = 96;
  localparam int MAX_BEATS = MAX_CODEWORDS * WORDS;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_ITEMS = MAX_BEATS + MAX_RECORDS;
  localparam int MAX_SEGMENTS = 12;
  localparam int HISTORY = 1024;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int RUN_LIMIT_CYCLES = 40000;
  localparam int RELEASE_MARGIN = 32;       // cycles after the hold before returns resume
  localparam int LOOKUP_LATENCY = 8;
  localparam int HOLD_ALIGNER = 7;
  localparam int HOLD_SLICE = 9;
  localparam int DECODER_ALLOWANCE = 238;
  localparam int CASE_INFO_WORDS = 8;
  localparam int SLOW_DECODER = 400;
  localparam int STOP_INTERVAL = 64;        // LLR beats from one dec_llr_ready stop to the next
  localparam int STOP_DRAIN = 40;           // rb_sense idle cycles that empty the LLR queues before a stop
  localparam int STOP_MUST_STALL = 64;      // a stop this long must stop rb_sense
  localparam logic [15:0] PACKET_BREAK = 16'hffff;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         rb_page_valid;
  logic         rb_page_ready;
  logic [383:0] rb_page_data;
  logic         rb_page_last;
  logic         rb_sense_valid;
  logic         rb_sense_ready;
  logic [191:0] rb_sense_data;
  logic         rb_sense_cfg;
  logic         rb_sense_last;
  logic         dec_llr_valid;
  logic         dec_llr_ready;
  logic [383:0] dec_llr_data;
  logic         dec_llr_last;
  logic         dec_bit_valid;
  logic         dec_bit_ready;
  logic [63:0]  dec_bit_data;
  logic         dec_bit_last;
  logic         dec_bit_fail;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  llrc dut (
    .clk(clk),
    .rst_n(rst_n),
    .rb_page_valid(rb_page_valid),
    .rb_page_ready(rb_page_ready),
    .rb_page_data(rb_page_data),
    .rb_page_last(rb_page_last),
    .rb_sense_valid(rb_sense_valid),
    .rb_sense_ready(rb_sense_ready),
    .rb_sense_data(rb_sense_data),
    .rb_sense_cfg(rb_sense_cfg),
    .rb_sense_last(rb_sense_last),
    .dec_llr_valid(dec_llr_valid),
    .dec_llr_ready(dec_llr_ready),
    .dec_llr_data(dec_llr_data),
    .dec_llr_last(dec_llr_last),
    .dec_bit_valid(dec_bit_valid),
    .dec_bit_ready(dec_bit_ready),
    .dec_bit_data(dec_bit_data),
    .dec_bit_last(dec_bit_last),
    .dec_bit_fail(dec_bit_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  real period_ns;
  int  posedges;

  initial begin
    clk = 1'b0;
    posedges = 0;
    period_ns = 0.8888;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    posedges <= posedges + 1;

  // STIMULUS STORE

  // codewords of the whole run, each with its own page set
  logic [383:0] page_mem [MAX_BEATS];
  logic [191:0] sense_mem [MAX_BEATS];
  logic [63:0]  bits_mem [MAX_BEATS];
  logic [447:0] index_mem [MAX_BEATS];      // indices formed by the mirror at the LLR check
  logic [447:0] case_index_mem [MAX_BEATS]; // indices given by a case, for a cross-check
  bit           case_index_valid [MAX_CODEWORDS];
  int           fail_code [MAX_CODEWORDS];
  int           latency_of [MAX_CODEWORDS];
  int           ready_mode [MAX_CODEWORDS];  // 0 high, 1 toggling, 2 random, 3 after valid, 4 stops
  int           stop_base [MAX_CODEWORDS];   // ready-low length of the first stop in mode 4
  int           stop_step [MAX_CODEWORDS];
  bit           extra_beat [MAX_CODEWORDS];
  int           end_beat [MAX_CODEWORDS];    // beat with dec_bit_last of a return that ends early, or -1
  int           pause_beat [MAX_CODEWORDS];  // sense beat held back for pause_cycles, or -1
  int           pause_cycles [MAX_CODEWORDS];
  int           page_lead [MAX_CODEWORDS];   // page beats sent ahead of the accepted sense beats, or -1
  int           return_after [MAX_CODEWORDS]; // last item that goes in before the return may start, or -1
  int           first_return_edge [MAX_CODEWORDS];
  bit           packet_before [MAX_CODEWORDS];
  bit           rate_counted [MAX_CODEWORDS];
  int           table_probe_of [MAX_CODEWORDS]; // case number whose table.hex the codeword probes, or -1
  bit           final_probe [MAX_CODEWORDS];    // reads every table at the end of its segment
  int           codewords;

  // sense stream: sense beats and configuration beats in order
  bit           item_cfg [MAX_ITEMS];
  bit           item_last [MAX_ITEMS];
  int           item_index [MAX_ITEMS];     // sense beat (codeword * 256 + beat) or configuration record
  bit           item_first [MAX_ITEMS];     // first beat of a packet
  bit           item_drain [MAX_ITEMS];     // packet waits until every return is done
  int           item_held [MAX_ITEMS];      // codewords ahead of the packet whose returns wait until after its hold
  int           item_stray [MAX_ITEMS];     // beats sent with no codeword outstanding ahead of the packet
  int           item_check_case [MAX_ITEMS]; // case whose table the mirror must hold at this packet
  int           items;
  logic [15:0]  record_address [MAX_RECORDS];
  logic [31:0]  record_data [MAX_RECORDS];
  int           records;
  int           packet_start;
  bit           packet_drain;

  // segments, each started by a reset
  int           segment_first_item [MAX_SEGMENTS + 1];
  int           segment_first_codeword [MAX_SEGMENTS + 1];
  int           segment_reset_edges [MAX_SEGMENTS];
  int           segment_cut_beat [MAX_SEGMENTS];  // LLR beat count at which a reset cuts in, or -1
  int           segment_cut_length [MAX_SEGMENTS];
  int           segment_cut_sense [MAX_SEGMENTS]; // sense beat count at which a reset cuts in, or -1
  int           segment_page_gap [MAX_SEGMENTS];  // percent
  int           segment_sense_gap [MAX_SEGMENTS];
  int           segment_bit_gap [MAX_SEGMENTS];
  int           segment_return_gap [MAX_SEGMENTS]; // idle cycles between returns
  bit           segment_hold_checked [MAX_SEGMENTS]; // no stall expected after a packet
  int           segments;

  // case data
  logic [31:0]  case_info [CASE_INFO_WORDS];
  logic [383:0] case_pages [MAX_BEATS];
  logic [191:0] case_sense [MAX_BEATS];
  logic [447:0] case_index [MAX_BEATS];
  logic [63:0]  case_bits [MAX_BEATS];
  logic [63:0]  case_config [MAX_RECORDS];
  logic [7:0]   case_fail [MAX_CODEWORDS];
  logic [5:0]   case_table [4][128];
  logic [31:0]  case_counts [4][128];
  logic [5:0]   read_table [128];
  logic [31:0]  read_counts [128];
  bit           case_table_valid [4];
  string        case_name [4];
  int           cases;
  bit           case_checked [4];

  // RUN STATE

  string        test_name;
  bit           trace;
  int           errors;
  int           segment;
  int           segment_base;               // first codeword of the running segment
  int           page_pointer;               // next page beat, codeword * 256 + beat
  int           page_end;
  int           item_pointer;
  int           item_end;
  bit           page_presented;
  bit           sense_presented;
  bit           run_done;
  int           last_progress;
  int           reset_left;
  int           reset_edge;                 // R of the latest reset
  int           release_edge;               // E of the latest reset
  bit           in_reset;
  bit           hold_bit_valid;
  int           hold_bit_edge;
  bit           cut_pending;
  bit           segment_over;
  int           idle_after_segment;

  // packet pacing
  bit           packet_waiting;             // driver stands at the first beat of a packet
  bit           packet_cleared;
  int           pause_limit;                // returns of codewords from here on wait
  bit           pause_active;
  bit           hold_watch;
  int           hold_packet_edge;
  int           release_countdown;
  bit           hold_has_count;
  int           longest_hold_slice;
  int           longest_hold_aligner;
  int           packets_sent;
  int           packets_page_ready;         // packets that found the next page set already sent
  bit           hold_has_aligner;           // aligner registers and nothing else
  bit           hold_page_ready;
  int           aligner_hold_least;         // holds with the next page set sent and no stall
  int           aligner_hold_most;
  int           other_hold_least;           // of the other packets without a COUNT write
  int           other_hold_most;

  // decoder model
  bit           dec_active;
  int           dec_codeword;               // segment-relative codeword being returned
  int           dec_beat;
  int           dec_length;
  int           dec_end_edge;
  int           stray_left;
  bit           seen_llr_valid;
  bit           seen_llr_transfer;
  bit           previous_llr_valid;
  bit           previous_llr_ready;
  logic [383:0] previous_llr_data;
  bit           previous_llr_last;

  // rb_sense idle time at a planned beat, and dec_llr_ready stops in mode 4
  int           drain_left;
  int           drain_beat;                 // sense beat whose idle time has started
  int           stop_left;
  int           stop_length;
  int           stop_beat;                  // beat number whose stop has started
  int           stop_sense;                 // sense beats accepted before the stop
  bit           stop_stalled;
  int           stops;
  int           longest_free_stop;          // with rb_sense_ready high throughout
  int           shortest_stalled_stop;
  int           most_accepted_in_stop;
  int           busy_run;                   // edges in a row with a sense beat and a return beat
  int           longest_busy_run;
  bit           even_end;                   // a return ended early on an even beat at the edge before
  int           busy_even_ends;             // of those, ends with both streams busy across them

  // figures
  int           last_llr_edge [MAX_CODEWORDS];
  int           probe_y_codeword;
  int           probe_z_codeword;
  int           loop_trigger_edge;
  int           loop_old_value;
  int           loop_change_accept;         // acceptance of the first sense beat that sees the change
  int           loop_change_before;
  int           exact_lookups;              // LLRs equal to the table at acceptance + LOOKUP_LATENCY
  int           checked_lookups;
  int           shortest_llr_delay;
  bit           run_finished;

  // MIRROR STATE

  // aligner registers
  int           offset_reg [PAGES];
  logic [5:0]   fill_reg;
  logic [15:0]  next_map_reg;
  logic [15:0]  prev_map_reg;
  bit           sample_enable;
  int           generation;
  bit           sense_since_advance;
  int           epoch;
  bit           packet_open;
  bit           packet_has_count;
  bit           packet_has_aligner;
  bit           packet_has_other;           // a write of SAMPLE_ENABLE or of an unknown address

  // per codeword, as seen at its first sense beat
  int           codeword_offset [MAX_CODEWORDS][PAGES];
  logic [5:0]   codeword_fill [MAX_CODEWORDS];
  logic [15:0]  codeword_next_map [MAX_CODEWORDS];
  logic [15:0]  codeword_prev_map [MAX_CODEWORDS];
  int           codeword_generation [MAX_CODEWORDS];
  int           codeword_epoch [MAX_CODEWORDS];
  int           accept_edge [MAX_BEATS];

  // transfers since the latest reset
  int           sense_count;
  int           llr_count;
  int           done_count;                 // codewords whose last LLR beat has left
  int           return_codeword;            // segment-relative codeword of the current return
  int           return_beat;
  int           rotate;                     // rotating start of the samplers

  // update loop
  bit           capture_valid [8];
  int           capture_beat [8];
  logic [63:0]  capture_data [8];
  bit           arrive_valid [4][SLICES];
  int           arrive_entry [4][SLICES];
  int           arrive_bit [4][SLICES];
  int           arrive_generation [4][SLICES];
  int           queue_entry [SLICES][SLICES][EVENT_CREDITS];
  int           queue_bit [SLICES][SLICES][EVENT_CREDITS];
  int           queue_generation [SLICES][SLICES][EVENT_CREDITS];
  int           queue_fill [SLICES][SLICES];  // [owner][source]
  int           credit [SLICES][SLICES];      // [source][owner]
  int           credit_back [8][SLICES][SLICES];
  int           round_robin [SLICES];
  int           zeros [128];
  int           ones [128];
  int           last_write_edge;
  int           events_sent;
  int           events_dropped;
  int           stale_dropped;              // of those, events older than the generation before
  bit           trained [128];              // updated since reset

  // generation change
  // The slices take a new generation a few edges after the COUNT write that advances it is accepted, so an
  // event of the old generation picked in that time may count or not. Such events are kept aside, and the
  // table read at the end of the segment must follow the counts for one last edge of the old generation.
  localparam int CHANGE_WINDOW = 16;        // edges after acceptance
  localparam int MAX_DOUBTS = 256;
  int           change_edge;
  int           old_generation;
  bit           packet_writes [128];        // entries that the COUNT writes of the latest packet set
  int           doubt_entry [MAX_DOUBTS];
  int           doubt_bit [MAX_DOUBTS];
  int           doubt_edge [MAX_DOUBTS];
  int           doubts;

  // end of segment
  int           probe_llr [SLICES][128];
  bit           probe_seen [SLICES][128];
  int           final_probes;
  int           final_checks;

  // table history: value of each entry by edge of the write
  int           history_edge [128][HISTORY];
  logic [5:0]   history_value [128][HISTORY];
  int           history_epoch [128][HISTORY];
  int           history_writes [128];

  // REQUESTS THAT MEET
  // Packets that go in while a return is still taken, and counts of the cases of the interface specification's
  // table of requests that meet. Each case must turn up in the run named for it in check_meets.
  localparam int MEET_BEAT = 32;            // return beats taken before such a packet goes in
  localparam int MAX_MEETS = 4;
  int           meet_first [MAX_MEETS];     // first and last item of each packet that meets a return
  int           meet_last [MAX_MEETS];
  int           meets = 0;
  int           meet_packets_in = 0;
  int           meet_in_flight = 0;         // return beats and events between transfer and pick at those packets
  int           meet_credit_before [SLICES][SLICES];
  int           meet_credit_back [SLICES][SLICES];
  int           meet_writes_before [128];
  int           meet_credit_reused = 0;     // credits taken at the edge they came back, with none held before
  int           meet_successive_picks = 0;  // events to one entry picked at successive edges
  int           meet_most_broadcasts = 0;   // entries written into the tables at one edge
  int           meet_first_return = 0;      // return beats taken at the edge of their codeword's last LLR beat

  function automatic void begin_meet_packet();
    begin_packet(1'b1);
    meet_first[meets] = items;
  endfunction

  function automatic void end_meet_packet();
    end_packet();
    meet_last[meets] = items - 1;
    meets++;
  endfunction

  function automatic bit in_meet_packet(int item);
    for (int n = 0; n < meets; n++)
      if (item >= meet_first[n] && item <= meet_last[n])
        return 1'b1;
    return 1'b0;
  endfunction

  // such a packet goes in once the return of the codeword ahead of it has taken MEET_BEAT beats
  function automatic bit meet_ready();
    if (!dec_active || dec_beat < MEET_BEAT || stray_left > 0 || in_reset)
      return 1'b0;
    meet_packets_in++;
    for (int i = 0; i < 8; i++)
      meet_in_flight += int'(capture_valid[i]);
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SLICES; s++)
        meet_in_flight += int'(arrive_valid[i][s]);
    for (int o = 0; o < SLICES; o++)
      for (int s = 0; s < SLICES; s++)
        meet_in_flight += queue_fill[o][s];
    return 1'b1;
  endfunction

  // A COUNT write of such a packet goes into the mirror's table history after the broadcasts already on their way.
  // No lookup falls between, since the codewords ahead have left and the hold keeps the next one back.
  function automatic int meet_write_edge(int entry, int edge_number);
    int latest;
    latest = edge_number;
    if (history_writes[entry] > 0 && history_edge[entry][(history_writes[entry] - 1) % HISTORY] > latest)
      latest = history_edge[entry][(history_writes[entry] - 1) % HISTORY];
    return latest;
  endfunction

  function automatic void meet_before_loop(int edge_number);
    for (int s = 0; s < SLICES; s++)
      for (int o = 0; o < SLICES; o++) begin
        meet_credit_before[s][o] = credit[s][o];
        meet_credit_back[s][o] = credit_back[edge_number % 8][s][o];
      end
    for (int e = 0; e < ENTRIES; e++)
      meet_writes_before[e] = history_writes[e];
  endfunction

  function automatic void meet_after_loop(int edge_number, bit last_llr_transfer, bit bit_transfer);
    int written;
    int writes;
    for (int s = 0; s < SLICES; s++)
      for (int o = 0; o < SLICES; o++)
        if (meet_credit_before[s][o] == 0 && meet_credit_back[s][o] > 0 && credit[s][o] < meet_credit_back[s][o])
          meet_credit_reused++;
    written = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      writes = history_writes[e];
      if (writes > meet_writes_before[e]) begin
        written++;
        if (writes >= 2 && history_edge[e][(writes - 2) % HISTORY] == edge_number + 6)
          meet_successive_picks++;
      end
    end
    if (written > meet_most_broadcasts)
      meet_most_broadcasts = written;
    if (last_llr_transfer && bit_transfer && done_count > 0 && first_return_edge[segment_base + done_count - 1] == edge_number)
      meet_first_return++;
  endfunction

  // The first packet writes every count while the events of a return are on their way, and must leave exactly
  // the written table. The second turns sampling off during a return, which the ports leave free for the beats
  // around it, so the third writes every count again, with two writes to some registers. The third also leaves
  // sampling off, because after a packet that meets a return the mirror no longer knows the owners' round-robin
  // pointers and could not follow later training.
  function automatic void add_meet_segment();
    begin_segment(2);
    begin_packet(1'b1);
    add_mixing_maps();
    add_count_preset(1'b1);
    end_packet();
    for (int k = 0; k < 2; k++)
      void'(add_random_codeword());
    begin_meet_packet();
    add_count_preset(1'b1);
    end_meet_packet();
    void'(add_random_codeword());
    begin_meet_packet();
    add_record(ADDR_SAMPLE_ENABLE, 32'h0);
    end_meet_packet();
    begin_packet(1'b1);
    add_count_preset(1'b1);
    add_record(ADDR_COUNT + 16'd5, counts_for(-17));
    add_record(ADDR_COUNT + 16'd5, counts_for(23));
    add_record(ADDR_COUNT + 16'd9, counts_for(30));
    add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h1f3);
    add_record(ADDR_FILL, 32'h2a);
    add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h24);
    add_record(ADDR_COUNT + 16'd9, counts_for(-6));
    add_record(ADDR_NEXT_CLASS_MAP, 32'h1be4);
    add_record(ADDR_FILL, 32'h15);
    add_record(ADDR_NEXT_CLASS_MAP, 32'hb1e4);
    add_record(ADDR_SAMPLE_ENABLE, 32'h1);
    add_record(ADDR_SAMPLE_ENABLE, 32'h0);
    end_packet();
    void'(add_random_codeword());
    add_final_probe();
    end_segment();
  endfunction

  // A packet that sets two counts goes in during a return, so some events that their owners picked just
  // before the new generation count and land in the tables after it. Their entries are not written again
  // before the probe, and the counts are small, so most such events move their entry's LLR.
  function automatic void add_late_event_segment();
    begin_segment(2);
    begin_packet(1'b1);
    add_mixing_maps();
    end_packet();
    void'(add_random_codeword());
    begin_meet_packet();
    add_record(ADDR_COUNT + 16'd5, counts_for(-17));
    add_record(ADDR_COUNT + 16'd10, counts_for(12));
    end_meet_packet();
    add_final_probe();
    end_segment();
  endfunction

  // The return of a codeword is held back over two packets that advance the generation, so that its events are
  // picked two generations after their own and must be dropped. The packet after the first codeword sets every
  // count to zero and advances the generation from 0, so the held codeword's generation is 1 and the owners' is 3
  // when its return comes back. From zero counts every event that counted would move its entry's LLR at the probe.
  function automatic void add_held_return_segment();
    int held;
    begin_segment(2);
    begin_packet(1'b1);
    add_mixing_maps();
    end_packet();
    void'(add_random_codeword());
    begin_packet(1'b1);
    for (int e = 0; e < ENTRIES; e++)
      add_record(ADDR_COUNT + 16'(e), 32'h0);
    end_packet();
    held = add_random_codeword();
    begin_packet(1'b0);
    add_record(ADDR_COUNT + 16'd1, 32'h0);
    end_packet();
    void'(add_random_codeword());
    // The second packet waits for neither return, and the held one starts after its hold.
    begin_packet(1'b0);
    add_record(ADDR_COUNT + 16'd2, 32'h0);
    item_held[packet_start] = 2;
    end_packet();
    return_after[held] = items - 1;
    add_final_probe();
    end_segment();
  endfunction

  function automatic void mark_final_probe(int codeword);
    final_probe[codeword] = 1'b1;
    final_probes++;
  endfunction

  // table probe once the loop has drained: sampling off, then a codeword that covers every entry
  function automatic void add_final_probe();
    begin_packet(1'b1);
    add_plain_config(1'b0);
    end_packet();
    mark_final_probe(add_planned_codeword(PLAN_COVER));
  endfunction

  function automatic void check_meets();
    $display("requests that meet: %0d credits taken at the edge they came back, %0d events to one entry picked at successive edges, up to %0d broadcasts at one edge, %0d return beats at the edge of their last LLR beat",
             meet_credit_reused, meet_successive_picks, meet_most_broadcasts, meet_first_return);
    if (meets > 0) begin
      $display("%0d of %0d packets went in during a return, with %0d return beats and events in flight", meet_packets_in, meets, meet_in_flight);
      if (meet_packets_in != meets || meet_in_flight == 0)
        fail_check("a packet did not meet a return");
    end
    case (test_name)
      "workload": begin
        if (meet_first_return == 0)
          fail_check("no return beat was taken at the edge of its codeword's last LLR beat");
        if (meet_most_broadcasts < SLICES)
          fail_check($sformatf("at most %0d broadcasts at one edge, not %0d", meet_most_broadcasts, SLICES));
      end
      "one_owner": begin
        if (meet_credit_reused == 0)
          fail_check("no credit was taken at the edge it came back");
        if (meet_successive_picks == 0)
          fail_check("no two events to one entry were picked at successive edges");
      end
      "generation": begin
        if (meets == 0)
          fail_check("no packet met a return");
        if (stale_dropped == 0)
          fail_check("no event of a return two generations old was picked");
      end
      default: ;
    endcase
  endfunction

  // HELPERS

  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic logic [383:0] random_384();
    logic [383:0] value;
    for (int i = 0; i < 12; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [191:0] random_192();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  function automatic void fail_check(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at edge %0d (%s): %s", posedges + 1, test_name, message);
  endfunction

  // LLR FUNCTION
  function automatic int log_code(int x);
    int lead;
    lead = 0;
    for (int i = 0; i < 17; i++)
      if ((x >> i) != 0)
        lead = i;
    return 16 * lead + (((16 * x) >> lead) & 15);
  endfunction

  function automatic int llr_of(int zero_count, int one_count);
    int difference;
    int value;
    difference = log_code(zero_count + 1) - log_code(one_count + 1);
    value = (difference + 4) >>> 3;
    if (value > 31)
      value = 31;
    if (value < -31)
      value = -31;
    return value;
  endfunction

  function automatic int default_of(int entry);
    return int'($signed(default_llr(3'(entry & 7))));
  endfunction

  function automatic int signed6(logic [5:0] value);
    return int'($signed(value));
  endfunction

  // counts {ones, zeros} that give an LLR of target
  function automatic logic [31:0] counts_for(int target);
    int low;
    int high;
    int middle;
    int major;
    int order [64];
    for (int i = 0; i < 17; i++)
      order[i] = 16 - i;
    for (int i = 17; i < 64; i++)
      order[i] = i;
    foreach (order[n]) begin
      low = 0;
      high = 65534;
      while (low < high) begin
        middle = (low + high) / 2;
        if ((target >= 0 ? llr_of(middle, order[n]) : -llr_of(order[n], middle)) >= (target >= 0 ? target : -target))
          high = middle;
        else
          low = middle + 1;
      end
      major = low;
      if (target >= 0 && llr_of(major, order[n]) == target)
        return {16'(order[n]), 16'(major)};
      if (target < 0 && llr_of(order[n], major) == target)
        return {16'(major), 16'(order[n])};
    end
    return 32'h0;
  endfunction

  // INDEX FORMING

  function automatic int neighbor_bit(int codeword, int page, int column);
    int shifted;
    shifted = column + codeword_offset[codeword][page];
    if (shifted < 0 || shifted > 16383)
      return int'(codeword_fill[codeword][page]);
    return int'(page_mem[codeword * WORDS + (shifted >> 6)][64 * page + (shifted & 63)]);
  endfunction

  function automatic int cell_index(int codeword, int beat, int cell_number);
    int column;
    int prev_state;
    int next_state;
    int next_class;
    int prev_class;
    int region;
    column = 64 * beat + cell_number;
    prev_state = 0;
    next_state = 0;
    for (int p = 0; p < 3; p++) begin
      prev_state |= neighbor_bit(codeword, p, column) << p;
      next_state |= neighbor_bit(codeword, p + 3, column) << p;
    end
    next_class = (codeword_next_map[codeword] >> (2 * next_state)) & 3;
    prev_class = (B == 0) ? 0 : ((codeword_prev_map[codeword] >> (B * prev_state)) & ((1 << B) - 1));
    region = int'(sense_mem[codeword * WORDS + beat][3 * cell_number +: 3]);
    return (next_class << (3 + B)) | (prev_class << 3) | region;
  endfunction

  function automatic int stored_index(int beat_number, int cell_number);
    return int'(index_mem[beat_number][W * cell_number +: 7]) & (ENTRIES - 1);
  endfunction

  // STIMULUS BUILDING

  function automatic int new_codeword();
    int codeword;
    codeword = codewords;
    if (codewords >= MAX_CODEWORDS)
      $fatal(1, "bench: too many codewords");
    codewords++;
    fail_code[codeword] = 0;
    latency_of[codeword] = 0;
    ready_mode[codeword] = 0;
    stop_base[codeword] = 0;
    stop_step[codeword] = 0;
    extra_beat[codeword] = 1'b0;
    end_beat[codeword] = -1;
    pause_beat[codeword] = -1;
    pause_cycles[codeword] = 0;
    page_lead[codeword] = -1;
    return_after[codeword] = -1;
    first_return_edge[codeword] = -1;
    packet_before[codeword] = 1'b0;
    rate_counted[codeword] = 1'b0;
    table_probe_of[codeword] = -1;
    final_probe[codeword] = 1'b0;
    case_index_valid[codeword] = 1'b0;
    last_llr_edge[codeword] = -1;
    if (items > segment_first_item[segments] && item_cfg[items - 1])
      packet_before[codeword] = 1'b1;
    for (int j = 0; j < WORDS; j++) begin
      item_cfg[items] = 1'b0;
      item_last[items] = 1'b0;
      item_first[items] = 1'b0;
      item_drain[items] = 1'b0;
      item_held[items] = 0;
      item_stray[items] = 0;
      item_check_case[items] = -1;
      item_index[items] = codeword * WORDS + j;
      items++;
    end
    return codeword;
  endfunction

  function automatic int add_random_codeword();
    int codeword;
    codeword = new_codeword();
    for (int j = 0; j < WORDS; j++) begin
      page_mem[codeword * WORDS + j] = random_384();
      sense_mem[codeword * WORDS + j] = random_192();
      bits_mem[codeword * WORDS + j] = random_64();
    end
    return codeword;
  endfunction

  function automatic void begin_packet(bit drain);
    packet_start = items;
    packet_drain = drain;
  endfunction

  function automatic void add_record(logic [15:0] address, logic [31:0] data);
    if (records >= MAX_RECORDS)
      $fatal(1, "bench: too many configuration records");
    record_address[records] = address;
    record_data[records] = data;
    item_cfg[items] = 1'b1;
    item_last[items] = 1'b0;
    item_first[items] = (items == packet_start);
    item_drain[items] = packet_drain;
    item_held[items] = packet_drain ? 0 : 1;
    item_stray[items] = 0;
    item_check_case[items] = -1;
    item_index[items] = records;
    records++;
    items++;
  endfunction

  function automatic void end_packet();
    if (items > packet_start)
      item_last[items - 1] = 1'b1;
  endfunction

  // packet of an ignored write that waits for every return, with stray beats ahead of it
  function automatic void add_idle_packet(int stray);
    begin_packet(1'b1);
    add_record(16'h0007, 32'h0);
    item_stray[packet_start] = stray;
    end_packet();
  endfunction

  // offsets zero and class maps that take the class from the top state bits
  function automatic void add_plain_config(bit sampling);
    for (int p = 0; p < PAGES; p++)
      add_record(ADDR_PAGE_OFFSET + 16'(p), 32'h0);
    add_record(ADDR_FILL, 32'h3f);
    add_record(ADDR_NEXT_CLASS_MAP, 32'hfa50);
    add_record(ADDR_PREV_CLASS_MAP, (B == 2) ? 32'hfa50 : 32'h00f0);
    add_record(ADDR_SAMPLE_ENABLE, 32'(sampling));
  endfunction

  // class maps in which every bit of both states counts
  function automatic void add_mixing_maps();
    add_record(ADDR_NEXT_CLASS_MAP, 32'h4ee4);
    add_record(ADDR_PREV_CLASS_MAP, (B == 2) ? 32'h4ee4 : 32'h0096);
  endfunction

  // COUNT writes that give most entries an LLR of their own
  function automatic void add_count_preset(bit shuffle);
    int target;
    int start;
    start = shuffle ? random_below(63) : 0;
    for (int e = 0; e < ENTRIES; e++) begin
      target = ((e * 29 + start) % 63) - 31;
      add_record(ADDR_COUNT + 16'(e), counts_for(target));
    end
  endfunction

  // codeword whose cell indices follow a plan under the plain configuration
  localparam int PLAN_COVER = 0;   // every entry, spread over the cells
  localparam int PLAN_SLICE = 1;   // entry k on every cell of slice k
  localparam int PLAN_SINGLE = 2;  // entry 0 on every cell
  localparam int PLAN_LOWER = 3;   // entries of the lower half, corrected bits zero
  localparam int PLAN_UPPER = 4;   // entries of the upper half, corrected bits one

  function automatic int add_planned_codeword(int plan);
    int codeword;
    int entry;
    int region;
    int prev_class;
    int next_class;
    int prev_state;
    int next_state;
    logic [383:0] page_word;
    logic [191:0] sense_word;
    codeword = new_codeword();
    for (int j = 0; j < WORDS; j++) begin
      page_word = '0;
      sense_word = '0;
      for (int c = 0; c < CELLS; c++) begin
        case (plan)
          PLAN_COVER: entry = (c + 64 * j + 7 * j) % ENTRIES;
          PLAN_SLICE: entry = c / SLICE_CELLS;
          PLAN_LOWER: entry = (7 * c + 3 * j) % (ENTRIES / 2);
          PLAN_UPPER: entry = ENTRIES / 2 + (7 * c + 3 * j) % (ENTRIES / 2);
          default: entry = 0;
        endcase
        region = entry & 7;
        prev_class = (entry >> 3) & ((1 << B) - 1);
        next_class = entry >> (3 + B);
        next_state = next_class << 1;
        prev_state = (B == 2) ? (prev_class << 1) : ((B == 1) ? (prev_class << 2) : 0);
        for (int p = 0; p < 3; p++) begin
          page_word[64 * p + c] = 1'((prev_state >> p) & 1);
          page_word[64 * (p + 3) + c] = 1'((next_state >> p) & 1);
        end
        sense_word[3 * c +: 3] = 3'(region);
      end
      page_mem[codeword * WORDS + j] = page_word;
      sense_mem[codeword * WORDS + j] = sense_word;
      bits_mem[codeword * WORDS + j] = (plan == PLAN_COVER || plan == PLAN_LOWER) ? 64'h0 : '1;
    end
    return codeword;
  endfunction

  function automatic void begin_segment(int reset_edges);
    segment_first_item[segments] = items;
    segment_first_codeword[segments] = codewords;
    segment_reset_edges[segments] = reset_edges;
    segment_cut_beat[segments] = -1;
    segment_cut_length[segments] = 0;
    segment_cut_sense[segments] = -1;
    segment_page_gap[segments] = 0;
    segment_sense_gap[segments] = 0;
    segment_bit_gap[segments] = 0;
    segment_return_gap[segments] = 0;
    segment_hold_checked[segments] = (test_name != "llr_ready" && test_name != "decoder_latency" &&
                                      test_name != "page_gaps" && test_name != "random");
  endfunction

  function automatic void end_segment();
    segments++;
    segment_first_item[segments] = items;
    segment_first_codeword[segments] = codewords;
  endfunction

  // CASE LOADING
  task automatic load_case(input string name, output int number, output int first, output int count);
    string folder;
    int n;
    int configs;
    int record_index;
    int target;
    int last_before;
    int codeword;
    number = cases;
    cases++;
    case_name[number] = name;
    case_checked[number] = 1'b0;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < CASE_INFO_WORDS; i++)
      case_info[i] = 32'hffffffff;
    $readmemh({folder, "info.hex"}, case_info);
    if (case_info[0] == 32'hffffffff || case_info[0] > 32'(MAX_CODEWORDS - 8)) begin
      $display("ERROR: case %s is missing or unreadable", name);
      errors++;
      number = -1;
      first = codewords;
      count = 0;
      return;
    end
    n = int'(case_info[0]);
    configs = int'(case_info[1]);
    if (int'(case_info[2]) != W || int'(case_info[3]) != ENTRIES)
      fail_check($sformatf("case %s is for %0d entries, the design has %0d", name, case_info[3], ENTRIES));
    case_table_valid[number] = (case_info[4] == 32'd1);
    for (int i = 0; i < n * WORDS; i++) begin
      case_pages[i] = '0;
      case_sense[i] = '0;
      case_index[i] = '0;
      case_bits[i] = '0;
    end
    for (int i = 0; i < MAX_RECORDS; i++)
      case_config[i] = 64'hffffffffffffffff;
    for (int i = 0; i < MAX_CODEWORDS; i++)
      case_fail[i] = 8'h0;
    for (int e = 0; e < 128; e++) begin
      case_table[number][e] = 6'h0;
      case_counts[number][e] = 32'h0;
    end
    $readmemh({folder, "pages.hex"}, case_pages, 0, n * WORDS - 1);
    $readmemh({folder, "sense.hex"}, case_sense, 0, n * WORDS - 1);
    $readmemh({folder, "index.hex"}, case_index, 0, n * WORDS - 1);
    $readmemh({folder, "bits.hex"}, case_bits, 0, n * WORDS - 1);
    $readmemh({folder, "fail.hex"}, case_fail, 0, n - 1);
    if (configs > 0)
      $readmemh({folder, "config.hex"}, case_config, 0, configs - 1);
    if (case_table_valid[number]) begin
      for (int e = 0; e < 128; e++) begin
        read_table[e] = 6'h0;
        read_counts[e] = 32'h0;
      end
      $readmemh({folder, "table.hex"}, read_table, 0, ENTRIES - 1);
      $readmemh({folder, "counts.hex"}, read_counts, 0, ENTRIES - 1);
      for (int e = 0; e < 128; e++) begin
        case_table[number][e] = read_table[e];
        case_counts[number][e] = read_counts[e];
      end
    end
    first = codewords;
    count = n;
    record_index = 0;
    last_before = -1;
    for (int k = 0; k <= n; k++) begin
      // packets ahead of codeword k; address 0xffff splits two packets and is not sent
      while (record_index < configs && int'(case_config[record_index][63:48]) == k) begin
        target = int'(case_config[record_index][63:48]);
        if (target != last_before)
          begin_packet(1'b0);
        if (case_config[record_index][47:32] == PACKET_BREAK) begin
          end_packet();
          begin_packet(1'b0);
        end
        else
          add_record(case_config[record_index][47:32], case_config[record_index][31:0]);
        last_before = target;
        record_index++;
        if (record_index >= configs || int'(case_config[record_index][63:48]) != target)
          end_packet();
      end
      if (k == n)
        break;
      codeword = new_codeword();
      for (int j = 0; j < WORDS; j++) begin
        page_mem[codeword * WORDS + j] = case_pages[k * WORDS + j];
        sense_mem[codeword * WORDS + j] = case_sense[k * WORDS + j];
        bits_mem[codeword * WORDS + j] = case_bits[k * WORDS + j];
        case_index_mem[codeword * WORDS + j] = case_index[k * WORDS + j];
      end
      case_index_valid[codeword] = 1'b1;
      fail_code[codeword] = int'(case_fail[k]);
    end
    if (record_index != configs)
      fail_check($sformatf("case %s: configuration records out of codeword order", name));
  endtask

  // case with its table probe: plain configuration with sampling off, then a
  // codeword that covers every entry, against table.hex where the case has one
  task automatic add_case_with_probe(input string name, output int first, output int count);
    int number;
    int probe;
    load_case(name, number, first, count);
    if (number < 0)
      return;
    segment_return_gap[segments] = int'(case_info[5]);
    begin_packet(1'b1);
    add_plain_config(1'b0);
    if (case_table_valid[number])
      item_check_case[packet_start] = number;
    else
      $display("NOTE: case %s has no valid table; the probe is checked against the mirror only", name);
    end_packet();
    probe = add_planned_codeword(PLAN_COVER);
    if (case_table_valid[number])
      table_probe_of[probe] = number;
  endtask

  // TESTS

  task automatic build_test();
    int first;
    int count;
    int codeword;
    int number;
    case (test_name)
      "workload": begin
        // full rate with the decoder at zero latency, then the update-loop probe
        begin_segment(4);
        load_case("workload", number, first, count);
        for (int k = first + 1; k < first + count; k++)
          rate_counted[k] = !packet_before[k];
        begin_packet(1'b1);
        add_plain_config(1'b1);
        end_packet();
        probe_y_codeword = add_planned_codeword(PLAN_SLICE);
        probe_z_codeword = add_planned_codeword(PLAN_SINGLE);
        end_segment();
        // the case again with the decoder's idle time, ending with the table probe
        begin_segment(3);
        add_case_with_probe("workload", first, count);
        end_segment();
      end

      "reset": begin
        begin_segment(4);
        for (int k = 0; k < 4; k++)
          void'(add_random_codeword());
        segment_cut_beat[segments] = 300;
        segment_cut_length[segments] = 1;
        end_segment();
        // A slow decoder fills the ring after each reset, so that a ring beat
        // released before the reset and counted after it would overwrite an
        // index that is still to be returned.
        begin_segment(1);
        add_filling_codewords(5);
        segment_cut_beat[segments] = 3 * WORDS + 40;
        segment_cut_length[segments] = 6;
        end_segment();
        begin_segment(6);
        add_filling_codewords(5);
        begin_packet(1'b1);
        add_mixing_maps();
        add_count_preset(1'b0);
        end_packet();
        for (int k = 0; k < 2; k++)
          void'(add_random_codeword());
        end_segment();
        // resets in mid-codeword and mid-set, each followed at once by the next segment
        add_cut_segment(2, -1, 1'b1, WORDS + 77, 1, 256);
        add_cut_segment(1, 1, 1'b1, WORDS - 1, 2, 300);
        add_cut_segment(2, 0, 1'b0, 2 * WORDS - 1, 1, -1);
        add_cut_segment(1, -64, 1'b1, WORDS + 128, 3, 260);
        add_cut_segment(3, 0, 1'b0, WORDS + 1, 1, 256);
        add_cut_segment(1, 63, 1'b1, 2 * WORDS + 3, 1, -1);
        // the codewords after the last cut run to the end
        begin_segment(2);
        segment_hold_checked[segments] = 1'b0;
        begin_packet(1'b1);
        add_record(ADDR_SAMPLE_ENABLE, 32'h0);
        add_count_preset(1'b1);
        end_packet();
        add_stepped_codewords(3, 256, 8);
        count_in_step_codewords();
        end_segment();
      end

      "llr_ready": begin
        begin_segment(4);
        begin_packet(1'b0);
        add_mixing_maps();
        add_count_preset(1'b0);
        end_packet();
        for (int k = 0; k < 6; k++) begin
          codeword = add_random_codeword();
          ready_mode[codeword] = 1 + k / 2;
        end
        // stops of 10 to 33 cycles, then 40 to 190 in steps of 50
        for (int k = 0; k < 7; k++) begin
          codeword = add_random_codeword();
          ready_mode[codeword] = 4;
          stop_base[codeword] = (k < 6) ? 10 + 4 * k : 40;
          stop_step[codeword] = (k < 6) ? 1 : 50;
        end
        void'(add_random_codeword());
        end_segment();
        // packets whose beats wait at a stalled rb_sense, one of a single beat each kind
        begin_segment(2);
        begin_packet(1'b0);
        add_mixing_maps();
        end_packet();
        for (int k = 0; k < 6; k++) begin
          codeword = add_random_codeword();
          ready_mode[codeword] = 1;
          begin_packet(1'b0);
          case (k)
            0: add_record(ADDR_PAGE_OFFSET + 16'd3, 32'h5);
            1: begin
              add_record(ADDR_FILL, 32'h2a);
              add_record(ADDR_PAGE_OFFSET + 16'd0, 32'h1f0);
              add_record(ADDR_NEXT_CLASS_MAP, 32'h1be4);
            end
            2: add_record(ADDR_COUNT + 16'd5, counts_for(25));
            3: add_record(ADDR_SAMPLE_ENABLE, 32'h0);
            4: begin
              add_record(ADDR_SAMPLE_ENABLE, 32'h1);
              add_record(ADDR_COUNT + 16'd9, counts_for(-25));
              add_record(ADDR_PAGE_OFFSET + 16'd4, 32'h40);
            end
            default: ;
          endcase
          end_packet();
        end
        end_segment();
      end

      "decoder_latency": begin
        build_latency_test();
      end

      "page_gaps": begin
        begin_segment(4);
        begin_packet(1'b0);
        add_mixing_maps();
        add_count_preset(1'b0);
        end_packet();
        for (int k = 0; k < 4; k++)
          void'(add_random_codeword());
        // A set is freed only by its read for beat 255, so a late last sense
        // beat must keep the set after it out, however long the wait.
        for (int k = 0; k < 4; k++) begin
          codeword = add_random_codeword();
          pause_beat[codeword] = (k == 3) ? 0 : WORDS - 1 - k;
          pause_cycles[codeword] = 700;
        end
        void'(add_random_codeword());
        segment_page_gap[segments] = 30;
        end_segment();
        add_full_rate_segment(0);
        add_full_rate_segment(1);
      end

      "offsets": begin
        begin_segment(4);
        add_case_with_probe("offsets", first, count);
        // page 0 at 0 and page 1 at -1 must keep the full rate
        begin_packet(1'b1);
        add_record(ADDR_SAMPLE_ENABLE, 32'h1);
        add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h1ff);
        add_record(ADDR_PAGE_OFFSET + 16'd2, 32'h40);
        add_record(ADDR_PAGE_OFFSET + 16'd3, 32'h1c0);
        add_record(ADDR_PAGE_OFFSET + 16'd4, 32'hff);
        add_record(ADDR_PAGE_OFFSET + 16'd5, 32'h100);
        add_mixing_maps();
        add_count_preset(1'b0);
        end_packet();
        for (int k = 0; k < 4; k++) begin
          codeword = add_random_codeword();
          rate_counted[codeword] = (k > 0);
        end
        begin_packet(1'b0);
        add_record(ADDR_PAGE_OFFSET + 16'd0, 32'h3f);
        add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h1c1);
        add_record(ADDR_PAGE_OFFSET + 16'd2, 32'h1);
        add_record(ADDR_PAGE_OFFSET + 16'd3, 32'h80);
        add_record(ADDR_PAGE_OFFSET + 16'd4, 32'h17f);
        add_record(ADDR_PAGE_OFFSET + 16'd5, 32'hffffffc0);
        add_record(ADDR_FILL, 32'h15);
        end_packet();
        for (int k = 0; k < 2; k++)
          void'(add_random_codeword());
        end_segment();
        begin_segment(2);
        add_case_with_probe("offsets_every_page", first, count);
        end_segment();
        build_late_write_test();
      end

      "one_owner": begin
        begin_segment(4);
        add_case_with_probe("one_owner", first, count);
        end_segment();
      end

      "config": begin
        begin_segment(4);
        add_case_with_probe("config_change", first, count);
        // COUNT writes above the table and unknown addresses change nothing and
        // keep the generation, so the return after the packet still trains. The
        // counts start from zero, where every event moves the LLR.
        begin_packet(1'b1);
        add_record(ADDR_SAMPLE_ENABLE, 32'h1);
        for (int e = 0; e < ENTRIES; e++)
          add_record(ADDR_COUNT + 16'(e), 32'h0);
        end_packet();
        void'(add_random_codeword());
        void'(add_random_codeword());
        begin_packet(1'b0);
        add_record(ADDR_COUNT + 16'(ENTRIES), counts_for(-20));
        add_record(ADDR_COUNT + 16'h00ff, counts_for(20));
        add_record(16'h0009, 32'h0);
        add_record(16'h0012, 32'h0);
        add_record(16'h0201, 32'h0);
        add_record(16'h0300, 32'h0);
        end_packet();
        void'(add_random_codeword());
        begin_packet(1'b1);
        add_plain_config(1'b0);
        end_packet();
        void'(add_planned_codeword(PLAN_COVER));
        end_segment();
        begin_segment(3);
        add_case_with_probe("early_read", first, count);
        // a packet cut short by a sense beat, with writes that change nothing
        begin_packet(1'b1);
        add_record(16'h0006, 32'h0);
        add_record(16'h0300, 32'h0);
        void'(add_random_codeword());
        void'(add_random_codeword());
        end_segment();
        begin_segment(2);
        add_case_with_probe("early_read_every_page", first, count);
        end_segment();
      end

      "return_errors": begin
        begin_segment(4);
        add_case_with_probe("return_errors", first, count);
        // sampling back on with a table of distinct LLRs
        begin_packet(1'b1);
        add_record(ADDR_SAMPLE_ENABLE, 32'h1);
        add_mixing_maps();
        add_count_preset(1'b0);
        end_packet();
        codeword = add_random_codeword();
        fail_code[codeword] = 255;
        codeword = add_random_codeword();
        extra_beat[codeword] = 1'b1;
        add_idle_packet(0);
        codeword = add_random_codeword();
        add_idle_packet(20);
        codeword = add_random_codeword();
        codeword = add_random_codeword();
        fail_code[codeword] = 1;
        codeword = add_random_codeword();
        end_segment();
        add_ring_segment();
      end

      "saturation": begin
        begin_segment(4);
        add_case_with_probe("saturation", first, count);
        end_segment();
      end

      "generation": begin
        begin_segment(4);
        add_case_with_probe("generation", first, count);
        mark_final_probe(codewords - 1);
        end_segment();
        begin_segment(2);
        add_case_with_probe("generation_wrap", first, count);
        mark_final_probe(codewords - 1);
        end_segment();
        add_meet_segment();
        add_late_event_segment();
        add_held_return_segment();
      end

      "random": begin
        build_random_test();
      end

      "late_write": begin
        build_late_write_test();
      end

      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase
  endtask

  // Returns that end early on an even beat while the ring is full and both the
  // index writes and the return reads run every cycle. Each such end puts two
  // reads in a row on the memory of even beats and strands a write in the
  // ring's buffer. Codewords 4n and 4n + 1 use the lower half of the table with
  // corrected bits zero, 4n + 2 and 4n + 3 the upper half with bits one. The ring
  // stores codeword k over codeword k - 2, so a stale or lost index sends an
  // event with a bit that its entry never gets otherwise.
  function automatic void add_ring_segment();
    int codeword;
    int ends [20] = '{-1, -1, 254, 254, 254, 254, 254, 254, 100, 254, 254, -1,
                      -1, -1, 0, 254, 254, 100, 254, 254};
    begin_segment(2);
    for (int k = 0; k < 20; k++) begin
      codeword = add_planned_codeword(((k / 2) % 2 == 0) ? PLAN_LOWER : PLAN_UPPER);
      end_beat[codeword] = ends[k];
      // a slow return fills the ring, once at the start and once before the return ending at beat 0
      if (k == 0 || k == 12)
        latency_of[codeword] = SLOW_DECODER;
    end
    begin_packet(1'b1);
    add_plain_config(1'b0);
    end_packet();
    void'(add_planned_codeword(PLAN_COVER));
    end_segment();
  endfunction

  // offsets of all six pages, -256 to +255
  function automatic void add_offsets(int offset0, int offset1, int offset2, int offset3, int offset4, int offset5);
    int offsets [PAGES];
    offsets = '{offset0, offset1, offset2, offset3, offset4, offset5};
    for (int p = 0; p < PAGES; p++)
      add_record(ADDR_PAGE_OFFSET + 16'(p), 32'(offsets[p]));
  endfunction

  // fixed table of distinct LLRs in which every page bit moves the index
  function automatic void add_fixed_table(logic [5:0] fill);
    add_record(ADDR_SAMPLE_ENABLE, 32'h0);
    add_mixing_maps();
    add_count_preset(1'b1);
    add_record(ADDR_FILL, 32'(fill));
  endfunction

  // back-to-back codewords whose page sets arrive in step with the sense beats
  function automatic void add_stepped_codewords(int number, int base_lead, int spread);
    int codeword;
    for (int k = 0; k < number; k++) begin
      codeword = add_random_codeword();
      page_lead[codeword] = (k % 2 == 0) ? base_lead : base_lead - spread + random_below(2 * spread + 1);
    end
  endfunction

  // A set that ends no later than the last sense beat of the codeword before it
  // keeps the rate, so every such codeword of the segment is timed, except the
  // first, one after a packet and one with a sense pause.
  function automatic void count_in_step_codewords();
    for (int k = segment_first_codeword[segments] + 1; k < codewords; k++)
      rate_counted[k] = page_lead[k] >= WORDS && pause_beat[k] < 0 && !packet_before[k];
  endfunction

  // leads one beat apart, with short sense pauses at the end of some codewords
  function automatic void add_swept_codewords(int number, int first_lead, bit pauses);
    int codeword;
    for (int k = 0; k < number; k++) begin
      codeword = add_random_codeword();
      page_lead[codeword] = first_lead + k;
      if (pauses && k % 3 != 2) begin
        pause_beat[codeword] = (k % 3 == 0) ? WORDS - 1 : WORDS - 2;
        pause_cycles[codeword] = 1 + k % 4;
      end
    end
  endfunction

  // Full-rate stretches at mixed offsets, each after one packet. A set whose
  // window reaches beat 255 is still read when the next set starts, so the
  // page sets come in step with the sense beats: a lead of 256 beats ends set
  // k + 1 with the last sense beat of codeword k, below that the set is late
  // and above it early.
  function automatic void add_full_rate_segment(int variant);
    begin_segment(3);
    segment_hold_checked[segments] = 1'b0;
    begin_packet(1'b1);
    if (variant == 0) begin
      add_fixed_table(6'h2d);
      add_offsets(-1, 0, -64, 63, -256, 255);
    end
    else begin
      add_fixed_table(6'h12);
      add_offsets(-200, -1, 255, 0, -64, 1);
    end
    end_packet();
    add_stepped_codewords(7, 256, 4);

    begin_packet(1'b0);
    if (variant == 0)
      add_offsets(-200, -1, 255, -65, 1, -64);
    else
      add_offsets(64, -256, -1, -128, 63, -63);
    add_record(ADDR_FILL, (variant == 0) ? 32'h12 : 32'h2d);
    end_packet();
    add_swept_codewords(10, (variant == 0) ? 250 : 252, variant == 1);

    // every first window word out of range, then every one in range
    begin_packet(1'b0);
    if (variant == 0)
      add_offsets(-1, -63, -64, -65, -128, -256);
    else
      add_offsets(0, 1, 64, 65, 128, 255);
    add_record(ADDR_FILL, (variant == 0) ? 32'h21 : 32'h1e);
    end_packet();
    add_stepped_codewords(3, 256, 0);
    add_stepped_codewords(3, (variant == 0) ? 520 : 240, 0);

    // sense pauses while the next set is written
    begin_packet(1'b0);
    add_offsets(-1, 1, -64, 64, -255, 254);
    end_packet();
    add_stepped_codewords(3, 320, 0);
    for (int k = codewords - 3; k < codewords; k++) begin
      pause_beat[k] = 60 + 70 * (k % 3);
      pause_cycles[k] = 90;
    end
    count_in_step_codewords();
    end_segment();
  endfunction

  // A reset cuts in at the given sense beat, after a packet that fixes the
  // table so that a stale page word or index shows in the LLRs. Without
  // offsets the packet writes no aligner register and the early read of the
  // first set stays as it was.
  function automatic void add_cut_segment(int reset_edges, int page4_offset, bit offsets, int cut_sense,
                                          int cut_length, int lead);
    int codeword;
    begin_segment(reset_edges);
    segment_hold_checked[segments] = 1'b0;
    begin_packet(1'b1);
    if (offsets) begin
      add_fixed_table(6'h2d);
      add_offsets(-1, 63, -64, -256, page4_offset, 255);
    end
    else begin
      add_record(ADDR_SAMPLE_ENABLE, 32'h0);
      add_count_preset(1'b1);
    end
    end_packet();
    for (int k = 0; k < 3; k++) begin
      codeword = add_random_codeword();
      page_lead[codeword] = lead;
    end
    segment_cut_sense[segments] = cut_sense;
    segment_cut_length[segments] = cut_length;
    end_segment();
  endfunction

  // codewords for a full ring: a slow decoder, and codeword k trains the other
  // half of the table from codeword k - 2, which the ring stores it over
  function automatic void add_filling_codewords(int number);
    int codeword;
    for (int k = 0; k < number; k++) begin
      codeword = add_planned_codeword(((k / 2) % 2 == 0) ? PLAN_LOWER : PLAN_UPPER);
      latency_of[codeword] = SLOW_DECODER;
    end
  endfunction

  // segment of codewords at one decoder latency, after a table preset
  function automatic void add_latency_segment(int reset_edges, int number, int latency, bit counted);
    int codeword;
    begin_segment(reset_edges);
    begin_packet(1'b0);
    add_mixing_maps();
    add_count_preset(1'b1);
    end_packet();
    for (int k = 0; k < number; k++) begin
      codeword = add_random_codeword();
      latency_of[codeword] = latency;
      rate_counted[codeword] = counted && (k > 0);
    end
    end_segment();
  endfunction

  task automatic build_latency_test();
    add_latency_segment(4, 5, DECODER_ALLOWANCE, 1'b1);
    add_latency_segment(3, 5, DECODER_ALLOWANCE + 1, 1'b0);
    add_latency_segment(3, 5, DECODER_ALLOWANCE + 100, 1'b0);
    add_latency_segment(3, 5, SLOW_DECODER, 1'b0);
    // returns that end early or fail free the ring at once
    add_latency_segment(3, 8, SLOW_DECODER, 1'b0);
    end_beat[segment_first_codeword[4] + 1] = 100;
    fail_code[segment_first_codeword[4] + 2] = 1;
    end_beat[segment_first_codeword[4] + 3] = 254;
    end_beat[segment_first_codeword[4] + 4] = 0;
  endtask

  // The ring holds two codewords, so the return of codeword k frees the room of
  // codeword k + 2. A return that starts d cycles past the allowance delays
  // k + 2 to 512 + d cycles after k and by nothing more, however the return
  // ends, which makes every interval exact.
  function automatic void check_decoder_rate(int number);
    int latency;
    int expected;
    int longest;
    latency = latency_of[segment_first_codeword[number]];
    longest = 0;
    for (int k = segment_first_codeword[number] + 2; k < segment_first_codeword[number + 1]; k++) begin
      expected = last_llr_edge[k - 1] + WORDS;
      if (first_return_edge[k - 2] + 2 * WORDS - DECODER_ALLOWANCE > expected)
        expected = first_return_edge[k - 2] + 2 * WORDS - DECODER_ALLOWANCE;
      if (last_llr_edge[k] != expected)
        fail_check($sformatf("decoder at %0d cycles: codeword %0d left %0d cycles after the one before, not %0d",
                             latency, k - segment_first_codeword[number], last_llr_edge[k] - last_llr_edge[k - 1], expected - last_llr_edge[k - 1]));
      if (last_llr_edge[k] - last_llr_edge[k - 1] > longest)
        longest = last_llr_edge[k] - last_llr_edge[k - 1];
    end
    $display("decoder at %0d cycles: up to %0d cycles between codewords", latency, longest);
    if (number == 3)
      $display("FIGURE decoder_allowance %0d", latency - (longest - WORDS));
  endfunction

  task automatic build_random_test();
    int codeword;
    begin_segment(4);
    begin_packet(1'b0);
    add_mixing_maps();
    add_count_preset(1'b1);
    end_packet();
    segment_page_gap[segments] = 10;
    segment_sense_gap[segments] = 10;
    segment_bit_gap[segments] = 10;
    for (int k = 0; k < 10; k++) begin
      if (k > 0 && random_below(3) == 0)
        add_random_packet();
      codeword = add_random_codeword();
      latency_of[codeword] = random_below(4) == 0 ? random_below(400) : random_below(40);
      ready_mode[codeword] = random_below(3) == 0 ? 0 : 2;
      case (random_below(8))
        0: fail_code[codeword] = 1;
        1: fail_code[codeword] = 2 + random_below(253);
        2: fail_code[codeword] = 255;
        default: fail_code[codeword] = 0;
      endcase
    end
    end_segment();
  endtask

  // writes of random registers with random upper data bits, counts near saturation at times
  function automatic void add_random_packet();
    logic [15:0] zero_count;
    logic [15:0] one_count;
    begin_packet(random_below(2) == 0);
    for (int p = 0; p < PAGES; p++)
      if (random_below(2) == 0)
        add_record(ADDR_PAGE_OFFSET + 16'(p), $urandom);
    if (random_below(2) == 0)
      add_record(ADDR_FILL, $urandom);
    if (random_below(2) == 0)
      add_record(ADDR_NEXT_CLASS_MAP, $urandom);
    if (random_below(2) == 0)
      add_record(ADDR_PREV_CLASS_MAP, $urandom);
    if (random_below(3) == 0)
      for (int n = 0; n < 4; n++) begin
        zero_count = (random_below(4) == 0) ? 16'(65535 - random_below(3)) : 16'(random_below(300));
        one_count = (random_below(4) == 0) ? 16'(65535 - random_below(3)) : 16'(random_below(300));
        add_record(ADDR_COUNT + 16'(random_below(ENTRIES)), {one_count, zero_count});
      end
    if (random_below(4) == 0)
      add_record(ADDR_SAMPLE_ENABLE, $urandom);
    add_record(16'h0007, $urandom);
    end_packet();
  endfunction

  // LATE WRITES
  int           page_gap_beat [MAX_CODEWORDS] = '{default: -1}; // page beat held back for page_gap_cycles, or -1
  int           page_gap_cycles [MAX_CODEWORDS] = '{default: 0};
  int           page_gap_left = 0;
  int           page_gap_done = -1;         // page beat whose gap has run
  bit           first_llr_timed [MAX_CODEWORDS] = '{default: 1'b0};
  int           first_llr_edge [MAX_CODEWORDS] = '{default: -1};
  int           set_last_edge [MAX_CODEWORDS] = '{default: -1};   // acceptance of the set's beat 255
  bit           set_last_waited [MAX_CODEWORDS] = '{default: 1'b0}; // the codeword waits for its set's last beat
  int           set_use_least = 1 << 30;
  int           set_free_least = 1 << 30;
  int           set_free_most = -1;

  // A set's first beat is accepted no earlier than SET_FREE_EDGES after sense
  // beat 254 of the codeword two before it, and exactly then at full rate.
  // LLR beat 3 leaves no earlier than SET_USE_EDGES after the set's last beat.
  localparam int SET_FREE_EDGES = 2;
  localparam int SET_USE_EDGES = 13;
  localparam int SET_WAIT_EDGES = 14;       // LLR beat 0 of a codeword that waits for its set

  // rb_page_valid low before the planned beat, counted from the cycle the beat is due
  function automatic bit page_gap_hold();
    int codeword;
    codeword = page_pointer / WORDS;
    if (page_pointer >= page_end || page_gap_beat[codeword] != page_pointer % WORDS || page_gap_done == page_pointer)
      return 1'b0;
    if (page_gap_left == 0)
      page_gap_left = page_gap_cycles[codeword];
    page_gap_left--;
    if (page_gap_left == 0)
      page_gap_done = page_pointer;
    return 1'b1;
  endfunction

  function automatic void note_page_beat(int edge_number);
    int codeword;
    int earliest;
    codeword = page_pointer / WORDS;
    if (page_pointer % WORDS == WORDS - 1)
      set_last_edge[codeword] = edge_number;
    if (page_pointer % WORDS != 0 || codeword < segment_base + 2)
      return;
    earliest = accept_edge[(codeword - 2) * WORDS + WORDS - 2] + SET_FREE_EDGES;
    if (sense_count < (codeword - segment_base - 2) * WORDS + WORDS - 1)
      fail_check($sformatf("late writes: set %0d began at edge %0d, before sense beat 254 of codeword %0d",
                           codeword - segment_base, edge_number, codeword - segment_base - 2));
    else if (edge_number < earliest)
      fail_check($sformatf("late writes: set %0d began %0d edges after sense beat 254 of codeword %0d, under %0d",
                           codeword - segment_base, edge_number - earliest + SET_FREE_EDGES,
                           codeword - segment_base - 2, SET_FREE_EDGES));
    if (first_llr_timed[codeword]) begin
      if (edge_number != earliest)
        fail_check($sformatf("late writes: set %0d began %0d edges after sense beat 254 of codeword %0d, not %0d",
                             codeword - segment_base, edge_number - earliest + SET_FREE_EDGES,
                             codeword - segment_base - 2, SET_FREE_EDGES));
      if (edge_number - earliest + SET_FREE_EDGES < set_free_least)
        set_free_least = edge_number - earliest + SET_FREE_EDGES;
      if (edge_number - earliest + SET_FREE_EDGES > set_free_most)
        set_free_most = edge_number - earliest + SET_FREE_EDGES;
    end
  endfunction

  // Beat 3 is the first that reads every page at any offset, so it bounds the
  // use of a set in every run. A timed codeword's first LLR beat leaves exactly
  // one codeword after the one before.
  function automatic void note_llr_beat(int codeword, int beat, int edge_number);
    if (beat == 3 && set_last_edge[codeword] >= 0) begin
      if (edge_number - set_last_edge[codeword] < set_use_least)
        set_use_least = edge_number - set_last_edge[codeword];
      if (edge_number < set_last_edge[codeword] + SET_USE_EDGES)
        fail_check($sformatf("late writes: LLR beat 3 of codeword %0d %0d edges after its set's last beat, under %0d",
                             codeword - segment_base, edge_number - set_last_edge[codeword], SET_USE_EDGES));
    end
    if (beat != 0)
      return;
    first_llr_edge[codeword] = edge_number;
    if (set_last_waited[codeword]) begin
      $display("late writes: codeword %0d waited for its set, first LLR beat %0d edges after the set's last beat",
               codeword - segment_base, edge_number - set_last_edge[codeword]);
      if (edge_number != set_last_edge[codeword] + SET_WAIT_EDGES)
        fail_check($sformatf("late writes: first LLR beat of codeword %0d %0d edges after its set's last beat, not %0d",
                             codeword - segment_base, edge_number - set_last_edge[codeword], SET_WAIT_EDGES));
    end
    if (!first_llr_timed[codeword])
      return;
    if (codeword == 0 || first_llr_edge[codeword - 1] < 0)
      fail_check($sformatf("late writes: codeword %0d is timed with no codeword before it", codeword));
    else begin
      $display("late writes: first LLR beat of codeword %0d %0d cycles after the one before",
               codeword - segment_base, edge_number - first_llr_edge[codeword - 1]);
      if (edge_number - first_llr_edge[codeword - 1] != WORDS)
        fail_check($sformatf("late writes: first LLR beat of codeword %0d came %0d cycles after the one before, not %0d",
                             codeword - segment_base, edge_number - first_llr_edge[codeword - 1], WORDS));
    end
  endfunction

  // codewords at full rate on both ports, each but the first timed
  function automatic void add_timed_codewords(int number);
    int codeword;
    for (int k = 0; k < number; k++) begin
      codeword = add_random_codeword();
      rate_counted[codeword] = (k > 0);
      first_llr_timed[codeword] = (k > 0);
    end
  endfunction

  // Page 0 at 0 and page 1 at -1: page 1 writes every set late, page 0 in step.
  function automatic void add_mixed_sign_segment();
    begin_segment(3);
    begin_packet(1'b1);
    add_fixed_table(6'h2d);
    add_offsets(0, -1, 0, 0, 0, 0);
    end_packet();
    add_timed_codewords(8);
    end_segment();
  endfunction

  // All six pages at one offset, where the reads for beats 255 and -1 would
  // fall outside the page.
  function automatic void add_equal_offset_segment();
    int offsets [4] = '{0, -1, 255, -256};
    begin_segment(2);
    for (int n = 0; n < 4; n++) begin
      begin_packet(1'b1);
      if (n == 0)
        add_fixed_table(6'h12);
      add_offsets(offsets[n], offsets[n], offsets[n], offsets[n], offsets[n], offsets[n]);
      end_packet();
      add_timed_codewords(3);
    end
    end_segment();
  endfunction

  // Codewords 0 and 1 at (0, -1, 0, 0, 0, 0), so page 1 writes set 2 late from
  // its first beat. A packet between codewords 1 and 2 sets new offsets, and
  // rb_page_valid falls for gap_cycles before beat gap_beat of set 2. Page 1's
  // last writes of set 2 then meet the first reads of codeword 2.
  function automatic void add_offset_change_segment(int gap_beat, int gap_cycles, int variant);
    int codeword;
    begin_segment(2);
    segment_hold_checked[segments] = 1'b0;
    begin_packet(1'b1);
    add_fixed_table((variant == 1) ? 6'h2d : 6'h21);
    add_offsets(0, -1, 0, 0, 0, 0);
    end_packet();
    void'(add_random_codeword());
    void'(add_random_codeword());
    begin_packet(1'b0);
    case (variant)
      0: add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h0);
      1: begin
        add_record(ADDR_PAGE_OFFSET + 16'd0, 32'h1ff);
        add_record(ADDR_PAGE_OFFSET + 16'd1, 32'h0);
      end
      default: add_offsets(-1, 255, 64, -64, -256, 1);
    endcase
    end_packet();
    codeword = add_random_codeword();
    page_gap_beat[codeword] = gap_beat;
    page_gap_cycles[codeword] = gap_cycles;
    set_last_waited[codeword] = (gap_cycles >= 100);
    void'(add_random_codeword());
    end_segment();
  endfunction

  function automatic void report_late_writes();
    if (set_free_most >= 0)
      $display("late writes: timed sets began %0d to %0d edges after sense beat 254 of the codeword two before",
               set_free_least, set_free_most);
    if (set_use_least < (1 << 30))
      $display("late writes: LLR beat 3 left at least %0d edges after its set's last beat", set_use_least);
  endfunction

  task automatic build_late_write_test();
    add_mixed_sign_segment();
    add_equal_offset_segment();
    add_offset_change_segment(100, 200, 0);
    add_offset_change_segment(255, 40, 1);
    add_offset_change_segment(-1, 0, 2);
  endtask

  // MIRROR

  function automatic void history_write(int entry, int edge_number, int value, int write_epoch);
    int slot;
    slot = history_writes[entry] % HISTORY;
    if (history_writes[entry] > 0 && history_edge[entry][(history_writes[entry] - 1) % HISTORY] > edge_number)
      $fatal(1, "bench: table history out of order");
    history_edge[entry][slot] = edge_number;
    history_value[entry][slot] = 6'(value);
    history_epoch[entry][slot] = write_epoch;
    history_writes[entry]++;
  endfunction

  // value of an entry seen by a lookup at edge x (writes before x), filtered to an epoch
  function automatic int table_at(int entry, int lookup_edge, int view_epoch);
    int slot;
    for (int n = history_writes[entry] - 1; n >= 0 && n >= history_writes[entry] - HISTORY; n--) begin
      slot = n % HISTORY;
      if (history_edge[entry][slot] < lookup_edge && history_epoch[entry][slot] <= view_epoch)
        return signed6(history_value[entry][slot]);
    end
    return 1000;
  endfunction

  // does the entry hold value at some lookup edge from first_lookup to last_lookup;
  // COUNT writes of a later packet are left out, since every codeword ahead of a
  // packet must see the old table
  function automatic bit table_holds(int entry, int value, int first_lookup, int last_lookup, int view_epoch);
    int slot;
    for (int n = history_writes[entry] - 1; n >= 0 && n >= history_writes[entry] - HISTORY; n--) begin
      slot = n % HISTORY;
      if (history_edge[entry][slot] < last_lookup && history_epoch[entry][slot] <= view_epoch) begin
        if (signed6(history_value[entry][slot]) == value)
          return 1'b1;
        if (history_edge[entry][slot] < first_lookup)
          return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic void mirror_reset(int edge_number);
    for (int p = 0; p < PAGES; p++)
      offset_reg[p] = 0;
    fill_reg = FILL_RESET;
    next_map_reg = NEXT_CLASS_MAP_RESET;
    prev_map_reg = PREV_CLASS_MAP_RESET;
    sample_enable = 1'b1;
    generation = 0;
    sense_since_advance = 1'b0;
    epoch = 0;
    packet_open = 1'b0;
    packet_has_count = 1'b0;
    sense_count = 0;
    llr_count = 0;
    done_count = 0;
    return_codeword = 0;
    return_beat = 0;
    rotate = 0;
    for (int i = 0; i < 8; i++) begin
      capture_valid[i] = 1'b0;
      for (int s = 0; s < SLICES; s++)
        for (int o = 0; o < SLICES; o++)
          credit_back[i][s][o] = 0;
    end
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SLICES; s++)
        arrive_valid[i][s] = 1'b0;
    for (int o = 0; o < SLICES; o++) begin
      round_robin[o] = 0;
      for (int s = 0; s < SLICES; s++) begin
        queue_fill[o][s] = 0;
        credit[s][o] = EVENT_CREDITS;
      end
    end
    for (int e = 0; e < 128; e++) begin
      zeros[e] = 0;
      ones[e] = 0;
      history_writes[e] = 0;
      trained[e] = 1'b0;
      packet_writes[e] = 1'b0;
    end
    for (int e = 0; e < ENTRIES; e++)
      history_write(e, edge_number, default_of(e), 0);
    last_write_edge = edge_number;
    change_edge = -1000;
    old_generation = 0;
    doubts = 0;
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < 128; e++)
        probe_seen[s][e] = 1'b0;
  endfunction

  function automatic bit mirror_idle(int edge_number);
    for (int i = 0; i < 8; i++)
      if (capture_valid[i])
        return 1'b0;
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SLICES; s++)
        if (arrive_valid[i][s])
          return 1'b0;
    for (int o = 0; o < SLICES; o++)
      for (int s = 0; s < SLICES; s++)
        if (queue_fill[o][s] != 0)
          return 1'b0;
    return last_write_edge < edge_number;
  endfunction

  function automatic void update_counts(int entry, int new_zeros, int new_ones, int edge_number, int write_epoch);
    if (new_zeros == 65535 || new_ones == 65535) begin
      new_zeros = new_zeros >> 1;
      new_ones = new_ones >> 1;
    end
    zeros[entry] = new_zeros;
    ones[entry] = new_ones;
    trained[entry] = 1'b1;
    history_write(entry, edge_number, llr_of(new_zeros, new_ones), write_epoch);
    if (edge_number > last_write_edge)
      last_write_edge = edge_number;
  endfunction

  // GENERATION CHANGE
  function automatic void add_doubt(int entry, int bit_value, int edge_number);
    if (doubts >= MAX_DOUBTS)
      $fatal(1, "bench: too many events in doubt");
    doubt_entry[doubts] = entry;
    doubt_bit[doubts] = bit_value;
    doubt_edge[doubts] = edge_number;
    doubts++;
  endfunction

  // a COUNT write stands over every event of the old generation
  function automatic void drop_doubts(int entry);
    int kept;
    kept = 0;
    for (int n = 0; n < doubts; n++)
      if (doubt_entry[n] != entry) begin
        doubt_entry[kept] = doubt_entry[n];
        doubt_bit[kept] = doubt_bit[n];
        doubt_edge[kept] = doubt_edge[n];
        kept++;
      end
    doubts = kept;
  endfunction

  function automatic bit in_doubt(int entry);
    for (int n = 0; n < doubts; n++)
      if (doubt_entry[n] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // counts of an entry if the owners used the old generation for picks up to last_old
  function automatic bit counts_until(int entry, int last_old, output int zero_count, output int one_count);
    bit counted;
    zero_count = zeros[entry];
    one_count = ones[entry];
    counted = trained[entry];
    for (int n = 0; n < doubts; n++)
      if (doubt_entry[n] == entry && doubt_edge[n] <= last_old) begin
        zero_count += int'(doubt_bit[n] == 0);
        one_count += int'(doubt_bit[n] != 0);
        if (zero_count == 65535 || one_count == 65535) begin
          zero_count = zero_count >> 1;
          one_count = one_count >> 1;
        end
        counted = 1'b1;
      end
    return counted;
  endfunction

  function automatic int expected_llr(int entry, int last_old);
    int zero_count;
    int one_count;
    if (!counts_until(entry, last_old, zero_count, one_count))
      return default_of(entry);
    return llr_of(zero_count, one_count);
  endfunction

  // END OF SEGMENT
  // With the loop drained and sampling off, the probe reads every entry of every slice's table. Each must hold
  // the LLR of its owner's counts, or its default if no update reached it since reset. Events in doubt are
  // taken as counted up to one last edge of the old generation, the same for every entry.
  function automatic void check_final_probe(int codeword);
    int last_old;
    int found;
    int misses;
    int fewest;
    int best;
    int unread;
    int zero_count;
    int one_count;
    unread = 0;
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        unread += int'(!probe_seen[s][e]);
    if (unread > 0)
      fail_check($sformatf("end of segment %0d: the probe left %0d table entries unread", segment, unread));
    found = -1;
    fewest = 1 << 30;
    best = change_edge;
    for (int edge_number = change_edge; edge_number <= change_edge + CHANGE_WINDOW && found < 0; edge_number++) begin
      misses = 0;
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < ENTRIES; e++)
          if (probe_seen[s][e] && probe_llr[s][e] != expected_llr(e, edge_number))
            misses++;
      if (misses == 0)
        found = edge_number;
      if (misses < fewest) begin
        fewest = misses;
        best = edge_number;
      end
      if (doubts == 0)
        break;
    end
    final_checks++;
    if (found >= 0) begin
      $display("end of segment %0d: all %0d tables follow the counts of every entry, %0d events in doubt, old generation picked until %0d edges after the packet",
               segment, SLICES, doubts, found - change_edge);
      return;
    end
    fail_check($sformatf("end of segment %0d: %0d table entries differ from the LLR of their owner's counts", segment, fewest));
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        if (probe_seen[s][e] && probe_llr[s][e] != expected_llr(e, best)) begin
          if (counts_until(e, best, zero_count, one_count))
            fail_check($sformatf("end of segment %0d: slice %0d entry %0d reads %0d, counts n0 = %0d, n1 = %0d give %0d",
                                 segment, s, e, probe_llr[s][e], zero_count, one_count, expected_llr(e, best)));
          else
            fail_check($sformatf("end of segment %0d: slice %0d entry %0d reads %0d, not updated since reset, default %0d",
                                 segment, s, e, probe_llr[s][e], default_of(e)));
        end
  endfunction

  // The ring holds two codewords, so the new generation must differ from that of every codeword whose return
  // is still outstanding, or the stimulus breaks the interface specification.
  function automatic void check_generation_free();
    for (int k = segment_base + return_codeword; k < segment_base + (sense_count + WORDS - 1) / WORDS; k++)
      if (codeword_generation[k] == generation)
        fail_check($sformatf("bench: generation %0d again while the return of codeword %0d of that generation is outstanding",
                             generation, k - segment_base));
  endfunction

  // configuration beat accepted at edge a
  function automatic void mirror_config(logic [191:0] data, bit last, int edge_number);
    logic [15:0] address;
    logic [31:0] value;
    int entry;
    address = data[15:0];
    value = data[47:16];
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_has_count = 1'b0;
      packet_has_aligner = 1'b0;
      packet_has_other = 1'b0;
    end
    if (address < 16'(PAGES) || address == ADDR_FILL || address == ADDR_NEXT_CLASS_MAP || address == ADDR_PREV_CLASS_MAP)
      packet_has_aligner = 1'b1;
    else if (!(address >= ADDR_COUNT && address < ADDR_COUNT + 16'(ENTRIES)))
      packet_has_other = 1'b1;
    if (address < 16'(PAGES))
      offset_reg[address[2:0]] = int'($signed(value[8:0]));
    else if (address == ADDR_FILL)
      fill_reg = value[5:0];
    else if (address == ADDR_NEXT_CLASS_MAP)
      next_map_reg = value[15:0];
    else if (address == ADDR_PREV_CLASS_MAP)
      prev_map_reg = (B == 0) ? 16'h0 : (B == 1 ? {8'h0, value[7:0]} : value[15:0]);
    else if (address == ADDR_SAMPLE_ENABLE)
      sample_enable = value[0];
    else if (address >= ADDR_COUNT && address < ADDR_COUNT + 16'(ENTRIES)) begin
      entry = int'(address) - int'(ADDR_COUNT);
      if (!packet_has_count) begin
        packet_has_count = 1'b1;
        if (sense_since_advance) begin
          if (doubts > 0)
            fail_check("bench: a generation change while events of the one before are in doubt");
          old_generation = generation;
          generation = (generation + 1) % 4;
          change_edge = edge_number;
          check_generation_free();
        end
        sense_since_advance = 1'b0;
        epoch++;
        for (int e = 0; e < ENTRIES; e++)
          packet_writes[e] = 1'b0;
      end
      packet_writes[entry] = 1'b1;
      drop_doubts(entry);
      if (!mirror_idle(edge_number) && !in_meet_packet(item_pointer))
        fail_check("bench: COUNT write while the update loop is busy");
      update_counts(entry, int'(value[15:0]), int'(value[31:16]),
                    in_meet_packet(item_pointer) ? meet_write_edge(entry, edge_number) : edge_number, epoch);
    end
    if (last)
      packet_open = 1'b0;
  endfunction

  function automatic void mirror_sense(int edge_number);
    int codeword;
    int beat;
    codeword = segment_base + sense_count / WORDS;
    beat = sense_count % WORDS;
    if (beat == 0) begin
      for (int p = 0; p < PAGES; p++)
        codeword_offset[codeword][p] = offset_reg[p];
      codeword_fill[codeword] = fill_reg;
      codeword_next_map[codeword] = next_map_reg;
      codeword_prev_map[codeword] = prev_map_reg;
      codeword_generation[codeword] = generation;
      codeword_epoch[codeword] = epoch;
    end
    accept_edge[codeword * WORDS + beat] = edge_number;
    packet_open = 1'b0;
    sense_since_advance = 1'b1;
    sense_count++;
  endfunction

  // LLR beat transferred at edge T
  function automatic void mirror_llr(logic [383:0] data, bit last, int edge_number);
    int codeword;
    int beat;
    int beat_number;
    int entry;
    int value;
    int accepted;
    logic [447:0] indices;
    bit beat_ok;
    codeword = segment_base + llr_count / WORDS;
    beat = llr_count % WORDS;
    beat_number = codeword * WORDS + beat;
    if (llr_count >= sense_count) begin
      fail_check($sformatf("LLR beat %0d with no sense beat behind it", llr_count));
      llr_count++;
      return;
    end
    if (last != (beat == WORDS - 1))
      fail_check($sformatf("dec_llr_last %0d on beat %0d of codeword %0d", last, beat, codeword - segment_base));
    accepted = accept_edge[beat_number];
    if (edge_number - accepted < shortest_llr_delay)
      shortest_llr_delay = edge_number - accepted;
    indices = '0;
    for (int c = 0; c < CELLS; c++)
      indices[W * c +: 7] = 7'(cell_index(codeword, beat, c));
    index_mem[beat_number] = indices;
    if (case_index_valid[codeword] && indices[64 * W - 1:0] != case_index_mem[beat_number][64 * W - 1:0])
      fail_check($sformatf("bench: index of codeword %0d beat %0d differs from the case's index.hex", codeword - segment_base, beat));
    beat_ok = 1'b1;
    for (int c = 0; c < CELLS; c++) begin
      entry = stored_index(beat_number, c);
      value = signed6(data[6 * c +: 6]);
      checked_lookups++;
      if (final_probe[codeword]) begin
        if (probe_seen[c / SLICE_CELLS][entry] && probe_llr[c / SLICE_CELLS][entry] != value)
          fail_check($sformatf("probe at the end of segment %0d: slice %0d entry %0d reads %0d and %0d",
                               segment, c / SLICE_CELLS, entry, probe_llr[c / SLICE_CELLS][entry], value));
        probe_llr[c / SLICE_CELLS][entry] = value;
        probe_seen[c / SLICE_CELLS][entry] = 1'b1;
      end
      // the end-of-segment probe and entries in doubt are judged against the counts instead
      if (table_at(entry, accepted + LOOKUP_LATENCY, codeword_epoch[codeword]) == value)
        exact_lookups++;
      if (!final_probe[codeword] && !in_doubt(entry) &&
          !table_holds(entry, value, accepted + 1, edge_number - 1, codeword_epoch[codeword])) begin
        if (beat_ok)
          fail_check($sformatf("codeword %0d beat %0d cell %0d entry %0d: LLR %0d, table held %0d at acceptance (edge %0d) and %0d before the transfer",
                               codeword - segment_base, beat, c, entry, value,
                               table_at(entry, accepted + 1, codeword_epoch[codeword]), accepted,
                               table_at(entry, edge_number - 1, codeword_epoch[codeword])));
        beat_ok = 1'b0;
      end
      if (table_probe_of[codeword] >= 0 && value != signed6(case_table[table_probe_of[codeword]][entry])) begin
        if (beat_ok)
          fail_check($sformatf("probe of case %s: entry %0d reads %0d, table.hex has %0d",
                               case_name[table_probe_of[codeword]], entry, value, signed6(case_table[table_probe_of[codeword]][entry])));
        beat_ok = 1'b0;
      end
    end
    if (codeword == probe_z_codeword && loop_change_accept < 0 && loop_trigger_edge >= 0 && signed6(data[5:0]) != loop_old_value) begin
      loop_change_accept = accepted;
      loop_change_before = (beat > 0) ? accept_edge[beat_number - 1] : -1;
    end
    note_llr_beat(codeword, beat, edge_number);
    llr_count++;
    if (beat == WORDS - 1) begin
      done_count++;
      last_llr_edge[codeword] = edge_number;
      if (final_probe[codeword])
        check_final_probe(codeword);
    end
  endfunction

  // return beat transferred at edge t
  function automatic void mirror_return(logic [63:0] data, bit last, bit failed, int edge_number);
    int codeword;
    int slot;
    if (return_codeword >= done_count)
      return;
    codeword = segment_base + return_codeword;
    if (return_beat == 0)
      first_return_edge[codeword] = edge_number;
    if (failed) begin
      return_codeword++;
      return_beat = 0;
      return;
    end
    if (codeword == probe_y_codeword && return_beat == 0) begin
      loop_trigger_edge = edge_number;
      loop_old_value = table_at(0, edge_number + 1, epoch);
    end
    slot = (edge_number + 5) % 8;
    capture_valid[slot] = 1'b1;
    capture_beat[slot] = codeword * WORDS + return_beat;
    capture_data[slot] = data;
    if (last || return_beat == WORDS - 1) begin
      return_codeword++;
      return_beat = 0;
    end
    else
      return_beat++;
  endfunction

  // loop cycle model at edge E
  function automatic void mirror_loop(int edge_number);
    int slot;
    int arrive_slot;
    int lane;
    int entry;
    int owner;
    int source;
    int picked;
    int beat_number;
    int codeword;
    bit in_window;
    bit old_event;

    // credits that are usable from this edge
    slot = edge_number % 8;
    for (int s = 0; s < SLICES; s++)
      for (int o = 0; o < SLICES; o++) begin
        credit[s][o] += credit_back[slot][s][o];
        credit_back[slot][s][o] = 0;
      end

    // picks registered at this edge
    for (int o = 0; o < SLICES; o++) begin
      picked = -1;
      for (int n = 0; n < SLICES; n++) begin
        source = (round_robin[o] + n) % SLICES;
        if (picked < 0 && queue_fill[o][source] > 0)
          picked = source;
      end
      if (picked >= 0) begin
        round_robin[o] = (picked + 1) % SLICES;
        credit_back[(edge_number + 4) % 8][picked][o]++;
        entry = queue_entry[o][picked][0];
        in_window = (edge_number <= change_edge + CHANGE_WINDOW);
        old_event = (queue_generation[o][picked][0] == old_generation);
        if (in_window && packet_writes[entry] && (old_event || queue_generation[o][picked][0] == generation))
          ;
        else if (queue_generation[o][picked][0] == generation || (old_event && edge_number <= change_edge))
          update_counts(entry, zeros[entry] + int'(queue_bit[o][picked][0] == 0), ones[entry] + int'(queue_bit[o][picked][0] != 0),
                        edge_number + 7, epoch);
        else if (old_event && in_window)
          add_doubt(entry, queue_bit[o][picked][0], edge_number);
        else begin
          events_dropped++;
          stale_dropped += int'(!old_event);
        end
        for (int i = 0; i < EVENT_CREDITS - 1; i++) begin
          queue_entry[o][picked][i] = queue_entry[o][picked][i + 1];
          queue_bit[o][picked][i] = queue_bit[o][picked][i + 1];
          queue_generation[o][picked][i] = queue_generation[o][picked][i + 1];
        end
        queue_fill[o][picked]--;
      end
    end

    // events written into the owners' queues at this edge
    arrive_slot = edge_number % 4;
    for (int s = 0; s < SLICES; s++)
      if (arrive_valid[arrive_slot][s]) begin
        owner = arrive_entry[arrive_slot][s] & 3;
        if (queue_fill[owner][s] >= EVENT_CREDITS)
          $fatal(1, "bench: owner queue overflow in the mirror");
        queue_entry[owner][s][queue_fill[owner][s]] = arrive_entry[arrive_slot][s];
        queue_bit[owner][s][queue_fill[owner][s]] = arrive_bit[arrive_slot][s];
        queue_generation[owner][s][queue_fill[owner][s]] = arrive_generation[arrive_slot][s];
        queue_fill[owner][s]++;
        arrive_valid[arrive_slot][s] = 1'b0;
      end

    // events captured at this edge
    if (capture_valid[slot]) begin
      capture_valid[slot] = 1'b0;
      beat_number = capture_beat[slot];
      codeword = beat_number / WORDS;
      for (int s = 0; s < SLICES; s++) begin
        if (!sample_enable)
          continue;
        for (int n = 0; n < SLICE_CELLS; n++) begin
          lane = (rotate + n) % SLICE_CELLS;
          entry = stored_index(beat_number, SLICE_CELLS * s + lane);
          owner = entry & 3;
          if (credit[s][owner] > 0) begin
            credit[s][owner]--;
            arrive_valid[(edge_number + 2) % 4][s] = 1'b1;
            arrive_entry[(edge_number + 2) % 4][s] = entry;
            arrive_bit[(edge_number + 2) % 4][s] = int'(capture_data[slot][SLICE_CELLS * s + lane]);
            arrive_generation[(edge_number + 2) % 4][s] = codeword_generation[codeword];
            events_sent++;
            break;
          end
        end
      end
      rotate = (rotate + 1) % SLICE_CELLS;
    end
  endfunction

  // DRIVERS

  function automatic void start_segment();
    segment_base = segment_first_codeword[segment];
    page_pointer = segment_first_codeword[segment] * WORDS;
    page_end = segment_first_codeword[segment + 1] * WORDS;
    item_pointer = segment_first_item[segment];
    item_end = segment_first_item[segment + 1];
    page_presented = 1'b0;
    sense_presented = 1'b0;
    cut_pending = (segment_cut_beat[segment] >= 0 || segment_cut_sense[segment] >= 0);
    segment_over = 1'b0;
    idle_after_segment = 0;
    packet_waiting = 1'b0;
    packet_cleared = 1'b0;
    pause_active = 1'b0;
    hold_watch = 1'b0;
    release_countdown = 0;
    dec_active = 1'b0;
    dec_codeword = 0;
    dec_beat = 0;
    dec_end_edge = -1000;
    stray_left = 0;
  endfunction

  // codewords ahead of the current item in the segment
  function automatic int codewords_ahead();
    int count;
    count = 0;
    for (int i = segment_first_item[segment]; i < item_pointer; i++)
      if (!item_cfg[i] && (item_index[i] % WORDS) == WORDS - 1)
        count++;
    return count;
  endfunction

  // A set held back by its lead goes out in full once the sense beats of its
  // codeword have started, since the block takes only a few of them before the
  // set is in.
  task automatic drive_page();
    if (page_presented) begin
      rb_page_valid = 1'b1;
      return;
    end
    if (page_gap_hold()) begin
      rb_page_valid = 1'b0;
      rb_page_data = '0;
      rb_page_last = 1'b0;
      return;
    end
    if (page_pointer < page_end && (segment_page_gap[segment] == 0 || random_below(100) >= segment_page_gap[segment]) &&
        (page_lead[page_pointer / WORDS] < 0 || page_pointer - segment_base * WORDS <= sense_count + page_lead[page_pointer / WORDS] ||
         page_pointer / WORDS - segment_base <= sense_count / WORDS)) begin
      rb_page_valid = 1'b1;
      rb_page_data = page_mem[page_pointer];
      rb_page_last = ((page_pointer % WORDS) == WORDS - 1);
      page_presented = 1'b1;
    end
    else begin
      rb_page_valid = 1'b0;
      rb_page_data = '0;
      rb_page_last = 1'b0;
    end
  endtask

  task automatic drive_sense(int edge_number);
    bit offer;
    int codeword;
    int beat;
    if (sense_presented) begin
      rb_sense_valid = 1'b1;
      return;
    end
    offer = (item_pointer < item_end);
    if (offer && item_cfg[item_pointer] && item_first[item_pointer] && !packet_cleared) begin
      if (!packet_waiting) begin
        packet_waiting = 1'b1;
        pause_limit = codewords_ahead() - item_held[item_pointer];
      end
      // A packet goes in only while the update loop is idle, and the return of the
      // codeword just ahead of it waits until after the hold. The ports do not fix
      // when a COUNT write or a generation change meets events in flight.
      if (in_meet_packet(item_pointer) ? meet_ready() :
          !dec_active && stray_left == 0 && return_codeword >= pause_limit && mirror_idle(edge_number) && !in_reset) begin
        if (item_stray[item_pointer] > 0) begin
          stray_left = item_stray[item_pointer];
          item_stray[item_pointer] = 0;
          offer = 1'b0;
        end
        else begin
          packet_cleared = 1'b1;
          packet_waiting = 1'b0;
        end
      end
      else
        offer = 1'b0;
    end
    if (offer && !item_cfg[item_pointer] && segment_sense_gap[segment] != 0 && random_below(100) < segment_sense_gap[segment])
      offer = 1'b0;
    if (offer && !item_cfg[item_pointer] && drain_beat != item_index[item_pointer]) begin
      codeword = item_index[item_pointer] / WORDS;
      beat = item_index[item_pointer] % WORDS;
      if (ready_mode[codeword] == 4 && beat % STOP_INTERVAL == 0)
        drain_left = STOP_DRAIN;
      if (beat == pause_beat[codeword])
        drain_left = pause_cycles[codeword];
      drain_beat = item_index[item_pointer];
    end
    if (drain_left > 0) begin
      drain_left--;
      offer = 1'b0;
    end
    if (offer) begin
      rb_sense_valid = 1'b1;
      rb_sense_cfg = item_cfg[item_pointer];
      rb_sense_last = item_last[item_pointer];
      if (item_cfg[item_pointer])
        rb_sense_data = {144'h0, record_data[item_index[item_pointer]], record_address[item_index[item_pointer]]};
      else
        rb_sense_data = sense_mem[item_index[item_pointer]];
      sense_presented = 1'b1;
    end
    else begin
      rb_sense_valid = 1'b0;
      rb_sense_cfg = 1'b0;
      rb_sense_last = 1'b0;
      rb_sense_data = '0;
    end
  endtask

  task automatic drive_llr_ready(int edge_number);
    int mode;
    int codeword;
    int beat;
    codeword = segment_base + llr_count / WORDS;
    beat = llr_count % WORDS;
    mode = (codeword < codewords) ? ready_mode[codeword] : 0;
    if (mode == 4 && stop_left == 0 && beat % STOP_INTERVAL == STOP_INTERVAL / 2 && stop_beat != codeword * WORDS + beat) begin
      stop_beat = codeword * WORDS + beat;
      stop_length = stop_base[codeword] + stop_step[codeword] * (beat / STOP_INTERVAL);
      stop_left = stop_length;
      stop_sense = sense_count;
      stop_stalled = 1'b0;
    end
    case (mode)
      1: dec_llr_ready = edge_number[0];
      2: dec_llr_ready = (random_below(100) < 60);
      3: dec_llr_ready = seen_llr_valid && !seen_llr_transfer;
      4: dec_llr_ready = (stop_left == 0);
      default: dec_llr_ready = 1'b1;
    endcase
  endtask

  function automatic void note_hold(bit aligner, int length);
    if (aligner) begin
      if (length < aligner_hold_least)
        aligner_hold_least = length;
      if (length > aligner_hold_most)
        aligner_hold_most = length;
    end
    else begin
      if (length < other_hold_least)
        other_hold_least = length;
      if (length > other_hold_most)
        other_hold_most = length;
    end
  endfunction

  // end of a dec_llr_ready stop: sense beats taken meanwhile, and whether rb_sense stopped
  function automatic void stop_edge(bit sense_ready);
    int accepted;
    if (stop_left == 0)
      return;
    if (!sense_ready)
      stop_stalled = 1'b1;
    stop_left--;
    if (stop_left > 0)
      return;
    accepted = sense_count - stop_sense;
    stops++;
    if (accepted > most_accepted_in_stop)
      most_accepted_in_stop = accepted;
    if (!stop_stalled && stop_length > longest_free_stop)
      longest_free_stop = stop_length;
    if (stop_stalled && stop_length < shortest_stalled_stop)
      shortest_stalled_stop = stop_length;
    if (trace)
      $display("dec_llr_ready low for %0d cycles: %0d sense beats taken, rb_sense_ready low %0d", stop_length, accepted, stop_stalled);
    if (stop_length >= STOP_MUST_STALL && !stop_stalled)
      fail_check($sformatf("rb_sense_ready stayed high through %0d cycles of dec_llr_ready low (%0d sense beats taken)", stop_length, accepted));
  endfunction

  // corrected-bit beat of the decoder model for edge E
  task automatic drive_decoder(int edge_number, bit last_leaves);
    int codeword;
    int code;
    int ready_count;
    dec_bit_valid = 1'b0;
    dec_bit_data = '0;
    dec_bit_last = 1'b0;
    dec_bit_fail = 1'b0;
    if (in_reset) begin
      if (hold_bit_valid) begin
        dec_bit_valid = 1'b1;
        dec_bit_data = random_64();
      end
      return;
    end
    if (hold_bit_valid) begin
      dec_bit_valid = 1'b1;
      dec_bit_data = random_64();
      return;
    end
    ready_count = done_count + (last_leaves ? 1 : 0);
    if (!dec_active && stray_left > 0) begin
      dec_bit_valid = 1'b1;
      dec_bit_data = random_64();
      dec_bit_last = (stray_left == 1);
      return;
    end
    if (!dec_active && dec_codeword < ready_count && !(pause_active && dec_codeword >= pause_limit) &&
        item_pointer > return_after[segment_base + dec_codeword]) begin
      codeword = segment_base + dec_codeword;
      if ((last_llr_edge[codeword] >= 0 ? last_llr_edge[codeword] : edge_number) + latency_of[codeword] <= edge_number &&
          edge_number > dec_end_edge + segment_return_gap[segment]) begin
        dec_active = 1'b1;
        dec_beat = 0;
        code = fail_code[codeword];
        dec_length = (code == 1) ? 1 : ((code >= 2 && code < 255) ? code - 1 : WORDS);
        if (end_beat[codeword] >= 0)
          dec_length = end_beat[codeword] + 1;
      end
    end
    if (!dec_active)
      return;
    if (segment_bit_gap[segment] != 0 && dec_beat > 0 && random_below(100) < segment_bit_gap[segment])
      return;
    codeword = segment_base + dec_codeword;
    code = fail_code[codeword];
    dec_bit_valid = 1'b1;
    dec_bit_data = bits_mem[codeword * WORDS + dec_beat];
    dec_bit_fail = (code == 1);
    dec_bit_last = (dec_beat == dec_length - 1) && (code != 255);
  endtask

  // decoder bookkeeping after a transfer at edge E
  function automatic void decoder_advance(int edge_number);
    int codeword;
    if (!dec_active) begin
      if (stray_left > 0)
        stray_left--;
      return;
    end
    codeword = segment_base + dec_codeword;
    dec_beat++;
    if (dec_beat == dec_length) begin
      even_end = (dec_length < WORDS && dec_length % 2 == 1);
      dec_active = 1'b0;
      dec_end_edge = edge_number;
      if (extra_beat[codeword])
        stray_left = 1;
      dec_codeword++;
    end
  endfunction

  // MAIN LOOP

  task automatic print_state(int edge_number);
    $display("STATE edge %0d segment %0d: items %0d/%0d pages %0d/%0d sense %0d llr %0d done %0d return %0d/%0d dec %0d active %0d pause %0d limit %0d waiting %0d idle %0d ready page %0d sense %0d llr valid %0d",
             edge_number, segment, item_pointer, item_end, page_pointer, page_end, sense_count, llr_count, done_count,
             return_codeword, return_beat, dec_codeword, dec_active, pause_active, pause_limit, packet_waiting,
             mirror_idle(edge_number), rb_page_ready, rb_sense_ready, dec_llr_valid);
  endtask

  // the mirror against the case's expected table once its training is done
  function automatic void check_case_table(int number, int edge_number);
    if (case_checked[number])
      return;
    case_checked[number] = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (table_at(e, edge_number + 1000, epoch) != signed6(case_table[number][e]))
        fail_check($sformatf("bench mirror: case %s entry %0d LLR %0d, table.hex has %0d", case_name[number], e,
                             table_at(e, edge_number + 1000, epoch), signed6(case_table[number][e])));
      if (zeros[e] != int'(case_counts[number][e][15:0]) || ones[e] != int'(case_counts[number][e][31:16]))
        fail_check($sformatf("bench mirror: case %s entry %0d counts {%0d, %0d}, counts.hex has {%0d, %0d}", case_name[number], e,
                             ones[e], zeros[e], case_counts[number][e][31:16], case_counts[number][e][15:0]));
    end
  endfunction

  task automatic run();
    int edge_number;
    bit page_transfer;
    bit sense_transfer;
    bit llr_transfer;
    bit bit_transfer;
    bit last_leaves;
    bit rst_sampled;
    int cycles;
    logic [191:0] sense_data;
    bit sense_cfg;
    bit sense_last;
    bit sense_ready;

    segment = 0;
    start_segment();
    // rst_n is low from time zero, so edge 1 is the first edge of the reset
    reset_left = segment_reset_edges[0] - 1;
    in_reset = 1'b1;
    reset_edge = 1;
    release_edge = -1;
    last_progress = 0;
    cycles = 0;
    seen_llr_valid = 1'b0;
    seen_llr_transfer = 1'b0;
    previous_llr_valid = 1'b0;
    previous_llr_ready = 1'b0;
    previous_llr_data = '0;
    previous_llr_last = 1'b0;
    hold_bit_valid = 1'b0;
    hold_bit_edge = 0;
    mirror_reset(0);

    while (!run_done) begin
      @(negedge clk);
      edge_number = posedges + 1;
      cycles++;

      // reset requests
      if (cut_pending && segment_cut_beat[segment] >= 0 && llr_count >= segment_cut_beat[segment] - 4 && !hold_bit_valid) begin
        hold_bit_valid = 1'b1;
        hold_bit_edge = edge_number;
      end
      if (cut_pending && (segment_cut_beat[segment] >= 0 ? llr_count >= segment_cut_beat[segment]
                                                        : sense_count >= segment_cut_sense[segment])) begin
        cut_pending = 1'b0;
        reset_left = segment_cut_length[segment];
        segment_over = 1'b1;
      end
      rst_n = (reset_left > 0) ? 1'b0 : 1'b1;
      if (reset_left > 0)
        reset_left--;

      // release of the decoder after a packet
      if (hold_watch && rb_sense_ready) begin
        hold_watch = 1'b0;
        release_countdown = RELEASE_MARGIN;
        if (hold_has_count && edge_number - hold_packet_edge > longest_hold_slice)
          longest_hold_slice = edge_number - hold_packet_edge;
        if (!hold_has_count && edge_number - hold_packet_edge > longest_hold_aligner)
          longest_hold_aligner = edge_number - hold_packet_edge;
        if (segment_hold_checked[segment] && edge_number - hold_packet_edge > (hold_has_count ? HOLD_SLICE : HOLD_ALIGNER))
          fail_check($sformatf("hold of %0d cycles after the packet accepted at edge %0d", edge_number - hold_packet_edge, hold_packet_edge));
        if (segment_hold_checked[segment] && hold_page_ready && !hold_has_count)
          note_hold(hold_has_aligner, edge_number - hold_packet_edge);
      end
      if (release_countdown > 0)
        release_countdown--;
      pause_active = packet_waiting || packet_cleared || hold_watch || release_countdown > 0;

      drive_page();
      drive_sense(edge_number);
      drive_llr_ready(edge_number);
      #(period_ns / 8.0);
      last_leaves = dec_llr_valid && dec_llr_ready && dec_llr_last && !in_reset && rst_n && edge_number > release_edge + 2;
      drive_decoder(edge_number, last_leaves);
      #(period_ns / 8.0);

      // transfers at edge E
      page_transfer = rb_page_valid && rb_page_ready;
      sense_transfer = rb_sense_valid && rb_sense_ready;
      sense_ready = rb_sense_ready;
      llr_transfer = dec_llr_valid && dec_llr_ready;
      bit_transfer = dec_bit_valid && dec_bit_ready;
      rst_sampled = !rst_n;
      sense_data = rb_sense_data;
      sense_cfg = rb_sense_cfg;
      sense_last = rb_sense_last;

      // reset window: nothing moves from R + 1 to E + 2
      if (in_reset || (release_edge >= 0 && edge_number <= release_edge + 2)) begin
        if (rb_page_ready || rb_sense_ready || dec_bit_ready || dec_llr_valid)
          fail_check($sformatf("ready or valid high %0d edges after reset sampled at %0d (page %0d sense %0d bit %0d llr %0d)",
                               edge_number - reset_edge, reset_edge, rb_page_ready, rb_sense_ready, dec_bit_ready, dec_llr_valid));
        page_transfer = 1'b0;
        sense_transfer = 1'b0;
        llr_transfer = 1'b0;
        bit_transfer = 1'b0;
      end
      else if (release_edge >= 0 && edge_number == release_edge + 3) begin
        if (!rb_page_ready || !rb_sense_ready || !dec_bit_ready)
          fail_check($sformatf("ready low at E + 3 after the reset released at %0d (page %0d sense %0d bit %0d)",
                               release_edge, rb_page_ready, rb_sense_ready, dec_bit_ready));
        $display("reset from edge %0d to %0d: transfers at E + 3 on rb_page %0d, rb_sense %0d, dec_bit %0d",
                 reset_edge, release_edge, page_transfer, sense_transfer, bit_transfer);
        if (hold_bit_valid && !(page_transfer && sense_transfer && bit_transfer))
          fail_check("no access on every port at E + 3");
      end
      else if (!rst_sampled && release_edge >= 0 && !dec_bit_ready)
        fail_check("dec_bit_ready low out of reset");

      // LLR beat held while not taken
      if (previous_llr_valid && !previous_llr_ready && !in_reset && !rst_sampled && edge_number > release_edge + 2) begin
        if (!dec_llr_valid)
          fail_check("dec_llr_valid dropped before the transfer");
        else if (dec_llr_data != previous_llr_data || dec_llr_last != previous_llr_last)
          fail_check("dec_llr_data or dec_llr_last changed before the transfer");
      end
      previous_llr_valid = dec_llr_valid && !in_reset && !rst_sampled;
      previous_llr_ready = dec_llr_ready;
      previous_llr_data = dec_llr_data;
      previous_llr_last = dec_llr_last;
      seen_llr_valid = dec_llr_valid;
      seen_llr_transfer = llr_transfer;

      if (page_transfer || sense_transfer || llr_transfer || bit_transfer)
        last_progress = edge_number;
      busy_run = (sense_transfer && !sense_cfg && bit_transfer) ? busy_run + 1 : 0;
      if (busy_run > longest_busy_run)
        longest_busy_run = busy_run;
      if (even_end && busy_run >= 2)
        busy_even_ends++;
      even_end = 1'b0;

      if (rst_sampled) begin
        // edge R or a later edge of the reset: transfers at R are lost
        if (!in_reset) begin
          in_reset = 1'b1;
          reset_edge = edge_number;
          if (segment_over && segment < segments) begin
            segment++;
            if (segment >= segments)
              run_done = 1'b1;
            else
              start_segment();
          end
        end
        hold_bit_valid = hold_bit_valid && !run_done;
        mirror_reset(edge_number);
        page_presented = 1'b0;
        sense_presented = 1'b0;
        dec_active = 1'b0;
        dec_codeword = 0;
        stray_left = 0;
        packet_waiting = 1'b0;
        packet_cleared = 1'b0;
        hold_watch = 1'b0;
        release_countdown = 0;
        previous_llr_valid = 1'b0;
        stop_left = 0;
        drain_left = 0;
        continue;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = edge_number;
      end

      // bookkeeping of the transfers, in port order
      if (page_transfer) begin
        note_page_beat(edge_number);
        page_presented = 1'b0;
        page_pointer++;
      end
      if (sense_transfer) begin
        sense_presented = 1'b0;
        if (sense_cfg) begin
          if (item_check_case[item_pointer] >= 0)
            check_case_table(item_check_case[item_pointer], edge_number);
          mirror_config(sense_data, sense_last, edge_number);
          if (sense_last) begin
            packet_cleared = 1'b0;
            hold_watch = 1'b1;
            hold_packet_edge = edge_number;
            hold_has_count = packet_has_count;
            hold_has_aligner = packet_has_aligner && !packet_has_other;
            hold_page_ready = (page_pointer >= (segment_base + sense_count / WORDS + 1) * WORDS);
            packets_sent++;
            if (hold_page_ready)
              packets_page_ready++;
          end
        end
        else begin
          if (item_index[item_pointer] != segment_base * WORDS + sense_count)
            fail_check("bench: sense stream out of step");
          if (packet_cleared) begin
            packet_cleared = 1'b0;
            hold_watch = 1'b1;
            hold_packet_edge = edge_number;
            hold_has_count = 1'b0;
            hold_has_aligner = 1'b0;
            hold_page_ready = 1'b0;
          end
          mirror_sense(edge_number);
        end
        item_pointer++;
      end
      if (llr_transfer)
        mirror_llr(dec_llr_data, dec_llr_last, edge_number);
      stop_edge(sense_ready);
      if (bit_transfer) begin
        if (hold_bit_valid && release_edge > hold_bit_edge)
          hold_bit_valid = 1'b0;
        else if (!hold_bit_valid)
          decoder_advance(edge_number);
        mirror_return(dec_bit_data, dec_bit_last, dec_bit_fail, edge_number);
      end
      meet_before_loop(edge_number);
      mirror_loop(edge_number);
      meet_after_loop(edge_number, llr_transfer && dec_llr_last, bit_transfer);

      // end of a segment
      if (!segment_over && item_pointer >= item_end && page_pointer >= page_end &&
          llr_count == sense_count && return_codeword * WORDS >= sense_count &&
          !dec_active && stray_left == 0 && mirror_idle(edge_number) && !hold_watch && release_countdown == 0) begin
        idle_after_segment++;
        if (idle_after_segment > 8) begin
          segment_over = 1'b1;
          if (segment + 1 < segments)
            reset_left = segment_reset_edges[segment + 1];
          else begin
            run_done = 1'b1;
            run_finished = 1'b1;
          end
        end
      end

      if (trace && edge_number % 200 == 0)
        print_state(edge_number);
      if (edge_number - last_progress > WATCHDOG_CYCLES) begin
        fail_check("watchdog: no transfer for too long");
        print_state(edge_number);
        run_done = 1'b1;
      end
      if (cycles > RUN_LIMIT_CYCLES) begin
        fail_check("run limit reached");
        print_state(edge_number);
        run_done = 1'b1;
      end
      if (errors > MAX_ERRORS)
        run_done = 1'b1;
    end
  endtask

  // FIGURES AND VERDICT

  function automatic void report();
    int loop_figure;
    int interval;
    int worst;
    int pairs;
    worst = 0;
    pairs = 0;
    report_late_writes();
    for (int k = 1; k < codewords; k++)
      if (rate_counted[k]) begin
        if (last_llr_edge[k] < 0 || last_llr_edge[k - 1] < 0)
          continue;
        interval = last_llr_edge[k] - last_llr_edge[k - 1];
        pairs++;
        if (interval > worst)
          worst = interval;
      end
    $display("checked %0d LLRs, %0d events sampled, %0d dropped by generation (%0d older than the generation before), shortest acceptance to LLR transfer %0d",
             checked_lookups, events_sent, events_dropped, stale_dropped, shortest_llr_delay);
    if (packets_sent > 0)
      $display("%0d packets, %0d with the next page set already sent; longest ready low after a packet: %0d (COUNT), %0d (other)",
               packets_sent, packets_page_ready, longest_hold_slice, longest_hold_aligner);
    $display("LLRs equal to the table at acceptance + LOOKUP_LATENCY: %0d of %0d", exact_lookups, checked_lookups);
    if (aligner_hold_most >= 0)
      $display("hold of an aligner-only packet with the next page set sent: %0d to %0d cycles", aligner_hold_least, aligner_hold_most);
    if (other_hold_most >= 0) begin
      $display("hold of another packet without a COUNT write: %0d to %0d cycles", other_hold_least, other_hold_most);
      if (aligner_hold_most >= 0 && (other_hold_least < aligner_hold_least || other_hold_most > aligner_hold_most))
        fail_check("a packet without a COUNT write is not held as an aligner-only packet");
    end
    $display("longest run of edges with both a sense beat and a return beat: %0d; returns ending early on an even beat inside such a run: %0d",
             longest_busy_run, busy_even_ends);
    if (stops > 0)
      $display("%0d stops of dec_llr_ready: longest with rb_sense_ready high %0d cycles, shortest that stopped rb_sense %0d, at most %0d sense beats taken in one",
               stops, longest_free_stop, shortest_stalled_stop, most_accepted_in_stop);
    if (pairs > 0) begin
      $display("largest interval between last LLR beats over %0d codewords: %0d cycles", pairs, worst);
      if (test_name == "workload")
        $display("FIGURE cycles_per_codeword %0d", worst);
      if (worst > WORDS)
        fail_check($sformatf("rate: %0d cycles between codewords, over %0d", worst, WORDS));
    end
    else if (test_name == "workload" || test_name == "offsets" || test_name == "decoder_latency")
      fail_check("no codeword pair to measure the rate on");
    if (test_name == "workload") begin
      if (loop_change_accept >= 0) begin
        $display("update loop: return beat at edge %0d, first sense beat to see the change accepted at edge %0d, the one before at %0d",
                 loop_trigger_edge, loop_change_accept, loop_change_before);
        if (loop_change_before != loop_change_accept - 1)
          fail_check("update loop: the sense beats around the change were not accepted on successive edges");
        loop_figure = loop_change_accept + LOOKUP_LATENCY - 1 - (loop_trigger_edge + 5);
        $display("FIGURE update_loop_cycles %0d", loop_figure);
        if (loop_figure != 10)
          fail_check($sformatf("update loop writes the tables at loop cycle %0d, not 10", loop_figure));
      end
      else
        fail_check($sformatf("update loop not measured (trigger edge %0d)", loop_trigger_edge));
    end
    check_meets();
    if (test_name == "generation" && (final_probes < segments || final_checks != final_probes))
      fail_check($sformatf("%0d of %0d segments checked at their end", final_checks, segments));
    if (test_name == "decoder_latency" && run_finished)
      for (int n = 0; n < segments; n++)
        check_decoder_rate(n);

    // every codeword of every segment that no reset cut short has left
    if (!run_finished)
      fail_check("run ended early");
    for (int n = 0; n < segments; n++)
      if (segment_cut_beat[n] < 0 && segment_cut_sense[n] < 0)
        for (int k = segment_first_codeword[n]; k < segment_first_codeword[n + 1]; k++)
          if (last_llr_edge[k] < 0) begin
            fail_check($sformatf("codeword %0d of segment %0d never left", k - segment_first_codeword[n], n));
            break;
          end
  endfunction

  function automatic void verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
  endfunction

  // Figures and verdict are printed from a final block, because Verilator read
  // stale counters in the initial block after the timed run task returned.
  final begin
    report();
    verdict();
  end

  function automatic void initialize();
    rst_n = 1'b0;
    rb_page_valid = 1'b0;
    rb_page_data = '0;
    rb_page_last = 1'b0;
    rb_sense_valid = 1'b0;
    rb_sense_data = '0;
    rb_sense_cfg = 1'b0;
    rb_sense_last = 1'b0;
    dec_llr_ready = 1'b0;
    dec_bit_valid = 1'b0;
    dec_bit_data = '0;
    dec_bit_last = 1'b0;
    dec_bit_fail = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    codewords = 0;
    items = 0;
    records = 0;
    segments = 0;
    cases = 0;
    run_done = 1'b0;
    probe_y_codeword = -1;
    probe_z_codeword = -1;
    loop_trigger_edge = -1;
    loop_old_value = 0;
    loop_change_accept = -1;
    loop_change_before = -1;
    exact_lookups = 0;
    checked_lookups = 0;
    shortest_llr_delay = 1 << 30;
    run_finished = 1'b0;
    events_sent = 0;
    events_dropped = 0;
    stale_dropped = 0;
    final_probes = 0;
    final_checks = 0;
    pause_limit = 0;
    hold_packet_edge = 0;
    hold_has_count = 1'b0;
    longest_hold_slice = 0;
    longest_hold_aligner = 0;
    packets_sent = 0;
    packets_page_ready = 0;
    aligner_hold_least = 1 << 30;
    aligner_hold_most = -1;
    other_hold_least = 1 << 30;
    other_hold_most = -1;
    stop_left = 0;
    stop_beat = -1;
    drain_left = 0;
    drain_beat = -1;
    stops = 0;
    longest_free_stop = 0;
    shortest_stalled_stop = 1 << 30;
    most_accepted_in_stop = 0;
    busy_run = 0;
    longest_busy_run = 0;
    even_end = 1'b0;
    busy_even_ends = 0;
    segment_first_item[0] = 0;
    segment_first_codeword[0] = 0;
    for (int i = 0; i < MAX_BEATS; i++)
      accept_edge[i] = 0;
  endfunction

  initial begin
    initialize();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, %0d table entries, clock %0f ns", test_name, ENTRIES, period_ns);
    build_test();
    if (errors == 0 && segments > 0)
      run();
    $finish;
  end

endmodule
