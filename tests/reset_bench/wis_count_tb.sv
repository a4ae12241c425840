`timescale 1ps / 1ps

module wis_count_tb;

  localparam int HCLK_PERIOD = 2500;
  localparam int COUNTERS    = 15;
  localparam int SLOTS       = 2 * COUNTERS;
  localparam int COUNT_BOUND = 80;     // hclk cycles from an event to its register

  // CLOCKS

  logic  src_clk = 0;
  logic  hclk = 0;
  int    seed = 1;
  int    source_period = 1607;
  string test_case = "traffic";
  int    source_start_ps = 0;     // a source clock that starts late stays low until then

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("source_period=%d", source_period)) begin
      source_period = 1607;
    end
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "traffic";
    end
    void'($urandom(seed));
    if (test_case == "late_source") begin
      source_start_ps = $urandom_range(3_000_000, 1_000_000);
    end
  end

  // Both clocks start after the plusargs have been read
  initial begin
    #1;
    if (source_start_ps > 0) begin
      #(source_start_ps);
    end
    #($urandom_range(source_period - 1));
    forever begin
      #(source_period / 2) src_clk = 1;
      #(source_period - source_period / 2) src_clk = 0;
    end
  end

  longint hclk_edge = 0;   // time of the last rising edge

  initial begin
    #1;
    #($urandom_range(HCLK_PERIOD - 1));
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1;
      hclk_edge = $time;
      #(HCLK_PERIOD / 2) hclk = 0;
    end
  end

  // DESIGN UNDER TEST

  // Thirty transfers with the widths of the block's counters, all on one source clock so that a
  // burst can make every one of them pending at the same edge.
  logic              source_reset_n = 0;
  logic              src_rst;
  logic              source_reset_seen;
  logic              ahb_rst = 1;
  logic              ahb_settling;
  logic              count_rst;
  logic [SLOTS-1:0][7:0]  increment = '0;
  logic [SLOTS-1:0]       count_valid;
  logic [SLOTS-1:0][15:0] count_delta;
  logic [SLOTS-1:0]       count_accept;
  logic [SLOTS-1:0]       source_request;
  logic [SLOTS-1:0]       source_counting;

  function automatic int increment_width(int counter);
    return counter == 1 ? 8 : (counter == 0 || counter == 2) ? 4 : 1;
  endfunction

  function automatic int accumulator_width(int counter);
    return counter == 1 ? 11 : counter < 6 ? 4 : 8;
  endfunction

  // Largest amount one source cycle can add (B1 and B3 8 bits, B2 16 bits of a word)
  function automatic int largest_increment(int counter);
    return counter == 1 ? 16 : (counter == 0 || counter == 2) ? 8 : 1;
  endfunction

  // As in the block, the source reset pin reaches the source side through a two-stage synchronizer
  // and the hclk side through a four-stage one.
  wis_reset_sync #(.STAGES(2)) u_source_reset_sync (
    .clk        (src_clk),
    .reset_n_in (source_reset_n),
    .rst        (src_rst)
  );

  wis_reset_sync #(.STAGES(4)) u_source_reset_seen (
    .clk        (hclk),
    .reset_n_in (source_reset_n),
    .rst        (source_reset_seen)
  );

  // The hclk sides stay in reset while the register file settles
  assign count_rst = ahb_rst | ahb_settling;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    localparam int COUNTER = slot % COUNTERS;
    localparam int INC_WIDTH = increment_width(COUNTER);
    localparam int ACC_WIDTH = accumulator_width(COUNTER);

    logic [ACC_WIDTH-1:0] delta;

    wis_count_xfer #(.INC_WIDTH(INC_WIDTH), .ACC_WIDTH(ACC_WIDTH)) u_xfer (
      .src_clk         (src_clk),
      .src_rst         (src_rst),
      .src_increment   (increment[slot][INC_WIDTH-1:0]),
      .dst_clk         (hclk),
      .dst_rst         (count_rst),
`ifndef COUNT_XFER_WITHOUT_SOURCE_RESET
      .dst_src_reset   (source_reset_seen),
`endif
      .dst_delta       (delta),
      .dst_delta_valid (count_valid[slot]),
      .dst_accept      (count_accept[slot])
    );

    assign count_delta[slot] = 16'(delta);

    // Power-up state, shown only
    assign source_request[slot] = u_xfer.request;
    assign source_counting[slot] = u_xfer.accumulator != '0;

    // Worst power-up state of a source whose clock has not started. Every accumulator and hold
    // register holds a count, and every other transfer has its request up.
    initial begin
      if ($test$plusargs("power_up=worst")) begin
        u_xfer.request = 1'(slot % 2);
        u_xfer.accumulator = ACC_WIDTH'(slot % 3 + 1);
        u_xfer.hold = ACC_WIDTH'(slot % 5 + 1);
      end
    end
  end

  // The source's reset synchronizer powers up released, so the source side runs its power-up state
  // for two edges before its reset acts.
  initial begin
    if ($test$plusargs("power_up=worst")) begin
      u_source_reset_sync.stage[0].value = 1'b1;
      u_source_reset_sync.stage[1].value = 1'b1;
    end
  end

  logic        ahb_hsel = 0;
  logic        ahb_hwrite = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [1:0][8:0]  start_fill;
  logic [1:0][10:0] max_blocks;
  logic [1:0][9:0]  admit_blocks;
  logic [1:0][9:0]  target_fill;

  wis_regs u_regs (
    .clk (hclk), .rst (ahb_rst),
    .ahb_hsel (ahb_hsel), .ahb_hwrite (ahb_hwrite), .ahb_hready (1'b1), .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans), .ahb_hwdata ('0), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp), .ahb_irq (ahb_irq), .settling (ahb_settling), .alarm ('0),
    .count_valid (count_valid), .count_delta (count_delta), .count_accept (count_accept),
    .rx_start_fill (start_fill), .tx_max_blocks (max_blocks), .tx_admit_blocks (admit_blocks),
    .tx_target_fill (target_fill)
  );

  // ERRORS

  int    errors = 0;
  string step = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL at %0t ps in %s: %s", $time, step, message);
    end
  endfunction

  function automatic logic [11:0] slot_address(int slot);
    return 12'(32'h100 * (slot / COUNTERS + 1) + 32'h20 + 4 * (slot % COUNTERS));
  endfunction

  function automatic string slot_name(int slot);
    return $sformatf("port %0d counter %0d", slot / COUNTERS, slot % COUNTERS);
  endfunction

  // SCOREBOARD

  // Every event is kept with its time and the running total that it completes, in a ring of
  // EVENTS entries per slot. The running total accepted by the register file must pass it within
  // the bound.
  localparam int EVENTS = 1024;

  longint event_time [SLOTS][EVENTS];
  longint event_sum [SLOTS][EVENTS];
  int     event_first [SLOTS];
  int     event_count [SLOTS];
  longint event_total [SLOTS];
  longint accepted_total [SLOTS];
  longint read_total [SLOTS];
  longint worst_latency_ps = 0;
  int     largest_b2_delta = 0;
  bit     traffic_on = 0;

  always @(posedge src_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (increment[slot] != 0) begin
        event_total[slot] += longint'(increment[slot]);
        if (event_count[slot] == EVENTS) begin
          fail($sformatf("%s: more than %0d events outstanding", slot_name(slot), EVENTS));
        end else begin
          event_time[slot][(event_first[slot] + event_count[slot]) % EVENTS] = $time;
          event_sum[slot][(event_first[slot] + event_count[slot]) % EVENTS] = event_total[slot];
          event_count[slot]++;
        end
      end
    end
  end

  function automatic void drop_event(int slot);
    event_first[slot] = (event_first[slot] + 1) % EVENTS;
    event_count[slot]--;
  endfunction

  // A delta offered at power-up, while the hclk sides are in reset, is not taken.
  always @(posedge hclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (count_valid[slot] && count_accept[slot] && !count_rst) begin
        accepted_total[slot] += longint'(count_delta[slot]);
        if (slot % COUNTERS == 1 && int'(count_delta[slot]) > largest_b2_delta) begin
          largest_b2_delta = int'(count_delta[slot]);
        end
        if (accepted_total[slot] > event_total[slot]) begin
          fail($sformatf("%s accepted %0d for %0d events", slot_name(slot), accepted_total[slot], event_total[slot]));
        end
        while (event_count[slot] > 0 && event_sum[slot][event_first[slot]] <= accepted_total[slot]) begin
          if ($time - event_time[slot][event_first[slot]] > worst_latency_ps) begin
            worst_latency_ps = $time - event_time[slot][event_first[slot]];
          end
          drop_event(slot);
        end
      end
      if (event_count[slot] > 0 && $time - event_time[slot][event_first[slot]] > COUNT_BOUND * HCLK_PERIOD) begin
        fail($sformatf("%s: event of %0d ps ago not yet in its register", slot_name(slot),
                       $time - event_time[slot][event_first[slot]]));
        drop_event(slot);
      end
    end
  end

  // SOURCE EVENTS

  // The bench drives increments 100 ps after a source edge, and the transfer takes them at the next.
  task automatic set_increment(int slot, int amount);
    @(posedge src_clk);
    #100;
    increment[slot] = 8'(amount);
  endtask

  task automatic set_increment_all(logic [SLOTS-1:0][7:0] amounts);
    @(posedge src_clk);
    #100;
    increment = amounts;
  endtask

  // AHB READS

  // Inputs change 200 ps after the edge. A read's address phase is the cycle in which it is
  // driven, and HRDATA is taken in the data phase that follows.
  task automatic drive_read(logic [11:0] address);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = address;
  endtask

  task automatic drive_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  task automatic next_cycle();
    @(posedge hclk);
    #200;
  endtask

  int reads_at_write = 0;

  task automatic read_counter(int slot, output logic [31:0] value);
    drive_read(slot_address(slot));
    if (count_valid[slot] && count_accept[slot]) begin
      reads_at_write++;
    end
    next_cycle();
    drive_idle();
    value = ahb_hrdata;
    read_total[slot] += longint'(value);
  endtask

  task automatic settle();
    repeat (COUNT_BOUND + 4) next_cycle();
  endtask

  // Reads every counter and compares the sum of all reads with the events.
  task automatic check_totals(string what);
    logic [31:0] value;
    settle();
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_counter(slot, value);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_total[slot] != event_total[slot]) begin
        fail($sformatf("%s: %s reads add up to %0d for %0d events", what, slot_name(slot), read_total[slot],
                       event_total[slot]));
      end
    end
  endtask

  // RANDOM TRAFFIC

  // Every counter at its highest plausible rate. Counters with 4-bit accumulators take one
  // event per frame in the block, so here 200 to 400 source cycles apart. B2 comes in runs of
  // 96 words with up to 16 errors each, half of the runs with every bit in error.
  int b2_run [SLOTS];
  bit b2_full [SLOTS];
  int rare_wait [SLOTS];

  always @(posedge src_clk) begin
    if (traffic_on) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int counter;
        counter = slot % COUNTERS;
        increment[slot] <= '0;
        if (counter == 1) begin
          if (b2_run[slot] > 0) begin
            b2_run[slot] <= b2_run[slot] - 1;
            increment[slot] <= 8'(b2_full[slot] ? 16 : $urandom_range(16));
          end else if ($urandom_range(299) == 0) begin
            b2_run[slot] <= 96;
            b2_full[slot] <= 1'($urandom_range(1));
          end
        end else if (counter < 6) begin
          if (rare_wait[slot] > 0) begin
            rare_wait[slot] <= rare_wait[slot] - 1;
          end else begin
            rare_wait[slot] <= $urandom_range(400, 200);
            increment[slot] <= 8'($urandom_range(largest_increment(counter), 1));
          end
        end else if ($urandom_range(99) < 60) begin
          increment[slot] <= 8'd1;
        end
      end
    end
  end

  task automatic random_reads(int cycles);
    logic [31:0] value;
    repeat (cycles) begin
      if ($urandom_range(99) < 20) begin
        read_counter($urandom_range(SLOTS - 1), value);
      end else begin
        next_cycle();
      end
    end
  endtask

  // BURST

  // Every counter gets one increment at the same source edge. The requests then rise together,
  // placed clear of an hclk edge, so all thirty deltas become pending at one edge and must be
  // written one per cycle within 30 cycles.
  task automatic burst();
    longint phase;
    int     pending_edge = -1;
    int     edge_count = 0;
    int     accept_edge [SLOTS];
    int     accepts_per_edge [64];
    logic [SLOTS-1:0] seen;

    foreach (accept_edge[slot]) accept_edge[slot] = -1;
    foreach (accepts_per_edge[n]) accepts_per_edge[n] = 0;

    // The increment set after this edge is taken at the next, and the requests rise one edge
    // later.
    do begin
      @(posedge src_clk);
      phase = ($time + 2 * source_period - hclk_edge) % HCLK_PERIOD;
    end while (phase < 400 || phase > HCLK_PERIOD - 400);
    #100;
    for (int slot = 0; slot < SLOTS; slot++) begin
      increment[slot] = 8'($urandom_range(largest_increment(slot % COUNTERS), 1));
    end
    set_increment_all('0);

    seen = '0;
    while (edge_count < 64) begin
      @(posedge hclk);
      #1;
      if (pending_edge < 0 && count_valid != '0) begin
        pending_edge = edge_count;
        if (count_valid != '1) begin
          fail($sformatf("burst: only %0d of 30 deltas pending at the first edge", $countones(count_valid)));
        end
      end
      edge_count++;
      if (pending_edge >= 0) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (count_accept[slot] && count_valid[slot]) begin
            if (seen[slot]) begin
              fail($sformatf("burst: %s granted twice", slot_name(slot)));
            end
            seen[slot] = 1;
            accept_edge[slot] = edge_count - pending_edge;
            accepts_per_edge[edge_count - pending_edge]++;
          end
        end
      end
    end
    // A grant in cycle n is written at the edge that ends it.
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (accept_edge[slot] < 2 || accept_edge[slot] > 31) begin
        fail($sformatf("burst: %s written %0d edges after it was pending", slot_name(slot), accept_edge[slot]));
      end
    end
    for (int n = 2; n <= 31; n++) begin
      if (accepts_per_edge[n] != 1) begin
        fail($sformatf("burst: %0d deltas written at edge %0d", accepts_per_edge[n], n));
      end
    end
    #200;
  endtask

  // READ AT THE WRITE

  // A counter holds a known value, and a new delta arrives. The read's address phase is placed
  // from one cycle before to two cycles after the edge that writes the delta. A read at or
  // before that edge returns the old value and leaves the delta, a later one returns both.
  task automatic read_at_write(int slot, int offset);
    logic [31:0] first;
    logic [31:0] second;
    int          old_value = $urandom_range(1000, 1);
    int          delta = $urandom_range(largest_increment(slot % COUNTERS), 1);
    bit          granted;

    step = $sformatf("read %0d cycles from the write of %s", offset, slot_name(slot));
    read_counter(slot, first);
    repeat (old_value) begin
      set_increment(slot, 1);
    end
    set_increment(slot, 0);
    settle();

    set_increment(slot, delta);
    set_increment(slot, 0);

    // Pending at edge E, granted in the next cycle, written at E + 2.
    do begin
      next_cycle();
    end while (!count_valid[slot]);
    repeat (offset + 1) begin
      next_cycle();
    end
    granted = count_accept[slot];
    drive_read(slot_address(slot));
    next_cycle();
    drive_idle();
    first = ahb_hrdata;
    read_total[slot] += longint'(first);
    if (offset == 0 && !granted) begin
      fail("the delta was not written at the edge of the read");
    end
    repeat (2) next_cycle();
    read_counter(slot, second);

    if (offset <= 0 && (first != 32'(old_value) || second != 32'(delta))) begin
      fail($sformatf("reads returned %0d then %0d, expected %0d then %0d", first, second, old_value, delta));
    end
    if (offset > 0 && (first != 32'(old_value + delta) || second != 0)) begin
      fail($sformatf("reads returned %0d then %0d, expected %0d then 0", first, second, old_value + delta));
    end
  endtask

  // SATURATION

  // The count is set near all ones, which events alone would take hours to reach, and its
  // cleared flag is dropped with it.
  task automatic saturate(int slot, logic [31:0] start, int delta, logic [31:0] expected);
    logic [31:0] value;
    step = $sformatf("saturation of %s from %08h plus %0d", slot_name(slot), start, delta);
    u_regs.counter[slot / COUNTERS][slot % COUNTERS] = start;
    u_regs.cleared[slot / COUNTERS][slot % COUNTERS] = 1'b0;
    set_increment(slot, delta);
    set_increment(slot, 0);
    settle();
    read_counter(slot, value);
    if (value != expected) begin
      fail($sformatf("read %08h, expected %08h", value, expected));
    end
  endtask

  // SEQUENCE

  function automatic void restart_totals();
    foreach (read_total[slot]) begin
      read_total[slot] = 0;
      event_total[slot] = 0;
      accepted_total[slot] = 0;
      event_count[slot] = 0;
      event_first[slot] = 0;
    end
  endfunction

  // LATE SOURCE CLOCK

  // Power-up with the source clock stopped low and both resets asserted. ahb_rst is released
  // after one hclk edge. The source clock starts 1 to 3 us later, and its reset pin is released
  // after 8 to 12 of its edges. The source's power-up state must add no count, and transfers must
  // work once the source has left reset.
  task automatic late_source();
    int               edges = $urandom_range(12, 8);
    longint           released;
    int               requests_up = 0;
    int               counts_held = 0;
    string            power_up = "random";
    logic [SLOTS-1:0][7:0] amounts;

    step = "late source clock";
    if ($test$plusargs("power_up=worst")) begin
      power_up = "worst";
    end
    restart_totals();
    @(posedge hclk);
    #200;
    ahb_rst = 0;

    for (int slot = 0; slot < SLOTS; slot++) begin
      requests_up += int'(source_request[slot]);
      counts_held += int'(source_counting[slot]);
    end
    repeat (edges) @(posedge src_clk);
    #100;
    source_reset_n = 1;
    released = $time;
    $display("late source, %s power-up: clock started at %0d ps with %0d requests up and %0d accumulators not zero, reset released at %0d ps after %0d edges",
             power_up, source_start_ps, requests_up, counts_held, released, edges);

    // 2 us after the release
    repeat (800) next_cycle();
    check_totals("2 us after the late source's reset");

    step = "events after the late start";
    restart_totals();
    for (int slot = 0; slot < SLOTS; slot++) begin
      amounts[slot] = 8'($urandom_range(largest_increment(slot % COUNTERS), 1));
    end
    set_increment_all(amounts);
    set_increment_all('0);
    check_totals("after one event on every counter");
  endtask

  initial begin
    #1;
    if (test_case == "late_source") begin
      late_source();
      finish_case();
    end
    repeat (4) @(posedge src_clk);
    source_reset_n = 1;
    wait (!src_rst && !source_reset_seen);
    @(posedge hclk);
    #200;
    ahb_rst = 0;
    do begin
      next_cycle();
    end while (ahb_settling);

    step = "burst";
    burst();
    check_totals("after the burst");

    restart_totals();
    for (int offset = -1; offset <= 2; offset++) begin
      read_at_write(1, offset);
      read_at_write(COUNTERS + 14, offset);
    end
    check_totals("after the reads at a write");

    saturate(COUNTERS + 6, 32'hFFFF_FFFE, 1, 32'hFFFF_FFFF);
    saturate(8, 32'hFFFF_FFFF, 1, 32'hFFFF_FFFF);
    saturate(9, 32'h7FFF_FFFF, 1, 32'h8000_0000);
    saturate(1, 32'hFFFF_FFF0, 16, 32'hFFFF_FFFF);
    saturate(COUNTERS + 1, 32'hFFFF_FFF8, 9, 32'hFFFF_FFFF);

    step = "random traffic";
    restart_totals();
    traffic_on = 1;
    random_reads(40000);
    traffic_on = 0;
    set_increment_all('0);
    check_totals("after random traffic");

    $display("count bench seed %0d, source period %0d ps: worst event to register %0d ps (%0.1f hclk cycles, bound %0d)",
             seed, source_period, worst_latency_ps, real'(worst_latency_ps) / HCLK_PERIOD, COUNT_BOUND);
    $display("reads in the cycle of their counter's write: %0d", reads_at_write);
    $display("largest B2 delta: %0d", largest_b2_delta);
    finish_case();
  end

  task automatic finish_case();
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

endmodule
