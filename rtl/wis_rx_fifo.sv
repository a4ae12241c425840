// Receive FIFO of 256 words from the line clock to the core clock, with its flush handshake.
module wis_rx_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        write_break,      // the payload written so far does not continue
  output logic        write_flush,
  output logic        overflow,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        write_clock_lost,
  input  logic        read_enable,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [8:0]  read_fill,
  output logic        read_hold,        // any flush
  output logic        read_flush        // a flush started by a reset
);

  // Core side flush states. Bit 1 asks the line side to flush, bit 0 holds the core side flushed.
  localparam logic [1:0] RUN       = 2'b00;
  localparam logic [1:0] WAIT_LOW  = 2'b01;
  localparam logic [1:0] ALONE     = 2'b10;
  localparam logic [1:0] WAIT_HIGH = 2'b11;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int k = 7; k >= 0; k--) begin
      binary[k] = binary[k + 1] ^ gray[k];
    end
    return binary;
  endfunction

  // CROSSINGS

  logic [1:0] core_state;
  logic       line_need;
  logic       line_break;
  logic       line_echo;
  logic       flush_request_seen;
  logic       line_need_seen;
  logic       line_break_seen;
  logic       line_echo_seen;
  logic [8:0] write_gray;
  logic [8:0] write_gray_seen;
  logic [8:0] read_gray;
  logic [8:0] read_gray_seen;

  // The line reset clears the request synchronizer to give the echo a known value. A cleared
  // echo falls a line cycle after line_need rises, and the core side sees the need first and does
  // not take the fall for the end of its flush. The echo synchronizer has no reset, because a
  // core reset must still see an old echo.
  wis_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk      (write_clk),
    .rst      (write_rst),
    .data_in  (core_state[1]),
    .data_out (flush_request_seen)
  );

  wis_sync #(.WIDTH(3)) u_sync_line_flush (
    .clk      (read_clk),
    .rst      (1'b0),
    .data_in  ({line_break, line_echo, line_need}),
    .data_out ({line_break_seen, line_echo_seen, line_need_seen})
  );

  wis_sync #(.WIDTH(9)) u_sync_write_pointer (
    .clk      (read_clk),
    .rst      (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wis_sync #(.WIDTH(9)) u_sync_read_pointer (
    .clk      (write_clk),
    .rst      (1'b0),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // LINE SIDE FLUSH

  // A line reset raises line_need and a payload break raises line_break, each until the core answers
  // with a flush request. The line side stays flushed while it sees that request and echoes it back.
  // A break during a flush needs no flush of its own, since nothing is written until the flush ends.
  logic line_hold;

  assign line_hold = write_rst | line_need | line_break | flush_request_seen;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      line_need <= 1'b1;
    end else if (flush_request_seen) begin
      line_need <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst || flush_request_seen) begin
      line_break <= 1'b0;
    end else if (write_break) begin
      line_break <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    line_echo <= flush_request_seen;
    write_flush <= line_hold;
  end

  // WRITE POINTER

  logic [8:0] write_pointer;
  logic [8:0] read_pointer_seen;
  logic [8:0] write_count;
  logic       write_full;
  logic       write_accept;

  assign write_accept = write_enable & ~write_full & ~line_hold;
  assign write_count = write_pointer - read_pointer_seen;

  always_ff @(posedge write_clk) begin
    if (line_hold) begin
      write_pointer <= '0;
      read_pointer_seen <= '0;
      write_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write_accept);
      read_pointer_seen <= gray_to_binary(read_gray_seen);
      write_full <= write_accept ? write_count == 9'd255 : write_count == 9'd256;
    end
  end

  // The pointer is published one cycle late, once its word is in the SRAM.
  always_ff @(posedge write_clk) begin
    write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  always_ff @(posedge write_clk) begin
    overflow <= write_enable & write_full & ~line_hold;
  end

  // SRAM WRITE PORT

  logic [1:0]  sram_write;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;

  always_ff @(posedge write_clk) begin
    sram_write[0] <= write_accept & ~write_pointer[7];
    sram_write[1] <= write_accept & write_pointer[7];
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      sram_write_address <= write_pointer[6:0];
      sram_write_data <= write_data;
    end
  end

  // CORE SIDE FLUSH

  // core_restart remembers a core reset that arrived after the flush request fell, so that
  // the request is raised again only once the line side has dropped its echo. core_break marks a
  // flush started by a payload break or a lost line clock, which leaves the engine's output running.
  // A reset on either side that meets such a flush turns it into a reset flush.
  logic core_restart;
  logic core_break;
  logic core_hold;
  logic core_live;

  assign core_hold = read_rst | core_state[0];
  assign core_live = ~read_rst & (core_state == RUN);

  // Every core reset raises the request at once, except in WAIT_LOW with the echo still high,
  // where the old echo would be taken for the answer. The request then waits for the echo to fall.
  always_ff @(posedge read_clk) begin
    if (read_rst & ~(core_state == WAIT_LOW & line_echo_seen)) begin
      core_state <= WAIT_HIGH;
    end else begin
      case (core_state)
        RUN: begin
          if (line_need_seen | line_break_seen) begin
            core_state <= WAIT_HIGH;
          end else if (write_clock_lost) begin
            core_state <= ALONE;
          end
        end
        WAIT_LOW: begin
          if (write_clock_lost & ~read_rst) begin
            core_state <= ALONE;
          end else if (~line_echo_seen & (line_need_seen | line_break_seen | core_restart)) begin
            core_state <= WAIT_HIGH;
          end else if (~line_echo_seen) begin
            core_state <= RUN;
          end
        end
        ALONE: begin
          if (~write_clock_lost) begin
            core_state <= WAIT_HIGH;
          end
        end
        default: begin
          if (write_clock_lost) begin
            core_state <= ALONE;
          end else if (line_echo_seen) begin
            core_state <= WAIT_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      core_restart <= 1'b1;
    end else if (core_state == WAIT_HIGH) begin
      core_restart <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst | line_need_seen) begin
      core_break <= 1'b0;
    end else if (core_state == RUN) begin
      core_break <= line_break_seen | write_clock_lost;
    end
  end

  always_ff @(posedge read_clk) begin
    read_hold <= core_hold;
    read_flush <= read_rst | (core_state[0] & ~core_break);
  end

  // READ POINTER AND FILL

  logic [8:0] read_pointer;
  logic [8:0] write_pointer_seen;
  logic [8:0] fill_now;
  logic [8:0] fill_after_read;
  logic       read_nonempty;
  logic       read_accept;

  assign read_accept = read_enable & read_nonempty & ~core_hold;
  assign fill_now = write_pointer_seen - read_pointer;
  assign fill_after_read = write_pointer_seen + ~read_pointer;

  always_ff @(posedge read_clk) begin
    if (core_hold) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 9'(read_accept);
    end
  end

  always_ff @(posedge read_clk) begin
    read_gray <= read_pointer ^ (read_pointer >> 1);
  end

  // The fill is counted after this cycle's read, so it never exceeds the words really held.
  always_ff @(posedge read_clk) begin
    if (!core_live) begin
      write_pointer_seen <= '0;
      read_fill <= '0;
      read_nonempty <= 1'b0;
    end else begin
      write_pointer_seen <= gray_to_binary(write_gray_seen);
      read_fill <= read_accept ? fill_after_read : fill_now;
      read_nonempty <= read_accept ? fill_after_read != 9'd0 : fill_now != 9'd0;
    end
  end

  // SRAM READ PORT

  logic [1:0]  sram_read;
  logic [63:0] sram_read_data [2];
  logic        read_pending;
  logic        read_bank_pending;
  logic        read_bank;

  assign sram_read[0] = read_accept & ~read_pointer[7];
  assign sram_read[1] = read_accept & read_pointer[7];

  always_ff @(posedge read_clk) begin
    read_pending <= read_accept;
    read_valid <= read_pending & ~core_hold;
    read_bank_pending <= read_pointer[7];
    read_bank <= read_bank_pending;
  end

  assign read_data = sram_read_data[read_bank];

  // MEMORY

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    wis_sram_2clk u_sram (
      .write_clk     (write_clk),
      .write_enable  (sram_write[bank]),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .read_clk      (read_clk),
      .read_enable   (sram_read[bank]),
      .read_address  (read_pointer[6:0]),
      .read_data     (sram_read_data[bank])
    );
  end

endmodule
