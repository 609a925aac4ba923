package scg_chip_pkg;

  import scg_model_pkg::*;

  // REGISTER MAP
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_LATENCY       = 7'h03;
  localparam logic [6:0] REG_THR_ADDR      = 7'h04;
  localparam logic [6:0] REG_THR_DATA      = 7'h05;
  localparam logic [6:0] REG_THR_FILL      = 7'h06;
  localparam logic [6:0] REG_SLICES        = 7'h08;
  localparam logic [6:0] REG_RECORDS       = 7'h09;
  localparam logic [6:0] REG_LATE          = 7'h0A;
  localparam logic [6:0] REG_OVERFLOW      = 7'h0B;
  localparam logic [6:0] REG_LENGTH_ERRORS = 7'h0C;
  localparam logic [6:0] REG_DROPS         = 7'h0D;
  localparam logic [6:0] REG_RX_SLIPS      = 7'h0E;
  localparam logic [6:0] REG_PROCESSED     = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h5C61;

  localparam logic [15:0] CONTROL_ENABLE     = 16'h0001;
  localparam logic [15:0] CONTROL_CLOCK_B    = 16'h0002;
  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0004;

  localparam logic [15:0] STATUS_CLOCK_A    = 16'h0001;
  localparam logic [15:0] STATUS_CLOCK_B    = 16'h0002;
  localparam logic [15:0] STATUS_IN_RESET   = 16'h0004;
  localparam logic [15:0] STATUS_BUSY       = 16'h0008;
  localparam logic [15:0] STATUS_REFUSED    = 16'h0010;

  localparam int LATENCY_RESET      = 300;
  localparam int LATENCY_SMALLEST   = 284;
  localparam int LATENCY_LARGEST    = 524;
  localparam int LATENCY_FIRST_LOSS = 530;  // not safe: mixed placements lose a record

  localparam int COUNTER_COUNT = 8;
  localparam logic [6:0] COUNTER_ADDRESS [COUNTER_COUNT] = '{
    REG_SLICES, REG_RECORDS, REG_LATE, REG_OVERFLOW,
    REG_LENGTH_ERRORS, REG_DROPS, REG_RX_SLIPS, REG_PROCESSED
  };
  localparam string COUNTER_NAME [COUNTER_COUNT] = '{
    "SLICES", "RECORDS", "LATE", "OVERFLOW", "LENGTH_ERRORS", "DROPS", "RX_SLIPS", "PROCESSED"
  };

  typedef enum int {
    COUNT_SLICES, COUNT_RECORDS, COUNT_LATE, COUNT_OVERFLOW,
    COUNT_LENGTH_ERRORS, COUNT_DROPS, COUNT_RX_SLIPS, COUNT_PROCESSED
  } counter_index_t;

  typedef int unsigned counter_values_t [COUNTER_COUNT];

  // SLICE CONTENT
  // The larger functions are kept out of line, so that a call does not copy the model into its caller.
  typedef cell_code_t slice_cells_t [4][SECTOR_BINS];

  typedef enum int {
    PLACE_ODD_ODD,    // every maximum at (odd row, odd column)
    PLACE_RANDOM,     // one maximum at a random corner of every 2 x 2 block
    PLACE_EVEN_EVEN,  // every maximum at (even row, even column), released by its block's earliest word
    PLACE_NONE        // no cell above the smallest maximum
  } placement_t;

  function automatic cell_code_t random_code(input int low, input int high);
    return cell_code_t'($urandom_range(high, low));
  endfunction

  // Noise falls off roughly exponentially, so most cells sit below any useful threshold.
  function automatic cell_code_t noise_code();
    /*verilator no_inline_task*/
    int percent = int'($urandom_range(99, 0));
    if (percent < 30)
      return 8'h00;
    if (percent < 70)
      return random_code(8'h01, 8'h0F);
    if (percent < 92)
      return random_code(8'h10, 8'h2F);
    return random_code(8'h30, 8'h4F);
  endfunction

  function automatic cell_code_t larger_code(input cell_code_t first, input cell_code_t second);
    return (first > second) ? first : second;
  endfunction

  function automatic cell_code_t step_down(input cell_code_t code, input int steps);
    int value = int'(code) - steps;
    return (value < 1) ? 8'h01 : cell_code_t'(value);
  endfunction

  // Electromagnetic showers: noise everywhere, and a few peaks with a falling halo.
  function automatic void fill_showers(ref slice_cells_t cells, input int showers_per_sector);
    /*verilator no_inline_task*/
    for (int sector = 0; sector < 4; sector++) begin
      for (int bin = 0; bin < SECTOR_BINS; bin++)
        cells[sector][bin] = noise_code();
      for (int shower = 0; shower < showers_per_sector; shower++) begin
        int centre_row    = int'($urandom_range(GRID - 1, 0));
        int centre_column = int'($urandom_range(GRID - 1, 0));
        cell_code_t peak  = random_code(8'h70, 8'hE8);
        for (int row = centre_row - 2; row <= centre_row + 2; row++)
          for (int column = centre_column - 2; column <= centre_column + 2; column++) begin
            int distance;
            int bin;
            if (row < 0 || row >= GRID || column < 0 || column >= GRID)
              continue;
            distance = ((row > centre_row) ? row - centre_row : centre_row - row)
                     + ((column > centre_column) ? column - centre_column : centre_column - column);
            bin = bin_of(row, column);
            cells[sector][bin] = larger_code(cells[sector][bin],
                                             step_down(peak, 18 * distance + int'($urandom_range(12, 0))));
          end
      end
    end
  endfunction

  // Block patterns come from their own xorshift generator, so a seed gives the same slice in every
  // simulator and whatever the run's seed.
  function automatic int draw(ref int unsigned state, input int low, input int high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + int'(state % (high - low + 1));
  endfunction

  // One maximum in every 2 x 2 block, every other cell nonzero and below the smallest maximum.
  function automatic void fill_block_maxima(ref slice_cells_t cells, input placement_t placement,
                                            input int unsigned seed);
    /*verilator no_inline_task*/
    int unsigned state = seed | 1;
    for (int sector = 0; sector < 4; sector++) begin
      for (int bin = 0; bin < SECTOR_BINS; bin++)
        cells[sector][bin] = cell_code_t'(draw(state, 8'h01, 8'h7F));
      if (placement == PLACE_NONE)
        continue;
      for (int block_row = 0; block_row < GRID / 2; block_row++)
        for (int block_column = 0; block_column < GRID / 2; block_column++) begin
          int row    = 2 * block_row + 1;
          int column = 2 * block_column + 1;
          if (placement == PLACE_RANDOM) begin
            row    = 2 * block_row + draw(state, 0, 1);
            column = 2 * block_column + draw(state, 0, 1);
          end
          if (placement == PLACE_EVEN_EVEN) begin
            row    = 2 * block_row;
            column = 2 * block_column;
          end
          cells[sector][bin_of(row, column)] = cell_code_t'(draw(state, 8'h90, 8'hEF));
        end
    end
  endfunction

  function automatic logic [15:0] slice_word(input slice_cells_t cells, input int word);
    return cell_word(cells[word % 4], word / 4);
  endfunction

  // Sector words written when a slice stops after the given number of receive words.
  function automatic int sector_words_written(input int slice_words, input int sector);
    int words = (slice_words - sector + 3) / 4;
    return (words > SECTOR_WORDS) ? SECTOR_WORDS : words;
  endfunction

  function automatic record_queue_t slice_records(input slice_cells_t cells, input slice_cells_t thresholds,
                                                  input int slice_words);
    /*verilator no_inline_task*/
    record_queue_t records;
    for (int sector = 0; sector < 4; sector++) begin
      record_queue_t sector_list = sector_records(cells[sector], thresholds[sector], 2'(sector),
                                                  sector_words_written(slice_words, sector));
      foreach (sector_list[index])
        records.push_back(sector_list[index]);
    end
    return records;
  endfunction

  // WINDOW SCHEDULE OF BACK-TO-BACK SLICES
  // Adds the records of one full slice, each at the FIFO write edge of its release.
  function automatic void schedule_slice(scg_window_schedule schedule, input int slice, input longint start_edge,
                                         input slice_cells_t cells, input slice_cells_t thresholds);
    schedule.add_slice(start_edge);
    for (int sector = 0; sector < 4; sector++) begin
      record_queue_t sector_list = sector_records(cells[sector], thresholds[sector], 2'(sector));
      longint write_edges [$];
      longint last_edge = -1;
      for (int index = 0; index < sector_list.size(); index++) begin
        int bin      = record_bin(sector_list[index]);
        int position = release_position(cells[sector], thresholds[sector], SECTOR_WORDS, bin);
        int word     = chip_word(sector, last_neighbor_word(bin));
        write_edges.push_back(record_fifo_write_edge(record_leave_edge(start_edge, word, position)));
      end

      // Row 30 and row 31 release out of bin order, so add in write-edge order. The record port
      // sends one record per cycle, so a record ready with another leaves one edge after it.
      for (int pass = 0; pass < sector_list.size(); pass++) begin
        int earliest = -1;
        foreach (write_edges[index])
          if (write_edges[index] >= 0 && (earliest < 0 || write_edges[index] < write_edges[earliest]))
            earliest = index;
        if (write_edges[earliest] <= last_edge)
          write_edges[earliest] = last_edge + 1;
        last_edge = write_edges[earliest];
        schedule.add_record(slice, sector, write_edges[earliest], sector_list[earliest]);
        write_edges[earliest] = -1;
      end
    end
  endfunction

  // RECORD TEXT
  function automatic string record_text(input record_t record);
    /*verilator no_inline_task*/
    return $sformatf("%08h (sector %0d row %0d column %0d sum %03h mask %02h)", record,
                     record[31:30], record[29:25], record[24:20], record[19:8], record[7:0]);
  endfunction

endpackage
