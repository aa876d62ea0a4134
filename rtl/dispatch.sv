// Batch dispatch

module dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         batch_push,
  input  logic [7:0]   push_number,
  input  logic [3:0]   push_slot,
  input  logic [4:0]   push_count,
  input  logic [31:0]  push_draw_id,
  input  logic [3:0]   push_bank,
  input  logic [2:0]   push_region,

  output logic [3:0]   read_bank,
  output logic [1:0]   read_group,
  input  logic [127:0] read_indices,

  input  logic         commit_valid,
  input  logic [2:0]   commit_region,

  output logic         header_sent,
  output logic [3:0]   header_slot,
  output logic [4:0]   header_count,
  output logic         bank_release,
  output logic [3:0]   release_bank,

  output logic         disp_valid_q,
  input  logic         disp_ready,
  output logic [127:0] disp_data,
  output logic [1:0]   disp_core,
  output logic         disp_last,

  output logic         count_dispatch,
  output logic         idle
);

  typedef struct packed {
    logic [7:0]  number;
    logic [3:0]  slot;
    logic [4:0]  count;
    logic [31:0] draw_id;
    logic [3:0]  bank;
    logic [2:0]  region;
  } batch_t;

  // Built batches waiting to be sent
  batch_t     queue [8];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       queue_valid;
  batch_t     head;

  assign queue_valid = write_pointer != read_pointer;
  assign head = queue[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (batch_push) begin
      queue[write_pointer[2:0]] <= {push_number, push_slot, push_count, push_draw_id, push_bank, push_region};
    end
  end

  // Packet in the output register
  logic [2:0] beat;
  logic [2:0] last_beat;
  logic       load;
  logic       send;
  logic       beat_is_header;
  logic [3:0] packet_slot;
  logic [4:0] packet_count;
  logic [3:0] packet_bank;

  // Shader core load
  logic [3:0] held [4];
  logic [1:0] core_of_region [8];
  logic [1:0] chosen_core;
  logic [3:0] fewest;

  assign last_beat = 3'(({1'b0, head.count} + 6'd3) >> 2);
  assign load = ~disp_valid_q | disp_ready;
  assign send = load & queue_valid;
  assign read_bank = head.bank;
  assign read_group = 2'(beat - 3'd1);

  // Choose the core that holds the fewest batches, lowest number first
  always_comb begin
    chosen_core = 2'd0;
    fewest = held[0];
    for (int core = 1; core < 4; core++) begin
      if (held[core] < fewest) begin
        chosen_core = 2'(core);
        fewest = held[core];
      end
    end
  end

  // Step through header and index beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      beat <= 3'd0;
      disp_valid_q <= 1'b0;
      disp_last <= 1'b0;
      disp_core <= 2'd0;
      beat_is_header <= 1'b0;
    end else begin
      if (batch_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        disp_valid_q <= queue_valid;
      end
      if (send) begin
        disp_last <= beat == last_beat;
        beat_is_header <= beat == 3'd0;
        if (beat == 3'd0) begin
          disp_core <= chosen_core;
        end
        if (beat == last_beat) begin
          beat <= 3'd0;
          read_pointer <= read_pointer + 4'd1;
        end else begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // Format the beat
  always_ff @(posedge clk) begin
    if (send && beat == 3'd0) begin
      disp_data <= {64'd0, head.draw_id, 15'd0, head.count, head.slot, head.number};
      packet_slot <= head.slot;
      packet_count <= head.count;
      packet_bank <= head.bank;
    end else if (send) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ({1'b0, read_group, 2'(lane)} < head.count) begin
          disp_data[32*lane +: 32] <= read_indices[32*lane +: 32];
        end else begin
          disp_data[32*lane +: 32] <= 32'd0;
        end
      end
    end
  end

  // Report the header and the last beat as they are taken
  assign header_sent = disp_valid_q & disp_ready & beat_is_header;
  assign header_slot = packet_slot;
  assign header_count = packet_count;
  assign bank_release = disp_valid_q & disp_ready & disp_last;
  assign release_bank = packet_bank;

  // Count batches per core from header to commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < 4; core++) begin
        held[core] <= 4'd0;
      end
      count_dispatch <= 1'b0;
    end else begin
      count_dispatch <= header_sent;
      for (int core = 0; core < 4; core++) begin
        held[core] <= held[core]
                      + 4'(header_sent && disp_core == 2'(core))
                      - 4'(commit_valid && core_of_region[commit_region] == 2'(core));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && beat == 3'd0) begin
      core_of_region[head.region] <= chosen_core;
    end
  end

  assign idle = ~queue_valid & ~disp_valid_q;

  // Regions bound the batches in flight, so the queue never overflows
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(batch_push && write_pointer == {~read_pointer[3], read_pointer[2:0]}));
    end
  end

endmodule
