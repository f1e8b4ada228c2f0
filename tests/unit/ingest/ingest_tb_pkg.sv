// Rate map, cells, neighbourhoods and buffer addresses for the ingest testbench
package ingest_tb_pkg;
  import fru_pkg::*;

  typedef struct {
    int x;
    int y;
    int s;
  } cell_t;

  function automatic settings_t make_settings(int width4, int bands, int jx, int jy,
                                              int fovea_x, int fovea_y, int fw, int fh,
                                              int mw, int mh);
    settings_t set;
    set = '0;
    set.width4 = 10'(width4);
    set.bands = 8'(bands);
    set.jitter = {2'(jy), 2'(jx)};
    set.threshold = 12'd256;
    set.fovea_left = {12'(fovea_y), 12'(fovea_x)};
    set.fovea_right = {12'(fovea_y + 8), 12'(fovea_x + 4)};
    set.region_left = {8'(mh), 8'(mw), 8'(fh), 8'(fw)};
    set.region_right = {8'(mh), 8'(mw), 8'(fh + 1), 8'(fw)};
    return set;
  endfunction

  // rate of the block holding pixel (x, band row y)
  function automatic int rate(settings_t set, bit eye, int band, int x, int y);
    logic [23:0] fovea;
    logic [31:0] region;
    int bx;
    int by;
    int cx;
    int cy;
    int fw;
    int fh;
    int mw;
    int mh;
    fovea = eye ? set.fovea_right : set.fovea_left;
    region = eye ? set.region_right : set.region_left;
    bx = x / 4;
    by = (24 * band + y) / 4;
    cx = int'(fovea[11:0]) / 4;
    cy = int'(fovea[23:12]) / 4;
    fw = int'(region[7:0]);
    fh = int'(region[15:8]);
    mw = int'(region[23:16]);
    mh = int'(region[31:24]);
    if (cx - fw <= bx && bx < cx + fw && cy - fh <= by && by < cy + fh) begin
      return 1;
    end
    if (cx - mw <= bx && bx < cx + mw && cy - mh <= by && by < cy + mh) begin
      return 2;
    end
    return 4;
  endfunction

  function automatic cell_t cell_of(settings_t set, bit eye, int band, int x, int y);
    cell_t c;
    c.s = rate(set, eye, band, x, y);
    c.x = x - x % c.s;
    c.y = y - y % c.s;
    return c;
  endfunction

  function automatic int bank_of(int x, int y);
    return (y + y / 8 + x) % 8;
  endfunction

  function automatic int addr_of(int x, int y);
    return 3 * (x % 85) + y / 8;
  endfunction

  function automatic int clip(int v, int lo, int hi);
    if (v < lo) begin
      return lo;
    end
    if (v > hi) begin
      return hi;
    end
    return v;
  endfunction

  // cells of the nine neighbourhood positions of the three pixels of a group
  function automatic void group_needs(settings_t set, bit eye, int band, int x, int g,
                                      ref cell_t needs[$]);
    int width;
    width = 4 * int'(set.width4);
    needs.delete();
    for (int k = 0; k < 3; k++) begin
      cell_t own;
      own = cell_of(set, eye, band, x, 3 * g + k);
      for (int i = -1; i <= 1; i++) begin
        for (int j = -1; j <= 1; j++) begin
          cell_t c;
          bit seen;
          c = cell_of(set, eye, band, clip(own.x + i * own.s, 0, width - 1),
                      clip(own.y + j * own.s, 0, 23));
          seen = 1'b0;
          foreach (needs[n]) begin
            if (needs[n].x == c.x && needs[n].y == c.y) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            needs.push_back(c);
          end
        end
      end
    end
  endfunction

endpackage
