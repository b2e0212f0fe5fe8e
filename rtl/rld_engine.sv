// Engine partition: classifies the rows of one quarter of the window

`ifdef RLD_2K
module rld_engine_2k
`else
module rld_engine
`endif
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_ENGINE-1:0] scan_in,
  output logic [SCAN_ENGINE-1:0] scan_out,

  // insertion control
  input  logic [1:0] engine_id,
  input  logic [BASE_W-1:0] cfg_base,
  input  logic [TAG_W-1:0] cfg_tag,
  input  logic cfg_prior_valid,
  input  logic [3:0] cfg_classes,
  input  logic close_req,
  output logic close_done,
  output logic idle,

  // runs from the dispatcher
  input  logic disp_valid,
  input  logic [63:0] disp_data,
  output logic disp_credit,

  // bank requests and returns
  output logic req_valid,
  output logic req_write,
  output logic [2:0] req_bank,
  output logic [BANK_AW-1:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic req_ready,
  input  logic rsp_valid,
  input  logic [63:0] rsp_data,

  // results
  output logic out_valid,
  output logic [63:0] out_data,
  input  logic out_credit
);

  localparam int OUT_CW = $clog2(OUT_QUEUE_DEPTH) + 1;
  localparam int WRITE_CW = $clog2(WRITE_QUEUE_DEPTH) + 1;

  // The stall leaves room for what is already on its way to the queues when
  // it takes hold. That is up to six records, and up to five bank words, one
  // for each row between the sweep and the write queue.
  localparam int OUT_STALL_LEVEL = OUT_QUEUE_DEPTH - 6;
  localparam int WRITE_STALL_LEVEL = WRITE_QUEUE_DEPTH - 5;

  assign scan_out = '0;

  // insertion control
  logic [1:0] engine_q;
  logic [BASE_W-1:0] base_q;
  logic [TAG_W-1:0] tag_q;
  logic prior_valid_q;
  logic [3:0] classes_q;
  logic close_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_q <= '0;
      base_q <= '0;
      tag_q <= '0;
      prior_valid_q <= 1'b0;
      classes_q <= '0;
      close_req_q <= 1'b0;
    end else begin
      engine_q <= engine_id;
      base_q <= cfg_base;
      tag_q <= cfg_tag;
      prior_valid_q <= cfg_prior_valid;
      classes_q <= cfg_classes;
      close_req_q <= close_req;
    end
  end

  // run buffer
  logic start_valid;
  row_start_t start;
  logic start_take;
  logic run_valid;
  run_entry_t run;
  logic run_take;
  logic queue_busy;

  rld_run_queue u_run_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_credit(disp_credit),
    .start_valid(start_valid),
    .start(start),
    .start_take(start_take),
    .run_valid(run_valid),
    .run(run),
    .run_take(run_take),
    .busy(queue_busy)
  );

  // directory and fetch
  logic row_valid;
  row_desc_t row;
  logic row_take;
  logic prior_valid;
  prior_entry_t prior;
  logic prior_take;
  logic job_push;
  logic [INDEX_W-1:0] job_index;
  logic [1:0] job_last_word;
  logic job_room;
  logic return_valid;
  logic [63:0] return_word;
  logic retire_valid;
  logic retire_write;
  logic retire_visited;
  logic [INDEX_W-1:0] retire_index;
  logic retire_dense;
  logic [COUNT_W-1:0] retire_count;
  logic downstream_busy;
  logic count_room;
  logic count_word;
  logic closing;
  logic fetch_busy;

  rld_row_ctrl u_row_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_tag(tag_q),
    .cfg_prior_valid(prior_valid_q),
    .cfg_classes(classes_q),
    .close_req(close_req_q),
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
    .prior_take(prior_take),
    .job_push(job_push),
    .job_index(job_index),
    .job_last_word(job_last_word),
    .job_room(job_room),
    .return_valid(return_valid),
    .return_word(return_word),
    .retire_valid(retire_valid),
    .retire_write(retire_write),
    .retire_visited(retire_visited),
    .retire_index(retire_index),
    .retire_dense(retire_dense),
    .retire_count(retire_count),
    .upstream_busy(queue_busy),
    .downstream_busy(downstream_busy),
    .count_room(count_room),
    .count_word(count_word),
    .busy(fetch_busy)
  );

  // sweep
  logic stall;
  logic accept;
  logic event_valid;
  logic event_piece;
  logic [1:0] event_class;
  logic [COUNT_W-1:0] event_count;
  logic [COL_W-1:0] event_first;
  logic [COL_W-1:0] event_last;
  logic event_run_end;
  logic event_row_end;
  row_desc_t event_row;
  logic sweep_busy;

  rld_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row(row),
    .row_take(row_take),
    .run_valid(run_valid),
    .run(run),
    .run_take(run_take),
    .prior_valid(prior_valid),
    .prior(prior),
    .prior_take(prior_take),
    .stall(stall),
    .accept(accept),
    .event_valid(event_valid),
    .event_piece(event_piece),
    .event_class(event_class),
    .event_count(event_count),
    .event_first(event_first),
    .event_last(event_last),
    .event_run_end(event_run_end),
    .event_row_end(event_row_end),
    .event_row(event_row),
    .busy(sweep_busy)
  );

  // packer
  logic record_valid;
  logic record_report;
  logic [1:0] record_class;
  logic [COUNT_W-1:0] record_count;
  logic [COL_W-1:0] record_first;
  logic [COL_W-1:0] record_last;
  logic [INDEX_W-1:0] record_index;
  logic [3:0] record_classes;
  logic error;
  logic write_push;
  logic [INDEX_W-1:0] write_index;
  logic [1:0] write_word;
  logic [63:0] write_data;
  logic pack_busy;

  rld_pack u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_piece(event_piece),
    .event_class(event_class),
    .event_count(event_count),
    .event_first(event_first),
    .event_last(event_last),
    .event_run_end(event_run_end),
    .event_row_end(event_row_end),
    .event_row(event_row),
    .accept(accept),
    .record_valid(record_valid),
    .record_report(record_report),
    .record_class(record_class),
    .record_count(record_count),
    .record_first(record_first),
    .record_last(record_last),
    .record_index(record_index),
    .record_classes(record_classes),
    .error(error),
    .write_push(write_push),
    .write_index(write_index),
    .write_word(write_word),
    .write_data(write_data),
    .retire_valid(retire_valid),
    .retire_write(retire_write),
    .retire_visited(retire_visited),
    .retire_index(retire_index),
    .retire_dense(retire_dense),
    .retire_count(retire_count),
    .busy(pack_busy)
  );

  // bank port
  logic [WRITE_CW-1:0] write_queued;
  logic port_busy;

  rld_bank_port #(
    .WRITE_FIRST_LEVEL(WRITE_STALL_LEVEL)
  ) u_bank_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .engine_id(engine_q),
    .job_push(job_push),
    .job_index(job_index),
    .job_last_word(job_last_word),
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

  // result port
  logic [OUT_CW-1:0] out_queued;

  rld_result_out u_result_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .engine_id(engine_q),
    .cfg_base(base_q),
    .cfg_tag(tag_q),
    .record_valid(record_valid),
    .record_report(record_report),
    .record_class(record_class),
    .record_count(record_count),
    .record_first(record_first),
    .record_last(record_last),
    .record_index(record_index),
    .record_classes(record_classes),
    .error(error),
    .count_word(count_word),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .out_queued(out_queued)
  );

  assign count_room = out_queued < OUT_CW'(OUT_QUEUE_DEPTH);
  assign downstream_busy = sweep_busy || pack_busy || port_busy;

  // sweep stall and idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      idle <= 1'b0;
    end else begin
      stall <= out_queued >= OUT_CW'(OUT_STALL_LEVEL) || write_queued >= WRITE_CW'(WRITE_STALL_LEVEL);
      idle <= !(queue_busy || fetch_busy || downstream_busy || closing || close_req_q);
    end
  end

endmodule
