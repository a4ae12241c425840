// Receive SONET terminator for one 10GBASE-W port.
module wis_rx_term (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] xsbi_data,
  input  logic        flush,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        payload_break,
  output logic        oof,
  output logic        lof,
  output logic        lop,
  output logic        ais_p,
  output logic [3:0]  b1_errors,
  output logic        b1_valid,
  output logic [7:0]  b2_errors,
  output logic [3:0]  b3_errors,
  output logic        b3_valid,
  output logic        pointer_increment,
  output logic        pointer_decrement,
  output logic        pointer_new_data
);

  localparam logic [6:0] SEED = 7'h7F;
  localparam logic [6:0] POH_WORDS = 7'd32;        // path overhead and fixed stuff at the start of each SPE row
  localparam logic [6:0] B2_BLOCK = 7'd0;          // B2 bytes in row 5, TOH columns 1 to 192

  // FRAMER

  logic [15:0] aligned_word;
  logic [3:0]  row;
  logic [6:0]  block;
  logic [6:0]  slot;
  logic        realign;
  logic        in_frame;
  logic        framer_oof;
  logic        lof_declared;

  wis_rx_framer u_framer (
    .clk          (clk),
    .rst          (rst),
    .xsbi_data    (xsbi_data),
    .aligned_word (aligned_word),
    .row          (row),
    .block        (block),
    .slot         (slot),
    .realign      (realign),
    .in_frame     (in_frame),
    .oof          (framer_oof),
    .lof          (lof),
    .lof_declared (lof_declared)
  );

  // POSITION DECODE

  logic [15:0] frame_word;
  logic [6:0]  frame_slot;
  logic        frame_first;
  logic        unscrambled;
  logic        section_overhead;
  logic        b1_position;
  logic        h1_position;
  logic        h2_position;
  logic        h3_block;
  logic        stuff_block;
  logic        capacity_block;
  logic        capacity_first;
  logic        load_position;
  logic        b2_position;

  always_ff @(posedge clk) begin
    frame_word <= aligned_word;
    frame_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_first <= 1'b0;
      unscrambled <= 1'b0;
      section_overhead <= 1'b0;
      b1_position <= 1'b0;
      h1_position <= 1'b0;
      h2_position <= 1'b0;
      h3_block <= 1'b0;
      stuff_block <= 1'b0;
      capacity_block <= 1'b0;
      capacity_first <= 1'b0;
      load_position <= 1'b0;
      b2_position <= 1'b0;
    end else begin
      frame_first <= row == 4'd0 && block == 7'd0 && slot == 7'd0;
      unscrambled <= row == 4'd0 && block < 7'd3;
      section_overhead <= row < 4'd3 && block < 7'd3;
      b1_position <= row == 4'd1 && block == 7'd0 && slot == 7'd0;
      h1_position <= row == 4'd3 && block == 7'd0 && slot == 7'd0;
      h2_position <= row == 4'd3 && block == 7'd1 && slot == 7'd0;
      h3_block <= row == 4'd3 && block == 7'd2;
      stuff_block <= row == 4'd3 && block == 7'd3;
      capacity_block <= block >= 7'd3;
      capacity_first <= row == 4'd3 && block == 7'd3 && slot == 7'd0;
      load_position <= row == 4'd0 && block == 7'd0;
      b2_position <= row == 4'd4 && block == B2_BLOCK;
    end
  end

  // DESCRAMBLER

  logic [6:0]  scrambler_state;
  logic [6:0]  scrambler_next;
  logic [15:0] scrambler_mask;

  always_comb begin
    scrambler_next = scrambler_state;
    for (int i = 15; i >= 0; i--) begin
      scrambler_mask[i] = scrambler_next[6];
      scrambler_next = {scrambler_next[5:0], scrambler_next[6] ^ scrambler_next[5]};
    end
  end

  // The seed is loaded one word early because the counters label the aligner output, a stage ahead.
  always_ff @(posedge clk) begin
    scrambler_state <= (row == 4'd0 && block == 7'd3 && slot == 7'd0) ? SEED : scrambler_next;
  end

  logic [15:0] line_data;

  always_ff @(posedge clk) begin
    line_data <= frame_word ^ (unscrambled ? 16'd0 : scrambler_mask);
  end

  // B1 PARITY

  logic [15:0] b1_sum;
  logic [7:0]  b1_parity;
  logic        frame_whole;
  logic        previous_whole;

  always_ff @(posedge clk) begin
    b1_sum <= frame_first ? frame_word : b1_sum ^ frame_word;
    if (frame_first) begin
      b1_parity <= b1_sum[15:8] ^ b1_sum[7:0];
    end
  end

  // A frame counts as whole when the position counters ran through it without a reload.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_whole <= 1'b0;
      previous_whole <= 1'b0;
    end else begin
      if (frame_first) begin
        previous_whole <= frame_whole;
        frame_whole <= 1'b1;
      end
      if (realign) begin
        frame_whole <= 1'b0;
      end
    end
  end

  // SPE LOCATION

  logic [9:0] capacity_count;
  logic [9:0] capacity_index;
  logic       justify_increment;
  logic       justify_decrement;
  logic [9:0] active_pointer;
  logic       stuffed;

  assign capacity_index = capacity_first ? 10'd0 : capacity_count;
  assign stuffed = stuff_block && justify_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      capacity_count <= '0;
    end else begin
      capacity_count <= capacity_index + 10'(capacity_block && frame_slot == 7'd95);
    end
  end

  logic        spe_word;
  logic        spe_start;
  logic        b1_word;
  logic        h1_word;
  logic        h2_word;
  logic        covered;
  logic        bank_load;
  logic        b2_word;
  logic [6:0]  line_slot;

  // A decrement from offset 0 puts J1 on the first H3 byte, where the running SPE count ends anyway.
  always_ff @(posedge clk) begin
    if (rst) begin
      spe_word <= 1'b0;
      spe_start <= 1'b0;
      b1_word <= 1'b0;
      h1_word <= 1'b0;
      h2_word <= 1'b0;
      covered <= 1'b0;
      bank_load <= 1'b0;
      b2_word <= 1'b0;
    end else begin
      spe_word <= (capacity_block && !stuffed) || (h3_block && justify_decrement);
      spe_start <= frame_slot == 7'd0 && capacity_block && !stuffed && capacity_index == active_pointer;
      b1_word <= b1_position;
      h1_word <= h1_position;
      h2_word <= h2_position;
      covered <= !section_overhead;
      bank_load <= load_position;
      b2_word <= b2_position;
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= frame_slot;
  end

  // B1 CHECK

  logic [7:0] b1_mismatch;
  logic       b1_check;
  logic [3:0] b1_count;

  always_ff @(posedge clk) begin
    if (b1_word) begin
      b1_mismatch <= b1_parity ^ line_data[15:8];
    end
  end

  always_comb begin
    b1_count = '0;
    for (int i = 0; i < 8; i++) begin
      b1_count = b1_count + 4'(b1_mismatch[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_check <= 1'b0;
      b1_valid <= 1'b0;
      b1_errors <= '0;
    end else begin
      b1_check <= b1_word && previous_whole && in_frame;
      b1_valid <= b1_check;
      b1_errors <= b1_check ? b1_count : 4'd0;
    end
  end

  // B2 CHECK

  wis_rx_b2_check u_b2_check (
    .clk       (clk),
    .rst       (rst),
    .line_word (line_data),
    .covered   (covered),
    .bank_load (bank_load),
    .b2_word   (b2_word),
    .report    (previous_whole && in_frame),
    .b2_errors (b2_errors)
  );

  // POINTER

  logic pointer_normal;
  logic pointer_lop;
  logic pointer_ais;

  wis_rx_pointer u_pointer (
    .clk               (clk),
    .rst               (rst),
    .overhead_byte     (line_data[15:8]),
    .h1_word           (h1_word),
    .h2_word           (h2_word),
    .in_frame          (in_frame),
    .lof_declared      (lof_declared),
    .active_pointer    (active_pointer),
    .pointer_normal    (pointer_normal),
    .justify_increment (justify_increment),
    .justify_decrement (justify_decrement),
    .lop               (pointer_lop),
    .ais_p             (pointer_ais),
    .pointer_increment (pointer_increment),
    .pointer_decrement (pointer_decrement),
    .pointer_new_data  (pointer_new_data)
  );

  // SPE POSITION

  logic [6:0]  spe_block;
  logic [3:0]  spe_row;
  logic [6:0]  spe_block_now;
  logic [3:0]  spe_row_now;
  logic [15:0] path_data;
  logic        path_start;
  logic        path_word;
  logic        payload_word;
  logic        b3_word;
  logic        spe_locked;
  logic        spe_from_j1;    // the SPE in progress began at a J1, not where the previous one ended
  logic        path_j1;
  logic        path_cut;       // a J1 that cuts short an SPE begun at a J1
  logic        path_ok;

  assign path_ok = in_frame && pointer_normal;
  assign spe_block_now = spe_start ? 7'd0 : spe_block;
  assign spe_row_now = spe_start ? 4'd0 : spe_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      spe_block <= '0;
      spe_row <= '0;
    end else if (spe_word && line_slot == 7'd95) begin
      spe_block <= spe_block_now == 7'd86 ? 7'd0 : spe_block_now + 7'd1;
      if (spe_block_now == 7'd86) begin
        spe_row <= spe_row_now == 4'd8 ? 4'd0 : spe_row_now + 4'd1;
      end else begin
        spe_row <= spe_row_now;
      end
    end else begin
      spe_block <= spe_block_now;
      spe_row <= spe_row_now;
    end
  end

  // An SPE also starts where the previous one ends, which matters when a new offset moves J1 later.
  always_ff @(posedge clk) begin
    if (rst) begin
      spe_locked <= 1'b0;
    end else if (!path_ok) begin
      spe_locked <= 1'b0;
    end else if (spe_start) begin
      spe_locked <= 1'b1;
    end
  end

  // An SPE that began where the previous one ended fills the gap up to a J1 that moved later, so a J1
  // that cuts it short loses nothing.
  always_ff @(posedge clk) begin
    if (rst || !path_ok) begin
      spe_from_j1 <= 1'b0;
    end else if (spe_word && spe_block_now == 7'd0 && spe_row_now == 4'd0 && line_slot == 7'd0) begin
      spe_from_j1 <= spe_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_start <= 1'b0;
      path_j1 <= 1'b0;
      path_cut <= 1'b0;
      path_word <= 1'b0;
      payload_word <= 1'b0;
      b3_word <= 1'b0;
    end else begin
      path_start <= spe_word && spe_block_now == 7'd0 && spe_row_now == 4'd0 && line_slot == 7'd0
                    && (spe_start || spe_locked);
      path_j1 <= spe_start;
      path_cut <= spe_start && spe_from_j1 && (spe_block != 7'd0 || spe_row != 4'd0);
      path_word <= spe_word;
      payload_word <= spe_word && !(spe_block_now == 7'd0 && line_slot < POH_WORDS);
      b3_word <= spe_word && spe_block_now == 7'd0 && spe_row_now == 4'd1 && line_slot == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    path_data <= line_data;
  end

  // B3 CHECK

  logic [15:0] b3_sum;
  logic [7:0]  b3_parity;
  logic        spe_tracked;
  logic        b3_known;
  logic [7:0]  b3_mismatch;
  logic        b3_check;
  logic [3:0]  b3_count;

  always_ff @(posedge clk) begin
    if (path_start) begin
      b3_sum <= path_data;
      b3_parity <= b3_sum[15:8] ^ b3_sum[7:0];
    end else if (path_word) begin
      b3_sum <= b3_sum ^ path_data;
    end
    if (b3_word) begin
      b3_mismatch <= b3_parity ^ path_data[15:8];
    end
  end

  // B3 is reported only for an SPE followed from its J1 while in frame and in NORM.
  always_ff @(posedge clk) begin
    if (rst) begin
      spe_tracked <= 1'b0;
      b3_known <= 1'b0;
    end else if (!path_ok) begin
      spe_tracked <= 1'b0;
      b3_known <= 1'b0;
    end else if (path_start) begin
      spe_tracked <= 1'b1;
      b3_known <= spe_tracked;
    end
  end

  always_comb begin
    b3_count = '0;
    for (int i = 0; i < 8; i++) begin
      b3_count = b3_count + 4'(b3_mismatch[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_check <= 1'b0;
      b3_valid <= 1'b0;
      b3_errors <= '0;
    end else begin
      b3_check <= b3_word && b3_known && path_ok;
      b3_valid <= b3_check;
      b3_errors <= b3_check ? b3_count : 4'd0;
    end
  end

  // PACKER

  logic        pack_active;
  logic        pack_take;
  logic        pack_break;
  logic [1:0]  pack_count;
  logic [15:0] stream_bits;
  logic [47:0] pack_shift;

  assign pack_take = payload_word && pack_active && path_ok;
  assign pack_break = pack_active && (!path_ok || pointer_new_data || path_cut);

  // Stream bit 0 is the first bit on the line, which is bit 15 of the word.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stream_bits[i] = path_data[15 - i];
    end
  end

  // A break ends the stream in the FIFO: the path is lost, a new data flag arrives, or a J1 cuts short
  // an SPE begun at a J1. After the first two the packer waits for a J1, and after a cut it starts a
  // new word there, so the new stream begins on a 64-bit boundary of its SPE. A flush only suppresses
  // the writes, so the words after it stay on the same boundaries.
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_active <= 1'b0;
      pack_count <= '0;
      fifo_write <= 1'b0;
      payload_break <= 1'b0;
    end else begin
      if (!path_ok || pointer_new_data) begin
        pack_active <= 1'b0;
      end else if (path_j1) begin
        pack_active <= 1'b1;
      end

      if (!pack_active || path_cut) begin
        pack_count <= '0;
      end else if (pack_take) begin
        pack_count <= pack_count + 2'd1;
      end

      fifo_write <= pack_take && pack_count == 2'd3 && !flush;
      payload_break <= pack_break;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_take) begin
      pack_shift <= {stream_bits, pack_shift[47:16]};
    end
    if (pack_take && pack_count == 2'd3) begin
      fifo_data <= {stream_bits, pack_shift};
    end
  end

  // ALARMS

  always_ff @(posedge clk) begin
    if (rst) begin
      oof <= 1'b1;
      lop <= 1'b1;
      ais_p <= 1'b0;
    end else begin
      oof <= framer_oof;
      lop <= pointer_lop;
      ais_p <= pointer_ais;
    end
  end

endmodule
