// Reset testbench partners

`timescale 1ns/1ps

// L2 read slave, in order, fixed latency
module reset_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int LATENCY = 6;
  localparam int DEPTH = 16;

  logic [127:0] memory [256];
  logic [39:0]  request_address [DEPTH];
  longint       request_due [DEPTH];
  int           head;
  int           tail;
  int           count;
  longint       cycle = 0;
  int           reads = 0;

  // Serve the first 4 KiB, and zero above it
  function automatic logic [127:0] word_at(input logic [39:0] address);
    if (address[39:12] != '0) return '0;
    return memory[address[11:4]];
  endfunction

  // Drop every read with rst_n, as the interface reset requires
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= 'x;
      rresp <= 'x;
      rlast <= 'x;
      head <= 0;
      tail <= 0;
      count <= 0;
    end else begin
      int next_head;
      int next_count;
      int waiting;
      next_head = head;
      next_count = count;
      cycle <= cycle + 1;

      // Take a read address
      if (arvalid && arready) begin
        request_address[tail] <= araddr;
        request_due[tail] <= cycle + LATENCY;
        tail <= (tail + 1) % DEPTH;
        next_count++;
        reads++;
      end
      arready <= (cycle % 4) != 3;

      // Retire the beat on the bus
      if (rvalid && rready) begin
        next_head = (head + 1) % DEPTH;
        next_count--;
      end

      // Present the next beat once it is due, with X payload between beats
      waiting = count - ((next_head != head) ? 1 : 0);
      if (!rvalid || rready) begin
        if (waiting > 0 && cycle >= request_due[next_head]) begin
          rvalid <= 1'b1;
          rdata <= word_at(request_address[next_head]);
          rresp <= 2'b00;
          rlast <= 1'b1;
        end else begin
          rvalid <= 1'b0;
          rdata <= 'x;
          rresp <= 'x;
          rlast <= 'x;
        end
      end

      head <= next_head;
      count <= next_count;
    end
  end

endmodule

// Shader cluster, returns every vertex of a packet in entry order
module reset_shader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,
  input  logic         disp_last,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [511:0] ret_data,
  output logic [7:0]   ret_handle,
  output logic         ret_beat
);

  localparam int DEPTH = 1024;

  logic [7:0]  queue_handle [DEPTH];
  logic        queue_beat [DEPTH];
  logic [31:0] queue_value [DEPTH];
  int          head;
  int          tail;

  bit          in_packet;
  int          packet_beat;
  logic [3:0]  packet_slot;
  int          packet_count;
  logic [31:0] packet_draw;
  logic [31:0] packet_index [16];

  longint cycle = 0;
  int packets = 0;
  int returns = 0;

  function automatic logic [511:0] shade(input logic [31:0] value, input logic beat);
    return {16{value ^ {31'd0, beat}}};
  endfunction

  // Queue two beats per vertex once the whole packet is in
  task automatic take_beat();
    if (!in_packet) begin
      in_packet = 1;
      packet_beat = 0;
      packet_slot = disp_data[11:8];
      packet_count = int'(disp_data[16:12]);
      packet_draw = disp_data[63:32];
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        packet_index[(4 * packet_beat + lane) % 16] = disp_data[32*lane +: 32];
      end
      packet_beat++;
    end

    if (disp_last) begin
      for (int entry = 0; entry < packet_count; entry++) begin
        for (int beat = 0; beat < 2; beat++) begin
          queue_handle[tail % DEPTH] = {packet_slot, 4'(entry)};
          queue_beat[tail % DEPTH] = 1'(beat);
          queue_value[tail % DEPTH] = packet_draw ^ (packet_index[entry] * 32'h9E37_79B9);
          tail++;
        end
      end
      in_packet = 0;
      packets++;
    end
  endtask

  // Drop every packet and return with rst_n
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
      ret_valid <= 1'b0;
      ret_data <= 'x;
      ret_handle <= 'x;
      ret_beat <= 'x;
      head = 0;
      tail = 0;
      in_packet = 0;
    end else begin
      cycle <= cycle + 1;

      if (disp_valid && disp_ready) begin
        take_beat();
      end
      disp_ready <= (cycle % 5) != 2;

      // Hold the beat until it is taken, and leave a gap now and then
      if (ret_valid && ret_ready) begin
        head++;
        returns++;
      end
      if (!ret_valid || ret_ready) begin
        if (head != tail && (cycle % 7) != 5) begin
          ret_valid <= 1'b1;
          ret_handle <= queue_handle[head % DEPTH];
          ret_beat <= queue_beat[head % DEPTH];
          ret_data <= shade(queue_value[head % DEPTH], queue_beat[head % DEPTH]);
        end else begin
          ret_valid <= 1'b0;
          ret_data <= 'x;
          ret_handle <= 'x;
          ret_beat <= 'x;
        end
      end
    end
  end

endmodule

// Setup sink with a fixed ready pattern
module reset_setup (
  input  logic clk,
  input  logic rst_n,
  input  logic setup_valid,
  output logic setup_ready
);

  longint cycle = 0;
  int beats = 0;

  // Count beats since the last rst_n
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_ready <= 1'b0;
      beats = 0;
    end else begin
      cycle <= cycle + 1;
      if (setup_valid && setup_ready) begin
        beats++;
      end
      setup_ready <= (cycle % 6) != 4;
    end
  end

endmodule
