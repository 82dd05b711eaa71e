// Result FIFO with window-aware dropping and the AXI4-Stream master.
module result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // BEATS FROM THE WINDOW CLOSE
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_first,     // first beat of a window
  input  logic        beat_last,      // last beat of a window

  // STREAM
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // STATUS
  output logic        ev_overflow,
  output logic        ev_drop_beat,
  output logic        ev_drop_window,
  output logic        busy            // beats waiting
);

  localparam int DEPTH = 16;

  // FIFO ENTRIES
  // Together with the output register they hold 17 beats. The 17th place is the extra entry that
  // only a window's last beat may take.
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             stored;         // beats in the entries
  logic [4:0]             waiting;        // stored plus the output register

  assign waiting = stored + {4'd0, res_tvalid};

  // DROP DECISION
  // The decision uses the beats waiting at the start of the cycle, so res_tready does not reach it.
  logic beats_full;
  logic extra_taken;
  logic drop_rest;                        // window cut short, its last beat still sent
  logic drop_whole;                       // whole window dropped
  logic drop_this;
  logic accept;
  logic drop;
  logic fifo_clk;

  assign beats_full  = waiting >= 5'd16;
  assign extra_taken = waiting == 5'd17;

  always_comb begin
    if (beat_first) begin
      drop_this = extra_taken || (!beat_last && beats_full);
    end else if (beat_last) begin
      drop_this = drop_whole || extra_taken;
    end else begin
      drop_this = drop_whole || drop_rest || beats_full;
    end
  end

  assign accept = beat_valid && !drop_this;
  assign drop   = beat_valid && drop_this;

  // The drop state, the drop events and the pointers change only with a beat, while beats are stored, or
  // to clear an event.
  clock_gate u_fifo_gate (
    .clk     (clk),
    .en      (beat_valid || stored != '0 || ev_overflow),
    .test_en (test_mode),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_rest  <= 1'b0;
      drop_whole <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        drop_rest  <= 1'b0;
        drop_whole <= 1'b0;
      end else if (beat_first) begin
        drop_rest  <= !extra_taken && beats_full;
        drop_whole <= extra_taken;
      end else if (beats_full) begin
        drop_rest <= 1'b1;
      end
    end
  end

  // DROP EVENTS
  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow    <= 1'b0;
      ev_drop_beat   <= 1'b0;
      ev_drop_window <= 1'b0;
    end else begin
      ev_overflow    <= drop;
      ev_drop_beat   <= drop;
      ev_drop_window <= drop && beat_first && extra_taken;
    end
  end

  // ENTRY WRITE AND READ
  logic pop;
  logic load_output;
  logic from_entries;
  logic bypass;
  logic push;

  assign pop          = res_tvalid && res_tready;
  assign load_output  = !res_tvalid || pop;
  assign from_entries = load_output && stored != 5'd0;
  assign bypass       = load_output && stored == 5'd0 && accept;
  assign push         = accept && !bypass;

  // Every accepted beat is written at the write pointer, so that res_tready reaches only the pointers
  // and not the entry enables. A beat that goes straight to the output register leaves the pointer,
  // and the entry it wrote stays free.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (accept && write_pointer == 4'(index)),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= beat_data;
        last <= beat_last;
      end
    end

    assign entry_data[index] = data;
    assign entry_last[index] = last;
  end

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (from_entries) begin
        read_pointer <= read_pointer + 4'd1;
      end
      stored <= stored + {4'd0, push} - {4'd0, from_entries};
    end
  end

  // STREAM OUTPUT REGISTER
  // res_tready reaches this enable straight from its pin, after the port's input delay.
  logic output_clk;

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (load_output),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata  <= '0;
      res_tlast  <= 1'b0;
    end else if (from_entries) begin
      res_tvalid <= 1'b1;
      res_tdata  <= entry_data[read_pointer];
      res_tlast  <= entry_last[read_pointer];
    end else if (bypass) begin
      res_tvalid <= 1'b1;
      res_tdata  <= beat_data;
      res_tlast  <= beat_last;
    end else begin
      res_tvalid <= 1'b0;
      res_tdata  <= '0;
      res_tlast  <= 1'b0;
    end
  end

  // The entries fill only behind a valid output register.
  assign busy = res_tvalid;

endmodule
