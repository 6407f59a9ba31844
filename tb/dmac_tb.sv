// Self-checking testbench of dmac_top that replays the generated cases.
`timescale 1ns/1ps

module dmac_tb;

  // OPERATIONS
  localparam int OP_BEAT = 8'h00;
  localparam int OP_IDLE = 8'h01;
  localparam int OP_RESET = 8'h02;
  localparam int OP_WAIT_RESET = 8'h03;
  localparam int OP_WAIT_RESET_START = 8'h04;
  localparam int OP_SEGMENT = 8'h05;
  localparam int OP_RESYNC = 8'h06;
  localparam int OP_HOLD_OUT = 8'h07;
  localparam int OP_RANDOM_OUT = 8'h08;
  localparam int OP_MARK = 8'h09;
  localparam int OP_END = 8'h0A;
  localparam int OP_TEST_MODE = 8'h0B;

  localparam int STIMULUS_WORDS = 16384;
  localparam int EXPECTED_WORDS = 48 * 1024;
  localparam int READOUT_BEATS = 1024;
  localparam int ISP_OFFSET_PS = 137;  // odd phase against the core clock
  localparam int CLEAR_CYCLES = 128;
  localparam int RESYNC_CYCLES = 600;
  localparam int QUIET_CYCLES = 300;
  localparam int END_CYCLES = 1000;
  localparam int STALL_CYCLES = 100000;

  // Edges after a reset pin falls by which the ready and valid outputs are
  // low. In test mode the pins bypass the two synchronizer stages.
  localparam int RESET_EDGES = 4;
  localparam int TEST_RESET_EDGES = 2;

  // PORTS
  logic        clk = 1'b0;
  logic        isp_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        isp_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic [0:0]  s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = 12'd0;
  wire  [11:0] scan_out;

  dmac_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .isp_clk       (isp_clk),
    .isp_rst_n     (isp_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE FILES
  logic [103:0] stimulus [0:STIMULUS_WORDS-1];
  logic [63:0]  expected [0:EXPECTED_WORDS-1];
  logic [31:0]  counts [0:7];
  logic [31:0]  case_period [0:0];  // core period of the case set, in ps

  string  test_name = "";
  int     seed = 1;
  real    period_ns = 0.909;
  int     core_period_ps = 909;
  int     core_high_ps = 454;
  int     stimulus_count = 0;
  int     expected_count = 0;
  longint window_updates = 0;
  int     minimum_figure = 0;
  int     figure_kind = 0;
  int     limit_us = 100;
  int     power_up_ns = 20;
  int     isp_period_ps = 1818;
  int     isp_high_ps = 909;
  bit     loaded = 1'b0;
  bit     finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // A pin edge that falls on a clock edge is a race in simulation, so it is moved 7 ps away.
  function automatic longint clear_of_edges(input longint at);
    longint moved = at;
    for (int tries = 0; tries < 8; tries++) begin
      longint core_phase = moved % core_period_ps;
      longint isp_phase = (moved + isp_period_ps - ISP_OFFSET_PS) % isp_period_ps;
      longint rise_phase = core_period_ps - core_high_ps;
      if (core_phase < 4 || core_phase > core_period_ps - 4 || (core_phase > rise_phase - 4 && core_phase < rise_phase + 4)
          || isp_phase < 4 || isp_phase > isp_period_ps - 4 || (isp_phase > isp_high_ps - 4 && isp_phase < isp_high_ps + 4))
        moved += 7;
    end
    return moved;
  endfunction

  // SET-UP
  initial begin
    string folder;
    string cases;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = core_period_ps / 2;
    void'($urandom(seed));
    // A core clock other than 909 ps reads the cases written for its period.
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/eco/source/tests/cases";
    folder = {cases, "/", test_name, "/"};
    for (int i = 0; i < 8; i++)
      counts[i] = 32'd0;
    $readmemh({folder, "counts.hex"}, counts);
    case_period[0] = 32'd0;
    $readmemh({folder, "core_period.hex"}, case_period);
    stimulus_count = counts[0];
    expected_count = counts[1];
    window_updates = counts[2];
    minimum_figure = counts[3];
    figure_kind = counts[4];
    limit_us = counts[5];
    power_up_ns = counts[6];
    if (counts[7] != 0)
      isp_period_ps = counts[7];
    isp_high_ps = isp_period_ps / 2;
    if (test_name == "" || stimulus_count == 0 || stimulus_count > STIMULUS_WORDS
        || expected_count * READOUT_BEATS > EXPECTED_WORDS) begin
      fail($sformatf("no usable case for +test=%s", test_name));
    end else if (case_period[0] == 32'd0) begin
      fail($sformatf("the cases in %s record no core period", folder));
    end else if (case_period[0] != 32'(core_period_ps)) begin
      // A case set's time-outs and least figures hold at its own core period only.
      fail($sformatf("cases written for a core period of %0d ps, run at %0d ps", case_period[0], core_period_ps));
    end else begin
      $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
      if (expected_count > 0)
        $readmemh({folder, "expected.hex"}, expected, 0, expected_count * READOUT_BEATS - 1);
      $display("run %s: %0d operations, %0d readouts, clk %0d ps, isp_clk %0d ps", test_name, stimulus_count,
               expected_count, core_period_ps, isp_period_ps);
      loaded = 1'b1;
    end
  end

  // CLOCKS
  initial begin
    wait (loaded);
    forever begin
      #(real'(core_period_ps - core_high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    #(real'(ISP_OFFSET_PS) / 1000.0);
    forever begin
      isp_clk = 1'b1;
      #(real'(isp_high_ps) / 1000.0);
      isp_clk = 1'b0;
      #(real'(isp_period_ps - isp_high_ps) / 1000.0);
    end
  end

  // RESETS
  int  reset_requests = 0;
  int  reset_starts = 0;
  int  reset_ends = 0;
  int  reset_which = 0;
  int  reset_delay = 0;
  int  reset_length_ps = 8000;
  int  reset_phase_ps = 300;
  bit  powered = 1'b0;

  initial begin
    longint at;
    wait (loaded);
    at = clear_of_edges(longint'(power_up_ns) * 1000);
    #(real'(at) / 1000.0);
    rst_n = 1'b1;
    isp_rst_n = 1'b1;
    powered = 1'b1;
    forever begin
      wait (reset_requests != reset_starts);
      repeat (reset_delay) @(posedge clk);
      at = clear_of_edges(now_ps() + reset_phase_ps);
      #(real'(at - now_ps()) / 1000.0);
      if (reset_which[0])
        rst_n = 1'b0;
      if (reset_which[1])
        isp_rst_n = 1'b0;
      reset_starts = reset_starts + 1;
      at = clear_of_edges(now_ps() + reset_length_ps);
      #(real'(at - now_ps()) / 1000.0);
      rst_n = 1'b1;
      isp_rst_n = 1'b1;
      reset_ends = reset_ends + 1;
    end
  end

  // INPUT DRIVER
  int          pc = 0;
  bit          offering = 1'b0;
  logic [63:0] beat_data = 64'd0;
  bit          beat_user = 1'b0;
  bit          beat_last = 1'b0;
  int          gap_left = 0;
  bit          in_packet = 1'b0;
  bit          abandon = 1'b0;
  bit          keep_packet = 1'b0;  // source goes on with a cut packet
  longint      wait_until = -1;
  int          accepted = 0;
  bit          mark_start = 1'b0;
  bit          mark_end = 1'b0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      input_progress = 0;
  bit          discard = 1'b0;
  bit          segment_zero = 1'b0;
  int          segment_base = 0;
  int          hold_requests = 0;
  int          hold_cycles = 0;
  bit          hold_stall_expected = 1'b0;
  int          input_stalls = 0;
  int          ready_percent = 100;
  bit          ending = 1'b0;

  // monitor state read by the driver
  longint      core_cycle = 0;
  int          out_index = 0;
  int          out_beat = 0;
  int          discarded_groups = 0;
  longint      output_progress = 0;

  function automatic bit step();
    logic [103:0] word = stimulus[pc];
    int           op = int'(word[103:96]);
    logic [31:0]  arg = word[95:64];
    if (abandon && op != OP_BEAT)
      abandon = 1'b0;
    case (op)
      OP_BEAT: begin
        pc++;
        if (abandon) begin
          if (arg[1])
            abandon = 1'b0;
        end else begin
          beat_data = word[63:0];
          beat_user = arg[0];
          beat_last = arg[1];
          gap_left = int'(arg[15:8]);
          offering = 1'b1;
        end
        return 1'b1;
      end
      OP_IDLE: begin
        if (arg[31:16] != 16'hFFFF && out_index < int'(arg[31:16]))
          return 1'b0;
        if (wait_until < 0)
          wait_until = core_cycle + longint'(arg[15:0]);
        if (core_cycle < wait_until)
          return 1'b0;
        wait_until = -1;
        pc++;
        return 1'b1;
      end
      OP_RESET: begin
        reset_which = int'(arg[1:0]);
        reset_delay = int'(arg[15:8]);
        reset_length_ps = int'(arg[23:16]) * 1000;
        reset_phase_ps = int'(arg[31:24]) * 10;
        keep_packet = arg[2];
        reset_requests = reset_requests + 1;
        pc++;
        return 1'b1;
      end
      OP_WAIT_RESET: begin
        if (reset_ends != reset_requests)
          return 1'b0;
        pc++;
        return 1'b1;
      end
      OP_WAIT_RESET_START: begin
        if (reset_starts != reset_requests)
          return 1'b0;
        pc++;
        return 1'b1;
      end
      OP_SEGMENT: begin
        if (out_index < int'(arg[15:0]))
          return 1'b0;
        discard = 1'b1;
        segment_zero = 1'b0;
        segment_base = discarded_groups;
        pc++;
        return 1'b1;
      end
      OP_RESYNC: begin
        int groups;
        if (wait_until < 0)
          wait_until = core_cycle + RESYNC_CYCLES;
        if (core_cycle < wait_until || core_cycle - output_progress < QUIET_CYCLES)
          return 1'b0;
        wait_until = -1;
        groups = discarded_groups - segment_base;
        if (out_beat != 0)
          fail($sformatf("operation %0d: a readout stopped after %0d beats without a reset cutting it", pc, out_beat));
        else if (groups < int'(arg[7:0]) || groups > int'(arg[15:8]))
          fail($sformatf("operation %0d: %0d readouts around the reset, %0d to %0d allowed", pc, groups,
                         arg[7:0], arg[15:8]));
        discard = 1'b0;
        pc++;
        return 1'b1;
      end
      OP_HOLD_OUT: begin
        hold_cycles = int'(arg[15:0]);
        hold_stall_expected = arg[16];
        hold_requests = hold_requests + 1;
        pc++;
        return 1'b1;
      end
      OP_RANDOM_OUT: begin
        ready_percent = int'(arg[7:0]);
        pc++;
        return 1'b1;
      end
      OP_MARK: begin
        if (arg[0])
          mark_end = 1'b1;
        else
          mark_start = 1'b1;
        pc++;
        return 1'b1;
      end
      OP_TEST_MODE: begin
        test_mode <= arg[0];
        pc++;
        return 1'b1;
      end
      OP_END: begin
        if (out_index < expected_count)
          return 1'b0;
        ending = 1'b1;
        return 1'b0;
      end
      default: begin
        fail($sformatf("operation %0d has unknown code %0d", pc, op));
        return 1'b0;
      end
    endcase
  endfunction

  // A stream reset also resets the image signal processor, which drops the packet it was sending.
  // A reset with the keep bit stands for a source that sends the rest of it instead.
  always @(posedge isp_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
      in_packet = !s_axis_tlast;
      offering = 1'b0;
      input_progress = core_cycle;
      if (mark_start) begin
        window_start = core_cycle;
        mark_start = 1'b0;
      end
      if (mark_end) begin
        window_end = core_cycle;
        mark_end = 1'b0;
      end
    end
    if (s_axis_tvalid && !s_axis_tready)
      input_stalls++;
    if (!isp_rst_n) begin
      s_axis_tvalid <= 1'b0;
      if (in_packet && !keep_packet)
        abandon = 1'b1;
      in_packet = 1'b0;
    end else if (loaded && !finished) begin
      if (offering && abandon) begin
        offering = 1'b0;
        if (beat_last)
          abandon = 1'b0;
      end
      while (!offering && !ending && pc < stimulus_count && step())
        ;
      if (offering && gap_left > 0) begin
        gap_left--;
        s_axis_tvalid <= 1'b0;
      end else if (offering) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data;
        s_axis_tuser <= beat_user;
        s_axis_tlast <= beat_last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // INPUT READY RULES
  int     core_low_edges = 0;
  int     stream_low_edges = 0;
  int     stream_high_edges = 0;
  longint core_rise_ps = 0;

  always @(posedge rst_n)
    core_rise_ps = now_ps();

  always @(posedge isp_clk) begin
    int bound;
    bound = test_mode ? TEST_RESET_EDGES : RESET_EDGES;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    stream_low_edges = isp_rst_n ? 0 : stream_low_edges + 1;
    stream_high_edges = isp_rst_n ? stream_high_edges + 1 : 0;
    if (s_axis_tready === 1'b1 && !finished) begin
      if (core_low_edges > bound || stream_low_edges > bound)
        fail($sformatf("s_axis_tready high %0d isp_clk edges after a reset pin fell", 
                       core_low_edges > stream_low_edges ? core_low_edges - 1 : stream_low_edges - 1));
      else if (rst_n && core_low_edges == 0 && now_ps() - core_rise_ps < longint'(CLEAR_CYCLES) * core_period_ps
               && core_rise_ps > 0)
        fail($sformatf("s_axis_tready high %0d ps after rst_n rose, before the clear sequence can end",
                       now_ps() - core_rise_ps));
      else if (isp_rst_n && stream_high_edges < 3)
        fail("s_axis_tready high before the stream reset synchronizer released");
    end
    if (powered && stream_high_edges == 8 && core_low_edges == 0 && $isunknown(s_axis_tready))
      fail("s_axis_tready unknown after reset");
  end

  // OUTPUT MONITOR
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data = 64'd0;
  bit          previous_last = 1'b0;
  bit          core_fell = 1'b0;
  int          core_edges = 0;
  int          hold_served = 0;
  int          hold_left = 0;
  int          hold_stall_base = 0;
  int          mismatches = 0;

  always @(negedge rst_n)
    core_fell = 1'b1;

  always @(posedge clk) begin
    bit exempt;
    core_cycle++;
    exempt = core_fell || !rst_n;
    core_fell = 1'b0;
    core_edges = rst_n ? 0 : core_edges + 1;

    // transfers
    if (m_axis_tvalid === 1'b1 && m_axis_tready && rst_n && !finished) begin
      output_progress = core_cycle;
      if (m_axis_tlast !== (out_beat == READOUT_BEATS - 1))
        fail($sformatf("m_axis_tlast is %b on beat %0d of a readout", m_axis_tlast, out_beat));
      else if (!discard) begin
        if (out_index >= expected_count)
          fail($sformatf("output beat beyond the %0d expected readouts", expected_count));
        else if (m_axis_tdata !== expected[out_index * READOUT_BEATS + out_beat])
          fail($sformatf("readout %0d beat %0d (position %0d, tile %0d): expected %016h, seen %016h",
                         out_index, out_beat, out_beat / 4, out_beat % 4,
                         expected[out_index * READOUT_BEATS + out_beat], m_axis_tdata));
      end else if (segment_zero && m_axis_tdata != 64'd0) begin
        fail($sformatf("readout after a reset beat %0d: expected zero, seen %016h", out_beat, m_axis_tdata));
      end
      out_beat++;
      if (out_beat == READOUT_BEATS) begin
        out_beat = 0;
        if (discard)
          discarded_groups++;
        else
          out_index++;
      end
    end
    if (!rst_n)
      out_beat = 0;

    // held beats
    if (previous_valid && !previous_ready && !exempt && !finished
        && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
      fail("m_axis dropped or changed a beat before m_axis_tready");
    previous_valid = m_axis_tvalid === 1'b1;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;

    // reset bound
    if (core_edges > (test_mode ? TEST_RESET_EDGES : RESET_EDGES) && m_axis_tvalid !== 1'b0 && !finished)
      fail($sformatf("m_axis_tvalid not low %0d clk edges after rst_n fell", core_edges - 1));

    // ready pattern
    if (hold_requests != hold_served) begin
      hold_served = hold_requests;
      hold_left = hold_cycles;
      hold_stall_base = input_stalls;
    end
    if (hold_left > 0) begin
      hold_left--;
      m_axis_tready <= 1'b0;
      if (hold_left == 0) begin
        if (hold_stall_expected && input_stalls == hold_stall_base)
          fail("s_axis_tready stayed high while the output was held");
      end
    end else begin
      m_axis_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // RESULT
  initial begin
    longint ready_at;
    wait (loaded);
    wait (ending);
    ready_at = core_cycle + END_CYCLES;
    wait (core_cycle >= ready_at);
    if (!finished) begin
      if (discard)
        fail("the run ended inside a reset segment");
      else if (out_beat != 0)
        fail($sformatf("a readout stopped after %0d beats", out_beat));
      else if (figure_kind != 0 && (window_start < 0 || window_end <= window_start))
        fail("the measured window was not seen");
      else begin
        if (figure_kind != 0) begin
          longint cycles;
          longint figure;
          cycles = window_end - window_start;
          figure = window_updates * 1000 / cycles;
          $display("window of %0d updates in %0d cycles", window_updates, cycles);
          if (figure_kind == 1)
            $display("FIGURE deltas_per_kcycle %0d", figure);
          else if (figure_kind == 2)
            $display("FIGURE peak_deltas_per_kcycle %0d", figure);
          else
            $display("FIGURE conflict_deltas_per_kcycle %0d", figure);
          if (figure < minimum_figure)
            fail($sformatf("%0d updates per 1000 cycles, at least %0d required", figure, minimum_figure));
        end
        if (!finished) begin
          $display("%0d beats accepted, %0d readouts compared, %0d cycles", accepted, out_index, core_cycle);
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && loaded) begin
      if ($realtime > real'(limit_us) * 1000.0)
        fail($sformatf("watchdog: run longer than %0d us at operation %0d", limit_us, pc));
      else if (core_cycle - (input_progress > output_progress ? input_progress : output_progress) > STALL_CYCLES)
        fail($sformatf("watchdog: no transfer for %0d cycles at operation %0d", STALL_CYCLES, pc));
    end
  end

endmodule
