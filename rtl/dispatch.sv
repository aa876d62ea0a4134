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

  // Beat generator
  logic [2:0] beat;
  logic [2:0] last_beat;
  logic       generate_beat;
  logic [4:0] packet_count;
  logic [1:0] packet_core;

  // Two-beat output queue. Its write side sees only flops, so disp_ready reaches only
  // the read side and the core counts.
  logic [127:0] entry_data [2];
  logic [1:0]   entry_core [2];
  logic [3:0]   entry_bank [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_header;
  logic [1:0]   entry_count;
  logic         entry_write;
  logic         entry_read;
  logic         taken;

  // Shader core load
  logic [3:0] held [4];
  logic [1:0] core_of_region [8];
  logic [1:0] chosen_core;
  logic [3:0] fewest;

  assign last_beat = 3'(({1'b0, head.count} + 6'd3) >> 2);
  assign generate_beat = queue_valid & (entry_count != 2'd2);
  assign taken = disp_valid_q & disp_ready;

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
      read_group <= 2'd0;
    end else begin
      if (batch_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (generate_beat) begin
        if (beat == last_beat) begin
          beat <= 3'd0;
          read_group <= 2'd0;
          read_pointer <= read_pointer + 4'd1;
        end else begin
          beat <= beat + 3'd1;
          read_group <= beat[1:0];
        end
      end
    end
  end

  // Keep the packet's bank, count and core from its header, so index beats read the tag from flops
  always_ff @(posedge clk) begin
    if (generate_beat && beat == 3'd0) begin
      read_bank <= head.bank;
      packet_count <= head.count;
      packet_core <= chosen_core;
    end
  end

  // Format the beat into the free entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (generate_beat && entry_write == 1'(entry)) begin
        entry_last[entry] <= beat == last_beat;
        entry_header[entry] <= beat == 3'd0;
        if (beat == 3'd0) begin
          entry_data[entry] <= {64'd0, head.draw_id, 15'd0, head.count, head.slot, head.number};
          entry_core[entry] <= chosen_core;
          entry_bank[entry] <= head.bank;
        end else begin
          entry_core[entry] <= packet_core;
          entry_bank[entry] <= read_bank;
          for (int lane = 0; lane < 4; lane++) begin
            if ({1'b0, read_group, 2'(lane)} < packet_count) begin
              entry_data[entry][32*lane +: 32] <= read_indices[32*lane +: 32];
            end else begin
              entry_data[entry][32*lane +: 32] <= 32'd0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      disp_valid_q <= 1'b0;
    end else begin
      entry_count <= entry_count + 2'(generate_beat) - 2'(taken);
      disp_valid_q <= (entry_count + 2'(generate_beat) - 2'(taken)) != 2'd0;
      if (generate_beat) begin
        entry_write <= ~entry_write;
      end
      if (taken) begin
        entry_read <= ~entry_read;
      end
    end
  end

  // Keep a copy of the read pointer for each lane of disp_data, so each copy selects only
  // 32 bits next to the pins. The keep attribute stops synthesis from merging the copies.
  logic [3:0] lane_read;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_read[lane] <= 1'b0;
      end else if (taken) begin
        lane_read[lane] <= ~lane_read[lane];
      end
    end

    assign disp_data[32*lane +: 32] = entry_data[lane_read[lane]][32*lane +: 32];
  end

  assign disp_core = entry_core[entry_read];
  assign disp_last = entry_last[entry_read];

  // Report the header and the last beat as they are taken
  assign header_sent = taken & entry_header[entry_read];
  assign header_slot = disp_data[11:8];
  assign bank_release = taken & disp_last;
  assign release_bank = entry_bank[entry_read];

  // Count batches per core from header to commit, with both outcomes of disp_ready formed ahead
  logic [3:0] held_if_sent [4];
  logic [3:0] held_if_not [4];

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      held_if_not[core] = held[core] - 4'(commit_valid && core_of_region[commit_region] == 2'(core));
      held_if_sent[core] = held_if_not[core] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < 4; core++) begin
        held[core] <= 4'd0;
      end
      count_dispatch <= 1'b0;
    end else begin
      count_dispatch <= header_sent;
      for (int core = 0; core < 4; core++) begin
        held[core] <= (header_sent && disp_core == 2'(core)) ? held_if_sent[core] : held_if_not[core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_beat && beat == 3'd0) begin
      core_of_region[head.region] <= chosen_core;
    end
  end

  assign idle = ~queue_valid & (entry_count == 2'd0);

  // Regions bound the batches in flight, so the queue never overflows
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(batch_push && write_pointer == {~read_pointer[3], read_pointer[2:0]}));
    end
  end

endmodule
