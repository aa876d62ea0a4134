// Assembly setup payload miter

module assembly_payload (
  input logic          clk,
  input logic          rst_n,
  input logic          scan_en,
  input logic [3:0]    commit_pointer,
  input logic [47:0]   batch_triangles,
  input logic [25:0]   row_data,
  input logic [1023:0] vertex_data,
  input logic          setup_ready
);

  // Assert reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Instantiate assembly as written and the mutant
  logic          original_retire,             mutant_retire;
  logic          original_row_read,           mutant_row_read;
  logic [7:0]    original_row_address,        mutant_row_address;
  logic          original_vertex_read_next,   mutant_vertex_read_next;
  logic [7:0]    original_vertex_handle_next, mutant_vertex_handle_next;
  logic          original_setup_valid,        mutant_setup_valid;
  logic [1023:0] original_setup_data,         mutant_setup_data;
  logic [1:0]    original_setup_vertex,       mutant_setup_vertex;
  logic          original_setup_draw_end,     mutant_setup_draw_end;
  logic          original_setup_tile_end,     mutant_setup_tile_end;
  logic          original_count_triangle,     mutant_count_triangle;
  logic          original_idle,               mutant_idle;

  assembly u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit_pointer    (commit_pointer),
    .batch_triangles   (batch_triangles),
    .retire            (original_retire),
    .row_read          (original_row_read),
    .row_address       (original_row_address),
    .row_data          (row_data),
    .vertex_read_next  (original_vertex_read_next),
    .vertex_handle_next(original_vertex_handle_next),
    .vertex_data       (vertex_data),
    .setup_valid_q     (original_setup_valid),
    .setup_ready       (setup_ready),
    .setup_data        (original_setup_data),
    .setup_vertex      (original_setup_vertex),
    .setup_draw_end    (original_setup_draw_end),
    .setup_tile_end    (original_setup_tile_end),
    .count_triangle    (original_count_triangle),
    .idle              (original_idle)
  );

  assembly_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit_pointer    (commit_pointer),
    .batch_triangles   (batch_triangles),
    .retire            (mutant_retire),
    .row_read          (mutant_row_read),
    .row_address       (mutant_row_address),
    .row_data          (row_data),
    .vertex_read_next  (mutant_vertex_read_next),
    .vertex_handle_next(mutant_vertex_handle_next),
    .vertex_data       (vertex_data),
    .setup_valid_q     (mutant_setup_valid),
    .setup_ready       (setup_ready),
    .setup_data        (mutant_setup_data),
    .setup_vertex      (mutant_setup_vertex),
    .setup_draw_end    (mutant_setup_draw_end),
    .setup_tile_end    (mutant_setup_tile_end),
    .count_triangle    (mutant_count_triangle),
    .idle              (mutant_idle)
  );

  // Compare the setup port. Helicon-GRF interface, Ports: a transfer happens in a cycle where valid and
  // ready are both 1, and the payload is held while valid is 1 and ready is 0. Setup can see the payload
  // only while valid is 1, so it is compared in those cycles and valid in every cycle.
  always_comb begin
    if (started) begin
      valid_equal: assert (mutant_setup_valid == original_setup_valid);
      if (original_setup_valid) begin
        data_equal: assert (mutant_setup_data == original_setup_data);
        vertex_equal: assert (mutant_setup_vertex == original_setup_vertex);
        draw_end_equal: assert (mutant_setup_draw_end == original_setup_draw_end);
        tile_end_equal: assert (mutant_setup_tile_end == original_setup_tile_end);
      end
    end
  end

  // Compare every other output, the read handle only with its read
  always_comb begin
    if (started) begin
      assert (mutant_retire == original_retire);
      assert (mutant_row_read == original_row_read);
      assert (mutant_row_address == original_row_address);
      assert (mutant_vertex_read_next == original_vertex_read_next);
      if (original_vertex_read_next) assert (mutant_vertex_handle_next == original_vertex_handle_next);
      assert (mutant_count_triangle == original_count_triangle);
      assert (mutant_idle == original_idle);
    end
  end

  // Hold the state outside the gates equal in both copies, the items only where valid, because the
  // item registers have no reset
  always_comb begin
    if (started) begin
      assert (u_mutant.batch_pointer == u_original.batch_pointer);
      assert (u_mutant.triangle == u_original.triangle);
      assert (u_mutant.spacing == u_original.spacing);
      assert (u_mutant.row_pending == u_original.row_pending);
      assert (u_mutant.row_first == u_original.row_first);
      assert (u_mutant.row_last == u_original.row_last);
      assert (u_mutant.item_valid == u_original.item_valid);
      assert (u_mutant.fetch_valid == u_original.fetch_valid);
      assert (u_mutant.fetch_second == u_original.fetch_second);
      assert (u_mutant.flight_valid == u_original.flight_valid);
      assert (u_mutant.flight_second == u_original.flight_second);
      assert (mutant_setup_vertex == original_setup_vertex);
      assert (mutant_setup_draw_end == original_setup_draw_end);
      assert (mutant_setup_tile_end == original_setup_tile_end);
      for (int entry = 0; entry < 6; entry++) begin
        if (u_original.item_valid[entry]) assert (u_mutant.items[entry] == u_original.items[entry]);
      end
    end
  end

  // Read only held items, never the same position twice in the pipeline, and keep the items packed
  always_comb begin
    if (started) begin
      if (u_original.fetch_valid) assert (u_original.item_valid[u_original.fetch_second]);
      if (u_original.flight_valid) assert (u_original.item_valid[u_original.flight_second]);
      if (u_original.fetch_valid && u_original.flight_valid) assert (u_original.fetch_second != u_original.flight_second);
      for (int entry = 1; entry < 6; entry++) begin
        if (u_original.item_valid[entry]) assert (u_original.item_valid[entry - 1]);
      end
    end
  end

  // Hold every gate's copies of take equal to take, and its registers equal while valid is 1
  for (genvar group = 0; group < 16; group++) begin : g_group
    always_comb begin
      if (started) begin
        assert (u_original.g_setup[group].enable_when_ready == u_original.take_when_ready);
        assert (u_original.g_setup[group].enable_when_held == u_original.take_when_held);
        assert (u_mutant.g_setup[group].enable_when_ready == u_original.take_when_ready);
        assert (u_mutant.g_setup[group].enable_when_held == u_original.take_when_held);
        if (original_setup_valid) assert (u_mutant.g_setup[group].data == u_original.g_setup[group].data);
      end
    end
  end

endmodule
