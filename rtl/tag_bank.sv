// Tag bank

module tag_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  lookup_index,
  input  logic [15:0]  write_select,
  input  logic         insert,
  input  logic         clear,

  output logic [15:0]  hit,
  output logic [511:0] entries
);

  logic [15:0] valid;

  // Write the open entry through its own clock gate, so the data needs no hold mux
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clock;
    logic [31:0] data;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (write_select[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= lookup_index;
    end

    assign hit[entry] = valid[entry] & (data == lookup_index);
    assign entries[32*entry +: 32] = data;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 16'd0;
    end else if (clear) begin
      valid <= 16'd0;
    end else if (insert) begin
      valid <= valid | write_select;
    end
  end

endmodule
