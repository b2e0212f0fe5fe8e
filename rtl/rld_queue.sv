// FIFO with a clock gate on each entry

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

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_W-1:0] write_ptr;
  logic [POINTER_W-1:0] read_ptr;
  logic [LEVEL_W-1:0] level;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_ptr <= (int'(write_ptr) == DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (int'(read_ptr) == DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      level <= level + LEVEL_W'(push) - LEVEL_W'(pop);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign load = push && int'(write_ptr) == i;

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

  assign head_valid = level != '0;
  assign head_data = entry[read_ptr];

  assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> int'(level) < DEPTH)
    else $error("queue overflows");

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("queue pops while empty");

endmodule
