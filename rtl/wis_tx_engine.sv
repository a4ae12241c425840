// Transmit 66b engine: pacing, idle deletion, frame admission and packing into the FIFO.
module wis_tx_engine #(
  parameter int IDLE_STAGE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] map_data,
  input  logic        map_valid,
  output logic        map_ready,
  input  logic        fifo_flush,
  input  logic [9:0]  fifo_free,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  input  logic [10:0] max_blocks,
  input  logic [9:0]  admit_blocks,
  input  logic [9:0]  target_fill,
  output logic        frame_dropped,
  output logic        frame_cut,
  output logic        idle_deleted,
  output logic        idle_inserted
);

  localparam int COUNT_WIDTH = $clog2(IDLE_STAGE_DEPTH + 1);
  localparam logic [9:0] FIFO_WORDS = 10'd768;
  localparam logic [9:0] WRITE_MARGIN = 10'd4;   // words written but possibly not yet seen in fifo_free

  localparam logic [65:0] IDLE_BLOCK  = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  logic clear;

  assign clear = rst || fifo_flush;

  // PACED INPUT STAGE
  logic        slot;
  logic        in_valid;
  logic [65:0] in_block;

  wis_pcs_pacer u_pacer (
    .clk  (clk),
    .rst  (rst),
    .slot (slot)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      map_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      map_ready <= slot;
      in_valid <= map_valid && map_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (map_ready) begin
      in_block <= map_data;
    end
  end

  // DESCRAMBLE
  logic        plain_valid;
  logic [65:0] plain_block;

  wis_pcs_descrambler u_descrambler (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (in_valid),
    .in_block  (in_block),
    .out_valid (plain_valid),
    .out_block (plain_block)
  );

  // BLOCK TYPE
  logic        plain_start;
  logic        plain_terminate;
  logic        plain_terminate_late;
  logic        plain_idle;
  logic        plain_sequence_set;

  wis_pcs_block_type u_block_type (
    .block          (plain_block),
    .start          (plain_start),
    .terminate      (plain_terminate),
    .terminate_late (plain_terminate_late),
    .idle           (plain_idle),
    .ordered_set    (),
    .sequence_set   (plain_sequence_set),
    .data           ()
  );

  logic        typed_valid;
  logic [65:0] typed_block;
  logic        typed_start;
  logic        typed_terminate;
  logic        typed_terminate_late;
  logic        typed_idle;
  logic        typed_boundary; // control block that is neither a start nor a terminate
  logic        typed_repeat;   // sequence ordered set equal to the block before it

  always_ff @(posedge clk) begin
    if (clear) begin
      typed_valid <= 1'b0;
    end else begin
      typed_valid <= plain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plain_valid) begin
      typed_block <= plain_block;
      typed_start <= plain_start;
      typed_terminate <= plain_terminate;
      typed_terminate_late <= plain_terminate_late;
      typed_idle <= plain_idle;
      typed_boundary <= (plain_block[1:0] == 2'b01) && !plain_start && !plain_terminate;
      typed_repeat <= plain_sequence_set && (plain_block == typed_block);
    end
  end

  // FILL THRESHOLDS
  // Block thresholds become word thresholds by the factor 33/32, rounded so
  // that each compare holds exactly for the fill in blocks (words x 64 / 66).
  logic [10:0]            target_high_words;
  logic [10:0]            target_low_words;
  logic [10:0]            admit_words;
  logic [9:0]             fill_words;
  logic [COUNT_WIDTH-1:0] stage_count;
  logic                   above_target;
  logic                   below_target;
  logic                   admit_room;
  logic                   write_room;

  assign fill_words = FIFO_WORDS - fifo_free;

  always_ff @(posedge clk) begin
    target_high_words <= {1'b0, target_fill} + {6'd0, target_fill[9:5]};
    target_low_words <= {1'b0, target_fill} + {6'd0, target_fill[9:5]} + {10'd0, target_fill[4:0] != '0};
    admit_words <= {1'b0, admit_blocks} + {6'd0, admit_blocks[9:5]} + {10'd0, admit_blocks[4:0] != '0};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      above_target <= 1'b0;
      below_target <= 1'b0;
      admit_room <= 1'b0;
      write_room <= 1'b0;
    end else begin
      above_target <= {1'b0, fill_words} > target_high_words;
      below_target <= {1'b0, fill_words} < target_low_words;
      admit_room <= {1'b0, fifo_free} >= (admit_words + 11'(stage_count));
      write_room <= fifo_free >= WRITE_MARGIN;
    end
  end

  // EDIT DECISION
  // One staging entry is kept back for the error block that cuts a frame. A control block other than a
  // start or terminate ends a frame, as in clause 49. Inside an admitted frame it is replaced by the error
  // block, and in the tail of a dropped or cut frame it ends the discard and is handled as an idle gap.
  logic        in_frame;
  logic        dropping;
  logic [10:0] frame_length;
  logic        after_late_terminate;
  logic        repeat_deleted;
  logic        space;
  logic        stage_write;
  logic [65:0] stage_data;
  logic        in_frame_next;
  logic        dropping_next;
  logic [10:0] frame_length_next;
  logic        repeat_deleted_next;
  logic        dropped_next;
  logic        cut_next;
  logic        deleted_next;

  assign space = stage_count < COUNT_WIDTH'(IDLE_STAGE_DEPTH - 1);

  always_comb begin
    stage_write = 1'b0;
    stage_data = typed_block;
    in_frame_next = in_frame;
    dropping_next = dropping;
    frame_length_next = frame_length;
    repeat_deleted_next = repeat_deleted;
    dropped_next = 1'b0;
    cut_next = 1'b0;
    deleted_next = 1'b0;

    if (typed_valid) begin
      repeat_deleted_next = 1'b0;
      if (typed_start) begin
        if (admit_room && space) begin
          stage_write = 1'b1;
          in_frame_next = 1'b1;
          dropping_next = 1'b0;
          frame_length_next = 11'd1;
        end else begin
          dropping_next = 1'b1;
          in_frame_next = 1'b0;
          dropped_next = 1'b1;
        end
      end else if (dropping && !typed_boundary) begin
        dropping_next = !typed_terminate;
      end else if (in_frame && !typed_boundary) begin
        if ((frame_length == max_blocks) || !space) begin
          stage_write = 1'b1;
          stage_data = ERROR_BLOCK;
          in_frame_next = 1'b0;
          dropping_next = !typed_terminate;
          cut_next = 1'b1;
        end else begin
          stage_write = 1'b1;
          in_frame_next = !typed_terminate;
          frame_length_next = frame_length + 11'd1;
        end
      end else if (in_frame) begin
        stage_write = 1'b1;
        stage_data = ERROR_BLOCK;
        in_frame_next = 1'b0;
        cut_next = 1'b1;
      end else begin
        dropping_next = 1'b0;
        if (above_target && typed_idle && !after_late_terminate) begin
          deleted_next = 1'b1;
        end else if (above_target && typed_repeat && !repeat_deleted) begin
          deleted_next = 1'b1;
          repeat_deleted_next = 1'b1;
        end else begin
          stage_write = space;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      frame_length <= '0;
      after_late_terminate <= 1'b0;
      repeat_deleted <= 1'b0;
      frame_dropped <= 1'b0;
      frame_cut <= 1'b0;
      idle_deleted <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      dropping <= dropping_next;
      frame_length <= frame_length_next;
      repeat_deleted <= repeat_deleted_next;
      frame_dropped <= dropped_next;
      frame_cut <= cut_next;
      idle_deleted <= deleted_next;
      if (typed_valid) begin
        after_late_terminate <= typed_terminate_late;
      end
    end
  end

  // STAGING
  logic        stage_read;
  logic [65:0] head;

  wis_pcs_staging #(
    .DEPTH (IDLE_STAGE_DEPTH),
    .WIDTH (66)
  ) u_staging (
    .clk        (clk),
    .rst        (clear),
    .write      (stage_write),
    .write_data (stage_data),
    .read       (stage_read),
    .head       (head),
    .count      (stage_count)
  );

  // WRITER
  // Idles are only added between frames, so a mapper that pauses inside a
  // frame leaves the FIFO to drain rather than get an idle in the frame.
  // The slot after a deletion gets no idle either, because the fill sits at
  // the target then and the idle would only undo the deletion.
  logic        insert;
  logic        after_delete;
  logic        select_valid;
  logic [65:0] select_block;

  assign stage_read = slot && write_room && (stage_count != '0);
  assign insert = slot && write_room && (stage_count == '0) && below_target && !in_frame && !after_delete;

  always_ff @(posedge clk) begin
    if (clear) begin
      after_delete <= 1'b0;
    end else if (deleted_next) begin
      after_delete <= 1'b1;
    end else if (slot) begin
      after_delete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      select_valid <= 1'b0;
      idle_inserted <= 1'b0;
    end else begin
      select_valid <= stage_read || insert;
      idle_inserted <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read || insert) begin
      select_block <= stage_read ? head : IDLE_BLOCK;
    end
  end

  // RESCRAMBLE AND PACK
  logic        line_valid;
  logic [65:0] line_block;

  wis_pcs_scrambler u_scrambler (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (select_valid),
    .in_block  (select_block),
    .out_valid (line_valid),
    .out_block (line_block)
  );

  wis_pcs_packer u_packer (
    .clk        (clk),
    .rst        (clear),
    .in_valid   (line_valid),
    .in_block   (line_block),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data)
  );

endmodule
