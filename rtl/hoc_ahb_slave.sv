// AHB-Lite slave in the fabric domain and the fabric half of the register bridge. Each word access
// is captured, raised as a request level to the core once the synchronized acknowledge is low, and
// held with wait states until the acknowledge returns. Non-word and unaligned accesses, and any
// access while the core domain is in reset, get the two-cycle ERROR response without a request.
module hoc_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset_sync,
  input  logic        irq_level_sync
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        req_q;
  logic        irq_q;
  logic        start;
  logic        bad_access;

  // Address phase
  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready & hreadyout_q;
  assign bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | core_in_reset_sync;

  always_ff @(posedge clk) begin
    if (start) begin
      req_addr <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
  end

  // Write data in the first data-phase cycle
  always_ff @(posedge clk) begin
    if (state == DATA) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // Transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      req_q <= 1'b0;
    end else begin
      hrdata_q <= '0;
      case (state)
        IDLE,
        ERROR_SECOND: begin
          hresp_q <= 1'b0;
          state <= IDLE;
          if (start) begin
            hreadyout_q <= 1'b0;
            if (bad_access) begin
              hresp_q <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= DATA;
            end
          end
        end

        // A new request waits for the acknowledge of the last one to fall
        DATA,
        REQUEST: begin
          if (core_in_reset_sync) begin
            hresp_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= REQUEST;
          end
        end

        WAIT_ACK: begin
          if (core_in_reset_sync) begin
            req_q <= 1'b0;
            hresp_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ack_sync) begin
            req_q <= 1'b0;
            hreadyout_q <= 1'b1;
            if (!req_write) begin
              hrdata_q <= ack_rdata;
            end
            state <= IDLE;
          end
        end

        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state <= ERROR_SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Interrupt level from the core
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_level_sync;
    end
  end

  assign req = req_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign irq = irq_q;

endmodule
