// Listen and drive magnitude sums and the frame-end hop step.
module hop_monitor #(
  parameter int BINS = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CLOSED RESULTS, ONE BIN A CYCLE
  input  logic                  res_valid,
  input  logic [4:0]            res_bin,
  input  logic signed [15:0]    res_i,
  input  logic signed [15:0]    res_q,

  // FRAME EVENTS
  input  logic                  frame_start,    // a frame's first beat taken
  input  logic                  frame_closed,   // the frame's last window closed
  output logic                  hop_done,       // one cycle, hop step ended

  // TABLES
  input  logic [BINS-1:0]       bin_scheduled,
  input  logic [15:0][31:0]     thresh,
  input  logic [BINS-1:0][9:0]  freq_next,
  output logic                  xchg_valid,
  output logic [3:0]            xchg_tone,
  output logic [4:0]            xchg_bin,

  // TONE UPDATE, REGISTERED
  output logic                  hop_valid,
  output logic [3:0]            hop_tone,
  output logic [9:0]            hop_freq,

  // STATUS
  output logic [15:0]           ev_stale,
  output logic [15:0]           ev_blocked,

  output logic                  busy            // exchanges in the delay line
);

  localparam int LISTEN = BINS - 20;
  localparam int SUMS = 16 + LISTEN;      // drive bins, then listen bins

  // SUM SLOT OF A BIN
  logic       counted;
  logic [4:0] slot;

  assign counted = res_bin < 5'd16 || (res_bin >= 5'd20 && res_bin < 5'(BINS));
  assign slot    = res_bin < 5'd16 ? res_bin : res_bin - 5'd4;

  // ABSOLUTE VALUES
  logic        absolute_valid;
  logic [4:0]  absolute_slot;
  logic [16:0] absolute_i;
  logic [16:0] absolute_q;
  logic        closed_absolute;
  logic        absolute_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid  <= 1'b0;
      closed_absolute <= 1'b0;
    end else begin
      absolute_valid  <= res_valid && counted;
      closed_absolute <= frame_closed;
    end
  end

  clock_gate u_absolute_gate (
    .clk     (clk),
    .en      (res_valid),
    .test_en (test_mode),
    .gclk    (absolute_clk)
  );

  always_ff @(posedge absolute_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_slot <= '0;
      absolute_i    <= '0;
      absolute_q    <= '0;
    end else begin
      absolute_slot <= slot;
      absolute_i    <= res_i[15] ? 17'd0 - {res_i[15], res_i} : {1'b0, res_i};
      absolute_q    <= res_q[15] ? 17'd0 - {res_q[15], res_q} : {1'b0, res_q};
    end
  end

  // MAGNITUDE
  logic        magnitude_valid;
  logic [4:0]  magnitude_slot;
  logic [16:0] magnitude;
  logic        closed_magnitude;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic        magnitude_clk;

  assign larger  = absolute_i > absolute_q ? absolute_i : absolute_q;
  assign smaller = absolute_i > absolute_q ? absolute_q : absolute_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid  <= 1'b0;
      closed_magnitude <= 1'b0;
    end else begin
      magnitude_valid  <= absolute_valid;
      closed_magnitude <= closed_absolute;
    end
  end

  clock_gate u_magnitude_gate (
    .clk     (clk),
    .en      (absolute_valid),
    .test_en (test_mode),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_slot <= '0;
      magnitude      <= '0;
    end else begin
      magnitude_slot <= absolute_slot;
      magnitude      <= larger + {1'b0, smaller[16:1]};
    end
  end

  // SATURATING SUMS
  logic [SUMS-1:0][31:0] sums;
  logic [31:0]           current;
  logic [32:0]           total;
  logic [31:0]           saturated;
  logic                  finish;

  always_comb begin
    current = '0;
    for (int index = 0; index < SUMS; index++) begin
      if (magnitude_slot == 5'(index)) begin
        current = sums[index];
      end
    end
    total = {1'b0, current} + {16'd0, magnitude};
  end

  assign saturated = total[32] ? 32'hFFFF_FFFF : total[31:0];

  for (genvar index = 0; index < SUMS; index++) begin : g_sum
    logic        sum_clk;
    logic [31:0] value;

    clock_gate u_sum_gate (
      .clk     (clk),
      .en      (finish || (magnitude_valid && magnitude_slot == 5'(index))),
      .test_en (test_mode),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (finish) begin
        value <= '0;
      end else begin
        value <= saturated;
      end
    end

    assign sums[index] = value;
  end

  // FRAME NUMBERS
  // Both counts wrap. At most a few frames are in flight, so a 4-bit difference orders them.
  logic [3:0] started;                    // frame_start pulses
  logic [3:0] stepped;                    // hop steps ended, the frame now stepped
  logic       frame_clk;

  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (frame_start || finish),
    .test_en (test_mode),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      stepped <= '0;
    end else begin
      if (frame_start) begin
        started <= started + 4'd1;
      end
      if (finish) begin
        stepped <= stepped + 4'd1;
      end
    end
  end

  // EXCHANGE DELAY
  // A strobe at the pins in cycle T reaches the staging register in T+2, where start copies the table at
  // the end of the cycle, and frame_start follows in T+3. A hop_valid beat in cycle H is stage 0 of this
  // line in H, stage 2 writes the next table for H+3 and stage 3 sets the waiting flag for H+4. Both
  // therefore see the beat exactly when H < T, and a beat in the strobe's own cycle waits for the next
  // frame, as at the ports.
  logic                 exchange;
  logic [3:0]           tone;
  logic [3:0]           best_index;
  logic [3:0]           delayed_valid;
  logic [3:0][3:0]      delayed_tone;
  logic [3:0][3:0]      delayed_listen;
  logic [3:0][SUMS-1:0] named;            // bins of each stage
  logic                 delay_clk;

  clock_gate u_delay_gate (
    .clk     (clk),
    .en      (exchange || busy),
    .test_en (test_mode),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid  <= '0;
      delayed_tone   <= '0;
      delayed_listen <= '0;
    end else begin
      delayed_valid  <= {delayed_valid[2:0], exchange};
      delayed_tone   <= {delayed_tone[2:0], exchange ? tone : 4'd0};
      delayed_listen <= {delayed_listen[2:0], exchange ? best_index : 4'd0};
    end
  end

  assign xchg_valid = delayed_valid[2];
  assign xchg_tone  = delayed_tone[2];
  assign xchg_bin   = delayed_valid[2] ? 5'd20 + {1'b0, delayed_listen[2]} : 5'd0;
  assign busy       = delayed_valid != '0;

  // BINS IN THE LINE
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      for (int index = 0; index < SUMS; index++) begin
        named[stage][index] = delayed_valid[stage]
                           && (index == int'(delayed_tone[stage]) || index == 16 + int'(delayed_listen[stage]));
      end
    end
  end

  // EXCHANGE STATE PER BIN
  logic [SUMS-1:0]      waiting;          // beat sent, next frame not yet started
  logic [SUMS-1:0]      claimed;          // waiting or still in the delay line
  logic [SUMS-1:0]      changed;
  logic [SUMS-1:0][3:0] active_from;
  logic [SUMS-1:0][3:0] distance;         // active_from minus the stepped frame
  logic [SUMS-1:0]      not_before;       // active from the stepped frame or later
  logic [SUMS-1:0]      after;            // active from a frame after the stepped one
  logic                 exchange_clk;

  always_comb begin
    for (int index = 0; index < SUMS; index++) begin
      distance[index]   = active_from[index] - stepped;
      not_before[index] = changed[index] && !distance[index][3];
      after[index]      = not_before[index] && distance[index] != 4'd0;
    end
  end

  // The hop step counts the delay line as waiting, so that a bin chosen earlier in the step is excluded at
  // once.
  assign claimed = waiting | named[0] | named[1] | named[2] | named[3];

  clock_gate u_exchange_gate (
    .clk     (clk),
    .en      (frame_start || finish || delayed_valid[3]),
    .test_en (test_mode),
    .gclk    (exchange_clk)
  );

  always_ff @(posedge exchange_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      changed <= '0;
    end else begin
      for (int index = 0; index < SUMS; index++) begin
        if (finish && !after[index]) begin
          changed[index] <= 1'b0;
        end

        if (frame_start && waiting[index]) begin
          waiting[index] <= 1'b0;
          changed[index] <= 1'b1;
        end

        // an arrival at the frame_start edge waits for the next frame
        if (named[3][index]) begin
          waiting[index] <= 1'b1;
        end
      end
    end
  end

  logic activation_clk;

  clock_gate u_activation_gate (
    .clk     (clk),
    .en      (frame_start),
    .test_en (test_mode),
    .gclk    (activation_clk)
  );

  always_ff @(posedge activation_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_from <= '0;
    end else begin
      for (int index = 0; index < SUMS; index++) begin
        if (waiting[index]) begin
          active_from[index] <= started;
        end
      end
    end
  end

  // ELIGIBLE LISTEN BINS
  // These and the tree below load only outside IDLE. Each decision reads what was loaded in the three
  // cycles before it, all within the step, so a value held from an earlier step never reaches it.
  logic [LISTEN-1:0] eligible;
  logic              step_clk;            // open outside IDLE

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int listen = 0; listen < LISTEN; listen++) begin
        eligible[listen] <= bin_scheduled[20 + listen] && !claimed[16 + listen] && !after[16 + listen];
      end
    end
  end

  // QUIETEST ELIGIBLE LISTEN BIN
  // A comparator tree over 16 leaves, registered after the second and the fourth level. The key puts
  // ineligible bins last, and a tie keeps the left, lower bin.
  logic [15:0][32:0] leaf_key;
  logic [7:0][32:0]  pair_key;
  logic [7:0][3:0]   pair_index;
  logic [3:0][32:0]  quad_key;
  logic [3:0][3:0]   quad_index;
  logic [3:0][32:0]  quarter_key;
  logic [3:0][3:0]   quarter_index;
  logic [1:0][32:0]  half_key;
  logic [1:0][3:0]   half_index;
  logic              best_valid;

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
    if (leaf < LISTEN) begin : g_listen
      assign leaf_key[leaf] = {!eligible[leaf], sums[16 + leaf]};
    end else begin : g_unused
      assign leaf_key[leaf] = {1'b1, 32'd0};
    end
  end

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      if (leaf_key[2 * node + 1] < leaf_key[2 * node]) begin
        pair_key[node]   = leaf_key[2 * node + 1];
        pair_index[node] = 4'(2 * node + 1);
      end else begin
        pair_key[node]   = leaf_key[2 * node];
        pair_index[node] = 4'(2 * node);
      end
    end
    for (int node = 0; node < 4; node++) begin
      if (pair_key[2 * node + 1] < pair_key[2 * node]) begin
        quad_key[node]   = pair_key[2 * node + 1];
        quad_index[node] = pair_index[2 * node + 1];
      end else begin
        quad_key[node]   = pair_key[2 * node];
        quad_index[node] = pair_index[2 * node];
      end
    end
    for (int node = 0; node < 2; node++) begin
      if (quarter_key[2 * node + 1] < quarter_key[2 * node]) begin
        half_key[node]   = quarter_key[2 * node + 1];
        half_index[node] = quarter_index[2 * node + 1];
      end else begin
        half_key[node]   = quarter_key[2 * node];
        half_index[node] = quarter_index[2 * node];
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_key   <= '1;
      quarter_index <= '0;
      best_valid    <= 1'b0;
      best_index    <= '0;
    end else begin
      quarter_key   <= quad_key;
      quarter_index <= quad_index;
      if (half_key[1] < half_key[0]) begin
        best_valid <= !half_key[1][32];
        best_index <= half_index[1];
      end else begin
        best_valid <= !half_key[0][32];
        best_index <= half_index[0];
      end
    end
  end

  // HOP STEP
  // Each tone takes four cycles, so that the tree has seen the previous exchange before the decision.
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [31:0] tone_sum;
  logic [31:0] tone_threshold;
  logic        tone_exempt;
  logic        tone_scheduled;
  logic        tone_tested;
  logic        load;
  logic        decide;

  assign load     = state == RUN && phase == 2'd0;
  assign decide   = state == RUN && phase == 2'd3;
  assign exchange = decide && tone_tested && best_valid;
  assign finish   = state == FINISH;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (state != IDLE),
    .test_en (test_mode),
    .gclk    (step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (closed_magnitude) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (decide && tone == 4'd15) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // tone and phase wrap to 0 at the end of every step
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone  <= '0;
      phase <= '0;
    end else if (state == RUN) begin
      phase <= phase + 2'd1;
      if (decide) begin
        tone <= tone + 4'd1;
      end
    end
  end

  // TONE TEST
  logic tone_clk;

  clock_gate u_tone_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_mode),
    .gclk    (tone_clk)
  );

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_sum       <= '0;
      tone_threshold <= '0;
      tone_exempt    <= 1'b0;
      tone_scheduled <= 1'b0;
    end else begin
      tone_sum       <= sums[tone];
      tone_threshold <= thresh[tone];
      tone_exempt    <= claimed[{1'b0, tone}] || not_before[{1'b0, tone}];
      tone_scheduled <= bin_scheduled[{1'b0, tone}];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_tested <= 1'b0;
    end else if (state == RUN && phase == 2'd1) begin
      tone_tested <= tone_scheduled && !tone_exempt && tone_sum > tone_threshold;
    end
  end

  // EXCHANGE AND TONE UPDATE
  logic [9:0] listen_frequency;

  always_comb begin
    listen_frequency = '0;
    for (int listen = 0; listen < LISTEN; listen++) begin
      if (best_index == 4'(listen)) begin
        listen_frequency = freq_next[20 + listen];
      end
    end
  end

  // Outside the step all of these are zero and would load zero again.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid  <= 1'b0;
      hop_tone   <= '0;
      hop_freq   <= '0;
      ev_stale   <= '0;
      ev_blocked <= '0;
    end else begin
      hop_valid  <= exchange;
      hop_tone   <= exchange ? tone : 4'd0;
      hop_freq   <= exchange ? listen_frequency : 10'd0;
      ev_stale   <= exchange ? (16'd1 << tone) : 16'd0;
      ev_blocked <= (decide && tone_tested && !best_valid) ? (16'd1 << tone) : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_done <= 1'b0;
    end else begin
      hop_done <= finish;
    end
  end

  // ASSERTIONS
  exchange_unclaimed: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(exchange && (claimed[{1'b0, tone}] || claimed[5'd16 + {1'b0, best_index}]))
  );

endmodule
