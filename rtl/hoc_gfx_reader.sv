// Line buffer reader. A sequencer walks the ring in order and reads each word, skips it as too
// late for the video, or discards it while it looks for a start of frame. A line behind the video,
// and the words before a start of frame, are passed one marker at a time. Read data are registered
// per bank, and the issue side sends one pixel a cycle while the queue has a credit for it.
module hoc_gfx_reader (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         gfx_release,
  input  logic         gfx_early_sof,
  input  logic         video_ended,
  input  logic         sof_arrived,
  input  logic         frame_tag,
  input  logic [11:0]  next_x,
  input  logic [11:0]  next_y,
  input  logic         next_valid,
  input  logic [10:0]  write_ptr,
  output logic [10:0]  read_ptr,
  input  logic         marker_valid,
  input  logic [10:0]  marker_pos,
  input  logic         marker_sof,
  input  logic         marker_eol,
  output logic         marker_pop,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_addr,
  input  logic [511:0] bank_rdata,
  input  logic         credit_ok,
  output logic         issue,
  output logic         pixel_valid,
  output logic [31:0]  pixel_data,
  output logic [11:0]  pixel_y,
  output logic [11:0]  pixel_x,
  output logic         pixel_frame
);

  // A word is skipped when its first pixel is less than LEAD positions ahead of the next video
  // beat. From the read decision to the queue takes 14 cycles against the video's 3 from taking
  // a beat to its compare, so 11 positions would just do. The rest covers a video position that
  // is a cycle or two older than we assume. While the graphics keep up, the reader is further
  // ahead than this, so the margin only matters while a lag closes.
  localparam logic [12:0] LEAD = 13'd16;

  localparam logic [1:0] STOP = 2'd0;
  localparam logic [1:0] SEEK = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;

  logic restart;

  assign restart = gfx_release | gfx_early_sof;

  // Starts of frame to pass before one is taken. An early start that comes while the reader still
  // looks for the previous restart's start of frame leaves that start to the frame that ended, so
  // the new frame takes the one after it. A release begins a search of its own; the count saturates
  // at seven.
  logic [2:0] sof_skip_q;

  // Starts of frame that have arrived and that the reader has not yet taken or passed, and of those
  // the ones that arrived no later than the video frame's last beat. Once that beat has been taken,
  // the reader takes or passes only the latter, so a start that arrives after it is left for the
  // next release however many markers lie before it. An arrival reaches the count a cycle after the
  // edge that accepted it, so the split is made a cycle after the last beat: until then every start
  // in the ring arrived before that beat. At most eight starts are in the marker FIFO, two in the
  // skid buffer and one on its way to the count.
  logic [3:0] sof_pending_q;
  logic [3:0] sof_pending_next;
  logic [3:0] sof_owed_q;
  logic       ended_q;
  logic       sof_allowed;
  logic       sof_used;

  // Video position, one cycle old
  logic        video_gclk;
  logic        video_valid_q;
  logic [11:0] video_y_q;
  logic [12:0] video_x_q;

  hoc_clock_gate u_video_gate (
    .clk     (clk),
    .enable  (next_valid),
    .scan_en (scan_en),
    .gclk    (video_gclk)
  );

  always_ff @(posedge video_gclk) begin
    video_y_q <= next_y;
    video_x_q <= {1'b0, next_x} + LEAD;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      video_valid_q <= 1'b0;
    end else begin
      video_valid_q <= next_valid;
    end
  end

  // Sequencer state
  logic [1:0]  state_q;
  logic [11:0] line_y_q;
  logic [9:0]  word_x_q;
  logic        reader_frame_q;

  // Descriptors of words read and not yet fully issued
  logic [1:0]  desc_valid_q;
  logic [1:0]  desc_wait_q [2];
  logic        desc_head_q;
  logic        desc_tail_q;
  logic [1:0]  pixel_index_q;
  logic [11:0] desc_y [2];
  logic [9:0]  desc_word [2];
  logic [1:0]  desc_bank [2];

  // Read pipeline
  logic        read_gclk;
  logic        load_gclk;
  logic        load_valid_q;
  logic [1:0]  load_bank_q;

  // Word at the read pointer
  logic        available;
  logic        marker_here;
  logic        sof_here;
  logic        eol_here;
  logic        behind;
  logic        late;
  logic [1:0]  bank;
  logic        bank_busy;
  logic        room;
  logic        seek;
  logic        run;
  logic        start_here;
  logic        skip_sof;
  logic        running;
  logic        stop;
  logic        land;
  logic        pass;
  logic        discard;
  logic        skip;
  logic        read_go;
  logic        step;
  logic        marker_next;

  assign available = (read_ptr != write_ptr);
  assign marker_here = marker_valid & (marker_pos == read_ptr);
  assign sof_here = marker_here & marker_sof;
  assign eol_here = marker_here & marker_eol;
  assign bank = read_ptr[1:0];

  assign behind = video_valid_q & (line_y_q < video_y_q);
  assign late = behind | (video_valid_q & (line_y_q == video_y_q) & ({1'b0, word_x_q, 2'b00} < video_x_q));

  // A read register still holding a word to issue is not reloaded
  assign bank_busy = (desc_valid_q[0] & (desc_bank[0] == bank)) | (desc_valid_q[1] & (desc_bank[1] == bank));
  assign room = ~desc_valid_q[desc_tail_q];

  // In SEEK the start-of-frame word begins the frame, in RUN it stops the reader. Once the video
  // frame's last beat has been taken, a start of frame that arrived after it is left for the next
  // release.
  assign seek = (state_q == SEEK) & ~restart;
  assign run = (state_q == RUN) & ~restart;
  assign sof_allowed = ~ended_q | (sof_owed_q != 4'd0);
  assign start_here = seek & sof_here & sof_allowed & (sof_skip_q == 3'd0);
  assign skip_sof = seek & sof_here & sof_allowed & (sof_skip_q != 3'd0) & available;
  assign running = (run & ~sof_here) | start_here;
  assign stop = run & sof_here;

  // Jumps to the next marked word: onto a start of frame, or past any other marked word. With no
  // marker written, every word in the ring is unmarked and SEEK discards them all at once.
  assign marker_next = (seek & ~sof_here) | (run & ~sof_here & behind);
  assign land = marker_next & marker_valid & marker_sof;
  assign pass = marker_next & marker_valid & ~marker_sof;
  assign discard = seek & ~marker_valid & available;

  // Words one at a time
  assign skip = available & running & late & ~(run & behind & marker_valid);
  assign read_go = available & running & ~late & room & ~bank_busy;
  assign step = skip | read_go;
  assign marker_pop = (step & marker_here) | pass | skip_sof;

  always_ff @(posedge clk) begin
    if (clear) begin
      state_q <= STOP;
      read_ptr <= 11'd0;
      line_y_q <= 12'd0;
      word_x_q <= 10'd0;
      reader_frame_q <= 1'b0;
    end else if (restart) begin
      state_q <= SEEK;
      line_y_q <= 12'd0;
      word_x_q <= 10'd0;
    end else begin
      if (step | skip_sof) begin
        read_ptr <= read_ptr + 11'd1;
      end else if (land) begin
        read_ptr <= marker_pos;
      end else if (pass) begin
        read_ptr <= marker_pos + 11'd1;
      end else if (discard) begin
        read_ptr <= write_ptr;
      end
      if ((step & eol_here) | (run & pass)) begin
        line_y_q <= line_y_q + 12'd1;
        word_x_q <= 10'd0;
      end else if (step) begin
        word_x_q <= word_x_q + 10'd1;
      end
      if (seek & step) begin
        state_q <= RUN;
        reader_frame_q <= frame_tag;
      end else if (stop) begin
        state_q <= STOP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear | gfx_release) begin
      sof_skip_q <= 3'd0;
    end else if (gfx_early_sof & (state_q == SEEK)) begin
      if (sof_skip_q != 3'd7) begin
        sof_skip_q <= sof_skip_q + 3'd1;
      end
    end else if (skip_sof) begin
      sof_skip_q <= sof_skip_q - 3'd1;
    end
  end

  assign sof_used = start_here | skip_sof;
  assign sof_pending_next = sof_pending_q + {3'd0, sof_arrived} - {3'd0, sof_used};

  always_ff @(posedge clk) begin
    if (clear) begin
      ended_q <= 1'b0;
      sof_pending_q <= 4'd0;
      sof_owed_q <= 4'd0;
    end else begin
      ended_q <= video_ended;
      sof_pending_q <= sof_pending_next;
      if (~ended_q) begin
        sof_owed_q <= sof_pending_next;
      end else if (sof_used) begin
        sof_owed_q <= sof_owed_q - 4'd1;
      end
    end
  end

  // Read request, registered towards the bank pins
  hoc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_go),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_bank <= bank;
    read_addr <= read_ptr[9:2];
  end

  hoc_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    load_bank_q <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      read_valid <= read_go;
      load_valid_q <= read_valid;
    end
  end

  // Read registers, one per bank
  logic [127:0] word [4];

  for (genvar b = 0; b < 4; b++) begin : g_word
    logic         word_gclk;
    logic [127:0] word_q;

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_valid_q && load_bank_q == 2'(b)),
      .scan_en (scan_en),
      .gclk    (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word_q <= bank_rdata[128*b +: 128];
    end

    assign word[b] = word_q;
  end

  // Descriptor entries, each gated on its push
  for (genvar d = 0; d < 2; d++) begin : g_desc
    logic        desc_gclk;
    logic [11:0] desc_y_q;
    logic [9:0]  desc_word_q;
    logic [1:0]  desc_bank_q;

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_go && desc_tail_q == 1'(d)),
      .scan_en (scan_en),
      .gclk    (desc_gclk)
    );

    always_ff @(posedge desc_gclk) begin
      desc_y_q <= line_y_q;
      desc_word_q <= word_x_q;
      desc_bank_q <= bank;
    end

    assign desc_y[d] = desc_y_q;
    assign desc_word[d] = desc_word_q;
    assign desc_bank[d] = desc_bank_q;
  end

  // Issue from the oldest descriptor once its word is in its read register, two edges after the
  // read was decided. A read still in flight from before a restart loads its register earlier than
  // any read decided after it, so the count holds across a restart too.
  logic [1:0]   head_bank;
  logic         head_ready;
  logic         last_pixel;
  logic [127:0] head_word;

  assign head_bank = desc_bank[desc_head_q];
  assign head_ready = (desc_wait_q[desc_head_q] == 2'd0);
  assign issue = desc_valid_q[desc_head_q] & head_ready & credit_ok & ~restart;
  assign last_pixel = (pixel_index_q == 2'd3);
  assign head_word = word[head_bank];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (clear) begin
        desc_wait_q[d] <= 2'd0;
      end else if (read_go && desc_tail_q == 1'(d)) begin
        desc_wait_q[d] <= 2'd2;
      end else if (desc_wait_q[d] != 2'd0) begin
        desc_wait_q[d] <= desc_wait_q[d] - 2'd1;
      end
    end
    if (clear | restart) begin
      desc_valid_q <= 2'b00;
      desc_head_q <= 1'b0;
      desc_tail_q <= 1'b0;
      pixel_index_q <= 2'd0;
    end else begin
      if (read_go) begin
        desc_valid_q[desc_tail_q] <= 1'b1;
        desc_tail_q <= ~desc_tail_q;
      end
      if (issue & last_pixel) begin
        desc_valid_q[desc_head_q] <= 1'b0;
        desc_head_q <= ~desc_head_q;
      end
      if (issue) begin
        pixel_index_q <= pixel_index_q + 2'd1;
      end
    end
  end

  // Pixel register with its tags
  logic pixel_gclk;

  hoc_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (pixel_gclk)
  );

  always_ff @(posedge pixel_gclk) begin
    pixel_data <= head_word[32*pixel_index_q +: 32];
    pixel_y <= desc_y[desc_head_q];
    pixel_x <= {desc_word[desc_head_q], pixel_index_q};
    pixel_frame <= reader_frame_q;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= issue;
    end
  end

endmodule
