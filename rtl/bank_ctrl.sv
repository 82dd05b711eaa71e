// Two bin banks holding every receiver's accumulators, even bins in BANK0 and odd bins in BANK1.
module bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FILL READ
  input  logic        read,
  input  logic [7:0]  read_addr,                // {receiver, pair}
  output logic [55:0] read_even,
  output logic [55:0] read_odd,

  // SPILL WRITE
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [55:0] write_even,
  input  logic [55:0] write_odd,

  output logic        busy
);

  // BANK0 PINS
  logic        even_en;
  logic        even_we;
  logic [7:0]  even_addr;
  logic [55:0] even_wdata;
  logic [63:0] even_rdata;
  logic        even_addr_clk;
  logic        even_wdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_en <= 1'b0;
      even_we <= 1'b0;
    end else begin
      even_en <= read || write;
      even_we <= write;
    end
  end

  clock_gate u_even_addr_gate (
    .clk     (clk),
    .en      (read || write),
    .test_en (test_mode),
    .gclk    (even_addr_clk)
  );

  always_ff @(posedge even_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_addr <= '0;
    end else if (write) begin
      even_addr <= write_addr;
    end else begin
      even_addr <= read_addr;
    end
  end

  clock_gate u_even_wdata_gate (
    .clk     (clk),
    .en      (write),
    .test_en (test_mode),
    .gclk    (even_wdata_clk)
  );

  always_ff @(posedge even_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_wdata <= '0;
    end else begin
      even_wdata <= write_even;
    end
  end

  sram_256x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (even_en),
    .we        (even_we),
    .addr      (even_addr),
    .wdata     ({8'd0, even_wdata}),
    .rdata     (even_rdata)
  );

  // BANK1 PINS
  logic        odd_en;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [55:0] odd_wdata;
  logic [63:0] odd_rdata;
  logic        odd_addr_clk;
  logic        odd_wdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_en <= 1'b0;
      odd_we <= 1'b0;
    end else begin
      odd_en <= read || write;
      odd_we <= write;
    end
  end

  clock_gate u_odd_addr_gate (
    .clk     (clk),
    .en      (read || write),
    .test_en (test_mode),
    .gclk    (odd_addr_clk)
  );

  always_ff @(posedge odd_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_addr <= '0;
    end else if (write) begin
      odd_addr <= write_addr;
    end else begin
      odd_addr <= read_addr;
    end
  end

  clock_gate u_odd_wdata_gate (
    .clk     (clk),
    .en      (write),
    .test_en (test_mode),
    .gclk    (odd_wdata_clk)
  );

  always_ff @(posedge odd_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_wdata <= '0;
    end else begin
      odd_wdata <= write_odd;
    end
  end

  sram_256x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (odd_en),
    .we        (odd_we),
    .addr      (odd_addr),
    .wdata     ({8'd0, odd_wdata}),
    .rdata     (odd_rdata)
  );

  // READ CAPTURE
  // The fill and the window close take the read data only three cycles after their read, so the capture
  // loads only in the cycle that a read's data is on the macro pins.
  logic read_done;                              // both banks read at the last edge
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= even_en && !even_we;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_done),
    .test_en (test_mode),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= '0;
      read_odd <= '0;
    end else begin
      read_even <= even_rdata[55:0];
      read_odd <= odd_rdata[55:0];
    end
  end

  assign busy = even_en || odd_en;

endmodule
