// Helicon-GRF reset testbench

`timescale 1ns/1ps

// Select the clk synchronizer of rst_n whose first stage resolves early
`ifndef EARLY_SYNC
`define EARLY_SYNC u_core_reset
`endif
`define EARLY_SYNC_NAME `"`EARLY_SYNC`"

module reset_tb;

  localparam real CLK_HIGH_NS = 0.555;
  localparam real CLK_LOW_NS = 0.556;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real TIME_LIMIT_NS = 250000.0;

  localparam int SYNC_EDGES = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 64;
  localparam int WAIT_LIMIT = 20000;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int TRIANGLES = 52;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LIST_BASE_LO = 12'h010;
  localparam logic [11:0] REG_LIST_BASE_HI = 12'h014;
  localparam logic [11:0] REG_HITS = 12'h024;
  localparam logic [11:0] REG_TRIANGLES = 12'h034;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Tile list in L2
  localparam logic [39:0] LIST_BASE = 40'h100;
  localparam logic [39:0] DRAW_A_BASE = 40'h400;
  localparam logic [39:0] DRAW_B_BASE = 40'h800;
  localparam int DRAW_A_COUNT = 96;
  localparam int DRAW_B_COUNT = 60;

  // Output classes. Every output of the top must be in exactly one list, so a new
  // port fails the run until it is classified here.
  localparam int CONTROLS = 8;
  localparam int PAYLOADS = 9;

  string control_name [CONTROLS] = '{"ret_ready", "disp_valid", "setup_valid", "axi_arvalid", "axi_rready",
                                     "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int    control_width [CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 40};
  bit    control_on_clk [CONTROLS] = '{1, 1, 1, 1, 1, 0, 0, 1};
  bit    control_on_hclk [CONTROLS] = '{0, 0, 0, 0, 0, 1, 1, 1};
  string payload_name [PAYLOADS] = '{"disp_data", "disp_core", "disp_last", "setup_data", "setup_vertex",
                                     "setup_draw_end", "setup_tile_end", "axi_araddr", "ahb_hrdata"};

  // Clocks and resets, unknown until the first assertion
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;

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
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = IDLE;
  logic          ahb_hwrite = 1'bx;
  logic [2:0]    ahb_hsize = 'x;
  logic [31:0]   ahb_hwdata = 'x;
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

  int errors = 0;
  string phase = "start";

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL %0.3f ns, %s: %s", $realtime, phase, message);
    if (errors == 30) $display("further failures are counted but not shown");
  endtask

  // Generate clocks

  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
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
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        ({40{1'bx}}),
    .scan_out       (scan_out)
  );

  // Partners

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

  reset_l2 u_l2 (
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

  reset_shader u_shader (
    .clk        (clk),
    .rst_n      (rst_n),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready_partner),
    .disp_data  (disp_data),
    .disp_last  (disp_last),
    .ret_valid  (ret_valid_partner),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data_partner),
    .ret_handle (ret_handle_partner),
    .ret_beat   (ret_beat_partner)
  );

  reset_setup u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .setup_valid (setup_valid),
    .setup_ready (setup_ready_partner)
  );

  // Output checks

  function automatic logic [63:0] control_value(input int number);
    case (number)
      0: return {63'd0, ret_ready};
      1: return {63'd0, disp_valid};
      2: return {63'd0, setup_valid};
      3: return {63'd0, axi_arvalid};
      4: return {63'd0, axi_rready};
      5: return {63'd0, ahb_hreadyout};
      6: return {63'd0, ahb_hresp};
      default: return {24'd0, scan_out};
    endcase
  endfunction

  // Reduce to X when any bit is X or Z. Format the value only for failures that are
  // shown, because a stuck X fails on every edge.
  task automatic expect_known(input string name, input logic [1023:0] value, input int width);
    string digits;
    if ((^value) !== 1'bx) return;
    if (errors >= 30) begin
      errors++;
      return;
    end
    digits = $sformatf("%h", value);
    if (width > 128) begin
      fail($sformatf("%s is unknown (low bits %s)", name, digits.substr(224, 255)));
    end else begin
      fail($sformatf("%s is unknown (%0d'h%s)", name, width, digits.substr(256 - (width + 3) / 4, 255)));
    end
  endtask

  task automatic check_controls(input bit on_hclk);
    for (int number = 0; number < CONTROLS; number++) begin
      if (on_hclk ? control_on_hclk[number] : control_on_clk[number]) begin
        expect_known(control_name[number], 1024'(control_value(number)), control_width[number]);
      end
    end
  endtask

  task automatic check_payloads();
    if (disp_valid === 1'b1) begin
      expect_known("disp_data", disp_data, 128);
      expect_known("disp_core", disp_core, 2);
      expect_known("disp_last", disp_last, 1);
    end
    if (setup_valid === 1'b1) begin
      expect_known("setup_data", setup_data, 1024);
      expect_known("setup_vertex", setup_vertex, 2);
      expect_known("setup_draw_end", setup_draw_end, 1);
      expect_known("setup_tile_end", setup_tile_end, 1);
    end
    if (axi_arvalid === 1'b1) begin
      expect_known("axi_araddr", axi_araddr, 40);
    end
  endtask

  task automatic check_core_held(input string when);
    if (disp_valid !== 1'b0 || ret_ready !== 1'b0 || setup_valid !== 1'b0 || axi_arvalid !== 1'b0
        || axi_rready !== 1'b0)
      fail($sformatf("%s: disp_valid %b ret_ready %b setup_valid %b axi_arvalid %b axi_rready %b, not low in reset",
                     when, disp_valid, ret_ready, setup_valid, axi_arvalid, axi_rready));
  endtask

  // Expect ready and OKAY while hresetn is low, and ready low from its rise until the release
  task automatic check_fabric_held(input string when);
    logic expected_ready;
    expected_ready = hresetn !== 1'b1;
    if (ahb_hreadyout !== expected_ready || ahb_hresp !== 1'b0)
      fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b, expected %b and OKAY while the slave is in reset", when,
                     ahb_hreadyout, ahb_hresp, expected_ready));
  endtask

  // Count edges after each release. Outputs are held from the assertion up to the second
  // edge, which still samples them held, and are checked for X from SETTLE_CYCLES later
  // until the next assertion.
  int core_edges = 0;
  int fabric_edges = 0;
  // Edges after the rise of rst_n that still sample the outputs held: one fewer while the core
  // synchronizer's first stage resolves early (below)
  int core_held_edges = SYNC_EDGES;
  int core_checked = 0;
  int fabric_checked = 0;
  bit core_window = 0;
  bit fabric_window = 0;

  task automatic close_core_window();
    if (core_window && core_checked < WINDOW_CYCLES)
      fail($sformatf("core window closed after %0d of %0d clk cycles", core_checked, WINDOW_CYCLES));
    core_window = 0;
  endtask

  task automatic close_fabric_window();
    if (fabric_window && fabric_checked < WINDOW_CYCLES)
      fail($sformatf("fabric window closed after %0d of %0d hclk cycles", fabric_checked, WINDOW_CYCLES));
    fabric_window = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_edges = 0;
    end else if (core_edges < SYNC_EDGES + SETTLE_CYCLES) begin
      core_edges++;
    end

    if (core_edges <= core_held_edges && rst_n !== 1'bx) begin
      check_core_held("clk edge before the release");
    end
    if (core_edges == SYNC_EDGES + SETTLE_CYCLES) begin
      if (!core_window) begin
        core_window = 1;
        core_checked = 0;
      end
      check_controls(0);
      check_payloads();
      core_checked++;
    end
  end

  always @(negedge clk) begin
    if (core_window) check_controls(0);
  end

  // Check the handshake gates against the core's own synchronized reset
  int gated_checked = 0;

  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b0) begin
      gated_checked++;
      if ({ret_ready, disp_valid, setup_valid, axi_arvalid, axi_rready} !== 5'b0)
        fail($sformatf("ret_ready %b disp_valid %b setup_valid %b axi_arvalid %b axi_rready %b, %s",
                       ret_ready, disp_valid, setup_valid, axi_arvalid, axi_rready,
                       "not all low at a clk edge while the core is in reset"));
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_edges = 0;
    end else if (fabric_edges < SYNC_EDGES + SETTLE_CYCLES) begin
      fabric_edges++;
    end

    if (fabric_edges <= SYNC_EDGES && hresetn !== 1'bx) begin
      check_fabric_held("hclk edge before the release");
    end
    if (fabric_edges == SYNC_EDGES + SETTLE_CYCLES) begin
      if (!fabric_window) begin
        fabric_window = 1;
        fabric_checked = 0;
      end
      check_controls(1);
      fabric_checked++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_window) check_controls(1);
  end

  // Check the held outputs just after each assertion, before any edge
  always @(negedge rst_n) begin
    close_core_window();
    #(0.05);
    check_core_held("just after rst_n fell");
  end

  always @(negedge hresetn) begin
    close_fabric_window();
    #(0.05);
    check_fabric_held("just after hresetn fell");
  end

  task automatic wait_windows();
    int limit;
    limit = 0;
    while (!(core_window && core_checked >= WINDOW_CYCLES && fabric_window && fabric_checked >= WINDOW_CYCLES)) begin
      @(posedge clk);
      if (++limit > WAIT_LIMIT) begin
        fail("windows never reached their length");
        return;
      end
    end
  endtask

  // Classify every output of the top from the port list of the compiled design

  task automatic check_port_list();
    string path;
    string line;
    string direction;
    string name;
    int file;
    int width;
    int outputs;
    bit found;
    bit seen_control [CONTROLS];
    bit seen_payload [PAYLOADS];

    if (!$value$plusargs("ports=%s", path)) begin
      fail("no +ports= port list given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the port list %s", path));
      return;
    end

    outputs = 0;
    for (int number = 0; number < CONTROLS; number++) seen_control[number] = 0;
    for (int number = 0; number < PAYLOADS; number++) seen_payload[number] = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%s %d %s", direction, width, name) != 3 || direction != "output") continue;
      outputs++;
      found = 0;
      for (int number = 0; number < CONTROLS; number++) begin
        if (name == control_name[number]) begin
          found = 1;
          seen_control[number] = 1;
          if (width != control_width[number])
            fail($sformatf("control %s has %0d bits, the testbench checks %0d", name, width, control_width[number]));
        end
      end
      for (int number = 0; number < PAYLOADS; number++) begin
        if (name == payload_name[number]) begin
          found = 1;
          seen_payload[number] = 1;
        end
      end
      if (!found) fail($sformatf("output %s (%0d bits) is in neither the control nor the data list", name, width));
    end
    $fclose(file);

    if (outputs == 0) fail($sformatf("no outputs in the port list %s", path));
    for (int number = 0; number < CONTROLS; number++)
      if (!seen_control[number]) fail($sformatf("control %s is not an output of the top", control_name[number]));
    for (int number = 0; number < PAYLOADS; number++)
      if (!seen_payload[number]) fail($sformatf("data output %s is not an output of the top", payload_name[number]));
    $display("ports: %0d outputs, %0d control and %0d data", outputs, CONTROLS, PAYLOADS);
  endtask

  // AHB-Lite master

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  // Drive each phase just after the edge, with X on every field the bus leaves undefined
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    read_data = 'x;
    error = 0;
    aborted = 0;

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = WORD;
    waits = 0;
    do begin
      @(posedge hclk or negedge hresetn);
      if (hresetn !== 1'b1) begin
        ahb_idle();
        aborted = 1;
        return;
      end
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at %h never ends", address));
        ahb_idle();
        return;
      end
    end while (ahb_hreadyout !== 1'b1);

    #(DRIVE_DELAY_NS);
    ahb_idle();
    if (write) ahb_hwdata = write_data;
    waits = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (hresetn !== 1'b1) begin
        aborted = 1;
        ahb_hwdata = 'x;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %h never completes", address));
        ahb_hwdata = 'x;
        return;
      end
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (!write && !error) expect_known("ahb_hrdata", read_data, 32);
    #(DRIVE_DELAY_NS) ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) fail($sformatf("AHB write of %h to %h: error %b aborted %b", data, address, error, aborted));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, '0, data, error, aborted);
    if (error || aborted) fail($sformatf("AHB read of %h: error %b aborted %b", address, error, aborted));
  endtask

  // Walks

  task automatic load_list();
    logic [127:0] record;
    for (int word = 0; word < 256; word++) u_l2.memory[word] = '0;

    // Draw A, 16-bit indices of a strip written as a list
    record = '0;
    record[39:0] = DRAW_A_BASE;
    record[71:48] = 24'(DRAW_A_COUNT);
    record[127:96] = 32'h0000_00A0;
    u_l2.memory[LIST_BASE[11:4]] = record;
    for (int number = 0; number < DRAW_A_COUNT; number++) begin
      u_l2.memory[DRAW_A_BASE[11:4] + number / 8][16*(number % 8) +: 16] = 16'(number / 3 + number % 3);
    end

    // Draw B, 32-bit indices with reuse across triangles, tile end and list end
    record = '0;
    record[39:0] = DRAW_B_BASE;
    record[71:48] = 24'(DRAW_B_COUNT);
    record[72] = 1'b1;
    record[73] = 1'b1;
    record[74] = 1'b1;
    record[127:96] = 32'h0000_00B1;
    u_l2.memory[LIST_BASE[11:4] + 1] = record;
    for (int number = 0; number < DRAW_B_COUNT; number++) begin
      u_l2.memory[DRAW_B_BASE[11:4] + number / 4][32*(number % 4) +: 32] =
        32'(100 + ((number / 3) * 5 + (number % 3) * 7) % 37);
    end
  endtask

  int packet_base = 0;

  task automatic start_walk();
    u_setup.beats = 0;
    packet_base = u_shader.packets;
    ahb_write(REG_LIST_BASE_LO, LIST_BASE[31:0]);
    ahb_write(REG_LIST_BASE_HI, {24'd0, LIST_BASE[39:32]});
    ahb_write(REG_CTRL, 32'h1);
    $display("%s: walk started at %0.3f ns", phase, $realtime);
  endtask

  task automatic wait_beats(input int beats);
    int limit;
    limit = 0;
    while (u_setup.beats < beats) begin
      @(posedge clk);
      if (++limit > WAIT_LIMIT) begin
        fail($sformatf("stuck at %0d of %0d setup beats", u_setup.beats, beats));
        return;
      end
    end
  endtask

  task automatic finish_walk();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (40) @(posedge hclk);
      ahb_read(REG_STATUS, status);
      if (++polls > WAIT_LIMIT / 100) begin
        fail($sformatf("walk not done, STATUS %h after %0d setup beats", status, u_setup.beats));
        return;
      end
    end while (status[1:0] !== 2'b10);
    if (u_setup.beats != 3 * TRIANGLES)
      fail($sformatf("walk done with %0d of %0d setup beats", u_setup.beats, 3 * TRIANGLES));
    $display("%s: walk done at %0.3f ns, %0d setup beats, %0d packets", phase, $realtime, u_setup.beats,
             u_shader.packets - packet_base);
  endtask

  // Wait for a handshake in progress, then move between edges
  task automatic wait_for_handshake();
    int limit;
    limit = 0;
    do begin
      @(posedge clk);
      if (++limit > WAIT_LIMIT) begin
        fail("no handshake in progress");
        return;
      end
    end while (!(disp_valid === 1'b1 || setup_valid === 1'b1 || axi_arvalid === 1'b1 || ret_valid === 1'b1));
    #(0.4 * (CLK_HIGH_NS + CLK_LOW_NS));
  endtask

  // Early synchronizer resolution

  // Force the first stage to 1 from the rst_n rise until just after the next clk edge, so the
  // synchronizer releases on the first edge instead of the second. This stands in for a first stage
  // that resolves to 1 one edge early when rst_n rises inside its recovery window, which Icarus
  // cannot produce. Two synchronizers of rst_n then release a cycle apart.
  bit early_resolution = 1;

  always @(negedge rst_n) core_held_edges = SYNC_EDGES;

  always @(posedge rst_n) begin
    if (rst_n === 1'b1 && early_resolution) begin
      if (`EARLY_SYNC_NAME == "u_core_reset") core_held_edges = SYNC_EDGES - 1;
      force dut.`EARLY_SYNC.stage = 1'b1;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      release dut.`EARLY_SYNC.stage;
      if (dut.`EARLY_SYNC.rst_n_out !== 1'b1)
        fail($sformatf("%s did not release on the first clk edge after rst_n rose", `EARLY_SYNC_NAME));
      else
        $display("%s: %s released one clk edge early at %0.3f ns", phase, `EARLY_SYNC_NAME, $realtime);
    end
  end

  // Phases

  // Assert both resets together and release them just after an hclk edge
  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(30.0);
    @(posedge hclk);
    #(0.8);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic power_on();
    phase = "phase 1, power-on";
    #(0.3);
    reset_both();
    $display("%s: both resets released at %0.3f ns", phase, $realtime);
    wait_windows();
    $display("%s: %0d clk and %0d hclk cycles checked", phase, core_checked, fabric_checked);
  endtask

  task automatic core_reset_alone();
    logic [31:0] data;
    bit error;
    bit aborted;
    int beats;

    phase = "phase 2, rst_n alone";
    start_walk();
    wait_beats(24);

    // Reset the core while a register read waits at the bridge
    fork
      begin
        ahb_access(1'b0, REG_HITS, '0, data, error, aborted);
        if (aborted) $display("%s: AHB read across rst_n aborted", phase);
        else $display("%s: AHB read across rst_n ends with %s", phase, error ? "ERROR" : "OKAY");
      end
      begin
        repeat (2) @(posedge hclk);
        wait_for_handshake();
        beats = u_setup.beats;
        rst_n = 1'b0;
        $display("%s: rst_n asserted at %0.3f ns after %0d setup beats", phase, $realtime, beats);
      end
    join

    // Access a register while the core is in reset
    ahb_access(1'b0, REG_ID, '0, data, error, aborted);
    $display("%s: AHB read in core reset ends with %s", phase, error ? "ERROR" : "OKAY");
    repeat (20) @(posedge clk);
    #(0.45 * (CLK_HIGH_NS + CLK_LOW_NS));
    rst_n = 1'b1;
    $display("%s: rst_n released at %0.3f ns", phase, $realtime);

    wait_windows();
    ahb_read(REG_STATUS, data);
    $display("%s: %0d clk and %0d hclk cycles checked, STATUS %h", phase, core_checked, fabric_checked, data);
  endtask

  task automatic fabric_reset_alone();
    logic [31:0] data;
    bit error;
    bit aborted;
    int beats;

    phase = "phase 3, hresetn alone";
    start_walk();
    wait_beats(30);

    // Reset the fabric while a register read waits at the bridge
    fork
      begin
        ahb_access(1'b0, REG_HITS, '0, data, error, aborted);
        if (aborted) $display("%s: AHB read across hresetn aborted", phase);
        else $display("%s: AHB read across hresetn completed", phase);
      end
      begin
        repeat (3) @(posedge hclk);
        #(0.9) hresetn = 1'b0;
        $display("%s: hresetn asserted at %0.3f ns", phase, $realtime);
      end
    join

    beats = u_setup.beats;
    repeat (12) @(posedge hclk);
    #(1.1) hresetn = 1'b1;
    $display("%s: hresetn released at %0.3f ns, %0d setup beats taken meanwhile", phase, $realtime,
             u_setup.beats - beats);

    wait_windows();
    ahb_read(REG_ID, data);
    $display("%s: %0d clk and %0d hclk cycles checked, ID %h", phase, core_checked, fabric_checked, data);
    finish_walk();
  endtask

  task automatic both_resets();
    logic [31:0] data;
    bit error;
    bit aborted;

    phase = "phase 4, both resets";
    start_walk();
    wait_beats(60);

    // Assert both together while a register read waits at the bridge
    fork
      begin
        ahb_access(1'b0, REG_STATUS, '0, data, error, aborted);
        if (aborted) $display("%s: AHB read across hresetn aborted", phase);
        else $display("%s: AHB read across hresetn completed", phase);
      end
      begin
        repeat (2) @(posedge hclk);
        wait_for_handshake();
        rst_n = 1'b0;
        hresetn = 1'b0;
        $display("%s: both resets asserted at %0.3f ns after %0d setup beats", phase, $realtime, u_setup.beats);
      end
    join

    // Release rst_n first and hresetn a little later, and let the synchronizers resolve normally
    #(25.0);
    early_resolution = 0;
    rst_n = 1'b1;
    #(4.3);
    hresetn = 1'b1;
    $display("%s: rst_n and hresetn released by %0.3f ns", phase, $realtime);

    wait_windows();
    $display("%s: %0d clk and %0d hclk cycles checked", phase, core_checked, fabric_checked);

    // Walk the whole list once more
    start_walk();
    finish_walk();
    ahb_read(REG_TRIANGLES, data);
    $display("%s: TRIANGLES reads %0d", phase, data);
  endtask

  // Split of rst_n across an hclk edge

  // Each case starts a whole number of common periods of clk and hclk (2,500 and 1,111 cycles) after
  // the first, so that both clocks stand at the same phase in every case
  localparam real CASE_PERIOD_NS = 2777.5;
  localparam real SPLIT_NS = 0.003;
  localparam int SPLIT_FLOPS = 6;
  localparam int RISE_WAIT_CYCLES = 40;
  localparam int ID_READ_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4752_0006;

  localparam logic [SPLIT_FLOPS-1:0] RESPONSE_MASK = 6'h08;
  localparam logic [SPLIT_FLOPS-1:0] REQUEST_MASK = 6'h20;

  string split_flop_name [SPLIT_FLOPS] = '{"state[0]", "state[1]", "state[2]", "hresp_q", "hreadyout_q",
                                           "bridge_request"};

  function automatic logic [SPLIT_FLOPS-1:0] split_flops();
    return {dut.u_ahb.bridge_request, dut.u_ahb.hreadyout_q, dut.u_ahb.hresp_q, dut.u_ahb.state};
  endfunction

  // Write the state bit by bit, because Icarus refuses a plain vector assigned to the enum
  task automatic deposit_split_flops(input logic [SPLIT_FLOPS-1:0] value);
    dut.u_ahb.state[0] = value[0];
    dut.u_ahb.state[1] = value[1];
    dut.u_ahb.state[2] = value[2];
    dut.u_ahb.hresp_q = value[3];
    dut.u_ahb.hreadyout_q = value[4];
    dut.u_ahb.bridge_request = value[5];
  endtask

  function automatic string split_flop_list(input logic [SPLIT_FLOPS-1:0] mask);
    string names;
    names = "";
    for (int number = 0; number < SPLIT_FLOPS; number++)
      if (mask[number]) names = {names, " ", split_flop_name[number]};
    if (names == "") return "none";
    return names.substr(1, names.len() - 1);
  endfunction

  function automatic string response(input logic [31:0] data, input bit error, input bit aborted);
    if (aborted) return "aborted";
    if (error) return "ERROR";
    return $sformatf("OKAY %h", data);
  endfunction

  // Start a case from a full reset at start_ns and wait until both windows are open
  task automatic start_case(input string name, input real start_ns);
    if ($realtime > start_ns) fail($sformatf("%s: the last case ran past this one's start", name));
    #(start_ns + 0.3 - $realtime);
    reset_both();
    wait_windows();
  endtask

  // Assert rst_n with the read still waiting and its acknowledge not yet back
  task automatic split_fall();
    if (ahb_hreadyout !== 1'b0 || dut.u_ahb.bridge_acknowledge !== 1'b0)
      fail($sformatf("ahb_hreadyout %b bridge_acknowledge %b as rst_n falls, the read must still wait",
                     ahb_hreadyout, dut.u_ahb.bridge_acknowledge));
    rst_n = 1'b0;
  endtask

  // Run one case from a full reset at start_ns. A STATUS read is cut by rst_n, which falls SPLIT_NS after
  // or before the hclk edge E that follows the rise of the read's request. Just after E the flops are
  // returned in at_edge, and those in mask take their value from after_value.
  task automatic split_case(input string name, input real start_ns, input bit fall_after,
                            input logic [SPLIT_FLOPS-1:0] mask, input logic [SPLIT_FLOPS-1:0] after_value,
                            output logic [SPLIT_FLOPS-1:0] at_edge);
    logic [31:0] cut_data;
    logic [31:0] data;
    bit cut_error;
    bit cut_aborted;
    bit error;
    bit aborted;
    real edge_ns;
    real read_ns;
    int limit;
    int cycles;
    int errors_before;
    string outcome;
    string verdict;

    errors_before = errors;
    start_case(name, start_ns);
    ahb_read(REG_ID, data);

    // Cut a STATUS read at E
    at_edge = 'x;
    fork
      ahb_access(1'b0, REG_STATUS, '0, cut_data, cut_error, cut_aborted);
      begin
        limit = 0;
        do begin
          @(posedge hclk);
          edge_ns = $realtime;
          #(0.1);
        end while (dut.u_ahb.bridge_request !== 1'b1 && ++limit < AHB_WAIT_LIMIT);
        edge_ns += 2.0 * HCLK_HALF_NS;
        if (!fall_after) begin
          #(edge_ns - SPLIT_NS - $realtime);
          split_fall();
        end
        #(edge_ns + 0.001 - $realtime);
        at_edge = split_flops();
        if (mask != '0) deposit_split_flops((at_edge & ~mask) | (after_value & mask));
        if (fall_after) begin
          #(edge_ns + SPLIT_NS - $realtime);
          split_fall();
        end
      end
    join
    if (cut_aborted || !cut_error)
      fail($sformatf("%s: STATUS read cut by rst_n ends %s", name, response(cut_data, cut_error, cut_aborted)));

    // Release rst_n and read ID once the window after the rise has passed
    repeat (20) @(posedge clk);
    #(0.45 * (CLK_HIGH_NS + CLK_LOW_NS));
    rst_n = 1'b1;
    repeat (RISE_WAIT_CYCLES) @(posedge hclk);
    read_ns = $realtime;
    ahb_access(1'b0, REG_ID, '0, data, error, aborted);
    cycles = int'(($realtime - read_ns) / (2.0 * HCLK_HALF_NS));
    outcome = response(data, error, aborted);
    if (cycles > ID_READ_LIMIT) outcome = "still waiting";
    if (aborted || error || data !== ID_VALUE || cycles > ID_READ_LIMIT)
      fail($sformatf("%s: ID read after rst_n rose %s after %0d hclk cycles", name, outcome, cycles));

    verdict = errors == errors_before ? "" : ", missed";
    $display("%s: %s: flops at E %b, STATUS read %s, ID read %s after %0d hclk cycles%s", phase, name, at_edge,
             response(cut_data, cut_error, cut_aborted), outcome, cycles, verdict);
    wait_windows();
  endtask

  task automatic split_resets();
    logic [SPLIT_FLOPS-1:0] after_value;
    logic [SPLIT_FLOPS-1:0] before_value;
    logic [SPLIT_FLOPS-1:0] at_edge;
    logic [SPLIT_FLOPS-1:0] differ;
    logic [SPLIT_FLOPS-1:0] mask;
    real origin_ns;
    int errors_before;
    int cases;
    int misses;

    phase = "phase 5, rst_n split at an hclk edge";
    early_resolution = 0;
    @(posedge hclk);
    origin_ns = $realtime;
    $display("%s: flops shown as bridge_request hreadyout_q hresp_q state[2:0], one case every %0.1f ns", phase,
             CASE_PERIOD_NS);

    // Capture the flops with rst_n falling just after E, then just before it
    split_case("rst_n after E", origin_ns + CASE_PERIOD_NS, 1, '0, '0, after_value);
    split_case("rst_n before E", origin_ns + 2.0 * CASE_PERIOD_NS, 0, '0, '0, before_value);
    $display("%s: flops differ in %s", phase, split_flop_list(after_value ^ before_value));

    // Give the flops each mix of the two views. A masked flop whose views agree keeps its value, so only
    // masks within the differing flops are run, together with the request alone and the response alone,
    // the two mixes that leave the request high after ERROR or end the read OKAY.
    differ = after_value ^ before_value;
    cases = 2;
    misses = 0;
    for (int number = 1; number < 2 ** SPLIT_FLOPS; number++) begin
      mask = SPLIT_FLOPS'(number);
      if ((mask & ~differ) != '0 && mask != REQUEST_MASK && mask != RESPONSE_MASK) continue;
      errors_before = errors;
      cases++;
      split_case($sformatf("rst_n before E, mask %02h (%s)", mask, split_flop_list(mask)),
                 origin_ns + real'(cases) * CASE_PERIOD_NS, 0, mask, after_value, at_edge);
      if (at_edge !== before_value)
        fail($sformatf("mask %02h: flops at E %b, %b in the case without a mask", mask, at_edge, before_value));
      if (errors != errors_before) misses++;
    end
    $display("%s: %0d masks run, %0d missed", phase, cases - 2, misses);
  endtask

  // Split of hresetn across the data edge of a write

  localparam logic [31:0] BASE_OLD = 32'hAAAA_AAA0;
  localparam logic [31:0] BASE_NEW = 32'h5555_5550;

  // Run one case from a full reset at start_ns. LIST_BASE_LO holds BASE_OLD, and a write of BASE_NEW has its
  // address phase sampled at edge E. hresetn falls SPLIT_NS after or before E+split_edges, and the master,
  // which the same signal resets, drives ahb_hwdata to 0 at once. Just after that edge bridge_request is
  // returned in at_edge, and with deposit set it takes request_value.
  task automatic write_split_case(input string name, input real start_ns, input int split_edges, input bit fall_after,
                                  input bit deposit, input logic request_value, output logic at_edge);
    logic [31:0] data;
    real edge_ns;
    int errors_before;
    string verdict;

    errors_before = errors;
    start_case(name, start_ns);
    ahb_write(REG_LIST_BASE_LO, BASE_OLD);

    // Drive the write by hand, so that the fall is placed against the edge that ends its first data cycle
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_LIST_BASE_LO;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) fail($sformatf("%s: the address phase was not taken at E", name));
    edge_ns = $realtime + 2.0 * HCLK_HALF_NS * split_edges;
    #(DRIVE_DELAY_NS);
    ahb_idle();
    ahb_hwdata = BASE_NEW;

    // Reset the fabric and the master next to the split edge, and give the request the chosen sample
    if (!fall_after) begin
      #(edge_ns - SPLIT_NS - $realtime);
      hresetn = 1'b0;
      ahb_hwdata = '0;
    end
    #(edge_ns + 0.001 - $realtime);
    at_edge = dut.u_ahb.bridge_request;
    if (deposit) dut.u_ahb.bridge_request = request_value;
    if (fall_after) begin
      #(edge_ns + SPLIT_NS - $realtime);
      hresetn = 1'b0;
      ahb_hwdata = '0;
    end

    // Release the fabric and read the register back
    repeat (12) @(posedge hclk);
    #(0.8);
    hresetn = 1'b1;
    ahb_hwdata = 'x;
    wait_windows();
    ahb_read(REG_LIST_BASE_LO, data);
    if (data !== BASE_NEW && data !== BASE_OLD)
      fail($sformatf("%s: LIST_BASE_LO reads %h after a write of %h over %h", name, data, BASE_NEW, BASE_OLD));

    verdict = errors == errors_before ? "" : ", missed";
    $display("%s: %s: bridge_request at E+%0d %b, LIST_BASE_LO reads %h%s", phase, name, split_edges, at_edge, data,
             verdict);
  endtask

  task automatic split_write();
    logic request_after;
    logic at_edge;
    real origin_ns;
    int cases;

    phase = "phase 6, hresetn split at a write's data edge";
    early_resolution = 0;
    @(posedge hclk);
    origin_ns = $realtime;

    // Split at the edge that captures the data, then at the next one, where the request can rise
    for (int split_edges = 1; split_edges <= 2; split_edges++) begin
      cases = 3 * (split_edges - 1);

      // Capture the request with hresetn falling just after the edge, then just before it
      write_split_case($sformatf("hresetn after E+%0d", split_edges), origin_ns + real'(cases + 1) * CASE_PERIOD_NS,
                       split_edges, 1, 0, 1'b0, request_after);
      write_split_case($sformatf("hresetn before E+%0d", split_edges), origin_ns + real'(cases + 2) * CASE_PERIOD_NS,
                       split_edges, 0, 0, 1'b0, at_edge);

      // Let the request alone take the sample from after the fall, as a request flop that resolves the other way
      write_split_case($sformatf("hresetn before E+%0d, bridge_request %b", split_edges, request_after),
                       origin_ns + real'(cases + 3) * CASE_PERIOD_NS, split_edges, 0, 1, request_after, at_edge);
    end
  endtask

  // Run

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("time-out at %0.0f ns", TIME_LIMIT_NS));
    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("RESET PASS");
      $finish_and_return(0);
    end
    $display("%0d failures in %s", errors, phase);
    $display("RESET FAIL");
    $finish_and_return(1);
  endtask

  // Stop at the end of the first phase that fails, since later phases only add echoes
  initial begin
    check_port_list();
    if (errors != 0) finish();
    load_list();
    power_on();
    if (errors != 0) finish();
    core_reset_alone();
    if (errors != 0) finish();
    fabric_reset_alone();
    if (errors != 0) finish();
    both_resets();
    if (errors != 0) finish();
    split_resets();
    if (errors != 0) finish();
    split_write();
    if (errors != 0) finish();

    phase = "end";
    wait_windows();
    close_core_window();
    close_fabric_window();
    $display("traffic: %0d L2 reads, %0d dispatch packets and %0d return beats in all", u_l2.reads,
             u_shader.packets, u_shader.returns);
    $display("gates: %0d clk edges checked with core_rst_n low", gated_checked);
    if (gated_checked == 0) fail("no clk edge seen with core_rst_n low");
    finish();
  end

endmodule
