deliberate test bug: the E3 fix never clears the ramp

--- a/eco/e3_rtl.patch
+++ b/eco/e3_rtl.patch
@@ -22,7 +22,7 @@
          else
            profile_ramp <= profile_ramp + {{6{profile_slope[15]}}, profile_slope};
        end
-+      if (pass_load)
++      if (1'b0 && pass_load)
 +        profile_ramp <= '0;
      end
    end
