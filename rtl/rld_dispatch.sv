// Run dispatcher: input capture, word checks, row-end lookahead and insertion sequencing
//
// Words are captured at the west edge and wait in a two-entry skid buffer, so
// run_ready comes from a register. Each word is checked as it enters the check
// register, where it updates the counts and config registers. The last accepted
// run is held back until the next word shows whether it ended its row, and then
// goes to its engine against a run credit. A valid tag word stops the input
// until the engines are empty, closes the old insertion and opens the new one.

module rld_dispatch
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // run input
  input  logic run_valid,
  input  logic [63:0] run_data,
  output logic run_ready,

  // runs to the engines
  output logic [ENGINES-1:0] disp_valid,
  output logic [63:0] disp_data,
  input  logic [ENGINES-1:0] disp_credit,

  // insertion control
  output logic [BASE_W-1:0] cfg_base,
  output logic [TAG_W-1:0] cfg_tag,
  output logic cfg_prior_valid,
  output logic [3:0] cfg_classes,
  output logic close_req,
  input  logic [ENGINES-1:0] close_done,
  input  logic [ENGINES-1:0] idle,

  // counts of the closed insertion, to the merger
  output logic close_report,
  output logic [15:0] close_dropped,
  output logic [15:0] close_errors,
  input  logic close_busy
);

  localparam int CREDIT_W = $clog2(RUN_CREDITS + 1);

  typedef enum logic [1:0] {
    PHASE_OPEN,
    PHASE_DRAIN,
    PHASE_SETTLE,
    PHASE_CLOSE
  } phase_t;

  // the fields of an input word that are used; the others are ignored
  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] last;
    logic [15:0] value;
  } fields_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] item;
    fields_t fields;
  } word_t;

  typedef struct packed {
    logic run_accept;
    logic same_row;
    logic dropped;
    logic error;
    logic tag_word;
    logic tag_accept;
    logic set_base;
    logic set_threshold;
    logic set_classes;
  } checks_t;

  function automatic logic is_tag_word(input logic [1:0] kind, input logic [3:0] item);
    is_tag_word = kind == KIND_CONFIG && item == ITEM_TAG;
  endfunction

  phase_t phase;
  logic insertion_open;
  logic take;
  logic check_valid;
  fields_t check_word;
  checks_t check;
  logic check_advance;

  // input capture
  logic capture_valid;
  word_t capture_word;
  logic capture_load;
  logic capture_clk;

  assign capture_load = run_valid && run_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_load;
    end
  end

  // The capture word loads on its gated clock alone. A hold multiplexer would
  // fan run_valid out to 52 selects inside the 3 ns that the input budget
  // leaves. With scan_en high the gate is open and scan shift overrides it.
  rld_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= {run_data[63:62], run_data[59:56], run_data[47:32], run_data[29:16], run_data[15:0]};
    end
  end

  // skid buffer, oldest word in hold[0]
  word_t hold [2];
  logic [1:0] hold_level;
  logic hold_push;
  logic hold_pop;
  logic head_valid;
  fields_t head_fields;

  assign head_valid = capture_valid || hold_level != '0;
  assign head_fields = hold_level != '0 ? hold[0].fields : capture_word.fields;
  assign hold_push = capture_valid && (hold_level != '0 || !take);
  assign hold_pop = take && hold_level != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_level <= '0;
    end else begin
      hold_level <= hold_level + 2'(hold_push) - 2'(hold_pop);
    end
  end

  // hold entries, one clock gate each
  // Their loads follow take, about eight gates deep through the credit check,
  // which still leaves most of the cycle inside the dispatcher.
  logic [1:0] hold_load;
  logic [1:0] hold_clk;

  assign hold_load[0] = hold_pop || (hold_push && hold_level == '0);
  assign hold_load[1] = hold_push && hold_level == (hold_pop ? 2'd2 : 2'd1);

  rld_clock_gate u_hold0_gate (
    .clk(clk),
    .enable(hold_load[0]),
    .test_enable(scan_en),
    .gated_clk(hold_clk[0])
  );

  rld_clock_gate u_hold1_gate (
    .clk(clk),
    .enable(hold_load[1]),
    .test_enable(scan_en),
    .gated_clk(hold_clk[1])
  );

  always_ff @(posedge hold_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      hold[0] <= '0;
    end else begin
      hold[0] <= hold_level == 2'd2 ? hold[1] : capture_word;
    end
  end

  always_ff @(posedge hold_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      hold[1] <= '0;
    end else begin
      hold[1] <= capture_word;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) hold_push && !hold_pop |-> hold_level != 2'd2)
    else $error("input skid buffer overflows");

  // run_ready
  // Ready stays high only while the buffer could still take a word in the
  // next cycle as well, because a word may already be on its way in behind it.
  logic [2:0] backlog;
  logic stop;

  assign backlog = 3'(hold_level) + 3'(capture_valid) + 3'(run_ready) - 3'(take);
  assign stop = phase != PHASE_OPEN
      || (capture_valid && is_tag_word(capture_word.kind, capture_word.item))
      || (hold_level != '0 && is_tag_word(hold[0].kind, hold[0].item))
      || (hold_level == 2'd2 && is_tag_word(hold[1].kind, hold[1].item))
      || (check_valid && check.tag_word);

  // The port register has a synchronous reset, so that run_ready moves only on
  // clock edges, also when rst_n falls.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      run_ready <= 1'b0;
    end else begin
      run_ready <= backlog <= 3'd1 && !stop;
    end
  end

  // held run, the last accepted run of the open row
  logic pending_valid;
  logic [ROW_W-1:0] pending_row;
  logic [COL_W-1:0] pending_last;
  logic [COL_W-1:0] pending_first;
  logic pending_row_start;
  logic [3:0] pending_classes;
  logic [3:0] pending_threshold;
  logic [1:0] pending_engine;

  // checks of the entering word
  // An accepted run in the check register becomes the held run at the same
  // edge, so the entering word is compared with it rather than the held run.
  // Both words that may enter are checked against both previous runs, which
  // keeps the selects of the skid buffer and the previous run behind the
  // comparators.
  function automatic checks_t checks_of(
    input word_t word,
    input logic previous_valid,
    input logic [ROW_W-1:0] previous_row,
    input logic [COL_W-1:0] previous_last,
    input logic open,
    input logic [BASE_W-1:0] base,
    input logic [TAG_W-1:0] tag
  );
    logic run;
    logic config_word;
    logic in_window;
    logic ordered;
    checks_t checks;

    run = word.kind == KIND_RUN;
    config_word = word.kind == KIND_CONFIG;
    in_window = word.fields.row[ROW_W-1:OFFSET_W] == base;
    checks.same_row = previous_valid && word.fields.row == previous_row;
    ordered = word.fields.value[COL_W-1:0] <= word.fields.last
        && !(checks.same_row && word.fields.value[COL_W-1:0] <= previous_last);
    checks.run_accept = run && in_window && open && ordered;
    checks.dropped = run && !in_window;
    checks.tag_word = is_tag_word(word.kind, word.item);
    checks.tag_accept = checks.tag_word && word.fields.value[15:TAG_W] == '0
        && !(open && word.fields.value[TAG_W-1:0] == tag);
    checks.error = (run && in_window && !checks.run_accept)
        || word.kind[1]
        || (config_word && word.item > ITEM_TAG)
        || (checks.tag_word && !checks.tag_accept);
    checks.set_base = config_word && word.item == ITEM_BASE;
`ifdef RLD_2K
    // A base of an odd multiple of 1,024 would silently move the window and
    // heal every stored row, so the word is dropped as a protocol error.
    if (checks.set_base && word.fields.value[10]) begin
      checks.set_base = 1'b0;
      checks.error = 1'b1;
    end
`endif
    checks.set_threshold = config_word && word.item == ITEM_THRESHOLD;
    checks.set_classes = config_word && word.item == ITEM_CLASSES;
    checks_of = checks;
  endfunction

  checks_t capture_after_check;
  checks_t capture_after_pending;
  checks_t hold_after_check;
  checks_t hold_after_pending;
  logic follows_check;
  checks_t entering;

  assign capture_after_check = checks_of(capture_word, 1'b1, check_word.row, check_word.last,
                                         insertion_open, cfg_base, cfg_tag);
  assign capture_after_pending = checks_of(capture_word, pending_valid, pending_row, pending_last,
                                           insertion_open, cfg_base, cfg_tag);
  assign hold_after_check = checks_of(hold[0], 1'b1, check_word.row, check_word.last,
                                      insertion_open, cfg_base, cfg_tag);
  assign hold_after_pending = checks_of(hold[0], pending_valid, pending_row, pending_last,
                                        insertion_open, cfg_base, cfg_tag);
  assign follows_check = check_valid && check.run_accept;

  always_comb begin
    if (hold_level != '0) begin
      entering = follows_check ? hold_after_check : hold_after_pending;
    end else begin
      entering = follows_check ? capture_after_check : capture_after_pending;
    end
  end

  // check register
  // A word enters only while the insertion is open and never as a tag word
  // leaves, because its checks read the tag, the base and the open state.
  assign take = head_valid && phase == PHASE_OPEN && (!check_valid || (check_advance && !check.tag_word));

  logic check_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= take || (check_valid && !check_advance);
    end
  end

  rld_clock_gate u_check_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_word <= '0;
      check <= '0;
    end else begin
      check_word <= head_fields;
      check <= entering;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) check_valid |-> phase == PHASE_OPEN)
    else $error("a word waits in the check register during a close");

  // sending the held run
  logic [ENGINES-1:0][CREDIT_W-1:0] credit;
  logic flush;
  logic credit_ok;
  logic send;
  logic [ENGINES-1:0] spend;

  assign flush = check_valid && pending_valid && (check.run_accept || check.tag_accept);
  assign credit_ok = credit[pending_engine] != '0;
  assign send = flush && credit_ok;
  assign check_advance = check_valid && !(flush && !credit_ok);

  logic [3:0] threshold;
  logic [3:0] classes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_row <= '0;
      pending_last <= '0;
      pending_first <= '0;
      pending_row_start <= 1'b0;
      pending_classes <= '0;
      pending_threshold <= '0;
      pending_engine <= '0;
    end else if (check_advance && check.run_accept) begin
      pending_valid <= 1'b1;
      pending_row <= check_word.row;
      pending_last <= check_word.last;
      pending_first <= check_word.value[COL_W-1:0];
      pending_row_start <= !check.same_row;
      pending_engine <= engine_of(check_word.row[OFFSET_W-1:0]);
      if (!check.same_row) begin
        pending_classes <= classes;
        pending_threshold <= threshold;
      end
    end else if (check_advance && check.tag_accept) begin
      pending_valid <= 1'b0;
    end
  end

  // runs to the engines
  logic disp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= spend;
    end
  end

  rld_clock_gate u_disp_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_data <= '0;
    end else begin
      disp_data <= {check.tag_accept || !check.same_row, pending_row_start, pending_classes,
                    pending_threshold, 6'b0, pending_row, 2'b0, pending_last, 2'b0, pending_first};
    end
  end

  // run credits
  logic [ENGINES-1:0] credits_full;

  // A credit is spent in the cycle the send is decided, not when disp_valid rises a
  // cycle later, or two sends could share the last credit.
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    assign spend[e] = send && int'(pending_engine) == e;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[e] <= CREDIT_W'(RUN_CREDITS);
      end else begin
        credit[e] <= credit[e] - CREDIT_W'(spend[e]) + CREDIT_W'(disp_credit[e]);
      end
    end

    assign credits_full[e] = credit[e] == CREDIT_W'(RUN_CREDITS);

    assert property (@(posedge clk) disable iff (!rst_n) spend[e] |-> credit[e] != '0)
      else $error("engine %0d is sent a run with no credit left", e);

    assert property (@(posedge clk) disable iff (!rst_n) disp_credit[e] |-> !credits_full[e])
      else $error("engine %0d returns a run credit it was never given", e);
  end

  // dropped and protocol-error counts of the open insertion
  logic [15:0] dropped;
  logic [15:0] errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      errors <= '0;
    end else if (check_advance) begin
      if (check.tag_accept && insertion_open) begin
        dropped <= '0;
        errors <= '0;
      end else begin
        if (check.dropped && dropped != 16'hffff) begin
          dropped <= dropped + 1'b1;
        end
        if (check.error && errors != 16'hffff) begin
          errors <= errors + 1'b1;
        end
      end
    end
  end

  // threshold and class enables
  // A threshold word of 0 selects the row size, as after reset.
  logic [3:0] clamped_threshold;

  always_comb begin
    if (check_word.value == '0 || check_word.value > 16'(SEGMENTS_PER_ROW)) begin
      clamped_threshold = 4'(SEGMENTS_PER_ROW);
    end else begin
      clamped_threshold = check_word.value[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      classes <= CLASSES_RESET;
    end else if (check_advance) begin
      if (check.set_threshold) begin
        threshold <= clamped_threshold;
      end
      if (check.set_classes) begin
        classes <= check_word.value[3:0];
      end
    end
  end

  // insertion sequencing
  // Registers whose reset value is read before their first load stay on the
  // free clock. A simulator applies the asynchronous reset only at an edge,
  // and at power-on a closed gate gives none.
  logic [BASE_W-1:0] base_held;
  logic base_held_valid;
  logic [TAG_W-1:0] next_tag;
  logic quiet;
  logic settle_wait;
  logic [ENGINES-1:0] done_seen;
  logic tag_taken;

  assign quiet = credits_full == '1 && idle == '1 && disp_valid == '0 && !close_busy;
  assign tag_taken = phase == PHASE_OPEN && check_advance && check.tag_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_OPEN;
      insertion_open <= 1'b0;
      base_held <= '0;
      base_held_valid <= 1'b0;
      close_req <= 1'b0;
      settle_wait <= 1'b0;
      done_seen <= '0;
      cfg_base <= '0;
      cfg_tag <= '0;
      cfg_prior_valid <= 1'b0;
      cfg_classes <= CLASSES_RESET;
    end else begin
      close_req <= 1'b0;
      case (phase)
        PHASE_OPEN: begin
          if (check_advance && check.set_base) begin
            base_held <= check_word.value[15:OFFSET_W];
            base_held_valid <= 1'b1;
          end
          if (tag_taken) begin
            insertion_open <= 1'b1;
            phase <= PHASE_DRAIN;
          end
        end

        // the first close after reset writes the new tag with its low bit inverted
        PHASE_DRAIN: begin
          if (quiet) begin
            if (!close_report) begin
              cfg_tag <= {next_tag[TAG_W-1:1], !next_tag[0]};
            end
            cfg_classes <= classes;
            settle_wait <= 1'b1;
            phase <= PHASE_SETTLE;
          end
        end

        PHASE_SETTLE: begin
          settle_wait <= 1'b0;
          if (!settle_wait) begin
            close_req <= 1'b1;
            phase <= PHASE_CLOSE;
          end
        end

        // Input resumes at once: a run needs three cycles from the check
        // register to an engine port, which keeps cfg stable long enough.
        PHASE_CLOSE: begin
          done_seen <= done_seen | close_done;
          if (done_seen == '1) begin
            done_seen <= '0;
            cfg_tag <= next_tag;
            cfg_prior_valid <= close_report && !(base_held_valid && base_held != cfg_base);
            if (base_held_valid) begin
              cfg_base <= base_held;
            end
            base_held_valid <= 1'b0;
            phase <= PHASE_OPEN;
          end
        end
      endcase
    end
  end

  // counts and tag of the insertion that a tag word closes
  logic closing_clk;

  rld_clock_gate u_closing_gate (
    .clk(clk),
    .enable(tag_taken),
    .test_enable(scan_en),
    .gated_clk(closing_clk)
  );

  always_ff @(posedge closing_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
      close_report <= 1'b0;
      close_dropped <= '0;
      close_errors <= '0;
    end else begin
      next_tag <= check_word.value[TAG_W-1:0];
      close_report <= insertion_open;
      close_dropped <= dropped;
      close_errors <= errors;
    end
  end

endmodule
