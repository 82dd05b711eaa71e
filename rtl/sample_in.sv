// Sample bus capture, frame acceptance and block counting.
module sample_in #(
  parameter int BINS = 28
) (
  input  logic                  clk,            // free-running clock
  input  logic                  gclk,           // engine clock behind the root gate
  input  logic                  rst_n,
  input  logic                  test_mode,

  // SAMPLE BUS
  input  logic                  smp_valid,
  input  logic                  smp_frame,
  input  logic [39:0]           smp_data,

  // CONFIGURATION
  input  logic                  ctrl_enable,
  input  logic [2:0]            cfg_blocks,
  input  logic [3:0]            cfg_windows,
  input  logic [BINS-1:0][9:0]  freq_next,

  // SAMPLE BUFFER WRITE
  output logic                  write_valid,
  output logic [7:0]            write_addr,     // {half, vector, beat}
  output logic [39:0]           write_data,

  // COMPLETED BLOCKS
  output logic                  block_ready,
  output logic                  block_half,
  output logic [4:0]            block_index,    // block number in its frame, modulo 32
  output logic                  block_window_first,
  output logic                  block_window_last,
  output logic                  block_frame_first,
  output logic                  block_frame_last,
  input  logic [1:0]            half_busy,

  // FRAME
  output logic                  frame_start,
  output logic [BINS-1:0][9:0]  freq_frame,

  // STATUS
  output logic                  ev_strobe_in_frame,
  output logic                  ev_overrun,
  output logic                  beat_pending,   // a beat in the pin or staging registers
  output logic                  strobe_pending  // a frame strobe on its way to frame_start
);

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_frame;
  logic [39:0] pin_data;
  logic        data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_frame <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      pin_frame <= smp_frame;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (smp_valid),
    .test_en (test_mode),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= smp_data;
    end
  end

  // FIRST STAGING REGISTER
  // The root gate opens one edge after a beat reaches the pins, which is the edge that moves it here.
  logic        stage_valid;
  logic        stage_frame;
  logic [39:0] stage_data;
  logic        stage_clk;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_frame <= 1'b0;
    end else begin
      stage_valid <= pin_valid;
      stage_frame <= pin_frame;
    end
  end

  clock_gate u_stage_gate (
    .clk     (gclk),
    .en      (pin_valid),
    .test_en (test_mode),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
    end else begin
      stage_data <= pin_data;
    end
  end

  // FRAME ACCEPTANCE
  logic       collecting;
  logic       start;
  logic       take;
  logic [1:0] beat;
  logic [4:0] vector;
  logic [2:0] block;
  logic [3:0] window;
  logic [4:0] frame_block;
  logic       half;
  logic       block_done;
  logic       window_done;
  logic       frame_done;
  logic       take_clk;

  assign start = stage_valid && stage_frame && ctrl_enable && !collecting;
  assign take = stage_valid && (collecting || start);
  assign block_done = beat == 2'd3 && vector == 5'd31;
  assign window_done = block_done && block == cfg_blocks;
  assign frame_done = window_done && window == cfg_windows;

  clock_gate u_take_gate (
    .clk     (gclk),
    .en      (take),
    .test_en (test_mode),
    .gclk    (take_clk)
  );

  // The counters return to zero at the end of every frame, so a frame strobe finds them cleared.
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      beat <= '0;
      vector <= '0;
      block <= '0;
      window <= '0;
      frame_block <= '0;
      half <= 1'b0;
    end else begin
      beat <= beat + 2'd1;
      if (start) begin
        collecting <= 1'b1;
      end
      if (beat == 2'd3) begin
        vector <= vector + 5'd1;
      end
      if (block_done) begin
        half <= !half;
        block <= block + 3'd1;
        frame_block <= frame_block + 5'd1;
      end
      if (window_done) begin
        block <= '0;
        window <= window + 4'd1;
      end
      if (frame_done) begin
        collecting <= 1'b0;
        window <= '0;
        frame_block <= '0;
      end
    end
  end

  // SECOND STAGING REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= {half, vector, beat};
      write_data <= stage_data;
    end
  end

  // BLOCK EVENTS
  logic block_clk;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      frame_start <= 1'b0;
      ev_strobe_in_frame <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      block_ready <= take && block_done;
      frame_start <= start;
      ev_strobe_in_frame <= stage_valid && stage_frame && collecting;
      ev_overrun <= take && beat == '0 && vector == '0 && half_busy[half];
    end
  end

  clock_gate u_block_gate (
    .clk     (gclk),
    .en      (take && block_done),
    .test_en (test_mode),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_half <= 1'b0;
      block_index <= '0;
      block_window_first <= 1'b0;
      block_window_last <= 1'b0;
      block_frame_first <= 1'b0;
      block_frame_last <= 1'b0;
    end else begin
      block_half <= half;
      block_index <= frame_block;
      block_window_first <= block == '0;
      block_window_last <= block == cfg_blocks;
      block_frame_first <= block == '0 && window == '0;
      block_frame_last <= frame_done;
    end
  end

  // FRAME FREQUENCY TABLE
  logic freq_clk;

  clock_gate u_freq_gate (
    .clk     (gclk),
    .en      (start),
    .test_en (test_mode),
    .gclk    (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_frame <= '0;
    end else begin
      freq_frame <= freq_next;
    end
  end

  assign beat_pending = pin_valid || stage_valid || write_valid;

  // FRAME STROBE IN FLIGHT
  // The frame copies the next frequency table two edges after its strobe reaches the pins, and the
  // engine counts it as running one edge later still. Locked writes are refused over that gap, so that
  // a write is either refused or used by the frame.
  assign strobe_pending = ctrl_enable && ((pin_valid && pin_frame) || (stage_valid && stage_frame))
                          || frame_start;

endmodule
