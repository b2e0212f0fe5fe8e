// Register FIFO, storage optionally behind a clock gate

module rld_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic storage_clk;

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign not_empty = count != '0;
  assign head = entries[read_ptr];

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == ($bits(count))'(DEPTH)))
    else $error("push into a full FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0))
    else $error("pop from an empty FIFO");

  // storage
  if (GATED) begin : gen_gate
    rld_clock_gate u_gate (
      .clk(clk),
      .enable(push),
      .test_enable(scan_en),
      .gated_clk(storage_clk)
    );
  end else begin : gen_free
    assign storage_clk = clk;
  end

  always_ff @(posedge storage_clk) begin
    if (push)
      entries[write_ptr] <= push_data;
  end

endmodule
