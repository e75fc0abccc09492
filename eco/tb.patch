diff -ru a/tb/hje_tb_pkg.sv b/tb/hje_tb_pkg.sv
--- a/tb/hje_tb_pkg.sv
+++ b/tb/hje_tb_pkg.sv
@@ -41,11 +41,12 @@
 
   localparam int ERROR_OVERFLOW = 0;
   localparam int ERROR_KEEP = 1;
+  localparam int ERROR_REJECTED = 2;
 
   // CONFIG fields
   localparam logic [31:0] CONFIG_LANES = 32'h0000_000f;
   localparam logic [31:0] CONFIG_REVISION = 32'h0000_0f00;
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
diff -ru a/tb/schedar_hje_tb.sv b/tb/schedar_hje_tb.sv
--- a/tb/schedar_hje_tb.sv
+++ b/tb/schedar_hje_tb.sv
@@ -223,6 +223,7 @@
     int          pending_phase;
     bit          pending_clear;
     int          ctrl_register;
+    bit          model_rejected;
 
     // Expected matches by {packet, row id, row index}
     int          expected_matches [logic [95:0]];
@@ -911,6 +912,7 @@
 
     function automatic void register_reset_model();
       ctrl_register = 0;
+      model_rejected = 0;
       for (int error_bit = 0; error_bit < 2; error_bit++)
         note_error_clear(error_bit, $realtime, $realtime + 1.0e6);
       if (ctrl_in_flight) begin
@@ -1085,6 +1087,8 @@
       pins.hwdata = data;
       -> drive_pins;
       finish_data_phase(read_data, error_response);
+      if (trans[1])
+        note_response(write, address, size, error_response);
     endtask
 
     // Two transfers back to back, the second address phase in the first one's data phase
@@ -1113,6 +1117,7 @@
         -> drive_pins;
         drive_idle_bus();
         finish_data_phase(second_read, second_error);
+        note_response(second_write, second_address, 3'd2, second_error);
       end else begin
         fail($sformatf("first of two back-to-back transfers answered hreadyout %b, hresp %b", hreadyout, hresp));
         first_error = 1;
@@ -1125,15 +1130,84 @@
       end
     endtask
 
+    // A write, then a read whose address phase waits through the write's response
+    task automatic ahb_write_read(logic [7:0] address, logic [2:0] size, logic [31:0] data, logic [7:0] read_address,
+                                  output bit write_error, output logic [31:0] read_data);
+      bit read_error;
+      ahb_align();
+      drive_address(HTRANS_NONSEQ, 1, address, size);
+      pins.hwdata = 32'(draw(CHANNEL_JUNK));
+      -> drive_pins;
+      @(hclk_tick);
+      if (hready !== 1'b1)
+        fail("address phase met hready low");
+      address_edge = hclk_edge;
+      address_time = $realtime;
+      #0.001;
+      ahb_data_phase = 1;
+      pins.hwdata = data;
+      -> drive_pins;
+      drive_address(HTRANS_NONSEQ, 0, read_address, 3'd2);
+
+      // Hold the read's address through both cycles of an ERROR response
+      @(hclk_tick);
+      write_error = 0;
+      if (hreadyout === 1'b0 && hresp === 1'b1) begin
+        write_error = 1;
+        @(hclk_tick);
+        if (hreadyout !== 1'b1 || hresp !== 1'b1)
+          fail($sformatf("ERROR response not completed in its second cycle: hreadyout %b, hresp %b", hreadyout, hresp));
+      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+        fail($sformatf("data phase with hreadyout %b and hresp %b: a wait state or an unknown response", hreadyout, hresp));
+        write_error = 1;
+      end
+      note_response(1, address, size, write_error);
+      if (!write_error)
+        model_register_write(address, data);
+
+      // Read data phase
+      address_edge = hclk_edge;
+      address_time = $realtime;
+      #0.001;
+      pins.hwdata = 32'(draw(CHANNEL_JUNK));
+      -> drive_pins;
+      drive_idle_bus();
+      finish_data_phase(read_data, read_error);
+      if (read_error)
+        fail($sformatf("read of register %h right after a write to %h got an ERROR response", read_address, address));
+      check_unused_bits(read_address, read_data);
+    endtask
+
     // ---------------------------------------------------------------------------
     // Registers
 
+    // A word write to CTRL at 0x00 has no cause of refusal but a pending change, and sets REJECTED when refused
+    function automatic void note_response(bit write, logic [7:0] address, logic [2:0] size, bit error_response);
+      if (write && error_response && address == ADDR_CTRL && size == 3'd2)
+        model_rejected = 1;
+    endfunction
+
+    function automatic void check_rejected(logic [31:0] value, string where);
+      if (value[ERROR_REJECTED] !== model_rejected)
+        fail($sformatf("ERROR.REJECTED reads %b %s, expected %0d", value[ERROR_REJECTED], where, model_rejected));
+    endfunction
+
+    // Write, read ERROR at once, and check the response and REJECTED
+    task automatic checked_write(logic [7:0] address, logic [2:0] size, logic [31:0] data, bit refused, string what);
+      bit          write_error;
+      logic [31:0] value;
+      ahb_write_read(address, size, data, ADDR_ERROR, write_error, value);
+      if (write_error != refused)
+        fail($sformatf("%s got %s", what, write_error ? "ERROR" : "OKAY"));
+      check_rejected(value, $sformatf("right after %s", what));
+    endtask
+
     function automatic void check_unused_bits(logic [7:0] address, logic [31:0] value);
       logic [31:0] used;
       case (address)
         ADDR_CTRL:   used = 32'h1;
         ADDR_STATUS: used = 32'hf;
-        ADDR_ERROR:  used = 32'h3;
+        ADDR_ERROR:  used = 32'h7;
         ADDR_CONFIG: used = CONFIG_LANES | CONFIG_REVISION;
         default:     used = 32'hffff_ffff;
       endcase
@@ -1190,6 +1264,8 @@
         for (int error_bit = 0; error_bit < 2; error_bit++)
           if (value[error_bit])
             note_error_clear(error_bit, address_time, address_time + hclk_period);
+        if (value[ERROR_REJECTED])
+          model_rejected = 0;
       end else if (address == ADDR_CTRL) begin
         ctrl_register = value[0];
         pending_phase = value[0];
@@ -1276,6 +1352,7 @@
         if (expected_bit >= 0 && value[error_bit] !== 1'(expected_bit))
           fail($sformatf("ERROR bit %0d reads %b %s, expected %0d", error_bit, value[error_bit], where, expected_bit));
       end
+      check_rejected(value, where);
       reg_read(ADDR_CONFIG, value);
       if (value !== config_value(lanes))
         fail($sformatf("CONFIG reads %h %s, expected %h (REVISION %0d, LANES %0d)", value, where, config_value(lanes),
@@ -2131,6 +2208,10 @@
           if (error_response)
             fail($sformatf("read of %h with hsize %0d got ERROR", mapped[index], size));
           check_unused_bits(mapped[index], value);
+          if (mapped[index] == ADDR_CONFIG && value !== config_value(lanes))
+            fail($sformatf("CONFIG reads %h with hsize %0d, expected %h", value, size, config_value(lanes)));
+          if (mapped[index] == ADDR_ERROR)
+            check_rejected(value, $sformatf("in a read with hsize %0d", size));
         end
 
       step = "writes other than a word";
@@ -2220,9 +2301,35 @@
       wait_source_idle();
       ctrl_write(0, 0);
       hclk_cycles(4);
-      ahb_transfer(HTRANS_NONSEQ, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
-      if (!error_response)
+
+      // Reads, refusals with a cause of their own, and writes elsewhere leave REJECTED clear
+      step = "transfers while pending";
+      reg_read(ADDR_CTRL, value);
+      reg_read(ADDR_ERROR, value);
+      check_rejected(value, "after a read of CTRL while CTRL_PENDING is 1");
+      for (int size = 0; size < 8; size++)
+        if (size != 2)
+          checked_write(ADDR_CTRL, 3'(size), 32'h1, 1, $sformatf("a CTRL write with hsize %0d while CTRL_PENDING is 1", size));
+      for (int offset = 1; offset < 4; offset++)
+        checked_write(ADDR_CTRL + 8'(offset), 3'd2, 32'h1, 1, $sformatf("a word write to %h while CTRL_PENDING is 1", 8'(offset)));
+      for (int word = 7; word < 64; word++)
+        checked_write(8'(word * 4), 3'd2, 32'h1, 1, $sformatf("a write to unmapped address %h while CTRL_PENDING is 1", 8'(word * 4)));
+      for (int index = 1; index < 7; index++)
+        checked_write(mapped[index], 3'd2, mapped[index] == ADDR_ERROR ? 32'h0 : 32'h1, 0,
+                      $sformatf("a write to %h while CTRL_PENDING is 1", mapped[index]));
+      ahb_transfer(HTRANS_IDLE, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
+      ahb_transfer(HTRANS_BUSY, 1, ADDR_CTRL, 3'd2, 32'h1, value, error_response);
+      reg_read(ADDR_ERROR, value);
+      check_rejected(value, "after IDLE and BUSY CTRL writes while CTRL_PENDING is 1");
+
+      // A word CTRL write is refused and sets REJECTED, seen by the read right behind it
+      step = "CTRL write while pending";
+      checked_write(ADDR_CTRL, 3'd2, 32'h1, 1, "a word CTRL write while CTRL_PENDING is 1");
+      if (!model_rejected)
         fail("a CTRL write while CTRL_PENDING is 1 got OKAY");
+      checked_write(ADDR_CTRL, 3'd1, 32'h1, 1, "a halfword CTRL write with REJECTED set");
+      checked_write(ADDR_CTRL + 8'd3, 3'd2, 32'h1, 1, "a CTRL write to 03 with REJECTED set");
+      checked_write(ADDR_CTRL, 3'd2, 32'h0, 1, "a second word CTRL write with REJECTED set");
       reg_read(ADDR_STATUS, value);
       if (value[STATUS_CTRL_PENDING] !== 1'b1 || value[STATUS_BUSY] !== 1'b1)
         fail($sformatf("STATUS reads %h while a change waits on held matches", value));
@@ -2233,7 +2340,8 @@
       wait_ctrl_applied();
       check_registers("after a refused CTRL write");
 
-      // Back to back: the second CTRL write falls in the first one's data phase
+      // Back to back: the second CTRL write falls in the first one's data phase and sets REJECTED again
+      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to REJECTED");
       ahb_pair(1, ADDR_CTRL, 32'h1, 1, ADDR_CTRL, 32'h0, first_read, first_error, second_read, second_error);
       if (first_error)
         fail("the first of two back-to-back CTRL writes got ERROR");
@@ -2249,6 +2357,31 @@
       if (first_read !== config_value(lanes) || second_read !== 32'(ctrl_register))
         fail($sformatf("back-to-back reads of CONFIG and CTRL gave %h and %h", first_read, second_read));
 
+      // Only an accepted word write to ERROR with bit 2 high clears REJECTED
+      step = "REJECTED write 1 to clear";
+      checked_write(ADDR_ERROR, 3'd2, 32'h0, 0, "a write of 0 to ERROR");
+      checked_write(ADDR_ERROR, 3'd2, 32'h3, 0, "a write of 1 to OVERFLOW and KEEP");
+      checked_write(ADDR_ERROR, 3'd2, 32'hffff_fffb, 0, "a write of 1 to every bit but REJECTED");
+      for (int size = 0; size < 8; size++)
+        if (size != 2)
+          checked_write(ADDR_ERROR, 3'(size), 32'h4, 1, $sformatf("an ERROR write of 4 with hsize %0d", size));
+      for (int offset = 1; offset < 4; offset++)
+        checked_write(ADDR_ERROR + 8'(offset), 3'd2, 32'h4, 1, $sformatf("a write of 4 to %h", ADDR_ERROR + 8'(offset)));
+      for (int word = 7; word < 64; word++)
+        checked_write(8'(word * 4), 3'd2, 32'h4, 1, $sformatf("a write of 4 to unmapped address %h", 8'(word * 4)));
+      for (int index = 1; index < 7; index++)
+        if (mapped[index] != ADDR_ERROR)
+          checked_write(mapped[index], 3'd2, 32'h4, 0, $sformatf("a write of 4 to %h", mapped[index]));
+      ahb_transfer(HTRANS_IDLE, 1, ADDR_ERROR, 3'd2, 32'h4, value, error_response);
+      ahb_transfer(HTRANS_BUSY, 1, ADDR_ERROR, 3'd2, 32'h4, value, error_response);
+      reg_read(ADDR_ERROR, value);
+      check_rejected(value, "after IDLE and BUSY writes of 4 to ERROR");
+      if (!model_rejected)
+        fail("bench: REJECTED is not set before its clear");
+      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to REJECTED");
+      checked_write(ADDR_ERROR, 3'd2, 32'h4, 0, "a write of 1 to a clear REJECTED");
+      check_registers("after clearing ERROR.REJECTED");
+
       step = "ERROR write 1 to clear";
       set_phase(0, 1);
       keys.delete();
@@ -2481,6 +2614,45 @@
       wait_ctrl_applied();
     endtask
 
+    // Set REJECTED with a CTRL write right behind an accepted one, and let the change apply
+    task automatic set_rejected(string where);
+      ctrl_write(model_phase, 0);
+      checked_write(ADDR_CTRL, 3'd2, 32'(model_phase), 1, $sformatf("a CTRL write right behind another %s", where));
+      if (!model_rejected)
+        fail($sformatf("REJECTED was not set %s", where));
+      wait_ctrl_applied();
+    endtask
+
+    // REJECTED through each reset: hresetn clears it, core_rst_n leaves it as it is
+    task automatic rejected_reset_case();
+      logic [31:0] value;
+      string       where;
+      for (int kind = 2; kind >= 0; kind--) begin
+        where = $sformatf("after %s", reset_name(kind));
+        step = $sformatf("REJECTED through %s", reset_name(kind));
+        set_rejected($sformatf("before %s", reset_name(kind)));
+        fork
+          if (kind != 1)
+            core_reset_pulse(kind == 0 ? 60 : CORE_RESET_CYCLES, 1);
+          if (kind != 0)
+            register_reset_pulse(REGISTER_RESET_CYCLES);
+          if (kind == 0) begin
+            hclk_cycles(12);
+            reg_read(ADDR_ERROR, value);
+            check_rejected(value, "while core_rst_n is held low");
+          end
+        join
+        wait_clear_done();
+        hclk_cycles(STATUS_AGE + 2);
+        reg_read(ADDR_ERROR, value);
+        check_rejected(value, where);
+        if (kind == 2)
+          expect_power_up_state(where);
+        check_registers(where);
+      end
+      note("REJECTED cleared by hresetn alone and by both resets, kept through core_rst_n");
+    endtask
+
     task automatic resets_test();
       int control_hclk;
       int hclk_span;
@@ -2491,10 +2663,13 @@
       core_span = hclk_span * 5 / 2;
       note($sformatf("a CTRL change on an idle core takes at most %0d hclk cycles; resets are swept over %0d hclk and %0d core cycles",
                      control_hclk, hclk_span, core_span));
+      rejected_reset_case();
       reset_in_traffic(0);
       reset_in_traffic(1);
       reset_in_traffic(2);
       for (int kind = 0; kind < 3; kind++) begin
+        if (kind == 0)
+          set_rejected("before the core reset sweep");
         for (int offset = 0; offset < (kind == 1 ? hclk_span : core_span); offset++) begin
           step = $sformatf("%s across a CTRL transfer at %0d", reset_name(kind), offset);
           reset_across_control(kind, offset);
@@ -2728,6 +2903,7 @@
       pending_phase = 0;
       pending_clear = 0;
       ctrl_register = 0;
+      model_rejected = 0;
       owed_total = 0;
       for (int bank = 0; bank < TAG_BANKS; bank++)
         owed_in_bank[bank] = 0;
