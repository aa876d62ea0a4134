// Tile list and index fetch

module fetch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         walk_start,
  input  logic [39:4]  list_base,
  output logic         walk_done,
  input  logic         core_idle,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic [2:0]   push_count,
  output logic [127:0] push_index,
  output logic         push_draw_end,
  input  logic         entry_free,

  output logic         draw_push,
  output logic [31:0]  draw_push_id,
  output logic         draw_push_tile_end,
  output logic         draw_push_list_end,
  input  logic         draw_room,

  output logic [2:0]   count_index,
  output logic         count_skip,
  output logic [1:0]   count_trim,
  output logic         count_axi_error
);

  localparam logic [5:0] QUEUE_DEPTH = 6'd32;
  localparam logic [3:0] READ_LIMIT = 4'd8;

  // Walk state
  logic        walk_active;
  logic        list_read;
  logic        record_pending;
  logic [39:4] record_address;

  // Decoded draw waiting behind the current one
  logic        next_valid;
  logic [39:0] next_address;
  logic [23:0] next_count;
  logic        next_size;
  logic        next_tile_end;
  logic        next_list_end;
  logic [31:0] next_draw_id;

  // Current draw being split into reads
  logic        draw_valid;
  logic [39:0] draw_address;
  logic [23:0] draw_remaining;
  logic        draw_size;

  // Queue credits
  logic [5:0]  credits;

  // Read descriptors, one per outstanding read
  logic        desc_record [8];
  logic        desc_size [8];
  logic [2:0]  desc_slot [8];
  logic [2:0]  desc_count [8];
  logic        desc_draw_end [8];
  logic [2:0]  desc_write;
  logic [2:0]  desc_read;
  logic [3:0]  desc_level;

  // Registered read beat with its descriptor
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_record;
  logic         beat_size;
  logic [2:0]   beat_slot;
  logic [2:0]   beat_count;
  logic         beat_draw_end;

  // Size the read at the current index address
  logic [2:0]  read_slot;
  logic [2:0]  read_room;
  logic [2:0]  read_count;
  logic [4:0]  read_bytes;
  logic        draw_finishes;

  assign read_slot = draw_size ? {1'b0, draw_address[3:2]} : draw_address[3:1];
  assign read_room = 3'd4 - {1'b0, read_slot[1:0]};
  assign read_count = (draw_remaining < 24'(read_room)) ? draw_remaining[2:0] : read_room;
  assign read_bytes = draw_size ? {read_count, 2'b00} : {1'b0, read_count, 1'b0};
  assign draw_finishes = draw_remaining == 24'(read_count);

  // Choose the next read, index reads first
  logic read_free;
  logic index_go;
  logic record_go;
  logic load_draw;

  assign read_free = !axi_arvalid & (desc_level != READ_LIMIT);
  assign index_go = draw_valid & read_free & ({3'b000, read_count} <= credits);
  assign record_go = walk_active & !list_read & !record_pending & !next_valid & read_free & !index_go;
  assign load_draw = next_valid & draw_room & (!draw_valid | (index_go & draw_finishes));

  // Issue reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr <= 40'd0;
    end else if (axi_arvalid) begin
      axi_arvalid <= !axi_arready;
    end else if (index_go) begin
      axi_arvalid <= 1'b1;
      axi_araddr <= {draw_address[39:4], 4'd0};
    end else if (record_go) begin
      axi_arvalid <= 1'b1;
      axi_araddr <= {record_address, 4'd0};
    end
  end

  assign axi_rready = 1'b1;

  // Queue descriptors at issue
  logic desc_push;
  logic desc_pop;

  assign desc_push = index_go | record_go;
  assign desc_pop = axi_rvalid & (desc_level != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 3'd0;
      desc_read <= 3'd0;
      desc_level <= 4'd0;
    end else begin
      desc_write <= desc_write + 3'(desc_push);
      desc_read <= desc_read + 3'(desc_pop);
      desc_level <= desc_level + 4'(desc_push) - 4'(desc_pop);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_desc
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_record[slot] <= 1'b0;
        desc_size[slot] <= 1'b0;
        desc_slot[slot] <= 3'd0;
        desc_count[slot] <= 3'd0;
        desc_draw_end[slot] <= 1'b0;
      end else if (desc_push && desc_write == 3'(slot)) begin
        desc_record[slot] <= record_go;
        desc_size[slot] <= draw_size;
        desc_slot[slot] <= read_slot;
        desc_count[slot] <= read_count;
        desc_draw_end[slot] <= draw_finishes;
      end
    end
  end

  // Register the beat and retire its descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_record <= 1'b0;
      beat_size <= 1'b0;
      beat_slot <= 3'd0;
      beat_count <= 3'd0;
      beat_draw_end <= 1'b0;
      count_axi_error <= 1'b0;
    end else begin
      beat_valid <= desc_pop;
      beat_record <= desc_record[desc_read];
      beat_size <= desc_size[desc_read];
      beat_slot <= desc_slot[desc_read];
      beat_count <= desc_count[desc_read];
      beat_draw_end <= desc_draw_end[desc_read];
      count_axi_error <= axi_rvalid & ((axi_rresp != 2'b00) | !axi_rlast);
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      beat_data <= axi_rdata;
    end
  end

  // Unpack up to four indices, first one in lane 0
  logic index_beat;
  logic record_beat;

  assign index_beat = beat_valid & !beat_record;
  assign record_beat = beat_valid & beat_record;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0] slot;

    assign slot = beat_slot + 3'(lane);

    always_comb begin
      if (beat_size) begin
        push_index[32*lane +: 32] = beat_data[32*slot[1:0] +: 32];
      end else begin
        push_index[32*lane +: 32] = {16'd0, beat_data[16*slot +: 16]};
      end
    end
  end

  assign push_count = index_beat ? beat_count : 3'd0;
  assign push_draw_end = beat_draw_end;
  assign count_index = push_count;

  // Reserve entries at issue and release them at pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= QUEUE_DEPTH;
    end else begin
      credits <= credits - (index_go ? {3'b000, read_count} : 6'd0) + 6'(entry_free);
    end
  end

  // Trim the record count to whole triangles
  logic [23:0] record_count;
  logic [5:0]  digit_sum;
  logic [3:0]  digit_fold;
  logic [2:0]  digit_last;
  logic [1:0]  record_trim;
  logic [23:0] record_kept;
  logic        record_skip;

  assign record_count = beat_data[71:48];

  // Sum base-4 digits, since 4 is 1 modulo 3
  always_comb begin
    digit_sum = 6'd0;
    for (int i = 0; i < 12; i++) begin
      digit_sum = digit_sum + {4'd0, record_count[2*i +: 2]};
    end
    digit_fold = {2'b00, digit_sum[1:0]} + {2'b00, digit_sum[3:2]} + {2'b00, digit_sum[5:4]};
    digit_last = {1'b0, digit_fold[1:0]} + {1'b0, digit_fold[3:2]};
    case (digit_last)
      3'd1, 3'd4: record_trim = 2'd1;
      3'd2: record_trim = 2'd2;
      default: record_trim = 2'd0;
    endcase
  end

  assign record_kept = record_count - {22'd0, record_trim};
  assign record_skip = record_kept == 24'd0;

  // Hold the decoded record until the draw queue takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_address <= 40'd0;
      next_count <= 24'd0;
      next_size <= 1'b0;
      next_tile_end <= 1'b0;
      next_list_end <= 1'b0;
      next_draw_id <= 32'd0;
    end else if (record_beat) begin
      next_valid <= !record_skip;
      next_address <= beat_data[39:0];
      next_count <= record_kept;
      next_size <= beat_data[72];
      next_tile_end <= beat_data[73];
      next_list_end <= beat_data[74];
      next_draw_id <= beat_data[127:96];
    end else if (load_draw) begin
      next_valid <= 1'b0;
    end
  end

  assign draw_push = load_draw;
  assign draw_push_id = next_draw_id;
  assign draw_push_tile_end = next_tile_end;
  assign draw_push_list_end = next_list_end;

  // Advance the current draw and load the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
      draw_address <= 40'd0;
      draw_remaining <= 24'd0;
      draw_size <= 1'b0;
    end else if (load_draw) begin
      draw_valid <= 1'b1;
      draw_address <= next_address;
      draw_remaining <= next_count;
      draw_size <= next_size;
    end else if (index_go) begin
      draw_valid <= !draw_finishes;
      draw_address <= draw_address + {35'd0, read_bytes};
      draw_remaining <= draw_remaining - {21'd0, read_count};
    end
  end

  // Walk the list until the list end record and an idle core
  logic walk_finished;

  assign walk_finished = walk_active & list_read & !record_pending & !next_valid & !draw_valid
                       & (credits == QUEUE_DEPTH) & core_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      list_read <= 1'b0;
      record_pending <= 1'b0;
      record_address <= 36'd0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= walk_finished;

      if (walk_start) begin
        walk_active <= 1'b1;
        list_read <= 1'b0;
        record_address <= list_base;
      end else if (walk_finished) begin
        walk_active <= 1'b0;
      end else if (record_go) begin
        record_address <= record_address + 36'd1;
      end

      if (record_go) begin
        record_pending <= 1'b1;
      end else if (record_beat) begin
        record_pending <= 1'b0;
      end

      if (record_beat && beat_data[74]) begin
        list_read <= 1'b1;
      end
    end
  end

  // Report skipped and trimmed draws
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_skip <= 1'b0;
      count_trim <= 2'd0;
    end else begin
      count_skip <= record_beat & record_skip;
      count_trim <= record_beat ? record_trim : 2'd0;
    end
  end

endmodule
