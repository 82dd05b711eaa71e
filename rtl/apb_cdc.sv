// Request and acknowledge crossing between pclk and clk.
module apb_cdc (
  // PCLK SIDE
  input  logic        pclk,
  input  logic        presetn,
  input  logic        req,
  input  logic        req_write,
  input  logic [12:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_sync,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        clk_ready_sync,

  // CLK SIDE
  input  logic        clk,            // free-running clock
  input  logic        gclk,           // engine clock behind the root gate
  input  logic        rst_n,          // synchronized clk domain reset
  input  logic        test_mode,
  output logic        req_pending,    // keeps the root clock gate open
  output logic        csr_req_valid,
  output logic        csr_req_write,
  output logic [12:0] csr_req_addr,
  output logic [31:0] csr_req_wdata,
  input  logic        csr_rsp_valid,
  input  logic [31:0] csr_rsp_rdata,
  input  logic        csr_rsp_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   clk_ready;
  logic   ack;
  logic   capture;
  logic   respond;
  logic   request_clock;
  logic   response_clock;

  // PCLK SIDE
  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // clk_ready falls with the clk reset and reaches the pclk side through both flops, never by a reset of them,
  // so that no pclk register samples that reset's asynchronous edge. Transfers are refused from the third
  // pclk edge after the clk reset starts.
  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_ready),
    .q     (clk_ready_sync)
  );

  // REQUEST DETECTION
  // The synchronizer resets to 1 and clk_ready waits for req low, so a request left high across a clk
  // reset is never taken as a new one.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else if (!req_sync) begin
      clk_ready <= 1'b1;
    end
  end

  assign req_pending = (clk_ready && req_sync) || state != IDLE;

  // HANDSHAKE
  assign capture = state == IDLE && clk_ready && req_sync;
  assign respond = state == WAIT && csr_rsp_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      csr_req_valid <= 1'b0;
      ack           <= 1'b0;
    end else begin
      csr_req_valid <= capture;

      case (state)
        IDLE: begin
          if (capture) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          // req falls before ack only after a pclk reset. ack rises at once, so that the pclk side
          // holds its next request until this one has finished.
          if (respond) begin
            state <= DONE;
            ack   <= 1'b1;
          end else if (!req_sync) begin
            ack <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURED REQUEST
  clock_gate u_request_gate (
    .clk     (gclk),
    .en      (capture),
    .test_en (test_mode),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      csr_req_write <= 1'b0;
      csr_req_addr  <= '0;
      csr_req_wdata <= '0;
    end else begin
      csr_req_write <= req_write;
      csr_req_addr  <= req_addr;
      csr_req_wdata <= req_wdata;
    end
  end

  // HELD RESPONSE
  clock_gate u_response_gate (
    .clk     (gclk),
    .en      (respond),
    .test_en (test_mode),
    .gclk    (response_clock)
  );

  // No reset: rst_n must not change a response that the pclk side may be taking. They are loaded with ack and
  // change again only at the next request's response.
  always_ff @(posedge response_clock) begin
    rsp_rdata <= csr_rsp_rdata;
    rsp_error <= csr_rsp_error;
  end

endmodule
