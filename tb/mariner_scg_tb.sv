module mariner_scg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scg_model_pkg::*;
  import scg_chip_pkg::*;

  // PINS
  logic        clk_a          = 1'b0;
  logic        clk_b          = 1'b0;
  logic        rx_clk         = 1'b0;
  logic [15:0] rx_data        = '0;
  logic        rx_valid       = 1'b0;
  logic        rx_slice_start = 1'b0;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_slice_start;
  wire         tx_clk;
  logic        spi_sclk       = 1'b0;
  logic        spi_cs_n       = 1'b1;
  logic        spi_mosi       = 1'b0;
  wire         spi_miso;
  logic        rst_n          = 1'b0;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;

  mariner_scg dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .rx_clk         (rx_clk),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_slice_start (rx_slice_start),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_slice_start (tx_slice_start),
    .tx_clk         (tx_clk),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // BENCH SETTINGS
  localparam longint CLK_B_PERIOD_PS   = 12500;
  localparam real    SPI_HALF_NS       = 25.0;   // 20 MHz
  localparam real    SPI_GAP_NS        = 100.0;
  localparam real    RX_DATA_DELAY_NS  = 4.0;    // inside the 0.6 to 7.5 ns window
  localparam real    RX_PHASE_DEFAULT  = 0.3;    // rx_clk rises this fraction of a core period after the core edge
  localparam int     RESTART_BAND_RX   = 32;
  localparam int     LATENCY_SLACK     = 24;
  localparam longint SHORTEST_PHASE_PS = 8200;   // two core pulses of 4.1 ns
  localparam int     ERRORS_SHOWN      = 60;
  localparam int     SCAN_FLUSH_CYCLES = 64;     // longer than any chain in the models the bench runs on
  localparam int     SCAN_WATCH_CYCLES = 192;

  string  test_name;
  real    period_ns;
  longint period_a_ps;
  longint high_a_ps;
  int     error_count;
  bit     settings_ready;

  // REPORTING
  function automatic void error(input string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR %.3f ns: %s", now_ns(), text);
    if (error_count == ERRORS_SHOWN)
      $display("further errors are counted but not shown");
  endfunction

  function automatic void note(input string text);
    $display("NOTE %.3f ns: %s", now_ns(), text);
  endfunction

  // TIME
  // The time is copied to a real first, because one simulator truncates $realtime inside expressions.
  function automatic real now_ns();
    real now = $realtime;
    return now;
  endfunction

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint target);
    longint delta = target - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  // CORE SOURCE CLOCKS
  longint clk_a_origin = 1000;
  longint clk_b_origin = 1500;
  longint clk_a_edges;
  longint clk_b_edges;
  bit     clk_b_running = 1'b1;
  bit     clk_a_held;     // clk_a stays low, and its edges are still counted

  initial begin : clock_a_generator
    static longint index = 0;
    wait (settings_ready);
    forever begin
      wait_until_ps(clk_a_origin + index * period_a_ps);
      clk_a_edges = index + 1;
      if (!clk_a_held)
        clk_a = 1'b1;
      wait_until_ps(clk_a_origin + index * period_a_ps + high_a_ps);
      clk_a = 1'b0;
      index++;
    end
  end

  initial begin : clock_b_generator
    static longint index = 0;
    wait (settings_ready);
    forever begin
      wait_until_ps(clk_b_origin + index * CLK_B_PERIOD_PS);
      if (!clk_b_running)
        break;
      clk_b_edges = index + 1;
      clk_b = 1'b1;
      wait_until_ps(clk_b_origin + index * CLK_B_PERIOD_PS + CLK_B_PERIOD_PS / 2);
      clk_b = 1'b0;
      index++;
    end
  end

  // CORE MODE SEEN BY THE BENCH
  bit     core_on_b;
  longint core_period_ps;

  function automatic longint source_edges(input bit on_b);
    return on_b ? clk_b_edges : clk_a_edges;
  endfunction

  // RECEIVE CLOCK
  // rx_clk toggles a fixed phase after every core source edge, so it is frequency-locked at half
  // the core rate. The capture reference is the nominal edge, without the jitter.
  bit     rx_on_b;
  real    rx_phase = RX_PHASE_DEFAULT;
  int     rx_jitter_ps;
  int     rx_wander_ps;
  int     rx_wander_step_ps;
  int     rx_wander;
  longint rx_rise_edges;
  bit     rx_rise_on_b;
  longint rx_period_ps;
  longint rx_last_toggle_ps;
  bit     rx_align_pending;
  longint tx_clk_rise_ps = -1;

  function automatic int rx_offset_noise();
    int white = 0;
    if (rx_wander_ps > 0) begin
      rx_wander += int'($urandom_range(2 * rx_wander_step_ps, 0)) - rx_wander_step_ps;
      if (rx_wander > rx_wander_ps)
        rx_wander = rx_wander_ps;
      if (rx_wander < -rx_wander_ps)
        rx_wander = -rx_wander_ps;
    end
    if (rx_jitter_ps > 0)
      white = int'($urandom_range(2 * rx_jitter_ps, 0)) - rx_jitter_ps;
    return rx_wander + white;
  endfunction

  function automatic longint first_edge_after(input bit on_b, input longint time_ps);
    longint origin = on_b ? clk_b_origin : clk_a_origin;
    longint period = on_b ? CLK_B_PERIOD_PS : period_a_ps;
    if (time_ps < origin)
      return 0;
    return (time_ps - origin) / period + 1;
  endfunction

  initial begin : rx_clock_generator
    longint index;
    bit     on_b;
    longint period;
    longint origin;
    longint target;
    longint tick_edge;
    wait (settings_ready);
    on_b  = 1'b0;
    index = 0;
    forever begin
      period = on_b ? CLK_B_PERIOD_PS : period_a_ps;
      origin = on_b ? clk_b_origin : clk_a_origin;
      target = origin + index * period + longint'(rx_phase * real'(period)) + longint'(rx_offset_noise());
      if (target < rx_last_toggle_ps + period / 2) begin
        index++;
        continue;
      end

      // rx_clk rises a fixed fraction of a period after the core edge that precedes a tx_clk rise
      // by half a period, so the phase relation to the transmit tick is the same in both modes.
      if (rx_align_pending && !rx_clk && tx_clk_rise_ps > now_ps() - 2 * period) begin
        tick_edge = (tx_clk_rise_ps - origin + period / 4) / period;
        if ((index - tick_edge) % 2 != 0) begin
          index++;
          continue;
        end
        rx_align_pending = 1'b0;
      end
      wait_until_ps(target);
      rx_last_toggle_ps = target;
      if (!rx_clk) begin
        rx_rise_edges = index + 1;
        rx_rise_on_b  = on_b;
      end
      rx_clk = ~rx_clk;
      index++;
      if (!rx_clk && rx_on_b != on_b) begin
        on_b  = rx_on_b;
        period = on_b ? CLK_B_PERIOD_PS : period_a_ps;
        index = first_edge_after(on_b, now_ps() + period / 2);
      end
    end
  end

  // SLICE BOOKKEEPING
  typedef enum int {WINDOW_REQUIRED, WINDOW_OPTIONAL, WINDOW_FORBIDDEN} window_rule_t;

  class chip_slice;
    int           id;
    int           words;
    record_t      expected [$];
    record_t      scheduled [$];
    int           scheduled_slot [$];
    bit           use_schedule;
    window_rule_t rule;
    bit           captured;
    longint       capture_edges;
    bit           capture_on_b;
    real          capture_time;
    int           latency;
    int           segment;
    bit           windowed;
    bit           cut_ok;
    bit           missing_ok;
    bit           clean;
    int           window_latency;
    real          window_time;
    record_t      received [$];
    int           received_slot [$];
  endclass

  chip_slice slice_list [$];
  chip_slice open_window;
  bit        monitor_on;
  bit        quiet;
  int        window_word;
  logic [15:0] first_word;
  bit        first_valid;
  int        latency_first [int];
  int        latency_in_mode [2];
  bit        latency_in_mode_seen [2];
  chip_slice awaiting [$];
  slice_cells_t thresholds;

  bit  accepting;
  real band_end_ns;
  int  segment;
  int  latency_shadow = LATENCY_RESET;
  logic [15:0] control_shadow = '0;

  int windows_in_order;

  // Statistics since the last clear of the chip counters.
  int records_seen;
  int missing_total;

  function automatic chip_slice make_slice(input slice_cells_t cells, input int words = SLICE_WORDS);
    chip_slice slice = new();
    slice.id       = slice_list.size();
    slice.words    = words;
    slice.expected = slice_records(cells, thresholds, (words > SLICE_WORDS) ? SLICE_WORDS : words);
    slice_list.push_back(slice);
    return slice;
  endfunction

  // Accepting stops at a disable or a reset. Every slice still waiting for its window may then
  // lose it, and a window that is open may be cut.
  function automatic void note_stop();
    accepting = 1'b0;
    foreach (awaiting[index])
      if (awaiting[index].rule == WINDOW_REQUIRED)
        awaiting[index].rule = WINDOW_OPTIONAL;
    if (open_window != null) begin
      open_window.cut_ok     = 1'b1;
      open_window.missing_ok = 1'b1;
    end
  endfunction

  // A slice whose start word is captured near the restart may be taken or not, but only whole.
  function automatic void note_start();
    accepting   = 1'b1;
    band_end_ns = now_ns() + real'(RESTART_BAND_RX) * real'(rx_period_ps) / 1000.0;
    segment++;
    foreach (awaiting[index])
      if (awaiting[index].rule == WINDOW_FORBIDDEN
          && now_ns() - awaiting[index].capture_time < 2.0 * real'(rx_period_ps) / 1000.0)
        awaiting[index].rule = WINDOW_OPTIONAL;
  endfunction

  function automatic void clear_statistics();
    records_seen  = 0;
    missing_total = 0;
  endfunction

  // RECEIVE DRIVER
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [15:0] data;
    logic        of_slice;
    logic [15:0] slice;
    logic [15:0] word;
  } rx_word_t;

  rx_word_t rx_queue [$];
  rx_word_t rx_on_pins = '0;
  int       rx_slice_now = -1;
  int       rx_word_now;

  function automatic void queue_slice(input chip_slice slice, input slice_cells_t cells, input int words);
    for (int word = 0; word < words; word++) begin
      rx_word_t entry;
      entry.valid    = 1'b1;
      entry.start    = (word == 0);
      entry.data     = (word < SLICE_WORDS) ? slice_word(cells, word) : 16'($urandom);
      entry.of_slice = 1'b1;
      entry.slice    = 16'(slice.id);
      entry.word     = 16'(word);
      rx_queue.push_back(entry);
    end
  endfunction

  function automatic void queue_idle(input int words);
    rx_word_t entry = '0;
    repeat (words)
      rx_queue.push_back(entry);
  endfunction

  function automatic void rx_capture();
    chip_slice slice;
    if (!(rx_on_pins.of_slice && rx_on_pins.start))
      return;
    slice = slice_list[rx_on_pins.slice];
    slice.captured      = 1'b1;
    slice.capture_edges = rx_rise_edges;
    slice.capture_on_b  = rx_rise_on_b;
    slice.capture_time  = now_ns();
    slice.latency       = latency_shadow;
    slice.segment       = segment;
    if (!accepting)
      slice.rule = WINDOW_FORBIDDEN;
    else if (now_ns() < band_end_ns)
      slice.rule = WINDOW_OPTIONAL;
    else
      slice.rule = WINDOW_REQUIRED;
    awaiting.push_back(slice);
  endfunction

  initial begin : rx_driver
    wait (settings_ready);
    forever begin
      @(posedge rx_clk);
      rx_capture();
      #(RX_DATA_DELAY_NS);
      rx_on_pins = (rx_queue.size() > 0) ? rx_queue.pop_front() : '0;
      rx_valid       = rx_on_pins.valid;
      rx_slice_start = rx_on_pins.start;
      rx_data        = rx_on_pins.data;
      if (rx_on_pins.of_slice) begin
        rx_slice_now = int'(rx_on_pins.slice);
        rx_word_now  = int'(rx_on_pins.word);
      end
    end
  end

  task automatic wait_rx_word(input int slice, input int word);
    wait (rx_slice_now > slice || (rx_slice_now == slice && rx_word_now >= word));
  endtask

  task automatic wait_rx_drained();
    wait (rx_queue.size() == 0);
    @(posedge rx_clk);
  endtask

  // TRANSMIT MONITOR
  function automatic void finish_window(input chip_slice slice, input bit cut);
    int expected_count [record_t];
    record_t reference [$];
    int shown = 0;
    int missing = 0;

    if (cut && !slice.cut_ok)
      error($sformatf("window of slice %0d closed after %0d of 2048 words", slice.id, window_word));

    reference = slice.use_schedule ? slice.scheduled : slice.expected;
    foreach (reference[index])
      expected_count[reference[index]] = expected_count.exists(reference[index])
                                         ? expected_count[reference[index]] + 1 : 1;
    foreach (slice.received[index]) begin
      record_t record = slice.received[index];
      if (expected_count.exists(record) && expected_count[record] > 0)
        expected_count[record] = expected_count[record] - 1;
      else begin
        error($sformatf("slice %0d: unexpected record %s", slice.id, record_text(record)));
        slice.clean = 1'b0;
      end
    end
    foreach (expected_count[record])
      if (expected_count[record] > 0) begin
        missing += expected_count[record];
        if (!slice.missing_ok && shown < 4) begin
          error($sformatf("slice %0d: record %s missing from its window", slice.id, record_text(record)));
          shown++;
        end
      end
    if (missing > 0 && !slice.missing_ok) begin
      error($sformatf("slice %0d: %0d of %0d records missing", slice.id, missing, reference.size()));
      slice.clean = 1'b0;
    end
    if (slice.use_schedule)
      missing += slice.expected.size() - slice.scheduled.size();
    // Slot by slot: the sector and slot of every record follow from its FIFO write edge. Two
    // records of one release ready together may leave in either order, so identities are only
    // compared as a set above.
    if (slice.use_schedule && !cut) begin
      int mismatches = 0;
      foreach (slice.received[index])
        if (index >= slice.scheduled.size() || slice.received[index][31:30] != slice.scheduled[index][31:30]
            || slice.received_slot[index] != slice.scheduled_slot[index]) begin
          if (mismatches < 4)
            error($sformatf("slice %0d: record %0d is %s in slot %0d, the window schedule sends %s in slot %0d",
                            slice.id, index, record_text(slice.received[index]), slice.received_slot[index],
                            (index < slice.scheduled.size()) ? record_text(slice.scheduled[index]) : "nothing",
                            (index < slice.scheduled.size()) ? slice.scheduled_slot[index] : -1));
          mismatches++;
        end
      if (mismatches > 0)
        error($sformatf("slice %0d: %0d records off the window schedule's slots", slice.id, mismatches));
      windows_in_order++;
    end
    missing_total += missing;
  endfunction

  function automatic void sweep_overdue();
    while (awaiting.size() > 0) begin
      chip_slice slice = awaiting[0];
      longint elapsed = source_edges(slice.capture_on_b) - slice.capture_edges;
      if (elapsed <= longint'(slice.latency + LATENCY_SLACK))
        break;
      void'(awaiting.pop_front());
      if (slice.rule == WINDOW_REQUIRED)
        error($sformatf("slice %0d got no window within %0d core cycles of its start", slice.id,
                        slice.latency + LATENCY_SLACK));
    end
  endfunction

  function automatic void open_next_window();
    chip_slice slice;
    longint elapsed;
    sweep_overdue();
    if (awaiting.size() == 0) begin
      error("tx_slice_start with no slice waiting for a window");
      open_window = null;
      return;
    end
    slice   = awaiting.pop_front();
    elapsed = source_edges(slice.capture_on_b) - slice.capture_edges;
    if (elapsed <= longint'(slice.latency))
      error($sformatf("window of slice %0d opened %0d core cycles after its start, not more than LATENCY %0d",
                      slice.id, elapsed, slice.latency));
    if (slice.rule == WINDOW_FORBIDDEN)
      error($sformatf("slice %0d got a window although its start word arrived while the chip was stopped",
                      slice.id));
    slice.windowed       = 1'b1;
    slice.clean          = 1'b1;
    slice.window_latency = int'(elapsed);
    slice.window_time    = now_ns();

    // The part beyond LATENCY is fixed at each start of the receive read side.
    if (latency_first.exists(slice.segment)) begin
      if (latency_first[slice.segment] != int'(elapsed) - slice.latency)
        error($sformatf("slice %0d latency is LATENCY + %0d core cycles, the first slice since the restart had LATENCY + %0d",
                        slice.id, int'(elapsed) - slice.latency, latency_first[slice.segment]));
    end else
      latency_first[slice.segment] = int'(elapsed) - slice.latency;
    if (!latency_in_mode_seen[slice.capture_on_b]) begin
      latency_in_mode_seen[slice.capture_on_b] = 1'b1;
      latency_in_mode[slice.capture_on_b]      = int'(elapsed);
    end
    open_window = slice;
  endfunction

  function automatic void transmit_sample(input logic start, input logic valid, input logic [15:0] data);
    if ($isunknown({start, valid})) begin
      error("tx_valid or tx_slice_start is unknown");
      return;
    end
    if (!valid && data !== 16'h0000)
      error($sformatf("tx_data is 0x%04h on a word without a record", data));
    sweep_overdue();

    if (start) begin
      if (open_window != null)
        finish_window(open_window, 1'b1);
      open_next_window();
      window_word = 0;
    end

    if (open_window == null) begin
      if (valid && !quiet)
        error("tx_valid outside a window");
      return;
    end

    if (window_word % 2 == 0) begin
      first_valid = valid;
      first_word  = data;
    end else if (first_valid != valid)
      error($sformatf("slice %0d slot %0d: tx_valid %b on the address word but %b on the second word",
                      open_window.id, window_word / 2, first_valid, valid));
    else if (valid) begin
      open_window.received.push_back({first_word, data});
      open_window.received_slot.push_back(window_word / 2);
      records_seen++;
    end
    window_word++;
    if (window_word == 2 * WINDOW_SLOTS) begin
      finish_window(open_window, 1'b0);
      open_window = null;
    end
  endfunction

  always @(posedge tx_clk) begin
    tx_clk_rise_ps = now_ps();
    if (monitor_on)
      transmit_sample(tx_slice_start, tx_valid, tx_data);
  end

  // Outputs while stopped, and spi_miso outside a frame.
  bit quiet_reported;
  bit miso_reported;

  always @(tx_valid or tx_slice_start or quiet)
    if (quiet && monitor_on && (tx_valid !== 1'b0 || tx_slice_start !== 1'b0) && !quiet_reported) begin
      error("tx_valid or tx_slice_start high while the chip is stopped or in reset");
      quiet_reported = 1'b1;
    end

  always @(spi_miso or spi_cs_n)
    if (spi_cs_n && spi_miso !== 1'b0 && monitor_on && !miso_reported) begin
      error("spi_miso is not 0 while spi_cs_n is high");
      miso_reported = 1'b1;
    end

  task automatic set_quiet_after(input real delay);
    #(delay);
    quiet          = 1'b1;
    quiet_reported = 1'b0;
  endtask

  // TRANSMIT CLOCK
  // tx_clk toggles on every falling core edge, so each of its phases spans one core period.
  // A phase shorter than two minimum core pulses shows a glitch of the clock switch. tx_clk stops
  // in every reset, so phases that start before a reset edge or within 1 us after it are not judged.
  bit     switching;
  int     steady_skip;
  longint tx_clk_last_ps;
  longint tx_clk_phase;
  longint tx_clk_phase_start;
  longint tx_clk_shortest_ps = 64'h7FFF_FFFF;
  longint tx_clk_shortest_reset_ps = 64'h7FFF_FFFF;
  longint reset_edge_ps = -1;

  function automatic void note_reset_edge();
    reset_edge_ps = now_ps();
  endfunction

  always @(tx_clk) begin
    tx_clk_phase_start = tx_clk_last_ps;
    tx_clk_phase       = now_ps() - tx_clk_last_ps;
    tx_clk_last_ps     = now_ps();
    if (monitor_on && reset_edge_ps >= 0 && tx_clk_phase_start < reset_edge_ps + 1000000) begin
      if (tx_clk_phase < tx_clk_shortest_reset_ps)
        tx_clk_shortest_reset_ps = tx_clk_phase;
    end else if (monitor_on && tx_clk_phase > 0) begin
      if (tx_clk_phase < tx_clk_shortest_ps)
        tx_clk_shortest_ps = tx_clk_phase;
      if (tx_clk_phase < SHORTEST_PHASE_PS)
        error($sformatf("tx_clk phase of %0d ps, shorter than two core pulses of 4.1 ns", tx_clk_phase));
      if (!switching) begin
        if (steady_skip > 0)
          steady_skip--;
        else if (tx_clk_phase < core_period_ps - 2 || tx_clk_phase > core_period_ps + 2)
          error($sformatf("tx_clk phase of %0d ps, expected one core period of %0d ps", tx_clk_phase,
                          core_period_ps));
      end
    end
  end

  // TRANSMIT TIMING
  // The constraints give the transmit outputs a setup multicycle of 2 and a hold multicycle of 1
  // core cycles from core_clk. This check holds the chip to what that exception assumes, in every
  // cycle of every run: the outputs change only at ticks, tx_clk toggles on every falling core edge
  // and rises 1.5 core cycles after a tick, so each rising tx_clk edge has 1.5 core cycles of setup
  // room and 0.5 of hold room. tx_clk is the phase register sampled on the falling edge, so it is
  // high at exactly the rising core edges that are ticks.
  localparam int     TRANSMIT_SETTLE_EDGES = 32;  // core clock and core reset pass synchronizers first
  localparam longint EDGE_TOLERANCE_PS     = 2;   // clk_a's high phase is rounded to whole picoseconds

  typedef enum int {EVENT_CHANGE, EVENT_TX_CLK_RISE, EVENT_TX_CLK_FALL} transmit_event_t;

  wire        core_clock_seen = core_on_b ? clk_b : clk_a;
  wire [17:0] transmit_pins   = {tx_slice_start, tx_valid, tx_data};

`ifdef TRANSMIT_CHECK_LATE
  // Negative test of this check only: the outputs are seen one core cycle late, as if the chip
  // loaded them on the wrong phase, and every run must fail.
  logic [17:0] transmit_seen;
  always @(posedge core_clock_seen)
    transmit_seen <= transmit_pins;
`else
  wire [17:0] transmit_seen = transmit_pins;
`endif

  bit     transmit_armed;
  bit     transmit_interrupted;
  int     transmit_settle;
  longint core_rise_ps = -1;
  longint core_fall_ps = -1;
  bit     core_rise_tick;
  bit     tx_clk_at_rise;
  longint tick_ps = -1;
  longint last_change_ps = -1;
  longint last_tx_rise_ps = -1;

  longint          event_time [$];
  transmit_event_t event_kind [$];
  bit              event_on_b [$];

  int  transmit_violations;
  int  ticks_with_change;
  int  ticks_with_change_b;
  int  tx_rises_checked;
  bit  transmit_armed_b;
  real setup_room_min = 1.0e9;
  real hold_room_min  = 1.0e9;

  function automatic bit transmit_conditions();
    return monitor_on && rst_n && !control_shadow[2] && !switching && !test_mode;
  endfunction

  always @(monitor_on or rst_n or control_shadow or switching or test_mode)
    if (!transmit_conditions())
      transmit_interrupted = 1'b1;

  function automatic void transmit_violation(input string text);
    transmit_violations++;
    error(text);
  endfunction

  // Events are judged at the next core edge, once the edge at which they happened is known and a
  // reset or switch at the same instant has been seen.
  function automatic void judge_transmit_events();
    longint now = now_ps();
    longint setup_cycles_ps;
    longint phase_ps;
    while (event_time.size() > 0 && event_time[0] < now) begin
      longint          time_ps = event_time.pop_front();
      transmit_event_t kind    = event_kind.pop_front();
      bit              on_b    = event_on_b.pop_front();
      longint          room;
      setup_cycles_ps = (3 * core_period_ps) / 2;
      case (kind)
        EVENT_CHANGE: begin
          // Bits that change in one instant count once.
          if (time_ps == last_change_ps)
            continue;
          if (time_ps != core_rise_ps || !core_rise_tick)
            transmit_violation($sformatf("transmit outputs changed at %.3f ns, which is not a tick (last rising core edge %.3f ns, tx_clk %b there)",
                                         real'(time_ps) / 1000.0, real'(core_rise_ps) / 1000.0, core_rise_tick));
          else begin
            ticks_with_change++;
            if (on_b)
              ticks_with_change_b++;
          end
          if (last_tx_rise_ps >= 0) begin
            room = time_ps - last_tx_rise_ps;
            if (real'(room) / real'(core_period_ps) < hold_room_min)
              hold_room_min = real'(room) / real'(core_period_ps);
            if (room < core_period_ps / 2 - EDGE_TOLERANCE_PS)
              transmit_violation($sformatf("transmit outputs changed %0d ps after the rising tx_clk edge, less than the hold room of half a core cycle",
                                           room));
          end
          last_change_ps = time_ps;
        end
        EVENT_TX_CLK_RISE, EVENT_TX_CLK_FALL: begin
          if (time_ps != core_fall_ps)
            transmit_violation($sformatf("tx_clk changed at %.3f ns, not on a falling core edge (last at %.3f ns)",
                                         real'(time_ps) / 1000.0, real'(core_fall_ps) / 1000.0));
          if (kind == EVENT_TX_CLK_RISE) begin
            phase_ps = time_ps - tick_ps;
            if (tick_ps < 0 || phase_ps < setup_cycles_ps - EDGE_TOLERANCE_PS
                || phase_ps > setup_cycles_ps + EDGE_TOLERANCE_PS)
              transmit_violation($sformatf("tx_clk rose %0d ps after the last tick, expected 1.5 core cycles (%0d ps)",
                                           phase_ps, setup_cycles_ps));
            if (last_change_ps >= 0) begin
              room = time_ps - last_change_ps;
              if (real'(room) / real'(core_period_ps) < setup_room_min)
                setup_room_min = real'(room) / real'(core_period_ps);
              if (room < setup_cycles_ps - EDGE_TOLERANCE_PS)
                transmit_violation($sformatf("transmit outputs changed %0d ps before the rising tx_clk edge, less than the setup room of 1.5 core cycles",
                                             room));
            end
            last_tx_rise_ps = time_ps;
            tx_rises_checked++;
          end
        end
      endcase
    end
  endfunction

  // Nothing is judged across a reset, a clock switch or test mode, and the check settles again
  // before it resumes.
  function automatic bit transmit_settled();
    if (transmit_interrupted || !transmit_conditions()) begin
      transmit_interrupted = !transmit_conditions();
      transmit_armed  = 1'b0;
      transmit_settle = 0;
      last_change_ps  = -1;
      last_tx_rise_ps = -1;
      tick_ps         = -1;
      event_time.delete();
      event_kind.delete();
      event_on_b.delete();
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clock_seen) begin
    if (transmit_settled()) begin
      judge_transmit_events();
      if (transmit_armed && tx_clk === tx_clk_at_rise)
        transmit_violation($sformatf("tx_clk is %b at two rising core edges in a row", tx_clk));
      if (transmit_settle < TRANSMIT_SETTLE_EDGES)
        transmit_settle++;
      else if (!transmit_armed) begin
        transmit_armed = 1'b1;
        if (core_on_b)
          transmit_armed_b = 1'b1;
      end
    end
    tx_clk_at_rise = tx_clk;
    core_rise_tick = (tx_clk === 1'b1);
    core_rise_ps   = now_ps();
    if (core_rise_tick)
      tick_ps = now_ps();
  end

  always @(negedge core_clock_seen) begin
    if (transmit_settled())
      judge_transmit_events();
    core_fall_ps = now_ps();
  end

  always @(transmit_seen)
    if (transmit_armed) begin
      event_time.push_back(now_ps());
      event_kind.push_back(EVENT_CHANGE);
      event_on_b.push_back(core_on_b);
    end

  always @(tx_clk)
    if (transmit_armed) begin
      event_time.push_back(now_ps());
      event_kind.push_back((tx_clk === 1'b1) ? EVENT_TX_CLK_RISE : EVENT_TX_CLK_FALL);
      event_on_b.push_back(core_on_b);
    end

  // Every run sends records, so a check that judged nothing has not run.
  function automatic void transmit_summary();
    note($sformatf("transmit timing: %0d ticks with a change (%0d in mode B), %0d rising tx_clk edges, smallest setup room %.3f and hold room %.3f core cycles, %0d violations",
                   ticks_with_change, ticks_with_change_b, tx_rises_checked, setup_room_min, hold_room_min,
                   transmit_violations));
    if (ticks_with_change == 0 || tx_rises_checked == 0)
      error("the transmit timing check judged no output change or no rising tx_clk edge");
    if (transmit_armed_b && ticks_with_change_b == 0)
      error("the transmit timing check ran in mode B but judged no output change there");
    if (ticks_with_change > 0) begin
      $display("FIGURE transmit_setup_room_cycles %.3f", setup_room_min);
      $display("FIGURE transmit_hold_room_cycles %.3f", hold_room_min);
    end
  endfunction

  // SPI MASTER
  typedef struct packed {
    logic [15:0] data;
    logic [7:0]  flags;
    logic        valid;
    logic        busy;
  } spi_reply_t;

  bit   commit_queue_pending;
  chip_slice   commit_slices [$];
  slice_cells_t commit_cells [$];

  // Runs at the rising edge that makes a write take effect.
  function automatic void write_committed(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] previous = control_shadow;
    bit was_running = previous[0] && !previous[2];
    bit running;
    if (address == REG_CONTROL) begin
      if (data[2] != previous[2])
        note_reset_edge();
      control_shadow = data & 16'h0007;
      running = control_shadow[0] && !control_shadow[2];
      if (was_running && !running)
        note_stop();
      if (!was_running && running)
        note_start();
    end
    if (address == REG_LATENCY)
      latency_shadow = int'(data & 16'h03FE);
    if (commit_queue_pending) begin
      rx_queue.delete();
      foreach (commit_slices[index])
        queue_slice(commit_slices[index], commit_cells[index], commit_slices[index].words);
      commit_slices.delete();
      commit_cells.delete();
      commit_queue_pending = 1'b0;
    end
  endfunction

  // One process clocks every frame, so a call site holds only the request and the wait.
  // The bench samples spi_miso just before each rising edge, which is the bit that the chip
  // launched on the previous rising edge. A frame can be cut after a number of edges.
  int          spi_requests;
  int          spi_frames_done;
  int          spi_bits;
  int          spi_cut;
  logic [39:0] spi_out;
  logic [39:0] spi_in;

  initial begin : spi_engine
    forever begin
      wait (spi_requests != spi_frames_done);
      spi_in   = '0;
      spi_cs_n = 1'b0;
      for (int bit_index = 0; bit_index < spi_bits; bit_index++) begin
        if (bit_index == spi_cut)
          break;
        spi_mosi = spi_out[spi_bits - 1 - bit_index];
        #(SPI_HALF_NS);
        spi_in[spi_bits - 1 - bit_index] = spi_miso;
        spi_sclk = 1'b1;
        if (spi_bits == 24 && bit_index == 23)
          write_committed(spi_out[22:16], spi_out[15:0]);
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(SPI_GAP_NS);
      spi_frames_done++;
    end
  end

  task automatic spi_frame(input int bits, input logic [39:0] out_bits, output logic [39:0] in_bits,
                           input int cut_after = -1);
    spi_bits = bits;
    spi_out  = out_bits;
    spi_cut  = cut_after;
    spi_requests++;
    wait (spi_frames_done == spi_requests);
    in_bits = spi_in;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input int cut_after = -1);
    logic [39:0] in_bits;
    spi_frame(24, {16'h0, 1'b1, address, data}, in_bits, cut_after);
    if (in_bits[23:0] != '0)
      error($sformatf("spi_miso not 0 during a write frame to 0x%02h", address));
  endtask

  task automatic spi_read(input logic [6:0] address, output spi_reply_t reply, input int cut_after = -1);
    logic [39:0] in_bits;
    spi_frame(40, {1'b0, address, 32'h0}, in_bits, cut_after);
    if (cut_after >= 0) begin
      reply = '0;
      return;
    end
    if (in_bits[39:24] != '0)
      error($sformatf("spi_miso not 0 during the command and turnaround bytes of a read of 0x%02h", address));
    reply.flags = in_bits[23:16];
    reply.busy  = in_bits[17];
    reply.valid = in_bits[16];
    reply.data  = in_bits[15:0];
    if (reply.flags[7:2] != '0)
      error($sformatf("read of 0x%02h: flag byte %02h has bits 7 to 2 set", address, reply.flags));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value, input string name = "");
    spi_reply_t reply;
    spi_read(address, reply);
    if (!reply.valid)
      error($sformatf("read of %s (0x%02h) returned valid 0 (busy %b)", name, address, reply.busy));
    value = reply.data;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    read_register(address, value, name);
    if (value !== expected)
      error($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", name, address, value, expected));
  endtask

  task automatic expect_refused_read(input logic [6:0] address, input string name, input logic expected_busy);
    spi_reply_t reply;
    spi_read(address, reply);
    if (reply.valid)
      error($sformatf("read of %s was not refused (data 0x%04h)", name, reply.data));
    if (reply.busy !== expected_busy)
      error($sformatf("refused read of %s returned busy %b, expected %b", name, reply.busy, expected_busy));
  endtask

  task automatic expect_refused_flag(input string what);
    logic [15:0] status;
    read_register(REG_STATUS, status, "STATUS");
    if (!status[4])
      error($sformatf("STATUS.refused is 0 after %s (STATUS 0x%04h)", what, status));
    read_register(REG_STATUS, status, "STATUS");
    if (status[4])
      error($sformatf("STATUS.refused still set after a read of STATUS (0x%04h)", status));
  endtask

  // CORE READ ACROSS A HELD CLOCK
  // With clk_a held, a read frame started when this returns has its 8th spi_sclk edge half a period
  // before clk_a edge n, and clk_a runs again from edge n - early. The core then first samples the
  // request at its early-th edge, and whatever else waited for the clock at its first one.
  function automatic longint clk_a_edge_ps(input longint count);
    return clk_a_origin + (count - 1) * period_a_ps;
  endfunction

  task automatic run_clk_a_for_request(input int early);
    longint request_ps = now_ps() + longint'(15.0 * SPI_HALF_NS * 1000.0) + longint'(early + 2) * period_a_ps;
    longint request_edge = (request_ps - clk_a_origin) / period_a_ps + 2;
    longint run_ps = clk_a_edge_ps(request_edge - early) - period_a_ps / 4;
    if (!clk_a_held)
      error("a read across a held clock was asked for while clk_a runs");
    wait_until_ps(clk_a_edge_ps(request_edge) - period_a_ps / 2 - longint'(15.0 * SPI_HALF_NS * 1000.0));
    fork
      begin
        wait_until_ps(run_ps);
        clk_a_held = 1'b0;
      end
    join_none
  endtask

  task automatic hold_clk_a();
    switching  = 1'b1;
    clk_a_held = 1'b1;
    #(2.0 * real'(period_a_ps) / 1000.0);
  endtask

  task automatic wait_not_busy(input string what);
    logic [15:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_STATUS, status, "STATUS");
      if (!status[3])
        return;
    end
    error($sformatf("STATUS.busy still set 40 reads after %s", what));
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input string what,
                             input int polls = 30);
    logic [15:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(REG_STATUS, status, "STATUS");
      if ((status & mask) == value)
        return;
    end
    error($sformatf("STATUS is 0x%04h after %0d reads, waiting for %s", status, polls, what));
  endtask

  // COUNTERS
  task automatic read_counters(output counter_values_t values);
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      logic [15:0] value;
      read_register(COUNTER_ADDRESS[index], value, COUNTER_NAME[index]);
      values[index] = 32'(value);
    end
  endtask

  task automatic expect_counters(input counter_values_t expected, input string when);
    counter_values_t values;
    read_counters(values);
    for (int index = 0; index < COUNTER_COUNT; index++)
      if (values[index] != expected[index])
        error($sformatf("%s: %s is %0d, expected %0d", when, COUNTER_NAME[index], values[index], expected[index]));
  endtask

  function automatic counter_values_t counters_zero();
    counter_values_t values;
    foreach (values[index])
      values[index] = 0;
    return values;
  endfunction

  // THRESHOLDS
  task automatic threshold_fill(input logic [15:0] value);
    spi_write(REG_THR_FILL, value);
    wait_not_busy("THR_FILL");
    for (int sector = 0; sector < 4; sector++)
      for (int bin = 0; bin < SECTOR_BINS; bin += 2) begin
        thresholds[sector][bin]     = value[7:0];
        thresholds[sector][bin + 1] = value[15:8];
      end
  endtask

  task automatic threshold_write(input int sector, input int word, input logic [15:0] value);
    spi_write(REG_THR_ADDR, 16'(sector * 512 + word));
    spi_write(REG_THR_DATA, value);
    thresholds[sector][2 * word]     = value[7:0];
    thresholds[sector][2 * word + 1] = value[15:8];
  endtask

  task automatic expect_threshold(input int sector, input int word, input string when);
    logic [15:0] value;
    spi_write(REG_THR_ADDR, 16'(sector * 512 + word));
    read_register(REG_THR_DATA, value, "THR_DATA");
    if (value != threshold_word(thresholds[sector], word))
      error($sformatf("%s: threshold word %0d of sector %0d reads 0x%04h, expected 0x%04h", when, word, sector,
                      value, threshold_word(thresholds[sector], word)));
  endtask

  task automatic scatter_thresholds(input int per_sector, input int low, input int high);
    for (int sector = 0; sector < 4; sector++)
      repeat (per_sector)
        threshold_write(sector, int'($urandom_range(SECTOR_WORDS - 1, 0)),
                        {random_code(low, high), random_code(low, high)});
  endtask

  // CHIP CONTROL
  task automatic assert_rst_n();
    rst_n = 1'b0;
    note_reset_edge();
    note_stop();
    quiet          = 1'b1;
    quiet_reported = 1'b0;
    #(1.0);
    if (monitor_on && (tx_valid !== 1'b0 || tx_slice_start !== 1'b0 || spi_miso !== 1'b0))
      error("tx_valid, tx_slice_start or spi_miso not low 1 ns after rst_n fell");
  endtask

  task automatic release_rst_n();
    rst_n          = 1'b1;
    note_reset_edge();
    control_shadow = '0;
    latency_shadow = LATENCY_RESET;
    core_on_b      = 1'b0;
    core_period_ps = period_a_ps;
    rx_on_b        = 1'b0;
    rx_period_ps   = 2 * period_a_ps;
    clear_statistics();
    monitor_on = 1'b1;
  endtask

  // The odd fractions keep reset edges away from every clock edge.
  task automatic pulse_rst_n(input real low_ns);
    assert_rst_n();
    #(low_ns);
    release_rst_n();
  endtask

  task automatic power_up();
    assert_rst_n();
    #(300.123);
    release_rst_n();
    #(200.0);
    rx_align_pending = 1'b1;
  endtask

  task automatic enable_chip(input bit wait_band = 1'b1);
    spi_write(REG_CONTROL, (control_shadow & ~CONTROL_CORE_RESET) | CONTROL_ENABLE);
    quiet = 1'b0;
    if (wait_band)
      #(real'(RESTART_BAND_RX + 4) * real'(rx_period_ps) / 1000.0);
  endtask

  task automatic disable_chip();
    spi_write(REG_CONTROL, control_shadow & ~CONTROL_ENABLE);
    set_quiet_after(200.0);
  endtask

  // Switch procedure: disable, select, wait for the status bit, enable.
  task automatic switch_clock(input bit to_b, input bit enable_after = 1'b1);
    logic [15:0] select = to_b ? CONTROL_CLOCK_B : 16'h0000;
    disable_chip();
    switching = 1'b1;
    spi_write(REG_CONTROL, select);
    wait_status(STATUS_CLOCK_A | STATUS_CLOCK_B, to_b ? STATUS_CLOCK_B : STATUS_CLOCK_A,
                to_b ? "clk_b selected" : "clk_a selected");
    core_on_b      = to_b;
    core_period_ps = to_b ? CLK_B_PERIOD_PS : period_a_ps;
    rx_on_b        = to_b;
    rx_period_ps   = 2 * core_period_ps;
    #(4.0 * real'(rx_period_ps) / 1000.0);
    rx_align_pending = 1'b1;
    #(4.0 * real'(rx_period_ps) / 1000.0);
    switching = 1'b0;
    steady_skip = 4;
    if (enable_after)
      enable_chip();
  endtask

  // Waits until every captured slice has its window checked or has given it up.
  task automatic wait_windows(input string what);
    real limit;
    wait_rx_drained();
    limit = now_ns() + (real'(latency_shadow + LATENCY_SLACK) + 4200.0) * real'(core_period_ps) / 1000.0;
    while ((awaiting.size() > 0 || open_window != null) && now_ns() < limit)
      #(100.0);
    if (open_window != null) begin
      error($sformatf("%s: window of slice %0d still open", what, open_window.id));
      finish_window(open_window, 1'b1);
      open_window = null;
    end
    sweep_overdue();
    if (awaiting.size() > 0) begin
      foreach (awaiting[index])
        if (awaiting[index].rule == WINDOW_REQUIRED)
          error($sformatf("%s: slice %0d got no window", what, awaiting[index].id));
      awaiting.delete();
    end
  endtask

  // TRAFFIC
  task automatic send_showers(input int count, input int showers = 12);
    for (int index = 0; index < count; index++) begin
      slice_cells_t cells;
      chip_slice slice;
      fill_showers(cells, showers);
      slice = make_slice(cells);
      queue_slice(slice, cells, SLICE_WORDS);
    end
  endtask

  function automatic chip_slice prepare_commit_slice(input int showers);
    slice_cells_t cells;
    chip_slice slice;
    fill_showers(cells, showers);
    slice = make_slice(cells);
    commit_slices.push_back(slice);
    commit_cells.push_back(cells);
    commit_queue_pending = 1'b1;
    return slice;
  endfunction

  function automatic int count_windows(input int first_id);
    int count = 0;
    for (int index = first_id; index < slice_list.size(); index++)
      if (slice_list[index].windowed)
        count++;
    return count;
  endfunction

  function automatic int unresolved_after(input int first_id);
    int count = 0;
    for (int index = first_id; index < slice_list.size(); index++)
      if (slice_list[index].captured && !slice_list[index].windowed && slice_list[index].rule == WINDOW_OPTIONAL)
        count++;
    return count;
  endfunction

  // Counters after traffic that started from cleared counters and had no loss.
  task automatic expect_clean_counters(input int slices, input string when);
    counter_values_t expected = counters_zero();
    expected[COUNT_SLICES]    = slices;
    expected[COUNT_RECORDS]   = records_seen;
    expected[COUNT_PROCESSED] = slices;
    expect_counters(expected, when);
  endtask

  task automatic expect_counter_range(input counter_index_t index, input int low, input int high, input string when);
    logic [15:0] value;
    read_register(COUNTER_ADDRESS[index], value, COUNTER_NAME[index]);
    if (int'(value) < low || int'(value) > high)
      error($sformatf("%s: %s is %0d, expected %0d to %0d", when, COUNTER_NAME[index], value, low, high));
  endtask

  // TESTS
  function automatic void apply_schedule(scg_window_schedule schedule, input chip_slice slices [$]);
    foreach (slices[index]) begin
      slices[index].use_schedule = 1'b1;
      slices[index].scheduled.delete();
      slices[index].scheduled_slot.delete();
      foreach (schedule.sent_records[sent])
        if (schedule.sent_slices[sent] == index) begin
          slices[index].scheduled.push_back(schedule.sent_records[sent]);
          slices[index].scheduled_slot.push_back(int'((schedule.sent_edges[sent] - schedule.slice_start[index]
                                                       - schedule.latency) / SLOT_CYCLES));
        end
    end
  endfunction

  function automatic void expect_delta(input counter_values_t previous, input counter_values_t current,
                                       input counter_index_t index, input int expected, input string when);
    int delta = int'(current[index]) - int'(previous[index]);
    if (delta != expected)
      error($sformatf("%s: %s rose by %0d, expected %0d", when, COUNTER_NAME[index], delta, expected));
  endfunction

  int schedule_peak;  // fullest sector FIFO of the last segment's window schedule

  // Back-to-back block-maximum slices at one LATENCY, checked against the model's window schedule.
  // Late drops happen at slot edges of an open window, so records left at the close of the last
  // window before a disable are never counted. Where records are late, the segment therefore
  // ends with a slice without records, after which the model's count and the chip's count agree.
  // gap_words idle receive words before the last slice leave a closed window with records queued.
  task automatic schedule_segment(input int latency, input placement_t placement [$], input int unsigned seeds [$],
                                  input string label, output int late, output int overflow,
                                  input int gap_words = 0);
    scg_window_schedule schedule;
    chip_slice slices [$];
    counter_values_t previous;
    counter_values_t current;
    int records_before;
    int count;
    int windows_before;

    if (control_shadow[0])
      disable_chip();
    spi_write(REG_LATENCY, 16'(latency));
    expect_register(REG_LATENCY, 16'(latency), "LATENCY");
    read_counters(previous);
    records_before = records_seen;
    windows_before = windows_in_order;
    enable_chip();

    count    = placement.size();
    schedule = new(latency);
    for (int index = 0; index < count; index++) begin
      slice_cells_t cells;
      chip_slice slice;
      longint start_edge = longint'(index) * 2 * SLICE_WORDS;
      fill_block_maxima(cells, placement[index], seeds[index]);
      slice = make_slice(cells);
      if (index == count - 1 && gap_words > 0) begin
        queue_idle(gap_words);
        start_edge += 2 * gap_words;
      end
      schedule_slice(schedule, index, start_edge, cells, thresholds);
      queue_slice(slice, cells, SLICE_WORDS);
      slices.push_back(slice);
    end
    schedule.run();
    apply_schedule(schedule, slices);
    schedule_peak = 0;
    foreach (schedule.peak[sector])
      if (schedule.peak[sector] > schedule_peak)
        schedule_peak = schedule.peak[sector];
    note($sformatf("%s: LATENCY %0d, model schedule sends %0d, late %0d, overflow %0d, FIFO peaks %0d %0d %0d %0d",
                   label, latency, schedule.sent, schedule.late, schedule.overflow,
                   schedule.peak[0], schedule.peak[1], schedule.peak[2], schedule.peak[3]));

    wait_windows(label);
    if (windows_in_order - windows_before != count)
      error($sformatf("%s: %0d of %0d windows were compared slot by slot with the window schedule", label,
                      windows_in_order - windows_before, count));
    read_counters(current);
    expect_delta(previous, current, COUNT_SLICES, count, label);
    expect_delta(previous, current, COUNT_PROCESSED, count, label);
    expect_delta(previous, current, COUNT_RECORDS, records_seen - records_before, label);
    expect_delta(previous, current, COUNT_RECORDS, schedule.sent, label);
    expect_delta(previous, current, COUNT_LATE, schedule.late, label);
    expect_delta(previous, current, COUNT_OVERFLOW, schedule.overflow, label);
    expect_delta(previous, current, COUNT_LENGTH_ERRORS, 0, label);
    expect_delta(previous, current, COUNT_DROPS, 0, label);
    expect_delta(previous, current, COUNT_RX_SLIPS, 0, label);
    late     = schedule.late;
    overflow = schedule.overflow;
  endtask

  // Reads every counter after a stretch with interruptions. Slices that got a window were taken,
  // and records emptied at a rising enable are not counted as late.
  task automatic expect_interrupted_counters(input counter_values_t previous, input int windows, input int processed,
                                             input int records, input string when);
    counter_values_t current;
    read_counters(current);
    expect_delta(previous, current, COUNT_SLICES, windows, when);
    expect_delta(previous, current, COUNT_PROCESSED, processed, when);
    expect_delta(previous, current, COUNT_RECORDS, records, when);
    expect_delta(previous, current, COUNT_LENGTH_ERRORS, 0, when);
    expect_delta(previous, current, COUNT_DROPS, 0, when);
    expect_delta(previous, current, COUNT_RX_SLIPS, 0, when);
    expect_delta(previous, current, COUNT_LATE, 0, when);
    expect_delta(previous, current, COUNT_OVERFLOW, 0, when);
  endtask

  function automatic int windows_between(input int first_id, input int last_id, input bit uncut_only);
    int count = 0;
    for (int index = first_id; index <= last_id && index < slice_list.size(); index++)
      if (slice_list[index].windowed && (!uncut_only || !slice_list[index].cut_ok))
        count++;
    return count;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int  slices = 5;
    int  first;
    int  clean = 0;
    real first_time;
    real last_time;

    void'($value$plusargs("slices=%d", slices));
    power_up();
    threshold_fill(16'h3838);
    scatter_thresholds(4, 8'h28, 8'h48);
    enable_chip();

    first = slice_list.size();
    send_showers(slices);
    wait_windows("workload");
    expect_clean_counters(slices, "after the workload");

    for (int index = first; index < slice_list.size(); index++)
      if (slice_list[index].windowed && slice_list[index].clean) begin
        if (clean == 0)
          first_time = slice_list[index].window_time;
        last_time = slice_list[index].window_time;
        clean++;
      end
    if (clean < 2)
      error($sformatf("only %0d of %0d workload slices came back whole, so no throughput is measured", clean, slices));
    else begin
      real cells_per_us = real'((clean - 1) * 2 * SLICE_WORDS) / ((last_time - first_time) / 1000.0);
      note($sformatf("%0d slices, %0d records, windows %.3f us apart", clean, records_seen,
                     (last_time - first_time) / 1000.0 / real'(clean - 1)));
      $display("FIGURE mcells_per_s %.2f", cells_per_us);
      if (clean != slices)
        error($sformatf("throughput counts %0d whole slices of %0d", clean, slices));
    end
  endtask

  // MODE B
  task automatic test_mode_b();
    slice_cells_t cells;
    chip_slice slice;
    logic [15:0] shown_word = '0;

    power_up();
    threshold_fill(16'h3838);
    scatter_thresholds(2, 8'h28, 8'h48);
    enable_chip();
    send_showers(2);
    wait_windows("mode A");

    switch_clock(1'b1);
    expect_register(REG_CONTROL, CONTROL_CLOCK_B | CONTROL_ENABLE, "CONTROL in mode B");
    send_showers(2);
    wait_windows("mode B");
    expect_clean_counters(4, "after modes A and B");

    if (!latency_in_mode_seen[0] || !latency_in_mode_seen[1])
      error("slice latency was not measured in both modes");
    else begin
      $display("FIGURE latency_cycles_a %0d", latency_in_mode[0]);
      $display("FIGURE latency_cycles_b %0d", latency_in_mode[1]);
      if (latency_in_mode[0] != latency_in_mode[1])
        error($sformatf("slice latency is %0d core cycles in mode A and %0d in mode B",
                        latency_in_mode[0], latency_in_mode[1]));
    end

    // Test mode while a window is sending: after a scan shift of zeros, the partitions' chains
    // drive 0 on tx_data[11:0] and the transmit word must not show there.
    threshold_fill(16'h8080);
    fill_block_maxima(cells, PLACE_ODD_ODD, 41);
    slice = make_slice(cells);
    queue_slice(slice, cells, SLICE_WORDS);
    wait_rx_drained();
    note_stop();
    if (open_window != null)
      finish_window(open_window, 1'b1);
    open_window = null;
    monitor_on  = 1'b0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    repeat (SCAN_FLUSH_CYCLES) @(posedge clk_b);
    repeat (SCAN_WATCH_CYCLES) begin
      @(posedge clk_b);
      #(1.0);
      if (tx_data[11:0] !== 12'h000)
        shown_word = tx_data;
    end
    if (shown_word !== 16'h0000)
      error($sformatf("tx_data[11:0] carried 0x%03h in scan shift after %0d cycles of zeros", shown_word[11:0],
                      SCAN_FLUSH_CYCLES));
    scan_en   = 1'b0;
    test_mode = 1'b0;
    power_up();

    // rst_n in test mode with the core clock held low: a word held between the threshold compare
    // and the candidate queue of sector 0 must not reach the queue when clk_b runs again. The
    // twelve phases meet every cycle of the sector word, 8 core cycles long.
    threshold_fill(16'h0000);
    foreach (cells[sector, bin])
      cells[sector][bin] = 8'h01;
    for (int phase = 0; phase < 12; phase++) begin
      enable_chip();
      slice = make_slice(cells, 64);
      slice.cut_ok     = 1'b1;
      slice.missing_ok = 1'b1;
      queue_slice(slice, cells, 64);
      wait_rx_word(slice.id, 32);
      repeat (phase) @(posedge clk_a);
      @(negedge clk_b);
      #(0.5);
      monitor_on = 1'b0;
      test_mode  = 1'b1;
      #(0.5);
      assert_rst_n();
      release_rst_n();
      monitor_on = 1'b0;
      repeat (16) @(posedge clk_b);
      test_mode = 1'b0;
      #(200.0);
      monitor_on       = 1'b1;
      rx_align_pending = 1'b1;
      wait_rx_drained();
      expect_register(REG_DROPS, 16'h0000, $sformatf("DROPS after rst_n in test mode at phase %0d", phase));
    end
  endtask

  // CLOCK SWITCH
  task automatic test_clock_switch();
    counter_values_t previous;
    int first;

    power_up();
    threshold_fill(16'h3838);
    scatter_thresholds(2, 8'h28, 8'h48);
    read_counters(previous);
    enable_chip();
    first = slice_list.size();
    send_showers(5);

    wait_rx_word(first + 1, 1000);
    switch_clock(1'b1, 1'b0);
    enable_chip(1'b0);
    wait_rx_word(first + 3, 1000);
    switch_clock(1'b0, 1'b0);
    enable_chip(1'b0);
    wait_windows("clock switch");

    for (int index = first; index < first + 5; index++) begin
      bit interrupted = (index == first + 1 || index == first + 3);
      if (!interrupted && !(slice_list[index].windowed && slice_list[index].clean))
        error($sformatf("slice %0d after a clock switch was not processed whole", index));
    end
    expect_interrupted_counters(previous, windows_between(first, first + 4, 1'b0),
                                windows_between(first, first + 4, 1'b1), records_seen, "after A, B and A");
    $display("FIGURE tx_clk_shortest_phase_ns %.3f", real'(tx_clk_shortest_ps) / 1000.0);
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // A THR_DATA read waits with clk_a held while the reset ends, so the core finds the request
  // waiting when its clock returns. Read at once, it is answered in its own frame with the word and
  // advances THR_ADDR. Refused, it returns valid 0 and busy 0, sets STATUS.refused and leaves
  // THR_ADDR alone.
  task automatic expect_waiting_read(input int sector, input int word, input int early, input string when,
                                     output bit taken);
    spi_reply_t  reply;
    logic [15:0] status;
    logic [15:0] expected = threshold_word(thresholds[sector], word);

    run_clk_a_for_request(early);
    spi_read(REG_THR_DATA, reply);
    taken = reply.valid;
    read_register(REG_STATUS, status, "STATUS");
    if (reply.valid) begin
      if (reply.data !== expected)
        error($sformatf("%s: THR_DATA of sector %0d word %0d reads 0x%04h, expected 0x%04h", when, sector, word,
                        reply.data, expected));
      if (status[4])
        error($sformatf("%s: STATUS.refused is set after a read that returned valid 1", when));
      expect_register(REG_THR_ADDR, 16'((sector * 512 + word + 1) % 2048), $sformatf("THR_ADDR %s", when));
    end else begin
      if (reply.busy)
        error($sformatf("%s: THR_DATA read was neither answered nor refused by edge 16 (busy 1)", when));
      if (!status[4])
        error($sformatf("%s: THR_DATA read returned valid 0 without STATUS.refused", when));
      expect_register(REG_THR_ADDR, 16'(sector * 512 + word), $sformatf("THR_ADDR %s", when));
    end
  endtask

  task automatic first_access_after_resets();
    bit taken;
    int first_taken = -1;

    disable_chip();
    threshold_write(0, 0, 16'h5A3C);
    threshold_write(2, 300, 16'hC35A);
    for (int early = 0; early < 7; early++)
      threshold_write(3, 40 + early, 16'(16'h1E00 + 16'h0101 * early));

    // rst_n, with THR_ADDR back at 0
    hold_clk_a();
    assert_rst_n();
    #(300.123);
    release_rst_n();
    expect_waiting_read(0, 0, 0, "read waiting when rst_n ends", taken);
    if (!taken)
      error("the THR_DATA read waiting when rst_n ended was refused");
    #(200.0);
    rx_align_pending = 1'b1;

    // CONTROL.core_reset, cleared while clk_a is held
    spi_write(REG_THR_ADDR, 16'(2 * 512 + 300));
    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
    wait_status(STATUS_IN_RESET | STATUS_BUSY, STATUS_IN_RESET, "core in reset");
    hold_clk_a();
    spi_write(REG_CONTROL, 16'h0000);
    expect_waiting_read(2, 300, 0, "read waiting when the core reset ends", taken);
    if (!taken)
      error("the THR_DATA read waiting when the core reset ended was refused");

    // rising enable: the request is sampled early edges after the enable, which pulses the
    // partitions' reset for 4 cycles. The enable and the request cross into the core through
    // equal synchronizers, so the access of a request sampled with the enable meets the first
    // cycle of the pulse. The four reads inside it are refused, and the next one is taken.
    for (int early = 0; early < 7; early++) begin
      spi_write(REG_THR_ADDR, 16'(3 * 512 + 40 + early));
      wait_not_busy("a THR_ADDR write");
      hold_clk_a();
      spi_write(REG_CONTROL, CONTROL_ENABLE);
      quiet = 1'b0;
      expect_waiting_read(3, 40 + early, early, $sformatf("read %0d edges after a rising enable", early), taken);
      if (taken && first_taken < 0)
        first_taken = early;
      if (!taken && first_taken >= 0)
        error($sformatf("THR_DATA read %0d edges after a rising enable was refused, one %0d edges after it was taken",
                        early, first_taken));
      disable_chip();
    end
    if (first_taken != 4)
      error($sformatf("THR_DATA reads sampled up to %0d edges after a rising enable were refused, expected up to 3 for a pulse of 4 cycles",
                      (first_taken < 0) ? 6 : first_taken - 1));
    note($sformatf("THR_DATA reads sampled 0 to 6 edges after a rising enable: %0d refused, then taken",
                   first_taken));
    switching   = 1'b0;
    steady_skip = 4;
  endtask

  // RESETS
  task automatic test_resets();
    logic [15:0] address_before;
    chip_slice first_cycle;
    chip_slice following;
    int first;

    // rst_n in mid-traffic
    power_up();
    threshold_fill(16'h3838);
    threshold_write(1, 17, 16'h2A45);
    threshold_write(3, 500, 16'h4433);
    spi_write(REG_LATENCY, 16'd312);
    enable_chip();
    first = slice_list.size();
    send_showers(1);
    wait_rx_word(first, 1200);
    #(3.377);
    pulse_rst_n(120.0);
    #(10.0);

    expect_register(REG_CONTROL, 16'h0000, "CONTROL in the first frame after rst_n");
    expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY after rst_n");
    expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR after rst_n");
    expect_counters(counters_zero(), "after rst_n");
    wait_status(16'h001F, STATUS_CLOCK_A, "STATUS 0x0001 after rst_n");
    expect_threshold(1, 17, "after rst_n");
    expect_threshold(3, 500, "after rst_n");

    first_cycle = prepare_commit_slice(12);
    following   = prepare_commit_slice(12);
    enable_chip(1'b0);
    wait_windows("after rst_n");
    if (!following.windowed)
      error("the second slice after rst_n was not processed");
    note($sformatf("slice started in the first cycle after enable %s", first_cycle.windowed ? "was taken" : "was dropped whole"));
    expect_clean_counters(count_windows(first_cycle.id), "after rst_n and traffic");

    // CONTROL.core_reset in mid-traffic
    spi_write(REG_LATENCY, 16'd320);
    threshold_write(2, 100, 16'h3F3F);
    first = slice_list.size();
    send_showers(1);
    wait_rx_word(first, 1400);
    spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET);
    set_quiet_after(200.0);
    clear_statistics();

    expect_register(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET, "CONTROL with core reset set");
    wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset");
    expect_register(REG_LATENCY, 16'd320, "LATENCY during core reset");
    expect_counters(counters_zero(), "during core reset");
    read_register(REG_THR_ADDR, address_before, "THR_ADDR");
    expect_refused_read(REG_THR_DATA, "THR_DATA during core reset", 1'b0);
    expect_refused_flag("a threshold read during core reset");
    spi_write(REG_THR_DATA, 16'h1111);
    expect_refused_flag("a threshold write during core reset");
    spi_write(REG_THR_FILL, 16'h7777);
    expect_refused_flag("a fill during core reset");
    expect_register(REG_THR_ADDR, address_before, "THR_ADDR after refused threshold accesses");

    // The core stays in reset until the bit is cleared, with traffic arriving.
    send_showers(1);
    #(10000.0);
    expect_register(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET, "CONTROL 10 us into core reset");
    wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "STATUS.core_in_reset 10 us into core reset", 1);
    expect_register(REG_SLICES, 16'h0000, "SLICES 10 us into core reset");

    first_cycle = prepare_commit_slice(12);
    following   = prepare_commit_slice(12);
    spi_write(REG_CONTROL, CONTROL_ENABLE);
    quiet = 1'b0;
    expect_register(REG_LATENCY, 16'd320, "LATENCY in the first frame after core reset");
    expect_threshold(2, 100, "after core reset");
    expect_threshold(2, 101, "after a refused threshold write");
    expect_threshold(0, 0, "after a refused fill");
    wait_status(STATUS_IN_RESET, 16'h0000, "core out of reset");
    wait_windows("after core reset");
    if (!following.windowed)
      error("the second slice after core reset was not processed");
    note($sformatf("slice started in the first cycle after core reset %s", first_cycle.windowed ? "was taken" : "was dropped whole"));
    expect_clean_counters(count_windows(first_cycle.id), "after core reset and traffic");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [6:0] unmapped [3] = '{7'h07, 7'h10, 7'h7F};
    logic [15:0] words [4][6];
    int word_index [6] = '{0, 1, 2, 255, 510, 511};
    logic [15:0] value;
    int first;

    power_up();
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL reset value");
    wait_status(16'h001F, STATUS_CLOCK_A, "STATUS 0x0001 after reset");
    expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY reset value");
    expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR reset value");
    expect_register(REG_THR_FILL, 16'h0000, "THR_FILL");
    expect_counters(counters_zero(), "after reset");
    foreach (unmapped[index])
      expect_register(unmapped[index], 16'h0000, $sformatf("unmapped 0x%02h", unmapped[index]));

    // CONTROL and STATUS
    spi_write(REG_CONTROL, 16'hFFF8);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after writing bits 15 to 3");
    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
    expect_register(REG_CONTROL, CONTROL_CORE_RESET, "CONTROL with core reset");
    wait_status(16'h001F, STATUS_CLOCK_A | STATUS_IN_RESET, "STATUS with core reset");
    spi_write(REG_CONTROL, 16'h0000);
    wait_status(16'h001F, STATUS_CLOCK_A, "STATUS after core reset");
    spi_write(REG_STATUS, 16'hFFFF);
    wait_status(16'h001F, STATUS_CLOCK_A, "STATUS after a write to it", 1);

    // LATENCY
    spi_write(REG_LATENCY, 16'h0133);
    expect_register(REG_LATENCY, 16'h0132, "LATENCY after writing 0x0133");
    spi_write(REG_LATENCY, 16'hFFFF);
    expect_register(REG_LATENCY, 16'h03FE, "LATENCY after writing 0xFFFF");
    spi_write(REG_LATENCY, 16'h0000);
    expect_register(REG_LATENCY, 16'h0000, "LATENCY after writing 0");
    spi_write(REG_LATENCY, 16'(LATENCY_RESET));

    // THR_ADDR
    spi_write(REG_THR_ADDR, 16'hFFFF);
    expect_register(REG_THR_ADDR, 16'h07FF, "THR_ADDR after writing 0xFFFF");
    spi_write(REG_THR_ADDR, 16'h0123);
    expect_register(REG_THR_ADDR, 16'h0123, "THR_ADDR after writing 0x0123");

    // THR_DATA in every sector, written with auto-increment
    foreach (words[sector, index])
      words[sector][index] = 16'($urandom);
    for (int sector = 0; sector < 4; sector++) begin
      spi_write(REG_THR_ADDR, 16'(sector * 512));
      for (int index = 0; index < 3; index++)
        spi_write(REG_THR_DATA, words[sector][index]);
      expect_register(REG_THR_ADDR, 16'(sector * 512 + 3), "THR_ADDR after three THR_DATA writes");
      spi_write(REG_THR_ADDR, 16'(sector * 512 + 255));
      spi_write(REG_THR_DATA, words[sector][3]);
      spi_write(REG_THR_ADDR, 16'(sector * 512 + 510));
      spi_write(REG_THR_DATA, words[sector][4]);
      spi_write(REG_THR_DATA, words[sector][5]);
      expect_register(REG_THR_ADDR, 16'(((sector + 1) * 512) % 2048), "THR_ADDR after crossing the end of a sector");
    end
    for (int sector = 0; sector < 4; sector++) begin
      spi_write(REG_THR_ADDR, 16'(sector * 512));
      for (int index = 0; index < 3; index++)
        expect_register(REG_THR_DATA, words[sector][index], $sformatf("THR_DATA sector %0d word %0d", sector, index));
      expect_register(REG_THR_ADDR, 16'(sector * 512 + 3), "THR_ADDR after three THR_DATA reads");
      for (int index = 3; index < 6; index++) begin
        spi_write(REG_THR_ADDR, 16'(sector * 512 + word_index[index]));
        expect_register(REG_THR_DATA, words[sector][index],
                        $sformatf("THR_DATA sector %0d word %0d", sector, word_index[index]));
      end
    end

    // THR_FILL overwrites every word of every sector
    spi_write(REG_THR_FILL, 16'hA55A);
    expect_refused_read(REG_THR_DATA, "THR_DATA during a fill", 1'b1);
    wait_not_busy("THR_FILL");
    expect_register(REG_THR_FILL, 16'h0000, "THR_FILL after a fill");
    foreach (thresholds[sector, bin])
      thresholds[sector][bin] = bin[0] ? 8'hA5 : 8'h5A;
    for (int sector = 0; sector < 4; sector++) begin
      expect_threshold(sector, 0, "after THR_FILL");
      expect_threshold(sector, 511, "after THR_FILL");
    end

    // read-only and unmapped writes are ignored
    spi_write(REG_ID, 16'h0000);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    foreach (unmapped[index])
      spi_write(unmapped[index], 16'hFFFF);
    foreach (unmapped[index])
      expect_register(unmapped[index], 16'h0000, $sformatf("unmapped 0x%02h after a write", unmapped[index]));
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after unmapped writes");
    expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY after unmapped writes");
    spi_write(REG_THR_ADDR, 16'h0000);
    expect_register(REG_THR_ADDR, 16'h0000, "THR_ADDR");

    // counters count, ignore writes and clear at core reset
    threshold_fill(16'h3838);
    enable_chip();
    first = slice_list.size();
    send_showers(1);
    wait_windows("register traffic");
    expect_clean_counters(1, "after one slice");
    foreach (COUNTER_ADDRESS[index])
      spi_write(COUNTER_ADDRESS[index], 16'h1234);
    expect_clean_counters(1, "after writes to the counters");
    spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CORE_RESET);
    wait_status(STATUS_IN_RESET, STATUS_IN_RESET, "core in reset");
    expect_counters(counters_zero(), "after core reset");
    spi_write(REG_CONTROL, CONTROL_ENABLE);
    wait_status(STATUS_IN_RESET, 16'h0000, "core out of reset");
  endtask

  // LATENCY keeps the written value, inside the safe range or above it, and the write is not refused.
  task automatic expect_latency_kept(input int latency);
    logic [15:0] status;
    if (control_shadow[0])
      disable_chip();
    spi_write(REG_LATENCY, 16'(latency));
    expect_register(REG_LATENCY, 16'(latency), $sformatf("LATENCY after writing %0d", latency));
    read_register(REG_STATUS, status, "STATUS");
    if (status[4])
      error($sformatf("STATUS.refused is set after a LATENCY write of %0d (STATUS 0x%04h)", latency, status));
  endtask

  // One slice of the given cells at one LATENCY, checked slot by slot against the window schedule.
  task automatic schedule_cells(input int latency, input slice_cells_t cells, input string label);
    scg_window_schedule schedule = new(latency);
    chip_slice slices [$];
    int windows_before = windows_in_order;

    if (control_shadow[0])
      disable_chip();
    spi_write(REG_LATENCY, 16'(latency));
    enable_chip();
    slices.push_back(make_slice(cells));
    schedule_slice(schedule, 0, 0, cells, thresholds);
    schedule.run();
    apply_schedule(schedule, slices);
    queue_slice(slices[0], cells, SLICE_WORDS);
    wait_windows(label);
    if (windows_in_order - windows_before != 1)
      error($sformatf("%s: the window was not compared slot by slot with the window schedule", label));
    if (schedule.sent != slices[0].expected.size())
      error($sformatf("%s: the window schedule sends %0d of %0d records", label, schedule.sent,
                      slices[0].expected.size()));
  endtask

  // Each record is written alone into an empty sector FIFO two edges before a slot, where no other
  // sector has a record, and must leave in that slot. It is the only maximum of three candidates at
  // the end of row r, so it leaves its partition at cluster path edge 11. Sector s writes it at
  // R + 128 (r + 1) + 138 + 2s, which lies two edges before a slot for odd sectors at LATENCY 302
  // and for even ones at 300.
  task automatic lone_record_slots();
    slice_cells_t cells;
    int rows [4] = '{3, 11, 19, 27};

    for (int parity = 0; parity < 2; parity++) begin
      foreach (cells[sector, bin])
        cells[sector][bin] = 8'h00;
      for (int sector = parity; sector < 4; sector += 2)
        foreach (rows[index]) begin
          int row = rows[index] + sector;
          cells[sector][bin_of(row, 29)] = 8'h90;
          cells[sector][bin_of(row, 30)] = 8'hA0;
          cells[sector][bin_of(row, 31)] = 8'hB0;
        end
      schedule_cells(parity ? 302 : 300, cells, $sformatf("lone records of %s sectors", parity ? "odd" : "even"));
    end
  endtask

  // LATENCY BOUNDS
  // The worst case at the smallest safe LATENCY and two below it. At the largest safe LATENCY, a slice
  // of randomly placed maxima between two worst-case slices, and three slices with every maximum at
  // its earliest release word, which fill a sector FIFO to all 32 entries there.
  task automatic test_latency_bounds();
    placement_t odd [$] = '{PLACE_ODD_ODD, PLACE_ODD_ODD};
    placement_t mixed [$] = '{PLACE_ODD_ODD, PLACE_RANDOM, PLACE_ODD_ODD};
    placement_t earliest [$] = '{PLACE_EVEN_EVEN, PLACE_EVEN_EVEN, PLACE_EVEN_EVEN};
    placement_t closed [$] = '{PLACE_ODD_ODD, PLACE_NONE};
    placement_t short_latency [$] = '{PLACE_ODD_ODD, PLACE_NONE};
    int late;
    int overflow;

    power_up();
    threshold_fill(16'h8080);
    schedule_segment(LATENCY_SMALLEST, odd, '{11, 13}, "smallest safe latency", late, overflow);
    if (late != 0 || overflow != 0)
      error($sformatf("at LATENCY %0d the window schedule drops %0d late and %0d overflowing records",
                      LATENCY_SMALLEST, late, overflow));
    // Seed 7 places the maxima so that the window schedule loses one record at LATENCY 530.
    schedule_segment(LATENCY_LARGEST, mixed, '{1001, 7, 1003}, "largest safe latency", late, overflow);
    if (late != 0 || overflow != 0)
      error($sformatf("at LATENCY %0d the window schedule drops %0d late and %0d overflowing records for maxima at (odd, odd), random and (odd, odd) places, although %0d is the largest safe value",
                      LATENCY_LARGEST, late, overflow, LATENCY_LARGEST));
    schedule_segment(LATENCY_LARGEST, earliest, '{1011, 1013, 1015}, "largest safe latency, earliest maxima", late,
                     overflow);
    if (late != 0 || overflow != 0)
      error($sformatf("at LATENCY %0d the window schedule drops %0d late and %0d overflowing records for maxima at their earliest words, although %0d is the largest safe value",
                      LATENCY_LARGEST, late, overflow, LATENCY_LARGEST));
    if (schedule_peak != FIFO_DEPTH)
      error($sformatf("maxima at their earliest words fill a sector FIFO to %0d of %0d records at LATENCY %0d",
                      schedule_peak, FIFO_DEPTH, LATENCY_LARGEST));
    expect_latency_kept(LATENCY_LARGEST);
    expect_latency_kept(LATENCY_LARGEST + 2);
    // Not safe: the same slices overflow, and the chip's count must equal the schedule's.
    schedule_segment(LATENCY_FIRST_LOSS, mixed, '{1001, 7, 1003}, "first loss of these placements", late, overflow);
    if (overflow == 0)
      error($sformatf("the window schedule has no overflow at LATENCY %0d for the placements that lose a record there",
                      LATENCY_FIRST_LOSS));
    $display("FIGURE overflow_records_at_%0d %0d", LATENCY_FIRST_LOSS, overflow);
    // The gap leaves the late record queued after its window closes, where no slot may send it.
    schedule_segment(LATENCY_SMALLEST - 2, closed, '{21, 23}, "below the smallest safe latency", late, overflow, 40);
    if (late == 0)
      error($sformatf("the window schedule has no late record at LATENCY %0d", LATENCY_SMALLEST - 2));
    $display("FIGURE late_records_below_smallest %0d", late);
    // At LATENCY 4 each window closes before the last records of its slice are written, so every
    // sector holds late heads of the old window at the first slots of the next one.
    schedule_segment(4, short_latency, '{31, 33}, "LATENCY 4", late, overflow);
    if (late < 8)
      error($sformatf("the window schedule has %0d late records at LATENCY 4, fewer than two in each sector", late));
    lone_record_slots();
  endtask

  // WORST CONTENTION
  // With all thresholds 0 every nonzero cell is a candidate, so each write releases as many as it
  // can, six at word 511 of every sector. At the largest safe LATENCY, maxima at (odd, odd) leave last
  // in their releases, and maxima at their earliest words then fill a sector FIFO. The window schedule
  // times every record by the cluster path without contention, so a record that waits for a bank
  // and misses its slot fails the run.
  task automatic test_worst_contention();
    placement_t placements [$] = '{PLACE_ODD_ODD, PLACE_EVEN_EVEN};
    int first;
    int records_before;
    int expected = 0;
    int late;
    int overflow;

    power_up();
    threshold_fill(16'h0000);
    first          = slice_list.size();
    records_before = records_seen;
    schedule_segment(LATENCY_LARGEST, placements, '{1031, 1033}, "worst contention", late, overflow);
    for (int index = first; index < slice_list.size(); index++)
      expected += slice_list[index].expected.size();
    if (late != 0 || overflow != 0)
      error($sformatf("worst contention at LATENCY %0d: the window schedule drops %0d late and %0d overflowing records",
                      LATENCY_LARGEST, late, overflow));
    if (records_seen - records_before != expected)
      error($sformatf("worst contention at LATENCY %0d: %0d of %0d records sent", LATENCY_LARGEST,
                      records_seen - records_before, expected));
    if (schedule_peak != FIFO_DEPTH)
      error($sformatf("worst contention fills a sector FIFO to %0d of %0d records at LATENCY %0d", schedule_peak,
                      FIFO_DEPTH, LATENCY_LARGEST));
  endtask

  // OVERFLOW AND SLICE LENGTH
  // Equal pairs in a slice cut after 250 sector words, row 15 written to column 19. The upper cell
  // of each pair is a maximum released before the cut; the lower one is a candidate without a
  // record that only the cut releases.
  localparam int CUT_PAIRS [6][2] = '{'{13, 22}, '{13, 25}, '{13, 28}, '{14, 2}, '{14, 7}, '{14, 12}};
  // Maxima of sector 2 that a cut after 375 sector words releases at once (row 23 written to
  // column 13). Their records reach the FIFO on consecutive edges, some of them at the edges
  // where a slot takes its head, as no other sector has records then.
  localparam int BURST_MAXIMA [14][2] = '{'{22, 15}, '{22, 17}, '{22, 19}, '{22, 21}, '{22, 23}, '{22, 25},
                                          '{22, 27}, '{22, 29}, '{22, 31}, '{23, 1}, '{23, 3}, '{23, 5},
                                          '{23, 7}, '{23, 9}};

  task automatic test_overflow();
    placement_t odd [$] = '{PLACE_ODD_ODD, PLACE_ODD_ODD};
    counter_values_t previous;
    counter_values_t current;
    int lengths [5] = '{1500, 1000, 4, SLICE_WORDS + 8, SLICE_WORDS};
    int first;
    int records_before;
    int late;
    int overflow;

    power_up();
    threshold_fill(16'h8080);
    schedule_segment(1022, odd, '{31, 33}, "full record FIFOs", late, overflow);
    if (overflow == 0)
      error("the window schedule has no overflow at LATENCY 1022");
    $display("FIGURE overflow_records_at_1022 %0d", overflow);

    disable_chip();
    spi_write(REG_LATENCY, 16'd120);
    threshold_fill(16'h3838);
    read_counters(previous);
    records_before = records_seen;
    missing_total  = 0;
    enable_chip();
    first = slice_list.size();
    // The 1000-word slice leaves six candidates without records queued at its cut, so its slice
    // end comes after the 4-word slice has been closed by the next start, and the two slice ends
    // follow back to back. LATENCY 120 closes the 1000-word slice's window before the first
    // records of the slice after next reach their FIFOs, where that window would take them for late.
    foreach (lengths[index]) begin
      slice_cells_t cells;
      chip_slice slice;
      fill_showers(cells, 12);
      if (lengths[index] == 1500)
        for (int sector = 0; sector < 4; sector++) begin
          for (int row = 20; row <= 25; row++)
            for (int column = 0; column < GRID; column++)
              cells[sector][bin_of(row, column)] = 8'h10;
          if (sector == 2)
            foreach (BURST_MAXIMA[maximum])
              cells[sector][bin_of(BURST_MAXIMA[maximum][0], BURST_MAXIMA[maximum][1])] = 8'(8'h60 + maximum);
        end
      if (lengths[index] == 1000)
        for (int sector = 0; sector < 4; sector++) begin
          for (int row = 12; row <= 16; row++)
            for (int column = 0; column < GRID; column++)
              cells[sector][bin_of(row, column)] = 8'h10;
          foreach (CUT_PAIRS[pair]) begin
            cells[sector][bin_of(CUT_PAIRS[pair][0], CUT_PAIRS[pair][1])]     = 8'h50;
            cells[sector][bin_of(CUT_PAIRS[pair][0] + 1, CUT_PAIRS[pair][1])] = 8'h50;
          end
        end
      if (lengths[index] == 4)
        foreach (cells[sector, bin])
          cells[sector][bin] = 8'h00;
      slice = make_slice(cells, lengths[index]);
      if (lengths[index] < SLICE_WORDS) begin
        slice.cut_ok     = 1'b1;
        slice.missing_ok = 1'b1;
      end
      queue_slice(slice, cells, lengths[index]);
    end
    wait_windows("short and long slices");
    read_counters(current);
    expect_delta(previous, current, COUNT_SLICES, 5, "short and long slices");
    expect_delta(previous, current, COUNT_PROCESSED, 5, "short and long slices");
    expect_delta(previous, current, COUNT_LENGTH_ERRORS, 16, "short and long slices");
    expect_delta(previous, current, COUNT_RECORDS, records_seen - records_before, "short and long slices");
    expect_delta(previous, current, COUNT_DROPS, 0, "short and long slices");
    expect_delta(previous, current, COUNT_RX_SLIPS, 0, "short and long slices");
    if (int'(current[COUNT_LATE] - previous[COUNT_LATE]) + int'(current[COUNT_OVERFLOW] - previous[COUNT_OVERFLOW])
        != missing_total)
      error($sformatf("short slice: LATE and OVERFLOW rose by %0d and %0d, but %0d records did not come back",
                      current[COUNT_LATE] - previous[COUNT_LATE], current[COUNT_OVERFLOW] - previous[COUNT_OVERFLOW],
                      missing_total));
    for (int index = first; index < first + 5; index++)
      if (!slice_list[index].windowed)
        error($sformatf("slice %0d of the length test got no window", index));

    test_short_slice_at_once();
  endtask

  // A slice of 1001 words ends on a word of sector 0, so the start word of the slice queued right
  // behind it reaches sector 0 one receive word, 2 core cycles, after that last word. The two words
  // read different thresholds. The last word holds a maximum that only the cut releases, and word 0
  // of the next slice holds a cell that would pass the old word's threshold but not its own.
  localparam int SHORT_SLICE_WORDS = 1001;
  localparam int SHORT_LAST_WORD   = 250;   // of sector 0, bins 500 and 501 (row 15, columns 20 and 21)

  task automatic test_short_slice_at_once();
    slice_cells_t short_cells;
    slice_cells_t next_cells;
    chip_slice short_slice;
    chip_slice next_slice;
    counter_values_t previous;
    counter_values_t current;
    record_t cut_record;
    bit found;
    int records_before;

    threshold_write(0, SHORT_LAST_WORD, 16'h4040);
    threshold_write(0, 0, 16'h7070);

    fill_showers(short_cells, 12);
    for (int sector = 0; sector < 4; sector++)
      for (int row = 13; row <= 15; row++)
        for (int column = 0; column < GRID; column++)
          short_cells[sector][bin_of(row, column)] = 8'h10;
    short_cells[0][bin_of(15, 21)] = 8'h44;

    fill_showers(next_cells, 12);
    next_cells[0][bin_of(0, 0)] = 8'h60;
    next_cells[0][bin_of(0, 1)] = 8'h20;
    next_cells[0][bin_of(1, 0)] = 8'h20;
    next_cells[0][bin_of(1, 1)] = 8'h20;

    short_slice = make_slice(short_cells, SHORT_SLICE_WORDS);
    short_slice.cut_ok = 1'b1;
    next_slice = make_slice(next_cells);

    // Bench content
    found = 1'b0;
    foreach (short_slice.expected[index])
      if (short_slice.expected[index][31:20] == {2'd0, 5'd15, 5'd21}) begin
        cut_record = short_slice.expected[index];
        found      = 1'b1;
      end
    if (!found || cut_record[7:4] != 4'h0)
      error("the model gives no record with an empty lower mask for the maximum in the short slice's last word");
    foreach (next_slice.expected[index])
      if (next_slice.expected[index][31:20] == 12'h000)
        error("the model gives a record for bin 0 of sector 0, which is below its own threshold");

    read_counters(previous);
    records_before = records_seen;
    queue_slice(short_slice, short_cells, SHORT_SLICE_WORDS);
    queue_slice(next_slice, next_cells, SLICE_WORDS);
    wait_windows("short slice followed at once");

    read_counters(current);
    expect_delta(previous, current, COUNT_SLICES, 2, "short slice followed at once");
    expect_delta(previous, current, COUNT_PROCESSED, 2, "short slice followed at once");
    expect_delta(previous, current, COUNT_LENGTH_ERRORS, 4, "short slice followed at once");
    expect_delta(previous, current, COUNT_RECORDS, records_seen - records_before, "short slice followed at once");
    expect_delta(previous, current, COUNT_LATE, 0, "short slice followed at once");
    expect_delta(previous, current, COUNT_OVERFLOW, 0, "short slice followed at once");
    expect_delta(previous, current, COUNT_DROPS, 0, "short slice followed at once");
    expect_delta(previous, current, COUNT_RX_SLIPS, 0, "short slice followed at once");
    if (!(short_slice.windowed && short_slice.clean))
      error($sformatf("short slice %0d did not send exactly its records in its window", short_slice.id));
    if (!(next_slice.windowed && next_slice.clean))
      error($sformatf("slice %0d, started 2 core cycles after the short slice's last word, was not processed whole",
                      next_slice.id));
    note($sformatf("short slice of %0d words: %0d records, cut record %s, next slice %0d records",
                   SHORT_SLICE_WORDS, short_slice.received.size(), record_text(cut_record),
                   next_slice.received.size()));
  endtask

  // SPI FRAMES AND THRESHOLD FILL
  task automatic test_spi_frames();
    spi_reply_t reply;
    logic [15:0] status;

    // first frame after rst_n, a read and then a write
    assert_rst_n();
    #(300.123);
    release_rst_n();
    #(10.0);
    expect_register(REG_ID, CHIP_ID, "ID in the first frame after rst_n");
    pulse_rst_n(150.0);
    #(10.0);
    spi_write(REG_LATENCY, 16'h0140);
    expect_register(REG_LATENCY, 16'h0140, "LATENCY written in the first frame after rst_n");

    // frames cut short by spi_cs_n
    spi_write(REG_LATENCY, 16'h0200, 5);
    expect_register(REG_ID, CHIP_ID, "ID after a frame cut after 5 edges");
    spi_write(REG_LATENCY, 16'h0200, 23);
    expect_register(REG_LATENCY, 16'h0140, "LATENCY after a write cut before its 24th edge");
    spi_read(REG_LATENCY, reply, 12);
    expect_register(REG_ID, CHIP_ID, "ID after a read cut in the turnaround byte");
    expect_register(REG_LATENCY, 16'h0140, "LATENCY after a read cut in the turnaround byte");
    spi_read(REG_THR_ADDR, reply, 30);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after a read cut in its data");
    spi_write(REG_THR_ADDR, 16'h0004);
    spi_read(REG_THR_DATA, reply, 12);
    expect_register(REG_THR_ADDR, 16'h0005, "THR_ADDR after a THR_DATA read cut after its request");

    // a write during a fill is refused and flagged
    spi_write(REG_THR_FILL, 16'h5A5A);
    spi_write(REG_THR_DATA, 16'h0F0F);
    read_register(REG_STATUS, status, "STATUS");
    if (!status[3])
      error($sformatf("STATUS.busy is 0 during a fill (STATUS 0x%04h)", status));
    if (!status[4])
      error($sformatf("STATUS.refused is 0 after a write during a fill (STATUS 0x%04h)", status));
    wait_not_busy("THR_FILL");
    foreach (thresholds[sector, bin])
      thresholds[sector][bin] = 8'h5A;
    expect_register(REG_THR_ADDR, 16'h0005, "THR_ADDR after a refused THR_DATA write");
    expect_register(REG_THR_DATA, 16'h5A5A, "THR_DATA after a refused write and the fill");

    // a read during a fill returns valid 0 and busy 1, and a read after it the filled value
    spi_write(REG_THR_ADDR, 16'h0005);
    spi_write(REG_THR_FILL, 16'hC3C3);
    expect_refused_read(REG_THR_DATA, "THR_DATA during a fill", 1'b1);
    read_register(REG_STATUS, status, "STATUS");
    if (!status[3])
      error($sformatf("STATUS.busy is 0 during a fill (STATUS 0x%04h)", status));
    if (!status[4])
      error($sformatf("STATUS.refused is 0 after a refused read (STATUS 0x%04h)", status));
    read_register(REG_STATUS, status, "STATUS");
    if (status[4])
      error($sformatf("STATUS.refused still set after a read of STATUS (0x%04h)", status));
    wait_not_busy("THR_FILL");
    foreach (thresholds[sector, bin])
      thresholds[sector][bin] = 8'hC3;
    expect_register(REG_THR_ADDR, 16'h0005, "THR_ADDR after a refused THR_DATA read");
    expect_register(REG_THR_DATA, 16'hC3C3, "THR_DATA after the fill");
    expect_register(REG_THR_ADDR, 16'h0006, "THR_ADDR after one THR_DATA read");
    for (int sector = 0; sector < 4; sector++)
      expect_threshold(sector, 511 - 97 * sector, "after the fill");

    // the chip still works
    threshold_fill(16'h3838);
    enable_chip();
    send_showers(1);
    wait_windows("after the SPI frames");
    expect_clean_counters(1, "after one slice");
  endtask

  // STOPPED CLOCK
  task automatic test_stopped_clock();
    logic [15:0] status;

    power_up();
    threshold_fill(16'h3838);
    spi_write(REG_LATENCY, 16'd304);
    clk_b_running = 1'b0;
    #(100.0);
    switching = 1'b1;
    spi_write(REG_CONTROL, CONTROL_CLOCK_B);
    for (int poll = 0; poll < 3; poll++) begin
      read_register(REG_STATUS, status, "STATUS with clk_b stopped");
      if (status[1:0] != 2'b00)
        error($sformatf("STATUS clock bits are %02b with clk_b selected and stopped, expected 00", status[1:0]));
      #(1000.0);
    end
    expect_register(REG_ID, CHIP_ID, "ID with the core clock stopped");
    expect_register(REG_CONTROL, CONTROL_CLOCK_B, "CONTROL with clk_b selected");

    // A core read is accepted but not answered, and stays pending until the clock returns.
    expect_refused_read(REG_LATENCY, "LATENCY with the core clock stopped", 1'b1);
    expect_refused_read(REG_THR_ADDR, "THR_ADDR while a request is pending", 1'b1);
    expect_refused_flag("a request while another is pending");
    read_register(REG_STATUS, status, "STATUS");
    if (!status[3])
      error($sformatf("STATUS.busy is 0 with a core request pending (STATUS 0x%04h)", status));

    spi_write(REG_CONTROL, 16'h0000);
    wait_status(STATUS_CLOCK_A | STATUS_CLOCK_B, STATUS_CLOCK_A, "clk_a selected again");
    wait_not_busy("the return of the core clock");
    #(200.0);
    switching   = 1'b0;
    steady_skip = 4;
    expect_register(REG_LATENCY, 16'd304, "LATENCY after the return to clk_a");
    enable_chip();
    send_showers(2);
    wait_windows("after the return to clk_a");
    expect_clean_counters(2, "after the return to clk_a");

    // A read refused behind a request that waits for the held clk_a, which runs again just after
    // the refused read's 8th edge. The waiting request completes inside that frame, and the frame
    // must still return the refusal.
    disable_chip();
    wait_not_busy("the traffic after the return to clk_a");
    hold_clk_a();
    expect_refused_read(REG_LATENCY, "LATENCY with clk_a held", 1'b1);
    run_clk_a_for_request(0);
    expect_refused_read(REG_THR_ADDR, "THR_ADDR while the waiting request completes", 1'b1);
    expect_refused_flag("a read refused while the waiting request completed");
    wait_not_busy("the return of clk_a");
    switching   = 1'b0;
    steady_skip = 4;
    expect_register(REG_LATENCY, 16'd304, "LATENCY after the held clock");
  endtask

  // RECEIVE PHASE
  // rx_clk edges wander across the core edge that samples the write pointer.
  task automatic test_rx_phase();
    counter_values_t previous;
    int first;
    int records_before;

    power_up();
    threshold_fill(16'h3838);
    rx_phase          = 1.0 - 40.0 / real'(period_a_ps);
    rx_wander_ps      = 60;
    rx_wander_step_ps = 5;
    rx_jitter_ps      = 30;
    enable_chip();
    send_showers(2);
    wait_windows("rx_clk near the sampling edge");
    expect_clean_counters(2, "rx_clk near the sampling edge");

    disable_chip();
    rx_phase = 20.0 / real'(period_a_ps);
    read_counters(previous);
    records_before = records_seen;
    enable_chip();
    first = slice_list.size();
    send_showers(2);
    wait_windows("rx_clk just after the sampling edge");
    expect_interrupted_counters(previous, 2, 2, records_seen - records_before, "rx_clk just after the sampling edge");
    note($sformatf("latency %0d core cycles before the restart and %0d after", slice_list[0].window_latency,
                   slice_list[first].window_latency));
  endtask

  // SLICE CONTROL
  task automatic test_slice_control();
    slice_cells_t cells;
    chip_slice old_slice;
    chip_slice new_slice;
    chip_slice first_cycle;
    chip_slice following;
    counter_values_t previous;
    int first;
    int records_before;
    bit differ;

    power_up();
    threshold_fill(16'h3838);
    enable_chip();

    // thresholds written between slices apply from the first word of the next slice
    fill_showers(cells, 10);
    for (int sector = 0; sector < 4; sector++) begin
      cells[sector][bin_of(0, 0)] = 8'h60;
      cells[sector][bin_of(0, 1)] = 8'h20;
      cells[sector][bin_of(1, 0)] = 8'h18;
      cells[sector][bin_of(1, 1)] = 8'h10;
      threshold_write(sector, 0, sector[0] ? 16'h1010 : 16'h7070);
    end
    old_slice = make_slice(cells);
    queue_slice(old_slice, cells, SLICE_WORDS);
    wait_rx_drained();
    for (int sector = 0; sector < 4; sector++)
      threshold_write(sector, 0, sector[0] ? 16'h7070 : 16'h1010);
    expect_threshold(3, 0, "between slices");
    new_slice = make_slice(cells);
    queue_slice(new_slice, cells, SLICE_WORDS);
    differ = old_slice.expected.size() != new_slice.expected.size();
    foreach (old_slice.expected[index])
      if (!differ && index < new_slice.expected.size() && old_slice.expected[index] != new_slice.expected[index])
        differ = 1'b1;
    if (!differ)
      error("the threshold change does not change the expected records");
    wait_windows("thresholds between slices");
    expect_clean_counters(2, "after the threshold change");

    // disable in mid-slice for two slice times, then enable with a slice start in the first cycle
    read_counters(previous);
    records_before = records_seen;
    missing_total  = 0;
    first = slice_list.size();
    send_showers(3);
    wait_rx_word(first, 1000);
    disable_chip();
    #(2.0 * real'(2 * SLICE_WORDS) * real'(period_a_ps) / 1000.0);
    first_cycle = prepare_commit_slice(12);
    following   = prepare_commit_slice(12);
    enable_chip(1'b0);
    expect_register(REG_LATENCY, 16'(LATENCY_RESET), "LATENCY in the first frame after enable");
    wait_windows("disable in mid-slice");
    if (slice_list[first + 1].windowed || slice_list[first + 2].windowed)
      error("a slice that arrived while the chip was disabled got a window");
    if (!(following.windowed && following.clean))
      error($sformatf("slice %0d, the first whole slice after enable, was not processed whole", following.id));
    note($sformatf("slice started in the first cycle after enable %s",
                   first_cycle.windowed ? "was taken" : "was dropped whole"));
    expect_interrupted_counters(previous, count_windows(first), windows_between(first, slice_list.size() - 1, 1'b1),
                                records_seen - records_before, "after the disabled stretch");
  endtask


  // DROPS
  // Groups of three short chip slices back to back, of 64, 4 and 48 words. In every sector the
  // first slice holds a row 0 run of candidates that the start word of the second releases at
  // once. The in-flight limit lets the first DROP_THROUGH of them be loaded before the third slice
  // starts 8 cycles later, and the rest are dropped. The third slice's maxima are released by the
  // next group and give records. A final full slice without candidates releases the last group.
  localparam int DROP_GROUPS  = 10;
  localparam int DROP_LATENCY = 96;
  localparam int DROP_THROUGH = 8;

  // A record of slice n written into its FIFO after slice n + 2 has started is tagged with
  // n + 2, and one written while window n - 2 or n - 3 is open is late. Kept maxima must
  // therefore give their records well clear of both, and dropped ones are never seen.
  localparam int DROP_RECORD_MARGIN = 16;

  task automatic test_drops();
    int lengths [3] = '{64, 4, 48};
    int slice_words [$];
    longint slice_start [$];
    slice_cells_t plan [$];
    scg_drop_schedule schedules [4];
    bit dropped_maximum [longint];
    counter_values_t previous;
    counter_values_t current;
    longint start = 0;
    int dropped = 0;
    int dropped_maxima = 0;
    int kept = 0;
    int records_before;
    int expected_records = 0;

    power_up();
    threshold_fill(16'h1010);
    spi_write(REG_LATENCY, 16'(DROP_LATENCY));
    read_counters(previous);
    records_before = records_seen;
    enable_chip();

    // SLICE PLAN
    for (int group = 0; group < DROP_GROUPS; group++)
      foreach (lengths[index]) begin
        slice_cells_t cells;
        foreach (cells[sector, bin])
          cells[sector][bin] = 8'h00;
        for (int sector = 0; sector < 4; sector++)
          case (index)
            // Rising codes make the leading run non-maxima, so no record of this slice is kept.
            0: begin
              int tail = int'($urandom_range(6, 1));
              for (int column = 0; column < DROP_THROUGH; column++)
                cells[sector][column] = 8'(8'h21 + column);
              cells[sector][DROP_THROUGH] = random_code('h30, 'hff);
              for (int column = DROP_THROUGH + 1; column < DROP_THROUGH + tail; column++)
                cells[sector][column] = random_code('h11, 'hff);
            end
            1: ;
            default: begin
              cells[sector][int'($urandom_range(4, 0))] = random_code('h90, 'hff);
              if ($urandom_range(1, 0) == 1)
                cells[sector][int'($urandom_range(20, 8))] = random_code('h90, 'hff);
            end
          endcase
        plan.push_back(cells);
        slice_words.push_back(lengths[index]);
      end
    begin
      slice_cells_t cells;
      foreach (cells[sector, bin])
        cells[sector][bin] = 8'h00;
      plan.push_back(cells);
      slice_words.push_back(SLICE_WORDS);
    end

    // DROP SCHEDULE
    // Edges count from the first start word's tick. Word k reaches sector k mod 4 at 2k + 2.
    foreach (schedules[sector])
      schedules[sector] = new();
    foreach (plan[slice]) begin
      slice_start.push_back(start);
      for (int sector = 0; sector < 4; sector++) begin
        longint edges [$];
        sector_cells_t sector_cells = plan[slice][sector];
        sector_cells_t sector_thresholds = thresholds[sector];
        for (int word = sector; word < slice_words[slice]; word += 4)
          edges.push_back(start + 2 * word + 2 + 3);
        schedules[sector].add_slice(sector_cells, sector_thresholds, edges);
      end
      start += 2 * slice_words[slice];
    end
    foreach (schedules[sector]) begin
      schedules[sector].run();
      if (schedules[sector].open > 0 || schedules[sector].unreleased > 0)
        error($sformatf("drops: the drop schedule leaves %0d fates open and %0d candidates unreleased in sector %0d",
                        schedules[sector].open, schedules[sector].unreleased, sector));
      dropped += schedules[sector].dropped;
      kept    += schedules[sector].kept;
      foreach (schedules[sector].candidates[index]) begin
        scg_drop_schedule::candidate_t candidate = schedules[sector].candidates[index];
        if (!candidate.maximum)
          continue;
        if (candidate.fate == DROP_DROPPED) begin
          dropped_maximum[(longint'(candidate.slice) * 4 + sector) * SECTOR_BINS + candidate.bin] = 1'b1;
          dropped_maxima++;
        end else if (candidate.slice + 2 < slice_start.size()
                     && candidate.latest + LOAD_TO_RECORD + 2 + DROP_RECORD_MARGIN > slice_start[candidate.slice + 2])
          error($sformatf("drops: maximum at bin %0d of slice %0d, sector %0d, may be loaded at edge %0d, too close to slice %0d's start at %0d",
                          candidate.bin, candidate.slice, sector, candidate.latest, candidate.slice + 2,
                          slice_start[candidate.slice + 2]));
      end
    end
    if (dropped_maxima == 0 || dropped == dropped_maxima)
      error($sformatf("drops: the plan drops %0d candidates, %0d of them maxima, so it does not show both kinds",
                      dropped, dropped_maxima));

    // STREAM
    foreach (plan[index]) begin
      chip_slice slice = make_slice(plan[index], slice_words[index]);
      slice.expected = slice.expected.find() with (!dropped_maximum.exists(
                         (longint'(index) * 4 + item[31:30]) * SECTOR_BINS + record_bin(item)));
      // Short windows close when the next one opens, and each must still hold all its records.
      slice.cut_ok = slice_words[index] < SLICE_WORDS;
      expected_records += slice.expected.size();
      queue_slice(slice, plan[index], slice_words[index]);
    end
    wait_windows("drops");

    read_counters(current);
    expect_delta(previous, current, COUNT_SLICES, plan.size(), "drops");
    expect_delta(previous, current, COUNT_PROCESSED, plan.size(), "drops");
    expect_delta(previous, current, COUNT_RECORDS, expected_records, "drops");
    expect_delta(previous, current, COUNT_RECORDS, records_seen - records_before, "drops");
    expect_delta(previous, current, COUNT_LATE, 0, "drops");
    expect_delta(previous, current, COUNT_OVERFLOW, 0, "drops");
    expect_delta(previous, current, COUNT_LENGTH_ERRORS, 4 * (plan.size() - 1), "drops");
    expect_delta(previous, current, COUNT_DROPS, dropped, "drops");
    expect_delta(previous, current, COUNT_RX_SLIPS, 0, "drops");
    note($sformatf("drops: %0d chip slices, %0d records, the drop schedules drop %0d candidates (%0d maxima) and gather %0d, DROPS rose by %0d",
                   plan.size(), expected_records, dropped, dropped_maxima, kept,
                   current[COUNT_DROPS] - previous[COUNT_DROPS]));
  endtask


  // MAIN
  initial begin : main
    static int  seed        = 1;
    static real watchdog_us = 4000.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
      note("no +period_ns given, clk_a runs at 8.333 ns");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    period_a_ps    = longint'(period_ns * 1000.0);
    high_a_ps      = (period_a_ps + 1) / 2;
    core_period_ps = period_a_ps;
    rx_period_ps   = 2 * period_a_ps;
    settings_ready = 1'b1;
    $display("test %s, clk_a %0d ps, clk_b %0d ps, seed %0d", test_name, period_a_ps, CLK_B_PERIOD_PS, seed);

    fork
      begin
        #(watchdog_us * 1000.0);
        error($sformatf("watchdog: test %s still running after %.0f us of simulated time", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "mode_b":         test_mode_b();
      "clock_switch":   test_clock_switch();
      "resets": begin
        test_resets();
        first_access_after_resets();
      end
      "registers":      test_registers();
      "latency_bounds": test_latency_bounds();
      "worst_contention": test_worst_contention();
      "overflow": begin
        test_overflow();
        test_drops();
      end
      "drops":          test_drops();
      "spi_frames":     test_spi_frames();
      "stopped_clock":  test_stopped_clock();
      "rx_phase":       test_rx_phase();
      "slice_control":  test_slice_control();
      default:          error($sformatf("unknown test %s", test_name));
    endcase

    if (open_window != null)
      error($sformatf("window of slice %0d still open at the end", open_window.id));
    foreach (awaiting[index])
      if (awaiting[index].rule == WINDOW_REQUIRED)
        error($sformatf("slice %0d still waiting for its window at the end", awaiting[index].id));

    transmit_summary();
    if (tx_clk_shortest_reset_ps < SHORTEST_PHASE_PS)
      note($sformatf("tx_clk had a phase of %0d ps at a reset edge", tx_clk_shortest_reset_ps));
    $display("test %s: %0d slices sent, %0d windows checked, %0d errors, %.1f us simulated", test_name,
             slice_list.size(), count_windows(0), error_count, now_ns() / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
