// =============================================================================
// ild_scan.sv : queue-head scan, issue selection and credits
// =============================================================================

module ild_scan #(
  parameter  int WINDOW_BYTES  = 64,
  parameter  int SEGMENT_BYTES = 16,
  parameter  int CREDITS       = 8,
  localparam int SEGMENTS      = WINDOW_BYTES / SEGMENT_BYTES,
  localparam int SEGMENT_BITS  = (SEGMENTS > 1) ? $clog2(SEGMENTS) : 1,
  localparam int POSITION_BITS = $clog2(WINDOW_BYTES),
  localparam int COUNT_BITS    = $clog2(WINDOW_BYTES + 1),
  localparam int CREDIT_BITS   = $clog2(CREDITS + 1)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       kill,

  input  logic [WINDOW_BYTES-1:0]    window_mark,
  input  logic [WINDOW_BYTES-1:0]    window_live,
  input  logic [WINDOW_BYTES-1:0]    window_start,
  input  logic [WINDOW_BYTES-1:0]    window_stop,
  input  logic [SEGMENTS-1:0]        segment_good,
  input  logic [SEGMENTS-1:0]        segment_serial,
  input  logic [SEGMENT_BITS-1:0]    tail_segment,
  input  logic                       write_available,
  input  logic                       write_redirect,
  input  logic [4:0]                 write_entry,
  output logic                       accept,
  output logic                       copy_enable,

  input  logic [WINDOW_BYTES-1:0]    serial_end,
  input  logic                       serial_done,
  input  logic                       serial_hold,
  input  logic                       probe_found,
  output logic [POSITION_BITS-1:0]   head,
  output logic [COUNT_BITS-1:0]      count,
  output logic                       head_serial,
  output logic                       consume,
  output logic                       skip,
  output logic                       issue_serial,

  input  logic                       credit_return,
  input  logic                       credit_ignore,
  input  logic [2:0]                 credit_refund,
  output logic                       credit_excess,

  output logic [3:0]                 s3_valid,
  output logic                       s3_marker,
  output logic                       s3_serial,
  output logic                       s3_credit,
  output logic [POSITION_BITS-1:0]   s3_head,
  output logic [4*POSITION_BITS-1:0] s3_end
);

  localparam int W         = WINDOW_BYTES;
  localparam int FREE_ROOM = WINDOW_BYTES - 32;
  localparam int MAX_BYTES = 15;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic [W-1:0] rotate(input logic [W-1:0] value, input logic [POSITION_BITS-1:0] amount);
    logic [2*W-1:0] doubled;
    doubled = {value, value} >> amount;
    return doubled[W-1:0];
  endfunction

  function automatic logic [W-1:0] prefix_or(input logic [W-1:0] value);
    logic [W-1:0] result;
    result = value;
    for (int step = 1; step < W; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  function automatic logic [POSITION_BITS-1:0] encode(input logic [W-1:0] onehot);
    logic [POSITION_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < W; i++)
      if (onehot[i])
        result = result | POSITION_BITS'(i);
    return result;
  endfunction

  function automatic logic [POSITION_BITS-1:0] wrap_add(input int a, input int b);
    int sum;
    sum = a + b;
    if (sum >= W)
      sum = sum - W;
    return POSITION_BITS'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Head segment mode
  // ---------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credits;
  logic                   halted;
  logic [POSITION_BITS-1:0] tail_position;

  assign tail_position = POSITION_BITS'(int'(tail_segment) * SEGMENT_BYTES);
  always_comb begin
    head_serial = 1'b0;
    for (int s = 0; s < SEGMENTS; s++)
      head_serial = head_serial | (segment_serial[s] & (int'(head) / SEGMENT_BYTES == s));
  end

  // ---------------------------------------------------------------------------
  // Byte classes before rotation
  // ---------------------------------------------------------------------------

  logic [W-1:0] end_source;
  logic [W-1:0] kill_source;
  logic [W-1:0] bad_source;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      logic good;
      logic serial;
      good   = segment_good[j / SEGMENT_BYTES];
      serial = segment_serial[j / SEGMENT_BYTES];
      if (head_serial)
        end_source[j] = window_live[j] & serial_end[j];
      else
        end_source[j] = window_live[j] & ((window_mark[j] & good & ~serial) | window_stop[j]);
      kill_source[j] = window_start[j] | ~window_live[j];
      bad_source[j]  = window_live[j] & ~good & ~serial & ~head_serial;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation to the head
  // ---------------------------------------------------------------------------

  logic [W-1:0] present;
  logic [W-1:0] ends;
  logic [W-1:0] kills;
  logic [W-1:0] bads;
  logic [W-1:0] starts;
  logic [W-1:0] last_present;

  always_comb begin
    for (int j = 0; j < W; j++)
      present[j] = (COUNT_BITS'(j) < count);
    ends   = rotate(end_source, head) & present;
    kills  = rotate(kill_source, head) & present;
    bads   = rotate(bad_source, head) & present;
    starts = rotate(window_start, head) & present;
    // a start at the head itself is the stream being scanned
    kills[0]  = kills[0] & ~starts[0];
    starts[0] = 1'b0;
    last_present = present & ~(present >> 1);
  end

  // ---------------------------------------------------------------------------
  // Blocking points: kills, bad blocks and gaps of more than 15 bytes
  // ---------------------------------------------------------------------------

  logic [W-1:0] gap;
  logic [W-1:0] blockers;
  logic [W-1:0] blocked;
  logic [W-1:0] first_blocker;

  always_comb begin
    gap = '0;
    for (int j = MAX_BYTES; j < W; j++)
      gap[j] = ~|ends[j-MAX_BYTES +: MAX_BYTES];
    blockers      = kills | bads | gap;
    blocked       = prefix_or(blockers);
    first_blocker = blockers & ~(blocked << 1);
  end

  // ---------------------------------------------------------------------------
  // Prefix count to four
  // ---------------------------------------------------------------------------

  // The count runs on the raw ends, in parallel with the blocking prefix. The
  // blocked region only grows from its first point, so the k-th raw end is
  // usable exactly when it lies before that point.
  logic [W-1:0] at_least [4];

  always_comb begin
    logic [W-1:0] level [4];
    logic [W-1:0] shifted [4];
    level[0] = ends;
    level[1] = '0;
    level[2] = '0;
    level[3] = '0;
    for (int step = 1; step < W; step = step * 2) begin
      for (int k = 0; k < 4; k++)
        shifted[k] = level[k] << step;
      level[3] = level[3] | shifted[3] | (level[2] & shifted[0]) | (level[1] & shifted[1]) | (level[0] & shifted[2]);
      level[2] = level[2] | shifted[2] | (level[1] & shifted[0]) | (level[0] & shifted[1]);
      level[1] = level[1] | shifted[1] | (level[0] & shifted[0]);
      level[0] = level[0] | shifted[0];
    end
    for (int k = 0; k < 4; k++)
      at_least[k] = level[k];
  end

  // one-hot end of each instruction of the group
  logic [W-1:0] end_onehot [4];
  logic [3:0]   usable;

  always_comb begin
    logic [W-1:0] earlier [4];
    for (int k = 0; k < 4; k++)
      earlier[k] = at_least[k] << 1;
    end_onehot[0] = ends & ~earlier[0];
    end_onehot[1] = ends & earlier[0] & ~earlier[1];
    end_onehot[2] = ends & earlier[1] & ~earlier[2];
    end_onehot[3] = ends & earlier[2] & ~earlier[3];
    for (int k = 0; k < 4; k++)
      usable[k] = |(end_onehot[k] & ~blocked);
  end

  // ---------------------------------------------------------------------------
  // Issue limit and head classification
  // ---------------------------------------------------------------------------

  logic       limit_zero;
  logic [3:0] issue;
  logic       issue_possible;
  logic       head_dead;
  logic       missing;
  logic       marker;
  logic       skip_target_found;
  logic [W-1:0] issue_last;
  logic [W-1:0] skip_last;
  logic [W-1:0] consumed_last;

  always_comb begin
    limit_zero = kill | halted | (credits == '0) | (head_serial & (serial_hold | ~serial_done));
    issue_possible = usable[0];
    head_dead = kills[0];

    issue[0] = ~limit_zero & usable[0];
    issue[1] = ~limit_zero & ~head_serial & usable[1];
    issue[2] = ~limit_zero & ~head_serial & usable[2];
    issue[3] = ~limit_zero & ~head_serial & usable[3];

    // The probe result is a register, so it adds one OR input here and
    // nothing to the head loop. The terms around it confirm that the head
    // still has no end, dead byte or bad byte in its first 15.
    missing = ~head_serial & ~issue_possible & ~head_dead &
              ((|(first_blocker[MAX_BYTES-1:0] & bads[MAX_BYTES-1:0] & ~kills[MAX_BYTES-1:0])) |
               (~|blockers[MAX_BYTES-1:0] & (present[MAX_BYTES-1] | probe_found)));
    marker  = missing & ~halted & ~kill;

    skip = ~kill & ~halted & ~issue_possible &
           (|(first_blocker[MAX_BYTES-1:0] & kills[MAX_BYTES-1:0])) &
           (~head_serial | ((head_dead | serial_done) & ~serial_hold));

    issue_last = ({W{issue[0] & ~issue[1]}} & end_onehot[0]) |
                 ({W{issue[1] & ~issue[2]}} & end_onehot[1]) |
                 ({W{issue[2] & ~issue[3]}} & end_onehot[2]) |
                 ({W{issue[3]}}             & end_onehot[3]);

    // skip to the next stream start, else past every byte present
    skip_target_found = |starts;
    skip_last = skip_target_found ? ((starts & ~(prefix_or(starts) << 1)) >> 1) : last_present;

    consumed_last = skip ? skip_last : issue_last;
    consume       = |consumed_last;
    issue_serial  = issue[0] & head_serial;
  end

  // ---------------------------------------------------------------------------
  // Next head, bytes left and refill accept
  // ---------------------------------------------------------------------------

  // Tables indexed by the last consumed position are built from the registers
  // alone, so the late one-hot only drives the final AND-OR selects.
  logic [POSITION_BITS-1:0] head_after [W];
  logic [COUNT_BITS-1:0]    count_after [W];
  logic [COUNT_BITS-1:0]    count_refilled [W];
  logic [W-1:0]             room_after;
  logic [POSITION_BITS-1:0] next_head;
  logic [COUNT_BITS-1:0]    next_count;
  logic [COUNT_BITS-1:0]    next_count_refilled;
  logic                     room;
  logic                     emptied;
  logic                     load_entry;
  logic [POSITION_BITS-1:0] entry_head;
  logic [COUNT_BITS-1:0]    entry_count;

  // The bytes left are selected twice, with and without the 32 bytes of a
  // refill, so the late accept only picks one of them.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      head_after[i]     = wrap_add(int'(head), i + 1);
      count_after[i]    = count - COUNT_BITS'(i + 1);
      count_refilled[i] = count + COUNT_BITS'(32) - COUNT_BITS'(i + 1);
      room_after[i]     = (int'(count) - (i + 1) <= FREE_ROOM);
    end

    next_head           = consume ? '0 : head;
    next_count          = consume ? '0 : count;
    next_count_refilled = consume ? '0 : count + COUNT_BITS'(32);
    for (int i = 0; i < W; i++) begin
      next_head           = next_head           | ({POSITION_BITS{consumed_last[i]}} & head_after[i]);
      next_count          = next_count          | ({COUNT_BITS{consumed_last[i]}} & count_after[i]);
      next_count_refilled = next_count_refilled | ({COUNT_BITS{consumed_last[i]}} & count_refilled[i]);
    end

    room    = (int'(count) <= FREE_ROOM) | (|(consumed_last & room_after));
    accept  = ~kill & write_available & room;
    emptied = (count == '0) | (|(consumed_last & last_present));

    load_entry  = accept & write_redirect & emptied;
    entry_head  = wrap_add(int'(tail_position), int'(write_entry));
    entry_count = COUNT_BITS'(32 - int'(write_entry));

    copy_enable = issue[0] | marker;
  end

  // ---------------------------------------------------------------------------
  // Head, bytes left and halt registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head   <= '0;
      count  <= '0;
      halted <= 1'b0;
    end else if (kill) begin
      head   <= tail_position;
      count  <= '0;
      halted <= 1'b0;
    end else begin
      if (load_entry) begin
        head  <= entry_head;
        count <= entry_count;
      end else begin
        head  <= next_head;
        count <= accept ? next_count_refilled : next_count;
      end
      halted <= halted | marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic                   credit_accepted;
  logic [CREDIT_BITS+2:0] credit_sum;

  always_comb begin
    credit_accepted = credit_return & ~credit_ignore & (credits != CREDIT_BITS'(CREDITS));
    credit_excess   = credit_return & ~credit_ignore & (credits == CREDIT_BITS'(CREDITS));
    credit_sum = (CREDIT_BITS+3)'(credits) + (CREDIT_BITS+3)'(credit_refund) +
                 (CREDIT_BITS+3)'(credit_accepted) - (CREDIT_BITS+3)'(issue[0]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      credits <= CREDIT_BITS'(CREDITS);
    else if (credit_sum > (CREDIT_BITS+3)'(CREDITS))
      credits <= CREDIT_BITS'(CREDITS);
    else
      credits <= credit_sum[CREDIT_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // S3 group registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid  <= '0;
      s3_marker <= 1'b0;
      s3_serial <= 1'b0;
      s3_credit <= 1'b0;
    end else begin
      s3_valid  <= issue;
      s3_marker <= marker;
      s3_serial <= head_serial;
      s3_credit <= issue[0];
    end
  end

  always_ff @(posedge clk) begin
    s3_head <= head;
    for (int k = 0; k < 4; k++)
      s3_end[k*POSITION_BITS +: POSITION_BITS] <= encode(end_onehot[k]);
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(count) <= W) else $error("ild_scan: bytes left %0d exceed the window", count);
      assert (!(accept && (int'(next_count) > FREE_ROOM) && !load_entry))
        else $error("ild_scan: refill accepted with %0d bytes left", next_count);
    end
  end

endmodule
