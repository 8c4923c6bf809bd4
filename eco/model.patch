diff -ruN a/model/mipgen_model_pkg.sv b/model/mipgen_model_pkg.sv
--- a/model/mipgen_model_pkg.sv
+++ b/model/mipgen_model_pkg.sv
@@ -48,6 +48,14 @@
     return SRGB_DECODE[code];
   endfunction
 
+  // sRGB codes of a target with GAMMA set are filtered and encoded as RGBA8 UNORM
+  function automatic logic [1:0] effective_format(input logic [1:0] format, input logic gamma);
+    if (gamma && format == FORMAT_RGBA8_SRGB) begin
+      return FORMAT_RGBA8_UNORM;
+    end
+    return format;
+  endfunction
+
   // least value that encodes to code index + 1 or above; index 255 is never used and gives 0
   function automatic logic [15:0] srgb_threshold(input logic [7:0] index);
     logic [16:0] pair;
