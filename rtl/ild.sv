// =============================================================================
// ild.sv : instruction-length marker decoder top
// =============================================================================

module ild #(
  parameter int         WINDOW_BYTES = 64,
  parameter int         CREDITS      = 8,
  parameter logic [3:0] NODE_ID      = 4'h1,
  parameter int         SCAN_CHAINS  = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   fetch_valid,
  output logic                   fetch_ready,
  input  logic                   fetch_redirect,
  input  logic                   fetch_flush,
  input  logic                   fetch_restart_reply,
  input  logic                   fetch_exit_valid,
  input  logic [4:0]             fetch_exit_byte,
  input  logic [47:0]            fetch_addr,
  input  logic [3:0]             fetch_way_hit,
  input  logic [255:0]           fetch_bytes,
  input  logic                   fill_valid,
  input  logic [7:0]             fill_set,
  input  logic [1:0]             fill_way,
  output logic                   restart_valid,
  output logic [47:0]            restart_addr,
  output logic [3:0]             slot_valid,
  output logic [3:0]             slot_fault,
  output logic [479:0]           slot_bytes,
  output logic [15:0]            slot_length,
  output logic [191:0]           slot_addr,
  input  logic                   credit_return,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [7:0]             ring_out_addr,
  output logic [31:0]            ring_out_data
);

  // Blocks land at window offsets that step by 32, so the window is cut into
  // segments of gcd(32, WINDOW_BYTES) bytes, each written from one block.
  function automatic int segment_size(input int window);
    int a;
    int b;
    int r;
    a = window;
    b = 32;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  localparam int SEGMENT_BYTES  = segment_size(WINDOW_BYTES);
  localparam int SEGMENTS       = WINDOW_BYTES / SEGMENT_BYTES;
  localparam int SEGMENT_BITS   = (SEGMENTS > 1) ? $clog2(SEGMENTS) : 1;
  localparam int BLOCK_SEGMENTS = 32 / SEGMENT_BYTES;
  localparam int PART_BITS      = (BLOCK_SEGMENTS > 1) ? $clog2(BLOCK_SEGMENTS) : 1;
  localparam int POSITION_BITS  = $clog2(WINDOW_BYTES);
  localparam int COUNT_BITS     = $clog2(WINDOW_BYTES + 1);
  localparam int FIFO_DEPTH     = 4;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  logic rst_n_sync;
  logic rst;

  ild_reset_sync core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  assign scan_out = '0;

  // ===========================================================================
  // Ring node
  // ===========================================================================

  logic ring_rst_n_sync;
  logic ring_rst;
  logic core_ring_rst_n;
  logic core_ring_rst;
  logic cfg_parity_enable;
  logic cfg_length_enable;
  logic cfg_force_serial;
  logic count_parity_error;
  logic count_missing_mark;
  logic count_wrong_mark;
  logic count_serial_episode;
  logic count_protocol_error;

  ild_reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // The core's copy of the ring reset is released from the ring's own
  // synchronized reset, so it ends only after the ring registers are reset.
  ild_reset_sync core_ring_reset_sync (
    .clk        (clk),
    .reset_n    (ring_rst_n_sync),
    .test_mode  (test_mode),
    .rst_n_sync (core_ring_rst_n)
  );

  assign core_ring_rst = !core_ring_rst_n;

  ild_ring_node #(
    .NODE_ID (NODE_ID)
  ) ring_node (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .rst                  (rst),
    .core_ring_rst        (core_ring_rst),
    .cfg_parity_enable    (cfg_parity_enable),
    .cfg_length_enable    (cfg_length_enable),
    .cfg_force_serial     (cfg_force_serial),
    .count_parity_error   (count_parity_error),
    .count_missing_mark   (count_missing_mark),
    .count_wrong_mark     (count_wrong_mark),
    .count_serial_episode (count_serial_episode),
    .count_protocol_error (count_protocol_error)
  );

  // ===========================================================================
  // Control between stages
  // ===========================================================================

  logic        kill;
  logic        squash;
  logic        squash_missing;
  logic [47:0] squash_address;
  logic        init_busy;
  logic        fetch_hold;
  logic        ready;
  logic        fill_seen;
  logic [7:0]  fill_seen_set;
  logic [1:0]  fill_seen_way;

  // ===========================================================================
  // F0: fetch port registers
  // ===========================================================================

  logic         fetch_accept;
  logic         answer;
  logic         f0_valid;
  logic         f0_drop;
  logic         f0_squash;
  logic         f0_answer;
  logic         f0_redirect;
  logic         f0_exit_valid;
  logic [4:0]   f0_exit_byte;
  logic [47:0]  f0_address;
  logic [3:0]   f0_way_hit;
  logic [255:0] f0_bytes;

  assign fetch_ready  = ready & rst_n_sync;
  assign fetch_accept = fetch_valid & fetch_ready;
  // A redirect to restart_addr can also be the fetch unit's own loop back to
  // it, so only a block that the fetch unit marks as its reply answers.
  assign answer       = restart_valid & fetch_restart_reply & fetch_redirect &
                        (fetch_addr == restart_addr) & ~fetch_flush;

  // A block accepted at the edge that raises a restart is younger than the
  // faulty instruction, so it is marked squashed as it enters F0.
  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid  <= 1'b0;
      f0_drop   <= 1'b0;
      f0_squash <= 1'b0;
      f0_answer <= 1'b0;
    end else begin
      f0_valid  <= fetch_accept;
      f0_drop   <= restart_valid & ~answer & ~fetch_flush;
      f0_squash <= squash & ~fetch_flush;
      f0_answer <= answer;
    end
  end

  // Loaded at every edge and qualified by f0_valid, to keep the ports free of
  // a load enable with a fan-out of 300 flops.
  always_ff @(posedge clk) begin
    f0_redirect   <= fetch_redirect;
    f0_exit_valid <= fetch_exit_valid;
    f0_exit_byte  <= fetch_exit_byte;
    f0_address    <= fetch_addr;
    f0_way_hit    <= fetch_way_hit;
    f0_bytes      <= fetch_bytes;
  end

  // ===========================================================================
  // M1: mark read issued from F0
  // ===========================================================================

  logic         f0_live;
  logic [1:0]   f0_way;
  logic         stream_forced;
  logic         m1_valid;
  logic         m1_live;
  logic         m1_answer;
  logic         m1_forced;
  logic         m1_redirect;
  logic         m1_exit_valid;
  logic [4:0]   m1_exit_byte;
  logic [47:0]  m1_address;
  logic [3:0]   m1_way_hit;
  logic [1:0]   m1_way;
  logic [255:0] m1_bytes;

  assign f0_live = f0_valid & ~f0_drop & ~f0_squash;

  always_comb begin
    f0_way = '0;
    for (int w = 0; w < 4; w++)
      if (f0_way_hit[w])
        f0_way = 2'(w);
  end

  // Force serial is taken at each redirected block and held for its stream
  always_ff @(posedge clk) begin
    if (rst)
      stream_forced <= 1'b0;
    else if (f0_valid && !f0_drop && f0_redirect)
      stream_forced <= cfg_force_serial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_live  <= 1'b0;
    end else begin
      m1_valid <= f0_valid & ~f0_drop;
      m1_live  <= f0_live;
    end
  end

  always_ff @(posedge clk) begin
    m1_answer     <= f0_answer;
    m1_forced     <= f0_redirect ? cfg_force_serial : stream_forced;
    m1_redirect   <= f0_redirect;
    m1_exit_valid <= f0_exit_valid;
    m1_exit_byte  <= f0_exit_byte;
    m1_address    <= f0_address;
    m1_way_hit    <= f0_way_hit;
    m1_way        <= f0_way;
    m1_bytes      <= f0_bytes;
  end

  // ===========================================================================
  // Mark array and M2 way select
  // ===========================================================================

  logic [8*34-1:0] read_words;
  logic            read_cleared;
  logic            write_valid;
  logic [7:0]      write_set;
  logic            write_half;
  logic [1:0]      write_way;
  logic [31:0]     write_marks;
  logic            write_ready;
  logic [31:0]     m2_marks;
  logic            m2_good;
  logic            m2_parity_error;
  logic            m2_way_error;
  logic            m2_filled;
  logic            m2_write;

  ild_mark_array mark_array (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (f0_live),
    .read_set      (f0_address[13:6]),
    .read_half     (f0_address[5]),
    .read_way_hit  (f0_way_hit),
    .read_words    (read_words),
    .read_cleared  (read_cleared),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_seen     (fill_seen),
    .fill_seen_set (fill_seen_set),
    .fill_seen_way (fill_seen_way),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_half    (write_half),
    .write_way     (write_way),
    .write_marks   (write_marks),
    .write_ready   (write_ready),
    .fetch_hold    (fetch_hold),
    .init_busy     (init_busy)
  );

  ild_way_select way_select (
    .words         (read_words),
    .half          (m1_address[5]),
    .way_hit       (m1_way_hit),
    .cleared       (read_cleared),
    .parity_enable (cfg_parity_enable),
    .marks         (m2_marks),
    .marks_good    (m2_good),
    .parity_error  (m2_parity_error),
    .way_error     (m2_way_error)
  );

  // A fill seen while the block is in M1 came at a later edge than its accept,
  // so the bytes are old and its rewrite must not be stored. A fill at the
  // accept edge itself leaves the block with new bytes and cleared marks.
  assign m2_filled = fill_seen & (fill_seen_set == m1_address[13:6]) & (fill_seen_way == m1_way);
  assign m2_write  = m1_live & ~kill;

  // ===========================================================================
  // Byte queue
  // ===========================================================================

  logic [2:0]                    fifo_count;
  logic                          accept;
  logic                          write_available;
  logic                          write_redirect;
  logic [4:0]                    write_entry;
  logic [SEGMENT_BITS-1:0]       tail_segment;
  logic [WINDOW_BYTES*8-1:0]     window_bytes;
  logic [WINDOW_BYTES-1:0]       window_mark;
  logic [WINDOW_BYTES-1:0]       window_live;
  logic [WINDOW_BYTES-1:0]       window_start;
  logic [WINDOW_BYTES-1:0]       window_stop;
  logic [SEGMENTS-1:0]           segment_good;
  logic [SEGMENTS-1:0]           segment_serial;
  logic [SEGMENTS*PART_BITS-1:0] segment_part;
  logic [SEGMENTS*2-1:0]         segment_tag;
  logic [3:0]                    table_good;
  logic [3:0]                    table_serial;
  logic [3:0]                    table_rewritable;
  logic [4*32-1:0]               table_marks;
  logic [4*8-1:0]                table_set;
  logic [3:0]                    table_half;
  logic [4*2-1:0]                table_way;
  logic                          copy_enable;
  logic [WINDOW_BYTES*8-1:0]     copy_bytes;
  logic [SEGMENTS*43-1:0]        copy_address;
  logic [SEGMENTS*PART_BITS-1:0] copy_part;

  ild_byte_queue #(
    .WINDOW_BYTES  (WINDOW_BYTES),
    .SEGMENT_BYTES (SEGMENT_BYTES)
  ) byte_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .kill             (kill),
    .block_valid      (m2_write),
    .block_bytes      (m1_bytes),
    .block_marks      (m2_marks),
    .block_good       (m2_good),
    .block_address    (m1_address[47:5]),
    .block_redirect   (m1_redirect),
    .block_entry      (m1_redirect ? m1_address[4:0] : 5'd0),
    .block_exit_valid (m1_exit_valid),
    .block_exit_byte  (m1_exit_byte),
    .block_answer     (m1_answer),
    .block_forced     (m1_forced),
    .block_way        (m1_way),
    .block_way_ok     (~m2_way_error),
    .block_filled     (m2_filled),
    .fifo_count       (fifo_count),
    .fill_seen        (fill_seen),
    .fill_seen_set    (fill_seen_set),
    .fill_seen_way    (fill_seen_way),
    .accept           (accept),
    .write_available  (write_available),
    .write_redirect   (write_redirect),
    .write_entry      (write_entry),
    .tail_segment     (tail_segment),
    .window_bytes     (window_bytes),
    .window_mark      (window_mark),
    .window_live      (window_live),
    .window_start     (window_start),
    .window_stop      (window_stop),
    .segment_good     (segment_good),
    .segment_serial   (segment_serial),
    .segment_part     (segment_part),
    .segment_tag      (segment_tag),
    .table_good       (table_good),
    .table_serial     (table_serial),
    .table_rewritable (table_rewritable),
    .table_marks      (table_marks),
    .table_set        (table_set),
    .table_half       (table_half),
    .table_way        (table_way),
    .copy_enable      (copy_enable),
    .copy_bytes       (copy_bytes),
    .copy_address     (copy_address),
    .copy_part        (copy_part)
  );

  // ===========================================================================
  // S3 scan and serial path
  // ===========================================================================

  logic [WINDOW_BYTES-1:0]    serial_end;
  logic                       serial_done;
  logic                       serial_hold;
  logic                       probe_found;
  logic [POSITION_BITS-1:0]   head;
  logic [COUNT_BITS-1:0]      count;
  logic                       head_serial;
  logic                       consume;
  logic                       skip;
  logic                       issue_serial;
  logic [2:0]                 credit_refund;
  logic                       credit_excess;
  logic [3:0]                 s3_valid;
  logic                       s3_marker;
  logic                       s3_serial;
  logic                       s3_credit;
  logic [POSITION_BITS-1:0]   s3_head;
  logic [4*POSITION_BITS-1:0] s3_end;

  ild_scan #(
    .WINDOW_BYTES  (WINDOW_BYTES),
    .SEGMENT_BYTES (SEGMENT_BYTES),
    .CREDITS       (CREDITS)
  ) scan (
    .clk             (clk),
    .rst             (rst),
    .kill            (kill),
    .window_mark     (window_mark),
    .window_live     (window_live),
    .window_start    (window_start),
    .window_stop     (window_stop),
    .segment_good    (segment_good),
    .segment_serial  (segment_serial),
    .tail_segment    (tail_segment),
    .write_available (write_available),
    .write_redirect  (write_redirect),
    .write_entry     (write_entry),
    .accept          (accept),
    .copy_enable     (copy_enable),
    .serial_end      (serial_end),
    .serial_done     (serial_done),
    .serial_hold     (serial_hold),
    .probe_found     (probe_found),
    .head            (head),
    .count           (count),
    .head_serial     (head_serial),
    .consume         (consume),
    .skip            (skip),
    .issue_serial    (issue_serial),
    .credit_return   (credit_return),
    .credit_ignore   (init_busy),
    .credit_refund   (credit_refund),
    .credit_excess   (credit_excess),
    .s3_valid        (s3_valid),
    .s3_marker       (s3_marker),
    .s3_serial       (s3_serial),
    .s3_credit       (s3_credit),
    .s3_head         (s3_head),
    .s3_end          (s3_end)
  );

  ild_serial_path #(
    .WINDOW_BYTES  (WINDOW_BYTES),
    .SEGMENT_BYTES (SEGMENT_BYTES)
  ) serial_path (
    .clk              (clk),
    .rst              (rst),
    .kill             (kill),
    .window_bytes     (window_bytes),
    .window_live      (window_live),
    .window_start     (window_start),
    .window_stop      (window_stop),
    .segment_part     (segment_part),
    .segment_tag      (segment_tag),
    .head             (head),
    .count            (count),
    .head_serial      (head_serial),
    .consume          (consume),
    .skip             (skip),
    .issue_serial     (issue_serial),
    .serial_end       (serial_end),
    .serial_done      (serial_done),
    .serial_hold      (serial_hold),
    .probe_enable     (cfg_length_enable),
    .probe_found      (probe_found),
    .table_good       (table_good),
    .table_serial     (table_serial),
    .table_rewritable (table_rewritable),
    .table_marks      (table_marks),
    .table_set        (table_set),
    .table_half       (table_half),
    .table_way        (table_way),
    .fill_seen        (fill_seen),
    .fill_seen_set    (fill_seen_set),
    .fill_seen_way    (fill_seen_way),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_half       (write_half),
    .write_way        (write_way),
    .write_marks      (write_marks),
    .write_ready      (write_ready)
  );

  // ===========================================================================
  // X4, X5: crossbar
  // ===========================================================================

  logic         x4_credit;
  logic [3:0]   x5_valid;
  logic         x5_marker;
  logic         x5_serial;
  logic         x5_credit;
  logic [479:0] x5_bytes;
  logic [15:0]  x5_length;
  logic [191:0] x5_address;

  ild_crossbar #(
    .WINDOW_BYTES  (WINDOW_BYTES),
    .SEGMENT_BYTES (SEGMENT_BYTES)
  ) crossbar (
    .clk          (clk),
    .rst          (rst),
    .kill         (kill),
    .copy_bytes   (copy_bytes),
    .copy_address (copy_address),
    .copy_part    (copy_part),
    .s3_valid     (s3_valid),
    .s3_marker    (s3_marker),
    .s3_serial    (s3_serial),
    .s3_credit    (s3_credit),
    .s3_head      (s3_head),
    .s3_end       (s3_end),
    .x4_credit    (x4_credit),
    .x5_valid     (x5_valid),
    .x5_marker    (x5_marker),
    .x5_serial    (x5_serial),
    .x5_credit    (x5_credit),
    .x5_bytes     (x5_bytes),
    .x5_length    (x5_length),
    .x5_address   (x5_address)
  );

  // ===========================================================================
  // C6, C7: length checks and slot outputs
  // ===========================================================================

  logic credit_unused;

  ild_slot_check slot_check (
    .clk            (clk),
    .rst            (rst),
    .kill           (kill),
    .flush          (fetch_flush),
    .length_enable  (cfg_length_enable),
    .x5_valid       (x5_valid),
    .x5_marker      (x5_marker),
    .x5_serial      (x5_serial),
    .x5_credit      (x5_credit),
    .x5_bytes       (x5_bytes),
    .x5_length      (x5_length),
    .x5_address     (x5_address),
    .credit_unused  (credit_unused),
    .squash         (squash),
    .squash_missing (squash_missing),
    .squash_address (squash_address),
    .slot_valid     (slot_valid),
    .slot_fault     (slot_fault),
    .slot_bytes     (slot_bytes),
    .slot_length    (slot_length),
    .slot_addr      (slot_addr)
  );

  // ===========================================================================
  // Restart, flush and kill
  // ===========================================================================

  // Everything younger than a faulty slot, or older than a flush, is cleared
  // one edge later. F0 is spared because it already holds the first block
  // that may follow the restart or the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_valid <= 1'b0;
      kill          <= 1'b0;
    end else begin
      kill <= fetch_flush | squash;
      if (fetch_flush)
        restart_valid <= 1'b0;
      else if (squash)
        restart_valid <= 1'b1;
      else if (fetch_accept && answer)
        restart_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      restart_addr <= '0;
    else if (squash && !fetch_flush)
      restart_addr <= squash_address;
  end

  // groups cleared by the kill, or not presented at all, give their credit back
  assign credit_refund = 3'(credit_unused) +
                         (kill ? 3'(s3_credit) + 3'(x4_credit) + 3'(x5_credit) : 3'd0);

  // ===========================================================================
  // fetch_ready
  // ===========================================================================

  // Blocks still to arrive at the FIFO, counting the M2 block as if the window
  // refused it: the FIFO, M2, M1, this edge's block and the next one.
  logic [3:0] in_flight;
  logic       room_if_accept;
  logic       room_if_idle;

  always_comb begin
    in_flight      = 4'(fifo_count) + 4'(m1_valid) + 4'(f0_valid) + 4'd1;
    room_if_accept = (in_flight + 4'd1 <= 4'(FIFO_DEPTH));
    room_if_idle   = (in_flight <= 4'(FIFO_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= ~init_busy & ~fetch_hold & (fetch_accept ? room_if_accept : room_if_idle);
  end

  // ===========================================================================
  // Event pulses to the counters
  // ===========================================================================

  // Excess credit returns and blocks with a bad way hit can meet in a cycle,
  // so the second event waits in a small backlog.
  logic [2:0] protocol_backlog;
  logic [1:0] protocol_events;

  assign protocol_events = 2'(credit_excess) + 2'(m1_valid & m2_way_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_parity_error   <= 1'b0;
      count_missing_mark   <= 1'b0;
      count_wrong_mark     <= 1'b0;
      count_serial_episode <= 1'b0;
      count_protocol_error <= 1'b0;
      protocol_backlog     <= '0;
    end else begin
      count_parity_error   <= m1_valid & m2_parity_error;
      count_missing_mark   <= squash & squash_missing & ~fetch_flush;
      count_wrong_mark     <= squash & ~squash_missing & ~fetch_flush;
      count_serial_episode <= f0_valid & ~f0_drop & (f0_answer | (f0_redirect & cfg_force_serial));
      if (protocol_events != '0 || protocol_backlog != '0) begin
        count_protocol_error <= 1'b1;
        if (protocol_backlog != 3'd7 || protocol_events == '0)
          protocol_backlog <= protocol_backlog + 3'(protocol_events) - 3'd1;
      end else begin
        count_protocol_error <= 1'b0;
      end
    end
  end

endmodule
