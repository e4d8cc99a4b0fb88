// Reset of one domain against the crossing handshakes, with skew between the reset's loads
`timescale 1ns/1ps

module ccl_reset_race_tb;

  `include "branches.svh"

  // Words as the crossings carry them
  localparam int CONFIG_BITS = 49;
  localparam int CORE_SOURCE_BITS = 57;
  localparam logic [48:0] CONFIG_DEFAULT = {11'd1024, 22'd1, 8'hC0, 8'h80};
  localparam logic [48:0] CONFIG_WRITTEN = ~CONFIG_DEFAULT;
  localparam logic [117:0] STATUS_BEFORE = {32'hFFFF_FFFF, 24'hFF_FFFF, {4{11'h7FF}}, 16'd1, 1'b1, 1'b1};
  localparam logic [117:0] STATUS_CLEARED = 118'd0;
  localparam logic [117:0] STATUS_CLEARED_VALID = 118'd1;

  localparam real RESET_NS = 100.0;
  localparam real COPY_LIMIT_NS = 500.0;
  localparam real CORE_COPY_LIMIT_NS = 200.0;
  localparam real TICK_NS = 0.1;
  localparam real SWEEP_NS = 300.0;
  localparam real SKEW_SHARE = 0.9;

  localparam int LATE_GATES = 0;
  localparam int LATE_CLEARS = 1;
  localparam int SPREAD = 2;

  real clk_period_ns = 8.695;
  real apb_period_ns = 20.0;
  int offsets = 150;
  integer seed = 1;
  integer jitter_seed = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [RST_N_BRANCHES-1:0] rst_n_branch = '0;
  logic [APB_RST_N_BRANCHES-1:0] apb_rst_n_branch = '0;
  bit core_reset_on = 1'b1;
  bit apb_reset_on = 1'b1;

  // Jitter of up to 1 ns on each apb_clk phase moves the two clocks against each other, because
  // with exact periods the handshake settles into a few phase relations and misses the others.
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("seed=%d", seed));
    jitter_seed = seed + 1;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        #(apb_period_ns / 2.0 + real'($unsigned($random(jitter_seed)) % 21) * 0.1 - 1.0);
        apb_clk = ~apb_clk;
      end
    join_none
  end

  // Register file and core sources
  logic [48:0] registers = CONFIG_DEFAULT;
  logic fold_busy = 1'b0;
  logic frame_done = 1'b0;
  logic [23:0] queue_high_water = '0;
  logic [31:0] stall_cycles = '0;

  logic cfg_valid;
  logic [7:0] cfg_grow;
  logic [7:0] cfg_seed;
  logic [21:0] cfg_min_area;
  logic [10:0] cfg_frame_lines;
  logic status_cfg_valid;
  logic status_fold_busy;
  logic [15:0] status_frame_count;
  logic [10:0] status_regions;
  logic [10:0] status_labels_used;
  logic [10:0] status_short_lines;
  logic [10:0] status_long_lines;
  logic [23:0] status_queue_high_water;
  logic [31:0] status_stall_cycles;

  ccl_cdc dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .rst_n_branch            (rst_n_branch),
    .apb_clk                 (apb_clk),
    .apb_rst_n               (apb_rst_n),
    .apb_rst_n_branch        (apb_rst_n_branch),
    .apb_grow_threshold      (registers[7:0]),
    .apb_seed_threshold      (registers[15:8]),
    .apb_min_area            (registers[37:16]),
    .apb_frame_lines         (registers[48:38]),
    .cfg_valid               (cfg_valid),
    .cfg_grow                (cfg_grow),
    .cfg_seed                (cfg_seed),
    .cfg_min_area            (cfg_min_area),
    .cfg_frame_lines         (cfg_frame_lines),
    .fold_busy               (fold_busy),
    .frame_done              (frame_done),
    .regions_reported        (11'h7FF),
    .labels_used             (11'h7FF),
    .short_lines             (11'h7FF),
    .long_lines              (11'h7FF),
    .queue_high_water        (queue_high_water),
    .stall_cycles            (stall_cycles),
    .status_cfg_valid        (status_cfg_valid),
    .status_fold_busy        (status_fold_busy),
    .status_frame_count      (status_frame_count),
    .status_regions          (status_regions),
    .status_labels_used      (status_labels_used),
    .status_short_lines      (status_short_lines),
    .status_long_lines       (status_long_lines),
    .status_queue_high_water (status_queue_high_water),
    .status_stall_cycles     (status_stall_cycles)
  );

  wire [48:0] config_copy = {cfg_frame_lines, cfg_min_area, cfg_seed, cfg_grow};
  wire [117:0] status_copy = {status_stall_cycles, status_queue_high_water, status_long_lines, status_short_lines,
                              status_labels_used, status_regions, status_frame_count, status_fold_busy,
                              status_cfg_valid};

  // Failures, by crossing and skew
  int failures [2][3];
  int resets [2][3];
  int mid_handshake [2][3];
  int crossing = 0;
  int skew = 0;

  function automatic string skew_name(input int kind);
    if (kind == LATE_GATES) return "gate inputs late";
    if (kind == LATE_CLEARS) return "clear pins late";
    return "spread";
  endfunction

  task automatic report(input string message);
    failures[crossing][skew]++;
    if (failures[crossing][skew] <= 3) $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // Configuration copy in the core, checked while the core is out of reset
  logic [48:0] config_seen = CONFIG_DEFAULT;
  realtime config_changed_at = 0.0;

  always @(negedge clk) begin
    if (config_copy !== config_seen) begin
      if (!core_reset_on) begin
        if (config_copy !== CONFIG_DEFAULT && config_copy !== CONFIG_WRITTEN) begin
          report($sformatf("core copied a mixed configuration %h (written %h, reset values %h)",
                           config_copy, CONFIG_WRITTEN, CONFIG_DEFAULT));
        end else if (apb_reset_on) begin
          report($sformatf("core copy changed to %h while apb_rst_n was asserted", config_copy));
        end
      end
      config_seen = config_copy;
      config_changed_at = $realtime;
    end
  end

  // Status copy on the APB side, checked while the register file is out of reset
  logic [117:0] status_seen = STATUS_CLEARED;
  realtime status_changed_at = 0.0;

  always @(negedge apb_clk) begin
    if (status_copy !== status_seen) begin
      if (!apb_reset_on) begin
        if (status_copy !== STATUS_BEFORE && status_copy !== STATUS_CLEARED && status_copy !== STATUS_CLEARED_VALID) begin
          report($sformatf("register file copied a mixed status %h (before the reset %h)", status_copy,
                           STATUS_BEFORE));
        end else if (core_reset_on) begin
          report($sformatf("status copy changed to %h while rst_n was asserted", status_copy));
        end
      end
      status_seen = status_copy;
      status_changed_at = $realtime;
    end
  end

  task automatic finish_failed(input string message);
    $display("FAIL %0.3f ns: %s", $realtime, message);
    $display("RESET RACE FAIL");
    $finish;
  endtask

  task automatic wait_config(input logic [48:0] word, input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (config_copy !== word || cfg_valid !== 1'b1) begin
      if ($realtime - start > limit_ns) begin
        finish_failed($sformatf("no configuration copy %h within %0.0f ns %s, core copy %h", word, limit_ns, what,
                                config_copy));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_status(input logic [117:0] word, input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (status_copy !== word) begin
      if ($realtime - start > limit_ns) begin
        finish_failed($sformatf("no status copy %h within %0.0f ns %s, copy %h", word, limit_ns, what, status_copy));
      end
      @(negedge apb_clk);
    end
  endtask

  // Reset assertion with skew
  // Each load of the reset inside ccl_cdc, and each bit that the reset clears in the register
  // file or the core, sees the assertion at its own time within the skew bound. The bound is
  // below one period, as the constraints' maximum delay on the reset ports allows.
  int delay_ticks [APB_RST_N_BRANCHES + RST_N_BRANCHES];
  int data_ticks [CONFIG_BITS + CORE_SOURCE_BITS];

  function automatic int draw(input int limit);
    return $unsigned($random(seed)) % (limit + 1);
  endfunction

  task automatic assert_apb_reset(input int kind);
    int limit;
    limit = int'(SKEW_SHARE * apb_period_ns / TICK_NS);
    for (int index = 0; index < APB_RST_N_BRANCHES; index++) begin
      if (kind == LATE_GATES) delay_ticks[index] = APB_RST_N_CLEARS[index] ? 0 : limit;
      else if (kind == LATE_CLEARS) delay_ticks[index] = APB_RST_N_CLEARS[index] ? limit : 0;
      else delay_ticks[index] = draw(limit);
    end
    for (int index = 0; index < CONFIG_BITS; index++) data_ticks[index] = draw(limit);

    apb_reset_on = 1'b1;
    apb_rst_n = 1'b0;
    for (int tick = 0; tick <= limit; tick++) begin
      for (int index = 0; index < APB_RST_N_BRANCHES; index++) begin
        if (delay_ticks[index] == tick) apb_rst_n_branch[index] = 1'b0;
      end
      for (int index = 0; index < CONFIG_BITS; index++) begin
        if (data_ticks[index] == tick) registers[index] = CONFIG_DEFAULT[index];
      end
      #(TICK_NS);
    end
  endtask

  task automatic assert_core_reset(input int kind);
    int limit;
    limit = int'(SKEW_SHARE * clk_period_ns / TICK_NS);
    for (int index = 0; index < RST_N_BRANCHES; index++) begin
      if (kind == LATE_GATES) delay_ticks[index] = RST_N_CLEARS[index] ? 0 : limit;
      else if (kind == LATE_CLEARS) delay_ticks[index] = RST_N_CLEARS[index] ? limit : 0;
      else delay_ticks[index] = draw(limit);
    end
    for (int index = 0; index < CORE_SOURCE_BITS; index++) data_ticks[index] = draw(limit);

    core_reset_on = 1'b1;
    rst_n = 1'b0;
    for (int tick = 0; tick <= limit; tick++) begin
      for (int index = 0; index < RST_N_BRANCHES; index++) begin
        if (delay_ticks[index] == tick) rst_n_branch[index] = 1'b0;
      end
      for (int index = 0; index < CORE_SOURCE_BITS; index++) begin
        if (data_ticks[index] == tick) begin
          if (index < 32) stall_cycles[index] = 1'b0;
          else if (index < 56) queue_high_water[index - 32] = 1'b0;
          else fold_busy = 1'b0;
        end
      end
      #(TICK_NS);
    end
  endtask

  // Release comes from a reset synchronizer, so it follows a clock edge
  task automatic release_apb_reset();
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    apb_rst_n_branch = '1;
    apb_reset_on = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    rst_n_branch = '1;
    core_reset_on = 1'b0;
  endtask

  // Status sources: one frame end and full counters, all taking effect at one clk edge
  task automatic fill_status();
    @(posedge clk);
    #1.0;
    frame_done = 1'b1;
    @(posedge clk);
    #1.0;
    frame_done = 1'b0;
    stall_cycles = '1;
    queue_high_water = '1;
    fold_busy = 1'b1;
  endtask

  task automatic write_registers();
    @(posedge apb_clk);
    #1.0;
    registers = CONFIG_WRITTEN;
  endtask

  // One register file reset, a given time after the core's copy of the written settings
  task automatic configuration_reset(input int kind, input real offset_ns);
    realtime start;
    start = config_changed_at + offset_ns;
    if (start > $realtime) #(start - $realtime);
    resets[crossing][kind]++;
    if (dut.cfg_acknowledge === 1'b1 && dut.cfg_request === 1'b1) mid_handshake[crossing][kind]++;

    start = $realtime;
    assert_apb_reset(kind);
    #(RESET_NS - ($realtime - start));
    release_apb_reset();
    wait_config(CONFIG_DEFAULT, COPY_LIMIT_NS, "after apb_rst_n");

    write_registers();
    wait_config(CONFIG_WRITTEN, COPY_LIMIT_NS, "after the write");
    wait_status(STATUS_BEFORE, COPY_LIMIT_NS, "after apb_rst_n");
  endtask

  // One core reset, a given time after the register file's copy of the filled status
  task automatic status_reset(input int kind, input real offset_ns);
    realtime start;
    start = status_changed_at + offset_ns;
    if (start > $realtime) #(start - $realtime);
    resets[crossing][kind]++;
    if (dut.status_acknowledge === 1'b1 && dut.status_request === 1'b1) mid_handshake[crossing][kind]++;

    start = $realtime;
    assert_core_reset(kind);
    #(RESET_NS - ($realtime - start));
    release_core_reset();
    wait_status(STATUS_CLEARED_VALID, CORE_COPY_LIMIT_NS + COPY_LIMIT_NS, "after rst_n");

    fill_status();
    wait_status(STATUS_BEFORE, COPY_LIMIT_NS, "after the frame end");
    wait_config(CONFIG_WRITTEN, COPY_LIMIT_NS, "after rst_n");
  endtask

  initial begin
    int failed;
    real offset_ns;
    string crossing_name;
    #1.0;

    // Both domains from reset to written settings and filled status
    release_apb_reset();
    release_core_reset();
    wait_config(CONFIG_DEFAULT, CORE_COPY_LIMIT_NS + COPY_LIMIT_NS, "after the first reset");
    write_registers();
    wait_config(CONFIG_WRITTEN, COPY_LIMIT_NS, "after the first write");
    fill_status();
    wait_status(STATUS_BEFORE, COPY_LIMIT_NS, "after the first frame end");

    // Resets swept over the handshake rounds
    for (int index = 0; index < 2; index++) begin
      crossing = index;
      for (int kind = LATE_GATES; kind <= SPREAD; kind++) begin
        skew = kind;
        for (int step = 0; step < offsets; step++) begin
          offset_ns = SWEEP_NS * real'(step) / real'(offsets) + real'(draw(9)) * TICK_NS;
          if (crossing == 0) configuration_reset(kind, offset_ns);
          else status_reset(kind, offset_ns);
        end
      end
    end

    failed = 0;
    for (int index = 0; index < 2; index++) begin
      for (int kind = LATE_GATES; kind <= SPREAD; kind++) begin
        if (index == 0) crossing_name = "configuration crossing under apb_rst_n";
        else crossing_name = "status crossing under rst_n";
        $display("%s, %s: %0d resets, %0d with the acknowledge up before the copy, %0d failures", crossing_name,
                 skew_name(kind), resets[index][kind], mid_handshake[index][kind], failures[index][kind]);
        failed += failures[index][kind];
        if (mid_handshake[index][kind] == 0) begin
          $display("FAIL no reset came with the acknowledge up before the copy");
          failed++;
        end
      end
    end
    if (failed == 0) $display("RESET RACE PASS");
    else $display("RESET RACE FAIL");
    $finish;
  end

endmodule
