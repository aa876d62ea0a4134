// Helicon-GRF testbench package

package helicon_grf_tb_pkg;

  localparam int MAX_PACKETS = 1024;
  localparam int PACKET_WORDS = 21;
  localparam int MAX_BEATS = 16384;
  localparam int BEAT_WORDS = 3;
  localparam int L2_WORDS = 65536;

  // Setup beat flags
  localparam int FLAG_DRAW_END = 2;
  localparam int FLAG_TILE_END = 3;
  localparam int FLAG_BATCH_END = 4;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Shaded vertex data, a fixed hash of draw, index and attribute
  function automatic logic [127:0] vertex_attribute(input logic [31:0] draw_id,
                                                    input logic [31:0] index,
                                                    input int attribute);
    logic [127:0] value;
    logic [31:0] seed;
    seed = mix32(draw_id ^ mix32(index + 32'h9E37_79B9));
    for (int word = 0; word < 4; word++) begin
      value[32*word +: 32] = mix32(seed + 32'(attribute * 4 + word) * 32'h2545_F491);
    end
    return value;
  endfunction

  function automatic logic [511:0] return_beat(input logic [31:0] draw_id,
                                               input logic [31:0] index,
                                               input logic beat);
    logic [511:0] value;
    for (int attribute = 0; attribute < 4; attribute++) begin
      value[128*attribute +: 128] = vertex_attribute(draw_id, index, 4 * int'(beat) + attribute);
    end
    return value;
  endfunction

  function automatic logic [1023:0] shaded_vertex(input logic [31:0] draw_id,
                                                  input logic [31:0] index);
    logic [1023:0] value;
    for (int attribute = 0; attribute < 8; attribute++) begin
      value[128*attribute +: 128] = vertex_attribute(draw_id, index, attribute);
    end
    return value;
  endfunction

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

endpackage
