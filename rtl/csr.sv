// Control and status registers in the clk domain.
module csr #(
  parameter int BINS = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // TRANSFER FROM THE CROSSING
  input  logic                  req_valid,      // one cycle, new transfer
  input  logic                  req_write,
  input  logic [12:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  rsp_valid,      // one cycle, transfer done
  output logic [31:0]           rsp_rdata,
  output logic                  rsp_error,

  // MEMORY ACCESS (TT0..TT3, BL)
  output logic                  mem_req,        // held until mem_ack
  output logic [2:0]            mem_sel,        // 0..3 tone table, 4 baseline
  output logic                  mem_write,
  output logic [7:0]            mem_addr,
  output logic [31:0]           mem_wdata,
  input  logic                  mem_ack,        // one cycle, read data with it
  input  logic [31:0]           mem_rdata,

  // CONFIGURATION
  output logic                  ctrl_enable,
  output logic [2:0]            cfg_blocks,     // window length - 1
  output logic [3:0]            cfg_windows,    // frame length - 1
  output logic [3:0]            cfg_shift,
  output logic [2:0]            cfg_slots,      // schedule length - 1
  output logic [7:0][31:0]      sched,
  output logic [BINS-1:0]       bin_scheduled,
  output logic [15:0][31:0]     thresh,
  output logic [BINS-1:0][9:0]  freq_next,

  // TONE EXCHANGE FROM THE HOP STEP
  input  logic                  xchg_valid,
  input  logic [3:0]            xchg_tone,
  input  logic [4:0]            xchg_bin,

  // STATUS EVENTS
  input  logic                  frame_active,
  input  logic                  ev_overflow,
  input  logic                  ev_drop_beat,
  input  logic                  ev_drop_window,
  input  logic                  ev_strobe_in_frame,
  input  logic                  ev_overrun,
  input  logic [15:0]           ev_stale,
  input  logic [15:0]           ev_blocked,
  input  logic                  ev_frame_done,

  // INTERRUPT
  output logic                  irq_pending     // any enabled status bit set
);

  // REGISTERS
  logic [7:0][3:0]      sched_valid;
  logic [7:0][3:0][4:0] sched_bin;
  logic                 overflow;
  logic                 hop_blocked;
  logic                 strobe_in_frame;
  logic                 sample_overrun;
  logic                 frame_done;
  logic [5:1]           irq_enable;
  logic [15:0]          drop_beats;
  logic [15:0]          drop_windows;
  logic [15:0]          stale;
  logic [15:0]          blocked;
  logic [15:0]          frames;

  // ADDRESS DECODE
  logic       general;          // 0x000 to 0x01C
  logic       threshold;        // 0x040 to 0x07C
  logic       schedule;         // 0x080 to 0x09C
  logic       frequency;        // 0x100 + 4b, b below BINS
  logic       baseline;         // 0x800 to 0xBFC
  logic       tone_table;       // 0x1000 to 0x1FFC
  logic       interrupt;        // 0x020
  logic       memory;
  logic [2:0] general_index;
  logic [3:0] threshold_index;
  logic [2:0] schedule_index;
  logic [4:0] frequency_index;

  assign general         = req_addr[12:5] == 8'h00;
  assign threshold       = req_addr[12:6] == 7'h01;
  assign schedule        = req_addr[12:5] == 8'h04;
  assign frequency       = req_addr[12:7] == 6'h02 && req_addr[6:2] < 5'(BINS);
  assign baseline        = req_addr[12:10] == 3'b010;
  assign tone_table      = req_addr[12];
  assign interrupt       = req_addr[12:2] == 11'h008;
  assign memory          = baseline || tone_table;
  assign general_index   = req_addr[4:2];
  assign threshold_index = req_addr[5:2];
  assign schedule_index  = req_addr[4:2];
  assign frequency_index = req_addr[6:2];

  // SCHEDULE WORD CHECK
  logic [3:0]      lane_valid;
  logic [3:0][4:0] lane_bin;
  logic            schedule_bad;

  always_comb begin
    schedule_bad = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = req_wdata[8 * lane + 7];
      lane_bin[lane]   = req_wdata[8 * lane +: 5];
      if (lane_valid[lane] && lane_bin[lane] >= 5'(BINS)) begin
        schedule_bad = 1'b1;
      end
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (lane_valid[first] && lane_valid[second] && lane_bin[first] == lane_bin[second]) begin
          schedule_bad = 1'b1;
        end
      end
    end
  end

  // REFUSALS
  logic mapped;
  logic config_write;
  logic frame_locked;
  logic refuse;

  assign mapped       = general || interrupt || threshold || schedule || frequency || memory;
  assign config_write = req_write && general && general_index == 3'd1;
  assign frame_locked = frame_active && (tone_table || (req_write && (config_write || schedule || frequency)));

  assign refuse = !mapped
               || frame_locked
               || (req_write && schedule && schedule_bad)
               || (config_write && req_wdata[11:8] > 4'd12);

  // WRITE STROBES
  // Registered, so that the decode and refusal logic stays out of the register enables. The crossing
  // holds address and data until the next transfer, so the write uses them one cycle after the check.
  logic register_write;
  logic write_ctrl;
  logic write_config;
  logic write_status;
  logic write_drops;
  logic write_stale;
  logic write_blocked;
  logic write_irq_enable;
  logic write_threshold;
  logic write_schedule;
  logic write_frequency;
  logic transfer_clk;

  assign register_write = req_valid && req_write && !refuse && !memory;

  // Every write strobe is asserted together with rsp_valid, and the response registers are zero outside
  // rsp_valid, so the strobes, ctrl_enable and the response change only on this gate's edges.
  clock_gate u_transfer_gate (
    .clk     (clk),
    .en      (req_valid || rsp_valid || mem_ack),
    .test_en (test_mode),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl      <= 1'b0;
      write_config    <= 1'b0;
      write_status    <= 1'b0;
      write_drops     <= 1'b0;
      write_stale     <= 1'b0;
      write_blocked   <= 1'b0;
      write_irq_enable <= 1'b0;
      write_threshold <= 1'b0;
      write_schedule  <= 1'b0;
      write_frequency <= 1'b0;
    end else begin
      write_ctrl      <= register_write && general && general_index == 3'd0;
      write_config    <= register_write && general && general_index == 3'd1;
      write_status    <= register_write && general && general_index == 3'd2;
      write_drops     <= register_write && general && general_index == 3'd3;
      write_stale     <= register_write && general && general_index == 3'd4;
      write_blocked   <= register_write && general && general_index == 3'd5;
      write_irq_enable <= register_write && interrupt;
      write_threshold <= register_write && threshold;
      write_schedule  <= register_write && schedule;
      write_frequency <= register_write && frequency;
    end
  end

  // CONTROL AND CONFIGURATION
  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= req_wdata[0];
    end
  end

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= req_wdata[5:1];
    end
  end

  logic config_clk;

  clock_gate u_config_gate (
    .clk     (clk),
    .en      (write_config),
    .test_en (test_mode),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_blocks  <= '0;
      cfg_windows <= '0;
      cfg_shift   <= '0;
      cfg_slots   <= '0;
    end else begin
      cfg_blocks  <= req_wdata[2:0];
      cfg_windows <= req_wdata[7:4];
      cfg_shift   <= req_wdata[11:8];
      cfg_slots   <= req_wdata[18:16];
    end
  end

  // THRESHOLDS
  for (genvar word = 0; word < 16; word++) begin : g_threshold
    logic        threshold_clk;
    logic [31:0] value;

    clock_gate u_threshold_gate (
      .clk     (clk),
      .en      (write_threshold && threshold_index == 4'(word)),
      .test_en (test_mode),
      .gclk    (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= req_wdata;
      end
    end

    assign thresh[word] = value;
  end

  // SCHEDULE
  for (genvar slot = 0; slot < 8; slot++) begin : g_schedule
    logic            schedule_clk;
    logic [3:0]      slot_valid;
    logic [3:0][4:0] slot_bin;

    clock_gate u_schedule_gate (
      .clk     (clk),
      .en      (write_schedule && schedule_index == 3'(slot)),
      .test_en (test_mode),
      .gclk    (schedule_clk)
    );

    always_ff @(posedge schedule_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_bin   <= '0;
      end else begin
        slot_valid <= lane_valid;
        slot_bin   <= lane_bin;
      end
    end

    assign sched_valid[slot] = slot_valid;
    assign sched_bin[slot]   = slot_bin;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      sched[slot] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        sched[slot][8 * lane + 7]  = sched_valid[slot][lane];
        sched[slot][8 * lane +: 5] = sched_bin[slot][lane];
      end
    end
  end

  // SCHEDULED BINS
  // The set changes only in the cycle after a schedule or configuration write.
  logic [BINS-1:0] scheduled;
  logic            schedule_changed;
  logic            scheduled_clk;

  always_comb begin
    scheduled = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (3'(slot) <= cfg_slots && sched_valid[slot][lane] && sched_bin[slot][lane] == 5'(bin)) begin
            scheduled[bin] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_changed <= 1'b0;
    end else begin
      schedule_changed <= write_schedule || write_config;
    end
  end

  clock_gate u_scheduled_gate (
    .clk     (clk),
    .en      (schedule_changed),
    .test_en (test_mode),
    .gclk    (scheduled_clk)
  );

  always_ff @(posedge scheduled_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_scheduled <= '0;
    end else begin
      bin_scheduled <= scheduled;
    end
  end

  // NEXT FREQUENCY TABLE
  // An exchange always pairs a drive bin with a listen bin.
  logic [9:0] tone_frequency;
  logic [9:0] listen_frequency;

  always_comb begin
    tone_frequency   = freq_next[xchg_tone];
    listen_frequency = '0;
    for (int bin = 20; bin < BINS; bin++) begin
      if (xchg_bin == 5'(bin)) begin
        listen_frequency = freq_next[bin];
      end
    end
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : g_frequency
    logic       frequency_clk;
    logic       written;
    logic       exchanged;
    logic [9:0] value;

    assign written   = write_frequency && frequency_index == 5'(bin);
    assign exchanged = xchg_valid && ((bin < 16 && xchg_tone == 4'(bin)) || (bin >= 20 && xchg_bin == 5'(bin)));

    clock_gate u_frequency_gate (
      .clk     (clk),
      .en      (written || exchanged),
      .test_en (test_mode),
      .gclk    (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (!exchanged) begin
        value <= req_wdata[9:0];
      end else if (bin < 16) begin
        value <= listen_frequency;
      end else begin
        value <= tone_frequency;
      end
    end

    assign freq_next[bin] = value;
  end

  // The last exchange of a hop step reaches the table in the first cycle in which frame_active can be low.
  // A FREQ write accepted in that cycle is written one edge later, so the two never meet.
  exchange_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(xchg_valid && write_frequency)
  );

  // STATUS
  // An event in the clearing cycle leaves its bit set.
  logic [5:1] status_next;
  logic [5:1] irq_enable_next;

  assign status_next[1] = (overflow && !(write_status && req_wdata[1])) || ev_overflow;
  assign status_next[2] = (hop_blocked && !(write_status && req_wdata[2])) || ev_blocked != '0;
  assign status_next[3] = (strobe_in_frame && !(write_status && req_wdata[3])) || ev_strobe_in_frame;
  assign status_next[4] = (sample_overrun && !(write_status && req_wdata[4])) || ev_overrun;
  assign status_next[5] = (frame_done && !(write_status && req_wdata[5])) || ev_frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow        <= 1'b0;
      hop_blocked     <= 1'b0;
      strobe_in_frame <= 1'b0;
      sample_overrun  <= 1'b0;
      frame_done      <= 1'b0;
    end else begin
      overflow        <= status_next[1];
      hop_blocked     <= status_next[2];
      strobe_in_frame <= status_next[3];
      sample_overrun  <= status_next[4];
      frame_done      <= status_next[5];
    end
  end

  // INTERRUPT
  // The pending flag takes the status bits and enables as they are written, so that it changes on the
  // same edge as they do. The root gate passes that edge for every event and write.
  assign irq_enable_next = write_irq_enable ? req_wdata[5:1] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= (status_next & irq_enable_next) != '0;
    end
  end

  irq_pending_follows_status: assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    irq_pending == (({frame_done, sample_overrun, strobe_in_frame, hop_blocked, overflow} & irq_enable) != '0)
  );

  logic stale_clk;
  logic blocked_clk;

  clock_gate u_stale_gate (
    .clk     (clk),
    .en      (write_stale || ev_stale != '0),
    .test_en (test_mode),
    .gclk    (stale_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      stale <= (stale & ~(write_stale ? req_wdata[15:0] : 16'h0000)) | ev_stale;
    end
  end

  clock_gate u_blocked_gate (
    .clk     (clk),
    .en      (write_blocked || ev_blocked != '0),
    .test_en (test_mode),
    .gclk    (blocked_clk)
  );

  always_ff @(posedge blocked_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= (blocked & ~(write_blocked ? req_wdata[15:0] : 16'h0000)) | ev_blocked;
    end
  end

  // DROP COUNTERS
  logic drop_beats_clk;
  logic drop_windows_clk;

  clock_gate u_drop_beats_gate (
    .clk     (clk),
    .en      (write_drops || (ev_drop_beat && drop_beats != 16'hFFFF)),
    .test_en (test_mode),
    .gclk    (drop_beats_clk)
  );

  always_ff @(posedge drop_beats_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_beats <= '0;
    end else if (write_drops) begin
      drop_beats <= {15'd0, ev_drop_beat};
    end else begin
      drop_beats <= drop_beats + 16'd1;
    end
  end

  clock_gate u_drop_windows_gate (
    .clk     (clk),
    .en      (write_drops || (ev_drop_window && drop_windows != 16'hFFFF)),
    .test_en (test_mode),
    .gclk    (drop_windows_clk)
  );

  always_ff @(posedge drop_windows_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_windows <= '0;
    end else if (write_drops) begin
      drop_windows <= {15'd0, ev_drop_window};
    end else begin
      drop_windows <= drop_windows + 16'd1;
    end
  end

  // FRAME COUNT
  logic frames_clk;

  clock_gate u_frames_gate (
    .clk     (clk),
    .en      (ev_frame_done),
    .test_en (test_mode),
    .gclk    (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (general) begin
      case (general_index)
        3'd0: read_data[0] = ctrl_enable;
        3'd1: read_data = {13'd0, cfg_slots, 4'd0, cfg_shift, cfg_windows, 1'b0, cfg_blocks};
        3'd2: read_data[5:0] = {frame_done, sample_overrun, strobe_in_frame, hop_blocked, overflow, frame_active};
        3'd3: read_data = {drop_windows, drop_beats};
        3'd4: read_data[15:0] = stale;
        3'd5: read_data[15:0] = blocked;
        3'd6: read_data[15:0] = frames;
        default: read_data[4:0] = 5'(BINS);
      endcase
    end
    if (interrupt) begin
      read_data[5:1] = irq_enable;
    end
    if (threshold) begin
      read_data = thresh[threshold_index];
    end
    if (schedule) begin
      read_data = sched[schedule_index];
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if (frequency && frequency_index == 5'(bin)) begin
        read_data[9:0] = freq_next[bin];
      end
    end
  end

  // RESPONSE AND MEMORY ACCESS
  logic memory_start;
  logic memory_end;

  assign memory_start = req_valid && !refuse && memory;
  assign memory_end   = mem_req && mem_ack;

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
      mem_req   <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;

      if (req_valid && (refuse || !memory)) begin
        rsp_valid <= 1'b1;
        rsp_error <= refuse;
        rsp_rdata <= (refuse || req_write) ? 32'd0 : read_data;
      end else if (req_valid) begin
        mem_req <= 1'b1;
      end

      if (memory_end) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= mem_write ? 32'd0 : mem_rdata;
        mem_req   <= 1'b0;
      end
    end
  end

  // MEMORY REQUEST WORD
  logic memory_clk;

  clock_gate u_memory_gate (
    .clk     (clk),
    .en      (memory_start || memory_end),
    .test_en (test_mode),
    .gclk    (memory_clk)
  );

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_sel   <= '0;
      mem_write <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else if (memory_end) begin
      mem_sel   <= '0;
      mem_write <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else begin
      mem_sel   <= tone_table ? {1'b0, req_addr[11:10]} : 3'd4;
      mem_write <= req_write;
      mem_addr  <= req_addr[9:2];
      mem_wdata <= req_write ? req_wdata : 32'd0;
    end
  end

endmodule
