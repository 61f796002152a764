// Graphics input skid buffer and line buffer writer. Accepted words are written to the ring in
// order, word w into bank w mod 4 at address w >> 2. A read of the same bank in the same cycle
// wins, and the write then waits in the two-entry skid buffer, as it does while the ring or the
// marker FIFO is full. The write pointer counts only words that are in their bank.
module hoc_gfx_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         gfx_enable,
  input  logic [127:0] s_gfx_tdata,
  input  logic         s_gfx_tvalid,
  input  logic         s_gfx_tuser,
  input  logic         s_gfx_tlast,
  output logic         s_gfx_tready,
  output logic         sof_arrived,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_addr,
  input  logic [10:0]  read_ptr,
  output logic [10:0]  write_ptr,
  input  logic         marker_full,
  output logic         marker_push,
  output logic [10:0]  marker_pos,
  output logic         marker_sof,
  output logic         marker_eol,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [511:0] bank_wdata
);

  // Skid buffer, port registers without a clock gate
  logic [129:0] skid_q [2];
  logic         skid_head_q;
  logic         skid_tail_q;
  logic [1:0]   skid_count_q;
  logic         ready_q;
  logic         accept;
  logic [129:0] head_word;
  logic [1:0]   skid_count_next;

  assign s_gfx_tready = ready_q & gfx_enable & ~rst;
  assign accept = s_gfx_tvalid & s_gfx_tready;
  assign head_word = skid_q[skid_head_q];

  // A start of frame accepted at the last edge, for the reader's count of starts that have arrived
  always_ff @(posedge clk) begin
    if (clear) begin
      sof_arrived <= 1'b0;
    end else begin
      sof_arrived <= accept & s_gfx_tuser;
    end
  end

  // The free entry at the tail loads whenever ready is high, taken or not, so that tvalid does
  // not fan out to the data enables.
  always_ff @(posedge clk) begin
    if (ready_q && !skid_tail_q) begin
      skid_q[0] <= {s_gfx_tuser, s_gfx_tlast, s_gfx_tdata};
    end
    if (ready_q && skid_tail_q) begin
      skid_q[1] <= {s_gfx_tuser, s_gfx_tlast, s_gfx_tdata};
    end
  end

  // Ring write
  logic       ring_full;
  logic       bank_conflict;
  logic       write;
  logic [1:0] write_bank;

  assign write_bank = write_ptr[1:0];
  assign ring_full = (write_ptr[9:0] == read_ptr[9:0]) & (write_ptr[10] != read_ptr[10]);
  assign bank_conflict = read_valid & (read_bank == write_bank);
  assign write = (skid_count_q != 2'd0) & gfx_enable & ~ring_full & ~marker_full & ~bank_conflict;

  assign skid_count_next = skid_count_q + {1'b0, accept} - {1'b0, write};

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_head_q <= 1'b0;
      skid_tail_q <= 1'b0;
      skid_count_q <= 2'd0;
      ready_q <= 1'b0;
      write_ptr <= 11'd0;
    end else begin
      if (accept) begin
        skid_tail_q <= ~skid_tail_q;
      end
      if (write) begin
        skid_head_q <= ~skid_head_q;
        write_ptr <= write_ptr + 11'd1;
      end
      skid_count_q <= skid_count_next;
      ready_q <= (skid_count_next != 2'd2);
    end
  end

  // Markers of the word being written
  assign marker_push = write & (head_word[129] | head_word[128]);
  assign marker_pos = write_ptr;
  assign marker_sof = head_word[129];
  assign marker_eol = head_word[128];

  // Bank pins, read wins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = write & (write_bank == 2'(b));
      bank_ce[b] = bank_we[b] | (read_valid & (read_bank == 2'(b)));
      bank_addr[8*b +: 8] = (read_valid & (read_bank == 2'(b))) ? read_addr : write_ptr[9:2];
      bank_wdata[128*b +: 128] = head_word[127:0];
    end
  end

endmodule
