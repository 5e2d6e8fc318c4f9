// AXI4-Lite register file. The live registers and the bus handshakes run on
// axil_clk, which is clk through this unit's clock gate, so every crossing to
// the core is a timed synchronous path. Shadows and sticky status bits sit on
// clk, because a one-cycle core event would be missed on every second edge.
// The shadows have their own clock gate and load only on the tuser beat
// that starts a frame.
module rdn_regs #(
  parameter int THRESHOLD_REFRESH = 2
) (
  input  logic        clk,
  input  logic        axil_clk_en,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_reset,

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

  input  logic        frame_start,
  input  logic [4:0]  status_events,
  input  logic        busy,
  output logic        enable,
  output logic [9:0]  frame_rows,
  output logic [11:0] line_period,
  output logic [63:0] alpha,
  output logic [63:0] beta
);

  localparam logic [5:0] WORD_CTRL        = 6'h00;
  localparam logic [5:0] WORD_STATUS      = 6'h01;
  localparam logic [5:0] WORD_FRAME_ROWS  = 6'h02;
  localparam logic [5:0] WORD_LINE_PERIOD = 6'h03;
  localparam logic [5:0] WORD_ALPHA0      = 6'h04;
  localparam logic [5:0] WORD_ALPHA1      = 6'h05;
  localparam logic [5:0] WORD_ALPHA2      = 6'h06;
  localparam logic [5:0] WORD_ALPHA3      = 6'h07;
  localparam logic [5:0] WORD_BETA0       = 6'h08;
  localparam logic [5:0] WORD_BETA1       = 6'h09;
  localparam logic [5:0] WORD_BETA2       = 6'h0A;
  localparam logic [5:0] WORD_BETA3       = 6'h0B;
  localparam logic [5:0] WORD_ID          = 6'h0C;
  localparam logic [5:0] WORD_PARAMS      = 6'h0D;

  localparam logic [9:0]  FRAME_ROWS_RESET  = 10'd960;
  localparam logic [11:0] LINE_PERIOD_RESET = 12'd1650;
  localparam logic [31:0] BLOCK_ID          = 32'h0052_444E;
  localparam logic [3:0]  REFRESH_CODE      = 4'(THRESHOLD_REFRESH);

  // bus clock and reset
  logic axil_clk;
  logic axil_reset;

  rdn_clock_gate u_axil_gate (
    .clk      (clk),
    .enable   (axil_clk_en),
    .scan_en  (scan_en),
    .gated_clk(axil_clk)
  );

  rdn_reset_sync u_axil_reset_sync (
    .clk          (axil_clk),
    .reset_n_async(axil_rst_n),
    .test_mode    (test_mode),
    .reset        (axil_reset)
  );

  // write channel
  logic        write_ready;
  logic        write_fire;
  logic [5:0]  write_word;
  logic [31:0] byte_mask;
  logic [31:0] write_bits;

  // Both response valids are low whenever axil_rst_n is low, from the pin
  // itself, because the synchronized reset reaches their flops two to three
  // axil_clk edges late. The readies stay on the synchronized reset alone,
  // since a ready gated by the pin would carry the asynchronous pin into
  // every register that a handshake loads. They are masked by it, because
  // their flops can still be set in the first reset cycle.
  logic write_response;

  assign s_axil_awready = write_ready & !axil_reset;
  assign s_axil_wready  = write_ready & !axil_reset;
  assign s_axil_bvalid  = write_response & axil_rst_n;
  assign s_axil_bresp   = 2'b00;

  assign write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[7:2];
  assign byte_mask  = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign write_bits = s_axil_wdata & byte_mask;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & !write_ready & !write_response;
      if (write_fire)
        write_response <= 1'b1;
      else if (s_axil_bready)
        write_response <= 1'b0;
    end
  end

  // live registers
  logic             ctrl_enable;
  logic [9:0]       frame_rows_live;
  logic [11:0]      line_period_live;
  logic [3:0][15:0] alpha_live;
  logic [3:0][15:0] beta_live;
  logic [4:0]       status_clear;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      ctrl_enable      <= 1'b0;
      frame_rows_live  <= FRAME_ROWS_RESET;
      line_period_live <= LINE_PERIOD_RESET;
      alpha_live       <= '0;
      beta_live        <= '0;
      status_clear     <= '0;
    end else begin
      status_clear <= '0;
      if (write_fire) begin
        case (write_word)
          WORD_CTRL:
            ctrl_enable <= byte_mask[0] ? s_axil_wdata[0] : ctrl_enable;
          WORD_STATUS:
            status_clear <= write_bits[4:0];
          WORD_FRAME_ROWS:
            frame_rows_live <= (frame_rows_live & ~byte_mask[9:0]) | write_bits[9:0];
          WORD_LINE_PERIOD:
            line_period_live <= (line_period_live & ~byte_mask[11:0]) | write_bits[11:0];
          WORD_ALPHA0, WORD_ALPHA1, WORD_ALPHA2, WORD_ALPHA3:
            alpha_live[write_word[1:0]] <= (alpha_live[write_word[1:0]] & ~byte_mask[15:0]) | write_bits[15:0];
          WORD_BETA0, WORD_BETA1, WORD_BETA2, WORD_BETA3:
            beta_live[write_word[1:0]] <= (beta_live[write_word[1:0]] & ~byte_mask[15:0]) | write_bits[15:0];
          default: ;
        endcase
      end
    end
  end

  assign enable = ctrl_enable;

  // read channel
  logic        read_ready;
  logic        read_response;
  logic        read_fire;
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign s_axil_arready = read_ready & !axil_reset;
  assign s_axil_rvalid  = read_response & axil_rst_n;
  assign s_axil_rresp   = 2'b00;
  assign read_fire      = s_axil_arready & s_axil_arvalid;

  always_comb begin
    read_word = '0;
    case (s_axil_araddr[7:2])
      WORD_CTRL:        read_word[0]     = ctrl_enable;
      WORD_STATUS:      read_word        = status_word;
      WORD_FRAME_ROWS:  read_word[9:0]   = frame_rows_live;
      WORD_LINE_PERIOD: read_word[11:0]  = line_period_live;
      WORD_ALPHA0:      read_word[15:0]  = alpha_live[0];
      WORD_ALPHA1:      read_word[15:0]  = alpha_live[1];
      WORD_ALPHA2:      read_word[15:0]  = alpha_live[2];
      WORD_ALPHA3:      read_word[15:0]  = alpha_live[3];
      WORD_BETA0:       read_word[15:0]  = beta_live[0];
      WORD_BETA1:       read_word[15:0]  = beta_live[1];
      WORD_BETA2:       read_word[15:0]  = beta_live[2];
      WORD_BETA3:       read_word[15:0]  = beta_live[3];
      WORD_ID:          read_word        = BLOCK_ID;
      WORD_PARAMS:      read_word[3:0]   = REFRESH_CODE;
      default: ;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
      s_axil_rdata  <= '0;
    end else begin
      read_ready <= s_axil_arvalid & !read_ready & !read_response;
      if (read_fire) begin
        read_response <= 1'b1;
        s_axil_rdata  <= read_word;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // sticky status
  logic       axil_edge;
  logic [4:0] status_sticky;

  always_ff @(posedge clk) begin
    axil_edge <= axil_clk_en;
  end

  // status_clear stays up for both core cycles of its axil_clk cycle, and
  // axil_edge limits the clear to the first of them. An event in the same
  // cycle as the clear wins.
  always_ff @(posedge clk) begin
    if (core_reset)
      status_sticky <= '0;
    else
      status_sticky <= (status_sticky & ~(status_clear & {5{axil_edge}})) | status_events;
  end

  // Masking with core_reset also covers the first reset cycle, before the
  // sticky bits have been cleared, and a BUSY input that is still high.
  assign status_word = core_reset ? 32'd0 : {23'd0, busy, 3'd0, status_sticky};

  // shadows
  logic shadow_clk;

  rdn_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (frame_start | core_reset),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      frame_rows  <= FRAME_ROWS_RESET;
      line_period <= LINE_PERIOD_RESET;
      alpha       <= '0;
      beta        <= '0;
    end else begin
      frame_rows  <= frame_rows_live;
      line_period <= line_period_live;
      alpha       <= alpha_live;
      beta        <= beta_live;
    end
  end

endmodule
