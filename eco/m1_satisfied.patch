--- a/rtl/vh_sched.sv
+++ b/rtl/vh_sched.sv
@@ -469,7 +469,9 @@
   end
 
   // BITMAP UPDATE
-  // A set wins over a clear at the same edge.
+  // A set wins over a clear at the same edge, except that a wake sets satisfied only for a
+  // channel that is still blocked and not being disabled: a wake that was in flight when the
+  // disable cleared the channel must not pass its acquire later.
   logic [CHANNELS-1:0] ctrl_clear_hit;
   logic [CHANNELS-1:0] ctrl_write_hit;
   logic [CHANNELS-1:0] blocked_next;
@@ -492,7 +494,7 @@
       runnable <= (runnable & ~(leave_hit & {CHANNELS{leave_clear_now}})) | bcast_hit | kick_hit;
       blocked <= blocked_next;
       parked <= (parked & ~{CHANNELS{wake_parked}} & ~ctrl_clear_hit) | park_hit;
-      satisfied <= (satisfied & ~load_hit & ~ctrl_clear_hit) | wake_hit;
+      satisfied <= (satisfied & ~load_hit & ~ctrl_clear_hit) | (wake_hit & blocked & ~ctrl_clear_hit);
       resident <= (resident & ~leave_hit) | load_hit;
       enable_inverse <= (enable_inverse & ~ctrl_write_hit) | (ctrl_write_hit & {CHANNELS{~ctrl_write_enable}});
       priority_high_inverse <= (priority_high_inverse & ~ctrl_write_hit) | (ctrl_write_hit & {CHANNELS{~ctrl_write_priority[1]}});
