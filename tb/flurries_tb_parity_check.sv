// Segment parity wait at the partition ports

module flurries_tb_parity_check (
  input logic         clk,
  input logic         rerank_rst_n,
  input logic [3:0]   slice_rst_n,

  // slice ports
  input logic [3:0]   fill_valid,
  input logic [11:0]  fill_target,
  input logic [3:0]   cmd_valid,
  input logic [43:0]  cmd_op,
  input logic [3:0]   status_busy,
  input logic [7:0]   status_pending,
  input logic [3:0]   cand_valid,
  input logic [159:0] cand_data,

  // re-rank ports
  input logic         rerank_cand_valid,
  input logic         rerank_cand_ready,
  input logic [52:0]  rerank_cand_data,
  input logic         rerank_cmd_valid,
  input logic [1:0]   rerank_cmd_op,

  // stream input, for the segment numbers
  input logic         fabric_clk,
  input logic         fabric_rst_n,
  input logic [15:0]  s_axis_header,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready
);

  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [2:0] TARGET_FACTORS = 3'd3;
  localparam int MOST_PASSES = 64;
  localparam int KEYS = 4 * 4 * 64 * 16 * 2;

  // set by a run that must see the wait at least once
  bit wait_required = 0;

  int errors = 0;
  longint cycle = 0;

  // totals over the run
  int starts_checked = 0;
  int reloads_checked = 0;
  int waits_exercised = 0;
  longint longest_wait = 0;
  longint words_sent = 0;
  longint words_taken = 0;

  // a slice word not yet taken by the re-rank
  typedef struct {
    int          pass;
    logic [25:0] lower_bound;
  } word_t;

  // batch state, cleared by BEGIN and by any reset
  word_t  open_words[KEYS][$];
  bit     batch_clean = 1;
  int     passes = 0;
  int     latest_of_parity[2] = '{-1, -1};
  longint last_pending_cycle[2] = '{-1, -1};
  longint reload_cycle[MOST_PASSES] = '{default: -1};
  longint start_cycle[MOST_PASSES];
  longint scan_end_cycle[MOST_PASSES];
  bit     busy_seen[MOST_PASSES];
  int     sent[MOST_PASSES];
  int     taken[MOST_PASSES];
  int     taken_at_scan_end[MOST_PASSES];
  longint last_taken_cycle[MOST_PASSES];
  logic [7:0] pending_at_scan_end[MOST_PASSES];
  int     segments_at_scan_end[MOST_PASSES];

  // segment numbers in packet order since the last BEGIN taken on the stream
  logic [11:0] segment_numbers[$];
  bit          first_beat = 1;

  // print the first failures only
  localparam int PRINTED_FAILURES = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_FAILURES) $display("BENCH FAIL %0t parity wait: %s", $realtime, message);
    if (errors == PRINTED_FAILURES) $display("%0t parity wait: further failures are counted only", $realtime);
  endfunction

  function automatic int word_key(int slice, logic [1:0] lane, logic [5:0] slot, logic [3:0] query, logic parity);
    return (((slice * 4 + int'(lane)) * 64 + int'(slot)) * 16 + int'(query)) * 2 + int'(parity);
  endfunction

  function automatic logic [3:0] pending_of(logic [7:0] pending, logic parity);
    logic [3:0] slices;
    for (int slice = 0; slice < 4; slice++) slices[slice] = pending[slice*2 + int'(parity)];
    return slices;
  endfunction

  task automatic clear_batch();
    if (batch_clean) return;
    for (int key = 0; key < KEYS; key++) open_words[key].delete();
    passes = 0;
    latest_of_parity = '{-1, -1};
    last_pending_cycle = '{-1, -1};
    reload_cycle[0] = -1;
    batch_clean = 1;
  endtask

  // record SEGMENT headers
  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      first_beat = 1;
      segment_numbers.delete();
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (first_beat && s_axis_header[3:0] == 4'd4) segment_numbers.delete();
      if (first_beat && s_axis_header[3:0] == 4'd3) segment_numbers.push_back(s_axis_header[15:4]);
      first_beat = s_axis_tlast;
    end
  end

  // Sample in the middle of the core cycle, where every port register output is settled
  always @(negedge clk) begin
    bit         in_reset;
    bit         clear;
    logic [3:0] starting;
    logic [3:0] reloading;
    cycle++;
    in_reset = rerank_rst_n !== 1'b1 || slice_rst_n !== 4'hF;
    clear = rerank_cmd_valid === 1'b1 && rerank_cmd_op == COMMAND_CLEAR;
    if (in_reset || clear) begin
      clear_batch();
    end else begin

      // slice words, which leave the slice ahead of any START now at its port
      for (int slice = 0; slice < 4; slice++) begin
        if (cand_valid[slice]) take_word(slice, cand_data[slice*40 +: 40]);
      end

      // work of each parity still in a slice
      for (int parity = 0; parity < 2; parity++) begin
        if (pending_of(status_pending, 1'(parity)) != '0) last_pending_cycle[parity] = cycle;
      end

      // the first code or factor write after a START belongs to the next segment's reload
      for (int slice = 0; slice < 4; slice++) reloading[slice] = fill_valid[slice] && fill_target[slice*3 +: 3] <= TARGET_FACTORS;
      if (reloading != '0 && passes < MOST_PASSES && reload_cycle[passes] < 0) check_reload(passes);

      // pass starts
      for (int slice = 0; slice < 4; slice++) starting[slice] = cmd_valid[slice] && cmd_op[slice*11 +: 2] == OP_START;
      if (starting != '0) check_start(starting);

      // end of the latest pass's scan
      if (passes > 0) watch_scan(passes - 1);

      // candidates taken by the re-rank
      if (rerank_cand_valid && rerank_cand_ready) take_candidate();
    end
  end

  // keep a slice word until the re-rank takes it
  task automatic take_word(int slice, logic [39:0] word);
    int pass;
    pass = latest_of_parity[word[12]];
    if (pass < 0) begin
      fail($sformatf("slice %0d sent a word of parity %0d before any pass of that parity", slice, word[12]));
      return;
    end
    open_words[word_key(slice, word[5:4], word[11:6], word[3:0], word[12])].push_back('{pass: pass, lower_bound: word[38:13]});
    sent[pass]++;
    words_sent++;
  endtask

  // The reload of the segment of pass k begins only after the wait, so no work of pass k-2
  // may be left in a slice then.
  task automatic check_reload(int pass);
    logic parity;
    parity = 1'(pass % 2);
    reload_cycle[pass] = cycle;
    reloads_checked++;
    if (pending_of(status_pending, parity) != '0)
      fail($sformatf("reload of pass %0d (parity %0d) began while slices %b still hold parity %0d work", pass, parity,
                     pending_of(status_pending, parity), parity));
  endtask

  task automatic check_start(logic [3:0] starting);
    int         pass;
    logic       parity;
    logic [3:0] parities;
    pass = passes;
    for (int slice = 0; slice < 4; slice++) parities[slice] = cmd_op[slice*11 + 2];
    parity = parities[0];
    if (starting != 4'hF) fail($sformatf("pass %0d START reached slices %b only, not all four in one cycle", pass, starting));
    if (parities != {4{parity}}) fail($sformatf("pass %0d START with parities %b across the slices", pass, parities));
    if (parity != 1'(pass % 2)) fail($sformatf("pass %0d of the batch started with parity %0d", pass, parity));
    if (pass >= MOST_PASSES) begin
      fail($sformatf("more than %0d passes in one batch", MOST_PASSES));
      return;
    end
    if (reload_cycle[pass] < 0) fail($sformatf("pass %0d started without a reload", pass));

    // the earlier pass of this parity must be gone from every slice
    if (pending_of(status_pending, parity) != '0)
      fail($sformatf("pass %0d (parity %0d) started while slices %b still hold parity %0d work", pass, parity,
                     pending_of(status_pending, parity), parity));
    if (status_busy != '0) fail($sformatf("pass %0d started while slices %b still scan", pass, status_busy));

    if (pass >= 2) report_wait(pass, parity);

    batch_clean = 0;
    passes = pass + 1;
    latest_of_parity[parity] = pass;
    start_cycle[pass] = cycle;
    scan_end_cycle[pass] = -1;
    busy_seen[pass] = 0;
    sent[pass] = 0;
    taken[pass] = 0;
    last_taken_cycle[pass] = -1;
    if (pass + 1 < MOST_PASSES) reload_cycle[pass+1] = -1;
    starts_checked++;
  endtask

  // note when the scan of a pass has ended in every slice
  task automatic watch_scan(int pass);
    if (scan_end_cycle[pass] >= 0) return;
    if (status_busy != '0) begin
      busy_seen[pass] = 1;
    end else if (busy_seen[pass]) begin
      scan_end_cycle[pass] = cycle;
      pending_at_scan_end[pass] = status_pending;
      segments_at_scan_end[pass] = segment_numbers.size();
      taken_at_scan_end[pass] = pass >= 1 ? taken[pass-1] : 0;
    end
  endtask

  // The SEGMENT of pass k could go ahead once pass k-1 has ended its scan. If work of pass
  // k-2 is still in a slice or in the top then, it must wait for that work. Work in the top is
  // seen only when it reaches the re-rank, so a candidate dropped there as stale is not counted.
  task automatic report_wait(int pass, logic parity);
    longint ready;
    longint last_seen;
    int     late_taken;
    bit     packet_ready;
    string  note;
    ready = scan_end_cycle[pass-1];
    if (ready < 0) begin
      fail($sformatf("pass %0d started before the scan of pass %0d was seen to end", pass, pass - 1));
      return;
    end
    packet_ready = segments_at_scan_end[pass-1] > pass;
    late_taken = taken[pass-2] - taken_at_scan_end[pass-1];
    last_seen = last_taken_cycle[pass-2];
    if (last_pending_cycle[parity] > last_seen) last_seen = last_pending_cycle[parity];
    if (packet_ready && last_seen >= ready) begin
      waits_exercised++;
      if (last_seen - ready > longest_wait) longest_wait = last_seen - ready;
      $display("%0t parity wait: pass %0d (parity %0d) waited on pass %0d, last seen %0d cycles after pass %0d ended its scan (slices %b pending at that end, %0d of its %0d candidates taken by the re-rank later); reload began %0d and START %0d cycles after that end",
               $realtime, pass, parity, pass - 2, last_seen - ready, pass - 1,
               pending_of(pending_at_scan_end[pass-1], parity), late_taken, sent[pass-2], reload_cycle[pass] - ready,
               cycle - ready);
    end else begin
      note = packet_ready ? "" : ", and its SEGMENT packet came later";
      $display("%0t parity wait: pass %0d (parity %0d) found pass %0d gone when pass %0d ended its scan%s", $realtime,
               pass, parity, pass - 2, pass - 1, note);
    end
  endtask

  // Match a re-rank candidate to the slice word it came from. A pass stays live until the
  // reload of the next segment of its parity begins. The oldest word of a live pass with the
  // same fields and segment is taken first. A word of a pass that is no longer live shows a
  // failed wait, and so does a word named by another segment than its pass's.
  task automatic take_candidate();
    logic [3:0]  query;
    logic [11:0] segment;
    logic [9:0]  index;
    logic [25:0] lower_bound;
    int          rank;
    int          best_rank;
    int          best_key;
    int          best_position;
    int          pass;
    int          key;
    query = rerank_cand_data[3:0];
    segment = rerank_cand_data[15:4];
    index = rerank_cand_data[25:16];
    lower_bound = rerank_cand_data[51:26];

    // rank 0: live and named right, 1: live, 2: no longer live
    best_rank = 3;
    best_key = 0;
    best_position = 0;
    for (int parity = 0; parity < 2; parity++) begin
      key = word_key(int'(index[9:8]), index[7:6], index[5:0], query, 1'(parity));
      for (int position = 0; position < open_words[key].size(); position++) begin
        if (open_words[key][position].lower_bound == lower_bound) begin
          pass = open_words[key][position].pass;
          rank = superseded(pass) ? 2 : pass < segment_numbers.size() && segment_numbers[pass] == segment ? 0 : 1;
          if (rank < best_rank || rank == best_rank && pass < open_words[best_key][best_position].pass) begin
            best_rank = rank;
            best_key = key;
            best_position = position;
          end
        end
      end
    end
    if (best_rank == 3) begin
      fail($sformatf("re-rank took query %0d segment %h index %0d LB %0d, which no slice sent in this batch", query,
                     segment, index, lower_bound));
      return;
    end
    pass = open_words[best_key][best_position].pass;
    open_words[best_key].delete(best_position);
    taken[pass]++;
    last_taken_cycle[pass] = cycle;
    words_taken++;

    if (best_rank == 2)
      fail($sformatf("re-rank took query %0d index %0d of pass %0d, named segment %h, after the reload of pass %0d of the same parity began at cycle %0d",
                     query, index, pass, segment, pass + 2, reload_cycle[pass+2]));
    else if (pass >= segment_numbers.size())
      fail($sformatf("pass %0d has no SEGMENT packet on the stream", pass));
    else if (best_rank == 1)
      fail($sformatf("re-rank took query %0d index %0d of pass %0d named segment %h, expected %h", query, index, pass,
                     segment, segment_numbers[pass]));
  endtask

  // the reload of the next segment of the same parity has begun
  function automatic bit superseded(int pass);
    return pass + 2 <= passes && pass + 2 < MOST_PASSES && reload_cycle[pass+2] >= 0;
  endfunction

  // report, and fail a run that had to show the wait but never did
  task automatic finish();
    $display("%0t parity wait: %0d pass starts and %0d reloads checked, %0d waits exercised (longest %0d cycles), %0d slice words, %0d taken by the re-rank, %0d errors",
             $realtime, starts_checked, reloads_checked, waits_exercised, longest_wait, words_sent, words_taken, errors);
    if (starts_checked == 0) fail("no pass start reached the check");
    if (wait_required && waits_exercised == 0) fail("the run never made a segment wait for its parity");
  endtask

endmodule
