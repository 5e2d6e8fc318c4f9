`timescale 1ns/1ps
// Unit bench of the output stage against a cycle model of the FIFO rule
module rdn_inverse_tb;

  localparam int FIFO_ENTRIES = 19;
  localparam int LATENCY = 2;
  localparam int LINE_PIXELS = 24;
  localparam int FRAME_LINES = 6;
  localparam int STALL_WITHOUT_LOSS = 16;

  logic clk = 1'b0;

  always #6.06 clk = !clk;

  // design under test
  logic               reset = 1'b1;
  logic               in_valid = 1'b0;
  logic               in_user = 1'b0;
  logic               in_last = 1'b0;
  logic [11:0]        in_y1 = '0;
  logic signed [13:0] in_r2 = '0;
  logic signed [13:0] in_r3 = '0;
  logic [15:0]        m_axis_tdata;
  logic               m_axis_tuser;
  logic               m_axis_tlast;
  logic               m_axis_tvalid;
  logic               m_axis_tready = 1'b0;
  logic               overflow_event;

  rdn_inverse dut (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_user       (in_user),
    .in_last       (in_last),
    .in_y1         (in_y1),
    .in_r2         (in_r2),
    .in_r3         (in_r3),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .overflow_event(overflow_event)
  );

  // reference model
  // The queue holds every beat in the FIFO, its head being the beat on
  // m_axis. Each beat carries the cycle it entered, for the latency figure.
  typedef struct packed {
    logic        user;
    logic        last;
    logic [11:0] pixel;
    int          cycle;
  } beat_t;

  int    errors = 0;
  bit    checking = 1'b0;
  int    cycle = 0;
  beat_t model_queue [$];
  beat_t model_beat;
  bit    model_beat_valid = 1'b0;
  bit    model_discarding = 1'b0;
  bit    model_overflow = 1'b0;
  bit    ready_always = 1'b0;

  int    beats_in = 0;
  int    beats_out = 0;
  int    beats_dropped = 0;
  int    overflows = 0;
  int    recoveries = 0;
  int    frames_dropped = 0;
  int    stalled_last = 0;
  int    saturated_low = 0;
  int    saturated_high = 0;
  int    latency_min = 1000;
  int    latency_max = 0;
  int    level_max = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, what);
  endtask

  function automatic logic [11:0] expected_pixel(logic [11:0] y1, logic signed [13:0] r2, logic signed [13:0] r3);
    int value;
    value = int'(y1) - int'(r2) - int'(r3);
    if (value < 0)
      return 12'd0;
    if (value > 4095)
      return 12'd4095;
    return 12'(value);
  endfunction

  // AXI4-Stream rule: an offered beat holds until it is taken
  // The beats taken, the overflow events and the tready stalls are also
  // counted here, apart from the model.
  logic        held_valid = 1'b0;
  logic [15:0] held_data;
  logic        held_user;
  logic        held_last;
  int          taken_beats = 0;
  int          overflow_events = 0;
  int          stall_run = 0;
  int          stall_longest = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (m_axis_tvalid && m_axis_tready)
        taken_beats++;
      if (overflow_event)
        overflow_events++;
      if (m_axis_tvalid && !m_axis_tready)
        stall_run++;
      else
        stall_run = 0;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end
    if (checking && held_valid && !reset) begin
      if (!m_axis_tvalid)
        fail("tvalid fell before tready");
      if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
        fail("payload changed before tready");
    end
    held_valid <= m_axis_tvalid && !m_axis_tready && !reset;
    held_data <= m_axis_tdata;
    held_user <= m_axis_tuser;
    held_last <= m_axis_tlast;
  end

  always @(posedge clk) begin
    beat_t head;
    beat_t entry;
    int    free;
    bit    take;

    cycle++;

    // compare
    if (checking) begin
      if (m_axis_tvalid !== (model_queue.size() != 0))
        fail($sformatf("tvalid %b with %0d beats in the model", m_axis_tvalid, model_queue.size()));
      if (model_queue.size() != 0) begin
        head = model_queue[0];
        if (m_axis_tdata !== {4'd0, head.pixel} || m_axis_tuser !== head.user || m_axis_tlast !== head.last)
          fail($sformatf("beat %h user %b last %b, expected %h %b %b", m_axis_tdata, m_axis_tuser,
                         m_axis_tlast, head.pixel, head.user, head.last));
      end
      if (m_axis_tdata[15:12] !== 4'd0)
        fail("tdata[15:12] not zero");
      if (overflow_event !== model_overflow)
        fail($sformatf("overflow_event %b, expected %b", overflow_event, model_overflow));
    end

    // FIFO read, counted against the level before the edge
    take = model_queue.size() != 0 && m_axis_tready;
    if (take) begin
      head = model_queue.pop_front();
      beats_out++;
      if (ready_always) begin
        if (cycle - head.cycle < latency_min)
          latency_min = cycle - head.cycle;
        if (cycle - head.cycle > latency_max)
          latency_max = cycle - head.cycle;
      end
    end
    if (m_axis_tvalid && !m_axis_tready && m_axis_tlast)
      stalled_last++;

    // FIFO write
    free = FIFO_ENTRIES - (model_queue.size() + (take ? 1 : 0));
    model_overflow = 1'b0;
    if (model_beat_valid) begin
      entry = model_beat;
      if (!model_discarding) begin
        if (free < 2) begin
          entry.last = 1'b1;
          model_discarding = 1'b1;
          model_overflow = 1'b1;
          overflows++;
        end
        model_queue.push_back(entry);
      end else if (entry.user && free >= 2) begin
        model_discarding = 1'b0;
        model_queue.push_back(entry);
        recoveries++;
      end else begin
        beats_dropped++;
        if (entry.user)
          frames_dropped++;
      end
    end
    if (model_queue.size() > level_max)
      level_max = model_queue.size();

    // output register of the sum
    model_beat_valid = in_valid;
    model_beat.user = in_user;
    model_beat.last = in_last;
    model_beat.pixel = expected_pixel(in_y1, in_r2, in_r3);
    model_beat.cycle = cycle;
    if (in_valid) begin
      beats_in++;
      if (int'(in_y1) - int'(in_r2) - int'(in_r3) < 0)
        saturated_low++;
      if (int'(in_y1) - int'(in_r2) - int'(in_r3) > 4095)
        saturated_high++;
    end

    if (reset) begin
      model_queue.delete();
      model_beat_valid = 1'b0;
      model_discarding = 1'b0;
      model_overflow = 1'b0;
    end
  end

  // stimulus
  function automatic logic signed [13:0] random_removed();
    case ($urandom_range(0, 5))
      0: return 14'sh2000;
      1: return 14'sh1FFF;
      2: return 14'(int'($urandom_range(0, 6142)) - 3071);
      default: return 14'(int'($urandom_range(0, 200)) - 100);
    endcase
  endfunction

  function automatic logic [11:0] random_sample();
    case ($urandom_range(0, 5))
      0: return 12'd0;
      1: return 12'd4095;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  // Inputs change 1 ns after the edge, because Verilator lets a process
  // that wakes on an edge update a signal before the design samples it.
  task automatic send_frame(int gap_percent);
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int column = 0; column < LINE_PIXELS; column++) begin
        @(posedge clk);
        #1;
        while ($urandom_range(0, 99) < gap_percent) begin
          in_valid = 1'b0;
          @(posedge clk);
          #1;
        end
        in_valid = 1'b1;
        in_user = line == 0 && column == 0;
        in_last = column == LINE_PIXELS - 1;
        in_y1 = random_sample();
        in_r2 = random_removed();
        in_r3 = random_removed();
      end
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      repeat (8) @(posedge clk);
    end
    repeat (12) @(posedge clk);
  endtask

  // tready patterns: 0 always high, 1 random with the given share high,
  // 2 stalls of 60 clocks, 3 stalls of 250 clocks that reach into the next
  // frame, 4 high except for stall_left clocks set by the stimulus
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= $urandom_range(0, 99) < ready_percent;
      2: m_axis_tready <= cycle % 120 >= 60 || $urandom_range(0, 59) < 40;
      3: m_axis_tready <= cycle % 400 >= 250;
      default: begin
        m_axis_tready <= stall_left == 0;
        if (stall_left > 0)
          stall_left--;
      end
    endcase
  end

  task automatic run_frames(int mode, int percent, int frames, int gap_percent);
    ready_mode = mode;
    ready_percent = percent;
    ready_always = mode == 0;
    repeat (2) @(posedge clk);
    for (int frame = 0; frame < frames; frame++)
      send_frame(gap_percent);
    ready_mode = 0;
    repeat (40) @(posedge clk);
    ready_always = 1'b0;
  endtask

  // One frame at full rate with a single stall of tready early in the
  // second line. Before the stall the FIFO holds only the beat on m_axis, so
  // a stall of STALL_WITHOUT_LOSS clocks must lose nothing and one clock
  // more must overflow at the first beat after it.
  task automatic stall_in_line(int clocks);
    int seen;
    int frame_beats;
    int taken_before;
    int events_before;
    int model_overflows_before;

    frame_beats = LINE_PIXELS * FRAME_LINES;
    ready_mode = 4;
    repeat (2) @(posedge clk);
    taken_before = taken_beats;
    events_before = overflow_events;
    model_overflows_before = overflows;
    stall_longest = 0;
    fork
      send_frame(0);
      begin
        seen = 0;
        while (seen < LINE_PIXELS + 2) begin
          @(posedge clk);
          if (in_valid)
            seen++;
        end
        #1;
        if (model_queue.size() != 1 || !m_axis_tvalid)
          fail($sformatf("%0d beats in the FIFO before the stall, expected 1", model_queue.size()));
        stall_left = clocks;
      end
    join
    ready_mode = 0;
    repeat (40) @(posedge clk);

    $display("stall of %0d clocks in mid line: %0d of %0d beats out, overflow events %0d",
             stall_longest, taken_beats - taken_before, frame_beats, overflow_events - events_before);
    if (stall_longest != clocks)
      fail($sformatf("tready stalled %0d clocks, expected %0d", stall_longest, clocks));
    if (clocks <= STALL_WITHOUT_LOSS) begin
      if (overflow_events != events_before || overflows != model_overflows_before || taken_beats - taken_before != frame_beats)
        fail($sformatf("a stall of %0d clocks lost beats", clocks));
    end else begin
      if (overflow_events - events_before != 1 || overflows - model_overflows_before != 1 || taken_beats - taken_before >= frame_beats)
        fail($sformatf("a stall of %0d clocks did not overflow once", clocks));
    end
  endtask

  task automatic reset_pulse(int clocks);
    @(posedge clk);
    #1;
    reset = 1'b1;
    repeat (clocks) @(posedge clk);
    #1;
    reset = 1'b0;
  endtask

  // sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 0);

    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    @(posedge clk);
    checking = 1'b1;

    run_frames(0, 100, 3, 0);
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d clocks with tready high, expected %0d", latency_min, latency_max, LATENCY));
    $display("latency: %0d clocks from in_valid to m_axis_tvalid with tready high", latency_min);

    run_frames(1, 80, 3, 5);
    run_frames(1, 50, 3, 0);
    run_frames(2, 0, 4, 0);
    run_frames(1, 20, 3, 10);
    run_frames(3, 0, 4, 0);
    stall_in_line(STALL_WITHOUT_LOSS);
    stall_in_line(STALL_WITHOUT_LOSS + 1);
    run_frames(0, 100, 1, 0);

    // resets in mid-stream, and a beat in the first cycle after each
    for (int round = 0; round < 6; round++) begin
      fork
        run_frames(1, 30 + 10 * round, 1, 0);
        begin
          repeat ($urandom_range(20, 150)) @(posedge clk);
          reset_pulse($urandom_range(1, 4));
        end
      join
    end
    run_frames(0, 100, 1, 0);

    $display("beats in %0d, out %0d, dropped %0d, largest level %0d", beats_in, beats_out, beats_dropped, level_max);
    $display("overflows %0d, recoveries %0d, frames dropped %0d, stalls on a tlast beat %0d",
             overflows, recoveries, frames_dropped, stalled_last);
    $display("saturated low %0d, high %0d", saturated_low, saturated_high);
    if (overflows == 0 || recoveries == 0 || frames_dropped == 0 || level_max != FIFO_ENTRIES)
      fail("overflow and recovery not reached");
    if (saturated_low == 0 || saturated_high == 0)
      fail("saturation not reached");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
