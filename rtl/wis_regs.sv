// AHB-Lite register file with configuration, alarms, error counters and the interrupt.
module wis_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ahb_hsel,
  input  logic                  ahb_hwrite,
  input  logic                  ahb_hready,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic [31:0]           ahb_hwdata,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  ahb_irq,
  output logic                  settling,        // other domains' state still arriving after rst
  input  logic [1:0][6:0]       alarm,           // synchronized into clk
  input  logic [1:0][14:0]      count_valid,     // counters in map order from B1_ERRORS
  input  logic [1:0][14:0][15:0] count_delta,
  output logic [1:0][14:0]      count_accept,
  output logic [1:0][8:0]       rx_start_fill,
  output logic [1:0][10:0]      tx_max_blocks,
  output logic [1:0][9:0]       tx_admit_blocks,
  output logic [1:0][9:0]       tx_target_fill
);

  localparam logic [31:0] BLOCK_ID = 32'h4F57_0001;
  localparam int          COUNTERS = 15;

  // Word offsets inside a port block
  localparam logic [5:0] ALARM_WORD        = 6'h00;
  localparam logic [5:0] LATCH_WORD        = 6'h01;
  localparam logic [5:0] ENABLE_WORD       = 6'h02;
  localparam logic [5:0] START_FILL_WORD   = 6'h04;
  localparam logic [5:0] MAX_BLOCKS_WORD   = 6'h05;
  localparam logic [5:0] ADMIT_BLOCKS_WORD = 6'h06;
  localparam logic [5:0] TARGET_FILL_WORD  = 6'h07;
  localparam logic [5:0] FIRST_COUNT_WORD  = 6'h08;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE

  logic       transfer;
  logic       read_now;
  logic       write_pending;
  logic [9:0] write_word;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign read_now = transfer & ~ahb_hwrite;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= transfer & ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_word <= ahb_haddr[11:2];
    end
  end

  // DATA PHASE WRITES

  logic [1:0] port_write;

  assign port_write[0] = write_pending & (write_word[9:6] == 4'd1);
  assign port_write[1] = write_pending & (write_word[9:6] == 4'd2);

  // SETTLING

  // ALARM reads 0 and the counter transfers are answered without being taken for 8 cycles after rst.
  // At power-up another domain keeps its old state for up to four of its own edges after its reset
  // pin falls, and that state needs up to four more cycles to cross into clk.
  logic [3:0]      settle_count;
  logic [1:0][6:0] alarm_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settling = ~settle_count[3];
  assign alarm_live = settling ? '0 : alarm;

  // NEXT REGISTER VALUES

  // Reads take these values, so a read in the data phase of a write returns what was written.
  logic [1:0][6:0]  latch;
  logic [1:0][6:0]  enable;
  logic [1:0][6:0]  latch_next;
  logic [1:0][6:0]  enable_next;
  logic [1:0][8:0]  start_fill_next;
  logic [1:0][10:0] max_blocks_next;
  logic [1:0][9:0]  admit_blocks_next;
  logic [1:0][9:0]  target_fill_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      latch_next[p] = alarm_live[p] | latch[p];
      enable_next[p] = enable[p];
      start_fill_next[p] = rx_start_fill[p];
      max_blocks_next[p] = tx_max_blocks[p];
      admit_blocks_next[p] = tx_admit_blocks[p];
      target_fill_next[p] = tx_target_fill[p];
      if (port_write[p]) begin
        case (write_word[5:0])
          LATCH_WORD:        latch_next[p] = alarm_live[p] | (latch[p] & ~ahb_hwdata[6:0]);
          ENABLE_WORD:       enable_next[p] = ahb_hwdata[6:0];
          START_FILL_WORD:   start_fill_next[p] = ahb_hwdata[8:0];
          MAX_BLOCKS_WORD:   max_blocks_next[p] = ahb_hwdata[10:0];
          ADMIT_BLOCKS_WORD: admit_blocks_next[p] = ahb_hwdata[9:0];
          TARGET_FILL_WORD:  target_fill_next[p] = ahb_hwdata[9:0];
          default:           ;
        endcase
      end
    end
  end

  // CONFIGURATION AND ALARMS

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        latch[p] <= '0;
        enable[p] <= '0;
        rx_start_fill[p] <= 9'd176;
        tx_max_blocks[p] <= 11'd1130;
        tx_admit_blocks[p] <= 10'd119;
        tx_target_fill[p] <= 10'd35;
      end
    end else begin
      latch <= latch_next;
      enable <= enable_next;
      rx_start_fill <= start_fill_next;
      tx_max_blocks <= max_blocks_next;
      tx_admit_blocks <= admit_blocks_next;
      tx_target_fill <= target_fill_next;
    end
  end

  logic [1:0] irq_status;
  logic [1:0] irq_status_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      irq_status[p] = |(latch[p] & enable[p]);
      irq_status_next[p] = |(latch_next[p] & enable_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |irq_status;
    end
  end

  // COUNTERS

  // One adder serves all counters, port 0 first in a flat index.
  localparam int SOURCES = 2 * COUNTERS;

  logic [31:0]              counter [2][COUNTERS];
  logic [1:0][COUNTERS-1:0] cleared;       // counter reads as zero whatever its flops hold
  logic [SOURCES-1:0]       pending;
  logic [SOURCES-1:0][15:0] pending_delta;
  logic [SOURCES-1:0]       read_clear;

  assign pending = count_valid;
  assign pending_delta = count_delta;

  // ARBITER

  // Round robin from the source after the last grant. A granted delta is still pending in the
  // cycle that writes it, so it is left out of that cycle's choice.
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] after_last;          // sources above the last grant
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] request_after;
  logic [SOURCES-1:0] below;               // a request sits at a lower index
  logic [SOURCES-1:0] below_after;
  logic [SOURCES-1:0] grant_next;
  logic [SOURCES-1:0] after_next;

  assign request = pending & ~grant;
  assign request_after = request & after_last;

  always_comb begin
    logic lower;
    logic lower_after;
    lower = 1'b0;
    lower_after = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      below[i] = lower;
      below_after[i] = lower_after;
      lower = lower | request[i];
      lower_after = lower_after | request_after[i];
    end
  end

  always_comb begin
    if (|request_after) begin
      grant_next = request_after & ~below_after;
      after_next = below_after;
    end else begin
      grant_next = request & ~below;
      after_next = below;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      after_last <= '0;
    end else begin
      grant <= grant_next;
      if (|request) begin
        after_last <= after_next;
      end
    end
  end

  assign count_accept = grant;

  // SHARED ADDER

  logic [15:0] delta;
  logic [31:0] current;
  logic [32:0] sum;
  logic [31:0] total;
  logic        clear_granted;
  logic [31:0] write_value;

  // The grant register selects the delta and count that are written at the end of its cycle
  always_comb begin
    delta = '0;
    current = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        delta = delta | ({16{grant[p * COUNTERS + k]}} & pending_delta[p * COUNTERS + k]);
        current = current | ({32{grant[p * COUNTERS + k] & ~cleared[p][k]}} & counter[p][k]);
      end
    end
  end

  assign sum = {1'b0, current} + {17'd0, delta};
  assign total = sum[32] ? '1 : sum[31:0];

  // A read clears a counter at the edge that samples its old value. A delta written at that
  // edge is kept, so the counter then holds the delta alone.
  assign clear_granted = |(read_clear & grant);
  assign write_value = clear_granted ? {16'd0, delta} : total;

  // Reset and reads only set the cleared flag, so the 960 counter flops need neither a reset
  // nor a clear gate, and load only when granted.
  for (genvar p = 0; p < 2; p++) begin : gen_port
    for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
      localparam int         INDEX = p * COUNTERS + k;
      localparam logic [9:0] COUNT_ADDRESS = {4'(p + 1), FIRST_COUNT_WORD + 6'(k)};

      assign read_clear[INDEX] = read_now & (ahb_haddr[11:2] == COUNT_ADDRESS);

      always_ff @(posedge clk) begin
        if (rst) begin
          cleared[p][k] <= 1'b1;
        end else if (grant[INDEX]) begin
          cleared[p][k] <= 1'b0;
        end else if (read_clear[INDEX]) begin
          cleared[p][k] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (grant[INDEX]) begin
          counter[p][k] <= write_value;
        end
      end
    end
  end

  // READ DATA

  logic [31:0] read_value;
  logic        read_port;
  logic [5:0]  read_offset;
  logic [5:0]  read_count;

  assign read_offset = ahb_haddr[7:2];
  assign read_count = read_offset - FIRST_COUNT_WORD;

  always_comb begin
    read_value = '0;
    read_port = ahb_haddr[11:8] == 4'd2;
    if (ahb_haddr[11:8] == 4'd0) begin
      if (read_offset == 6'h00) begin
        read_value = BLOCK_ID;
      end else if (read_offset == 6'h01) begin
        read_value = {30'd0, irq_status_next};
      end
    end else if (ahb_haddr[11:8] == 4'd1 || ahb_haddr[11:8] == 4'd2) begin
      case (read_offset)
        ALARM_WORD:        read_value = {25'd0, alarm_live[read_port]};
        LATCH_WORD:        read_value = {25'd0, latch_next[read_port]};
        ENABLE_WORD:       read_value = {25'd0, enable_next[read_port]};
        START_FILL_WORD:   read_value = {23'd0, start_fill_next[read_port]};
        MAX_BLOCKS_WORD:   read_value = {21'd0, max_blocks_next[read_port]};
        ADMIT_BLOCKS_WORD: read_value = {22'd0, admit_blocks_next[read_port]};
        TARGET_FILL_WORD:  read_value = {22'd0, target_fill_next[read_port]};
        default: begin
          if (read_offset >= FIRST_COUNT_WORD && read_offset < FIRST_COUNT_WORD + 6'(COUNTERS)
              && ~cleared[read_port][read_count[3:0]]) begin
            read_value = counter[read_port][read_count[3:0]];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~read_now) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
