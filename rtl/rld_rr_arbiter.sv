// Round-robin arbiter: one-hot grant, priority moves past each taken grant

module rld_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic taken,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] upper;

  // lowest request above the last grant, else the lowest of all
  assign upper = request & after_last;
  assign grant = upper != '0 ? upper & (~upper + N'(1)) : request & (~request + N'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (taken && request != '0) begin
      after_last <= ~((grant << 1) - N'(1));
    end
  end

endmodule
