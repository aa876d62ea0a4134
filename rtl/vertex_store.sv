// Vertex store

module vertex_store (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          read_next,
  input  logic [7:0]    read_handle,
  output logic [1023:0] read_data,

  input  logic          write_next,
  input  logic          write_beat,
  input  logic [7:0]    write_handle,
  input  logic [511:0]  write_data
);

  // Register every macro control input, so no logic sits between a flop and a macro pin
  logic [7:0] address;
  logic [1:0] enable;
  logic [1:0] write;

  always_ff @(posedge clk) begin
    address <= read_next ? read_handle : write_handle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 2'b00;
      enable <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        write[half] <= write_next & (write_beat == 1'(half));
        enable[half] <= read_next | (write_next & (write_beat == 1'(half)));
      end
    end
  end

  // Beat 0 fills attributes 0 to 3 and beat 1 attributes 4 to 7
  for (genvar m = 0; m < 8; m++) begin : g_attr
    sram_256x128 u_sram (
      .clk         (clk),
      .chip_enable (enable[m / 4]),
      .write_enable(write[m / 4]),
      .address     (address),
      .write_data  (write_data[128*(m%4) +: 128]),
      .read_data   (read_data[128*m +: 128])
    );
  end

endmodule
