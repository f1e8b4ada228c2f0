// Behavioural stand-in for the delivery plan, for the ingest unit benches.
// Each released group pops its three own cells in its cycle 2 (cycle 3 if
// two share a bank) and marks them for the motion mirror at parity x mod 2.
// The other cells of its neighbourhoods follow from a queue, up to three
// pops a cycle in distinct banks, each cell at most once in four columns
// as the tiles' ring of four columns would keep it. Release is held back while that queue
// is long, and at random with +plan_stall=PERCENT. With +plan_band_wait=N
// a new band is refused for up to N cycles after a band ends. With +plan_fresh a
// group's other cells go ahead of the queue, so the cells that came with
// the releasing beat are read in its cycle 2.
module fru_ingest_plan
  import fru_pkg::*;
  import ingest_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          band_valid,
  output logic          band_ready,
  input  settings_t     band_set,
  input  logic          band_eye,
  input  logic [7:0]    band_index,
  input  logic          flush,

  output logic          next_valid,
  output logic          next_ok,
  output logic [11:0]   next_x,
  output logic [2:0]    next_g,
  output logic          next_last,
  output logic [26:0]   next_nb,
  input  logic          release_now,

  output logic [2:0]    pop_valid,
  output logic [8:0]    pop_bank,
  output logic [23:0]   pop_addr,

  output logic [35:0]   cap_en,
  output logic [179:0]  cap_addr,
  output logic [71:0]   mir_mask,
  output logic [2:0]    mir_parity
);

  typedef struct {
    int          x;
    int          y;
    logic [23:0] slots;
    bit          parity;
  } pop_t;

  // State is kept in blocking variables inside one block, and every
  // output leaves through a register, so the bench sees no race.
  settings_t sets [$];
  bit        eyes [$];
  int        indices [$];
  int        gx;
  int        gg;
  pop_t      own_now [$];
  pop_t      own_late [$];
  pop_t      others [$];
  int        last_column [int];
  int        stall_percent;
  int        other_limit;
  bit        fresh_first;
  int        band_wait;
  int        band_wait_left;

  logic        band_free;
  logic [71:0] pop_mask;
  logic [2:0]  pop_parity;
  logic [2:0]  lane_valid [1:3];
  logic [71:0] lane_mask [1:3];
  logic [2:0]  lane_parity [1:3];

  initial begin
    stall_percent = 0;
    other_limit = 24;
    void'($value$plusargs("plan_stall=%d", stall_percent));
    void'($value$plusargs("plan_others=%d", other_limit));
    fresh_first = $test$plusargs("plan_fresh");
    band_wait = 0;
    band_wait_left = 0;
    void'($value$plusargs("plan_band_wait=%d", band_wait));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sets.delete();
      eyes.delete();
      indices.delete();
      own_now.delete();
      own_late.delete();
      others.delete();
      last_column.delete();
      gx = 0;
      gg = 0;
      band_wait_left = 0;
      pop_valid <= '0;
      pop_mask <= '0;
      pop_parity <= '0;
      next_ok <= 1'b0;
    end
    else begin
      pop_t       chosen [$];
      logic [7:0] used;
      pop_t       keep [$];

      // a released group: own cells for the next cycle, the rest queued
      if (release_now && sets.size() > 0) begin
        cell_t needs [$];
        group_needs(sets[0], eyes[0], indices[0], gx, gg, needs);
        for (int k = 0; k < 3; k++) begin
          cell_t own;
          bit    found;
          own = cell_of(sets[0], eyes[0], indices[0], gx, 3 * gg + k);
          found = 1'b0;
          foreach (own_now[n]) begin
            if (own_now[n].x == own.x && own_now[n].y == own.y) begin
              pop_t shared;
              shared = own_now[n];
              shared.slots[3 * gg + k] = 1'b1;
              own_now[n] = shared;
              found = 1'b1;
            end
          end
          if (!found) begin
            pop_t p;
            p.x = own.x;
            p.y = own.y;
            p.slots = '0;
            p.slots[3 * gg + k] = 1'b1;
            p.parity = gx[0];
            own_now.push_back(p);
          end
        end
        foreach (needs[n]) begin
          bit is_own;
          is_own = 1'b0;
          foreach (own_now[m]) begin
            if (own_now[m].x == needs[n].x && own_now[m].y == needs[n].y) begin
              is_own = 1'b1;
            end
          end
          if (last_column.exists(32 * needs[n].x + needs[n].y) && last_column[32 * needs[n].x + needs[n].y] > gx - 4) begin
            is_own = 1'b1;
          end
          if (!is_own) begin
            last_column[32 * needs[n].x + needs[n].y] = gx;
          end
          if (!is_own && others.size() < 4 * other_limit) begin
            pop_t p;
            p.x = needs[n].x;
            p.y = needs[n].y;
            p.slots = '0;
            p.parity = 1'b0;
            if (fresh_first) begin
              others.push_front(p);
            end
            else begin
              others.push_back(p);
            end
          end
        end
        if (gg == 7) begin
          gg = 0;
          if (gx == 4 * int'(sets[0].width4) - 1) begin
            gx = 0;
            last_column.delete();
            if (band_wait > 0) begin
              band_wait_left = $urandom % (band_wait + 1);
            end
            void'(sets.pop_front());
            void'(eyes.pop_front());
            void'(indices.pop_front());
          end
          else begin
            gx = gx + 1;
          end
        end
        else begin
          gg = gg + 1;
        end
      end

      if (band_valid) begin
        sets.push_back(band_set);
        eyes.push_back(band_eye);
        indices.push_back(int'(band_index));
      end

      // pops of the next cycle, own cells first
      used = '0;
      chosen.delete();
      foreach (own_late[n]) begin
        chosen.push_back(own_late[n]);
        used[bank_of(own_late[n].x, own_late[n].y)] = 1'b1;
      end
      own_late.delete();
      foreach (own_now[n]) begin
        int b;
        b = bank_of(own_now[n].x, own_now[n].y);
        if (chosen.size() < 3 && !used[b]) begin
          chosen.push_back(own_now[n]);
          used[b] = 1'b1;
        end
        else begin
          own_late.push_back(own_now[n]);
        end
      end
      own_now.delete();
      keep.delete();
      foreach (others[n]) begin
        int b;
        b = bank_of(others[n].x, others[n].y);
        if (chosen.size() < 3 && !used[b] && n < 8) begin
          chosen.push_back(others[n]);
          used[b] = 1'b1;
        end
        else begin
          keep.push_back(others[n]);
        end
      end
      others = keep;

      pop_valid <= '0;
      pop_mask <= '0;
      pop_parity <= '0;
      foreach (chosen[n]) begin
        pop_valid[n] <= 1'b1;
        pop_bank[3*n +: 3] <= 3'(bank_of(chosen[n].x, chosen[n].y));
        pop_addr[8*n +: 8] <= 8'(addr_of(chosen[n].x, chosen[n].y));
        pop_mask[SLOTS*n +: SLOTS] <= chosen[n].slots;
        pop_parity[n] <= chosen[n].parity;
      end
      next_ok <= others.size() < other_limit && ($urandom % 100) >= stall_percent;
    end

    if (band_wait_left > 0) begin
      band_wait_left = band_wait_left - 1;
    end
    band_free <= sets.size() < 2 && band_wait_left == 0;
    next_valid <= sets.size() > 0;
    next_x <= 12'(gx);
    next_g <= 3'(gg);
    next_last <= sets.size() > 0 && gg == 7 && gx == 4 * int'(sets[0].width4) - 1;
    next_nb <= '0;
    for (int k = 0; k < 3; k++) begin
      next_nb[9*k + 1] <= gx[0];
    end
  end

  // as the plan does, no band is taken while it flushes
  assign band_ready = band_free && !flush;

  // captures and mirror marks with the bus registers
  always_ff @(posedge clk) begin
    lane_valid[1] <= pop_valid;
    lane_valid[2] <= lane_valid[1];
    lane_valid[3] <= lane_valid[2];
    lane_mask[1] <= pop_mask;
    lane_mask[2] <= lane_mask[1];
    lane_mask[3] <= lane_mask[2];
    lane_parity[1] <= pop_parity;
    lane_parity[2] <= lane_parity[1];
    lane_parity[3] <= lane_parity[2];
  end

  always_comb begin
    cap_en = '0;
    cap_addr = '0;
    cap_en[2:0] = lane_valid[3];
    mir_mask = lane_mask[3];
    mir_parity = lane_parity[3];
  end

endmodule
