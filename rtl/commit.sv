// Batch commit

module commit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close_valid,
  input  logic [2:0]  close_region,
  input  logic [3:0]  close_slot,
  input  logic [4:0]  close_count,
  input  logic [5:0]  close_triangles,
  input  logic        close_release_valid,
  input  logic [3:0]  close_release_slot,

  input  logic        allocate,
  input  logic [3:0]  allocate_slot,
  output logic [15:0] slot_busy,

  input  logic        header_sent,
  input  logic [3:0]  header_slot,

  input  logic [7:0]  beat_handle,
  input  logic        beat_number,
  output logic        beat_legal,
  input  logic        beat_accepted,
  input  logic        write_valid,
  input  logic [3:0]  write_slot,

  input  logic [7:0]  pending_regions,

  output logic        commit_valid,
  output logic [2:0]  commit_region,
  output logic [3:0]  commit_pointer,
  output logic [47:0] batch_triangles,
  input  logic        retire,
  output logic [3:0]  retire_pointer,
  output logic        idle
);

  // Batches in flight by region
  logic [3:0] closed_pointer;
  logic [7:0] has_vertices;
  logic [3:0] batch_slot [8];
  logic [7:0] release_valid;
  logic [3:0] release_slot [8];

  // Ring slots
  logic [15:0] slot_dispatched;
  logic [4:0]  slot_count [16];
  logic [5:0]  slot_beats [16];
  logic [15:0] slot_complete;
  logic [31:0] returned [16];

  logic [2:0] retire_region;
  logic [7:0] region_complete;
  logic       ready;

  // Take slot allocations a cycle late, which keeps the lookup out of the slot state
  logic       allocated;
  logic [3:0] allocated_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_slot <= allocate_slot;
  end

  assign retire_region = retire_pointer[2:0];
  assign commit_region = commit_pointer[2:0];

  // Store each closed batch under its region
  always_ff @(posedge clk) begin
    if (close_valid) begin
      batch_slot[close_region] <= close_slot;
      release_slot[close_region] <= close_release_slot;
    end
  end

  // Write each region's triangle count through a constant slice. A write at a variable
  // offset becomes a negative shift in the Yosys netlist, which Verilator evaluates wrongly.
  always_ff @(posedge clk) begin
    for (int region = 0; region < 8; region++) begin
      if (close_valid && close_region == 3'(region)) begin
        batch_triangles[6*region +: 6] <= close_triangles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_pointer <= 4'd0;
      has_vertices <= 8'd0;
      release_valid <= 8'd0;
    end else if (close_valid) begin
      closed_pointer <= closed_pointer + 4'd1;
      has_vertices[close_region] <= close_count != 5'd0;
      release_valid[close_region] <= close_release_valid;
    end
  end

  // Commit the oldest batch once every beat has returned and its rows are stored
  always_comb begin
    for (int region = 0; region < 8; region++) begin
      region_complete[region] = ~has_vertices[region] | slot_complete[batch_slot[region]];
    end
  end

  assign ready = (commit_pointer != closed_pointer) & region_complete[commit_region]
                 & ~pending_regions[commit_region];
  assign commit_valid = ready & has_vertices[commit_region];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= 4'd0;
      retire_pointer <= 4'd0;
    end else begin
      if (ready) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 4'd1;
      end
    end
  end

  // Accept only the first beat of a live entry, and beat 1 only after beat 0
  logic [3:0]  beat_slot;
  logic [3:0]  beat_entry;
  logic [31:0] beat_bits;

  assign beat_slot = beat_handle[7:4];
  assign beat_entry = beat_handle[3:0];
  assign beat_bits = returned[beat_slot];
  assign beat_legal = slot_dispatched[beat_slot]
                      & ({1'b0, beat_entry} < slot_count[beat_slot])
                      & ~beat_bits[{beat_entry, beat_number}]
                      & (~beat_number | beat_bits[{beat_entry, 1'b0}]);

  // Slot state from allocation to release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 16'd0;
      slot_dispatched <= 16'd0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (allocated && allocated_slot == 4'(slot)) begin
          slot_busy[slot] <= 1'b1;
          slot_dispatched[slot] <= 1'b0;
        end else begin
          if (retire && release_valid[retire_region] && release_slot[retire_region] == 4'(slot)) begin
            slot_busy[slot] <= 1'b0;
          end
          if (header_sent && header_slot == 4'(slot)) begin
            slot_dispatched[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Mark a beat received as it moves to the write register, and count it once written
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (allocated && allocated_slot == 4'(slot)) begin
        returned[slot] <= 32'd0;
      end else if (beat_accepted && beat_slot == 4'(slot)) begin
        returned[slot][{beat_entry, beat_number}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (allocated && allocated_slot == 4'(slot)) begin
        slot_beats[slot] <= 6'd0;
        slot_complete[slot] <= 1'b0;
      end else if (write_valid && write_slot == 4'(slot)) begin
        slot_beats[slot] <= slot_beats[slot] + 6'd1;
        slot_complete[slot] <= slot_beats[slot] == {slot_count[slot], 1'b0} - 6'd1;
      end
      if (close_valid && close_count != 5'd0 && close_slot == 4'(slot)) begin
        slot_count[slot] <= close_count;
      end
    end
  end

  assign idle = closed_pointer == retire_pointer;

  // Internal checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && slot_busy[allocate_slot]));
      assert (!(retire && commit_pointer == retire_pointer));
      assert (!(close_valid && closed_pointer - retire_pointer == 4'd8));
      assert (!(close_valid && close_count != 5'd0 && allocate && allocate_slot == close_slot));
    end
  end

endmodule
