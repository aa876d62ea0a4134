// Tag bank

module tag_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  queue_index,
  input  logic [31:0]  replay_index_next,
  input  logic         replay_next,
  input  logic [31:0]  write_index,
  input  logic         open,
  input  logic [15:0]  entry_select,
  input  logic         write_enable,
  input  logic [15:0]  open_valid,
  input  logic         leave,
  input  logic         clear,

  output logic [15:0]  hit,
  output logic         bank_hit,
  output logic [511:0] entries
);

  logic [1:0]  replay_select;
  logic [31:0] replay_index;
  logic [31:0] lookup_index [2];
  logic [15:0] write_select;
  logic [15:0] valid;
  logic [15:0] live;

  // Keep a copy of the replay register in every bank and of the replay select in each
  // half of the bank, so the long wires end at flops and each operand mux drives only
  // eight comparators. The keep attribute stops synthesis from merging the copies back
  // into one flop. The entries take their data from a separate copy of the operand,
  // which keeps the data pins off the compare nets.
  (* keep *)
  always_ff @(posedge clk) begin
    replay_index <= replay_index_next;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_select[half] <= 1'b0;
      end else begin
        replay_select[half] <= replay_next;
      end
    end

    assign lookup_index[half] = replay_select[half] ? replay_index : queue_index;
  end

  // Write the open bank's next free entry on every lookup
  assign write_select = (open & write_enable) ? entry_select : 16'd0;

  // Compare with the open batch's valid bits while the bank is open
  assign live = open ? open_valid : valid;

  // Write each entry through its own clock gate, so the data needs no hold mux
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
      data <= write_index;
    end

    assign hit[entry] = live[entry] & (data == lookup_index[entry / 8]);
    assign entries[32*entry +: 32] = data;
  end

  assign bank_hit = |hit;

  // Take the open batch's valid bits when the bank joins the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 16'd0;
    end else if (clear) begin
      valid <= 16'd0;
    end else if (leave) begin
      valid <= open_valid;
    end
  end

endmodule
