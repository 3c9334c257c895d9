// ============================================================================
// lorgues_l1d_tb.sv : self-checking testbench of the cluster cache
// ============================================================================

module lorgues_l1d_tb;

  import l1d_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [11:0] REG_WAY_DISABLE = 12'h000;
  localparam logic [11:0] REG_SHARING     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;

  localparam real   HCLK_PERIOD   = 2.5;
  localparam real   HCLK_OFFSET   = 0.3;
  localparam real   SAMPLE_DELAY  = 0.02;

  localparam int    TAG_SHARED    = 'h0040;
  localparam int    TAG_PRIVATE   = 'h0100;
  localparam int    TAG_SWEEP     = 'h0200;

  localparam int    SETS_PER_CORE = 64;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real    period_ns;
  real    high_ns;
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic            req_valid   [4];
  logic            req_ready   [4];
  logic            req_write   [4];
  logic [39:0]     req_addr    [4];
  logic [3:0]      req_sectors [4];
  logic [5:0]      req_id      [4];
  logic [255:0]    req_wdata   [4];
  logic [31:0]     req_wstrb   [4];

  logic            rsp_valid   [4];
  logic            rsp_write   [4];
  logic [5:0]      rsp_id      [4];
  logic [3:0]      rsp_sectors [4];
  logic [1023:0]   rsp_data    [4];

  logic            l2_req_valid;
  logic            l2_req_write;
  logic [34:0]     l2_req_addr;
  logic [3:0]      l2_req_sectors;
  logic [4:0]      l2_req_tag;
  logic [255:0]    l2_req_wdata;
  logic [31:0]     l2_req_wstrb;
  logic            l2_req_credit;
  logic            l2_rsp_valid;
  logic [4:0]      l2_rsp_tag;
  logic [1:0]      l2_rsp_sector;
  logic [255:0]    l2_rsp_data;
  logic            l2_rsp_credit;
  logic            l2_link_reset;

  logic            ahb_hsel;
  logic [11:0]     ahb_haddr;
  logic [1:0]      ahb_htrans;
  logic            ahb_hwrite;
  logic [2:0]      ahb_hsize;
  logic [2:0]      ahb_hburst;
  logic [3:0]      ahb_hprot;
  logic [31:0]     ahb_hwdata;
  logic            ahb_hready;
  logic            ahb_hreadyout;
  logic            ahb_hresp;
  logic [31:0]     ahb_hrdata;

  logic            scan_en;
  logic            test_mode;
  logic [19:0]     scan_in;
  logic [19:0]     scan_out;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  lorgues_l1d dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),

    .c0_req_valid    (req_valid[0]),
    .c0_req_ready    (req_ready[0]),
    .c0_req_write    (req_write[0]),
    .c0_req_addr     (req_addr[0]),
    .c0_req_sectors  (req_sectors[0]),
    .c0_req_id       (req_id[0]),
    .c0_req_wdata    (req_wdata[0]),
    .c0_req_wstrb    (req_wstrb[0]),
    .c0_rsp_valid    (rsp_valid[0]),
    .c0_rsp_write    (rsp_write[0]),
    .c0_rsp_id       (rsp_id[0]),
    .c0_rsp_sectors  (rsp_sectors[0]),
    .c0_rsp_data     (rsp_data[0]),

    .c1_req_valid    (req_valid[1]),
    .c1_req_ready    (req_ready[1]),
    .c1_req_write    (req_write[1]),
    .c1_req_addr     (req_addr[1]),
    .c1_req_sectors  (req_sectors[1]),
    .c1_req_id       (req_id[1]),
    .c1_req_wdata    (req_wdata[1]),
    .c1_req_wstrb    (req_wstrb[1]),
    .c1_rsp_valid    (rsp_valid[1]),
    .c1_rsp_write    (rsp_write[1]),
    .c1_rsp_id       (rsp_id[1]),
    .c1_rsp_sectors  (rsp_sectors[1]),
    .c1_rsp_data     (rsp_data[1]),

    .c2_req_valid    (req_valid[2]),
    .c2_req_ready    (req_ready[2]),
    .c2_req_write    (req_write[2]),
    .c2_req_addr     (req_addr[2]),
    .c2_req_sectors  (req_sectors[2]),
    .c2_req_id       (req_id[2]),
    .c2_req_wdata    (req_wdata[2]),
    .c2_req_wstrb    (req_wstrb[2]),
    .c2_rsp_valid    (rsp_valid[2]),
    .c2_rsp_write    (rsp_write[2]),
    .c2_rsp_id       (rsp_id[2]),
    .c2_rsp_sectors  (rsp_sectors[2]),
    .c2_rsp_data     (rsp_data[2]),

    .c3_req_valid    (req_valid[3]),
    .c3_req_ready    (req_ready[3]),
    .c3_req_write    (req_write[3]),
    .c3_req_addr     (req_addr[3]),
    .c3_req_sectors  (req_sectors[3]),
    .c3_req_id       (req_id[3]),
    .c3_req_wdata    (req_wdata[3]),
    .c3_req_wstrb    (req_wstrb[3]),
    .c3_rsp_valid    (rsp_valid[3]),
    .c3_rsp_write    (rsp_write[3]),
    .c3_rsp_id       (rsp_id[3]),
    .c3_rsp_sectors  (rsp_sectors[3]),
    .c3_rsp_data     (rsp_data[3]),

    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_addr     (l2_req_addr),
    .l2_req_sectors  (l2_req_sectors),
    .l2_req_tag      (l2_req_tag),
    .l2_req_wdata    (l2_req_wdata),
    .l2_req_wstrb    (l2_req_wstrb),
    .l2_req_credit   (l2_req_credit),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_tag      (l2_rsp_tag),
    .l2_rsp_sector   (l2_rsp_sector),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_credit   (l2_rsp_credit),
    .l2_link_reset   (l2_link_reset),

    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),

    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  l2_model u_l2 (
    .clk          (clk),
    .link_reset   (l2_link_reset),
    .req_valid    (l2_req_valid),
    .req_write    (l2_req_write),
    .req_addr     (l2_req_addr),
    .req_sectors  (l2_req_sectors),
    .req_tag      (l2_req_tag),
    .req_wdata    (l2_req_wdata),
    .req_wstrb    (l2_req_wstrb),
    .req_credit   (l2_req_credit),
    .rsp_valid    (l2_rsp_valid),
    .rsp_tag      (l2_rsp_tag),
    .rsp_sector   (l2_rsp_sector),
    .rsp_data     (l2_rsp_data),
    .rsp_credit   (l2_rsp_credit)
  );

  ahb_master u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hburst     (ahb_hburst),
    .hprot      (ahb_hprot),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct {
    bit          write;
    bit [39:0]   address;
    bit [3:0]    sectors;
    bit [255:0]  wdata;
    bit [31:0]   wstrb;
    longint      not_before;
    int          serial;
  } core_request_t;

  string          test_name;
  int             seed;
  longint         watchdog_cycles;
  int             stall_cycles;
  random_source   random;

  longint         cycle;
  bit             judging;
  bit             in_clk_reset;
  bit             header_from_reset [4];
  bit             finishing;
  event           stepped;

  core_request_t  request_queue [4][$];
  core_request_t  presented     [4];
  bit             presenting    [4];
  longint         presented_since [4];
  int             presented_id  [4];
  bit             id_busy       [4][64];
  int             id_serial     [4][64];
  int             next_id       [4];
  int             serial_count;
  longint         accept_cycle_of [int];
  longint         done_cycle_of   [int];
  longint         load_responses  [4];
  longint         store_acks      [4];
  longint         first_accept_after_reset;
  int             bank_count;
  int             local_hit_bound;
  int             remote_hit_bound;
  int             remote_beats_bound;
  bit [15:0]      way_disable_copy;
  bit             sharing_copy;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Core ports, stepped just after the falling edge for the next rising edge
  // ===========================================================================
  function automatic void drive_idle(int core);
    req_valid[core]   = 1'b0;
    req_write[core]   = 1'b0;
    req_addr[core]    = '0;
    req_sectors[core] = '0;
    req_id[core]      = '0;
    req_wdata[core]   = '0;
    req_wstrb[core]   = '0;
  endfunction

  function automatic int allocate_id(int core);
    int id;
    for (int i = 0; i < 64; i++) begin
      id = (next_id[core] + i) % 64;
      if (!id_busy[core][id]) begin
        next_id[core]     = (id + 1) % 64;
        id_busy[core][id] = 1;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void take_response(int core);
    longint accepted;
    int     id;
    if (rsp_valid[core] !== 1'b1) begin
      if (rsp_valid[core] !== 1'b0)
        fail($sformatf("cycle %0d core %0d: rsp_valid is unknown", cycle, core));
      return;
    end
    accepted = reference_model.response(core, rsp_write[core], rsp_id[core], rsp_sectors[core], rsp_data[core],
                                        cycle + 1);
    if (accepted < 0)
      return;
    id = int'(rsp_id[core]);
    if (id_busy[core][id]) begin
      done_cycle_of[id_serial[core][id]] = cycle + 1;
      id_busy[core][id] = 0;
    end
    if (rsp_write[core])
      store_acks[core]++;
    else
      load_responses[core]++;
  endfunction

  // The return header is reset to 0 with the clk domain, and only a
  // command of the core's own stream loads it again
  function automatic void check_reset_header(int core);
    if (!header_from_reset[core])
      return;
    if ({rsp_valid[core], rsp_write[core], rsp_id[core], rsp_sectors[core]} !== '0) begin
      fail($sformatf("cycle %0d core %0d: return port reads valid %b write %b id %h sectors %b before the first request after reset",
                     cycle, core, rsp_valid[core], rsp_write[core], rsp_id[core], rsp_sectors[core]));
      header_from_reset[core] = 0;
    end
  endfunction

  function automatic void present(int core);
    int id;

    if (!presenting[core] && request_queue[core].size() > 0 && request_queue[core][0].not_before <= cycle) begin
      id = allocate_id(core);
      if (id >= 0) begin
        presented[core]       = request_queue[core].pop_front();
        presented_id[core]    = id;
        presenting[core]      = 1;
        presented_since[core] = cycle;
        id_serial[core][id]   = presented[core].serial;
      end
    end

    if (!presenting[core]) begin
      drive_idle(core);
      return;
    end

    req_valid[core]   = 1'b1;
    req_write[core]   = presented[core].write;
    req_addr[core]    = presented[core].address;
    req_sectors[core] = presented[core].sectors;
    req_id[core]      = 6'(presented_id[core]);
    req_wdata[core]   = presented[core].wdata;
    req_wstrb[core]   = presented[core].wstrb;

    if (in_clk_reset) begin
      if (req_ready[core] !== 1'b0)
        fail($sformatf("cycle %0d core %0d: ready is %b while rst_n is low", cycle, core, req_ready[core]));
      return;
    end

    if (req_ready[core] === 1'b1) begin
      reference_model.accept(core, presented_id[core], presented[core].write, presented[core].address,
                             presented[core].sectors, presented[core].wdata, presented[core].wstrb, cycle + 1);
      accept_cycle_of[presented[core].serial] = cycle + 1;
      header_from_reset[core] = 0;
      if (first_accept_after_reset < 0)
        first_accept_after_reset = cycle + 1;
      presenting[core] = 0;
    end else if (req_ready[core] !== 1'b0)
      fail($sformatf("cycle %0d core %0d: ready is unknown", cycle, core));
  endfunction

  function automatic void check_progress();
    longint since;
    string  text;
    for (int core = 0; core < 4; core++) begin
      text = reference_model.oldest_outstanding(core, since);
      if (since >= 0 && cycle - since > stall_cycles) begin
        fail($sformatf("cycle %0d: no response for %0d cycles: %s", cycle, cycle - since, text));
        finish_run();
      end
      if (presenting[core] && !in_clk_reset && cycle - presented_since[core] > stall_cycles) begin
        fail($sformatf("cycle %0d core %0d: request not accepted for %0d cycles", cycle, core,
                       cycle - presented_since[core]));
        finish_run();
      end
    end
  endfunction

  // Specification, section 2.2, and interface, section 7.3: the link reset
  // is high from the assertion of rst_n, and the cluster sends nothing while
  // it is, so L2 sees no request and no credit at any edge at which rst_n is
  // low. rst_n changes only a quarter period after a rising edge, so the
  // values here are those of the next rising edge.
  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    if (judging && rst_n === 1'b0 &&
        (l2_link_reset !== 1'b1 || l2_req_valid !== 1'b0 || l2_rsp_credit !== 1'b0))
      fail($sformatf("cycle %0d: rst_n is low but l2_link_reset is %b, l2_req_valid %b and l2_rsp_credit %b",
                     cycle, l2_link_reset, l2_req_valid, l2_rsp_credit));
  end

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    if (judging) begin
      for (int core = 0; core < 4; core++)
        if (!in_clk_reset) begin
          check_reset_header(core);
          take_response(core);
        end
      for (int core = 0; core < 4; core++)
        present(core);
      if (cycle % 64 == 0)
        check_progress();
      if (error_count >= max_errors)
        finish_run();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test '%s' still running at cycle %0d", test_name, cycle));
        finish_run();
      end
    end
    -> stepped;
  end

  // ===========================================================================
  // Run end
  // ===========================================================================
  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1;
    run_over  = 1;
    $display("test %s: %0d cycles, %0d loads checked (%0d sectors with a racing store's data), %0d stores acknowledged, %0d L2 reads, %0d L2 writes",
             test_name, cycle, reference_model.loads_checked, reference_model.racing_sectors,
             reference_model.stores_acknowledged, u_l2.reads_total, u_l2.writes_total);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================
  function automatic int issue(int core, bit write, bit [39:0] address, bit [3:0] sectors, bit [255:0] wdata,
                               bit [31:0] wstrb, longint not_before);
    core_request_t request;
    request.write      = write;
    request.address    = address;
    request.sectors    = sectors;
    request.wdata      = wdata;
    request.wstrb      = wstrb;
    request.not_before = not_before;
    request.serial     = serial_count;
    serial_count++;
    request_queue[core].push_back(request);
    return request.serial;
  endfunction

  // Offset bits below the line are ignored by the cache, so they carry noise
  function automatic int load(int core, bit [39:0] line, bit [3:0] sectors = 4'hF, longint not_before = 0);
    bit [39:0] address;
    address      = line;
    address[6:0] = 7'(random.next());
    return issue(core, 1'b0, address, sectors, '0, '0, not_before);
  endfunction

  function automatic int store(int core, bit [39:0] line, int sector, bit [31:0] wstrb = '1,
                               longint not_before = 0);
    bit [39:0] address;
    bit [3:0]  sectors;
    address      = line;
    address[6:0] = 7'(random.next());
    sectors      = 4'b0001 << sector;
    return issue(core, 1'b1, address, sectors, random.sector_data(), wstrb, not_before);
  endfunction

  function automatic bit [31:0] random_strobe();
    if (random.chance(60))
      return '1;
    return random.next() | 32'h0000_0001;
  endfunction

  function automatic bit [3:0] random_sectors();
    bit [3:0] sectors;
    if (random.chance(50))
      return 4'hF;
    sectors = 4'(random.next());
    if (sectors == 4'h0)
      sectors = 4'h1 << random.below(4);
    return sectors;
  endfunction

  function automatic bit done(int serial);
    return done_cycle_of.exists(serial);
  endfunction

  function automatic longint latency(int serial);
    if (!done_cycle_of.exists(serial) || !accept_cycle_of.exists(serial))
      return -1;
    return done_cycle_of[serial] - accept_cycle_of[serial];
  endfunction

  function automatic bit quiet();
    for (int core = 0; core < 4; core++)
      if (request_queue[core].size() != 0 || presenting[core])
        return 0;
    return reference_model.idle() && u_l2.beats_owed() == 0 && u_l2.reads_outstanding() == 0;
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic wait_done(int serial, string what);
    int waited = 0;
    while (!done(serial) && waited < stall_cycles) begin
      @(stepped);
      waited++;
    end
    if (!done(serial)) begin
      fail($sformatf("cycle %0d: %s not answered after %0d cycles", cycle, what, waited));
      finish_run();
    end
  endtask

  task automatic wait_quiet();
    int waited = 0;
    @(stepped);
    while (!quiet() && waited < 4 * stall_cycles) begin
      @(stepped);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("cycle %0d: traffic did not drain (%0d stores not on the link, %0d L2 beats owed)", cycle,
                     reference_model.stores_waiting_for_link(), u_l2.beats_owed()));
      finish_run();
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================
  task automatic expect_reads(int core, bit [39:0] line, int prior, int added, string what);
    int after;
    after = u_l2.read_count(core, line);
    if (after - prior != added)
      fail($sformatf("cycle %0d: %s: core %0d made %0d L2 reads of line %h, expected %0d", cycle, what, core,
                     after - prior, line, added));
  endtask

  task automatic expect_latency_at_most(int serial, int bound, string what);
    longint value;
    value = latency(serial);
    $display("%s: %0d cycles (bound %0d)", what, value, bound);
    if (value < 0 || value > bound)
      fail($sformatf("%s took %0d cycles, bound %0d", what, value, bound));
  endtask

  // Presence in the owner is probed by another core's load: a remote hit while
  // the owner holds the line, a miss once nobody does. A remote read leaves
  // the owner's replacement state alone.
  task automatic probe(int prober, bit [39:0] line, bit held, string what);
    int prior;
    prior = u_l2.read_count(prober, line);
    void'(load(prober, line));
    wait_quiet();
    expect_reads(prober, line, prior, held ? 0 : 1, what);
  endtask

  task automatic load_expecting(int core, bit [39:0] line, int reads, string what);
    int prior;
    prior = u_l2.read_count(core, line);
    void'(load(core, line));
    wait_quiet();
    expect_reads(core, line, prior, reads, what);
  endtask

  function automatic void check_memory_image();
    foreach (reference_model.sector_history[sector_addr])
      if (u_l2.read_sector(sector_addr) != reference_model.memory_image(sector_addr))
        fail($sformatf("L2 memory of sector %h differs from the reference image", sector_addr));
  endfunction

  // ===========================================================================
  // Configuration port
  // ===========================================================================
  task automatic wait_config_applied();
    logic [31:0] status;
    int          polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 400);
    if (status[0] !== 1'b0)
      fail($sformatf("cycle %0d: configuration change not applied after %0d polls", cycle, polls));
  endtask

  task automatic set_config(logic [11:0] register, logic [31:0] value);
    u_ahb.write(register, value);
    wait_config_applied();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic cluster_reset(int cycles);
    longint low_from;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n        = 1'b0;
    in_clk_reset = 1;
    low_from     = cycle + 1;
    repeat (cycles)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n        = 1'b1;
    $display("rst_n low at edges %0d to %0d", low_from, cycle);
    reference_model.cluster_reset(cycle);
    for (int core = 0; core < 4; core++)
      for (int id = 0; id < 64; id++)
        id_busy[core][id] = presenting[core] && presented_id[core] == id;
    in_clk_reset             = 0;
    for (int core = 0; core < 4; core++)
      header_from_reset[core] = 1;
    first_accept_after_reset = -1;
  endtask

  task automatic fabric_reset(int cycles, bit write_during_reset);
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hresetn = 1'b0;
    if (write_during_reset)
      u_ahb.write_in_reset(REG_WAY_DISABLE, 32'h0000_FFFF, cycles - 1);
    else
      repeat (cycles)
        @(posedge hclk);
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hresetn = 1'b1;

    // The slave leaves reset at the second hclk edge after the release
    repeat (2)
      @(posedge hclk);
  endtask

  // ===========================================================================
  // Address sets
  // ===========================================================================
  function automatic bit [39:0] private_line(int core, int index, int set);
    return line_address(TAG_PRIVATE + 16 * core + index, set);
  endfunction

  function automatic bit [39:0] sweep_line(int core, int index, int set);
    return line_address(TAG_SWEEP + 16 * core + index, set);
  endfunction

  function automatic bit [39:0] shared_line(int index, int set);
    return line_address(TAG_SHARED + index, set);
  endfunction

  task automatic warm(int core, bit [39:0] lines[$], bit [3:0] sectors = 4'hF);
    foreach (lines[i])
      void'(load(core, lines[i], sectors));
  endtask

  // Random loads and stores over a small pool, so that cores meet on lines
  task automatic random_traffic(int operations, int tags, int sets, int store_percent, int idle_percent);
    longint start;
    bit [39:0] line;
    for (int core = 0; core < 4; core++) begin
      start = cycle + 1;
      for (int i = 0; i < operations; i++) begin
        start++;
        if (random.chance(idle_percent))
          start += 1 + random.below(4);
        line = shared_line(random.below(tags), random.below(sets));
        if (random.chance(store_percent))
          void'(store(core, line, random.below(4), random_strobe(), start));
        else
          void'(load(core, line, random_sectors(), start));
      end
    end
  endtask

  // ===========================================================================
  // Test: sustained local hits on all four cores
  // ===========================================================================
  task automatic test_workload();
    bit [39:0] lines[4][$];
    int        stream;
    int        window;
    longint    prior[4];
    longint    total;
    longint    reads;
    real       rate;

    stream = 1200;
    void'($value$plusargs("stream=%d", stream));

    for (int core = 0; core < 4; core++) begin
      for (int i = 0; i < 16; i++)
        lines[core].push_back(private_line(core, 0, 4 * i + core));
      warm(core, lines[core]);
    end
    wait_quiet();

    reads = u_l2.reads_total;
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < stream; i++)
        void'(load(core, lines[core][i % 16]));

    wait_cycles(40);
    for (int core = 0; core < 4; core++)
      prior[core] = load_responses[core];
    window = stream - 100;
    wait_cycles(window);

    total = 0;
    for (int core = 0; core < 4; core++) begin
      $display("core %0d: %0d local-hit loads in %0d cycles", core, load_responses[core] - prior[core], window);
      total += load_responses[core] - prior[core];
    end
    rate = real'(total) / real'(4 * window);
    $display("FIGURE hit_loads_per_core_cycle %0.3f", rate);
    wait_quiet();

    if (u_l2.reads_total != reads)
      fail($sformatf("local-hit workload made %0d L2 reads", u_l2.reads_total - reads));
  endtask

  // ===========================================================================
  // Test: hit latencies without contention
  // ===========================================================================
  task automatic test_latency();
    bit [39:0] line;
    int        serial;
    int        prior;
    int        owner;
    longint    local_worst;
    longint    remote_worst;
    longint    miss_worst;

    local_worst  = 0;
    remote_worst = 0;
    miss_worst   = 0;
    u_l2.set_latency(20);

    for (int core = 0; core < 4; core++) begin
      line   = private_line(core, 1, 8 + core);
      serial = load(core, line);
      wait_done(serial, "latency miss");
      wait_quiet();
      if (latency(serial) > miss_worst)
        miss_worst = latency(serial);
      wait_cycles(20);

      for (int variant = 0; variant < 3; variant++) begin
        prior = u_l2.read_count(core, line);
        serial = load(core, line, variant == 0 ? 4'hF : (variant == 1 ? 4'b0100 : 4'b1001));
        wait_done(serial, "latency local hit");
        expect_reads(core, line, prior, 0, "local hit");
        $display("core %0d local hit sectors variant %0d: %0d cycles", core, variant, latency(serial));
        if (latency(serial) > local_worst)
          local_worst = latency(serial);
        wait_cycles(12);
      end
    end

    // every requester from every owner, so every remote command FIFO
    for (int core = 0; core < 4; core++) begin
      for (int distance = 1; distance < 4; distance++) begin
        owner  = (core + distance) % 4;
        line   = private_line(owner, 1 + distance, 16 + core);
        serial = load(owner, line);
        wait_done(serial, "latency owner miss");
        wait_quiet();
        wait_cycles(20);

        prior = u_l2.read_count(core, line);
        serial = load(core, line, distance == 2 ? 4'b0110 : 4'hF);
        wait_done(serial, "latency remote hit");
        expect_reads(core, line, prior, 0, "remote hit");
        $display("core %0d remote hit from core %0d: %0d cycles", core, owner, latency(serial));
        if (latency(serial) > remote_worst)
          remote_worst = latency(serial);
        wait_quiet();
        wait_cycles(20);

        // after the remote fill the line is local
        serial = load(core, line, 4'b0010);
        wait_done(serial, "latency hit after remote fill");
        expect_reads(core, line, prior, 0, "hit after remote fill");
        if (latency(serial) > local_worst)
          local_worst = latency(serial);
        wait_cycles(12);
      end
    end

    $display("miss latency: %0d cycles with L2 latency %0d", miss_worst, u_l2.latency);
    $display("FIGURE local_hit_cycles %0d", local_worst);
    $display("FIGURE remote_hit_cycles %0d", remote_worst);
    if (local_worst > local_hit_bound)
      fail($sformatf("local hit took %0d cycles, bound %0d", local_worst, local_hit_bound));
    if (remote_worst > remote_hit_bound)
      fail($sformatf("remote hit took %0d cycles, bound %0d", remote_worst, remote_hit_bound));

    remote_beside_owner_traffic();
    remote_beside_owner_store();
    remote_beside_fill_beats();
  endtask

  // The owner stores to another line of its own, in a bank that the remote
  // read does not use (with two banks, the remote load asks only for the
  // two sectors of the other bank), with the store taken 3 cycles before to 1 cycle after
  // the remote load. As the remote command arrives, the STORE is then in its
  // write, between its read and write, in the command FIFO, on lc_ at the
  // same edge, or not yet sent. None of these holds the read (R15), so every
  // remote hit must answer within the bound, from its RSLOT. Every pair of
  // cores.
  task automatic remote_beside_owner_store();
    bit [39:0] stored;
    bit [39:0] line;
    int        serial;
    int        store_serial;
    int        prior;
    int        owner;
    int        sector;
    longint    start;
    longint    worst;

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(10);
    worst = 0;
    for (int core = 0; core < 4; core++) begin
      for (int distance = 1; distance < 4; distance++) begin
        owner  = (core + distance) % 4;
        stored = private_line(owner, 0, 42);
        sector = (core + distance) % 4;
        for (int offset = -3; offset <= 1; offset++) begin
          line = private_line(owner, 5 * (distance - 1) + offset + 3, 44 + offset + 3);
          void'(load(owner, stored));
          void'(load(owner, line));
          wait_quiet();

          start        = cycle + 2;
          prior        = u_l2.read_count(core, line);
          serial       = load(core, line, bank_count == 4 ? 4'hF & ~(4'b0001 << sector)
                                                       : 4'hF & ~(4'b0011 << (sector & 2)), start + 3);
          store_serial = store(owner, stored, sector, random_strobe(), start + 3 + offset);
          wait_done(serial, "remote hit beside an owner store");
          wait_quiet();
          expect_reads(core, line, prior, 0, "remote hit beside an owner store");
          if (accept_cycle_of[store_serial] - accept_cycle_of[serial] != offset)
            fail($sformatf("core %0d store was taken %0d cycles after core %0d's remote load, expected %0d", owner,
                           accept_cycle_of[store_serial] - accept_cycle_of[serial], core, offset));
          $display("core %0d remote hit from core %0d, owner store %0d cycles after it: %0d cycles", core, owner,
                   offset, latency(serial));
          if (latency(serial) > worst)
            worst = latency(serial);
          if (latency(serial) > remote_hit_bound)
            fail($sformatf("core %0d remote hit from core %0d beside an owner store %0d cycles after it took %0d cycles, bound %0d",
                           core, owner, offset, latency(serial), remote_hit_bound));
        end
      end
    end

    $display("FIGURE remote_hit_beside_owner_store_cycles %0d", worst);
  endtask

  // A remote read is held only behind a STORE or FILL of its own {set, way}
  // (R15), and its banks are free while the owner's stream uses the others.
  // The owner streams READs of the same line in sectors 0 and 1, which wait
  // behind its STOREs to other lines and fill its command FIFO with their
  // store acknowledgements, and the remote hit asks for sectors 2 and 3. Only
  // way 0 is enabled and the line is in set 0, so that commands without a
  // line of their own, which may carry zero set and way fields, name it too.
  // Six remote hits per owner, each one cycle later in the owner's stream,
  // meet every phase of its pattern.
  task automatic remote_beside_owner_traffic();
    bit [39:0] busy_lines[4][$];
    bit [39:0] line;
    int        serial;
    int        prior;
    int        owner;
    longint    start;
    longint    worst;

    u_l2.set_latency(12);
    worst = 0;
    set_config(REG_WAY_DISABLE, 32'h0000_EEEE);
    for (int core = 0; core < 4; core++) begin
      for (int i = 0; i < 4; i++)
        busy_lines[core].push_back(private_line(core, 8 + i, 24 + i));
      warm(core, busy_lines[core]);
    end
    wait_quiet();

    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < 4; core++) begin
        for (int distance = 1; distance < 4; distance++) begin
          owner = (core + distance) % 4;
          line  = private_line(owner, 8 + 3 * round + distance, 0);
          void'(load(owner, line));
          wait_quiet();

          start = cycle + 2;
          for (int i = 0; i < 60; i++) begin
            if (i % 5 != 0)
              void'(load(owner, line, 4'b0011, start + i));
            else
              void'(store(owner, busy_lines[owner][(i / 5) % 4], (i / 5) % 2, random_strobe(), start + i));
          end
          prior  = u_l2.read_count(core, line);
          serial = load(core, line, 4'b1100, start + 24 + distance + 3 * round);
          wait_done(serial, "remote hit beside owner traffic");
          expect_reads(core, line, prior, 0, "remote hit beside owner traffic");
          $display("core %0d remote hit from core %0d beside its STOREs and READs: %0d cycles", core, owner,
                   latency(serial));
          if (latency(serial) > worst)
            worst = latency(serial);
          wait_quiet();
        end
      end
    end
    set_config(REG_WAY_DISABLE, 32'h0000_0000);

    $display("FIGURE remote_hit_beside_owner_traffic_cycles %0d", worst);
    if (worst > remote_hit_bound)
      fail($sformatf("remote hit beside unrelated owner traffic took %0d cycles, bound %0d", worst,
                     remote_hit_bound));
  endtask


  // The crossbar serves a requester's sources in turn, so a remote line that
  // meets its requester's L2 beats waits for at most one of them. A first
  // remote hit from the same owner leaves the requester's pointer just past
  // that owner, which puts the L2 head first in the next contest. Three
  // misses of the requester are then held in L2 and released at a swept
  // offset from the timed remote hit. At exactly one offset the first beat
  // meets the line at the crossbar and the line waits. At earlier offsets
  // the beats have moved the pointer past L2, and at later ones the line
  // crosses alone. Every pair of cores.
  task automatic remote_beside_fill_beats();
    bit [39:0] first;
    bit [39:0] timed;
    int        serial;
    int        owner;
    int        waited;
    int        late;
    longint    worst;

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(4);
    worst = 0;
    for (int core = 0; core < 4; core++) begin
      for (int distance = 1; distance < 4; distance++) begin
        owner = (core + distance) % 4;
        late  = 0;
        for (int offset = 0; offset < 10; offset++) begin
          first = private_line(owner, 2 * distance - 2, 32 + offset);
          timed = private_line(owner, 2 * distance - 1, 32 + offset);
          void'(load(owner, first));
          void'(load(owner, timed));
          wait_quiet();
          serial = load(core, first);
          wait_done(serial, "remote hit ahead of fill beats");
          if (latency(serial) > remote_hit_bound)
            fail($sformatf("uncontended remote hit took %0d cycles, bound %0d", latency(serial), remote_hit_bound));
          wait_quiet();

          u_l2.hold = 1;
          for (int i = 0; i < 3; i++)
            void'(load(core, private_line(core, 6 + 3 * (distance - 1) + i, 32 + offset)));
          waited = 0;
          while (u_l2.reads_outstanding() < 3 && waited < 400) begin
            wait_cycles(1);
            waited++;
          end
          if (u_l2.reads_outstanding() < 3)
            fail($sformatf("cycle %0d: the three held misses of core %0d did not reach L2", cycle, core));
          serial = load(core, timed, 4'hF, cycle + 1);
          wait_cycles(offset);
          u_l2.hold = 0;
          wait_done(serial, "remote hit beside fill beats");
          wait_quiet();
          $display("core %0d remote hit from core %0d, fill beats released after %0d cycles: %0d cycles", core, owner,
                   offset, latency(serial));
          if (latency(serial) > remote_hit_bound)
            late++;
          if (latency(serial) > worst)
            worst = latency(serial);
        end
        if (late != 1)
          fail($sformatf("core %0d remote hit from core %0d waited at %0d of 10 release offsets of its fill beats, expected 1",
                         core, owner, late));
      end
    end

    $display("FIGURE remote_hit_beside_fill_beats_cycles %0d", worst);
    if (worst > remote_beats_bound)
      fail($sformatf("remote hit beside its requester's fill beats took %0d cycles, bound %0d", worst,
                     remote_beats_bound));
  endtask

  // ===========================================================================
  // Test: remote hits, several owners to one requester
  // ===========================================================================
  task automatic test_remote();
    bit [39:0] line[4];
    bit [39:0] lines[$];
    int        prior[4];
    int        serial;
    longint    start;

    u_l2.set_latency(16);

    // lines owned by cores 1, 2 and 3, two of them in one set
    line[1] = private_line(1, 0, 10);
    line[2] = private_line(2, 0, 10);
    line[3] = private_line(3, 0, 11);
    line[0] = private_line(0, 0, 12);
    for (int core = 0; core < 4; core++)
      void'(load(core, line[core]));
    wait_quiet();

    // three owners to core 0 on consecutive cycles
    start = cycle + 2;
    for (int owner = 1; owner < 4; owner++) begin
      prior[owner] = u_l2.read_count(0, line[owner]);
      void'(load(0, line[owner], 4'hF, start));
    end
    wait_quiet();
    for (int owner = 1; owner < 4; owner++)
      expect_reads(0, line[owner], prior[owner], 0, "remote hits of three owners to one requester");

    // every core reads another core's line in the same cycle
    for (int core = 0; core < 4; core++)
      line[core] = private_line(core, 1, 20 + core);
    for (int core = 0; core < 4; core++)
      void'(load(core, line[core]));
    wait_quiet();
    start = cycle + 2;
    for (int core = 0; core < 4; core++) begin
      prior[core] = u_l2.read_count(core, line[(core + 1) % 4]);
      void'(load(core, line[(core + 1) % 4], 4'hF, start));
    end
    wait_quiet();
    for (int core = 0; core < 4; core++)
      expect_reads(core, line[(core + 1) % 4], prior[core], 0, "remote hits in one cycle");

    // two owners to one requester while both owners stream local hits
    line[1] = private_line(1, 2, 24);
    line[2] = private_line(2, 2, 25);
    void'(load(1, line[1]));
    void'(load(2, line[2]));
    wait_quiet();
    start = cycle + 2;
    for (int i = 0; i < 40; i++) begin
      void'(load(1, line[1], 4'hF, start));
      void'(load(2, line[2], 4'hF, start));
    end
    prior[1] = u_l2.read_count(3, line[1]);
    prior[2] = u_l2.read_count(3, line[2]);
    void'(load(3, line[1], 4'hF, start + 10));
    void'(load(3, line[2], 4'hF, start + 10));
    wait_quiet();
    expect_reads(3, line[1], prior[1], 0, "remote hit under owner traffic");
    expect_reads(3, line[2], prior[2], 0, "remote hit under owner traffic");

    // owner holding part of the line
    line[0] = shared_line(0, 26);
    void'(load(1, line[0], 4'b0010));
    wait_quiet();
    prior[2] = u_l2.read_count(2, line[0]);
    void'(load(2, line[0], 4'b0010));
    wait_quiet();
    expect_reads(2, line[0], prior[2], 0, "remote hit on the owner's only sector");
    prior[3] = u_l2.read_count(3, line[0]);
    void'(load(3, line[0], 4'b0011));
    wait_quiet();
    expect_reads(3, line[0], prior[3], 1, "load of a sector no owner holds");

    // remote hits into a full set of the requester
    for (int i = 0; i < 4; i++)
      lines.push_back(private_line(0, 4 + i, 27));
    warm(0, lines);
    for (int i = 0; i < 3; i++)
      void'(load(1 + i, shared_line(8 + i, 27)));
    wait_quiet();
    start = cycle + 2;
    for (int i = 0; i < 3; i++)
      void'(load(0, shared_line(8 + i, 27), 4'hF, start));
    warm(0, lines);
    for (int i = 0; i < 3; i++)
      void'(load(0, shared_line(8 + i, 27)));
    wait_quiet();

    // store by an owner after core 0 took a copy, then loads by everyone
    serial = store(1, shared_line(8, 27), 1);
    wait_done(serial, "store after remote fill");
    for (int core = 0; core < 4; core++)
      void'(load(core, shared_line(8, 27)));
    wait_quiet();

    remote_queue_full();
    remote_reads_beside_store_writes();
  endtask

  // Four remote reads of one requester, one per fill slot, wait at an owner
  // whose local hits take every bank in every cycle (A0), so that they fill
  // the requester's remote command FIFO at the owner. Every pair of cores,
  // and a second round with the requests one cycle later.
  task automatic remote_queue_full();
    bit [39:0] lines[$];
    bit [39:0] stream_line;
    int        prior[4];
    int        owner;
    longint    start;

    u_l2.set_latency(10);
    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < 4; core++) begin
        for (int distance = 1; distance < 4; distance++) begin
          owner = (core + distance) % 4;
          lines.delete();
          for (int i = 0; i < 4; i++)
            lines.push_back(private_line(owner, 4 * distance + i, 40 + 4 * round + i));
          stream_line = private_line(owner, 0, 48 + core);
          warm(owner, lines);
          void'(load(owner, stream_line));
          wait_quiet();

          start = cycle + 2;
          for (int i = 0; i < 48; i++)
            void'(load(owner, stream_line, 4'hF, start + i));
          for (int i = 0; i < 4; i++) begin
            prior[i] = u_l2.read_count(core, lines[i]);
            void'(load(core, lines[i], i == 3 ? 4'b1011 : 4'hF, start + 12 + round + i));
          end
          wait_quiet();
          for (int i = 0; i < 4; i++)
            expect_reads(core, lines[i], prior[i], 0, "remote read queued at a busy owner");
        end
      end
    end
  endtask

  // Remote reads of all three other cores at once, with different sectors,
  // while the owner's STOREs to other lines write each bank in turn: a remote
  // read takes its banks only when no STORE writes them, and the three groups
  // share the bank cycles that the STOREs leave. Reads at every phase of the
  // STOREs.
  task automatic remote_reads_beside_store_writes();
    bit [39:0] lines[4][$];
    bit [39:0] stored[$];
    bit [3:0]  sectors[12] = '{4'hF, 4'h7, 4'hB, 4'hD, 4'hE, 4'h3, 4'hC, 4'h9, 4'h5, 4'hA, 4'h6, 4'h2};
    int        requester;
    longint    start;

    u_l2.set_latency(10);
    for (int owner = 0; owner < 4; owner++) begin
      stored.delete();
      for (int i = 0; i < 4; i++)
        stored.push_back(private_line(owner, 12 + i, 56 + i));
      warm(owner, stored);
      for (int distance = 1; distance < 4; distance++) begin
        lines[distance].delete();
        for (int i = 0; i < 4; i++)
          lines[distance].push_back(private_line(owner, 4 * (distance - 1) + i, 52 + i));
        warm(owner, lines[distance]);
      end
      wait_quiet();

      start = cycle + 2;
      for (int i = 0; i < 24; i++)
        void'(store(owner, stored[i % 4], i % 4, random_strobe(), start + i));
      for (int distance = 1; distance < 4; distance++) begin
        requester = (owner + distance) % 4;
        for (int i = 0; i < 4; i++)
          void'(load(requester, lines[distance][i], sectors[4 * (distance - 1) + i], start + 6 + 5 * i));
      end
      wait_quiet();
    end
  endtask

  // ===========================================================================
  // Test: misses and fills, with L2 returning sectors interleaved
  // ===========================================================================
  task automatic test_miss();
    bit [39:0] lines[$];
    bit [39:0] line;
    int        waited;
    int        prior;
    longint    start;

    every_set();
    hit_spares_line();
    victim_choice();
    concurrent_fills();

    // sector 0 of five lines first
    u_l2.set_latency(30);
    u_l2.order   = L2_ORDER_SECTOR_FIRST;
    u_l2.hold    = 1;
    start = cycle + 2;
    for (int i = 0; i < 4; i++)
      void'(load(0, private_line(0, 0, 20 + i), 4'hF, start));
    void'(load(1, private_line(1, 0, 20), 4'hF, start));
    waited = 0;
    while (u_l2.reads_outstanding() < 5 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (u_l2.reads_outstanding() != 5)
      fail($sformatf("five misses did not reach L2 (%0d did)", u_l2.reads_outstanding()));
    wait_cycles(40);
    u_l2.hold = 0;
    wait_quiet();

    // the lines are now local
    for (int i = 0; i < 4; i++) begin
      prior = u_l2.read_count(0, private_line(0, 0, 20 + i));
      void'(load(0, private_line(0, 0, 20 + i)));
      wait_quiet();
      expect_reads(0, private_line(0, 0, 20 + i), prior, 0, "hit after interleaved fill");
    end

    // more lines than ways in one set, random sectors, random beat order
    u_l2.order = L2_ORDER_RANDOM;
    u_l2.set_latency(6, 30);
    for (int i = 0; i < 7; i++)
      lines.push_back(private_line(2, i, 30));
    for (int round = 0; round < 3; round++)
      foreach (lines[i])
        void'(load(2, lines[i], random_sectors()));
    wait_quiet();

    // two cores miss one line in the same cycle
    line  = shared_line(1, 31);
    start = cycle + 2;
    void'(load(0, line, 4'hF, start));
    void'(load(3, line, 4'hF, start));
    wait_quiet();

    // one core misses a line twice in a row, then asks for more sectors
    line  = shared_line(2, 32);
    start = cycle + 2;
    void'(load(1, line, 4'b0001, start));
    void'(load(1, line, 4'b0001, start));
    void'(load(1, line, 4'b0110, start));
    void'(load(1, line, 4'b1111, start));
    wait_quiet();

    // misses from all cores over many lines
    u_l2.order = L2_ORDER_SECTOR_FIRST;
    for (int core = 0; core < 4; core++) begin
      start = cycle + 1;
      for (int i = 0; i < 60; i++)
        void'(load(core, shared_line(3 + random.below(8), 33 + random.below(4)), random_sectors(),
                   start + random.below(3) * i / 2));
    end
    wait_quiet();

    // fast in-order L2
    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(2);
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 12; i++)
        void'(load(core, private_line(core, 8 + i, 40 + core), random_sectors()));
    wait_quiet();

    // fills pending in all four slots of every core, each line then stored
    // and loaded again by its core, which replay until the fills install (R5)
    u_l2.order = L2_ORDER_RANDOM;
    u_l2.set_latency(30, 20);
    for (int core = 0; core < 4; core++) begin
      lines.delete();
      for (int i = 0; i < 4; i++)
        lines.push_back(private_line(core, 12 + i, 60 + i));
      start = cycle + 2;
      foreach (lines[i])
        void'(load(core, lines[i], 4'b0011 << (i % 3), start + i));
      foreach (lines[i]) begin
        void'(store(core, lines[i], i, random_strobe(), start + 4 + 2 * i));
        void'(load(core, lines[i], 4'hF, start + 5 + 2 * i));
      end
      void'(store(core, lines[0], 3, random_strobe(), start + 14));
      void'(load(core, lines[0], 4'b1001, start + 15));
    end
    wait_quiet();
  endtask

  // ===========================================================================
  // Victim choice and victim clears in every way of every core
  // ===========================================================================
  // A 3-bit pseudo-LRU tree turns its root and the visited half at each fill,
  // so four fills into a full set with no hit between them replace all four
  // lines, and a fill never replaces the most recently used line.
  //
  // Every set of every core, four sets at a time, from empty after reset:
  // four fills, four more that replace them while the other cores fill the
  // same set, hits on the last four, a store by another core that clears one
  // of them (R3), another core's miss on the sector that one of them lacks,
  // which leaves it valid, and the first four again, which must miss. The
  // owner hits that line just before its own fill of the same step, which
  // therefore spares it.
  task automatic every_set();
    bit [39:0] line;
    bit [3:0]  sectors;
    int        prior[4][4][8];
    int        next;

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(6);
    for (int group = 0; group < SETS_PER_CORE / 4; group++) begin
      for (int step = 0; step < 8; step++) begin
        sectors = step == 4 ? 4'b0111 : 4'hF;
        for (int core = 0; core < 4; core++)
          for (int k = 0; k < 4; k++) begin
            line = sweep_line(core, step, 4 * group + k);
            prior[core][k][step] = u_l2.read_count(core, line);
            void'(load(core, line, sectors));
          end
        wait_quiet();
        for (int core = 0; core < 4; core++)
          for (int k = 0; k < 4; k++)
            expect_reads(core, sweep_line(core, step, 4 * group + k), prior[core][k][step], 1,
                         "fill of every set");

        // a hit on a different line in each set, so that the sets' victims differ
        if (step == 3) begin
          for (int core = 0; core < 4; core++)
            for (int k = 0; k < 4; k++)
              void'(load(core, sweep_line(core, k, 4 * group + k)));
          wait_quiet();
        end
      end

      // the last four filled are all present
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          for (int step = 4; step < 8; step++) begin
            line = sweep_line(core, step, 4 * group + k);
            prior[core][k][step] = u_l2.read_count(core, line);
            void'(load(core, line, step == 4 ? 4'b0111 : 4'hF));
          end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          for (int step = 4; step < 8; step++)
            expect_reads(core, sweep_line(core, step, 4 * group + k), prior[core][k][step], 0,
                         "line among the last four filled");

      // stores by the previous core, each followed by another request of it
      for (int core = 0; core < 4; core++) begin
        next = (core + 1) % 4;
        for (int k = 0; k < 4; k++)
          void'(store(core, sweep_line(next, 5, 4 * group + k), 2, random_strobe()));
        void'(load(core, sweep_line(core, 6, 4 * group)));
      end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++) begin
          prior[core][k][5] = u_l2.read_count(core, sweep_line(core, 5, 4 * group + k));
          void'(load(core, sweep_line(core, 5, 4 * group + k)));
        end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          expect_reads(core, sweep_line(core, 5, 4 * group + k), prior[core][k][5], 1,
                       "line after another core's store");

      // a miss of the previous core on the sector that the owner lacks
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          void'(load(core, sweep_line(core, 4, 4 * group + k), 4'b0111));
      wait_quiet();
      for (int core = 0; core < 4; core++) begin
        next = (core + 1) % 4;
        for (int k = 0; k < 4; k++)
          void'(load(core, sweep_line(next, 4, 4 * group + k), 4'b1000));
      end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++) begin
          prior[core][k][4] = u_l2.read_count(core, sweep_line(core, 4, 4 * group + k));
          void'(load(core, sweep_line(core, 4, 4 * group + k), 4'b0111));
        end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          expect_reads(core, sweep_line(core, 4, 4 * group + k), prior[core][k][4], 0,
                       "line after another core's miss on its missing sector");

      // the first four were replaced
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          for (int step = 0; step < 4; step++) begin
            line = sweep_line(core, step, 4 * group + k);
            prior[core][k][step] = u_l2.read_count(core, line);
            void'(load(core, line));
          end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int k = 0; k < 4; k++)
          for (int step = 0; step < 4; step++)
            expect_reads(core, sweep_line(core, step, 4 * group + k), prior[core][k][step], 1,
                         "line after four fills into its set");
    end
  endtask

  // In every set of every core, one set at a time, a line is hit before
  // each of four fills into the set and is never the one replaced.
  task automatic hit_spares_line();
    bit [39:0] kept;
    int        prior[4];

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(6);
    for (int set = 0; set < SETS_PER_CORE; set++) begin
      for (int core = 0; core < 4; core++)
        void'(load(core, sweep_line(core, 8, set)));
      wait_quiet();
      for (int fill = 0; fill < 4; fill++) begin
        for (int core = 0; core < 4; core++) begin
          void'(load(core, sweep_line(core, 8, set)));
          void'(load(core, sweep_line(core, 9 + fill, set)));
        end
        wait_quiet();
      end
      for (int core = 0; core < 4; core++) begin
        kept        = sweep_line(core, 8, set);
        prior[core] = u_l2.read_count(core, kept);
        void'(load(core, kept));
      end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        expect_reads(core, sweep_line(core, 8, set), prior[core], 0, "line hit before each fill into its set");
    end
  endtask

  // Four one-sector misses of one core into one full set, held in L2 and then
  // returned on consecutive cycles: each fill's way stays reserved until its
  // install (R14), so the four take four ways. In the second round the beats
  // of the last two slots come first, so that their fills are decided first.
  task automatic concurrent_fills();
    bit [39:0] line;
    bit [3:0]  sectors;
    int        prior[4];
    int        waited;

    u_l2.set_latency(4);
    for (int core = 0; core < 4; core++) begin
      for (int round = 0; round < 2; round++) begin
        u_l2.order = round == 0 ? L2_ORDER_ARRIVAL : L2_ORDER_SECTOR_FIRST;
        u_l2.hold  = 1;
        for (int slot = 0; slot < 4; slot++) begin
          line    = private_line(core, 4 * round + slot, 52 + core);
          sectors = (round == 1 && slot < 2) ? 4'b0010 : 4'b0001;
          prior[slot] = u_l2.read_count(core, line);
          void'(load(core, line, sectors));
        end
        waited = 0;
        while (u_l2.reads_outstanding() < 4 && waited < 400) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(8);
        u_l2.hold = 0;
        wait_quiet();

        for (int slot = 0; slot < 4; slot++) begin
          line    = private_line(core, 4 * round + slot, 52 + core);
          sectors = (round == 1 && slot < 2) ? 4'b0010 : 4'b0001;
          expect_reads(core, line, prior[slot], 1, "one of four fills into a set at once");
          prior[slot] = u_l2.read_count(core, line);
          void'(load(core, line, sectors));
        end
        wait_quiet();
        for (int slot = 0; slot < 4; slot++)
          expect_reads(core, private_line(core, 4 * round + slot, 52 + core), prior[slot], 0,
                       "line after four fills into its set at once");
      end
    end
  endtask

  task automatic victim_choice();
    bit [39:0] old_lines[$];
    bit [39:0] new_lines[$];
    int        set;
    int        other;

    u_l2.order = L2_ORDER_RANDOM;
    u_l2.set_latency(8);
    for (int core = 0; core < 4; core++) begin
      set = 56 + core;
      old_lines.delete();
      new_lines.delete();
      for (int i = 0; i < 4; i++) begin
        old_lines.push_back(private_line(core, i, set));
        new_lines.push_back(private_line(core, 4 + i, set));
      end

      // four lines fill the set, and the other cores' fills into the same
      // set clear only their own ways
      foreach (old_lines[i])
        load_expecting(core, old_lines[i], 1, "first load of a line");
      for (int distance = 1; distance < 4; distance++)
        load_expecting((core + distance) % 4, private_line((core + distance) % 4, 8, set), 1,
                       "first load of a line");
      foreach (old_lines[i])
        load_expecting(core, old_lines[i], 0, "line after other cores' fills into its set");

      // each other core reads every way remotely, and the owner's stores then
      // clear those copies and keep its own (R3)
      for (int distance = 1; distance < 4; distance++) begin
        other = (core + distance) % 4;
        foreach (old_lines[i])
          probe(other, old_lines[i], 1, "remote read of a full set");
        foreach (old_lines[i])
          void'(store(core, old_lines[i], (i + distance) % 4, random_strobe()));
        wait_quiet();
      end

      // four fills with no hit between them replace the four lines
      foreach (new_lines[i])
        load_expecting(core, new_lines[i], 1, "fill into a full set");
      foreach (old_lines[i])
        probe((core + 1) % 4, old_lines[i], 0, "line after four fills into its set");
      foreach (new_lines[i])
        load_expecting(core, new_lines[i], 0, "line among the last four filled");

      // the next fill spares the line hit last
      load_expecting(core, private_line(core, 9, set), 1, "fill after hits on every way");
      probe((core + 2) % 4, new_lines[3], 1, "most recently used line after a fill");
    end
  endtask

  // ===========================================================================
  // Test: stores, per-core order and invalidation races
  // ===========================================================================
  task automatic test_store();
    bit [39:0] own[4][$];
    bit [39:0] common[$];
    bit [39:0] line;
    longint    start;

    u_l2.set_latency(15);
    u_l2.order   = L2_ORDER_RANDOM;

    for (int i = 0; i < 4; i++)
      common.push_back(shared_line(i, 44 + i));
    for (int core = 0; core < 4; core++) begin
      for (int i = 0; i < 4; i++)
        own[core].push_back(private_line(core, i, 40 + i));
      warm(core, own[core]);
      warm(core, common);
    end
    wait_quiet();

    // stores and loads alternating on every core
    for (int core = 0; core < 4; core++) begin
      start = cycle + 2;
      for (int i = 0; i < 120; i++) begin
        line = random.chance(50) ? own[core][random.below(4)] : common[random.below(4)];
        void'(store(core, line, random.below(4), random_strobe(), start));
        line = random.chance(50) ? line : (random.chance(50) ? own[core][random.below(4)] : common[random.below(4)]);
        void'(load(core, line, random_sectors(), start));
      end
    end
    wait_quiet();

    // store then load with installs in the same set
    for (int round = 0; round < 4; round++) begin
      for (int core = 0; core < 4; core++) begin
        line  = private_line(core, 8, 50 + core);
        start = cycle + 2;
        void'(load(core, line, 4'hF, start));
        void'(store(core, line, round, random_strobe(), start));
        void'(load(core, private_line(core, 9 + 2 * round, 50 + core), 4'hF, start));
        void'(load(core, line, 4'hF, start));
        void'(store(core, line, 3 - round, random_strobe(), start));
        void'(load(core, private_line(core, 10 + 2 * round, 50 + core), random_sectors(), start));
        void'(load(core, line, 4'b0001 << (3 - round), start));
        void'(store(core, line, round, '1, start));
        void'(load(core, line, 4'hF, start));
      end
      wait_quiet();
    end

    // one core stores to a line that the other three read every cycle
    line  = common[0];
    start = cycle + 2;
    for (int i = 0; i < 40; i++) begin
      void'(store(0, line, i % 4, random_strobe(), start + 2 * i));
      for (int core = 1; core < 4; core++)
        void'(load(core, line, random_sectors(), start + i));
    end
    wait_quiet();

    // two cores store one sector in the same cycle, the others read it
    for (int i = 0; i < 8; i++) begin
      line  = common[1 + i % 3];
      start = cycle + 2;
      void'(store(i % 4, line, i % 4, random_strobe(), start));
      void'(store((i + 1) % 4, line, i % 4, random_strobe(), start));
      void'(load((i + 2) % 4, line, 4'hF, start));
      void'(load((i + 3) % 4, line, 4'hF, start + 1));
      wait_cycles(3);
    end
    wait_quiet();

    // stores to lines that no core holds
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 6; i++)
        void'(store(core, shared_line(16 + i, 48), i % 4, random_strobe()));
    wait_quiet();
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 6; i++)
        void'(load(core, shared_line(16 + i, 48)));
    wait_quiet();

    store_poisons_every_slot();
  endtask

  // Each core misses four lines, one in each fill slot, and another core
  // stores to each while its read is out. The fills are poisoned (R4): they
  // return the data read and install nothing, so the core's next loads miss
  // and see the stores. Every slot of every core against every other core.
  task automatic store_poisons_every_slot();
    bit [39:0] line;
    int        prior[4][4];
    longint    start;

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(50);
    for (int distance = 1; distance < 4; distance++) begin
      start = cycle + 2;
      for (int core = 0; core < 4; core++)
        for (int slot = 0; slot < 4; slot++)
          void'(load(core, private_line(core, 12 + distance, 52 + slot), 4'hF, start + slot));
      for (int core = 0; core < 4; core++)
        for (int slot = 0; slot < 4; slot++)
          void'(store((core + distance) % 4, private_line(core, 12 + distance, 52 + slot), slot, random_strobe(),
                      start + 12 + slot));
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int slot = 0; slot < 4; slot++) begin
          line = private_line(core, 12 + distance, 52 + slot);
          prior[core][slot] = u_l2.read_count(core, line);
          void'(load(core, line));
        end
      wait_quiet();
      for (int core = 0; core < 4; core++)
        for (int slot = 0; slot < 4; slot++)
          expect_reads(core, private_line(core, 12 + distance, 52 + slot), prior[core][slot], 1,
                       "load after a store poisoned its line's fill");
    end
  endtask

  // ===========================================================================
  // Test: a miss and a remote hit inside local-hit streams, and a store stream
  // beside three local-hit streams
  // ===========================================================================
  task automatic test_mixed();
    bit [39:0] lines[4][$];
    bit [39:0] remote;
    bit [39:0] missing[2];
    int        miss_serial[2];
    int        remote_serial;
    int        store_serial;
    int        stream;
    int        window;
    longint    prior[4];
    longint    total;
    real       rate;

    u_l2.set_latency(20);
    u_l2.order   = L2_ORDER_ARRIVAL;

    for (int core = 0; core < 4; core++) begin
      for (int i = 0; i < 16; i++)
        lines[core].push_back(private_line(core, 0, 4 * i + core));
      warm(core, lines[core]);
    end
    remote     = private_line(1, 3, 33);
    missing[0] = private_line(0, 4, 34);
    missing[1] = private_line(0, 5, 35);
    void'(load(1, remote));
    wait_quiet();

    // core 0: one line a cycle, with two misses, a remote hit and a store among them
    for (int i = 0; i < 400; i++) begin
      if (i == 100)
        miss_serial[0] = load(0, missing[0]);
      else if (i == 180)
        remote_serial = load(0, remote);
      else if (i == 260)
        store_serial = store(0, lines[0][3], 2);
      else if (i == 300)
        miss_serial[1] = load(0, missing[1], 4'b0110);
      else
        void'(load(0, lines[0][i % 16]));
    end
    wait_quiet();
    expect_latency_at_most(miss_serial[0], u_l2.latency + 40, "miss inside a local-hit stream");
    expect_latency_at_most(miss_serial[1], u_l2.latency + 40, "sector miss inside a local-hit stream");
    expect_latency_at_most(remote_serial, 40, "remote hit inside a local-hit stream");
    expect_latency_at_most(store_serial, 60, "store acknowledgement inside a local-hit stream");

    // core 3 streams stores while cores 0 to 2 stream local hits
    stream = 800;
    void'($value$plusargs("stream=%d", stream));
    for (int i = 0; i < stream; i++) begin
      for (int core = 0; core < 3; core++)
        void'(load(core, lines[core][i % 16]));
      void'(store(3, i % 3 == 0 ? private_line(3, 6, i % 64) : lines[3][i % 16], i % 4,
                  random.chance(30) ? random_strobe() : '1));
    end
    wait_cycles(40);
    for (int core = 0; core < 4; core++)
      prior[core] = core < 3 ? load_responses[core] : store_acks[core];
    window = stream - 200;
    wait_cycles(window);
    total = 0;
    for (int core = 0; core < 3; core++)
      total += load_responses[core] - prior[core];
    rate = real'(total) / real'(3 * window);
    $display("FIGURE store_stream_hit_loads_per_core_cycle %0.3f", rate);
    $display("FIGURE store_stream_stores_per_cycle %0.3f", real'(store_acks[3] - prior[3]) / real'(window));
    if (rate < 0.9)
      fail($sformatf("local hits of three cores fell to %0.3f a cycle beside a store stream", rate));
    wait_quiet();
  endtask

  // ===========================================================================
  // Test: sector fills into the way that holds the line
  // ===========================================================================
  task automatic test_sector();
    bit [39:0] line;
    int        prior;
    int        serial;
    longint    start;

    u_l2.set_latency(15);
    u_l2.order   = L2_ORDER_RANDOM;

    // sector 0, then sector 2, then both
    line = shared_line(0, 5);
    void'(load(0, line, 4'b0001));
    wait_quiet();
    void'(load(0, line, 4'b0100));
    wait_quiet();
    expect_reads(0, line, 0, 2, "sector 0 then sector 2");
    prior = u_l2.read_count(0, line);
    serial = load(0, line, 4'b0101);
    wait_quiet();
    expect_reads(0, line, prior, 0, "sectors 0 and 2 after two sector fills");
    $display("hit after two sector fills: %0d cycles", latency(serial));

    // fill the other ways of the set, then store and reload
    for (int i = 1; i < 4; i++)
      void'(load(0, shared_line(i, 5)));
    wait_quiet();
    start = cycle + 2;
    void'(store(0, line, 0, random_strobe(), start));
    void'(load(0, line, 4'b0001, start));
    void'(load(0, line, 4'b0101, start));
    void'(store(0, line, 2, random_strobe(), start));
    void'(load(0, line, 4'b0101, start));
    wait_quiet();
    expect_reads(0, line, prior, 0, "stores and loads of a sector-filled line");
    for (int core = 1; core < 4; core++)
      void'(load(core, line, 4'b0101));
    void'(load(0, line, 4'hF));
    void'(load(0, shared_line(4, 5)));
    void'(load(0, line, 4'hF));
    wait_quiet();

    // sector 0 then sector 2 on consecutive cycles
    line  = shared_line(5, 6);
    start = cycle + 2;
    void'(load(1, line, 4'b0001, start));
    void'(load(1, line, 4'b0100, start));
    wait_quiet();
    expect_reads(1, line, 0, 2, "sector 0 then sector 2 on consecutive cycles");
    void'(load(1, line, 4'b0101));
    wait_quiet();
    expect_reads(1, line, 0, 2, "sectors 0 and 2 after back-to-back sector fills");

    // sectors spread over two cores
    line = shared_line(6, 7);
    void'(load(2, line, 4'b0010));
    wait_quiet();
    prior = u_l2.read_count(3, line);
    void'(load(3, line, 4'b0010));
    wait_quiet();
    expect_reads(3, line, prior, 0, "remote hit on one sector");
    void'(load(3, line, 4'b0011));
    wait_quiet();
    expect_reads(3, line, prior, 1, "sector fill of a line taken from another core");
    void'(load(3, line, 4'b1111));
    void'(load(2, line, 4'b1111));
    wait_quiet();

    // a store racing a sector fill
    u_l2.set_latency(40);
    line = shared_line(7, 8);
    void'(load(0, line, 4'b0001));
    wait_quiet();
    start = cycle + 2;
    void'(load(0, line, 4'b0100, start));
    void'(store(1, line, 2, random_strobe(), start + 4));
    void'(load(1, line, 4'b0100, start + 5));
    wait_quiet();
    for (int core = 0; core < 4; core++)
      void'(load(core, line, 4'b0101));
    wait_quiet();

    // random sector loads in one set by all cores
    u_l2.set_latency(5, 20);
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 40; i++)
        void'(load(core, shared_line(8 + random.below(6), 9), 4'b0001 << random.below(4)));
    wait_quiet();
  endtask

  // ===========================================================================
  // Test: way disables and sharing under traffic
  // ===========================================================================
  // Register write by byte lanes, kept in the bench's copy of the registers,
  // then both registers read back
  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    bit [3:0] lanes;

    case (size)
      3'd0:    lanes = 4'b0001 << address[1:0];
      3'd1:    lanes = address[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    if (address[11:2] == REG_WAY_DISABLE[11:2]) begin
      if (lanes[0])
        way_disable_copy[7:0] = data[7:0];
      if (lanes[1])
        way_disable_copy[15:8] = data[15:8];
    end
    if (address[11:2] == REG_SHARING[11:2] && lanes[0])
      sharing_copy = data[0];

    u_ahb.write(address, data, size);
    check_registers($sformatf("writing %h to 0x%h, size %0d", data, address, size));
  endtask

  task automatic check_registers(string what);
    u_ahb.read_expect(REG_WAY_DISABLE, {16'h0, way_disable_copy}, {"WAY_DISABLE after ", what});
    u_ahb.read_expect(REG_SHARING, {31'h0, sharing_copy}, {"SHARING after ", what});
  endtask

  task automatic set_register(logic [11:0] register, logic [31:0] value);
    register_write(register, value);
    wait_config_applied();
  endtask

  task automatic test_config();
    logic [31:0] value;
    bit   [39:0] line;
    bit   [39:0] kept[2];
    int          prior;
    int          waited;

    u_l2.set_latency(12);
    way_disable_copy = '0;
    sharing_copy     = 1'b1;

    // registers
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0000_0000, "WAY_DISABLE at reset");
    u_ahb.read_expect(REG_SHARING,     32'h0000_0001, "SHARING at reset");
    u_ahb.read_expect(REG_STATUS,      32'h0000_0000, "STATUS at reset");
    u_ahb.read_expect(12'h00C,         32'h0000_0000, "unused register");
    register_write(12'h00C, 32'hFFFF_FFFF);
    register_write(12'h00C, 32'hFFFF_FFFE);
    u_ahb.read_expect(12'h00C,         32'h0000_0000, "unused register after a write");
    u_ahb.write(REG_WAY_DISABLE, 32'hFFFF_A5A5);
    u_ahb.read(REG_STATUS, value);
    $display("STATUS just after a change: %h", value);
    wait_config_applied();
    way_disable_copy = 16'hA5A5;
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0000_A5A5, "WAY_DISABLE word write");
    check_registers("a WAY_DISABLE word write");
    register_write(12'h001, 32'h0000_3C00, 3'd0);
    wait_config_applied();
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0000_3CA5, "WAY_DISABLE byte write");
    register_write(12'h000, 32'h0000_00A4, 3'd0);
    wait_config_applied();
    register_write(12'h002, 32'hFFFF_0000, 3'd1);
    wait_config_applied();
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0000_3CA4, "WAY_DISABLE upper halfword write");
    register_write(12'h000, 32'hFFFF_5A5A, 3'd1);
    wait_config_applied();
    register_write(12'h008, 32'hFFFF_FFFE);
    register_write(12'h00C, 32'h0000_0000);
    u_ahb.write(REG_WAY_DISABLE, 32'h0000_0001);
    u_ahb.write(REG_WAY_DISABLE, 32'h0000_0000);
    way_disable_copy = '0;
    wait_config_applied();
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0000_0000, "WAY_DISABLE after two writes in a row");
    check_registers("two WAY_DISABLE writes in a row");

    // sharing off: a line held by core 1 is a miss for core 0
    line = shared_line(0, 60);
    void'(load(1, line));
    wait_quiet();
    set_register(REG_SHARING, 32'h0);
    prior = u_l2.read_count(0, line);
    void'(load(0, line));
    wait_quiet();
    expect_reads(0, line, prior, 1, "load with sharing off");
    set_register(REG_SHARING, 32'h1);
    u_ahb.read_expect(REG_SHARING, 32'h1, "SHARING");
    prior = u_l2.read_count(2, line);
    void'(load(2, line));
    wait_quiet();
    expect_reads(2, line, prior, 0, "remote hit with sharing on again");

    // SHARING by byte lanes: only lane 0 holds the bit
    line = shared_line(2, 60);
    void'(load(1, line));
    wait_quiet();
    register_write(12'h005, 32'h0000_FE00, 3'd0);
    register_write(12'h006, 32'hFFFE_0000, 3'd1);
    register_write(12'h007, 32'hFE00_0000, 3'd0);
    register_write(REG_WAY_DISABLE, 32'h0000_0000);
    wait_config_applied();
    prior = u_l2.read_count(0, line);
    void'(load(0, line));
    wait_quiet();
    expect_reads(0, line, prior, 0, "remote hit after writes to SHARING's other bytes");
    register_write(12'h004, 32'hFFFF_FF00, 3'd0);
    wait_config_applied();
    prior = u_l2.read_count(2, line);
    void'(load(2, line));
    wait_quiet();
    expect_reads(2, line, prior, 1, "load after a byte write turned sharing off");
    register_write(12'h004, 32'h0000_0001, 3'd1);
    wait_config_applied();
    prior = u_l2.read_count(3, line);
    void'(load(3, line));
    wait_quiet();
    expect_reads(3, line, prior, 0, "remote hit after a halfword write turned sharing on");

    // only way 0 of core 0, then that way too while a miss is out
    set_register(REG_WAY_DISABLE, 32'h0000_000E);
    kept[0] = private_line(0, 0, 61);
    kept[1] = private_line(0, 1, 61);
    void'(load(0, kept[0]));
    wait_quiet();
    prior = u_l2.read_count(0, kept[0]);
    void'(load(0, kept[0]));
    wait_quiet();
    expect_reads(0, kept[0], prior, 0, "hit in the one enabled way");

    u_l2.set_latency(80);
    random_traffic(60, 4, 4, 25, 20);
    void'(load(0, kept[1]));
    waited = 0;
    while (u_l2.read_count(0, kept[1]) == 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    register_write(REG_WAY_DISABLE, 32'h0000_000F);
    wait_config_applied();
    wait_quiet();
    u_l2.set_latency(12);
    set_register(REG_SHARING, 32'h0);
    for (int i = 0; i < 2; i++) begin
      prior = u_l2.read_count(0, kept[i]);
      void'(load(0, kept[i]));
      wait_quiet();
      expect_reads(0, kept[i], prior, 1, "load after its way was disabled");
    end
    set_register(REG_SHARING, 32'h1);

    // all ways of core 2 disabled under traffic
    random_traffic(150, 6, 4, 30, 20);
    wait_cycles(60);
    register_write(REG_WAY_DISABLE, 32'h0000_0F00);
    wait_cycles(100);
    register_write(REG_SHARING, 32'h0);
    wait_cycles(100);
    register_write(REG_SHARING, 32'h1);
    wait_config_applied();
    wait_quiet();

    set_register(REG_SHARING, 32'h0);
    line   = shared_line(1, 62);
    prior = u_l2.read_count(2, line);
    void'(load(2, line));
    wait_quiet();
    void'(load(2, line));
    wait_quiet();
    expect_reads(2, line, prior, 2, "loads of a core with every way disabled");

    // single ways of every core, changed under traffic, then all enabled
    set_register(REG_SHARING, 32'h1);
    random_traffic(150, 6, 4, 30, 20);
    wait_cycles(50);
    register_write(REG_WAY_DISABLE, 32'h0000_1248);
    wait_cycles(120);
    register_write(REG_WAY_DISABLE, 32'h0000_8421);
    wait_cycles(120);
    register_write(REG_WAY_DISABLE, 32'h0000_0000);
    wait_config_applied();
    wait_quiet();
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0, "WAY_DISABLE at the end");
  endtask

  // ===========================================================================
  // Test: resets of each clock domain alone, in mid-traffic
  // ===========================================================================
  task automatic test_reset();
    bit [39:0]   line;
    int          prior;
    int          serial;
    longint      released;

    u_l2.set_latency(30, 10);
    u_l2.order          = L2_ORDER_RANDOM;
    u_l2.noise_in_reset = 1;

    line = private_line(0, 0, 2);
    void'(load(0, line));
    wait_quiet();

    // rst_n alone, with misses and stores in flight
    random_traffic(200, 6, 4, 35, 10);
    wait_cycles(150);
    $display("clk reset at cycle %0d: %0d L2 reads outstanding, %0d stores not yet on the link", cycle,
             u_l2.reads_outstanding(), reference_model.stores_waiting_for_link());
    fork
      cluster_reset(8);
      begin
        wait_cycles(2);
        u_ahb.write(REG_SHARING, 32'h0);
      end
    join
    released = cycle;
    wait_cycles(2);
    for (int core = 0; core < 4; core++)
      if (!presenting[core] && request_queue[core].size() == 0)
        $display("note: core %0d had no request waiting when the reset ended", core);
    wait_quiet();
    $display("first request after the clk reset accepted %0d cycles after it ended", first_accept_after_reset - released);
    wait_config_applied();
    u_ahb.read_expect(REG_SHARING, 32'h0, "SHARING written during the clk reset");

    // the cache is empty after the reset
    prior = u_l2.read_count(0, line);
    void'(load(0, line));
    wait_quiet();
    expect_reads(0, line, prior, 1, "load after the clk reset");
    set_config(REG_SHARING, 32'h1);

    // hresetn alone, under traffic
    set_config(REG_WAY_DISABLE, 32'h0000_00F0);
    set_config(REG_SHARING, 32'h0);
    random_traffic(150, 6, 4, 30, 10);
    wait_cycles(60);
    fabric_reset(4, 1);
    u_ahb.read_expect(REG_STATUS, 32'h1, "STATUS in the first cycle after hresetn, defaults on their way");
    u_ahb.read_expect(REG_WAY_DISABLE, 32'h0, "WAY_DISABLE after hresetn");
    u_ahb.read_expect(REG_SHARING, 32'h1, "SHARING after hresetn");
    wait_config_applied();
    wait_quiet();
    line = shared_line(12, 3);
    void'(load(1, line));
    wait_quiet();
    prior = u_l2.read_count(2, line);
    void'(load(2, line));
    wait_quiet();
    expect_reads(2, line, prior, 0, "remote hit after hresetn restored sharing");

    // rst_n again while core 0 streams stores, then read them back
    u_l2.latency_spread = 0;
    for (int i = 0; i < 60; i++)
      void'(store(0, shared_line(i % 6, 4), i % 4, random_strobe()));
    random_traffic(40, 6, 4, 20, 0);
    wait_cycles(30);
    cluster_reset(3);
    wait_quiet();
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 6; i++)
        void'(load(core, shared_line(i, 4)));
    wait_quiet();

    // rst_n while every core's STOREs fill its command FIFO, then the same
    // again after the reset: no command from before the reset may issue or
    // return a credit after it
    stores_through_reset(2);

    // a request presented through a reset and in the first cycle after it
    serial = load(3, shared_line(1, 4));
    cluster_reset(4);
    released = cycle;
    wait_done(serial, "load presented through a clk reset");
    $display("load presented through the reset accepted %0d cycles after it ended",
             accept_cycle_of[serial] - released);
  endtask

  // Each core stores to lines that it holds, one store a cycle. Every STORE
  // writes its bank two edges after its read, so the command FIFOs fill and
  // the verdicts wait for lc_ credits. The reset lands in that state. After
  // it each core loads the lines again and streams stores and loads to them,
  // which fill the FIFOs once more.
  task automatic stores_through_reset(int reset_cycles);
    bit [39:0] lines[4][$];

    u_l2.set_latency(8);
    u_l2.latency_spread = 0;
    u_l2.order          = L2_ORDER_ARRIVAL;
    for (int core = 0; core < 4; core++) begin
      lines[core].delete();
      for (int i = 0; i < 4; i++)
        lines[core].push_back(private_line(core, 4 + i, 8 + i));
      warm(core, lines[core]);
    end
    wait_quiet();

    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 40; i++)
        void'(store(core, lines[core][i % 4], (i + core) % 4, random_strobe()));
    wait_cycles(30);
    cluster_reset(reset_cycles);
    wait_quiet();

    for (int core = 0; core < 4; core++)
      warm(core, lines[core]);
    wait_quiet();
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 40; i++) begin
        void'(store(core, lines[core][i % 4], (i + core) % 4, random_strobe()));
        if (i % 4 == 3)
          void'(load(core, lines[core][i % 4], 4'hF));
      end
    wait_quiet();
  endtask

  // ===========================================================================
  // Test: races from the review of the ordering rules
  // ===========================================================================
  task automatic test_races();
    bit [39:0] line;
    bit [39:0] victims[$];
    longint    start;

    u_l2.set_latency(14);
    u_l2.order   = L2_ORDER_RANDOM;

    // store then load by one core, to a line that only another core holds
    for (int gap = 0; gap < 3; gap++)
      for (int sector = 0; sector < 4; sector += 3) begin
        line = shared_line(gap * 2 + sector, 13);
        void'(load(1, line));
        if (sector == 3)
          void'(load(2, line));
        wait_quiet();
        start = cycle + 2;
        void'(store(0, line, sector, random_strobe(), start));
        void'(load(0, line, sector == 0 ? 4'hF : 4'b1000, start + gap));
        void'(load(0, line, 4'hF, start + gap + 1));
        wait_quiet();
      end

    // store by the owner, then a remote load by another core a cycle later
    for (int gap = 0; gap < 4; gap++) begin
      line = shared_line(8 + gap, 14);
      void'(load(1, line));
      wait_quiet();
      start = cycle + 2;
      void'(store(1, line, gap % 4, random_strobe(), start));
      void'(load(2, line, 4'hF, start + 1 + gap / 2));
      if (gap == 3)
        void'(load(3, line, 4'hF, start + 1));
      wait_quiet();
      for (int i = 0; i < 3; i++)
        for (int core = 1; core < 4; core++)
          void'(load(core, line));
      wait_quiet();
    end

    // remote hits racing victim clears in the owner's set
    for (int offset = 0; offset < 8; offset++) begin
      victims.delete();
      for (int i = 0; i < 4; i++)
        victims.push_back(shared_line(16 + i, 16 + offset));
      warm(1, victims);
      wait_quiet();
      start = cycle + 2;
      for (int i = 0; i < 3; i++)
        void'(load(1, shared_line(20 + i, 16 + offset), 4'hF, start));
      for (int i = 0; i < 4; i++)
        void'(load(0, victims[i], 4'hF, start + offset));
      if (offset % 2 == 1)
        void'(store(2, victims[offset % 4], 1, random_strobe(), start + offset));
      wait_quiet();
      for (int i = 0; i < 4; i++)
        void'(load(0, victims[i]));
      wait_quiet();
    end

    // sector 0 of five lines first while remote hits go on
    u_l2.set_latency(20);
    u_l2.order   = L2_ORDER_SECTOR_FIRST;
    void'(load(3, shared_line(30, 24)));
    wait_quiet();
    u_l2.hold = 1;
    start     = cycle + 2;
    for (int i = 0; i < 3; i++)
      void'(load(2, shared_line(31 + i, 24 + i), 4'hF, start));
    for (int i = 0; i < 2; i++)
      void'(load(1, shared_line(34 + i, 24 + i), 4'hF, start));
    void'(load(0, shared_line(30, 24), 4'hF, start));
    void'(load(2, shared_line(30, 24), 4'hF, start + 1));
    wait_cycles(60);
    u_l2.hold = 0;
    wait_quiet();

    owner_stores_against_remote_reads();

    // stores by two cores to one line while the other two miss and hit it
    for (int round = 0; round < 6; round++) begin
      line  = shared_line(40 + round % 2, 25);
      start = cycle + 2;
      void'(store(round % 4, line, round % 4, random_strobe(), start));
      void'(load((round + 1) % 4, line, random_sectors(), start));
      void'(store((round + 2) % 4, line, (round + 1) % 4, random_strobe(), start + 1));
      void'(load((round + 3) % 4, line, random_sectors(), start + 1));
      void'(load(round % 4, line, 4'hF, start + 1));
      wait_cycles(4);
    end
    wait_quiet();
  endtask

  // The owner stores to two of its lines and then to a third, whose STORE
  // waits in its command FIFO behind the others' writes, and another core
  // loads the stored sector of the third line at every offset from that
  // store. A remote read that meets the STORE in the FIFO, on lc_ or between
  // its read and write is held (R15), and a load after the store in verdict
  // order returns its bytes. The other STOREs use other banks, so that only
  // the hold keeps the remote read from its bank. More stores would delay
  // the third one's verdict, because their acknowledgements take the
  // stream slots, and the remote hit's install then replays it (R2).
  //
  // The owner fills one set, ways 0 to 3 in turn. The loaded line is way 0
  // of set 7 in one round and way 3 of set 56 in the other, so that over
  // both rounds every bit of the {set, way} key that the hold compares is 0
  // once and 1 once. The other stores differ from it in the way alone. Each
  // round waits for the remote fill's install, which would replay the
  // owner's next stores to the set.
  task automatic owner_stores_against_remote_reads();
    bit [39:0] lines[$];
    int        sets[2]    = '{7, 56};
    int        targets[2] = '{0, 3};
    int        others[3];
    int        target;
    int        sector;
    int        requester;
    longint    start;

    u_l2.order = L2_ORDER_ARRIVAL;
    u_l2.set_latency(10);
    for (int owner = 0; owner < 4; owner++) begin
      for (int round = 0; round < 2; round++) begin
        lines.delete();
        for (int i = 0; i < 4; i++) begin
          lines.push_back(private_line(owner, 12 + i, sets[round]));
          load_expecting(owner, lines[i], 1, "line filling its set way by way");
        end
        target = targets[round];
        for (int i = 0; i < 3; i++)
          others[i] = i < target ? i : i + 1;

        for (int distance = 1; distance < 4; distance++) begin
          requester = (owner + distance) % 4;
          for (int offset = 0; offset < 12; offset++) begin
            sector = (offset + distance) % 4;
            start  = cycle + 2;
            for (int i = 0; i < 2; i++)
              void'(store(owner, lines[others[i + offset % 2]], (sector + 1 + i) % 4, random_strobe(), start + i));
            void'(store(owner, lines[target], sector, random_strobe(), start + 2));
            void'(load(requester, lines[target], 4'b0001 << sector, start + 2 + offset));
            wait_quiet();
            wait_cycles(20);
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // Test: remote reads under their owner's continuous local-hit stream
  // ===========================================================================
  // The owner's local READs take all four banks in every cycle, and in A0 the
  // local command always wins, so a remote read of a line that only the owner
  // holds waits for as long as the stream lasts. The stream is cut after a
  // set number of loads, and the remote hit must then complete. Every owner
  // against each of its three remote groups.
  //
  // The wait is read at the ports. A remote line that leaves its owner late
  // misses its RSLOT and is answered by its FILL, a fixed time after its
  // grant, so its latency grows one cycle for each cycle of wait. The latency
  // of a wait of exactly one cycle is measured first: an owner load accepted
  // in the same cycle as the remote load meets the remote read at the banks,
  // since both are granted at edge 6. The owner load is swept over five
  // offsets, and only that one may delay the remote hit. A stream load
  // answered at edge e was granted at edge e - 3.
  localparam int GRANT_EDGE      = 6;
  localparam int LOCAL_HIT_EDGES = 9;
  localparam int STREAM_LINES    = 16;
  localparam int CALIBRATION     = 5;
  localparam int TARGETS         = CALIBRATION + 1;

  typedef struct {
    int          core;
    bit [39:0]   line;
    bit [3:0]    sectors;
    int          offset;
    int          serial;
    int          prior;
    longint      granted;
    longint      waited;
  } starved_read_t;

  longint one_cycle_latency [4];
  bit     stream_answered   [longint];
  longint stream_last_answer;

  task automatic test_starvation();
    bit [39:0]     stream_lines[$];
    bit [39:0]     targets[$];
    bit [3:0]      sectors[3] = '{4'hF, 4'b0100, 4'b1001};
    starved_read_t reads[$];
    int            stream;
    int            requester;
    longint        worst;

    stream = 300;
    void'($value$plusargs("stream=%d", stream));
    u_l2.set_latency(10);
    u_l2.order = L2_ORDER_ARRIVAL;
    worst      = 0;

    for (int owner = 0; owner < 4; owner++) begin
      stream_lines.delete();
      targets.delete();
      for (int i = 0; i < STREAM_LINES; i++)
        stream_lines.push_back(private_line(owner, 0, i));
      for (int i = 0; i < 3 * TARGETS; i++)
        targets.push_back(private_line(owner, 1, STREAM_LINES + i));
      warm(owner, stream_lines);
      warm(owner, targets);
      wait_quiet();

      for (int distance = 1; distance < 4; distance++) begin
        requester = (owner + distance) % 4;
        one_cycle_wait(requester, owner, stream_lines, targets, TARGETS * (distance - 1), sectors[distance - 1]);

        // one read inside the stream, granted in the cycle after its last READ
        reads.delete();
        reads.push_back(starved_read(requester, targets[TARGETS * distance - 1], sectors[distance - 1], STREAM_LINES));
        starved_reads(owner, stream_lines, stream, reads);
        waited_behind_stream(owner, reads[0]);
        if (stream_last_answer != reads[0].granted + LOCAL_HIT_EDGES - GRANT_EDGE - 1)
          fail($sformatf("core %0d remote read from core %0d was granted at edge %0d, the last stream READ at %0d",
                         requester, owner, reads[0].granted, stream_last_answer - (LOCAL_HIT_EDGES - GRANT_EDGE)));
        if (reads[0].waited > worst)
          worst = reads[0].waited;
      end
    end

    $display("FIGURE remote_wait_cycles_a0 %0d", worst);
  endtask

  function automatic starved_read_t starved_read(int core, bit [39:0] line, bit [3:0] sectors, int offset);
    starved_read_t read;
    read.core    = core;
    read.line    = line;
    read.sectors = sectors;
    read.offset  = offset;
    return read;
  endfunction

  // The owner streams local hits, and each read is accepted its offset after
  // the stream's first load. Its wait at the banks comes from its latency.
  task automatic starved_reads(input int owner, input bit [39:0] stream_lines[$], input int stream,
                               ref starved_read_t reads[$]);
    int     first_serial;
    longint start;
    longint arrived;

    start        = cycle + 2;
    first_serial = serial_count;
    for (int i = 0; i < stream; i++)
      void'(load(owner, stream_lines[i % STREAM_LINES], 4'hF, start + i));
    foreach (reads[k]) begin
      reads[k].prior  = u_l2.read_count(reads[k].core, reads[k].line);
      reads[k].serial = load(reads[k].core, reads[k].line, reads[k].sectors, start + reads[k].offset);
    end
    wait_quiet();
    wait_cycles(20);

    stream_answered.delete();
    for (int i = 0; i < stream; i++)
      stream_answered[done_cycle_of[first_serial + i]] = 1;
    stream_last_answer = done_cycle_of[first_serial + stream - 1];

    foreach (reads[k]) begin
      expect_reads(reads[k].core, reads[k].line, reads[k].prior, 0, "remote hit under its owner's local-hit stream");
      arrived          = accept_cycle_of[reads[k].serial] + GRANT_EDGE;
      reads[k].waited  = latency(reads[k].serial) - one_cycle_latency[reads[k].core] + 1;
      reads[k].granted = arrived + reads[k].waited;
      $display("core %0d remote read from core %0d under a stream of %0d loads: %0d cycles, waited %0d at the banks",
               reads[k].core, owner, stream, latency(reads[k].serial), reads[k].waited);
    end
  endtask

  // A read alone at its head loses each cycle of its wait to a local READ
  function automatic void waited_behind_stream(int owner, starved_read_t read);
    for (longint lost = read.granted - read.waited; lost < read.granted; lost++)
      if (!stream_answered.exists(lost + LOCAL_HIT_EDGES - GRANT_EDGE)) begin
        fail($sformatf("core %0d remote read from core %0d: no local READ of core %0d at edge %0d of its wait",
                       read.core, owner, owner, lost));
        return;
      end
  endfunction

  // Latency of a remote hit whose read waits one cycle at its owner's banks
  task automatic one_cycle_wait(input int requester, input int owner, input bit [39:0] stream_lines[$],
                                input bit [39:0] lines[$], input int first, input bit [3:0] sectors);
    int     remote_serial;
    int     local_serial;
    int     prior;
    int     offset;
    int     late;
    longint start;

    late = 0;
    one_cycle_latency[requester] = -1;
    for (int i = 0; i < CALIBRATION; i++) begin
      start         = cycle + 2;
      prior         = u_l2.read_count(requester, lines[first + i]);
      remote_serial = load(requester, lines[first + i], sectors, start + 2);
      local_serial  = load(owner, stream_lines[i], 4'hF, start + i);
      wait_quiet();
      wait_cycles(20);
      expect_reads(requester, lines[first + i], prior, 0, "remote hit beside one owner load");
      offset = int'(accept_cycle_of[local_serial] - accept_cycle_of[remote_serial]);
      $display("core %0d remote hit from core %0d, owner load %0d cycles after it: %0d cycles", requester, owner, offset,
               latency(remote_serial));
      if (latency(remote_serial) > remote_hit_bound) begin
        late++;
        one_cycle_latency[requester] = latency(remote_serial);
        if (offset != 0)
          fail($sformatf("core %0d remote hit from core %0d was delayed by an owner load %0d cycles after it", requester,
                         owner, offset));
      end
    end
    if (late != 1)
      fail($sformatf("core %0d remote hit from core %0d was delayed at %0d of %0d owner load offsets, expected 1",
                     requester, owner, late, CALIBRATION));
  endtask

  // ===========================================================================
  // Test: constrained random over a small pool of lines
  // ===========================================================================
  task automatic test_random();
    int operations;

    operations = 400;
    void'($value$plusargs("operations=%d", operations));

    u_l2.order          = (seed % 2 == 1) ? L2_ORDER_RANDOM : L2_ORDER_SECTOR_FIRST;
    u_l2.set_latency(4 + random.below(12), 10 + random.below(30));
    u_l2.gap_percent    = random.below(20);
    u_l2.credit_delay   = 1 + random.below(4) + 4 * (seed % 2);
    $display("random: seed %0d, L2 order %0d, latency %0d to %0d, beat gaps %0d%%, credit delay %0d", seed,
             u_l2.order, u_l2.latency, u_l2.latency + u_l2.latency_spread, u_l2.gap_percent, u_l2.credit_delay);

    random_traffic(operations, 6, 4, 30, 15);
    for (int change = 0; change < 4; change++) begin
      wait_cycles(100 + random.below(150));
      if (random.chance(50))
        u_ahb.write(REG_WAY_DISABLE, random.next() & random.next() & 32'h0000_FFFF);
      else
        u_ahb.write(REG_SHARING, {31'h0, random.chance(60)});
    end
    u_ahb.write(REG_WAY_DISABLE, 32'h0);
    u_ahb.write(REG_SHARING, 32'h1);
    wait_config_applied();
    wait_quiet();
    random_traffic(operations / 4, 6, 4, 30, 15);
    wait_quiet();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    error_count      = 0;
    max_errors       = 10;
    run_over         = 0;
    finishing        = 0;
    judging          = 0;
    in_clk_reset     = 0;
    cycle            = 0;
    serial_count     = 0;
    first_accept_after_reset = -1;
    for (int core = 0; core < 4; core++) begin
      presenting[core]      = 0;
      presented_since[core] = 0;
      presented_id[core]    = 0;
      next_id[core]         = 0;
      load_responses[core]  = 0;
      store_acks[core]      = 0;
      for (int id = 0; id < 64; id++) begin
        id_busy[core][id]   = 0;
        id_serial[core][id] = 0;
      end
      drive_idle(core);
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 150000;
    if (!$value$plusargs("stall=%d", stall_cycles))
      stall_cycles = 3000;
    void'($value$plusargs("max_errors=%d", max_errors));

    // Hit latencies without contention: the required ones at the planned
    // BANKS = 4, and at BANKS = 2, with +banks=2 on a build with two banks,
    // the design's figures of specification section 5.1, one cycle more
    if (!$value$plusargs("banks=%d", bank_count))
      bank_count = 4;
    if (bank_count != BANKS)
      fail($sformatf("+banks=%0d on a build with BANKS = %0d", bank_count, BANKS));
    if (!$value$plusargs("local_hit_bound=%d", local_hit_bound))
      local_hit_bound = bank_count == 4 ? 9 : 10;
    if (!$value$plusargs("remote_hit_bound=%d", remote_hit_bound))
      remote_hit_bound = bank_count == 4 ? 12 : 13;

    // A remote line one L2 beat late misses its RSLOT and is answered by its FILL
    if (!$value$plusargs("remote_beats_bound=%d", remote_beats_bound))
      remote_beats_bound = bank_count == 4 ? 24 : 26;

    random          = new(seed);
    reference_model = new();

    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    hresetn   = 1'b0;

    // both resets from the start; outputs are judged once they have acted
    repeat (4)
      @(posedge clk);
    u_l2.random = new(seed + 1000);
    u_l2.active = 1;
    repeat (4)
      @(posedge hclk);
    repeat (4)
      @(posedge clk);
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hresetn = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n   = 1'b1;
    for (int core = 0; core < 4; core++)
      header_from_reset[core] = 1;
    judging = 1;

    // the defaults reach the clk side after both synchronizers
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    repeat (8)
      @(posedge hclk);
    wait_config_applied();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "remote":     test_remote();
      "miss":       test_miss();
      "store":      test_store();
      "mixed":      test_mixed();
      "sector":     test_sector();
      "config":     test_config();
      "reset":      test_reset();
      "races":      test_races();
      "starvation": test_starvation();
      "random":     test_random();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_quiet();
    check_memory_image();
    finish_run();
  end

endmodule
