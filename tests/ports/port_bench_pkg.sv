package port_bench_pkg;

  import dbf_ref_pkg::*;

  function automatic logic [31:0] ring_packet(bit write, logic [7:0] address, logic [15:0] data);
    return {4'h1, write, 1'b0, RESP_NONE, address, data};
  endfunction

  // STREAM ITEMS
  typedef struct packed {
    logic        user;
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    int          cycle;  // from the frame's first accepted pixel
    logic        user;
    logic        last;
    logic [15:0] data;
  } sample_t;

  // HASH
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA6B ^ c * 32'hC2B2_AE35;
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  // SCENE
  // Smooth depth with a diagonal step, speckle, a dark band and a few invalid pixels.
  function automatic logic [31:0] scene_pixel(int seed, int width, int row, int column);
    int unsigned h = mix(seed, row, column);
    int unsigned g = mix(seed + 17, row, column);
    int depth = 900 + 3 * column - 2 * row + int'(h % 9) - 4;
    int amplitude = int'((h >> 4) % 4096);
    int confidence = 1 + int'((h >> 16) % 15);
    bit invalid = g % 29 == 0;
    if (2 * column + row > width) depth += 650;
    if ((g >> 8) % 23 == 0) depth += int'((g >> 12) % 1201) - 600;
    if (column % 97 < 5) amplitude = amplitude % 40;
    if (depth < 0) depth = 0;
    if (depth > 4095) depth = 4095;
    return {3'(h >> 28), invalid, 4'(confidence), 12'(amplitude), 12'(depth)};
  endfunction

  // SETTINGS
  typedef struct {
    int          width;
    int          height;
    logic [15:0] edge_threshold;
    logic [15:0] mass_floor;
    logic [15:0] shifts;
    logic [15:0] amp_words[8];
    logic [15:0] range_words[48];
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.width = 640;
    s.height = 480;
    s.edge_threshold = 16'd64;
    s.mass_floor = 16'd32;
    s.shifts = 16'h0084;
    for (int n = 0; n < 8; n++) s.amp_words[n] = {8'(16 * (2 * n + 1) + 15), 8'(16 * (2 * n) + 15)};
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 8; n++)
        s.range_words[8 * k + n] = {8'(((15 - (2 * n + 1)) * 17) >> k), 8'(((15 - 2 * n) * 17) >> k)};
    return s;
  endfunction

  function automatic settings_t random_settings(int seed, int width, int height);
    settings_t s;
    s.width = width;
    s.height = height;
    s.edge_threshold = 16'(8 + mix(seed, 1, 0) % 40);
    s.mass_floor = 16'(mix(seed, 2, 0) % 300);
    s.shifts = {8'h00, 4'(5 + mix(seed, 3, 0) % 4), 4'(1 + mix(seed, 4, 0) % 4)};
    for (int n = 0; n < 8; n++) s.amp_words[n] = 16'(mix(seed, 5, n));
    for (int n = 0; n < 48; n++) s.range_words[n] = 16'(mix(seed, 6, n) | 32'h0101);
    return s;
  endfunction

endpackage
