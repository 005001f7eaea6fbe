// =============================================================================
// ild_serial_path.sv : serial length decode and mark rewrite
// =============================================================================

module ild_serial_path #(
  parameter  int WINDOW_BYTES   = 64,
  parameter  int SEGMENT_BYTES  = 16,
  localparam int SEGMENTS       = WINDOW_BYTES / SEGMENT_BYTES,
  localparam int BLOCK_SEGMENTS = 32 / SEGMENT_BYTES,
  localparam int PART_BITS      = (BLOCK_SEGMENTS > 1) ? $clog2(BLOCK_SEGMENTS) : 1,
  localparam int POSITION_BITS  = $clog2(WINDOW_BYTES),
  localparam int COUNT_BITS     = $clog2(WINDOW_BYTES + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          kill,

  input  logic [WINDOW_BYTES*8-1:0]     window_bytes,
  input  logic [WINDOW_BYTES-1:0]       window_live,
  input  logic [WINDOW_BYTES-1:0]       window_start,
  input  logic [WINDOW_BYTES-1:0]       window_stop,
  input  logic [SEGMENTS*PART_BITS-1:0] segment_part,
  input  logic [SEGMENTS*2-1:0]         segment_tag,

  input  logic [POSITION_BITS-1:0]      head,
  input  logic [COUNT_BITS-1:0]         count,
  input  logic                          head_serial,
  input  logic                          consume,
  input  logic                          skip,
  input  logic                          issue_serial,
  output logic [WINDOW_BYTES-1:0]       serial_end,
  output logic                          serial_done,
  output logic                          serial_hold,

  input  logic                          probe_enable,
  output logic                          probe_found,

  input  logic [3:0]                    table_good,
  input  logic [3:0]                    table_serial,
  input  logic [3:0]                    table_rewritable,
  input  logic [4*32-1:0]               table_marks,
  input  logic [4*8-1:0]                table_set,
  input  logic [3:0]                    table_half,
  input  logic [4*2-1:0]                table_way,

  input  logic                          fill_seen,
  input  logic [7:0]                    fill_seen_set,
  input  logic [1:0]                    fill_seen_way,

  output logic                          write_valid,
  output logic [7:0]                    write_set,
  output logic                          write_half,
  output logic [1:0]                    write_way,
  output logic [31:0]                   write_marks,
  input  logic                          write_ready
);

  localparam int W         = WINDOW_BYTES;
  localparam int MAX_BYTES = 15;
  localparam int DEPTH     = 4;

  function automatic logic fill_hits(input logic [7:0] set, input logic [1:0] way);
    return fill_seen & (set == fill_seen_set) & (way == fill_seen_way);
  endfunction

  // ---------------------------------------------------------------------------
  // Head extraction
  // ---------------------------------------------------------------------------

  logic [8*MAX_BYTES-1:0] head_bytes;
  logic [MAX_BYTES-1:0]   head_live;
  logic [MAX_BYTES-1:0]   head_start;
  logic [MAX_BYTES-1:0]   head_stop;
  logic [MAX_BYTES-1:0]   head_present;
  logic [MAX_BYTES-1:0]   head_kill;
  logic [4:0]             head_offset;
  logic [1:0]             head_tag;

  always_comb begin
    logic [2*W*8-1:0] doubled_bytes;
    logic [2*W-1:0]   doubled_live;
    logic [2*W-1:0]   doubled_start;
    logic [2*W-1:0]   doubled_stop;
    logic [PART_BITS-1:0] head_part;
    doubled_bytes = {window_bytes, window_bytes} >> (int'(head) * 8);
    doubled_live  = {window_live, window_live} >> head;
    doubled_start = {window_start, window_start} >> head;
    doubled_stop  = {window_stop, window_stop} >> head;
    head_bytes = doubled_bytes[8*MAX_BYTES-1:0];
    head_live  = doubled_live[MAX_BYTES-1:0];
    head_start = doubled_start[MAX_BYTES-1:0];
    head_stop  = doubled_stop[MAX_BYTES-1:0];
    for (int i = 0; i < MAX_BYTES; i++)
      head_present[i] = (COUNT_BITS'(i) < count);

    head_kill = (head_start | ~head_live) & head_present;

    // block of the head and its offset in the block
    head_part = '0;
    head_tag  = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (int'(head) / SEGMENT_BYTES == s) begin
        head_part = head_part | segment_part[s*PART_BITS +: PART_BITS];
        head_tag  = head_tag | segment_tag[s*2 +: 2];
      end
    end
    head_offset = 5'(int'(head_part) * SEGMENT_BYTES + int'(head) % SEGMENT_BYTES);
  end

  // ---------------------------------------------------------------------------
  // Decode sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    DECODE_FIRST,
    DECODE_SECOND,
    DONE
  } state_t;

  state_t                   state;
  logic [8*MAX_BYTES-1:0]   decode_bytes;
  logic [MAX_BYTES-1:0]     decode_stop;
  logic [COUNT_BITS-1:0]    decode_count;
  logic                     decode_killed;
  logic                     decode_short;
  logic                     decode_complete;
  logic [POSITION_BITS-1:0] decode_head;
  logic [4:0]               decode_offset;
  logic [1:0]               decode_tag;
  logic [3:0]               end_relative;
  logic [3:0]               decoded_length;
  logic                     decoded_overlong;
  logic                     start_decode;
  logic                     start_probe;
  logic                     probing;
  logic [3:0]               truncated_end;
  logic [POSITION_BITS-1:0] end_position;

  ild_length_decode u_decode (
    .clk      (clk),
    .bytes    (decode_bytes),
    .length   (decoded_length),
    .overlong (decoded_overlong)
  );

  always_comb begin
    int sum;
    // a decode from fewer than 15 bytes is retried once more bytes arrive
    start_decode = (state == IDLE) & head_serial & (count != '0) & head_live[0] &
                   (~decode_short | (count != decode_count)) & ~consume & ~serial_hold & ~kill;

    // A fast head that stays with fewer than 15 bytes is decoded too, to find
    // a whole instruction that lacks its end mark. The scan acts on the result
    // only while no end, dead byte or bad byte lies in those bytes, so the
    // start needs none of its loop signals.
    start_probe = (state == IDLE) & ~head_serial & (count != '0) & ~head_present[MAX_BYTES-1] &
                  probe_enable & ~probe_found & (~decode_short | (count != decode_count)) &
                  ~consume & ~kill;

    // an exit byte inside the decoded length ends the instruction there
    truncated_end = decoded_length - 4'd1;
    for (int i = MAX_BYTES - 1; i >= 0; i--)
      if (decode_stop[i] && 4'(i) <= decoded_length - 4'd1)
        truncated_end = 4'(i);

    // The length decode reads only bytes of its own instruction, so a length
    // that ends inside the bytes present at extraction is exact.
    decode_complete = (COUNT_BITS'(truncated_end) < decode_count) | decode_killed;

    sum = int'(decode_head) + int'(truncated_end);
    if (sum >= W)
      sum = sum - W;
    end_position = POSITION_BITS'(sum);
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      state      <= IDLE;
      serial_end <= '0;
    end else begin
      case (state)
        IDLE:
          if (start_decode || start_probe)
            state <= DECODE_FIRST;
        DECODE_FIRST:
          if (probing && consume)
            state <= IDLE;
          else
            state <= DECODE_SECOND;
        DECODE_SECOND:
          if (probing) begin
            state <= IDLE;
          end else if (decode_complete) begin
            state      <= DONE;
            serial_end <= W'(1) << end_position;
          end else begin
            state <= IDLE;
          end
        DONE:
          if (consume) begin
            state      <= IDLE;
            serial_end <= '0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill || consume)
      decode_short <= 1'b0;
    else if (state == DECODE_SECOND)
      decode_short <= ~decode_complete;
  end

  // Probe of a waiting fast head
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      probing     <= 1'b0;
      probe_found <= 1'b0;
    end else begin
      if (start_probe)
        probing <= 1'b1;
      else if (state == DECODE_SECOND || consume)
        probing <= 1'b0;

      if (consume)
        probe_found <= 1'b0;
      else if (probing && state == DECODE_SECOND)
        probe_found <= (COUNT_BITS'(truncated_end) < decode_count);
    end
  end

  always_ff @(posedge clk) begin
    if (start_decode || start_probe) begin
      decode_bytes  <= head_bytes;
      decode_stop   <= head_stop & head_present;
      decode_count  <= count;
      decode_killed <= |head_kill[MAX_BYTES-1:1];
      decode_head   <= head;
      decode_offset <= head_offset;
      decode_tag    <= head_tag;
    end
    if (state == DECODE_SECOND)
      end_relative <= truncated_end;
  end

  assign serial_done = (state == DONE);

  // ---------------------------------------------------------------------------
  // Corrected mark word of the block at the head
  // ---------------------------------------------------------------------------

  // Covered bytes have marks settled by the serial decode. Elsewhere the stored
  // marks stay if the stored word was good.
  logic        accumulate_valid;
  logic [1:0]  accumulate_tag;
  logic [31:0] accumulate_marks;
  logic [31:0] accumulate_covered;

  function automatic logic [31:0] stored_or_zero(input logic [1:0] tag, input logic [31:0] covered);
    return table_marks[int'(tag)*32 +: 32] & {32{table_good[tag]}} & ~covered;
  endfunction

  function automatic logic rewritable(input logic [1:0] tag);
    return table_rewritable[tag] & ~fill_hits(table_set[int'(tag)*8 +: 8], table_way[int'(tag)*2 +: 2]);
  endfunction

  logic [5:0]  end_offset;
  logic [31:0] base_marks;
  logic [31:0] base_covered;
  logic [31:0] issued_marks;
  logic [31:0] issued_covered;
  logic [1:0]  next_tag;
  logic [4:0]  crossing_offset;
  logic [31:0] crossing_marks;
  logic [31:0] crossing_covered;

  logic        enqueue_first;
  logic        enqueue_second;
  logic [1:0]  first_tag;
  logic [31:0] first_marks;
  logic [31:0] second_marks;

  always_comb begin
    end_offset = 6'(decode_offset) + 6'(end_relative);
    if (accumulate_valid && accumulate_tag == decode_tag) begin
      base_marks   = accumulate_marks;
      base_covered = accumulate_covered;
    end else begin
      base_marks   = '0;
      base_covered = '0;
    end
    issued_marks   = base_marks;
    issued_covered = base_covered;
    for (int i = 0; i < 32; i++) begin
      if (6'(i) == end_offset)
        issued_marks[i] = 1'b1;
      if (5'(i) >= decode_offset && 6'(i) <= end_offset)
        issued_covered[i] = 1'b1;
    end

    next_tag         = decode_tag + 2'd1;
    crossing_offset  = 5'(end_offset - 6'd32);
    crossing_marks   = 32'd1 << crossing_offset;
    crossing_covered = '0;
    for (int i = 0; i < 32; i++)
      if (5'(i) <= crossing_offset)
        crossing_covered[i] = 1'b1;

    // leaving a block: on a skip, or when an issued instruction reaches its end
    enqueue_first  = 1'b0;
    enqueue_second = 1'b0;
    first_tag      = decode_tag;
    first_marks    = '0;
    second_marks   = '0;
    if (consume && skip && accumulate_valid) begin
      enqueue_first = rewritable(accumulate_tag);
      first_tag     = accumulate_tag;
      first_marks   = stored_or_zero(accumulate_tag, accumulate_covered) | accumulate_marks;
    end else if (issue_serial && end_offset >= 6'd31) begin
      enqueue_first = rewritable(decode_tag);
      first_tag     = decode_tag;
      first_marks   = stored_or_zero(decode_tag, issued_covered) | issued_marks;
      if (end_offset > 6'd31 && !table_serial[next_tag]) begin
        enqueue_second = rewritable(next_tag);
        second_marks   = stored_or_zero(next_tag, crossing_covered) | crossing_marks;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      accumulate_valid <= 1'b0;
    end else if (consume && skip) begin
      accumulate_valid <= 1'b0;
    end else if (issue_serial) begin
      if (end_offset < 6'd31) begin
        accumulate_valid   <= 1'b1;
        accumulate_tag     <= decode_tag;
        accumulate_marks   <= issued_marks;
        accumulate_covered <= issued_covered;
      end else if (end_offset > 6'd31 && table_serial[next_tag]) begin
        accumulate_valid   <= 1'b1;
        accumulate_tag     <= next_tag;
        accumulate_marks   <= crossing_marks;
        accumulate_covered <= crossing_covered;
      end else begin
        accumulate_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rewrite queue to the mark array
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [7:0]  set;
    logic        half;
    logic [1:0]  way;
    logic [31:0] marks;
  } rewrite_t;

  rewrite_t   queue [DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] queue_count;
  rewrite_t   first_entry;
  rewrite_t   second_entry;
  logic       discard;
  logic       pop;
  logic [1:0] pushes;

  always_comb begin
    first_entry.valid  = 1'b1;
    first_entry.set    = table_set[int'(first_tag)*8 +: 8];
    first_entry.half   = table_half[first_tag];
    first_entry.way    = table_way[int'(first_tag)*2 +: 2];
    first_entry.marks  = first_marks;
    second_entry.valid = 1'b1;
    second_entry.set   = table_set[int'(next_tag)*8 +: 8];
    second_entry.half  = table_half[next_tag];
    second_entry.way   = table_way[int'(next_tag)*2 +: 2];
    second_entry.marks = second_marks;

    write_valid = (queue_count != '0) & queue[read_pointer].valid &
                  ~fill_hits(queue[read_pointer].set, queue[read_pointer].way);
    write_set   = queue[read_pointer].set;
    write_half  = queue[read_pointer].half;
    write_way   = queue[read_pointer].way;
    write_marks = queue[read_pointer].marks;

    // an entry cancelled by a fill leaves without a write
    discard = (queue_count != '0) & ~write_valid;
    pop     = (write_valid & write_ready) | discard;
    pushes  = 2'(enqueue_first) + 2'(enqueue_second);

    serial_hold = (queue_count > 3'(DEPTH - 2));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
      for (int i = 0; i < DEPTH; i++)
        queue[i].valid <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        if (fill_hits(queue[i].set, queue[i].way))
          queue[i].valid <= 1'b0;
      if (enqueue_first && enqueue_second) begin
        queue[write_pointer]         <= first_entry;
        queue[write_pointer + 2'd1]  <= second_entry;
      end else if (enqueue_first) begin
        queue[write_pointer] <= first_entry;
      end else if (enqueue_second) begin
        queue[write_pointer] <= second_entry;
      end
      write_pointer <= write_pointer + pushes;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count + 3'(pushes) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(queue_count) + int'(pushes) - int'(pop) <= DEPTH) else $error("ild_serial_path: rewrite queue overflow");
    end
  end

endmodule
