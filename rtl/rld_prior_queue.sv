// Prior-word queue: fetched bank words, handed to the sweep a segment at a time

module rld_prior_queue
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // segment count of each row whose words are read
  input  logic row_push,
  input  logic [COUNT_W-1:0] row_segments,

  // bank returns, in the order of the reads
  input  logic word_push,
  input  logic [63:0] word,

  // segments for the sweep
  output logic segment_valid,
  output prior_entry_t segment,
  input  logic segment_take,

  // one word of room freed
  output logic word_free,

  output logic busy
);

  localparam int COUNT_CW = $clog2(PRIOR_QUEUE_DEPTH) + 1;

  logic [63:0] head_word;
  logic words_valid;
  logic [COUNT_CW-1:0] words_queued;
  logic [COUNT_W-1:0] head_segments;
  logic rows_valid;
  logic [COUNT_CW-1:0] rows_queued;
  logic [COUNT_W-1:0] position;
  logic upper;
  logic row_last;

  // words
  rld_fifo #(
    .WIDTH(64),
    .DEPTH(PRIOR_QUEUE_DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(word_push),
    .push_data(word),
    .pop(word_free),
    .head(head_word),
    .not_empty(words_valid),
    .count(words_queued)
  );

  // segment counts; a row with words never outnumbers its words
  rld_fifo #(
    .WIDTH(COUNT_W),
    .DEPTH(PRIOR_QUEUE_DEPTH)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(row_push),
    .push_data(row_segments),
    .pop(segment_take && row_last),
    .head(head_segments),
    .not_empty(rows_valid),
    .count(rows_queued)
  );

  // segment position within the row
  assign upper = position[0];
  assign row_last = position == head_segments - 1'b1;
  assign word_free = segment_take && (upper || row_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else if (segment_take && row_last)
      position <= '0;
    else if (segment_take)
      position <= position + 1'b1;
  end

  assign segment_valid = words_valid;
  assign segment.row_last = row_last;
  assign segment.segment = upper ? head_word[63:32] : head_word[31:0];

  assign busy = words_valid || rows_valid;

endmodule
