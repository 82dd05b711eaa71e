// Block, receiver, vector and slot sequencer with the bin swaps between receiver passes.
module engine_ctrl #(
  parameter int BINS = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // BLOCKS FROM THE SAMPLE INPUT
  input  logic                  block_ready,
  input  logic                  block_half,
  input  logic [4:0]            block_index,    // block number in its frame, modulo 32
  input  logic                  block_window_first,
  input  logic                  block_window_last,
  input  logic                  block_frame_first,
  input  logic                  block_frame_last,
  output logic [1:0]            half_busy,
  input  logic                  frame_start,
  input  logic [BINS-1:0][9:0]  freq_frame,

  // CONFIGURATION
  input  logic [2:0]            cfg_slots,
  input  logic [7:0][31:0]      sched,

  // FRAME STATE
  input  logic                  hop_done,
  output logic                  frame_active,
  output logic                  busy,

  // SAMPLE BUFFER
  output logic                  fetch_start,
  output logic                  fetch_half,
  input  logic                  sample_valid,
  input  logic [9:0]            sample,
  output logic                  sample_pop,

  // ISSUE TO THE LANES
  output logic [3:0]            issue_valid,
  output logic [3:0][4:0]       issue_bin,
  output logic [3:0][9:0]       issue_freq,
  output logic [9:0]            issue_vector,   // vector index in the frame, modulo 1024
  output logic [9:0]            issue_sample,

  // REGISTER FILE
  output logic                  fill_en,
  output logic                  fill_zero,
  output logic [4:0]            fill_bin,
  output logic                  spill_en,
  output logic [4:0]            spill_bin,

  // BANK REQUESTS
  output logic [1:0]            bank_request,
  output logic [1:0]            bank_write,
  output logic [1:0][7:0]       bank_addr,

  // WINDOW CLOSE
  output logic                  close_valid,
  output logic [3:0]            close_pair,
  output logic [3:0]            close_receiver,
  output logic                  close_frame_last
);

  localparam int PAIRS = (BINS + 1) / 2;

  typedef struct packed {
    logic       half;
    logic [4:0] index;
    logic       window_first;
    logic       window_last;
    logic       frame_first;
    logic       frame_last;
  } block_t;

  // FRAMES RUNNING
  logic [1:0] frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_start && !hop_done) begin
      frames <= frames + 2'd1;
    end else if (hop_done && !frame_start) begin
      frames <= frames - 2'd1;
    end
  end

  assign frame_active = frames != '0;

  // BLOCK QUEUE
  block_t     incoming;
  block_t     waiting_first;
  block_t     waiting_second;
  logic       active_valid;
  logic       active_half;
  logic [4:0] active_index;
  logic       active_window_first;
  logic       active_window_last;
  logic       active_frame_last;
  logic [1:0] waiting_count;
  logic       block_end;
  logic       take;
  logic       push;
  logic       pop;
  block_t     take_block;
  logic       active_clk;
  logic       queue_clk;

  assign incoming.half = block_half;
  assign incoming.index = block_index;
  assign incoming.window_first = block_window_first;
  assign incoming.window_last = block_window_last;
  assign incoming.frame_first = block_frame_first;
  assign incoming.frame_last = block_frame_last;

  assign take = (!active_valid || block_end) && (waiting_count != '0 || block_ready);
  assign take_block = (waiting_count != '0) ? waiting_first : incoming;
  assign pop = take && waiting_count != '0;
  assign push = block_ready && !(take && waiting_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (take) begin
      active_valid <= 1'b1;
    end else if (block_end) begin
      active_valid <= 1'b0;
    end
  end

  clock_gate u_active_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_mode),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      active_index <= '0;
      active_window_first <= 1'b0;
      active_window_last <= 1'b0;
      active_frame_last <= 1'b0;
    end else begin
      active_half <= take_block.half;
      active_index <= take_block.index;
      active_window_first <= take_block.window_first;
      active_window_last <= take_block.window_last;
      active_frame_last <= take_block.frame_last;
    end
  end

  // The queue changes only with a new block or while it holds one.
  clock_gate u_queue_gate (
    .clk     (clk),
    .en      (block_ready || waiting_count != '0),
    .test_en (test_mode),
    .gclk    (queue_clk)
  );

  // A third waiting block only comes with a sample overrun, whose results are undefined. It is dropped,
  // but its window and frame ends are kept so that the frame still closes and ends.
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_first <= '0;
      waiting_second <= '0;
      waiting_count <= '0;
    end else begin
      case (waiting_count)
        2'd0: begin
          if (push) begin
            waiting_first <= incoming;
            waiting_count <= 2'd1;
          end
        end
        2'd1: begin
          if (pop && push) begin
            waiting_first <= incoming;
          end else if (pop) begin
            waiting_count <= 2'd0;
          end else if (push) begin
            waiting_second <= incoming;
            waiting_count <= 2'd2;
          end
        end
        default: begin
          if (pop) begin
            waiting_first <= waiting_second;
          end
          if (pop && push) begin
            waiting_second <= incoming;
          end else if (pop) begin
            waiting_count <= 2'd1;
          end else if (push) begin
            waiting_second.window_last <= waiting_second.window_last | incoming.window_last;
            waiting_second.frame_last <= waiting_second.frame_last | incoming.frame_last;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_busy[h] = (active_valid && active_half == 1'(h))
                  || (waiting_count != '0 && waiting_first.half == 1'(h))
                  || (waiting_count == 2'd2 && waiting_second.half == 1'(h));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_start <= 1'b0;
      fetch_half <= 1'b0;
    end else begin
      fetch_start <= take;
      if (take) begin
        fetch_half <= take_block.half;
      end
    end
  end

  // ENGINE FREQUENCY TABLE
  // The copy is taken with the block, which is never later than the next frame's first beat unless the
  // sample buffer overruns, so the frame table cannot change before it is copied.
  logic                 freq_load;
  logic                 freq_clk;
  logic [BINS-1:0][9:0] freq_engine;

  assign freq_load = take && take_block.frame_first;

  clock_gate u_freq_gate (
    .clk     (clk),
    .en      (freq_load),
    .test_en (test_mode),
    .gclk    (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_engine <= '0;
    end else begin
      freq_engine <= freq_frame;
    end
  end

  // SLOT LOOKUP
  logic [3:0]       receiver;
  logic [4:0]       vector;
  logic [2:0]       slot;
  logic             issue_parity;
  logic [BINS-1:0]  tag;                        // pass parity each bin holds
  logic             swap_parity;
  logic [31:0]      slot_word;
  logic [3:0]       lane_valid;
  logic [3:0][4:0]  lane_bin;
  logic [3:0][9:0]  lane_freq;
  logic [3:0]       lane_ready;

  assign slot_word = sched[slot];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = slot_word[8*lane+7];
      lane_bin[lane] = slot_word[8*lane+:5];
      lane_freq[lane] = '0;
      for (int b = 0; b < BINS; b++) begin
        if (lane_bin[lane] == 5'(b)) begin
          lane_freq[lane] = lane_freq[lane] | freq_engine[b];
        end
      end
      lane_ready[lane] = 1'b1;
      for (int b = 0; b < BINS; b++) begin
        if (lane_bin[lane] == 5'(b) && tag[b] != issue_parity) begin
          lane_ready[lane] = !lane_valid[lane];
        end
      end
    end
  end

  // ISSUE
  // The last vector of a pass waits until the previous swap has ended, so that its completion marks
  // always belong to the swap in progress.
  logic issue_go;
  logic slot_last;
  logic vector_last;

  assign slot_last = slot == cfg_slots;
  assign vector_last = vector == 5'd31;
  assign issue_go = active_valid
                 && (&lane_ready)
                 && (slot != '0 || sample_valid)
                 && (!vector_last || swap_parity == issue_parity);
  assign block_end = issue_go && slot_last && vector_last && receiver == 4'd15;
  assign sample_pop = issue_go && slot == '0;

  logic issue_clk;
  logic sample_clk;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issue_go),
    .test_en (test_mode),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver <= '0;
      vector <= '0;
      slot <= '0;
      issue_parity <= 1'b0;
    end else if (slot_last) begin
      slot <= '0;
      vector <= vector + 5'd1;
      if (vector_last) begin
        receiver <= receiver + 4'd1;
        issue_parity <= !issue_parity;
      end
    end else begin
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue_go ? lane_valid : 4'b0000;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bin <= '0;
      issue_freq <= '0;
      issue_vector <= '0;
    end else begin
      issue_bin <= lane_bin;
      issue_freq <= lane_freq;
      issue_vector <= {active_index, vector};
    end
  end

  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_pop),
    .test_en (test_mode),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_sample <= '0;
    end else begin
      issue_sample <= sample;
    end
  end

  // FIRST AND LAST SLOT OF EACH BIN
  // Recorded from the first vector of every pass. A bin is only rewritten once the current pass has
  // refilled it, so a swap still running from the previous pass never sees a smaller value. The first
  // slot is taken once a frame, from its first pass, and orders the swap.
  logic [BINS-1:0][2:0] last_slot;
  logic [BINS-1:0][2:0] first_slot;
  logic [BINS-1:0]      first_seen;
  logic                 last_slot_clk;

  clock_gate u_last_slot_gate (
    .clk     (clk),
    .en      (!frame_active || (issue_go && vector == '0)),
    .test_en (test_mode),
    .gclk    (last_slot_clk)
  );

  always_ff @(posedge last_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= '0;
      first_slot <= '1;
      first_seen <= '0;
    end else if (!frame_active) begin
      last_slot <= '0;
      first_slot <= '1;
      first_seen <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_valid[lane] && lane_bin[lane] == 5'(b)) begin
            last_slot[b] <= slot;
            if (!first_seen[b]) begin
              first_slot[b] <= slot;
              first_seen[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // COMPLETION MARKS
  // A mark travels six cycles beside each slot of a pass's last vector. When it leaves, that slot's
  // accumulate is written at the next edge, which is the earliest edge a spill command may be registered.
  logic [5:0]      mark_valid;
  logic [5:0][2:0] mark_slot;
  logic [3:0]      done_count;                  // slots of the last vector accumulated
  logic            mark_clk;

  // Marks start only in a last vector, and the line empties by itself.
  clock_gate u_mark_gate (
    .clk     (clk),
    .en      (vector_last || mark_valid != '0),
    .test_en (test_mode),
    .gclk    (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_slot <= '0;
    end else begin
      mark_valid <= {mark_valid[4:0], issue_go && vector_last};
      mark_slot <= {mark_slot[4:0], slot};
    end
  end

  // SWAP
  // A bin may go once the last slot that names it has accumulated. Of the bins that may go, the one that
  // the next pass needs first goes first. Bins that no slot names come last, so they never hold up one
  // that the next pass needs.
  logic            swap_armed;
  logic [BINS-1:0] swap_sent;                   // bins commanded in this swap
  logic [4:0]      swap_count;
  logic [4:0]      swap_bin;
  logic [3:0]      swap_receiver;
  logic            swap_zero;
  logic            swap_close;
  logic            swap_frame_last;
  logic            swap_go;
  logic            swap_end;
  logic            arm;
  logic            all_done;
  logic            close_pending;               // a closing pass's bins wait to be read back
  logic [BINS-1:0] bin_ready;
  logic [8:0]      level_ready;
  logic [3:0]      first_level;
  logic            any_ready;

  // The last bin also waits for the last slot, so that no mark of this pass reaches the next swap.
  assign all_done = done_count == {1'b0, cfg_slots} + 4'd1;
  assign arm = issue_go && vector_last && slot == '0;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_ready[b] = swap_armed
                  && !swap_sent[b]
                  && tag[b] == swap_parity
                  && (done_count > {1'b0, last_slot[b]} || all_done);
    end
  end

  // BIN CHOICE
  // Level 8 holds the bins that no slot names.
  always_comb begin
    level_ready = '0;
    for (int b = 0; b < BINS; b++) begin
      if (bin_ready[b] && first_seen[b]) begin
        level_ready[4'(first_slot[b])] = 1'b1;
      end
      if (bin_ready[b] && !first_seen[b]) begin
        level_ready[8] = 1'b1;
      end
    end
    first_level = 4'd8;
    for (int level = 7; level >= 0; level--) begin
      if (level_ready[level]) begin
        first_level = 4'(level);
      end
    end
    any_ready = level_ready != '0;
    swap_bin = '0;
    for (int b = BINS - 1; b >= 0; b--) begin
      if (bin_ready[b] && (first_seen[b] ? {1'b0, first_slot[b]} : 4'd8) == first_level) begin
        swap_bin = 5'(b);
      end
    end
  end

  assign swap_go = any_ready
                && !close_pending
                && (swap_count != 5'(BINS - 1) || all_done);
  assign swap_end = swap_go && swap_count == 5'(BINS - 1);

  logic swap_clk;
  logic done_clk;

  clock_gate u_done_gate (
    .clk     (clk),
    .en      (swap_armed || mark_valid[5]),
    .test_en (test_mode),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
    end else if (swap_end) begin
      done_count <= '0;
    end else if (mark_valid[5]) begin
      done_count <= {1'b0, mark_slot[5]} + 4'd1;
    end
  end

  clock_gate u_swap_gate (
    .clk     (clk),
    .en      (arm || swap_go),
    .test_en (test_mode),
    .gclk    (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      swap_parity <= 1'b0;
      swap_sent <= '0;
      swap_count <= '0;
      swap_receiver <= '0;
      swap_close <= 1'b0;
      swap_zero <= 1'b0;
      swap_frame_last <= 1'b0;
    end else if (arm) begin
      swap_armed <= 1'b1;
      swap_sent <= '0;
      swap_count <= '0;
      swap_receiver <= receiver;
      swap_close <= active_window_last;
      swap_zero <= (receiver == 4'd15) ? active_window_last : active_window_first;
      swap_frame_last <= active_frame_last;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (swap_bin == 5'(b)) begin
          swap_sent[b] <= 1'b1;
        end
      end
      swap_count <= swap_count + 5'd1;
      if (swap_end) begin
        swap_armed <= 1'b0;
        swap_parity <= !swap_parity;
      end
    end
  end

  // SWAP COMMAND
  // The command reads the bin through the spill port of its parity.
  logic       command_valid;
  logic [4:0] command_bin;
  logic [3:0] command_receiver;
  logic       command_zero;
  logic       command_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= swap_go;
    end
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (swap_go),
    .test_en (test_mode),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_bin <= '0;
      command_receiver <= '0;
      command_zero <= 1'b0;
    end else begin
      command_bin <= swap_bin;
      command_receiver <= swap_receiver;
      command_zero <= swap_zero;
    end
  end

  assign spill_en = command_valid;
  assign spill_bin = command_bin;

  // BANK ACCESS OF A COMMAND
  // One cycle after the command, with the spill data registered, the spill is written to the old
  // receiver's bank for the bin and the fill read from the other bank, at the next receiver's address.
  logic       access_valid;
  logic [4:0] access_bin;
  logic [3:0] access_receiver;
  logic       access_zero;
  logic       access_clk;
  logic       spill_bank;                       // bank of the old receiver's bin
  logic       fill_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= command_valid;
    end
  end

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (command_valid),
    .test_en (test_mode),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_bin <= '0;
      access_receiver <= '0;
      access_zero <= 1'b0;
    end else begin
      access_bin <= command_bin;
      access_receiver <= command_receiver;
      access_zero <= command_zero;
    end
  end

  assign spill_bank = access_bin[0] ^ access_receiver[0];
  assign fill_read = access_valid && !access_zero;

  // CLOSE READ
  // After a closing pass's swap, its bins are read back from the banks a pair at a time in bin order, one
  // pair every second cycle, and the next swap waits until they are all read. A read is never requested
  // in a cycle that carries a command's bank access. The window close takes the read data three cycles
  // after each read.
  logic [3:0]      close_job_receiver;
  logic            close_job_frame_last;
  logic [3:0]      close_read_pair;
  logic            close_read;
  logic            close_gap;
  logic            close_read_last;
  logic [2:0]      close_stage;
  logic [2:0][3:0] close_stage_pair;
  logic            close_job_clk;
  logic            close_stage_clk;

  assign close_read = close_pending
                   && !close_gap
                   && !access_valid;
  assign close_read_last = close_read && close_read_pair == 4'(PAIRS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (swap_end && swap_close) begin
      close_pending <= 1'b1;
    end else if (close_read_last) begin
      close_pending <= 1'b0;
    end
  end

  clock_gate u_close_job_gate (
    .clk     (clk),
    .en      ((swap_end && swap_close) || close_read),
    .test_en (test_mode),
    .gclk    (close_job_clk)
  );

  always_ff @(posedge close_job_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_job_receiver <= '0;
      close_job_frame_last <= 1'b0;
      close_read_pair <= '0;
    end else if (swap_end && swap_close) begin
      close_job_receiver <= swap_receiver;
      close_job_frame_last <= swap_frame_last;
      close_read_pair <= '0;
    end else begin
      close_read_pair <= close_read_pair + 4'd1;
    end
  end

  clock_gate u_close_stage_gate (
    .clk     (clk),
    .en      (close_stage != '0 || close_read),
    .test_en (test_mode),
    .gclk    (close_stage_clk)
  );

  always_ff @(posedge close_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_gap <= 1'b0;
      close_stage <= '0;
      close_stage_pair <= '0;
    end else begin
      close_gap <= close_read;
      close_stage <= {close_stage[1:0], close_read};
      close_stage_pair <= {close_stage_pair[1:0], close_read_pair};
    end
  end

  assign close_valid = close_stage[2];
  assign close_pair = close_stage_pair[2];
  assign close_receiver = close_job_receiver;
  assign close_frame_last = close_job_frame_last;

  // BANK REQUESTS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (close_read) begin
        bank_request[bank] = 1'b1;
        bank_write[bank] = 1'b0;
        bank_addr[bank] = {close_job_receiver, close_read_pair};
      end else if (spill_bank == 1'(bank)) begin
        bank_request[bank] = access_valid;
        bank_write[bank] = 1'b1;
        bank_addr[bank] = {access_receiver, access_bin[4:1]};
      end else begin
        bank_request[bank] = fill_read;
        bank_write[bank] = 1'b0;
        bank_addr[bank] = {access_receiver + 4'd1, access_bin[4:1]};
      end
    end
  end

  // FILL
  // The read data reaches the fill port three cycles after the bank request.
  logic [2:0]      filling_valid;
  logic [2:0][4:0] filling_bin;
  logic            zero_fill;
  logic            filling_clk;

  clock_gate u_filling_gate (
    .clk     (clk),
    .en      (fill_read || filling_valid != '0),
    .test_en (test_mode),
    .gclk    (filling_clk)
  );

  always_ff @(posedge filling_clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_valid <= '0;
      filling_bin <= '0;
    end else begin
      filling_valid <= {filling_valid[1:0], fill_read};
      filling_bin <= {filling_bin[1:0], access_bin};
    end
  end

  assign zero_fill = command_valid && command_zero;
  assign fill_en = zero_fill || filling_valid[2];
  assign fill_zero = zero_fill;
  assign fill_bin = zero_fill ? command_bin : filling_bin[2];

  // PASS TAGS
  // A bin's tag turns with its swap command. A slot that issues in the command's cycle accumulates six
  // cycles later, after the fill has been written four cycles after the command.
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (swap_go),
    .test_en (test_mode),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (swap_bin == 5'(b)) begin
          tag[b] <= !swap_parity;
        end
      end
    end
  end

  // ACTIVITY
  logic [2:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (issue_go) begin
      drain <= 3'd7;
    end else if (drain != '0) begin
      drain <= drain - 3'd1;
    end
  end

  assign busy = frame_active
             || active_valid
             || waiting_count != '0
             || swap_armed
             || command_valid
             || access_valid
             || close_pending
             || close_stage != '0
             || filling_valid != '0
             || mark_valid != '0
             || drain != '0;

endmodule
