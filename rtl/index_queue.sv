// Index queue

module index_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   push_count,
  input  logic [127:0] push_index,
  input  logic         push_draw_end,
  output logic         entry_free,

  input  logic         draw_push,
  input  logic [31:0]  draw_push_id,
  input  logic         draw_push_tile_end,
  input  logic         draw_push_list_end,
  output logic         draw_room,

  output logic         queue_valid,
  output logic [31:0]  queue_index,
  output logic [31:0]  queue_draw_id,
  output logic         queue_draw_end,
  output logic         queue_tile_end,
  output logic         queue_list_end,
  input  logic         queue_pop
);

  localparam int DEPTH = 32;
  localparam int DRAWS = 4;

  logic [31:0]      entry_index [DEPTH];
  logic [DEPTH-1:0] entry_draw_end;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] level;

  logic       pop;
  logic [4:0] second_pointer;
  logic       lane0_end;

  assign pop = queue_pop & queue_valid;
  assign entry_free = pop;
  assign second_pointer = read_pointer + 5'd1;
  assign lane0_end = push_draw_end & (push_count == 3'd1);

  // Write up to four lanes from the write pointer
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [4:0] offset;
    logic       write;
    logic       last;

    assign offset = 5'(e) - write_pointer;
    assign write = offset < {2'b00, push_count};
    assign last = offset == {2'b00, push_count - 3'd1};

    always_ff @(posedge clk) begin
      if (write) begin
        entry_index[e] <= push_index[32*offset[1:0] +: 32];
        entry_draw_end[e] <= push_draw_end & last;
      end
    end
  end

  // Move pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      level <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(push_count);
      read_pointer <= read_pointer + 5'(pop);
      level <= level + 6'(push_count) - 6'(pop);
    end
  end

  // Draw FIFO, one entry per draw until its draw end entry is popped
  logic [31:0]      draw_id_store [DRAWS];
  logic [DRAWS-1:0] draw_tile_store;
  logic [DRAWS-1:0] draw_list_store;
  logic [1:0]       draw_write_pointer;
  logic [1:0]       draw_read_pointer;
  logic [1:0]       draw_second;
  logic [2:0]       draw_level;
  logic             draw_pop;
  logic             head_tile_flag;
  logic             head_list_flag;

  assign draw_pop = pop & queue_draw_end;
  assign draw_second = draw_read_pointer + 2'd1;
  assign draw_room = draw_level != 3'(DRAWS);

  always_ff @(posedge clk) begin
    if (draw_push) begin
      draw_id_store[draw_write_pointer] <= draw_push_id;
      draw_tile_store[draw_write_pointer] <= draw_push_tile_end;
      draw_list_store[draw_write_pointer] <= draw_push_list_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_write_pointer <= 2'd0;
      draw_read_pointer <= 2'd0;
      draw_level <= 3'd0;
    end else begin
      draw_write_pointer <= draw_write_pointer + 2'(draw_push);
      draw_read_pointer <= draw_read_pointer + 2'(draw_pop);
      draw_level <= draw_level + 3'(draw_push) - 3'(draw_pop);
    end
  end

  // Load the oldest draw into the head registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_draw_id <= 32'd0;
      head_tile_flag <= 1'b0;
      head_list_flag <= 1'b0;
    end else if (draw_pop && draw_level > 3'd1) begin
      queue_draw_id <= draw_id_store[draw_second];
      head_tile_flag <= draw_tile_store[draw_second];
      head_list_flag <= draw_list_store[draw_second];
    end else if ((draw_pop || draw_level == 3'd0) && draw_push) begin
      queue_draw_id <= draw_push_id;
      head_tile_flag <= draw_push_tile_end;
      head_list_flag <= draw_push_list_end;
    end
  end

  // Select the entry that becomes the head
  logic from_store;
  logic from_lane;
  logic next_draw_end;

  assign from_store = pop & (level > 6'd1);
  assign from_lane = (pop | (level == 6'd0)) & (push_count != 3'd0);
  assign next_draw_end = from_store ? entry_draw_end[second_pointer] : lane0_end;

  // Load the head from the second entry or straight from lane 0. The end
  // flags come from the oldest draw, which is already the entry's own draw
  // when a draw end is loaded, because every draw has at least three entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_index <= 32'd0;
      queue_draw_end <= 1'b0;
      queue_tile_end <= 1'b0;
      queue_list_end <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid <= (level > 6'd1) | (push_count != 3'd0);
      end else begin
        queue_valid <= (level != 6'd0) | (push_count != 3'd0);
      end

      if (from_store || from_lane) begin
        queue_index <= from_store ? entry_index[second_pointer] : push_index[31:0];
        queue_draw_end <= next_draw_end;
        queue_tile_end <= next_draw_end & head_tile_flag;
        queue_list_end <= next_draw_end & head_list_flag;
      end
    end
  end

endmodule
