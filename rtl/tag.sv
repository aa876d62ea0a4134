// Index tag

module tag #(
  parameter int BANKS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [31:0]           queue_index,
  input  logic [31:0]           replay_index_next,
  input  logic                  replay_next,
  input  logic [31:0]           write_index,
  input  logic [BANKS-1:0]      open_bank,
  input  logic                  write_enable,
  input  logic                  insert_allowed,
  input  logic                  clear_all,
  input  logic                  rotate,

  output logic [16*BANKS-1:0]   hit_vector,
  output logic                  hit_any,
  output logic [15:0]           open_valid,

  input  logic [3:0]            read_bank,
  input  logic [1:0]            read_group,
  output logic [127:0]          read_indices
);

  logic [BANKS-1:0] bank_hit;
  logic [511:0]     bank_entries [BANKS];
  logic [15:0]      valid_after_insert;
  logic [15:0]      entry_select;
  logic             insert;

  // Find the next free entry, since the open batch's valid bits fill from entry 0
  assign valid_after_insert = {open_valid[14:0], 1'b1};
  assign entry_select = valid_after_insert & ~open_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tag_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .queue_index      (queue_index),
      .replay_index_next(replay_index_next),
      .replay_next      (replay_next),
      .write_index      (write_index),
      .open             (open_bank[bank]),
      .entry_select     (entry_select),
      .write_enable     (write_enable),
      .open_valid       (open_valid),
      .leave            (rotate & open_bank[bank]),
      .clear            (clear_all),
      .hit              (hit_vector[16*bank +: 16]),
      .bank_hit         (bank_hit[bank]),
      .entries          (bank_entries[bank])
    );
  end

  // Combine the banks' own hit ORs
  assign hit_any = |bank_hit;

  // Keep the open batch's valid bits beside the miss, so an insert never travels to the
  // banks. The open bank compares with them and copies them when it joins the window.
  // They also stand for the count of new vertices, so an insert loads only these 16 flops.
  assign insert = insert_allowed & ~hit_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 16'd0;
    end else if (clear_all || rotate) begin
      open_valid <= 16'd0;
    end else begin
      open_valid <= open_valid | (valid_after_insert & {16{insert}});
    end
  end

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
