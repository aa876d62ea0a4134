// Vertex store

module vertex_store (
  input  logic          clk,

  input  logic          read_enable,
  input  logic [7:0]    read_handle,
  output logic [1023:0] read_data,

  input  logic          write_enable,
  input  logic          write_beat,
  input  logic [7:0]    write_handle,
  input  logic [511:0]  write_data
);

  logic [7:0] address;

  assign address = read_enable ? read_handle : write_handle;

  // Beat 0 fills attributes 0 to 3 and beat 1 attributes 4 to 7
  for (genvar m = 0; m < 8; m++) begin : g_attr
    logic write;

    assign write = write_enable & (write_beat == 1'(m / 4));

    sram_256x128 u_sram (
      .clk         (clk),
      .chip_enable (read_enable | write),
      .write_enable(write),
      .address     (address),
      .write_data  (write_data[128*(m%4) +: 128]),
      .read_data   (read_data[128*m +: 128])
    );
  end

endmodule
