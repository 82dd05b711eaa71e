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
  input  logic [31:0] rsp_rdata,      // held from before ack rises until the next response
  input  logic        rsp_error,
  input  logic        clk_ready_sync  // clk domain out of reset, synchronized into pclk
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    REQUEST
  } state_t;

  state_t     state;
  logic [1:0] settle;     // pclk cycles since a request was dropped, saturating
  logic       access;
  logic       start;
  logic       cut;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign start = state == IDLE && access && clk_ready_sync;
  assign cut = state == REQUEST && !clk_ready_sync;

  // SETTLING AFTER A DROPPED REQUEST
  // A request dropped by presetn, or by a clk reset that has already ended, can still be taken by the clk
  // side a few clk cycles later, and its early acknowledge needs two more pclk cycles to arrive. ack_sync
  // is trusted only three cycles after the drop.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
    end else if (cut) begin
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
          // The clk side went into reset, and the request is dropped.
          if (cut) begin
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

  // No reset, because presetn must not change a request that the clk side may still capture. They change only
  // at a start, which comes after the acknowledge of the request before, or after the settling that follows
  // a dropped one.
  always_ff @(posedge request_clk) begin
    req_write <= apb_pwrite;
    req_addr  <= apb_paddr;
    req_wdata <= apb_pwdata;
  end

endmodule
