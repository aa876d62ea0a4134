// Helicon-GRF testbench

module helicon_grf_tb;
  import helicon_grf_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4752_0006;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real INPUT_DELAY_NS = 0.1;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LIST_BASE_LO = 12'h010;
  localparam logic [11:0] REG_LIST_BASE_HI = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam int COUNTERS = 10;
  localparam int HITS = 1;
  localparam int BATCHES = 3;
  localparam int DISPATCHED = 4;
  localparam int RETURN_ERRORS = 8;
  localparam int RING_SLOTS = 16;

  // AHB transfer types and sizes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  string counter_names [COUNTERS] = '{"INDICES", "HITS", "MISSES", "BATCHES", "DISPATCHED",
                                      "TRIANGLES", "SKIPPED_DRAWS", "TRIMMED_INDICES",
                                      "RETURN_ERRORS", "AXI_ERRORS"};

  real period_ns;
  string test;
  int seed;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Design ports
  logic          ret_valid;
  logic          ret_ready;
  logic [511:0]  ret_data;
  logic [7:0]    ret_handle;
  logic          ret_beat;
  logic          disp_valid;
  logic          disp_ready;
  logic [127:0]  disp_data;
  logic [1:0]    disp_core;
  logic          disp_last;
  logic          setup_valid;
  logic          setup_ready;
  logic [1023:0] setup_data;
  logic [1:0]    setup_vertex;
  logic          setup_draw_end;
  logic          setup_tile_end;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [39:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [127:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = WORD;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [39:0]   scan_out;

  // Partner outputs, which reach the design INPUT_DELAY_NS after the edge
  logic          ret_valid_partner;
  logic [511:0]  ret_data_partner;
  logic [7:0]    ret_handle_partner;
  logic          ret_beat_partner;
  logic          disp_ready_partner;
  logic          setup_ready_partner;
  logic          axi_arready_partner;
  logic          axi_rvalid_partner;
  logic [127:0]  axi_rdata_partner;
  logic [1:0]    axi_rresp_partner;
  logic          axi_rlast_partner;

  logic          complete_pulse;
  int            complete_first;
  int            setup_accepted;

  // Bench state
  int errors = 0;
  longint cycle = 0;
  int batch_base = 0;
  int slot_base = 0;
  logic [31:0] expected_counters [COUNTERS];
  logic [31:0] case_counters [0:COUNTERS-1];
  logic [31:0] info [0:15];
  string walk_name;
  int walk_beats;
  int walk_packets;
  longint walk_start;
  bit ahb_waiting = 0;
  bit ahb_busy = 0;
  bit ahb_waiting_at_reset = 0;
  int ahb_wait_limit = 2000;
  bit ahb_timed_out = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t tb: %s", $time, message);
  endtask

  // Clocks

  // Take the clk period afresh in every cycle, so that a test can change it, and note each rising edge
  // before it comes
  real clk_rise_ns = 0.0;

  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      period = period_ns;
      high = $floor(period * 500.0) / 1000.0;
      clk_rise_ns = $realtime + high;
      #(high) clk = 1'b1;
      #(period - high) clk = 1'b0;
    end
  end

  // Start hclk at a phase that no clk edge shares. While hclk_stopped is set, hclk stops low after
  // its next fall and later rises again on its own grid.
  bit hclk_stopped = 0;

  initial begin
    #(0.37);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk || !hclk_stopped) hclk = !hclk;
    end
  end

  always @(posedge clk) cycle++;

  // Count hclk edges and return handshakes
  longint hclk_edges = 0;
  int return_beats = 0;

  always @(posedge hclk) hclk_edges++;

  always @(posedge clk) if (ret_valid && ret_ready) return_beats++;

  // Track dispatched batches whose triangles have not all reached setup
  int packets_done = 0;
  int most_in_flight = 0;

  always @(posedge clk) begin
    while (packets_done < u_cluster.packets_received
           && (packets_done + 1 < walk_packets ? setup_accepted >= 3 * int'(u_cluster.field(packets_done + 1, 4))
                                               : setup_accepted >= walk_beats))
      packets_done++;
    if (u_cluster.packets_received - packets_done > most_in_flight)
      most_in_flight = u_cluster.packets_received - packets_done;
  end

  // Design

  helicon_grf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ret_handle     (ret_handle),
    .ret_beat       (ret_beat),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .disp_core      (disp_core),
    .disp_last      (disp_last),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup_data     (setup_data),
    .setup_vertex   (setup_vertex),
    .setup_draw_end (setup_draw_end),
    .setup_tile_end (setup_tile_end),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out)
  );

  // Bus

  // Drive HREADY as the bus multiplexor does. In the shared_bus test a second slave, which is always
  // ready, holds every data phase whose address phase did not select this block.
  bit   shared_bus = 0;
  logic data_phase_here = 1'b0;
  real  address_taken_ns = 0.0;
  int   data_waits = 0;
  int   on_time_waits [2];

  assign ahb_hready = shared_bus && !data_phase_here ? 1'b1 : ahb_hreadyout;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      data_phase_here <= ahb_hsel;
      if (ahb_hsel && ahb_htrans[1]) address_taken_ns = $realtime;
    end else if (data_phase_here) begin
      data_waits++;
    end
  end

  // Partners

  // Delay the partner outputs so that no design flop, on clk or on a clock gated from
  // it, can sample them in the same time step as the edge that launched them.
  assign #(INPUT_DELAY_NS) ret_valid = ret_valid_partner;
  assign #(INPUT_DELAY_NS) ret_data = ret_data_partner;
  assign #(INPUT_DELAY_NS) ret_handle = ret_handle_partner;
  assign #(INPUT_DELAY_NS) ret_beat = ret_beat_partner;
  assign #(INPUT_DELAY_NS) disp_ready = disp_ready_partner;
  assign #(INPUT_DELAY_NS) setup_ready = setup_ready_partner;
  assign #(INPUT_DELAY_NS) axi_arready = axi_arready_partner;
  assign #(INPUT_DELAY_NS) axi_rvalid = axi_rvalid_partner;
  assign #(INPUT_DELAY_NS) axi_rdata = axi_rdata_partner;
  assign #(INPUT_DELAY_NS) axi_rresp = axi_rresp_partner;
  assign #(INPUT_DELAY_NS) axi_rlast = axi_rlast_partner;

  l2_slave u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready_partner),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid_partner),
    .rready  (axi_rready),
    .rdata   (axi_rdata_partner),
    .rresp   (axi_rresp_partner),
    .rlast   (axi_rlast_partner)
  );

  shader_cluster u_cluster (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready_partner),
    .disp_data      (disp_data),
    .disp_core      (disp_core),
    .disp_last      (disp_last),
    .ret_valid      (ret_valid_partner),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data_partner),
    .ret_handle     (ret_handle_partner),
    .ret_beat       (ret_beat_partner),
    .setup_accepted (setup_accepted),
    .complete_pulse (complete_pulse),
    .complete_first (complete_first)
  );

  setup_sink u_sink (
    .clk            (clk),
    .rst_n          (rst_n),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready_partner),
    .setup_data     (setup_data),
    .setup_vertex   (setup_vertex),
    .setup_draw_end (setup_draw_end),
    .setup_tile_end (setup_tile_end),
    .complete_pulse (complete_pulse),
    .complete_first (complete_first),
    .accepted       (setup_accepted)
  );

  handshake_monitor #(.WIDTH(40), .NAME("axi ar")) u_ar_monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (axi_arvalid),
    .ready   (axi_arready),
    .payload (axi_araddr)
  );

  handshake_monitor #(.WIDTH(131), .NAME("dispatch")) u_disp_monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (disp_valid),
    .ready   (disp_ready),
    .payload ({disp_last, disp_core, disp_data})
  );

  handshake_monitor #(.WIDTH(1028), .NAME("setup")) u_setup_monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (setup_valid),
    .ready   (setup_ready),
    .payload ({setup_tile_end, setup_draw_end, setup_vertex, setup_data})
  );

  // Reset checks

  int core_release_edges = 4;

  task automatic check_outputs_low(input string when);
    if (disp_valid || ret_ready || setup_valid || axi_arvalid || axi_rready)
      fail($sformatf("%s: disp_valid %b ret_ready %b setup_valid %b axi_arvalid %b axi_rready %b", when,
                     disp_valid, ret_ready, setup_valid, axi_arvalid, axi_rready));
  endtask

  // Check the handshake outputs fall before the next edge (DR9)
  always @(negedge rst_n) begin
    core_release_edges = 0;
    #(0.05);
    check_outputs_low("just after rst_n fell");
  end

  // Check they stay low until the second edge after rst_n rises
  always @(posedge clk) begin
    if (!rst_n || core_release_edges < 2) check_outputs_low("core in reset");
    if (!rst_n) core_release_edges = 0;
    else if (core_release_edges < 4) core_release_edges++;
  end

  always @(negedge hresetn) begin
    #(0.05);
    if (!ahb_hreadyout || ahb_hresp) fail("AHB slave not ready and OKAY just after hresetn fell");
  end

  always @(posedge hclk) begin
    if (!hresetn && (!ahb_hreadyout || ahb_hresp)) fail("AHB slave not ready and OKAY in reset");
  end

  // AHB-Lite master

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted);
    // Drive the address phase just after the edge. Verilator can apply a nonblocking
    // write from a task before the slave samples that same edge.
    wait (!ahb_busy);
    ahb_busy = 1;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_transfer(write, address, wdata, size, rdata, error, aborted);
  endtask

  // Drive the address phase at once, in a cycle that the caller has chosen
  task automatic ahb_access_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output bit error,
                                output bit aborted);
    wait (!ahb_busy);
    ahb_busy = 1;
    ahb_transfer(write, address, wdata, size, rdata, error, aborted);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    bit error_first;
    int wait_states;
    rdata = '0;
    error = 0;
    aborted = 0;
    error_first = 0;
    wait_states = 0;
    ahb_timed_out = 0;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        aborted = 1;
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_busy = 0;
        return;
      end
      wait_states++;
      if (wait_states > ahb_wait_limit) begin
        fail($sformatf("AHB address phase at %h not taken within %0d hclk cycles", address, ahb_wait_limit));
        ahb_timed_out = 1;
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_busy = 0;
        return;
      end
    end while (!ahb_hready);

    // Data phase
    wait_states = 0;
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    ahb_waiting = 1;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        aborted = 1;
        ahb_waiting = 0;
        ahb_busy = 0;
        return;
      end
      if (ahb_hready) break;
      error_first = ahb_hresp;
      wait_states++;
      if (wait_states > ahb_wait_limit) begin
        fail($sformatf("AHB access to %h not answered within %0d hclk cycles", address, ahb_wait_limit));
        ahb_timed_out = 1;
        ahb_waiting = 0;
        ahb_busy = 0;
        return;
      end
    end
    ahb_waiting = 0;
    ahb_busy = 0;
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, WORD, unused, error, aborted);
    if (error || aborted) fail($sformatf("AHB write of %h to %h: error %b aborted %b", data, address, error, aborted));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, '0, WORD, data, error, aborted);
    if (error || aborted) fail($sformatf("AHB read of %h: error %b aborted %b", address, error, aborted));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  // Walks

  task automatic load_case(input string name, input bit clear_memory);
    for (int word = 0; word < 16; word++) info[word] = '0;
    $readmemh(case_file(name, "info.hex"), info);
    $readmemh(case_file(name, "counters.hex"), case_counters);
    if (clear_memory) u_l2.load(name, info[2][19:0]);
    else $readmemh(case_file(name, "memory.hex"), u_l2.memory);
  endtask

  task automatic arm_walk(input string name);
    load_case(name, 0);
    walk_name = name;
    walk_packets = int'(info[3]);
    walk_beats = int'(info[4]);
    u_cluster.load(name, batch_base, slot_base, walk_packets);
    u_sink.load(name, walk_beats);
    for (int kind = 0; kind < 4; kind++) u_cluster.fault_budget[kind] = int'(info[5 + kind]);
    u_l2.error_budget = int'(info[9]);
    packets_done = 0;
    most_in_flight = 0;
  endtask

  task automatic start_walk(input string name);
    load_case(name, 1);
    arm_walk(name);
    ahb_write(REG_LIST_BASE_LO, info[0]);
    ahb_write(REG_LIST_BASE_HI, info[1]);
    ahb_write(REG_CTRL, 32'h1);
    walk_start = cycle;
    $display("walk %s: started, %0d triangles and %0d packets expected", name, walk_beats / 3, walk_packets);
  endtask

  task automatic finish_walk(input int timeout_cycles);
    logic [31:0] status;
    longint limit;
    limit = cycle + longint'(timeout_cycles);
    do begin
      repeat (40) @(posedge hclk);
      ahb_read(REG_STATUS, status);
      if (cycle > limit) begin
        fail($sformatf("walk %s: not done after %0d cycles, STATUS %h, %0d of %0d beats, %0d of %0d packets",
                       walk_name, timeout_cycles, status, setup_accepted, walk_beats,
                       u_cluster.packets_received, walk_packets));
        return;
      end
    end while (status[1:0] != 2'b10);

    if (setup_accepted != walk_beats)
      fail($sformatf("walk %s: DONE with %0d of %0d setup beats", walk_name, setup_accepted, walk_beats));
    if (u_cluster.packets_received != walk_packets)
      fail($sformatf("walk %s: DONE with %0d of %0d packets", walk_name, u_cluster.packets_received, walk_packets));
    if (u_cluster.busy()) fail($sformatf("walk %s: DONE while the cores hold batches", walk_name));
    for (int kind = 0; kind < 4; kind++)
      if (u_cluster.fault_budget[kind] != 0) fail($sformatf("walk %s: return fault %0d not sent", walk_name, kind));
    if (u_l2.error_budget != 0) fail($sformatf("walk %s: AXI error beats not sent", walk_name));

    for (int number = 0; number < COUNTERS; number++) expected_counters[number] += case_counters[number];
    batch_base += int'(case_counters[BATCHES]);
    slot_base += int'(case_counters[DISPATCHED]);
    $display("walk %s: done, %0d triangles and %0d packets in %0d cycles, at most %0d dispatched batches in flight",
             walk_name, walk_beats / 3, walk_packets, cycle - walk_start, most_in_flight);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int number = 0; number < COUNTERS; number++) begin
      ahb_read(REG_COUNTERS + 12'(4 * number), value);
      if (value !== expected_counters[number])
        fail($sformatf("%s reads %0d, expected %0d", counter_names[number], value, expected_counters[number]));
    end
    $display("counters checked: %0d triangles, %0d hits, %0d misses, %0d batches", expected_counters[5],
             expected_counters[1], expected_counters[2], expected_counters[3]);
  endtask

  task automatic wait_beats(input int beats);
    longint limit;
    limit = cycle + 100000;
    while (setup_accepted <= beats && cycle < limit) @(posedge clk);
    if (setup_accepted <= beats) fail($sformatf("walk %s: stuck at %0d setup beats", walk_name, setup_accepted));
  endtask

  task automatic walk(input string name, input int timeout_cycles);
    start_walk(name);
    finish_walk(timeout_cycles);
    check_counters();
  endtask

  task automatic forget_walks();
    batch_base = 0;
    slot_base = 0;
    for (int number = 0; number < COUNTERS; number++) expected_counters[number] = '0;
  endtask

  // Back-pressure settings

  task automatic ports_open();
    u_l2.latency = 20;
    u_l2.gap_percent = 0;
    u_l2.arready_percent = 100;
    u_cluster.ready_percent = 100;
    u_cluster.ready_stretch = 0;
    u_cluster.gap_percent = 0;
    u_cluster.burst_mode = 0;
    u_sink.ready_percent = 100;
    u_sink.ready_stretch = 0;
    u_sink.hold_batch_end = 0;
  endtask

  task automatic ports_random(input int percent);
    ports_open();
    u_l2.gap_percent = 100 - percent;
    u_l2.arready_percent = percent;
    u_cluster.ready_percent = percent;
    u_cluster.gap_percent = 100 - percent;
    u_sink.ready_percent = percent;
  endtask

  // Resets

  task automatic power_on();
    #(0.2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0);
    @(posedge hclk);
    #(0.9) hresetn = 1'b1;
    @(posedge clk);
    #(0.3) rst_n = 1'b1;
    repeat (12) @(posedge hclk);
    forget_walks();
  endtask

  // Assert rst_n between edges while a handshake is active
  task automatic core_reset(input real phase);
    logic [31:0] data;
    bit error;
    bit aborted;

    do @(posedge clk); while (!(disp_valid || setup_valid || axi_arvalid || axi_rvalid || ret_valid));
    #(phase * period_ns);
    ahb_waiting_at_reset = ahb_waiting;
    $display("core reset at %0t: disp_valid %b setup_valid %b axi_arvalid %b axi_rvalid %b ret_valid %b, AHB waiting %b",
             $time, disp_valid, setup_valid, axi_arvalid, axi_rvalid, ret_valid, ahb_waiting_at_reset);
    rst_n = 1'b0;
    #(0.1);
    forget_walks();

    // Access a register while the core is in reset
    ahb_access(1'b0, REG_ID, '0, WORD, data, error, aborted);
    if (!error) fail("AHB read while the core is in reset ends OKAY");
    repeat (10) @(posedge clk);

    // Offer a return beat in the first cycle after release
    u_cluster.first_cycle_beat = 1;
    expected_counters[RETURN_ERRORS] = 1;
    @(posedge clk);
    #(0.45 * period_ns) rst_n = 1'b1;
  endtask

  // Access a register in the first hclk cycle after rst_n rises
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_access(1'b1, 12'h03C, 32'h0000_1234, WORD, data, error, aborted);
    $display("AHB write in the first hclk cycle after rst_n: %s", error ? "ERROR" : "OKAY");
    repeat (9) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID after core reset");
    // A refused write leaves the counter at its reset value of zero
    ahb_expect(12'h03C, error ? 32'h0 : 32'h0000_1234, "TRIMMED_INDICES written at reset release");
    ahb_write(12'h03C, 32'h0);
  endtask

  // Tests

  // Stream hits with setup always ready and give the cycles per 1,000 triangles in the steady state
  task automatic hit_stream(input int latency, input string figure);
    longint first;
    longint last;
    int per_kilotriangle;
    ports_open();
    u_l2.latency = latency;
    start_walk("hits");
    finish_walk(40000);
    first = u_sink.accept_cycle[3 * 1000 + 2];
    last = u_sink.accept_cycle[3 * 4000 + 2];
    per_kilotriangle = int'((last - first) * 1000 / 3000);
    $display("FIGURE %s %0d", figure, per_kilotriangle);
    if (per_kilotriangle > 3030)
      fail($sformatf("%0d cycles per 1,000 triangles of hits with L2 at %0d cycles, above 3,030", per_kilotriangle,
                     latency));
    check_counters();
  endtask

  task automatic test_workload();
    // Stream hits with L2 at 20 cycles (DR4)
    hit_stream(20, "hit_cycles_per_kilotriangle");

    // Stream hits again at the longest L2 round trip that holds one index per cycle (DR4)
    hit_stream(24, "hit_cycles_per_kilotriangle_l2_24");

    // Walk a realistic mix for power activity
    ports_random(90);
    walk("mix", 60000);
  endtask

  task automatic test_random();
    ports_random(60);
    u_l2.latency = 20 + seed * 7;
    walk(seed % 2 == 1 ? "random1" : "random2", 60000);
  endtask

  task automatic test_core_reset();
    // Interrupt a walk in mid-traffic (DR6, DR9)
    ports_random(80);
    start_walk("reset_a");
    wait_beats(walk_beats / 3);
    fork
      begin
        logic [31:0] data;
        bit error;
        bit aborted;
        ahb_access(1'b0, 12'h024, '0, WORD, data, error, aborted);
        if (ahb_waiting_at_reset && !error) fail("AHB access waiting when rst_n fell ends OKAY");
        $display("AHB read across rst_n: %s", error ? "ERROR" : "OKAY");
      end
      begin
        repeat (2) @(posedge hclk);
        core_reset(0.4);
      end
    join
    first_access_after_core_reset();
    walk("reset_b", 30000);

    // Interrupt again at another phase, then walk to the end
    start_walk("reset_b");
    wait_beats(walk_beats / 4);
    core_reset(0.15);
    first_access_after_core_reset();
    walk("reset_b", 30000);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int progress;
    int kept;
    int taken;

    ports_random(80);
    start_walk("fabric");

    // Reset the fabric in the middle of a read (DR9)
    wait_beats(walk_beats / 5);
    fork
      begin
        ahb_access(1'b0, 12'h024, '0, WORD, data, error, aborted);
        if (!aborted) fail("AHB read not interrupted by hresetn");
      end
      begin
        repeat (3) @(posedge hclk);
        #(0.9) hresetn = 1'b0;
      end
    join
    progress = setup_accepted + u_cluster.packets_received + u_l2.reads;
    #(40.0);
    @(posedge hclk);
    #(1.1) hresetn = 1'b1;
    if (setup_accepted + u_cluster.packets_received + u_l2.reads == progress)
      fail("the core stopped during the fabric reset");
    $display("fabric reset during a read released at %0t", $time);

    // Read ID in the first cycle after the synchronized release
    @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID in the first cycle after hresetn");

    // Reset the fabric in the middle of a write
    wait_beats(walk_beats / 2);
    fork
      begin
        ahb_access(1'b1, REG_LIST_BASE_HI, 32'h0000_0077, WORD, data, error, aborted);
        if (!aborted) fail("AHB write not interrupted by hresetn");
      end
      begin
        repeat (2) @(posedge hclk);
        #(1.6) hresetn = 1'b0;
      end
    join
    #(25.0);
    @(posedge hclk);
    #(0.2) hresetn = 1'b1;
    @(posedge hclk);
    ahb_read(REG_LIST_BASE_HI, data);
    if (data != info[1] && data != 32'h77) fail($sformatf("LIST_BASE_HI reads %h after an interrupted write", data));
    $display("fabric reset during a write: LIST_BASE_HI reads %h", data);

    // Reset the fabric at a range of points in the data phase of a write
    kept = 0;
    taken = 0;
    for (int cycles = 0; cycles <= 4; cycles++)
      for (int alignment = 0; alignment < 4; alignment++)
        write_across_fabric_reset(cycles, alignment, kept, taken);
    $display("writes across hresetn: %0d kept the old value, %0d took the new one", kept, taken);
    if (taken == 0) fail("no write across hresetn took its new value");

    // Access a register in the first hclk cycle after hresetn rises
    first_access_after_fabric_reset();

    // Reset the fabric while the bus is idle
    #(13.3) hresetn = 1'b0;
    #(30.0) hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    finish_walk(40000);
    check_counters();
  endtask

  // Write LIST_BASE_HI and assert hresetn a given number of hclk cycles into the data phase.
  // Each write starts on its own hclk edge modulo four. The two clocks line up again every
  // four hclk cycles, so each alignment puts the clk edges at another point of the request.
  task automatic write_across_fabric_reset(input int cycles, input int alignment, inout int kept, inout int taken);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    real offset;
    string outcome;

    ahb_read(REG_LIST_BASE_HI, old_value);
    new_value = 32'h0000_00A0 + 32'(4 * cycles + alignment);
    if (new_value == old_value) new_value ^= 32'h40;
    offset = HCLK_PERIOD_NS * cycles + 0.4 + 0.55 * alignment;

    repeat (4) @(posedge hclk);
    while (hclk_edges % 4 != alignment) @(posedge hclk);
    fork
      ahb_access(1'b1, REG_LIST_BASE_HI, new_value, WORD, data, error, aborted);
      begin
        wait (ahb_waiting);
        #(offset - DRIVE_DELAY_NS) hresetn = 1'b0;
      end
    join
    #(20.0);
    @(posedge hclk);
    #(DRIVE_DELAY_NS) hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    ahb_read(REG_LIST_BASE_HI, data);
    if (data == new_value) begin
      taken++;
      outcome = "the new value";
    end else if (data == old_value) begin
      kept++;
      outcome = "the old value";
    end else begin
      outcome = "neither value";
      fail($sformatf("LIST_BASE_HI reads %h after a write of %h across hresetn, old value %h", data, new_value,
                     old_value));
    end
    if (!aborted) outcome = {outcome, ", the write had ended before the reset"};
    $display("hresetn %.2f ns into the data phase of a write: LIST_BASE_HI reads %h, %s", offset, data, outcome);

    // With the bridge idle, a write's request rises at the end of the second data phase cycle,
    // one edge after its data is captured, and falls at the first hclk edge of the reset. A reset
    // after that cycle leaves it up for over two clk periods, so the clk half has taken the write
    // and must complete it.
    if (offset > 2.0 * HCLK_PERIOD_NS && data == old_value)
      fail($sformatf("write of %h lost to hresetn %.2f ns into its data phase, after the request had crossed",
                     new_value, offset));
  endtask

  function automatic string response(input bit error, input bit aborted);
    if (aborted) return "aborted";
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  // Access a register in the first hclk cycle after hresetn rises. The access must be served
  // or refused with ERROR, never ended OKAY and dropped.
  task automatic first_access_after_fabric_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;

    // Write
    ahb_read(REG_LIST_BASE_HI, old_value);
    new_value = old_value ^ 32'h0000_0033;
    #(0.9) hresetn = 1'b0;
    #(20.0);
    @(posedge hclk);
    #(DRIVE_DELAY_NS) hresetn = 1'b1;
    ahb_access_now(1'b1, REG_LIST_BASE_HI, new_value, WORD, data, error, aborted);
    repeat (4) @(posedge hclk);
    ahb_read(REG_LIST_BASE_HI, data);
    $display("AHB write in the first hclk cycle after hresetn: %s, LIST_BASE_HI reads %h (old %h, new %h)",
             response(error, aborted), data, old_value, new_value);
    if (aborted) fail("AHB write in the first hclk cycle after hresetn aborted");
    else if (!error && data != new_value)
      fail($sformatf("AHB write of %h in the first hclk cycle after hresetn ends OKAY and is lost", new_value));

    // Read
    #(0.9) hresetn = 1'b0;
    #(20.0);
    @(posedge hclk);
    #(DRIVE_DELAY_NS) hresetn = 1'b1;
    ahb_access_now(1'b0, REG_ID, '0, WORD, data, error, aborted);
    $display("AHB read of ID in the first hclk cycle after hresetn: %s, reads %h", response(error, aborted), data);
    if (aborted) fail("AHB read in the first hclk cycle after hresetn aborted");
    else if (!error && data != ID_VALUE)
      fail($sformatf("AHB read of ID in the first hclk cycle after hresetn ends OKAY with %h", data));
    repeat (4) @(posedge hclk);
  endtask

  task automatic test_boundaries();
    // Walk every index alignment and short draws (DR4, DR7)
    ports_random(85);
    walk("boundaries", 30000);
    walk("empty", 5000);
    u_l2.latency = 3;
    walk("boundaries", 30000);
  endtask

  // Batches held back with their slots taken, each sent an early return beat
  localparam int HELD_BATCHES = 7;

  task automatic test_errors();
    logic [31:0] data;
    bit error;
    bit aborted;

    // Inject return faults and AXI error responses (DR8)
    ports_random(85);
    start_walk("errors");
    for (int hold = 0; hold < int'(info[10]); hold++) early_slot_beats(RING_SLOTS + HELD_BATCHES * hold);
    finish_walk(20000);
    check_counters();

    // Send AHB transfers of the wrong size or alignment
    ahb_write(REG_LIST_BASE_LO, 32'h0000_1230);
    ahb_access(1'b1, REG_LIST_BASE_LO, 32'hFFFF_FFF0, 3'b000, data, error, aborted);
    if (!error) fail("byte write not answered with ERROR");
    ahb_access(1'b1, REG_LIST_BASE_LO, 32'hFFFF_FFF0, 3'b001, data, error, aborted);
    if (!error) fail("halfword write not answered with ERROR");
    ahb_access(1'b1, REG_LIST_BASE_LO, 32'hFFFF_FFF0, 3'b011, data, error, aborted);
    if (!error) fail("doubleword write not answered with ERROR");
    ahb_access(1'b1, REG_LIST_BASE_LO | 12'h2, 32'hFFFF_FFF0, WORD, data, error, aborted);
    if (!error) fail("unaligned write not answered with ERROR");
    ahb_access(1'b0, REG_ID | 12'h1, '0, WORD, data, error, aborted);
    if (!error) fail("unaligned read not answered with ERROR");
    ahb_access(1'b0, REG_ID, '0, 3'b000, data, error, aborted);
    if (!error) fail("byte read not answered with ERROR");
    ahb_expect(REG_LIST_BASE_LO, 32'h0000_1230, "LIST_BASE_LO after refused writes");
    check_counters();
  endtask

  // Hold dispatch back at packet first_packet and send beat 0 of entry 0 to the ring slots of the
  // next HELD_BATCHES packets, which have taken their slots but have no header out (DR8, mutant 30).
  // A batch takes its slot at its first miss, once the batch seven before it has retired,
  // so with every dispatched batch retired the next seven hold their slots. Each
  // beat meets every acceptance rule but the header one. Its data belongs to no vertex, so
  // a wrong write shows at setup, as the real beat 0 of entry 0 is then dropped instead.
  task automatic early_slot_beats(input int first_packet);
    int slot;
    longint limit;
    limit = cycle + 20000;
    if (first_packet < RING_SLOTS || first_packet + HELD_BATCHES > walk_packets) begin
      fail($sformatf("walk %s: no %0d batches to hold after packet %0d of %0d", walk_name, HELD_BATCHES,
                     first_packet, walk_packets));
      return;
    end

    // Hold the header of first_packet and let every dispatched batch retire
    u_cluster.hold_at = first_packet;
    while ((u_cluster.packets_received < first_packet || packets_done < first_packet) && cycle < limit)
      @(posedge clk);
    repeat (400) @(posedge clk);

    // Predict each slot from the last header and hold the prediction to the model
    for (int packet = first_packet; packet < first_packet + HELD_BATCHES; packet++) begin
      slot = (int'(u_cluster.packet_slot) + 1 + packet - first_packet) % RING_SLOTS;
      if (slot != (int'(u_cluster.field(packet, 1)) + slot_base) % RING_SLOTS)
        fail($sformatf("walk %s: slot %0d predicted for packet %0d, the model gives %0d", walk_name, slot, packet,
                       u_cluster.field(packet, 1)));
      u_cluster.early_slot = slot;
      while (u_cluster.early_slot >= 0 && cycle < limit) @(posedge clk);
      if (u_cluster.early_slot >= 0) fail($sformatf("walk %s: beat to slot %0d not accepted", walk_name, slot));
    end
    $display("walk %s: beats to the slots of packets %0d to %0d sent at %0t, ahead of their headers", walk_name,
             first_packet, first_packet + HELD_BATCHES - 1, $time);
    repeat (20) @(posedge clk);
    if (u_cluster.headers_received != first_packet)
      fail($sformatf("walk %s: header sent while dispatch was held", walk_name));
    u_cluster.hold_at = -1;
  endtask

  task automatic test_directed();
    int checks;

    // Walk the directed lookups (DR5, DR11) and window eviction
    ports_random(80);
    walk("directed", 30000);

    // Return back to back during every commit with setup always ready (DR1)
    ports_open();
    u_cluster.burst_mode = 1;
    checks = u_sink.latency_checks;
    start_walk("misses");
    finish_walk(60000);
    checks = u_sink.latency_checks - checks;
    $display("batch latency: %0d checks, worst %0d cycles", checks, u_sink.latency_worst);
    if (checks < walk_packets / 2) fail("too few batches met the latency check conditions");
    check_counters();

    // Starve the index queue between triangles (DR10)
    ports_open();
    u_l2.latency = 120;
    u_l2.gap_percent = 30;
    walk("starve", 60000);
  endtask

  localparam int LONG_HOLD_CYCLES = 3000;

  // Report each long setup hold with the dispatch and return traffic taken during it
  task automatic watch_long_holds();
    int packets;
    int beats;
    longint start;
    longint limit;
    bit holding;
    holding = 0;
    limit = cycle + 200000;
    while ((setup_accepted < walk_beats || holding) && cycle < limit) begin
      @(posedge clk);
      if (!holding && u_sink.long_hold_left > 0 && setup_valid) begin
        holding = 1;
        packets = u_cluster.packets_received;
        beats = return_beats;
        start = cycle;
      end else if (holding && u_sink.long_hold_left == 0) begin
        holding = 0;
        $display("setup held %0d cycles before beat %0d, the last vertex of a batch: %0d packets and %0d return beats taken meanwhile",
                 cycle - start, u_sink.long_hold_beat + 1, u_cluster.packets_received - packets, return_beats - beats);
      end
    end
  endtask

  task automatic test_stalls();
    // Hold disp_ready low for long stretches (DR3)
    ports_random(90);
    u_cluster.ready_stretch = 1;
    walk("misses", 200000);

    // Hold setup_ready low at batch ends while the builder waits for a slot (DR2)
    ports_random(95);
    u_sink.ready_stretch = 1;
    u_sink.hold_batch_end = 1;
    walk("misses", 200000);

    // Hold setup_ready low for thousands of cycles with a batch's last vertex next, while
    // the cores return promptly (DR2)
    ports_open();
    u_sink.long_hold = LONG_HOLD_CYCLES;
    u_sink.long_hold_every = 12;
    start_walk("misses");
    fork
      finish_walk(200000);
      watch_long_holds();
    join
    check_counters();
    $display("walk %s: %0d long setup holds before a batch's last vertex", walk_name, u_sink.long_holds);
    if (u_sink.long_holds < 4) fail($sformatf("only %0d long setup holds, at least 4 needed", u_sink.long_holds));
    u_sink.long_hold = 0;
  endtask

  // Edges from the handshake of the R beat that carries a draw's last index to the edge that
  // takes the first vertex of the draw's last batch, less the index's lane in the beat. A
  // batch of hits alone commits once its last row has left the primitive store's write
  // buffer, so the count is at least 11: beat register, lookup, decision, encode register,
  // write buffer, commit, row read, and the four cycles from the row read to setup.
  localparam int HIT_BATCH_LATENCY = 11;

  bit          read_watch = 0;
  longint      watch_cycle = 0;
  logic [39:0] issued_address [$];
  logic [39:0] returned_address [$];
  longint      returned_cycle [$];
  longint      setup_cycle [$];

  // Record R beats by address and every setup handshake
  always @(posedge clk) begin
    watch_cycle++;
    if (read_watch) begin
      if (axi_rvalid && axi_rready && issued_address.size() > 0) begin
        returned_address.push_back(issued_address.pop_front());
        returned_cycle.push_back(watch_cycle);
      end
      if (axi_arvalid && axi_arready) issued_address.push_back(axi_araddr);
      if (setup_valid && setup_ready) setup_cycle.push_back(watch_cycle);
    end
  end

  task automatic test_hit_batches();
    logic [39:0]  list_base;
    logic [127:0] record;
    logic [39:0]  first_address;
    logic [39:0]  last_address;
    logic [39:0]  lane_base;
    int           size;
    int           kept;
    int           lane;
    int           triangles;
    int           beat;
    longint       beat_cycle;
    int           latency;
    int           exact;
    int           draws;

    // Starve the builder so that assembly is idle when a draw's last index arrives (DR10)
    ports_open();
    u_l2.latency = 200;
    issued_address.delete();
    returned_address.delete();
    returned_cycle.delete();
    setup_cycle.delete();
    read_watch = 1;
    walk("starve", 60000);
    read_watch = 0;

    // Walk the draw records as fetch does
    list_base = {info[1][7:0], info[0][31:4], 4'd0};
    triangles = 0;
    exact = 0;
    draws = 0;
    for (int number = 0; number < 64; number++) begin
      record = u_l2.memory[16'(list_base[19:4] + 16'(number))];
      size = record[72] ? 4 : 2;
      kept = int'(record[71:48]) - int'(record[71:48]) % 3;
      if (kept > 0) begin
        triangles += kept / 3;
        first_address = record[39:0];
        last_address = first_address + 40'(size * (kept - 1));
        lane_base = last_address & ~40'(4 * size - 1);
        lane = int'((last_address - (first_address > lane_base ? first_address : lane_base)) / 40'(size));

        // Find the last read of the word that holds the last index
        beat_cycle = -1;
        foreach (returned_address[read])
          if (returned_address[read] == {last_address[39:4], 4'd0}) beat_cycle = returned_cycle[read];
        beat = 3 * triangles - 3;
        while (beat > 0 && !u_sink.batch_end(beat - 1)) beat -= 3;
        if (beat_cycle < 0 || beat >= setup_cycle.size()) begin
          fail($sformatf("draw %0d: no R beat or setup beat recorded for its last batch", number));
        end else begin
          draws++;
          latency = int'(setup_cycle[beat] - beat_cycle) - lane;
          if (latency == HIT_BATCH_LATENCY) exact++;
          if (latency < HIT_BATCH_LATENCY)
            fail($sformatf("draw %0d: last batch at setup %0d edges after its last index (lane %0d), at least %0d expected",
                           number, latency + lane, lane, HIT_BATCH_LATENCY + lane));
        end
      end
      if (record[74]) break;
    end
    $display("hit batches: %0d draws checked, %0d at the shortest latency of %0d edges", draws, exact,
             HIT_BATCH_LATENCY);
    if (exact == 0) fail("no draw ended with a batch of hits alone at the shortest latency");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] hits_written;
    logic [31:0] hits_after;
    int reads_before;

    // Check identity and reset values
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(REG_CTRL, 32'h0, "CTRL");
    foreach (counter_names[number]) ahb_expect(REG_COUNTERS + 12'(4 * number), 32'h0, counter_names[number]);

    // Check that unmapped words read zero and ignore writes
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_expect(12'h00C, 32'h0, "unmapped 0x00C");
    ahb_write(12'h048, 32'hFFFF_FFFF);
    ahb_expect(12'h048, 32'h0, "unmapped 0x048");
    ahb_expect(12'h018, 32'h0, "unmapped 0x018");
    ahb_expect(12'hFFC, 32'h0, "unmapped 0xFFC");

    // Check register widths
    ahb_write(REG_LIST_BASE_LO, 32'hFFFF_FFFF);
    ahb_expect(REG_LIST_BASE_LO, 32'hFFFF_FFF0, "LIST_BASE_LO");
    ahb_write(REG_LIST_BASE_HI, 32'hFFFF_FFFF);
    ahb_expect(REG_LIST_BASE_HI, 32'h0000_00FF, "LIST_BASE_HI");
    foreach (counter_names[number]) ahb_write(REG_COUNTERS + 12'(4 * number), 32'hA500_0000 + 32'(number));
    foreach (counter_names[number])
      ahb_expect(REG_COUNTERS + 12'(4 * number), 32'hA500_0000 + 32'(number), counter_names[number]);
    foreach (counter_names[number]) ahb_write(REG_COUNTERS + 12'(4 * number), 32'h0);

    // Check that IDLE and BUSY transfers get a zero-wait OKAY
    for (int number = 0; number < 4; number++) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = number % 2 == 0 ? IDLE : BUSY;
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      #(DRIVE_DELAY_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
    end
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");

    // Write START, LIST_BASE and a counter during a walk
    ports_random(90);
    start_walk("small_a");
    ahb_read(REG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("STATUS %h just after START", data));
    ahb_write(REG_CTRL, 32'h1);
    load_case("small_b", 0);
    ahb_write(REG_LIST_BASE_LO, info[0]);
    ahb_write(REG_LIST_BASE_HI, info[1]);
    load_case("small_a", 0);
    wait_beats(walk_beats / 2);
    hits_written = 32'h4000_0000;
    ahb_write(12'h024, hits_written);
    ahb_read(REG_STATUS, data);
    if (data[1:0] != 2'b01) fail($sformatf("STATUS %h during the walk", data));
    finish_walk(40000);

    // Check that the counter counts on from the written value
    ahb_read(12'h024, hits_after);
    if (hits_after <= hits_written || hits_after > hits_written + expected_counters[HITS])
      fail($sformatf("HITS reads %h after %h was written during the walk", hits_after, hits_written));
    expected_counters[HITS] = hits_after;
    check_counters();

    // Check that START while busy was ignored
    reads_before = u_l2.reads;
    repeat (300) @(posedge clk);
    if (u_l2.reads != reads_before) fail("the unit read L2 after DONE");
    ahb_expect(REG_STATUS, 32'h2, "STATUS after the walk");

    // Start the next walk from the LIST_BASE written during the last one
    arm_walk("small_b");
    ahb_write(REG_CTRL, 32'h1);
    walk_start = cycle;
    ahb_read(REG_STATUS, data);
    if (data[1] != 1'b0) fail("START does not clear DONE");
    finish_walk(40000);
    check_counters();
  endtask

  localparam logic [31:0] LIST_BASE_PATTERN = 32'h03CF_D2B0;

  // Reset the fabric and release hresetn just after an hclk edge (edge 0). The access starts after edge 1,
  // and the bus takes its address phase at edge 2 with HREADY from the other slave, before the synchronized
  // release. With late set, hresetn rises just after edge 1 instead while the master starts at the same
  // time, which the block sees as a first synchronizer stage that resolved one edge late: the release moves
  // from edge 2 to edge 3. The bench may not reach inside the design to force that stage.
  task automatic shared_bus_access(input bit late, input bit write, input logic [11:0] address,
                                   input logic [31:0] wdata, input bit expect_error, output logic [31:0] rdata,
                                   output bit error);
    bit aborted;
    real taking_edge_ns;
    string name;

    if (write) name = $sformatf("write of %h", address);
    else name = $sformatf("read of %h", address);
    if (late) name = {name, " with the fabric released one edge late"};
    else name = {name, " with the fabric released on time"};

    // Reset the fabric with the bus idle
    @(posedge hclk);
    #(DRIVE_DELAY_NS) hresetn = 1'b0;
    #(20.0);
    @(posedge hclk);
    if (!late) #(0.3) hresetn = 1'b1;

    // Start the access after edge 1
    @(posedge hclk);
    taking_edge_ns = $realtime + HCLK_PERIOD_NS;
    fork
      if (late) #(0.3) hresetn = 1'b1;
      #(DRIVE_DELAY_NS);
    join
    data_waits = 0;

    // Put an aligned word address on the idle bus once the data phase has begun, as a master's next
    // address phase may, so that only what the block kept at edge 2 can decide the response
    fork
      ahb_access_now(write, address, wdata, WORD, rdata, error, aborted);
      begin
        @(posedge hclk);
        #(DRIVE_DELAY_NS + 0.1);
        ahb_haddr = 12'h000;
        ahb_hsize = WORD;
      end
    join

    // Check the edge, the wait states and the response
    if (address_taken_ns < taking_edge_ns - 0.01 || address_taken_ns > taking_edge_ns + 0.01)
      fail($sformatf("%s: address phase taken at %0.3f ns, edge 2 is at %0.3f ns", name, address_taken_ns,
                     taking_edge_ns));
    if (aborted || error != expect_error)
      fail($sformatf("%s: error %b aborted %b, expected error %b", name, error, aborted, expect_error));
    if (data_waits == 0) fail($sformatf("%s: data phase ends without a wait state", name));
    // The kept address phase is served on the first edge after the release, as one sampled there, so a
    // refused one gets its two-cycle ERROR after one wait state for the release, two when the release is late
    if (expect_error) begin
      if (data_waits != 2 + late)
        fail($sformatf("%s: ERROR after %0d wait states, expected %0d", name, data_waits, 2 + late));
    end
    else if (!late) on_time_waits[write] = data_waits;
    else if (data_waits <= on_time_waits[write])
      fail($sformatf("%s: %0d wait states, no more than the %0d of the release on time", name, data_waits,
                     on_time_waits[write]));
    $display("shared bus: %s taken at %0.3f ns, %s after %0d wait states, ahb_hrdata %h", name,
             address_taken_ns, response(error, aborted), data_waits, rdata);
  endtask

  task automatic test_shared_bus();
    logic [31:0] data;
    bit error;

    shared_bus = 1;
    for (int late = 0; late < 2; late++) begin
      // Read ID in the window
      shared_bus_access(late, 1'b0, REG_ID, '0, 1'b0, data, error);
      if (data !== ID_VALUE) fail($sformatf("ID reads %h after an early address phase, expected %h", data, ID_VALUE));

      // Write LIST_BASE_LO in the window and read it back
      ahb_write(REG_LIST_BASE_LO, 32'h0);
      shared_bus_access(late, 1'b1, REG_LIST_BASE_LO, LIST_BASE_PATTERN, 1'b0, data, error);
      repeat (4) @(posedge hclk);
      ahb_expect(REG_LIST_BASE_LO, LIST_BASE_PATTERN, "LIST_BASE_LO after an early address phase");
    end

    // Send an unaligned write of LIST_BASE_LO in the window, which must end with ERROR and leave the register
    ahb_write(REG_LIST_BASE_LO, 32'h0);
    shared_bus_access(1'b1, 1'b1, REG_LIST_BASE_LO | 12'h002, LIST_BASE_PATTERN, 1'b1, data, error);
    repeat (4) @(posedge hclk);
    ahb_expect(REG_LIST_BASE_LO, 32'h0, "LIST_BASE_LO after an unaligned early address phase");

    // Read ID in the window while the core is in reset, which must end with ERROR
    @(posedge clk);
    #(DRIVE_DELAY_NS) rst_n = 1'b0;
    shared_bus_access(1'b0, 1'b0, REG_ID, '0, 1'b1, data, error);
    @(posedge clk);
    #(DRIVE_DELAY_NS) rst_n = 1'b1;
    repeat (40) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID after the core reset");
  endtask

  // Core reset pulses at the bridge

  // Every access in these tests must be answered within PULSE_ANSWER_LIMIT hclk cycles. After the rise of
  // rst_n, or the restart of hclk, the seventh hclk edge samples the first address phase that gets OKAY,
  // the eighth when a synchronizer resolves late.
  localparam int PULSE_ANSWER_LIMIT = 400;
  localparam int RECOVERY_EDGES = 8;
  localparam real SLOW_CLK_PERIOD_NS = 2.5;
  localparam logic [31:0] BASE_BEFORE = 32'hAAAA_AAA0;
  localparam logic [31:0] BASE_WRITTEN = 32'h5555_5550;

  // Pulse shapes, each inside one hclk period: fall after an hclk edge, then width
  localparam int PULSE_SHAPES = 3;
  real pulse_fall_ns [PULSE_SHAPES] = '{0.1, 0.25, 0.4};
  real pulse_width_ns [PULSE_SHAPES] = '{0.3, 1.0, 1.8};

  // Stops of hclk: clk cycles with rst_n low, then clk cycles until hclk restarts
  int stop_width [PULSE_SHAPES] = '{1, 4, 10};
  int stop_restart [PULSE_SHAPES] = '{2, 50, 200};

  bit hclk_saw_core_reset = 0;

  function automatic string register_access(input bit write, input logic [11:0] address);
    string register;
    if (address == REG_ID) register = "ID";
    else if (address == REG_STATUS) register = "STATUS";
    else if (address == REG_LIST_BASE_LO) register = "LIST_BASE_LO";
    else register = $sformatf("%h", address);
    if (write) return {register, " write"};
    return {register, " read"};
  endfunction

  function automatic string outcome(input bit error, input bit aborted);
    if (ahb_timed_out) return "no answer";
    return response(error, aborted);
  endfunction

  always @(posedge hclk) if (!rst_n) hclk_saw_core_reset = 1;

  // Drive rst_n 5 ps later when a rising edge of clk is within 3 ps. The checks above sample rst_n on clk
  // edges, and a tie would race them against the design's asynchronous reset.
  task automatic drive_rst_n(input logic value);
    if (clk_rise_ns > $realtime - 0.003 && clk_rise_ns < $realtime + 0.003) #(0.005);
    rst_n = value;
  endtask

  // Reset both domains, load LIST_BASE_LO and move to the chosen hclk edge modulo four
  task automatic pulse_case_start(input int alignment);
    @(posedge clk);
    power_on();
    ahb_write(REG_LIST_BASE_LO, BASE_BEFORE);
    while (hclk_edges % 4 != alignment) @(posedge hclk);
    hclk_saw_core_reset = 0;
  endtask

  task automatic check_pulse_placement(input string name, input real sample_ns);
    if (address_taken_ns < sample_ns - 0.01 || address_taken_ns > sample_ns + 0.01)
      fail($sformatf("%s: address phase sampled at %0.3f ns, not at %0.3f ns", name, address_taken_ns, sample_ns));
    if (hclk_saw_core_reset) fail($sformatf("%s: an hclk edge saw rst_n low", name));
  endtask

  // Wait out the recovery window, then expect OKAY from every register read
  task automatic check_after_pulse(input longint rise_edges, input logic [31:0] base, input string name);
    while (hclk_edges < rise_edges + RECOVERY_EDGES) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, {"ID after ", name});
    ahb_expect(REG_STATUS, 32'h0, {"STATUS after ", name});
    ahb_expect(REG_LIST_BASE_LO, base, {"LIST_BASE_LO after ", name});
  endtask

  // Sample a STATUS read at edge E and pulse rst_n after E+1, while the read waits for the clk half in
  // REQUEST. The pulse ends before E+2, so no hclk edge sees it, and the read must end with ERROR.
  task automatic pulse_during_read(input int shape, input int alignment);
    logic [31:0] data;
    bit error;
    bit aborted;
    longint rise_edges;
    real sample_ns;
    string name;

    name = $sformatf("STATUS read with rst_n low %0.2f to %0.2f ns after its second edge, alignment %0d, clk %0.3f ns",
                     pulse_fall_ns[shape], pulse_fall_ns[shape] + pulse_width_ns[shape], alignment, period_ns);
    pulse_case_start(alignment);

    @(posedge hclk);
    sample_ns = $realtime + HCLK_PERIOD_NS;
    #(DRIVE_DELAY_NS);
    fork
      ahb_access_now(1'b0, REG_STATUS, '0, WORD, data, error, aborted);
      begin
        repeat (2) @(posedge hclk);
        #(pulse_fall_ns[shape]) drive_rst_n(1'b0);
        #(pulse_width_ns[shape]) drive_rst_n(1'b1);
        rise_edges = hclk_edges;
      end
    join

    $display("core pulse: %s: %s", name, outcome(error, aborted));
    check_pulse_placement(name, sample_ns);
    if (ahb_timed_out) return;
    if (aborted || !error) fail($sformatf("%s: the read ends %s, expected ERROR", name, response(error, aborted)));
    check_after_pulse(rise_edges, 32'h0, name);
  endtask

  // Pulse rst_n between two hclk edges with the bridge idle, and sample a read of ID or a write of
  // LIST_BASE_LO at the given edge after the pulse. The access must be answered, and the write must
  // take effect when it ends OKAY and have none when it ends with ERROR.
  task automatic access_after_pulse(input bit write, input int after_edges, input int shape, output string result);
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint rise_edges;
    real sample_ns;
    string name;

    address = write ? REG_LIST_BASE_LO : REG_ID;
    name = $sformatf("%s sampled at edge %0d after rst_n low %0.2f to %0.2f ns after an edge, clk %0.3f ns",
                     register_access(write, address), after_edges, pulse_fall_ns[shape],
                     pulse_fall_ns[shape] + pulse_width_ns[shape], period_ns);
    pulse_case_start((after_edges + shape) % 4);

    @(posedge hclk);
    sample_ns = $realtime + after_edges * HCLK_PERIOD_NS;
    fork
      begin
        #(pulse_fall_ns[shape]) drive_rst_n(1'b0);
        #(pulse_width_ns[shape]) drive_rst_n(1'b1);
        rise_edges = hclk_edges;
      end
      begin
        repeat (after_edges - 1) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        ahb_access_now(write, address, BASE_WRITTEN, WORD, data, error, aborted);
      end
    join

    result = outcome(error, aborted);
    check_pulse_placement(name, sample_ns);
    if (ahb_timed_out) return;
    if (aborted) fail($sformatf("%s: aborted", name));
    if (!write && !error && data !== ID_VALUE) fail($sformatf("%s: OKAY with %h, expected %h", name, data, ID_VALUE));
    check_after_pulse(rise_edges, write && !error ? BASE_WRITTEN : 32'h0, name);
  endtask

  task automatic test_core_pulse();
    real run_period_ns;
    string results;
    string result;

    shared_bus = 0;
    ahb_wait_limit = PULSE_ANSWER_LIMIT;
    run_period_ns = period_ns;
    for (int slow = 0; slow < 2; slow++) begin
      period_ns = slow ? SLOW_CLK_PERIOD_NS : run_period_ns;
      $display("core pulse: clk period %0.3f ns, hclk period %0.3f ns", period_ns, HCLK_PERIOD_NS);

      // Cut a read in REQUEST with each pulse shape at each alignment of the clocks
      for (int shape = 0; shape < PULSE_SHAPES; shape++)
        for (int alignment = 0; alignment < 4; alignment++) pulse_during_read(shape, alignment);

      // Sample an access at each of the first seven edges after each pulse shape
      for (int write = 0; write < 2; write++) begin
        for (int shape = 0; shape < PULSE_SHAPES; shape++) begin
          results = "";
          for (int after_edges = 1; after_edges <= 7; after_edges++) begin
            access_after_pulse(write, after_edges, shape, result);
            results = {results, ", ", result};
          end
          $display("core pulse: %s sampled at edges 1 to 7 after rst_n low %0.2f to %0.2f ns after an edge, clk %0.3f ns: %s",
                   register_access(write, write ? REG_LIST_BASE_LO : REG_ID), pulse_fall_ns[shape],
                   pulse_fall_ns[shape] + pulse_width_ns[shape], period_ns, results.substr(2, results.len() - 1));
        end
      end
    end
    period_ns = run_period_ns;
    ahb_wait_limit = 2000;
    power_on();
  endtask

  // Sample a STATUS read or a LIST_BASE_LO write at edge E, stop hclk low after edge E+stop_edges, pulse
  // rst_n and restart hclk later. With stop_edges 0 the access waits in ACCESS. With 1 a read waits in
  // REQUEST and a write in WAIT, and with 2 a write waits in REQUEST. The access must end with ERROR.
  task automatic pulse_while_stopped(input bit write, input int stop_edges, input int shape);
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint rise_edges;
    real sample_ns;
    string name;

    address = write ? REG_LIST_BASE_LO : REG_STATUS;
    name = $sformatf("%s with hclk stopped after edge E+%0d, rst_n low %0d clk cycles, hclk back %0d cycles later, clk %0.3f ns",
                     register_access(write, address), stop_edges, stop_width[shape], stop_restart[shape], period_ns);
    pulse_case_start(0);

    @(posedge hclk);
    sample_ns = $realtime + HCLK_PERIOD_NS;
    #(DRIVE_DELAY_NS);
    fork
      ahb_access_now(write, address, BASE_WRITTEN, WORD, data, error, aborted);
      begin
        repeat (stop_edges + 1) @(posedge hclk);
        hclk_stopped = 1;
        @(negedge hclk);
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY_NS) rst_n = 1'b0;
        repeat (stop_width[shape]) @(posedge clk);
        #(DRIVE_DELAY_NS) rst_n = 1'b1;
        repeat (stop_restart[shape]) @(posedge clk);
        rise_edges = hclk_edges;
        hclk_stopped = 0;
      end
    join

    $display("stopped hclk: %s: %s", name, outcome(error, aborted));
    check_pulse_placement(name, sample_ns);
    if (ahb_timed_out) return;
    if (aborted || !error) fail($sformatf("%s: the access ends %s, expected ERROR", name, response(error, aborted)));
    check_after_pulse(rise_edges, 32'h0, name);
  endtask

  task automatic test_stopped_hclk();
    real run_period_ns;

    shared_bus = 0;
    ahb_wait_limit = PULSE_ANSWER_LIMIT;
    run_period_ns = period_ns;
    for (int slow = 0; slow < 2; slow++) begin
      period_ns = slow ? SLOW_CLK_PERIOD_NS : run_period_ns;
      for (int write = 0; write < 2; write++)
        for (int stop_edges = 0; stop_edges <= 1 + write; stop_edges++)
          for (int shape = 0; shape < PULSE_SHAPES; shape++) pulse_while_stopped(write, stop_edges, shape);
    end
    period_ns = run_period_ns;
    ahb_wait_limit = 2000;
    power_on();
  endtask

  // Sequence

  initial begin
    string name;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    power_on();

    // Run a comma-separated list of tests in turn
    name = "";
    for (int position = 0; position <= test.len(); position++) begin
      if (position < test.len() && test.substr(position, position) != ",") begin
        name = {name, test.substr(position, position)};
      end else begin
        run_test(name);
        name = "";
      end
    end
    repeat (20) @(posedge clk);
    finish();
  end

  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "random") test_random();
    else if (name == "core_reset") test_core_reset();
    else if (name == "fabric_reset") test_fabric_reset();
    else if (name == "boundaries") test_boundaries();
    else if (name == "errors") test_errors();
    else if (name == "directed") test_directed();
    else if (name == "stalls") test_stalls();
    else if (name == "registers") test_registers();
    else if (name == "hit_batches") test_hit_batches();
    else if (name == "shared_bus") test_shared_bus();
    else if (name == "core_pulse") test_core_pulse();
    else if (name == "stopped_hclk") test_stopped_hclk();
    else fail($sformatf("unknown test %s", name));
  endtask

  // Watchdog
  initial begin
    #(1_000_000.0);
    fail("watchdog: the run did not end within 1 ms");
    finish();
  end

  task automatic finish();
    int total;
    total = errors + u_l2.errors + u_cluster.errors + u_sink.errors + u_ar_monitor.errors
            + u_disp_monitor.errors + u_setup_monitor.errors;
    $display("%0d errors, %0d setup beats, %0d dispatch beats, %0d AXI reads", total, u_setup_monitor.transfers,
             u_disp_monitor.transfers, u_l2.reads);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
