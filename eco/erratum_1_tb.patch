Erratum 1, testbench (applies at commit f86947c; tb/ carries this case since 86e34a7): +test=ring writes 0 to VIEW and reads 1, writes other values (3, -2, 2, 4, -8) and reads
them back, and checks a block whose neighbor disparity (td = 2) is scaled to a view distance of 1. Applied after eco/erratum_1.patch.

--- a/tb/bipred_search_tb.sv
+++ b/tb/bipred_search_tb.sv
@@ -1801,6 +1801,10 @@
     block_c next;
     config_t set_a = make_config(8, 4, 6, 2, 1);
     config_t set_b = make_config(2, 3, 11, 1, -2);
+    config_t zero_view;
+    result_t zero_expected;
+    logic [15:0] view_writes[7] = '{16'h0003, 16'hfff0, 16'h0004, 16'h0008, 16'h0002, 16'hfffe, 16'h0000};
+    logic [15:0] view_reads[7] = '{16'h0003, 16'h0001, 16'h0004, 16'h0008, 16'h0002, 16'h000e, 16'h0001};
 
     // Defaults, unused addresses, clamping
     check_readback("ring_defaults");
@@ -1916,6 +1920,43 @@
     st.check("lambda_kept_in_search", next.request_done_cycle >= 0 && next.request_done_cycle + 1000 < b.result_cycle,
              "next header was not taken before the last pass");
 
+    // A VIEW write of 0 stores 1 (erratum 1). Each 0 follows a value other than
+    // 1, so that a lost write cannot read back as 1, and the single-bit values
+    // show that every bit of the field takes part in the test for 0.
+    wait_idle();
+    write_config(make_config(8, 4, 4, 2, 1));
+    foreach (view_writes[i]) begin
+      ring_write(REG_VIEW, view_writes[i]);
+      ring_read(REG_VIEW, value);
+      st.check("view_zero_reads_one", value == view_reads[i],
+               $sformatf("VIEW reads %h after writing %h, expected %h", value, view_writes[i], view_reads[i]));
+    end
+
+    // A neighbor disparity at td = 2 that scales onto the true disparity at a view
+    // distance of 1, with the disparity center 29 columns away. The same request at
+    // a view distance of 0 must give another result, or this step shows nothing.
+    b = st.new_block(st.next_x, st.row_y, st.true_t, vec_add(st.true_d, vec(-29, 3)), 0, 0);
+    st.next_x += 16;
+    st.add_neighbor(b, vec_add(st.true_t, vec(1, 0)),
+                    vec(st.unscale(st.true_d.x, 2, 1), st.unscale(st.true_d.y, 2, 1)), 2);
+    run_block(b, WINDOW_FULL);
+    st.check("view_zero_scales_to_one", b.checked && b.matched && b.cfg.view == 1,
+             $sformatf("block %0d after a VIEW write of 0: %s, taken with view %0d",
+                       b.index, !b.checked ? "no result" : b.matched ? "result matched" : "result differs from the model",
+                       b.cfg.view));
+    if (b.checked) begin
+      zero_view = b.cfg;
+      zero_view.view = 0;
+      zero_expected = b.model.search(decode_request(b.request), zero_view, LANES);
+      st.check("view_zero_scales_to_one", zero_expected.word !== b.expected.word,
+               $sformatf("block %0d gives %h at a view distance of 0 as well as 1", b.index, b.expected.word));
+    end
+    if (st.check_state["view_zero_reads_one"] == 0 && st.check_state["view_zero_scales_to_one"] == 0)
+      st.note($sformatf("erratum 1 passed: VIEW written 0 reads 1, and block %0d gave d=(%0d,%0d) against d=(%0d,%0d) at view 0",
+                        b.index, signed10(b.expected.word[29:20]), signed10(b.expected.word[39:30]),
+                        signed10(zero_expected.word[29:20]), signed10(zero_expected.word[39:30])));
+    check_readback("view_zero_reads_one");
+
     // Status after a tag error, sticky until a core reset
     begin
       beat_t beats[$];
