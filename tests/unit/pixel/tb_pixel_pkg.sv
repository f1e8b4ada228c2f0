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
    logic [3:0] clamp;
  } footprint_t;

  // Reprojection as the specification states it, in plain integers
  function automatic footprint_t footprint(input int x, input int band, input int y, input int mx, input int my, input int width, input int bands);
    int hx;
    int hy;
    bit in_x;
    bit in_y;
    footprint_t f;
    hx = 8 * x - mx;
    f.clamp[0] = hx < 0 || hx > 8 * (width - 1);
    if (hx < 0) hx = 0;
    if (hx > 8 * (width - 1)) hx = 8 * (width - 1);
    hy = 8 * (24 * band + y) - my;
    f.clamp[2] = hy < 0 || hy > 8 * (24 * bands - 1);
    if (hy < 0) hy = 0;
    if (hy > 8 * (24 * bands - 1)) hy = 8 * (24 * bands - 1);
    f.fx = hx >>> 3;
    f.ax = hx & 7;
    f.fy = (hy >>> 3) - 24 * band;
    f.ay = hy & 7;
    in_x = (x - 8 <= f.fx) && (f.fx + int'(f.ax != 0) <= x + 6);
    in_y = (f.fy >= -2) && (f.fy + int'(f.ay != 0) <= 25);
    f.outside = !(in_x && in_y);
    f.clamp[1] = f.clamp[0] && in_x;
    f.clamp[3] = f.clamp[2] && in_y;
    return f;
  endfunction

  // The tile's band test: the motion alone on an axis that is not clamped,
  // the clamp flag's verdict on one that is
  function automatic bit band_outside(input int y, input int mx, input int my, input logic [3:0] clamp);
    bit in_x;
    bit in_y;
    in_x = clamp[0] ? clamp[1] : (mx >= -48 && mx <= 64);
    in_y = clamp[2] ? clamp[3] : (my >= -8 * (25 - y) && my <= 8 * (y + 2));
    return !(in_x && in_y);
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
    logic [26:0] nb;
    logic [3:0]  base;
  } record_t;

endpackage
