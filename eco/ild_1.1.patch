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
