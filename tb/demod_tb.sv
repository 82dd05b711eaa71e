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

  // ITEM KINDS
  localparam logic [7:0] WRITE         = 8'h01;
  localparam logic [7:0] READ          = 8'h02;
  localparam logic [7:0] WRITE_REFUSED = 8'h03;
  localparam logic [7:0] READ_REFUSED  = 8'h04;
  localparam logic [3:0] IDLE          = 4'h1;

  // REGISTER MAP
  localparam logic [12:0] CTRL     = 13'h000;
  localparam logic [12:0] CONFIG   = 13'h004;
  localparam logic [12:0] STATUS   = 13'h008;
  localparam logic [12:0] DROPS    = 13'h00C;
  localparam logic [12:0] STALE    = 13'h010;
  localparam logic [12:0] BLOCKED  = 13'h014;
  localparam logic [12:0] FRAMES   = 13'h018;
  localparam logic [12:0] INFO     = 13'h01C;
  localparam logic [12:0] THRESH   = 13'h040;
  localparam logic [12:0] SCHED    = 13'h080;
  localparam logic [12:0] FREQ     = 13'h100;
  localparam logic [12:0] BASELINE = 13'h800;
  localparam logic [12:0] TONE     = 13'h1000;

  // STATUS BITS
  localparam int FRAME_ACTIVE    = 0;
  localparam int RESULT_OVERFLOW = 1;
  localparam int STROBE_IN_FRAME = 3;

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

  localparam int VECTOR_CYCLES = 144;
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

  // RUN STATE
  string       test_name = "";
  string       case_name = "";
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
  bit          samples_abort = 1'b0;
  bit          samples_done = 1'b0;
  int          frames_started = 0;
  int          items_sent = 0;
  int          windows_sent = 0;
  longint      window_last_sample [0:WINDOW_DEPTH-1];
  int          inject_strobe_beat = -1;
  bit          strobe_injected = 1'b0;
  int          beat_limit = 0;
  int          edge_item = -1;                // first beat item of the later frame
  longint      edge_delay = -1;               // its cycle after the earlier frame's last beat
  longint      edge_cycle = -1;
  longint      earlier_end = -1;

  // RESULT MONITOR
  bit          allow_drops = 1'b0;
  logic [63:0] packet [0:PACKET_DEPTH-1];
  int          packet_length = 0;
  int          expected_window = 0;
  longint      received_beats = 0;
  byte         window_outcome [0:WINDOW_DEPTH-1];
  int          window_received [0:WINDOW_DEPTH-1];
  longint      worst_latency = 0;
  int          hop_index = 0;
  longint      hop_cycle [0:HOP_DEPTH-1];

  // STREAM CONSUMER
  int          ready_mode = READY_ALWAYS;
  int          ready_count = 0;
  int          rule_period = 32;

  // BACKGROUND TRANSFER
  bit          apb_abort = 1'b0;
  bit          background_done = 1'b0;
  bit          background_completed = 1'b0;
  bit          background_error = 1'b0;
  logic [31:0] background_data = '0;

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
    .scan_out    (scan_out)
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
    .scan_out    (scan_out),
    .violations  (violations)
  );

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
    string folder = $sformatf("tests/cases/%s", case_name);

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
    watchdog_cycles = 3 * (passes * (stream_cycles + 20000) + register_cycles) + 50000;
  endtask

  // REGISTER SHADOW
  function automatic logic [31:0] stored_bits(input logic [12:0] address);
    if (address == CTRL)
      return 32'h0000_0001;
    if (address == CONFIG)
      return 32'h0007_0FF7;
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
  endfunction

  function automatic void shadow_reset_registers();
    for (int word = 0; word < 512; word++) begin
      shadow[word]       = '0;
      shadow_known[word] = stored_bits(13'(4 * word)) != 32'h0;
    end
    for (int tone = 0; tone < 16; tone++)
      shadow[int'(THRESH) / 4 + tone] = 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_of(input logic [12:0] address);
    return shadow[address[12:2]];
  endfunction

  function automatic int config_field(input int low, input int width);
    return int'((shadow_of(CONFIG) >> low) & ((32'd1 << width) - 1));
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
        read_data = apb_prdata;
        error     = apb_pslverr;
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
        if (error || read_data !== data)
          fail($sformatf("%s item %0d: read of %h gave %h (pslverr %b), expected %h",
                         file, index, address, read_data, error, data));
      WRITE_REFUSED, READ_REFUSED:
        if (!error)
          fail($sformatf("%s item %0d: access to %h accepted, it must be refused", file, index, address));
      default:
        fail($sformatf("%s item %0d: unknown kind %h", file, index, kind));
    endcase
  endtask

  task automatic apply_setup(input bit registers_only);
    for (int index = 0; index < setup_count; index++)
      if (!registers_only || setup_items[index][44:32] < BASELINE)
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
    for (int tone = 0; tone < 16; tone++)
      check_register(THRESH + 13'(4 * tone), shadow_of(THRESH + 13'(4 * tone)));
    for (int slot = 0; slot < 8; slot++)
      check_register(SCHED + 13'(4 * slot), shadow_of(SCHED + 13'(4 * slot)));
    for (int bin = 0; bin < bin_count; bin++)
      check_register(FREQ + 13'(4 * bin), shadow_of(FREQ + 13'(4 * bin)));
  endtask

  task automatic check_reset_values();
    shadow_reset_registers();
    check_register(STATUS, 32'h0);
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
  // frames as the design should, to know when each window's last beat is taken.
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

      if (index == edge_item && edge_delay >= 0)
        slot_start = earlier_end + edge_delay;
      if (vector_beat == 0)
        while (cycle < slot_start && !samples_abort)
          @(negedge clk);
      if (samples_abort)
        break;
      if (index == edge_item)
        edge_cycle = cycle;
      if (index == edge_item - 1)
        earlier_end = cycle;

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
      end

      smp_valid = 1'b1;
      smp_frame = frame_bit;
      smp_data  = item[39:0];

      if (collecting) begin
        if (frame_beat % window_length == window_length - 1 && windows_sent < WINDOW_DEPTH) begin
          window_last_sample[windows_sent] = cycle;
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
      if (packet_length == window_beats && chosen < windows_sent)
        if (cycle - window_last_sample[chosen] > worst_latency)
          worst_latency = cycle - window_last_sample[chosen];
      expected_window = chosen + 1;
    end
    packet_length = 0;
  endfunction

  function automatic void take_result(input logic [63:0] data, input logic last);
    packet[packet_length] = data;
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
    if (armed && res_tvalid && res_tready)
      take_result(res_tdata, res_tlast);
    if (armed && hop_valid) begin
      if (hop_index < HOP_DEPTH)
        hop_cycle[hop_index] = cycle;
      take_hop(hop_tone, hop_freq);
    end
  end

  // RUN STEPS
  task automatic wait_case_end();
    wait (samples_done);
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
    presetn = 1'b0;
    wait (background_done);
    repeat (3) @(negedge pclk);
    apb_abort = 1'b0;
    presetn   = 1'b1;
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
    apb_abort = 1'b1;
    presetn   = 1'b0;
    #1.0;
    presetn = 1'b1;
    if (!background_done)
      apb_bus_idle();
    wait (background_done);
    apb_abort = 1'b0;
    @(negedge pclk);
  endtask

  // A non-zero baseline word that the case wrote, from the last receiver down; THRESH[0] if there is none.
  function automatic logic [12:0] known_baseline(input logic [31:0] differs_from);
    for (int word = int'(BASELINE) / 4 + 255; word >= int'(BASELINE) / 4; word--)
      if (shadow_known[word] && shadow[word] != 32'h0 && shadow[word] != differs_from)
        return 13'(4 * word);
    return THRESH;
  endfunction

  // RUNS
  task automatic run_case();
    check_info();
    apply_setup(1'b0);
    ready_mode = test_name == "workload" ? READY_ALWAYS : READY_GENTLE;
    start_samples();
    wait_case_end();
    apply_final();
    check_case_end();
    if (test_name == "workload")
      $display("FIGURE vector_cycles %0d", (worst_latency + 31) / 32);
  endtask

  task automatic run_idle_start();
    check_info();
    apply_setup(1'b0);

    // READ BACK FROM IDLE
    check_tables(1);
    check_shadow_registers();

    ready_mode = READY_GENTLE;
    start_samples();
    wait_case_end();
    apply_final();
    check_case_end();
  endtask

  task automatic run_overflow();
    logic [31:0] status;
    int          dropped_windows = 0;

    check_info();
    if (window_count < 4) begin
      fail($sformatf("case %s has %0d windows, the overflow run needs four", case_name, window_count));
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

    // LONG STALL
    // The stall starts in mid-window 1 and ends after window 2's first beat has been made, so window 1
    // is cut short and window 2 is dropped whole.
    wait (expected_window == 1 && packet_length >= 4 * receiver_beats);
    ready_mode = READY_STALL;
    wait (windows_sent >= 3);
    repeat (2000) @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait_case_end();

    // OUTCOME
    for (int window = 0; window < window_count; window++) begin
      if (window_outcome[window] == DROPPED)
        dropped_windows++;
      if (window == 1 && window_outcome[window] != DAMAGED)
        fail($sformatf("window 1 outcome %0d, expected a short packet", window_outcome[window]));
      else if (window == 2 && window_outcome[window] != DROPPED)
        fail($sformatf("window 2 outcome %0d, expected dropped whole", window_outcome[window]));
      else if (window != 1 && window != 2 && window_outcome[window] != FULL)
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
    write_register(STATUS, 32'h1 << RESULT_OVERFLOW);
    read_register(STATUS, status);
    if (status[RESULT_OVERFLOW])
      fail("RESULT_OVERFLOW not cleared by writing 1");

    apply_final();
    check_case_end();
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    bit          error;
    bit          completed;

    check_info();
    apply_setup(1'b0);
    ready_mode = READY_GENTLE;
    start_samples();

    // RESET IN MID-FRAME AND MID-TRANSFER
    wait (expected_window == 0 && packet_length >= 3 * receiver_beats);
    background_done = 1'b0;
    fork
      background_access(1'b1, THRESH + 13'd12, 32'h0001_2345);
    join_none
    wait (apb_psel && apb_penable);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    reset_monitor();
    shadow_reset_registers();
    wait (background_done);
    if (!background_completed || !background_error)
      fail("transfer cut short by rst_n ended without apb_pslverr");
    expect_refused(1'b0, CTRL, 32'h0);
    repeat (20) @(negedge clk);

    // FIRST ACCESS AFTER THE RESET
    // Refused or taken, its response must agree with what reads back once the reset has crossed.
    rst_n = 1'b1;
    @(negedge pclk);
    apb_phases(1'b1, THRESH + 13'd20, 32'h0005_4321, data, error, completed);
    $display("first access after rst_n: %s", error ? "refused" : "taken");
    repeat (20) @(negedge pclk);
    check_register(THRESH + 13'd20, error ? 32'hFFFF_FFFF : 32'h0005_4321);
    write_register(THRESH + 13'd20, 32'h0005_4321);
    check_register(THRESH + 13'd20, 32'h0005_4321);
    write_register(THRESH + 13'd20, 32'hFFFF_FFFF);

    // STATE AFTER THE RESET
    // The source goes on sending the old frame, which must be ignored.
    check_register(STATUS, 32'h0);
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
  endtask

  task automatic run_reset_pclk();
    logic [31:0] data;
    logic [31:0] threshold;
    logic [12:0] cut_word;
    logic [12:0] probe_word;
    bit          error;
    bit          completed;
    int          pulses;

    check_info();
    apply_setup(1'b0);
    ready_mode = READY_GENTLE;
    start_samples();
    wait (expected_window == 0 && packet_length >= 2 * receiver_beats);

    // WRITE CUT SHORT, READ FIRST
    // The cut write puts back the baseline word's own value, so the results do not change.
    cut_word   = known_baseline(32'h0);
    probe_word = known_baseline(shadow_of(cut_word));
    pclk_reset_during(1'b1, cut_word, shadow_of(cut_word));
    apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
    if (error || data !== shadow_of(probe_word))
      fail($sformatf("first read after presetn of %h gave %h (pslverr %b), expected %h",
                     probe_word, data, error, shadow_of(probe_word)));

    // READ CUT SHORT, WRITE FIRST
    threshold = shadow_of(THRESH + 13'd60);
    pclk_reset_during(1'b0, cut_word, 32'h0);
    apb_phases(1'b1, THRESH + 13'd60, threshold ^ 32'h00FF_00FF, data, error, completed);
    if (error)
      fail("first write after presetn refused");
    check_register(THRESH + 13'd60, threshold ^ 32'h00FF_00FF);
    write_register(THRESH + 13'd60, threshold);
    check_register(cut_word, shadow_of(cut_word));

    // SHORT PULSES UNTIL THE LAST WINDOW
    // A baseline write waits while a close reads the baseline memory, so the clk side can still hold
    // the cut write when the pclk side is ready again. Each pulse comes 30 to 32 ns into the access
    // phase, just after the clk side has taken the write, and the closes shift under them.
    pulses = 0;
    while (expected_window < window_count && pulses < 1000) begin
      pclk_pulse_during(cut_word, 30.0 + 1.0 * (pulses % 3));
      apb_phases(1'b0, probe_word, 32'h0, data, error, completed);
      if (error || data !== shadow_of(probe_word))
        fail($sformatf("first read after presetn pulse %0d of %h gave %h (pslverr %b), expected %h",
                       pulses, probe_word, data, error, shadow_of(probe_word)));
      pulses++;
    end
    $display("%0d presetn pulses", pulses);
    check_register(cut_word, shadow_of(cut_word));

    wait_case_end();
    apply_final();
    check_case_end();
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

    check_reset_values();
    apply_setup(1'b0);

    // REFUSED IN IDLE
    unmapped = '{13'h020, 13'h03C, 13'h0A0, 13'h0FC, FREQ + 13'(4 * bin_count), 13'h17C, 13'h7FC, 13'hC00, 13'hFFC};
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

    // REFUSED DURING A FRAME
    ready_mode         = READY_GENTLE;
    inject_strobe_beat = 14;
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
    // The bench raised smp_frame on a beat inside the frame, so STROBE_IN_FRAME is set.
    wait (strobe_injected);
    repeat (10) @(negedge clk);
    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    write_register(STATUS, 32'h0);
    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    write_register(STATUS, 32'h1 << FRAME_ACTIVE);
    check_register(STATUS, (32'h1 << FRAME_ACTIVE) | (32'h1 << STROBE_IN_FRAME));
    write_register(STATUS, 32'h1 << STROBE_IN_FRAME);
    check_register(STATUS, 32'h1 << FRAME_ACTIVE);
    write_register(DROPS, 32'hFFFF_FFFF);
    check_register(DROPS, 32'h0);
    write_register(CTRL, 32'h1);

    wait_case_end();
    apply_final();
    check_case_end();

    // NOTHING CHANGED BY REFUSALS
    for (int lane = 0; lane < 4; lane++)
      check_register(TONE + 13'(lane * 1024 + 20), shadow_of(TONE + 13'(lane * 1024 + 20)));
  endtask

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
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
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
      else if (test_name inside {"workload", "short", "long", "saturate", "hop", "twice"})
        run_case();
      else
        fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
