// Triangle assembly

module assembly (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    commit_pointer,
  input  logic [47:0]   batch_triangles,
  output logic          retire,

  output logic          row_read,
  output logic [7:0]    row_address,
  input  logic [25:0]   row_data,

  output logic          vertex_read,
  output logic [7:0]    vertex_handle,
  input  logic [1023:0] vertex_data,
  output logic          store_busy_next,

  output logic          setup_valid_q,
  input  logic          setup_ready,
  output logic [1023:0] setup_data,
  output logic [1:0]    setup_vertex,
  output logic          setup_draw_end,
  output logic          setup_tile_end,

  output logic          count_triangle,
  output logic          idle
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [7:0] handle;
    logic [1:0] vertex;
    logic       draw_end;
    logic       tile_end;
    logic       batch_first;
    logic       batch_last;
  } item_t;

  // Row reads
  logic [3:0] batch_pointer;
  logic [4:0] triangle;
  logic [1:0] spacing;
  logic       row_pending;
  logic       row_first;
  logic       row_last;
  logic [2:0] region;
  logic [5:0] triangles;
  logic       last_row;

  // Vertex items, oldest first
  item_t [DEPTH-1:0] items;
  logic [DEPTH-1:0]  item_valid;
  item_t [DEPTH-1:0] next_items;
  logic [DEPTH-1:0]  next_valid;
  item_t [2:0]       new_items;
  logic             inflight;
  logic             take;

  // Pick the next row of the oldest committed batch, one row in three cycles at most
  assign region = batch_pointer[2:0];
  assign triangles = batch_triangles[6*region +: 6];
  assign last_row = {1'b0, triangle} == triangles - 6'd1;
  assign row_read = (batch_pointer != commit_pointer) & (spacing == 2'd0) & ~item_valid[3];
  assign row_address = {region, triangle};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_pointer <= 4'd0;
      triangle <= 5'd0;
      spacing <= 2'd0;
      row_pending <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_pending <= row_read;
      if (row_read) begin
        spacing <= 2'd2;
        row_first <= triangle == 5'd0;
        row_last <= last_row;
        if (last_row) begin
          batch_pointer <= batch_pointer + 4'd1;
          triangle <= 5'd0;
        end else begin
          triangle <= triangle + 5'd1;
        end
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // Split the arriving row into its three vertices
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      new_items[k] = {row_data[8*k +: 8], 2'(k), 4'd0};
    end
    new_items[0].batch_first = row_first;
    new_items[2].draw_end = row_data[24];
    new_items[2].tile_end = row_data[25];
    new_items[2].batch_last = row_last;
  end

  // Take the vertex in flight when the output register is free or being emptied
  assign take = inflight & (~setup_valid_q | setup_ready);

  // Shift out the taken item and append a new row behind the rest
  always_comb begin
    int base;
    base = 0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (take && entry < DEPTH - 1) begin
        next_items[entry] = items[entry + 1];
        next_valid[entry] = item_valid[entry + 1];
      end else if (take) begin
        next_items[entry] = items[entry];
        next_valid[entry] = 1'b0;
      end else begin
        next_items[entry] = items[entry];
        next_valid[entry] = item_valid[entry];
      end
      if (next_valid[entry]) begin
        base = entry + 1;
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int k = 0; k < 3; k++) begin
        if (row_pending && entry == base + k) begin
          next_items[entry] = new_items[k];
          next_valid[entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    items <= next_items;
  end

  // Pick the vertex to read, late in the cycle because it follows setup_ready, and read a fresh row's first vertex straight from the macro
  logic       next_held;
  logic [7:0] next_handle;

  assign next_held = take ? item_valid[1] : item_valid[0];
  assign next_handle = take ? items[1].handle : items[0].handle;
  assign vertex_read = item_valid[0] | row_pending;
  assign vertex_handle = next_held ? next_handle : new_items[0].handle;
  assign store_busy_next = next_valid[0] | row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= next_held | row_pending;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid_q <= 1'b0;
      setup_vertex <= 2'd0;
      setup_draw_end <= 1'b0;
      setup_tile_end <= 1'b0;
      count_triangle <= 1'b0;
    end else begin
      setup_valid_q <= take | (setup_valid_q & ~setup_ready);
      count_triangle <= setup_valid_q & setup_ready & (setup_vertex == 2'd2);
      if (take) begin
        setup_vertex <= items[0].vertex;
        setup_draw_end <= items[0].draw_end;
        setup_tile_end <= items[0].tile_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      setup_data <= vertex_data;
    end
  end

  assign retire = take & items[0].batch_last;
  assign idle = ~item_valid[0] & ~row_pending & ~inflight & (batch_pointer == commit_pointer);

  // Check the latency from a batch's first row read to its first vertex
  logic       watch;
  logic [3:0] watch_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch <= 1'b0;
      watch_age <= 4'd0;
    end else if (row_read && triangle == 5'd0 && !watch) begin
      watch <= 1'b1;
      watch_age <= 4'd1;
    end else if (watch) begin
      if ((take && items[0].batch_first) || (setup_valid_q && !setup_ready)) begin
        watch <= 1'b0;
      end
      watch_age <= watch_age + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && watch && take && items[0].batch_first) begin
      assert (watch_age <= 4'd5);
    end
  end

endmodule
