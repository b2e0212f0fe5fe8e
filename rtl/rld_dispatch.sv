// Run dispatcher: input capture, decode, row-end lookahead and insertion sequencing
//
// Words are captured at the west edge and wait in a two-entry skid buffer, so
// run_ready comes from a register. The decode stage checks each word, keeps the
// config registers and holds the last accepted run back until the next word
// shows whether it ended its row; the run then goes to its engine against a run
// credit. A valid tag word stops the input until the engines are empty, closes
// the old insertion and opens the new one.

module rld_dispatch
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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
    logic [1:0] kind;
    logic [3:0] item;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] last;
    logic [15:0] value;
  } word_t;

  function automatic logic is_tag_word(input logic [1:0] kind, input logic [3:0] item);
    is_tag_word = kind == KIND_CONFIG && item == ITEM_TAG;
  endfunction

  phase_t phase;
  logic take;
  logic decode_valid;
  word_t decode_data;
  logic decode_advance;

  // input capture
  logic capture_valid;
  word_t capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= run_valid && run_ready;
      capture_data <= {run_data[63:62], run_data[59:56], run_data[47:32], run_data[29:16], run_data[15:0]};
    end
  end

  // skid buffer
  word_t hold [2];
  logic hold_write_ptr;
  logic hold_read_ptr;
  logic [1:0] hold_level;
  logic hold_push;
  logic hold_pop;
  logic head_valid;
  word_t head_data;

  assign head_valid = capture_valid || hold_level != '0;
  assign head_data = hold_level != '0 ? hold[hold_read_ptr] : capture_data;
  assign hold_push = capture_valid && (hold_level != '0 || !take);
  assign hold_pop = take && hold_level != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold[0] <= '0;
      hold[1] <= '0;
      hold_write_ptr <= 1'b0;
      hold_read_ptr <= 1'b0;
      hold_level <= '0;
    end else begin
      if (hold_push) begin
        hold[hold_write_ptr] <= capture_data;
        hold_write_ptr <= !hold_write_ptr;
      end
      if (hold_pop) begin
        hold_read_ptr <= !hold_read_ptr;
      end
      hold_level <= hold_level + 2'(hold_push) - 2'(hold_pop);
    end
  end

  // run_ready
  // Ready stays high only while the buffer could still take a word in the
  // next cycle as well, because a word may already be on its way in behind it.
  logic [2:0] backlog;
  logic stop;

  assign backlog = 3'(hold_level) + 3'(capture_valid) + 3'(run_ready) - 3'(take);
  assign stop = phase != PHASE_OPEN
      || (capture_valid && is_tag_word(capture_data.kind, capture_data.item))
      || (hold_level != '0 && is_tag_word(hold[hold_read_ptr].kind, hold[hold_read_ptr].item))
      || (hold_level == 2'd2 && is_tag_word(hold[!hold_read_ptr].kind, hold[!hold_read_ptr].item))
      || (decode_valid && is_tag_word(decode_data.kind, decode_data.item));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ready <= 1'b0;
    end else begin
      run_ready <= backlog <= 3'd1 && !stop;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) hold_push && !hold_pop |-> hold_level != 2'd2)
    else $error("input skid buffer overflows");

  // decode register
  assign take = head_valid && (!decode_valid || decode_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_data <= '0;
    end else begin
      decode_valid <= take || (decode_valid && !decode_advance);
      if (take) begin
        decode_data <= head_data;
      end
    end
  end

  // word fields
  logic [1:0] word_kind;
  logic [3:0] word_item;
  logic [15:0] word_value;
  logic [ROW_W-1:0] word_row;
  logic [COL_W-1:0] word_last;
  logic [COL_W-1:0] word_first;

  assign word_kind = decode_data.kind;
  assign word_item = decode_data.item;
  assign word_value = decode_data.value;
  assign word_row = decode_data.row;
  assign word_last = decode_data.last;
  assign word_first = decode_data.value[COL_W-1:0];

  // held run, the last accepted run of the open row
  logic pending_valid;
  logic [ROW_W-1:0] pending_row;
  logic [COL_W-1:0] pending_last;
  logic [COL_W-1:0] pending_first;
  logic pending_row_start;
  logic [3:0] pending_classes;
  logic [3:0] pending_threshold;
  logic [1:0] pending_engine;

  // word checks
  logic insertion_open;
  logic [3:0] threshold;
  logic [3:0] classes;
  logic is_run;
  logic in_window;
  logic same_row;
  logic ordered;
  logic run_dropped;
  logic run_accept;
  logic tag_word;
  logic tag_accept;
  logic word_error;

  assign is_run = word_kind == KIND_RUN;
  assign in_window = word_row[15:10] == cfg_base;
  assign same_row = pending_valid && word_row == pending_row;
  assign ordered = word_first <= word_last && !(same_row && word_first <= pending_last);
  assign run_dropped = is_run && !in_window;
  assign run_accept = is_run && in_window && insertion_open && ordered;
  assign tag_word = word_kind == KIND_CONFIG && word_item == ITEM_TAG;
  assign tag_accept = tag_word && word_value[15:11] == '0
      && !(insertion_open && word_value[10:0] == cfg_tag);
  assign word_error = (is_run && in_window && !run_accept)
      || word_kind[1]
      || (word_kind == KIND_CONFIG && word_item > ITEM_TAG)
      || (tag_word && !tag_accept);

  // sending the held run
  logic [ENGINES-1:0][CREDIT_W-1:0] credit;
  logic flush;
  logic credit_ok;
  logic send;
  logic send_last;

  assign flush = decode_valid && phase == PHASE_OPEN && pending_valid && (run_accept || tag_accept);
  assign credit_ok = credit[pending_engine] != '0;
  assign send = flush && credit_ok;
  assign send_last = tag_accept || !same_row;
  assign decode_advance = decode_valid && phase == PHASE_OPEN && !(flush && !credit_ok);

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
    end else if (decode_advance && run_accept) begin
      pending_valid <= 1'b1;
      pending_row <= word_row;
      pending_last <= word_last;
      pending_first <= word_first;
      pending_row_start <= !same_row;
      pending_engine <= engine_of(word_row[9:0]);
      if (!same_row) begin
        pending_classes <= classes;
        pending_threshold <= threshold;
      end
    end else if (decode_advance && tag_accept) begin
      pending_valid <= 1'b0;
    end
  end

  // runs to the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= '0;
      disp_data <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        disp_valid[e] <= send && int'(pending_engine) == e;
      end
      disp_data <= {send_last, pending_row_start, pending_classes, pending_threshold, 6'b0,
                    pending_row, 2'b0, pending_last, 2'b0, pending_first};
    end
  end

  // run credits
  logic [ENGINES-1:0] credits_full;

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[e] <= CREDIT_W'(RUN_CREDITS);
      end else begin
        credit[e] <= credit[e] - CREDIT_W'(disp_valid[e]) + CREDIT_W'(disp_credit[e]);
      end
    end

    assign credits_full[e] = credit[e] == CREDIT_W'(RUN_CREDITS);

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
    end else if (decode_advance) begin
      if (tag_accept && insertion_open) begin
        dropped <= '0;
        errors <= '0;
      end else begin
        if (run_dropped && dropped != 16'hffff) begin
          dropped <= dropped + 1'b1;
        end
        if (word_error && errors != 16'hffff) begin
          errors <= errors + 1'b1;
        end
      end
    end
  end

  // config words
  logic [BASE_W-1:0] base_held;
  logic base_held_valid;
  logic [TAG_W-1:0] next_tag;
  logic [3:0] clamped_threshold;

  always_comb begin
    if (word_value == '0) begin
      clamped_threshold = 4'd1;
    end else if (word_value > 16'(SEGMENTS_PER_ROW)) begin
      clamped_threshold = 4'(SEGMENTS_PER_ROW);
    end else begin
      clamped_threshold = word_value[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      classes <= CLASSES_RESET;
    end else if (decode_advance && word_kind == KIND_CONFIG) begin
      if (word_item == ITEM_THRESHOLD) begin
        threshold <= clamped_threshold;
      end
      if (word_item == ITEM_CLASSES) begin
        classes <= word_value[3:0];
      end
    end
  end

  // insertion sequencing
  logic quiet;
  logic settle_wait;
  logic [ENGINES-1:0] done_seen;

  assign quiet = credits_full == '1 && idle == '1 && disp_valid == '0 && !close_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_OPEN;
      insertion_open <= 1'b0;
      base_held <= '0;
      base_held_valid <= 1'b0;
      next_tag <= '0;
      close_report <= 1'b0;
      close_dropped <= '0;
      close_errors <= '0;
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
          if (decode_advance && word_kind == KIND_CONFIG && word_item == ITEM_BASE) begin
            base_held <= word_value[15:10];
            base_held_valid <= 1'b1;
          end
          if (decode_advance && tag_accept) begin
            next_tag <= word_value[10:0];
            close_report <= insertion_open;
            close_dropped <= dropped;
            close_errors <= errors;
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

        // Input resumes at once: a run needs three cycles from the decode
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

endmodule
