// ----------------------------------------------------------------------------
// dfp_tb_stimulus.sv : TDC words and APB requests of the testbench
// ----------------------------------------------------------------------------

package dfp_tb_stimulus;

  import dfp_tb_model::*;

  // ==========================================================================
  // TDC lanes
  // ==========================================================================

  typedef struct packed {
    logic        start;
    logic [6:0]  row;
    logic        stop;
    logic [3:0]  valid;
    logic [27:0] column;
    logic [47:0] stamp;
    logic [3:0]  period;
  } tdc_word_t;

  localparam int LOAD_NONE    = 0;
  localparam int LOAD_FULL    = 1;
  localparam int LOAD_FULL_P0 = 2;
  localparam int LOAD_STEAL   = 3;
  localparam int LOAD_RANDOM  = 4;
  localparam int LOAD_LIGHT   = 5;

  // Words wait here until the lane driver sends one per clk cycle
  class tdc;
    static tdc_word_t words [$];
    static int        load_pct = 50;

    static function tdc_word_t idle();
      tdc_word_t w;
      w = '0;
      return w;
    endfunction

    static function void put(inout tdc_word_t w, input int lane, input int column, input int stamp,
                             input int period);
      w.valid[lane]            = 1'b1;
      w.column[7 * lane +: 7]  = column[6:0];
      w.stamp[12 * lane +: 12] = stamp[11:0];
      w.period[lane]           = period[0];
    endfunction

    static function void put_at(int index, int lane, int column, int stamp, int period);
      tdc_word_t w;
      w = words[index];
      put(w, lane, column, stamp, period);
      words[index] = w;
    endfunction

    static function void push(tdc_word_t w);
      words.push_back(w);
    endfunction

    static function int size();
      return words.size();
    endfunction

    static function int random_column(int b);
      return b + NB * int'($urandom % ((128 - b + NB - 1) / NB));
    endfunction

    // Banks over lanes in a random permutation, one event per bank
    static function void full_load(inout tdc_word_t w, input bit single_period);
      int lanes [4];
      int j;
      int t;
      for (int l = 0; l < 4; l++) lanes[l] = l;
      for (int l = 3; l > 0; l--) begin
        j        = int'($urandom % (l + 1));
        t        = lanes[l];
        lanes[l] = lanes[j];
        lanes[j] = t;
      end
      for (int b = 0; b < NB; b++)
        put(w, lanes[b], random_column(b), int'($urandom % 4096), single_period ? 0 : int'($urandom % 2));
    endfunction

    static function tdc_word_t load(int kind, int i);
      tdc_word_t w;
      w = idle();
      case (kind)
        LOAD_FULL:    full_load(w, 0);
        LOAD_FULL_P0: full_load(w, 1);
        LOAD_STEAL: begin
          for (int b = 0; b < NB; b++) put(w, b, b + NB * (i % 3), int'($urandom % 4096), 0);
        end
        LOAD_RANDOM: begin
          for (int l = 0; l < 4; l++) begin
            if (($urandom % 100) < load_pct)
              put(w, l, int'($urandom % 128), int'($urandom % 4096), int'($urandom % 2));
          end
        end
        LOAD_LIGHT: begin
          if (($urandom % 100) < 60)
            put(w, int'($urandom % 4), int'($urandom % 128), int'($urandom % 4096), int'($urandom % 2));
        end
        default: ;
      endcase
      return w;
    endfunction

    // One row of dwell cycles, start and end included, then gap idle cycles
    static function void row(int num, int dwell, int gap, int kind);
      tdc_word_t w;
      for (int i = 0; i < dwell; i++) begin
        w       = load(kind, i);
        w.start = (i == 0);
        w.row   = num[6:0];
        w.stop  = (i == dwell - 1);
        words.push_back(w);
      end
      for (int i = 0; i < gap; i++) words.push_back(idle());
    endfunction

    // Several lanes on one bank in each cycle
    static function void burst(int lanes, int bank, int length, bit same_pixel);
      tdc_word_t w;
      int        c;
      c = random_column(bank);
      for (int i = 0; i < length; i++) begin
        w = idle();
        for (int l = 0; l < lanes; l++)
          put(w, l, same_pixel ? c : random_column(bank), int'($urandom % 4096), int'($urandom % 2));
        words.push_back(w);
      end
    endfunction
  endclass

  // ==========================================================================
  // APB requests
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          judge;
    bit          immediate;
  } apb_request_t;

  // Requests are served in order by the single driver process of the bench
  class apb;
    static apb_request_t requests [$];
    static int           issued = 0;
    static int           served = 0;
    static logic [31:0]  reply_data [int];
    static bit           reply_err [int];
    static bit           reply_aborted [int];
    static event         kick;
    static event         done;

    static task access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit judge,
                       input bit immediate, output logic [31:0] rdata, output bit err, output bit aborted);
      int ticket;
      ticket = issued;
      issued++;
      requests.push_back('{write: write, addr: addr, wdata: wdata, judge: judge, immediate: immediate});
      -> kick;
      while (served <= ticket) @(done);
      rdata   = reply_data[ticket];
      err     = reply_err[ticket];
      aborted = reply_aborted[ticket];
      reply_data.delete(ticket);
      reply_err.delete(ticket);
      reply_aborted.delete(ticket);
    endtask

    static function void reply(logic [31:0] rdata, bit err, bit aborted);
      reply_data[served]    = rdata;
      reply_err[served]     = err;
      reply_aborted[served] = aborted;
      served++;
      -> done;
    endfunction

    static task write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit          err;
      bit          aborted;
      access(1, addr, data, 1, 0, rdata, err, aborted);
    endtask

    static task read(logic [11:0] addr, output logic [31:0] data);
      bit err;
      bit aborted;
      access(0, addr, 32'h0, 1, 0, data, err, aborted);
    endtask

    static task check(logic [11:0] addr);
      logic [31:0] data;
      read(addr, data);
    endtask

    static task write_regs(regs_t r);
      write(ADDR_RECIP0, r.recip0);
      write(ADDR_RECIP1, r.recip1);
      write(ADDR_RATIO, r.ratio);
      write(ADDR_DEPTH_SCALE, r.depth_scale);
      write(ADDR_WRAP, r.wrap);
      write(ADDR_CONF, r.conf);
      write(ADDR_WEIGHT_LO, r.weight_lo);
      write(ADDR_WEIGHT_HI, r.weight_hi);
    endtask

    static task read_counters();
      for (int b = 0; b < 4; b++) check(ADDR_DROP_BASE + 12'(4 * b));
      check(ADDR_OVERRUN);
    endtask

    static task read_all();
      check(ADDR_ID);
      check(ADDR_RECIP0);
      check(ADDR_RECIP1);
      check(ADDR_RATIO);
      check(ADDR_DEPTH_SCALE);
      check(ADDR_WRAP);
      check(ADDR_CONF);
      check(ADDR_WEIGHT_LO);
      check(ADDR_WEIGHT_HI);
      read_counters();
    endtask

    static task clear_counters();
      for (int b = 0; b < 4; b++) write(ADDR_DROP_BASE + 12'(4 * b), $urandom);
      write(ADDR_OVERRUN, $urandom);
    endtask

    static task drop_total(output longint total);
      logic [31:0] data;
      total = 0;
      for (int b = 0; b < 4; b++) begin
        read(ADDR_DROP_BASE + 12'(4 * b), data);
        total += longint'(data[15:0]);
      end
    endtask
  endclass

  // ==========================================================================
  // Register settings
  // ==========================================================================

  function automatic int rounded_div(longint n, longint d);
    return int'((n + d / 2) / d);
  endfunction

  // Periods in TDC bins, as software programs them
  function automatic regs_t sensor_regs(int p0, int p1);
    regs_t r;
    r             = regs_reset();
    r.recip0      = 32'(rounded_div(64'd1 << 26, p0));
    r.recip1      = 32'(rounded_div(64'd1 << 26, p1));
    r.ratio       = 32'(rounded_div(64'd65536 * p0, p1)) & 32'h3FFFF;
    r.depth_scale = 32'd3000;
    r.wrap        = {16'd2500, 13'd0, 3'd7};
    r.conf        = {16'd0, 8'd4, 4'd0, 4'd3};
    r.weight_lo   = 32'h2468_ACEF;
    r.weight_hi   = 32'h0000_0011;
    return r;
  endfunction

  function automatic regs_t random_regs();
    regs_t r;
    r.recip0      = $urandom & 32'hFFFFF;
    r.recip1      = $urandom & 32'hFFFFF;
    r.ratio       = $urandom & 32'h3FFFF;
    r.depth_scale = $urandom & 32'hFFFF;
    r.wrap        = {(($urandom % 3) == 0) ? 16'hFFFF : 16'($urandom % 20000), 13'd0, 3'($urandom)};
    r.conf        = {16'd0, 8'($urandom % 40), 4'd0, 4'($urandom % 8)};
    r.weight_lo   = $urandom;
    r.weight_hi   = $urandom;
    return r;
  endfunction

  // Phase equals the timestamp modulo 1024
  function automatic regs_t direct_regs();
    regs_t r;
    r             = regs_reset();
    r.recip0      = 32'h10000;
    r.recip1      = 32'h10000;
    r.ratio       = 32'h2000;
    r.depth_scale = 32'hFFFF;
    r.wrap        = {16'd3000, 13'd0, 3'd7};
    r.conf        = {16'd0, 8'd0, 4'd0, 4'd2};
    r.weight_lo   = 32'h1357_9BDF;
    r.weight_hi   = 32'h0000_1111;
    return r;
  endfunction

endpackage
