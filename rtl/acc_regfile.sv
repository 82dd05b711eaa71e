// Bin accumulators of one receiver with four accumulate, two fill and two spill ports.
module acc_regfile #(
  parameter int BINS = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ACCUMULATE, ONE PORT A LANE
  input  logic [3:0][BINS-1:0] acc_select,     // one-hot bin a lane, zero when idle
  input  logic [3:0][19:0]      acc_i,
  input  logic [3:0][19:0]      acc_q,

  // FILL, ONE BIN THROUGH THE PORT OF ITS PARITY
  input  logic                  fill_en,
  input  logic                  fill_zero,
  input  logic [4:0]            fill_bin,
  input  logic [55:0]           fill_even,      // {I, Q} of an even bin
  input  logic [55:0]           fill_odd,       // {I, Q} of an odd bin

  // SPILL, ONE BIN THROUGH THE PORT OF ITS PARITY, REGISTERED
  input  logic                  spill_en,
  input  logic [4:0]            spill_bin,
  output logic [55:0]           spill_even,
  output logic [55:0]           spill_odd
);

  localparam int PAIRS = (BINS + 1) / 2;

  logic [BINS-1:0][27:0] bin_i;
  logic [BINS-1:0][27:0] bin_q;

  // LANE READ AND ADD
  // Each read multiplexer selects one bit position across the bins, so the array splits into bit slices
  // that only the adders' carries cross.
  logic [3:0][27:0] read_i;
  logic [3:0][27:0] read_q;
  logic [3:0][27:0] sum_i;
  logic [3:0][27:0] sum_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_i[lane] = '0;
      read_q[lane] = '0;
      for (int b = 0; b < BINS; b++) begin
        if (acc_select[lane][b]) begin
          read_i[lane] = read_i[lane] | bin_i[b];
          read_q[lane] = read_q[lane] | bin_q[b];
        end
      end
      sum_i[lane] = read_i[lane] + {{8{acc_i[lane][19]}}, acc_i[lane]};
      sum_q[lane] = read_q[lane] + {{8{acc_q[lane][19]}}, acc_q[lane]};
    end
  end

  // WRITE SELECT
  // The schedule never names a bin on two lanes of a slot, and the engine never fills a bin that a lane
  // updates in the same cycle, so the selects below are one-hot.
  logic [BINS-1:0]       write;
  logic [BINS-1:0][27:0] write_i;
  logic [BINS-1:0][27:0] write_q;

  logic [BINS-1:0] fill_hit;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      fill_hit[b] = fill_en && fill_bin == 5'(b);
      write[b] = fill_hit[b];
      write_i[b] = '0;
      write_q[b] = '0;

      for (int lane = 0; lane < 4; lane++) begin
        if (acc_select[lane][b]) begin
          write[b] = 1'b1;
          write_i[b] = write_i[b] | sum_i[lane];
          write_q[b] = write_q[b] | sum_q[lane];
        end
      end

      if (fill_hit[b] && !fill_zero) begin
        if (b % 2 == 0) begin
          write_i[b] = write_i[b] | fill_even[55:28];
          write_q[b] = write_q[b] | fill_even[27:0];
        end else begin
          write_i[b] = write_i[b] | fill_odd[55:28];
          write_q[b] = write_q[b] | fill_odd[27:0];
        end
      end
    end
  end

  // BIN STORAGE
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic        bin_clk;
    logic [27:0] stored_i;
    logic [27:0] stored_q;

    clock_gate u_bin_gate (
      .clk     (clk),
      .en      (write[b]),
      .test_en (test_mode),
      .gclk    (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_i <= '0;
        stored_q <= '0;
      end else begin
        stored_i <= write_i[b];
        stored_q <= write_q[b];
      end
    end

    assign bin_i[b] = stored_i;
    assign bin_q[b] = stored_q;
  end

  // SPILL READ
  logic [55:0] spill_even_next;
  logic [55:0] spill_odd_next;
  logic        spill_even_clk;
  logic        spill_odd_clk;

  always_comb begin
    spill_even_next = '0;
    spill_odd_next = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (spill_bin[4:1] == 4'(k)) begin
        spill_even_next = spill_even_next | {bin_i[2*k], bin_q[2*k]};
      end
    end
    for (int b = 1; b < BINS; b += 2) begin
      if (spill_bin[4:1] == 4'(b / 2)) begin
        spill_odd_next = spill_odd_next | {bin_i[b], bin_q[b]};
      end
    end
  end

  clock_gate u_spill_even_gate (
    .clk     (clk),
    .en      (spill_en && !spill_bin[0]),
    .test_en (test_mode),
    .gclk    (spill_even_clk)
  );

  always_ff @(posedge spill_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_even <= '0;
    end else begin
      spill_even <= spill_even_next;
    end
  end

  clock_gate u_spill_odd_gate (
    .clk     (clk),
    .en      (spill_en && spill_bin[0]),
    .test_en (test_mode),
    .gclk    (spill_odd_clk)
  );

  always_ff @(posedge spill_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_odd <= '0;
    end else begin
      spill_odd <= spill_odd_next;
    end
  end

endmodule
