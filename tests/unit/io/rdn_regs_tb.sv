`timescale 1ns/1ps
// Unit bench of the register file against a cycle model of the interface rules
module rdn_regs_tb;

  localparam int THRESHOLD_REFRESH = 2;

  // clocks
  logic clk = 1'b0;
  logic axil_clk_en = 1'b0;
  logic bus_clk;

  always #6.06 clk = !clk;

  always @(posedge clk)
    axil_clk_en <= !axil_clk_en;

  // The bus master runs on its own copy of the divided clock, as in the system.
  rdn_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (axil_clk_en),
    .scan_en  (1'b0),
    .gated_clk(bus_clk)
  );

  // design under test
  logic        axil_rst_n = 1'b0;
  logic        core_reset = 1'b1;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        frame_start = 1'b0;
  logic [4:0]  status_events = '0;
  logic        busy = 1'b0;
  logic        enable;
  logic [9:0]  frame_rows;
  logic [11:0] line_period;
  logic [63:0] alpha;
  logic [63:0] beta;

  rdn_regs #(
    .THRESHOLD_REFRESH(THRESHOLD_REFRESH)
  ) dut (
    .clk           (clk),
    .axil_clk_en   (axil_clk_en),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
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
    .status_events (status_events),
    .busy          (busy),
    .enable        (enable),
    .frame_rows    (frame_rows),
    .line_period   (line_period),
    .alpha         (alpha),
    .beta          (beta)
  );

  // reference model
  // Every value below is the one in force before the current clk edge. The
  // model follows the interface description, including the exact cycle of
  // each ready, so it checks the handshake timing as well as the data. Both
  // response valids are also low whenever the pin axil_rst_n is low, while
  // the readies follow the synchronized reset alone.
  int          errors = 0;
  bit          checking = 1'b0;
  logic [1:0]  model_sync = 2'b00;
  logic        model_ctrl;
  logic [9:0]  model_frame_rows;
  logic [11:0] model_line_period;
  logic [15:0] model_alpha [4];
  logic [15:0] model_beta [4];
  logic [4:0]  model_clear = '0;
  bit          model_clear_due = 1'b0;
  logic [4:0]  model_sticky = '0;
  logic [9:0]  model_shadow_rows = 10'd960;
  logic [11:0] model_shadow_period = 12'd1650;
  logic [63:0] model_shadow_alpha = '0;
  logic [63:0] model_shadow_beta = '0;
  logic        model_write_ready = 1'b0;
  logic        model_read_ready = 1'b0;
  logic        model_bvalid = 1'b0;
  logic        model_rvalid = 1'b0;
  logic [31:0] model_rdata = '0;

  int          axil_reset_edges = 0;
  int          write_count = 0;
  int          read_count = 0;
  int          reset_blocked = 0;
  int          ready_masked_edges = 0;
  int          ready_masked_pin_high = 0;
  int          status_reads_in_reset = 0;
  int          clear_cases [4];

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] address);
    logic [31:0] value;
    value = '0;
    case (address[7:2])
      6'h00: value[0] = model_ctrl;
      6'h01: value = core_reset ? 32'd0 : {23'd0, busy, 3'd0, model_sticky};
      6'h02: value[9:0] = model_frame_rows;
      6'h03: value[11:0] = model_line_period;
      6'h04, 6'h05, 6'h06, 6'h07: value[15:0] = model_alpha[address[3:2]];
      6'h08, 6'h09, 6'h0A, 6'h0B: value[15:0] = model_beta[address[3:2]];
      6'h0C: value = 32'h0052_444E;
      6'h0D: value = THRESHOLD_REFRESH;
      default: value = '0;
    endcase
    return value;
  endfunction

  task automatic model_axil_reset();
    model_ctrl = 1'b0;
    model_frame_rows = 10'd960;
    model_line_period = 12'd1650;
    for (int p = 0; p < 4; p++) begin
      model_alpha[p] = '0;
      model_beta[p] = '0;
    end
    model_clear = '0;
    model_write_ready = 1'b0;
    model_read_ready = 1'b0;
    model_bvalid = 1'b0;
    model_rvalid = 1'b0;
  endtask

  function automatic logic [63:0] pack_planes(logic [15:0] planes [4]);
    return {planes[3], planes[2], planes[1], planes[0]};
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, what);
  endtask

  always @(posedge clk) begin
    bit          bus_edge;
    bit          bus_reset;
    bit          write_fire;
    bit          read_fire;
    logic        bvalid_before;
    logic        rvalid_before;
    logic        write_ready_before;
    logic        read_ready_before;
    logic        write_ready_seen;
    logic        read_ready_seen;
    logic        bvalid_seen;
    logic        rvalid_seen;
    logic [4:0]  clear_now;
    logic [4:0]  next_sticky;
    logic [31:0] word;

    bus_edge = axil_clk_en;
    bus_reset = !model_sync[1];
    write_ready_seen = model_write_ready & !bus_reset;
    read_ready_seen = model_read_ready & !bus_reset;
    bvalid_seen = model_bvalid & axil_rst_n;
    rvalid_seen = model_rvalid & axil_rst_n;

    // compare
    if (checking) begin
      if (s_axil_awready !== write_ready_seen)
        fail($sformatf("awready %b, expected %b", s_axil_awready, write_ready_seen));
      if (s_axil_wready !== s_axil_awready)
        fail("wready differs from awready");
      if (s_axil_arready !== read_ready_seen)
        fail($sformatf("arready %b, expected %b", s_axil_arready, read_ready_seen));
      if (s_axil_bvalid !== bvalid_seen)
        fail($sformatf("bvalid %b, expected %b", s_axil_bvalid, bvalid_seen));
      if (s_axil_rvalid !== rvalid_seen)
        fail($sformatf("rvalid %b, expected %b", s_axil_rvalid, rvalid_seen));
      if (model_rvalid && s_axil_rdata !== model_rdata)
        fail($sformatf("rdata %h, expected %h", s_axil_rdata, model_rdata));
      if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00)
        fail("response not OKAY");
      if (enable !== model_ctrl)
        fail($sformatf("enable %b, expected %b", enable, model_ctrl));
      if (frame_rows !== model_shadow_rows)
        fail($sformatf("frame_rows shadow %0d, expected %0d", frame_rows, model_shadow_rows));
      if (line_period !== model_shadow_period)
        fail($sformatf("line_period shadow %0d, expected %0d", line_period, model_shadow_period));
      if (alpha !== model_shadow_alpha)
        fail($sformatf("alpha shadow %h, expected %h", alpha, model_shadow_alpha));
      if (beta !== model_shadow_beta)
        fail($sformatf("beta shadow %h, expected %h", beta, model_shadow_beta));
      if (bus_edge && bus_reset && (s_axil_awvalid || s_axil_arvalid))
        reset_blocked++;
    end

    // core side: a clear acts only in the first core cycle of its write
    clear_now = model_clear_due ? model_clear : 5'd0;
    model_clear_due = 1'b0;
    if (core_reset)
      next_sticky = '0;
    else
      next_sticky = (model_sticky & ~clear_now) | status_events;
    if (core_reset) begin
      model_shadow_rows = 10'd960;
      model_shadow_period = 12'd1650;
      model_shadow_alpha = '0;
      model_shadow_beta = '0;
    end else if (frame_start) begin
      model_shadow_rows = model_frame_rows;
      model_shadow_period = model_line_period;
      model_shadow_alpha = pack_planes(model_alpha);
      model_shadow_beta = pack_planes(model_beta);
    end

    // bus side
    if (bus_edge) begin
      model_sync = {model_sync[0], axil_rst_n};
      if (bus_reset) begin
        axil_reset_edges++;
        if (model_write_ready || model_read_ready) begin
          ready_masked_edges++;
          if (axil_rst_n)
            ready_masked_pin_high++;
        end
        model_axil_reset();
      end else begin
        bvalid_before = model_bvalid;
        rvalid_before = model_rvalid;
        write_ready_before = model_write_ready;
        read_ready_before = model_read_ready;
        write_fire = write_ready_seen && s_axil_awvalid && s_axil_wvalid;
        read_fire = read_ready_seen && s_axil_arvalid;
        if (read_fire) begin
          model_rdata = model_read(s_axil_araddr);
          read_count++;
          if (core_reset && s_axil_araddr[7:2] == 6'h01)
            status_reads_in_reset++;
        end
        model_clear = '0;
        if (write_fire) begin
          write_count++;
          case (s_axil_awaddr[7:2])
            6'h00: begin
              word = merge({31'd0, model_ctrl}, s_axil_wdata, s_axil_wstrb);
              model_ctrl = word[0];
            end
            6'h01: begin
              model_clear = s_axil_wstrb[0] ? s_axil_wdata[4:0] : 5'd0;
              model_clear_due = 1'b1;
            end
            6'h02: begin
              word = merge({22'd0, model_frame_rows}, s_axil_wdata, s_axil_wstrb);
              model_frame_rows = word[9:0];
            end
            6'h03: begin
              word = merge({20'd0, model_line_period}, s_axil_wdata, s_axil_wstrb);
              model_line_period = word[11:0];
            end
            6'h04, 6'h05, 6'h06, 6'h07: begin
              word = merge({16'd0, model_alpha[s_axil_awaddr[3:2]]}, s_axil_wdata, s_axil_wstrb);
              model_alpha[s_axil_awaddr[3:2]] = word[15:0];
            end
            6'h08, 6'h09, 6'h0A, 6'h0B: begin
              word = merge({16'd0, model_beta[s_axil_awaddr[3:2]]}, s_axil_wdata, s_axil_wstrb);
              model_beta[s_axil_awaddr[3:2]] = word[15:0];
            end
            default: ;
          endcase
        end
        if (write_fire)
          model_bvalid = 1'b1;
        else if (s_axil_bready)
          model_bvalid = 1'b0;
        if (read_fire)
          model_rvalid = 1'b1;
        else if (s_axil_rready)
          model_rvalid = 1'b0;
        model_write_ready = s_axil_awvalid && s_axil_wvalid && !write_ready_before && !bvalid_before;
        model_read_ready = s_axil_arvalid && !read_ready_before && !rvalid_before;
      end
    end

    model_sticky = next_sticky;
  end

  // handshake outputs while axil_rst_n is low
  // This check stands apart from the model. The response valids are checked
  // at every clk edge, at every axil_clk edge and just after each fall of the
  // pin. The readies can still take a request at the first two axil_clk
  // edges after a fall, so they are checked from the third edge on.
  int edges_after_fall = 0;
  int pin_low_clk_edges = 0;
  int pin_low_bus_edges = 0;
  int pin_low_valids_high = 0;
  int ready_checked_edges = 0;
  int ready_high_edges = 0;
  int early_writes = 0;
  int early_reads = 0;

  task automatic check_valids_low(string where);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      pin_low_valids_high++;
    if (s_axil_bvalid !== 1'b0)
      fail($sformatf("bvalid %b %s while axil_rst_n is low", s_axil_bvalid, where));
    if (s_axil_rvalid !== 1'b0)
      fail($sformatf("rvalid %b %s while axil_rst_n is low", s_axil_rvalid, where));
  endtask

  task automatic check_readies_low();
    ready_checked_edges++;
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
      ready_high_edges++;
    if (s_axil_awready !== 1'b0)
      fail($sformatf("awready %b at axil_clk edge %0d after axil_rst_n fell", s_axil_awready, edges_after_fall));
    if (s_axil_wready !== 1'b0)
      fail($sformatf("wready %b at axil_clk edge %0d after axil_rst_n fell", s_axil_wready, edges_after_fall));
    if (s_axil_arready !== 1'b0)
      fail($sformatf("arready %b at axil_clk edge %0d after axil_rst_n fell", s_axil_arready, edges_after_fall));
  endtask

  always @(posedge clk) begin
    if (checking && !axil_rst_n) begin
      pin_low_clk_edges++;
      check_valids_low("at a clk edge");
    end
  end

  always @(posedge bus_clk) begin
    edges_after_fall++;
    if (checking) begin
      if (edges_after_fall <= 2 && s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready)
        early_writes++;
      if (edges_after_fall <= 2 && s_axil_arvalid && s_axil_arready)
        early_reads++;
      if (!axil_rst_n) begin
        pin_low_bus_edges++;
        check_valids_low("at an axil_clk edge");
        if (edges_after_fall >= 3)
          check_readies_low();
      end
    end
  end

  always @(negedge axil_rst_n) begin
    edges_after_fall = 0;
    if (checking) begin
      #0.01;
      if (!axil_rst_n)
        check_valids_low("as the pin falls");
    end
  end

  // bus master
  // Every task starts right after a bus_clk edge and changes the inputs 1 ns
  // later. Verilator lets a process that wakes on an edge update a signal
  // before the design samples it, so driving at the edge itself would race.
  int accept_cycles;

  // A reset after the request was taken clears the response, so the wait
  // for it ends there.
  task automatic bus_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int response_delay);
    int resets_seen;
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    accept_cycles = 0;
    do begin
      @(posedge bus_clk);
      accept_cycles++;
    end while (!(s_axil_awready && s_axil_wready));
    resets_seen = axil_reset_edges;
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (response_delay) @(posedge bus_clk);
    #1;
    s_axil_bready = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_bvalid && axil_reset_edges == resets_seen);
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic bus_read(logic [7:0] address, output logic [31:0] data, input int response_delay);
    int resets_seen;
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_arready);
    resets_seen = axil_reset_edges;
    #1;
    s_axil_arvalid = 1'b0;
    repeat (response_delay) @(posedge bus_clk);
    #1;
    s_axil_rready = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_rvalid && axil_reset_edges == resets_seen);
    data = s_axil_rdata;
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(address, data, 0);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // core side
  // Phase 0 is the core cycle right after an axil_clk edge, phase 1 the next.
  task automatic wait_phase(int phase);
    do @(posedge clk);
    while (axil_clk_en != (phase == 0));
  endtask

  task automatic pulse_frame_start(int phase);
    wait_phase(phase);
    #1;
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    frame_start = 1'b0;
  endtask

  task automatic pulse_events(logic [4:0] bits, int phase);
    wait_phase(phase);
    #1;
    status_events = bits;
    @(posedge clk);
    #1;
    status_events = '0;
  endtask

  task automatic axil_reset_pulse(int clocks);
    @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (clocks) @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int clocks);
    @(posedge clk);
    #1;
    core_reset = 1'b1;
    repeat (clocks) @(posedge clk);
    #1;
    core_reset = 1'b0;
  endtask

  // tests
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h08;
  localparam logic [7:0] ADDRESS_LINE_PERIOD = 8'h0C;
  localparam logic [7:0] ADDRESS_ALPHA0 = 8'h10;
  localparam logic [7:0] ADDRESS_BETA0 = 8'h20;
  localparam logic [7:0] ADDRESS_ID = 8'h30;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h34;

  localparam int AXIL_RESET_CLOCKS = 8;
  localparam int CORE_RESET_CLOCKS = 4;

  logic [31:0] width_mask [14] = '{32'h1, 32'h11F, 32'h3FF, 32'hFFF,
                                   32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                   32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                   32'hFFFF_FFFF, 32'hF};

  function automatic logic [7:0] random_address();
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic logic [7:0] writable_address();
    int index;
    index = $urandom_range(0, 11);
    if (index == 1)
      index = 0;
    return 8'(index * 4);
  endfunction

  task automatic test_reset_values();
    logic [31:0] data;
    for (int word = 0; word < 64; word++) begin
      bus_read(8'(word * 4 + $urandom_range(0, 3)), data, 0);
    end
    expect_read(ADDRESS_ID, 32'h0052_444E, "ID");
    expect_read(ADDRESS_PARAMS, 32'd2, "PARAMS");
    expect_read(ADDRESS_FRAME_ROWS, 32'd960, "FRAME_ROWS reset");
    expect_read(ADDRESS_LINE_PERIOD, 32'd1650, "LINE_PERIOD reset");
  endtask

  task automatic test_every_register();
    logic [31:0] data;
    logic [31:0] pattern;
    for (int word = 0; word < 64; word++) begin
      pattern = $urandom();
      bus_write(8'(word * 4), pattern, 4'hF, 0);
      if (word != 1) begin
        bus_read(8'(word * 4), data, 0);
        if (word < 14 && word != 12 && word != 13 && data !== (pattern & width_mask[word]))
          fail($sformatf("register %h: read %h after writing %h", word * 4, data, pattern));
        if (word >= 14 && data !== 32'd0)
          fail($sformatf("unmapped %h reads %h", word * 4, data));
      end
    end
    expect_read(ADDRESS_ID, 32'h0052_444E, "ID after write");
    expect_read(ADDRESS_PARAMS, 32'd2, "PARAMS after write");
    for (int round = 0; round < 40; round++) begin
      bus_write(writable_address(), $urandom(), 4'($urandom_range(0, 15)), $urandom_range(0, 2));
      bus_read(writable_address(), data, $urandom_range(0, 2));
    end
    for (int word = 0; word < 14; word++)
      bus_read(8'(word * 4), data, 0);
  endtask

  task automatic test_handshake_timing();
    logic [31:0] data;
    int          write_accept;
    int          response_cycles;
    int          read_accept;

    // write: ready one cycle after the valids, response in the next
    @(posedge bus_clk);
    bus_write(ADDRESS_ALPHA0, 32'h1234, 4'hF, 0);
    write_accept = accept_cycles;
    if (write_accept != 2)
      fail($sformatf("write accepted %0d edges after the valids, expected 2", write_accept));

    // read
    s_axil_araddr = ADDRESS_ALPHA0;
    s_axil_arvalid = 1'b1;
    read_accept = 0;
    do begin
      @(posedge bus_clk);
      read_accept++;
    end while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    response_cycles = 0;
    do begin
      @(posedge bus_clk);
      response_cycles++;
    end while (!s_axil_rvalid);
    #1;
    s_axil_rready = 1'b0;
    if (read_accept != 2 || response_cycles != 1)
      fail($sformatf("read ready after %0d edges, data after %0d more", read_accept, response_cycles));
    if (s_axil_rdata !== 32'h1234)
      fail("read data after the write");
    $display("handshake: awready/wready %0d axil_clk cycle after the valids, bvalid 1 cycle later", write_accept - 1);
    $display("handshake: arready %0d axil_clk cycle after arvalid, rvalid %0d cycle later", read_accept - 1, response_cycles);

    // address before data, then data before address
    s_axil_awaddr = ADDRESS_BETA0;
    s_axil_awvalid = 1'b1;
    repeat (3) @(posedge bus_clk);
    #1;
    s_axil_wdata = 32'hBEEF;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_awready);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_bvalid);
    #1;
    s_axil_bready = 1'b0;
    s_axil_wdata = 32'h0F0F;
    s_axil_wvalid = 1'b1;
    repeat (4) @(posedge bus_clk);
    #1;
    s_axil_awaddr = ADDRESS_BETA0 + 8'h4;
    s_axil_awvalid = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_awready);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_bvalid);
    #1;
    s_axil_bready = 1'b0;
    expect_read(ADDRESS_BETA0, 32'hBEEF, "BETA0 after late data");
    expect_read(ADDRESS_BETA0 + 8'h4, 32'h0F0F, "BETA1 after late address");

    // A master that keeps the next write and read waiting must not be
    // taken while a response is still pending.
    bus_write(ADDRESS_ALPHA0 + 8'h4, 32'h5555, 4'hF, 0);
    #1;
    s_axil_awaddr = ADDRESS_ALPHA0 + 8'h8;
    s_axil_wdata = 32'h6666;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_awready);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_araddr = ADDRESS_ALPHA0 + 8'h8;
    s_axil_arvalid = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = ADDRESS_ALPHA0 + 8'hC;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDRESS_ALPHA0;
    s_axil_arvalid = 1'b1;
    repeat (6) @(posedge bus_clk);
    #1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (8) @(posedge bus_clk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (4) @(posedge bus_clk);
    #1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    @(posedge bus_clk);
  endtask

  task automatic test_read_meets_write();
    logic [31:0] data;
    bus_write(ADDRESS_LINE_PERIOD, 32'd1300, 4'hF, 0);
    fork
      bus_write(ADDRESS_LINE_PERIOD, 32'd2000, 4'hF, 1);
      bus_read(ADDRESS_LINE_PERIOD, data, 0);
    join
    if (data !== 32'd1300)
      fail($sformatf("read meeting a write returned %0d, expected the old value 1300", data));
    expect_read(ADDRESS_LINE_PERIOD, 32'd2000, "read after the write");
    fork
      bus_write(ADDRESS_ALPHA0 + 8'h8, 32'h77, 4'h1, 0);
      bus_read(ADDRESS_ALPHA0 + 8'hC, data, 2);
    join
  endtask

  task automatic test_shadows();
    bus_write(ADDRESS_FRAME_ROWS, 32'd480, 4'hF, 0);
    bus_write(ADDRESS_LINE_PERIOD, 32'd1700, 4'hF, 0);
    for (int p = 0; p < 4; p++) begin
      bus_write(ADDRESS_ALPHA0 + 8'(4 * p), 32'h100 + p, 4'hF, 0);
      bus_write(ADDRESS_BETA0 + 8'(4 * p), 32'h200 + p, 4'hF, 0);
    end
    repeat (20) @(posedge clk);
    if (frame_rows !== model_shadow_rows || frame_rows == 10'd480)
      fail("shadow loaded without frame_start");
    pulse_frame_start(0);
    @(posedge clk);
    if (frame_rows !== 10'd480 || line_period !== 12'd1700 || alpha[31:16] !== 16'h101 || beta[63:48] !== 16'h203)
      fail("shadows after frame_start in phase 0");

    bus_write(ADDRESS_FRAME_ROWS, 32'd8, 4'hF, 0);
    repeat (5) @(posedge clk);
    if (frame_rows !== 10'd480)
      fail("shadow followed a write");
    pulse_frame_start(1);
    @(posedge clk);
    if (frame_rows !== 10'd8)
      fail("shadow after frame_start in phase 1");

    // a write whose response is issued in the cycle of the beat
    @(posedge bus_clk);
    fork
      bus_write(ADDRESS_FRAME_ROWS, 32'd960, 4'hF, 3);
      begin
        do @(posedge bus_clk);
        while (!s_axil_awready);
        #1;
        frame_start = 1'b1;
        @(posedge clk);
        #1;
        frame_start = 1'b0;
      end
    join
    @(posedge clk);
    if (frame_rows !== 10'd960)
      fail("frame did not take a write answered in the cycle of the beat");
    @(posedge bus_clk);
  endtask

  // Clear a set bit while the same bit fires one cycle before the clearing
  // edge (placement 1), in the first core cycle of the write (2) or in the
  // second (3). Placement 0 has no event.
  task automatic clear_against_event(int bit_index, int placement);
    logic [31:0] data;
    logic [4:0]  bits;
    bits = 5'(1 << bit_index);
    pulse_events(bits, $urandom_range(0, 1));
    @(posedge bus_clk);
    fork
      bus_write(ADDRESS_STATUS, 32'(bits), 4'h1, 0);
      begin
        if (placement != 0) begin
          do @(posedge clk);
          while (!(s_axil_awready && !axil_clk_en));
          repeat (placement - 1) @(posedge clk);
          #1;
          status_events = bits;
          @(posedge clk);
          #1;
          status_events = '0;
        end
      end
    join
    bus_read(ADDRESS_STATUS, data, 0);
    if (data[bit_index] !== (placement >= 2))
      fail($sformatf("STATUS bit %0d after a clear with the event at placement %0d reads %b", bit_index, placement, data[bit_index]));
    else
      clear_cases[placement]++;
    bus_write(ADDRESS_STATUS, 32'h1F, 4'h1, 0);
  endtask

  task automatic test_status();
    logic [31:0] data;
    for (int b = 0; b < 5; b++) begin
      pulse_events(5'(1 << b), b % 2);
      @(posedge bus_clk);
      expect_read(ADDRESS_STATUS, 32'(1 << b) | (b == 0 ? 32'd0 : 32'((1 << b) - 1)), "sticky bits accumulate");
    end
    busy = 1'b1;
    @(posedge bus_clk);
    expect_read(ADDRESS_STATUS, 32'h11F, "BUSY");
    #1;
    busy = 1'b0;
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hE, 0);
    expect_read(ADDRESS_STATUS, 32'h1F, "clear with strobe 0 low");
    bus_write(ADDRESS_STATUS, 32'h0000_0105, 4'hF, 0);
    expect_read(ADDRESS_STATUS, 32'h1A, "clear of bits 0 and 2");
    bus_write(ADDRESS_STATUS, 32'h1F, 4'h1, 0);
    expect_read(ADDRESS_STATUS, 32'h0, "clear of all");
    for (int b = 0; b < 5; b++)
      for (int placement = 0; placement < 4; placement++)
        clear_against_event(b, placement);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    pulse_events(5'h15, 0);
    #1;
    busy = 1'b1;
    pulse_frame_start(1);
    @(posedge bus_clk);
    fork
      core_reset_pulse(CORE_RESET_CLOCKS);
      for (int i = 0; i < 4; i++)
        bus_read(ADDRESS_STATUS, data, 0);
      bus_write(ADDRESS_ALPHA0, 32'hA5A5, 4'hF, 0);
    join
    busy = 1'b0;
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS after core reset");
    expect_read(ADDRESS_ALPHA0, 32'hA5A5, "live register across core reset");
    if (frame_rows !== 10'd960 || alpha !== 64'd0)
      fail("shadows not at reset values after core reset");

    // an event and a frame start in the first cycle after the reset
    bus_write(ADDRESS_FRAME_ROWS, 32'd720, 4'hF, 0);
    core_reset_pulse(CORE_RESET_CLOCKS);
    status_events = 5'h02;
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    status_events = '0;
    frame_start = 1'b0;
    @(posedge clk);
    if (frame_rows !== 10'd720)
      fail("frame start in the first cycle after a core reset");
    @(posedge bus_clk);
    expect_read(ADDRESS_STATUS, 32'd2, "event in the first cycle after a core reset");
    bus_write(ADDRESS_STATUS, 32'h1F, 4'h1, 0);

    // a core reset starting in every cycle around a clear and a frame start
    for (int offset = 0; offset < 8; offset++) begin
      pulse_events(5'h1F, 0);
      bus_write(ADDRESS_BETA0, 32'(offset + 1), 4'hF, 0);
      fork
        bus_write(ADDRESS_STATUS, 32'h3, 4'h1, 0);
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse(CORE_RESET_CLOCKS);
        end
        begin
          repeat (offset / 2 + 1) @(posedge clk);
          #1;
          frame_start = 1'b1;
          @(posedge clk);
          #1;
          frame_start = 1'b0;
        end
      join
      @(posedge bus_clk);
    end
  endtask

  // AXI4-Lite reset of minimum length starting in each cycle of a write or a
  // read. The master keeps its request up until it is taken, at one of the
  // first two axil_clk edges after the fall or after the reset.
  task automatic test_axil_reset();
    logic [31:0] data;
    for (int offset = 0; offset < 10; offset++) begin
      bus_write(ADDRESS_CTRL, 32'd1, 4'hF, 0);
      bus_write(ADDRESS_ALPHA0, 32'hFFFF, 4'hF, 0);
      fork
        bus_write(ADDRESS_FRAME_ROWS, 32'd100 + offset, 4'hF, 2);
        begin
          repeat (offset) @(posedge clk);
          axil_reset_pulse(AXIL_RESET_CLOCKS);
        end
      join
      do @(posedge bus_clk);
      while (!model_sync[1]);
      expect_read(ADDRESS_CTRL, 32'd0, "CTRL after an AXI4-Lite reset");
      expect_read(ADDRESS_ALPHA0, 32'd0, "ALPHA0 after an AXI4-Lite reset");

      fork
        bus_read(ADDRESS_ID, data, 1);
        begin
          repeat (offset) @(posedge clk);
          axil_reset_pulse(AXIL_RESET_CLOCKS);
        end
      join
      do @(posedge bus_clk);
      while (!model_sync[1]);
    end

    // requests offered as the pin falls
    // Both are taken at the second axil_clk edge, undone by the reset and
    // taken again after it, because the master still holds them.
    @(posedge bus_clk);
    #1;
    s_axil_araddr = ADDRESS_PARAMS;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDRESS_LINE_PERIOD;
    s_axil_wdata = 32'd1400;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_CLOCKS) @(negedge clk);
    axil_rst_n = 1'b1;
    do @(posedge bus_clk);
    while (!s_axil_awready);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (3) @(posedge bus_clk);
    #1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_read(ADDRESS_LINE_PERIOD, 32'd1400, "write taken after a reset");

    // both resets together
    fork
      axil_reset_pulse(AXIL_RESET_CLOCKS);
      core_reset_pulse(CORE_RESET_CLOCKS);
      bus_write(ADDRESS_ALPHA0, 32'h4321, 4'hF, 0);
    join
    do @(posedge bus_clk);
    while (!model_sync[1]);
    bus_write(ADDRESS_ALPHA0 + 8'h4, 32'h4321, 4'hF, 0);
  endtask

  // The pin falls 1, 6 or 11 ns after the clk edge in each clk cycle from
  // two cycles before a write and a read are offered until both responses
  // wait with bready and rready low. The requests are held until taken, and
  // the responses are then collected. A write taken before the reset lands
  // is undone by it, so its register must read back as the reset value.
  int pin_falls_offered = 0;
  int pin_falls_ready = 0;
  int pin_falls_bvalid = 0;
  int pin_falls_rvalid = 0;
  int early_writes_lost = 0;

  task automatic reset_pin_case(int offset, int fall_time, int low_clocks, logic [31:0] value);
    logic [7:0]  address;
    bit          write_open;
    bit          read_open;
    bit          pin_back;
    bit          take_write;
    bit          take_read;
    int          edges;
    int          fall_edges;
    int          write_edges;
    int          resets_before;
    logic [31:0] expected;
    logic [31:0] data;

    address = ADDRESS_ALPHA0 + 8'(4 * ((offset + 2) % 4));
    write_open = 1'b1;
    read_open = 1'b1;
    pin_back = 1'b0;
    edges = 0;
    resets_before = axil_reset_edges;

    // Edges are counted from the start edge, and the requests are offered
    // after the first edge that follows it.
    @(posedge bus_clk);
    fork
      begin
        repeat (offset + 2) @(posedge clk);
        #(fall_time);
        if (s_axil_awvalid || s_axil_arvalid)
          pin_falls_offered++;
        if (s_axil_awready || s_axil_arready)
          pin_falls_ready++;
        if (s_axil_bvalid)
          pin_falls_bvalid++;
        if (s_axil_rvalid)
          pin_falls_rvalid++;
        axil_rst_n = 1'b0;
        fall_edges = edges;
        repeat (low_clocks) @(posedge clk);
        #(fall_time);
        axil_rst_n = 1'b1;
        pin_back = 1'b1;
      end
      begin
        @(posedge bus_clk);
        edges = 1;
        #1;
        s_axil_awaddr = address;
        s_axil_wdata = value;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_araddr = ADDRESS_LINE_PERIOD;
        s_axil_arvalid = 1'b1;
        while ((write_open || read_open || !pin_back || !model_sync[1]) && edges < 40) begin
          @(posedge bus_clk);
          edges++;
          take_write = s_axil_awvalid && s_axil_awready && s_axil_wready;
          take_read = s_axil_arvalid && s_axil_arready;
          #1;
          if (take_write) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            write_open = 1'b0;
            write_edges = edges;
          end
          if (take_read) begin
            s_axil_arvalid = 1'b0;
            read_open = 1'b0;
          end
        end
      end
    join
    if (write_open || read_open)
      fail($sformatf("request not taken after the pin rose (pin fall %0d clocks after the offer)", offset));
    if (axil_reset_edges == resets_before)
      fail("pin pulse reached no reset");

    #1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (3) @(posedge bus_clk);
    #1;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    // reset value unless the write was taken after the reset
    expected = write_edges - fall_edges >= 3 ? {16'd0, value[15:0]} : 32'd0;
    bus_read(address, data, 0);
    if (data !== expected)
      fail($sformatf("ALPHA read %h after a write taken %0d axil_clk edges after the pin fell, expected %h",
                     data, write_edges - fall_edges, expected));
    else if (write_edges - fall_edges >= 1 && write_edges - fall_edges <= 2 && value[15:0] != 16'd0)
      early_writes_lost++;
  endtask

  task automatic test_reset_pin();
    int masked_before;

    for (int offset = -2; offset < 12; offset++)
      for (int position = 0; position < 3; position++)
        reset_pin_case(offset, 1 + 5 * position, AXIL_RESET_CLOCKS, $urandom());

    // A pulse of two clk cycles is seen by one axil_clk edge, so the pin is
    // high again when the synchronized reset lands. A ready flop set at the
    // second edge after the fall must still be masked at the third, where
    // only the model looks, because the pin check ends when the pin rises.
    masked_before = ready_masked_pin_high;
    for (int offset = -2; offset < 8; offset++)
      reset_pin_case(offset, 6, 2, $urandom());

    $display("axil_rst_n falls: %0d with a request offered, %0d with a ready high, %0d with bvalid and %0d with rvalid waiting",
             pin_falls_offered, pin_falls_ready, pin_falls_bvalid, pin_falls_rvalid);
    $display("axil_rst_n falls: %0d writes taken at the first or second axil_clk edge after the fall and lost in the reset",
             early_writes_lost);
    $display("readies masked by the synchronized reset with axil_rst_n high after a 2-cycle pulse: %0d axil_clk edges",
             ready_masked_pin_high - masked_before);
    if (pin_falls_offered == 0 || pin_falls_ready == 0 || pin_falls_bvalid == 0 || pin_falls_rvalid == 0)
      fail("the pin did not fall in every phase of a transfer");
    if (early_writes_lost == 0)
      fail("no write was taken at the first or second axil_clk edge after a fall");
    if (ready_masked_pin_high == masked_before)
      fail("no 2-cycle pulse met a ready flop that the synchronized reset had to mask");
  endtask

  // random traffic with resets of either domain from any state
  bit traffic_done;

  task automatic test_random(int transfers);
    logic [31:0] data;
    traffic_done = 1'b0;
    fork
      begin
        fork
          for (int i = 0; i < transfers; i++) begin
            bus_write($urandom_range(0, 3) == 0 ? random_address() : writable_address(),
                      $urandom(), 4'($urandom_range(0, 15)), $urandom_range(0, 3));
            repeat ($urandom_range(0, 2)) @(posedge bus_clk);
          end
          for (int i = 0; i < transfers; i++) begin
            bus_read(random_address(), data, $urandom_range(0, 3));
            repeat ($urandom_range(0, 2)) @(posedge bus_clk);
          end
        join
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          @(posedge clk);
          #1;
          status_events = $urandom_range(0, 15) == 0 ? 5'($urandom()) : 5'd0;
          frame_start = $urandom_range(0, 40) == 0;
          if ($urandom_range(0, 50) == 0)
            busy = !busy;
        end
        status_events = '0;
        frame_start = 1'b0;
      end
      while (!traffic_done) begin
        repeat ($urandom_range(100, 600)) @(posedge clk);
        case ($urandom_range(0, 2))
          0: axil_reset_pulse(AXIL_RESET_CLOCKS + $urandom_range(0, 3));
          1: core_reset_pulse(CORE_RESET_CLOCKS + $urandom_range(0, 3));
          default:
            fork
              axil_reset_pulse(AXIL_RESET_CLOCKS);
              core_reset_pulse(CORE_RESET_CLOCKS);
            join
        endcase
      end
    join
    do @(posedge bus_clk);
    while (!model_sync[1] || core_reset);
  endtask

  // sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 0);
    for (int placement = 0; placement < 4; placement++)
      clear_cases[placement] = 0;

    repeat (10) @(posedge clk);
    axil_rst_n = 1'b1;
    #1;
    core_reset = 1'b0;
    do @(posedge bus_clk);
    while (!model_sync[1]);
    checking = 1'b1;

    $display("test reset_values");
    test_reset_values();
    $display("test every_register");
    test_every_register();
    $display("test handshake_timing");
    test_handshake_timing();
    $display("test read_meets_write");
    test_read_meets_write();
    $display("test shadows");
    test_shadows();
    $display("test status");
    test_status();
    $display("test core_reset");
    test_core_reset();
    $display("test axil_reset");
    test_axil_reset();
    $display("test reset_pin");
    test_reset_pin();
    $display("test random");
    test_random(1500);
    repeat (10) @(posedge bus_clk);

    $display("writes %0d, reads %0d, bus edges with a request held off by reset %0d", write_count, read_count, reset_blocked);
    $display("clears against events: none %0d, before %0d, first cycle %0d, second cycle %0d",
             clear_cases[0], clear_cases[1], clear_cases[2], clear_cases[3]);
    $display("STATUS reads during a core reset %0d", status_reads_in_reset);
    $display("axil_rst_n low: bvalid and rvalid checked at %0d clk edges and %0d axil_clk edges, high at %0d checks",
             pin_low_clk_edges, pin_low_bus_edges, pin_low_valids_high);
    $display("axil_rst_n low: readies checked at %0d axil_clk edges from the third after a fall, high at %0d",
             ready_checked_edges, ready_high_edges);
    $display("axil_rst_n falls: %0d writes and %0d reads taken at the first or second axil_clk edge after a fall",
             early_writes, early_reads);
    $display("readies masked by the synchronized reset: %0d axil_clk edges, %0d of them with axil_rst_n high",
             ready_masked_edges, ready_masked_pin_high);
    if (reset_blocked == 0 || status_reads_in_reset == 0)
      fail("no request met a reset");
    if (pin_low_clk_edges == 0 || pin_low_bus_edges == 0 || ready_checked_edges == 0)
      fail("no edge while axil_rst_n was low");
    if (early_writes == 0 || early_reads == 0)
      fail("no handshake at the first or second axil_clk edge after a fall");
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
