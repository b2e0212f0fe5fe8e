// Close scan of one row controller after every directory mark was set, with the sweep and packer stood in for

module rld_close_marks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rld_pkg::*;

  localparam real PERIOD_NS = 8.5;
  localparam int CLOSE_TIMEOUT = 4000;
  localparam int RETIRE_DELAY_MAX = 6;

  typedef struct {
    row_desc_t row;
    int due;
  } taken_t;

  logic clk;
  logic rst_n;
  logic [TAG_W-1:0] cfg_tag;
  logic cfg_prior_valid;
  logic close_req;
  logic close_done;
  logic closing;
  logic start_valid;
  row_start_t start;
  logic start_take;
  logic row_valid;
  row_desc_t row;
  logic row_take;
  logic prior_valid;
  prior_entry_t prior;
  logic job_push;
  logic [INDEX_W-1:0] job_index;
  logic [1:0] job_last_word;
  logic retire_valid;
  logic retire_write;
  logic retire_visited;
  logic [INDEX_W-1:0] retire_index;
  logic downstream_busy;
  logic count_word;
  logic busy;

  rld_row_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(4'b1111),
    .close_req(close_req),
    .close_done(close_done),
    .closing(closing),
    .start_valid(start_valid),
    .start(start),
    .start_take(start_take),
    .row_valid(row_valid),
    .row(row),
    .row_take(row_take),
    .prior_valid(prior_valid),
    .prior(prior),
    .prior_take(1'b0),
    .job_push(job_push),
    .job_index(job_index),
    .job_last_word(job_last_word),
    .job_room(1'b1),
    .return_valid(1'b0),
    .return_word(64'd0),
    .retire_valid(retire_valid),
    .retire_write(retire_write),
    .retire_visited(retire_visited),
    .retire_index(retire_index),
    .retire_dense(1'b0),
    .retire_count('0),
    .upstream_busy(1'b0),
    .downstream_busy(downstream_busy),
    .count_room(1'b1),
    .count_word(count_word),
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // what the ports showed in the current phase
  logic [INDEX_W-1:0] starts [$];
  taken_t taken [$];
  int visited_seen [DIR_ENTRIES];
  int close_seen [DIR_ENTRIES];
  int count_words;
  int closes_done;
  bit hold;

  // Inputs change at the falling edge and handshakes are taken at the rising
  // edge, where the controller's own outputs are still those of the cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      if (start_valid && start_take) begin
        void'(starts.pop_front());
      end

      if (row_valid && row_take) begin
        taken_t entry;
        entry.row = row;
        entry.due = cycle + 1 + $urandom_range(RETIRE_DELAY_MAX);
        taken.push_back(entry);
        if (row.close) begin
          close_seen[row.index]++;
        end
        else begin
          visited_seen[row.index]++;
        end
        if (row.returning || row.has_prior || row.dense_prior || row.dense_close) begin
          fail($sformatf("row %0d left with flags returning %b, prior %b, dense prior %b, dense close %b",
                         row.index, row.returning, row.has_prior, row.dense_prior, row.dense_close));
        end
      end

      if (prior_valid || job_push) begin
        fail("prior fetch started although every entry is empty");
      end
      if (count_word) begin
        count_words++;
      end
      if (close_done) begin
        closes_done++;
      end
    end
  end

  // sweep and packer stand-in, retiring rows in order
  always @(negedge clk) begin
    hold = $urandom_range(3) == 0;
    start_valid = starts.size() > 0;
    start.index = starts.size() > 0 ? starts[0] : '0;
    start.classes = 4'b1111;
    start.threshold = 4'(SEGMENTS_PER_ROW);

    retire_valid = 1'b0;
    if (taken.size() > 0 && taken[0].due <= cycle) begin
      taken_t entry;
      entry = taken.pop_front();
      retire_valid = 1'b1;
      retire_write = 1'b1;
      retire_visited = !entry.row.close;
      retire_index = entry.row.index;
    end
    downstream_busy = retire_valid || taken.size() > 0;
  end

  assign row_take = row_valid && !hold;

  task automatic clear_seen();
    for (int i = 0; i < DIR_ENTRIES; i++) begin
      visited_seen[i] = 0;
      close_seen[i] = 0;
    end
    count_words = 0;
    closes_done = 0;
  endtask

  // every index shown exactly the expected number of times
  task automatic check_rows(string phase, string kind, int seen [DIR_ENTRIES], int expected);
    int wrong;
    wrong = 0;
    for (int i = 0; i < DIR_ENTRIES; i++) begin
      if (seen[i] != expected) begin
        wrong++;
        fail($sformatf("%s: index %0d (group %0d, mark %0d) left as a %s row %0d times, expected %0d",
                       phase, i, i / 16, i % 16, kind, seen[i], expected));
      end
    end
    $display("%-28s %s rows %s", phase, kind, wrong == 0 ? "pass" : "FAIL");
  endtask

  task automatic close(string phase, logic [TAG_W-1:0] tag, int expected);
    int waited;
    cfg_tag = tag;
    @(negedge clk);
    close_req = 1'b1;
    @(negedge clk);
    close_req = 1'b0;

    waited = 0;
    while (closes_done == 0 && waited < CLOSE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (closes_done == 0) begin
      fail($sformatf("%s: no close_done within %0d cycles", phase, CLOSE_TIMEOUT));
    end
    repeat (4) @(negedge clk);

    check_rows(phase, "close", close_seen, expected);
    if (count_words != 1 || closes_done != 1 || closing || busy) begin
      fail($sformatf("%s: %0d count words, %0d close_done pulses, closing %b, busy %b after the close",
                     phase, count_words, closes_done, closing, busy));
    end
    clear_seen();
  endtask

  initial begin
    logic [INDEX_W-1:0] order [$];

    rst_n = 1'b0;
    cfg_tag = '0;
    cfg_prior_valid = 1'b0;
    close_req = 1'b0;
    clear_seen();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $display("%0d directory entries", DIR_ENTRIES);

    // first close after reset, whose scan sets every mark
    close("first close, scan marks", 11'd5, 1);

    // every row visited, so the close scan has nothing left to send
    cfg_prior_valid = 1'b1;
    cfg_tag = 11'd6;
    for (int i = 0; i < DIR_ENTRIES; i++) begin
      order.push_back(INDEX_W'(i));
    end
    order.shuffle();
    starts = order;
    while (starts.size() > 0 || taken.size() > 0 || busy) begin
      @(negedge clk);
    end
    check_rows("all rows visited", "visited", visited_seen, 1);
    close("close after visits", 11'd6, 0);

    // No row is visited now, so the scan must send every index. A mark that
    // survived the last close hides its row here.
    close("close with no visits", 11'd7, 1);
    close("second close with no visits", 11'd8, 1);

    if (failures == 0) begin
      $display("PASS");
    end
    else begin
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
