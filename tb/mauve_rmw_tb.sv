// MAUVE-RMW top-level testbench

module mauve_rmw_tb;
  import rmw_format_pkg::*;
  import rmw_tb_pkg::*;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CLEAR_COLOR = 12'h004;
  localparam bit [11:0] REG_RETRY_LIMIT = 12'h008;
  localparam bit [11:0] REG_COMMAND = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_STICKY = 12'h014;
  localparam bit [11:0] REG_REPLAY = 12'h018;
  localparam bit [11:0] REG_CNT_POISON = 12'h020;
  localparam bit [11:0] REG_CNT_ABORT = 12'h024;
  localparam bit [11:0] REG_CNT_REPLAY = 12'h028;
  localparam bit [11:0] REG_CNT_PROTOCOL = 12'h02C;
  localparam bit [31:0] ID_VALUE = 32'h524D5703;

  // STATUS bits
  localparam int ST_READY = 0;
  localparam int ST_TAG_VALID = 1;
  localparam int ST_FILL_BUSY = 2;
  localparam int ST_CORE_IN_RESET = 3;
  localparam int ST_BIST_BUSY = 4;
  localparam int ST_BIST_DONE = 5;
  localparam int ST_BIST_FAIL = 6;
  localparam int ST_CLEAR_BUSY = 7;

  // timing allowances
  localparam int READY_AFTER_RESET = 400;
  localparam int FILL_CYCLES = 256;
  localparam int FILL_ALLOWANCE = 400;
  localparam int CONFIG_HCLK = 20;
  localparam int MIRROR_HCLK = 40;
  localparam int BIST_ALLOWANCE = 40000;
  localparam int IDLE_ALLOWANCE = 20000;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real period_ns = 0.909;
  real hclk_period_ns = 2.5;
  realtime reset_delay = 0.1;

  // west ports
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [63:0]  wr_be;
  logic [12:0]  wr_tile;
  logic [5:0]   wr_seq;
  logic         rr_valid;
  logic [511:0] rr_data;
  logic         rr_poison;
  logic [5:0]   rr_seq;
  logic         rmw_ready;
  logic         rmw_reread_valid;
  logic [5:0]   rmw_reread_seq;

  // east ports
  logic         dw_valid;
  logic [511:0] dw_data;
  logic [1:0]   dw_beat;
  logic         dw_last;
  logic         dw_poison;
  logic [12:0]  dw_tile;
  logic [5:0]   dw_seq;
  logic         dw_replay;
  logic         tu_valid;
  logic [12:0]  tu_tile;
  logic [3:0]   tu_state;
  logic         da_abort;
  logic [5:0]   da_abort_seq;

  // south ports
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_start = 0;
  logic         bist_done;
  logic         bist_fail;

  mauve_rmw dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_be            (wr_be),
    .wr_tile          (wr_tile),
    .wr_seq           (wr_seq),
    .rr_valid         (rr_valid),
    .rr_data          (rr_data),
    .rr_poison        (rr_poison),
    .rr_seq           (rr_seq),
    .rmw_ready        (rmw_ready),
    .rmw_reread_valid (rmw_reread_valid),
    .rmw_reread_seq   (rmw_reread_seq),
    .dw_valid         (dw_valid),
    .dw_data          (dw_data),
    .dw_beat          (dw_beat),
    .dw_last          (dw_last),
    .dw_poison        (dw_poison),
    .dw_tile          (dw_tile),
    .dw_seq           (dw_seq),
    .dw_replay        (dw_replay),
    .tu_valid         (tu_valid),
    .tu_tile          (tu_tile),
    .tu_state         (tu_state),
    .da_abort         (da_abort),
    .da_abort_seq     (da_abort_seq),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  rmw_tag_pipeline u_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .rmw_ready        (rmw_ready),
    .rmw_reread_valid (rmw_reread_valid),
    .rmw_reread_seq   (rmw_reread_seq),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_be            (wr_be),
    .wr_tile          (wr_tile),
    .wr_seq           (wr_seq),
    .rr_valid         (rr_valid),
    .rr_data          (rr_data),
    .rr_poison        (rr_poison),
    .rr_seq           (rr_seq)
  );

  rmw_data_array u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .dw_valid     (dw_valid),
    .dw_data      (dw_data),
    .dw_beat      (dw_beat),
    .dw_last      (dw_last),
    .dw_poison    (dw_poison),
    .dw_tile      (dw_tile),
    .dw_seq       (dw_seq),
    .dw_replay    (dw_replay),
    .tu_valid     (tu_valid),
    .tu_tile      (tu_tile),
    .tu_state     (tu_state),
    .da_abort     (da_abort),
    .da_abort_seq (da_abort_seq)
  );

  rmw_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  int max_errors = 20;
  longint hcycle = 0;
  bit ready_checking = 0;
  bit ready_expected = 1;
  bit bist_checking = 0;
  bit bist_done_expected = 0;
  bit bist_fail_expected = 0;

  // clocks
  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    realtime offset;
    void'($value$plusargs("seed=%d", seed));
    offset = (($urandom(seed) % 2500) + 1) / 1000.0;
    #(offset);
    forever begin
      #(hclk_period_ns / 2) hclk = 1;
      #(hclk_period_ns / 2) hclk = 0;
    end
  end

  // cycle count and the time of its edge
  realtime clk_rise = 0;
  always @(posedge clk) begin
    env.cycle++;
    clk_rise = $realtime;
  end
  always @(posedge hclk) hcycle++;

  // rmw_ready against the bench's expectation, once steady
  always @(negedge clk) begin
    if (ready_checking) begin
      if (rmw_ready !== ready_expected)
        env.error($sformatf("rmw_ready is %0d, expected %0d", rmw_ready, ready_expected));
    end
  end

  // trace of ready and resets
  bit trace_ready = 0;
  logic ready_seen = 0;
  always @(negedge clk) begin
    if (trace_ready && (rmw_ready !== ready_seen)) $display("[%0d] rmw_ready %0d", env.cycle, rmw_ready);
    ready_seen = rmw_ready;
  end

  // BIST outputs when no run is expected
  always @(negedge clk) begin
    if (bist_checking && rst_n) begin
      env.check(bist_done === bist_done_expected, $sformatf("bist_done is %0d, expected %0d", bist_done, bist_done_expected));
      env.check(bist_fail === bist_fail_expected, $sformatf("bist_fail is %0d, expected %0d", bist_fail, bist_fail_expected));
    end
  end

  task automatic finish_run();
    u_array.checking = 0;
    u_pipe.checking = 0;
    u_ahb.checking = 0;
    $display("[%0d] %s: %0d checks, %0d errors", env.cycle, test_name, env.checks, env.errors);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, env.errors);
    $finish;
  endtask

  string case_name = "workload";

  function automatic void note(string text);
    $display("[%0d] %s: %s", env.cycle, case_name, text);
  endfunction

  //--------------------------------------------------------------------------
  // stimulus

  // tile whose channel c needs width[c] bits
  function automatic line_t shaped_tile(int width[4]);
    line_t pixels;
    int span;
    int base;
    int low;
    int high;
    for (int c = 0; c < 4; c++) begin
      case (width[c])
        0: begin low = 0; high = 0; end
        2: begin low = 1; high = 3; end
        4: begin low = 4; high = 15; end
        default: begin low = 16; high = 255; end
      endcase
      span = $urandom_range(low, high);
      base = $urandom_range(0, 255 - span);
      for (int p = 0; p < 64; p++) pixels[32*p + 8*c +: 8] = 8'(base + $urandom_range(0, span));
      pixels[32*$urandom_range(0, 63) + 8*c +: 8] = 8'(base);
      pixels[32*$urandom_range(0, 63) + 8*c +: 8] = 8'(base + span);
    end
    return pixels;
  endfunction

  function automatic line_t random_tile();
    int width[4];
    int widths[4] = '{0, 2, 4, 8};
    for (int c = 0; c < 4; c++) width[c] = widths[$urandom_range(0, 3)];
    if ($urandom_range(0, 5) == 0) width = '{8, 8, 8, 8};
    return shaped_tile(width);
  endfunction

  function automatic line_t noise_line();
    line_t value;
    for (int k = 0; k < 64; k++) value[32*k +: 32] = $urandom();
    return value;
  endfunction

  function automatic enables_t random_enables();
    enables_t value;
    int kind;
    kind = $urandom_range(0, 9);
    case (kind)
      0, 1: value = '1;
      2: value = '0;
      3: begin
        value = '0;
        value[64*$urandom_range(0, 3) +: 64] = '1;
      end
      4: begin
        int channel;
        channel = $urandom_range(0, 3);
        value = '0;
        for (int p = 0; p < 64; p++) value[4*p + channel] = 1;
      end
      5: begin
        value = '0;
        value[$urandom_range(0, 255)] = 1;
      end
      6: begin
        value = '0;
        for (int p = $urandom_range(0, 63); p < 64; p += $urandom_range(1, 16)) value[4*p +: 4] = 4'hf;
      end
      default: begin
        for (int k = 0; k < 8; k++) value[32*k +: 32] = $urandom();
      end
    endcase
    return value;
  endfunction

  // queue a job; the tag pipeline model starts it when the rules allow
  function automatic rmw_job queue_job(bit [12:0] tile, line_t data, enables_t enables, int skew = 0, int gap = 0);
    rmw_job job;
    job = env.make_job(tile, data, enables);
    job.skew = skew;
    job.gap = gap;
    env.waiting.push_back(job);
    return job;
  endfunction

  function automatic rmw_job queue_random(bit [12:0] tile, int skew = 0, int gap = 0);
    enables_t enables;
    enables = env.known(tile) ? random_enables() : '1;
    return queue_job(tile, random_tile(), enables, skew, gap);
  endfunction

  //--------------------------------------------------------------------------
  // waits

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (rmw_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("rmw_ready not high %0d cycles after %s", limit, what));
        return;
      end
    end
    ready_checking = 1;
  endtask

  // rmw_ready may change from now until the next wait_ready
  function automatic void ready_may_fall();
    ready_checking = 0;
  endfunction

  task automatic wait_not_ready(int limit, string what);
    int waited;
    waited = 0;
    while (rmw_ready !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("rmw_ready not low %0d cycles after %s", limit, what));
        return;
      end
    end
  endtask

  // wait until every queued job has retired
  task automatic wait_idle(string what, int limit = IDLE_ALLOWANCE);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (env.all_retired() && u_pipe.idle() && none(u_array.sending)) break;
      waited++;
      if (waited > limit) begin
        env.error($sformatf("jobs still in flight %0d cycles into %s (%0d waiting, head %0d of %0d)",
                            limit, what, env.waiting.size(), env.head, env.order.size()));
        break;
      end
    end
    cycles(2);
  endtask

  //--------------------------------------------------------------------------
  // resets and configuration

  task automatic drive_core_reset(bit level);
    @(posedge clk);
    #(reset_delay);
    rst_n = level;
  endtask

  task automatic core_reset(int length = 16);
    ready_may_fall();
    u_pipe.running = 0;
    @(posedge clk);
    #(reset_delay);
    rst_n = 0;
    if (env.cycle - env.last_protocol < 60 || env.cycle - env.last_limit < 60) env.sticky_unsure = 1;
    env.lose_jobs(env.cycle);
    env.next_seq = $urandom();
    u_pipe.flush();
    u_array.reset_state();
    env.clear_counters();
    note($sformatf("core reset for %0d cycles", length));
    repeat (length) @(posedge clk);
    #(reset_delay);
    rst_n = 1;
  endtask

  task automatic fabric_reset(int length = 6);
    ready_may_fall();
    @(posedge hclk);
    #(reset_delay);
    hresetn = 0;
    note($sformatf("fabric reset for %0d hclk cycles", length));
    repeat (length) @(posedge hclk);
    #(reset_delay);
    hresetn = 1;
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;
  endtask

  // configuration reaches the core within CONFIG_HCLK cycles
  task automatic configure(bit [31:0] color, int limit);
    u_ahb.write(REG_CLEAR_COLOR, color);
    u_ahb.write(REG_RETRY_LIMIT, limit);
    u_ahb.idle(CONFIG_HCLK + 4);
    env.clear_color = color;
    env.retry_limit = limit;
  endtask

  task automatic tag_fill();
    int waited;
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    waited = 0;
    while (rmw_ready === 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    while (rmw_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > FILL_CYCLES + FILL_ALLOWANCE) begin
        env.error("tag fill does not finish");
        break;
      end
    end
    env.check(waited >= FILL_CYCLES - 16, $sformatf("tag fill took only %0d cycles", waited));
    note($sformatf("tag fill done after %0d cycles", waited));
  endtask

  // power-up: both resets, configuration, fill
  task automatic start_up(bit [31:0] color = 0, int limit = 3);
    rst_n = 0;
    hresetn = 0;
    hcycles(8);
    cycles(4);
    fork
      begin
        @(posedge clk);
        #(reset_delay);
        rst_n = 1;
      end
      begin
        @(posedge hclk);
        #(reset_delay);
        hresetn = 1;
      end
    join
    u_array.checking = 1;
    u_pipe.checking = 1;
    u_ahb.checking = 1;
    bist_checking = 1;
    u_ahb.idle(2);
    configure(color, limit);
    tag_fill();
    wait_ready(READY_AFTER_RESET, "start-up");
    u_pipe.running = 1;
    note("started");
  endtask

  //--------------------------------------------------------------------------
  // counters and status

  task automatic read_counter(bit [11:0] address, output bit [31:0] value);
    u_ahb.read(address, value);
  endtask

  task automatic check_counters(string what, bit check_replay = 1);
    bit [31:0] value;
    hcycles(MIRROR_HCLK + 8);
    read_counter(REG_CNT_POISON, value);
    env.check(value >= env.cnt_poison && value <= env.cnt_poison + env.poison_extra,
              $sformatf("%s: CNT_POISON %0d, expected %0d to %0d", what, value, env.cnt_poison,
                        env.cnt_poison + env.poison_extra));
    read_counter(REG_CNT_ABORT, value);
    env.check(value >= env.cnt_abort && value <= env.cnt_abort + env.abort_extra,
              $sformatf("%s: CNT_ABORT %0d, expected %0d to %0d", what, value, env.cnt_abort,
                        env.cnt_abort + env.abort_extra));
    read_counter(REG_CNT_REPLAY, value);
    if (check_replay)
      env.check(value >= env.replay_min && value <= env.replay_max,
                $sformatf("%s: CNT_REPLAY %0d, expected %0d to %0d", what, value, env.replay_min, env.replay_max));
    read_counter(REG_CNT_PROTOCOL, value);
    env.check(value >= env.cnt_protocol && value <= env.cnt_protocol + env.protocol_extra,
              $sformatf("%s: CNT_PROTOCOL %0d, expected %0d to %0d", what, value, env.cnt_protocol,
                        env.cnt_protocol + env.protocol_extra));
    read_counter(REG_STICKY, value);
    if (env.sticky_unsure) begin
      // events just before a core reset may miss STICKY
      env.check(value[31:3] == 0 && value[2] == env.sticky_decode && (!value[1] || env.sticky_protocol) &&
                (!value[0] || env.sticky_limit),
                $sformatf("%s: STICKY %08h, expected %0d and at most %0d%0d", what, value, env.sticky_decode,
                          env.sticky_protocol, env.sticky_limit));
      env.sticky_protocol = value[1];
      env.sticky_limit = value[0];
      env.sticky_unsure = 0;
    end else begin
      env.check(value == {29'd0, env.sticky_decode, env.sticky_protocol, env.sticky_limit},
                $sformatf("%s: STICKY %08h, expected %0d%0d%0d", what, value, env.sticky_decode, env.sticky_protocol,
                          env.sticky_limit));
    end
    read_counter(REG_REPLAY, value);
    env.check((value & ~32'h0000_003F) == 0, $sformatf("%s: REPLAY %08h while idle", what, value));
    note($sformatf("%s: counters poison %0d abort %0d replay %0d..%0d protocol %0d", what, env.cnt_poison,
                   env.cnt_abort, env.replay_min, env.replay_max, env.cnt_protocol));
  endtask

  //--------------------------------------------------------------------------
  // workload: sustained traffic, one job every 4 cycles

  task automatic test_workload();
    int jobs;
    bit [12:0] recent[$];
    bit [12:0] tile;
    longint first;
    longint count;
    jobs = 2000;
    void'($value$plusargs("jobs=%d", jobs));
    start_up($urandom(), 3);
    u_pipe.noise = 0;
    for (int k = 0; k < jobs; k++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (recent.size() > 0 && pick < 40) tile = recent[$urandom_range(0, recent.size() - 1)];
      else if (recent.size() > 0 && pick < 50) tile = recent[recent.size() - 1];
      else if (pick < 60) tile = {$urandom_range(0, 15), 5'($urandom_range(0, 31))};
      else tile = $urandom();
      recent.push_back(tile);
      if (recent.size() > 24) void'(recent.pop_front());
      void'(queue_random(tile, 2));
      if (k % 500 == 499) note($sformatf("%0d jobs queued", k + 1));
      while (env.waiting.size() > 8) @(negedge clk);
    end
    wait_idle("workload");
    env.check(env.on_slot == jobs, $sformatf("%0d of %0d jobs left in their issue slot", env.on_slot, jobs));
    $display("FIGURE cycles_per_tile %0.3f", real'(env.last_beat0 - env.first_beat0) / real'(env.beat0_count - 1));
    $display("FIGURE latency_cycles %0d", env.latency_max);
    check_counters("workload");
  endtask

  //--------------------------------------------------------------------------
  // codec: vectors from the reference model, one job each

  localparam int RECORDS = 512;
  localparam int WORDS = 14;
  logic [511:0] vectors [0:RECORDS*WORDS-1];

  function automatic line_t vector_line(int record, int word);
    line_t line;
    for (int b = 0; b < 4; b++) line[512*b +: 512] = vectors[record*WORDS + word + b];
    return line;
  endfunction

  task automatic test_codec();
    int done;
    int model_mismatch;
    int order[$];
    $readmemh("tests/cases/codec_vectors.hex", vectors);
    start_up(0, 3);
    done = 0;
    model_mismatch = 0;

    // compare the bench's format model with the vectors first
    for (int r = 0; r < RECORDS; r++) begin
      bit [511:0] head;
      line_t old;
      line_t line;
      bit [3:0] state;
      head = vectors[r*WORDS];
      old = decode(vector_line(r, 1), head[3:0], head[47:16]);
      encode(merge(old, vector_line(r, 5), vectors[r*WORDS + 9][255:0]), line, state);
      if (state != head[7:4] || written_line(line, state) != vector_line(r, 10) || write_beats(state) != head[11:8]) begin
        model_mismatch++;
        if (model_mismatch < 4) env.error($sformatf("codec record %0d: bench model disagrees with the vector", r));
      end
      if (head[63:48] != r) env.error($sformatf("codec record %0d carries index %0d", r, head[63:48]));
    end
    note($sformatf("%0d records checked against the bench model", RECORDS));

    // records of old states 1 to 5: prime each tile to the old state, then run the record
    for (int batch = 0; batch < RECORDS; batch += 8) begin
      rmw_job primes[$];
      int records[$];
      for (int r = batch; r < batch + 8 && r < RECORDS; r++) begin
        bit [511:0] head;
        head = vectors[r*WORDS];
        if (head[3:0] == 0) continue;
        records.push_back(r);
        primes.push_back(queue_job(13'(r), decode(vector_line(r, 1), head[3:0], 0), '1, $urandom_range(0, 8) - 4));
      end
      wait_idle("codec priming");
      cycles(FWD_HOLD + 2);
      foreach (records[i]) begin
        int r;
        bit [511:0] head;
        rmw_job job;
        r = records[i];
        head = vectors[r*WORDS];
        env.check(primes[i].state == head[3:0], $sformatf("codec record %0d: primed state %0d, expected %0d",
                  r, primes[i].state, head[3:0]));
        job = queue_job(13'(r), vector_line(r, 5), vectors[r*WORDS + 9][255:0], $urandom_range(0, 8) - 4);
        job.given = 1;
        job.given_line = vector_line(r, 10);
        job.given_state = head[7:4];
        job.given_return = vector_line(r, 1);
        done++;
      end
      wait_idle("codec records");
      if (batch % 128 == 120) note($sformatf("%0d records run", done));
    end

    // records of old state 0, grouped by CLEAR_COLOR
    for (int r = 0; r < RECORDS; r++) if (vectors[r*WORDS][3:0] == 0) order.push_back(r);
    while (order.size() > 0) begin
      bit [31:0] color;
      int rest[$];
      color = vectors[order[0]*WORDS][47:16];
      configure(color, 3);
      foreach (order[i]) begin
        int r;
        bit [511:0] head;
        rmw_job job;
        r = order[i];
        head = vectors[r*WORDS];
        if (head[47:16] != color) begin
          rest.push_back(r);
          continue;
        end
        job = queue_job(13'(4096 + r), vector_line(r, 5), vectors[r*WORDS + 9][255:0], $urandom_range(0, 8) - 4);
        job.given = 1;
        job.given_line = vector_line(r, 10);
        job.given_state = head[7:4];
        job.given_return = vector_line(r, 1);
        done++;
      end
      wait_idle("codec clear records");
      order = rest;
    end
    note($sformatf("%0d codec records run", done));
    check_counters("codec");
  endtask

  //--------------------------------------------------------------------------
  // shared steps of the directed runs

  // tiles written in full and left to settle, so that their states are known and their lines stored
  task automatic seed_tiles(ref bit [12:0] pool[$], input int count, input int first);
    for (int k = 0; k < count; k++) begin
      bit [12:0] tile;
      tile = 13'(first + 37 * k);
      pool.push_back(tile);
      void'(queue_job(tile, random_tile(), '1, 0));
    end
    wait_idle("seeding tiles");
    cycles(FWD_HOLD + 8);
  endtask

  // a tile of the pool with a stored line and nothing in flight
  function automatic int quiet_tile(ref bit [12:0] pool[$], input int lowest_state = 1);
    int start;
    start = $urandom_range(0, pool.size() - 1);
    for (int k = 0; k < pool.size(); k++) begin
      bit [12:0] tile;
      tile = pool[(start + k) % pool.size()];
      if (env.quiet_tile(tile, FWD_HOLD + 16) && env.known(tile) &&
          env.memory.state_at(tile, env.cycle) >= lowest_state) return tile;
    end
    return -1;
  endfunction

  // poison on at least one beat that the stored state uses
  function automatic bit [3:0] used_poison(bit [12:0] tile);
    bit [3:0] used;
    bit [3:0] mask;
    used = used_mask(env.memory.state_at(tile, env.cycle));
    mask = used & 4'($urandom());
    if (mask == 0) mask = used & ~(used - 1);
    if ($urandom_range(0, 3) == 0) mask = mask | ~used;
    return mask;
  endfunction

  function automatic rmw_job queue_poisoned(bit [12:0] tile, int poisoned, bit clean_after = 1, int skew = 0, int gap = 0);
    rmw_job job;
    job = queue_random(tile, skew, gap);
    for (int a = 0; a < poisoned; a++) job.poison.push_back(used_poison(tile));
    if (clean_after) job.poison.push_back(4'($urandom()) & ~used_mask(env.memory.state_at(tile, env.cycle)));
    return job;
  endfunction

  task automatic wait_sent(rmw_job job, int limit = IDLE_ALLOWANCE);
    int waited;
    waited = 0;
    while (!job.sent_done) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("seq %0d not sent", job.seq));
        return;
      end
    end
  endtask

  task automatic wait_sends(rmw_job job, int sends, int limit = IDLE_ALLOWANCE);
    int waited;
    waited = 0;
    while (job.sends < sends) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("seq %0d not sent %0d times", job.seq, sends));
        return;
      end
    end
  endtask

  task automatic wait_rereads(rmw_job job, int limit = 2000);
    int waited;
    waited = 0;
    while (job.rereads == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("no re-read request for seq %0d", job.seq));
        return;
      end
    end
  endtask

  task automatic wait_started(rmw_job job, int limit = IDLE_ALLOWANCE);
    int waited;
    waited = 0;
    while (!job.started()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("seq %0d not started", job.seq));
        return;
      end
    end
  endtask

  // drive da_abort in cycle u
  task automatic abort_at(bit [5:0] seq, longint u);
    if (env.cycle >= u) env.error($sformatf("bench: abort for cycle %0d asked in cycle %0d", u, env.cycle));
    while (env.cycle < u - 1) @(negedge clk);
    u_array.abort_request = 1;
    u_array.abort_request_seq = seq;
    @(negedge clk);
  endtask

  // REPLAY register as the mirror shows it
  task automatic check_replay(bit pending, bit [5:0] seq, bit [1:0] state, string what);
    bit [31:0] value;
    u_ahb.read(REG_REPLAY, value);
    env.check(value[8] == pending && value[17:16] == state && (!pending || value[5:0] == seq),
              $sformatf("%s: REPLAY %08h, expected pending %0d seq %0d state %0d", what, value, pending, seq, state));
  endtask

  task automatic relax(string what);
    note($sformatf("%s: outcome undefined until the next core reset", what));
    env.relax();
    u_array.relaxed = 1;
    u_pipe.relaxed = 1;
  endtask

  // core reset that ends a relaxed stretch and waits for the block
  task automatic recover(int length = 16);
    core_reset(length);
    env.relaxed = 0;
    u_array.relaxed = 0;
    u_pipe.relaxed = 0;
    wait_ready(READY_AFTER_RESET, "core reset");
  endtask

  //--------------------------------------------------------------------------
  // same_tile: tag words and forwarding at every spacing

  task automatic test_same_tile();
    bit [12:0] tiles[$];
    rmw_job first;
    rmw_job third;
    start_up($urandom(), 3);

    // three tiles of one tag word, back to back
    note("three tiles of one tag word back to back");
    for (int round = 0; round < 6; round++)
      for (int k = 0; k < 3; k++) void'(queue_random(13'(4 * k), 2));
    wait_idle("tag word");
    cycles(40);
    for (int k = 0; k < 3; k++) void'(queue_random(13'(4 * k), 2, 40));

    // all eight tiles of a word, and both orders of skew
    for (int round = 0; round < 4; round++)
      for (int n = 0; n < 8; n++) void'(queue_random({8'd3, 3'(n), 2'd1}, (round % 2) ? 4 : -4));
    wait_idle("full tag word");
    cycles(40);

    // every gap of 4 to 16 between jobs in one bank
    note("jobs in one bank at gaps 4 to 16");
    for (int gap = 4; gap <= 16; gap++) begin
      bit [12:0] word_a;
      bit [12:0] word_b;
      bit [12:0] row_b;
      word_a = {8'(gap), 3'd0, 2'd2};
      word_b = {8'(gap), 3'd5, 2'd2};
      row_b = {8'(gap + 100), 3'd1, 2'd2};
      void'(queue_random(word_a, 1, 40));
      void'(queue_random(word_b, 1, gap));
      void'(queue_random(row_b, 1, gap));
      void'(queue_random(word_a, 1, gap));
      tiles.push_back(word_a);
      tiles.push_back(word_b);
      tiles.push_back(row_b);
    end
    wait_idle("bank gaps");
    cycles(40);
    foreach (tiles[i]) void'(queue_random(tiles[i], -2));
    wait_idle("bank gap read back");

    // one tile at gaps 4 to 27, chains of three
    note("one tile at gaps 4 to 27");
    for (int gap = 4; gap <= 27; gap++) begin
      bit [12:0] tile;
      int skew;
      tile = 13'(2000 + gap);
      skew = $urandom_range(0, 8) - 4;
      void'(queue_random(tile, skew, 40));
      void'(queue_random(tile, skew, gap));
      void'(queue_random(tile, skew, $urandom_range(4, 9)));
    end
    wait_idle("tile gaps");

    // third job of a ping-pong group forwarding from the first
    note("third job of a ping-pong group");
    for (int round = 0; round < 8; round++) begin
      bit [12:0] tile;
      tile = 13'(3000 + round);
      first = queue_random(tile, 0, 40);
      void'(queue_random(13'(3100 + round), 0, 4 + round % 3));
      third = queue_random(tile, 0, 4 + round / 3);
      env.check(first.seq[0] == third.seq[0], "bench: first and third jobs in different groups");
    end
    wait_idle("ping-pong");

    // forwarding window edges
    note("forwarding window edges");
    for (int hold = FWD_HOLD - 2; hold <= FWD_HOLD + 3; hold++) begin
      rmw_job source;
      rmw_job later;
      source = queue_random(13'(3500 + hold), 0, 40);
      wait_sent(source);
      later = queue_random(13'(3500 + hold), $urandom_range(0, 4));
      later.not_before = source.last_beat + hold;
      wait_idle("forwarding edge");
      env.check(later.forwarded == (hold <= FWD_HOLD), $sformatf("bench: forwarding at hold %0d", hold));
    end

    // dense random traffic on a few tiles
    note("dense traffic on four tiles");
    for (int k = 0; k < 400; k++) begin
      void'(queue_random(13'(4000 + 4 * $urandom_range(0, 3)), $urandom_range(0, 8) - 4, $urandom_range(0, 3) == 0 ? $urandom_range(4, 30) : 0));
      while (env.waiting.size() > 6) @(negedge clk);
    end
    wait_idle("dense traffic");

    // four jobs on one to three tiles at every mix of gaps 4 to 7
    note("chains of four jobs at mixed gaps");
    for (int pattern = 0; pattern < 6; pattern++) begin
      int tile_of[6][4] = '{'{0, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 0, 1, 0}, '{0, 1, 1, 0}, '{0, 1, 2, 0}, '{0, 1, 0, 1}};
      for (int gaps = 0; gaps < 64; gaps++) begin
        for (int k = 0; k < 4; k++) begin
          bit [12:0] tile;
          tile = 13'(4600 + 8 * (4 * pattern + tile_of[pattern][k]));
          void'(queue_random(tile, 0, (k == 0) ? 40 : 4 + (gaps >> (2 * (k - 1))) % 4));
        end
        while (env.waiting.size() > 8) @(negedge clk);
      end
    end
    wait_idle("mixed gaps");

    // random gaps of 4 to 9 on three tiles
    note("random gaps on three tiles");
    for (int k = 0; k < 600; k++) begin
      void'(queue_random(13'(4800 + 8 * $urandom_range(0, 2)), $urandom_range(0, 4) - 2, $urandom_range(4, 9)));
      while (env.waiting.size() > 6) @(negedge clk);
    end
    wait_idle("random gaps");
    check_counters("same_tile");
  endtask

  //--------------------------------------------------------------------------
  // poison: faults under traffic, the retry limit, and the re-send slot rule

  task automatic test_poison();
    bit [12:0] pool[$];
    bit [31:0] color;
    rmw_job fault;
    rmw_job other;
    rmw_job limit_job;
    rmw_job source;
    rmw_job later;
    int tile;
    int limit;
    int limits[5] = '{3, 0, 1, 2, 3};
    color = $urandom();
    start_up(color, 3);
    seed_tiles(pool, 80, 100);

    // one fault under full-rate traffic with parked and dependent jobs
    note("fault under full-rate traffic");
    u_pipe.hold_resends = 1;
    tile = quiet_tile(pool);
    fault = queue_poisoned(tile, 1);
    for (int k = 0; k < 44; k++) begin
      rmw_job job;
      if (k % 9 == 3) job = queue_random(13'(tile), 2);
      else job = queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, 2);
      if (k % 5 == 0) job.poison.push_back(4'hf);
    end
    wait_rereads(fault);
    cycles(200);
    check_replay(1, fault.seq, 2'd1, "fault pending");
    u_pipe.hold_resends = 0;
    wait_idle("fault under traffic");
    check_replay(0, 0, 2'd0, "fault done");

    // re-reads up to the limit and past it, for several limits
    foreach (limits[i]) begin
      limit = limits[i];
      configure(color, limit);
      note($sformatf("retry limit %0d", limit));
      if (limit > 0) begin
        tile = quiet_tile(pool);
        void'(queue_poisoned(tile, limit));
      end
      tile = quiet_tile(pool);
      limit_job = queue_poisoned(tile, limit + 1, 0);
      void'(queue_random(13'(tile), 0, 4));
      void'(queue_random(pool[0] ^ 13'h1800, 0, 4));
      void'(queue_random(13'(tile), 0, 9));
      wait_idle("retry limit");
      env.check(limit_job.limit && limit_job.state == 5, "bench: limit job outcome");

      // a poisoned source forwards its poison bit up to FWD_HOLD, not after
      source = queue_random(13'(tile), 0, 40);
      wait_sent(source);
      later = queue_random(13'(tile), 0);
      later.not_before = source.last_beat + FWD_HOLD;
      wait_sent(later);
      env.check(later.forwarded && later.poison_out, "bench: poison inherited at the window edge");
      source = queue_random(13'(tile), 0);
      source.not_before = later.last_beat + FWD_HOLD + 1;
      wait_idle("poisoned source");
      env.check(!source.forwarded && !source.poison_out, "bench: poison not inherited past the window");
      cycles(FWD_HOLD + 8);
    end
    configure(color, 3);

    // two faulted jobs, the second poisoned twice
    note("two faulted jobs");
    tile = quiet_tile(pool);
    fault = queue_poisoned(tile, 1);
    tile = quiet_tile(pool);
    other = queue_poisoned(tile, 2, 1, 0, 8);
    for (int k = 0; k < 12; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1400, -3));
    wait_idle("two faults");

    // poison on beats that the state does not use
    note("poison on unused beats");
    for (int k = 0; k < 6; k++) begin
      rmw_job job;
      tile = quiet_tile(pool);
      if (tile < 0) break;
      job = queue_random(13'(tile), 0, 6);
      job.poison.push_back(~used_mask(env.memory.state_at(tile, env.cycle)));
    end
    for (int k = 0; k < 3; k++) begin
      rmw_job job;
      job = queue_random(13'(6000 + k), 0, 6);
      job.poison.push_back(4'hf);
    end
    wait_idle("unused beats");

    // a return that nobody asked for is ignored and counted once
    note("unrequested re-sent return");
    cycles(20);
    u_pipe.raw_return(env.cycle + 3, env.order[env.order.size() - 1].seq, noise_line());
    env.protocol_error();
    cycles(20);
    for (int k = 0; k < 8; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], 1));
    wait_idle("after unrequested return");
    check_counters("poison");

    // clear STICKY bit by bit
    u_ahb.write(REG_STICKY, 32'h1);
    env.sticky_limit = 0;
    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, env.sticky_protocol, 1'b0}, '1,
                     "STICKY after clearing POISON_LIMIT");
    u_ahb.write(REG_STICKY, 32'h0);
    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, env.sticky_protocol, 1'b0}, '1, "STICKY after writing 0");
    u_ahb.write(REG_STICKY, 32'h2);
    env.sticky_protocol = 0;
    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, 2'b00}, '1, "STICKY after clearing PROTOCOL_ERROR");

    // a re-send inside a busy journal-read window is a protocol error
    note("re-send breaking the slot rule");
    tile = quiet_tile(pool);
    fault = queue_poisoned(tile, 1);
    u_pipe.resend_break = 1;
    u_pipe.resend_delay_max = 0;
    wait_rereads(fault);
    for (int k = 0; k < 6; k++) void'(queue_random(13'(7000 + k), 0));
    relax("slot rule broken");
    cycles(400);
    u_pipe.resend_break = 0;
    env.check(rmw_ready === 1'b1, "rmw_ready low after a broken re-send slot");
    hcycles(MIRROR_HCLK + 8);
    begin
      bit [31:0] value;
      u_ahb.read(REG_CNT_PROTOCOL, value);
      env.check(value >= 1, "CNT_PROTOCOL not counted for a broken re-send slot");
      u_ahb.read(REG_STICKY, value);
      env.check(value[1], "PROTOCOL_ERROR not set for a broken re-send slot");
    end
    env.sticky_protocol = 1;
    recover();
    u_pipe.running = 1;
    for (int k = 0; k < 20; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h0800, 0));
    wait_idle("after recovery");
    check_counters("poison recovery");
  endtask

  //--------------------------------------------------------------------------
  // abort: the oldest job, during replays, and aborts that must be ignored

  function automatic rmw_job queue_wide(bit [12:0] tile, int skew = 0, int gap = 0);
    return queue_job(tile, shaped_tile('{8, 8, 8, 8}), '1, skew, gap);
  endfunction

  task automatic random_aborts(int count, int spacing);
    for (int k = 0; k < count; k++) begin
      int pick;
      longint u;
      bit [5:0] seq;
      cycles($urandom_range(spacing / 2, spacing));
      env.retire();
      pick = $urandom_range(0, 9);
      if (pick < 7 && env.head > env.retired) seq = env.order[$urandom_range(env.retired, env.head - 1)].seq;
      else if (pick < 9 && env.order.size() > 0) seq = env.order[env.order.size() - 1].seq;
      else seq = env.next_seq + 6'd17;
      u = env.cycle + 2;
      abort_at(seq, u);
    end
  endtask

  task automatic test_abort();
    bit [12:0] pool[$];
    rmw_job first;
    rmw_job second;
    rmw_job third;
    rmw_job fault;
    int tile;
    longint u;
    start_up($urandom(), 3);
    seed_tiles(pool, 60, 500);

    // the oldest job
    note("abort of the oldest job");
    first = queue_random(pool[0], 0, 40);
    second = queue_random(pool[1], 0, 12);
    third = queue_random(pool[0], 0, 12);
    wait_sent(first);
    abort_at(first.seq, first.last_beat + 3);
    wait_idle("abort of the oldest job");
    env.check(first.sends == 2 && second.sends >= 1 && third.sends >= 1, "bench: oldest job not re-sent");

    // retirement edge: accepted 8 cycles after the last beat, ignored after 9
    note("abort at the retirement edge");
    for (int k = 0; k < 3; k++) begin
      first = queue_random(pool[2 + k], $urandom_range(0, 8) - 4, 40);
      wait_sent(first);
      abort_at(first.seq, first.last_beat + RETIRE_CYCLES);
      wait_sends(first, 2);
      abort_at(first.seq, first.last_beat + RETIRE_CYCLES + 1);
      wait_idle("retirement edge");
    end

    // a send in progress completes, is discarded and is sent again
    note("abort during a send");
    for (int k = 1; k <= 3; k++) begin
      first = queue_wide(pool[6 + k], 0, 40);
      second = queue_wide(pool[10 + k], 0, 4);
      wait_started(first);
      abort_at(first.seq, first.slot() + k);
      wait_idle("abort during a send");
    end

    // aborts during a replay restart it
    note("abort during a replay");
    for (int k = 0; k < 3; k++) begin
      first = queue_wide(pool[14 + k], 0, 40);
      second = queue_random(pool[18 + k], 0, 4);
      third = queue_wide(pool[22 + k], 0, 4);
      void'(queue_random(pool[26 + k], 0, 5));
      wait_sent(first);
      abort_at(first.seq, first.last_beat + 6);
      wait_sends(first, 2);
      abort_at((k == 1) ? second.seq : first.seq, env.cycle + 1 + k);
      wait_idle("abort during a replay");
    end

    // aborts that are ignored
    note("aborts naming unsent, unknown and returned jobs");
    first = queue_random(pool[30], 0, 40);
    wait_started(first);
    abort_at(first.seq, first.c0() + 6);
    abort_at(env.next_seq + 6'd20, env.cycle + 3);
    wait_sent(first);
    abort_at(first.seq, first.last_beat + 2);
    abort_at(first.seq, first.last_beat + 3);
    wait_idle("ignored aborts");

    // an abort of an older job in the cycle after an accepted abort is taken as well
    note("abort of an older job right after an abort");
    for (int k = 0; k < 2; k++) begin
      first = queue_wide(pool[38 + k], 0, 40);
      second = queue_wide(pool[42 + k], 0, 4);
      wait_sent(second);
      abort_at(second.seq, second.last_beat + 2 + k);
      abort_at(first.seq, env.cycle + 1);
      wait_idle("older job after an abort");
      env.check(first.sends == 2 && second.sends == 2, "bench: older job not re-sent after a second abort");
    end

    // an abort while a fault is pending stops the re-sends at the faulted job
    note("abort while a fault is pending");
    u_pipe.hold_resends = 1;
    first = queue_random(pool[34], 0, 40);
    tile = quiet_tile(pool);
    fault = queue_poisoned(tile, 1, 1, 0, 6);
    second = queue_random(pool[35] ^ 13'h1000, 0, 4);
    wait_sent(first);
    abort_at(first.seq, first.last_beat + 2);
    wait_sends(first, 2);
    cycles(150);
    check_replay(1, fault.seq, 2'd1, "abort with a fault pending");
    u_pipe.hold_resends = 0;
    wait_idle("abort with a fault pending");
    check_counters("directed aborts");

    // aborts at random moments under full-rate traffic
    note("aborts under full-rate traffic");
    fork
      begin
        for (int k = 0; k < 500; k++) begin
          void'(queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'(k % 3 == 0 ? 0 : 13'h1000), 1));
          while (env.waiting.size() > 6) @(negedge clk);
        end
      end
      random_aborts(40, 40);
    join
    wait_idle("aborts under traffic");
    check_counters("aborts under traffic");
  endtask

  //--------------------------------------------------------------------------
  // resets: each alone in mid-traffic, both together, during clock crossings

  task automatic traffic(bit [12:0] pool[$], int count, int skew = 1);
    for (int k = 0; k < count; k++) begin
      bit [12:0] tile;
      tile = pool[$urandom_range(0, pool.size() - 1)];
      if ($urandom_range(0, 3) == 0) tile = tile ^ 13'h1000;
      void'(queue_random(tile, skew));
    end
  endtask

  // read a core-side register just after a reset, allowing ERROR while CORE_IN_RESET settles
  task automatic read_after_reset(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    bit error;
    int waits;
    for (int k = 0; k < 20; k++) begin
      u_ahb.transfer(0, address, 0, value, error, waits);
      if (!error) break;
    end
    env.check(!error && value == expected, $sformatf("%s: %03h reads %08h (error %0d), expected %08h",
                                                     what, address, value, error, expected));
  endtask

  // first job in the first cycle that rmw_ready is high
  task automatic first_job_after_reset(bit [12:0] tile, string what);
    rmw_job job;
    int waited;
    job = queue_random(tile, $urandom_range(0, 8) - 4);
    waited = 0;
    while (rmw_ready !== 1'b1 && waited < READY_AFTER_RESET) begin
      @(negedge clk);
      waited++;
    end
    if (rmw_ready !== 1'b1) env.error($sformatf("rmw_ready not high after %s", what));
    @(negedge clk);
    env.check(job.started(), $sformatf("bench: first job after %s did not start at once", what));
  endtask

  task automatic test_resets();
    bit [12:0] pool[$];
    bit [12:0] kept[$];
    bit [31:0] color;
    u_pipe.reset_noise = 1;
    u_ahb.noise_in_reset = 1;
    color = $urandom();
    start_up(color, 3);
    seed_tiles(kept, 24, 900);
    seed_tiles(pool, 24, 1500);

    // core reset alone in mid-traffic, at the minimum length
    for (int round = 0; round < 3; round++) begin
      note("core reset in mid-traffic");
      traffic(pool, 60);
      cycles($urandom_range(60, 200));
      u_array.abort_request = 1;
      u_array.abort_request_seq = env.next_seq + 6'd30;
      cycles(4);
      core_reset(16);
      u_pipe.running = 1;
      first_job_after_reset(kept[round], "core reset");
      u_ahb.wait_limit = 48;
      read_after_reset(REG_CNT_PROTOCOL, 0, "counters after core reset");
      read_after_reset(REG_CNT_POISON, 0, "counters after core reset");
      u_ahb.wait_limit = 0;
      u_ahb.read_check(REG_CLEAR_COLOR, color, '1, "CLEAR_COLOR kept over a core reset");
      // partial writes to tiles stored before the reset
      foreach (kept[i]) begin
        enables_t enables;
        enables = random_enables();
        enables[$urandom_range(0, 255)] = 0;
        void'(queue_job(kept[i], random_tile(), enables, 0));
      end
      for (int k = 0; k < 4; k++) void'(queue_random(13'(5000 + 10 * round + k), 0));
      wait_idle("after core reset");
      check_counters("core reset");
    end

    // fabric reset alone in mid-traffic
    for (int round = 0; round < 2; round++) begin
      note("fabric reset in mid-traffic");
      traffic(pool, 30);
      cycles($urandom_range(40, 100));
      u_pipe.running = 0;
      env.drop_waiting();
      cycles(10);
      fork
        fabric_reset(6);
        begin
          wait_not_ready(60, "fabric reset");
        end
      join
      // an access in the first cycle after the reset
      u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID in the first cycle after fabric reset");
      u_ahb.read_check(REG_CLEAR_COLOR, 0, '1, "CLEAR_COLOR after fabric reset");
      u_ahb.read_check(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT after fabric reset");
      u_ahb.read_check(REG_STATUS, 0, 32'h2, "TAG_VALID after fabric reset");
      u_ahb.wait_limit = 48;
      read_after_reset(REG_CNT_PROTOCOL, env.cnt_protocol, "counters kept over a fabric reset");
      u_ahb.wait_limit = 0;
      wait_idle("jobs after fabric reset");
      color = $urandom();
      configure(color, 3);
      tag_fill();
      u_pipe.running = 1;
      traffic(pool, 20);
      wait_idle("after fabric reset");
      check_counters("fabric reset");
    end

    // both resets together at their minimum lengths, in either order
    for (int round = 0; round < 4; round++) begin
      int lead;
      note("both resets together");
      traffic(pool, 20);
      cycles($urandom_range(20, 80));
      lead = $urandom_range(0, 12);
      fork
        begin
          if (round % 2) cycles(lead);
          core_reset(16);
        end
        begin
          if (!(round % 2)) cycles(lead);
          fabric_reset(6);
        end
      join
      env.clear_color = 0;
      env.retry_limit = 3;
      hcycles(CONFIG_HCLK + 4);
      color = $urandom();
      configure(color, 3);
      u_pipe.running = 1;
      fork
        tag_fill();
        first_job_after_reset(pool[round], "both resets");
      join
      traffic(pool, 10);
      wait_idle("after both resets");
      check_counters("both resets");
    end

    // a core reset in each cycle of a configuration transfer
    note("core reset in each cycle of a configuration transfer");
    for (int offset = 0; offset < 44; offset++) begin
      rmw_job job;
      color = $urandom();
      u_ahb.write(REG_CLEAR_COLOR, color);
      cycles(offset);
      core_reset(16);
      u_pipe.running = 1;
      env.clear_color = color;
      job = queue_random(13'(6000 + offset), $urandom_range(0, 8) - 4);
      wait_idle("configuration after core reset");
    end
    check_counters("configuration crossings");

    // a fabric reset in each cycle of a configuration transfer
    note("fabric reset in each cycle of a configuration transfer");
    for (int offset = 0; offset < 16; offset++) begin
      color = $urandom();
      u_ahb.write(REG_CLEAR_COLOR, color);
      hcycles(offset);
      fabric_reset(6);
      env.clear_color = 0;
      hcycles(CONFIG_HCLK + 4);
      fork
        tag_fill();
        first_job_after_reset(13'(6100 + offset), "fabric reset");
      join
      wait_idle("configuration after fabric reset");
    end

    // core resets across the counter snapshot, with a count to carry
    note("core reset across the counter snapshot");
    for (int offset = 0; offset < 24; offset++) begin
      abort_at(env.next_seq + 6'd25, env.cycle + 2);
      cycles(offset);
      core_reset(16);
      u_pipe.running = 1;
      wait_ready(READY_AFTER_RESET, "core reset");
      u_ahb.wait_limit = 48;
      read_after_reset(REG_CNT_PROTOCOL, 0, "CNT_PROTOCOL after core reset");
      u_ahb.wait_limit = 0;
    end

    // a fill cut by a core reset
    note("fill cut by a core reset");
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    cycles(100);
    core_reset(16);
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE + READY_AFTER_RESET, "fill cut by a core reset");
    env.fill_tags();
    u_pipe.running = 1;
    traffic(pool, 20);
    wait_idle("after cut fill");
    check_counters("resets");
  endtask

  //--------------------------------------------------------------------------
  // ahb: registers, reset values, RW1C, unlisted offsets, errors in core reset, fill and BIST

  localparam bit [11:0] UNMAPPED[10] = '{12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100,
                                        12'h400, 12'h7F8, 12'h800, 12'hFFC};

  // a second fill may follow the first, so wait for FILL_BUSY to clear before any job
  task automatic wait_fill_done(int limit, string what);
    bit [31:0] value;
    longint start;
    start = env.cycle;
    forever begin
      u_ahb.read(REG_STATUS, value);
      if (!value[ST_FILL_BUSY] && value[ST_TAG_VALID]) break;
      if (env.cycle - start > limit) begin
        env.error($sformatf("FILL_BUSY still set after %s", what));
        break;
      end
    end
    wait_ready(READY_AFTER_RESET, what);
  endtask

  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string what);
    u_ahb.read_check(REG_STATUS, expected, mask, $sformatf("STATUS %s", what));
  endtask

  task automatic bist_run(string what, bit fault = 0);
    int waited;
    note($sformatf("BIST %s", what));
    ready_may_fall();
    bist_checking = 0;
    bist_start = 1;
    cycles(4);
    bist_start = 0;
    cycles(4);
    env.check(bist_done === 1'b0, "bist_done not cleared by a start");
    env.check(bist_fail === 1'b0, "bist_fail not cleared by a start");
    wait_not_ready(40, "BIST start");
    hcycles(6);
    expect_status(32'h10, 32'h32, "while BIST runs");
    // an edge during the run is ignored
    bist_start = 1;
    cycles(4);
    bist_start = 0;
    waited = 8;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > BIST_ALLOWANCE) begin
        env.error("BIST does not finish");
        break;
      end
    end
    note($sformatf("BIST done after %0d cycles, bist_fail %0d", waited, bist_fail));
    env.check(waited > 2000 && waited < 4000, $sformatf("BIST took %0d cycles", waited));
    if (fault) env.check(bist_fail === 1'b1, "BIST misses the faulty memory");
    else env.check(bist_fail === 1'b0, "BIST reports a fault on fault-free memories");
    bist_done_expected = 1;
    bist_fail_expected = fault;
    bist_checking = 1;
    hcycles(6);
    expect_status(fault ? 32'h60 : 32'h20, 32'h72, "after BIST");
    env.check(rmw_ready === 1'b0, "rmw_ready high after BIST without a fill");
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    int waits;
    bit write[$];
    bit [11:0] address[$];
    bit [31:0] wdata[$];
    bit [31:0] rdata_list[$];
    bit [12:0] pool[$];
    rmw_job job;
    int waited;
    bit [31:0] patterns[5] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A55A5A, 32'h12345678, 32'h80000001};

    // reset values, before any configuration
    u_ahb.noise_in_reset = 1;
    rst_n = 0;
    hresetn = 0;
    hcycles(8);
    fork
      drive_core_reset(1);
      begin
        @(posedge hclk);
        #(reset_delay);
        hresetn = 1;
      end
    join
    u_array.checking = 1;
    u_pipe.checking = 1;
    u_ahb.checking = 1;
    bist_checking = 1;
    note("reset values");
    u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID");
    u_ahb.read_check(REG_CLEAR_COLOR, 0, '1, "CLEAR_COLOR reset");
    u_ahb.read_check(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT reset");
    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY reset");
    u_ahb.wait_limit = 48;
    u_ahb.read_check(REG_COMMAND, 0, '1, "COMMAND reads 0");
    u_ahb.read_check(REG_REPLAY, 0, '1, "REPLAY reset");
    u_ahb.read_check(REG_CNT_POISON, 0, '1, "CNT_POISON reset");
    u_ahb.read_check(REG_CNT_ABORT, 0, '1, "CNT_ABORT reset");
    u_ahb.read_check(REG_CNT_REPLAY, 0, '1, "CNT_REPLAY reset");
    u_ahb.read_check(REG_CNT_PROTOCOL, 0, '1, "CNT_PROTOCOL reset");
    u_ahb.wait_limit = 0;
    hcycles(8);
    expect_status(0, '1, "after reset");
    foreach (UNMAPPED[i]) add_transfer(0, UNMAPPED[i]);
    run_transfers();

    // read-write registers
    note("read-write registers");
    foreach (patterns[i]) begin
      bit [31:0] pattern;
      pattern = patterns[i];
      u_ahb.write(REG_CLEAR_COLOR, pattern);
      u_ahb.read_check(REG_CLEAR_COLOR, pattern, '1, "CLEAR_COLOR");
      u_ahb.write(REG_RETRY_LIMIT, ~pattern);
      u_ahb.read_check(REG_RETRY_LIMIT, {28'd0, ~pattern[3:0]}, '1, "RETRY_LIMIT");
    end

    // writes that must not land
    note("read-only and unlisted writes");
    u_ahb.write(REG_CLEAR_COLOR, 32'hC0FFEE11);
    u_ahb.write(REG_RETRY_LIMIT, 32'h6);
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.write(REG_STATUS, 32'hFFFFFFFF);
    u_ahb.write(REG_STICKY, 32'hFFFFFFFF);
    foreach (UNMAPPED[i]) add_transfer(1, UNMAPPED[i], 32'hFFFFFFFF);
    run_transfers();
    u_ahb.write(REG_REPLAY, 32'hFFFFFFFF);
    u_ahb.write(REG_CNT_POISON, 32'hFFFFFFFF);
    u_ahb.write(REG_CNT_ABORT, 32'hFFFFFFFF);
    u_ahb.write(REG_CNT_REPLAY, 32'hFFFFFFFF);
    u_ahb.write(REG_CNT_PROTOCOL, 32'hFFFFFFFF);
    hcycles(MIRROR_HCLK + 8);
    u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID after write");
    u_ahb.read_check(REG_CLEAR_COLOR, 32'hC0FFEE11, '1, "CLEAR_COLOR after other writes");
    u_ahb.read_check(REG_RETRY_LIMIT, 32'h6, '1, "RETRY_LIMIT after other writes");
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after writes");
    u_ahb.write(REG_STICKY, 32'h4);
    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after clearing DECODE_ERROR");
    expect_status(0, '1, "after writes");
    foreach (UNMAPPED[i]) add_transfer(0, UNMAPPED[i]);
    run_transfers();
    u_ahb.write(REG_STICKY, 32'h4);
    env.sticky_decode = 0;
    u_ahb.read_check(REG_REPLAY, 0, '1, "REPLAY after write");
    u_ahb.read_check(REG_CNT_POISON, 0, '1, "CNT_POISON after write");
    u_ahb.read_check(REG_CNT_ABORT, 0, '1, "CNT_ABORT after write");
    u_ahb.read_check(REG_CNT_REPLAY, 0, '1, "CNT_REPLAY after write");
    u_ahb.read_check(REG_CNT_PROTOCOL, 0, '1, "CNT_PROTOCOL after write");

    // byte lanes, sizes, IDLE, BUSY and other slaves' transfers
    note("sizes, IDLE, BUSY and unselected transfers");
    u_ahb.transfer(1, REG_CLEAR_COLOR | 12'h1, 32'h5566_7788, rdata, error, waits, 3'd0);
    u_ahb.transfer(0, REG_CLEAR_COLOR | 12'h2, 0, rdata, error, waits, 3'd1);
    env.check(rdata == 32'h5566_7788 && !error, $sformatf("byte-size access gives %08h", rdata));
    u_ahb.transfer(1, REG_CLEAR_COLOR, 32'h1, rdata, error, waits, 3'd2, 2'd0);
    u_ahb.transfer(1, REG_CLEAR_COLOR, 32'h2, rdata, error, waits, 3'd2, 2'd1);
    u_ahb.transfer(1, REG_CLEAR_COLOR, 32'h3, rdata, error, waits, 3'd2, 2'd2, 1'b0);
    u_ahb.transfer(1, REG_COMMAND, 32'h1, rdata, error, waits, 3'd2, 2'd0);
    u_ahb.transfer(1, REG_COMMAND, 32'h1, rdata, error, waits, 3'd2, 2'd2, 1'b0);
    u_ahb.read_check(REG_CLEAR_COLOR, 32'h5566_7788, '1, "CLEAR_COLOR after IDLE, BUSY and unselected writes");
    hcycles(20);
    expect_status(0, 32'h6, "after IDLE and unselected TAG_FILL");

    // back-to-back transfers
    note("back-to-back transfers");
    write = '{1, 1, 0, 0, 0, 1, 0, 0};
    address = '{REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_ID, REG_CLEAR_COLOR, REG_CLEAR_COLOR, REG_COMMAND};
    wdata = '{32'hDEAD_BEEF, 32'h2, 0, 0, 0, 32'h0BAD_F00D, 0, 0};
    u_ahb.burst(write, address, wdata, rdata_list);
    env.check(rdata_list[2] == 32'hDEAD_BEEF && rdata_list[3] == 32'h2 && rdata_list[4] == ID_VALUE &&
              rdata_list[6] == 32'h0BAD_F00D && rdata_list[7] == 0,
              $sformatf("back-to-back reads %08h %08h %08h %08h %08h", rdata_list[2], rdata_list[3], rdata_list[4],
                        rdata_list[6], rdata_list[7]));

    // TAG_FILL: busy, then valid and ready
    note("tag fill");
    configure($urandom(), 3);
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    expect_status(32'h4, 32'h7, "during the first fill");
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE, "first fill");
    hcycles(6);
    expect_status(32'h3, 32'hFF, "after the fill");
    u_pipe.running = 1;
    seed_tiles(pool, 24, 2200);

    // a fill makes every tile clear again
    note("fill clears stored tiles");
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    wait_not_ready(60, "TAG_FILL");

    // let the fall of rmw_ready cross into hclk before READY is read
    bus_cycles(3);
    expect_status(32'h6, 32'h7, "during a fill");
    wait_fill_done(2 * FILL_CYCLES + FILL_ALLOWANCE, "two fills");
    foreach (pool[i]) void'(queue_random(pool[i], 0));
    wait_idle("after fill");
    u_ahb.read_check(REG_COMMAND, 0, '1, "COMMAND reads 0");

    // core-side registers during a core reset
    note("core-side registers during a core reset");
    u_pipe.running = 0;
    ready_may_fall();
    @(posedge clk);
    #(reset_delay);
    rst_n = 0;
    env.lose_jobs(env.cycle);
    u_pipe.flush();
    u_array.reset_state();
    env.clear_counters();
    hcycles(5);
    expect_status(32'h8, 32'h9, "in core reset");
    u_ahb.expect_error(0, REG_COMMAND);
    u_ahb.expect_error(1, REG_COMMAND, 32'h1);
    u_ahb.expect_error(0, REG_REPLAY);
    u_ahb.expect_error(0, REG_CNT_POISON);
    u_ahb.expect_error(0, REG_CNT_ABORT);
    u_ahb.expect_error(0, REG_CNT_REPLAY);
    u_ahb.expect_error(1, REG_CNT_PROTOCOL, 32'h5);
    u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID in core reset");
    u_ahb.write(REG_CLEAR_COLOR, 32'h3355_7799);
    u_ahb.read_check(REG_CLEAR_COLOR, 32'h3355_7799, '1, "CLEAR_COLOR in core reset");
    drive_core_reset(1);
    env.clear_color = 32'h3355_7799;
    env.next_seq = $urandom();
    wait_ready(READY_AFTER_RESET, "core reset without fill");
    hcycles(6);
    expect_status(32'h3, 32'h0F, "after core reset, no fill from the dropped command");
    u_pipe.running = 1;
    void'(queue_random(13'(2500), 0));
    void'(queue_random(pool[0], 0));
    wait_idle("after core reset");

    // sticky bits and counters from events
    note("sticky bits and counters");
    configure(32'h3355_7799, 0);
    job = queue_poisoned(pool[1], 1, 0, 0, 0);
    abort_at(env.next_seq + 6'd9, env.cycle + 4);
    wait_idle("events");
    job = queue_random(pool[2], 0);
    wait_sent(job);
    abort_at(job.seq, job.last_beat + 2);
    wait_idle("abort event");
    check_counters("events");
    u_ahb.write(REG_STICKY, 32'h0);
    u_ahb.read_check(REG_STICKY, 32'h3, '1, "STICKY after writing 0");
    u_ahb.write(REG_STICKY, 32'h1);
    u_ahb.read_check(REG_STICKY, 32'h2, '1, "STICKY after clearing bit 0");
    u_ahb.write(REG_STICKY, 32'hFFFF_FFFE);
    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY after clearing bit 1");
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    configure(32'h3355_7799, 3);

    // BIST, and jobs after the fill that must follow it
    bist_run("after traffic");
    bist_run("second run");
    bist_checking = 0;
    cycles(4);
    tag_fill();
    bist_done_expected = 1;
    bist_checking = 1;
    foreach (pool[i]) void'(queue_random(pool[i], 1));
    wait_idle("after BIST");

    // start BIST halfway through a fill, which must then run again in full
    note("BIST during a fill");
    ready_may_fall();
    bus_cycles(1);
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    wait_not_ready(60, "TAG_FILL before BIST");
    cycles(FILL_CYCLES / 2);
    bist_checking = 0;
    bist_start = 1;
    cycles(4);
    bist_start = 0;
    hcycles(6);
    expect_status(32'h14, 32'h17, "while BIST runs over a fill");
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_ALLOWANCE) begin
      @(negedge clk);
      waited++;
    end
    env.check(bist_done === 1'b1 && bist_fail === 1'b0, "BIST during a fill does not pass");
    bist_done_expected = 1;
    bist_fail_expected = 0;
    bist_checking = 1;
    waited = 0;
    while (rmw_ready !== 1'b1 && waited < FILL_CYCLES + FILL_ALLOWANCE) begin
      @(negedge clk);
      waited++;
    end
    note($sformatf("rmw_ready %0d cycles after BIST", waited));
    env.check(waited >= FILL_CYCLES - 16, $sformatf("fill cut by BIST not run again: rmw_ready %0d cycles after BIST",
                                                    waited));
    wait_ready(READY_AFTER_RESET, "fill after BIST");
    hcycles(6);
    expect_status(32'h23, 32'h77, "after the fill that BIST cut");
    foreach (pool[i]) void'(queue_random(pool[i], 1));
    wait_idle("after the fill that BIST cut");

    // a core reset clears bist_done, and a level held across it starts nothing
    note("BIST and core reset");
    bist_checking = 0;
    bist_start = 1;
    core_reset(16);
    cycles(2);
    env.check(bist_done === 1'b0, "bist_done kept over a core reset");
    bist_done_expected = 0;
    bist_fail_expected = 0;
    bist_checking = 1;
    wait_ready(READY_AFTER_RESET, "core reset with bist_start high");
    cycles(100);
    bist_start = 0;
    hcycles(6);
    expect_status(32'h03, 32'h73, "after core reset with bist_start held");

    // read a counter in the first cycle after a fabric reset, with a core reset starting as hresetn rises. The
    // read is accepted before CORE_IN_RESET is set and waits for the mirror, which the core in reset cannot
    // refresh, so it must end with ERROR.
    note("read waiting for the mirror when a core reset starts");
    ready_may_fall();
    @(posedge hclk);
    #(reset_delay);
    hresetn = 0;
    repeat (6) @(posedge hclk);
    #(reset_delay);
    hresetn = 1;
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;
    env.clear_color = 0;
    env.retry_limit = 3;
    fork
      core_reset(16);
      begin
        u_ahb.transfer(0, REG_CNT_ABORT, 0, rdata, error, waits);
        note($sformatf("read in the first cycle after the fabric reset: %s after %0d wait states",
                       error ? "ERROR" : "OKAY", waits));
        env.check(error, "read waiting for the mirror gets OKAY although CORE_IN_RESET rose");
      end
    join
    bus_cycles(6);
    tag_fill();
    wait_ready(READY_AFTER_RESET, "both resets");
    u_pipe.running = 1;
    void'(queue_random(pool[3], 1));
    wait_idle("end");
    check_counters("ahb");
  endtask

  //--------------------------------------------------------------------------
  // protocol: dropped beats and other broken rules

  // a job pattern written directly, with its dropped or broken beats
  task automatic raw_job(longint start, int skew, bit [12:0] tile, bit [5:0] seq, bit [5:0] return_seq);
    u_pipe.raw_write(start, tile, seq, random_tile(), '1);
    u_pipe.raw_return(start + skew, return_seq, noise_line());
  endtask

  task automatic broken(string what);
    bit [31:0] value;
    cycles(300);
    env.check(rmw_ready === 1'b1, $sformatf("rmw_ready low after %s", what));
    hcycles(MIRROR_HCLK + 8);
    u_ahb.read(REG_CNT_PROTOCOL, value);
    env.check(value >= 1, $sformatf("CNT_PROTOCOL not counted for %s", what));
    u_ahb.read(REG_STICKY, value);
    env.check(value[1], $sformatf("PROTOCOL_ERROR not set for %s", what));
    note($sformatf("%s: CNT_PROTOCOL %0d", what, value));
    env.sticky_protocol = 1;
    recover();
    u_pipe.running = 1;
    void'(queue_random(13'(7500 + $urandom_range(0, 99)), 0));
    wait_idle($sformatf("after %s", what));
  endtask

  task automatic test_protocol();
    bit [12:0] pool[$];
    rmw_job fault;
    int tile;
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 3300);

    // beats while a fill runs are dropped, one count per cycle
    note("beats during a fill");
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    wait_not_ready(60, "TAG_FILL");
    for (int skew = -4; skew <= 4; skew += 2) begin
      raw_job(env.cycle + 8, skew, 13'(100), env.next_seq, env.next_seq);
      env.protocol_error(4 + (skew < 0 ? -skew : skew));
      cycles(16);
    end
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE, "fill");
    u_pipe.running = 1;
    for (int k = 0; k < 8; k++) void'(queue_random(13'(200 + k), 0));
    wait_idle("after dropped beats");
    check_counters("dropped beats");

    // beats after a fabric reset, before the next fill
    note("beats after a fabric reset");
    u_pipe.running = 0;
    fabric_reset(6);
    wait_not_ready(60, "fabric reset");
    cycles(20);
    raw_job(env.cycle + 2, 0, 13'(300), env.next_seq, env.next_seq);
    env.protocol_error(4);
    u_pipe.raw_write(env.cycle + 30, 13'(301), env.next_seq, noise_line(), '1, 1);
    env.protocol_error(1);
    cycles(60);
    env.clear_color = 0;
    configure($urandom(), 3);
    tag_fill();
    u_pipe.running = 1;
    for (int k = 0; k < 8; k++) void'(queue_random(13'(300 + k), 0));
    wait_idle("after fabric reset");
    check_counters("beats without ready");

    // beats in core reset are not counted
    note("beats in core reset");
    u_pipe.reset_noise = 1;
    core_reset(40);
    u_pipe.reset_noise = 0;
    u_pipe.running = 1;
    wait_ready(READY_AFTER_RESET, "core reset");
    for (int k = 0; k < 8; k++) void'(queue_random(pool[k], 0));
    wait_idle("after core reset");
    check_counters("beats in core reset");

    // unrequested re-sent returns, one count each
    note("unrequested re-sent returns");
    for (int k = 0; k < 3; k++) begin
      u_pipe.raw_return(env.cycle + 4, env.order[env.order.size() - 1 - k].seq, noise_line());
      env.protocol_error();
      cycles(20);
    end
    for (int k = 0; k < 8; k++) void'(queue_random(pool[k], 0));
    wait_idle("after unrequested returns");
    check_counters("unrequested returns");

    // other broken rules: counted, no hang, recovered by a core reset
    note("skew of 6");
    raw_job(env.cycle + 4, 6, 13'(400), env.next_seq, env.next_seq);
    relax("skew of 6");
    broken("skew of 6");

    note("two writes waiting for their returns");
    raw_job(env.cycle + 4, 6, 13'(407), env.next_seq, env.next_seq);
    raw_job(env.cycle + 8, 6, 13'(408), env.next_seq + 6'd1, env.next_seq + 6'd1);
    relax("two writes waiting for their returns");
    broken("two writes waiting for their returns");

    note("returns 9 cycles ahead of their writes");
    raw_job(env.cycle + 13, -9, 13'(409), env.next_seq, env.next_seq);
    raw_job(env.cycle + 17, -9, 13'(410), env.next_seq + 6'd1, env.next_seq + 6'd1);
    relax("returns 9 cycles ahead of their writes");
    broken("returns 9 cycles ahead of their writes");

    note("starts 2 cycles apart");
    raw_job(env.cycle + 4, 0, 13'(401), env.next_seq, env.next_seq);
    raw_job(env.cycle + 6, 0, 13'(402), env.next_seq + 6'd1, env.next_seq + 6'd1);
    relax("starts 2 cycles apart");
    broken("starts 2 cycles apart");

    note("sequence skipped");
    void'(queue_random(13'(403), 0));
    wait_idle("before skip");
    raw_job(env.cycle + 4, 0, 13'(404), env.next_seq + 6'd2, env.next_seq + 6'd2);
    relax("sequence skipped");
    broken("sequence skipped");

    note("return sequence differs");
    raw_job(env.cycle + 4, 1, 13'(405), env.next_seq, env.next_seq + 6'd5);
    relax("return sequence differs");
    broken("return sequence differs");

    note("gap inside a job");
    u_pipe.raw_write(env.cycle + 4, 13'(406), env.next_seq, noise_line(), '1, 2);
    u_pipe.raw_write(env.cycle + 7, 13'(406), env.next_seq, noise_line(), '1, 2);
    u_pipe.raw_return(env.cycle + 4, env.next_seq, noise_line());
    relax("gap inside a job");
    broken("gap inside a job");

    note("window of 33 jobs");
    u_pipe.hold_resends = 1;
    tile = quiet_tile(pool);
    fault = queue_poisoned(tile, 1);
    for (int k = 0; k < 36; k++) void'(queue_random(13'(500 + k), 0));
    while (env.waiting.size() > 5) @(negedge clk);
    cycles(40);
    u_pipe.ignore_window = 1;
    relax("window of 33 jobs");
    cycles(60);
    u_pipe.ignore_window = 0;
    u_pipe.hold_resends = 0;
    broken("window of 33 jobs");
    check_counters("protocol");
  endtask

  //--------------------------------------------------------------------------
  // random: every feature at once, from a seed

  task automatic test_random();
    bit [12:0] pool[$];
    bit [31:0] color;
    int limit;
    int phases;
    color = $urandom();
    limit = $urandom_range(0, 4);
    start_up(color, limit);
    seed_tiles(pool, 48, 4000 + 8 * seed);
    phases = 12;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      int kind;
      int jobs;
      kind = $urandom_range(0, 9);
      jobs = $urandom_range(40, 160);
      note($sformatf("phase %0d kind %0d with %0d jobs", phase, kind, jobs));
      fork
        begin
          for (int k = 0; k < jobs; k++) begin
            int pick;
            int tile;
            int skew;
            int gap;
            pick = $urandom_range(0, 99);
            skew = (kind < 3) ? 2 : $urandom_range(0, 8) - 4;
            gap = (kind < 3 || $urandom_range(0, 2) > 0) ? 0 : $urandom_range(4, 30);
            tile = pool[$urandom_range(0, pool.size() - 1)];
            if (pick < 8 && kind != 9) begin
              tile = quiet_tile(pool);
              if (tile >= 0) void'(queue_poisoned(13'(tile), $urandom_range(1, limit + 1), $urandom_range(0, 1), skew, gap));
            end else if (pick < 20) begin
              void'(queue_random(13'(tile ^ 13'h1000), skew, gap));
            end else begin
              void'(queue_random(13'(tile), skew, gap));
            end
            while (env.waiting.size() > 6) @(negedge clk);
          end
        end
        begin
          if (kind == 4 || kind == 5) random_aborts($urandom_range(3, 12), 60);
          if (kind == 6) begin
            cycles($urandom_range(50, 300));
            core_reset($urandom_range(16, 24));
            u_pipe.running = 1;
          end
        end
      join
      wait_idle($sformatf("phase %0d", phase));
      if (kind == 7 && !env.order[env.order.size() - 1].lost) begin
        u_pipe.raw_return(env.cycle + 4, env.order[env.order.size() - 1].seq, noise_line());
        env.protocol_error();
        cycles(20);
      end
      if (kind == 8) begin
        color = $urandom();
        limit = $urandom_range(0, 4);
        configure(color, limit);
      end
      if (kind == 9) begin
        fabric_reset($urandom_range(6, 9));
        wait_not_ready(60, "fabric reset");
        color = $urandom();
        limit = $urandom_range(0, 4);
        env.clear_color = 0;
        env.retry_limit = 3;
        hcycles(CONFIG_HCLK + 4);
        configure(color, limit);
        tag_fill();
        pool.delete();
        seed_tiles(pool, 48, 4000 + 8 * seed + phase);
      end
      check_counters($sformatf("phase %0d", phase));
    end
  endtask

  //--------------------------------------------------------------------------
  // bist_fault: BIST over a macro model with a stuck read bit

  // The macro models take the fault from +stuck_macro, +stuck_bit and
  // +stuck_value. Without them every memory is clean and this run fails.
  task automatic test_bist_fault();
    string macro;
    macro = "no macro";
    void'($value$plusargs("stuck_macro=%s", macro));
    start_up(0, 3);
    note($sformatf("stuck read bit in %s", macro));

    // a failing run, and a second start after done that runs again
    bist_run("with a stuck bit", 1);
    bist_run("second run", 1);

    // the result stays over a fill and clears with a core reset
    tag_fill();
    wait_ready(READY_AFTER_RESET, "fill after BIST");
    hcycles(6);
    expect_status(32'h63, 32'h7F, "after fill");
    note("core reset clears the result");
    bist_checking = 0;
    core_reset(16);
    cycles(2);
    env.check(bist_done === 1'b0, "bist_done kept over a core reset");
    env.check(bist_fail === 1'b0, "bist_fail kept over a core reset");
    bist_done_expected = 0;
    bist_fail_expected = 0;
    bist_checking = 1;
    wait_ready(READY_AFTER_RESET, "core reset after BIST");
    hcycles(6);
    expect_status(32'h03, 32'h7F, "after core reset");
    check_counters("bist_fault");
  endtask

  //--------------------------------------------------------------------------
  // counter clear: CNT_CLEAR and CLEAR_BUSY next to events, commands, resets and BIST

  localparam bit [31:0] CNT_CLEAR = 32'h2;
  localparam int CLEAR_HCLK = 40;
  localparam int CLEAR_REPEAT_HCLK = 80;
  localparam int CLEAR_AFTER_RESET_HCLK = 88;
  localparam int CROSSING_HCLK = 4;
  localparam int EVENT_MARGIN = 8;

  // ignored aborts, one in every cycle while abort_noise is set, and one accepted abort aimed at a cycle
  bit abort_noise = 0;
  longint aim_abort_cycle = -1;

  function automatic rmw_job newest_sent(longint u);
    for (int i = env.order.size() - 1; i >= env.retired && i >= 0; i--) begin
      rmw_job job;
      job = env.order[i];
      if (job.lost || job.dropped || !job.sent_done) continue;
      if (job.last_beat + RETIRE_CYCLES >= u + 1) return job;
      break;
    end
    return null;
  endfunction

  always @(negedge clk) begin
    if (rst_n && !u_array.abort_request && (abort_noise || aim_abort_cycle == env.cycle + 1)) begin
      rmw_job target;
      target = null;
      if (aim_abort_cycle == env.cycle + 1) begin
        target = newest_sent(env.cycle + 1);
        aim_abort_cycle = -1;
      end
      u_array.abort_request = 1;
      u_array.abort_request_seq = none(target) ? env.next_seq + 6'd16 : target.seq;
    end
  end

  task automatic noise_aborts(int count);
    u_array.quiet_ignored = 1;
    abort_noise = 1;
    cycles(count);
    abort_noise = 0;
    cycles(4);
  endtask

  // cycles of a list before, during and after the span in which a clear may act
  function automatic void split_events(longint events[$], longint first, longint last,
                                       output int early, output int middle, output int late);
    early = 0;
    middle = 0;
    late = 0;
    foreach (events[i]) begin
      if (events[i] < first) early++;
      else if (events[i] <= last) middle++;
      else late++;
    end
  endfunction

  function automatic int count_span(longint events[$], longint first, longint last);
    int count;
    count = 0;
    foreach (events[i]) if (events[i] >= first && events[i] <= last) count++;
    return count;
  endfunction

  // transfer lists for the pipelined bus
  bit plan_write[$];
  bit [11:0] plan_address[$];
  bit [31:0] plan_data[$];
  bit [11:0] plan_after[$];
  bit [31:0] got_data[$];
  bit [11:0] got_address[$];
  longint got_cycle[$];

  // held transfers and their replies
  bus_request bus_plan[$];
  bus_request bus_sent[$];
  bus_reply bus_got[$];

  function automatic void plan_clear();
    plan_write.delete();
    plan_address.delete();
    plan_data.delete();
    plan_after.delete();
  endfunction

  function automatic void plan(bit write, bit [11:0] address, bit [31:0] data = 0);
    plan_write.push_back(write);
    plan_address.push_back(address);
    plan_data.push_back(data);
  endfunction

  function automatic void plan_counters();
    plan_after.push_back(REG_CNT_POISON);
    plan_after.push_back(REG_CNT_ABORT);
    plan_after.push_back(REG_CNT_REPLAY);
    plan_after.push_back(REG_CNT_PROTOCOL);
  endfunction

  // run the plan, then poll STATUS until CLEAR_BUSY reads 0 (stop = 1) or not at all
  task automatic run_plan(bit stop, int limit);
    u_ahb.pipeline(plan_write, plan_address, plan_data, stop ? ST_CLEAR_BUSY : -1, limit, plan_after,
                   got_data, got_address, got_cycle);
  endtask

  function automatic int last_write_index();
    for (int i = got_address.size() - 1; i >= 0; i--) if (got_address[i] == REG_COMMAND) return i;
    return -1;
  endfunction

  // CLEAR_BUSY set in the first STATUS read after each write from index first on, and until it falls, other
  // bits as expected; gives the index of the first STATUS read with CLEAR_BUSY low after the last write, or -1
  function automatic int busy_fall(int first, bit [31:0] expected, bit [31:0] mask, string what);
    int fall;
    int written;
    bit armed;
    fall = -1;
    written = first;
    armed = 1;
    for (int i = first + 1; i < got_data.size(); i++) begin
      if (got_address[i] == REG_COMMAND) begin
        written = i;
        armed = 1;
        continue;
      end
      if (got_address[i] != REG_STATUS) continue;
      env.check((got_data[i] & mask & ~32'h80) == (expected & mask & ~32'h80),
                $sformatf("%s: STATUS %08h %0d hclk after the write, expected %08h (mask %08h)", what,
                          got_data[i], i - written, expected, mask & ~32'h80));
      if (armed) begin
        env.check(got_data[i][ST_CLEAR_BUSY], $sformatf("%s: CLEAR_BUSY not set in the read after the write", what));
        armed = 0;
        fall = -1;
      end else if (fall >= 0) begin
        env.check(!got_data[i][ST_CLEAR_BUSY], $sformatf("%s: CLEAR_BUSY set again %0d hclk after the write", what, i - written));
      end else if (!got_data[i][ST_CLEAR_BUSY]) begin
        fall = i;
      end
    end
    return fall;
  endfunction

  // counters read right after the fall, with no event since the write
  function automatic void zero_at_fall(int fall, string what);
    for (int i = fall + 1; i < got_data.size() && fall > 0; i++) begin
      if (got_address[i] < REG_CNT_POISON) continue;
      env.check(got_data[i] == 0, $sformatf("%s: counter %03h reads %0d when CLEAR_BUSY falls", what, got_address[i], got_data[i]));
    end
  endfunction

  // CNT_PROTOCOL read right after the fall and its cycle
  longint fall_protocol;
  longint fall_protocol_cycle;

  // what the clear left: no more than the events since the span began, no less than the value at the fall and
  // every event after that read
  function automatic void protocol_bounds(longint events[$], longint first, longint last);
    int early;
    int middle;
    int late;
    longint least;
    split_events(events, first, last, early, middle, late);
    least = late;
    if (fall_protocol >= 0) begin
      longint since;
      since = fall_protocol + count_span(events, fall_protocol_cycle + 1, env.cycle + 1000000);
      if (since > least) least = since;
    end
    env.cnt_protocol = least;
    env.protocol_extra = late + middle - least;
    if (env.protocol_extra < 0) env.protocol_extra = 0;
    note($sformatf("ignored aborts: %0d before the clear, %0d while it runs, %0d after; CNT_PROTOCOL %0d when it falls",
                   early, middle, late, fall_protocol));
  endfunction

  // values read right after the fall: the mirror holds no count from before the clear
  task automatic check_at_fall(int fall, longint first, longint protocol_events[$], int poison_max, int abort_max,
                               int replay_max, string what);
    fall_protocol = -1;
    for (int i = fall + 1; i < got_data.size() && fall > 0; i++) begin
      int most;
      if (got_address[i] == REG_CNT_PROTOCOL) begin
        fall_protocol = got_data[i];
        fall_protocol_cycle = got_cycle[i];
      end
      case (got_address[i])
        REG_CNT_POISON: most = poison_max;
        REG_CNT_ABORT: most = abort_max;
        REG_CNT_REPLAY: most = replay_max;
        REG_CNT_PROTOCOL: most = count_span(protocol_events, first, got_cycle[i]);
        default: continue;
      endcase
      env.check(got_data[i] <= most, $sformatf("%s: counter %03h reads %0d when CLEAR_BUSY falls, at most %0d",
                                               what, got_address[i], got_data[i], most));
    end
  endtask

  function automatic real clk_to_hclk(longint clocks);
    return real'(clocks) * period_ns / hclk_period_ns;
  endfunction

  // one CNT_CLEAR with STATUS polled in every hclk cycle
  task automatic clear_once(string what, bit [31:0] expected, bit [31:0] mask, output int fall,
                            input bit [31:0] command = CNT_CLEAR);
    plan_clear();
    plan(1, REG_COMMAND, command);
    plan_counters();
    run_plan(1, CLEAR_HCLK + 24);
    fall = busy_fall(0, expected, mask, what);
    env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("%s: CLEAR_BUSY falls %0d hclk after the write, bound %0d",
                                                       what, fall, CLEAR_HCLK));
    note($sformatf("%s: CLEAR_BUSY falls %0d hclk after the write", what, fall));
    env.clear_counters();
  endtask

  task automatic bus_cycles(int count);
    repeat (count) u_ahb.next_cycle();
  endtask

  // expected counters read without waiting
  task automatic expect_counters(string what, bit [31:0] poison, bit [31:0] abort, bit [31:0] replay,
                                 bit [31:0] protocol);
    u_ahb.read_check(REG_CNT_POISON, poison, '1, $sformatf("CNT_POISON %s", what));
    u_ahb.read_check(REG_CNT_ABORT, abort, '1, $sformatf("CNT_ABORT %s", what));
    u_ahb.read_check(REG_CNT_REPLAY, replay, '1, $sformatf("CNT_REPLAY %s", what));
    u_ahb.read_check(REG_CNT_PROTOCOL, protocol, '1, $sformatf("CNT_PROTOCOL %s", what));
  endtask

  // events of every kind at known counts
  task automatic clear_events(bit [12:0] pool[$], bit with_limit);
    int tile;
    bit [12:0] quiet[$];
    rmw_job job;

    // give each poisoned job a tile of its own. A tile queued in this cycle still counts as quiet, and a second
    // job there would forward from the first and ignore its poisoned return.
    quiet = pool;
    for (int k = 0; k < 2 + with_limit; k++) begin
      tile = quiet_tile(quiet);
      if (tile < 0) continue;
      if (k < 2) void'(queue_poisoned(13'(tile), 1, 1, 0, 6));
      else void'(queue_poisoned(13'(tile), env.retry_limit + 1, 0, 0, 6));
      quiet = quiet.find(entry) with (entry != 13'(tile));
    end
    traffic(pool, 6, 0);
    for (int k = 0; k < 2; k++) begin
      job = queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, 0, 8);
      wait_sent(job);
      abort_at(job.seq, job.last_beat + 2 + k);
    end
    for (int k = 0; k < 3; k++) abort_at(env.next_seq + 6'd16, env.cycle + 2);
    wait_idle("events");
  endtask

  //--------------------------------------------------------------------------
  // clear_id: ID of revision 3, CLEAR_BUSY from reset, COMMAND decoding

  task automatic test_clear_id();
    int fall;
    bit [11:0] others[6] = '{REG_ID, REG_STATUS, REG_STICKY, REG_REPLAY, REG_CNT_POISON, REG_CNT_PROTOCOL};
    bit [11:0] unlisted[4] = '{12'h01C, 12'h40C, 12'h80C, 12'hC0C};
    start_up($urandom(), 3);
    note("ID and STATUS");
    u_ahb.read_check(REG_ID, 32'h524D5703, '1, "ID of revision 3");
    u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID");
    expect_status(32'h03, '1, "after start-up");
    u_ahb.read_check(REG_COMMAND, 0, '1, "COMMAND reads 0");

    // COMMAND without bit 1 starts no clear, and bit 1 alone starts no fill
    note("COMMAND decoding");
    for (int i = 0; i < 3; i++) begin
      bit [31:0] values[3] = '{32'h0, 32'h4, 32'hFFFF_FFFC};
      plan_clear();
      plan(1, REG_COMMAND, values[i]);
      for (int k = 0; k < 8; k++) plan(0, REG_STATUS);
      run_plan(0, 0);
      for (int k = 1; k < got_data.size(); k++)
        env.check(got_data[k] == 32'h03, $sformatf("STATUS %08h after COMMAND %08h, expected 00000003", got_data[k], values[i]));
    end

    // bit 1 written to any other address starts no clear
    note("bit 1 written to other addresses");
    plan_clear();
    plan(1, REG_CLEAR_COLOR, env.clear_color | 32'h2);
    plan(0, REG_STATUS);
    plan(1, REG_RETRY_LIMIT, 32'h2);
    plan(0, REG_STATUS);
    foreach (others[i]) begin
      plan(1, others[i], 32'hFFFF_FFFE);
      plan(0, REG_STATUS);
    end
    for (int k = 0; k < 8; k++) plan(0, REG_STATUS);
    run_plan(0, 0);
    foreach (got_data[i])
      if (got_address[i] == REG_STATUS && !(i < plan_write.size() && plan_write[i]))
        env.check(got_data[i] == 32'h03, $sformatf("STATUS %08h after a write of %03h, expected 00000003", got_data[i],
                                                   got_address[i - 1]));

    // and to unlisted offsets, which answer with ERROR
    foreach (unlisted[i]) begin
      add_transfer(1, unlisted[i], 32'hFFFF_FFFE);
      add_transfer(0, REG_STATUS);
    end
    for (int k = 0; k < 8; k++) add_transfer(0, REG_STATUS);
    run_transfers();
    foreach (bus_sent[i])
      if (bus_sent[i].address == REG_STATUS)
        env.check(bus_got[i].rdata == 32'h03, $sformatf("STATUS %08h after a write of %03h, expected 00000003",
                                                        bus_got[i].rdata, bus_sent[i > 0 ? i - 1 : 0].address));
    u_ahb.write(REG_CLEAR_COLOR, env.clear_color);
    u_ahb.write(REG_RETRY_LIMIT, 3);

    clear_once("clear alone", 32'h03, '1, fall);
    clear_once("clear with the other bits set", 32'h03, '1, fall, 32'hFFFF_FFFE);
    expect_counters("after clears with no events", 0, 0, 0, 0);
    u_ahb.read_check(REG_COMMAND, 0, '1, "COMMAND reads 0 after a clear");
    check_counters("clear_id");
  endtask

  //--------------------------------------------------------------------------
  // clear_traffic: a clear among jobs and events of every kind

  // one clear during a run of ignored aborts, with a poisoned return and an accepted abort aimed into it
  longint clear_write_cycle;
  longint clear_fall_cycle;
  longint aimed_abort_at;

  task automatic clear_among_events(bit [12:0] pool[$], int estimate, int round, output rmw_job poisoned);
    int fall;
    int tile;
    longint target;
    u_array.quiet_ignored = 1;
    abort_noise = 1;
    cycles(130);

    // aim both events into the span that the clear is expected to take
    target = env.cycle + 4 + estimate * (round + 1) / 5;
    aim_abort_cycle = env.cycle + 4 + estimate * (4 - round) / 5;
    tile = quiet_tile(pool);
    poisoned = null;
    if (tile >= 0) begin
      poisoned = queue_poisoned(13'(tile), 1, 1, 0, 0);
      poisoned.not_before = target - 1;
    end

    u_ahb.next_cycle();
    plan_clear();
    plan(1, REG_COMMAND, CNT_CLEAR);
    plan_counters();
    run_plan(1, CLEAR_HCLK + 24);
    fall = busy_fall(0, 32'h03, '1, "clear in mid-traffic");
    env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("clear in mid-traffic: CLEAR_BUSY falls %0d hclk after the write, bound %0d",
                                                       fall, CLEAR_HCLK));
    clear_write_cycle = got_cycle[0];
    clear_fall_cycle = (fall > 0) ? got_cycle[fall] : env.cycle;
    check_at_fall(fall, clear_write_cycle - EVENT_MARGIN, u_array.ignored_at, 1, 1, 6, "clear in mid-traffic");
    note($sformatf("clear in mid-traffic: written in cycle %0d, CLEAR_BUSY falls %0d hclk after",
                   clear_write_cycle, fall));
    cycles(30);
    abort_noise = 0;
    cycles(4);
  endtask

  task automatic test_clear_traffic();
    bit [12:0] pool[$];
    rmw_job poisoned;
    rmw_job fault;
    int fall;
    int estimate;
    int tile;
    longint s_poison;
    longint s_abort;
    longint s_replay_max;
    longint s_protocol;
    longint faults[$];
    bit [31:0] value;
    start_up($urandom(), 1);
    seed_tiles(pool, 40, 5200);

    note("clear with no events");
    clear_once("first clear", 32'h03, '1, fall);
    estimate = int'(real'(fall) * hclk_period_ns / period_ns);

    note("events before the clear");
    clear_events(pool, 1);
    check_counters("before the clear");
    env.check(env.cnt_poison >= 2 && env.cnt_abort >= 2 && env.replay_min >= 2 && env.cnt_protocol >= 2 &&
              env.sticky_limit && env.sticky_protocol, "bench: too few events before the clear");
    configure(env.clear_color, 3);

    for (int round = 0; round < 4; round++) begin
      int early;
      int middle;
      int late;
      note($sformatf("clear in mid-traffic, round %0d", round));
      u_array.ignored_at.delete();
      u_array.accepted_at.delete();
      s_poison = env.cnt_poison;
      s_abort = env.cnt_abort;
      s_replay_max = env.replay_max;
      s_protocol = env.cnt_protocol;
      fork
        begin
          for (int k = 0; k < 90; k++) begin
            void'(queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, $urandom_range(0, 8) - 4));
            while (env.waiting.size() > 6) @(negedge clk);
          end
        end
        clear_among_events(pool, estimate, round, poisoned);
      join
      wait_idle("clear in mid-traffic");

      // counts that the clear leaves: none from before the span, either way during it
      env.check(env.cnt_protocol - s_protocol == u_array.ignored_at.size(), "bench: protocol errors besides the ignored aborts");
      protocol_bounds(u_array.ignored_at, clear_write_cycle - EVENT_MARGIN, clear_fall_cycle);
      faults.delete();
      if (!none(poisoned) && poisoned.fault_cycle >= 0) faults.push_back(poisoned.fault_cycle);
      env.check(env.cnt_poison - s_poison == faults.size(), "bench: poisoned returns besides the aimed one");
      split_events(faults, clear_write_cycle - EVENT_MARGIN, clear_fall_cycle, early, middle, late);
      env.cnt_poison = late;
      env.poison_extra = middle;
      split_events(u_array.accepted_at, clear_write_cycle - EVENT_MARGIN, clear_fall_cycle, early, middle, late);
      env.check(env.cnt_abort - s_abort == u_array.accepted_at.size(), "bench: accepted aborts besides the aimed one");
      env.cnt_abort = late;
      env.abort_extra = middle;
      note($sformatf("poisoned return in cycle %0d, accepted aborts %0d before, %0d while and %0d after the clear",
                     faults.size() ? faults[0] : -1, early, middle, late));
      env.replay_min = 0;
      env.replay_max = env.replay_max - s_replay_max;

      // events after the clear count exactly
      clear_events(pool, 0);
      check_counters($sformatf("after clear round %0d", round));
      env.poison_extra = 0;
      env.abort_extra = 0;
    end

    // REPLAY and STICKY are kept
    note("clear with a fault pending");
    u_pipe.hold_resends = 1;
    tile = quiet_tile(pool);
    fault = queue_poisoned(13'(tile), 1);
    for (int k = 0; k < 6; k++) void'(queue_random(13'(7200 + k), 0));
    wait_rereads(fault);
    cycles(150);
    check_replay(1, fault.seq, 2'd1, "fault pending before the clear");
    u_ahb.read_check(REG_STICKY, 32'h3, '1, "STICKY before the clear");
    clear_once("clear with a fault pending", 32'h03, '1, fall);
    check_replay(1, fault.seq, 2'd1, "fault pending after the clear");
    u_ahb.read_check(REG_STICKY, 32'h3, '1, "STICKY after the clear");
    u_ahb.read(REG_CNT_POISON, value);
    env.check(value == 0, $sformatf("CNT_POISON %0d after a clear with a fault pending", value));
    env.cnt_poison = 0;
    env.cnt_abort = 0;
    env.cnt_protocol = 0;
    env.protocol_extra = 0;
    env.replay_min = 1;
    env.replay_max = 1;
    u_pipe.hold_resends = 0;
    wait_idle("fault after the clear");
    check_counters("clear_traffic");
  endtask

  //--------------------------------------------------------------------------
  // clear_repeat: a second clear while one is outstanding, and writes in a row

  // ignored aborts around a plan with several clears; the last write bounds the counts
  task automatic repeated_clears(string what);
    int fall;
    int first;
    int last;
    int early;
    int middle;
    int late;
    longint span_first;
    u_array.ignored_at.delete();
    env.clear_counters();
    u_array.quiet_ignored = 1;
    abort_noise = 1;
    cycles(40);
    u_ahb.next_cycle();
    plan_counters();
    run_plan(1, CLEAR_REPEAT_HCLK + 24);
    first = 0;
    last = last_write_index();
    fall = busy_fall(first, 32'h03, '1, what);
    env.check(fall > last && fall <= CLEAR_REPEAT_HCLK,
              $sformatf("%s: CLEAR_BUSY falls %0d hclk after the first write and %0d after the last, bound %0d",
                        what, fall, fall - last, CLEAR_REPEAT_HCLK));
    span_first = got_cycle[last] - EVENT_MARGIN;
    fall_protocol = -1;
    if (fall > 0) begin
      check_at_fall(fall, span_first, u_array.ignored_at, 0, 0, 0, what);
      clear_fall_cycle = got_cycle[fall];
    end else begin
      clear_fall_cycle = env.cycle;
    end
    cycles(24);
    abort_noise = 0;
    cycles(4);
    protocol_bounds(u_array.ignored_at, span_first, clear_fall_cycle);
    bus_cycles(MIRROR_HCLK + 8);
    begin
      bit [31:0] value;
      u_ahb.read(REG_CNT_PROTOCOL, value);
      env.check(value >= env.cnt_protocol && value <= env.cnt_protocol + env.protocol_extra,
                $sformatf("%s: CNT_PROTOCOL %0d, expected %0d to %0d", what, value, env.cnt_protocol,
                          env.cnt_protocol + env.protocol_extra));
    end
    note($sformatf("%s: CLEAR_BUSY falls %0d hclk after the first write, %0d after the last", what, fall, fall - last));
  endtask

  task automatic test_clear_repeat();
    int fall;
    int reference;
    start_up($urandom(), 3);
    clear_once("reference clear", 32'h03, '1, reference);

    note("second write in every cycle of a clear");
    for (int second = 1; second <= reference; second++) begin
      plan_clear();
      plan(1, REG_COMMAND, CNT_CLEAR);
      for (int k = 1; k < second; k++) plan(0, REG_STATUS);
      plan(1, REG_COMMAND, CNT_CLEAR);
      repeated_clears($sformatf("second write %0d hclk after the first", second));
    end

    note("writes in a row");
    plan_clear();
    for (int k = 0; k < 4; k++) plan(1, REG_COMMAND, CNT_CLEAR);
    repeated_clears("four writes back to back");
    plan_clear();
    for (int k = 0; k < 4; k++) begin
      plan(1, REG_COMMAND, CNT_CLEAR);
      plan(0, REG_STATUS);
    end
    repeated_clears("four writes with reads between");
    plan_clear();
    plan(1, REG_COMMAND, CNT_CLEAR);
    for (int k = 0; k < reference / 2; k++) plan(0, REG_STATUS);
    for (int k = 0; k < 3; k++) plan(1, REG_COMMAND, CNT_CLEAR);
    for (int k = 0; k < 4; k++) plan(0, REG_STATUS);
    plan(1, REG_COMMAND, CNT_CLEAR);
    repeated_clears("writes during the first clear");

    // a clear afterwards acts alone
    env.clear_counters();
    clear_once("single clear after the repeats", 32'h03, '1, fall);
    check_counters("clear_repeat");
  endtask

  //--------------------------------------------------------------------------
  // clear_fill: CNT_CLEAR with TAG_FILL, in one write and during a fill

  task automatic test_clear_fill();
    bit [12:0] pool[$];
    int fall;
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 5600);
    clear_events(pool, 0);
    check_counters("before the clear with a fill");

    // both bits in one write
    note("CNT_CLEAR and TAG_FILL in one write");
    ready_may_fall();
    u_pipe.running = 0;
    plan_clear();
    plan(1, REG_COMMAND, 32'h3);
    plan_counters();
    run_plan(1, CLEAR_HCLK + 24);
    env.fill_tags();
    fall = busy_fall(0, 32'h04, 32'hFFFF_FF7C, "clear with a fill");
    env.check(got_data.size() > 1 && got_data[1][ST_FILL_BUSY], "FILL_BUSY not set in the read after COMMAND 3");
    env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("clear with a fill: CLEAR_BUSY falls %0d hclk after the write", fall));
    zero_at_fall(fall, "clear with a fill");
    env.clear_counters();

    // beats dropped during the fill count after the clear
    wait_not_ready(60, "TAG_FILL");
    env.check(rmw_ready === 1'b0, "rmw_ready high while the fill runs");
    raw_job(env.cycle + 4, 2, 13'(5700), env.next_seq, env.next_seq);
    env.protocol_error(6);
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE, "fill with a clear");
    bus_cycles(6);
    expect_status(32'h03, '1, "after the fill with a clear");
    u_pipe.running = 1;
    seed_tiles(pool, 8, 5800);
    clear_events(pool, 0);
    check_counters("after the clear with a fill");

    // a clear written while a fill runs, events on both sides of it
    note("CNT_CLEAR during a fill");
    u_pipe.running = 0;
    ready_may_fall();
    u_ahb.write(REG_COMMAND, 32'h1);
    env.fill_tags();
    wait_not_ready(60, "TAG_FILL");
    raw_job(env.cycle + 2, 0, 13'(5701), env.next_seq, env.next_seq);
    cycles(12);
    u_ahb.next_cycle();
    clear_once("clear during a fill", 32'h04, 32'hFFFF_FF7C, fall);
    zero_at_fall(fall, "clear during a fill");
    env.clear_counters();
    if (rmw_ready === 1'b0) begin
      raw_job(env.cycle + 2, 0, 13'(5702), env.next_seq, env.next_seq);
      env.protocol_error(4);
    end
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE, "fill with a after clear");
    bus_cycles(6);
    expect_status(32'h03, '1, "after the fill with a after clear");

    // a clear and a fill in two writes back to back
    note("CNT_CLEAR then TAG_FILL");
    ready_may_fall();
    plan_clear();
    plan(1, REG_COMMAND, CNT_CLEAR);
    plan(1, REG_COMMAND, 32'h1);
    run_plan(1, CLEAR_HCLK + 24);
    env.fill_tags();
    fall = busy_fall(1, 32'h04, 32'hFFFF_FF7C, "clear then fill");
    env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("clear then fill: CLEAR_BUSY falls %0d hclk after the clear", fall));
    env.clear_counters();
    wait_ready(FILL_CYCLES + FILL_ALLOWANCE, "fill after a clear");
    bus_cycles(6);
    expect_status(32'h03, '1, "after the fill after a clear");
    u_pipe.running = 1;
    seed_tiles(pool, 8, 5900);
    clear_events(pool, 0);
    check_counters("clear_fill");
  endtask

  //--------------------------------------------------------------------------
  // clear_in_reset: ERROR while CORE_IN_RESET is set, nothing cleared after

  task automatic hold_core_reset();
    u_pipe.running = 0;
    ready_may_fall();
    @(posedge clk);
    #(reset_delay);
    rst_n = 0;
    env.lose_jobs(env.cycle);
    u_pipe.flush();
    u_array.reset_state();
    env.clear_counters();
  endtask

  task automatic end_core_reset();
    drive_core_reset(1);
    env.next_seq = $urandom();
    wait_ready(READY_AFTER_RESET, "core reset");
    u_pipe.running = 1;
  endtask

  task automatic test_clear_in_reset();
    bit [12:0] pool[$];
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    int waits;
    int fall;
    start_up($urandom(), 3);
    seed_tiles(pool, 16, 6300);
    clear_events(pool, 0);
    check_counters("before the core reset");

    note("CNT_CLEAR during a core reset");
    hold_core_reset();
    bus_cycles(8);
    expect_status(32'h08, 32'hFFFF_FF8C, "in core reset");
    u_ahb.expect_error(1, REG_COMMAND, CNT_CLEAR);
    expect_status(32'h08, 32'hFFFF_FF8C, "after CNT_CLEAR in core reset");
    u_ahb.expect_error(1, REG_COMMAND, 32'h3);
    plan_clear();
    for (int k = 0; k < 40; k++) plan(0, REG_STATUS);
    run_plan(0, 0);
    foreach (got_data[i])
      env.check((got_data[i] & 32'hFFFF_FF8C) == 32'h08, $sformatf("STATUS %08h after dropped commands in core reset", got_data[i]));
    cycles(8);
    end_core_reset();

    // events at once after the reset, which a clear kept from the reset would remove
    noise_aborts(12);
    env.check(env.cnt_protocol == 12, "bench: ignored aborts after the reset");
    plan_clear();
    for (int k = 0; k < 60; k++) plan(0, REG_STATUS);
    run_plan(0, 0);
    foreach (got_data[i])
      env.check(got_data[i] == 32'h03, $sformatf("STATUS %08h after a core reset with dropped commands, expected 00000003", got_data[i]));
    void'(queue_random(pool[0], 0));
    wait_idle("after the core reset");
    check_counters("after CNT_CLEAR in core reset");

    // a write while CORE_IN_RESET rises or falls may get either response, and the outcome must match it
    note("CNT_CLEAR as CORE_IN_RESET changes");
    for (int offset = 0; offset < 6; offset++) begin
      noise_aborts(3);
      u_ahb.next_cycle();
      fork
        hold_core_reset();
        begin
          bus_cycles(offset);
          u_ahb.transfer(1, REG_COMMAND, CNT_CLEAR, rdata, error, waits);
          u_ahb.read(REG_STATUS, value);
          env.check(value[ST_CLEAR_BUSY] == !error, $sformatf("offset %0d into a core reset: CNT_CLEAR %s, CLEAR_BUSY %0d",
                                                              offset, error ? "ERROR" : "OKAY", value[ST_CLEAR_BUSY]));
        end
      join
      cycles(16);
      drive_core_reset(1);
      env.next_seq = $urandom();
      u_ahb.next_cycle();
      for (int k = 0; k < offset; k++) u_ahb.next_cycle();
      u_ahb.transfer(1, REG_COMMAND, CNT_CLEAR, rdata, error, waits);
      note($sformatf("CNT_CLEAR %0d hclk after the core reset ends: %s", offset, error ? "ERROR" : "OKAY"));
      if (!error) u_ahb.read_check(REG_STATUS, 32'h80, 32'h80, "CLEAR_BUSY after CNT_CLEAR as the core reset ends");
      wait_clear_done(CLEAR_AFTER_RESET_HCLK, "clear around a core reset");
      wait_ready(READY_AFTER_RESET, "core reset");
      u_pipe.running = 1;
      u_ahb.wait_limit = 48;
      expect_counters("after a clear around a core reset", 0, 0, 0, 0);
      u_ahb.wait_limit = 0;
    end
    clear_once("clear after the core resets", 32'h03, '1, fall);
    void'(queue_random(pool[1], 0));
    wait_idle("end");
    check_counters("clear_in_reset");
  endtask

  // poll STATUS until CLEAR_BUSY reads 0
  task automatic wait_clear_done(int limit, string what);
    bit [31:0] value;
    int waited;
    waited = 0;
    forever begin
      u_ahb.read(REG_STATUS, value);
      if (!value[ST_CLEAR_BUSY]) break;
      waited += 2;
      if (waited > limit) begin
        env.error($sformatf("%s: CLEAR_BUSY still set after %0d hclk", what, waited));
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // clear_resets: each reset and both in every cycle of the handshake, at their minimum lengths

  longint reset_start_cycle;
  longint reset_end_cycle;

  task automatic cut_core_reset(int extra);
    repeat (extra) @(posedge clk);
    reset_start_cycle = env.cycle + 1;
    core_reset(16);
    reset_end_cycle = env.cycle;
  endtask

  task automatic cut_fabric_reset();
    #(reset_delay);
    hresetn = 0;
    repeat (6) @(posedge hclk);
    #(reset_delay);
    hresetn = 1;
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;
  endtask

  // kind 0 core reset, 1 fabric reset, 2 both, starting offset hclk cycles after the write
  task automatic clear_cut(int kind, int offset, int extra);
    string what;
    int fall;
    bit [31:0] value;
    longint kept;
    longint crossing;
    longint counted;
    crossing = longint'(CROSSING_HCLK * hclk_period_ns / period_ns) + 1;
    what = $sformatf("%s reset %0d hclk (+%0d clk) after CNT_CLEAR", kind == 0 ? "core" : (kind == 1 ? "fabric" : "both"),
                     offset, extra);
    noise_aborts(4);
    kept = env.cnt_protocol;
    ready_may_fall();
    u_pipe.running = 0;
    u_ahb.next_cycle();
    plan_clear();
    plan(1, REG_COMMAND, CNT_CLEAR);
    if (kind == 0) begin
      fork
        run_plan(1, offset + CLEAR_AFTER_RESET_HCLK + 16);
        begin
          repeat (offset + 1) @(posedge hclk);
          cut_core_reset(extra);
        end
      join

      // CLEAR_BUSY stays set until the reset has ended, unless it fell before the reset could cross
      fall = busy_fall(0, 32'h00, 32'hFFFF_FF00, what);
      if (fall < 0) begin
        env.error($sformatf("%s: CLEAR_BUSY does not fall", what));
      end else begin
        longint at;
        at = got_cycle[fall];
        env.check(at <= reset_start_cycle + crossing || at > reset_end_cycle,
                  $sformatf("%s: CLEAR_BUSY falls in cycle %0d, during the reset (%0d to %0d)", what, at,
                            reset_start_cycle, reset_end_cycle));
        if (at > reset_end_cycle)
          env.check(clk_to_hclk(at - reset_end_cycle) <= CLEAR_AFTER_RESET_HCLK,
                    $sformatf("%s: CLEAR_BUSY falls %0.1f hclk after the reset", what, clk_to_hclk(at - reset_end_cycle)));
        if (at <= reset_start_cycle + crossing) u_ahb.wait_limit = 48;
      end
      wait_ready(READY_AFTER_RESET, what);
      read_after_reset(REG_CNT_POISON, 0, what);
      read_after_reset(REG_CNT_ABORT, 0, what);
      read_after_reset(REG_CNT_REPLAY, 0, what);
      read_after_reset(REG_CNT_PROTOCOL, 0, what);
      u_ahb.wait_limit = 0;
    end else begin
      for (int k = 0; k < offset; k++) plan(0, REG_STATUS);
      fork
        run_plan(0, 0);
        begin
          repeat (offset + 1) @(posedge hclk);
          if (kind == 1) begin
            fork
              cut_fabric_reset();
              begin
                cycles(4);
                noise_aborts(6);
              end
            join
          end else begin
            fork
              cut_fabric_reset();
              cut_core_reset(extra);
            join
          end
        end
      join
      if (!hresetn) @(posedge hresetn);
      env.clear_color = 0;
      env.retry_limit = 3;
      counted = env.cnt_protocol - kept;
      #(0.05);
      if (offset % 2) begin

        // CLEAR_BUSY reads 0 in the first cycle after the fabric reset, and a clear written next acts alone
        u_ahb.read(REG_STATUS, value);
        env.check((value & 32'hFFFF_FF82) == 0, $sformatf("%s: STATUS %08h in the first cycle after the fabric reset",
                                                       what, value));
        for (int k = 0; k < 8 && value[ST_CORE_IN_RESET]; k++) u_ahb.read(REG_STATUS, value);
        plan_clear();
        plan(1, REG_COMMAND, CNT_CLEAR);
        plan_counters();
        run_plan(1, CLEAR_HCLK + 24);
        fall = busy_fall(0, 32'h00, 32'hFFFF_FF0A, $sformatf("%s, clear after it", what));
        env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("%s: new CLEAR_BUSY falls %0d hclk after the write", what, fall));
        zero_at_fall(fall, what);
        env.clear_counters();
        tag_fill();
        wait_ready(READY_AFTER_RESET, what);
        return;
      end

      // CLEAR_BUSY reads 0 from the first cycle after the fabric reset
      plan_clear();
      for (int k = 0; k < CLEAR_HCLK + 8; k++) plan(0, REG_STATUS);
      run_plan(0, 0);
      foreach (got_data[i])
        env.check((got_data[i] & 32'hFFFF_FF82) == 0, $sformatf("%s: STATUS %08h %0d hclk after the fabric reset",
                                                             what, got_data[i], i));
      u_ahb.wait_limit = 48;
      u_ahb.read(REG_CNT_PROTOCOL, value);
      if (kind == 1) begin
        env.check(value == kept + counted || value == counted, $sformatf("%s: CNT_PROTOCOL %0d, expected %0d or %0d",
                                                                        what, value, kept + counted, counted));
        env.cnt_protocol = value;
      end else begin
        env.check(value == 0, $sformatf("%s: CNT_PROTOCOL %0d, expected 0", what, value));
      end
      u_ahb.wait_limit = 0;
      expect_counters(what, 0, 0, 0, env.cnt_protocol);
      tag_fill();
      wait_ready(READY_AFTER_RESET, what);
    end
  endtask

  task automatic test_clear_resets();
    int reference;
    int fall;
    bit [12:0] pool[$];
    u_pipe.reset_noise = 1;
    u_ahb.noise_in_reset = 1;
    start_up($urandom(), 3);
    clear_once("reference clear", 32'h03, '1, reference);
    if (reference <= 0) reference = CLEAR_HCLK;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s in every hclk cycle of the clear", kind == 0 ? "core reset" : (kind == 1 ? "fabric reset" : "both resets")));
      for (int offset = 0; offset <= reference; offset++) clear_cut(kind, offset, 0);
      if (kind != 1) begin
        for (int extra = 1; extra <= 2; extra++) begin
          clear_cut(kind, 0, extra);
          clear_cut(kind, reference / 2, extra);
          clear_cut(kind, reference - 1, extra);
        end
      end
    end
    clear_once("clear after the resets", 32'h03, '1, fall);
    u_pipe.running = 1;
    seed_tiles(pool, 8, 6400);
    noise_aborts(5);
    check_counters("clear_resets");
  endtask

  //--------------------------------------------------------------------------
  // clear_first_access: a transfer and a job in the first cycle after a reset that cut a clear

  task automatic test_clear_first_access();
    bit [12:0] pool[$];
    bit [31:0] rdata;
    bit error;
    int waits;
    int reference;
    int fall;
    u_pipe.reset_noise = 1;
    start_up($urandom(), 3);
    seed_tiles(pool, 16, 6500);
    clear_once("reference clear", 32'h03, '1, reference);
    if (reference <= 0) reference = CLEAR_HCLK;
    for (int kind = 0; kind < 3; kind++) begin
      string what;
      what = kind == 0 ? "core reset" : (kind == 1 ? "fabric reset" : "both resets");
      note($sformatf("first access after a %s during a clear", what));
      noise_aborts(4);
      ready_may_fall();
      u_pipe.running = 0;
      env.drop_waiting();
      u_ahb.write(REG_COMMAND, CNT_CLEAR);
      hcycles(reference / 2);
      if (kind == 0) begin
        core_reset(16);

        // the first hclk cycle after rst_n rises: CORE_IN_RESET may still be set, so either response
        fork
          begin
            u_ahb.transfer(1, REG_COMMAND, CNT_CLEAR, rdata, error, waits);
            u_ahb.read_check(REG_STATUS, 32'h80, 32'h80, "CLEAR_BUSY after the core reset");
            note($sformatf("CNT_CLEAR in the first cycle after the core reset: %s", error ? "ERROR" : "OKAY"));
          end
          begin
            u_pipe.running = 1;
            first_job_after_reset(pool[0], what);
          end
        join
        wait_clear_done(CLEAR_AFTER_RESET_HCLK, what);
      end else begin
        if (kind == 1) begin
          @(posedge hclk);
          cut_fabric_reset();
        end else begin
          fork
            begin
              @(posedge hclk);
              cut_fabric_reset();
            end
            core_reset(16);
          join
          if (!hresetn) @(posedge hresetn);
        end

        // the first hclk cycle after hresetn rises: a new clear, which CORE_IN_RESET may still refuse after both
        #(0.05);
        u_ahb.transfer(1, REG_COMMAND, CNT_CLEAR, rdata, error, waits);
        env.check(!error || kind == 2, $sformatf("%s: CNT_CLEAR in the first cycle gets ERROR", what));
        u_ahb.read(REG_STATUS, rdata);
        env.check(rdata[ST_CLEAR_BUSY] == !error, $sformatf("%s: CNT_CLEAR in the first cycle %s, CLEAR_BUSY %0d", what,
                                                           error ? "ERROR" : "OKAY", rdata[ST_CLEAR_BUSY]));
        wait_clear_done(kind == 1 ? CLEAR_HCLK : CLEAR_AFTER_RESET_HCLK, what);
        env.clear_counters();
        env.clear_color = 0;
        env.retry_limit = 3;
        bus_cycles(CONFIG_HCLK + 4);
        u_pipe.running = 1;
        fork
          tag_fill();
          first_job_after_reset(pool[kind], what);
        join
      end
      env.clear_counters();
      wait_idle(what);
      clear_events(pool, 0);
      check_counters($sformatf("after a %s during a clear", what));
    end
    clear_once("clear after the resets", 32'h03, '1, fall);
    check_counters("clear_first_access");
  endtask

  //--------------------------------------------------------------------------
  // clear_bist: BIST started before and in every stage of a clear

  task automatic test_clear_bist();
    bit [12:0] pool[$];
    int reference;
    int fall;
    int offsets[5];
    start_up($urandom(), 3);
    seed_tiles(pool, 8, 6600);
    clear_once("reference clear", 32'h03, '1, reference);
    if (reference <= 0) reference = CLEAR_HCLK;
    offsets = '{-1, 0, reference / 3, 2 * reference / 3, reference - 1};
    foreach (offsets[i]) begin
      int offset;
      int waited;
      offset = offsets[i];
      note($sformatf("BIST start %0d hclk after CNT_CLEAR", offset));
      wait_idle("before BIST");
      u_pipe.running = 0;
      noise_aborts(6);
      ready_may_fall();
      bist_checking = 0;
      if (offset < 0) begin
        bist_start = 1;
        cycles(4);
        bist_start = 0;
        wait_not_ready(40, "BIST start");
        hcycles(6);
      end
      u_ahb.next_cycle();
      plan_clear();
      plan(1, REG_COMMAND, CNT_CLEAR);
      plan_counters();
      fork
        run_plan(1, CLEAR_HCLK + 24);
        if (offset >= 0) begin
          repeat (offset + 1) @(posedge hclk);
          bist_start = 1;
          cycles(4);
          bist_start = 0;
        end
      join
      fall = busy_fall(0, 32'h00, 32'hFFFF_FF00, "clear during BIST");
      env.check(fall > 0 && fall <= CLEAR_HCLK, $sformatf("clear with BIST %0d hclk after it: CLEAR_BUSY falls %0d hclk after the write",
                                                         offset, fall));
      zero_at_fall(fall, "clear with BIST");
      env.clear_counters();
      bus_cycles(6);
      expect_status(32'h10, 32'hFFFF_FF90, "BIST running after the clear");
      waited = 0;
      while (bist_done !== 1'b1 && waited < BIST_ALLOWANCE) begin
        @(negedge clk);
        waited++;
      end
      env.check(bist_done === 1'b1 && bist_fail === 1'b0, "BIST with a clear does not pass");
      bist_done_expected = 1;
      bist_fail_expected = 0;
      bist_checking = 1;
      bus_cycles(6);
      expect_status(32'h20, 32'hFFFF_FFF2, "after BIST with a clear");
      tag_fill();
      u_pipe.running = 1;
      clear_events(pool, 0);
      check_counters($sformatf("BIST %0d hclk after a clear", offset));
    end
    clear_once("clear after BIST", 32'h23, '1, fall);
    check_counters("clear_bist");
  endtask

  //--------------------------------------------------------------------------
  // decode errors: unlisted offsets, DECODE_ERROR, and where they meet other transfers and resets

  localparam bit [31:0] ID_REVISION_3 = 32'h524D5703;

  // a transfer of the next sequence, its response given by the offset and the kind
  function automatic void add_transfer(bit write, bit [11:0] address, bit [31:0] wdata = 0, bit cancel = 0,
                                       bit [1:0] kind = 2'd2, bit select = 1, int hold = 0);
    bus_request request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = 3'($urandom_range(0, 2));
    request.kind = kind;
    request.select = select;
    request.cancel = cancel;
    request.hold = hold;
    request.response = (select && kind[1] && !listed_offset(address)) ? RESPONSE_DECODE : RESPONSE_OKAY;
    bus_plan.push_back(request);
  endfunction

  function automatic void expect_response(response_t response);
    bus_plan[bus_plan.size() - 1].response = response;
  endfunction

  // an unlisted offset: word 7, 12 or the last, or any word from 12 on, at any byte
  function automatic bit [11:0] unlisted_offset();
    bit [9:0] index;
    case ($urandom_range(0, 3))
      0: index = 10'd7;
      1: index = 10'd12;
      2: index = 10'd1023;
      default: index = 10'($urandom_range(13, 1022));
    endcase
    return {index, 2'($urandom())};
  endfunction

  // Run the planned sequence and follow STICKY through it. An accepted unlisted transfer sets DECODE_ERROR at the
  // end of its address phase, and a STICKY write clears at the end of its data phase, which is the next address
  // phase, so taking the transfers in order gives the set the last word when both meet.
  task automatic run_transfers();
    bit decode;
    bit protocol;
    bit limit;
    bit [31:0] mask;
    u_ahb.transfer_list(bus_plan, bus_got);
    bus_sent = bus_plan;
    bus_plan.delete();
    decode = env.sticky_decode;
    protocol = env.sticky_protocol;
    limit = env.sticky_limit;
    mask = env.sticky_unsure ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
    foreach (bus_sent[i]) begin
      bus_request request;
      request = bus_sent[i];
      if (bus_got[i].cancelled || !request.select || !request.kind[1]) continue;
      if (request.address[11:2] == REG_STICKY[11:2] && !request.write && !bus_got[i].error)
        env.check((bus_got[i].rdata & mask) == ({29'd0, decode, protocol, limit} & mask),
                  $sformatf("STICKY read %0d of a sequence: %08h, expected %0d%0d%0d", i, bus_got[i].rdata, decode,
                            protocol, limit));
      if (request.address[11:2] == REG_STICKY[11:2] && request.write) begin
        if (request.wdata[2]) decode = 0;
        if (request.wdata[1]) protocol = 0;
        if (request.wdata[0]) limit = 0;
      end
      if (!listed_offset(request.address)) decode = 1;
    end
    env.sticky_decode = decode;
    env.sticky_protocol = protocol;
    env.sticky_limit = limit;
  endtask

  task automatic clear_decode_error();
    add_transfer(1, REG_STICKY, 32'h4);
    add_transfer(0, REG_STICKY);
    run_transfers();
  endtask

  function automatic void check_read(int index, bit [31:0] expected, string what);
    env.check(!bus_got[index].error && bus_got[index].rdata == expected,
              $sformatf("%s: %03h reads %08h, expected %08h", what, bus_sent[index].address, bus_got[index].rdata,
                        expected));
  endfunction

  function automatic void check_cancelled(int index, string what);
    env.check(bus_got[index].cancelled, $sformatf("bench: %s was not dropped in the first ERROR cycle", what));
  endfunction

  // decode_map: every offset read, every unlisted offset written, and transfers that are not accepted

  task automatic test_decode_map();
    bit [12:0] pool[$];
    bit [31:0] color;
    int order[$];
    int listed;
    start_up($urandom(), 3);
    color = env.clear_color;
    seed_tiles(pool, 16, 7100);
    note("ID and every offset read");
    u_ahb.read_check(REG_ID, ID_REVISION_3, '1, "ID of revision 3");

    // reads of all 1024 words in random order, back to back, at any byte and size
    for (int index = 0; index < 1024; index++) order.push_back(index);
    order.shuffle();
    foreach (order[i]) add_transfer(0, {10'(order[i]), 2'($urandom())});
    run_transfers();
    listed = 0;
    foreach (order[i]) begin
      case (order[i])
        0: check_read(i, ID_REVISION_3, "ID in the sweep");
        1: check_read(i, color, "CLEAR_COLOR in the sweep");
        2: check_read(i, 3, "RETRY_LIMIT in the sweep");
        3: check_read(i, 0, "COMMAND in the sweep");
        4: check_read(i, 32'h03, "STATUS in the sweep");
        6: env.check(!bus_got[i].error && (bus_got[i].rdata & ~32'h0000_003F) == 0,
                     $sformatf("REPLAY in the sweep reads %08h while idle", bus_got[i].rdata));
        8: check_read(i, env.cnt_poison, "CNT_POISON in the sweep");
        9: check_read(i, env.cnt_abort, "CNT_ABORT in the sweep");
        10: check_read(i, env.replay_min, "CNT_REPLAY in the sweep");
        11: check_read(i, env.cnt_protocol, "CNT_PROTOCOL in the sweep");
        default: ;
      endcase
      if (!bus_got[i].error) listed++;
    end
    env.check(listed == 11, $sformatf("%0d offsets answer OKAY, expected 11", listed));

    // writes of ones and commands to every unlisted word, with every STICKY bit to lose
    note("writes to every unlisted offset");
    clear_events(pool, 1);
    check_counters("events before the unlisted writes");
    order.shuffle();
    foreach (order[i]) begin
      bit [31:0] value;
      case ($urandom_range(0, 2))
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h0000_0003;
        default: value = $urandom();
      endcase
      if (!listed_offset({10'(order[i]), 2'b00})) add_transfer(1, {10'(order[i]), 2'($urandom())}, value);
    end
    run_transfers();
    u_ahb.read_check(REG_CLEAR_COLOR, color, '1, "CLEAR_COLOR after the unlisted writes");
    u_ahb.read_check(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT after the unlisted writes");
    u_ahb.read_check(REG_STICKY, {29'd1, env.sticky_protocol, env.sticky_limit}, '1,
                     "STICKY after the unlisted writes");
    u_ahb.read_check(REG_ID, ID_REVISION_3, '1, "ID after the unlisted writes");
    expect_status(32'h03, '1, "after the unlisted writes");
    hcycles(CLEAR_HCLK);
    expect_status(32'h03, '1, "no fill or clear from the unlisted writes");
    check_counters("after the unlisted writes");

    // IDLE, BUSY and other slaves' transfers to unlisted offsets are not accepted
    note("IDLE, BUSY and unselected transfers to unlisted offsets");
    clear_decode_error();
    for (int k = 0; k < 4; k++) begin
      add_transfer(0, unlisted_offset(), 0, 0, 2'd0);
      add_transfer(1, unlisted_offset(), 32'h3, 0, 2'd1);
      add_transfer(1, 12'h40C, 32'h3, 0, 2'd0);
      add_transfer(0, unlisted_offset(), 0, 0, 2'd2, 0);
      add_transfer(1, 12'h80C | 12'($urandom_range(0, 3)), 32'h3, 0, 2'd2, 0);
      add_transfer(0, REG_STICKY);
    end
    add_transfer(0, REG_STATUS);
    run_transfers();
    check_read(bus_sent.size() - 1, 32'h03, "STATUS after IDLE and BUSY writes to unlisted offsets");

    // another slave's wait states: the unlisted transfer shown meanwhile is taken once, when hready rises
    note("unlisted transfer during another slave's wait states");
    for (int hold = 1; hold <= 3; hold++) begin
      add_transfer(0, REG_CNT_POISON, 0, 0, 2'd2, 0, hold);
      add_transfer(0, unlisted_offset());
      add_transfer(0, REG_STICKY);
      add_transfer(1, REG_CLEAR_COLOR, 32'h0, 0, 2'd2, 0, hold);
      add_transfer(1, REG_STICKY, 32'h4);
      add_transfer(0, REG_STICKY);
    end
    run_transfers();
    u_ahb.read_check(REG_CLEAR_COLOR, color, '1, "CLEAR_COLOR after another slave's write");
    check_counters("decode_map");
  endtask

  // decode_sticky: DECODE_ERROR set, cleared, kept and meeting a clear in one cycle

  task automatic test_decode_sticky();
    bit [12:0] pool[$];
    int fall;
    start_up($urandom(), 3);
    seed_tiles(pool, 16, 7300);
    note("DECODE_ERROR set by an unlisted access");
    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after start-up");

    // set at the end of the unlisted address phase: a STICKY read just before still reads 0
    add_transfer(0, REG_STICKY);
    add_transfer(0, 12'h01C);
    add_transfer(0, REG_STICKY);
    add_transfer(0, REG_STICKY);
    run_transfers();

    // writes of 0 and of other bits leave it, a 1 clears it, whatever the byte address and size
    note("DECODE_ERROR written");
    add_transfer(1, REG_STICKY, 32'h0);
    add_transfer(0, REG_STICKY);
    add_transfer(1, REG_STICKY, 32'hFFFF_FFFB);
    add_transfer(0, REG_STICKY);
    add_transfer(1, REG_STICKY | 12'h3, 32'h4);
    add_transfer(0, REG_STICKY);
    add_transfer(1, 12'h030, 32'h0);
    add_transfer(1, REG_STICKY | 12'h1, 32'h0000_0004);
    add_transfer(0, REG_STICKY);
    run_transfers();
    env.check(!env.sticky_decode, "bench: DECODE_ERROR not cleared by the plan");

    // a STICKY write of bit 2 whose data phase meets an unlisted address phase: the bit stays set
    note("STICKY write meeting an unlisted access");
    for (int set_first = 0; set_first < 2; set_first++) begin
      if (set_first) add_transfer(0, unlisted_offset());
      add_transfer(1, REG_STICKY, 32'h4);
      add_transfer($urandom_range(0, 1), unlisted_offset(), 32'hFFFF_FFFF);
      add_transfer(0, REG_STICKY);
      add_transfer(1, REG_STICKY, 32'hFFFF_FFFF);
      add_transfer(0, REG_STICKY);
    end

    // an IDLE, BUSY or other slave's transfer there is not accepted, so the write clears
    for (int kind = 0; kind < 3; kind++) begin
      add_transfer(0, unlisted_offset());
      add_transfer(1, REG_STICKY, 32'h4);
      add_transfer(0, unlisted_offset(), 0, 0, kind == 2 ? 2'd2 : 2'(kind), kind != 2);
      add_transfer(0, REG_STICKY);
    end

    // a STICKY write held through an ERROR clears after it, unless a new unlisted access meets its data phase
    add_transfer(0, unlisted_offset());
    add_transfer(1, REG_STICKY, 32'h4);
    add_transfer(0, REG_STICKY);
    add_transfer(1, unlisted_offset(), 32'h4);
    add_transfer(1, REG_STICKY, 32'h4);
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STICKY);
    run_transfers();

    // with POISON_LIMIT and PROTOCOL_ERROR set, a write of all three meeting an unlisted access clears those two
    note("STICKY write of every bit meeting an unlisted access");
    clear_events(pool, 1);
    check_counters("events");
    env.check(env.sticky_limit && env.sticky_protocol && env.sticky_decode, "bench: STICKY bits not all set");
    add_transfer(1, REG_STICKY, 32'h7);
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STICKY);
    run_transfers();
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after a write of 7 meeting an unlisted access");

    // CNT_CLEAR changes nothing, alone or back to back with an unlisted access
    note("DECODE_ERROR over a counter clear");
    clear_once("clear with DECODE_ERROR set", 32'h03, '1, fall);
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after CNT_CLEAR");
    clear_decode_error();
    clear_once("clear with DECODE_ERROR clear", 32'h03, '1, fall);
    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY after CNT_CLEAR");
    add_transfer(1, REG_COMMAND, CNT_CLEAR);
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STATUS);
    run_transfers();
    env.check(bus_got[2].rdata[ST_CLEAR_BUSY], "CLEAR_BUSY not set by CNT_CLEAR followed by an unlisted access");
    wait_clear_done(CLEAR_HCLK, "CNT_CLEAR followed by an unlisted access");
    env.clear_counters();
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after CNT_CLEAR with an unlisted access");

    // kept over a core reset, read during it and after
    note("DECODE_ERROR over a core reset");
    wait_idle("before the core reset");
    fork
      core_reset(40);
      begin
        hcycles(8);
        u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY in core reset");
        clear_decode_error();
        add_transfer(1, unlisted_offset(), 32'h4);
        add_transfer(0, REG_STICKY);
        run_transfers();
      end
    join
    u_pipe.running = 1;
    wait_ready(READY_AFTER_RESET, "core reset");
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after a core reset");

    // cleared by a fabric reset, with every other STICKY bit
    note("DECODE_ERROR and a fabric reset");
    u_pipe.running = 0;
    fabric_reset(6);
    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY in the first cycle after a fabric reset");
    env.clear_color = 0;
    env.retry_limit = 3;
    hcycles(CONFIG_HCLK + 4);
    configure($urandom(), 3);
    tag_fill();
    u_pipe.running = 1;
    traffic(pool, 8);
    wait_idle("after the fabric reset");
    check_counters("decode_sticky");
  endtask

  // decode_meets: unlisted transfers next to listed ones, to ERROR responses, mirror waits and a core reset

  task automatic test_decode_meets();
    bit [12:0] pool[$];
    bit [31:0] color;
    bit [31:0] other;
    start_up($urandom(), 3);
    seed_tiles(pool, 16, 7500);

    // listed then unlisted and the reverse, writes landing once, and ERROR after ERROR
    note("listed and unlisted transfers back to back");
    color = $urandom();
    add_transfer(1, REG_CLEAR_COLOR, color);
    add_transfer(1, 12'h404, ~color);
    add_transfer(0, REG_CLEAR_COLOR);
    add_transfer(0, 12'h01C);
    add_transfer(0, REG_ID);
    add_transfer(1, 12'h030, 32'hFFFF_FFFF);
    add_transfer(1, REG_RETRY_LIMIT, 32'h5);
    add_transfer(1, 12'h808, 32'hA);
    add_transfer(0, REG_RETRY_LIMIT);
    add_transfer(0, 12'hFFC);
    add_transfer(0, 12'h034);
    add_transfer(1, 12'h81C, 32'h3);
    add_transfer(1, 12'h40C, 32'h3);
    add_transfer(0, REG_STATUS);
    add_transfer(0, REG_CNT_POISON);
    add_transfer(0, 12'hC20);
    add_transfer(0, REG_STICKY);
    run_transfers();
    check_read(2, color, "CLEAR_COLOR written before an unlisted write to its alias");
    check_read(4, ID_REVISION_3, "ID held through an ERROR");
    check_read(8, 32'h5, "RETRY_LIMIT written through an ERROR");
    check_read(13, 32'h03, "STATUS after unlisted writes of COMMAND bits");
    check_read(14, env.cnt_poison, "CNT_POISON between unlisted reads");
    hcycles(CONFIG_HCLK + 4);
    env.clear_color = color;
    env.retry_limit = 5;

    // a transfer that meets the first ERROR cycle and turns to IDLE is not taken
    note("transfers dropped in the first ERROR cycle");
    clear_decode_error();
    add_transfer(0, unlisted_offset());
    add_transfer(1, REG_CLEAR_COLOR, ~color, 1);
    add_transfer(0, REG_CLEAR_COLOR);
    add_transfer(1, unlisted_offset(), 32'h3);
    add_transfer(1, REG_COMMAND, 32'h3, 1);
    add_transfer(0, REG_STATUS);
    add_transfer(0, unlisted_offset());
    add_transfer(1, REG_STICKY, 32'h4, 1);
    add_transfer(0, REG_STICKY);
    add_transfer(0, unlisted_offset());
    add_transfer(0, unlisted_offset(), 0, 1);
    add_transfer(0, REG_STATUS);
    run_transfers();
    check_cancelled(1, "CLEAR_COLOR write");
    check_cancelled(4, "COMMAND write");
    check_cancelled(7, "STICKY write");
    check_cancelled(10, "unlisted read");
    check_read(2, color, "CLEAR_COLOR after a dropped write");
    check_read(5, 32'h03, "STATUS after a dropped COMMAND");
    check_read(11, 32'h03, "STATUS after a dropped unlisted read");
    hcycles(CLEAR_HCLK);
    expect_status(32'h03, '1, "after a dropped COMMAND");

    // ERROR after ERROR in a core reset: core-side registers refused, unlisted offsets with DECODE_ERROR
    note("decode errors during a core reset");
    clear_decode_error();
    wait_idle("before the core reset");
    hold_core_reset();
    bus_cycles(8);
    expect_status(32'h08, 32'h09, "in core reset");
    add_transfer(1, REG_COMMAND, 32'h3);
    expect_response(RESPONSE_REFUSED);
    add_transfer(0, REG_CNT_POISON);
    expect_response(RESPONSE_REFUSED);
    add_transfer(0, REG_STICKY);
    add_transfer(0, REG_REPLAY);
    expect_response(RESPONSE_REFUSED);
    add_transfer(0, REG_STICKY);
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STICKY);
    add_transfer(1, 12'h42C, 32'hFFFF_FFFF);
    add_transfer(0, REG_CNT_ABORT);
    expect_response(RESPONSE_REFUSED);
    add_transfer(0, unlisted_offset());
    add_transfer(1, REG_CLEAR_COLOR, ~color);
    add_transfer(0, REG_CLEAR_COLOR);
    add_transfer(0, REG_ID);
    add_transfer(0, REG_STATUS);
    run_transfers();
    check_read(11, ~color, "CLEAR_COLOR in core reset");
    check_read(12, ID_REVISION_3, "ID in core reset");
    env.check(bus_got[13].rdata[ST_CORE_IN_RESET], "CORE_IN_RESET not set during the ERROR responses");
    u_ahb.write(REG_CLEAR_COLOR, color);
    cycles(8);
    end_core_reset();
    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after the core reset");

    // a decode error held through a read that waits for the mirror after a fabric reset
    note("decode error after a mirror wait");
    u_pipe.running = 0;
    fabric_reset(6);
    add_transfer(0, REG_CNT_POISON);
    expect_response(RESPONSE_WAIT);
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STICKY);
    add_transfer(0, REG_CNT_REPLAY);
    add_transfer(1, unlisted_offset(), 32'h3);
    add_transfer(0, REG_STATUS);
    run_transfers();
    env.check(bus_got[0].waits > 0, "bench: CNT_POISON after a fabric reset did not wait for the mirror");
    check_read(0, env.cnt_poison, "CNT_POISON after the mirror wait");
    check_read(3, env.replay_min, "CNT_REPLAY after the mirror wait");
    note($sformatf("mirror wait of %0d hclk before the decode error", bus_got[0].waits));

    // a read that waits for the mirror when a core reset starts ends with ERROR, and a decode error follows it
    note("decode error after a mirror wait ended by a core reset");
    ready_may_fall();
    @(posedge hclk);
    #(reset_delay);
    hresetn = 0;
    repeat (6) @(posedge hclk);
    #(reset_delay);
    hresetn = 1;
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;
    fork
      core_reset(16);
      begin
        add_transfer(0, REG_CNT_ABORT);
        expect_response(RESPONSE_REFUSED);
        add_transfer(0, unlisted_offset());
        add_transfer(0, REG_STICKY);
        run_transfers();
      end
    join
    env.clear_color = 0;
    env.retry_limit = 3;
    bus_cycles(CONFIG_HCLK + 4);
    configure(color, 3);
    tag_fill();
    wait_ready(READY_AFTER_RESET, "both resets");
    u_pipe.running = 1;
    traffic(pool, 8);
    wait_idle("after the resets");
    other = $urandom();
    add_transfer(1, REG_CLEAR_COLOR, other);
    add_transfer(0, unlisted_offset());
    add_transfer(1, REG_CLEAR_COLOR, color);
    add_transfer(0, REG_CLEAR_COLOR);
    run_transfers();
    check_read(3, color, "CLEAR_COLOR written through an ERROR");
    hcycles(CONFIG_HCLK + 4);
    check_counters("decode_meets");
  endtask

  // decode_resets: hresetn in each cycle of a decode ERROR, and the first transfer after it

  task automatic expect_outputs(bit ready, bit response, string what);
    @(negedge hclk);
    env.check(hreadyout === ready && hresp === response && (!response || hrdata === 0),
              $sformatf("%s: hreadyout %0d hresp %0d hrdata %08h, expected %0d %0d", what, hreadyout, hresp, hrdata,
                        ready, response));
  endtask

  // hresetn sampled low at the edge that ends the address phase (0), the first ERROR cycle (1) or the second (2)
  task automatic reset_in_error(int at_edge, bit write, bit unlisted_first);
    string what;
    what = "read";
    if (write) what = "write";
    what = $sformatf("hresetn at edge %0d of an unlisted %s", at_edge, what);
    note(what);
    ready_may_fall();
    u_ahb.next_cycle();
    u_ahb.address_phase(write, unlisted_offset());
    if (at_edge == 0) hresetn = 0;
    u_ahb.next_cycle();
    u_ahb.bus_idle();
    u_ahb.hwdata = 32'hFFFF_FFFF;
    u_ahb.phase_active = at_edge > 0;
    if (at_edge == 1) hresetn = 0;
    expect_outputs(at_edge == 0, at_edge > 0, $sformatf("%s, first cycle", what));
    u_ahb.next_cycle();
    if (at_edge == 2) hresetn = 0;
    expect_outputs(1, at_edge == 2, $sformatf("%s, second cycle", what));
    u_ahb.next_cycle();
    u_ahb.phase_active = 0;
    for (int k = 0; k < 5; k++) begin
      expect_outputs(1, 0, $sformatf("%s, cycle %0d of the reset", what, k + 1));
      u_ahb.next_cycle();
    end
    hresetn = 1;
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;

    // the first transfer after the reset is handled normally
    if (!unlisted_first) add_transfer(0, REG_STICKY);
    add_transfer(write, unlisted_offset(), 32'hFFFF_FFFF);
    add_transfer(0, REG_STICKY);
    add_transfer(0, REG_CLEAR_COLOR);
    run_transfers();
    check_read(bus_sent.size() - 1, 0, "CLEAR_COLOR after the reset");
  endtask

  task automatic test_decode_resets();
    bit [12:0] pool[$];
    start_up($urandom(), 3);
    note("DECODE_ERROR from reset");
    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after start-up");
    u_pipe.running = 0;
    for (int at_edge = 0; at_edge < 3; at_edge++)
      for (int write = 0; write < 2; write++) reset_in_error(at_edge, write, $urandom_range(0, 1));

    // both resets, then an unlisted transfer
    note("both resets around decode errors");
    fork
      core_reset(16);
      fabric_reset(6);
    join
    add_transfer(0, unlisted_offset());
    add_transfer(0, REG_STICKY);
    run_transfers();
    env.clear_color = 0;
    env.retry_limit = 3;
    hcycles(CONFIG_HCLK + 4);
    configure($urandom(), 3);
    tag_fill();
    wait_ready(READY_AFTER_RESET, "decode_resets");
    u_pipe.running = 1;
    seed_tiles(pool, 8, 7900);
    check_counters("decode_resets");
  endtask

  //--------------------------------------------------------------------------
  // cut_job_reset: jobs cut by rmw_ready falling at a fabric reset, and legal jobs after the fill

  // Start a job in the cycle after hresetn is sampled low, so that rmw_ready falls inside it.
  task automatic cut_by_fabric_reset(bit [12:0] tile, int skew, output rmw_job job);
    rmw_job cut_job;
    longint sampled;
    u_pipe.running = 0;
    if (env.waiting.size() > 0) env.error($sformatf("bench: %0d jobs waiting before the cut", env.waiting.size()));
    cut_job = queue_job(tile, random_tile(), '1, skew);
    fork
      fabric_reset(6);
      begin
        wait (hresetn === 1'b0);
        @(posedge hclk);
        sampled = env.cycle;
        cut_job.not_before = sampled + 1;
        u_pipe.running = 1;
        while (env.cycle < sampled + 1) @(negedge clk);
        u_pipe.running = 0;
      end
    join
    if (cut_job.started()) begin
      note($sformatf("hresetn sampled low in cycle %0d, seq %0d starts in cycle %0d", sampled, cut_job.seq, sampled + 1));
    end else begin
      env.error($sformatf("bench: rmw_ready low in cycle %0d, the first after hresetn was sampled low", sampled + 1));
      env.drop_waiting();
    end
    job = cut_job;
  endtask

  task automatic test_cut_job_reset();
    bit [12:0] pool[$];
    bit [31:0] color;
    int skews[3] = '{4, 1, -4};
    color = $urandom();
    start_up(color, 3);
    u_pipe.cut_when_not_ready = 1;
    seed_tiles(pool, 24, 600);
    foreach (skews[round]) begin
      rmw_job job;
      rmw_job first;
      bit [31:0] value;
      longint protocol_before;
      longint slots_before;
      int errors_before;
      errors_before = env.errors;
      note($sformatf("fabric reset inside a job with skew %0d", skews[round]));
      traffic(pool, 20);
      wait_idle("traffic before the cut");
      check_counters("before the cut");
      protocol_before = env.cnt_protocol;
      cut_by_fabric_reset(13'(726 + round), skews[round], job);
      env.sticky_protocol = 1;
      env.sticky_unsure = 1;
      if (skews[round] == 4 || skews[round] == -4)
        env.check(job.cut, $sformatf("bench: seq %0d ran in full before rmw_ready fell", job.seq));
      wait_idle("cut job", 3000);
      if (job.cut && !job.dropped) env.check(job.sent_done, $sformatf("seq %0d, cut after its wr_ beat 0, did not leave",
                                                                      job.seq));

      // count the cut, then nothing more
      hcycles(MIRROR_HCLK + 8);
      u_ahb.wait_limit = 48;
      u_ahb.read(REG_CNT_PROTOCOL, value);
      u_ahb.wait_limit = 0;
      if (job.cut) env.check(value > protocol_before, $sformatf("CNT_PROTOCOL %0d after seq %0d was cut, expected more than %0d",
                                                                value, job.seq, protocol_before));
      note($sformatf("CNT_PROTOCOL %0d after the cut, %0d before it", value, protocol_before));
      env.cnt_protocol = value;

      // fill, then start a job in the first cycle of rmw_ready and 20 behind it, each due in its issue slot
      env.clear_color = 0;
      env.retry_limit = 3;
      hcycles(CONFIG_HCLK + 4);
      color = $urandom();
      configure(color, 3);
      u_array.exact_slots = 1;
      slots_before = env.on_slot;
      first = queue_random(13'(611 + round), -1);
      traffic(pool, 20);
      u_pipe.running = 1;
      tag_fill();
      wait_ready(READY_AFTER_RESET, "fill after the cut");
      wait_idle("jobs after the cut", 3000);
      u_array.exact_slots = 0;
      env.check(first.seq == job.seq + 6'd1, $sformatf("bench: seq %0d follows cut seq %0d", first.seq, job.seq));
      env.check(env.on_slot - slots_before == 21, $sformatf("%0d of 21 jobs after the fill left in their issue slot",
                                                            env.on_slot - slots_before));
      check_counters("after the cut");

      // start the next round from a core reset if this one failed, so that each round tells its own outcome
      if (env.errors > errors_before) begin
        u_array.exact_slots = 0;
        core_reset(16);
        u_pipe.running = 1;
        wait_ready(READY_AFTER_RESET, "core reset after a failed round");
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // fault_in_reset: a faulted job whose re-sent return comes while rmw_ready is low after a fabric reset

  task automatic test_fault_in_reset();
    bit [12:0] pool[$];
    bit [31:0] color;
    color = $urandom();
    start_up(color, 3);
    u_pipe.cut_when_not_ready = 1;
    for (int round = 0; round < 2; round++) begin
      rmw_job fault;
      longint request;
      int waited;
      pool.delete();
      seed_tiles(pool, 12, 6100);
      for (int k = 0; k < 16; k++) void'(queue_random(pool[$urandom_range(1, pool.size() - 1)], 1));
      wait_idle("traffic before the fault");
      cycles(FWD_HOLD + 16);

      // poison a job, queue five behind it, and reset the fabric 20 cycles after the request
      note(round == 0 ? "re-sent return during a fabric reset" : "re-sent return 200 cycles after the request");
      u_pipe.hold_resends = 1;
      fault = queue_poisoned(13'(6100), 1);
      for (int k = 0; k < 5; k++) void'(queue_random(pool[1 + k] ^ 13'h1000, 0));
      wait_rereads(fault);
      request = env.cycle;
      while (env.cycle < request + 20) @(negedge clk);
      env.check(env.waiting.size() == 0, "bench: jobs behind the fault not started before the reset");
      fork
        fabric_reset(6);
        begin
          wait_not_ready(60, "fabric reset with a fault pending");
          if (round == 0) u_pipe.hold_resends = 0;
        end
      join
      if (round == 1) while (env.cycle < request + 200) @(negedge clk);
      u_pipe.hold_resends = 0;

      // wait for the faulted job and the jobs behind it, which complete before the fill
      waited = 0;
      while (fault.resolved_at < 0 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      note($sformatf("request for seq %0d in cycle %0d, re-sent return in cycle %0d", fault.seq, request,
                     fault.resolved_at));
      waited = 0;
      while (!fault.sent_done && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (!fault.sent_done) begin
        env.error($sformatf("seq %0d not sent 3000 cycles after its re-sent return: %0d jobs unretired, rmw_ready %0d, dw_replay %0d",
                            fault.seq, u_pipe.window_count(env.cycle), rmw_ready, dw_replay));
        return;
      end
      wait_idle("jobs behind the fault", 3000);

      // fill, then run legal jobs
      env.clear_color = 0;
      env.retry_limit = 3;
      hcycles(CONFIG_HCLK + 4);
      configure(color, 3);
      tag_fill();
      wait_ready(READY_AFTER_RESET, "fill after the fault");
      for (int k = 0; k < 6; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], 1));
      wait_idle("jobs after the fill");
      check_counters($sformatf("fault_in_reset round %0d", round));
    end
  endtask

  //--------------------------------------------------------------------------
  // clear_color_change: a CLEAR_COLOR write that reaches the core while a clear tile is decoded

  localparam int WRITE_LEAD = 8;

  task automatic test_clear_color_change();
    bit [31:0] colors[2] = '{32'h5a92cf01, 32'hd33506fe};
    int taken;
    int jobs;
    start_up(colors[0], 3);
    taken = 0;
    jobs = 0;
    for (int offset = -12; offset <= 12; offset++) begin
      rmw_job job;
      realtime write_end;
      longint end_cycle;
      longint rr_cycle;

      // place the end of the write's data phase offset cycles after the job's rr_ beat 0
      @(posedge hclk);
      #(u_ahb.drive_delay);
      write_end = $realtime - u_ahb.drive_delay + (WRITE_LEAD + 2) * hclk_period_ns;
      end_cycle = env.cycle + longint'($floor((write_end - clk_rise) / period_ns));
      rr_cycle = end_cycle - offset;
      env.color_changing = 1;
      env.next_clear_color = colors[(jobs + 1) % 2];
      job = queue_job(13'(11 + 16 * jobs), random_tile(), '0, -4);
      job.not_before = rr_cycle;
      repeat (WRITE_LEAD) @(posedge hclk);
      #(u_ahb.drive_delay);
      u_ahb.write(REG_CLEAR_COLOR, env.next_clear_color);
      wait_idle("clear tile during a CLEAR_COLOR write");
      env.check(job.rr_start == rr_cycle, $sformatf("bench: rr_ beat 0 in cycle %0d, planned for %0d", job.rr_start,
                                                    rr_cycle));
      note($sformatf("write ends in cycle %0d, rr_ beat 0 of seq %0d in cycle %0d, %s", end_cycle, job.seq,
                     job.rr_start, !env.known(job.tile) ? "colours mixed" :
                                   job.alternative_taken ? "new colour" : "old colour"));

      // settle the new colour
      u_ahb.idle(CONFIG_HCLK + 4);
      env.clear_color = env.next_clear_color;
      env.color_changing = 0;
      if (job.alternative_taken) taken++;
      jobs++;
    end
    note($sformatf("%0d of %0d jobs took the new colour", taken, jobs));
    check_counters("clear_color_change");
  endtask

  //--------------------------------------------------------------------------
  // lone_starts: a channel start whose other channel never comes, with traffic and faults around it

  // a job sent on one channel alone
  function automatic rmw_job queue_lone(bit write, bit [12:0] tile, longint start);
    rmw_job job;
    job = queue_job(tile, random_tile(), '1, 0);
    job.lone_write = write;
    job.lone_return = !write;
    job.not_before = start;
    return job;
  endfunction

  // CNT_PROTOCOL must have risen since the last exact count, and counts exactly from here
  task automatic protocol_rose(longint counted, longint extra, string what);
    bit [31:0] value;
    hcycles(MIRROR_HCLK + 8);
    u_ahb.read(REG_CNT_PROTOCOL, value);
    env.check(value > counted, $sformatf("%s: CNT_PROTOCOL %0d, expected more than %0d", what, value, counted));
    note($sformatf("%s: CNT_PROTOCOL %0d, %0d before", what, value, counted));
    env.cnt_protocol = value;
    env.protocol_extra = extra;
    env.sticky_protocol = 1;
  endtask

  // a lone start, then jobs every 4 cycles from offset cycles after its beat 0
  task automatic lone_then_jobs(bit [12:0] pool[$], bit write, int offset, bit [12:0] tile);
    rmw_job lone;
    rmw_job next;
    longint counted;
    longint extra;
    note($sformatf("lone %s start, jobs from %0d cycles after it", write ? "wr_" : "rr_", offset));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    lone = queue_lone(write, tile, env.cycle + 10);
    next = queue_random(pool[$urandom_range(0, pool.size() - 1)], 0);
    next.not_before = env.cycle + 10 + offset;
    for (int k = 0; k < 12; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, 0));
    wait_idle("jobs after a lone start", 3000);
    env.check(next.earlier_start() == lone.c0() + offset, $sformatf("bench: seq %0d starts %0d cycles after the lone start",
                                                                    next.seq, next.earlier_start() - lone.c0()));
    if (write) env.check(lone.sent_done, $sformatf("lone wr_ start seq %0d did not leave", lone.seq));
    protocol_rose(counted, extra, "lone start");
    check_counters("lone start");
  endtask

  task automatic test_lone_starts();
    bit [12:0] pool[$];
    int return_offsets[3] = '{5, 6, 8};
    int write_offsets[4] = '{4, 5, 6, 8};
    bit [12:0] tile;
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 2200);
    tile = 13'(7200);

    // start each channel alone with traffic behind
    foreach (return_offsets[i]) begin
      lone_then_jobs(pool, 0, return_offsets[i], tile);
      tile++;
    end
    foreach (write_offsets[i]) begin
      lone_then_jobs(pool, 1, write_offsets[i], tile);
      tile++;
    end

    // send a requested re-sent return 4 to 9 cycles after a lone wr_ start
    for (int offset = 4; offset <= 9; offset++) begin
      rmw_job fault;
      rmw_job lone;
      longint start;
      longint counted;
      longint extra;
      note($sformatf("re-sent return %0d cycles after a lone wr_ start", offset));
      counted = env.cnt_protocol;
      extra = env.protocol_extra;
      u_pipe.hold_resends = 1;
      fault = queue_poisoned(13'(quiet_tile(pool)), 1);
      wait_rereads(fault);
      start = env.cycle + 10;
      lone = queue_lone(1, tile, start);
      tile++;
      if (offset >= 8) begin
        rmw_job between;
        between = queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, 0);
        between.not_before = start + 4;
      end
      while (env.cycle < start + offset - 1) @(negedge clk);
      u_pipe.hold_resends = 0;
      wait_idle("re-sent return after a lone start", 3000);
      env.check(fault.sent_done, $sformatf("faulted seq %0d not written", fault.seq));
      protocol_rose(counted, extra, "re-sent return after a lone start");
      check_counters("re-sent return after a lone start");
    end

    // send a first return while rmw_ready is low, with a re-read outstanding
    begin
      rmw_job fault;
      bit [31:0] color;
      note("first return while rmw_ready is low, with a re-read outstanding");
      u_pipe.cut_when_not_ready = 1;
      u_pipe.hold_resends = 1;
      fault = queue_poisoned(13'(quiet_tile(pool)), 1);
      wait_rereads(fault);
      fork
        fabric_reset(6);
        wait_not_ready(60, "fabric reset with a re-read outstanding");
      join
      u_pipe.raw_return(env.cycle + 4, env.next_seq, noise_line());
      env.protocol_error(4);
      cycles(12);
      u_pipe.hold_resends = 0;
      wait_idle("faulted job after the fabric reset", 3000);
      env.check(fault.sent_done, $sformatf("faulted seq %0d not written", fault.seq));
      env.clear_color = 0;
      env.retry_limit = 3;
      hcycles(CONFIG_HCLK + 4);
      color = $urandom();
      configure(color, 3);
      tag_fill();
      wait_ready(READY_AFTER_RESET, "fill after the fault");
      for (int k = 0; k < 6; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], 0));
      wait_idle("jobs after the fill");
      check_counters("lone_starts");
    end
  endtask

  //--------------------------------------------------------------------------
  // lone_return_tail: a lone return still arriving when the next job's wr_ beat 0 comes

  // stored line of state 1 to 4
  function automatic line_t compressed_tile(int state);
    int widths[4][4] = '{'{4, 2, 0, 0}, '{8, 4, 2, 0}, '{8, 8, 4, 2}, '{8, 8, 8, 4}};
    return shaped_tile(widths[state - 1]);
  endfunction

  function automatic enables_t partial_enables();
    enables_t value;
    for (int k = 0; k < 8; k++) value[32*k +: 32] = $urandom();
    return value;
  endfunction

  // Run jobs to the pool at any skew. A count above WINDOW uses every job slot again, which shows a job that the
  // block still holds after it has left.
  task automatic pool_traffic(bit [12:0] pool[$], int count);
    for (int k = 0; k < count; k++) begin
      void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], $urandom_range(0, 8) - 4));
      while (env.waiting.size() > 8) @(negedge clk);
    end
  endtask

  // start the next round from a core reset if this one failed, so that each round tells its own outcome
  task automatic reset_after_failure(int errors_before);
    if (env.errors == errors_before) return;
    recover();
    u_pipe.running = 1;
  endtask

  // A lone rr_ start, wr_ beat 0 of the next job on its beat offset, and a clean job behind, both to one tag
  // word. The next job is poisoned on beat 3, which faults only when its tile's state uses that beat.
  task automatic lone_return_tail_round(bit [12:0] pool[$], int offset, int skew, int state, bit [12:0] word,
                                        bit [12:0] lone_tile);
    rmw_job lone;
    rmw_job poisoned;
    rmw_job clean;
    bit [12:0] first_tile;
    bit [12:0] second_tile;
    longint start;
    longint counted;
    longint extra;
    first_tile = word | 13'(5 << 2);
    second_tile = word | 13'(7 << 2);

    // store both tiles compressed
    void'(queue_job(first_tile, compressed_tile(state), '1, 0));
    void'(queue_job(second_tile, compressed_tile($urandom_range(1, 4)), '1, 0));
    wait_idle("storing the tiles");
    cycles(FWD_HOLD + 8);

    // lone start, the two jobs, then traffic and both tiles again
    note($sformatf("lone rr_ start, next wr_ beat 0 on its beat %0d with skew %0d, poison on a beat that state %0d %s",
                   offset, skew, state, state == 4 ? "uses" : "does not use"));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    lone = queue_lone(0, lone_tile, start);
    poisoned = queue_job(first_tile, random_tile(), partial_enables(), skew);
    poisoned.not_before = start + offset;
    poisoned.poison.push_back(4'b1000);
    clean = queue_job(second_tile, random_tile(), partial_enables(), 3);
    clean.not_before = start + offset + 6;
    pool_traffic(pool, WINDOW + 2);
    void'(queue_random(first_tile, 1, 4));
    void'(queue_random(second_tile, -1, 4));
    wait_idle("jobs after a lone return", 3000);

    // check the shape, then the counts
    env.check(lone.rr_start == start && poisoned.wr_start == start + offset &&
              poisoned.rr_start == start + offset + skew && clean.wr_start == start + offset + 6,
              $sformatf("bench: lone rr_ start in cycle %0d, seq %0d in %0d/%0d, seq %0d in %0d, planned from %0d",
                        lone.rr_start, poisoned.seq, poisoned.wr_start, poisoned.rr_start, clean.seq, clean.wr_start,
                        start));
    note($sformatf("lone seq %0d, seq %0d with %0d re-reads, seq %0d with %0d", lone.seq, poisoned.seq,
                   poisoned.rereads, clean.seq, clean.rereads));
    protocol_rose(counted, extra, "lone return tail");
    check_counters("lone return tail");
  endtask

  task automatic test_lone_return_tail();
    bit [12:0] pool[$];
    int offsets[7] = '{3, 3, 3, 2, 2, 1, 1};
    int skews[7] = '{2, 1, 4, 2, 4, 3, 4};
    int round;
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 2600);
    round = 0;
    foreach (offsets[i]) begin
      for (int state = 4; state >= 3; state--) begin
        int errors_before;
        errors_before = env.errors;
        lone_return_tail_round(pool, offsets[i], skews[i], state, 13'(32 * round), 13'(7400 + round));
        reset_after_failure(errors_before);
        round++;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // lone_return_parity: a lone return between two jobs of one sequence parity

  // The first job starts in cycle s, its rr_ beat 0 there too. The lone rr_ start follows lone_offset cycles later
  // and the next job's earlier channel next_offset cycles after that. With close set, the first job writes 4 beats
  // and the next one 1 beat, so that the two retire within a few cycles across the dropped number.
  task automatic lone_return_parity_round(bit [12:0] pool[$], int first_skew, int lone_offset, int next_offset,
                                          int next_skew, bit close, int state, bit [12:0] first_tile,
                                          bit [12:0] next_tile, bit [12:0] lone_tile);
    rmw_job first;
    rmw_job lone;
    rmw_job next;
    longint start;
    longint counted;
    longint extra;

    // store the first tile compressed and the next one in any state
    void'(queue_job(first_tile, compressed_tile(state), '1, 0));
    void'(queue_job(next_tile, random_tile(), '1, 0));
    wait_idle("storing the tiles");
    cycles(FWD_HOLD + 8);

    // first job, lone start, next job, then traffic and both tiles again
    note($sformatf("lone rr_ start %0d cycles after a job of skew %0d to state %0d, next job %0d cycles later, skew %0d%s",
                   lone_offset, first_skew, state, next_offset, next_skew, close ? ", 4 beats then 1" : ""));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    if (close) first = queue_job(first_tile, shaped_tile('{8, 8, 8, 8}), '1, first_skew);
    else first = queue_job(first_tile, random_tile(), partial_enables(), first_skew);
    first.not_before = start;
    lone = queue_lone(0, lone_tile, start + lone_offset);
    if (close) next = queue_job(next_tile, compressed_tile(1), '1, next_skew);
    else next = queue_job(next_tile, random_tile(), partial_enables(), next_skew);
    next.not_before = start + lone_offset + next_offset;
    pool_traffic(pool, WINDOW + 2);
    void'(queue_random(first_tile, 2, 4));
    void'(queue_random(next_tile, -2, 4));
    wait_idle("jobs around a lone return", 3000);

    // check the shape, then the counts
    env.check(first.rr_start == start && lone.rr_start == start + lone_offset &&
              next.earlier_start() == start + lone_offset + next_offset && first.seq[0] == next.seq[0],
              $sformatf("bench: seq %0d from %0d, lone seq %0d in %0d, seq %0d from %0d, planned from %0d",
                        first.seq, first.rr_start, lone.seq, lone.rr_start, next.seq, next.earlier_start(), start));
    protocol_rose(counted, extra, "lone return between jobs");
    check_counters("lone return between jobs");
  endtask

  task automatic test_lone_return_parity();
    bit [12:0] pool[$];
    int shapes[11][5] = '{'{-4, 4, 4, 2, 0}, '{-4, 4, 4, 0, 0}, '{-4, 4, 4, -2, 0}, '{-4, 5, 3, 2, 0},
                          '{-3, 4, 4, 2, 0}, '{-2, 4, 4, 1, 0}, '{0, 4, 4, 2, 0}, '{-4, 6, 4, 1, 0}, '{-4, 4, 5, 4, 0},
                          '{-4, 4, 4, 1, 1}, '{-4, 4, 4, -1, 1}};
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 2600);
    foreach (shapes[i]) begin
      int errors_before;
      errors_before = env.errors;
      lone_return_parity_round(pool, shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], shapes[i][4] != 0,
                               1 + i % 4, 13'(4 + 128 * i), 13'(51 + 128 * i), 13'(7400 + i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // missing_run: two or more numbers in a row without a job

  // Lone rr_ starts 4 cycles apart, then twenty jobs from offset cycles after the last one. Behind a long gap
  // (on_slot) nothing is pending, so every job must leave in its issue slot.
  task automatic missing_round(bit [12:0] pool[$], int missing, int offset, bit on_slot, bit [12:0] lone_tile);
    rmw_job lone[$];
    rmw_job first;
    longint start;
    longint counted;
    longint extra;
    note($sformatf("%0d lone rr_ starts in a row, jobs from %0d cycles after the last", missing, offset));
    for (int k = 0; k < 8; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], 1));
    wait_idle("traffic before the lone starts");
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    for (int k = 0; k < missing; k++) lone.push_back(queue_lone(0, 13'(lone_tile + k), start + 4 * k));
    first = queue_random(pool[$urandom_range(0, pool.size() - 1)], -2);
    first.not_before = start + 4 * (missing - 1) + offset;
    for (int k = 0; k < 19; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], -2, $urandom_range(4, 5)));
    u_array.exact_slots = on_slot;
    wait_idle("jobs after lone starts", 3000);
    u_array.exact_slots = 0;
    env.check(first.rr_start == start + 4 * (missing - 1) + offset,
              $sformatf("bench: seq %0d starts in cycle %0d", first.seq, first.rr_start));
    note($sformatf("lone seqs %0d to %0d, seq %0d left in cycle %0d, issue slot %0d", lone[0].seq, lone[missing - 1].seq,
                   first.seq, first.last_beat - first.beats() + 1, first.slot()));
    protocol_rose(counted, extra, "lone starts in a row");
    check_counters("lone starts in a row");
  endtask

  // A job whose number is ahead of the expected one, behind lead legal jobs and a job of 4 beats. Its line and
  // state are open, and it and every job after it must leave.
  task automatic skipped_round(bit [12:0] pool[$], int ahead, int lead, bit [12:0] tile);
    rmw_job wide;
    rmw_job skipped;
    rmw_job last;
    longint counted;
    longint extra;
    int skew;
    note($sformatf("job %0d numbers ahead, behind %0d jobs", ahead, lead));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    for (int k = 0; k < lead; k++) void'(queue_random(pool[$urandom_range(0, pool.size() - 1)], 1));

    // Send 4 beats and then 1 beat 4 cycles later, so that the two jobs around the skipped numbers retire in
    // successive cycles.
    skew = $urandom_range(0, 8) - 4;
    wide = queue_job(pool[$urandom_range(0, pool.size() - 1)], shaped_tile('{8, 8, 8, 8}), '1, skew);
    env.next_seq = env.next_seq + 6'(ahead);
    skipped = queue_job(tile, compressed_tile(1), '1, skew, 4);
    skipped.ahead = 1;

    // run enough jobs after it for the numbers to wrap, so that the skipped numbers carry jobs again
    pool_traffic(pool, 69);
    last = queue_random(pool[$urandom_range(0, pool.size() - 1)], 0);
    wait_idle("jobs after a skipped number", 3000);
    env.check(skipped.sent_done, $sformatf("seq %0d, %0d numbers ahead, did not leave", skipped.seq, ahead));
    note($sformatf("seq %0d last beat in cycle %0d, seq %0d in %0d", wide.seq, wide.last_beat, skipped.seq,
                   skipped.last_beat));
    env.check(last.sent_done, $sformatf("seq %0d, the last job after the skipped numbers, did not leave", last.seq));
    protocol_rose(counted, extra, "skipped number");
    check_counters("skipped number");
  endtask

  task automatic test_missing_run();
    bit [12:0] pool[$];
    int missing[4] = '{2, 3, 2, 3};
    int offsets[4] = '{48, 48, 4, 5};
    bit on_slot[4] = '{1, 1, 0, 0};
    int aheads[4] = '{1, 2, 2, 3};
    int leads[4] = '{4, 0, 4, 4};
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 2900);
    foreach (missing[i]) begin
      int errors_before;
      errors_before = env.errors;
      missing_round(pool, missing[i], offsets[i], on_slot[i], 13'(7400 + 4 * i));
      reset_after_failure(errors_before);
    end
    foreach (aheads[i]) begin
      int errors_before;
      errors_before = env.errors;
      skipped_round(pool, aheads[i], leads[i], 13'(7500 + i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // lone_write_burst: lone wr_ starts in a row, then jobs whose returns wait behind their passes

  // Lone wr_ starts lone_gap cycles apart, then a job whose rr_ beat 0 comes offset cycles after the last of them
  // and a second job 5 cycles later, both rr_ first and to compressed tiles.
  task automatic lone_write_burst_round(bit [12:0] pool[$], int lones, int lone_gap, int offset, int first_skew,
                                        bit [12:0] first_tile, bit [12:0] second_tile, bit [12:0] lone_tile);
    rmw_job lone[$];
    rmw_job first;
    rmw_job second;
    longint start;
    longint last_lone;
    longint counted;
    longint extra;

    // store both tiles compressed
    void'(queue_job(first_tile, compressed_tile($urandom_range(1, 4)), '1, 0));
    void'(queue_job(second_tile, compressed_tile($urandom_range(1, 4)), '1, 0));
    wait_idle("storing the tiles");
    cycles(FWD_HOLD + 8);

    // lone starts, the two jobs, then traffic and both tiles again
    note($sformatf("%0d lone wr_ starts %0d cycles apart, next rr_ beat 0 %0d cycles after the last, skew %0d",
                   lones, lone_gap, offset, first_skew));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    for (int k = 0; k < lones; k++) lone.push_back(queue_lone(1, 13'(lone_tile + k), start + lone_gap * k));
    last_lone = start + lone_gap * (lones - 1);
    first = queue_job(first_tile, random_tile(), partial_enables(), first_skew);
    first.not_before = last_lone + offset;
    second = queue_job(second_tile, random_tile(), partial_enables(), -4);
    second.not_before = last_lone + offset + 5;
    pool_traffic(pool, 12);
    void'(queue_random(first_tile, 1, 4));
    void'(queue_random(second_tile, -2, 4));
    pool_traffic(pool, 8);
    wait_idle("jobs after lone wr_ starts", 3000);

    // check the shape, then the counts
    env.check(lone[lones - 1].wr_start == last_lone && first.rr_start == last_lone + offset &&
              second.rr_start == last_lone + offset + 5,
              $sformatf("bench: last lone wr_ start in cycle %0d, seq %0d rr_ in %0d, seq %0d rr_ in %0d, planned from %0d",
                        lone[lones - 1].wr_start, first.seq, first.rr_start, second.seq, second.rr_start, start));
    foreach (lone[i]) env.check(lone[i].sent_done, $sformatf("lone wr_ start seq %0d did not leave", lone[i].seq));
    note($sformatf("lone seqs %0d to %0d, seq %0d left in cycle %0d, seq %0d in %0d", lone[0].seq, lone[lones - 1].seq,
                   first.seq, first.last_beat - first.beats() + 1, second.seq, second.last_beat - second.beats() + 1));
    protocol_rose(counted, extra, "lone wr_ starts in a row");
    check_counters("lone wr_ starts in a row");
  endtask

  task automatic test_lone_write_burst();
    bit [12:0] pool[$];
    int shapes[10][4] = '{'{3, 6, 1, -3}, '{3, 5, 1, -3}, '{3, 4, 2, -2}, '{3, 6, 3, -1}, '{3, 4, 4, 0},
                          '{2, 6, 1, -3}, '{2, 4, 2, -3}, '{2, 5, 3, -2}, '{2, 4, 4, -1}, '{3, 4, 1, -4}};
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 2300);
    foreach (shapes[i]) begin
      int errors_before;
      errors_before = env.errors;
      lone_write_burst_round(pool, shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], 13'(49 + 128 * i),
                             13'(18 + 128 * i), 13'(7400 + 4 * i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // forward_after_hole: a job forwards from a retired job 32 numbers back, with a number without a pass between

  // A poisoned job to the source tile, then 31 numbers at full rate with a lone rr_ start at position hole, so that
  // the window is full until the source retires. Two jobs follow at once, the second to the source tile.
  task automatic forward_after_hole_round(bit [12:0] pool[$], int hole, int skew, bit [12:0] source_tile,
                                          bit [12:0] between_tile, bit [12:0] lone_tile);
    rmw_job source;
    rmw_job last;
    rmw_job between;
    rmw_job later;
    longint counted;
    longint extra;

    // store the source tile compressed
    void'(queue_job(source_tile, compressed_tile($urandom_range(1, 4)), '1, 0));
    wait_idle("storing the source tile");
    cycles(FWD_HOLD + 8);

    // fault, the run of numbers with its hole, then the two jobs behind the window
    note($sformatf("lone rr_ start %0d numbers after a poisoned job, window full, skew %0d", hole + 1, skew));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    u_pipe.hold_resends = 1;
    source = queue_job(source_tile, random_tile(), partial_enables(), skew);
    source.poison.push_back(used_poison(source_tile));
    source.poison.push_back(4'b0000);
    for (int k = 0; k < WINDOW - 1; k++) begin
      if (k == hole) last = queue_lone(0, lone_tile, 0);
      else last = queue_random(pool[$urandom_range(0, pool.size() - 1)], skew);
    end
    between = queue_random(between_tile, skew);
    later = queue_job(source_tile, random_tile(), partial_enables(), skew);
    wait_rereads(source);
    wait_started(last);
    if (!last.lone_return) cycles(8);
    u_pipe.hold_resends = 0;
    wait_idle("jobs behind a full window", 3000);

    // check the shape, then the counts
    env.check(later.forwarded && same(later.previous, source) && later.seq == source.seq + 6'd33 &&
              between.earlier_start() > source.last_beat + RETIRE_CYCLES,
              $sformatf("bench: seq %0d from cycle %0d forwards %0d from seq %0d, last beat %0d, seq %0d from %0d",
                        later.seq, later.wr_start, later.forwarded, source.seq, source.last_beat, between.seq,
                        between.earlier_start()));
    note($sformatf("seq %0d last beat in cycle %0d, seq %0d wr_ beat 0 in %0d", source.seq, source.last_beat,
                   later.seq, later.wr_start));
    pool_traffic(pool, 8);
    void'(queue_random(source_tile, 0, 4));
    wait_idle("traffic after the forwarding job");
    protocol_rose(counted, extra, "forward after a hole");
    check_counters("forward after a hole");
  endtask

  task automatic test_forward_after_hole();
    bit [12:0] pool[$];
    int holes[6] = '{28, 0, 15, 29, 29, 7};
    int skews[6] = '{1, 0, -2, 4, -4, 2};
    start_up($urandom(), 3);
    seed_tiles(pool, 31, 9);
    foreach (holes[i]) begin
      int errors_before;
      errors_before = env.errors;
      forward_after_hole_round(pool, holes[i], skews[i], 13'(4096 + 64 * i), 13'(4097 + 64 * i), 13'(7400 + i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // late_mark_hole: a number without a job inside the range of an abort or a rollback

  // dw_replay low from the second cycle after the last late beat, once nothing is unretired
  task automatic replay_falls(string what);
    longint waited;
    waited = 0;
    while (!(env.all_retired() && u_pipe.idle() && none(u_array.sending)) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) env.error($sformatf("%s: jobs still in flight after %0d cycles", what, waited));
    repeat (3) @(negedge clk);
    for (int k = 0; k < 40; k++) begin
      env.check(dw_replay === 1'b0, $sformatf("%s: dw_replay high %0d cycles after the last late beat in %0d, no job unretired",
                                              what, env.cycle - u_array.last_late_beat, u_array.last_late_beat));
      if (dw_replay !== 1'b0) break;
      @(negedge clk);
    end
  endtask

  // A job wr_ first, a lone rr_ start, a second job wr_ first, and an abort of the first in the cycle after its
  // beat 0. Nothing follows.
  task automatic abort_hole_round(int lone_offset, int next_offset, int skew, int abort_delay, bit [12:0] first_tile,
                                  bit [12:0] next_tile, bit [12:0] lone_tile);
    rmw_job first;
    rmw_job lone;
    rmw_job next;
    longint start;
    longint counted;
    longint extra;
    note($sformatf("lone rr_ start %0d cycles after a job of skew %0d, next job %0d later, abort %0d after beat 0",
                   lone_offset, skew, next_offset, abort_delay));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    first = queue_job(first_tile, random_tile(), '1, skew);
    first.not_before = start;
    lone = queue_lone(0, lone_tile, start + lone_offset);
    next = queue_job(next_tile, random_tile(), '1, skew);
    next.not_before = start + lone_offset + next_offset;
    wait_started(first);
    abort_at(first.seq, first.slot() + abort_delay);
    replay_falls("abort over a hole");
    env.check(first.starts == 2 && lone.rr_start == start + lone_offset &&
              next.earlier_start() == start + lone_offset + next_offset,
              $sformatf("bench: seq %0d sent %0d times, lone seq %0d in %0d, seq %0d from %0d, planned from %0d",
                        first.seq, first.starts, lone.seq, lone.rr_start, next.seq, next.earlier_start(), start));
    protocol_rose(counted, extra, "abort over a hole");
    check_counters("abort over a hole", 0);
  endtask

  // Two lone wr_ starts, a lone rr_ start next, then jobs at full rate to three tiles at any skew, so that egress
  // runs late and forwarding reads meet late pack reads. Nothing follows.
  task automatic rollback_hole_round(int gap, int offset, int jobs, bit [12:0] tile, bit [12:0] lone_tile);
    rmw_job first;
    longint start;
    longint counted;
    longint extra;
    note($sformatf("two lone wr_ starts and a lone rr_ start %0d cycles apart, %0d jobs from %0d cycles later",
                   gap, jobs, offset));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    start = env.cycle + 10;
    void'(queue_lone(1, lone_tile, start));
    void'(queue_lone(1, 13'(lone_tile + 1), start + gap));
    void'(queue_lone(0, 13'(lone_tile + 2), start + 2 * gap));
    first = queue_random(tile, $urandom_range(0, 8) - 4);
    first.not_before = start + 2 * gap + offset;
    for (int k = 1; k < jobs; k++) void'(queue_random(13'(tile + 8 * $urandom_range(0, 2)), $urandom_range(0, 8) - 4));
    replay_falls("lone starts before late jobs");
    protocol_rose(counted, extra, "lone starts before late jobs");
    check_counters("lone starts before late jobs", 0);
  endtask

  task automatic test_late_mark_hole();
    int abort_shapes[6][4] = '{'{10, 1, 4, 1}, '{10, 2, 4, 1}, '{8, 1, 3, 1}, '{10, 1, 4, 2}, '{6, 2, 2, 1}, '{9, 3, 4, 1}};
    int rollback_shapes[12][3] = '{'{4, 3, 12}, '{4, 1, 12}, '{5, 1, 10}, '{6, 4, 12}, '{5, 5, 8}, '{4, 3, 10},
                                    '{6, 1, 12}, '{4, 2, 12}, '{5, 2, 12}, '{4, 4, 10}, '{6, 3, 10}, '{5, 3, 12}};
    start_up($urandom(), 3);
    foreach (abort_shapes[i]) begin
      int errors_before;
      errors_before = env.errors;
      abort_hole_round(abort_shapes[i][0], abort_shapes[i][1], abort_shapes[i][2], abort_shapes[i][3],
                       13'(59 + 128 * i), 13'(49 + 128 * i), 13'(7400 + i));
      reset_after_failure(errors_before);
    end
    foreach (rollback_shapes[i]) begin
      int errors_before;
      errors_before = env.errors;
      rollback_hole_round(rollback_shapes[i][0], rollback_shapes[i][1], rollback_shapes[i][2], 13'(7500 + 32 * i),
                          13'(7800 + 4 * i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // lone_write_reread: a lone wr_ start while a re-read is outstanding, then jobs at the widest skew

  task automatic lone_write_reread_round(bit [12:0] pool[$], int jobs, int lead, int skew, bit [12:0] lone_tile);
    rmw_job fault;
    rmw_job lone;
    rmw_job first;
    rmw_job last;
    longint start;
    longint counted;
    longint extra;
    note($sformatf("lone wr_ start with a re-read outstanding, %0d jobs %0d cycles later at skew %0d", jobs, lead, skew));
    counted = env.cnt_protocol;
    extra = env.protocol_extra;
    u_pipe.hold_resends = 1;
    fault = queue_poisoned(13'(quiet_tile(pool)), 1);
    wait_rereads(fault);
    start = env.cycle + 10;
    lone = queue_lone(1, lone_tile, start);
    first = queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, skew);
    first.not_before = start + lead;
    last = first;
    for (int k = 1; k < jobs; k++) last = queue_random(pool[$urandom_range(0, pool.size() - 1)] ^ 13'h1000, skew);
    wait_started(last);
    cycles(12);
    u_pipe.hold_resends = 0;
    wait_idle("jobs behind a lone wr_ start", 3000);
    env.check(fault.sent_done && lone.sent_done && first.earlier_start() == start + lead,
              $sformatf("bench: faulted seq %0d sent %0d, lone seq %0d sent %0d, seq %0d from %0d, planned from %0d",
                        fault.seq, fault.sent_done, lone.seq, lone.sent_done, first.seq, first.earlier_start(), start));
    protocol_rose(counted, extra, "lone wr_ start with a re-read outstanding");
    check_counters("lone wr_ start with a re-read outstanding");
  endtask

  task automatic test_lone_write_reread();
    bit [12:0] pool[$];
    int shapes[6][3] = '{'{10, 4, 4}, '{12, 5, 4}, '{10, 6, 4}, '{16, 4, 3}, '{10, 8, 4}, '{12, 4, -4}};
    start_up($urandom(), 3);
    seed_tiles(pool, 24, 3300);
    foreach (shapes[i]) begin
      int errors_before;
      errors_before = env.errors;
      lone_write_reread_round(pool, shapes[i][0], shapes[i][1], shapes[i][2], 13'(7400 + i));
      reset_after_failure(errors_before);
    end
  endtask

  //--------------------------------------------------------------------------
  // run selection

  // power-up of the next case of a list: bench models back to their defaults, both resets
  task automatic restart();
    u_pipe.running = 0;
    ready_may_fall();
    bist_checking = 0;
    abort_noise = 0;
    aim_abort_cycle = -1;
    bist_start = 0;
    u_pipe.noise = 1;
    u_pipe.hold_resends = 0;
    u_pipe.reset_noise = 0;
    u_pipe.resend_break = 0;
    u_pipe.cut_when_not_ready = 0;
    u_pipe.resend_delay_max = 6;
    u_pipe.ignore_window = 0;
    u_pipe.relaxed = 0;
    u_array.relaxed = 0;
    u_array.quiet_ignored = 0;
    u_array.exact_slots = 0;
    u_ahb.noise_in_reset = 0;
    u_ahb.wait_limit = 0;
    u_ahb.bus_idle();
    fork
      begin
        @(posedge clk);
        #(reset_delay);
        rst_n = 0;
      end
      begin
        @(posedge hclk);
        #(reset_delay);
        hresetn = 0;
      end
    join
    env.lose_jobs(env.cycle);
    u_pipe.flush();
    u_array.reset_state();
    env.clear_counters();
    env.fill_tags();
    env.sticky_limit = 0;
    env.sticky_protocol = 0;
    env.sticky_decode = 0;
    env.sticky_unsure = 0;
    env.relaxed = 0;
    env.clear_color = 0;
    env.color_changing = 0;
    env.retry_limit = 3;
    bist_done_expected = 0;
    bist_fail_expected = 0;
  endtask

  task automatic run_case(string name);
    case (name)
      "workload": test_workload();
      "codec": test_codec();
      "same_tile": test_same_tile();
      "poison": test_poison();
      "abort": test_abort();
      "resets": test_resets();
      "ahb": test_ahb();
      "protocol": test_protocol();
      "random": test_random();
      "bist_fault": test_bist_fault();
      "clear_id": test_clear_id();
      "clear_traffic": test_clear_traffic();
      "clear_repeat": test_clear_repeat();
      "clear_fill": test_clear_fill();
      "clear_in_reset": test_clear_in_reset();
      "clear_resets": test_clear_resets();
      "clear_first_access": test_clear_first_access();
      "clear_bist": test_clear_bist();
      "decode_map": test_decode_map();
      "decode_sticky": test_decode_sticky();
      "decode_meets": test_decode_meets();
      "decode_resets": test_decode_resets();
      "cut_job_reset": test_cut_job_reset();
      "fault_in_reset": test_fault_in_reset();
      "clear_color_change": test_clear_color_change();
      "lone_starts": test_lone_starts();
      "lone_return_tail": test_lone_return_tail();
      "lone_return_parity": test_lone_return_parity();
      "missing_run": test_missing_run();
      "lone_write_burst": test_lone_write_burst();
      "forward_after_hole": test_forward_after_hole();
      "late_mark_hole": test_late_mark_hole();
      "lone_write_reread": test_lone_write_reread();
      default: env.error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    longint timeout_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    timeout_ns = 200000;
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if ($test$plusargs("trace")) begin
      u_array.trace = 1;
      u_pipe.trace = 1;
      trace_ready = 1;
    end
    fork
      begin
        #(timeout_ns * 1.0);
        env.error($sformatf("watchdog: no verdict after %0d ns", timeout_ns));
        finish_run();
      end
    join_none

    // A comma-separated list runs its cases one after the other, each from a power-up. A case stops at its first
    // burst of errors and the next one still runs, so that a failing run tells every case that fails.
    begin
      string names[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        int errors_before;
        errors_before = env.errors;
        case_name = names[i];
        if (i > 0) restart();
        fork
          begin
            fork
              run_case(names[i]);
              while (env.errors - errors_before < max_errors) @(negedge clk);
            join_any
            disable fork;
          end
        join
        $display("[%0d] case %s: %0d errors", env.cycle, names[i], env.errors - errors_before);
      end
    end
    finish_run();
  end

endmodule
