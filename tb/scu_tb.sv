// Self-checking top-level testbench of the store coalescing unit.
module scu_tb;

  import scu_ref_pkg::*;

  // TIMING
  localparam real CFG_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;            // inputs change this long after a clk_core edge
  localparam real CFG_DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.02;           // outputs are sampled this long before an edge
  localparam real CSR_EARLY = 0.1;              // register port inputs skewed across the 45% budget
  localparam real CSR_LATE = 4.45;
  localparam real RESET_MIN = 43.75;            // 4 cfg_clk plus 4 clk_core periods

  // RESET AND HANDSHAKE LIMITS
  localparam int RESET_SEEN_EDGE = 3;           // R, counted from the assertion
  localparam int READY_AFTER_RELEASE = 8;
  localparam int FLUSH_ACK_FALL = 2;
  localparam int CSR_ACK_EDGES = 8;

  // NOC STOP MODES
  localparam int STOP_WITHHOLD = 0;
  localparam int STOP_FIXED = 1;
  localparam int STOP_RANDOM = 2;

  // RANDOM STREAMS
  localparam int TRAFFIC = 0;
  localparam int CREDITS = 1;
  localparam int NOISE = 2;
  localparam int CONTROL = 3;

  // DESIGN PORTS
  logic         clk_core;
  logic         cfg_clk;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         st_valid;
  logic         st_ready;
  logic [15:0]  st_active;
  logic [607:0] st_addr;
  logic [511:0] st_data;
  logic [63:0]  st_be;
  logic         flush_req;
  logic         flush_ack;
  logic         l2w_valid;
  logic [33:0]  l2w_addr;
  logic [511:0] l2w_data;
  logic [63:0]  l2w_mask;
  logic         l2w_credit;
  logic [543:0] rret_in;
  logic [543:0] rret_out;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  scu dut (
    .clk_core   (clk_core),
    .cfg_clk    (cfg_clk),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_active  (st_active),
    .st_addr    (st_addr),
    .st_data    (st_data),
    .st_be      (st_be),
    .flush_req  (flush_req),
    .flush_ack  (flush_ack),
    .l2w_valid  (l2w_valid),
    .l2w_addr   (l2w_addr),
    .l2w_data   (l2w_data),
    .l2w_mask   (l2w_mask),
    .l2w_credit (l2w_credit),
    .rret_in    (rret_in),
    .rret_out   (rret_out),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string             test_name = "random";
  int                seed = 1;
  real               core_period = 0.937;
  int                errors = 0;
  scu_model          model = new();
  longint unsigned   random_state [4];

  // RANDOM NUMBERS
  // A private generator per stream keeps the stimulus the same whatever
  // order the simulator runs the processes in.
  function automatic longint unsigned next_random(int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int pick(int stream, int range);
    return int'(next_random(stream) % longint'(range));
  endfunction

  function automatic logic [31:0] random_word(int stream);
    return next_random(stream) >> 16;
  endfunction

  function automatic void seed_streams(int value);
    for (int s = 0; s < 4; s++) begin
      random_state[s] = 64'h9E37_79B9_7F4A_7C15 * longint'(value * 4 + s + 1) + 64'h1234_5678;
      repeat (8) void'(next_random(s));
    end
  endfunction

  // ERRORS AND VERDICT
  longint core_edge = 0;                        // number of the coming clk_core edge at a sample
  longint cfg_edge = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 25) $display("ERROR %s, clk_core edge %0d, cfg_clk edge %0d, %0t: %s", test_name, core_edge, cfg_edge,
                               $realtime, message);
  endfunction

  task automatic finish_run();
    #(1.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // CLOCKS
  // Each clock has a strobe that rises just before its rising edge, at which
  // every output is sampled.
  logic core_strobe = 1'b0;
  logic cfg_strobe = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    clk_core = 1'b0;
    forever begin
      #(core_period - high - SAMPLE_LEAD);
      core_strobe = 1'b1;
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      core_strobe = 1'b0;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_clk = 1'b0;
    #(0.37 + 0.731 * real'(phase_seed % 7));
    forever begin
      #(CFG_PERIOD / 2.0 - SAMPLE_LEAD);
      cfg_strobe = 1'b1;
      #(SAMPLE_LEAD);
      cfg_clk = 1'b1;
      cfg_strobe = 1'b0;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  // Core-domain inputs change only DRIVE_DELAY after a clk_core edge. A
  // register access or a reset returns on its own time, and a store driven
  // then can rise after the monitor's sample but before the edge, where the
  // design takes it and the monitor does not. The drivers wait for the next
  // edge instead.
  realtime core_rise_time = -1.0;

  always @(posedge clk_core) core_rise_time = $realtime;

  task automatic core_align();
    real since;
    since = $realtime - core_rise_time;
    if (core_rise_time >= 0.0 && (since < DRIVE_DELAY - 0.0005 || since > DRIVE_DELAY + 0.0005)) core_step();
  endtask

  // STORE GENERATION
  function automatic logic [37:0] word_address(logic [32:0] line, logic half, logic [3:0] word);
    return {line, half, word};
  endfunction

  function automatic half_warp_t noise_store();
    half_warp_t store;
    store.active = random_word(NOISE);
    for (int i = 0; i < 19; i++) store.address[32*i +: 32] = random_word(NOISE);
    for (int i = 0; i < 16; i++) store.data[32*i +: 32] = random_word(NOISE);
    store.enable = {random_word(NOISE), random_word(NOISE)};
    return store;
  endfunction

  // All 16 lanes write the 16 words of one half-line
  function automatic half_warp_t coalesced_store(logic [32:0] line, logic half);
    half_warp_t store;
    store = noise_store();
    store.active = 16'hFFFF;
    store.enable = '1;
    for (int lane = 0; lane < 16; lane++) begin
      store.address[38*lane +: 38] = word_address(line, half, 4'(lane));
      store.data[32*lane +: 32] = random_word(TRAFFIC);
    end
    return store;
  endfunction

  logic [32:0] line_pool[$];

  function automatic logic [32:0] fresh_line(int bank);
    logic [63:0] bits;
    bits = next_random(TRAFFIC);
    return {bits[30:0], 2'(bank)};
  endfunction

  // Lines that share their low tag bits with a partner, so that every tag bit is compared
  function automatic void build_pool(int per_bank);
    line_pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < per_bank; n++) begin
        logic [32:0] line;
        int          flip;
        line = fresh_line(b);
        if (n % 4 == 1) begin
          flip = 2 + pick(TRAFFIC, 31);
          line = line_pool[line_pool.size() - 1];
          line[flip] = !line[flip];
        end
        line_pool.push_back(line);
      end
    end
  endfunction

  // Lanes spread over a few half-lines from the pool, with random masks and
  // byte enables. Some lanes share a word, so that the highest lane must win.
  function automatic half_warp_t random_store(int zero_enable_percent);
    half_warp_t store;
    logic [32:0] targets[8];
    logic        halves[8];
    int          count;
    int          shape;
    store = noise_store();
    shape = pick(TRAFFIC, 100);
    count = 1 + pick(TRAFFIC, 4);
    if (shape < 10) count = 5 + pick(TRAFFIC, 4);
    for (int t = 0; t < count; t++) begin
      if (t > 0 && pick(TRAFFIC, 100) < 15) begin
        targets[t] = targets[t-1];
        halves[t] = !halves[t-1];
      end
      else begin
        targets[t] = pick(TRAFFIC, 100) < 8 ? fresh_line(pick(TRAFFIC, 4)) : line_pool[pick(TRAFFIC, line_pool.size())];
        halves[t] = 1'(pick(TRAFFIC, 2));
      end
    end
    if (shape >= 10 && shape < 25) return coalesced_store(targets[0], halves[0]);
    for (int lane = 0; lane < 16; lane++) begin
      int t;
      logic [3:0] word;
      t = pick(TRAFFIC, count);
      word = pick(TRAFFIC, 100) < 40 ? 4'(lane) : 4'(pick(TRAFFIC, 16));
      if (pick(TRAFFIC, 100) < 25) word = 4'(pick(TRAFFIC, 3));
      store.active[lane] = pick(TRAFFIC, 100) < 85;
      store.enable[4*lane +: 4] = pick(TRAFFIC, 100) < 70 ? 4'hF : 4'(pick(TRAFFIC, 16));
      if (pick(TRAFFIC, 100) < zero_enable_percent) store.enable[4*lane +: 4] = 4'h0;
      if (store.active[lane]) store.address[38*lane +: 38] = word_address(targets[t], halves[t], word);
      store.data[32*lane +: 32] = random_word(TRAFFIC);
    end
    if (shape >= 25 && shape < 28) store.active = 16'h0;
    if (shape >= 28 && shape < 31) store.enable = '0;
    return store;
  endfunction

  // INTAKE DRIVER
  logic accepted_last = 1'b0;                   // st_valid and st_ready sampled at the last edge

  task automatic drive_store(half_warp_t store);
    core_align();
    st_valid = 1'b1;
    st_active = store.active;
    st_addr = store.address;
    st_data = store.data;
    st_be = store.enable;
  endtask

  task automatic drive_idle();
    half_warp_t junk;
    core_align();
    junk = noise_store();
    st_valid = 1'b0;
    st_active = junk.active;
    st_addr = junk.address;
    st_data = junk.data;
    st_be = junk.enable;
  endtask

  task automatic send(half_warp_t store);
    drive_store(store);
    do core_step(); while (!accepted_last);
  endtask

  task automatic idle(int cycles);
    drive_idle();
    core_steps(cycles);
  endtask

  // NOC STOP MODEL
  // The stop holds every flit until its credit is returned, one credit per
  // edge at most, and checks that the unit never overfills it.
  int     stop_mode = STOP_FIXED;
  int     stop_delay = 24;
  int     stop_held = 0;
  int     stop_capacity = CREDIT_RESET;
  longint credit_due[$];

  function automatic void stop_receive();
    longint due;
    int     place;
    stop_held++;
    if (stop_held > stop_capacity) begin
      report_error($sformatf("NoC stop overflow: %0d flits outstanding with CREDIT_INIT %0d", stop_held, stop_capacity));
    end
    due = core_edge + (stop_mode == STOP_RANDOM ? 1 + pick(CREDITS, stop_delay) : stop_delay);
    place = credit_due.size();
    while (place > 0 && credit_due[place-1] > due) place--;
    credit_due.insert(place, due);
  endfunction

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    l2w_credit = 1'b0;
    if (rst_core_n && stop_mode != STOP_WITHHOLD && credit_due.size() > 0 && credit_due[0] <= core_edge + 1) begin
      void'(credit_due.pop_front());
      l2w_credit = 1'b1;
    end
  end

  // PASS-THROUGH DRIVER
  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    for (int i = 0; i < 17; i++) rret_in[32*i +: 32] = random_word(NOISE);
  end

  // CORE MONITOR
  longint      core_low_edges = 0;              // edges seen while rst_core_n is low
  longint      core_high_edges = 0;             // edges since rst_core_n rose
  bit          core_judged = 1'b0;              // the first reset has acted
  bit          ready_since_release = 1'b0;
  logic        flush_req_last = 1'b0;
  logic        flush_ack_last = 1'b0;
  longint      flush_low_edges = 0;
  logic [543:0] rret_history[2];
  longint      accepts = 0;
  longint      stalls = 0;
  longint      stall_run = 0;
  longint      flits_seen = 0;
  bit          intake_disabled = 1'b0;          // CTRL.ENABLE known to be 0
  int          flush_acks = 0;
  longint      last_accept_edge = 0;
  bit          counters_exact = 1'b1;           // no flush has met stores in flight
  bit          order_watch = 1'b0;
  logic [1:0]  order_seen[$];                   // sending bank of each flit while watched

  // Calibration and throughput
  bit          recording = 1'b0;
  half_warp_t  recorded_stores[$];
  flit_t       recorded_flits[$];
  bit          measuring = 1'b0;
  longint      measure_target = 0;
  longint      measured = 0;
  longint      first_measured_edge = 0;
  longint      last_measured_edge = 0;
  realtime     first_measured_time = 0;
  realtime     last_measured_time = 0;

  function automatic void check_flushed();
    string first;
    int differences;
    if (model.pending() != 0) begin
      report_error($sformatf("flush_ack rose with %0d flits still to send", model.pending()));
      model.forget_expected();
    end
    differences = model.compare_image(first);
    if (differences != 0) begin
      report_error($sformatf("L2 image differs from the stores in %0d bytes, first %s", differences, first));
      model.image = model.memory;
    end
  endfunction

  function automatic void take_store();
    half_warp_t store;
    store.active = st_active;
    store.address = st_addr;
    store.data = st_data;
    store.enable = st_be;
    if (recording) recorded_stores.push_back(store);
    else void'(model.store(store));
  endfunction

  function automatic void take_flit();
    flit_t flit;
    string message;
    flit.address = l2w_addr;
    flit.data = l2w_data;
    flit.mask = l2w_mask;
    flits_seen++;
    if (order_watch) order_seen.push_back(bank_of(flit.address));
    if (recording) begin
      recorded_flits.push_back(flit);
      return;
    end
    message = model.check_flit(flit);
    if (message != "") report_error(message);
  endfunction

  always @(posedge core_strobe) begin
    bit accept;
    core_edge++;

    // Reset windows
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_low_edges > 0) begin
        if (core_judged) model.reset();
        core_judged = 1'b1;
        stalls = 0;
        stall_run = 0;
        ready_since_release = 1'b0;
        intake_disabled = 1'b0;
        stop_capacity = CREDIT_RESET;
        counters_exact = 1'b1;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_low_edges > RESET_SEEN_EDGE) begin
      if (st_ready !== 1'b0) report_error("st_ready not low during rst_core_n");
      if (l2w_valid !== 1'b0) report_error("l2w_valid not low during rst_core_n");
    end
    if (core_low_edges > RESET_SEEN_EDGE + 1 && flush_ack !== 1'b0) report_error("flush_ack not low during rst_core_n");
    if (core_judged && core_high_edges >= 1 && core_high_edges <= RESET_SEEN_EDGE) begin
      if (st_ready !== 1'b0) report_error("st_ready high while the core logic is still in reset");
      if (l2w_valid !== 1'b0) report_error("l2w_valid high while the core logic is still in reset");
    end
    if (rst_core_n && st_ready === 1'b1) ready_since_release = 1'b1;
    if (core_high_edges == READY_AFTER_RELEASE + 1 && !ready_since_release && !flush_req && !intake_disabled) begin
      report_error($sformatf("st_ready not high by edge %0d after rst_core_n rose", READY_AFTER_RELEASE));
    end

    // Stop model reset with the core
    if (!rst_core_n) begin
      stop_held = 0;
      credit_due.delete();
    end
    else if (l2w_credit) begin
      stop_held--;
    end

    // Store intake
    if (core_judged && rst_core_n && core_high_edges > RESET_SEEN_EDGE) begin
      if ($isunknown(st_ready)) report_error("st_ready unknown");
      if ($isunknown(flush_ack)) report_error("flush_ack unknown");
    end
    accept = st_valid && st_ready;
    accepted_last = accept;
    if (core_judged && (rst_core_n || core_low_edges <= RESET_SEEN_EDGE)) begin
      if (st_valid === 1'b1 && st_ready === 1'b0 && core_high_edges > RESET_SEEN_EDGE) begin
        stalls++;
        stall_run++;
      end
      else begin
        stall_run = 0;
      end
      if (flush_req_last && st_ready !== 1'b0 && rst_core_n) report_error("st_ready high after flush_req was sampled high");
      if (accept && intake_disabled) report_error("store accepted while CTRL.ENABLE is 0");
      if (accept) begin
        accepts++;
        last_accept_edge = core_edge;
        take_store();
        if (measuring) begin
          if (measured == 0) begin
            first_measured_edge = core_edge;
            first_measured_time = $realtime;
          end
          measured++;
          last_measured_edge = core_edge;
          last_measured_time = $realtime;
          if (measured == measure_target) measuring = 1'b0;
        end
      end
    end

    // Flush handshake, judged ahead of this edge's flit
    if (core_judged && rst_core_n && core_high_edges > RESET_SEEN_EDGE + 1) begin
      if (flush_ack && !flush_ack_last) begin
        if (!flush_req) report_error("flush_ack rose without flush_req");
        check_flushed();
        flush_acks++;
      end
      if (!flush_ack && flush_ack_last && flush_req) report_error("flush_ack fell while flush_req was high");
      if (flush_ack && flush_low_edges > FLUSH_ACK_FALL) begin
        report_error($sformatf("flush_ack still high %0d edges after flush_req fell", flush_low_edges));
      end
    end
    if (core_judged && flush_req && !flush_req_last && rst_core_n && !recording) begin
      model.flush();
      if (core_edge - last_accept_edge < 40) counters_exact = 1'b0;
    end
    flush_low_edges = flush_req ? 0 : flush_low_edges + 1;
    flush_req_last = flush_req;
    flush_ack_last = flush_ack;

    // L2 link
    if (core_judged && l2w_valid === 1'b1 && (rst_core_n || core_low_edges <= RESET_SEEN_EDGE)) begin
      take_flit();
      if (rst_core_n) stop_receive();
    end
    if (core_judged && rst_core_n && $isunknown(l2w_valid)) report_error("l2w_valid unknown");

    // Pass-through, two edges, reset or not
    if (core_edge > 3 && rret_out !== rret_history[1]) begin
      report_error($sformatf("rret_out %h, expected %h", rret_out[63:0], rret_history[1][63:0]));
    end
    rret_history[1] = rret_history[0];
    rret_history[0] = rret_in;
  end

  // REGISTER PORT
  longint cfg_low_edges = 0;                    // cfg_clk edges seen while rst_cfg_n is low
  longint cfg_high_edges = 0;
  longint cfg_core_low_edges = 0;               // cfg_clk edges seen while rst_core_n is low
  longint cfg_core_high_edges = 0;
  bit     cfg_judged = 1'b0;
  logic   csr_ack_last = 1'b0;
  logic   csr_req_last = 1'b0;

  always @(posedge cfg_strobe) begin
    cfg_edge++;
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end
    else begin
      if (cfg_low_edges > 0) cfg_judged = 1'b1;
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (!rst_core_n) begin
      cfg_core_low_edges++;
      cfg_core_high_edges = 0;
    end
    else begin
      cfg_core_low_edges = 0;
      cfg_core_high_edges++;
    end
    if (cfg_low_edges > RESET_SEEN_EDGE && csr_ack !== 1'b0) report_error("csr_ack not low during rst_cfg_n");
    if (cfg_core_low_edges > RESET_SEEN_EDGE && csr_ack !== 1'b0) report_error("csr_ack not low during rst_core_n");
    if (cfg_judged && cfg_high_edges >= 1 && cfg_high_edges <= RESET_SEEN_EDGE && csr_ack !== 1'b0) begin
      report_error("csr_ack high as rst_cfg_n ends");
    end
    if (cfg_judged && cfg_core_high_edges >= 1 && cfg_core_high_edges <= RESET_SEEN_EDGE && csr_ack !== 1'b0) begin
      report_error("csr_ack high as rst_core_n ends");
    end
    if (cfg_judged && rst_cfg_n && $isunknown(csr_ack)) report_error("csr_ack unknown");

    // csr_ack is high only while its request is held, around resets as well,
    // and falls at the first edge that samples csr_req low
    if (cfg_judged && csr_ack === 1'b1 && csr_req_last !== 1'b1) begin
      report_error(csr_ack_last ? "csr_ack still high after csr_req was sampled low" : "csr_ack rose without csr_req");
    end
    csr_ack_last = csr_ack;
    csr_req_last = csr_req;
  end

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY);
  endtask

  task automatic cfg_junk();
    csr_addr = 16'(pick(NOISE, 16) * 4);
    csr_wdata = random_word(NOISE);
    csr_we = 1'(pick(NOISE, 2));
  endtask

  // One four-phase transfer. A skewed transfer raises csr_req early in the
  // cycle and sets the other inputs late, with a different register and
  // direction on them until then. A core reset does not reset the requester,
  // which keeps csr_req high until it is acknowledged. rst_cfg_n resets the
  // requester too, which then drops csr_req as the reset falls if
  // requester_drop_edge is 0, else at that cfg_clk edge of the reset, and
  // the transfer ends unanswered.
  bit  csr_timed = 1'b1;                        // no reset can meet this transfer
  int  csr_cycles = 0;                          // length of the last transfer
  real csr_ack_time = 0.0;
  int  requester_drop_edge = 1;

  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit skewed = 1'b0, output bit acknowledged);
    int waited;
    int started;
    read_data = 'x;
    acknowledged = 1'b0;
    @(posedge cfg_clk);
    started = int'(cfg_edge);
    if (skewed) begin
      #(CSR_EARLY);
      csr_addr = address ^ 16'h0004;
      csr_we = !write;
      csr_wdata = ~data;
      csr_req = 1'b1;
      #(CSR_LATE - CSR_EARLY);
      csr_addr = address;
      csr_we = write;
      csr_wdata = data;
    end
    else begin
      #(CFG_DRIVE_DELAY);
      csr_addr = address;
      csr_we = write;
      csr_wdata = data;
      csr_req = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge cfg_strobe or negedge rst_cfg_n);
      if (rst_cfg_n) waited++;
    end while (rst_cfg_n && !(csr_ack === 1'b1) && waited < 200);
    if (!rst_cfg_n) begin
      repeat (requester_drop_edge) @(posedge cfg_clk);
      if (requester_drop_edge > 0) #(CFG_DRIVE_DELAY);
      csr_req = 1'b0;
      return;
    end
    if (csr_ack !== 1'b1) begin
      report_error($sformatf("no csr_ack for %s of 0x%h", write ? "write" : "read", address));
      csr_req = 1'b0;
      return;
    end
    if (csr_timed && waited > CSR_ACK_EDGES + 1) report_error($sformatf("csr_ack came %0d cfg_clk edges after csr_req", waited));
    acknowledged = 1'b1;
    csr_ack_time = $realtime;
    read_data = csr_rdata;
    @(posedge cfg_clk);
    #(skewed ? CSR_EARLY : CFG_DRIVE_DELAY);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_strobe);
      waited++;
      if (!write && csr_ack === 1'b1 && csr_rdata !== read_data) report_error("csr_rdata changed while csr_ack was high");
    end while (csr_ack !== 1'b0 && waited < 200);
    if (csr_ack !== 1'b0) report_error("csr_ack did not fall");
    csr_cycles = int'(cfg_edge) - started;
    cfg_step();
    cfg_junk();
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value, input bit skewed = 1'b0);
    bit done;
    csr_transfer(1'b0, address, 32'h0, value, skewed, done);
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] value, input bit skewed = 1'b0);
    logic [31:0] unused;
    bit done;
    csr_transfer(1'b1, address, value, unused, skewed, done);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name,
                                 input bit skewed = 1'b0);
    logic [31:0] value;
    csr_read(address, value, skewed);
    if (value !== expected) report_error($sformatf("%s (0x%h) read 0x%h, expected 0x%h", name, address, value, expected));
  endtask

  // FLUSH
  task automatic flush_sequence(int timeout = 20000);
    int waited;
    core_align();
    flush_req = 1'b1;
    waited = 0;
    do begin
      core_step();
      waited++;
    end while (!flush_ack_last && waited < timeout);
    if (!flush_ack_last) report_error($sformatf("flush not acknowledged within %0d cycles", timeout));
    flush_req = 1'b0;
    waited = 0;
    do begin
      core_step();
      waited++;
    end while (flush_ack_last && waited < 20);
  endtask

  // Waits until the stop holds no flit and no flit is expected
  task automatic drain_out(int timeout = 5000);
    int waited;
    waited = 0;
    while ((stop_held != 0 || model.pending() != 0) && waited < timeout) begin
      core_step();
      waited++;
    end
    if (stop_held != 0 || model.pending() != 0) report_error("flits or credits still outstanding");
  endtask

  // RESETS
  // A reset edge is kept out of the short window between a sample and its
  // clock edge, so that each edge is counted on the side it was seen. It
  // also steps off the edge itself, where the design may take the new level
  // at that edge while the monitor has sampled the old one.
  task automatic clear_of_edges();
    while (core_strobe || cfg_strobe) begin
      wait (!core_strobe && !cfg_strobe);
      #(0.005);
    end
  endtask

  task automatic core_reset(real length = RESET_MIN);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(length);
    clear_of_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(real length = RESET_MIN);
    clear_of_edges();
    rst_cfg_n = 1'b0;
    #(length);
    clear_of_edges();
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_resets(real length = RESET_MIN);
    clear_of_edges();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(length);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // DRAIN ORDER
  // One line in each bank, stored from bank 3 down to bank 0 and evicted by
  // one flush. Every bank offers its victim in the same cycle, so the round
  // robin alone sets the order of the four flits.
  task automatic check_drain_order(string when);
    string seen;
    bit    in_order;
    for (int b = BANKS - 1; b >= 0; b--) send(coalesced_store(fresh_line(b), 1'b0));
    idle(20);
    order_seen.delete();
    order_watch = 1'b1;
    flush_sequence();
    order_watch = 1'b0;
    seen = "";
    in_order = order_seen.size() == BANKS;
    foreach (order_seen[i]) begin
      seen = {seen, $sformatf(" %0d", order_seen[i])};
      if (order_seen[i] != 2'(i)) in_order = 1'b0;
    end
    if (!in_order) report_error($sformatf("flits of a flush %s came from banks%s, expected 0 1 2 3", when, seen));
  endtask

  // SLOT PRESSURE
  // With every credit held back, misses to one bank fill the drain and then
  // the bank's victim queue until the bank holds grp_ready low and the intake
  // stalls. Credits come back after a long stall, and every byte must then
  // reach the L2. All lines write half 0, so two lines given one slot would
  // overwrite each other's row.
  task automatic fill_bank(int bank, int count);
    bit released;
    int offered;
    stop_mode = STOP_WITHHOLD;
    released = 1'b0;
    offered = 0;
    fork
      begin
        for (int n = 0; n < count && !released; n++) begin
          send(coalesced_store(fresh_line(bank), 1'b0));
          offered++;
        end
        drive_idle();
      end
      begin
        while (stall_run < 200 && offered < count) core_step();
        if (offered >= count) report_error($sformatf("bank %0d took %0d misses without stalling the intake", bank, count));
        stop_mode = STOP_FIXED;
        released = 1'b1;
      end
    join
    idle(20);
    flush_sequence();
    drain_out();
  endtask

  // ENTRIES
  // The bench cannot look inside the design, so it measures the entries of
  // each bank: 16 fresh lines per bank evict 16 - ENTRIES of them before the
  // flush. The recorded stores and flits then go through the model.
  task automatic measure_entries();
    int per_bank[BANKS];
    int quiet;
    recording = 1'b1;
    recorded_stores.delete();
    recorded_flits.delete();
    for (int n = 0; n < 16; n++) begin
      half_warp_t store;
      store = noise_store();
      store.active = 16'h000F;
      store.enable = '0;
      for (int b = 0; b < BANKS; b++) begin
        store.address[38*b +: 38] = word_address(fresh_line(b), 1'b0, 4'(b));
        store.enable[4*b +: 4] = 4'h1;
      end
      send(store);
    end
    drive_idle();
    quiet = 0;
    while (quiet < 100) begin
      core_step();
      quiet = l2w_valid ? 0 : quiet + 1;
    end
    for (int b = 0; b < BANKS; b++) per_bank[b] = 16;
    foreach (recorded_flits[i]) per_bank[bank_of(recorded_flits[i].address)]--;
    for (int b = 0; b < BANKS; b++) begin
      if (per_bank[b] < 8 || per_bank[b] > 15) report_error($sformatf("bank %0d holds %0d lines, not 8 to 15", b, per_bank[b]));
      if (per_bank[b] != per_bank[0]) report_error($sformatf("bank %0d holds %0d lines, bank 0 %0d", b, per_bank[b], per_bank[0]));
      model.entries[b] = per_bank[b];
    end
    $display("ENTRIES measured %0d %0d %0d %0d", per_bank[0], per_bank[1], per_bank[2], per_bank[3]);
    recording = 1'b0;
    foreach (recorded_stores[i]) void'(model.store(recorded_stores[i]));
    foreach (recorded_flits[i]) begin
      string message;
      message = model.check_flit(recorded_flits[i]);
      if (message != "") report_error(message);
    end
    flush_sequence();
  endtask

  // COUNTERS
  // A flush that meets a group on its way to the bank may turn the group's
  // hit into a miss, which then costs one more eviction. After such a flush
  // only that relation is checked for the hits, misses and evictions.
  task automatic check_counters(bit with_stalls = 1'b1);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] evictions;
    expect_register(REG_HALFWARPS, model.halfwarps, "HALFWARPS");
    expect_register(REG_GROUPS, model.groups, "GROUPS");
    expect_register(REG_FLITS, model.flits, "FLITS");
    csr_read(REG_HITS, hits);
    csr_read(REG_MISSES, misses);
    csr_read(REG_EVICTIONS, evictions);
    if (counters_exact) begin
      if (hits !== model.hits) report_error($sformatf("HITS %0d, expected %0d", hits, model.hits));
      if (misses !== model.misses) report_error($sformatf("MISSES %0d, expected %0d", misses, model.misses));
      if (evictions !== model.evictions) report_error($sformatf("EVICTIONS %0d, expected %0d", evictions, model.evictions));
    end
    else begin
      if (hits + misses !== model.groups) report_error($sformatf("HITS %0d and MISSES %0d do not add up to %0d groups", hits, misses, model.groups));
      if (misses < model.misses || evictions - model.evictions !== misses - model.misses) begin
        report_error($sformatf("MISSES %0d and EVICTIONS %0d against %0d and %0d in the model", misses, evictions, model.misses, model.evictions));
      end
    end
    if (with_stalls) expect_register(REG_STALLS, 32'(stalls), "STALLS");
  endtask

  // RANDOM TRAFFIC
  bit traffic_stop = 1'b0;
  bit no_gaps = 1'b0;                           // offer a store in every cycle
  int traffic_sent = 0;

  task automatic random_traffic(int count, int zero_enable_percent, int long_gap_percent);
    traffic_sent = 0;
    for (int n = 0; n < count && !traffic_stop; n++) begin
      int gap;
      gap = pick(TRAFFIC, 100) < 50 ? 0 : 1 + pick(TRAFFIC, 4);
      if (pick(TRAFFIC, 1000) < long_gap_percent * 10) gap = 20 + pick(TRAFFIC, 40);
      if (gap > 0 && !no_gaps) idle(gap);
      send(random_store(zero_enable_percent));
      traffic_sent++;
    end
    drive_idle();
  endtask

  // Now and then the stop holds its credits back for a while
  task automatic credit_weather(int rounds);
    repeat (rounds) begin
      core_steps(200 + pick(CREDITS, 600));
      stop_mode = STOP_WITHHOLD;
      core_steps(50 + pick(CREDITS, 250));
      stop_mode = STOP_RANDOM;
    end
  endtask

  // VICTIM QUEUE SWEEP
  // Lanes 0-7 and lanes 8-15 of a half-warp write the same words of one half
  // of two lines, so two groups reach the bank in consecutive cycles. Two
  // lines given one slot would then overwrite each other's row.
  function automatic half_warp_t pair_store(logic [32:0] first, logic first_half, logic [32:0] second, logic second_half);
    half_warp_t store;
    store = noise_store();
    store.active = 16'hFFFF;
    store.enable = '1;
    for (int lane = 0; lane < 16; lane++) begin
      if (lane < 8) store.address[38*lane +: 38] = word_address(first, first_half, 4'(lane));
      else store.address[38*lane +: 38] = word_address(second, second_half, 4'(lane - 8));
      store.data[32*lane +: 32] = random_word(TRAFFIC);
    end
    return store;
  endfunction

  // Every group misses in bank 0, so once its entries are full the bank
  // evicts in consecutive cycles. Each pass pushes more victims than the
  // victim queue has rows. The first writes only half 1 of lines with the
  // high tag bits set and the second only half 0 of lines with them clear,
  // so every row of the queue carries both values of each tag bit and of
  // each half flag. The last pass merges into the oldest line in the same
  // half-warp as the miss that evicts it, and the victim must carry the
  // merged mask.
  task automatic victim_sweep();
    localparam int PAIRS = 24;
    stop_mode = STOP_FIXED;
    stop_delay = 24;
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < PAIRS; n++) begin
        logic [30:0] first;
        logic [30:0] second;
        first = 31'(2 * n);
        second = 31'(2 * n + 1);
        if (pass == 0) begin
          first = ~first;
          second = ~second;
        end
        send(pair_store({first, 2'd0}, !1'(pass), {second, 2'd0}, !1'(pass)));
      end
    end
    for (int n = 0; n < PAIRS; n++) begin
      line_t oldest;
      logic  empty_half;
      oldest = model.lines[0][0];
      empty_half = oldest.mask[63:0] != 64'b0;
      send(pair_store({oldest.tag, 2'd0}, empty_half, {31'h2AAA_0000 + 31'(n), 2'd0}, 1'b1));
    end
    idle(40);
    flush_sequence();
    drain_out();
    check_counters();
  endtask

  // A core reset while bank 0 evicts in nearly every cycle, at a few phases.
  // Nothing pushed before the reset may be read out after it.
  task automatic reset_during_evictions();
    for (int phase = 0; phase < 4; phase++) begin
      traffic_stop = 1'b0;
      fork
        begin
          while (!traffic_stop) send(pair_store(fresh_line(0), 1'b0, fresh_line(0), 1'b0));
          drive_idle();
        end
        begin
          core_steps(60 + phase);
          core_reset();
          core_steps(30);
          traffic_stop = 1'b1;
        end
      join
      idle(40);
      flush_sequence();
      drain_out();
      check_counters(1'b0);
    end
    traffic_stop = 1'b0;
  endtask

  // NEAR LINES
  // The lanes above the leader write the half-line one address bit away from
  // the leader's, and the lanes below it write the complement of the leader's
  // half-line. The leader's compare with each higher lane then differs in that
  // bit alone. Each lane writes its own word, so a lane put in the wrong group
  // shows as a wrong mask.
  function automatic half_warp_t near_store(int leader, int flip);
    half_warp_t  store;
    logic [63:0] bits;
    logic [33:0] base;
    store = noise_store();
    store.active = 16'hFFFF;
    store.enable = '1;
    bits = next_random(TRAFFIC);
    base = bits[33:0];
    for (int lane = 0; lane < 16; lane++) begin
      logic [33:0] half_line;
      if (lane < leader) half_line = ~base;
      else if (lane == leader) half_line = base;
      else half_line = base ^ (34'd1 << flip);
      store.address[38*lane +: 38] = {half_line, 4'(lane)};
      store.data[32*lane +: 32] = random_word(TRAFFIC);
    end
    return store;
  endfunction

  // TESTS
  task automatic test_workload();
    logic [32:0] line;
    real per_warp;
    real rounded;
    measure_entries();
    line = fresh_line(0);
    stop_mode = STOP_WITHHOLD;
    stop_delay = 24;
    fork
      begin
        while (!traffic_stop) begin
          send(coalesced_store(line, 1'b0));
          send(coalesced_store(line, 1'b1));
          line++;
        end
        drive_idle();
      end
      begin
        while (stall_run < 100) core_step();
        measure_target = 8000;
        measured = 0;
        measuring = 1'b1;
        stop_mode = STOP_FIXED;
        while (measuring) core_step();
        traffic_stop = 1'b1;
      end
    join
    per_warp = real'(last_measured_edge - first_measured_edge + 1) / 4000.0;
    rounded = real'($rtoi(per_warp * 100.0 + 0.5)) / 100.0;
    $display("workload: 8000 half-warps accepted from edge %0d to edge %0d", first_measured_edge, last_measured_edge);
    $display("FIGURE cycles_per_warp %.2f", per_warp);
    $display("FIGURE measure_start_ns %0.0f", first_measured_time);
    $display("FIGURE measure_end_ns %0.0f", last_measured_time);
    if (rounded > 2.0) report_error($sformatf("%.4f cycles per warp, over 2.00", per_warp));

    // The flush waits until every group has reached its bank, so that the
    // hits, misses and evictions are exact.
    idle(40);
    flush_sequence();
    check_counters();

    victim_sweep();
    reset_during_evictions();
  endtask

  task automatic test_random();
    measure_entries();
    build_pool(14);
    stop_mode = STOP_RANDOM;
    stop_delay = 48;
    fork
      random_traffic(2200, 5, 3);
      credit_weather(3);
      begin
        repeat (2) begin
          core_steps(900 + pick(CONTROL, 1200));
          flush_sequence();
        end
      end
    join
    idle(20);
    flush_sequence();
    drain_out();
    check_counters();
  endtask

  task automatic test_zero_enable();
    measure_entries();
    build_pool(10);
    stop_mode = STOP_RANDOM;
    stop_delay = 30;
    for (int n = 0; n < 400; n++) begin
      half_warp_t store;
      store = random_store(0);
      // Active lanes with no byte enable, each on a line of its own
      for (int lane = 0; lane < 16; lane++) begin
        if (pick(TRAFFIC, 100) < 40) begin
          store.active[lane] = 1'b1;
          store.enable[4*lane +: 4] = 4'h0;
          store.address[38*lane +: 38] = word_address(fresh_line(pick(TRAFFIC, 4)), 1'(pick(TRAFFIC, 2)), 4'(lane));
        end
      end
      if (n % 5 == 4) store.enable = '0;
      if (pick(TRAFFIC, 100) < 30) idle(1 + pick(TRAFFIC, 3));
      send(store);
    end
    idle(10);
    flush_sequence(5000);
    drain_out();
    check_counters();
    expect_register(REG_STATUS, 32'h0, "STATUS after the flush");
  endtask

  // Every leader lane against every higher lane, one half-line address bit
  // apart, for each of the 34 bits. The half-warps of two or three groups
  // come back to back, so every one after the first waits in the second skid
  // entry while the grouper works on the one ahead. The extra half-warp at
  // the start fills the head entry.
  task automatic test_near_lines();
    longint start;
    measure_entries();
    stop_mode = STOP_FIXED;
    stop_delay = 24;
    start = core_edge;
    send(near_store(1, 0));
    for (int flip = 0; flip < 34; flip++) begin
      for (int leader = 0; leader < 15; leader++) send(near_store(leader, flip));
    end
    drive_idle();
    $display("near_lines: 511 half-warps accepted in %0d cycles", core_edge - start);
    idle(40);
    flush_sequence();
    drain_out();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unmapped[9] = '{16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    logic [31:0] large_counts[4] = '{32'd40, 32'd127, 32'd64, 32'd65};

    // Reset values
    expect_register(REG_CTRL, 32'h1, "CTRL");
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT");
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    for (int r = 0; r < 7; r++) expect_register(16'(REG_HALFWARPS + 4 * r), 32'h0, "counter after reset");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped");

    // Writes, reserved bits and read-only registers
    csr_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
    csr_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFF");
    csr_write(REG_CREDIT_INIT, 32'hFFFF_FF90);
    expect_register(REG_CREDIT_INIT, 32'd16, "CREDIT_INIT after writing 0xFFFFFF90");
    expect_register(REG_CREDIT_LIVE, 32'd16, "CREDIT_LIVE after writing CREDIT_INIT");
    csr_write(REG_CREDIT_INIT, 32'd32);
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT");
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE");
    for (int r = 2; r < 11; r++) csr_write(16'(4 * r), 32'hFFFF_FFFF);
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE after a write");
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");
    for (int r = 0; r < 7; r++) expect_register(16'(REG_HALFWARPS + 4 * r), 32'h0, "counter after a write");
    csr_write(16'h0040, 32'h0);
    csr_write(16'h1000, 32'h0);
    csr_write(16'h8000, 32'h0);
    csr_write(16'h0044, 32'd5);
    csr_write(16'h1004, 32'd5);
    expect_register(REG_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT after writes to unmapped addresses");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped after writes");

    // Inputs skewed across the budget
    csr_write(REG_CTRL, 32'h0, 1'b1);
    expect_register(REG_CTRL, 32'h0, "CTRL, skewed", 1'b1);
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE, skewed", 1'b1);
    csr_write(REG_CREDIT_INIT, 32'd20, 1'b1);
    expect_register(REG_CREDIT_INIT, 32'd20, "CREDIT_INIT, skewed", 1'b1);
    expect_register(REG_CTRL, 32'h0, "CTRL, skewed", 1'b1);
    csr_write(REG_CREDIT_INIT, 32'd32, 1'b1);
    csr_write(REG_CTRL, 32'h1, 1'b1);
    expect_register(REG_CTRL, 32'h1, "CTRL, skewed", 1'b1);
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT, skewed", 1'b1);

    // Intake disabled
    csr_write(REG_CTRL, 32'h0);
    intake_disabled = 1'b1;
    drive_store(noise_store());
    core_steps(150);
    drive_idle();
    intake_disabled = 1'b0;
    csr_write(REG_CTRL, 32'h1);
    expect_register(REG_STALLS, 32'(stalls), "STALLS with the intake disabled");

    // Counters after traffic
    measure_entries();
    build_pool(12);
    stop_mode = STOP_RANDOM;
    stop_delay = 40;
    random_traffic(300, 5, 2);
    idle(40);
    expect_register(REG_STATUS, 32'h1, "STATUS with lines held");
    flush_sequence();
    drain_out();
    expect_register(REG_STATUS, 32'h0, "STATUS after the flush");
    check_counters();

    // CREDIT_INIT while flits are outstanding is ignored
    stop_mode = STOP_WITHHOLD;
    for (int n = 0; n < 40; n++) begin
      logic [32:0] line;
      line = fresh_line(n % 4);
      send(coalesced_store(line, 1'b0));
      send(coalesced_store(line, 1'b1));
    end
    idle(40);
    flush_req = 1'b1;
    core_steps(300);
    if (flush_ack_last) report_error("flush_ack high with no credits left");
    if (stop_held != 32) report_error($sformatf("%0d flits sent against 32 credits", stop_held));
    expect_register(REG_STATUS, 32'h3, "STATUS during a flush without credits");
    expect_register(REG_CREDIT_LIVE, 32'd0, "CREDIT_LIVE without credits");
    csr_write(REG_CREDIT_INIT, 32'd16);
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT written with flits outstanding");
    expect_register(REG_CREDIT_LIVE, 32'd0, "CREDIT_LIVE after an ignored write");
    stop_mode = STOP_FIXED;
    stop_delay = 24;
    while (!flush_ack_last) core_step();
    flush_req = 1'b0;
    while (flush_ack_last) core_step();
    drain_out();
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE after the credits returned");

    // CREDIT_INIT while idle takes effect, and the unit keeps to it
    csr_write(REG_CREDIT_INIT, 32'd16);
    expect_register(REG_CREDIT_INIT, 32'd16, "CREDIT_INIT written while idle");
    expect_register(REG_CREDIT_LIVE, 32'd16, "CREDIT_LIVE after CREDIT_INIT");
    stop_capacity = 16;
    stop_mode = STOP_WITHHOLD;
    for (int n = 0; n < 30; n++) send(coalesced_store(fresh_line(n % 4), 1'(n % 2)));
    idle(40);
    flush_req = 1'b1;
    core_steps(200);
    if (stop_held != 16) report_error($sformatf("%0d flits sent against 16 credits", stop_held));
    stop_mode = STOP_RANDOM;
    stop_delay = 20;
    while (!flush_ack_last) core_step();
    flush_req = 1'b0;
    while (flush_ack_last) core_step();
    drain_out();

    // Counts of 64 and more, in use and then rewritten while idle
    csr_write(REG_CREDIT_INIT, 32'd100);
    expect_register(REG_CREDIT_INIT, 32'd100, "CREDIT_INIT written to 100");
    expect_register(REG_CREDIT_LIVE, 32'd100, "CREDIT_LIVE after CREDIT_INIT 100");
    stop_capacity = 100;
    stop_mode = STOP_WITHHOLD;
    for (int n = 0; n < 60; n++) begin
      logic [32:0] line;
      line = fresh_line(n % 4);
      send(coalesced_store(line, 1'b0));
      send(coalesced_store(line, 1'b1));
    end
    idle(40);
    flush_req = 1'b1;
    core_steps(300);
    if (stop_held != 100) report_error($sformatf("%0d flits sent against 100 credits", stop_held));
    stop_mode = STOP_RANDOM;
    while (!flush_ack_last) core_step();
    flush_req = 1'b0;
    while (flush_ack_last) core_step();
    drain_out();
    expect_register(REG_CREDIT_LIVE, 32'd100, "CREDIT_LIVE after 100 credits returned");
    foreach (large_counts[i]) begin
      csr_write(REG_CREDIT_INIT, large_counts[i]);
      stop_capacity = int'(large_counts[i]);
      expect_register(REG_CREDIT_INIT, large_counts[i], "CREDIT_INIT written while idle");
      expect_register(REG_CREDIT_LIVE, large_counts[i], "CREDIT_LIVE after CREDIT_INIT");
    end
    csr_write(REG_CREDIT_INIT, 32'd32);
    stop_capacity = 32;
    expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT restored");
    expect_register(REG_CREDIT_LIVE, 32'd32, "CREDIT_LIVE restored");
    check_counters();
  endtask

  task automatic test_flush();
    measure_entries();
    build_pool(8);
    stop_mode = STOP_RANDOM;
    stop_delay = 12;

    // Flush raised at each stage of a burst
    for (int delay = 0; delay < 12; delay++) begin
      longint start;
      start = accepts;
      fork
        begin
          for (int n = 0; n < 6; n++) send(random_store(0));
          drive_idle();
        end
        begin
          while (accepts == start) core_step();
          core_steps(delay);
          flush_sequence(5000);
        end
      join
    end
    idle(30);
    flush_sequence(5000);

    // Flush without credits waits for them
    stop_mode = STOP_WITHHOLD;
    for (int n = 0; n < 48; n++) begin
      logic [32:0] line;
      line = fresh_line(n % 4);
      send(coalesced_store(line, 1'b0));
      send(coalesced_store(line, 1'b1));
    end
    drive_idle();
    flush_req = 1'b1;
    for (int n = 0; n < 400; n++) begin
      core_step();
      if (flush_ack_last) begin
        report_error("flush_ack rose while the stop held every credit");
        break;
      end
    end
    stop_mode = STOP_FIXED;
    stop_delay = 24;
    while (!flush_ack_last) core_step();
    flush_req = 1'b0;
    while (flush_ack_last) core_step();

    // Flush with nothing to send
    begin
      int waited;
      flush_req = 1'b1;
      waited = 0;
      while (!flush_ack_last && waited < 60) begin
        core_step();
        waited++;
      end
      if (!flush_ack_last) report_error("empty flush not acknowledged within 60 cycles");
      flush_req = 1'b0;
      while (flush_ack_last) core_step();
    end

    // Lines held in one bank alone
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 3; n++) send(coalesced_store(fresh_line(b), 1'(n % 2)));
      idle(20);
      expect_register(REG_STATUS, 32'h1, $sformatf("STATUS with lines held in bank %0d alone", b));
      flush_sequence(5000);
    end
    drain_out();

    // Every slot of one bank in use
    for (int b = 0; b < BANKS; b++) fill_bank(b, 400);
    stop_mode = STOP_RANDOM;
    check_counters();
  endtask

  // Number of the first clk_core edge after now
  function automatic longint next_core_edge();
    return core_strobe ? core_edge : core_edge + 1;
  endfunction

  // A write of CREDIT_INIT with a reset asserted in one cycle of the transfer.
  //
  // A core reset undoes a write performed at R or before, and the requester
  // holds csr_req until the write is acknowledged. An acknowledge before the
  // reset ended means the write was performed before R and reads 32. The
  // ports bound the perform edge only from below, by the third clk_core edge
  // after the cfg_clk edge that samples the request. If that edge is after R,
  // taken as the fourth edge after the fall in case the first misses it, the
  // write reads 24. Otherwise the ports cannot tell on which side of R it was
  // performed, so 24 and 32 are both accepted.
  //
  // rst_cfg_n resets the requester, which drops csr_req at drop_edge. A write
  // sampled before then stands and reads 24, because its request stays up at
  // clk_core for a cfg_clk period or more and the core sees it within three
  // clk_core periods. A write dropped before it was sampled is never taken.
  // With both resets the write always reads 32: the core reset undoes what
  // was performed before R, and the request is cleared before the core
  // leaves reset.
  task automatic write_under_reset(int kind, int offset, int drop_edge);
    logic [31:0] unused;
    logic [31:0] value;
    bit          acknowledged;
    real         reset_end;
    real         fall_time;
    real         sample_time;
    longint      latest_reset_edge;             // R if the first edge misses the fall
    longint      earliest_perform;
    logic [31:0] expected;
    bit          either;
    csr_timed = 1'b0;
    requester_drop_edge = drop_edge;
    reset_end = 1.0e9;
    fork
      csr_transfer(1'b1, REG_CREDIT_INIT, 32'd24, unused, 1'b0, acknowledged);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        sample_time = $realtime;
        earliest_perform = next_core_edge() + 2;
      end
      begin
        @(posedge cfg_clk);
        #(CFG_PERIOD * real'(offset) + 3.3 + 0.011 * real'(pick(CONTROL, 300)));
        clear_of_edges();
        fall_time = $realtime;
        latest_reset_edge = next_core_edge() + 3;
        case (kind)
          0: core_reset();
          1: cfg_reset();
          default: both_resets();
        endcase
        reset_end = $realtime;
      end
    join
    cfg_steps(6);
    csr_timed = 1'b1;
    requester_drop_edge = 1;

    // Outcomes allowed
    either = 1'b0;
    case (kind)
      0: begin
        if (acknowledged && csr_ack_time < reset_end) expected = 32'd32;
        else begin
          expected = 32'd24;
          either = earliest_perform <= latest_reset_edge;
        end
      end
      1: expected = drop_edge == 0 && fall_time < sample_time ? 32'd32 : 32'd24;
      default: expected = 32'd32;
    endcase

    csr_read(REG_CREDIT_INIT, value);
    if (value !== expected && !(either && value === 32'd32)) begin
      report_error($sformatf("CREDIT_INIT %0d after a %s reset %0d cycles into a write, requester dropping csr_req at edge %0d, expected %s",
                             value, kind == 0 ? "core" : kind == 1 ? "cfg" : "double", offset, drop_edge,
                             either ? "24 or 32" : $sformatf("%0d", expected)));
    end
    if (value !== 32'd32) csr_write(REG_CREDIT_INIT, 32'd32);
  endtask

  // A core reset while a read is acknowledged and csr_req is still high. The
  // reset falls lead ns before a cfg_clk edge, ahead of the core logic's own
  // reset, so csr_ack must be cleared by the cfg_clk synchronizer of
  // rst_core_n at the third cfg_clk edge. The monitor checks that. csr_req is
  // held past that edge, since csr_ack would otherwise fall with it.
  task automatic core_reset_with_ack(real lead);
    int waited;
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY);
    csr_addr = REG_CREDIT_LIVE;
    csr_we = 1'b0;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_strobe);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 200);
    if (csr_ack !== 1'b1) report_error("no csr_ack ahead of the core reset");
    @(posedge cfg_clk);
    #(CFG_PERIOD - lead);
    fork
      core_reset();
      begin
        repeat (RESET_SEEN_EDGE) @(posedge cfg_clk);
        #(CFG_DRIVE_DELAY);
        csr_req = 1'b0;
      end
    join
    cfg_steps(6);
    cfg_junk();
  endtask

  task automatic cfg_steps(int count);
    repeat (count) cfg_step();
  endtask

  // REGISTER PORT ACROSS RESETS
  // Errors of the cases, counted apart so that each case has its verdict
  int    case_errors = 0;
  string case_first_error = "";

  function automatic void case_error(string message);
    if (case_errors == 0) case_first_error = message;
    case_errors++;
    report_error(message);
  endfunction

  // A read of CTRL, acknowledged at the cfg_clk edge at which this returns,
  // with csr_req left high as the protocol allows
  task automatic held_ctrl_read(string name);
    int waited;
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY);
    csr_we = 1'b0;
    csr_addr = REG_CTRL;
    csr_wdata = random_word(NOISE);
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_strobe);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 20);
    if (csr_ack !== 1'b1) case_error({name, ": no csr_ack for the read of CTRL before the reset"});
    else if (csr_rdata !== 32'h1) case_error($sformatf("%s: CTRL read 0x%h before the reset, expected 0x1", name, csr_rdata));
    @(posedge cfg_clk);
  endtask

  // Case 1. The held read of CTRL meets a core reset. csr_req falls just after
  // the release, and in the same move the requester sets up a write of 0 to
  // CTRL without raising csr_req. Nothing may be performed, so ENABLE stays 1.
  // The release comes lead ns before the fifth cfg_clk edge after the
  // acknowledge, the edge that first samples csr_req low.
  task automatic unrequested_write(real fall, real lead, real move);
    string       name;
    logic [31:0] value;
    name = $sformatf("case 1, rst_core_n low %.1f ns after the acknowledge, released %.2f ns before the edge, csr_req low %.2f ns after",
                     fall, lead, move);
    held_ctrl_read(name);
    #(fall);
    core_reset(5.0 * CFG_PERIOD - fall - lead);
    #(move);
    csr_req = 1'b0;
    csr_we = 1'b1;
    csr_addr = REG_CTRL;
    csr_wdata = 32'h0;
    core_steps(READY_AFTER_RELEASE + 4);
    if (st_ready !== 1'b1) case_error({name, ": st_ready low after the reset"});
    cfg_steps(2);
    csr_read(REG_CTRL, value);
    if (value !== 32'h1) begin
      case_error($sformatf("%s: CTRL 0x%h, expected 0x1 as no write was requested", name, value));
      csr_write(REG_CTRL, 32'h1);
    end
  endtask

  // Case 2. The held read of CTRL meets a reset and csr_req falls lower ns
  // after the release. The next request, a read of CREDIT_INIT, must be
  // answered by its own access, which comes no earlier than the third clk_core
  // edge after the cfg_clk edge that samples it, so csr_ack must still be low
  // at the two samples that follow the raise. With rst_cfg_n the requester
  // here holds csr_req past the release, which a requester reset with it
  // would not do, and the port must still not take the held read again.
  task automatic late_answer(bit cfg, real fall, real length, real lower, real raise);
    string       name;
    int          waited;
    name = $sformatf("case 2, %s low %.1f ns after the acknowledge for %.2f ns, csr_req low %.0f ns after the release, read raised %.2f ns after an edge",
                     cfg ? "rst_cfg_n" : "rst_core_n", fall, length, lower, raise);
    held_ctrl_read(name);
    #(fall);
    if (cfg) cfg_reset(length);
    else core_reset(length);
    #(lower);
    csr_req = 1'b0;

    // Next request once csr_ack is sampled low
    waited = 0;
    do begin
      @(posedge cfg_strobe);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 20);
    if (csr_ack !== 1'b0) case_error({name, ": csr_ack not sampled low after csr_req fell"});
    @(posedge cfg_clk);
    #(raise);
    csr_we = 1'b0;
    csr_addr = REG_CREDIT_INIT;
    csr_req = 1'b1;
    for (waited = 0; waited < 2; waited++) begin
      @(posedge cfg_strobe);
      if (csr_ack === 1'b1) case_error({name, ": csr_ack high before the read of CREDIT_INIT could be performed"});
    end
    while (csr_ack !== 1'b1 && waited < 20) begin
      @(posedge cfg_strobe);
      waited++;
    end
    if (csr_ack !== 1'b1) case_error({name, ": no csr_ack for the read of CREDIT_INIT"});
    else if (csr_rdata !== 32'd32) case_error($sformatf("%s: read of CREDIT_INIT returned %0d, expected 32", name, csr_rdata));
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY);
    csr_req = 1'b0;
    cfg_steps(3);
  endtask

  // Case 3. HALFWARPS holds 33 and is read, and rst_core_n falls after the
  // read is performed. The perform edge is taken as the third clk_core edge
  // after the cfg_clk edge that samples the request, the earliest that the
  // port allows. The requester holds csr_req until it is acknowledged, before
  // the synchronizer sees the reset or after the reset, and either way the
  // read returns 33. The counters must be 0 before the stores.
  task automatic read_across_reset(real after, real length);
    string       name;
    int          waited;
    bit          answered;
    logic [31:0] value;
    name = $sformatf("case 3, rst_core_n low %.1f ns after the read for %.2f ns", after, length);
    for (int n = 0; n < 33; n++) send(coalesced_store(fresh_line(n % BANKS), 1'(n / BANKS % 2)));
    idle(4);
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY);
    csr_we = 1'b0;
    csr_addr = REG_HALFWARPS;
    csr_req = 1'b1;
    fork
      begin
        @(posedge cfg_clk);
        repeat (3) @(posedge clk_core);
        #(after);
        core_reset(length);
      end
      begin
        waited = 0;
        do begin
          @(posedge cfg_strobe);
          waited++;
        end while (csr_ack !== 1'b1 && waited < 30);
        answered = csr_ack === 1'b1;
        value = csr_rdata;
        @(posedge cfg_clk);
        #(CFG_DRIVE_DELAY);
        csr_req = 1'b0;
      end
    join
    if (!answered) case_error({name, ": no csr_ack for the read of HALFWARPS"});
    else if (value !== 32'd33) case_error($sformatf("%s: HALFWARPS read %0d, expected 33", name, value));
    cfg_steps(2);
  endtask

  function automatic void case_verdict(string name, int placements, int failed);
    if (case_errors == 0) $display("csr_resets: %s passed in %0d placements", name, placements);
    else $display("csr_resets: %s FAILED in %0d of %0d placements, first: %s", name, failed, placements, case_first_error);
    case_errors = 0;
  endfunction

  task automatic test_csr_resets();
    real leads[4] = '{1.45, 1.9, 2.4, 2.85};
    int  placements;
    int  failed;
    int  previous;
    drive_idle();
    case_errors = 0;

    // Case 1
    placements = 0;
    failed = 0;
    foreach (leads[i]) begin
      for (int f = 0; f < 2; f++) begin
        for (int m = 0; m < 2; m++) begin
          previous = case_errors;
          unrequested_write(f ? 3.0 : 1.5, leads[i], m ? leads[i] - 0.3 : 0.2);
          placements++;
          if (case_errors > previous) failed++;
        end
      end
    end
    case_verdict("case 1", placements, failed);

    // Case 2, each reset. After rst_cfg_n the sweep of the fall of csr_req
    // runs on past the third cfg_clk edge after the release, where a port
    // that takes the held read again would answer the next one with it.
    for (int cfg = 0; cfg < 2; cfg++) begin
      placements = 0;
      failed = 0;
      for (int n = 0; n < (cfg ? 7 : 5); n++) begin
        previous = case_errors;
        late_answer(1'(cfg), n % 2 ? 3.5 : 1.5, 44.0 + 1.25 * real'(n % 5), 14.0 + (cfg ? 8.0 : 2.0) * real'(n),
                    n % 3 == 0 ? CSR_EARLY : n % 3 == 1 ? CFG_DRIVE_DELAY : CSR_LATE);
        placements++;
        if (case_errors > previous) failed++;
      end
      case_verdict(cfg ? "case 2 on rst_cfg_n" : "case 2 on rst_core_n", placements, failed);
    end

    // Case 3, from counters cleared by a core reset
    placements = 0;
    failed = 0;
    core_reset();
    for (int n = 0; n < 6; n++) begin
      previous = case_errors;
      read_across_reset(8.0 + 3.0 * real'(n), RESET_MIN + 2.75 * real'(n % 3));
      placements++;
      if (case_errors > previous) failed++;
    end
    case_verdict("case 3", placements, failed);
    idle(20);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          length;
    stop_mode = STOP_FIXED;
    stop_delay = 24;
    check_drain_order("after the first reset");
    measure_entries();
    build_pool(12);
    stop_mode = STOP_RANDOM;
    stop_delay = 40;

    // Each reset alone and both together, in mid-traffic, with an access in
    // the first cycle after each ends
    for (int kind = 0; kind < 3; kind++) begin
      traffic_stop = 1'b0;
      fork
        random_traffic(100000, 5, 0);
        begin
          core_steps(400 + pick(CONTROL, 300));
          no_gaps = 1'b1;
          core_steps(70);
          #(0.013 * real'(pick(CONTROL, 70)));
          case (kind)
            0: core_reset();
            1: cfg_reset();
            default: both_resets();
          endcase
          fork
            begin
              core_steps(20);
              no_gaps = 1'b0;
            end
          join_none
          @(posedge cfg_clk);
          #(CFG_DRIVE_DELAY);
          csr_timed = 1'b0;
          csr_read(REG_CTRL, value);
          csr_timed = 1'b1;
          if (value !== 32'h1) report_error($sformatf("CTRL 0x%h in the first access after a reset", value));
          core_steps(300 + pick(CONTROL, 200));
          traffic_stop = 1'b1;
        end
      join
      idle(10);
      flush_sequence();
      drain_out();
      check_counters(1'b0);
    end
    traffic_stop = 1'b0;

    // A reset in each cycle of a register transfer
    csr_write(REG_CREDIT_INIT, 32'd24);
    length = csr_cycles;
    csr_write(REG_CREDIT_INIT, 32'd32);
    $display("register transfer takes %0d cfg_clk cycles", length);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) write_under_reset(kind, offset, (offset + kind) % 4);
      if (kind > 0) write_under_reset(kind, 0, 0);  // dropped before the port samples it
    end

    // A core reset with csr_ack high
    for (int n = 0; n < 3; n++) core_reset_with_ack(0.5 + 1.0 * real'(n));
    expect_register(REG_CTRL, 32'h1, "CTRL after core resets with csr_ack high");

    // Drain order after a core reset that meets a round robin past bank 0
    send(coalesced_store(fresh_line(0), 1'b0));
    send(coalesced_store(fresh_line(1), 1'b1));
    idle(20);
    flush_sequence();
    drain_out();
    core_reset();
    check_drain_order("after a core reset");
    drain_out();

    // Register port across resets
    test_csr_resets();
    expect_register(REG_CTRL, 32'h1, "CTRL at the end");
  endtask

  // WATCHDOG
  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": limit = 40_000.0;
      "resets": limit = 80_000.0;
      "zero_enable", "flush": limit = 40_000.0;
      "near_lines": limit = 10_000.0;
      default: limit = 60_000.0;
    endcase
    #(limit);
    report_error($sformatf("watchdog: run still going after %0.0f ns", limit));
    finish_run();
  end

  // MAIN SEQUENCE
  // Both resets start asserted over a random start state; no output is
  // judged until they have acted.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    flush_req = 1'b0;
    l2w_credit = 1'b0;
    csr_req = 1'b0;
    cfg_junk();
    for (int i = 0; i < 17; i++) rret_in[32*i +: 32] = random_word(NOISE);
    drive_idle();
    #(RESET_MIN + 0.211 * real'(seed % 5));
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "zero_enable": test_zero_enable();
      "near_lines": test_near_lines();
      "registers": test_registers();
      "flush": test_flush();
      "resets": test_resets();
      "csr_resets": test_csr_resets();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    idle(5);
    if (model.pending() != 0) report_error($sformatf("%0d flits never arrived", model.pending()));
    $display("%s: %0d half-warps, %0d flits, %0d flushes, %0d errors", test_name, accepts, flits_seen, flush_acks, errors);
    finish_run();
  end

endmodule
