// Self-checking testbench of mersey_nsd, which plays the case in tests/cases/<test>/
`timescale 1ns / 1ps

module mersey_nsd_tb;

  localparam real DRIVE_NS = 1.0;
  localparam real PCLK_HALF_NS = 12.5;
  localparam int DECISION_SPAN = 12;
  localparam int APB_CYCLES_MAX = 6;
  localparam int FFT_DEPTH = 16384;
  localparam int CHAN_DEPTH = 4096;
  localparam int LLR_DEPTH = 16384;
  localparam int APB_DEPTH = 1024;
  localparam int PULSE_DEPTH = 64;
  localparam int STALL_DEPTH = 16;
  localparam int SYMBOL_DEPTH = 256;

  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABANDON = 4;
  localparam int MODE_CHOOSE = 1;
  localparam int MODE_FOLLOW = 2;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic [8:0]  fft_index = '0;
  logic [63:0] fft_data = '0;
  logic        chan_valid = 1'b0;
  logic [8:0]  chan_index = '0;
  logic [95:0] chan_data = '0;
  logic        chan_ready;
  logic        llr_valid;
  logic [8:0]  llr_index;
  logic        llr_last;
  logic [23:0] llr_data;
  logic        llr_ready = 1'b1;
  logic        impulse_flag;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mersey_nsd dut (
    .clk, .rst_n,
    .fft_valid, .fft_index, .fft_data,
    .chan_valid, .chan_index, .chan_data, .chan_ready,
    .llr_valid, .llr_index, .llr_last, .llr_data, .llr_ready,
    .impulse_flag,
    .pclk, .presetn, .paddr, .psel, .penable, .pwrite, .pwdata, .prdata, .pready, .pslverr,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  // case records
  logic [143:0] fft_mem [FFT_DEPTH];
  logic [191:0] chan_mem [CHAN_DEPTH];
  logic [159:0] llr_mem [LLR_DEPTH];
  logic [287:0] apb_mem [APB_DEPTH];
  logic [127:0] pulse_mem [PULSE_DEPTH];
  logic [95:0]  stall_mem [STALL_DEPTH];
  logic [31:0]  param_mem [16];

  string test_name = "workload";
  real   period_ns = 12.5;
  int    stall_cycles = 382;
  int    fft_count = 0, chan_count = 0, llr_count = 0, apb_count = 0, pulse_count = 0, stall_count = 0;
  int    end_cycle = 0, watchdog = 0, release_cycle = 10;
  int    ready_from = 0, ready_to = 0, ready_high = 256;
  bit    figures = 1'b0;
  real   pclk_phase_ns = 7.3;
  bit    config_done = 1'b0;
  bit    failed = 1'b0;
  bit    passed = 1'b0;
  int unsigned prng_state = 32'h1;

  // core-side state
  int unsigned cycle = 0;
  int since_release = 0;
  bit seen_high = 1'b0;
  int reset_number = 0;

  int fft_pointer = 0;
  logic next_fft_valid = 1'b0;
  logic [8:0] next_fft_index = '0;
  logic [63:0] next_fft_data = '0;
  bit next_decided = 1'b0, decided = 1'b0;
  bit next_decision = 1'b0, decision = 1'b0;
  int next_symbol = 0, symbol = 0;

  int chan_pointer = 0;
  bit chan_offered = 1'b0;
  bit chan_waiting = 1'b0;
  int chan_extra = 0;
  bit chan_moved = 1'b0;
  logic next_chan_valid = 1'b0;
  logic [8:0] next_chan_index = '0;
  logic [95:0] next_chan_data = '0;

  int llr_pointer = 0;
  int stall_pointer = 0;
  int stall_left = 0;
  logic next_llr_ready = 1'b1;
  bit holding = 1'b0;
  logic [8:0] held_index;
  logic held_last;
  logic [23:0] held_data;
  bit choice [512];

  bit flag_expected = 1'b0;
  bit flag_pending = 1'b0;
  bit flag_new = 1'b0;
  bit flag_seen = 1'b0;
  int flag_edge = 0;
  int flag_symbol = 0;

  int carrier_edge [SYMBOL_DEPTH];
  int first_edge [SYMBOL_DEPTH];
  int word_count [SYMBOL_DEPTH];
  bit ready_dropped [SYMBOL_DEPTH];
  real worst_spacing = 0.0;
  int decided_count = 0;
  int old_channel = 0, new_channel = 0;
  real traffic_from_ns = -1.0, traffic_to_ns = 0.0;

  task automatic fail(string what);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("run %s, cycle %0d: %s", test_name, cycle, what);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic string case_file(string name);
    return {"tests/cases/", test_name, "/", name};
  endfunction

  // configuration
  initial begin : configure
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 382;
    foreach (param_mem[index]) param_mem[index] = '1;
    foreach (word_count[index]) begin
      word_count[index] = 0;
      first_edge[index] = 0;
      carrier_edge[index] = 0;
      ready_dropped[index] = 1'b0;
    end
    foreach (choice[index]) choice[index] = 1'b0;
    $readmemh(case_file("run.hex"), param_mem);
    if (param_mem[15] !== 32'hFFFF_FFFF || param_mem[0] === 32'hFFFF_FFFF)
      fail($sformatf("case file %s is missing or malformed", case_file("run.hex")));
    else begin
      fft_count = param_mem[0];
      chan_count = param_mem[1];
      llr_count = param_mem[2];
      apb_count = param_mem[3];
      pulse_count = param_mem[4];
      stall_count = param_mem[5];
      end_cycle = param_mem[6];
      watchdog = param_mem[7];
      pclk_phase_ns = param_mem[8] / 1000.0;
      ready_from = param_mem[9];
      ready_to = param_mem[10];
      ready_high = param_mem[11];
      prng_state = param_mem[12] * 32'h9E3779B9 + 1;
      figures = param_mem[13][0];
      release_cycle = param_mem[14];
      if (fft_count > FFT_DEPTH || chan_count > CHAN_DEPTH || llr_count > LLR_DEPTH
          || apb_count > APB_DEPTH || pulse_count > PULSE_DEPTH || stall_count > STALL_DEPTH
          || end_cycle <= 0)
        fail("case parameters out of range");
      // a missing file only warns, so the last record of each must have been read
      if (fft_count > 0) begin
        fft_mem[fft_count - 1] = '1;
        $readmemh(case_file("fft.hex"), fft_mem, 0, fft_count - 1);
        if (fft_mem[fft_count - 1] === '1) fail("fft.hex is missing or short");
      end
      if (chan_count > 0) begin
        chan_mem[chan_count - 1] = '1;
        $readmemh(case_file("chan.hex"), chan_mem, 0, chan_count - 1);
        if (chan_mem[chan_count - 1] === '1) fail("chan.hex is missing or short");
      end
      if (llr_count > 0) begin
        llr_mem[llr_count - 1] = '1;
        $readmemh(case_file("llr.hex"), llr_mem, 0, llr_count - 1);
        if (llr_mem[llr_count - 1] === '1) fail("llr.hex is missing or short");
      end
      if (apb_count > 0) begin
        apb_mem[apb_count - 1] = '1;
        $readmemh(case_file("apb.hex"), apb_mem, 0, apb_count - 1);
        if (apb_mem[apb_count - 1] === '1) fail("apb.hex is missing or short");
      end
      if (pulse_count > 0) begin
        pulse_mem[pulse_count - 1] = '1;
        $readmemh(case_file("pulse.hex"), pulse_mem, 0, pulse_count - 1);
        if (pulse_mem[pulse_count - 1] === '1) fail("pulse.hex is missing or short");
      end
      if (stall_count > 0) begin
        stall_mem[stall_count - 1] = '1;
        $readmemh(case_file("stall.hex"), stall_mem, 0, stall_count - 1);
        if (stall_mem[stall_count - 1] === '1) fail("stall.hex is missing or short");
      end
      $display("run %s: %0d carriers, %0d channel words, %0d LLR words, %0d accesses, clk %.3f ns",
               test_name, fft_count, chan_count, llr_count, apb_count, period_ns);
      config_done = 1'b1;
    end
  end

  // clocks and power-up reset
  initial begin : core_clock
    wait (config_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real pclk_stretch_ns = 0.0;

  initial begin : apb_clock
    wait (config_done);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // The resets fall after a few clock edges, so that the synchronized resets inside see a
  // falling edge even when the simulator starts every flop at zero.
  initial begin : power_up
    wait (config_done);
    #(2.5 * period_ns + 1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #((release_cycle - 3.0) * period_ns + 1.0);
    rst_n = 1'b1;
    #2.0;
    presetn = 1'b1;
  end

  // reset pulses
  bit apb_abandon = 1'b0;

  task automatic reset_pulse(int kind, real length_ns);
    if (kind[0]) begin
      presetn = 1'b0;
      apb_abandon = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
    end
    if (kind[1]) rst_n = 1'b0;
    #(length_ns);
    if (kind[0]) presetn = 1'b1;
    if (kind[1]) rst_n = 1'b1;
  endtask

  // rst_n in scan capture
  // With test_mode high and scan_en low the clocks and clock gates run as in functional
  // mode, and the core reset follows rst_n with no synchronizer, so the core must be in
  // reset before the next clk edge. test_mode falls three clk edges after the release, once
  // the synchronizer has released too, so that functional mode starts with no reset pulse.
  task automatic scan_reset(real offset_ns, real length_ns);
    #(offset_ns - DRIVE_NS);
    if (chan_ready !== 1'b1) fail("chan_ready low before the reset in scan capture, which would hide it");
    test_mode = 1'b1;
    #(DRIVE_NS);
    rst_n = 1'b0;
    #(DRIVE_NS);
    if (chan_ready !== 1'b0 || llr_valid !== 1'b0 || impulse_flag !== 1'b0)
      fail($sformatf("rst_n low in scan capture: chan_ready %0d, llr_valid %0d, impulse_flag %0d, expected low at once",
                     chan_ready, llr_valid, impulse_flag));
    #(length_ns - DRIVE_NS);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
  endtask

  bit pulses_done = 1'b0;

  initial begin : pulses
    wait (config_done);
    for (int index = 0; index < pulse_count; index++) begin
      logic [127:0] record;
      record = pulse_mem[index];
      wait (cycle >= int'(record[127:96]));
      if (record[66]) scan_reset(record[63:32] / 1000.0, record[31:0] / 1000.0);
      else begin
        #(record[63:32] / 1000.0);
        reset_pulse(record[95:64], record[31:0] / 1000.0);
      end
    end
    pulses_done = 1'b1;
  end

  // APB master
  bit apb_done = 1'b0;
  int apb_cycles_min = 1000, apb_cycles_max = 0;
  bit injector_done = 1'b1;
  // rising pclk edges that the access has seen since its injected rst_n fell, -1 before
  int fall_edges = -1;

  task automatic inject(int kind, int pclk_cycles, real offset_ns, real length_ns);
    repeat (pclk_cycles) @(posedge pclk);
    #(offset_ns);
    if (kind[1]) fall_edges = 0;
    reset_pulse(kind, length_ns);
    injector_done = 1'b1;
  endtask

  function automatic string outcome_name(int outcome);
    return outcome == OKAY ? "OKAY" : outcome == ERROR ? "PSLVERR" : "abandoned";
  endfunction

  task automatic access(int number);
    logic [287:0] record;
    logic [31:0] control, address, data, first, second, mask, read_data;
    int start, deadline, allowed, compare, kind, pclk_cycles, outcome, length, setup_delay;
    bit write, follow, timed, core_waking, exact;
    real offset_ns, stretch_ns, reset_ns;
    string what;

    record = apb_mem[number];
    start = record[287:256];
    deadline = record[255:224];
    control = record[223:192];
    address = record[191:160];
    data = record[159:128];
    first = record[127:96];
    second = record[95:64];
    mask = record[63:32];
    reset_ns = record[31:0] / 1000.0;
    write = control[0];
    follow = control[1];
    allowed = control[4:2];
    compare = control[6:5];
    kind = control[8:7];
    pclk_cycles = control[12:9];
    timed = control[13];
    setup_delay = control[15:14];
    offset_ns = control[22:16];
    exact = control[23];
    stretch_ns = control[31:24];
    what = $sformatf("access %0d (%s %03h)", number, write ? "write" : "read", address[11:0]);

    wait (cycle >= start);
    core_waking = follow && (rst_n !== 1'b1 || since_release < 2);
    if (follow) wait (presetn === 1'b1 && rst_n === 1'b1 && since_release >= 2);
    // the APB side sees the core running from the second pclk edge after its release
    if (core_waking) @(posedge pclk);
    if (stretch_ns > 0.0) pclk_stretch_ns = stretch_ns;
    @(posedge pclk);
    apb_abandon = 1'b0;
    fall_edges = -1;
    if (kind != 0) begin
      injector_done = 1'b0;
      fork
        inject(kind, pclk_cycles, offset_ns, reset_ns);
      join_none
    end
    // the setup cycle may start a few pclk cycles after the injector
    repeat (setup_delay) begin
      @(posedge pclk);
      if (fall_edges >= 0) fall_edges++;
    end
    #(DRIVE_NS);
    if (!apb_abandon) begin
      paddr = address[11:0];
      pwrite = write;
      pwdata = data;
      psel = 1'b1;
      penable = 1'b0;
    end

    length = 1;
    outcome = 0;
    while (outcome == 0) begin
      @(posedge pclk);
      if (fall_edges >= 0) fall_edges++;
      // From the injected rst_n fall, pready must stay low up to the third rising pclk edge
      // and be high from it, so the access ends at the fourth.
      if (exact && fall_edges >= 1 && fall_edges <= 3 && pready !== 1'b0)
        fail($sformatf("%s: pready %0d before rising pclk edge %0d after rst_n fell, expected low until edge 3",
                       what, pready, fall_edges));
      if (apb_abandon) outcome = ABANDON;
      else if (penable && pready) begin
        outcome = pslverr ? ERROR : OKAY;
        read_data = prdata;
      end else begin
        length++;
        if (length > 64) fail($sformatf("%s: no pready after 64 pclk cycles", what));
        #(DRIVE_NS);
        if (!apb_abandon) penable = 1'b1;
      end
    end
    if (deadline != 0 && cycle > deadline)
      fail($sformatf("%s ended at cycle %0d, after cycle %0d", what, cycle, deadline));
    if (exact && fall_edges != 4)
      fail($sformatf("%s ended %s at rising pclk edge %0d after rst_n fell, expected edge 4 (pready from edge 3)",
                     what, outcome_name(outcome), fall_edges));
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    wait (injector_done);

    if ((allowed & outcome) == 0)
      fail($sformatf("%s ended %s, which is not allowed here", what, outcome_name(outcome)));
    if (timed && outcome != ABANDON) begin
      if (length < apb_cycles_min) apb_cycles_min = length;
      if (length > apb_cycles_max) apb_cycles_max = length;
      if (length > APB_CYCLES_MAX && period_ns > 12.37 && period_ns < 12.63)
        fail($sformatf("%s took %0d pclk cycles", what, length));
    end
    if (outcome == OKAY && !write) begin
      case (compare)
        1: if ((read_data & mask) !== (first & mask))
             fail($sformatf("%s read %08h, expected %08h under mask %08h", what, read_data, first, mask));
        2: if ((read_data & mask) !== (first & mask) && (read_data & mask) !== (second & mask))
             fail($sformatf("%s read %08h, expected %08h or %08h", what, read_data, first, second));
        3: if (read_data < first || read_data > second)
             fail($sformatf("%s read %08h, expected %08h to %08h", what, read_data, first, second));
        default: ;
      endcase
    end
  endtask

  initial begin : apb_master
    wait (config_done);
    for (int number = 0; number < apb_count; number++) access(number);
    apb_done = 1'b1;
  end

  // drivers and monitors on the core clock
  task automatic core_reset_seen();
    reset_number++;
    while (llr_pointer < llr_count && int'(llr_mem[llr_pointer][151:144]) == reset_number)
      llr_pointer++;
    holding = 1'b0;
    flag_pending = 1'b0;
    flag_expected = 1'b0;
    stall_left = 0;
  endtask

  task automatic check_llr(int edge_number);
    logic [159:0] record;
    int mode, number, index, deadline;
    logic last;
    logic [23:0] first, second, expected;

    if (holding && !(llr_valid && llr_index == held_index && llr_last == held_last && llr_data == held_data))
      fail($sformatf("LLR word of carrier %0d changed while llr_ready was low", held_index));
    if (llr_valid && llr_ready) begin
      if (llr_pointer >= llr_count)
        fail($sformatf("unexpected LLR word: carrier %0d, data %06h", llr_index, llr_data));
      record = llr_mem[llr_pointer];
      mode = record[159:152];
      number = record[143:128];
      index = record[127:112];
      last = record[96];
      deadline = record[95:64];
      first = record[55:32];
      second = record[23:0];
      expected = first;
      if (mode == MODE_FOLLOW && choice[index]) expected = second;
      if (llr_index != index)
        fail($sformatf("symbol %0d: llr_index %0d, expected carrier %0d", number, llr_index, index));
      if (llr_last != last)
        fail($sformatf("symbol %0d, carrier %0d: llr_last %0d, expected %0d", number, index, llr_last, last));
      if (mode == MODE_CHOOSE) begin
        if (llr_data == first) begin
          choice[index] = 1'b0;
          old_channel++;
        end else if (llr_data == second) begin
          choice[index] = 1'b1;
          new_channel++;
        end
        else fail($sformatf("symbol %0d, carrier %0d: llr_data %06h, expected %06h (old channel) or %06h (new)",
                            number, index, llr_data, first, second));
      end else if (llr_data != expected)
        fail($sformatf("symbol %0d, carrier %0d: llr_data %06h, expected %06h", number, index, llr_data,
                       expected));

      if (number < SYMBOL_DEPTH) begin
        if (word_count[number] == 0) first_edge[number] = edge_number;
        word_count[number]++;
        if (last) symbol_done(number, edge_number, deadline);
      end
      if (stall_pointer < stall_count && int'(stall_mem[stall_pointer][95:64]) == llr_pointer) begin
        stall_left = stall_mem[stall_pointer][63:32] != 0 ? stall_cycles : 0;
        stall_left += int'(stall_mem[stall_pointer][31:0]);
        $display("run %s: llr_ready low for %0d cycles after carrier %0d of symbol %0d",
                 test_name, stall_left, index, number);
        stall_pointer++;
      end
      llr_pointer++;
      traffic_to_ns = $realtime;
    end
    holding = llr_valid && !llr_ready;
    held_index = llr_index;
    held_last = llr_last;
    held_data = llr_data;
  endtask

  task automatic symbol_done(int number, int edge_number, int deadline);
    real spacing;
    if (deadline != 0 && edge_number > deadline)
      fail($sformatf("symbol %0d: last LLR word at cycle %0d, after cycle %0d", number, edge_number, deadline));
    spacing = word_count[number] > 1
            ? real'(edge_number - first_edge[number]) / (word_count[number] - 1) : 0.0;
    if (!ready_dropped[number] && spacing > worst_spacing) worst_spacing = spacing;
    if (figures)
      $display("run %s: symbol %0d: %0d LLR words, first %0d cycles after carrier 511, %.3f cycles apart",
               test_name, number, word_count[number], first_edge[number] - carrier_edge[number], spacing);
  endtask

  task automatic check_flag(int edge_number);
    if (flag_pending && edge_number > flag_edge) begin
      if (impulse_flag === flag_new && flag_new != flag_expected && !flag_seen) begin
        flag_seen = 1'b1;
        $display("run %s: symbol %0d: impulse_flag updated %0d cycles after carrier 511",
                 test_name, flag_symbol, edge_number - 1 - flag_edge);
      end else if (impulse_flag !== flag_new && (flag_seen || impulse_flag !== flag_expected))
        fail($sformatf("symbol %0d: impulse_flag %0d after carrier 511, expected %0d", flag_symbol, impulse_flag,
                       flag_new));
      if (edge_number >= flag_edge + DECISION_SPAN + 1) begin
        if (impulse_flag !== flag_new)
          fail($sformatf("symbol %0d: impulse_flag %0d, expected %0d within %0d cycles of carrier 511",
                         flag_symbol, impulse_flag, flag_new, DECISION_SPAN));
        flag_pending = 1'b0;
        flag_expected = flag_new;
      end
    end else if (!flag_pending && impulse_flag !== flag_expected)
      fail($sformatf("impulse_flag changed to %0d without a decision", impulse_flag));
    if (fft_valid && decided) begin
      if (flag_pending) fail("two decisions within one impulse_flag window");
      flag_pending = 1'b1;
      flag_seen = 1'b0;
      flag_new = decision;
      flag_edge = edge_number;
      flag_symbol = symbol;
      decided_count++;
      if (symbol < SYMBOL_DEPTH) carrier_edge[symbol] = edge_number;
    end
  endtask

  task automatic check_channel(int edge_number, bit quiet);
    logic [191:0] record;
    int deadline;
    if (chan_moved && chan_ready && !quiet) fail("chan_ready high in the cycle after a transfer");
    chan_moved = 1'b0;
    if (chan_valid && chan_ready && !quiet) begin
      record = chan_mem[chan_pointer];
      deadline = record[159:128];
      if (deadline != 0 && edge_number > deadline)
        fail($sformatf("channel word %0d taken at cycle %0d, after cycle %0d", record[111:96], edge_number,
                       deadline));
      chan_pointer++;
      chan_offered = 1'b0;
      chan_moved = 1'b1;
    end
    if (!chan_offered && chan_pointer < chan_count) begin
      record = chan_mem[chan_pointer];
      if (!chan_waiting) begin
        chan_extra = record[112] ? int'(prng() & 3) : 0;
        chan_waiting = 1'b1;
      end
      if (edge_number + 1 >= int'(record[191:160]) + chan_extra) begin
        chan_offered = 1'b1;
        chan_waiting = 1'b0;
        next_chan_index = record[104:96];
        next_chan_data = record[95:0];
      end
    end
    next_chan_valid = chan_offered;
  endtask

  task automatic drive_fft(int edge_number);
    logic [143:0] record;
    next_fft_valid = 1'b0;
    next_decided = 1'b0;
    if (fft_pointer < fft_count) begin
      record = fft_mem[fft_pointer];
      if (int'(record[143:112]) < edge_number + 1) fail("FFT records out of order");
      if (int'(record[143:112]) == edge_number + 1) begin
        next_fft_valid = 1'b1;
        next_fft_index = record[72:64];
        next_fft_data = record[63:0];
        next_decided = record[80];
        next_decision = record[81];
        next_symbol = record[111:96];
        if (traffic_from_ns < 0.0) traffic_from_ns = $realtime;
        fft_pointer++;
      end
    end
  endtask

  task automatic drive_ready(int edge_number);
    if (stall_left > 0) begin
      next_llr_ready = 1'b0;
      stall_left--;
    end else if (edge_number >= ready_from && edge_number < ready_to)
      next_llr_ready = (prng() & 255) < ready_high;
    else
      next_llr_ready = 1'b1;
  endtask

  task automatic finish(int edge_number);
    if (llr_pointer < llr_count)
      fail($sformatf("LLR words missing from symbol %0d, carrier %0d on", llr_mem[llr_pointer][143:128],
                     llr_mem[llr_pointer][127:112]));
    passed = 1'b1;
    $display("run %s: %0d cycles, %0d decisions, %0d LLR words, %0d accesses of %0d to %0d pclk cycles",
             test_name, edge_number, decided_count, llr_count, apb_count, apb_cycles_min, apb_cycles_max);
    if (old_channel + new_channel > 0)
      $display("run %s: %0d carriers detected with the old channel word, %0d with the new", test_name,
               old_channel, new_channel);
    if (figures) begin
      $display("FIGURE carrier_cycles %.3f", worst_spacing);
      $display("FIGURE traffic_from_ns %.1f", traffic_from_ns);
      $display("FIGURE traffic_to_ns %.1f", traffic_to_ns);
    end
    $display("FIGURE cycles %0d", edge_number);
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin : core_side
    int edge_number;
    bit quiet;
    edge_number = cycle + 1;
    cycle <= cycle + 1;

    if (!rst_n && seen_high) begin
      seen_high = 1'b0;
      core_reset_seen();
    end
    if (rst_n && edge_number > 4) seen_high = 1'b1;
    // in scan capture the core leaves reset with rst_n
    quiet = !rst_n || (since_release < 2 && !test_mode);
    if (!rst_n) since_release <= 0;
    else if (since_release < 1000) since_release <= since_release + 1;

    if (edge_number > 4) begin
      if (quiet && (llr_valid !== 1'b0 || chan_ready !== 1'b0 || impulse_flag !== 1'b0))
        fail($sformatf("core in reset: llr_valid %0d, chan_ready %0d, impulse_flag %0d", llr_valid, chan_ready,
                       impulse_flag));
      if (!quiet) begin
        check_llr(edge_number);
        check_flag(edge_number);
      end else if (fft_valid && decided)
        fail("the case expects a decision while the core is in reset");
      if (!llr_ready && llr_pointer < llr_count && int'(llr_mem[llr_pointer][143:128]) < SYMBOL_DEPTH)
        ready_dropped[llr_mem[llr_pointer][143:128]] = 1'b1;
    end
    check_channel(edge_number, quiet);
    drive_fft(edge_number);
    drive_ready(edge_number);

    if (edge_number >= end_cycle && fft_pointer >= fft_count && chan_pointer >= chan_count && apb_done
        && pulses_done && !flag_pending && rst_n)
      finish(edge_number);
    if (edge_number >= watchdog)
      fail($sformatf("watchdog: carrier record %0d of %0d, channel %0d of %0d, LLR %0d of %0d, access done %0d",
                     fft_pointer, fft_count, chan_pointer, chan_count, llr_pointer, llr_count, apb_done));
  end

  // inputs change a little after the edge that the monitors sample
  always @(posedge clk) begin : core_inputs
    #(DRIVE_NS);
    fft_valid = next_fft_valid;
    fft_index = next_fft_index;
    fft_data = next_fft_data;
    decided = next_decided;
    decision = next_decision;
    symbol = next_symbol;
    chan_valid = next_chan_valid;
    chan_index = next_chan_index;
    chan_data = next_chan_data;
    llr_ready = next_llr_ready;
  end

endmodule
