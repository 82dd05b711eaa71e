// Scan shift through every chain of the routed netlist at the shift clock.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam int  MARGIN = 16;                // bits shifted beyond the longest chain
  localparam int  STREAM_DEPTH = 16384;
  localparam real PERIOD = 40.0;              // shift mode, both clocks

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] res_tdata;
  logic [31:0] apb_prdata;
  logic [9:0]  hop_freq;
  logic [3:0]  hop_tone;
  logic        hop_valid;
  logic        res_tvalid;
  logic        res_tlast;
  logic        apb_pready;
  logic        apb_pslverr;

  // CHAIN TABLE
  int scan_cells = 0;
  int length [CHAINS];
  bit inverted [CHAINS];
  int measured [CHAINS];
  int longest = 0;

  // STREAMS
  bit stream [CHAINS][STREAM_DEPTH];
  int step_count = 0;
  int errors = 0;
  int mismatches [CHAINS];

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) pclk = ~pclk;

  // DESIGN
  demod dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (13'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s", message);
  endfunction

  // PATTERNS
  // Zeros flush the chain, ones then mark its length, and the alternating, walking and pseudo-random
  // parts each run for the longest chain plus the margin.
  function automatic void build_streams(output int steps);
    int part = longest + MARGIN;
    logic [15:0] lfsr;
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 + 16'(chain);
      position = 0;
      for (int bit_index = 0; bit_index < part; bit_index++)
        stream[chain][position++] = 1'b0;
      for (int bit_index = 0; bit_index < part; bit_index++)
        stream[chain][position++] = 1'b1;
      for (int bit_index = 0; bit_index < part; bit_index++)
        stream[chain][position++] = bit_index[0];
      for (int bit_index = 0; bit_index < part; bit_index++)
        stream[chain][position++] = bit_index % (chain + 3) == 0;
      for (int bit_index = 0; bit_index < part; bit_index++) begin
        stream[chain][position++] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      steps = position + longest;
    end
  endfunction

  task automatic read_chain_table();
    if (!$value$plusargs("scan_cells=%d", scan_cells))
      fail("no scan cell count given");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]))
        fail($sformatf("no length given for chain %0d", chain));
      void'($value$plusargs($sformatf("chain%0d_inverted=%%d", chain), flag));
      inverted[chain] = flag != 0;
      measured[chain] = -1;
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // SHIFT
  // Bits are driven and scan_out is sampled at the falling clock edge. A bit driven at step t appears at
  // step t plus the chain length.
  task automatic shift();
    int ones_start = longest + MARGIN;
    for (int step = 0; step < step_count; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed = scan_out[chain];
        int   source = step - length[chain];
        if (measured[chain] < 0 && step > ones_start && observed === (1'b1 ^ inverted[chain]))
          measured[chain] = step - ones_start;
        if (source >= 0) begin
          if (observed !== (stream[chain][source] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              fail($sformatf("chain %0d step %0d: scan_out %b, expected %b", chain, step, observed,
                             stream[chain][source] ^ inverted[chain]));
          end
        end
        scan_in[chain] = stream[chain][step];
      end
    end
  endtask

  initial begin
    int chained = 0;
    read_chain_table();
    build_streams(step_count);
    if (step_count > STREAM_DEPTH)
      fail("the streams do not fit the bench");
    if (errors == 0)
      shift();

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: traced %0d, measured %0d, mismatches %0d", chain, length[chain], measured[chain],
               mismatches[chain]);
      if (measured[chain] != length[chain])
        fail($sformatf("chain %0d shifts through %0d flops, the netlist chains %0d", chain, measured[chain],
                       length[chain]));
      chained += measured[chain];
    end
    if (chained != scan_cells)
      fail($sformatf("%0d scan cells shift, the netlist has %0d", chained, scan_cells));
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
