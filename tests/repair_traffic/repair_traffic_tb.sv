`timescale 1ns / 1fs

`include "wis_tb_pkg.sv"
`include "wis_tb_sonet_source.sv"
`include "wis_tb_sonet_sink.sv"
`include "wis_tb_map_source.sv"
`include "wis_tb_ahb.sv"

module repair_traffic_tb #(
  parameter int IDLE_STAGE_DEPTH = 4
);
  import wis_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ALARM = 12'h00;
  localparam logic [11:0] ALARM_LATCH = 12'h04;
  localparam logic [11:0] B1_ERRORS = 12'h20;
  localparam logic [11:0] RX_FRAMES_DROPPED = 12'h38;
  localparam logic [11:0] RX_FRAMES_ERRORED = 12'h3C;
  localparam logic [11:0] TX_FRAMES_DROPPED = 12'h40;
  localparam logic [11:0] RX_FIFO_OVERFLOWS = 12'h48;
  localparam logic [11:0] TX_FIFO_UNDERFLOWS = 12'h4C;
  localparam logic [11:0] TX_IDLES_INSERTED = 12'h58;

  // alarm bits
  localparam int LOS = 0;
  localparam int OOF = 1;
  localparam int LOF = 2;
  localparam int LOP_P = 3;
  localparam int AIS_P = 4;
  localparam int NO_LOCK = 5;
  localparam int TX_LOST = 6;

  localparam logic [23:0] REMOTE_FAULT = 24'h02_00_00;   // D3 D2 D1

  // CLOCKS
  real core_period = 1.0;
  real rx0_period = 1.60748;
  real rx1_period = 1.60754;
  real tx_period = 1.60751;
  real hclk_period = 2.5;
  bit core_running = 1;
  bit rx0_running = 1;
  bit rx1_running = 1;
  bit tx_running = 1;
  bit hclk_running = 1;

  logic core_clk = 0;
  logic rx_clk0 = 0;
  logic rx_clk1 = 0;
  logic tx_clk = 0;
  logic hclk = 0;

  // A stopped clock halts low and schedules nothing until it runs again.
  initial begin
    fork
      forever begin
        #(core_period / 2);
        if (core_running || core_clk)
          core_clk = ~core_clk;
        else
          wait (core_running);
      end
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
        forever begin
          #(hclk_period / 2);
          if (hclk_running || hclk)
            hclk = ~hclk;
          else
            wait (hclk_running);
        end
      end
    join_none
  end

  // DESIGN
  logic core_rst_n = 0;
  logic rx_rst0_n = 0;
  logic rx_rst1_n = 0;
  logic tx_rst_n = 0;
  logic [15:0] xsbi_rx0_data;
  logic [15:0] xsbi_rx1_data;
  logic [15:0] xsbi_tx0_data;
  logic [15:0] xsbi_tx1_data;
  logic [65:0] map_rx0_data;
  logic [65:0] map_rx1_data;
  logic map_rx0_valid;
  logic map_rx1_valid;
  logic map_rx0_ready = 0;
  logic map_rx1_ready = 0;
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
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // AGENTS
  wis_tb_sonet_source u_line0 (.clk(rx_clk0), .xsbi_data(xsbi_rx0_data));
  wis_tb_sonet_source u_line1 (.clk(rx_clk1), .xsbi_data(xsbi_rx1_data));
  wis_tb_sonet_sink u_far0 (.clk(tx_clk), .xsbi_data(xsbi_tx0_data));
  wis_tb_sonet_sink u_far1 (.clk(tx_clk), .xsbi_data(xsbi_tx1_data));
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

  logic [31:0] seed = 32'h0DA1_6A7A;
  string test_name = "";
  traffic_source line_traffic [2];
  traffic_source mapper_traffic [2];
  frame_checker rx_monitor [2];
  frame_checker tx_monitor [2];

  // FAILURES
  function automatic void flag(string message);
    error_count++;
    $display("FAIL: %s (at %0.3f us)", message, $realtime / 1000.0);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      flag(message);
  endfunction

  // LINE BLOCK STREAM
  // Line payload blocks are made here rather than by the line source's traffic source, so that the stream
  // can change inside a frame.
  localparam int PAIR_A_DATA = 38;
  localparam int PAIR_B_DATA = 18;
  localparam int PAIR_IDLES = 400;
  localparam int PAIR_BLOCKS = 1 + PAIR_A_DATA + 1 + PAIR_B_DATA + 1 + PAIR_IDLES;

  // pair frame content
  function automatic logic [65:0] pair_data(int sequence_number, int index);
    logic [31:0] tag;
    tag = mix(32'(sequence_number) << 8 | 32'(index));
    return data_block({tag, 8'hA5, 8'(index), 16'(sequence_number)});
  endfunction

  function automatic logic [65:0] pair_terminate(int sequence_number);
    return terminate_block(2, {40'h0, 8'(sequence_number), 8'h5A});
  endfunction

  class line_stream;
    traffic_source traffic;
    logic [57:0] scrambler_state = '1;
    longint unsigned blocks = 0;

    bit fault_requested = 0;         // switch to fault_block in the middle of the next frame
    bit faulted = 0;
    logic [65:0] fault_block = '0;
    int cut_position = -1;           // frame bytes sent before the switch
    logic [31:0] cut_sequence = 0;

    int pairs = 0;                   // pairs still to send
    int pair_index = 0;
    int pair_position = 0;

    function new(traffic_source traffic_value);
      traffic = traffic_value;
    endfunction

    function logic [65:0] pair_block();
      int position;
      position = pair_position;
      pair_position++;
      if (pair_position == PAIR_BLOCKS) begin
        pair_position = 0;
        pair_index++;
        pairs--;
      end
      if (position == 0 || position == PAIR_A_DATA + 1)
        return start_block();
      if (position <= PAIR_A_DATA)
        return pair_data(2 * pair_index, position - 1);
      if (position <= PAIR_A_DATA + 1 + PAIR_B_DATA)
        return pair_data(2 * pair_index + 1, position - PAIR_A_DATA - 2);
      if (position == PAIR_A_DATA + PAIR_B_DATA + 2)
        return pair_terminate(2 * pair_index + 1);
      return idle_block();
    endfunction

    function logic [65:0] next_block();
      blocks++;
      if (faulted)
        return fault_block;
      if (fault_requested && traffic.in_frame && traffic.position >= 64 && traffic.length - traffic.position >= 64) begin
        faulted = 1;
        cut_position = traffic.position;
        cut_sequence = traffic.sequence_number;
        return fault_block;
      end
      if (pairs > 0 && !traffic.in_frame)
        return pair_block();
      return traffic.next_block();
    endfunction
  endclass

  line_stream stream [2];

  // The source takes 64 bits from its payload buffer when it holds fewer than 64, so keeping it at 64 or more
  // on every falling edge leaves the source's own traffic unused.
  function automatic void feed_line(int port);
    logic [57:0] state;
    logic [65:0] block;
    if (stream[port] == null)
      return;
    state = stream[port].scrambler_state;
    if (port == 0) begin
      while (u_line0.payload.count < 64) begin
        block = scramble_block(stream[0].next_block(), state);
        u_line0.payload.bits |= 128'(block) << u_line0.payload.count;
        u_line0.payload.count += 66;
      end
    end else begin
      while (u_line1.payload.count < 64) begin
        block = scramble_block(stream[1].next_block(), state);
        u_line1.payload.bits |= 128'(block) << u_line1.payload.count;
        u_line1.payload.count += 66;
      end
    end
    stream[port].scrambler_state = state;
  endfunction

  always @(negedge rx_clk0)
    feed_line(0);

  always @(negedge rx_clk1)
    feed_line(1);

  // REGISTER ACCESS
  function automatic logic [11:0] port_address(int port, logic [11:0] offset);
    return 12'(12'h100 * (port + 1)) + offset;
  endfunction

  task automatic read_counter(int port, logic [11:0] offset, output logic [31:0] value);
    u_ahb.read_word(port_address(port, offset), value);
  endtask

  task automatic expect_counter(int port, logic [11:0] offset, logic [31:0] expected, string what);
    logic [31:0] value;
    read_counter(port, offset, value);
    if (value !== expected)
      flag($sformatf("port %0d %s reads %0d, expected %0d", port, what, value, expected));
  endtask

  task automatic clear_counters(int port);
    logic [31:0] value;
    for (logic [11:0] offset = B1_ERRORS; offset <= TX_IDLES_INSERTED; offset += 4)
      read_counter(port, offset, value);
  endtask

  // alarms of stopped clocks
  logic [6:0] quiet_alarms [2] = '{7'h00, 7'h00};

  task automatic expect_alarm(int port, logic [6:0] expected, string what);
    logic [31:0] value;
    read_counter(port, ALARM, value);
    if (value !== {25'h0, expected | quiet_alarms[port]})
      flag($sformatf("port %0d ALARM %s reads %02h, expected %02h", port, what, value, expected | quiet_alarms[port]));
  endtask

  // WAITING
  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // line source position
  task automatic at_line(int port, int frame, int row);
    int words;
    int current_frame;
    int current_row;
    int current_column;
    forever begin
      current_frame = port == 0 ? u_line0.frame_number : u_line1.frame_number;
      current_row = port == 0 ? u_line0.row : u_line1.row;
      current_column = port == 0 ? u_line0.column : u_line1.column;
      if (current_row == 0 && current_column == 0)
        current_frame++;
      if (current_frame > frame || (current_frame == frame && current_row > row)) begin
        flag($sformatf("port %0d: frame %0d row %0d had passed when the run reached it", port, frame, row + 1));
        return;
      end
      if (current_frame == frame && current_row == row)
        return;
      words = ((frame - current_frame) * ROWS + row - current_row) * WORDS_PER_ROW - current_column / 2;
      if (words > 64)
        #((words - 32) * (port == 0 ? rx0_period : rx1_period));
      else if (port == 0)
        @(posedge rx_clk0);
      else
        @(posedge rx_clk1);
    end
  endtask

  task automatic at_column(int port, int frame, int row, int column);
    int current;
    at_line(port, frame, row);
    current = port == 0 ? u_line0.column : u_line1.column;
    if (column - current > 64)
      #((column - current - 32) / 2 * (port == 0 ? rx0_period : rx1_period));
    while ((port == 0 ? u_line0.column : u_line1.column) < column)
      if (port == 0)
        @(posedge rx_clk0);
      else
        @(posedge rx_clk1);
  endtask

  function automatic int next_frame(int port, int row);
    int current_frame;
    int current_row;
    current_frame = port == 0 ? u_line0.frame_number : u_line1.frame_number;
    current_row = port == 0 ? u_line0.row : u_line1.row;
    if (current_row == 0 && (port == 0 ? u_line0.column : u_line1.column) == 0)
      current_frame++;
    return current_row < row ? current_frame : current_frame + 1;
  endfunction

  task automatic wait_alarms_clear(int port, real limit_us);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      read_counter(port, ALARM, value);
      if (value[5:0] == 0 || $realtime - start > 1000.0 * limit_us)
        return;
      wait_ns(1000);
    end
  endtask

  task automatic wait_frames(int port, int unsigned count, real limit_us, string what);
    real start;
    start = $realtime;
    while (rx_monitor[port].frames < count) begin
      if ($realtime - start > 1000.0 * limit_us) begin
        flag($sformatf("port %0d %s: %0d of %0d frames at the mapper after %0.0f us", port, what,
                       rx_monitor[port].frames, count, limit_us));
        return;
      end
      #500;
    end
  endtask

  // RECEIVE MAPPER
  localparam int WATCH_FRAMES = 0;
  localparam int WATCH_FAULT = 1;
  localparam int WATCH_BREAK = 2;
  localparam int WATCH_PAIRS = 3;

  int rx_watch [2] = '{WATCH_FRAMES, WATCH_FRAMES};
  bit rx_ready_level [2] = '{1, 1};
  int rx_stall_left [2] = '{0, 0};
  logic [57:0] rx_descrambler [2] = '{'0, '0};
  longint unsigned rx_taken [2] = '{0, 0};
  bit rx_checking [2] = '{0, 0};

  function automatic logic next_ready(int port);
    if (rx_stall_left[port] > 0) begin
      rx_stall_left[port]--;
      return 1'b0;
    end
    return rx_ready_level[port];
  endfunction

  function automatic void take_block(int port, logic valid, logic ready, logic [65:0] data);
    logic [57:0] state;
    logic [65:0] block;
    if (valid !== 1'b1 || ready !== 1'b1)
      return;
    state = rx_descrambler[port];
    block = descramble_block(data, state);
    rx_descrambler[port] = state;
    rx_taken[port]++;
    if (!rx_checking[port])
      return;
    case (rx_watch[port])
      WATCH_FAULT: watch_fault(port, block);
      WATCH_BREAK: watch_break(port, block);
      WATCH_PAIRS: watch_pairs(port, block);
      default: rx_monitor[port].put_block(block);
    endcase
  endfunction

  always @(posedge core_clk) begin
    take_block(0, map_rx0_valid, map_rx0_ready, map_rx0_data);
    take_block(1, map_rx1_valid, map_rx1_ready, map_rx1_data);
    map_rx0_ready <= next_ready(0);
    map_rx1_ready <= next_ready(1);
  end

  // SET-UP
  task automatic set_up_traffic();
    for (int port = 0; port < 2; port++) begin
      line_traffic[port] = new(seed, 8'(8'h10 + port));
      mapper_traffic[port] = new(seed, 8'(8'h20 + port));
      rx_monitor[port] = new($sformatf("map_rx%0d", port), seed, 8'(8'h10 + port));
      tx_monitor[port] = new($sformatf("xsbi_tx%0d", port), seed, 8'(8'h20 + port));
      line_traffic[port].min_gap = 1;
      line_traffic[port].max_gap = 8;
      mapper_traffic[port].min_gap = 8;
      mapper_traffic[port].max_gap = 30;
      mapper_traffic[port].gap = 16;
      stream[port] = new(line_traffic[port]);
    end
    u_line0.payload.traffic = line_traffic[0];
    u_line1.payload.traffic = line_traffic[1];
    u_line0.start_at(ROWS - 1, COLUMNS - 800, 0);
    u_line1.start_at(ROWS - 1, COLUMNS - 1200, 100);
    u_line0.bit_offset = 5;
    u_line1.bit_offset = 11;
    u_mapper_tx0.traffic = mapper_traffic[0];
    u_mapper_tx1.traffic = mapper_traffic[1];
    u_far0.attach("xsbi_tx0", tx_monitor[0]);
    u_far1.attach("xsbi_tx1", tx_monitor[1]);
  endtask

  // The line and core resets are released 20 cycles after time 0, ahb_hresetn just after the first hclk edge.
  task automatic release_resets(bit mapper_on);
    u_mapper_tx0.enabled = mapper_on;
    u_mapper_tx1.enabled = mapper_on;
    fork
      begin
        #(20 * core_period + 0.3);
        core_rst_n = 1;
      end
      begin
        #(20 * rx0_period + 0.1);
        rx_rst0_n = 1;
      end
      begin
        #(20 * rx1_period + 0.6);
        rx_rst1_n = 1;
      end
      begin
        #(20 * tx_period + 0.2);
        tx_rst_n = 1;
      end
      begin
        @(posedge hclk);
        #0.2;
        u_ahb.hresetn <= 1;
      end
    join
    u_far0.enabled = mapper_on;
    u_far1.enabled = mapper_on;
  endtask

  // Nothing reaches the engines before the pointer is taken, about 417 us after reset, so core_clk and hclk
  // stop until then.
  task automatic sleep_through_acquisition();
    wait_ns(2000);
    core_running = 0;
    hclk_running = 0;
    wait_ns(400000.0 - $realtime);
    core_running = 1;
    hclk_running = 1;
    wait_ns(1000);
  endtask

  task automatic start_receive_traffic(int port);
    rx_monitor[port].restart();
    rx_checking[port] = 1;
    wait_frames(port, 20, 100, "after acquisition");
    expect_alarm(port, 7'h00, "in traffic");
    clear_counters(port);
  endtask

  // RX_FAULT
  localparam real FAULT_WINDOW_NS = 160000.0;

  bit fault_seen [2] = '{0, 0};
  int unsigned fault_sets [2] = '{0, 0};
  int unsigned fault_idles [2] = '{0, 0};
  int unsigned fault_others [2] = '{0, 0};
  int fault_idle_run [2] = '{0, 0};
  int fault_longest_run [2] = '{0, 0};
  real fault_start [2] = '{0.0, 0.0};

  function automatic void watch_fault(int port, logic [65:0] block);
    if (!fault_seen[port]) begin
      if (block != stream[port].fault_block) begin
        rx_monitor[port].put_block(block);
        return;
      end
      fault_seen[port] = 1;
      fault_start[port] = $realtime;
      if (!rx_monitor[port].in_frame || rx_monitor[port].frame_bad
          || rx_monitor[port].position != stream[port].cut_position
          || rx_monitor[port].sequence_number != stream[port].cut_sequence)
        flag($sformatf("map_rx%0d: the frame cut by the far-end fault ends after %0d bytes (in frame %0b, intact %0b), %0d were sent",
                       port, rx_monitor[port].position, rx_monitor[port].in_frame, !rx_monitor[port].frame_bad,
                       stream[port].cut_position));
    end

    if (block == stream[port].fault_block) begin
      fault_sets[port]++;
      fault_idle_run[port] = 0;
    end else if (is_idle(block)) begin
      fault_idles[port]++;
      fault_idle_run[port]++;
      if (fault_idle_run[port] > fault_longest_run[port])
        fault_longest_run[port] = fault_idle_run[port];
    end else begin
      if (fault_others[port] < 3)
        flag($sformatf("map_rx%0d: block %017h (type %02h) among the far-end ordered sets, %0d sets after the first",
                       port, block, block[9:2], fault_sets[port]));
      fault_others[port]++;
    end
  endfunction

  task automatic far_fault_port(int port);
    int unsigned sets;
    int unsigned idles;
    longint unsigned taken;
    real start;
    start_receive_traffic(port);
    rx_watch[port] = WATCH_FAULT;
    stream[port].fault_block = port == 0 ? ordered_set_block(REMOTE_FAULT) : double_ordered_set_block(REMOTE_FAULT);
    stream[port].fault_requested = 1;
    start = $realtime;
    while (!fault_seen[port] && $realtime - start < 30000.0)
      wait_ns(100);
    if (!fault_seen[port]) begin
      flag($sformatf("map_rx%0d: no far-end ordered set within 30 us of the switch", port));
      return;
    end

    // The last 10 us of the window carry about 1,450 ordered sets at the payload rate.
    wait_ns(FAULT_WINDOW_NS - 10000.0 - ($realtime - fault_start[port]));
    sets = fault_sets[port];
    idles = fault_idles[port];
    taken = rx_taken[port];
    wait_ns(10000.0);
    sets = fault_sets[port] - sets;
    idles = fault_idles[port] - idles;
    taken = rx_taken[port] - taken;
    $display("map_rx%0d: %0d far-end ordered sets and %0d idles in %0.0f us, up to %0d idles between two", port,
             fault_sets[port], fault_idles[port], FAULT_WINDOW_NS / 1000.0, fault_longest_run[port]);
    require(fault_longest_run[port] <= 1,
            $sformatf("map_rx%0d: %0d idles in a row among the far-end ordered sets", port, fault_longest_run[port]));
    require(fault_others[port] == 0,
            $sformatf("map_rx%0d: %0d blocks other than idles among the far-end ordered sets", port, fault_others[port]));
    require(sets >= 1300 && sets + idles == taken,
            $sformatf("map_rx%0d: %0d far-end ordered sets and %0d idles in the last 10 us of %0.0f us, %0d blocks",
                      port, sets, idles, FAULT_WINDOW_NS / 1000.0, taken));
    require(rx_monitor[port].problems == 0 && rx_monitor[port].missing_frames == 0,
            $sformatf("map_rx%0d: %0d faults in the frames before the far-end fault", port, rx_monitor[port].problems));
    expect_counter(port, RX_FRAMES_ERRORED, 0, "RX_FRAMES_ERRORED through the far-end fault");
    expect_counter(port, RX_FRAMES_DROPPED, 0, "RX_FRAMES_DROPPED through the far-end fault");
    expect_alarm(port, 7'h00, "through the far-end fault");
  endtask

  task automatic run_rx_fault();
    release_resets(0);
    tx_running = 0;
    quiet_alarms = '{7'(1 << TX_LOST), 7'(1 << TX_LOST)};
    sleep_through_acquisition();
    fork
      far_fault_port(0);
      far_fault_port(1);
    join
  endtask

  // TX_FAULT
  task automatic mapper_fault_port(int port);
    traffic_source traffic;
    int unsigned faults [3];
    int unsigned idles [3];
    int unsigned others [3];
    longint unsigned blocks [3];
    int unsigned errored;
    real start;
    traffic = mapper_traffic[port];
    while (!(traffic.in_frame && traffic.position > traffic.length / 3 && traffic.length - traffic.position > 1000))
      @(negedge core_clk);
    errored = tx_monitor[port].errored_frames;
    tx_monitor[port].cut_position = traffic.position;
    traffic.in_frame = 0;
    traffic.gap = 0;
    traffic.frames_enabled = 0;
    traffic.local_fault = 1;
    traffic.both_lanes = port == 1;

    start = $realtime;
    while (tx_monitor[port].errored_frames == errored && $realtime - start < 20000.0)
      wait_ns(20);
    if (tx_monitor[port].errored_frames == errored)
      flag($sformatf("xsbi_tx%0d: no error block ended the frame cut by the local fault within 20 us", port));
    faults[0] = tx_monitor[port].local_faults;
    idles[0] = tx_monitor[port].idles;
    others[0] = tx_monitor[port].other_blocks;
    blocks[0] = tx_monitor[port].blocks;
    wait_ns(30000);
    faults[1] = tx_monitor[port].local_faults;
    idles[1] = tx_monitor[port].idles;
    others[1] = tx_monitor[port].other_blocks;
    blocks[1] = tx_monitor[port].blocks;
    wait_ns(10000);
    faults[2] = tx_monitor[port].local_faults;
    idles[2] = tx_monitor[port].idles;
    others[2] = tx_monitor[port].other_blocks;
    blocks[2] = tx_monitor[port].blocks;
    $display("xsbi_tx%0d: %0d local faults, %0d idles and %0d other blocks in 40 us after the cut frame ended", port,
             faults[2] - faults[0], idles[2] - idles[0], others[2] - others[0]);
    require(faults[2] - faults[0] == blocks[2] - blocks[0],
            $sformatf("xsbi_tx%0d: %0d of %0d blocks in 40 us after the cut frame ended are local faults (%0d idles)",
                      port, faults[2] - faults[0], blocks[2] - blocks[0], idles[2] - idles[0]));
    require(faults[2] - faults[1] >= 1400,
            $sformatf("xsbi_tx%0d: %0d local faults from 30 us to 40 us after the cut frame ended", port,
                      faults[2] - faults[1]));
    require(tx_monitor[port].problems == 0 && tx_monitor[port].bad_frames == 0 && tx_monitor[port].missing_frames == 0,
            $sformatf("xsbi_tx%0d: %0d faults at the far end", port, tx_monitor[port].problems));
    require(tx_monitor[port].errored_frames == errored + 1,
            $sformatf("xsbi_tx%0d: %0d frames ended by an error block", port, tx_monitor[port].errored_frames - errored));
    expect_counter(port, TX_FRAMES_DROPPED, 0, "TX_FRAMES_DROPPED through the local fault");
    expect_counter(port, TX_FIFO_UNDERFLOWS, 0, "TX_FIFO_UNDERFLOWS through the local fault");
  endtask

  task automatic run_tx_fault();
    for (int port = 0; port < 2; port++) begin
      mapper_traffic[port].min_length = 600 * 8;
      mapper_traffic[port].max_length = 1100 * 8 - 16;
      mapper_traffic[port].min_gap = 1;
      mapper_traffic[port].max_gap = 6;
      mapper_traffic[port].gap = 16;
    end
    release_resets(1);
    rx0_running = 0;
    rx1_running = 0;
    wait_ns(20000);
    for (int port = 0; port < 2; port++) begin
      require(tx_monitor[port].frames >= 2, $sformatf("xsbi_tx%0d: %0d frames before the local fault", port,
                                                      tx_monitor[port].frames));
      clear_counters(port);
    end
    fork
      mapper_fault_port(0);
      mapper_fault_port(1);
    join
  endtask

  // RX_OOF AND RX_LOP
  bit break_open [2] = '{0, 0};
  int unsigned break_faults [2] = '{0, 0};
  int unsigned fault_cuts [2] = '{0, 0};

  // A frame in progress when the local faults begin may end with the first of them in place of an error block.
  function automatic void watch_break(int port, logic [65:0] block);
    if (break_open[port] && is_local_fault(block)) begin
      if (rx_monitor[port].in_frame && break_faults[port] == 0) begin
        rx_monitor[port].in_frame = 0;
        fault_cuts[port]++;
      end
      break_faults[port]++;
    end
    rx_monitor[port].put_block(block);
  endfunction

  // Port 0 starts a frame about 25 blocks before the payload stops after the given row, so that its start
  // block still waits for RX_START_FILL. Port 1 starts a 9,000-byte frame about 6,000 bytes before it.
  task automatic shape_break(int port, int frame, int row);
    traffic_source traffic;
    traffic = line_traffic[port];
    if (port == 0) begin
      at_column(port, frame, row, COLUMNS - 3200);
      traffic.frames_enabled = 0;
      at_column(port, frame, row, COLUMNS - 220);
      require(!traffic.in_frame, "port 0: the line was inside a frame where the stream should be idle");
      traffic.min_length = 1500;
      traffic.max_length = 1500;
      traffic.frames_enabled = 1;
    end else begin
      at_column(port, frame, row, COLUMNS - 6500);
      traffic.jumbo_frames = 1;
    end
    if (row == ROWS - 1)
      at_line(port, frame + 1, 0);
    else
      at_line(port, frame, row + 1);
    traffic.min_length = 64;
    traffic.max_length = 1518;
  endtask

  task automatic check_break(int port, int unsigned errored, int unsigned frames, int unsigned missing);
    logic [31:0] value;
    int unsigned errors;
    wait_frames(port, frames + 30, 60, "after the break");
    errors = rx_monitor[port].errored_frames - errored;
    $display("map_rx%0d: %0d frames ended by an error block, %0d by a local fault, %0d local faults, %0d frames missing",
             port, errors, fault_cuts[port], break_faults[port], rx_monitor[port].missing_frames - missing);
    read_counter(port, RX_FRAMES_ERRORED, value);
    require(value == errors, $sformatf("port %0d RX_FRAMES_ERRORED reads %0d, %0d frames ended by an error block",
                                       port, value, errors));
    if (port == 1)
      require(errors + fault_cuts[port] == 1,
              $sformatf("map_rx1: the 9,000-byte frame in progress was ended by %0d error blocks and %0d local faults",
                        errors, fault_cuts[port]));
    else
      require(errors + fault_cuts[port] <= 1, $sformatf("map_rx0: %0d frames ended early in one break",
                                                        errors + fault_cuts[port]));
    require(break_faults[port] > 0, $sformatf("map_rx%0d: no local fault between the break and block lock", port));
    require(rx_monitor[port].problems == 0, $sformatf("map_rx%0d: %0d faults in the stream around the break", port,
                                                      rx_monitor[port].problems));
    expect_counter(port, RX_FRAMES_DROPPED, 0, "RX_FRAMES_DROPPED around the break");
    expect_counter(port, RX_FIFO_OVERFLOWS, 0, "RX_FIFO_OVERFLOWS around the break");
    expect_alarm(port, 7'h00, "after traffic resumed");
  endtask

  // out of frame
  task automatic out_of_frame_port(int port);
    int frame;
    int unsigned errored;
    int unsigned frames;
    int unsigned missing;
    logic [31:0] value;
    start_receive_traffic(port);
    rx_watch[port] = WATCH_BREAK;
    rx_monitor[port].gaps_allowed = 1;
    frame = next_frame(port, 0) + 1;
    // The pattern is the last three A1 bytes and the first three A2 bytes, columns 190 to 195.
    for (int n = 0; n < 4; n++) begin
      at_line(port, frame + n - 1, ROWS - 1);
      if (port == 0)
        u_line0.add_line_error(frame + n, 0, SLOTS - 3 + n, 8'(1 << n));
      else
        u_line1.add_line_error(frame + n, 0, SLOTS + 2 - n, 8'(8'h80 >> n));
    end
    errored = rx_monitor[port].errored_frames;
    missing = rx_monitor[port].missing_frames;
    break_open[port] = 1;
    shape_break(port, frame + 2, ROWS - 1);
    at_line(port, frame + 3, 2);
    read_counter(port, ALARM, value);
    require(value[OOF] && !value[LOF], $sformatf("port %0d ALARM reads %02h after four errored framing patterns",
                                                 port, value));
    at_line(port, frame + 5, 4);
    frames = rx_monitor[port].frames;
    read_counter(port, ALARM_LATCH, value);
    require(value[OOF] && !value[LOF], $sformatf("port %0d ALARM_LATCH reads %02h after OOF", port, value));
    check_break(port, errored, frames, missing);
  endtask

  task automatic run_rx_oof();
    release_resets(0);
    tx_running = 0;
    quiet_alarms = '{7'(1 << TX_LOST), 7'(1 << TX_LOST)};
    sleep_through_acquisition();
    fork
      out_of_frame_port(0);
      out_of_frame_port(1);
    join
  endtask

  // loss of pointer
  task automatic loss_of_pointer_port(int port);
    int frame;
    int unsigned errored;
    int unsigned frames;
    int unsigned missing;
    logic [31:0] value;
    start_receive_traffic(port);
    rx_watch[port] = WATCH_BREAK;
    rx_monitor[port].gaps_allowed = 1;
    frame = next_frame(port, 0) + 1;
    for (int n = 0; n < 8; n++) begin
      at_line(port, frame + n, 1);
      if (port == 0)
        u_line0.add_line_error(frame + n, 3, 0, n % 2 == 0 ? 8'h60 : 8'h90);
      else
        u_line1.add_line_error(frame + n, 3, 0, n % 2 == 0 ? 8'h60 : 8'h90);
    end
    errored = rx_monitor[port].errored_frames;
    missing = rx_monitor[port].missing_frames;
    break_open[port] = 1;
    shape_break(port, frame + 7, 2);
    at_line(port, frame + 7, 5);
    read_counter(port, ALARM, value);
    require(value[LOP_P] && !value[OOF], $sformatf("port %0d ALARM reads %02h after eight invalid pointers", port, value));
    if (port == 0)
      u_line0.request_moved_pointer = 120;
    else
      u_line1.request_moved_pointer = 200;
    at_line(port, frame + 10, 4);
    read_counter(port, ALARM_LATCH, value);
    require(value[LOP_P], $sformatf("port %0d ALARM_LATCH reads %02h after LOP-P", port, value));
    frames = rx_monitor[port].frames;
    wait_ns(30000);
    check_break(port, errored, frames, missing);
  endtask

  task automatic run_rx_lop();
    release_resets(0);
    tx_running = 0;
    quiet_alarms = '{7'(1 << TX_LOST), 7'(1 << TX_LOST)};
    sleep_through_acquisition();
    fork
      loss_of_pointer_port(0);
      loss_of_pointer_port(1);
    join
  endtask

  // RX_DROP_COUNT
  localparam int PAIRS = 12;
  localparam int STALL_CYCLES = 40;

  int pair_current = -1;             // pair whose A start the mapper took last
  bit pair_in_frame = 0;
  int pair_sequence = -1;            // frame of the blocks being taken, -1 until its first data block
  int pair_index = 0;                // data blocks taken of that frame
  int pair_a_blocks = 0;             // blocks of A taken, its start included
  bit pair_in_a = 0;
  int pair_idle_run = PAIR_IDLES;    // idles taken since the last other block
  int pair_starts [PAIRS];
  int pair_errors [PAIRS];
  int pair_whole [PAIRS];
  int unsigned pair_faults = 0;

  function automatic void pair_fault(string message);
    if (pair_faults < 10)
      flag($sformatf("map_rx0: %s", message));
    pair_faults++;
  endfunction

  function automatic void watch_pairs(int port, logic [65:0] block);
    int sequence_number;
    int index;
    // A pair begins with the first start block after the long idle run.
    if (block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_START) begin
      if (pair_idle_run >= PAIR_IDLES / 2) begin
        pair_current++;
        pair_in_a = 1;
        pair_a_blocks = 0;
        if (pair_current >= PAIRS) begin
          pair_fault("start block after the last pair");
          pair_current = PAIRS - 1;
        end
      end else begin
        pair_in_a = 0;
      end
      pair_starts[pair_current]++;
      pair_in_frame = 1;
      pair_sequence = -1;
      pair_index = 0;
    end else if (block[1:0] == SYNC_DATA) begin
      if (!pair_in_frame) begin
        pair_fault("data block outside a frame");
        pair_idle_run = 0;
        return;
      end
      sequence_number = int'(block[17:2]);
      index = int'(block[25:18]);
      if (pair_sequence < 0)
        pair_sequence = sequence_number;
      if (block != pair_data(pair_sequence, pair_index) || pair_sequence / 2 != pair_current
          || (pair_in_a != (pair_sequence % 2 == 0)))
        pair_fault($sformatf("data block %0d of frame %0d where block %0d of frame %0d of pair %0d was due", index,
                             sequence_number, pair_index, pair_sequence, pair_current));
      pair_index++;
    end else if (terminate_count(block[9:2]) >= 0 && block[1:0] == SYNC_CONTROL) begin
      if (!pair_in_frame || pair_in_a || pair_sequence != 2 * pair_current + 1 || pair_index != PAIR_B_DATA
          || block != pair_terminate(pair_sequence))
        pair_fault($sformatf("terminate after %0d data blocks of frame %0d in pair %0d", pair_index, pair_sequence,
                             pair_current));
      else
        pair_whole[pair_current]++;
      pair_in_frame = 0;
      pair_in_a = 0;
    end else if (is_error(block)) begin
      if (!pair_in_frame)
        pair_fault("error block outside a frame");
      else
        pair_errors[pair_current]++;
      pair_in_frame = 0;
      pair_in_a = 0;
    end else if (!is_idle(block)) begin
      pair_fault($sformatf("block of type %02h in the pair stream", block[9:2]));
    end else if (pair_in_frame && pair_in_a && pair_index == PAIR_A_DATA) begin
      // A whole A ends where B was dropped.
      pair_in_frame = 0;
      pair_in_a = 0;
    end else if (pair_in_frame) begin
      pair_fault($sformatf("idle inside frame %0d of pair %0d after %0d data blocks", pair_sequence, pair_current,
                           pair_index));
    end

    pair_idle_run = is_idle(block) ? pair_idle_run + 1 : 0;

    // stall trigger
    if (pair_in_a) begin
      pair_a_blocks++;
      if (pair_a_blocks == 39 - pair_current)
        rx_stall_left[0] = STALL_CYCLES;
    end
  endfunction

  task automatic run_rx_drop_count();
    logic [31:0] dropped;
    logic [31:0] errored;
    int dropped_sum;
    int unseen_sum;
    int unseen;
    real start;
    for (int k = 0; k < PAIRS; k++) begin
      pair_starts[k] = 0;
      pair_errors[k] = 0;
      pair_whole[k] = 0;
    end
    line_traffic[0].frames_enabled = 0;
    release_resets(0);
    tx_running = 0;
    rx1_running = 0;
    quiet_alarms[0] = 7'(1 << TX_LOST);
    sleep_through_acquisition();
    wait_alarms_clear(0, 60);
    wait_ns(2000);
    expect_alarm(0, 7'h00, "on idles before the pairs");
    clear_counters(0);
    rx_watch[0] = WATCH_PAIRS;
    rx_checking[0] = 1;
    stream[0].pairs = PAIRS;

    dropped_sum = 0;
    unseen_sum = 0;
    for (int k = 0; k < PAIRS; k++) begin
      start = $realtime;
      while (pair_current < k && $realtime - start < 10000.0)
        wait_ns(10);
      if (pair_current < k) begin
        flag($sformatf("map_rx0: pair %0d did not arrive", k));
        break;
      end
      wait_ns(1500);
      read_counter(0, RX_FRAMES_DROPPED, dropped);
      read_counter(0, RX_FRAMES_ERRORED, errored);
      unseen = 2 - pair_starts[k];
      dropped_sum += dropped;
      unseen_sum += unseen;
      $display("pair %2d: A stalled after %0d blocks, %0d frames seen (%0d whole), %0d error blocks, RX_FRAMES_DROPPED %0d, RX_FRAMES_ERRORED %0d",
               k, 39 - k, pair_starts[k], pair_whole[k], pair_errors[k], dropped, errored);
      require(dropped == unseen, $sformatf("pair %0d: RX_FRAMES_DROPPED reads %0d, the mapper never saw %0d frames",
                                           k, dropped, unseen));
      require(errored == pair_errors[k], $sformatf("pair %0d: RX_FRAMES_ERRORED reads %0d, %0d frames ended by an error block",
                                                   k, errored, pair_errors[k]));
    end
    wait_ns(3000);
    $display("RX_FRAMES_DROPPED sum %0d, frames never seen %0d of %0d", dropped_sum, unseen_sum, 2 * PAIRS);
    require(dropped_sum == unseen_sum, $sformatf("RX_FRAMES_DROPPED reads add up to %0d, the mapper never saw %0d frames",
                                                 dropped_sum, unseen_sum));
    require(unseen_sum > 0, "no frame was dropped, so the stalls did not reach a start block");
    require(pair_faults == 0, $sformatf("map_rx0: %0d faults in the pair stream", pair_faults));
    expect_counter(0, RX_FRAMES_DROPPED, 0, "RX_FRAMES_DROPPED after the pairs");
    expect_alarm(0, 7'h00, "after the pairs");
  endtask

  // RUN SELECTION
  function automatic void finish_run();
    $display("run %s, IDLE_STAGE_DEPTH %0d: %0d failures, %0.1f us simulated", test_name, IDLE_STAGE_DEPTH,
             error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    real limit_us;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    set_up_traffic();
    #0.1;
    feed_line(0);
    feed_line(1);

    case (test_name)
      "rx_fault": limit_us = 800;
      "tx_fault": limit_us = 200;
      "rx_oof": limit_us = 1500;
      "rx_lop": limit_us = 2300;
      "rx_drop_count": limit_us = 700;
      default: limit_us = 1;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        flag($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "rx_fault": run_rx_fault();
      "tx_fault": run_tx_fault();
      "rx_oof": run_rx_oof();
      "rx_lop": run_rx_lop();
      "rx_drop_count": run_rx_drop_count();
      default: flag($sformatf("no run named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
