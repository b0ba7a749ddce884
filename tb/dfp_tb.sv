// ----------------------------------------------------------------------------
// dfp_tb.sv : self-checking top-level testbench of the depth fusion processor
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfp_tb;

  import dfp_tb_model::*;
  import dfp_tb_stimulus::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [3:0]  tdc_valid;
  logic [27:0] tdc_column;
  logic [47:0] tdc_time;
  logic [3:0]  tdc_period;
  logic        tdc_row_start;
  logic        tdc_row_end;
  logic [6:0]  tdc_row;
  logic        depth_valid;
  logic [31:0] depth_data;
  logic        depth_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dfp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdc_valid     (tdc_valid),
    .tdc_column    (tdc_column),
    .tdc_time      (tdc_time),
    .tdc_period    (tdc_period),
    .tdc_row_start (tdc_row_start),
    .tdc_row_end   (tdc_row_end),
    .tdc_row       (tdc_row),
    .depth_valid   (depth_valid),
    .depth_data    (depth_data),
    .depth_ready   (depth_ready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period;
  real pclk_period;
  real pclk_phase;

  initial begin
    clk_period = 13.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk phase and period are chosen so that no pclk edge meets a clk edge
  initial begin
    pclk_period = 40.0;
    pclk_phase  = 7.31;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    pclk = 1'b0;
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors;

  function automatic void fail(string msg);
    errors++;
    $error("%s", msg);
  endfunction

  // The stimulus left a case that the specification does not decide
  function automatic void bench_error(string msg);
    errors++;
    $error("stimulus: %s", msg);
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  typedef struct {
    longint      s;
    longint      d;
    reg_t        r;
    logic [31:0] data;
  } write_entry_t;

  longint       cyc;
  bit           reset_seen;
  bit           in_reset;
  longint       since_release;
  regs_t        regs;
  write_entry_t wlog [$];
  bit           pending_valid;
  reg_t         pending_reg;
  logic [31:0]  pending_data;
  longint       pending_s;
  bank_queues   queues;
  event_counter drop_counter [4];
  event_counter overrun_counter;
  row_record    rows [$];
  pass_record   passes [$];
  row_record    cur;
  bit           row_open;
  longint       offered_total;
  longint       dropped_total;
  bit           prev_stall;
  logic [31:0]  prev_data;
  int           row_cycles_max;
  int           rows_checked;
  int           pixels_checked;
  int           emitted_rows [96];
  int           apb_cycles_max;
  int           apb_accesses;
  int           apb_last_cycles;

  // Confidence-0 pixels that the row checks reached. zeroed counts those
  // with a nonzero computed depth, which revision 1.0 sends as computed and
  // revision 1.1 as 0. Each run marks in zero_need the counts that it must
  // not leave at 0.
  typedef struct {
    int zeroed;
    int faint;
    int level_zero;
    int ambiguous;
    int stalled;
    int at_tolerance;
    int past_tolerance;
    int absent;
    int changed_passes;
    int changed_zeroed;
  } zero_counts_t;

  bit           rev_1_0;
  zero_counts_t zero_total;
  zero_counts_t zero_need;

  initial begin
    errors          = 0;
    cyc             = 0;
    reset_seen      = 0;
    in_reset        = 0;
    since_release   = 0;
    regs            = regs_reset();
    pending_valid   = 0;
    pending_reg     = REG_NONE;
    pending_data    = 0;
    pending_s       = 0;
    queues          = new();
    for (int b = 0; b < 4; b++) drop_counter[b] = new();
    overrun_counter = new();
    cur             = null;
    row_open        = 0;
    prev_stall      = 0;
    prev_data       = 0;
    row_cycles_max  = 0;
    rows_checked    = 0;
    pixels_checked  = 0;
    apb_cycles_max  = 0;
    apb_accesses    = 0;
    apb_last_cycles = 0;
    offered_total   = 0;
    dropped_total   = 0;
    for (int r = 0; r < 96; r++) emitted_rows[r] = 0;
    zero_total      = '{default: 0};
    zero_need       = '{default: 0};
  end

  // Revision 1.1 unless +rev=1.0
  initial begin
    string revision;
    rev_1_0 = 0;
    if ($value$plusargs("rev=%s", revision)) begin
      if (revision == "1.0") rev_1_0 = 1;
      else if (revision != "1.1") fail($sformatf("unknown revision %s", revision));
    end
    if (rev_1_0 && NB == 4) fail("dfp4 has no revision 1.0");
  end

  // Four banks is dfp4, two banks dfp of either revision
  function automatic logic [31:0] expected_id();
    if (NB == 4) return ID_DFP4_REV_1_1;
    return rev_1_0 ? ID_REV_1_0 : ID_REV_1_1;
  endfunction

  // ==========================================================================
  // Model: reset
  // ==========================================================================

  function automatic void model_reset();
    pass_record p;
    p = output_pass();
    if (p != null) begin
      if (p.xfers > 0) check_pass(p);
    end
    reset_seen = 1;
    regs       = regs_reset();
    wlog.delete();
    queues.reset();
    for (int b = 0; b < 4; b++) drop_counter[b].reset();
    overrun_counter.reset();
    rows.delete();
    passes.delete();
    cur        = null;
    row_open   = 0;
    prev_stall = 0;
  endfunction

  // ==========================================================================
  // Model: passes
  // ==========================================================================

  function automatic bit [128:0] kmask(int lo, int hi);
    bit [128:0] m;
    m = '0;
    if (lo < 0) lo = 0;
    if (hi > KFULL) hi = KFULL;
    for (int k = lo; k <= hi; k++) m[k] = 1'b1;
    return m;
  endfunction

  function automatic int last_normal_pass();
    for (int i = passes.size() - 1; i >= 0; i--) begin
      if (!passes[i].flush) return i;
    end
    return -1;
  endfunction

  // Latest cycle by which pass i has surely started
  function automatic longint start_upper(int i);
    int     j0;
    longint cu;
    longint su;
    j0 = -1;
    for (int j = i - 1; j >= 0; j--) begin
      if (passes[j].state != PASS_DROPPED && passes[j].emits) begin
        j0 = j;
        break;
      end
    end
    cu = -1;
    if (j0 >= 0) cu = (passes[j0].state == PASS_DONE) ? passes[j0].t_last_xfer : NEVER;
    for (int j = j0 + 1; j < i; j++) begin
      if (passes[j].state == PASS_DROPPED) continue;
      su = (passes[j].t_end > cu) ? passes[j].t_end : cu;
      if (passes[j].t_complete >= 0) cu = passes[j].t_complete;
      else cu = (su >= NEVER) ? NEVER : su + 400;
    end
    return (passes[i].t_end > cu) ? passes[i].t_end : cu;
  endfunction

  // A row end cuts the read-out of the pass before it
  function automatic void row_end_overrun(longint t);
    int         ip;
    pass_record prev;
    pass_record pred;
    bit         started;
    bit         not_started;
    int         lo;
    longint     su;

    foreach (passes[i]) begin
      if (passes[i].flush && passes[i].emits && passes[i].state == PASS_WAITING)
        bench_error($sformatf("row end at cycle %0d while the flush pass of row 95 is pending", t));
    end

    ip = last_normal_pass();
    if (ip < 0) return;
    prev = passes[ip];
    if (prev.state == PASS_DROPPED) return;
    if (prev.emits && prev.state == PASS_DONE) return;
    su = start_upper(ip);
    if (!prev.emits && su < NEVER && su + 400 <= t) return;

    // Null handles are tested in separate statements, because the simulator
    // may evaluate both sides of && on class members.
    pred = null;
    for (int j = ip - 1; j >= 0; j--) begin
      if (passes[j].state != PASS_DROPPED) begin
        pred = passes[j];
        break;
      end
    end

    started     = (prev.xfers > 0) || (su <= t - 130);
    not_started = 0;
    if (pred != null) not_started = pred.emits && pred.state != PASS_DONE && (128 - pred.xfers) >= 32;

    if (started) begin
      lo = prev.emits ? ((prev.xfers + 1 > KFULL) ? KFULL : prev.xfers + 1) : 0;
      prev.bottom.kset   = kmask(lo, KFULL);
      prev.bottom.t_loss = t;
      if (!prev.emits) prev.t_complete = t;
    end else if (not_started) begin
      prev.state         = PASS_DROPPED;
      prev.bottom.held   = 0;
      prev.bottom.kset   = kmask(0, 0);
      prev.bottom.t_loss = t;
      if (ip + 1 < passes.size()) begin
        if (passes[ip + 1].flush) passes[ip + 1].state = PASS_DROPPED;
      end
    end else begin
      bench_error($sformatf("cannot tell whether the pass of row %0d had started at the row end of cycle %0d",
                            prev.bottom.num, t));
    end
  endfunction

  function automatic void close_row(row_record r, longint t);
    int         i;
    row_record  centre;
    row_record  top;
    pass_record p;

    r.finish(t);
    for (int x = 0; x < 128; x++) begin
      if (r.ambiguous[x])
        bench_error($sformatf("row %0d column %0d may saturate in some orders only", r.num, x));
    end
    row_end_overrun(t);

    r.index = rows.size();
    rows.push_back(r);
    i = r.index;

    centre = null;
    top    = null;
    if (i >= 1) begin
      if (rows[i - 1].held && rows[i - 1].num == r.num - 1) centre = rows[i - 1];
    end
    if (i >= 2 && centre != null) begin
      if (rows[i - 2].held && rows[i - 2].num == r.num - 2) top = rows[i - 2];
    end
    p = new(0, top, centre, r, r.num - 1, t);
    passes.push_back(p);

    if (r.num == 95) begin
      top = null;
      if (i >= 1) begin
        if (rows[i - 1].held && rows[i - 1].num == 94) top = rows[i - 1];
      end
      p = new(1, top, r, null, 95, t);
      passes.push_back(p);
    end
  endfunction

  function automatic pass_record output_pass();
    foreach (passes[i]) begin
      if (passes[i].emits && passes[i].state == PASS_WAITING) return passes[i];
    end
    return null;
  endfunction

  function automatic int output_pass_index();
    foreach (passes[i]) begin
      if (passes[i].emits && passes[i].state == PASS_WAITING) return i;
    end
    return -1;
  endfunction

  function automatic bit outputs_pending();
    return output_pass() != null;
  endfunction

  // ==========================================================================
  // Model: configuration candidates of a pass
  // ==========================================================================

  function automatic void pass_configs(longint t_end, longint t_first, output regs_t cands [$]);
    regs_t r;
    cands.delete();
    r = regs_reset();
    foreach (wlog[i]) begin
      if (wlog[i].d < t_end) r = reg_write(r, wlog[i].r, wlog[i].data);
    end
    cands.push_back(r);
    foreach (wlog[i]) begin
      if (wlog[i].d >= t_end && wlog[i].s < t_first && reg_is_pass_constant(wlog[i].r)) begin
        r = reg_write(r, wlog[i].r, wlog[i].data);
        cands.push_back(r);
      end
    end
    if (pending_valid && pending_s < t_first && reg_is_pass_constant(pending_reg)) begin
      r = reg_write(r, pending_reg, pending_data);
      cands.push_back(r);
    end
  endfunction

  // ==========================================================================
  // Model: row check
  // ==========================================================================

  // Ranges of k that give distinct presence of columns x-1, x and x+1
  function automatic void k_classes(row_record row, bit [128:0] kset, int x, output int reps [$],
                                    output bit [128:0] masks [$]);
    bit [128:0] m;
    reps.delete();
    masks.delete();
    if (row == null) begin
      reps.push_back(0);
      masks.push_back('1);
      return;
    end
    for (int cls = 0; cls < 4; cls++) begin
      case (cls)
        0:       m = (x >= 1) ? kmask(0, x - 1) : '0;
        1:       m = kmask(x, x);
        2:       m = kmask(x + 1, x + 1);
        default: m = (x + 2 <= KFULL) ? kmask(x + 2, KFULL) : '0;
      endcase
      m = m & kset;
      if (m != '0) begin
        reps.push_back(x - 1 + cls);
        masks.push_back(m);
      end
    end
  endfunction

  function automatic string pixel_text(logic [31:0] w);
    return $sformatf("depth %0d confidence %0d end_of_row %0d row %0d", w[15:0], w[23:16], w[24], w[31:25]);
  endfunction

  // Returns the number of leading pixels that match. A pixel is counted in
  // counts only when every reading of the overrun cuts that matches agrees.
  function automatic int try_pass(regs_t cfg, pass_record p, inout bit [128:0] kt, inout bit [128:0] kc,
                                  inout bit [128:0] kb, output logic [31:0] expected,
                                  output zero_counts_t counts);
    int          rt [$];
    int          rc [$];
    int          rb [$];
    bit [128:0]  mt [$];
    bit [128:0]  mc [$];
    bit [128:0]  mb [$];
    bit [128:0]  at;
    bit [128:0]  ac;
    bit [128:0]  ab;
    bit          any;
    bit          first;
    logic [31:0] w;
    pixel_info_t info;
    bit          zeroed;
    bit          all_zeroed;
    bit          all_faint;
    bit          all_level_zero;
    bit          all_ambiguous;
    bit          all_at_tolerance;
    bit          all_past_tolerance;
    bit          all_absent;

    expected = 32'h0;
    counts   = '{default: 0};
    for (int x = 0; x < p.xfers; x++) begin
      k_classes(p.top, kt, x, rt, mt);
      k_classes(p.centre, kc, x, rc, mc);
      k_classes(p.bottom, kb, x, rb, mb);
      at    = '0;
      ac    = '0;
      ab    = '0;
      any   = 0;
      first = 1;
      all_zeroed         = 1;
      all_faint          = 1;
      all_level_zero     = 1;
      all_ambiguous      = 1;
      all_at_tolerance   = 1;
      all_past_tolerance = 1;
      all_absent         = 1;
      foreach (rt[i]) begin
        foreach (rc[j]) begin
          foreach (rb[k]) begin
            w = pixel_word(cfg, p.top, p.centre, p.bottom, rt[i], rc[j], rb[k], p.centre_row, x, rev_1_0, info);
            if (w == p.pixels[x]) begin
              any = 1;
              at  = at | mt[i];
              ac  = ac | mc[j];
              ab  = ab | mb[k];
              zeroed             = info.present && w[23:16] == 8'd0 && info.depth != 16'd0;
              all_zeroed         = all_zeroed && zeroed;
              all_faint          = all_faint && zeroed && info.faint;
              all_level_zero     = all_level_zero && zeroed && info.level_zero;
              all_ambiguous      = all_ambiguous && zeroed && info.ambiguous;
              all_past_tolerance = all_past_tolerance && zeroed && info.past_tolerance;
              all_at_tolerance   = all_at_tolerance && info.present && info.at_tolerance && w[23:16] != 8'd0
                                   && w[15:0] != 16'd0;
              all_absent         = all_absent && !info.present;
            end else if (first) begin
              expected = w;
              first    = 0;
            end
          end
        end
      end
      if (!any) return x;
      counts.zeroed         += int'(all_zeroed);
      counts.faint          += int'(all_faint);
      counts.level_zero     += int'(all_level_zero);
      counts.ambiguous      += int'(all_ambiguous);
      counts.past_tolerance += int'(all_past_tolerance);
      counts.stalled        += int'(all_zeroed && p.stalled[x]);
      counts.at_tolerance   += int'(all_at_tolerance);
      counts.absent         += int'(all_absent);
      if (p.top != null)    kt = kt & at;
      if (p.centre != null) kc = kc & ac;
      if (p.bottom != null) kb = kb & ab;
    end
    return p.xfers;
  endfunction

  function automatic zero_counts_t zero_min(zero_counts_t a, zero_counts_t b);
    zero_counts_t m;
    m.zeroed         = (a.zeroed < b.zeroed) ? a.zeroed : b.zeroed;
    m.faint          = (a.faint < b.faint) ? a.faint : b.faint;
    m.level_zero     = (a.level_zero < b.level_zero) ? a.level_zero : b.level_zero;
    m.ambiguous      = (a.ambiguous < b.ambiguous) ? a.ambiguous : b.ambiguous;
    m.stalled        = (a.stalled < b.stalled) ? a.stalled : b.stalled;
    m.at_tolerance   = (a.at_tolerance < b.at_tolerance) ? a.at_tolerance : b.at_tolerance;
    m.past_tolerance = (a.past_tolerance < b.past_tolerance) ? a.past_tolerance : b.past_tolerance;
    m.absent         = (a.absent < b.absent) ? a.absent : b.absent;
    m.changed_passes = 0;
    m.changed_zeroed = 0;
    return m;
  endfunction

  // A write of another CONF_MIN or WRAP_TOL than the pass's, started after
  // its first pixel and done before its last
  function automatic bit written_in_pass(pass_record p, regs_t cfg);
    longint last;
    bit     changed;
    last = (p.t_last_xfer >= 0) ? p.t_last_xfer : cyc;
    foreach (wlog[i]) begin
      if (wlog[i].s < p.t_first_valid || wlog[i].d > last) continue;
      changed = 0;
      if (wlog[i].r == REG_CONF) changed = wlog[i].data[15:8] != cfg.conf[15:8];
      if (wlog[i].r == REG_WRAP) changed = wlog[i].data[31:16] != cfg.wrap[31:16];
      if (changed) return 1;
    end
    return 0;
  endfunction

  function automatic void check_pass(pass_record p);
    regs_t        cands [$];
    zero_counts_t counts;
    zero_counts_t kept;
    bit           kept_set;
    bit           written;
    bit [128:0]   kt;
    bit [128:0]   kc;
    bit [128:0]   kb;
    bit [128:0]   ut;
    bit [128:0]   uc;
    bit [128:0]   ub;
    int           good;
    int           best;
    logic [31:0]  expected;
    logic [31:0]  best_expected;
    bit           ok;

    pass_configs(p.t_end, p.t_first_valid, cands);
    ok   = 0;
    best = -1;
    ut   = '0;
    uc   = '0;
    ub   = '0;
    best_expected = 0;
    kept          = '{default: 0};
    kept_set      = 0;
    written       = 1;
    foreach (cands[i]) begin
      kt   = '0;
      kc   = '0;
      kb   = '0;
      if (p.top != null)    kt = p.top.kset;
      if (p.centre != null) kc = p.centre.kset;
      if (p.bottom != null) kb = p.bottom.kset;
      good = try_pass(cands[i], p, kt, kc, kb, expected, counts);
      if (good == p.xfers) begin
        ok = 1;
        ut = ut | kt;
        uc = uc | kc;
        ub = ub | kb;
        kept     = kept_set ? zero_min(kept, counts) : counts;
        kept_set = 1;
        written  = written && written_in_pass(p, cands[i]);
      end else if (good > best) begin
        best          = good;
        best_expected = expected;
      end
    end

    rows_checked++;
    pixels_checked += p.xfers;
    if (p.centre_row >= 0 && p.centre_row < 96 && p.xfers == 128) emitted_rows[p.centre_row]++;
    if (ok) begin
      if (p.top != null)    p.top.kset    = ut;
      if (p.centre != null) p.centre.kset = uc;
      if (p.bottom != null) p.bottom.kset = ub;
      zero_total.zeroed         += kept.zeroed;
      zero_total.faint          += kept.faint;
      zero_total.level_zero     += kept.level_zero;
      zero_total.ambiguous      += kept.ambiguous;
      zero_total.past_tolerance += kept.past_tolerance;
      zero_total.stalled        += kept.stalled;
      zero_total.at_tolerance   += kept.at_tolerance;
      zero_total.absent         += kept.absent;
      if (written) begin
        zero_total.changed_passes++;
        zero_total.changed_zeroed += kept.zeroed;
      end
    end else begin
      fail($sformatf("row %0d column %0d (pass ended at cycle %0d): got %s, expected %s%s",
                     p.centre_row, best, p.t_end, pixel_text(p.pixels[best]), pixel_text(best_expected),
                     (cands.size() > 1) ? $sformatf(" (%0d register sets tried)", cands.size()) : ""));
    end
  endfunction

  // ==========================================================================
  // Model: clk edge
  // ==========================================================================

  always @(posedge clk) model_edge();

  function automatic void model_edge();
    bit         start;
    bit         stop;
    bit         arrive [4];
    bit         dropped [4];
    int         col [4];
    int         stamp [4];
    int         per [4];
    int         bank [4];
    pass_record p;
    int         pi;
    longint     su;
    int         jp;

    cyc++;
    // depth_valid is judged from the second edge of a reset, since a random
    // start may leave the reset net low with no edge to act on before it
    if (!rst_n) begin
      if (in_reset && depth_valid !== 1'b0)
        fail($sformatf("depth_valid is %b while rst_n is low (cycle %0d)", depth_valid, cyc));
      if (!in_reset) model_reset();
      in_reset      = 1;
      since_release = 0;
      return;
    end
    in_reset = 0;
    since_release++;
    if (!reset_seen) return;

    // Rows and events
    start = tdc_row_start;
    stop  = tdc_row_end;
    if (start && !stop && !row_open) begin
      if (since_release < 8)
        bench_error($sformatf("row start %0d cycles after rst_n was released", since_release));
      if (pending_valid && (pending_reg == REG_RECIP0 || pending_reg == REG_RECIP1))
        bench_error("a RECIP write was in flight at a row start");
      cur      = new(int'(tdc_row), int'(regs.recip0), int'(regs.recip1));
      row_open = 1;
    end

    for (int l = 0; l < 4; l++) begin
      col[l]   = int'(tdc_column[7 * l +: 7]);
      stamp[l] = int'(tdc_time[12 * l +: 12]);
      per[l]   = int'(tdc_period[l]);
      bank[l]  = col[l] % NB;
    end
    for (int b = 0; b < NB; b++) begin
      for (int l = 0; l < 4; l++) arrive[l] = row_open && tdc_valid[l] && (bank[l] == b);
      queues.step(b, arrive, dropped);
      for (int l = 0; l < 4; l++) begin
        if (!arrive[l]) continue;
        offered_total++;
        if (dropped[l]) begin
          drop_counter[b].add(cyc);
          dropped_total++;
        end else begin
          cur.add_event(col[l], per[l], stamp[l]);
        end
      end
    end

    if (stop && row_open) begin
      row_open = 0;
      close_row(cur, cyc);
      cur = null;
    end

    // Depth stream
    pi = output_pass_index();
    p  = (pi >= 0) ? passes[pi] : null;
    if (prev_stall) begin
      if (depth_valid !== 1'b1) fail($sformatf("depth_valid withdrawn while depth_ready was low (cycle %0d)", cyc));
      else if (depth_data !== prev_data)
        fail($sformatf("depth_data changed while stalled: %h to %h (cycle %0d)", prev_data, depth_data, cyc));
    end
    if (depth_valid === 1'b1) begin
      if (p == null) begin
        fail($sformatf("depth_valid with no row expected: %s (cycle %0d)", pixel_text(depth_data), cyc));
      end else if (p.t_first_valid < 0) begin
        p.t_first_valid = cyc;
        if (!p.flush) begin
          su = start_upper(pi);
          if (su <= p.t_end && cyc - p.t_end > 128)
            fail($sformatf("first pixel of row %0d left %0d cycles after its row end", p.centre_row, cyc - p.t_end));
        end
      end
    end
    if (p != null) begin
      if (p.xfers > 0 && depth_ready !== 1'b1) p.ready_low = 1;
      if (depth_valid === 1'b1 && depth_ready !== 1'b1) p.stalled[p.xfers] = 1;
    end
    if (depth_valid === 1'b1 && depth_ready === 1'b1 && p != null) begin
      if (!rev_1_0 && depth_data[23:16] === 8'd0 && depth_data[15:0] !== 16'd0)
        fail($sformatf("row %0d column %0d sent with confidence 0 and depth %0d (cycle %0d)",
                       depth_data[31:25], p.xfers, depth_data[15:0], cyc));
      p.pixels[p.xfers] = depth_data;
      if (p.xfers == 0) p.t_first_xfer = cyc;
      p.xfers++;
      if (p.xfers == 128) begin
        p.state       = PASS_DONE;
        p.t_last_xfer = cyc;
        p.t_complete  = cyc;
        if (!p.ready_low) begin
          if (cyc - p.t_first_xfer + 1 > row_cycles_max) row_cycles_max = int'(cyc - p.t_first_xfer + 1);
          if (cyc - p.t_first_xfer + 1 > 255)
            fail($sformatf("row %0d took %0d cycles with depth_ready high", p.centre_row, cyc - p.t_first_xfer + 1));
        end
        check_pass(p);
      end
    end
    prev_stall = (depth_valid === 1'b1) && (depth_ready !== 1'b1);
    prev_data  = depth_data;
  endfunction

  // ==========================================================================
  // Model: counters
  // ==========================================================================

  function automatic void overrun_range(longint rs, longint rc, output longint lo, output longint hi);
    longint certain [$];
    longint possible [$];
    bit [128:0] full;
    full = kmask(KFULL, KFULL);
    foreach (rows[i]) begin
      if (rows[i].t_loss < 0) continue;
      if (!rows[i].kset[KFULL]) certain.push_back(rows[i].t_loss);
      else if (rows[i].kset != full) possible.push_back(rows[i].t_loss);
    end
    overrun_counter.range(certain, possible, rs, rc, lo, hi);
  endfunction

  function automatic void counter_range(reg_t r, longint rs, longint rc, output longint lo, output longint hi);
    longint none [$];
    int     b;
    lo = 0;
    hi = 0;
    if (r == REG_OVERRUN) begin
      overrun_range(rs, rc, lo, hi);
      return;
    end
    b = int'(r) - int'(REG_DROP0);
    if (b < NB) drop_counter[b].range(none, none, rs, rc, lo, hi);
  endfunction

  // ==========================================================================
  // Stimulus: APB
  // ==========================================================================

  int      rst_falls;
  int      preset_falls;
  realtime rst_rise_time;
  event    apb_setup_event;

  initial begin
    rst_falls        = 0;
    preset_falls     = 0;
    rst_rise_time    = -1.0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    rst_n            = 1'b1;
    presetn          = 1'b1;
  end


  // While presetn is low the APB outputs are low, judged from the second edge
  int preset_edges;

  initial preset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b0) preset_edges = 0;
    else if (preset_edges < 2) preset_edges++;
    if (reset_seen && preset_edges >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail($sformatf("APB outputs not low while presetn is low: pready %b pslverr %b prdata %h",
                     apb_pready, apb_pslverr, apb_prdata));
  end

  // pclk edges from the release of rst_n up to now: 1 is the first edge after it
  function automatic int edges_since_rst_release();
    if (rst_n !== 1'b1) return 0;
    if (rst_rise_time < 0.0) return 1000;
    return int'($ceil(($realtime - rst_rise_time) / pclk_period - 0.0001));
  endfunction

  function automatic string access_kind(bit write);
    string kind;
    kind = "read";
    if (write) kind = "write";
    return kind;
  endfunction

  function automatic string reg_name(reg_t r);
    return (r == REG_NONE) ? "unmapped" : r.name();
  endfunction

  // Judgement of a completed access
  function automatic void judge_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata,
                                       bit err, longint s_cyc, longint d_cyc, int since0, int falls0,
                                       int falls_prev);
    reg_t        r;
    bit          must_err;
    bit          may_err;
    longint      lo;
    longint      hi;
    logic [31:0] expected;

    r        = reg_of(addr);
    must_err = (since0 <= 3) || (falls_prev != falls0);
    may_err  = (since0 == 4);

    // An unmapped access errs whether or not a reset cut it
    if (r == REG_NONE) begin
      if (!err) fail($sformatf("%s of unmapped address %h completed without pslverr", access_kind(write), addr));
      else if (!write && !must_err && !may_err && rst_falls == falls_prev && rdata !== 32'h0)
        fail($sformatf("read of unmapped address %h returned %h", addr, rdata));
      return;
    end

    if (must_err) begin
      if (!err) fail($sformatf("%s of %h (%s) completed without pslverr although rst_n was active or just released",
                               access_kind(write), addr, reg_name(r)));
      return;
    end

    // rst_n fell in the last pclk cycle of the access: either outcome
    if (rst_falls != falls_prev) return;
    if (may_err && err) return;

    if (err) begin
      fail($sformatf("%s of %s (%h) completed with pslverr", access_kind(write), reg_name(r), addr));
      return;
    end

    if (write) begin
      if (rst_falls != falls0 || rst_n !== 1'b1) return;
      if (reg_is_rw(r)) begin
        regs = reg_write(regs, r, wdata);
        wlog.push_back('{s: s_cyc, d: d_cyc, r: r, data: wdata & reg_mask(r)});
      end else if (reg_is_counter(r)) begin
        if (r == REG_OVERRUN) overrun_counter.clear(s_cyc, d_cyc);
        else if (int'(r) - int'(REG_DROP0) < NB) drop_counter[int'(r) - int'(REG_DROP0)].clear(s_cyc, d_cyc);
      end
      return;
    end

    if (r == REG_ID) begin
      if (rdata !== expected_id()) fail($sformatf("ID read %h, expected %h", rdata, expected_id()));
    end else if (reg_is_rw(r)) begin
      expected = reg_value(regs, r);
      if (rdata !== expected) fail($sformatf("%s read %h, expected %h", reg_name(r), rdata, expected));
    end else begin
      counter_range(r, s_cyc, d_cyc, lo, hi);
      if (rdata[31:16] !== 16'h0 || longint'(rdata[15:0]) < lo || longint'(rdata[15:0]) > hi)
        fail($sformatf("%s read %0d (%h), expected %0d%s (cycle %0d)", reg_name(r), rdata[15:0], rdata, lo,
                       (hi != lo) ? $sformatf(" to %0d", hi) : "", d_cyc));
    end
  endfunction

  // One APB3 transfer. With immediate set, the setup phase is driven at once
  // so that it is sampled by the next pclk edge.
  task automatic apb_drive(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input bit judge, input bit immediate, output logic [31:0] rdata,
                           output bit err, output bit aborted);
    longint s_cyc;
    longint d_cyc;
    int     since0;
    int     falls0;
    int     falls_prev;
    int     pfalls0;
    int     cycles;
    reg_t   r;

    r       = reg_of(addr);
    rdata   = 32'h0;
    err     = 0;
    aborted = 0;
    d_cyc   = 0;
    if (!immediate) @(negedge pclk);
    else away_from_edges();
    while (presetn !== 1'b1) @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : $urandom;

    @(posedge pclk);
    s_cyc   = cyc;
    since0  = edges_since_rst_release();
    falls0  = rst_falls;
    pfalls0 = preset_falls;
    -> apb_setup_event;
    if (write && reg_is_rw(r) && judge) begin
      pending_valid = 1;
      pending_reg   = r;
      pending_data  = wdata & reg_mask(r);
      pending_s     = s_cyc;
    end
    cycles     = 1;
    falls_prev = falls0;

    @(negedge pclk);
    if (preset_falls != pfalls0 || presetn !== 1'b1) begin
      aborted = 1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (preset_falls != pfalls0 || presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          err   = apb_pslverr;
          d_cyc = cyc;
          break;
        end
        falls_prev = rst_falls;
        if (cycles > 64) begin
          fail($sformatf("APB %s of %h did not complete in 64 pclk cycles", access_kind(write), addr));
          aborted = 1;
          break;
        end
      end
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (judge) pending_valid = 0;

    if (aborted) return;
    apb_accesses++;
    if (cycles > apb_cycles_max) apb_cycles_max = cycles;
    apb_last_cycles = cycles;
    if (cycles > 16) fail($sformatf("APB access to %h took %0d pclk cycles", addr, cycles));
    if (judge) judge_access(write, addr, wdata, rdata, err, s_cyc, d_cyc, since0, falls0, falls_prev);
  endtask

  // Requests of all test processes are driven here, one at a time
  initial begin
    apb_request_t q;
    logic [31:0]  rdata;
    bit           err;
    bit           aborted;
    forever begin
      while (apb::requests.size() == 0) @(apb::kick);
      q = apb::requests.pop_front();
      apb_drive(q.write, q.addr, q.wdata, q.judge, q.immediate, rdata, err, aborted);
      apb::reply(rdata, err, aborted);
    end
  end

  // ==========================================================================
  // Stimulus: TDC lanes and depth_ready
  // ==========================================================================

  bit tdc_noise;
  int ready_mode;
  int ready_pct;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  initial begin
    tdc_noise     = 0;
    ready_mode    = READY_HIGH;
    ready_pct     = 100;
    tdc_valid     = '0;
    tdc_column    = '0;
    tdc_time      = '0;
    tdc_period    = '0;
    tdc_row_start = 1'b0;
    tdc_row_end   = 1'b0;
    tdc_row       = '0;
    depth_ready   = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
  end

  // Lanes without an event carry random data
  always @(negedge clk) begin
    tdc_word_t w;
    if (tdc::words.size() > 0) begin
      w = tdc::words.pop_front();
    end else if (tdc_noise) begin
      w = tdc_word_t'({$urandom, $urandom, $urandom} >> 3);
    end else begin
      w = '0;
    end
    tdc_row_start = w.start;
    tdc_row       = w.row;
    tdc_row_end   = w.stop;
    tdc_valid     = w.valid;
    for (int l = 0; l < 4; l++) begin
      tdc_column[7 * l +: 7] = w.valid[l] ? w.column[7 * l +: 7] : 7'($urandom);
      tdc_time[12 * l +: 12] = w.valid[l] ? w.stamp[12 * l +: 12] : 12'($urandom);
      tdc_period[l]          = w.valid[l] ? w.period[l] : 1'($urandom);
    end
    case (ready_mode)
      READY_HIGH:   depth_ready = 1'b1;
      READY_RANDOM: depth_ready = ($urandom % 100) < ready_pct;
      default:      depth_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic tdc_drain();
    while (tdc::words.size() > 0) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic idle_cycles(int n);
    for (int i = 0; i < n; i++) tdc::push(tdc::idle());
    tdc_drain();
  endtask

  task automatic run_row(int row, int dwell, int gap, int kind);
    tdc::row(row, dwell, gap, kind);
    tdc_drain();
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pclk_edges_after_release(int n);
    while (edges_since_rst_release() < n) @(posedge pclk);
  endtask

  // Asynchronous changes are kept 0.2 ns away from rising clock edges
  function automatic bit near_edge(real t);
    real a;
    real b;
    a = t - clk_period / 2.0;
    a = a - clk_period * $floor(a / clk_period);
    b = t - pclk_phase - pclk_period / 2.0;
    b = b - pclk_period * $floor(b / pclk_period);
    return (a < 0.2) || (a > clk_period - 0.2) || (b < 0.2) || (b > pclk_period - 0.2);
  endfunction

  task automatic away_from_edges();
    while (near_edge($realtime)) #(0.3);
  endtask

  // A reset of the minimum length at a random phase. Every reset of the bench
  // is driven here, and the times are noted in the same step.
  task automatic pulse_reset(bit main, bit apb_side, real delay_ns);
    #(delay_ns);
    away_from_edges();
    if (main) begin
      rst_n = 1'b0;
      rst_falls++;
    end
    if (apb_side) begin
      presetn = 1'b0;
      preset_falls++;
    end
    #(4.0 * pclk_period + 0.01 * real'($urandom % 100));
    away_from_edges();
    if (main) begin
      rst_n         = 1'b1;
      rst_rise_time = $realtime;
    end
    if (apb_side) presetn = 1'b1;
  endtask

  task automatic start_run(int seed_default);
    int seed;
    seed = seed_default;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // Both clocks run before the first reset, so the reset synchronizers
    // leave their random start and the reset then reaches every flip-flop
    // as an edge.
    pulse_reset(1, 1, 3.0 * pclk_period + 1.3);
    wait_clk(10);
  endtask

  task automatic wait_outputs(int limit);
    int n;
    n = 0;
    while (outputs_pending() && n < limit) begin
      @(posedge clk);
      n++;
    end
  endtask

  // Every row that the model expects must have left in full
  task automatic finish_run();
    pass_record p;
    wait_outputs(6000);
    p = output_pass();
    if (p != null) fail($sformatf("row %0d never completed: %0d of 128 pixels (row end at cycle %0d)",
                                  p.centre_row, p.xfers, p.t_end));
    idle_cycles(300);
    apb::read_counters();
    idle_cycles(20);
    $display("rows checked %0d, pixels %0d, events offered %0d, dropped by the queue rules %0d",
             rows_checked, pixels_checked, offered_total, dropped_total);
    $display("APB accesses %0d, longest %0d pclk cycles", apb_accesses, apb_cycles_max);
    zero_report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void zero_need_check(string what, int count, int need);
    if (need != 0 && count == 0) fail($sformatf("the run checked no %s", what));
  endfunction

  function automatic void zero_report();
    string revision;
    string sent;
    revision = "1.1";
    sent     = "with depth 0";
    if (rev_1_0) begin
      revision = "1.0";
      sent     = "with that depth";
    end
    $display("revision %s: %0d pixels with confidence 0 and a nonzero computed depth, checked to be sent %s",
             revision, zero_total.zeroed, sent);
    $display("  of them: below CONF_MIN %0d, level 0 at CONF_MIN 0 %0d, over WRAP_TOL %0d (by exactly 1: %0d),",
             zero_total.faint, zero_total.level_zero, zero_total.ambiguous, zero_total.past_tolerance);
    $display("  held by depth_ready %0d, in passes with CONF_MIN or WRAP_TOL written while they ran %0d (%0d passes)",
             zero_total.stalled, zero_total.changed_zeroed, zero_total.changed_passes);
    $display("  error of exactly WRAP_TOL with the depth kept %0d, absent centres %0d", zero_total.at_tolerance,
             zero_total.absent);
    zero_need_check("confidence-0 pixel with a nonzero computed depth", zero_total.zeroed, zero_need.zeroed);
    zero_need_check("such pixel below CONF_MIN", zero_total.faint, zero_need.faint);
    zero_need_check("such pixel with level 0 at CONF_MIN 0", zero_total.level_zero, zero_need.level_zero);
    zero_need_check("such pixel over WRAP_TOL", zero_total.ambiguous, zero_need.ambiguous);
    zero_need_check("such pixel held by depth_ready", zero_total.stalled, zero_need.stalled);
    zero_need_check("such pixel over WRAP_TOL by exactly 1", zero_total.past_tolerance, zero_need.past_tolerance);
    zero_need_check("pixel with an error of exactly WRAP_TOL", zero_total.at_tolerance, zero_need.at_tolerance);
    zero_need_check("absent centre", zero_total.absent, zero_need.absent);
    zero_need_check("such pixel in a pass with CONF_MIN or WRAP_TOL written while it ran", zero_total.changed_zeroed,
                    zero_need.changed_zeroed);
  endfunction

  function automatic pass_record pass_of_row(int num);
    for (int i = passes.size() - 1; i >= 0; i--) begin
      if (!passes[i].flush) begin
        if (passes[i].bottom.num == num) return passes[i];
      end
    end
    return null;
  endfunction

  task automatic wait_pass_pixels(int num, int pixels);
    pass_record p;
    p = null;
    while (p == null) begin
      @(posedge clk);
      p = pass_of_row(num);
    end
    while (p.xfers < pixels) @(posedge clk);
  endtask

  function automatic string pct_text(longint accepted, longint total);
    if (accepted == total) return "100";
    return $sformatf("%.3f", 100.0 * real'(accepted) / real'(total));
  endfunction

  function automatic void mark_load();
    offered_total = 0;
    dropped_total = 0;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint drops;
    longint offered_count;
    start_run(11);
    apb::write_regs(sensor_regs(1000 + int'($urandom % 500), 1500 + int'($urandom % 900)));
    idle_cycles(10);
    mark_load();
    tdc::row(0, 4000, 2, LOAD_FULL);
    tdc::row(1, 4000, 2, LOAD_FULL);
    tdc::row(2, 420, 1, LOAD_FULL);
    tdc::row(3, 420, 1, LOAD_FULL);
    tdc_drain();
    offered_count = offered_total;
    wait_outputs(2000);
    idle_cycles(40);
    apb::drop_total(drops);
    if (dropped_total != 0) fail($sformatf("the queue rules drop %0d events at one event per bank per cycle", dropped_total));
    $display("full load: %0d events offered", offered_count);
    $display("FIGURE row_cycles %0d", row_cycles_max);
    $display("FIGURE accept_pct %s", pct_text(offered_count - drops, offered_count));
    finish_run();
  endtask

  // ==========================================================================
  // Run: single-period load and drain steals
  // ==========================================================================

  task automatic test_fullload();
    longint drops;
    longint offered_count;
    start_run(12);
    apb::write_regs(sensor_regs(700, 1900));
    idle_cycles(10);

    mark_load();
    for (int r = 0; r < 6; r++) tdc::row(r, 420, 1, LOAD_FULL_P0);
    tdc_drain();
    offered_count = offered_total;
    wait_outputs(1000);
    idle_cycles(40);
    apb::drop_total(drops);
    apb::clear_counters();
    if (dropped_total != 0 || drops != 0) fail($sformatf("single-period load: %0d events dropped", drops));
    $display("single-period load: %0d events offered", offered_count);
    $display("FIGURE accept_pct_single %s", pct_text(offered_count - drops, offered_count));

    mark_load();
    for (int r = 6; r < 12; r++) tdc::row(r, 420, 1, LOAD_STEAL);
    tdc_drain();
    offered_count = offered_total;
    wait_outputs(1000);
    idle_cycles(40);
    apb::drop_total(drops);
    if (dropped_total != 0 || drops != 0) fail($sformatf("steal pattern: %0d events dropped", drops));
    $display("steal pattern: %0d events offered", offered_count);
    $display("FIGURE accept_pct_steal %s", pct_text(offered_count - drops, offered_count));
    finish_run();
  endtask

  // ==========================================================================
  // Run: random traffic and settings
  // ==========================================================================

  task automatic random_apb(int n);
    logic [31:0] data;
    reg_t        r;
    for (int i = 0; i < n; i++) begin
      r = reg_t'(int'($urandom % 14));
      case ($urandom % 4)
        0:       apb::read(addr_of(r), data);
        1:       apb::write(addr_of(r), $urandom);
        default: if (reg_is_pass_constant(r)) apb::write(addr_of(r), reg_value(random_regs(), r));
                 else apb::read(addr_of(r), data);
      endcase
    end
  endtask

  task automatic test_random();
    int row;
    int dwell;
    int inner;
    zero_need.zeroed = 1;

    start_run(13);
    apb::write_regs(random_regs());
    idle_cycles(10);
    row = int'($urandom % 90);
    for (int n = 0; n < 14; n++) begin
      tdc::load_pct = 10 + int'($urandom % 90);
      ready_mode    = READY_RANDOM;
      ready_pct     = 60 + int'($urandom % 41);
      dwell         = 600 + int'($urandom % 300);
      // The next frame waits for the flush pass of row 95
      if (row == 0) wait_outputs(2000);
      if ($urandom % 4 == 0) apb::write_regs(random_regs());
      fork
        begin
          tdc::row(row, dwell, 1 + int'($urandom % 30), LOAD_RANDOM);
          // A start inside the row and a start in the end cycle are ignored
          if ($urandom % 2 == 0) begin
            inner = 1 + int'($urandom % (dwell - 2));
            tdc::words[inner].start = 1;
            tdc::words[inner].row   = 7'($urandom % 96);
          end
          if ($urandom % 2 == 0) tdc::words[dwell - 1].start = 1;
          tdc_drain();
        end
        begin
          wait_clk(40 + int'($urandom % 200));
          random_apb(3 + int'($urandom % 4));
        end
      join
      // Events outside rows are ignored
      if ($urandom % 3 == 0) begin
        for (int i = 0; i < 5; i++) tdc::push(tdc::load(LOAD_RANDOM, i));
        tdc_drain();
      end
      row = (row + 1) % 96;
      if ($urandom % 8 == 0) row = (row + 1) % 96;
    end
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // ==========================================================================
  // Run: collisions, queue overflow and counters
  // ==========================================================================

  task automatic test_collide();
    tdc_word_t   w;
    logic [31:0] data;
    int          b;
    start_run(14);
    apb::write_regs(random_regs());
    idle_cycles(10);

    // Collisions and overflow
    for (int r = 0; r < 4; r++) begin
      w       = tdc::idle();
      w.start = 1;
      w.row   = 7'(r);
      tdc::push(w);
      for (int k = 0; k < 12; k++) begin
        tdc::burst(2 + int'($urandom % 3), int'($urandom % NB), 1 + int'($urandom % 14), ($urandom % 3) == 0);
        for (int i = 0; i < int'($urandom % 8); i++) tdc::push(tdc::load(LOAD_LIGHT, i));
      end
      while (tdc::size() < 429) tdc::push(tdc::load(LOAD_LIGHT, 0));
      w      = tdc::load(LOAD_RANDOM, 0);
      w.stop = 1;
      tdc::push(w);
      // Outside a row: neither queued nor counted
      tdc::burst(4, int'($urandom % NB), 8, 0);
      tdc::push(tdc::idle());
      tdc_drain();
    end
    wait_outputs(1000);
    idle_cycles(40);
    apb::read_counters();

    // Clear while idle, then counts from zero
    apb::clear_counters();
    apb::read_counters();

    // Clear while drops are counted every cycle
    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'd4;
    tdc::push(w);
    for (int i = 0; i < 600; i++) begin
      w = tdc::idle();
      for (int l = 0; l < 4; l++) tdc::put(w, l, 0, 0, 0);
      tdc::push(w);
    end
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    wait_clk(100);
    apb::write(ADDR_DROP_BASE, 0);
    apb::read(ADDR_DROP_BASE, data);
    apb::write(ADDR_DROP_BASE, 32'hFFFF_FFFF);
    apb::read(ADDR_DROP_BASE, data);
    tdc_drain();
    idle_cycles(40);
    apb::read_counters();

    // Saturation at 65535
    b       = NB - 1;
    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'd5;
    tdc::push(w);
    for (int i = 0; i < 21950; i++) begin
      w = tdc::idle();
      for (int l = 0; l < 4; l++) tdc::put(w, l, b, 0, 1);
      tdc::push(w);
    end
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    tdc_drain();
    idle_cycles(40);
    apb::read_counters();
    apb::read(ADDR_DROP_BASE + 12'(4 * b), data);
    if (data !== 32'h0000_FFFF) fail($sformatf("DROP%0d read %h after 65,000 drops, expected 0000ffff", b, data));
    idle_cycles(10);
    run_row(6, 420, 1, LOAD_LIGHT);
    run_row(7, 420, 1, LOAD_LIGHT);
    finish_run();
  endtask

  // ==========================================================================
  // Run: one pixel on both periods
  // ==========================================================================

  task automatic test_forward();
    tdc_word_t w;
    int        gaps [8] = '{0, 1, 2, 3, 4, 6, 11, 40};
    int        base;
    int        c;
    zero_need.zeroed     = 1;
    zero_need.level_zero = 1;

    start_run(15);
    apb::write_regs(direct_regs());
    idle_cycles(10);
    for (int r = 0; r < 6; r++) begin
      w       = tdc::idle();
      w.start = 1;
      w.row   = 7'(r);
      tdc::push(w);
      // Pairs on one pixel at distance gap, periods in both orders
      for (int g = 0; g < 8; g++) begin
        for (int b = 0; b < NB; b++) begin
          c    = b + NB * (g + 8 * (r % 2));
          base = tdc::size();
          for (int i = 0; i <= gaps[g]; i++) tdc::push(tdc::idle());
          tdc::put_at(base, b, c, int'($urandom % 4096), (r / 2) % 2);
          tdc::put_at(base + gaps[g], (b + g + 1) % 4, c, int'($urandom % 4096), 1 - (r / 2) % 2);
          if (r >= 4) tdc::put_at(base + gaps[g], (b + g + 2) % 4, c, int'($urandom % 4096), (r / 2) % 2);
        end
      end
      // One pixel every cycle, periods alternating
      for (int i = 0; i < 24; i++) begin
        w = tdc::idle();
        tdc::put(w, i % 4, NB * 20 + (r % NB), int'($urandom % 4096), (i / (1 + r % 3)) % 2);
        tdc::push(w);
      end
      // After idle cycles
      for (int k = 0; k < 4; k++) begin
        w = tdc::idle();
        tdc::put(w, k, NB * 24 + k, int'($urandom % 4096), k % 2);
        tdc::push(w);
        for (int i = 0; i < 5 + 7 * k; i++) tdc::push(tdc::idle());
        w = tdc::idle();
        tdc::put(w, 3 - k, NB * 24 + k, int'($urandom % 4096), 1 - k % 2);
        tdc::push(w);
      end
      while (tdc::size() < 419) tdc::push(tdc::idle());
      w      = tdc::idle();
      w.stop = 1;
      tdc::push(w);
      tdc::push(tdc::idle());
      tdc_drain();
    end
    run_row(6, 420, 1, LOAD_NONE);
    finish_run();
  endtask

  // ==========================================================================
  // Run: events at the row end
  // ==========================================================================

  task automatic test_rowend();
    tdc_word_t w;
    int        n;
    int        b;
    int        last;
    zero_need.zeroed = 1;

    start_run(16);
    apb::write_regs(direct_regs());
    idle_cycles(10);
    for (int r = 0; r < 3 * NB + 2; r++) begin
      b       = r % NB;
      n       = 1 + (r * 5) % 12;
      w       = tdc::load(LOAD_LIGHT, 0);
      w.start = 1;
      w.row   = 7'(r);
      tdc::put(w, 3, tdc::random_column(b), int'($urandom % 4096), int'($urandom % 2));
      tdc::push(w);
      for (int i = 1; i < 420 - n; i++) tdc::push(tdc::load(LOAD_LIGHT, i));
      // All lanes on one bank in the last cycles, end cycle included
      for (int i = 0; i < n; i++) begin
        w = tdc::idle();
        for (int l = 0; l < 4; l++)
          tdc::put(w, l, (r % 3 == 2) ? b : tdc::random_column(b), int'($urandom % 4096), int'($urandom % 2));
        tdc::push(w);
      end
      last = tdc::size() - 1;
      tdc::words[last].stop = 1;
      if (r % 3 == 1) begin
        // An event only in the end cycle
        tdc::words[last].valid = '0;
        tdc::put_at(last, 0, b, int'($urandom % 4096), 0);
      end
    end
    // Each row opens in the cycle after the previous one ends
    tdc_drain();
    run_row(3 * NB + 2, 420, 1, LOAD_LIGHT);
    finish_run();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic apb_noise(int n);
    for (int i = 0; i < n; i++) begin
      @(negedge pclk);
      apb_psel    = 1'($urandom);
      apb_penable = 1'($urandom);
      apb_pwrite  = 1'($urandom);
      apb_paddr   = 12'($urandom) & 12'h07C;
      apb_pwdata  = $urandom;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Registers read back after a reset: all reset by rst_n, kept by presetn
  task automatic reset_in_transfer(bit main, bit apb_side, real offset_ns, bit write);
    reg_t        r;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    longint      s_cyc;

    r     = reg_t'(1 + int'($urandom % 8));
    value = $urandom & reg_mask(r);
    old   = reg_value(regs, r);
    s_cyc = cyc;
    fork
      apb::access(write, addr_of(r), value, !apb_side, 0, rdata, err, aborted);
      begin
        @(apb_setup_event);
        pulse_reset(main, apb_side, offset_ns);
      end
    join

    // Access at the first edge after the release
    apb::access(0, ADDR_ID, 0, 1, 1, rdata, err, aborted);

    if (apb_side && write) begin
      // Cut-off write: whole or not at all
      apb::access(0, addr_of(r), 0, 0, 0, rdata, err, aborted);
      if (main) begin
        if (err) begin
          wait_pclk_edges_after_release(6);
          apb::access(0, addr_of(r), 0, 0, 0, rdata, err, aborted);
        end
        if (err || rdata !== reg_value(regs, r))
          fail($sformatf("%s read %h (pslverr %b) after both resets, expected reset value %h",
                         reg_name(r), rdata, err, reg_value(regs, r)));
      end else if (err || (rdata !== old && rdata !== value)) begin
        fail($sformatf("%s read %h after a write of %h cut off by presetn, expected %h or %h",
                       reg_name(r), rdata, value, old, value));
      end else if (rdata === value && value !== old) begin
        regs = reg_write(regs, r, value);
        wlog.push_back('{s: s_cyc, d: cyc, r: r, data: value});
      end
    end
    wait_pclk_edges_after_release(6);
    apb::read_all();
  endtask

  // A reset in a transfer, then an access to another address at the first
  // edge allowed. Either may be unmapped, so that an error or a read value
  // left over from the cut transfer shows in the next one.
  task automatic reset_between(bit main, bit apb_side, real offset_ns, bit first_unmapped, bit next_unmapped);
    logic [11:0] first_addr;
    logic [11:0] next_addr;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    bit          write;

    write      = 1'($urandom);
    first_addr = first_unmapped ? (12'h044 | 12'($urandom % 4)) : (write ? ADDR_ID : ADDR_WEIGHT_LO);
    next_addr  = next_unmapped ? (12'h028 | 12'($urandom % 4)) : ADDR_ID;
    fork
      apb::access(write, first_addr, $urandom, !apb_side, 0, rdata, err, aborted);
      begin
        @(apb_setup_event);
        pulse_reset(main, apb_side, offset_ns);
      end
    join
    if (main) wait_pclk_edges_after_release(5);
    apb::access(0, next_addr, 0, 1, 1, rdata, err, aborted);
    wait_pclk_edges_after_release(6);
    apb::access(0, first_addr, 0, 1, 0, rdata, err, aborted);
  endtask

  // Every row that the model expects has left before the next reset
  task automatic expect_rows_out(int limit);
    pass_record p;
    wait_outputs(limit);
    p = output_pass();
    if (p != null) fail($sformatf("row %0d never completed: %0d of 128 pixels (row end at cycle %0d)",
                                  p.centre_row, p.xfers, p.t_end));
  endtask

  // rst_n falls while every lane carries an event in every cycle and a
  // pixel is held off. The next row opens at the eighth edge after the
  // release with the lanes still busy, and is checked as a centre row.
  // It takes the reset RECIP values, so every event has phase 0 and a
  // stale event shows as a nonzero depth. A large CONF_SHIFT keeps the
  // confidence below 255, so that it follows the event count.
  task automatic reset_busy_lanes(int first);
    regs_t cfg;
    cfg      = direct_regs();
    cfg.conf = {16'd0, 8'd0, 4'd0, 4'd9};
    for (int r = first; r < first + 2; r++) run_row(r, 420, 1, LOAD_LIGHT);
    tdc::load_pct = 100;
    tdc::row(first + 2, 420, 1, LOAD_RANDOM);
    wait_pass_pixels(first + 1, 10 + int'($urandom % 40));
    ready_mode = READY_LOW;
    wait_clk(20 + int'($urandom % 40));
    if (depth_valid !== 1'b1) bench_error("no pixel was held off when rst_n fell");
    pulse_reset(1, 0, 0.01 * real'($urandom % 1300));

    // Rest of the row dropped
    tdc::words.delete();
    @(posedge clk);
    fork
      begin
        for (int i = 0; i < 6; i++) tdc::push(tdc::load(LOAD_RANDOM, i));
        tdc::row(first + 2, 700, 1, LOAD_RANDOM);
        tdc_drain();
      end
      begin
        wait_pclk_edges_after_release(6);
        apb::write_regs(cfg);
      end
    join
    ready_mode = READY_HIGH;
    run_row(first + 3, 420, 1, LOAD_RANDOM);
    run_row(first + 4, 420, 1, LOAD_LIGHT);
    expect_rows_out(1000);
    tdc::load_pct = 50;
  endtask

  task automatic test_reset();
    int          length;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    int          seed;

    zero_need.zeroed = 1;

    seed = 17;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Random start: inputs toggle before the first reset
    tdc_noise  = 1;
    ready_mode = READY_RANDOM;
    ready_pct  = 50;
    fork
      apb_noise(12);
      wait_clk(37);
    join
    #(0.01 * real'($urandom % 1300));
    tdc_noise = 0;
    fork
      pulse_reset(1, 0, 0.0);
      pulse_reset(0, 1, 0.01 * real'($urandom % 2000));
    join
    ready_mode = READY_HIGH;
    wait_pclk_edges_after_release(6);
    apb::read_all();

    // First access after each reset alone, and after both
    pulse_reset(1, 0, 0.01 * real'($urandom % 4000));
    apb::access(0, ADDR_ID, 0, 1, 1, rdata, err, aborted);
    wait_pclk_edges_after_release(5);
    apb::access(0, ADDR_ID, 0, 1, 0, rdata, err, aborted);
    apb::write_regs(direct_regs());
    pulse_reset(0, 1, 0.01 * real'($urandom % 4000));
    apb::access(0, ADDR_WEIGHT_LO, 0, 1, 1, rdata, err, aborted);
    apb::read_all();
    pulse_reset(1, 1, 0.01 * real'($urandom % 4000));
    apb::access(0, ADDR_WEIGHT_LO, 0, 1, 1, rdata, err, aborted);
    wait_pclk_edges_after_release(2);
    apb::access(0, ADDR_ID, 0, 1, 0, rdata, err, aborted);
    wait_pclk_edges_after_release(5);
    apb::read_all();

    // A transfer that starts while rst_n is low
    fork
      pulse_reset(1, 0, 0.01 * real'($urandom % 4000));
      begin
        #(60.0 + 0.01 * real'($urandom % 4000));
        apb::access(1, ADDR_WEIGHT_HI, 32'hFFFF_FFFF, 1, 1, rdata, err, aborted);
      end
    join
    wait_pclk_edges_after_release(6);
    apb::check(ADDR_WEIGHT_HI);

    // Transfers starting at each of the first five pclk edges after rst_n
    for (int j = 1; j <= 5; j++) begin
      pulse_reset(1, 0, 0.01 * real'($urandom % 4000));
      if (j > 1) begin
        wait_pclk_edges_after_release(j - 1);
        #(1.0);
      end
      apb::access(1'(j % 2), (j % 2 == 1) ? ADDR_WEIGHT_HI : ADDR_ID, $urandom, 1, 1, rdata, err, aborted);
      wait_pclk_edges_after_release(6);
      apb::check(ADDR_WEIGHT_HI);
    end

    // Each reset in each clk cycle of a register transfer
    apb::write_regs(direct_regs());
    length = int'($ceil(real'(apb_last_cycles) * pclk_period / clk_period)) + 2;
    if (length > 48) length = 48;
    $display("register transfer of %0d pclk cycles: resets swept over %0d clk cycles", apb_last_cycles, length);
    for (int k = 0; k < length; k++) begin
      reset_in_transfer(1, 0, (real'(k) + 0.01 * real'($urandom % 100)) * clk_period, k % 3 != 2);
      apb::write_regs(direct_regs());
    end
    for (int k = 0; k < length; k++)
      reset_in_transfer(0, 1, (real'(k) + 0.01 * real'($urandom % 100)) * clk_period, k % 3 != 2);
    for (int k = 0; k < 6; k++) begin
      reset_in_transfer(1, 1, (real'(k) + 0.01 * real'($urandom % 100)) * pclk_period, 1);
      apb::write_regs(direct_regs());
    end

    // Resets in mid-traffic
    idle_cycles(10);
    for (int r = 0; r < 4; r++) run_row(r, 420, 1, LOAD_RANDOM);
    fork
      run_row(4, 420, 1, LOAD_RANDOM);
      pulse_reset(1, 0, 0.01 * real'($urandom % 100) + clk_period * real'(60 + $urandom % 100));
    join
    // The interrupted row is sent again: the line buffer must not hold the row before it
    wait_clk(10);
    apb::write_regs(direct_regs());
    for (int r = 4; r < 9; r++) run_row(r, 420, 1, LOAD_RANDOM);
    fork
      run_row(9, 420, 1, LOAD_RANDOM);
      pulse_reset(0, 1, 0.01 * real'($urandom % 100) + clk_period * real'(60 + $urandom % 100));
    join
    apb::read_all();
    for (int r = 10; r < 13; r++) run_row(r, 420, 1, LOAD_RANDOM);
    fork
      run_row(13, 420, 1, LOAD_RANDOM);
      pulse_reset(1, 1, 0.01 * real'($urandom % 100) + clk_period * real'(60 + $urandom % 100));
    join
    wait_clk(10);
    for (int r = 13; r < 17; r++) run_row(r, 420, 1, LOAD_RANDOM);
    expect_rows_out(1000);

    // Each reset in each clk cycle of a transfer, mapped and unmapped in turn
    apb::write_regs(direct_regs());
    for (int k = 0; k < length; k++) begin
      reset_between(0, 1, (real'(k) + 0.01 * real'($urandom % 100)) * clk_period, k % 2 == 0, k % 2 == 1);
      reset_between(0, 1, (real'(k) + 0.01 * real'($urandom % 100)) * clk_period, k % 4 < 2, k % 4 == 3);
    end
    for (int k = 0; k < length; k++) begin
      reset_between(1, 0, (real'(k) + 0.01 * real'($urandom % 100)) * clk_period, k % 2 == 0, k % 2 == 1);
      apb::write_regs(direct_regs());
    end
    idle_cycles(10);

    reset_busy_lanes(20);
    finish_run();
  endtask

  // ==========================================================================
  // Run: whole frame
  // ==========================================================================

  task automatic test_frame();
    zero_need.zeroed     = 1;
    zero_need.level_zero = 1;

    start_run(18);
    apb::write_regs(direct_regs());
    idle_cycles(10);
    for (int r = 0; r < 96; r++) tdc::row(r, 398, 2, LOAD_LIGHT);
    tdc_drain();
    idle_cycles(900);
    for (int r = 0; r < 96; r++) begin
      if (emitted_rows[r] != 1) fail($sformatf("row %0d left %0d times in the frame", r, emitted_rows[r]));
    end

    // Reset in mid-frame
    for (int r = 0; r < 5; r++) run_row(r, 410, 1, LOAD_LIGHT);
    fork
      run_row(5, 410, 1, LOAD_LIGHT);
      pulse_reset(1, 0, clk_period * real'(100 + $urandom % 50) + 0.37);
    join
    wait_clk(10);
    apb::write_regs(direct_regs());
    for (int r = 5; r < 11; r++) run_row(r, 410, 1, LOAD_LIGHT);
    expect_rows_out(1000);

    // The last rows after a reset: row 95 after none, one and two rows,
    // next to a skipped row, so that each line buffer slot holds row 95
    tail_after_reset('{95});
    tail_after_reset('{93, 95});
    tail_after_reset('{92, 94, 95});
    tail_after_reset('{94, 95});
    tail_after_reset('{95});
    finish_run();
  endtask

  task automatic tail_after_reset(int numbers [$]);
    pulse_reset(1, 0, 0.01 * real'($urandom % 4000));
    wait_clk(10);
    apb::write_regs(direct_regs());
    foreach (numbers[i]) run_row(numbers[i], 410, 1, LOAD_LIGHT);
    expect_rows_out(1000);
  endtask

  // ==========================================================================
  // Run: output held off across row ends
  // ==========================================================================

  task automatic stall_at(int row, int pixel, int row_ends);
    int n;
    wait_pass_pixels(row, pixel);
    ready_mode = READY_LOW;
    n = rows.size();
    while (rows.size() < n + row_ends) @(posedge clk);
    wait_clk(50 + int'($urandom % 100));
    ready_mode = READY_HIGH;
  endtask

  task automatic test_overrun();
    zero_need.zeroed  = 1;
    zero_need.stalled = 1;
    zero_need.absent  = 1;

    start_run(19);
    apb::write_regs(direct_regs());
    idle_cycles(10);
    for (int r = 0; r < 3; r++) run_row(r, 420, 1, LOAD_LIGHT);

    // One row end while held off
    fork
      begin
        run_row(3, 420, 1, LOAD_LIGHT);
        run_row(4, 420, 1, LOAD_LIGHT);
        run_row(5, 1000, 1, LOAD_LIGHT);
      end
      stall_at(3, 40 + int'($urandom % 30), 1);
    join
    run_row(6, 420, 1, LOAD_LIGHT);
    run_row(7, 420, 1, LOAD_LIGHT);
    idle_cycles(40);
    apb::read_counters();

    // Two row ends while held off
    fork
      begin
        run_row(8, 420, 1, LOAD_LIGHT);
        run_row(9, 420, 1, LOAD_LIGHT);
        run_row(10, 420, 1, LOAD_LIGHT);
        run_row(11, 1000, 1, LOAD_LIGHT);
      end
      stall_at(8, 20 + int'($urandom % 30), 2);
    join
    for (int r = 12; r < 15; r++) run_row(r, 420, 1, LOAD_LIGHT);
    idle_cycles(40);
    apb::read_counters();
    apb::write(ADDR_OVERRUN, 0);
    run_row(15, 420, 1, LOAD_LIGHT);

    // Confidence-0 pixels held by depth_ready, rows long enough for no overrun
    ready_mode = READY_RANDOM;
    ready_pct  = 40;
    for (int r = 16; r < 19; r++) run_row(r, 1000, 1, LOAD_LIGHT);
    wait_outputs(2000);
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // ==========================================================================
  // Run: saturation
  // ==========================================================================

  // Saturated pixels cycle through re0+, re0-, im0+, im0-, then period 1
  task automatic saturate_row(int row, int first_column, int count, int extra);
    tdc_word_t w;
    int        phase;
    int        column;
    int        base;
    bit        taken [128];
    for (int x = 0; x < 128; x++) taken[x] = 0;
    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'(row);
    tdc::push(w);
    for (int j = 0; j < count; j += NB) begin
      base = tdc::size();
      for (int i = 0; i < 262 + extra; i++) tdc::push(tdc::idle());
      for (int k = 0; k < NB && j + k < count; k++) begin
        column        = first_column + j + k;
        taken[column] = 1;
        phase         = ((j + k) % 4 == 0) ? 0 : ((j + k) % 4 == 1) ? 512 : ((j + k) % 4 == 2) ? 256 : 768;
        for (int i = 0; i < 262 + extra; i++) tdc::put_at(base + i, k, column, phase, ((j + k) / 4) % 2);
      end
    end
    // 258 events of 127 stay below the limit
    base = tdc::size();
    for (int i = 0; i < 258; i++) tdc::push(tdc::idle());
    for (int i = 0; i < 258; i++) tdc::put_at(base + i, 0, 100 - (100 % NB), 0, row % 2);
    taken[100 - (100 % NB)] = 1;
    for (int i = 0; i < 120; i++) begin
      w = tdc::load(LOAD_LIGHT, i);
      for (int l = 0; l < 4; l++) begin
        if (w.valid[l] && taken[w.column[7 * l +: 7]]) w.valid[l] = 0;
      end
      tdc::push(w);
    end
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    tdc::push(tdc::idle());
    tdc_drain();
  endtask

  task automatic test_saturate();
    regs_t r;
    zero_need.zeroed         = 1;
    zero_need.faint          = 1;
    zero_need.level_zero     = 1;
    zero_need.ambiguous      = 1;
    zero_need.past_tolerance = 1;
    zero_need.at_tolerance   = 1;
    zero_need.absent         = 1;

    start_run(20);
    r           = direct_regs();
    r.weight_lo = 32'h9ABC_DEF9;
    r.weight_hi = 32'h7777_6543;
    apb::write_regs(r);
    idle_cycles(10);
    run_row(0, 420, 1, LOAD_LIGHT);
    saturate_row(1, 20, 8, 0);
    saturate_row(2, 21, 4, 30);
    saturate_row(3, 60, 8, 5);
    run_row(4, 420, 1, LOAD_LIGHT);
    run_row(5, 420, 1, LOAD_LIGHT);
    wrap_tolerance(6);
    level_bits(11);
    finish_run();
  endtask

  // ==========================================================================
  // Wrap tolerance
  // ==========================================================================

  // Test pixels hold one event per period and sit on even columns of a row
  // between empty rows. A neighbour then differs from the centre by 254 or
  // more, so with only WEIGHT[0] set each pixel is fused with itself alone.
  localparam int WRAP_WEIGHT = 8;
  localparam int WRAP_SCALE  = 8000;

  typedef struct {
    int row;
    int column;
    int count;
    int error;
    int tolerance;
    int phase0;
  } wrap_pixel_t;

  int          wrap_phase [1024];
  int          wrap_stamp [int];
  wrap_pixel_t wrap_pixels [$];

  function automatic regs_t wrap_regs(int tolerance);
    regs_t r;
    r             = direct_regs();
    r.depth_scale = 32'(WRAP_SCALE);
    r.wrap        = {16'(tolerance), 13'd0, 3'd7};
    r.conf        = {16'd0, 8'd1, 4'd0, 4'd3};
    r.weight_lo   = 32'(WRAP_WEIGHT);
    r.weight_hi   = 32'h0;
    return r;
  endfunction

  // Fused phase of each timestamp, and a timestamp for each phase reached
  function automatic void wrap_phases();
    int     phase;
    longint amplitude;
    for (int k = 0; k < 1024; k++) begin
      cordic(WRAP_WEIGHT * cosine(k), WRAP_WEIGHT * sine(k), phase, amplitude);
      wrap_phase[k] = phase;
      if (!wrap_stamp.exists(phase)) wrap_stamp[phase] = k;
    end
  endfunction

  // Timestamps for which count n wins with error e, phi_1 above or below u_n
  function automatic bit wrap_stamps(regs_t cfg, int count, int error, bit above, output int stamp0,
                                     output int stamp1);
    longint ratio;
    longint target;
    int     best_n;
    longint best_e;

    stamp0 = 0;
    stamp1 = 0;
    ratio  = longint'(cfg.ratio[17:0]);
    for (int k = 0; k < 1024; k++) begin
      target = longint'(count) * ratio + ((longint'(wrap_phase[k]) * ratio) >> 16);
      target = (target + longint'(above ? error : 65536 - error)) % 65536;
      if (!wrap_stamp.exists(int'(target))) continue;
      wrap_select(cfg, wrap_phase[k], int'(target), best_n, best_e);
      if (best_n == count && best_e == longint'(error)) begin
        stamp0 = k;
        stamp1 = wrap_stamp[int'(target)];
        return 1;
      end
    end
    return 0;
  endfunction

  // Each count wins with the tolerance and with the tolerance plus one, from
  // above and from below
  task automatic wrap_row(int row, int tolerance);
    tdc_word_t w;
    regs_t     cfg;
    int        column;
    int        error;
    int        stamp0;
    int        stamp1;

    cfg     = wrap_regs(tolerance);
    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'(row);
    tdc::push(w);
    column = 0;
    for (int n = 0; n < 8; n++) begin
      for (int above = 0; above < 2; above++) begin
        for (int extra = 0; extra < 2; extra++) begin
          error = tolerance + extra;
          if (!wrap_stamps(cfg, n, error, above == 1, stamp0, stamp1))
            bench_error($sformatf("no timestamps give count %0d with error %0d", n, error));
          w = tdc::idle();
          tdc::put(w, 0, column, stamp0, 0);
          tdc::push(w);
          w = tdc::idle();
          tdc::put(w, 1, column, stamp1, 1);
          tdc::push(w);
          wrap_pixels.push_back('{row: row, column: column, count: n, error: error, tolerance: tolerance,
                                  phase0: wrap_phase[stamp0]});
          column += 2;
        end
      end
    end
    while (tdc::size() < 419) tdc::push(tdc::idle());
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    tdc::push(tdc::idle());
    tdc_drain();
  endtask

  // Confidence is zero exactly where the error is over the tolerance, and the
  // depth follows the count, or is 0 with confidence 0 in revision 1.1
  function automatic void wrap_check();
    pass_record  p;
    logic [31:0] word;
    int          depth;
    bit          zero;
    foreach (wrap_pixels[i]) begin
      p = pass_of_row(wrap_pixels[i].row + 1);
      if (p == null) begin
        fail($sformatf("row %0d of the wrap tolerance never left", wrap_pixels[i].row));
        continue;
      end
      if (p.state != PASS_DONE) begin
        fail($sformatf("row %0d of the wrap tolerance left %0d of 128 pixels", wrap_pixels[i].row, p.xfers));
        continue;
      end
      word  = p.pixels[wrap_pixels[i].column];
      depth = wrap_pixels[i].count * WRAP_SCALE + ((wrap_pixels[i].phase0 * WRAP_SCALE) >> 16);
      zero  = wrap_pixels[i].error > wrap_pixels[i].tolerance;
      if (zero && !rev_1_0) depth = 0;
      if (word[15:0] !== 16'(depth) || (word[23:16] === 8'd0) != zero)
        fail($sformatf("row %0d column %0d, count %0d with error %0d at tolerance %0d: got %s, expected depth %0d%s",
                       wrap_pixels[i].row, wrap_pixels[i].column, wrap_pixels[i].count, wrap_pixels[i].error,
                       wrap_pixels[i].tolerance, pixel_text(word), depth,
                       zero ? " and confidence 0" : " and a confidence above 0"));
    end
  endfunction

  // With tolerances 0x0AAA and 0x0554, the winning errors set and clear
  // each of the 12 low error bits
  task automatic wrap_tolerance(int first);
    regs_t cfg;

    wrap_phases();
    wait_outputs(1000);
    cfg = wrap_regs('h0AAA);
    apb::write_regs(cfg);
    run_row(first, 420, 1, LOAD_NONE);
    wrap_row(first + 1, 'h0AAA);
    run_row(first + 2, 420, 1, LOAD_NONE);

    // The second tolerance is written once the first test row has left, so
    // that each pass can take only one of them
    wait_outputs(1000);
    cfg = wrap_regs('h0554);
    apb::write(ADDR_WRAP, cfg.wrap);
    wrap_row(first + 3, 'h0554);
    run_row(first + 4, 420, 1, LOAD_NONE);
    wait_outputs(1000);
    wrap_check();
  endtask

  // ==========================================================================
  // Confidence of one bit
  // ==========================================================================

  // Each confidence from 1 to 128 with a single bit set must keep its depth,
  // so that no bit of the confidence is missing from the depth's gate. Test
  // pixels sit as for the wrap tolerance, each with events at phase 0 and at
  // phase b on both periods. The first b whose amplitude leaves the wanted
  // level after LEVEL_SHIFT is taken.
  localparam int LEVEL_SHIFT = 4;

  typedef struct {
    int row;
    int column;
    int level;
  } level_pixel_t;

  level_pixel_t level_pixels [$];

  task automatic level_row(int row);
    tdc_word_t w;
    int        stamp [int];
    int        phase;
    longint    amplitude;
    int        level;
    int        column;

    for (int b = 0; b < 1024; b++) begin
      cordic(WRAP_WEIGHT * (cosine(0) + cosine(b)), WRAP_WEIGHT * (sine(0) + sine(b)), phase, amplitude);
      level = int'(amplitude >> LEVEL_SHIFT);
      if (level inside {1, 2, 4, 8, 16, 32, 64, 128} && !stamp.exists(level)) stamp[level] = b;
    end

    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'(row);
    tdc::push(w);
    column = 0;
    for (int k = 0; k < 8; k++) begin
      if (!stamp.exists(1 << k)) begin
        bench_error($sformatf("no phase gives confidence %0d", 1 << k));
        continue;
      end
      for (int period = 0; period < 2; period++) begin
        w = tdc::idle();
        tdc::put(w, 0, column, 0, period);
        tdc::put(w, 1, column, stamp[1 << k], period);
        tdc::push(w);
      end
      // Idle cycles drain the bank's queues, so that no event is dropped
      for (int i = 0; i < 4; i++) tdc::push(tdc::idle());
      level_pixels.push_back('{row: row, column: column, level: 1 << k});
      column += 2;
    end
    while (tdc::size() < 419) tdc::push(tdc::idle());
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    tdc::push(tdc::idle());
    tdc_drain();
  endtask

  function automatic void level_check();
    pass_record  p;
    logic [31:0] word;
    foreach (level_pixels[i]) begin
      p = pass_of_row(level_pixels[i].row + 1);
      if (p == null) begin
        fail($sformatf("row %0d of the confidence bits never left", level_pixels[i].row));
        continue;
      end
      if (p.state != PASS_DONE) begin
        fail($sformatf("row %0d of the confidence bits left %0d of 128 pixels", level_pixels[i].row, p.xfers));
        continue;
      end
      word = p.pixels[level_pixels[i].column];
      if (word[23:16] !== 8'(level_pixels[i].level) || word[15:0] === 16'd0)
        fail($sformatf("row %0d column %0d: got %s, expected confidence %0d with a depth above 0",
                       level_pixels[i].row, level_pixels[i].column, pixel_text(word), level_pixels[i].level));
    end
  endfunction

  // WRAP_TOL at its largest, so that no test pixel is ambiguous
  task automatic level_bits(int first);
    regs_t cfg;

    wait_outputs(1000);
    cfg      = wrap_regs('hFFFF);
    cfg.conf = {16'd0, 8'd0, 4'd0, 4'(LEVEL_SHIFT)};
    apb::write(ADDR_WRAP, cfg.wrap);
    apb::write(ADDR_CONF, cfg.conf);
    level_row(first);
    run_row(first + 1, 420, 1, LOAD_NONE);
    wait_outputs(1000);
    level_check();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    regs_t       r;
    tdc_word_t   w;
    logic [11:0] unmapped [8] = '{12'h004, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h100, 12'h808, 12'hFFC};

    zero_need.zeroed         = 1;
    zero_need.changed_zeroed = 1;

    start_run(21);
    apb::read_all();

    // Every register, reserved bits and address bits 1:0
    for (int k = 0; k < 3; k++) begin
      r        = random_regs();
      r.recip0 = $urandom;
      r.ratio  = $urandom;
      r.wrap   = $urandom;
      r.conf   = $urandom;
      apb::write_regs(r);
      apb::read_all();
    end
    apb::write(ADDR_RATIO | 12'h3, 32'h1234_5678);
    apb::check(ADDR_RATIO | 12'h1);
    apb::write(ADDR_ID, 32'h1234_5678);
    apb::check(ADDR_ID);
    apb::clear_counters();

    // Unmapped addresses: error, zero, no effect
    foreach (unmapped[i]) begin
      apb::write(unmapped[i], $urandom);
      apb::check(unmapped[i]);
    end
    apb::read_all();

    // Back to back transfers
    apb::access(1, ADDR_DEPTH_SCALE, 32'h0000_1357, 1, 0, rdata, err, aborted);
    apb::access(0, ADDR_DEPTH_SCALE, 0, 1, 1, rdata, err, aborted);
    apb::access(0, ADDR_ID, 0, 1, 1, rdata, err, aborted);

    // Writes while rows are in flight
    apb::write_regs(direct_regs());
    idle_cycles(10);
    run_row(0, 420, 1, LOAD_LIGHT);
    fork
      run_row(1, 420, 1, LOAD_RANDOM);
      begin
        wait_clk(100);
        apb::write(ADDR_RECIP0, 32'h0_8000);
        apb::write(ADDR_RECIP1, 32'h1_8000);
      end
    join
    fork
      run_row(2, 420, 1, LOAD_LIGHT);
      begin
        // The running pass keeps its constants. The new CONF_MIN and WRAP_TOL
        // give most pixels confidence 0, so a pass that took them in part
        // would show.
        wait_pass_pixels(1, 20);
        apb::write(ADDR_WEIGHT_LO, 32'h0000_000F);
        apb::write(ADDR_RATIO, 32'h0_4000);
        apb::write(ADDR_CONF, {16'd0, 8'd200, 4'd0, 4'd5});
        apb::write(ADDR_WRAP, {16'd100, 13'd0, 3'd7});
      end
    join
    // Writes on either side of a row end and of the first pixel
    for (int k = 0; k < 6; k++) begin
      fork
        run_row(3 + k, 420, 1, LOAD_LIGHT);
        begin
          wait_clk(420 - 60 + 15 * k);
          apb::write(ADDR_WEIGHT_LO, $urandom);
          apb::write(ADDR_CONF, $urandom & 32'h0000_0F03);
        end
      join
    end
    apb::read_all();

    // A different number of drops on each bank, read from its own counter
    apb::clear_counters();
    w       = tdc::idle();
    w.start = 1;
    w.row   = 7'd9;
    tdc::push(w);
    for (int b = 0; b < NB; b++) begin
      tdc::burst(4, b, 6 + 3 * b, 0);
      for (int i = 0; i < 10; i++) tdc::push(tdc::load(LOAD_LIGHT, i));
    end
    while (tdc::size() < 419) tdc::push(tdc::load(LOAD_LIGHT, 0));
    w      = tdc::idle();
    w.stop = 1;
    tdc::push(w);
    tdc_drain();
    wait_outputs(1000);
    idle_cycles(40);
    for (int b = 0; b < 4; b++) begin
      apb::read(ADDR_DROP_BASE + 12'(4 * b), rdata);
      $display("DROP%0d %0d", b, rdata[15:0]);
      if (b < NB && rdata[15:0] == 16'h0) fail($sformatf("DROP%0d read 0 after drops on bank %0d", b, b));
    end
    apb::read_all();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test_name;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk %.3f ns, pclk %.3f ns, NUM_BANKS %0d", test_name, clk_period, pclk_period, NB);
    case (test_name)
      "workload": test_workload();
      "fullload": test_fullload();
      "random":   test_random();
      "collide":  test_collide();
      "forward":  test_forward();
      "rowend":   test_rowend();
      "reset":    test_reset();
      "frame":    test_frame();
      "overrun":  test_overrun();
      "saturate": test_saturate();
      "regs":     test_regs();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
