// APB3 slave on pclk with a four-phase request toward the clk domain.
module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE, PCLK SIDE
  output logic        req,            // level, held until ack
  output logic        req_write,      // held with req
  output logic [12:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,       // clk side ack, synchronized
  input  logic [31:0] rsp_rdata,      // held while ack
  input  logic        rsp_error,
  input  logic        clk_ready_sync  // clk domain out of reset, synchronized
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    REQUEST
  } state_t;

  state_t     state;
  logic [1:0] settle;     // pclk cycles since reset, saturating
  logic       access;
  logic       start;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign start = state == IDLE && access && clk_ready_sync;

  // SETTLING AFTER RESET
  // A request dropped by presetn can still be taken by the clk side a few clk cycles later, and its
  // early acknowledge needs two more pclk cycles to arrive. ack_sync is trusted only after three cycles.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // TRANSFER CONTROL
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state       <= DRAIN;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      case (state)
        DRAIN: begin
          if (settle == 2'd3 && !ack_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (access && !clk_ready_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            req   <= 1'b1;
            state <= REQUEST;
          end
        end

        default: begin
          // The clk side went into reset: the request is dropped here, and a reset clk side only
          // takes a new one after it has seen req low.
          if (!clk_ready_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DRAIN;
          end else if (ack_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= rsp_error;
            apb_prdata  <= rsp_rdata;
            state       <= DRAIN;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (pclk),
    .en      (start),
    .test_en (test_mode),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge presetn) begin
    if (!presetn) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
