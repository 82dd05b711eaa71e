// One complex multiply lane with its own quarter-wave tone table.
module tone_lane #(
  parameter logic [2:0] LANE = 3'd0,
  parameter int         BINS = 28
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // ISSUE
  input  logic            issue_valid,
  input  logic [4:0]      issue_bin,
  input  logic [9:0]      issue_freq,
  input  logic [9:0]      issue_vector,
  input  logic [9:0]      issue_sample,

  // TABLE ACCESS FROM THE REGISTERS
  input  logic            mem_req,
  input  logic [2:0]      mem_sel,
  input  logic            mem_write,
  input  logic [7:0]      mem_addr,
  input  logic [31:0]     mem_wdata,
  output logic            mem_ack,
  output logic [31:0]     mem_rdata,

  // PRODUCTS TO THE REGISTER FILE
  output logic [BINS-1:0] acc_select,         // one-hot bin, zero when idle
  output logic [19:0]     acc_i,
  output logic [19:0]     acc_q,

  output logic            busy
);

  // E1 PHASE
  logic       phase_valid;
  logic [4:0] phase_bin;
  logic [9:0] phase_sample;
  logic [9:0] phase;
  logic [9:0] phase_next;
  logic       phase_clk;

  assign phase_next = 10'(issue_freq * issue_vector);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= issue_valid;
    end
  end

  clock_gate u_phase_gate (
    .clk     (clk),
    .en      (issue_valid),
    .test_en (test_mode),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_bin <= '0;
      phase_sample <= '0;
      phase <= '0;
    end else begin
      phase_bin <= issue_bin;
      phase_sample <= issue_sample;
      phase <= phase_next;
    end
  end

  // TABLE ACCESS BY THE REGISTERS
  // The engine has the table first. A register access takes it in a free cycle, is acknowledged when
  // its read data is captured, and is followed by one idle cycle while the request drops.
  logic mem_go;
  logic mem_issued;
  logic mem_reading;
  logic mem_done;

  assign mem_go = mem_req
               && mem_sel == LANE
               && !phase_valid
               && !mem_issued
               && !mem_reading
               && !mem_ack
               && !mem_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_issued <= 1'b0;
      mem_reading <= 1'b0;
      mem_ack <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      mem_issued <= mem_go;
      mem_reading <= mem_issued;
      mem_ack <= mem_reading;
      mem_done <= mem_ack;
    end
  end

  // E2 TABLE ADDRESS AT THE MACRO
  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic        address_valid;
  logic [4:0]  address_bin;
  logic [9:0]  address_sample;
  logic [1:0]  address_quadrant;
  logic        table_addr_clk;
  logic        table_wdata_clk;
  logic        address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_en <= phase_valid || mem_go;
      table_we <= !phase_valid && mem_go && mem_write;
    end
  end

  clock_gate u_table_addr_gate (
    .clk     (clk),
    .en      (phase_valid || mem_go),
    .test_en (test_mode),
    .gclk    (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
    end else if (phase_valid) begin
      table_addr <= phase[7:0];
    end else begin
      table_addr <= mem_addr;
    end
  end

  clock_gate u_table_wdata_gate (
    .clk     (clk),
    .en      (mem_go),
    .test_en (test_mode),
    .gclk    (table_wdata_clk)
  );

  always_ff @(posedge table_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wdata <= '0;
    end else begin
      table_wdata <= mem_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= phase_valid;
    end
  end

  clock_gate u_address_gate (
    .clk     (clk),
    .en      (phase_valid),
    .test_en (test_mode),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_bin <= '0;
      address_sample <= '0;
      address_quadrant <= '0;
    end else begin
      address_bin <= phase_bin;
      address_sample <= phase_sample;
      address_quadrant <= phase[9:8];
    end
  end

  sram_256x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (table_en),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata)
  );

  // E3 TABLE READ
  logic              access_valid;
  logic [4:0]        access_bin;
  logic [9:0]        access_sample;
  logic [1:0]        access_quadrant;
  logic              capture_valid;
  logic [4:0]        capture_bin;
  logic signed [9:0] capture_sample;
  logic [1:0]        capture_quadrant;
  logic [31:0]       captured;
  logic              access_clk;
  logic              capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= address_valid;
      capture_valid <= access_valid;
    end
  end

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (address_valid),
    .test_en (test_mode),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_bin <= '0;
      access_sample <= '0;
      access_quadrant <= '0;
    end else begin
      access_bin <= address_bin;
      access_sample <= address_sample;
      access_quadrant <= address_quadrant;
    end
  end

  // The table's read data is taken for a product or for a register read, and nothing else reads it.
  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (access_valid || mem_reading),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bin <= '0;
      capture_sample <= '0;
      capture_quadrant <= '0;
      captured <= '0;
    end else begin
      capture_bin <= access_bin;
      capture_sample <= access_sample;
      capture_quadrant <= access_quadrant;
      captured <= table_rdata;
    end
  end

  assign mem_rdata = mem_ack ? captured : 32'd0;

  // E4 QUADRANT AND MULTIPLY
  // Negation wraps in 10 bits, so -(-512) stays -512 as the table format defines.
  logic signed [9:0]  cosine_base;
  logic signed [9:0]  sine_base;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic               product_valid;
  logic [4:0]         product_bin;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic               product_clk;

  assign cosine_base = captured[9:0];
  assign sine_base = captured[25:16];

  always_comb begin
    case (capture_quadrant)
      2'd0: begin
        cosine = cosine_base;
        sine = sine_base;
      end
      2'd1: begin
        cosine = -sine_base;
        sine = cosine_base;
      end
      2'd2: begin
        cosine = -cosine_base;
        sine = -sine_base;
      end
      default: begin
        cosine = sine_base;
        sine = -cosine_base;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= capture_valid;
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (capture_valid),
    .test_en (test_mode),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_bin <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_bin <= capture_bin;
      product_i <= capture_sample * cosine;
      product_q <= capture_sample * sine;
    end
  end

  // E5 TRANSPORT TO THE REGISTER FILE
  // The bin travels decoded, so that the register file's read and write selects start from flip-flops on
  // the accumulate path.
  logic [BINS-1:0] product_select;
  logic            acc_clk;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      product_select[b] = product_valid && product_bin == 5'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_select <= '0;
    end else begin
      acc_select <= product_select;
    end
  end

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (test_mode),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= product_i;
      acc_q <= product_q;
    end
  end

  assign busy = phase_valid
             || address_valid
             || access_valid
             || capture_valid
             || product_valid
             || acc_select != '0
             || mem_issued
             || mem_reading
             || mem_ack
             || mem_done;

endmodule
