// Run buffer between the dispatcher and the sweep, with row starts for the fetch
//
// Every dispatched run is written into the run buffer SRAM in the cycle after
// it arrives, so the input never waits. In cycles without a write the buffer
// is read in arrival order into a short run queue for the sweep, and the row
// start of each first run is copied into a row queue for the fetch. A credit
// goes back to the dispatcher for every buffer read.

module rld_run_queue
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  // dispatcher port
  input  logic disp_valid,
  input  logic [63:0] disp_data,
  output logic disp_credit,

  // row starts for the fetch
  output logic start_valid,
  output row_start_t start,
  input  logic start_take,

  // runs for the sweep
  output logic run_valid,
  output run_entry_t run,
  input  logic run_take,

  output logic busy
);

  localparam int BUFFER_AW = $clog2(RUN_BUFFER_DEPTH);
  localparam int QUEUE_CW = $clog2(RUN_QUEUE_DEPTH) + 1;

  // buffered run
  typedef struct packed {
    logic row_first;
    row_start_t start;
    run_entry_t run;
  } buffered_run_t;

  localparam int PAD_W = 64 - $bits(buffered_run_t);

  // input register
  logic in_valid;
  buffered_run_t in_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= disp_valid;
  end

  // The run is taken without a load condition, so that disp_valid drives one
  // flop and the clock gate only. Its clock runs in the cycles of a valid run.
  logic in_clk;

  rld_clock_gate u_in_gate (
    .clk(clk),
    .enable(disp_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_run.row_first <= disp_data[DISP_FIRST];
    in_run.start.index <= disp_data[DISP_ROW_LO+OFFSET_W-1:DISP_ROW_LO+2];
    in_run.start.classes <= disp_data[DISP_CLASSES_HI:DISP_CLASSES_LO];
    in_run.start.threshold <= disp_data[DISP_THRESHOLD_HI:DISP_THRESHOLD_LO];
    in_run.run.row_last <= disp_data[DISP_LAST];
    in_run.run.last <= disp_data[29:16];
    in_run.run.first <= disp_data[13:0];
  end

  // buffer pointers
  logic [BUFFER_AW-1:0] write_addr;
  logic [BUFFER_AW-1:0] read_addr;
  logic [BUFFER_AW:0] stored;
  logic read_pending;
  logic [QUEUE_CW-1:0] queued;
  logic buffer_read;

  logic read_valid;

  assign buffer_read = !in_valid && stored != '0 && (queued + read_pending + read_valid) < QUEUE_CW'(RUN_QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      disp_credit <= 1'b0;
    end else begin
      if (in_valid)
        write_addr <= write_addr + 1'b1;
      if (buffer_read)
        read_addr <= read_addr + 1'b1;
      if (in_valid)
        stored <= stored + 1'b1;
      else if (buffer_read)
        stored <= stored - 1'b1;
      read_pending <= buffer_read;
      disp_credit <= buffer_read;
    end
  end

  // run buffer
  logic [63:0] read_word;
  buffered_run_t read_run;

  rld_run_sram u_buffer (
    .clk(clk),
    .test_mode(test_mode),
    .read(buffer_read),
    .write(in_valid),
    .addr(in_valid ? write_addr : read_addr),
    .wdata({{PAD_W{1'b0}}, in_run}),
    .rdata(read_word)
  );

  // The SRAM output is registered before any decode, since the macro's
  // access time leaves under 3 ns of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_pending;
  end

  logic read_clk;

  rld_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_run <= read_word[$bits(buffered_run_t)-1:0];
  end

  // run queue
  rld_fifo #(
    .WIDTH($bits(run_entry_t)),
    .DEPTH(RUN_QUEUE_DEPTH)
  ) u_runs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(read_valid),
    .push_data(read_run.run),
    .pop(run_take),
    .head(run),
    .not_empty(run_valid),
    .count(queued)
  );

  // row queue, never fuller than the run queue
  logic [QUEUE_CW-1:0] starts_queued;

  rld_fifo #(
    .WIDTH($bits(row_start_t)),
    .DEPTH(RUN_QUEUE_DEPTH)
  ) u_starts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(read_valid && read_run.row_first),
    .push_data(read_run.start),
    .pop(start_take),
    .head(start),
    .not_empty(start_valid),
    .count(starts_queued)
  );

  assign busy = in_valid || stored != '0 || read_pending || read_valid || run_valid || start_valid;

endmodule
