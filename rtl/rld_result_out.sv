// Result port: class filter, result words, output queue and result credits

module rld_result_out
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // insertion control, registered
  input  logic [1:0] engine_id,
  input  logic [BASE_W-1:0] cfg_base,
  input  logic [TAG_W-1:0] cfg_tag,

  // records from the packer
  input  logic record_valid,
  input  logic record_report,
  input  logic [1:0] record_class,
  input  logic [COUNT_W-1:0] record_count,
  input  logic [COL_W-1:0] record_first,
  input  logic [COL_W-1:0] record_last,
  input  logic [INDEX_W-1:0] record_index,
  input  logic [3:0] record_classes,

  // protocol errors and the count word of the close
  input  logic error,
  input  logic count_word,

  // merger port
  output logic out_valid,
  output logic [63:0] out_data,
  input  logic out_credit,

  output logic [$clog2(OUT_QUEUE_DEPTH):0] out_queued
);

  localparam int CREDIT_W = $clog2(RESULT_CREDITS) + 1;

  // row address from the directory index and the engine number
  logic [OFFSET_W-1:0] offset;
  logic [63:0] record_word;
  logic [63:0] push_word;
  logic push;

  // the low pair is the one that folds the offset to engine_id
  assign offset[OFFSET_W-1:2] = record_index;
  assign offset[1:0] = engine_id ^ engine_of({record_index, 2'b00});

  always_comb begin
    record_word = '0;
    record_word[63:62] = KIND_RUN;
    record_word[61:60] = record_class;
    record_word[58:48] = cfg_tag;
    record_word[47:32] = {cfg_base, offset};
    record_word[31:28] = record_count;
    record_word[27:14] = record_last;
    record_word[13:0] = record_first;
  end

  // protocol errors of the insertion, saturating
  logic [15:0] errors;

  logic error_count;
  logic errors_load;
  logic errors_clk;

  assign error_count = error && errors != '1;
  assign errors_load = count_word || error_count;

  rld_clock_gate u_errors_gate (
    .clk(clk),
    .enable(errors_load),
    .test_enable(scan_en),
    .gated_clk(errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n)
      errors <= '0;
    else if (count_word)
      errors <= '0;
    else
      errors <= errors + 1'b1;
  end

  always_comb begin
    if (count_word) begin
      push_word = '0;
      push_word[63:62] = KIND_CONFIG;
      push_word[15:0] = errors;
    end else begin
      push_word = record_word;
    end
  end

  assign push = count_word || (record_valid && record_report && record_classes[record_class]);

  // output queue
  logic [63:0] head;
  logic head_valid;
  logic send;
  logic credit_q;
  logic [CREDIT_W-1:0] credits;

  rld_fifo #(
    .WIDTH(64),
    .DEPTH(OUT_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_word),
    .pop(send),
    .head(head),
    .not_empty(head_valid),
    .count(out_queued)
  );

  assign send = head_valid && credits != '0;

  // credits of the merger queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credit_q <= out_credit;
      if (send && !credit_q)
        credits <= credits - 1'b1;
      else if (credit_q && !send)
        credits <= credits + 1'b1;
    end
  end

  // port register
  logic out_clk;

  rld_clock_gate u_out_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= head;
  end

endmodule
