// Primitive store

module primitive_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [25:0] read_data,

  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [25:0] write_data,
  output logic [7:0]  pending_regions
);

  logic [1:0]  buffer_valid;
  logic [7:0]  buffer_row [2];
  logic [25:0] buffer_data [2];
  logic [1:0]  kept_valid;
  logic        drain;

  // Write the oldest row in any cycle that assembly leaves free
  assign drain = buffer_valid[0] & ~read_enable;
  assign kept_valid = drain ? {1'b0, buffer_valid[1]} : buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid[0] <= kept_valid[0] | write_valid;
      buffer_valid[1] <= kept_valid[1] | (write_valid & kept_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      buffer_row[0] <= buffer_row[1];
      buffer_data[0] <= buffer_data[1];
    end
    if (write_valid && !kept_valid[0]) begin
      buffer_row[0] <= write_row;
      buffer_data[0] <= write_data;
    end
    if (write_valid && kept_valid[0]) begin
      buffer_row[1] <= write_row;
      buffer_data[1] <= write_data;
    end
  end

  // Mark the regions that still have a row to write
  always_comb begin
    pending_regions = 8'd0;
    for (int entry = 0; entry < 2; entry++) begin
      if (buffer_valid[entry]) begin
        pending_regions[buffer_row[entry][7:5]] = 1'b1;
      end
    end
  end

  // Rows use the upper 26 of the 32 bits.
  // Bits 5:0 are left unread because the turned macro's rd_out[0] pin, at its corner, has no access point
  // for the detailed router (DRT-0073).
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign read_data = macro_read_data[31:6];

  sram_256x32 u_sram (
    .clk         (clk),
    .chip_enable (read_enable | buffer_valid[0]),
    .write_enable(drain),
    .address     (read_enable ? read_row : buffer_row[0]),
    .write_data  ({buffer_data[0], 6'd0}),
    .read_data   (macro_read_data)
  );

  // Rows arrive at most one in three cycles, so the buffer never overflows
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && kept_valid[1]));
    end
  end

endmodule
