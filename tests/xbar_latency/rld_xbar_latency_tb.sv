// Bank-read latency and ordering test of the crossbar with the eight segment banks

module rld_xbar_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rld_pkg::*;

  localparam real PERIOD_NS = 8.5;
  localparam int LATENCY_BOUND = 6;
  localparam int WORDS_PER_BANK = 4;
  localparam int CONTENDED_ROUNDS = 3;
  localparam int RESPONSE_TIMEOUT = 300;
  localparam int CYCLE_LIMIT = 50000;

  typedef struct {
    bit write;
    int bank;
    logic [BANK_AW-1:0] address;
    logic [63:0] data;
    bit timed;
  } request_t;

  typedef struct {
    logic [63:0] data;
    int launch_cycle;
    int bank;
    bit timed;
  } read_t;

  logic clk;
  logic rst_n;

  logic [ENGINES-1:0] eng_req_valid;
  logic [ENGINES-1:0] eng_req_write;
  logic [ENGINES-1:0][2:0] eng_req_bank;
  logic [ENGINES-1:0][BANK_AW-1:0] eng_req_addr;
  logic [ENGINES-1:0][63:0] eng_req_wdata;
  logic [ENGINES-1:0] eng_req_ready;
  logic [ENGINES-1:0] eng_rsp_valid;
  logic [ENGINES-1:0][63:0] eng_rsp_data;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][BANK_AW-1:0] bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  rld_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .eng_req_valid(eng_req_valid),
    .eng_req_write(eng_req_write),
    .eng_req_bank(eng_req_bank),
    .eng_req_addr(eng_req_addr),
    .eng_req_wdata(eng_req_wdata),
    .eng_req_ready(eng_req_ready),
    .eng_rsp_valid(eng_rsp_valid),
    .eng_rsp_data(eng_rsp_data),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rld_bank_sram u_bank (
      .clk(clk),
      .test_mode(1'b0),
      .read(bank_read[b]),
      .write(bank_write[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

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

  int failures;
  int responses;
  int latency [ENGINES][BANKS];
  int ready_low_cycles [ENGINES];
  logic [63:0] shadow [BANKS][1 << BANK_AW];
  request_t requests [ENGINES][$];
  read_t reads [ENGINES][$];
  logic [ENGINES-1:0] ready_last;
  logic [ENGINES-1:0] ready_before_last;

  task automatic fail(string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Every engine owns the addresses whose low bits are its number, as in the
  // slice's bank map, so engines never share a word. Words 0 and 1, and 2 and
  // 3, differ only in the top address bit, so a path that loses that bit
  // returns the later word for both.
  function automatic logic [BANK_AW-1:0] word_address(int engine, int bank, int word);
    return {1'(word), (BANK_AW - 3)'((word / 2) * 37 + bank * 11 + 5), 2'(engine)};
  endfunction

  function automatic logic [63:0] known_word(int engine, int bank, int word);
    return {8'(engine), 8'(bank), 16'(word), 32'hA5C3_0F5A ^ {16'(bank * 977 + word), 16'(engine * 4099)}};
  endfunction

  // The test works at the falling edge, where every register output is settled.
  // A request driven at falling edge n is what a port register loaded at rising
  // edge n holds, and a response seen at falling edge m is captured by the
  // engine's response register at rising edge m + 1.
  always @(negedge clk) begin
    // engine response registers
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_n && eng_rsp_valid[e]) begin
        if (reads[e].size() == 0) begin
          fail($sformatf("engine %0d got a response %h with no read outstanding", e, eng_rsp_data[e]));
        end
        else begin
          read_t read;
          int cycles;
          read = reads[e].pop_front();
          responses++;
          cycles = cycle + 1 - read.launch_cycle;
          if (eng_rsp_data[e] !== read.data) begin
            fail($sformatf("engine %0d read of bank %0d returned %h, expected %h",
                           e, read.bank, eng_rsp_data[e], read.data));
          end
          if (read.timed && cycles > latency[e][read.bank]) begin
            latency[e][read.bank] = cycles;
          end
        end
      end
    end

    // engine request port registers, started only while the engine's registered
    // copy of eng_req_ready is high
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_n && !eng_req_ready[e]) begin
        ready_low_cycles[e]++;
      end
      if (rst_n && ready_before_last[e] && requests[e].size() > 0) begin
        request_t request;
        request = requests[e].pop_front();
        eng_req_valid[e] = 1'b1;
        eng_req_write[e] = request.write;
        eng_req_bank[e] = 3'(request.bank);
        eng_req_addr[e] = request.address;
        eng_req_wdata[e] = request.write ? request.data : 64'd0;
        if (request.write) begin
          shadow[request.bank][request.address] = request.data;
        end
        else begin
          read_t read;
          read.data = shadow[request.bank][request.address];
          read.launch_cycle = cycle;
          read.bank = request.bank;
          read.timed = request.timed;
          reads[e].push_back(read);
        end
      end
      else begin
        eng_req_valid[e] = 1'b0;
      end
    end
    ready_before_last = ready_last;
    ready_last = rst_n ? eng_req_ready : '0;
  end

  task automatic request(int engine, bit write, int bank, int word, logic [63:0] data, bit timed);
    request_t entry;
    entry.write = write;
    entry.bank = bank;
    entry.address = word_address(engine, bank, word);
    entry.data = data;
    entry.timed = timed;
    requests[engine].push_back(entry);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += requests[e].size() + reads[e].size();
    end
    return total;
  endfunction

  task automatic wait_quiet();
    int waited;

    waited = 0;
    while (outstanding() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("%0d requests and reads still outstanding after %0d cycles", outstanding(), waited));
        for (int e = 0; e < ENGINES; e++) begin
          requests[e].delete();
          reads[e].delete();
        end
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic print_latency();
    string line;

    $display("uncontended read latency in cycles, request on the engine port to the engine's response register");
    line = "        ";
    for (int b = 0; b < BANKS; b++) begin
      line = {line, $sformatf("  bank%0d", b)};
    end
    $display("%s", line);
    for (int e = 0; e < ENGINES; e++) begin
      line = $sformatf("engine%0d", e);
      for (int b = 0; b < BANKS; b++) begin
        line = {line, $sformatf("%7d", latency[e][b])};
      end
      $display("%s", line);
    end
  endtask

  // cycle limit
  initial begin
    wait (cycle > CYCLE_LIMIT);
    $display("FAIL cycle %0d: cycle limit reached", cycle);
    $display("BENCH FAIL");
    $fatal(1, "crossbar latency test did not finish");
  end

  initial begin
    int low_before [ENGINES];

    failures = 0;
    responses = 0;
    ready_last = '0;
    ready_before_last = '0;
    eng_req_valid = '0;
    eng_req_write = '0;
    eng_req_bank = '0;
    eng_req_addr = '0;
    eng_req_wdata = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ready_low_cycles[e] = 0;
      for (int b = 0; b < BANKS; b++) begin
        latency[e][b] = 0;
      end
    end

    $display("%0d banks of %0d words", BANKS, 1 << BANK_AW);

    // reset
    rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // write pass, every engine to every bank, the engines on different banks
    for (int word = 0; word < WORDS_PER_BANK; word++) begin
      for (int step = 0; step < BANKS; step++) begin
        for (int e = 0; e < ENGINES; e++) begin
          int bank;
          bank = (step + 2 * e) % BANKS;
          request(e, 1'b1, bank, word, known_word(e, bank, word), 1'b0);
        end
      end
    end
    wait_quiet();

    // uncontended reads, one in flight in the whole crossbar
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int word = 0; word < WORDS_PER_BANK; word++) begin
          request(e, 1'b0, b, word, 64'd0, 1'b1);
          wait_quiet();
        end
      end
    end
    print_latency();
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (latency[e][b] > LATENCY_BOUND) begin
          fail($sformatf("engine %0d reads bank %0d in %0d cycles, above %0d", e, b, latency[e][b], LATENCY_BOUND));
        end
        if (latency[e][b] == 0) begin
          fail($sformatf("engine %0d read of bank %0d was never timed", e, b));
        end
      end
    end

    // Contended pass: all engines on one bank, for every bank. Each word is read,
    // overwritten and read again, so a read that overtook the write returns the
    // old word.
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        low_before[e] = ready_low_cycles[e];
        for (int round = 1; round <= CONTENDED_ROUNDS; round++) begin
          for (int word = 0; word < WORDS_PER_BANK; word++) begin
            request(e, 1'b0, b, word, 64'd0, 1'b0);
            request(e, 1'b1, b, word, known_word(e, b, word) ^ {64{1'(round)}} ^ 64'(round), 1'b0);
            request(e, 1'b0, b, word, 64'd0, 1'b0);
            request(e, 1'b0, b, (word + 1) % WORDS_PER_BANK, 64'd0, 1'b0);
          end
        end
      end
      wait_quiet();
      for (int e = 0; e < ENGINES; e++) begin
        if (ready_low_cycles[e] == low_before[e]) begin
          fail($sformatf("eng_req_ready of engine %0d never fell while all engines used bank %0d", e, b));
        end
      end
    end
    $display("%0d read responses checked, in order and with their data", responses);

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
  end

endmodule
