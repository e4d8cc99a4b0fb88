`timescale 1ns / 1ps

// Top-level testbench of the Baikal-CCL labeling engine
module ccl_tb;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_GROW = 12'h004;
  localparam logic [11:0] ADDRESS_SEED = 12'h008;
  localparam logic [11:0] ADDRESS_MIN_AREA = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_LINES = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_LAST_REGIONS = 12'h028;
  localparam logic [11:0] ADDRESS_LAST_ERRORS = 12'h02C;
  localparam logic [11:0] ADDRESS_QUEUE_HIGH_WATER = 12'h030;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h0CC1_0001;

  // Timing and budgets
  localparam real RESET_NS = 100.0;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.7;
  localparam real CROSSING_SETTLE_NS = 2000.0;
  localparam real COPY_AFTER_RESET_NS = 200.0;
  localparam int LINE_BEATS = 512;
  localparam int LINE_BUDGET = 640;
  localparam int FOLD_BUDGET = 6144;
  localparam int RESET_READY_HOLD = 6;

  typedef struct packed {
    logic [7:0] grow;
    logic [7:0] seed;
    logic [21:0] min_area;
    logic [10:0] frame_lines;
  } settings_t;

  localparam settings_t DEFAULTS = '{grow: 8'h80, seed: 8'hC0, min_area: 22'd1, frame_lines: 11'd1024};
  localparam settings_t SETTINGS_ONE = '{grow: 8'h60, seed: 8'hA0, min_area: 22'd4, frame_lines: 11'd1};
  localparam settings_t SETTINGS_TWO = '{grow: 8'h88, seed: 8'hC8, min_area: 22'd2, frame_lines: 11'd2};

  // Ports
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] scan_out;

  ccl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Clocks
  real clk_period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  longint cycle = 0;
  longint apb_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // Random numbers
  // Each stimulus process owns its own generator so that one run repeats exactly from its seed.
  int unsigned source_random = 32'h2545_F491;
  int unsigned sink_random = 32'h9E37_79B9;
  int unsigned test_random = 32'h85EB_CA6B;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned test_below(int unsigned limit);
    return next_random(test_random) % limit;
  endfunction

  // Failure
  bit finished = 1'b0;
  bit checks_enabled = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0.1f ns] ERROR: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Record fields
  function automatic string region_text(logic [127:0] record);
    return $sformatf("area %0d x %0d..%0d y %0d..%0d sum_x %0d sum_y %0d seed %0d",
                     record[21:0], record[32:22], record[43:33], record[53:44], record[63:54],
                     record[94:64], record[124:95], record[125]);
  endfunction

  // Two formats, because Verilator prints a concatenated format string as a number
  function automatic string summary_text(logic [127:0] record);
    return {$sformatf("frame %0d lines %0d reported %0d dropped %0d labels %0d early_end %0d ", record[15:0],
                      record[26:16], record[37:27], record[48:38], record[59:49], record[60]),
            $sformatf("unlabeled %0d short %0d long %0d discarded %0d upper %h/%h", record[79:64], record[90:80],
                      record[101:91], record[117:102], record[63:61], record[127:118])};
  endfunction

  // Pixel source

  typedef struct packed {
    logic gap;
    logic user;
    logic last;
    logic [31:0] data;
  } stream_item_t;

  stream_item_t stream[$];
  logic source_valid = 1'b0;
  logic source_user = 1'b0;
  logic source_last = 1'b0;
  logic [31:0] source_data = '0;
  int source_idle = 0;
  int unsigned gap_percent = 0;

  longint beats_in = 0;
  longint lines_in = 0;
  longint frames_in = 0;
  longint last_in_cycle = 0;
  longint user_in_cycle = 0;
  realtime user_in_time = 0.0;
  bit line_start_next = 1'b1;
  longint line_start_cycle = -1;
  longint line_cycle_total = 0;
  longint line_pairs = 0;
  bit gap_seen = 1'b0;
  longint packed_cycle_total = 0;
  longint packed_pairs = 0;

  task automatic note_input_beat();
    if (source_user || line_start_next) begin
      if (!source_user && line_start_cycle >= 0) begin
        line_cycle_total = line_cycle_total + (cycle - line_start_cycle);
        line_pairs = line_pairs + 1;
        if (!gap_seen) begin
          packed_cycle_total = packed_cycle_total + (cycle - line_start_cycle);
          packed_pairs = packed_pairs + 1;
        end
      end
      line_start_cycle = cycle;
      gap_seen = 1'b0;
    end
    line_start_next = source_last;
    beats_in = beats_in + 1;
    if (source_last) lines_in = lines_in + 1;
    if (source_user) begin
      frames_in = frames_in + 1;
      user_in_cycle = cycle;
      user_in_time = $realtime;
    end
    last_in_cycle = cycle;
  endtask

  always @(posedge clk or negedge rst_n) begin : source
    bit offering;
    int idle;
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_idle <= 0;
    end else begin
      offering = source_valid;
      idle = source_idle;
      if (source_valid && s_axis_tready) begin
        note_input_beat();
        offering = 1'b0;
      end
      if (!offering) begin
        if (idle == 0) begin
          while (stream.size() > 0 && stream[0].gap) begin
            idle = idle + int'(stream[0].data);
            gap_seen = 1'b1;
            void'(stream.pop_front());
          end
          if (idle == 0 && stream.size() > 0 && gap_percent > 0
              && next_random(source_random) % 100 < gap_percent) begin
            idle = 1 + int'(next_random(source_random) % 4);
          end
        end
        if (idle > 0) begin
          idle = idle - 1;
        end else if (stream.size() > 0) begin
          source_user <= stream[0].user;
          source_last <= stream[0].last;
          source_data <= stream[0].data;
          void'(stream.pop_front());
          offering = 1'b1;
        end
      end
      source_valid <= offering;
      source_idle <= idle;
    end
  end

  // Inputs change on the falling edge so that no clock-gate delta race can move a sample.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      s_axis_tvalid <= source_valid;
      s_axis_tuser <= source_user;
      s_axis_tlast <= source_last;
      s_axis_tdata <= source_data;
    end
  end

  // Record sink and scoreboard

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_NEVER, READY_SUMMARY_HELD, READY_PLANNED} ready_mode_t;

  // An entry marked alternative is another allowed outcome of the frame before it.
  typedef struct {
    logic [127:0] summary;
    int first;
    int count;
    bit alternative;
    string label;
  } frame_expect_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  logic sink_ready = 1'b1;
  int sink_stall = 0;
  bit ready_once = 1'b0;
  realtime summary_taken_at = 0.0;

  logic [127:0] staged_regions[$];
  logic [127:0] expected_regions[$];
  frame_expect_t expected_frames[$];
  int unsigned region_pending[logic [127:0]];
  logic [127:0] received_summaries[$];
  logic [127:0] head_regions[$];
  int matched_alternatives[$];
  int frames_pushed = 0;
  int frames_received = 0;
  longint beats_out = 0;
  longint fold_cycles_max = 0;

  bit record_open = 1'b0;
  logic [63:0] record_first = '0;
  logic record_user = 1'b0;

  bit held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic held_user = 1'b0;
  int core_release_cycles = 0;

  task automatic open_head_frame();
    region_pending.delete();
    if (expected_frames.size() > 0) begin
      for (int index = 0; index < expected_frames[0].count; index++) begin
        logic [127:0] record;
        record = expected_regions[expected_frames[0].first + index];
        if (region_pending.exists(record)) region_pending[record] = region_pending[record] + 1;
        else region_pending[record] = 1;
      end
    end
  endtask

  task automatic push_expected_frame(input logic [127:0] summary, input bit alternative = 1'b0,
                                    input string label = "");
    frame_expect_t frame;
    frame.first = expected_regions.size();
    frame.count = staged_regions.size();
    foreach (staged_regions[index]) expected_regions.push_back(staged_regions[index]);
    staged_regions.delete();
    if (!alternative) frames_pushed = frames_pushed + 1;
    frame.summary = summary;
    frame.summary[15:0] = 16'(frames_pushed - 1);
    frame.alternative = alternative;
    frame.label = label;
    expected_frames.push_back(frame);
    if (expected_frames.size() == 1) open_head_frame();
  endtask

  task automatic flush_scoreboard();
    expected_frames.delete();
    region_pending.delete();
    received_summaries.delete();
    head_regions.delete();
    staged_regions.delete();
    frames_pushed = 0;
    frames_received = 0;
    record_open = 1'b0;
    held = 1'b0;
  endtask

  function automatic int head_choices();
    int count;
    count = 1;
    while (count < expected_frames.size() && expected_frames[count].alternative) count++;
    return count;
  endfunction

  function automatic bit outcome_matches(input int choice, input logic [127:0] summary);
    int unsigned left[logic [127:0]];
    logic [127:0] record;
    if (summary != expected_frames[choice].summary || head_regions.size() != expected_frames[choice].count) return 1'b0;
    for (int index = 0; index < expected_frames[choice].count; index++) begin
      record = expected_regions[expected_frames[choice].first + index];
      if (left.exists(record)) left[record] = left[record] + 1;
      else left[record] = 1;
    end
    foreach (head_regions[index]) begin
      if (!left.exists(head_regions[index]) || left[head_regions[index]] == 0) return 1'b0;
      left[head_regions[index]] = left[head_regions[index]] - 1;
    end
    return 1'b1;
  endfunction

  // A frame with alternatives is judged whole at its summary.
  task automatic check_alternatives(input logic [127:0] summary, input int choices);
    int matched;
    matched = -1;
    for (int choice = choices - 1; choice >= 0; choice--) begin
      if (outcome_matches(choice, summary)) matched = choice;
    end
    if (matched < 0) begin
      for (int choice = 0; choice < choices; choice++) begin
        $display("alternative %0d (%s): %s", choice, expected_frames[choice].label,
                 summary_text(expected_frames[choice].summary));
        for (int index = 0; index < expected_frames[choice].count; index++) begin
          $display("  %s", region_text(expected_regions[expected_frames[choice].first + index]));
        end
      end
      $display("received: %s", summary_text(summary));
      foreach (head_regions[index]) $display("  %s", region_text(head_regions[index]));
      fail($sformatf("frame %0d matches none of its %0d alternatives", frames_received, choices));
    end
    matched_alternatives.push_back(matched);
    head_regions.delete();
  endtask

  task automatic check_record(input logic [127:0] record, input logic user);
    int choices;
    if (expected_frames.size() == 0) begin
      fail($sformatf("record with no frame outstanding (tuser %0d): %s", user,
                     user ? summary_text(record) : region_text(record)));
    end else if (!user) begin
      if (head_choices() > 1) begin
        head_regions.push_back(record);
      end else if (region_pending.exists(record) && region_pending[record] > 0) begin
        region_pending[record] = region_pending[record] - 1;
      end else begin
        fail($sformatf("frame %0d: unexpected or repeated region record: %s", frames_received,
                       region_text(record)));
      end
    end else begin
      choices = head_choices();
      if (choices > 1) begin
        check_alternatives(record, choices);
      end else begin
        foreach (region_pending[key]) begin
          if (region_pending[key] > 0) begin
            fail($sformatf("frame %0d: summary arrived with region record missing: %s", frames_received,
                           region_text(key)));
          end
        end
        if (record != expected_frames[0].summary) begin
          $display("expected summary: %s", summary_text(expected_frames[0].summary));
          $display("received summary: %s", summary_text(record));
          fail($sformatf("frame %0d: summary record differs", frames_received));
        end
      end
      if (cycle - last_in_cycle > fold_cycles_max) fold_cycles_max = cycle - last_in_cycle;
      summary_taken_at = $realtime;
      received_summaries.push_back(record);
      frames_received = frames_received + 1;
      repeat (choices) void'(expected_frames.pop_front());
      open_head_frame();
    end
  endtask

  task automatic take_output_beat();
    beats_out = beats_out + 1;
    if (!record_open) begin
      if (m_axis_tlast) fail($sformatf("m_axis_tlast on the first beat of a record (%h)", m_axis_tdata));
      record_first = m_axis_tdata;
      record_user = m_axis_tuser;
      record_open = 1'b1;
    end else begin
      if (!m_axis_tlast) fail($sformatf("m_axis_tlast missing on the second beat of a record (%h)", m_axis_tdata));
      if (m_axis_tuser != record_user) fail("m_axis_tuser differs between the two beats of a record");
      record_open = 1'b0;
      check_record({m_axis_tdata, record_first}, record_user);
    end
  endtask

  // Planned sinks
  // A frame with a plan has m_axis_tready low in the first `low` of every `period` cycles, counted from
  // its last accepted beat, or with period 0 for 1 to `low` cycles at a time with 1 to 16 high between.
  // Frames without a plan, or with `low` 0, have it high.
  typedef struct {
    int low;
    int period;
  } sink_plan_t;

  sink_plan_t sink_plans[int];
  int sink_high = 0;

  function automatic string plan_text(input sink_plan_t plan);
    if (plan.period > 0) return $sformatf("low %0d of every %0d cycles", plan.low, plan.period);
    return $sformatf("low 1 to %0d cycles at a time", plan.low);
  endfunction

  function automatic logic planned_ready();
    sink_plan_t plan;
    if (!sink_plans.exists(frames_received)) return 1'b1;
    plan = sink_plans[frames_received];
    if (plan.low == 0) return 1'b1;
    if (plan.period > 0) return (cycle - last_in_cycle) % longint'(plan.period) >= longint'(plan.low);
    if (sink_stall > 0) begin
      sink_stall = sink_stall - 1;
      return 1'b0;
    end
    if (sink_high > 0) begin
      sink_high = sink_high - 1;
      return 1'b1;
    end
    sink_stall = int'(next_random(sink_random) % plan.low);
    sink_high = 1 + int'(next_random(sink_random) % 16);
    return 1'b0;
  endfunction

  function automatic logic choose_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_PLANNED: return planned_ready();
      READY_NEVER: return 1'b0;
      READY_RANDOM: return next_random(sink_random) % 100 < 60;
      READY_SUMMARY_HELD: begin
        // The last beat of a summary waits for a single ready that the test places.
        if (ready_once) begin
          ready_once = 1'b0;
          return 1'b1;
        end
        return !(record_open && record_user);
      end
      default: begin
        if (sink_stall > 0) begin
          sink_stall = sink_stall - 1;
          return 1'b0;
        end
        if (next_random(sink_random) % 1500 == 0) begin
          sink_stall = 200 + int'(next_random(sink_random) % 2800);
          return 1'b0;
        end
        return next_random(sink_random) % 100 < 70;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_enabled && m_axis_tvalid) fail("m_axis_tvalid is high while rst_n is asserted");
      if (checks_enabled && s_axis_tready) fail("s_axis_tready is high while rst_n is asserted");
      held = 1'b0;
      record_open = 1'b0;
      core_release_cycles = 0;
    end else begin
      if (checks_enabled && core_release_cycles < RESET_READY_HOLD && s_axis_tready) begin
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n was released, before a configuration copy can arrive",
                       core_release_cycles));
      end
      if (core_release_cycles < RESET_READY_HOLD) core_release_cycles = core_release_cycles + 1;
      if (held) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was accepted");
        else if (m_axis_tdata != held_data || m_axis_tlast != held_last || m_axis_tuser != held_user) begin
          fail($sformatf("m_axis beat changed while stalled: %h/%0d/%0d became %h/%0d/%0d", held_data, held_last,
                         held_user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
        end
      end
      held = m_axis_tvalid && !sink_ready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
      if (m_axis_tvalid && sink_ready) take_output_beat();
    end
    sink_ready = choose_ready();
  end

  always @(negedge clk) m_axis_tready <= sink_ready;

  // APB master

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  apb_phase_t apb_phase = APB_IDLE;
  apb_request_t apb_current = '0;
  int apb_posted = 0;
  int apb_done = 0;
  int apb_waits = 0;
  longint apb_start_cycle = 0;
  longint apb_release_cycle = -1000;
  bit apb_in_reset = 1'b0;
  logic [31:0] apb_result_data[int];
  bit apb_result_error[int];
  bit apb_result_aborted[int];
  realtime apb_result_time[int];

  logic apb_sel_next = 1'b0;
  logic apb_enable_next = 1'b0;

  task automatic apb_complete(input logic [31:0] data, input bit error, input bit aborted);
    apb_result_data[apb_done] = data;
    apb_result_error[apb_done] = error;
    apb_result_aborted[apb_done] = aborted;
    apb_result_time[apb_done] = $realtime;
    apb_done = apb_done + 1;
  endtask

  task automatic apb_start();
    apb_current = apb_requests.pop_front();
    apb_phase = APB_SETUP;
    apb_sel_next = 1'b1;
    apb_enable_next = 1'b0;
    apb_start_cycle = apb_cycle;
  endtask

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      if (apb_phase != APB_IDLE) apb_complete(32'h0, 1'b0, 1'b1);
      apb_phase = APB_IDLE;
      apb_sel_next = 1'b0;
      apb_enable_next = 1'b0;
      apb_in_reset = 1'b1;
    end else begin
      if (apb_in_reset) begin
        apb_in_reset = 1'b0;
        apb_release_cycle = apb_cycle;
      end
      case (apb_phase)
        APB_IDLE: begin
          if (apb_requests.size() > 0) apb_start();
        end
        APB_SETUP: begin
          apb_enable_next = 1'b1;
          apb_phase = APB_ACCESS;
          apb_waits = 0;
        end
        default: begin
          if (apb_pready) begin
            // One wait state is the rule, and up to two more while the register file leaves reset.
            if (apb_waits != 1 && (apb_start_cycle - apb_release_cycle > 1 || apb_waits > 3)) begin
              fail($sformatf("APB %s of %h took %0d wait states, one is specified",
                             apb_current.write ? "write" : "read", apb_current.address, apb_waits));
            end
            if (apb_pslverr && apb_prdata != 32'h0) begin
              fail($sformatf("apb_prdata is %h with apb_pslverr, it must be 0", apb_prdata));
            end
            apb_complete(apb_prdata, apb_pslverr, 1'b0);
            apb_phase = APB_IDLE;
            apb_sel_next = 1'b0;
            apb_enable_next = 1'b0;
            if (apb_requests.size() > 0) apb_start();
          end else begin
            apb_waits = apb_waits + 1;
            if (apb_waits > 16) begin
              fail($sformatf("no apb_pready within 16 cycles for address %h", apb_current.address));
            end
          end
        end
      endcase
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && checks_enabled && apb_pready) fail("apb_pready is high while apb_rst_n is asserted");
  end

  always @(negedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      apb_psel <= apb_sel_next;
      apb_penable <= apb_enable_next;
      apb_pwrite <= apb_current.write;
      apb_paddr <= apb_current.address;
      apb_pwdata <= apb_current.data;
    end
  end

  function automatic int apb_post(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_request_t request;
    int id;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_requests.push_back(request);
    id = apb_posted;
    apb_posted = apb_posted + 1;
    return id;
  endfunction

  task automatic apb_wait(input int id, output logic [31:0] data, output bit error, output bit aborted);
    while (apb_done <= id) @(posedge apb_clk);
    data = apb_result_data[id];
    error = apb_result_error[id];
    aborted = apb_result_aborted[id];
    apb_result_data.delete(id);
    apb_result_error.delete(id);
    apb_result_aborted.delete(id);
    apb_result_time.delete(id);
  endtask

  task automatic apb_wait_timed(input int id, output logic [31:0] data, output realtime completed);
    bit error;
    bit aborted;
    while (apb_done <= id) @(posedge apb_clk);
    completed = apb_result_time[id];
    apb_wait(id, data, error, aborted);
    if (error || aborted) fail($sformatf("timed APB access %0d failed", id));
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    apb_wait(apb_post(write, address, data), read_data, error, aborted);
    if (aborted) fail($sformatf("APB access to %h was cut by a reset the test did not plan", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("APB write of %h to %h answered with apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read of %h answered with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("illegal APB %s of %h at %h gave no apb_pslverr", write ? "write" : "read", data, address));
    end
  endtask

  task automatic program_settings(input settings_t settings);
    apb_write(ADDRESS_GROW, 32'(settings.grow));
    apb_write(ADDRESS_SEED, 32'(settings.seed));
    apb_write(ADDRESS_MIN_AREA, 32'(settings.min_area));
    apb_write(ADDRESS_FRAME_LINES, 32'(settings.frame_lines));
  endtask

  // Watchdog

  longint watchdog_cycles = 200000;
  longint max_cycles = 3000000;
  longint progress_marker = 0;
  longint idle_cycles = 0;

  always @(posedge clk) begin
    if (beats_in + beats_out + longint'(apb_done) != progress_marker) begin
      progress_marker = beats_in + beats_out + longint'(apb_done);
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    if (idle_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog: no beat in or out and no APB access for %0d cycles (%0d beats queued, %0d frames outstanding)",
                     idle_cycles, stream.size(), expected_frames.size()));
    end
    if (cycle > max_cycles) fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
  end

  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    stream.delete();
    flush_scoreboard();
    line_start_cycle = -1;
    line_start_next = 1'b1;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    apb_rst_n = 1'b0;
  endtask

  task automatic apb_reset_release();
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Status registers

  bit poller_enabled = 1'b0;

  function automatic logic [63:0] status_fields(input int frame);
    logic [127:0] summary;
    if (frame < 0) return 64'h0;
    summary = received_summaries[frame];
    return {5'b0, summary[101:91], 5'b0, summary[90:80], 5'b0, summary[59:49], 5'b0, summary[37:27]};
  endfunction

  // Compares the status copy with the summaries received. Two reads can come from different copies,
  // so the frame count is read on both sides of the others and a snapshot across a frame end is skipped.
  task automatic check_status_snapshot(input bit exact);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] regions;
    logic [31:0] errors;
    int count;
    apb_read(ADDRESS_FRAME_COUNT, count_before);
    apb_read(ADDRESS_LAST_REGIONS, regions);
    apb_read(ADDRESS_LAST_ERRORS, errors);
    apb_read(ADDRESS_FRAME_COUNT, count_after);
    if (count_before[31:16] != 0 || count_after[31:16] != 0) fail("FRAME_COUNT has bits set above bit 15");
    if (exact && count_before != 32'(16'(frames_received))) begin
      fail($sformatf("FRAME_COUNT reads %0d after %0d frames", count_before, frames_received));
    end
    if (count_before != count_after) return;
    count = int'(count_before);
    if (count > frames_received) begin
      fail($sformatf("FRAME_COUNT reads %0d, only %0d summaries were sent", count, frames_received));
    end
    if ({errors, regions} != status_fields(count - 1)) begin
      if (count > 0) $display("frame %0d: %s", count - 1, summary_text(received_summaries[count - 1]));
      fail($sformatf("LAST_REGIONS %h and LAST_ERRORS %h do not match frame %0d", regions, errors, count - 1));
    end
  endtask

  task automatic status_poller();
    while (poller_enabled) begin
      #(3000.0 + real'(test_below(5000)));
      if (poller_enabled) check_status_snapshot(1'b0);
    end
  endtask

  task automatic check_status_at_end();
    logic [31:0] status;
    #(CROSSING_SETTLE_NS);
    apb_read(ADDRESS_STATUS, status);
    if (status != 32'h1) fail($sformatf("STATUS reads %h at the end of the run, expected 1 (configured, idle)", status));
    check_status_snapshot(1'b1);
  endtask

  // Case files

  typedef struct packed {
    logic [31:0] line;
    logic [11:0] address;
    logic [31:0] data;
  } write_t;

  write_t case_writes[$];
  write_t middle_writes[$];
  stream_item_t case_stream[$];
  logic [127:0] case_regions[$];
  logic [127:0] case_summaries[$];
  int case_region_counts[$];

  function automatic bit skip_text(string text);
    return text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n" || text.getc(0) == "\r";
  endfunction

  task automatic load_case(input string name);
    string path;
    string text;
    string word;
    int file;
    int line_number;
    int count;
    int regions;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [63:0] data;
    logic [63:0] beat_first;
    logic user_first;
    bit open;
    stream_item_t item;
    write_t write;

    case_writes.delete();
    middle_writes.delete();
    case_stream.delete();
    case_regions.delete();
    case_summaries.delete();
    case_region_counts.delete();

    path = {"tests/cases/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number = line_number + 1;
      if (skip_text(text)) continue;
      if (text.substr(0, 2) == "MID") begin
        count = $sscanf(text, "%s %d %h %h", word, first, second, third);
        if (count != 4) fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
        write.line = first;
        write.address = second[11:0];
        write.data = third;
        middle_writes.push_back(write);
      end else begin
        count = $sscanf(text, "%h %h", second, third);
        if (count != 2) fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
        write.line = 0;
        write.address = second[11:0];
        write.data = third;
        case_writes.push_back(write);
      end
    end
    $fclose(file);

    path = {"tests/cases/", name, ".in"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number = line_number + 1;
      if (skip_text(text)) continue;
      if (text.getc(0) == "G") begin
        count = $sscanf(text, "%s %d", word, first);
        if (count != 2 || word != "GAP") fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
        item = '0;
        item.gap = 1'b1;
        item.data = first;
        case_stream.push_back(item);
      end else begin
        count = $sscanf(text, "%h %h %h", first, second, third);
        if (count != 3) fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
        item.gap = 1'b0;
        item.user = first[0];
        item.last = second[0];
        item.data = third;
        case_stream.push_back(item);
      end
    end
    $fclose(file);

    path = {"tests/cases/", name, ".out"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    open = 1'b0;
    regions = 0;
    beat_first = '0;
    user_first = 1'b0;
    while ($fgets(text, file) > 0) begin
      line_number = line_number + 1;
      if (skip_text(text)) continue;
      count = $sscanf(text, "%h %h %h", first, second, data);
      if (count != 3) fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
      if (!open) begin
        if (second[0]) fail($sformatf("%s:%0d: first beat of a record has TLAST", path, line_number));
        beat_first = data;
        user_first = first[0];
        open = 1'b1;
      end else begin
        if (!second[0] || first[0] != user_first) begin
          fail($sformatf("%s:%0d: second beat of a record lacks TLAST or changes TUSER", path, line_number));
        end
        open = 1'b0;
        if (user_first) begin
          case_summaries.push_back({data, beat_first});
          case_region_counts.push_back(regions);
          regions = 0;
        end else begin
          case_regions.push_back({data, beat_first});
          regions = regions + 1;
        end
      end
    end
    $fclose(file);
    if (open || regions != 0) fail($sformatf("%s ends inside a frame", path));
    $display("case %s: %0d writes, %0d mid-stream writes, %0d stream items, %0d frames expected", name,
             case_writes.size(), middle_writes.size(), case_stream.size(), case_summaries.size());
  endtask

  task automatic middle_writer(input longint base_lines);
    foreach (middle_writes[index]) begin
      while (lines_in - base_lines < longint'(middle_writes[index].line)) @(posedge clk);
      apb_write(middle_writes[index].address, middle_writes[index].data);
    end
  endtask

  task automatic wait_stream_done();
    while (stream.size() > 0 || source_valid || expected_frames.size() > 0) @(posedge clk);
  endtask

  // Back-pressure case
  // The sink of each of its frames in turn. LOW 0 keeps m_axis_tready high, and such a frame is the one
  // that the replays after it are measured against.
  localparam int HELD_LOW[10] = '{0, 300, 0, 1, 4, 0, 2, 4, 0, 2};
  localparam int HELD_PERIOD[10] = '{0, 0, 0, 4, 16, 0, 8, 16, 0, 8};

  task automatic plan_back_pressure();
    if (case_summaries.size() != $size(HELD_LOW)) begin
      fail($sformatf("case back_pressure has %0d frames, the bench plans %0d", case_summaries.size(), $size(HELD_LOW)));
    end
    foreach (HELD_LOW[index]) sink_plans[frames_pushed + index] = '{HELD_LOW[index], HELD_PERIOD[index]};
  endtask

  // Plays a case from the reference model and checks every frame it describes.
  task automatic play_case(input string name);
    int next_region;
    load_case(name);
    if (name == "back_pressure") plan_back_pressure();
    program_settings(DEFAULTS);
    foreach (case_writes[index]) apb_write(case_writes[index].address, case_writes[index].data);
    #(CROSSING_SETTLE_NS);

    next_region = 0;
    foreach (case_summaries[frame]) begin
      if (case_summaries[frame][15:0] != 16'(frame)) begin
        fail($sformatf("case %s numbers its frame %0d as %0d", name, frame, case_summaries[frame][15:0]));
      end
      for (int index = 0; index < case_region_counts[frame]; index++) begin
        staged_regions.push_back(case_regions[next_region]);
        next_region = next_region + 1;
      end
      push_expected_frame(case_summaries[frame]);
    end

    fork
      middle_writer(lines_in);
    join_none
    foreach (case_stream[index]) stream.push_back(case_stream[index]);
    wait_stream_done();
    while (apb_requests.size() > 0 || apb_phase != APB_IDLE) @(posedge apb_clk);
  endtask

  // Rectangle frames
  // Frames of separate rectangles, whose records follow from the settings alone. Five probe values
  // give a different outcome under the defaults and under each of the two test settings.

  typedef struct packed {
    logic [10:0] x_first;
    logic [10:0] x_last;
    logic [9:0] y_first;
    logic [9:0] y_last;
    logic [7:0] value;
  } box_t;

  box_t boxes[$];

  function automatic box_t make_box(int low, int high, int boundary, int lines, int value);
    box_t box;
    int x_first;
    int x_last;
    int y_first;
    if (boundary > 0) begin
      x_first = boundary - 2 - int'(next_random(test_random) % (boundary - 1 - low));
      x_last = boundary + 1 + int'(next_random(test_random) % (high - boundary));
    end else begin
      x_first = low + int'(next_random(test_random) % (high - low - 8));
      x_last = x_first + 3 + int'(next_random(test_random) % (high - x_first - 3));
    end
    y_first = int'(next_random(test_random) % lines);
    box.x_first = 11'(x_first);
    box.x_last = 11'(x_last);
    box.y_first = 10'(y_first);
    box.y_last = 10'(y_first + int'(next_random(test_random) % (lines - y_first)));
    box.value = 8'(value);
    return box;
  endfunction

  task automatic random_boxes(input int lines);
    int values[8];
    int extra[6];
    extra = '{'h00, 'h50, 'h90, 'hB0, 'hF0, 'hFF};
    values = '{'h70, 'h00, 'h84, 'h00, 'hA4, 'h00, 'hC4, 'hCC};
    values[1] = extra[test_below(6)];
    values[3] = extra[test_below(6)];
    values[5] = extra[test_below(6)];
    boxes.delete();
    boxes.push_back(make_box(2, 240, 0, lines, values[0]));
    boxes.push_back(make_box(260, 470, 0, lines, values[1]));
    boxes.push_back(make_box(490, 560, 512, lines, values[2]));
    boxes.push_back(make_box(600, 1000, 0, lines, values[3]));
    boxes.push_back(make_box(1010, 1040, 1024, lines, values[4]));
    boxes.push_back(make_box(1100, 1500, 0, lines, values[5]));
    boxes.push_back(make_box(1520, 1560, 1536, lines, values[6]));
    boxes.push_back(make_box(1600, 2045, 0, lines, values[7]));
  endtask

  function automatic logic [7:0] box_pixel(int x, int y);
    foreach (boxes[index]) begin
      if (x >= int'(boxes[index].x_first) && x <= int'(boxes[index].x_last)
          && y >= int'(boxes[index].y_first) && y <= int'(boxes[index].y_last)) begin
        return boxes[index].value;
      end
    end
    return 8'h00;
  endfunction

  // Queues one frame of the current boxes and its expected records. A frame shorter than the
  // FRAME_LINES in force is ended by the TUSER of whatever follows it.
  task automatic queue_box_frame(input int lines, input int gap, input settings_t settings, input int discarded = 0);
    stream_item_t item;
    logic [127:0] record;
    logic [127:0] summary;
    int reported;
    int dropped;
    int labels;
    longint width;
    longint height;
    longint area;
    for (int y = 0; y < lines; y++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        item = '0;
        item.user = y == 0 && column == 0;
        item.last = column == LINE_BEATS - 1;
        for (int tap = 0; tap < 4; tap++) item.data[8 * tap +: 8] = box_pixel(LINE_BEATS * tap + column, y);
        stream.push_back(item);
      end
      if (gap > 0) begin
        item = '0;
        item.gap = 1'b1;
        item.data = 32'(gap);
        stream.push_back(item);
      end
    end

    reported = 0;
    dropped = 0;
    labels = 0;
    foreach (boxes[index]) begin
      if (boxes[index].value < settings.grow || int'(boxes[index].y_first) >= lines) continue;
      width = longint'(boxes[index].x_last) - longint'(boxes[index].x_first) + 1;
      height = longint'(boxes[index].y_last) - longint'(boxes[index].y_first) + 1;
      area = width * height;
      labels = labels + int'(boxes[index].x_last) / LINE_BEATS - int'(boxes[index].x_first) / LINE_BEATS + 1;
      if (boxes[index].value >= settings.seed && area >= longint'(settings.min_area)) begin
        record = '0;
        record[21:0] = 22'(area);
        record[32:22] = boxes[index].x_first;
        record[43:33] = boxes[index].x_last;
        record[53:44] = boxes[index].y_first;
        record[63:54] = boxes[index].y_last;
        record[94:64] = 31'(height * (longint'(boxes[index].x_first) + longint'(boxes[index].x_last)) * width / 2);
        record[124:95] = 30'(width * (longint'(boxes[index].y_first) + longint'(boxes[index].y_last)) * height / 2);
        record[125] = 1'b1;
        staged_regions.push_back(record);
        reported = reported + 1;
      end else begin
        dropped = dropped + 1;
      end
    end
    summary = '0;
    summary[26:16] = 11'(lines);
    summary[37:27] = 11'(reported);
    summary[48:38] = 11'(dropped);
    summary[59:49] = 11'(labels);
    summary[60] = lines < int'(settings.frame_lines);
    summary[117:102] = 16'(discarded);
    push_expected_frame(summary);
  endtask

  task automatic queue_random_box_frame(input settings_t settings, input int discarded = 0);
    random_boxes(int'(settings.frame_lines));
    queue_box_frame(int'(settings.frame_lines), test_below(3) == 0 ? 0 : 128, settings, discarded);
  endtask

  // Beats without TUSER, which the core drops and counts for the next frame.
  function automatic int queue_stray_beats();
    stream_item_t item;
    int count;
    count = int'(test_below(4));
    for (int index = 0; index < count; index++) begin
      item = '0;
      item.last = test_below(2) == 0;
      item.data = next_random(test_random);
      stream.push_back(item);
    end
    return count;
  endfunction

  // Register test

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      ADDRESS_GROW: return 32'h0000_00FF;
      ADDRESS_SEED: return 32'h0000_00FF;
      ADDRESS_MIN_AREA: return 32'h003F_FFFF;
      default: return 32'h0000_07FF;
    endcase
  endfunction

  task automatic check_illegal_accesses(input settings_t settings);
    logic [11:0] unmapped[10];
    logic [11:0] read_only[7];
    logic [11:0] unaligned[10];
    logic [31:0] old_value;
    logic [31:0] data;
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FRAME_COUNT, ADDRESS_LAST_REGIONS, ADDRESS_LAST_ERRORS,
                  ADDRESS_QUEUE_HIGH_WATER, ADDRESS_STALL_CYCLES};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00D, 12'h011, 12'h022, 12'h037};

    foreach (unmapped[index]) begin
      apb_expect_error(1'b0, unmapped[index], 32'h0);
      apb_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF);
    end

    foreach (read_only[index]) begin
      apb_read(read_only[index], old_value);
      apb_expect_error(1'b1, read_only[index], ~old_value);
      if (read_only[index] == ADDRESS_ID) apb_expect(ADDRESS_ID, ID_VALUE);
    end

    apb_expect_error(1'b1, ADDRESS_FRAME_LINES, 32'd0);
    apb_expect_error(1'b1, ADDRESS_FRAME_LINES, 32'd1025);
    apb_expect_error(1'b1, ADDRESS_FRAME_LINES, 32'h0000_07FF);
    apb_expect_error(1'b1, ADDRESS_FRAME_LINES, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, ADDRESS_FRAME_LINES, 32'h0000_0800);

    foreach (unaligned[index]) begin
      apb_expect_error(1'b0, unaligned[index], 32'h0);
      apb_expect_error(1'b1, unaligned[index], 32'h0000_0003);
    end

    apb_expect(ADDRESS_GROW, 32'(settings.grow));
    apb_expect(ADDRESS_SEED, 32'(settings.seed));
    apb_expect(ADDRESS_MIN_AREA, 32'(settings.min_area));
    apb_expect(ADDRESS_FRAME_LINES, 32'(settings.frame_lines));
    apb_read(ADDRESS_STATUS, data);
    if (data[31:2] != 0 || !data[0]) fail($sformatf("STATUS reads %h while configured", data));
  endtask

  // Status copy age
  // A new core value needs a later clk edge to be held and two apb_clk flops for the acknowledge, and the
  // read data flop loads with apb_pready, so a read that completes within one clk and three apb_clk
  // periods of a summary's last beat must still return the old FRAME_COUNT.
  task automatic check_status_copy_age(input settings_t settings);
    int ids[$];
    logic [31:0] data;
    logic [31:0] old_count;
    realtime first_done;
    realtime edge_time;
    realtime completed;
    realtime earliest;
    realtime candidate;
    realtime chosen;
    real slack;
    real best_slack;
    real limit_ns;
    real spacing;
    int frames_before;
    bit tight;

    ready_mode = READY_SUMMARY_HELD;
    random_boxes(int'(settings.frame_lines));
    queue_box_frame(int'(settings.frame_lines), 0, settings);
    while (!(m_axis_tvalid && m_axis_tuser && m_axis_tlast)) @(posedge clk);
    frames_before = frames_received;
    old_count = 32'(16'(frames_received));

    // Read train, 60 ns apart
    for (int index = 0; index < 8; index++) ids.push_back(apb_post(1'b0, ADDRESS_FRAME_COUNT, 32'h0));
    while (apb_done <= ids[0]) @(posedge apb_clk);
    first_done = apb_result_time[ids[0]];
    @(posedge clk);
    edge_time = $realtime;

    // Summary edge
    // Of the reads 4 to 7, the one whose earliest covered clk edge lies closest to its limit sets the edge.
    limit_ns = clk_period_ns + 3.0 * APB_PERIOD_NS;
    chosen = 0.0;
    best_slack = clk_period_ns;
    for (int index = 4; index < 8; index++) begin
      earliest = first_done + real'(index) * 3.0 * APB_PERIOD_NS - limit_ns;
      candidate = edge_time + $ceil((earliest + 0.05 - edge_time) / clk_period_ns) * clk_period_ns;
      slack = candidate - earliest;
      if (chosen == 0.0 || slack < best_slack) begin
        chosen = candidate;
        best_slack = slack;
      end
    end
    while ($realtime + 2.5 * clk_period_ns < chosen) @(posedge clk);
    #0.1;
    ready_once = 1'b1;
    while (frames_received == frames_before) @(posedge clk);

    tight = 1'b0;
    foreach (ids[index]) begin
      apb_wait_timed(ids[index], data, completed);
      spacing = completed - first_done - real'(index) * 3.0 * APB_PERIOD_NS;
      if (spacing > 0.1 || spacing < -0.1) begin
        fail($sformatf("FRAME_COUNT read %0d completed at %0.1f ns, not back to back", index, completed));
      end
      if (completed - summary_taken_at <= limit_ns) begin
        if (completed - summary_taken_at > limit_ns - APB_PERIOD_NS) tight = 1'b1;
        if (data != old_count) begin
          fail($sformatf("FRAME_COUNT reads %0d %0.1f ns after the summary was sent, before a status copy can carry it",
                         data, completed - summary_taken_at));
        end
      end
    end
    if (!tight) fail($sformatf("no FRAME_COUNT read completed in the last apb_clk period before %0.1f ns", limit_ns));

    // Copy within 0.5 us
    #500.0;
    apb_expect(ADDRESS_FRAME_COUNT, 32'(16'(frames_received)));
    ready_mode = READY_STALLS;
  endtask

  task automatic run_register_test();
    logic [11:0] writable[4];
    logic [31:0] patterns[$];
    logic [31:0] data;
    logic [31:0] status;
    writable = '{ADDRESS_GROW, ADDRESS_SEED, ADDRESS_MIN_AREA, ADDRESS_FRAME_LINES};

    // Reset values
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_expect(ADDRESS_GROW, 32'h80);
    apb_expect(ADDRESS_SEED, 32'hC0);
    apb_expect(ADDRESS_MIN_AREA, 32'h1);
    apb_expect(ADDRESS_FRAME_LINES, 32'd1024);
    apb_read(ADDRESS_STATUS, status);
    if (status != 32'h0 && status != 32'h1) fail($sformatf("STATUS reads %h after reset", status));
    apb_expect(ADDRESS_FRAME_COUNT, 32'h0);
    apb_expect(ADDRESS_LAST_REGIONS, 32'h0);
    apb_expect(ADDRESS_LAST_ERRORS, 32'h0);
    apb_expect(ADDRESS_QUEUE_HIGH_WATER, 32'h0);
    apb_expect(ADDRESS_STALL_CYCLES, 32'h0);
    #(CROSSING_SETTLE_NS);
    apb_expect(ADDRESS_STATUS, 32'h1);

    // Read and write
    foreach (writable[register]) begin
      patterns.delete();
      if (writable[register] == ADDRESS_FRAME_LINES) begin
        for (int bit_index = 0; bit_index <= 10; bit_index++) patterns.push_back(32'h1 << bit_index);
        patterns.push_back(32'h155);
        patterns.push_back(32'h2AA);
        patterns.push_back(32'h3FF);
        patterns.push_back(32'hFFFF_F801);
        patterns.push_back(32'h0000_0C00);
      end else begin
        for (int bit_index = 0; bit_index < 32; bit_index++) patterns.push_back(32'h1 << bit_index);
        patterns.push_back(32'hFFFF_FFFF);
        patterns.push_back(32'hA5A5_A5A5);
        patterns.push_back(32'h5A5A_5A5A);
        patterns.push_back(32'h0);
      end
      foreach (patterns[index]) begin
        apb_write(writable[register], patterns[index]);
        apb_read(writable[register], data);
        if (data != (patterns[index] & register_mask(writable[register]))) begin
          fail($sformatf("register %h reads %h after writing %h", writable[register], data, patterns[index]));
        end
      end
    end

    // Illegal accesses, idle
    program_settings(SETTINGS_TWO);
    check_illegal_accesses(SETTINGS_TWO);

    // Illegal accesses under traffic with back-pressure
    #(CROSSING_SETTLE_NS);
    ready_mode = READY_STALLS;
    for (int frame = 0; frame < 8; frame++) queue_random_box_frame(SETTINGS_TWO);
    poller_enabled = 1'b1;
    fork
      status_poller();
    join_none
    while (expected_frames.size() > 0) check_illegal_accesses(SETTINGS_TWO);
    wait_stream_done();
    poller_enabled = 1'b0;

    // Status copy timing, one-line frames
    program_settings(SETTINGS_ONE);
    #(CROSSING_SETTLE_NS);
    for (int trial = 0; trial < 16; trial++) check_status_copy_age(SETTINGS_ONE);
  endtask

  // Reset test

  settings_t programmed = DEFAULTS;

  task automatic program_and_note(input settings_t settings);
    program_settings(settings);
    programmed = settings;
  endtask

  function automatic settings_t other_settings(input settings_t settings);
    return settings == SETTINGS_ONE ? SETTINGS_TWO : SETTINGS_ONE;
  endfunction

  // Some checked frames with back-pressure, so that every reset starts from a different state.
  task automatic random_traffic();
    int frames;
    ready_mode = test_below(2) == 0 ? READY_RANDOM : READY_STALLS;
    frames = int'(test_below(3));
    for (int frame = 0; frame < frames; frame++) queue_random_box_frame(programmed);
    wait_stream_done();
  endtask

  // Starts a frame that the next reset will cut and waits until it is under way.
  task automatic start_doomed_frame();
    longint frames_before;
    frames_before = frames_in;
    queue_random_box_frame(programmed);
    while (frames_in <= frames_before) @(posedge clk);
    wait_clk(int'(test_below(400)));
  endtask

  // Core reset alone, during a frame and during the copy of freshly written settings. The first
  // frame after it starts in the first cycle and must be labelled with those settings.
  task automatic reset_core_alone(input real offset_ns, input bit output_stalled);
    logic [31:0] count;
    longint beats_before;
    realtime released;
    if (output_stalled) begin
      ready_mode = READY_NEVER;
      random_boxes(int'(programmed.frame_lines));
      queue_box_frame(int'(programmed.frame_lines), 0, programmed);
      while (!m_axis_tvalid) @(posedge clk);
      wait_clk(int'(test_below(50)));
    end else begin
      start_doomed_frame();
    end
    program_and_note(other_settings(programmed));
    #(offset_ns);
    core_reset_assert();
    ready_mode = READY_ALWAYS;
    queue_random_box_frame(programmed, queue_stray_beats());
    beats_before = beats_in;
    #(RESET_NS);
    core_reset_release();
    released = $realtime;
    while (beats_in == beats_before) @(posedge clk);
    if ($realtime - released > COPY_AFTER_RESET_NS) begin
      fail($sformatf("first beat after a core reset accepted %0.1f ns after release, the limit is %0.0f ns",
                     $realtime - released, COPY_AFTER_RESET_NS));
    end
    #(CROSSING_SETTLE_NS);
    apb_read(ADDRESS_FRAME_COUNT, count);
    if (count != 0 && frames_received == 0) fail($sformatf("FRAME_COUNT reads %0d after a core reset", count));
    wait_stream_done();
  endtask

  // Core reset a few cycles after a line's last beat, while its border merges wait to be queued
  // and the last row-buffer entries of the line are still pending. The next frame must not see them.
  task automatic reset_core_at_line_end();
    longint lines_before;
    start_doomed_frame();
    lines_before = lines_in;
    while (lines_in == lines_before) @(posedge clk);
    wait_clk(int'(test_below(16)));
    #(1.0 + real'(test_below(60)) / 10.0);
    core_reset_assert();
    ready_mode = READY_ALWAYS;
    queue_random_box_frame(programmed, queue_stray_beats());
    #(RESET_NS);
    core_reset_release();
    wait_stream_done();
  endtask

  // Register file reset alone, cutting a write or a status read. The frame under way keeps its
  // settings, the next one runs with the defaults, and the one after that with new settings.
  task automatic reset_apb_alone(input real offset_ns, input bit cut_read);
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint frames_before;
    int lines;
    settings_t restored;
    frames_before = frames_in;
    queue_random_box_frame(programmed);
    lines = 1 + int'(test_below(2));
    random_boxes(lines);
    queue_box_frame(lines, 0, DEFAULTS);
    while (frames_in <= frames_before) @(posedge clk);
    #(offset_ns);
    id = cut_read ? apb_post(1'b0, ADDRESS_FRAME_COUNT, 32'h0) : apb_post(1'b1, ADDRESS_GROW, 32'h33);
    while (apb_phase == APB_IDLE) @(negedge apb_clk);
    #(real'(test_below(35)) + 0.3);
    apb_reset_assert();
    id = cut_read ? apb_post(1'b0, ADDRESS_FRAME_COUNT, 32'h0) : apb_post(1'b0, ADDRESS_GROW, 32'h0);
    #(RESET_NS);
    apb_reset_release();
    apb_wait(id, data, error, aborted);
    if (error || aborted) fail("first APB access after the register file reset failed");
    if (!cut_read && data != 32'h80) fail($sformatf("GROW_THRESHOLD reads %h after its reset", data));
    if (cut_read && data != 0 && data != 32'(16'(frames_received))) begin
      fail($sformatf("FRAME_COUNT reads %0d after the register file reset, %0d frames were sent", data,
                     frames_received));
    end
    programmed = DEFAULTS;
    while (frames_in <= frames_before + 1) @(posedge clk);
    restored = test_below(2) == 0 ? SETTINGS_ONE : SETTINGS_TWO;
    program_and_note(restored);
    queue_random_box_frame(programmed);
    wait_stream_done();
  endtask

  // Both resets, with their edges up to 40 ns apart. Everything starts again from the defaults.
  task automatic reset_both(input real offset_ns);
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;
    real skew;
    int lines;
    longint frames_before;
    start_doomed_frame();
    program_and_note(other_settings(programmed));
    #(offset_ns);
    skew = real'(test_below(81)) - 40.0;
    if (skew < 0.0) begin
      apb_reset_assert();
      #(-skew);
      core_reset_assert();
    end else begin
      core_reset_assert();
      #(skew);
      apb_reset_assert();
    end
    ready_mode = READY_ALWAYS;
    programmed = DEFAULTS;
    lines = 1 + int'(test_below(2));
    random_boxes(lines);
    queue_box_frame(lines, 0, DEFAULTS, queue_stray_beats());
    frames_before = frames_in;
    id = apb_post(1'b0, ADDRESS_GROW, 32'h0);
    if (skew < 0.0) begin
      #(RESET_NS + skew);
      apb_reset_release();
      #(-skew);
      core_reset_release();
    end else begin
      #(RESET_NS - skew);
      core_reset_release();
      #(skew);
      apb_reset_release();
    end
    apb_wait(id, data, error, aborted);
    if (error || aborted || data != 32'h80) fail($sformatf("GROW_THRESHOLD reads %h after both resets", data));
    while (frames_in <= frames_before) @(posedge clk);
    program_and_note(test_below(2) == 0 ? SETTINGS_ONE : SETTINGS_TWO);
    queue_random_box_frame(programmed);
    wait_stream_done();
  endtask

  int reset_steps = 120;

  task automatic run_reset_test();
    real offset_ns;
    program_and_note(SETTINGS_ONE);
    #(CROSSING_SETTLE_NS);
    for (int step = 0; step < reset_steps; step++) begin
      random_traffic();
      offset_ns = real'((step / 5) * 83 % 2000) / 10.0 + real'(test_below(800)) / 100.0;
      case (step % 5)
        0: reset_core_alone(offset_ns, (step / 5) % 2 == 1);
        1: reset_apb_alone(offset_ns, 1'b0);
        2: reset_apb_alone(offset_ns, 1'b1);
        3: reset_both(offset_ns);
        default: reset_core_at_line_end();
      endcase
    end
    ready_mode = READY_STALLS;
    random_traffic();
  endtask

  // Merge queue depth
  // Frames of twelve groups of three lines in strip 0. Line 3g holds single bright pixels a few
  // columns apart and line 3g + 1 a bright run under them, which takes the first pixel's label and
  // raises a merge at each further one. In the busy variant a dim run on line 3g and one-pixel dim
  // runs under it keep the table port taken by updates until the bright run starts.

  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_ENTRIES = QUEUE_DEPTH + 4;
  localparam int DEPTH_GROUPS = 12;
  localparam settings_t DEPTH_SETTINGS = '{grow: 8'h80, seed: 8'hC0, min_area: 22'd1, frame_lines: 11'd36};

  bit depth_watch = 1'b0;
  longint depth_refused = 0;

  always @(posedge clk) begin
    if (depth_watch && s_axis_tvalid && !s_axis_tready && !s_axis_tuser) depth_refused = depth_refused + 1;
  end

  function automatic logic [7:0] depth_pixel(input int merges, input int spacing, input bit busy, input int x,
                                             input int y);
    int start;
    start = 500 - spacing * merges;
    case (y % 3)
      0: begin
        if (x >= start && x <= start + spacing * merges && (x - start) % spacing == 0) return 8'hFF;
        if (busy && x <= start - 2) return 8'h90;
      end
      1: begin
        if (x >= start && x <= start + spacing * merges) return 8'hFF;
        if (busy && x <= start - 2 && x % 2 == 0) return 8'h90;
      end
      default: return 8'h00;
    endcase
    return 8'h00;
  endfunction

  task automatic queue_depth_frame(input int merges, input int spacing, input bit busy);
    stream_item_t item;
    logic [127:0] record;
    logic [127:0] summary;
    int lines;
    longint area;
    longint sum_x;
    longint sum_y;
    int x_first;
    int x_last;
    lines = 3 * DEPTH_GROUPS;
    for (int y = 0; y < lines; y++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        item = '0;
        item.user = y == 0 && column == 0;
        item.last = column == LINE_BEATS - 1;
        item.data[7:0] = depth_pixel(merges, spacing, busy, column, y);
        stream.push_back(item);
      end
      item = '0;
      item.gap = 1'b1;
      item.data = 32'(LINE_BUDGET - LINE_BEATS);
      stream.push_back(item);
    end

    // The dim regions hold no seed pixel and are dropped
    for (int group = 0; group < DEPTH_GROUPS; group++) begin
      area = 0;
      sum_x = 0;
      sum_y = 0;
      x_first = LINE_BEATS;
      x_last = 0;
      for (int y = 3 * group; y < 3 * group + 2; y++) begin
        for (int x = 0; x < LINE_BEATS; x++) begin
          if (depth_pixel(merges, spacing, busy, x, y) != 8'hFF) continue;
          area = area + 1;
          sum_x = sum_x + longint'(x);
          sum_y = sum_y + longint'(y);
          if (x < x_first) x_first = x;
          if (x > x_last) x_last = x;
        end
      end
      record = '0;
      record[21:0] = 22'(area);
      record[32:22] = 11'(x_first);
      record[43:33] = 11'(x_last);
      record[53:44] = 10'(3 * group);
      record[63:54] = 10'(3 * group + 1);
      record[94:64] = 31'(sum_x);
      record[124:95] = 30'(sum_y);
      record[125] = 1'b1;
      staged_regions.push_back(record);
    end

    summary = '0;
    summary[26:16] = 11'(lines);
    summary[37:27] = 11'(DEPTH_GROUPS);
    summary[48:38] = busy ? 11'(DEPTH_GROUPS) : 11'd0;
    summary[59:49] = 11'(DEPTH_GROUPS * (merges + 1 + int'(busy)));
    push_expected_frame(summary);
  endtask

  // Up to QUEUE_DEPTH merges a line must pass without a stall. The frames with more merges come
  // last, and the stall must start exactly when the high-water mark first passes QUEUE_DEPTH.
  task automatic run_queue_depth_test();
    int wide_spacings[3];
    int many_merges[3];
    int merges[$];
    int spacings[$];
    bit busy[$];
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] high_water;
    logic [31:0] high_water_before;
    int stalled;
    string variant;

    // Frame list
    wide_spacings = '{3, 4, 6};
    many_merges = '{12, 13, 20};
    for (int variant_index = 0; variant_index < 2; variant_index++) begin
      for (int count = 1; count <= QUEUE_DEPTH; count++) begin
        merges.push_back(count);
        spacings.push_back(2);
        busy.push_back(variant_index[0]);
      end
      foreach (wide_spacings[index]) begin
        merges.push_back(QUEUE_DEPTH);
        spacings.push_back(wide_spacings[index]);
        busy.push_back(variant_index[0]);
      end
    end
    foreach (many_merges[index]) begin
      merges.push_back(many_merges[index]);
      spacings.push_back(2);
      busy.push_back(1'b0);
    end

    ready_mode = READY_ALWAYS;
    program_settings(DEPTH_SETTINGS);
    #(CROSSING_SETTLE_NS);
    apb_read(ADDRESS_STALL_CYCLES, stall_before);
    apb_read(ADDRESS_QUEUE_HIGH_WATER, high_water_before);

    foreach (merges[frame]) begin
      depth_refused = 0;
      depth_watch = 1'b1;
      queue_depth_frame(merges[frame], spacings[frame], busy[frame]);
      wait_stream_done();
      depth_watch = 1'b0;
      #(CROSSING_SETTLE_NS);
      apb_read(ADDRESS_STALL_CYCLES, stall_after);
      apb_read(ADDRESS_QUEUE_HIGH_WATER, high_water);
      stalled = int'(stall_after - stall_before);
      variant = busy[frame] ? ", busy port" : "";
      $display("queue depth: %0d merges a line %0d apart%s, STALL_CYCLES +%0d, %0d beats refused, QUEUE_HIGH_WATER %h",
               merges[frame], spacings[frame], variant, stalled, depth_refused, high_water);

      if (high_water[31:6] != 0) fail($sformatf("QUEUE_HIGH_WATER %h shows merges in strips 1 to 3", high_water));
      if (int'(high_water[5:0]) > QUEUE_ENTRIES) begin
        fail($sformatf("QUEUE_HIGH_WATER %0d is above %0d", high_water[5:0], QUEUE_ENTRIES));
      end
      if (merges[frame] <= QUEUE_DEPTH && (stalled != 0 || depth_refused != 0)) begin
        fail($sformatf("%0d merges a line stalled the labelling for %0d cycles and held s_axis_tready low for %0d offered beats",
                       merges[frame], stalled, depth_refused));
      end
      if (int'(high_water_before[5:0]) <= QUEUE_DEPTH && (stalled != 0) != (int'(high_water[5:0]) > QUEUE_DEPTH)) begin
        fail($sformatf("%0d merges a line: STALL_CYCLES rose by %0d while QUEUE_HIGH_WATER went from %0d to %0d",
                       merges[frame], stalled, high_water_before[5:0], high_water[5:0]));
      end
      // Lines come 128 cycles apart, so only a stall of the labelling can fill the input FIFO.
      if (depth_refused != 0 && stalled == 0) begin
        fail($sformatf("%0d merges a line: %0d offered beats were held back and STALL_CYCLES did not rise",
                       merges[frame], depth_refused));
      end
      stall_before = stall_after;
      high_water_before = high_water;
    end
    if (int'(high_water[5:0]) <= QUEUE_DEPTH) fail($sformatf("QUEUE_HIGH_WATER stayed at %0d, no queue filled beyond %0d",
                                                             high_water[5:0], QUEUE_DEPTH));
  endtask

  // One-beat frames and late writes
  // A frame B of one TUSER beat is followed by a write and later by a frame C of full lines, which must
  // be labelled with the new settings. Each strip of C has pixels of 0x60 in columns 10 to 39 and a
  // seed column at 40, so C's grow threshold decides whether its records take in the 0x60 pixels.

  function automatic logic [127:0] column_record(input int x_first, input int x_last, input int lines);
    logic [127:0] record;
    longint width;
    width = longint'(x_last - x_first + 1);
    record = '0;
    record[21:0] = 22'(width * lines);
    record[32:22] = 11'(x_first);
    record[43:33] = 11'(x_last);
    record[63:54] = 10'(lines - 1);
    record[94:64] = 31'(longint'(lines) * longint'(x_first + x_last) * width / 2);
    record[124:95] = 30'(width * longint'(lines - 1) * longint'(lines) / 2);
    record[125] = 1'b1;
    return record;
  endfunction

  function automatic settings_t other_grow(input settings_t settings);
    settings_t other;
    other = settings;
    other.grow = settings.grow == 8'h80 ? 8'h40 : 8'h80;
    return other;
  endfunction

  // One beat with TUSER and no TLAST
  task automatic queue_lone_beat(input logic [7:0] pixel, input settings_t settings);
    stream_item_t item;
    logic [127:0] summary;
    bit lit;
    bit kept;
    lit = pixel >= settings.grow;
    kept = lit && pixel >= settings.seed && settings.min_area <= 22'd1;
    item = '0;
    item.user = 1'b1;
    item.data = {4{pixel}};
    stream.push_back(item);
    for (int strip = 0; strip < 4 && kept; strip++) begin
      staged_regions.push_back(column_record(LINE_BEATS * strip, LINE_BEATS * strip, 1));
    end
    summary = '0;
    summary[26:16] = 11'd1;
    summary[37:27] = kept ? 11'd4 : 11'd0;
    summary[48:38] = lit && !kept ? 11'd4 : 11'd0;
    summary[59:49] = lit ? 11'd4 : 11'd0;
    summary[60] = 1'b1;
    summary[90:80] = 11'd1;
    push_expected_frame(summary);
  endtask

  // Full lines 20 idle cycles apart
  task automatic queue_lined_frame(input int lines, input settings_t settings);
    stream_item_t item;
    logic [127:0] summary;
    logic [7:0] pixel;
    int x_first;
    bit kept;
    for (int y = 0; y < lines; y++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        pixel = column >= 10 && column <= 39 ? 8'h60 : column == 40 ? 8'hE0 : 8'h00;
        item = '0;
        item.user = y == 0 && column == 0;
        item.last = column == LINE_BEATS - 1;
        item.data = {4{pixel}};
        stream.push_back(item);
      end
      item = '0;
      item.gap = 1'b1;
      item.data = 32'd20;
      stream.push_back(item);
    end
    x_first = 8'h60 >= settings.grow ? 10 : 40;
    kept = longint'((41 - x_first) * lines) >= longint'(settings.min_area);
    for (int strip = 0; strip < 4 && kept; strip++) begin
      staged_regions.push_back(column_record(LINE_BEATS * strip + x_first, LINE_BEATS * strip + 40, lines));
    end
    summary = '0;
    summary[26:16] = 11'(lines);
    summary[37:27] = kept ? 11'd4 : 11'd0;
    summary[48:38] = kept ? 11'd0 : 11'd4;
    summary[59:49] = 11'd4;
    summary[60] = lines < int'(settings.frame_lines);
    push_expected_frame(summary);
  endtask

  // One partial line of background
  task automatic queue_partial_line(input int beats);
    stream_item_t item;
    logic [127:0] summary;
    for (int column = 0; column < beats; column++) begin
      item = '0;
      item.user = column == 0;
      stream.push_back(item);
    end
    summary = '0;
    summary[26:16] = 11'd1;
    summary[60] = 1'b1;
    summary[90:80] = 11'd1;
    push_expected_frame(summary);
  endtask

  task automatic wait_frames_in(input longint count);
    while (frames_in < count) @(posedge clk);
  endtask

  task automatic wait_until(input realtime moment);
    while ($realtime < moment) @(posedge clk);
  endtask

  task automatic write_grow(input settings_t settings, output realtime completed);
    apb_write(ADDRESS_GROW, 32'(settings.grow));
    completed = $realtime;
  endtask

  // Offers C and checks that its TUSER beat is accepted late enough for the write to apply.
  task automatic offer_lined_frame(input int lines, input settings_t settings, input realtime written);
    longint frames_before;
    frames_before = frames_in;
    queue_lined_frame(lines, settings);
    wait_frames_in(frames_before + 1);
    if ($realtime - written < 500.0) begin
      fail($sformatf("frame C accepted %0.1f ns after the write, the test needs 500 ns", $realtime - written));
    end
  endtask

  task automatic run_one_beat_test();
    settings_t current;
    settings_t next;
    real pauses[5];
    realtime start;
    realtime written;
    int frames_before;

    current = DEFAULTS;
    current.frame_lines = 11'd4;
    ready_mode = READY_ALWAYS;
    program_settings(current);
    #(CROSSING_SETTLE_NS);

    // Write 1 us after B, C after a pause
    pauses = '{2000.0, 3000.0, 5000.0, 8000.0, 12000.0};
    foreach (pauses[trial]) begin
      next = other_grow(current);
      queue_lone_beat(8'h60, current);
      wait_frames_in(frames_in + 1);
      start = $realtime;
      wait_until(start + 920.0);
      write_grow(next, written);
      wait_until(start + pauses[trial]);
      offer_lined_frame(4, next, written);
      wait_stream_done();
      current = next;
    end

    // Seven more one-beat frames 3 us apart, then C
    next = other_grow(current);
    queue_lone_beat(8'h60, current);
    wait_frames_in(frames_in + 1);
    start = $realtime;
    wait_until(start + 920.0);
    write_grow(next, written);
    for (int frame = 1; frame < 8; frame++) begin
      wait_until(start + 3000.0 * real'(frame));
      queue_lone_beat(8'h60, next);
    end
    wait_until(start + 24000.0);
    offer_lined_frame(4, next, written);
    wait_stream_done();
    current = next;

    // B ends a two-line frame early and waits through its fold. The write is made during that fold,
    // which the held output keeps open, or after the fold.
    for (int variant = 0; variant < 2; variant++) begin
      next = other_grow(current);
      frames_before = frames_received;
      if (variant == 0) ready_mode = READY_NEVER;
      queue_lined_frame(2, current);
      queue_lone_beat(8'h60, current);
      wait_frames_in(frames_in + 2);
      if (variant == 0) begin
        #1000.0;
        write_grow(next, written);
        #1000.0;
        if (frames_received != frames_before) fail("the two-line frame's summary was sent before the write");
        ready_mode = READY_ALWAYS;
      end
      while (frames_received == frames_before) @(posedge clk);
      if (variant == 1) write_grow(next, written);
      wait_until(written + 1000.0);
      offer_lined_frame(4, next, written);
      wait_stream_done();
      current = next;
    end

    // B ends a frame at column 101, and a write follows. A one-beat frame accepted while B still
    // waits for that frame's fold gets B's copy, and C the new one.
    next = other_grow(current);
    frames_before = frames_received;
    queue_partial_line(101);
    queue_lone_beat(8'h60, current);
    wait_frames_in(frames_in + 2);
    start = $realtime;
    write_grow(next, written);
    wait_until(start + 1500.0);
    queue_lone_beat(8'h60, current);
    wait_frames_in(frames_in + 1);
    if (frames_received != frames_before) fail("a one-beat frame meant to wait was accepted after the fold ahead of it");
    while (frames_received < frames_before + 2) @(posedge clk);
    wait_until($realtime + 1000.0);
    offer_lined_frame(4, next, written);
    wait_stream_done();
    current = next;

    // MIN_AREA and FRAME_LINES written after a one-beat frame of seed pixels, which keeps the old ones
    next = current;
    next.min_area = 22'd2;
    next.frame_lines = 11'd2;
    queue_lone_beat(8'hE0, current);
    wait_frames_in(frames_in + 1);
    start = $realtime;
    apb_write(ADDRESS_MIN_AREA, 32'(next.min_area));
    apb_write(ADDRESS_FRAME_LINES, 32'(next.frame_lines));
    written = $realtime;
    wait_until(start + 3000.0);
    queue_lone_beat(8'hE0, next);
    wait_until(start + 6000.0);
    offer_lined_frame(2, next, written);
    wait_stream_done();

    run_waiting_beat_sweep();
  endtask

  // Settings copy against a waiting TUSER beat
  // Frame A is ended early by the TUSER beat of frame B, so B waits through A's fold. GROW_THRESHOLD and
  // then MIN_AREA are written around B's acceptance, one clk period later against B in each step, and
  // frame C follows B. Strip 0 has 0x60 in columns 10 to 39 and a seed pixel at 40, so its region has 1
  // or 31 pixels by the grow threshold. Strip 1 has a run of five seed pixels, which a MIN_AREA of 6 drops.
  localparam settings_t SWEEP_NARROW = '{grow: 8'h80, seed: 8'hC0, min_area: 22'd1, frame_lines: 11'd1};
  localparam settings_t SWEEP_WIDE = '{grow: 8'h40, seed: 8'hC0, min_area: 22'd6, frame_lines: 11'd1};
  localparam int SWEEP_BEATS = 48;
  localparam string SWEEP_STATES[3] = '{"old GROW, old MIN_AREA", "new GROW, old MIN_AREA", "new GROW, new MIN_AREA"};

  // B is accepted from 180 ns before the MIN_AREA write completes (120 ns before the GROW write) to 550 ns
  // after it, around the 0.5 us that a write may take to reach the core.
  localparam real SWEEP_EARLY_NS = 180.0;
  localparam real SWEEP_LATE_NS = 550.0;

  // apb_clk cycles from the edge before the writes are posted to the MIN_AREA write's completion, which
  // is two transfers of three cycles after the posting
  localparam int SWEEP_WRITE_CYCLES = 7;
  localparam int SWEEP_SHIFT_CYCLES = 4;

  // apb_clk edges after the release that must keep their order against clk, past B's latest push
  localparam int SWEEP_HORIZON_CYCLES = 125;

  realtime clk_rise = 0.0;
  real clk_step = 0.0;

  always @(posedge clk) begin
    clk_step = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  task automatic queue_sweep_line(input int gap, input bit last);
    stream_item_t item;
    if (gap > 0) begin
      item = '0;
      item.gap = 1'b1;
      item.data = 32'(gap);
      stream.push_back(item);
    end
    for (int column = 0; column < SWEEP_BEATS; column++) begin
      item = '0;
      item.user = column == 0;
      item.last = last && column == SWEEP_BEATS - 1;
      if (column >= 10 && column <= 39) item.data[7:0] = 8'h60;
      if (column == 40) item.data[7:0] = 8'hE0;
      if (column >= 10 && column <= 14) item.data[15:8] = 8'hE0;
      stream.push_back(item);
    end
  endtask

  task automatic stage_sweep_frame(input logic [7:0] grow, input logic [21:0] min_area, input bit early_end,
                                   input bit alternative = 1'b0, input string label = "");
    logic [127:0] summary;
    int x_first;
    int reported;
    x_first = 8'h60 >= grow ? 10 : 40;
    reported = 0;
    if (41 - x_first >= int'(min_area)) begin
      staged_regions.push_back(column_record(x_first, 40, 1));
      reported = reported + 1;
    end
    if (5 >= int'(min_area)) begin
      staged_regions.push_back(column_record(LINE_BEATS + 10, LINE_BEATS + 14, 1));
      reported = reported + 1;
    end
    summary = '0;
    summary[26:16] = 11'd1;
    summary[37:27] = 11'(reported);
    summary[48:38] = 11'(2 - reported);
    summary[59:49] = 11'd2;
    summary[60] = early_end;
    summary[90:80] = 11'd1;
    push_expected_frame(summary, alternative, label);
  endtask

  // One A, B and C
  // Each step starts with a core reset, because the configuration handshake starts again when the core
  // leaves reset. The reset is released on an apb_clk edge that leads the next clk edge by less than any
  // later apb_clk edge within the horizon leads one, so every edge keeps its order against the other clock
  // from step to step. The writes are then placed in apb_clk edges and B in clk edges from the release,
  // and the copies land in the same clk cycles in every step.
  task automatic sweep_step(input int step, input int write_edge, input real lead_limit, input settings_t current,
                            input settings_t next, output int state);
    realtime released;
    realtime planned;
    realtime grow_written;
    realtime area_written;
    realtime accepted;
    real lead;
    longint release_cycle;
    longint release_apb_cycle;
    longint a_edge;
    longint b_edge;
    logic [31:0] data;
    int grow_id;
    int area_id;
    int states[$];
    longint frames_before;

    // Core reset
    core_reset_assert();
    #(2.0 * RESET_NS);
    do begin
      @(posedge apb_clk);
      lead = clk_rise + clk_step - $realtime;
    end while (lead < 0.01 || lead > lead_limit - 0.01);
    core_reset_release();
    released = $realtime;
    release_cycle = cycle;
    release_apb_cycle = apb_cycle;

    // A from the first copy, then B after a gap
    frames_before = frames_in;
    stage_sweep_frame(current.grow, current.min_area, 1'b1);
    queue_sweep_line(0, 1'b0);
    wait_frames_in(frames_before + 1);
    a_edge = user_in_cycle - release_cycle;
    b_edge = longint'($ceil((APB_PERIOD_NS * real'(write_edge + SWEEP_WRITE_CYCLES) - SWEEP_EARLY_NS) / clk_step)) + step;
    if (b_edge - a_edge < SWEEP_BEATS) fail($sformatf("sweep step %0d: B cannot follow A by clk edge %0d", step, b_edge));
    queue_sweep_line(int'(b_edge - a_edge) - SWEEP_BEATS, 1'b1);

    // Writes
    while (apb_cycle < release_apb_cycle + write_edge) @(posedge apb_clk);
    @(negedge apb_clk);
    grow_id = apb_post(1'b1, ADDRESS_GROW, 32'(next.grow));
    area_id = apb_post(1'b1, ADDRESS_MIN_AREA, 32'(next.min_area));
    wait_frames_in(frames_before + 2);
    accepted = user_in_time;
    if (user_in_cycle - release_cycle != b_edge) begin
      fail($sformatf("sweep step %0d: B accepted at clk edge %0d, not %0d", step, user_in_cycle - release_cycle, b_edge));
    end
    apb_wait_timed(grow_id, data, grow_written);
    apb_wait_timed(area_id, data, area_written);
    planned = released + APB_PERIOD_NS * real'(write_edge + SWEEP_WRITE_CYCLES);
    if (area_written - planned > 0.01 || area_written - planned < -0.01) begin
      fail($sformatf("sweep step %0d: MIN_AREA write completed %0.1f ns after the release, not %0.1f ns", step,
                     area_written - released, planned - released));
    end

    // Outcomes of B, each a register state that existed
    if (accepted - grow_written < 500.0) begin
      stage_sweep_frame(current.grow, current.min_area, 1'b0, states.size() > 0, SWEEP_STATES[0]);
      states.push_back(0);
    end
    if (accepted > grow_written && accepted - area_written < 500.0) begin
      stage_sweep_frame(next.grow, current.min_area, 1'b0, states.size() > 0, SWEEP_STATES[1]);
      states.push_back(1);
    end
    if (accepted > area_written) begin
      stage_sweep_frame(next.grow, next.min_area, 1'b0, states.size() > 0, SWEEP_STATES[2]);
      states.push_back(2);
    end

    // C after B's summary
    while (frames_received < 2) @(posedge clk);
    state = states[matched_alternatives.pop_front()];
    stage_sweep_frame(next.grow, next.min_area, 1'b0);
    queue_sweep_line(0, 1'b1);
    wait_frames_in(frames_before + 3);
    if ($realtime - area_written < 500.0) begin
      fail($sformatf("sweep step %0d: C accepted %0.1f ns after the MIN_AREA write, the test needs 500 ns", step,
                     $realtime - area_written));
    end
    wait_stream_done();
    $display("sweep step %0d: B %0d cycles after A and %0.1f ns from the MIN_AREA write, %s", step, b_edge - a_edge,
             accepted - area_written, SWEEP_STATES[state]);
  endtask

  // A sweep whose two writes reach the core in separate copies cannot show a mixed copy. It stops at the
  // first step that shows the state between the writes, and the sweep is made again with the writes 80 ns
  // later, past the 60 ns between them and short of the next handshake round.
  task automatic run_waiting_beat_sweep();
    settings_t current;
    settings_t next;
    real lead;
    real lead_limit;
    int write_edge;
    int steps;
    int state;
    int previous;
    bit straight;

    current = SWEEP_NARROW;
    ready_mode = READY_ALWAYS;
    program_settings(current);
    #(CROSSING_SETTLE_NS);

    // Plan from the clock periods
    // The release lead must stay below the smallest lead of a later apb_clk edge over a clk edge.
    lead_limit = clk_step;
    for (int edge_index = 1; edge_index <= SWEEP_HORIZON_CYCLES; edge_index++) begin
      lead = APB_PERIOD_NS * real'(edge_index) - clk_step * $floor(APB_PERIOD_NS * real'(edge_index) / clk_step);
      if (lead > 0.001 && lead < clk_step - 0.001 && lead < lead_limit) lead_limit = lead;
    end
    write_edge = int'($ceil((COPY_AFTER_RESET_NS + real'(SWEEP_BEATS + 1) * clk_step + SWEEP_EARLY_NS) / APB_PERIOD_NS))
                 - SWEEP_WRITE_CYCLES;
    steps = int'($floor((SWEEP_EARLY_NS + SWEEP_LATE_NS) / clk_step)) + 1;
    $display("sweep: %0d steps, release lead below %0.3f ns, writes after apb_clk edge %0d", steps, lead_limit,
             write_edge);

    straight = 1'b0;
    for (int sweep = 0; sweep < 2 && !straight; sweep++) begin
      previous = -1;
      for (int step = 0; step < steps && previous != 1; step++) begin
        next = current == SWEEP_NARROW ? SWEEP_WIDE : SWEEP_NARROW;
        sweep_step(step, write_edge + sweep * SWEEP_SHIFT_CYCLES, lead_limit, current, next, state);

        // A copy with both writes landed in B's push cycle of the step before
        if (previous == 0 && state == 2) straight = 1'b1;
        previous = state;
        current = next;
      end
      if (previous == 1) $display("sweep: the writes reached the core in two copies");
    end
    if (!straight) begin
      fail("no sweep step took B from the old copy straight to the new one, so no copy with both writes met B's push");
    end
  endtask

  // End of frame of every frame
  // A frame's end of frame runs from its last accepted beat to its summary's last beat. The next frame's
  // first beat waits for that summary, so the last accepted beat belongs to the frame that ends. When every
  // label of a frame is a reported region, and there are at least 64, the records must also leave nearly
  // back to back: at most one idle cycle in 16 beats from the first record beat to the summary's last beat.
  // A frame planned with back-pressure replays the last frame sent with m_axis_tready high, and may end
  // later than that frame by at most the cycles in which m_axis_tvalid was high with m_axis_tready low.
  // These faults fail the run only at its end, so that one run prints the figures of every frame.
  string end_faults[$];

  task automatic watch_frame_ends();
    logic [63:0] first;
    logic [127:0] summary;
    logic [127:0] reference_summary;
    longint cycles;
    longint records_from;
    longint beats;
    longint idle;
    longint window_from;
    longint held;
    longint reference_cycles;
    longint limit;
    int reference_frame;
    int frame;
    ready_mode = READY_PLANNED;
    first = '0;
    reference_summary = '0;
    records_from = -1;
    window_from = -1;
    held = 0;
    reference_cycles = 0;
    reference_frame = -1;
    frame = 0;
    forever begin
      @(posedge clk);
      if (last_in_cycle != window_from) begin
        window_from = last_in_cycle;
        held = 0;
      end
      if (m_axis_tvalid && !m_axis_tready) held = held + 1;
      if (m_axis_tvalid && m_axis_tready && !m_axis_tuser && records_from < 0) records_from = cycle;
      if (m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
        if (!m_axis_tlast) begin
          first = m_axis_tdata;
        end else begin
          summary = {m_axis_tdata, first};
          cycles = cycle - last_in_cycle;
          beats = 2 * (longint'(first[37:27]) + 1);
          idle = records_from < 0 ? 0 : cycle - records_from + 1 - beats;
          $display("frame %0d: %0d labels, %0d regions reported, %0d dropped, end of frame %0d cycles, %0d idle",
                   frame, first[59:49], first[37:27], first[48:38], cycles, idle);

          // Replay with back-pressure
          if (sink_plans.exists(frame) && sink_plans[frame].low > 0) begin
            limit = reference_cycles + held;
            $display("frame %0d replays frame %0d with m_axis_tready %s: end of frame %0d cycles against %0d, %0d held, at most %0d",
                     frame, reference_frame, plan_text(sink_plans[frame]), cycles, reference_cycles, held, limit);
            if (reference_frame < 0) fail($sformatf("frame %0d has back-pressure and no frame before it to replay", frame));
            if (summary[127:16] != reference_summary[127:16]) begin
              $display("frame %0d: %s", reference_frame, summary_text(reference_summary));
              fail($sformatf("frame %0d does not repeat frame %0d", frame, reference_frame));
            end
            if (held == 0) fail($sformatf("frame %0d: the sink held no m_axis beat", frame));
            if (cycles > limit) begin
              end_faults.push_back($sformatf("frame %0d ended %0d cycles after its last beat, %0d more than frame %0d plus the %0d cycles held",
                                             frame, cycles, cycles - limit, reference_frame, held));
            end

          // Frame with m_axis_tready high
          end else begin
            // The fold budget script counts these figures against the frames of the records case alone.
            if (!sink_plans.exists(frame)) $display("FIGURE end_of_frame_cycles_frame%0d %0d", frame, cycles);
            if (cycles > longint'(FOLD_BUDGET)) begin
              end_faults.push_back($sformatf("frame %0d ended %0d cycles after its last beat, the budget is %0d", frame,
                                             cycles, FOLD_BUDGET));
            end
            if (first[37:27] == first[59:49] && first[37:27] >= 64 && idle > beats / 16) begin
              end_faults.push_back($sformatf("frame %0d: %0d idle cycles between %0d record and summary beats, at most %0d",
                                             frame, idle, beats, beats / 16));
            end
            reference_frame = frame;
            reference_cycles = cycles;
            reference_summary = summary;
          end
          records_from = -1;
          frame = frame + 1;
        end
      end
    end
  endtask

  // Main sequence

  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;

  initial begin : main
    string remaining;
    int comma;
    real line_cycles;
    logic [31:0] high_water;
    logic [31:0] stall_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("reset_steps=%d", reset_steps));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    source_random = source_random ^ (seed * 32'h0101_0101);
    sink_random = sink_random ^ (seed * 32'h0001_0003);
    test_random = test_random ^ (seed * 32'h0100_0193);
    if (case_name == "" && test_name == "records") case_name = "records,back_pressure";
    if (case_name == "" && test_name != "apb" && test_name != "resets") case_name = test_name;
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns);

    if (test_name == "workload" || test_name == "comb" || test_name == "whole") begin
      ready_mode = READY_ALWAYS;
    end else begin
      ready_mode = READY_STALLS;
    end
    if (test_name == "random" && !$test$plusargs("gaps=")) gap_percent = 10;
    if (test_name == "malformed" && !$test$plusargs("gaps=")) gap_percent = 5;
    if ($test$plusargs("ready=always")) ready_mode = READY_ALWAYS;
    if ($test$plusargs("ready=random")) ready_mode = READY_RANDOM;
    if ($test$plusargs("ready=stalls")) ready_mode = READY_STALLS;

    // Reset
    #1.0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(2.0 * RESET_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checks_enabled = 1'b1;

    if (test_name == "apb") begin
      run_register_test();
    end else if (test_name == "resets") begin
      run_reset_test();
    end else if (test_name == "queue_depth") begin
      case_name = "";
      run_queue_depth_test();
    end else if (test_name == "one_beat") begin
      run_one_beat_test();
      case_name = "";
    end else if (test_name == "records") begin
      fork
        watch_frame_ends();
      join_none
    end
    if (case_name != "") begin
      if (test_name != "workload" && test_name != "comb" && test_name != "whole") begin
        poller_enabled = 1'b1;
        fork
          status_poller();
        join_none
      end
      // A run can play several cases in turn, named with commas
      remaining = case_name;
      while (remaining.len() > 0) begin
        comma = 0;
        while (comma < remaining.len() && remaining.getc(comma) != ",") comma++;
        play_case(remaining.substr(0, comma - 1));
        remaining = comma + 1 < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
      end
      poller_enabled = 1'b0;
    end

    // Drain and final checks
    wait_clk(3000);
    if (record_open) fail("m_axis stopped in the middle of a record");
    if (expected_frames.size() > 0) fail($sformatf("%0d frames never completed", expected_frames.size()));
    if (end_faults.size() > 0) begin
      foreach (end_faults[index]) $display("end of frame fault: %s", end_faults[index]);
      fail($sformatf("%0d end of frame faults, the first: %s", end_faults.size(), end_faults[0]));
    end
    check_status_at_end();

    // Figures
    line_cycles = line_pairs > 0 ? real'(line_cycle_total) / real'(line_pairs) : 0.0;
    if (test_name == "workload") begin
      $display("FIGURE line_cycles %0.2f", line_cycles);
      if (line_pairs == 0) fail("no pair of lines to measure line_cycles on");
      if (line_cycles > real'(LINE_BUDGET)) fail($sformatf("line_cycles %0.2f exceeds %0d", line_cycles, LINE_BUDGET));
    end
    if (test_name == "comb") begin
      apb_read(ADDRESS_QUEUE_HIGH_WATER, high_water);
      apb_read(ADDRESS_STALL_CYCLES, stall_cycles);
      for (int pe = 0; pe < 4; pe++) $display("FIGURE queue_high_water_pe%0d %0d", pe, high_water[8 * pe +: 6]);
      $display("FIGURE stall_cycles %0d", stall_cycles);
      $display("FIGURE comb_line_cycles %0.2f", packed_pairs > 0 ? real'(packed_cycle_total) / real'(packed_pairs) : 0.0);
    end
    if (test_name == "whole") begin
      $display("FIGURE fold_cycles %0d", fold_cycles_max);
      if (fold_cycles_max > longint'(FOLD_BUDGET)) fail($sformatf("fold took %0d cycles, the budget is %0d", fold_cycles_max, FOLD_BUDGET));
    end
    $display("frames %0d, beats in %0d, beats out %0d, APB accesses %0d", frames_received, beats_in, beats_out, apb_done);
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
