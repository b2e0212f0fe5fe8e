// Result merger: engine result queues onto the result port
//
// Each engine has a queue of RESULT_CREDITS words and gets a credit back for
// every word taken out. A round-robin arbiter moves one word a cycle through a
// merge register into the output skid buffer. During a close it takes each
// engine's count word into the error sum and holds back that engine's later
// records, and once all four have counted it sends the end-of-insertion word.
// Bit 59 of that word is 1 when the closed insertion had no prior.

module rld_merge
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // engine results
  input  logic [ENGINES-1:0] eng_out_valid,
  input  logic [ENGINES-1:0][63:0] eng_out_data,
  output logic [ENGINES-1:0] eng_out_credit,

  // insertion close, from the dispatcher
  input  logic close_req,
  input  logic close_report,
  input  logic [TAG_W-1:0] close_tag,
  input  logic [15:0] close_dropped,
  input  logic [15:0] close_errors,
  input  logic close_prior_valid,
  output logic close_busy,

  // result port
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready
);

  localparam int ERROR_SUM_W = 16 + $clog2(ENGINES + 1);

  logic [ENGINES-1:0] head_valid;
  logic [ENGINES-1:0][63:0] head_data;
  logic [ENGINES-1:0] head_is_count;
  logic [ENGINES-1:0] pop;

  // result queues
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    rld_queue #(
      .WIDTH(64),
      .DEPTH(RESULT_CREDITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(eng_out_valid[e]),
      .push_data(eng_out_data[e]),
      .pop(pop[e]),
      .head_valid(head_valid[e]),
      .head_data(head_data[e])
    );

    assign head_is_count[e] = head_data[e][63:62] == KIND_CONFIG;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_out_credit <= '0;
    end else begin
      eng_out_credit <= pop;
    end
  end

  // close state
  logic waiting;
  logic report;
  logic [TAG_W-1:0] end_tag;
  logic [15:0] end_dropped;
  logic [ERROR_SUM_W-1:0] error_sum;
  logic [15:0] end_errors;
  logic [ENGINES-1:0] counted;
  logic count_valid;
  logic [15:0] count_value;
  logic end_due;

  assign close_busy = waiting;
  assign end_due = waiting && counted == '1 && !count_valid;

  // arbitration
  logic pick_ready;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] grant;
  logic [63:0] picked;
  logic picked_count;
  logic pick_record;
  logic send_end;

  for (genvar e = 0; e < ENGINES; e++) begin : g_eligible
    assign eligible[e] = !end_due && head_valid[e]
        && (head_is_count[e] ? waiting && !counted[e] : !(waiting && counted[e]));
  end

  // the grant is taken only while the merge register is free, which is known late
  rld_rr_arbiter #(
    .N(ENGINES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .taken(pick_ready),
    .grant(grant)
  );

  assign pop = grant & {ENGINES{pick_ready}};

  always_comb begin
    picked = '0;
    for (int e = 0; e < ENGINES; e++) begin
      picked = picked | (head_data[e] & {64{grant[e]}});
    end
  end

  assign picked_count = (pop & head_is_count) != '0;
  assign pick_record = pop != '0 && !picked_count;
  assign send_end = end_due && report && pick_ready;

  // The protocol errors are summed wide enough for all five counts and
  // saturated only in the end word, which keeps the clamp out of the adder path.
  assign end_errors = error_sum[ERROR_SUM_W-1:16] != '0 ? 16'hffff : error_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      report <= 1'b0;
      end_tag <= '0;
      end_dropped <= '0;
      error_sum <= '0;
      counted <= '0;
      count_valid <= 1'b0;
      count_value <= '0;
    end else if (close_req) begin
      waiting <= 1'b1;
      report <= close_report;
      end_tag <= close_tag;
      end_dropped <= close_dropped;
      error_sum <= ERROR_SUM_W'(close_errors);
      counted <= '0;
    end else begin
      if (count_valid) begin
        error_sum <= error_sum + ERROR_SUM_W'(count_value);
      end
      count_valid <= picked_count;
      if (picked_count) begin
        count_value <= picked[15:0];
        counted <= counted | pop;
      end
      if (end_due && (pick_ready || !report)) begin
        waiting <= 1'b0;
      end
    end
  end

  // The closing insertion's prior flag. The dispatcher sets the next
  // insertion's flag once every engine has reported its close, which can be
  // before the end word leaves, so it is captured here at close_req.
  logic end_prior;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_prior <= 1'b0;
    end else if (close_req) begin
      end_prior <= close_prior_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) close_req |-> !waiting)
    else $error("close request while the previous end word is pending");

  // merge register
  logic merge_valid;
  logic [63:0] merge_data;
  logic skid_valid;
  logic [63:0] skid_data;
  logic merge_taken;
  logic merge_load;
  logic merge_clk;

  assign merge_taken = merge_valid && !skid_valid;
  assign pick_ready = !merge_valid || !skid_valid;
  assign merge_load = pick_ready && (pick_record || send_end);

  rld_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (pick_ready) begin
      merge_valid <= pick_record || send_end;
    end
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= '0;
    end else begin
      merge_data <= send_end ? {KIND_CONFIG, 2'b00, !end_prior, end_tag, 16'h0000, end_dropped, end_errors} : picked;
    end
  end

  // output skid buffer
  // The data registers are clock gated, so res_ready drives two gate enables
  // rather than 128 multiplexers within its 3.8 ns input budget.
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  assign output_free = !res_valid || res_ready;
  assign output_load = output_free && (skid_valid || merge_valid);
  assign skid_load = !output_free && merge_taken;

  // The output gate opens while the port is in reset, so that res_data takes
  // its synchronous reset. That goes through the test enable to keep the
  // res_ready path to the enable as short as it was.
  rld_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en || !port_rst_n),
    .gated_clk(output_clk)
  );

  rld_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (merge_taken) begin
      skid_valid <= 1'b1;
    end
  end

  // The port registers have a synchronous reset, so that res_valid and
  // res_data move only on clock edges, also when rst_n falls.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_valid || merge_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!port_rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= skid_valid ? skid_data : merge_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= merge_data;
    end
  end

endmodule
