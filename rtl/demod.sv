// Touch and stylus demodulator for a 16 x 16 electrode panel.
module demod #(
  parameter int BINS = 24
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // SAMPLE BUS
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [39:0] smp_data,

  // TONE UPDATE
  output logic        hop_valid,
  output logic [3:0]  hop_tone,
  output logic [9:0]  hop_freq,

  // RESULT STREAM
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // INTERRUPT
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  // RESETS
  logic rst_sync_n;
  logic presetn_sync;

  reset_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_rst_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (scan_mode),
    .rst_sync_n (presetn_sync)
  );

  // ENGINE CLOCK
  // The enable comes straight from a flip-flop beside the gate, because a gate this high in the tree loses
  // the tree's insertion delay from its enable's cycle. A unit whose terms have all dropped still gets one
  // more edge, and that edge must leave it idle.
  logic       gclk;
  logic       root_enable;
  logic       root_enable_next;
  logic       beat_pending;
  logic       strobe_pending;
  logic       engine_busy;
  logic       buffer_busy;
  logic [3:0] lane_busy;
  logic       bank_busy;
  logic       close_busy;
  logic       result_busy;
  logic       hop_busy;
  logic       req_pending;
  logic       mem_req;

  assign root_enable_next = smp_valid
                         || beat_pending
                         || engine_busy
                         || buffer_busy
                         || lane_busy != '0
                         || bank_busy
                         || close_busy
                         || result_busy
                         || req_pending
                         || mem_req
                         || hop_busy;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= root_enable_next;
    end
  end

  clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .test_en (scan_mode),
    .gclk    (gclk)
  );

  // APB AND CROSSING
  logic        req;
  logic        req_write;
  logic [12:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_sync;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        clk_ready_sync;
  logic        csr_req_valid;
  logic        csr_req_write;
  logic [12:0] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_rsp_valid;
  logic [31:0] csr_rsp_rdata;
  logic        csr_rsp_error;

  apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn_sync),
    .test_mode      (scan_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_sync       (ack_sync),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .clk_ready_sync (clk_ready_sync)
  );

  apb_cdc u_apb_cdc (
    .pclk           (pclk),
    .presetn        (presetn_sync),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_sync       (ack_sync),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .clk_ready_sync (clk_ready_sync),
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_sync_n),
    .test_mode      (scan_mode),
    .req_pending    (req_pending),
    .csr_req_valid  (csr_req_valid),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_rsp_valid  (csr_rsp_valid),
    .csr_rsp_rdata  (csr_rsp_rdata),
    .csr_rsp_error  (csr_rsp_error)
  );

  // REGISTERS
  logic [2:0]           mem_sel;
  logic                 mem_write;
  logic [7:0]           mem_addr;
  logic [31:0]          mem_wdata;
  logic                 mem_ack;
  logic [31:0]          mem_rdata;
  logic                 ctrl_enable;
  logic [2:0]           cfg_blocks;
  logic [3:0]           cfg_windows;
  logic [3:0]           cfg_shift;
  logic [2:0]           cfg_slots;
  logic [7:0][31:0]     sched;
  logic [BINS-1:0]      bin_scheduled;
  logic [15:0][31:0]    thresh;
  logic [BINS-1:0][9:0] freq_next;
  logic                 xchg_valid;
  logic [3:0]           xchg_tone;
  logic [4:0]           xchg_bin;
  logic                 frame_active;
  logic                 frame_locked;
  logic                 ev_overflow;
  logic                 ev_drop_beat;
  logic                 ev_drop_window;
  logic                 ev_strobe_in_frame;
  logic                 ev_overrun;
  logic [15:0]          ev_stale;
  logic [15:0]          ev_blocked;
  logic                 hop_done;
  logic                 irq_pending;

  // A frame counts as running from the cycle after its strobe reaches the pins.
  assign frame_locked = frame_active || strobe_pending;

  csr #(
    .BINS (BINS)
  ) u_csr (
    .clk                (gclk),
    .rst_n              (rst_sync_n),
    .test_mode          (scan_mode),
    .req_valid          (csr_req_valid),
    .req_write          (csr_req_write),
    .req_addr           (csr_req_addr),
    .req_wdata          (csr_req_wdata),
    .rsp_valid          (csr_rsp_valid),
    .rsp_rdata          (csr_rsp_rdata),
    .rsp_error          (csr_rsp_error),
    .mem_req            (mem_req),
    .mem_sel            (mem_sel),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .ctrl_enable        (ctrl_enable),
    .cfg_blocks         (cfg_blocks),
    .cfg_windows        (cfg_windows),
    .cfg_shift          (cfg_shift),
    .cfg_slots          (cfg_slots),
    .sched              (sched),
    .bin_scheduled      (bin_scheduled),
    .thresh             (thresh),
    .freq_next          (freq_next),
    .xchg_valid         (xchg_valid),
    .xchg_tone          (xchg_tone),
    .xchg_bin           (xchg_bin),
    .frame_active       (frame_locked),
    .ev_overflow        (ev_overflow),
    .ev_drop_beat       (ev_drop_beat),
    .ev_drop_window     (ev_drop_window),
    .ev_strobe_in_frame (ev_strobe_in_frame),
    .ev_overrun         (ev_overrun),
    .ev_stale           (ev_stale),
    .ev_blocked         (ev_blocked),
    .ev_frame_done      (hop_done),
    .irq_pending        (irq_pending)
  );

  // INTERRUPT
  sync_2ff u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (irq_pending),
    .q     (irq)
  );

  // SAMPLE INPUT
  logic                 write_valid;
  logic [7:0]           write_addr;
  logic [39:0]          write_data;
  logic                 block_ready;
  logic                 block_half;
  logic [4:0]           block_index;
  logic                 block_window_first;
  logic                 block_window_last;
  logic                 block_frame_first;
  logic                 block_frame_last;
  logic [1:0]           half_busy;
  logic                 frame_start;
  logic [BINS-1:0][9:0] freq_frame;

  sample_in #(
    .BINS (BINS)
  ) u_sample_in (
    .clk                (clk),
    .gclk               (gclk),
    .rst_n              (rst_sync_n),
    .test_mode          (scan_mode),
    .smp_valid          (smp_valid),
    .smp_frame          (smp_frame),
    .smp_data           (smp_data),
    .ctrl_enable        (ctrl_enable),
    .cfg_blocks         (cfg_blocks),
    .cfg_windows        (cfg_windows),
    .freq_next          (freq_next),
    .write_valid        (write_valid),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .block_ready        (block_ready),
    .block_half         (block_half),
    .block_index        (block_index),
    .block_window_first (block_window_first),
    .block_window_last  (block_window_last),
    .block_frame_first  (block_frame_first),
    .block_frame_last   (block_frame_last),
    .half_busy          (half_busy),
    .frame_start        (frame_start),
    .freq_frame         (freq_frame),
    .ev_strobe_in_frame (ev_strobe_in_frame),
    .ev_overrun         (ev_overrun),
    .beat_pending       (beat_pending),
    .strobe_pending     (strobe_pending)
  );

  // SAMPLE BUFFER
  logic       fetch_start;
  logic       fetch_half;
  logic       sample_valid;
  logic [9:0] sample;
  logic       sample_pop;

  sample_buffer u_sample_buffer (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .test_mode    (scan_mode),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .fetch_start  (fetch_start),
    .fetch_half   (fetch_half),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_pop   (sample_pop),
    .busy         (buffer_busy)
  );

  // ENGINE CONTROL
  logic [3:0]      issue_valid;
  logic [3:0][4:0] issue_bin;
  logic [3:0][9:0] issue_freq;
  logic [9:0]      issue_vector;
  logic [9:0]      issue_sample;
  logic            fill_en;
  logic            fill_zero;
  logic [4:0]      fill_bin;
  logic            spill_en;
  logic [4:0]      spill_bin;
  logic [1:0]      bank_request;
  logic [1:0]      bank_write;
  logic [1:0][7:0] bank_addr;
  logic            close_valid;
  logic [3:0]      close_pair;
  logic [3:0]      close_receiver;
  logic            close_frame_last;

  engine_ctrl #(
    .BINS (BINS)
  ) u_engine_ctrl (
    .clk                (gclk),
    .rst_n              (rst_sync_n),
    .test_mode          (scan_mode),
    .block_ready        (block_ready),
    .block_half         (block_half),
    .block_index        (block_index),
    .block_window_first (block_window_first),
    .block_window_last  (block_window_last),
    .block_frame_first  (block_frame_first),
    .block_frame_last   (block_frame_last),
    .half_busy          (half_busy),
    .frame_start        (frame_start),
    .freq_frame         (freq_frame),
    .cfg_slots          (cfg_slots),
    .sched              (sched),
    .hop_done           (hop_done),
    .frame_active       (frame_active),
    .busy               (engine_busy),
    .fetch_start        (fetch_start),
    .fetch_half         (fetch_half),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .sample_pop         (sample_pop),
    .issue_valid        (issue_valid),
    .issue_bin          (issue_bin),
    .issue_freq         (issue_freq),
    .issue_vector       (issue_vector),
    .issue_sample       (issue_sample),
    .fill_en            (fill_en),
    .fill_zero          (fill_zero),
    .fill_bin           (fill_bin),
    .spill_en           (spill_en),
    .spill_bin          (spill_bin),
    .bank_request       (bank_request),
    .bank_write         (bank_write),
    .bank_addr          (bank_addr),
    .close_valid        (close_valid),
    .close_pair         (close_pair),
    .close_receiver     (close_receiver),
    .close_frame_last   (close_frame_last)
  );

  // LANES
  logic [3:0][BINS-1:0] acc_select;
  logic [3:0][19:0]     acc_i;
  logic [3:0][19:0]     acc_q;
  logic [3:0]           lane_ack;
  logic [3:0][31:0]     lane_rdata;

  tone_lane #(
    .LANE (3'd0),
    .BINS (BINS)
  ) u_lane0 (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .test_mode    (scan_mode),
    .issue_valid  (issue_valid[0]),
    .issue_bin    (issue_bin[0]),
    .issue_freq   (issue_freq[0]),
    .issue_vector (issue_vector),
    .issue_sample (issue_sample),
    .mem_req      (mem_req),
    .mem_sel      (mem_sel),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (lane_ack[0]),
    .mem_rdata    (lane_rdata[0]),
    .acc_select   (acc_select[0]),
    .acc_i        (acc_i[0]),
    .acc_q        (acc_q[0]),
    .busy         (lane_busy[0])
  );

  tone_lane #(
    .LANE (3'd1),
    .BINS (BINS)
  ) u_lane1 (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .test_mode    (scan_mode),
    .issue_valid  (issue_valid[1]),
    .issue_bin    (issue_bin[1]),
    .issue_freq   (issue_freq[1]),
    .issue_vector (issue_vector),
    .issue_sample (issue_sample),
    .mem_req      (mem_req),
    .mem_sel      (mem_sel),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (lane_ack[1]),
    .mem_rdata    (lane_rdata[1]),
    .acc_select   (acc_select[1]),
    .acc_i        (acc_i[1]),
    .acc_q        (acc_q[1]),
    .busy         (lane_busy[1])
  );

  tone_lane #(
    .LANE (3'd2),
    .BINS (BINS)
  ) u_lane2 (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .test_mode    (scan_mode),
    .issue_valid  (issue_valid[2]),
    .issue_bin    (issue_bin[2]),
    .issue_freq   (issue_freq[2]),
    .issue_vector (issue_vector),
    .issue_sample (issue_sample),
    .mem_req      (mem_req),
    .mem_sel      (mem_sel),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (lane_ack[2]),
    .mem_rdata    (lane_rdata[2]),
    .acc_select   (acc_select[2]),
    .acc_i        (acc_i[2]),
    .acc_q        (acc_q[2]),
    .busy         (lane_busy[2])
  );

  tone_lane #(
    .LANE (3'd3),
    .BINS (BINS)
  ) u_lane3 (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .test_mode    (scan_mode),
    .issue_valid  (issue_valid[3]),
    .issue_bin    (issue_bin[3]),
    .issue_freq   (issue_freq[3]),
    .issue_vector (issue_vector),
    .issue_sample (issue_sample),
    .mem_req      (mem_req),
    .mem_sel      (mem_sel),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (lane_ack[3]),
    .mem_rdata    (lane_rdata[3]),
    .acc_select   (acc_select[3]),
    .acc_i        (acc_i[3]),
    .acc_q        (acc_q[3]),
    .busy         (lane_busy[3])
  );

  // ACCUMULATORS AND BANKS
  logic [55:0] fill_even;
  logic [55:0] fill_odd;
  logic [55:0] spill_even;
  logic [55:0] spill_odd;

  acc_regfile #(
    .BINS (BINS)
  ) u_acc_regfile (
    .clk        (gclk),
    .rst_n      (rst_sync_n),
    .test_mode  (scan_mode),
    .acc_select (acc_select),
    .acc_i      (acc_i),
    .acc_q      (acc_q),
    .fill_en    (fill_en),
    .fill_zero  (fill_zero),
    .fill_bin   (fill_bin),
    .fill_even  (fill_even),
    .fill_odd   (fill_odd),
    .spill_en   (spill_en),
    .spill_bin  (spill_bin),
    .spill_even (spill_even),
    .spill_odd  (spill_odd)
  );

  bank_ctrl u_bank_ctrl (
    .clk           (gclk),
    .rst_n         (rst_sync_n),
    .test_mode     (scan_mode),
    .request       (bank_request),
    .request_write (bank_write),
    .request_addr  (bank_addr),
    .write_even    (spill_even),
    .write_odd     (spill_odd),
    .read_even     (fill_even),
    .read_odd      (fill_odd),
    .busy          (bank_busy)
  );

  // WINDOW CLOSE
  logic               close_ack;
  logic [31:0]        close_rdata;
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_first;
  logic               beat_last;
  logic               res_valid;
  logic [4:0]         res_bin;
  logic signed [15:0] res_i;
  logic signed [15:0] res_q;
  logic               frame_closed;

  window_close #(
    .BINS (BINS)
  ) u_window_close (
    .clk              (gclk),
    .rst_n            (rst_sync_n),
    .test_mode        (scan_mode),
    .cfg_shift        (cfg_shift),
    .close_valid      (close_valid),
    .close_pair       (close_pair),
    .close_receiver   (close_receiver),
    .close_frame_last (close_frame_last),
    .pair_even        (fill_even),
    .pair_odd         (fill_odd),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (close_ack),
    .mem_rdata        (close_rdata),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .res_valid        (res_valid),
    .res_bin          (res_bin),
    .res_i            (res_i),
    .res_q            (res_q),
    .frame_closed     (frame_closed),
    .busy             (close_busy)
  );

  // MEMORY RESPONSE
  // Each memory drives zero read data outside its acknowledge.
  assign mem_ack = (lane_ack != '0) || close_ack;
  assign mem_rdata = lane_rdata[0] | lane_rdata[1] | lane_rdata[2] | lane_rdata[3] | close_rdata;

  // RESULT STREAM
  result_out u_result_out (
    .clk            (gclk),
    .rst_n          (rst_sync_n),
    .test_mode      (scan_mode),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .ev_overflow    (ev_overflow),
    .ev_drop_beat   (ev_drop_beat),
    .ev_drop_window (ev_drop_window),
    .busy           (result_busy)
  );

  // HOP MONITOR
  hop_monitor #(
    .BINS (BINS)
  ) u_hop_monitor (
    .clk           (gclk),
    .rst_n         (rst_sync_n),
    .test_mode     (scan_mode),
    .res_valid     (res_valid),
    .res_bin       (res_bin),
    .res_i         (res_i),
    .res_q         (res_q),
    .frame_start   (frame_start),
    .frame_closed  (frame_closed),
    .hop_done      (hop_done),
    .bin_scheduled (bin_scheduled),
    .thresh        (thresh),
    .freq_next     (freq_next),
    .xchg_valid    (xchg_valid),
    .xchg_tone     (xchg_tone),
    .xchg_bin      (xchg_bin),
    .hop_valid     (hop_valid),
    .hop_tone      (hop_tone),
    .hop_freq      (hop_freq),
    .ev_stale      (ev_stale),
    .ev_blocked    (ev_blocked),
    .busy          (hop_busy)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL ties the outputs low and leaves the inputs unread.
  assign scan_out = '0;

endmodule
