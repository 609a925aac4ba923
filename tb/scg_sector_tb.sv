`timescale 1ns / 1ps

module scg_sector_tb;
  import scg_model_pkg::*;

  // CLOCK AND RESET
  real     period_ns = 8.333;
  logic    core_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  longint  edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  // PARTITION PORTS
  logic [1:0]  sector_id = 2'd0;
  logic        cell_valid = 1'b0;
  logic        cell_first = 1'b0;
  logic [15:0] cell_data = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_fill = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_slice;
  logic        rec_slice_end;
  logic        stat_short;
  logic        stat_long;
  logic        stat_drop;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;

  scg_sector dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sector_id     (sector_id),
    .cell_valid    (cell_valid),
    .cell_first    (cell_first),
    .cell_data     (cell_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_fill      (cfg_fill),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_slice     (rec_slice),
    .rec_slice_end (rec_slice_end),
    .stat_short    (stat_short),
    .stat_long     (stat_long),
    .stat_drop     (stat_drop),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d: %s", edge_count, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic string cell_name(input int bin);
    return $sformatf("(%0d,%0d)", bin / GRID, bin % GRID);
  endfunction

  function automatic string record_text(input record_t record);
    return $sformatf("%08h [sector %0d %s sum %03h mask %08b]", record, record[31:30],
                     cell_name(record_bin(record)), record[19:8], record[7:0]);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps the stimulus identical in every simulator.
  class random_source;
    static logic [31:0] state = 32'h2545_f491;

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
  endclass

  function automatic int unsigned random_word();
    return random_source::next();
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_source::next() % limit);
  endfunction

  function automatic cell_code_t random_code(input int low, input int high);
    return cell_code_t'(low + random_below(high - low + 1));
  endfunction

  // SLICE BOOKKEEPING
  class slice_state;
    int            number;
    bit            half;
    int            words_sent;
    bit            complete;
    bit            check_path;
    longint        complete_edge;
    sector_cells_t cells;
    sector_cells_t thresholds;
    longint        sample_edge [SECTOR_WORDS];
    record_queue_t expected;
    record_queue_t received;
    longint        received_edge [$];
    int            plan_index = -1;   // slice of the drop schedule, if any
    record_queue_t maxima;
    int            open_bins [$];
  endclass

  slice_state open_slices [$];
  slice_state current_slice;
  int         slice_number = 0;
  bit         next_half = 1'b0;
  bit         previous_short = 1'b0;

  // threshold RAM image, updated at each acknowledge
  logic [15:0] ram_image [SECTOR_WORDS];
  bit          ram_known [SECTOR_WORDS];

  int expected_short = 0;
  int expected_long = 0;
  int seen_short = 0;
  int seen_long = 0;
  int seen_drop = 0;
  int slices_checked = 0;
  int records_checked = 0;
  int path_measured = 0;
  int path_maximum = 0;
  int path_lone_count = 0;
  int path_position_seen [1:6];
  int slice_end_latency_maximum = 0;
  longint first_word_edge = -1;
  longint last_end_edge = 0;

  // DROP BOOKKEEPING
  scg_drop_schedule drop_schedule;
  int               drop_plan_first = -1;   // slice number of the schedule's first slice
  slice_state       drop_plan_slices [$];
  longint           drop_plan_edges [$][$];
  longint           drop_deadlines [$];     // one per candidate that may be dropped, ascending
  int               drops_due = 0;
  int               open_missing = 0;

  function automatic void finish_slice(input slice_state slice);
    int written = (slice.words_sent > SECTOR_WORDS) ? SECTOR_WORDS : slice.words_sent;
    slice.complete      = 1'b1;
    slice.complete_edge = edge_count;
    slice.expected      = sector_records(slice.cells, slice.thresholds, sector_id, written);
    if (slice.plan_index >= 0)
      apply_drops(slice);
  endfunction

  // Maxima that the schedule drops are not expected, and those whose fate it leaves open may be missing.
  function automatic void apply_drops(input slice_state slice);
    int dropped [int];
    slice.maxima = slice.expected;
    foreach (drop_schedule.candidates[index]) begin
      scg_drop_schedule::candidate_t candidate = drop_schedule.candidates[index];
      if (candidate.slice != slice.plan_index || !candidate.maximum)
        continue;
      if (candidate.fate == DROP_DROPPED)
        dropped[candidate.bin] = 1;
      else if (candidate.fate == DROP_OPEN)
        slice.open_bins.push_back(candidate.bin);
    end
    slice.expected = slice.expected.find() with (!dropped.exists(record_bin(item)));
  endfunction

  // STREAM DRIVER
  // Every input changes at the falling edge, so the word is sampled at the next rising edge (E).
  task automatic send_word(input logic [15:0] data, input bit first);
    if (first) begin
      previous_short = current_slice != null && !current_slice.complete;
      if (previous_short) begin
        expected_short++;
        finish_slice(current_slice);
      end
      // The bulk release of a short slice contends for the banks, so the next slice has no path bound.
      current_slice            = new();
      current_slice.number     = slice_number++;
      current_slice.half       = next_half;
      current_slice.check_path = !previous_short;
      if (drop_plan_first >= 0 && current_slice.number - drop_plan_first < drop_plan_edges.size()) begin
        current_slice.plan_index = current_slice.number - drop_plan_first;
        drop_plan_slices.push_back(current_slice);
      end
      next_half                = ~next_half;
      foreach (current_slice.cells[bin]) begin
        current_slice.cells[bin]      = 8'd0;
        current_slice.thresholds[bin] = 8'd0;
      end
      open_slices.push_back(current_slice);
    end

    if (current_slice != null) begin
      int word = current_slice.words_sent;
      if (word < SECTOR_WORDS) begin
        if (!ram_known[word])
          fail($sformatf("bench set-up: threshold word %0d unknown when its cell word is sent", word));
        current_slice.cells[2 * word]          = data[7:0];
        current_slice.cells[2 * word + 1]      = data[15:8];
        current_slice.thresholds[2 * word]     = ram_image[word][7:0];
        current_slice.thresholds[2 * word + 1] = ram_image[word][15:8];
        current_slice.sample_edge[word]        = edge_count + 1;
      end
      if (word == SECTOR_WORDS)
        expected_long++;
      current_slice.words_sent++;
      if (current_slice.words_sent == SECTOR_WORDS)
        finish_slice(current_slice);
    end

    if (first_word_edge < 0)
      first_word_edge = edge_count + 1;
    cell_valid = 1'b1;
    cell_first = first;
    cell_data  = data;
    @(negedge core_clk);
    cell_valid = 1'b0;
    cell_first = 1'b0;
    cell_data  = 16'(random_word());
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Sends words from start_word to stop_word - 1 of the cells, one every spacing cycles.
  task automatic stream_words(input sector_cells_t cells, input int start_word, input int stop_word,
                              input int spacing = 8);
    for (int word = start_word; word < stop_word; word++) begin
      send_word(cell_word(cells, word), word == 0);
      wait_cycles(spacing - 1);
    end
  endtask

  task automatic stream_slice(input sector_cells_t cells, input int words = SECTOR_WORDS);
    stream_words(cells, 0, words);
  endtask

  // Extra words past word 511 carry random cells that must be neither written nor compared.
  task automatic stream_extra_words(input int count);
    for (int index = 0; index < count; index++) begin
      send_word(16'(random_word()) | 16'h8080, 1'b0);
      wait_cycles(7);
    end
  endtask

  // CONFIGURATION DRIVER
  bit cfg_waiting = 1'b0;
  int cfg_longest_access = 0;
  int cfg_longest_fill = 0;

  task automatic cfg_access(input bit write, input bit fill, input int address, input logic [15:0] data,
                            output logic [15:0] read_data, input int fill_write = 1, input bit stored = 1'b1);
    longint request_edge;
    longint limit = fill ? 600 : 10;
    int     cycles;
    cfg_req      = 1'b1;
    cfg_write    = fill ? 1'(fill_write) : write;
    cfg_fill     = fill;
    cfg_addr     = 9'(address);
    cfg_wdata    = data;
    cfg_waiting  = 1'b1;
    request_edge = edge_count + 1;
    do begin
      @(negedge core_clk);
      if (edge_count - request_edge + 1 > limit + 50)
        break;
    end while (!cfg_ack);
    cycles = int'(edge_count - request_edge + 1);
    read_data = cfg_rdata;
    if (!cfg_ack)
      fail($sformatf("cfg %s of word %0d: no cfg_ack after %0d cycles",
                     fill ? "fill" : (write ? "write" : "read"), address, cycles));
    else if (longint'(cycles) > limit)
      fail($sformatf("cfg %s of word %0d: cfg_ack after %0d cycles, limit %0d",
                     fill ? "fill" : (write ? "write" : "read"), address, cycles, limit));
    if (fill && cfg_ack && cycles < SECTOR_WORDS)
      fail($sformatf("cfg fill: cfg_ack after %0d cycles, before all 512 words could be written", cycles));
    if (fill && cycles > cfg_longest_fill)
      cfg_longest_fill = cycles;
    if (!fill && cycles > cfg_longest_access)
      cfg_longest_access = cycles;

    if (cfg_ack && stored) begin
      if (fill)
        foreach (ram_image[word]) begin
          ram_image[word] = data;
          ram_known[word] = 1'b1;
        end
      else if (write) begin
        ram_image[address] = data;
        ram_known[address] = 1'b1;
      end
      else if (ram_known[address] && read_data !== ram_image[address])
        fail($sformatf("cfg read of word %0d: expected %04h, got %04h", address, ram_image[address], read_data));
    end

    cfg_req     = 1'b0;
    cfg_write   = 1'b0;
    cfg_fill    = 1'b0;
    cfg_addr    = 9'(random_word());
    cfg_wdata   = 16'(random_word());
    @(negedge core_clk);
    if (cfg_ack)
      fail("cfg_ack high for more than one cycle");
    cfg_waiting = 1'b0;
  endtask

  task automatic cfg_write_word(input int address, input logic [15:0] data);
    logic [15:0] unused;
    cfg_access(1'b1, 1'b0, address, data, unused);
  endtask

  task automatic cfg_read_word(input int address);
    logic [15:0] unused;
    cfg_access(1'b0, 1'b0, address, 16'h0, unused);
  endtask

  task automatic cfg_fill_all(input logic [15:0] data, input int fill_write = 1);
    logic [15:0] unused;
    cfg_access(1'b1, 1'b1, 0, data, unused, fill_write);
  endtask

  task automatic load_thresholds(input sector_cells_t thresholds);
    for (int word = 0; word < SECTOR_WORDS; word++)
      cfg_write_word(word, threshold_word(thresholds, word));
  endtask

  // RESET
  task automatic forget_slices();
    open_slices.delete();
    current_slice = null;
    next_half     = 1'b0;
  endtask

  // Asserts the reset a quarter period after a falling edge, away from both clock edges.
  task automatic assert_reset();
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    forget_slices();
    @(negedge core_clk);
  endtask

  task automatic release_reset();
    core_rst_n = 1'b1;
  endtask

  // RECORD MONITOR
  // Outputs carry no meaning in a scan stretch and until the reset that ends it.
  bit scan_stretch = 1'b0;

  always @(negedge core_clk) begin
    if (scan_stretch) begin
    end
    else if (!core_rst_n) begin
      if (rec_valid === 1'b1 || rec_slice_end === 1'b1 || stat_short === 1'b1 || stat_long === 1'b1
          || stat_drop === 1'b1)
        fail("record or status output active during reset");
      if (cfg_ack === 1'b1)
        fail("cfg_ack during reset");
    end
    else begin
      if (cfg_ack === 1'b1 && !cfg_waiting)
        fail("cfg_ack without a request");
      if ($isunknown({rec_valid, rec_slice_end, stat_short, stat_long, stat_drop, cfg_ack}))
        fail("unknown value on a control output after reset");
      if (stat_short === 1'b1)
        seen_short++;
      if (stat_long === 1'b1)
        seen_long++;
      if (stat_drop === 1'b1) begin
        seen_drop++;
        while (drops_due < drop_deadlines.size() && drop_deadlines[drops_due] < edge_count)
          drops_due++;
        if (seen_drop > drops_due)
          fail($sformatf("stat_drop pulse %0d, but only %0d candidates can have been dropped by now", seen_drop,
                         drops_due));
      end
      if (rec_valid === 1'b1 && rec_slice_end === 1'b1)
        fail($sformatf("rec_slice_end for half %0d in the cycle of record %s", rec_slice, record_text(rec_data)));
      if (rec_valid === 1'b1)
        take_record(rec_data, rec_slice);
      if (rec_slice_end === 1'b1)
        end_slice(rec_slice);
    end
  end

  function automatic void take_record(input record_t record, input bit half);
    slice_state slice;
    if (open_slices.size() == 0) begin
      fail($sformatf("record %s with no slice open", record_text(record)));
      return;
    end
    slice = open_slices[0];
    if (half != slice.half) begin
      fail($sformatf("record %s on half %0d while slice %0d (half %0d) has not ended", record_text(record),
                     half, slice.number, slice.half));
      return;
    end
    slice.received.push_back(record);
    slice.received_edge.push_back(edge_count);
  endfunction

  function automatic int find_record(input record_queue_t records, input int bin);
    foreach (records[index])
      if (record_bin(records[index]) == bin)
        return index;
    return -1;
  endfunction

  // Cluster path of one record: from E + 3 of the word holding its last neighbor to the load of rec_.
  // The port sends one record per cycle, so the j-th record of a release to leave (j from 0) is due by
  // max over i <= j of (ready(i) + j - i), with ready = 9 + ceil(k/2) for the k-th candidate in bin order.
  function automatic void check_paths(input slice_state slice, input bit matched [$]);
    int written = (slice.words_sent > SECTOR_WORDS) ? SECTOR_WORDS : slice.words_sent;
    int leave_count [int];
    int latest_start [int];
    foreach (slice.received[index]) begin
      record_t record = slice.received[index];
      int      bin    = record_bin(record);
      int      word   = last_neighbor_word(bin);
      int      position;
      int      count;
      int      order;
      int      path;
      int      bound;
      if (word >= written)
        continue;
      position = release_position(slice.cells, slice.thresholds, written, bin);
      if (position == 0)
        continue;
      // max of ready(i) - i over this release so far
      if (!leave_count.exists(word)) begin
        leave_count[word]  = 0;
        latest_start[word] = cluster_path_bound(position);
      end
      order = leave_count[word]++;
      if (cluster_path_bound(position) - order > latest_start[word])
        latest_start[word] = cluster_path_bound(position) - order;
      if (!matched[index])
        continue;
      count = release_count(slice.cells, slice.thresholds, written, word);
      path  = int'(slice.received_edge[index] - (slice.sample_edge[word] + 3));
      bound = (count == 1) ? CLUSTER_PATH_LONE : latest_start[word] + order;
      path_measured++;
      if (path > path_maximum)
        path_maximum = path;
      if (count == 1)
        path_lone_count++;
      else if (position >= 1 && position <= 6)
        path_position_seen[position]++;
      if (word == 496 || word == 511 || count >= 3)
        $display("slice %0d record %s, candidate %0d of %0d released by word %0d, record %0d to leave: cluster path %0d edges, bound %0d",
                 slice.number, cell_name(bin), position, count, word, order, path, bound);
      if (count == 1 && path != CLUSTER_PATH_LONE)
        fail($sformatf("slice %0d record %s released alone by word %0d: cluster path %0d edges, expected exactly %0d",
                       slice.number, cell_name(bin), word, path, CLUSTER_PATH_LONE));
      else if (path > bound || path > CLUSTER_PATH_MAX)
        fail($sformatf("slice %0d record %s, candidate %0d of %0d released by word %0d, record %0d to leave: cluster path %0d edges, bound %0d, ceiling %0d",
                       slice.number, cell_name(bin), position, count, word, order, path, bound, CLUSTER_PATH_MAX));
    end
  endfunction

  function automatic void end_slice(input bit half);
    slice_state slice;
    int         missing = 0;
    int         unexpected = 0;
    int         wrong = 0;
    bit         matched [$];
    if (open_slices.size() == 0) begin
      fail($sformatf("rec_slice_end for half %0d with no slice open", half));
      return;
    end
    slice = open_slices[0];
    if (half != slice.half) begin
      fail($sformatf("rec_slice_end for half %0d while slice %0d (half %0d) is open", half, slice.number, slice.half));
      return;
    end
    void'(open_slices.pop_front());
    if (!slice.complete) begin
      fail($sformatf("rec_slice_end for slice %0d after %0d words, before the slice was complete", slice.number,
                     slice.words_sent));
      return;
    end

    foreach (slice.received[index]) begin
      record_t record = slice.received[index];
      int      match  = find_record(slice.expected, record_bin(record));
      matched.push_back(1'b0);
      if (find_record(slice.received, record_bin(record)) != index) begin
        unexpected++;
        fail($sformatf("slice %0d: record %s received twice", slice.number, record_text(record)));
      end
      else if (match < 0) begin
        unexpected++;
        fail($sformatf("slice %0d: unexpected record %s", slice.number, record_text(record)));
      end
      else if (slice.expected[match] !== record) begin
        wrong++;
        fail($sformatf("slice %0d: record %s expected %s, got %s", slice.number, cell_name(record_bin(record)),
                       record_text(slice.expected[match]), record_text(record)));
      end
      else
        matched[index] = 1'b1;
    end
    if (slice.check_path)
      check_paths(slice, matched);
    foreach (slice.expected[index]) begin
      int bin = record_bin(slice.expected[index]);
      if (find_record(slice.received, bin) >= 0)
        continue;
      if (bin inside {slice.open_bins})
        open_missing++;
      else begin
        missing++;
        fail($sformatf("slice %0d: missing record %s", slice.number, record_text(slice.expected[index])));
      end
    end
    if (slice.plan_index >= 0)
      foreach (slice.maxima[index])
        drop_schedule.observe(slice.plan_index, record_bin(slice.maxima[index]),
                              find_record(slice.received, record_bin(slice.maxima[index])) < 0);

    slices_checked++;
    records_checked += slice.received.size();
    if (int'(edge_count - slice.complete_edge) > slice_end_latency_maximum)
      slice_end_latency_maximum = int'(edge_count - slice.complete_edge);
    last_end_edge = edge_count;
    $display("slice %0d half %0d: %0d words, %0d records expected, %0d received, %0d missing, %0d unexpected, %0d wrong",
             slice.number, slice.half, slice.words_sent, slice.expected.size(), slice.received.size(), missing,
             unexpected, wrong);
  endfunction

  // A complete slice must end within this many cycles, or it is reported as hung.
  localparam longint SLICE_END_LIMIT = 1000;

  always @(negedge core_clk)
    if (core_rst_n && open_slices.size() > 0 && open_slices[0].complete
        && edge_count - open_slices[0].complete_edge == SLICE_END_LIMIT)
      fail($sformatf("slice %0d: no rec_slice_end %0d cycles after its last word", open_slices[0].number,
                     SLICE_END_LIMIT));

  // END OF RUN
  task automatic drain();
    longint start_edge = edge_count;
    while (open_slices.size() > 0 && open_slices[0].complete && edge_count - start_edge < SLICE_END_LIMIT + 10)
      @(negedge core_clk);
    wait_cycles(20);
    foreach (open_slices[index])
      if (open_slices[index].complete)
        fail($sformatf("slice %0d never ended", open_slices[index].number));
  endtask

  // The schedule runs again with the outcome of every maximum, which settles the fates it left open.
  function automatic void judge_drops(input string test_name);
    int settled = 0;
    int candidates = drop_schedule.candidates.size();

    foreach (drop_plan_slices[index]) begin
      slice_state slice = drop_plan_slices[index];
      foreach (drop_plan_edges[slice.plan_index][word])
        if (slice.sample_edge[word] + 3 != drop_plan_edges[slice.plan_index][word])
          fail($sformatf("bench set-up: slice %0d word %0d written at edge %0d, planned for %0d", slice.number, word,
                         slice.sample_edge[word] + 3, drop_plan_edges[slice.plan_index][word]));
    end
    if (drop_plan_slices.size() != drop_plan_edges.size())
      fail($sformatf("bench set-up: %0d of %0d planned slices sent", drop_plan_slices.size(), drop_plan_edges.size()));
    if (drop_schedule.unreleased > 0)
      fail($sformatf("bench set-up: %0d candidates are never released", drop_schedule.unreleased));

    drop_schedule.run();
    foreach (drop_schedule.candidates[index]) begin
      scg_drop_schedule::candidate_t candidate = drop_schedule.candidates[index];
      int key = candidate.slice * SECTOR_BINS + candidate.bin;
      if (candidate.fate == DROP_DROPPED)
        settled++;
      if (candidate.fate != DROP_OPEN && drop_schedule.seen_dropped.exists(key)
          && drop_schedule.seen_dropped[key] != (candidate.fate == DROP_DROPPED))
        fail($sformatf("slice %0d: maximum %s %s, but the drop schedule %s it (loaded at edge %0d to %0d, slice %0d starts at %0d)",
                       drop_plan_first + candidate.slice, cell_name(candidate.bin),
                       drop_schedule.seen_dropped[key] ? "gave no record" : "gave its record",
                       (candidate.fate == DROP_DROPPED) ? "drops" : "gathers", candidate.earliest, candidate.latest,
                       drop_plan_first + candidate.slice + 2, drop_schedule.deadline(candidate.slice)));
    end
    if (drop_schedule.open_unseen > 0)
      fail($sformatf("%0d candidates without a record have an open fate, so the drop count cannot be judged",
                     drop_schedule.open_unseen));
    if (seen_drop != drop_schedule.dropped)
      fail($sformatf("stat_drop pulsed %0d times, the drop schedule drops %0d candidates", seen_drop,
                     drop_schedule.dropped));
    $display("%s: %0d slices, %0d candidates, %0d dropped (%0d settled by the schedule, %0d open and seen dropped), %0d gathered, %0d open maxima missing, stat_drop pulsed %0d times",
             test_name, drop_plan_edges.size(), candidates, drop_schedule.dropped, settled,
             drop_schedule.dropped - settled, drop_schedule.kept, open_missing, seen_drop);
  endfunction

  task automatic finish_run(input string test_name);
    drain();
    if (seen_short != expected_short)
      fail($sformatf("stat_short pulsed %0d times, expected %0d", seen_short, expected_short));
    if (seen_long != expected_long)
      fail($sformatf("stat_long pulsed %0d times, expected %0d", seen_long, expected_long));
    if (drop_schedule != null)
      judge_drops(test_name);
    $display("%s: %0d slices and %0d records checked, %0d cluster paths measured (%0d lone), longest %0d edges",
             test_name, slices_checked, records_checked, path_measured, path_lone_count, path_maximum);
    $display("%s: release positions measured 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d", test_name,
             path_position_seen[1], path_position_seen[2], path_position_seen[3], path_position_seen[4],
             path_position_seen[5], path_position_seen[6]);
    $display("%s: longest cfg access %0d cycles, longest fill %0d cycles, longest slice end %0d cycles after its last word",
             test_name, cfg_longest_access, cfg_longest_fill, slice_end_latency_maximum);
    if (path_measured > 0)
      $display("FIGURE cluster_path_cycles %0d", path_maximum);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", last_end_edge - first_word_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  // PATTERNS
  task automatic clear_cells(output sector_cells_t cells);
    foreach (cells[bin])
      cells[bin] = 8'd0;
  endtask

  // Dense random cells: most bins are candidates over thresholds up to 0x30.
  task automatic dense_cells(output sector_cells_t cells, input int zero_percent = 15);
    foreach (cells[bin])
      cells[bin] = (random_below(100) < zero_percent) ? 8'd0 : random_code(1, 255);
  endtask

  task automatic random_thresholds(output sector_cells_t thresholds, input int high);
    foreach (thresholds[bin])
      thresholds[bin] = random_code(0, high);
  endtask

  // Candidate codes for hand-placed groups, over a uniform threshold of 0x10.
  localparam cell_code_t GROUP_THRESHOLD = 8'h10;

  function automatic cell_code_t peak_code();
    return random_code('h90, 'hff);
  endfunction

  function automatic cell_code_t shoulder_code();
    return random_code('h11, 'h60);
  endfunction

  function automatic cell_code_t noise_code();
    return random_code(0, 'h10);
  endfunction

  // Nonzero noise up to the threshold, and peaks above it at about density percent of the bins that
  // have no peak next to them yet.
  task automatic isolated_peaks(output sector_cells_t cells, input cell_code_t threshold, input int density);
    foreach (cells[bin])
      cells[bin] = random_code(1, int'(threshold));
    for (int bin = 0; bin < SECTOR_BINS; bin++) begin
      int row    = bin / GRID;
      int column = bin % GRID;
      bit alone  = 1'b1;
      for (int row_step = -1; row_step <= 1; row_step++)
        for (int column_step = -1; column_step <= 1; column_step++)
          if (row + row_step >= 0 && row + row_step < GRID && column + column_step >= 0
              && column + column_step < GRID && cells[bin_of(row + row_step, column + column_step)] > threshold)
            alone = 1'b0;
      if (alone && random_below(100) < density)
        cells[bin] = random_code(int'(threshold) + 1, 'hff);
    end
  endtask

  // Candidates at the listed bins, peaks at the listed subset, noise below threshold around them.
  task automatic place_group(inout sector_cells_t cells, input int members [$], input int peaks [$]);
    foreach (members[index]) begin
      int row    = members[index] / GRID;
      int column = members[index] % GRID;
      for (int row_step = -1; row_step <= 1; row_step++)
        for (int column_step = -1; column_step <= 1; column_step++) begin
          int neighbor_row    = row + row_step;
          int neighbor_column = column + column_step;
          if (neighbor_row >= 0 && neighbor_row < GRID && neighbor_column >= 0 && neighbor_column < GRID
              && cells[bin_of(neighbor_row, neighbor_column)] > GROUP_THRESHOLD)
            continue;
          if (neighbor_row >= 0 && neighbor_row < GRID && neighbor_column >= 0 && neighbor_column < GRID)
            cells[bin_of(neighbor_row, neighbor_column)] = noise_code();
        end
    end
    foreach (members[index])
      cells[members[index]] = shoulder_code();
    foreach (peaks[index])
      cells[peaks[index]] = peak_code();
  endtask

  // TESTS
  task automatic start_partition(input logic [1:0] sector);
    sector_id  = sector;
    core_rst_n = 1'b0;
    wait_cycles(5);
    release_reset();
    wait_cycles(3);
  endtask

  task automatic test_workload();
    sector_cells_t thresholds;
    sector_cells_t cells;
    start_partition(2'd1);
    cfg_fill_all(16'h0808);
    for (int index = 0; index < 96; index++)
      cfg_write_word(random_below(SECTOR_WORDS), {random_code(0, 'h30), random_code(0, 'h30)});
    for (int slice = 0; slice < 6; slice++) begin
      dense_cells(cells, (slice % 2 == 0) ? 10 : 30);
      stream_slice(cells);
    end
    finish_run("workload");
  endtask

  // Hand-placed release groups whose records cover every release position.
  task automatic test_cluster_path();
    start_partition(2'd3);
    cfg_fill_all({GROUP_THRESHOLD, GROUP_THRESHOLD});
    for (int variant = 0; variant < 4; variant++) begin
      sector_cells_t cells;
      int            members [$];
      int            peaks [$];
      clear_cells(cells);

      // lone candidates in the interior and at the edges
      for (int row = 1; row < 30; row += 4) begin
        int column = 2 + ((row * 7 + variant * 5) % 22);
        members = '{bin_of(row, column)};
        place_group(cells, members, members);
      end
      members = '{bin_of(0, 0)};
      place_group(cells, members, members);
      members = '{bin_of(2, 31)};
      place_group(cells, members, members);
      members = '{bin_of(10, 0)};
      place_group(cells, members, members);

      // candidate (31,0) alone, released by word 496
      if (variant == 0) begin
        members = '{bin_of(31, 0)};
        place_group(cells, members, members);
      end

      // three candidates at a row end, released by the next row's last word
      for (int row = 4; row < 29; row += 4) begin
        int group [$] = '{bin_of(row, 29), bin_of(row, 30), bin_of(row, 31)};
        case ((row / 4 + variant) % 4)
          0: peaks = '{group[0], group[2]};
          1: peaks = '{group[1]};
          2: peaks = '{group[0]};
          default: peaks = '{group[2]};
        endcase
        place_group(cells, group, peaks);
      end

      // two candidates in a row's interior
      for (int row = 7; row < 29; row += 8) begin
        int group [$] = '{bin_of(row, 13), bin_of(row, 14)};
        peaks = '{group[(row / 8 + variant) % 2]};
        place_group(cells, group, peaks);
      end

      // four candidates of rows 30 and 31 released by one word of row 31
      begin
        int group [$] = '{bin_of(30, 9), bin_of(30, 10), bin_of(31, 9), bin_of(31, 10)};
        peaks = '{group[variant]};
        place_group(cells, group, peaks);
      end

      // six candidates released by word 511
      begin
        int group [$] = '{bin_of(30, 29), bin_of(30, 30), bin_of(30, 31), bin_of(31, 29), bin_of(31, 30),
                          bin_of(31, 31)};
        case (variant)
          0: peaks = '{group[0], group[5]};
          1: peaks = '{group[2], group[3]};
          2: peaks = '{group[1]};
          default: peaks = '{group[4]};
        endcase
        place_group(cells, group, peaks);
      end

      stream_slice(cells);
    end

    finish_run("cluster_path");
  endtask

  task automatic test_contention();
    sector_cells_t cells;
    sector_cells_t thresholds;
    start_partition(2'd2);
    random_thresholds(thresholds, 'h08);
    load_thresholds(thresholds);

    // rows 28 to 31 fully candidate, so every row-31 word releases four and word 511 six
    for (int slice = 0; slice < 2; slice++) begin
      dense_cells(cells, 40);
      for (int bin = bin_of(28, 0); bin < SECTOR_BINS; bin++)
        cells[bin] = random_code('h09, 'hff);
      stream_slice(cells);
    end

    // plateaus of equal codes, where the strict and non-strict sides decide
    for (int bin = 0; bin < SECTOR_BINS; bin++)
      cells[bin] = 8'h40 + 8'(((bin / GRID) / 3 + (bin % GRID) / 3) % 2);
    stream_slice(cells);

    // A short slice releases its queued candidates at once while the next slice writes port A.
    dense_cells(cells, 0);
    stream_slice(cells, 300);
    dense_cells(cells, 0);
    stream_slice(cells);
    dense_cells(cells, 20);
    stream_slice(cells);

    // Short slices of isolated peaks over nonzero noise: each bulk release reads neighborhoods far
    // apart, so engines meet on bank ports with different words, and every neighbor shows in a sum.
    cfg_fill_all(16'h2020);
    for (int round = 0; round < 16; round++) begin
      isolated_peaks(cells, 8'h20, 50);
      stream_slice(cells, 16 * (3 + 2 * random_below(14)) + random_below(3));
    end
    dense_cells(cells, 20);
    stream_slice(cells);
    finish_run("contention");
  endtask

  // One maximum in every 2 x 2 block at the given corner, or at a random corner when row_offset is
  // negative. Every other cell is nonzero and lower.
  task automatic block_maxima(output sector_cells_t cells, input int row_offset, input int column_offset);
    foreach (cells[bin])
      cells[bin] = random_code(1, 'h7f);
    for (int row = 0; row < GRID; row += 2)
      for (int column = 0; column < GRID; column += 2) begin
        int place_row    = row + ((row_offset < 0) ? random_below(2) : row_offset);
        int place_column = column + ((row_offset < 0) ? random_below(2) : column_offset);
        cells[bin_of(place_row, place_column)] = random_code('h90, 'hef);
      end
  endtask

  // With all thresholds 0 every nonzero cell is a candidate, so each write of a full slice releases
  // as many as it can, six at word 511, and keeps all four engines busy at the end of row 31. Each
  // corner of the 2 x 2 blocks takes its turn, so maxima leave from every position of a release.
  task automatic test_worst_contention();
    int corners [5][2] = '{'{1, 1}, '{0, 0}, '{-1, 0}, '{0, 1}, '{1, 0}};
    sector_cells_t cells;
    start_partition(2'd1);
    cfg_fill_all(16'h0000);
    foreach (corners[index]) begin
      block_maxima(cells, corners[index][0], corners[index][1]);
      stream_slice(cells);
    end
    drain();
    if (path_maximum != CLUSTER_PATH_MAX || path_position_seen[5] == 0 || path_position_seen[6] == 0)
      fail($sformatf("worst contention: longest cluster path %0d edges, %0d and %0d records fifth and sixth in their release, expected %0d edges and some of each",
                     path_maximum, path_position_seen[5], path_position_seen[6], CLUSTER_PATH_MAX));
    finish_run("worst_contention");
  endtask

  task automatic test_short_long();
    sector_cells_t cells;
    start_partition(2'd0);
    cfg_fill_all(16'h0c0c);

    dense_cells(cells, 20);
    stream_slice(cells);
    dense_cells(cells, 10);
    stream_slice(cells, 300);
    dense_cells(cells, 20);
    stream_slice(cells);
    stream_extra_words(7);
    dense_cells(cells, 20);
    stream_slice(cells, 1);
    dense_cells(cells, 20);
    stream_slice(cells);
    stream_extra_words(1);
    dense_cells(cells, 10);
    stream_slice(cells, 511);
    dense_cells(cells, 10);
    stream_slice(cells, 40);
    dense_cells(cells, 20);
    stream_slice(cells);
    finish_run("short_long");
  endtask

  // Cells that pass or fail over either of two thresholds alike, so the order of a fill does not matter.
  task automatic cells_outside(output sector_cells_t cells, input cell_code_t low, input cell_code_t high);
    foreach (cells[bin])
      cells[bin] = (random_below(2) == 0) ? random_code(0, int'(low)) : random_code(int'(high) + 1, 'hff);
  endtask

  task automatic test_cfg();
    sector_cells_t cells;
    sector_cells_t thresholds;
    logic [15:0]   data;
    start_partition(2'd1);

    // fills with either cfg_write level, then reads and writes while idle
    cfg_fill_all(16'h1111, 0);
    for (int index = 0; index < 16; index++)
      cfg_read_word(random_below(SECTOR_WORDS));
    cfg_fill_all(16'h2020, 1);
    for (int word = 0; word < SECTOR_WORDS; word++)
      cfg_read_word(word);
    random_thresholds(thresholds, 'h40);
    load_thresholds(thresholds);
    for (int word = 0; word < SECTOR_WORDS; word++)
      cfg_read_word(word);

    // accesses during the stream, kept clear of the words about to be read
    dense_cells(cells, 10);
    fork
      stream_slice(cells);
      begin
        wait_cycles(20);
        while (current_slice != null && !current_slice.complete) begin
          int position = current_slice.words_sent;
          int word     = random_below(SECTOR_WORDS);
          if (word >= position - 1 && word <= position + 4)
            word = (position + 5 + random_below(50)) % SECTOR_WORDS;
          if (word <= 4 && position >= 500)
            word = 100 + random_below(300);
          if (random_below(2) == 0)
            cfg_write_word(word, {random_code(0, 'h40), random_code(0, 'h40)});
          else
            cfg_read_word(word);
          wait_cycles(random_below(4));
        end
      end
    join

    // thresholds changed between slices apply to the first word of the next slice
    dense_cells(cells, 0);
    for (int column = 0; column < GRID; column++) begin
      cells[bin_of(0, column)] = (column % 2 == 0) ? 8'h30 : 8'h28;
      cells[bin_of(1, column)] = 8'h05;
    end
    stream_slice(cells);
    cfg_write_word(0, 16'h3f3f);
    cfg_write_word(1, 16'h2020);
    stream_slice(cells);
    cfg_write_word(0, 16'h1010);
    cfg_write_word(1, 16'h3f3f);
    stream_slice(cells, 200);
    cfg_write_word(0, 16'h3f3f);
    cfg_write_word(1, 16'h1010);
    stream_slice(cells);

    // a fill during the stream, with cells that fall on the same side of the old and new thresholds
    cfg_fill_all(16'h1010);
    cells_outside(cells, 8'h10, 8'h30);
    fork
      stream_slice(cells);
      begin
        wait_cycles(100);
        cfg_access(1'b1, 1'b1, 0, 16'h3030, data);
        // The image takes the fill value at the ack, and either value gives this slice the same candidates.
      end
    join
    cells_outside(cells, 8'h10, 8'h30);
    stream_slice(cells);

    // a first word in the first cycle after reset, compared against word 0 thresholds
    cfg_write_word(0, 16'h2f00);
    cfg_write_word(1, 16'h0030);
    drain();
    assert_reset();
    wait_cycles(3);
    release_reset();
    dense_cells(cells, 0);
    cells[0] = 8'h20;
    cells[1] = 8'h20;
    cells[2] = 8'h31;
    cells[3] = 8'h08;
    for (int column = 0; column < GRID; column++)
      cells[bin_of(1, column)] = 8'h05;
    stream_slice(cells);
    for (int word = 0; word < 8; word++)
      cfg_read_word(word);
    finish_run("cfg");
  endtask

  task automatic test_reset();
    sector_cells_t cells;
    logic [15:0]   data;
    start_partition(2'd2);
    cfg_fill_all(16'h0a0a);

    // reset in mid-slice, then a first word and a cfg request in the first cycle after it
    dense_cells(cells, 10);
    stream_slice(cells);
    dense_cells(cells, 10);
    stream_words(cells, 0, 200);
    assert_reset();
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 9'd5;
    cfg_wdata = 16'h7777;
    wait_cycles(4);
    cfg_req = 1'b0;
    wait_cycles(2);
    release_reset();
    dense_cells(cells, 10);
    fork
      stream_slice(cells);
      cfg_access(1'b1, 1'b0, 300, 16'h0b0b, data);
    join
    cfg_read_word(5);
    cfg_read_word(300);

    // reset while records of the last row are leaving, then words before any cell_first
    dense_cells(cells, 0);
    stream_slice(cells);
    wait_cycles(5);
    assert_reset();
    wait_cycles(3);
    release_reset();
    dense_cells(cells, 10);
    for (int word = 0; word < 6; word++) begin
      send_word(cell_word(cells, word + 40), 1'b0);
      wait_cycles(7);
    end
    stream_slice(cells);

    // reset during a fill, then a full fill and a slice on its thresholds
    fork
      cfg_fill_all(16'h0505);
      begin
        wait_cycles(200);
        assert_reset();
        wait_cycles(3);
      end
    join_any
    disable fork;
    cfg_req     = 1'b0;
    cfg_fill    = 1'b0;
    cfg_write   = 1'b0;
    cfg_waiting = 1'b0;
    foreach (ram_known[word])
      ram_known[word] = 1'b0;
    wait_cycles(1);
    release_reset();
    wait_cycles(20);
    cfg_fill_all(16'h0d0d);
    dense_cells(cells, 10);
    stream_slice(cells);

    scan_stretch_case();
    finish_run("reset");
  endtask

  // Thresholds kept through a scan stretch. With test_mode and scan_en high the SRAMs' MEN pins are
  // held low, so the writes, the fill and the stream that the inputs ask for meanwhile must leave the
  // threshold RAM as it was. In the scan netlist every chain shifts during the stretch, so the
  // reset is asserted before scan_en falls: a shifted state could otherwise write the RAM in the
  // first cycle after the hold ends. The banks' hold cannot be judged here: after the reset every
  // bank read is of a word that the new slice has written, or reads zero.
  localparam int SCAN_STRETCH_CYCLES = 800;
  localparam logic [15:0] SCAN_FILL_VALUE = 16'h5a5a;  // above every threshold loaded here

  task automatic scan_stretch_case();
    sector_cells_t thresholds;
    sector_cells_t cells;
    int errors_before;

    random_thresholds(thresholds, 'h40);
    load_thresholds(thresholds);
    dense_cells(cells, 10);
    stream_slice(cells);
    drain();

    scan_stretch = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    fork
      for (int cycle = 0; cycle < SCAN_STRETCH_CYCLES; cycle++) begin
        scan_in    = 3'(random_word());
        cell_valid = cycle % 8 == 0;
        cell_first = cycle == 0;
        cell_data  = 16'(random_word()) | 16'h8080;
        @(negedge core_clk);
      end
      begin
        for (int index = 0; index < 4; index++) begin
          int word = random_below(SECTOR_WORDS);
          cfg_req   = 1'b1;
          cfg_write = 1'b1;
          cfg_addr  = 9'(word);
          cfg_wdata = ~ram_image[word];
          wait_cycles(12);
          cfg_req = 1'b0;
          wait_cycles(2);
        end
        cfg_req   = 1'b1;
        cfg_fill  = 1'b1;
        cfg_wdata = SCAN_FILL_VALUE;
        wait_cycles(SCAN_STRETCH_CYCLES - 100);
        cfg_req   = 1'b0;
        cfg_fill  = 1'b0;
        cfg_write = 1'b0;
      end
    join
    cell_valid = 1'b0;
    cell_first = 1'b0;

    assert_reset();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    wait_cycles(3);
    release_reset();
    scan_stretch = 1'b0;
    wait_cycles(3);

    errors_before = error_count;
    for (int word = 0; word < SECTOR_WORDS; word++)
      cfg_read_word(word);
    $display("scan stretch: %0d cycles with test_mode and scan_en high, 4 writes and a fill asked, %0d of %0d threshold words read back changed",
             SCAN_STRETCH_CYCLES, error_count - errors_before, SECTOR_WORDS);
    dense_cells(cells, 10);
    stream_slice(cells);
  endtask

  task automatic test_random(input int seed);
    sector_cells_t cells;
    sector_cells_t thresholds;
    random_source::state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5679;
    start_partition(2'(seed));
    random_thresholds(thresholds, 'h50);
    load_thresholds(thresholds);
    for (int slice = 0; slice < 6; slice++) begin
      int choice = random_below(10);
      int words  = (choice == 0) ? 1 + random_below(510) : SECTOR_WORDS;
      dense_cells(cells, random_below(60));
      for (int change = random_below(6); change > 0; change--)
        cfg_write_word(random_below(SECTOR_WORDS), {random_code(0, 'h50), random_code(0, 'h50)});
      stream_slice(cells, words);
      if (choice == 1)
        stream_extra_words(1 + random_below(5));
    end
    dense_cells(cells, 30);
    stream_slice(cells);
    finish_run($sformatf("random seed %0d", seed));
  endtask

  // DROP STRESS
  // Short slices back to back, so that each is held back while the slice before it is gathered.
  // The drop schedule replays the plan before it is sent. Every candidate whose fate it leaves
  // open must be a maximum, so that its record shows what became of it.
  sector_cells_t plan_cells [$];
  int            plan_words [$];
  int            plan_gap [$];

  task automatic plan_slice(input sector_cells_t cells, input int words, input int gap);
    plan_cells.push_back(cells);
    plan_words.push_back(words);
    plan_gap.push_back(gap);
  endtask

  // One candidate or two in bins 0 and 1, exactly one of them a maximum.
  task automatic pair_cells(output sector_cells_t cells, input int kind);
    clear_cells(cells);
    case (kind)
      0: cells[0] = peak_code();
      1: cells[1] = peak_code();
      2: begin
        cells[0] = peak_code();
        cells[1] = shoulder_code();
      end
      default: begin
        cells[0] = shoulder_code();
        cells[1] = peak_code();
      end
    endcase
  endtask

  // Maxima in row 0 at every fourth column, released together by the next slice's first word.
  task automatic plan_row_release(input int maxima, input int gap);
    sector_cells_t cells;
    clear_cells(cells);
    for (int index = 0; index < maxima; index++)
      cells[4 * index] = peak_code();
    plan_slice(cells, 16, gap);
  endtask

  task automatic plan_drop_stress();
    sector_cells_t cells;

    // one-word slices 2 cycles apart behind one that a slice 6 or 7 cycles later releases
    for (int group = 0; group < 60; group++) begin
      int gaps [$];
      case (random_below(3))
        0: gaps = '{16, 6, 2, 2, 40};
        1: gaps = '{16, 6, 2, 2, 2, 40};
        default: gaps = '{16, 7, 2, 2, 40};
      endcase
      foreach (gaps[index]) begin
        pair_cells(cells, random_below(4));
        plan_slice(cells, 1, gaps[index]);
      end
    end

    // six maxima released at once hold back the next one-word slice, all 8 cycles apart
    for (int group = 0; group < 10; group++) begin
      plan_row_release(6, 8);
      pair_cells(cells, random_below(4));
      plan_slice(cells, 1, 8);
      pair_cells(cells, random_below(4));
      plan_slice(cells, 1, 8);
      clear_cells(cells);
      cells[bin_of(0, 5)] = peak_code();
      plan_slice(cells, 4, 40);
    end

    // A cut after word 496 leaves six candidates of row 30 and (31, 1) queued. Word 496 releases
    // (30, 0) and (31, 0), and the next slice follows it 2 cycles later, so with the six these take
    // every credit until edge 7 of the release. (31, 1) is then dropped by the slice 6 cycles later.
    // Row 29 is high and never a candidate, so none of the six is a maximum.
    for (int word = bin_of(29, 0) / 2; word < bin_of(30, 0) / 2; word++)
      cfg_write_word(word, 16'hffff);
    for (int group = 0; group < 2; group++) begin
      int members [$];
      clear_cells(cells);
      for (int row = 2; row < 27; row += 6) begin
        members = '{bin_of(row, 3 + random_below(26))};
        place_group(cells, members, members);
      end
      for (int column = 2; column < 10; column++)
        cells[bin_of(29, column)] = 8'hc0;
      for (int column = 3; column < 9; column++)
        cells[bin_of(30, column)] = shoulder_code();
      cells[bin_of(30, 0)] = shoulder_code();
      cells[bin_of(31, 0)] = shoulder_code();
      cells[bin_of(31, 1)] = peak_code();
      plan_slice(cells, 497, 2);
      clear_cells(cells);
      plan_slice(cells, 1, 6);
      clear_cells(cells);
      plan_slice(cells, 1, 40);
    end

    isolated_peaks(cells, GROUP_THRESHOLD, 20);
    plan_slice(cells, SECTOR_WORDS, 8);
  endtask

  // A candidate loaded a few edges before slice n + 2 starts reads its cells after that slice has
  // restarted the half: lone ones 2 cycles apart, a row release 8 cycles apart, and one-word
  // slices 8 cycles apart, as four-word chip slices give each partition.
  task automatic plan_drop_hazard();
    sector_cells_t cells;
    for (int group = 0; group < 4; group++) begin
      clear_cells(cells);
      cells[0] = 8'h90;
      plan_slice(cells, 1, 16);
      clear_cells(cells);
      plan_slice(cells, 1, 2);
      clear_cells(cells);
      cells[0] = 8'hf0;
      cells[1] = 8'h20;
      plan_slice(cells, 1, 40);
    end
    for (int group = 0; group < 4; group++) begin
      plan_row_release(7, 8);
      pair_cells(cells, random_below(4));
      plan_slice(cells, 1, 8);
      pair_cells(cells, random_below(4));
      plan_slice(cells, 1, 8);
      clear_cells(cells);
      cells[bin_of(0, 5)] = peak_code();
      plan_slice(cells, 4, 40);
    end
    for (int slice = 0; slice < 40; slice++) begin
      pair_cells(cells, random_below(2));
      plan_slice(cells, 1, 8);
    end
    isolated_peaks(cells, GROUP_THRESHOLD, 20);
    plan_slice(cells, SECTOR_WORDS, 8);
  endtask

  task automatic test_drops(input string test_name);
    sector_cells_t thresholds;
    longint        sample;
    start_partition(2'd1);
    cfg_fill_all({GROUP_THRESHOLD, GROUP_THRESHOLD});
    if (test_name == "drop_stress")
      plan_drop_stress();
    else
      plan_drop_hazard();

    // SCHEDULE
    foreach (thresholds[bin])
      thresholds[bin] = (bin % 2 == 0) ? ram_image[bin / 2][7:0] : ram_image[bin / 2][15:8];
    drop_schedule   = new();
    drop_plan_first = slice_number;
    sample          = edge_count + 1;
    foreach (plan_cells[slice]) begin
      longint edges [$];
      for (int word = 0; word < plan_words[slice]; word++) begin
        edges.push_back(sample + 3);
        sample += (word < plan_words[slice] - 1) ? 8 : plan_gap[slice];
      end
      drop_plan_edges.push_back(edges);
      drop_schedule.add_slice(plan_cells[slice], thresholds, edges);
    end
    drop_schedule.run();
    foreach (drop_schedule.candidates[index])
      if (drop_schedule.candidates[index].fate != DROP_KEPT)
        drop_deadlines.push_back(drop_schedule.deadline(drop_schedule.candidates[index].slice));
    drop_deadlines.sort();
    $display("%s: %0d slices planned, %0d candidates, the drop schedule drops %0d, gathers %0d and leaves %0d open",
             test_name, plan_cells.size(), drop_schedule.candidates.size(), drop_schedule.dropped,
             drop_schedule.kept, drop_schedule.open);

    // STREAM
    foreach (plan_cells[slice])
      for (int word = 0; word < plan_words[slice]; word++) begin
        send_word(cell_word(plan_cells[slice], word), word == 0);
        wait_cycles(((word < plan_words[slice] - 1) ? 8 : plan_gap[slice]) - 1);
      end
    finish_run(test_name);
  endtask

  // RUN SELECTION
  initial begin
    string test_name;
    int    seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    foreach (ram_known[word])
      ram_known[word] = 1'b0;
    @(negedge core_clk);
    case (test_name)
      "workload":     test_workload();
      "cluster_path": test_cluster_path();
      "contention":   test_contention();
      "worst_contention": test_worst_contention();
      "short_long":   test_short_long();
      "cfg":          test_cfg();
      "reset":        test_reset();
      "random":       test_random(seed);
      "drop_stress":  test_drops(test_name);
      "drop_hazard":  test_drops(test_name);
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // WATCHDOG
  initial begin
    #(200_000.0 * period_ns);
    $display("BENCH FAIL watchdog after 200000 cycles, %0d slices checked, %0d errors", slices_checked, error_count);
    $finish;
  end

endmodule
