diff --git a/doc/specification.rst b/doc/specification.rst
index abe7513..00fc45a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -35,9 +35,9 @@ lacks only the ``halt_on_error`` setting of section 9, and version 1 lacks the
 ``probe_disable`` setting of section 5 as well. Release 1.3 keeps version 2
 and its register interface, and gives each SRAM macro a clock gate of its own
 (sections 8, 12.5 and 13.4). Release 1.5 is version 3, made by a metal-only
-ECO on the routed database of release 1.4, which is version 2. The RTL,
-testbench, model and vectors of this repository are those of version 2, and
-the patch in ``eco/`` makes version 3 from them in a copy (section 14).
+ECO on the routed database of release 1.4, which is version 2. This copy's
+RTL, testbench, model and vectors are those of version 3, made by the patch
+in ``eco/`` from those of version 2 in the main line (section 14).
 
 2 Interfaces
 ============
diff --git a/model/dmm_model.py b/model/dmm_model.py
index 1f3c3d8..92f10bd 100644
--- a/model/dmm_model.py
+++ b/model/dmm_model.py
@@ -399,13 +399,17 @@ def hit_output(hit_value, memory):
 # =============================================================================
 
 IDENTIFICATION_CODE = 0x444D
-VERSION = 2
+VERSION = 3
 
 CONTROL_ENABLE = 1 << 0
 CONTROL_FLUSH = 1 << 1
 CONTROL_PROBE_DISABLE = 1 << 2
+CONTROL_HALT_ON_ERROR = 1 << 3
 CONTROL_RESET = CONTROL_ENABLE
 
+ERROR_STRAY_BEAT = 1 << 0
+ERROR_MALFORMED = 1 << 1
+
 
 def identification(lanes):
     return (IDENTIFICATION_CODE << 16) | (VERSION << 8) | (lanes & 0xFF)
@@ -413,7 +417,29 @@ def identification(lanes):
 
 def control_read(written):
     # Flush is a strobe and reads 0
-    return written & (CONTROL_ENABLE | CONTROL_PROBE_DISABLE)
+    return written & (CONTROL_ENABLE | CONTROL_PROBE_DISABLE | CONTROL_HALT_ON_ERROR)
+
+
+def halted(control, error):
+    # hit_ready is held low while halt_on_error and any ERROR bit are 1
+    return bool(control & CONTROL_HALT_ON_ERROR) and bool(error & (ERROR_STRAY_BEAT | ERROR_MALFORMED))
+
+
+def intake_accepts(valid, halt):
+    # Edges at which the intake takes a hit, away from resets and with a free
+    # context: valid[n] is hit_valid at edge n, and halt[n] is halted() on the
+    # registers as they stand after edge n. hit_ready is loaded at each edge
+    # from the halt before that edge and is low for one cycle after a hit is
+    # taken, so a halt that starts at edge E still lets a hit in at E + 1.
+    accepted = []
+    ready = True
+    for edge, hit_valid in enumerate(valid):
+        taken = ready and hit_valid
+        if taken:
+            accepted.append(edge)
+        halt_before = edge > 0 and halt[edge - 1]
+        ready = not taken and not halt_before
+    return accepted
 
 
 def probes(hit_value):
@@ -620,12 +646,32 @@ def self_test():
     check(abs(bits_float(expected_a) - 2.0) < 1e-6, "flat vertex value")
 
     # Registers
-    check(identification(1) == 0x444D0201, "ID with one lane")
-    check(identification(3) >> 8 == 0x444D02, "ID version")
+    check(identification(1) == 0x444D0301, "ID with one lane")
+    check(identification(3) >> 8 == 0x444D03, "ID version")
     check(control_read(CONTROL_RESET) == 0x1, "CONTROL reset value")
     check(control_read(0x7) == 0x5, "CONTROL flush reads 0, probe_disable kept")
     check(control_read(0x3) == 0x1, "CONTROL flush with probe_disable clear")
-    check(control_read(0xFFFFFFFF) == 0x5, "CONTROL unused bits read 0")
+    check(control_read(0xB) == 0x9, "CONTROL flush reads 0, halt_on_error kept")
+    check(control_read(0xFFFFFFFF) == 0xD, "CONTROL unused bits read 0")
+
+    # Intake halt
+    check(not halted(CONTROL_RESET, ERROR_MALFORMED), "no halt with the setting clear")
+    check(not halted(CONTROL_HALT_ON_ERROR, 0), "no halt without an error")
+    check(halted(CONTROL_HALT_ON_ERROR, ERROR_MALFORMED), "halt on malformed")
+    check(halted(CONTROL_HALT_ON_ERROR | CONTROL_ENABLE, ERROR_STRAY_BEAT), "halt on stray beat")
+    check(not halted(CONTROL_HALT_ON_ERROR, 0xFFFFFFFC), "unused ERROR bits")
+    always = [True] * 20
+    check(intake_accepts(always, [False] * 20) == list(range(0, 20, 2)), "one hit every two cycles")
+    for rise in range(3, 9):
+        halt = [edge >= rise for edge in range(20)]
+        accepts = intake_accepts(always, halt)
+        check(accepts[-1] in (rise, rise + 1), "last hit at the rise or the edge after, rise %d" % rise)
+        check(rise + 1 in accepts or rise in accepts, "a hit near the rise %d" % rise)
+    halt = [edge >= 6 for edge in range(20)]
+    check(intake_accepts([edge == 7 for edge in range(20)], halt) == [7], "the one hit after the rise")
+    check(intake_accepts([edge == 8 for edge in range(20)], halt) == [], "no hit two edges after the rise")
+    halt = [6 <= edge < 12 for edge in range(20)]
+    check(intake_accepts([edge >= 8 for edge in range(20)], halt) == [14, 16, 18], "hits again after the clear")
     format1 = pack_hit(1, 5, 1, 0x10, attributes)
     format2 = pack_hit(2, 5, 2, 0x10, attributes)
     format3 = pack_hit(3, 5, 3, 0x10, attributes)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e0d10db..aad3dad 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -513,9 +513,9 @@ def main():
         probe_lines.append("%04x  // %s" % (model.probe_count(values), name))
     write_file("probes.hex", "ancestor-cache probes of each list, in the testbench's list order", probe_lines)
 
-    # Register values: ID bits 31:8, then CONTROL read after a write of 0 to 7
+    # Register values: ID bits 31:8, then CONTROL read after a write of 0 to 15
     register_lines = ["%06x  // ID bits 31:8" % (model.identification(0) >> 8)]
-    for written in range(8):
+    for written in range(16):
         register_lines.append("%06x  // CONTROL after a write of %d" % (model.control_read(written), written))
     write_file("registers.hex", "register values from the reference model", register_lines)
 
diff --git a/rtl/dmm_intake.sv b/rtl/dmm_intake.sv
index f06d5b5..1df0228 100644
--- a/rtl/dmm_intake.sv
+++ b/rtl/dmm_intake.sv
@@ -10,6 +10,7 @@ module dmm_intake
   input  logic                     scan_en,
 
   input  logic                     enable,
+  input  logic                     halt,
   input  logic                     init_done,
 
   input  logic                     hit_valid,
@@ -81,7 +82,7 @@ module dmm_intake
       hit_ready_register <= 1'b0;
     end else begin
       intake_full        <= intake_full_next;
-      hit_ready_register <= enable & init_done & ~intake_full_next;
+      hit_ready_register <= enable & init_done & ~intake_full_next & ~halt;
     end
   end
 
diff --git a/rtl/dmm_regs.sv b/rtl/dmm_regs.sv
index 2cde180..433c62d 100644
--- a/rtl/dmm_regs.sv
+++ b/rtl/dmm_regs.sv
@@ -17,6 +17,7 @@ module dmm_regs #(
 
   output logic        enable,
   output logic        probe_disable,
+  output logic        intake_halt,
   output logic        flush_request,
   input  logic        flush_done,
 
@@ -49,7 +50,7 @@ module dmm_regs #(
   localparam logic [15:0] ADDRESS_PROBE_MISS = 16'h0020;
 
   localparam logic [15:0] ID_MAGIC   = 16'h444D;
-  localparam logic [7:0]  ID_VERSION = 8'd2;
+  localparam logic [7:0]  ID_VERSION = 8'd3;
 
   // ===========================================================================
   // Decode
@@ -90,17 +91,20 @@ module dmm_regs #(
   // ===========================================================================
 
   logic flush_waiting;
+  logic halt_on_error;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       enable        <= 1'b1;
       probe_disable <= 1'b0;
+      halt_on_error <= 1'b0;
       flush_request <= 1'b0;
       flush_waiting <= 1'b0;
     end else begin
       if (write_control) begin
         enable        <= access_wdata[0];
         probe_disable <= access_wdata[2];
+        halt_on_error <= access_wdata[3];
       end
 
       flush_request <= start_flush;
@@ -131,6 +135,9 @@ module dmm_regs #(
     end
   end
 
+  // Intake halt
+  assign intake_halt = halt_on_error & (error_stray_flag | error_malformed_flag);
+
   // ===========================================================================
   // Event counters
   // ===========================================================================
@@ -174,7 +181,7 @@ module dmm_regs #(
   logic [31:0] read_value;
 
   assign read_value = ({32{select_id}}         & {ID_MAGIC, ID_VERSION, 8'(NUM_LANES)})
-                    | ({32{select_control}}    & {29'd0, probe_disable, 1'b0, enable})
+                    | ({32{select_control}}    & {28'd0, halt_on_error, probe_disable, 1'b0, enable})
                     | ({32{select_status}}     & {17'd0, contexts_in_use, 6'd0, scrub_active, busy})
                     | ({32{select_error}}      & {30'd0, error_malformed_flag, error_stray_flag})
                     | ({32{select_hits}}       & count_hits)
diff --git a/rtl/temuco_dmm.sv b/rtl/temuco_dmm.sv
index c8b6a26..cafeea3 100644
--- a/rtl/temuco_dmm.sv
+++ b/rtl/temuco_dmm.sv
@@ -83,6 +83,7 @@ module temuco_dmm
   logic [31:0] access_rdata;
   logic        enable;
   logic        probe_disable;
+  logic        intake_halt;
   logic        flush_request;
   logic        flush_done;
   logic        busy;
@@ -131,6 +132,7 @@ module temuco_dmm
     .access_rdata     (access_rdata),
     .enable           (enable),
     .probe_disable    (probe_disable),
+    .intake_halt      (intake_halt),
     .flush_request    (flush_request),
     .flush_done       (flush_done),
     .busy             (busy),
@@ -175,6 +177,7 @@ module temuco_dmm
     .reset                 (reset),
     .scan_en               (scan_en),
     .enable                (enable),
+    .halt                  (intake_halt),
     .init_done             (init_done),
     .hit_valid             (hit_valid),
     .hit_ready             (hit_ready),
diff --git a/tb/dmm_epoch_wrap_tb.sv b/tb/dmm_epoch_wrap_tb.sv
index 6b01cd8..b68499b 100644
--- a/tb/dmm_epoch_wrap_tb.sv
+++ b/tb/dmm_epoch_wrap_tb.sv
@@ -427,7 +427,8 @@ module dmm_epoch_wrap_tb;
     // -------------------------------------------------------------------------
 
     initial begin
-        int errors;
+        int    errors;
+        string vectors;
 
         $timeformat(-9, 3, " ns", 0);
         for (int tag = 0; tag < 65536; tag++)
@@ -436,8 +437,10 @@ module dmm_epoch_wrap_tb;
             list_table[list] = '0;
         for (int slot = 0; slot < SLOTS; slot++)
             wrap_count[slot] = 0;
-        $readmemh("tests/cases/lists.hex",     list_table);
-        $readmemh("tests/cases/hits_wrap.hex", hits);
+        if (!$value$plusargs("vectors=%s", vectors))
+            vectors = "tests/cases";
+        $readmemh({vectors, "/lists.hex"},     list_table);
+        $readmemh({vectors, "/hits_wrap.hex"}, hits);
 
         rst_core_n = 1'b0;
         rst_reg_n = 1'b0;
@@ -448,7 +451,7 @@ module dmm_epoch_wrap_tb;
         hit_valid_register = 1'b0;
         hit_data_register = '0;
         if (list_table[LIST_COUNT] == '0 || list_count(LIST_WRAP_FILL) != SLOTS - 1)
-            fail("tests/cases/lists.hex missing or out of date");
+            fail({vectors, "/lists.hex missing or out of date"});
 
         run_wrap();
         wait_cycles(20);
diff --git a/tb/dmm_tb_l1_model.sv b/tb/dmm_tb_l1_model.sv
index 4e3d5c4..f822f7a 100644
--- a/tb/dmm_tb_l1_model.sv
+++ b/tb/dmm_tb_l1_model.sv
@@ -61,9 +61,13 @@ module dmm_tb_l1_model (
     assign response_data  = data_register;
 
     initial begin
+        string vectors;
+        if (!$value$plusargs("vectors=%s", vectors))
+            vectors = "tests/cases";
+
         for (int line = 0; line < IMAGE_LINES; line++)
             image[line] = '0;
-        $readmemh("tests/cases/l1_image.hex", image);
+        $readmemh({vectors, "/l1_image.hex"}, image);
         image_lines = 0;
         for (int line = 0; line < IMAGE_LINES; line++)
             if (image[line][559:556] != 4'd0)
diff --git a/tb/dmm_tb_scoreboard.sv b/tb/dmm_tb_scoreboard.sv
index 3b5222f..05d631b 100644
--- a/tb/dmm_tb_scoreboard.sv
+++ b/tb/dmm_tb_scoreboard.sv
@@ -41,6 +41,10 @@ module dmm_tb_scoreboard (
 
     // Expected outputs, one file per group
     initial begin
+        string vectors;
+        if (!$value$plusargs("vectors=%s", vectors))
+            vectors = "tests/cases";
+
         for (int tag = 0; tag < TAGS; tag++) begin
             expected[tag] = '0;
             state[tag] = STATE_IDLE;
@@ -48,18 +52,18 @@ module dmm_tb_scoreboard (
             first_valid_cycle[tag] = -1;
             done_cycle[tag] = -1;
         end
-        $readmemh("tests/cases/expect_workload.hex",  expected);
-        $readmemh("tests/cases/expect_latency.hex",   expected);
-        $readmemh("tests/cases/expect_mixed.hex",     expected);
-        $readmemh("tests/cases/expect_reset.hex",     expected);
-        $readmemh("tests/cases/expect_registers.hex", expected);
-        $readmemh("tests/cases/expect_malformed.hex", expected);
-        $readmemh("tests/cases/expect_storm.hex",     expected);
-        $readmemh("tests/cases/expect_flush.hex",     expected);
-        $readmemh("tests/cases/expect_race.hex",      expected);
-        $readmemh("tests/cases/expect_refill.hex",    expected);
-        $readmemh("tests/cases/expect_wrap.hex",      expected);
-        $readmemh("tests/cases/expect_probe.hex",     expected);
+        $readmemh({vectors, "/expect_workload.hex"},  expected);
+        $readmemh({vectors, "/expect_latency.hex"},   expected);
+        $readmemh({vectors, "/expect_mixed.hex"},     expected);
+        $readmemh({vectors, "/expect_reset.hex"},     expected);
+        $readmemh({vectors, "/expect_registers.hex"}, expected);
+        $readmemh({vectors, "/expect_malformed.hex"}, expected);
+        $readmemh({vectors, "/expect_storm.hex"},     expected);
+        $readmemh({vectors, "/expect_flush.hex"},     expected);
+        $readmemh({vectors, "/expect_race.hex"},      expected);
+        $readmemh({vectors, "/expect_refill.hex"},    expected);
+        $readmemh({vectors, "/expect_wrap.hex"},      expected);
+        $readmemh({vectors, "/expect_probe.hex"},     expected);
         cycle = 0;
         accepted_count = 0;
         output_count = 0;
diff --git a/tb/temuco_dmm_tb.sv b/tb/temuco_dmm_tb.sv
index 7098a5a..38b7510 100644
--- a/tb/temuco_dmm_tb.sv
+++ b/tb/temuco_dmm_tb.sv
@@ -77,6 +77,11 @@ module temuco_dmm_tb;
     localparam logic [31:0] CONTROL_ENABLE        = 32'h0000_0001;
     localparam logic [31:0] CONTROL_FLUSH         = 32'h0000_0002;
     localparam logic [31:0] CONTROL_PROBE_DISABLE = 32'h0000_0004;
+    localparam logic [31:0] CONTROL_HALT_ON_ERROR = 32'h0000_0008;
+
+    // ERROR fields
+    localparam logic [31:0] ERROR_STRAY_BEAT = 32'h0000_0001;
+    localparam logic [31:0] ERROR_MALFORMED  = 32'h0000_0002;
 
     localparam logic [1:0] STATE_ISSUED = 2'd1;
     localparam logic [1:0] STATE_DONE   = 2'd2;
@@ -98,7 +103,7 @@ module temuco_dmm_tb;
     logic [31:0]  list_table [64];
     logic [543:0] hits [65536];
     logic [15:0]  probe_table [64];
-    logic [23:0]  register_values [9];
+    logic [23:0]  register_values [17];
 
     // -------------------------------------------------------------------------
     // Clocks and resets
@@ -260,6 +265,7 @@ module temuco_dmm_tb;
 
     int           send_queue [$];
     int           hit_gap_percent;
+    bit           hit_pause;
     logic         hit_valid_register;
     logic [543:0] hit_data_register;
     int           present_cycle [65536];
@@ -274,7 +280,7 @@ module temuco_dmm_tb;
             send_queue.delete();
         end
         else if (!hit_valid_register || hit_ready) begin
-            if (send_queue.size() > 0 && int'($urandom_range(99)) >= hit_gap_percent) begin
+            if (send_queue.size() > 0 && !hit_pause && int'($urandom_range(99)) >= hit_gap_percent) begin
                 int tag;
                 tag = send_queue.pop_front();
                 hit_valid_register <= 1'b1;
@@ -354,6 +360,155 @@ module temuco_dmm_tb;
         l1_request_data_held <= l1_req_data;
     end
 
+    // -------------------------------------------------------------------------
+    // Halt on error
+    // -------------------------------------------------------------------------
+    // The bench keeps its own view of CONTROL.halt_on_error and of the ERROR
+    // bits from the ports. A register write is open from the clk_reg edge that
+    // first samples it to its acknowledge, because the core performs it at an
+    // unknown edge in between; nothing that it changes is checked meanwhile.
+
+    localparam logic [255:0] STRAY_DATA   = {8{32'h5A5A_0F0F}};
+    localparam int           EDGE_UNKNOWN = -2;
+    localparam logic [1:0]   CLEAR_NONE   = 2'd0;
+    localparam logic [1:0]   CLEAR_OPEN   = 2'd1;
+    localparam logic [1:0]   CLEAR_DONE   = 2'd2;
+
+    int         halt_setting;
+    int         error_edge [2];
+    bit         error_known [2];
+    logic [1:0] clear_state [2];
+    bit         clear_event [2];
+    bit         clear_halted [2];
+    int         count_start;
+    int         count_hits;
+    int         halt_events;
+    int         malformed_in_flight;
+
+    // Malformed by the rules of the hit request
+    function automatic bit malformed(input logic [543:0] hit);
+        logic [1:0] hit_format;
+        hit_format = hit[27:26];
+        if (hit_format == 2'd0 || hit[79:70] != '0)
+            return 1'b1;
+        if (hit_format == 2'd1 && hit[25:22] != '0)
+            return 1'b1;
+        if (hit_format == 2'd2 && hit[25:24] != '0)
+            return 1'b1;
+        return hit_format != 2'd1 && hit[28];
+    endfunction
+
+    // Halted for certain: the setting known to be 1 and an ERROR bit known to
+    // have been 1 since two edges or more
+    function automatic bit halt_certain(input int now);
+        if (halt_setting != 1)
+            return 1'b0;
+        for (int flag = 0; flag < 2; flag++)
+            if (error_known[flag] && clear_state[flag] == CLEAR_NONE && error_edge[flag] >= 0 && now >= error_edge[flag] + 2)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic bit any_error_possible();
+        for (int flag = 0; flag < 2; flag++)
+            if (!error_known[flag] || error_edge[flag] != -1)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // An error event: the bit rises at edge rise. One that starts a halt
+    // lets at most one more hit in.
+    function automatic void error_event(input int flag, input int rise, input int now);
+        if (halt_setting == 1 && !any_error_possible()) begin
+            count_start = now;
+            count_hits = 0;
+            halt_events++;
+        end
+        if (clear_state[flag] == CLEAR_OPEN)
+            clear_event[flag] = 1'b1;
+        if (!error_known[flag] || error_edge[flag] == -1) begin
+            error_edge[flag] = rise;
+            error_known[flag] = 1'b1;
+        end
+    endfunction
+
+    // Writes of CONTROL and ERROR seen at the register port
+    always @(posedge clk_reg) begin
+        if (rst_reg_n && reg_req && reg_write && reg_addr == REG_CONTROL) begin
+            if (reg_ack)
+                halt_setting = rst_core_n ? int'(reg_wdata[3]) : 0;
+            else if (halt_setting != -1) begin
+                halt_setting = -1;
+                count_start = -1;
+            end
+        end
+        if (rst_reg_n && reg_req && reg_write && reg_addr == REG_ERROR)
+            for (int flag = 0; flag < 2; flag++)
+                if (reg_wdata[flag]) begin
+                    if (reg_ack) begin
+                        if (clear_state[flag] == CLEAR_OPEN && clear_event[flag])
+                            error_known[flag] = 1'b0;
+                        else if (clear_state[flag] == CLEAR_OPEN)
+                            error_edge[flag] = -1;
+                        clear_state[flag] = CLEAR_NONE;
+                    end
+                    else if (clear_state[flag] == CLEAR_NONE) begin
+                        clear_halted[flag] = halt_certain(u_board.cycle);
+                        clear_state[flag] = CLEAR_OPEN;
+                        clear_event[flag] = 1'b0;
+                        count_start = -1;
+                    end
+                end
+    end
+
+    // Hit port against that view
+    always @(posedge clk_core) begin
+        int now;
+        now = u_board.cycle;
+        if (!rst_core_n) begin
+            if (halt_setting != -1)
+                halt_setting = 0;
+            for (int flag = 0; flag < 2; flag++) begin
+                error_edge[flag] = -1;
+                error_known[flag] = 1'b1;
+                clear_event[flag] = 1'b0;
+                clear_halted[flag] = 1'b0;
+            end
+            count_start = -1;
+            malformed_in_flight = 0;
+        end
+        else begin
+            if (hit_ready && halt_certain(now))
+                fail($sformatf("hit_ready high at edge %0d with halt_on_error set, ERROR.malformed from edge %0d, ERROR.stray_beat from edge %0d",
+                               now, error_edge[1], error_edge[0]));
+
+            // A hit taken during a W1C that began while halted shows that the
+            // write has been performed
+            if (hit_valid && hit_ready) begin
+                for (int flag = 0; flag < 2; flag++)
+                    if (clear_state[flag] == CLEAR_OPEN && clear_halted[flag]) begin
+                        clear_state[flag] = CLEAR_DONE;
+                        error_edge[flag] = -1;
+                        error_known[flag] = 1'b1;
+                    end
+                if (count_start >= 0) begin
+                    count_hits++;
+                    if (count_hits > 1)
+                        fail($sformatf("hit %04h taken as hit %0d after the error event of edge %0d with halt_on_error set",
+                                       hit_data[15:0], count_hits, count_start));
+                end
+                if (malformed(hit_data)) begin
+                    error_event(1, (malformed_in_flight > 0) ? EDGE_UNKNOWN : now + 1, now);
+                    malformed_in_flight++;
+                end
+            end
+            if (tri_valid && tri_ready && malformed(hits[tri_data[15:0]]) && malformed_in_flight > 0)
+                malformed_in_flight--;
+            if (l1_rsp_valid && l1_rsp_ready && l1_rsp_data == STRAY_DATA)
+                error_event(0, now + 1, now);
+        end
+    end
+
     // -------------------------------------------------------------------------
     // Tasks
     // -------------------------------------------------------------------------
@@ -374,9 +529,9 @@ module temuco_dmm_tb;
         return int'(probe_table[list]);
     endfunction
 
-    // CONTROL read after a write of its three low bits
+    // CONTROL read after a write of its four low bits
     function automatic logic [31:0] control_after(input logic [31:0] written);
-        return {8'h00, register_values[1 + int'(written[2:0])]};
+        return {8'h00, register_values[1 + int'(written[3:0])]};
     endfunction
 
     task automatic wait_cycles(input int count);
@@ -534,6 +689,60 @@ module temuco_dmm_tb;
             @(posedge clk_core);
     endtask
 
+    // Tag of the n-th malformed or good hit of a list, -1 past the last
+    function automatic int pick_tag(input int list, input bit want_malformed, input int n);
+        int seen;
+        seen = 0;
+        for (int position = 0; position < list_count(list); position++)
+            if (malformed(hits[list_tag(list, position)]) == want_malformed) begin
+                if (seen == n)
+                    return list_tag(list, position);
+                seen++;
+            end
+        return -1;
+    endfunction
+
+    task automatic wait_in_flight(input int timeout, input string step);
+        int waited;
+        waited = 0;
+        while (u_board.in_flight > 0 && waited < timeout) begin
+            @(posedge clk_core);
+            waited++;
+        end
+        if (u_board.in_flight > 0)
+            fail($sformatf("%0d accepted hits still without output %0d cycles %s", u_board.in_flight, timeout, step));
+    endtask
+
+    task automatic wait_halt(input int halts, input int timeout, input string step);
+        int waited;
+        waited = 0;
+        while (halt_events == halts && waited < timeout) begin
+            @(posedge clk_core);
+            waited++;
+        end
+        if (halt_events == halts)
+            fail($sformatf("no error event with halt_on_error set %s", step));
+    endtask
+
+    // A write that ends a halt: hit_ready has risen by its acknowledge,
+    // unless a hit has been taken already
+    bit hit_ready_at_ack;
+    int accepted_at_ack;
+
+    always @(posedge clk_reg)
+        if (reg_ack) begin
+            hit_ready_at_ack = hit_ready;
+            accepted_at_ack = u_board.accepted_count;
+        end
+
+    task automatic release_halt(input logic [15:0] address, input logic [31:0] value, input string step);
+        int accepted;
+        accepted = u_board.accepted_count;
+        u_reg.write(address, value);
+        if (!hit_ready_at_ack && accepted_at_ack == accepted)
+            fail($sformatf("hit_ready still low at the acknowledge of %s", step));
+    endtask
+
     // Single hit on an idle block
     task automatic isolated_hit(input int tag, output int latency);
         wait_cycles(20);
@@ -701,6 +910,9 @@ module temuco_dmm_tb;
         int first_tag;
         int done_before;
         int held_across;
+        int accepted;
+        int halts;
+        int bad;
 
         l1_settings(10, 80, 80, 20);
         traffic_settings(10, 85);
@@ -787,6 +999,42 @@ module temuco_dmm_tb;
         check_counters();
         u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
 
+        // Core reset alone in mid-traffic while halted by a malformed hit,
+        // with hits in flight and waiting. It clears halt_on_error and ERROR,
+        // so a malformed hit after it halts nothing.
+        bad = pick_tag(LIST_MALFORMED, 1'b1, 0);
+        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
+        accepted = u_board.accepted_count;
+        halts = halt_events;
+        send_list(LIST_RESET_AFTER);
+        wait_accepted(accepted + 60, 5000);
+        send_queue.push_front(bad);
+        wait_halt(halts, 2000, "before the core reset");
+        wait_cycles(3);
+        if (u_board.in_flight == 0 || send_queue.size() == 0)
+            fail($sformatf("%0d hits in flight and %0d waiting at the core reset of a halted block",
+                           u_board.in_flight, send_queue.size()));
+        #(core_period_ns * 0.3);
+        rst_core_n = 1'b0;
+        wait_cycles(12);
+        @(negedge clk_reg);
+        rst_core_n = 1'b1;
+        send(first_tag);
+        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));
+        if (cycles_since_release >= SCRUB_CYCLES)
+            fail("CONTROL read after the core reset of a halted block took longer than the scrub");
+        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
+        wait_drained(3000);
+        if (u_board.accept_cycle[first_tag] != first_ready_cycle)
+            fail($sformatf("first hit after the core reset of a halted block accepted at cycle %0d, hit_ready first high at %0d",
+                           u_board.accept_cycle[first_tag], first_ready_cycle));
+        send(bad);
+        send_list(LIST_RESET_P);
+        wait_drained(3000);
+        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
+        u_reg.write(REG_ERROR, ERROR_MALFORMED);
+        check_counters();
+
         // Core reset at each point of a register write. An acknowledge before
         // the release means the write was done before the reset, which then
         // restores CONTROL; one after it means the write was done after it.
@@ -854,12 +1102,35 @@ module temuco_dmm_tb;
         logic [31:0] data;
         int outputs_before;
         int malformed_tag;
+        int accepted;
+        int halts;
 
         l1_settings(10, 60, 80, 20);
         traffic_settings(15, 80);
         start();
+        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
+        halts = halt_events;
         send_list(LIST_REGISTER_RESET_TRAFFIC);
         malformed_tag = list_tag(LIST_REGISTER_RESET_TRAFFIC, 5);
+        if (!malformed(hits[malformed_tag]))
+            fail("hit 5 of the register reset traffic is not malformed");
+
+        // Halted by the malformed hit, then a register reset alone keeps the
+        // setting, ERROR and the halt. A read starts in the first cycle after it.
+        wait_halt(halts, 2000, "in the register reset traffic");
+        wait_in_flight(3000, "after a malformed hit with halt_on_error set");
+        accepted = u_board.accepted_count;
+        @(negedge clk_reg);
+        rst_reg_n = 1'b0;
+        repeat (5) @(posedge clk_reg);
+        @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR));
+        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
+        wait_cycles(50);
+        if (u_board.accepted_count != accepted)
+            fail($sformatf("%0d hits taken across a register reset while halted", u_board.accepted_count - accepted));
+        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed after a register reset");
         wait_accepted(accepted_at_reset + 200, 20000);
         if (u_board.state[malformed_tag] != STATE_DONE)
             fail("malformed hit of the register reset run has no output yet");
@@ -883,8 +1154,8 @@ module temuco_dmm_tb;
         if (data == 0 || data > u_board.accepted_count - accepted_at_reset)
             fail($sformatf("HITS read across the register reset gave %0d, bench count %0d",
                            data, u_board.accepted_count - accepted_at_reset));
-        u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
-        u_reg.expect_read(REG_ERROR, 32'h0000_0002, 32'h0000_0002);
+        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR));
+        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
 
         // Enable low, then a register reset must keep it low
         wait_accepted(accepted_at_reset + 450, 20000);
@@ -914,7 +1185,7 @@ module temuco_dmm_tb;
         u_reg.write(REG_CONTROL, 32'h0000_0001);
         wait_drained(30000);
         check_counters();
-        u_reg.expect_read(REG_ERROR, 32'h0000_0002, 32'h0000_0002);
+        u_reg.expect_read(REG_ERROR, 32'h0000_0000);
         u_reg.expect_read(REG_CONTROL, 32'h0000_0001);
     endtask
 
@@ -958,6 +1229,14 @@ module temuco_dmm_tb;
         u_reg.expect_read(REG_HITS, 32'h0000_0000);
         u_reg.expect_read(REG_PROBE_MISS, 32'h0000_0000);
 
+        // CONTROL after a write of every value of bits 3:0, in an order in
+        // which every flush write changes bit 3. A write of bit 1 starts a
+        // flush, whose scrub ends before the traffic below.
+        for (int step = 0; step < 16; step++)
+            write_control(32'(step ^ ((step % 2) * 8)));
+        write_control(CONTROL_ENABLE);
+        wait_cycles(SCRUB_CYCLES + 50);
+
         // Status while requests wait on a stalled output
         tri_hold = 1'b1;
         send_list(LIST_REGISTER_HITS);
@@ -1024,17 +1303,136 @@ module temuco_dmm_tb;
         int latency;
         int fair_tag;
         int overtaken;
+        int accepted;
+        int beats;
+        int halts;
+        int handled;
+        int malformed_count;
+        int bad;
+        int good_first;
+        int good_next;
+        int good_last;
         logic [41:0] address;
 
         l1_settings(10, 30, 90, 10);
-        traffic_settings(10, 90);
+        traffic_settings(0, 100);
         start();
+        bad = pick_tag(LIST_MALFORMED, 1'b1, 0);
+        good_first = pick_tag(LIST_MALFORMED, 1'b0, 0);
+        good_next = pick_tag(LIST_MALFORMED, 1'b0, 1);
+        good_last = pick_tag(LIST_MALFORMED, 1'b0, 2);
+        malformed_count = 0;
+        while (pick_tag(LIST_MALFORMED, 1'b1, malformed_count) >= 0)
+            malformed_count++;
+        if (malformed_count == 0 || good_last < 0)
+            fail("malformed list without malformed or good hits");
+
+        // A malformed hit between good ones, every block a miss. The good
+        // hit right behind it is the last one taken, two edges after it, and
+        // the hits taken complete while the block is halted.
+        write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
+        accepted = u_board.accepted_count;
+        send(good_first);
+        send(bad);
+        send(good_next);
+        send(good_last);
+        wait_accepted(accepted + 3, 200);
+        beats = u_l1.beat_count;
+        wait_in_flight(3000, "after a malformed hit with halt_on_error set");
+        wait_cycles(20);
+        if (u_board.accept_cycle[good_next] != u_board.accept_cycle[bad] + 2)
+            fail($sformatf("hit behind a malformed one taken at edge %0d, the malformed one at %0d",
+                           u_board.accept_cycle[good_next], u_board.accept_cycle[bad]));
+        if (u_board.accepted_count != accepted + 3)
+            fail($sformatf("%0d hits taken around a malformed one with halt_on_error set, expected 3",
+                           u_board.accepted_count - accepted));
+        if (u_l1.beat_count == beats)
+            fail("no L1 beat taken while the block was halted");
+        u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
+        check_counters();
+        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
+        wait_drained(3000);
+
+        // A malformed hit alone, so that no hit is taken at the edge after
+        // the flag rises: hit_ready is low from the next edge on
+        bad = pick_tag(LIST_MALFORMED, 1'b1, 1);
+        accepted = u_board.accepted_count;
+        send(bad);
+        wait_accepted(accepted + 1, 200);
+        wait_cycles(30);
+        send(good_last);
+        wait_cycles(30);
+        if (u_board.accepted_count != accepted + 1)
+            fail("hit taken after a malformed hit alone with halt_on_error set");
+        wait_in_flight(3000, "after a malformed hit alone with halt_on_error set");
+        release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
+        wait_drained(3000);
 
-        // Every malformed kind, mixed with valid hits
+        // Every malformed kind halts the intake, ended in turn by the W1C of
+        // ERROR and by clearing halt_on_error. In the second case the setting
+        // is written again with ERROR still 1, which halts it again.
+        traffic_settings(10, 90);
+        halts = halt_events;
+        handled = 0;
         send_list(LIST_MALFORMED);
+        forever begin
+            int waited;
+            waited = 0;
+            while (halt_events == halts && (send_queue.size() > 0 || hit_valid_register || u_board.in_flight > 0) &&
+                   waited < 5000) begin
+                @(posedge clk_core);
+                waited++;
+            end
+            if (halt_events == halts)
+                break;
+            halts = halt_events;
+            handled++;
+            wait_in_flight(3000, "after a malformed hit with halt_on_error set");
+            wait_cycles(10);
+            u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
+            check_counters();
+            if (handled % 2 == 1)
+                release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed");
+            else begin
+                hit_pause = 1'b1;
+                release_halt(REG_CONTROL, CONTROL_ENABLE, "a CONTROL write that clears halt_on_error");
+                write_control(CONTROL_ENABLE | CONTROL_HALT_ON_ERROR);
+                wait_cycles(20);
+                u_reg.expect_read(REG_ERROR, ERROR_MALFORMED);
+                release_halt(REG_ERROR, ERROR_MALFORMED, "the W1C of ERROR.malformed after halt_on_error was set again");
+                hit_pause = 1'b0;
+            end
+        end
         wait_drained(20000);
-        u_reg.expect_read(REG_ERROR, 32'h0000_0002);
+        $display("malformed list with halt_on_error: %0d halts for %0d malformed hits", handled, malformed_count);
+        if (handled < malformed_count / 3)
+            fail($sformatf("%0d halts for %0d malformed hits", handled, malformed_count));
+
+        // Stray beat while the good hits of the malformed list run again on
+        // resident blocks, so that no L1 request is outstanding
+        traffic_settings(0, 100);
+        accepted = u_board.accepted_count;
+        for (int position = 0; pick_tag(LIST_MALFORMED, 1'b0, position) >= 0; position++)
+            send(pick_tag(LIST_MALFORMED, 1'b0, position));
+        wait_accepted(accepted + 4, 2000);
+        halts = halt_events;
+        stray_beat();
+        if (send_queue.size() == 0)
+            fail("good hits ran out before the stray beat");
+        wait_halt(halts, 10, "at the stray beat");
+        wait_in_flight(3000, "after a stray beat with halt_on_error set");
+        u_reg.expect_read(REG_ERROR, ERROR_STRAY_BEAT);
+
+        // Flushes while halted: bit 3 at 1 keeps the halt, at 0 ends it
+        write_control(CONTROL_ENABLE | CONTROL_FLUSH | CONTROL_HALT_ON_ERROR);
+        wait_cycles(SCRUB_CYCLES + 50);
+        release_halt(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH, "a flush that clears halt_on_error");
+        wait_drained(5000);
+        u_reg.expect_read(REG_CONTROL, control_after(CONTROL_ENABLE));
+        u_reg.expect_read(REG_ERROR, ERROR_STRAY_BEAT);
+        u_reg.write(REG_ERROR, ERROR_STRAY_BEAT);
         check_counters();
+        traffic_settings(10, 90);
 
         // The block tag holds the size
         send_list(LIST_SIZE_FILL);
@@ -1555,6 +1953,7 @@ module temuco_dmm_tb;
 
     initial begin
         string test;
+        string vectors;
 
         $timeformat(-9, 3, " ns", 0);
         for (int tag = 0; tag < 65536; tag++) begin
@@ -1565,22 +1964,24 @@ module temuco_dmm_tb;
             list_table[list] = '0;
             probe_table[list] = '0;
         end
-        for (int position = 0; position < 9; position++)
+        for (int position = 0; position < 17; position++)
             register_values[position] = '0;
-        $readmemh("tests/cases/lists.hex",          list_table);
-        $readmemh("tests/cases/hits_workload.hex",  hits);
-        $readmemh("tests/cases/hits_latency.hex",   hits);
-        $readmemh("tests/cases/hits_mixed.hex",     hits);
-        $readmemh("tests/cases/hits_reset.hex",     hits);
-        $readmemh("tests/cases/hits_registers.hex", hits);
-        $readmemh("tests/cases/hits_malformed.hex", hits);
-        $readmemh("tests/cases/hits_storm.hex",     hits);
-        $readmemh("tests/cases/hits_flush.hex",     hits);
-        $readmemh("tests/cases/hits_race.hex",      hits);
-        $readmemh("tests/cases/hits_refill.hex",    hits);
-        $readmemh("tests/cases/hits_probe.hex",     hits);
-        $readmemh("tests/cases/probes.hex",         probe_table);
-        $readmemh("tests/cases/registers.hex",      register_values);
+        if (!$value$plusargs("vectors=%s", vectors))
+            vectors = "tests/cases";
+        $readmemh({vectors, "/lists.hex"},          list_table);
+        $readmemh({vectors, "/hits_workload.hex"},  hits);
+        $readmemh({vectors, "/hits_latency.hex"},   hits);
+        $readmemh({vectors, "/hits_mixed.hex"},     hits);
+        $readmemh({vectors, "/hits_reset.hex"},     hits);
+        $readmemh({vectors, "/hits_registers.hex"}, hits);
+        $readmemh({vectors, "/hits_malformed.hex"}, hits);
+        $readmemh({vectors, "/hits_storm.hex"},     hits);
+        $readmemh({vectors, "/hits_flush.hex"},     hits);
+        $readmemh({vectors, "/hits_race.hex"},      hits);
+        $readmemh({vectors, "/hits_refill.hex"},    hits);
+        $readmemh({vectors, "/hits_probe.hex"},     hits);
+        $readmemh({vectors, "/probes.hex"},         probe_table);
+        $readmemh({vectors, "/registers.hex"},      register_values);
 
         rst_core_n = 1'b0;
         rst_reg_n = 1'b0;
@@ -1592,6 +1993,21 @@ module temuco_dmm_tb;
         tri_ready_period = 0;
         tri_hold = 1'b0;
         tri_ready_register = 1'b0;
+        hit_pause = 1'b0;
+        hit_ready_at_ack = 1'b0;
+        accepted_at_ack = 0;
+        halt_setting = 0;
+        for (int flag = 0; flag < 2; flag++) begin
+            error_edge[flag] = -1;
+            error_known[flag] = 1'b1;
+            clear_state[flag] = CLEAR_NONE;
+            clear_event[flag] = 1'b0;
+            clear_halted[flag] = 1'b0;
+        end
+        count_start = -1;
+        count_hits = 0;
+        halt_events = 0;
+        malformed_in_flight = 0;
         core_reset_edges = 0;
         cycles_since_release = 0;
         first_ready_cycle = -1;
@@ -1608,9 +2024,9 @@ module temuco_dmm_tb;
         requests_at_reset = 0;
 
         if (list_table[LIST_COUNT] == '0 || list_count(LIST_WORKLOAD) != 4096)
-            fail("tests/cases/lists.hex missing or out of date");
-        if (probe_table[LIST_WORKLOAD] == '0 || register_values[0] == '0)
-            fail("tests/cases/probes.hex or registers.hex missing");
+            fail({vectors, "/lists.hex missing or out of date"});
+        if (probe_table[LIST_WORKLOAD] == '0 || register_values[0] == '0 || register_values[16] == '0)
+            fail({vectors, "/probes.hex or registers.hex missing or out of date"});
 
         if (!$value$plusargs("test=%s", test))
             test = "workload";
diff --git a/tests/cases/registers.hex b/tests/cases/registers.hex
index 0e0a5cf..35dbd40 100644
--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py from the reference model; do not edit, run the generator
 // register values from the reference model
-444d02  // ID bits 31:8
+444d03  // ID bits 31:8
 000000  // CONTROL after a write of 0
 000001  // CONTROL after a write of 1
 000000  // CONTROL after a write of 2
@@ -9,3 +9,11 @@
 000005  // CONTROL after a write of 5
 000004  // CONTROL after a write of 6
 000005  // CONTROL after a write of 7
+000008  // CONTROL after a write of 8
+000009  // CONTROL after a write of 9
+000008  // CONTROL after a write of 10
+000009  // CONTROL after a write of 11
+00000c  // CONTROL after a write of 12
+00000d  // CONTROL after a write of 13
+00000c  // CONTROL after a write of 14
+00000d  // CONTROL after a write of 15
