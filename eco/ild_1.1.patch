diff --git a/model/ild_model_pkg.sv b/model/ild_model_pkg.sv
index 3924026..9c8243d 100644
--- a/model/ild_model_pkg.sv
+++ b/model/ild_model_pkg.sv
@@ -84,7 +84,7 @@ package ild_model_pkg;
 
   // Codes of the opcode tables
   typedef enum int {
-    C_NONE, C_M, C_MR, C_MB, C_MZ, C_GB, C_GZ, C_B, C_W, C_WB, C_Z, C_D, C_O, C_V
+    C_NONE, C_M, C_MR, C_MB, C_MZ, C_GB, C_GZ, C_B, C_W, C_WB, C_Z, C_O, C_V
   } code_t;
 
   function automatic code_t one_byte_code(input logic [7:0] op);
@@ -116,7 +116,7 @@ package ild_model_pkg;
       8'hc8:                                   return C_WB;
       8'hcd:                                   return C_B;
       8'hd0, 8'hd1, 8'hd2, 8'hd3:              return C_M;
-      8'he8, 8'he9:                            return C_D;
+      8'he8, 8'he9:                            return C_Z;
       8'heb:                                   return C_B;
       8'hf6:                                   return C_GB;
       8'hf7:                                   return C_GZ;
@@ -155,7 +155,7 @@ package ild_model_pkg;
         if (lo == 4'h7 || lo == 4'ha || lo == 4'hb) return C_NONE;
         return C_M;
       end
-      4'h8: return C_D;
+      4'h8: return C_Z;
       4'ha: begin
         if (lo == 4'h3 || lo == 4'h5 || lo == 4'h6 || lo == 4'h7 || lo == 4'hb || lo >= 4'hd)
           return C_M;
@@ -269,7 +269,6 @@ package ild_model_pkg;
       C_MZ, C_Z: immediate = (operand16 && !rex_w) ? 2 : 4;
       C_W:       immediate = 2;
       C_WB:      immediate = 3;
-      C_D:       immediate = 4;
       C_O:       immediate = address32 ? 4 : 8;
       C_V:       immediate = rex_w ? 8 : ((operand16) ? 2 : 4);
       default:   immediate = 0;
diff --git a/rtl/ild_length_decode.sv b/rtl/ild_length_decode.sv
index 48acfe2..2ceae07 100644
--- a/rtl/ild_length_decode.sv
+++ b/rtl/ild_length_decode.sv
@@ -328,7 +328,7 @@ module ild_length_decode (
   logic imm8;
   logic imm16;
   logic immz;
-  logic rel32;
+  logic near_branch;
   logic moffs;
   logic imm64;
   logic size16;
@@ -346,10 +346,13 @@ module ild_length_decode (
                               | opcode_q == 8'hC5
                               | opcode_q == 8'hC6);
   assign imm16 = one_byte_map & (opcode_q == 8'hC2 | opcode_q == 8'hC8 | opcode_q == 8'hCA);
+  // Near branches take their displacement size from the operand size, as on
+  // AMD64 processors: 2 bytes under 66 without REX.W
+  assign near_branch = one_byte_map & opcode_q[7:1] == 7'b1110_100
+                     | two_byte_map & high == 4'h8;
   assign immz  = one_byte_map & ONE_BYTE_IMMZ[high][low]
-               | group3 & opcode_q[0];
-  assign rel32 = one_byte_map & opcode_q[7:1] == 7'b1110_100
-               | two_byte_map & high == 4'h8;
+               | group3 & opcode_q[0]
+               | near_branch;
   assign moffs = one_byte_map & opcode_q[7:2] == 6'b1010_00;
   assign imm64 = one_byte_map & opcode_q[7:3] == 5'b1011_1 & rex_w_q;
 
@@ -361,7 +364,6 @@ module ild_length_decode (
   assign immediate[1] = immz & size16
                       | imm16;
   assign immediate[2] = immz & ~size16 & ~imm64
-                      | rel32
                       | moffs & address32_q;
   assign immediate[3] = imm64
                       | moffs & ~address32_q;
diff --git a/tb/ild_tb.sv b/tb/ild_tb.sv
index 507235c..ba8745a 100644
--- a/tb/ild_tb.sv
+++ b/tb/ild_tb.sv
@@ -234,6 +234,14 @@ module ild_tb;
   int excess_returns = 0;
   int faults_seen = 0;
 
+  // Near branches with a 66 prefix presented, by opcode, with REX.W and
+  // across a block boundary
+  int near_calls = 0;
+  int near_jumps = 0;
+  int near_conditionals = 0;
+  int near_rex_w = 0;
+  int near_crossing = 0;
+
   function automatic void fail(input string text);
     errors++;
     if (errors <= 20) $display("ERROR %0.3f ns edge %0d: %s", $realtime, cycle + 1, text);
@@ -247,6 +255,8 @@ module ild_tb;
                latency_checked, serial_checked, optional_dropped, faults_seen);
       $display("counter reads %0d (%0d with a lower bound), excess credits %0d, upsets %0d",
                counter_reads, counter_reads_bounded, excess_returns, upsets_expected);
+      $display("66 near branches: E8 %0d, E9 %0d, 0F 8x %0d, with REX.W %0d, crossing a block %0d",
+               near_calls, near_jumps, near_conditionals, near_rex_w, near_crossing);
       $display("BENCH PASS");
       $finish;
     end else begin
@@ -602,6 +612,7 @@ module ild_tb;
                        wanted.addr, edge_number, model.latency_checks[0].due));
       void'(model.latency_checks.pop_front());
     end
+    count_near_branch(wanted);
     bytes_seen += wanted.length;
     instructions_seen++;
     if (measure) begin
@@ -610,6 +621,42 @@ module ild_tb;
     end
   endfunction
 
+  function automatic void count_near_branch(input instr_t instruction);
+    logic [7:0] value;
+    int         position;
+    bit         operand16;
+    bit         rex_w;
+    int         kind;
+
+    // Prefixes
+    position  = 0;
+    operand16 = 0;
+    rex_w     = 0;
+    while (position < instruction.length && is_prefix(instruction.bytes[8*position +: 8])) begin
+      value = instruction.bytes[8*position +: 8];
+      if (value == 8'h66) operand16 = 1;
+      rex_w = value[7:4] == 4'h4 && value[3];
+      position++;
+    end
+    if (!operand16 || position + 1 >= instruction.length) return;
+
+    // Opcode
+    value = instruction.bytes[8*position +: 8];
+    kind  = -1;
+    if (value == 8'he8) kind = 0;
+    if (value == 8'he9) kind = 1;
+    if (value == 8'h0f && instruction.bytes[8*(position+1) + 4 +: 4] == 4'h8) kind = 2;
+    if (kind < 0) return;
+
+    case (kind)
+      0:       near_calls++;
+      1:       near_jumps++;
+      default: near_conditionals++;
+    endcase
+    if (rex_w) near_rex_w++;
+    if (int'(instruction.addr[4:0]) + instruction.length > 32) near_crossing++;
+  endfunction
+
   function automatic void accept_block(input longint edge_number, input bit flush_now);
     fetch_t fetch;
     bit     answer;
diff --git a/tb/ild_tb_tests.svh b/tb/ild_tb_tests.svh
index c9a114f..546c9dc 100644
--- a/tb/ild_tb_tests.svh
+++ b/tb/ild_tb_tests.svh
@@ -6,31 +6,43 @@
   // Decode self-check
   // ===========================================================================
 
-  // Examples of the length decode rules, and every template in every form
-  task automatic self_check_decode();
-    string       examples [$];
-    int          lengths [$];
-    bit          overlongs [$];
-    logic [7:0]  values [$];
-    int          length;
-    bit          overlong;
-
+  // Examples of the length decode rules, bytes with their length and overlong bit
+  function automatic void decode_examples(ref string examples [$], ref int lengths [$],
+                                          ref bit overlongs [$]);
     examples = '{"90", "48 89 e5", "48 8b 44 24 08", "8b 05 11 22 33 44", "8b 04 25 11 22 33 44",
                  "8b 44 25 11", "48 b8 11 22 33 44 55 66 77 88", "66 b8 11 22",
                  "66 48 81 c0 11 22 33 44", "66 81 c0 11 22", "48 66 81 c0 11 22",
                  "a1 11 22 33 44 55 66 77 88", "67 a1 11 22 33 44", "f6 c0 11", "f6 d0",
-                 "f7 40 08 11 22 33 44", "66 f7 c8 11 22", "c8 11 22 33", "66 e8 11 22 33 44",
+                 "f7 40 08 11 22 33 44", "66 f7 c8 11 22", "c8 11 22 33", "66 e8 11 22",
                  "0f 84 11 22 33 44", "0f 20 40", "0f 0f c1 b4", "f3 0f 1e fa",
                  "66 0f 3a 0f c1 08", "c5 f8 77", "c5 f9 70 c1 1b", "c4 e3 71 0f c2 08",
                  "c4 e2 79 18 44 24 08", "62 f1 7c 48 58 c1", "62 f1 7c 48 58 84 24 11 22 33 44",
                  "62 f3 7d 48 03 c1 05", "62 f5 7c 48 58 c1",
                  "26 26 26 26 26 26 26 26 26 26 26 26 26 26 90",
                  "26 26 26 26 26 26 26 26 26 26 26 26 26 26 26",
-                 "f0 f2 f3 2e 3e 26 64 65 66 67 48 81 84 24 11"};
-    lengths   = '{1, 3, 5, 6, 7, 4, 10, 4, 8, 5, 6, 9, 6, 3, 2, 7, 5, 4, 6, 6, 3, 4, 4, 6, 3, 5, 6,
-                  7, 6, 11, 7, 6, 15, 15, 15};
+                 "f0 f2 f3 2e 3e 26 64 65 66 67 48 81 84 24 11",
+                 "e8 11 22 33 44", "66 e9 11 22", "66 0f 84 11 22", "66 48 e8 11 22 33 44",
+                 "48 66 e8 11 22", "66 66 e9 11 22", "f2 66 e8 11 22", "66 48 0f 84 11 22 33 44",
+                 "66 eb 11", "26 26 26 26 26 26 26 26 26 26 26 66 e8 11 22",
+                 "26 26 26 26 26 26 26 26 26 26 26 26 66 e8 11 22"};
+    lengths   = '{1, 3, 5, 6, 7, 4, 10, 4, 8, 5, 6, 9, 6, 3, 2, 7, 5, 4, 4, 6, 3, 4, 4, 6, 3, 5, 6,
+                  7, 6, 11, 7, 6, 15, 15, 15,
+                  5, 4, 5, 7, 5, 5, 5, 8, 3, 15, 15};
     overlongs = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
-                  0, 0, 0, 0, 0, 0, 1, 1};
+                  0, 0, 0, 0, 0, 0, 1, 1,
+                  0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
+  endfunction
+
+  // The examples, and every template in every form
+  task automatic self_check_decode();
+    string       examples [$];
+    int          lengths [$];
+    bit          overlongs [$];
+    logic [7:0]  values [$];
+    int          length;
+    bit          overlong;
+
+    decode_examples(examples, lengths, overlongs);
     foreach (examples[i]) begin
       parse_hex(examples[i], values);
       decode_length(pack15(values), length, overlong);
@@ -77,13 +89,50 @@
   // Code builders
   // ===========================================================================
 
+  // Share of emitted instructions, in percent, that are near branches with a
+  // 66 prefix wherever one fits the length
+  int near_percent = 0;
+
+  function automatic bit o16_near_template(input template_t entry);
+    bit operand16;
+    operand16 = 0;
+    foreach (entry.prefix[i]) if (entry.prefix[i] == 8'h66) operand16 = 1;
+    if (!operand16) return 0;
+    if (entry.opcode.size() == 1) return entry.opcode[0] inside {8'he8, 8'he9};
+    return entry.opcode.size() == 2 && entry.opcode[0] == 8'h0f && entry.opcode[1][7:4] == 4'h8;
+  endfunction
+
+  // Near branch with a 66 prefix of exactly the given length, if a template has one
+  function automatic bit encode_near(input int length, ref logic [7:0] out [$]);
+    int candidates [$];
+    int choice;
+    foreach (templates[i]) begin
+      if (!o16_near_template(templates[i])) continue;
+      if (length >= template_base(templates[i]) && length <= template_base(templates[i]) + 4)
+        candidates.push_back(i);
+    end
+    if (candidates.size() == 0) return 0;
+    choice = candidates[rand_below(candidates.size())];
+    build(templates[choice], 0, length - template_base(templates[choice]), out);
+    return 1;
+  endfunction
+
   function automatic logic [47:0] emit(input logic [47:0] addr, input int length, input bit branch);
     logic [7:0] values [$];
-    encode(length, branch, values);
+    if (!(near_percent > 0 && int'(rand_below(100)) < near_percent && encode_near(length, values)))
+      encode(length, branch, values);
     put_bytes(addr, values);
     return addr + 48'(length);
   endfunction
 
+  // Each kind of near branch with a 66 prefix must have been presented
+  function automatic void require_near_branches(input bit crossing);
+    if (near_calls == 0 || near_jumps == 0 || near_conditionals == 0 || near_rex_w == 0 ||
+        (crossing && near_crossing == 0))
+      fail($sformatf("66 near branches presented: E8 %0d, E9 %0d, 0F 8x %0d, REX.W %0d, crossing %0d",
+                     near_calls, near_jumps, near_conditionals, near_rex_w, near_crossing));
+  endfunction
+
   // Pairs of instructions whose lengths add to 16; the last one is a branch
   function automatic logic [47:0] write_pairs(input logic [47:0] start, input int pairs);
     logic [47:0] addr;
@@ -200,7 +249,9 @@
 
     blocks = 256;
     entry  = WORKLOAD_BASE + 48'(entry_offset);
+    near_percent = 20;
     last   = write_pairs(entry, (32 * blocks - entry_offset - 16) / 16);
+    near_percent = 0;
     map_lines(WORKLOAD_BASE, 32 * blocks, 0);
     for (int i = 0; i < blocks / 2; i++) line_way[longint'(WORKLOAD_BASE[47:6]) + i] = i % 4;
 
@@ -237,6 +288,7 @@
     $display("FIGURE bytes_per_cycle %0.2f", real'(window_bytes) / real'(window_cycles));
     $display("FIGURE instructions_per_cycle %0.2f",
              real'(window_instructions) / real'(window_cycles));
+    require_near_branches(entry_offset != 0);
     expect_counters(0, 1, 0, 1, 0);
   endtask
 
@@ -1065,6 +1117,7 @@
     int          region;
 
     region = 4096;
+    near_percent = 15;
     write_code(RANDOM_BASE, region, 15, ends);
     for (int line = 0; line < region / 64; line++)
       line_way[longint'(RANDOM_BASE[47:6]) + line] = rand_range(0, 3);
@@ -1116,8 +1169,10 @@
       end
       run_path();
     end
+    near_percent   = 0;
     credit_policy  = 0;
     bubble_percent = 0;
+    require_near_branches(1);
     read_counters();
   endtask
 
@@ -1127,6 +1182,7 @@
 
   localparam logic [47:0] DECODE_BASE   = 48'h0000_7770_0000;
   localparam logic [47:0] CROSSBAR_BASE = 48'h0000_7778_8000;
+  localparam logic [47:0] EXAMPLE_BASE  = 48'h0000_7779_0000;
   localparam logic [7:0]  PREFIXES [12] = '{8'h66, 8'h67, 8'hf0, 8'hf2, 8'hf3, 8'h2e, 8'h3e, 8'h26,
                                             8'h64, 8'h40, 8'h48, 8'h4c};
 
@@ -1160,11 +1216,26 @@
     return addr + 48'(length);
   endfunction
 
+  // An example's bytes up to its decoded length. The sixteenth byte of an
+  // overlong example is left out, because the next instruction starts there.
+  function automatic logic [47:0] emit_example(input logic [47:0] addr, input string example);
+    logic [7:0] values [$];
+    int         length;
+    bit         overlong;
+    parse_hex(example, values);
+    decode_length(pack15(values), length, overlong);
+    for (int j = 0; j < length; j++) code[longint'(addr) + j] = values[j];
+    return addr + 48'(length);
+  endfunction
+
   task automatic test_decode();
     logic [47:0] addr;
     logic [47:0] start;
     logic [47:0] starts [$];
     int          count;
+    string       examples [$];
+    int          lengths [$];
+    bit          overlongs [$];
 
     addr  = DECODE_BASE + 48'd4;
     start = addr;
@@ -1199,6 +1270,26 @@
     // Full groups from a later entry move each instruction to the next slot
     for (int shift = 1; shift < 4; shift++) run_segment(starts[shift], addr - 1, 1);
 
+    // Every decode example back to back, then each across a block boundary
+    decode_examples(examples, lengths, overlongs);
+    addr = EXAMPLE_BASE + 48'd7;
+    foreach (examples[i]) addr = emit_example(addr, examples[i]);
+    foreach (examples[i]) begin
+      logic [47:0] target;
+      if (lengths[i] > 1) begin
+        target = {addr[47:5] + 43'd1, 5'd0} - 48'(rand_range(1, lengths[i] - 1));
+        if (target < addr) target = target + 48'd32;
+        while (addr < target)
+          addr = emit(addr, (target - addr > 48'd12) ? rand_range(1, 12) : int'(target - addr), 0);
+      end
+      addr = emit_example(addr, examples[i]);
+    end
+    addr = emit(addr, 2, 1);
+    map_lines(EXAMPLE_BASE, int'(addr - EXAMPLE_BASE), 0);
+    run_segment(EXAMPLE_BASE + 48'd7, addr - 1, 1);
+    run_segment(EXAMPLE_BASE + 48'd7, addr - 1, 1);
+    require_near_branches(1);
+
     // Groups of lengths 15, 1, 1 and 2 take 19 bytes, so over 64 groups the
     // 15-byte instruction starts at every window byte. A stream entered with
     // a whole group in its first block keeps that group's order, so four
diff --git a/tests/cases/ild_instruction_templates.svh b/tests/cases/ild_instruction_templates.svh
index 64592a8..ab209b4 100644
--- a/tests/cases/ild_instruction_templates.svh
+++ b/tests/cases/ild_instruction_templates.svh
@@ -6,7 +6,8 @@
 // (escapes, VEX or EVEX bytes included), the ModRM kind, the immediate size and
 // flags. ModRM kind: "-" none, "r" any reg field, "0" to "7" fixed reg field,
 // "x" a control register move whose mod is taken as 11. Flags: "v" VEX or EVEX
-// (no REX padding), "b" branch.
+// (no REX padding), "b" branch. A REX byte that a legacy prefix follows is
+// given among the legacy prefixes.
 
 // One-byte map
 add_template("nop",               "",   "",   "90",         "-", 0, "");
@@ -59,9 +60,14 @@ add_template("fadd m32",          "",   "",   "d8",         "r", 0, "");
 add_template("loop",              "",   "",   "e2",         "-", 1, "b");
 add_template("in al, imm8",       "",   "",   "e4",         "-", 1, "");
 add_template("call rel32",        "",   "",   "e8",         "-", 4, "b");
-add_template("call rel32 o16",    "66", "",   "e8",         "-", 4, "b");
+add_template("call rel16",        "66", "",   "e8",         "-", 2, "b");
+add_template("call rel16 rex",    "48 66", "", "e8",         "-", 2, "b");
+add_template("call rel32 o16 w",  "66", "48", "e8",         "-", 4, "b");
 add_template("jmp rel32",         "",   "",   "e9",         "-", 4, "b");
+add_template("jmp rel16",         "66", "",   "e9",         "-", 2, "b");
+add_template("jmp rel32 o16 w",   "66", "48", "e9",         "-", 4, "b");
 add_template("jmp rel8",          "",   "",   "eb",         "-", 1, "b");
+add_template("jmp rel8 o16",      "66", "",   "eb",         "-", 1, "b");
 add_template("test r/m8, imm8",   "",   "",   "f6",         "0", 1, "");
 add_template("not r/m8",          "",   "",   "f6",         "2", 0, "");
 add_template("test r/m, imm32",   "",   "",   "f7",         "1", 4, "");
@@ -85,7 +91,10 @@ add_template("pshufd",            "66", "",   "0f 70",      "r", 1, "");
 add_template("psrld imm8",        "66", "",   "0f 72",      "2", 1, "");
 add_template("emms",              "",   "",   "0f 77",      "-", 0, "");
 add_template("jne rel32",         "",   "",   "0f 85",      "-", 4, "b");
-add_template("jne rel32 o16",     "66", "",   "0f 85",      "-", 4, "b");
+add_template("jo rel16",          "66", "",   "0f 80",      "-", 2, "b");
+add_template("jne rel16",         "66", "",   "0f 85",      "-", 2, "b");
+add_template("jg rel16",          "66", "",   "0f 8f",      "-", 2, "b");
+add_template("je rel32 o16 w",    "66", "48", "0f 84",      "-", 4, "b");
 add_template("sete",              "",   "",   "0f 94",      "0", 0, "");
 add_template("cpuid",             "",   "",   "0f a2",      "-", 0, "");
 add_template("shld imm8",         "",   "",   "0f a4",      "r", 1, "");
