// Cluster top-level testbench

`timescale 1ns/1ps

module flurries_tb;
  import flurries_tb_pkg::*;

  // clocks and resets
  logic clk_fabric = 1'b0;
  logic clk_ref = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  realtime fabric_period = 1.0;
  realtime ref_period = 10.0;
  realtime ref_phase = 0.0;

  // stream input
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  // stream output
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  // read manager
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // test pins held in functional mode
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  flurries_top dut (
    .clk_fabric    (clk_fabric),
    .clk_ref       (clk_ref),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // interface models
  flurries_tb_stream_source source (
    .clk    (clk_fabric),
    .rst_n  (fabric_rst_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  flurries_tb_stream_sink sink (
    .clk    (clk_fabric),
    .rst_n  (fabric_rst_n),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  flurries_tb_axi_memory memory (
    .clk        (clk_fabric),
    .rst_n      (fabric_rst_n),
    .core_rst_n (core_rst_n),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  // protocol checkers
  flurries_tb_stream_check #(.WIDTH(128), .NAME("s_axis")) input_check (
    .clk    (clk_fabric),
    .rst_n  (fabric_rst_n),
    .tdata  (s_axis_tdata),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  flurries_tb_stream_check #(.WIDTH(64), .NAME("m_axis")) output_check (
    .clk    (clk_fabric),
    .rst_n  (fabric_rst_n),
    .tdata  (m_axis_tdata),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  flurries_tb_ingress_check ingress_check (
    .clk        (clk_fabric),
    .rst_n      (fabric_rst_n),
    .core_rst_n (core_rst_n),
    .tdata      (s_axis_tdata),
    .tlast      (s_axis_tlast),
    .tvalid     (s_axis_tvalid),
    .tready     (s_axis_tready)
  );

  flurries_tb_egress_check egress_check (
    .clk         (clk_fabric),
    .rst_n       (fabric_rst_n),
    .core_rst_n  (core_rst_n),
    .clock_stops (ingress_check.configs),
    .tdata       (m_axis_tdata),
    .tlast       (m_axis_tlast),
    .tvalid      (m_axis_tvalid),
    .tready      (m_axis_tready)
  );

  flurries_tb_read_check read_check (
    .clk     (clk_fabric),
    .rst_n   (fabric_rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // clocks
  initial begin
    forever #(fabric_period / 2) clk_fabric = ~clk_fabric;
  end

  initial begin
    #(ref_phase);
    forever #(ref_period / 2) clk_ref = ~clk_ref;
  end

  // bench state
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state;
  int errors = 0;
  realtime time_limit = 200000.0;
  logic [127:0] query_beats[0:QUERIES*97-1];
  logic [63:0] expected[0:QUERIES*LIST_DEPTH-1];
  int packets_expected = 0;

  // The short segment with 32 codes fills every list with far codes at rank 16, whose
  // distances lie between 2^23 and 2^24. The top checks a candidate up to about ten inserts
  // ahead, so the last codes still meet that bound and several of them enter the lists.
  localparam int SHORT_FULL_COUNT = 32;

  // Codes of segment 2d1 that the model drops on a fetch error, for queries 0 and 1
  localparam int FETCH_ERROR_INDICES[2] = '{0, 1};

  // Beats of an unknown packet type that fill the input crossing exactly while the core waits
  // with one SEGMENT taken and the next one read ahead.
  localparam int CROSSING_FILL = 64;

  // Under heavy read stalls the last pass can reach a query before the inserts of the earlier
  // passes have lowered its bound, so only a range of forwarded counts is checked there.
  bit exact_forwarding = 1;

  // Vector fetches of every pass are compared with the model in runs without resets, since a
  // reset leaves the fetches of an abandoned batch in the memory's counts.
  bit fetch_check = 0;
  localparam int MOST_PASSES = 4;
  localparam logic [7:0] FETCH_UNCHECKED = 8'hFF;
  localparam logic [7:0] FETCH_MISSING = 8'hFE;
  logic [7:0] expected_fetches[0:MOST_PASSES*CODES_PER_SEGMENT-1];

  // The margin pass needs the final bounds of the passes before it. The last of their vector
  // beats must arrive this many fabric cycles before the margin segment's reload ends, which
  // covers the distance pipeline, the list insert and the bound broadcast.
  localparam int MARGIN_SETTLE = 64;

  // QUERY packets cut inside the INT8 part, as a number of INT8 beats for queries 0, 5, 10 and 15
  localparam int INT8_CUTS[4] = '{1, 16, 31, 63};

  // CONFIG settings of the lock sweep, 1.05 GHz and 133 MHz
  localparam logic [23:0] DIVIDER_SECOND = 24'h000542;
  localparam logic [23:0] DIVIDER_SLOW = 24'h000103;

  // The probe behind the second CONFIG of a lock trial is two QUERY packets. Their 194 beats pass
  // the port in about two cycles a beat while the core runs near 1 GHz, and in 15 or more once the
  // input crossing is full at 133 MHz or in bypass.
  localparam int PROBE_PACKETS = 2;
  localparam int PROBE_CYCLES = 4 * 97 * PROBE_PACKETS;

  // read latency that keeps a reload's bursts outstanding across a restart
  localparam int LONG_LATENCY = 5000;

  function automatic int unsigned draw();
    random_state = next_state(random_state);
    return mix32(random_state);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %0t %s", $realtime, message);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + sink.errors + memory.errors + input_check.errors + output_check.errors + ingress_check.errors
           + egress_check.errors + read_check.errors;
  endfunction

  // report the verdict once
  bit finished = 0;
  bit bench_ready = 0;

  task automatic finish_run();
    int count;
    if (finished) forever #1000.0;
    finished = 1;
    count = total_errors();
    $display("%0t run %s ended: %0d errors, %0d packets, %0d read bursts, %0d vector fetches", $realtime, test_name,
             count, sink.packets_done, memory.bursts_accepted, memory.vector_bursts);
    if (count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", count);
    $finish;

    // park the calling process until the simulation stops
    forever #1000.0;
  endtask

  // stop early once a run has clearly failed
  always @(posedge clk_fabric) begin
    if (total_errors() > 40) begin
      $display("BENCH FAIL too many errors, run stopped");
      finish_run();
    end
  end

  // progress every 10 us
  initial begin
    forever begin
      #10000.0;
      $display("%0t progress: %0d stream beats in, %0d read bursts, %0d read beats, %0d vector fetches, %0d packets out (arvalid %b rvalid %b rready %b, %0d bursts open)",
               $realtime, source.beats_accepted, memory.bursts_accepted, memory.beats_returned, memory.vector_bursts,
               sink.packets_done, m_axi_arvalid, m_axi_rvalid, m_axi_rready, memory.outstanding());
    end
  end

  // watchdog
  initial begin
    #1;
    #(time_limit);
    fail($sformatf("watchdog: run %s still going after %0t", test_name, $realtime));
    finish_run();
  end

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // read a case file, failing when it is missing
  task automatic require_file(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", name));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_queries();
    string name;
    name = "tests/cases/queries.hex";
    require_file(name);
    for (int beat = 0; beat < QUERIES * 97; beat++) query_beats[beat] = '1;
    $readmemh(name, query_beats);
    for (int query = 0; query < QUERIES; query++) begin
      if (query_beats[97 * query][3:0] != TYPE_QUERY || query_beats[97 * query][7:4] != 4'(query)
          || query_beats[97 * query + 96] == '1) begin
        fail($sformatf("%s: packet of query %0d malformed", name, query));
        finish_run();
      end
      for (int i = 0; i < DIMS; i++) query_value[query][i] = $signed(query_beats[97 * query + 33 + i / 16][8 * (i % 16) +: 8]);
    end
    check_query_packets();
  endtask

  // check the planes and constants of each packet against its INT8 vector
  task automatic check_query_packets();
    for (int query = 0; query < QUERIES; query++) begin
      longint qn2;
      longint qsum;
      longint rsum;
      longint root;
      logic [127:0] header;
      qn2 = 0;
      qsum = 0;
      rsum = 0;
      for (int i = 0; i < DIMS; i++) begin
        int value;
        int shifted;
        value = int'(query_value[query][i]);
        shifted = (value + 128) >> 4;
        qn2 += value * value;
        qsum += value;
        rsum += (value + 128) & 15;
        for (int plane = 0; plane < 4; plane++) begin
          if (query_beats[97 * query + 1 + (i / 256) * 8 + ((i / 128) % 2) * 4 + plane][i % 128] != shifted[plane]) begin
            fail($sformatf("query %0d plane %0d bit of element %0d", query, plane, i));
            finish_run();
          end
        end
      end
      root = 0;
      while (root * root < qn2) root++;
      header = query_beats[97 * query];
      if (header[36:12] != 25'(qn2) || header[54:37] != 18'(qsum) || header[68:55] != 14'(rsum)
          || header[81:69] != 13'(root)) begin
        fail($sformatf("query %0d constants in the packet", query));
        finish_run();
      end
    end
    $display("%0t queries loaded and checked", $realtime);
  endtask

  // Keep the element count in a variable, so the compiler does not unroll the loop below.
  int element_count = DIMS;

  function automatic longint code_distance(logic [11:0] segment, int index, int query);
    longint total;
    int i;
    total = 0;
    i = 0;
    while (i < element_count) begin
      int difference;
      difference = int'(code_element(segment, index, i)) - int'(query_value[query][i]);
      total += difference * difference;
      i++;
    end
    return total;
  endfunction

  // Exact top-16 lists of one segment, computed here from the data formulas. Only slice 0
  // lane 0 is used, so the count must stay within 64 codes. The lists are computed before the
  // result is checked, and load_expected leaves them in place.
  task automatic compute_expected(logic [11:0] segment, int count);
    logic [63:0] entries[$];
    $display("%0t computing the lists of segment %h with %0d codes", $realtime, segment, count);
    for (int query = 0; query < QUERIES; query++) begin
      entries.delete();
      for (int slot = 0; slot < count; slot++)
        entries.push_back(list_entry(26'(code_distance(segment, slot, query)), segment, 10'(slot), 1'b0));
      entries.sort(entry) with (entry_key(entry));
      for (int rank = 0; rank < LIST_DEPTH; rank++)
        expected[query * LIST_DEPTH + rank] = rank < entries.size() ? entries[rank] : 64'h0;
    end
  endtask

  task automatic load_expected(string case_name);
    string name;
    if (case_name == "short_full" || case_name == "single") return;
    name = {"tests/cases/", case_name, "_lists.hex"};
    require_file(name);
    for (int entry = 0; entry < QUERIES * LIST_DEPTH; entry++) expected[entry] = '1;
    $readmemh(name, expected);
    for (int entry = 0; entry < QUERIES * LIST_DEPTH; entry++) begin
      if (expected[entry] == '1) begin
        fail($sformatf("%s: entry %0d missing", name, entry));
        finish_run();
      end
    end
  endtask

  // packets
  task automatic send_config();
    source.push(config_beat(DIVIDER_DEFAULT, 1'b0, 1'b0), 1'b1);
  endtask

  task automatic send_queries();
    for (int beat = 0; beat < QUERIES * 97; beat++) source.push(query_beats[beat], beat % 97 == 96);
  endtask

  // Load every query slot with the next query's vector before a reset. A QUERY packet lost
  // across the reset then leaves the wrong vector behind instead of an identical copy.
  task automatic send_rotated_queries();
    for (int query = 0; query < QUERIES; query++) begin
      for (int beat = 0; beat < 97; beat++) begin
        logic [127:0] data;
        data = query_beats[97 * ((query + 1) % QUERIES) + beat];
        if (beat == 0) data[7:4] = 4'(query);
        source.push(data, beat == 96);
      end
    end
  endtask

  task automatic send_command(logic [3:0] kind);
    source.push(command_beat(kind), 1'b1);
  endtask

  // register a segment with the memory and send its packet
  task automatic send_segment(logic [11:0] number, int count);
    logic [255:0] rows[0:64*3-1];
    logic [255:0] factors[0:64*LANES-1];
    string name;
    name = $sformatf("tests/cases/factors_%03h.hex", number);
    require_file(name);

    // read up to three lanes of rows and insist on exactly LANES
    for (int row = 0; row < 64 * 3; row++) rows[row] = '1;
    $readmemh(name, rows);
    for (int row = 0; row < 64 * 3; row++) begin
      if ((rows[row] == '1) != (row >= 64 * LANES)) begin
        fail($sformatf("%s does not hold %0d rows", name, 64 * LANES));
        finish_run();
      end
      if (row < 64 * LANES) factors[row] = rows[row];
    end
    void'(memory.register_segment(segment_base(number), number, count, factors));
    source.push(segment_beat(number, 12'(count), segment_base(number)), 1'b1);
  endtask

  // segments of each case, in order
  task automatic case_segments(string case_name, output logic [11:0] numbers[$], output int counts[$]);
    numbers.delete();
    counts.delete();
    case (case_name)
      "workload": begin
        numbers = '{12'h100, 12'h201, 12'h202};
        counts = '{CODES_PER_SEGMENT, CODES_PER_SEGMENT, CODES_PER_SEGMENT};
      end
      "ties": begin
        numbers = '{12'h1a0, 12'h3a1, 12'h3a0, 12'h3a2};
        counts = '{CODES_PER_SEGMENT, CODES_PER_SEGMENT, 100, CODES_PER_SEGMENT};
      end
      "flood": begin
        numbers = '{12'h1b0, 12'h4b0, 12'h2b1, 12'h2b2};
        counts = '{CODES_PER_SEGMENT, CODES_PER_SEGMENT, CODES_PER_SEGMENT, CODES_PER_SEGMENT};
      end
      "short": begin
        numbers = '{12'h2c0};
        counts = '{12};
      end
      "short_full": begin
        numbers = '{12'h2c0};
        counts = '{SHORT_FULL_COUNT};
      end
      "error": begin
        numbers = '{12'h1d0, 12'h2d1};
        counts = '{CODES_PER_SEGMENT, CODES_PER_SEGMENT};
      end
      "margin": begin
        numbers = '{12'h100, 12'h201, 12'h5e0};
        counts = '{CODES_PER_SEGMENT, CODES_PER_SEGMENT, CODES_PER_SEGMENT};
      end
      "cut": begin
        numbers = '{12'h2c0, 12'h201};
        counts = '{16, CODES_PER_SEGMENT};
      end
      "single": begin
        numbers = '{12'h2c0};
        counts = '{1};
      end
      default: begin
        fail($sformatf("no case %s", case_name));
        finish_run();
      end
    endcase
  endtask

  // BEGIN, the segments and END of one case
  task automatic send_batch(string case_name, bit with_end = 1);
    logic [11:0] numbers[$];
    int counts[$];
    case_segments(case_name, numbers, counts);
    send_command(TYPE_BEGIN);
    foreach (numbers[k]) send_segment(numbers[k], counts[k]);
    if (with_end) send_command(TYPE_END);
    packets_expected += with_end;
  endtask

  // wait for the result packet count to reach a value
  task automatic wait_packets(int count, realtime limit);
    realtime start;
    start = $realtime;
    while (sink.packets_done < count) begin
      @(posedge clk_fabric);
      if ($realtime - start > limit) begin
        fail($sformatf("no result packet %0d within %0t", count, limit));
        finish_run();
      end
    end
  endtask

  // compare the last result packet with the case's lists
  task automatic check_result(string case_name, int passes, bit reload_error, int last_forwarded,
                              int vector_errors, int completed, int most_forwarded = -1);
    logic [63:0] header;
    logic [63:0] stats;
    logic [63:0] pass_counts;
    int mismatches;
    load_expected(case_name);
    if (sink.packet_aborted) begin
      fail($sformatf("%s: result packet aborted", case_name));
      return;
    end
    header = sink.packet[0];
    if (header[3:0] != 4'h9 || header[19:4] != 16'(passes) || header[20] != reload_error || header[63:21] != 0)
      fail($sformatf("%s: header %h, expected %0d passes and error %0d", case_name, header, passes, reload_error));
    mismatches = 0;
    for (int entry = 0; entry < QUERIES * LIST_DEPTH; entry++) begin
      if (sink.packet[1 + entry] != expected[entry]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: query %0d rank %0d is %h, expected %h", case_name, entry / LIST_DEPTH,
                         entry % LIST_DEPTH, sink.packet[1 + entry], expected[entry]));
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d list entries differ", case_name, mismatches));

    // re-rank statistics
    stats = sink.packet[257];
    if (stats[63:48] != 16'(vector_errors))
      fail($sformatf("%s: %0d candidates dropped on read errors, expected %0d", case_name, stats[63:48],
                     vector_errors));
    if (completed >= 0 && stats[47:32] != 16'(completed))
      fail($sformatf("%s: %0d candidates completed, expected %0d", case_name, stats[47:32], completed));
    if (stats[47:32] == 0 || longint'(stats[31:0]) < 32 * longint'(stats[47:32]))
      fail($sformatf("%s: %0d busy cycles for %0d candidates", case_name, stats[31:0], stats[47:32]));

    // last pass counters
    pass_counts = sink.packet[258];
    if (most_forwarded >= 0) begin
      if (pass_counts[47:32] < 16'(last_forwarded) || pass_counts[47:32] > 16'(most_forwarded))
        fail($sformatf("%s: last pass forwarded %0d, expected %0d to %0d", case_name, pass_counts[47:32],
                       last_forwarded, most_forwarded));
    end else if (exact_forwarding ? pass_counts[47:32] != 16'(last_forwarded)
                                  : pass_counts[47:32] < 16'(last_forwarded)
                                    || pass_counts[47:32] > 16'(QUERIES * CODES_PER_SEGMENT)) begin
      fail($sformatf("%s: last pass forwarded %0d, expected %0d", case_name, pass_counts[47:32], last_forwarded));
    end
    if (pass_counts[31:0] < 4095)
      fail($sformatf("%s: last pass scanned in %0d cycles, fewer than its 4096 reads", case_name, pass_counts[31:0]));
    if (fetch_check && case_name != "short_full" && case_name != "single") check_fetches(case_name, passes);
    $display("%0t %s: %0d list entries checked, %0d mismatches, re-rank %0d cycles for %0d candidates, last pass %0d cycles %0d candidates, %0d stale",
             $realtime, case_name, QUERIES * LIST_DEPTH, mismatches, stats[31:0], stats[47:32], pass_counts[31:0],
             pass_counts[47:32], pass_counts[63:48]);
  endtask

  // compare the vector fetches of each pass of the last batch with the model's forwarding
  task automatic check_fetches(string case_name, int passes);
    string name;
    logic [11:0] numbers[$];
    int counts[$];
    int first_slot;
    int checked;
    int mismatches;
    name = {"tests/cases/", case_name, "_fetches.hex"};
    require_file(name);
    for (int row = 0; row < MOST_PASSES * CODES_PER_SEGMENT; row++) expected_fetches[row] = FETCH_MISSING;
    $readmemh(name, expected_fetches);
    for (int row = 0; row < MOST_PASSES * CODES_PER_SEGMENT; row++) begin
      if ((expected_fetches[row] == FETCH_MISSING) != (row >= passes * CODES_PER_SEGMENT)) begin
        fail($sformatf("%s does not hold %0d passes", name, passes));
        return;
      end
    end

    // find the table slots of the batch
    case_segments(case_name, numbers, counts);
    first_slot = memory.table_size - passes;
    checked = 0;
    mismatches = 0;
    for (int pass = 0; pass < passes; pass++) begin
      int slot;
      slot = first_slot + pass;
      if (memory.table_number[slot] != numbers[pass]) begin
        fail($sformatf("%s: table slot %0d holds segment %h, expected %h", case_name, slot,
                       memory.table_number[slot], numbers[pass]));
        return;
      end
      if (expected_fetches[pass * CODES_PER_SEGMENT] == FETCH_UNCHECKED) continue;

      // a margin pass is exact only on settled bounds
      if (numbers[pass][11:8] == 4'h5) begin
        longint settled;
        settled = -1;
        for (int earlier = first_slot; earlier < slot; earlier++)
          if (memory.fetch_last_cycle[earlier] > settled) settled = memory.fetch_last_cycle[earlier];
        if (settled + MARGIN_SETTLE > memory.reload_last_cycle[slot])
          fail($sformatf("%s: last fetch before segment %h at cycle %0d, too close to its reload end at %0d",
                         case_name, numbers[pass], settled, memory.reload_last_cycle[slot]));
        else
          $display("%0t %s: last fetch %0d cycles before the reload of segment %h ended", $realtime, case_name,
                   memory.reload_last_cycle[slot] - settled, numbers[pass]);
      end

      for (int number = 0; number < CODES_PER_SEGMENT; number++) begin
        int index;
        int fetched;
        int wanted;
        index = (number / (64 * LANES)) << 8 | ((number / 64) % LANES) << 6 | number % 64;
        fetched = memory.fetch_count[slot][index];
        wanted = int'(expected_fetches[pass * CODES_PER_SEGMENT + number]);
        if (fetched != wanted) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: segment %h index %0d fetched %0d times, expected %0d", case_name, numbers[pass],
                           index, fetched, wanted));
        end
      end
      checked++;
    end
    if (mismatches > 8) fail($sformatf("%s: %0d codes fetched a wrong number of times", case_name, mismatches));
    $display("%0t %s: vector fetches of %0d of %0d passes checked, %0d codes differ", $realtime, case_name, checked,
             passes, mismatches);
  endtask

  // expected figures of each case
  // Completed candidates are known only in the short case, because a first pass over a full
  // segment forwards a number that depends on how fast the bound falls.
  task automatic check_case(string case_name);
    int passes;
    bit reload_error;
    int last_forwarded;
    int vector_errors;
    int completed;
    int most_forwarded;
    reload_error = 1'b0;
    vector_errors = 0;
    completed = -1;
    most_forwarded = -1;

    // one call of check_result keeps the bench small to compile
    case (case_name)
      "workload": begin
        passes = 3;
        last_forwarded = 32;
      end
      "ties": begin
        passes = 4;
        last_forwarded = 49;
      end
      "flood": begin
        passes = 4;
        last_forwarded = 32;
      end
      "short": begin
        passes = 1;
        last_forwarded = 192;
        completed = 192;
      end
      "short_full": begin
        passes = 1;
        last_forwarded = QUERIES * LIST_DEPTH;
        most_forwarded = QUERIES * SHORT_FULL_COUNT;
      end
      "error": begin
        passes = 2;
        reload_error = 1'b1;
        last_forwarded = 32;
        vector_errors = 2;
      end
      "margin": begin
        passes = 3;
        last_forwarded = 112;
      end
      "cut": begin
        passes = 2;
        last_forwarded = 584;
        most_forwarded = QUERIES * CODES_PER_SEGMENT;
      end
      "single": begin
        passes = 1;
        last_forwarded = QUERIES;
        completed = QUERIES;
      end
      default: begin
        fail($sformatf("no case %s", case_name));
        return;
      end
    endcase
    check_result(case_name, passes, reload_error, last_forwarded, vector_errors, completed, most_forwarded);
  endtask

  // A batch without a segment reports no pass, empty lists and zero counters.
  task automatic check_empty_result();
    int filled;
    logic [63:0] stats;
    logic [63:0] pass_counts;
    if (sink.packet_aborted) begin
      fail("empty batch: result packet aborted");
      return;
    end
    if (sink.packet[0] != 64'h9) fail($sformatf("empty batch: header %h, expected 0 passes", sink.packet[0]));
    filled = 0;
    for (int entry = 1; entry <= QUERIES * LIST_DEPTH; entry++) filled += sink.packet[entry] != 0;
    if (filled != 0) fail($sformatf("empty batch: %0d list entries not zero", filled));
    stats = sink.packet[257];
    if (stats != 0)
      fail($sformatf("empty batch: re-rank %0d busy cycles, %0d completed, %0d dropped, expected 0", stats[31:0],
                     stats[47:32], stats[63:48]));
    pass_counts = sink.packet[258];
    if (pass_counts != 0)
      fail($sformatf("empty batch: %0d scan cycles, %0d forwarded, %0d stale, expected 0", pass_counts[31:0],
                     pass_counts[47:32], pass_counts[63:48]));
    $display("%0t empty batch: header %h, beat 257 %h, beat 258 %h", $realtime, sink.packet[0], stats, pass_counts);
  endtask

  // resets
  task automatic power_up();
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(20.0 + real'(draw() % 1000) / 100.0);
    fabric_rst_n = 1'b1;
    #(real'(draw() % 3000) / 100.0);
    core_rst_n = 1'b1;
    $display("%0t resets released", $realtime);
  endtask

  task automatic pulse_core_reset(realtime width);
    core_rst_n = 1'b0;
    $display("%0t core_rst_n asserted for %0t", $realtime, width);
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(realtime width);
    fabric_rst_n = 1'b0;
    $display("%0t fabric_rst_n asserted for %0t", $realtime, width);
    #(width);
    fabric_rst_n = 1'b1;
  endtask

  // power up and run one complete batch of a case
  task automatic run_case(string case_name, realtime limit);
    power_up();
    send_config();
    send_queries();
    send_batch(case_name);
    wait_packets(packets_expected, limit);
    check_case(case_name);
  endtask

  // give up on a wait that has gone on too long
  task automatic check_deadline(realtime start, realtime limit, string what);
    if ($realtime - start > limit) begin
      fail($sformatf("%s not seen within %0t", what, limit));
      finish_run();
    end
  endtask

  task automatic wait_reloads(int count);
    realtime start;
    start = $realtime;
    while (memory.reloads_done < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 30000.0, $sformatf("reload %0d", count));
    end
  endtask

  task automatic wait_request_held(int cycles);
    realtime start;
    int held;
    start = $realtime;
    held = 0;
    while (held < cycles) begin
      @(posedge clk_fabric);
      held = m_axi_arvalid ? held + 1 : 0;
      check_deadline(start, 20000.0, "a held read request");
    end
  endtask

  task automatic wait_output_beats(longint count);
    realtime start;
    start = $realtime;
    while (sink.beats_received < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 60000.0, $sformatf("result beat %0d", count));
    end
  endtask

  task automatic wait_input_beats(longint count);
    realtime start;
    start = $realtime;
    while (source.beats_accepted < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 20000.0, $sformatf("stream beat %0d", count));
    end
  endtask

  task automatic wait_vector_fetches(int count);
    realtime start;
    start = $realtime;
    while (memory.vector_bursts < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 30000.0, $sformatf("vector fetch %0d", count));
    end
  endtask

  task automatic wait_outstanding(int count);
    realtime start;
    start = $realtime;
    while (memory.outstanding() < count) begin
      @(posedge clk_fabric);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%0d bursts outstanding at most, %0d wanted", memory.max_outstanding, count));
        finish_run();
      end
    end
  endtask

  // wait for a number of beats of the newest segment's reload
  task automatic wait_reload_beats(int count);
    realtime start;
    int slot;
    start = $realtime;
    slot = memory.table_size - 1;
    while (memory.reload_beats[slot] < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 20000.0, $sformatf("reload beat %0d", count));
    end
  endtask

  // wait for a count of stream beats, sampled just after the edge that takes them
  task automatic await_beats(longint count, string what);
    realtime start;
    start = $realtime;
    while (source.beats_accepted < count) begin
      @(posedge clk_fabric);
      #0.1;
      check_deadline(start, 20000.0, what);
    end
  endtask

  task automatic await_packets_taken(longint count);
    realtime start;
    start = $realtime;
    while (source.packets_accepted < count) begin
      @(posedge clk_fabric);
      check_deadline(start, 40000.0, $sformatf("stream packet %0d", count));
    end
  endtask

  // queries and a checked short batch, offered in the cycle after a reset
  task automatic resend_short(bit with_config);
    if (with_config) send_config();
    send_queries();
    send_batch("short");
  endtask

  task automatic expect_short_result(realtime limit);
    wait_packets(packets_expected, limit);
    check_case("short");
  endtask

  // runs
  task automatic test_workload();
    longint reload;
    logic [63:0] stats;
    fetch_check = 1;
    run_case("workload", 150000.0);
    reload = memory.reload_last_cycle[0] - memory.reload_first_cycle[0] + 1;
    stats = sink.packet[257];
    if (memory.reload_last_cycle[0] < 0) fail("first reload never completed");
    $display("FIGURE scan_cycles %0d", sink.packet[258][31:0]);
    $display("FIGURE scan_candidates %0d", sink.packet[258][47:32]);
    $display("FIGURE reload_cycles %0d", reload);
    if (stats[47:32] != 0)
      $display("FIGURE rerank_cycles %0d", (longint'(stats[31:0]) + longint'(stats[47:32]) - 1) / longint'(stats[47:32]));
    $display("%0t first QUERY taken at %0t", $realtime, ingress_check.first_query_time);
  endtask

  // Equal distances, a QUERY header taken with one free entry left in the input crossing, and
  // lists whose 16th distance has bit 23 set
  task automatic test_ties();
    logic [11:0] numbers[$];
    int counts[$];
    longint header_beat;
    int resent_query;
    int waiting_slot;
    fetch_check = 1;
    power_up();
    send_config();
    send_queries();

    // fill the crossing behind the waiting segments, then resend one query unchanged
    case_segments("ties", numbers, counts);
    send_command(TYPE_BEGIN);
    foreach (numbers[k]) send_segment(numbers[k], counts[k]);
    waiting_slot = memory.table_size - 2;
    for (int beat = 0; beat < CROSSING_FILL; beat++)
      source.push(command_beat(4'd6) | 128'(beat) << 8, beat == CROSSING_FILL - 1);
    header_beat = source.beats_accepted + source.queued();
    resent_query = 5;
    for (int beat = 0; beat < 97; beat++) source.push(query_beats[97 * resent_query + beat], beat == 96);
    send_command(TYPE_END);
    packets_expected++;
    $display("%0t crossing filled with %0d beats ahead of QUERY %0d", $realtime, CROSSING_FILL, resent_query);

    // the header must wait until the last segment leaves the crossing
    while (source.beats_accepted <= header_beat) begin
      @(posedge clk_fabric);
      check_deadline(0.0, 100000.0, "the QUERY header behind the full crossing");
    end
    if (memory.reload_beats[waiting_slot] == 0 || memory.reload_beats[waiting_slot + 1] != 0)
      fail($sformatf("QUERY header taken with reload beats %0d and %0d, not at a full crossing",
                     memory.reload_beats[waiting_slot], memory.reload_beats[waiting_slot + 1]));
    else
      $display("%0t QUERY header taken as the crossing left its full state", $realtime);
    wait_packets(packets_expected, 150000.0);
    check_case("ties");

    // far codes at rank 16 and a check of the resent query
    $display("%0t short segment with %0d codes", $realtime, SHORT_FULL_COUNT);
    send_batch("short_full");
    compute_expected(12'h2c0, SHORT_FULL_COUNT);
    wait_packets(packets_expected, 60000.0);
    check_case("short_full");

    // one code, then a batch without a pass
    $display("%0t batch of one code, then a batch without a segment", $realtime);
    send_batch("single");
    compute_expected(12'h2c0, 1);
    wait_packets(packets_expected, 60000.0);
    check_case("single");
    send_command(TYPE_BEGIN);
    send_command(TYPE_END);
    packets_expected++;
    wait_packets(packets_expected, 20000.0);
    check_empty_result();
  endtask

  // A flood of candidates, then a batch whose last pass has lower bounds at and just above
  // every query's k-th distance
  task automatic test_flood();
    fetch_check = 1;
    run_case("flood", 150000.0);
    $display("%0t margin batch on the loaded queries", $realtime);
    send_batch("margin");
    wait_packets(packets_expected, 150000.0);
    check_case("margin");
  endtask

  // slow read data, address stalls, output backpressure and input gaps
  task automatic test_stalls();
    source.gap_percent = 30;
    sink.ready_percent = 40;
    memory.latency = 24;
    memory.gap_percent = 30;
    memory.stall_percent = 50;
    exact_forwarding = 0;
    run_case("ties", 200000.0);

    // run the flood batch on the loaded queries with slower memory
    $display("%0t flood batch with half-rate read data", $realtime);
    memory.latency = 60;
    memory.gap_percent = 50;
    sink.ready_percent = 20;
    send_batch("flood");
    wait_packets(packets_expected, 200000.0);
    check_case("flood");
  endtask

  // error responses on a reload beat and on two vector fetches, the second on the last beat
  task automatic test_errors();
    realtime start;
    fetch_check = 1;
    memory.inject_armed = 1;
    memory.inject_address = segment_base(12'h1d0) + 40'(2 * 256 * 128 + 4096);
    memory.inject_beat = 77;
    power_up();
    send_config();
    send_queries();
    send_batch("error");
    wait_reloads(1);
    if (memory.injected_count != 1) fail("reload error was not injected");
    memory.inject_armed = 1;
    memory.inject_address = segment_base(12'h2d1) + 40'(VECTOR_OFFSET) + 40'(FETCH_ERROR_INDICES[0] << 10);
    memory.inject_beat = 13;

    // arm the last-beat error once the first fetch error has been taken
    start = $realtime;
    while (memory.injected_count < 2) begin
      @(posedge clk_fabric);
      check_deadline(start, 60000.0, "the first vector fetch error");
    end
    memory.inject_armed = 1;
    memory.inject_address = segment_base(12'h2d1) + 40'(VECTOR_OFFSET) + 40'(FETCH_ERROR_INDICES[1] << 10);
    memory.inject_beat = 31;
    wait_packets(packets_expected, 150000.0);
    if (memory.injected_count != 3) fail("last-beat vector fetch error was not injected");
    check_case("error");
  endtask

  // a core reset that starts a fraction of a fabric cycle after an edge
  task automatic core_reset_off_edge(realtime width);
    @(posedge clk_fabric);
    #(0.1 + real'(draw() % 80) / 100.0);
    pulse_core_reset(width);
  endtask

  // Restart the core with the eight bursts of a reload outstanding, by a core reset of 5 cycles
  // or by a CONFIG, then run the short batch at the usual latency. The old bursts come back
  // after the new requests, so the port would carry more than 8 if the core did not wait.
  task automatic restart_with_bursts(bit by_config);
    int latency_before;
    latency_before = memory.latency;
    memory.latency = LONG_LATENCY;
    send_command(TYPE_BEGIN);
    send_segment(12'h2c0, 12);
    wait_outstanding(8);
    $display("%0t %0d bursts outstanding at a read latency of %0d cycles", $realtime, memory.outstanding(),
             LONG_LATENCY);
    if (by_config) begin
      $display("%0t restart by CONFIG", $realtime);
      send_config();
    end else begin
      core_reset_off_edge(5.0);
    end
    memory.latency = latency_before;
    resend_short(0);
    expect_short_result(40000.0);
    $display("%0t at most %0d bursts outstanding at the port", $realtime, read_check.most_bursts);
  endtask

  // core resets with a read request waiting, a result packet stalled and a QUERY half taken
  task automatic test_core_reset();
    int packets_before;
    power_up();
    send_config();

    // hold a read request on arready
    $display("%0t core reset with a read request waiting for arready", $realtime);
    send_rotated_queries();
    memory.hold_arready = 1;
    send_batch("short", 0);
    wait_request_held(20);
    core_reset_off_edge(30.0);
    memory.hold_arready = 0;
    resend_short(0);
    expect_short_result(40000.0);

    // stall the result packet after 100 beats
    $display("%0t core reset with a result packet stalled", $realtime);
    send_rotated_queries();
    sink.hold_at_beat = sink.beats_received + 100;
    send_batch("short");
    wait_output_beats(sink.hold_at_beat);
    fabric_cycles(20);
    packets_before = sink.packets_done;
    core_reset_off_edge(30.0);
    sink.hold_at_beat = -1;
    resend_short(0);
    wait_packets(packets_expected, 40000.0);
    if (sink.packets_aborted != 1) fail($sformatf("%0d aborted packets, expected 1", sink.packets_aborted));
    if (sink.packets_done != packets_before + 2)
      fail($sformatf("%0d packets after the reset, expected the aborted one and a result",
                     sink.packets_done - packets_before));
    check_case("short");

    // cut a QUERY packet after 40 of its beats
    $display("%0t core reset in the middle of a QUERY packet", $realtime);
    send_rotated_queries();
    wait_input_beats(source.beats_accepted + 97 * 5 + 40);
    source.flush_unstarted();
    core_reset_off_edge(100.0);
    resend_short(0);
    expect_short_result(40000.0);

    $display("%0t core reset with a reload outstanding", $realtime);
    restart_with_bursts(0);
  endtask

  // fabric reset with four read bursts outstanding
  task automatic test_fabric_reset();
    power_up();
    send_config();
    send_rotated_queries();
    send_batch("short");
    wait_vector_fetches(1);
    memory.hold_rvalid = 1;
    wait_outstanding(4);
    @(posedge clk_fabric);
    #(0.1 + real'(draw() % 80) / 100.0);
    pulse_fabric_reset(20.0);
    packets_expected = 0;
    memory.hold_rvalid = 0;
    resend_short(1);
    expect_short_result(40000.0);
    if (sink.packets_done != 1) fail($sformatf("%0d packets, expected one", sink.packets_done));
  endtask

  // A core reset in the middle of a cycle in which a QUERY beat is offered with tready high: a
  // body beat (0), the tlast beat (1) or a header (2) of the fourth of 16 packets. tready must
  // hold until the next edge. The cut packet must be taken and dropped up to its tlast while
  // the core is in reset, and a header taken at the closing edge is dropped with it.
  task automatic reset_at_offered_beat(int kind);
    string name;
    longint packets_before;
    longint beats_before;
    bit found;
    bit taken_at_edge;
    realtime start;
    realtime phase;
    case (kind)
      0: name = "body beat";
      1: name = "tlast beat";
      default: name = "header";
    endcase
    packets_before = source.packets_accepted;
    send_rotated_queries();
    send_queries();
    await_packets_taken(packets_before + QUERIES + 3);
    if (kind == 0) wait_input_beats(source.beats_accepted + 40);

    // find the beat just after an edge
    start = $realtime;
    found = 0;
    while (!found) begin
      @(posedge clk_fabric);
      #0.01;
      found = s_axis_tvalid && s_axis_tready
              && (kind == 0 ? source.in_packet && !s_axis_tlast : kind == 1 ? s_axis_tlast : !source.in_packet);
      check_deadline(start, 5000.0, $sformatf("a QUERY %s offered with tready high", name));
    end
    beats_before = source.beats_accepted;
    packets_before = source.packets_accepted;
    phase = 0.2 + real'(draw() % 60) / 100.0;
    #(phase - 0.01);
    core_rst_n = 1'b0;
    $display("%0t core_rst_n asserted %0t after an edge, with a QUERY %s offered and tready high", $realtime, phase,
             name);
    source.flush_unstarted();

    // the closing edge
    @(posedge clk_fabric);
    #0.01;
    taken_at_edge = source.beats_accepted > beats_before;
    if (taken_at_edge) $display("%0t %s taken at the next edge", $realtime, name);
    else $display("%0t %s not taken at the next edge", $realtime, name);
    #(200.0);
    if ((kind != 2 || taken_at_edge) && source.packets_accepted == packets_before)
      fail($sformatf("QUERY cut at its %s not taken up to its tlast within 200 ns of the core reset", name));
    core_rst_n = 1'b1;
    resend_short(0);
    expect_short_result(40000.0);
  endtask

  // short resets of either domain at several points and phases of a reload
  task automatic test_reset_phases();
    int reload_points[4] = '{150, 600, 350, 950};
    realtime phases[4] = '{0.15, 0.55, 0.35, 0.85};
    bit fabric_domain[4] = '{0, 0, 1, 1};
    power_up();
    send_config();
    for (int event_index = 0; event_index < 4; event_index++) begin
      send_rotated_queries();
      send_batch("short", 0);
      wait_reload_beats(reload_points[event_index]);
      @(posedge clk_fabric);
      #(phases[event_index]);
      if (fabric_domain[event_index]) pulse_fabric_reset(1.2);
      else pulse_core_reset(1.0);
      resend_short(fabric_domain[event_index]);
      expect_short_result(40000.0);
    end
    for (int kind = 0; kind < 3; kind++) reset_at_offered_beat(kind);
    core_reset_between_edges();
    $display("%0t %0d tready changes, all at rising edges or fabric resets unless reported", $realtime,
             ingress_check.ready_changes);
  endtask

  // A core_rst_n pulse that lies wholly between two clk_fabric edges, so no edge samples the pin
  // low, with the cluster idle after a batch and core_ready high. The SRAMs hold the rotated
  // queries, and the 16 QUERY packets offered from the cycle after the next edge carry the
  // right ones. Each must wait until the cluster is ready and be loaded, so the lists are exact.
  task automatic core_reset_between_edges();
    send_rotated_queries();
    send_batch("short");
    wait_packets(packets_expected, 40000.0);
    fabric_cycles(100);
    @(posedge clk_fabric);
    #(0.231 * fabric_period);
    core_rst_n = 1'b0;
    $display("%0t core_rst_n asserted for %0t, between two clk_fabric edges", $realtime, 0.575 * fabric_period);
    #(0.575 * fabric_period);
    core_rst_n = 1'b1;
    resend_short(0);
    expect_short_result(40000.0);
  endtask

  // PLL reconfiguration with the same divider in the middle of a scan
  task automatic test_reconfig();
    power_up();
    send_config();
    send_rotated_queries();
    send_batch("short", 0);
    wait_vector_fetches(20);
    send_config();
    resend_short(0);
    expect_short_result(40000.0);

    $display("%0t CONFIG with a reload outstanding", $realtime);
    restart_with_bursts(1);
    if (ingress_check.configs != 3) fail($sformatf("%0d CONFIG packets taken, expected 3", ingress_check.configs));
  endtask

  // One lock trial: CONFIG A with the given settings while the core runs, then CONFIG B and the
  // probe, offered a number of cycles after the edge that takes A. Nothing behind B may be taken
  // before B's own lock, and the probe must pass at B's clock. Returns the cycles from A to B.
  task automatic lock_trial(bit first_bypass, logic [23:0] first_divider, int offset, output int second_delay);
    longint start_beats;
    longint first_cycle;
    longint probe_cycle;
    realtime second_time;

    // offer A at a fixed phase of clk_ref
    @(posedge clk_ref);
    @(posedge clk_fabric);
    #0.1;
    start_beats = source.beats_accepted;
    source.push(config_beat(first_divider, first_bypass, 1'b0), 1'b1);
    await_beats(start_beats + 1, "CONFIG A");
    first_cycle = ingress_check.cycle;

    repeat (offset) @(posedge clk_fabric);
    #0.1;
    source.push(config_beat(DIVIDER_SECOND, 1'b0, 1'b0), 1'b1);
    for (int beat = 0; beat < 97 * PROBE_PACKETS; beat++) source.push(query_beats[beat], beat % 97 == 96);
    await_beats(start_beats + 2, "CONFIG B");
    second_delay = int'(ingress_check.cycle - first_cycle);
    second_time = $realtime;

    await_beats(start_beats + 3, "the QUERY behind CONFIG B");
    probe_cycle = ingress_check.cycle;
    if ($realtime - second_time < ingress_check.lock_delay)
      fail($sformatf("QUERY taken %0t after CONFIG B, before its lock (B offered %0d cycles after A, taken after %0d)",
                     $realtime - second_time, offset, second_delay));
    await_beats(start_beats + 2 + 97 * PROBE_PACKETS, "the last beat of the probe");
    if (ingress_check.cycle - probe_cycle > PROBE_CYCLES)
      fail($sformatf("%0d QUERY beats behind CONFIG B took %0d cycles, not at its clock (B offered %0d cycles after A)",
                     97 * PROBE_PACKETS, ingress_check.cycle - probe_cycle, offset));
    $display("%0t lock trial: CONFIG B offered %0d and taken %0d cycles after A, probe taken %0t after B in %0d cycles",
             $realtime, offset, second_delay, $realtime - second_time, ingress_check.cycle - probe_cycle);
  endtask

  // Offer B one cycle later in each trial across the cycles in which A's lock can arrive. The
  // first trial offers B at once, so it waits and is taken in the lock wait of A's sequence.
  // Lock then comes one reference cycle later in bypass, or 64 with the PLL, plus the
  // synchronizer.
  task automatic lock_sweep(bit first_bypass, logic [23:0] first_divider, int lock_from, int lock_to);
    int lock_start;
    int second_delay;
    if (first_bypass) $display("%0t lock sweep with CONFIG A in bypass", $realtime);
    else $display("%0t lock sweep with CONFIG A at divider %h", $realtime, first_divider);
    lock_trial(first_bypass, first_divider, 0, lock_start);
    for (int offset = lock_start + lock_from; offset <= lock_start + lock_to; offset++)
      lock_trial(first_bypass, first_divider, offset, second_delay);
  endtask

  task automatic test_config_lock();
    power_up();
    send_config();
    send_queries();
    await_beats(1 + QUERIES * 97, "the queries");
    lock_sweep(1'b1, DIVIDER_DEFAULT, -4, 14);
    lock_sweep(1'b0, DIVIDER_SLOW, 624, 646);
    resend_short(0);
    expect_short_result(40000.0);
  endtask

  // Plane and INT8 beats that the cut copies of a query carry: queries 0, 5, 10 and 15 are cut
  // inside the INT8 part with all 32 planes, and every query is cut after 2q + 1 plane beats.
  function automatic int cut_plane_beats(int query);
    foreach (INT8_CUTS[k]) if (query == 5 * k) return 32;
    return 2 * query + 1;
  endfunction

  function automatic int cut_int8_beats(int query);
    foreach (INT8_CUTS[k]) if (query == 5 * k) return INT8_CUTS[k];
    return 0;
  endfunction

  // Load every query with the constants of the next one, the planes that its cut copies carry
  // inverted and the INT8 beats that they carry taken from the next query. Only the cut copies
  // then leave the right content, which covers a lone even plane that is lost or merged with
  // the wrong odd plane.
  task automatic send_spoiled_queries();
    for (int query = 0; query < QUERIES; query++) begin
      int next;
      next = (query + 1) % QUERIES;
      for (int beat = 0; beat < 97; beat++) begin
        logic [127:0] data;
        data = query_beats[97 * query + beat];
        if (beat == 0) data[81:12] = query_beats[97 * next][81:12];
        else if (beat <= cut_plane_beats(query)) data = ~data;
        else if (beat >= 33 && beat < 33 + cut_int8_beats(query)) data = query_beats[97 * next + beat];
        source.push(data, beat == 96);
      end
    end
  endtask

  // Spoiled queries repaired by cut copies, first the four cut inside the INT8 part, then every
  // query cut after 2q + 1 plane beats, which ends on a lone even plane. The plane SRAM that
  // takes it was last accessed at another word, often a spoiled one, so a merge that skips its
  // read writes back a wrong odd plane. The lists must be those of the whole packets, and the
  // margin batch must fetch exactly its 112 codes, which one wrong plane bit already changes.
  task automatic test_cut_query();
    fetch_check = 1;
    power_up();
    send_config();
    send_spoiled_queries();
    foreach (INT8_CUTS[k]) begin
      int query;
      int length;
      query = 5 * k;
      length = 33 + INT8_CUTS[k];
      for (int beat = 0; beat < length; beat++) source.push(query_beats[97 * query + beat], beat == length - 1);
    end
    for (int query = 0; query < QUERIES; query++) begin
      int length;
      length = 2 * query + 2;
      for (int beat = 0; beat < length; beat++) source.push(query_beats[97 * query + beat], beat == length - 1);
    end
    $display("%0t spoiled queries sent, then repaired by copies cut after 1 to 63 INT8 beats and after 1 to 31 plane beats",
             $realtime);
    send_batch("cut");
    wait_packets(packets_expected, 100000.0);
    check_case("cut");
    $display("%0t margin batch on the repaired queries", $realtime);
    send_batch("margin");
    wait_packets(packets_expected, 150000.0);
    check_case("margin");
  endtask

  // a QUERY before any CONFIG must wait, then a reset clears it and the normal start follows
  task automatic test_powerup();
    power_up();
    for (int beat = 0; beat < 97; beat++) source.push(query_beats[beat], beat == 96);
    repeat (500) begin
      @(posedge clk_fabric);
      if (m_axi_arvalid || m_axis_tvalid) fail("read request or output beat before CONFIG");
    end
    if (source.beats_accepted != 0) fail($sformatf("%0d beats taken before CONFIG", source.beats_accepted));
    @(posedge clk_fabric);
    #(0.3);
    pulse_fabric_reset(20.0);
    resend_short(1);
    expect_short_result(40000.0);
  endtask

  initial begin
    realtime period;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) fabric_period = period;
    random_state = mix32(seed);
    ref_phase = real'(draw() % 10000) / 1000.0;
    ingress_check.lock_delay = 64 * ref_period;
    source.random_state = mix32(seed ^ 32'h1);
    sink.random_state = mix32(seed ^ 32'h2);
    memory.random_state = mix32(seed ^ 32'h3);
    init_centroid();
    load_queries();
    $display("%0t run %s, seed %0d, fabric period %0t, reference phase %0t", $realtime, test_name, seed, fabric_period,
             ref_phase);

    if (!(test_name inside {"workload", "ties", "flood", "stalls", "errors", "core_reset", "fabric_reset",
                            "reset_phases", "reconfig", "powerup", "config_lock", "cut_query"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    bench_ready = 1;
  end

  // One process a run
  //
  // Each run has an initial block of its own, because Verilator turns one initial block with
  // every run inlined into a single coroutine whose lambdas overflow GCC's numbering in the
  // coverage build.
  initial begin : run_workload
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_ties
    wait (bench_ready);
    if (test_name == "ties") begin
      test_ties();
      finish_run();
    end
  end

  initial begin : run_flood
    wait (bench_ready);
    if (test_name == "flood") begin
      test_flood();
      finish_run();
    end
  end

  initial begin : run_stalls
    wait (bench_ready);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (bench_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_fabric_reset
    wait (bench_ready);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin : run_reset_phases
    wait (bench_ready);
    if (test_name == "reset_phases") begin
      test_reset_phases();
      finish_run();
    end
  end

  initial begin : run_reconfig
    wait (bench_ready);
    if (test_name == "reconfig") begin
      test_reconfig();
      finish_run();
    end
  end

  initial begin : run_powerup
    wait (bench_ready);
    if (test_name == "powerup") begin
      test_powerup();
      finish_run();
    end
  end

  initial begin : run_config_lock
    wait (bench_ready);
    if (test_name == "config_lock") begin
      test_config_lock();
      finish_run();
    end
  end

  initial begin : run_cut_query
    wait (bench_ready);
    if (test_name == "cut_query") begin
      test_cut_query();
      finish_run();
    end
  end

endmodule
