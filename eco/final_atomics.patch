--- a/rtl/ppe_map_value.sv
+++ b/rtl/ppe_map_value.sv
@@ -1,12 +1,19 @@
 // Stage 6 of the map unit: entry value before the operation and the value to write
+//
+// The forwarding select and the atomic operation form a one-cycle loop through rank 7, so an
+// operation on the entry in the next slot already sees this one's result.
 
-module ppe_map_value (
+module ppe_map_value
+  import ppe_pkg::*;
+(
+  input  logic [3:0]  op,
   input  logic [2:0]  forward,          // rank 7, history 1, history 2
   input  logic [63:0] rank7_value,
   input  logic [63:0] history1_value,
   input  logic [63:0] history2_value,
   input  logic [63:0] raw_value,        // zero when forwarded or absent
   input  logic [63:0] operand,
+  input  logic [63:0] comparand,
   output logic [63:0] old_value,
   output logic [63:0] new_value
 );
@@ -17,6 +24,16 @@
                    | ({64{forward[2]}} & history2_value)
                    | raw_value;
 
-  assign new_value = operand;
+  // atomic operation, where update and exchange write the operand
+  always_comb begin
+    case (op)
+      MAP_FETCH_ADD: new_value = old_value + operand;
+      MAP_FETCH_AND: new_value = old_value & operand;
+      MAP_FETCH_OR: new_value = old_value | operand;
+      MAP_FETCH_XOR: new_value = old_value ^ operand;
+      MAP_CMP_EXCHANGE: new_value = (old_value == comparand) ? operand : old_value;
+      default: new_value = operand;
+    endcase
+  end
 
 endmodule
--- a/rtl/ppe_map_way_select.sv
+++ b/rtl/ppe_map_way_select.sv
@@ -29,6 +29,7 @@
 );
 
   logic                      update;
+  logic                      atomic;
   logic                      delete;
   logic                      insert;
   logic [2:0][MAP_WAYS-1:0]  key_written;
@@ -43,6 +44,7 @@
 
   assign update = (op == MAP_UPDATE);
   assign delete = (op == MAP_DELETE);
+  assign atomic = (op >= MAP_FETCH_ADD) && (op <= MAP_CMP_EXCHANGE);
 
   // pending writes into this bucket, by way
   always_comb begin
@@ -85,7 +87,10 @@
   assign insert = update & ~found & ~(&bucket_valid);
   assign way = found ? hit : free;
   assign key_write = insert;
-  assign value_write = update & ~full;
+
+  // A failed compare-exchange writes its old value back, so the write is known in stage 5.
+  assign value_write = (update & ~full) | (atomic & found);
+
   assign next_valid = (bucket_valid | (insert ? free : '0)) & ~(delete ? hit : '0);
 
   // youngest pending value write per way
--- a/rtl/ppe_tile_map.sv
+++ b/rtl/ppe_tile_map.sv
@@ -3,8 +3,9 @@
 // Stage 4 hashes the key to a bucket, starts the read of all eight memories and compares key and
 // bucket with the three operations ahead. Stage 5 picks the hit or free way on the raw words and
 // updates the valid flops, and stage 6 takes the value of the youngest pending write to the same
-// entry. Rank 7 writes the memories, and two history ranks hold each write for the younger
-// operations that read the bucket before it landed, so results follow slot order at any distance.
+// entry and applies the atomic operation. Rank 7 writes the memories, and two history ranks hold
+// each write for the younger operations that read the bucket before it landed, so results follow
+// slot order at any distance.
 
 module ppe_tile_map
   import ppe_pkg::*;
@@ -15,10 +16,7 @@
   input  logic [3:0]  request_op,
   input  logic [63:0] request_key,
   input  logic [63:0] request_operand,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // compare-exchange only, which the base revision does not have
   input  logic [63:0] request_comparand,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic        result_valid,
   output logic        result_found,
   output logic        result_ok,
@@ -36,6 +34,7 @@
   logic [3:0]                    rank5_op;
   logic [63:0]                   rank5_key;
   logic [63:0]                   rank5_operand;
+  logic [63:0]                   rank5_comparand;
   logic [BUCKET_W-1:0]           rank5_bucket;
   logic [2:0]                    rank5_key_match;
   logic [2:0]                    rank5_bucket_match;
@@ -59,6 +58,7 @@
   logic [3:0]                    rank6_op;
   logic [63:0]                   rank6_key;
   logic [63:0]                   rank6_operand;
+  logic [63:0]                   rank6_comparand;
   logic [BUCKET_W-1:0]           rank6_bucket;
   logic                          rank6_found;
   logic                          rank6_full;
@@ -114,6 +114,7 @@
     rank5_op <= request_op;
     rank5_key <= request_key;
     rank5_operand <= request_operand;
+    rank5_comparand <= request_comparand;
     rank5_bucket <= request_bucket;
     rank5_key_match <= request_key_match;
     rank5_bucket_match <= request_bucket_match;
@@ -255,6 +256,7 @@
     rank6_op <= rank5_op;
     rank6_key <= rank5_key;
     rank6_operand <= rank5_operand;
+    rank6_comparand <= rank5_comparand;
     rank6_bucket <= rank5_bucket;
     rank6_found <= found;
     rank6_full <= full;
@@ -265,12 +267,14 @@
 
   // value before the operation and value to write
   ppe_map_value u_value (
+    .op             (rank6_op),
     .forward        (rank6_forward),
     .rank7_value    (rank7_value),
     .history1_value (history1_value),
     .history2_value (history2_value),
     .raw_value      (rank6_value),
     .operand        (rank6_operand),
+    .comparand      (rank6_comparand),
     .old_value      (old_value),
     .new_value      (new_value)
   );
--- a/rtl/ppe_csr_core.sv
+++ b/rtl/ppe_csr_core.sv
@@ -50,8 +50,8 @@
   input  logic [255:0] mgmt_ucode_result
 );
 
-  // base revision; the final revision reads 0x50504501
-  localparam logic [31:0] IDENTIFICATION = 32'h5050_4500;
+  // final revision, with the map atomics
+  localparam logic [31:0] IDENTIFICATION = 32'h5050_4501;
   localparam logic [7:0] PASS_LIMIT_RESET = 8'd8;
 
   // register index, byte address / 4
--- a/rtl/ppe_tile.sv
+++ b/rtl/ppe_tile.sv
@@ -340,23 +340,26 @@
 
   // stage 3: store and map decisions on the post-ALU flag
   logic               map_atomic;
-  logic               map_basic;
+  logic               map_abort;
+  logic               map_issue;
   logic               map_request;
   logic               store_commit;
   logic [HDR_W/8-1:0] store_commit_enable;
   logic [META_W-1:0]  r3_meta_out;
 
-  // the base revision aborts on an atomic opcode whatever its predicate
-  assign map_atomic = r3_packet && r3_map_op[3];
-  assign map_basic = (r3_map_op == MAP_LOOKUP) || (r3_map_op == MAP_UPDATE) || (r3_map_op == MAP_DELETE);
-  assign map_request = r3_valid && map_basic && predicate_pass(r3_map_predicate, flag_out) && !(r3_packet && abort_in);
-  assign store_commit = predicate_pass(r3_store_predicate, flag_out) && !abort_in && !map_atomic;
+  assign map_atomic = (r3_map_op >= MAP_FETCH_ADD) && (r3_map_op <= MAP_CMP_EXCHANGE);
+  assign map_issue = (r3_map_op == MAP_LOOKUP) || (r3_map_op == MAP_UPDATE) || (r3_map_op == MAP_DELETE) || map_atomic;
+  assign map_request = r3_valid && map_issue && predicate_pass(r3_map_predicate, flag_out) && !(r3_packet && abort_in);
+
+  // Opcodes 14 and 15 abort whatever their predicate, as every atomic opcode does in the base revision.
+  assign map_abort = r3_packet && (r3_map_op[3:1] == 3'b111);
+  assign store_commit = predicate_pass(r3_store_predicate, flag_out) && !abort_in && !map_abort;
   assign store_commit_enable = r3_store_byte_enable & {(HDR_W/8){store_commit}};
 
   always_comb begin
     r3_meta_out = r3_meta;
     r3_meta_out[META_FLAG] = flag_out;
-    r3_meta_out[META_ABORT] = abort_in || map_atomic;
+    r3_meta_out[META_ABORT] = abort_in || map_abort;
     if (r3_next_set) begin
       r3_meta_out[META_NEXT_SET] = 1'b1;
       r3_meta_out[META_DONE] = r3_next_done;
@@ -408,7 +411,7 @@
       r4_operand_select <= operand_select;
       r4_comparand_select <= comparand_select;
       r4_result_flag <= map_request && r3_packet;
-      r4_result_load <= map_request && r3_packet && (r3_map_op == MAP_LOOKUP);
+      r4_result_load <= map_request && r3_packet && ((r3_map_op == MAP_LOOKUP) || map_atomic);
       r4_result_command <= map_request && !r3_packet;
       r4_result_destination <= r3_map_destination;
     end
