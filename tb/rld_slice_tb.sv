// Self-checking testbench of the slice, or of rld_slice_2k under RLD_2K, driven by case files

// A build of patched sources names the folder of its own case files.
`ifndef CASES_DIR
`ifdef RLD_2K
`define CASES_DIR "tests/cases_2k"
`else
`define CASES_DIR "tests/cases"
`endif
`endif

module rld_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASE_DEPTH = 1 << 17;

  // stimulus entries
  localparam logic [3:0] STIM_OFFER = 4'd0;
  localparam logic [3:0] STIM_IDLE = 4'd1;
  localparam logic [3:0] STIM_RESET = 4'd2;
  localparam logic [3:0] STIM_DRAIN = 4'd3;
  localparam logic [3:0] STIM_MEASURE_START = 4'd5;
  localparam logic [3:0] STIM_MEASURE_STOP = 4'd6;
  localparam logic [3:0] STIM_PULSE = 4'd7;
  localparam logic [3:0] STIM_WAIT_END = 4'd8;
  localparam logic [3:0] STIM_END = 4'd15;

  // expected entries
  localparam logic [3:0] EXP_RECORD = 4'd0;
  localparam logic [3:0] EXP_CLOSE_RECORD = 4'd1;
  localparam logic [3:0] EXP_END_WORD = 4'd2;
  localparam logic [3:0] EXP_RESET = 4'd3;
  localparam logic [3:0] EXP_MEASURED = 4'd4;
  localparam logic [3:0] EXP_END = 4'd15;

  // Both arrays are filled with this op before reading, which neither file uses, so
  // a short or missing file shows up as an entry that was never read.
  localparam logic [3:0] OP_UNREAD = 4'd14;

  // bounds
  localparam int POWER_ON_RESET_CYCLES = 8;
  localparam int CLOSING_EDGE = 3;
  localparam int OPENING_EDGE = 5;
  localparam int TAG_STOP_CYCLES = 2;
  localparam int STALL_BOUND = 256;
  localparam int PROGRESS_BOUND = 20000;
  localparam int TAIL_CYCLES = 500;

  // The derivative's workload has twice the runs over the same fill and drain,
  // so its bar is raised to keep failing a slice below about 0.99 runs a cycle.
`ifdef RLD_2K
  localparam int GOAL_RUNS_PER_KCYCLE = 980;
`else
  localparam int GOAL_RUNS_PER_KCYCLE = 970;
`endif

  typedef enum int {
    PHASE_OFFER,
    PHASE_IDLE,
    PHASE_RESET,
    PHASE_RESET_WAIT,
    PHASE_PULSE,
    PHASE_DRAIN,
    PHASE_WAIT_END,
    PHASE_FINISH,
    PHASE_TAIL
  } phase_t;

  typedef enum int {
    RESET_NONE,
    RESET_FALLEN,
    RESET_CLOSED
  } reset_state_t;

  logic clk;
  logic rst_n;
  logic run_valid;
  logic [63:0] run_data;
  logic run_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic scan_en;
  logic test_mode;
  logic [rld_pkg::SCAN_SLICE-1:0] scan_in;
  logic [rld_pkg::SCAN_SLICE-1:0] scan_out;

`ifdef RLD_2K
  rld_slice_2k dut (
`else
  rld_slice dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .run_valid(run_valid),
    .run_data(run_data),
    .run_ready(run_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.5;
    end
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // run options and case files
  string case_name;
  string next_case;
  int stall_percent;
  int seed;
  logic [67:0] stimulus [CASE_DEPTH];
  logic [67:0] expected [CASE_DEPTH];
  int stimulus_length;
  int expected_length;
  longint cycle_limit;

  // stimulus state
  phase_t phase;
  int stimulus_index;
  int phase_count;
  int quiet_cycles;
  int end_words_before;
  int tail_count;
  bit power_on;

  // expected results of the current segment
  int unsigned pending [4][$];
  int expected_index;
  bit segment_has_end;
  int segment_end_index;
  bit segment_timed;
  int timed_left;

  // outputs as sampled after the previous edge
  logic ready_seen;
  logic valid_seen;
  logic [63:0] data_seen;

  // reset tracking, counted in rising edges of clk
  int edges;
  bit reset_acted;
  reset_state_t reset_state;
  int closing_edge;
  int opening_edge;
  bit reset_risen;
  realtime rise_time;
  bit pulse_due;
  bit pulse_busy;

  // port outputs may move only with a rising edge of clk
  realtime edge_time;
  bit moved;
  realtime moved_first;
  string moved_names;
  logic ready_watched;
  logic valid_watched;
  logic [63:0] data_watched;

  // insertion tracking
  bit insertion_open;
  logic [10:0] current_tag;
  bit close_due;
  bit close_stopped;
  int tag_cycle;

  // throughput measurement
  bit measure_requested;
  bit measure_armed;
  bit measure_started;
  int measure_start_cycle;
  int measured_runs;
  int measure_last_run_cycle;
  int measure_held_cycles;
  bit measured_segment_seen;
  int measured_records;
  bit measure_stopped;
  int measure_stop_cycle;

  // counters
  int cycle;
  int progress_idle;
  int stall_cycles;
  int words_offered;
  int words_accepted;
  int records_checked;
  int end_words_checked;
  int resets_applied;
  int words_lost;


  function automatic logic [1:0] engine_of_row(logic [15:0] row);
    logic [1:0] engine;
    engine = row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6] ^ row[9:8];
`ifdef RLD_2K
    engine ^= {1'b0, row[10]};
`endif
    return engine;
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[63:62] == 2'd1) begin
      return $sformatf("end word %h (tag %0d, no prior %0d, dropped %0d, errors %0d)",
                       word, word[58:48], word[59], word[31:16], word[15:0]);
    end
    return $sformatf("record %h (class %0d, tag %0d, row %0d, count %0d, columns %0d to %0d)",
                     word, word[61:60], word[58:48], word[47:32], word[31:28], word[13:0], word[27:14]);
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int e = 0; e < 4; e++) begin
      total += pending[e].size();
    end
    return total;
  endfunction

  task automatic print_summary();
    $display("SUMMARY case %s: words offered %0d, accepted %0d (%0d lost to a reset), records checked %0d, end words checked %0d, resets %0d, cycles %0d",
             case_name, words_offered, words_accepted, words_lost, records_checked, end_words_checked, resets_applied, cycle);
  endtask

  task automatic fail(string message);
    print_summary();
    if (tag_cycle >= 0) begin
      $display("last tag word accepted at cycle %0d", tag_cycle);
    end
    $display("BENCH FAIL: case %s, cycle %0d: %s", case_name, cycle, message);
    $fatal(1, "stopped at the first failure");
  endtask

  // case files
  task automatic read_cases();
    string stimulus_file;
    string expected_file;
    longint wait_cycles;

    for (int i = 0; i < CASE_DEPTH; i++) begin
      stimulus[i] = {OP_UNREAD, 64'd0};
      expected[i] = {OP_UNREAD, 64'd0};
    end
    stimulus_file = {`CASES_DIR, "/", case_name, ".stim.hex"};
    expected_file = {`CASES_DIR, "/", case_name, ".exp.hex"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    stimulus_length = -1;
    wait_cycles = 0;
    for (int i = 0; i < CASE_DEPTH && stimulus_length < 0; i++) begin
      case (stimulus[i][67:64])
        STIM_END: stimulus_length = i + 1;
        STIM_IDLE, STIM_RESET, STIM_DRAIN: wait_cycles += longint'(stimulus[i][31:0]);
        STIM_PULSE: wait_cycles += longint'(stimulus[i][31:16]) / 1000 + OPENING_EDGE;
        OP_UNREAD: fail($sformatf("%s has no end entry (entry %0d was never read)", stimulus_file, i));
        default: ;
      endcase
    end
    if (stimulus_length < 0) begin
      fail($sformatf("%s has no end entry", stimulus_file));
    end

    expected_length = -1;
    for (int i = 0; i < CASE_DEPTH && expected_length < 0; i++) begin
      case (expected[i][67:64])
        EXP_END: expected_length = i + 1;
        OP_UNREAD: fail($sformatf("%s has no end entry (entry %0d was never read)", expected_file, i));
        default: ;
      endcase
    end
    if (expected_length < 0) begin
      fail($sformatf("%s has no end entry", expected_file));
    end

    cycle_limit = 64'd100000 + 64'd40 * (64'(stimulus_length) + 64'(expected_length)) + wait_cycles;
    cycle_limit = longint'(cycle) + cycle_limit * 100 / (64'd100 - 64'(stall_percent));
    $display("case %s: %0d stimulus entries, %0d expected entries, stall %0d%%, seed %0d, period %0.3f ns, cycle limit %0d",
             case_name, stimulus_length, expected_length, stall_percent, seed, period_ns, cycle_limit);
  endtask

  // Loads the expected entries up to the next end word, reset marker or end, and
  // queues the records by engine.
  task automatic load_segment();
    int timed_records;
    bit done;

    for (int e = 0; e < 4; e++) begin
      pending[e].delete();
    end
    segment_has_end = 1'b0;
    segment_timed = 1'b0;
    timed_records = 0;
    done = 1'b0;
    while (!done) begin
      case (expected[expected_index][67:64])
        EXP_RECORD, EXP_CLOSE_RECORD: begin
          pending[engine_of_row(expected[expected_index][47:32])].push_back(expected_index);
          if (expected[expected_index][67:64] == EXP_RECORD) begin
            timed_records++;
          end
          expected_index++;
        end
        EXP_MEASURED: begin
          if (!measured_segment_seen) begin
            segment_timed = 1'b1;
          end
          expected_index++;
        end
        EXP_END_WORD: begin
          segment_has_end = 1'b1;
          segment_end_index = expected_index;
          expected_index++;
          done = 1'b1;
        end
        EXP_RESET, EXP_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("expected entry %0d has op %0d", expected_index, expected[expected_index][67:64]));
        end
      endcase
    end

    if (segment_timed) begin
      measured_segment_seen = 1'b1;
      measured_records = timed_records;
      timed_left = timed_records;
      if (timed_records == 0) begin
        fail("the measured segment holds no record of a visited row");
      end
    end
  endtask

  // result port
  task automatic check_result(logic [63:0] word);
    logic [1:0] engine;
    int index;

    case (word[63:62])
      2'd0: begin
        engine = engine_of_row(word[47:32]);
        if (pending[engine].size() == 0) begin
          if (segment_has_end) begin
            fail($sformatf("unexpected %s from engine %0d, whose records of this segment have all left; the segment ends with %s",
                           describe(word), engine, describe(expected[segment_end_index][63:0])));
          end
          fail($sformatf("unexpected %s from engine %0d, which has no record left to send", describe(word), engine));
        end
        index = pending[engine].pop_front();
        if (word !== expected[index][63:0]) begin
          fail($sformatf("engine %0d sent %s, expected entry %0d, %s",
                         engine, describe(word), index, describe(expected[index][63:0])));
        end
        records_checked++;
        if (segment_timed && expected[index][67:64] == EXP_RECORD) begin
          timed_left--;
          if (timed_left == 0) begin
            measure_stopped = 1'b1;
            measure_stop_cycle = cycle;
          end
        end
      end
      2'd1: begin
        if (!segment_has_end) begin
          fail($sformatf("unexpected %s, no end word is due before the next reset or the end", describe(word)));
        end
        if (pending_total() > 0) begin
          fail($sformatf("%s left while %0d records of its segment were still due (engines 0 to 3: %0d %0d %0d %0d)",
                         describe(word), pending_total(), pending[0].size(), pending[1].size(),
                         pending[2].size(), pending[3].size()));
        end
        if (word !== expected[segment_end_index][63:0]) begin
          fail($sformatf("sent %s, expected entry %0d, %s",
                         describe(word), segment_end_index, describe(expected[segment_end_index][63:0])));
        end
        end_words_checked++;
        load_segment();
      end
      default: begin
        fail($sformatf("result word %h has kind %0d", word, word[63:62]));
      end
    endcase
  endtask

  // run port
  task automatic note_accepted(logic [63:0] word);
    words_accepted++;

    if (word[63:62] == 2'd0 && measure_armed) begin
      if (!measure_started) begin
        measure_started = 1'b1;
        measure_start_cycle = cycle;
      end
      measured_runs++;
      measure_last_run_cycle = cycle;
    end

    // a tag word that the slice takes as valid starts a close
    if (word[63:62] == 2'd1 && word[59:56] == 4'd3 && word[15:0] <= 16'd2047) begin
      if (!insertion_open || word[10:0] != current_tag) begin
        insertion_open = 1'b1;
        current_tag = word[10:0];
        close_due = 1'b1;
        close_stopped = 1'b0;
        tag_cycle = cycle;
      end
    end
  endtask

  // The words of the segments before the matching reset marker may have left in
  // part; what has not left by now is forgotten.
  task automatic apply_reset_marker();
    int index;

    index = expected_index;
    while (expected[index][67:64] != EXP_RESET) begin
      if (expected[index][67:64] == EXP_END) begin
        fail("the stimulus resets the slice, but no reset marker is left in the expected results");
      end
      index++;
    end
    expected_index = index + 1;
    load_segment();
  endtask

  // The slice catches the fall at once, but its ports work on until the
  // third rising edge after it. A fall while the ports are still closed from
  // a reset before, with rst_n risen at the same instant or not at all, only
  // lengthens that reset.
  task automatic reset_falls(bit busy);
    if (busy && !(run_valid && run_ready === 1'b1 && res_valid === 1'b1 && res_ready)) begin
      fail($sformatf("the reset pulse found a port idle: run_valid %b, run_ready %b, res_valid %b, res_ready %b",
                     run_valid, run_ready, res_valid, res_ready));
    end
    if (reset_state == RESET_FALLEN || (reset_state == RESET_CLOSED && reset_risen && rise_time < $realtime)) begin
      fail("the stimulus resets the slice again before its ports have opened");
    end
    rst_n = 1'b0;
    pulse_due = 1'b0;
    reset_risen = 1'b0;
    closing_edge = edges + CLOSING_EDGE;
    insertion_open = 1'b0;
    close_due = 1'b0;
    stall_cycles = 0;
    if (reset_state == RESET_CLOSED) begin
      reset_closes();
    end
    else begin
      reset_state = RESET_FALLEN;
    end
  endtask

  task automatic reset_rises();
    rst_n = 1'b1;
    reset_risen = 1'b1;
    rise_time = $realtime;
    opening_edge = edges + OPENING_EDGE;
  endtask

  // Results that left up to the closing edge belong to the segment before the
  // reset marker. A busy pulse stops offering its lost word here.
  task automatic reset_closes();
    if (power_on) begin
      power_on = 1'b0;
      load_segment();
    end
    else begin
      apply_reset_marker();
    end
    if (pulse_busy) begin
      pulse_busy = 1'b0;
      run_valid = 1'b0;
    end
  endtask

  task automatic assert_reset();
    run_valid = 1'b0;
    reset_falls(1'b0);
  endtask

  // A pulse is timed from the falling edge of clk at which its entry is read,
  // in thousandths of a period.
  task automatic start_pulse(int fall, int rise, bit busy);
    if (fall <= 0 || rise <= fall || fall % 500 == 0 || rise % 500 == 0) begin
      fail($sformatf("reset pulse from %0d to %0d thousandths of a period after a falling edge meets a clock edge or ends before it starts",
                     fall, rise));
    end
    pulse_due = 1'b1;
    pulse_busy = busy;
    fork
      begin
        automatic real fall_ns = period_ns * real'(fall) / 1000.0;
        automatic real rise_ns = period_ns * real'(rise) / 1000.0;
        #(fall_ns * 1ns);
        reset_falls(busy);
        #((rise_ns - fall_ns) * 1ns);
        reset_rises();
      end
    join_none
  endtask

  // stimulus
  task automatic next_stimulus();
    bit waiting;
    logic [3:0] op;
    logic [63:0] data;

    waiting = 1'b0;
    while (!waiting) begin
      op = stimulus[stimulus_index][67:64];
      data = stimulus[stimulus_index][63:0];
      stimulus_index++;
      case (op)
        STIM_OFFER: begin
          run_valid = 1'b1;
          run_data = data;
          words_offered++;
          phase = PHASE_OFFER;
          waiting = 1'b1;
        end
        STIM_IDLE: begin
          run_valid = 1'b0;
          if (data[31:0] != 0) begin
            phase = PHASE_IDLE;
            phase_count = int'(data[31:0]);
            waiting = 1'b1;
          end
        end
        STIM_RESET: begin
          assert_reset();
          resets_applied++;
          phase = PHASE_RESET;
          phase_count = (data[31:0] == 0) ? 1 : int'(data[31:0]);
          waiting = 1'b1;
        end
        // A busy pulse offers the last word again, every copy of it lost.
        STIM_PULSE: begin
          run_valid = data[32];
          resets_applied++;
          start_pulse(int'(data[15:0]), int'(data[31:16]), data[32]);
          phase = PHASE_PULSE;
          waiting = 1'b1;
        end
        STIM_WAIT_END: begin
          run_valid = 1'b0;
          end_words_before = end_words_checked;
          phase = PHASE_WAIT_END;
          waiting = 1'b1;
        end
        STIM_DRAIN: begin
          run_valid = 1'b0;
          if (data[31:0] != 0) begin
            phase = PHASE_DRAIN;
            phase_count = data[31:0];
            quiet_cycles = 0;
            waiting = 1'b1;
          end
        end
        STIM_MEASURE_START: begin
          measure_requested = 1'b1;
          measure_armed = 1'b1;
        end
        STIM_MEASURE_STOP: begin
          measure_armed = 1'b0;
        end
        STIM_END: begin
          run_valid = 1'b0;
          phase = PHASE_FINISH;
          waiting = 1'b1;
        end
        default: begin
          fail($sformatf("stimulus entry %0d has op %0d", stimulus_index - 1, op));
        end
      endcase
    end
  endtask

  function automatic bit all_expected_seen();
    return expected[expected_index][67:64] == EXP_END && !segment_has_end && pending_total() == 0;
  endfunction

  task automatic report_figures();
    int runs_per_kcycle;
    int records_per_run;

    if (!measure_requested && !measured_segment_seen) begin
      return;
    end
    if (!measure_requested || !measured_segment_seen) begin
      fail("the stimulus and the expected results disagree on whether a segment is measured");
    end
    if (!measure_started || measured_runs == 0) begin
      fail("no run word was accepted while the throughput timer was armed");
    end
    if (!measure_stopped || measure_stop_cycle <= measure_start_cycle) begin
      fail("the last record of the measured segment never left after the first counted run");
    end
    runs_per_kcycle = measured_runs * 1000 / (measure_stop_cycle - measure_start_cycle);
    records_per_run = measured_records * 1000 / measured_runs;
    $display("measured %0d runs from cycle %0d to cycle %0d, %0d records; the last run was taken at cycle %0d after %0d cycles with run_ready low",
             measured_runs, measure_start_cycle, measure_stop_cycle, measured_records, measure_last_run_cycle,
             measure_held_cycles);
    $display("FIGURE runs_per_kcycle %0d", runs_per_kcycle);
    $display("FIGURE records_per_run_x1000 %0d", records_per_run);

    // back-pressure on the result port sets its own rate, so the goal holds only without it
    if (stall_percent == 0 && runs_per_kcycle < GOAL_RUNS_PER_KCYCLE) begin
      fail($sformatf("%0d runs per 1,000 cycles is below the goal of %0d", runs_per_kcycle, GOAL_RUNS_PER_KCYCLE));
    end
  endtask

  task automatic finish_run();
    report_figures();
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // A second case runs from its own power-on reset, like the first.
  task automatic start_next_case();
    report_figures();
    print_summary();
    case_name = next_case;
    next_case = "";
    words_offered = 0;
    words_accepted = 0;
    records_checked = 0;
    end_words_checked = 0;
    resets_applied = 0;
    words_lost = 0;
    tag_cycle = -1;
    measure_requested = 1'b0;
    measure_armed = 1'b0;
    measure_started = 1'b0;
    measured_runs = 0;
    measured_segment_seen = 1'b0;
    measure_stopped = 1'b0;
    segment_has_end = 1'b0;
    stimulus_index = 0;
    expected_index = 0;
    read_cases();

    power_on = 1'b1;
    assert_reset();
    phase = PHASE_RESET;
    phase_count = POWER_ON_RESET_CYCLES;
  endtask

  // Inputs are driven and outputs sampled at the falling edge, half a cycle away from
  // every register update, so a zero-delay netlist cannot race the bench.
  task automatic step();
    logic ready_now;
    logic valid_now;
    logic [63:0] data_now;
    bit run_fire;
    bit res_fire;
    bit output_blocked;

    cycle++;

    // transfers at the edge just passed
    run_fire = reset_acted && run_valid && ready_seen;
    res_fire = reset_acted && valid_seen && res_ready;
    output_blocked = valid_seen && !res_ready;
    if (res_fire) begin
      check_result(data_seen);
    end
    if (run_fire) begin
      if (pulse_due || reset_state == RESET_FALLEN) begin
        words_accepted++;
        words_lost++;
      end
      else begin
        note_accepted(run_data);
      end
    end

    ready_now = run_ready;
    valid_now = res_valid;
    data_now = res_data;

    // outputs move only with a rising edge
    judge_moves();

    // ports closed from the third rising edge after the fall to the fifth after the rise
    if (reset_state == RESET_FALLEN && edges >= closing_edge) begin
      if (ready_now !== 1'b0 || valid_now !== 1'b0 || data_now !== 64'd0) begin
        fail($sformatf("run_ready %b, res_valid %b and res_data %h must be 0 right after the third rising edge after rst_n fell",
                       ready_now, valid_now, data_now));
      end
      reset_state = RESET_CLOSED;
      if (!reset_acted) begin
        $asserton;
      end
      reset_acted = 1'b1;
      reset_closes();
    end
    else if (reset_state == RESET_CLOSED) begin
      if (reset_risen && edges >= opening_edge) begin
        if (ready_now !== 1'b1) begin
          fail($sformatf("run_ready %b right after the fifth rising edge after rst_n rose", ready_now));
        end
        reset_state = RESET_NONE;
      end
      else if (ready_now !== 1'b0 || valid_now !== 1'b0) begin
        fail($sformatf("run_ready %b and res_valid %b must stay 0 until the fifth rising edge after rst_n rises",
                       ready_now, valid_now));
      end
    end

    // port protocol while the ports work
    if (reset_acted && reset_state != RESET_CLOSED) begin
      if ($isunknown(ready_now) || $isunknown(valid_now) || (valid_now === 1'b1 && $isunknown(data_now))) begin
        fail($sformatf("unknown bits: run_ready %b, res_valid %b, res_data %h", ready_now, valid_now, data_now));
      end
      if (output_blocked && (valid_now !== 1'b1 || data_now !== data_seen)) begin
        fail($sformatf("res_valid %b, res_data %h changed from %h while res_ready was low",
                       valid_now, data_now, data_seen));
      end
    end

    // input stops after a tag word and stays bounded otherwise
    if (close_due) begin
      if (!ready_now) begin
        close_stopped = 1'b1;
      end
      else if (close_stopped) begin
        close_due = 1'b0;
      end
      else if (cycle >= tag_cycle + TAG_STOP_CYCLES) begin
        fail($sformatf("run_ready did not fall within %0d cycles of the tag word", TAG_STOP_CYCLES));
      end
    end
    if (measure_armed && measure_started && reset_state == RESET_NONE && run_valid && !ready_seen) begin
      measure_held_cycles++;
    end
    if (reset_acted && reset_state == RESET_NONE && run_valid && !ready_seen && !close_due) begin
      if (!output_blocked) begin
        stall_cycles++;
      end
      if (stall_cycles > STALL_BOUND) begin
        fail($sformatf("input stalled for %0d cycles with the result port free and no close due", stall_cycles));
      end
    end
    else begin
      stall_cycles = 0;
    end

    ready_seen = ready_now;
    valid_seen = valid_now;
    data_seen = data_now;

    // result port back-pressure for the next edge
    res_ready = (stall_percent == 0) || ($urandom_range(99, 0) >= stall_percent);

    // stimulus
    case (phase)
      PHASE_OFFER: begin
        if (run_fire) begin
          next_stimulus();
        end
      end
      PHASE_IDLE: begin
        phase_count--;
        if (phase_count == 0) begin
          next_stimulus();
        end
      end
      // The next entry is read once rst_n is high and the ports have closed,
      // so that no word of it can be lost to the reset.
      PHASE_RESET: begin
        phase_count--;
        if (phase_count == 0) begin
          reset_rises();
          phase = PHASE_RESET_WAIT;
          if (reset_state == RESET_CLOSED) begin
            next_stimulus();
          end
        end
      end
      PHASE_RESET_WAIT: begin
        if (reset_risen && reset_state == RESET_CLOSED) begin
          next_stimulus();
        end
      end
      // after a pulse, from the cycle in which run_ready rises
      PHASE_PULSE: begin
        if (!pulse_due && reset_state == RESET_NONE) begin
          next_stimulus();
        end
      end
      PHASE_WAIT_END: begin
        if (end_words_checked > end_words_before) begin
          next_stimulus();
        end
      end
      PHASE_DRAIN: begin
        if (res_fire) begin
          quiet_cycles = 0;
        end
        else begin
          quiet_cycles++;
        end
        if (quiet_cycles >= phase_count) begin
          next_stimulus();
        end
      end
      PHASE_FINISH: begin
        if (all_expected_seen()) begin
          phase = PHASE_TAIL;
          tail_count = TAIL_CYCLES;
        end
        else if (expected[expected_index][67:64] == EXP_RESET && pending_total() == 0) begin
          fail("the expected results hold a reset marker that the stimulus never reached");
        end
      end
      PHASE_TAIL: begin
        tail_count--;
        if (tail_count == 0) begin
          if (next_case != "") begin
            start_next_case();
          end
          else begin
            finish_run();
          end
        end
      end
      default: ;
    endcase

    // watchdog
    if (run_fire || res_fire || phase == PHASE_IDLE || phase == PHASE_RESET || phase == PHASE_RESET_WAIT
        || phase == PHASE_PULSE || phase == PHASE_DRAIN || phase == PHASE_TAIL) begin
      progress_idle = 0;
    end
    else begin
      progress_idle++;
    end
    if (progress_idle > PROGRESS_BOUND) begin
      fail($sformatf("no progress for %0d cycles; %0d records (engines 0 to 3: %0d %0d %0d %0d) and %0d end word still due",
                     progress_idle, pending_total(), pending[0].size(), pending[1].size(), pending[2].size(),
                     pending[3].size(), segment_has_end));
    end
    if (longint'(cycle) > cycle_limit) begin
      fail($sformatf("cycle limit of %0d reached", cycle_limit));
    end
  endtask

  // A move is noted unless it comes at the latest rising edge. A move at an
  // edge can be seen before that edge's own block has run, so a noted move
  // passes only in its own time step, and one at a falling edge is left to
  // fail at the next rising edge.
  task automatic judge_moves();
    if (moved && moved_first != $realtime) begin
      fail($sformatf("%s moved at %0.3f ns, not at a rising edge of clk (the latest edge was at %0.3f ns)",
                     moved_names, moved_first, edge_time));
    end
  endtask

  // moves since the edge before, judged before edge_time moves on
  always @(posedge clk) begin
    judge_moves();
    moved = 1'b0;
    moved_names = "";
    edges++;
    edge_time = $realtime;
  end

  always @(run_ready or res_valid or res_data) begin
    if ($realtime > 0.0 && $realtime != edge_time) begin
      if (!moved) begin
        moved_first = $realtime;
      end
      moved = 1'b1;
      if (run_ready !== ready_watched) begin
        moved_names = {moved_names, moved_names == "" ? "" : ", ", "run_ready"};
      end
      if (res_valid !== valid_watched) begin
        moved_names = {moved_names, moved_names == "" ? "" : ", ", "res_valid"};
      end
      if (res_data !== data_watched) begin
        moved_names = {moved_names, moved_names == "" ? "" : ", ", "res_data"};
      end
    end
    ready_watched = run_ready;
    valid_watched = res_valid;
    data_watched = res_data;
  end

  initial begin
    rst_n = 1'b1;
    run_valid = 1'b0;
    run_data = 64'd0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    edges = 0;
    edge_time = 0.0;
    moved = 1'b0;
    moved_first = 0.0;
    moved_names = "";
    progress_idle = 0;
    stall_cycles = 0;
    words_offered = 0;
    words_accepted = 0;
    records_checked = 0;
    end_words_checked = 0;
    resets_applied = 0;
    words_lost = 0;
    tag_cycle = -1;
    reset_acted = 1'b0;
    reset_state = RESET_NONE;
    closing_edge = 0;
    opening_edge = 0;
    reset_risen = 1'b0;
    rise_time = 0.0;
    pulse_due = 1'b0;
    pulse_busy = 1'b0;
    insertion_open = 1'b0;
    current_tag = 11'd0;
    close_due = 1'b0;
    close_stopped = 1'b0;
    measure_requested = 1'b0;
    measure_armed = 1'b0;
    measure_started = 1'b0;
    measure_start_cycle = 0;
    measured_runs = 0;
    measure_last_run_cycle = 0;
    measure_held_cycles = 0;
    measured_segment_seen = 1'b0;
    measured_records = 0;
    measure_stopped = 1'b0;
    measure_stop_cycle = 0;
    segment_has_end = 1'b0;
    segment_end_index = 0;
    segment_timed = 1'b0;
    timed_left = 0;
    ready_seen = 1'b0;
    valid_seen = 1'b0;
    data_seen = 64'd0;
    quiet_cycles = 0;
    end_words_before = 0;
    tail_count = 0;
    stimulus_index = 0;
    expected_index = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "classes";
    end
    if (!$value$plusargs("then=%s", next_case)) begin
      next_case = "";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (stall_percent < 0 || stall_percent > 90) begin
      fail($sformatf("stall of %0d%% is outside 0 to 90", stall_percent));
    end
    void'($urandom(seed));
    read_cases();

    // The power-on reset falls ahead of the first clock edge and is matched by
    // no marker in the expected results. Nothing is judged before it closes
    // the ports, since the registers start at random. The slice's reset reaches
    // them through synchronizer stages that start at random too, so the RTL's
    // assertions, which that reset holds off, also wait for the closing edge.
    $assertoff;
    #1ps;
    power_on = 1'b1;
    assert_reset();
    @(negedge clk);
    cycle++;
    phase = PHASE_RESET;
    phase_count = POWER_ON_RESET_CYCLES;

    forever begin
      @(negedge clk);
      step();
    end
  end

endmodule
