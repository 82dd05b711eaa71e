// Four-state run of the routed netlist from reset through idle and register reads.
module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 6.944;
  localparam real PCLK_PERIOD = 20.833;
  localparam real PCLK_OFFSET = 5.3;
  localparam int  IDLE_CYCLES = 400;
  localparam int  WAIT_LIMIT  = 200;          // pclk cycles for one transfer

  // REGISTER MAP
  localparam logic [12:0] CTRL    = 13'h000;
  localparam logic [12:0] CONFIG  = 13'h004;
  localparam logic [12:0] STATUS  = 13'h008;
  localparam logic [12:0] DROPS   = 13'h00C;
  localparam logic [12:0] FRAMES  = 13'h018;
  localparam logic [12:0] INFO    = 13'h01C;
  localparam logic [12:0] THRESH  = 13'h040;
  localparam logic [12:0] SCHED   = 13'h080;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        hop_valid;
  logic [3:0]  hop_tone;
  logic [9:0]  hop_freq;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic [7:0]  scan_out;

  int bin_count = 0;
  int errors = 0;
  bit armed = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  demod dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (1'b0),
    .smp_frame   (1'b0),
    .smp_data    (40'h0),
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
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CONTROL OUTPUTS
  // Outputs are sampled at each falling clock edge, when they have settled behind the rising one.
  always @(negedge clk)
    if (armed && $isunknown({hop_valid, res_tvalid, res_tlast, scan_out}))
      fail($sformatf("unknown output: hop_valid %b res_tvalid %b res_tlast %b scan_out %b",
                     hop_valid, res_tvalid, res_tlast, scan_out));

  always @(negedge pclk)
    if (armed && $isunknown({apb_pready, apb_pslverr, irq, scan_out[7]}))
      fail($sformatf("unknown output: apb_pready %b apb_pslverr %b irq %b scan_out[7] %b",
                     apb_pready, apb_pslverr, irq, scan_out[7]));

  // During its domain's reset an output must also be low.
  always @(negedge clk)
    if (armed && !rst_n && (hop_valid !== 1'b0 || res_tvalid !== 1'b0))
      fail("hop_valid or res_tvalid is not low in reset");

  always @(negedge pclk)
    if (armed && !presetn && (apb_pready !== 1'b0 || irq !== 1'b0))
      fail("apb_pready or irq is not low in reset");

  // REGISTER READS
  task automatic check_read(input logic [12:0] address, input logic [31:0] expected);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < WAIT_LIMIT);
    if (apb_pready !== 1'b1)
      fail($sformatf("read of %h not answered in %0d cycles", address, WAIT_LIMIT));
    else if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
      fail($sformatf("read of %h gave %h (apb_pslverr %b), expected %h", address, apb_prdata, apb_pslverr,
                     expected));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  initial begin
    if (!$value$plusargs("BINS=%d", bin_count))
      fail("no BINS given");

    // RESETS
    // Both resets start high and fall with the clocks running, so every asynchronous reset sees an edge.
    repeat (4) @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    armed = 1'b1;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(negedge clk);

    // READS
    check_read(INFO, 32'(bin_count));
    check_read(STATUS, 32'h0);
    check_read(CTRL, 32'h0);
    check_read(CONFIG, 32'h0);
    check_read(DROPS, 32'h0);
    check_read(FRAMES, 32'h0);
    check_read(THRESH, 32'hFFFF_FFFF);
    check_read(SCHED + 13'h1C, 32'h0);

    repeat (IDLE_CYCLES) @(negedge clk);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else begin
      $display("errors %0d", errors);
      $error("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
