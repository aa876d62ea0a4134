// Registers, counters and bridge clk half

module register_file #(
  parameter int TAG_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_request,
  input  logic [11:2] bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,

  output logic        walk_start,
  output logic [39:4] list_base,
  input  logic        walk_done,

  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_batch,
  input  logic        count_dispatch,
  input  logic        count_triangle,
  input  logic        count_return_error,
  input  logic [2:0]  count_index,
  input  logic        count_skip,
  input  logic [1:0]  count_trim,
  input  logic        count_axi_error
);

  localparam int COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h4752_0000 + 32'(TAG_SLOTS);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_BASE_LO = 10'h004;
  localparam logic [9:0] ADDRESS_BASE_HI = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTER = 10'h008;

  // Synchronize the request
  logic request_sync;

  bit_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_request),
    .q(request_sync)
  );

  // Ignore the synchronizer until its reset value has been flushed, so that
  // a request still high from before the reset is never taken for a new one.
  logic [1:0] settle_count;
  logic       settled;
  logic       armed;
  logic       serve;

  assign settled = settle_count == 2'd3;
  assign serve = settled & armed & request_sync & !bridge_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      armed <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end

      if (serve) begin
        armed <= 1'b0;
      end else if (settled && !request_sync) begin
        armed <= 1'b1;
      end

      if (serve) begin
        bridge_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

  // Decode the access
  logic [9:0] word;
  logic       write_access;
  logic       write_ctrl;
  logic       write_base_lo;
  logic       write_base_hi;

  assign word = bridge_address[11:2];
  assign write_access = serve & bridge_write;
  assign write_ctrl = write_access & (word == ADDRESS_CTRL);
  assign write_base_lo = write_access & (word == ADDRESS_BASE_LO);
  assign write_base_hi = write_access & (word == ADDRESS_BASE_HI);

  // Control and status
  logic busy;
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      list_base <= 36'd0;
    end else begin
      walk_start <= write_ctrl & bridge_write_data[0] & !busy;

      if (write_ctrl && bridge_write_data[0] && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (walk_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (write_base_lo) begin
        list_base[31:4] <= bridge_write_data[31:4];
      end

      if (write_base_hi) begin
        list_base[39:32] <= bridge_write_data[7:0];
      end
    end
  end

  // Event counters, a bus write wins over an increment
  logic [31:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS];

  assign increment[0] = count_index;
  assign increment[1] = {2'b00, count_hit};
  assign increment[2] = {2'b00, count_miss};
  assign increment[3] = {2'b00, count_batch};
  assign increment[4] = {2'b00, count_dispatch};
  assign increment[5] = {2'b00, count_triangle};
  assign increment[6] = {2'b00, count_skip};
  assign increment[7] = {1'b0, count_trim};
  assign increment[8] = {2'b00, count_return_error};
  assign increment[9] = {2'b00, count_axi_error};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic write_counter;

    assign write_counter = write_access & (word == ADDRESS_COUNTER + 10'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (write_counter) begin
        counter[i] <= bridge_write_data;
      end else begin
        counter[i] <= counter[i] + {29'd0, increment[i]};
      end
    end
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {30'd0, done, busy};
      ADDRESS_BASE_LO: read_value = {list_base[31:4], 4'd0};
      ADDRESS_BASE_HI: read_value = {24'd0, list_base[39:32]};
      default: begin
        if (word >= ADDRESS_COUNTER && word < ADDRESS_COUNTER + 10'(COUNTERS)) begin
          read_value = counter[4'(word - ADDRESS_COUNTER)];
        end
      end
    endcase
  end

  // Hold read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (serve) begin
      bridge_read_data <= read_value;
    end
  end

endmodule
