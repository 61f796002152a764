// Unit bench of hoc_blend: every video value against every alpha, then random sums
module hoc_blend_tb;

  logic        clk = 1'b0;
  logic        load_weight;
  logic        load_quotient;
  logic        load_sum;
  logic [59:0] video;
  logic        match;
  logic [59:0] color;
  logic [7:0]  alpha;
  logic [59:0] blend_q;

  hoc_blend dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .load_weight   (load_weight),
    .video         (video),
    .match         (match),
    .color         (color),
    .alpha         (alpha),
    .load_quotient (load_quotient),
    .load_sum      (load_sum),
    .blend_q       (blend_q)
  );

  always #1 clk = ~clk;

  // Expected results, three cycles behind the inputs
  logic [59:0] expected [$];
  logic [3:0]  valid;
  longint      checked;
  longint      errors;
  int          video_bits;

  function automatic logic [19:0] reference(logic [19:0] v, logic [19:0] g, logic [7:0] a);
    longint n;
    longint q;
    longint o;
    n = longint'(v) * (255 - longint'(a));
    q = (2 * n + 255) / 510;
    o = longint'(g) + q;
    return (o > 64'hfffff) ? 20'hfffff : o[19:0];
  endfunction

  task automatic apply(logic [59:0] v, logic m, logic [59:0] g, logic [7:0] a);
    logic [59:0] want;
    for (int i = 0; i < 3; i++) begin
      want[20*i +: 20] = m ? reference(v[20*i +: 20], g[20*i +: 20], a) : reference(v[20*i +: 20], 20'h0, 8'h0);
    end
    video = v;
    match = m;
    color = g;
    alpha = a;
    load_weight = 1'b1;
    load_quotient = valid[0];
    load_sum = valid[1];
    expected.push_back(want);
    @(posedge clk);
    valid = {valid[2:0], 1'b1};
    @(negedge clk);
    if (valid[2]) begin
      want = expected.pop_front();
      checked++;
      if (blend_q !== want) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH got %h want %h", blend_q, want);
        end
      end
    end
  endtask

  initial begin
    checked = 0;
    errors = 0;
    valid = '0;
    if (!$value$plusargs("video_bits=%d", video_bits)) begin
      video_bits = 20;
    end
    @(negedge clk);

    // Every (v, a) pair in each lane, with color zero
    for (int a = 0; a < 256; a++) begin
      for (int v = 0; v < (1 << video_bits); v++) begin
        apply({20'(~v), 20'(v ^ 20'haaaaa), 20'(v)}, 1'b1, '0, 8'(a));
      end
    end

    // Sums and saturation, and pixels without graphics
    for (int i = 0; i < 200000; i++) begin
      apply(60'({$urandom, $urandom}), 1'($urandom), 60'({$urandom, $urandom}), 8'($urandom));
    end

    // Flush
    for (int i = 0; i < 3; i++) begin
      apply('0, 1'b0, '0, 8'h0);
    end
    $display("hoc_blend: %0d results checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
