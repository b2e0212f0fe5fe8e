// End-word counts of the dispatcher, with the engines and the merger's close stood in for

module rld_dispatch_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rld_pkg::*;

  localparam real PERIOD_NS = 8.5;
  localparam int COUNT_MAX = 65535;
  localparam int CYCLE_LIMIT = 3000000;

  // stand-in timing, in cycles
  localparam int SCAN_CYCLES = 20;
  localparam int MERGE_CYCLES = 4;

  // Words of a block of bad words are offered this many words after the last
  // accepted run, config or tag word before they must flow without a stall.
  localparam int FLOW_DISTANCE = 8;

  // kinds of bad word, with the derivative's base word of an odd multiple of 1,024
`ifdef RLD_2K
  localparam int ERROR_KINDS = 8;
`else
  localparam int ERROR_KINDS = 7;
`endif

  typedef struct {
    bit report;
    logic [TAG_W-1:0] tag;
    bit prior;
    logic [3:0] classes;
    int dropped;
    int errors;
  } close_t;

  typedef struct {
    bit row_last;
    bit row_first;
    logic [3:0] classes;
    logic [3:0] threshold;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] last;
    logic [COL_W-1:0] first;
    logic [TAG_W-1:0] tag;
  } run_t;

  logic clk;
  logic rst_n;
  logic run_valid;
  logic [63:0] run_data;
  logic run_ready;
  logic [ENGINES-1:0] disp_valid;
  logic [63:0] disp_data;
  logic [ENGINES-1:0] disp_credit;
  logic [BASE_W-1:0] cfg_base;
  logic [TAG_W-1:0] cfg_tag;
  logic cfg_prior_valid;
  logic [3:0] cfg_classes;
  logic close_req;
  logic [ENGINES-1:0] close_done;
  logic [ENGINES-1:0] idle;
  logic close_report;
  logic [15:0] close_dropped;
  logic [15:0] close_errors;
  logic close_busy;

  rld_dispatch dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .run_valid(run_valid),
    .run_data(run_data),
    .run_ready(run_ready),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_credit(disp_credit),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done),
    .idle(idle),
    .close_report(close_report),
    .close_dropped(close_dropped),
    .close_errors(close_errors),
    .close_busy(close_busy)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus and expectations
  logic [63:0] words [$];
  bit flowing [$];
  bit behind_bad_tag [$];
  close_t closes_expected [$];
  run_t runs_expected [ENGINES][$];

  // model state while the stimulus is built
  bit open;
  logic [TAG_W-1:0] tag_now;
  int dropped_now;
  int errors_now;
  logic [3:0] classes_now;
  logic [3:0] threshold_now;
  bit had_insertion;
  int bad_tags;
  int bad_bases;
  int upper_runs;
  int since_special;
  int since_bad_tag;
  bit pending_valid;
  run_t pending;
  logic [3:0] row_classes;
  logic [3:0] row_threshold;
  int next_offset;

  function automatic int saturated(int count);
    return count > COUNT_MAX ? COUNT_MAX : count;
  endfunction

  function automatic void push_word(logic [63:0] word, bit special);
    words.push_back(word);
    flowing.push_back(!special && since_special >= FLOW_DISTANCE);
    behind_bad_tag.push_back(since_bad_tag < FLOW_DISTANCE);
    since_special = special ? 0 : since_special + 1;
    since_bad_tag++;
  endfunction

  // XOR of the offset's bit pairs, the top bit of an odd width on its own.
  // The testbench keeps its own copy, so that a fault in the package's map is
  // not repeated here.
  function automatic logic [1:0] engine_of_offset(logic [OFFSET_W-1:0] offset);
    logic [1:0] engine;
    engine = '0;
    for (int pair = 0; pair < OFFSET_W; pair += 2) begin
      engine ^= 2'(offset >> pair);
    end
    return engine;
  endfunction

  function automatic void release_pending(bit row_ends);
    pending.row_last = row_ends;
    if (pending.row[OFFSET_W-1]) begin
      upper_runs++;
    end
    runs_expected[engine_of_offset(pending.row[OFFSET_W-1:0])].push_back(pending);
    pending_valid = 1'b0;
  endfunction

  // Bits that a word's kind leaves unused are filled with noise in some words,
  // since the slice must ignore them.
  function automatic logic [63:0] run_word(logic [ROW_W-1:0] row, int first, int last, bit noise);
    logic [63:0] word;
    word = {2'b00, 14'd0, row, 2'b00, 14'(last), 2'b00, 14'(first)};
    if (noise) begin
      word[61:48] = 14'($urandom);
      word[31:30] = 2'($urandom);
      word[15:14] = 2'($urandom);
    end
    return word;
  endfunction

  function automatic logic [63:0] config_word(int item, int value, bit noise);
    logic [63:0] word;
    word = {2'b01, 2'b00, 4'(item), 40'd0, 16'(value)};
    if (noise) begin
      word[61:60] = 2'($urandom);
      word[55:16] = {8'($urandom), 32'($urandom)};
    end
    return word;
  endfunction

  function automatic void add_run(logic [ROW_W-1:0] row, int first, int last, bit noise);
    bit same_row;

    same_row = pending_valid && pending.row == row;
    if (row[ROW_W-1:OFFSET_W] != '0) begin
      dropped_now++;
      push_word(run_word(row, first, last, noise), 1'b0);
    end
    else if (!open || first > last || (same_row && first <= int'(pending.last))) begin
      errors_now++;
      push_word(run_word(row, first, last, noise), 1'b0);
    end
    else begin
      if (pending_valid) begin
        release_pending(!same_row);
      end
      if (!same_row) begin
        row_classes = classes_now;
        row_threshold = threshold_now;
      end
      pending.row_first = !same_row;
      pending.classes = row_classes;
      pending.threshold = row_threshold;
      pending.row = row;
      pending.first = COL_W'(first);
      pending.last = COL_W'(last);
      pending.tag = tag_now;
      pending_valid = 1'b1;
      push_word(run_word(row, first, last, noise), 1'b1);
    end
  endfunction

  function automatic void add_config(int item, int value, bit noise);
    if (item > 3) begin
      errors_now++;
      push_word(config_word(item, value, noise), 1'b0);
    end
    else if (item == 0) begin
      // the window stays at base 0, so only its low bits vary
      push_word(config_word(item, value & 16'h03ff, noise), 1'b1);
    end
    else if (item == 1) begin
      threshold_now = value == 0 || value > SEGMENTS_PER_ROW ? 4'(SEGMENTS_PER_ROW) : 4'(value);
      push_word(config_word(item, value, noise), 1'b1);
    end
    else if (item == 2) begin
      classes_now = 4'(value);
      push_word(config_word(item, value, noise), 1'b1);
    end
    else if (value > 2047 || (open && value == int'(tag_now))) begin
      // A dropped tag word may stop the input for a few cycles, which the
      // interface allows, so the words behind it are timed apart.
      errors_now++;
      push_word(config_word(item, value, noise), 1'b1);
      bad_tags++;
      since_bad_tag = 0;
    end
    else begin
      close_t close;
      if (pending_valid) begin
        release_pending(1'b1);
      end
      close.report = open;
      close.tag = open ? tag_now : TAG_W'(value) ^ TAG_W'(1);
      close.prior = open && had_insertion;
      close.classes = classes_now;
      close.dropped = dropped_now;
      close.errors = errors_now;
      closes_expected.push_back(close);
      // words before the first tag count in the first insertion
      if (open) begin
        dropped_now = 0;
        errors_now = 0;
      end
      had_insertion = open;
      open = 1'b1;
      tag_now = TAG_W'(value);
      // rows start anywhere and wrap, so the upper half of the window is used too
      next_offset = $urandom_range(ROWS_PER_WINDOW - 1);
      push_word(config_word(item, value, noise), 1'b1);
    end
  endfunction

`ifdef RLD_2K
  // The derivative drops a base of an odd multiple of 1,024 and keeps base 0
  // in force. Taken as a base, the upper bits would move the window at the
  // next tag and drop the runs that follow.
  function automatic void add_bad_base(bit noise);
    errors_now++;
    bad_bases++;
    push_word(config_word(ITEM_BASE, $urandom_range(65535) | 32'h0400, noise), 1'b0);
  endfunction
`endif

  function automatic void add_reserved(logic [1:0] kind);
    errors_now++;
    push_word({kind, 62'($urandom) << 30 ^ 62'($urandom)}, 1'b0);
  endfunction

  function automatic logic [ROW_W-1:0] outside_row();
    return ROW_W'($urandom_range(65535, ROWS_PER_WINDOW));
  endfunction

  function automatic void add_dropped();
    int first;
    first = $urandom_range(16383);
    // some with first above last as well, since the window test comes first
    add_run(outside_row(), first, $urandom_range(16383), $urandom_range(3) == 0);
  endfunction

  function automatic void add_error();
    int first;
    bit noise;
    noise = $urandom_range(3) == 0;
    first = $urandom_range(16383, 1);
    case ($urandom_range(ERROR_KINDS - 1))
      0: add_run(ROW_W'($urandom_range(ROWS_PER_WINDOW - 1)), first, $urandom_range(first - 1), noise);
      1: add_reserved(2);
      2: add_reserved(3);
      3: add_config($urandom_range(15, 4), $urandom_range(65535), noise);
      4: add_config(3, $urandom_range(65535, 2048), noise);
      5: add_config(3, int'(tag_now), noise);
`ifdef RLD_2K
      7: add_bad_base(noise);
`endif
      default: begin
        if (pending_valid) begin
          add_run(pending.row, int'(pending.last) - $urandom_range(int'(pending.last)), int'(pending.last) + 2, noise);
        end
        else begin
          add_run(ROW_W'($urandom_range(ROWS_PER_WINDOW - 1)), 200, 100, noise);
        end
      end
    endcase
  endfunction

  // Bad words until the counts reach their targets, with rows of one to three
  // accepted runs and config words spread among them.
  function automatic void add_insertion_body(int dropped_target, int errors_target, int rows);
    int runs_left;
    int column;
    logic [ROW_W-1:0] row;

    runs_left = 0;
    column = 0;
    row = '0;
    while (dropped_now < dropped_target || errors_now < errors_target || runs_left > 0) begin
      if (runs_left > 0 && ($urandom_range(3) == 0
          || (dropped_now >= dropped_target && errors_now >= errors_target))) begin
        int last;
        last = column + $urandom_range(30);
        add_run(row, column, last, $urandom_range(3) == 0);
        column = last + 1 + $urandom_range(40);
        runs_left--;
      end
      else if (runs_left == 0 && rows > 0 && $urandom_range(299) == 0) begin
        row = ROW_W'(next_offset % ROWS_PER_WINDOW);
        next_offset += 1 + $urandom_range(1);
        rows--;
        runs_left = $urandom_range(3, 1);
        column = $urandom_range(100);
      end
      else if (rows > 0 && $urandom_range(999) == 0) begin
        add_config($urandom_range(2), $urandom_range(2) == 0 ? $urandom_range(65535) : $urandom_range(12), 1'b0);
      end
      else if (dropped_now < dropped_target && (errors_now >= errors_target || $urandom_range(1) == 0)) begin
        add_dropped();
      end
      else if (errors_now < errors_target) begin
        add_error();
      end
    end
  endfunction

  // One long row to one engine, faster than the stand-in returns its credits
  function automatic void add_credit_burst(int runs);
    logic [ROW_W-1:0] row;
    row = ROW_W'(ROWS_PER_WINDOW - 1);
    for (int i = 0; i < runs; i++) begin
      add_run(row, i * 23, i * 23 + 10, 1'b0);
    end
  endfunction

  typedef struct {
    string name;
    int dropped_sent;
    int errors_sent;
  } insertion_t;

  insertion_t insertions [$];

  function automatic void note_insertion(string name);
    insertion_t insertion;
    insertion.name = name;
    insertion.dropped_sent = dropped_now;
    insertion.errors_sent = errors_now;
    insertions.push_back(insertion);
  endfunction

  function automatic void build_stimulus();
    open = 1'b0;
    had_insertion = 1'b0;
    tag_now = '0;
    dropped_now = 0;
    errors_now = 0;
    classes_now = CLASSES_RESET;
    threshold_now = THRESHOLD_RESET;
    since_special = 0;
    since_bad_tag = FLOW_DISTANCE;
    bad_tags = 0;
    bad_bases = 0;
    upper_runs = 0;
    pending_valid = 1'b0;
    next_offset = 0;

    // runs before the first tag count in the first insertion
    add_run(ROW_W'(5), 10, 20, 1'b0);
    add_run(ROW_W'(5), 30, 40, 1'b0);
    add_run(ROW_W'(900), 0, 0, 1'b0);
    note_insertion("reset");
    add_config(3, 1, 1'b0);

    add_insertion_body(65534, 65534, 100);
    note_insertion("below");
    add_config(3, 2, 1'b0);

    add_insertion_body(COUNT_MAX, COUNT_MAX, 100);
    note_insertion("at limit");
    add_config(3, 3, 1'b0);

    add_insertion_body(70000, 70000, 300);
    add_credit_burst(700);
    note_insertion("above");
    add_config(3, 4, 1'b0);

    add_insertion_body(2 * 65536 + 5, 12, 50);
    note_insertion("dropped 2^17+5");
    add_config(3, 2047, 1'b0);

    add_insertion_body(5, 2 * 65536 + 7, 50);
    note_insertion("errors 2^17+7");
    add_config(3, 0, 1'b0);

    add_insertion_body(3, 7, 20);
    note_insertion("restart");
    add_config(3, 6, 1'b0);
  endfunction

  int failures;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // run input, driven at the falling edge
  int offered;
  int stall_cycles;
  int flow_stalls;
  int bad_tag_stalls;
  logic taken;

  always @(posedge clk) begin
    taken <= run_valid && run_ready;
  end

  // Engine stand-ins hold each run until they give its credit back, and scan for
  // a few cycles after close_req. The merger stand-in stays busy from close_req
  // until a few cycles after the last close_done.
  int held [ENGINES];
  int scan_left [ENGINES];
  bit scanned [ENGINES];
  bit merger_busy;
  int merger_left;
  close_t closes_seen [$];
  bit close_arrived;
  int dispatch_faults;
  int overdrawn;
  int early_closes;
  int runs_in_close;
  int runs_seen;
  logic [TAG_W-1:0] tag_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!$onehot0(disp_valid)) begin
        dispatch_faults++;
        fail($sformatf("disp_valid %b sends one run to several engines", disp_valid));
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (disp_credit[e]) begin
          held[e]--;
        end
        if (disp_valid[e]) begin
          held[e]++;
          runs_seen++;
          if (held[e] > RUN_CREDITS) begin
            overdrawn++;
            fail($sformatf("engine %0d holds %0d runs, above its %0d credits", e, held[e], RUN_CREDITS));
          end
          if (scan_left[e] > 0 || merger_busy) begin
            runs_in_close++;
            fail($sformatf("engine %0d got a run during a close", e));
          end
          if (runs_expected[e].size() == 0) begin
            dispatch_faults++;
            fail($sformatf("engine %0d got run %h that was not expected", e, disp_data));
          end
          else begin
            run_t run;
            run = runs_expected[e].pop_front();
            if (disp_data[63] !== run.row_last || disp_data[62] !== run.row_first
                || disp_data[61:58] !== run.classes || disp_data[57:54] !== run.threshold
                || disp_data[47:32] !== run.row || disp_data[29:16] !== run.last
                || disp_data[13:0] !== run.first || cfg_tag !== run.tag || cfg_base !== '0) begin
              dispatch_faults++;
              fail($sformatf("engine %0d got %h with tag %0d, expected row %0d [%0d,%0d] last %b first %b classes %b threshold %0d tag %0d",
                             e, disp_data, cfg_tag, run.row, run.first, run.last, run.row_last, run.row_first,
                             run.classes, run.threshold, run.tag));
            end
          end
        end
      end

      if (close_req) begin
        close_t close;
        for (int e = 0; e < ENGINES; e++) begin
          if (held[e] != 0 || !idle[e] || scan_left[e] > 0) begin
            early_closes++;
            fail($sformatf("close_req while engine %0d holds %0d runs", e, held[e]));
          end
        end
        if (merger_busy) begin
          early_closes++;
          fail("close_req while the merger still closes the previous insertion");
        end
        close.report = close_report;
        close.tag = cfg_tag;
        close.prior = cfg_prior_valid;
        close.classes = cfg_classes;
        close.dropped = int'(close_dropped);
        close.errors = int'(close_errors);
        closes_seen.push_back(close);
        close_arrived = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      run_valid = 1'b0;
      run_data = '0;
      disp_credit = '0;
      close_done = '0;
      idle = '1;
      close_busy = 1'b0;
      merger_busy = 1'b0;
      close_arrived = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        held[e] = 0;
        scan_left[e] = 0;
        scanned[e] = 1'b0;
      end
    end
    else begin
      // run input
      if (run_valid && !taken) begin
        stall_cycles++;
        if (flowing[offered]) begin
          flow_stalls++;
        end
        if (behind_bad_tag[offered]) begin
          bad_tag_stalls++;
        end
      end
      if (taken) begin
        offered++;
      end
      if (offered < words.size() && (!run_valid || taken) && $urandom_range(15) != 0) begin
        run_valid = 1'b1;
        run_data = words[offered];
      end
      else if (offered >= words.size() || taken) begin
        run_valid = 1'b0;
        run_data = $urandom_range(1) ? '1 : '0;
      end

      // engines
      close_done = '0;
      for (int e = 0; e < ENGINES; e++) begin
        disp_credit[e] = held[e] > 0 && $urandom_range(1) == 0;
        if (close_arrived) begin
          scan_left[e] = SCAN_CYCLES + 5 * e + $urandom_range(10);
        end
        else if (scan_left[e] > 0) begin
          scan_left[e]--;
          if (scan_left[e] == 0) begin
            close_done[e] = 1'b1;
            scanned[e] = 1'b1;
          end
        end
        idle[e] = held[e] == 0 && scan_left[e] == 0;
      end

      // merger
      if (close_arrived) begin
        close_arrived = 1'b0;
        merger_busy = 1'b1;
        merger_left = -1;
        for (int e = 0; e < ENGINES; e++) begin
          scanned[e] = 1'b0;
        end
      end
      else if (merger_busy && merger_left < 0 && scanned[0] && scanned[1] && scanned[2] && scanned[3]) begin
        merger_left = MERGE_CYCLES;
      end
      else if (merger_busy && merger_left > 0) begin
        merger_left--;
        if (merger_left == 0) begin
          merger_busy = 1'b0;
        end
      end
      close_busy = merger_busy;
    end
  end

  // cycle limit
  initial begin
    wait (cycle > CYCLE_LIMIT);
    $display("FAIL cycle %0d: cycle limit reached with %0d of %0d words taken and %0d of %0d closes seen",
             cycle, offered, words.size(), closes_seen.size(), closes_expected.size());
    $fatal(1, "dispatcher counter test did not finish");
  end

  int passed;
  int failed;

  // Table columns are padded by hand, since field widths in $display are not
  // kept for every kind of argument in Verilator.
  function automatic string right(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {" ", padded};
    end
    return padded;
  endfunction

  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic check(bit ok, string name);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
    end
    $display("%s %s", left(name, 54), ok ? "pass" : "FAIL");
  endtask

  initial begin
    failures = 0;
    offered = 0;
    stall_cycles = 0;
    flow_stalls = 0;
    bad_tag_stalls = 0;
    dispatch_faults = 0;
    overdrawn = 0;
    early_closes = 0;
    runs_in_close = 0;
    runs_seen = 0;
    passed = 0;
    failed = 0;
    build_stimulus();
    $display("%0d rows per window", ROWS_PER_WINDOW);
    $display("%0d words, %0d closes, %0d runs to dispatch", words.size(), closes_expected.size(),
             runs_expected[0].size() + runs_expected[1].size() + runs_expected[2].size() + runs_expected[3].size());

    // reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (offered < words.size() || closes_seen.size() < closes_expected.size() || merger_busy) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    // end-word counts
    $display("");
    $display("%s", {right("close", 5), "  ", left("insertion", 15), right("tag", 5), right("sent dropped", 14),
                    right("sent errors", 13), right("dropped", 9), right("errors", 8), "  result"});
    for (int i = 0; i < closes_expected.size(); i++) begin
      close_t want;
      close_t got;
      bit ok;
      string reason;
      string line;
      want = closes_expected[i];
      got = closes_seen[i];
      reason = "";
      if (got.report !== want.report) begin
        reason = {reason, $sformatf(" report %b, expected %b", got.report, want.report)};
      end
      if (got.tag !== want.tag) begin
        reason = {reason, $sformatf(" tag %0d, expected %0d", got.tag, want.tag)};
      end
      if (got.prior !== want.prior) begin
        reason = {reason, $sformatf(" prior %b, expected %b", got.prior, want.prior)};
      end
      if (got.classes !== want.classes) begin
        reason = {reason, $sformatf(" classes %b, expected %b", got.classes, want.classes)};
      end
      if (want.report && (got.dropped != saturated(want.dropped) || got.errors != saturated(want.errors))) begin
        reason = {reason, $sformatf(" counts %0d and %0d, expected %0d and %0d",
                                    got.dropped, got.errors, saturated(want.dropped), saturated(want.errors))};
      end
      ok = reason == "";
      if (ok) begin
        passed++;
      end
      else begin
        failed++;
      end
      line = {right($sformatf("%0d", i), 5), "  ", left(insertions[i].name, 15),
              right($sformatf("%0d", want.tag), 5),
              right($sformatf("%0d", insertions[i].dropped_sent), 14),
              right($sformatf("%0d", insertions[i].errors_sent), 13)};
      if (want.report) begin
        line = {line, right($sformatf("%0d", got.dropped), 9), right($sformatf("%0d", got.errors), 8)};
      end
      else begin
        line = {line, right("no end word", 17)};
      end
      $display("%s  %s", line, ok ? "pass" : "FAIL");
      if (!ok) begin
        $display("       %s", reason);
      end
    end
    $display("");

    // handshakes
    check(closes_seen.size() == closes_expected.size(),
          $sformatf("%0d closes for %0d valid tag words", closes_seen.size(), closes_expected.size()));
    check(dispatch_faults == 0 && runs_expected[0].size() + runs_expected[1].size()
          + runs_expected[2].size() + runs_expected[3].size() == 0,
          $sformatf("%0d runs sent to their engines with row flags", runs_seen));
    check(overdrawn == 0, "run credits never overdrawn");
    check(early_closes == 0, "close_req only with every credit back and idle");
    check(runs_in_close == 0, "no run sent during a close");
    check(flow_stalls == 0, $sformatf("no stall on bad words (%0d stalls in all)", stall_cycles));
    check(upper_runs > 0, $sformatf("%0d of the runs in the upper half of the window", upper_runs));
`ifdef RLD_2K
    check(bad_bases > 0, $sformatf("%0d base words with value[10] set among the errors", bad_bases));
`endif
    $display("%0d dropped tag words were followed by %0d stall cycles", bad_tags, bad_tag_stalls);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || failures > 0) begin
      $fatal(1, "dispatcher counter test failed");
    end
    $finish;
  end

endmodule
