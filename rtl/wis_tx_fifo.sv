// Transmit FIFO of 768 words from the core clock to the line clock, with its flush handshake.
module wis_tx_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [9:0]  write_free,
  output logic        write_flush,
  input  logic        read_clock_lost,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_enable,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [9:0]  read_fill,
  output logic        read_flush,
  output logic        underflow
);

  // Core side flush states. Bit 1 asks the line side to flush and bit 0 holds the core side flushed.
  // REJOIN lets the core side run on with the stream that it started alone while the line side drops
  // its echo.
  localparam logic [2:0] RUN       = 3'b000;
  localparam logic [2:0] WAIT_LOW  = 3'b001;
  localparam logic [2:0] ALONE     = 3'b010;
  localparam logic [2:0] WAIT_HIGH = 3'b011;
  localparam logic [2:0] REJOIN    = 3'b100;

  // Positions run over the middle 1,536 codes of an 11-bit reflected Gray code. The codes of
  // 256 and 1,791 differ only in bit 10, so the wrap also changes a single bit.
  localparam logic [10:0] FIRST_POSITION = 11'd256;
  localparam logic [10:0] LAST_POSITION  = 11'd1791;

  function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int k = 9; k >= 0; k--) begin
      binary[k] = binary[k + 1] ^ gray[k];
    end
    return binary;
  endfunction

  function automatic logic [10:0] next_position(input logic [10:0] position);
    return position == LAST_POSITION ? FIRST_POSITION : position + 11'd1;
  endfunction

  // Free words from the read position minus the write position, taken modulo 1,536.
  function automatic logic [9:0] free_words(input logic [12:0] difference);
    logic [12:0] below;
    logic [12:0] above;
    below = difference - 13'd768;
    above = difference + 13'd768;
    return below[12] ? above[9:0] : below[9:0];
  endfunction

  // Held words from the write position minus the read position, taken modulo 1,536.
  function automatic logic [9:0] held_words(input logic [12:0] difference);
    logic [12:0] wrapped;
    wrapped = difference + 13'd1536;
    return difference[12] ? wrapped[9:0] : difference[9:0];
  endfunction

  // CROSSINGS

  logic [2:0]  core_state;
  logic        line_need;
  logic        line_echo;
  logic        flush_request_seen;
  logic        line_need_seen;
  logic        line_echo_seen;
  logic [10:0] write_gray;
  logic [10:0] write_gray_seen;
  logic [10:0] read_gray;
  logic [10:0] read_gray_seen;

  // The line reset clears the request synchronizer to give the echo a known value. A cleared
  // echo falls a line cycle after line_need rises, and the core side sees the need first and does
  // not take the fall for the end of its flush. The echo synchronizer has no reset, because a
  // core reset must still see an old echo.
  wis_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk      (read_clk),
    .rst      (read_rst),
    .data_in  (core_state[1]),
    .data_out (flush_request_seen)
  );

  wis_sync #(.WIDTH(2)) u_sync_line_flush (
    .clk      (write_clk),
    .rst      (1'b0),
    .data_in  ({line_echo, line_need}),
    .data_out ({line_echo_seen, line_need_seen})
  );

  wis_sync #(.WIDTH(11)) u_sync_write_pointer (
    .clk      (read_clk),
    .rst      (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wis_sync #(.WIDTH(11)) u_sync_read_pointer (
    .clk      (write_clk),
    .rst      (1'b0),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // CORE SIDE FLUSH

  // core_restart remembers a core reset that arrived after the flush request fell, so that
  // the request is raised again only once the line side has dropped its echo.
  logic core_restart;
  logic core_hold;
  logic core_live;

  assign core_hold = write_rst | core_state[0];
  assign core_live = ~write_rst & (core_state == RUN);

  // Every core reset raises the request at once, except in WAIT_LOW or REJOIN with the echo still high,
  // where the old echo would be taken for the answer. The request then waits for the echo to fall.
  // When a lost line clock returns, the core side keeps the stream that it wrote alone. The line side
  // flushes on the request and then reads that stream from its first word. Only a line reset taken
  // meanwhile flushes the core side again.
  always_ff @(posedge write_clk) begin
    if (write_rst & ~((core_state == WAIT_LOW | core_state == REJOIN) & line_echo_seen)) begin
      core_state <= WAIT_HIGH;
    end else begin
      case (core_state)
        RUN: begin
          if (line_need_seen) begin
            core_state <= WAIT_HIGH;
          end
        end
        WAIT_LOW: begin
          if (read_clock_lost & ~write_rst) begin
            core_state <= ALONE;
          end else if (~line_echo_seen & (line_need_seen | core_restart)) begin
            core_state <= WAIT_HIGH;
          end else if (~line_echo_seen) begin
            core_state <= RUN;
          end
        end
        ALONE: begin
          if (~read_clock_lost & line_need_seen) begin
            core_state <= WAIT_HIGH;
          end else if (~read_clock_lost & line_echo_seen) begin
            core_state <= REJOIN;
          end
        end
        REJOIN: begin
          if (write_rst | line_need_seen) begin
            core_state <= WAIT_LOW;
          end else if (~line_echo_seen) begin
            core_state <= RUN;
          end
        end
        default: begin
          if (read_clock_lost) begin
            core_state <= ALONE;
          end else if (line_echo_seen) begin
            core_state <= WAIT_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      core_restart <= 1'b1;
    end else if (core_state == WAIT_HIGH) begin
      core_restart <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    write_flush <= core_hold;
  end

  // WRITE POSITION AND FREE SPACE

  // While the line side is absent the core side runs alone against an empty read position.
  logic [10:0] write_position;
  logic [2:0]  write_bank;
  logic [6:0]  write_index;
  logic [10:0] read_position_seen;
  logic [9:0]  free_now;
  logic [9:0]  free_after_write;
  logic        write_room;
  logic        write_accept;

  assign write_accept = write_enable & write_room & ~core_hold;
  assign free_now = free_words({2'b00, read_position_seen} - {2'b00, write_position});
  assign free_after_write = free_words({2'b00, read_position_seen} + ~{2'b00, write_position});

  always_ff @(posedge write_clk) begin
    if (core_hold) begin
      write_position <= FIRST_POSITION;
      write_bank <= '0;
      write_index <= '0;
    end else if (write_accept) begin
      write_position <= next_position(write_position);
      write_index <= write_index + 7'd1;
      if (write_index == 7'd127) begin
        write_bank <= write_bank == 3'd5 ? 3'd0 : write_bank + 3'd1;
      end
    end
  end

  // The position is published one cycle late, once its word is in the SRAM.
  always_ff @(posedge write_clk) begin
    write_gray <= write_position ^ (write_position >> 1);
  end

  always_ff @(posedge write_clk) begin
    if (!core_live) begin
      read_position_seen <= FIRST_POSITION;
    end else begin
      read_position_seen <= gray_to_binary(read_gray_seen);
    end
  end

  always_ff @(posedge write_clk) begin
    if (core_hold) begin
      write_free <= '0;
      write_room <= 1'b0;
    end else begin
      write_free <= write_accept ? free_after_write : free_now;
      write_room <= write_accept ? free_after_write != 10'd0 : free_now != 10'd0;
    end
  end

  // SRAM WRITE PORT

  logic [5:0]  sram_write;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 6; bank++) begin
      sram_write[bank] <= write_accept & (write_bank == 3'(bank));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      sram_write_address <= write_index;
      sram_write_data <= write_data;
    end
  end

  // LINE SIDE FLUSH

  // A line reset raises line_need until the core answers with a flush request.
  // The line side stays flushed while it sees that request and echoes it back.
  logic line_hold;

  assign line_hold = read_rst | line_need | flush_request_seen;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      line_need <= 1'b1;
    end else if (flush_request_seen) begin
      line_need <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    line_echo <= flush_request_seen;
    read_flush <= line_hold;
  end

  // READ POSITION AND FILL

  logic [10:0] read_position;
  logic [2:0]  read_bank;
  logic [6:0]  read_index;
  logic [10:0] write_position_seen;
  logic [9:0]  fill_now;
  logic [9:0]  fill_after_read;
  logic        read_nonempty;
  logic        read_accept;

  assign read_accept = read_enable & read_nonempty & ~line_hold;
  assign fill_now = held_words({2'b00, write_position_seen} - {2'b00, read_position});
  assign fill_after_read = held_words({2'b00, write_position_seen} + ~{2'b00, read_position});

  always_ff @(posedge read_clk) begin
    if (line_hold) begin
      read_position <= FIRST_POSITION;
      read_bank <= '0;
      read_index <= '0;
    end else if (read_accept) begin
      read_position <= next_position(read_position);
      read_index <= read_index + 7'd1;
      if (read_index == 7'd127) begin
        read_bank <= read_bank == 3'd5 ? 3'd0 : read_bank + 3'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    read_gray <= read_position ^ (read_position >> 1);
  end

  // The fill is counted after this cycle's read, so it never exceeds the words really held.
  always_ff @(posedge read_clk) begin
    if (line_hold) begin
      write_position_seen <= FIRST_POSITION;
      read_fill <= '0;
      read_nonempty <= 1'b0;
    end else begin
      write_position_seen <= gray_to_binary(write_gray_seen);
      read_fill <= read_accept ? fill_after_read : fill_now;
      read_nonempty <= read_accept ? fill_after_read != 10'd0 : fill_now != 10'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    underflow <= read_enable & ~read_nonempty & ~line_hold;
  end

  // SRAM READ PORT

  logic [5:0]  sram_read;
  logic [63:0] sram_read_data [6];
  logic        read_pending;
  logic [2:0]  read_bank_pending;
  logic [2:0]  read_bank_valid;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      sram_read[bank] = read_accept & (read_bank == 3'(bank));
    end
  end

  // A read side whose clock has just returned reads with its old position for the two cycles that the
  // flush request takes through its synchronizer. Read data is therefore qualified again with line_hold
  // as it leaves, so that no word of such a read reaches the builder.
  logic read_done;

  assign read_valid = read_done & ~line_hold;

  always_ff @(posedge read_clk) begin
    read_pending <= read_accept;
    read_done <= read_pending & ~line_hold;
    read_bank_pending <= read_bank;
    read_bank_valid <= read_bank_pending;
  end

  assign read_data = sram_read_data[read_bank_valid];

  // MEMORY

  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
    wis_sram_2clk u_sram (
      .write_clk     (write_clk),
      .write_enable  (sram_write[bank]),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .read_clk      (read_clk),
      .read_enable   (sram_read[bank]),
      .read_address  (read_index),
      .read_data     (sram_read_data[bank])
    );
  end

endmodule
