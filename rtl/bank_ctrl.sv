// Two bin banks holding every receiver's accumulators, bin b of receiver r in bank b[0] ^ r[0].
module bank_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // REQUESTS, REGISTERED AT THE MACRO PINS
  input  logic [1:0]       request,
  input  logic [1:0]       request_write,
  input  logic [1:0][7:0]  request_addr,     // {receiver, pair}

  // SPILL DATA
  input  logic [55:0]      write_even,
  input  logic [55:0]      write_odd,

  // READ DATA, THREE CYCLES AFTER THE REQUEST
  output logic [55:0]      read_even,
  output logic [55:0]      read_odd,

  output logic             busy
);

  logic [1:0]        bank_en;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0][55:0]  bank_wdata;
  logic [1:0]        read_done;                 // bank read at the last edge
  logic [1:0][55:0]  captured;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        pin_en;
    logic        pin_we;
    logic [7:0]  pin_addr;
    logic [55:0] pin_wdata;
    logic        done;
    logic [55:0] capture;
    logic        addr_clk;
    logic        wdata_clk;
    logic        capture_clk;

    // PINS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_en <= 1'b0;
        pin_we <= 1'b0;
      end else begin
        pin_en <= request[bank];
        pin_we <= request_write[bank];
      end
    end

    clock_gate u_addr_gate (
      .clk     (clk),
      .en      (request[bank]),
      .test_en (test_mode),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_addr <= '0;
      end else begin
        pin_addr <= request_addr[bank];
      end
    end

    // The bin's parity in this bank follows the receiver's parity.
    clock_gate u_wdata_gate (
      .clk     (clk),
      .en      (request[bank] && request_write[bank]),
      .test_en (test_mode),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_wdata <= '0;
      end else if (request_addr[bank][4] ^ 1'(bank)) begin
        pin_wdata <= write_odd;
      end else begin
        pin_wdata <= write_even;
      end
    end

    // READ CAPTURE
    // Loaded only in the cycle that a read's data is on the macro pins.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else begin
        done <= pin_en && !pin_we;
      end
    end

    clock_gate u_capture_gate (
      .clk     (clk),
      .en      (done),
      .test_en (test_mode),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= bank_rdata[bank][55:0];
      end
    end

    assign bank_en[bank] = pin_en;
    assign bank_we[bank] = pin_we;
    assign bank_addr[bank] = pin_addr;
    assign bank_wdata[bank] = pin_wdata;
    assign read_done[bank] = done;
    assign captured[bank] = capture;
  end

  sram_256x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (bank_en[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     ({8'd0, bank_wdata[0]}),
    .rdata     (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (bank_en[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     ({8'd0, bank_wdata[1]}),
    .rdata     (bank_rdata[1])
  );

  // READ ORDER
  // The even bin of an odd receiver is in BANK1. A fill reads one bank and a close read both, always for one
  // receiver, so one parity bit follows the read to the capture.
  logic receiver_odd_pins;
  logic receiver_odd;
  logic order_pins_clk;
  logic order_clk;

  clock_gate u_order_pins_gate (
    .clk     (clk),
    .en      ((bank_en[0] && !bank_we[0]) || (bank_en[1] && !bank_we[1])),
    .test_en (test_mode),
    .gclk    (order_pins_clk)
  );

  always_ff @(posedge order_pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver_odd_pins <= 1'b0;
    end else if (bank_en[0] && !bank_we[0]) begin
      receiver_odd_pins <= bank_addr[0][4];
    end else begin
      receiver_odd_pins <= bank_addr[1][4];
    end
  end

  clock_gate u_order_gate (
    .clk     (clk),
    .en      (read_done != '0),
    .test_en (test_mode),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver_odd <= 1'b0;
    end else begin
      receiver_odd <= receiver_odd_pins;
    end
  end

  assign read_even = receiver_odd ? captured[1] : captured[0];
  assign read_odd = receiver_odd ? captured[0] : captured[1];

  assign busy = bank_en != '0;

endmodule
