// Activity of the routed netlist under the workload case and in idle, for power analysis.
module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 6.944;
  localparam real PCLK_PERIOD = 20.833;
  localparam real PCLK_OFFSET = 5.3;
  localparam int  SETUP_DEPTH = 4096;
  localparam int  BEAT_DEPTH  = 131072;
  localparam int  VECTOR_CYCLES = 144;
  localparam int  BLOCK_VECTORS = 32;
  localparam int  SETTLE_CYCLES = 2000;       // idle before its window, for the clock gates to close
  localparam int  IDLE_CYCLES   = 4608;       // idle window, one block of vectors
  localparam int  WAIT_LIMIT    = 400;        // pclk cycles for one transfer

  // ITEM KINDS
  localparam logic [7:0] WRITE         = 8'h01;
  localparam logic [7:0] READ          = 8'h02;
  localparam logic [7:0] WRITE_REFUSED = 8'h03;
  localparam logic [7:0] READ_REFUSED  = 8'h04;
  localparam logic [3:0] IDLE          = 4'h1;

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
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  // CASE DATA
  string       case_name = "workload";
  string       activity = "full";
  string       dump_file = "activity.saif";
  logic [31:0] counts [0:7];
  logic [63:0] setup_items [0:SETUP_DEPTH-1];
  logic [47:0] beat_items [0:BEAT_DEPTH-1];
  int          setup_count = 0;
  int          beat_count = 0;

  int          errors = 0;
  longint      cycle = 0;
  bit          dumping = 1'b0;
  longint      window_results = 0;
  longint      window_hops = 0;
  realtime     window_start;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dumping && res_tvalid)
      window_results <= window_results + 1;
    if (dumping && hop_valid)
      window_hops <= window_hops + 1;
  end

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
    .res_tready  (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // APB MASTER
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < WAIT_LIMIT);
    if (apb_pready !== 1'b1)
      fail($sformatf("transfer to %h not answered", address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  // The setup's reads and refusals are checked, so that a netlist that does not work gives no activity.
  task automatic apply_setup();
    for (int index = 0; index < setup_count; index++) begin
      logic [7:0]  kind = setup_items[index][63:56];
      logic [12:0] address = setup_items[index][44:32];
      logic [31:0] data = setup_items[index][31:0];
      logic [31:0] read_data;
      bit          error;
      apb_access(kind inside {WRITE, WRITE_REFUSED}, address, data, read_data, error);
      if (kind == WRITE && error)
        fail($sformatf("setup item %0d: write to %h refused", index, address));
      if (kind == READ && (error || read_data !== data))
        fail($sformatf("setup item %0d: read of %h gave %h, expected %h", index, address, read_data, data));
      if (kind inside {WRITE_REFUSED, READ_REFUSED} && !error)
        fail($sformatf("setup item %0d: access to %h accepted", index, address));
    end
  endtask

  // ACTIVITY WINDOW
  task automatic start_window();
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    dumping = 1'b1;
  endtask

  // The run ends with its window, so that the activity file holds the window alone.
  task automatic end_window();
    $display("window %0.3f ns from %0.3f ns, %0d result beats, %0d hop beats", $realtime - window_start,
             window_start, window_results, window_hops);
    if (activity == "full" && window_results == 0)
      fail("no result beat in the window");
    if (errors == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL");
    $finish;
  endtask

  // SAMPLES
  // Four beats start every 144-cycle slot. The window covers the stream's middle half, one block later,
  // because the engine processes each block while the next one fills.
  task automatic drive_samples();
    int  vectors = beat_count / 4;
    int  first_vector = vectors / 4 + BLOCK_VECTORS;
    int  last_vector = first_vector + vectors / 2;
    int  vector = 0;
    longint slot_start;

    @(negedge clk);
    slot_start = cycle;
    for (int index = 0; index < beat_count && vector < last_vector; index++) begin
      logic [47:0] item = beat_items[index];
      if (item[47:44] == IDLE) begin
        slot_start += longint'(item[31:0]);
        continue;
      end
      if (index % 4 == 0) begin
        while (cycle < slot_start)
          @(negedge clk);
        if (vector == first_vector)
          start_window();
      end
      smp_valid = 1'b1;
      smp_frame = item[40];
      smp_data  = item[39:0];
      @(negedge clk);
      if (index % 4 == 3) begin
        smp_valid = 1'b0;
        smp_frame = 1'b0;
        smp_data  = '0;
        slot_start += longint'(VECTOR_CYCLES);
        vector++;
      end
    end
    while (cycle < slot_start)
      @(negedge clk);
    end_window();
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("dump=%s", dump_file));
    $readmemh($sformatf("tests/cases/%s/counts.mem", case_name), counts);
    $readmemh($sformatf("tests/cases/%s/setup.mem", case_name), setup_items);
    $readmemh($sformatf("tests/cases/%s/beats.mem", case_name), beat_items);
    setup_count = int'(counts[0]);
    beat_count  = int'(counts[1]);

    // RESETS
    repeat (4) @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);

    apply_setup();

    if (activity == "idle") begin
      repeat (SETTLE_CYCLES) @(negedge clk);
      start_window();
      repeat (IDLE_CYCLES) @(negedge clk);
      end_window();
    end else if (activity == "full")
      drive_samples();
    else begin
      fail($sformatf("unknown activity %s", activity));
      end_window();
    end
  end

endmodule
