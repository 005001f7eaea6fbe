// =============================================================================
// ild_tb_tests.svh : test sequences of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Decode self-check
  // ===========================================================================

  // Examples of the length decode rules, and every template in every form
  task automatic self_check_decode();
    string       examples [$];
    int          lengths [$];
    bit          overlongs [$];
    logic [7:0]  values [$];
    int          length;
    bit          overlong;

    examples = '{"90", "48 89 e5", "48 8b 44 24 08", "8b 05 11 22 33 44", "8b 04 25 11 22 33 44",
                 "8b 44 25 11", "48 b8 11 22 33 44 55 66 77 88", "66 b8 11 22",
                 "66 48 81 c0 11 22 33 44", "66 81 c0 11 22", "48 66 81 c0 11 22",
                 "a1 11 22 33 44 55 66 77 88", "67 a1 11 22 33 44", "f6 c0 11", "f6 d0",
                 "f7 40 08 11 22 33 44", "66 f7 c8 11 22", "c8 11 22 33", "66 e8 11 22 33 44",
                 "0f 84 11 22 33 44", "0f 20 40", "0f 0f c1 b4", "f3 0f 1e fa",
                 "66 0f 3a 0f c1 08", "c5 f8 77", "c5 f9 70 c1 1b", "c4 e3 71 0f c2 08",
                 "c4 e2 79 18 44 24 08", "62 f1 7c 48 58 c1", "62 f1 7c 48 58 84 24 11 22 33 44",
                 "62 f3 7d 48 03 c1 05", "62 f5 7c 48 58 c1",
                 "26 26 26 26 26 26 26 26 26 26 26 26 26 26 90",
                 "26 26 26 26 26 26 26 26 26 26 26 26 26 26 26",
                 "f0 f2 f3 2e 3e 26 64 65 66 67 48 81 84 24 11"};
    lengths   = '{1, 3, 5, 6, 7, 4, 10, 4, 8, 5, 6, 9, 6, 3, 2, 7, 5, 4, 6, 6, 3, 4, 4, 6, 3, 5, 6,
                  7, 6, 11, 7, 6, 15, 15, 15};
    overlongs = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                  0, 0, 0, 0, 0, 0, 1, 1};
    foreach (examples[i]) begin
      parse_hex(examples[i], values);
      decode_length(pack15(values), length, overlong);
      if (length != lengths[i] || overlong != overlongs[i])
        fail($sformatf("decode example %s: length %0d overlong %b, expected %0d %b", examples[i],
                       length, overlong, lengths[i], overlongs[i]));
    end

    // Encoder against the decode
    for (int target = 1; target <= 15; target++) begin
      repeat (40) begin
        encode(target, 0, values);
        decode_length(pack15(values), length, overlong);
        if (values.size() != target || length != target || overlong)
          fail($sformatf("encoder: length %0d built %0d bytes, decoded %0d", target, values.size(),
                         length));
      end
    end
    foreach (templates[i]) begin
      for (int extra = 0; extra <= 5; extra++) begin
        if (!extra_allowed(templates[i], extra)) continue;
        for (int pad = 0; pad <= 4; pad++) begin
          int expected_length;
          expected_length = template_base(templates[i]) + extra + pad;
          if (expected_length > 15) continue;
          build(templates[i], extra, pad, values);
          decode_length(pack15(values), length, overlong);
          if (length != expected_length || overlong)
            fail($sformatf("template %s (extra %0d, pad %0d): decoded %0d, built %0d",
                           templates[i].name, extra, pad, length, expected_length));
        end
      end
    end
    repeat (20) begin
      encode_overlong(values);
      decode_length(pack15(values), length, overlong);
      if (!overlong || length != 15) fail("overlong encoding not decoded as overlong");
    end
  endtask

  localparam logic [3:0] BAD_WAYS [4] = '{4'b0000, 4'b0011, 4'b1111, 4'b1010};

  // ===========================================================================
  // Code builders
  // ===========================================================================

  function automatic logic [47:0] emit(input logic [47:0] addr, input int length, input bit branch);
    logic [7:0] values [$];
    encode(length, branch, values);
    put_bytes(addr, values);
    return addr + 48'(length);
  endfunction

  // Pairs of instructions whose lengths add to 16; the last one is a branch
  function automatic logic [47:0] write_pairs(input logic [47:0] start, input int pairs);
    logic [47:0] addr;
    addr = start;
    for (int p = 0; p < pairs; p++) begin
      int first;
      first = rand_range(1, 15);
      // A pair at byte 20 must not end its first instruction on byte 31
      if (addr[4:0] == 5'd20 && first == 12) first = rand_range(1, 11);
      if (p == pairs - 1) first = rand_range(5, 15);
      addr = emit(addr, first, 0);
      addr = emit(addr, 16 - first, p == pairs - 1);
    end
    return addr - 1;
  endfunction

  // Code with no instruction ending on byte 31, so every block boundary is crossed
  function automatic logic [47:0] write_crossing(input logic [47:0] start, input int bytes,
                                                 input int longest);
    logic [47:0] addr;
    addr = start;
    while (addr + 48'(longest) + 2 < start + 48'(bytes)) begin
      int length;
      length = rand_range(2, longest);
      if (((addr + 48'(length) - 1) & 48'h1f) == 48'h1f) length = (length == 15) ? 14 : length + 1;
      addr = emit(addr, length, 0);
    end
    return addr - 1;
  endfunction

  // One block of instructions that start and end inside it; two splits that differ
  // first. A split is a list of lengths ended by a zero.
  typedef int split_t [17];

  function automatic void block_splits(output split_t first, output split_t second);
    int left;
    int count;
    first = '{default: 0};
    left  = 32;
    count = 0;
    while (left > 0) begin
      int length;
      length = rand_range(2, 9);
      if (left - length < 2) length = left;
      first[count++] = length;
      left -= length;
    end
    second = first;
    if (second[0] == second[1]) begin
      second[0] = second[0] + 1;
      second[1] = second[1] - 1;
    end else begin
      second[0] = first[1];
      second[1] = first[0];
    end
  endfunction

  function automatic void write_split(input logic [47:0] base, input split_t split);
    logic [47:0] addr;
    addr = base;
    for (int i = 0; split[i] != 0; i++) addr = emit(addr, split[i], split[i+1] == 0);
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic start_up();
    rst_n      = 0;
    ring_rst_n = 0;
    #(7.3);
    ring_rst_n = 1;
    #(3.1);
    rst_n = 1;
    while (waiting_ready || core_in_reset) step();
  endtask

  task automatic run_segment(input logic [47:0] entry, input logic [47:0] last, input bit has_exit);
    void'(add_segment(entry, last, has_exit));
    run_path();
  endtask

  // Counters compared with the model once the snapshots have caught up
  task automatic read_counters();
    logic [31:0] value;
    ring_step(70);
    for (int register = REG_PARITY; register <= REG_PROTOCOL; register++) ring_read(register, value);
  endtask

  task automatic expect_counters(input int parity, input int missing, input int wrong,
                                 input int serial, input int protocol);
    expect_counter(REG_PARITY, parity);
    expect_counter(REG_MISSING, missing);
    expect_counter(REG_WRONG, wrong);
    expect_counter(REG_SERIAL, serial);
    expect_counter(REG_PROTOCOL, protocol);
    read_counters();
  endtask

  // ===========================================================================
  // Workload: sustained stream of valid-marked instructions
  // ===========================================================================

  localparam logic [47:0] WORKLOAD_BASE = 48'h0000_7fe0_0000;

  task automatic test_workload(input int entry_offset);
    int          blocks;
    logic [47:0] entry;
    logic [47:0] last;
    longint      window_cycles;
    longint      window_bytes;
    longint      window_instructions;
    int          restarts_before;

    blocks = 256;
    entry  = WORKLOAD_BASE + 48'(entry_offset);
    last   = write_pairs(entry, (32 * blocks - entry_offset - 16) / 16);
    map_lines(WORKLOAD_BASE, 32 * blocks, 0);
    for (int i = 0; i < blocks / 2; i++) line_way[longint'(WORKLOAD_BASE[47:6]) + i] = i % 4;

    // First pass writes the marks through the serial path
    run_segment(entry, last, 1);
    expect_counters(0, 1, 0, 1, 0);

    // Measured passes
    restarts_before     = restarts_seen;
    window_cycles       = 0;
    window_bytes        = 0;
    window_instructions = 0;
    repeat (3) begin
      void'(add_segment(entry, last, 1));
      while (groups_seen == 0 || last_slot_cycle <= cycle - 4) step();
      step(16);
      ready_low_in_window  = 0;
      measure_first        = 0;
      measure_bytes        = 0;
      measure_instructions = 0;
      measure              = 1;
      step(blocks - 40);
      measure = 0;
      window_cycles       += measure_last - measure_first + 1;
      window_bytes        += measure_bytes;
      window_instructions += measure_instructions;
      if (ready_low_in_window != 0)
        fail($sformatf("fetch_ready low in %0d cycles of the steady window", ready_low_in_window));
      run_path();
    end
    if (restarts_seen != restarts_before) fail("restart during a measured pass");
    $display("steady window: %0d cycles, %0d bytes, %0d instructions", window_cycles, window_bytes,
             window_instructions);
    $display("FIGURE bytes_per_cycle %0.2f", real'(window_bytes) / real'(window_cycles));
    $display("FIGURE instructions_per_cycle %0.2f",
             real'(window_instructions) / real'(window_cycles));
    expect_counters(0, 1, 0, 1, 0);
  endtask

  // ===========================================================================
  // Taken branches at every exit byte
  // ===========================================================================

  localparam logic [47:0] BRANCH_BASE = 48'h0000_1230_0000;

  task automatic test_branches();
    logic [47:0] segments_entry [$];
    logic [47:0] segments_last [$];

    for (int exit_byte = 0; exit_byte < 32; exit_byte++) begin
      for (int crossing = 0; crossing < 2; crossing++) begin
        logic [47:0] base;
        logic [47:0] exit_addr;
        logic [47:0] entry;
        logic [47:0] addr;
        int          branch_length;
        int          bytes_ahead;
        logic [7:0]  values [$];

        base      = BRANCH_BASE + 48'((exit_byte * 2 + crossing) * 128);
        exit_addr = base + 48'd64 + 48'(exit_byte);
        map_lines(base, 128, (exit_byte + crossing) % 4);

        // Branch ending on the exit byte, in the block or crossing into it
        if (crossing) begin
          if (exit_byte > 9) continue;
          branch_length = rand_range(exit_byte + 2, 11);
        end else begin
          branch_length = rand_range(1, exit_byte < 10 ? exit_byte + 1 : 11);
        end
        bytes_ahead = rand_range(8, 40);
        entry  = exit_addr - 48'(branch_length) + 1 - 48'(bytes_ahead);
        addr   = entry;
        while (addr < exit_addr - 48'(branch_length) + 1) begin
          int length;
          length = rand_range(1, 12);
          if (addr + 48'(length) > exit_addr - 48'(branch_length) + 1)
            length = int'(exit_addr - 48'(branch_length) + 1 - addr);
          addr = emit(addr, length, 0);
        end
        encode(branch_length, 1, values);
        put_bytes(addr, values);

        // Return and breakpoint bytes after the branch are never instructions
        put_bytes(exit_addr + 1, '{8'hc3, 8'hcc, 8'hcc, 8'hc3});
        segments_entry.push_back(entry);
        segments_last.push_back(exit_addr);
      end
    end

    // Three passes of every loop, then tight loops over one block
    junk_policy = 1;
    for (int pass = 0; pass < 3; pass++) begin
      foreach (segments_entry[i]) void'(add_segment(segments_entry[i], segments_last[i], 1));
      run_path();
    end
    foreach (segments_entry[i]) begin
      if (segments_last[i][4:0] >= 5'd6 && segments_entry[i][47:5] == segments_last[i][47:5]) begin
        repeat (4) void'(add_segment(segments_entry[i], segments_last[i], 1));
      end
    end
    run_path();

    // Streams cut by a redirect instead of an exit
    bubble_percent = 20;
    foreach (segments_entry[i]) begin
      if (i % 3 == 0) void'(add_segment(segments_entry[i], segments_last[i] - 48'd2, 0));
      void'(add_segment(segments_entry[i], segments_last[i], 1));
    end
    run_path();
    bubble_percent = 0;
    read_counters();
  endtask

  // ===========================================================================
  // Fills: fresh lines, crossing code, fills against fetches and rewrites
  // ===========================================================================

  localparam logic [47:0] FILL_BASE  = 48'h0000_4560_0000;
  localparam logic [47:0] PROBE_BASE = 48'h0000_9ab0_3000;

  // Probe line: two self-contained blocks, code X with its marks stored
  split_t probe_x [2];
  split_t probe_y [2];

  task automatic probe_write(input bit use_y);
    for (int b = 0; b < 2; b++) write_split(PROBE_BASE + 48'(32 * b), use_y ? probe_y[b] : probe_x[b]);
  endtask

  task automatic probe_prepare(input bit fill);
    for (int b = 0; b < 2; b++) block_splits(probe_x[b], probe_y[b]);
    probe_write(0);
    if (fill) fill_line(PROBE_BASE, 1);
    else line_way[longint'(PROBE_BASE[47:6])] = 1;
    step(4);
    run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);
  endtask

  // Code Y over marks of X, without a fill
  task automatic probe_run();
    probe_write(1);
    run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);
  endtask

  // Fill at the edge that accepts the first block of the next segment
  task automatic fill_with_accept(input logic [47:0] line_addr, input int way);
    int waited;
    waited = 0;
    while (!(offering && offer.redirect && offer.addr[47:6] == line_addr[47:6] &&
             fetch_ready === 1'b1)) begin
      step();
      if (++waited > 1000) begin
        fail("bench: block never offered for the fill");
        return;
      end
    end
    fill_valid = 1;
    fill_set   = line_addr[13:6];
    fill_way   = 2'(way);
    step();
    fill_valid = 0;
  endtask

  task automatic test_fills();
    logic [47:0] last;
    logic [47:0] entry;
    int          restarts_before;
    logic [7:0]  values [$];

    // Fresh lines whose code crosses every block boundary, run twice
    for (int round = 0; round < 3; round++) begin
      logic [47:0] base;
      base  = FILL_BASE + 48'(round * 1024);
      entry = base + 48'(rand_range(0, 31));
      last  = write_crossing(entry, 1024 - 40, 15);
      for (int line = 0; line < 16; line++) fill_line(base + 48'(64 * line), rand_range(0, 3));
      step(4);
      restarts_before = restarts_seen;
      // Serial decode with blocks arriving late, or with credits held back
      bubble_percent = (round == 1) ? 90 : 0;
      credit_policy  = (round == 2) ? 2 : 0;
      run_segment(entry, last, 1);
      bubble_percent = 0;
      credit_policy  = 0;
      if (restarts_seen == restarts_before) fail("first pass over fresh lines raised no restart");
      restarts_before = restarts_seen;
      run_segment(entry, last, 1);
      if (restarts_seen != restarts_before)
        fail($sformatf("second pass over rewritten lines raised %0d restarts",
                       restarts_seen - restarts_before));
    end

    // Fills in a burst over lines that hold marks, two of them in one set
    begin
      logic [47:0] base;
      logic [47:0] alias_base;
      logic [47:0] alias_last;
      base       = FILL_BASE + 48'h10000;
      alias_base = base + 48'h4000;
      entry = base + 48'd5;
      last  = write_crossing(entry, 1024 - 40, 15);
      alias_last = write_crossing(alias_base + 48'd3, 200, 11);
      for (int line = 0; line < 16; line++) fill_line(base + 48'(64 * line), line % 4);
      for (int line = 0; line < 4; line++) fill_line(alias_base + 48'(64 * line), (line + 1) % 4);
      step(4);
      bubble_percent = 70;
      run_segment(entry, last, 1);
      bubble_percent = 0;
      run_segment(alias_base + 48'd3, alias_last, 1);
      run_segment(entry, last, 1);
      run_segment(alias_base + 48'd3, alias_last, 1);
      for (int line = 15; line >= 0; line--) fill_line(base + 48'(64 * line), line % 4);
      fill_line(alias_base, 1);
      step(4);
      restarts_before = restarts_seen;
      run_segment(entry, last, 1);
      run_segment(alias_base + 48'd3, alias_last, 1);
      if (restarts_seen == restarts_before) fail("no restart over lines cleared by fills");
      restarts_before = restarts_seen;
      run_segment(entry, last, 1);
      run_segment(alias_base + 48'd3, alias_last, 1);
      if (restarts_seen != restarts_before) fail("restart over lines rewritten after fills");

      // A serial stream cut by a redirect leaves a partial instruction behind
      for (int line = 0; line < 4; line++) fill_line(base + 48'(64 * line), line % 4);
      step(4);
      void'(add_segment(entry, base + 48'd100, 0));
      void'(add_segment(alias_base + 48'd3, alias_last, 1));
      run_path();
    end

    // Fills in a burst into the way that other lines stream from at full rate,
    // so that the clears queue behind the fetch reads of the same SRAMs
    begin
      logic [47:0] base;
      logic [47:0] other;
      logic [47:0] other_last;
      base       = FILL_BASE + 48'h10000;
      other      = FILL_BASE + 48'h20800;
      other_last = write_pairs(other + 48'd4, 60);
      for (int line = 0; line < 16; line++) line_way[longint'(other[47:6]) + line] = 0;
      run_segment(other + 48'd4, other_last, 1);
      run_segment(other + 48'd4, other_last, 1);
      for (int round = 0; round < 3; round++) begin
        run_segment(entry, last, 1);
        void'(add_segment(other + 48'd4, other_last, 1));
        step(20 + round * 7);
        for (int line = round; line < 16; line += 2) fill_line(base + 48'(64 * line), 0);
        run_path();
        restarts_before = restarts_seen;
        run_segment(entry, last, 1);
        if (restarts_seen == restarts_before) fail("no restart over lines cleared during traffic");
      end
    end

    // An instruction from byte 28 of one block to byte 0 of the next, first
    // decoded by two streams that meet there, then by one stream
    for (int round = 0; round < 4; round++) begin
      logic [47:0] base;
      logic [47:0] addr;
      base = FILL_BASE + 48'h4000 + 48'(round * 256);
      for (int line = 0; line < 2; line++) fill_line(base + 48'(64 * line), round % 4);
      addr = base + 48'd4;
      while (addr < base + 48'd28) addr = emit(addr, (base + 48'd28 - addr > 6) ? 3 : int'(base + 48'd28 - addr), 0);
      encode(5, 1, values);
      put_bytes(base + 48'd28, values);
      last = write_crossing(base + 48'd33, 60, 9);
      step(4);
      void'(add_segment(base + 48'd4, base + 48'd32, 1));
      void'(add_segment(base + 48'd33, last, 1));
      run_path();
      restarts_before = restarts_seen;
      run_segment(base + 48'd4, last, 1);
      if (restarts_seen != restarts_before)
        fail($sformatf("crossing instruction at %h restarted on the second pass", base + 48'd28));
    end

    // Fill and fetch of one line at one edge, length check off
    probe_prepare(1);
    config_write(32'h1);
    probe_write(1);
    void'(add_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1));
    fill_with_accept(PROBE_BASE, 1);
    run_path();
    run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);

    // Fill, then the fetch one edge later
    probe_write(0);
    fill_valid = 1;
    fill_set   = PROBE_BASE[13:6];
    fill_way   = 2'd1;
    void'(add_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1));
    step();
    fill_valid = 0;
    run_path();
    run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);

    // Fetch, then the fill one edge later: the order is free, length check on
    config_write(32'h3);
    probe_write(1);
    void'(add_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1));
    while (!(offering && fetch_ready === 1'b1)) step();
    step();
    fill_valid = 1;
    fill_set   = PROBE_BASE[13:6];
    fill_way   = 2'd1;
    step();
    fill_valid = 0;
    run_path();
    run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);

    // A fill during the serial pass cancels the rewrite of the block read before it
    for (int delay = 1; delay < 8; delay++) begin
      logic [47:0] base;
      base = FILL_BASE + 48'h8000 + 48'(delay * 128);
      fill_line(base, 2);
      for (int b = 0; b < 2; b++) begin
        split_t split_a;
        split_t split_b;
        block_splits(split_a, split_b);
        write_split(base + 48'(32 * b), split_a);
      end
      void'(add_segment(base, base + 48'd63, 1));
      while (!(offering && fetch_ready === 1'b1)) step();
      step(delay);
      fill_valid = 1;
      fill_set   = base[13:6];
      fill_way   = 2'd2;
      step();
      fill_valid = 0;
      run_path();
      run_segment(base, base + 48'd63, 1);
      run_segment(base, base + 48'd63, 1);
    end
    read_counters();
  endtask

  // ===========================================================================
  // Restarts: wrong marks, flushes, errors in the stored marks
  // ===========================================================================

  localparam logic [47:0] RESTART_BASE = 48'h0000_3330_0000;
  localparam logic [47:0] GOOD_BASE    = 48'h0000_3338_0000;

  localparam int EXIT_BLOCKS = 8;
  localparam int CUT_BLOCKS  = 14;

  task automatic test_restarts();
    split_t      splits_x [32];
    split_t      splits_y [32];
    logic [47:0] good_last;
    int          good_segment;
    logic [47:0] base;
    int          exit_bytes [EXIT_BLOCKS];
    int          head_first [EXIT_BLOCKS];
    int          restarts_before;
    logic [47:0] cut_exits [CUT_BLOCKS];

    // A region with stored marks to run between the cases
    good_last = write_pairs(GOOD_BASE + 48'd4, 30);
    map_lines(GOOD_BASE, 512, 3);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);

    // Lines of self-contained blocks with their marks stored
    map_lines(RESTART_BASE, 32 * 32, 0);
    for (int b = 0; b < 32; b++) begin
      block_splits(splits_x[b], splits_y[b]);
      write_split(RESTART_BASE + 48'(32 * b), splits_x[b]);
    end
    run_segment(RESTART_BASE, RESTART_BASE + 48'(32 * 32 - 1), 1);
    for (int b = 0; b < 32; b++) write_split(RESTART_BASE + 48'(32 * b), splits_y[b]);

    // Wrong marks: code changed without a fill
    answer_delay_max = 3;
    junk_policy      = 2;
    run_segment(RESTART_BASE, RESTART_BASE + 48'd63, 1);
    junk_policy      = 1;
    run_segment(RESTART_BASE + 48'd64, RESTART_BASE + 48'd127, 1);

    // Flush in the cycles around the mismatch
    answer_delay_max = 24;
    junk_policy      = 0;
    for (int delay = 0; delay < 14; delay++) begin
      int     segment;
      longint accepted;
      base    = RESTART_BASE + 48'(128 + 64 * delay);
      segment = add_segment(base, base + 48'd63, 1);
      good_segment = add_segment(GOOD_BASE + 48'd4, good_last, 1);
      while (!(offering && offer.segment == segment && fetch_ready === 1'b1)) step();
      step();
      accepted     = last_accept_cycle;
      flush_resume = good_segment;
      flush_at     = accepted + delay + 2;
      run_path();
    end

    // Restart answered at once and late, with other blocks offered meanwhile
    answer_delay_max = 0;
    for (int b = 0; b < 32; b++) write_split(RESTART_BASE + 48'(32 * b), splits_x[b]);
    run_segment(RESTART_BASE + 48'd64, RESTART_BASE + 48'd127, 1);
    answer_delay_max = 10;
    junk_policy      = 2;
    run_segment(RESTART_BASE + 48'd128, RESTART_BASE + 48'd255, 1);
    junk_policy      = 0;
    answer_delay_max = 2;

    // Wrong mark in a block left at an exit, then entered after the exit. The
    // serial rewrite must keep the stored marks past the exit.
    base = RESTART_BASE + 48'h2000;
    map_lines(base, 32 * EXIT_BLOCKS, 1);
    for (int b = 0; b < EXIT_BLOCKS; b++) begin
      logic [47:0] addr;
      exit_bytes[b] = rand_range(9, 14);
      head_first[b] = rand_range(exit_bytes[b] > 12 ? exit_bytes[b] - 10 : 2, 7);
      addr = emit(base + 48'(32 * b), head_first[b], 0);
      addr = emit(addr, exit_bytes[b] + 1 - head_first[b], 1);
      while (addr < base + 48'(32 * b + 32)) begin
        logic [47:0] block_end;
        int          length;
        block_end = base + 48'(32 * b + 32);
        length    = rand_range(2, 6);
        if (addr + 48'(length) + 1 >= block_end) length = int'(block_end - addr);
        addr = emit(addr, length, addr + 48'(length) == block_end);
      end
    end
    run_segment(base, base + 48'(32 * EXIT_BLOCKS - 1), 1);

    for (int b = 0; b < EXIT_BLOCKS; b++) begin
      logic [47:0] addr;
      addr = emit(base + 48'(32 * b), head_first[b] + 1, 0);
      void'(emit(addr, exit_bytes[b] - head_first[b], 1));
      run_segment(base + 48'(32 * b), base + 48'(32 * b + exit_bytes[b]), 1);
    end
    step(20);

    restarts_before = restarts_seen;
    for (int b = 0; b < EXIT_BLOCKS; b++)
      void'(add_segment(base + 48'(32 * b + exit_bytes[b] + 1), base + 48'(32 * b + 31), 1));
    run_path();
    run_segment(base, base + 48'(32 * EXIT_BLOCKS - 1), 1);
    if (restarts_seen != restarts_before)
      fail($sformatf("%0d restarts over rewritten blocks entered after their exits",
                     restarts_seen - restarts_before));

    // Exit inside the last instruction of a serial pass, at each byte but its last
    base = RESTART_BASE + 48'h3000;
    map_lines(base, 32 * CUT_BLOCKS, 2);
    for (int b = 0; b < CUT_BLOCKS; b++) begin
      logic [47:0] addr;
      addr = emit(base + 48'(32 * b), rand_range(2, 6), 0);
      addr = emit(addr, rand_range(2, 6), 0);
      void'(emit(addr, rand_range(b + 2, 15), 0));
      cut_exits[b] = addr + 48'(b);

      // A fast stream goes first, so the cut block restarts and is answered in
      // serial mode instead of carrying an episode across the redirect.
      run_segment(GOOD_BASE + 48'd4, good_last, 1);
      run_segment(base + 48'(32 * b), cut_exits[b], 1);
    end

    // With the length check off, code entered after the exit follows the rewritten
    // marks, which end at the exit and are zero after it.
    config_write(32'h1);
    for (int b = 0; b < CUT_BLOCKS; b++)
      void'(add_segment(cut_exits[b] + 48'd1, base + 48'(32 * b + 31), 1));
    run_path();
    config_write(32'h3);

    // Parity errors and flipped bits in the stored words. The fault hook matches
    // the word address in any SRAM, so a target in the first half of a line has
    // a block of another line ahead of it, and one in the second half starts
    // its stream.
    for (int line = 0; line < 8; line++) line_way[longint'(GOOD_BASE[47:6]) + line] = line % 4;
    run_segment(GOOD_BASE + 48'd4, good_last, 1);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);
    for (int round = 0; round < 12; round++) begin
      int segment;
      int bit_number;
      int line;
      case (round % 6)
        0, 1:    bit_number = rand_range(0, 31);
        2:       bit_number = 33;
        3:       bit_number = 32;
        default: bit_number = rand_range(0, 31);
      endcase
      if (round == 4 || round == 10) config_write(32'h2);
      if (round == 6) config_write(32'h3);
      line = round % 7;
      if (round < 6) begin
        segment = add_segment(GOOD_BASE + 48'd4, good_last, 1);
        path[segment].upset_index = 2 * (line + 1);
      end else begin
        segment = add_segment(GOOD_BASE + 48'(64 * line + 36), good_last, 1);
        path[segment].upset_index = 0;
      end
      path[segment].upset_bit = bit_number;
      run_path();
      run_segment(GOOD_BASE + 48'd4, good_last, 1);
    end
    config_write(32'h3);
    if (ild_sram_fault_pkg::upsets_done != upsets_expected)
      fail($sformatf("%0d upsets requested, %0d taken by the SRAMs", upsets_expected,
                     ild_sram_fault_pkg::upsets_done));

    // Way hits that are not one-hot
    foreach (BAD_WAYS[i]) begin
      int segment;
      segment = add_segment(GOOD_BASE + 48'd4, good_last, 1);
      path[segment].bad_way_index = rand_range(0, 12);
      path[segment].bad_way_hit   = BAD_WAYS[i];
      run_path();
    end

    // Overlong instructions among short ones
    base = RESTART_BASE + 48'h1000;
    map_lines(base, 512, 2);
    begin
      logic [47:0] addr;
      logic [7:0]  values [$];
      addr = base + 48'd3;
      while (addr < base + 48'd400) begin
        if (rand_below(3) == 0) begin
          encode_overlong(values);
          put_bytes(addr, values);
          addr = addr + 48'd15;
        end else begin
          addr = emit(addr, rand_range(1, 15), 0);
        end
      end
      addr = emit(addr, 2, 1);
      run_segment(base + 48'd3, addr - 1, 1);
      run_segment(base + 48'd3, addr - 1, 1);
    end
    read_counters();
  endtask

  // ===========================================================================
  // Resets: each reset alone in mid-traffic, and the effective configuration
  // ===========================================================================

  localparam logic [47:0] TRAFFIC_BASE = 48'h0000_5550_0000;

  logic [47:0] traffic_last;

  // Core reset asserted and released between edges, with accesses at its ends
  task automatic core_reset_in_traffic(input int after_cycles);
    int waited;
    repeat (3) void'(add_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1));
    step(after_cycles);
    waited = 0;
    while (fetch_ready !== 1'b1 || !offering) begin
      step();
      if (++waited > 2000) begin
        fail("bench: no traffic to reset in");
        return;
      end
    end
    #0.25;
    rst_n = 0;
    step();
    path_segment = path.size();
    path_index   = 0;

    // Fills and credit returns during the reset and the sweep are ignored
    excess_request = 3;
    fill_valid = 1;
    fill_set   = TRAFFIC_BASE[13:6];
    fill_way   = 2'd0;
    step();
    fill_valid = 0;
    step(4);
    #0.4;
    rst_n = 1;
    void'(add_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1));
    step();
    excess_request = 2;
    while (waiting_ready) begin
      if (fetch_ready === 1'b1) break;
      step();
      if (edges_since_release == 100) begin
        fill_valid = 1;
        step();
        fill_valid = 0;
      end
    end
    // First edge with fetch_ready: the block, a fill and an excess credit return
    fill_valid     = 1;
    fill_set       = 8'h13;
    fill_way       = 2'd3;
    excess_request = 1;
    step();
    fill_valid = 0;
    run_path();
  endtask

  // Ring reset between ring edges; packets at the two edges after the release are ignored
  task automatic ring_reset_in_traffic(input int after_cycles);
    int background;
    repeat (3) void'(add_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1));
    step(after_cycles);
    ring_step();
    #1.1;
    ring_rst_n = 0;
    ring_step(3);
    ring_rst_n = 1;
    background = ring_background;
    ring_background = 0;
    ring_send(1, REG_CONFIG, 32'h5);
    ring_send(1, REG_CONFIG, 32'h5);
    ring_send(0, REG_CONFIG, 32'h0);
    while (ring_queue.size() > 0) ring_step();
    ring_step(2);
    if (ring_last_read_register != REG_CONFIG || ring_last_read_data !== CONFIG_DEFAULT)
      fail("CONFIG read at the first ring edge after the reset did not return the default");
    ring_background = background;
    run_path();
  endtask

  // Traffic over stored marks; it leaves the block out of any serial episode
  task automatic settle();
    run_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1);
  endtask

  task automatic test_resets();
    logic [31:0] value;

    traffic_last = write_pairs(TRAFFIC_BASE + 48'd4, 120);
    map_lines(TRAFFIC_BASE, 64 * 64, 2);
    run_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1);
    settle();

    // Odd number of CONFIG writes: length check off
    probe_prepare(1);
    config_write(32'h1);
    ring_read(REG_CONFIG, value);
    probe_run();
    settle();
    core_reset_in_traffic(40);
    settle();
    ring_read(REG_CONFIG, value);
    probe_prepare(0);
    probe_run();

    // Clear a counter once so that the clear sequence is odd across the ring reset
    ring_send(1, REG_MISSING, 32'h0);
    run_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1);
    ring_reset_in_traffic(30);
    probe_prepare(1);
    probe_run();
    read_counters();

    // Odd number of CONFIG writes: force serial
    config_write(32'h7);
    probe_prepare(1);
    probe_run();
    core_reset_in_traffic(25);
    settle();
    probe_prepare(0);
    probe_run();
    ring_reset_in_traffic(10);
    settle();
    probe_prepare(1);
    probe_run();

    // Even number of CONFIG writes, the last one length check off
    config_write(32'h5);
    config_write(32'h1);
    ring_read(REG_CONFIG, value);
    settle();
    probe_prepare(1);
    probe_run();
    core_reset_in_traffic(30);
    settle();
    settle();
    probe_prepare(0);
    probe_run();
    ring_reset_in_traffic(20);
    settle();
    probe_prepare(1);
    probe_run();
    ring_read(REG_CONFIG, value);

    // Both resets, then traffic again
    rst_n = 0;
    #3.3;
    ring_rst_n = 0;
    step(10);
    ring_rst_n = 1;
    #2.2;
    rst_n = 1;
    while (waiting_ready || core_in_reset) step();
    run_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1);
    run_segment(TRAFFIC_BASE + 48'd4, traffic_last, 1);
    read_counters();
  endtask

  // ===========================================================================
  // Ring: forwarding, registers, counter clears and reads under errors
  // ===========================================================================

  task automatic test_ring();
    logic [31:0] value;

    // Registers
    ring_background = 60;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      data = 32'(rng_next());
      ring_send(1, REG_CONFIG, data);
      ring_send(0, REG_CONFIG, 0);
      ring_send(1, 6 + i, 32'hffff_ffff);
      ring_send(0, 6 + i, 0);
    end
    ring_send(1, REG_CONFIG, 32'h3);
    while (ring_queue.size() > 0) ring_step();
    ring_step(10);

    // Clear then immediate read, after a burst of errors
    for (int round = 0; round < 4; round++) begin
      excess_request = 40 + round * 7;
      while (excess_request > 0) step();
      step(60);
      ring_send(1, REG_PROTOCOL, 32'h1234);
      repeat (30) ring_send(0, REG_PROTOCOL, 0);
      while (ring_queue.size() > 0) ring_step();
      ring_step(40);
    end

    // Repeated reads while errors are injected
    fork
      begin
        repeat (300) begin
          excess_request = 1;
          step(rand_range(1, 12));
        end
      end
      begin
        repeat (200) begin
          ring_send(0, REG_PROTOCOL, 0);
          if (rand_below(40) == 0) ring_send(1, REG_PROTOCOL, 0);
          ring_step();
        end
      end
    join
    step(40);
    ring_step(70);
    ring_read(REG_PROTOCOL, value);

    // Way errors counted while the register is read
    begin
      logic [47:0] last;
      int          segment;
      last = write_pairs(GOOD_BASE + 48'd4, 20);
      map_lines(GOOD_BASE, 512, 1);
      run_segment(GOOD_BASE + 48'd4, last, 1);
      for (int i = 0; i < 6; i++) begin
        segment = add_segment(GOOD_BASE + 48'd4, last, 1);
        path[segment].bad_way_index = rand_range(0, 8);
        path[segment].bad_way_hit   = BAD_WAYS[i % 4];
      end
      fork
        run_path();
        repeat (60) begin
          ring_send(0, REG_PROTOCOL, 0);
          ring_send(0, REG_MISSING, 0);
          ring_step(2);
        end
      join
    end

    // Saturation at 16'hFFFF
    ring_background = 0;
    excess_request = 65540;
    while (excess_request > 0) step(100);
    step(40);
    ring_step(70);
    ring_read(REG_PROTOCOL, value);
    if (value !== 32'hffff) fail($sformatf("protocol error counter read %h after 65,540 errors", value));
    excess_request = 10;
    step(40);
    ring_step(70);
    ring_read(REG_PROTOCOL, value);
    if (value !== 32'hffff) fail("protocol error counter left 16'hFFFF");
    ring_send(1, REG_PROTOCOL, 0);
    ring_step(2);
    ring_read(REG_PROTOCOL, value);
    if (value !== 32'h0) fail($sformatf("protocol error counter read %h after its clear", value));
    read_counters();
  endtask

  // ===========================================================================
  // Credits and forced serial mode
  // ===========================================================================

  task automatic test_credits();
    logic [47:0] last;

    last = write_pairs(GOOD_BASE + 48'd4, 60);
    map_lines(GOOD_BASE, 1024, 2);
    run_segment(GOOD_BASE + 48'd4, last, 1);

    // Credits held back, then returned
    for (int hold = 0; hold < 4; hold++) begin
      void'(add_segment(GOOD_BASE + 48'd4, last, 1));
      step(12 + hold * 5);
      credit_policy = 1;
      step(60);
      if (credits != 0) fail($sformatf("%0d credits left after the decoders held them back", credits));
      credit_policy = 0;
      run_path();
    end

    // Returns with random delays, and fetch bubbles
    credit_policy  = 2;
    bubble_percent = 30;
    run_segment(GOOD_BASE + 48'd4, last, 1);
    credit_policy  = 0;
    bubble_percent = 0;

    // Returns above CREDITS while idle
    step(30);
    excess_request = 5;
    step(20);
    expect_counters(0, 1, 0, 1, 5);

    // Forced serial mode: one instruction per group, also while credits are held
    config_write(32'h7);
    run_segment(GOOD_BASE + 48'd4, last, 1);
    void'(add_segment(GOOD_BASE + 48'd20, last, 1));
    step(20);
    credit_policy = 1;
    step(60);
    if (credits != 0) fail($sformatf("%0d credits left in forced serial mode", credits));
    credit_policy = 0;
    run_path();
    config_write(32'h3);
    run_segment(GOOD_BASE + 48'd4, last, 1);
    expect_counters(0, 1, 0, 3, 5);

    // CONFIG written one to four times in a row; the stale marks of the probe
    // line show which value the core took
    for (int writes = 1; writes <= 8; writes++) begin
      run_segment(GOOD_BASE + 48'd4, last, 1);
      probe_prepare(1);
      probe_write(1);
      for (int w = 1; w < (writes - 1) % 4 + 1; w++) config_write(32'(rng_next()), 5);
      config_write(32'(rng_next()) & 32'hffff_fffe | 32'h1, 5);
      run_segment(PROBE_BASE, PROBE_BASE + 48'd63, 1);
    end
    config_write(32'h3);
    run_segment(GOOD_BASE + 48'd4, last, 1);
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  localparam logic [47:0] RANDOM_BASE = 48'h0000_6660_0000;

  task automatic test_random();
    logic [47:0] ends [$];
    int          region;

    region = 4096;
    write_code(RANDOM_BASE, region, 15, ends);
    for (int line = 0; line < region / 64; line++)
      line_way[longint'(RANDOM_BASE[47:6]) + line] = rand_range(0, 3);
    junk_policy      = 1;
    answer_delay_max = 4;

    for (int round = 0; round < 60; round++) begin
      int choice;
      choice = rand_range(0, 99);
      bubble_percent = (rand_below(3) == 0) ? rand_range(0, 40) : 0;
      credit_policy  = (rand_below(4) == 0) ? 2 : 0;
      junk_policy    = rand_range(0, 2);

      if (choice < 20) begin
        // Fill of a line of the region
        logic [47:0] line_addr;
        line_addr = RANDOM_BASE + 48'(64 * rand_range(0, region / 64 - 1));
        fill_line(line_addr, rand_range(0, 3));
      end else if (choice < 26) begin
        // New code between two instruction ends, without a fill
        logic [47:0] new_ends [$];
        int          first;
        first = rand_range(0, ends.size() - 12);
        write_code(ends[first] + 1, int'(ends[first + 10] - ends[first]), 15, new_ends);
        for (int i = 0; i < 10; i++) ends.delete(first + 1);
        foreach (new_ends[i]) ends.insert(first + 1 + i, new_ends[i]);
      end

      // A few streams
      repeat (rand_range(1, 5)) begin
        int          first;
        int          count;
        logic [47:0] entry;
        logic [47:0] last;
        int          segment;
        first = rand_range(0, ends.size() - 60);
        count = rand_range(1, 50);
        entry = ends[first] + 1;
        last  = ends[first + count];
        segment = add_segment(entry, last, rand_below(5) != 0);
        if (rand_below(10) == 0) begin
          path[segment].bad_way_index = rand_range(0, segment_blocks(path[segment]) - 1);
          path[segment].bad_way_hit   = BAD_WAYS[rand_below(4)];
        end
      end
      if (rand_below(8) == 0) begin
        step(rand_range(0, 20));
        flush_at = cycle + 2;
      end
      run_path();
    end
    credit_policy  = 0;
    bubble_percent = 0;
    read_counters();
  endtask

  // ===========================================================================
  // Length decode over every opcode of every map
  // ===========================================================================

  localparam logic [47:0] DECODE_BASE   = 48'h0000_7770_0000;
  localparam logic [47:0] CROSSBAR_BASE = 48'h0000_7778_8000;
  localparam logic [7:0]  PREFIXES [12] = '{8'h66, 8'h67, 8'hf0, 8'hf2, 8'hf3, 8'h2e, 8'h3e, 8'h26,
                                            8'h64, 8'h40, 8'h48, 8'h4c};

  // Random prefixes, the form bytes of the map, the opcode and random field
  // bytes; the model's decode gives the length
  function automatic logic [47:0] emit_opcode(input logic [47:0] addr, input int map,
                                              input logic [7:0] opcode, input int prefixes = -1);
    logic [7:0]   values [$];
    logic [119:0] window;
    int           length;
    bit           overlong;
    if (prefixes < 0) prefixes = rand_below(4) != 0 ? rand_below(4) : rand_range(4, 13);
    repeat (prefixes) values.push_back(PREFIXES[rand_below(12)]);
    case (map)
      1: values.push_back(8'h0f);
      2: begin values.push_back(8'h0f); values.push_back(8'h38); end
      3: begin values.push_back(8'h0f); values.push_back(8'h3a); end
      4: begin values.push_back(8'hc5); values.push_back(rand_byte()); end
      5: begin values.push_back(8'hc4);
               values.push_back((rand_byte() & 8'he0) | 8'(rand_below(2) == 0 ? rand_range(1, 3) : rand_below(32)));
               values.push_back(rand_byte()); end
      6: begin values.push_back(8'h62); values.push_back((rand_byte() & 8'hf8) | 8'(rand_below(8)));
               values.push_back(rand_byte()); values.push_back(rand_byte()); end
      default: ;
    endcase
    values.push_back(opcode);
    repeat (14) values.push_back(rand_byte());
    window = pack15(values);
    decode_length(window, length, overlong);
    for (int j = 0; j < length; j++) code[longint'(addr) + j] = window[8*j +: 8];
    return addr + 48'(length);
  endfunction

  task automatic test_decode();
    logic [47:0] addr;
    logic [47:0] start;
    logic [47:0] starts [$];
    int          count;

    addr  = DECODE_BASE + 48'd4;
    start = addr;
    for (int map = 0; map < 7; map++) begin
      for (int opcode = 0; opcode < 256; opcode++) begin
        logic [7:0] value;
        value = 8'(opcode);
        // Prefix and form bytes of the one-byte map are covered by the other maps
        if (map == 0 && (is_prefix(value) || value inside {8'h0f, 8'hc4, 8'hc5, 8'h62})) continue;
        if (starts.size() < 4) starts.push_back(addr);
        addr = emit_opcode(addr, map, value);
      end
    end

    // The escapes of maps 0F38 and 0F3A after 0 to 11 prefixes
    for (int map = 2; map < 4; map++)
      for (int opcode = 0; opcode < 256; opcode++) addr = emit_opcode(addr, map, 8'(opcode), opcode % 12);
    addr  = emit(addr, 2, 1);
    count = int'(addr - DECODE_BASE) / 64 + 1;
    map_lines(DECODE_BASE, 64 * count, 1);
    // Past 16 KB the sets repeat, so those lines take another way
    for (int line = 256; line < count; line++) line_way[longint'(DECODE_BASE[47:6]) + line] = 2;
    $display("decode sweep: %0d bytes", addr - start);

    // Serial pass, then the checkers on the stored marks, then entries mid-block
    run_segment(start, addr - 1, 1);
    run_segment(start, addr - 1, 1);
    credit_policy = 2;
    run_segment(start, addr - 1, 1);
    credit_policy = 0;

    // Full groups from a later entry move each instruction to the next slot
    for (int shift = 1; shift < 4; shift++) run_segment(starts[shift], addr - 1, 1);

    // Groups of lengths 15, 1, 1 and 2 take 19 bytes, so over 64 groups the
    // 15-byte instruction starts at every window byte. A stream entered with
    // a whole group in its first block keeps that group's order, so four
    // entries put it in each slot, and every window byte reaches every byte
    // of every slot.
    addr = CROSSBAR_BASE;
    for (int group = 0; group < 84; group++) begin
      addr = emit(addr, 15, 0);
      addr = emit(addr, 1, 0);
      addr = emit(addr, 1, 0);
      addr = emit(addr, 2, group == 83);
    end
    map_lines(CROSSBAR_BASE, 64 * 25, 3);
    run_segment(CROSSBAR_BASE, addr - 1, 1);
    for (int slot = 0; slot < 4; slot++) begin
      logic [47:0] entry;
      int          group;
      group = 0;
      do begin
        entry = CROSSBAR_BASE + 48'(19 * group) + (slot == 0 ? 48'd0 : 48'(18 - slot));
        group++;
      end while (entry[4:0] > 5'd13);
      run_segment(entry, addr - 1, 1);
    end
    read_counters();
  endtask

  // ===========================================================================
  // Exits after code whose marks end earlier
  // ===========================================================================

  localparam logic [47:0] EXIT_BASE = 48'h0000_8880_2000;

  // Instructions from addr to last_byte inclusive, the final one a branch when asked
  function automatic logic [47:0] emit_until(input logic [47:0] addr, input logic [47:0] last_byte,
                                             input int longest, input bit branch);
    while (addr <= last_byte) begin
      int length;
      int left;
      left   = int'(last_byte - addr) + 1;
      length = rand_range(1, longest);
      if (length > left) length = left;
      addr = emit(addr, length, branch && length == left);
    end
    return addr;
  endfunction

  // A pass over one segment must raise exactly the restarts at the given addresses
  task automatic expect_restarts(input logic [47:0] entry, input logic [47:0] last, input bit has_exit,
                                 input logic [47:0] addresses [$], input string what);
    int first;
    first = restart_addresses.size();
    run_segment(entry, last, has_exit);
    if (restart_addresses.size() - first != addresses.size()) begin
      fail($sformatf("%s: %0d restarts, expected %0d", what, restart_addresses.size() - first,
                     addresses.size()));
    end else begin
      foreach (addresses[i])
        if (restart_addresses[first + i] !== addresses[i])
          fail($sformatf("%s: restart at %h, expected %h", what, restart_addresses[first + i],
                         addresses[i]));
    end
  endtask

  // The first pass exits at a taken branch and stores marks up to it. The
  // second falls through and exits a few instructions later, inside the block
  // or in the next one, and the exit byte is the only end the head sees.
  task automatic test_exits();
    logic [47:0] good_last;
    logic [47:0] none [$];

    good_last = write_pairs(GOOD_BASE + 48'd4, 20);
    map_lines(GOOD_BASE, 512, 3);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);

    for (int round = 0; round < 16; round++) begin
      logic [47:0] base;
      logic [47:0] head;
      logic [47:0] second_exit;
      logic [47:0] addr;
      int          first_exit;
      int          branch;
      bit          crossing;
      bit          check_off;

      base      = EXIT_BASE + 48'(128 * round);
      crossing  = round % 4 >= 2;
      check_off = round % 4 == 1;
      fill_line(base, round % 4);

      // Two instructions or more between the exits, then code to the line's end.
      // A crossing branch starts in the first block, so that the serial pass
      // ends at the exit and no instruction starts in the next block before it.
      if (crossing) begin
        first_exit  = rand_range(18, 25);
        head        = base + 48'(first_exit) + 48'd1;
        second_exit = base + 48'd32 + 48'(rand_range(0, first_exit - 18));
        branch      = int'(second_exit - head);
        branch      = rand_range(int'(second_exit - base) - 30, branch < 11 ? branch : 11);
      end else begin
        first_exit  = rand_range(4, 18);
        head        = base + 48'(first_exit) + 48'd1;
        second_exit = head + 48'(rand_range(2, 11));
        branch      = rand_range(1, int'(second_exit - head) - 1);
      end
      addr = emit_until(base, head - 48'd1, 6, 1);
      addr = emit_until(addr, second_exit - 48'(branch), 6, 0);
      addr = emit(addr, branch, 1);
      void'(emit_until(addr, base + 48'd63, 6, 1));

      // The next block first, so that its word is good and holds no end at the exit
      if (crossing) run_segment(second_exit + 48'd1, base + 48'd63, 1);
      run_segment(base, head - 48'd1, 1);

      if (check_off) begin
        config_write(32'h1);
        expect_restarts(base, second_exit, 1, none, "exit after stored marks, length check off");
        config_write(32'h3);
      end else begin
        expect_restarts(base, second_exit, 1, '{head}, "exit after stored marks");
        expect_restarts(base, second_exit, 1, none, "exit after rewritten marks");
        // The crossing end was merged into the next block's word
        if (crossing) expect_restarts(base, base + 48'd63, 1, none, "pass over a merged crossing end");
      end
      run_segment(GOOD_BASE + 48'd4, good_last, 1);
    end
    read_counters();
  endtask

  // ===========================================================================
  // Restart replies in a loop
  // ===========================================================================

  localparam logic [47:0] LOOP_BASE = 48'h0000_8880_4800;

  // A loop of two blocks, P entered at A and Q branching back to A, runs while
  // P's marks are cleared. The fetch unit sends the loop's next P, a redirect to
  // A, before it reacts to the restart, and only its reply answers.
  task automatic test_replies();
    logic [47:0] good_last;

    good_last = write_pairs(GOOD_BASE + 48'd4, 20);
    map_lines(GOOD_BASE, 512, 3);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);

    for (int round = 0; round < 8; round++) begin
      logic [47:0] base;
      logic [47:0] entry;
      logic [47:0] branch_end;
      int          first;
      int          drops_before;
      int          answers_before;
      int          restarts_before;

      base       = LOOP_BASE + 48'(256 * round);
      entry      = base + 48'd32 + 48'(rand_range(0, 14));
      branch_end = base + 48'd64 + 48'(rand_range(3, 28));
      map_lines(base, 128, round % 4);
      void'(emit_until(entry, branch_end, 9, 1));
      run_segment(entry, branch_end, 1);
      run_segment(entry, branch_end, 1);
      fill_line(base, round % 4);
      step(4);

      // Round 0 to 3: the loop's next P at once; 4 and 5: the path's next blocks
      // at random; 6: the reply bit on blocks of another address; 7: the reply
      // bit at random on blocks sent while no restart is pending
      junk_policy      = (round < 4 || round == 7) ? 3 : (round < 6 ? 1 : 4);
      reply_noise      = (round == 7);
      answer_delay_max = round % 4;
      drops_before     = drops_seen;
      answers_before   = answers_seen;
      restarts_before  = restart_addresses.size();
      first = add_segment(entry, branch_end, 1);
      lookalike = path_block(first, 0, '1);
      repeat (5) void'(add_segment(entry, branch_end, 1));
      run_path();
      junk_policy      = 0;
      reply_noise      = 0;
      answer_delay_max = 0;

      if (restart_addresses.size() == restarts_before)
        fail("loop over cleared marks raised no restart");
      for (int i = restarts_before; i < restart_addresses.size(); i++)
        if (restart_addresses[i] !== entry)
          fail($sformatf("loop restart at %h, expected %h", restart_addresses[i], entry));
      if (answers_seen == answers_before) fail("loop restart never answered");
      if (round < 4 && drops_seen == drops_before)
        fail("no block of the loop was dropped while its restart was pending");

      // Marks rewritten by the reply's serial pass
      restarts_before = restart_addresses.size();
      repeat (3) void'(add_segment(entry, branch_end, 1));
      run_path();
      if (restart_addresses.size() != restarts_before)
        fail("loop over rewritten marks raised a restart");
      run_segment(GOOD_BASE + 48'd4, good_last, 1);
    end
    read_counters();
  endtask

  // ===========================================================================
  // Streams that stop after an unmarked instruction
  // ===========================================================================

  localparam logic [47:0] TAIL_BASE = 48'h0000_8880_6000;

  // The block's marks end at an earlier exit. A later pass falls through it and
  // the fetch unit sends no further block, so the instructions after the exit
  // have to be found from the bytes present.
  task automatic test_stream_ends();
    logic [47:0] good_last;
    logic [31:0] missing_before;
    logic [31:0] missing_after;
    logic [47:0] none [$];

    good_last = write_pairs(GOOD_BASE + 48'd4, 20);
    map_lines(GOOD_BASE, 512, 3);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);
    ring_background = 0;

    for (int round = 0; round < 20; round++) begin
      logic [47:0] base;
      logic [47:0] head;
      logic [47:0] addr;
      int          exit_byte;
      bit          partial;

      base      = TAIL_BASE + 48'(64 * round);
      partial   = round % 2 == 1;
      exit_byte = rand_range(17, 24);
      head      = base + 48'(exit_byte + 1);
      fill_line(base, round % 4);

      // Fewer than 15 bytes after the exit, to the block's end or into a last
      // instruction that crosses it
      addr = emit_until(base, head - 48'd1, 6, 1);
      if (partial) begin
        addr = emit_until(addr, base + 48'd26, 5, 0);
        void'(emit(addr, 15, 0));
      end else begin
        void'(emit_until(addr, base + 48'd31, 5, 1));
      end
      run_segment(base, head - 48'd1, 1);

      if (round < 8) begin
        // Nothing follows: the restart comes from the bytes present
        ring_step(70);
        ring_read(REG_MISSING, missing_before);
        void'(add_segment(base, base + 48'd31, 0));
        run_path();
        if (restart_addresses.size() == 0 || restart_addresses[$] !== head)
          fail($sformatf("stream stopped after %h raised no restart there", head - 48'd1));
        else if (restart_rise_edge > restart_slot_before + 3 &&
                 restart_rise_edge > restart_accept_before + 12)
          fail($sformatf("restart at %h rose after edge %0d, later than edge %0d or %0d", head,
                         restart_rise_edge, restart_slot_before + 3, restart_accept_before + 12));
        ring_step(70);
        ring_read(REG_MISSING, missing_after);
        if (missing_after[15:0] != missing_before[15:0] + 16'd1)
          fail($sformatf("missing marks went from %0d to %0d over one stopped stream",
                         missing_before[15:0], missing_after[15:0]));
        // A stream that stops in a crossing instruction rewrites the block only
        // when the next redirect skips it
        run_segment(GOOD_BASE + 48'd4, good_last, 1);
        expect_restarts(base, base + 48'd31, 0, none, "stopped stream over rewritten marks");
      end else if (round < 18) begin
        // A redirect follows after a gap: the tail is dropped or restarts first
        void'(add_segment(base, base + 48'd31, 0));
        while (!path_done() || offering) step();
        step(2 * (round - 8));
        run_segment(GOOD_BASE + 48'd4, good_last, 1);
      end else begin
        // Length check off: the head waits for an end, and the redirect drops it
        config_write(32'h1);
        void'(add_segment(base, base + 48'd31, 0));
        while (!path_done() || offering) step();
        step(40);
        if (restart_valid === 1'b1) fail("restart from the bytes present with the length check off");
        run_segment(GOOD_BASE + 48'd4, good_last, 1);
        config_write(32'h3);
      end
    end
    ring_background = 30;
    read_counters();
  endtask

  // ===========================================================================
  // Flushes with the new stream's first block at the same edge
  // ===========================================================================

  localparam logic [47:0] FLUSH_BASE = 48'h0000_8880_8a00;

  int flush_window;

  // Flush at a given delay after the old stream's first block is offered; the
  // target joins the path only now, so it is first offered with the flush, or
  // one edge later
  task automatic flush_into(input int old_segment, input logic [47:0] target, input logic [47:0] last,
                            input int delay, input bit gap);
    int target_segment;
    int latency_before;
    int blocks_before;
    while (!(offering && offer.segment == old_segment && fetch_ready === 1'b1)) step();
    step(delay + 1);
    latency_before = latency_checked;
    blocks_before  = flush_blocks;
    target_segment = add_segment(target, last, 1);
    flush_gap      = gap;
    flush_resume   = target_segment;
    flush_at       = cycle + 2;
    run_path();
    flush_gap = 0;
    if (!gap && flush_ready && flush_blocks == blocks_before)
      fail($sformatf("no block accepted at the flush edge %0d", flush_edge));
    if (flush_target_edge - flush_edge <= 1 && flush_target_edge >= flush_edge) begin
      flush_window++;
      if (latency_checked == latency_before)
        fail($sformatf("target of the flush at edge %0d was not checked for latency", flush_edge));
    end
  endtask

  task automatic test_flushes();
    logic [47:0] good_last;
    logic [47:0] target_last;
    logic [47:0] base;
    split_t      split_x;
    split_t      split_y;
    int          restarts_before;
    int          answers_before;

    flush_window = 0;
    good_last   = write_pairs(GOOD_BASE + 48'd4, 30);
    target_last = write_pairs(FLUSH_BASE + 48'd4, 6);
    map_lines(GOOD_BASE, 512, 3);
    map_lines(FLUSH_BASE, 128, 2);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);
    run_segment(FLUSH_BASE + 48'd4, target_last, 1);
    run_segment(GOOD_BASE + 48'd4, good_last, 1);

    // Flush in each cycle of a stream in flight
    for (int delay = 0; delay < 14; delay++) begin
      for (int gap = 0; gap < 2; gap++) begin
        int old_segment;
        old_segment = add_segment(GOOD_BASE + 48'd4, good_last, 1);
        flush_into(old_segment, FLUSH_BASE + 48'd4, target_last, delay, gap);
      end
    end

    // Flush while a restart is pending; the block at the flush's edge has the
    // reply bit and the restart's address, and starts a new stream
    base = FLUSH_BASE + 48'h1000;
    map_lines(base, 64, 1);
    for (int round = 0; round < 4; round++) begin
      int segment;
      block_splits(split_x, split_y);
      write_split(base, split_x);
      run_segment(base, base + 48'd31, 1);
      write_split(base, split_y);
      restarts_before = restart_addresses.size();
      answers_before  = answers_seen;
      answer_hold     = 1;
      segment = add_segment(base, base + 48'd31, 1);
      while (!restart_active) step();
      step(round);
      segment      = add_segment(base, base + 48'd31, 1);
      flush_resume = segment;
      flush_reply  = 1;
      flush_at     = cycle + 2;
      step(2);
      answer_hold = 0;
      flush_reply = 0;
      run_path();
      if (restart_addresses.size() - restarts_before != 2)
        fail($sformatf("%0d restarts around a flush with a reply, expected 2",
                       restart_addresses.size() - restarts_before));
      if (answers_seen - answers_before != 1)
        fail($sformatf("%0d answers around a flush with a reply, expected 1",
                       answers_seen - answers_before));
      run_segment(GOOD_BASE + 48'd4, good_last, 1);
    end

    // Flush during a serial episode over fresh lines
    base = FLUSH_BASE + 48'h2000;
    for (int round = 0; round < 4; round++) begin
      logic [47:0] last;
      int          old_segment;
      int          answers_start;
      last = write_crossing(base + 48'd3, 90, 12);
      for (int line = 0; line < 2; line++) fill_line(base + 48'(64 * line), (round + line) % 4);
      step(4);
      answers_start = answers_seen;
      old_segment   = add_segment(base + 48'd3, last, 1);
      while (answers_seen == answers_start) step();
      flush_into(old_segment, FLUSH_BASE + 48'd4, target_last, 4 + 5 * round, round % 2);
    end
    if (flush_window != 32)
      fail($sformatf("%0d targets accepted at a flush's edge or the next, expected 32", flush_window));
    read_counters();
  endtask

  // ===========================================================================
  // Counter clears in quick succession
  // ===========================================================================

  // Two or three clears of one counter within a snapshot round, at every phase
  // of the round; every read after them must return 0
  task automatic test_clears();
    logic [31:0] value;
    ring_background = 0;
    for (int round = 0; round < 24; round++) begin
      excess_request = 20 + round;
      while (excess_request > 0) step();
      step(10);
      ring_step(30);
      ring_read(REG_PROTOCOL, value);
      ring_step(round % 12);
      ring_send(1, REG_PROTOCOL, 32'h0);
      if (round % 3 == 1) ring_send(0, REG_PROTOCOL, 32'h0);
      ring_send(1, REG_PROTOCOL, 32'h0);
      if (round % 3 == 2) ring_send(1, REG_PROTOCOL, 32'h0);
      repeat (16) ring_send(0, REG_PROTOCOL, 32'h0);
      while (ring_queue.size() > 0) ring_step();
      ring_step(3);
      if (ring_last_read_data !== 32'h0) fail("counter not zero after quick clears");
    end
    ring_background = 30;
    read_counters();
  endtask

  // ===========================================================================
  // Earliest edge of a CONFIG write in the core
  // ===========================================================================

  localparam logic [47:0] CONFIG_BASE = 48'h0000_8881_2000;

  // Force serial is written on and off in turn, and the first block of a
  // stream is accepted at the first or second clk edge after the ring_clk
  // edge that follows the write. That block must still see the old value.
  task automatic test_config_timing();
    logic [47:0] last;

    last = write_pairs(CONFIG_BASE + 48'd4, 6);
    map_lines(CONFIG_BASE, 256, 1);
    run_segment(CONFIG_BASE + 48'd4, last, 1);
    run_segment(CONFIG_BASE + 48'd4, last, 1);
    ring_background = 0;

    for (int round = 0; round < 8; round++) begin
      logic [31:0] value;
      real         ring_next;
      int          edge_offset;
      longint      target;

      value       = (round % 2 == 0) ? 32'h7 : 32'h3;
      edge_offset = round / 4;
      step(30);

      // The loop ends just after the ring_clk edge that samples the write
      ring_send(1, REG_CONFIG, value);
      while (ring_queue.size() > 0) ring_step();
      ring_next = $realtime - TEST_DRIVE + ring_period;

      // Offer the block so that it is accepted at the chosen clk edge after ring_next
      step();
      while (ring_next - ($realtime - TEST_DRIVE) > 2.0 * clk_period) step();
      step(edge_offset);
      target = cycle + 2;
      void'(add_segment(CONFIG_BASE + 48'd4, last, 1));
      step(2);
      if (last_accept_cycle != target)
        fail($sformatf("bench: stream accepted at edge %0d, wanted edge %0d", last_accept_cycle, target));

      // The core must hold the new value 4 ring_clk cycles after the write
      ring_step(5);
      model.cfg_parity = value[0];
      model.cfg_length = value[1];
      model.cfg_force  = value[2];
      run_path();
      run_segment(CONFIG_BASE + 48'd4, last, 1);
    end
    config_write(32'h3);
    run_segment(CONFIG_BASE + 48'd4, last, 1);
    ring_background = 30;
    read_counters();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  // Both resets between the review cases, so that each starts from a swept
  // mark array and a default configuration, as in a run of its own
  task automatic restart_run();
    step(200);
    path_segment = path.size();
    path_index   = 0;
    start_up();
  endtask

  task automatic run_test(input string name);
    start_up();
    case (name)
      "workload":    test_workload(4);
      "aligned":     test_workload(0);
      "branches":    test_branches();
      "fills":       test_fills();
      "restarts":    test_restarts();
      "resets":      test_resets();
      "ring": begin
        test_ring();
        restart_run();
        test_config_timing();
      end
      "credits":     test_credits();
      "random":      test_random();
      "decode":      test_decode();
      "exits":       test_exits();
      "replies":     test_replies();
      "stream_ends": test_stream_ends();
      "flushes":     test_flushes();
      "clears":      test_clears();
      "config_timing": test_config_timing();
      "review": begin
        test_exits();
        restart_run();
        test_replies();
        restart_run();
        test_stream_ends();
        restart_run();
        test_flushes();
        restart_run();
        test_clears();
      end
      default:       fail($sformatf("unknown test %s", name));
    endcase
    step(20);
  endtask
