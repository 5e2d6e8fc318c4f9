// Raw-domain wavelet denoiser, top level. The unpacker turns the input into
// a column stream, level 1 works two rows behind it and levels 2 and 3 six
// rows behind, all on the same column, and the detail path shrinks the three
// levels together. The output sum takes the level-1 partial result that
// group C kept for four rows, so output pixel (r, c) leaves six line periods
// plus DETAIL_LATENCY + 11 clocks after input pixel (r, c) was accepted.
module rdn #(
  parameter int THRESHOLD_REFRESH = 8
) (
  // clock and resets
  input  logic        clk,
  input  logic        axil_clk_en,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // pixel input
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // pixel output
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // registers
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // DETAIL_LATENCY must match rdn_detail, which presents its outputs that
  // many clocks after its inputs. The depths keep each unit clock running
  // until the unit's pipeline has emptied.
  localparam int DETAIL_LATENCY = 28;
  localparam int LIFT_DEPTH     = 7;
  localparam int INVERSE_DEPTH  = 4;
  localparam int TAG_WIDTH      = 5;

  // core reset
  logic core_reset;

  rdn_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n_async(rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset)
  );

  // unit clocks
  logic unpack_clk;
  logic lift_clk;
  logic linebuf_clk;
  logic detail_clk;
  logic inverse_clk;
  logic unpack_active;
  logic lift_active;
  logic linebuf_active;
  logic detail_active;
  logic inverse_active;

  rdn_clock_gate u_unpack_gate (
    .clk      (clk),
    .enable   (core_reset | unpack_active),
    .scan_en  (scan_en),
    .gated_clk(unpack_clk)
  );

  rdn_clock_gate u_lift_gate (
    .clk      (clk),
    .enable   (core_reset | lift_active),
    .scan_en  (scan_en),
    .gated_clk(lift_clk)
  );

  rdn_clock_gate u_linebuf_gate (
    .clk      (clk),
    .enable   (core_reset | linebuf_active),
    .scan_en  (scan_en),
    .gated_clk(linebuf_clk)
  );

  rdn_clock_gate u_detail_gate (
    .clk      (clk),
    .enable   (core_reset | detail_active),
    .scan_en  (scan_en),
    .gated_clk(detail_clk)
  );

  rdn_clock_gate u_inverse_gate (
    .clk      (clk),
    .enable   (core_reset | inverse_active),
    .scan_en  (scan_en),
    .gated_clk(inverse_clk)
  );

  // register file
  logic        enable;
  logic        frame_start;
  logic [3:0]  framing_events;
  logic        overflow_event;
  logic        frame_busy;
  logic [9:0]  frame_rows;
  logic [11:0] line_period;
  logic [63:0] alpha;
  logic [63:0] beta;

  rdn_regs #(
    .THRESHOLD_REFRESH(THRESHOLD_REFRESH)
  ) u_regs (
    .clk           (clk),
    .axil_clk_en   (axil_clk_en),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .frame_start   (frame_start),
    .status_events ({overflow_event, framing_events}),
    .busy          (frame_busy),
    .enable        (enable),
    .frame_rows    (frame_rows),
    .line_period   (line_period),
    .alpha         (alpha),
    .beta          (beta)
  );

  // unpacker
  logic        stream_valid;
  logic        stream_first;
  logic        stream_last;
  logic [11:0] stream_sample;
  logic [9:0]  line_row;
  logic [2:0]  line_flush;
  logic        line_final;

  rdn_unpack u_unpack (
    .clk           (unpack_clk),
    .reset         (core_reset),
    .enable        (enable),
    .frame_rows    (frame_rows),
    .line_period   (line_period),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .stream_valid  (stream_valid),
    .stream_first  (stream_first),
    .stream_last   (stream_last),
    .stream_sample (stream_sample),
    .line_row      (line_row),
    .line_flush    (line_flush),
    .line_final    (line_final),
    .frame_start   (frame_start),
    .framing_events(framing_events),
    .busy          (frame_busy),
    .active        (unpack_active)
  );

  // rows present in this line
  logic level1_row;
  logic output_row;
  logic output_first_row;

  assign level1_row       = line_row >= 10'd2;
  assign output_row       = line_row >= 10'd6;
  assign output_first_row = line_row == 10'd6;

  // level 1: rows t-2 and t
  logic [11:0]        a0_older;
  logic [11:0]        level1_newer;
  logic               older_only;
  logic               level1_valid;
  logic               level1_first;
  logic               level1_last;
  logic [11:0]        a1;
  logic signed [12:0] d1;

  assign level1_newer = older_only ? a0_older : stream_sample;

  rdn_lift #(.LEVEL(1)) u_level1 (
    .clk       (lift_clk),
    .reset     (core_reset),
    .in_valid  (stream_valid),
    .in_first  (stream_first),
    .in_last   (stream_last),
    .in_older  (a0_older),
    .in_newer  (level1_newer),
    .out_valid (level1_valid),
    .out_first (level1_first),
    .out_last  (level1_last),
    .out_approx(a1),
    .out_detail(d1)
  );

  // level 2: rows t-6 and t-2
  logic [11:0]        a1_older;
  logic [11:0]        a1_substitute;
  logic [11:0]        level2_newer;
  logic               substitute_tap;
  logic               level2_valid;
  logic               level2_first;
  logic               level2_last;
  logic [11:0]        a2;
  logic signed [12:0] d2;

  assign level2_newer = substitute_tap ? a1_substitute : a1;

  rdn_lift #(.LEVEL(2)) u_level2 (
    .clk       (lift_clk),
    .reset     (core_reset),
    .in_valid  (level1_valid),
    .in_first  (level1_first),
    .in_last   (level1_last),
    .in_older  (a1_older),
    .in_newer  (level2_newer),
    .out_valid (level2_valid),
    .out_first (level2_first),
    .out_last  (level2_last),
    .out_approx(a2),
    .out_detail(d2)
  );

  // level 3: row t-6 only
  logic               level3_valid;
  logic               level3_first;
  logic               level3_last;
  logic [11:0]        a3;
  logic signed [12:0] d3;

  rdn_lift #(.LEVEL(3)) u_level3 (
    .clk       (lift_clk),
    .reset     (core_reset),
    .in_valid  (level2_valid),
    .in_first  (level2_first),
    .in_last   (level2_last),
    .in_older  (a2),
    .in_newer  (12'd0),
    .out_valid (level3_valid),
    .out_first (level3_first),
    .out_last  (level3_last),
    .out_approx(a3),
    .out_detail(d3)
  );

  // align levels 1 and 2 with level 3
  logic [3:0][11:0]   a1_delay;
  logic [3:0][12:0]   d1_delay;
  logic [11:0]        a2_delay;
  logic signed [12:0] d2_delay;
  logic [10:0]        detail_column;

  always_ff @(posedge lift_clk) begin
    a1_delay[0] <= a1;
    d1_delay[0] <= d1;
    for (int stage = 1; stage < 4; stage++) begin
      a1_delay[stage] <= a1_delay[stage-1];
      d1_delay[stage] <= d1_delay[stage-1];
    end
    a2_delay <= a2;
    d2_delay <= d2;
  end

  always_ff @(posedge lift_clk) begin
    if (core_reset)
      detail_column <= '0;
    else if (level2_valid & level2_first)
      detail_column <= '0;
    else
      detail_column <= detail_column + 11'd1;
  end

  // detail path
  logic                 detail_valid;
  logic [TAG_WIDTH-1:0] detail_tag;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [11:0]          y1;
  logic signed [13:0]   r2;
  logic signed [13:0]   r3;

  assign detail_valid = level3_valid & level1_row;
  assign detail_tag   = {output_first_row & level3_first, level3_last, output_row, level3_first, 1'b1} & {TAG_WIDTH{detail_valid}};

  rdn_detail #(
    .THRESHOLD_REFRESH(THRESHOLD_REFRESH),
    .TAG_WIDTH        (TAG_WIDTH)
  ) u_detail (
    .clk     (detail_clk),
    .reset   (core_reset),
    .in_valid(detail_valid),
    .in_first(level3_first & detail_valid),
    .in_last (level3_last & detail_valid),
    .in_col  (detail_column),
    .in_plane({line_row[0], detail_column[0]}),
    .in_d1   (d1_delay[3]),
    .in_d2   (d2_delay),
    .in_d3   (d3),
    .in_a1   (a1_delay[3]),
    .in_a2   (a2_delay),
    .in_a3   (a3),
    .in_tag  (detail_tag),
    .alpha   (alpha),
    .beta    (beta),
    .out_tag (result_tag),
    .out_y1  (y1),
    .out_r2  (r2),
    .out_r3  (r3)
  );

  // line buffers
  logic        result_line;
  logic        result_first;
  logic        result_last;
  logic        result_output;
  logic        result_user;
  logic [11:0] y1_older;
  logic        linebuf_busy;

  assign {result_user, result_last, result_output, result_first, result_line} = result_tag;

  rdn_linebuf u_linebuf (
    .clk           (linebuf_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .line_row      (line_row),
    .line_flush    (line_flush),
    .line_final    (line_final),
    .a_valid       (stream_valid),
    .a_first       (stream_first),
    .a_sample      (stream_sample),
    .a_older       (a0_older),
    .b_valid       (level1_valid),
    .b_first       (level1_first),
    .b_sample      (a1),
    .b_older       (a1_older),
    .b_substitute  (a1_substitute),
    .c_valid       (result_line),
    .c_first       (result_first),
    .c_sample      (y1),
    .c_older       (y1_older),
    .older_only    (older_only),
    .substitute_tap(substitute_tap),
    .busy          (linebuf_busy)
  );

  // output sum and stream
  logic inverse_valid;

  assign inverse_valid = result_line & result_output;

  // m_axis_tvalid is low whenever rst_n is low, from the pin itself, because
  // the synchronized reset reaches the output register two to three clk
  // edges late. The FIFO and the activity hold stay on the register and on
  // the synchronized reset alone, so no other register sees the pin.
  logic output_valid;

  assign m_axis_tvalid = output_valid & rst_n;

  rdn_inverse u_inverse (
    .clk           (inverse_clk),
    .reset         (core_reset),
    .in_valid      (inverse_valid),
    .in_user       (result_user),
    .in_last       (result_last),
    .in_y1         (y1_older),
    .in_r2         (r2),
    .in_r3         (r3),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (output_valid),
    .m_axis_tready (m_axis_tready),
    .overflow_event(overflow_event)
  );

  // activity holds
  logic [2:0] lift_hold;
  logic [5:0] detail_hold;
  logic [2:0] inverse_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lift_hold    <= '0;
      detail_hold  <= '0;
      inverse_hold <= '0;
    end else begin
      if (stream_valid)
        lift_hold <= 3'(LIFT_DEPTH);
      else if (lift_hold != '0)
        lift_hold <= lift_hold - 3'd1;
      if (detail_valid)
        detail_hold <= 6'(DETAIL_LATENCY + 8);
      else if (detail_hold != '0)
        detail_hold <= detail_hold - 6'd1;
      if (inverse_valid)
        inverse_hold <= 3'(INVERSE_DEPTH);
      else if (inverse_hold != '0)
        inverse_hold <= inverse_hold - 3'd1;
    end
  end

  assign lift_active    = stream_valid | lift_hold != '0;
  assign linebuf_active = linebuf_busy;
  assign detail_active  = detail_valid | detail_hold != '0;
  assign inverse_active = inverse_valid | inverse_hold != '0 | output_valid;

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
