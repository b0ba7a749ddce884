// ----------------------------------------------------------------------------
// dfp_tb_model.sv : reference model of the depth fusion processor
// ----------------------------------------------------------------------------

package dfp_tb_model;

  // Only the bank count comes from the design; the rest is typed in
  import dfp_pkg::NUM_BANKS;

  localparam int NB          = NUM_BANKS;
  localparam int KFULL       = 128;
  localparam int SAT_MAX     = 32767;
  localparam int SAT_MIN     = -32768;
  localparam int QUEUE_DEPTH = 4;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_RECIP0      = 12'h008;
  localparam logic [11:0] ADDR_RECIP1      = 12'h00C;
  localparam logic [11:0] ADDR_RATIO       = 12'h010;
  localparam logic [11:0] ADDR_DEPTH_SCALE = 12'h014;
  localparam logic [11:0] ADDR_WRAP        = 12'h018;
  localparam logic [11:0] ADDR_CONF        = 12'h01C;
  localparam logic [11:0] ADDR_WEIGHT_LO   = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT_HI   = 12'h024;
  localparam logic [11:0] ADDR_DROP_BASE   = 12'h030;
  localparam logic [11:0] ADDR_OVERRUN     = 12'h040;

  // ID of each product and revision
  localparam logic [31:0] ID_REV_1_0       = 32'h0DF0_0001;
  localparam logic [31:0] ID_REV_1_1       = 32'h0DF0_0002;
  localparam logic [31:0] ID_DFP4_REV_1_1  = 32'h0DF4_0002;

  // ==========================================================================
  // Tables
  // ==========================================================================

  // floor(127 * sin(pi * k / 512) + 0.5), k = 0..256
  localparam int SINE_TABLE [257] = '{
      0,   1,   2,   2,   3,   4,   5,   5,   6,   7,   8,   9,   9,  10,  11,  12,
     12,  13,  14,  15,  16,  16,  17,  18,  19,  19,  20,  21,  22,  22,  23,  24,
     25,  26,  26,  27,  28,  29,  29,  30,  31,  32,  32,  33,  34,  35,  35,  36,
     37,  38,  38,  39,  40,  41,  41,  42,  43,  44,  44,  45,  46,  46,  47,  48,
     49,  49,  50,  51,  51,  52,  53,  54,  54,  55,  56,  56,  57,  58,  58,  59,
     60,  61,  61,  62,  63,  63,  64,  65,  65,  66,  67,  67,  68,  69,  69,  70,
     71,  71,  72,  72,  73,  74,  74,  75,  76,  76,  77,  78,  78,  79,  79,  80,
     81,  81,  82,  82,  83,  84,  84,  85,  85,  86,  86,  87,  88,  88,  89,  89,
     90,  90,  91,  91,  92,  93,  93,  94,  94,  95,  95,  96,  96,  97,  97,  98,
     98,  99,  99, 100, 100, 101, 101, 102, 102, 102, 103, 103, 104, 104, 105, 105,
    106, 106, 106, 107, 107, 108, 108, 109, 109, 109, 110, 110, 111, 111, 111, 112,
    112, 112, 113, 113, 113, 114, 114, 114, 115, 115, 115, 116, 116, 116, 117, 117,
    117, 118, 118, 118, 118, 119, 119, 119, 120, 120, 120, 120, 121, 121, 121, 121,
    122, 122, 122, 122, 122, 123, 123, 123, 123, 123, 124, 124, 124, 124, 124, 124,
    125, 125, 125, 125, 125, 125, 125, 126, 126, 126, 126, 126, 126, 126, 126, 126,
    126, 126, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127,
    127};

  // floor(65536 * atan(2^-i) / (2 * pi) + 0.5), i = 0..13
  localparam int CORDIC_ANGLE [14] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // ==========================================================================
  // Phase, lookup and arithmetic
  // ==========================================================================

  function automatic int event_phase(int t, int recip);
    longint product;
    product = longint'(t & 12'hFFF) * longint'(recip & 20'hFFFFF);
    return int'((product >> 16) & 1023);
  endfunction

  function automatic int sine(int phase);
    int q;
    int i;
    q = (phase >> 8) & 3;
    i = phase & 255;
    case (q)
      0:       return SINE_TABLE[i];
      1:       return SINE_TABLE[256 - i];
      2:       return -SINE_TABLE[i];
      default: return -SINE_TABLE[256 - i];
    endcase
  endfunction

  function automatic int cosine(int phase);
    return sine((phase + 256) & 1023);
  endfunction

  function automatic int bitlen(longint d);
    int n;
    n = 0;
    while (d > 0) begin
      d = d >> 1;
      n++;
    end
    return n;
  endfunction

  function automatic longint labs(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic void cordic(input longint re, input longint im, output int phi, output longint mag);
    longint x;
    longint y;
    longint z;
    longint xn;
    longint yn;
    if (re < 0) begin
      x = -re;
      y = -im;
      z = 32768;
    end else begin
      x = re;
      y = im;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        yn = y - (x >>> i);
        z  = z + CORDIC_ANGLE[i];
      end else begin
        xn = x - (y >>> i);
        yn = y + (x >>> i);
        z  = z - CORDIC_ANGLE[i];
      end
      x = xn;
      y = yn;
    end
    phi = int'(((z % 65536) + 65536) % 65536);
    mag = x;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  typedef enum int {
    REG_NONE = -1, REG_ID = 0, REG_RECIP0, REG_RECIP1, REG_RATIO, REG_DEPTH_SCALE, REG_WRAP, REG_CONF,
    REG_WEIGHT_LO, REG_WEIGHT_HI, REG_DROP0, REG_DROP1, REG_DROP2, REG_DROP3, REG_OVERRUN
  } reg_t;

  typedef struct packed {
    logic [31:0] recip0;
    logic [31:0] recip1;
    logic [31:0] ratio;
    logic [31:0] depth_scale;
    logic [31:0] wrap;
    logic [31:0] conf;
    logic [31:0] weight_lo;
    logic [31:0] weight_hi;
  } regs_t;

  function automatic regs_t regs_reset();
    regs_t r;
    r.recip0      = 32'h0;
    r.recip1      = 32'h0;
    r.ratio       = 32'h0;
    r.depth_scale = 32'h0;
    r.wrap        = 32'hFFFF_0000;
    r.conf        = 32'h0;
    r.weight_lo   = 32'h0000_0008;
    r.weight_hi   = 32'h0;
    return r;
  endfunction

  function automatic reg_t reg_of(logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      ADDR_ID:             return REG_ID;
      ADDR_RECIP0:         return REG_RECIP0;
      ADDR_RECIP1:         return REG_RECIP1;
      ADDR_RATIO:          return REG_RATIO;
      ADDR_DEPTH_SCALE:    return REG_DEPTH_SCALE;
      ADDR_WRAP:           return REG_WRAP;
      ADDR_CONF:           return REG_CONF;
      ADDR_WEIGHT_LO:      return REG_WEIGHT_LO;
      ADDR_WEIGHT_HI:      return REG_WEIGHT_HI;
      ADDR_DROP_BASE:      return REG_DROP0;
      ADDR_DROP_BASE + 4:  return REG_DROP1;
      ADDR_DROP_BASE + 8:  return REG_DROP2;
      ADDR_DROP_BASE + 12: return REG_DROP3;
      ADDR_OVERRUN:        return REG_OVERRUN;
      default:             return REG_NONE;
    endcase
  endfunction

  function automatic logic [11:0] addr_of(reg_t r);
    case (r)
      REG_ID:          return ADDR_ID;
      REG_RECIP0:      return ADDR_RECIP0;
      REG_RECIP1:      return ADDR_RECIP1;
      REG_RATIO:       return ADDR_RATIO;
      REG_DEPTH_SCALE: return ADDR_DEPTH_SCALE;
      REG_WRAP:        return ADDR_WRAP;
      REG_CONF:        return ADDR_CONF;
      REG_WEIGHT_LO:   return ADDR_WEIGHT_LO;
      REG_WEIGHT_HI:   return ADDR_WEIGHT_HI;
      REG_DROP0:       return ADDR_DROP_BASE;
      REG_DROP1:       return ADDR_DROP_BASE + 12'd4;
      REG_DROP2:       return ADDR_DROP_BASE + 12'd8;
      REG_DROP3:       return ADDR_DROP_BASE + 12'd12;
      REG_OVERRUN:     return ADDR_OVERRUN;
      default:         return 12'hFFC;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(reg_t r);
    case (r)
      REG_RECIP0, REG_RECIP1:       return 32'h000F_FFFF;
      REG_RATIO:                    return 32'h0003_FFFF;
      REG_DEPTH_SCALE:              return 32'h0000_FFFF;
      REG_WRAP:                     return 32'hFFFF_0007;
      REG_CONF:                     return 32'h0000_FF0F;
      REG_WEIGHT_LO, REG_WEIGHT_HI: return 32'hFFFF_FFFF;
      default:                      return 32'h0;
    endcase
  endfunction

  function automatic bit reg_is_rw(reg_t r);
    return r inside {REG_RECIP0, REG_RECIP1, REG_RATIO, REG_DEPTH_SCALE, REG_WRAP, REG_CONF,
                     REG_WEIGHT_LO, REG_WEIGHT_HI};
  endfunction

  function automatic bit reg_is_counter(reg_t r);
    return r inside {REG_DROP0, REG_DROP1, REG_DROP2, REG_DROP3, REG_OVERRUN};
  endfunction

  // Constants a pass takes when it starts
  function automatic bit reg_is_pass_constant(reg_t r);
    return r inside {REG_RATIO, REG_DEPTH_SCALE, REG_WRAP, REG_CONF, REG_WEIGHT_LO, REG_WEIGHT_HI};
  endfunction

  function automatic logic [31:0] reg_value(regs_t regs, reg_t r);
    case (r)
      REG_RECIP0:      return regs.recip0;
      REG_RECIP1:      return regs.recip1;
      REG_RATIO:       return regs.ratio;
      REG_DEPTH_SCALE: return regs.depth_scale;
      REG_WRAP:        return regs.wrap;
      REG_CONF:        return regs.conf;
      REG_WEIGHT_LO:   return regs.weight_lo;
      REG_WEIGHT_HI:   return regs.weight_hi;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic regs_t reg_write(regs_t regs, reg_t r, logic [31:0] data);
    logic [31:0] v;
    v = data & reg_mask(r);
    case (r)
      REG_RECIP0:      regs.recip0      = v;
      REG_RECIP1:      regs.recip1      = v;
      REG_RATIO:       regs.ratio       = v;
      REG_DEPTH_SCALE: regs.depth_scale = v;
      REG_WRAP:        regs.wrap        = v;
      REG_CONF:        regs.conf        = v;
      REG_WEIGHT_LO:   regs.weight_lo   = v;
      REG_WEIGHT_HI:   regs.weight_hi   = v;
      default:         ;
    endcase
    return regs;
  endfunction

  function automatic int weight_of(regs_t regs, int k);
    logic [63:0] table_bits;
    table_bits = {regs.weight_hi, regs.weight_lo};
    return int'(table_bits[4 * k +: 4]);
  endfunction

  // ==========================================================================
  // Rows and passes
  // ==========================================================================

  // Sketch of one row. kset bit k is set while "columns 0 to k-1 reached the
  // line buffer" is still possible for this row; k = 128 is an intact row.
  class row_record;
    int          num;
    int          index;
    int          recip [2];
    longint      sum [4][128];
    longint      pos [4][128];
    longint      neg [4][128];
    int          events [2][128];
    bit          ovf [128];
    bit          ambiguous [128];
    bit [128:0]  kset;
    bit          held;
    longint      t_end;
    longint      t_loss;

    function new(int row_num, int recip0, int recip1);
      num      = row_num;
      index    = -1;
      recip[0] = recip0;
      recip[1] = recip1;
      for (int c = 0; c < 4; c++) begin
        for (int x = 0; x < 128; x++) begin
          sum[c][x] = 0;
          pos[c][x] = 0;
          neg[c][x] = 0;
        end
      end
      for (int x = 0; x < 128; x++) begin
        events[0][x] = 0;
        events[1][x] = 0;
        ovf[x]       = 0;
        ambiguous[x] = 0;
      end
      kset          = '0;
      kset[KFULL]   = 1'b1;
      held          = 1'b1;
      t_end         = -1;
      t_loss        = -1;
    endfunction

    function void add_event(int x, int p, int t);
      int phase;
      int c;
      int s;
      phase = event_phase(t, recip[p]);
      c = cosine(phase);
      s = sine(phase);
      sum[2 * p][x]     += c;
      sum[2 * p + 1][x] += s;
      if (c > 0) pos[2 * p][x] += c;
      else       neg[2 * p][x] += c;
      if (s > 0) pos[2 * p + 1][x] += s;
      else       neg[2 * p + 1][x] += s;
      events[p][x]++;
    endfunction

    // A component whose exact sum leaves the 16-bit range has saturated in
    // every order. One that could only saturate in some orders, or in one of
    // two partial sums, is not predictable, so the pixel is flagged.
    function void finish(longint t);
      bit definite;
      bit possible;
      t_end = t;
      for (int x = 0; x < 128; x++) begin
        definite = 0;
        possible = 0;
        for (int c = 0; c < 4; c++) begin
          if (sum[c][x] > SAT_MAX || sum[c][x] < SAT_MIN) definite = 1;
          if (pos[c][x] > SAT_MAX || neg[c][x] < SAT_MIN) possible = 1;
        end
        ovf[x]       = definite;
        ambiguous[x] = possible && !definite;
      end
    endfunction
  endclass

  typedef enum int {PASS_WAITING, PASS_DONE, PASS_DROPPED} pass_state_t;

  class pass_record;
    bit           flush;
    row_record    top;
    row_record    centre;
    row_record    bottom;
    int           centre_row;
    bit           emits;
    pass_state_t  state;
    longint       t_end;
    longint       t_first_valid;
    longint       t_first_xfer;
    longint       t_last_xfer;
    longint       t_complete;
    int           xfers;
    bit           ready_low;
    logic [31:0]  pixels [128];
    bit           stalled [128];

    function new(bit is_flush, row_record top_row, row_record centre_row_rec, row_record bottom_row, int c, longint t);
      flush         = is_flush;
      top           = top_row;
      centre        = centre_row_rec;
      bottom        = bottom_row;
      centre_row    = c;
      emits         = (centre_row_rec != null);
      state         = PASS_WAITING;
      t_end         = t;
      t_first_valid = -1;
      t_first_xfer  = -1;
      t_last_xfer   = -1;
      t_complete    = -1;
      xfers         = 0;
      ready_low     = 0;
      for (int i = 0; i < 128; i++) begin
        pixels[i]  = 32'h0;
        stalled[i] = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Fused pixel
  // ==========================================================================

  // Presence of column j of a row that reached column k of the line buffer
  function automatic bit present(row_record r, int k, int j);
    if (r == null) return 0;
    if (j < 0 || j > 127) return 0;
    if (j >= k) return 0;
    return !r.ovf[j];
  endfunction

  // Wrap count with the least error, the lower count on a tie
  function automatic void wrap_select(input regs_t regs, input int phi0, input int phi1, output int best_n,
                                      output longint best_e);
    longint ratio;
    longint a;
    longint u;
    longint diff;
    longint e;
    int     n_cand;

    ratio  = longint'(regs.ratio[17:0]);
    n_cand = int'(regs.wrap[2:0]) + 1;
    a      = (longint'(phi0) * ratio) >> 16;
    best_e = 1 << 20;
    best_n = 0;
    for (int n = 0; n < n_cand; n++) begin
      u    = (longint'(n) * ratio + a) % 65536;
      diff = ((u - phi1) % 65536 + 65536) % 65536;
      e    = (diff >= 32768) ? (65536 - diff) : diff;
      if (e < best_e) begin
        best_e = e;
        best_n = n;
      end
    end
  endfunction

  // Causes of a pixel's confidence, and its depth before the confidence-0
  // rule of revision 1.1
  typedef struct packed {
    bit          present;
    bit          faint;
    bit          level_zero;
    bit          ambiguous;
    bit          at_tolerance;
    bit          past_tolerance;
    logic [15:0] depth;
  } pixel_info_t;

  function automatic logic [31:0] pixel_word(regs_t regs, row_record top, row_record cen, row_record bot,
                                             int k_top, int k_cen, int k_bot, int c, int x, bit rev_1_0,
                                             output pixel_info_t info);
    logic [31:0] word;
    longint f [4];
    longint d;
    int     w;
    int     phi0;
    int     phi1;
    longint m0;
    longint m1;
    longint m;
    longint r;
    longint scale;
    longint best_e;
    int     best_n;
    longint tol;
    longint depth;
    int     conf;
    row_record rr;
    int     kk;

    info        = '0;
    word        = 32'h0;
    word[31:25] = c[6:0];
    word[24]    = (x == 127);
    if (!present(cen, k_cen, x)) return word;
    info.present = 1;

    for (int i = 0; i < 4; i++) f[i] = 0;
    for (int dr = -1; dr <= 1; dr++) begin
      rr = (dr < 0) ? top : ((dr == 0) ? cen : bot);
      kk = (dr < 0) ? k_top : ((dr == 0) ? k_cen : k_bot);
      for (int dc = -1; dc <= 1; dc++) begin
        if (!present(rr, kk, x + dc)) continue;
        d = 0;
        for (int i = 0; i < 4; i++) d += labs(rr.sum[i][x + dc] - cen.sum[i][x]);
        w = (dr == 0 && dc == 0) ? weight_of(regs, 0) : weight_of(regs, (bitlen(d) > 15) ? 15 : bitlen(d));
        for (int i = 0; i < 4; i++) f[i] += w * rr.sum[i][x + dc];
      end
    end

    cordic(f[0], f[1], phi0, m0);
    cordic(f[2], f[3], phi1, m1);

    scale = longint'(regs.depth_scale[15:0]);
    tol   = longint'(regs.wrap[31:16]);
    wrap_select(regs, phi0, phi1, best_n, best_e);
    depth = longint'(best_n) * scale + ((longint'(phi0) * scale) >> 16);
    if (depth > 65535) depth = 65535;

    m = (m0 < m1) ? m0 : m1;
    r = m >> regs.conf[3:0];
    if (r < longint'(regs.conf[15:8]) || best_e > tol) conf = 0;
    else conf = (r > 255) ? 255 : int'(r);

    info.faint          = r < longint'(regs.conf[15:8]);
    info.level_zero     = r == 0 && regs.conf[15:8] == 8'd0;
    info.ambiguous      = best_e > tol;
    info.at_tolerance   = best_e == tol;
    info.past_tolerance = best_e == tol + 1;
    info.depth          = depth[15:0];

    // Revision 1.1 sends depth 0 with confidence 0
    if (conf == 0 && !rev_1_0) depth = 0;

    word[15:0]  = depth[15:0];
    word[23:16] = conf[7:0];
    return word;
  endfunction

  // ==========================================================================
  // Queues and counters
  // ==========================================================================

  class bank_queues;
    int count [NB][4];
    int last [NB];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < NB; b++) begin
        for (int l = 0; l < 4; l++) count[b][l] = 0;
        last[b] = 3;
      end
    endfunction

    // One cycle of one bank: issue from the start-of-cycle state, then append
    function void step(int b, bit arrive [4], output bit dropped [4]);
      int start [4];
      int l;
      for (int i = 0; i < 4; i++) start[i] = count[b][i];
      for (int j = 1; j <= 4; j++) begin
        l = (last[b] + j) % 4;
        if (start[l] > 0) begin
          count[b][l]--;
          last[b] = l;
          break;
        end
      end
      for (int i = 0; i < 4; i++) begin
        dropped[i] = 0;
        if (arrive[i]) begin
          if (start[i] >= QUEUE_DEPTH) dropped[i] = 1;
          else count[b][i]++;
        end
      end
    endfunction
  endclass

  // Counter read range. An event at pin cycle t reaches the counter at
  // t + D, D unknown but at most DELAY_MAX cycles.
  localparam longint DELAY_MAX = 32;

  class event_counter;
    longint times [$];
    bit     cleared;
    longint clear_lo;
    longint clear_hi;

    function new();
      reset();
    endfunction

    function void reset();
      times.delete();
      cleared  = 0;
      clear_lo = 0;
      clear_hi = 0;
    endfunction

    function void add(longint t);
      times.push_back(t);
    endfunction

    function void clear(longint s, longint d);
      cleared  = 1;
      clear_lo = s;
      clear_hi = d;
      while (times.size() > 0 && times[0] < s - 2 * DELAY_MAX) void'(times.pop_front());
    endfunction

    function void range(longint certain [$], longint possible [$], longint rs, longint rc,
                        output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      foreach (times[i]) certain.push_back(times[i]);
      foreach (certain[i]) begin
        if ((!cleared || certain[i] >= clear_hi) && certain[i] <= rs - DELAY_MAX) lo++;
        if ((!cleared || certain[i] >= clear_lo - DELAY_MAX) && certain[i] <= rc) hi++;
      end
      foreach (possible[i]) begin
        if ((!cleared || possible[i] >= clear_lo - DELAY_MAX) && possible[i] <= rc) hi++;
      end
      if (lo > 65535) lo = 65535;
      if (hi > 65535) hi = 65535;
    endfunction
  endclass

endpackage
