// AHB-Lite slave and bridge hclk half

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        bridge_request,
  output logic [11:2] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  // Time after the core reset view rises before registers are served. With the three capture
  // stages and the two synchronizer stages ahead of it, the first request after a release
  // rises at the eighth hclk edge after rst_n rises, when the clk half, clocked at least as
  // fast, has seen the request low. Otherwise it would wait for a low that never comes.
  localparam logic [2:0] CORE_SETTLE = 3'd1;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  state_t state;

  logic hreadyout_q;
  logic hresp_q;

  // Synchronize the acknowledge
  logic acknowledge_sync;

  bit_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(bridge_acknowledge),
    .q(acknowledge_sync)
  );

  // Trust the acknowledge only once the synchronizer holds a real sample
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // Capture every assertion of rst_n at once, whatever its width and whether hclk runs, and
  // release the capture on the third hclk edge after rst_n rises
  logic [2:0] core_capture;

  (* keep *)
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_capture <= 3'b000;
    end else begin
      core_capture <= {core_capture[1:0], 1'b1};
    end
  end

  // Take the capture through a synchronizer that both asserts and releases on hclk edges. Every
  // state decision below reads this view of the core reset, however rst_n falls against hclk; the
  // request's value at the step to REQUEST is taken from the capture itself, which rst_n clears at once
  logic core_rst_n;

  bit_sync u_core_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_capture[2]),
    .q(core_rst_n)
  );

  // Track the core reset as seen on hclk. A fabric reset alone leaves the
  // core ready, so the first access after it is served.
  logic [2:0] core_count;
  logic       core_ready;

  assign core_ready = core_rst_n & (core_count == CORE_SETTLE);

  always_ff @(posedge hclk) begin
    if (!core_rst_n) begin
      core_count <= 3'd0;
    end else if (!fabric_rst_n) begin
      core_count <= CORE_SETTLE;
    end else if (core_count != CORE_SETTLE) begin
      core_count <= core_count + 3'd1;
    end
  end

  // Decode the address phase
  logic transfer;
  logic transfer_unaligned;
  logic transfer_bad;
  logic bridge_idle;

  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign transfer_unaligned = (ahb_hsize != HSIZE_WORD) | (ahb_haddr[1:0] != 2'b00);
  assign transfer_bad = transfer_unaligned | !core_ready;

  // Keep an address phase that the bus takes while the synchronized fabric reset still holds. On a bus with
  // other slaves, HREADY can be high in that window, and the data phase is then this block's from that edge.
  // It stays pending while HREADY is low, which it is once this block holds the data phase, and it is served
  // from IDLE after the release. While hresetn is low every slave drives HREADY high, which clears it.
  logic early_pending;
  logic early_pending_next;
  logic early_unaligned;

  assign early_pending_next = transfer | (early_pending & !ahb_hready);
  assign bridge_idle = settled & !acknowledge_sync & !bridge_request;

  // Run the transfer and the request handshake
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      hreadyout_q <= !early_pending_next;
      hresp_q <= 1'b0;
      ahb_hrdata <= 32'd0;
      bridge_request <= 1'b0;
      early_pending <= early_pending_next;
      if (transfer) begin
        early_unaligned <= transfer_unaligned;
      end
    end else begin
      early_pending <= 1'b0;
      case (state)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (early_pending && (early_unaligned || !core_ready)) begin
            state <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (early_pending) begin
            state <= ACCESS;
            hreadyout_q <= 1'b0;
          end else if (transfer && transfer_bad) begin
            state <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (transfer) begin
            state <= ACCESS;
            hreadyout_q <= 1'b0;
          end
        end

        // A write raises its request no earlier than the edge after ACCESS captures its data, so a
        // request that escapes a fall of hresetn by one edge carries data taken before the fall.
        // The request rises only at an edge where the capture reads high. After a fall of rst_n the
        // capture next reads high at the fourth hclk edge after the rise, the fifth when its first
        // stage resolves late, and by then the view has read it low for two edges and ends the access
        // with ERROR. A request raised at the edge of the fall stays high until that ERROR, so the
        // clk half, which after its own reset arms only once it has seen the request low, never
        // performs an access that then ends with ERROR.
        ACCESS, WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_idle && !(state == ACCESS && bridge_write)) begin
            state <= REQUEST;
            bridge_request <= core_capture[2];
          end else begin
            state <= WAIT;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state <= ERROR;
            hresp_q <= 1'b1;
            bridge_request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
            ahb_hrdata <= bridge_read_data;
            bridge_request <= 1'b0;
          end
        end

        ERROR: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
        end

        default: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      endcase
    end
  end

  // Keep the request payload out of reset. A request that the clk half has
  // already sampled must still see its own address and data after hresetn,
  // and an address phase taken before the synchronized release is kept for it.
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      bridge_address <= ahb_haddr[11:2];
      bridge_write <= ahb_hwrite;
    end

    if (state == ACCESS) begin
      bridge_write_data <= ahb_hwdata;
    end
  end

  // Drive OKAY and ready while hresetn is low, and hold ready low from its release until the
  // synchronized reset lets go. A transfer started in between then waits in its address phase
  // where this block drives HREADY, and in its data phase, kept by early_pending, where another
  // slave drives it.
  assign ahb_hreadyout = fabric_rst_n ? hreadyout_q : !hresetn;
  assign ahb_hresp = hresp_q & fabric_rst_n;

endmodule
