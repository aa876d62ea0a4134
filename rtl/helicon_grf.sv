// Helicon-GRF geometry re-fetch unit

module helicon_grf #(
  parameter int TAG_SLOTS = 6,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   clk,
  // rst_n clears the clk reset synchronizer and the bridge's hclk capture at once
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   ret_valid,
  output logic                   ret_ready,
  input  logic [511:0]           ret_data,
  input  logic [7:0]             ret_handle,
  input  logic                   ret_beat,

  output logic                   disp_valid,
  input  logic                   disp_ready,
  output logic [127:0]           disp_data,
  output logic [1:0]             disp_core,
  output logic                   disp_last,

  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [1023:0]          setup_data,
  output logic [1:0]             setup_vertex,
  output logic                   setup_draw_end,
  output logic                   setup_tile_end,

  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [39:0]            axi_araddr,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = TAG_SLOTS + 1;

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  // Gate the handshake outputs with the core's own synchronized reset, so that no port opens while the logic
  // behind it is in reset. A synchronizer of their own could resolve a release a cycle before the core's, and a
  // second copy of the core synchronizer's second stage would give its first stage two loads, which a
  // synchronizer must not have.
  logic port_rst_n;

  assign port_rst_n = core_rst_n;

  reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst_n_out(fabric_rst_n)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Configuration port and registers
  logic        bridge_request;
  logic [11:2] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        walk_start;
  logic [39:4] list_base;
  logic        walk_done;
  logic        core_idle;

  logic count_hit;
  logic count_miss;
  logic count_batch;
  logic count_dispatch;
  logic count_triangle;
  logic count_return_error;
  logic [2:0] count_index;
  logic count_skip;
  logic [1:0] count_trim;
  logic count_axi_error;

  ahb_slave u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .fabric_rst_n      (fabric_rst_n),
    .rst_n             (rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .bridge_request    (bridge_request),
    .bridge_address    (bridge_address),
    .bridge_write      (bridge_write),
    .bridge_write_data (bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data  (bridge_read_data)
  );

  register_file #(
    .TAG_SLOTS(TAG_SLOTS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bridge_request    (bridge_request),
    .bridge_address    (bridge_address),
    .bridge_write      (bridge_write),
    .bridge_write_data (bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data  (bridge_read_data),
    .walk_start        (walk_start),
    .list_base         (list_base),
    .walk_done         (walk_done),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .count_batch       (count_batch),
    .count_dispatch    (count_dispatch),
    .count_triangle    (count_triangle),
    .count_return_error(count_return_error),
    .count_index       (count_index),
    .count_skip        (count_skip),
    .count_trim        (count_trim),
    .count_axi_error   (count_axi_error)
  );

  // Tile list and index fetch
  logic         fetch_arvalid;
  logic         fetch_rready;
  logic [2:0]   push_count;
  logic [127:0] push_index;
  logic         push_draw_end;
  logic         entry_free;
  logic         draw_push;
  logic [31:0]  draw_push_id;
  logic         draw_push_tile_end;
  logic         draw_push_list_end;
  logic         draw_room;

  fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .walk_start        (walk_start),
    .list_base         (list_base),
    .walk_done         (walk_done),
    .core_idle         (core_idle),
    .axi_arvalid       (fetch_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (fetch_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .push_count        (push_count),
    .push_index        (push_index),
    .push_draw_end     (push_draw_end),
    .entry_free        (entry_free),
    .draw_push         (draw_push),
    .draw_push_id      (draw_push_id),
    .draw_push_tile_end(draw_push_tile_end),
    .draw_push_list_end(draw_push_list_end),
    .draw_room         (draw_room),
    .count_index       (count_index),
    .count_skip        (count_skip),
    .count_trim        (count_trim),
    .count_axi_error   (count_axi_error)
  );

  logic        queue_valid;
  logic [31:0] queue_index;
  logic [31:0] queue_draw_id;
  logic        queue_draw_end;
  logic        queue_tile_end;
  logic        queue_pop;

  index_queue u_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push_count        (push_count),
    .push_index        (push_index),
    .push_draw_end     (push_draw_end),
    .entry_free        (entry_free),
    .draw_push         (draw_push),
    .draw_push_id      (draw_push_id),
    .draw_push_tile_end(draw_push_tile_end),
    .draw_push_list_end(draw_push_list_end),
    .draw_room         (draw_room),
    .queue_valid       (queue_valid),
    .queue_index       (queue_index),
    .queue_draw_id     (queue_draw_id),
    .queue_draw_end    (queue_draw_end),
    .queue_tile_end    (queue_tile_end),
    // verilator lint_off PINCONNECTEMPTY
    .queue_list_end    (),
    // verilator lint_on PINCONNECTEMPTY
    .queue_pop         (queue_pop)
  );

  // Tag and batch builder
  logic [31:0]         replay_index_next;
  logic                replay_next;
  logic [31:0]         write_index;
  logic [BANKS-1:0]    open_bank;
  logic                write_enable;
  logic                insert_allowed;
  logic                clear_all;
  logic                rotate;
  logic [16*BANKS-1:0] hit_vector;
  logic                hit_any;
  logic [15:0]         open_valid;
  logic [3:0]          read_bank;
  logic [1:0]          read_group;
  logic [127:0]        read_indices;

  tag #(
    .BANKS(BANKS)
  ) u_tag (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .queue_index      (queue_index),
    .replay_index_next(replay_index_next),
    .replay_next      (replay_next),
    .write_index      (write_index),
    .open_bank        (open_bank),
    .write_enable     (write_enable),
    .insert_allowed   (insert_allowed),
    .clear_all        (clear_all),
    .rotate           (rotate),
    .hit_vector       (hit_vector),
    .hit_any          (hit_any),
    .open_valid       (open_valid),
    .read_bank        (read_bank),
    .read_group       (read_group),
    .read_indices     (read_indices)
  );

  logic [15:0] slot_busy;
  logic [3:0]  retire_pointer;
  logic        allocate;
  logic [3:0]  allocate_slot;
  logic        close_valid;
  logic [7:0]  close_number;
  logic [3:0]  close_slot;
  logic [4:0]  close_count;
  logic [5:0]  close_triangles;
  logic [31:0] close_draw_id;
  logic [3:0]  close_bank;
  logic        close_release_valid;
  logic [3:0]  close_release_slot;
  logic        bank_release;
  logic [3:0]  release_bank;
  logic        row_valid;
  logic [7:0]  row_address;
  logic [25:0] row_data;
  logic [7:0]  builder_pending_regions;
  logic        builder_idle;

  batch_builder #(
    .BANKS(BANKS)
  ) u_builder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .queue_valid        (queue_valid),
    .queue_index        (queue_index),
    .queue_draw_id      (queue_draw_id),
    .queue_draw_end     (queue_draw_end),
    .queue_tile_end     (queue_tile_end),
    .queue_pop          (queue_pop),
    .replay_index_next  (replay_index_next),
    .replay_next        (replay_next),
    .write_index        (write_index),
    .open_bank          (open_bank),
    .write_enable       (write_enable),
    .insert_allowed     (insert_allowed),
    .clear_all          (clear_all),
    .rotate             (rotate),
    .hit_vector         (hit_vector),
    .hit_any            (hit_any),
    .open_valid         (open_valid),
    .slot_busy          (slot_busy),
    .retire_pointer     (retire_pointer),
    .allocate           (allocate),
    .allocate_slot      (allocate_slot),
    .close_valid        (close_valid),
    .close_number       (close_number),
    .close_slot         (close_slot),
    .close_count        (close_count),
    .close_triangles    (close_triangles),
    .close_draw_id      (close_draw_id),
    .close_bank         (close_bank),
    .close_release_valid(close_release_valid),
    .close_release_slot (close_release_slot),
    .bank_release       (bank_release),
    .release_bank       (release_bank),
    .row_valid          (row_valid),
    .row_address        (row_address),
    .row_data           (row_data),
    .pending_regions    (builder_pending_regions),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .idle               (builder_idle)
  );

  assign count_batch = close_valid;

  // Dispatch
  logic       commit_valid;
  logic [2:0] commit_region;
  logic       header_sent;
  logic [3:0] header_slot;
  logic       disp_valid_q;
  logic       dispatch_idle;

  dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .batch_push    (close_valid & (close_count != 5'd0)),
    .push_number   (close_number),
    .push_slot     (close_slot),
    .push_count    (close_count),
    .push_draw_id  (close_draw_id),
    .push_bank     (close_bank),
    .push_region   (close_number[2:0]),
    .read_bank     (read_bank),
    .read_group    (read_group),
    .read_indices  (read_indices),
    .commit_valid  (commit_valid),
    .commit_region (commit_region),
    .header_sent   (header_sent),
    .header_slot   (header_slot),
    .bank_release  (bank_release),
    .release_bank  (release_bank),
    .disp_valid_q  (disp_valid_q),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_core     (disp_core),
    .disp_last     (disp_last),
    .count_dispatch(count_dispatch),
    .idle          (dispatch_idle)
  );

  // Shader returns
  logic         ret_ready_q;
  logic         vertex_read_next;
  logic [7:0]   beat_handle;
  logic         beat_number;
  logic         beat_legal;
  logic         beat_accepted;
  logic         beat_dropped;
  logic         write_next;
  logic [7:0]   write_next_handle;
  logic         write_next_number;
  logic         write_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]   write_handle;
  // verilator lint_on UNUSEDSIGNAL
  logic [511:0] write_data;

  return_path u_return (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ret_valid        (ret_valid),
    .ret_ready_q      (ret_ready_q),
    .ret_data         (ret_data),
    .ret_handle       (ret_handle),
    .ret_beat         (ret_beat),
    .store_busy_next  (vertex_read_next),
    .beat_handle      (beat_handle),
    .beat_number      (beat_number),
    .beat_legal       (beat_legal),
    .beat_accepted    (beat_accepted),
    .beat_dropped     (beat_dropped),
    .write_next       (write_next),
    .write_next_handle(write_next_handle),
    .write_next_number(write_next_number),
    .write_valid      (write_valid),
    .write_handle     (write_handle),
    .write_data       (write_data)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_return_error <= 1'b0;
    end else begin
      count_return_error <= beat_dropped;
    end
  end

  // Commit
  logic [7:0]  primitive_pending_regions;
  logic [3:0]  commit_pointer;
  logic [47:0] batch_triangles;
  logic        retire;
  logic        commit_idle;

  commit u_commit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .close_valid        (close_valid),
    .close_region       (close_number[2:0]),
    .close_slot         (close_slot),
    .close_count        (close_count),
    .close_triangles    (close_triangles),
    .close_release_valid(close_release_valid),
    .close_release_slot (close_release_slot),
    .allocate           (allocate),
    .allocate_slot      (allocate_slot),
    .slot_busy          (slot_busy),
    .header_sent        (header_sent),
    .header_slot        (header_slot),
    .beat_handle        (beat_handle),
    .beat_number        (beat_number),
    .beat_legal         (beat_legal),
    .beat_accepted      (beat_accepted),
    .write_valid        (write_valid),
    .write_slot         (write_handle[7:4]),
    .pending_regions    (builder_pending_regions | primitive_pending_regions),
    .commit_valid       (commit_valid),
    .commit_region      (commit_region),
    .commit_pointer     (commit_pointer),
    .batch_triangles    (batch_triangles),
    .retire             (retire),
    .retire_pointer     (retire_pointer),
    .idle               (commit_idle)
  );

  // Stores
  logic        row_read;
  logic [7:0]  row_read_address;
  logic [25:0] row_read_data;

  primitive_store u_primitive_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_enable    (row_read),
    .read_row       (row_read_address),
    .read_data      (row_read_data),
    .write_valid    (row_valid),
    .write_row      (row_address),
    .write_data     (row_data),
    .pending_regions(primitive_pending_regions)
  );

  logic [7:0]    vertex_handle_next;
  logic [1023:0] vertex_data;

  vertex_store u_vertex_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .read_next   (vertex_read_next),
    .read_handle (vertex_handle_next),
    .read_data   (vertex_data),
    .write_next  (write_next),
    .write_beat  (write_next_number),
    .write_handle(write_next_handle),
    .write_data  (write_data)
  );

  // Assembly
  logic setup_valid_q;
  logic assembly_idle;

  assembly u_assembly (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .commit_pointer (commit_pointer),
    .batch_triangles(batch_triangles),
    .retire         (retire),
    .row_read       (row_read),
    .row_address    (row_read_address),
    .row_data       (row_read_data),
    .vertex_read_next  (vertex_read_next),
    .vertex_handle_next(vertex_handle_next),
    .vertex_data    (vertex_data),
    .setup_valid_q  (setup_valid_q),
    .setup_ready    (setup_ready),
    .setup_data     (setup_data),
    .setup_vertex   (setup_vertex),
    .setup_draw_end (setup_draw_end),
    .setup_tile_end (setup_tile_end),
    .count_triangle (count_triangle),
    .idle           (assembly_idle)
  );

  // Report the core idle for the end of a walk, never in a cycle that takes an index
  logic core_idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= builder_idle & commit_idle & dispatch_idle & assembly_idle & ~setup_valid_q & ~queue_pop;
    end
  end

  assign core_idle = core_idle_q & ~queue_pop;

  // Drop every handshake output as soon as the reset is asserted
  assign ret_ready = ret_ready_q & port_rst_n;
  assign disp_valid = disp_valid_q & port_rst_n;
  assign setup_valid = setup_valid_q & port_rst_n;
  assign axi_arvalid = fetch_arvalid & port_rst_n;
  assign axi_rready = fetch_rready & port_rst_n;

endmodule
