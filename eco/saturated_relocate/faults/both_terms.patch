deliberate test bug: the patched copy's verdict unit relocates only when a
state is both over its relocate threshold and saturated somewhere.

--- a/build/eco/saturated_relocate/source/rtl/pvc_verdict.sv
+++ b/build/eco/saturated_relocate/source/rtl/pvc_verdict.sv
@@ -71,7 +71,7 @@ module pvc_verdict (
         over_relocate[l][s] = check[result_reference[l]][s] &&
                               (result_saturated[l][s] || result_count[l][s] > relocate[result_reference[l]][s]);
       end
-      if (over_relocate[l] != '0 || result_saturated[l] != '0) begin
+      if (over_relocate[l] != '0 && result_saturated[l] != '0) begin
         verdict_next[l] = pvc_pkg::VERDICT_RELOCATE;
       end else if (over_reprogram[l] != '0) begin
         verdict_next[l] = pvc_pkg::VERDICT_REPROGRAM;
