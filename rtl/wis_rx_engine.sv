// Receive 66b engine: block lock, descrambling, idle insertion and pacing towards the mapper.
module wis_rx_engine #(
  parameter int IDLE_STAGE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_hold,
  input  logic        fifo_flush,
  input  logic [8:0]  fifo_fill,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        line_lost,
  input  logic [8:0]  start_fill,
  output logic [65:0] map_data,
  output logic        map_valid,
  input  logic        map_ready,
  output logic        block_lock,
  output logic        frame_dropped,
  output logic        frame_errored,
  output logic        idle_inserted
);

  localparam int COUNT_WIDTH = $clog2(IDLE_STAGE_DEPTH + 1);

  localparam logic [65:0] IDLE_BLOCK  = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam logic [65:0] FAULT_BLOCK = {28'd0, 4'h0, 8'h01, 8'h00, 8'h00, 8'h4B, 2'b01};  // sequence ordered set, local fault

  localparam logic [2:0] SEND_NONE  = 3'd0;
  localparam logic [2:0] SEND_HEAD  = 3'd1;
  localparam logic [2:0] SEND_IDLE  = 3'd2;
  localparam logic [2:0] SEND_FAULT = 3'd3;
  localparam logic [2:0] SEND_ERROR = 3'd4;

  // Every flush restarts the input side on the new stream. Only a flush started by a reset also clears
  // the frame state and the output side, so a break keeps the mapper's stream going.
  logic clear;
  logic clear_output;

  assign clear = rst || fifo_hold;
  assign clear_output = rst || fifo_flush;

  // GEARBOX AND LOCK
  logic                   room;
  logic                   slip;
  logic                   raw_valid;
  logic [65:0]            raw_block;
  logic                   plain_valid;
  logic [65:0]            plain_block;
  logic [COUNT_WIDTH-1:0] stage_count;

  assign room = (stage_count + plain_valid) < COUNT_WIDTH'(IDLE_STAGE_DEPTH);

  wis_pcs_gearbox_rx u_gearbox (
    .clk         (clk),
    .rst         (clear),
    .fifo_flush  (fifo_hold),
    .fifo_fill   (fifo_fill),
    .fifo_read   (fifo_read),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .room        (room),
    .slip        (slip),
    .block_valid (raw_valid),
    .block       (raw_block)
  );

  wis_pcs_block_lock u_block_lock (
    .clk         (clk),
    .rst         (clear),
    .block_valid (raw_valid),
    .header      (raw_block[1:0]),
    .block_lock  (block_lock),
    .slip        (slip)
  );

  wis_pcs_descrambler u_descrambler (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (raw_valid),
    .in_block  (raw_block),
    .out_valid (plain_valid),
    .out_block (plain_block)
  );

  // BLOCK TYPE
  logic plain_start;
  logic plain_terminate;
  logic plain_idle;
  logic plain_ordered_set;
  logic plain_data;

  wis_pcs_block_type u_block_type (
    .block          (plain_block),
    .start          (plain_start),
    .terminate      (plain_terminate),
    .terminate_late (),
    .idle           (plain_idle),
    .ordered_set    (plain_ordered_set),
    .sequence_set   (),
    .data           (plain_data)
  );

  // STAGING
  logic        head_read;
  logic [70:0] head;
  logic        head_valid;
  logic        head_start;
  logic        head_terminate;
  logic        head_idle;
  logic        head_gap;           // terminate, idle or ordered set
  logic        head_data;
  logic        head_ordered_set;
  logic        head_control;
  logic        head_outside;       // control block that ends a frame without belonging to it

  wis_pcs_staging #(
    .DEPTH (IDLE_STAGE_DEPTH),
    .WIDTH (71)
  ) u_staging (
    .clk        (clk),
    .rst        (clear),
    .write      (plain_valid),
    .write_data ({plain_ordered_set, plain_data, plain_idle, plain_terminate, plain_start, plain_block}),
    .read       (head_read),
    .head       (head),
    .count      (stage_count)
  );

  assign head_valid = stage_count != '0;
  assign head_start = head[66];
  assign head_terminate = head[67];
  assign head_idle = head[68];
  assign head_gap = head_terminate || head_idle || head_ordered_set;
  assign head_data = head[69];
  assign head_ordered_set = head[70];
  assign head_control = head[1:0] == 2'b01;
  assign head_outside = head_control && !head_terminate;

  // SLOT AND REGISTERED CONDITIONS
  logic       slot;
  logic       fill_low;
  logic       line_down;
  logic [1:0] line_returned;   // cycles since line_lost fell, up to 3
  logic       output_full;

  wis_pcs_pacer u_pacer (
    .clk  (clk),
    .rst  (rst),
    .slot (slot)
  );

  // A lost line clock starts its flush only when the clock returns, a cycle after line_lost falls,
  // and the flush reaches clear a cycle later. line_down is held for three cycles after line_lost, one
  // more than needed, so that no slot takes a block from before the loss.
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_low <= 1'b1;
      line_down <= 1'b1;
      line_returned <= '0;
    end else begin
      fill_low <= fifo_fill < start_fill;
      line_down <= line_lost || line_returned != 2'd3 || !block_lock;
      line_returned <= line_lost ? 2'd0 : line_returned + {1'b0, line_returned != 2'd3};
    end
  end

  // SLOT DECISION
  logic       in_frame;
  logic       gap_open;         // last stream block taken ends or belongs to a gap between frames
  logic       discard;          // dropping the rest of a dropped or errored frame
  logic       resync;           // dropping the tail of a frame whose start came before lock
  logic       error_pending;
  logic       last_ordered_set; // last stream block taken other than an idle was an ordered set
  logic       inserted_after;   // an idle was inserted since that ordered set
  logic [2:0] send;
  logic       in_frame_next;
  logic       gap_open_next;
  logic       discard_next;
  logic       resync_next;
  logic       error_pending_next;
  logic       last_ordered_set_next;
  logic       inserted_after_next;
  logic       dropped_next;
  logic       errored_next;
  logic       take_head;
  logic       insert;

  assign insert = !head_valid ||
                  (fill_low && gap_open && !head_data &&
                   !((head_ordered_set || head_idle) && last_ordered_set && inserted_after));

  always_comb begin
    send = SEND_NONE;
    head_read = 1'b0;
    in_frame_next = in_frame;
    gap_open_next = gap_open;
    discard_next = discard;
    resync_next = resync;
    error_pending_next = error_pending;
    last_ordered_set_next = last_ordered_set;
    inserted_after_next = inserted_after;
    dropped_next = 1'b0;
    errored_next = 1'b0;
    take_head = 1'b0;

    if (slot) begin
      if (line_down) begin
        // A frame in progress ends with an error block before the first local fault.
        head_read = head_valid;
        in_frame_next = 1'b0;
        gap_open_next = 1'b1;
        discard_next = 1'b0;
        resync_next = 1'b1;
        last_ordered_set_next = 1'b0;
        inserted_after_next = 1'b0;
        if (in_frame || error_pending) begin
          errored_next = in_frame;
          if (output_full) begin
            error_pending_next = 1'b1;
          end else begin
            send = SEND_ERROR;
            error_pending_next = 1'b0;
          end
        end else if (!output_full) begin
          send = SEND_FAULT;
        end
      end else if (error_pending && !output_full) begin
        send = SEND_ERROR;
        error_pending_next = 1'b0;
        if (discard && head_valid) begin
          head_read = !head_outside;
          discard_next = !head_control;
          gap_open_next = head_terminate;
        end
      end else if (resync) begin
        if (head_valid && (head_data || head_terminate)) begin
          head_read = 1'b1;
          resync_next = !head_terminate;
        end else if (head_valid) begin
          resync_next = 1'b0;
        end
        if (!output_full) begin
          send = SEND_IDLE;
        end
      end else if (discard) begin
        // A terminate ends the discarded frame. A start block, an ordered set or another control
        // block ends it as well and is kept for the next slot.
        if (head_valid) begin
          head_read = !head_outside;
          discard_next = !head_control;
          gap_open_next = head_terminate;
        end
        if (!output_full) begin
          send = SEND_IDLE;
        end
      end else if (!in_frame) begin
        if (insert) begin
          if (!output_full) begin
            send = SEND_IDLE;
            inserted_after_next = last_ordered_set;
          end
        end else begin
          take_head = 1'b1;
          if (output_full) begin
            discard_next = head_start;
            dropped_next = head_start;
          end else begin
            send = SEND_HEAD;
            in_frame_next = head_start;
          end
        end
      end else if (!head_valid) begin
        // Starved inside a frame: the missing block becomes an error block.
        errored_next = 1'b1;
        in_frame_next = 1'b0;
        discard_next = 1'b1;
        if (output_full) begin
          error_pending_next = 1'b1;
        end else begin
          send = SEND_ERROR;
        end
      end else begin
        // Any control block but a terminate ends the frame, as in the clause 49 receive rule, so a
        // fault sequence that cuts a frame is passed and rate adapted like any gap. Such a block that
        // meets a full output stage is lost without a count, except a start block, whose frame is
        // dropped whole and counted while the frame that it cuts ends with an error block.
        take_head = 1'b1;
        if (output_full && head_outside && !head_start) begin
          in_frame_next = 1'b0;
        end else if (output_full) begin
          errored_next = 1'b1;
          error_pending_next = 1'b1;
          in_frame_next = 1'b0;
          discard_next = !head_terminate;
          dropped_next = head_start;
        end else begin
          send = SEND_HEAD;
          in_frame_next = head_start || !head_control;
        end
      end

      // Idles taken from the stream leave the ordered set interval open, so
      // that one inserted idle at most falls between two ordered sets.
      if (take_head) begin
        head_read = 1'b1;
        gap_open_next = head_gap;
        if (!head_idle) begin
          last_ordered_set_next = head_ordered_set;
          inserted_after_next = 1'b0;
        end
      end
    end
  end

  logic [2:0]  send_code;
  logic [65:0] head_block;

  always_ff @(posedge clk) begin
    if (clear_output) begin
      in_frame <= 1'b0;
      gap_open <= 1'b1;
      discard <= 1'b0;
      resync <= 1'b1;
      error_pending <= 1'b0;
      last_ordered_set <= 1'b0;
      inserted_after <= 1'b0;
      send_code <= SEND_NONE;
      frame_dropped <= 1'b0;
      frame_errored <= 1'b0;
      idle_inserted <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      gap_open <= gap_open_next;
      discard <= discard_next;
      resync <= resync_next;
      error_pending <= error_pending_next;
      last_ordered_set <= last_ordered_set_next;
      inserted_after <= inserted_after_next;
      send_code <= send;
      frame_dropped <= dropped_next;
      frame_errored <= errored_next;
      idle_inserted <= (send == SEND_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      head_block <= head[65:0];
    end
  end

  // BLOCK SELECT
  logic        select_valid;
  logic [65:0] select_block;

  always_ff @(posedge clk) begin
    if (clear_output) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= send_code != SEND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    case (send_code)
      SEND_HEAD:  select_block <= head_block;
      SEND_IDLE:  select_block <= IDLE_BLOCK;
      SEND_FAULT: select_block <= FAULT_BLOCK;
      SEND_ERROR: select_block <= ERROR_BLOCK;
      default:    select_block <= select_block;
    endcase
  end

  // RESCRAMBLE AND OUTPUT
  logic        line_valid;
  logic [65:0] line_block;

  wis_pcs_scrambler u_scrambler (
    .clk       (clk),
    .rst       (clear_output),
    .in_valid  (select_valid),
    .in_block  (select_block),
    .out_valid (line_valid),
    .out_block (line_block)
  );

  wis_pcs_output_stage u_output_stage (
    .clk       (clk),
    .rst       (clear_output),
    .in_valid  (line_valid),
    .in_block  (line_block),
    .full      (output_full),
    .map_data  (map_data),
    .map_valid (map_valid),
    .map_ready (map_ready)
  );

endmodule
