`timescale 1ns/1ps

module tfs_tb;

  localparam int LANES = 8;
  localparam int MAX_STACKS = 64;
  localparam int STACK_BEATS = 1024;
  localparam int SOURCE_DEPTH = 24576;
  localparam int SINK_DEPTH = 12288;

  // a copy into the cleared shadow must cross to pclk and back, which takes more than a pclk cycle
  localparam int SHADOW_LEAST = 8;

  // pclk cycles within which a copy ends, and a write during a copy may wait for that copy first
  localparam int COPY_LIMIT = 12;

  // clk cycles from a release until every lane is ready, about 40 pclk cycles
  localparam int READY_LIMIT = 424;

  // clk cycles after the last lane's plane-0 start by which that plane's fit has been made
  localparam int FIT_SETTLE = 1100;

  // pclk cycles from a release of presetn by which the core has copied the read-back set again
  localparam int READBACK_LIMIT = 20;

  // the apb run pauses its sources after stack 0 and planes 0 to 2 of stack 1, and again after plane 3
  localparam int PLANE_BEATS = 256;
  localparam int PAUSE_PLANES = 11;

  // bench inputs change this long after the clk edge
  localparam realtime DRIVE = 0.1;

  // core reset at stack 1 plane 5 beat 100, egress stall from stack 1 beat 300
  localparam int RESET_PLANE = 8 * 1 + 5;
  localparam int RESET_BEAT = 100;
  localparam int STALL_BEAT = STACK_BEATS + 300;
  localparam int STALL_CYCLES = 2000;

  // the tap run's first stack ends after plane 3, and the core reset falls this many clk cycles
  // after lane 0's last beat of it, while the lanes' resamplers hold source line 0 in their top
  // line register for the first lines of plane 3, the line that the next plane 0 needs first.
  // that lasts from about 497 to 533 cycles after the beat, so a change of the lane's latency
  // can move the reset out of it without any run failing.
  localparam int CUT_BEATS = 4 * 256;
  localparam int CUT_DELAY = 515;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] GAIN = 12'h008;
  localparam logic [11:0] MINSCORE = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] SHIFT_X = 12'h014;
  localparam logic [11:0] SHIFT_Y = 12'h018;
  localparam logic [11:0] MAG_STEP = 12'h01C;
  localparam logic [11:0] FITS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5446_5301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_0F3B;
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] GAIN_RESET = 32'h100;
  localparam logic [31:0] MINSCORE_RESET = 32'h01;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SAMPLE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  localparam int MBIST_LENGTH = 89;
  localparam realtime TCK_PERIOD = 20.0;

  // march c- makes ten accesses to each of 256 words, one a clk cycle, and done
  // crosses two tck flip-flops before Capture-DR can see it
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_LIMIT = 2700;

  // clocks and resets
  real     period_ns;
  logic    clk;
  logic    pclk;
  logic    rst_n;
  logic    presetn;
  logic    trst_n;
  logic    tck_enable;

  // streams
  logic [47:0]  pix_tdata [LANES];
  logic [7:0]   pix_tvalid;
  logic [7:0]   pix_tuser [LANES];
  logic [7:0]   pix_tlast;
  logic [7:0]   pix_tready;
  logic [127:0] stk_tdata [LANES];
  logic [7:0]   stk_tvalid;
  logic [7:0]   stk_tuser;
  logic [7:0]   stk_tlast;
  logic [7:0]   stk_tready;

  // apb and tap
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;

  // test
  logic        test_mode;
  logic        scan_en;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  tfs_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix0_tdata   (pix_tdata[0]),
    .pix0_tvalid  (pix_tvalid[0]),
    .pix0_tuser   (pix_tuser[0]),
    .pix0_tlast   (pix_tlast[0]),
    .pix0_tready  (pix_tready[0]),
    .stk0_tdata   (stk_tdata[0]),
    .stk0_tvalid  (stk_tvalid[0]),
    .stk0_tuser   (stk_tuser[0]),
    .stk0_tlast   (stk_tlast[0]),
    .stk0_tready  (stk_tready[0]),
    .pix1_tdata   (pix_tdata[1]),
    .pix1_tvalid  (pix_tvalid[1]),
    .pix1_tuser   (pix_tuser[1]),
    .pix1_tlast   (pix_tlast[1]),
    .pix1_tready  (pix_tready[1]),
    .stk1_tdata   (stk_tdata[1]),
    .stk1_tvalid  (stk_tvalid[1]),
    .stk1_tuser   (stk_tuser[1]),
    .stk1_tlast   (stk_tlast[1]),
    .stk1_tready  (stk_tready[1]),
    .pix2_tdata   (pix_tdata[2]),
    .pix2_tvalid  (pix_tvalid[2]),
    .pix2_tuser   (pix_tuser[2]),
    .pix2_tlast   (pix_tlast[2]),
    .pix2_tready  (pix_tready[2]),
    .stk2_tdata   (stk_tdata[2]),
    .stk2_tvalid  (stk_tvalid[2]),
    .stk2_tuser   (stk_tuser[2]),
    .stk2_tlast   (stk_tlast[2]),
    .stk2_tready  (stk_tready[2]),
    .pix3_tdata   (pix_tdata[3]),
    .pix3_tvalid  (pix_tvalid[3]),
    .pix3_tuser   (pix_tuser[3]),
    .pix3_tlast   (pix_tlast[3]),
    .pix3_tready  (pix_tready[3]),
    .stk3_tdata   (stk_tdata[3]),
    .stk3_tvalid  (stk_tvalid[3]),
    .stk3_tuser   (stk_tuser[3]),
    .stk3_tlast   (stk_tlast[3]),
    .stk3_tready  (stk_tready[3]),
    .pix4_tdata   (pix_tdata[4]),
    .pix4_tvalid  (pix_tvalid[4]),
    .pix4_tuser   (pix_tuser[4]),
    .pix4_tlast   (pix_tlast[4]),
    .pix4_tready  (pix_tready[4]),
    .stk4_tdata   (stk_tdata[4]),
    .stk4_tvalid  (stk_tvalid[4]),
    .stk4_tuser   (stk_tuser[4]),
    .stk4_tlast   (stk_tlast[4]),
    .stk4_tready  (stk_tready[4]),
    .pix5_tdata   (pix_tdata[5]),
    .pix5_tvalid  (pix_tvalid[5]),
    .pix5_tuser   (pix_tuser[5]),
    .pix5_tlast   (pix_tlast[5]),
    .pix5_tready  (pix_tready[5]),
    .stk5_tdata   (stk_tdata[5]),
    .stk5_tvalid  (stk_tvalid[5]),
    .stk5_tuser   (stk_tuser[5]),
    .stk5_tlast   (stk_tlast[5]),
    .stk5_tready  (stk_tready[5]),
    .pix6_tdata   (pix_tdata[6]),
    .pix6_tvalid  (pix_tvalid[6]),
    .pix6_tuser   (pix_tuser[6]),
    .pix6_tlast   (pix_tlast[6]),
    .pix6_tready  (pix_tready[6]),
    .stk6_tdata   (stk_tdata[6]),
    .stk6_tvalid  (stk_tvalid[6]),
    .stk6_tuser   (stk_tuser[6]),
    .stk6_tlast   (stk_tlast[6]),
    .stk6_tready  (stk_tready[6]),
    .pix7_tdata   (pix_tdata[7]),
    .pix7_tvalid  (pix_tvalid[7]),
    .pix7_tuser   (pix_tuser[7]),
    .pix7_tlast   (pix_tlast[7]),
    .pix7_tready  (pix_tready[7]),
    .stk7_tdata   (stk_tdata[7]),
    .stk7_tvalid  (stk_tvalid[7]),
    .stk7_tuser   (stk_tuser[7]),
    .stk7_tlast   (stk_tlast[7]),
    .stk7_tready  (stk_tready[7]),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state
  string       run;
  int          errors;
  longint      cycle;
  int          pix_count [LANES];
  int          source_count [LANES];
  int          stk_count [LANES];
  logic [31:0] config_word [MAX_STACKS];
  int          stacks;
  logic [31:0] regs_expected [5];
  logic [31:0] ctrl_value;
  logic [31:0] gain_value;
  logic [31:0] minscore_value;
  logic        keep_ready;
  logic        keep_ready_run;
  logic        expect_idle;
  int          core_low;
  int          core_high;
  logic        core_reset_seen;
  realtime     last_clk_rise;
  longint      lane0_start [MAX_STACKS];
  int          lane0_starts;
  int          refused_cycles;

  // lane drivers and monitors
  logic [7:0]  source_enable;
  int          stop_stack [LANES];
  int          source_accepted [LANES];
  int          source_stacks [LANES];
  int          source_planes [LANES];
  int          source_plane_beats [LANES];
  logic [7:0]  source_done;
  int          source_errors [LANES];
  logic [7:0]  sink_armed;
  logic        hold_off;
  logic [7:0]  random_ready;
  int          sink_received [LANES];
  int          sink_ignored [LANES];
  logic [7:0]  sink_done;
  int          sink_mismatches [LANES];
  int          sink_errors [LANES];
  int          apb_errors;
  int          tap_errors;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    tfs_tb_source #(.LANE(i), .DEPTH(SOURCE_DEPTH)) u_source (
      .clk         (clk),
      .enable      (source_enable[i]),
      .count       (source_count[i]),
      .stop_stack  (stop_stack[i]),
      .tdata       (pix_tdata[i]),
      .tvalid      (pix_tvalid[i]),
      .tuser       (pix_tuser[i]),
      .tlast       (pix_tlast[i]),
      .tready      (pix_tready[i]),
      .accepted    (source_accepted[i]),
      .stacks      (source_stacks[i]),
      .planes      (source_planes[i]),
      .plane_beats (source_plane_beats[i]),
      .done        (source_done[i]),
      .errors      (source_errors[i])
    );

    tfs_tb_sink #(.LANE(i), .DEPTH(SINK_DEPTH)) u_sink (
      .clk          (clk),
      .rst_n        (rst_n),
      .count        (stk_count[i]),
      .armed        (sink_armed[i]),
      .hold_off     (hold_off),
      .random_ready (random_ready[i]),
      .tdata        (stk_tdata[i]),
      .tvalid       (stk_tvalid[i]),
      .tuser        (stk_tuser[i]),
      .tlast        (stk_tlast[i]),
      .tready       (stk_tready[i]),
      .received     (sink_received[i]),
      .ignored      (sink_ignored[i]),
      .done         (sink_done[i]),
      .mismatches   (sink_mismatches[i]),
      .errors       (sink_errors[i])
    );
  end

  tfs_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr),
    .irq     (irq),
    .errors  (apb_errors)
  );

  tfs_tb_tap #(.HALF_PERIOD(TCK_PERIOD / 2.0)) u_tap (
    .tck_enable (tck_enable),
    .trst_n     (trst_n),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .errors     (tap_errors)
  );

  // core clock, split to the picosecond
  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(1.3);
    forever begin
      #(5.0);
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 24)
      $display("error: %s (%t)", text, $realtime);
  endtask

  // the time step runs on after $finish, so the caller is held here
  task automatic abort(input string text);
    $display("error: %s", text);
    $display("BENCH FAIL: %s", text);
    $finish;
    forever
      #(1000.0);
  endtask

  task automatic wait_clk(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // core-side checks
  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle <= cycle + 1;
    if (rst_n) begin
      core_high = core_high + 1;
      core_low = 0;
    end else begin
      core_low = core_low + 1;
      core_high = 0;
    end

    if (!rst_n) begin
      core_reset_seen = 1'b1;
      if (pix_tready != '0)
        fail($sformatf("pix_tready %b at a clk edge %0d cycles into the core reset", pix_tready, core_low));
      if (stk_tvalid != '0)
        fail($sformatf("stk_tvalid %b at a clk edge %0d cycles into the core reset", stk_tvalid, core_low));
    end
    if (core_reset_seen && core_high >= 1 && core_high <= SHADOW_LEAST && pix_tready != '0)
      fail($sformatf("pix_tready %b %0d cycles after rst_n rose, before any copy can have reached the shadow", pix_tready, core_high));
    if (core_reset_seen && core_high >= 1 && core_high <= 256 && stk_tvalid != '0)
      fail($sformatf("stk_tvalid %b %0d cycles after rst_n rose", stk_tvalid, core_high));
    if (expect_idle && pix_tready != '0)
      fail($sformatf("pix_tready %b while no configuration can be loaded or the memory BIST mode is set", pix_tready));
    if (keep_ready && pix_tready != '1)
      fail($sformatf("pix_tready %b fell in normal traffic", pix_tready));

    for (int i = 0; i < LANES; i++)
      if (pix_tvalid[i] && !pix_tready[i] && rst_n)
        refused_cycles = refused_cycles + 1;

    if (pix_tvalid[0] && pix_tready[0] && pix_tuser[0][0] && pix_tuser[0][3:1] == 3'd0 && lane0_starts < MAX_STACKS) begin
      lane0_start[lane0_starts] = cycle;
      lane0_starts = lane0_starts + 1;
    end
  end

  // rst_n asserts asynchronously, so only changes while it is high count
  always @(pix_tready or stk_tvalid)
    if (core_reset_seen && rst_n && $realtime != last_clk_rise)
      fail("pix_tready or stk_tvalid changed away from a rising clk edge");

  // the pin itself gates pix_tready and stk_tvalid, so they are low before the next clk edge
  always @(negedge rst_n) begin
    #(DRIVE / 2.0);
    if (!rst_n && pix_tready != '0)
      fail($sformatf("pix_tready %b after rst_n fell, before any clk edge", pix_tready));
    if (!rst_n && stk_tvalid != '0)
      fail($sformatf("stk_tvalid %b after rst_n fell, before any clk edge", stk_tvalid));
  end

  always @(pix_tready or stk_tvalid)
    if (core_reset_seen && !rst_n && (pix_tready != '0 || stk_tvalid != '0))
      fail($sformatf("pix_tready %b or stk_tvalid %b rose while rst_n is low", pix_tready, stk_tvalid));

  // case files
  function automatic logic readable(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  task automatic load_cases();
    string       folder;
    logic [31:0] counts [16];

    folder = {"tests/cases/", run, "/"};
    foreach (counts[n])
      counts[n] = '1;
    foreach (config_word[n])
      config_word[n] = '1;
    foreach (regs_expected[n])
      regs_expected[n] = '1;

    if (!readable({folder, "count.hex"}))
      abort({"cannot read ", folder, "count.hex"});
    if (!readable({folder, "config.hex"}))
      abort({"cannot read ", folder, "config.hex"});
    if (!readable({folder, "regs.hex"}))
      abort({"cannot read ", folder, "regs.hex"});
    $readmemh({folder, "count.hex"}, counts);
    $readmemh({folder, "config.hex"}, config_word);
    $readmemh({folder, "regs.hex"}, regs_expected);

    for (int i = 0; i < LANES; i++) begin
      if (counts[i] == '1 || counts[LANES + i] == '1)
        abort({folder, "count.hex has fewer than 16 lines"});
      pix_count[i] = int'(counts[i]);
      source_count[i] = pix_count[i];
      stk_count[i] = int'(counts[LANES + i]);
      if (pix_count[i] > SOURCE_DEPTH || stk_count[i] > SINK_DEPTH)
        abort($sformatf("lane %0d has more beats than the bench holds", i));
    end
    stacks = 0;
    while (stacks < MAX_STACKS && config_word[stacks] != '1)
      stacks = stacks + 1;
    if (stacks == 0)
      abort({folder, "config.hex is empty"});
    if (regs_expected[4] == '1)
      abort({folder, "regs.hex has fewer than 5 lines"});
  endtask

  task automatic watchdog();
    longint limit;
    limit = 40000;
    for (int i = 0; i < LANES; i++)
      if (4 * pix_count[i] + 40000 > limit)
        limit = 4 * pix_count[i] + 40000;
    if (run == "tap")
      limit = limit + 40000;
    #(limit * period_ns);
    $display("error: watchdog timed out after %0d cycles", cycle);
    for (int i = 0; i < LANES; i++)
      $display("lane %0d: %0d of %0d beats taken, %0d of %0d stack beats seen", i,
               source_accepted[i], pix_count[i], sink_received[i], stk_count[i]);
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  // apb access
  function automatic string register_name(input logic [11:0] address);
    case (address & 12'hFFC)
      ID:       return "ID";
      CTRL:     return "CTRL";
      GAIN:     return "GAIN";
      MINSCORE: return "MINSCORE";
      STATUS:   return "STATUS";
      SHIFT_X:  return "SHIFT_X";
      SHIFT_Y:  return "SHIFT_Y";
      MAG_STEP: return "MAG_STEP";
      FITS:     return "FITS";
      default:  return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    u_apb.transfer(1'b0, address, '0, 1'b0, data, error, waits);
    if (error)
      fail({"pslverr on a read of ", register_name(address)});
    if (waits != 0)
      fail($sformatf("%0d wait states on a read of %s", waits, register_name(address)));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    u_apb.transfer(1'b1, address, data, 1'b0, unused, error, waits);
    if (error)
      fail({"pslverr on a write of ", register_name(address)});
    if (waits != 0)
      fail($sformatf("%0d wait states on a write of %s", waits, register_name(address)));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string when);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h %s", register_name(address), data, value, mask, when));
  endtask

  task automatic apb_unmapped(input logic [11:0] address, input logic write);
    logic [31:0] data;
    logic        error;
    int          waits;
    string       kind;
    kind = write ? "write" : "read";
    u_apb.transfer(write, address, $urandom, 1'b0, data, error, waits);
    if (!error)
      fail($sformatf("no pslverr on a %s of unmapped 0x%03h", kind, address));
    if (!write && data != '0)
      fail($sformatf("unmapped 0x%03h reads 0x%08h", address, data));
    if (waits != 0)
      fail($sformatf("%0d wait states at unmapped 0x%03h", waits, address));
  endtask

  task automatic check_irq(input logic expected, input string when);
    wait_pclk(3);
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b %s", irq, expected, when));
  endtask

  // presetn rises between pclk edges and a read of ID starts with it
  task automatic release_apb_reset();
    logic [31:0] data;
    logic        error;
    int          waits;
    @(posedge pclk);
    #(3.0);
    presetn = 1'b1;
    u_apb.transfer(1'b0, ID, '0, 1'b1, data, error, waits);
    if (error || data != ID_VALUE)
      fail($sformatf("first read after presetn rose gave 0x%08h, pslverr %b", data, error));
    if (waits > 4)
      fail($sformatf("first read after presetn rose waited %0d cycles", waits));
    ctrl_value = CTRL_RESET;
    gain_value = GAIN_RESET;
    minscore_value = MINSCORE_RESET;
  endtask

  task automatic pulse_apb_reset(input int length = 6);
    @(posedge pclk);
    #(2.0);
    presetn = 1'b0;
    wait_pclk(length);
    release_apb_reset();
  endtask

  // configuration
  task automatic apply_config(input int stack, output int writes);
    logic [31:0] ctrl_next;
    logic [31:0] gain_next;
    logic [31:0] minscore_next;

    ctrl_next = {ctrl_value[31:1], config_word[stack][17]};
    gain_next = {23'd0, config_word[stack][16:8]};
    minscore_next = {24'd0, config_word[stack][7:0]};
    writes = 0;
    if (ctrl_next != ctrl_value) begin
      apb_write(CTRL, ctrl_next);
      ctrl_value = ctrl_next;
      writes = writes + 1;
    end
    if (gain_next != (gain_value > GAIN_RESET ? GAIN_RESET : gain_value)) begin
      apb_write(GAIN, gain_next);
      gain_value = gain_next;
      writes = writes + 1;
    end
    if (minscore_next != minscore_value) begin
      apb_write(MINSCORE, minscore_next);
      minscore_value = minscore_next;
      writes = writes + 1;
    end
  endtask

  // a gain above 256 acts as 256, so the expected stacks stay as they are
  task automatic oversized_gain();
    apb_write(GAIN, 32'h1FF);
    gain_value = 32'h1FF;
    apb_expect(GAIN, 32'h1FF, 32'h1FF, "after writing 0x1FF during traffic");
  endtask

  task automatic check_config(input string when);
    apb_expect(CTRL, 32'h3, ctrl_value, when);
    apb_expect(GAIN, 32'h1FF, gain_value, when);
    apb_expect(MINSCORE, 32'hFF, minscore_value, when);
  endtask

  task automatic check_copy_done(input string when);
    logic [31:0] data;
    wait_pclk(2 * COPY_LIMIT);
    apb_read(STATUS, data);
    if (data[16])
      fail($sformatf("configuration copy still in progress %s (STATUS 0x%08h)", when, data));
    if (!data[17])
      fail($sformatf("core shadow not loaded %s (STATUS 0x%08h)", when, data));
  endtask

  task automatic wait_lanes_ready(input string when);
    int count;
    count = 0;
    while (pix_tready != '1 && count < READY_LIMIT) begin
      @(posedge clk);
      count = count + 1;
    end
    if (pix_tready != '1)
      fail($sformatf("pix_tready %b still %0d cycles after %s", pix_tready, READY_LIMIT, when));
    else
      $display("lanes ready %0d cycles after %s", count, when);
  endtask

  function automatic int least_started();
    int least;
    least = source_stacks[0];
    for (int i = 1; i < LANES; i++)
      if (source_stacks[i] < least)
        least = source_stacks[i];
    return least;
  endfunction

  // tap access
  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;
    u_tap.shift(1'b1, 4, 128'(code), captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b, not ..01", captured[3:0]));
  endtask

  task automatic tap_check_bypass(input string when);
    logic [127:0] pattern;
    logic [127:0] shifted;
    pattern = 128'($urandom);
    u_tap.shift(1'b0, 16, pattern, shifted);
    if (shifted[0] != 1'b0 || shifted[15:1] != pattern[14:0])
      fail($sformatf("a 1-bit bypass register should return %h for %h, got %h %s",
                     {pattern[14:0], 1'b0}, pattern[15:0], shifted[15:0], when));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [127:0] pattern;
    logic [127:0] shifted;
    pattern = 128'($urandom);
    u_tap.shift(1'b0, 40, pattern, shifted);
    if (shifted[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s", shifted[31:0], when));
    else if (shifted[39:32] != pattern[7:0])
      fail({"the IDCODE register is not 32 bits long ", when});
  endtask

  task automatic mbist_control(input logic start, input logic mode);
    logic [127:0] unused;
    tap_instruction(MBIST_CTRL);
    u_tap.shift(1'b0, 2, 128'({start, mode}), unused);
  endtask

  // bit 0 alone, for polling
  task automatic mbist_done(output logic done);
    logic [127:0] shifted;
    u_tap.shift(1'b0, 1, '0, shifted);
    done = shifted[0];
  endtask

  task automatic mbist_status(output logic done, output logic [87:0] failing);
    logic [127:0] pattern;
    logic [127:0] shifted;
    pattern = 128'(8'($urandom));
    u_tap.shift(1'b0, MBIST_LENGTH + 8, pattern, shifted);
    if (shifted[MBIST_LENGTH +: 8] != pattern[7:0])
      fail("the MBIST_STAT register is not 89 bits long");
    done = shifted[0];
    failing = shifted[MBIST_LENGTH - 1:1];
  endtask

  task automatic tap_reset_stopped(input string when);
    tck_enable = 1'b0;
    #(50.0);
    trst_n = 1'b0;
    #(50.0);
    trst_n = 1'b1;
    #(20.0);
    tck_enable = 1'b1;
    tap_expect_idcode(when);
  endtask

  // the update writes the expected value, so a failing capture still leaves the register as expected
  task automatic mbist_expect_control(input logic [1:0] expected, input string when);
    logic [127:0] captured;
    tap_instruction(MBIST_CTRL);
    u_tap.shift(1'b0, 2, 128'(expected), captured);
    if (captured[1:0] != expected)
      fail($sformatf("MBIST_CTRL captured bist_start %b bist_mode %b, expected %b %b %s",
                     captured[1], captured[0], expected[1], expected[0], when));
  endtask

  // with trst_n high since power-up, only Test-Logic-Reset entered by tms clears the MBIST
  // control register, and the lanes must then run as after any core reset
  task automatic tap_power_up();
    tck_enable = 1'b1;
    u_tap.reset_by_tms(6);
    wait_lanes_ready("rst_n rose and Test-Logic-Reset by tms at power-up");
    tap_expect_idcode("in the first access after Test-Logic-Reset by tms at power-up");
    mbist_expect_control(2'b00, "after Test-Logic-Reset by tms at power-up");
  endtask

  task automatic tap_reset_by_tms_in_bist_mode();
    mbist_control(1'b0, 1'b1);
    wait_clk(64);
    expect_idle = 1'b1;
    wait_clk(64);
    expect_idle = 1'b0;
    u_tap.reset_by_tms(6);
    wait_lanes_ready("Test-Logic-Reset by tms with bist_mode set");
    mbist_expect_control(2'b00, "after Test-Logic-Reset by tms with bist_mode set");
  endtask

  // instance path of a lane's macro, numbered as its BIST flag
  function automatic string macro_unit(input int lane, input int macro);
    if (macro < 8)
      return $sformatf("u_lane%0d.u_stackbuf.g_bank[%0d].", lane, macro);
    else if (macro < 10)
      return $sformatf("u_lane%0d.u_staging.g_bank[%0d].", lane, macro - 8);
    else
      return $sformatf("u_lane%0d.u_decimator.u_store.", lane);
  endfunction

  // one march with bist_mode set and cleared around it, flagging exactly the expected macros
  task automatic march(input logic [87:0] expected, input string when);
    logic        done;
    logic [87:0] failing;
    realtime     started;
    realtime     earliest;
    realtime     latest;

    mbist_control(1'b0, 1'b1);
    wait_clk(64);
    expect_idle = 1'b1;
    mbist_control(1'b1, 1'b1);
    started = u_tap.updated_at;
    earliest = started + MARCH_CYCLES * period_ns + 2.0 * TCK_PERIOD;
    latest = started + BIST_LIMIT * period_ns + 3.0 * TCK_PERIOD;
    tap_instruction(MBIST_STAT);
    mbist_done(done);
    if (done)
      fail({"memory BIST done at once after its start", when});

    // a poll that starts at a falling tck edge captures two and a half periods later, so the
    // first poll is timed to capture at the last rising edge before the earliest time
    @(negedge tck);
    while ($realtime + 3.5 * TCK_PERIOD <= earliest)
      @(negedge tck);
    while (!done && u_tap.captured_at < latest) begin
      mbist_done(done);
      if (done && u_tap.captured_at <= earliest)
        fail($sformatf("memory BIST done at a capture %0.0f cycles after its start, before %0d accesses can have run%s",
                       (u_tap.captured_at - started) / period_ns, MARCH_CYCLES, when));
    end
    if (!done) begin
      fail($sformatf("memory BIST not done %0.0f cycles after its start%s", (u_tap.captured_at - started) / period_ns, when));
    end else begin
      $display("memory BIST done at a capture %0.0f cycles after its start%s", (u_tap.captured_at - started) / period_ns, when);
      mbist_status(done, failing);
      for (int flag = 0; flag < 88; flag++)
        if (failing[flag] && !expected[flag])
          fail($sformatf("memory BIST fails lane %0d macro %0d%s", flag / 11, flag % 11, when));
        else if (!failing[flag] && expected[flag])
          fail($sformatf("memory BIST passes lane %0d macro %0d%s", flag / 11, flag % 11, when));
    end
    mbist_control(1'b0, 1'b1);
    tap_instruction(MBIST_STAT);
    mbist_done(done);
    if (!done)
      fail({"memory BIST done did not hold after bist_start fell", when});
    expect_idle = 1'b0;
    mbist_control(1'b0, 1'b0);
    wait_lanes_ready({"bist_mode cleared", when});
    tap_instruction(MBIST_STAT);
    mbist_done(done);
    if (done)
      fail({"memory BIST done held after bist_mode cleared", when});
  endtask

  // start of every run
  task automatic startup(input logic sources_now, input logic core_first);
    if (run != "tap")
      fork
        begin
          #(40.0);
          trst_n = 1'b1;
          tap_expect_idcode("in the first access after trst_n rose");
          if (run == "resets")
            tap_instruction(BYPASS);
        end
      join_none
    wait_clk(40);

    if (core_first) begin
      // the lanes must stay idle while presetn holds the registers, since no copy can reach the shadow
      @(posedge clk);
      #(DRIVE);
      source_enable = {LANES{sources_now}};
      @(posedge clk);
      #(DRIVE);
      rst_n = 1'b1;
      expect_idle = 1'b1;
      wait_clk(400);
      expect_idle = 1'b0;
      release_apb_reset();
      wait_lanes_ready("presetn rose");
    end else begin
      release_apb_reset();
      if (run == "apb")
        register_checks();
      begin
        int writes;
        apply_config(0, writes);
      end
      wait_pclk(COPY_LIMIT);
      @(posedge clk);
      #(DRIVE);
      source_enable = {LANES{sources_now}};
      @(posedge clk);
      #(DRIVE);
      rst_n = 1'b1;
      if (run == "tap")
        tap_power_up();
      else
        wait_lanes_ready("rst_n rose");
    end
    check_copy_done("after start-up");
    check_config("after start-up");
  endtask

  // register map before traffic, with the core still in reset
  task automatic register_checks();
    apb_expect(ID, '1, ID_VALUE, "");
    apb_expect(12'h001, '1, ID_VALUE, "at byte address 0x001");
    apb_expect(12'h003, '1, ID_VALUE, "at byte address 0x003");
    apb_expect(CTRL, 32'h3, CTRL_RESET, "after reset");
    apb_expect(GAIN, 32'h1FF, GAIN_RESET, "after reset");
    apb_expect(MINSCORE, 32'hFF, MINSCORE_RESET, "after reset");
    apb_expect(STATUS, 32'hFFFF, 32'h0, "after reset");
    apb_expect(SHIFT_X, '1, '0, "after reset");
    apb_expect(SHIFT_Y, '1, '0, "after reset");
    apb_expect(MAG_STEP, '1, '0, "after reset");
    apb_expect(FITS, '1, '0, "after reset");

    // unmapped addresses
    apb_unmapped(12'h024, 1'b0);
    apb_unmapped(12'h040, 1'b0);
    apb_unmapped(12'h3FC, 1'b0);
    apb_unmapped(12'h800, 1'b0);
    apb_unmapped(12'hFFC, 1'b0);

    // read and write of each field
    apb_write(GAIN, 32'h1FF);
    apb_expect(GAIN, 32'h1FF, 32'h1FF, "after writing 0x1FF");
    apb_write(GAIN, 32'h000);
    apb_expect(GAIN, 32'h1FF, 32'h000, "after writing 0");
    apb_write(GAIN, 32'h0AB);
    apb_expect(GAIN, 32'h1FF, 32'h0AB, "after writing 0x0AB");
    apb_write(MINSCORE, 32'hFF);
    apb_expect(MINSCORE, 32'hFF, 32'hFF, "after writing 0xFF");
    apb_write(MINSCORE, 32'h00);
    apb_expect(MINSCORE, 32'hFF, 32'h00, "after writing 0");
    apb_write(MINSCORE, 32'h5A);
    apb_expect(MINSCORE, 32'hFF, 32'h5A, "after writing 0x5A");
    apb_write(CTRL, 32'h2);
    apb_expect(CTRL, 32'h3, 32'h2, "after writing 2");
    apb_write(CTRL, 32'h0);
    apb_expect(CTRL, 32'h3, 32'h0, "after writing 0");
    apb_write(CTRL, 32'h3);
    apb_expect(CTRL, 32'h3, 32'h3, "after writing 3");

    // writes that must change nothing
    apb_unmapped(12'h024, 1'b1);
    apb_unmapped(12'hFFC, 1'b1);
    begin
      logic [31:0] unused;
      logic        error;
      int          waits;
      u_apb.transfer(1'b1, ID, 32'hFFFF_FFFF, 1'b0, unused, error, waits);
      u_apb.transfer(1'b1, FITS, 32'hFFFF_FFFF, 1'b0, unused, error, waits);
    end
    apb_expect(ID, '1, ID_VALUE, "after a write to it");
    apb_expect(FITS, '1, '0, "after a write to it");
    apb_expect(GAIN, 32'h1FF, 32'h0AB, "after unmapped writes");
    apb_expect(MINSCORE, 32'hFF, 32'h5A, "after unmapped writes");
    apb_expect(CTRL, 32'h3, 32'h3, "after unmapped writes");
    apb_write(STATUS, '1);
    apb_expect(STATUS, 32'hFFFF, 32'h0, "after writing ones");
    check_irq(1'b0, "with no status bit set");

    apb_write(CTRL, CTRL_RESET);
    apb_write(GAIN, GAIN_RESET);
    apb_write(MINSCORE, MINSCORE_RESET);
  endtask

  // register access in stack 0, rewriting the values in force so that no stack sees a change
  task automatic apb_traffic_checks();
    logic [31:0] data;

    apb_expect(ID, '1, ID_VALUE, "during traffic");
    apb_write(CTRL, ctrl_value);
    apb_write(GAIN, gain_value);
    apb_write(MINSCORE, minscore_value);
    check_config("after rewriting them during traffic");
    apb_unmapped(12'h024, 1'b0);
    apb_unmapped(12'h024, 1'b1);
    apb_unmapped(12'hA00, 1'b1);
    check_config("after unmapped writes during traffic");
    apb_read(STATUS, data);
    apb_write(CTRL, ctrl_value | 32'h2);
    check_irq(data[15:0] != '0, "with the interrupt enabled");
    apb_write(CTRL, ctrl_value);
    check_irq(1'b0, "with the interrupt disabled");
    check_copy_done("during traffic");
  endtask

  // held sources are let go one edge before the release, so that every lane has a beat on offer in the first cycle
  task automatic pulse_core_reset(input int length);
    keep_ready = 1'b0;
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    repeat (length - 1)
      @(posedge clk);
    #(DRIVE);
    for (int i = 0; i < LANES; i++)
      stop_stack[i] = MAX_STACKS;
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    sink_armed = '1;
    @(posedge clk);
    if (pix_tvalid != '1)
      fail($sformatf("the bench offered no beat in the first cycle after rst_n rose (pix_tvalid %b)", pix_tvalid));
    wait_lanes_ready("the rst_n pulse");
    keep_ready = keep_ready_run;
  endtask

  // presetn clears the read-back registers, and the copy that follows its release must fill them
  // again while the sources are paused and no fit can start one
  task automatic readback_across_apb_reset(input int planes);
    logic [11:0] readback [4];
    logic [31:0] held [4];
    logic [31:0] fits;
    logic [31:0] data;
    int          polls;

    readback = '{FITS, SHIFT_X, SHIFT_Y, MAG_STEP};
    foreach (source_count[i])
      source_count[i] = planes * PLANE_BEATS;
    for (int i = 0; i < LANES; i++)
      while (source_accepted[i] < planes * PLANE_BEATS)
        @(posedge clk);

    // the last plane's fit
    polls = 0;
    apb_read(FITS, fits);
    while (fits < planes && polls < FIT_SETTLE / 10) begin
      wait_pclk(4);
      apb_read(FITS, fits);
      polls = polls + 1;
    end
    if (fits != planes)
      fail($sformatf("FITS reads %0d with the sources paused after %0d planes", fits, planes));
    foreach (readback[n])
      apb_read(readback[n], held[n]);
    apb_expect(FITS, '1, held[0], "a second time with the sources paused");

    pulse_apb_reset(5);
    wait_pclk(2 * READBACK_LIMIT);
    foreach (readback[n]) begin
      apb_read(readback[n], data);
      if (data != held[n])
        fail($sformatf("%s reads 0x%08h %0d pclk cycles after presetn rose, 0x%08h before presetn (FITS %0d)",
                       register_name(readback[n]), data, 2 * READBACK_LIMIT, held[n], held[0]));
    end
    $display("read-back across presetn at fit %0d: SHIFT_X 0x%08h SHIFT_Y 0x%08h MAG_STEP 0x%08h",
             held[0], held[1], held[2], held[3]);
  endtask

  // core reset at beat 100 of stack 1 plane 5 of lane 0, with the sources running on
  task automatic resets_core();
    logic [31:0] status_before;
    while (source_planes[0] < RESET_PLANE + 1)
      @(posedge clk);
    apb_read(STATUS, status_before);
    while (!(source_planes[0] == RESET_PLANE + 1 && source_plane_beats[0] >= RESET_BEAT + 1))
      @(posedge clk);
    pulse_core_reset(20);
    apb_expect(ID, '1, ID_VALUE, "after the rst_n pulse");
    check_config("after the rst_n pulse");
    apb_expect(STATUS, 32'hFFFF, status_before, "after the rst_n pulse");
    tap_check_bypass("after the rst_n pulse");
  endtask

  task automatic resets_tap();
    tap_check_bypass("before the trst_n pulse");
    tap_reset_stopped("after a trst_n pulse with TCK stopped");
    tap_instruction(BYPASS);
    check_config("after the trst_n pulse");
  endtask

  task automatic resets_apb();
    pulse_apb_reset();
    apb_expect(CTRL, 32'h3, CTRL_RESET, "after the presetn pulse");
    apb_expect(GAIN, 32'h1FF, GAIN_RESET, "after the presetn pulse");
    apb_expect(MINSCORE, 32'hFF, MINSCORE_RESET, "after the presetn pulse");
    apb_expect(STATUS, 32'hFFFF, 32'h0, "after the presetn pulse");
    tap_check_bypass("after the presetn pulse");
  endtask

  // lanes 0 to 6 are held at their stack 1 while lane 7 starts it, so that the reset falls between them
  task automatic realign_core();
    while (source_stacks[7] < 2)
      @(posedge clk);
    pulse_core_reset(20);
  endtask

  task automatic stall_egress();
    while (sink_received[0] < STALL_BEAT)
      @(posedge clk);
    #(DRIVE);
    hold_off = 1'b1;
    wait_clk(STALL_CYCLES);
    #(DRIVE);
    hold_off = 1'b0;
  endtask

  // a line register whose line number survived the reset must still be loaded again
  task automatic cut_first_stack();
    foreach (stop_stack[i])
      stop_stack[i] = 1;
    @(posedge clk);
    #(DRIVE);
    source_enable = '1;
    while (source_accepted[0] < CUT_BEATS)
      @(posedge clk);
    wait_clk(CUT_DELAY);
    for (int i = 0; i < LANES; i++)
      if (source_accepted[i] != CUT_BEATS)
        fail($sformatf("lane %0d took %0d beats of the cut stack, not %0d", i, source_accepted[i], CUT_BEATS));
    pulse_core_reset(20);
  endtask

  // status, W1C and irq once traffic has ended
  task automatic status_checks(input logic [15:0] bits);
    logic [15:0] lowest;

    check_irq(1'b0, "with the interrupt disabled");
    apb_write(CTRL, ctrl_value | 32'h2);
    ctrl_value = ctrl_value | 32'h2;
    check_irq(bits != '0, "with the interrupt enabled");
    apb_write(STATUS, '0);
    apb_expect(STATUS, 32'hFFFF, 32'(bits), "after writing zeros");

    if (bits != '0) begin
      lowest = bits & -bits;
      apb_write(STATUS, 32'(lowest));
      bits = bits & ~lowest;
      apb_expect(STATUS, 32'hFFFF, 32'(bits), $sformatf("after writing 0x%04h", lowest));
      check_irq(bits != '0, "after a partial clear");
    end

    if (bits != '0 && run == "errors") begin
      pulse_apb_reset();
      check_irq(1'b0, "after the presetn pulse");
      apb_expect(STATUS, 32'hFFFF, 32'h0, "after the presetn pulse");
      apb_expect(CTRL, 32'h3, CTRL_RESET, "after the presetn pulse");
    end else begin
      apb_write(STATUS, 32'h3_FFFF);
      apb_expect(STATUS, 32'h2_FFFF, 32'h2_0000, "after writing ones");
      check_irq(1'b0, "after clearing every bit");
      ctrl_value = ctrl_value & ~32'h2;
      apb_write(CTRL, ctrl_value);
    end
  endtask

  task automatic final_checks();
    logic [31:0] data;

    apb_expect(SHIFT_X, '1, regs_expected[0], "at the end");
    apb_expect(SHIFT_Y, '1, regs_expected[1], "at the end");
    apb_expect(MAG_STEP, '1, regs_expected[2], "at the end");
    apb_expect(FITS, '1, regs_expected[3], "at the end");
    apb_read(STATUS, data);
    if (data[15:0] != regs_expected[4][15:0])
      fail($sformatf("STATUS[15:0] reads 0x%04h at the end, expected 0x%04h", data[15:0], regs_expected[4][15:0]));
    status_checks(data[15:0]);
  endtask

  task automatic wait_traffic_done();
    while (source_done != '1 || sink_done != '1)
      @(posedge clk);
    wait_clk(256);
  endtask

  task automatic traffic_run();
    logic core_first;

    core_first = config_word[0][17:0] == {1'b1, 9'h100, 8'h01} && run != "apb";
    keep_ready_run = run == "workload" || run == "drift" || run == "sweep" || run == "apb" || run == "resets";
    if (run == "stall")
      random_ready[7] = 1'b1;
    if (run == "realign")
      for (int i = 0; i < LANES - 1; i++)
        stop_stack[i] = 1;
    if (run == "resets" || run == "realign")
      sink_armed = '0;
    if (run == "apb")
      foreach (source_count[i])
        source_count[i] = PAUSE_PLANES * PLANE_BEATS;

    startup(1'b1, core_first);
    keep_ready = keep_ready_run;
    fork
      if (run == "stall")
        stall_egress();
      if (run == "resets")
        resets_core();
      if (run == "realign")
        realign_core();
    join_none

    for (int stack = 1; stack < stacks; stack++) begin
      int writes;
      while (least_started() < stack)
        @(posedge clk);
      wait_clk(FIT_SETTLE);
      if (run == "apb" && stack == 1)
        apb_traffic_checks();
      if (run == "apb" && stack == 2) begin
        readback_across_apb_reset(PAUSE_PLANES);
        readback_across_apb_reset(PAUSE_PLANES + 1);
        foreach (source_count[i])
          source_count[i] = pix_count[i];
      end
      if (run == "stall" && stack == 1)
        oversized_gain();
      if (run == "resets" && stack == 4)
        resets_tap();
      if (run == "resets" && stack == 5)
        resets_apb();
      apply_config(stack, writes);
      if (writes != 0) begin
        $display("stack %0d configuration written: CTRL 0x%0h GAIN 0x%0h MINSCORE 0x%0h", stack, ctrl_value, gain_value, minscore_value);
        check_copy_done($sformatf("after the writes for stack %0d", stack));
        for (int i = 0; i < LANES; i++)
          if (source_stacks[i] > stack)
            fail($sformatf("the configuration of stack %0d was loaded after lane %0d had started it", stack, i));
        check_config($sformatf("for stack %0d", stack));
      end
    end

    wait_traffic_done();
    if (run == "stall")
      $display("a beat was refused in %0d lane cycles", refused_cycles);
    if (run == "resets" || run == "realign")
      for (int i = 0; i < LANES; i++)
        $display("lane %0d: %0d stack beats before the core reset left unchecked", i, sink_ignored[i]);
    if (run == "workload") begin
      longint span;
      if (lane0_starts < 5)
        fail("fewer than five stack starts at lane 0");
      span = lane0_start[4] - lane0_start[1];
      if (span % 24 == 0)
        $display("FIGURE cycles_per_plane %0d", span / 24);
      else
        $display("FIGURE cycles_per_plane %0.3f", real'(span) / 24.0);
      $display("FIGURE macs 20");
    end
    final_checks();
  endtask

  // tap, memory BIST, then a stack cut after plane 3 and one stack afterwards
  task automatic tap_run();
    logic [127:0] captured;
    logic [3:0]   others [4];
    logic         done;
    logic [87:0]  failing;
    logic [87:0]  faulty;

    startup(1'b0, 1'b0);

    // instruction register of four bits
    u_tap.shift(1'b1, 8, {120'd0, BYPASS, 4'b0110}, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b, not ..01", captured[3:0]));
    if (captured[7:4] != 4'b0110)
      fail("the instruction register is not 4 bits long");
    tap_check_bypass("with BYPASS");
    u_tap.reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by tms");

    others = '{EXTEST, SAMPLE, 4'b0101, 4'b1110};
    foreach (others[n]) begin
      tap_instruction(others[n]);
      tap_check_bypass($sformatf("with instruction %b", others[n]));
    end
    tap_instruction(IDCODE);
    tap_expect_idcode("with IDCODE loaded");

    // Pause-IR and Pause-DR in mid-shift
    u_tap.shift(1'b1, 8, {120'd0, BYPASS, 4'b1001}, captured, 3);
    if (captured[1:0] != 2'b01 || captured[7:4] != 4'b1001)
      fail($sformatf("instruction shift through Pause-IR returned %b", captured[7:0]));
    tap_check_bypass("after a shift through Pause-IR");
    tap_instruction(IDCODE);
    begin
      logic [127:0] pattern;
      pattern = 128'($urandom);
      u_tap.shift(1'b0, 40, pattern, captured, 13);
      if (captured[31:0] != IDCODE_VALUE || captured[39:32] != pattern[7:0])
        fail($sformatf("IDCODE shift through Pause-DR returned %h", captured[39:0]));
    end
    u_tap.capture_only();
    tap_expect_idcode("after a capture with no shift");

    // full march
    tap_instruction(MBIST_STAT);
    mbist_status(done, failing);
    if (done || failing != '0)
      fail("memory BIST flags set before any start");
    march('0, "");

    // coupling faults that only a descending element finds, where the macros' models can take them
    if (memory_faults::has(macro_unit(7, 4)) && memory_faults::has(macro_unit(0, 10))) begin
      memory_faults::plant(macro_unit(7, 4), 100, 50);
      memory_faults::plant(macro_unit(0, 10), 121, 6);
      faulty = '0;
      faulty[11 * 7 + 4] = 1'b1;
      faulty[11 * 0 + 10] = 1'b1;
      march(faulty, " with coupling faults in lane 7 macro 4 and lane 0 macro 10");
      if (memory_faults::planted != 2)
        fail($sformatf("%0d macro models took a coupling fault, not 2", memory_faults::planted));
      memory_faults::clear();
    end else
      $display("march with coupling faults not run: %0d macro models take planted faults, not those of lane 7 macro 4 and lane 0 macro 10",
        memory_faults::models);

    // trst_n stops a running BIST
    mbist_control(1'b0, 1'b1);
    wait_clk(64);
    expect_idle = 1'b1;
    mbist_control(1'b1, 1'b1);
    wait_clk(200);
    expect_idle = 1'b0;
    tap_reset_stopped("after trst_n with TCK stopped during the memory BIST");
    wait_lanes_ready("trst_n during the memory BIST");
    tap_instruction(MBIST_STAT);
    mbist_done(done);
    if (done)
      fail("memory BIST done after trst_n stopped it");
    check_copy_done("after the memory BIST");
    check_config("after the memory BIST");

    // Test-Logic-Reset by tms clears bist_mode as trst_n does
    tap_reset_by_tms_in_bist_mode();

    cut_first_stack();
    keep_ready = 1'b1;
    wait_traffic_done();
    final_checks();
  endtask

  task automatic finish_run();
    int total;
    total = errors + apb_errors + tap_errors;
    for (int i = 0; i < LANES; i++) begin
      total = total + source_errors[i] + sink_errors[i];
      if (sink_mismatches[i] != 0)
        $display("lane %0d: %0d of %0d stack beats differ", i, sink_mismatches[i], stk_count[i]);
    end
    $display("%0d cycles, %0d errors", cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run))
      run = "";

    // the tap run powers up with trst_n high and TCK stopped, so that only Test-Logic-Reset
    // entered by tms can bring the TAP out of its power-up state
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = run == "tap";
    tck_enable = run != "tap";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    ctrl_value = CTRL_RESET;
    gain_value = GAIN_RESET;
    minscore_value = MINSCORE_RESET;
    keep_ready = 1'b0;
    keep_ready_run = 1'b0;
    expect_idle = 1'b0;
    core_low = 0;
    core_high = 0;
    core_reset_seen = 1'b0;
    last_clk_rise = 0;
    lane0_starts = 0;
    refused_cycles = 0;
    source_enable = '0;
    sink_armed = '1;
    hold_off = 1'b0;
    random_ready = '0;
    foreach (stop_stack[i])
      stop_stack[i] = MAX_STACKS;
    foreach (pix_count[i])
      pix_count[i] = 0;
    foreach (source_count[i])
      source_count[i] = 0;
    foreach (stk_count[i])
      stk_count[i] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    load_cases();
    fork
      watchdog();
    join_none

    case (run)
      "workload", "drift", "sweep", "late", "errors", "stall", "resets", "apb", "realign", "ties",
      "rounding":
        traffic_run();
      "tap":
        tap_run();
      default:
        abort({"no run named '", run, "'"});
    endcase
    finish_run();
  end

endmodule
