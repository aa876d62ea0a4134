// Valid and payload hold checker

module handshake_monitor #(
  parameter int    WIDTH = 8,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  int errors = 0;
  int transfers = 0;
  bit waiting;
  logic [WIDTH-1:0] held;

  // Valid must stay up with the same payload until ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting = 0;
    end else begin
      if (waiting && !valid) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t %s: valid dropped without a transfer", $time, NAME);
      end else if (waiting && payload !== held) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t %s: payload changed while waiting for ready", $time, NAME);
      end
      if (valid && ready) transfers++;
      waiting = valid && !ready;
      held = payload;
    end
  end

endmodule
