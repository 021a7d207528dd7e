Erratum E3: clear the profile ramp on pass_load, ahead of any group step.
Metal-only ECO for release 1.3, D = D_old AND NOT pass_load on the 22 flops.

--- a/rtl/obb_channel.sv
+++ b/rtl/obb_channel.sv
@@ -227,9 +227,11 @@
   assign group_samples = rep_word_q[16 * group +: 16];
 
   // Profile ramp, slope times offset / 8
-  // The ramp restarts at each epoch centre. Words 2040 to 2045 restart it
-  // with a zero slope, so it is zero at the end of every pass and needs no
-  // clear at the start of the next.
+  // The ramp restarts at each epoch centre, and words 2040 to 2045 restart it
+  // with a zero slope. A scan load or a capture cycle can still leave any
+  // value in it, so pass_load clears it (erratum E3). The clear wins over a
+  // group step, but the first group of a pass issues 1,155 cycles after
+  // pass_load, so no step is lost.
   assign segment_start = rep_index_q[3] && (rep_index_q[2:0] == 3'd0) && (group == 2'd0);
   assign profile_slope = prof_hi_q - prof_lo_q;
 
@@ -259,6 +261,8 @@
         else
           profile_ramp <= profile_ramp + {{6{profile_slope[15]}}, profile_slope};
       end
+      if (pass_load)
+        profile_ramp <= '0;
     end
   end
 
