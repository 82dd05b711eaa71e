// Window close: rounding shift, drive-bin baseline, saturation and result packing.
module window_close #(
  parameter int BINS = 28
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [3:0]         cfg_shift,

  // CLOSED PAIRS FROM THE BANKS
  input  logic               close_valid,
  input  logic [3:0]         close_pair,
  input  logic [3:0]         close_receiver,
  input  logic               close_frame_last,
  input  logic [55:0]        pair_even,
  input  logic [55:0]        pair_odd,

  // BASELINE ACCESS FROM THE REGISTERS
  input  logic               mem_req,
  input  logic [2:0]         mem_sel,
  input  logic               mem_write,
  input  logic [7:0]         mem_addr,
  input  logic [31:0]        mem_wdata,
  output logic               mem_ack,
  output logic [31:0]        mem_rdata,

  // RESULT BEATS
  output logic               beat_valid,
  output logic [63:0]        beat_data,
  output logic               beat_first,
  output logic               beat_last,

  // CLOSED BINS
  output logic               res_valid,
  output logic [4:0]         res_bin,
  output logic signed [15:0] res_i,
  output logic signed [15:0] res_q,
  output logic               frame_closed,

  output logic               busy
);

  localparam int PAIRS = (BINS + 1) / 2;

  // ODD BIN HOLD
  logic        held_valid;
  logic [55:0] held_word;
  logic [3:0]  held_pair;
  logic [3:0]  held_receiver;
  logic        held_frame_last;
  logic        held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= close_valid;
    end
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (close_valid),
    .test_en (test_mode),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
      held_pair <= '0;
      held_receiver <= '0;
      held_frame_last <= 1'b0;
    end else begin
      held_word <= pair_odd;
      held_pair <= close_pair;
      held_receiver <= close_receiver;
      held_frame_last <= close_frame_last;
    end
  end

  // ONE BIN A CYCLE
  // The engine sends a pair at most every second cycle, so the odd bin always finds this stage free.
  logic        select_valid;
  logic [27:0] select_i;
  logic [27:0] select_q;
  logic [4:0]  select_bin;
  logic [3:0]  select_receiver;
  logic        select_frame_last;
  logic        select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= close_valid || held_valid;
    end
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (close_valid || held_valid),
    .test_en (test_mode),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
      select_q <= '0;
      select_bin <= '0;
      select_receiver <= '0;
      select_frame_last <= 1'b0;
    end else if (close_valid) begin
      select_i <= pair_even[55:28];
      select_q <= pair_even[27:0];
      select_bin <= {close_pair, 1'b0};
      select_receiver <= close_receiver;
      select_frame_last <= close_frame_last;
    end else begin
      select_i <= held_word[55:28];
      select_q <= held_word[27:0];
      select_bin <= {held_pair, 1'b1};
      select_receiver <= held_receiver;
      select_frame_last <= held_frame_last;
    end
  end

  // BASELINE READ
  // Drive bins read their baseline word in the cycle they enter the select stage, and register accesses
  // take the cycles that the close leaves free.
  logic        baseline_use;
  logic [7:0]  baseline_use_addr;
  logic        mem_go;
  logic        mem_issued;
  logic        mem_reading;
  logic        mem_done;
  logic        baseline_en;
  logic        baseline_we;
  logic [7:0]  baseline_addr;
  logic [31:0] baseline_wdata;
  logic [31:0] baseline_rdata;
  logic [31:0] baseline;
  logic        baseline_addr_clk;
  logic        baseline_wdata_clk;
  logic        baseline_clk;

  assign baseline_use = (close_valid && close_pair < 4'd8) || (!close_valid && held_valid && held_pair < 4'd8);
  assign baseline_use_addr = close_valid ? {close_receiver, close_pair[2:0], 1'b0} : {held_receiver, held_pair[2:0], 1'b1};

  assign mem_go = mem_req
               && mem_sel == 3'd4
               && !baseline_use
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_en <= 1'b0;
      baseline_we <= 1'b0;
    end else begin
      baseline_en <= baseline_use || mem_go;
      baseline_we <= mem_go && mem_write;
    end
  end

  clock_gate u_baseline_addr_gate (
    .clk     (clk),
    .en      (baseline_use || mem_go),
    .test_en (test_mode),
    .gclk    (baseline_addr_clk)
  );

  always_ff @(posedge baseline_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_addr <= '0;
    end else if (baseline_use) begin
      baseline_addr <= baseline_use_addr;
    end else begin
      baseline_addr <= mem_addr;
    end
  end

  clock_gate u_baseline_wdata_gate (
    .clk     (clk),
    .en      (mem_go),
    .test_en (test_mode),
    .gclk    (baseline_wdata_clk)
  );

  always_ff @(posedge baseline_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_wdata <= '0;
    end else begin
      baseline_wdata <= mem_wdata;
    end
  end

  sram_256x32 u_baseline (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (baseline_en),
    .we        (baseline_we),
    .addr      (baseline_addr),
    .wdata     (baseline_wdata),
    .rdata     (baseline_rdata)
  );

  assign mem_rdata = mem_ack ? baseline : 32'd0;

  // ROUND
  logic               round_valid;
  logic signed [28:0] round_i;
  logic signed [28:0] round_q;
  logic [4:0]         round_bin;
  logic [3:0]         round_receiver;
  logic               round_frame_last;
  logic [11:0]        round_half;
  logic               round_clk;

  // The shift is fixed while a frame runs, so its rounding constant is decoded a cycle ahead, in the
  // cycle that loads the select stage.
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_half <= '0;
    end else begin
      round_half <= (cfg_shift == '0) ? 12'd0 : 12'd1 << (cfg_shift - 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= select_valid;
    end
  end

  clock_gate u_round_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (test_mode),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_i <= '0;
      round_q <= '0;
      round_bin <= '0;
      round_receiver <= '0;
      round_frame_last <= 1'b0;
    end else begin
      round_i <= {select_i[27], select_i} + {17'd0, round_half};
      round_q <= {select_q[27], select_q} + {17'd0, round_half};
      round_bin <= select_bin;
      round_receiver <= select_receiver;
      round_frame_last <= select_frame_last;
    end
  end

  // SHIFT
  logic               shift_valid;
  logic signed [28:0] shift_i;
  logic signed [28:0] shift_q;
  logic [4:0]         shift_bin;
  logic [3:0]         shift_receiver;
  logic               shift_frame_last;
  logic               shift_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= round_valid;
    end
  end

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (round_valid),
    .test_en (test_mode),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_i <= '0;
      shift_q <= '0;
      shift_bin <= '0;
      shift_receiver <= '0;
      shift_frame_last <= 1'b0;
    end else begin
      shift_i <= round_i >>> cfg_shift;
      shift_q <= round_q >>> cfg_shift;
      shift_bin <= round_bin;
      shift_receiver <= round_receiver;
      shift_frame_last <= round_frame_last;
    end
  end

  // BASELINE AND SATURATE
  logic signed [29:0] offset_i;
  logic signed [29:0] offset_q;
  logic [29:0]        base_i;
  logic [29:0]        base_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;
  logic               out_valid;
  logic [4:0]         out_bin;
  logic [3:0]         out_receiver;
  logic               out_frame_last;
  logic               out_clk;

  // The baseline word is read by the output stage after a drive bin's read, and as register read data
  // with mem_ack, so it is taken only in the cycles before those.
  clock_gate u_baseline_gate (
    .clk     (clk),
    .en      (round_valid || mem_reading),
    .test_en (test_mode),
    .gclk    (baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else begin
      baseline <= baseline_rdata;
    end
  end

  assign base_i = (shift_bin < 5'd16) ? {{14{baseline[15]}}, baseline[15:0]} : 30'd0;
  assign base_q = (shift_bin < 5'd16) ? {{14{baseline[31]}}, baseline[31:16]} : 30'd0;
  assign offset_i = {shift_i[28], shift_i} - base_i;
  assign offset_q = {shift_q[28], shift_q} - base_q;

  always_comb begin
    if (offset_i > 30'sd32767) begin
      saturated_i = 16'sd32767;
    end else if (offset_i < -30'sd32768) begin
      saturated_i = -16'sd32768;
    end else begin
      saturated_i = offset_i[15:0];
    end
    if (offset_q > 30'sd32767) begin
      saturated_q = 16'sd32767;
    end else if (offset_q < -30'sd32768) begin
      saturated_q = -16'sd32768;
    end else begin
      saturated_q = offset_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shift_valid;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (shift_valid),
    .test_en (test_mode),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin <= '0;
      out_receiver <= '0;
      out_frame_last <= 1'b0;
      res_i <= '0;
      res_q <= '0;
    end else begin
      out_bin <= shift_bin;
      out_receiver <= shift_receiver;
      out_frame_last <= shift_frame_last;
      res_i <= saturated_i;
      res_q <= saturated_q;
    end
  end

  // Bin BINS of an odd count is padding: it goes into the beat as zero and not to the hop monitor.
  logic out_exists;

  assign out_exists = out_bin < 5'(BINS);
  assign res_valid = out_valid && out_exists;
  assign res_bin = out_bin;

  // PACK
  logic [31:0] even_result;
  logic        even_clk;
  logic        beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      beat_valid <= out_valid && out_bin[0];
      frame_closed <= out_valid && out_bin[0] && out_frame_last && out_receiver == 4'd15 && out_bin[4:1] == 4'(PAIRS - 1);
    end
  end

  clock_gate u_even_gate (
    .clk     (clk),
    .en      (out_valid && !out_bin[0]),
    .test_en (test_mode),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_result <= '0;
    end else begin
      even_result <= {res_q, res_i};
    end
  end

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (out_valid && out_bin[0]),
    .test_en (test_mode),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_data <= out_exists ? {res_q, res_i, even_result} : {32'd0, even_result};
      beat_first <= out_receiver == '0 && out_bin[4:1] == '0;
      beat_last <= out_receiver == 4'd15 && out_bin[4:1] == 4'(PAIRS - 1);
    end
  end

  assign busy = held_valid
             || select_valid
             || round_valid
             || shift_valid
             || out_valid
             || beat_valid
             || frame_closed
             || mem_issued
             || mem_reading
             || mem_ack
             || mem_done;

endmodule
