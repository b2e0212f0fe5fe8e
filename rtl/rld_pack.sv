// Packer: joins touching pieces into records and builds the row's write-back
//
// A piece is held until the next one shows whether it joins (same class and
// count, first column one above the held last column). Finished records go to
// the result port, and the new and recurring ones are also paired into bank
// words. At the end of a row the segment count is held against the row's
// threshold, the directory entry is written, and a dense row (or a dense prior
// at the close) adds one record after its pieces, stopping the sweep for a cycle.

module rld_pack
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sweep events
  input  logic event_valid,
  input  logic event_piece,
  input  logic [1:0] event_class,
  input  logic [COUNT_W-1:0] event_count,
  input  logic [COL_W-1:0] event_first,
  input  logic [COL_W-1:0] event_last,
  input  logic event_run_end,
  input  logic event_row_end,
  input  row_desc_t event_row,
  output logic accept,

  // records
  output logic record_valid,
  output logic record_report,
  output logic [1:0] record_class,
  output logic [COUNT_W-1:0] record_count,
  output logic [COL_W-1:0] record_first,
  output logic [COL_W-1:0] record_last,
  output logic [INDEX_W-1:0] record_index,
  output logic [3:0] record_classes,
  output logic error,

  // bank writes
  output logic write_push,
  output logic [INDEX_W-1:0] write_index,
  output logic [1:0] write_word,
  output logic [63:0] write_data,

  // finished rows
  output logic retire_valid,
  output logic retire_write,
  output logic retire_visited,
  output logic [INDEX_W-1:0] retire_index,
  output logic retire_dense,
  output logic [COUNT_W-1:0] retire_count,

  output logic busy
);

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;
  localparam logic [COL_W-1:0] COL_MAX = '1;
  localparam logic [COUNT_W-1:0] WORDS = COUNT_W'(WORDS_PER_ROW);

  // held piece
  logic p_valid;
  logic p_segment;
  logic [1:0] p_class;
  logic [COUNT_W-1:0] p_count;
  logic [COL_W-1:0] p_first;
  logic [COL_W-1:0] p_last;
  logic [COL_W:0] p_next;

  // row in the packer
  logic r_active;
  logic r_done;
  logic r_runs_seen;
  row_desc_t r_row;
  logic [COUNT_W-1:0] r_segments;
  logic [COUNT_W-1:0] r_runs;
  logic [COL_W-1:0] r_first;
  logic [COL_W-1:0] r_last;

  // write-back pairing
  logic record_segment;
  logic record_flush;
  logic pair_valid;
  segment_t pair;
  logic [COUNT_W-1:0] word_number;

  // clock gate
  logic pack_clk;
  logic pack_enable;

  assign pack_enable = event_valid || p_valid || r_active || record_valid || record_flush || pair_valid || retire_valid;

  rld_clock_gate u_gate (
    .clk(clk),
    .enable(pack_enable),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  // row end and the extra record
  logic extra;
  logic finish;
  logic fresh;
  logic consume;

  logic dense;

  assign dense = !r_row.close && r_segments > r_row.threshold;
  assign extra = r_row.close ? r_row.dense_close : (!r_row.returning && (dense || r_row.dense_prior));
  assign accept = !(r_done && extra && p_valid);
  assign finish = r_done && !(extra && p_valid);
  assign fresh = !r_active || r_done;
  assign consume = accept && event_valid;
  assign error = consume && event_run_end && event_row.returning;

  // joining
  logic event_segment;
  logic event_run_piece;
  logic touch;
  logic joins;
  logic emit_piece;
  logic emit_extra;

  assign event_segment = !event_row.close && event_class != CLASS_HEALED;
  assign event_run_piece = event_piece && event_class != CLASS_HEALED;
  // The column after the held piece has 15 bits, so 16383 never touches 0.
  assign touch = {1'b0, event_first} == p_next;
  assign joins = consume && !fresh && event_piece && p_valid && event_class == p_class
              && event_count == p_count && touch;
  assign emit_piece = p_valid && (r_done || (consume && event_piece && !joins));
  assign emit_extra = r_done && extra && !p_valid;

  // segment and run counts of the row
  logic segment_add;
  logic [COUNT_W-1:0] segments_before;
  logic [COUNT_W-1:0] segments_after;
  logic [COUNT_W-1:0] runs_before;

  assign segment_add = consume && event_piece && !joins && event_segment;
  assign segments_before = fresh ? '0 : r_segments;
  assign segments_after = (segment_add && segments_before != COUNT_MAX) ? segments_before + 1'b1 : segments_before;
  assign runs_before = fresh ? '0 : r_runs;

  // held piece
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else if (consume && event_piece)
      p_valid <= 1'b1;
    else if (emit_piece)
      p_valid <= 1'b0;
  end

  always_ff @(posedge pack_clk) begin
    if (consume && event_piece) begin
      p_last <= event_last;
      p_next <= {1'b0, event_last} + 1'b1;
      if (!joins) begin
        p_segment <= event_segment;
        p_class <= event_class;
        p_count <= event_count;
        p_first <= event_first;
      end
    end
  end

  // row state
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_active <= 1'b0;
      r_done <= 1'b0;
    end else if (consume) begin
      r_active <= 1'b1;
      r_done <= event_row_end;
    end else if (finish) begin
      r_active <= 1'b0;
      r_done <= 1'b0;
    end
  end

  always_ff @(posedge pack_clk) begin
    if (consume) begin
      r_row <= event_row;
      r_segments <= segments_after;
      if (event_run_end && runs_before != COUNT_MAX)
        r_runs <= runs_before + 1'b1;
      else
        r_runs <= runs_before;
      if (event_run_piece) begin
        r_runs_seen <= 1'b1;
        if (fresh || !r_runs_seen)
          r_first <= event_first;
        r_last <= event_last;
      end else if (fresh) begin
        r_runs_seen <= 1'b0;
      end
    end
  end

  // record register
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_flush <= 1'b0;
    end else begin
      record_valid <= emit_piece || emit_extra;
      record_flush <= finish;
    end
  end

  always_ff @(posedge pack_clk) begin
    record_index <= r_row.index;
    record_classes <= r_row.classes;
    if (emit_piece) begin
      record_report <= !r_row.dense_prior;
      record_segment <= p_segment;
      record_class <= p_class;
      record_count <= p_count;
      record_first <= p_first;
      record_last <= p_last;
    end else if (r_row.close) begin
      record_report <= 1'b1;
      record_segment <= 1'b0;
      record_class <= CLASS_HEALED;
      record_count <= '0;
      record_first <= '0;
      record_last <= COL_MAX;
    end else begin
      record_report <= 1'b1;
      record_segment <= 1'b0;
      record_class <= CLASS_DENSE;
      record_count <= r_runs;
      record_first <= r_first;
      record_last <= r_last;
    end
  end

  // directory entry of the finished row
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= finish;
  end

  always_ff @(posedge pack_clk) begin
    if (finish) begin
      retire_write <= !r_row.returning;
      retire_visited <= !r_row.close;
      retire_index <= r_row.index;
      retire_dense <= dense;
      retire_count <= (r_row.close || dense) ? '0 : r_segments;
    end
  end

  // pairing of segments into bank words
  segment_t record_seg;
  logic take_segment;
  logic word_ready;

  assign record_seg.count = record_count;
  assign record_seg.last = record_last;
  assign record_seg.first = record_first;
  assign take_segment = record_valid && record_segment;
  assign word_ready = (take_segment && (pair_valid || record_flush)) || (!take_segment && record_flush && pair_valid);
  assign write_push = word_ready && word_number < WORDS;
  assign write_index = record_index;
  assign write_word = word_number[1:0];

  always_comb begin
    if (take_segment && pair_valid)
      write_data = {record_seg, pair};
    else if (take_segment)
      write_data = {32'b0, record_seg};
    else
      write_data = {32'b0, pair};
  end

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      word_number <= '0;
    end else if (record_flush) begin
      pair_valid <= 1'b0;
      word_number <= '0;
    end else if (take_segment && pair_valid) begin
      pair_valid <= 1'b0;
      if (word_number != COUNT_MAX)
        word_number <= word_number + 1'b1;
    end else if (take_segment) begin
      pair_valid <= 1'b1;
    end
  end

  // The held segment has a gate of its own, since it loads in few of the
  // cycles that the packer's gate lets through.
  logic pair_load;
  logic pair_clk;

  assign pair_load = take_segment && !pair_valid;

  rld_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= record_seg;
  end

  assign busy = p_valid || r_active || record_valid || record_flush || pair_valid || retire_valid;

endmodule
