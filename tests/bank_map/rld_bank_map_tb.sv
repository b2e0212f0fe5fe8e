// Row map of the dispatcher, run buffer, bank port, crossbar and result port against the model's

module rld_bank_map_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rld_pkg::*;

  localparam real PERIOD_NS = 8.5;
  localparam int WORDS = 4;
  localparam int STEP_TIMEOUT = 100;
  localparam int SHOWN_MAX = 10;

  // The base has its low bit set, so a map that reads the row bit above the
  // offset sees a 1 there.
`ifdef RLD_2K
  localparam logic [BASE_W-1:0] BASE = 5'b10101;
`else
  localparam logic [BASE_W-1:0] BASE = 6'b101011;
`endif

  typedef struct {
    int engine;
    logic [63:0] data;
  } dispatched_t;

  typedef struct {
    bit write;
    int bank;
    int address;
    logic [63:0] data;
  } access_t;

  logic clk;
  logic rst_n;

  // dispatcher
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
  logic close_report;
  logic [15:0] close_dropped;
  logic [15:0] close_errors;

  rld_dispatch u_dispatch (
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
    .idle('1),
    .close_report(close_report),
    .close_dropped(close_dropped),
    .close_errors(close_errors),
    .close_busy(1'b0)
  );

  // run buffer, shared by the engines because rows pass one at a time
  logic buffer_valid;
  logic [63:0] buffer_data;
  logic buffer_credit;
  logic start_valid;
  row_start_t start;
  logic start_take;
  logic queued_run_valid;
  run_entry_t queued_run;
  logic run_queue_busy;

  rld_run_queue u_run_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .disp_valid(buffer_valid),
    .disp_data(buffer_data),
    .disp_credit(buffer_credit),
    .start_valid(start_valid),
    .start(start),
    .start_take(start_take),
    .run_valid(queued_run_valid),
    .run(queued_run),
    .run_take(queued_run_valid),
    .busy(run_queue_busy)
  );

  // bank port
  logic [1:0] engine_id;
  logic job_push;
  logic [INDEX_W-1:0] job_index;
  logic job_room;
  logic write_push;
  logic [INDEX_W-1:0] write_index;
  logic [1:0] write_word;
  logic [63:0] write_data;
  logic [$clog2(WRITE_QUEUE_DEPTH):0] write_queued;
  logic req_valid;
  logic req_write;
  logic [2:0] req_bank;
  logic [BANK_AW-1:0] req_addr;
  logic [63:0] req_wdata;
  logic req_ready;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic return_valid;
  logic [63:0] return_word;
  logic port_busy;

  rld_bank_port u_bank_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .engine_id(engine_id),
    .job_push(job_push),
    .job_index(job_index),
    .job_last_word(2'(WORDS_PER_ROW - 1)),
    .job_room(job_room),
    .write_push(write_push),
    .write_index(write_index),
    .write_word(write_word),
    .write_data(write_data),
    .write_queued(write_queued),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_bank(req_bank),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .return_valid(return_valid),
    .return_word(return_word),
    .busy(port_busy)
  );

  // crossbar, with the bank port on the port of the row's engine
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

  always_comb begin
    eng_req_valid = '0;
    eng_req_write = '0;
    for (int e = 0; e < ENGINES; e++) begin
      eng_req_bank[e] = req_bank;
      eng_req_addr[e] = req_addr;
      eng_req_wdata[e] = req_wdata;
    end
    eng_req_valid[engine_id] = req_valid;
    eng_req_write[engine_id] = req_write;
    req_ready = eng_req_ready[engine_id];
    rsp_valid = eng_rsp_valid[engine_id];
    rsp_data = eng_rsp_data[engine_id];
  end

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

  // Each bank stand-in answers a read with its own bank number and the
  // address, one cycle after the request register, as the SRAM does.
  function automatic logic [63:0] bank_word(int bank, int address);
    return {32'hb0b0_0000 | 32'(bank), 32'(address)};
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read[b]) begin
        bank_rdata[b] <= bank_word(b, int'(bank_addr[b]));
      end
    end
  end

  // result port
  logic record_valid;
  logic [INDEX_W-1:0] record_index;
  logic out_valid;
  logic [63:0] out_data;
  logic out_credit;
  logic [$clog2(OUT_QUEUE_DEPTH):0] out_queued;

  rld_result_out u_result_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .engine_id(engine_id),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .record_valid(record_valid),
    .record_report(1'b1),
    .record_class(CLASS_NEW),
    .record_count(COUNT_W'(1)),
    .record_first(COL_W'(3)),
    .record_last(COL_W'(9)),
    .record_index(record_index),
    .record_classes(4'b0001),
    .error(1'b0),
    .count_word(1'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .out_queued(out_queued)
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

  // model map
  int model_engine [ROWS_PER_WINDOW];
  int model_index [ROWS_PER_WINDOW];
  int model_bank [ROWS_PER_WINDOW][WORDS];
  int model_address [ROWS_PER_WINDOW][WORDS];

  task automatic read_model_map();
    string path;
    int file;
    int fields;
    int offset;
    int bank [WORDS];
    int address [WORDS];

    if (!$value$plusargs("map=%s", path)) begin
      $fatal(1, "no model map given, +map=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the model map %s", path);
    end
    for (int o = 0; o < ROWS_PER_WINDOW; o++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d\n", offset, model_engine[o], model_index[o],
                       bank[0], address[0], bank[1], address[1], bank[2], address[2], bank[3], address[3]);
      if (fields != 11 || offset != o) begin
        $fatal(1, "line %0d of %s does not hold offset %0d", o + 1, path, o);
      end
      for (int w = 0; w < WORDS; w++) begin
        model_bank[o][w] = bank[w];
        model_address[o][w] = address[w];
      end
    end
    if ($fscanf(file, "%d", offset) == 1) begin
      $fatal(1, "%s holds more than %0d rows", path, ROWS_PER_WINDOW);
    end
    $fclose(file);
  endtask

  // run input: the base, a tag, one run on every offset, and a tag that ends the last row
  logic [63:0] words [$];
  int offered;
  logic taken;

  function automatic logic [63:0] config_word(logic [3:0] item, logic [15:0] value);
    return {KIND_CONFIG, 2'b00, item, 40'd0, value};
  endfunction

  function automatic logic [63:0] run_word(logic [ROW_W-1:0] row);
    return {KIND_RUN, 14'd0, row, 2'b00, COL_W'(9), 2'b00, COL_W'(3)};
  endfunction

  function automatic logic [ROW_W-1:0] row_of(int offset);
    return {BASE, OFFSET_W'(offset)};
  endfunction

  always @(posedge clk) begin
    taken <= run_valid && run_ready;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      run_valid = 1'b0;
      run_data = '0;
    end
    else begin
      if (taken) begin
        offered++;
      end
      run_valid = offered < words.size();
      run_data = run_valid ? words[offered] : '0;
    end
  end

  // engine and merger stand-ins, which give every credit back and end a close at once
  dispatched_t dispatched [$];
  int dispatch_faults;

  always @(posedge clk) begin
    disp_credit <= rst_n ? disp_valid : '0;
    close_done <= rst_n && close_req ? '1 : '0;
    out_credit <= rst_n && out_valid;
    if (rst_n) begin
      if (!$onehot0(disp_valid)) begin
        dispatch_faults++;
        $display("FAIL cycle %0d: disp_valid %b names several engines", cycle, disp_valid);
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (disp_valid[e]) begin
          dispatched.push_back('{engine: e, data: disp_data});
        end
      end
    end
  end

  // bank accesses, at the engine port and at the banks
  access_t port_seen [$];
  access_t bank_seen [$];
  logic [63:0] returned [$];
  int bank_faults;

  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid) begin
        port_seen.push_back('{write: req_write, bank: int'(req_bank), address: int'(req_addr), data: req_wdata});
      end
      if (!$onehot0(bank_read | bank_write) || (bank_read & bank_write) != '0) begin
        bank_faults++;
        $display("FAIL cycle %0d: banks read %b and written %b for one request", cycle, bank_read, bank_write);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_read[b] || bank_write[b]) begin
          bank_seen.push_back('{write: bank_write[b], bank: b, address: int'(bank_addr[b]), data: bank_wdata[b]});
        end
      end
      if (return_valid) begin
        returned.push_back(return_word);
      end
    end
  end

  // what the RTL gives one row, and the faults met on the way
  int rtl_engine;
  int rtl_index;
  int rtl_bank [WORDS];
  int rtl_address [WORDS];
  string notes;

  task automatic note(string text);
    notes = {notes, notes == "" ? "" : ", ", text};
  endtask

  // one cycle of a wait that gives up after STEP_TIMEOUT cycles
  int waited;

  task automatic step(string what, int offset);
    @(negedge clk);
    waited++;
    if (waited > STEP_TIMEOUT) begin
      $display("FAIL cycle %0d: offset %0d waits for %s", cycle, offset, what);
      $fatal(1, "bank map test stalled");
    end
  endtask

  // The reads give the row's places. The writes must go to the same places,
  // and each access must reach the bank that the port names.
  bit placed [int];

  task automatic check_accesses(int offset, bit write);
    string kind;
    kind = write ? "write" : "read";
    waited = 0;
    while (port_seen.size() < WORDS_PER_ROW || bank_seen.size() < WORDS_PER_ROW) begin
      step({"its ", kind, "s"}, offset);
    end
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      access_t port;
      access_t bank;
      port = port_seen.pop_front();
      bank = bank_seen.pop_front();
      if (port.write != write || bank.write != write) begin
        note($sformatf("word %0d %s arrives as another kind", w, kind));
      end
      if (!write) begin
        rtl_bank[w] = port.bank;
        rtl_address[w] = port.address;
      end
      else if (port.bank != rtl_bank[w] || port.address != rtl_address[w]) begin
        note($sformatf("word %0d written at %0d/%0d", w, port.bank, port.address));
      end
      if (bank.bank != port.bank || bank.address != port.address) begin
        note($sformatf("word %0d %s reaches %0d/%0d", w, kind, bank.bank, bank.address));
      end
      if (write) begin
        placed[bank.bank << 16 | bank.address] = 1'b1;
        if (bank.data !== {32'(offset), 32'(w)}) begin
          note($sformatf("word %0d writes %h", w, bank.data));
        end
      end
    end
  endtask

  // one row through every unit, each driven with what the unit before gave
  int rows_differing;
  int shown;
  int engine_rows [ENGINES];

  task automatic map_row(int offset, dispatched_t sent);
    logic [INDEX_W-1:0] index;
    bit differs;
    string line;

    notes = "";

    // dispatcher
    if (sent.data[DISP_ROW_LO+ROW_W-1:DISP_ROW_LO] !== row_of(offset)) begin
      note($sformatf("dispatched row %0d", sent.data[DISP_ROW_LO+ROW_W-1:DISP_ROW_LO]));
    end
    rtl_engine = sent.engine;
    engine_rows[sent.engine]++;

    // run buffer
    buffer_valid = 1'b1;
    buffer_data = sent.data;
    @(negedge clk);
    buffer_valid = 1'b0;
    waited = 0;
    while (!start_valid) begin
      step("its row start", offset);
    end
    index = start.index;
    rtl_index = int'(index);
    start_take = 1'b1;
    @(negedge clk);
    start_take = 1'b0;

    // prior reads, then the write-back words
    engine_id = 2'(sent.engine);
    job_index = index;
    job_push = 1'b1;
    @(negedge clk);
    job_push = 1'b0;
    check_accesses(offset, 1'b0);
    waited = 0;
    while (returned.size() < WORDS_PER_ROW) begin
      step("its read data", offset);
    end
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      logic [63:0] word;
      word = returned.pop_front();
      if (word !== bank_word(rtl_bank[w], rtl_address[w])) begin
        note($sformatf("word %0d reads back %h", w, word));
      end
    end

    write_index = index;
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      write_push = 1'b1;
      write_word = 2'(w);
      write_data = {32'(offset), 32'(w)};
      @(negedge clk);
    end
    write_push = 1'b0;
    check_accesses(offset, 1'b1);

    // the row number that a record of this engine and index carries
    record_index = index;
    record_valid = 1'b1;
    @(negedge clk);
    record_valid = 1'b0;
    waited = 0;
    while (!out_valid) begin
      step("its record", offset);
    end
    if (out_data[47:32] !== row_of(offset)) begin
      note($sformatf("record row %0d", out_data[47:32]));
    end

    waited = 0;
    while (port_busy || run_queue_busy || out_valid || returned.size() != 0) begin
      step("the units to empty", offset);
    end

    // against the model
    differs = rtl_engine != model_engine[offset] || rtl_index != model_index[offset];
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      differs |= rtl_bank[w] != model_bank[offset][w] || rtl_address[w] != model_address[offset][w];
    end
    if (differs || notes != "") begin
      rows_differing++;
      if (shown < SHOWN_MAX) begin
        shown++;
        line = $sformatf("FAIL offset %0d: engine %0d index %0d places", offset, rtl_engine, rtl_index);
        for (int w = 0; w < WORDS_PER_ROW; w++) begin
          line = {line, $sformatf(" %0d/%0d", rtl_bank[w], rtl_address[w])};
        end
        line = {line, $sformatf(", model engine %0d index %0d places", model_engine[offset], model_index[offset])};
        for (int w = 0; w < WORDS_PER_ROW; w++) begin
          line = {line, $sformatf(" %0d/%0d", model_bank[offset][w], model_address[offset][w])};
        end
        if (notes != "") begin
          line = {line, "; ", notes};
        end
        $display("%s", line);
      end
    end
  endtask

  initial begin
    read_model_map();
    words.push_back(config_word(ITEM_BASE, 16'(BASE) << OFFSET_W));
    words.push_back(config_word(ITEM_TAG, 16'd1));
    for (int o = 0; o < ROWS_PER_WINDOW; o++) begin
      words.push_back(run_word(row_of(o)));
    end
    words.push_back(config_word(ITEM_TAG, 16'd2));

    offered = 0;
    dispatch_faults = 0;
    bank_faults = 0;
    rows_differing = 0;
    shown = 0;
    buffer_valid = 1'b0;
    buffer_data = '0;
    start_take = 1'b0;
    engine_id = '0;
    job_push = 1'b0;
    job_index = '0;
    write_push = 1'b0;
    write_index = '0;
    write_word = '0;
    write_data = '0;
    record_valid = 1'b0;
    record_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_rows[e] = 0;
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int o = 0; o < ROWS_PER_WINDOW; o++) begin
      waited = 0;
      while (dispatched.size() == 0) begin
        step("the dispatcher", o);
      end
      if (cfg_base !== BASE) begin
        $display("FAIL cycle %0d: window base %0d, expected %0d", cycle, cfg_base, BASE);
        $fatal(1, "bank map test has the wrong window");
      end
      map_row(o, dispatched.pop_front());
    end

    $display("");
    $display("%0d rows per window, %0d words per row, base %0d", ROWS_PER_WINDOW, WORDS_PER_ROW, BASE);
    $display("rows per engine %0d %0d %0d %0d", engine_rows[0], engine_rows[1], engine_rows[2], engine_rows[3]);
    $display("%0d bank places written for %0d words", placed.num(), ROWS_PER_WINDOW * WORDS_PER_ROW);
    if (dispatched.size() != 0) begin
      dispatch_faults++;
      $display("FAIL %0d runs dispatched beyond the window", dispatched.size());
    end
    if (placed.num() != ROWS_PER_WINDOW * WORDS_PER_ROW) begin
      $display("FAIL two words of the window share a bank place");
    end
    if (rows_differing != 0 || dispatch_faults != 0 || bank_faults != 0
        || placed.num() != ROWS_PER_WINDOW * WORDS_PER_ROW) begin
      $display("BANK MAP FAIL, %0d of %0d offsets differ from the model", rows_differing, ROWS_PER_WINDOW);
      $fatal(1, "bank map test failed");
    end
    $display("BANK MAP PASS, %0d offsets as the model maps them, %0d cycles", ROWS_PER_WINDOW, cycle);
    $finish;
  end

endmodule
