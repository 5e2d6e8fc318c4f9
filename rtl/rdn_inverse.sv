// Output stage. The level-1 partial result minus what shrinkage removed at
// levels 2 and 3 is saturated to 12 bits, registered, and queued in a
// 19-entry FIFO whose head is the m_axis register itself. When the FIFO is
// nearly full we close the line with a forced tlast and drop beats until a
// tuser beat finds room, so demosaic never joins two lines or two frames.
module rdn_inverse (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic               in_user,
  input  logic               in_last,
  input  logic [11:0]        in_y1,
  input  logic signed [13:0] in_r2,
  input  logic signed [13:0] in_r3,
  output logic [15:0]        m_axis_tdata,
  output logic               m_axis_tuser,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic               overflow_event
);

  localparam int QUEUE_DEPTH = 18;

  // sum and saturation
  logic signed [15:0] y1_wide;
  logic signed [15:0] r2_wide;
  logic signed [15:0] r3_wide;
  logic signed [15:0] sum;
  logic [11:0]        pixel;

  assign y1_wide = {4'd0, in_y1};
  assign r2_wide = {{2{in_r2[13]}}, in_r2};
  assign r3_wide = {{2{in_r3[13]}}, in_r3};
  assign sum     = y1_wide - r2_wide - r3_wide;

  always_comb begin
    if (sum[15])
      pixel = 12'd0;
    else if (sum[14:12] != 3'd0)
      pixel = 12'd4095;
    else
      pixel = sum[11:0];
  end

  // output register of the sum
  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [11:0] beat_pixel;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
    beat_user  <= in_user;
    beat_last  <= in_last;
    beat_pixel <= pixel;
  end

  // FIFO admission. The m_axis register is one of the 19 entries, so at most
  // 18 wait in the queue behind it. Room is counted from the registered level,
  // so a read in the same cycle does not free an entry for this beat.
  logic [4:0]  queue_count;
  logic [4:0]  fifo_level;
  logic        room;
  logic        discarding;
  logic        accept;
  logic        overflow;
  logic [13:0] entry;

  assign fifo_level = {4'd0, m_axis_tvalid} + queue_count;
  assign room       = fifo_level <= 5'd17;
  assign overflow   = beat_valid & !discarding & !room;
  assign accept     = beat_valid & (!discarding | (beat_user & room));
  assign entry      = {beat_user, beat_last | overflow, beat_pixel};

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding     <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
      if (overflow)
        discarding <= 1'b1;
      else if (accept)
        discarding <= 1'b0;
    end
  end

  // queue behind the output register
  logic [13:0] queue [QUEUE_DEPTH];
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic        advance;
  logic        queue_empty;
  logic        push;
  logic        pop;

  assign advance     = !m_axis_tvalid | m_axis_tready;
  assign queue_empty = queue_count == 5'd0;
  assign pop         = advance & !queue_empty;
  assign push        = accept & !(advance & queue_empty);

  always_ff @(posedge clk) begin
    if (push)
      queue[write_pointer] <= entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      if (push)
        write_pointer <= (write_pointer == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      if (push & !pop)
        queue_count <= queue_count + 5'd1;
      else if (pop & !push)
        queue_count <= queue_count - 5'd1;
    end
  end

  // AXI4-Stream master register
  logic [11:0] out_pixel;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
      out_pixel     <= '0;
    end else if (advance) begin
      m_axis_tvalid <= !queue_empty | accept;
      if (pop)
        {m_axis_tuser, m_axis_tlast, out_pixel} <= queue[read_pointer];
      else if (accept)
        {m_axis_tuser, m_axis_tlast, out_pixel} <= entry;
    end
  end

  assign m_axis_tdata = {4'd0, out_pixel};

endmodule
