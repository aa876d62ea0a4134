// Index tag

module tag #(
  parameter int BANKS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [31:0]           lookup_index,
  input  logic [BANKS-1:0]      write_bank,
  input  logic [3:0]            write_entry,
  input  logic                  write_enable,
  input  logic                  insert,
  input  logic                  clear_all,
  input  logic [BANKS-1:0]      clear_bank,

  output logic [16*BANKS-1:0]   hit_vector,
  output logic                  hit_any,

  input  logic [3:0]            read_bank,
  input  logic [1:0]            read_group,
  output logic [127:0]          read_indices
);

  logic [15:0]  entry_select;
  logic [511:0] bank_entries [BANKS];

  assign entry_select = write_enable ? 16'd1 << write_entry : 16'd0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tag_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lookup_index(lookup_index),
      .write_select(write_bank[bank] ? entry_select : 16'd0),
      .insert      (insert),
      .clear       (clear_all | clear_bank[bank]),
      .hit         (hit_vector[16*bank +: 16]),
      .entries     (bank_entries[bank])
    );
  end

  assign hit_any = |hit_vector;

  // Read four indices of a built batch for dispatch
  logic [127:0] bank_group [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_group
    assign bank_group[bank] = bank_entries[bank][128*read_group +: 128];
  end

  always_comb begin
    read_indices = 128'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_bank == 4'(bank)) begin
        read_indices = bank_group[bank];
      end
    end
  end

endmodule
