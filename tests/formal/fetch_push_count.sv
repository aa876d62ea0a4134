// Fetch push count bound

`ifndef PUSH_LIMIT
`define PUSH_LIMIT 3'd4
`endif

module fetch_push_count_check #(
  parameter logic [2:0] LIMIT = 3'd4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] push_count,
  input logic [2:0] beat_count,
  input logic [2:0] desc_count [8]
);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Bound every count a read can carry into the queue
  always_comb begin
    if (started) begin
      assert (push_count <= LIMIT);
      assert (beat_count <= LIMIT);
      for (int slot = 0; slot < 8; slot++) begin
        assert (desc_count[slot] <= LIMIT);
      end
    end
  end

  // Lane 0 end compare, as written and with bit 2 tied to 0
  always_comb begin
    if (started) begin
      assert ((push_count == 3'd1) == ({1'b0, push_count[1:0]} == 3'd1));
    end
  end

endmodule

bind fetch fetch_push_count_check #(.LIMIT(`PUSH_LIMIT)) u_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .push_count (push_count),
  .beat_count (beat_count),
  .desc_count (desc_count)
);
