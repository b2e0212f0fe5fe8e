// Bank request port: prior reads and write-back words onto the crossbar
//
// Read jobs from the fetch expand into one read per word, in word order, and
// write-back words wait in a write queue. One request leaves the port register
// per cycle, and only while the registered req_ready is high. Reads go first,
// unless the write queue holds WRITE_FIRST_LEVEL words. Read data comes
// back in request order through the response register.

module rld_bank_port
  import rld_pkg::*;
#(
  parameter int WRITE_FIRST_LEVEL = WRITE_QUEUE_DEPTH / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] engine_id,

  // read jobs
  input  logic job_push,
  input  logic [INDEX_W-1:0] job_index,
  input  logic [1:0] job_last_word,
  output logic job_room,

  // write-back words
  input  logic write_push,
  input  logic [INDEX_W-1:0] write_index,
  input  logic [1:0] write_word,
  input  logic [63:0] write_data,
  output logic [$clog2(WRITE_QUEUE_DEPTH):0] write_queued,

  // crossbar port
  output logic req_valid,
  output logic req_write,
  output logic [2:0] req_bank,
  output logic [BANK_AW-1:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic req_ready,
  input  logic rsp_valid,
  input  logic [63:0] rsp_data,

  // read data
  output logic return_valid,
  output logic [63:0] return_word,

  output logic busy
);

  localparam int JOB_DEPTH = 4;
  localparam int JOB_CW = $clog2(JOB_DEPTH) + 1;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [1:0] last_word;
  } job_t;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [1:0] word;
    logic [63:0] data;
  } write_t;

  // registered crossbar inputs
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      ready_q <= req_ready;
      return_valid <= rsp_valid;
    end
  end

  // The response word was taken in every cycle before. Only a valid one is
  // read, so its clock now runs with rsp_valid alone.
  logic return_clk;

  rld_clock_gate u_return_gate (
    .clk(clk),
    .enable(rsp_valid),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_word <= rsp_data;
  end

  // read jobs
  job_t job_in;
  job_t job;
  logic job_valid;
  logic job_pop;
  logic [JOB_CW-1:0] jobs_queued;
  logic [1:0] read_word;

  assign job_in.index = job_index;
  assign job_in.last_word = job_last_word;
  assign job_room = jobs_queued < JOB_CW'(JOB_DEPTH);

  rld_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(JOB_DEPTH)
  ) u_jobs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(job_push),
    .push_data(job_in),
    .pop(job_pop),
    .head(job),
    .not_empty(job_valid),
    .count(jobs_queued)
  );

  // write queue
  write_t write_in;
  write_t write_head;
  logic write_valid;
  logic write_pop;

  assign write_in.index = write_index;
  assign write_in.word = write_word;
  assign write_in.data = write_data;

  rld_fifo #(
    .WIDTH($bits(write_t)),
    .DEPTH(WRITE_QUEUE_DEPTH)
  ) u_writes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(write_push),
    .push_data(write_in),
    .pop(write_pop),
    .head(write_head),
    .not_empty(write_valid),
    .count(write_queued)
  );

  // request choice
  logic choose_write;
  logic issue;
  logic [INDEX_W-1:0] issue_index;
  logic [1:0] issue_word;

  assign choose_write = write_valid && (!job_valid || write_queued >= ($bits(write_queued))'(WRITE_FIRST_LEVEL));
  assign issue = ready_q && (job_valid || write_valid);
  assign write_pop = issue && choose_write;
  assign job_pop = issue && !choose_write && read_word == job.last_word;
  assign issue_index = choose_write ? write_head.index : job.index;
  assign issue_word = choose_write ? write_head.word : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else if (job_pop)
      read_word <= '0;
    else if (issue && !choose_write)
      read_word <= read_word + 1'b1;
  end

  // port register; word w of a row is in bank {o[2], w + e} at {o[OFFSET_W-1:3], e}
  logic request_clk;
  logic wdata_clk;

  rld_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  rld_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_pop),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= issue;
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
    end else begin
      req_write <= choose_write;
      req_bank <= {issue_index[0], issue_word + engine_id};
      req_addr <= {issue_index[INDEX_W-1:1], engine_id};
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n)
      req_wdata <= '0;
    else
      req_wdata <= write_head.data;
  end

  assign busy = job_valid || write_valid || req_valid;

endmodule
