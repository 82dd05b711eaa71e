// Ping-pong sample buffer with a prefetched read queue for the engine.
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // WRITE FROM THE SAMPLE INPUT
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [39:0] write_data,

  // BLOCK FETCH
  input  logic        fetch_start,
  input  logic        fetch_half,

  // SAMPLES IN ENGINE ORDER
  output logic        sample_valid,
  output logic [9:0]  sample,
  input  logic        sample_pop,

  output logic        busy
);

  localparam int DEPTH = 4;

  // FETCH IN RECEIVER-MAJOR ORDER
  logic       fetch_active;
  logic       fetch_block_half;
  logic [3:0] fetch_receiver;
  logic [4:0] fetch_vector;
  logic [2:0] reserved;                         // entries queued or in flight
  logic       read_go;
  logic       fetch_clk;

  assign read_go = fetch_active && !write_valid && reserved != 3'(DEPTH);

  clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetch_start || read_go),
    .test_en (test_mode),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_block_half <= 1'b0;
      fetch_receiver <= '0;
      fetch_vector <= '0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_block_half <= fetch_half;
      fetch_receiver <= '0;
      fetch_vector <= '0;
    end else begin
      fetch_vector <= fetch_vector + 5'd1;
      if (fetch_vector == 5'd31) begin
        fetch_receiver <= fetch_receiver + 4'd1;
        if (fetch_receiver == 4'd15) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (read_go && !sample_pop) begin
      reserved <= reserved + 3'd1;
    end else if (sample_pop && !read_go) begin
      reserved <= reserved - 3'd1;
    end
  end

  // MACRO PINS
  // The write has priority, and a read that loses its cycle is issued again in the next one.
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [39:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [39:0] captured;
  logic        ram_addr_clk;
  logic        ram_wdata_clk;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= write_valid || read_go;
      ram_we <= write_valid;
    end
  end

  clock_gate u_ram_addr_gate (
    .clk     (clk),
    .en      (write_valid || read_go),
    .test_en (test_mode),
    .gclk    (ram_addr_clk)
  );

  always_ff @(posedge ram_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_addr <= '0;
    end else if (write_valid) begin
      ram_addr <= write_addr;
    end else begin
      ram_addr <= {fetch_block_half, fetch_vector, fetch_receiver[3:2]};
    end
  end

  clock_gate u_ram_wdata_gate (
    .clk     (clk),
    .en      (write_valid),
    .test_en (test_mode),
    .gclk    (ram_wdata_clk)
  );

  always_ff @(posedge ram_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= write_data;
    end
  end

  sram_256x64 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ram_en),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     ({24'd0, ram_wdata}),
    .rdata     (ram_rdata)
  );

  // READ TRACKING
  logic [2:0]      read_valid;
  logic [2:0][1:0] read_select;                 // receiver within the beat
  logic            read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_go || read_valid != '0),
    .test_en (test_mode),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_select <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_go};
      read_select <= {read_select[1:0], fetch_receiver[1:0]};
    end
  end

  // Only the queue reads the captured word, in the cycle after a read's data reaches the pins.
  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_valid[1]),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= ram_rdata[39:0];
    end
  end

  // SAMPLE QUEUE
  logic [DEPTH-1:0][9:0] queue;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [9:0]            selected;

  assign selected = captured[10*read_select[2]+:10];

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    logic       queue_clk;
    logic [9:0] value;

    clock_gate u_queue_gate (
      .clk     (clk),
      .en      (read_valid[2] && write_pointer == 2'(index)),
      .test_en (test_mode),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= selected;
      end
    end

    assign queue[index] = value;
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (read_valid[2]) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (sample_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (read_valid[2] && !sample_pop) begin
        count <= count + 3'd1;
      end else if (sample_pop && !read_valid[2]) begin
        count <= count - 3'd1;
      end
    end
  end

  assign sample_valid = count != '0;
  assign sample = queue[read_pointer];
  assign busy = fetch_active || reserved != '0 || ram_en || read_valid != '0;

endmodule
