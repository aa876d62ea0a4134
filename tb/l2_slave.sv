// L2 read slave model

module l2_slave
  import helicon_grf_tb_pkg::*;
(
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

  localparam int DEPTH = 16;
  localparam int OUTSTANDING = 8;

  logic [127:0] memory [0:L2_WORDS-1];
  logic [19:0]  region;

  // Run settings
  int latency = 20;
  int gap_percent = 0;
  int arready_percent = 100;
  int error_budget = 0;
  int error_beats = 0;
  int reads = 0;
  int errors = 0;

  logic [39:0] request_address [DEPTH];
  longint      request_due [DEPTH];
  int          head;
  int          tail;
  int          count;
  longint      cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t l2: %s", $time, message);
  endtask

  task automatic load(input string name, input logic [19:0] case_region);
    for (int word = 0; word < L2_WORDS; word++) memory[word] = '0;
    $readmemh(case_file(name, "memory.hex"), memory);
    region = case_region;
    error_budget = 0;
  endtask

  function automatic logic [127:0] word_at(input logic [39:0] address);
    if (address[39:20] != region) return {4{32'hDEAD_BEEF}};
    return memory[address[19:4]];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= 2'b00;
      rlast <= 1'b0;
      head <= 0;
      tail <= 0;
      count <= 0;
      cycle <= 0;
    end else begin
      int next_head;
      int next_count;
      int waiting;
      next_head = head;
      next_count = count;
      cycle <= cycle + 1;

      // Take a read request
      if (arvalid && arready) begin
        if (araddr[3:0] != 4'h0) fail($sformatf("araddr %h not 16-byte aligned", araddr));
        if (araddr[39:20] != region) fail($sformatf("araddr %h outside the case region", araddr));
        if (count >= OUTSTANDING) fail($sformatf("read %h issued with %0d reads outstanding", araddr, count));
        request_address[tail] <= araddr;
        request_due[tail] <= cycle + longint'(latency) - 1;
        tail <= (tail + 1) % DEPTH;
        next_count++;
        reads++;
      end
      arready <= ($urandom_range(99) < 32'(arready_percent));

      // Retire a data beat
      if (rvalid && rready) begin
        if (rresp != 2'b00 || !rlast) error_beats++;
        next_head = (head + 1) % DEPTH;
        next_count--;
      end

      // Present the next beat when it is due
      waiting = count - (next_head != head ? 1 : 0);
      if (!rvalid || rready) begin
        if (waiting > 0 && cycle >= request_due[next_head] && $urandom_range(99) >= 32'(gap_percent)) begin
          rvalid <= 1'b1;
          rdata <= word_at(request_address[next_head]);
          rresp <= 2'b00;
          rlast <= 1'b1;

          // Inject SLVERR, DECERR and a missing rlast in turn
          if (error_budget > 0 && $urandom_range(3) == 0) begin
            case (error_budget % 3)
              0: rresp <= 2'b10;
              1: rresp <= 2'b11;
              default: rlast <= 1'b0;
            endcase
            error_budget--;
          end
        end else begin
          rvalid <= 1'b0;
          rresp <= 2'b00;
          rlast <= 1'b1;
        end
      end

      head <= next_head;
      count <= next_count;
    end
  end

endmodule
