// Core half of the register bridge. A synchronized request level starts one register bus access
// with the address and data held by the fabric, and the result is returned as an acknowledge level
// that stays high until the request falls. A request is taken only after it has been seen low since
// reset, and an access whose request falls before it is answered is dropped, so a fabric reset can
// never let an old acknowledge complete a new access.
module hoc_reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_sync,
  input  logic [11:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   armed;
  logic   take;

  assign take = (state == IDLE) & req_sync & armed;

  // Request seen low since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // Access held from the fabric
  always_ff @(posedge clk) begin
    if (take) begin
      reg_addr <= req_addr;
      reg_write <= req_write;
      reg_wdata <= req_wdata;
    end
  end

  // Read data settle one cycle before the acknowledge rises
  logic read_data_gclk;

  hoc_clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  ((state == BUSY) & reg_ready),
    .scan_en (scan_en),
    .gclk    (read_data_gclk)
  );

  always_ff @(posedge read_data_gclk) begin
    ack_rdata <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            reg_valid <= 1'b1;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (reg_ready) begin
            reg_valid <= 1'b0;
            if (req_sync) begin
              state <= RESPOND;
            end else begin
              state <= IDLE;
            end
          end else if (!req_sync) begin
            reg_valid <= 1'b0;
            state <= IDLE;
          end
        end

        RESPOND: begin
          if (req_sync) begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
