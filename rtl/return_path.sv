// Shader return register

module return_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ret_valid,
  output logic         ret_ready_q,
  input  logic [511:0] ret_data,
  input  logic [7:0]   ret_handle,
  input  logic         ret_beat,

  input  logic         store_busy,
  input  logic         store_busy_next,

  output logic [7:0]   beat_handle,
  output logic         beat_number,
  input  logic         beat_legal,

  output logic         store_write,
  output logic [511:0] store_data,
  output logic         beat_dropped
);

  logic beat_valid;
  logic accept;
  logic release_beat;
  logic held_next;

  assign accept = ret_valid & ret_ready_q;
  assign store_write = beat_valid & beat_legal & ~store_busy;
  assign beat_dropped = beat_valid & ~beat_legal;
  assign release_beat = store_write | beat_dropped;
  assign held_next = accept | (beat_valid & ~release_beat);

  // Hold the beat until it is written or dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ret_ready_q <= 1'b1;
    end else begin
      beat_valid <= held_next;
      ret_ready_q <= ~held_next | ~store_busy_next;
    end
  end

  // Load the payload whenever the port is ready, because a ready port means the register is free
  always_ff @(posedge clk) begin
    if (ret_ready_q) begin
      store_data <= ret_data;
      beat_handle <= ret_handle;
      beat_number <= ret_beat;
    end
  end

endmodule
