// Sweep of one row's runs against its prior segments, one piece a cycle
//
// The sweep holds what is left of the current run and of the current prior
// segment. Each cycle it compares the two remainders, emits the piece that
// starts at the lower first column, retires the remainder that this piece
// ends (both when their last columns are equal) and keeps the rest of the
// other one. A piece covered by a run only is new with count 1, by both is
// recurring with the prior count plus one, and by a prior only is healed with
// the prior count. When both lists of a row are used up, the next row, its
// first run and its first prior are loaded in the same cycle.

module rld_sweep
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // fetched rows
  input  logic row_valid,
  input  row_desc_t row,
  output logic row_take,

  // runs of visited rows
  input  logic run_valid,
  input  run_entry_t run,
  output logic run_take,

  // prior segments
  input  logic prior_valid,
  input  prior_entry_t prior,
  output logic prior_take,

  // flow control from the packer
  input  logic stall,
  input  logic accept,

  // event of the last sweep cycle
  output logic event_valid,
  output logic event_piece,
  output logic [1:0] event_class,
  output logic [COUNT_W-1:0] event_count,
  output logic [COL_W-1:0] event_first,
  output logic [COL_W-1:0] event_last,
  output logic event_run_end,
  output logic event_row_end,
  output row_desc_t event_row,

  output logic busy
);

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  logic active;
  row_desc_t row_q;

  logic a_valid;
  logic a_row_last;
  logic [COL_W-1:0] a_first;
  logic [COL_W-1:0] a_first_minus;
  logic [COL_W-1:0] a_last;

  logic b_valid;
  logic b_row_last;
  logic [COL_W-1:0] b_first;
  logic [COL_W-1:0] b_first_minus;
  logic [COL_W-1:0] b_last;
  logic [COUNT_W-1:0] b_count;

  // compares of the two remainders
  logic first_below;
  logic first_equal;
  logic run_before;
  logic prior_before;
  logic last_below;
  logic last_equal;

  assign first_below = a_first < b_first;
  assign first_equal = a_first == b_first;
  assign run_before = a_last < b_first;
  assign prior_before = b_last < a_first;
  assign last_below = a_last < b_last;
  assign last_equal = a_last == b_last;

  // three-way select
  logic take_new;
  logic take_recurring;
  logic take_healed;

  assign take_new = a_valid && (!b_valid || first_below);
  assign take_recurring = a_valid && b_valid && first_equal;
  assign take_healed = b_valid && (!a_valid || !(first_below || first_equal));

  // retired remainders and the end of the row
  logic retire_a;
  logic retire_b;
  logic runs_done;
  logic priors_done;
  logic row_done;

  assign retire_a = (take_new && (!b_valid || run_before)) || (take_recurring && (last_below || last_equal));
  assign retire_b = (take_healed && (!a_valid || prior_before)) || (take_recurring && !last_below);
  assign runs_done = !a_valid || (retire_a && a_row_last);
  assign priors_done = !b_valid || (retire_b && b_row_last);
  assign row_done = runs_done && priors_done;

  // cycle enables
  logic next_ready;
  logic supplied;
  logic go;
  logic load;

  assign next_ready = row_valid && (row.close || run_valid) && (!row.has_prior || prior_valid);
  assign supplied = (!a_valid || a_row_last || run_valid) && (!b_valid || b_row_last || prior_valid);
  assign go = active && supplied && !stall && accept;
  assign load = next_ready && (!active || (go && row_done));

  assign row_take = load;
  assign run_take = (load && !row.close) || (go && retire_a && !a_row_last);
  assign prior_take = (load && row.has_prior) || (go && retire_b && !b_row_last);

  // split remainders
  logic [COL_W-1:0] a_last_plus;
  logic [COL_W-1:0] b_last_plus;

  assign a_last_plus = a_last + 1'b1;
  assign b_last_plus = b_last + 1'b1;

  // row and remainder valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      a_valid <= !row.close;
      b_valid <= row.has_prior;
    end else if (go) begin
      if (row_done)
        active <= 1'b0;
      if (retire_a && a_row_last)
        a_valid <= 1'b0;
      if (retire_b && b_row_last)
        b_valid <= 1'b0;
    end
  end

  // row descriptor
  always_ff @(posedge clk) begin
    if (load)
      row_q <= row;
  end

  // Each first column is kept with its value minus one, so that the end of
  // a split piece is a plain select in the loop.
  always_ff @(posedge clk) begin
    if (run_take) begin
      a_first <= run.first;
      a_first_minus <= run.first - 1'b1;
      a_last <= run.last;
      a_row_last <= run.row_last;
    end else if (go && !retire_a && take_new) begin
      a_first <= b_first;
      a_first_minus <= b_first_minus;
    end else if (go && !retire_a && take_recurring) begin
      a_first <= b_last_plus;
      a_first_minus <= b_last;
    end
  end

  // prior remainder
  always_ff @(posedge clk) begin
    if (prior_take) begin
      b_first <= prior.segment.first;
      b_first_minus <= prior.segment.first - 1'b1;
      b_last <= prior.segment.last;
      b_count <= prior.segment.count;
      b_row_last <= prior.row_last;
    end else if (go && !retire_b && take_healed) begin
      b_first <= a_first;
      b_first_minus <= a_first_minus;
    end else if (go && !retire_b && take_recurring) begin
      b_first <= a_last_plus;
      b_first_minus <= a_last;
    end
  end

  // piece of this cycle
  logic [1:0] piece_class;
  logic [COUNT_W-1:0] piece_count;
  logic [COL_W-1:0] piece_first;
  logic [COL_W-1:0] piece_last;

  always_comb begin
    if (take_recurring) begin
      piece_class = CLASS_RECURRING;
      piece_count = (b_count == COUNT_MAX) ? COUNT_MAX : b_count + 1'b1;
    end else if (take_healed) begin
      piece_class = CLASS_HEALED;
      piece_count = b_count;
    end else begin
      piece_class = CLASS_NEW;
      piece_count = COUNT_W'(1);
    end
  end

  assign piece_first = take_healed ? b_first : a_first;

  always_comb begin
    if (retire_a)
      piece_last = a_last;
    else if (retire_b)
      piece_last = b_last;
    else if (take_new)
      piece_last = b_first_minus;
    else
      piece_last = a_first_minus;
  end

  // event register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else if (accept)
      event_valid <= go;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      event_piece <= (a_valid || b_valid) && !row_q.returning;
      event_class <= piece_class;
      event_count <= piece_count;
      event_first <= piece_first;
      event_last <= piece_last;
      event_run_end <= retire_a;
      event_row_end <= row_done;
      event_row <= row_q;
    end
  end

  assign busy = active || event_valid;

endmodule
