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

  localparam int INDEX_W = $clog2(N);

  logic [INDEX_W-1:0] first;
  logic [INDEX_W-1:0] granted;

  // search from the requester after the last one served
  always_comb begin
    grant = '0;
    granted = first;
    for (int offset = N - 1; offset >= 0; offset--) begin
      if (request[(int'(first) + offset) % N]) begin
        grant = '0;
        grant[(int'(first) + offset) % N] = 1'b1;
        granted = INDEX_W'((int'(first) + offset) % N);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else if (taken && request != '0) begin
      first <= (int'(granted) == N - 1) ? '0 : granted + 1'b1;
    end
  end

endmodule
