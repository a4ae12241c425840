`timescale 1ns / 1fs

`include "wis_tb_pkg.sv"
`include "wis_tb_sonet_source.sv"
`include "wis_tb_sonet_sink.sv"
`include "wis_tb_map_source.sv"
`include "wis_tb_map_sink.sv"
`include "wis_tb_ahb.sv"

module repair_resets_tb #(
  parameter int IDLE_STAGE_DEPTH = 4
);
  import wis_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_STATUS = 12'h004;
  localparam logic [11:0] ALARM = 12'h00;
  localparam logic [11:0] ALARM_LATCH = 12'h04;
  localparam logic [11:0] B1_ERRORS = 12'h20;
  localparam logic [11:0] TX_IDLES_INSERTED = 12'h58;
  localparam logic [31:0] ID_VALUE = 32'h4F57_0001;

  localparam int LOS = 0;
  localparam int OOF = 1;
  localparam int LOP_P = 3;
  localparam int NO_LOCK = 5;
  localparam int TX_LOST = 6;
  localparam logic [6:0] UNFRAMED = 7'(1 << OOF | 1 << LOP_P | 1 << NO_LOCK);

  localparam string COUNTER_NAMES [15] = '{"B1_ERRORS", "B2_ERRORS", "B3_ERRORS", "POINTER_INCREMENTS",
    "POINTER_DECREMENTS", "POINTER_NEW_DATA", "RX_FRAMES_DROPPED", "RX_FRAMES_ERRORED", "TX_FRAMES_DROPPED",
    "TX_FRAMES_CUT", "RX_FIFO_OVERFLOWS", "TX_FIFO_UNDERFLOWS", "RX_IDLES_INSERTED", "TX_IDLES_DELETED",
    "TX_IDLES_INSERTED"};

  // RESULTS
  int unsigned failures = 0;
  string test_name;
  logic [31:0] seed = 1;
  logic [31:0] random_count = 0;

  function automatic void report(string message);
    failures++;
    if (failures <= 60)
      $display("FAIL: %s (%0.1f ns)", message, $realtime);
  endfunction

  function automatic logic [31:0] bench_random();
    random_count++;
    return mix(seed * 32'h9E37_79B9 ^ random_count);
  endfunction

  function automatic real random_between(real low, real high);
    return low + (high - low) * real'(bench_random() % 10001) / 10000.0;
  endfunction

  // CLOCKS
  real core_period = 1.0;
  real rx0_period = 1.60748;
  real rx1_period = 1.60754;
  real tx_period = 1.60751;
  real hclk_period = 2.5;
  bit tx_running = 1;
  bit rx0_running = 1;
  bit rx1_running = 1;

  logic core_clk = 0;
  logic rx_clk0 = 0;
  logic rx_clk1 = 0;
  logic tx_clk = 0;
  logic hclk = 0;

  // A stopped line clock halts low.
  initial begin
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #0.137;
        forever begin
          #(rx0_period / 2);
          if (rx0_running || rx_clk0)
            rx_clk0 = ~rx_clk0;
          else
            wait (rx0_running);
        end
      end
      begin
        #0.911;
        forever begin
          #(rx1_period / 2);
          if (rx1_running || rx_clk1)
            rx_clk1 = ~rx_clk1;
          else
            wait (rx1_running);
        end
      end
      begin
        #0.523;
        forever begin
          #(tx_period / 2);
          if (tx_running || tx_clk)
            tx_clk = ~tx_clk;
          else
            wait (tx_running);
        end
      end
      begin
        #0.29;
        forever #(hclk_period / 2) hclk = ~hclk;
      end
    join_none
  end

  // DESIGN
  logic core_rst_n = 0;
  logic rx_rst0_n = 0;
  logic rx_rst1_n = 0;
  logic tx_rst_n = 0;
  logic [15:0] xsbi_rx0_data = '0;
  logic [15:0] xsbi_rx1_data = '0;
  logic [15:0] xsbi_tx0_data;
  logic [15:0] xsbi_tx1_data;
  logic [65:0] map_rx0_data;
  logic [65:0] map_rx1_data;
  logic map_rx0_valid;
  logic map_rx1_valid;
  logic map_rx0_ready;
  logic map_rx1_ready;
  logic [65:0] map_tx0_data;
  logic [65:0] map_tx1_data;
  logic map_tx0_valid;
  logic map_tx1_valid;
  logic map_tx0_ready;
  logic map_tx1_ready;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  ondangwa_wis #(
    .IDLE_STAGE_DEPTH (IDLE_STAGE_DEPTH)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk0),
    .rx_rst0_n     (rx_rst0_n),
    .rx_clk1       (rx_clk1),
    .rx_rst1_n     (rx_rst1_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .xsbi_rx0_data (xsbi_rx0_data),
    .xsbi_rx1_data (xsbi_rx1_data),
    .xsbi_tx0_data (xsbi_tx0_data),
    .xsbi_tx1_data (xsbi_tx1_data),
    .map_rx0_data  (map_rx0_data),
    .map_rx0_valid (map_rx0_valid),
    .map_rx0_ready (map_rx0_ready),
    .map_tx0_data  (map_tx0_data),
    .map_tx0_valid (map_tx0_valid),
    .map_tx0_ready (map_tx0_ready),
    .map_rx1_data  (map_rx1_data),
    .map_rx1_valid (map_rx1_valid),
    .map_rx1_ready (map_rx1_ready),
    .map_tx1_data  (map_tx1_data),
    .map_tx1_valid (map_tx1_valid),
    .map_tx1_ready (map_tx1_ready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // AGENTS
  wis_tb_sonet_sink u_far0 (.clk(tx_clk), .xsbi_data(xsbi_tx0_data));
  wis_tb_sonet_sink u_far1 (.clk(tx_clk), .xsbi_data(xsbi_tx1_data));
  wis_tb_map_sink u_mapper_rx0 (.clk(core_clk), .data(map_rx0_data), .valid(map_rx0_valid), .ready(map_rx0_ready));
  wis_tb_map_sink u_mapper_rx1 (.clk(core_clk), .data(map_rx1_data), .valid(map_rx1_valid), .ready(map_rx1_ready));
  wis_tb_map_source u_mapper_tx0 (.clk(core_clk), .ready(map_tx0_ready), .data(map_tx0_data), .valid(map_tx0_valid));
  wis_tb_map_source u_mapper_tx1 (.clk(core_clk), .ready(map_tx1_ready), .data(map_tx1_data), .valid(map_tx1_valid));

  wis_tb_ahb u_ahb (
    .clk       (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  traffic_source mapper_traffic [2];

  // Random line data with no framing pattern on both receive ports.
  always @(posedge rx_clk0)
    xsbi_rx0_data <= 16'(bench_random());

  always @(posedge rx_clk1)
    xsbi_rx1_data <= 16'(bench_random());

  // REGISTER ACCESS
  function automatic logic [11:0] port_address(int port, logic [11:0] offset);
    return 12'(12'h100 * (port + 1)) + offset;
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    u_ahb.read_word(address, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      report($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Every counter of both ports reads 0 except TX_IDLES_INSERTED, which may count up to one idle per
  // engine slot since the previous read plus those still in transfer.
  task automatic expect_counters(real since_ns, string what);
    logic [31:0] value;
    int limit;
    limit = int'(($realtime - since_ns + 250.0) * 5.0 / (32.0 * core_period));
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < 15; index++) begin
        read_register(port_address(port, B1_ERRORS + 12'(4 * index)), value);
        if (index == 14) begin
          if (value == 0 || value > limit)
            report($sformatf("%s: port %0d TX_IDLES_INSERTED reads %0d, expected 1 to %0d", what, port, value, limit));
        end else if (value != 0) begin
          report($sformatf("%s: port %0d %s reads %0d, expected 0", what, port, COUNTER_NAMES[index], value));
        end
      end
    end
  endtask

  task automatic expect_alarms(logic [6:0] expected, string what);
    for (int port = 0; port < 2; port++) begin
      expect_register(port_address(port, ALARM_LATCH), {25'h0, expected}, $sformatf("%s: port %0d ALARM_LATCH", what, port));
      expect_register(port_address(port, ALARM), {25'h0, expected}, $sformatf("%s: port %0d ALARM", what, port));
    end
    expect_register(IRQ_STATUS, 0, $sformatf("%s: IRQ_STATUS", what));
  endtask

  task automatic clear_latches();
    for (int port = 0; port < 2; port++)
      u_ahb.write_word(port_address(port, ALARM_LATCH), 32'h7F);
  endtask

  // RESETS
  localparam int CORE = 0;
  localparam int RX0 = 1;
  localparam int RX1 = 2;
  localparam int TX = 3;

  function automatic real domain_period(int domain);
    case (domain)
      CORE: return core_period;
      RX0: return rx0_period;
      RX1: return rx1_period;
      default: return tx_period;
    endcase
  endfunction

  function automatic void drive_reset(int domain, logic level);
    case (domain)
      CORE: core_rst_n = level;
      RX0: rx_rst0_n = level;
      RX1: rx_rst1_n = level;
      default: tx_rst_n = level;
    endcase
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "core_rst_n";
      RX0: return "rx_rst0_n";
      RX1: return "rx_rst1_n";
      default: return "tx_rst_n";
    endcase
  endfunction

  // One rising hclk edge with ahb_hresetn low, the minimum.
  task automatic pulse_ahb_reset();
    u_ahb.lock();
    @(posedge hclk);
    #0.2;
    u_ahb.hresetn <= 0;
    @(posedge hclk);
    #0.2;
    u_ahb.hresetn <= 1;
    u_ahb.unlock();
  endtask

  // The line and core resets held 200 ns, so the start state settles before traffic. ahb_hresetn is
  // released just after the first hclk edge, its minimum.
  task automatic settled_start(bit mapper_on);
    @(posedge hclk);
    #0.2;
    u_ahb.hresetn <= 1;
    #200;
    core_rst_n = 1;
    #0.37;
    rx_rst0_n = 1;
    #0.41;
    rx_rst1_n = 1;
    #0.23;
    tx_rst_n = 1;
    arm_stream(0, 0, 0);
    arm_stream(1, 0, 0);
    u_mapper_tx0.enabled = mapper_on;
    u_mapper_tx1.enabled = mapper_on;
    u_far0.enabled = 1;
    u_far1.enabled = 1;
  endtask

  // CLOSED PORTS
  // The watch runs while a reset is held, from 20 ns after the pin falls until it rises.
  bit tx_watch = 0;
  bit rx0_watch = 0;
  int unsigned tx_open_cycles [2] = '{0, 0};
  int unsigned rx0_open_cycles = 0;
  real watch_start = 0;
  real first_open [2] = '{-1, -1};

  always @(posedge core_clk) begin
    if (tx_watch) begin
      if (map_tx0_ready !== 1'b0) begin
        if (tx_open_cycles[0] == 0)
          first_open[0] = $realtime - watch_start;
        tx_open_cycles[0]++;
      end
      if (map_tx1_ready !== 1'b0) begin
        if (tx_open_cycles[1] == 0)
          first_open[1] = $realtime - watch_start;
        tx_open_cycles[1]++;
      end
    end
    if (rx0_watch && map_rx0_valid !== 1'b0) begin
      if (rx0_open_cycles == 0)
        first_open[0] = $realtime - watch_start;
      rx0_open_cycles++;
    end
  end

  // Holds a line reset for the given time and checks that the ports behind it stay closed.
  task automatic hold_line_reset(int domain, real hold_ns);
    tx_open_cycles = '{0, 0};
    rx0_open_cycles = 0;
    first_open = '{-1, -1};
    watch_start = $realtime;
    drive_reset(domain, 0);
    fork
      #(hold_ns);
      begin
        #20;
        tx_watch = domain == TX;
        rx0_watch = domain == RX0;
      end
    join
    tx_watch = 0;
    rx0_watch = 0;
    drive_reset(domain, 1);
    if (domain == TX) begin
      for (int port = 0; port < 2; port++)
        if (tx_open_cycles[port] != 0)
          report($sformatf("map_tx%0d_ready was 1 in %0d core cycles of a %0.1f ns tx_rst_n hold, first %0.1f ns after it fell",
                           port, tx_open_cycles[port], hold_ns, first_open[port]));
    end else if (rx0_open_cycles != 0) begin
      report($sformatf("map_rx0_valid was 1 in %0d core cycles of a %0.1f ns rx_rst0_n hold, first %0.1f ns after it fell",
                       rx0_open_cycles, hold_ns, first_open[0]));
    end
  endtask

  // BLOCKS TAKEN FROM THE MAPPERS
  // The engine's descrambler starts from an all-zero history after a flush, so the first block that it
  // takes afterwards reaches the line as that block descrambled from zero. The far-end check allows
  // exactly that block once.
  logic [57:0] taken_state [2];
  logic [65:0] last_taken [2];
  bit taken_watch [2] = '{0, 0};
  real taken_from = 0;

  function automatic void take_block(int port, logic [65:0] block);
    logic [57:0] zero_history;
    last_taken[port] = descramble_block(block, taken_state[port]);
    if (taken_watch[port] && $realtime >= taken_from) begin
      taken_watch[port] = 0;
      zero_history = '0;
      far_stream[port].first_block = descramble_block(block, zero_history);
      far_stream[port].first_known = 1;
    end
  endfunction

  always @(posedge core_clk) begin
    if (map_tx0_valid === 1'b1 && map_tx0_ready === 1'b1)
      take_block(0, map_tx0_data);
    if (map_tx1_valid === 1'b1 && map_tx1_ready === 1'b1)
      take_block(1, map_tx1_data);
  end

  // Both mappers offer an idle with at least four more before their next start block.
  function automatic bit mappers_between_frames();
    for (int port = 0; port < 2; port++)
      if (!is_idle(last_taken[port]) || mapper_traffic[port].in_frame || mapper_traffic[port].gap < 4)
        return 0;
    return 1;
  endfunction

  function automatic bit mappers_inside_frames();
    for (int port = 0; port < 2; port++)
      if (!mapper_traffic[port].in_frame || mapper_traffic[port].position < 16
          || mapper_traffic[port].length - mapper_traffic[port].position < 200)
        return 0;
    return 1;
  endfunction

  task automatic wait_until_between_frames();
    for (int n = 0; n < 20000 && !mappers_between_frames(); n++)
      @(posedge core_clk);
    if (!mappers_between_frames())
      report("the mappers were never between frames together");
  endtask

  task automatic wait_until_inside_frames();
    for (int n = 0; n < 20000 && !mappers_inside_frames(); n++)
      @(posedge core_clk);
    if (!mappers_inside_frames())
      report("the mappers were never inside frames together");
  endtask

  // FAR-END STREAM
  // The payload at the far end, in the builder's 64-bit words. After a break the words are zero until the
  // builder reads the new stream, and then the stream starts with its first block, scrambled from all
  // ones. Before the first block from the mapper only inserted idles may come.
  class stream_check;
    string name;
    frame_checker frames;
    bit enabled = 0;
    bit started = 0;
    bit mapper_seen = 0;
    bit first_known = 0;
    logic [65:0] first_block;
    logic [127:0] bits = '0;
    int count = 0;
    logic [57:0] state = '1;
    int unsigned zero_words = 0;
    int unsigned blocks = 0;
    int unsigned idles_before = 0;
    int unsigned faults = 0;
    int unsigned shown = 0;
    int window_edges = 0;              // far-end edges whose payload bytes are not checked
    int mask_bytes = 0;                // leading bytes of the next word that arrived in that window
    int unsigned skipped_words = 0;

    function new(string name_value, frame_checker frames_value);
      name = name_value;
      frames = frames_value;
      frames.strict = 0;
    endfunction

    function void fault(string message);
      faults++;
      shown++;
      if (shown <= 6)
        $display("FAIL: %s: %s (%0.1f ns)", name, message, $realtime);
    endfunction

    // A new stream is due. Frames whose start the mapper sent before the break must not arrive, and
    // unless gaps are allowed the next frame must be next_frame.
    function void arm(bit tail_allowed, bit gaps_allowed, logic [31:0] next_frame);
      enabled = 1;
      started = 0;
      mapper_seen = 0;
      first_known = 0;
      bits = '0;
      count = 0;
      state = '1;
      zero_words = 0;
      blocks = 0;
      idles_before = 0;
      shown = 0;
      window_edges = 0;
      mask_bytes = 0;
      skipped_words = 0;
      frames.restart(0);
      frames.waiting = tail_allowed;
      frames.gaps_allowed = gaps_allowed;
      frames.floor_sequence = next_frame;
      frames.have_sequence = !gaps_allowed;
      frames.expected_sequence = next_frame;
    endfunction

    function void put_block(logic [65:0] block);
      logic [65:0] plain;
      int unsigned problems;
      plain = descramble_block(block, state);
      blocks++;
      if (!mapper_seen) begin
        if (is_idle(plain)) begin
          idles_before++;
          return;
        end
        mapper_seen = 1;
        if (!first_known)
          fault($sformatf("block %0d of the new stream is %017h before any block was taken from the mapper",
                          blocks, plain));
        else if (plain !== first_block)
          fault($sformatf("block %0d of the new stream is %017h, expected idles and then %017h, the first block taken after the break",
                          blocks, plain, first_block));
        return;
      end
      problems = frames.problems;
      frames.put_block(plain);
      if (frames.problems != problems)
        fault($sformatf("block %0d of the new stream, %017h, breaks the frame sequence (frame %0d, %0d bytes in, %0d whole frames so far)",
                        blocks, plain, frames.sequence_number, frames.position, frames.frames));
    endfunction

    function void put_word(logic [63:0] line_bytes);
      logic [63:0] late_bytes;
      if (!enabled)
        return;
      if (mask_bytes > 0) begin
        late_bytes = line_bytes & ({64{1'b1}} >> (8 * mask_bytes));
        mask_bytes = 0;
        skipped_words++;
        if (late_bytes != '0)
          fault($sformatf("payload word %016h carries old payload in its bytes after the restart", line_bytes));
        return;
      end
      if (!started) begin
        if (line_bytes == '0) begin
          zero_words++;
          return;
        end
        started = 1;
      end
      bits |= 128'({<<{line_bytes}}) << count;
      count += 64;
      while (count >= 66) begin
        put_block(bits[65:0]);
        bits >>= 66;
        count -= 66;
      end
    endfunction
    // Called once a far-end cycle, with the word that the cycle completed, if any.
    function void sample(bit completed, logic [63:0] line_bytes, int partial_bytes);
      if (window_edges > 0) begin
        window_edges--;
        if (completed)
          skipped_words++;
        if (window_edges == 0)
          mask_bytes = partial_bytes;
        return;
      end
      if (completed)
        put_word(line_bytes);
    endfunction
  endclass

  frame_checker far_frames [2];
  stream_check far_stream [2];
  longint unsigned far_bytes [2] = '{0, 0};

  // The sink completes an 8-byte group in a cycle that takes its count from 6 to 0. A restart of the sink
  // also clears the count, which must not look like a word.
  int far_count [2] = '{0, 0};

  always @(negedge tx_clk) begin
    far_stream[0].sample(u_far0.payload_bytes == far_bytes[0] + 2 && far_count[0] == 6 && u_far0.payload_count == 0,
                         u_far0.payload_buffer, u_far0.payload_count);
    far_stream[1].sample(u_far1.payload_bytes == far_bytes[1] + 2 && far_count[1] == 6 && u_far1.payload_count == 0,
                         u_far1.payload_buffer, u_far1.payload_count);
    far_bytes[0] = u_far0.payload_bytes;
    far_bytes[1] = u_far1.payload_bytes;
    far_count[0] = u_far0.payload_count;
    far_count[1] = u_far1.payload_count;
  end

  // The far ends search the frame again, and their checks start with the next far-end cycle.
  task automatic restart_far_ends();
    u_far0.restart();
    u_far1.restart();
    @(negedge tx_clk);
    #0.1;
    far_stream[0].enabled = 1;
    far_stream[1].enabled = 1;
  endtask

  function automatic void arm_stream(int port, bit tail_allowed, bit gaps_allowed);
    far_stream[port].arm(tail_allowed, gaps_allowed, mapper_traffic[port].next_sequence);
    taken_watch[port] = 1;
  endfunction

  function automatic void pause_streams();
    far_stream[0].enabled = 0;
    far_stream[1].enabled = 0;
  endfunction

  // Whole frames must keep arriving in one stream, at least one in every 2 us.
  task automatic expect_far_frames(real time_ns, string what);
    int unsigned frames [2];
    int unsigned bad [2];
    int minimum;
    minimum = int'(time_ns / 2000.0);
    for (int port = 0; port < 2; port++) begin
      frames[port] = far_frames[port].frames;
      bad[port] = far_frames[port].bad_frames + far_frames[port].bad_headers + far_frames[port].other_blocks;
    end
    #(time_ns);
    for (int port = 0; port < 2; port++) begin
      if (!far_stream[port].enabled || !far_stream[port].started)
        report($sformatf("%s: xsbi_tx%0d carried no new stream in %0.0f ns", what, port, time_ns));
      else if (far_frames[port].frames < frames[port] + minimum)
        report($sformatf("%s: xsbi_tx%0d carried %0d whole frames in %0.0f ns, expected at least %0d", what, port,
                         far_frames[port].frames - frames[port], time_ns, minimum));
      if (far_frames[port].bad_frames + far_frames[port].bad_headers + far_frames[port].other_blocks != bad[port])
        report($sformatf("%s: xsbi_tx%0d had corrupt frames, invalid sync headers or unexpected control blocks", what,
                         port));
    end
  endtask

  function automatic void show_stream(string what);
    for (int port = 0; port < 2; port++)
      $display("%s: xsbi_tx%0d %0d words skipped, %0d zero words, %0d idles before the first mapper block, %0d blocks, %0d whole frames, %0d ended by an error block",
               what, port, far_stream[port].skipped_words, far_stream[port].zero_words, far_stream[port].idles_before, far_stream[port].blocks,
               far_frames[port].frames, far_frames[port].errored_frames);
  endfunction

  // SET-UP
  task automatic set_up();
    for (int port = 0; port < 2; port++) begin
      mapper_traffic[port] = new(seed, 8'(8'h20 + port));
      mapper_traffic[port].min_gap = 8;
      mapper_traffic[port].max_gap = 30;
      mapper_traffic[port].gap = 16;
      far_frames[port] = new($sformatf("xsbi_tx%0d", port), seed, 8'(8'h20 + port));
      far_stream[port] = new($sformatf("xsbi_tx%0d", port), far_frames[port]);
      taken_state[port] = '0;
      last_taken[port] = '0;
    end
    u_mapper_tx0.traffic = mapper_traffic[0];
    u_mapper_tx1.traffic = mapper_traffic[1];
    u_far0.set_strict(0);
    u_far1.set_strict(0);
  endtask

  // POWER_UP
  // All five resets from a random start, ahb_hresetn released just after the first hclk edge and the line
  // and core resets 40 to 60 ns after time 0. Nothing has happened 2 us later but the unframed lines.
  task automatic run_power_up();
    real release_ns [4];
    real last_release;
    last_release = 0;
    for (int domain = 0; domain < 4; domain++) begin
      release_ns[domain] = random_between(40.0, 60.0);
      if (release_ns[domain] > last_release)
        last_release = release_ns[domain];
    end
    $display("releases: core %0.2f rx0 %0.2f rx1 %0.2f tx %0.2f ns", release_ns[CORE], release_ns[RX0], release_ns[RX1],
             release_ns[TX]);
    fork
      begin
        @(posedge hclk);
        #0.2;
        u_ahb.hresetn <= 1;
      end
      for (int domain = 0; domain < 4; domain++)
        fork
          automatic int released = domain;
          begin
            #(release_ns[released]);
            drive_reset(released, 1);
          end
        join_none
    join
    #(last_release + 2000.0 - $realtime);
    expect_alarms(UNFRAMED, "2 us after power-up");
    expect_counters(last_release, "2 us after power-up");
    expect_register(ID, ID_VALUE, "ID after power-up");
  endtask

  // LATE_CLOCKS
  // As power_up, but the line clocks named by +late stay stopped low from time 0, as a recovered or
  // synthesized clock that is not yet there. Each starts 1 to 3 us after the running domains' releases,
  // and its reset, asserted all along, is released after 8 to 12 of its rising edges. The state that such
  // a domain held before its clock ran must add no count.
  real released_at [4];

  function automatic bit named_late(string list, string name);
    for (int n = 0; n + name.len() <= list.len(); n++)
      if (list.substr(n, n + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  function automatic void set_running(int domain, bit running);
    case (domain)
      RX0: rx0_running = running;
      RX1: rx1_running = running;
      default: tx_running = running;
    endcase
  endfunction

  task automatic wait_rising_edge(int domain);
    case (domain)
      RX0: @(posedge rx_clk0);
      RX1: @(posedge rx_clk1);
      default: @(posedge tx_clk);
    endcase
  endtask

  task automatic release_domain(int domain, bit late, real delay_ns, int edges);
    #(delay_ns);
    if (late) begin
      set_running(domain, 1);
      repeat (edges) wait_rising_edge(domain);
      #0.2;
    end
    drive_reset(domain, 1);
    released_at[domain] = $realtime;
  endtask

  task automatic run_late_clocks();
    string late_list;
    bit late [4];
    real delay_ns [4];
    int edges [4];
    real running_release;
    real last_release;
    if (!$value$plusargs("late=%s", late_list))
      late_list = "rx0_rx1_tx";
    late[CORE] = 0;
    late[RX0] = named_late(late_list, "rx0");
    late[RX1] = named_late(late_list, "rx1");
    late[TX] = named_late(late_list, "tx");
    for (int domain = RX0; domain <= TX; domain++)
      if (late[domain])
        set_running(domain, 0);

    running_release = 0;
    for (int domain = 0; domain < 4; domain++) begin
      delay_ns[domain] = random_between(40.0, 60.0);
      if (!late[domain] && delay_ns[domain] > running_release)
        running_release = delay_ns[domain];
    end
    for (int domain = 0; domain < 4; domain++) begin
      edges[domain] = 8 + int'(bench_random() % 5);
      if (late[domain])
        delay_ns[domain] = running_release + random_between(1000.0, 3000.0);
    end

    fork
      begin
        @(posedge hclk);
        #0.2;
        u_ahb.hresetn <= 1;
      end
      release_domain(CORE, late[CORE], delay_ns[CORE], edges[CORE]);
      release_domain(RX0, late[RX0], delay_ns[RX0], edges[RX0]);
      release_domain(RX1, late[RX1], delay_ns[RX1], edges[RX1]);
      release_domain(TX, late[TX], delay_ns[TX], edges[TX]);
    join

    last_release = 0;
    for (int domain = 0; domain < 4; domain++) begin
      if (late[domain])
        $display("%s: clock started at %0.2f ns, reset released at %0.2f ns after %0d edges", domain_name(domain),
                 delay_ns[domain], released_at[domain], edges[domain]);
      else
        $display("%s: clock running, reset released at %0.2f ns", domain_name(domain), released_at[domain]);
      if (released_at[domain] > last_release)
        last_release = released_at[domain];
    end

    #(last_release + 2000.0 - $realtime);
    for (int port = 0; port < 2; port++)
      expect_register(port_address(port, ALARM), {25'h0, UNFRAMED}, $sformatf("2 us after the last release: port %0d ALARM", port));
    // ALARM_LATCH must hold only the unframed alarms and the clock losses that really occurred: LOS on a port
    // whose rx_clk started late, and tx clock lost on both ports if tx_clk started late.
    for (int port = 0; port < 2; port++)
      expect_register(port_address(port, ALARM_LATCH),
                      {25'h0, UNFRAMED | 7'(late[port == 0 ? RX0 : RX1]) << LOS | 7'(late[TX]) << TX_LOST},
                      $sformatf("2 us after the last release: port %0d ALARM_LATCH", port));
    expect_counters(released_at[CORE], "2 us after the last release");
    expect_register(ID, ID_VALUE, "ID after the late clocks");
  endtask

  // RESETS_ALONE
  // From a settled start each reset alone is pulsed at its minimum length. Only the unframed lines and the
  // idles that the transmit engines insert may show.
  task automatic run_resets_alone();
    logic [31:0] value;
    real since;
    settled_start(0);
    pause_streams();
    #3000;
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 15; index++)
        read_register(port_address(port, B1_ERRORS + 12'(4 * index)), value);
    since = $realtime;
    clear_latches();
    expect_alarms(UNFRAMED, "after a settled start");

    for (int domain = 0; domain <= 4; domain++) begin
      #(random_between(0.0, 100.0));
      if (domain == 4) begin
        pulse_ahb_reset();
      end else begin
        drive_reset(domain, 0);
        #(8 * domain_period(domain));
        drive_reset(domain, 1);
      end
      #2000;
      expect_alarms(UNFRAMED, $sformatf("2 us after %s alone at its minimum", domain == 4 ? "ahb_hresetn" : domain_name(domain)));
      expect_counters(since, $sformatf("2 us after %s alone at its minimum", domain == 4 ? "ahb_hresetn" : domain_name(domain)));
      since = $realtime;
    end
  endtask

  // LINE_RESET_HOLD
  // Transmit traffic at line rate on both ports. tx_rst_n is held 70 to 80 ns and then 2 us, each asserted
  // while both mappers are between frames, and rx_rst0_n is held 2 us. The ports stay closed, no clock is
  // declared lost, and after each transmit reset the far ends get one unbroken new stream.
  task automatic run_line_reset_hold();
    real hold;
    settled_start(1);
    #12000;
    show_stream("after the settled start");
    expect_far_frames(4000, "traffic after the settled start");
    clear_latches();
    expect_alarms(UNFRAMED, "before the line resets");
    clear_latches();

    for (int round = 0; round < 2; round++) begin
      hold = round == 0 ? random_between(70.0, 80.0) : 2000.0;
      wait_until_between_frames();
      taken_from = $realtime + 20.0;
      arm_stream(0, 0, 0);
      arm_stream(1, 0, 0);
      pause_streams();
      hold_line_reset(TX, hold);
      restart_far_ends();
      expect_far_frames(8000, $sformatf("after a %0.1f ns tx_rst_n hold", hold));
      show_stream($sformatf("after a %0.1f ns tx_rst_n hold", hold));
      expect_alarms(UNFRAMED, $sformatf("after a %0.1f ns tx_rst_n hold", hold));
      clear_latches();
    end

    // The transmit stream runs on unbroken through a receive reset.
    hold_line_reset(RX0, 2000.0);
    expect_far_frames(4000, "after a 2 us rx_rst0_n hold");
    expect_alarms(UNFRAMED, "after a 2 us rx_rst0_n hold");
  endtask

  // TX_CLOCK_STOP
  // Transmit traffic inside frames on both ports. tx_clk stops low for 30 us and core_rst_n is pulsed
  // 8 to 12 ns in the outage. When tx_clk runs again the far ends must get zeros and then the new stream
  // from its first block. The blocks of the frame that the core reset cut may follow the first block, and
  // frames dropped or cut while the FIFOs were full may be missing. The later rounds also pulse tx_rst_n
  // while the clock is stopped, which has no effect.
  // The clock stops at each of the four cycles of a payload word. The builder's output pipeline and word
  // buffer still hold payload from before the stop, and the line side learns of the flush only through
  // its request synchronizer, so the payload bytes of the first 8 tx_clk cycles after the restart are not
  // checked. Every later byte is zero until the new stream starts.
  task automatic stop_in_payload(int phase);
    forever begin
      @(negedge tx_clk);
      if (u_far0.column > 700 && u_far0.column < COLUMNS - 64 && u_far0.payload_count == 2 * phase)
        break;
    end
    tx_running = 0;
  endtask

  task automatic run_tx_clock_stop();
    real pulse;
    real stopped;
    string what;
    settled_start(1);
    #12000;
    expect_far_frames(4000, "traffic after the settled start");

    for (int round = 0; round < 8; round++) begin
      wait_until_inside_frames();
      stop_in_payload(round % 4);
      stopped = $realtime;
      #(random_between(5000.0, 10000.0));
      wait_until_inside_frames();
      pulse = random_between(8.0, 12.0);
      what = $sformatf("after a %0.1f ns core reset in a tx_clk stop at word phase %0d", pulse, round % 4);
      if (round >= 4)
        what = {what, ", with a transmit reset"};
      pause_streams();
      taken_from = $realtime;
      arm_stream(0, 1, 1);
      arm_stream(1, 1, 1);
      core_rst_n = 0;
      #(pulse);
      core_rst_n = 1;
      if (round >= 4) begin
        #(random_between(500.0, 5000.0));
        tx_rst_n = 0;
        #(8 * tx_period);
        tx_rst_n = 1;
      end
      #(stopped + 30000.0 - $realtime);
      far_stream[0].window_edges = 8;
      far_stream[1].window_edges = 8;
      tx_running = 1;
      expect_far_frames(8000, what);
      show_stream(what);
    end
  endtask

  // RUN SELECTION
  initial begin
    real limit_us;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "power_up";
    set_up();
    case (test_name)
      "power_up": limit_us = 10;
      "late_clocks": limit_us = 12;
      "resets_alone": limit_us = 30;
      "line_reset_hold": limit_us = 80;
      "tx_clock_stop": limit_us = 450;
      default: limit_us = 1;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        report($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    case (test_name)
      "power_up": run_power_up();
      "late_clocks": run_late_clocks();
      "resets_alone": run_resets_alone();
      "line_reset_hold": run_line_reset_hold();
      "tx_clock_stop": run_tx_clock_stop();
      default: report($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("test %s, IDLE_STAGE_DEPTH %0d, seed %0d: %0.1f us simulated", test_name, IDLE_STAGE_DEPTH, seed,
             $realtime / 1000.0);
    if (failures == 0 && error_count == 0 && far_stream[0].faults == 0 && far_stream[1].faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
