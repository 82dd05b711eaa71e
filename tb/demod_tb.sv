module demod_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILE LIMITS
  localparam int SETUP_DEPTH  = 4096;
  localparam int BEAT_DEPTH   = 131072;
  localparam int RESULT_DEPTH = 65536;
  localparam int HOP_DEPTH    = 1024;
  localparam int FINAL_DEPTH  = 1024;
  localparam int WINDOW_DEPTH = 2048;
  localparam int PACKET_DEPTH = 256;
  localparam int OUTCOMES     = 3;
  localparam int BURST_DEPTH  = 1024;
  localparam int CLOSE_DEPTH  = 1024;

  // ITEM KINDS
  localparam logic [7:0] WRITE         = 8'h01;
  localparam logic [7:0] READ          = 8'h02;
  localparam logic [7:0] WRITE_REFUSED = 8'h03;
  localparam logic [7:0] READ_REFUSED  = 8'h04;
  localparam logic [3:0] IDLE          = 4'h1;
  localparam logic [3:0] PAUSE         = 4'h2;

  // REGISTER MAP
  localparam logic [12:0] CTRL     = 13'h000;
  localparam logic [12:0] CONFIG   = 13'h004;
  localparam logic [12:0] STATUS   = 13'h008;
  localparam logic [12:0] DROPS    = 13'h00C;
  localparam logic [12:0] STALE    = 13'h010;
  localparam logic [12:0] BLOCKED  = 13'h014;
  localparam logic [12:0] FRAMES   = 13'h018;
  localparam logic [12:0] INFO     = 13'h01C;
  localparam logic [12:0] IRQ_ENABLE = 13'h020;
  localparam logic [12:0] THRESH   = 13'h040;
  localparam logic [12:0] SCHED    = 13'h080;
  localparam logic [12:0] FREQ     = 13'h100;
  localparam logic [12:0] BASELINE = 13'h800;
  localparam logic [12:0] TONE     = 13'h1000;

  // STATUS BITS
  localparam int FRAME_ACTIVE    = 0;
  localparam int RESULT_OVERFLOW = 1;
  localparam int HOP_BLOCKED     = 2;
  localparam int STROBE_IN_FRAME = 3;
  localparam int SAMPLE_OVERRUN  = 4;
  localparam int FRAME_DONE      = 5;

  // WINDOW OUTCOMES
  localparam byte PENDING = 0;
  localparam byte FULL    = 1;
  localparam byte DAMAGED = 2;
  localparam byte DROPPED = 3;
  localparam byte WRONG   = 4;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_GENTLE = 1;
  localparam int READY_RULE   = 2;
  localparam int READY_STALL  = 3;
  localparam int READY_DRAIN  = 4;
  localparam int READY_PULSE  = 5;

  localparam int VECTOR_CYCLES = 144;
  localparam int ANSWER_REGISTER = 4;         // clk edges from a request seen to its answer, engine clock stopped
  localparam int ANSWER_MEMORY   = 8;
  localparam int BEAT_CLOCK_EDGES = 3;        // engine clock edges after a beat that starts no frame
  localparam int BASELINE_WAIT   = 16;        // clk cycles that a close holds the baseline memory
  localparam int STATUS_EDGES    = 3;         // clk edges from a beat taken to the status bit it sets
  localparam int TONE_CYCLES     = 4;         // hop step cycles for each drive tone
  localparam int REPORT_LIMIT  = 30;
  localparam real PCLK_PERIOD  = 20.833;
  localparam real PCLK_OFFSET  = 5.3;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [39:0] smp_data = '0;
  logic        hop_valid;
  logic [3:0]  hop_tone;
  logic [9:0]  hop_freq;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        irq;

  // RUN STATE
  string       test_name = "";
  string       case_name = "";
  string       later_cases = "";              // cases still to run, joined by +
  real         clk_period = 6.944;
  longint      cycle = 0;
  int          errors = 0;
  int          violations;
  logic        armed = 1'b0;
  longint      watchdog_cycles = 0;

  // CASE DATA
  logic [31:0] counts [0:7];
  logic [63:0] setup_items [0:SETUP_DEPTH-1];
  logic [47:0] beat_items [0:BEAT_DEPTH-1];
  logic [63:0] expected_results [0:RESULT_DEPTH-1];
  logic [15:0] expected_hops [0:HOP_DEPTH-1];
  logic [63:0] final_items [0:FINAL_DEPTH-1];
  logic [63:0] outcome_results [0:OUTCOMES*PACKET_DEPTH-1];   // second frame of hop_edge, by exchanges used
  int          setup_count = 0;
  int          setup_first = 0;               // setup items applied before the stream, the rest at its pauses
  int          beat_count = 0;
  int          result_count = 0;
  int          hop_count = 0;
  int          final_count = 0;
  int          bin_count = 0;
  int          receiver_beats = 0;            // P, result beats per receiver and window
  int          window_count = 0;
  int          window_beats = 0;

  // REGISTER SHADOW
  logic [31:0] shadow [0:2047];
  bit          shadow_known [0:2047];

  // SAMPLE SOURCE
  int          pause_items = 0;               // setup items that the stream waits for
  int          pause_next = 0;                // the first of them
  int          window_slots [0:WINDOW_DEPTH-1];
  bit          samples_abort = 1'b0;
  bit          samples_done = 1'b0;
  int          frames_started = 0;
  int          items_sent = 0;
  int          windows_sent = 0;
  longint      window_last_sample [0:WINDOW_DEPTH-1];
  longint      window_last_ps [0:WINDOW_DEPTH-1];   // clk edge that takes each window's last beat
  int          frame_aim = -1;                // offset in clk cycles from the next frame's last beat to be probed
  int          ahead_block = -1;              // block of each frame sent back to back after the block before it
  int          window_delay = 0;              // cycles added before each window after a frame's first
  int          inject_strobe_beat = -1;
  longint      strobe_at_ps = -1;             // a strobe is also put on the beat that this clk edge takes
  longint      vector_ps = -1;                // clk edge that takes the first beat of the latest vector
  bit          strobe_injected = 1'b0;
  int          beat_limit = 0;
  int          edge_item = -1;                // first beat item of the later frame
  longint      edge_delay = -1;               // its cycle after the earlier frame's last beat
  longint      edge_cycle = -1;
  longint      earlier_end = -1;

  // RESULT MONITOR
  bit          allow_drops = 1'b0;
  bit          ignore_results = 1'b0;         // results of a frame that overran the sample buffer
  logic [63:0] packet [0:PACKET_DEPTH-1];
  longint      packet_taken [0:PACKET_DEPTH-1];   // clk edge at which each beat of the packet was taken
  int          profile_window = -1;
  longint      profile_taken [0:PACKET_DEPTH-1];  // its beats' edges, from its last sample beat
  int          packet_length = 0;
  int          expected_window = 0;
  longint      received_beats = 0;
  byte         window_outcome [0:WINDOW_DEPTH-1];
  int          window_received [0:WINDOW_DEPTH-1];
  longint      worst_latency = 0;
  int          hop_index = 0;
  longint      hop_cycle [0:HOP_DEPTH-1];
  longint      burst_start [0:BURST_DEPTH-1]; // clk edge at which each receiver's first result beat is offered
  int          burst_count = 0;
  bit          beat_offered = 1'b0;           // the beat on the stream was offered at an earlier edge
  longint      beat_taken_ps = -1;            // clk edge at which the last result beat was taken

  // STREAM CONSUMER
  int          ready_mode = READY_ALWAYS;
  int          ready_count = 0;
  int          rule_period = 32;
  longint      pulse_edge = -1;               // the one rising clk edge at which a pulse takes a beat

  // BACKGROUND TRANSFER
  bit          apb_abort = 1'b0;
  longint      presetn_rise_ps = 0;
  longint      presetn_margin = -1;           // least pclk cycles between a first transfer and its earliest edge
  longint      presetn_widest = 0;            // most of them
  bit          background_done = 1'b0;
  bit          background_completed = 1'b0;
  bit          background_error = 1'b0;
  logic [31:0] background_data = '0;
  longint      pulse_rise_ps = -1;            // rise of a forked rst_n pulse, -1 until it rises

  // TRANSFER TIMING
  longint      clk_origin = -1;               // first rising clk edge, in ps
  longint      clk_step = 0;
  longint      pclk_origin = -1;
  longint      pclk_step = 0;
  longint      apb_start_ps = 0;              // first pclk edge at which the slave can start a transfer
  longint      gate_last_ps = -1;             // last clk edge that known activity lets through the root gate
  longint      apb_done_ps = 0;               // pclk edge at which the last transfer completed
  int          timed_transfers = 0;
  bit          engine_running = 1'b0;         // a frame holds the root gate open
  longint      timed_seen_ps = 0;             // edge C of the last timed transfer
  bit          timed_late = 1'b0;             // it completed later than it would have without waiting

  // BASELINE ACCESSES DURING CLOSES
  localparam int CLOSE_SPAN = 16;             // clk cycles either side of a receiver's first result beat
  longint      close_seen [0:CLOSE_DEPTH-1];  // edge C of each access
  bit          close_waited [0:CLOSE_DEPTH-1];
  int          close_count = 0;
  bit          close_sampled [0:2*CLOSE_SPAN];

  // READS AT FRAME ENDS
  localparam int FRAME_SPAN = 20000;
  int          frame_low = 0;                 // the hop step ends between these offsets from the last beat
  int          frame_high = FRAME_SPAN;
  int          gate_offsets [0:WINDOW_DEPTH-1];
  int          gate_answers [0:WINDOW_DEPTH-1];
  int          gate_reads = 0;
  int          refused_last = -1;             // latest offset at which a read found the frame running

  // INTERRUPT
  logic [31:0] irq_enable_shadow = '0;
  logic        irq_enabled;                   // for the port rules
  int          frames_cleared = 0;            // frames ended at the last FRAME_DONE clear
  longint      irq_rise_ps = -1;
  longint      irq_fall_ps = -1;
  int          irq_changes = 0;
  logic        irq_at_done = 1'b0;            // irq at the pclk edge at which the last transfer completed
  longint      strobe_ps = -1;                // clk edge that takes the last strobe inside a frame
  longint      presetn_fall_ps = -1;
  logic        irq_before_presetn = 1'b0;
  longint      frame_rise_ps [0:WINDOW_DEPTH-1];  // irq rise after each frame end, -1 if irq was high already
  int          same_cycle_clears = 0;         // FRAME_DONE clears answered at the edge of a frame end
  int          blocked_tone [0:WINDOW_DEPTH-1];   // lowest tone that a frame blocked with HOP_BLOCKED enabled
  logic [15:0] blocked_seen = '0;             // BLOCKED bits read so far
  bit          blocked_cleared = 1'b0;        // HOP_BLOCKED cleared after its first rise, its enable off
  int          unenabled_frame = -1;          // the frame that then set HOP_BLOCKED again

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid. Its period is not exactly three clk periods, so the phase between the
  // clocks drifts through a whole clk period in every run.
  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CLOCK EDGES
  // Both clocks are strictly periodic, so every rising edge follows from the first two. Times are in ps.
  // $realtime is copied before scaling, because the simulator drops its fraction inside an expression.
  function automatic longint now_ps();
    real at = $realtime;
    return longint'(at * 1000.0);
  endfunction

  always @(posedge clk) begin
    if (clk_origin < 0)
      clk_origin = now_ps();
    else if (clk_step == 0)
      clk_step = now_ps() - clk_origin;
  end

  always @(posedge pclk) begin
    if (pclk_origin < 0)
      pclk_origin = now_ps();
    else if (pclk_step == 0)
      pclk_step = now_ps() - pclk_origin;
  end

  // The count-th rising edge after the given time. An edge at that very time does not count, as a flip-flop
  // on it still takes the old value.
  function automatic longint edge_after(input longint origin, input longint step, input longint at, input int count);
    longint index = at < origin ? 0 : (at - origin) / step + 1;
    return origin + (index + longint'(count) - 1) * step;
  endfunction

  function automatic longint clk_after(input longint at, input int count);
    return edge_after(clk_origin, clk_step, at, count);
  endfunction

  function automatic longint pclk_after(input longint at, input int count);
    return edge_after(pclk_origin, pclk_step, at, count);
  endfunction

  // Waits on edges rather than for a time, so that the caller never runs ahead of an edge at that time.
  task automatic wait_clk_fall(input longint at);
    while (now_ps() < at)
      @(negedge clk);
  endtask

  task automatic wait_pclk_fall(input longint at);
    while (now_ps() < at)
      @(negedge pclk);
  endtask

  // DESIGN
  demod dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_frame   (smp_frame),
    .smp_data    (smp_data),
    .hop_valid   (hop_valid),
    .hop_tone    (hop_tone),
    .hop_freq    (hop_freq),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .irq         (irq)
  );

  port_rules rules (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .armed       (armed),
    .hop_valid   (hop_valid),
    .hop_tone    (hop_tone),
    .hop_freq    (hop_freq),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .irq_enabled (irq_enabled),
    .scan_out    (scan_out),
    .violations  (violations)
  );

  // INTERRUPT MONITOR
  assign irq_enabled = irq_enable_shadow != '0 || (apb_psel && apb_pwrite && apb_paddr == IRQ_ENABLE);

  always @(irq) begin
    if (irq === 1'b1)
      irq_rise_ps = now_ps();
    else if (irq === 1'b0)
      irq_fall_ps = now_ps();
    irq_changes++;
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("windows %0d of %0d, result beats %0d, hop beats %0d of %0d, cycles %0d",
             expected_window, window_count, received_beats, hop_index, hop_count, cycle);
    if (errors == 0 && violations == 0)
      $display("BENCH PASS");
    else begin
      $display("errors %0d, port rule violations %0d", errors, violations);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d beat items sent, windows %0d of %0d, hops %0d of %0d",
                   cycle, items_sent, beat_count, expected_window, window_count, hop_index, hop_count));
    finish_run();
  end

  // CASE FILES
  function automatic int item_total(input int position, input int depth, input string file);
    if (counts[position] > depth) begin
      fail($sformatf("%s holds %0d items, the bench takes %0d", file, counts[position], depth));
      return depth;
    end
    return int'(counts[position]);
  endfunction

  task automatic load_case();
    string folder = "tests/cases";

    if ($value$plusargs("case_dir=%s", folder))
      $display("cases from %s", folder);
    folder = {folder, "/", case_name};

    for (int index = 0; index < 8; index++)
      counts[index] = '0;
    $readmemh({folder, "/counts.mem"}, counts);
    $readmemh({folder, "/setup.mem"}, setup_items);
    $readmemh({folder, "/beats.mem"}, beat_items);
    $readmemh({folder, "/results.mem"}, expected_results);
    $readmemh({folder, "/hops.mem"}, expected_hops);
    $readmemh({folder, "/final.mem"}, final_items);

    setup_count    = item_total(0, SETUP_DEPTH, "setup.mem");
    beat_count     = item_total(1, BEAT_DEPTH, "beats.mem");
    result_count   = item_total(2, RESULT_DEPTH, "results.mem");
    hop_count      = item_total(3, HOP_DEPTH, "hops.mem");
    final_count    = item_total(4, FINAL_DEPTH, "final.mem");
    bin_count      = int'(counts[5]);
    receiver_beats = int'(counts[6]);
    window_count   = int'(counts[7]);
    window_beats   = 16 * receiver_beats;

    setup_first = setup_count;
    for (int index = 0; index < beat_count; index++)
      if (beat_items[index][47:44] == PAUSE)
        setup_first -= int'(beat_items[index][31:0]);
    pause_next = setup_first;
    if (setup_first < 0)
      fail($sformatf("case %s: its pauses hold more than the %0d setup items", case_name, setup_count));

    if (bin_count < 24 || bin_count > 30 || receiver_beats != (bin_count + 1) / 2)
      fail($sformatf("case %s: BINS %0d and P %0d do not agree", case_name, bin_count, receiver_beats));
    else if (window_count * window_beats != result_count || window_count > WINDOW_DEPTH)
      fail($sformatf("case %s: %0d result beats do not make %0d windows", case_name, result_count, window_count));

    if (test_name == "hop_edge" && errors == 0) begin
      $readmemh({folder, "/results_none.mem"}, outcome_results, 0, window_beats - 1);
      $readmemh({folder, "/results_first.mem"}, outcome_results, PACKET_DEPTH, PACKET_DEPTH + window_beats - 1);
      $readmemh({folder, "/results_both.mem"}, outcome_results, 2 * PACKET_DEPTH, 2 * PACKET_DEPTH + window_beats - 1);
    end
  endtask

  // The watchdog allows three times the stream's length and the case's register traffic.
  task automatic arm_watchdog(input int passes, input int extra_transfers);
    longint stream_cycles = 0;
    int     transfers = setup_count + final_count + extra_transfers;
    longint register_cycles = 0;

    for (int index = 0; index < beat_count; index++) begin
      if (beat_items[index][47:44] == IDLE)
        stream_cycles += longint'(beat_items[index][31:0]);
      else
        stream_cycles += 36;
    end
    register_cycles = 60 * longint'(transfers);
    watchdog_cycles = cycle + 3 * (passes * (stream_cycles + 20000) + register_cycles) + 50000;
  endtask

  // REGISTER SHADOW
  function automatic logic [31:0] stored_bits(input logic [12:0] address);
    if (address == CTRL)
      return 32'h0000_0001;
    if (address == CONFIG)
      return 32'h0007_0FF7;
    if (address == IRQ_ENABLE)
      return 32'h0000_003E;
    if (address >= THRESH && address < THRESH + 64)
      return 32'hFFFF_FFFF;
    if (address >= SCHED && address < SCHED + 32)
      return 32'h9F9F_9F9F;
    if (address >= FREQ && int'(address) < int'(FREQ) + 4 * bin_count)
      return 32'h0000_03FF;
    if (address >= BASELINE && address < BASELINE + 1024)
      return 32'hFFFF_FFFF;
    if (address >= TONE)
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic void shadow_write(input logic [12:0] address, input logic [31:0] data);
    if (stored_bits(address) != 32'h0) begin
      shadow[address[12:2]]       = data & stored_bits(address);
      shadow_known[address[12:2]] = 1'b1;
    end
    if (address == IRQ_ENABLE)
      irq_enable_shadow = data & stored_bits(address);
  endfunction

  function automatic void shadow_reset_registers();
    for (int word = 0; word < 512; word++) begin
      shadow[word]       = '0;
      shadow_known[word] = stored_bits(13'(4 * word)) != 32'h0;
    end
    for (int tone = 0; tone < 16; tone++)
      shadow[int'(THRESH) / 4 + tone] = 32'hFFFF_FFFF;
    irq_enable_shadow = '0;
  endfunction

  function automatic logic [31:0] shadow_of(input logic [12:0] address);
    return shadow[address[12:2]];
  endfunction

  function automatic int config_field(input int low, input int width);
    return int'((shadow_of(CONFIG) >> low) & ((32'd1 << width) - 1));
  endfunction

  // TRANSFER MODEL
  // The slave starts a transfer at the first pclk edge of its access phase, and the clk side sees the request
  // at the second clk edge after that. The answer follows a fixed number of clk edges later, one fewer if the
  // root gate is still open, and apb_pready is high from the third pclk edge after the answer. The clk side
  // then drops its acknowledge three clk edges after apb_pready rises, and the slave can start the next
  // transfer at the fourth pclk edge after that.
  function automatic longint answer_edge(input longint start, input int edges);
    longint seen = clk_after(start, 2);
    if (engine_running || clk_after(seen, 1) <= gate_last_ps)
      edges--;
    return clk_after(seen, edges);
  endfunction

  function automatic longint completion_edge(input longint answer);
    return pclk_after(answer, 4);
  endfunction

  function automatic void transfer_done(input longint done);
    longint raised = done - pclk_step;
    apb_done_ps  = done;
    apb_start_ps = pclk_after(clk_after(raised, 3), 4);
    if (clk_after(raised, 4) > gate_last_ps)
      gate_last_ps = clk_after(raised, 4);
  endfunction

  // APB MASTER
  // Called at a falling pclk edge. An abort ends the wait for apb_pready and leaves the bus to the caller.
  task automatic apb_phases(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;

    completed = 1'b0;
    read_data = '0;
    error     = 1'b0;
    while (!completed) begin
      @(posedge pclk);
      if (apb_abort)
        return;
      if (apb_pready) begin
        completed = 1'b1;
        read_data   = apb_prdata;
        error       = apb_pslverr;
        irq_at_done = irq;
        transfer_done(now_ps());
      end
    end

    @(negedge pclk);
    apb_bus_idle();
  endtask

  function automatic void apb_bus_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endfunction

  task automatic apb_chain(input bit write [16], input logic [12:0] address [16], input logic [31:0] data [16],
                           output logic [31:0] read_data [16], output bit error [16]);
    @(negedge pclk);
    for (int index = 0; index < 16; index++) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write[index];
      apb_paddr   = address[index];
      apb_pwdata  = write[index] ? data[index] : 32'h0;
      @(negedge pclk);
      apb_penable = 1'b1;
      do
        @(posedge pclk);
      while (!apb_pready);
      read_data[index] = apb_prdata;
      error[index]     = apb_pslverr;
      @(negedge pclk);
    end
    apb_bus_idle();
  endtask

  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit completed;
    @(negedge pclk);
    apb_phases(write, address, data, read_data, error, completed);
  endtask

  // Called at a falling pclk edge, while the slave holds no other transfer. The transfer must complete at
  // the pclk edge that the model gives, or up to the given number of clk cycles of waiting later.
  task automatic timed_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, input int wait_limit = 0);
    longint start = pclk_after(now_ps(), 2);
    longint expected;
    longint latest;
    bit     completed;
    int     edges = ANSWER_REGISTER;

    if (address >= TONE || (address >= BASELINE && address < BASELINE + 1024))
      edges = ANSWER_MEMORY;
    if (start < apb_start_ps)
      start = apb_start_ps;
    expected = completion_edge(answer_edge(start, edges));
    latest   = completion_edge(answer_edge(start, edges + wait_limit));
    apb_phases(write, address, data, read_data, error, completed);
    timed_seen_ps = clk_after(start, 2);
    timed_late    = apb_done_ps > expected;
    if (apb_done_ps < expected || apb_done_ps > latest)
      fail($sformatf("%s %h completed at %0d ps, %0d pclk cycles after the specified edge",
                     write ? string'("write to") : string'("read of"), address, apb_done_ps,
                     (apb_done_ps - (apb_done_ps < expected ? expected : latest)) / pclk_step));
    timed_transfers++;
  endtask

  task automatic timed_read(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    timed_transfer(1'b0, address, 32'h0, data, error);
    if (error || data !== expected)
      fail($sformatf("timed read of %h gave %h (pslverr %b), expected %h", address, data, error, expected));
  endtask

  task automatic timed_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    timed_transfer(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("timed write %h to %h refused", data, address));
    else
      shadow_write(address, data);
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write %h to %h refused", data, address));
    else
      shadow_write(address, data);
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic check_register(input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic expect_refused(input bit write, input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s %h accepted, it must be refused", write ? "write to" : "read of", address));
  endtask

  // STATUS AGAINST RELEASED DATA
  // The case data and the older expectations know no FRAME_DONE, so a STATUS read is compared with them in
  // bits 4:0 only. Bit 5 must be set once FRAMES has counted a frame since the last FRAME_DONE clear or clk
  // reset. Frames counted are taken as frames started less one that the read shows running, which holds
  // wherever the bench compares STATUS, as no frame ends around those reads.
  function automatic logic [31:0] status_expected(input logic [31:0] status, input logic [31:0] released);
    bit done = frames_started - int'(status[FRAME_ACTIVE]) > frames_cleared;
    return (released & 32'h1F) | (32'(done) << FRAME_DONE);
  endfunction

  function automatic bit irq_expected(input logic [31:0] status);
    return |(status[FRAME_DONE:RESULT_OVERFLOW] & irq_enable_shadow[FRAME_DONE:RESULT_OVERFLOW]);
  endfunction

  function automatic void check_status(input logic [31:0] status, input logic [31:0] released, input string source);
    logic [31:0] expected = status_expected(status, released);
    if (status !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", source, status, expected));
    else if (presetn && irq !== irq_expected(status))
      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", source, irq, status, irq_enable_shadow));
  endfunction

  task automatic check_status_register(input logic [31:0] released);
    logic [31:0] status;
    read_register(STATUS, status);
    check_status(status, released, "STATUS read");
  endtask

  // A STATUS clear or an IRQ_ENABLE write. irq must follow it at the second pclk edge after the answer, two
  // edges before the transfer completes, and must not move at all if the expected level is the old one.
  task automatic irq_write(input logic [12:0] address, input logic [31:0] data, input bit expected,
                           input bit timed = 1'b0);
    logic [31:0] read_data;
    bit          error;
    logic        level = irq;
    int          changes = irq_changes;
    longint      moved;

    if (timed)
      timed_transfer(1'b1, address, data, read_data, error);
    else
      apb_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write %h to %h refused", data, address));
      return;
    end
    shadow_write(address, data);
    moved = expected ? irq_rise_ps : irq_fall_ps;
    if (irq_at_done !== expected)
      fail($sformatf("irq %b at the edge at which the write of %h to %h completed, expected %b", irq_at_done, data,
                     address, expected));
    else if (level !== expected && (irq_changes != changes + 1 || moved != apb_done_ps - 2 * pclk_step))
      fail($sformatf("write of %h to %h: irq moved %0d times, last at %0d pclk edges before completion, expected once at 2",
                     data, address, irq_changes - changes, (apb_done_ps - moved) / pclk_step));
    else if (level === expected && irq_changes != changes)
      fail($sformatf("write of %h to %h moved irq, which must stay %b", data, address, expected));
  endtask

  task automatic apply_item(input logic [63:0] item, input string file, input int index);
    logic [7:0]  kind = item[63:56];
    logic [12:0] address = item[44:32];
    logic [31:0] data = item[31:0];
    logic [31:0] read_data;
    bit error;

    if (kind == WRITE || kind == WRITE_REFUSED)
      apb_access(1'b1, address, data, read_data, error);
    else
      apb_access(1'b0, address, 32'h0, read_data, error);

    case (kind)
      WRITE:
        if (error)
          fail($sformatf("%s item %0d: write %h to %h refused", file, index, data, address));
        else
          shadow_write(address, data);
      READ:
        if (address == STATUS && !error)
          check_status(read_data, data, $sformatf("%s item %0d", file, index));
        else if (error || read_data !== data)
          fail($sformatf("%s item %0d: read of %h gave %h (pslverr %b), expected %h",
                         file, index, address, read_data, error, data));
      WRITE_REFUSED, READ_REFUSED:
        // Released cases refuse IRQ_ENABLE as unmapped. It must now be taken like any register.
        if (address == IRQ_ENABLE) begin
          if (error)
            fail($sformatf("%s item %0d: access to IRQ_ENABLE refused", file, index));
          else if (kind == WRITE_REFUSED)
            shadow_write(address, data);
          else if (read_data !== shadow_of(IRQ_ENABLE))
            fail($sformatf("%s item %0d: IRQ_ENABLE read %h, expected %h", file, index, read_data,
                           shadow_of(IRQ_ENABLE)));
        end else if (!error)
          fail($sformatf("%s item %0d: access to %h accepted, it must be refused", file, index, address));
      default:
        fail($sformatf("%s item %0d: unknown kind %h", file, index, kind));
    endcase
  endtask

  // A table or baseline word that already holds the value of a write can be left as it is, because the
  // tables and baselines are not reset.
  function automatic bit already_stored(input logic [63:0] item);
    logic [12:0] address = item[44:32];
    return item[63:56] == WRITE && address >= BASELINE && shadow_known[address[12:2]]
        && shadow_of(address) == (item[31:0] & stored_bits(address));
  endfunction

  task automatic apply_setup(input bit registers_only, input bit skip_stored = 1'b0);
    for (int index = 0; index < setup_first; index++)
      if ((!registers_only || setup_items[index][44:32] < BASELINE)
          && !(skip_stored && already_stored(setup_items[index])))
        apply_item(setup_items[index], "setup.mem", index);
  endtask

  task automatic apply_final();
    for (int index = 0; index < final_count; index++)
      apply_item(final_items[index], "final.mem", index);
  endtask

  task automatic check_info();
    check_register(INFO, 32'(bin_count));
  endtask

  task automatic check_shadow_registers();
    check_register(CTRL, shadow_of(CTRL));
    check_register(CONFIG, shadow_of(CONFIG));
    check_register(IRQ_ENABLE, shadow_of(IRQ_ENABLE));
    for (int tone = 0; tone < 16; tone++)
      check_register(THRESH + 13'(4 * tone), shadow_of(THRESH + 13'(4 * tone)));
    for (int slot = 0; slot < 8; slot++)
      check_register(SCHED + 13'(4 * slot), shadow_of(SCHED + 13'(4 * slot)));
    for (int bin = 0; bin < bin_count; bin++)
      check_register(FREQ + 13'(4 * bin), shadow_of(FREQ + 13'(4 * bin)));
  endtask

  task automatic check_reset_values();
    shadow_reset_registers();
    check_status_register(32'h0);
    check_register(DROPS, 32'h0);
    check_register(STALE, 32'h0);
    check_register(BLOCKED, 32'h0);
    check_register(FRAMES, 32'h0);
    check_info();
    check_shadow_registers();
  endtask

  // Reads back every table word with a known value, or every step-th of them.
  task automatic check_tables(input int step);
    int seen = 0;
    for (int word = int'(BASELINE) / 4; word < 2048; word++) begin
      if (shadow_known[word]) begin
        if (seen % step == 0)
          check_register(13'(4 * word), shadow[word]);
        seen++;
      end
    end
  endtask

  task automatic wait_frames_ended();
    logic [31:0] status;
    forever begin
      read_register(STATUS, status);
      if (!status[FRAME_ACTIVE])
        break;
      repeat (50) @(posedge pclk);
    end
  endtask

  // RESETS
  // In test mode both resets reach the flip-flops without their synchronizers, and the outputs are low
  // while they are held.
  task automatic test_mode_reset();
    scan_mode = 1'b1;
    repeat (2) @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    if (hop_valid !== 1'b0 || res_tvalid !== 1'b0 || apb_pready !== 1'b0)
      fail($sformatf("hop_valid %b res_tvalid %b apb_pready %b during a reset in test mode", hop_valid, res_tvalid,
                     apb_pready));
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    scan_mode = 1'b0;
  endtask

  // Both resets start high and then fall, so that every asynchronous reset sees an edge, also behind
  // a reset synchronizer and a closed clock gate.
  task automatic reset_both();
    repeat (4) @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
    armed = 1'b1;
    shadow_reset_registers();
  endtask

  // SAMPLE SOURCE
  // Sends every vector's four beats back to back at the start of its 144-cycle slot and follows the
  // frames as the design should, to know when each window's last beat is taken. The vectors of block
  // ahead_block follow each other without a gap, so that the source runs one block ahead of the engine,
  // and the later blocks keep their slots.
  task automatic drive_samples();
    longint      slot_start;
    int          vector_beat = 0;
    bit          collecting = 1'b0;
    int          frame_beat = 0;
    int          frame_length = 0;
    int          window_length = 0;
    logic [47:0] item;
    logic        frame_bit;

    samples_done     = 1'b0;
    items_sent = 0;
    edge_cycle = -1;
    @(negedge clk);
    slot_start = cycle;

    for (int index = 0; index < beat_limit && !samples_abort; index++) begin
      item = beat_items[index];
      items_sent = index + 1;

      if (item[47:44] == IDLE) begin
        slot_start += longint'(item[31:0]);
        continue;
      end

      if (item[47:44] == PAUSE) begin
        while (cycle < slot_start && !samples_abort)
          @(negedge clk);
        pause_items = int'(item[31:0]);
        wait (pause_items == 0 || samples_abort);
        @(negedge clk);
        if (slot_start < cycle)
          slot_start = cycle;
        continue;
      end

      if (index == edge_item && edge_delay >= 0)
        slot_start = earlier_end + edge_delay;
      if (vector_beat == 0 && collecting && frame_beat > 0 && frame_beat % window_length == 0)
        slot_start += longint'(window_delay);
      if (vector_beat == 0 && !(collecting && frame_beat / 128 == ahead_block))
        while (cycle < slot_start && !samples_abort)
          @(negedge clk);
      if (vector_beat == 0 && frame_aim >= 0 && item[40] && !collecting && shadow_of(CTRL)[0]) begin
        slot_start += aim_delay(slot_start, frame_aim);
        frame_aim = -1;
        while (cycle < slot_start && !samples_abort)
          @(negedge clk);
      end
      if (samples_abort)
        break;
      if (index == edge_item)
        edge_cycle = cycle;
      if (index == edge_item - 1)
        earlier_end = cycle;

      if (vector_beat == 0)
        vector_ps = clk_after(now_ps(), 1);
      frame_bit = item[40];
      if (!collecting && item[40] && shadow_of(CTRL)[0]) begin
        collecting    = 1'b1;
        frame_beat    = 0;
        window_length = 128 * (config_field(0, 3) + 1);
        frame_length  = window_length * (config_field(4, 4) + 1);
        frames_started++;
      end else if (collecting && frame_beat == inject_strobe_beat && !strobe_injected) begin
        frame_bit       = 1'b1;
        strobe_injected = 1'b1;
      end else if (collecting && clk_after(now_ps(), 1) == strobe_at_ps) begin
        frame_bit    = 1'b1;
        strobe_at_ps = -1;
      end
      if (collecting && frame_bit && frame_beat > 0)
        strobe_ps = clk_after(now_ps(), 1);

      smp_valid = 1'b1;
      smp_frame = frame_bit;
      smp_data  = item[39:0];

      if (collecting) begin
        if (frame_beat % window_length == window_length - 1 && windows_sent < WINDOW_DEPTH) begin
          window_last_sample[windows_sent] = cycle;
          window_last_ps[windows_sent]     = clk_after(now_ps(), 1);
          window_slots[windows_sent]       = config_field(16, 3) + 1;
          windows_sent++;
        end
        frame_beat++;
        if (frame_beat == frame_length)
          collecting = 1'b0;
      end

      @(negedge clk);
      vector_beat++;
      if (vector_beat == 4) begin
        vector_beat = 0;
        slot_start += longint'(VECTOR_CYCLES);
        smp_valid = 1'b0;
        smp_frame = 1'b0;
        smp_data  = '0;
      end
    end

    smp_valid    = 1'b0;
    smp_frame    = 1'b0;
    smp_data     = '0;
    samples_done = 1'b1;
  endtask

  // Cycles to delay a frame that starts at the given cycle, so that a read can see its request exactly the
  // given number of clk cycles after the frame's last beat. The frame's vectors come one a slot.
  function automatic int aim_delay(input longint start_cycle, input int offset);
    int     vectors = 32 * (config_field(0, 3) + 1) * (config_field(4, 4) + 1);
    longint target;
    longint start;

    for (int delay = 0; delay < 6; delay++) begin
      target = clk_origin + (start_cycle + delay + longint'(VECTOR_CYCLES) * (vectors - 1) + 3 + offset) * clk_step;
      start  = pclk_after(target - 2 * clk_step - 1, 1);
      if (start < target - clk_step)
        return delay;
    end
    return 0;
  endfunction

  task automatic start_samples();
    samples_abort = 1'b0;
    samples_done  = 1'b0;
    fork
      drive_samples();
    join_none
  endtask

  // STREAM CONSUMER
  always @(negedge clk) begin
    case (ready_mode)
      READY_GENTLE: res_tready = ready_count % 5 >= 2;
      READY_RULE:   res_tready = ready_count % rule_period >= rule_period - receiver_beats;
      READY_STALL:  res_tready = 1'b0;
      READY_DRAIN:  res_tready = packet_length < window_beats - 1;
      READY_PULSE:  res_tready = now_ps() + clk_step / 2 == pulse_edge;
      default:      res_tready = 1'b1;
    endcase
    ready_count++;
  end

  // RESULT MONITOR
  function automatic void reset_monitor();
    packet_length   = 0;
    expected_window = 0;
    received_beats  = 0;
    worst_latency   = 0;
    hop_index       = 0;
    windows_sent    = 0;
    frames_started  = 0;
    frames_cleared  = 0;
    for (int window = 0; window < WINDOW_DEPTH; window++) begin
      window_outcome[window]  = PENDING;
      window_received[window] = 0;
    end
  endfunction

  // A full packet must match its window. Where drops are allowed, a short one must match the window's
  // first beats and end with the window's last beat.
  function automatic bit packet_fits(input int window);
    int base = window * window_beats;
    int last = packet_length - 1;
    if (packet_length != window_beats && !(allow_drops && packet_length > 0))
      return 1'b0;
    for (int beat = 0; beat < last; beat++)
      if (packet[beat] !== expected_results[base + beat])
        return 1'b0;
    return packet[last] === expected_results[base + window_beats - 1];
  endfunction

  function automatic void report_packet(input int window);
    int base = window * window_beats;
    int shown = 0;
    if (packet_length != window_beats)
      fail($sformatf("window %0d: res_tlast after %0d beats, expected after %0d", window, packet_length, window_beats));
    for (int beat = 0; beat < packet_length && shown < 4; beat++) begin
      if (packet[beat] !== expected_results[base + beat]) begin
        fail($sformatf("window %0d receiver %0d beat %0d: got %h, expected %h", window,
                       beat / receiver_beats, beat % receiver_beats, packet[beat], expected_results[base + beat]));
        shown++;
      end
    end
  endfunction

  // Up to two whole windows may be missing ahead of a packet where drops are allowed.
  function automatic void close_packet();
    int chosen = -1;
    int last_candidate = allow_drops ? expected_window + 2 : expected_window;

    if (expected_window >= window_count) begin
      fail($sformatf("packet of %0d beats after the last window", packet_length));
      packet_length = 0;
      return;
    end

    if (last_candidate > window_count - 1)
      last_candidate = window_count - 1;
    for (int window = expected_window; window <= last_candidate && chosen < 0; window++)
      if (packet_fits(window))
        chosen = window;

    if (chosen < 0) begin
      report_packet(expected_window);
      window_outcome[expected_window] = WRONG;
      expected_window++;
    end else begin
      for (int window = expected_window; window < chosen; window++)
        window_outcome[window] = DROPPED;
      window_outcome[chosen]  = packet_length == window_beats ? FULL : DAMAGED;
      window_received[chosen] = packet_length;
      if (chosen == profile_window && packet_length == window_beats && chosen < windows_sent)
        for (int beat = 0; beat < window_beats; beat++)
          profile_taken[beat] = packet_taken[beat] - window_last_ps[chosen];
      if (packet_length == window_beats && chosen < windows_sent)
        if (cycle - window_last_sample[chosen] > worst_latency)
          worst_latency = cycle - window_last_sample[chosen];
      expected_window = chosen + 1;
    end
    packet_length = 0;
  endfunction

  function automatic void take_result(input logic [63:0] data, input logic last);
    packet[packet_length]       = data;
    packet_taken[packet_length] = now_ps();
    packet_length++;
    received_beats++;
    if (last)
      close_packet();
    else if (packet_length >= window_beats || packet_length >= PACKET_DEPTH) begin
      fail($sformatf("window %0d: no res_tlast on beat %0d", expected_window, packet_length - 1));
      close_packet();
    end
  endfunction

  function automatic void take_hop(input logic [3:0] tone, input logic [9:0] frequency);
    if (hop_index >= hop_count)
      fail($sformatf("hop beat %0d (tone %0d, frequency %0d) beyond the %0d expected",
                     hop_index, tone, frequency, hop_count));
    else if ({tone, frequency} !== expected_hops[hop_index][13:0])
      fail($sformatf("hop beat %0d: tone %0d frequency %0d, expected tone %0d frequency %0d",
                     hop_index, tone, frequency, expected_hops[hop_index][13:10], expected_hops[hop_index][9:0]));
    hop_index++;
  endfunction

  always @(posedge clk) begin
    if (armed && res_tvalid && !beat_offered && packet_length % receiver_beats == 0 && burst_count < BURST_DEPTH) begin
      burst_start[burst_count] = now_ps();
      burst_count++;
    end
    beat_offered = armed && res_tvalid && !res_tready;
    if (armed && res_tvalid && res_tready && !ignore_results) begin
      beat_taken_ps = now_ps();
      take_result(res_tdata, res_tlast);
    end
    if (armed && hop_valid && !ignore_results) begin
      if (hop_index < HOP_DEPTH)
        hop_cycle[hop_index] = cycle;
      take_hop(hop_tone, hop_freq);
    end
  end

  // RUN STEPS
  // The stream waits at a pause until every frame has ended and the pause's setup items are applied.
  task automatic serve_pauses();
    while (!samples_done) begin
      wait (samples_done || pause_items > 0);
      if (pause_items > 0) begin
        wait_frames_ended();
        for (int index = pause_next; index < pause_next + pause_items; index++)
          apply_item(setup_items[index], "setup.mem", index);
        pause_next += pause_items;
        pause_items = 0;
      end
    end
  endtask

  task automatic wait_case_end();
    serve_pauses();
    wait (expected_window >= window_count && hop_index >= hop_count);
    wait_frames_ended();
    repeat (100) @(posedge clk);
  endtask

  task automatic check_case_end();
    if (packet_length != 0)
      fail($sformatf("%0d beats after the last window", packet_length));
    for (int window = 0; window < window_count; window++)
      if (!allow_drops && window_outcome[window] != FULL && window_outcome[window] != WRONG)
        fail($sformatf("window %0d not received", window));
  endtask

  task automatic background_access(input bit write, input logic [12:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_phases(write, address, data, background_data, background_error, background_completed);
    background_done = 1'b1;
  endtask

  // Starts a transfer, cuts it with presetn one cycle into its access phase, and returns at the falling
  // pclk edge at which presetn rises, so that the caller's next transfer starts in the first cycle.
  task automatic pclk_reset_during(input bit write, input logic [12:0] address, input logic [31:0] data);
    background_done = 1'b0;
    fork
      background_access(write, address, data);
    join_none
    wait (apb_psel && apb_penable);
    @(negedge pclk);
    if (background_done)
      fail($sformatf("transfer to %h ended before presetn could cut it", address));
    apb_abort = 1'b1;
    apb_bus_idle();
    irq_before_presetn = irq;
    presetn            = 1'b0;
    presetn_fall_ps    = now_ps();
    wait (background_done);
    repeat (3) @(negedge pclk);
    apb_abort       = 1'b0;
    presetn         = 1'b1;
    presetn_rise_ps = now_ps();
  endtask

  // Starts a baseline write of the word's own value and pulses presetn for 1 ns at the given time into its
  // access phase. Returns at the falling pclk edge at which the next transfer may start.
  task automatic pclk_pulse_during(input logic [12:0] address, input real delay);
    background_done = 1'b0;
    fork
      background_access(1'b1, address, shadow_of(address));
    join_none
    wait (apb_psel && apb_penable);
    #(delay);
    apb_abort          = 1'b1;
    irq_before_presetn = irq;
    presetn            = 1'b0;
    presetn_fall_ps    = now_ps();
    #1.0;
    presetn         = 1'b1;
    presetn_rise_ps = now_ps();
    if (!background_done)
      apb_bus_idle();
    wait (background_done);
    apb_abort = 1'b0;
    @(negedge pclk);
  endtask

  // The first transfer after presetn starts at the seventh pclk edge at the earliest, while the frame keeps
  // the engine clock running.
  function automatic void check_presetn_start(input logic [12:0] address);
    longint earliest = completion_edge(clk_after(clk_after(pclk_after(presetn_rise_ps, 7), 2),
                                                  address >= BASELINE ? ANSWER_MEMORY - 1 : ANSWER_REGISTER - 1));
    if (apb_done_ps < earliest)
      fail($sformatf("first transfer after presetn completed %0d pclk cycles before its earliest edge",
                     (earliest - apb_done_ps) / pclk_step));
    else if (presetn_margin < 0 || (apb_done_ps - earliest) / pclk_step < presetn_margin)
      presetn_margin = (apb_done_ps - earliest) / pclk_step;
    if (apb_done_ps > earliest && (apb_done_ps - earliest) / pclk_step > presetn_widest)
      presetn_widest = (apb_done_ps - earliest) / pclk_step;
  endfunction

  // irq falls with presetn and comes back at the fourth pclk edge after it rises, while an enabled bit is set.
  function automatic void check_presetn_irq();
    if (irq_before_presetn !== 1'b1)
      fail("irq low before presetn fell, expected high");
    else if (irq_fall_ps != presetn_fall_ps)
      fail($sformatf("irq fell %0d ps after presetn, expected at once", irq_fall_ps - presetn_fall_ps));
    if (irq !== 1'b1 || irq_rise_ps != pclk_after(presetn_rise_ps, 4))
      fail($sformatf("irq %b after presetn, rose %0d pclk edges after presetn rose, expected at the fourth", irq,
                     (irq_rise_ps - pclk_after(presetn_rise_ps, 0)) / pclk_step));
  endfunction

  // A non-zero baseline word that the case wrote, from the last receiver down; THRESH[0] if there is none.
  function automatic logic [12:0] known_baseline(input logic [31:0] differs_from);
    for (int word = int'(BASELINE) / 4 + 255; word >= int'(BASELINE) / 4; word--)
      if (shadow_known[word] && shadow[word] != 32'h0 && shadow[word] != differs_from)
        return 13'(4 * word);
    return THRESH;
  endfunction

  // RELEASE OF RST_N
  // An access one pclk cycle before the first one that the clk side can take must be refused, and one in
  // that cycle taken. rst_n rises at three phases of clk against pclk in turn, so that in one of them a
  // release one clk cycle early would also move the first access. A table read in that cycle shows the
  // root gate closed, as nothing has run since the reset. A fourth first access writes IRQ_ENABLE, then
  // reads it back as 0 after the next reset, then reads STATUS.
  task automatic check_clk_release();
    logic [31:0] data;
    logic [31:0] value;
    logic [12:0] address;
    logic [12:0] table_word = TONE + 13'(1024 * 2 + 4 * 77);
    bit          table_read;
    bit          register_read;
    bit          error;
    bit          completed;
    longint      rise;
    longint      first;
    longint      access;
    longint      expected;

    write_register(table_word, 32'h0155_02AA);
    for (int phase = 0; phase < 3; phase++) begin
      for (int early = 0; early < 4; early++) begin
        table_read    = early == 2;
        register_read = early == 3 && phase > 0;
        if (early == 3) begin
          address = phase == 2 ? STATUS : IRQ_ENABLE;
          value   = phase == 0 ? 32'hFFFF_FFFF : 32'h0;
        end else begin
          address = table_read ? table_word : THRESH + 13'(8 * phase + 4 * early);
          value   = table_read ? shadow_of(table_word) : 32'h0005_0000 | 32'(address);
        end
        @(negedge clk);
        rst_n = 1'b0;
        irq_enable_shadow = '0;
        repeat (10) @(negedge clk);
        rise   = clk_after(pclk_after(now_ps(), 1), phase + 1) - clk_step / 2;
        first  = pclk_after(clk_after(rise, 5), 3);
        access = early == 1 ? first - pclk_step : first;
        wait_clk_fall(rise);
        rst_n = 1'b1;

        wait_pclk_fall(access - pclk_step - pclk_step / 2);
        apb_start_ps = access;
        gate_last_ps = -1;
        expected = early == 1 ? pclk_after(access, 1)
                 : completion_edge(answer_edge(access, table_read ? ANSWER_MEMORY : ANSWER_REGISTER));
        apb_phases(!table_read && !register_read, address, value, data, error, completed);
        if (error != (early == 1))
          fail($sformatf("access %0d pclk cycles after rst_n rose %s", (access - rise) / pclk_step,
                         error ? string'("refused") : string'("taken")));
        else if ((table_read || register_read) && data !== value)
          fail($sformatf("first read after rst_n of %h gave %h, expected %h", address, data, value));
        else if (address == IRQ_ENABLE && !register_read)
          shadow_write(address, value);
        if (apb_done_ps != expected)
          fail($sformatf("%s after rst_n completed %0d pclk cycles after the specified edge",
                         table_read ? string'("table read") : string'("access"), (apb_done_ps - expected) / pclk_step));
        if (early == 1)
          apb_start_ps = 0;
        timed_read(address, early == 1 ? 32'hFFFF_FFFF : value & (early == 3 ? stored_bits(address) : 32'hFFFF_FFFF));
      end
    end
    shadow_reset_registers();
  endtask

  // RST_N AGAINST TRANSFERS
  // rst_n falls at the given time and rises at the falling clk edge after the given number of rising ones. A
  // time on a rising edge is moved 1 ps later, because zero-delay simulation would order the reset and the
  // edge freely.
  task automatic clk_pulse(input longint fall, output longint rise, input int low_edges = 2);
    longint at = fall;

    while (clk_after(at - 1, 1) == at || pclk_after(at - 1, 1) == at)
      at++;
    #((at - now_ps()) / 1000.0);
    rst_n = 1'b0;
    shadow_reset_registers();
    wait_clk_fall(clk_after(at, low_edges) + clk_step / 2);
    rst_n = 1'b1;
    rise  = now_ps();
  endtask

  task automatic fork_clk_pulse(input longint fall, input int low_edges = 2);
    pulse_rise_ps = -1;
    fork
      clk_pulse(fall, pulse_rise_ps, low_edges);
    join_none
  endtask

  // The first edge at which a transfer can start after rst_n rises, and no earlier than the third pclk edge
  // after the transfer before it completes.
  function automatic longint clk_release_start(input longint rise, input longint done);
    longint start = pclk_after(clk_after(rise, 5), 3);

    if (pclk_after(done, 3) > start)
      start = pclk_after(done, 3);
    if (apb_start_ps > start)
      start = apb_start_ps;
    return start;
  endfunction

  function automatic longint pclk_count(input longint from, input longint at);
    return (at - pclk_after(from, 1)) / pclk_step + 1;
  endfunction

  // A transfer whose access phase begins at the given edge, after one that the slave had started and rst_n
  // cut short at edge X. The slave takes it at X + 5 at the earliest. If the clk side took the cut request
  // after the reset and answered it at the given clk edge (C + N, else -1), the slave waits as after presetn,
  // to the fourth pclk edge after C + N + 1. It refuses the transfer there if the pclk side has not yet seen
  // rst_n rise, and starts it otherwise, with the engine clock stopped.
  function automatic void check_after_cut(input string name, input longint access, input longint reset_edge,
                                          input longint answer, input longint rise, input int edges,
                                          input bit error, input longint done);
    longint taken_at = pclk_after(reset_edge, 5);
    bit     refused;
    longint expected;

    if (answer >= 0 && pclk_after(clk_after(answer, 1), 4) > taken_at)
      taken_at = pclk_after(clk_after(answer, 1), 4);
    if (access > taken_at)
      taken_at = access;
    refused  = taken_at < pclk_after(clk_after(rise, 5), 3);
    expected = refused ? taken_at + pclk_step : completion_edge(clk_after(clk_after(taken_at, 2), edges));
    if (error != refused || done != expected)
      fail($sformatf("%s after a transfer cut short%s: %s at pclk edge X + %0d, expected %s at X + %0d", name,
                     answer >= 0 ? string'(" and taken by the clk side") : string'(""),
                     error ? string'("pslverr") : string'("OKAY"), (done - reset_edge) / pclk_step,
                     refused ? string'("pslverr") : string'("OKAY"),
                     (expected - reset_edge) / pclk_step));
  endfunction

  // Reads back a THRESH write that the slave started at the given edge and rst_n cut short, in an access
  // phase that begins at once. A refused read is repeated once the reset has crossed. The write may or may
  // not have taken effect, and the first read must complete at the edge that its outcome gives.
  task automatic read_back_cut(input logic [12:0] address, input logic [31:0] value, input longint access,
                               input longint reset_edge, inout int taken);
    logic [31:0] data;
    bit          error;
    bit          refused;
    bit          completed;
    longint      next_access = pclk_after(now_ps(), 2);
    longint      next_done;
    longint      answer = -1;

    apb_phases(1'b0, address, 32'h0, data, error, completed);
    next_done = apb_done_ps;
    refused   = error;
    wait (pulse_rise_ps >= 0);
    if (refused) begin
      apb_start_ps = clk_release_start(pulse_rise_ps, next_done);
      gate_last_ps = -1;
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_transfer(1'b0, address, 32'h0, data, error);
    end

    if (!error && data === value) begin
      answer = clk_after(clk_after(access, 2), ANSWER_REGISTER);
      shadow_write(address, value);
      taken++;
    end else if (error || data !== 32'hFFFF_FFFF)
      fail($sformatf("write of %h to %h cut short by rst_n: read back as %h (pslverr %b), expected it or %h", value,
                     address, data, error, 32'hFFFF_FFFF));
    check_after_cut($sformatf("read of %h", address), next_access, reset_edge, answer, pulse_rise_ps,
                    ANSWER_REGISTER, refused, next_done);
  endtask

  // A read of a THRESH value written just before meets rst_n at times from before its answer to after its
  // apb_pready rises, in steps of an eighth of a pclk cycle, a sixteenth off the pclk edges. It completes
  // normally if apb_pready rises before edge X, the third pclk edge after rst_n falls, and with apb_pslverr
  // at X + 1 otherwise. The write of the next step is the first transfer after the reset, and it follows a
  // cut read at once.
  task automatic check_clk_cut_reads();
    logic [12:0] address;
    logic [31:0] value;
    longint      start;
    longint      raised;
    longint      fall;
    longint      rise;
    longint      reset_edge;                    // edge X
    int          completed_reads = 0;
    bit          follow = 1'b0;

    for (int point = 0; point < 30; point++) begin
      address = THRESH + 13'(4 * (point % 16));
      value   = 32'h3C00_0000 | 32'(point);
      if (!follow)
        wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_write(address, value);

      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      start      = pclk_after(now_ps(), 2);
      raised     = pclk_after(answer_edge(start, ANSWER_REGISTER), 3);
      fall       = raised - 7 * pclk_step / 2 + pclk_step / 16 + longint'(point) * pclk_step / 8;
      reset_edge = pclk_after(fall, 3);
      background_done = 1'b0;
      fork
        begin
          apb_phases(1'b0, address, 32'h0, background_data, background_error, background_completed);
          background_done = 1'b1;
        end
      join_none
      clk_pulse(fall, rise);
      wait (background_done);

      if (raised < reset_edge) begin
        completed_reads++;
        if (background_error || background_data !== value || apb_done_ps != raised + pclk_step)
          fail($sformatf("read of %h, rst_n %0d ps before apb_pready: %h pslverr %b at pclk edge %0d after rst_n, %s",
                         address, raised - fall, background_data, background_error, pclk_count(fall, apb_done_ps),
                         $sformatf("expected %h OKAY at edge %0d", value, pclk_count(fall, raised + pclk_step))));
      end else if (!background_error || apb_done_ps != reset_edge + pclk_step)
        fail($sformatf("read of %h, rst_n %0d ps before apb_pready due: pslverr %b at pclk edge %0d after rst_n, %s",
                       address, raised - fall, background_error, pclk_count(fall, apb_done_ps),
                       "expected apb_pslverr at edge 4"));

      // The clk side took the read before the reset, so the slave waits for edge X + 5 alone.
      follow       = raised >= reset_edge;
      apb_start_ps = clk_release_start(rise, apb_done_ps);
      if (follow && pclk_after(reset_edge, 5) > apb_start_ps)
        apb_start_ps = pclk_after(reset_edge, 5);
      gate_last_ps = -1;
    end
    $display("reads against rst_n: %0d completed before edge X, %0d cut short", completed_reads, 30 - completed_reads);
  endtask

  // A THRESH write whose access phase begins at the first, second or third pclk edge after rst_n falls. At the
  // first two the slave starts it before it sees the reset, so it is cut short at edge X + 1, and a read that
  // follows at once checks it. At the third, edge X, it is refused and has no effect. rst_n is low for one to
  // two clk cycles, so that the clk side may take the write after the reset, and in the last 8 steps for five
  // pclk cycles, so that the read is refused at edge X + 5.
  task automatic check_clk_cut_writes();
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          completed;
    longint      access;
    longint      fall;
    longint      reset_edge;                    // edge X
    int          cut = 0;
    int          taken = 0;

    for (int point = 0; point < 32; point++) begin
      address = THRESH + 13'(4 * (point % 16));
      value   = 32'h6900_0000 | 32'(point);
      access  = pclk_after(now_ps() > apb_start_ps ? now_ps() : apb_start_ps, 4);
      if (point < 24)
        fall = access - 3 * pclk_step + pclk_step / 16 + longint'(point) * pclk_step / 8;
      else
        fall = access - 2 * pclk_step + pclk_step / 16 + (longint'(point) - 24) * pclk_step / 4;
      reset_edge = pclk_after(fall, 3);
      fork_clk_pulse(fall, point < 24 ? 2 : 15);
      wait_pclk_fall(access - pclk_step - pclk_step / 2);
      apb_phases(1'b1, address, value, data, error, completed);
      if (!error || apb_done_ps != reset_edge + pclk_step)
        fail($sformatf("write to %h, access phase from pclk edge %0d after rst_n: pslverr %b at edge %0d, %s",
                       address, pclk_count(fall, access), error, pclk_count(fall, apb_done_ps),
                       "expected apb_pslverr at edge 4"));

      if (access < reset_edge) begin
        cut++;
        read_back_cut(address, value, access, reset_edge, taken);
        continue;
      end

      // READ BACK FIRST
      wait (pulse_rise_ps >= 0);
      apb_start_ps = clk_release_start(pulse_rise_ps, apb_done_ps);
      gate_last_ps = -1;
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_transfer(1'b0, address, 32'h0, data, error);
      if (error || data !== 32'hFFFF_FFFF)
        fail($sformatf("write to %h, rst_n %0d ps before its access phase at pclk edge %0d: %s %h (pslverr %b)",
                       address, access - fall, pclk_count(fall, access), "first read after the reset gave", data,
                       error));
    end
    $display("writes against rst_n: %0d started and cut short, %0d of them took effect", cut, taken);
  endtask

  // A THRESH write that follows at once a register write which completes just before edge X, so that its
  // access phase waits while the slave drains. Edge X moves in quarter pclk cycles from the edge after the
  // earlier write completes to the edge after the slave would start the later one. The later write completes
  // with apb_pslverr by edge X + 2 if the slave had not started it, and at X + 1 if it had.
  task automatic check_clk_cut_waiting();
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          completed;
    longint      done;                          // the earlier write completes
    longint      start;                         // the slave could start the later one
    longint      access;
    longint      fall;
    longint      reset_edge;                    // edge X
    longint      latest;
    int          taken = 0;
    int          started = 0;

    for (int point = 0; point < 16; point++) begin
      address = THRESH + 13'(4 * ((point + 1) % 16));
      value   = 32'h7200_0000 | 32'(point);
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      start      = pclk_after(now_ps(), 2) > apb_start_ps ? pclk_after(now_ps(), 2) : apb_start_ps;
      done       = completion_edge(answer_edge(start, ANSWER_REGISTER));
      start      = pclk_after(clk_after(done - pclk_step, 3), 4);
      fall       = done - 2 * pclk_step + pclk_step / 8 + longint'(point) * pclk_step / 4;
      reset_edge = pclk_after(fall, 3);
      fork_clk_pulse(fall);
      timed_transfer(1'b1, THRESH + 13'(4 * (point % 16)), 32'h7100_0000 | 32'(point), data, error);
      if (error)
        fail($sformatf("write to %h refused, its apb_pready rose before edge X", THRESH + 13'(4 * (point % 16))));

      access = pclk_after(now_ps(), 2);
      if (start < access)
        start = access;
      latest = reset_edge + (start < reset_edge ? 1 : 2) * pclk_step;
      apb_phases(1'b1, address, value, data, error, completed);
      if (!error || apb_done_ps <= reset_edge || apb_done_ps > latest)
        fail($sformatf("write to %h waiting from pclk edge X - %0d: pslverr %b at X + %0d, expected pslverr %s",
                       address, (reset_edge - access) / pclk_step, error, (apb_done_ps - reset_edge) / pclk_step,
                       start < reset_edge ? string'("at X + 1") : string'("by X + 2")));

      if (start < reset_edge) begin
        started++;
        read_back_cut(address, value, start, reset_edge, taken);
        continue;
      end

      // READ BACK FIRST
      wait (pulse_rise_ps >= 0);
      apb_start_ps = clk_release_start(pulse_rise_ps, apb_done_ps);
      gate_last_ps = -1;
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_transfer(1'b0, address, 32'h0, data, error);
      if (error || (data !== 32'hFFFF_FFFF && data !== value))
        fail($sformatf("write of %h to %h refused by rst_n: read back as %h (pslverr %b), expected it or %h", value,
                       address, data, error, 32'hFFFF_FFFF));
      else
        shadow_write(address, data);
    end
    $display("waiting writes against rst_n: %0d started and cut short, %0d of them took effect", started, taken);
  endtask

  // LATE ANSWER TO A CUT TRANSFER
  // A table write whose access phase begins at the first or second pclk edge after rst_n falls for about one
  // or two clk cycles. The slave starts it before it sees the reset, and the clk side can leave the reset in
  // time to take it, and answer after the slave has cut it short. A THRESH read follows at once. It must wait
  // for that answer and then return the register's reset value, not the write's late response. rst_n falls in
  // steps of a sixteenth of a pclk cycle across two cycles.
  task automatic check_clk_cut_late_answer();
    logic [12:0] word;
    logic [12:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          read_error;
    bit          completed;
    longint      access;
    longint      read_access;
    longint      read_done;
    longint      fall;
    longint      reset_edge;                    // edge X
    longint      answer;
    int          taken = 0;

    for (int point = 0; point < 32; point++) begin
      word      = point % 2 == 0 ? TONE + 13'(1024 * (point / 2 % 4) + 4 * (160 + point))
                                 : BASELINE + 13'(4 * (96 + point));
      address   = THRESH + 13'(4 * (point % 16));
      old_value = 32'h0122_0000 | 32'(point);
      new_value = 32'h02DD_0100 | 32'(point);
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_write(word, old_value);

      access     = pclk_after(now_ps() > apb_start_ps ? now_ps() : apb_start_ps, 4);
      fall       = access - 2 * pclk_step + pclk_step / 32 + longint'(point) * pclk_step / 16;
      reset_edge = pclk_after(fall, 3);
      fork_clk_pulse(fall, 1 + point % 2);
      wait_pclk_fall(access - pclk_step - pclk_step / 2);
      apb_phases(1'b1, word, new_value, data, error, completed);
      if (!error || apb_done_ps != reset_edge + pclk_step)
        fail($sformatf("write to %h, access phase from pclk edge X - %0d: pslverr %b at X + %0d, %s", word,
                       (reset_edge - access) / pclk_step, error, (apb_done_ps - reset_edge) / pclk_step,
                       "expected apb_pslverr at X + 1"));

      // REGISTER READ AT ONCE
      read_access = pclk_after(now_ps(), 2);
      apb_phases(1'b0, address, 32'h0, read_data, read_error, completed);
      read_done = apb_done_ps;
      wait (pulse_rise_ps >= 0);
      if (!read_error && read_data !== 32'hFFFF_FFFF)
        fail($sformatf("read of %h after a cut write to %h gave %h, expected %h", address, word, read_data,
                       32'hFFFF_FFFF));

      // TABLE WORD OLD OR NEW
      apb_start_ps = clk_release_start(pulse_rise_ps, read_done);
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      timed_transfer(1'b0, word, 32'h0, data, error);
      answer = -1;
      if (!error && data === new_value) begin
        answer = clk_after(clk_after(access, 2), ANSWER_MEMORY);
        taken++;
      end else if (error || data !== old_value)
        fail($sformatf("write of %h to %h cut short by rst_n: read back as %h (pslverr %b), expected it or %h",
                       new_value, word, data, error, old_value));
      shadow_write(word, answer >= 0 ? new_value : old_value);
      check_after_cut($sformatf("read of %h", address), read_access, reset_edge, answer, pulse_rise_ps,
                      ANSWER_REGISTER, read_error, read_done);
    end
    $display("table writes cut by rst_n: %0d taken by the clk side, %0d not", taken, 32 - taken);
  endtask

  // RELEASE OF PRESETN
  // An access phase that begins before the slave can start it waits, so accesses two cycles early, one
  // cycle early and in time all start at the same pclk edge. A table read in time shows the root gate
  // closed.
  task automatic check_pclk_release();
    logic [12:0] address;
    logic [12:0] table_word = TONE + 13'(1024 * 3 + 4 * 78);

    write_register(table_word, 32'h02AA_0155);
    irq_write(IRQ_ENABLE, 32'h3E, 1'b0);
    for (int early = 2; early >= 0; early--) begin
      address = THRESH + 13'(4 * early);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      apb_start_ps = pclk_after(now_ps(), 7);
      gate_last_ps = -1;
      wait_pclk_fall(apb_start_ps - (early + 1) * pclk_step - pclk_step / 2);
      timed_write(address, 32'h0006_0000 | 32'(address));
      timed_read(address, 32'h0006_0000 | 32'(address));
      timed_write(address, 32'hFFFF_FFFF);
    end

    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_start_ps = pclk_after(now_ps(), 7);
    gate_last_ps = -1;
    wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
    timed_read(table_word, shadow_of(table_word));

    // IRQ_ENABLE KEPT, READ FIRST
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_start_ps = pclk_after(now_ps(), 7);
    gate_last_ps = -1;
    wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
    timed_read(IRQ_ENABLE, 32'h3E);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // PRESETN AFTER EDGE C
  // presetn falls after edge C of a THRESH write, before or after the clk side takes it, and stays low for two
  // to three pclk cycles. The write must land once, and the first transfer after presetn, a read of the same
  // word, must start at the edge of the presetn row and return it.
  task automatic presetn_after_seen(input int first_tone, input bit irq_held);
    longint      delays [4] = '{7, 3500, 6900, 10400};   // ps after edge C
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    longint      start;
    longint      answer;
    longint      fall;

    for (int index = 0; index < 4; index++) begin
      address = THRESH + 13'(4 * (first_tone + index));
      value   = 32'hA500_0000 | 32'(first_tone + index) << 8 | 32'(index);
      repeat (2) @(negedge pclk);
      wait_pclk_fall(apb_start_ps - pclk_step - pclk_step / 2);
      start  = pclk_after(now_ps(), 2);
      answer = answer_edge(start, ANSWER_REGISTER);
      fall   = clk_after(start, 2) + delays[index];

      background_done = 1'b0;
      fork
        begin
          apb_phases(1'b1, address, value, background_data, background_error, background_completed);
          background_done = 1'b1;
        end
      join_none
      #((fall - now_ps()) / 1000.0);
      apb_abort = 1'b1;
      apb_bus_idle();
      irq_before_presetn = irq;
      presetn            = 1'b0;
      presetn_fall_ps    = now_ps();
      repeat (3) @(negedge pclk);
      wait (background_done);
      if (background_completed)
        fail($sformatf("write to %h completed before presetn", address));
      apb_abort       = 1'b0;
      presetn         = 1'b1;
      presetn_rise_ps = now_ps();
      shadow_write(address, value);

      // FIRST TRANSFER READS BACK
      apb_start_ps = pclk_after(presetn_rise_ps, 7);
      if (pclk_after(clk_after(answer, 1), 4) > apb_start_ps)
        apb_start_ps = pclk_after(clk_after(answer, 1), 4);
      timed_transfer(1'b0, address, 32'h0, data, error);
      if (error || data !== value)
        fail($sformatf("write to %h cut by presetn %0d ps after edge C: first read after it gave %h (pslverr %b), %s",
                       address, delays[index], data, error, $sformatf("expected %h", value)));
      if (irq_held)
        check_presetn_irq();
    end
  endtask

  // A beat that starts no frame, taken at the given rising clk edge.
  task automatic stray_beat(input longint at);
    wait_clk_fall(at - clk_step / 2);
    smp_valid = 1'b1;
    smp_frame = 1'b0;
    smp_data  = 40'h12_3456_789A;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data  = '0;
  endtask

  // RECEIVER SPACING
  // With res_tready always high, the receivers of a closing block send their bursts one pass apart, so the
  // first beats of receivers r and r + 1 of a window are at least 32 x S cycles apart. A pass takes at most
  // 32 x S + D, with D = 20, 21 or 22 for eight slots by BINS and 22 for fewer. With few slots the close's
  // read-back can set the pace instead, at up to 2P + BINS + 20 cycles a receiver.
  function automatic int receiver_limit(input int bin_total, input int slots);
    int issue = 32 * slots + 22;
    int read_back = 2 * ((bin_total + 1) / 2) + bin_total + 20;
    if (slots == 8)
      return issue - (bin_total >= 28 ? 0 : bin_total == 27 ? 1 : 2);
    return issue > read_back ? issue : read_back;
  endfunction

  // Windows with the same slot count are reported together.
  task automatic check_receiver_spacing(input int first_burst);
    logic [31:0] info;
    int          slots;
    int          shortest;
    int          longest;
    int          burst;
    int          gap;
    int          narrowest = 0;
    int          widest = 0;

    read_register(INFO, info);
    if (burst_count - first_burst != 16 * window_count) begin
      fail($sformatf("%0d receiver bursts in %0d windows", burst_count - first_burst, window_count));
      return;
    end
    for (int window = 0; window < window_count; window++) begin
      slots    = window_slots[window];
      shortest = 32 * slots;
      longest  = receiver_limit(int'(info[4:0]), slots);
      for (int receiver = 0; receiver < 15; receiver++) begin
        burst = first_burst + 16 * window + receiver;
        gap   = int'((burst_start[burst + 1] - burst_start[burst] + clk_step / 2) / clk_step);
        if (narrowest == 0 || gap < narrowest)
          narrowest = gap;
        if (gap > widest)
          widest = gap;
        if (gap < shortest || gap > longest)
          fail($sformatf("window %0d: receivers %0d and %0d start %0d cycles apart, outside %0d to %0d", window,
                         receiver, receiver + 1, gap, shortest, longest));
      end
      if (window + 1 == window_count || window_slots[window + 1] != slots) begin
        $display("receivers of a window start %0d to %0d cycles apart with %0d slots, allowed %0d to %0d", narrowest,
                 widest, slots, shortest, longest);
        narrowest = 0;
        widest    = 0;
      end
    end
  endtask

  // CASE LIST
  function automatic void take_next_case();
    int split = -1;

    for (int index = 0; index < later_cases.len() && split < 0; index++)
      if (later_cases[index] == "+")
        split = index;
    case_name   = split < 0 ? later_cases : later_cases.substr(0, split - 1);
    later_cases = split < 0 ? "" : later_cases.substr(split + 1, later_cases.len() - 1);
  endfunction

  // Resets the clk domain and loads the next case. The tables and baselines keep their contents, so
  // words that the case writes with the values they hold are left out.
  task automatic start_later_case();
    take_next_case();
    @(negedge clk);
    rst_n = 1'b0;
    reset_monitor();
    shadow_reset_registers();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge pclk);
    load_case();
    beat_limit = beat_count;
    arm_watchdog(1, 400);
    $display("case %s: BINS %0d, %0d windows, %0d hop beats", case_name, bin_count, window_count, hop_count);
  endtask

  // RUNS
  task automatic run_case();
    bit sustained = test_name inside {"workload", "worst_schedule", "reschedule", "one_slot"};
    int vector_cycles;
    int slowest = 0;
    int first_burst;

    forever begin
      check_info();
      apply_setup(1'b0, 1'b1);
      ready_mode = sustained ? READY_ALWAYS : READY_GENTLE;
      if (test_name == "long")
        ahead_block = 1;
      first_burst = burst_count;
      if (test_name == "hop")
        irq_write(IRQ_ENABLE, (32'h1 << HOP_BLOCKED) | (32'h1 << FRAME_DONE), 1'b0);
      start_samples();
      if (test_name == "hop")
        check_frame_ends();
      wait_case_end();
      apply_final();
      check_case_end();
      if (test_name == "hop")
        check_hop_blocked_irq();
      if (sustained) begin
        check_receiver_spacing(first_burst);
        vector_cycles = int'((worst_latency + 31) / 32);
        $display("case %s: %0d cycles a vector", case_name, vector_cycles);
        if (vector_cycles > slowest)
          slowest = vector_cycles;
      end
      if (later_cases == "" || errors != 0)
        break;
      start_later_case();
      if (errors != 0)
        break;
    end

    if (sustained) begin
      $display("FIGURE vector_cycles %0d", slowest);
      if (slowest > VECTOR_CYCLES)
        fail($sformatf("%0d cycles a vector, the limit is %0d", slowest, VECTOR_CYCLES));
    end
  endtask

  task automatic run_idle_start();
    longint start;
    longint beat;
    int     changes;

    check_info();
    apply_setup(1'b0);

    // ENGINE CLOCK AFTER A BEAT
    // A table read whose request the clk side sees two edges after a stray beat finds the root gate still
    // open and is answered one edge earlier. Three edges after the beat, it finds the gate closed.
    for (int distance = 2; distance <= 3; distance++) begin
      repeat (8) @(negedge pclk);
      start = pclk_after(now_ps(), 2);
      if (start < apb_start_ps)
        start = apb_start_ps;
      beat = clk_after(start, 2) - distance * clk_step;
      gate_last_ps = beat + BEAT_CLOCK_EDGES * clk_step;
      fork
        stray_beat(beat);
      join_none
      timed_read(TONE + 13'(1024 + 4 * (100 + distance)), shadow_of(TONE + 13'(1024 + 4 * (100 + distance))));
    end

    // READ BACK FROM IDLE
    check_tables(1);
    check_shadow_registers();

    // STROBE WITHOUT ITS ENABLE
    // The case's strobe inside the frame sets STROBE_IN_FRAME while every enable but its own and FRAME_DONE's
    // is set, and irq must not move.
    irq_write(IRQ_ENABLE, 32'h3E & ~(32'h1 << STROBE_IN_FRAME) & ~(32'h1 << FRAME_DONE), 1'b0);
    changes   = irq_changes;
    strobe_ps = -1;
    ready_mode = READY_GENTLE;
    start_samples();
    wait_case_end();
    apply_final();
    check_case_end();
    if (strobe_ps < 0)
      fail("the case sent no strobe inside its frame");
    else if (irq !== 1'b0 || irq_changes != changes)
      fail("irq moved when STROBE_IN_FRAME was set with its enable off");

    // ENGINE CLOCK STOPPED AFTER THE FRAME
    repeat (8) @(negedge pclk);
    for (int lane = 0; lane < 4; lane++)
      timed_read(TONE + 13'(1024 * lane + 4 * (200 + lane)), shadow_of(TONE + 13'(1024 * lane + 4 * (200 + lane))));
    timed_read(FRAMES, 32'h1);

    // IRQ HELD IN IDLE
    // FRAME_DONE is set and the engine clock stopped. irq must hold through a long quiet time, and the
    // clear is answered as a transfer that starts the clock again.
    irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, 1'b1, 1'b1);
    changes = irq_changes;
    repeat (1500) @(negedge pclk);
    if (irq !== 1'b1 || irq_changes != changes)
      fail("irq did not hold while the engine clock was stopped");
    irq_write(STATUS, 32'h1 << FRAME_DONE, 1'b0, 1'b1);
    frames_cleared = frames_started;
    irq_write(IRQ_ENABLE, 32'h0, 1'b0, 1'b1);
    check_status_register(32'h1 << STROBE_IN_FRAME);
  endtask

  // FRAME END
  // Every frame of the case is one window of the same length, so its hop step ends at edge F, a fixed number
  // f of clk cycles after the frame's last sample beat. One read is placed around the end of each frame, at
  // an offset c of its edge C from the frame's last beat. The interface does not say at which edge a read
  // samples a register. The bench takes the state after edge C + 1, the edge at which the clk side takes
  // the request while the engine clock runs, so the frame has ended (FRAMES counts it, a table read is not
  // refused) exactly when f <= c + 1. While the next frame runs FRAMES is read. Otherwise a tone table word
  // is read, which also shows the root gate: it is answered at C + 7 if the gate passed C + 1 (c <= f) and
  // at C + 8 if not. The reads first find f and then fall at c = f and c = f + 1. A frame that follows an
  // idle is delayed by up to two cycles to put C on the wanted edge.
  function automatic bit gate_read_at(input int offset);
    for (int read = 0; read < gate_reads; read++)
      if (gate_offsets[read] == offset)
        return 1'b1;
    return 1'b0;
  endfunction

  // A read at f - 2 finds the frame running, so it is noted apart from the table reads. Any frame's read
  // counts, as it would for a table read, because an irq rise can close the range before the reads reach it.
  function automatic bit frame_reads_done();
    return frame_low == frame_high && gate_read_at(frame_low) && gate_read_at(frame_low + 1)
        && gate_read_at(frame_low - 1) && refused_last == frame_low - 2;
  endfunction

  // Halves the range of f while it is open, then reads at f, f + 1, f - 1 and f - 2 in turn. Later frames
  // get a FRAME_DONE clear with edge C at f - 3, so that it is answered at edge F.
  function automatic int frame_target();
    if (frame_low < frame_high)
      return (frame_low + frame_high) / 2 - 1;
    if (frame_reads_done())
      return frame_low - 3;
    if (!gate_read_at(frame_low))
      return frame_low;
    if (!gate_read_at(frame_low + 1))
      return frame_low + 1;
    return gate_read_at(frame_low - 1) ? frame_low - 2 : frame_low - 1;
  endfunction

  function automatic void narrow_frame_end(input int frame);
    int low = -1;
    int high = -1;

    for (int offset = frame_low; offset <= frame_high; offset++)
      if (pclk_after(window_last_ps[frame] + longint'(offset) * clk_step, 2) == frame_rise_ps[frame]) begin
        if (low < 0)
          low = offset;
        high = offset;
      end
    if (low < 0) begin
      fail($sformatf("irq rose after frame %0d at no second pclk edge after %0d to %0d cycles from its last beat",
                     frame, frame_low, frame_high));
      return;
    end
    $display("irq after frame %0d puts the hop step end between %0d and %0d cycles", frame, low, high);
    frame_low  = low;
    frame_high = high;
  endfunction

  task automatic check_frame_ends();
    int          frame_vectors = 32 * (config_field(0, 3) + 1);
    int          offset;
    int          item = 0;
    int          beats;
    bit          idle_after [0:WINDOW_DEPTH-1];
    bit          ended;
    bit          error;
    bit          completed;
    logic [31:0] data;
    logic [12:0] address;
    longint      start;
    longint      seen;
    string       line = "";
    bit          clearing;
    bit          keep = 1'b0;
    int          landed;
    bit          blocked [0:WINDOW_DEPTH-1];
    longint      served_ps = now_ps();
    int          served_changes = irq_changes;
    int          rises = 0;
    int          blocked_rises = 0;
    longint      blocked_edge;

    if (config_field(4, 4) != 0 || window_count > WINDOW_DEPTH) begin
      fail("the frame end check needs frames of one window");
      return;
    end
    for (int frame = 0; frame < window_count; frame++) begin
      beats = 0;
      while (item < beat_count && beats < 4 * frame_vectors) begin
        if (beat_items[item][47:44] != IDLE)
          beats++;
        item++;
      end
      idle_after[frame] = item >= beat_count || beat_items[item][47:44] == IDLE;
    end

    for (int frame = 0; frame < window_count; frame++) begin
      wait (windows_sent > frame);
      clearing = keep;
      landed   = 0;

      // The first frame end is found by reads back to back, each later one by a single read.
      do begin
        @(negedge pclk);
        start = pclk_after(now_ps(), 2);
        if (start < apb_start_ps)
          start = apb_start_ps;
        if (frame > 0)
          while (clk_after(start, 2) < window_last_ps[frame] + longint'(frame_target()) * clk_step)
            start += pclk_step;
        wait_pclk_fall(start - pclk_step - pclk_step / 2);
        seen    = clk_after(start, 2);
        offset  = int'((seen - window_last_ps[frame]) / clk_step);
        address = idle_after[frame] ? TONE + 13'(1024 * (frame % 4) + 4 * (100 + frame)) : FRAMES;

        // CLEAR AT THE FRAME END
        // The frame runs, so the clear is answered at C + 3, which is edge F if the frame was delayed to it.
        if (clearing) begin
          apb_phases(1'b1, STATUS, 32'h1 << FRAME_DONE, data, error, completed);
          ended  = 1'b1;
          landed = offset + 3 == frame_low ? 1 : 2;
          if (error || apb_done_ps != completion_edge(clk_after(seen, 3)))
            fail($sformatf("FRAME_DONE clear %0d cycles after frame %0d completed off its edge (pslverr %b)", offset,
                           frame, error));
          if (landed == 1)
            same_cycle_clears++;
          line = {line, $sformatf(" %0d:%0d%s", frame, offset, landed == 1 ? "c" : "C")};
          break;
        end
        apb_phases(1'b0, address, 32'h0, data, error, completed);

        // ANSWER
        if (address == FRAMES) begin
          ended = data == 32'(frame + 1);
          if (error || (!ended && data != 32'(frame)))
            fail($sformatf("FRAMES read %0d cycles after frame %0d gave %h (pslverr %b)", offset, frame, data, error));
          else if (apb_done_ps != completion_edge(clk_after(seen, 3)))
            fail($sformatf("FRAMES read %0d cycles after frame %0d completed off its edge", offset, frame));
        end else begin
          ended = !error;
          if (error && apb_done_ps != completion_edge(clk_after(seen, 3)))
            fail($sformatf("refused read %0d cycles after frame %0d completed off its edge", offset, frame));
          else if (!error && data !== shadow_of(address))
            fail($sformatf("read of %h after frame %0d gave %h, expected %h", address, frame, data, shadow_of(address)));
          else if (!error && apb_done_ps != completion_edge(clk_after(seen, 7))
                          && apb_done_ps != completion_edge(clk_after(seen, 8)))
            fail($sformatf("table read %0d cycles after frame %0d completed off both edges", offset, frame));
          else if (!error && gate_reads < WINDOW_DEPTH) begin
            gate_offsets[gate_reads] = offset;
            gate_answers[gate_reads] = apb_done_ps == completion_edge(clk_after(seen, 7)) ? 7 : 8;
            gate_reads++;
          end
        end
        if (!ended && offset > refused_last)
          refused_last = offset;
        if (ended && offset + 1 < frame_high)
          frame_high = offset + 1;
        else if (!ended && offset + 2 > frame_low)
          frame_low = offset + 2;
        line = {line, $sformatf(" %0d:%0d%s", frame, offset, ended ? "+" : "-")};
      end while (frame == 0 && !ended && offset < FRAME_SPAN);

      // The next frame is delayed to its edge only if it has not started yet.
      keep = frame + 1 < window_count && frame_reads_done();
      if (frames_started == frame + 1)
        frame_aim = frame_target();
      serve_frame_done(frame, landed, keep, served_ps, served_changes, blocked[frame]);

      // NARROWED BY IRQ
      // While f is open, a timed irq rise leaves only the offsets whose second pclk edge it is, so the reads
      // search fewer frames. They still find and confirm f, and a rise off its edge leaves them no answer.
      // The next frame clears FRAME_DONE only if this one kept it, even if the range closes here.
      if (frame_low < frame_high && frame_rise_ps[frame] >= 0 && !blocked[frame]) begin
        narrow_frame_end(frame);
        if (frames_started == frame + 1)
          frame_aim = frame_target();
      end
    end
    frame_aim = -1;
    $display("frame end reads, frame:offset and ended (c: FRAME_DONE clear at edge F, C: after it):%s", line);

    // ROOT GATE AT THE FRAME END
    if (frame_low != frame_high) begin
      fail($sformatf("frame end found only between %0d and %0d cycles after the last beat", frame_low, frame_high));
      return;
    end
    $display("hop step ends %0d cycles after a frame's last beat", frame_low);
    for (int read = 0; read < gate_reads; read++)
      if (gate_answers[read] != (gate_offsets[read] <= frame_low ? 7 : 8))
        fail($sformatf("table read %0d cycles after a frame's last beat answered at C + %0d, the hop step ended at %0d",
                       gate_offsets[read], gate_answers[read], frame_low));
    if (!gate_read_at(frame_low) || !gate_read_at(frame_low + 1))
      fail("no table read at the frame end and one cycle after it");

    // IRQ AT THE FRAME ENDS
    // FRAME_DONE is set at edge F and irq follows at the second pclk edge. A frame that also set HOP_BLOCKED
    // with its enable is left out, because that bit comes earlier in the hop step.
    for (int frame = 0; frame < window_count; frame++) begin
      if (frame_rise_ps[frame] < 0 || blocked[frame])
        continue;
      rises++;
      if (frame_rise_ps[frame] != pclk_after(window_last_ps[frame] + longint'(frame_low) * clk_step, 2))
        fail($sformatf("irq rose %0d ps after the end of frame %0d, expected at the second pclk edge after it",
                       frame_rise_ps[frame] - (window_last_ps[frame] + longint'(frame_low) * clk_step), frame));
    end
    $display("irq rose at the second pclk edge after %0d frame ends, %0d FRAME_DONE clears at a frame end", rises,
             same_cycle_clears);
    if (rises == 0 || same_cycle_clears == 0)
      fail("no irq rise timed at a frame end, or no FRAME_DONE clear at one");

    // IRQ AT A BLOCKED TONE
    // The hop step decides tone t four cycles a tone and ends at edge F, so a blocked tone t sets HOP_BLOCKED
    // at edge F - 4 x (15 - t) - 1. With the bit clear and its enable set, irq follows the lowest such tone.
    // The frame that sets the bit again with its enable off must raise irq only at its end.
    for (int frame = 0; frame < window_count; frame++) begin
      if (blocked_tone[frame] < 0 || frame_rise_ps[frame] < 0)
        continue;
      blocked_rises++;
      blocked_edge = window_last_ps[frame]
                   + longint'(frame_low - TONE_CYCLES * (15 - blocked_tone[frame]) - 1) * clk_step;
      if (frame_rise_ps[frame] != pclk_after(blocked_edge, 2))
        fail($sformatf("irq rose %0d ps after frame %0d blocked tone %0d, expected at the second pclk edge after it",
                       frame_rise_ps[frame] - blocked_edge, frame, blocked_tone[frame]));
      else
        $display("irq rose at the second pclk edge after frame %0d blocked tone %0d, %0d cycles before its end",
                 frame, blocked_tone[frame], TONE_CYCLES * (15 - blocked_tone[frame]) + 1);
    end
    if (blocked_rises == 0)
      fail("no irq rise timed at a blocked tone");
    if (unenabled_frame < 0 || frame_rise_ps[unenabled_frame] < 0 || blocked[unenabled_frame])
      fail("no frame set HOP_BLOCKED with its enable off and irq low before its end");
    else
      $display("frame %0d set HOP_BLOCKED with its enable off, and irq rose at its end", unenabled_frame);
  endtask

  // FRAME_DONE AFTER EACH FRAME END
  // Waits for irq, checks that FRAMES and FRAME_DONE agree, and clears FRAME_DONE unless the next frame is to
  // clear it at its own end. A clear at edge F must leave the bit set and irq high without a break; one after
  // it clears the bit. HOP_BLOCKED is enabled until it is first seen, and is then disabled with the bit set.
  task automatic serve_frame_done(input int frame, input int landed, input bit keep, inout longint served_ps,
                                  inout int served_changes, output bit blocked);
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] blocked_bits;
    logic [15:0] new_bits;
    longint      limit = cycle + 20000;
    bit          expect_done = landed != 2;

    blocked              = 1'b0;
    frame_rise_ps[frame] = -1;
    blocked_tone[frame]  = -1;
    if (expect_done) begin
      while (irq !== 1'b1 && cycle < limit)
        @(negedge pclk);
      if (irq !== 1'b1) begin
        fail($sformatf("irq did not rise after frame %0d ended", frame));
        return;
      end
    end
    do
      read_register(FRAMES, frames);
    while (frames == 32'(frame) && cycle < limit);
    read_register(STATUS, status);
    if (frames != 32'(frame + 1))
      fail($sformatf("FRAMES %0d after frame %0d ended", frames, frame));
    if (status[FRAME_DONE] != expect_done)
      fail($sformatf("frame %0d: FRAME_DONE %b with FRAMES %0d after %s", frame, status[FRAME_DONE], frames,
                     landed == 1 ? "a clear at edge F" : landed == 2 ? "a clear after edge F" : "the frame end"));
    if (irq !== irq_expected(status))
      fail($sformatf("frame %0d: irq %b with STATUS %h and IRQ_ENABLE %h", frame, irq, status, irq_enable_shadow));
    if (landed == 1 && irq_changes != served_changes)
      fail($sformatf("irq moved around the FRAME_DONE clear at the end of frame %0d", frame));
    else if (landed == 0 && irq_rise_ps > served_ps)
      frame_rise_ps[frame] = irq_rise_ps;
    else if (landed == 0)
      fail($sformatf("irq high before frame %0d ended", frame));
    blocked = status[HOP_BLOCKED] && irq_enable_shadow[HOP_BLOCKED];

    // BLOCKED TONES
    // HOP_BLOCKED is cleared after it first raised irq, with its enable off, so that a later frame sets it
    // again without its enable.
    if (status[HOP_BLOCKED]) begin
      read_register(BLOCKED, blocked_bits);
      new_bits     = blocked_bits[15:0] & ~blocked_seen;
      blocked_seen = blocked_seen | blocked_bits[15:0];
      for (int tone = 15; tone >= 0; tone--)
        if (blocked && new_bits[tone])
          blocked_tone[frame] = tone;
      if (blocked_cleared && unenabled_frame < 0)
        unenabled_frame = frame;
    end

    if (!keep && status[FRAME_DONE]) begin
      irq_write(STATUS, 32'h1 << FRAME_DONE, blocked);
      frames_cleared = frame + 1;
    end
    if (landed == 2)
      frames_cleared = frame + 1;
    if (blocked) begin
      irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, keep);
      irq_write(STATUS, 32'h1 << HOP_BLOCKED, keep);
      blocked_cleared = 1'b1;
    end
    served_ps      = now_ps();
    served_changes = irq_changes;
  endtask

  // HOP_BLOCKED is still set at the end of the case, with its enable off since it was first seen.
  task automatic check_hop_blocked_irq();
    irq_write(IRQ_ENABLE, 32'h1 << HOP_BLOCKED, 1'b1);
    irq_write(STATUS, 32'h1 << HOP_BLOCKED, 1'b0);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    check_status_register(32'h0);
  endtask

  // LAST RESULT BEAT
  // The stream holds the last receiver's beats of the window until its frame has ended, and a table read
  // meanwhile finds the engine clock running. The beats are then taken down to the last one, which is taken
  // at edge A = C - shift for a table read whose edge C is known in advance. The root gate passes A + 1, so
  // with shift 0 the read is answered at C + 7, and with shift 1 at C + 8. Table reads are used because with
  // pclk at a third of clk a register read completes at the same pclk edge with either answer.
  task automatic check_last_beat(input int window, input int shift);
    logic [12:0] tone_word = TONE + 13'(1024 * (window % 4) + 4 * (16 * window + shift));
    longint saved_gate = gate_last_ps;
    longint start;
    longint taken;

    wait (windows_sent > window && packet_length >= 15 * receiver_beats);
    ready_mode = READY_STALL;
    wait_frames_ended();

    gate_last_ps = clk_after(now_ps(), 1000);
    repeat (3) @(negedge pclk);
    timed_read(tone_word, shadow_of(tone_word));
    gate_last_ps = saved_gate;

    ready_mode = READY_DRAIN;
    wait (packet_length == window_beats - 1);
    @(negedge pclk);
    start = pclk_after(now_ps(), 2);
    if (start < apb_start_ps)
      start = apb_start_ps;
    taken        = clk_after(start, 2) - longint'(shift) * clk_step;
    pulse_edge   = taken;
    ready_mode   = READY_PULSE;
    gate_last_ps = taken + clk_step;
    wait_pclk_fall(start - pclk_step - pclk_step / 2);
    timed_read(tone_word + 13'd4, shadow_of(tone_word + 13'd4));
    if (beat_taken_ps != taken || packet_length != 0)
      fail($sformatf("window %0d: last beat taken at %0d ps, the read's edge C at %0d ps", window, beat_taken_ps,
                     timed_seen_ps));
    ready_mode = READY_ALWAYS;
  endtask

  // Windows 5 to 7 each follow a long idle, and the stream never stalls the engine, so their beats are made
  // at the same offsets from their last sample beats. Window 5 is taken whole and gives the offsets. The
  // given window stalls after beat 3P + 1, so that the 17th beat after it is the first dropped, and the drop
  // sets RESULT_OVERFLOW at the edge at which window 5's beat of that number was taken. irq follows at the
  // second pclk edge if the bit's enable is set, and does not move if not.
  task automatic timed_overflow(input int window, input bit enabled);
    int          stall_after = 3 * receiver_beats + 1;
    int          dropped = stall_after + 17;
    int          changes;
    longint      drop_edge;
    logic [31:0] status;

    wait (window_outcome[profile_window] != PENDING);
    if (window_outcome[profile_window] != FULL) begin
      fail($sformatf("window %0d, which gives the beat offsets, was not received whole", profile_window));
      return;
    end
    wait (expected_window == window && packet_length > stall_after);
    ready_mode = READY_STALL;
    changes    = irq_changes;
    if (packet_length != stall_after + 1)
      fail($sformatf("window %0d: the stall came after beat %0d, not %0d", window, packet_length - 1, stall_after));
    for (int beat = 0; beat <= stall_after; beat++)
      if (packet_taken[beat] - window_last_ps[window] != profile_taken[beat])
        fail($sformatf("window %0d: beat %0d taken %0d ps off window %0d's offset", window, beat,
                       packet_taken[beat] - window_last_ps[window] - profile_taken[beat], profile_window));
    drop_edge = window_last_ps[window] + profile_taken[dropped];

    wait_frames_ended();
    if (enabled && (irq !== 1'b1 || irq_changes != changes + 1 || irq_rise_ps != pclk_after(drop_edge, 2)))
      fail($sformatf("window %0d: irq moved %0d times, rose %0d ps after the first drop's edge, expected at the second pclk edge",
                     window, irq_changes - changes, irq_rise_ps - drop_edge));
    else if (!enabled && (irq !== 1'b0 || irq_changes != changes))
      fail($sformatf("window %0d: irq moved when RESULT_OVERFLOW was set with its enable off", window));
    else
      $display("window %0d: first drop at beat %0d, irq %s", window, dropped,
               enabled ? string'("rose at the second pclk edge after its edge")
                       : string'("did not move with the enable off"));
    read_register(STATUS, status);
    if (!status[RESULT_OVERFLOW])
      fail($sformatf("window %0d: RESULT_OVERFLOW not set by a drop", window));

    ready_mode = READY_ALWAYS;
    wait (window_outcome[window] != PENDING);
    if (window_received[window] != dropped + 1)
      fail($sformatf("window %0d kept %0d beats, expected %0d", window, window_received[window], dropped + 1));
  endtask

  task automatic run_overflow();
    logic [31:0] status;
    longint      stall_ps;
    int          dropped_windows = 0;

    check_info();
    if (window_count < 8) begin
      fail($sformatf("case %s has %0d windows, the overflow run needs eight", case_name, window_count));
      return;
    end
    apply_setup(1'b0);
    allow_drops = 1'b1;

    // READY LOW AT THE LIMIT
    // res_tready is high for exactly P of every 32 x slots cycles during window 0, which must lose nothing.
    rule_period = 32 * (config_field(16, 3) + 1);
    ready_mode  = READY_RULE;
    start_samples();
    wait (window_outcome[0] != PENDING);
    ready_mode = READY_ALWAYS;
    if (window_outcome[0] != FULL)
      fail($sformatf("window 0 lost beats with res_tready low %0d of every %0d cycles",
                     rule_period - receiver_beats, rule_period));
    check_register(DROPS, 32'h0);
    read_register(STATUS, status);
    if (status[RESULT_OVERFLOW])
      fail("RESULT_OVERFLOW set with res_tready within the limit");
    irq_write(IRQ_ENABLE, 32'h1 << RESULT_OVERFLOW, 1'b0);

    // LONG STALL
    // The stall starts in mid-window 1 and ends after window 2's first beat has been made, so window 1
    // is cut short and window 2 is dropped whole. The first drop raises irq.
    wait (expected_window == 1 && packet_length >= 4 * receiver_beats);
    ready_mode = READY_STALL;
    if (irq !== 1'b0)
      fail("irq high before the first drop");
    stall_ps = now_ps();
    wait (windows_sent >= 3);
    repeat (2000) @(posedge clk);
    ready_mode = READY_ALWAYS;
    if (irq !== 1'b1 || irq_rise_ps < stall_ps)
      fail("irq did not rise with the drops of a long stall");

    // DISABLE AND ENABLE WITH THE BIT SET
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    read_register(STATUS, status);
    if (!status[RESULT_OVERFLOW])
      fail("RESULT_OVERFLOW not set after a long stall");
    irq_write(IRQ_ENABLE, 32'h1 << RESULT_OVERFLOW, 1'b1);

    // ENGINE CLOCK AFTER THE LAST BEAT
    check_last_beat(3, 0);
    check_last_beat(4, 1);

    // OVERFLOW EDGE
    // RESULT_OVERFLOW is cleared before each of windows 6 and 7, with its enable set for window 6 and off for
    // window 7, where two other enables are set.
    irq_write(STATUS, 32'h1 << RESULT_OVERFLOW, 1'b0);
    profile_window = 5;
    timed_overflow(6, 1'b1);
    irq_write(IRQ_ENABLE, (32'h1 << STROBE_IN_FRAME) | (32'h1 << SAMPLE_OVERRUN), 1'b0);
    irq_write(STATUS, 32'h1 << RESULT_OVERFLOW, 1'b0);
    timed_overflow(7, 1'b0);
    irq_write(IRQ_ENABLE, 32'h1 << RESULT_OVERFLOW, 1'b1);
    wait_case_end();

    // OUTCOME
    for (int window = 0; window < window_count; window++) begin
      if (window_outcome[window] == DROPPED)
        dropped_windows++;
      if (window == 1 && window_outcome[window] != DAMAGED)
        fail($sformatf("window 1 outcome %0d, expected a short packet", window_outcome[window]));
      else if (window == 2 && window_outcome[window] != DROPPED)
        fail($sformatf("window 2 outcome %0d, expected dropped whole", window_outcome[window]));
      else if ((window == 6 || window == 7) && window_outcome[window] != DAMAGED)
        fail($sformatf("window %0d outcome %0d, expected a short packet", window, window_outcome[window]));
      else if (window != 1 && window != 2 && window != 6 && window != 7 && window_outcome[window] != FULL)
        fail($sformatf("window %0d outcome %0d, expected whole", window, window_outcome[window]));
    end
    $display("overflow: window 1 kept %0d of %0d beats, %0d beats and %0d windows dropped",
             window_received[1], window_beats, window_count * window_beats - received_beats, dropped_windows);
    check_register(DROPS, {16'(dropped_windows), 16'(window_count * window_beats - received_beats)});
    read_register(STATUS, status);
    if (!status[RESULT_OVERFLOW])
      fail("RESULT_OVERFLOW not set after drops");

    // CLEAR
    write_register(DROPS, 32'h0);
    check_register(DROPS, 32'h0);
    irq_write(STATUS, 32'h1 << RESULT_OVERFLOW, 1'b0);
    read_register(STATUS, status);
    if (status[RESULT_OVERFLOW])
      fail("RESULT_OVERFLOW not cleared by writing 1");
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);

    apply_final();
    check_case_end();
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    bit          error;
    bit          completed;
    longint      fall;
    longint      rise;
    longint      access;
    int          changes;

    check_clk_release();
    check_clk_cut_reads();
    check_clk_cut_writes();
    check_clk_cut_waiting();
    check_clk_cut_late_answer();
    check_info();
    apply_setup(1'b0);
    ready_mode = READY_GENTLE;
    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
    inject_strobe_beat = 14;
    start_samples();

    // RESET IN MID-FRAME AND MID-TRANSFER
    // An injected strobe holds irq high until rst_n clears its bit and enable.
    wait (expected_window == 0 && packet_length >= 3 * receiver_beats);
    check_strobe_irq();
    background_done = 1'b0;
    fork
      background_access(1'b1, THRESH + 13'd12, 32'h0001_2345);
    join_none
    wait (apb_psel && apb_penable);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    fall  = now_ps();
    reset_monitor();
    shadow_reset_registers();
    wait (background_done);
    if (irq !== 1'b0 || irq_fall_ps != pclk_after(fall, 2))
      fail($sformatf("irq %b after rst_n, fell %0d ps after it, expected at the second pclk edge", irq,
                     irq_fall_ps - fall));
    if (!background_completed || !background_error)
      fail("transfer cut short by rst_n ended without apb_pslverr");
    expect_refused(1'b0, CTRL, 32'h0);
    repeat (20) @(negedge clk);

    // FIRST ACCESS AFTER THE RESET
    // Refused or taken, its response must agree with what reads back once the reset has crossed. An access
    // phase that begins before the first start edge is refused at its second edge.
    rise  = now_ps();
    rst_n = 1'b1;
    @(negedge pclk);
    access = pclk_after(now_ps(), 2);
    apb_phases(1'b1, THRESH + 13'd20, 32'h0005_4321, data, error, completed);
    $display("first access after rst_n: %s", error ? "refused" : "taken");
    if (access < pclk_after(clk_after(rise, 5), 3) && (!error || apb_done_ps != pclk_after(access, 1)))
      fail("an access phase that began before the first start edge after rst_n was not refused at its second edge");
    repeat (20) @(negedge pclk);
    check_register(THRESH + 13'd20, error ? 32'hFFFF_FFFF : 32'h0005_4321);
    write_register(THRESH + 13'd20, 32'h0005_4321);
    check_register(THRESH + 13'd20, 32'h0005_4321);
    write_register(THRESH + 13'd20, 32'hFFFF_FFFF);

    // STATE AFTER THE RESET
    // The source goes on sending the old frame, which must be ignored.
    check_status_register(32'h0);
    check_register(DROPS, 32'h0);
    check_register(STALE, 32'h0);
    check_register(BLOCKED, 32'h0);
    check_register(FRAMES, 32'h0);
    check_info();
    check_shadow_registers();
    check_tables(16);
    samples_abort = 1'b1;
    wait (samples_done);
    if (received_beats != 0 || hop_index != 0)
      fail($sformatf("%0d result beats and %0d hop beats after rst_n", received_beats, hop_index));
    reset_monitor();

    // WHOLE CASE AGAIN
    apply_setup(1'b1);
    start_samples();
    wait_case_end();
    apply_final();
    check_case_end();

    // SCAN SHIFT, THEN BOTH RESETS
    // irq is high with FRAME_DONE set and every bit enabled when test mode starts. After the shift and both
    // resets irq must be low, and every register at its reset value.
    irq_write(IRQ_ENABLE, 32'h3E, 1'b1);
    scan_shift(200);
    frames_started = 0;
    frames_cleared = 0;
    reset_both();
    changes = irq_changes;
    if (irq !== 1'b0)
      fail("irq high after a scan shift and both resets");
    check_reset_values();
    repeat (20) @(negedge pclk);
    if (irq !== 1'b0 || irq_changes != changes)
      fail("irq moved after a scan shift and both resets");
  endtask

  // Shifts the chains in test mode with every clock gate open. The port rules rest until the resets that
  // must follow.
  task automatic scan_shift(input int cycles);
    armed = 1'b0;
    @(negedge pclk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    for (int shift = 0; shift < cycles; shift++) begin
      scan_in = 8'(37 * shift + 11);
      @(negedge clk);
    end
    scan_en   = 1'b0;
    scan_in   = '0;
    @(negedge pclk);
    scan_mode = 1'b0;
  endtask

  // Returns at the falling pclk edge from which a transfer started by pclk_pulse_during has its edge C the
  // given number of cycles before the next receiver's first result beat, predicted from the last two.
  task automatic aim_before_close(input int lead);
    longint gap;
    longint target;
    longint start;
    int     seen;

    forever begin
      seen = burst_count;
      wait (burst_count > seen);
      if (burst_count < 2)
        continue;
      gap = burst_start[burst_count - 1] - burst_start[burst_count - 2];
      if (gap > longint'(VECTOR_CYCLES) * clk_step)
        continue;
      target = burst_start[burst_count - 1] + gap - longint'(lead) * clk_step;
      start  = pclk_after(now_ps(), 3);
      if (start < apb_start_ps)
        start = apb_start_ps;
      while (clk_after(start, 2) < target)
        start += pclk_step;
      if (clk_after(start, 2) < target + 3 * clk_step) begin
        wait_pclk_fall(start - 3 * pclk_step);
        return;
      end
    end
  endtask

  task automatic run_reset_pclk();
    logic [31:0] data;
    logic [31:0] threshold;
    logic [12:0] cut_word;
    logic [12:0] probe_word;
    bit          error;
    bit          completed;
    int          pulses;
    int          open_late;
    int          attempts;

    check_pclk_release();
    presetn_after_seen(4, 1'b0);
    check_info();
    apply_setup(1'b0);
    ready_mode = READY_GENTLE;
    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
    inject_strobe_beat = 14;
    start_samples();
    wait (expected_window == 0 && packet_length >= 2 * receiver_beats);

    // An injected strobe holds irq high through every presetn below.
    check_strobe_irq();

    // WRITE CUT SHORT, READ FIRST
    // The cut write puts back the baseline word's own value, so the results do not change.
    cut_word   = known_baseline(32'h0);
    probe_word = known_baseline(shadow_of(cut_word));
    pclk_reset_during(1'b1, cut_word, shadow_of(cut_word));
    apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
    check_presetn_start(probe_word);
    check_presetn_irq();
    if (error || data !== shadow_of(probe_word))
      fail($sformatf("first read after presetn of %h gave %h (pslverr %b), expected %h",
                     probe_word, data, error, shadow_of(probe_word)));

    // READ CUT SHORT, WRITE FIRST
    threshold = shadow_of(THRESH + 13'd60);
    pclk_reset_during(1'b0, cut_word, 32'h0);
    apb_phases(1'b1, THRESH + 13'd60, threshold ^ 32'h00FF_00FF, data, error, completed);
    check_presetn_start(THRESH + 13'd60);
    check_presetn_irq();
    if (error)
      fail("first write after presetn refused");
    check_register(THRESH + 13'd60, threshold ^ 32'h00FF_00FF);
    write_register(THRESH + 13'd60, threshold);
    check_register(cut_word, shadow_of(cut_word));

    // PRESETN AFTER EDGE C, FRAME RUNNING
    engine_running = 1'b1;
    presetn_after_seen(8, 1'b1);
    engine_running = 1'b0;
    if (expected_window >= window_count)
      fail("the frame ended before the last write cut by presetn after edge C");

    // THRESHOLDS AFTER THE CUTS
    for (int tone = 0; tone < 16; tone++)
      check_register(THRESH + 13'(4 * tone), shadow_of(THRESH + 13'(4 * tone)));

    // BASELINE WRITE STILL OPEN
    // A baseline write whose edge C comes ten cycles before a receiver's first result beat waits while the
    // close reads the baselines, so the clk side can still hold it at the seventh pclk edge after a presetn
    // pulse. The first transfer, a register read answered at C + 3, must then start after that edge and return
    // its own data.
    open_late = 0;
    attempts  = 0;
    while (open_late == 0 && attempts < 6) begin
      aim_before_close(10);
      pclk_pulse_during(cut_word, 30.0 + 1.0 * (attempts % 3));
      attempts++;
      apb_phases(1'b0, THRESH + 13'd56, 32'h0, data, error, completed);
      check_presetn_start(THRESH + 13'd56);
      check_presetn_irq();
      if (error || data !== shadow_of(THRESH + 13'd56))
        fail($sformatf("first read after presetn of %h gave %h (pslverr %b), expected %h", THRESH + 13'd56, data,
                       error, shadow_of(THRESH + 13'd56)));
      if (apb_done_ps > completion_edge(clk_after(clk_after(pclk_after(presetn_rise_ps, 7), 2), ANSWER_REGISTER - 1)))
        open_late++;
    end
    if (cut_word < BASELINE || open_late == 0)
      fail("no first transfer after presetn waited for a baseline write that the clk side still held");
    else
      $display("first transfer after pulse %0d started after the seventh pclk edge, behind a baseline write", attempts);

    // SHORT PULSES UNTIL THE LAST WINDOW
    // A baseline write waits while a close reads the baseline memory, so the clk side can still hold
    // the cut write when the pclk side is ready again. Each pulse comes 30 to 32 ns into the access
    // phase, just after the clk side has taken the write, and the closes shift under them.
    pulses = 0;
    while (expected_window < window_count && pulses < 1000) begin
      pclk_pulse_during(cut_word, 30.0 + 1.0 * (pulses % 3));
      apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
      check_presetn_start(probe_word);
      check_presetn_irq();
      if (error || data !== shadow_of(probe_word))
        fail($sformatf("first read after presetn pulse %0d of %h gave %h (pslverr %b), expected %h",
                       pulses, probe_word, data, error, shadow_of(probe_word)));
      pulses++;
    end
    $display("%0d presetn pulses, first transfers %0d to %0d pclk cycles after their earliest edge", pulses,
             presetn_margin, presetn_widest);
    check_register(cut_word, shadow_of(cut_word));

    // BIT AND ENABLE KEPT
    check_register(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME);
    read_register(STATUS, data);
    if (!data[STROBE_IN_FRAME])
      fail($sformatf("STATUS %h after presetn pulses, STROBE_IN_FRAME lost", data));
    irq_write(STATUS, 32'h1 << STROBE_IN_FRAME, 1'b0);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);

    wait_case_end();
    apply_final();
    check_case_end();

    // FRAME_DONE KEPT
    // With the frame ended, presetn cuts a STATUS read, and the first read finds FRAME_DONE still set.
    irq_write(IRQ_ENABLE, 32'h1 << FRAME_DONE, 1'b1);
    pclk_reset_during(1'b0, STATUS, 32'h0);
    apb_phases(1'b0, STATUS, 32'h0, data, error, completed);
    check_presetn_irq();
    if (error)
      fail("first STATUS read after presetn refused");
    else
      check_status(data, 32'h0, "first STATUS read after presetn");
    check_register(IRQ_ENABLE, 32'h1 << FRAME_DONE);
    irq_write(STATUS, 32'h1 << FRAME_DONE, 1'b0);
    frames_cleared = frames_started;
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    check_status_register(32'h0);
  endtask

  task automatic run_apb_rules();
    logic [12:0] unmapped [9];
    bit          chain_write [16];
    logic [12:0] chain_address [16];
    logic [31:0] chain_data [16];
    logic [31:0] chain_read [16];
    bit          chain_error [16];
    logic [31:0] saved;
    logic [12:0] tone_word;
    logic [12:0] baseline_word;
    bit          error;

    check_reset_values();
    apply_setup(1'b0);

    // INTERRUPT ENABLES
    // Only bits 5:1 are stored. Nothing is set, so irq stays low with every enable.
    irq_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    check_register(IRQ_ENABLE, 32'h0000_003E);
    irq_write(IRQ_ENABLE, 32'hFFFF_FFC1, 1'b0);
    check_register(IRQ_ENABLE, 32'h0);
    irq_write(IRQ_ENABLE, 32'h0000_0015, 1'b0);
    check_register(IRQ_ENABLE, 32'h0000_0014);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);

    // REFUSED IN IDLE
    unmapped = '{13'h024, 13'h03C, 13'h0A0, 13'h0FC, FREQ + 13'(4 * bin_count), 13'h17C, 13'h7FC, 13'hC00, 13'hFFC};
    foreach (unmapped[index]) begin
      expect_refused(1'b1, unmapped[index], 32'hA5A5_A5A5);
      expect_refused(1'b1, unmapped[index], 32'h5A5A_5A5A);
      expect_refused(1'b0, unmapped[index], 32'h0);
    end
    expect_refused(1'b1, SCHED, 32'h0000_8383);
    expect_refused(1'b1, SCHED + 13'd4, 32'h009F_0081);
    expect_refused(1'b1, CONFIG, (shadow_of(CONFIG) & ~32'h0F00) | 32'h0D00);
    check_shadow_registers();
    check_tables(1);

    // ACCEPTED IN IDLE
    // Invalid lanes may repeat a bin or name one beyond BINS, and keep their bin fields.
    saved = shadow_of(SCHED + 13'd28);
    write_register(SCHED + 13'd28, 32'h7F63_E3E1);
    check_register(SCHED + 13'd28, 32'h1F03_8381);
    write_register(SCHED + 13'd28, saved);
    saved = shadow_of(CONFIG);
    write_register(CONFIG, (saved & ~32'h0F00) | 32'h0C00);
    check_register(CONFIG, (saved & ~32'h0F00) | 32'h0C00);
    write_register(CONFIG, saved | 32'hFFF8_F008);
    check_register(CONFIG, saved);
    saved = shadow_of(FREQ + 13'(4 * (bin_count - 1)));
    write_register(FREQ + 13'(4 * (bin_count - 1)), 32'hFFFF_FC00 | (saved ^ 32'h2AA));
    check_register(FREQ + 13'(4 * (bin_count - 1)), saved ^ 32'h2AA);
    write_register(FREQ + 13'(4 * (bin_count - 1)), saved);

    // BACK-TO-BACK TRANSFERS
    // Each setup phase follows the previous access phase without an idle cycle.
    for (int tone = 0; tone < 8; tone++) begin
      chain_write[2 * tone]       = 1'b1;
      chain_address[2 * tone]     = THRESH + 13'(4 * tone);
      chain_data[2 * tone]        = 32'h1357_9BDF ^ (32'h0101_0101 * tone);
      chain_write[2 * tone + 1]   = 1'b0;
      chain_address[2 * tone + 1] = tone % 2 == 0 ? THRESH + 13'(4 * tone) : INFO;
      chain_data[2 * tone + 1]    = '0;
    end
    shadow[int'(INFO) / 4] = 32'(bin_count);
    apb_chain(chain_write, chain_address, chain_data, chain_read, chain_error);
    for (int index = 0; index < 16; index++) begin
      if (chain_error[index])
        fail($sformatf("back-to-back transfer %0d to %h refused", index, chain_address[index]));
      else if (chain_write[index])
        shadow_write(chain_address[index], chain_data[index]);
      else if (chain_read[index] !== shadow_of(chain_address[index]))
        fail($sformatf("back-to-back read %0d of %h gave %h, expected %h", index, chain_address[index],
                       chain_read[index], shadow_of(chain_address[index])));
    end
    for (int tone = 0; tone < 8; tone++)
      write_register(THRESH + 13'(4 * tone), 32'hFFFF_FFFF);
    check_shadow_registers();

    // TRANSFER TIMING IN IDLE
    // Each transfer starts as soon as the slave can take it, and each round ends with a gap of up to three
    // cycles.
    repeat (8) @(negedge pclk);
    for (int round = 0; round < 4; round++) begin
      timed_read(CTRL, shadow_of(CTRL));
      timed_read(INFO, 32'(bin_count));
      timed_write(THRESH + 13'(4 * round), 32'h0BAD_0000 | 32'(round));
      timed_read(THRESH + 13'(4 * round), 32'h0BAD_0000 | 32'(round));
      timed_write(THRESH + 13'(4 * round), 32'hFFFF_FFFF);
      tone_word = TONE + 13'(1024 * round + 4 * (40 + round));
      timed_read(tone_word, shadow_of(tone_word));
      timed_write(tone_word, shadow_of(tone_word));
      baseline_word = BASELINE + 13'(4 * (60 + round));
      timed_read(baseline_word, shadow_of(baseline_word));
      timed_read(IRQ_ENABLE, shadow_of(IRQ_ENABLE));
      timed_transfer(1'b1, 13'h024, 32'h0, saved, error);
      if (!error)
        fail("write to 024 accepted, it must be refused");
      repeat (round) @(negedge pclk);
    end

    // REFUSED DURING A FRAME
    // Each window starts one cycle later than its slot, so that the closes meet the pclk edges at every phase.
    irq_write(IRQ_ENABLE, 32'h1 << STROBE_IN_FRAME, 1'b0);
    ready_mode         = READY_GENTLE;
    inject_strobe_beat = 14;
    window_delay       = 1;
    start_samples();
    wait (frames_started >= 1);
    repeat (2 * VECTOR_CYCLES) @(negedge clk);
    expect_refused(1'b1, CONFIG, shadow_of(CONFIG) ^ 32'h1);
    expect_refused(1'b1, SCHED, shadow_of(SCHED) == 32'h80 ? 32'h81 : 32'h80);
    expect_refused(1'b1, FREQ, shadow_of(FREQ) ^ 32'h155);
    for (int lane = 0; lane < 4; lane++) begin
      tone_word = TONE + 13'(lane * 1024 + 20);
      expect_refused(1'b1, tone_word, ~shadow_of(tone_word));
      expect_refused(1'b0, tone_word, 32'h0);
    end
    check_register(CONFIG, shadow_of(CONFIG));
    check_register(SCHED, shadow_of(SCHED));
    check_register(FREQ, shadow_of(FREQ));

    // ACCEPTED DURING A FRAME
    // Clearing ENABLE must not stop the running frame.
    write_register(CTRL, 32'h0);
    check_register(CTRL, 32'h0);
    baseline_word = known_baseline(32'h0);
    write_register(baseline_word, shadow_of(baseline_word));
    check_register(baseline_word, shadow_of(baseline_word));
    saved = shadow_of(THRESH + 13'd36);
    write_register(THRESH + 13'd36, saved ^ 32'h1);
    check_register(THRESH + 13'd36, saved ^ 32'h1);
    write_register(THRESH + 13'd36, saved);

    // STATUS WRITE 1 TO CLEAR
    // The bench raised smp_frame on a beat inside the frame, so STROBE_IN_FRAME is set, and its enable
    // raises irq.
    wait (strobe_injected);
    repeat (10) @(negedge clk);
    check_strobe_irq();
    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    irq_write(STATUS, 32'h0, 1'b1);
    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    irq_write(STATUS, 32'h1 << FRAME_ACTIVE, 1'b1);
    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));

    // ENABLE WITH THE BIT SET
    irq_write(IRQ_ENABLE, 32'h3E & ~(32'h1 << STROBE_IN_FRAME), 1'b0);
    check_status_register((32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    irq_write(IRQ_ENABLE, 32'h3E, 1'b1);
    irq_write(STATUS, 32'h1 << STROBE_IN_FRAME, 1'b0);
    check_status_register(32'h1 << FRAME_ACTIVE);
    check_short_pulse();
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    write_register(DROPS, 32'hFFFF_FFFF);
    check_register(DROPS, 32'h0);
    write_register(CTRL, 32'h1);

    // BASELINE READS DURING CLOSES
    // Until the last window has closed. Each may wait while a close reads the baselines. Near a close an
    // access is held back to an offset from the close that no access has had yet; elsewhere they run back
    // to back.
    engine_running = 1'b1;
    foreach (close_sampled[index])
      close_sampled[index] = 1'b0;
    while (expected_window < window_count) begin
      aim_at_close();
      baseline_word = BASELINE + 13'(4 * ((37 * timed_transfers) % 256));
      timed_transfer(1'b0, baseline_word, 32'h0, saved, error, BASELINE_WAIT);
      if (error || saved !== shadow_of(baseline_word))
        fail($sformatf("read of %h during a frame gave %h (pslverr %b), expected %h", baseline_word, saved,
                       error, shadow_of(baseline_word)));
      note_close_access(timed_seen_ps, timed_late);
    end
    engine_running = 1'b0;
    check_close_waits();

    wait_case_end();
    apply_final();
    check_case_end();

    // NOTHING CHANGED BY REFUSALS
    for (int lane = 0; lane < 4; lane++)
      check_register(TONE + 13'(lane * 1024 + 20), shadow_of(TONE + 13'(lane * 1024 + 20)));

    // SAMPLE OVERRUN
    // A frame sent without gaps runs more than one block ahead of the engine. Its results are not defined,
    // but it sets SAMPLE_OVERRUN and still ends.
    check_sample_overrun();
  endtask

  // A frame sent without gaps. Its third block starts arriving while its first is still being processed, so
  // the edge that takes that block's first beat is returned.
  task automatic overrun_frame(input int vectors, output longint overrun_ps);
    @(negedge clk);
    for (int beat = 0; beat < 4 * vectors; beat++) begin
      smp_valid = 1'b1;
      smp_frame = beat == 0;
      smp_data  = {4{10'(beat * 37)}};
      if (beat == 2 * 4 * 32)
        overrun_ps = clk_after(now_ps(), 1);
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_data  = '0;
    frames_started++;
  endtask

  // CLEAR ONE EDGE AFTER AN EVENT
  // A strobe inside the frame sets STROBE_IN_FRAME at edge B + 3, and a clear of every bit whose edge C is
  // B + 1 is answered at B + 4 while the frame runs, so the bit is set for one clk cycle. irq may not show it,
  // or show it for one pclk cycle from the second pclk edge after B + 3, and is low once the clear has
  // completed. The strobe goes on the beat of the next vector whose edge B suits a pclk edge.
  task automatic check_short_pulse();
    logic [31:0] data;
    bit          error;
    bit          completed;
    bit          shown = 1'b0;
    longint      seen;
    longint      beat;
    longint      chosen;
    longint      start;
    longint      set_edge;
    int          changes;

    for (int attempt = 0; attempt < 8 && !shown; attempt++) begin
      seen = vector_ps;
      wait (vector_ps != seen);
      start = -1;
      for (int index = 0; index < 4 && start < 0; index++) begin
        beat = vector_ps + longint'(VECTOR_CYCLES + index) * clk_step;
        for (longint edge_s = pclk_after(now_ps(), 3); clk_after(edge_s, 2) <= beat + clk_step; edge_s += pclk_step)
          if (clk_after(edge_s, 2) == beat + clk_step && edge_s >= apb_start_ps) begin
            start  = edge_s;
            chosen = beat;
          end
      end
      if (start < 0)
        continue;
      strobe_at_ps = chosen;
      changes      = irq_changes;
      wait_pclk_fall(start - pclk_step - pclk_step / 2);
      apb_phases(1'b1, STATUS, 32'hFFFF_FFFF, data, error, completed);
      if (strobe_at_ps >= 0 || strobe_ps != chosen) begin
        strobe_at_ps = -1;
        continue;
      end
      shown    = 1'b1;
      set_edge = chosen + STATUS_EDGES * clk_step;
      if (error || apb_done_ps != completion_edge(clk_after(chosen + clk_step, 3)))
        fail($sformatf("clear of every bit one edge after a strobe's STROBE_IN_FRAME edge completed off its edge (pslverr %b)",
                       error));
      else if (irq_at_done !== 1'b0 || irq !== 1'b0)
        fail("irq high after a clear of every bit one edge after STROBE_IN_FRAME was set");
      else if (irq_changes == changes)
        $display("STROBE_IN_FRAME set and cleared one edge later: irq did not move");
      else if (irq_changes != changes + 2 || irq_rise_ps != pclk_after(set_edge, 2) || irq_fall_ps != irq_rise_ps + pclk_step)
        fail($sformatf("STROBE_IN_FRAME set and cleared one edge later: irq moved %0d times, high from %0d to %0d ps after the second pclk edge after the set",
                       irq_changes - changes, irq_rise_ps - pclk_after(set_edge, 2), irq_fall_ps - pclk_after(set_edge, 2)));
      else
        $display("STROBE_IN_FRAME set and cleared one edge later: irq high for one pclk cycle");
    end
    if (!shown)
      fail("no strobe was placed one edge before a clear of every bit");
    check_status_register(32'h1 << FRAME_ACTIVE);
  endtask

  task automatic check_sample_overrun();
    logic [31:0] ended;
    logic [31:0] status;
    int          vectors = 32 * (config_field(0, 3) + 1) * (config_field(4, 4) + 1);
    int          changes;
    longint      overrun_ps;
    longint      expected;

    if (vectors < 96) begin
      fail($sformatf("case %s has frames of %0d vectors, the overrun needs three blocks", case_name, vectors));
      return;
    end
    read_register(FRAMES, ended);
    check_status_register(32'h0);
    irq_write(IRQ_ENABLE, 32'h1 << SAMPLE_OVERRUN, 1'b0);
    ignore_results = 1'b1;
    changes = irq_changes;
    overrun_frame(vectors, overrun_ps);

    // The overrun is set while the blocks arrive, long before the frame ends, at the third clk edge after the
    // edge that takes the overrunning block's first beat.
    repeat (3) @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq low after a frame overran the sample buffer with SAMPLE_OVERRUN enabled");
    expected = pclk_after(overrun_ps + STATUS_EDGES * clk_step, 2);
    if (irq_changes != changes + 1 || irq_rise_ps != expected)
      fail($sformatf("irq moved %0d times after an overrun, rose %0d pclk edges from the second pclk edge after its edge",
                     irq_changes - changes, (irq_rise_ps - expected) / pclk_step));
    wait_frames_ended();
    repeat (100) @(posedge clk);
    ignore_results = 1'b0;

    read_register(STATUS, status);
    check_status(status, 32'h1 << SAMPLE_OVERRUN, "STATUS after a frame that overran the sample buffer");
    check_register(FRAMES, ended + 32'h1);

    // DISABLE, ENABLE AND CLEAR
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    check_status_register(32'h1 << SAMPLE_OVERRUN);
    irq_write(IRQ_ENABLE, 32'h1 << SAMPLE_OVERRUN, 1'b1);
    irq_write(STATUS, 32'h1 << SAMPLE_OVERRUN, 1'b0);
    check_status_register(32'h0);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);

    // WITHOUT ITS ENABLE
    // A second overrun with two other enables set, neither of which this frame sets, leaves irq low.
    irq_write(IRQ_ENABLE, (32'h1 << STROBE_IN_FRAME) | (32'h1 << HOP_BLOCKED), 1'b0);
    ignore_results = 1'b1;
    changes = irq_changes;
    overrun_frame(vectors, overrun_ps);
    wait_frames_ended();
    repeat (100) @(posedge clk);
    ignore_results = 1'b0;
    if (irq !== 1'b0 || irq_changes != changes)
      fail("irq moved when SAMPLE_OVERRUN was set with its enable off");
    read_register(STATUS, status);
    check_status(status, 32'h1 << SAMPLE_OVERRUN, "STATUS after an overrun with its enable off");
    check_register(FRAMES, ended + 32'h2);
    irq_write(STATUS, 32'h1 << SAMPLE_OVERRUN, 1'b0);
    irq_write(IRQ_ENABLE, 32'h0, 1'b0);
    check_status_register(32'h0);
  endtask

  // The injected strobe sets STROBE_IN_FRAME at the third clk edge after the edge that takes it, and irq
  // follows at the second pclk edge after that.
  task automatic check_strobe_irq();
    longint earliest = pclk_after(strobe_ps, 2);
    longint expected = pclk_after(strobe_ps + STATUS_EDGES * clk_step, 2);
    if (irq !== 1'b1 || irq_rise_ps < earliest || irq_rise_ps > earliest + 2 * pclk_step)
      fail($sformatf("irq %b, rose %0d ps after the injected strobe, expected from the second pclk edge after it",
                     irq, irq_rise_ps - strobe_ps));
    else if (irq_rise_ps != expected)
      fail($sformatf("irq rose %0d pclk edges from the second pclk edge after the strobe's STROBE_IN_FRAME edge",
                     (irq_rise_ps - expected) / pclk_step));
    else
      $display("irq rose %0d pclk edges after the injected strobe", (irq_rise_ps - earliest) / pclk_step + 2);
  endtask

  // BASELINE WAITS AGAINST THE CLOSES
  // An access waits only while a close reads the baselines of one receiver's drive bins, which takes at most
  // 16 clk cycles. Counted from the edge at which each receiver's first result beat is offered, the edges C
  // of the accesses that waited must therefore form one run of at most 16 edges, and every access between
  // the first and the last of them must have waited.

  // Offset in clk cycles from the nearest receiver's first result beat, or CLOSE_SPAN + 1 if none is near.
  function automatic int close_offset(input longint seen);
    longint distance;
    longint best = longint'(CLOSE_SPAN + 1) * clk_step;
    for (int burst = 0; burst < burst_count; burst++) begin
      distance = seen - burst_start[burst];
      if ((distance < 0 ? -distance : distance) < (best < 0 ? -best : best))
        best = distance;
    end
    return int'(best / clk_step);
  endfunction

  function automatic void note_close_access(input longint seen, input bit waited);
    if (close_count < CLOSE_DEPTH) begin
      close_seen[close_count]   = seen;
      close_waited[close_count] = waited;
      close_count++;
    end
  endfunction

  // A burst can be offered after the access near it has completed, so the last few accesses are placed again.
  function automatic void mark_close_offsets(input int from);
    int offset;
    for (int access = from < 0 ? 0 : from; access < close_count; access++) begin
      offset = close_offset(close_seen[access]);
      if (offset >= -CLOSE_SPAN && offset <= CLOSE_SPAN)
        close_sampled[offset + CLOSE_SPAN] = 1'b1;
    end
  endfunction

  // Waits until the falling pclk edge before the setup phase that puts the next access's edge C at an offset
  // from the next receiver's first beat that no access has had yet. The next burst is predicted from the
  // last two; at the end of a window there is none, and the access goes at once.
  task automatic aim_at_close();
    longint gap;
    longint next_burst;
    longint start;
    int     offset;

    mark_close_offsets(close_count - 4);
    if (burst_count < 2)
      return;
    gap = burst_start[burst_count - 1] - burst_start[burst_count - 2];
    if (gap > longint'(VECTOR_CYCLES) * clk_step)
      return;
    next_burst = burst_start[burst_count - 1] + gap;
    start = pclk_after(now_ps(), 2);
    if (start < apb_start_ps)
      start = apb_start_ps;
    for (; clk_after(start, 2) <= next_burst + longint'(CLOSE_SPAN) * clk_step; start += pclk_step) begin
      offset = int'((clk_after(start, 2) - next_burst) / clk_step);
      if (offset >= -CLOSE_SPAN && !close_sampled[offset + CLOSE_SPAN]) begin
        wait_pclk_fall(start - pclk_step - pclk_step / 2);
        return;
      end
    end
  endtask

  function automatic void check_close_waits();
    bit    waited [0:2*CLOSE_SPAN];
    int    offset;
    int    first = CLOSE_SPAN + 1;
    int    last = -CLOSE_SPAN - 1;
    string line = "";

    foreach (waited[index])
      waited[index] = 1'b0;
    mark_close_offsets(0);
    for (int access = 0; access < close_count; access++) begin
      offset = close_offset(close_seen[access]);
      if (offset >= -CLOSE_SPAN && offset <= CLOSE_SPAN && close_waited[access]) begin
        waited[offset + CLOSE_SPAN] = 1'b1;
        if (offset < first)
          first = offset;
        if (offset > last)
          last = offset;
      end
    end
    foreach (close_sampled[index])
      line = {line, !close_sampled[index] ? "." : waited[index] ? "w" : "-"};
    $display("baseline accesses from %0d to %0d cycles around a close's first beat: %s", -CLOSE_SPAN, CLOSE_SPAN, line);

    if (first > last)
      fail("no baseline access met a close");
    else if (last - first + 1 > BASELINE_WAIT)
      fail($sformatf("baseline accesses waited from %0d to %0d cycles around a close, more than %0d",
                     first, last, BASELINE_WAIT));
    for (int index = 0; index <= 2 * CLOSE_SPAN; index++) begin
      if (!close_sampled[index])
        fail($sformatf("no baseline access %0d cycles around a close", index - CLOSE_SPAN));
      else if (index - CLOSE_SPAN > first && index - CLOSE_SPAN < last && !waited[index])
        fail($sformatf("a baseline access %0d cycles around a close did not wait", index - CLOSE_SPAN));
    end
  endfunction

  // Pulses rst_n alone and loads the registers again. The tone tables and baselines must survive.
  task automatic restart_clk_domain();
    @(negedge clk);
    rst_n = 1'b0;
    reset_monitor();
    shadow_reset_registers();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge pclk);
    apply_setup(1'b1);
  endtask

  // The case holds two frames. The first pass sends the earlier one alone and measures its two hop beats
  // from its last beat. Each later pass repeats it after a clk reset and starts the later frame at one
  // cycle around those beats. An exchange is used by the later frame only if its beat came in an
  // earlier cycle than that frame's first beat.
  task automatic run_hop_edge();
    longint offsets [4];
    int     intended;
    int     used;

    check_info();
    if (hop_count != 2) begin
      fail($sformatf("case %s has %0d hop beats, the edge run needs two", case_name, hop_count));
      return;
    end
    for (int index = beat_count - 1; index > 0 && edge_item < 0; index--)
      if (beat_items[index][47:44] != IDLE && beat_items[index][40])
        edge_item = index;
    apply_setup(1'b0);
    ready_mode = READY_GENTLE;

    // EARLIER FRAME ALONE
    beat_limit   = edge_item;
    window_count = 1;
    start_samples();
    wait (samples_done);
    wait (expected_window >= 1 && hop_index >= hop_count);
    wait_frames_ended();
    check_case_end();
    offsets[0] = hop_cycle[0] - earlier_end - 1;
    offsets[1] = hop_cycle[0] - earlier_end;
    offsets[2] = hop_cycle[1] - earlier_end;
    offsets[3] = hop_cycle[1] - earlier_end + 1;
    $display("hop beats %0d and %0d cycles after the earlier frame's last beat", offsets[1], offsets[2]);

    // LATER FRAME AROUND THE HOP BEATS
    for (int pass = 0; pass < 4; pass++) begin
      restart_clk_domain();
      beat_limit   = beat_count;
      window_count = 2;
      edge_delay   = offsets[pass];
      intended     = pass < 2 ? 0 : pass - 1;
      start_samples();
      wait (edge_cycle >= 0 && hop_index >= hop_count);

      used = 0;
      for (int hop = 0; hop < hop_count; hop++)
        if (hop_cycle[hop] < edge_cycle)
          used++;
      $display("later frame %0d cycles after the earlier one, hop beats at %0d and %0d: %0d exchanges used",
               edge_cycle - earlier_end, hop_cycle[0] - earlier_end, hop_cycle[1] - earlier_end, used);
      if (used != intended)
        fail($sformatf("hop beats moved, so the later frame came after %0d of them instead of %0d", used, intended));
      for (int beat = 0; beat < window_beats; beat++)
        expected_results[window_beats + beat] = outcome_results[used * PACKET_DEPTH + beat];

      wait_case_end();
      apply_final();
      check_case_end();
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", later_cases))
      later_cases = test_name;
    take_next_case();
    for (int word = 0; word < 2048; word++) begin
      shadow[word]       = '0;
      shadow_known[word] = 1'b0;
    end
    reset_monitor();
    load_case();
    beat_limit = beat_count;
    if (test_name == "hop_edge")
      arm_watchdog(5, 1200);
    else
      arm_watchdog(test_name == "reset_clk" ? 2 : 1, test_name == "idle_start" ? setup_count + 200 : 400);
    $display("test %s, case %s: BINS %0d, %0d windows, %0d hop beats, clk period %0.3f ns",
             test_name, case_name, bin_count, window_count, hop_count, clk_period);
    if (test_name == "reset_clk")
      test_mode_reset();
    reset_both();

    if (errors == 0) begin
      if (test_name == "idle_start")
        run_idle_start();
      else if (test_name == "overflow")
        run_overflow();
      else if (test_name == "reset_clk")
        run_reset_clk();
      else if (test_name == "reset_pclk")
        run_reset_pclk();
      else if (test_name == "apb_rules")
        run_apb_rules();
      else if (test_name == "hop_edge")
        run_hop_edge();
      else if (test_name inside {"workload", "long", "saturate", "hop", "twice", "worst_schedule", "reschedule",
                                 "one_slot"})
        run_case();
      else
        fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
