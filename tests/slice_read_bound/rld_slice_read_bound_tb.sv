// Bank-read latency of the whole slice, timed between each engine's port and response registers

module rld_slice_read_bound_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rld_pkg::*;

  localparam real PERIOD_NS = 8.5;

  // BAD_EXPECT and MISS_PAIR make the test fail on purpose, to show that it can.
`ifdef BAD_EXPECT
  localparam int READ_LATENCY = 5;
`else
  localparam int READ_LATENCY = 6;
`endif

  localparam int QUIET_ROWS = 3;
  localparam int BUSY_ROWS = 6;
  localparam int HEALED_ROWS = 4;
  localparam int QUIET_GAP = 40;
  localparam int END_WORD_TIMEOUT = 20000;
  localparam int CYCLE_LIMIT = 100000;
  localparam int FAILURES_SHOWN = 20;

  typedef struct {
    int issue_cycle;
    int bank;
    bit upper;
    logic [63:0] data;
    bit own_queue_empty;
    bit rivals_checked;
    bit rival;
    bit uncontended;
  } read_t;

  logic clk;
  logic rst_n;
  logic run_valid;
  logic [63:0] run_data;
  logic run_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic [SCAN_SLICE-1:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // rising edges so far
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // engine port and response registers
  logic [ENGINES-1:0] port_valid;
  logic [ENGINES-1:0] port_write;
  logic [ENGINES-1:0][2:0] port_bank;
  logic [ENGINES-1:0][BANK_AW-1:0] port_addr;
  logic [ENGINES-1:0][63:0] port_wdata;
  logic [ENGINES-1:0] return_valid;
  logic [ENGINES-1:0][63:0] return_word;

`define ENGINE_TAP(n) \
  assign port_valid[n] = dut.u_engine``n.u_bank_port.req_valid; \
  assign port_write[n] = dut.u_engine``n.u_bank_port.req_write; \
  assign port_bank[n] = dut.u_engine``n.u_bank_port.req_bank; \
  assign port_addr[n] = dut.u_engine``n.u_bank_port.req_addr; \
  assign port_wdata[n] = dut.u_engine``n.u_bank_port.req_wdata; \
  assign return_valid[n] = dut.u_engine``n.u_bank_port.return_valid; \
  assign return_word[n] = dut.u_engine``n.u_bank_port.return_word;

  `ENGINE_TAP(0)
  `ENGINE_TAP(1)
  `ENGINE_TAP(2)
  `ENGINE_TAP(3)

`undef ENGINE_TAP

  // crossbar queues and bank arbiters
  logic [ENGINES-1:0] queue_stored_empty;
  logic [ENGINES-1:0] queue_head_valid;
  logic [ENGINES-1:0] queue_pop;
  logic [BANKS-1:0][ENGINES-1:0] bank_request;

  assign queue_head_valid = dut.u_xbar.head_valid;
  assign queue_pop = dut.u_xbar.pop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_queue_tap
    assign queue_stored_empty[e] = dut.u_xbar.g_queue[e].stored == '0;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter_tap
    assign bank_request[b] = dut.u_xbar.g_arbiter[b].request;
  end

  // checks
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // read records and the bank contents written through the engine ports
  read_t reads [ENGINES][$];
  logic [63:0] shadow [int];
  int reads_issued = 0;
  int reads_returned = 0;
  int uncontended_reads [ENGINES][BANKS];
  int uncontended_min [ENGINES][BANKS];
  int uncontended_max [ENGINES][BANKS];
  int uncontended_upper [ENGINES][BANKS];
  int contended_reads [ENGINES][BANKS];
  int contended_max [ENGINES][BANKS];
  int behind_own_requests = 0;
  int behind_rivals = 0;

  function automatic int word_key(int bank, logic [BANK_AW-1:0] address);
    return bank * (1 << BANK_AW) + int'(address);
  endfunction

  // Everything is sampled at the falling edge, where every register has settled.
  // A value seen at the falling edge of cycle c was loaded at rising edge c.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        int last;

        // The read issued in the cycle before is at its queue head now, the
        // cycle in which its bank arbitrates.
        last = reads[e].size() - 1;
        if (last >= 0 && !reads[e][last].rivals_checked) begin
          logic [ENGINES-1:0] rivals;
          rivals = bank_request[reads[e][last].bank] & ~(ENGINES'(1) << e);
          reads[e][last].rivals_checked = 1'b1;
          reads[e][last].rival = rivals != '0;
          reads[e][last].uncontended = reads[e][last].own_queue_empty && !reads[e][last].rival;
        end

        // responses, in read order
        if (return_valid[e]) begin
          if (reads[e].size() == 0) begin
            fail($sformatf("engine %0d response register loaded %h with no read outstanding", e, return_word[e]));
          end
          else begin
            read_t read;
            int latency;
            read = reads[e].pop_front();
            reads_returned++;
            latency = cycle - read.issue_cycle;
            if (return_word[e] !== read.data) begin
              fail($sformatf("engine %0d read of bank %0d from cycle %0d returned %h, expected %h",
                             e, read.bank, read.issue_cycle, return_word[e], read.data));
            end
            if (read.uncontended) begin
              uncontended_reads[e][read.bank]++;
              if (read.upper) begin
                uncontended_upper[e][read.bank]++;
              end
              if (latency < uncontended_min[e][read.bank]) begin
                uncontended_min[e][read.bank] = latency;
              end
              if (latency > uncontended_max[e][read.bank]) begin
                uncontended_max[e][read.bank] = latency;
              end
              if (latency != READ_LATENCY) begin
                fail($sformatf("engine %0d uncontended read of bank %0d from cycle %0d took %0d cycles, expected %0d",
                               e, read.bank, read.issue_cycle, latency, READ_LATENCY));
              end
            end
            else begin
              contended_reads[e][read.bank]++;
              if (!read.own_queue_empty) begin
                behind_own_requests++;
              end
              else begin
                behind_rivals++;
              end
              if (latency > contended_max[e][read.bank]) begin
                contended_max[e][read.bank] = latency;
              end
              if (latency < READ_LATENCY) begin
                fail($sformatf("engine %0d contended read of bank %0d from cycle %0d took %0d cycles, under %0d",
                               e, read.bank, read.issue_cycle, latency, READ_LATENCY));
              end
            end
          end
        end

        // requests leaving the port register
        if (port_valid[e] === 1'b1) begin
          int key;
          key = word_key(int'(port_bank[e]), port_addr[e]);
          if (port_write[e]) begin
            shadow[key] = port_wdata[e];
          end
          else begin
            read_t read;
            read.issue_cycle = cycle;
            read.bank = int'(port_bank[e]);
            read.upper = port_addr[e][BANK_AW-1];
            read.data = shadow.exists(key) ? shadow[key] : 'x;
            if (!shadow.exists(key)) begin
              fail($sformatf("engine %0d reads bank %0d address %0d, which no engine has written",
                             e, read.bank, port_addr[e]));
            end
            // the crossbar takes the read straight into the queue head
            read.own_queue_empty = queue_stored_empty[e] && (!queue_head_valid[e] || queue_pop[e]);
            read.rivals_checked = 1'b0;
            read.rival = 1'b0;
            read.uncontended = 1'b0;
            reads[e].push_back(read);
            reads_issued++;
          end
        end
        else if (port_valid[e] !== 1'b0) begin
          fail($sformatf("engine %0d req_valid is %b", e, port_valid[e]));
        end
      end
    end
  end

  // result port, always ready
  int records = 0;
  int end_words = 0;
  logic [TAG_W-1:0] last_end_tag;

  always @(negedge clk) begin
    if (rst_n && res_valid === 1'b1) begin
      if ($isunknown(res_data)) begin
        fail($sformatf("res_data %h has unknown bits", res_data));
      end
      else if (res_data[63:62] == 2'd1) begin
        end_words++;
        last_end_tag = res_data[58:48];
        $display("end word of insertion %0d at cycle %0d: %0d runs dropped, %0d protocol errors",
                 res_data[58:48], cycle, res_data[31:16], res_data[15:0]);
        if (res_data[31:0] != '0) begin
          fail("the stimulus was meant to drop nothing");
        end
      end
      else begin
        records++;
      end
    end
  end

  // stimulus words
  function automatic logic [63:0] run_word(logic [15:0] row, int first, int last);
    return {2'd0, 14'd0, row, 2'd0, 14'(last), 2'd0, 14'(first)};
  endfunction

  function automatic logic [63:0] tag_word(int tag);
    return {2'd1, 2'd0, 4'(ITEM_TAG), 40'd0, 16'(tag)};
  endfunction

  // Drives a word at the falling edge and holds it until the rising edge that takes it.
  task automatic offer(logic [63:0] word);
    bit taken;

    run_valid = 1'b1;
    run_data = word;
    taken = 1'b0;
    while (!taken) begin
      taken = run_ready === 1'b1;
      @(negedge clk);
    end
    run_valid = 1'b0;
  endtask

  // rows of each engine in each half of the banks
  logic [OFFSET_W-1:0] quiet_row [ENGINES][2][QUIET_ROWS];
  logic [OFFSET_W-1:0] busy_row [ENGINES][2][BUSY_ROWS];
  logic [OFFSET_W-1:0] healed_row [ENGINES][2][HEALED_ROWS];

  // XOR of the offset's bit pairs, the top bit of an odd width on its own
  function automatic logic [1:0] engine_of_offset(logic [OFFSET_W-1:0] offset);
    logic [1:0] engine;
    engine = '0;
    for (int pair = 0; pair < OFFSET_W; pair += 2) begin
      engine ^= 2'(offset >> pair);
    end
    return engine;
  endfunction

  // A row of n segments is read as words 0 to ceil(n/2) - 1, word w in bank
  // {o[2], (w + e) mod 4}. Eight segments reach all four banks of one half.
  function automatic int segments_of(int engine, int half, int row_number, bit busy);
    int segments;
    segments = busy ? 5 + row_number % 4 : SEGMENTS_PER_ROW;
`ifdef MISS_PAIR
    // engine 0 then never reads word 3 of an upper-half row, so it never reads bank 7
    if (engine == 0 && half == 1 && segments > 6) begin
      segments = 6;
    end
`endif
    return segments;
  endfunction

  function automatic int words_of(int segments);
    return (segments + 1) / 2;
  endfunction

  task automatic choose_rows();
    int taken [ENGINES][2];

    for (int e = 0; e < ENGINES; e++) begin
      for (int h = 0; h < 2; h++) begin
        taken[e][h] = 0;
      end
    end
    // Offsets are taken in blocks of eight, alternately from the lower and
    // the upper half of the window. Each block holds one row of every engine
    // and half, so successive rows of one engine alternate between the upper
    // and lower half of the bank addresses.
    for (int k = 0; k < ROWS_PER_WINDOW; k++) begin
      logic [OFFSET_W-1:0] o;
      int e;
      int h;
      int n;
      o = {k[3], k[OFFSET_W-1:4], k[2:0]};
      e = int'(engine_of_offset(o));
      h = int'(o[2]);
      n = taken[e][h];
      if (n < QUIET_ROWS) begin
        quiet_row[e][h][n] = o;
      end
      else if (n < QUIET_ROWS + BUSY_ROWS) begin
        busy_row[e][h][n - QUIET_ROWS] = o;
      end
      else if (n < QUIET_ROWS + BUSY_ROWS + HEALED_ROWS) begin
        healed_row[e][h][n - QUIET_ROWS - BUSY_ROWS] = o;
      end
      taken[e][h] = n + 1;
    end
  endtask

  // Runs are five columns long and 25 apart, so none touch and each is one segment.
  task automatic send_row(logic [OFFSET_W-1:0] offset, int segments);
    for (int k = 0; k < segments; k++) begin
      offer(run_word(ROW_W'(offset), 10 + 25 * k, 14 + 25 * k));
    end
  endtask

  function automatic string cycles_or_dash(int reads, int cycles);
    return reads > 0 ? $sformatf("%0d", cycles) : "-";
  endfunction

  task automatic print_table();
    $display("bank reads, port register to response register, in cycles");
    $display("upper: uncontended reads with the top bit of the %0d-bit bank address set", BANK_AW);
    $display("engine  bank  uncontended  upper  min  max  contended  max");
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("%6d %5d %12d %6d %4s %4s %10d %4s", e, b, uncontended_reads[e][b], uncontended_upper[e][b],
                 cycles_or_dash(uncontended_reads[e][b], uncontended_min[e][b]),
                 cycles_or_dash(uncontended_reads[e][b], uncontended_max[e][b]),
                 contended_reads[e][b], cycles_or_dash(contended_reads[e][b], contended_max[e][b]));
      end
    end
  endtask

  // cycle limit
  initial begin
    wait (cycle > CYCLE_LIMIT);
    $display("FAIL cycle %0d: cycle limit reached", cycle);
    $display("READ BOUND FAIL");
    $fatal(1, "slice read-bound test did not finish");
  end

  initial begin
    int reads_expected;
    int records_expected;
    int uncontended_total;
    int contended_total;
    int waited;

    run_valid = 1'b0;
    run_data = '0;
    res_ready = 1'b1;
    last_end_tag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        uncontended_reads[e][b] = 0;
        uncontended_min[e][b] = 1 << 30;
        uncontended_max[e][b] = 0;
        uncontended_upper[e][b] = 0;
        contended_reads[e][b] = 0;
        contended_max[e][b] = 0;
      end
    end
    choose_rows();

    // reset, asserted ahead of the first edge
    rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Insertion 1 stores every row. It has no prior, so it reads nothing and
    // sends each run as a new record. Insertion 2 repeats every row but the
    // healed ones, so each of its runs and each healed segment is one record.
    records_expected = 0;
    offer(tag_word(1));
    for (int e = 0; e < ENGINES; e++) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < QUIET_ROWS; i++) begin
          send_row(quiet_row[e][h][i], segments_of(e, h, i, 1'b0));
          records_expected += 2 * segments_of(e, h, i, 1'b0);
        end
        for (int i = 0; i < BUSY_ROWS; i++) begin
          send_row(busy_row[e][h][i], segments_of(e, h, i, 1'b1));
          records_expected += 2 * segments_of(e, h, i, 1'b1);
        end
        for (int i = 0; i < HEALED_ROWS; i++) begin
          send_row(healed_row[e][h][i], segments_of(e, h, i, 1'b0));
          records_expected += 2 * segments_of(e, h, i, 1'b0);
        end
      end
    end
    offer(tag_word(2));

    // Insertion 2, one row at a time. Successive rows alternate between the
    // bank halves, so the write-back of a row, which waits for the next row to
    // end it, never meets the reads of that next row.
    reads_expected = 0;
    for (int i = 0; i < QUIET_ROWS; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int h = 0; h < 2; h++) begin
          send_row(quiet_row[e][h][i], segments_of(e, h, i, 1'b0));
          reads_expected += words_of(segments_of(e, h, i, 1'b0));
          repeat (QUIET_GAP) @(negedge clk);
        end
      end
    end

    // the same insertion at full rate, all engines on one half at a time
    for (int i = 0; i < BUSY_ROWS; i++) begin
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < ENGINES; e++) begin
          send_row(busy_row[e][h][i], segments_of(e, h, i, 1'b1));
          reads_expected += words_of(segments_of(e, h, i, 1'b1));
        end
      end
    end

    // Its close reads the rows it left out in all four engines at once.
    offer(tag_word(3));
    for (int e = 0; e < ENGINES; e++) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < HEALED_ROWS; i++) begin
          reads_expected += words_of(segments_of(e, h, i, 1'b0));
        end
      end
    end

    // end word of insertion 2, then every read back
    waited = 0;
    while (!(end_words == 2 && last_end_tag == TAG_W'(2)) && waited < END_WORD_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= END_WORD_TIMEOUT) begin
      fail($sformatf("no end word of insertion 2 within %0d cycles of its close (%0d end words seen)",
                     END_WORD_TIMEOUT, end_words));
    end
    repeat (50) @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      if (reads[e].size() != 0) begin
        fail($sformatf("engine %0d has %0d reads that never returned", e, reads[e].size()));
      end
    end

    print_table();
    uncontended_total = 0;
    contended_total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        uncontended_total += uncontended_reads[e][b];
        contended_total += contended_reads[e][b];
        if (uncontended_reads[e][b] == 0) begin
          fail($sformatf("engine %0d was never seen to read bank %0d uncontended", e, b));
        end
        else if (uncontended_upper[e][b] == 0 || uncontended_upper[e][b] == uncontended_reads[e][b]) begin
          fail($sformatf("engine %0d read only one half of bank %0d's addresses uncontended", e, b));
        end
      end
    end
    $display("%0d reads issued, %0d returned, %0d expected from the stimulus", reads_issued, reads_returned, reads_expected);
    $display("%0d uncontended, %0d contended (%0d behind the engine's own queued requests, %0d with a rival at the bank)",
             uncontended_total, contended_total, behind_own_requests, behind_rivals);
    $display("%0d records, %0d expected; %0d cycles", records, records_expected, cycle);
    if (reads_issued != reads_expected) begin
      fail($sformatf("the engines issued %0d reads, the stimulus should give %0d", reads_issued, reads_expected));
    end
    if (records != records_expected) begin
      fail($sformatf("%0d records left the slice, the stimulus should give %0d", records, records_expected));
    end
    if (contended_total == 0) begin
      fail("no read was contended, so the stimulus never tested the split");
    end

    if (failures == 0) begin
      $display("READ BOUND PASS");
      $finish;
    end
    else begin
      $display("READ BOUND FAIL, %0d of the checks failed", failures);
      $fatal(1, "slice read-bound test failed");
    end
  end

endmodule
