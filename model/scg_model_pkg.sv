package scg_model_pkg;

  // SIZES
  localparam int SECTOR_BINS  = 1024;
  localparam int SECTOR_WORDS = 512;
  localparam int GRID         = 32;
  localparam int SLICE_WORDS  = 2048;
  localparam longint WINDOW_SLOTS = 1024;
  localparam longint SLOT_CYCLES = 4;
  localparam int FIFO_DEPTH   = 32;

  typedef logic [7:0]  cell_code_t;
  typedef logic [31:0] record_t;
  typedef cell_code_t  sector_cells_t [SECTOR_BINS];
  typedef record_t     record_queue_t [$];

  // CELL AND SUM CODES
  function automatic int unsigned cell_value(input cell_code_t code);
    int unsigned exponent = 32'(code[7:4]);
    int unsigned mantissa = 32'(code[3:0]);
    if (exponent == 0)
      return mantissa;
    return (16 + mantissa) << (exponent - 1);
  endfunction

  function automatic logic [11:0] sum_encode(input int unsigned sum);
    int msb;
    if (sum < 256)
      return {4'd0, sum[7:0]};
    msb = 8;
    for (int bit_index = 8; bit_index < 32; bit_index++)
      if (sum[bit_index])
        msb = bit_index;
    return {4'(msb - 7), 8'((sum >> (msb - 8)) & 'hff)};
  endfunction

  function automatic int unsigned sum_decode(input logic [11:0] code);
    int unsigned exponent = 32'(code[11:8]);
    int unsigned mantissa = 32'(code[7:0]);
    if (exponent == 0)
      return mantissa;
    return (256 + mantissa) << (exponent - 1);
  endfunction

  // CANDIDATES AND MAXIMA
  function automatic bit passes_threshold(input cell_code_t code, input cell_code_t threshold);
    return code > threshold;
  endfunction

  function automatic int bin_of(input int row, input int column);
    return row * GRID + column;
  endfunction

  // Neighbor order is the mask bit order, so entries 0 to 3 arrived earlier.
  function automatic bit is_local_maximum(input cell_code_t centre, input cell_code_t neighbors [8]);
    for (int index = 0; index < 4; index++)
      if (!(centre > neighbors[index]))
        return 0;
    for (int index = 4; index < 8; index++)
      if (!(centre >= neighbors[index]))
        return 0;
    return 1;
  endfunction

  function automatic logic [7:0] neighbor_mask(input cell_code_t neighbors [8]);
    logic [7:0] mask;
    for (int index = 0; index < 8; index++)
      mask[index] = neighbors[index] != 0;
    return mask;
  endfunction

  function automatic logic [11:0] neighborhood_sum(input cell_code_t centre, input cell_code_t neighbors [8]);
    int unsigned sum = cell_value(centre);
    for (int index = 0; index < 8; index++)
      sum += cell_value(neighbors[index]);
    return sum_encode(sum);
  endfunction

  function automatic record_t pack_record(input logic [1:0] sector, input int row, input int column,
                                          input logic [11:0] sum, input logic [7:0] mask);
    return {sector, 5'(row), 5'(column), sum, mask};
  endfunction

  function automatic int record_bin(input record_t record);
    return int'(record[29:20]);
  endfunction

  // RELEASE
  function automatic int word_of_bin(input int bin);
    return bin / 2;
  endfunction

  function automatic int last_neighbor_bin(input int bin);
    int row    = bin / GRID;
    int column = bin % GRID;
    int next_column = (column < GRID - 1) ? column + 1 : GRID - 1;
    int next_row    = (row < GRID - 1) ? row + 1 : GRID - 1;
    return bin_of(next_row, next_column);
  endfunction

  function automatic int last_neighbor_word(input int bin);
    return word_of_bin(last_neighbor_bin(bin));
  endfunction

  // Bound in core edges for the k-th candidate (from 1) released by one write.
  function automatic int cluster_path_bound(input int position);
    return 9 + (position + 1) / 2;
  endfunction

  localparam int CLUSTER_PATH_LONE = 10;
  localparam int CLUSTER_PATH_MAX  = 12;

  // SECTOR REFERENCE
  // Static methods keep the simulators from expanding these loops at every call.
  class scg_sector_reference;

    static function bit is_candidate(input sector_cells_t cells, input sector_cells_t thresholds,
                                     input int words_written, input int bin);
      return bin < 2 * words_written && passes_threshold(cells[bin], thresholds[bin]);
    endfunction

    static function cell_code_t visible_cell(input sector_cells_t cells, input int words_written,
                                             input int row, input int column);
      int bin = bin_of(row, column);
      if (row < 0 || row >= GRID || column < 0 || column >= GRID || bin >= 2 * words_written)
        return 8'd0;
      return cells[bin];
    endfunction

    // Bins at or beyond twice the written word count read as zero and are never candidates.
    static function record_queue_t records(input sector_cells_t cells, input sector_cells_t thresholds,
                                           input logic [1:0] sector, input int words_written);
      record_queue_t found;
      int            written = (words_written > SECTOR_WORDS) ? SECTOR_WORDS : words_written;
      for (int bin = 0; bin < 2 * written; bin++) begin
        int         row    = bin / GRID;
        int         column = bin % GRID;
        cell_code_t centre = cells[bin];
        cell_code_t neighbors [8];
        int         index  = 0;
        if (!passes_threshold(centre, thresholds[bin]))
          continue;
        for (int row_step = -1; row_step <= 1; row_step++)
          for (int column_step = -1; column_step <= 1; column_step++)
            if (row_step != 0 || column_step != 0)
              neighbors[index++] = visible_cell(cells, written, row + row_step, column + column_step);
        if (!is_local_maximum(centre, neighbors))
          continue;
        found.push_back(pack_record(sector, row, column, neighborhood_sum(centre, neighbors),
                                    neighbor_mask(neighbors)));
      end
      return found;
    endfunction

    static function int release_position(input sector_cells_t cells, input sector_cells_t thresholds,
                                         input int words_written, input int bin);
      int word     = last_neighbor_word(bin);
      int position = 0;
      if (word >= words_written || !is_candidate(cells, thresholds, words_written, bin))
        return 0;
      for (int other = 0; other <= bin; other++)
        if (passes_threshold(cells[other], thresholds[other]) && last_neighbor_word(other) == word)
          position++;
      return position;
    endfunction

    static function int release_count(input sector_cells_t cells, input sector_cells_t thresholds,
                                      input int words_written, input int word);
      int count = 0;
      for (int bin = 0; bin < 2 * words_written && bin < SECTOR_BINS; bin++)
        if (passes_threshold(cells[bin], thresholds[bin]) && last_neighbor_word(bin) == word)
          count++;
      return count;
    endfunction

  endclass

  function automatic record_queue_t sector_records(input sector_cells_t cells, input sector_cells_t thresholds,
                                                   input logic [1:0] sector,
                                                   input int words_written = SECTOR_WORDS);
    return scg_sector_reference::records(cells, thresholds, sector, words_written);
  endfunction

  // Position (from 1, in bin order) of a candidate among those released by the same write.
  // Returns 0 when the bin is no candidate or its last neighbor was never written.
  function automatic int release_position(input sector_cells_t cells, input sector_cells_t thresholds,
                                          input int words_written, input int bin);
    return scg_sector_reference::release_position(cells, thresholds, words_written, bin);
  endfunction

  function automatic int release_count(input sector_cells_t cells, input sector_cells_t thresholds,
                                       input int words_written, input int word);
    return scg_sector_reference::release_count(cells, thresholds, words_written, word);
  endfunction

  // THRESHOLD WORDS
  function automatic logic [15:0] threshold_word(input sector_cells_t thresholds, input int word);
    return {thresholds[2 * word + 1], thresholds[2 * word]};
  endfunction

  function automatic logic [15:0] cell_word(input sector_cells_t cells, input int word);
    return {cells[2 * word + 1], cells[2 * word]};
  endfunction

  // DROP SCHEDULE
  // Bounds on the edge at which each candidate leaves its queue. Slice n is gathered once the
  // rec_slice_end of slice n - 1 has gone out, its candidates are loaded in release and bin order
  // under the load and in-flight rules, and one still queued at the write of slice n + 2's first
  // word is dropped. The earliest bound takes every step as soon as the rules allow. The latest
  // bound adds DROP_SLACK to every load and slice end and loads one per edge after the sixth of a
  // release, because the specification leaves open how a load follows a slice end and how a bulk
  // release is timed. A fate that the two bounds do not settle is open.
  typedef enum int {DROP_KEPT, DROP_DROPPED, DROP_OPEN} drop_fate_t;

  localparam int     DROP_SLACK      = 2;
  localparam int     LOAD_TO_RECORD  = 9;
  localparam int     PLAIN_IN_FLIGHT = 8;
  localparam int     IN_FLIGHT       = 8;
  localparam longint NEVER           = 64'h0000_0fff_ffff_ffff;

  class scg_drop_schedule;

    typedef struct {
      int         slice;
      int         bin;
      bit         maximum;
      longint     release_edge;
      longint     earliest;
      longint     latest;
      drop_fate_t fate;
      bit         dropped;
    } candidate_t;

    longint     start_edge [$];
    longint     close_edge [$];
    bit         short_slice [$];
    candidate_t candidates [$];
    int         first_candidate [$];
    bit         seen_dropped [int];
    int         dropped;
    int         kept;
    int         open;
    int         open_unseen;
    int         unreleased;

    // Write edges (E + 3) of the words the slice wrote, word 0 first.
    function void add_slice(input sector_cells_t cells, input sector_cells_t thresholds, input longint write_edge [$]);
      int            written = (write_edge.size() > SECTOR_WORDS) ? SECTOR_WORDS : write_edge.size();
      record_queue_t maxima  = sector_records(cells, thresholds, 2'd0, written);
      bit            is_maximum [int];
      int            slice   = start_edge.size();

      foreach (maxima[index])
        is_maximum[record_bin(maxima[index])] = 1'b1;
      start_edge.push_back(write_edge[0]);
      close_edge.push_back(write_edge[written - 1]);
      short_slice.push_back(written < SECTOR_WORDS);
      first_candidate.push_back(candidates.size());

      // A short slice's unreleased candidates wait for the next slice's first write.
      if (slice > 0 && short_slice[slice - 1]) begin
        close_edge[slice - 1] = write_edge[0];
        for (int index = first_candidate[slice - 1]; index < first_candidate[slice]; index++)
          if (candidates[index].release_edge == NEVER)
            candidates[index].release_edge = write_edge[0];
      end

      for (int bin = 0; bin < 2 * written; bin++) begin
        candidate_t candidate;
        int         word = last_neighbor_word(bin);
        if (!passes_threshold(cells[bin], thresholds[bin]))
          continue;
        candidate.slice        = slice;
        candidate.bin          = bin;
        candidate.maximum      = is_maximum.exists(bin);
        candidate.release_edge = (word < written) ? write_edge[word] : NEVER;
        candidate.fate         = DROP_KEPT;
        candidate.dropped      = 1'b0;
        candidates.push_back(candidate);
      end
    endfunction

    // Outcome of a maximum as the bench saw it, used where the bounds leave its fate open.
    function void observe(input int slice, input int bin, input bit was_dropped);
      seen_dropped[slice * SECTOR_BINS + bin] = was_dropped;
    endfunction

    function longint deadline(input int slice);
      return (slice + 2 < start_edge.size()) ? start_edge[slice + 2] : NEVER;
    endfunction

    // First edge at which a load fits beside the earlier loads. Candidates loaded before the edge
    // count as in flight until their end.
    static function longint load_edge(input longint from, input longint loads [$], input longint leaves [$]);
      longint cycle = from;
      forever begin
        int on_edge   = 0;
        int in_flight = 0;
        foreach (loads[index])
          if (loads[index] == cycle)
            on_edge++;
        foreach (leaves[index])
          if (loads[index] < cycle && leaves[index] > cycle)
            in_flight++;
        if (on_edge == 0 && in_flight < IN_FLIGHT || on_edge == 1 && in_flight < IN_FLIGHT - 1)
          return cycle;
        cycle++;
      end
    endfunction

    function void run();
      longint end_earliest = -NEVER;
      longint end_latest   = -NEVER;
      dropped     = 0;
      kept        = 0;
      open        = 0;
      open_unseen = 0;
      unreleased  = 0;

      for (int slice = 0; slice < start_edge.size(); slice++) begin
        int     first = first_candidate[slice];
        int     stop  = (slice + 1 < start_edge.size()) ? first_candidate[slice + 1] : candidates.size();
        int     order [$];
        longint limit = deadline(slice);
        longint loads_earliest [$];
        longint leaves_earliest [$];
        longint loads_latest [$];
        longint leaves_latest [$];
        longint record_earliest = -NEVER;
        longint record_latest   = -NEVER;
        longint plain_latest    = -NEVER;
        longint previous_latest = -NEVER;
        longint group_release   = -1;
        int     group_position  = 0;
        int     lost = 0;

        for (int index = first; index < stop; index++)
          order.push_back(index);
        order.sort() with (candidates[item].release_edge * SECTOR_BINS + candidates[item].bin);

        // LOADS
        foreach (order[position]) begin
          candidate_t candidate = candidates[order[position]];
          int         key = slice * SECTOR_BINS + candidate.bin;
          longint     earliest;
          longint     latest;
          bit         counted_earliest;

          // A short slice that no slice follows keeps its last candidates queued.
          if (candidate.release_edge == NEVER) begin
            unreleased++;
            continue;
          end

          earliest = candidate.release_edge + 1;
          if (earliest < end_earliest + 1)
            earliest = end_earliest + 1;
          if (loads_earliest.size() > 0 && earliest < loads_earliest[$])
            earliest = loads_earliest[$];
          earliest = load_edge(earliest, loads_earliest, leaves_earliest);

          if (candidate.release_edge != group_release) begin
            group_release  = candidate.release_edge;
            group_position = 0;
          end
          group_position++;
          latest = candidate.release_edge + 1;
          if (latest < end_latest + 1)
            latest = end_latest + 1;
          latest += DROP_SLACK + ((group_position <= 6) ? (group_position - 1) / 2 : group_position - 4);
          if (latest < previous_latest)
            latest = previous_latest;
          latest = load_edge(latest, loads_latest, leaves_latest);
          previous_latest = latest;

          candidate.earliest = earliest;
          candidate.latest   = latest;
          if (earliest > limit)
            candidate.fate = DROP_DROPPED;
          else if (latest < limit)
            candidate.fate = DROP_KEPT;
          else
            candidate.fate = DROP_OPEN;

          // An open fate is taken as the bench saw it. One not seen counts both ways in the bounds:
          // dropped in the earliest and gathered in the latest.
          if (candidate.fate == DROP_OPEN) begin
            open++;
            if (!seen_dropped.exists(key))
              open_unseen++;
          end
          if (candidate.fate == DROP_OPEN && seen_dropped.exists(key))
            candidate.dropped = seen_dropped[key];
          else
            candidate.dropped = candidate.fate == DROP_DROPPED;
          counted_earliest = !candidate.dropped && (candidate.fate != DROP_OPEN || seen_dropped.exists(key));
          if (candidate.fate == DROP_OPEN && !seen_dropped.exists(key))
            lost++;
          else if (candidate.dropped) begin
            dropped++;
            lost++;
          end else
            kept++;

          if (counted_earliest) begin
            loads_earliest.push_back(earliest);
            if (candidate.maximum) begin
              record_earliest = (earliest + LOAD_TO_RECORD > record_earliest) ? earliest + LOAD_TO_RECORD
                                                                             : record_earliest + 1;
              leaves_earliest.push_back(record_earliest);
            end else
              leaves_earliest.push_back(earliest + PLAIN_IN_FLIGHT);
          end
          if (!candidate.dropped) begin
            loads_latest.push_back(latest);
            if (candidate.maximum) begin
              record_latest = (latest + LOAD_TO_RECORD > record_latest) ? latest + LOAD_TO_RECORD : record_latest + 1;
              leaves_latest.push_back(record_latest + 1);
            end else begin
              leaves_latest.push_back(latest + PLAIN_IN_FLIGHT + 1);
              if (latest + LOAD_TO_RECORD > plain_latest)
                plain_latest = latest + LOAD_TO_RECORD;
            end
          end
          candidates[order[position]] = candidate;
        end

        // SLICE END
        // rec_slice_end takes an edge of its own after the slice's last record.
        end_earliest = end_earliest + 1;
        if (end_earliest < close_edge[slice] + 1)
          end_earliest = close_edge[slice] + 1;
        if (end_earliest < record_earliest + 1)
          end_earliest = record_earliest + 1;

        end_latest = end_latest + 1;
        if (end_latest < close_edge[slice] + 1)
          end_latest = close_edge[slice] + 1;
        if (end_latest < record_latest + 1)
          end_latest = record_latest + 1;
        if (end_latest < plain_latest + 1)
          end_latest = plain_latest + 1;
        // Dropped candidates leave their queue one per edge at most from the deadline on.
        if (lost > 0 && end_latest < limit + lost + 1)
          end_latest = limit + lost + 1;
        end_latest += DROP_SLACK;
      end
    endfunction

  endclass

  // CHIP SCHEDULE
  // Edges are counted from R, the tick at which the slice's start word leaves the receive FIFO.
  // Word k is the chip word index (0 to 2,047) and goes to sector k mod 4.
  function automatic longint word_leave_edge(input longint start_edge, input int word);
    return start_edge + 2 * word;
  endfunction

  function automatic longint partition_sample_edge(input longint start_edge, input int word);
    return start_edge + 2 * word + 2;
  endfunction

  function automatic int chip_word(input int sector, input int sector_word);
    return 4 * sector_word + sector;
  endfunction

  // Leave edge of the record at the partition port, for the given release position.
  // Position 1 of a lone release gives R + 2k + 15, the upper bound otherwise.
  function automatic longint record_leave_edge(input longint start_edge, input int release_word,
                                               input int position = 1);
    return partition_sample_edge(start_edge, release_word) + 3 + longint'(cluster_path_bound(position));
  endfunction

  function automatic longint record_fifo_write_edge(input longint leave_edge);
    return leave_edge + 2;
  endfunction

  function automatic longint record_eligible_edge(input longint leave_edge);
    return record_fifo_write_edge(leave_edge) + 2;
  endfunction

  function automatic longint slot_edge(input longint start_edge, input longint latency, input int slot);
    return start_edge + latency + longint'(SLOT_CYCLES) * slot;
  endfunction

  // First slot of its window that a record eligible at the given edge can take, or WINDOW_SLOTS when none.
  function automatic int first_slot(input longint start_edge, input longint latency, input longint eligible_edge);
    longint offset = eligible_edge - (start_edge + latency);
    if (offset <= 0)
      return 0;
    if (offset > SLOT_CYCLES * (WINDOW_SLOTS - 1))
      return int'(WINDOW_SLOTS);
    return int'((offset + SLOT_CYCLES - 1) / SLOT_CYCLES);
  endfunction

  // WINDOW SCHEDULE
  // Replays the merge FIFOs and the framer edge by edge for records whose FIFO write edges are known.
  class scg_window_schedule;

    typedef struct {
      int     slice;
      longint write_edge;
      record_t record;
    } entry_t;

    longint latency;
    int     fifo_depth;
    longint slice_start [$];
    entry_t arrivals [4][$];
    entry_t fifo [4][$];
    record_t sent_records [$];
    int     sent_slices [$];
    longint sent_edges [$];
    int     sent;
    int     late;
    int     overflow;
    int     peak [4];
    int     last_sector;

    function new(input longint latency, input int fifo_depth = FIFO_DEPTH);
      this.latency    = latency;
      this.fifo_depth = fifo_depth;
      // The pointer starts behind sector 0 and carries over from window to window.
      last_sector     = 3;
    endfunction

    function void add_slice(input longint start_edge);
      slice_start.push_back(start_edge);
    endfunction

    // Records of one sector must be added in the order of their write edges.
    function void add_record(input int slice, input int sector, input longint write_edge,
                             input record_t record = '0);
      entry_t entry;
      entry.slice      = slice;
      entry.write_edge = write_edge;
      entry.record     = record;
      arrivals[sector].push_back(entry);
    endfunction

    function int window_at(input longint clock_edge, output int slot);
      for (int slice = 0; slice < slice_start.size(); slice++) begin
        longint open_edge  = slice_start[slice] + latency;
        longint close_edge = open_edge + SLOT_CYCLES * WINDOW_SLOTS;
        if (slice + 1 < slice_start.size() && slice_start[slice + 1] + latency < close_edge)
          close_edge = slice_start[slice + 1] + latency;
        if (clock_edge >= open_edge && clock_edge < close_edge && (clock_edge - open_edge) % SLOT_CYCLES == 0) begin
          slot = int'((clock_edge - open_edge) / SLOT_CYCLES);
          return slice;
        end
      end
      slot = -1;
      return -1;
    endfunction

    function bit window_closes_at(input longint clock_edge, output int slice_closed);
      for (int slice = 0; slice < slice_start.size(); slice++) begin
        longint close_edge = slice_start[slice] + latency + SLOT_CYCLES * WINDOW_SLOTS;
        if (slice + 1 < slice_start.size() && slice_start[slice + 1] + latency < close_edge)
          close_edge = slice_start[slice + 1] + latency;
        if (clock_edge == close_edge) begin
          slice_closed = slice;
          return 1;
        end
      end
      slice_closed = -1;
      return 0;
    endfunction

    function void run();
      longint last_edge = 0;
      foreach (slice_start[slice])
        if (slice_start[slice] + latency + SLOT_CYCLES * WINDOW_SLOTS > last_edge)
          last_edge = slice_start[slice] + latency + SLOT_CYCLES * WINDOW_SLOTS;
      for (int sector = 0; sector < 4; sector++)
        for (int index = 0; index < arrivals[sector].size(); index++)
          if (arrivals[sector][index].write_edge > last_edge)
            last_edge = arrivals[sector][index].write_edge;
      last_edge += SLOT_CYCLES * WINDOW_SLOTS;

      for (longint clock_edge = 0; clock_edge <= last_edge; clock_edge++) begin
        int slot;
        int window;
        int closed;

        // window close
        if (window_closes_at(clock_edge, closed))
          for (int sector = 0; sector < 4; sector++)
            while (fifo[sector].size() > 0 && fifo[sector][0].slice <= closed) begin
              void'(fifo[sector].pop_front());
              late++;
            end

        // slot
        window = window_at(clock_edge, slot);
        if (window >= 0) begin
          for (int sector = 0; sector < 4; sector++)
            while (fifo[sector].size() > 0 && fifo[sector][0].slice < window) begin
              void'(fifo[sector].pop_front());
              late++;
            end
          for (int step = 1; step <= 4; step++) begin
            int sector = (last_sector + step) % 4;
            if (fifo[sector].size() > 0 && fifo[sector][0].slice == window
                && fifo[sector][0].write_edge + 2 <= clock_edge) begin
              entry_t entry = fifo[sector].pop_front();
              sent_records.push_back(entry.record);
              sent_slices.push_back(entry.slice);
              sent_edges.push_back(clock_edge);
              sent++;
              last_sector = sector;
              break;
            end
          end
        end

        // fifo writes
        for (int sector = 0; sector < 4; sector++) begin
          while (arrivals[sector].size() > 0 && arrivals[sector][0].write_edge <= clock_edge) begin
            entry_t entry = arrivals[sector].pop_front();
            if (fifo[sector].size() >= fifo_depth)
              overflow++;
            else
              fifo[sector].push_back(entry);
          end
          if (fifo[sector].size() > peak[sector])
            peak[sector] = fifo[sector].size();
        end
      end
    endfunction

  endclass

endpackage
