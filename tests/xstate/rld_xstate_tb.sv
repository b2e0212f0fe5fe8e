// Four-state check of the slice's control outputs after reset

module rld_xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASE_DEPTH = 1 << 17;

  // stimulus entries of the case files
  localparam logic [3:0] STIM_OFFER = 4'd0;
  localparam logic [3:0] STIM_IDLE = 4'd1;
  localparam logic [3:0] STIM_RESET = 4'd2;
  localparam logic [3:0] STIM_DRAIN = 4'd3;
  localparam logic [3:0] STIM_END = 4'd15;
  localparam logic [3:0] OP_UNREAD = 4'd14;

  // bounds
  localparam int POWER_ON_RESET_CYCLES = 8;
  localparam int CLOSING_EDGE = 3;
  localparam int STALL_BOUND = 20000;
  localparam int TAIL_CYCLES = 3000;
  localparam longint CYCLE_LIMIT = 2000000;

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
  initial begin
    clk = 1'b0;
    forever begin
      #4.25ns;
      clk = ~clk;
    end
  end

  string cases;
  string case_name;
  int stall_percent;
  int seed;
  logic [67:0] stimulus [CASE_DEPTH];
  int stimulus_index;
  int wait_cycles;
  bit reset_seen;
  bit ready_seen;
  bit valid_seen;
  bit finished;
  int edges;
  longint cycle;
  int stalled;
  int tail;
  int words_accepted;
  int results_taken;
  int resets_applied;

  task automatic fail(string message);
    $display("XSTATE FAIL: case %s, cycle %0d: %s", case_name, cycle, message);
    $fatal(1, "stopped at the first unknown");
  endtask

  // Run data is unknown whenever run_valid is low, so any use of it outside a
  // transfer shows up as an unknown output.
  task automatic idle_input();
    run_valid = 1'b0;
    run_data = 'x;
  endtask

  // next entry that drives the input
  task automatic next_stimulus();
    logic [3:0] op;
    bit waiting;

    waiting = 1'b0;
    while (!waiting) begin
      op = stimulus[stimulus_index][67:64];
      case (op)
        STIM_OFFER: begin
          run_valid = 1'b1;
          run_data = stimulus[stimulus_index][63:0];
          waiting = 1'b1;
        end
        // no result is compared here, so a drain is a plain wait
        STIM_IDLE, STIM_DRAIN: begin
          idle_input();
          wait_cycles = int'(stimulus[stimulus_index][31:0]);
          waiting = wait_cycles != 0;
        end
        STIM_RESET: begin
          idle_input();
          rst_n = 1'b0;
          resets_applied++;
          wait_cycles = (stimulus[stimulus_index][31:0] == 0) ? 1 : int'(stimulus[stimulus_index][31:0]);
          waiting = 1'b1;
        end
        STIM_END: begin
          idle_input();
          finished = 1'b1;
          waiting = 1'b1;
        end
        OP_UNREAD: begin
          fail($sformatf("stimulus entry %0d was never read from the case file", stimulus_index));
        end
        // throughput timer entries
        default: ;
      endcase
      if (!finished) begin
        stimulus_index++;
      end
    end
  endtask

  // outputs checked half a cycle after each edge
  task automatic check_outputs();
    if ($isunknown(run_ready) || $isunknown(res_valid)) begin
      fail($sformatf("run_ready %b, res_valid %b", run_ready, res_valid));
    end
    if (res_valid && $isunknown(res_data)) begin
      fail($sformatf("res_valid is high with res_data %h", res_data));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out %b", scan_out));
    end
  endtask

  task automatic step();
    bit run_fire;
    bit res_fire;

    // Transfers at the edge just passed, from the outputs seen before it. The
    // ports work on until the third rising edge after rst_n falls.
    cycle++;
    run_fire = reset_seen && run_valid && ready_seen;
    res_fire = reset_seen && valid_seen && res_ready;
    if (res_fire) begin
      results_taken++;
    end
    if (run_fire) begin
      words_accepted++;
    end

    // Outputs are judged from the edge at which the power-on reset closes the
    // ports, since the port registers have a synchronous reset.
    if (!reset_seen && edges >= CLOSING_EDGE) begin
      reset_seen = 1'b1;
      $asserton(0, dut);
    end
    if (reset_seen) begin
      check_outputs();
    end
    ready_seen = run_ready === 1'b1;
    valid_seen = res_valid === 1'b1;

    res_ready = $urandom_range(99, 0) >= stall_percent;

    if (finished) begin
      tail++;
      if (tail >= TAIL_CYCLES) begin
        if (words_accepted == 0 || results_taken == 0) begin
          fail($sformatf("%0d words accepted and %0d results taken, too few to judge", words_accepted, results_taken));
        end
        $display("case %s: %0d cycles, %0d words accepted, %0d results taken, %0d resets after power-on",
                 case_name, cycle, words_accepted, results_taken, resets_applied);
        $display("XSTATE PASS");
        $finish;
      end
    end
    else if (wait_cycles > 0) begin
      wait_cycles--;
      if (wait_cycles == 0) begin
        rst_n = 1'b1;
        next_stimulus();
      end
    end
    else if (run_fire) begin
      next_stimulus();
    end

    stalled = (run_valid && !run_fire) ? stalled + 1 : 0;
    if (stalled > STALL_BOUND) begin
      fail($sformatf("input stalled for %0d cycles", stalled));
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
    end
  endtask

  always @(posedge clk) begin
    edges++;
  end

  initial begin
    edges = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    res_ready = 1'b1;
    idle_input();
    cycle = 0;
    stalled = 0;
    tail = 0;
    words_accepted = 0;
    results_taken = 0;
    resets_applied = 0;
    reset_seen = 1'b0;
    ready_seen = 1'b0;
    valid_seen = 1'b0;
    finished = 1'b0;
    stimulus_index = 0;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "reset";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < CASE_DEPTH; i++) begin
      stimulus[i] = {OP_UNREAD, 64'd0};
    end
    $readmemh({cases, "/", case_name, ".stim.hex"}, stimulus);

    // Power-on reset from the first instant, so every register starts unknown.
    // The reset reaches the slice's registers through plain synchronizer
    // stages that start unknown too, so the RTL's assertions, which their
    // reset holds off, wait until it has closed the ports.
    $assertoff(0, dut);
    rst_n = 1'b0;
    wait_cycles = POWER_ON_RESET_CYCLES;

    forever begin
      @(negedge clk);
      step();
    end
  end

endmodule
