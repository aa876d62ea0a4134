// Shader cluster model, four cores

module shader_cluster
  import helicon_grf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,
  input  logic [1:0]   disp_core,
  input  logic         disp_last,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [511:0] ret_data,
  output logic [7:0]   ret_handle,
  output logic         ret_beat,
  input  int           setup_accepted,
  output logic         complete_pulse,
  output int           complete_first
);

  localparam int SLOTS = 16;

  // Fault kinds
  localparam int REPEATED = 0;
  localparam int PAST_COUNT = 1;
  localparam int UNUSED_SLOT = 2;
  localparam int BEAT1_FIRST = 3;

  logic [31:0] expected [0:MAX_PACKETS*PACKET_WORDS-1];
  int packets_total;
  int batch_base;
  int slot_base;

  // Run settings
  int ready_percent = 100;
  bit ready_stretch = 0;
  int gap_percent = 0;
  bit burst_mode = 0;
  int fault_budget [4] = '{0, 0, 0, 0};
  bit first_cycle_beat = 0;
  int early_slot = -1;
  int hold_at = -1;

  // Results
  int packets_received;
  int headers_received;
  int faults_sent;
  int errors = 0;

  // Batches held, one per ring slot
  bit          held [SLOTS];
  bit          received [SLOTS];
  logic [31:0] draw [SLOTS];
  int          count [SLOTS];
  logic [31:0] index [SLOTS][16];
  logic [15:0] done0 [SLOTS];
  logic [15:0] done1 [SLOTS];
  int          pending [SLOTS];
  longint      order [SLOTS];
  int          first_triangle [SLOTS];
  logic [15:0] seen;

  // Packet in progress
  bit          in_packet;
  int          packet_beat;
  int          packet_slot;
  logic [1:0]  packet_core;

  // Beat on the return port
  bit          beat_fault;
  bit          beat_early;
  int          beat_slot;
  int          beat_entry;

  int          stretch_left;
  bit          stretch_low;
  int          burst_wait;
  int          edges_after_reset;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t cluster: %s", $time, message);
  endtask

  task automatic load(input string name, input int batch_offset, input int slot_offset, input int packets);
    for (int word = 0; word < MAX_PACKETS * PACKET_WORDS; word++) expected[word] = '0;
    $readmemh(case_file(name, "dispatch.hex"), expected);
    packets_total = packets;
    batch_base = batch_offset;
    slot_base = slot_offset;
    packets_received = 0;
    headers_received = 0;
    faults_sent = 0;
  endtask

  function automatic logic [31:0] field(input int packet, input int word);
    return expected[packet * PACKET_WORDS + word];
  endfunction

  function automatic bit busy();
    for (int slot = 0; slot < SLOTS; slot++) if (held[slot]) return 1;
    return 0;
  endfunction

  // Check one dispatch beat against the expected packet
  task automatic take_dispatch();
    int packet;
    int slot;
    int vertices;
    int beats;
    packet = packets_received;
    if (packet >= packets_total) begin
      fail($sformatf("unexpected dispatch beat %h", disp_data));
      return;
    end
    vertices = int'(field(packet, 2));
    beats = (vertices + 3) / 4;

    // Returns start once the whole packet is in, as a core needs its indices to shade
    if (!in_packet) begin
      logic [127:0] header;
      slot = (int'(field(packet, 1)) + slot_base) % SLOTS;
      header = '0;
      header[7:0] = 8'((int'(field(packet, 0)) + batch_base) % 256);
      header[11:8] = 4'(slot);
      header[16:12] = 5'(vertices);
      header[63:32] = field(packet, 3);
      if (disp_data !== header) fail($sformatf("packet %0d header %h, expected %h", packet, disp_data, header));
      if (disp_last) fail($sformatf("packet %0d ends on its header", packet));
      if (held[slot]) fail($sformatf("packet %0d uses slot %0d while its batch is held", packet, slot));
      in_packet = 1;
      headers_received++;
      packet_beat = 0;
      packet_slot = slot;
      packet_core = disp_core;
      held[slot] = 1;
      received[slot] = 0;
      draw[slot] = field(packet, 3);
      count[slot] = vertices;
      done0[slot] = '0;
      done1[slot] = '0;
      pending[slot] = 2 * vertices;
      order[slot] = longint'(packet) + 64'(batch_base) * 4096;
      first_triangle[slot] = int'(field(packet, 4));
      seen[slot] = 1'b1;
      for (int entry = 0; entry < 16; entry++) index[slot][entry] = field(packet, 5 + entry);
      return;
    end

    if (disp_core != packet_core) fail($sformatf("packet %0d changes disp_core", packet));
    for (int lane = 0; lane < 4; lane++) begin
      int entry;
      logic [31:0] value;
      entry = 4 * packet_beat + lane;
      value = entry < vertices ? field(packet, 5 + entry) : 32'h0;
      if (disp_data[32*lane +: 32] !== value)
        fail($sformatf("packet %0d entry %0d index %h, expected %h", packet, entry, disp_data[32*lane +: 32], value));
    end
    if (disp_last != (packet_beat == beats - 1))
      fail($sformatf("packet %0d disp_last %b on index beat %0d of %0d", packet, disp_last, packet_beat, beats));
    packet_beat++;
    if (disp_last || packet_beat >= beats) begin
      received[packet_slot] = 1;
      in_packet = 0;
      packets_received++;
    end
  endtask

  // Pick a random held batch that can return a beat
  function automatic int pick_batch(input bit need_space);
    int choices [SLOTS];
    int number;
    number = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held[slot] && received[slot] && (!need_space || count[slot] < 16)) begin
        choices[number] = slot;
        number++;
      end
    end
    if (number == 0) return -1;
    return choices[$urandom_range(number - 1)];
  endfunction

  function automatic int oldest_batch();
    int best;
    best = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held[slot] && received[slot] && (best < 0 || order[slot] < order[best])) best = slot;
    end
    return best;
  endfunction

  task automatic drive(input int slot, input int entry, input bit beat, input bit fault);
    ret_valid <= 1'b1;
    ret_handle <= {4'(slot), 4'(entry)};
    ret_beat <= beat;
    ret_data <= return_beat(draw[slot], index[slot][entry], beat);
    beat_fault = fault;
    beat_slot = slot;
    beat_entry = entry;
  endtask

  // Send a beat that the unit must drop
  task automatic try_fault(output bit sent);
    int kind;
    int slot;
    int entry;
    sent = 0;
    if (fault_budget[0] + fault_budget[1] + fault_budget[2] + fault_budget[3] == 0) return;
    do kind = $urandom_range(3); while (fault_budget[kind] == 0);
    case (kind)
      REPEATED: begin
        slot = pick_batch(0);
        if (slot < 0 || done0[slot] == '0) return;
        do entry = $urandom_range(count[slot] - 1); while (!done0[slot][entry]);
        drive(slot, entry, 1'b0, 1);
      end
      PAST_COUNT: begin
        slot = pick_batch(1);
        if (slot < 0) return;
        drive(slot, $urandom_range(15, count[slot]), 1'b0, 1);
      end
      UNUSED_SLOT: begin
        if (seen == 16'hFFFF) return;
        do slot = $urandom_range(SLOTS - 1); while (seen[slot]);
        ret_valid <= 1'b1;
        ret_handle <= {4'(slot), 4'($urandom_range(15))};
        ret_beat <= 1'b0;
        ret_data <= {16{32'hBAD0_0000 | 32'(slot)}};
        beat_fault = 1;
      end
      default: begin
        slot = pick_batch(0);
        if (slot < 0 || done0[slot] == 16'hFFFF >> (16 - count[slot])) return;
        do entry = $urandom_range(count[slot] - 1); while (done0[slot][entry]);
        drive(slot, entry, 1'b1, 1);
      end
    endcase
    fault_budget[kind]--;
    sent = 1;
  endtask

  task automatic next_beat();
    int slot;
    int entry;
    bit sent;
    ret_valid <= 1'b0;

    // Offer the beat that the bench asked for, to a slot whose header is held back
    if (early_slot >= 0) begin
      ret_valid <= 1'b1;
      ret_handle <= {4'(early_slot), 4'h0};
      ret_beat <= 1'b0;
      ret_data <= {16{32'hEA51_0000 | 32'(early_slot)}};
      beat_fault = 1;
      beat_early = 1;
      return;
    end

    if (burst_mode) begin
      slot = oldest_batch();
      if (slot < 0) return;
      if (pending[slot] == 1) begin
        // Hold the last beat until older triangles are out and the next batch is here
        bit next_here;
        next_here = packets_received == packets_total;
        for (int other = 0; other < SLOTS; other++) if (other != slot && held[other] && received[other]) next_here = 1;
        burst_wait++;
        if (setup_accepted < 3 * first_triangle[slot] || (!next_here && burst_wait < 200)) return;
      end
      burst_wait = 0;
      entry = 0;
      while (done1[slot][entry]) entry++;
      drive(slot, entry, done0[slot][entry], 0);
      return;
    end

    if ($urandom_range(99) < 32'(gap_percent)) return;
    if ($urandom_range(2) == 0) begin
      try_fault(sent);
      if (sent) return;
    end
    slot = pick_batch(0);
    if (slot < 0) return;
    do entry = $urandom_range(count[slot] - 1); while (done1[slot][entry]);
    drive(slot, entry, done0[slot][entry], 0);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
      ret_valid <= 1'b0;
      ret_handle <= '0;
      ret_beat <= 1'b0;
      ret_data <= '0;
      complete_pulse <= 1'b0;
      complete_first <= 0;
      for (int slot = 0; slot < SLOTS; slot++) held[slot] = 0;
      seen = '0;
      in_packet = 0;
      early_slot = -1;
      hold_at = -1;
      stretch_left = 0;
      stretch_low = 0;
      burst_wait = 0;
      edges_after_reset = 0;
    end else begin
      complete_pulse <= 1'b0;
      if (edges_after_reset < 4) edges_after_reset++;

      // Take dispatch beats
      if (disp_valid && disp_ready) take_dispatch();

      // Retire the return beat
      if (ret_valid && ret_ready) begin
        if (beat_fault) begin
          faults_sent++;
          if (beat_early) early_slot = -1;
        end else if (ret_beat) begin
          done1[beat_slot][beat_entry] = 1'b1;
        end else begin
          done0[beat_slot][beat_entry] = 1'b1;
        end
        if (!beat_fault) begin
          pending[beat_slot]--;
          if (pending[beat_slot] == 0) begin
            held[beat_slot] = 0;
            complete_pulse <= 1'b1;
            complete_first <= first_triangle[beat_slot];
          end
        end
      end

      // Check the beat offered in the first cycle after reset. The unit releases
      // its reset at the second edge after rst_n rises, so ret_ready is due high at the third.
      if (edges_after_reset == 3 && first_cycle_beat) begin
        if (!ret_ready) fail("ret_ready low in the first cycle after reset");
        else first_cycle_beat = 0;
      end

      // Offer the next return beat
      if (!ret_valid || ret_ready) begin
        beat_early = 0;
        if (edges_after_reset == 2 && first_cycle_beat) begin
          ret_valid <= 1'b1;
          ret_handle <= 8'h5A;
          ret_beat <= 1'b0;
          ret_data <= {16{32'hFEED_0000}};
          beat_fault = 1;
        end else begin
          next_beat();
        end
      end

      // Drive disp_ready
      if (ready_stretch) begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? $urandom_range(600, 100) : $urandom_range(300, 50);
        end
        stretch_left--;
      end
      // Hold dispatch back from the end of packet hold_at - 1, so that no header follows it
      disp_ready <= !(ready_stretch && stretch_low) && !(hold_at >= 0 && packets_received >= hold_at)
                    && $urandom_range(99) < 32'(ready_percent);
    end
  end

endmodule
