diff -ruN a/constraints/demod_func.sdc b/constraints/demod_func.sdc
--- a/constraints/demod_func.sdc
+++ b/constraints/demod_func.sdc
@@ -53,6 +53,10 @@
 set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
 set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs
 
+# interrupt
+set_output_delay {*}$pclk_outside -max 10.0 [get_ports irq]
+set_output_delay {*}$pclk_outside -min 0.0 [get_ports irq]
+
 # scan chains
 # Chain 7 holds the pclk flip-flops and the others the clk ones. The chain ends stay wired in functional
 # operation, so they get half of their clock's period as in shift.
diff -ruN a/constraints/demod_shift.sdc b/constraints/demod_shift.sdc
--- a/constraints/demod_shift.sdc
+++ b/constraints/demod_shift.sdc
@@ -42,7 +42,7 @@
 set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
 set_input_delay {*}$pclk_outside -max 20.0 $pclk_inputs
 set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
-set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
+set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
 set_output_delay {*}$pclk_outside -max 20.0 $pclk_outputs
 set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs
 
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -49,7 +49,10 @@
   input  logic                  ev_overrun,
   input  logic [15:0]           ev_stale,
   input  logic [15:0]           ev_blocked,
-  input  logic                  ev_frame_done
+  input  logic                  ev_frame_done,
+
+  // INTERRUPT
+  output logic                  irq_pending     // any enabled status bit set
 );
 
   // REGISTERS
@@ -59,6 +62,8 @@
   logic                 hop_blocked;
   logic                 strobe_in_frame;
   logic                 sample_overrun;
+  logic                 frame_done;
+  logic [5:1]           irq_enable;
   logic [15:0]          drop_beats;
   logic [15:0]          drop_windows;
   logic [15:0]          stale;
@@ -72,6 +77,7 @@
   logic       frequency;        // 0x100 + 4b, b below BINS
   logic       baseline;         // 0x800 to 0xBFC
   logic       tone_table;       // 0x1000 to 0x1FFC
+  logic       interrupt;        // 0x020
   logic       memory;
   logic [2:0] general_index;
   logic [3:0] threshold_index;
@@ -84,6 +90,7 @@
   assign frequency       = req_addr[12:7] == 6'h02 && req_addr[6:2] < 5'(BINS);
   assign baseline        = req_addr[12:10] == 3'b010;
   assign tone_table      = req_addr[12];
+  assign interrupt       = req_addr[12:2] == 11'h008;
   assign memory          = baseline || tone_table;
   assign general_index   = req_addr[4:2];
   assign threshold_index = req_addr[5:2];
@@ -119,7 +126,7 @@
   logic frame_locked;
   logic refuse;
 
-  assign mapped       = general || threshold || schedule || frequency || memory;
+  assign mapped       = general || interrupt || threshold || schedule || frequency || memory;
   assign config_write = req_write && general && general_index == 3'd1;
   assign frame_locked = frame_active && (tone_table || (req_write && (config_write || schedule || frequency)));
 
@@ -138,6 +145,7 @@
   logic write_drops;
   logic write_stale;
   logic write_blocked;
+  logic write_irq_enable;
   logic write_threshold;
   logic write_schedule;
   logic write_frequency;
@@ -162,6 +170,7 @@
       write_drops     <= 1'b0;
       write_stale     <= 1'b0;
       write_blocked   <= 1'b0;
+      write_irq_enable <= 1'b0;
       write_threshold <= 1'b0;
       write_schedule  <= 1'b0;
       write_frequency <= 1'b0;
@@ -172,6 +181,7 @@
       write_drops     <= register_write && general && general_index == 3'd3;
       write_stale     <= register_write && general && general_index == 3'd4;
       write_blocked   <= register_write && general && general_index == 3'd5;
+      write_irq_enable <= register_write && interrupt;
       write_threshold <= register_write && threshold;
       write_schedule  <= register_write && schedule;
       write_frequency <= register_write && frequency;
@@ -187,6 +197,14 @@
     end
   end
 
+  always_ff @(posedge transfer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_enable <= '0;
+    end else if (write_irq_enable) begin
+      irq_enable <= req_wdata[5:1];
+    end
+  end
+
   logic config_clk;
 
   clock_gate u_config_gate (
@@ -367,20 +385,49 @@
 
   // STATUS
   // An event in the clearing cycle leaves its bit set.
+  logic [5:1] status_next;
+  logic [5:1] irq_enable_next;
+
+  assign status_next[1] = (overflow && !(write_status && req_wdata[1])) || ev_overflow;
+  assign status_next[2] = (hop_blocked && !(write_status && req_wdata[2])) || ev_blocked != '0;
+  assign status_next[3] = (strobe_in_frame && !(write_status && req_wdata[3])) || ev_strobe_in_frame;
+  assign status_next[4] = (sample_overrun && !(write_status && req_wdata[4])) || ev_overrun;
+  assign status_next[5] = (frame_done && !(write_status && req_wdata[5])) || ev_frame_done;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overflow        <= 1'b0;
       hop_blocked     <= 1'b0;
       strobe_in_frame <= 1'b0;
       sample_overrun  <= 1'b0;
+      frame_done      <= 1'b0;
+    end else begin
+      overflow        <= status_next[1];
+      hop_blocked     <= status_next[2];
+      strobe_in_frame <= status_next[3];
+      sample_overrun  <= status_next[4];
+      frame_done      <= status_next[5];
+    end
+  end
+
+  // INTERRUPT
+  // The pending flag takes the status bits and enables as they are written, so that it changes on the
+  // same edge as they do. The root gate passes that edge for every event and write.
+  assign irq_enable_next = write_irq_enable ? req_wdata[5:1] : irq_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_pending <= 1'b0;
     end else begin
-      overflow        <= (overflow && !(write_status && req_wdata[1])) || ev_overflow;
-      hop_blocked     <= (hop_blocked && !(write_status && req_wdata[2])) || ev_blocked != '0;
-      strobe_in_frame <= (strobe_in_frame && !(write_status && req_wdata[3])) || ev_strobe_in_frame;
-      sample_overrun  <= (sample_overrun && !(write_status && req_wdata[4])) || ev_overrun;
+      irq_pending <= (status_next & irq_enable_next) != '0;
     end
   end
 
+  irq_pending_follows_status: assert property (
+    @(posedge clk) disable iff (!rst_n || test_mode)
+    irq_pending == (({frame_done, sample_overrun, strobe_in_frame, hop_blocked, overflow} & irq_enable) != '0)
+  );
+
   logic stale_clk;
   logic blocked_clk;
 
@@ -479,7 +526,7 @@
       case (general_index)
         3'd0: read_data[0] = ctrl_enable;
         3'd1: read_data = {13'd0, cfg_slots, 4'd0, cfg_shift, cfg_windows, 1'b0, cfg_blocks};
-        3'd2: read_data[4:0] = {sample_overrun, strobe_in_frame, hop_blocked, overflow, frame_active};
+        3'd2: read_data[5:0] = {frame_done, sample_overrun, strobe_in_frame, hop_blocked, overflow, frame_active};
         3'd3: read_data = {drop_windows, drop_beats};
         3'd4: read_data[15:0] = stale;
         3'd5: read_data[15:0] = blocked;
@@ -487,6 +534,9 @@
         default: read_data[4:0] = 5'(BINS);
       endcase
     end
+    if (interrupt) begin
+      read_data[5:1] = irq_enable;
+    end
     if (threshold) begin
       read_data = thresh[threshold_index];
     end
diff -ruN a/rtl/demod.sv b/rtl/demod.sv
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -34,6 +34,9 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
 
+  // INTERRUPT
+  output logic        irq,
+
   // SCAN
   input  logic        scan_en,
   input  logic        scan_mode,
@@ -199,6 +202,7 @@
   logic [15:0]          ev_stale;
   logic [15:0]          ev_blocked;
   logic                 hop_done;
+  logic                 irq_pending;
 
   // A frame counts as running from the cycle after its strobe reaches the pins.
   assign frame_locked = frame_active || strobe_pending;
@@ -243,7 +247,16 @@
     .ev_overrun         (ev_overrun),
     .ev_stale           (ev_stale),
     .ev_blocked         (ev_blocked),
-    .ev_frame_done      (hop_done)
+    .ev_frame_done      (hop_done),
+    .irq_pending        (irq_pending)
+  );
+
+  // INTERRUPT
+  sync_2ff u_irq_sync (
+    .clk   (pclk),
+    .rst_n (presetn_sync),
+    .d     (irq_pending),
+    .q     (irq)
   );
 
   // SAMPLE INPUT
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [12:0] BLOCKED  = 13'h014;
   localparam logic [12:0] FRAMES   = 13'h018;
   localparam logic [12:0] INFO     = 13'h01C;
+  localparam logic [12:0] IRQ_ENABLE = 13'h020;
   localparam logic [12:0] THRESH   = 13'h040;
   localparam logic [12:0] SCHED    = 13'h080;
   localparam logic [12:0] FREQ     = 13'h100;
@@ -39,8 +40,10 @@
   // STATUS BITS
   localparam int FRAME_ACTIVE    = 0;
   localparam int RESULT_OVERFLOW = 1;
+  localparam int HOP_BLOCKED     = 2;
   localparam int STROBE_IN_FRAME = 3;
   localparam int SAMPLE_OVERRUN  = 4;
+  localparam int FRAME_DONE      = 5;
 
   // WINDOW OUTCOMES
   localparam byte PENDING = 0;
@@ -93,6 +96,7 @@
   logic        scan_mode = 1'b0;
   logic [7:0]  scan_in = '0;
   logic [7:0]  scan_out;
+  logic        irq;
 
   // RUN STATE
   string       test_name = "";
@@ -205,6 +209,21 @@
   int          gate_offsets [0:WINDOW_DEPTH-1];
   int          gate_answers [0:WINDOW_DEPTH-1];
   int          gate_reads = 0;
+  bit          frame_early_read = 1'b0;       // a read at f - 2 after f was found
+
+  // INTERRUPT
+  logic [31:0] irq_enable_shadow = '0;
+  logic        irq_enabled;                   // for the port rules
+  int          frames_cleared = 0;            // frames ended at the last FRAME_DONE clear
+  longint      irq_rise_ps = -1;
+  longint      irq_fall_ps = -1;
+  int          irq_changes = 0;
+  logic        irq_at_done = 1'b0;            // irq at the pclk edge at which the last transfer completed
+  longint      strobe_ps = -1;                // clk edge that takes the injected strobe
+  longint      presetn_fall_ps = -1;
+  logic        irq_before_presetn = 1'b0;
+  longint      frame_rise_ps [0:WINDOW_DEPTH-1];  // irq rise after each frame end, -1 if irq was high already
+  int          same_cycle_clears = 0;         // FRAME_DONE clears answered at the edge of a frame end
 
   // CLOCKS
   initial begin
@@ -297,7 +316,8 @@
     .scan_en     (scan_en),
     .scan_mode   (scan_mode),
     .scan_in     (scan_in),
-    .scan_out    (scan_out)
+    .scan_out    (scan_out),
+    .irq         (irq)
   );
 
   port_rules rules (
@@ -318,10 +338,23 @@
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
+    .irq         (irq),
+    .irq_enabled (irq_enabled),
     .scan_out    (scan_out),
     .violations  (violations)
   );
 
+  // INTERRUPT MONITOR
+  assign irq_enabled = irq_enable_shadow != '0 || (apb_psel && apb_pwrite && apb_paddr == IRQ_ENABLE);
+
+  always @(irq) begin
+    if (irq === 1'b1)
+      irq_rise_ps = now_ps();
+    else if (irq === 1'b0)
+      irq_fall_ps = now_ps();
+    irq_changes++;
+  end
+
   // REPORTING
   function automatic void fail(input string message);
     errors++;
@@ -419,6 +452,8 @@
       return 32'h0000_0001;
     if (address == CONFIG)
       return 32'h0007_0FF7;
+    if (address == IRQ_ENABLE)
+      return 32'h0000_003E;
     if (address >= THRESH && address < THRESH + 64)
       return 32'hFFFF_FFFF;
     if (address >= SCHED && address < SCHED + 32)
@@ -437,6 +472,8 @@
       shadow[address[12:2]]       = data & stored_bits(address);
       shadow_known[address[12:2]] = 1'b1;
     end
+    if (address == IRQ_ENABLE)
+      irq_enable_shadow = data & stored_bits(address);
   endfunction
 
   function automatic void shadow_reset_registers();
@@ -446,6 +483,7 @@
     end
     for (int tone = 0; tone < 16; tone++)
       shadow[int'(THRESH) / 4 + tone] = 32'hFFFF_FFFF;
+    irq_enable_shadow = '0;
   endfunction
 
   function automatic logic [31:0] shadow_of(input logic [12:0] address);
@@ -502,8 +540,9 @@
         return;
       if (apb_pready) begin
         completed = 1'b1;
-        read_data = apb_prdata;
-        error     = apb_pslverr;
+        read_data   = apb_prdata;
+        error       = apb_pslverr;
+        irq_at_done = irq;
         transfer_done(now_ps());
       end
     end
@@ -624,6 +663,64 @@
       fail($sformatf("%s %h accepted, it must be refused", write ? "write to" : "read of", address));
   endtask
 
+  // STATUS AGAINST RELEASED DATA
+  // The case data and the older expectations know no FRAME_DONE, so a STATUS read is compared with them in
+  // bits 4:0 only. Bit 5 must be set once FRAMES has counted a frame since the last FRAME_DONE clear or clk
+  // reset. Frames counted are taken as frames started less one that the read shows running, which holds
+  // wherever the bench compares STATUS, as no frame ends around those reads.
+  function automatic logic [31:0] status_expected(input logic [31:0] status, input logic [31:0] released);
+    bit done = frames_started - int'(status[FRAME_ACTIVE]) > frames_cleared;
+    return (released & 32'h1F) | (32'(done) << FRAME_DONE);
+  endfunction
+
+  function automatic bit irq_expected(input logic [31:0] status);
+    return |(status[FRAME_DONE:RESULT_OVERFLOW] & irq_enable_shadow[FRAME_DONE:RESULT_OVERFLOW]);
+  endfunction
+
+  function automatic void check_status(input logic [31:0] status, input logic [31:0] released, input string source);
+    logic [31:0] expected = status_expected(status, released);
+    if (status !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h", source, status, expected));
+    else if (presetn && irq !== irq_expected(status))
+      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", source, irq, status, irq_enable_shadow));
+  endfunction
+
+  task automatic check_status_register(input logic [31:0] released);
+    logic [31:0] status;
+    read_register(STATUS, status);
+    check_status(status, released, "STATUS read");
+  endtask
+
+  // A STATUS clear or an IRQ_ENABLE write. irq must follow it at the second pclk edge after the answer, two
+  // edges before the transfer completes, and must not move at all if the expected level is the old one.
+  task automatic irq_write(input logic [12:0] address, input logic [31:0] data, input bit expected,
+                           input bit timed = 1'b0);
+    logic [31:0] read_data;
+    bit          error;
+    logic        level = irq;
+    int          changes = irq_changes;
+    longint      moved;
+
+    if (timed)
+      timed_transfer(1'b1, address, data, read_data, error);
+    else
+      apb_access(1'b1, address, data, read_data, error);
+    if (error) begin
+      fail($sformatf("write %h to %h refused", data, address));
+      return;
+    end
+    shadow_write(address, data);
+    moved = expected ? irq_rise_ps : irq_fall_ps;
+    if (irq_at_done !== expected)
+      fail($sformatf("irq %b at the edge at which the write of %h to %h completed, expected %b", irq_at_done, data,
+                     address, expected));
+    else if (level !== expected && (irq_changes != changes + 1 || moved != apb_done_ps - 2 * pclk_step))
+      fail($sformatf("write of %h to %h: irq moved %0d times, last at %0d pclk edges before completion, expected once at 2",
+                     data, address, irq_changes - changes, (apb_done_ps - moved) / pclk_step));
+    else if (level === expected && irq_changes != changes)
+      fail($sformatf("write of %h to %h moved irq, which must stay %b", data, address, expected));
+  endtask
+
   task automatic apply_item(input logic [63:0] item, input string file, input int index);
     logic [7:0]  kind = item[63:56];
     logic [12:0] address = item[44:32];
@@ -643,11 +740,22 @@
         else
           shadow_write(address, data);
       READ:
-        if (error || read_data !== data)
+        if (address == STATUS && !error)
+          check_status(read_data, data, $sformatf("%s item %0d", file, index));
+        else if (error || read_data !== data)
           fail($sformatf("%s item %0d: read of %h gave %h (pslverr %b), expected %h",
                          file, index, address, read_data, error, data));
       WRITE_REFUSED, READ_REFUSED:
-        if (!error)
+        // Released cases refuse IRQ_ENABLE as unmapped. It must now be taken like any register.
+        if (address == IRQ_ENABLE) begin
+          if (error)
+            fail($sformatf("%s item %0d: access to IRQ_ENABLE refused", file, index));
+          else if (kind == WRITE_REFUSED)
+            shadow_write(address, data);
+          else if (read_data !== shadow_of(IRQ_ENABLE))
+            fail($sformatf("%s item %0d: IRQ_ENABLE read %h, expected %h", file, index, read_data,
+                           shadow_of(IRQ_ENABLE)));
+        end else if (!error)
           fail($sformatf("%s item %0d: access to %h accepted, it must be refused", file, index, address));
       default:
         fail($sformatf("%s item %0d: unknown kind %h", file, index, kind));
@@ -681,6 +789,7 @@
   task automatic check_shadow_registers();
     check_register(CTRL, shadow_of(CTRL));
     check_register(CONFIG, shadow_of(CONFIG));
+    check_register(IRQ_ENABLE, shadow_of(IRQ_ENABLE));
     for (int tone = 0; tone < 16; tone++)
       check_register(THRESH + 13'(4 * tone), shadow_of(THRESH + 13'(4 * tone)));
     for (int slot = 0; slot < 8; slot++)
@@ -691,7 +800,7 @@
 
   task automatic check_reset_values();
     shadow_reset_registers();
-    check_register(STATUS, 32'h0);
+    check_status_register(32'h0);
     check_register(DROPS, 32'h0);
     check_register(STALE, 32'h0);
     check_register(BLOCKED, 32'h0);
@@ -815,6 +924,7 @@
       end else if (collecting && frame_beat == inject_strobe_beat && !strobe_injected) begin
         frame_bit       = 1'b1;
         strobe_injected = 1'b1;
+        strobe_ps       = clk_after(now_ps(), 1);
       end
 
       smp_valid = 1'b1;
@@ -895,6 +1005,7 @@
     hop_index       = 0;
     windows_sent    = 0;
     frames_started  = 0;
+    frames_cleared  = 0;
     for (int window = 0; window < WINDOW_DEPTH; window++) begin
       window_outcome[window]  = PENDING;
       window_received[window] = 0;
@@ -1036,7 +1147,9 @@
       fail($sformatf("transfer to %h ended before presetn could cut it", address));
     apb_abort = 1'b1;
     apb_bus_idle();
-    presetn = 1'b0;
+    irq_before_presetn = irq;
+    presetn            = 1'b0;
+    presetn_fall_ps    = now_ps();
     wait (background_done);
     repeat (3) @(negedge pclk);
     apb_abort       = 1'b0;
@@ -1053,8 +1166,10 @@
     join_none
     wait (apb_psel && apb_penable);
     #(delay);
-    apb_abort = 1'b1;
-    presetn   = 1'b0;
+    apb_abort          = 1'b1;
+    irq_before_presetn = irq;
+    presetn            = 1'b0;
+    presetn_fall_ps    = now_ps();
     #1.0;
     presetn         = 1'b1;
     presetn_rise_ps = now_ps();
@@ -1077,6 +1192,17 @@
       presetn_margin = (apb_done_ps - earliest) / pclk_step;
   endfunction
 
+  // irq falls with presetn and comes back at the fourth pclk edge after it rises, while an enabled bit is set.
+  function automatic void check_presetn_irq();
+    if (irq_before_presetn !== 1'b1)
+      fail("irq low before presetn fell, expected high");
+    else if (irq_fall_ps != presetn_fall_ps)
+      fail($sformatf("irq fell %0d ps after presetn, expected at once", irq_fall_ps - presetn_fall_ps));
+    if (irq !== 1'b1 || irq_rise_ps != pclk_after(presetn_rise_ps, 4))
+      fail($sformatf("irq %b after presetn, rose %0d pclk edges after presetn rose, expected at the fourth", irq,
+                     (irq_rise_ps - pclk_after(presetn_rise_ps, 0)) / pclk_step));
+  endfunction
+
   // A non-zero baseline word that the case wrote, from the last receiver down; THRESH[0] if there is none.
   function automatic logic [12:0] known_baseline(input logic [31:0] differs_from);
     for (int word = int'(BASELINE) / 4 + 255; word >= int'(BASELINE) / 4; word--)
@@ -1089,13 +1215,15 @@
   // An access one pclk cycle before the first one that the clk side can take must be refused, and one in
   // that cycle taken. rst_n rises at three phases of clk against pclk in turn, so that in one of them a
   // release one clk cycle early would also move the first access. A table read in that cycle shows the
-  // root gate closed, as nothing has run since the reset.
+  // root gate closed, as nothing has run since the reset. A fourth first access writes IRQ_ENABLE, then
+  // reads it back as 0 after the next reset, then reads STATUS.
   task automatic check_clk_release();
     logic [31:0] data;
     logic [31:0] value;
     logic [12:0] address;
     logic [12:0] table_word = TONE + 13'(1024 * 2 + 4 * 77);
     bit          table_read;
+    bit          register_read;
     bit          error;
     bit          completed;
     longint      rise;
@@ -1105,12 +1233,19 @@
 
     write_register(table_word, 32'h0155_02AA);
     for (int phase = 0; phase < 3; phase++) begin
-      for (int early = 0; early < 3; early++) begin
-        table_read = early == 2;
-        address    = table_read ? table_word : THRESH + 13'(8 * phase + 4 * early);
-        value      = table_read ? shadow_of(table_word) : 32'h0005_0000 | 32'(address);
+      for (int early = 0; early < 4; early++) begin
+        table_read    = early == 2;
+        register_read = early == 3 && phase > 0;
+        if (early == 3) begin
+          address = phase == 2 ? STATUS : IRQ_ENABLE;
+          value   = phase == 0 ? 32'hFFFF_FFFF : 32'h0;
+        end else begin
+          address = table_read ? table_word : THRESH + 13'(8 * phase + 4 * early);
+          value   = table_read ? shadow_of(table_word) : 32'h0005_0000 | 32'(address);
+        end
         @(negedge clk);
         rst_n = 1'b0;
+        irq_enable_shadow = '0;
         repeat (10) @(negedge clk);
         rise   = clk_after(pclk_after(now_ps(), 1), phase + 1) - clk_step / 2;
         first  = pclk_after(clk_after(rise, 5), 3);
@@ -1123,18 +1258,20 @@
         gate_last_ps = -1;
         expected = early == 1 ? pclk_after(access, 1)
                  : completion_edge(answer_edge(access, table_read ? ANSWER_MEMORY : ANSWER_REGISTER));
-        apb_phases(!table_read, address, value, data, error, completed);
+        apb_phases(!table_read && !register_read, address, value, data, error, completed);
         if (error != (early == 1))
           fail($sformatf("access %0d pclk cycles after rst_n rose %s", (access - rise) / pclk_step,
                          error ? string'("refused") : string'("taken")));
-        else if (table_read && data !== value)
+        else if ((table_read || register_read) && data !== value)
           fail($sformatf("first read after rst_n of %h gave %h, expected %h", address, data, value));
+        else if (address == IRQ_ENABLE && !register_read)
+          shadow_write(address, value);
         if (apb_done_ps != expected)
           fail($sformatf("%s after rst_n completed %0d pclk cycles after the specified edge",
                          table_read ? string'("table read") : string'("access"), (apb_done_ps - expected) / pclk_step));
         if (early == 1)
           apb_start_ps = 0;
-        timed_read(address, early == 1 ? 32'hFFFF_FFFF : value);
+        timed_read(address, early == 1 ? 32'hFFFF_FFFF : value & (early == 3 ? stored_bits(address) : 32'hFFFF_FFFF));
       end
     end
     shadow_reset_registers();
@@ -1149,6 +1286,7 @@
     logic [12:0] table_word = TONE + 13'(1024 * 3 + 4 * 78);
 
     write_register(table_word, 32'h02AA_0155);
+    irq_write(IRQ_ENABLE, 32'h3E, 1'b0);
     for (int early = 2; early >= 0; early--) begin
       address = THRESH + 13'(4 * early);
       @(negedge pclk);
@@ -1171,6 +1309,17 @@
     gate_last_ps = -1;
     wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
     timed_read(table_word, shadow_of(table_word));
+
+    // IRQ_ENABLE KEPT, READ FIRST
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(negedge pclk);
+    presetn = 1'b1;
+    apb_start_ps = pclk_after(now_ps(), 7);
+    gate_last_ps = -1;
+    wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
+    timed_read(IRQ_ENABLE, 32'h3E);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
   endtask
 
   // A beat that starts no frame, taken at the given rising clk edge.
@@ -1270,12 +1419,16 @@
       if (test_name == "long")
         ahead_block = 1;
       first_burst = burst_count;
+      if (test_name == "hop")
+        irq_write(IRQ_ENABLE, (32'h1 << HOP_BLOCKED) | (32'h1 << FRAME_DONE), 1'b0);
       start_samples();
       if (test_name == "hop")
         check_frame_ends();
       wait_case_end();
       apply_final();
       check_case_end();
+      if (test_name == "hop")
+        check_hop_blocked_irq();
       if (sustained) begin
         check_receiver_spacing(first_burst);
         vector_cycles = int'((worst_latency + 31) / 32);
@@ -1300,6 +1453,7 @@
   task automatic run_idle_start();
     longint start;
     longint beat;
+    int     changes;
 
     check_info();
     apply_setup(1'b0);
@@ -1335,6 +1489,19 @@
     for (int lane = 0; lane < 4; lane++)
       timed_read(TONE + 13'(1024 * lane + 4 * (200 + lane)), shadow_of(TONE + 13'(1024 * lane + 4 * (200 + lane))));
     timed_read(FRAMES, 32'h1);
+
+    // IRQ HELD IN IDLE
+    // FRAME_DONE is set and the engine clock stopped. irq must hold through a long quiet time, and the
+    // clear is answered as a transfer that starts the clock again.
+    irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, 1'b1, 1'b1);
+    changes = irq_changes;
+    repeat (1500) @(negedge pclk);
+    if (irq !== 1'b1 || irq_changes != changes)
+      fail("irq did not hold while the engine clock was stopped");
+    irq_write(STATUS, 32'h1 << FRAME_DONE, 1'b0, 1'b1);
+    frames_cleared = frames_started;
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0, 1'b1);
+    check_status_register(32'h1 << STROBE_IN_FRAME);
   endtask
 
   // FRAME END
@@ -1354,10 +1521,19 @@
     return 1'b0;
   endfunction
 
-  // Halves the range of f while it is open, then reads at f, f + 1, f - 1 and f - 2 in turn.
+  // A read at f - 2 is refused, as the frame still runs, so it is noted apart from the table reads.
+  function automatic bit frame_reads_done();
+    return frame_low == frame_high && gate_read_at(frame_low) && gate_read_at(frame_low + 1)
+        && gate_read_at(frame_low - 1) && frame_early_read;
+  endfunction
+
+  // Halves the range of f while it is open, then reads at f, f + 1, f - 1 and f - 2 in turn. Later frames
+  // get a FRAME_DONE clear with edge C at f - 3, so that it is answered at edge F.
   function automatic int frame_target();
     if (frame_low < frame_high)
       return (frame_low + frame_high) / 2 - 1;
+    if (frame_reads_done())
+      return frame_low - 3;
     if (!gate_read_at(frame_low))
       return frame_low;
     if (!gate_read_at(frame_low + 1))
@@ -1379,6 +1555,12 @@
     longint      start;
     longint      seen;
     string       line = "";
+    bit          clearing;
+    int          landed;
+    bit          blocked [0:WINDOW_DEPTH-1];
+    longint      served_ps = now_ps();
+    int          served_changes = irq_changes;
+    int          rises = 0;
 
     if (config_field(4, 4) != 0 || window_count > WINDOW_DEPTH) begin
       fail("the frame end check needs frames of one window");
@@ -1396,6 +1578,8 @@
 
     for (int frame = 0; frame < window_count; frame++) begin
       wait (windows_sent > frame);
+      clearing = frame > 0 && frame_reads_done();
+      landed   = 0;
 
       // The first frame end is found by reads back to back, each later one by a single read.
       do begin
@@ -1410,6 +1594,21 @@
         seen    = clk_after(start, 2);
         offset  = int'((seen - window_last_ps[frame]) / clk_step);
         address = idle_after[frame] ? TONE + 13'(1024 * (frame % 4) + 4 * (100 + frame)) : FRAMES;
+
+        // CLEAR AT THE FRAME END
+        // The frame runs, so the clear is answered at C + 3, which is edge F if the frame was delayed to it.
+        if (clearing) begin
+          apb_phases(1'b1, STATUS, 32'h1 << FRAME_DONE, data, error, completed);
+          ended  = 1'b1;
+          landed = offset + 3 == frame_low ? 1 : 2;
+          if (error || apb_done_ps != completion_edge(clk_after(seen, 3)))
+            fail($sformatf("FRAME_DONE clear %0d cycles after frame %0d completed off its edge (pslverr %b)", offset,
+                           frame, error));
+          if (landed == 1)
+            same_cycle_clears++;
+          line = {line, $sformatf(" %0d:%0d%s", frame, offset, landed == 1 ? "c" : "C")};
+          break;
+        end
         apb_phases(1'b0, address, 32'h0, data, error, completed);
 
         // ANSWER
@@ -1434,6 +1633,8 @@
             gate_reads++;
           end
         end
+        if (frame_low == frame_high && offset == frame_low - 2)
+          frame_early_read = 1'b1;
         if (ended && offset + 1 < frame_high)
           frame_high = offset + 1;
         else if (!ended && offset + 2 > frame_low)
@@ -1444,9 +1645,11 @@
       // The next frame is delayed to its edge only if it has not started yet.
       if (frames_started == frame + 1)
         frame_aim = frame_target();
+      serve_frame_done(frame, landed, frame + 1 < window_count && frame_reads_done(), served_ps, served_changes,
+                       blocked[frame]);
     end
     frame_aim = -1;
-    $display("frame end reads, frame:offset and ended:%s", line);
+    $display("frame end reads, frame:offset and ended (c: FRAME_DONE clear at edge F, C: after it):%s", line);
 
     // ROOT GATE AT THE FRAME END
     if (frame_low != frame_high) begin
@@ -1460,6 +1663,82 @@
                        gate_offsets[read], gate_answers[read], frame_low));
     if (!gate_read_at(frame_low) || !gate_read_at(frame_low + 1))
       fail("no table read at the frame end and one cycle after it");
+
+    // IRQ AT THE FRAME ENDS
+    // FRAME_DONE is set at edge F and irq follows at the second pclk edge. A frame that also set HOP_BLOCKED
+    // with its enable is left out, because that bit may come earlier in the hop step.
+    for (int frame = 0; frame < window_count; frame++) begin
+      if (frame_rise_ps[frame] < 0 || blocked[frame])
+        continue;
+      rises++;
+      if (frame_rise_ps[frame] != pclk_after(window_last_ps[frame] + longint'(frame_low) * clk_step, 2))
+        fail($sformatf("irq rose %0d ps after the end of frame %0d, expected at the second pclk edge after it",
+                       frame_rise_ps[frame] - (window_last_ps[frame] + longint'(frame_low) * clk_step), frame));
+    end
+    $display("irq rose at the second pclk edge after %0d frame ends, %0d FRAME_DONE clears at a frame end", rises,
+             same_cycle_clears);
+    if (rises == 0 || same_cycle_clears == 0)
+      fail("no irq rise timed at a frame end, or no FRAME_DONE clear at one");
+  endtask
+
+  // FRAME_DONE AFTER EACH FRAME END
+  // Waits for irq, checks that FRAMES and FRAME_DONE agree, and clears FRAME_DONE unless the next frame is to
+  // clear it at its own end. A clear at edge F must leave the bit set and irq high without a break; one after
+  // it clears the bit. HOP_BLOCKED is enabled until it is first seen, and is then disabled with the bit set.
+  task automatic serve_frame_done(input int frame, input int landed, input bit keep, inout longint served_ps,
+                                  inout int served_changes, output bit blocked);
+    logic [31:0] status;
+    logic [31:0] frames;
+    longint      limit = cycle + 20000;
+    bit          expect_done = landed != 2;
+
+    blocked              = 1'b0;
+    frame_rise_ps[frame] = -1;
+    if (expect_done) begin
+      while (irq !== 1'b1 && cycle < limit)
+        @(negedge pclk);
+      if (irq !== 1'b1) begin
+        fail($sformatf("irq did not rise after frame %0d ended", frame));
+        return;
+      end
+    end
+    do
+      read_register(FRAMES, frames);
+    while (frames == 32'(frame) && cycle < limit);
+    read_register(STATUS, status);
+    if (frames != 32'(frame + 1))
+      fail($sformatf("FRAMES %0d after frame %0d ended", frames, frame));
+    if (status[FRAME_DONE] != expect_done)
+      fail($sformatf("frame %0d: FRAME_DONE %b with FRAMES %0d after %s", frame, status[FRAME_DONE], frames,
+                     landed == 1 ? "a clear at edge F" : landed == 2 ? "a clear after edge F" : "the frame end"));
+    if (irq !== irq_expected(status))
+      fail($sformatf("frame %0d: irq %b with STATUS %h and IRQ_ENABLE %h", frame, irq, status, irq_enable_shadow));
+    if (landed == 1 && irq_changes != served_changes)
+      fail($sformatf("irq moved around the FRAME_DONE clear at the end of frame %0d", frame));
+    else if (landed == 0 && irq_rise_ps > served_ps)
+      frame_rise_ps[frame] = irq_rise_ps;
+    else if (landed == 0)
+      fail($sformatf("irq high before frame %0d ended", frame));
+    blocked = status[HOP_BLOCKED] && irq_enable_shadow[HOP_BLOCKED];
+
+    if (!keep && status[FRAME_DONE]) begin
+      irq_write(STATUS, 32'h1 << FRAME_DONE, blocked);
+      frames_cleared = frame + 1;
+    end
+    if (landed == 2)
+      frames_cleared = frame + 1;
+    if (blocked)
+      irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, keep);
+    served_ps      = now_ps();
+    served_changes = irq_changes;
+  endtask
+
+  // HOP_BLOCKED is still set at the end of the case, with its enable off since it was first seen.
+  task automatic check_hop_blocked_irq();
+    irq_write(IRQ_ENABLE, 32'h1 << HOP_BLOCKED, 1'b1);
+    irq_write(STATUS, 32'h1 << HOP_BLOCKED, 1'b0);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+    check_status_register(32'h0);
   endtask
 
   // LAST RESULT BEAT
@@ -1503,6 +1782,7 @@
 
   task automatic run_overflow();
     logic [31:0] status;
+    longint      stall_ps;
     int          dropped_windows = 0;
 
     check_info();
@@ -1527,15 +1807,28 @@
     read_register(STATUS, status);
     if (status[RESULT_OVERFLOW])
       fail("RESULT_OVERFLOW set with res_tready within the limit");
+    irq_write(IRQ_ENABLE, 32'h1 << RESULT_OVERFLOW, 1'b0);
 
     // LONG STALL
     // The stall starts in mid-window 1 and ends after window 2's first beat has been made, so window 1
-    // is cut short and window 2 is dropped whole.
+    // is cut short and window 2 is dropped whole. The first drop raises irq.
     wait (expected_window == 1 && packet_length >= 4 * receiver_beats);
     ready_mode = READY_STALL;
+    if (irq !== 1'b0)
+      fail("irq high before the first drop");
+    stall_ps = now_ps();
     wait (windows_sent >= 3);
     repeat (2000) @(posedge clk);
     ready_mode = READY_ALWAYS;
+    if (irq !== 1'b1 || irq_rise_ps < stall_ps)
+      fail("irq did not rise with the drops of a long stall");
+
+    // DISABLE AND ENABLE WITH THE BIT SET
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+    read_register(STATUS, status);
+    if (!status[RESULT_OVERFLOW])
+      fail("RESULT_OVERFLOW not set after a long stall");
+    irq_write(IRQ_ENABLE, 32'h1 << RESULT_OVERFLOW, 1'b1);
 
     // ENGINE CLOCK AFTER THE LAST BEAT
     check_last_beat(3, 0);
@@ -1563,10 +1856,11 @@
     // CLEAR
     write_register(DROPS, 32'h0);
     check_register(DROPS, 32'h0);
-    write_register(STATUS, 32'h1 << RESULT_OVERFLOW);
+    irq_write(STATUS, 32'h1 << RESULT_OVERFLOW, 1'b0);
     read_register(STATUS, status);
     if (status[RESULT_OVERFLOW])
       fail("RESULT_OVERFLOW not cleared by writing 1");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
 
     apply_final();
     check_case_end();
@@ -1576,6 +1870,7 @@
     logic [31:0] data;
     bit          error;
     bit          completed;
+    longint      fall;
     longint      rise;
     longint      access;
 
@@ -1583,10 +1878,14 @@
     check_info();
     apply_setup(1'b0);
     ready_mode = READY_GENTLE;
+    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
+    inject_strobe_beat = 14;
     start_samples();
 
     // RESET IN MID-FRAME AND MID-TRANSFER
+    // An injected strobe holds irq high until rst_n clears its bit and enable.
     wait (expected_window == 0 && packet_length >= 3 * receiver_beats);
+    check_strobe_irq();
     background_done = 1'b0;
     fork
       background_access(1'b1, THRESH + 13'd12, 32'h0001_2345);
@@ -1594,9 +1893,13 @@
     wait (apb_psel && apb_penable);
     repeat (3) @(negedge clk);
     rst_n = 1'b0;
+    fall  = now_ps();
     reset_monitor();
     shadow_reset_registers();
     wait (background_done);
+    if (irq !== 1'b0 || irq_fall_ps != pclk_after(fall, 2))
+      fail($sformatf("irq %b after rst_n, fell %0d ps after it, expected at the second pclk edge", irq,
+                     irq_fall_ps - fall));
     if (!background_completed || !background_error)
       fail("transfer cut short by rst_n ended without apb_pslverr");
     expect_refused(1'b0, CTRL, 32'h0);
@@ -1621,7 +1924,7 @@
 
     // STATE AFTER THE RESET
     // The source goes on sending the old frame, which must be ignored.
-    check_register(STATUS, 32'h0);
+    check_status_register(32'h0);
     check_register(DROPS, 32'h0);
     check_register(STALE, 32'h0);
     check_register(BLOCKED, 32'h0);
@@ -1656,9 +1959,14 @@
     check_info();
     apply_setup(1'b0);
     ready_mode = READY_GENTLE;
+    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
+    inject_strobe_beat = 14;
     start_samples();
     wait (expected_window == 0 && packet_length >= 2 * receiver_beats);
 
+    // An injected strobe holds irq high through every presetn below.
+    check_strobe_irq();
+
     // WRITE CUT SHORT, READ FIRST
     // The cut write puts back the baseline word's own value, so the results do not change.
     cut_word   = known_baseline(32'h0);
@@ -1666,6 +1974,7 @@
     pclk_reset_during(1'b1, cut_word, shadow_of(cut_word));
     apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
     check_presetn_start(probe_word);
+    check_presetn_irq();
     if (error || data !== shadow_of(probe_word))
       fail($sformatf("first read after presetn of %h gave %h (pslverr %b), expected %h",
                      probe_word, data, error, shadow_of(probe_word)));
@@ -1675,6 +1984,7 @@
     pclk_reset_during(1'b0, cut_word, 32'h0);
     apb_phases(1'b1, THRESH + 13'd60, threshold ^ 32'h00FF_00FF, data, error, completed);
     check_presetn_start(THRESH + 13'd60);
+    check_presetn_irq();
     if (error)
       fail("first write after presetn refused");
     check_register(THRESH + 13'd60, threshold ^ 32'h00FF_00FF);
@@ -1690,6 +2000,7 @@
       pclk_pulse_during(cut_word, 30.0 + 1.0 * (pulses % 3));
       apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
       check_presetn_start(probe_word);
+      check_presetn_irq();
       if (error || data !== shadow_of(probe_word))
         fail($sformatf("first read after presetn pulse %0d of %h gave %h (pslverr %b), expected %h",
                        pulses, probe_word, data, error, shadow_of(probe_word)));
@@ -1699,9 +2010,33 @@
              presetn_margin);
     check_register(cut_word, shadow_of(cut_word));
 
+    // BIT AND ENABLE KEPT
+    check_register(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME);
+    read_register(STATUS, data);
+    if (!data[STROBE_IN_FRAME])
+      fail($sformatf("STATUS %h after presetn pulses, STROBE_IN_FRAME lost", data));
+    irq_write(STATUS, 32'h1 << STROBE_IN_FRAME, 1'b0);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+
     wait_case_end();
     apply_final();
     check_case_end();
+
+    // FRAME_DONE KEPT
+    // With the frame ended, presetn cuts a STATUS read, and the first read finds FRAME_DONE still set.
+    irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, 1'b1);
+    pclk_reset_during(1'b0, STATUS, 32'h0);
+    apb_phases(1'b0, STATUS, 32'h0, data, error, completed);
+    check_presetn_irq();
+    if (error)
+      fail("first STATUS read after presetn refused");
+    else
+      check_status(data, 32'h0, "first STATUS read after presetn");
+    check_register(IRQ_ENABLE, 32'h1 << FRAME_DONE);
+    irq_write(STATUS, 32'h1 << FRAME_DONE, 1'b0);
+    frames_cleared = frames_started;
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+    check_status_register(32'h0);
   endtask
 
   task automatic run_apb_rules();
@@ -1719,8 +2054,18 @@
     check_reset_values();
     apply_setup(1'b0);
 
+    // INTERRUPT ENABLES
+    // Only bits 5:1 are stored. Nothing is set, so irq stays low with every enable.
+    irq_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
+    check_register(IRQ_ENABLE, 32'h0000_003E);
+    irq_write(IRQ_ENABLE, 32'hFFFF_FFC1, 1'b0);
+    check_register(IRQ_ENABLE, 32'h0);
+    irq_write(IRQ_ENABLE, 32'h0000_0015, 1'b0);
+    check_register(IRQ_ENABLE, 32'h0000_0014);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+
     // REFUSED IN IDLE
-    unmapped = '{13'h020, 13'h03C, 13'h0A0, 13'h0FC, FREQ + 13'(4 * bin_count), 13'h17C, 13'h7FC, 13'hC00, 13'hFFC};
+    unmapped = '{13'h024, 13'h03C, 13'h0A0, 13'h0FC, FREQ + 13'(4 * bin_count), 13'h17C, 13'h7FC, 13'hC00, 13'hFFC};
     foreach (unmapped[index]) begin
       expect_refused(1'b1, unmapped[index], 32'hA5A5_A5A5);
       expect_refused(1'b1, unmapped[index], 32'h5A5A_5A5A);
@@ -1788,14 +2133,16 @@
       timed_write(tone_word, shadow_of(tone_word));
       baseline_word = BASELINE + 13'(4 * (60 + round));
       timed_read(baseline_word, shadow_of(baseline_word));
-      timed_transfer(1'b1, 13'h020, 32'h0, saved, error);
+      timed_read(IRQ_ENABLE, shadow_of(IRQ_ENABLE));
+      timed_transfer(1'b1, 13'h024, 32'h0, saved, error);
       if (!error)
-        fail("write to 020 accepted, it must be refused");
+        fail("write to 024 accepted, it must be refused");
       repeat (round) @(negedge pclk);
     end
 
     // REFUSED DURING A FRAME
     // Each window starts one cycle later than its slot, so that the closes meet the pclk edges at every phase.
+    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
     ready_mode         = READY_GENTLE;
     inject_strobe_beat = 14;
     window_delay       = 1;
@@ -1827,16 +2174,24 @@
     write_register(THRESH + 13'd36, saved);
 
     // STATUS WRITE 1 TO CLEAR
-    // The bench raised smp_frame on a beat inside the frame, so STROBE_IN_FRAME is set.
+    // The bench raised smp_frame on a beat inside the frame, so STROBE_IN_FRAME is set, and its enable
+    // raises irq.
     wait (strobe_injected);
     repeat (10) @(negedge clk);
-    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
-    write_register(STATUS, 32'h0);
-    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
-    write_register(STATUS, 32'h1 << FRAME_ACTIVE);
-    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
-    write_register(STATUS, 32'h1 << STROBE_IN_FRAME);
-    check_register(STATUS, 32'h1 << FRAME_ACTIVE);
+    check_strobe_irq();
+    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
+    irq_write(STATUS, 32'h0, 1'b1);
+    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
+    irq_write(STATUS, 32'h1 << FRAME_ACTIVE, 1'b1);
+    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
+
+    // ENABLE WITH THE BIT SET
+    irq_write(IRQ_ENABLE, 32'h3E & ~(32'h1 << STROBE_IN_FRAME), 1'b0);
+    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
+    irq_write(IRQ_ENABLE, 32'h3E, 1'b1);
+    irq_write(STATUS, 32'h1 << STROBE_IN_FRAME, 1'b0);
+    check_status_register(32'h1 << FRAME_ACTIVE);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
     write_register(DROPS, 32'hFFFF_FFFF);
     check_register(DROPS, 32'h0);
     write_register(CTRL, 32'h1);
@@ -1884,7 +2239,8 @@
       return;
     end
     read_register(FRAMES, ended);
-    check_register(STATUS, 32'h0);
+    check_status_register(32'h0);
+    irq_write(IRQ_ENABLE, 32'h1 << SAMPLE_OVERRUN, 1'b0);
     ignore_results = 1'b1;
     @(negedge clk);
     for (int beat = 0; beat < 4 * vectors; beat++) begin
@@ -1896,16 +2252,38 @@
     smp_valid = 1'b0;
     smp_frame = 1'b0;
     smp_data  = '0;
+    frames_started++;
+
+    // The overrun is set while the blocks arrive, long before the frame ends.
+    repeat (3) @(negedge pclk);
+    if (irq !== 1'b1)
+      fail("irq low after a frame overran the sample buffer with SAMPLE_OVERRUN enabled");
     wait_frames_ended();
     repeat (100) @(posedge clk);
     ignore_results = 1'b0;
 
     read_register(STATUS, status);
-    if (status != 32'h1 << SAMPLE_OVERRUN)
-      fail($sformatf("STATUS %h after a frame that overran the sample buffer", status));
+    check_status(status, 32'h1 << SAMPLE_OVERRUN, "STATUS after a frame that overran the sample buffer");
     check_register(FRAMES, ended + 32'h1);
-    write_register(STATUS, 32'h1 << SAMPLE_OVERRUN);
-    check_register(STATUS, 32'h0);
+
+    // DISABLE, ENABLE AND CLEAR
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+    check_status_register(32'h1 << SAMPLE_OVERRUN);
+    irq_write(IRQ_ENABLE, 32'h1 << SAMPLE_OVERRUN, 1'b1);
+    irq_write(STATUS, 32'h1 << SAMPLE_OVERRUN, 1'b0);
+    check_status_register(32'h0);
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
+  endtask
+
+  // The injected strobe sets STROBE_IN_FRAME at the edge that takes it or soon after, and irq follows at the
+  // second pclk edge after that.
+  task automatic check_strobe_irq();
+    longint earliest = pclk_after(strobe_ps, 2);
+    if (irq !== 1'b1 || irq_rise_ps < earliest || irq_rise_ps > earliest + 2 * pclk_step)
+      fail($sformatf("irq %b, rose %0d ps after the injected strobe, expected from the second pclk edge after it",
+                     irq, irq_rise_ps - strobe_ps));
+    else
+      $display("irq rose %0d pclk edges after the injected strobe", (irq_rise_ps - earliest) / pclk_step + 2);
   endtask
 
   // BASELINE WAITS AGAINST THE CLOSES
diff -ruN a/tb/port_rules.sv b/tb/port_rules.sv
--- a/tb/port_rules.sv
+++ b/tb/port_rules.sv
@@ -19,6 +19,8 @@
   input  logic [31:0] apb_prdata,
   input  logic        apb_pready,
   input  logic        apb_pslverr,
+  input  logic        irq,
+  input  logic        irq_enabled,      // IRQ_ENABLE as last written is not 0, or a write to it is on the bus
 
   input  logic [7:0]  scan_out,
 
@@ -32,6 +34,7 @@
   logic        held = 1'b0;
   logic [63:0] held_data = '0;
   logic        held_last = 1'b0;
+  logic        irq_before = 1'b0;
 
   initial violations = 0;
 
@@ -69,16 +72,24 @@
   // PCLK DOMAIN
   always @(posedge pclk) begin
     if (armed) begin
-      if ($isunknown({apb_prdata, apb_pready, apb_pslverr}))
-        violation("unknown value on an APB output");
+      if ($isunknown({apb_prdata, apb_pready, apb_pslverr, irq}))
+        violation("unknown value on an APB output or irq");
 
       if (!presetn && apb_pready)
         violation("apb_pready during presetn");
 
+      if (!presetn && irq)
+        violation("irq during presetn");
+
+      if (irq && !irq_before && !irq_enabled)
+        violation("irq rose while IRQ_ENABLE is 0");
+
       if (!(apb_psel && apb_penable && apb_pready) && (apb_prdata != 32'd0 || apb_pslverr))
         violation($sformatf("apb_prdata %h apb_pslverr %b outside a transfer's last cycle",
                             apb_prdata, apb_pslverr));
     end
+
+    irq_before = irq;
   end
 
 endmodule
diff -ruN a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -31,6 +31,7 @@
   logic [31:0] apb_prdata;
   logic        apb_pready;
   logic        apb_pslverr;
+  logic        irq;
   logic        hop_valid;
   logic [3:0]  hop_tone;
   logic [9:0]  hop_freq;
@@ -74,6 +75,7 @@
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
+    .irq         (irq),
     .scan_en     (1'b0),
     .scan_mode   (1'b0),
     .scan_in     (8'h0),
@@ -94,9 +96,9 @@
                      hop_valid, res_tvalid, res_tlast, scan_out));
 
   always @(negedge pclk)
-    if (armed && $isunknown({apb_pready, apb_pslverr, scan_out[7]}))
-      fail($sformatf("unknown output: apb_pready %b apb_pslverr %b scan_out[7] %b",
-                     apb_pready, apb_pslverr, scan_out[7]));
+    if (armed && $isunknown({apb_pready, apb_pslverr, irq, scan_out[7]}))
+      fail($sformatf("unknown output: apb_pready %b apb_pslverr %b irq %b scan_out[7] %b",
+                     apb_pready, apb_pslverr, irq, scan_out[7]));
 
   // During its domain's reset an output must also be low.
   always @(negedge clk)
@@ -104,8 +106,8 @@
       fail("hop_valid or res_tvalid is not low in reset");
 
   always @(negedge pclk)
-    if (armed && !presetn && apb_pready !== 1'b0)
-      fail("apb_pready is not low in reset");
+    if (armed && !presetn && (apb_pready !== 1'b0 || irq !== 1'b0))
+      fail("apb_pready or irq is not low in reset");
 
   // REGISTER READS
   task automatic check_read(input logic [12:0] address, input logic [31:0] expected);
