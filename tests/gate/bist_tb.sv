`timescale 1ns/1ps

module bist_tb;

`ifdef TOP
  localparam int FLAGS = 88;
  localparam string LEVEL = "top";
`else
  localparam int FLAGS = 11;
  localparam string LEVEL = "lane";
`endif
  localparam int LANES = 8;
  localparam int MACROS = 11;
  localparam int BIST_LIMIT = 2700;
  localparam int READY_LIMIT = 424;
  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime HALF_CLK = 0.4715;
  localparam realtime HALF_PCLK = 5.0;
  localparam realtime RESET_LOW = 200.0;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_0F3B;
  localparam int MBIST_LENGTH = 89;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b1;
  logic tck_enable = 1'b0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic tck;
  logic tms;
  logic tdi;
  wire  tdo;
  wire  bist_done;
  wire  [10:0] bist_fail;
  wire  [LANES-1:0] pix_tready;
  int   tap_errors;
  int   errors = 0;
  int   tap_checks = 0;
  longint cycle = 0;

  always #(HALF_CLK) clk = ~clk;
  always #(HALF_PCLK) pclk = ~pclk;
  always @(posedge clk) cycle <= cycle + 1;

`ifdef TOP
  tfs_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'h0), .pwdata(32'h0),
    .pix0_tvalid(1'b0), .pix1_tvalid(1'b0), .pix2_tvalid(1'b0), .pix3_tvalid(1'b0),
    .pix4_tvalid(1'b0), .pix5_tvalid(1'b0), .pix6_tvalid(1'b0), .pix7_tvalid(1'b0),
    .pix0_tdata(48'h0), .pix1_tdata(48'h0), .pix2_tdata(48'h0), .pix3_tdata(48'h0),
    .pix4_tdata(48'h0), .pix5_tdata(48'h0), .pix6_tdata(48'h0), .pix7_tdata(48'h0),
    .pix0_tuser(8'h0), .pix1_tuser(8'h0), .pix2_tuser(8'h0), .pix3_tuser(8'h0),
    .pix4_tuser(8'h0), .pix5_tuser(8'h0), .pix6_tuser(8'h0), .pix7_tuser(8'h0),
    .pix0_tlast(1'b0), .pix1_tlast(1'b0), .pix2_tlast(1'b0), .pix3_tlast(1'b0),
    .pix4_tlast(1'b0), .pix5_tlast(1'b0), .pix6_tlast(1'b0), .pix7_tlast(1'b0),
    .pix0_tready(pix_tready[0]), .pix1_tready(pix_tready[1]), .pix2_tready(pix_tready[2]),
    .pix3_tready(pix_tready[3]), .pix4_tready(pix_tready[4]), .pix5_tready(pix_tready[5]),
    .pix6_tready(pix_tready[6]), .pix7_tready(pix_tready[7]),
    .stk0_tready(1'b1), .stk1_tready(1'b1), .stk2_tready(1'b1), .stk3_tready(1'b1),
    .stk4_tready(1'b1), .stk5_tready(1'b1), .stk6_tready(1'b1), .stk7_tready(1'b1),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(34'h0)
  );

  // the lanes' own bist ports, to time the run in core cycles
  wire [LANES-1:0] lane_start = {dut.u_lane7.bist_start, dut.u_lane6.bist_start, dut.u_lane5.bist_start,
                                 dut.u_lane4.bist_start, dut.u_lane3.bist_start, dut.u_lane2.bist_start,
                                 dut.u_lane1.bist_start, dut.u_lane0.bist_start};
  wire [LANES-1:0] lane_done = {dut.u_lane7.bist_done, dut.u_lane6.bist_done, dut.u_lane5.bist_done,
                                dut.u_lane4.bist_done, dut.u_lane3.bist_done, dut.u_lane2.bist_done,
                                dut.u_lane1.bist_done, dut.u_lane0.bist_done};
`else
  tfs_lane dut (
    .clk(clk), .rst_n(rst_n),
    .pix_tdata(48'h0), .pix_tvalid(1'b0), .pix_tuser(8'h0), .pix_tlast(1'b0), .stk_tready(1'b1),
    .prm_valid(1'b0), .prm_plane(3'h0), .prm_dx(12'h0), .prm_dy(12'h0), .prm_mag(16'h0),
    .cfg_valid(1'b0), .cfg_resample(1'b0), .cfg_min_score(8'h0),
    .bist_mode(bist_mode), .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'h0)
  );

  wire [LANES-1:0] lane_start = {LANES{bist_start}};
  wire [LANES-1:0] lane_done = {LANES{bist_done}};
`endif

  tfs_tb_tap #(.HALF_PERIOD(10.0), .PHASE(4.7)) u_tap (
    .tck_enable(tck_enable), .trst_n(trst_n), .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo),
    .errors(tap_errors)
  );

  task automatic fail(input string text);
    errors++;
    $display("error: %s (%0t)", text, $time);
  endtask

  // core cycles from the start at every lane's port to done at every lane's port
  longint started = -1;
  longint finished = -1;

  always @(posedge clk) begin
    if (started < 0 && lane_start == '1)
      started <= cycle;
    if (started >= 0 && finished < 0 && lane_done == '1)
      finished <= cycle;
  end

  // tap access
  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;
    u_tap.shift(1'b1, 4, 128'(code), captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, not ..01", captured[3:0]));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [127:0] pattern;
    logic [127:0] shifted;
    pattern = 128'($urandom);
    u_tap.shift(1'b0, 40, pattern, shifted);
    if (shifted[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s", shifted[31:0], when));
    else if (shifted[39:32] !== pattern[7:0])
      fail({"the IDCODE register is not 32 bits long ", when});
    else begin
      tap_checks++;
      $display("tap: IDCODE %h %s", shifted[31:0], when);
    end
  endtask

  // the update writes the expected value back
  task automatic tap_expect_control(input logic [1:0] expected, input string when);
    logic [127:0] shifted;
    tap_instruction(MBIST_CTRL);
    u_tap.shift(1'b0, 2, 128'(expected), shifted);
    if (shifted[1:0] !== expected)
      fail($sformatf("MBIST_CTRL captured bist_start %b bist_mode %b, expected %b %b %s", shifted[1], shifted[0],
                     expected[1], expected[0], when));
    else begin
      tap_checks++;
      $display("tap: MBIST_CTRL %b %s", shifted[1:0], when);
    end
  endtask

  task automatic expect_lanes_ready(input string when);
    int count;
    count = 0;
    while (pix_tready !== '1 && count < READY_LIMIT) begin
      @(posedge clk);
      count++;
    end
    if (pix_tready !== '1)
      fail($sformatf("pix_tready %b still %0d core cycles %s", pix_tready, READY_LIMIT, when));
    else begin
      tap_checks++;
      $display("tap: every lane ready %0d core cycles %s", count, when);
    end
  endtask

  task automatic tap_expect_bypass(input string when);
    logic [127:0] pattern;
    logic [127:0] shifted;
    pattern = 128'($urandom);
    u_tap.shift(1'b0, 16, pattern, shifted);
    if (shifted[0] !== 1'b0 || shifted[15:1] !== pattern[14:0])
      fail($sformatf("bypass returned %h for %h %s", shifted[15:0], pattern[15:0], when));
    else begin
      tap_checks++;
      $display("tap: one-bit bypass %s", when);
    end
  endtask

  // with trst_n high since power-up, only Test-Logic-Reset entered by tms clears the MBIST control
  // register, and the lanes run once it is clear
  task automatic tap_power_up();
    tck_enable = 1'b1;
    u_tap.reset_by_tms(6);
    expect_lanes_ready("after Test-Logic-Reset by tms at power-up");
    tap_expect_idcode("after Test-Logic-Reset by tms at power-up");
    tap_expect_control(2'b00, "after Test-Logic-Reset by tms at power-up");
  endtask

  task automatic tap_reset_in_bist_mode();
    logic [127:0] unused;
    int           running;
    tap_instruction(MBIST_CTRL);
    u_tap.shift(1'b0, 2, 128'(2'b01), unused);
    repeat (64) @(posedge clk);
    running = 0;
    repeat (64) begin
      @(posedge clk);
      if (pix_tready !== '0)
        running++;
    end
    if (running != 0)
      fail($sformatf("pix_tready high in %0d of 64 core cycles with bist_mode set", running));
    u_tap.reset_by_tms(6);
    expect_lanes_ready("after Test-Logic-Reset by tms with bist_mode set");
    tap_expect_control(2'b00, "after Test-Logic-Reset by tms with bist_mode set");
  endtask

  task automatic run_tap();
    tap_instruction(BYPASS);
    tap_expect_bypass("with BYPASS");
    tap_instruction(4'b0110);
    tap_expect_bypass("with an unused code");
    tap_instruction(IDCODE);
    tap_expect_idcode("with IDCODE loaded");

    // a reset with tck stopped
    tap_instruction(BYPASS);
    tck_enable = 1'b0;
    #(50.0);
    trst_n = 1'b0;
    #(50.0);
    trst_n = 1'b1;
    #(20.0);
    tck_enable = 1'b1;
    tap_expect_idcode("after trst_n with tck stopped");
  endtask

  // a run again clears bist_start first, so that a start held through a core reset starts it anew
  task automatic run_bist_tap(output logic done, output logic [FLAGS-1:0] failing, input logic again = 1'b0);
    logic [127:0] pattern;
    logic [127:0] shifted;
    logic [127:0] unused;
    realtime      limit;

    tap_instruction(MBIST_CTRL);
    if (again)
      u_tap.shift(1'b0, 2, 128'(2'b01), unused);
    u_tap.shift(1'b0, 2, 128'(2'b11), unused);
    tap_instruction(MBIST_STAT);
    limit = $realtime + 3.0 * BIST_LIMIT * 2.0 * HALF_CLK + 2000.0;
    done = 1'b0;
    while (!done && $realtime < limit) begin
      u_tap.shift(1'b0, 1, '0, shifted);
      done = shifted[0] === 1'b1;
    end
    pattern = 128'(8'($urandom));
    u_tap.shift(1'b0, MBIST_LENGTH + 8, pattern, shifted);
    if (shifted[MBIST_LENGTH +: 8] !== pattern[7:0])
      fail("the MBIST_STAT register is not 89 bits long");
    done = shifted[0];
    failing = shifted[MBIST_LENGTH - 1:1];
  endtask

  // rst_n falls 0 to 39 ns after the edge into Select-DR-Scan, so before the capture two edges later,
  // while done still crosses the TAP's synchroniser and the core clears the flags
  task automatic reset_sweep(input logic [FLAGS-1:0] wanted, output int offsets);
    logic [127:0]     shifted;
    logic             done;
    logic [FLAGS-1:0] failing;
    realtime          selected;

    offsets = 0;
    for (int offset = 0; offset < 40; offset += 3) begin
      @(negedge tck);
      fork
        u_tap.shift(1'b0, MBIST_LENGTH, '0, shifted);
        begin
          @(posedge tck);
          selected = $realtime;
          #(1.0 * offset);
          rst_n = 1'b0;
        end
      join
      if (u_tap.captured_at != selected + 2.0 * TCK_PERIOD)
        fail($sformatf("MBIST_STAT captured %0.1f ns after Select-DR-Scan", u_tap.captured_at - selected));
      done = shifted[0];
      failing = shifted[MBIST_LENGTH - 1:1];
      if (done === 1'b1 && failing !== wanted)
        fail($sformatf("MBIST_STAT reads done 1 with fail flags %h, that run's are %h, rst_n falling %0d ns after Select-DR-Scan",
                       failing, wanted, offset));
      else if (done !== 1'b1 && done !== 1'b0)
        fail($sformatf("MBIST_STAT reads done %b, rst_n falling %0d ns after Select-DR-Scan", done, offset));
      else
        $display("bist: rst_n %2d ns after Select-DR-Scan, MBIST_STAT done %b fail flags %h", offset, done, failing);
      offsets++;

      #(5.0);
      rst_n = 1'b1;
      if (offset + 3 < 40) begin
        repeat (64) @(posedge clk);
        run_bist_tap(done, failing, 1'b1);
        if (done !== 1'b1 || failing !== wanted)
          fail($sformatf("after a core reset the memory BIST ends with done %b fail flags %h, expected %h", done, failing,
                         wanted));
      end
    end
  endtask

`ifdef TOP
  // rising tck edges and the core's done, for the phase of one against the other
  realtime tck_rose = 0.0;
  realtime core_done_rose = 0.0;

  always @(posedge tck)
    tck_rose = $realtime;

  // the core's done rising, or a negative time once twice the run's limit has passed
  task automatic wait_core_done(output realtime done_at);
    core_done_rose = -1.0;
    fork
      begin
        @(posedge dut.bist_done_all);
        core_done_rose = $realtime;
      end
      #(2.0 * BIST_LIMIT * 2.0 * HALF_CLK + 1000.0);
    join_any
    disable fork;
    done_at = core_done_rose;
    if (done_at < 0.0)
      fail("the memory BIST did not end after the release of rst_n");
  endtask

  // The core's done rises a few ns after a rising tck edge, and rst_n falls 0 to 39 ns after it, so
  // that the core clears done and the flags while done crosses the TAP's synchroniser. The DR scan
  // starts at the falling tck edge after done, or at done itself while tck is low, so that
  // Select-DR-Scan is the first rising edge after done and the capture the third.
  task automatic done_sweep(input logic [FLAGS-1:0] wanted, output int polls);
    int               phases [4] = '{3, 7, 13, 17};
    logic [127:0]     shifted;
    logic             done;
    logic [FLAGS-1:0] failing;
    realtime          released;
    realtime          done_at;
    realtime          release_to_done;
    realtime          aimed;
    realtime          last_edge;
    realtime          reached;

    polls = 0;

    // The release time to done is measured once from a release on a falling clk edge. Done then
    // lands within half a core period of the time aimed at, wherever a release falls against clk.
    rst_n = 1'b0;
    #(RESET_LOW);
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    wait_core_done(done_at);
    if (done_at < 0.0)
      return;
    release_to_done = done_at - released;
    $display("bist: the core's done rises %0.3f ns after the release of rst_n", release_to_done);
    $display("FIGURE bist_release_to_done_ns %0.3f", release_to_done);

    foreach (phases[p]) begin
      for (int delta = 0; delta < 40; delta += 3) begin
        // a restart with bist_mode and bist_start held, timed against a tck edge well past the fall
        rst_n = 1'b0;
        @(posedge tck);
        aimed = $realtime + TCK_PERIOD * $ceil((RESET_LOW + release_to_done - phases[p]) / TCK_PERIOD);
        #(aimed + phases[p] - release_to_done - $realtime);
        rst_n = 1'b1;
        wait_core_done(done_at);
        if (done_at < 0.0)
          return;
        last_edge = tck_rose;
        reached = done_at - last_edge;
        if (last_edge > aimed + 0.01 || last_edge < aimed - 0.01)
          fail($sformatf("the core's done rose %0.3f ns after a rising TCK edge %0.1f ns from the one aimed at",
                         reached, last_edge - aimed));

        fork
          u_tap.shift(1'b0, MBIST_LENGTH, '0, shifted);
          begin
            #(1.0 * delta);
            rst_n = 1'b0;
          end
        join
        if (u_tap.captured_at > last_edge + 3.0 * TCK_PERIOD + 0.01 || u_tap.captured_at < last_edge + 3.0 * TCK_PERIOD - 0.01)
          fail($sformatf("MBIST_STAT captured %0.1f ns after the last rising TCK edge before done",
                         u_tap.captured_at - last_edge));
        done = shifted[0];
        failing = shifted[MBIST_LENGTH - 1:1];
        if ($isunknown(shifted[MBIST_LENGTH - 1:0]))
          fail($sformatf("MBIST_STAT reads done %b with fail flags %h, done %0.2f ns after a rising TCK edge, rst_n falling %0d ns after done",
                         done, failing, reached, delta));
        else if (done === 1'b1 && failing !== wanted)
          fail($sformatf("MBIST_STAT reads done 1 with fail flags %h, that run's are %h, done %0.2f ns after a rising TCK edge, rst_n falling %0d ns after done",
                         failing, wanted, reached, delta));
        else
          $display("bist: done %5.2f ns after a rising TCK edge, rst_n %2d ns after done, MBIST_STAT done %b fail flags %h",
                   reached, delta, done, failing);
        polls++;

        // the run ends again before the next poll
        rst_n = 1'b1;
        wait_core_done(done_at);
        if (done_at < 0.0)
          return;
      end
    end
  endtask
`endif

  task automatic run_bist_ports(output logic done, output logic [FLAGS-1:0] failing);
    repeat (8) @(negedge clk);
    bist_mode = 1'b1;
    repeat (8) @(negedge clk);
    bist_start = 1'b1;
    for (int n = 0; n < 2 * BIST_LIMIT && bist_done !== 1'b1; n++)
      @(negedge clk);
    repeat (2) @(negedge clk);
    done = bist_done;
    failing = FLAGS'(bist_fail);
  endtask

  initial begin
    int expected;
    logic done;
    logic [FLAGS-1:0] failing;
    logic [FLAGS-1:0] wanted;
    int offsets;
    int polls;

    offsets = 0;
    polls = 0;
    if (!$value$plusargs("expect_fail=%d", expected))
      expected = -1;
    wanted = '0;
    if (expected >= 0)
      wanted[expected] = 1'b1;

    // resets, trst_n with a falling edge for the tap's asynchronous reset, except for the tap
    // alone, which powers up with trst_n high
    #(10.0);
    if (!$test$plusargs("tap_only"))
      trst_n = 1'b0;
    #(90.0);
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (600) @(posedge clk);

`ifdef TOP
    if ($test$plusargs("tap_only")) begin
      tap_power_up();
      run_tap();
      tap_reset_in_bist_mode();
      if (tap_errors != 0)
        fail($sformatf("%0d tap protocol errors", tap_errors));
      $display("FIGURE tap_checks %0d", tap_checks);
      if (errors == 0)
        $display("PASS tap-sim: IDCODE, BYPASS, trst_n with tck stopped and Test-Logic-Reset by tms clearing MBIST_CTRL, tdo moving only on falling tck");
      else
        $display("FAIL tap-sim: %0d errors", errors);
      $finish;
    end
    tck_enable = 1'b1;
    tap_expect_idcode("after trst_n");
    run_tap();
    run_bist_tap(done, failing);
`else
    run_bist_ports(done, failing);
`endif

    if (started < 0 || finished < 0)
      fail("the lanes never finished the memory BIST");
    else if (finished - started > BIST_LIMIT)
      fail($sformatf("the memory BIST took %0d core cycles", finished - started));
    if (done !== 1'b1)
      fail("done is not set");
    if (failing !== wanted)
      fail($sformatf("fail flags %h, expected %h", failing, wanted));
    for (int flag = 0; flag < FLAGS; flag++)
      if (failing[flag] !== 1'b0)
        $display("bist: fail flag of lane %0d macro %0d", FLAGS > MACROS ? flag / MACROS : 0, flag % MACROS);

`ifdef TOP
    if ($test$plusargs("reset_sweep"))
      reset_sweep(wanted, offsets);
    if ($test$plusargs("done_sweep"))
      done_sweep(wanted, polls);
`endif
    if (tap_errors != 0)
      fail($sformatf("%0d tap protocol errors", tap_errors));

    $display("FIGURE bist_%s_core_cycles %0d", LEVEL, finished - started);
    $display("FIGURE bist_%s_fail_flags %0d", LEVEL, $countones(failing));
    if (errors == 0 && polls > 0)
      $display("PASS bist-sim %s: done in %0d core cycles, fail flags %h as planted, and never done with others in %0d polls with rst_n falling 0 to 39 ns after done",
               LEVEL, finished - started, failing, polls);
    else if (errors == 0 && offsets > 0)
      $display("PASS bist-sim %s: done in %0d core cycles, fail flags %h as planted, and never done with others in %0d core resets before a capture",
               LEVEL, finished - started, failing, offsets);
    else if (errors == 0 && expected >= 0)
      $display("PASS bist-sim %s: done in %0d core cycles, fail flags %h as planted", LEVEL, finished - started,
               failing);
    else if (errors == 0)
      $display("PASS bist-sim %s: done in %0d core cycles, no fail flag", LEVEL, finished - started);
    else if (polls > 0)
      $display("FAIL bist-sim %s: %0d errors in %0d polls with rst_n falling 0 to 39 ns after done", LEVEL, errors, polls);
    else
      $display("FAIL bist-sim %s: %0d errors", LEVEL, errors);
    $finish;
  end

endmodule
