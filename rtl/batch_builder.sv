// Batch builder

module batch_builder #(
  parameter int BANKS = 9
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                queue_valid,
  input  logic [31:0]         queue_index,
  input  logic [31:0]         queue_draw_id,
  input  logic                queue_draw_end,
  input  logic                queue_tile_end,
  output logic                queue_pop,

  output logic [31:0]         lookup_index,
  output logic [BANKS-1:0]    write_bank,
  output logic [3:0]          write_entry,
  output logic                write_enable,
  output logic                insert,
  output logic                clear_all,
  output logic [BANKS-1:0]    clear_bank,
  input  logic [16*BANKS-1:0] hit_vector,
  input  logic                hit_any,

  input  logic [15:0]         slot_busy,
  input  logic [3:0]          retire_pointer,
  output logic                allocate,
  output logic [3:0]          allocate_slot,

  output logic                close_valid,
  output logic [7:0]          close_number,
  output logic [3:0]          close_slot,
  output logic [4:0]          close_count,
  output logic [5:0]          close_triangles,
  output logic [31:0]         close_draw_id,
  output logic [3:0]          close_bank,
  output logic                close_release_valid,
  output logic [3:0]          close_release_slot,

  input  logic                bank_release,
  input  logic [3:0]          release_bank,

  output logic                row_valid,
  output logic [7:0]          row_address,
  output logic [25:0]         row_data,
  output logic [7:0]          pending_regions,

  output logic                count_hit,
  output logic                count_miss,
  output logic                idle
);

  // Open batch and bank ring
  logic [BANKS-1:0] open_bank;
  logic [3:0]       open_number;
  logic [4:0]       open_count;
  logic [4:0]       open_triangles;
  logic [3:0]       open_slot;
  logic [7:0]       batch_number;
  logic [3:0]       next_slot;
  logic [3:0]       bank_slot [BANKS];
  logic [BANKS-1:0] bank_has_slot;
  logic [BANKS-1:0] dispatch_pending;
  logic             rotation_pending;
  logic [BANKS-1:0] next_bank;
  logic [3:0]       next_number;
  logic             next_bank_ready;

  // Triangle and replay
  logic [1:0]  position;
  logic [31:0] triangle_index [3];
  logic        replay_active;
  logic [31:0] replay_index;
  logic [1:0]  replay_stop;
  logic        replay_draw_end;
  logic        replay_tile_end;
  logic [31:0] draw_id;

  // Lookup decision
  logic lookup_enable;
  logic fire;
  logic draw_end;
  logic tile_end;
  logic full;
  logic first;
  logic slot_blocked;
  logic miss;
  logic stall;
  logic full_close;
  logic record;
  logic triangle_done;
  logic close;
  logic new_vertices;
  logic rotate_request;
  logic rotate;

  assign next_bank = {open_bank[BANKS-2:0], open_bank[BANKS-1]};
  assign next_number = (open_number == 4'(BANKS - 1)) ? 4'd0 : open_number + 4'd1;
  assign next_bank_ready = ~|(next_bank & dispatch_pending);

  // Look up only while the open batch has a region and the bank ring is settled
  assign lookup_enable = ~rotation_pending & ((batch_number[3:0] - retire_pointer) != 4'd8);
  assign fire = lookup_enable & (replay_active | queue_valid);
  assign queue_pop = lookup_enable & ~replay_active & queue_valid;

  // Present the queue head or the replayed index
  assign lookup_index = replay_active ? replay_index : queue_index;
  assign draw_end = replay_active ? replay_draw_end : queue_draw_end;
  assign tile_end = replay_active ? replay_tile_end : queue_tile_end;

  // Write the next free entry on every lookup and let only the valid bit wait for the compare
  assign full = open_count[4];
  assign first = open_count == 5'd0;
  assign slot_blocked = first & slot_busy[next_slot];
  assign write_enable = fire & ~full;
  assign write_bank = open_bank;
  assign write_entry = open_count[3:0];

  assign miss = fire & ~hit_any;
  assign stall = miss & slot_blocked;
  assign full_close = miss & full;
  assign insert = miss & ~full & ~slot_blocked;
  assign record = fire & ~stall & ~full_close;
  assign triangle_done = record & (position == 2'd2);
  assign close = full_close | (triangle_done & (draw_end | (open_triangles == 5'd31)));

  // A stalled draw-end lookup may clear the valid bits early, because it missed and will miss again
  assign clear_all = fire & (position == 2'd2) & draw_end & (~full | hit_any);

  // Rotate the ring at a close with new vertices once the next bank has been dispatched
  assign new_vertices = ~first | insert;
  assign rotate_request = close & new_vertices;
  assign rotate = (rotate_request | rotation_pending) & next_bank_ready;
  assign clear_bank = rotate ? next_bank : '0;

  assign allocate = insert & first;
  assign allocate_slot = next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bank <= BANKS'(1);
      open_number <= 4'd0;
      open_count <= 5'd0;
      open_triangles <= 5'd0;
      batch_number <= 8'd0;
      next_slot <= 4'd0;
      bank_has_slot <= '0;
      dispatch_pending <= '0;
      rotation_pending <= 1'b0;
    end else begin
      if (allocate) begin
        next_slot <= next_slot + 4'd1;
      end

      if (close) begin
        open_count <= 5'd0;
        open_triangles <= 5'd0;
        batch_number <= batch_number + 8'd1;
      end else if (insert) begin
        open_count <= open_count + 5'd1;
      end
      if (triangle_done && !close) begin
        open_triangles <= open_triangles + 5'd1;
      end

      if (rotate_request && !next_bank_ready) begin
        rotation_pending <= 1'b1;
      end else if (rotate) begin
        rotation_pending <= 1'b0;
      end
      if (rotate) begin
        open_bank <= next_bank;
        open_number <= next_number;
      end

      bank_has_slot <= (bank_has_slot | (allocate ? open_bank : '0)) & ~(rotate ? next_bank : '0);
      dispatch_pending <= (dispatch_pending | (rotate_request ? open_bank : '0))
                          & ~(bank_release ? BANKS'(1) << release_bank : '0);
    end
  end

  // Give the open bank its ring slot at the first miss
  always_ff @(posedge clk) begin
    if (allocate) begin
      open_slot <= next_slot;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (allocate && open_bank[bank]) begin
        bank_slot[bank] <= next_slot;
      end
    end
  end

  // Track the triangle position and replay after a stall or a full batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      replay_active <= 1'b0;
      replay_stop <= 2'd0;
    end else if (stall) begin
      replay_active <= 1'b1;
      if (!replay_active) begin
        replay_stop <= position;
      end
    end else if (full_close) begin
      position <= 2'd0;
      replay_active <= 1'b1;
      if (!replay_active) begin
        replay_stop <= position;
      end
    end else if (record) begin
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
      if (replay_active && position == replay_stop) begin
        replay_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      triangle_index[position] <= lookup_index;
    end
    if (queue_pop) begin
      draw_id <= queue_draw_id;
    end
    if (stall) begin
      replay_index <= lookup_index;
    end else if (full_close && position == 2'd0) begin
      replay_index <= lookup_index;
    end else if (full_close) begin
      replay_index <= triangle_index[0];
    end else if (record && position != 2'd2) begin
      replay_index <= triangle_index[position + 2'd1];
    end
    if (stall || full_close) begin
      replay_draw_end <= draw_end;
      replay_tile_end <= tile_end;
    end
  end

  // Record the closed batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close;
    end
  end

  // Slot of the bank that leaves the window
  logic [3:0] next_bank_slot;

  always_comb begin
    next_bank_slot = 4'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (next_bank[bank]) begin
        next_bank_slot = bank_slot[bank];
      end
    end
  end

  // Load the record in every cycle to keep the late close off the enables
  always_ff @(posedge clk) begin
    close_number <= batch_number;
    close_slot <= first ? next_slot : open_slot;
    close_count <= open_count + 5'(insert);
    close_triangles <= {1'b0, open_triangles} + 6'(triangle_done);
    close_draw_id <= replay_active ? draw_id : queue_draw_id;
    close_bank <= open_number;
    close_release_valid <= new_vertices & |(next_bank & bank_has_slot);
    close_release_slot <= next_bank_slot;
  end

  // Encode stage
  logic                e_valid;
  logic                e_hit;
  logic [16*BANKS-1:0] e_hit_vector;
  logic [3:0]          e_insert_slot;
  logic [3:0]          e_insert_entry;
  logic [1:0]          e_position;
  logic [7:0]          e_row;
  logic                e_draw_end;
  logic                e_tile_end;
  logic [3:0]          hit_slot;
  logic [3:0]          hit_entry;
  logic [7:0]          handle;
  logic [7:0]          triangle_handle [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= record;
    end
  end

  always_ff @(posedge clk) begin
    e_hit <= hit_any;
    e_hit_vector <= hit_vector;
    e_insert_slot <= first ? next_slot : open_slot;
    e_insert_entry <= open_count[3:0];
    e_position <= position;
    e_row <= {batch_number[2:0], open_triangles};
    e_draw_end <= draw_end;
    e_tile_end <= tile_end;
  end

  // Encode the registered hit, which has at most one bit set
  always_comb begin
    hit_slot = 4'd0;
    hit_entry = 4'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (|e_hit_vector[16*bank +: 16]) begin
        hit_slot = hit_slot | bank_slot[bank];
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (e_hit_vector[16*bank + entry]) begin
          hit_entry = hit_entry | 4'(entry);
        end
      end
    end
  end

  assign handle = e_hit ? {hit_slot, hit_entry} : {e_insert_slot, e_insert_entry};

  always_ff @(posedge clk) begin
    if (e_valid && e_position == 2'd0) begin
      triangle_handle[0] <= handle;
    end
    if (e_valid && e_position == 2'd1) begin
      triangle_handle[1] <= handle;
    end
  end

  // Send a primitive row at each third vertex
  assign row_valid = e_valid & (e_position == 2'd2);
  assign row_address = e_row;
  assign row_data = {e_tile_end, e_draw_end, handle, triangle_handle[1], triangle_handle[0]};
  assign pending_regions = row_valid ? 8'd1 << e_row[7:5] : 8'd0;

  assign count_hit = e_valid & e_hit;
  assign count_miss = e_valid & ~e_hit;

  assign idle = ~replay_active & (position == 2'd0) & ~e_valid & ~close_valid
                & (open_triangles == 5'd0) & ~rotation_pending;

  // Internal checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && slot_busy[next_slot]));
      assert (!(rotate && |(next_bank & dispatch_pending)));
      assert (!(e_valid && e_hit && (e_hit_vector & (e_hit_vector - 1'b1)) != '0));
      assert (!(full_close && replay_active));
    end
  end

endmodule
