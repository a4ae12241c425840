`timescale 1ps / 1ps

module wis_reset_tb;

  // CLOCKS

  localparam int CORE_PERIOD = 1000;
  localparam int RX_PERIOD   = 1607;
  localparam int TX_PERIOD   = 1609;
  localparam int HCLK_PERIOD = 2500;

  localparam int RX   = 1;
  localparam int CORE = 2;
  localparam int TX   = 4;
  localparam int HCLK = 8;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic tx_clk = 0;
  logic hclk = 0;
  bit   rx_running = 1;
  bit   tx_running = 1;
  int   seed = 1;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    #($urandom_range(CORE_PERIOD - 1));
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1;
      #(CORE_PERIOD / 2) core_clk = 0;
    end
  end

  initial begin
    #($urandom_range(RX_PERIOD - 1));
    forever begin
      #(RX_PERIOD / 2) rx_clk = rx_running;
      #(RX_PERIOD - RX_PERIOD / 2) rx_clk = 0;
    end
  end

  initial begin
    #($urandom_range(TX_PERIOD - 1));
    forever begin
      #(TX_PERIOD / 2) tx_clk = tx_running;
      #(TX_PERIOD - TX_PERIOD / 2) tx_clk = 0;
    end
  end

  initial begin
    #($urandom_range(HCLK_PERIOD - 1));
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1;
      #(HCLK_PERIOD / 2) hclk = 0;
    end
  end

  // RESETS

  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic ahb_hresetn = 0;
  logic core_rst;
  logic rx_rst;
  logic tx_rst;
  logic ahb_rst;

  wis_reset_sync u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .rst(core_rst));
  wis_reset_sync u_rx_reset_sync (.clk(rx_clk), .reset_n_in(rx_rst_n), .rst(rx_rst));
  wis_reset_sync u_tx_reset_sync (.clk(tx_clk), .reset_n_in(tx_rst_n), .rst(tx_rst));

  // Source resets as the counter transfers see them in hclk
  logic core_reset_hclk;
  logic rx_reset_hclk;
  logic tx_reset_hclk;

  wis_reset_sync #(.STAGES(4)) u_core_reset_seen (.clk(hclk), .reset_n_in(core_rst_n), .rst(core_reset_hclk));
  wis_reset_sync #(.STAGES(4)) u_rx_reset_seen (.clk(hclk), .reset_n_in(rx_rst_n), .rst(rx_reset_hclk));
  wis_reset_sync #(.STAGES(4)) u_tx_reset_seen (.clk(hclk), .reset_n_in(tx_rst_n), .rst(tx_reset_hclk));

  assign ahb_rst = ~ahb_hresetn;

  // DESIGN UNDER TEST

  logic        rx_clock_lost;
  logic        tx_clock_lost;

  wis_clock_monitor u_monitor_rx (.line_clk(rx_clk), .clk(core_clk), .rst(core_rst), .clock_lost(rx_clock_lost));
  wis_clock_monitor u_monitor_tx (.line_clk(tx_clk), .clk(core_clk), .rst(core_rst), .clock_lost(tx_clock_lost));

  logic        rx_write;
  logic [63:0] rx_write_data;
  logic        rx_write_flush;
  logic        rx_overflow;
  logic        rx_read;
  logic        rx_read_valid;
  logic [63:0] rx_read_data;
  logic [8:0]  rx_read_fill;
  logic        rx_read_flush;

  wis_rx_fifo u_rx_fifo (
    .write_clk        (rx_clk),
    .write_rst        (rx_rst),
    .write_enable     (rx_write),
    .write_data       (rx_write_data),
    .write_break      (1'b0),
    .write_flush      (rx_write_flush),
    .overflow         (rx_overflow),
    .read_clk         (core_clk),
    .read_rst         (core_rst),
    .write_clock_lost (rx_clock_lost),
    .read_enable      (rx_read),
    .read_valid       (rx_read_valid),
    .read_data        (rx_read_data),
    .read_fill        (rx_read_fill),
    .read_hold        (),
    .read_flush       (rx_read_flush)
  );

  logic        tx_write;
  logic [63:0] tx_write_data;
  logic [9:0]  tx_write_free;
  logic        tx_write_flush;
  logic        tx_read;
  logic        tx_read_valid;
  logic [63:0] tx_read_data;
  logic [9:0]  tx_read_fill;
  logic        tx_read_flush;
  logic        tx_underflow;

  wis_tx_fifo u_tx_fifo (
    .write_clk       (core_clk),
    .write_rst       (core_rst),
    .write_enable    (tx_write),
    .write_data      (tx_write_data),
    .write_free      (tx_write_free),
    .write_flush     (tx_write_flush),
    .read_clock_lost (tx_clock_lost),
    .read_clk        (tx_clk),
    .read_rst        (tx_rst),
    .read_enable     (tx_read),
    .read_valid      (tx_read_valid),
    .read_data       (tx_read_data),
    .read_fill       (tx_read_fill),
    .read_flush      (tx_read_flush),
    .underflow       (tx_underflow)
  );

  // Counter transfers from each event domain into hclk. They take three of the register file's
  // slots, and the other 27 are kept busy by the bench, so each delta waits its turn.
  localparam int RX_SLOT   = 1;    // port 0 B2_ERRORS
  localparam int CORE_SLOT = 6;    // port 0 RX_FRAMES_DROPPED
  localparam int TX_SLOT   = 26;   // port 1 TX_FIFO_UNDERFLOWS

  logic [7:0]  count_rx_increment;
  logic        count_core_increment;
  logic        count_tx_increment;
  logic [10:0] count_rx_delta;
  logic [7:0]  count_core_delta;
  logic [7:0]  count_tx_delta;
  logic        count_rx_valid;
  logic        count_core_valid;
  logic        count_tx_valid;
  logic [29:0]       count_valid;
  logic [29:0][15:0] count_delta;
  logic [29:0]       count_accept;
  logic [29:0]       load_valid = '0;
  logic [29:0][15:0] load_delta;
  logic              ahb_settling;
  logic              count_rst;

  // As in the block, the hclk sides stay in reset while the register file settles
  assign count_rst = ahb_rst | ahb_settling;

  wis_count_xfer #(.INC_WIDTH(8), .ACC_WIDTH(11)) u_count_rx (
    .src_clk (rx_clk), .src_rst (rx_rst), .src_increment (count_rx_increment),
    .dst_clk (hclk), .dst_rst (count_rst),
`ifndef COUNT_XFER_WITHOUT_SOURCE_RESET
    .dst_src_reset (rx_reset_hclk),
`endif
    .dst_delta (count_rx_delta), .dst_delta_valid (count_rx_valid),
    .dst_accept (count_accept[RX_SLOT])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_count_core (
    .src_clk (core_clk), .src_rst (core_rst), .src_increment (count_core_increment),
    .dst_clk (hclk), .dst_rst (count_rst),
`ifndef COUNT_XFER_WITHOUT_SOURCE_RESET
    .dst_src_reset (core_reset_hclk),
`endif
    .dst_delta (count_core_delta), .dst_delta_valid (count_core_valid),
    .dst_accept (count_accept[CORE_SLOT])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_count_tx (
    .src_clk (tx_clk), .src_rst (tx_rst), .src_increment (count_tx_increment),
    .dst_clk (hclk), .dst_rst (count_rst),
`ifndef COUNT_XFER_WITHOUT_SOURCE_RESET
    .dst_src_reset (tx_reset_hclk),
`endif
    .dst_delta (count_tx_delta), .dst_delta_valid (count_tx_valid),
    .dst_accept (count_accept[TX_SLOT])
  );

  always_comb begin
    count_valid = load_valid;
    count_delta = load_delta;
    count_valid[RX_SLOT] = count_rx_valid;
    count_valid[CORE_SLOT] = count_core_valid;
    count_valid[TX_SLOT] = count_tx_valid;
    count_delta[RX_SLOT] = 16'(count_rx_delta);
    count_delta[CORE_SLOT] = 16'(count_core_delta);
    count_delta[TX_SLOT] = 16'(count_tx_delta);
  end

  // Other slots raise a delta at random and hold it until it is accepted
  always @(posedge hclk) begin
    for (int slot = 0; slot < 30; slot++) begin
      if (ahb_rst) begin
        load_valid[slot] <= 0;
      end else if (load_valid[slot] && count_accept[slot]) begin
        load_valid[slot] <= 0;
      end else if (!load_valid[slot] && $urandom_range(99) < 30) begin
        load_valid[slot] <= 1;
        load_delta[slot] <= 16'($urandom_range(255));
      end
    end
  end

  // Register file as the source of a configuration word
  logic        ahb_hsel = 0;
  logic        ahb_hwrite = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [1:0][8:0]  start_fill_ahb;
  logic [1:0][10:0] max_blocks_ahb;
  logic [1:0][9:0]  admit_blocks_ahb;
  logic [1:0][9:0]  target_fill_ahb;
  logic [10:0]      max_blocks_core;

  wis_regs u_regs (
    .clk (hclk), .rst (ahb_rst),
    .ahb_hsel (ahb_hsel), .ahb_hwrite (ahb_hwrite), .ahb_hready (ahb_hreadyout), .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans), .ahb_hwdata (ahb_hwdata), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp), .ahb_irq (ahb_irq), .settling (ahb_settling),
    .alarm ('0), .count_valid (count_valid), .count_delta (count_delta), .count_accept (count_accept),
    .rx_start_fill (start_fill_ahb), .tx_max_blocks (max_blocks_ahb),
    .tx_admit_blocks (admit_blocks_ahb), .tx_target_fill (target_fill_ahb)
  );

  wis_config_xfer #(.WIDTH(11), .RESET_VALUE(11'd1130)) u_config (
    .src_clk (hclk), .src_rst (ahb_rst), .src_value (max_blocks_ahb[0]),
    .dst_clk (core_clk), .dst_rst (core_rst), .dst_value (max_blocks_core)
  );

  // ERRORS

  int    errors = 0;
  string trial_name = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL at %0t ps in %s: %s", $time, trial_name, message);
    end
  endfunction

  // FIFO SCOREBOARDS

  // A word carries its write run in bits [63:48] and its sequence number in the rest. A write
  // run starts when the write side leaves a flush, and its words have consecutive numbers.
  // Words lost to a full FIFO are marked.
  bit traffic_on = 0;
  bit force_first_access = 1;

  class fifo_board;
    string  name;
    longint run_start[$];
    int     run_first[$];
    int     word_run[$];
    bit     word_lost[$];
    int     next_sequence = 0;
    longint read_flush_entry = 0;
    longint read_reset_start = 0;   // raw reset of the reading domain
    longint read_reset_floor = 0;   // the last such reset before the current read run
    int     read_run_source = -1;   // write run read in the current read run
    int     last_read = -1;
    int     words_read = 0;

    function new(string fifo_name);
      name = fifo_name;
      start_write_run(0);
    endfunction

    function void start_write_run(longint now);
      run_start.push_back(now);
      run_first.push_back(next_sequence);
    endfunction

    function logic [63:0] write_word();
      int run = run_start.size() - 1;
      word_run.push_back(run);
      word_lost.push_back(0);
      next_sequence++;
      return {16'(run), 48'(next_sequence - 1)};
    endfunction

    function void mark_lost(int number);
      word_lost[number] = 1;
    endfunction

    function void enter_read_flush(longint now);
      read_flush_entry = now;
      read_run_source = -1;
      last_read = -1;
    endfunction

    function void leave_read_flush();
      read_reset_floor = read_reset_start;
    endfunction

    // The next word of a run after a given one, skipping words lost to overflow.
    function int next_in_run(int run, int after);
      for (int number = (after < 0 ? run_first[run] : after + 1); number < next_sequence; number++) begin
        if (word_run[number] != run) begin
          return -1;
        end
        if (!word_lost[number]) begin
          return number;
        end
      end
      return -1;
    endfunction

    function void read_word(logic [63:0] data);
      int run = int'(data[63:48]);
      int number = int'(data[47:0]);
      int expected;
      words_read++;
      if (run >= run_start.size() || number >= next_sequence || word_run[number] != run) begin
        fail($sformatf("%s: word %0d of run %0d was never written", name, number, run));
        return;
      end
      if (read_run_source < 0) begin
        if (run_start[run] <= read_flush_entry || run_start[run] <= read_reset_floor) begin
          fail($sformatf("%s: stale word %0d of write run %0d, which started before the read side's flush or reset",
                         name, number, run));
        end
        read_run_source = run;
      end else if (run != read_run_source) begin
        fail($sformatf("%s: word of write run %0d inside a read run of write run %0d", name, run, read_run_source));
        return;
      end
      expected = next_in_run(run, last_read);
      if (number != expected) begin
        fail($sformatf("%s: read word %0d of run %0d, expected %0d", name, number, run, expected));
      end
      last_read = number;
    endfunction

    // After traffic has stopped and the FIFO has drained, every word of the current write run
    // must have been read.
    function void check_drained();
      int run = run_start.size() - 1;
      int last = -1;
      for (int number = run_first[run]; number < next_sequence; number++) begin
        if (!word_lost[number]) begin
          last = number;
        end
      end
      if (last >= 0 && (read_run_source != run || last_read != last)) begin
        fail($sformatf("%s: drained FIFO still owes words of run %0d (last read %0d of run %0d, last written %0d)",
                       name, run, last_read, read_run_source, last));
      end
    endfunction
  endclass

  fifo_board rx_board = new("receive FIFO");
  fifo_board tx_board = new("transmit FIFO");

  // RECEIVE FIFO TRAFFIC

  // An overflow pulse belongs to the write presented two edges earlier.
  logic rx_write_flush_last = 1;
  int   rx_write_number;
  logic rx_write_previous = 0;
  int   rx_write_number_previous;

  always @(posedge rx_clk) begin
    rx_write_flush_last <= rx_write_flush;
    if (rx_write_flush_last && !rx_write_flush) begin
      rx_board.start_write_run($time);
    end
    if (rx_overflow && rx_write_previous) begin
      rx_board.mark_lost(rx_write_number_previous);
    end
    rx_write_previous <= rx_write;
    rx_write_number_previous <= rx_write_number;
    rx_write <= 0;
    if (!rx_write_flush && traffic_on
        && ($urandom_range(99) < 45 || (force_first_access && rx_write_flush_last))) begin
      rx_write <= 1;
      rx_write_data <= rx_board.write_word();
      rx_write_number <= rx_board.next_sequence - 1;
    end
  end

  logic rx_read_flush_last = 1;

  always @(posedge core_clk) begin
    rx_read_flush_last <= rx_read_flush;
    if (!rx_read_flush_last && rx_read_flush) begin
      rx_board.enter_read_flush($time);
    end
    if (rx_read_flush_last && !rx_read_flush) begin
      rx_board.leave_read_flush();
    end
    if (rx_read_valid) begin
      rx_board.read_word(rx_read_data);
    end
    rx_read <= !rx_read_flush && rx_read_fill != 0 && $urandom_range(99) < 80;
  end

  // TRANSMIT FIFO TRAFFIC

  // The writer decides a cycle ahead of the FIFO, so it keeps one word of margin like the engine.
  logic tx_write_flush_last = 1;

  always @(posedge core_clk) begin
    tx_write_flush_last <= tx_write_flush;
    if (tx_write_flush_last && !tx_write_flush) begin
      tx_board.start_write_run($time);
    end
    tx_write <= 0;
    if (!tx_write_flush && tx_write_free > 10'd1 && traffic_on
        && ($urandom_range(99) < 60 || (force_first_access && tx_write_flush_last))) begin
      tx_write <= 1;
      tx_write_data <= tx_board.write_word();
    end
  end

  // A read side whose clock returns after a core flush taken alone counts as flushed from the start
  // of that core flush, so no word from before it may follow. Its first word must be the first word
  // of the stream that the core side began alone. Only reads already in flight when the clock stopped
  // may still deliver an older word, in the first two edges after the return.
  logic   tx_read_flush_last = 1;
  bit     tx_slow_reader = 0;
  bit     tx_flush_deferred = 0;
  longint tx_write_flush_entry = 0;
  int     tx_rejoin_run = -1;
  int     tx_rejoin_checks = 0;
  int     tx_in_flight = 0;
  int     tx_in_flight_edges = 0;
  int     tx_in_flight_words = 0;

  always @(posedge core_clk) begin
    if (tx_write_flush && !tx_write_flush_last) begin
      tx_write_flush_entry = $time;
    end
  end

  always @(posedge tx_clk) begin
    tx_read_flush_last <= tx_read_flush;
    if (!tx_read_flush_last && tx_read_flush) begin
      tx_board.enter_read_flush(tx_flush_deferred ? tx_write_flush_entry : $time);
      tx_flush_deferred = 0;
    end
    if (tx_read_flush_last && !tx_read_flush) begin
      tx_board.leave_read_flush();
    end
    if (tx_read_valid && tx_in_flight > 0 && tx_in_flight_edges > 0) begin
      tx_in_flight--;
      tx_in_flight_words++;
    end else if (tx_read_valid && tx_rejoin_run >= 0) begin
      tx_rejoin_checks++;
      if (int'(tx_read_data[63:48]) != tx_rejoin_run || int'(tx_read_data[47:0]) != tx_board.run_first[tx_rejoin_run]) begin
        fail($sformatf("transmit FIFO: first word after the clock returned is word %0d of run %0d, expected word %0d of run %0d",
                       tx_read_data[47:0], tx_read_data[63:48], tx_board.run_first[tx_rejoin_run], tx_rejoin_run));
      end
      tx_rejoin_run = -1;
      tx_board.read_word(tx_read_data);
    end else if (tx_read_valid) begin
      tx_board.read_word(tx_read_data);
    end
    if (tx_in_flight_edges > 0) begin
      tx_in_flight_edges--;
    end
    tx_read <= !tx_read_flush && tx_read_fill != 0 && $urandom_range(99) < (tx_slow_reader ? 20 : 90);
  end

  // GRAY POINTERS

  // Every published pointer change is one bit, except the jump back to the first code while its
  // own side holds the FIFO flushed. The transmit pointers must also be seen to wrap.
  logic [8:0]  rx_write_gray_last;
  logic [8:0]  rx_read_gray_last;
  logic [10:0] tx_write_gray_last;
  logic [10:0] tx_read_gray_last;
  logic [1:0]  rx_line_hold_history;
  logic [1:0]  rx_core_hold_history;
  logic [1:0]  tx_line_hold_history;
  logic [1:0]  tx_core_hold_history;
  int          tx_wraps = 0;

  localparam logic [10:0] TX_LAST_CODE  = 11'd1791 ^ (11'd1791 >> 1);
  localparam logic [10:0] TX_FIRST_CODE = 11'd256 ^ (11'd256 >> 1);

  always @(posedge rx_clk) begin
    rx_line_hold_history <= {rx_line_hold_history[0], u_rx_fifo.line_hold};
    rx_write_gray_last <= u_rx_fifo.write_gray;
    if (u_rx_fifo.write_gray !== rx_write_gray_last && rx_line_hold_history == 2'b00
        && $countones(u_rx_fifo.write_gray ^ rx_write_gray_last) != 1) begin
      fail($sformatf("receive write pointer moved %b to %b", rx_write_gray_last, u_rx_fifo.write_gray));
    end
  end

  always @(posedge core_clk) begin
    rx_core_hold_history <= {rx_core_hold_history[0], u_rx_fifo.core_hold};
    rx_read_gray_last <= u_rx_fifo.read_gray;
    if (u_rx_fifo.read_gray !== rx_read_gray_last && rx_core_hold_history == 2'b00
        && $countones(u_rx_fifo.read_gray ^ rx_read_gray_last) != 1) begin
      fail($sformatf("receive read pointer moved %b to %b", rx_read_gray_last, u_rx_fifo.read_gray));
    end
    tx_core_hold_history <= {tx_core_hold_history[0], u_tx_fifo.core_hold};
    tx_write_gray_last <= u_tx_fifo.write_gray;
    if (u_tx_fifo.write_gray !== tx_write_gray_last && tx_core_hold_history == 2'b00
        && $countones(u_tx_fifo.write_gray ^ tx_write_gray_last) != 1) begin
      fail($sformatf("transmit write pointer moved %b to %b", tx_write_gray_last, u_tx_fifo.write_gray));
    end
    if (tx_write_gray_last == TX_LAST_CODE && u_tx_fifo.write_gray == TX_FIRST_CODE) begin
      tx_wraps++;
    end
  end

  always @(posedge tx_clk) begin
    tx_line_hold_history <= {tx_line_hold_history[0], u_tx_fifo.line_hold};
    tx_read_gray_last <= u_tx_fifo.read_gray;
    if (u_tx_fifo.read_gray !== tx_read_gray_last && tx_line_hold_history == 2'b00
        && $countones(u_tx_fifo.read_gray ^ tx_read_gray_last) != 1) begin
      fail($sformatf("transmit read pointer moved %b to %b", tx_read_gray_last, u_tx_fifo.read_gray));
    end
  end

  // COUNTER TRAFFIC

  // Source events are summed with their time, so that a check can forgive exactly the events
  // in the loss window that the specification allows around a reset.
  typedef struct {
    longint time_ps;
    int     amount;
  } event_t;

  class count_board;
    string  name;
    event_t events[$];
    longint source_total = 0;
    longint delivered = 0;

    function new(string counter_name);
      name = counter_name;
    endfunction

    function void add(int amount);
      if (amount != 0) begin
        events.push_back('{time_ps: $time, amount: amount});
        source_total += amount;
      end
    endfunction

    function void start_trial();
      events = {};
      source_total = 0;
      delivered = 0;
    endfunction

    function void check(bit reset_seen, longint window_start, longint window_end);
      longint forgiven = 0;
      if (reset_seen) begin
        foreach (events[i]) begin
          if (events[i].time_ps >= window_start && events[i].time_ps <= window_end) begin
            forgiven += events[i].amount;
          end
        end
      end
      if (delivered > source_total) begin
        fail($sformatf("%s counter: %0d delivered for %0d events", name, delivered, source_total));
      end
      if (delivered < source_total - forgiven) begin
        fail($sformatf("%s counter: %0d delivered for %0d events, at most %0d may be lost",
                       name, delivered, source_total, forgiven));
      end
    endfunction
  endclass

  localparam int COUNT_BOUND = 80;    // hclk cycles from an event to its register
  localparam int SOURCE_LOSS = 45;    // hclk cycles of events that a source reset can lose
  localparam int AHB_SETTLE  = 8;     // hclk cycles after an AHB reset whose events can be lost

  count_board count_rx_board = new("receive");
  count_board count_core_board = new("core");
  count_board count_tx_board = new("transmit");

  logic rx_rst_last = 1;
  logic core_rst_last = 1;
  logic tx_rst_last = 1;

  always @(posedge rx_clk) begin
    rx_rst_last <= rx_rst;
    count_rx_increment <= 0;
    if (traffic_on && ($urandom_range(99) < 30 || (force_first_access && rx_rst_last && !rx_rst))) begin
      count_rx_increment <= 8'($urandom_range(16, 1));
    end
    if (!rx_rst) begin
      count_rx_board.add(int'(count_rx_increment));
    end
  end

  always @(posedge core_clk) begin
    core_rst_last <= core_rst;
    count_core_increment <= traffic_on && ($urandom_range(99) < 40 || (force_first_access && core_rst_last && !core_rst));
    if (!core_rst) begin
      count_core_board.add(int'(count_core_increment));
    end
  end

  always @(posedge tx_clk) begin
    tx_rst_last <= tx_rst;
    count_tx_increment <= traffic_on && ($urandom_range(99) < 50 || (force_first_access && tx_rst_last && !tx_rst));
    if (!tx_rst) begin
      count_tx_board.add(int'(count_tx_increment));
    end
  end

  // A delta is delivered at the edge where the register file accepts it.
  always @(posedge hclk) begin
    if (count_rx_valid && count_accept[RX_SLOT]) begin
      count_rx_board.delivered += longint'(count_rx_delta);
    end
    if (count_core_valid && count_accept[CORE_SLOT]) begin
      count_core_board.delivered += longint'(count_core_delta);
    end
    if (count_tx_valid && count_accept[TX_SLOT]) begin
      count_tx_board.delivered += longint'(count_tx_delta);
    end
  end

  // AHB TRAFFIC AND CONFIGURATION

  // A write to TX_MAX_BLOCKS of port 0 is followed at once by a read of the same register in
  // its data phase, which must return the written value. The first write after every AHB reset
  // is placed in the first cycle after the reset.
  localparam logic [11:0] MAX_BLOCKS_ADDRESS = 12'h114;

  typedef enum int {BUS_IDLE, BUS_WRITE, BUS_READ, BUS_CHECK} bus_state_t;

  bus_state_t  bus_state = BUS_IDLE;
  logic [10:0] bus_value;
  logic        ahb_hresetn_last = 0;
  int          bus_checks = 0;
  int          bus_first_checks = 0;
  bit          bus_first = 0;

  always @(posedge hclk) begin
    ahb_hresetn_last <= ahb_hresetn;
    if (!ahb_hresetn) begin
      bus_state <= BUS_IDLE;
      ahb_hsel <= 0;
      ahb_htrans <= 0;
      if ($urandom_range(1)) begin
        bus_value <= 11'($urandom);
        bus_state <= BUS_WRITE;
        bus_first <= 1;
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1;
        ahb_haddr <= MAX_BLOCKS_ADDRESS;
      end
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hsel <= 0;
          ahb_htrans <= 0;
          if (traffic_on && $urandom_range(99) < 3) begin
            bus_value <= 11'($urandom);
            bus_state <= BUS_WRITE;
            bus_first <= 0;
            ahb_hsel <= 1;
            ahb_htrans <= 2'b10;
            ahb_hwrite <= 1;
            ahb_haddr <= MAX_BLOCKS_ADDRESS;
          end
        end
        BUS_WRITE: begin
          ahb_hwdata <= {21'd0, bus_value};
          ahb_hwrite <= 0;
          bus_state <= BUS_READ;
        end
        BUS_READ: begin
          ahb_hsel <= 0;
          ahb_htrans <= 0;
          bus_state <= BUS_CHECK;
        end
        default: begin
          bus_checks++;
          if (bus_first) begin
            bus_first_checks++;
          end
          if (ahb_hrdata !== {21'd0, bus_value}) begin
            fail($sformatf("AHB read in the data phase of a write returned %0d, expected %0d", ahb_hrdata, bus_value));
          end
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Every value seen at the destination must be one the source held in the last 100 ns, and a
  // value must arrive within 24 hclk cycles of a change or of the later reset release.
  typedef struct {
    longint      time_ps;
    logic [10:0] value;
  } config_change_t;

  config_change_t config_history[$];
  logic [10:0]    config_source_last = 11'd1130;
  logic [10:0]    config_destination_last = 11'd1130;
  longint         config_settle_from = 0;
  longint         config_worst_ps = 0;
  localparam longint CONFIG_BOUND_PS = 24 * HCLK_PERIOD;

  always @(posedge hclk) begin
    if (max_blocks_ahb[0] !== config_source_last || config_history.size() == 0) begin
      config_history.push_back('{time_ps: $time, value: max_blocks_ahb[0]});
      config_source_last <= max_blocks_ahb[0];
      if (config_history.size() > 64) begin
        void'(config_history.pop_front());
      end
    end
  end

  bit powered_up = 0;

  always @(posedge core_clk) begin
    if (powered_up && max_blocks_core !== config_destination_last) begin
      bit known = (max_blocks_core == 11'd1130 && core_rst);
      foreach (config_history[i]) begin
        if (config_history[i].value == max_blocks_core
            && (i == config_history.size() - 1 || config_history[i + 1].time_ps >= $time - 100000)) begin
          known = 1;
        end
      end
      if (!known) begin
        fail($sformatf("configuration destination took %0d, never held by the source", max_blocks_core));
      end
      config_destination_last <= max_blocks_core;
    end
    if (core_rst || !ahb_hresetn) begin
      config_settle_from = $time;
    end else if (config_history.size() > 0 && config_history[config_history.size() - 1].time_ps > config_settle_from) begin
      config_settle_from = config_history[config_history.size() - 1].time_ps;
    end
    if (max_blocks_core === max_blocks_ahb[0]) begin
      config_settle_from = $time;
    end else if (powered_up && $time - config_settle_from > config_worst_ps) begin
      config_worst_ps = $time - config_settle_from;
      if (config_worst_ps > CONFIG_BOUND_PS) begin
        fail($sformatf("configuration still %0d against %0d after %0d ps",
                       max_blocks_core, max_blocks_ahb[0], config_worst_ps));
      end
    end
  end

  // HANDSHAKE COVERAGE

  // The state of each core side flush machine when a core reset takes effect, and whether the
  // line side had already resumed and written, so the sweep is known to reach every phase.
  int rx_core_reset_in_state[4];
  int tx_core_reset_in_state[8];
  int rx_reset_after_resume = 0;
  int tx_reset_after_resume = 0;
  logic core_rst_seen = 1;

  always @(posedge core_clk) begin
    core_rst_seen <= core_rst;
    if (core_rst && !core_rst_seen && powered_up) begin
      rx_core_reset_in_state[u_rx_fifo.core_state]++;
      tx_core_reset_in_state[u_tx_fifo.core_state]++;
      if (u_rx_fifo.core_state == 2'b01 && !rx_write_flush) begin
        rx_reset_after_resume++;
      end
      if (u_tx_fifo.core_state == 2'b01 && !tx_read_flush) begin
        tx_reset_after_resume++;
      end
    end
  end

  // The request and acknowledge seen on each side when a reset of that side takes effect. Every
  // one of the four phases of each handshake must be hit.
  int count_source_phase[4];      // receive counter, rx reset
  int count_destination_phase[4]; // receive counter, AHB reset
  int count_destination_pending = 0; // receive counter, AHB reset while its delta waits
  int core_count_phase[4];        // core counter, core reset
  int config_source_phase[4];     // configuration, AHB reset
  int config_destination_phase[4];// configuration, core reset
  logic rx_rst_taken = 1;
  logic ahb_rst_taken = 1;

  always @(posedge rx_clk) begin
    rx_rst_taken <= rx_rst;
    if (rx_rst && !rx_rst_taken && powered_up) begin
      count_source_phase[{u_count_rx.request, u_count_rx.acknowledge_seen}]++;
    end
  end

  always @(posedge hclk) begin
    ahb_rst_taken <= ahb_rst;
    if (ahb_rst && !ahb_rst_taken && powered_up) begin
      count_destination_phase[{u_count_rx.request_seen, u_count_rx.acknowledge}]++;
      if (count_rx_valid) begin
        count_destination_pending++;
      end
      config_source_phase[{u_config.request, u_config.acknowledge_seen}]++;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst && !core_rst_seen && powered_up) begin
      core_count_phase[{u_count_core.request, u_count_core.acknowledge_seen}]++;
      config_destination_phase[{u_config.request_seen, u_config.acknowledge}]++;
    end
  end

  function automatic void require_phases(string what, int phases[4]);
    foreach (phases[i]) begin
      if (phases[i] == 0) begin
        fail($sformatf("%s: no reset taken with request and acknowledge %b", what, 2'(i)));
      end
    end
  endfunction

  // CLOCK MONITORS

  bit clock_stop_expected = 0;

  always @(posedge core_clk) begin
    if (!clock_stop_expected && !core_rst && (rx_clock_lost || tx_clock_lost)) begin
      fail("a running line clock was declared lost");
    end
  end

  // WATCHDOG

  // A trial that waits for an event that never comes fails instead of running on.
  longint trial_deadline = 64'd20_000_000;

  always @(posedge core_clk) begin
    if ($time > trial_deadline) begin
      fail("trial did not finish within 20 us");
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  // RESET SEQUENCES

  longint reset_start[4];       // by domain: rx, core, tx, hclk
  longint reset_release[4];
  int     trials = 0;

  function automatic int domain_index(int domain);
    return domain == RX ? 0 : domain == CORE ? 1 : domain == TX ? 2 : 3;
  endfunction

  function automatic int domain_period(int domain);
    return domain == RX ? RX_PERIOD : domain == CORE ? CORE_PERIOD : domain == TX ? TX_PERIOD : HCLK_PERIOD;
  endfunction

  task automatic wait_cycles(int domain, int cycles);
    repeat (cycles) begin
      case (domain)
        RX:      @(posedge rx_clk);
        CORE:    @(posedge core_clk);
        TX:      @(posedge tx_clk);
        default: @(posedge hclk);
      endcase
    end
  endtask

  // Line and core resets are asynchronous and held for 8 cycles of their own clock. The AHB
  // reset is synchronous and held for a single hclk edge.
  task automatic apply_reset(int domain, int phase_ps = -1);
    int index = domain_index(domain);
    if (domain == HCLK) begin
      @(posedge hclk);
      #($urandom_range(HCLK_PERIOD - 200, 100));
      reset_start[index] = $time;
      ahb_hresetn = 0;
      @(posedge hclk);
      #($urandom_range(HCLK_PERIOD - 200, 100));
      ahb_hresetn = 1;
      reset_release[index] = $time;
    end else begin
      if (phase_ps < 0) begin
        #($urandom_range(domain_period(domain) - 1, 1));
      end else begin
        #(phase_ps);
      end
      reset_start[index] = $time;
      case (domain)
        RX:      rx_rst_n = 0;
        CORE:    core_rst_n = 0;
        default: tx_rst_n = 0;
      endcase
      if (domain == CORE) begin
        rx_board.read_reset_start = $time;
      end
      if (domain == TX) begin
        tx_board.read_reset_start = $time;
      end
      wait_cycles(domain, 8);
      #($urandom_range(domain_period(domain) - 1, 1));
      case (domain)
        RX:      rx_rst_n = 1;
        CORE:    core_rst_n = 1;
        default: tx_rst_n = 1;
      endcase
      reset_release[index] = $time;
    end
  endtask

  task automatic apply_resets(int mask);
    fork
      if (mask & RX) apply_reset(RX);
      if (mask & CORE) apply_reset(CORE);
      if (mask & TX) apply_reset(TX);
      if (mask & HCLK) apply_reset(HCLK);
    join
  endtask

  // FLUSH BOUND

  // Both sides must leave the flush within 3 T_reset + 16 (T_write + T_read) of the later raw
  // release of the resets that reach the FIFO.
  longint rx_clear_since = 0;    // time at which both flags of a FIFO last became low
  longint tx_clear_since = 0;
  bit     rx_clear = 0;
  bit     tx_clear = 0;

  always @(rx_write_flush or rx_read_flush) begin
    if (!rx_write_flush && !rx_read_flush && !rx_clear) begin
      rx_clear_since = $time;
    end
    rx_clear = !rx_write_flush && !rx_read_flush;
  end

  always @(tx_write_flush or tx_read_flush) begin
    if (!tx_write_flush && !tx_read_flush && !tx_clear) begin
      tx_clear_since = $time;
    end
    tx_clear = !tx_write_flush && !tx_read_flush;
  end

  // A flush may only follow a reset or a stopped clock, and a reset must flush both sides.
  bit expect_flush = 1;
  bit rx_write_flushed = 0;
  bit rx_read_flushed = 0;
  bit tx_write_flushed = 0;
  bit tx_read_flushed = 0;

  always @(posedge rx_clk) begin
    if (rx_write_flush) begin
      rx_write_flushed = 1;
      if (!expect_flush && !rx_write_flush_last) begin
        fail("receive write side flushed without a reset");
      end
    end
  end

  always @(posedge core_clk) begin
    if (rx_read_flush) begin
      rx_read_flushed = 1;
      if (!expect_flush && !rx_read_flush_last) begin
        fail("receive read side flushed without a reset");
      end
    end
    if (tx_write_flush) begin
      tx_write_flushed = 1;
      if (!expect_flush && !tx_write_flush_last) begin
        fail("transmit write side flushed without a reset");
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_read_flush) begin
      tx_read_flushed = 1;
      if (!expect_flush && !tx_read_flush_last) begin
        fail("transmit read side flushed without a reset");
      end
    end
  end

  longint rx_flush_worst_ps = 0;
  longint tx_flush_worst_ps = 0;
  longint rx_flush_bound_ps = 0;
  longint tx_flush_bound_ps = 0;

  task automatic measure_flush(bit receive, int mask);
    int     later = -1;
    longint later_release = 0;
    longint bound;
    longint elapsed;
    foreach (reset_release[i]) begin
      int domain = 1 << i;
      bit reaches = (domain == CORE) || (receive ? domain == RX : domain == TX);
      if ((mask & domain) && reaches && reset_release[i] >= later_release) begin
        later_release = reset_release[i];
        later = domain;
      end
    end
    if (later < 0) begin
      return;
    end
    bound = 3 * domain_period(later) + 16 * (CORE_PERIOD + (receive ? RX_PERIOD : TX_PERIOD));
    if (receive) begin
      wait (rx_write_flush == 0 && rx_read_flush == 0);
      elapsed = rx_clear_since - later_release;
      if (!rx_write_flushed || !rx_read_flushed) begin
        fail($sformatf("receive FIFO reset without a flush of both sides (write %0d, read %0d)",
                       rx_write_flushed, rx_read_flushed));
      end
    end else begin
      wait (tx_write_flush == 0 && tx_read_flush == 0);
      elapsed = tx_clear_since - later_release;
      if (!tx_write_flushed || !tx_read_flushed) begin
        fail($sformatf("transmit FIFO reset without a flush of both sides (write %0d, read %0d)",
                       tx_write_flushed, tx_read_flushed));
      end
    end
    if (elapsed > bound) begin
      fail($sformatf("%s FIFO left the flush %0d ps after the later release, bound %0d ps (resets %0d)",
                     receive ? "receive" : "transmit", elapsed, bound, mask));
    end
    if (receive && elapsed > rx_flush_worst_ps) begin
      rx_flush_worst_ps = elapsed;
      rx_flush_bound_ps = bound;
    end
    if (!receive && elapsed > tx_flush_worst_ps) begin
      tx_flush_worst_ps = elapsed;
      tx_flush_bound_ps = bound;
    end
  endtask

  // DRAIN

  // Traffic stops, and the FIFOs must empty and leave every flush within 5 us.
  task automatic drain();
    longint quiet_since = $time;
    traffic_on = 0;
    while ($time - quiet_since < 300000) begin
      @(posedge core_clk);
      if (rx_read_fill != 0 || tx_read_fill != 0 || rx_write_flush || rx_read_flush || tx_write_flush || tx_read_flush) begin
        quiet_since = $time;
      end
      if ($time - quiet_since > 5000000) begin
        fail("FIFOs did not drain within 5 us");
        break;
      end
    end
  endtask

  // TRIALS

  localparam int REF_RX_POINTER   = 0;   // a write pointer update of the receive FIFO
  localparam int REF_TX_POINTER   = 1;   // a write pointer update of the transmit FIFO
  localparam int REF_COUNT        = 2;   // a request of the receive counter transfer
  localparam int REF_COUNT_CORE   = 3;   // a request of the core counter transfer
  localparam int REF_CONFIG       = 4;   // a request of the configuration transfer
  localparam int REF_FLUSH        = 5;   // a reset of the far side, so the sweep covers its flush
  localparam int REF_FLUSH_END    = 6;   // the last phase of that flush, once the request has fallen
  localparam int REF_LINE_RESUME  = 7;   // the receive line side resuming, swept in 100 ps steps

  task automatic wait_reference(int reference);
    case (reference)
      REF_RX_POINTER: @(u_rx_fifo.write_gray);
      REF_TX_POINTER: @(u_tx_fifo.write_gray);
      REF_COUNT:      @(posedge u_count_rx.request);
      REF_COUNT_CORE: @(posedge u_count_core.request);
      REF_CONFIG:     @(posedge u_config.request);
      default:        ;
    endcase
  endtask

  function automatic int far_side(int mask);
    return mask == CORE ? (RX | TX) : CORE;
  endfunction

  task automatic run_trial(int mask, int reference, int offset);
    int     sweep_domain = (mask == RX || mask == TX || mask == HCLK) ? mask : CORE;
    longint window_start;
    longint window_end;
    bit     rx_touched;
    bit     core_touched;
    bit     tx_touched;
    bit     ahb_touched;
    trials++;
    trial_name = $sformatf("trial %0d (resets %0d, reference %0d, offset %0d)", trials, mask, reference, offset);
    trial_deadline = $time + 20_000_000;

    count_rx_board.start_trial();
    count_core_board.start_trial();
    count_tx_board.start_trial();
    expect_flush = 0;
    traffic_on = 1;
    #($urandom_range(300000, 50000));
    foreach (reset_start[i]) begin
      reset_start[i] = 0;
      reset_release[i] = 0;
    end
    rx_write_flushed = 0;
    rx_read_flushed = 0;
    tx_write_flushed = 0;
    tx_read_flushed = 0;
    expect_flush = ((mask | (reference >= REF_FLUSH ? far_side(mask) : 0)) & (RX | CORE | TX)) != 0;

    if (reference == REF_FLUSH) begin
      fork
        apply_resets(far_side(mask));
        begin
          wait_cycles(sweep_domain, offset);
          apply_resets(mask);
        end
      join
    end else if (reference == REF_FLUSH_END) begin
      fork
        apply_resets(far_side(mask));
        begin
          if (mask == TX) begin
            wait (u_tx_fifo.core_state == 2'b01);
          end else begin
            wait (u_rx_fifo.core_state == 2'b01);
          end
          wait_cycles(sweep_domain, offset);
          apply_resets(mask);
        end
      join
    end else if (reference == REF_LINE_RESUME) begin
      fork
        apply_resets(RX);
        begin
          wait (rx_write_flush == 1);
          wait (rx_write_flush == 0);
          apply_reset(CORE, 100 * offset + 1);
        end
      join
    end else begin
      wait_reference(reference);
      wait_cycles(sweep_domain, offset);
      apply_resets(mask);
    end

    fork
      measure_flush(1, reference >= REF_FLUSH ? mask | far_side(mask) : mask);
      measure_flush(0, reference >= REF_FLUSH ? mask | far_side(mask) : mask);
      #($urandom_range(400000, 200000));
    join
    expect_flush = 0;
    drain();

    rx_board.check_drained();
    tx_board.check_drained();
    if (rx_read_fill != 0 || tx_read_fill != 0 || tx_write_free != 10'd768) begin
      fail($sformatf("FIFOs not empty after draining: receive fill %0d, transmit fill %0d, free %0d",
                     rx_read_fill, tx_read_fill, tx_write_free));
    end
    if (rx_write_flush || rx_read_flush || tx_write_flush || tx_read_flush) begin
      fail("a FIFO is still flushing after the trial");
    end
    if (max_blocks_core !== max_blocks_ahb[0]) begin
      fail($sformatf("configuration %0d at the core against %0d at the source", max_blocks_core, max_blocks_ahb[0]));
    end

    // Events may be lost from 45 hclk cycles before a source reset, or 80 before an AHB reset,
    // to 10 ns after a source release or 8 hclk cycles after an AHB release.
    window_start = 64'h7fffffffffffffff;
    window_end = 0;
    foreach (reset_start[i]) begin
      if (reset_release[i] != 0) begin
        longint lead = (i == 3 ? COUNT_BOUND : SOURCE_LOSS) * HCLK_PERIOD;
        longint tail = (i == 3 ? AHB_SETTLE : 4) * HCLK_PERIOD;
        window_start = reset_start[i] - lead < window_start ? reset_start[i] - lead : window_start;
        window_end = reset_release[i] + tail > window_end ? reset_release[i] + tail : window_end;
      end
    end
    rx_touched = reset_release[0] != 0;
    core_touched = reset_release[1] != 0;
    tx_touched = reset_release[2] != 0;
    ahb_touched = reset_release[3] != 0;
    count_rx_board.check(rx_touched || ahb_touched, window_start, window_end);
    count_core_board.check(core_touched || ahb_touched, window_start, window_end);
    count_tx_board.check(tx_touched || ahb_touched, window_start, window_end);
  endtask

  // A line clock stops, either in traffic or a number of its cycles into the flush of a core
  // reset, and a core reset follows during the outage. The core side must finish its flush
  // alone, and the line side must rejoin once its clock runs again.
  longint alone_worst_ps = 0;
  longint rejoin_worst_ps = 0;
  longint return_worst_ps = 0;

  task automatic stop_line_clock(bit receive);
    if (receive) begin
      rx_running = 0;
    end else begin
      tx_running = 0;
    end
  endtask

  task automatic run_clock_stop(bit receive, bit in_flush, int offset);
    longint declared;
    longint restart;
    longint elapsed;
    trials++;
    trial_name = $sformatf("trial %0d (%s clock stopped, %s, offset %0d)", trials, receive ? "receive" : "transmit",
                           in_flush ? "in a flush" : "in traffic", offset);
    trial_deadline = $time + 20_000_000;
    traffic_on = 1;
    tx_slow_reader = !receive;
    #($urandom_range(300000, 100000));
    clock_stop_expected = 1;
    expect_flush = 1;
    if (in_flush) begin
      fork
        apply_reset(CORE);
        begin
          wait_cycles(receive ? RX : TX, offset);
          stop_line_clock(receive);
        end
      join
    end else begin
      stop_line_clock(receive);
    end
    if (receive) begin
      wait (rx_clock_lost == 1);
    end else begin
      wait (tx_clock_lost == 1);
    end
    declared = $time;
    if (in_flush) begin
      if (receive) begin
        wait (rx_read_flush == 0);
      end else begin
        wait (tx_write_flush == 0);
      end
      elapsed = $time - (reset_release[1] > declared ? reset_release[1] : declared);
      if (elapsed > alone_worst_ps) begin
        alone_worst_ps = elapsed;
      end
      if (elapsed > 16 * CORE_PERIOD) begin
        fail($sformatf("core side finished its flush alone after %0d ps", elapsed));
      end
    end
    wait_cycles(CORE, offset);
    apply_reset(CORE);

    // The core reset clears the monitor, which then declares the loss again.
    if (receive) begin
      wait (rx_clock_lost == 1);
    end else begin
      wait (tx_clock_lost == 1);
    end
    declared = $time;
    if (receive) begin
      wait (rx_read_flush == 0);
    end else begin
      wait (tx_write_flush == 0);
    end
    elapsed = $time - (reset_release[1] > declared ? reset_release[1] : declared);
    if (elapsed > alone_worst_ps) begin
      alone_worst_ps = elapsed;
    end
    if (elapsed > 16 * CORE_PERIOD) begin
      fail($sformatf("core side finished its flush alone after %0d ps", elapsed));
    end
    #($urandom_range(200000, 50000));
    restart = $time;
    if (receive) begin
      rx_running = 1;
      wait (rx_clock_lost == 0);
    end else begin
      tx_flush_deferred = u_tx_fifo.core_state == 3'b010;
      if (tx_flush_deferred) begin
        tx_board.enter_read_flush(tx_write_flush_entry);
        tx_rejoin_run = tx_board.run_start.size() - 1;
        tx_in_flight = u_tx_fifo.read_pending + (u_tx_fifo.read_done & ~u_tx_fifo.line_hold);
        tx_in_flight_edges = 2;
      end
      tx_running = 1;
      wait (tx_clock_lost == 0);
    end
    if ($time - restart > return_worst_ps) begin
      return_worst_ps = $time - restart;
    end
    wait_cycles(CORE, 4);
    if (receive) begin
      wait (rx_write_flush == 0 && rx_read_flush == 0);
    end else begin
      wait (tx_write_flush == 0 && tx_read_flush == 0);
    end
    elapsed = $time - restart;
    if (elapsed > rejoin_worst_ps) begin
      rejoin_worst_ps = elapsed;
    end
    if (elapsed > 16 * (CORE_PERIOD + (receive ? RX_PERIOD : TX_PERIOD))) begin
      fail($sformatf("FIFO left the flush %0d ps after its line clock returned", elapsed));
    end
    clock_stop_expected = 0;
    tx_flush_deferred = 0;
    expect_flush = 0;
    tx_slow_reader = 0;
    #($urandom_range(300000, 100000));
    drain();
    if (tx_rejoin_run >= 0) begin
      fail("no word was read after the transmit clock returned");
      tx_rejoin_run = -1;
    end
    rx_board.check_drained();
    tx_board.check_drained();
  endtask

  // SEQUENCE

  int masks[8] = '{RX, CORE, TX, HCLK, RX | CORE, CORE | TX, CORE | HCLK, RX | CORE | TX | HCLK};
  int sweep_cycles[8] = '{6, 6, 48, 64, 24, 44, 12, 40};

  initial begin
    #20000;
    apply_resets(RX | CORE | TX | HCLK);
    #100000;
    powered_up = 1;
    expect_flush = 0;

    // Fill the transmit FIFO once and run it through its wrap
    traffic_on = 1;
    tx_slow_reader = 1;
    #4000000;
    tx_slow_reader = 0;
    #1000000;
    drain();
    tx_board.check_drained();
    rx_board.check_drained();

    foreach (masks[m]) begin
      for (int reference = 0; reference < 8; reference++) begin
        if (reference >= REF_FLUSH && masks[m] != RX && masks[m] != CORE && masks[m] != TX && masks[m] != HCLK) begin
          continue;
        end
        if ((reference == REF_FLUSH_END && masks[m] == HCLK) || (reference == REF_LINE_RESUME && masks[m] != CORE)) begin
          continue;
        end
        for (int offset = 0; offset < sweep_cycles[reference]; offset++) begin
          run_trial(masks[m], reference, offset);
        end
      end
    end

    for (int offset = 0; offset < 8; offset++) begin
      run_clock_stop(1, 0, offset * 3);
      run_clock_stop(0, 0, offset * 3);
    end
    for (int offset = 0; offset < 24; offset++) begin
      run_clock_stop(1, 1, offset);
      run_clock_stop(0, 1, offset);
    end

    if (tx_wraps == 0) begin
      fail("the transmit write pointer never wrapped");
    end
    require_phases("receive counter source", count_source_phase);
    require_phases("receive counter destination", count_destination_phase);
    if (count_destination_pending == 0) begin
      fail("no AHB reset taken while a receive counter delta waited for the register file");
    end
    require_phases("core counter source", core_count_phase);
    require_phases("configuration source", config_source_phase);
    require_phases("configuration destination", config_destination_phase);
    for (int state = 0; state < 4; state++) begin
      if (rx_core_reset_in_state[state] == 0 || tx_core_reset_in_state[state] == 0) begin
        fail($sformatf("no core reset taken in flush state %b", 2'(state)));
      end
    end
    if (bus_first_checks == 0) begin
      fail("no AHB access was made in the first cycle after an AHB reset");
    end

    $display("reset bench seed %0d: %0d trials, %0d and %0d FIFO words read, %0d AHB checks (%0d first after reset)",
             seed, trials, rx_board.words_read, tx_board.words_read, bus_checks, bus_first_checks);
    $display("transmit pointer wraps: %0d", tx_wraps);
    $display("flush: receive worst %0d ps (bound %0d ps), transmit worst %0d ps (bound %0d ps)",
             rx_flush_worst_ps, rx_flush_bound_ps, tx_flush_worst_ps, tx_flush_bound_ps);
    $display("stopped line clock: core side alone worst %0d ps, rejoin worst %0d ps, %0d first words checked after a return, %0d words in flight at the stop",
             alone_worst_ps, rejoin_worst_ps, tx_rejoin_checks, tx_in_flight_words);
    if (tx_rejoin_checks == 0) begin
      fail("no first word was checked after the transmit clock returned");
    end
    $display("configuration worst delivery %0d ps (bound %0d ps)", config_worst_ps, CONFIG_BOUND_PS);
    $display("core resets taken in run, wait low, alone, wait high: receive %0d %0d %0d %0d, transmit %0d %0d %0d %0d",
             rx_core_reset_in_state[0], rx_core_reset_in_state[1], rx_core_reset_in_state[2], rx_core_reset_in_state[3],
             tx_core_reset_in_state[0], tx_core_reset_in_state[1], tx_core_reset_in_state[2], tx_core_reset_in_state[3]);
    $display("core resets after the line side resumed: receive %0d, transmit %0d", rx_reset_after_resume, tx_reset_after_resume);
    $display("resets in handshake phases 00 01 10 11: receive counter source %0d %0d %0d %0d, destination %0d %0d %0d %0d",
             count_source_phase[0], count_source_phase[1], count_source_phase[2], count_source_phase[3],
             count_destination_phase[0], count_destination_phase[1], count_destination_phase[2], count_destination_phase[3]);
    $display("AHB resets while a receive counter delta waited: %0d", count_destination_pending);
    $display("resets in handshake phases 00 01 10 11: core counter source %0d %0d %0d %0d",
             core_count_phase[0], core_count_phase[1], core_count_phase[2], core_count_phase[3]);
    $display("resets in handshake phases 00 01 10 11: configuration source %0d %0d %0d %0d, destination %0d %0d %0d %0d",
             config_source_phase[0], config_source_phase[1], config_source_phase[2], config_source_phase[3],
             config_destination_phase[0], config_destination_phase[1], config_destination_phase[2], config_destination_phase[3]);
    $display("clock loss cleared at worst %0d ps after the line clock returned", return_worst_ps);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
