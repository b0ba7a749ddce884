// ----------------------------------------------------------------------------
// tb_dfp_registers.sv : APB bridge and register file across two clocks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dfp_registers;

  import dfp_pkg::*;

  localparam realtime PCLK_PERIOD   = 40.0;
  localparam realtime RESET_MINIMUM = 4 * PCLK_PERIOD;
  localparam int      ACCESS_LIMIT  = 16;

  // Typed-in ID: dfp4 at four banks, dfp at any other count
  localparam logic [31:0] PRODUCT_ID = (NUM_BANKS == 4) ? 32'h0DF4_0002 : 32'h0DF0_0002;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  // Both resets fall after 100 ns, so that every asynchronous reset sees an
  // edge whatever the random start state
  logic    rst_n = 1'b1;
  logic    presetn = 1'b1;
  realtime clk_period = 13.0;
  realtime main_release;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    #(real'($urandom_range(0, 12999)) / 1000.0);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(real'($urandom_range(0, 39999)) / 1000.0);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        rst_n_sync;
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [NUM_BANKS-1:0][2:0] drop_count_inc = '0;
  logic                      overrun_pulse = 1'b0;

  logic [19:0] cfg_recip0;
  logic [19:0] cfg_recip1;
  logic [17:0] cfg_ratio;
  logic [15:0] cfg_depth_scale;
  logic [2:0]  cfg_num_cand_m1;
  logic [15:0] cfg_wrap_tol;
  logic [3:0]  cfg_conf_shift;
  logic [7:0]  cfg_conf_min;
  logic [63:0] cfg_weights;

  dfp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (rst_n_sync)
  );

  dfp_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  dfp_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .drop_count_inc  (drop_count_inc),
    .overrun_pulse   (overrun_pulse),
    .cfg_recip0      (cfg_recip0),
    .cfg_recip1      (cfg_recip1),
    .cfg_ratio       (cfg_ratio),
    .cfg_depth_scale (cfg_depth_scale),
    .cfg_num_cand_m1 (cfg_num_cand_m1),
    .cfg_wrap_tol    (cfg_wrap_tol),
    .cfg_conf_shift  (cfg_conf_shift),
    .cfg_conf_min    (cfg_conf_min),
    .cfg_weights     (cfg_weights)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("ERROR %0t ns: %s", $realtime, message);
      end
    end
  endfunction

  // Outputs low while presetn is low
  initial begin
    #101;
    forever begin
      #0.5;
      // Confirmed 0.2 ns later, away from a change of presetn in this step
      if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 0)) begin
        #0.2;
      end
      if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 0)) begin
        check(0, $sformatf("APB outputs not low during presetn: %b %b %h",
                           apb_pready, apb_pslverr, apb_prdata));
        wait (presetn);
      end
    end
  end

  // Each request rise is executed at most once, and only after it rose
  bit request_pending = 0;
  int executed = 0;

  always @(posedge reg_req) begin
    request_pending = 1;
  end

  always @(posedge clk) begin
    if (u_regs.access && rst_n_sync && $realtime > 100.0) begin
      if (!request_pending) begin
        check(0, "access executed without a new request");
      end
      request_pending = 0;
      executed++;
    end
  end

  // Read data and error hold from one access to the next. The bridge reads
  // them only after the acknowledge, so a change in between would not show
  // in a transfer whose address is held, and is checked here instead.
  logic [31:0] held_data;
  logic        held_error;
  logic        held_access = 1'b1;

  always @(negedge clk) begin
    if ($realtime > 100.0 && !held_access
        && {u_regs.reg_rdata, u_regs.reg_error} !== {held_data, held_error}) begin
      check(0, $sformatf("read data %h or error %b changed without an access (held %h, %b)",
                         u_regs.reg_rdata, u_regs.reg_error, held_data, held_error));
    end
    held_data   = u_regs.reg_rdata;
    held_error  = u_regs.reg_error;
    held_access = u_regs.access;
  end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] offset;
    logic [31:0] mask;
    logic [31:0] reset;
    bit          counter;
  } register_t;

  register_t map [$];
  logic [31:0] model [logic [11:0]];

  function automatic void build_map();
    map.push_back('{ADDR_ID,          32'h0000_0000, PRODUCT_ID,   0});
    map.push_back('{ADDR_RECIP0,      32'h000F_FFFF, 32'h0,        0});
    map.push_back('{ADDR_RECIP1,      32'h000F_FFFF, 32'h0,        0});
    map.push_back('{ADDR_RATIO,       32'h0003_FFFF, 32'h0,        0});
    map.push_back('{ADDR_DEPTH_SCALE, 32'h0000_FFFF, 32'h0,        0});
    map.push_back('{ADDR_WRAP,        32'hFFFF_0007, 32'hFFFF_0000, 0});
    map.push_back('{ADDR_CONF,        32'h0000_FF0F, 32'h0,        0});
    map.push_back('{ADDR_WEIGHT_LO,   32'hFFFF_FFFF, 32'h8,        0});
    map.push_back('{ADDR_WEIGHT_HI,   32'hFFFF_FFFF, 32'h0,        0});
    for (int d = 0; d < 4; d++) begin
      map.push_back('{ADDR_DROP_BASE + 12'(4 * d), 32'h0, 32'h0, 1});
    end
    map.push_back('{ADDR_OVERRUN,     32'h0, 32'h0, 1});
  endfunction

  function automatic int find(logic [11:0] offset);
    foreach (map[i]) begin
      if (map[i].offset == {offset[11:2], 2'b00}) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void model_reset();
    foreach (map[i]) begin
      if (!map[i].counter) begin
        model[map[i].offset] = map[i].reset;
      end
    end
  endfunction

  function automatic void model_write(logic [11:0] offset, logic [31:0] data);
    int i;
    i = find(offset);
    if (i >= 0 && !map[i].counter) begin
      model[map[i].offset] = (model[map[i].offset] & ~map[i].mask) | (data & map[i].mask);
    end
  endfunction

  // Counters follow the clk-side clear strobe exactly
  logic [15:0] counter_model [5];

  function automatic logic [15:0] counted(logic [15:0] value, int increment, bit clear);
    int sum;
    sum = clear ? increment : int'(value) + increment;
    return sum > 65535 ? 16'hFFFF : 16'(sum);
  endfunction

  always @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      for (int c = 0; c < 5; c++) begin
        counter_model[c] <= 16'h0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        counter_model[b] <= counted(counter_model[b], int'(drop_count_inc[b]),
                                    u_regs.write && u_regs.hit_drop[b]);
      end
      counter_model[4] <= counted(counter_model[4], int'(overrun_pulse),
                                  u_regs.write && u_regs.hit_overrun);
    end
  end

  function automatic logic [31:0] expected(logic [11:0] offset);
    int i;
    i = find(offset);
    if (i < 0) begin
      return 32'h0;
    end
    if (!map[i].counter) begin
      return model[map[i].offset];
    end
    if (map[i].offset == ADDR_OVERRUN) begin
      return {16'h0, counter_model[4]};
    end
    if (int'((map[i].offset - ADDR_DROP_BASE) >> 2) >= NUM_BANKS) begin
      return 32'h0;
    end
    return {16'h0, counter_model[(map[i].offset - ADDR_DROP_BASE) >> 2]};
  endfunction

  // Counter events
  bit count_enable = 0;
  bit count_full = 0;

  always @(posedge clk) begin
    #1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      drop_count_inc[b] <= !count_enable ? 3'd0 :
                           count_full ? 3'd4 : 3'($urandom_range(0, 4));
    end
    overrun_pulse <= count_enable && (count_full || $urandom_range(0, 3) == 0);
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Values at the edge, read by the master 1 ns after it
  logic        sampled_ready;
  logic        sampled_error;
  logic [31:0] sampled_data;

  always @(posedge pclk) begin
    sampled_ready <= apb_pready;
    sampled_error <= apb_pslverr;
    sampled_data  <= apb_prdata;
  end

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] data;
    int          cycles;
    realtime     start;
    realtime     finish;
  } result_t;

  int longest_access = 0;
  bit preset_cut = 0;

  always @(negedge presetn) begin
    preset_cut = 1;
  end

  // Starts 1 ns after the next pclk edge, or at once when aligned is set
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, output result_t result,
                            input bit aligned = 0);
    bit access_phase;
    result = '{done: 0, error: 0, data: 0, cycles: 0, start: 0, finish: 0};
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
    preset_cut = 0;
    if (!presetn) begin
      return;
    end
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = address;
    apb_pwdata   = data;
    result.start = $realtime;
    access_phase = 0;
    forever begin
      @(posedge pclk);
      #1;
      if (preset_cut) begin
        break;
      end
      result.cycles++;
      if (access_phase && sampled_ready) begin
        result.done   = 1;
        result.error  = sampled_error;
        result.data   = sampled_data;
        result.finish = $realtime - 1.0;
        break;
      end
      apb_penable  = 1'b1;
      access_phase = 1;
      if (result.cycles > 4 * ACCESS_LIMIT) begin
        check(0, $sformatf("access to %h never completed", address));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data,
                                bit expect_error = 0, bit aligned = 0);
    result_t result;
    apb_access(1, address, data, result, aligned);
    check(result.done && result.error == expect_error,
          $sformatf("write %h: done %0d error %0d", address, result.done, result.error));
    if (result.done && !result.error) begin
      model_write(address, data);
      longest_access = result.cycles > longest_access ? result.cycles : longest_access;
    end
  endtask

  task automatic read_register(logic [11:0] address, bit expect_error = 0,
                               bit aligned = 0);
    result_t result;
    logic [31:0] want;
    apb_access(0, address, 32'h0, result, aligned);
    want = expected(address);
    check(result.done && result.error == expect_error,
          $sformatf("read %h: done %0d error %0d", address, result.done, result.error));
    check(result.data == want,
          $sformatf("read %h: %h, expected %h", address, result.data, want));
    if (result.done && !result.error) begin
      longest_access = result.cycles > longest_access ? result.cycles : longest_access;
    end
  endtask

  task automatic check_all();
    foreach (map[i]) begin
      read_register(map[i].offset);
    end
    check(cfg_recip0 == model[ADDR_RECIP0][19:0], "cfg_recip0");
    check(cfg_recip1 == model[ADDR_RECIP1][19:0], "cfg_recip1");
    check(cfg_ratio == model[ADDR_RATIO][17:0], "cfg_ratio");
    check(cfg_depth_scale == model[ADDR_DEPTH_SCALE][15:0], "cfg_depth_scale");
    check(cfg_num_cand_m1 == model[ADDR_WRAP][2:0], "cfg_num_cand_m1");
    check(cfg_wrap_tol == model[ADDR_WRAP][31:16], "cfg_wrap_tol");
    check(cfg_conf_shift == model[ADDR_CONF][3:0], "cfg_conf_shift");
    check(cfg_conf_min == model[ADDR_CONF][15:8], "cfg_conf_min");
    check(cfg_weights == {model[ADDR_WEIGHT_HI], model[ADDR_WEIGHT_LO]}, "cfg_weights");
  endtask

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------

  // Start an access at a given number of pclk edges after a release and
  // check it against the window of the main reset
  task automatic first_access_after_main(int edges, logic [11:0] address, logic [31:0] data);
    result_t result;
    realtime since;
    repeat (edges) @(posedge pclk);
    #1;
    apb_access(1, address, data, result, 1);
    since = result.start - main_release;
    check(result.done, "first access after rst_n did not complete");
    if (since < 3 * PCLK_PERIOD) begin
      check(result.error, $sformatf("access %0.1f ns after rst_n release without pslverr", since));
    end else if (since >= RESET_MINIMUM) begin
      check(!result.error, $sformatf("access %0.1f ns after rst_n release with pslverr", since));
    end
    if (result.done && !result.error) begin
      model_write(address, data);
    end
  endtask

  task automatic pulse_main(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    main_release = $realtime;
  endtask

  // Main reset at a point of a transfer: edges after its start plus an offset
  task automatic main_reset_in_transfer(bit write, int edges);
    result_t result;
    bit      ready_at_fall;
    realtime fall;
    fork
      apb_access(write, ADDR_WEIGHT_HI, 32'hA5A5_5A5A ^ 32'(edges), result);
      begin
        @(posedge pclk);
        repeat (edges) @(posedge pclk);
        #(real'($urandom_range(1000, 39000)) / 1000.0);
        fall = $realtime;
        ready_at_fall = apb_pready;
        pulse_main(RESET_MINIMUM);
      end
    join
    check(result.done, "access cut by rst_n did not complete");
    if (result.done && result.finish > fall && !ready_at_fall) begin
      check(result.error, $sformatf("access in progress at rst_n (edge %0d) without pslverr", edges));
    end
    model_reset();
    first_access_after_main(edges % 8, ADDR_RATIO, 32'h0001_55AA);
    repeat (6) @(posedge pclk);
    check_all();
  endtask

  // APB reset at a point of a write whose data differs in every bit
  task automatic preset_in_transfer(bit write, int edges);
    result_t result;
    result_t first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = $urandom;
    new_value = ~old_value;
    write_register(ADDR_WEIGHT_HI, old_value);
    fork
      apb_access(write, ADDR_WEIGHT_HI, new_value, result);
      begin
        @(posedge pclk);
        repeat (edges) @(posedge pclk);
        #(real'($urandom_range(1000, 39000)) / 1000.0);
        presetn = 1'b0;
        #(RESET_MINIMUM);
        presetn = 1'b1;
      end
    join

    // Setup phase in the first pclk cycle after the release
    wait (presetn);
    @(posedge pclk);
    #1;
    apb_access(0, ADDR_WEIGHT_HI, 32'h0, first, 1);
    check(first.done && !first.error,
          $sformatf("first access after presetn: done %0d error %0d", first.done, first.error));
    if (write && result.done && !result.error) begin
      check(first.data == new_value, "completed write lost");
    end else if (write) begin
      check(first.data == old_value || first.data == new_value,
            $sformatf("cut write left %h (before %h, after %h)", first.data, old_value, new_value));
    end else begin
      check(first.data == old_value, "cut read changed the register");
    end
    model[ADDR_WEIGHT_HI] = first.data;
    check_all();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    result_t result;

    build_map();
    model_reset();

    // Power-up with both resets
    #100;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(200.0);
    if ($urandom_range(0, 1)) begin
      presetn = 1'b1;
      #(real'($urandom_range(0, 50000)) / 1000.0);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(real'($urandom_range(0, 50000)) / 1000.0);
      presetn = 1'b1;
    end
    main_release = $realtime;
    repeat (8) @(posedge pclk);

    // Reset values and map
    check_all();
    for (int round = 0; round < 6; round++) begin
      foreach (map[i]) begin
        if (!map[i].counter) begin
          write_register(map[i].offset | 12'($urandom_range(0, 3)), $urandom);
        end
      end
      check_all();
    end
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(12'h004, 32'hFFFF_FFFF, 1);
    for (int u = 0; u < 40; u++) begin
      logic [11:0] address;
      address = 12'($urandom);
      if (find(address) < 0) begin
        write_register(address, $urandom, 1);
        read_register(address, 1);
      end
    end
    read_register(12'h028, 1);
    read_register(12'h02C, 1);
    read_register(12'h044, 1);
    read_register(12'hFFC, 1);
    check_all();

    // Counters: random counts, clears under load, saturation
    count_enable = 1;
    repeat (500) @(posedge clk);
    count_enable = 0;
    repeat (4) @(posedge clk);
    check_all();
    count_enable = 1;
    for (int c = 0; c < 20; c++) begin
      write_register(ADDR_DROP_BASE + 12'(4 * (c % 4)), $urandom);
      write_register(ADDR_OVERRUN, $urandom);
    end
    count_enable = 0;
    repeat (4) @(posedge clk);
    check_all();
    count_enable = 1;
    count_full = 1;
    repeat (66000) @(posedge clk);
    count_enable = 0;
    count_full = 0;
    repeat (4) @(posedge clk);
    check(counter_model[4] == 16'hFFFF, "overrun counter not saturated in the model");
    check_all();
    count_enable = 1;
    count_full = 1;
    for (int c = 0; c < 5; c++) begin
      write_register(c == 4 ? ADDR_OVERRUN : ADDR_DROP_BASE + 12'(4 * c), 0);
    end
    count_enable = 0;
    count_full = 0;
    repeat (4) @(posedge clk);
    check_all();

    // Back to back, each setup phase right after the last completion
    for (int b = 0; b < 60; b++) begin
      if ($urandom_range(0, 1)) begin
        write_register(map[$urandom_range(1, 8)].offset, $urandom, 0, b > 0);
      end else begin
        read_register(map[$urandom_range(0, 13)].offset, 0, b > 0);
      end
    end
    check_all();
    rst_n = 1'b0;
    #(RESET_MINIMUM);
    rst_n = 1'b1;
    main_release = $realtime;
    model_reset();
    repeat (8) @(posedge pclk);
    check_all();

    // rst_n alone in each cycle of a write and of a read
    for (int edges = 0; edges < 14; edges++) begin
      write_register(ADDR_WEIGHT_HI, 32'h1234_5678);
      main_reset_in_transfer(1, edges);
      write_register(ADDR_WEIGHT_LO, 32'h8765_4321);
      main_reset_in_transfer(0, edges);
    end

    // First access after rst_n at each pclk edge
    for (int edges = 0; edges < 8; edges++) begin
      pulse_main(RESET_MINIMUM + real'($urandom_range(0, 39000)) / 1000.0);
      model_reset();
      first_access_after_main(edges, ADDR_DEPTH_SCALE, 32'h0000_BEEF);
      repeat (6) @(posedge pclk);
      check_all();
    end

    // presetn alone in each cycle of a write and of a read
    for (int edges = 0; edges < 14; edges++) begin
      preset_in_transfer(1, edges);
      preset_in_transfer(0, edges);
    end

    // Both resets at the minimum length, in several orders
    for (int order = 0; order < 12; order++) begin
      write_register(ADDR_RECIP1, 32'h000A_BCDE);
      fork
        apb_access(1, ADDR_CONF, 32'h0000_3A05, result);
        begin
          @(posedge pclk);
          repeat (order % 6) @(posedge pclk);
          #(real'($urandom_range(1000, 39000)) / 1000.0);
          case (order % 3)
            0: begin
              rst_n = 1'b0;
              presetn = 1'b0;
              #(RESET_MINIMUM);
              rst_n = 1'b1;
              presetn = 1'b1;
            end
            1: begin
              presetn = 1'b0;
              #(PCLK_PERIOD);
              rst_n = 1'b0;
              #(RESET_MINIMUM - PCLK_PERIOD);
              presetn = 1'b1;
              #(PCLK_PERIOD);
              rst_n = 1'b1;
            end
            default: begin
              rst_n = 1'b0;
              #(PCLK_PERIOD);
              presetn = 1'b0;
              #(RESET_MINIMUM - PCLK_PERIOD);
              rst_n = 1'b1;
              #(PCLK_PERIOD);
              presetn = 1'b1;
            end
          endcase
          main_release = $realtime;
        end
      join
      model_reset();
      first_access_after_main(4 + order % 4, ADDR_RATIO, 32'h0002_0001);
      repeat (6) @(posedge pclk);
      check_all();
    end

    check(longest_access <= ACCESS_LIMIT,
          $sformatf("longest access %0d pclk cycles", longest_access));
    $display("dfp_registers: clk period %0.3f ns, longest access %0d pclk cycles, %0d clk-side accesses",
             clk_period, longest_access, executed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfp_registers checks failed");
    end
    $display("tb_dfp_registers PASSED");
    $finish;
  end

endmodule
