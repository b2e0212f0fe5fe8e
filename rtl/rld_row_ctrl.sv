// Row directory, prior fetch ahead of the sweep, and the close scan
//
// Each row start reads its directory entry. The entry and the in-flight check
// decide whether the row returns, and whether it has a dense prior or prior
// segments, whose words are then read from the banks into the prior-word
// queue. Rows leave for the sweep in order, up to ROW_QUEUE_DEPTH ahead of it.
// Once the engine has emptied, the close scan sends the index of every row not
// visited in the insertion down the same path, and ends with the count word.

module rld_row_ctrl
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  // insertion control, registered
  input  logic [TAG_W-1:0] cfg_tag,
  input  logic cfg_prior_valid,
  input  logic [3:0] cfg_classes,
  input  logic close_req,
  output logic close_done,
  output logic closing,

  // row starts
  input  logic start_valid,
  input  row_start_t start,
  output logic start_take,

  // rows for the sweep
  output logic row_valid,
  output row_desc_t row,
  input  logic row_take,

  // prior segments for the sweep
  output logic prior_valid,
  output prior_entry_t prior,
  input  logic prior_take,

  // bank reads
  output logic job_push,
  output logic [INDEX_W-1:0] job_index,
  output logic [1:0] job_last_word,
  input  logic job_room,
  input  logic return_valid,
  input  logic [63:0] return_word,

  // finished rows from the packer
  input  logic retire_valid,
  input  logic retire_write,
  input  logic retire_visited,
  input  logic [INDEX_W-1:0] retire_index,
  input  logic retire_dense,
  input  logic [COUNT_W-1:0] retire_count,

  // rest of the engine
  input  logic upstream_busy,
  input  logic downstream_busy,
  input  logic count_room,
  output logic count_word,

  output logic busy
);

  localparam int DIR_QUEUE_DEPTH = 4;
  localparam int DIR_CW = $clog2(DIR_QUEUE_DEPTH) + 1;
  localparam int ROW_CW = $clog2(ROW_QUEUE_DEPTH) + 1;
  localparam int CREDIT_W = $clog2(PRIOR_QUEUE_DEPTH) + 1;
  localparam int FLIGHT_PW = $clog2(IN_FLIGHT_DEPTH);
  localparam int FLIGHT_CW = FLIGHT_PW + 1;
  localparam logic [COUNT_W-1:0] MAX_SEGMENTS = COUNT_W'(SEGMENTS_PER_ROW);

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_WAIT,
    CLOSE_SCAN,
    CLOSE_DRAIN,
    CLOSE_COUNT
  } close_state_t;

  // row being fetched
  typedef struct packed {
    row_start_t start;
    logic close;
  } fetch_row_t;

  // directory entry read for a row
  typedef struct packed {
    fetch_row_t row;
    logic in_flight;
    dir_entry_t entry;
  } fetched_t;

  close_state_t close_state;
  logic scanning;
  logic scan_valid;
  logic [INDEX_W-1:0] scan_index;

  // directory port: a finished row's write goes first
  logic dir_write;
  logic dir_read;
  logic [INDEX_W-1:0] dir_addr;
  dir_entry_t dir_wdata;
  logic [15:0] dir_rdata;

  // first stage: directory read
  logic [DIR_CW-1:0] dir_queued;
  logic f1_valid;
  fetch_row_t f0_row;
  fetch_row_t f1_row;
  logic [FLIGHT_CW-1:0] flight_count;

  assign scanning = close_state == CLOSE_SCAN;
  assign dir_write = retire_valid && retire_write;

  always_comb begin
    if (scanning) begin
      f0_row.start.index = scan_index;
      f0_row.start.classes = cfg_classes;
      f0_row.start.threshold = '0;
      f0_row.close = 1'b1;
    end else begin
      f0_row.start = start;
      f0_row.close = 1'b0;
    end
  end

  assign dir_read = (scanning ? scan_valid : start_valid && (flight_count + f1_valid) < FLIGHT_CW'(IN_FLIGHT_DEPTH))
                  && !dir_write && (dir_queued + f1_valid) < DIR_CW'(DIR_QUEUE_DEPTH);
  assign start_take = dir_read && !scanning;
  assign dir_addr = dir_write ? retire_index : f0_row.start.index;
  assign dir_wdata.tag = cfg_tag;
  assign dir_wdata.dense = retire_dense;
  assign dir_wdata.count = retire_count;

  rld_dir_sram u_directory (
    .clk(clk),
    .test_mode(test_mode),
    .read(dir_read),
    .write(dir_write),
    .addr(dir_addr),
    .wdata(dir_wdata),
    .rdata(dir_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      f1_valid <= 1'b0;
    else
      f1_valid <= dir_read;
  end

  logic f1_clk;

  rld_clock_gate u_f1_gate (
    .clk(clk),
    .enable(dir_read),
    .test_enable(scan_en),
    .gated_clk(f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_row <= f0_row;
  end

  // rows from the directory read to the packer's retire, in order
  logic [INDEX_W-1:0] flight_index [IN_FLIGHT_DEPTH];
  logic [FLIGHT_PW-1:0] flight_write;
  logic [FLIGHT_PW-1:0] flight_read;
  logic flight_push;
  logic flight_pop;
  logic flight_match;

  assign flight_push = f1_valid && !f1_row.close;
  assign flight_pop = retire_valid && retire_visited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write <= '0;
      flight_read <= '0;
      flight_count <= '0;
    end else begin
      if (flight_push)
        flight_write <= flight_write + 1'b1;
      if (flight_pop)
        flight_read <= flight_read + 1'b1;
      if (flight_push && !flight_pop)
        flight_count <= flight_count + 1'b1;
      else if (flight_pop && !flight_push)
        flight_count <= flight_count - 1'b1;
    end
  end

  for (genvar i = 0; i < IN_FLIGHT_DEPTH; i++) begin : g_flight
    logic load;
    logic entry_clk;
    logic [INDEX_W-1:0] index;

    assign load = flight_push && flight_write == FLIGHT_PW'(i);

    rld_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= f1_row.start.index;
    end

    assign flight_index[i] = index;
  end

  // in-flight check against every earlier row not yet retired
  logic [FLIGHT_PW-1:0] flight_age [IN_FLIGHT_DEPTH];

  always_comb begin
    flight_match = 1'b0;
    for (int i = 0; i < IN_FLIGHT_DEPTH; i++) begin
      flight_age[i] = FLIGHT_PW'(i) - flight_read;
      if ({1'b0, flight_age[i]} < flight_count && flight_index[i] == f1_row.start.index)
        flight_match = 1'b1;
    end
  end

  // second stage: entry decode
  fetched_t f1_fetched;
  fetched_t head;
  logic head_valid;
  logic head_pop;

  assign f1_fetched.row = f1_row;
  assign f1_fetched.in_flight = flight_match;
  assign f1_fetched.entry = dir_rdata;

  rld_fifo #(
    .WIDTH($bits(fetched_t)),
    .DEPTH(DIR_QUEUE_DEPTH)
  ) u_fetched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(f1_valid),
    .push_data(f1_fetched),
    .pop(head_pop),
    .head(head),
    .not_empty(head_valid),
    .count(dir_queued)
  );

  logic visited;
  logic tag_match;
  logic prior_ok;
  logic [COUNT_W-1:0] segments;
  row_desc_t head_desc;

  // The first close after reset rewrites every entry whatever it holds, since
  // the directory words are not initialised.
  logic cleared;

  assign visited = !head.row.close;
  assign tag_match = head.entry.tag == cfg_tag;
  assign prior_ok = cfg_prior_valid && cleared && !tag_match && !(visited && head.in_flight);

  always_comb begin
    if (!prior_ok || head.entry.dense)
      segments = '0;
    else if (head.entry.count > MAX_SEGMENTS)
      segments = MAX_SEGMENTS;
    else
      segments = head.entry.count;
  end

  assign head_desc.index = head.row.start.index;
  assign head_desc.classes = head.row.start.classes;
  assign head_desc.threshold = head.row.start.threshold;
  assign head_desc.close = head.row.close;
  assign head_desc.returning = visited && (head.in_flight || tag_match);
  assign head_desc.dense_prior = visited && prior_ok && head.entry.dense;
  assign head_desc.dense_close = !visited && prior_ok && head.entry.dense;
  assign head_desc.has_prior = segments != '0;

  // third stage: room for the row and its words
  logic decoded_valid;
  logic decoded_skip;
  row_desc_t decoded_row;
  logic [COUNT_W-1:0] decoded_segments;
  logic [CREDIT_W-1:0] decoded_words;
  logic decoded_go;
  logic [ROW_CW-1:0] rows_queued;
  logic [CREDIT_W-1:0] credit;
  logic word_free;

  assign decoded_go = decoded_valid && (decoded_skip || (rows_queued < ROW_CW'(ROW_QUEUE_DEPTH)
                      && (!decoded_row.has_prior || (job_room && credit >= decoded_words))));
  assign head_pop = head_valid && (!decoded_valid || decoded_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decoded_valid <= 1'b0;
    else if (head_pop)
      decoded_valid <= 1'b1;
    else if (decoded_go)
      decoded_valid <= 1'b0;
  end

  logic decoded_clk;

  rld_clock_gate u_decoded_gate (
    .clk(clk),
    .enable(head_pop),
    .test_enable(scan_en),
    .gated_clk(decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_skip <= !visited && cleared && tag_match;
    decoded_row <= head_desc;
    decoded_segments <= segments;
    decoded_words <= CREDIT_W'((segments + 1'b1) >> 1);
  end

  assign job_push = decoded_go && !decoded_skip && decoded_row.has_prior;
  assign job_index = decoded_row.index;
  assign job_last_word = 2'(decoded_words - 1'b1);

  // room in the prior-word queue, reserved per row
  // word_free comes late from the sweep's compare, so both sums are formed
  // ahead of it and it only selects between them.
  logic [CREDIT_W-1:0] credit_kept;
  logic [CREDIT_W-1:0] credit_freed;

  assign credit_kept = job_push ? credit - decoded_words : credit;
  assign credit_freed = credit_kept + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= CREDIT_W'(PRIOR_QUEUE_DEPTH);
    else if (word_free)
      credit <= credit_freed;
    else if (job_push)
      credit <= credit_kept;
  end

  // rows for the sweep
  rld_fifo #(
    .WIDTH($bits(row_desc_t)),
    .DEPTH(ROW_QUEUE_DEPTH)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(decoded_go && !decoded_skip),
    .push_data(decoded_row),
    .pop(row_take),
    .head(row),
    .not_empty(row_valid),
    .count(rows_queued)
  );

  // prior-word queue
  logic prior_busy;

  rld_prior_queue u_priors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_push(job_push),
    .row_segments(decoded_segments),
    .word_push(return_valid),
    .word(return_word),
    .segment_valid(prior_valid),
    .segment(prior),
    .segment_take(prior_take),
    .word_free(word_free),
    .busy(prior_busy)
  );

  assign busy = f1_valid || head_valid || decoded_valid || row_valid || prior_busy || flight_count != '0;

  // Rows visited in the insertion, and indices the close has sent, so that
  // the scan reads only the entries of rows that were not visited.
  localparam int GROUP = 16;
  localparam int GROUPS = DIR_ENTRIES / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int BIT_W = $clog2(GROUP);

  logic [DIR_ENTRIES-1:0] marked;
  logic [GROUPS-1:0] group_full;
  logic [GROUP-1:0] group_bits;
  logic [GROUP_W-1:0] pick_group;
  logic [BIT_W-1:0] pick_bit;
  logic pick_any;
  logic pick_load;
  logic [BIT_W-1:0] mark_bit;
  logic [GROUPS-1:0] group_first;
  logic lower_full;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_full[g] = &marked[g*GROUP +: GROUP];
    pick_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (!group_full[g])
        pick_group = GROUP_W'(g);
    end
    group_bits = marked[pick_group*GROUP +: GROUP];
    pick_bit = '0;
    for (int b = GROUP - 1; b >= 0; b--) begin
      if (!group_bits[b])
        pick_bit = BIT_W'(b);
    end
  end

  assign pick_any = !(&group_full);
  assign pick_load = scanning && (!scan_valid || dir_read);
  assign mark_bit = scanning ? pick_bit : f1_row.start.index[BIT_W-1:0];

  // The scan marks in the first group that is not full. The gates decode
  // that group from group_full directly rather than from pick_group, to keep
  // their enables short.
  always_comb begin
    lower_full = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = lower_full && !group_full[g];
      lower_full = lower_full && group_full[g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_marks
    logic hit;
    logic load;
    logic group_clk;
    logic [GROUP-1:0] bits;

    assign hit = scanning ? pick_load && group_first[g]
                          : flight_push && f1_row.start.index[INDEX_W-1:BIT_W] == GROUP_W'(g);
    assign load = close_done || hit;

    rld_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n)
        bits <= '0;
      else if (close_done)
        bits <= '0;
      else
        bits[mark_bit] <= 1'b1;
    end

    assign marked[g*GROUP +: GROUP] = bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_valid <= 1'b0;
    else if (pick_load)
      scan_valid <= pick_any;
  end

  logic scan_clk;

  rld_clock_gate u_scan_gate (
    .clk(clk),
    .enable(pick_load),
    .test_enable(scan_en),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_index <= {pick_group, pick_bit};
  end

  // close scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_done <= 1'b0;
      cleared <= 1'b0;
    end else begin
      close_done <= 1'b0;
      if (close_done)
        cleared <= 1'b1;
      case (close_state)
        CLOSE_IDLE: begin
          if (close_req)
            close_state <= CLOSE_WAIT;
        end
        CLOSE_WAIT: begin
          if (!upstream_busy && !busy && !downstream_busy)
            close_state <= CLOSE_SCAN;
        end
        CLOSE_SCAN: begin
          if (pick_load && !pick_any)
            close_state <= CLOSE_DRAIN;
        end
        CLOSE_DRAIN: begin
          if (!busy && !downstream_busy)
            close_state <= CLOSE_COUNT;
        end
        CLOSE_COUNT: begin
          if (count_room) begin
            close_state <= CLOSE_IDLE;
            close_done <= 1'b1;
          end
        end
        default: begin
          close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  assign count_word = close_state == CLOSE_COUNT && count_room;
  assign closing = close_state != CLOSE_IDLE;

endmodule
