// FIFO with a registered head and a clock gate on each entry

module rld_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [STORE];
  logic [POINTER_W-1:0] write_ptr;
  logic [POINTER_W-1:0] read_ptr;
  logic [LEVEL_W-1:0] stored;
  logic head_free;
  logic store_push;
  logic store_pop;

  // a word goes straight to a free head when nothing is stored behind it
  assign head_free = !head_valid || pop;
  assign store_pop = head_free && stored != '0;
  assign store_push = push && !(head_free && stored == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_ptr <= (int'(write_ptr) == STORE - 1) ? '0 : write_ptr + 1'b1;
      end
      if (store_pop) begin
        read_ptr <= (int'(read_ptr) == STORE - 1) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + LEVEL_W'(store_push) - LEVEL_W'(store_pop);
      if (head_free) begin
        head_valid <= stored != '0 || push;
      end
    end
  end

  // head register
  logic head_load;
  logic head_clk;
  logic [WIDTH-1:0] oldest;

  // a decoded select, since the pointer has codes past the last entry
  always_comb begin
    oldest = '0;
    for (int i = 0; i < STORE; i++) begin
      if (int'(read_ptr) == i) begin
        oldest = entry[i];
      end
    end
  end

  assign head_load = head_free && (stored != '0 || push);

  rld_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= stored != '0 ? oldest : push_data;
    end
  end

  // storage
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign load = store_push && int'(write_ptr) == i;

    rld_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry[i] = data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> int'(stored) < STORE || !head_valid)
    else $error("queue overflows");

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("queue pops while empty");

endmodule
