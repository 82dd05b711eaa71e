module port_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        armed,            // set once both resets have acted

  input  logic        hop_valid,
  input  logic [3:0]  hop_tone,
  input  logic [9:0]  hop_freq,

  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic        res_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq,
  input  logic        irq_enabled,      // IRQ_ENABLE as last written is not 0, or a write to it is on the bus

  input  logic [7:0]  scan_out,

  output int          violations
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 20;

  logic        held = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  logic        irq_before = 1'b0;

  initial violations = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CLK DOMAIN
  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown({hop_valid, hop_tone, hop_freq, res_tdata, res_tvalid, res_tlast, scan_out}))
        violation("unknown value on a clk output");

      if (!hop_valid && (hop_tone != 4'd0 || hop_freq != 10'd0))
        violation($sformatf("hop_tone %0d hop_freq %0d without hop_valid", hop_tone, hop_freq));

      if (!res_tvalid && (res_tdata != 64'd0 || res_tlast))
        violation($sformatf("res_tdata %h res_tlast %b without res_tvalid", res_tdata, res_tlast));

      if (!rst_n && (hop_valid || res_tvalid))
        violation("hop_valid or res_tvalid during rst_n");

      // A beat offered and not taken must stay unchanged until it is taken.
      if (rst_n && held && !(res_tvalid && res_tdata === held_data && res_tlast === held_last))
        violation("stream beat changed or withdrawn before res_tready");
    end

    held      = armed && rst_n && res_tvalid && !res_tready;
    held_data = res_tdata;
    held_last = res_tlast;
  end

  // PCLK DOMAIN
  always @(posedge pclk) begin
    if (armed) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr, irq}))
        violation("unknown value on an APB output or irq");

      if (!presetn && apb_pready)
        violation("apb_pready during presetn");

      if (!presetn && irq)
        violation("irq during presetn");

      if (irq && !irq_before && !irq_enabled)
        violation("irq rose while IRQ_ENABLE is 0");

      if (!(apb_psel && apb_penable && apb_pready) && (apb_prdata != 32'd0 || apb_pslverr))
        violation($sformatf("apb_prdata %h apb_pslverr %b outside a transfer's last cycle",
                            apb_prdata, apb_pslverr));
    end

    irq_before = irq;
  end

endmodule
