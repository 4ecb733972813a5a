--- a/rtl/brx_pk_lane.sv
+++ b/rtl/brx_pk_lane.sv
@@ -175,7 +175,9 @@
   assign full      = count == 3'(DEPTH) && !pop;
   assign push      = push_req && !full;
   assign overflow  = push_req && full;
-  assign push_last = !header_push && beat_last;
+  // ECO 1: a burst that failed its preamble test (lock = 0) is sent as its
+  // header alone, which closes it; its payload beats are held off below
+  assign push_last = header_push ? !sym_lock : beat_last;
   assign tail_ptr  = wr_ptr == 3'd0 ? 3'(DEPTH - 1) : wr_ptr - 3'd1;
 
   // A header keeps only its low 28 bits; the rest is cleared at the output.
@@ -199,7 +201,7 @@
       fec_drop <= 1'b0;
     end else begin
       if (header_push) begin
-        dropping <= overflow;
+        dropping <= overflow || !sym_lock;
         queued   <= !overflow;
       end else if (overflow) begin
         dropping <= 1'b1;
