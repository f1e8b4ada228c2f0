// Reference arithmetic and test data shared by the pixel-path benches
package tb_pixel_pkg;

  // History texel of a window row (-2 to 25) and column, as the prefetch
  // stream of a given frame sends it
  function automatic logic [39:0] texel(input int frame, input int eye, input int band, input int row, input int column);
    logic [31:0] h;
    h = 32'(frame) * 32'h9e3779b1;
    h = h ^ (32'(eye) * 32'h85ebca6b) ^ (32'(band) * 32'hc2b2ae35);
    h = h ^ (32'(row + 2) * 32'h27d4eb2f) ^ (32'(column) * 32'h165667b1);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    texel = {h[7:0], h};
  endfunction

  typedef struct {
    int fx;
    int fy;
    int ax;
    int ay;
    bit outside;
  } footprint_t;

  // Reprojection as the specification states it, in plain integers
  function automatic footprint_t footprint(input int x, input int band, input int y, input int mx, input int my, input int width, input int bands);
    int hx;
    int hy;
    footprint_t f;
    hx = 8 * x - mx;
    if (hx < 0) hx = 0;
    if (hx > 8 * (width - 1)) hx = 8 * (width - 1);
    hy = 8 * (24 * band + y) - my;
    if (hy < 0) hy = 0;
    if (hy > 8 * (24 * bands - 1)) hy = 8 * (24 * bands - 1);
    f.fx = hx >>> 3;
    f.ax = hx & 7;
    f.fy = (hy >>> 3) - 24 * band;
    f.ay = hy & 7;
    f.outside = !((x - 8 <= f.fx) && (f.fx + int'(f.ax != 0) <= x + 6) && (f.fy >= -2) && (f.fy + int'(f.ay != 0) <= 25));
    return f;
  endfunction

  function automatic int slot_of(input int base, input int column);
    return (base + column / 2) % 9;
  endfunction

  // Word and bank of a window texel
  function automatic int word_of(input int base, input int row, input int column);
    return 14 * slot_of(base, column) + (row + 2) / 2;
  endfunction

  function automatic int bank_of(input int row, input int column);
    return 2 * ((row + 2) % 2) + (column % 2);
  endfunction

  // Motion with mostly small values and some that clamp or leave the band
  function automatic int motion();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 70) return $signed($urandom_range(0, 160)) - 80;
    if (pick < 85) return $signed($urandom_range(0, 600)) - 300;
    if (pick < 92) return 2047;
    if (pick < 99) return -2048;
    return 0;
  endfunction

  // A released group as the benches follow it down the pipeline
  typedef struct packed {
    logic        valid;
    logic [15:0] frame;
    logic        eye;
    logic [7:0]  band;
    logic [11:0] x;
    logic [2:0]  g;
    logic [71:0] mot;
    logic [20:0] nb;
    logic [3:0]  base;
  } record_t;

endpackage
