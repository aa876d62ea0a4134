// Shader return registers

module return_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ret_valid,
  output logic         ret_ready_q,
  input  logic [511:0] ret_data,
  input  logic [7:0]   ret_handle,
  input  logic         ret_beat,

  input  logic         store_busy_next,

  output logic [7:0]   beat_handle,
  output logic         beat_number,
  input  logic         beat_legal,
  output logic         beat_accepted,
  output logic         beat_dropped,

  output logic         write_next,
  output logic [7:0]   write_next_handle,
  output logic         write_next_number,
  output logic         write_valid,
  output logic [7:0]   write_handle,
  output logic [511:0] write_data
);

  // Port register and write register
  logic         beat_valid;
  logic         write_number;
  logic [511:0] beat_data;
  logic         write_held;
  logic         writing;
  logic         write_free;
  logic         accept;
  logic         beat_next;
  logic         write_held_next;

  assign accept = ret_valid & ret_ready_q;

  // Judge the port beat, and move a legal one up once the write register frees
  assign write_free = ~write_held | writing;
  assign beat_accepted = beat_valid & beat_legal & write_free;
  assign beat_dropped = beat_valid & ~beat_legal;
  assign beat_next = accept | (beat_valid & beat_legal & ~write_free);
  assign write_held_next = beat_accepted | (write_held & ~writing);

  // Write in the next cycle unless assembly reads the store then
  assign write_next = write_held_next & ~store_busy_next;
  assign write_next_handle = write_free ? beat_handle : write_handle;
  assign write_next_number = write_free ? beat_number : write_number;
  assign write_valid = writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      write_held <= 1'b0;
      writing <= 1'b0;
      ret_ready_q <= 1'b1;
    end else begin
      beat_valid <= beat_next;
      write_held <= write_held_next;
      writing <= write_next;
      ret_ready_q <= ~beat_next | ~write_held_next | ~store_busy_next;
    end
  end

  // Load the port register whenever the port is ready, because a ready port means the register is free
  always_ff @(posedge clk) begin
    if (ret_ready_q) begin
      beat_data <= ret_data;
      beat_handle <= ret_handle;
      beat_number <= ret_beat;
    end
  end

  // Load the write register whenever it frees, legal beat or not, so its 512 enables
  // come from flops. A beat that is not accepted is never marked valid there.
  always_ff @(posedge clk) begin
    if (write_free) begin
      write_data <= beat_data;
      write_handle <= beat_handle;
      write_number <= beat_number;
    end
  end

endmodule
